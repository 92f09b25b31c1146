#!/bin/bash
# usage: tools/mutant_eqcheck.sh PATCH [BUILD_FOLDER]
# Proves from reset that the RTL with one mutation applied shows the same outputs as the RTL, within
# the scope that the mutation's argument needs. Exit 0 equivalent, 1 a difference, other no answer.
set -euo pipefail
patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
build=${2:-/var/cache/seabed/mut_eq}/$name
stdcells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"

# SCOPE
case $name in
  mutant15|caught7)
    top=pilot_sequencer; params="-chparam CHAIN 1"; clocks="[clk]"; resets="{rst_n: 0}" ;;
  mutant2|mutant31|caught24)
    top=ofdm_chain; params="-chparam CHAIN 1"; clocks="[clk]"; resets="{rst_n: 0}"
    tied="scan_en scan_mode" ;;
  mutant22|mutant25|caught*)
    top=seabed_ofdm; params=""; clocks="[core_clk, fabric_clk]"; resets="{core_rst_n: 0, fabric_rst_n: 0}"
    tied="scan_en scan_mode" ;;
  *)
    echo "no scope for $name"; exit 4 ;;
esac

# The scope is the functional mode: the test pins are tied low in both designs, since scan_mode
# bypasses the reset synchronizers and the checker takes clears only from plain resets.

# SOURCES
rm -rf "$build"
mkdir -p "$build/golden/rtl" "$build/mutant/rtl" "$build/net" "$build/run"
cp rtl/*.v "$build/golden/rtl/"
cp rtl/*.v "$build/mutant/rtl/"
patch -s -d "$build/mutant" -p1 < "$patch_file"

# NETLISTS
# Both sides are taken down to gates by the same steps, so that registers that no reset sets
# carry the same names and power up alike. Registers go on kit flops, as the checker wants, and
# clock gates and macros stay kit cells.
elaborate() {
  local side=$1 lower=$2
  cat <<EOF
read_liberty -lib $stdcells $macros
read_verilog -sv $build/$side/rtl/*.v
hierarchy -top $top $params
proc -norom
flatten
$(for pin in ${tied:-}; do echo "delete -port $top/$pin"; echo "connect -set $pin 1'b0"; done)
opt_clean
opt
$lower
dffunmap
simplemap t:\$adff t:\$dff t:\$aldff
dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFF_P_ 01
dfflibmap -liberty $stdcells
autoname
setundef -undriven -zero
opt -fast
opt_clean
EOF
}
{ elaborate golden "memory_map; opt; techmap; opt -fast"; echo "write_verilog -noattr $build/net/golden.v"; } > "$build/golden.ys"
{ elaborate mutant "memory_map; opt; techmap; opt -fast"; echo "write_verilog -noattr $build/net/mutant.v"; } > "$build/mutant.ys"
yosys -q -l "$build/golden.log" "$build/golden.ys"
yosys -q -l "$build/mutant.log" "$build/mutant.ys"

# PROOF
cat > "$build/run/job.yaml" <<EOF
input_paths: [$build/net/golden.v, $build/net/mutant.v]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$stdcells, ${macros// /, }]
mode: reset
clock: $clocks
reset: $resets
reset_cycles: 2
coarse_cells: words
fine_cells: both
golden_x: free
controls: plain
unset_registers: coupled
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET_S:-1200}
log_file: eqcheck.log
report_json: report.json
trace_vcd: difference.vcd
EOF
cd "$build/run"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep "Verdict" eqcheck.log | tail -1
exit $status
