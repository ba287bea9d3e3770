#!/usr/bin/env bash
# usage: tools/compare_netlists.sh GOLDEN.v CANDIDATE.v OUT_DIR
set -euo pipefail
golden=$1
candidate=$2
out=$3
scripts=$(cd "$(dirname "$0")/../scripts" && pwd)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
rm -f "$out"/points.txt "$out"/*.json "$out"/*.log

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_args=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    lib_args+=(--lib "$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  lib_args+=(--lib "$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done

# $(compare NAME): exit status of the checker on the cut netlists in in/
compare() {
  (cd "$out" && eqcheck in/golden.v in/candidate.v --top vrf --paired --threads 4 --wall 1200 \
    --report "$1.json" --log "$1.log" "${lib_args[@]}" > "$1.out" 2>&1)
}

# DIFFERENCES
# Both netlists are cut at their registers, and the checker's list of the register pins whose logic
# differs is taken as a guess.
python3 "$scripts/cut_registers.py" "$golden" "$candidate" "$out/in"
status=0
compare first || status=$?
if [ $status -ne 1 ]; then
  tail -5 "$out/first.out"
  echo "compare_netlists: the first comparison ended with exit $status, not with differences"
  exit 1
fi
# $(failing REPORT): the register pins that a comparison's diagnosis lists as differing, paired by name
failing() {
  python3 - "$1" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
for point in report["diagnosis"]["failing"]:
    if point["golden"] != point["candidate"]:
        sys.exit(f"compare_netlists: points paired by behaviour: {point['golden']} and {point['candidate']}")
    print(point["golden"])
PYTHON
}

failing "$out/first.json" | LC_ALL=C sort -u > "$out/differing.txt"
[ -s "$out/differing.txt" ] || { echo "compare_netlists: no differing point listed"; exit 1; }

# PROOF OF THE REST
# With those pins left out on both sides, every other register pin and output must be proved equal. The
# checker's diagnosis may list only some of the differing pins (a run under load listed 3 of 9), so a
# rest that fails with further named pins adds them and is compared again, up to four rounds.
for round in 1 2 3 4; do
  python3 "$scripts/cut_registers.py" "$golden" "$candidate" "$out/in" "$out/differing.txt"
  status=0
  compare rest || status=$?
  [ $status -eq 0 ] && break
  if [ $status -ne 1 ] || [ $round -eq 4 ]; then
    tail -5 "$out/rest.out"
    echo "compare_netlists: the rest is not proved equal (exit $status, round $round)"
    exit 1
  fi
  failing "$out/rest.json" > "$out/more.txt"
  if [ ! -s "$out/more.txt" ] || [ -z "$(LC_ALL=C sort "$out/more.txt" | LC_ALL=C comm -23 - "$out/differing.txt")" ]; then
    tail -5 "$out/rest.out"
    echo "compare_netlists: the rest is not proved equal and names no new differing pin (round $round)"
    exit 1
  fi
  echo "round $round: $(wc -l < "$out/more.txt") more differing pins"
  LC_ALL=C sort -u "$out/differing.txt" "$out/more.txt" -o "$out/differing.txt"
done
grep -h "EQUIVALENT" "$out/rest.out"

# POINTS
{
  sed 's/^/changed /' "$out/differing.txt"
  sed -n 's/^candidate /added /p; s/^golden /removed /p' "$out/in/unpaired.txt"
} > "$out/points.txt"
cat "$out/points.txt"
