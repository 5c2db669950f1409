#!/bin/bash
# Lane proof against release 1.2's lane

set -u

lane=${PROOF_LANE:-rtl/hib_lane.sv}
work=${PROOF_WORK:-build/lane-proof}
release=${PROOF_RELEASE:-d1823a9}
tasks=${PROOF_TASKS:-split lemma}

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
for task in $tasks; do
  echo "lane_proof: $task"
  start=$(date +%s)
  # Stop a run that outlives its own time-out, because sby was seen to wait
  # on a finished solver after one
  (cd "$work" && timeout 900 sby -f lane_proof.sby "$task" > "$task.log" 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d' ' -f1 "$work/lane_proof_$task/status" 2>/dev/null)
  grep -E "summary: +(failed assertion|engine_[0-9]+ .* returned)" "$work/$task.log" | sed "s/^SBY [0-9:]* \[[a-z_]*\] summary: */lane_proof: $task: /"
  if [ "$code" -eq 0 ] && [ "$status" = "PASS" ]; then
    echo "lane_proof: $task proved in $seconds s"
  else
    echo "lane_proof: $task ${status:-ERROR} after $seconds s (exit $code), see $work/$task.log"
    failed="$failed $task:${status:-ERROR}"
  fi
done

if [ -n "$failed" ]; then
  echo "lane_proof: FAIL,$failed"
  exit 1
fi
echo "lane_proof: PASS, every task proved on $lane ($tasks)"
