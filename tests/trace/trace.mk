# SETTINGS
TRACE_BUILD := build/trace
TRACE_REF ?= 5558fce
TRACE_RELEASE := 9a5cead
TRACE_PATCH := tests/trace/lane_stage.patch
TRACE_JOBS ?= 6
TRACE_BUILD_JOBS ?= 4
TRACE_TIMEOUT ?= 600
TRACE_PERIOD := $(or $(SIM_PERIOD),11.764)

ifndef VERILATOR_FLAGS
include tools/sim.mk
endif
ifndef PAIRING_FLAGS
include tests/pairing/pairing.mk
endif

# RUNS
# bench runs of design.json
TRACE_BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
TRACE_BENCH_RUNS := $(patsubst +test=%,%,$(TRACE_BENCH_PLUSARGS))
TRACE_BENCH_FOLDER := bench/period_$(TRACE_PERIOD)
# The pairing runs added with release 1.5 drive the defects that it mends, where release 1.4 differs
# by design, so they are left out.
TRACE_PAIRING_RUNS ?= $(filter-out skid_early_last_first skid_early_last_gap skid_early_last_second \
  two_missing_lasts carrier_pause carrier_break_edges,$(PAIRING_RUNS))
TRACE_RUN_NAMES := $(addprefix bench:,$(TRACE_BENCH_RUNS)) $(addprefix pairing:,$(TRACE_PAIRING_RUNS))

# trace_runs(side folder)
trace_runs = $(foreach run,$(TRACE_BENCH_RUNS),$(1)/$(TRACE_BENCH_FOLDER)/$(run).done) \
             $(foreach run,$(TRACE_PAIRING_RUNS),$(1)/pairing/runs/$(run).done)

# SIDES
TRACE_REFERENCE_COMMIT := $(shell git rev-parse --verify --quiet '$(TRACE_REF)^{commit}')
TRACE_RELEASE_COMMIT := $(shell git rev-parse --verify --quiet '$(TRACE_RELEASE)^{commit}')
TRACE_REFERENCE_FOLDER := $(TRACE_BUILD)/reference_$(TRACE_REFERENCE_COMMIT)
TRACE_RTL_FOLDER := $(TRACE_BUILD)/rtl
TRACE_LANE_FOLDER := $(TRACE_BUILD)/lane_stage
TRACE_RTL_FILES := $(sort $(wildcard $(TRACE_RTL_FOLDER)/src/rtl/*.v))

# copy of the work tree's rtl/
# The benches are built from the copy, so an edit made while the runs go on is not half taken. A file
# is copied only when its text changed, so an unchanged rtl/ builds nothing again.
define trace_rtl_copy
	@mkdir -p $(TRACE_RTL_FOLDER)/src/rtl
	@ls rtl/*.v > /dev/null || { echo "trace compare: no rtl/*.v"; exit 1; }
	@for file in rtl/*.v; do cmp -s $$file $(TRACE_RTL_FOLDER)/src/$$file || cp $$file $(TRACE_RTL_FOLDER)/src/$$file || exit 1; done
	@for file in $(TRACE_RTL_FOLDER)/src/rtl/*.v; do [ -f rtl/$${file##*/} ] || rm -f $$file; done
	@echo "rtl/ at $$(git rev-parse --short HEAD)$$([ -z "$$(git status --porcelain -- rtl)" ] || echo ' with changes not committed')" \
	  > $(TRACE_RTL_FOLDER)/src/name
endef

# trace_git_files(folder, commit)
trace_git_files = $(addprefix $(1)/src/,$(filter %.v,$(shell git ls-tree --name-only $(2) rtl/ 2>/dev/null)))

# trace_source(folder, commit, patch)
define trace_source
$(1)/src/rtl.done: $(3)
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@set -o pipefail; git archive $(2) rtl | tar -x -C $(1)/src
	$(if $(3),@patch -s -p1 -d $(1)/src < $(3) || { echo "$(3) does not apply to $(2)"; exit 1; })
	@touch $$@
endef

# trace_run(simulator arguments)
# The exit status goes to the run's .status file, and $@ is made only for a run that ended with 0.
define trace_run
mkdir -p $(@D); rm -f $(@:.done=).trace $(@:.done=).trace.gz $(@:.done=).status; \
timeout $(TRACE_TIMEOUT) $< $(1) > $(@:.done=).log 2>&1; status=$$?; \
if [ -f $(@:.done=).trace ]; then gzip -1 $(@:.done=).trace || status=gzip; fi; \
echo $$status > $(@:.done=).status; \
[ "$$status" = 0 ] && touch $@
endef

# trace_side(folder, RTL files, RTL prerequisites)
# Verilator leaves a bench binary as it was when its text has not changed, so the binary is touched.
define trace_side
$(1)/ports/port_trace_line.svh: $(3) scripts/trace_ports.py
	@mkdir -p $$(@D)
	@verilator --json-only -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module $$(DESIGN) --Mdir $$(@D)/json \
	  $(2) $$(SIM_LIBRARIES) > $$(@D)/json.log 2>&1 || { grep -m 20 "%Error" $$(@D)/json.log; exit 1; }
	@python3 scripts/trace_ports.py $$(@D)/json/V$$(DESIGN).tree.json $$(DESIGN) $$(@D)

$(1)/bench/bench: $(3) $(1)/ports/port_trace_line.svh tests/trace/port_trace.sv $$(SIM_BENCH) $$(SIM_HEADERS) tools/sim.mk
	@mkdir -p $$(@D)
	@echo "verilator: building the bench with the port trace in $(1)"
	@verilator $$(VERILATOR_FLAGS) -I$(1)/ports --Mdir $$(@D)/obj -o ../bench $(2) $$(SIM_BENCH) tests/trace/port_trace.sv \
	  $$(SIM_LIBRARIES) > $$(@D)/build.log 2>&1 || { grep -m 20 "%Error" $$(@D)/build.log; exit 1; }
	@touch $$@

$(1)/pairing/bench: $(3) $(1)/ports/port_trace_line.svh tests/trace/port_trace.sv $$(PAIRING_BENCH) $$(PAIRING_HEADERS) \
  tests/pairing/pairing.mk tools/sim.mk
	@mkdir -p $$(@D)
	@echo "verilator: building the pairing runs with the port trace in $(1)"
	@verilator $$(PAIRING_FLAGS) -I$(1)/ports --Mdir $$(@D)/obj -o ../bench $(2) $$(PAIRING_BENCH) tests/trace/port_trace.sv \
	  $$(SIM_LIBRARIES) > $$(@D)/build.log 2>&1 || { grep -m 20 "%Error" $$(@D)/build.log; exit 1; }
	@touch $$@

$(1)/$(TRACE_BENCH_FOLDER)/%.done: $(1)/bench/bench
	@$$(call trace_run,+test=$$* +port_trace=$$(@:.done=).trace +period_ns=$(TRACE_PERIOD))

$(1)/pairing/runs/%.done: $(1)/pairing/bench
	@$$(call trace_run,+run=$$* +port_trace=$$(@:.done=).trace)
endef

# rules of the three sides
$(eval $(call trace_source,$(TRACE_REFERENCE_FOLDER),$(TRACE_REFERENCE_COMMIT),))
$(eval $(call trace_source,$(TRACE_LANE_FOLDER),$(TRACE_RELEASE_COMMIT),$(TRACE_PATCH)))
$(eval $(call trace_side,$(TRACE_REFERENCE_FOLDER),$(call trace_git_files,$(TRACE_REFERENCE_FOLDER),$(TRACE_REFERENCE_COMMIT)),$(TRACE_REFERENCE_FOLDER)/src/rtl.done))
$(eval $(call trace_side,$(TRACE_LANE_FOLDER),$(call trace_git_files,$(TRACE_LANE_FOLDER),$(TRACE_RELEASE_COMMIT)),$(TRACE_LANE_FOLDER)/src/rtl.done))
$(eval $(call trace_side,$(TRACE_RTL_FOLDER),$(TRACE_RTL_FILES),$(TRACE_RTL_FILES)))

# COMPARISON
# trace_compare(new folder, name, RTL folder)
# Runs that stop with an error are left for the comparison to report.
define trace_compare
	@$(if $(TRACE_REFERENCE_COMMIT),,echo "trace compare: $(TRACE_REF) is not a commit"; exit 1)
	@$(if $(TRACE_BENCH_RUNS),,echo "trace compare: no bench runs read from design.json"; exit 1)
	@$(if $(filter-out +test=%,$(TRACE_BENCH_PLUSARGS)),echo "trace compare: design.json has bench plusargs other than +test="; exit 1)
	@$(MAKE) -s --no-print-directory -j$(TRACE_BUILD_JOBS) $(TRACE_REFERENCE_FOLDER)/bench/bench $(TRACE_REFERENCE_FOLDER)/pairing/bench \
	  $(1)/bench/bench $(1)/pairing/bench
	@$(MAKE) -s --no-print-directory -k -j$(TRACE_JOBS) $(call trace_runs,$(TRACE_REFERENCE_FOLDER)) $(call trace_runs,$(1)) \
	  || echo "trace compare: some runs stopped with an error"
	@python3 scripts/trace_compare.py --jobs $(TRACE_JOBS) --bench-folder $(TRACE_BENCH_FOLDER) \
	  --reference $(TRACE_REFERENCE_FOLDER) --reference-name "$(TRACE_REF) ($(TRACE_REFERENCE_COMMIT))" --reference-rtl $(TRACE_REFERENCE_FOLDER)/src/rtl \
	  --new $(1) --new-name "$(2)" --new-rtl $(3) $(TRACE_RUN_NAMES)
endef

.PHONY: trace-compare trace-compare-fails
trace-compare:
	$(trace_rtl_copy)
	$(call trace_compare,$(TRACE_RTL_FOLDER),$$(cat $(TRACE_RTL_FOLDER)/src/name),$(TRACE_RTL_FOLDER)/src/rtl)

# release with one more lane stage
trace-compare-fails:
	@$(if $(TRACE_RELEASE_COMMIT),,echo "trace compare: $(TRACE_RELEASE) is not a commit"; exit 1)
	@mkdir -p $(TRACE_LANE_FOLDER)
	@set -o pipefail; $(MAKE) --no-print-directory trace-compare-lane-stage 2>&1 | tee $(TRACE_LANE_FOLDER)/compare.log; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^trace compare: .*, [1-9][0-9]* differ, 0 in error; .* FAIL$$" $(TRACE_LANE_FOLDER)/compare.log; then \
	    echo "trace compare on $(TRACE_RELEASE) with $(TRACE_PATCH): fails as it must"; \
	  else \
	    echo "trace compare on $(TRACE_RELEASE) with $(TRACE_PATCH): did not report a difference, see $(TRACE_LANE_FOLDER)/compare.log"; \
	    exit 1; \
	  fi

.PHONY: trace-compare-lane-stage
trace-compare-lane-stage:
	$(call trace_compare,$(TRACE_LANE_FOLDER),$(TRACE_RELEASE) with $(TRACE_PATCH),$(TRACE_LANE_FOLDER)/src/rtl)
