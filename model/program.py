from pathlib import Path

import numpy as np

from isa import (ACC_LEVELS2, ACC_LEVELS3, AXIS_X, AXIS_Y, AXIS_Z, CONV, ENTRY_END_PHASE, ENTRY_END_PROGRAM,
                 GRID, PROLONG, RESTRICT, TILES, XM, XP, YM, YP, ZM, ZP, ArrayRef, Copy, Pass, bank,
                 copy_reps, encode, endpoint, link, pass_geometry, rd0, rd1, wr0, wr1)
import machine

ALL = (0, 1, 2, 3)
PACK_LANES = 6


# ARRAYS

class Region:
    """An array at the same address in every tile; name is the logical array it holds."""

    def __init__(self, name, base, dims, extents=None):
        self.name = name
        self.base = base
        self.dims = dims
        if extents is not None:
            machine.register(name, extents)

    def plane_words(self):
        return self.dims[0] * self.dims[1]

    def part(self, z0, z1):
        return Region(self.name, self.base + z0 * self.plane_words(), (self.dims[0], self.dims[1], z1 - z0)), z0


class Ghosts:
    def __init__(self, low, high, stride):
        self.low = low
        self.high = high
        self.stride = stride

    def at_line(self, line):
        return Ghosts(self.low + self.stride * line, self.high + self.stride * line, self.stride)


def first_line(axis, dims, z0):
    nxw, ny, _ = dims
    return {AXIS_X: z0 * ny, AXIS_Y: z0 * nxw, AXIS_Z: 0}[axis]


def make_pass(tiles, kind, level, axis, source, z0, z1, dst, result, ghosts, acc_mode=0, target=None,
              min_levels=1):
    part, origin = source.part(z0, z1)
    g = ghosts.at_line(first_line(axis, source.dims, z0))
    return Pass(tiles=tuple(tiles), kind=kind, level=level, axis=axis, dims=part.dims, src=part.base, dst=dst,
                ghost_lo=g.low, ghost_hi=g.high, stride=g.stride, acc_mode=acc_mode, min_levels=min_levels,
                source=ArrayRef(source.name, origin), result=ArrayRef(result, origin), target=target)


# EXCHANGES

def link_exchange(region, axis, side, depth, ghosts, tiles, z0=0, z1=None, min_levels=1):
    """Ghosts along x or y from the neighbouring node, for planes z0..z1 of the given tiles."""
    nxw, ny, nz = region.dims
    z1 = nz if z1 is None else z1
    planes = z1 - z0
    gs = ghosts.stride
    if axis == AXIS_X:
        rows = planes * ny
        r0 = z0 * ny
        n = (depth, rows, 1)
        if side == 'low':
            src = (region.base + r0 * nxw + nxw - depth, (1, nxw, 0))
            dst = (ghosts.low + gs * r0 + gs - depth, (1, gs, 0))
        else:
            src = (region.base + r0 * nxw, (1, nxw, 0))
            dst = (ghosts.high + gs * r0, (1, gs, 0))
    else:
        n = (depth, nxw, planes)
        l0 = z0 * nxw
        if side == 'low':
            src = (region.base + (z0 * ny + ny - depth) * nxw, (nxw, 1, ny * nxw))
            dst = (ghosts.low + gs * l0 + gs - depth, (1, gs, gs * nxw))
        else:
            src = (region.base + z0 * ny * nxw, (nxw, 1, ny * nxw))
            dst = (ghosts.high + gs * l0, (1, gs, gs * nxw))
    up, down = (XP, XM) if axis == AXIS_X else (YP, YM)
    reps = len(tiles)
    first = tiles[0]
    if side == 'low':
        send = Copy(dst=link(up), src=rd1(first), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=reps, src_step=1 if reps > 1 else 0, min_levels=min_levels)
        receive = Copy(dst=wr0(first), src=link(down), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                       dst_stride=dst[1], reps=reps, dst_step=1 if reps > 1 else 0, min_levels=min_levels)
    else:
        send = Copy(dst=link(down), src=rd0(first), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=reps, src_step=1 if reps > 1 else 0, min_levels=min_levels)
        receive = Copy(dst=wr1(first), src=link(up), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                       dst_stride=dst[1], reps=reps, dst_step=1 if reps > 1 else 0, min_levels=min_levels)
    return [send, receive]


def z_exchange(region, side, depth, ghosts, distance, min_levels=1, only=None):
    """Ghost planes along z that come from the tile 'distance' away (or over the z link)."""
    nxw, ny, nz = region.dims
    plane = nxw * ny
    gs = ghosts.stride
    j_first = (distance - 1) * nz
    j_last = min(distance * nz, depth) - 1
    if only is not None:
        j_first, j_last = max(j_first, only), min(j_last, only)
    count = j_last - j_first + 1
    if count <= 0:
        return []
    copies = []
    if side == 'low':
        p_first = distance * nz - 1 - j_last
        src = (region.base + p_first * plane, (plane, 1, 0))
        dst = (ghosts.low + gs - distance * nz + p_first, (1, gs, 0))
        n = (count, plane, 1)
        for t in range(distance, TILES):
            copies.append(Copy(dst=wr0(t), src=rd1(t - distance), n=n, src_base=src[0], src_stride=src[1],
                               dst_base=dst[0], dst_stride=dst[1], min_levels=min_levels))
        step = 1 if distance > 1 else 0
        copies.append(Copy(dst=link(ZP), src=rd1(TILES - distance), n=n, src_base=src[0], src_stride=src[1],
                           dst_base=0, dst_stride=(0, 0, 0), reps=distance, src_step=step, min_levels=min_levels))
        copies.append(Copy(dst=wr0(0), src=link(ZM), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                           dst_stride=dst[1], reps=distance, dst_step=step, min_levels=min_levels))
    else:
        p_first = j_first - (distance - 1) * nz
        src = (region.base + p_first * plane, (plane, 1, 0))
        dst = (ghosts.high + j_first, (1, gs, 0))
        n = (count, plane, 1)
        for t in range(0, TILES - distance):
            copies.append(Copy(dst=wr1(t), src=rd0(t + distance), n=n, src_base=src[0], src_stride=src[1],
                               dst_base=dst[0], dst_stride=dst[1], min_levels=min_levels))
        step = 1 if distance > 1 else 0
        copies.append(Copy(dst=link(ZM), src=rd0(0), n=n, src_base=src[0], src_stride=src[1],
                           dst_base=0, dst_stride=(0, 0, 0), reps=distance, src_step=step, min_levels=min_levels))
        copies.append(Copy(dst=wr1(TILES - distance), src=link(ZP), n=n, src_base=0, src_stride=(0, 0, 0),
                           dst_base=dst[0], dst_stride=dst[1], reps=distance, dst_step=step, min_levels=min_levels))
    return copies


# OPERATIONS AND THEIR RESOURCES

GRID_IN_KEY = 1 << 20
GRID_OUT_KEY = GRID_IN_KEY + 1


def tile_key(tile, address):
    return tile * 4096 + int(address)


def staging_key(index, address):
    return 65536 + index * 256 + (int(address) & 255)


class Op:
    def __init__(self, name, entries):
        self.name = name
        self.entries = entries
        self.reads = set()
        self.writes = set()
        self.sources = set()
        self.destinations = set()
        self.banks = {}
        self.convs = set()
        self.streams = set()
        self.copies = 0
        self.deps = set()
        self.analyse()

    def claim(self, key, user):
        if self.banks.setdefault(key, user) != user:
            raise ValueError(f'{self.name}: bank {key} used as {self.banks[key]} and {user}')

    def analyse(self):
        for e in self.entries:
            if isinstance(e, Copy):
                self.copies += 1
                for src, dst, src_addr, dst_addr in copy_reps(e):
                    self.sources.add(src)
                    self.destinations.add(dst)
                    skind, sindex = endpoint(src)
                    dkind, dindex = endpoint(dst)
                    if skind in ('port0', 'port1'):
                        self.reads |= {tile_key(sindex, a) for a in src_addr}
                        for b in np.unique(bank(src_addr)):
                            self.claim(('tile', sindex, int(b)), f'rd{skind[-1]}')
                    elif skind == 'staging':
                        self.reads |= {staging_key(sindex, a) for a in src_addr}
                        self.claim(('staging', sindex), 'read')
                    elif skind == 'grid':
                        self.writes.add(GRID_IN_KEY)
                    if dkind in ('port0', 'port1'):
                        self.writes |= {tile_key(dindex, a) for a in dst_addr}
                        for b in np.unique(bank(dst_addr)):
                            self.claim(('tile', dindex, int(b)), f'wr{dkind[-1]}')
                    elif dkind == 'staging':
                        self.writes |= {staging_key(dindex, a) for a in dst_addr}
                        self.claim(('staging', dindex), 'write')
                    elif dkind == 'grid':
                        self.writes.add(GRID_OUT_KEY)
            else:
                g = pass_geometry(e)
                who = 'lanes' if e.kind == CONV else 'stream'
                for tile in e.tiles:
                    if e.kind == CONV:
                        self.convs.add(tile)
                    else:
                        self.streams.add(tile)
                        self.sources.add(rd1(tile))
                        self.destinations.add(wr1(tile))
                    self.reads |= {tile_key(tile, a) for a in g['ext'].reshape(-1)}
                    if e.acc_mode:
                        self.reads |= {tile_key(tile, a) for a in g['result'].reshape(-1)}
                    self.writes |= {tile_key(tile, a) for a in g['result'].reshape(-1)}
                    for b in np.unique(np.concatenate([bank(g['ext']).reshape(-1), bank(g['result']).reshape(-1)])):
                        self.claim(('tile', tile, int(b)), who)

    def duration(self, lanes):
        longest = 0
        for e in self.entries:
            if isinstance(e, Copy):
                kinds = (endpoint(e.src)[0], endpoint(e.dst)[0])
                latency = machine.LINK_LATENCY if 'link' in kinds else machine.PORT_LATENCY
                longest = max(longest, e.words() * e.reps + latency)
            elif e.kind == CONV:
                points = 2 * e.dims[0] * e.dims[1] * e.dims[2]
                longest = max(longest, points * 5 / lanes * 1.1 + 40)
            else:
                g = pass_geometry(e)
                longest = max(longest, g['ext'].size + machine.stream_stalls(g) + machine.PIPE_LATENCY)
        return longest

    def fits(self, others):
        for o in others:
            if self.sources & o.sources or self.destinations & o.destinations:
                return False
            if set(self.banks) & set(o.banks):
                return False
            if self.convs & o.convs or self.streams & o.streams:
                return False
        passes = sum(isinstance(e, Pass) for op in [self] + list(others) for e in op.entries)
        return self.copies + sum(o.copies for o in others) <= machine.PHASE_COPIES and passes <= machine.PHASE_PASSES


def link_dependencies(ops):
    for j, later in enumerate(ops):
        touched = later.reads | later.writes
        for earlier in ops[:j]:
            if earlier.writes & touched or earlier.reads & later.writes:
                later.deps.add(earlier)


# PACKING

def pack(ops, lanes=PACK_LANES, slack=1.0, lane_slack=1.6):
    """Greedy phases: the most critical ready op opens a phase, and compatible ops join it when they do not
    stretch it (lane work may stretch it by lane_slack). A load opens its own phase and is never stretched."""
    link_dependencies(ops)
    duration = {op: op.duration(lanes) for op in ops}
    successors = {op: [] for op in ops}
    for op in ops:
        for dep in op.deps:
            successors[dep].append(op)
    priority = {}
    for op in reversed(ops):
        tail = max((priority[s] for s in successors[op]), default=0)
        priority[op] = duration[op] + 12 + len(op.entries) + tail
    for op in ops:
        if any(isinstance(e, Copy) and e.src == GRID for e in op.entries):
            priority[op] += 1e6
    done = set()
    phases = []
    remaining = list(ops)
    while remaining:
        ready = [op for op in remaining if op.deps <= done]
        ready.sort(key=lambda op: -priority[op])
        chosen = [ready[0]]
        base = duration[ready[0]]
        loading = priority[ready[0]] >= 1e6
        for op in ready[1:]:
            limit = base if loading else base * (lane_slack if op.convs else slack)
            if duration[op] <= limit and op.fits(chosen):
                chosen.append(op)
        phases.append(chosen)
        done |= set(chosen)
        remaining = [op for op in remaining if op not in done]
    return phases


def phase_list(packed):
    phases = []
    for chosen in packed:
        entries = [e for op in chosen for e in op.entries]
        name = ' + '.join(op.name for op in chosen)
        phases.append((name, entries))
    return phases


def program_words(phases):
    """ROM contents: (word, pass or None, phase name) per address."""
    rom = []
    for name, entries in phases:
        for e in entries:
            rom.append((encode(e), e if isinstance(e, Pass) else None, name))
        rom.append((encode((ENTRY_END_PHASE, min(e.min_levels for e in entries))), None, name))
    rom.append((encode((ENTRY_END_PROGRAM, 0)), None, 'end'))
    return rom


def write_rom(rom, path):
    width = len(rom).bit_length()
    lines = ['// Sequencer program ROM, generated by model/program.py and not to be edited by hand.',
             'module msm_program (',
             '  input  logic [9:0]           addr,',
             '  output msm_pkg::prog_entry_t entry',
             ');',
             '',
             '  always_comb begin',
             '    case (addr)']
    previous = None
    for address, (word, _, name) in enumerate(rom):
        if name != previous:
            lines.append(f'      // {name}')
            previous = name
        lines.append(f'      10\'d{address}: entry = 132\'h{word:033x};')
    end_word = encode((ENTRY_END_PROGRAM, 0))
    lines += [f"      default: entry = 132'h{end_word:033x};",
              '    endcase',
              '  end',
              '',
              'endmodule',
              '']
    if len(rom) > 1024:
        raise ValueError(f'program has {len(rom)} entries')
    Path(path).write_text('\n'.join(lines))


# SOLVE

def build_ops():
    fine = (16, 16, 16)
    for name in ('phi', 'p2'):
        machine.register(name, fine)

    # FINE LEVEL IN BANKS 0-3
    # Planes 0-1 of a tile are half A (bank 0, ghosts in bank 2), planes 2-3 half B (bank 1, ghosts in bank 3).
    q1 = Region('q1', 0, (8, 16, 4), fine)
    c1x = Region('c1x', 0, (8, 16, 4), fine)
    c1xy = Region('c1xy', 0, (8, 16, 4), fine)
    x_ghosts = (Ghosts(512, 576, 2), Ghosts(768 - 64, 832 - 64, 2))
    c1x_ghosts = (Ghosts(640, 672, 2), Ghosts(896 - 32, 928 - 32, 2))

    # RESTRICTION AND COARSE LEVELS IN BANKS 4-5, LEVEL-2 CONVOLUTION IN BANKS 2-3
    r1x = Region('r1x', 1280, (4, 16, 4), (8, 16, 16))
    r1x_ghosts = Ghosts(1024, 1072, 3)
    r1xy = Region('r1xy', 1152, (4, 8, 4), (8, 8, 16))
    r1xy_ghosts = Ghosts(1280, 1376, 3)
    q2 = Region('q2', 1024, (4, 8, 2), (8, 8, 8))
    q2_ghosts = Ghosts(1280, 1312, 2)
    r2x = Region('r2x', 1344, (2, 8, 2), (4, 8, 8))
    c2x = Region('c2x', 512, (4, 8, 2), (8, 8, 8))
    c2x_ghosts = Ghosts(768, 784, 2)
    c2xy = Region('c2xy', 512, (4, 8, 2), (8, 8, 8))
    r2x_ghosts = Ghosts(1152, 1164, 3)
    r2xy = Region('r2xy', 1176, (2, 4, 2), (4, 4, 8))
    c2xy_ghosts = Ghosts(800, 864, 2)
    r2xy_ghosts = Ghosts(1280, 1304, 3)
    q3 = Region('q3', 1328, (2, 4, 1), (4, 4, 4))
    q3_ghosts = Ghosts(1192, 1196, 1)
    c3x = Region('c3x', 1336, (2, 4, 1), (4, 4, 4))
    c3x_ghosts = Ghosts(1200, 1204, 2)
    c3xy = Region('c3xy', 1336, (2, 4, 1), (4, 4, 4))
    c3xy_ghosts = Ghosts(1208, 1224, 2)
    c3 = Region('c3', 1344, (2, 4, 1), (4, 4, 4))
    c3_ghosts = Ghosts(1240, 1244, 1)
    p3x = Region('p3x', 1248, (4, 4, 1), (8, 4, 4))
    p3x_ghosts = Ghosts(1352, 1360, 2)
    p3xy = Region('p3xy', 1280, (4, 8, 1), (8, 8, 4))
    p3xy_ghosts = Ghosts(1152, 1216, 2)
    p3 = Region('p3', 1312, (4, 8, 2), (8, 8, 8))
    c2 = Region('c2', 1312, (4, 8, 2), (8, 8, 8))
    c2_ghosts = Ghosts(1024, 1040, 1)
    p2x = Region('p2x', 1408, (8, 8, 2), (16, 8, 8))
    p2x_ghosts = Ghosts(1024, 1056, 2)
    p2xy = Region('p2xy', 1152, (8, 16, 2), (16, 16, 8))
    p2xy_ghosts = Ghosts(512, 768, 2)
    c1xy_ghosts = Ghosts(512, 768, 2)
    final = 1024

    ops = []

    def op(name, entries):
        ops.append(Op(name, entries if isinstance(entries, list) else [entries]))

    # LOAD AND FINE FRONT END
    for t in ALL:
        for half in (0, 1):
            op(f'load t{t} h{half}', Copy(dst=wr0(t), src=GRID, n=(256, 1, 1), src_base=0, src_stride=(0, 0, 0),
                                          dst_base=256 * half, dst_stride=(1, 0, 0)))
        for half in (0, 1):
            z0, z1 = 2 * half, 2 * half + 2
            for side in ('low', 'high'):
                op(f'q1 x {side} t{t} h{half}', link_exchange(q1, AXIS_X, side, 2, x_ghosts[half], [t], z0, z1))
        for plane in range(4):
            op(f'R1x t{t} z{plane}', make_pass([t], RESTRICT, 1, AXIS_X, q1, plane, plane + 1,
                                               r1x.base + plane * r1x.plane_words(), 'r1x', x_ghosts[plane // 2],
                                               min_levels=2))
        for side in ('low', 'high'):
            op(f'r1x y {side} t{t}', link_exchange(r1x, AXIS_Y, side, 3, r1x_ghosts, [t], min_levels=2))
        op(f'R1y t{t}', make_pass([t], RESTRICT, 1, AXIS_Y, r1x, 0, 4, r1xy.base, 'r1xy', r1x_ghosts, min_levels=2))

    # x pass in pieces of eight rows per tile, short enough to share a load phase at three lanes
    for t in ALL:
        for plane in range(4):
            for rows in (0, 8):
                row = plane * 16 + rows
                g = x_ghosts[plane // 2].at_line(row)
                op(f'C1x t{t} z{plane} y{rows}', Pass(tiles=(t,), kind=CONV, level=1, axis=AXIS_X, dims=(8, 8, 1),
                                                      src=row * 8, dst=row * 8, ghost_lo=g.low, ghost_hi=g.high,
                                                      stride=2, source=ArrayRef('q1', plane, rows),
                                                      result=ArrayRef('c1x', plane, rows)))
    for t in ALL:
        for half in (0, 1):
            z0, z1 = 2 * half, 2 * half + 2
            for side in ('low', 'high'):
                op(f'c1x y {side} t{t} h{half}', link_exchange(c1x, AXIS_Y, side, 2, c1x_ghosts[half], [t], z0, z1))
        for plane in range(4):
            op(f'C1y t{t} z{plane}', make_pass([t], CONV, 1, AXIS_Y, c1x, plane, plane + 1,
                                               c1x.base + plane * c1x.plane_words(), 'c1xy', c1x_ghosts[plane // 2]))

    # RESTRICTION TO LEVEL 2
    for side in ('low', 'high'):
        op(f'r1xy z {side}', z_exchange(r1xy, side, 3, r1xy_ghosts, 1, min_levels=2))
    op('R1z', make_pass(ALL, RESTRICT, 1, AXIS_Z, r1xy, 0, 4, q2.base, 'q2', r1xy_ghosts, min_levels=2))

    def exchange_xy(region, axis, depth, ghosts, levels, label):
        for side in ('low', 'high'):
            op(f'{label} {"xyz"[axis]} {side}', link_exchange(region, axis, side, depth, ghosts, list(ALL),
                                                               min_levels=levels))

    def exchange_z(region, depth_low, depth_high, ghosts, levels, label):
        for side, depth in (('low', depth_low), ('high', depth_high)):
            for distance in (1, 2):
                copies = z_exchange(region, side, depth, ghosts, distance, min_levels=levels)
                if copies:
                    op(f'{label} z {side} d{distance}', copies)

    # LEVEL 2 AND 3
    exchange_xy(q2, AXIS_X, 2, q2_ghosts, 2, 'q2')
    op('R2x', make_pass(ALL, RESTRICT, 2, AXIS_X, q2, 0, 2, r2x.base, 'r2x', q2_ghosts, min_levels=3))
    op('C2x', make_pass(ALL, CONV, 2, AXIS_X, q2, 0, 2, c2x.base, 'c2x', q2_ghosts, min_levels=2))
    exchange_xy(c2x, AXIS_Y, 2, c2x_ghosts, 2, 'c2x')
    op('C2y', make_pass(ALL, CONV, 2, AXIS_Y, c2x, 0, 2, c2xy.base, 'c2xy', c2x_ghosts, min_levels=2))
    exchange_xy(r2x, AXIS_Y, 3, r2x_ghosts, 3, 'r2x')
    op('R2y', make_pass(ALL, RESTRICT, 2, AXIS_Y, r2x, 0, 2, r2xy.base, 'r2xy', r2x_ghosts, min_levels=3))
    exchange_z(c2xy, 2, 2, c2xy_ghosts, 2, 'c2xy')
    exchange_z(r2xy, 3, 3, r2xy_ghosts, 3, 'r2xy')
    op('R2z', make_pass(ALL, RESTRICT, 2, AXIS_Z, r2xy, 0, 2, q3.base, 'q3', r2xy_ghosts, min_levels=3))
    exchange_xy(q3, AXIS_X, 1, q3_ghosts, 3, 'q3')
    op('C3x', make_pass(ALL, CONV, 3, AXIS_X, q3, 0, 1, c3x.base, 'c3x', q3_ghosts, min_levels=3))
    exchange_xy(c3x, AXIS_Y, 2, c3x_ghosts, 3, 'c3x')
    op('C3y', make_pass(ALL, CONV, 3, AXIS_Y, c3x, 0, 1, c3xy.base, 'c3xy', c3x_ghosts, min_levels=3))
    exchange_z(c3xy, 2, 2, c3xy_ghosts, 3, 'c3xy')
    op('C3z', make_pass(ALL, CONV, 3, AXIS_Z, c3xy, 0, 1, c3.base, 'c3', c3xy_ghosts, min_levels=3))
    exchange_xy(c3, AXIS_X, 1, c3_ghosts, 3, 'c3')
    op('P3x', make_pass(ALL, PROLONG, 3, AXIS_X, c3, 0, 1, p3x.base, 'p3x', c3_ghosts, min_levels=3))
    exchange_xy(p3x, AXIS_Y, 2, p3x_ghosts, 3, 'p3x')
    op('P3y', make_pass(ALL, PROLONG, 3, AXIS_Y, p3x, 0, 1, p3xy.base, 'p3xy', p3x_ghosts, min_levels=3))
    exchange_z(p3xy, 1, 2, p3xy_ghosts, 3, 'p3xy')
    op('P3z', make_pass(ALL, PROLONG, 3, AXIS_Z, p3xy, 0, 1, p3.base, 'p3', p3xy_ghosts, min_levels=3))
    op('C2z', make_pass(ALL, CONV, 2, AXIS_Z, c2xy, 0, 2, c2.base, 'c2', c2xy_ghosts, acc_mode=ACC_LEVELS3,
                        target='p3', min_levels=2))

    # PROLONGATION TO LEVEL 1
    exchange_xy(c2, AXIS_X, 1, c2_ghosts, 2, 'c2')
    op('P2x', make_pass(ALL, PROLONG, 2, AXIS_X, c2, 0, 2, p2x.base, 'p2x', c2_ghosts, min_levels=2))
    exchange_xy(p2x, AXIS_Y, 2, p2x_ghosts, 2, 'p2x')
    op('P2y', make_pass(ALL, PROLONG, 2, AXIS_Y, p2x, 0, 2, p2xy.base, 'p2xy', p2x_ghosts, min_levels=2))
    # planes 0 and 1 of p2xy sit in banks 4 and 5, so the low plane and the first high plane share a phase
    op('p2xy z low + high 0', z_exchange(p2xy, 'low', 1, p2xy_ghosts, 1, min_levels=2)
       + z_exchange(p2xy, 'high', 2, p2xy_ghosts, 1, min_levels=2, only=0))
    op('p2xy z high 1', z_exchange(p2xy, 'high', 2, p2xy_ghosts, 1, min_levels=2, only=1))
    op('P2z', make_pass(ALL, PROLONG, 2, AXIS_Z, p2xy, 0, 2, final, 'p2', p2xy_ghosts, min_levels=2))

    # FINE Z PASS AND UNLOAD
    exchange_z(c1xy, 2, 2, c1xy_ghosts, 1, 'c1xy')
    op('C1z', make_pass(ALL, CONV, 1, AXIS_Z, c1xy, 0, 4, final, 'phi', c1xy_ghosts, acc_mode=ACC_LEVELS2,
                        target='p2'))
    op('unload', Copy(dst=GRID, src=rd0(0), n=(256, 2, 1), src_base=final, src_stride=(1, 256, 0), dst_base=0,
                      dst_stride=(0, 0, 0), reps=4, src_step=1))
    return ops


def build():
    return phase_list(pack(build_ops()))


def main():
    root = Path(__file__).resolve().parent.parent
    phases = build()
    rom = program_words(phases)
    write_rom(rom, root / 'rtl' / 'msm_program.sv')
    print(f'{len(phases)} phases, {len(rom)} entries')


if __name__ == '__main__':
    main()
