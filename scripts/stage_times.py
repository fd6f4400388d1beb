#!/usr/bin/env python3
"""Wall time of each stage of a build, from its stage files' modification times."""
import argparse
import datetime
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build", type=pathlib.Path)
parser.add_argument("--start", type=float, required=True, help="the run's start, seconds since the epoch")
args = parser.parse_args()

levels = sorted(path for path in (args.build / "flow").glob("vhm_*") if path.is_dir())
if not levels:
    sys.exit(f"no level folder under {args.build / 'flow'}")

# Stages of one level run one after another, so each takes from the previous one's end
print(f"{'level':10} {'stage':22} {'ended (UTC)':10} {'minutes':>8}")
for level in levels:
    stamps = sorted((path.stat().st_mtime, path.stem) for path in level.glob("*.done"))
    report = args.build / "signoff" / level.name / "report.json"
    if report.exists():
        stamps.append((report.stat().st_mtime, "signoff"))
    stamps = sorted(stamp for stamp in stamps if stamp[0] >= args.start)
    if not stamps:
        sys.exit(f"{level.name}: no stage ended after the start")
    previous = args.start
    for mtime, stage in stamps:
        ended = datetime.datetime.fromtimestamp(mtime, datetime.timezone.utc).strftime("%H:%M:%S")
        print(f"{level.name:10} {stage:22} {ended:10} {(mtime - previous) / 60:8.1f}")
        previous = mtime
