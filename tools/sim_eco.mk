# ===========================================================================
# sim_eco.mk  Bench runs of the release 1.2 change
# ===========================================================================

# The patched copies are made by eco-source, so the file lists are written
# when a run starts and not taken as prerequisites
SIM_ECO_DIR        := $(SIM_DIR)/eco
SIM_ECO_FROZEN_DIR := $(SIM_DIR)/eco_frozen

SIM_ECO_RTL   = $(addprefix $(ECO_SRC)/,$(SIM_RTL))
SIM_ECO_BENCH = $(addprefix $(ECO_SRC)/,$(SIM_BENCH))

.PHONY: sim-bench-eco sim-bench-eco-frozen sim-bench-eco-frozen-bad

# ---------------------------------------------------------------------------
# Patched bench on the patched RTL, every run
# ---------------------------------------------------------------------------

sim-bench-eco: eco-source
	@mkdir -p $(SIM_ECO_DIR)
	@printf '%s\n' $(SIM_ECO_RTL) $(SIM_MODELS) $(SIM_ECO_BENCH) > $(SIM_ECO_DIR)/bench.f
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_ECO_DIR)/bench_$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_TOOL) sim -f $(SIM_ECO_DIR)/bench.f --top ann_tb $(SIM_OPTIONS) +$$(echo $$run | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then \
	    echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; status=1; fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Patched bench on the frozen RTL, apb run only
# ---------------------------------------------------------------------------

# The frozen RTL lets lock reach the core reset event in test mode, so the
# run must fail, and its first failure must be the bench's own report of
# the disturbed registers. A compile error, a crash or another failure
# ahead of it fails the target.
SIM_ECO_FROZEN_RUN     := test=apb,seed=8
SIM_ECO_FROZEN_MESSAGE := loss of lock in test mode: STATUS
SIM_ECO_FROZEN_EXTRA   ?=

sim-bench-eco-frozen: eco-source
	@mkdir -p $(SIM_ECO_FROZEN_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_ECO_BENCH) $(SIM_ECO_FROZEN_EXTRA) \
	  > $(SIM_ECO_FROZEN_DIR)/bench.f
	@log=$(SIM_ECO_FROZEN_DIR)/bench_$$(echo $(SIM_ECO_FROZEN_RUN) | tr ',=' '__').log; \
	$(SIM_TOOL) sim -f $(SIM_ECO_FROZEN_DIR)/bench.f --top ann_tb $(SIM_OPTIONS) \
	  +$$(echo $(SIM_ECO_FROZEN_RUN) | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if $(call sim_passed,$$log); then \
	  echo "sim-bench-eco-frozen: FAIL, the frozen RTL passed the patched bench ($$log)"; exit 1; fi; \
	first=$$(grep -m 1 'BENCH FAIL at ' $$log); \
	case "$$first" in \
	  *"$(SIM_ECO_FROZEN_MESSAGE)"*) echo "$$first";; \
	  *) echo "sim-bench-eco-frozen: FAIL, the first failure is not the loss of lock ($$log)"; \
	     grep -m 5 -e 'BENCH FAIL' -e 'rror' $$log; exit 1;; \
	esac; \
	echo "sim-bench-eco-frozen: PASS, the frozen RTL fails the patched apb run on the loss of lock"

# Bad input: a bench file that does not compile, added to the frozen run's
# list. The target above must then fail rather than count the broken run.
sim-bench-eco-frozen-bad:
	@mkdir -p $(SIM_ECO_FROZEN_DIR)/bad
	@if $(MAKE) --no-print-directory sim-bench-eco-frozen SIM_ECO_FROZEN_DIR=$(SIM_ECO_FROZEN_DIR)/bad \
	    SIM_ECO_FROZEN_EXTRA=tests/cases/bench_unparsed.sv > $(SIM_ECO_FROZEN_DIR)/bad/make.log 2>&1; then \
	  echo "sim-bench-eco-frozen-bad: FAIL, a bench that does not compile counted as the loss of lock"; exit 1; fi
	@grep -q 'sim-bench-eco-frozen: FAIL, the first failure is not the loss of lock' $(SIM_ECO_FROZEN_DIR)/bad/make.log || \
	  { echo "sim-bench-eco-frozen-bad: FAIL, see $(SIM_ECO_FROZEN_DIR)/bad/make.log"; exit 1; }
	@echo "sim-bench-eco-frozen-bad: PASS, the broken bench is refused"
