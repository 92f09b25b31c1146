SHELL := /bin/bash

# SRAM clock plan of both grades (see SPEED GRADES below).
SRAM_CLOCK_SETTINGS := MACRO_CLOCK=branch MACRO_LATENCY=-1.0
DESIGN := seabed_ofdm
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL ?= $(sort $(wildcard rtl/*.v))

# SPEED GRADES
# GRADE picks the configuration: empty for the released 85 MHz block, 100 for the 100 MHz grade
# (specification, section Speed grade at 100 MHz). Both build the same RTL, each with its own
# constraints, sign-off configuration, build folder and layout settings. GRADE_SETTINGS are handed
# to the layout stages and counted in their digests. From release 1.4 both grades clock their SRAMs
# from a branch above the unit gate with about 1.0 ns of lead; release 1.2 built the 85 MHz block
# with the SRAMs on their unit gate and 0.5 ns.
GRADE ?=
ifeq ($(GRADE),)
  CORE_PERIOD := 11.764
  GRADE_SETTINGS := $(SRAM_CLOCK_SETTINGS)
else ifeq ($(GRADE),100)
  CORE_PERIOD := 10.0
  GRADE_SETTINGS := $(SRAM_CLOCK_SETTINGS)
else
  $(error GRADE is empty for the 85 MHz block or 100 for the 100 MHz grade, not $(GRADE))
endif
CONFIG := $(DESIGN)$(if $(GRADE),_$(GRADE))

# Each grade's signal pins stay where its release 1.4 layout put them (flow/pins/, make pin-list).
PIN_LIST := flow/pins/$(CONFIG).txt
GRADE_SETTINGS += PIN_LIST=$(PIN_LIST)
BUILD := build/$(CONFIG)
CONSTRAINTS := constraints$(if $(GRADE),/$(CONFIG))
SDC_FUNC := $(CONSTRAINTS)/func.sdc
SDC_FILES := $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
SIGNOFF_DIR := build/signoff$(if $(GRADE),/$(CONFIG))
SIM_PERIOD := $(CORE_PERIOD)
export POWER_PERIOD_NS := $(if $(GRADE),$(CORE_PERIOD))
NETLIST := $(BUILD)/synth/$(DESIGN).v
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))

# A functional ECO on the routed database of this build, from the patches in eco/
ECO := $(DESIGN)_eco
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib)

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk scripts/scan_flush.mk scripts/gating_ratio.mk scripts/power_shares.mk scripts/mutant_proofs.mk tests/pairing/pairing.mk \
  tests/mutants/bench_pairing.mk tests/kernel_reset/kernel_reset.mk
include tests/trace/trace.mk

export DESIGN PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export ROUTER_THREADS := 8

.PHONY: all synth floorplan place route gds views signoff signoff-timing signoff-function function-release grade-function test cases macro-paths path-classes report picture picture-routed ci-flow reset-tree \
        equivalence early check-floorplan check-floorplan-fails check-views check-views-fails drc-extra copy-picture clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/reports/%.sum $(BUILD)/views/%.sum

all: place

# CONTENT DIGESTS
# A stage depends on a digest of its inputs' content, which is rewritten only when that content
# changes, so editing a file back and forth or touching it redoes nothing. Only the content counts,
# not the path, so a build folder elsewhere keeps its digests.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)
	@cat $(BUILD)/synth/units.txt

$(BUILD)/synth/inputs.sum: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call digest,$(PLATFORM_DIR))

$(NETLIST) $(BUILD)/synth/synchronizers.txt &: $(BUILD)/synth/inputs.sum
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@rm -f $(BUILD)/synth/run.json
	DESIGN=$(DESIGN) SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL)" SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	tclsh scripts/cell_count.tcl $@ > $(BUILD)/synth/units.txt

# LAYOUT STAGES
# stage(name, script, input database, other inputs): each stage reads the database of the one before,
# and writes an .odb for the router and a .def for OpenROAD and the sign-off.
define stage
$(BUILD)/$(1).sum: flow/$(2).tcl flow/load.tcl $(3) $(4) FORCE
	$$(call digest,$(PLATFORM_DIR) $(GRADE_SETTINGS))

$(BUILD)/$(1).odb $(BUILD)/$(1).def &: $(BUILD)/$(1).sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE=$(1) $(if $(filter %.odb,$(3)),INPUT_DB=$(3)) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) $(GRADE_SETTINGS) \
	  SYNCHRONIZERS=$(BUILD)/synth/synchronizers.txt \
	  $(PNR) -log $(BUILD)/logs/$(1).log flow/$(2).tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_macros,macro_place,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pins,pin_place,$(BUILD)/2_macros.odb,$(PIN_LIST)))
$(eval $(call stage,4_scan_swap,scan_swap,$(BUILD)/3_pins.odb))
$(eval $(call stage,5_grid,power_grid,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage,6_global_place,global_place,$(BUILD)/5_grid.odb,$(SDC_FILES)))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(BUILD)/6_global_place.odb,$(BUILD)/synth/synchronizers.txt))
$(eval $(call stage,8_detail_place,detail_place,$(BUILD)/7_scan_stitch.odb,$(SDC_FILES) flow/reset_tree.tcl))
$(eval $(call stage,9_cts,cts,$(BUILD)/8_detail_place.odb,$(SDC_FILES) $(HOOKS)))
$(eval $(call stage,10_repair,repair,$(BUILD)/9_cts.odb,$(SDC_FILES) $(HOOKS)))
$(eval $(call stage,11_global_route,global_route,$(BUILD)/10_repair.odb,$(SDC_FILES) $(HOOKS)))
$(eval $(call stage,12_detail_route,detail_route,$(BUILD)/11_global_route.odb,$(SDC_FILES) $(HOOKS)))
$(eval $(call stage,13_fill,fill,$(BUILD)/12_detail_route.odb))
$(eval $(call stage,14_eco,eco,$(BUILD)/13_fill.odb,$(SDC_FILES) $(HOOKS)))
$(eval $(call stage,final,final,$(BUILD)/14_eco.odb,$(SDC_FILES) $(HOOKS)))

floorplan: $(BUILD)/5_grid.odb

# PIN LIST
# Written from the pin stage of a released layout: make pin-list PIN_SOURCE=DATABASE PIN_SOURCE_NAME=TEXT
.PHONY: pin-list
pin-list:
	@test -f "$(PIN_SOURCE)" || { echo "PIN_SOURCE names no database"; exit 1; }
	@mkdir -p $(BUILD)/logs
	STAGE=pin_list INPUT_DB=$(PIN_SOURCE) PIN_LIST_OUT=$(PIN_LIST) PIN_SOURCE_NAME="$(PIN_SOURCE_NAME)" \
	  $(PNR) -log $(BUILD)/logs/pin_list.log flow/pin_list.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/pin_list.log; exit 1; }
	@tail -1 $(BUILD)/logs/pin_list.log

place: $(BUILD)/8_detail_place.odb report picture

route: $(BUILD)/final.def
	@cat $(BUILD)/reports/11_global_route.txt $(BUILD)/reports/12_detail_route.txt \
	  $(BUILD)/reports/14_eco.txt | grep -v "^ *$$"
	@grep -A12 "^CORNER\|^ALL" $(BUILD)/reports/final.txt

# GDS
# The routed DEF with the kit's cell and SRAM layouts, merged by KLayout.
gds: $(BUILD)/$(DESIGN).gds

$(BUILD)/gds.sum: $(BUILD)/final.def flow/gds.py FORCE
	$(call digest,$(PLATFORM_DIR))

$(BUILD)/$(DESIGN).gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -6 $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
# What the chip needs of the block, from the final database: GDS, LEF abstract, netlists with and
# without supplies, SPEF at three RC corners, one SDC per mode, and one Liberty view per corner,
# each written in a session of its own with only that corner loaded. The views are then checked
# against each other and against the GDS.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
RC_CORNERS := min typ max
VIEW_CORNERS := slow typ fast
RC_REFERENCE := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_RC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
CHECK_VIEWS := CONSTRAINTS=$(CONSTRAINTS) $(PYTHON_EXE) scripts/check_views.py
VIEW_FILES := $(BUILD)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v \
  $(foreach rc,$(RC_CORNERS),$(VIEWS)/$(DESIGN)_$(rc).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

views: $(VIEW_FILES)
	$(CHECK_VIEWS) $(VIEWS) $(BUILD)/$(DESIGN).gds

define view
	STAGE=views_$(1) VIEW=$(1) INPUT_DB=$(BUILD)/final.odb $(2) \
	  $(PNR) -log $(BUILD)/logs/views_$(1).log flow/views.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/views_$(1).log; exit 1; }
endef

# Abstract and netlists
$(VIEWS)/abstract.sum: $(BUILD)/final.odb flow/views.tcl flow/load.tcl FORCE
	$(call digest,$(PLATFORM_DIR))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEWS)/abstract.sum
	$(call view,abstract)

# RC corners
# Typical uses the platform's reference rules, as the final stage does. Minimum and maximum scale
# those rules by the kit's own corner tables, which is an estimate (see the integration notes).
$(VIEWS)/rc_%.sum: $(BUILD)/final.odb flow/views.tcl flow/load.tcl flow/rc_corner.py $(RC_REFERENCE) \
    $(foreach rc,nom min max,$(KIT_RC)/ihp-sg13g2.$(rc).magic.rules) FORCE
	$(call digest,$(PLATFORM_DIR))

$(VIEWS)/$(DESIGN)_typ.spef: $(VIEWS)/rc_typ.sum
	$(call view,rc_typ,RC_RULES=$(RC_REFERENCE))

$(VIEWS)/$(DESIGN)_min.spef $(VIEWS)/$(DESIGN)_max.spef: $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/rc_%.sum
	python3 flow/rc_corner.py $(RC_REFERENCE) $(KIT_RC)/ihp-sg13g2.nom.magic.rules \
	  $(KIT_RC)/ihp-sg13g2.$*.magic.rules $(VIEWS)/rc_$*.rules
	$(call view,rc_$*,RC_RULES=$(VIEWS)/rc_$*.rules)

# Constraints of each mode, with every figure resolved
$(VIEWS)/sdc_%.sum: $(BUILD)/final.odb flow/views.tcl flow/load.tcl $(SDC_FILES) $(VIEWS)/$(DESIGN)_typ.spef FORCE
	$(call digest,$(PLATFORM_DIR))

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/sdc_%.sum
	$(call view,sdc_$*,SDC=$(CONSTRAINTS)/$*.sdc SPEF=$(VIEWS)/$(DESIGN)_typ.spef)

$(VIEWS)/$(DESIGN)_func_undriven.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	grep -v "^set_driving_cell" $< > $@

# Timing views: slow with maximum RC, typical with typical, fast with minimum
define timing_view
$(VIEWS)/$(1).sum: $(BUILD)/final.odb flow/views.tcl flow/load.tcl $(VIEWS)/$(DESIGN)_func_undriven.sdc \
    $(VIEWS)/$(DESIGN)_$(2).spef FORCE
	$$(call digest,$(PLATFORM_DIR))

$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEWS)/$(1).sum
	$$(call view,$(1),SDC=$(VIEWS)/$(DESIGN)_func_undriven.sdc SPEF=$(VIEWS)/$(DESIGN)_$(2).spef)
endef

$(eval $(call timing_view,slow,max))
$(eval $(call timing_view,typ,typ))
$(eval $(call timing_view,fast,min))

# View checks
check-views:
	$(CHECK_VIEWS) $(VIEWS) $(BUILD)/$(DESIGN).gds

# The check must reject a copy of the views with one pin on another layer in the LEF, an output
# turned into an input in the slow Liberty view, and no shift-mode SDC.
check-views-fails: $(VIEW_FILES)
	rm -rf $(BUILD)/views_damaged && mkdir -p $(BUILD)/views_damaged
	for file in $(filter-out %.gds %_shift.sdc,$(VIEW_FILES)) $(VIEWS)/$(DESIGN)_func_undriven.sdc; do \
	  ln -s $$(realpath $$file) $(BUILD)/views_damaged/; done
	rm $(BUILD)/views_damaged/$(DESIGN).lef && cp $(VIEWS)/$(DESIGN).lef $(BUILD)/views_damaged/$(DESIGN).lef
	sh tests/faults/lef_pin_layer.sh $(BUILD)/views_damaged/$(DESIGN).lef
	sed '/pin("carrier0_last")/,/direction/s/direction : output/direction : input/' $(VIEWS)/$(DESIGN)_slow.lib \
	  > $(BUILD)/views_damaged/$(DESIGN)_slow.lib.new && mv -f $(BUILD)/views_damaged/$(DESIGN)_slow.lib.new $(BUILD)/views_damaged/$(DESIGN)_slow.lib
	$(CHECK_VIEWS) $(BUILD)/views_damaged $(BUILD)/$(DESIGN).gds | grep "^FAIL\|^CHECK"; \
	  test $${PIPESTATUS[0]} -ne 0

# TIMING AT PLACEMENT
report: $(BUILD)/reports/timing_func.txt $(BUILD)/reports/timing_shift.txt
	@grep -h -A3 "^MODE" $^

$(BUILD)/reports/timing_%.sum: $(BUILD)/8_detail_place.odb flow/report_timing.tcl flow/load.tcl $(SDC_FILES) FORCE
	$(call digest,$(PLATFORM_DIR))

$(BUILD)/reports/timing_%.txt: $(BUILD)/reports/timing_%.sum
	STAGE=report_$* INPUT_DB=$(BUILD)/8_detail_place.odb SDC=$(CONSTRAINTS)/$*.sdc MODE=$* \
	  $(PNR) -log $(BUILD)/logs/report_$*.log flow/report_timing.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/report_$*.log; exit 1; }

# PICTURE
picture: $(BUILD)/$(DESIGN).png

$(BUILD)/picture.sum: $(BUILD)/8_detail_place.def flow/picture.tcl FORCE
	$(call digest,$(PLATFORM_DIR))

$(BUILD)/$(DESIGN).png: $(BUILD)/picture.sum
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/8_detail_place.def IMAGE=$(BUILD)/picture_full.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	convert $(BUILD)/picture_full.png -resize 1000x -colors 64 $@

# The routed layout with its wires, for the README.
picture-routed: $(BUILD)/$(DESIGN)_routed.png

$(BUILD)/picture_routed.sum: $(BUILD)/final.def flow/picture.tcl FORCE
	$(call digest,$(PLATFORM_DIR))

$(BUILD)/$(DESIGN)_routed.png: $(BUILD)/picture_routed.sum
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/final.def IMAGE=$(BUILD)/picture_routed_full.png WIRES=1 \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }
	convert $(BUILD)/picture_routed_full.png -resize 800x -colors 64 $@

copy-picture: $(BUILD)/$(DESIGN)_routed.png
	@mkdir -p doc
	cp $< doc/layout$(if $(GRADE),_$(GRADE)).png

# CHECKS
# The flow as CI runs it: synthesis to global placement, with the scan chains stitched for the
# equivalence check. The stages stop on unconstrained endpoints, constraints that match nothing,
# illegal macros and open supply pins.
ci-flow: $(BUILD)/7_scan_stitch.odb

# PLACED may name another legalised placement to hold to the same targets.
PLACED ?= $(BUILD)/8_detail_place.def

check-floorplan: $(BUILD)/5_grid.def $(PLACED)
	$(call check_floorplan,floorplan,$(BUILD)/5_grid.def)
	$(call check_floorplan,placed,$(PLACED))

define check_floorplan
	STAGE=$(1) DEF=$(2) SYNCHRONIZERS=$(BUILD)/synth/synchronizers.txt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO" | tee $(BUILD)/reports/check_$(1).txt; \
	  exit $${PIPESTATUS[0]}
endef

# The check must reject a layout with a macro turned and moved into its channel and one port
# register moved far from its pin.
check-floorplan-fails: $(BUILD)/8_detail_place.def
	scripts/spoil_floorplan.sh $< $(BUILD)/spoiled.def
	STAGE=placed DEF=$(BUILD)/spoiled.def SYNCHRONIZERS=$(BUILD)/synth/synchronizers.txt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep "^FAIL\|CHECK"; \
	  test $${PIPESTATUS[0]} -ne 0

# The last netlist of the CI flow, stitched, against the RTL with scan_en held low.
equivalence: $(BUILD)/7_scan_stitch.odb
	$(EQUIV) $(BUILD)/7_scan_stitch.v $(BUILD)/equivalence $(RTL)

# SIGN-OFF
# The whole run, then the project's own checks on the final netlist and layout: scan flush,
# clock-gating share, four-state reset check, power shares, the floorplan check and the pairing
# runs on the final netlist. The parts run side by side, each writing its own log under
# $(SIGNOFF_DIR); every part runs, and any failure fails the target.
OWN_CHECKS := scan-flush gating-ratio xcheck-netlist power-shares
# SIGNOFF_FLAGS adds options to the whole run, such as --record or --release.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/$(DESIGN).gds views
	@mkdir -p $(SIGNOFF_DIR)
	@for part in full own pairing; do rm -f $(SIGNOFF_DIR)/$$part.log $(SIGNOFF_DIR)/$$part.status; done
	@{ signoff run signoff/$(CONFIG).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full > $(SIGNOFF_DIR)/full.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/full.status; } & \
	{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF_DIR)/own.log 2>&1; echo $$? > $(SIGNOFF_DIR)/own.status; } & \
	{ $(MAKE) --no-print-directory pairing-netlist > $(SIGNOFF_DIR)/pairing.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/pairing.status; } & \
	wait; \
	status=0; \
	for part in full own pairing; do \
	  echo "=== $$part"; cat $(SIGNOFF_DIR)/$$part.log; \
	  [ "$$(cat $(SIGNOFF_DIR)/$$part.status 2>/dev/null)" = 0 ] || { echo "=== $$part FAILED"; status=1; }; \
	done; \
	exit $$status

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/$(DESIGN).v SPEF=$(BUILD)/$(DESIGN).spef \
	    DEF=$(BUILD)/final.def || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD)/final.def || status=1; \
	exit $$status

# The kit's extra DRC rules, which a release of a block this size leaves out, on the final GDS. They
# run on one core and had not finished after the default 180 minutes on this die, so the time-outs
# are ten times the tool's own here, and the target stays outside the CI and the whole run.
drc-extra: $(BUILD)/$(DESIGN).gds
	@mkdir -p $(SIGNOFF_DIR)/extra
	{ echo "patience = 10"; sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(CONFIG).toml; } \
	  > $(SIGNOFF_DIR)/extra/$(CONFIG).toml
	grep -q "^extra_rules = true$$" $(SIGNOFF_DIR)/extra/$(CONFIG).toml
	signoff run $(SIGNOFF_DIR)/extra/$(CONFIG).toml --only drc -j 2 --out $(SIGNOFF_DIR)/drc_extra

signoff-timing: $(BUILD)/final.def
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --only slack,electrical,clocks --out $(SIGNOFF_DIR)/timing

# SRAM PATHS
# Worst read and write slack of every macro on the routed layout, with its clock's lead on its
# read-capture registers: the slow corner with maximum RC, the fast one with minimum RC. Both
# corners run, and the target fails if either fails.
macro-paths: $(VIEWS)/$(DESIGN)_min.spef $(VIEWS)/$(DESIGN)_max.spef
	@set -o pipefail; status=0; \
	{ for corner in slow_1p08V_125C:slow_1p08V_125C:max fast_1p32V_m40C:fast_1p32V_m55C:min; do \
	    IFS=: read cell macro rc <<< "$$corner"; \
	    CORNER=$$cell MACRO_CORNER=$$macro DEF=$(BUILD)/final.def SDC=$(SDC_FUNC) SPEF=$(VIEWS)/$(DESIGN)_$$rc.spef \
	      openroad -threads $(THREADS) -no_splash -exit scripts/macro_paths.tcl 2>&1 \
	      | grep -v "^\[INFO\|^\[WARNING" | sed "s/^/$$cell $$rc  /" || status=1; \
	  done; exit $$status; } | tee $(BUILD)/reports/macro_paths.txt

# PATH CLASSES
# Worst setup slack of each class of register path (alpha transfer, lane stages, peak merge,
# correction unit, SRAM read) on the routed layout, slow corner with the flow's extraction.
path-classes: $(BUILD)/final.def
	@set -o pipefail; CORNER=slow_1p08V_125C MACRO_CORNER=slow_1p08V_125C DEF=$(BUILD)/final.def SDC=$(SDC_FUNC) \
	  SPEF=$(BUILD)/$(DESIGN).spef openroad -threads $(THREADS) -no_splash -exit scripts/path_classes.tcl 2>&1 \
	  | grep -v "^\[INFO\|^\[WARNING" | tee $(BUILD)/reports/path_classes.txt

# RESET TREES
# Buffers, depth, insertion delay, recovery and removal of both synchronized resets, and the
# design's worst setup and hold, at each corner with its RC corner's SPEF. Every corner runs, and
# the target fails if any corner's script fails or finds negative recovery or removal slack.
reset-tree: $(VIEWS)/$(DESIGN)_min.spef $(VIEWS)/$(DESIGN)_typ.spef $(VIEWS)/$(DESIGN)_max.spef
	@set -o pipefail; status=0; \
	{ for corner in slow:max typ:typ fast:min; do \
	    CORNER=$${corner%%:*} DEF=$(BUILD)/final.def SDC=$(SDC_FUNC) SPEF=$(VIEWS)/$(DESIGN)_$${corner##*:}.spef \
	      openroad -threads $(THREADS) -no_splash -exit scripts/reset_tree.tcl 2>&1 \
	      | grep -v "^\[INFO\|^\[WARNING" || status=1; \
	  done; exit $$status; } | awk '!/^corner/ || !seen++' | tee $(BUILD)/reports/reset_tree.txt

# FUNCTIONAL ECO
# The released layout stays as built above. The ECO's RTL and bench are patches in eco/, applied to
# a copy; the patched RTL is synthesized with the same script, the changed registers' cones are
# found by comparing the two netlists, and flow/eco_edit.tcl builds them into the routed database.
# Its sign-off configuration is signoff/$(ECO).toml. Release 1.2 has no ECO patch.
.PHONY: eco eco-views eco-own-checks eco-function eco-early own-checks
eco: $(ECO_BUILD)/final.def
	@cat $(ECO_BUILD)/reports/1_edit.txt
	@grep -A8 "^ALL" $(ECO_BUILD)/reports/final.txt

$(ECO_BUILD)/src.sum: $(RTL) $(wildcard tb/*) eco/rtl.patch eco/tb.patch $(wildcard eco/tb/*) FORCE
	$(call digest,)

$(ECO_RTL) &: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	cp eco/tb/* $(ECO_SRC)/tb/

$(ECO_BUILD)/synth/inputs.sum: $(ECO_BUILD)/src.sum $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call digest,$(PLATFORM_DIR))

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sum $(ECO_RTL)
	DESIGN=$(DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(subst $(BUILD)/synth,$(ECO_BUILD)/synth,$(SYNTH)) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	tclsh scripts/cell_count.tcl $@ > $(ECO_BUILD)/synth/units.txt

$(ECO_BUILD)/patch.tcl: $(NETLIST) $(ECO_NETLIST) $(BUILD)/$(DESIGN).v flow/eco_cones.py
	python3 flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(BUILD)/$(DESIGN).v $@ $(ECO_LIBERTY) > $(ECO_BUILD)/cones.txt
	@head -1 $(ECO_BUILD)/cones.txt

$(ECO_BUILD)/1_edit.sum: flow/eco_edit.tcl flow/load.tcl $(BUILD)/final.odb $(ECO_BUILD)/patch.tcl \
    $(BUILD)/reports/scan_chains.txt $(SDC_FILES) $(HOOKS) FORCE
	$(call digest,$(PLATFORM_DIR))

$(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.def &: $(ECO_BUILD)/1_edit.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	STAGE=1_edit BUILD_DIR=$(ECO_BUILD) INPUT_DB=$(BUILD)/final.odb PATCH=$(ECO_BUILD)/patch.tcl \
	  START_CHAINS=$(BUILD)/reports/scan_chains.txt SDC=$(SDC_FUNC) \
	  $(PNR) -log $(ECO_BUILD)/logs/1_edit.log flow/eco_edit.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/1_edit.log; exit 1; }

$(ECO_BUILD)/final.sum: flow/final.tcl flow/load.tcl $(ECO_BUILD)/1_edit.odb $(SDC_FILES) $(HOOKS) FORCE
	$(call digest,$(PLATFORM_DIR))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/final.sum
	STAGE=final BUILD_DIR=$(ECO_BUILD) INPUT_DB=$(ECO_BUILD)/1_edit.odb SDC=$(SDC_FUNC) \
	  $(PNR) -log $(ECO_BUILD)/logs/final.log flow/final.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.def flow/gds.py FORCE
	$(call digest,$(PLATFORM_DIR))

$(ECO_BUILD)/$(DESIGN).gds: $(ECO_BUILD)/gds.sum
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -6 $(ECO_BUILD)/logs/gds.log

# As CI runs them: the ECO configuration's lock, design and patched bench, and its constraints
# against the patched RTL's synthesized netlist.
eco-function: $(ECO_RTL)
	signoff run signoff/$(ECO).toml -j 8 --only lock,design,bench --out build/signoff/eco_function

eco-early: $(ECO_NETLIST)
	signoff run signoff/$(ECO).toml -j $(THREADS) --early $(ECO_NETLIST) --out $(ECO_BUILD)/signoff/early

# The hand-off views of 1.1, by the same rules, on the ECO's database.
eco-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/$(DESIGN).gds
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def \
	  -o $(ECO_BUILD)/$(DESIGN).gds

# The project's own checks on the ECO's netlist, with the patched bench, and the floorplan check
# on its layout.
eco-own-checks: $(ECO_RTL)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/$(DESIGN).v \
	    SPEF=$(ECO_BUILD)/$(DESIGN).spef DEF=$(ECO_BUILD)/final.def BENCH_DIR=$(ECO_SRC)/tb || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(ECO_BUILD)/final.def || status=1; \
	exit $$status

# CI
test:
	scripts/checks.sh

cases:
	python3 model/gen_cases.py

# The function checks as CI runs them: lock, design description, bench, coverage and mutants.
# FUNCTION_JOBS sets the sign-off's jobs; CI runs these beside its other steps.
FUNCTION_JOBS ?= 8

signoff-function:
	signoff run signoff/$(CONFIG).toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_DIR)/function

# Mutants and coverage as a release counts them, from the design's bench alone. The sign-off refuses
# --only beside --release, so both checks run on a copy of the configuration without the extra
# benches, and the copy must have lost exactly the two that the configuration holds.
function-release:
	@mkdir -p $(SIGNOFF_DIR)/function_release
	awk '/^\[\[extra_bench\]\]/ { skip = 1; dropped++ } skip && /^$$/ { skip = 0 } !skip { print } \
	  END { if (dropped != 2) { print "expected two extra benches, found " dropped > "/dev/stderr"; exit 1 } }' \
	  signoff/$(CONFIG).toml > $(SIGNOFF_DIR)/function_release/$(CONFIG).toml
	signoff run $(SIGNOFF_DIR)/function_release/$(CONFIG).toml -j $(FUNCTION_JOBS) --only coverage,mutants \
	  --out $(SIGNOFF_DIR)/function_release/run

# A grade's lock, design file and bench at its own core period, as CI runs them.
grade-function:
	signoff run signoff/$(CONFIG).toml -j $(FUNCTION_JOBS) --only lock,design,bench --out $(SIGNOFF_DIR)/function

early: $(BUILD)/8_detail_place.def
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)

FORCE:
