# REVISION
# The views are the base's. eco-views makes them again in a second make whose
# build folder is the revision's, with its database and constraints in these
# names.
FINAL_DIR ?= $(BUILD)/final
FINAL_DB ?= $(FINAL_DIR)/olbia_fxs.odb
FINAL_DEF ?= $(FINAL_DIR)/olbia_fxs.def
FINAL_GDS ?= $(FINAL_DIR)/olbia_fxs.gds
FINAL_KEY ?= $(FINAL_DIR)/key
FINAL_TARGET ?= final
GDS_TARGET ?= gds
FUNC_SDC ?= $(SYNTH_SDC)
SHIFT_SDC ?= constraints/olbia_fxs_shift.sdc
VIEWS ?= $(BUILD)/views

# For a database made elsewhere, only its presence is checked.
final-present:
	@for file in $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done

FINAL_NETLIST := $(BUILD)/final/olbia_fxs.v
SLOW_SPEF := $(VIEWS)/olbia_fxs_slow.spef
FAST_SPEF := $(VIEWS)/olbia_fxs_fast.spef
SCAN_DEF := $(BUILD)/scan/olbia_fxs_scan.def

.PHONY: final-present views view-gds view-lef view-spef view-liberty-slow view-liberty-fast view-netlist view-sdc-func \
  view-sdc-shift view-pins ir-sources ir-estimate ir-estimate-bad own-checks check-slvt check-slvt-placed check-slvt-bad \
  check-clock-tree check-clock-tree-bad check-floorplan-final check-floorplan-final-bad \
  check-latency check-latency-bad pin-table check-pins check-pins-bad

# HAND-OFF VIEWS
# Each view is written from the final database in a session of its own.
views: view-gds view-lef view-spef view-liberty-slow view-liberty-fast view-netlist view-sdc-func view-sdc-shift view-pins

view-gds: $(GDS_TARGET)
	@mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $(VIEWS)/olbia_fxs.gds

view-lef: $(FINAL_TARGET)
	@mkdir -p $(VIEWS)
	$(call stage,view_lef,DB=$(FINAL_DB) OUT=$(VIEWS)/olbia_fxs.lef $(PNR_RUN) flow/view_lef.tcl,flow/view_lef.tcl flow/settings.tcl $(FINAL_KEY))

view-spef: $(FINAL_TARGET)
	@mkdir -p $(VIEWS)
	$(call stage,view_spef,DB=$(FINAL_DB) OUTS="$(SLOW_SPEF) $(FAST_SPEF)" $(PNR_RUN) flow/view_spef.tcl,flow/view_spef.tcl flow/settings.tcl $(FINAL_KEY))

# One corner a session: with both loaded, the fast view would carry slow
# clock-to-output delays.
view-liberty-slow: view-spef
	$(call stage,view_liberty_slow,CORNER=slow WORK_DIR=$(BUILD)/view_liberty_slow DB=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(SLOW_SPEF) OUT=$(VIEWS)/olbia_fxs_slow.lib $(PNR_RUN) flow/view_liberty.tcl,flow/view_liberty.tcl flow/corner_views.tcl flow/settings.tcl $(FUNC_SDC) $(BUILD)/view_spef/key)

view-liberty-fast: view-spef
	$(call stage,view_liberty_fast,CORNER=fast WORK_DIR=$(BUILD)/view_liberty_fast DB=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(FAST_SPEF) OUT=$(VIEWS)/olbia_fxs_fast.lib $(PNR_RUN) flow/view_liberty.tcl,flow/view_liberty.tcl flow/corner_views.tcl flow/settings.tcl $(FUNC_SDC) $(BUILD)/view_spef/key)

view-netlist: $(FINAL_TARGET)
	@mkdir -p $(VIEWS)
	$(call stage,view_netlist,DB=$(FINAL_DB) OUT=$(VIEWS)/olbia_fxs.v POWER_OUT=$(VIEWS)/olbia_fxs_power.v $(PNR_RUN) flow/view_netlist.tcl,flow/view_netlist.tcl flow/settings.tcl $(FINAL_KEY))

view-sdc-func: view-spef
	$(call stage,view_sdc_func,DB=$(FINAL_DB) SPEF=$(SLOW_SPEF) SDC=$(FUNC_SDC) OUT=$(VIEWS)/olbia_fxs_func.sdc $(PNR_RUN) flow/view_sdc.tcl,flow/view_sdc.tcl flow/corner_views.tcl flow/settings.tcl $(FUNC_SDC) $(BUILD)/view_spef/key)

view-sdc-shift: view-spef
	$(call stage,view_sdc_shift,DB=$(FINAL_DB) SPEF=$(SLOW_SPEF) SDC=$(SHIFT_SDC) OUT=$(VIEWS)/olbia_fxs_shift.sdc $(PNR_RUN) flow/view_sdc.tcl,flow/view_sdc.tcl flow/corner_views.tcl flow/settings.tcl $(SHIFT_SDC) $(BUILD)/view_spef/key)

# The revision's pin order, in the format of the committed table.
view-pins: $(FINAL_TARGET)
	@mkdir -p $(VIEWS)
	DEF=$(FINAL_DEF) OUT=$(VIEWS)/olbia_fxs_pins.txt tclsh flow/pin_table.tcl

# PIN ORDER
# The committed table is written from the base's final DEF and run by hand
# after a change of the pins. Both revisions must match it, and each other,
# in every pin shape and in the die.
PIN_TABLE := doc/olbia_fxs_pins.txt
pin-table: final
	DEF=$(FINAL_DEF) OUT=$(PIN_TABLE) tclsh flow/pin_table.tcl

check-pins: final
	TABLE=$(PIN_TABLE) REVISIONS="base $(FINAL_DEF) eco $(ECO_FINAL_DEF)" tclsh flow/check_pins.tcl

# The bad input is the base's DEF with one pin moved along its edge, given
# as the second revision.
check-pins-bad: BAD_DIR := $(BUILD)/check-pins-bad
check-pins-bad: final
	@mkdir -p $(BAD_DIR)
	DEF=$(FINAL_DEF) BAD_DEF=$(BAD_DIR)/olbia_fxs_bad.def tclsh tests/cases/pin_moved.tcl
	$(call expect_failure,TABLE=$(PIN_TABLE) REVISIONS="base $(FINAL_DEF) eco $(BAD_DIR)/olbia_fxs_bad.def" tclsh flow/check_pins.tcl,pin_moved,eco pins: cl_valid )
	@grep -q '^FAIL eco pins against base: cl_valid ' $(BAD_DIR)/pin_moved.rpt || { echo "pin_moved: the revisions were not told apart"; exit 1; }
	@test $$(grep -c '^FAIL' $(BAD_DIR)/pin_moved.rpt) -eq 2 || { echo "pin_moved: failures beyond the moved pin"; exit 1; }
	@echo "check-pins-bad: the moved pin was caught"

# IR FEED POINTS
# The sign-off feeds the grid where the top's M8 straps cross our M7 supply
# straps. The table is committed, so this target is run by hand after a
# change of the grid or of the assumed M8 straps.
IR_SOURCES ?= signoff/olbia_fxs_sources.toml
ir-sources: final
	DB=$(FINAL_DB) OUT=$(IR_SOURCES) $(PNR_RUN) flow/ir_sources.tcl

# IR DROP ESTIMATE
# Sign-off's IR check takes its power from the workload run. This estimate
# of the routed block at the limits' corner, with the same feed points and
# macro power, stands in while that run fails.
LIMITS := signoff/olbia_fxs.limits.toml
IR_ESTIMATE_DIR := $(BUILD)/ir-estimate
ir-estimate: final
	@mkdir -p $(IR_ESTIMATE_DIR)
	DB=$(FINAL_DB) SDC=$(FUNC_SDC) SOURCES=$(IR_SOURCES) LIMITS=$(LIMITS) OUT_DIR=$(IR_ESTIMATE_DIR) $(PNR_RUN) flow/ir_estimate.tcl \
	  | tee $(IR_ESTIMATE_DIR)/ir_estimate.rpt | grep -E '^(PASS|FAIL|INFO)'; exit $${PIPESTATUS[0]}

ir-estimate-bad: BAD_DIR := $(BUILD)/ir-estimate-bad
ir-estimate-bad: final
	@mkdir -p $(BAD_DIR)
	DB=$(FINAL_DB) BAD_DB=$(BAD_DIR)/olbia_fxs_bad.odb $(PNR_RUN) tests/cases/ir_sparse_grid.tcl > $(BAD_DIR)/bad_db.log 2>&1
	DB=$(BAD_DIR)/olbia_fxs_bad.odb OUT=$(BAD_DIR)/sources.toml $(PNR_RUN) flow/ir_sources.tcl > $(BAD_DIR)/sources.log 2>&1
	$(call expect_failure,DB=$(BAD_DIR)/olbia_fxs_bad.odb SDC=$(FUNC_SDC) SOURCES=$(BAD_DIR)/sources.toml LIMITS=$(LIMITS) OUT_DIR=$(BAD_DIR) $(PNR_RUN) flow/ir_estimate.tcl,sparse_grid,VSS static IR drop)
	@echo "ir-estimate-bad: the grid without the macro column pairs was caught"

# OWN TARGET CHECKS
# Targets of the specification that the sign-off command does not measure.
# Each bad input must fail on the item that it breaks.
own-checks: check-slvt check-slvt-bad check-clock-tree check-clock-tree-bad \
  check-floorplan-final check-floorplan-final-bad check-latency check-latency-bad \
  check-pins check-pins-bad ir-estimate ir-estimate-bad

check-slvt: final
	NETLIST=$(FINAL_NETLIST) $(VIEW_RUN) flow/check_slvt.tcl | grep -E '^(PASS|FAIL|INFO)'; exit $${PIPESTATUS[0]}

check-slvt-placed: place
	NETLIST=$(PLACED_NETLIST) $(VIEW_RUN) flow/check_slvt.tcl | grep -E '^(PASS|FAIL|INFO)'; exit $${PIPESTATUS[0]}

check-slvt-bad: BAD_DIR := $(BUILD)/check-slvt-bad
check-slvt-bad: place
	@mkdir -p $(BAD_DIR)
	NETLIST=$(PLACED_NETLIST) BAD_NETLIST=$(BAD_DIR)/olbia_fxs_bad.v tclsh tests/cases/slvt_swapped.tcl
	$(call expect_failure,NETLIST=$(BAD_DIR)/olbia_fxs_bad.v $(VIEW_RUN) flow/check_slvt.tcl,slvt_swapped,SLVT share)
	@echo "check-slvt-bad: the SLVT netlist was caught"

CLOCK_CHECK_DIR := $(BUILD)/check-clock-tree
check-clock-tree: view-spef
	@mkdir -p $(CLOCK_CHECK_DIR)
	DB=$(FINAL_DB) SPEF=$(SLOW_SPEF) SDC=$(SYNTH_SDC) OUT_DIR=$(CLOCK_CHECK_DIR) $(PNR_RUN) flow/check_clock_tree.tcl \
	  | tee $(CLOCK_CHECK_DIR)/check_clock_tree.rpt | grep -E '^(PASS|FAIL|INFO|CLOCK TREE CHECK)'; \
	  exit $${PIPESTATUS[0]}

check-clock-tree-bad: BAD_DIR := $(BUILD)/check-clock-tree-bad
check-clock-tree-bad: view-spef
	@mkdir -p $(BAD_DIR)
	DB=$(FINAL_DB) BAD_DB=$(BAD_DIR)/olbia_fxs_bad.odb $(PNR_RUN) tests/cases/clock_late_register.tcl > $(BAD_DIR)/bad_db.log 2>&1
	$(call expect_failure,DB=$(BAD_DIR)/olbia_fxs_bad.odb SPEF=$(SLOW_SPEF) SDC=$(SYNTH_SDC) OUT_DIR=$(BAD_DIR) $(PNR_RUN) flow/check_clock_tree.tcl,late_register,core_clk skew)
	@echo "check-clock-tree-bad: the late register was caught"

# The floorplan targets again on the routed block: the M7 bands must hold
# for signal wires too.
FLOORPLAN_FINAL_DIR := $(BUILD)/check-floorplan-final
check-floorplan-final: final
	@mkdir -p $(FLOORPLAN_FINAL_DIR)
	START_DEF=$(SCAN_DEF) DEF=$(FINAL_DEF) $(VIEW_RUN) flow/check_floorplan.tcl \
	  | tee $(FLOORPLAN_FINAL_DIR)/check_floorplan.rpt | grep -E '^(PASS|FAIL|INFO|FLOORPLAN CHECK)'; \
	  exit $${PIPESTATUS[0]}

check-floorplan-final-bad: BAD_DIR := $(BUILD)/check-floorplan-final-bad
check-floorplan-final-bad: final
	@mkdir -p $(BAD_DIR)
	FLOW_DIR=flow DEF=$(FINAL_DEF) BAD_DEF=$(BAD_DIR)/olbia_fxs_bad.def $(VIEW_RUN) tests/cases/m7_band_wire.tcl > $(BAD_DIR)/bad_def.log 2>&1
	$(call expect_failure,START_DEF=$(SCAN_DEF) DEF=$(BAD_DIR)/olbia_fxs_bad.def $(VIEW_RUN) flow/check_floorplan.tcl,m7_band_wire,M7 signal wires)
	@echo "check-floorplan-final-bad: the wire in the reserved band was caught"

# The workload run's log comes from the bench check of the whole sign-off
# run that make signoff makes, and the check fails without it.
WORKLOAD_LOG ?= $(SIGNOFF_OUT)/bench/run.test=workload.log
check-latency:
	WORKLOAD_LOG='$(WORKLOAD_LOG)' MODEL_PKG=model/fxs_model_pkg.sv tclsh flow/check_latency.tcl

check-latency-bad: BAD_DIR := $(BUILD)/check-latency-bad
check-latency-bad:
	$(call expect_failure,WORKLOAD_LOG=tests/cases/latency_late_answer.log MODEL_PKG=model/fxs_model_pkg.sv tclsh flow/check_latency.tcl,late_answer,workload run)
	@echo "check-latency-bad: the late answer was caught"
