# SYNTHESIS
SYNTH_DIR := build/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/olbia_fxs.v
export SYNTH_SDC := constraints/olbia_fxs.sdc

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Reuse is keyed to the contents of the inputs and the tool's version, never
# to file dates: the stamp's name carries the key.
SYNTH_INPUTS := design.json $(DESIGN_FILES) tools/synth.tcl $(SYNTH_SDC)
SYNTH_KEY := $(shell (gatesyn --version; sha256sum $(SYNTH_INPUTS)) 2>&1 | sha256sum | cut -c1-16)
SYNTH_STAMP := $(SYNTH_DIR)/key.$(SYNTH_KEY)

.PHONY: synth
synth: $(SYNTH_STAMP)

$(SYNTH_NETLIST): $(SYNTH_STAMP) ;

$(SYNTH_STAMP):
	@test -n "$(DESIGN_TOP)" || (echo "design.json names no top"; exit 1)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(DESIGN_TOP) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	python3 tools/cell_report.py $(SYNTH_DIR)/$(DESIGN_TOP).hier.v $(DESIGN_TOP) > $(SYNTH_DIR)/cells_by_unit.rpt
	grep -E "FLOW-04|PROOF-001" $(SYNTH_DIR)/synth.log || true
	touch $@

# EQUIVALENCE
# eqcheck refuses paths through symbolic links, so its folders are named by
# their real place (/var/cache/olbia-fxs/build where build/ is the link).
EQCHECK_ROOT ?= $(shell readlink -f build)/eqcheck
PLACED_NETLIST ?= build/place/olbia_fxs_placed.v
EQCHECK_WALL ?= 3600

# Only a proof passes. eqcheck exits 2 when it has no answer, and the verdict
# script also wants an EQUIVALENT report of this run, so that a crash, a kill
# at the time limit or a missing result fail the target as well.
# Argument: the job's folder.
define eqcheck_run
	(cd $(1) && timeout -k 60 $$(( $(EQCHECK_WALL) + 600 )) eqcheck --config job.yaml); \
	python3 tools/eqcheck_verdict.py --folder $(1) --status $$?
endef

.PHONY: equivalence equivalence-synth
equivalence: $(SYNTH_STAMP) $(PLACED_NETLIST)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/placed --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_WALL) $(DESIGN_FILES)
	$(call eqcheck_run,$(EQCHECK_ROOT)/placed)

equivalence-synth: $(SYNTH_STAMP)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_ROOT)/synth --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --top $(DESIGN_TOP) --wall $(EQCHECK_WALL) $(DESIGN_FILES)
	$(call eqcheck_run,$(EQCHECK_ROOT)/synth)
