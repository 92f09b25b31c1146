#!/bin/sh
set -e
lef=$1

# symbol_strobe's pin shape moved to Metal5 in the abstract alone. The pin placer puts vertical
# pins on Metal2 or Metal4, so the shape is moved from whichever of those it is on; Metal5 is a
# signal layer, so only the comparison with the GDS can see the move.
sed -E '/^  PIN symbol_strobe$/,/^  END symbol_strobe$/s/^(      LAYER) Metal[2-4] ;$/\1 Metal5 ;/' "$lef" > "$lef.new"
if cmp -s "$lef" "$lef.new"; then echo "symbol_strobe has no pin shape on Metal2 to Metal4 in $lef"; exit 1; fi
mv "$lef.new" "$lef"
