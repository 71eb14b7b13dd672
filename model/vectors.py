from pathlib import Path

import numpy as np

import msm_math

# The second three-level case keeps the first one's coefficients, so that the
# bench can stream the two frames back to back without reprogramming.
CASES = (
    # name, levels, charge seed, coefficient seed
    ('levels3_random', 3, 301, 301),
    ('levels3_second', 3, 302, 301),
    ('levels2_random', 2, 201, 201),
    ('levels1_random', 1, 101, 101),
)


def random_coefs(rng):
    """Signed Q1.15 taps with sum |c| <= 32768 for each level."""
    coefs = []
    for _ in range(3):
        weights = rng.random(5) * rng.choice([-1, 1], 5)
        scale = rng.uniform(0.5, 1.0) * 32768 / np.abs(weights).sum()
        taps = np.trunc(weights * scale).astype(np.int64)
        coefs.append([int(c) for c in taps])
    return coefs


def point_charge_case():
    charges = np.zeros((16, 16, 16), dtype=np.int64)
    charges[5, 9, 3] = 1 << 20
    coefs = [[1000, 7000, 16000, 7000, 1000], [900, 6800, 14000, 6800, 900], [700, 6000, 12000, 6000, 700]]
    return charges, coefs, 3


def case_data(levels, seed, coef_seed):
    rng = np.random.default_rng(seed)
    charges = rng.integers(-(1 << 24), 1 << 24, (16, 16, 16), endpoint=True)
    coefs = random_coefs(rng)
    if coef_seed != seed:
        coef_rng = np.random.default_rng(coef_seed)
        coef_rng.integers(-(1 << 24), 1 << 24, (16, 16, 16), endpoint=True)
        coefs = random_coefs(coef_rng)
    return charges, coefs, levels


def all_cases():
    cases = [(name, case_data(levels, seed, coef_seed)) for name, levels, seed, coef_seed in CASES]
    cases.append(('point_charge', point_charge_case()))
    return cases


def write_case(directory, charges, coefs, levels):
    directory.mkdir(parents=True, exist_ok=True)
    potentials = msm_math.solve(charges, coefs, levels)
    words_in = msm_math.grid_to_words(charges)
    words_out = msm_math.grid_to_words(potentials)
    (directory / 'charges.hex').write_text(''.join(f'{int(w):016x}\n' for w in words_in))
    (directory / 'potentials.hex').write_text(''.join(f'{int(w):016x}\n' for w in words_out))
    config = [f'{levels:04x}'] + [f'{c & 0xFFFF:04x}' for level in coefs for c in level]
    (directory / 'config.hex').write_text('\n'.join(config) + '\n')


def main():
    root = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
    for name, (charges, coefs, levels) in all_cases():
        write_case(root / name, charges, coefs, levels)
        print(f'{name}: levels {levels}')


if __name__ == '__main__':
    main()
