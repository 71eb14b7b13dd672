import numpy as np

POINT_MIN = -(1 << 31)
POINT_MAX = (1 << 31) - 1
BRICK = 16


def sat32(value):
    return np.clip(value, POINT_MIN, POINT_MAX)


def wrap48(value):
    return ((value + (1 << 47)) & ((1 << 48) - 1)) - (1 << 47)


# ONE-AXIS KERNELS ON EXTENDED LINES
# Each takes points along the last axis including its ghosts and returns the interior result.

def conv_line(ext, coef, old=None):
    n = ext.shape[-1] - 4
    acc = np.zeros(ext.shape[:-1] + (n,), dtype=np.int64)
    for k in range(5):
        acc += int(coef[k]) * ext[..., k:k + n]
    acc = acc + (1 << 14)
    if old is not None:
        acc = acc + (old.astype(np.int64) << 15)
    return sat32(wrap48(acc) >> 15)


def restrict_line(ext):
    # ext holds fine points -3 .. n+2, output has n/2 points
    n = ext.shape[-1] - 6
    f = lambda i: ext[..., 3 + i:3 + i + n:2]
    s = -f(-3) + 9 * f(-1) + 16 * f(0) + 9 * f(1) - f(3)
    return sat32((s + 16) >> 5)


def prolong_line(ext):
    # ext holds coarse points -1 .. n+1, output has 2n points
    n = ext.shape[-1] - 3
    c = lambda j: ext[..., 1 + j:1 + j + n]
    out = np.empty(ext.shape[:-1] + (2 * n,), dtype=np.int64)
    out[..., 0::2] = c(0)
    out[..., 1::2] = sat32((-c(-1) + 9 * c(0) + 9 * c(1) - c(2) + 8) >> 4)
    return out


# PERIODIC GRID OPERATORS
# Grids are indexed [z, y, x].

def _extend(grid, axis, low, high):
    moved = np.moveaxis(grid, axis, -1)
    n = moved.shape[-1]
    index = np.arange(-low, n + high) % n
    return moved[..., index]


def conv_axis(grid, coef, axis, old=None):
    ext = _extend(grid.astype(np.int64), axis, 2, 2)
    old_moved = None if old is None else np.moveaxis(old.astype(np.int64), axis, -1)
    return np.moveaxis(conv_line(ext, coef, old_moved), -1, axis)


def restrict_axis(grid, axis):
    ext = _extend(grid.astype(np.int64), axis, 3, 3)
    return np.moveaxis(restrict_line(ext), -1, axis)


def prolong_axis(grid, axis):
    ext = _extend(grid.astype(np.int64), axis, 1, 2)
    return np.moveaxis(prolong_line(ext), -1, axis)


X, Y, Z = 2, 1, 0


def convolve(grid, coef, old=None):
    grid = conv_axis(grid, coef, X)
    grid = conv_axis(grid, coef, Y)
    return conv_axis(grid, coef, Z, old)


def restrict(grid):
    for axis in (X, Y, Z):
        grid = restrict_axis(grid, axis)
    return grid


def prolong(grid):
    for axis in (X, Y, Z):
        grid = prolong_axis(grid, axis)
    return grid


def solve(charges, coefs, levels):
    """Potentials of a periodic grid; coefs[level][tap] are signed Q1.15 integers."""
    q1 = np.asarray(charges, dtype=np.int64)
    if levels == 1:
        return convolve(q1, coefs[0])
    q2 = restrict(q1)
    if levels == 2:
        return convolve(q1, coefs[0], prolong(convolve(q2, coefs[1])))
    q3 = restrict(q2)
    phi3 = convolve(q3, coefs[2])
    phi2 = convolve(q2, coefs[1], prolong(phi3))
    return convolve(q1, coefs[0], prolong(phi2))


# NODE VIEW
# brick_at(dx, dy, dz) returns the charges of the node at that offset as [z, y, x] of BRICK^3.
# The result reaches at most 24 fine points, so a window of two bricks each way is exact.

def solve_node(brick_at, coefs, levels, reach=2):
    span = 2 * reach + 1
    window = np.zeros((span * BRICK,) * 3, dtype=np.int64)
    for dz in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                z0, y0, x0 = ((d + reach) * BRICK for d in (dz, dy, dx))
                window[z0:z0 + BRICK, y0:y0 + BRICK, x0:x0 + BRICK] = brick_at(dx, dy, dz)
    phi = solve(window, coefs, levels)
    c = reach * BRICK
    return phi[c:c + BRICK, c:c + BRICK, c:c + BRICK]


def block_neighbours(block):
    """brick_at for the centre of a 3x3x3 block of bricks, block[dz+1][dy+1][dx+1]; further bricks wrap."""
    return lambda dx, dy, dz: block[(dz + 1) % 3][(dy + 1) % 3][(dx + 1) % 3]


# STREAM WORDS

def grid_to_words(grid):
    flat = np.asarray(grid, dtype=np.int64).reshape(-1)
    low = (flat[0::2] & 0xFFFFFFFF).astype(np.uint64)
    high = (flat[1::2] & 0xFFFFFFFF).astype(np.uint64)
    return (high << np.uint64(32)) | low


def words_to_grid(words, shape=(BRICK, BRICK, BRICK)):
    words = np.asarray(words, dtype=np.uint64)
    low = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (words >> np.uint64(32)).astype(np.int64)
    points = np.empty(2 * len(words), dtype=np.int64)
    points[0::2] = np.where(low >= 1 << 31, low - (1 << 32), low)
    points[1::2] = np.where(high >= 1 << 31, high - (1 << 32), high)
    return points.reshape(shape)
