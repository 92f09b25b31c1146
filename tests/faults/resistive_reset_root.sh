#!/bin/sh
set -e
spef=$1

# CORE RESET ROOT
# The net from the scan bypass multiplexer to the core reset tree, found by its connection to the
# synchronizer (tests/faults/core_reset_mux.py), gets a hundred thousand times its resistance, as a
# cracked wire would.
id=$(python3 "$(dirname "$0")/core_reset_mux.py" spef "$spef")
awk -v id="*$id" '
  net && res && NF == 4 { $4 = $4 * 100000; changed++ }
  $1 == "*D_NET" && $2 == id { net = 1 }
  net && /^\*RES/ { res = 1 }
  net && /^\*END/ { net = 0; res = 0 }
  { print }
  END { if (!changed) exit 1 }
' "$spef" > "$spef.new"
mv "$spef.new" "$spef"
