from dataclasses import dataclass

import numpy as np

# ENTRY KINDS
ENTRY_COPY = 0
ENTRY_PASS = 1
ENTRY_END_PHASE = 2
ENTRY_END_PROGRAM = 3

# PASS FIELDS
CONV, RESTRICT, PROLONG = 0, 1, 2
AXIS_X, AXIS_Y, AXIS_Z = 0, 1, 2
ACC_NEVER, ACC_ALWAYS, ACC_LEVELS2, ACC_LEVELS3 = 0, 1, 2, 3

# LINKS
XM, XP, YM, YP, ZM, ZP = range(6)
LINK_NAMES = ('xm', 'xp', 'ym', 'yp', 'zm', 'zp')
LINK_AXIS = (AXIS_X, AXIS_X, AXIS_Y, AXIS_Y, AXIS_Z, AXIS_Z)
LINK_SIGN = (-1, 1, -1, 1, -1, 1)

# ENDPOINT IDS
# Sources: rd0 0-3, rd1 4-7, link rx 8-13, grid in 14, staging read 15-16.
# Destinations: wr0 0-3, wr1 4-7, link tx 8-13, grid out 14, staging write 15-16.
TILES = 4
FRAME_WORDS = 2048
TILE_WORDS = 1536
BANK_WORDS = 256
STAGING_WORDS = 256
ADDRESS_MASK = 2047


def rd0(tile):
    return tile


def rd1(tile):
    return 4 + tile


def wr0(tile):
    return tile


def wr1(tile):
    return 4 + tile


def link(index):
    return 8 + index


GRID = 14


def staging(index):
    return 15 + index


def endpoint(ident):
    """(kind, index) of an endpoint id: kind is port0, port1, link, grid or staging."""
    if ident < 4:
        return ('port0', ident)
    if ident < 8:
        return ('port1', ident - 4)
    if ident < 14:
        return ('link', ident - 8)
    if ident == 14:
        return ('grid', 0)
    if ident < 17:
        return ('staging', ident - 15)
    raise ValueError(f'bad endpoint id {ident}')


def stepped(ident, step, rep):
    kind, index = endpoint(ident)
    if step == 0:
        return ident
    if kind not in ('port0', 'port1'):
        raise ValueError('only tile endpoints step')
    tile = index + step * rep
    if not 0 <= tile < TILES:
        raise ValueError('tile step leaves the tile range')
    return (0 if kind == 'port0' else 4) + tile


# ENTRIES

@dataclass
class Copy:
    dst: int
    src: int
    n: tuple
    src_base: int
    src_stride: tuple
    dst_base: int
    dst_stride: tuple
    reps: int = 1
    src_step: int = 0
    dst_step: int = 0
    min_levels: int = 1

    def words(self):
        return self.n[0] * self.n[1] * self.n[2]


@dataclass
class ArrayRef:
    name: str
    z: int = 0                              # plane offset of the pass array within the tile array
    y: int = 0
    home: int = None                        # tile whose slab holds the array, when not the tile running the pass


@dataclass
class Pass:
    tiles: tuple
    kind: int
    level: int                              # 1..3
    axis: int
    dims: tuple                             # nxw, ny, nz of the input
    src: int
    dst: int
    ghost_lo: int
    ghost_hi: int
    stride: int
    acc_mode: int = ACC_NEVER
    min_levels: int = 1
    source: ArrayRef = None
    result: ArrayRef = None
    target: str = None                      # array accumulated onto

    def tile_mask(self):
        return sum(1 << t for t in self.tiles)


# ENCODING
# Field widths follow msm_pkg, first field most significant.

COPY_FIELDS = (('dst', 5), ('src', 5), ('reps_m1', 2), ('src_step', 2), ('dst_step', 2),
               ('n0_m1', 8), ('n1_m1', 8), ('n2_m1', 8),
               ('src_base', 11), ('src_s0', 11), ('src_s1', 11), ('src_s2', 11),
               ('dst_base', 11), ('dst_s0', 11), ('dst_s1', 11), ('dst_s2', 11))
PASS_FIELDS = (('tile_mask', 4), ('acc_mode', 2), ('pass_kind', 2), ('level', 2), ('axis', 2), ('acc', 1),
               ('nxw', 4), ('ny', 5), ('nz', 3), ('src', 11), ('dst', 11),
               ('ghost_lo', 11), ('ghost_hi', 11), ('ghost_stride', 2))
PAYLOAD_BITS = sum(width for _, width in COPY_FIELDS)
ENTRY_BITS = 4 + PAYLOAD_BITS
LOAD_WORDS_BITS = 12                        # END_PHASE payload: load words the next phase waits for
STEP_CODE = {0: 0, 1: 1, -1: 3}
STEP_VALUE = {0: 0, 1: 1, 3: -1}


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f'{name}={value} does not fit {width} bits')
        word = (word << width) | value
    return word


def unpack(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


def encode(entry):
    if isinstance(entry, Copy):
        values = dict(dst=entry.dst, src=entry.src, reps_m1=entry.reps - 1,
                      src_step=STEP_CODE[entry.src_step], dst_step=STEP_CODE[entry.dst_step],
                      n0_m1=entry.n[0] - 1, n1_m1=entry.n[1] - 1, n2_m1=entry.n[2] - 1,
                      src_base=entry.src_base & ADDRESS_MASK, dst_base=entry.dst_base & ADDRESS_MASK)
        for i in range(3):
            values[f'src_s{i}'] = entry.src_stride[i] & ADDRESS_MASK
            values[f'dst_s{i}'] = entry.dst_stride[i] & ADDRESS_MASK
        return (ENTRY_COPY << (PAYLOAD_BITS + 2)) | (entry.min_levels << PAYLOAD_BITS) | pack(COPY_FIELDS, values)
    if isinstance(entry, Pass):
        values = dict(tile_mask=entry.tile_mask(), acc_mode=entry.acc_mode, pass_kind=entry.kind,
                      level=entry.level - 1, axis=entry.axis, acc=0,
                      nxw=entry.dims[0], ny=entry.dims[1], nz=entry.dims[2],
                      src=entry.src & ADDRESS_MASK, dst=entry.dst & ADDRESS_MASK,
                      ghost_lo=entry.ghost_lo & ADDRESS_MASK, ghost_hi=entry.ghost_hi & ADDRESS_MASK,
                      ghost_stride=entry.stride)
        return (ENTRY_PASS << (PAYLOAD_BITS + 2)) | (entry.min_levels << PAYLOAD_BITS) | pack(PASS_FIELDS, values)
    kind, min_levels, load_words = entry
    if not 0 <= load_words <= FRAME_WORDS:
        raise ValueError(f'load_words={load_words}')
    return (kind << (PAYLOAD_BITS + 2)) | (min_levels << PAYLOAD_BITS) | load_words


def decode(word):
    kind = word >> (PAYLOAD_BITS + 2)
    min_levels = (word >> PAYLOAD_BITS) & 3
    payload = word & ((1 << PAYLOAD_BITS) - 1)
    out = dict(kind=kind, min_levels=min_levels)
    if kind == ENTRY_COPY:
        values = unpack(COPY_FIELDS, payload)
        for key in ('src_step', 'dst_step'):
            values[key] = STEP_VALUE[values[key]]
        out.update(values)
    elif kind == ENTRY_PASS:
        out.update(unpack(PASS_FIELDS, payload & ((1 << sum(w for _, w in PASS_FIELDS)) - 1)))
    elif kind == ENTRY_END_PHASE:
        out['load_words'] = payload & ((1 << LOAD_WORDS_BITS) - 1)
    return out


def copy_from_fields(f):
    return Copy(dst=f['dst'], src=f['src'], n=(f['n0_m1'] + 1, f['n1_m1'] + 1, f['n2_m1'] + 1),
                src_base=f['src_base'], src_stride=(f['src_s0'], f['src_s1'], f['src_s2']),
                dst_base=f['dst_base'], dst_stride=(f['dst_s0'], f['dst_s1'], f['dst_s2']),
                reps=f['reps_m1'] + 1, src_step=f['src_step'], dst_step=f['dst_step'],
                min_levels=f['min_levels'])


def pass_from_fields(f, meta):
    tiles = tuple(t for t in range(TILES) if f['tile_mask'] >> t & 1)
    return Pass(tiles=tiles, kind=f['pass_kind'], level=f['level'] + 1, axis=f['axis'],
                dims=(f['nxw'], f['ny'], f['nz']), src=f['src'], dst=f['dst'],
                ghost_lo=f['ghost_lo'], ghost_hi=f['ghost_hi'], stride=f['ghost_stride'],
                acc_mode=f['acc_mode'], min_levels=f['min_levels'],
                source=meta.source, result=meta.result, target=meta.target)


# COPY GEOMETRY

def copy_offsets(n, stride):
    n0, n1, n2 = n
    i0 = np.tile(np.arange(n0), n1 * n2)
    i1 = np.tile(np.repeat(np.arange(n1), n0), n2)
    i2 = np.repeat(np.arange(n2), n0 * n1)
    return i0 * stride[0] + i1 * stride[1] + i2 * stride[2]


def copy_reps(copy):
    """Per rep: source id, destination id, source addresses, destination addresses."""
    src_offsets = copy_offsets(copy.n, copy.src_stride)
    dst_offsets = copy_offsets(copy.n, copy.dst_stride)
    reps = []
    for rep in range(copy.reps):
        src = stepped(copy.src, copy.src_step, rep)
        dst = stepped(copy.dst, copy.dst_step, rep)
        reps.append((src, dst, (copy.src_base + src_offsets) & ADDRESS_MASK,
                     (copy.dst_base + dst_offsets) & ADDRESS_MASK))
    return reps


def allowed(src, dst):
    skind, sindex = endpoint(src)
    dkind, dindex = endpoint(dst)
    if dkind == 'port0':
        t = dindex
        if skind == 'grid' or skind == 'staging':
            return True
        if skind == 'link':
            return sindex in (XM, YM) or (sindex == ZM and t in (0, 1))
        if skind == 'port1':
            return sindex in (t - 1, t)
        return False
    if dkind == 'port1':
        t = dindex
        if skind == 'staging':
            return True
        if skind == 'link':
            return sindex in (XP, YP) or (sindex == ZP and t in (2, 3))
        if skind == 'port0':
            return sindex in (t + 1, t)
        return False
    if dkind == 'link':
        return skind == ('port0' if LINK_SIGN[dindex] < 0 else 'port1')
    if dkind == 'grid':
        return skind == 'port0'
    if dkind == 'staging':
        return skind in ('port0', 'port1')
    return False


# PASS GEOMETRY

DEPTH = {(CONV, False): (1, 1), (CONV, True): (2, 2),
         (RESTRICT, False): (2, 2), (RESTRICT, True): (3, 3),
         (PROLONG, False): (1, 1), (PROLONG, True): (1, 2)}


def depths(kind, axis):
    return DEPTH[(kind, axis != AXIS_X)]


def out_dims(kind, axis, dims):
    scale = {CONV: (1, 1), RESTRICT: (1, 2), PROLONG: (2, 1)}[kind]
    dims = list(dims)
    dims[axis] = dims[axis] * scale[0] // scale[1]
    return tuple(dims)


def line_layout(base, axis, dims):
    """Addresses [line, position] of an array in line order, and the local (xw, y, z) of each."""
    nxw, ny, nz = dims
    z, y, xw = np.meshgrid(np.arange(nz), np.arange(ny), np.arange(nxw), indexing='ij')
    # lines: x rows z*ny + y, y word-lines z*nxw + xw, z word-lines y*nxw + xw
    perm = {AXIS_X: (0, 1, 2), AXIS_Y: (0, 2, 1), AXIS_Z: (1, 2, 0)}[axis]
    z, y, xw = (np.transpose(a, perm) for a in (z, y, xw))
    lines = z.size // z.shape[-1]
    shape = (lines, z.shape[-1])
    z, y, xw = (a.reshape(shape) for a in (z, y, xw))
    address = base + (z * ny + y) * nxw + xw
    return address & ADDRESS_MASK, (xw, y, z)


def pass_geometry(p):
    """Read addresses in stream order per line (ghosts included), result addresses and local coordinates."""
    low, high = depths(p.kind, p.axis)
    inner, (xw, y, z) = line_layout(p.src, p.axis, p.dims)
    lines = inner.shape[0]
    l = np.arange(lines)[:, None]
    gs = p.stride
    lo = p.ghost_lo + gs * l + gs - 1 - np.arange(low)[None, ::-1]       # outermost first
    hi = p.ghost_hi + gs * l + np.arange(high)[None, :]
    ext = np.concatenate([lo, inner, hi], axis=1) & ADDRESS_MASK
    coords = []
    for axis_index, a in enumerate((xw, y, z)):
        if axis_index == p.axis:
            n = a.shape[1]
            run = np.arange(-low, n + high)[None, :] + np.zeros((lines, 1), dtype=int)
            coords.append(run)
        else:
            coords.append(np.concatenate([np.repeat(a[:, :1], low, 1), a, np.repeat(a[:, :1], high, 1)], axis=1))
    result_dims = out_dims(p.kind, p.axis, p.dims)
    result, result_coords = line_layout(p.dst, p.axis, result_dims)
    return dict(ext=ext, coords=tuple(coords), low=low, high=high, result=result,
                result_coords=result_coords, result_dims=result_dims)


def bank(address):
    return address >> 8


def load_layout(copy):
    """Tile and address of every word of a copy from the grid input, in arrival order."""
    tiles, addresses = [], []
    for _, dst, _, dst_addr in copy_reps(copy):
        tiles.append(np.full(len(dst_addr), endpoint(dst)[1]))
        addresses.append(dst_addr)
    return np.concatenate(tiles), np.concatenate(addresses)


def load_reserved(tiles, addresses, done):
    """Write ports (tile numbers) and banks ((tile, bank) pairs) the load may still use after 'done' words."""
    ports = sorted({int(t) for t in tiles[done:]})
    banks = sorted({(int(t), int(b)) for t, b in zip(tiles[done:], bank(addresses[done:]))})
    return ports, banks
