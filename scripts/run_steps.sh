#!/usr/bin/env bash
# Runs each "name:command" in turn, goes on after a failure, and ends with
# one summary line; exits 1 if any step failed
set -u

passed=0
failed=0
failures=()
mkdir -p build/steps

for step in "$@"; do
  name=${step%%:*}
  command=${step#*:}
  log="build/steps/${name// /_}.log"
  echo "=== ${name}: ${command}"
  start=$(date +%s)
  if bash -c "${command}" > "${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- PASS ${name} ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    tail -n 40 "${log}"
    echo "--- FAIL ${name} ($(( $(date +%s) - start )) s), log ${log}"
  fi
done

for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
