import sys
from pathlib import Path

import numpy as np

from isa import (ACC_LEVELS2, ACC_LEVELS3, AXIS_X, AXIS_Y, AXIS_Z, CONV, ENTRY_END_PHASE, ENTRY_END_PROGRAM,
                 FRAME_WORDS, GRID, PROLONG, RESTRICT, TILES, XM, XP, YM, YP, ZM, ZP, ArrayRef, Copy, Pass, bank,
                 copy_reps, encode, endpoint, link, load_layout, pass_geometry, rd0, rd1, staging, wr0, wr1)
import machine
from machine import phase_overhead, phase_start

ALL = (0, 1, 2, 3)
LAST = TILES - 1
PACK_LANES = (4, 5, 6)
PACK_SEED = 11
LANE_BOOST = 1000.0                          # priority of the last tile's convolutions
PACKING = (3, 8, 4000)                      # seed, trial and search steps of the packing kept in the ROM


# ARRAYS

class Region:
    """An array at the same address in every tile; name is the logical array it holds, z its first plane."""

    def __init__(self, name, base, dims, extents=None, z=0):
        self.name = name
        self.base = base
        self.dims = dims
        self.z = z
        if extents is not None:
            machine.register(name, extents)

    def plane_words(self):
        return self.dims[0] * self.dims[1]

    def part(self, z0, z1):
        return Region(self.name, self.base + z0 * self.plane_words(), (self.dims[0], self.dims[1], z1 - z0),
                      z=self.z + z0)


class Ghosts:
    def __init__(self, low, high, stride, depth=None):
        self.low = low
        self.high = high
        self.stride = stride
        self.depth = depth                  # (low, high) for z ghosts

    def at_line(self, line):
        return Ghosts(self.low + self.stride * line, self.high + self.stride * line, self.stride, self.depth)


def first_line(axis, dims, z0):
    nxw, ny, _ = dims
    return {AXIS_X: z0 * ny, AXIS_Y: z0 * nxw, AXIS_Z: 0}[axis]


def make_pass(tiles, kind, level, axis, source, z0, z1, dst, result, ghosts, acc_mode=0, target=None,
              min_levels=1):
    part = source.part(z0, z1)
    g = ghosts.at_line(first_line(axis, source.dims, z0))
    return Pass(tiles=tuple(tiles), kind=kind, level=level, axis=axis, dims=part.dims, src=part.base, dst=dst,
                ghost_lo=g.low, ghost_hi=g.high, stride=g.stride, acc_mode=acc_mode, min_levels=min_levels,
                source=ArrayRef(source.name, part.z), result=ArrayRef(result, part.z), target=target)


def row_pass(tiles, source, row, rows, result, ghosts):
    """Fine x pass in place over rows row .. row+rows-1 of a slab (rows counted over z*ny + y)."""
    nxw, ny, _ = source.dims
    plane, y = divmod(row, ny)
    g = ghosts.at_line(row)
    return Pass(tiles=tuple(tiles), kind=CONV, level=1, axis=AXIS_X, dims=(nxw, rows, 1),
                src=source.base + row * nxw, dst=source.base + row * nxw, ghost_lo=g.low, ghost_hi=g.high,
                stride=g.stride, source=ArrayRef(source.name, plane, y), result=ArrayRef(result, plane, y))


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
    step = 1 if reps > 1 else 0
    if side == 'low':
        send = Copy(dst=link(up), src=rd1(first), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=reps, src_step=step, min_levels=min_levels)
        receive = Copy(dst=wr0(first), src=link(down), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                       dst_stride=dst[1], reps=reps, dst_step=step, min_levels=min_levels)
    else:
        send = Copy(dst=link(down), src=rd0(first), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=reps, src_step=step, min_levels=min_levels)
        receive = Copy(dst=wr1(first), src=link(up), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                       dst_stride=dst[1], reps=reps, dst_step=step, min_levels=min_levels)
    return [send, receive]


def z_span(region, side, ghosts, distance, only=None):
    """Ghost indices j (0 nearest the interior) that come from the tile 'distance' away."""
    nz = region.dims[2]
    depth = ghosts.depth[0 if side == 'low' else 1]
    j_first = (distance - 1) * nz
    j_last = min(distance * nz, depth) - 1
    if only is not None:
        j_first, j_last = max(j_first, only), min(j_last, only)
    return j_first, j_last


def z_geometry(region, side, ghosts, distance, only=None):
    """Copy size and the source and destination address patterns of z ghost planes."""
    j_first, j_last = z_span(region, side, ghosts, distance, only)
    nz = region.dims[2]
    plane = region.plane_words()
    gs = ghosts.stride
    n = (j_last - j_first + 1, plane, 1)
    if side == 'low':
        p_first = distance * nz - 1 - j_last
        src = (region.base + p_first * plane, (plane, 1, 0))
        dst = (ghosts.low + gs - distance * nz + p_first, (1, gs, 0))
    else:
        p_first = j_first - (distance - 1) * nz
        src = (region.base + p_first * plane, (plane, 1, 0))
        dst = (ghosts.high + j_first, (1, gs, 0))
    return n, src, dst


def z_tile_copy(region, side, ghosts, tile, only=None, min_levels=1):
    """Ghost planes of one tile from its neighbour tile."""
    n, src, dst = z_geometry(region, side, ghosts, 1, only)
    source = rd1(tile - 1) if side == 'low' else rd0(tile + 1)
    target = wr0(tile) if side == 'low' else wr1(tile)
    return Copy(dst=target, src=source, n=n, src_base=src[0], src_stride=src[1], dst_base=dst[0],
                dst_stride=dst[1], min_levels=min_levels)


def z_link_copies(region, side, ghosts, distance, only=None, min_levels=1):
    """Ghost planes that cross the z link, for the 'distance' tiles at that end of the slab stack."""
    n, src, dst = z_geometry(region, side, ghosts, distance, only)
    step = 1 if distance > 1 else 0
    if side == 'low':
        send = Copy(dst=link(ZP), src=rd1(TILES - distance), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=distance, src_step=step, min_levels=min_levels)
        receive = Copy(dst=wr0(0), src=link(ZM), n=n, src_base=0, src_stride=(0, 0, 0), dst_base=dst[0],
                       dst_stride=dst[1], reps=distance, dst_step=step, min_levels=min_levels)
    else:
        send = Copy(dst=link(ZM), src=rd0(0), n=n, src_base=src[0], src_stride=src[1], dst_base=0,
                    dst_stride=(0, 0, 0), reps=distance, src_step=step, min_levels=min_levels)
        receive = Copy(dst=wr1(TILES - distance), src=link(ZP), n=n, src_base=0, src_stride=(0, 0, 0),
                       dst_base=dst[0], dst_stride=dst[1], reps=distance, dst_step=step, min_levels=min_levels)
    return [send, receive]


def z_staging_copies(region, side, ghosts, tile, index, area, min_levels=1):
    """Ghost planes from the tile two away, written into staging bank 'index' and read back later."""
    n, src, dst = z_geometry(region, side, ghosts, 2)
    packed = (1, n[0], 0)
    source, target = (rd0(tile - 2), wr0(tile)) if side == 'low' else (rd1(tile + 2), wr1(tile))
    write = Copy(dst=staging(index), src=source, n=n, src_base=src[0], src_stride=src[1], dst_base=area,
                 dst_stride=packed, min_levels=min_levels)
    read = Copy(dst=target, src=staging(index), n=n, src_base=area, src_stride=packed, dst_base=dst[0],
                dst_stride=dst[1], min_levels=min_levels)
    return write, read


# OPERATIONS AND THEIR RESOURCES

GRID_IN_KEY = 1 << 20
GRID_OUT_KEY = GRID_IN_KEY + 1


def tile_key(tile, address):
    return tile * 4096 + int(address)


def staging_key(index, address):
    return 65536 + index * 256 + (int(address) & 255)


class Op:
    """Entries that always share a phase, with the words, endpoints and banks they use."""

    def __init__(self, name, entries, after=()):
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
        self.passes = 0
        self.deps = set(after)
        self.analyse()
        self.unload = any(isinstance(e, Copy) and e.dst == GRID for e in entries)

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
                self.passes += 1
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

    def background(self):
        return any(isinstance(e, Copy) and e.src == GRID for e in self.entries)

    def unloads(self):
        return self.unload


def link_dependencies(ops):
    for j, later in enumerate(ops):
        touched = later.reads | later.writes
        for earlier in ops[:j]:
            if earlier.writes & touched or earlier.reads & later.writes:
                later.deps.add(earlier)


def load_needs(load, ops):
    """Load words every op waits for: all words of a bank it uses, and all words of a tile whose write
    port 0 it uses, because the load holds both until it has written its last word there."""
    tiles, addresses = load_layout(load.entries[0])
    last = {}
    for k, (tile, address) in enumerate(zip(tiles, addresses)):
        last[('tile', int(tile), int(bank(address)))] = k + 1
        last[('port', int(tile))] = k + 1
    needs = {}
    for op in ops:
        keys = [key for key in op.banks if key[0] == 'tile']
        keys += [('port', d) for d in op.destinations if endpoint(d)[0] == 'port0']
        needs[op] = max((last.get(key, 0) for key in keys), default=0)
        if op.unloads():
            needs[op] = FRAME_WORDS
    return needs


def load_thresholds(needs, levels):
    """Load words each END_PHASE asks for. A phase skipped at a lower level count takes its END_PHASE
    along, so every END_PHASE covers whichever phase follows it at each level count."""
    following = [None] * len(needs)
    upcoming = {count: None for count in (1, 2, 3)}
    for q in range(len(needs) - 1, -1, -1):
        following[q] = [upcoming[count] for count in range(levels[q], 4)]
        for count in range(levels[q], 4):
            upcoming[count] = q
    out = []
    top = 0
    for q in range(len(needs)):
        top = max([top] + [needs[p] for p in following[q] if p is not None])
        out.append(top)
    return out


def loaded(cycle):
    return int(min(FRAME_WORDS, max(0, cycle - machine.LOAD_LATENCY)))


# PACKING
# The load takes the first phase alone and runs in the background. Later phases end together, so a
# phase lasts as long as its longest item plus the sequencer overhead, and it starts only once the load
# has written the words its ops use. A greedy list scheduler follows the load: it opens each phase with
# the most critical op whose words are already in (or, if there is none, the op that needs the fewest),
# and adds compatible ready ops that neither stretch the phase beyond a slack factor nor wait for more
# of the load. A large-neighbourhood search then empties windows of phases and packs their ops again,
# keeping the result when the cost falls. The cost is the solve time weighted over lane counts and the
# two sequencer overheads.

SLACK = (1.0, 1.6)                          # phase stretch allowed for an added op, drawn per packing
LANE_SLACK = (1.0, 2.5)                     # the same for a convolution
COST_CASES = ((4, None, 1.0), (4, 3, 1.0), (5, None, 0.25), (5, 3, 0.25), (6, None, 0.25), (6, 3, 0.25))


class Packer:
    def __init__(self, ops):
        self.load = next(op for op in ops if op.background())
        self.ops = [op for op in ops if op is not self.load]
        ops = self.ops
        link_dependencies(ops)
        self.need = load_needs(self.load, ops)
        self.successors = {op: [] for op in ops}
        for op in ops:
            for dep in op.deps:
                self.successors[dep].append(op)
        self.order = {op: i for i, op in enumerate(ops)}
        self.clash = {op: set() for op in ops}
        for i, a in enumerate(ops):
            for b in ops[i + 1:]:
                if (a.sources & b.sources or a.destinations & b.destinations or set(a.banks) & set(b.banks)
                        or a.convs & b.convs or a.streams & b.streams):
                    self.clash[a].add(b)
                    self.clash[b].add(a)

        # Single-tile passes on one tile's lanes or pipe queue behind each other. The queue counts in the
        # priorities only, so that the work ahead of a busy tile is started early.
        self.queue_next = {}
        for tile in ALL:
            for kind in ('convs', 'streams'):
                queue = [op for op in ops if getattr(op, kind) == {tile}]
                for a, b in zip(queue, queue[1:]):
                    self.queue_next.setdefault(a, []).append(b)
        self.durations = {lanes: {op: op.duration(lanes) for op in ops} for lanes in (3, 4, 5, 6)}
        for durations in self.durations.values():
            durations[self.load] = 0.0
        self.need[self.load] = 0

    def priorities(self, duration, noise=0.0, rng=None, feed=0.0):
        priority = {}
        for op in reversed(self.ops):
            tail = max((priority[s] for s in self.successors[op] + self.queue_next.get(op, [])), default=0)
            jitter = 1 + noise * rng.random() if noise else 1
            priority[op] = (duration[op] + 12 + len(op.entries)) * jitter + tail
        if feed:
            for op in self.ops:
                if op.copies and any(len(s.convs) == 1 for s in self.successors[op]):
                    priority[op] += feed    # copies that unlock a single-tile pass
        for op in self.ops:
            if LAST in op.convs:
                priority[op] += LANE_BOOST
        return priority

    def fill(self, anchor, ranked, duration, slack, lane_slack, available, copies_allowed):
        chosen = [anchor]
        base = duration[anchor]
        copies, passes = anchor.copies, anchor.passes
        blocked = set(self.clash[anchor])
        for op in ranked:
            if op is anchor or op in blocked or self.need[op] > available:
                continue
            if copies + op.copies > copies_allowed or passes + op.passes > machine.PHASE_PASSES:
                continue
            if duration[op] > base * (lane_slack if op.convs else slack):
                continue
            chosen.append(op)
            copies += op.copies
            passes += op.passes
            blocked |= self.clash[op]
        return chosen

    def pack(self, ops, lanes, priority, slack, lane_slack, state=None, overhead=None):
        """Greedy phases for a set of ops whose outside dependencies are already in place; state is the
        end cycle of the phase before and the load words guaranteed after it."""
        duration = self.durations[lanes]
        clock, guaranteed = state if state else (0, 0)
        members = set(ops)
        waiting = {op: sum(1 for d in op.deps if d in members) for op in ops}
        ready = {op for op in ops if waiting[op] == 0}
        phases = []
        while ready:
            ranked = sorted(ready, key=lambda op: (-priority[op], self.order[op]))
            available = max(guaranteed, loaded(clock + phase_start(1, overhead)))
            anchor = next((op for op in ranked if self.need[op] <= available), None)
            if anchor is None:
                anchor = min(ranked, key=lambda op: (self.need[op], -priority[op], self.order[op]))
            threshold = max(guaranteed, self.need[anchor])
            start = max(clock + phase_start(len(anchor.entries), overhead), machine.load_reach(threshold))
            copies_allowed = machine.PHASE_COPIES - (1 if threshold < FRAME_WORDS else 0)
            chosen = self.fill(anchor, ranked, duration, slack, lane_slack, max(threshold, loaded(start)),
                               copies_allowed)
            phases.append(chosen)
            entries = sum(len(op.entries) for op in chosen)
            guaranteed = max([guaranteed] + [self.need[op] for op in chosen])
            start = max(clock + phase_start(entries, overhead), machine.load_reach(guaranteed))
            clock = start + max(duration[op] for op in chosen) + phase_overhead(entries, overhead) \
                - phase_start(entries, overhead)
            for op in chosen:
                ready.discard(op)
                for s in self.successors[op]:
                    if s in members:
                        waiting[s] -= 1
                        if waiting[s] == 0:
                            ready.add(s)
        if sum(len(c) for c in phases) != len(ops):
            raise ValueError('dependency cycle among ops')
        return phases

    def thresholds(self, phases):
        """Load words guaranteed at the start of every phase of a level-3 solve."""
        needs = [max(self.need[op] for op in chosen) for chosen in phases]
        levels = [min(e.min_levels for op in chosen for e in op.entries) for chosen in phases]
        carried = load_thresholds(needs, levels)
        return [0] + carried[:-1]

    def timeline(self, phases, lanes, overhead=None):
        duration = self.durations[lanes]
        rows = [(sum(len(op.entries) for op in chosen), max(duration[op] for op in chosen), threshold,
                 any(op.unloads() for op in chosen))
                for chosen, threshold in zip(phases, self.thresholds(phases))]
        return machine.timeline(rows, overhead)

    def cost(self, phases):
        thresholds = self.thresholds(phases)
        entries = [sum(len(op.entries) for op in chosen) for chosen in phases]
        unloads = [any(op.unloads() for op in chosen) for chosen in phases]
        total = 0.0
        longest = {}
        for lanes, overhead, weight in COST_CASES:
            if lanes not in longest:
                duration = self.durations[lanes]
                longest[lanes] = [max(duration[op] for op in chosen) for chosen in phases]
            rows = zip(entries, longest[lanes], thresholds, unloads)
            total += weight * machine.timeline(rows, overhead)[1]
        return total

    def state_before(self, phases, index, lanes, overhead):
        """End cycle of phase index - 1 and the load words guaranteed after it."""
        duration = self.durations[lanes]
        rows = [(sum(len(op.entries) for op in chosen), max(duration[op] for op in chosen), threshold, False)
                for chosen, threshold in zip(phases[:index], self.thresholds(phases))]
        starts, _ = machine.timeline(rows, overhead)
        entries, longest = rows[-1][:2]
        end = starts[-1] + longest + phase_overhead(entries, overhead) - phase_start(entries, overhead)
        guaranteed = max(self.need[op] for c in phases[:index] for op in c)
        return end, guaranteed

    def refine(self, phases, rng, steps, window=(4, 14)):
        """Window search: empty 'window' phases at random, pack their ops again, keep a lower cost."""
        best = [list(c) for c in phases]
        best_cost = self.cost(best)
        priority = {lanes: self.priorities(self.durations[lanes]) for lanes in PACK_LANES}
        for _ in range(steps):
            last = len(best) - 1
            size = int(rng.integers(window[0], window[1] + 1))
            if last - 1 <= size:
                continue
            a = int(rng.integers(1, last - size + 1))
            ops = [op for chosen in best[a:a + size] for op in chosen]
            lanes = PACK_LANES[int(rng.integers(len(PACK_LANES)))]
            overhead = (None, 3)[int(rng.integers(2))]
            noise = rng.uniform(0, 0.5)
            jittered = {op: priority[lanes][op] * (1 + noise * rng.random()) for op in ops}
            middle = self.pack(ops, lanes, jittered, rng.uniform(*SLACK), rng.uniform(*LANE_SLACK),
                               self.state_before(best, a, lanes, overhead), overhead)
            trial = best[:a] + middle + best[a + size:]
            cost = self.cost(trial)
            if cost < best_cost - 1e-6:
                best, best_cost = trial, cost
        return best

    def packing(self, seed, trial, steps):
        """One greedy packing with settings drawn from (seed, trial), then 'steps' of search."""
        rng = np.random.default_rng((seed, trial))
        lanes = PACK_LANES[trial % len(PACK_LANES)]
        overhead = (None, 3)[trial // len(PACK_LANES) % 2]
        if trial < 2 * len(PACK_LANES):
            noise, slack, lane_slack, feed = 0.0, 1.0, 1.3, 0.0
        else:
            noise, slack, lane_slack = rng.uniform(0, 0.6), rng.uniform(*SLACK), rng.uniform(*LANE_SLACK)
            feed = float(rng.choice([0.0, 200.0, 500.0, 1000.0, 3000.0]))
        priority = self.priorities(self.durations[lanes], noise, rng, feed)
        first = [self.load]
        end = phase_overhead(1, overhead) - phase_start(1, overhead)
        phases = [first] + self.pack(self.ops, lanes, priority, slack, lane_slack, (end, 0), overhead)
        return self.refine(phases, rng, steps) if steps else phases

    def chain_bound(self, lanes, overhead=None):
        """Solve cycles with every op in a phase of its own and no resource limits."""
        duration = self.durations[lanes]
        first_end = phase_overhead(1, overhead) - phase_start(1, overhead)
        finish = {}
        start_of = {}
        for op in self.ops:
            entries = len(op.entries)
            ready = max((finish[d] for d in op.deps), default=first_end)
            start_of[op] = max(ready + phase_start(entries, overhead), machine.load_reach(self.need[op]))
            finish[op] = start_of[op] + duration[op] + phase_overhead(entries, overhead) - phase_start(entries,
                                                                                                        overhead)
        unload = next(op for op in self.ops if op.unloads())
        return start_of[unload] + machine.PORT_LATENCY - FRAME_WORDS


def phase_list(packed, packer):
    """Name, entries and load words guaranteed at the start, per phase."""
    thresholds = packer.thresholds(packed)
    return [(' + '.join(op.name for op in chosen), [e for op in chosen for e in op.entries], threshold)
            for chosen, threshold in zip(packed, thresholds)]


def program_words(phases):
    """ROM contents: (word, pass or None, phase name) per address. Each END_PHASE carries the load words
    the next phase waits for; the last one, like every one after the load, carries the whole frame."""
    rom = []
    carried = [threshold for _, _, threshold in phases[1:]] + [FRAME_WORDS]
    for (name, entries, _), load_words in zip(phases, carried):
        for e in entries:
            rom.append((encode(e), e if isinstance(e, Pass) else None, name))
        rom.append((encode((ENTRY_END_PHASE, min(e.min_levels for e in entries), load_words)), None, name))
    rom.append((encode((ENTRY_END_PROGRAM, 0, 0)), None, 'end'))
    return rom


def write_rom(rom, path):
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
    end_word = encode((ENTRY_END_PROGRAM, 0, 0))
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
    ops = []

    def op(name, entries, after=()):
        made = Op(name, entries if isinstance(entries, list) else [entries], after)
        ops.append(made)
        return made

    # FINE LEVEL IN BANKS 0-3
    # Planes 0-1 of a tile are half A (bank 0, ghosts in bank 2), planes 2-3 half B (bank 1, ghosts in bank 3).
    q1 = Region('q1', 0, (8, 16, 4), fine)
    c1x = Region('c1x', 0, (8, 16, 4), fine)
    c1xy = Region('c1xy', 0, (8, 16, 4), fine)
    x_ghosts = (Ghosts(512, 576, 2), Ghosts(768 - 64, 832 - 64, 2))
    c1x_ghosts = (Ghosts(640, 672, 2), Ghosts(896 - 32, 928 - 32, 2))
    c1xy_ghosts = Ghosts(512, 768, 2, (2, 2))

    # RESTRICTION OF THE FINE LEVEL IN BANKS 4-5
    r1x = Region('r1x', 1280, (4, 16, 4), (8, 16, 16))
    r1x_ghosts = Ghosts(1024, 1072, 3)
    r1xy = Region('r1xy', 1152, (4, 8, 4), (8, 8, 16))
    r1xy_ghosts = Ghosts(1280, 1376, 3, (3, 3))

    # LEVELS 2 AND 3: ARRAYS IN BANK 4, GHOSTS IN BANK 5
    # The level-2 y and z passes and the level-2 prolongation take the fine x ghost words once the fine
    # x pass is done, so that they run beside the restriction and level-3 work in banks 4 and 5.
    q2 = Region('q2', 1024, (4, 8, 2), (8, 8, 8))
    q2_ghosts = Ghosts(1280, 1312, 2)
    r2x = Region('r2x', 1088, (2, 8, 2), (4, 8, 8))
    r2x_ghosts = Ghosts(1344, 1356, 3)
    r2xy = Region('r2xy', 1120, (2, 4, 2), (4, 4, 8))
    r2xy_ghosts = Ghosts(1368, 1392, 3, (3, 3))
    q3 = Region('q3', 1136, (2, 4, 1), (4, 4, 4))
    q3_ghosts = Ghosts(1416, 1420, 1)
    c3x = Region('c3x', 1144, (2, 4, 1), (4, 4, 4))
    c3x_ghosts = Ghosts(1424, 1428, 2)
    c3xy = Region('c3xy', 1144, (2, 4, 1), (4, 4, 4))
    c3xy_ghosts = Ghosts(1432, 1448, 2, (2, 2))
    c3 = Region('c3', 1136, (2, 4, 1), (4, 4, 4))
    c3_ghosts = Ghosts(1464, 1468, 1)
    p3x = Region('p3x', 1152, (4, 4, 1), (8, 4, 4))
    p3x_ghosts = Ghosts(1472, 1480, 2)
    p3xy = Region('p3xy', 1024, (4, 8, 1), (8, 8, 4))
    p3xy_ghosts = Ghosts(1280, 1344, 2, (1, 2))
    p3 = Region('p3', 1056, (4, 8, 2), (8, 8, 8))
    c2x = Region('c2x', 512, (4, 8, 2), (8, 8, 8))
    c2x_ghosts = Ghosts(768, 784, 2)
    c2xy = Region('c2xy', 512, (4, 8, 2), (8, 8, 8))
    c2xy_ghosts = Ghosts(768, 832, 2, (2, 2))
    c2 = Region('c2', 1056, (4, 8, 2), (8, 8, 8))
    c2_ghosts = Ghosts(832, 848, 1)
    p2x = Region('p2x', 512, (8, 8, 2), (16, 8, 8))
    p2x_ghosts = Ghosts(768, 800, 2)
    p2xy = Region('p2xy', 1152, (8, 16, 2), (16, 16, 8))
    p2xy_ghosts = Ghosts(512, 768, 2, (1, 2))
    final = 1024

    # LOAD AND FINE FRONT END
    # The load is one background copy, tile 0 first, and each tile's x exchanges follow the half they
    # read. Low x ghosts arrive on write port 0, which the load holds until it has finished the tile.
    op('load', Copy(dst=wr0(0), src=GRID, n=(256, 2, 1), src_base=0, src_stride=(0, 0, 0), dst_base=0,
                    dst_stride=(1, 256, 0), reps=TILES, dst_step=1))
    for t in ALL:
        for half in (0, 1):
            for side in ('low', 'high'):
                op(f'q1 x {side} t{t} h{half}', link_exchange(q1, AXIS_X, side, 2, x_ghosts[half], [t],
                                                               2 * half, 2 * half + 2))
        for plane in range(4):
            op(f'R1x t{t} z{plane}', make_pass([t], RESTRICT, 1, AXIS_X, q1, plane, plane + 1,
                                               r1x.base + plane * r1x.plane_words(), 'r1x', x_ghosts[plane // 2],
                                               min_levels=2))

    # restriction y pass by groups of tiles, so that a y link carries one copy for the group
    for group in ((0, 1), (2,), (3,)):
        tag = f't{group[0]}-{group[-1]}' if len(group) > 1 else f't{group[0]}'
        for side in ('low', 'high'):
            op(f'r1x y {side} {tag}', link_exchange(r1x, AXIS_Y, side, 3, r1x_ghosts, list(group), min_levels=2))
        op(f'R1y {tag}', make_pass(group, RESTRICT, 1, AXIS_Y, r1x, 0, 4, r1xy.base, 'r1xy', r1x_ghosts,
                                   min_levels=2))

    # x pass in pieces of eight rows and y pass per plane; the y ghosts of a plane cross the links for all
    # four tiles in one copy, because a link carries one copy in a phase
    for plane in range(4):
        for t in ALL:
            for row in range(16 * plane, 16 * plane + 16, 8):
                op(f'C1x t{t} r{row}', row_pass([t], q1, row, 8, 'c1x', x_ghosts[row // 32]))
        for side in ('low', 'high'):
            op(f'c1x y {side} z{plane}', link_exchange(c1x, AXIS_Y, side, 2, c1x_ghosts[plane // 2], list(ALL),
                                                        plane, plane + 1))
        for t in ALL:
            op(f'C1y t{t} z{plane}', make_pass([t], CONV, 1, AXIS_Y, c1x, plane, plane + 1,
                                               c1x.base + plane * c1x.plane_words(), 'c1xy', c1x_ghosts[plane // 2]))

    # RESTRICTION TO LEVEL 2
    for t in ALL:
        if t == 0:
            op('r1xy z low t0', z_link_copies(r1xy, 'low', r1xy_ghosts, 1, min_levels=2))
        else:
            op(f'r1xy z low t{t}', z_tile_copy(r1xy, 'low', r1xy_ghosts, t, min_levels=2))
        if t == LAST:
            op(f'r1xy z high t{t}', z_link_copies(r1xy, 'high', r1xy_ghosts, 1, min_levels=2))
        else:
            op(f'r1xy z high t{t}', z_tile_copy(r1xy, 'high', r1xy_ghosts, t, min_levels=2))
    for t in ALL:
        op(f'R1z t{t}', make_pass([t], RESTRICT, 1, AXIS_Z, r1xy, 0, 4, q2.base, 'q2', r1xy_ghosts, min_levels=2))

    # An x or y exchange of all four tiles is cut into pairs of tiles, so that the low side of one pair and
    # the high side of the other share a phase and each link carries half the words.
    def exchange_xy(region, axis, depth, ghosts, levels, label):
        for side in ('low', 'high'):
            for pair in ((0, 1), (2, 3)):
                op(f'{label} {"xyz"[axis]} {side} t{pair[0]}-{pair[1]}',
                   link_exchange(region, axis, side, depth, ghosts, list(pair), min_levels=levels))

    # Ghost planes from two tiles away pass through a staging bank: a tile read port writes the bank in
    # one phase and the bank feeds the target tile's write port in a later one.
    staging_used = [0, 0]

    def exchange_z(region, ghosts, levels, label):
        for side in ('low', 'high'):
            inner = (1, 2, 3) if side == 'low' else (0, 1, 2)
            copies = [z_tile_copy(region, side, ghosts, t, min_levels=levels) for t in inner]
            op(f'{label} z {side}', copies + z_link_copies(region, side, ghosts, 1, min_levels=levels))
            j_first, j_last = z_span(region, side, ghosts, 2)
            if j_last < j_first:
                continue
            op(f'{label} z {side} far link', z_link_copies(region, side, ghosts, 2, min_levels=levels))
            for index, t in enumerate((2, 3) if side == 'low' else (0, 1)):
                area = staging_used[index]
                staging_used[index] += region.plane_words() * (j_last - j_first + 1)
                write, read = z_staging_copies(region, side, ghosts, t, index, area, min_levels=levels)
                op(f'{label} z {side} far t{t} stage', write)
                op(f'{label} z {side} far t{t} unstage', read)

    # LEVEL 2 AND 3
    exchange_xy(q2, AXIS_X, 2, q2_ghosts, 2, 'q2')
    op('R2x', make_pass(ALL, RESTRICT, 2, AXIS_X, q2, 0, 2, r2x.base, 'r2x', q2_ghosts, min_levels=3))
    op('C2x', make_pass(ALL, CONV, 2, AXIS_X, q2, 0, 2, c2x.base, 'c2x', q2_ghosts, min_levels=2))
    exchange_xy(r2x, AXIS_Y, 3, r2x_ghosts, 3, 'r2x')
    op('R2y', make_pass(ALL, RESTRICT, 2, AXIS_Y, r2x, 0, 2, r2xy.base, 'r2xy', r2x_ghosts, min_levels=3))
    exchange_xy(c2x, AXIS_Y, 2, c2x_ghosts, 2, 'c2x')
    op('C2y', make_pass(ALL, CONV, 2, AXIS_Y, c2x, 0, 2, c2xy.base, 'c2xy', c2x_ghosts, min_levels=2))
    exchange_z(r2xy, r2xy_ghosts, 3, 'r2xy')
    op('R2z', make_pass(ALL, RESTRICT, 2, AXIS_Z, r2xy, 0, 2, q3.base, 'q3', r2xy_ghosts, min_levels=3))
    exchange_xy(q3, AXIS_X, 1, q3_ghosts, 3, 'q3')
    op('C3x', make_pass(ALL, CONV, 3, AXIS_X, q3, 0, 1, c3x.base, 'c3x', q3_ghosts, min_levels=3))
    exchange_xy(c3x, AXIS_Y, 2, c3x_ghosts, 3, 'c3x')
    op('C3y', make_pass(ALL, CONV, 3, AXIS_Y, c3x, 0, 1, c3xy.base, 'c3xy', c3x_ghosts, min_levels=3))
    exchange_z(c3xy, c3xy_ghosts, 3, 'c3xy')
    op('C3z', make_pass(ALL, CONV, 3, AXIS_Z, c3xy, 0, 1, c3.base, 'c3', c3xy_ghosts, min_levels=3))
    exchange_xy(c3, AXIS_X, 1, c3_ghosts, 3, 'c3')
    op('P3x', make_pass(ALL, PROLONG, 3, AXIS_X, c3, 0, 1, p3x.base, 'p3x', c3_ghosts, min_levels=3))
    exchange_xy(p3x, AXIS_Y, 2, p3x_ghosts, 3, 'p3x')
    op('P3y', make_pass(ALL, PROLONG, 3, AXIS_Y, p3x, 0, 1, p3xy.base, 'p3xy', p3x_ghosts, min_levels=3))
    exchange_z(c2xy, c2xy_ghosts, 2, 'c2xy')
    exchange_z(p3xy, p3xy_ghosts, 3, 'p3xy')
    op('P3z', make_pass(ALL, PROLONG, 3, AXIS_Z, p3xy, 0, 1, p3.base, 'p3', p3xy_ghosts, min_levels=3))
    op('C2z', make_pass(ALL, CONV, 2, AXIS_Z, c2xy, 0, 2, c2.base, 'c2', c2xy_ghosts, acc_mode=ACC_LEVELS3,
                        target='p3', min_levels=2))

    # PROLONGATION TO LEVEL 1
    exchange_xy(c2, AXIS_X, 1, c2_ghosts, 2, 'c2')
    op('P2x', make_pass(ALL, PROLONG, 2, AXIS_X, c2, 0, 2, p2x.base, 'p2x', c2_ghosts, min_levels=2))
    exchange_xy(p2x, AXIS_Y, 2, p2x_ghosts, 2, 'p2x')
    op('P2y', make_pass(ALL, PROLONG, 2, AXIS_Y, p2x, 0, 2, p2xy.base, 'p2xy', p2x_ghosts, min_levels=2))
    # planes 0 and 1 of p2xy sit in banks 4 and 5, so the low plane and the first high plane share a phase
    low = [z_tile_copy(p2xy, 'low', p2xy_ghosts, t, min_levels=2) for t in (1, 2, 3)]
    low += z_link_copies(p2xy, 'low', p2xy_ghosts, 1, min_levels=2)
    high = [[z_tile_copy(p2xy, 'high', p2xy_ghosts, t, only=j, min_levels=2) for t in (0, 1, 2)]
            + z_link_copies(p2xy, 'high', p2xy_ghosts, 1, only=j, min_levels=2) for j in (0, 1)]
    op('p2xy z low + high 0', low + high[0])
    op('p2xy z high 1', high[1])
    op('P2z', make_pass(ALL, PROLONG, 2, AXIS_Z, p2xy, 0, 2, final, 'p2', p2xy_ghosts, min_levels=2))

    # FINE Z PASS AND UNLOAD
    copies = []
    for side, inner in (('low', (1, 2, 3)), ('high', (0, 1, 2))):
        copies += [z_tile_copy(c1xy, side, c1xy_ghosts, t) for t in inner]
        copies += z_link_copies(c1xy, side, c1xy_ghosts, 1)
    op('c1xy z', copies)
    op('C1z', make_pass(ALL, CONV, 1, AXIS_Z, c1xy, 0, 4, final, 'phi', c1xy_ghosts, acc_mode=ACC_LEVELS2,
                        target='p2'))
    op('unload', Copy(dst=GRID, src=rd0(0), n=(256, 2, 1), src_base=final, src_stride=(1, 256, 0), dst_base=0,
                      dst_stride=(0, 0, 0), reps=4, src_step=1))
    return ops


PACKER = None


def packer():
    global PACKER
    if PACKER is None:
        PACKER = Packer(build_ops())
    return PACKER


def build():
    p = packer()
    return phase_list(p.packing(*PACKING), p)


def search(trials, seed=PACK_SEED, steps=PACKING[2]):
    """Try greedy packings (seed, 0 .. trials-1), polish the best few, and print the settings to keep."""
    p = packer()
    found = []
    for trial in range(trials):
        phases = p.packing(seed, trial, 0)
        found.append((p.cost(phases), trial))
    found.sort()
    best = None
    for _, trial in found[:5]:
        cost = p.cost(p.packing(seed, trial, steps))
        print(f'seed {seed} trial {trial}: cost {cost:.0f}')
        if best is None or cost < best[0]:
            best = (cost, trial)
    print(f'PACKING = ({seed}, {best[1]}, {steps})')


def main():
    if len(sys.argv) > 1 and sys.argv[1] == '--search':
        search(int(sys.argv[2]), int(sys.argv[3]) if len(sys.argv) > 3 else PACK_SEED)
        return
    root = Path(__file__).resolve().parent.parent
    phases = build()
    rom = program_words(phases)
    write_rom(rom, root / 'rtl' / 'msm_program.sv')
    print(f'{len(phases)} phases, {len(rom)} entries')


if __name__ == '__main__':
    main()
