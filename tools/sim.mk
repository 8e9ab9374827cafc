# ===========================================================================
# sim.mk  Simulation targets: model, bench runs, latency, X check
# ===========================================================================

# ---------------------------------------------------------------------------
# Simulators and files
# ---------------------------------------------------------------------------

SIM_TOOL      := poppy
SIM_VERILATOR := verilator
SIM_DIR       := build/bench
SIM_SEED      ?= 1

# Package first; the PLL stub gives way to its model
SIM_RTL    := rtl/ann_pkg.sv $(filter-out rtl/ann_pkg.sv rtl/ann_pll.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/ann_pll_model.sv sim/kit_cells.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
SIM_PKGS   := tb/ann_pll_control_pkg.sv tb/ann_model_pkg.sv tb/ann_tb_pkg.sv
SIM_BENCH  := $(SIM_PKGS) tb/ann_tb.sv tb/ann_unit_checks.sv

# Runs of the top bench, one per entry, with commas for spaces; the sign-off
# configuration carries the same list.
SIM_RUNS := test=workload \
            test=burst \
            test=holds,seed=2 \
            test=partitions,seed=3 \
            test=loads,seed=4 \
            test=core_resets,seed=5 \
            test=crossing_resets,seed=6 \
            test=pll,seed=7 \
            test=apb,seed=8 \
            test=random,seed=9 \
            test=random,seed=10 \
            test=wrap,seed=11

SIM_PERIOD_NS := 10

SIM_OPTIONS  := --timescale 1ns/1ps --seed $(SIM_SEED) --threads 4 --build-threads 4
SIM_VL_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -j 4

# A run passes when its last line, before the simulator's own closing
# report, is BENCH PASS and no line says BENCH FAIL
sim_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

define sim_verdict
$(call sim_passed,$(1)) || { echo "FAILED: $(1)"; grep -m 5 -e 'BENCH FAIL' -e 'rror' $(1); exit 1; }
endef

.PHONY: sim-model sim-bench sim-bench-verilator sim-random-start sim-latency sim-xcheck sim-scan-slice sim-clean

$(SIM_DIR):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

sim-model: | $(SIM_DIR)
	$(SIM_TOOL) sim rtl/ann_pkg.sv tb/ann_model_pkg.sv tb/ann_model_tb.sv --top ann_model_tb \
	  $(SIM_OPTIONS) > $(SIM_DIR)/model.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/model.log)

# ---------------------------------------------------------------------------
# Top bench, every run, four-state
# ---------------------------------------------------------------------------

$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) | $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

sim-bench: $(SIM_DIR)/bench.f
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/bench_$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_TOOL) sim -f $< --top ann_tb $(SIM_OPTIONS) +$$(echo $$run | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then \
	    echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; status=1; fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Reset runs from random start states of the design
# ---------------------------------------------------------------------------

SIM_START_RUNS  := test=core_resets,seed=5 test=crossing_resets,seed=6 test=workload
SIM_START_SEEDS := 1 2 3

sim-random-start: $(SIM_DIR)/bench.f
	@status=0; for start in $(SIM_START_SEEDS); do for run in $(SIM_START_RUNS); do \
	  log=$(SIM_DIR)/start$${start}_$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_TOOL) sim -f $< --top ann_tb $(SIM_OPTIONS) --two-state=random:$$start --two-state-module ann_top \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then \
	    echo "pass  start $$start $$run"; else echo "FAIL  start $$start $$run ($$log)"; status=1; fi; \
	done; done; exit $$status

# ---------------------------------------------------------------------------
# Top bench, every run, as sign-off builds it, with the run time
# ---------------------------------------------------------------------------

$(SIM_DIR)/verilator/Vann_tb: $(SIM_DIR)/bench.f
	$(SIM_VERILATOR) $(SIM_VL_FLAGS) -f $< --top-module ann_tb -Mdir $(SIM_DIR)/verilator \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(SIM_DIR)/verilator_build.log; exit 1; }

sim-bench-verilator: $(SIM_DIR)/verilator/Vann_tb
	@status=0; start=$$(date +%s.%N); for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$(echo $$run | tr ',=' '__').log; \
	  begin=$$(date +%s.%N); \
	  $< +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if $(call sim_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-5s %-30s %6.2f s\n' $$verdict $$run $$seconds; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); exit $$status

# ---------------------------------------------------------------------------
# Bad inputs of the bench's unit checks
# ---------------------------------------------------------------------------

# Each case names the RTL file that it edits and the message of the check
# that must fail. The edited copy replaces the file in the run's list, and
# the case passes when some run of the bench prints that message.
SIM_CASES := slot_release_inverted lane_valid_held lane_valid_kept lane_busy_late \
             lane_busy_short list_compare_unsigned scorer_beat_waits single_result_buffer \
             reserve_every_candidate release_on_empty empty_count_kept read_select_on_empty \
             ref_mux_functional_leg

.PHONY: sim-bench-cases

sim-bench-cases: $(SIM_DIR)/bench.f
	@status=0; for case in $(SIM_CASES); do \
	  edit=tests/cases/$$case.awk; dir=$(SIM_DIR)/cases/$$case; \
	  file=$$(sed -n 's/^# file: //p' $$edit); message=$$(sed -n 's/^# check: //p' $$edit); \
	  mkdir -p $$dir/$$(dirname $$file); \
	  if ! awk -f $$edit $$file > $$dir/$$file; then echo "FAIL  $$case: edit not made"; status=1; continue; fi; \
	  sed "s#^$$file\$$#$$dir/$$file#" $< > $$dir/bench.f; \
	  if cmp -s $< $$dir/bench.f; then echo "FAIL  $$case: $$file not in the list"; status=1; continue; fi; \
	  fired=""; \
	  for run in $(SIM_RUNS); do \
	    log=$$dir/$$(echo $$run | tr ',=' '__').log; \
	    $(SIM_TOOL) sim -f $$dir/bench.f --top ann_tb $(SIM_OPTIONS) +$$(echo $$run | sed 's/,/ +/g') \
	      +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q "$$message" $$log; then fired="$$fired $$run"; fi; \
	  done; \
	  if [ -n "$$fired" ]; then echo "pass  $$case: '$$message' in$$fired"; \
	  else echo "FAIL  $$case: no run printed '$$message'"; status=1; fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Own checks: slice input latency and control outputs after reset
# ---------------------------------------------------------------------------

sim-latency: $(SIM_RTL) $(SIM_MODELS) tb/ann_latency_tb.sv | $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/ann_pll_control_pkg.sv tb/ann_latency_tb.sv > $(SIM_DIR)/latency.f
	$(SIM_TOOL) sim -f $(SIM_DIR)/latency.f --top ann_latency_tb $(SIM_OPTIONS) \
	  > $(SIM_DIR)/latency.log 2>&1 || true
	@grep 'reaches slice' $(SIM_DIR)/latency.log || true
	@$(call sim_verdict,$(SIM_DIR)/latency.log)

sim-xcheck: $(SIM_RTL) $(SIM_MODELS) tb/ann_xcheck_tb.sv | $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/ann_pll_control_pkg.sv tb/ann_xcheck_tb.sv > $(SIM_DIR)/xcheck.f
	$(SIM_TOOL) sim -f $(SIM_DIR)/xcheck.f --top ann_xcheck_tb $(SIM_OPTIONS) \
	  > $(SIM_DIR)/xcheck.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/xcheck.log)

# ---------------------------------------------------------------------------
# Scan shift through every chain of the slice netlist
# ---------------------------------------------------------------------------

# The kit's cell models are written for the R flavour; the run renames them
# for the L and SL flavours that the netlist uses, outside the repository.
SIM_CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SCAN_NETLIST ?= build/ann_slice/final.v

$(SIM_DIR)/cells.stamp: | $(SIM_DIR)
	mkdir -p $(SIM_DIR)/cells
	for model in $(SIM_CELL_MODELS)/asap7sc7p5t_*.v $(SIM_CELL_MODELS)/empty.v; do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(SIM_DIR)/cells/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	touch $@

sim-scan-slice: $(SIM_DIR)/cells.stamp tb/ann_slice_scan_tb.sv
	test -s $(SIM_SCAN_NETLIST)
	printf '%s\n' rtl/ann_pkg.sv $(SIM_DIR)/cells/*.v sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
	  $(SIM_SCAN_NETLIST) tb/ann_slice_scan_tb.sv > $(SIM_DIR)/scan_slice.f
	$(SIM_TOOL) sim -f $(SIM_DIR)/scan_slice.f --top ann_slice_scan_tb $(SIM_OPTIONS) -nospecify \
	  > $(SIM_DIR)/scan_slice.log 2>&1 || true
	@grep '^chain' $(SIM_DIR)/scan_slice.log || true
	@$(call sim_verdict,$(SIM_DIR)/scan_slice.log)

# ---------------------------------------------------------------------------
# Scan shift through every chain of the top netlist with its slices
# ---------------------------------------------------------------------------

SIM_SCAN_TOP_NETLIST   ?= build/ann_top/final.v
SIM_SCAN_SLICE_NETLIST ?= build/ann_slice/final.v

# The PLL model reads the lock control of the bench package
SIM_SCAN_TOP_FILES = $(SIM_DIR)/cells/*.v sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
                     tb/ann_pll_control_pkg.sv sim/ann_pll_model.sv

.PHONY: sim-scan-top sim-scan-top-cut

sim-scan-top: $(SIM_DIR)/cells.stamp tb/ann_top_scan_tb.sv
	test -s $(SIM_SCAN_TOP_NETLIST)
	test -s $(SIM_SCAN_SLICE_NETLIST)
	@echo "top netlist $(SIM_SCAN_TOP_NETLIST), slice netlist $(SIM_SCAN_SLICE_NETLIST)"
	printf '%s\n' $(SIM_SCAN_TOP_FILES) $(SIM_SCAN_SLICE_NETLIST) $(SIM_SCAN_TOP_NETLIST) \
	  tb/ann_top_scan_tb.sv > $(SIM_DIR)/scan_top.f
	@start=$$(date +%s); \
	$(SIM_TOOL) sim -f $(SIM_DIR)/scan_top.f --top ann_top_scan_tb $(SIM_OPTIONS) -nospecify \
	  > $(SIM_DIR)/scan_top.log 2>&1; \
	echo "run time $$(( $$(date +%s) - start )) s"
	@grep -e '^chain' -e '^BENCH FAIL' -e 'chains, ' $(SIM_DIR)/scan_top.log || true
	@$(call sim_verdict,$(SIM_DIR)/scan_top.log)

# Bad input: one scan input pin of the top netlist is cut, in a copy made
# for the run. The case passes when the shift fails on an unknown output.
SIM_SCAN_TOP_CUT := $(SIM_DIR)/cut/ann_top.v

sim-scan-top-cut: $(SIM_DIR)/cells.stamp tb/ann_top_scan_tb.sv tests/cases/netlist_chain_cut.awk
	test -s $(SIM_SCAN_TOP_NETLIST)
	mkdir -p $(dir $(SIM_SCAN_TOP_CUT))
	awk -f tests/cases/netlist_chain_cut.awk $(SIM_SCAN_TOP_NETLIST) > $(SIM_SCAN_TOP_CUT)
	@if cmp -s $(SIM_SCAN_TOP_NETLIST) $(SIM_SCAN_TOP_CUT); then echo "sim-scan-top-cut: FAIL, the edit changed nothing"; exit 1; fi
	@diff $(SIM_SCAN_TOP_NETLIST) $(SIM_SCAN_TOP_CUT) || true
	@if $(MAKE) --no-print-directory sim-scan-top SIM_DIR=$(SIM_DIR)/cut SIM_SCAN_TOP_NETLIST=$(SIM_SCAN_TOP_CUT) \
	    > $(SIM_DIR)/cut/make.log 2>&1; then \
	  echo "sim-scan-top-cut: FAIL, the shift passed the cut netlist"; exit 1; fi
	@grep -e '^chain' -e '^BENCH FAIL' $(SIM_DIR)/cut/scan_top.log | grep -v ' ok$$' || true
	@grep -Eq '^BENCH FAIL chain [0-9]+: output still unknown' $(SIM_DIR)/cut/scan_top.log || \
	  { echo "sim-scan-top-cut: FAIL, no unknown output in $(SIM_DIR)/cut/scan_top.log"; exit 1; }
	@echo "sim-scan-top-cut: PASS, the shift fails on the cut chain"

sim-clean:
	rm -rf $(SIM_DIR)
