import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\]")


def read_timing(path):
    if not path.is_file():
        raise SystemExit(f"handoff: {path} is missing")
    worst = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold"):
            worst[words[0]] = slack(words[1], path, number)
        elif len(words) == 4 and words[0] == "port":
            ports[words[1]] = (slack(words[2], path, number), slack(words[3], path, number))
        else:
            raise SystemExit(f"handoff: {path}:{number} can't be read: {line}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise SystemExit(f"handoff: {path} lacks the worst slacks or the ports")
    return worst, ports


def slack(word, path, number):
    if word == "INF":
        return math.inf
    try:
        return float(word)
    except ValueError:
        raise SystemExit(f"handoff: {path}:{number} has no slack in {word}")


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def read_constraints(path):
    if not path.is_file():
        raise SystemExit(f"handoff: {path} is missing")
    pins = set()
    lines = []
    for line in path.read_text().splitlines():
        pins.update(REFERENCE.findall(line))
        lines.append(REFERENCE.sub("-reference_pin REGISTER", line))
    return lines, pins


def compare(session, tolerance):
    committed, committed_ports = read_timing(session / "committed.txt")
    alone, alone_ports = read_timing(session / "standalone.txt")
    faults = []

    # worst slack of the whole level
    row = {}
    for check in ("setup", "hold"):
        row[check] = (committed[check], alone[check], difference(committed[check], alone[check]))
        if row[check][2] > tolerance:
            faults.append(f"worst {check} differs by {row[check][2]:.3f} ps")

    # worst slack through each port
    if set(committed_ports) != set(alone_ports):
        faults.append("the two sessions list different ports")
    port_gap = 0.0
    port_name = "-"
    for name in sorted(set(committed_ports) & set(alone_ports)):
        for index, check in enumerate(("setup", "hold")):
            gap = difference(committed_ports[name][index], alone_ports[name][index])
            if gap > port_gap:
                port_gap, port_name = gap, f"{name} ({check})"
    row["port"] = (port_gap, port_name)
    if port_gap > tolerance:
        faults.append(f"{port_name} differs by {port_gap:.3f} ps")

    # the constraints that each session holds, the budgets' reference register aside
    committed_lines, committed_pins = read_constraints(session / "committed.txt.constraints")
    alone_lines, alone_pins = read_constraints(session / "standalone.txt.constraints")
    committed_count, alone_count = Counter(committed_lines), Counter(alone_lines)
    unmatched = sum(((committed_count - alone_count) + (alone_count - committed_count)).values())
    row["constraints"] = unmatched
    row["pins"] = (committed_pins, alone_pins)
    if unmatched:
        faults.append(f"{unmatched} constraints differ")
    if not committed_pins or committed_pins != alone_pins:
        faults.append("the port budgets count from other registers")
    return row, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+", help="GRADE/LEVEL/MODE_CORNER folders")
    args = parser.parse_args()

    lines = [
        f"{'grade':5} {'level':9} {'mode':6} {'corner':6} {'setup committed':>15} {'stand-alone':>11} {'diff':>6} "
        f"{'hold committed':>14} {'stand-alone':>11} {'diff':>6} {'port diff':>9} {'constraints':>11}  register",
    ]
    failed = []
    grades = {}
    for folder in args.sessions:
        session = Path(folder)
        grade = session.parent.parent.name
        level = session.parent.name
        mode, corner = session.name.split("_")
        row, faults = compare(session, args.tolerance)
        setup, hold = row["setup"], row["hold"]
        committed_pins, alone_pins = row["pins"]
        register = "same" if committed_pins == alone_pins else "other"
        lines.append(
            f"{grade:5} {level:9} {mode:6} {corner.upper():6} {setup[0]:15.3f} {setup[1]:11.3f} {setup[2]:6.3f} "
            f"{hold[0]:14.3f} {hold[1]:11.3f} {hold[2]:6.3f} {row['port'][0]:9.3f} "
            f"{'same' if not row['constraints'] else str(row['constraints']) + ' differ':>11}  {register}")
        failed += [f"{grade} {level} {mode} {corner.upper()}: {fault}" for fault in faults]
        grades[grade] = grades.get(grade, 0) + len(faults)

    lines.append("")
    lines.append(f"Slack in ps, with a limit of {args.tolerance} ps on every difference.")
    lines.append("")
    lines += [f"grade {grade}: {'FAIL' if count else 'PASS'}" for grade, count in grades.items()]
    if failed:
        lines += ["", "FAIL"] + failed
    else:
        lines += ["", "PASS"]
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
