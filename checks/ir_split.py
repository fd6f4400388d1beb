#!/usr/bin/env python3
"""Static IR drop of the top and its partitions added up, against the limit per rail."""
import argparse
import json
import os
import sys


def level_drop(path):
    """The level's worst static drop in percent from a sign-off report, or a reason why not."""
    if not os.path.isfile(path):
        return None, f"no report {path}"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} unreadable ({error})"
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        return None, f"{path} has no ir check"
    # A check's figure is a record with its value, the report's a bare number
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        return None, f"{path} has no figure ir_drop_pct (ir check {check.get('status', 'without status')})"
    return float(figure), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's report.json")
    parser.add_argument("--block", action="append", required=True, help="NAME=report.json of a partition")
    parser.add_argument("--limit", type=float, required=True, help="drop per rail, percent of the supply")
    parser.add_argument("--share", type=float, required=True, help="each level's allocation, percent")
    args = parser.parse_args()

    failed = False
    top, reason = level_drop(args.top)
    if reason:
        print(f"FAIL top: IR drop not available, {reason}")
        failed = True
    else:
        print(f"     top: {top:.2f}% (allocation {args.share:.1f}%)")

    worst = None
    for entry in args.block:
        name, _, path = entry.partition("=")
        drop, reason = level_drop(path)
        if reason:
            print(f"FAIL {name}: IR drop not available, {reason}")
            failed = True
            continue
        print(f"     {name}: {drop:.2f}% (allocation {args.share:.1f}%)")
        if worst is None or drop > worst[1]:
            worst = (name, drop)

    if failed:
        print("ir_split: FAIL")
        sys.exit(1)

    # Each level's figure is its worst rail, so the sum bounds the drop of either rail
    total = top + worst[1]
    text = f"top and {worst[0]} add up to {total:.2f}%, limit {args.limit:.1f}% per rail"
    if total > args.limit:
        print(f"FAIL {text}")
        print("ir_split: FAIL")
        sys.exit(1)
    print(f"ok   {text}")
    print("ir_split: pass")


if __name__ == "__main__":
    main()
