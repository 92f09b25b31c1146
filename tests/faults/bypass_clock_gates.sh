#!/bin/sh
set -e
netlist=$1

# Every clock pin, the gates' own included, on the core clock port
sed 's/\.CLK([^)]*)/.CLK(core_clk)/' "$netlist" > "$netlist.new"
if cmp -s "$netlist" "$netlist.new"; then exit 1; fi
mv "$netlist.new" "$netlist"
