"""Martos-HBA reference model at transaction level."""

import heapq

HOSTS = 1024
SKETCH_REGISTERS = 64
EPOCH_MODULUS = 1 << 16
BEACON_MODULUS = 1 << 24

SOURCE_POLYNOMIAL = 0x04C11DB7
DESTINATION_POLYNOMIAL = 0x1EDC6F41

# report kind bits
KIND_EVICT = 1 << 0
KIND_EPOCH = 1 << 1
KIND_TRAFFIC = 1 << 2
KIND_SKETCH = 1 << 3
KIND_BEACON = 1 << 4
THRESHOLD_KINDS = KIND_TRAFFIC | KIND_SKETCH | KIND_BEACON

HSUM_EMPTY = 0x200000
ZEROS_EMPTY = 64

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_EPOCH_CFG = 0x00C
REG_REPORT_EN = 0x010
REG_BYTES_THR_LO = 0x014
REG_BYTES_THR_HI = 0x018
REG_SYN_THR = 0x01C
REG_SKETCH_THR = 0x020
REG_BEACON_CFG = 0x024
REG_BEACON_GAP = 0x028
REG_EPOCH = 0x02C
REG_STAT_BASE = 0x100
ID_VALUE = 0x48424101

# read-write registers and their field masks
WRITABLE = {
    REG_CTRL: 0x0000_0701,
    REG_EPOCH_CFG: 0x0000_3F3F,
    REG_REPORT_EN: 0x0000_001F,
    REG_BYTES_THR_LO: 0xFFFF_FFFF,
    REG_BYTES_THR_HI: 0x0000_00FF,
    REG_SYN_THR: 0x0000_FFFF,
    REG_SKETCH_THR: 0x00FF_FFFF,
    REG_BEACON_CFG: 0x0000_0FFF,
    REG_BEACON_GAP: 0x00FF_FFFF,
}

# statistics
STAT_ACCEPTED = 0
STAT_MISROUTED = 1
STAT_EVICTIONS = 2
STAT_RPT_EVICT = 3
STAT_RPT_EPOCH = 4
STAT_RPT_TRAFFIC = 5
STAT_RPT_SKETCH = 6
STAT_RPT_BEACON = 7
STAT_HOLD_WINDOW = 8
STAT_HOLD_REPORT = 9
STAT_HOLD_SWEEP = 10
STAT_SKIPPED_READS = 11
STAT_COUNT = 12

# Hold cycles and skipped reads depend on cycle timing, which a transaction model does not have.
CYCLE_STATISTICS = (STAT_HOLD_WINDOW, STAT_HOLD_REPORT, STAT_HOLD_SWEEP, STAT_SKIPPED_READS)

STAT_MASK = (1 << 48) - 1

# field positions, (least significant bit, width)
UPDATE_FIELDS = {
    "src_addr": (0, 32),
    "dst_addr": (32, 32),
    "src_port": (64, 16),
    "dst_port": (80, 16),
    "byte_delta": (96, 32),
    "packet_delta": (128, 16),
    "tcp_flags": (144, 8),
    "timestamp": (160, 48),
}

REPORT_FIELDS = {
    "kind": (0, 5),
    "slice": (5, 3),
    "address": (8, 32),
    "epoch": (40, 16),
    "bytes": (56, 40),
    "packets": (96, 24),
    "updates": (120, 16),
    "syn": (136, 16),
    "rst": (152, 16),
    "lowport": (168, 16),
    "hsum": (184, 24),
    "zeros": (208, 8),
    "cand": (216, 32),
    "streak": (248, 8),
}

COUNTER_WIDTHS = {
    "bytes": 40,
    "packets": 24,
    "updates": 16,
    "syn": 16,
    "rst": 16,
    "lowport": 16,
}

TCP_SYN = 1 << 1
TCP_RST = 1 << 2
TCP_ACK = 1 << 4


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def pack(fields, layout):
    word = 0
    for name, (lsb, width) in layout.items():
        value = fields.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(word, layout):
    return {name: field(word, lsb, width) for name, (lsb, width) in layout.items()}


def pack_update(**fields):
    return pack(fields, UPDATE_FIELDS)


def unpack_update(word):
    return unpack(word, UPDATE_FIELDS)


def unpack_report(word):
    return unpack(word, REPORT_FIELDS)


def crc32(value, polynomial):
    crc = 0
    for bit in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = ((crc << 1) & 0xFFFF_FFFF) ^ (polynomial if feedback else 0)
    return crc


def source_hash(address):
    return crc32(address, SOURCE_POLYNOMIAL)


def destination_hash(address):
    return crc32(address, DESTINATION_POLYNOMIAL)


def host_slice(address):
    return source_hash(address) >> 29


def host_index(address):
    return source_hash(address) & (HOSTS - 1)


def register_rank(digest):
    """Sketch register and rank from a destination hash."""
    leading_zeros = 26 - (digest >> 6).bit_length()
    return digest & 0x3F, min(leading_zeros + 1, 15)


def sketch_position(address):
    return register_rank(destination_hash(address))


def saturating_add(value, increment, width):
    return min(value + increment, (1 << width) - 1)


def epoch_is_newer(epoch, current):
    return 1 <= (epoch - current) % EPOCH_MODULUS <= 32767


def epoch_is_far(epoch, base):
    """Whether an advance to epoch waits for a running sweep: it lies 2^15 or more beyond the sweep base."""
    return (epoch - base) % EPOCH_MODULUS >= EPOCH_MODULUS // 2


class Settings:
    """The datapath copy of the configuration registers."""

    def __init__(self, registers):
        self.enable = registers[REG_CTRL] & 1
        self.slice = (registers[REG_CTRL] >> 8) & 0x7
        self.epoch_shift = registers[REG_EPOCH_CFG] & 0x3F
        self.beacon_shift = (registers[REG_EPOCH_CFG] >> 8) & 0x3F
        self.report_enable = registers[REG_REPORT_EN] & 0x1F
        self.bytes_threshold = registers[REG_BYTES_THR_LO] | (registers[REG_BYTES_THR_HI] << 32)
        self.syn_threshold = registers[REG_SYN_THR]
        self.sketch_threshold = registers[REG_SKETCH_THR]
        self.streak_threshold = registers[REG_BEACON_CFG] & 0xFF
        self.tolerance_shift = (registers[REG_BEACON_CFG] >> 8) & 0xF
        self.minimum_gap = registers[REG_BEACON_GAP]


class Beacon:
    def __init__(self, destination, time):
        self.cand = destination
        self.last = time
        self.mean = 0
        self.dev = 0
        self.streak = 0
        self.crossed = False


class Host:
    """One host entry with its sketch and beacon record."""

    def __init__(self, address, epoch, destination, beacon_time):
        self.address = address
        self.epoch = epoch
        self.bytes = 0
        self.packets = 0
        self.updates = 0
        self.syn = 0
        self.rst = 0
        self.lowport = 0
        self.registers = [0] * SKETCH_REGISTERS
        self.hsum = HSUM_EMPTY
        self.zeros = ZEROS_EMPTY
        self.beacon = Beacon(destination, beacon_time)
        self.reported = 0

    def copy(self):
        twin = Host.__new__(Host)
        twin.__dict__.update(self.__dict__)
        twin.registers = list(self.registers)
        twin.beacon = Beacon.__new__(Beacon)
        twin.beacon.__dict__.update(self.beacon.__dict__)
        return twin


class Report:
    """A report word with the operation that made it."""

    def __init__(self, word, origin, sequence, index):
        self.word = word
        self.origin = origin
        self.sequence = sequence
        self.index = index

    def fields(self):
        return unpack_report(self.word)

    def __repr__(self):
        return f"Report({self.origin} {self.sequence} index {self.index:#05x}: {self.word:064x})"


class Slice:
    """One Martos-HBA slice, fed with register writes, resets and accepted updates in order.

    sweep_progress gives the position of sweep visits relative to updates, which the interface leaves free
    within bounds. It is called with n, the number of the update about to enter counted from 1 after the
    advancing update, and returns how many indices the sweep has visited before that update enters. With
    None, the caller moves the sweep itself through visit(), visit_through() and finish_sweep().

    An advance whose epoch lies 2^15 or more beyond the sweep base while a sweep runs lets that sweep finish
    before it is applied, as the update waits at the head of the input buffer.
    """

    def __init__(self, sweep_progress=None):
        self.sweep_progress = sweep_progress
        self.registers = {offset: 0 for offset in WRITABLE}
        self.settings = Settings(self.registers)
        self.stat_holding = 0
        self._clear_core()

    # resets

    def _clear_core(self):
        self.table = [None] * HOSTS
        self.epoch = None
        self.base = None
        self.sweep_next = None
        self.sweep_count = 0
        self.sweep_updates = 0
        self.sweep_stale = []
        self.stats = [0] * STAT_COUNT
        self.reports = []
        self.sequence = 0

    def core_reset(self):
        """A core reset alone, asserted and released, with its table walk."""
        self._clear_core()
        self.settings = Settings(self.registers)

    def apb_reset(self):
        """An APB reset alone. The datapath keeps the settings it copied until it is next idle and disabled."""
        self.registers = {offset: 0 for offset in WRITABLE}
        self.stat_holding = 0

    # registers

    def write(self, offset, value):
        """An APB write. Returns the error flag."""
        # A write made while ENABLE is clear lets the sweep run out and then refreshes the copy, including
        # the write that sets ENABLE. This assumes that software waits for IDLE before enabling again.
        if offset in WRITABLE:
            was_enabled = self.registers[REG_CTRL] & 1
            if not was_enabled:
                self.finish_sweep()
            self.registers[offset] = value & WRITABLE[offset]
            if not was_enabled:
                self.settings = Settings(self.registers)
            return False
        return not self._readable(offset)

    def _readable(self, offset):
        if offset in WRITABLE or offset in (REG_ID, REG_STATUS, REG_EPOCH):
            return True
        return REG_STAT_BASE <= offset < REG_STAT_BASE + 8 * STAT_COUNT and offset % 4 == 0

    def read(self, offset):
        """An APB read. Returns (data, error). Data is None for a statistic the model does not keep."""
        if not self._readable(offset):
            return 0, True
        if offset in WRITABLE:
            return self.registers[offset], False
        if offset == REG_ID:
            return ID_VALUE, False
        if offset == REG_STATUS:
            return self.status(), False
        if offset == REG_EPOCH:
            return (self.epoch or 0), False
        number = (offset - REG_STAT_BASE) // 8
        if offset % 8 == 4:
            return self.stat_holding, False
        if number in CYCLE_STATISTICS:
            self.stat_holding = None
            return None, False
        count = self.stats[number] & STAT_MASK
        self.stat_holding = count >> 32
        return count & 0xFFFF_FFFF, False

    def status(self):
        sweep = self.sweep_next is not None
        active = self.registers[REG_CTRL] & 1
        return (sweep << 1) | ((not sweep) << 2) | (active << 3) | ((self.epoch is not None) << 4)

    def snapshot(self):
        """A copy of the state to return to. Entries are replaced, never changed in place, so the table
        is copied by reference."""
        return (
            list(self.table), self.epoch, self.base, self.sweep_next, self.sweep_count, self.sweep_updates,
            list(self.sweep_stale), list(self.stats), len(self.reports), self.sequence, dict(self.registers),
            self.settings, self.stat_holding,
        )

    def restore(self, saved):
        (table, self.epoch, self.base, self.sweep_next, self.sweep_count, self.sweep_updates, stale, stats, length,
         self.sequence, registers, self.settings, self.stat_holding) = saved
        self.table = list(table)
        self.sweep_stale = list(stale)
        self.stats = list(stats)
        self.registers = dict(registers)
        del self.reports[length:]

    # host state

    def entry(self, index):
        return self.table[index]

    def host(self, address):
        entry = self.table[host_index(address)]
        if entry is not None and entry.address == address:
            return entry
        return None

    def crossed(self, host):
        settings = self.settings
        kinds = 0
        if host.bytes >= settings.bytes_threshold or host.syn >= settings.syn_threshold:
            kinds |= KIND_TRAFFIC
        if host.hsum < settings.sketch_threshold:
            kinds |= KIND_SKETCH
        if host.beacon.crossed:
            kinds |= KIND_BEACON
        return kinds

    def owed(self, host):
        return self.crossed(host) & self.settings.report_enable & ~host.reported & THRESHOLD_KINDS

    def _word(self, host, kind):
        return pack({
            "kind": kind,
            "slice": self.settings.slice,
            "address": host.address,
            "epoch": host.epoch,
            "bytes": host.bytes,
            "packets": host.packets,
            "updates": host.updates,
            "syn": host.syn,
            "rst": host.rst,
            "lowport": host.lowport,
            "hsum": host.hsum,
            "zeros": host.zeros,
            "cand": host.beacon.cand,
            "streak": host.beacon.streak,
        }, REPORT_FIELDS)

    def _report(self, host, kind, origin, index):
        word = self._word(host, kind)
        report = Report(word, origin, self.sequence, index)
        self.reports.append(report)
        if kind & KIND_EVICT:
            self.stats[STAT_RPT_EVICT] += 1
        if kind & KIND_EPOCH:
            self.stats[STAT_RPT_EPOCH] += 1
        if kind & KIND_TRAFFIC:
            self.stats[STAT_RPT_TRAFFIC] += 1
        if kind & KIND_SKETCH:
            self.stats[STAT_RPT_SKETCH] += 1
        if kind & KIND_BEACON:
            self.stats[STAT_RPT_BEACON] += 1
        return report

    def _displace(self, host, kind, origin, index):
        """Displacement report, if its kind is enabled. Returns the report or None."""
        # The owed threshold kinds of a host whose displacement report is disabled go with it.
        if not kind & self.settings.report_enable:
            return None
        return self._report(host, kind | self.owed(host), origin, index)

    # sweep

    def _start_sweep(self):
        self.sweep_next = 0
        self.sweep_count += 1
        self.sweep_updates = 0
        self.sweep_stale = [
            index for index, entry in enumerate(self.table)
            if entry is not None and entry.epoch != self.epoch
        ]
        heapq.heapify(self.sweep_stale)

    def _is_stale(self, index):
        entry = self.table[index]
        return entry is not None and entry.epoch != self.epoch

    def next_stale(self):
        """The next index that the sweep will find holding a host of an older epoch, or None."""
        if self.sweep_next is None:
            return None
        while self.sweep_stale:
            index = self.sweep_stale[0]
            if index >= self.sweep_next and self._is_stale(index):
                return index
            heapq.heappop(self.sweep_stale)
        return None

    def preview_visit(self, index):
        """The report that the sweep visit of a stale index would make, as a word, or None."""
        if not KIND_EPOCH & self.settings.report_enable:
            return None
        entry = self.table[index]
        return self._word(entry, KIND_EPOCH | self.owed(entry))

    def visit(self):
        """One sweep visit at the next index. Returns its report or None."""
        if self.sweep_next is None:
            return None
        index = self.sweep_next
        report = None
        entry = self.table[index]
        if entry is not None and entry.epoch != self.epoch:
            report = self._displace(entry, KIND_EPOCH, "sweep", index)
            self.table[index] = None
        self.sweep_next += 1
        if self.sweep_next == HOSTS:
            self.sweep_next = None
            self.sweep_stale = []
        return report

    def visit_through(self, last):
        """Sweep visits up to and including index last. Only stale indices make a difference, so the
        visits between them are taken in one step."""
        reports = []
        while self.sweep_next is not None and self.sweep_next <= last:
            stale = self.next_stale()
            if stale is None or stale > last:
                self.sweep_next = last + 1
                if self.sweep_next >= HOSTS:
                    self.sweep_next = None
                    self.sweep_stale = []
                break
            self.sweep_next = stale
            report = self.visit()
            if report is not None:
                reports.append(report)
        return reports

    def finish_sweep(self):
        return self.visit_through(HOSTS - 1)

    def sweep_visited(self):
        if self.sweep_next is None:
            return HOSTS
        return self.sweep_next

    def sweep_base(self):
        """The value that E held when the last complete sweep began, and E itself while no sweep runs."""
        if self.sweep_next is None:
            return self.epoch
        return self.base

    # updates

    def update(self, word):
        """One accepted update. Returns the reports made by the sweep visits before it and by itself."""
        fields = unpack_update(word)
        # A misrouted update was taken at the port, so it counts as accepted.
        settings = self.settings
        self.stats[STAT_ACCEPTED] += 1
        address = fields["src_addr"]
        if host_slice(address) != settings.slice:
            self.stats[STAT_MISROUTED] += 1
            return []

        reports = []
        if self.sweep_next is not None and self.sweep_progress is not None:
            self.sweep_updates += 1
            target = self.sweep_progress(self.sweep_updates)
            reports += self.visit_through(target - 1)

        self.sequence += 1
        timestamp = fields["timestamp"]
        epoch = (timestamp >> settings.epoch_shift) % EPOCH_MODULUS
        advance = False
        if self.epoch is None:
            self.epoch = epoch
        elif epoch_is_newer(epoch, self.epoch):
            # A restart keeps the base of the sweep it restarts, and any other sweep starts from the E before it.
            if self.sweep_next is not None and epoch_is_far(epoch, self.base):
                reports += self.finish_sweep()
            if self.sweep_next is None:
                self.base = self.epoch
            self.epoch = epoch
            advance = True

        index = host_index(address)
        destination = fields["dst_addr"]
        beacon_time = (timestamp >> settings.beacon_shift) % BEACON_MODULUS
        entry = self.table[index]
        displaced = None
        new = True
        if entry is None:
            pass
        elif entry.address == address and entry.epoch == self.epoch:
            new = False
            entry = entry.copy()
            self.table[index] = entry
        elif entry.address == address:
            displaced = self._displace(entry, KIND_EPOCH, "update", index)
        elif entry.epoch != self.epoch:
            # Not counted as an eviction, since the sweep may have emptied the entry first.
            displaced = self._displace(entry, KIND_EPOCH, "update", index)
        else:
            self.stats[STAT_EVICTIONS] += 1
            displaced = self._displace(entry, KIND_EVICT, "update", index)
        if new:
            entry = Host(address, self.epoch, destination, beacon_time)
            self.table[index] = entry

        self._count(entry, fields)
        self._sketch(entry, destination)
        self._beacon(entry, destination, beacon_time, new)

        if displaced is not None:
            reports.append(displaced)
        else:
            kinds = self.owed(entry)
            if kinds:
                entry.reported |= kinds
                reports.append(self._report(entry, kinds, "update", index))

        if advance:
            self._start_sweep()
        return reports

    def _count(self, host, fields):
        flags = fields["tcp_flags"]
        host.bytes = saturating_add(host.bytes, fields["byte_delta"], 40)
        host.packets = saturating_add(host.packets, fields["packet_delta"], 24)
        host.updates = saturating_add(host.updates, 1, 16)
        if flags & TCP_SYN and not flags & TCP_ACK:
            host.syn = saturating_add(host.syn, 1, 16)
        if flags & TCP_RST:
            host.rst = saturating_add(host.rst, 1, 16)
        if fields["dst_port"] < 1024:
            host.lowport = saturating_add(host.lowport, 1, 16)

    def _sketch(self, host, destination):
        register, rank = sketch_position(destination)
        value = host.registers[register]
        if rank > value:
            host.hsum += (1 << (15 - rank)) - (1 << (15 - value))
            if value == 0:
                host.zeros -= 1
            host.registers[register] = rank

    def _beacon(self, host, destination, time, new):
        beacon = host.beacon
        settings = self.settings
        if new:
            pass
        elif destination != beacon.cand:
            beacon.cand = destination
            beacon.last = time
            beacon.mean = 0
            beacon.dev = 0
            beacon.streak = 0
        else:
            interval = (time - beacon.last) % BEACON_MODULUS
            beacon.last = time
            if interval < settings.minimum_gap:
                pass
            elif beacon.streak == 0:
                beacon.mean = interval
                beacon.dev = 0
                beacon.streak = 1
            else:
                error = abs(interval - beacon.mean)
                if error <= (beacon.mean >> settings.tolerance_shift) + beacon.dev:
                    beacon.streak = min(beacon.streak + 1, 255)
                    beacon.mean += (interval - beacon.mean) // 8
                    beacon.dev += (error - beacon.dev) // 8
                else:
                    beacon.mean = interval
                    beacon.dev = 0
                    beacon.streak = 1
        if beacon.streak >= settings.streak_threshold:
            beacon.crossed = True


# Throughput: the read point and the forwarding windows, cycle by cycle
#
# The transaction model above has no cycles, so it says nothing about holds. The functions below follow the
# read point at C2 and one stage's window from C2 to window entry at the end of C5, for throughput questions
# only: which cycles the front end holds for a full window, and which reads are skipped. They have the rules of
# the specification's "Forwarding windows" and "Rules the models fix": every update at C2 reads its bank unless
# an update at C3 or C4 has its index, a write enters the window at the end of C5, every bank that is not read
# drains its oldest entry, and the front end holds for one cycle when the window is full, a write enters and
# every entry waits on the bank that C2 is about to read. The three windows see the same writes on updates, so
# one window stands for all three. Report and sweep holds are not modelled (the sustained workload has none).

BANKS = 4
PIPELINE_AFTER_READ = 3  # C3, C4 and C5: a write enters the window three cycles after its read at C2


class WindowRun:
    """Result of window_holds: the update number at C2 in each hold cycle, and the number of skipped reads."""

    def __init__(self, holds, skipped, cycles):
        self.holds = holds
        self.skipped = skipped
        self.cycles = cycles

    def __repr__(self):
        return f"WindowRun({len(self.holds)} holds, {self.skipped} skipped reads, {self.cycles} cycles)"


def window_holds(indices, depth, window_skip=False):
    """Hold cycles and skipped reads for a stream of updates offered to C2 back to back, given by their table
    indices.

    window_skip adds the skip of the throughput attempt: an update at C2 also skips its reads when the window
    holds its index's youngest entry and that entry could not drain in the cycle before (it entered at the end
    of that cycle, or was not the oldest entry of its bank at its start), so that the decision can be registered
    a cycle ahead, as the present skip is. In the cycle of the skip, that entry is pinned: its bank drains the
    oldest of its other entries, and the merge takes the whole word from the pinned entry.
    """
    entries = []  # [index, age, eligible], eligible: could not drain in the cycle before
    age = 0
    holds = []
    skipped = 0
    stages = [None] * PIPELINE_AFTER_READ  # indices at C3, C4 and C5, None for a bubble
    position = 0
    cycle = 0
    while position < len(indices) or any(stage is not None for stage in stages):
        at_c2 = indices[position] if position < len(indices) else None
        c3, c4, c5 = stages
        oldest = {}
        for entry in entries:
            bank = entry[0] % BANKS
            if bank not in oldest or entry[1] < oldest[bank][1]:
                oldest[bank] = entry
        skip = False
        pinned = None
        if at_c2 is not None:
            skip = at_c2 in (c3, c4)
            if not skip and window_skip:
                mine = [entry for entry in entries if entry[0] == at_c2]
                if mine:
                    youngest = max(mine, key=lambda entry: entry[1])
                    if youngest[2]:
                        skip = True
                        pinned = youngest
        read = at_c2 is not None and not skip
        read_bank = at_c2 % BANKS if read else None
        write = c5 is not None
        hold = (len(entries) == depth and write and read
                and all(entry[0] % BANKS == read_bank for entry in entries))
        if hold:
            holds.append(position)
        elif skip:
            skipped += 1
        leaving = []
        for bank in range(BANKS):
            if bank == read_bank and not hold:
                continue
            candidates = [entry for entry in entries if entry[0] % BANKS == bank and entry is not pinned]
            if candidates:
                leaving.append(min(candidates, key=lambda entry: entry[1]))
        entries = [entry for entry in entries if not any(entry is gone for gone in leaving)]
        for entry in entries:
            entry[2] = not any(entry is first for first in oldest.values())
        if write:
            age += 1
            entries.append([c5, age, True])
        if len(entries) > depth:
            raise AssertionError(f"cycle {cycle}: the window refuses a write")
        if hold:
            stages = [None, c3, c4]
        else:
            stages = [at_c2, c3, c4]
            position += 1
        cycle += 1
    return WindowRun(holds, skipped, cycle)


def fewest_holds(indices, depth):
    """The fewest hold cycles that any schedule of holds and drains reaches on a stream, with the design's rules
    for reads (every update at C2 reads its bank unless an update at C3 or C4 has its index, no read in a hold
    cycle) and for the window (each write takes one entry from the end of C5 until it drains, at most depth
    entries, each bank reads or writes once a cycle). The front end may hold in any cycle, knowing the whole
    stream.

    Entries of one bank are alike for capacity, and draining never costs anything under these rules, so the
    state is the valid bits of C3 to C5 and the number of entries of each bank, and every bank that is not read
    drains. Dynamic programming over the update at C2, with the hold cycles of one update taken in turn.
    """
    total = len(indices)

    def stage_indices(position, valid):
        found = []
        number = min(position, total) - 1
        for bit in valid:
            if bit and number >= 0:
                found.append(indices[number])
                number -= 1
            else:
                found.append(None)
        return found

    def step(counts, c5, read_bank):
        after = [count - 1 if count and bank != read_bank else count for bank, count in enumerate(counts)]
        if c5 is not None:
            after[c5 % BANKS] += 1
        return tuple(after) if sum(after) <= depth else None

    layer = {((0, 0, 0), (0,) * BANKS): 0}
    for position in range(total + PIPELINE_AFTER_READ):
        waiting = dict(layer)
        while waiting and position < total:
            held = {}
            for (valid, counts), cost in waiting.items():
                after = step(counts, stage_indices(position, valid)[2], None)
                state = ((0, valid[0], valid[1]), after)
                if after is not None and layer.get(state, cost + 2) > cost + 1:
                    layer[state] = held[state] = cost + 1
            waiting = held
        moved = {}
        for (valid, counts), cost in layer.items():
            c3, c4, c5 = stage_indices(position, valid)
            read_bank = None
            if position < total and indices[position] not in (c3, c4):
                read_bank = indices[position] % BANKS
            after = step(counts, c5, read_bank)
            state = ((int(position < total), valid[0], valid[1]), after)
            if after is not None and moved.get(state, cost + 1) > cost:
                moved[state] = cost
        layer = moved
    return min(layer.values())


# The sign-off bench's sustained workload ("+test=workload" of tb/hba_tb.sv), made again from the bench's own
# generator: xorshift64 from the bench's seed, the bench's draws in its order (the 120 draws of the reset and
# configuration first), then 48 hot, 600 warm and 2,000 cold hosts of slice 3 and 20,000 updates, 40% to hot
# hosts, 40% warm, 20% cold. The bench makes a host from a hash with the inverse of the source hash.

WORKLOAD_UPDATES = 20000
_MASK64 = (1 << 64) - 1


class _BenchRandom:
    def __init__(self, seed=1, skip=120):
        self.state = 0x2545_F491_4F6C_DD1D ^ ((seed * 0x9E37_79B9_7F4A_7C15) & _MASK64)
        for _ in range(skip):
            self.next()

    def next(self):
        state = self.state
        state ^= (state << 13) & _MASK64
        state ^= state >> 7
        state ^= (state << 17) & _MASK64
        self.state = state
        return state

    def below(self, limit):
        return self.next() % limit

    def random32(self):
        return (self.next() >> 16) & 0xFFFF_FFFF


_SOURCE_INVERSE = None


def source_address(digest):
    """The address whose source hash is digest (the hash is linear and invertible over GF(2))."""
    global _SOURCE_INVERSE
    if _SOURCE_INVERSE is None:
        rows = [(source_hash(1 << bit), 1 << bit) for bit in range(32)]
        basis = {}
        for value, origin in rows:
            for bit in range(31, -1, -1):
                if not value >> bit & 1:
                    continue
                if bit in basis:
                    value ^= basis[bit][0]
                    origin ^= basis[bit][1]
                else:
                    basis[bit] = (value, origin)
                    break
        for bit in sorted(basis):
            for other in basis:
                if other != bit and basis[other][0] >> bit & 1:
                    basis[other] = (basis[other][0] ^ basis[bit][0], basis[other][1] ^ basis[bit][1])
        _SOURCE_INVERSE = {bit: basis[bit][1] for bit in basis}
    address = 0
    for bit in range(32):
        if digest >> bit & 1:
            address ^= _SOURCE_INVERSE[bit]
    return address


def sustained_workload():
    """The update words of the bench's sustained workload, in the order the bench offers them."""
    generator = _BenchRandom()

    def random_host():
        return source_address(3 << 29 | (generator.random32() & 0x1FFF_FFFF))

    hot = []
    for _ in range(48):
        host = random_host()
        hot.append((host, generator.random32(), generator.random32()))
    warm = [random_host() for _ in range(600)]
    cold = [random_host() for _ in range(2000)]
    timestamp = 0x10_0000
    words = []
    for _ in range(WORKLOAD_UPDATES):
        pick = generator.below(100)
        if pick < 40:
            host, first, second = hot[generator.below(48)]
            destination = (first, second)[generator.below(2)] if generator.below(4) != 0 else generator.random32()
        elif pick < 80:
            host = warm[generator.below(600)]
            destination = generator.random32()
        else:
            host = cold[generator.below(2000)]
            destination = generator.random32()
        timestamp += generator.below(3)
        flags = generator.random32() & 0x17
        port = generator.below(1024) if generator.below(4) == 0 else 1024 + generator.below(64000)
        # Verilator evaluates the arguments of the bench's make_update from the right, packet count first.
        packets = 1 + generator.below(4)
        byte_delta = 40 + generator.below(1460)
        noise = generator.random32() << 32 | generator.random32()
        word = pack_update(src_addr=host, dst_addr=destination, dst_port=port, byte_delta=byte_delta,
                           packet_delta=packets, tcp_flags=flags, timestamp=timestamp)
        word |= (noise & 0xFFFF) << 64 | (noise >> 16 & 0xFF) << 152
        word |= ((noise >> 24) << 8 | (noise & 0xFF)) << 208
        words.append(word)
    return words
