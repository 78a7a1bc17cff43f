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

# Prove the compares of a model task, with the helper invariants of each side
# as constraints. ABC runs directly, because the SBY engine folds the
# constraints before any command of its own, and signal correspondence needs
# them to merge the registers that the two sides share.
equivalence() {
  log=$OUT/${name}_equivalence.log
  echo "prove: $name equivalence started"
  limit=${EQUIVALENCE_TIME:-900}
  timeout "$limit" yosys-abc -c "read_aiger $OUT/${name}_model/model/design_aiger.aig; strash; scorr -c; \
    print_stats; fold; orpos; pdr -v -T $limit" > "$log" 2>&1 || true
  grep -E "i/o =|^Property|was asserted in frame|^Reached timeout" "$log" |
    sed -e 's/\x1b\[[0-9;]*m//g' -e "s/^/prove: $name equivalence: /" || true
  if grep -q "^Property proved" "$log"; then
    echo "prove: $name equivalence PASS, the mutant changes no compared output"
  else
    echo "prove: $name equivalence FAIL (no proof within $limit s), see $log"
    return 1
  fi
}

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
    model:PASS*) equivalence || verdict=1 ;;
    bad:FAIL*) echo "prove: $name bad PASS, the control fails as expected" ;;
    *) echo "prove: $name $task FAIL ($status), see $OUT/${name}_$task.log"; verdict=1 ;;
  esac
done
exit $verdict
