#!/bin/sh
set -e
netlist=$1

# CORE RESET ROOT
# The scan bypass multiplexer takes the core reset synchronizer's output on A0 or A1 and feeds
# every clear of the core domain. An undeclared net there leaves the whole tree floating. The
# multiplexer is found by that connection (tests/faults/core_reset_mux.py).
found=$(python3 "$(dirname "$0")/core_reset_mux.py" netlist "$netlist")
set -- $found
mux=$1 pin=$2 source=$3
python3 - "$netlist" "$mux" "$pin" "$source" <<'PY'
import re, sys
path, mux, pin, source = sys.argv[1:5]
text = open(path).read()
start = re.search(r"^\s*sg13g2_mux2_\w+\s+\\?" + re.escape(mux) + r"\s*\(", text, re.M)
end = text.index(");", start.end())
body = text[start.end():end]
changed = re.sub(r"\." + pin + r"\(\s*" + re.escape(source) + r"\s*\)", "." + pin + "(core_reset_open)", body)
if changed == body:
    sys.exit("the multiplexer's " + pin + " was not changed")
open(path + ".new", "w").write(text[:start.end()] + changed + text[end:])
PY
grep -q "\.$pin(core_reset_open)" "$netlist.new"
mv "$netlist.new" "$netlist"
