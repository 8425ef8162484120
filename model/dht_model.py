# Alassio-DHT reference model

import sys

WINDOW_DEPTH = 16
HIT_PIPE = 4
PARTS = 4
BUFFER_WORDS = 512

# Timing windows of the design's free choices, in core cycles
REG_SETTLE = 4
HIT_COUNT_DELAY = 8
CLUSTER_USE = 10
VERTEX_USE = (8, 24)
CAND_DROP = (8, 24)
READ_BAND = (-2, 7)
READ_COUNT = (0, 12)
HEADER_MIN = 4
HEADER_MAX = 15
FRAME_SLACK = 8
ENTRY_WRITE = 15
ENTRY_SYNC = 3
ENTRY_SLACK = 6
LINK_PERIOD = 0.75
DRAIN = 600
FRAME_LIMIT = 2000


class CaseError(Exception):
    """The stimulus leaves an outcome to the design that the model cannot mark."""


# Field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate12(value):
    return max(-2048, min(2047, value))


def hit_fields(word):
    return (word >> 27) & 0x1F, (word >> 19) & 0xFF, (word >> 9) & 0x3FF, word & 0x1FF


def hit_word(tag, pad, toa, tot):
    return ((tag & 0x1F) << 27) | ((pad & 0xFF) << 19) | ((toa & 0x3FF) << 9) | (tot & 0x1FF)


def walk_entry(slope, offset):
    return ((slope & 0x3F) << 10) | (offset & 0x3FF)


def corrected_time(toa, tot, entry):
    slope = signed(entry >> 10, 6)
    offset = signed(entry, 10)
    return toa - offset - (slope * tot) // 32


def adjacent(pad_a, pad_b):
    row_a, col_a = (pad_a >> 3) & 0xF, pad_a & 0x7
    row_b, col_b = (pad_b >> 3) & 0xF, pad_b & 0x7
    return abs(row_a - row_b) <= 1 and abs(col_a - col_b) <= 1


def close_cycle(base, crossing, depth=WINDOW_DEPTH):
    return base + 3 * (crossing + depth) + HIT_PIPE


def resync_start(cycle):
    return -(-(cycle + 8) // 3) * 3


def find_clusters(hits, tolerance):
    """Group stored hits (slot order) into clusters and pick each seed."""
    parent = list(range(len(hits)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(hits)):
        for j in range(i + 1, len(hits)):
            a, b = hits[i], hits[j]
            if adjacent(a['pad'], b['pad']) and abs(a['time'] - b['time']) <= tolerance:
                parent[root(j)] = root(i)

    groups = {}
    for i in range(len(hits)):
        groups.setdefault(root(i), []).append(i)
    ordered = sorted(groups.values(), key=min)

    clusters = []
    for members in ordered:
        seed = max(members, key=lambda i: (hits[i]['tot'], -i))
        clusters.append(hits[seed])
    return clusters


def residuals(time, tof_word):
    return [saturate12(time - signed(tof_word >> (16 * z), 12)) for z in range(4)]


def is_late(res, vertex, threshold):
    return all(res[z] - vertex[z][v] > threshold for z in range(4) for v in range(4))


def candidate_word(crossing, part, index, pad, time):
    return ((crossing & 0xFFF) << 20) | (part << 18) | (index << 16) | ((pad & 0xFF) << 8) | ((time >> 4) & 0xFF)


# Stimulus

class Epoch:
    def __init__(self, ro_level, trg_level):
        self.hits = {}
        self.cmds = []
        self.ro = [(0, ro_level)]
        self.trg = [(0, trg_level)]
        self.link_resets = []
        self.reset = None
        self.end = None


def parse_stim(text):
    epochs = [Epoch(1, 1)]
    last = -1
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        kind, cycle = fields[0], int(fields[1])
        epoch = epochs[-1]
        if cycle < last:
            raise ValueError(f'line {number}: cycle {cycle} goes backwards')
        last = cycle
        if kind == 'H':
            part, data = int(fields[2]), int(fields[3], 16)
            slot = epoch.hits.setdefault(cycle, {})
            if part in slot:
                raise ValueError(f'line {number}: two hits on stream {part}')
            slot[part] = data
        elif kind == 'C':
            if epoch.cmds and epoch.cmds[-1][0] == cycle:
                raise ValueError(f'line {number}: two commands in one cycle')
            epoch.cmds.append((cycle, int(fields[2], 16)))
        elif kind == 'O':
            epoch.ro.append((cycle, int(fields[2])))
        elif kind == 'T':
            epoch.trg.append((cycle, int(fields[2])))
        elif kind == 'RL':
            epoch.link_resets.append((cycle, int(fields[2])))
        elif kind == 'RC':
            epoch.reset = (cycle, int(fields[2]))
            epochs.append(Epoch(epoch.ro[-1][1], epoch.trg[-1][1]))
            last = -1
        elif kind == 'END':
            epoch.end = cycle
        else:
            raise ValueError(f'line {number}: unknown line {kind}')
    return epochs


class Levels:
    def __init__(self, changes):
        self.changes = sorted(changes, key=lambda change: change[0])

    def at(self, cycle):
        level = self.changes[0][1]
        for start, value in self.changes:
            if start <= cycle:
                level = value
            else:
                break
        return level

    def high_over(self, lo, hi):
        return all(self.at(u) for u in range(lo, hi + 1))


class Register:
    """A configuration register whose write lands within REG_SETTLE cycles."""

    def __init__(self, initial=0):
        self.initial = initial
        self.writes = []

    def write(self, cycle, value):
        self.writes.append((cycle, value))

    def possible(self, lo, hi):
        values = set()
        for u in range(lo, hi + 1):
            settled = self.initial
            for cycle, value in self.writes:
                if cycle + REG_SETTLE < u:
                    settled = value
                elif cycle <= u:
                    values.add(value)
            values.add(settled)
        return values

    def value(self, lo, hi, what):
        values = self.possible(lo, hi)
        if len(values) != 1:
            raise CaseError(f'{what} changes between cycles {lo} and {hi}')
        return values.pop()


class Counter:
    """Counter events with the window in which each may land."""

    def __init__(self):
        self.events = []
        self.unknown_from = None

    def add(self, lo, hi, delta=1):
        self.events.append((lo, hi, delta))

    def lose(self, cycle):
        if self.unknown_from is None or cycle < self.unknown_from:
            self.unknown_from = cycle

    def sample(self, lo, hi):
        """Return the value taken somewhere in [lo, hi], or None when not fixed."""
        if self.unknown_from is not None and hi >= self.unknown_from:
            return None
        total = 0
        for event_lo, event_hi, delta in self.events:
            if event_hi < lo:
                total += delta
            elif event_lo <= hi:
                return None
        return total & 0xFF


# Model

class Model:
    def __init__(self, depth=WINDOW_DEPTH):
        self.depth = depth
        self.tables = {}
        self.epoch_models = []
        self.entries = []
        self.frames = []
        self.notes = []

    def run(self, epochs):
        for index, epoch in enumerate(epochs):
            EpochModel(self, index, epoch).run()
        return self

    def write_table(self, key, when, value):
        self.tables.setdefault(key, []).append((when, value))

    def read_table(self, key, when):
        value = None
        for written, data in self.tables.get(key, []):
            if written <= when:
                value = data
        return value


class EpochModel:
    def __init__(self, model, index, epoch):
        self.model = model
        self.depth = model.depth
        self.index = index
        self.epoch = epoch
        self.ro = Levels(epoch.ro)
        self.trg = Levels(epoch.trg)
        if epoch.reset is not None:
            self.horizon = epoch.reset[0]
        elif epoch.end is not None:
            self.horizon = epoch.end + DRAIN
        else:
            raise CaseError(f'epoch {index} has neither END nor RC')

        self.regs = {name: Register() for name in ('RUN', 'LATE_THR', 'CLU_TOL', 'TOT_BREAK')}
        self.vtx = [[Register() for _ in range(4)] for _ in range(4)]
        self.part_counters = [{name: Counter() for name in ('late', 'overflow', 'other')} for _ in range(PARTS)]
        self.top_counters = {name: Counter() for name in ('accept', 'candidate', 'resync')}
        self.accepts = []
        self.resyncs = []
        self.table_writes = []

    def run(self):
        self.model.epoch_models.append(self)
        self.decode_commands()
        self.build_eras()
        self.store_hits()
        self.close_crossings()
        self.trigger_path()
        self.readout()

    # Command decoder

    def decode_commands(self):
        pending = None
        for cycle, word in self.epoch.cmds:
            if cycle >= self.horizon:
                raise CaseError(f'command at cycle {cycle} after the epoch ends')
            if pending is not None:
                pending.append(word)
                if len(pending) == 2:
                    self.configure(cycle, pending[0], pending[1])
                    pending = None
                continue
            opcode = word >> 12
            if opcode == 1:
                self.accepts.append({'cycle': cycle, 'xing': word & 0xFFF})
            elif opcode == 2:
                self.resyncs.append(cycle)
            elif opcode == 3:
                pending = []
        if pending is not None:
            raise CaseError('configuration packet left open')

    def configure(self, cycle, address, data):
        if address == 0x0000:
            self.regs['RUN'].write(cycle, data & 0xF)
        elif address == 0x0001:
            self.regs['LATE_THR'].write(cycle, signed(data, 12))
        elif address == 0x0002:
            self.regs['CLU_TOL'].write(cycle, data & 0xFF)
        elif address == 0x0003:
            self.regs['TOT_BREAK'].write(cycle, data & 0x1FF)
        elif 0x0010 <= address < 0x0020:
            offset = address - 0x0010
            self.vtx[offset // 4][offset % 4].write(cycle, signed(data, 12))
        elif address & 0x8000:
            part = (address >> 13) & 0x3
            local = address & 0x1FFF
            if local < 0x200:
                self.table_write(cycle, part, 'walk', local, data)
            elif 0x400 <= local < 0x800:
                self.table_write(cycle, part, 'tof', local - 0x400, data)

    def run_bit(self, part, lo, hi):
        return {(value >> part) & 1 for value in self.regs['RUN'].possible(lo, hi)}

    def table_write(self, cycle, part, table, index, data):
        writes = [(c, (v >> part) & 1) for c, v in self.regs['RUN'].writes if c < cycle]
        level, cleared, raised = 0, None, None
        for write_cycle, bit in writes:
            if bit == 0 and level == 1:
                cleared = write_cycle
            if bit == 1 and level == 0:
                raised = write_cycle
            level = bit
        if level == 1:
            if cycle - raised <= REG_SETTLE:
                raise CaseError(f'table write at {cycle} right after RUN set at {raised}')
            accepted = False
        elif cleared is not None and cycle - cleared <= 4:
            accepted = False
        elif cleared is not None and cycle - cleared >= 16:
            accepted = True
        elif cleared is None and cycle >= 16:
            accepted = True
        else:
            raise CaseError(f'table write at {cycle} in the free band after RUN cleared')

        if not accepted:
            self.part_counters[part]['other'].add(cycle, cycle + HIT_COUNT_DELAY)
            return
        self.model.write_table((part, table, index), (self.index, cycle), data)

    # Crossing numbers

    def build_eras(self):
        self.eras = [0]
        for cycle in self.resyncs:
            start = resync_start(cycle)
            if start <= self.eras[-1]:
                raise CaseError(f'resynchronization at {cycle} overlaps another')
            self.eras.append(start)
        self.top_counters['resync'].events = [(c, c + HIT_COUNT_DELAY, 1) for c in self.resyncs]

    def era_at(self, cycle):
        era = 0
        for index, start in enumerate(self.eras):
            if start <= cycle:
                era = index
        return era

    def era_end(self, era):
        return self.eras[era + 1] if era + 1 < len(self.eras) else self.horizon

    def crossing_at(self, cycle):
        era = self.era_at(cycle)
        return era, (cycle - self.eras[era]) // 3

    def close_of(self, era, crossing):
        return close_cycle(self.eras[era], crossing, self.depth)

    # Hit storing

    def store_hits(self):
        self.stored = {}
        for cycle in sorted(self.epoch.hits):
            if cycle >= self.horizon:
                raise CaseError(f'hit at cycle {cycle} after the epoch ends')
            for part, word in sorted(self.epoch.hits[cycle].items()):
                self.store_hit(cycle, part, word)

    def store_hit(self, cycle, part, word):
        run = self.run_bit(part, cycle, cycle)
        if run == {0}:
            return
        maybe = len(run) > 1
        counters = self.part_counters[part]
        era, number = self.crossing_at(cycle)
        tag, pad, toa, tot = hit_fields(word)
        window = (cycle, cycle + HIT_COUNT_DELAY)

        if number < self.depth:
            outcome = 'other'
        else:
            lag = ((number & 0x1F) - tag) % 32
            crossing = number - lag
            if lag >= self.depth:
                outcome = 'late'
            else:
                entry = self.stored.setdefault((part, era, crossing), [])
                outcome = 'overflow' if len(entry) >= 4 else 'store'
                if any(hit['maybe'] for hit in entry) and len(entry) >= 4:
                    raise CaseError(f'cycle {cycle}: overflow depends on the run enable')

        if outcome != 'store':
            if maybe:
                raise CaseError(f'cycle {cycle} stream {part}: counted drop while the run enable settles')
            counters[outcome].add(*window)
            return

        brk = self.regs['TOT_BREAK'].value(cycle, cycle + HIT_PIPE, 'TOT_BREAK')
        segment = 1 if tot >= brk else 0
        walk = self.model.read_table((part, 'walk', (pad << 1) | segment), (self.index, cycle))
        if walk is None:
            raise CaseError(f'cycle {cycle} stream {part}: walk entry {(pad << 1) | segment:#x} not loaded')
        entry.append({'slot': len(entry), 'pad': pad, 'toa': toa, 'tot': tot,
                      'time': corrected_time(toa, tot, walk), 'maybe': maybe, 'cycle': cycle})

    # Window close, buffer writes, clustering

    def close_crossings(self):
        self.written = []
        self.clusters = {}
        for era in range(len(self.eras)):
            end = self.era_end(era)
            crossing = 0
            while self.close_of(era, crossing) < end - 1:
                close = self.close_of(era, crossing)
                self.written.append((close, era, crossing))
                for part in range(PARTS):
                    self.cluster_crossing(part, era, crossing, close)
                crossing += 1
        for (part, era, crossing), hits in self.stored.items():
            if hits and self.close_of(era, crossing) >= self.era_end(era) - 1 and era + 1 < len(self.eras):
                self.model.notes.append(f'epoch {self.index}: crossing {crossing} of partition {part} emptied by a resynchronization')

    def cluster_crossing(self, part, era, crossing, close):
        hits = self.stored.get((part, era, crossing), [])
        if not hits:
            return
        if any(hit['maybe'] for hit in hits):
            self.check_maybe_crossing(part, hits, close)
            return

        run = self.run_bit(part, close, close + CLUSTER_USE)
        tolerance = self.regs['CLU_TOL'].value(close, close + CLUSTER_USE, 'CLU_TOL')
        clusters = find_clusters(hits, tolerance)
        if len(clusters) > 3 and run != {1}:
            raise CaseError(f'partition {part} crossing {crossing}: fourth cluster while the run enable is off')
        if len(clusters) > 3:
            self.part_counters[part]['other'].add(close, close + CLUSTER_USE, len(clusters) - 3)

        late = []
        for index, cluster in enumerate(clusters[:3]):
            if run == {0}:
                break
            if self.cluster_late(part, cluster, close):
                if run != {1}:
                    raise CaseError(f'partition {part} crossing {crossing}: late cluster while the run enable changes')
                late.append((index, cluster))
        if late:
            self.clusters[(era, crossing, part)] = late

    def cluster_late(self, part, cluster, close):
        tof = [self.model.read_table((part, 'tof', (cluster['pad'] << 2) | z), (self.index, close + HIT_PIPE))
               for z in range(4)]
        if None in tof:
            raise CaseError(f'partition {part}: TOF word {cluster["pad"]:#x} not loaded')
        word = sum(quarter << (16 * z) for z, quarter in enumerate(tof))
        lo, hi = close + VERTEX_USE[0], close + VERTEX_USE[1]
        threshold = self.regs['LATE_THR'].value(lo, hi, 'LATE_THR')
        vertex = [[self.vtx[z][v].value(lo, hi, 'VTX') for v in range(4)] for z in range(4)]
        return is_late(residuals(cluster['time'], word), vertex, threshold)

    def check_maybe_crossing(self, part, hits, close):
        if len(hits) > 3 or not all(hit['maybe'] for hit in hits):
            raise CaseError(f'partition {part}: crossing closing at {close} mixes hits taken while the run enable settles')
        for hit in hits:
            if self.cluster_late(part, hit, close):
                raise CaseError(f'partition {part}: hit at {hit["cycle"]} taken while the run enable settles would be late')

    # Merge, trigger FIFO and link

    def trigger_path(self):
        candidates = {}
        for (era, crossing, part), late in self.clusters.items():
            candidates.setdefault((era, crossing), []).extend(
                candidate_word(crossing, part, index, cluster['pad'], cluster['time']) for index, cluster in late)
        entries = []
        for key in sorted(candidates, key=lambda key: self.close_of(*key)):
            words = [w for w in sorted(candidates[key], key=lambda w: (w >> 16) & 0xF)]
            close = self.close_of(*key)
            if len(words) > 4:
                self.top_counters['candidate'].add(close + CAND_DROP[0], close + CAND_DROP[1], len(words) - 4)
            entries.append({'close': close, 'words': words[:4]})

        link_zones = [(start, start + length) for start, length in self.epoch.link_resets]
        for fall, _ in link_zones:
            self.top_counters['candidate'].lose(fall)

        # Every entry takes the same core-side path, so occupancy is judged on nominal times
        previous_end = None
        ends = []
        for entry in entries:
            close = entry['close']
            judged = close + ENTRY_WRITE - 1
            # Interface, Link reset: an entry judged from four cycles after the
            # fall of rst_link_n until four cycles after its release is
            # dropped. One judged earlier and still waiting is lost, or
            # dropped if judged in the four cycles after the fall; one judged
            # five cycles after the release is dropped or sent; later ones
            # are sent.
            if any(fall + 4 <= judged <= release + 4 for fall, release in link_zones):
                continue
            optional = False
            if any((fall - 31 <= close and judged < fall + 4) or judged == release + 5
                   for fall, release in link_zones):
                optional = True

            written = close + ENTRY_WRITE
            occupancy = sum(1 for end in ends if end > written - 5)
            if occupancy > 3:
                optional = True
                self.top_counters['candidate'].lose(close + CAND_DROP[0])

            available = written + ENTRY_SYNC
            start = available if previous_end is None else max(available, previous_end + LINK_PERIOD)
            end = self.link_send(start, len(entry['words']))
            ends.append(end)

            if self.epoch.reset is not None and end + ENTRY_SLACK >= self.epoch.reset[0]:
                optional = True
            elif end > self.horizon + FRAME_LIMIT:
                raise CaseError(f'entry of close {close} never leaves')

            quiet_link = not any(fall - 40 <= close <= release + 40 for fall, release in link_zones)
            uncontended = (not optional and quiet_link and start == available
                           and (previous_end is None or previous_end <= available - 6)
                           and self.trg.high_over(close - 30, close + 30))
            previous_end = end
            self.model.entries.append({'epoch': self.index, 'close': close if uncontended else None,
                                       'optional': optional, 'words': entry['words']})

    def link_send(self, start, count):
        time = start
        sent = 0
        while True:
            if self.trg.at(int(time)):
                sent += 1
                if sent == count:
                    return time
            time += LINK_PERIOD
            if time > self.horizon + 2 * FRAME_LIMIT:
                return time

    # Readout

    def written_state(self, era, effective):
        """Last written crossing and count of written crossings of an era at a cycle."""
        count = 0
        for close, written_era, crossing in self.written:
            if written_era == era and close <= effective:
                count = crossing + 1
        return count

    def record_outcomes(self, xing, lo, hi):
        outcomes = set()
        for effective in range(lo, hi + 1):
            eras = {self.era_at(effective - 3), self.era_at(effective + 3)}
            for era in eras:
                count = self.written_state(era, effective)
                if count == 0:
                    outcomes.add(None)
                    continue
                last = count - 1
                distance = ((last & 0xFFF) - xing) % 4096
                if distance < min(count, BUFFER_WORDS):
                    outcomes.add((era, last - distance))
                else:
                    outcomes.add(None)
        return outcomes

    def record_hits(self, outcome):
        if outcome is None:
            return None
        era, crossing = outcome
        hits = []
        for part in range(PARTS):
            stored = self.stored.get((part, era, crossing), [])
            if any(hit['maybe'] for hit in stored):
                raise CaseError(f'accept reads crossing {crossing} taken while the run enable settles')
            hits.append([hit_word(crossing, h['pad'], h['toa'], h['tot']) for h in stored])
        return hits

    def frame_done(self, start, words, slack):
        count = 0
        cycle = start
        limit = self.horizon + FRAME_LIMIT
        while cycle < limit:
            if self.ro.at(cycle):
                count += 1
                if count == words:
                    return cycle + slack
            cycle += 1
        return limit + slack

    def readout(self):
        events = [(cycle, 0, None) for cycle in self.resyncs] + [(a['cycle'], 1, a) for a in self.accepts]
        live = []
        frames = []
        for cycle, kind, accept in sorted(events, key=lambda event: event[:2]):
            if kind == 0:
                self.flush_queue(live, cycle)
                continue

            waiting_fast = sum(1 for frame in live if frame['send_fast'] > cycle)
            waiting_slow = sum(1 for frame in live if frame['send_slow'] > cycle)
            if (waiting_fast >= 8) != (waiting_slow >= 8):
                raise CaseError(f'accept at {cycle}: queue-full drop depends on timing')
            if waiting_fast >= 8:
                self.top_counters['accept'].add(cycle, cycle + 4)
                continue

            frame = {'arrival': cycle, 'xing': accept['xing']}
            if len(live) < 2:
                frame['send_fast'] = frame['send_slow'] = cycle
            else:
                frame['send_fast'] = max(cycle, live[-2]['done_fast'] + 1)
                frame['send_slow'] = max(cycle, live[-2]['done_slow'] + 3)
            lo = frame['send_fast'] + READ_BAND[0]
            hi = frame['send_slow'] + READ_BAND[1]
            outcomes = sorted(self.record_outcomes(accept['xing'], lo, hi), key=lambda o: (o is None, o))
            frame['outcomes'] = [self.record_hits(outcome) for outcome in outcomes]
            sizes = [3 + (sum(len(words) for words in o) if o else 0) for o in frame['outcomes']]

            previous_fast = live[-1]['done_fast'] if live else -1
            previous_slow = live[-1]['done_slow'] if live else -1
            frame['done_fast'] = self.frame_done(max(frame['send_fast'] + HEADER_MIN, previous_fast + 1), min(sizes), 0)
            frame['done_slow'] = self.frame_done(max(frame['send_slow'] + HEADER_MAX, previous_slow - FRAME_SLACK + 1),
                                                 max(sizes), FRAME_SLACK)
            frame['previous_done'] = previous_slow
            live.append(frame)
            frames.append(frame)

        for frame in frames:
            if not frame.get('flushed'):
                self.emit_frame(frame)

    def flush_queue(self, live, cycle):
        flushed = []
        for frame in live:
            if frame['send_slow'] <= cycle + 1:
                continue
            if frame['send_fast'] <= cycle + 4:
                raise CaseError(f'accept at {frame["arrival"]} may or may not be sent before the resynchronization')
            flushed.append(frame)
        for frame in flushed:
            frame['flushed'] = True
            live.remove(frame)
        if flushed:
            self.top_counters['accept'].add(cycle, cycle + HIT_COUNT_DELAY, len(flushed))

    def emit_frame(self, frame):
        reset = self.epoch.reset
        if reset is not None:
            first_header = frame['send_fast'] + HEADER_MIN
            while first_header < reset[0] and not self.ro.at(first_header):
                first_header += 1
            if first_header >= reset[0]:
                return
            if frame['done_slow'] >= reset[0]:
                raise CaseError(f'frame of accept at {frame["arrival"]} may be cut by the core reset')
        if frame['done_slow'] >= self.horizon + FRAME_LIMIT:
            raise CaseError(f'frame of accept at {frame["arrival"]} never completes')

        read_lo = frame['send_fast'] + READ_COUNT[0]
        read_hi = frame['send_slow'] + READ_COUNT[1]
        sums = {}
        for name in ('late', 'overflow', 'other'):
            values = [self.part_counters[p][name].sample(read_lo, read_hi) for p in range(PARTS)]
            sums[name] = None if None in values else sum(values) & 0xFF
        trailer_lo = frame['send_fast'] + HEADER_MIN
        tops = {name: counter.sample(trailer_lo, frame['done_slow']) for name, counter in self.top_counters.items()}

        xing = frame['xing']
        alternatives = []
        for outcome in frame['outcomes']:
            flags = 0
            counts = 0
            words = []
            for part in range(PARTS):
                if outcome is None:
                    flags |= 1 << part
                    continue
                counts |= len(outcome[part]) << (3 * part)
                words.extend((word, 0xFFFFFFFF) for word in outcome[part])
            header = (0b10 << 30) | (flags << 24) | (xing << 12) | counts
            trailer0, mask0 = self.pack_trailer(0b110, sums['late'], sums['overflow'], sums['other'])
            trailer1, mask1 = self.pack_trailer(0b111, tops['accept'], tops['candidate'], tops['resync'])
            alternatives.append([(header, 0xFFFFFFFF)] + words + [(trailer0, mask0), (trailer1, mask1)])

        immediate = frame['send_fast'] == frame['send_slow'] == frame['arrival']
        uncontended = (immediate and frame['previous_done'] < frame['arrival']
                       and self.ro.high_over(frame['arrival'], frame['done_slow']))
        self.model.frames.append({'epoch': self.index, 'accept': frame['arrival'] if uncontended else None,
                                  'alternatives': alternatives})

    @staticmethod
    def pack_trailer(code, high, middle, low):
        word = code << 29
        mask = 0xFF000000
        for value, shift in ((high, 16), (middle, 8), (low, 0)):
            if value is None:
                continue
            word |= value << shift
            mask |= 0xFF << shift
        return word, mask


# Expected-output file

def format_expected(model):
    lines = []
    for entry in model.entries:
        close = '-' if entry['close'] is None else str(entry['close'])
        lines.append(f"ENTRY {entry['epoch']} {close} {1 if entry['optional'] else 0}")
        lines.extend(f'TRG {word:08x}' for word in entry['words'])
        lines.append('ENDENTRY')
    for frame in model.frames:
        accept = '-' if frame['accept'] is None else str(frame['accept'])
        lines.append(f"FRAME {frame['epoch']} {accept}")
        for number, alternative in enumerate(frame['alternatives']):
            if number:
                lines.append('ALT')
            lines.extend(f'W {word:08x} {mask:08x}' for word, mask in alternative)
        lines.append('ENDFRAME')
    return lines


def run_stim(text, depth=WINDOW_DEPTH):
    return Model(depth).run(parse_stim(text))


def main(argv):
    if len(argv) != 2:
        print('usage: dht_model.py NAME.stim', file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        model = run_stim(handle.read())
    print('\n'.join(format_expected(model)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
