import argparse
import pathlib
import subprocess
import sys

TILE_MACROS = 24
BANKS_PER_TILE = 6
TIME_LIMIT = 600

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default="tests/cases/bist_faults.txt")
parser.add_argument("--work", default="build/bist_fault_sim")
parser.add_argument("--threads", default="4")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
binary = work / "obj" / "msm_bist_fault_tb"


def verdict(passed):
    print("BIST FAULT SIM PASS" if passed else "BIST FAULT SIM FAIL")
    sys.exit(0 if passed else 1)


def macro_path(macro):
    if macro < TILE_MACROS:
        tile, bank = divmod(macro, BANKS_PER_TILE)
        return f"msm_bist_fault_tb.dut.u_tile{tile}.u_access.g_bank[{bank}].u_bank.u_ram"
    return f"msm_bist_fault_tb.dut.u_station.u_staging.g_bank[{macro - TILE_MACROS}].u_bank.u_ram"


# BUILD
# The stuck-cell copy of the macro model replaces the plain one, and the binary is rebuilt
# whenever a source is newer.
rtl = pathlib.Path("rtl")
sources = [rtl / "msm_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "msm_pkg.sv")
sources += [pathlib.Path("tb/fakeram_256x64_stuck.sv"), pathlib.Path("tb/msm_bist_fault_tb.sv")]
if not binary.exists() or any(p.stat().st_mtime > binary.stat().st_mtime for p in sources):
    command = ["verilator", "--binary", "--timing", "-j", args.threads, "-Wno-fatal",
               "--top-module", "msm_bist_fault_tb", "-Mdir", str(work / "obj"), "-o", binary.name]
    command += [str(p) for p in sources]
    print(" ".join(command[:10]), f"... ({len(sources)} files)")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"verilator did not run: {error}")
        verdict(False)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        print("\n".join(line for line in result.stderr.splitlines() if "rror" in line)[:4000])
        verdict(False)

# RUNS
# Columns: run, planted macro, address, bit and value, then the expected macro, address and bit.
# A dash in the macro columns means a clean run.
try:
    rows = [line.split() for line in open(args.cases) if line.strip() and not line.startswith("#")]
except OSError as error:
    print(f"no cases: {error}")
    verdict(False)
if not rows or any(len(row) != 8 for row in rows):
    print(f"{args.cases}: every row needs eight columns")
    verdict(False)

passed = True
for name, macro, address, bit, value, expect_macro, expect_address, expect_bit in rows:
    command = [str(binary)]
    planted = macro != "-"
    if planted:
        command += [f"+stuck_macro={macro_path(int(macro))}", f"+stuck_addr={address}",
                    f"+stuck_bit={bit}", f"+stuck_value={value}"]
    if expect_macro != "-":
        command += [f"+expect_macro={expect_macro}", f"+expect_addr={expect_address}",
                    f"+expect_bit={expect_bit}"]
    print(" ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {name}: the bench did not finish ({error})")
        passed = False
        continue
    lines = result.stdout.splitlines()
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    for line in lines:
        if line.startswith(("stuck-at", "STATUS", "FAIL")):
            print("  " + line)
    plants = sum(line.startswith("stuck-at") for line in lines)
    if result.returncode == 0 and "BIST FAULT PASS" in lines and plants == int(planted):
        print(f"PASS {name}")
    else:
        print(f"FAIL {name}")
        passed = False

verdict(passed)
