#!/usr/bin/env python3
"""Verdict and IR drop of a level's sign-off run, for its hand-off.

usage: signed.py verdict REPORT DATABASE LAYOUT OUT
       signed.py ir REPORT OUT

A verdict is written only while every build file that the run read is unchanged since, and the
run read the given database and layout. PASS, OPEN and FAIL are recorded as they stand, since a
revision that is not signed off still ships from its best database.
"""
import hashlib
import json
import re
import sys
from pathlib import Path

WHOLE_RUN = ("PASS", "OPEN", "FAIL")
IR_FIELDS = ("Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
             "Percentage drop")


def fail(message):
    sys.exit(f"handoff: {message}")


def load(report):
    path = Path(report)
    if not path.is_file():
        fail(f"no sign-off report {report}")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"sign-off report {report} does not read: {error}")
    for key in ("name", "verdict", "checks", "inputs"):
        if key not in data:
            fail(f"sign-off report {report} has no '{key}'")
    return data


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict(report, database, layout, out):
    data = load(report)
    if data["verdict"] not in WHOLE_RUN:
        fail(f"{report} records SIGNOFF {data['verdict']}, not a whole run")
    built = {name: value for name, value in data["inputs"].items() if name.startswith("build/")}
    for needed in (database, layout):
        if needed not in built:
            fail(f"the sign-off run in {Path(report).parent} did not read {needed}")
    for name, value in sorted(built.items()):
        if not Path(name).is_file():
            fail(f"{name}, read by the sign-off run in {Path(report).parent}, is gone")
        if digest(name) != value:
            fail(f"{name} has changed since the sign-off run in {Path(report).parent}; run it again")

    checks = data["checks"]
    counts = {}
    for check in checks.values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    lines = [f"SIGNOFF {data['verdict']} {data['name']} (signoff {data.get('version', '?')})",
             ", ".join(f"{count} {status}" for status, count in sorted(counts.items())),
             f"run: {Path(report).parent}",
             f"database: {database} (sha256 {built[database]})",
             f"layout: {layout} (sha256 {built[layout]})",
             f"{len(built)} build files read by the run, all unchanged since",
             ""]
    for name, check in checks.items():
        lines.append(f"{name:14s} {check['status']}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(lines[0])


def ir(report, out):
    data = load(report)
    check = data["checks"].get("ir")
    if check is None:
        fail(f"{report} has no ir check")
    items = [item for item in check.get("items", []) if item["name"].startswith("drop/")]
    if not items:
        fail(f"{report} has no drop items in its ir check")
    lines = [f"Static IR drop of {data['top']}, from the sign-off run in {Path(report).parent} "
             f"(SIGNOFF {data['verdict']}), check ir: {check['status']}", ""]
    for item in items:
        lines.append(f"{item['name'][5:]:4s} {item['status']:5s} {item['text']}")
    lines += [f"note: {note}" for note in check.get("notes", [])]
    for item in items:
        net = item["name"][5:]
        log = Path(report).parent / "ir" / f"{net}.log"
        if not log.is_file():
            fail(f"no IR log {log}")
        found = {}
        for line in log.read_text().splitlines():
            match = re.match(r"^(.+?)\s*:\s*(\S.*)$", line)
            if match and match.group(1).strip() in IR_FIELDS:
                found.setdefault(match.group(1).strip(), match.group(2).strip())
        missing = [field for field in IR_FIELDS if field not in found]
        if missing:
            fail(f"{log} lacks {', '.join(missing)}")
        lines += ["", f"{net} ({log.name})"]
        lines += [f"  {field:18s} {found[field]}" for field in IR_FIELDS]
    Path(out).write_text("\n".join(lines) + "\n")
    print(lines[0])


def main(argv):
    if len(argv) == 6 and argv[1] == "verdict":
        verdict(*argv[2:])
    elif len(argv) == 4 and argv[1] == "ir":
        ir(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
