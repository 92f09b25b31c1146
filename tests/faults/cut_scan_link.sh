#!/bin/sh
set -e
netlist=$1
chains=$2

tclsh scripts/scan_flush_break.tcl "$netlist" "$chains" 4 "$netlist.new"
mv "$netlist.new" "$netlist"
