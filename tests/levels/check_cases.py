import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
GROUPS = ("mac", "iq", "hub", "sym", "cap")
DIRECTIONS = ("input", "output")
LANE = "u_lane0"
BUDGETS_1000 = {"mac": (560, 490), "iq": (200, 640), "hub": (320, 160), "sym": (240, 240), "cap": (710, 640)}


def report(path, slack_ps, start="start", end="end"):
    path.parent.mkdir(parents=True, exist_ok=True)
    check = {"startpoint": start, "endpoint": end, "slack": slack_ps * 1e-12,
             "source_path": [{"instance": "", "pin": start}, {"instance": f"{LANE}/reg", "pin": end}]}
    path.write_text(json.dumps({"checks": [check]}))


def budget_case(folder, period=1000, budgets_written=True, difference=30.0, flat_hold=20.0, flat_period=None):
    """Lane and flat sessions of one lane in which every row has a 30 ps difference, except the cap inputs, which
    take the given difference and flat hold."""
    for corner in ("ss", "ff"):
        lane = folder / "lane" / corner
        lane.mkdir(parents=True)
        if budgets_written:
            lines = [f"period\t{period:.6f}"]
            lines += [f"{group}\t{direction}\t{delay:.1f}" for group, delays in BUDGETS_1000.items()
                      for direction, delay in zip(DIRECTIONS, delays)]
            (lane / "budgets.tsv").write_text("\n".join(lines) + "\n")
        for group in GROUPS:
            for direction in DIRECTIONS:
                report(lane / f"{group}.{direction}.max.json", 50.0)
                report(lane / f"{group}.{direction}.min.json", 20.0)
    for corner in ("ss", "ff"):
        session = folder / "flat" / f"func_{corner}"
        session.mkdir(parents=True)
        (session / "summary.txt").write_text(f"mode func\ncorner {corner.upper()}\nperiod {flat_period or period}\n")
        boundary = session / "boundary"
        for group in GROUPS:
            for direction in DIRECTIONS:
                cap_input = (group, direction) == ("cap", "input")
                report(boundary / f"{LANE}.{group}.{direction}.max.json", 50.0 + (difference if cap_input else 30.0))
                report(boundary / f"{LANE}.{group}.{direction}.min.json", flat_hold if cap_input else 20.0)


def budget_table(folder, grade, period):
    return [sys.executable, str(ROOT / "scripts/budget_table.py"), "--grade", grade, "--period", str(period),
            "--lanes", LANE, "--lane-slow", str(folder / "lane/ss"), "--lane-fast", str(folder / "lane/ff"),
            "--flat-slow", str(folder / "flat/func_ss"), "--flat-fast", str(folder / "flat/func_ff"),
            "--output", str(folder / "budget_table.rst")]


def flat_case(folder, period):
    """One func session at SS of one lane that meets timing, with core_clk at the given period."""
    session = folder / "func_ss"
    session.mkdir(parents=True)
    summary = {"mode": "func", "corner": "SS", "period": period, "setup_wns": 40.0, "setup_tns": 0.0,
               "hold_wns": 8.0, "hold_tns": 0.0}
    (session / "summary.txt").write_text("".join(f"{key} {value}\n" for key, value in summary.items()))
    (session / "unconstrained.txt").write_text("")
    for delay, slack in (("max", 40.0), ("min", 8.0)):
        report(session / f"worst.{delay}.json", slack)
        for kind in ("inside", "all"):
            report(session / "boundary" / f"{LANE}.{kind}.any.{delay}.json", slack)


def flat_timing(folder, period):
    return [sys.executable, str(ROOT / "scripts/flat_timing.py"), "--lanes", LANE, "--period", str(period),
            "--report", str(folder / "flat_timing.txt"), str(folder / "func_ss")]


# case, how to build it, command, whether it must pass, and the text that its failure must show
CASES = [
    ("difference 30 ps at 1000", lambda d: budget_case(d), lambda d: budget_table(d, "1000", 1000), True, None),
    ("difference 9 ps at 1000", lambda d: budget_case(d, difference=9.0), lambda d: budget_table(d, "1000", 1000),
     False, "cap inputs: difference 9.00 ps, under 10 ps"),
    ("difference 9 ps at 1200", lambda d: budget_case(d, period=833, difference=9.0),
     lambda d: budget_table(d, "1200", 833), True, None),
    ("difference -1 ps at 1200", lambda d: budget_case(d, period=833, difference=-1.0),
     lambda d: budget_table(d, "1200", 833), False, "cap inputs: difference -1.00 ps, under 0 ps"),
    ("flat hold -1 ps at 1200", lambda d: budget_case(d, period=833, flat_hold=-1.0),
     lambda d: budget_table(d, "1200", 833), False, "cap inputs: flat hold at SS -1.0 ps"),
    ("no budgets written", lambda d: budget_case(d, budgets_written=False), lambda d: budget_table(d, "1000", 1000),
     False, "budgets.tsv is missing"),
    ("budgets of 1000 ps read at 1200", lambda d: budget_case(d), lambda d: budget_table(d, "1200", 833), False,
     "the lane was timed at 1000 ps, not the grade's 833 ps"),
    ("lane at 833 ps and array at 1000 ps", lambda d: budget_case(d, period=833, flat_period=1000),
     lambda d: budget_table(d, "1200", 833), False, "the array was timed at 1000 ps, not the grade's 833 ps"),
    ("flat session at 833 ps", lambda d: flat_case(d, 833), lambda d: flat_timing(d, 833), True, None),
    ("flat session of 1000 ps read at 1200", lambda d: flat_case(d, 1000), lambda d: flat_timing(d, 833), False,
     "core_clk timed at 1000 ps, not the grade's 833 ps"),
]


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as temporary:
        for index, (name, build, command, passes, message) in enumerate(CASES):
            folder = pathlib.Path(temporary) / str(index)
            build(folder)
            result = subprocess.run(command(folder), capture_output=True, text=True)
            expected = result.returncode == (0 if passes else 1) and (message is None or message in result.stdout)
            print(f"{'pass' if expected else 'FAIL'}  {name}: exit {result.returncode}, "
                  f"{'must pass' if passes else 'must fail'}")
            if not expected:
                wrong += 1
                print(result.stdout + result.stderr)
    print(f"level check cases: {'FAIL' if wrong else 'PASS'}, {len(CASES) - wrong} of {len(CASES)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
