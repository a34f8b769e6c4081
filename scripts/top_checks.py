import argparse
import collections
import pathlib
import statistics
import sys

CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT = 0.32
# port registers within 5% of the period or 30 ps of the mean clock arrival, whichever is larger, as for ASAP7
ARRIVAL_SHARE = 0.05
ARRIVAL_LEAST_PS = 30.0
GROUPS = ("mac", "iq", "hub", "sym", "cap")


class Checks:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def check(self, passed, text):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append(f"      {text}")


def read_rows(path, checks):
    if not path.is_file():
        checks.check(False, f"{path} is missing")
        return []
    return [line.split("\t") for line in path.read_text().splitlines() if line.strip()]


def cell_share(rows, path, checks):
    found = [row for row in rows if row[0] == "cells"]
    if len(found) != 1 or len(found[0]) != 4:
        checks.check(False, f"{path}: no cell count")
        return
    _, design, cells, slvt = found[0]
    cells, slvt = int(cells), int(slvt)
    share = slvt / cells if cells else 1.0
    checks.check(cells > 0 and share <= SLVT_LIMIT, f"{design}: {slvt} of {cells} standard cells SLVT, "
                                                    f"{100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%)")


def output_buffers(rows, path, checks):
    found = [row for row in rows if row[0] == "outputs"]
    if len(found) != 1:
        checks.check(False, f"{path}: no count of the capture output buffers")
        return
    _, design, outputs, strong, *weak = found[0]
    outputs, strong = int(outputs), int(strong)
    checks.check(outputs > 0 and strong == outputs, f"{design}: {strong} of {outputs} capture outputs driven "
                                                    f"by a BUFx6f" + (f", not {' '.join(weak)}" if weak else ""))


def name_clashes(rows, path, checks):
    found = [row for row in rows if row[0] == "names"]
    if len(found) != 1 or len(found[0]) < 3 or not found[0][2].isdigit():
        checks.check(False, f"{path}: no line of net names")
        return
    design, count, examples = found[0][1], int(found[0][2]), found[0][3:]
    checks.check(count == 0, f"{design}: {count} nets bear an instance's name" +
                 (f" ({', '.join(examples)})" if examples else ""))


def lane_row(rows, path, lanes, checks):
    placed = {row[1]: row for row in rows if row[0] == "lane" and len(row) == 7}
    if len([row for row in rows if row[0] == "lane"]) != len(placed):
        checks.check(False, f"{path}: unreadable lane line")
    checks.check(sorted(placed) == sorted(lanes), f"lane instances {' '.join(sorted(placed))}")
    if not placed:
        return
    orients = {name: row[2] for name, row in placed.items()}
    wrong = [f"{name} {orient}" for name, orient in orients.items() if orient != "R0"]
    checks.check(not wrong, f"lane orientation R0 for all {len(placed)}" +
                 (f", not {', '.join(wrong)}" if wrong else ""))
    bottoms = {float(row[4]) for row in placed.values()}
    tops = {float(row[6]) for row in placed.values()}
    checks.check(len(bottoms) == 1 and len(tops) == 1,
                 f"lanes in one row, bottom at {' '.join(f'{y:.3f}' for y in sorted(bottoms))} um, "
                 f"top at {' '.join(f'{y:.3f}' for y in sorted(tops))} um")
    order = [name for name, row in sorted(placed.items(), key=lambda item: float(item[1][3]))]
    checks.note(f"west to east: {' '.join(order)}")

    channels = [row for row in rows if row[0] == "channel"]
    if len(channels) != len(placed) - 1:
        checks.check(False, f"{path}: {len(channels)} channels for {len(placed)} lanes")
    for row in channels:
        if len(row) < 5:
            checks.check(False, f"{path}: unreadable channel line {row}")
            continue
        width, count = float(row[3]), int(row[4])
        checks.check(0 <= width <= CHANNEL_LIMIT_UM,
                     f"channel {row[1]} to {row[2]} {width:.3f} um wide (at most {CHANNEL_LIMIT_UM:.0f})")
        checks.check(count == 0, f"channel {row[1]} to {row[2]} holds {count} cells" +
                     (f", such as {' '.join(row[5:])}" if count else ""))


def port_registers(session, lanes, core_period, checks):
    path = session / "port_registers.tsv"
    rows = read_rows(path, checks)
    header = {row[0]: row[1] for row in rows if len(row) == 2}
    body = [row for row in rows if len(row) == 6]
    if len(header) + len(body) != len(rows) or not {"clock", "period", "mean"} <= header.keys():
        checks.check(False, f"{path}: unreadable lines or no clock, period and mean")
        return
    period, mean = float(header["period"]), float(header["mean"])
    bar = max(ARRIVAL_SHARE * period, ARRIVAL_LEAST_PS)
    label = session.name.replace("_", " ")
    if header["clock"] == "core_clk" and abs(period - core_period) > 0.5:
        checks.check(False, f"{label}: core_clk timed at {period:g} ps, not the grade's {core_period:g} ps")
    checks.note(f"{label}: {header['clock']} mean arrival {mean:.1f} ps over all registers, limit {bar:.1f} ps")

    found = collections.defaultdict(list)
    for lane, group, side, pin, early, late in body:
        found[lane, side].append(((float(early) + float(late)) / 2, pin, group))
    for lane in lanes:
        groups = {group for _, _, group in found[lane, "inside"]}
        missing = [group for group in GROUPS if group not in groups]
        if missing:
            checks.check(False, f"{label} {lane}: no port register found for {', '.join(missing)}")
        parts = []
        over = 0
        for side in ("inside", "outside"):
            arrivals = found[lane, side]
            if not arrivals:
                continue
            off, pin = max((abs(arrival - mean), pin) for arrival, pin, _ in arrivals)
            over += sum(abs(arrival - mean) > bar for arrival, _, _ in arrivals)
            average = statistics.mean(arrival for arrival, _, _ in arrivals)
            parts.append(f"{side} {len(arrivals)} at {average:.1f} ps, farthest {off:.1f} ps ({pin})")
        checks.check(over == 0 and parts, f"{label} {lane} port registers " + "; ".join(parts) +
                     (f"; {over} over the limit" if over else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-layout", required=True, type=pathlib.Path)
    parser.add_argument("--top-layout", required=True, type=pathlib.Path)
    parser.add_argument("--lanes", required=True, help="lane instances, space separated")
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the grade in ps")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("sessions", nargs="+", type=pathlib.Path, help="flat timing sessions")
    args = parser.parse_args()
    lanes = args.lanes.split()

    checks = Checks()
    lane_rows = read_rows(args.lane_layout, checks)
    top_rows = read_rows(args.top_layout, checks)
    lane_row(top_rows, args.top_layout, lanes, checks)
    output_buffers(top_rows, args.top_layout, checks)
    cell_share(lane_rows, args.lane_layout, checks)
    cell_share(top_rows, args.top_layout, checks)
    name_clashes(lane_rows, args.lane_layout, checks)
    name_clashes(top_rows, args.top_layout, checks)
    for session in args.sessions:
        port_registers(session, lanes, args.period, checks)

    checks.lines.append(f"top checks: {'FAIL' if checks.failures else 'PASS'} at core_clk {args.period:g} ps, "
                        f"{checks.failures} failed")
    args.report.write_text("\n".join(checks.lines) + "\n")
    print("\n".join(checks.lines))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
