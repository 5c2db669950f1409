#!/bin/bash
# Lane product lemma on faulty lanes

set -u

work=${FAULT_WORK:-build/lane-lemma-faults}
faults="offset minus_row or_bit coupling adder tree wiring"

rm -rf "$work"
mkdir -p "$work"
missed=""
for fault in $faults; do
  echo "lane_lemma_faults: $fault"
  written=$(scripts/lane_fault.sh "$fault" "$work/$fault/hib_lane.sv")
  code=$?
  echo "$written" | sed 's/^lane_fault: /lane_lemma_faults: /'
  if [ "$code" -ne 0 ]; then
    missed="$missed $fault:not-written"
    continue
  fi
  start=$(date +%s)
  ${MAKE:-make} --no-print-directory lane-lemma PROOF_LANE="$work/$fault/hib_lane.sv" LEMMA_WORK="$work/$fault/lemma" \
    > "$work/$fault.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # Show the first counterexample of each part that failed
  grep -E "^lane_lemma: (sweep FAIL|proof [a-z_]+: failed assertion)" "$work/$fault.log" | uniq \
    | sed 's/^lane_lemma: /lane_lemma_faults: /'
  grep -E "^lane_lemma: constants: FAIL, " "$work/$fault.log" | head -n 2 | sed 's/^lane_lemma: /lane_lemma_faults: /'

  # Count the fault as caught only where every part ran to an answer
  line=$(grep "^lane_lemma: FAIL after" "$work/$fault.log")
  caught=$(echo "$line" | grep -oE '[a-z_]+:FAIL' | sed 's/:FAIL$//' | tr '\n' ' ')
  errors=$(echo "$line" | grep -oE '[a-z_]+:ERROR' | tr '\n' ' ')
  if [ "$code" -ne 0 ] && [ -n "$caught" ] && [ -z "$errors" ]; then
    echo "lane_lemma_faults: $fault caught in $seconds s by ${caught% }"
  else
    echo "lane_lemma_faults: $fault not caught in $seconds s (exit $code${errors:+, no answer from ${errors% }}), see $work/$fault.log"
    missed="$missed $fault"
  fi
done

if [ -n "$missed" ]; then
  echo "lane_lemma_faults: FAIL, not caught:$missed"
  exit 1
fi
echo "lane_lemma_faults: PASS, the lemma check fails on every faulty lane ($faults)"
