"""Cycle model of one filter_slice at its ports: the pipeline, the pending table, replays and the result queue.

A lookup accepted at the lk_ pins in cycle M is in the input register in M+1, in stage A in M+2, compares in
stage B in M+3 and reaches rs_ in M+5 when nothing holds it. An update accepted in cycle N sits in the update
register in N+1 and changes the table at the end of N+1. Where the specification leaves the timing to the
design (how soon a woken slot or a new system head is replayed, the result-queue depth, the depth of the
input stage), Timing selects one choice, and the case generator keeps only outcomes that every choice gives.
A system head whose replay is in flight keeps its slot, and counts as an older waiting slot and as an
occupied queue, up to the end of the cycle in which the replay passes stage B.
"""

from dataclasses import dataclass, field

from .slice_fields import (CORES, PENDING_PER_CORE, SOURCE_SYSTEM, SYSTEM_CREDITS, SYSTEM_SLOTS, UP_EVICT,
                           UP_EVICT_DONE, UP_FILL, Result)
from .tag_copies import TagCopies

PIPELINE_LATENCY = 5


@dataclass(frozen=True)
class Timing:
    wake_delay: int = 1
    queue_depth: int = 8
    input_depth: int = 2
    arrival_delay: int = 1


@dataclass
class Flight:
    lookup: object
    accepted: int
    age: int = -1
    slot: int = -1
    replay: bool = False


@dataclass
class Slot:
    kind: str
    line: int
    flight: Flight = None
    woken: bool = False
    eligible: int = 0
    in_flight: bool = False


@dataclass
class Outcome:
    result: Result
    accepted: int
    compared: int
    shown: int
    popped: int = -1


class ContractError(Exception):
    pass


@dataclass
class SliceModel:
    timing: Timing = field(default_factory=Timing)

    def __post_init__(self):
        self.copies = TagCopies()
        self.reset()

    def reset(self):
        self.copies.clear()
        self.slots = [[None] * PENDING_PER_CORE for _ in range(CORES)]
        self.system_queue = []
        self.head_age = 0
        self.head_woken = False
        self.head_eligible = 0
        self.head_in_flight = False
        self.head_leaving = None
        self.input_fifo = []
        self.stage_a = None
        self.stage_b = None
        self.stage_c = None
        self.update_register = None
        self.queue = []
        self.outcomes = []
        self.credits = []
        self.in_flight = {}
        self.system_outstanding = 0
        self.orphans = []

    # Table as stage A sees it: the update register's retirement counts as done and its new entry as present
    def entry_on_line(self, line):
        update = self.update_register
        for core in range(CORES):
            for slot in self.slots[core]:
                if slot is None or slot.line != line or slot.kind not in ("fill", "evict"):
                    continue
                if update is not None and update.core == core and update.line == line:
                    if update.op == UP_FILL and slot.kind == "fill":
                        continue
                    if update.op == UP_EVICT_DONE and slot.kind == "evict":
                        continue
                return True
        return update is not None and update.op == UP_EVICT and update.dirty == 1 and update.line == line

    def older_waiter_on_line(self, line, age, own):
        for core in range(CORES):
            for slot in self.slots[core]:
                if slot is not None and slot.kind == "wait" and slot is not own and slot.line == line \
                        and not slot.in_flight and slot.flight.age < age:
                    return True
        for position, flight in enumerate(self.system_queue):
            if flight is own or flight.lookup.line != line:
                continue
            if (self.head_age if position == 0 else flight.age) < age:
                return True
        if self.head_leaving is not None and self.head_leaving[0] is not own:
            leaving, leaving_age = self.head_leaving
            return leaving.lookup.line == line and leaving_age < age
        return False

    def wait_core(self, flight, woken, cycle):
        slot = self.slots[flight.lookup.source][flight.slot]
        slot.kind = "wait"
        slot.line = flight.lookup.line
        slot.flight = flight
        slot.woken = woken
        slot.eligible = cycle + 1 + self.timing.wake_delay
        slot.in_flight = False

    def make_head_wait(self, woken, cycle, arrival=False):
        self.head_in_flight = False
        self.head_woken = woken
        self.head_eligible = cycle + 1 + self.timing.wake_delay + (self.timing.arrival_delay if arrival else 0)

    # Stage A
    def stage_a_step(self, cycle, system_sent_back):
        flight = self.stage_a
        self.stage_a = None
        if flight is None:
            return None
        lookup = flight.lookup
        if flight.age < 0:
            flight.age = cycle
        if lookup.source == SOURCE_SYSTEM:
            is_head = flight.replay
            if not is_head:
                if self.system_queue or system_sent_back:
                    self.system_queue.append(flight)
                    return None
                if self.head_leaving is not None:
                    self.system_queue.append(flight)
                    self.head_age = cycle
                    self.make_head_wait(True, cycle, arrival=True)
                    return None
                if self.entry_on_line(lookup.line):
                    self.system_queue.append(flight)
                    self.head_age = cycle
                    self.make_head_wait(False, cycle, arrival=True)
                    return None
                if self.older_waiter_on_line(lookup.line, flight.age, flight):
                    self.system_queue.append(flight)
                    self.head_age = cycle
                    self.make_head_wait(True, cycle, arrival=True)
                    return None
                return flight
            if self.entry_on_line(lookup.line):
                self.make_head_wait(False, cycle)
                return None
            if self.older_waiter_on_line(lookup.line, self.head_age, flight):
                self.make_head_wait(True, cycle)
                return None
            return flight

        core = lookup.source
        if not flight.replay:
            free = [index for index, slot in enumerate(self.slots[core]) if slot is None]
            if not free:
                raise ContractError(f"core {core} has no free slot for lookup id {lookup.ident} in cycle {cycle}")
            flight.slot = free[0]
            self.slots[core][flight.slot] = Slot("wait", lookup.line, flight)
        own = self.slots[core][flight.slot]
        if self.entry_on_line(lookup.line):
            self.wait_core(flight, False, cycle)
            return None
        if self.older_waiter_on_line(lookup.line, flight.age, own):
            self.wait_core(flight, True, cycle)
            return None
        own.kind = "fill"
        own.in_flight = True
        return flight

    # Stage B: a dirty EVICT of the line in the update register sends the lookup back to wait
    def stage_b_step(self, cycle):
        flight = self.stage_b
        self.stage_b = None
        if flight is None:
            return None, False
        lookup = flight.lookup
        update = self.update_register
        if update is not None and update.op == UP_EVICT and update.dirty == 1 and update.line == lookup.line:
            if lookup.source == SOURCE_SYSTEM:
                if not flight.replay:
                    self.system_queue.insert(0, flight)
                    self.head_age = cycle
                self.make_head_wait(False, cycle, arrival=not flight.replay)
                return None, True
            self.wait_core(flight, False, cycle)
            return None, False
        result = Result(lookup.source, lookup.ident, lookup.op, lookup.line, self.copies.compare(lookup.line, cycle))
        if lookup.source == SOURCE_SYSTEM:
            self.credits.append(cycle + 1)
            if flight.replay:
                self.head_leaving = (self.system_queue.pop(0), self.head_age)
                if self.system_queue:
                    self.head_age = cycle
                    self.make_head_wait(True, cycle, arrival=True)
                else:
                    self.head_in_flight = False
        return (flight, result, cycle), False

    # End of the update register's cycle: retire, create and wake
    def table_step(self, cycle):
        update = self.update_register
        if update is None:
            return
        retired = False
        if update.op == UP_FILL or update.op == UP_EVICT_DONE:
            kind = "fill" if update.op == UP_FILL else "evict"
            for index, slot in enumerate(self.slots[update.core]):
                if slot is not None and slot.kind == kind and slot.line == update.line:
                    self.slots[update.core][index] = None
                    retired = True
                    break
            if not retired:
                # Outside the contracts, but specified: a FILL still writes its tag word, an EVICT_DONE does nothing
                self.orphans.append((cycle - 1, update))
        if update.op == UP_EVICT and update.dirty == 1:
            free = [index for index, slot in enumerate(self.slots[update.core]) if slot is None]
            if not free:
                raise ContractError(f"core {update.core} has no free slot for its dirty EVICT in cycle {cycle - 1}")
            self.slots[update.core][free[0]] = Slot("evict", update.line)
        if retired:
            for core in range(CORES):
                for slot in self.slots[core]:
                    if slot is not None and slot.kind == "wait" and slot.line == update.line and not slot.in_flight:
                        slot.woken = True
                        slot.eligible = cycle + 1 + self.timing.wake_delay
            if self.system_queue and not self.head_in_flight and self.system_queue[0].lookup.line == update.line:
                self.head_woken = True
                self.head_eligible = cycle + 1 + self.timing.wake_delay

    # Choose stage A for the next cycle: the oldest eligible replay, else the input register
    def select(self, cycle, reserved):
        if reserved >= self.timing.queue_depth:
            return
        candidates = []
        for core in range(CORES):
            for slot in self.slots[core]:
                if slot is not None and slot.kind == "wait" and slot.woken and not slot.in_flight \
                        and slot.eligible <= cycle + 1:
                    candidates.append((slot.flight.age, core, slot))
        if self.system_queue and not self.head_in_flight and self.head_woken and self.head_eligible <= cycle + 1:
            candidates.append((self.head_age, SOURCE_SYSTEM, None))
        if candidates:
            candidates.sort(key=lambda item: (item[0], item[1]))
            if len(candidates) > 1 and candidates[0][0] == candidates[1][0]:
                raise ContractError(f"two woken lookups of the same age {candidates[0][0]} in cycle {cycle}")
            age, source, slot = candidates[0]
            if slot is None:
                flight = self.system_queue[0]
                self.head_in_flight = True
                self.head_woken = False
            else:
                flight = slot.flight
                slot.in_flight = True
                slot.woken = False
            flight.replay = True
            self.stage_a = flight
            return
        if self.input_fifo and self.input_fifo[0].accepted <= cycle - 1:
            self.stage_a = self.input_fifo.pop(0)

    def run_cycle(self, cycle, lookup, update, result_ready):
        """One cycle. Returns (lookup taken, update taken)."""
        # Credits come back in the cycle after stage B
        self.system_outstanding -= self.credits.count(cycle)

        # Result port
        if self.queue:
            outcome = self.queue[0]
            if outcome.shown < 0:
                outcome.shown = cycle
            if result_ready:
                outcome.popped = cycle
                self.queue.pop(0)
                del self.in_flight[outcome.result.key]

        # Pipeline
        self.head_leaving = None
        written = None
        if self.stage_c is not None:
            flight, result, compared = self.stage_c
            written = Outcome(result, flight.accepted, compared, -1)
            self.outcomes.append(written)
        self.stage_c = None
        passed, system_sent_back = self.stage_b_step(cycle)
        proceeded = self.stage_a_step(cycle, system_sent_back)
        self.table_step(cycle)
        self.stage_c = passed
        self.stage_b = proceeded
        if written is not None:
            self.queue.append(written)
        reserved = len(self.queue) + (passed is not None) + (proceeded is not None)
        self.select(cycle, reserved)

        # Ports
        lookup_taken = False
        if lookup is not None and len(self.input_fifo) < self.timing.input_depth:
            self.accept_lookup(lookup, cycle)
            lookup_taken = True
        self.update_register = None
        if update is not None:
            self.copies.apply(update, cycle)
            self.update_register = update
        return lookup_taken, update is not None

    def accept_lookup(self, lookup, cycle):
        if lookup.key in self.in_flight:
            raise ContractError(f"source {lookup.source} id {lookup.ident} reused while in flight, cycle {cycle}")
        for other in self.in_flight.values():
            if lookup.source != SOURCE_SYSTEM and other.source == lookup.source and other.line == lookup.line:
                raise ContractError(f"core {lookup.source} has two lookups to line {lookup.line:#x}, cycle {cycle}")
        if lookup.source == SOURCE_SYSTEM:
            self.system_outstanding += 1
            if self.system_outstanding > min(SYSTEM_CREDITS, SYSTEM_SLOTS):
                raise ContractError(f"more than {SYSTEM_CREDITS} system snoops without a credit back, cycle {cycle}")
        self.in_flight[lookup.key] = lookup
        self.input_fifo.append(Flight(lookup, cycle))

    def idle(self):
        return (not self.in_flight and not self.input_fifo and self.stage_a is None and self.stage_b is None
                and self.stage_c is None and not self.queue)
