import argparse
import json
import math
import pathlib
import re
import sys

SUMMARY_KEYS = ("mode", "corner", "period", "setup_wns", "setup_tns", "hold_wns", "hold_tns")


class Miss(Exception):
    pass


def read_summary(session):
    path = session / "summary.txt"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match:
            raise Miss(f"{path}: unreadable line '{line}'")
        values[match[1]] = match[2]
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise Miss(f"{path} lacks {', '.join(missing)}")
    for key in SUMMARY_KEYS[2:]:
        try:
            number = float(values[key])
        except ValueError:
            raise Miss(f"{path}: {key} is '{values[key]}', not a number")
        # the timer gives a huge slack where no path is timed at all
        if not math.isfinite(number) or (key.endswith("wns") and abs(number) > 1e6):
            raise Miss(f"{path}: {key} is {values[key]}, so no path was timed")
        values[key] = number
    return values


def read_paths(path):
    """Checks of a report_checks JSON file, as (slack ps, startpoint, endpoint, levels crossed)."""
    if not path.is_file():
        raise Miss(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as fault:
        raise Miss(f"{path}: unreadable report ({fault})")
    paths = []
    for check in checks:
        try:
            points = check["source_path"]
            slack = check["slack"] * 1e12
            start, end = check["startpoint"], check["endpoint"]
        except KeyError as fault:
            raise Miss(f"{path}: a path lacks {fault}")
        levels = []
        for point in points:
            name = point.get("instance") or ""
            level = name.split("/")[0] if "/" in name else "top"
            if not levels or levels[-1] != level:
                levels.append(level)
        paths.append((slack, start, end, levels))
    # one path for each path group, the worst first
    return sorted(paths, key=lambda path: path[0])


def describe(path):
    slack, start, end, levels = path
    return f"{slack:8.1f}  {start} -> {end}  ({' > '.join(levels)})"


def session_report(session, lanes, period, out):
    summary = read_summary(session)
    misses = []
    label = f"{summary['mode']} {summary['corner']}"
    # a session read with another grade's settings times the layouts against the wrong period and port delays
    if summary["mode"] == "func" and abs(summary["period"] - period) > 0.5:
        misses.append(f"{label}: core_clk timed at {summary['period']:g} ps, not the grade's {period:g} ps")
    for side in ("setup", "hold"):
        if summary[f"{side}_wns"] < 0:
            misses.append(f"{label}: {side} WNS {summary[side + '_wns']:.1f} ps, TNS {summary[side + '_tns']:.1f} ps")

    unconstrained = session / "unconstrained.txt"
    if not unconstrained.is_file():
        raise Miss(f"{unconstrained} is missing")
    text = unconstrained.read_text().strip()
    if text:
        misses.append(f"{label}: unconstrained endpoints\n{text}")

    print(f"\n{label}: period {summary['period']:g} ps, setup WNS {summary['setup_wns']:.1f} ps "
          f"(TNS {summary['setup_tns']:.1f}), hold WNS {summary['hold_wns']:.1f} ps (TNS {summary['hold_tns']:.1f})",
          file=out)
    for side, delay in (("setup", "max"), ("hold", "min")):
        print(f"  worst {side} path of each group", file=out)
        worst = read_paths(session / f"worst.{delay}.json")
        if not worst:
            raise Miss(f"{session}: no {side} path is timed")
        for path in worst:
            print(f"    {describe(path)}", file=out)
        for kind, title in (("inside", "ending inside"), ("all", "through the pins of")):
            print(f"  worst {side} path {title} each lane", file=out)
            for lane in lanes:
                paths = read_paths(session / "boundary" / f"{lane}.{kind}.any.{delay}.json")
                if not paths:
                    raise Miss(f"{session}: no {side} path {title} {lane}")
                print(f"    {lane:8s} {describe(paths[0])}", file=out)
    return summary, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", required=True, help="lane instances, space separated")
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the grade in ps")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("sessions", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    lanes = args.lanes.split()

    misses = []
    rows = []
    with args.report.open("w") as out:
        for session in args.sessions:
            try:
                summary, found = session_report(session, lanes, args.period, out)
            except Miss as fault:
                misses.append(str(fault))
                continue
            rows.append(summary)
            misses.extend(found)
        print("\nmode   corner  period  setup WNS  setup TNS   hold WNS   hold TNS", file=out)
        for row in rows:
            print(f"{row['mode']:6s} {row['corner']:6s} {row['period']:7g} {row['setup_wns']:10.1f} "
                  f"{row['setup_tns']:10.1f} {row['hold_wns']:10.1f} {row['hold_tns']:10.1f}", file=out)
        for miss in misses:
            print(f"FAIL  {miss}", file=out)
        verdict = "FAIL" if misses else "PASS"
        print(f"flat timing: {verdict} at core_clk {args.period:g} ps, {len(rows)} of {len(args.sessions)} sessions "
              f"read", file=out)
    print(args.report.read_text().strip())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
