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

test_name=cplane_strobes
seed=8
drift_ps=4016
runs=("1.0" "0.833" "1.0 +ctrl_ps=$drift_ps")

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
  local dir=$1 period=$2 extra=$3 log=$4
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
for patch in "${patches[@]}"; do
  names+=("$(basename "$patch" .patch)")
  sources+=("$patch")
done

for i in "${!names[@]}"; do
  build "${names[$i]}" "${sources[$i]}"
done

status=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  want=fail
  [ "$name" = unfaulted ] && want=pass
  for entry in "${runs[@]}"; do
    period=${entry%% *}
    extra=""
    [ "$entry" != "$period" ] && extra=${entry#* }
    label="period_ns=$period${extra:+ ${extra#+}}"
    log="$out/$name/$(echo "$label" | tr ' =' '_-').log"
    result=$(run "$out/$name" "$period" "$extra" "$log")
    first=$(grep -m1 '^ERROR' "$log" | cut -c1-110 || true)
    if [ "$result" = "$want" ]; then
      verdict=ok
    else
      verdict=WRONG
      status=1
    fi
    printf '%-20s %-30s %-7s expected %-5s %-6s %s\n' "$name" "$label" "$result" "$want" "$verdict" "$first"
  done
done

if [ "$status" -ne 0 ]; then
  fail "a fault went unseen or the unfaulted design failed; logs in $out"
fi
echo "bench_faults: every fault caught at every period, the unfaulted design passes"
