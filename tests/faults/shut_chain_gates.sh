#!/bin/sh
set -e
netlist=$1

# CHAIN CLOCK GATES
# Both chains' gates get an enable that never rises, so neither chain is clocked after power-up.
sed -e 's/^\( sg13g2_slgcp_1 \\u_chain[01]\.u_chain_gate\.u_cell  (\.GATE(\)\\u_chain[01]\.u_chain_gate\._01_ ),$/\11'"'"'b0),/' \
  "$netlist" > "$netlist.new"
test "$(grep -c "u_chain_gate\.u_cell  (\.GATE(1'b0),$" "$netlist.new")" -eq 2
mv "$netlist.new" "$netlist"
