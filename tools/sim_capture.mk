# ===========================================================================
# sim_capture.mk  Scan capture of the top netlist against PLL lock
# ===========================================================================

SIM_CAPTURE_NETLIST       ?= build/ann_top_eco/final.v
SIM_CAPTURE_SLICE_NETLIST ?= build/ann_slice/final.v
SIM_CAPTURE_DIR           ?= $(SIM_DIR)/capture
SIM_CAPTURE_FROZEN        := build/ann_top/final.v
SIM_CAPTURE_FROZEN_DIR    := $(SIM_DIR)/capture_frozen

# The bench comes from the patched copy of tb/
SIM_CAPTURE_BENCH = $(ECO_SRC)/tb/ann_top_capture_tb.sv
SIM_CAPTURE_CASES := steady dropped unknown

.PHONY: sim-capture-top sim-capture-top-frozen

# ---------------------------------------------------------------------------
# Captures with lock steady, dropped and unknown
# ---------------------------------------------------------------------------

# The steady run writes the unloaded chains, and the two other runs compare
# their own with them. Every run is made even when an earlier one fails.
sim-capture-top: $(SIM_DIR)/cells.stamp eco-source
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
# Release 1.1 top, on which both comparisons must fail
# ---------------------------------------------------------------------------

# There lock reaches three registers of the APB domain through the core
# reset event. The steady run must pass, and each comparison must end on
# its own failure, so that a compile error or a crash does not count.
sim-capture-top-frozen: $(SIM_DIR)/cells.stamp eco-source
	@if $(MAKE) --no-print-directory sim-capture-top SIM_CAPTURE_NETLIST=$(SIM_CAPTURE_FROZEN) \
	    SIM_CAPTURE_DIR=$(SIM_CAPTURE_FROZEN_DIR) > $(SIM_CAPTURE_FROZEN_DIR).log 2>&1; then \
	  echo "sim-capture-top-frozen: FAIL, every capture passed on $(SIM_CAPTURE_FROZEN)"; exit 1; fi
	@grep -e '^pass ' -e '^FAIL ' -e '^BENCH FAIL' $(SIM_CAPTURE_FROZEN_DIR).log || true
	@$(call sim_passed,$(SIM_CAPTURE_FROZEN_DIR)/steady.log) || \
	  { echo "sim-capture-top-frozen: FAIL, the steady run did not pass"; exit 1; }
	@grep -Eq '^BENCH FAIL lock dropped: pattern [0-9]+ chain [0-9]+ bit [0-9]+ captured' \
	    $(SIM_CAPTURE_FROZEN_DIR)/dropped.log && grep -q '^lock dropped: ' $(SIM_CAPTURE_FROZEN_DIR)/dropped.log || \
	  { echo "sim-capture-top-frozen: FAIL, no captured bit changed with lock dropped"; exit 1; }
	@grep -Eq '^BENCH FAIL lock unknown: pattern [0-9]+ chain [0-9]+, [0-9]+ unknown bits' \
	    $(SIM_CAPTURE_FROZEN_DIR)/unknown.log && grep -q '^lock unknown: ' $(SIM_CAPTURE_FROZEN_DIR)/unknown.log || \
	  { echo "sim-capture-top-frozen: FAIL, no captured bit unknown with lock unknown"; exit 1; }
	@echo "sim-capture-top-frozen: PASS, both comparisons fail on the release 1.1 top"
