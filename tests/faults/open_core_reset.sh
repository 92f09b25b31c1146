#!/bin/sh
set -e
netlist=$1

# CORE RESET ROOT
# The bypass mux _1253_ of the 1.2 netlist takes the synchronizer's output on A0, and feeds every
# clear of the core domain. An undeclared net there leaves the whole tree floating.
sed 's/^ sg13g2_mux2_1 _1253_ (\.A0(_0632_),$/ sg13g2_mux2_1 _1253_ (.A0(core_reset_open),/' "$netlist" > "$netlist.new"
grep -q "(\.A0(core_reset_open)," "$netlist.new"
mv "$netlist.new" "$netlist"
