# SECOND REVISION LAYOUT
# Where the revision's layout stage leaves its results. The views, the pin
# check and the sign-off take them from these names, and by default only
# check that they exist.
ECO_BUILD ?= $(BUILD)/eco
ECO_FINAL_DIR ?= $(ECO_BUILD)/final
ECO_FINAL_DB ?= $(ECO_FINAL_DIR)/olbia_fxs.odb
ECO_FINAL_DEF ?= $(ECO_FINAL_DIR)/olbia_fxs.def
ECO_FINAL_GDS ?= $(ECO_FINAL_DIR)/olbia_fxs.gds
ECO_SYNTH_NETLIST ?= $(ECO_BUILD)/synth/olbia_fxs.v
ECO_LAYOUT_TARGET ?= eco-gds

.PHONY: eco-layout-present eco-views eco-view-netlist eco-design-file eco-signoff eco-signoff-ci

eco-layout-present:
	@for file in $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS); do \
	  test -f $$file || { echo "$$file is missing: the second revision's layout is not built"; exit 1; }; \
	done

# HAND-OFF VIEWS
# The base's view targets, made again with the revision's folder as the
# build folder, on its database and its copy of the constraints.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_VARS = BUILD=$(ECO_BUILD) \
  FINAL_DIR=$(ECO_FINAL_DIR) FINAL_DB=$(ECO_FINAL_DB) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
  FINAL_KEY=$(ECO_FINAL_DB) FINAL_TARGET=final-present GDS_TARGET=final-present \
  FUNC_SDC=$(ECO_SRC)/constraints/olbia_fxs.sdc SHIFT_SDC=$(ECO_SRC)/constraints/olbia_fxs_shift.sdc

eco-views: eco-src $(ECO_LAYOUT_TARGET)
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# The netlist alone, for the scan shift simulation.
eco-view-netlist: $(ECO_LAYOUT_TARGET)
	$(MAKE) --no-print-directory view-netlist $(ECO_VIEW_VARS)

# SIGN-OFF
# The revision's design file points into its patched copy of the sources.
# The layout's paths reach the configuration as its variables.
ECO_SIGNOFF_CONFIG := signoff/olbia_fxs_eco.toml
ECO_DESIGN_FILE := $(ECO_DIR)/olbia_fxs_eco.json
ECO_SIGNOFF_VARS = -D base_def=$(FINAL_DEF) -D eco_synth=$(ECO_SYNTH_NETLIST) -D eco_def=$(ECO_FINAL_DEF) -D eco_gds=$(ECO_FINAL_GDS)

eco-design-file: eco-src
	python3 eco/design_file.py --source $(ECO_SRC) --config $(ECO_SIGNOFF_CONFIG) --out $(ECO_DESIGN_FILE)

# The revision's own checks: its layout checks and equivalence jobs, the
# PCS compare against the base, and the pin check of both revisions.
# make signoff runs them after both whole runs, and eco-signoff after the
# revision's alone.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/olbia_fxs_eco
ECO_CHECKS := $(ECO_LAYOUT_CHECKS) eco-equivalence eco-equivalence-bad eco-compare eco-compare-bad check-pins check-pins-bad

eco-signoff: eco-design-file $(ECO_LAYOUT_TARGET) eco-views
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(CHECK_MAKE) $(ECO_CHECKS) || status=1; \
	exit $$status

eco-signoff-ci: eco-design-file
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/olbia_fxs_eco.ci
