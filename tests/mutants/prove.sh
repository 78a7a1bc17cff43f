#!/bin/sh
# Equivalence proof of one surviving mutant, with its negative control

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: prove.sh JOB COPY, with the job tests/mutants/JOB.sby and a copy of mutate.sh}
copy=${2:?usage: prove.sh JOB COPY, with the job tests/mutants/JOB.sby and a copy of mutate.sh}
OUT=${OUT:?set OUT to the work folder}
SRC=$OUT/src
mkdir -p "$OUT"

# Write the mutant and the bad copy
OUT=$SRC "$ROOT/tests/mutants/mutate.sh" "$copy" "${copy}_bad"

# Point the job at this checkout and the copies
job=$OUT/$name.sby
sed -e "s|@ROOT@|$ROOT|g" -e "s|@SRC@|$SRC|g" "$ROOT/tests/mutants/$name.sby" > "$job"

# Run the proof and the control; the control must end in a counterexample
verdict=0
for task in ${TASKS:-proof bad}; do
  echo "prove: $name $task started"
  sby -f -d "$OUT/${name}_$task" "$job" "$task" > "$OUT/${name}_$task.log" 2>&1 || true
  status=$(cat "$OUT/${name}_$task/status" 2>/dev/null || echo "no status")
  grep -E "summary: (Elapsed clock|engine_0 .* returned|  failed assertion)|DONE" "$OUT/${name}_$task.log" |
    sed "s/^/prove: $name $task: /" || true
  case $task:$status in
    proof:PASS*) echo "prove: $name proof PASS, the mutant changes no compared output" ;;
    lemma:PASS*) echo "prove: $name lemma PASS, the helper invariants of each side hold" ;;
    frame:PASS*|reference:PASS*|lane[0-9]:PASS*|registers:PASS*|memory:PASS*) echo "prove: $name $task PASS, the helper invariants of this part hold" ;;
    equivalence:PASS*) echo "prove: $name equivalence PASS, the mutant changes no compared output" ;;
    bad:FAIL*) echo "prove: $name bad PASS, the control fails as expected" ;;
    *) echo "prove: $name $task FAIL ($status), see $OUT/${name}_$task.log"; verdict=1 ;;
  esac
done
exit $verdict
