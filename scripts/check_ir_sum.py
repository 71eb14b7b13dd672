"""Adds the tile's and the top's static drop on each rail from their sign-off reports."""

import json
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"FAIL  {path}: no ir check in the report")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise SystemExit(f"FAIL  {path}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise SystemExit(f"FAIL  {path}: no drop for {', '.join(missing)}")
    return report.get("name", path), drops


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_ir_sum.py TILE_REPORT TOP_REPORT")
    tile_name, tile = rail_drops(sys.argv[1])
    top_name, top = rail_drops(sys.argv[2])
    failures = 0
    for rail in RAILS:
        total = tile[rail] + top[rail]
        ok = total <= LIMIT_PCT
        failures += not ok
        print(f"{'ok   ' if ok else 'FAIL '} {rail}: {tile_name} {tile[rail]:.2f}% + {top_name} {top[rail]:.2f}% "
              f"= {total:.2f}% (at most {LIMIT_PCT}%)")
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
