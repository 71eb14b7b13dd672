import re
import sys
import time
from pathlib import Path

import numpy as np

import msm_math
import program
import vectors
from isa import ENTRY_END_PHASE, FRAME_WORDS, decode
from machine import CheckError, Machine, phase_times

ROOT = Path(__file__).resolve().parent.parent
BUDGET = 40000


def rom_file_words(path):
    words = {}
    for match in re.finditer(r"10'd(\d+): entry = 132'h([0-9a-f]+);", path.read_text()):
        words[int(match.group(1))] = int(match.group(2), 16)
    return [words[a] for a in sorted(words)]


def bricks(grid, torus):
    out = {}
    for k in range(torus[2]):
        for j in range(torus[1]):
            for i in range(torus[0]):
                out[(i, j, k)] = grid[16 * k:16 * k + 16, 16 * j:16 * j + 16, 16 * i:16 * i + 16]
    return out


def check_solve(rom, torus, charges, coefs, levels, machine=None):
    machine = machine or Machine(rom, torus)
    result = machine.solve(bricks(charges, torus), coefs, levels)
    expected = bricks(msm_math.solve(charges, coefs, levels), torus)
    bad = [node for node in result if not np.array_equal(result[node], expected[node])]
    if bad:
        raise CheckError(f'potentials differ from the reference on nodes {bad}')
    return machine


def main():
    failures = []
    started = time.time()

    def run(label, action):
        try:
            action()
            print(f'pass  {label}')
        except CheckError as error:
            failures.append(label)
            print(f'FAIL  {label}: {error}')

    # PROGRAM
    phases = program.build()
    rom = program.program_words(phases)
    words = [word for word, _, _ in rom]

    def rom_current():
        if rom_file_words(ROOT / 'rtl' / 'msm_program.sv') != words:
            raise CheckError('rtl/msm_program.sv differs from the generated program (run model/program.py)')

    run(f'program rom ({len(rom)} entries, {len(phases)} phases)', rom_current)

    # RANDOM SOLVES
    rng = np.random.default_rng(7)
    records = {}
    for torus in ((1, 1, 1), (2, 1, 1), (1, 2, 2)):
        for levels in (3, 2, 1):
            size = (16 * torus[2], 16 * torus[1], 16 * torus[0])
            charges = rng.integers(-(1 << 24), 1 << 24, size, endpoint=True)
            coefs = vectors.random_coefs(rng)

            def solve_once(torus=torus, levels=levels, charges=charges, coefs=coefs):
                machine = check_solve(rom, torus, charges, coefs, levels)
                records[(torus, levels)] = machine.records

            run(f'levels {levels} on a {"x".join(map(str, torus))} torus', solve_once)

    # BACK-TO-BACK AND SATURATION
    def back_to_back():
        machine = None
        for levels in (3, 1, 2, 3):
            charges = rng.integers(-(1 << 24), 1 << 24, (16, 16, 16), endpoint=True)
            machine = check_solve(rom, (1, 1, 1), charges, vectors.random_coefs(rng), levels, machine)

    run('back-to-back solves on one machine', back_to_back)

    def saturation():
        charges = rng.choice([-(1 << 31), (1 << 31) - 1], (16, 16, 16))
        coefs = [[-32768, 32767, 32767, 32767, -32768]] * 3
        check_solve(rom, (1, 1, 1), charges, coefs, 3)

    run('saturating data and out-of-range coefficients', saturation)

    # NODE VIEW OF THE REFERENCE
    def node_view():
        charges = rng.integers(-(1 << 24), 1 << 24, (48, 48, 48), endpoint=True)
        coefs = vectors.random_coefs(rng)
        whole = msm_math.solve(charges, coefs, 3)
        block = [[[charges[16 * k:16 * k + 16, 16 * j:16 * j + 16, 16 * i:16 * i + 16] for i in range(3)]
                  for j in range(3)] for k in range(3)]
        centre = msm_math.solve_node(msm_math.block_neighbours(block), coefs, 3)
        if not np.array_equal(centre, whole[16:32, 16:32, 16:32]):
            raise CheckError('node view differs from the periodic solve')

    run('reference from neighbour bricks', node_view)

    # TEST CASES
    for name, (charges, coefs, levels) in vectors.all_cases():
        def case(name=name, charges=charges, coefs=coefs, levels=levels):
            directory = ROOT / 'tests' / 'cases' / name
            expected = msm_math.grid_to_words(msm_math.solve(charges, coefs, levels))
            try:
                lines = (directory / 'potentials.hex').read_text().split()
                stored = [int(line, 16) for line in lines]
                charges_stored = [int(line, 16) for line in (directory / 'charges.hex').read_text().split()]
            except OSError as error:
                raise CheckError(f'missing case file ({error})')
            if stored != [int(w) for w in expected] or charges_stored != [int(w) for w in
                                                                            msm_math.grid_to_words(charges)]:
                raise CheckError('case files differ from the model (run model/vectors.py)')
            check_solve(rom, (1, 1, 1), charges, coefs, levels)

        run(f'case {name}', case)

    # LOAD THRESHOLDS
    # Every END_PHASE that raises the load words a phase waits for is lowered by one word in turn; the
    # rule checks must then refuse the program at some level count, or the raise was not needed.
    def lowered(address):
        changed = list(rom)
        word, meta, name = changed[address]
        changed[address] = (word - 1, meta, name)
        return changed

    raises = []
    carried = 0
    for address, (word, _, _) in enumerate(rom):
        fields = decode(word)
        if fields['kind'] == ENTRY_END_PHASE and fields['load_words'] > carried:
            raises.append(address)
            carried = fields['load_words']
    ends = [address for address, (word, _, _) in enumerate(rom) if decode(word)['kind'] == ENTRY_END_PHASE]
    if ends[-2] not in raises:
        raises.append(ends[-2])                 # the unload's own wait for the whole frame

    def thresholds_needed():
        charges = rng.integers(-(1 << 24), 1 << 24, (16, 16, 16), endpoint=True)
        coefs = vectors.random_coefs(rng)
        loose = []
        for address in raises:
            for levels in (3, 2, 1):
                try:
                    check_solve(lowered(address), (1, 1, 1), charges, coefs, levels)
                except CheckError:
                    break
            else:
                loose.append(address)
        if loose:
            raise CheckError(f'program still passes with the END_PHASE at {loose} lowered')

    run(f'every load threshold needed ({len(raises)} END_PHASE entries)', thresholds_needed)

    # CYCLE ESTIMATE
    # Solve cycles of the levels-3 run on one node, with the fetch overhead of the sequencer as built and
    # with a fixed 3 cycles a phase (entries fetched while the previous phase runs). The bound puts every
    # op in a phase of its own and ignores banks, ports and links.
    packer = program.packer()
    for overhead, title in ((None, 'overhead entries + 10 per phase'), (3, 'overhead 3 per phase')):
        print(f'\n{title}')
        print('lanes  solve cycles  budget  solve x lanes  bound')
        for lanes in (3, 4, 5, 6):
            _, _, solve = phase_times(records[((1, 1, 1), 3)], lanes, overhead)
            bound = packer.chain_bound(lanes, overhead)
            print(f'{lanes:5d}  {solve:12.0f}  {BUDGET // lanes:6d}  {solve * lanes:13.0f}  {bound:5.0f}')
    print(f'\n{time.time() - started:.1f} s, {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
