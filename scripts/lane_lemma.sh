#!/bin/bash
# Lane product lemma

set -u

lane=${PROOF_LANE:-rtl/hib_lane.sv}
work=${PROOF_WORK:-build/lane-lemma}
sweep=$work/sweep/lane_sweep
sweeps="i_first i_second q_first q_second"
tasks="rows constant_row compress trees"

# Check the copy of the lane that the sweep was built from
echo "lane_lemma: lane $lane, work folder $work"
copy=$work/hib_lane.sv
if ! cmp -s "$lane" "$copy"; then
  echo "lane_lemma: FAIL, $copy is not a copy of $lane"
  exit 1
fi
if [ ! -x "$sweep" ]; then
  echo "lane_lemma: FAIL, no sweep program $sweep"
  exit 1
fi

# Each part ends PASS, FAIL (a counterexample) or ERROR (no answer)
declare -A result
total_start=$(date +%s)

# Prove the constant bits of both trees
echo "lane_lemma: constants"
start=$(date +%s)
PROOF_LANE=$copy PROOF_WORK=$work/constants timeout 900 yosys -q -c scripts/lane_constants.tcl > "$work/constants.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep "^lane_constants: " "$work/constants.log" | grep -v "^lane_constants: reading" | sed "s/^lane_constants: /lane_lemma: constants: /"
if [ "$code" -eq 0 ] && grep -q "^lane_constants: PASS" "$work/constants.log"; then
  result[constants]=PASS
elif [ "$code" -eq 1 ] && grep -q "^lane_constants: FAIL, [0-9]* claims not shown" "$work/constants.log" \
     && ! grep -q "(unknown)$" "$work/constants.log"; then
  result[constants]=FAIL
else
  result[constants]=ERROR
fi
echo "lane_lemma: constants ${result[constants]} in $seconds s"

# Sweep every coefficient and sample in each position, one thread each
echo "lane_lemma: sweeps $sweeps on 4 threads"
start=$(date +%s)
declare -A pid
for name in $sweeps; do
  timeout 900 "$sweep" "$name" > "$work/sweep_$name.log" 2>&1 &
  pid[$name]=$!
done
for name in $sweeps; do
  wait "${pid[$name]}"
  code=$?
  grep "^lane_sweep: " "$work/sweep_$name.log" | grep -v "done," | sed "s/^lane_sweep: /lane_lemma: sweep /"
  if [ "$code" -eq 0 ] && grep -q "^lane_sweep: $name PASS, 268435456 cases" "$work/sweep_$name.log"; then
    result[sweep_$name]=PASS
  elif [ "$code" -eq 1 ] && grep -q "^lane_sweep: FAIL, $name at " "$work/sweep_$name.log"; then
    result[sweep_$name]=FAIL
  else
    result[sweep_$name]=ERROR
    echo "lane_lemma: sweep $name ended with exit $code, see $work/sweep_$name.log"
  fi
done
echo "lane_lemma: sweeps done in $(( $(date +%s) - start )) s"

# Prove the parts that join the sweeps for every input
proof=$work/proof
rm -rf "$proof"
mkdir -p "$proof"
cp "$copy" rtl/hib_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v tests/lane_lemma.sv tests/lane_lemma.sby "$proof/" \
  || echo "lane_lemma: proof files missing"
for task in $tasks; do
  echo "lane_lemma: proof $task"
  start=$(date +%s)
  (cd "$proof" && timeout 900 sby -f lane_lemma.sby "$task" > "$task.log" 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d' ' -f1 "$proof/lane_lemma_$task/status" 2>/dev/null)
  grep -E "summary: +(failed assertion|successful proof)" "$proof/$task.log" \
    | sed "s/^SBY [0-9:]* \[[a-z_]*\] summary: */lane_lemma: proof $task: /"
  if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$proof/$task.log"; then
    result[proof_$task]=PASS
  elif [ "$status" = FAIL ] && grep -q "summary: *failed assertion" "$proof/$task.log"; then
    result[proof_$task]=FAIL
  else
    result[proof_$task]=ERROR
  fi
  echo "lane_lemma: proof $task ${result[proof_$task]} in $seconds s (exit $code), see $proof/$task.log"
done

# List every part that did not pass
parts="constants"
for name in $sweeps; do
  parts="$parts sweep_$name"
done
for task in $tasks; do
  parts="$parts proof_$task"
done
failed=""
for part in $parts; do
  if [ "${result[$part]}" != PASS ]; then
    failed="$failed $part:${result[$part]}"
  fi
done
seconds=$(( $(date +%s) - total_start ))
if [ -n "$failed" ]; then
  echo "lane_lemma: FAIL after $seconds s,$failed"
  exit 1
fi

# Join the parts
echo "lane_lemma: rows 0 to 5 depend on coef_a and sample_a alone, rows 6 to 11 on coef_b, sample_b and minus_b alone, and the constant row is linear, so with 0 for coefficient 0 and sample 0 the sum of the 13 rows is S(a,b) = S(a,0) + S(0,b) - S(0,0) modulo 2^32 for each minus_b"
echo "lane_lemma: the compressor is made of 3:2 groups that each keep the sum, and every row of a level enters one group or passes down, so the two rows that it gives add to the sum of its 13 rows"
echo "lane_lemma: tree_i compresses the rows of coef_i sample_i - coef_q sample_q and tree_q those of coef_i sample_q + coef_q sample_i"
echo "lane_lemma: the sweeps give S(a,0) and S(0,b) for every a and b in each tree (i_first and i_second in tree_i, q_first and q_second in tree_q) and S(0,0) = 0, so for every coefficient and sample tree_i adds to coef_i sample_i - coef_q sample_q and tree_q to coef_i sample_q + coef_q sample_i, modulo 2^32"
echo "lane_lemma: with the constant bits, the live bits that the product register keeps give the same sums"
echo "lane_lemma: PASS in $seconds s, the product lemma holds for every coefficient and sample of $lane"
