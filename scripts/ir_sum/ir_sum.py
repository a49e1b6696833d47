#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py
# Sum of the two levels' static drop, per rail
# ----------------------------------------------------------------------
# The specification shares the static drop out as 1.0% in the tile and
# 2.0% at the top, 3% per rail in all. Each level's drop is read from its
# sign-off report (report.json, check "ir", items "drop/RAIL"), and the
# worst drop of each rail in the tile is added to the top's. Anything
# that cannot be read fails the check.
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
ITEM_TEXT = re.compile(r"^(?P<pct>[0-9.]+(?:[eE][-+]?[0-9]+)?) % \(at most [0-9.]+\), (?P<rest>.*)$")


def rail_drops(path):
    """Worst static drop of each rail in percent, from one sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("%s: no ir check" % path)
    if check.get("status") not in ("pass", "fail"):
        raise ValueError("%s: ir check has status %r" % (path, check.get("status")))
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError("%s: unread ir item %s: %r" % (path, name, item.get("text")))
        drops[name[len("drop/"):]] = float(match.group("pct"))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError("%s: no drop for %s" % (path, ", ".join(missing)))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    try:
        tile = rail_drops(args.tile)
        top = rail_drops(args.top)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print("IR SUM: FAIL, %s" % error)
        return 1

    failures = 0
    for rail in RAILS:
        total = tile[rail] + top[rail]
        ok = total <= LIMIT_PCT
        failures += not ok
        print("%s %s: tile %.3f%% + top %.3f%% = %.3f%%, limit %.1f%%"
              % ("PASS" if ok else "FAIL", rail, tile[rail], top[rail], total, LIMIT_PCT))
    print("IR SUM: %s" % ("PASS" if failures == 0 else "FAIL, %d of %d rails over the limit" % (failures, len(RAILS))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
