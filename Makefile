SHELL := /bin/bash
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow

include tools/synth.mk
include tools/pnr.mk

BUILD := build
FLOW_COMMON := flow/settings.tcl flow/views.tcl
SIGNOFF_CONFIG := signoff/olbia_fxs.toml
SIGNOFF_JOBS ?= 8
# make signoff SIGNOFF_RECORD=--record writes the runs' main figures to
# runs/signoff.csv, after a layout change that moves them.
SIGNOFF_RECORD ?=
# A plain name, so that make -n does not run the recipe of signoff.
CHECK_MAKE := make --no-print-directory -k
PLACED_DEF := $(BUILD)/place/olbia_fxs_placed.def
CHAIN_REPORT := $(BUILD)/stitch/olbia_fxs_chains.rpt
SCAN_SHIFT_NETLIST ?= $(VIEWS)/olbia_fxs.v

.PHONY: rebuild compare-builds compare-builds-bad signoff coverage mutants sweep sweep-bad all ci floorplan scan pdn place stitch cts groute droute timing-eco final route gds pictures pictures-routed check-floorplan check-floorplan-bad early signoff-ci xcheck scan-shift scan-shift-bad peak-writes grant-ledger

all: place pictures check-floorplan early stitch cts scan-shift scan-shift-bad route gds pictures-routed views ir-sources eco-views

# What CI runs on every landing: the bench and lock checks, the flow through
# global placement with its floorplan check, equivalence of the placed
# netlist and the early sign-off of the placed design.
CI_STEPS := signoff-ci coverage mutants xcheck place check-floorplan check-floorplan-bad equivalence early

# CI
# The steps run side by side in three lanes (bench checks, mutants, layout),
# each step's output in build/ci/STEP.log. The steps that read the placed
# design wait for place and fail at once if it failed, so that no two of them
# build it. Cores are split so that the lanes do not oversubscribe the
# machine.
CI_DIR := $(BUILD)/ci
CI_PLACE_DONE := $(CI_DIR)/place.done
CI_SIGNOFF_JOBS ?= 3
CI_MUTANT_JOBS ?= 6
CI_EARLY_JOBS ?= 8

define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if { $(2); } > $(CI_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; tail -20 $(CI_DIR)/$(1).log; fi; \
	echo "CI $$result $(1) ($$(( $$(date +%s) - start )) s)"
endef

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci: $(addprefix ci-,$(CI_STEPS))

ci-signoff-ci:
	$(call ci_step,signoff-ci,$(MAKE) --no-print-directory signoff-ci SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS))

ci-coverage: ci-signoff-ci
	$(call ci_step,coverage,$(MAKE) --no-print-directory coverage SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS))

ci-xcheck: ci-coverage
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck)

ci-mutants:
	$(call ci_step,mutants,$(MAKE) --no-print-directory mutants SIGNOFF_JOBS=$(CI_MUTANT_JOBS))

ci-place:
	@rm -f $(CI_PLACE_DONE)
	$(call ci_step,place,$(MAKE) --no-print-directory place && touch $(CI_PLACE_DONE))

ci-early: ci-place
	$(call ci_step,early,test -f $(CI_PLACE_DONE) && $(MAKE) --no-print-directory early SIGNOFF_JOBS=$(CI_EARLY_JOBS))

ci-check-floorplan ci-check-floorplan-bad ci-equivalence: ci-place
	$(call ci_step,$(patsubst ci-%,%,$@),test -f $(CI_PLACE_DONE) && $(MAKE) --no-print-directory $(patsubst ci-%,%,$@) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS))

# STAGE REUSE
# A stage runs again only when the contents of its inputs, its command or
# the tools' versions change. The key of the inputs is kept beside the
# results and written only after a clean run.
# Arguments: stage, command, input files.
define stage
	@mkdir -p $(BUILD)/$(1)
	@key=$$( (echo '$(2) $(PNR_VERSION) $(VIEW_VERSION)'; sha256sum $(3)) | sha256sum | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/key ] && [ "$$(cat $(BUILD)/$(1)/key)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, results kept"; \
	else \
	  rm -f $(BUILD)/$(1)/key; \
	  echo "$(1): $(2)"; \
	  if $(2) > $(BUILD)/$(1)/$(notdir $(1)).log 2>&1; then \
	    echo "$$key" > $(BUILD)/$(1)/key; \
	  else \
	    tail -30 $(BUILD)/$(1)/$(notdir $(1)).log; \
	    exit 1; \
	  fi; \
	fi
endef

# LAYOUT STAGES
# The floorplan takes the signal pins of the committed pin order. The supply
# shapes of that table follow the grid, so they do not key the stage.
PIN_ORDER := $(BUILD)/pin_order/signal_pins.txt

floorplan: synth
	@mkdir -p $(dir $(PIN_ORDER))
	grep -v -E '^(VDD|VSS) ' $(PIN_TABLE) > $(PIN_ORDER)
	$(call stage,floorplan,NETLIST=$(SYNTH_NETLIST) PIN_ORDER=$(PIN_ORDER) OUT_DIR=$(BUILD)/floorplan $(PNR_RUN) flow/floorplan.tcl,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(PIN_ORDER))

scan: floorplan
	$(call stage,scan,IN_DB=$(BUILD)/floorplan/olbia_fxs_floorplan.odb OUT_DIR=$(BUILD)/scan $(PNR_RUN) flow/scan.tcl,flow/scan.tcl $(FLOW_COMMON) $(BUILD)/floorplan/key)

pdn: scan
	$(call stage,pdn,IN_DB=$(BUILD)/scan/olbia_fxs_scan.odb OUT_DIR=$(BUILD)/pdn $(PNR_RUN) flow/pdn.tcl,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/scan/key)

place: pdn
	$(call stage,place,IN_DB=$(BUILD)/pdn/olbia_fxs_pdn.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/place $(PNR_RUN) flow/place.tcl,flow/place.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/pdn/key)

$(PLACED_NETLIST): place ;

stitch: place
	$(call stage,stitch,IN_DB=$(BUILD)/place/olbia_fxs_placed.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/stitch $(PNR_RUN) flow/stitch.tcl,flow/stitch.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/place/key)

cts: stitch
	$(call stage,cts,IN_DB=$(BUILD)/stitch/olbia_fxs_stitched.odb CHAIN_LIST=$(BUILD)/stitch/olbia_fxs_chains.tsv SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/cts $(PNR_RUN) flow/cts.tcl,flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/stitch/key)

groute: cts
	$(call stage,groute,IN_DB=$(BUILD)/cts/olbia_fxs_cts.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/groute $(PNR_RUN) flow/groute.tcl,flow/groute.tcl flow/route_checks.tcl flow/clock_report.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/cts/key)

droute: groute
	$(call stage,droute,$(if $(DRT_TIME_LIMIT),DRT_TIME_LIMIT=$(DRT_TIME_LIMIT) )IN_DB=$(BUILD)/groute/olbia_fxs_groute.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/droute $(PNR_RUN) flow/droute.tcl,flow/droute.tcl flow/route_checks.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/groute/key)

timing-eco: droute
	$(call stage,timing_eco,IN_DB=$(BUILD)/droute/olbia_fxs_routed.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/timing_eco $(PNR_RUN) flow/timing_eco.tcl,flow/timing_eco.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/droute/key)

final: timing-eco
	$(call stage,final,IN_DB=$(BUILD)/timing_eco/olbia_fxs_timing_eco.odb SDC=$(SYNTH_SDC) OUT_DIR=$(BUILD)/final $(PNR_RUN) flow/final.tcl,flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(BUILD)/timing_eco/key)

route: final

# GDS
# The cells' layouts come from the platform; the macros have none and stay
# empty cells of their own name.
PYTHON_EXE ?= python3
gds: final
	$(call stage,gds,DEF=$(BUILD)/final/olbia_fxs.def GDS=$(BUILD)/final/olbia_fxs.gds $(PYTHON_EXE) flow/gds.py,flow/gds.py $(BUILD)/final/key)

# PICTURES
pictures: place
	$(call stage,pictures,DEF=$(PLACED_DEF) OUT_DIR=$(BUILD)/pictures $(VIEW_RUN) flow/pictures.tcl,flow/pictures.tcl $(FLOW_COMMON) $(BUILD)/place/key)

pictures-routed: final
	$(call stage,pictures-routed,KIND=routed DEF=$(BUILD)/final/olbia_fxs.def OUT_DIR=$(BUILD)/pictures $(VIEW_RUN) flow/pictures.tcl,flow/pictures.tcl $(FLOW_COMMON) $(BUILD)/final/key)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: place
	START_DEF=$(BUILD)/scan/olbia_fxs_scan.def DEF=$(PLACED_DEF) $(VIEW_RUN) flow/check_floorplan.tcl \
	  | tee $(BUILD)/place/check_floorplan.rpt | grep -E '^(PASS|FAIL|INFO|FLOORPLAN CHECK)'; \
	  exit $${PIPESTATUS[0]}

# Each bad input must make the check fail on the item that it breaks.
BAD_DIR := $(BUILD)/check-floorplan-bad
define expect_failure
	@mkdir -p $(BAD_DIR)
	@if $(1) > $(BAD_DIR)/$(2).rpt 2>&1; then \
	  echo "$(2): the check passed a bad input"; exit 1; \
	fi
	@grep -E '^FAIL $(3)' $(BAD_DIR)/$(2).rpt || { echo "$(2): no failure of $(3)"; tail -5 $(BAD_DIR)/$(2).rpt; exit 1; }
endef

check-floorplan-bad: place
	$(call expect_failure,SETTINGS_OVERRIDE=tests/cases/floorplan_rotated_macro.tcl START_DEF=$(BUILD)/scan/olbia_fxs_scan.def DEF=$(PLACED_DEF) $(VIEW_RUN) flow/check_floorplan.tcl,rotated_macro,settings macro orientation)
	$(call expect_failure,SETTINGS_OVERRIDE=tests/cases/floorplan_client_east.tcl START_DEF=$(BUILD)/scan/olbia_fxs_scan.def DEF=$(PLACED_DEF) $(VIEW_RUN) flow/check_floorplan.tcl,client_east,settings pin side client)
	@mkdir -p $(BAD_DIR)
	FLOW_DIR=flow DEF=$(PLACED_DEF) BAD_DEF=$(BAD_DIR)/olbia_fxs_bad.def $(VIEW_RUN) tests/cases/floorplan_bad_def.tcl > $(BAD_DIR)/bad_def.log 2>&1
	$(call expect_failure,START_DEF=$(BUILD)/scan/olbia_fxs_scan.def DEF=$(BAD_DIR)/olbia_fxs_bad.def $(VIEW_RUN) flow/check_floorplan.tcl,bad_def,(macro orientation|pin side client|locked outline))
	@grep -cE '^FAIL (macro orientation|pin side client|locked outline)' $(BAD_DIR)/bad_def.rpt | grep -qx 3 || { echo "bad_def: all three faults must be seen"; exit 1; }
	@echo "check-floorplan-bad: every bad input was caught"

# SCAN SHIFT
# A pattern goes through every chain of the delivered netlist, after the
# timing ECO and the final stage, since the repairs after the tree put
# buffers into the chains. The bad input skips one flop of chain 3 of the
# final database, which must then fail.
scan-shift: view-netlist
	$(SCAN_SHIFT) --netlist $(SCAN_SHIFT_NETLIST) --chains $(CHAIN_REPORT) --out $(BUILD)/scan-shift

SCAN_BAD_DIR := $(BUILD)/scan-shift-bad
scan-shift-bad: BAD_DIR := $(SCAN_BAD_DIR)
scan-shift-bad: final
	@mkdir -p $(SCAN_BAD_DIR)
	FLOW_DIR=flow DEF=$(FINAL_DEF) BAD_NETLIST=$(SCAN_BAD_DIR)/olbia_fxs_bad.v $(VIEW_RUN) tests/cases/scan_chain_broken.tcl > $(SCAN_BAD_DIR)/bad_netlist.log 2>&1
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(SCAN_BAD_DIR)/olbia_fxs_bad.v --chains $(CHAIN_REPORT) --out $(SCAN_BAD_DIR)/sim,broken_chain,chain 3:)
	@echo "scan-shift-bad: the broken chain was caught"

# SIGN-OFF
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/olbia_fxs.early-place

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/olbia_fxs.ci

# Both revisions are built to GDS and views first. Then come the whole
# sign-off run of each, the base's own checks and the revision's. Each part
# runs even when an earlier one fails, and the target fails if any did. The
# latency check reads the workload log of the base's run made here, which
# is removed first so that no earlier run's log can stand in for it.
SIGNOFF_OUT := $(BUILD)/signoff/olbia_fxs
BASE_CHECKS := scan-shift scan-shift-bad own-checks xcheck peak-writes sweep sweep-bad

signoff: route gds views eco-views eco-design-file
	@status=0; \
	rm -rf $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(CHECK_MAKE) $(BASE_CHECKS) $(ECO_CHECKS) || status=1; \
	exit $$status

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/olbia_fxs.coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/olbia_fxs.mutants

# SEED SWEEP
# workload and 200g for seeds 1 to 100 on one build of the bench. The bad
# inputs are a muted source in a 200g run and a bench that is missing.
SWEEP_JOBS ?= 8
SWEEP_DIR := $(BUILD)/sweep

sweep:
	python3 tb/sweep.py --jobs $(SWEEP_JOBS) --build $(SWEEP_DIR)/bench --out $(SWEEP_DIR)

sweep-bad: BAD_DIR := $(BUILD)/sweep-bad
sweep-bad:
	$(call expect_failure,python3 tb/sweep.py --jobs $(SWEEP_JOBS) --tests 200g --seeds 1-1 --plusargs +mute_client=0 --build $(SWEEP_DIR)/bench --out $(BAD_DIR)/muted,muted_source,200g seed 1 .*client 0 .*sent nothing)
	$(call expect_failure,python3 tb/sweep.py --tests workload --seeds 1-1 --binary $(BAD_DIR)/missing/bench --out $(BAD_DIR)/missing,missing_binary,workload seed 1 .*no bench binary)
	@echo "sweep-bad: the muted source and the missing bench were caught"

# SECOND BUILD
# The committed sources are built again to GDS in a folder of their own, at
# the same thread count, and the two final DEFs must agree in every cell,
# place, pin, route and supply wire.
REBUILD_DIR := $(BUILD)/rebuild
REBUILD_DEF := $(REBUILD_DIR)/src/build/final/olbia_fxs.def

rebuild:
	rm -rf $(REBUILD_DIR) && mkdir -p $(REBUILD_DIR)/src
	git archive HEAD | tar -x -C $(REBUILD_DIR)/src
	$(MAKE) --no-print-directory -C $(REBUILD_DIR)/src route PNR_THREADS=$(PNR_THREADS) > $(REBUILD_DIR)/make.log 2>&1 \
	  || { tail -20 $(REBUILD_DIR)/make.log; exit 1; }

compare-builds: final
	python3 flow/compare_builds.py $(FINAL_DEF) $(REBUILD_DEF)

compare-builds-bad: BAD_DIR := $(BUILD)/compare-builds-bad
compare-builds-bad: final
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/def_cell_moved.py --def $(FINAL_DEF) --out $(BAD_DIR)/olbia_fxs_bad.def
	$(call expect_failure,python3 flow/compare_builds.py $(FINAL_DEF) $(BAD_DIR)/olbia_fxs_bad.def,cell_moved,COMPONENTS)
	@echo "compare-builds-bad: the moved cell was caught"

# FOUR-STATE CHECK
xcheck:
	bash tools/xcheck.sh

# PEAK WRITES
# The bench run at the PCS's request limit, built with a check of every
# slot buffer write's margin against its read. It is an own run, since the
# sign-off bench already has its twelve.
peak-writes:
	bash tb/peak_writes.sh

# GRANT LEDGER
# The use of every client bus cycle in one bench run, from a copy of the
# bench with a monitor bound into the grant logic. A measurement for the
# grant record, not a check.
grant-ledger:
	bash tb/grant_ledger.sh

include flow/handoff.mk
include eco/eco.mk
include eco/revision.mk
