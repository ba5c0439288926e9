# SECOND REVISION SOURCES
# The base's sources stay as they are. The patches in eco/ are applied to a
# copy, and any reject or fuzz fails the target.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/design.patch
ECO_COPY    := rtl tb model design.json constraints

.PHONY: eco-src eco-bench eco-compare eco-compare-bad

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(ECO_SRC) < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(ECO_SRC)"

# BENCH BUILDS
# Both benches are built the same way from their own design.json, so that
# the base and the second revision see the same stimulus.
BENCH_JOBS ?= 3
BENCH_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench \
  --top-module olbia_fxs_tb -o bench --x-initial unique --x-assign unique --output-split-cfuncs 1000

# Arguments: source folder, output folder.
define build_bench
	rm -rf $(2) && mkdir -p $(2)
	cd $(1) && verilator $(BENCH_FLAGS) --Mdir $(abspath $(2)) -Imodel -Itb -Irtl \
	  tb/models/*.sv $$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  > $(abspath $(2))/verilate.log 2>&1 || { tail -20 $(abspath $(2))/verilate.log; exit 1; }
	$(MAKE) -s -C $(2) -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(2)/make.log 2>&1 \
	  || { tail -20 $(2)/make.log; exit 1; }
endef

eco-bench: eco-src
	$(call build_bench,.,$(ECO_DIR)/base_bench)
	$(call build_bench,$(ECO_SRC),$(ECO_DIR)/eco_bench)

# PCS OUTPUT AGAINST THE BASE
# Every run of the base's bench runs on both builds with the same plusargs
# and seed. None requests a switch with DELAY set, so the PCS traces must
# agree in every cycle. A run whose verdict differs also fails.
ECO_RUNS := $(ECO_DIR)/compare

eco-compare: eco-bench
	@rm -rf $(ECO_RUNS) && mkdir -p $(ECO_RUNS)
	@status=0; index=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(ECO_RUNS)/runs; \
	while read -r run; do \
	  index=$$((index + 1)); \
	  seed=$$(echo "$$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  for build in base eco; do \
	    $(ECO_DIR)/$${build}_bench/bench +verilator+seed+$${seed:-1} $$run +period_ns=1 \
	      +pcs_trace > $(ECO_RUNS)/$$index.$$build.log 2>&1; \
	    sed -n 's/^PCS //p' $(ECO_RUNS)/$$index.$$build.log > $(ECO_RUNS)/$$index.$$build.trace; \
	  done; \
	  base_verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_RUNS)/$$index.base.log | cut -c1-10); \
	  eco_verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_RUNS)/$$index.eco.log | cut -c1-10); \
	  result=$$(python3 eco/compare_pcs.py $(ECO_RUNS)/$$index.base.trace $(ECO_RUNS)/$$index.eco.trace | tail -1); \
	  echo "$$run: base $${base_verdict:-none}, revision $${eco_verdict:-none}; $$result"; \
	  case "$$result" in "COMPARE PASS"*) ;; *) status=1 ;; esac; \
	  [ -n "$$base_verdict" ] && [ "$$base_verdict" = "$$eco_verdict" ] || status=1; \
	  rm -f $(ECO_RUNS)/$$index.*.trace; \
	done < $(ECO_RUNS)/runs; \
	if [ $$status -eq 0 ]; then echo "eco-compare: every run agrees"; else echo "eco-compare: FAIL"; fi; \
	exit $$status

# Each bad trace must fail the compare: one block changed, and a run cut short.
eco-compare-bad:
	python3 eco/compare_pcs.py tests/cases/pcs_trace.txt tests/cases/pcs_trace.txt
	@if python3 eco/compare_pcs.py tests/cases/pcs_trace.txt tests/cases/pcs_trace_one_block.txt \
	  > $(BUILD)/eco-compare-bad.log; then echo "one_block: the compare passed a bad trace"; exit 1; fi
	@grep -q 'first at cycle' $(BUILD)/eco-compare-bad.log || { cat $(BUILD)/eco-compare-bad.log; exit 1; }
	@if python3 eco/compare_pcs.py tests/cases/pcs_trace.txt tests/cases/pcs_trace_cut.txt \
	  >> $(BUILD)/eco-compare-bad.log; then echo "cut: the compare passed a bad trace"; exit 1; fi
	@grep -q 'no end line' $(BUILD)/eco-compare-bad.log || { cat $(BUILD)/eco-compare-bad.log; exit 1; }
	@cat $(BUILD)/eco-compare-bad.log
	@echo "eco-compare-bad: every bad trace was caught"

include tools/eco.mk

# SECOND REVISION LAYOUT
# The patch is found between the two synthesized netlists and applied to the
# base's final database. The timing ECO and the final stage then run on the
# result as on the base, each in a folder of its own. The patch is cut only
# from a revision netlist proved equal to its RTL, and the GDS is written only
# after the final netlist is proved too, so that a failed or undecided
# equivalence job stops the build.
ECO_PATCH := $(ECO_DIR)/diff/olbia_fxs_patch.txt
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/olbia_fxs.def
ECO_CHAIN_REPORT := $(ECO_LAYOUT_DIR)/olbia_fxs_chains.rpt

.PHONY: eco-diff eco-layout eco-timing-eco eco-final eco-route eco-gds eco-moves eco-moves-bad \
  eco-scan-shift eco-scan-shift-bad eco-check-slvt eco-check-floorplan eco-all

ECO_LAYOUT_CHECKS := eco-moves eco-moves-bad eco-scan-shift eco-scan-shift-bad eco-check-slvt eco-check-floorplan
eco-all: eco-gds $(ECO_LAYOUT_CHECKS) eco-equivalence eco-equivalence-bad

eco-diff: final eco-synth eco-equivalence-synth
	$(call stage,eco/diff,python3 flow/eco_patch.py --base $(SYNTH_NETLIST) --revision $(ECO_SYNTH_NETLIST) --layout $(FINAL_NETLIST) --out $(ECO_PATCH) --report $(ECO_DIR)/diff/olbia_fxs_patch.rpt,flow/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST))

eco-layout: final eco-diff
	$(call stage,eco/layout,IN_DB=$(BUILD)/final/olbia_fxs.odb PATCH=$(ECO_PATCH) CHAIN_LIST=$(BUILD)/cts/olbia_fxs_chains.tsv CHAIN_REPORT=$(CHAIN_REPORT) OUT_DIR=$(ECO_LAYOUT_DIR) $(PNR_RUN) flow/eco.tcl,flow/eco.tcl $(FLOW_COMMON) tools/pnr.mk $(BUILD)/final/key $(BUILD)/cts/key $(ECO_DIR)/diff/key)

eco-timing-eco: eco-layout
	$(call stage,eco/timing_eco,IN_DB=$(ECO_LAYOUT_DIR)/olbia_fxs_eco.odb SDC=$(SYNTH_SDC) OUT_DIR=$(ECO_DIR)/timing_eco $(PNR_RUN) flow/timing_eco.tcl,flow/timing_eco.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(ECO_DIR)/layout/key)

eco-final: eco-timing-eco
	$(call stage,eco/final,IN_DB=$(ECO_DIR)/timing_eco/olbia_fxs_timing_eco.odb SDC=$(SYNTH_SDC) OUT_DIR=$(ECO_FINAL_DIR) $(PNR_RUN) flow/final.tcl,flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(SYNTH_SDC) tools/pnr.mk $(ECO_DIR)/timing_eco/key)

eco-route: eco-final

eco-gds: eco-final eco-equivalence-routed
	$(call stage,eco/gds,DEF=$(ECO_FINAL_DEF) GDS=$(ECO_FINAL_DIR)/olbia_fxs.gds $(PYTHON_EXE) flow/gds.py,flow/gds.py $(ECO_DIR)/final/key)

# FROZEN BASE
# Existing cells moved or removed, macros, clock tree cells, pins, die and
# power grid, between the base's final DEF and the revision's.
ECO_MOVE_LIMIT := 300
eco-moves: eco-final
	python3 flow/check_eco_moves.py --base $(FINAL_DEF) --revision $(ECO_FINAL_DEF) --limit $(ECO_MOVE_LIMIT) \
	  | tee $(ECO_FINAL_DIR)/check_eco_moves.rpt; exit $${PIPESTATUS[0]}

# The bad revision moves a macro, a clock buffer, a pin, a supply strap and
# the die's edge, and shifts more cells than the limit allows. Each must be
# seen.
eco-moves-bad: BAD_DIR := $(ECO_DIR)/eco-moves-bad
eco-moves-bad: eco-final
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/eco_moves_bad.py --def $(ECO_FINAL_DEF) --out $(BAD_DIR)/olbia_fxs_bad.def --cells $$(( $(ECO_MOVE_LIMIT) + 1 ))
	$(call expect_failure,python3 flow/check_eco_moves.py --base $(FINAL_DEF) --revision $(BAD_DIR)/olbia_fxs_bad.def --limit $(ECO_MOVE_LIMIT),bad_def,(moved cells|macros|clock tree cells|pins|die|power grid))
	@grep -cE '^FAIL (moved cells|macros|clock tree cells|pins|die|power grid)' $(BAD_DIR)/bad_def.rpt | grep -qx 6 || { echo "bad_def: all six faults must be seen"; exit 1; }
	@echo "eco-moves-bad: every fault was caught"

# SCAN SHIFT AND TARGETS
# The base's checks on the revision's netlist, chain list and DEF. The scan
# shift runs on the revision's delivered netlist.
eco-scan-shift: eco-view-netlist
	$(SCAN_SHIFT) --netlist $(ECO_VIEWS)/olbia_fxs.v --chains $(ECO_CHAIN_REPORT) --out $(ECO_DIR)/scan-shift

# The base's chain list must fail on the revision's netlist, since the new
# flops lengthen the chains that took them.
eco-scan-shift-bad: BAD_DIR := $(ECO_DIR)/scan-shift-bad
eco-scan-shift-bad: eco-view-netlist
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(ECO_VIEWS)/olbia_fxs.v --chains $(CHAIN_REPORT) --out $(BAD_DIR)/sim,base_chains,chain [0-9]+:)
	@echo "eco-scan-shift-bad: the base's chain lengths were refused"

eco-check-slvt: eco-final
	NETLIST=$(ECO_FINAL_DIR)/olbia_fxs.v $(VIEW_RUN) flow/check_slvt.tcl | grep -E '^(PASS|FAIL|INFO)'; exit $${PIPESTATUS[0]}

eco-check-floorplan: eco-final
	@mkdir -p $(ECO_DIR)/check-floorplan
	START_DEF=$(SCAN_DEF) DEF=$(ECO_FINAL_DEF) $(VIEW_RUN) flow/check_floorplan.tcl \
	  | tee $(ECO_DIR)/check-floorplan/check_floorplan.rpt | grep -E '^(PASS|FAIL|INFO|FLOORPLAN CHECK)'; \
	  exit $${PIPESTATUS[0]}
