# ===========================================================================
# sim_eco_cases.mk  Bad inputs of the patched bench's unit checks
# ===========================================================================

# Each case edits an RTL file of the patched copy that eco-source makes.
# The edited file replaces the patched one in the list of sim-bench-eco,
# and the case passes when some run of the bench prints the message of the
# check that the case names. A case without a file or a message fails.
SIM_ECO_CASES     := ref_mux_functional_leg
SIM_ECO_CASES_DIR := $(SIM_DIR)/eco_cases

.PHONY: sim-bench-eco-cases

sim-bench-eco-cases: eco-source
	@mkdir -p $(SIM_ECO_CASES_DIR)
	@printf '%s\n' $(SIM_ECO_RTL) $(SIM_MODELS) $(SIM_ECO_BENCH) > $(SIM_ECO_CASES_DIR)/bench.f
	@status=0; for case in $(SIM_ECO_CASES); do \
	  edit=tests/cases/$$case.awk; dir=$(SIM_ECO_CASES_DIR)/$$case; \
	  file=$$(sed -n 's/^# file: //p' $$edit); message=$$(sed -n 's/^# check: //p' $$edit); \
	  if [ -z "$$file" ] || [ -z "$$message" ]; then echo "FAIL  $$case: no file or check named"; status=1; continue; fi; \
	  mkdir -p $$dir/$$(dirname $$file); \
	  if ! awk -f $$edit $(ECO_SRC)/$$file > $$dir/$$file; then echo "FAIL  $$case: edit not made"; status=1; continue; fi; \
	  sed "s#^$(ECO_SRC)/$$file\$$#$$dir/$$file#" $(SIM_ECO_CASES_DIR)/bench.f > $$dir/bench.f; \
	  if cmp -s $(SIM_ECO_CASES_DIR)/bench.f $$dir/bench.f; then echo "FAIL  $$case: $$file not in the list"; status=1; continue; fi; \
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
