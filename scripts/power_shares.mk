# POWER SHARES
# SPEF names extracted parasitics; without it DEF gives placement estimates. DEF defaults to the
# placed layout, unless NETLIST names another netlist.
.PHONY: power-shares

SPEF ?=
DEF ?= $(if $(filter command line,$(origin NETLIST)),,$(BUILD)/8_detail_place.def)
BENCH_DIR ?= tb

power-shares: $(GATE_DIR)/cells.v
	BENCH_DIR=$(BENCH_DIR) DEF=$(DEF) SPEF=$(SPEF) SDC=$(SDC_FUNC) scripts/power_shares.sh $(CHECK_NETLIST) $(BUILD)/power

# POWER BY UNIT
# The same runs split by unit and by each chain's clock tree, from the activity that power-shares left.
.PHONY: power-units
power-units:
	POWER_DIR=$(BUILD)/power SDC=$(SDC_FUNC) openroad -threads $(THREADS) -no_splash -exit scripts/power_units.tcl \
	  2>&1 | grep -v "^\[INFO\|^\[WARNING" | tee $(BUILD)/power/units.txt; exit $${PIPESTATUS[0]}
