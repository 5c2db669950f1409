#!/bin/bash
# Backoff hold band proof

set -u

stats=${PROOF_STATS:-rtl/hib_stats.sv}
work=${PROOF_WORK:-build/stats-proof}
fault=${PROOF_FAULT:-}

# Copy the statistics unit and the proof into the work folder
rm -rf "$work"
mkdir -p "$work"
echo "stats_proof: statistics unit $stats, work folder $work"
cp "$stats" "$work/hib_stats.sv" || { echo "stats_proof: FAIL, no statistics unit $stats"; exit 1; }
cp rtl/hib_ram_1p_256x64.sv rtl/hib_clock_gate.sv tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  tests/stats_proof.sv tests/stats_proof.sby "$work/" || { echo "stats_proof: FAIL, proof files missing"; exit 1; }

# Stick group 3's zero flag at 1 in the copy for the fault run
tasks="prove cover"
if [ -n "$fault" ]; then
  sed -i 's/multiply_quiet\[lane\]\[g\] <= /multiply_quiet[lane][g] <= g == 3 || /' "$work/hib_stats.sv"
  if cmp -s "$stats" "$work/hib_stats.sv"; then
    echo "stats_proof: FAIL, the fault found no zero flag to change"
    exit 1
  fi
  echo "stats_proof: fault, group 3's zero flag stuck at 1"
  diff "$stats" "$work/hib_stats.sv" | sed -n 's/^> *\(.*\)/stats_proof: fault line: \1/p'
  tasks="prove"
fi

# Run each task and read the status that it leaves
declare -A status
for task in $tasks; do
  echo "stats_proof: $task"
  start=$(date +%s)
  (cd "$work" && timeout 900 sby -f stats_proof.sby "$task" > "$task.log" 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  status[$task]=$(cut -d' ' -f1 "$work/stats_proof_$task/status" 2>/dev/null)
  status[$task]=${status[$task]:-ERROR}
  if [ "${status[$task]}" = PASS ] && [ "$code" -ne 0 ]; then
    status[$task]=ERROR
  fi
  grep -E "summary: +(failed assertion|reached cover|successful proof|engine_[0-9]+ .* returned)" "$work/$task.log" \
    | sed "s/^SBY *[0-9:]* \[[a-z_]*\] summary: */stats_proof: $task: /"
  if [ "$task" = cover ]; then
    echo "stats_proof: cover: $(grep -c 'Reached cover statement' "$work/$task.log") cover points reached"
  fi
  echo "stats_proof: $task ${status[$task]} after $seconds s (exit $code), see $work/$task.log"
  if [ "$task" = prove ] && [ "${status[$task]}" = PASS ] && ! grep -q "summary: successful proof by k-induction" "$work/$task.log"; then
    echo "stats_proof: prove gave no induction result"
    status[$task]=ERROR
  fi
done

# The fault must break the select_valid assertion in a trace from reset
if [ -n "$fault" ]; then
  line=$(grep -n "assert (u_stats.select_valid" tests/stats_proof.sv | cut -d: -f1)
  if [ "${status[prove]}" = FAIL ] && [ -n "$line" ] \
     && grep -q "summary: *failed assertion .* at stats_proof.sv:$line\." "$work/prove.log"; then
    echo "stats_proof: PASS, the proof fails on the stuck flag"
    exit 0
  fi
  echo "stats_proof: FAIL, the proof did not fail on the stuck flag (${status[prove]})"
  exit 1
fi

if [ "${status[prove]}" = PASS ] && [ "${status[cover]}" = PASS ]; then
  echo "stats_proof: PASS, hold band proved by induction and every cover reached on $stats"
  exit 0
fi
echo "stats_proof: FAIL, prove ${status[prove]}, cover ${status[cover]}"
exit 1
