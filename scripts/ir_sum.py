#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sum.py  Static IR drop of lane and top added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Miss(Exception):
    pass


def worst_drops(path, top):
    """Worst drop in percent per rail, from the ir check of one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Miss(f"{path}: not JSON ({error})")

    if report.get("top") != top:
        raise Miss(f"{path}: a report of {report.get('top')!r}, not of {top}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Miss(f"{path}: no ir check in the run")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Miss(f"{path}: {name} has no figure ({item.get('status')}: {item.get('text')})")
        drops[rail] = float(match.group(1))

    for rail in RAILS:
        if rail not in drops:
            errors = [f"{item.get('name')}: {item.get('text')}" for item in check.get("items", [])
                      if item.get("status") == "error"]
            raise Miss(f"{path}: no drop/{rail} item" + (f" ({'; '.join(errors)})" if errors else ""))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of lane and top per rail.")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--lane", default=os.path.join(root, "build/signoff/mvs_lane/report.json"))
    parser.add_argument("--top", default=os.path.join(root, "build/signoff/mvs_top/report.json"))
    arguments = parser.parse_args()

    try:
        lane = worst_drops(arguments.lane, "mvs_lane")
        top = worst_drops(arguments.top, "mvs_top")
    except Miss as miss:
        print(f"ir_sum: FAIL, {miss}")
        return 1

    # The worst point of the top need not lie at a lane, so the sum is an upper bound.
    failed = False
    for rail in RAILS:
        total = lane[rail] + top[rail]
        verdict = "" if total <= LIMIT_PCT else ", FAIL"
        failed |= total > LIMIT_PCT
        print(f"ir_sum {rail}: lane {lane[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% "
              f"(limit {LIMIT_PCT:g}%){verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
