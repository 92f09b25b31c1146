#!/bin/bash
set -uo pipefail
netlist=$1
power_dir=$2

# SNAPSHOT
# The runs take long, so the netlist and layout are copied first, and a rebuild in the meantime
# can't mix two versions.
for file in "$netlist" $DEF $SPEF; do
  [[ -f $file ]] || { echo "FAIL  $file is missing"; exit 1; }
done
if [[ -z $DEF && -z $SPEF ]]; then
  echo "FAIL  no SPEF and no DEF, so no parasitics"
  exit 1
fi
mkdir -p "$power_dir"
rm -f "$power_dir"/*.window "$power_dir"/*.saif "$power_dir"/*.log
cp "$netlist" "$power_dir/netlist.v"
[[ -n $DEF ]] && cp "$DEF" "$power_dir/layout.def"
[[ -n $SPEF ]] && cp "$SPEF" "$power_dir/parasitics.spef"

# BENCH RUNS
# Each run goes twice: whole, for the bench's verdict and its power window (FIGURE power_from_ns and
# power_to_ns), and then again with activity over that window, ending at its close. Registers start
# at zero, because the bench fails from unknown or random flop values. The three runs go side by side.
bench_dir=${BENCH_DIR:-tb}
bench=(--zero --top seabed_ofdm_tb +incdir+$bench_dir $bench_dir/seabed_ofdm_tb.sv "$power_dir/netlist.v" $GATE_MODELS)
# POWER_PERIOD_NS sets a grade's core period; without it the bench keeps its own (11.764 ns).
period=()
[[ -n ${POWER_PERIOD_NS:-} ]] && period=(+period_ns=$POWER_PERIOD_NS)

measure() {
  local run=$1
  local start=$(date +%s)
  $GATE_SIM "${bench[@]}" +test=$run "${period[@]}" > "$power_dir/$run.log" 2>&1
  local status=$?
  local verdict=FAIL
  if [[ $status -eq 0 ]] && [[ $(grep "^BENCH" "$power_dir/$run.log") == "BENCH PASS" ]]; then
    verdict=PASS
  fi
  local from_ns=$(awk '/^FIGURE power_from_ns/ { print $3 }' "$power_dir/$run.log")
  local to_ns=$(awk '/^FIGURE power_to_ns/ { print $3 }' "$power_dir/$run.log")
  echo "$run: bench $verdict in $(( $(date +%s) - start )) s, window ${from_ns:-none} to ${to_ns:-none} ns"
  grep "^ERROR" "$power_dir/$run.log" | head -5
  if [[ -z $from_ns || -z $to_ns ]]; then
    echo "$verdict" > "$power_dir/$run.window"
    return
  fi

  start=$(date +%s)
  $GATE_SIM --activity "$power_dir/$run.saif" seabed_ofdm_tb.dut "$from_ns" "$to_ns" "${bench[@]}" +test=$run "${period[@]}" \
    > "$power_dir/$run.activity.log" 2>&1 || rm -f "$power_dir/$run.saif"
  echo "$run: activity in $(( $(date +%s) - start )) s"
  echo "$verdict $from_ns $to_ns" > "$power_dir/$run.window"
}

for run in idle siso4 workload; do
  measure $run &
done
wait

# POWER
DEF=${DEF:+$power_dir/layout.def} SPEF=${SPEF:+$power_dir/parasitics.spef} POWER_DIR=$power_dir \
  NETLIST=$power_dir/netlist.v SOURCE_NETLIST=$netlist openroad -threads "${THREADS:-4}" -no_splash -exit scripts/power_shares.tcl \
  > "$power_dir/power.log" 2>&1
status=$?
grep "^PASS\|^FAIL\|^corner\|^activity\|^SRAM\|^run \|^idle\|^siso4\|^workload\|^Error" "$power_dir/power.log"
exit $status
