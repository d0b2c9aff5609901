#!/usr/bin/env bash
# Runs the --first steps in turn, then each --lane group side by side with
# the others, through scripts/run_steps.sh; one summary line counts them all
set -u

usage="usage: run_lanes.sh [--first STEP...] --lane NAME [--cores N] STEP... [--lane NAME [--cores N] STEP...]..."
runner="$(dirname "$0")/run_steps.sh"
arguments=("$@")

# Groups of steps as start and count in the arguments
groups=()
cores=()
starts=()
counts=()
for ((i = 0; i < ${#arguments[@]}; i++)); do
  case ${arguments[i]} in
    --first)
      if [ ${#groups[@]} -gt 0 ]; then
        echo "${usage}" >&2
        exit 2
      fi
      groups+=(first)
      cores+=(0)
      starts+=($((i + 1)))
      counts+=(0)
      ;;
    --lane)
      if [ $((i + 1)) -ge ${#arguments[@]} ]; then
        echo "${usage}" >&2
        exit 2
      fi
      groups+=("${arguments[i + 1]}")
      cores+=(0)
      starts+=($((i + 2)))
      counts+=(0)
      i=$((i + 1))
      ;;
    --cores)
      if [ ${#groups[@]} -eq 0 ] || [ "${groups[-1]}" = first ] || [ "${counts[-1]}" -gt 0 ] \
          || ! [[ ${arguments[i + 1]-} =~ ^[1-9][0-9]*$ ]]; then
        echo "${usage}" >&2
        exit 2
      fi
      cores[-1]=${arguments[i + 1]}
      starts[-1]=$((i + 2))
      i=$((i + 1))
      ;;
    *)
      if [ ${#groups[@]} -eq 0 ]; then
        echo "${usage}" >&2
        exit 2
      fi
      counts[-1]=$((counts[-1] + 1))
      ;;
  esac
done

# A lane with --cores runs on that many cores of its own, so that every
# tool in it stays within them whatever threads it starts. Where the lanes
# ask for more cores than there are, they run unpinned.
available=()
IFS=, read -ra ranges < <(awk '/^Cpus_allowed_list/ {print $2}' /proc/self/status)
for range in "${ranges[@]}"; do
  for ((core = ${range%-*}; core <= ${range#*-}; core++)); do
    available+=("${core}")
  done
done
wanted=0
for count in "${cores[@]}"; do
  wanted=$((wanted + count))
done
if [ "${wanted}" -gt "${#available[@]}" ]; then
  echo "--- the lanes ask for ${wanted} cores and ${#available[@]} are here: the lanes run unpinned"
  cores=("${cores[@]/*/0}")
fi

# Each lane runs in a process group of its own, so that an interrupt
# stops every tool that the lanes started and not only this script. Its
# input is closed, since a group off the terminal stops when it reads.
start=$(date +%s)
lanes=()
stop_lanes() {
  for lane in "${lanes[@]+"${lanes[@]}"}"; do
    kill -TERM -- "-${lane}" 2> /dev/null
  done
  exit 130
}
trap stop_lanes INT TERM HUP
next=0
for g in "${!groups[@]}"; do
  name=${groups[g]}
  pin=()
  if [ "${cores[g]}" -gt 0 ]; then
    list=$(IFS=,; echo "${available[*]:next:cores[g]}")
    next=$((next + cores[g]))
    pin=(taskset -c "${list}")
    echo "--- [${name}] on cores ${list}"
  fi
  rm -f "build/steps/${name}/result"
  if [ "${name}" = first ]; then
    "${runner}" --lane first "${arguments[@]:starts[g]:counts[g]}"
  else
    set -m
    "${pin[@]}" "${runner}" --lane "${name}" "${arguments[@]:starts[g]:counts[g]}" < /dev/null &
    set +m
    lanes+=($!)
  fi
done
wait "${lanes[@]+"${lanes[@]}"}"

# A lane that left no counts, because it was killed or crashed, fails.
passed=0
failed=0
failures=()
for name in "${groups[@]}"; do
  result="build/steps/${name}/result"
  if [ ! -f "${result}" ]; then
    failed=$((failed + 1))
    failures+=("[${name}] lane ended without counts")
    continue
  fi
  read -r lane_passed lane_failed < "${result}"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  while read -r step; do
    failures+=("[${name}] ${step}")
  done < <(tail -n +2 "${result}")
done

echo "--- all lanes ended after $(( $(date +%s) - start )) s"
for step in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: ${step}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
