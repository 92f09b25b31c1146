#!/bin/sh
set -e
def=$1

scripts/spoil_floorplan.sh "$def" "$def.new"
mv "$def.new" "$def"
