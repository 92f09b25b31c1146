# Release-pairing probes in Verilator. Included by the Makefile, or run alone with
# `make -f tests/probes/probes.mk probes`.

PROBE_BUILD ?= build/probes
PROBE_RTL ?= $(sort $(wildcard rtl/*.v))
PROBE_BENCH := tests/probes/pairing_tb.sv
PROBE_HEADERS := $(wildcard tests/probes/*.svh) tb/axi_master.svh
PROBE_RUNS ?= siso_to_mimo siso_to_mimo_after_strobe mimo_to_siso mimo_to_siso_chain0_late mimo_to_siso_no_chain1_cell \
              mimo_to_siso_no_chain1_cell_in_time \
              siso_to_off mimo_to_off siso_pause_fill siso_pause_queued mimo_pause_fill mimo_pause_queued \
              mimo_pause_fill_late_cells mimo_pause_queued_late_cells mimo_off_pause_fill mimo_off_pause_queued \
              mimo_early_last mimo_missing_last
PROBE_JOBS ?= 4

PROBE_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBE_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PROBE_LIBRARIES := -v $(PROBE_KIT_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                   -v $(PROBE_KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                   -v $(PROBE_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   -v $(PROBE_KIT_CELLS)/sg13g2_stdcell.v \
                   -v $(PROBE_KIT_CELLS)/sg13g2_udp.v

# Same options as the bench build, with the probe top and its own include folder ahead of tb.
PROBE_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
               --x-initial unique --x-assign unique --top-module seabed_pairing_tb -Itests/probes -Itb \
               --build-jobs $(PROBE_JOBS) --output-split 20000 --output-split-cfuncs 1000 \
               -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

$(PROBE_BUILD)/bench: $(PROBE_RTL) $(PROBE_BENCH) $(PROBE_HEADERS) tests/probes/probes.mk
	@mkdir -p $(@D)
	@echo "verilator: building the pairing probes"
	@verilator $(PROBE_FLAGS) --Mdir $(@D)/obj -o ../bench $(PROBE_RTL) $(PROBE_BENCH) $(PROBE_LIBRARIES) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

# A log never fails its rule, so every probe runs. The summary then fails if any probe did.
$(PROBE_BUILD)/%.log: $(PROBE_BUILD)/bench FORCE
	@$< +probe=$* > $@ 2>&1 || true

.PHONY: probes FORCE
probes: $(foreach run,$(PROBE_RUNS),$(PROBE_BUILD)/$(run).log)
	@failed=0; for run in $(PROBE_RUNS); do \
	  if grep -qx "PROBE PASS $$run" $(PROBE_BUILD)/$$run.log && ! grep -q "^PROBE FAIL" $(PROBE_BUILD)/$$run.log; \
	  then echo "probe $$run: pass"; else echo "probe $$run: FAIL, see $(PROBE_BUILD)/$$run.log"; failed=1; fi; \
	done; exit $$failed

FORCE:
