#!/usr/bin/env python3
import sys
from pathlib import Path

MACRO = "fakeram_256x64"
FLOOR_W = 3.0e-3

failed = False
for table in map(Path, sys.argv[1:]):
    if not table.is_file():
        print(f"FAIL  {table} is missing")
        failed = True
        continue
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        print(f"FAIL  {table} has no instance table header")
        failed = True
        continue
    macros = 0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            print(f"FAIL  {table}: unparsed line '{line}'")
            failed = True
            continue
        if fields[1] != MACRO:
            continue
        macros += 1
        watts = float(fields[5])
        ok = watts >= FLOOR_W
        failed |= not ok
        print(f"{'ok   ' if ok else 'FAIL '} {fields[0]} {watts * 1e3:.3f} mW")
    if macros == 0:
        print(f"FAIL  {table} lists no {MACRO}")
        failed = True

if len(sys.argv) < 2:
    print("FAIL  no power table given")
    failed = True
print("macro power: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
