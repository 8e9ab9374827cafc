# ===========================================================================
# sim_capture.mk  Scan capture of the top netlist against PLL lock
# ===========================================================================

SIM_CAPTURE_NETLIST       ?= build/ann_top/final.v
SIM_CAPTURE_SLICE_NETLIST ?= build/ann_slice/final.v
SIM_CAPTURE_DIR           ?= $(SIM_DIR)/capture
SIM_CAPTURE_BENCH         := tb/ann_top_capture_tb.sv
SIM_CAPTURE_CASES := steady dropped unknown

.PHONY: sim-capture-top

# ---------------------------------------------------------------------------
# Captures with lock steady, dropped and unknown
# ---------------------------------------------------------------------------

# The steady run writes the unloaded chains, and the two other runs compare
# their own with them. Every run is made even when an earlier one fails.
sim-capture-top: $(SIM_DIR)/cells.stamp
	test -s $(SIM_CAPTURE_NETLIST)
	test -s $(SIM_CAPTURE_SLICE_NETLIST)
	test -s $(SIM_CAPTURE_BENCH)
	@echo "top netlist $(SIM_CAPTURE_NETLIST), slice netlist $(SIM_CAPTURE_SLICE_NETLIST)"
	mkdir -p $(SIM_CAPTURE_DIR)
	rm -f $(SIM_CAPTURE_DIR)/steady.txt $(SIM_CAPTURE_DIR)/*.log
	printf '%s\n' $(SIM_SCAN_TOP_FILES) $(SIM_CAPTURE_SLICE_NETLIST) $(SIM_CAPTURE_NETLIST) \
	  $(SIM_CAPTURE_BENCH) > $(SIM_CAPTURE_DIR)/capture.f
	@status=0; for lock in $(SIM_CAPTURE_CASES); do \
	  log=$(SIM_CAPTURE_DIR)/$$lock.log; start=$$(date +%s); \
	  $(SIM_TOOL) sim -f $(SIM_CAPTURE_DIR)/capture.f --top ann_top_capture_tb $(SIM_OPTIONS) -nospecify \
	    +lock=$$lock +unloaded=$(SIM_CAPTURE_DIR)/steady.txt +reference=$(SIM_CAPTURE_DIR)/steady.txt \
	    > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call sim_passed,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-5s lock %-8s %4d s  %s\n' $$verdict $$lock $$seconds "$$(grep -m 1 "^lock $$lock:" $$log)"; \
	  grep -m 5 '^BENCH FAIL' $$log; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Bad input: lock reaching a scan flop
# ---------------------------------------------------------------------------

# The top netlist with core_down taking the PLL's lock net as its data, as
# tests/cases/lock_unbounded.awk edits it. The steady run must pass, and
# each comparison must end on its own failure, so that a compile error or
# a crash does not count.
SIM_CAPTURE_UNBOUNDED_DIR := $(SIM_DIR)/capture_unbounded

.PHONY: sim-capture-top-unbounded
sim-capture-top-unbounded: $(SIM_DIR)/cells.stamp
	test -s $(SIM_CAPTURE_NETLIST)
	mkdir -p $(SIM_CAPTURE_UNBOUNDED_DIR)
	awk -f tests/cases/lock_unbounded.awk $(SIM_CAPTURE_NETLIST) $(SIM_CAPTURE_NETLIST) \
	  > $(SIM_CAPTURE_UNBOUNDED_DIR)/ann_top.v
	@if $(MAKE) --no-print-directory sim-capture-top SIM_CAPTURE_NETLIST=$(SIM_CAPTURE_UNBOUNDED_DIR)/ann_top.v \
	    SIM_CAPTURE_DIR=$(SIM_CAPTURE_UNBOUNDED_DIR) > $(SIM_CAPTURE_UNBOUNDED_DIR).log 2>&1; then \
	  echo "sim-capture-top-unbounded: FAIL, every capture passed on the edited netlist"; exit 1; fi
	@grep -e '^pass ' -e '^FAIL ' -e '^BENCH FAIL' $(SIM_CAPTURE_UNBOUNDED_DIR).log || true
	@$(call sim_passed,$(SIM_CAPTURE_UNBOUNDED_DIR)/steady.log) || \
	  { echo "sim-capture-top-unbounded: FAIL, the steady run did not pass"; exit 1; }
	@grep -Eq '^BENCH FAIL lock dropped: pattern [0-9]+ chain [0-9]+ bit [0-9]+ captured' \
	    $(SIM_CAPTURE_UNBOUNDED_DIR)/dropped.log && grep -q '^lock dropped: ' $(SIM_CAPTURE_UNBOUNDED_DIR)/dropped.log || \
	  { echo "sim-capture-top-unbounded: FAIL, no captured bit changed with lock dropped"; exit 1; }
	@grep -Eq '^BENCH FAIL lock unknown: pattern [0-9]+ chain [0-9]+, [0-9]+ unknown bits' \
	    $(SIM_CAPTURE_UNBOUNDED_DIR)/unknown.log && grep -q '^lock unknown: ' $(SIM_CAPTURE_UNBOUNDED_DIR)/unknown.log || \
	  { echo "sim-capture-top-unbounded: FAIL, no captured bit unknown with lock unknown"; exit 1; }
	@echo "sim-capture-top-unbounded: PASS, both comparisons fail with lock at core_down"
