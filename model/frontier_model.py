"""Transaction-level reference model of the frontier bitmap builder at its ports.

Phases end when the caller says so, since their length is a matter of timing.
"""

PASS_VERTICES = 1 << 19
WORD_BITS = 64
BANKS = 8
SUB_BANKS = 4
ROWS = 256
IN_LANES = 16
OUT_LANES = 8
RING_NODES = 1 + BANKS
PENDING_ENTRIES = 15
# a pending-word buffer evicts before the drain only at this occupancy
EVICTION_OCCUPANCY = PENDING_ENTRIES - 4
MASK32 = 0xFFFFFFFF

IDLE, CLEAR, EXPAND, DRAIN, SWEEP = range(5)
PHASE_NAMES = ("idle", "clear", "expand", "drain", "sweep")

NOP, CMD_CLEAR, CMD_START, CMD_SWEEP = range(4)

REG_PASS_BASE = 0
REG_COMMAND = 1
REG_STATUS = 2
REG_SNAPSHOT = 3
REG_IDS_ACCEPTED = 4
REG_IDS_DROPPED = 5
REG_IDS_EMITTED = 6

COUNTER_TAKEN, COUNTER_HITS, COUNTER_EVICTIONS, COUNTER_EMITTED = range(4)

STATUS_REFUSED_BIT = 6
STATUS_DROPPED_BIT = 10


class ModelError(Exception):
    pass


def offset_of(vertex, base):
    return (vertex - base) & MASK32


def in_window(offset):
    return offset < PASS_VERTICES


def vertex_of(offset, base):
    return (base + offset) & MASK32


def split_offset(offset):
    """Return (bank, sub_bank, row, bit) of a kept offset."""
    if not in_window(offset):
        raise ModelError(f"offset {offset:#x} is outside the pass")
    bit = offset & 0x3F
    bank = (offset >> 6) & 0x7
    sub_bank = (offset >> 9) & 0x3
    row = (offset >> 11) & 0xFF
    return bank, sub_bank, row, bit


def join_offset(bank, sub_bank, row, bit):
    return (row << 11) | (sub_bank << 9) | (bank << 6) | bit


def word_of(offset):
    return offset >> 6


def partition_offset(offset):
    """Offset as the partition buses carry it: {row, sub_bank, bit}."""
    _, sub_bank, row, bit = split_offset(offset)
    return (row << 8) | (sub_bank << 6) | bit


class Bitmap:
    """One bitmap of the pass, one bit per vertex offset."""

    def __init__(self):
        self.bits = bytearray(PASS_VERTICES // 8)

    def set(self, offset):
        self.bits[offset >> 3] |= 1 << (offset & 7)

    def test(self, offset):
        return (self.bits[offset >> 3] >> (offset & 7)) & 1 == 1

    def clear(self):
        self.bits = bytearray(PASS_VERTICES // 8)

    def offsets(self):
        for index, value in enumerate(self.bits):
            while value:
                low = value & -value
                yield (index << 3) | (low.bit_length() - 1)
                value ^= low

    def count(self):
        return sum(bin(value).count("1") for value in self.bits)


class SubBankCounters:
    def __init__(self):
        self.taken = 0
        self.emitted = 0
        self.min_evictions = 0
        self.max_evictions = 0

    def copy(self):
        other = SubBankCounters()
        other.taken = self.taken
        other.emitted = self.emitted
        other.min_evictions = self.min_evictions
        other.max_evictions = self.max_evictions
        return other


class Counters:
    """Every counter that the specification fixes, from the last core reset."""

    def __init__(self):
        self.accepted = 0
        self.dropped = 0
        self.emitted = 0
        self.sub_banks = [[SubBankCounters() for _ in range(SUB_BANKS)]
                          for _ in range(BANKS)]

    def copy(self):
        other = Counters()
        other.accepted = self.accepted
        other.dropped = self.dropped
        other.emitted = self.emitted
        other.sub_banks = [[counter.copy() for counter in bank]
                           for bank in self.sub_banks]
        return other


class FrontierModel:

    def __init__(self):
        self.next = Bitmap()
        self.visited = Bitmap()

        # before the first clear the SRAM contents are unknown
        self.bitmaps_known = False
        self.phase = IDLE
        self.level_rows = {}

        self.ring_reset()
        self.core_reset()

    # resets

    def core_reset(self):
        """Core reset: SRAMs keep their contents, everything else empties."""
        # IDs in flight are lost, so only an idle core leaves known contents
        if self.phase != IDLE or self.level_rows:
            self.bitmaps_known = False
        self.phase = IDLE
        self.held = None
        self.core_base = 0
        self.discarded = False
        self.dropped = False
        self.done = True
        self.counters = Counters()
        self.level_rows = {}
        self.level_taken = {}
        self.level_settled = False
        self.in_reset = False

    def assert_core_reset(self):
        self.core_reset()
        self.in_reset = True

    def release_core_reset(self):
        self.in_reset = False

    def ring_reset(self):
        """Ring reset: the ring registers and counter copies read 0."""
        self.pass_base = 0
        self.command = NOP
        self.refused = False
        self.copies = None

    # commands

    def write_command(self, code, outstanding=False):
        """A command write at the top node. Returns True if accepted.

        outstanding says that the previous command is still on its way to the
        core, as for two writes in consecutive ring cycles.
        """
        code &= 0x3
        if self.in_reset or self.held is not None or outstanding:
            self.refused = True
            return False
        self.command = code
        self.take_command(code, self.pass_base)
        return True

    def take_command(self, code, base):
        if code == NOP:
            return
        if self.phase == IDLE:
            self.start_command(code, base)
        elif self.phase == EXPAND:
            if code == CMD_SWEEP:
                self.start_command(code, base)
            else:
                self.discarded = True
        else:
            self.held = (code, base)

    def start_command(self, code, base):
        self.discarded = False
        self.done = False
        if code == CMD_CLEAR:
            self.core_base = base
            self.phase = CLEAR
        elif code == CMD_START:
            self.phase = EXPAND
            self.dropped = False
        elif code == CMD_SWEEP:
            self.phase = DRAIN

    def finish_phase(self):
        """End the current phase. Returns the IDs that a sweep emitted."""
        emitted = []
        if self.phase == CLEAR:
            self.next.clear()
            self.visited.clear()
            self.bitmaps_known = True
            self.phase = IDLE
        elif self.phase == DRAIN:
            self.close_level()
            self.phase = SWEEP
            return emitted
        elif self.phase == SWEEP:
            emitted = self.sweep()
            self.phase = IDLE
        else:
            raise ModelError(f"phase {PHASE_NAMES[self.phase]} does not end by itself")
        self.done = True
        if self.held is not None:
            code, base = self.held
            self.held = None
            self.start_command(code, base)
        return emitted

    def run(self):
        """Finish phases until the core waits for a command or for IDs."""
        emitted = []
        while self.phase not in (IDLE, EXPAND):
            emitted.extend(self.finish_phase())
        return emitted

    # ingress

    def offer(self, vertex):
        """An ID taken on a west lane. Returns its offset, or None if dropped."""
        if self.phase != EXPAND:
            raise ModelError("ingress is closed outside expand")
        vertex &= MASK32
        self.counters.accepted = (self.counters.accepted + 1) & MASK32
        offset = offset_of(vertex, self.core_base)
        if not in_window(offset):
            self.counters.dropped = (self.counters.dropped + 1) & MASK32
            self.dropped = True
            return None
        bank, sub_bank, row, _ = split_offset(offset)
        counter = self.counters.sub_banks[bank][sub_bank]
        counter.taken = (counter.taken + 1) & MASK32
        self.level_rows.setdefault((bank, sub_bank), set()).add(row)
        self.level_taken[bank, sub_bank] = self.level_taken.get((bank, sub_bank), 0) + 1
        self.next.set(offset)
        return offset

    def settle_level(self):
        """Every ID of the level reaches its pending-word buffer before the drain.

        A sub-bank with fewer than EVICTION_OCCUPANCY rows in such a level
        then evicts nothing before the drain, and the drain evicts each row
        once, so every repeated ID of a row is a hit.
        """
        self.level_settled = True

    def close_level(self):
        # every row that was written must be evicted at least once by the drain,
        # and no ID is evicted twice
        for (bank, sub_bank), rows in self.level_rows.items():
            counter = self.counters.sub_banks[bank][sub_bank]
            counter.min_evictions += len(rows)
            if self.level_settled and len(rows) < EVICTION_OCCUPANCY:
                counter.max_evictions += len(rows)
            else:
                counter.max_evictions += self.level_taken[bank, sub_bank]
        self.level_rows = {}
        self.level_taken = {}
        self.level_settled = False

    # sweep

    def expected_sweep(self):
        """IDs of next AND NOT visited, with the core's pass base added back."""
        if not self.bitmaps_known:
            raise ModelError("the bitmaps are unknown until a clear")
        ids = []
        for offset in self.next.offsets():
            if not self.visited.test(offset):
                ids.append(vertex_of(offset, self.core_base))
        return sorted(ids)

    def sweep(self):
        emitted = self.expected_sweep()
        for vertex in emitted:
            bank, sub_bank, _, _ = split_offset(offset_of(vertex, self.core_base))
            counter = self.counters.sub_banks[bank][sub_bank]
            counter.emitted = (counter.emitted + 1) & MASK32
        self.counters.emitted = (self.counters.emitted + len(emitted)) & MASK32
        for offset in self.next.offsets():
            self.visited.set(offset)
        self.next.clear()
        return emitted

    # status and ring

    def status(self):
        """STATUS once the core fields have crossed, 6 ring cycles after the core's last change.

        An ID taken in the first cycle of drain belongs to the level, so it is
        offered before the sweep command here and sets dropped like any other.
        """
        value = self.phase
        value |= int(self.held is not None) << 3
        value |= int(self.discarded) << 4
        value |= int(self.held is not None) << 5
        value |= int(self.refused) << STATUS_REFUSED_BIT
        value |= int(self.in_reset) << 7
        value |= int(self.done and self.phase == IDLE and self.held is None) << 8
        value |= int(self.dropped) << STATUS_DROPPED_BIT
        return value

    def snapshot(self):
        if self.in_reset:
            self.refused = True
            return False
        self.copies = self.counters.copy()
        return True

    def read_top(self, reg):
        if reg == REG_PASS_BASE:
            return self.pass_base
        if reg == REG_COMMAND:
            return self.command
        if reg == REG_STATUS:
            return self.status()
        if reg in (REG_IDS_ACCEPTED, REG_IDS_DROPPED, REG_IDS_EMITTED):
            if self.copies is None:
                return 0
            return {REG_IDS_ACCEPTED: self.copies.accepted,
                    REG_IDS_DROPPED: self.copies.dropped,
                    REG_IDS_EMITTED: self.copies.emitted}[reg]
        return 0

    def read_partition(self, bank, reg):
        """Counter copy of a partition node; None where timing decides it."""
        sub_bank, counter = divmod(reg, 4)
        if self.copies is None:
            return 0
        copy = self.copies.sub_banks[bank][sub_bank]
        if counter == COUNTER_TAKEN:
            return copy.taken
        if counter == COUNTER_EMITTED:
            return copy.emitted
        return None

    def write_top(self, reg, data):
        """A write performed by the top node. Returns the ack."""
        data &= MASK32
        if reg == REG_PASS_BASE:
            self.pass_base = data
            return True
        if reg == REG_COMMAND:
            return self.write_command(data)
        if reg == REG_STATUS:
            if (data >> STATUS_REFUSED_BIT) & 1:
                self.refused = False
            return True
        if reg == REG_SNAPSHOT:
            return self.snapshot()
        return True

    def ring_access(self, write, hop, reg, data, ack=0):
        """One flit through the whole ring. Returns (ack, data) at the exit."""
        data &= MASK32
        if ack:
            return 1, data
        if hop >= RING_NODES:
            return 0, data
        if hop == 0:
            if write:
                return int(self.write_top(reg, data)), data
            return 1, self.read_top(reg)
        if write:
            return 1, data
        return 1, self.read_partition(hop - 1, reg)


def partition_counter_errors(bank, sub_bank, taken, hits, evictions, emitted, expected, since=None):
    """Check one sub-bank's counters, read after a completed sweep.

    Hits and evictions depend on timing, so only what the specification fixes
    is checked: taken and emitted exactly, every allocation evicted by the
    drain, every written row evicted at least once, and no more evictions than
    the settled levels allow.

    since holds the evictions read at an earlier check, with no core reset
    between, and the expected counters of that check. The evictions added
    after it must lie within the bounds of the levels in between, because the
    loose bounds of a busy level would otherwise hide the exact ones of a
    settled level.
    """
    errors = []
    name = f"u_bank_{bank} sub-bank {sub_bank}"
    if taken != expected.taken:
        errors.append(f"{name} taken {taken}, expected {expected.taken}")
    if emitted != expected.emitted:
        errors.append(f"{name} emitted {emitted}, expected {expected.emitted}")
    if hits > taken:
        errors.append(f"{name} hits {hits} exceed taken {taken}")
    elif evictions != taken - hits:
        errors.append(f"{name} evictions {evictions}, allocations {taken - hits}")
    if evictions < expected.min_evictions:
        errors.append(f"{name} evictions {evictions} below the {expected.min_evictions} rows written")
    if evictions > expected.max_evictions:
        errors.append(f"{name} evictions {evictions} above the {expected.max_evictions} allowed")
    if since is not None:
        evictions_before, before = since
        added = (evictions - evictions_before) & MASK32
        low = expected.min_evictions - before.min_evictions
        high = expected.max_evictions - before.max_evictions
        if not low <= added <= high:
            errors.append(f"{name} evictions {added} since the last check, {low} to {high} allowed")
    return errors
