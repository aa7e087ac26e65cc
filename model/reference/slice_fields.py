"""Sizes and field packing of the slice ports, as the RTL package defines them."""

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "sf_pkg.sv"


def package_constant(name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"{name} not found in the RTL package")
    return int(match.group(1))


CORES = package_constant("CORES")
PENDING_PER_CORE = package_constant("PENDING_PER_CORE")
SYSTEM_SLOTS = package_constant("SYSTEM_SLOTS")
SYSTEM_CREDITS = package_constant("SYSTEM_CREDITS")
SETS_PER_SLICE = package_constant("SETS_PER_SLICE")
LINE_W = package_constant("LINE_W")
SET_W = package_constant("SET_W")
TAG_W = package_constant("TAG_W")
WAYS = 4
SOURCE_SYSTEM = 8

STATE_I = 0
STATE_S = 1
STATE_EM = 2
STATE_RESERVED = 3

LK_READ = 0
LK_READ_UNIQUE = 1
LK_SNOOP_SHARED = 2
LK_SNOOP_INVALIDATE = 3

UP_FILL = 0
UP_EVICT = 1
UP_EVICT_DONE = 2
UP_SNOOP_ACK = 3

LOOKUP_W = LINE_W + 2 + 8 + 4
UPDATE_W = LINE_W + 1 + 2 + 2 + 2 + 3
RESULT_W = LINE_W + 4 * CORES + 2 + 8 + 4

LINE_MASK = (1 << LINE_W) - 1


def set_of(line):
    return (line >> 2) & (SETS_PER_SLICE - 1)


def tag_of(line):
    return line >> (SET_W + 2)


def make_line(tag, set_index, slice_index=0):
    return (tag << (SET_W + 2)) | (set_index << 2) | slice_index


def invalidates(op):
    return op in (LK_READ_UNIQUE, LK_SNOOP_INVALIDATE)


@dataclass(frozen=True)
class Lookup:
    source: int
    ident: int
    op: int
    line: int

    @property
    def key(self):
        return (self.source << 8) | self.ident

    def pack(self):
        return (self.source & 0xF) | ((self.ident & 0xFF) << 4) | ((self.op & 3) << 12) | ((self.line & LINE_MASK) << 14)


@dataclass(frozen=True)
class Update:
    core: int
    op: int
    line: int
    way: int = 0
    state: int = STATE_I
    dirty: int = 0

    def pack(self):
        return ((self.core & 7) | ((self.op & 3) << 3) | ((self.way & 3) << 5) | ((self.state & 3) << 7)
                | ((self.dirty & 1) << 9) | ((self.line & LINE_MASK) << 10))


@dataclass(frozen=True)
class Result:
    source: int
    ident: int
    op: int
    line: int
    cores: tuple

    @property
    def key(self):
        return (self.source << 8) | self.ident

    def pack(self):
        word = (self.source & 0xF) | ((self.ident & 0xFF) << 4) | ((self.op & 3) << 12)
        for core, (state, way) in enumerate(self.cores):
            word |= (((state & 3) << 2) | (way & 3)) << (14 + 4 * core)
        return word | ((self.line & LINE_MASK) << (14 + 4 * CORES))

    @staticmethod
    def unpack(word):
        cores = tuple(((word >> (14 + 4 * core + 2)) & 3, (word >> (14 + 4 * core)) & 3) for core in range(CORES))
        return Result(word & 0xF, (word >> 4) & 0xFF, (word >> 12) & 3, (word >> (14 + 4 * CORES)) & LINE_MASK, cores)


def filtered_snoops(result, broadcast=False):
    """Cores that the top snoops for one result: (core, state, way) for every core except the requester whose
    state is not I, when the op invalidates or the state is not S. Broadcast mode snoops every other core."""
    snoops = []
    for core, (state, way) in enumerate(result.cores):
        if core == result.source:
            continue
        if broadcast or (state != STATE_I and (invalidates(result.op) or state != STATE_S)):
            snoops.append((core, state, way))
    return snoops
