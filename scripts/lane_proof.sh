#!/bin/bash
# Lane proof against release 1.2's lane

set -u

lane=${PROOF_LANE:-rtl/hib_lane.sv}
work=${PROOF_WORK:-build/lane-proof}
release=${PROOF_RELEASE:-d1823a9}
tasks=${PROOF_TASKS:-split split_cover}
expect_fail=${PROOF_EXPECT_FAIL:-}

# Write release 1.2's lane from git under its own module name
rm -rf "$work"
mkdir -p "$work"
echo "lane_proof: release lane from commit $release, present lane $lane"
git show "$release:rtl/hib_lane.sv" | sed 's/^module hib_lane (/module hib_lane_release (/' > "$work/release_hib_lane.sv"
if ! grep -q '^module hib_lane_release (' "$work/release_hib_lane.sv"; then
  echo "lane_proof: FAIL, no hib_lane at $release"
  exit 1
fi
cp "$lane" "$work/hib_lane.sv" || { echo "lane_proof: FAIL, no lane $lane"; exit 1; }
cp rtl/hib_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v tests/lane_proof.sv tests/lane_product.sv tests/lane_proof.sby "$work/"

# Run each task and read the status that it leaves
failed=""
declare -A status
for task in $tasks; do
  echo "lane_proof: $task"
  start=$(date +%s)
  # Stop a run that outlives its own time-out, because sby was seen to wait
  # on a finished solver after one
  (cd "$work" && timeout 900 sby -f lane_proof.sby "$task" > "$task.log" 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  status[$task]=$(cut -d' ' -f1 "$work/lane_proof_$task/status" 2>/dev/null)
  status[$task]=${status[$task]:-ERROR}
  if [ "${status[$task]}" = PASS ] && [ "$code" -ne 0 ]; then
    status[$task]=ERROR
  fi
  grep -E "summary: +(failed assertion|engine_[0-9]+ .* returned)" "$work/$task.log" | sed "s/^SBY [0-9:]* \[[a-z_]*\] summary: */lane_proof: $task: /"

  # Count the cover points of a cover task, reached and not
  if grep -q "summary: .*cover statement" "$work/$task.log"; then
    reached=$(grep -cE "summary: +reached cover statement" "$work/$task.log")
    unreached=$(grep -cE "summary: +lane_proof\..* at lane_proof\.sv:" "$work/$task.log")
    grep -E "summary: +reached cover statement" "$work/$task.log" \
      | sed "s/^.*reached cover statement .* at \(lane_proof\.sv:[0-9]*\)\.[-0-9.]* step \([0-9]*\)/lane_proof: $task: \1 reached in step \2/"
    grep -E "summary: +lane_proof\..* at lane_proof\.sv:" "$work/$task.log" \
      | sed "s/^.* at \(lane_proof\.sv:[0-9]*\)\..*/lane_proof: $task: \1 not reached/"
    echo "lane_proof: $task: $reached cover points reached, $unreached not"
    if [ "${status[$task]}" = PASS ] && [ "$unreached" -ne 0 ]; then
      status[$task]=ERROR
    fi
  fi

  if [ "${status[$task]}" = PASS ]; then
    echo "lane_proof: $task passed in $seconds s"
  else
    echo "lane_proof: $task ${status[$task]} after $seconds s (exit $code), see $work/$task.log"
    failed="$failed $task:${status[$task]}"
  fi
done

# On a lane whose lemma is false, each named task must fail outright, so a
# time-out or an error does not count
if [ -n "$expect_fail" ]; then
  missed=""
  for task in $expect_fail; do
    if [ "${status[$task]:-}" != FAIL ]; then
      missed="$missed $task:${status[$task]:-not run}"
    fi
  done
  if [ -n "$missed" ]; then
    echo "lane_proof: FAIL, expected to fail on $lane but did not:$missed"
    exit 1
  fi
  echo "lane_proof: PASS, $expect_fail failed on $lane as expected"
  exit 0
fi

if [ -n "$failed" ]; then
  echo "lane_proof: FAIL,$failed"
  exit 1
fi
echo "lane_proof: PASS, every task passed on $lane ($tasks)"
