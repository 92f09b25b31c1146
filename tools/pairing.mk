# Pairing runs in poppy, included by tests/pairing/pairing.mk. Each run compiles on its own, as the
# bench's poppy runs do, PAIRING_JOBS at a time.
PAIRING_POPPY_FLAGS := -DFUNCTIONAL +incdir+tests/pairing +incdir+tb --top $(PAIRING_TOP)

pairing-four-state: $(PAIRING_RTL) $(PAIRING_BENCH) $(PAIRING_HEADERS)
	@mkdir -p $(PAIRING_BUILD)/poppy
	@printf '%s\n' $(PAIRING_RUNS) | xargs -P $(PAIRING_JOBS) -I{} \
	  sh -c 'poppy sim $(PAIRING_POPPY_FLAGS) $(PAIRING_RTL) $(PAIRING_BENCH) $(SIM_LIBRARIES) +run={} \
	  > $(PAIRING_BUILD)/poppy/{}.log 2>&1' || true
	$(call pairing_summary,poppy)

# PAIRING RUNS ON A NETLIST
# Every run on a netlist (the final one by default), in four states with no delays, on the cells'
# models as the other netlist checks use them.
PAIRING_NETLIST_RUNS ?= $(PAIRING_RUNS)
PAIRING_NETLIST ?= $(BUILD)/$(DESIGN).v
PAIRING_NETLIST_DIR ?= $(BUILD)/pairing

.PHONY: pairing-netlist
pairing-netlist: $(BUILD)/gates/cells.v
	@mkdir -p $(PAIRING_NETLIST_DIR)
	@printf '%s\n' $(PAIRING_NETLIST_RUNS) | xargs -P $(PAIRING_JOBS) -I{} \
	  sh -c 'poppy sim --threads 2 -nospecify --timescale 1ns/1ps +incdir+tests/pairing +incdir+tb --top $(PAIRING_TOP) \
	  $(PAIRING_NETLIST) $(PAIRING_BENCH) $(GATE_MODELS) +run={} > $(PAIRING_NETLIST_DIR)/{}.log 2>&1' || true
	@failed=0; for run in $(PAIRING_NETLIST_RUNS); do \
	  log=$(PAIRING_NETLIST_DIR)/$$run.log; \
	  if grep -qx "PAIRING PASS $$run" $$log && ! grep -q "^PAIRING FAIL" $$log; \
	  then echo "pairing on $(PAIRING_NETLIST) $$run: pass"; \
	  else echo "pairing on $(PAIRING_NETLIST) $$run: FAIL, see $$log"; failed=1; fi; \
	done; exit $$failed
