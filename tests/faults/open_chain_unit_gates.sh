#!/bin/sh
set -e
netlist=$1

# CHAIN AND UNIT CLOCK GATES HELD OPEN
# Every clock gate that the RTL places in a chain (the chain gate, and the gates of the buffer, its
# port, the kernel store, the lanes, the pass controller and the correction unit) gets an enable
# tied high, so each runs its registers' clock at every edge. The registers keep their own enables,
# so the function stays and only the clock power grows. The gates are found by their instance
# names, so the script serves any netlist of this RTL.
sed -e 's/^\( sg13g2_slgcp_1 \\u_chain[01]\.[A-Za-z0-9_.]*gate\.u_cell  (\.GATE(\)[^)]*),$/\11'"'"'b1),/' \
  "$netlist" > "$netlist.new"
opened=$(grep -c "^ sg13g2_slgcp_1 \\\\u_chain[01]\.[A-Za-z0-9_.]*gate\.u_cell  (\.GATE(1'b1),$" "$netlist.new" || true)
echo "clock gates held open: $opened"
test "$opened" -eq 16
mv "$netlist.new" "$netlist"
