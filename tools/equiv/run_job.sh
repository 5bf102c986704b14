#!/bin/bash
# Equivalence job runner
set -u
work=$1
template=$2
expect=$3
shift 3

# The checker refuses a path through a link, so resolve the build folder first.
work=$(cd "$work" && pwd -P) || exit 1
name=${work#*/equiv/}

# fill the libraries into the job
liberty=$(printf "'%s', " "$@")
sed "s|@LIBERTY@|${liberty%, }|; s|@THREADS@|${EQUIV_THREADS:-4}|" "$template" > "$work/job.yaml"
budget=$(sed -n 's/^budget_wall_s: *//p' "$work/job.yaml")

echo "equiv: $name, job $(basename "$template") in $work, wall budget $budget s"
start=$(date +%s)
(cd "$work" && timeout $((budget + 60)) eqcheck --config job.yaml 2>&1) | tee "$work/run.log" |
  grep --line-buffered -E 'at work|Verdict|Found difference for' | sed -u 's/^.*\[eqcheck\] //; s/^/equiv:   /'
code=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

case $code in
  0) verdict="equivalent" ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  3) verdict="netlist refused" ;;
  4) verdict="job, library or reference refused" ;;
  124) verdict="killed after $((budget + 60)) s" ;;
  *) verdict="checker did not run" ;;
esac
echo "$name $code $seconds" > "$work/verdict.txt"

# A difference that is expected must also lie where EQUIV_DIFFERS_AT says, if it is set.
if [ "$code" -eq 1 ] && [ "$expect" -eq 1 ] && [ -n "${EQUIV_DIFFERS_AT:-}" ]; then
  if ! grep 'Found difference for' "$work/run.log" | grep -q -E "$EQUIV_DIFFERS_AT"; then
    echo "equiv: $name FAIL, a difference elsewhere than at $EQUIV_DIFFERS_AT in $seconds s, see $work/run.log"
    exit 1
  fi
  verdict="$verdict, at $EQUIV_DIFFERS_AT"
fi

# Only the expected exit code passes, so a time-out or an undecided proof fails.
if [ "$code" -eq "$expect" ]; then
  echo "equiv: $name PASS, $verdict (exit $code) in $seconds s"
  exit 0
fi
echo "equiv: $name FAIL, $verdict (exit $code, expected $expect) in $seconds s, see $work/run.log"
exit 1
