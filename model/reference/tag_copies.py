"""Duplicate tags of every core for one slice, with the cycle from which each write is seen."""

from .slice_fields import (CORES, STATE_I, UP_EVICT, UP_EVICT_DONE, UP_FILL, UP_SNOOP_ACK, WAYS, set_of, tag_of)


class TagCopies:
    """An update accepted at the up_ pins in cycle N is seen by every compare in N+1 or later."""

    def __init__(self):
        self.versions = {}

    def clear(self):
        self.versions.clear()

    def apply(self, update, accepted):
        if update.op == UP_EVICT_DONE:
            return
        if update.op in (UP_FILL, UP_SNOOP_ACK):
            state = update.state
        elif update.op == UP_EVICT:
            state = STATE_I
        else:
            raise ValueError(f"unknown update op {update.op}")
        where = (update.core, set_of(update.line), update.way)
        self.versions.setdefault(where, []).append((accepted + 1, state, tag_of(update.line)))

    def entry_at(self, core, set_index, way, compare_cycle):
        seen = (0, STATE_I, 0)
        for version in self.versions.get((core, set_index, way), []):
            if version[0] <= compare_cycle:
                seen = version
        return seen[1], seen[2]

    def compare(self, line, compare_cycle):
        """Per core (state, way) of a compare in compare_cycle. A miss gives (I, 0)."""
        outcome = []
        for core in range(CORES):
            found = (STATE_I, 0)
            for way in range(WAYS):
                state, tag = self.entry_at(core, set_of(line), way, compare_cycle)
                if state != STATE_I and tag == tag_of(line):
                    if found[0] != STATE_I:
                        raise ValueError(f"core {core} holds line {line:#x} in two ways")
                    found = (state, way)
            outcome.append(found)
        return tuple(outcome)
