#!/bin/sh
set -e
spef=$1

# CORE RESET ROOT
# The net from the scan bypass mux to the first trunk buffer, _0926_ in the 1.2 netlist, gets a
# hundred thousand times its resistance, as a cracked wire would.
awk '
  $2 == "_0926_" && !id { id = $1 }
  net && res && NF == 4 { $4 = $4 * 100000; changed++ }
  id && $1 == "*D_NET" && $2 == id { net = 1 }
  net && /^\*RES/ { res = 1 }
  net && /^\*END/ { net = 0; res = 0 }
  { print }
  END { if (!changed) exit 1 }
' "$spef" > "$spef.new"
mv "$spef.new" "$spef"
