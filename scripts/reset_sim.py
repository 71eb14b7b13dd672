import argparse
import pathlib
import subprocess
import sys

SEQUENCES = ("both", "core", "fab")
TIME_LIMIT = 600

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--work", default="build/reset_sim")
args = parser.parse_args()

rtl = pathlib.Path(args.rtl)
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
image = work / "engine.vvp"


def verdict(passed):
    print("RESET SIM PASS" if passed else "RESET SIM FAIL")
    sys.exit(0 if passed else 1)


# COMPILE
sources = [rtl / "msm_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "msm_pkg.sv")
sources += [pathlib.Path("tb/fakeram_256x64.v"), pathlib.Path("tb/msm_reset_tb.sv")]
command = ["iverilog", "-g2012", "-o", str(image), "-s", "msm_reset_tb"] + [str(p) for p in sources]
print(" ".join(command[:6]), f"... ({len(sources)} files from {rtl})")
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
except (OSError, subprocess.TimeoutExpired) as error:
    print(f"iverilog did not run: {error}")
    verdict(False)
if result.returncode != 0 or not image.exists():
    print("\n".join(line for line in result.stderr.splitlines() if "error" in line.lower()))
    verdict(False)

# RESET SEQUENCES
# vvp ends with status 0 whatever the bench found, so only the bench's own PASS line counts,
# and any runtime error of the simulator fails the sequence.
passed = True
for sequence in SEQUENCES:
    command = ["vvp", "-n", str(image), f"+sequence={sequence}"]
    print(" ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"  vvp did not finish: {error}")
        passed = False
        continue
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    (work / f"{sequence}.log").write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("FAIL", "RESET SIM")) or "error" in line.lower():
            print("  " + line)
    clean = not any("error" in line.lower() for line in lines)
    if result.returncode != 0 or not clean or f"RESET SIM PASS {sequence}" not in lines:
        passed = False

verdict(passed)
