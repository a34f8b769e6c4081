#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "xprop: $*" >&2
  exit 1
}

for name in XPROP_OUT XPROP_DESIGN XPROP_BENCH SIM_COMMAND; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in $XPROP_DESIGN $XPROP_BENCH; do
  [ -f "$file" ] || fail "$file does not exist"
done

for file in ${XPROP_NETLISTS:-} ${XPROP_OPTIONS:-}; do
  [ -f "$file" ] || fail "$file does not exist"
done

mkdir -p "$XPROP_OUT"

# register samples of each netlist module: every flop and latch of the kit by its output, and every SRAM by its read
# data, bound into the module in groups of the width that one probe takes
registers=
if [ -n "${XPROP_NETLISTS:-}" ]; then
  registers=$XPROP_OUT/registers.sv
  width=$(sed -n 's/^ *localparam int PROBE_REGISTERS = \([0-9]*\);/\1/p' tests/xprop/xprop_pkg.sv)
  [ -n "$width" ] || fail "tests/xprop/xprop_pkg.sv gives no PROBE_REGISTERS"
  awk -v width="$width" '
    BEGIN {
      count = 0
    }
    function probe(first, last, number) {
      printf "bind %s register_probe #(\n  .COUNT(%d),\n  .NAMES(%c{\n", module, last - first + 1, 39
      for (i = first; i <= last; i++) {
        printf "    \"%s\"%s\n", name[i], (i < last ? "," : "")
      }
      printf "  })\n) u_register_probe%d (\n  .clock(core_clk),\n  .state({\n", number
      for (i = last; i >= first; i--) {
        printf "    %s%s\n", net[i], (i > first ? "," : "")
      }
      printf "  })\n);\n\n"
    }
    function flush() {
      if (module == "" || count == 0) {
        return
      }
      for (first = 0; first < count; first += width) {
        probe(first, (first + width < count ? first + width : count) - 1, first / width)
      }
      printf "xprop: %s has %d registers\n", module, count > "/dev/stderr"
      total += count
      count = 0
    }
    function add(label, connection) {
      sub(/^[ \t]+/, "", connection)
      if (connection !~ /[^ \t]/) {
        unconnected++
        return
      }
      name[count] = label
      net[count] = connection
      count++
    }
    /^module / {
      flush()
      module = $2
      sub(/\(.*/, "", module)
      next
    }
    !inside && $1 ~ /^((S?DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+|fakeram_[0-9x]+)$/ && $3 ~ /^\(/ {
      inside = 1
      cell = $1
      instance = $2
      sub(/^\\/, "", instance)
      text = ""
    }
    inside {
      text = text " " $0
      if ($0 !~ /\);[ \t]*$/) {
        next
      }
      inside = 0
      if (cell ~ /^fakeram_/) {
        if (!match(text, /\.rd_out\([^()]*\)/)) {
          missing++
          next
        }
        bits = substr(text, RSTART + 8, RLENGTH - 9)
        gsub(/[{}]/, "", bits)
        size = split(bits, bit, ",")
        for (b = 1; b <= size; b++) {
          add(instance ".rd_out[" size - b "]", bit[b])
        }
      } else if (match(text, /\.QN?\([^()]*\)/)) {
        connection = substr(text, RSTART, RLENGTH - 1)
        sub(/^\.QN?\(/, "", connection)
        add(instance, connection)
      } else {
        missing++
      }
    }
    END {
      flush()
      if (unconnected > 0) {
        printf "xprop: %d registers drive nothing and are not sampled\n", unconnected > "/dev/stderr"
      }
      if (missing > 0) {
        printf "xprop: %d registers have no output pin in the netlist\n", missing > "/dev/stderr"
      }
      if (total == 0 || missing > 0) {
        exit 1
      }
    }
  ' $XPROP_NETLISTS > "$registers" || fail "no register samples from $XPROP_NETLISTS"
fi

{
  [ -z "${XPROP_OPTIONS:-}" ] || cat "$XPROP_OPTIONS"
  printf '%s\n' $XPROP_DESIGN ${XPROP_NETLISTS:-} model/fhl_model_pkg.sv tests/xprop/xprop_pkg.sv \
    tests/xprop/lane_probe.sv tests/xprop/lane_traffic.sv
  [ -z "$registers" ] || printf '%s\n' tests/xprop/register_probe.sv "$registers"
  printf '%s\n' "$XPROP_BENCH"
} > "$XPROP_OUT/files.f"

bench=$(basename "$XPROP_BENCH" .sv)
start=$(date +%s)
status=0
$SIM_COMMAND > "$XPROP_OUT/xprop.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))

if [ "$status" -ne 0 ] || ! grep -q '^xprop: PASS' "$XPROP_OUT/xprop.log"; then
  tail -n 40 "$XPROP_OUT/xprop.log"
  fail "$bench FAIL (exit $status, $seconds s), log in $XPROP_OUT/xprop.log"
fi

# a netlist run passes only with its registers sampled
if [ -n "$registers" ] && ! grep -qE '^xprop: [1-9][0-9]* of the samples are of registers' "$XPROP_OUT/xprop.log"; then
  fail "$bench FAIL, no register of $XPROP_NETLISTS was sampled, log in $XPROP_OUT/xprop.log"
fi
grep '^xprop: ' "$XPROP_OUT/xprop.log" | grep -v '^xprop: PASS' || true
echo "$(grep '^xprop: PASS' "$XPROP_OUT/xprop.log") ($bench, $seconds s)"
