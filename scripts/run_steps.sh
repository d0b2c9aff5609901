#!/usr/bin/env bash
# Runs each "name:command" in turn, goes on after a failure, and ends with
# one summary line; exits 1 if any step failed. As one lane of
# scripts/run_lanes.sh (--lane NAME), it logs to build/steps/NAME/.
set -u

lane=
tag=
steps=build/steps
if [ "${1-}" = --lane ]; then
  lane=$2
  tag="[${lane}] "
  steps=build/steps/${lane}
  shift 2
fi

passed=0
failed=0
failures=()
mkdir -p "${steps}"
rm -f "${steps}/result"

for step in "$@"; do
  name=${step%%:*}
  command=${step#*:}
  log="${steps}/${name// /_}.log"
  echo "=== ${tag}${name}: ${command}"
  start=$(date +%s)
  if bash -c "${command}" > "${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- PASS ${tag}${name} ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    tail -n 40 "${log}" | sed -u "s|^|${tag}|"
    echo "--- FAIL ${tag}${name} ($(( $(date +%s) - start )) s), log ${log}"
  fi
done

# A lane leaves its counts and failed steps, and the lane runner prints
# the one summary line.
if [ -n "${lane}" ]; then
  printf '%s\n' "${passed} ${failed}" "${failures[@]+"${failures[@]}"}" > "${steps}/result"
  echo "--- ${tag}lane ended: ${passed} passed, ${failed} failed"
else
  for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: ${name}"
  done
  echo "${passed} passed, ${failed} failed"
fi
[ "${failed}" -eq 0 ]
