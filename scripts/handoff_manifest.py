import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path


def git(*words):
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", *words], capture_output=True, text=True, env=environment)
    if result.returncode:
        raise SystemExit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--grade", action="append", required=True, metavar="'GRADE SETTINGS'",
                        help="a grade and the environment that its sessions ran with")
    parser.add_argument("files", nargs="+", metavar="GRADE:NAME=SOURCE")
    args = parser.parse_args()

    grades = {}
    for entry in args.grade:
        grade, _, settings = entry.partition(" ")
        if not grade or not settings.strip():
            raise SystemExit(f"handoff: --grade {entry} names no settings")
        grades[grade] = settings.strip()

    out = Path(args.out)
    rows = []
    for entry in args.files:
        grade, _, entry_file = entry.partition(":")
        name, _, source = entry_file.partition("=")
        if not name or not source:
            raise SystemExit(f"handoff: {entry} is not GRADE:NAME=SOURCE")
        if grade not in grades and grade != "both":
            raise SystemExit(f"handoff: {name} is of grade {grade}, which is neither both nor one of {list(grades)}")
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            raise SystemExit(f"handoff: {source} is missing or empty")
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((digest(target), target.stat().st_size, grade, name, source))

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line]
    state = "clean" if not changes else f"{len(changes)} paths changed or new"

    lines = [
        f"commit    {commit}",
        f"tree      {state}",
    ]
    lines += [f"          {change}" for change in changes]
    lines += [
        f"lane run  {args.lane_run}",
        f"top run   {args.top_run}",
    ]
    lines += [f"grade     {grade}  {settings}" for grade, settings in grades.items()]
    lines += [
        f"written   {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
        "",
    ]
    width = max(len(name) for _, _, _, name, _ in rows)
    lines.append(f"{'sha256':64}  {'bytes':>10}  {'grade':5}  {'file':{width}}  from")
    lines += [f"{sha}  {size:10d}  {grade:5}  {name:{width}}  {source}" for sha, size, grade, name, source in rows]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {out}, commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
