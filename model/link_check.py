import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / 'model' / 'link_credit.m'
BUILD = ROOT / 'build' / 'model'

# CONFIGURATIONS
# The model as written, with the machine reset together after a fault, must pass. With GUARDED false a
# chip reset on its own must let a word into the wrong frame. That run uses one thread, so that the
# breadth-first search of the verifier returns a shortest trace.
CASES = (
    ('guarded', True, None),
    ('unguarded', False, 'word written without its reservation'),
)


class CheckError(Exception):
    pass


def verify(name, guarded, expected):
    text = MODEL.read_text()
    if 'GUARDED: true;' not in text:
        raise CheckError('link_credit.m has no GUARDED: true constant')
    source = BUILD / f'link_credit_{name}.m'
    source.write_text(text if guarded else text.replace('GUARDED: true;', 'GUARDED: false;'))
    verifier = BUILD / f'link_credit_{name}'
    threads = ['--threads', '1'] if expected else []
    commands = [['rumur', '--deadlock-detection', 'stuck', *threads, '--output', f'{verifier}.c', str(source)],
                ['cc', '-O2', '-mcx16', '-o', str(verifier), f'{verifier}.c', '-lpthread']]
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            raise CheckError(f'{command[0]} failed: {result.stderr.strip()[-400:]}')
    started = time.time()
    result = subprocess.run([str(verifier)], capture_output=True, text=True)
    seconds = time.time() - started
    output = result.stdout + result.stderr
    (BUILD / f'link_credit_{name}.log').write_text(output)
    states = re.search(r'(\d+) states, \d+ rules fired', output)
    states = int(states.group(1)) if states else 0
    failed = re.search(r'Assertion failed: [^:]*:[^:]*: (.*)', output)
    if expected is None:
        if result.returncode or 'No error found' not in output:
            reason = failed.group(1) if failed else 'see ' + str(BUILD / f'link_credit_{name}.log')
            raise CheckError(f'verifier reports an error ({reason})')
        return f'no error, {states} states, {seconds:.2f} s'
    if not failed or failed.group(1).strip() != expected:
        raise CheckError(f'expected the assertion "{expected}", got {failed.group(1) if failed else "none"}')
    steps = len(re.findall(r'^Rule .* fired', output, re.MULTILINE))
    return f'fails as expected ("{expected}") after {steps} steps, {seconds:.2f} s'


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    failures = 0
    for tool in ('rumur', 'cc'):
        if shutil.which(tool) is None:
            print(f'FAIL  {tool} is not installed')
            return 1
    for name, guarded, expected in CASES:
        try:
            print(f'pass  {name}: {verify(name, guarded, expected)}')
        except CheckError as error:
            failures += 1
            print(f'FAIL  {name}: {error}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
