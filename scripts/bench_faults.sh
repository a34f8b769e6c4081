#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "bench_faults: $*" >&2
  exit 1
}

[ -n "${SIM_COMMAND:-}" ] || fail "SIM_COMMAND is not set"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/bench_faults}")
shift || true
patches=()
for patch in "$@"; do
  patches+=("$(realpath -m "$patch")")
done
cd "$root"
if [ "${#patches[@]}" -eq 0 ]; then
  patches=(tests/cases/bench_faults/*.patch)
fi
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || fail "$patch does not exist"
done

jobs=${JOBS:-1}
default_test=cplane_strobes
runs=("1.0" "0.833" "1.0 +ctrl_ps=4016")

# cplane_strobes places its exact-cycle cases from the seed's tables, so it runs with two
seeds_of() {
  case $1 in
    cplane_strobes) echo "8 12" ;;
    *) echo 8 ;;
  esac
}

# a patch opens with the errors that the bench must print, in order and the first of them first, with texts
# that no error may contain, and optionally the test that shows the fault:
#   expect: 2 strobes during a walk: DL_CPLANE_LOST reads 0, expected 1
#   expect: differs at byte 25: expected 38 bytes 01010191002680*
#   reject: LANE_CTRL
#   test: registers
# patch skips these lines as leading text
header() {
  sed -n "/^--- /q; s/^$2: *//p" "$1"
}

# one copy of rtl/ for the unfaulted design and one for each fault, each with its file list
build() {
  local name=$1 patch=${2:-}
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -n "$patch" ]; then
    patch -p1 -d "$dir" --forward --batch < "$patch" > "$dir/patch.log" 2>&1 \
      || fail "$patch does not apply, see $dir/patch.log"
  fi
  sed -e "s#^rtl/#$dir/rtl/#" -e "t" -e "s#^#$root/#" tb/fhl_tb.f > "$dir/files.f"
}

# the error print limit is raised, so that errors after the first can be matched too
simulate() {
  local dir=$1 test_name=$2 seed=$3 period=$4 extra=$5 log=$6
  local status=0
  (cd "$dir" && timeout 300 $SIM_COMMAND "+test=$test_name" "+seed=$seed" +errors=1000 $extra "+period_ns=$period") \
    > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
}

# pass, fail (the bench's own verdict) or broken (no verdict)
outcome() {
  local log=$1
  if [ "$(cat "$log.status")" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  elif grep -qx 'BENCH FAIL' "$log"; then
    echo fail
  else
    echo broken
  fi
}

# empty when the errors of a log meet the patch's expect and reject lines, else what went wrong. both are
# shell patterns, in which * stands for a value that varies with the period or the seed.
judge() {
  local log=$1 name=$2
  local errors expected rejected
  mapfile -t errors < <(grep '^ERROR cycle' "$log" | sed 's/^ERROR cycle [0-9]*: //' || true)
  mapfile -t expected < <(header "${sources[$name]}" expect)
  mapfile -t rejected < <(header "${sources[$name]}" reject)
  if [ "${#expected[@]}" -eq 0 ]; then
    echo "the patch gives no expected error"
    return
  fi
  local line=0 index found
  for index in "${!expected[@]}"; do
    found=0
    while [ "$line" -lt "${#errors[@]}" ]; do
      line=$((line + 1))
      if [[ ${errors[$((line - 1))]} == *${expected[$index]}* ]]; then
        found=1
        break
      fi
      [ "$index" -gt 0 ] || break
    done
    if [ "$found" -eq 0 ] && [ "$index" -eq 0 ]; then
      echo "expected first '${expected[0]}', got: $(echo "${errors[0]:-no error}" | cut -c 1-150)"
      return
    elif [ "$found" -eq 0 ]; then
      echo "expected '${expected[$index]}' after the errors expected before it"
      return
    fi
  done
  local text error
  for text in "${rejected[@]}"; do
    for error in "${errors[@]}"; do
      if [[ $error == *$text* ]]; then
        echo "rejected '$text' printed: $(echo "$error" | cut -c 1-150)"
        return
      fi
    done
  done
}

declare -A sources tests
names=(unfaulted)
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  names+=("$name")
  sources[$name]=$patch
  test_name=$(header "$patch" test | head -n 1)
  tests[$name]=${test_name:-$default_test}
done

# the unfaulted copy runs every test that a fault is judged by
tests[unfaulted]=$(for name in "${names[@]:1}"; do echo "${tests[$name]}"; done | sort -u | paste -sd ' ')

for name in "${names[@]}"; do
  build "$name" "${sources[$name]:-}"
done

# every run, as name, test, seed, period and extra plusargs, with its label and log
labels=()
logs=()
plans=()
for name in "${names[@]}"; do
  for test_name in ${tests[$name]}; do
    for seed in $(seeds_of "$test_name"); do
      for entry in "${runs[@]}"; do
        period=${entry%% *}
        extra=""
        [ "$entry" != "$period" ] && extra=${entry#* }
        label="$test_name seed=$seed period_ns=$period${extra:+ ${extra#+}}"
        labels+=("$name|$label")
        logs+=("$out/$name/$(echo "$test_name seed=$seed period_ns=$period${extra:+ ${extra#+}}" | tr ' =' '_-').log")
        plans+=("$name|$test_name|$seed|$period|$extra")
      done
    done
  done
done

for i in "${!plans[@]}"; do
  IFS='|' read -r name test_name seed period extra <<< "${plans[$i]}"
  simulate "$out/$name" "$test_name" "$seed" "$period" "$extra" "${logs[$i]}" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait

status=0
: > "$out/verdicts"
for i in "${!plans[@]}"; do
  name=${labels[$i]%%|*}
  label=${labels[$i]#*|}
  log=${logs[$i]}
  result=$(outcome "$log")
  want=fail
  [ "$name" = unfaulted ] && want=pass
  verdict=ok
  detail=$(grep -m1 '^ERROR cycle' "$log" | cut -c 1-150 || true)
  if [ "$result" != "$want" ]; then
    verdict=WRONG
  elif [ "$want" = fail ]; then
    problem=$(judge "$log" "$name")
    if [ -n "$problem" ]; then
      verdict=WRONG
      detail=$problem
    fi
  fi
  [ "$verdict" = ok ] || status=1
  printf '%s\t%s\t%s\n' "$name" "$label" "$verdict" >> "$out/verdicts"
  printf '%-20s %-52s %-7s expected %-5s %-6s %s\n' "$name" "$label" "$result" "$want" "$verdict" "$detail"
done

if [ "$status" -ne 0 ]; then
  fail "a fault went unseen or gave other errors than its patch expects, or the unfaulted design failed; logs in $out"
fi
echo "bench_faults: every fault caught at every period with the errors that its patch expects, the unfaulted design passes"
