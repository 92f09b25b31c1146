#!/bin/bash
# usage: scripts/mutant_proofs.sh BUILD_FOLDER [2|22|25|90|92|100|all]
set -uo pipefail
build=$(realpath -m "${1:-build/mutant_proofs}")
which=${2:-all}
limit=${MUTANT_PROOF_TIME:-3600}
jobs=${MUTANT_PROOF_JOBS:-4}
proofs=$(realpath tests/mutants/proofs)
patches=$(realpath tests/mutants)

# RUNS
# One line a run: harness, task, patch, how the registers of the two copies are compared, the
# registers each copy keeps, and the wanted outcome. A premise runs on the RTL alone.
runs=$(cat <<'EOF'
mutant22 proof     mutant22.patch                  shared-reads  ^strobe_q$              pass
mutant22 must_fail caught13.patch                  shared-reads  ^strobe_q$              fail
mutant25 proof     mutant25.patch                  shared-reads  ^u_core_regs\.chains$   pass
mutant25 must_fail caught13.patch                  shared-reads  ^u_core_regs\.chains$   fail
mutant2  premise1  -                               -             -                       pass
mutant2  premise0  -                               -             -                       pass
mutant2  miter     mutant2.patch                   symbol_buffer ^read_select$           pass
mutant2  must_fail caught24.patch                  symbol_buffer ^read_select$           fail
mutant90 proof     control90.patch                 shared-reads  ^(u_lane0\.pair_ready|u_buffer\.macro_address0|u_buffer\.macro_wdata0)$ pass
mutant90 must_fail caught24.patch                  shared-reads  ^(u_lane0\.pair_ready|u_buffer\.macro_address0|u_buffer\.macro_wdata0)$ fail
mutant100 premise  -                               -             -                       pass
mutant100 proof    control100.patch                shared-reads  ^g_lane1\.u_lane1\.done$ pass
mutant100 must_fail caught103.patch                shared-reads  ^g_lane1\.u_lane1\.done$ fail
mutant92 proof     control92.patch                 shared        ^(root_phase|square|u_srt\.(root_mode|remainder_sum|remainder_carry|weight|value|value_minus))$ pass
mutant92 must_fail caught92.patch                  shared        ^(root_phase|square|u_srt\.(root_mode|remainder_sum|remainder_carry|weight|value|value_minus))$ fail
EOF
)
[[ $which == all ]] || runs=$(grep "^mutant$which " <<< "$runs")
[[ -n $runs ]] || { echo "no proofs for survivor $which"; exit 2; }


# RUN FOLDERS
# The mutated copy has every module renamed with the suffix _mutant, so that both copies can be
# read into one design.
prepare() {
  local harness=$1 task=$2 patch_file=$3 compare=$4 exclude=$5
  local dir=$build/$harness/$task
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/mutant/rtl"
  cp rtl/*.v "$dir/gold/"
  cp rtl/*.v "$dir/mutant/rtl/"
  cp "$proofs"/*.sv "$proofs"/*.svh "$proofs"/*.v "$proofs/$harness.sby" "$dir/"
  if [[ $patch_file != - ]]; then
    patch -s -d "$dir/mutant" -p1 < "$patches/$patch_file" || return 1
  fi
  local names
  names=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$dir"/mutant/rtl/*.v | paste -sd'|')
  perl -pi -e "s/^(\\s*(?:module\\s+)?)($names)\\b/\${1}\${2}_mutant/" "$dir"/mutant/rtl/*.v
  mv "$dir"/mutant/rtl/*.v "$dir/mutant/"
  rmdir "$dir/mutant/rtl"

  case $compare in
    -)
      touch "$dir/state_pairs.svh" ;;
    shared|shared-reads)
      # The whole-chip miters are flattened here, and the mutated copy is made to read the
      # registers of the original. Its own registers then only show whether their next values
      # still agree, and the solver meets every shared cone once. With shared-reads the macro
      # read values stay free, for the harness to pair.
      local undriven="setundef -zero;"
      [[ $compare == shared-reads ]] && undriven=""
      (cd "$dir" && yosys -q -l miter.log -p "read_slang --no-proc --top ${harness}_proof -I . cells.sv \
        gold/*.v mutant/*.v $harness.sv; read_verilog -formal -overwrite initial_step.v; proc -norom; \
        prep -flatten -top ${harness}_proof; memory_map; opt_clean; formalff -declockgate; \
        formalff -declockgate; formalff -declockgate; formalff -declockgate; $undriven \
        dffunmap -ce-only; opt_clean; write_json miter.json" > /dev/null 2>&1) || return 1
      python3 "$proofs/share_state.py" "$dir/miter.json" "${harness}_proof" "$dir/shared.json" \
        --exclude "$exclude" --list "$dir/pairs.txt" || return 1
      # Registers that now take the same inputs merge, as both copies power up alike.
      yosys -q -p "read_json $dir/shared.json; opt_merge; opt_clean; write_json $dir/shared.json" \
        > /dev/null 2>&1 ;;
    *)
      yosys -q -l "$dir/registers.log" -p "read_slang --no-proc --top $compare $dir/cells.sv $dir/gold/*.v; \
        read_verilog -formal -overwrite $dir/initial_step.v; proc -norom; flatten; memory_collect; \
        memory_nordff; write_json $dir/registers.json" > /dev/null 2>&1 || return 1
      python3 "$proofs/state_pairs.py" "$dir/registers.json" "$compare" "$dir/state_pairs.svh" \
        --exclude "$exclude" ;;
  esac
}

while read -r harness task patch_file compare exclude _; do
  prepare "$harness" "$task" "$patch_file" "$compare" "$exclude" \
    || { echo "FAIL  $harness $task: the run folder could not be made"; exit 1; }
done <<< "$runs"

# PROOFS
# The solvers run one thread each and at most $jobs proofs side by side. A proof that runs out
# of time is undecided, never a pass.
echo "running $(wc -l <<< "$runs") proofs in $build, $jobs at a time, ${limit} s each"
while read -r harness task _; do
  echo "$harness $task"
done <<< "$runs" | xargs -P "$jobs" -L 1 bash -c \
  'cd "'"$build"'/$0/$1" && start=$(date +%s); timeout '"$limit"' sby -f $0.sby $1 > sby.log 2>&1; \
   echo "$(( $(date +%s) - start ))" > seconds'

# RESULTS
status=0
printf '%-9s %-10s %-8s %-8s %s\n' survivor run outcome seconds detail
while read -r harness task _ _ _ want; do
  dir=$build/$harness/$task
  outcome=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -1)
  [[ -n $outcome ]] || outcome=TIMEOUT
  depth=$(grep -o 'Trying induction in step [0-9]*\|Checking assertions in step [0-9]*' "$dir/sby.log" \
          | awk '{print $NF}' | sort -n | tail -1)
  detail=$(grep -o 'successful proof by k-induction\|failed assertion .*\|returned [A-Za-z]* for [a-z]*' \
           "$dir/sby.log" | sort -u | head -3 | paste -sd';')
  printf '%-9s %-10s %-8s %-8s step %s; %s\n' "${harness#mutant}" "$task" "$outcome" "$(cat "$dir/seconds")" \
    "${depth:-0}" "$detail"
  if [[ $want == pass && $outcome != PASS ]] || [[ $want == fail && $outcome != FAIL ]]; then
    status=1
  fi
done <<< "$runs"

if [[ $status -eq 0 ]]; then
  echo "PASS  every proof holds and every must-fail run failed"
else
  echo "FAIL  a proof did not hold or a must-fail run did not fail"
fi
exit $status
