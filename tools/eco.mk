# SECOND REVISION SYNTHESIS
# The patched sources go through the base's script and settings. The key
# covers the base's inputs and the patches, since the copy is made afresh.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
export ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/olbia_fxs.v
ECO_SYNTH_KEY := $(shell (gatesyn --version; sha256sum $(SYNTH_INPUTS) $(ECO_PATCHES)) 2>&1 | sha256sum | cut -c1-16)
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/key.$(ECO_SYNTH_KEY)
# Read in the recipe, after the copy is made.
ECO_FILES = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_SRC))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP) ;

$(ECO_SYNTH_STAMP):
	$(MAKE) --no-print-directory eco-src
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(DESIGN_TOP) $(ECO_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	python3 tools/cell_report.py $(ECO_SYNTH_DIR)/$(DESIGN_TOP).hier.v $(DESIGN_TOP) > $(ECO_SYNTH_DIR)/cells_by_unit.rpt
	grep -E "FLOW-04|PROOF-001" $(ECO_SYNTH_DIR)/synth.log || true
	touch $@

# SECOND REVISION EQUIVALENCE
# Both netlists of the revision are proved against the patched RTL, in the
# folders of the base's jobs.
ECO_FINAL_NETLIST ?= $(ECO_DIR)/final/olbia_fxs.v

.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-routed eco-equivalence-base
eco-equivalence: eco-equivalence-synth eco-equivalence-routed eco-equivalence-base

eco-equivalence-synth: $(ECO_SYNTH_STAMP)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/eco_synth --netlist $(ECO_SYNTH_NETLIST) \
	  --stages $(ECO_SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_WALL) $(ECO_FILES)
	$(call eqcheck_run,$(EQCHECK_ROOT)/eco_synth)

eco-equivalence-routed: $(ECO_SYNTH_STAMP) eco-final
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/eco_routed --netlist $(ECO_FINAL_NETLIST) \
	  --stages $(ECO_SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_WALL) $(ECO_FILES)
	$(call eqcheck_run,$(EQCHECK_ROOT)/eco_routed)

# The revision's synthesized netlist against the base's RTL, with both new
# registers tied to 0, in which state the revision must act as the base.
# Holding only the written bit (apb_pwdata[4] at 0) from a reset of both
# domains left the checker without an answer after 28 minutes.
eco-equivalence-base: $(ECO_SYNTH_STAMP)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/eco_base --netlist $(ECO_SYNTH_NETLIST) \
	  --stages $(ECO_SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_WALL) \
	  --tie 'u_csr.cfg_delay$$_DFFE_PP_=0' --tie 'u_csr.switch_delay$$_DFFE_PP_=0' $(DESIGN_FILES)
	$(call eqcheck_run,$(EQCHECK_ROOT)/eco_base)

# A wrong netlist and a job without a result must both fail. The bad netlist
# is the revision's final one with the data inputs of two read data registers
# swapped. Its job runs with a short budget, since no answer fails too.
EQCHECK_BAD_WALL ?= 600
ECO_BAD_REGISTERS := 'u_csr.u_apb_if.apb_prdata[6]$$_DFF_P_' 'u_csr.u_apb_if.apb_prdata[9]$$_DFF_P_'

.PHONY: eco-equivalence-bad
eco-equivalence-bad: BAD_DIR := $(ECO_DIR)/equivalence-bad
eco-equivalence-bad: $(ECO_SYNTH_STAMP) eco-final
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/netlist_swapped_inputs.py --netlist $(ECO_FINAL_NETLIST) --out $(BAD_DIR)/olbia_fxs_bad.v \
	  --registers $(ECO_BAD_REGISTERS)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/eco_bad --netlist $(BAD_DIR)/olbia_fxs_bad.v \
	  --stages $(ECO_SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_BAD_WALL) $(ECO_FILES)
	$(call expect_failure,$(call eqcheck_run,$(EQCHECK_ROOT)/eco_bad),wrong_netlist,equivalence eco_bad: (eqcheck exited|verdict))
	rm -f $(EQCHECK_ROOT)/eco_bad/out/report.json
	$(call expect_failure,python3 tools/eqcheck_verdict.py --folder $(EQCHECK_ROOT)/eco_bad --status 0,missing_result,equivalence eco_bad: no result)
	@echo "eco-equivalence-bad: the wrong netlist and the missing result were caught"
