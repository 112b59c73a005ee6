#!/usr/bin/env python3
# ============================================================================
# dispatch_model.py
# Cycle model of the dispatch for queue sizing
# ============================================================================
"""Cycle model of the Kalamazoo-DIR dispatch.

    python3 model/dispatch_model.py           print the sizing table
    python3 model/dispatch_model.py --check   exit 1 if the recommended sizes
                                              give under 3.0 lookups per cycle

Every size can be overridden (see --help). With --check the overrides apply
to the checked configuration, so --check --hold-places 8 must fail.
"""

import argparse
import heapq
import random
import sys
from collections import deque
from multiprocessing import Pool

# ----------------------------------------------------------------------------
# Block shape
# ----------------------------------------------------------------------------

PORTS          = 4
SLICES         = 8
ROWS           = 2
SLICES_PER_ROW = 4

# ----------------------------------------------------------------------------
# Pipeline offsets
# ----------------------------------------------------------------------------

# home engine, from the dispatch cycle d (presented at d+1)
HOME_READ     = 2
HOME_RESULT   = 5
HOME_WRITE    = 5
FORWARD_READY = 6
FILL_WRITE    = 2

# spill engine, from the crossing cycle c (presented at c)
SPILL_READ    = 1
SPILL_RESULT  = 4
SPILL_WRITE   = 4

# The mesh stop round trip is not specified. Five cycles are assumed from a
# credit leaving the block to the lookup it frees reaching the input queue
# (credit register, stop sample and decision, stop flit, pin register). The
# stop is assumed to drain its response buffer at once, giving the same loop
# for response credits.
REQUEST_CREDIT_LOOP  = 5
RESPONSE_CREDIT_LOOP = 5

# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

NOMINAL_MIX = {"probe": 0.25, "read": 0.9, "victim": 0.9, "displace": 0.9}
WORST_MIX = {"probe": 0.25, "read": 1.0, "victim": 1.0, "displace": 1.0}

WARMUP_CYCLES  = 2000
MEASURE_CYCLES = 20000
CHECK_CYCLES   = 30000
TARGET_RATE    = 3.0

# ----------------------------------------------------------------------------
# Recommended sizes
# ----------------------------------------------------------------------------

RECOMMENDED = {
    "credits":            12,
    "response_credits":   8,
    "response_places":    32,
    "slice_queue":        8,
    "probe_places":       6,
    "victim_places":      4,
    "table_bank":         8,
    "hold_places":        24,
    "completion":         24,
    "in_order_input":     0,
    "invalidation_first": 1,
}


class Lookup:
    __slots__ = ("port", "home", "read", "probe", "victim", "victim_spill",
                 "probe_spill", "arrival", "table_row")

    def __init__(self, port, home, read, probe, victim, victim_spill,
                 probe_spill, arrival):
        self.port = port
        self.home = home
        self.read = read
        self.probe = probe
        self.victim = victim
        self.victim_spill = victim_spill
        self.probe_spill = probe_spill
        self.arrival = arrival
        self.table_row = home // SLICES_PER_ROW


class Forward:
    __slots__ = ("insert", "lookup", "ready", "has_entry")

    def __init__(self, insert, lookup, ready):
        self.insert = insert
        self.lookup = lookup
        self.ready = ready
        self.has_entry = False


class Engine:
    SIZE = 64

    def __init__(self):
        self.read_at = [-1] * self.SIZE
        self.write_at = [-1] * self.SIZE

    def is_read(self, cycle):
        return self.read_at[cycle % self.SIZE] == cycle

    def is_write(self, cycle):
        return self.write_at[cycle % self.SIZE] == cycle

    def can_read(self, cycle):
        return not (self.is_read(cycle) or self.is_write(cycle)
                    or self.is_read(cycle - 1) or self.is_read(cycle + 1))

    def can_fill(self, cycle):
        return not (self.is_read(cycle) or self.is_write(cycle))

    def book_read(self, cycle, write_cycle):
        self.read_at[cycle % self.SIZE] = cycle
        self.write_at[write_cycle % self.SIZE] = write_cycle

    def book_write(self, cycle):
        self.write_at[cycle % self.SIZE] = cycle


# ----------------------------------------------------------------------------
# Dispatch model
# ----------------------------------------------------------------------------

class Dispatch:
    def __init__(self, sizes, seed, mix):
        self.sizes = sizes
        self.mix = mix
        self.random = random.Random(seed)
        self.cycle = 0
        self.events = {}

        # mesh ports
        self.stop_credits = [sizes["credits"]] * PORTS
        self.input_queue = [deque() for _ in range(PORTS)]
        self.response_used = [0] * PORTS
        self.response_credits = [sizes["response_credits"]] * PORTS
        self.responses = [[] for _ in range(PORTS)]
        self.invalidations = [[] for _ in range(PORTS)]
        self.sequence = 0

        # home slices
        self.slice_queue = [deque() for _ in range(SLICES)]
        self.fill_queue = [deque() for _ in range(SLICES)]
        self.home_engine = [Engine() for _ in range(SLICES)]
        self.spill_engine = [Engine() for _ in range(SLICES)]

        # crossbar inputs, ordered per source and destination
        self.probe_used = [0] * SLICES
        self.victim_used = [0] * SLICES
        self.crossbar = [[deque() for _ in range(SLICES)]
                         for _ in range(SLICES)]
        self.pending = [0] * SLICES
        self.crossbar_pointer = [0] * SLICES

        # table banks and hold lists
        self.table_used = [0] * ROWS
        self.table_waiting = [deque() for _ in range(ROWS)]
        self.hold_used = [0] * ROWS

        # statistics
        self.taken = 0
        self.samples = 0
        self.hold_sum = 0
        self.table_sum = 0

    def at(self, cycle, action, *arguments):
        self.events.setdefault(cycle, []).append((action, arguments))

    def other_slice(self, slice_index):
        return slice_index ^ self.random.randint(1, SLICES - 1)

    # releases

    def return_request_credit(self, port):
        self.stop_credits[port] += 1

    def return_response_credit(self, port):
        self.response_credits[port] += 1

    def release_hold(self, row):
        self.hold_used[row] -= 1

    def release_table(self, row):
        self.table_used[row] -= 1
        waiting = self.table_waiting[row]
        if waiting:
            waiting.popleft().has_entry = True
            self.table_used[row] += 1

    def queue_flit(self, port, ready, back_invalidation, row):
        self.sequence += 1
        queue = self.invalidations if back_invalidation else self.responses
        heapq.heappush(queue[port], (ready, self.sequence, row))

    def forward(self, source, destination, forward):
        self.crossbar[source][destination].append(forward)
        self.pending[destination] += 1

    # home result

    def home_result(self, lookup):
        home = lookup.home
        ready = self.cycle + 1
        if not lookup.probe:
            self.probe_used[home] -= 1
            if lookup.read:
                self.victim_used[home] -= 1
                self.response_used[lookup.port] -= 1
            self.queue_flit(lookup.port, ready, False, None)
            return

        if lookup.victim:
            self.forward(home, lookup.victim_spill,
                         Forward(True, lookup, ready))
        elif lookup.read:
            self.victim_used[home] -= 1
            self.response_used[lookup.port] -= 1

        probe = Forward(False, lookup, ready)
        row = lookup.table_row
        if self.table_used[row] < self.sizes["table_bank"]:
            self.table_used[row] += 1
            probe.has_entry = True
        else:
            self.table_waiting[row].append(probe)
        self.forward(home, lookup.probe_spill, probe)

    # spill result

    def spill_result(self, insert, lookup):
        ready = self.cycle + 1
        if not insert:
            self.queue_flit(lookup.port, ready, False, None)
            if lookup.read:
                self.fill_queue[lookup.home].append((ready, lookup))
            else:
                self.release_table(lookup.table_row)
            return

        if self.random.random() < self.mix["displace"]:
            displaced_home = self.other_slice(lookup.victim_spill)
            row = displaced_home // SLICES_PER_ROW
            self.hold_used[1 - row] -= 1
            self.queue_flit(lookup.port, ready, True, row)
        else:
            for row in range(ROWS):
                self.hold_used[row] -= 1
            self.response_used[lookup.port] -= 1

    def fill_written(self, lookup):
        self.release_table(lookup.table_row)

    # port outputs

    def send_flits(self):
        cycle = self.cycle
        for port in range(PORTS):
            if self.response_credits[port] == 0:
                continue
            ready = [queue for queue in (self.invalidations[port],
                                         self.responses[port])
                     if queue and queue[0][0] <= cycle]
            if not ready:
                continue
            if self.sizes["invalidation_first"]:
                queue = ready[0]
            else:
                queue = min(ready, key=lambda queue: queue[0][1])
            _, _, row = heapq.heappop(queue)
            self.response_credits[port] -= 1
            self.response_used[port] -= 1
            self.at(cycle + RESPONSE_CREDIT_LOOP,
                    self.return_response_credit, port)
            if row is not None:
                self.at(cycle + self.sizes["completion"],
                        self.release_hold, row)

    # crossbar

    def cross(self):
        cycle = self.cycle
        hold_limit = self.sizes["hold_places"]
        for offset in range(SLICES):
            destination = (cycle + offset) % SLICES
            if not self.pending[destination]:
                continue
            engine = self.spill_engine[destination]
            if not engine.can_read(cycle + SPILL_READ):
                continue
            start = self.crossbar_pointer[destination]
            for step in range(SLICES):
                source = (start + step) % SLICES
                queue = self.crossbar[source][destination]
                if not queue or queue[0].ready > cycle:
                    continue
                forward = queue[0]

                # An insert may displace a line homed in either row, so it
                # takes a hold place in both and gives one back at its result.
                if forward.insert:
                    if max(self.hold_used) >= hold_limit:
                        continue
                    for row in range(ROWS):
                        self.hold_used[row] += 1
                    self.victim_used[source] -= 1
                elif forward.has_entry:
                    self.probe_used[source] -= 1
                else:
                    continue

                queue.popleft()
                self.pending[destination] -= 1
                engine.book_read(cycle + SPILL_READ, cycle + SPILL_WRITE)
                self.at(cycle + SPILL_RESULT, self.spill_result,
                        forward.insert, forward.lookup)
                self.crossbar_pointer[destination] = (source + 1) % SLICES
                break

    # input stage

    def accept_inputs(self):
        cycle = self.cycle
        response_limit = self.sizes["response_places"]
        queue_limit = self.sizes["slice_queue"]
        in_order = self.sizes["in_order_input"]
        for port in range(PORTS):
            chosen = None

            # Taking the oldest lookup whose slice queue has room keeps the
            # order of each line, because older lookups to the same line
            # wait for the same full queue.
            for lookup in self.input_queue[port]:
                if lookup.arrival > cycle:
                    break
                places = 2 if lookup.read else 1
                if self.response_used[port] + places > response_limit:
                    break
                if len(self.slice_queue[lookup.home]) < queue_limit:
                    chosen = lookup
                    break
                if in_order:
                    break
            if chosen is None:
                continue

            self.input_queue[port].remove(chosen)
            self.response_used[port] += 2 if chosen.read else 1
            self.slice_queue[chosen.home].append(chosen)
            self.at(cycle + REQUEST_CREDIT_LOOP - 1,
                    self.return_request_credit, port)
            if cycle >= WARMUP_CYCLES:
                self.taken += 1

    # home dispatch

    def dispatch(self):
        cycle = self.cycle
        target = cycle + HOME_READ
        probe_limit = self.sizes["probe_places"]
        victim_limit = self.sizes["victim_places"]
        for home in range(SLICES):
            engine = self.home_engine[home]

            fills = self.fill_queue[home]
            if fills and fills[0][0] <= cycle:
                if engine.can_fill(target):
                    _, lookup = fills.popleft()
                    engine.book_write(target)
                    self.at(target, self.fill_written, lookup)
                continue

            queue = self.slice_queue[home]
            if not queue or not engine.can_read(target):
                continue
            if self.probe_used[home] >= probe_limit:
                continue

            # A read that finds no victim place waits in its queue, and later
            # lookups pass it. Lookups carry no line, so none waits for an
            # older one of its own line.
            victim_full = self.victim_used[home] >= victim_limit
            lookup = next((lookup for lookup in queue
                           if not (lookup.read and victim_full)), None)
            if lookup is None:
                continue

            queue.remove(lookup)
            self.probe_used[home] += 1
            if lookup.read:
                self.victim_used[home] += 1
            engine.book_read(target, cycle + HOME_WRITE)
            self.at(cycle + HOME_RESULT, self.home_result, lookup)

    # mesh stops

    def offer(self):
        draw = self.random.random
        mix = self.mix
        for port in range(PORTS):
            if self.stop_credits[port] == 0:
                continue
            self.stop_credits[port] -= 1
            home = self.random.randrange(SLICES)
            read = draw() < mix["read"]
            probe = draw() < mix["probe"]
            victim = read and probe and draw() < mix["victim"]
            self.input_queue[port].append(Lookup(
                port, home, read, probe, victim, self.other_slice(home),
                self.other_slice(home), self.cycle + 1))

    def sample(self):
        self.hold_sum += sum(self.hold_used)
        self.table_sum += sum(self.table_used)
        self.samples += 1

    def run(self, cycles):
        for self.cycle in range(WARMUP_CYCLES + cycles):
            for action, arguments in self.events.pop(self.cycle, ()):
                action(*arguments)
            self.send_flits()
            self.cross()
            self.accept_inputs()
            self.dispatch()
            self.offer()
            if self.cycle >= WARMUP_CYCLES and self.cycle % 4 == 0:
                self.sample()
        return self.taken / cycles


# ----------------------------------------------------------------------------
# Sweeps and report
# ----------------------------------------------------------------------------

def simulate(job):
    sizes, mix, seed, cycles = job
    model = Dispatch(sizes, seed, mix)
    rate = model.run(cycles)
    samples = max(model.samples, 1)
    return {"rate": rate,
            "hold": model.hold_sum / samples / ROWS,
            "table": model.table_sum / samples / ROWS}


def table_rows(base):
    rows = [("recommended", base, True)]
    for credits in (4, 6, 8, 12, 16):
        rows.append(("REQ_CREDITS", dict(base, credits=credits), True))
    for places in (16, 24, 32, 40):
        rows.append(("response places", dict(base, response_places=places),
                     True))
    for completion in (12, 24, 40):
        for hold in (8, 12, 16, 24):
            rows.append(("hold places", dict(base, completion=completion,
                                             hold_places=hold), True))
    for depth in (4, 6, 8, 12):
        rows.append(("slice queue", dict(base, slice_queue=depth), False))
    for depth in (8, 16):
        rows.append(("in-order input", dict(base, in_order_input=1,
                                            slice_queue=depth), False))
    for places in (3, 4):
        rows.append(("probe places", dict(base, probe_places=places), False))
    for places in (2, 3):
        rows.append(("victim places", dict(base, victim_places=places),
                     False))
    rows.append(("table bank", dict(base, table_bank=4), False))
    rows.append(("RSP_CREDITS", dict(base, response_credits=4), False))
    rows.append(("no BI priority", dict(base, invalidation_first=0), True))
    return rows


COLUMNS = (
    ("credits", "REQ"),
    ("response_places", "rsp"),
    ("slice_queue", "sq"),
    ("probe_places", "probe"),
    ("victim_places", "victim"),
    ("table_bank", "table"),
    ("hold_places", "hold"),
    ("completion", "C"),
)


def print_table(rows, results, cycles):
    print("Sustained lookups per cycle, four ports offering every cycle, "
          "%d cycles" % cycles)
    print("nominal mix: 25% probe, 90% read, 90% victim, 90% displaced")
    print("worst mix:   25% probe, every probe displaces a spill line")
    print("hold n, hold w: mean hold places in use per row, nominal and "
          "worst mix")
    print("table: mean table entries in use per bank, nominal mix")
    print()
    header = "%-16s" % "varied" + "".join("%7s" % title
                                          for _, title in COLUMNS)
    header += "  %8s %8s  %6s %6s %6s" % ("nominal", "worst", "hold n",
                                         "hold w", "table")
    print(header)
    print("-" * len(header))
    for (label, sizes, _), (nominal, worst) in zip(rows, results):
        line = "%-16s" % label
        line += "".join("%7d" % sizes[name] for name, _ in COLUMNS)
        if worst:
            worst_text = "%8.3f" % worst["rate"]
            worst_hold = "%6.1f" % worst["hold"]
        else:
            worst_text = "%8s" % "-"
            worst_hold = "%6s" % "-"
        line += "  %8.3f %s  %6.1f %s %6.1f" % (
            nominal["rate"], worst_text, nominal["hold"], worst_hold,
            nominal["table"])
        print(line)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Kalamazoo-DIR dispatch cycle model")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 under 3.0 lookups per cycle")
    parser.add_argument("--cycles", type=int)
    parser.add_argument("--seed", type=int, default=1)
    for name in RECOMMENDED:
        parser.add_argument("--" + name.replace("_", "-"), type=int)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    base = dict(RECOMMENDED)
    for name in RECOMMENDED:
        value = getattr(arguments, name)
        if value is not None:
            base[name] = value

    if arguments.check:
        cycles = arguments.cycles or CHECK_CYCLES
        jobs = [(base, NOMINAL_MIX, arguments.seed, cycles),
                (base, WORST_MIX, arguments.seed, cycles)]
        with Pool(2) as pool:
            nominal, worst = pool.map(simulate, jobs)
        print("sizes        " + " ".join("%s=%d" % item
                                         for item in base.items()))
        print("nominal mix  %.3f lookups per cycle" % nominal["rate"])
        print("worst mix    %.3f lookups per cycle" % worst["rate"])
        if nominal["rate"] < TARGET_RATE:
            print("FAIL: under %.1f lookups per cycle" % TARGET_RATE)
            return 1
        print("PASS")
        return 0

    cycles = arguments.cycles or MEASURE_CYCLES
    rows = table_rows(base)
    jobs = []
    for _, sizes, with_worst in rows:
        jobs.append((sizes, NOMINAL_MIX, arguments.seed, cycles))
        if with_worst:
            jobs.append((sizes, WORST_MIX, arguments.seed, cycles))
    with Pool(2) as pool:
        outcomes = iter(pool.map(simulate, jobs))
    results = []
    for _, _, with_worst in rows:
        nominal = next(outcomes)
        results.append((nominal, next(outcomes) if with_worst else None))
    print_table(rows, results, cycles)
    print()
    print("Recommended for 3.0 lookups per cycle at C = 24: the first row.")
    print("Hold places per row: ceil(0.375 * (C + 8)) + 6, rounded up to a "
          "multiple of 4.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
