#!/bin/sh
set -e
netlist=$1

# CORE RESET ROOT
# The scan bypass multiplexer takes the core reset synchronizer's output on A0 and feeds every
# clear of the core domain. An undeclared net there leaves the whole tree floating. The
# multiplexer is found by that connection (tests/faults/core_reset_mux.py).
set -- $(python3 "$(dirname "$0")/core_reset_mux.py" netlist "$netlist")
mux=$1 source=$2
python3 - "$netlist" "$mux" "$source" <<'PY'
import re, sys
path, mux, source = sys.argv[1:4]
text = open(path).read()
start = re.search(r"^\s*sg13g2_mux2_\w+\s+\\?" + re.escape(mux) + r"\s*\(", text, re.M)
end = text.index(");", start.end())
body = text[start.end():end]
changed = re.sub(r"\.A0\(\s*" + re.escape(source) + r"\s*\)", ".A0(core_reset_open)", body)
if changed == body:
    sys.exit("the multiplexer's A0 was not changed")
open(path + ".new", "w").write(text[:start.end()] + changed + text[end:])
PY
grep -q "\.A0(core_reset_open)" "$netlist.new"
mv "$netlist.new" "$netlist"
