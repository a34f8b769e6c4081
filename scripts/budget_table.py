import argparse
import json
import pathlib
import sys

GROUPS = ("mac", "iq", "hub", "sym", "cap")
DIRECTIONS = ("input", "output")

# least difference of a row at each grade, in ps
# the 1.0 GHz budgets were set 10 ps above the worst time that the top took outside a lane, so a row must keep that
# margin there; at 1,200 MHz a difference must only not be negative
GRADES = {"1000": ("1.0 GHz", 10.0), "1200": ("1,200 MHz", 0.0)}


class Miss(Exception):
    pass


def budgets(folder, period):
    """Budget of each group and direction that the lane's session applied, from its budgets.tsv, which also gives
    the period of core_clk that the constraints were read at."""
    path = folder / "budgets.tsv"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    found = {}
    applied_period = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if len(fields) == 2 and fields[0] == "period":
                applied_period = float(fields[1])
            elif len(fields) == 3 and fields[0] in GROUPS and fields[1] in DIRECTIONS:
                found.setdefault(fields[0], {})[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Miss(f"{path}: unreadable line '{line}'")
    if applied_period is None:
        raise Miss(f"{path} gives no period")
    if abs(applied_period - period) > 0.5:
        raise Miss(f"{path}: the lane was timed at {applied_period:g} ps, not the grade's {period:g} ps")
    return found


def flat_period(session, period):
    path = session / "summary.txt"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    values = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
    try:
        timed = float(values["period"])
    except (KeyError, ValueError):
        raise Miss(f"{path} gives no period")
    if abs(timed - period) > 0.5:
        raise Miss(f"{path}: the array was timed at {timed:g} ps, not the grade's {period:g} ps")


def worst_slack(path):
    """Slack in ps, startpoint and endpoint of the worst path of a report_checks JSON file, which holds one path
    for each path group."""
    if not path.is_file():
        raise Miss(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
        if not checks:
            raise Miss(f"{path}: no timed path")
        worst = min(checks, key=lambda check: check["slack"])
        return worst["slack"] * 1e12, worst["startpoint"], worst["endpoint"]
    except (ValueError, KeyError, TypeError) as fault:
        raise Miss(f"{path}: unreadable report ({fault})")


def present(folder, group):
    return [direction for direction in DIRECTIONS if (folder / f"{group}.{direction}.max.json").is_file()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the grade in ps")
    parser.add_argument("--lanes", required=True, help="lane instances, space separated")
    parser.add_argument("--lane-slow", required=True, type=pathlib.Path, help="the lane alone at SS")
    parser.add_argument("--lane-fast", required=True, type=pathlib.Path, help="the lane alone at FF")
    parser.add_argument("--flat-slow", required=True, type=pathlib.Path, help="flat session, func at SS")
    parser.add_argument("--flat-fast", required=True, type=pathlib.Path, help="flat session, func at FF")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    grade, least_difference = GRADES[args.grade]
    criterion = (f"at the {grade} grade a row passes with a difference of at least {least_difference:g} ps and flat "
                 f"setup and hold slacks of at least 0")
    misses = []
    rows = []
    try:
        budget = budgets(args.lane_slow, args.period)
        if budgets(args.lane_fast, args.period) != budget:
            raise Miss("the lane's SS and FF runs applied different budgets")
        flat_period(args.flat_slow, args.period)
        flat_period(args.flat_fast, args.period)
        for group in GROUPS:
            directions = present(args.lane_slow, group)
            if not directions:
                raise Miss(f"the lane has no {group} port")
            if present(args.lane_fast, group) != directions:
                raise Miss(f"the lane's SS and FF runs differ in {group} ports")
            missing = [direction for direction in directions if direction not in budget.get(group, {})]
            if missing:
                raise Miss(f"no {group} budget was applied to the lane's {' or '.join(missing)}s")
            for lane in args.lanes.split():
                for direction in directions:
                    lane_setup = worst_slack(args.lane_slow / f"{group}.{direction}.max.json")[0]
                    lane_hold = worst_slack(args.lane_fast / f"{group}.{direction}.min.json")[0]
                    boundary = f"{lane}.{group}.{direction}"
                    flat_setup, start, end = worst_slack(args.flat_slow / "boundary" / f"{boundary}.max.json")
                    flat_hold_slow = worst_slack(args.flat_slow / "boundary" / f"{boundary}.min.json")[0]
                    flat_hold_fast = worst_slack(args.flat_fast / "boundary" / f"{boundary}.min.json")[0]
                    rows.append([lane, group, direction, budget[group][direction], lane_setup, flat_setup,
                                 flat_setup - lane_setup, lane_hold, flat_hold_slow, flat_hold_fast])
                    if flat_setup < 0:
                        misses.append(f"{lane} {group} {direction}s: flat setup at SS {flat_setup:.1f} ps, "
                                      f"{start} -> {end}")
                    if flat_setup - lane_setup < least_difference:
                        misses.append(f"{lane} {group} {direction}s: difference {flat_setup - lane_setup:.2f} ps, "
                                      f"under {least_difference:.0f} ps")
                    for name, value in (("SS", flat_hold_slow), ("FF", flat_hold_fast)):
                        if value < 0:
                            misses.append(f"{lane} {group} {direction}s: flat hold at {name} {value:.1f} ps")
    except Miss as fault:
        misses.append(str(fault))

    headers = ["instance", "group", "direction", "budget", "lane setup", "flat setup", "difference",
               "lane hold FF", "flat hold SS", "flat hold FF"]
    cells = [[str(row[0]), row[1], row[2]] + [f"{value:.1f}" if index else f"{value:.0f}"
                                               for index, value in enumerate(row[3:])] for row in rows]
    widths = [max(len(line[column]) for line in cells + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    text = [
        "Port budgets against flat timing",
        "================================",
        "",
        "Every port group of the lane is listed for each instance in the array. The budget is the external delay",
        "that the lane's constraints give the group in that direction. The lane figures are the worst slacks of",
        "the lane timed alone against that budget with its own parasitics. The flat figures are the worst slacks of",
        "paths through the instance's pins of the group when both levels are timed together against the top's",
        "constraints, each lane with its parasitics under its instance. The difference is the flat setup slack less",
        "the lane's, so a negative difference marks a boundary where the top takes more than the budget leaves it.",
        "The two worst paths need not pass the same pin. Setup is at SS and hold at SS and FF, in functional mode,",
        "and all figures are in ps.",
        "",
        f"Both levels are timed at the {grade} grade, with core_clk at {args.period:g} ps, and the budgets are those",
        f"that the lane's constraints apply at that period. A row passes with a difference of at least "
        f"{least_difference:g} ps and",
        "flat setup and hold slacks of at least 0.",
        "",
        rule,
        line(headers),
        rule,
    ]
    text += [line(values) for values in cells]
    text += [rule, ""]
    args.output.write_text("\n".join(text))

    print("\n".join(text[text.index(rule):]))
    if rows:
        worst_setup = min(row[5] for row in rows)
        worst_hold = min(min(row[8], row[9]) for row in rows)
        print(f"worst flat setup {worst_setup:.1f} ps, worst flat hold {worst_hold:.1f} ps over {len(rows)} rows")
    print(f"rule: {criterion}")
    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"budget table: {'FAIL' if misses else 'PASS'} at {args.grade}, written to {args.output}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
