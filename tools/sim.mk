# Bench runs in Verilator and in Poppy, and the four-state reset check in Poppy.
# Included by the Makefile, or run alone with `make -f tools/sim.mk sim`.

SIM_BUILD ?= build/sim
SIM_RTL ?= $(sort $(wildcard rtl/*.v))
SIM_TOP := seabed_ofdm_tb
SIM_BENCH := tb/seabed_ofdm_tb.sv
SIM_HEADERS := $(wildcard tb/*.svh)
SIM_RUNS ?= workload siso4 idle latency strobe regs core_reset fabric_reset pilots errors mimo_align patterns \
            wake_together wake_alone wake_window wake_mimo wake_axi wake_reset \
            late_start late_mimo late_partner late_disable late_reset late_clear
SIM_PERIOD ?= 11.764
SIM_JOBS ?= 4

# Kit models are read in place as libraries; -DFUNCTIONAL picks the SRAMs' behavioural model.
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_LIBRARIES := -v $(KIT_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                 -v $(KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 -v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 -v $(KIT_CELLS)/sg13g2_stdcell.v \
                 -v $(KIT_CELLS)/sg13g2_udp.v

# VERILATOR
# The same build that the sign-off uses, with the bench's long process compiled at -O1.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                   --x-initial unique --x-assign unique --top-module $(SIM_TOP) -Itb \
                   --build-jobs $(SIM_JOBS) --output-split 20000 --output-split-cfuncs 1000 \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# verilator_bench(RTL files, words for the message) builds $@ in its own folder
define verilator_bench
	@mkdir -p $(@D)
	@echo "verilator: building the bench$(2)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o ../bench \
	  $(1) $(SIM_BENCH) $(SIM_LIBRARIES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }
endef

$(SIM_BUILD)/verilator/bench: $(SIM_RTL) $(SIM_BENCH) $(SIM_HEADERS) tools/sim.mk
	$(call verilator_bench,$(SIM_RTL))

# A run passes when its last line of its own, the simulators' reports aside, is BENCH PASS.
verdict = if ! grep -q "^BENCH FAIL" $@ && grep -v "^- \|^FIGURE \|^$$" $@ | tail -n 1 | grep -qx "BENCH PASS"; \
  then echo "$(1): pass"; else echo "$(1): FAIL, see $@"; exit 1; fi

# Each run is started from the project root, as the sign-off does, with the core clock
# period appended last.
$(SIM_BUILD)/verilator/%.log: $(SIM_BUILD)/verilator/bench FORCE
	@$< +test=$* +period_ns=$(SIM_PERIOD) > $@ 2>&1; $(call verdict,verilator $*)

# POPPY
# The wake-up and late-symbol runs take the bench's second and third tops, as in the sign-off.
# Verilator runs them on its one build of the first top, whose body is the same.
POPPY_FLAGS := -DFUNCTIONAL +incdir+tb
POPPY_BENCH := --top $(SIM_TOP) $(SIM_BENCH)
$(SIM_BUILD)/poppy/wake_%.log: POPPY_BENCH := --top seabed_ofdm_wake_tb tb/seabed_ofdm_wake_tb.sv
$(SIM_BUILD)/poppy/late_%.log: POPPY_BENCH := --top seabed_ofdm_late_tb tb/seabed_ofdm_late_tb.sv

$(SIM_BUILD)/poppy/%.log: $(SIM_RTL) $(SIM_BENCH) $(SIM_HEADERS) FORCE
	@mkdir -p $(SIM_BUILD)/poppy
	@poppy sim $(POPPY_FLAGS) $(SIM_RTL) $(POPPY_BENCH) $(SIM_LIBRARIES) +test=$* +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	  $(call verdict,poppy $*)

.PHONY: sim sim-verilator sim-poppy xcheck xcheck-negative
sim: sim-verilator sim-poppy

sim-verilator: $(foreach run,$(SIM_RUNS),$(SIM_BUILD)/verilator/$(run).log)

sim-poppy: $(foreach run,$(SIM_RUNS),$(SIM_BUILD)/poppy/$(run).log)

# ONE LANE
# The bench overrides no parameter, so LANES = 1 runs on a copy of the RTL whose top defaults to
# one lane, and +lanes=1 gives the bench the one-lane D and pass budget. The workload is left out
# because its 16 passes do not fit a symbol with one lane.
LANES1_BUILD := $(SIM_BUILD)/lanes1
LANES1_RTL := $(patsubst rtl/%,$(LANES1_BUILD)/rtl/%,$(SIM_RTL))
LANES1_RUNS ?= siso4 idle latency strobe regs core_reset fabric_reset pilots errors mimo_align patterns ten_passes \
               wake_together wake_alone wake_window wake_mimo wake_axi wake_reset

$(LANES1_BUILD)/rtl/%.v: rtl/%.v
	@mkdir -p $(@D)
	@cp $< $@

$(LANES1_BUILD)/rtl/seabed_ofdm.v: rtl/seabed_ofdm.v
	@mkdir -p $(@D)
	@sed 's/^  parameter LANES = 2$$/  parameter LANES = 1/' $< > $@
	@grep -q "^  parameter LANES = 1$$" $@ || { echo "no LANES = 2 default to change in $<"; rm -f $@; exit 1; }

$(LANES1_BUILD)/verilator/bench: $(LANES1_RTL) $(SIM_BENCH) $(SIM_HEADERS) tools/sim.mk
	$(call verilator_bench,$(LANES1_RTL), for one lane)

$(LANES1_BUILD)/verilator/%.log: $(LANES1_BUILD)/verilator/bench FORCE
	@$< +test=$* +lanes=1 +period_ns=$(SIM_PERIOD) > $@ 2>&1; $(call verdict,verilator one lane $*)

$(LANES1_BUILD)/poppy/%.log: $(LANES1_RTL) $(SIM_BENCH) $(SIM_HEADERS) FORCE
	@mkdir -p $(@D)
	@poppy sim $(POPPY_FLAGS) --top $(SIM_TOP) $(LANES1_RTL) $(SIM_BENCH) $(SIM_LIBRARIES) \
	  +test=$* +lanes=1 +period_ns=$(SIM_PERIOD) > $@ 2>&1; $(call verdict,poppy one lane $*)

.PHONY: sim-lanes1 sim-lanes1-verilator sim-lanes1-poppy
sim-lanes1: sim-lanes1-verilator sim-lanes1-poppy

sim-lanes1-verilator: $(foreach run,$(LANES1_RUNS),$(LANES1_BUILD)/verilator/$(run).log)

sim-lanes1-poppy: $(foreach run,$(LANES1_RUNS),$(LANES1_BUILD)/poppy/$(run).log)

# FOUR-STATE RESET CHECK
# No control output may be unknown once both resets have been applied and released. The
# negative run leaves the core reset unapplied and must fail, which shows the check can.
XCHECK_SOURCES := $(SIM_RTL) tb/xcheck_tb.sv $(SIM_LIBRARIES)

xcheck: xcheck-negative
	@mkdir -p $(SIM_BUILD)/poppy
	@poppy sim -DFUNCTIONAL --top xcheck_tb $(XCHECK_SOURCES) > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	  if grep -qx "BENCH PASS" $(SIM_BUILD)/poppy/xcheck.log; then echo "xcheck: pass"; \
	  else echo "xcheck: FAIL, see $(SIM_BUILD)/poppy/xcheck.log"; exit 1; fi

xcheck-negative:
	@mkdir -p $(SIM_BUILD)/poppy
	@poppy sim -DFUNCTIONAL --top xcheck_tb $(XCHECK_SOURCES) +skip_core_reset > $(SIM_BUILD)/poppy/xcheck_negative.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(SIM_BUILD)/poppy/xcheck_negative.log; then echo "xcheck without core reset: fails as it must"; \
	  else echo "xcheck without core reset: did not fail, see $(SIM_BUILD)/poppy/xcheck_negative.log"; exit 1; fi

.PHONY: FORCE
FORCE:
