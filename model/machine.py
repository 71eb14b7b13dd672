from collections import defaultdict, deque

import numpy as np

import msm_math
from isa import (ACC_ALWAYS, ACC_LEVELS2, ACC_LEVELS3, AXIS_X, CONV, ENTRY_COPY, ENTRY_END_PHASE,
                 ENTRY_END_PROGRAM, ENTRY_PASS, FRAME_WORDS, GRID, LINK_AXIS, LINK_NAMES, LINK_SIGN, RESTRICT,
                 STAGING_WORDS, TILE_WORDS, TILES, allowed, bank, copy_from_fields, copy_reps, decode,
                 endpoint, load_layout, load_reserved, pass_from_fields, pass_geometry, wr0)

INVALID = -1
LINK_LATENCY = 12
PORT_LATENCY = 6
PIPE_LATENCY = 12
LOAD_LATENCY = PORT_LATENCY                 # grid beat to bank write
PHASE_COPIES = 12
PHASE_PASSES = 8                            # pass entries the sequencer holds for one phase


# PHASE OVERHEAD
# By default the sequencer reads a phase's entries (one a cycle) after the previous phase has ended, then
# starts the phase and detects its end: entries + 10 cycles around the longest item, with the items
# starting entries + 5 cycles in. A fixed overhead models a sequencer that fetches the next phase's
# entries while a phase runs. The first phase is fetched while the engine is idle and starts with the
# first charge beat.

def phase_overhead(entries, overhead=None):
    return entries + 10 if overhead is None else overhead


def phase_start(entries, overhead=None):
    return entries + 5 if overhead is None else overhead // 2


def load_reach(words):
    """Cycle, counted from the first charge beat, at which the load has written 'words' words."""
    return LOAD_LATENCY + words if words else 0


def timeline(phases, overhead=None):
    """Start cycle of every phase and the solve cycles. phases: (entries, longest, threshold, unload) each,
    the first phase holding the load; a phase starts once its predecessor has ended and the load has
    reached its threshold, and the load never holds a phase's end."""
    starts = []
    clock = None
    solve = None
    for entries, longest, threshold, unload in phases:
        if clock is None:
            start = 0
        else:
            start = max(clock + phase_start(entries, overhead), load_reach(threshold))
        starts.append(start)
        clock = start + longest + phase_overhead(entries, overhead) - phase_start(entries, overhead)
        if unload and solve is None:
            solve = start + PORT_LATENCY - FRAME_WORDS
    return starts, solve


class CheckError(Exception):
    pass


# PER-NODE ARRAY EXTENTS IN POINTS (x, y, z)
ARRAYS = {}


def register(name, extents):
    ARRAYS.setdefault(name, (len(ARRAYS), tuple(extents)))
    return name


def array_name(ident):
    for name, (index, _) in ARRAYS.items():
        if index == ident:
            return name
    return 'unwritten' if ident == INVALID else f'#{ident}'


def acc_active(mode, levels):
    return mode == ACC_ALWAYS or (mode == ACC_LEVELS2 and levels >= 2) or (mode == ACC_LEVELS3 and levels >= 3)


class Node:
    def __init__(self, position):
        self.position = position
        self.data = np.zeros((TILES, 2048, 2), dtype=np.int64)
        self.label = np.full((TILES, 2048, 4), INVALID, dtype=np.int64)
        self.staging = np.zeros((2, STAGING_WORDS, 2), dtype=np.int64)
        self.staging_label = np.full((2, STAGING_WORDS, 4), INVALID, dtype=np.int64)
        self.grid_in = None
        self.grid_in_label = None
        self.grid_out = []
        self.grid_out_label = []

    def forget(self):
        self.label[...] = INVALID
        self.staging_label[...] = INVALID


class Machine:
    def __init__(self, program, torus=(1, 1, 1)):
        """program: list of (word, pass or None, phase name) in ROM order."""
        self.program = program
        self.torus = torus
        self.nodes = {}
        for k in range(torus[2]):
            for j in range(torus[1]):
                for i in range(torus[0]):
                    self.nodes[(i, j, k)] = Node((i, j, k))
        self.records = []

    # GLOBAL COORDINATES

    def label_of(self, name, node, tile, xw, y, z, home=None):
        tile = tile if home is None else home
        ident, extents = ARRAYS[name]
        nx, ny, nz = extents
        gx = (node[0] * nx + 2 * xw) % (nx * self.torus[0])
        gy = (node[1] * ny + y) % (ny * self.torus[1])
        gz = (node[2] * nz + tile * (nz // TILES) + z) % (nz * self.torus[2])
        out = np.empty(np.shape(xw) + (4,), dtype=np.int64)
        out[..., 0] = ident
        out[..., 1] = gx
        out[..., 2] = gy
        out[..., 3] = gz
        return out

    def neighbour(self, position, link_index):
        step = [0, 0, 0]
        step[LINK_AXIS[link_index]] = LINK_SIGN[link_index]
        return tuple((position[a] + step[a]) % self.torus[a] for a in range(3))

    # SOLVE

    def solve(self, charges, coefs, levels):
        """charges: dict node -> [z, y, x] brick. Returns dict node -> potentials brick."""
        for position, node in self.nodes.items():
            node.forget()
            node.grid_in = deque(msm_math.grid_to_words(charges[position]).tolist())
            node.grid_in_label = deque(self.stream_labels('q1', position))
            node.grid_out = []
            node.grid_out_label = []
        self.coefs = coefs
        self.levels = levels
        self.records = []
        self.load = None
        guaranteed = 0
        asked = 0
        phase_entries = []
        for word, meta, name in self.program:
            fields = decode(word)
            if fields['kind'] == ENTRY_END_PROGRAM:
                break
            if fields['min_levels'] > levels:
                continue
            if fields['kind'] == ENTRY_END_PHASE:
                if phase_entries:
                    self.run_phase(name, phase_entries, guaranteed, asked)
                asked = fields['load_words']
                guaranteed = max(guaranteed, asked)
                phase_entries = []
                continue
            if fields['kind'] == ENTRY_COPY:
                phase_entries.append(copy_from_fields(fields))
            elif fields['kind'] == ENTRY_PASS:
                phase_entries.append(pass_from_fields(fields, meta))
        if phase_entries:
            raise CheckError('program ends inside a phase')
        if self.load is None:
            raise CheckError('program has no load')
        if self.records[-1]['threshold'] < FRAME_WORDS:
            raise CheckError(f'last phase starts with {self.records[-1]["threshold"]} load words guaranteed')
        result = {}
        for position, node in self.nodes.items():
            if len(node.grid_out) != 2048 or node.grid_in:
                raise CheckError(f'node {position}: {len(node.grid_out)} words out, {len(node.grid_in)} left in')
            expected = np.array(self.stream_labels('phi', position))
            found = np.array(node.grid_out_label)
            bad = np.nonzero(np.any(expected != found, axis=1))[0]
            if bad.size:
                k = bad[0]
                raise CheckError(f'output word {k} holds {self.describe(found[k])}, expected {self.describe(expected[k])}')
            result[position] = msm_math.words_to_grid(np.array(node.grid_out, dtype=np.uint64))
        return result

    def stream_labels(self, name, position):
        labels = []
        for tile in range(TILES):
            z, y, xw = np.meshgrid(np.arange(4), np.arange(16), np.arange(8), indexing='ij')
            labels.append(self.label_of(name, position, tile, xw, y, z).reshape(-1, 4))
        return [tuple(row) for row in np.concatenate(labels)]

    def describe(self, label):
        return f'{array_name(label[0])}({label[1]},{label[2]},{label[3]})'

    # PHASE
    # The load is a background copy: it starts with its phase and runs on across later phases. A phase
    # starts only once the load has written the words its predecessor's END_PHASE asks for, and may
    # rely on no more than that. Here the load writes exactly the guaranteed words before each phase,
    # so that a read of a word not yet guaranteed finds it unwritten.

    def run_phase(self, name, entries, guaranteed, asked):
        copies = [e for e in entries if not hasattr(e, 'tiles')]
        passes = [e for e in entries if hasattr(e, 'tiles')]
        loads = [c for c in copies if c.src == GRID]
        if loads:
            if self.records or len(loads) > 1 or self.load is not None:
                raise CheckError(f'{name}: a load may only start the program, once')
            load = loads[0]
            for src, dst, _, _ in copy_reps(load):
                if not allowed(src, dst):
                    raise CheckError(f'{name}: connection {endpoint(src)} -> {endpoint(dst)} not allowed')
            tiles, addresses = load_layout(load)
            if len(tiles) != FRAME_WORDS or np.any(addresses >= TILE_WORDS):
                raise CheckError(f'{name}: the load writes {len(tiles)} words, up to address {int(addresses.max())}')
            self.load = dict(tiles=tiles, addresses=addresses, done=0)
            copies.remove(load)
        elif not self.records:
            raise CheckError(f'{name}: the first phase holds no load')
        if any(endpoint(c.dst)[0] == 'grid' for c in copies) and asked < FRAME_WORDS:
            raise CheckError(f'{name}: the unload waits for {asked} load words, not the whole frame')
        self.deliver(guaranteed)
        reserved = load_reserved(self.load['tiles'], self.load['addresses'], guaranteed)
        self.check_phase(name, copies, passes, reserved)
        for node in self.nodes.values():
            for p in passes:
                for tile in p.tiles:
                    self.run_pass(name, node, tile, p)
        fifos = defaultdict(deque)
        for stage in (0, 1):
            for node in self.nodes.values():
                for copy in copies:
                    from_link = endpoint(copy.src)[0] == 'link'
                    if from_link == bool(stage):
                        self.run_copy(name, node, copy, fifos)
        for key, fifo in fifos.items():
            if fifo:
                raise CheckError(f'{name}: {len(fifo)} words left on link {LINK_NAMES[key[1]]} into node {key[0]}')
        record = self.cost(name, copies, passes)
        record['threshold'] = guaranteed
        self.records.append(record)

    def deliver(self, words):
        """Grid words the load writes up to 'words' in every node."""
        start = self.load['done']
        if words <= start:
            return
        tiles = self.load['tiles'][start:words]
        addresses = self.load['addresses'][start:words]
        count = words - start
        for node in self.nodes.values():
            if len(node.grid_in) < count:
                raise CheckError('load runs past the frame')
            data = np.array([node.grid_in.popleft() for _ in range(count)], dtype=np.uint64)
            label = np.array([node.grid_in_label.popleft() for _ in range(count)], dtype=np.int64)
            node.data[tiles, addresses] = msm_math.words_to_grid(data, (count, 2))
            node.label[tiles, addresses] = label
        self.load['done'] = words

    def check_phase(self, name, copies, passes, reserved):
        ports, banks_loading = reserved
        running = 1 if ports else 0
        if len(copies) + running > PHASE_COPIES or len(passes) > PHASE_PASSES:
            raise CheckError(f'{name}: {len(copies)} copies beside {running} load and {len(passes)} passes')
        users = defaultdict(set)
        sources = {}
        destinations = {}

        # while the load may still write a tile, its write port 0 and the banks still to be written are taken
        for tile in ports:
            destinations[wr0(tile)] = 'load'
        if ports:
            sources[GRID] = 'load'
        for tile, b in banks_loading:
            users[('tile', tile, b)].add('load')
        convs = defaultdict(int)
        streams = defaultdict(int)

        def use(ident, is_source, who):
            pool = sources if is_source else destinations
            if pool.setdefault(ident, who) != who:
                raise CheckError(f'{name}: endpoint {ident} ({"source" if is_source else "destination"}) used twice')

        def banks(tile, addresses, who):
            if np.any(addresses >= TILE_WORDS):
                raise CheckError(f'{name}: {who} touches tile {tile} address {int(addresses.max())}')
            for b in np.unique(bank(addresses)):
                users[('tile', tile, int(b))].add(who)

        for index, copy in enumerate(copies):
            for src, dst, src_addr, dst_addr in copy_reps(copy):
                if not allowed(src, dst):
                    raise CheckError(f'{name}: connection {endpoint(src)} -> {endpoint(dst)} not allowed')
                use(src, True, index)
                use(dst, False, index)
                skind, sindex = endpoint(src)
                dkind, dindex = endpoint(dst)
                if skind in ('port0', 'port1'):
                    banks(sindex, src_addr, f'rd{skind[-1]}')
                if skind == 'staging':
                    users[('staging', sindex)].add('read')
                if dkind in ('port0', 'port1'):
                    banks(dindex, dst_addr, f'wr{dkind[-1]}')
                if dkind == 'staging':
                    users[('staging', dindex)].add('write')
        for p in passes:
            geometry = pass_geometry(p)
            low, high = geometry['low'], geometry['high']
            if p.stride < max(low, high) or not 1 <= p.stride <= 3:
                raise CheckError(f'{name}: ghost stride {p.stride} below depth')
            who = 'lanes' if p.kind == CONV else 'stream'
            for tile in p.tiles:
                if p.kind == CONV:
                    convs[tile] += 1
                else:
                    streams[tile] += 1
                    use(4 + tile, True, ('stream', tile))
                    use(4 + tile, False, ('stream', tile))
                banks(tile, geometry['ext'], who)
                banks(tile, geometry['result'], who)
        for key, who in users.items():
            if len(who) > 1:
                raise CheckError(f'{name}: bank {key} has users {sorted(who)}')
        if any(v > 1 for v in convs.values()) or any(v > 1 for v in streams.values()):
            raise CheckError(f'{name}: more than one pass of a kind on a tile')

    # PASS

    def run_pass(self, name, node, tile, p):
        g = pass_geometry(p)
        ext, result = g['ext'], g['result']
        lines = ext.shape[0]

        # labels in
        xw, y, z = g['coords']
        source_z = tile if p.source.z is None else p.source.z
        result_z = tile if p.result.z is None else p.result.z
        expected = self.label_of(p.source.name, node.position, tile, xw, y + p.source.y, z + source_z,
                                 p.source.home)
        found = node.label[tile][ext]
        self.compare(name, p, tile, ext, expected, found, 'reads')
        accumulate = p.kind == CONV and acc_active(p.acc_mode, self.levels)
        rxw, ry, rz = g['result_coords']
        if accumulate:
            target = self.label_of(p.target, node.position, tile, rxw, ry + p.result.y, rz + result_z,
                                   p.result.home)
            self.compare(name, p, tile, result, target, node.label[tile][result], 'accumulates onto')

        # read before overwrite
        last_read = np.full(2048, -1)
        np.maximum.at(last_read, ext.reshape(-1), np.repeat(np.arange(lines), ext.shape[1]))
        writer = np.repeat(np.arange(lines), result.shape[1])
        if np.any(last_read[result.reshape(-1)] > writer):
            raise CheckError(f'{name}: pass on tile {tile} overwrites a word a later line reads')
        if len(np.unique(result)) != result.size:
            raise CheckError(f'{name}: pass on tile {tile} writes a word twice')

        # arithmetic
        words = node.data[tile][ext]
        coef = self.coefs[p.level - 1]
        old = node.data[tile][result] if accumulate else None
        if p.axis == AXIS_X:
            points = words.reshape(lines, -1)
            if p.kind == CONV:
                out = msm_math.conv_line(points, coef, None if old is None else old.reshape(lines, -1))
            elif p.kind == RESTRICT:
                out = msm_math.restrict_line(points[:, 1:-1])
            else:
                out = msm_math.prolong_line(points[:, 1:])
            out = out.reshape(lines, -1, 2)
        else:
            pairs = np.moveaxis(words, 2, 1)
            if p.kind == CONV:
                out = msm_math.conv_line(pairs, coef, None if old is None else np.moveaxis(old, 2, 1))
            elif p.kind == RESTRICT:
                out = msm_math.restrict_line(pairs)
            else:
                out = msm_math.prolong_line(pairs)
            out = np.moveaxis(out, 1, 2)
        node.data[tile][result] = out
        node.label[tile][result] = self.label_of(p.result.name, node.position, tile, rxw, ry + p.result.y,
                                                 rz + result_z, p.result.home)

    def compare(self, name, p, tile, addresses, expected, found, verb):
        bad = np.nonzero(np.any(expected != found, axis=-1))
        if bad[0].size:
            index = tuple(b[0] for b in bad)
            raise CheckError(f'{name}: {["conv", "restrict", "prolong"][p.kind]} {"xyz"[p.axis]} pass on tile {tile} '
                             f'{verb} address {int(addresses[index])} holding {self.describe(found[index])}, '
                             f'expected {self.describe(expected[index])}')

    # COPY

    def run_copy(self, name, node, copy, fifos):
        for src, dst, src_addr, dst_addr in copy_reps(copy):
            skind, sindex = endpoint(src)
            dkind, dindex = endpoint(dst)
            count = len(src_addr)
            if skind in ('port0', 'port1'):
                data = node.data[sindex][src_addr]
                label = node.label[sindex][src_addr]
            elif skind == 'staging':
                data = node.staging[sindex][src_addr & 255]
                label = node.staging_label[sindex][src_addr & 255]
            else:
                fifo = fifos[(node.position, sindex)]
                if len(fifo) < count:
                    raise CheckError(f'{name}: link {LINK_NAMES[sindex]} into node {node.position} '
                                     f'delivers {len(fifo)} of {count} words')
                items = [fifo.popleft() for _ in range(count)]
                data = np.array([item[0] for item in items])
                label = np.array([item[1] for item in items])
            if dkind in ('port0', 'port1'):
                node.data[dindex][dst_addr] = data
                node.label[dindex][dst_addr] = label
            elif dkind == 'staging':
                node.staging[dindex][dst_addr & 255] = data
                node.staging_label[dindex][dst_addr & 255] = label
            elif dkind == 'grid':
                node.grid_out.extend(msm_math.grid_to_words(data.reshape(-1)).tolist())
                node.grid_out_label.extend(tuple(row) for row in label)
            else:
                target = self.neighbour(node.position, dindex)
                fifo = fifos[(target, dindex ^ 1)]
                fifo.extend(zip(data, label))

    # COST

    def cost(self, name, copies, passes):
        items = []
        unload = 0
        for copy in copies:
            words = copy.words() * copy.reps
            skind = endpoint(copy.src)[0]
            dkind = endpoint(copy.dst)[0]
            if dkind == 'grid':
                unload = words
            latency = LINK_LATENCY if 'link' in (skind, dkind) else PORT_LATENCY
            items.append(('copy', words, latency))
        for p in passes:
            g = pass_geometry(p)
            points = 2 * p.dims[0] * p.dims[1] * p.dims[2]
            if p.kind == CONV:
                items.append(('conv', points, 0))
            else:
                items.append(('stream', g['ext'].size + stream_stalls(g), PIPE_LATENCY))
        return dict(name=name, entries=len(copies) + len(passes), items=items, unload=unload)


def stream_stalls(geometry):
    """Reads lost to result writes into a bank the stream is reading (writes take the port)."""
    reads = bank(geometry['ext']).reshape(-1)
    writes = bank(geometry['result']).reshape(-1)
    share = {b: np.count_nonzero(reads == b) / reads.size for b in np.unique(reads)}
    return int(round(sum(share.get(b, 0.0) for b in writes)))


def item_cycles(kind, amount, latency, lanes):
    if kind == 'conv':
        return amount * 5 / lanes * 1.1 + 40
    return amount + latency


def phase_times(records, lanes, overhead=None):
    """Start and length of every phase and the solve cycles (last charge beat to first potential beat)."""
    longest = [max((item_cycles(*item, lanes) for item in record['items']), default=0) for record in records]
    entries = [record['entries'] + (1 if i == 0 else 0) for i, record in enumerate(records)]
    phases = [(n, length, record['threshold'], bool(record['unload']))
              for n, length, record in zip(entries, longest, records)]
    starts, solve = timeline(phases, overhead)
    return starts, longest, solve
