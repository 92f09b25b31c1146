# The design's bench on control survivors 101 and 106 (make bench-pairing-mutants).
# Included by the Makefile, or run alone with `make -f tests/mutants/bench_pairing.mk bench-pairing-mutants`.

BENCH_MUTANT_BUILD ?= build/bench_mutants
BENCH_PAIRING_MUTANTS ?= 101:discarded_partner_outstanding 106:misplaced_first_chain1

ifndef VERILATOR_FLAGS
include tools/sim.mk
endif

# Each bench run named with a survivor must pass on rtl/, in the bench build that make sim uses,
# and fail on a copy of rtl/ with the survivor's patch, built in a folder of its own. A run that
# the bench does not know also fails, so the log must not name it unknown.
.PHONY: bench-pairing-mutants
bench-pairing-mutants:
	@status=0; for pair in $(BENCH_PAIRING_MUTANTS); do \
	  number=$${pair%%:*}; run=$${pair##*:}; dir=$(BENCH_MUTANT_BUILD)/mutant$$number; \
	  if ! $(MAKE) --no-print-directory -f tools/sim.mk $(SIM_BUILD)/verilator/$$run.log; then \
	    echo "FAIL  bench run $$run does not pass on rtl/"; status=1; continue; \
	  fi; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ \
	    && patch -s -p1 -d $$dir < tests/mutants/control$$number.patch \
	    || { echo "FAIL  control mutant $$number: its patch does not apply"; status=1; continue; }; \
	  log=$$dir/build/verilator/$$run.log; \
	  if $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$$dir/build \
	       SIM_RTL="$$(ls $$dir/rtl/*.v | sort | tr '\n' ' ')" $$log > $$dir/bench.log 2>&1; then \
	    echo "FAIL  control mutant $$number: bench run $$run passes on it"; status=1; \
	  elif grep -q "^verilator $$run: FAIL" $$dir/bench.log && ! grep -q "no run named" $$log; then \
	    echo "PASS  control mutant $$number caught by bench run $$run"; \
	    grep -m 1 "^ERROR" $$log | sed 's/^/      /'; \
	  else \
	    echo "FAIL  control mutant $$number: $$run did not run, see $$dir/bench.log"; status=1; \
	  fi; \
	done; exit $$status
