#!/bin/sh
set -e
lef=$1

# symbol_strobe's pin moved from Metal2 to Metal4 in the abstract alone
sed '/^  PIN symbol_strobe$/,/^  END symbol_strobe$/s/LAYER Metal2 ;/LAYER Metal4 ;/' "$lef" > "$lef.new"
if cmp -s "$lef" "$lef.new"; then exit 1; fi
mv "$lef.new" "$lef"
