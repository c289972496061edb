#!/bin/sh
# Continuous integration steps of pce
#
# The bench and its mutants run beside the flow. After the final stage, the
# early sign-off run and the equivalence check run side by side. Every step runs
# to its end, and any failure fails the whole.

make_step() {
  $MAKE --no-print-directory THREADS=$CI_THREADS SIGNOFF_CORES=$CI_THREADS "$@"
}

mkdir -p build/ci
failed=""

# Report a step's result from its exit status
settle() {
  if [ "$2" -eq 0 ]; then
    echo "ci: $1 passed"
  else
    echo "ci: $1 FAILED (see build/ci/$1.log)"
    tail -25 "build/ci/$1.log"
    failed="$failed $1"
  fi
}

# Check the tools, then start the RTL checks in the background
make_step versions > build/ci/versions.log 2>&1
settle versions $?
echo "ci: function (lock, design, bench, coverage, mutants) started"
( make_step function > build/ci/function.log 2>&1; echo $? > build/ci/function.status ) &
function_job=$!

make_step ci-grade > build/ci/ci-grade.log 2>&1
settle ci-grade $?

# Take the flow as far as it goes
flow_ok=1
for stage in synth floorplan scan pdn place cts route eco repair final; do
  echo "ci: $stage"
  make_step $stage > build/ci/$stage.log 2>&1
  status=$?
  settle $stage $status
  if [ $status -ne 0 ]; then
    flow_ok=0
    break
  fi
done

# Judge the layout: the routing and repair stages stop on router violations and open wires, the final stage
# on illegal placement and broken supplies; then the early sign-off run on the placed design, the
# slack of both stages, equivalence of the final netlist, and the project's own checks with their
# planted faults
if [ $flow_ok -eq 1 ]; then
  echo "ci: early sign-off on the placed design and equivalence started"
  ( make_step early > build/ci/early.log 2>&1; echo $? > build/ci/early.status ) &
  early_job=$!
  ( make_step equiv-final > build/ci/equiv-final.log 2>&1; echo $? > build/ci/equiv-final.status ) &
  equiv_job=$!
  for step in check-placed check-final check-floorplan check-floorplan-bad checks checks-bad; do
    make_step $step > build/ci/$step.log 2>&1
    settle $step $?
    cat build/ci/$step.log | grep -E "^(FAIL|OPEN)" | head -20
  done
  wait $early_job
  settle early "$(cat build/ci/early.status)"
  wait $equiv_job
  settle equiv-final "$(cat build/ci/equiv-final.status)"
else
  failed="$failed placed-checks"
  echo "ci: the placed design was not judged, because the flow stopped"
fi

wait $function_job
settle function "$(cat build/ci/function.status)"

if [ -n "$failed" ]; then
  echo "ci: failed:$failed"
  exit 1
fi
echo "ci: every step passed"
