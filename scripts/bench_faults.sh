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

default_test=cplane_strobes
seed=8
drift_ps=4016
runs=("1.0" "0.833" "1.0 +ctrl_ps=$drift_ps")

# a patch opens with the bench's expected first error and, optionally, the test that shows it:
#   expect: DL_CPLANE_LOST reads 0
#   test: registers
# patch skips these lines as leading text
header() {
  sed -n "/^--- /q; s/^$2: *//p" "$1" | head -n 1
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

# prints pass, fail (the bench's own verdict) or broken (no verdict)
run() {
  local dir=$1 test_name=$2 period=$3 extra=$4 log=$5
  local status=0
  (cd "$dir" && timeout 300 $SIM_COMMAND "+test=$test_name" "+seed=$seed" $extra "+period_ns=$period") \
    > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  elif grep -qx 'BENCH FAIL' "$log"; then
    echo fail
  else
    echo broken
  fi
}

names=(unfaulted)
sources=("")
tests=("")
expects=("")
for patch in "${patches[@]}"; do
  names+=("$(basename "$patch" .patch)")
  sources+=("$patch")
  test_name=$(header "$patch" test)
  tests+=("${test_name:-$default_test}")
  expects+=("$(header "$patch" expect)")
done

# the unfaulted copy runs every test that a fault is judged by
tests[0]=$(printf '%s\n' "${tests[@]:1}" | sort -u | paste -sd ' ')

for i in "${!names[@]}"; do
  build "${names[$i]}" "${sources[$i]}"
done

status=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  expect=${expects[$i]}
  want=fail
  [ "$name" = unfaulted ] && want=pass
  for test_name in ${tests[$i]}; do
    for entry in "${runs[@]}"; do
      period=${entry%% *}
      extra=""
      [ "$entry" != "$period" ] && extra=${entry#* }
      label="$test_name period_ns=$period${extra:+ ${extra#+}}"
      log="$out/$name/$(echo "$label" | tr ' =' '_-').log"
      result=$(run "$out/$name" "$test_name" "$period" "$extra" "$log")
      error=$(grep -m1 '^ERROR cycle' "$log" || true)
      first=${error:0:150}
      verdict=ok
      if [ "$result" != "$want" ]; then
        verdict=WRONG
      elif [ "$want" = fail ] && [ -z "$expect" ]; then
        verdict=WRONG
        first="the patch gives no expected first error"
      elif [ "$want" = fail ] && [[ "$error" != *"$expect"* ]]; then
        verdict=WRONG
        first="expected '$expect', got: $first"
      fi
      [ "$verdict" = ok ] || status=1
      printf '%-20s %-45s %-7s expected %-5s %-6s %s\n' "$name" "$label" "$result" "$want" "$verdict" "$first"
    done
  done
done

if [ "$status" -ne 0 ]; then
  fail "a fault went unseen or gave another first error, or the unfaulted design failed; logs in $out"
fi
echo "bench_faults: every fault caught at every period with its expected first error, the unfaulted design passes"
