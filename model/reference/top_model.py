"""Transaction model of the snoop_filter top: duplicate-tag copies, filtered snoops, credits and registers."""

import re
from pathlib import Path

CORES = 8
SLICES = 4
SOURCE_SYSTEM = 8

STATE_I = 0
STATE_S = 1
STATE_EM = 2

REQ_NONE = 0
REQ_READ = 1
REQ_READ_UNIQUE = 2
REQ_FILL = 3
REQ_EVICT = 4
REQ_EVICT_DONE = 5
REQ_SNOOP_ACK = 6
REQ_RESERVED = 7

LK_READ = 0
LK_READ_UNIQUE = 1
LK_SNOOP_SHARED = 2
LK_SNOOP_INVALIDATE = 3

LINE_MASK = (1 << 38) - 1


def package_constant(name):
    """Read one localparam from the RTL package, so that the sizes have a single source."""
    text = (Path(__file__).resolve().parents[2] / "rtl" / "sf_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in the RTL package")
    return int(match.group(1))


PENDING_PER_CORE = package_constant("PENDING_PER_CORE")


# Field packing
def slice_of(line):
    return line & 3


def pack_request(op, line, ident=0, way=0, state=0, dirty=0):
    word = (op & 7) | ((line & LINE_MASK) << 3)
    if op in (REQ_READ, REQ_READ_UNIQUE):
        word |= (ident & 7) << 41
    else:
        word |= (way & 3) << 41
    if op == REQ_EVICT:
        word |= (dirty & 1) << 43
    if op in (REQ_FILL, REQ_SNOOP_ACK):
        word |= (state & 3) << 43
    return word


def pack_system(invalidate, tag, line):
    return (invalidate & 1) | ((tag & 0xFF) << 1) | ((line & LINE_MASK) << 9)


def pack_lane(source, ident, op, cores, broadcast):
    word = (source & 0xF) | ((ident & 0xFF) << 4) | ((op & 3) << 12)
    for core, (state, way) in enumerate(cores):
        word |= (((state & 3) << 2) | (way & 3)) << (14 + 4 * core)
    return word | ((broadcast & 1) << 46)


def pack_snoop(invalidate, broadcast, way, state, line):
    return (invalidate & 1) | ((broadcast & 1) << 1) | ((way & 3) << 2) | ((state & 3) << 4) | ((line & LINE_MASK) << 6)


def is_invalidating(op):
    return op in (LK_READ_UNIQUE, LK_SNOOP_INVALIDATE)


class TopModel:
    """Ordered model: each call is one request that the top has accepted and the slice has completed."""

    def __init__(self):
        self.control = 0
        self.broadcast_hold = False
        self.copies = {}
        self.fill_entries = {}
        self.evict_entries = set()
        self.credits = {(core, index): PENDING_PER_CORE for core in range(CORES) for index in range(SLICES)}
        self.error = 0
        self.lookups = [0] * SLICES
        self.updates = [0] * SLICES

    def core_reset(self, seen_by_fabric=True):
        """A pulse shorter than the minimum low time may pass between two fabric edges, and CONTROL then keeps its
        value."""
        self.copies.clear()
        self.fill_entries.clear()
        self.evict_entries.clear()
        self.credits = {key: PENDING_PER_CORE for key in self.credits}
        self.lookups = [0] * SLICES
        self.updates = [0] * SLICES
        self.error = 0
        self.broadcast_hold = True
        if seen_by_fabric:
            self.control = 0
        self.end_sweep()

    def fabric_reset(self):
        self.control = 0

    def end_sweep(self):
        # The core domain leaves broadcast mode only once it has seen CONTROL.FILTER_ENABLE at 0 after a reset.
        if self.control == 0:
            self.broadcast_hold = False

    @property
    def filter_enable(self):
        """The mode that the core domain holds, as STATUS.FILTER_ACTIVE shows it."""
        return 0 if self.broadcast_hold else self.control

    def write_control(self, value):
        self.control = value & 1
        self.end_sweep()

    def copy_of(self, core, line):
        state, way = self.copies.get((core, line), (STATE_I, 0))
        if state == STATE_I:
            return (STATE_I, 0)
        return (state, way)

    def must_wait(self, source, line):
        if line in self.fill_entries:
            return True
        return any(entry_line == line for (_, entry_line) in self.evict_entries)

    def lookup(self, source, ident, op, line):
        """Return (slice, lane, snoops); snoops is a list of (core, snoop word)."""
        if self.must_wait(source, line):
            raise ValueError(f"lookup of line {line:#x} would wait on a pending entry")
        cores = [self.copy_of(core, line) for core in range(CORES)]
        broadcast = 0 if self.filter_enable else 1
        lane = pack_lane(source, ident, op, cores, broadcast)
        invalidate = 1 if is_invalidating(op) else 0
        snoops = []
        for core, (state, way) in enumerate(cores):
            if core == source:
                continue
            if broadcast or (state != STATE_I and (invalidate or state != STATE_S)):
                snoops.append((core, pack_snoop(invalidate, broadcast, way, state, line)))
        if op in (LK_READ, LK_READ_UNIQUE):
            self.fill_entries[line] = source
            self.credits[(source, slice_of(line))] -= 1
        self.lookups[slice_of(line)] += 1
        return slice_of(line), lane, snoops

    def update(self, core, op, line, way=0, state=STATE_I, dirty=0):
        if op == REQ_FILL:
            if self.fill_entries.get(line) == core:
                del self.fill_entries[line]
                self.credits[(core, slice_of(line))] += 1
            self.copies[(core, line)] = (state, way)
        elif op == REQ_EVICT:
            self.copies[(core, line)] = (STATE_I, way)
            if dirty:
                self.evict_entries.add((core, line))
                self.credits[(core, slice_of(line))] -= 1
        elif op == REQ_EVICT_DONE:
            if (core, line) in self.evict_entries:
                self.evict_entries.discard((core, line))
                self.credits[(core, slice_of(line))] += 1
        elif op == REQ_SNOOP_ACK:
            self.copies[(core, line)] = (state, way)
        else:
            self.error |= 1 << (8 + core)
            return
        self.updates[slice_of(line)] += 1

    def register_read(self, offset):
        if offset == 0x000:
            return PENDING_PER_CORE | (SLICES << 8) | (CORES << 12) | (1 << 16)
        if offset == 0x004:
            return self.control
        if offset == 0x008:
            return 1 | (self.filter_enable << 1)
        if offset == 0x00C:
            return self.error
        if 0x010 <= offset < 0x020:
            return self.lookups[(offset - 0x010) >> 2] & 0xFFFFFFFF
        if 0x020 <= offset < 0x030:
            return self.updates[(offset - 0x020) >> 2] & 0xFFFFFFFF
        return 0
