#!/usr/bin/env python3
# ============================================================================
# reference.py
# Transaction-level reference model of the directory
# ============================================================================
"""Transaction-level reference model of Kalamazoo-DIR.

    python3 model/reference.py --selftest

    from reference import Directory
    directory = Directory()
    outcome = directory.lookup(port, core, opcode, line, stop=0, transaction=0)
    outcome.response            response fields (dict), or None while the
                                line waits on the hold list
    outcome.back_invalidations  list of back-invalidation fields (dicts)
    directory.complete(line)    list of outcomes of lookups that waited
    directory.ring_write(node, register, data)
    directory.ring_read(node, register, data=0) -> data field leaving the ring

Lookups are applied one at a time in the order of the calls. Lookups that
arrive in one cycle must be passed in port order (apply_cycle does this).
"""

import argparse
import sys
from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

SLICES     = 8
SETS       = 256
SPILL_WAYS = 2
CORES      = 32
LINE_MASK  = (1 << 31) - 1
SET_BITS   = 8

STATE_INVALID = 0
STATE_SHARED  = 1
STATE_OWNED   = 2

OPCODE_READ_SHARED = 0
OPCODE_READ_OWN    = 1
OPCODE_EVICT       = 2
OPCODE_QUERY       = 3

RESULT_HIT_HOME   = 0
RESULT_HIT_SPILL  = 1
RESULT_MISS       = 2
RESULT_BACK_INVAL = 3
RESULT_REFUSED    = 4

ERROR_NONE   = 0
ERROR_SINGLE = 1
ERROR_DOUBLE = 2

# ring nodes 1 to 8 in path order
RING_SLICE_ORDER = (0, 4, 5, 1, 2, 6, 7, 3)

TOP_RESET = (
    0x49249249,
    0x12492492,
    0x24924924,
    0x11111111,
    0x22222222,
    0x44444444,
)

REGISTER_WAY_DISABLE     = 0
REGISTER_CORRECTED_COUNT = 1
REGISTER_FATAL_COUNT     = 2
REGISTER_FIRST_FATAL     = 3
REGISTER_INJECT_LOW      = 4
REGISTER_INJECT_HIGH     = 5
REGISTER_INJECT_CONTROL  = 6
REGISTER_STATUS          = 6

COUNT_LIMIT = 0xFFFF

Outcome = namedtuple("Outcome", ("response", "back_invalidations"))


# ----------------------------------------------------------------------------
# Flit fields
# ----------------------------------------------------------------------------

REQUEST_FIELDS = (
    ("line", 0, 31),
    ("stop", 31, 4),
    ("transaction", 35, 10),
    ("core", 45, 5),
    ("opcode", 50, 2),
    ("completion", 52, 1),
)

RESPONSE_FIELDS = (
    ("line", 0, 31),
    ("stop", 31, 4),
    ("transaction", 35, 10),
    ("core", 45, 5),
    ("result", 50, 3),
    ("state", 53, 2),
    ("sharers", 55, 32),
    ("corrected", 87, 1),
    ("fatal", 88, 1),
    ("opcode", 89, 2),
)


def unpack(flit, fields):
    return {name: (flit >> low) & ((1 << width) - 1)
            for name, low, width in fields}


def pack(values, fields):
    flit = 0
    for name, low, width in fields:
        flit |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return flit


def parity(value):
    return bin(value).count("1") & 1


# ----------------------------------------------------------------------------
# Directory state
# ----------------------------------------------------------------------------

class Entry:
    __slots__ = ("tag", "state", "sharers", "error")

    def __init__(self, tag=0, state=STATE_INVALID, sharers=0):
        self.tag = tag
        self.state = state
        self.sharers = sharers
        self.error = ERROR_NONE

    def valid(self):
        return self.state != STATE_INVALID


class PseudoLruTree:
    """Pseudo-LRU tree with one bit for each inner node.

    The ways are split in halves, the larger half low, down to single ways,
    and the nodes are numbered in preorder. A node bit of 0 sends the victim
    search to the low half. A touched way turns every bit on its path away
    from itself.
    """

    def __init__(self, ways):
        self.nodes = []
        self.root = self.build(0, ways)

    def build(self, low, high):
        if high - low == 1:
            return low
        index = len(self.nodes)
        self.nodes.append(None)
        middle = low + (high - low + 1) // 2
        self.nodes[index] = (self.build(low, middle),
                             self.build(middle, high), low, middle, high)
        return ("node", index)

    def touch(self, bits, way):
        node = self.root
        while isinstance(node, tuple):
            index = node[1]
            low_child, high_child, low, middle, high = self.nodes[index]
            if way < middle:
                bits |= 1 << index
                node = low_child
            else:
                bits &= ~(1 << index)
                node = high_child
        return bits

    def victim(self, bits, candidates):
        node = self.root
        while isinstance(node, tuple):
            index = node[1]
            low_child, high_child, low, middle, high = self.nodes[index]
            low_ok = any(low <= way < middle for way in candidates)
            high_ok = any(middle <= way < high for way in candidates)

            # A side without a candidate is skipped whatever its bit says.
            take_high = (bits >> index) & 1
            if take_high and not high_ok:
                take_high = 0
            if not take_high and not low_ok:
                take_high = 1
            node = high_child if take_high else low_child
        return node


class Slice:
    def __init__(self, primary_ways):
        self.primary_ways = primary_ways
        self.primary = [[Entry() for _ in range(primary_ways)]
                        for _ in range(SETS)]
        self.primary_lru = [0] * SETS
        self.spill = [[Entry() for _ in range(SPILL_WAYS)]
                      for _ in range(SETS)]
        self.spill_lru = [0] * SETS
        self.way_disable = 0
        self.corrected_count = 0
        self.fatal_count = 0
        self.first_fatal = 0
        self.inject_low = 0
        self.inject_high = 0
        self.inject_control = 0

    def primary_enabled(self, way):
        return not (self.way_disable >> way) & 1

    def spill_enabled(self, way):
        return not (self.way_disable >> (8 + way)) & 1


# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

class Directory:
    def __init__(self, primary_ways=6):
        if not 4 <= primary_ways <= 8:
            raise ValueError("PRIMARY_WAYS must be 4 to 8")
        self.primary_ways = primary_ways
        self.tree = PseudoLruTree(primary_ways)
        self.masks = list(TOP_RESET)
        self.slices = [Slice(primary_ways) for _ in range(SLICES)]
        self.held = {}
        self.flags = None

    # hashing

    def hash_bits(self, line, masks):
        return sum(parity(line & mask) << bit for bit, mask in enumerate(masks))

    def home_slice(self, line):
        return self.hash_bits(line, self.masks[0:3])

    def spill_slice(self, line):
        offset = self.hash_bits(line, self.masks[3:6])
        return self.home_slice(line) ^ (offset or 1)

    # error handling on reads

    def check_entry(self, slice_state, engine, way, set_index, entry):
        if entry.error == ERROR_SINGLE:
            entry.error = ERROR_NONE
            slice_state.corrected_count = min(slice_state.corrected_count + 1,
                                              COUNT_LIMIT)
            self.flags["corrected"] = 1
        elif entry.error == ERROR_DOUBLE:
            slice_state.fatal_count = min(slice_state.fatal_count + 1,
                                          COUNT_LIMIT)
            self.flags["fatal"] = 1
            if not slice_state.first_fatal:
                slice_state.first_fatal = ((1 << 31) | (engine << 12)
                                           | (way << 8) | set_index)

    def read_primary(self, slice_state, set_index):
        usable = []
        for way, entry in enumerate(slice_state.primary[set_index]):
            if not slice_state.primary_enabled(way):
                continue
            self.check_entry(slice_state, 0, way, set_index, entry)
            if entry.error != ERROR_DOUBLE:
                usable.append(way)
        return usable

    def read_spill(self, slice_state, set_index):
        usable = []
        for way, entry in enumerate(slice_state.spill[set_index]):
            if not slice_state.spill_enabled(way):
                continue
            self.check_entry(slice_state, 1, way, set_index, entry)
            if entry.error != ERROR_DOUBLE:
                usable.append(way)
        return usable

    # error injection on writes

    def inject(self, slice_state, arm_bit, entry):
        if not (slice_state.inject_control >> arm_bit) & 1:
            return
        slice_state.inject_control &= ~(1 << arm_bit)
        mask = (slice_state.inject_high << 32) | slice_state.inject_low
        flipped = bin(mask).count("1")
        if flipped > 2:
            raise NotImplementedError("injection of more than two bits")
        entry.error = (ERROR_NONE, ERROR_SINGLE, ERROR_DOUBLE)[flipped]

    def write_primary(self, slice_state, set_index, way, tag, state, sharers):
        entry = Entry(tag, state, sharers)
        slice_state.primary[set_index][way] = entry
        self.inject(slice_state, 0, entry)

    def write_spill(self, slice_state, set_index, way, tag, state, sharers):
        entry = Entry(tag, state, sharers)
        slice_state.spill[set_index][way] = entry
        self.inject(slice_state, 1, entry)

    # lookup

    def lookup(self, port, core, opcode, line, stop=0, transaction=0):
        if not 0 <= core < CORES or not 0 <= opcode <= 3:
            raise ValueError("core or opcode out of range")
        request = {"port": port, "core": core, "opcode": opcode,
                   "line": line & LINE_MASK, "stop": stop,
                   "transaction": transaction}
        if request["line"] in self.held:
            self.held[request["line"]].append(request)
            return Outcome(None, [])
        return self.apply(request)

    def apply_cycle(self, requests):
        """Apply the lookups of one cycle, given as keyword dicts."""
        ordered = sorted(requests, key=lambda request: request["port"])
        return [self.lookup(**request) for request in ordered]

    def complete(self, line):
        line &= LINE_MASK
        if line not in self.held:
            raise RuntimeError("completion without a back-invalidation "
                               "outstanding for line 0x%08x" % line)
        waiting = self.held.pop(line)
        outcomes = []
        for position, request in enumerate(waiting):
            if line in self.held:
                self.held[line].extend(waiting[position:])
                break
            outcomes.append(self.apply(request))
        return outcomes

    def apply(self, request):
        line = request["line"]
        opcode = request["opcode"]
        core = request["core"]
        reading = opcode in (OPCODE_READ_SHARED, OPCODE_READ_OWN)
        home = self.home_slice(line)
        set_index = line & (SETS - 1)
        tag = line >> SET_BITS
        slice_state = self.slices[home]
        self.flags = {"corrected": 0, "fatal": 0}
        back_invalidations = []

        # home read and compare
        usable = self.read_primary(slice_state, set_index)
        entries = slice_state.primary[set_index]
        hit_way = next((way for way in usable if entries[way].valid()
                        and entries[way].tag == tag), None)

        if hit_way is not None:
            entry = entries[hit_way]
            prior_state, prior_sharers = entry.state, entry.sharers
            state, sharers = self.update(opcode, core, prior_state,
                                         prior_sharers)
            self.write_primary(slice_state, set_index, hit_way, tag, state,
                               sharers)
            slice_state.primary_lru[set_index] = self.tree.touch(
                slice_state.primary_lru[set_index], hit_way)
            return self.respond(request, RESULT_HIT_HOME, prior_state,
                                prior_sharers, back_invalidations)

        # allocation for reads
        allocated_way = None
        victim = None
        if reading:
            if not usable:
                return self.respond(request, RESULT_REFUSED, STATE_INVALID, 0,
                                    back_invalidations)
            free = [way for way in usable if not entries[way].valid()]
            if free:
                allocated_way = free[0]
            else:
                allocated_way = self.tree.victim(
                    slice_state.primary_lru[set_index], usable)
                victim = entries[allocated_way]

            # The placeholder write-back takes a pending injection, and the
            # fill then overwrites it, so the error is never seen.
            placeholder = Entry(tag, STATE_INVALID, 0)
            slice_state.primary[set_index][allocated_way] = placeholder
            self.inject(slice_state, 0, placeholder)

        # spill probe, ahead of the victim insert
        spill = self.spill_slice(line)
        spill_state = self.slices[spill]
        spill_usable = self.read_spill(spill_state, set_index)
        spill_entries = spill_state.spill[set_index]
        spill_way = next((way for way in spill_usable
                          if spill_entries[way].valid()
                          and spill_entries[way].tag == tag), None)

        if spill_way is not None:
            entry = spill_entries[spill_way]
            prior_state, prior_sharers = entry.state, entry.sharers
            state, sharers = self.update(opcode, core, prior_state,
                                         prior_sharers)
            if reading:
                self.write_spill(spill_state, set_index, spill_way, 0,
                                 STATE_INVALID, 0)
            else:
                self.write_spill(spill_state, set_index, spill_way, tag,
                                 state, sharers)
                spill_state.spill_lru[set_index] = 1 - spill_way
            result = RESULT_HIT_SPILL
        else:
            prior_state, prior_sharers = STATE_INVALID, 0
            state, sharers = self.update(opcode, core, prior_state,
                                         prior_sharers)
            result = RESULT_MISS

        # fill and victim move
        if reading:
            entries[allocated_way] = Entry(tag, state, sharers)
            slice_state.primary_lru[set_index] = self.tree.touch(
                slice_state.primary_lru[set_index], allocated_way)
            # Errors seen by the insert are counted but not flagged, because
            # the lookup's own response does not wait for the insert.
            if victim is not None:
                victim_line = (victim.tag << SET_BITS) | set_index
                response_flags = self.flags
                self.flags = {"corrected": 0, "fatal": 0}
                displaced = self.insert(victim_line, victim)
                self.flags = response_flags
                if displaced is not None:
                    back_invalidations.append(
                        self.back_invalidation(request, *displaced))

        return self.respond(request, result, prior_state, prior_sharers,
                            back_invalidations)

    def insert(self, victim_line, victim):
        spill = self.spill_slice(victim_line)
        spill_state = self.slices[spill]
        set_index = victim_line & (SETS - 1)
        usable = self.read_spill(spill_state, set_index)
        entries = spill_state.spill[set_index]
        if not usable:
            self.hold(victim_line)
            return victim_line, victim.state, victim.sharers

        free = [way for way in usable if not entries[way].valid()]
        displaced = None
        if free:
            way = free[0]
        else:
            way = spill_state.spill_lru[set_index]
            if way not in usable:
                way = usable[0]
            old = entries[way]
            old_line = (old.tag << SET_BITS) | set_index
            displaced = (old_line, old.state, old.sharers)
            self.hold(old_line)

        self.write_spill(spill_state, set_index, way, victim_line >> SET_BITS,
                         victim.state, victim.sharers)
        spill_state.spill_lru[set_index] = 1 - way
        return displaced

    def hold(self, line):
        if line in self.held:
            raise RuntimeError("line 0x%08x displaced twice" % line)
        self.held[line] = []

    @staticmethod
    def update(opcode, core, state, sharers):
        bit = 1 << core
        present = state != STATE_INVALID
        if opcode == OPCODE_READ_SHARED:
            return STATE_SHARED, (sharers | bit) if present else bit
        if opcode == OPCODE_READ_OWN:
            return STATE_OWNED, bit
        if opcode == OPCODE_EVICT and present:
            remaining = sharers & ~bit
            return (state if remaining else STATE_INVALID), remaining
        return state, sharers

    def respond(self, request, result, state, sharers, back_invalidations):
        response = {
            "port": request["port"],
            "line": request["line"],
            "stop": request["stop"],
            "transaction": request["transaction"],
            "core": request["core"],
            "result": result,
            "state": state,
            "sharers": sharers,
            "corrected": self.flags["corrected"],
            "fatal": self.flags["fatal"],
            "opcode": request["opcode"],
        }
        return Outcome(response, back_invalidations)

    @staticmethod
    def back_invalidation(request, line, state, sharers):
        return {
            "port": request["port"],
            "line": line,
            "stop": request["stop"],
            "transaction": request["transaction"],
            "core": request["core"],
            "result": RESULT_BACK_INVAL,
            "state": state,
            "sharers": sharers,
            "corrected": 0,
            "fatal": 0,
            "opcode": request["opcode"],
        }

    # register ring

    def status(self):
        fatal = any(slice_state.first_fatal for slice_state in self.slices)
        return 1 | (int(fatal) << 1)

    def ring_slice(self, node):
        return self.slices[RING_SLICE_ORDER[node - 1]]

    def ring_write(self, node, register, data):
        data &= 0xFFFFFFFF
        if node == 0:
            if register < len(self.masks):
                self.masks[register] = data & LINE_MASK
            return
        if not 1 <= node <= 8:
            return
        slice_state = self.ring_slice(node)
        if register == REGISTER_WAY_DISABLE:
            slice_state.way_disable = data & (
                ((1 << self.primary_ways) - 1) | 0x300)
        elif register == REGISTER_INJECT_LOW:
            slice_state.inject_low = data
        elif register == REGISTER_INJECT_HIGH:
            slice_state.inject_high = data
        elif register == REGISTER_INJECT_CONTROL:
            slice_state.inject_control = data & 0x3

    def ring_read(self, node, register, data=0):
        if node == 0:
            if register < len(self.masks):
                return self.masks[register]
            if register == REGISTER_STATUS:
                return self.status()
            return 0
        if not 1 <= node <= 8:
            return data & 0xFFFFFFFF
        slice_state = self.ring_slice(node)
        values = {
            REGISTER_WAY_DISABLE: slice_state.way_disable,
            REGISTER_CORRECTED_COUNT: slice_state.corrected_count,
            REGISTER_FATAL_COUNT: slice_state.fatal_count,
            REGISTER_FIRST_FATAL: slice_state.first_fatal,
            REGISTER_INJECT_LOW: slice_state.inject_low,
            REGISTER_INJECT_HIGH: slice_state.inject_high,
            REGISTER_INJECT_CONTROL: slice_state.inject_control,
        }
        return values.get(register, 0)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print("FAIL  %-40s got %r, expected %r" % (name, actual, expected))
        else:
            print("ok    %s" % name)

    def expect_response(self, name, outcome, result, state, sharers):
        response = outcome.response
        self.expect(name, (response["result"], response["state"],
                           response["sharers"]), (result, state, sharers))


def lines_of_set(directory, home, spill, set_index, count):
    """First tags whose line lands on the given home and spill slices."""
    found = []
    tag = 1
    while len(found) < count:
        line = (tag << SET_BITS) | set_index
        if (directory.home_slice(line) == home
                and directory.spill_slice(line) == spill):
            found.append(line)
        tag += 1
    return found


def run_selftest():
    test = SelfTest()

    # hashing at the reset masks, worked by hand
    directory = Directory()
    test.expect("line 0 home slice", directory.home_slice(0), 0)
    test.expect("line 0 spill slice (s=0 taken as 1)",
                directory.spill_slice(0), 1)
    test.expect("line 1 home slice", directory.home_slice(1), 1)
    test.expect("line 1 spill slice", directory.spill_slice(1), 0)
    test.expect("line 0x6 home slice", directory.home_slice(0x6), 6)
    test.expect("line 0x6 spill slice", directory.spill_slice(0x6), 0)

    # miss, then hit
    line = 0x0ABCDE12
    outcome = directory.lookup(0, 3, OPCODE_READ_SHARED, line)
    test.expect_response("read-shared miss", outcome, RESULT_MISS,
                         STATE_INVALID, 0)
    outcome = directory.lookup(1, 5, OPCODE_READ_SHARED, line)
    test.expect_response("read-shared hit", outcome, RESULT_HIT_HOME,
                         STATE_SHARED, 1 << 3)
    outcome = directory.lookup(2, 7, OPCODE_READ_OWN, line)
    test.expect_response("read-own hit", outcome, RESULT_HIT_HOME,
                         STATE_SHARED, (1 << 3) | (1 << 5))
    outcome = directory.lookup(2, 7, OPCODE_QUERY, line)
    test.expect_response("query after read-own", outcome, RESULT_HIT_HOME,
                         STATE_OWNED, 1 << 7)

    # evict to invalid
    outcome = directory.lookup(2, 7, OPCODE_EVICT, line)
    test.expect_response("evict of the owner", outcome, RESULT_HIT_HOME,
                         STATE_OWNED, 1 << 7)
    outcome = directory.lookup(0, 1, OPCODE_QUERY, line)
    test.expect_response("query after evict misses", outcome, RESULT_MISS,
                         STATE_INVALID, 0)
    outcome = directory.lookup(0, 1, OPCODE_EVICT, line)
    test.expect_response("evict of an absent line", outcome, RESULT_MISS,
                         STATE_INVALID, 0)

    # same-cycle arrivals by port
    outcomes = directory.apply_cycle([
        {"port": 2, "core": 9, "opcode": OPCODE_READ_OWN, "line": 0x777},
        {"port": 0, "core": 4, "opcode": OPCODE_READ_SHARED, "line": 0x777},
    ])
    test.expect("same cycle, port 0 first",
                [(o.response["port"], o.response["result"],
                  o.response["state"], o.response["sharers"])
                 for o in outcomes],
                [(0, RESULT_MISS, STATE_INVALID, 0),
                 (2, RESULT_HIT_HOME, STATE_SHARED, 1 << 4)])

    # displacement into spill and back-invalidation
    directory = Directory()
    lines = lines_of_set(directory, 2, 5, 0x40, 9)
    for core, entry_line in enumerate(lines[:6]):
        outcome = directory.lookup(0, core, OPCODE_READ_SHARED, entry_line)
    test.expect("six reads fill the set without displacement",
                outcome.back_invalidations, [])

    # Touching ways 0 to 5 in order leaves the tree at way 0, then at way 3
    # after way 0 is reused, then at way 2.
    directory.lookup(1, 20, OPCODE_READ_SHARED, lines[6])
    outcome = directory.lookup(0, 5, OPCODE_QUERY, lines[0])
    test.expect_response("first victim moved to spill", outcome,
                         RESULT_HIT_SPILL, STATE_SHARED, 1 << 0)
    spill_set = directory.slices[5].spill[0x40]
    test.expect("spill way 0 holds the first victim",
                (spill_set[0].tag, spill_set[0].state),
                (lines[0] >> SET_BITS, STATE_SHARED))

    directory.lookup(1, 21, OPCODE_READ_SHARED, lines[7])
    outcome = directory.lookup(3, 22, OPCODE_READ_SHARED, lines[8])
    test.expect("third victim displaces spill way 0",
                [(flit["line"], flit["result"], flit["state"],
                  flit["sharers"], flit["port"])
                 for flit in outcome.back_invalidations],
                [(lines[0], RESULT_BACK_INVAL, STATE_SHARED, 1 << 0, 3)])
    test.expect("spill ways hold the second and third victims",
                sorted(entry.tag for entry in spill_set),
                sorted([lines[3] >> SET_BITS, lines[2] >> SET_BITS]))

    # held line waits for its completion, then is absent
    outcome = directory.lookup(1, 0, OPCODE_QUERY, lines[0])
    test.expect("lookup of a held line waits", outcome.response, None)
    released = directory.complete(lines[0])
    test.expect("completion releases the waiting lookup",
                [(o.response["result"], o.response["state"])
                 for o in released],
                [(RESULT_MISS, STATE_INVALID)])

    # The read of a spill line frees its spill way before its own victim
    # (way 5) is inserted there, so nothing is displaced.
    outcome = directory.lookup(2, 30, OPCODE_READ_OWN, lines[3])
    test.expect_response("read of a spill line", outcome, RESULT_HIT_SPILL,
                         STATE_SHARED, 1 << 3)
    test.expect("victim takes the freed spill way",
                (outcome.back_invalidations,
                 sorted(entry.tag for entry in spill_set)),
                ([], sorted([lines[2] >> SET_BITS, lines[5] >> SET_BITS])))
    outcome = directory.lookup(2, 31, OPCODE_QUERY, lines[3])
    test.expect_response("moved line hits at home", outcome, RESULT_HIT_HOME,
                         STATE_OWNED, 1 << 30)

    # line 0 at the reset masks uses slice 1 for spill
    directory = Directory()
    zero_set = lines_of_set(directory, 0, 1, 0, 6)
    zero_set[0] = 0
    for core, entry_line in enumerate(zero_set):
        directory.lookup(0, core, OPCODE_READ_SHARED, entry_line)
    extra = lines_of_set(directory, 0, 3, 0, 1)[0]
    directory.lookup(0, 9, OPCODE_READ_SHARED, extra)
    test.expect("line 0 victim lands in slice 1 spill",
                [(entry.tag, entry.state)
                 for entry in directory.slices[1].spill[0]],
                [(0, STATE_SHARED), (0, STATE_INVALID)])
    outcome = directory.lookup(1, 9, OPCODE_QUERY, 0)
    test.expect_response("line 0 found in spill", outcome, RESULT_HIT_SPILL,
                         STATE_SHARED, 1 << 0)

    # register ring
    directory = Directory()
    test.expect("HOME_MASK0 reset", directory.ring_read(0, 0), 0x49249249)
    test.expect("SPILL_MASK2 reset", directory.ring_read(0, 5), 0x44444444)
    test.expect("STATUS ready", directory.ring_read(0, 6), 1)
    directory.ring_write(0, 6, 0xFFFFFFFF)
    test.expect("STATUS ignores writes", directory.ring_read(0, 6), 1)
    test.expect("undefined register reads zero",
                directory.ring_read(3, 40, 0x1234), 0)
    test.expect("undefined node leaves data",
                directory.ring_read(12, 0, 0x1234), 0x1234)
    directory.ring_write(1, REGISTER_CORRECTED_COUNT, 77)
    test.expect("counter ignores writes",
                directory.ring_read(1, REGISTER_CORRECTED_COUNT), 0)

    # way disables and refused reads
    refused_line = 0x00345678
    home = directory.home_slice(refused_line)
    node = RING_SLICE_ORDER.index(home) + 1
    directory.ring_write(node, REGISTER_WAY_DISABLE, 0xFFFF)
    test.expect("WAY_DISABLE keeps defined bits",
                directory.ring_read(node, REGISTER_WAY_DISABLE), 0x33F)
    outcome = directory.lookup(3, 2, OPCODE_READ_SHARED, refused_line)
    test.expect_response("read with every way disabled", outcome,
                         RESULT_REFUSED, STATE_INVALID, 0)
    outcome = directory.lookup(3, 2, OPCODE_QUERY, refused_line)
    test.expect_response("refused read changed nothing", outcome,
                         RESULT_MISS, STATE_INVALID, 0)

    # error injection through the ring
    directory = Directory()
    error_line = 0x00100000
    home = directory.home_slice(error_line)
    node = RING_SLICE_ORDER.index(home) + 1
    directory.lookup(0, 1, OPCODE_READ_SHARED, error_line)
    directory.ring_write(node, REGISTER_INJECT_LOW, 0x1)
    directory.ring_write(node, REGISTER_INJECT_CONTROL, 0x1)
    directory.lookup(0, 2, OPCODE_READ_SHARED, error_line)
    outcome = directory.lookup(0, 3, OPCODE_QUERY, error_line)
    test.expect("single-bit error corrected",
                (outcome.response["corrected"], outcome.response["sharers"],
                 directory.ring_read(node, REGISTER_CORRECTED_COUNT)),
                (1, 0b110, 1))

    # flit packing at the package field positions
    flit = pack(dict(outcome.response, result=RESULT_BACK_INVAL),
                RESPONSE_FIELDS)
    test.expect("response flit result and sharers bits",
                ((flit >> 50) & 0x7, (flit >> 55) & 0xFFFFFFFF, flit >> 91),
                (RESULT_BACK_INVAL, 0b110, 0))
    request = unpack((1 << 52) | (3 << 50) | (17 << 45) | (0x3FF << 35)
                     | (9 << 31) | 0x1234567, REQUEST_FIELDS)
    test.expect("request flit fields",
                (request["line"], request["stop"], request["transaction"],
                 request["core"], request["opcode"], request["completion"]),
                (0x1234567, 9, 0x3FF, 17, OPCODE_QUERY, 1))

    print("%d checks, %d failed" % (test.checks, test.failures))
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Kalamazoo-DIR reference model")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2

    # A crash inside a check is a failure, never a skip.
    try:
        return run_selftest()
    except Exception as error:
        print("FAIL  self-test stopped: %s: %s" % (type(error).__name__,
                                                    error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
