#!/usr/bin/env python3
"""Reference model of the segment store interleaver, with the bank map search."""

import argparse
import os
import random
import sys
from collections import deque
from fractions import Fraction

LANES = 64
ROWS = 64
CREDITS = 8
NUM_BANKS = 16
BANK_RANGE = range(14, 21)
REGISTER_BYTES = 256


# Descriptors

def encode_descriptor(desc):
    value = desc["base"] & ((1 << 48) - 1)
    value |= (desc["nf"] - 1) << 48
    value |= {1: 0, 2: 1, 4: 2, 8: 3}[desc["esize"]] << 51
    value |= desc["vl"] << 53
    value |= desc["vstart"] << 62
    value |= desc.get("vm", 0) << 71
    value |= desc["tag"] << 72
    return value


def decode_descriptor(value):
    if isinstance(value, dict):
        return dict(value)
    return {
        "base": value & ((1 << 48) - 1),
        "nf": ((value >> 48) & 7) + 1,
        "esize": 1 << ((value >> 51) & 3),
        "vl": (value >> 53) & 0x1FF,
        "vstart": (value >> 62) & 0x1FF,
        "vm": (value >> 71) & 1,
        "tag": (value >> 72) & 0x3F,
    }


class Store:
    """One store with the quantities derived from its descriptor."""

    def __init__(self, desc):
        d = decode_descriptor(desc)
        self.base = d["base"]
        self.nf = d["nf"]
        self.esize = d["esize"]
        self.vl = d["vl"]
        self.vstart = d["vstart"]
        self.vm = d["vm"]
        self.tag = d["tag"]
        self.segment = self.nf * self.esize
        self.vlmax = REGISTER_BYTES // self.esize

        # The first row of the special cases wins, so vl = 0 never faults.
        self.empty = self.vl == 0 or self.vstart >= self.vl
        self.error = not self.empty and (
            self.base % self.esize != 0 or self.vl > self.vlmax)
        self.walk_vl = min(self.vl, self.vlmax)

        self.walk = []
        if not self.empty:
            first = self.vstart * self.esize // 64
            last = -(-self.walk_vl * self.esize // 64) - 1
            self.walk = [(b, f) for b in range(first, last + 1)
                         for f in range(self.nf)]

        self.has_lines = not self.empty and not self.error
        self.first_byte = self.base + self.vstart * self.segment
        self.last_byte = self.base + self.vl * self.segment - 1
        self.line0 = self.first_byte >> 6
        self.line1 = self.last_byte >> 6

    def rows(self, banks, col0):
        if not self.has_lines:
            return 0
        span = col0 + (self.last_byte >> 3) - (self.first_byte >> 3)
        return span // banks + 1


def beat_bytes(data):
    if isinstance(data, (bytes, bytearray)):
        return bytes(data)
    return data.to_bytes(64, "little")


# Lines of one store

def store_lines(store, beats):
    """Lines of a store from its walk's beats, in address order."""
    if not store.has_lines:
        return []
    esize = store.esize
    per_beat = 64 // esize

    register = {}
    mask = [1] * REGISTER_BYTES
    for (b, f), beat in zip(store.walk, beats):
        register[(b, f)] = beat_bytes(beat["data"])
        if f == 0 and store.vm:
            for j in range(per_beat):
                mask[b * per_beat + j] = (beat["emask"] >> j) & 1

    def active(e):
        return store.vstart <= e < store.vl and mask[e]

    lines = []
    for line in range(store.line0, store.line1 + 1):
        data = bytearray(64)
        enables = 0
        first = None
        for k in range(64):
            address = (line << 6) + k
            offset = address - store.base
            if offset < 0:
                continue
            e = offset // store.segment
            if not active(e):
                continue
            f = (offset % store.segment) // esize
            b, lane = divmod(e * esize, 64)
            data[k] = register[(b, f)][lane + offset % esize]
            enables |= 1 << k
            if first is None:
                first = e
        if enables:
            lines.append({
                "addr": line & ((1 << 42) - 1),
                "be": enables,
                "data": bytes(data),
                "elem": first & 0xFF,
                "tag": store.tag,
                "number": line - store.line0,
            })
    return lines


# Store queue and port

class StoreQueue:
    """Store queue seen by the port: credit delay and faults per sent line.

    credit_delay is an int or a function of the send index. faults maps a send
    index to the delay of its fault after the offer (at most the credit delay).
    """

    def __init__(self, credit_delay=2, faults=None, squash_lag=0):
        self.credit_delay = credit_delay
        self.faults = faults or {}
        self.squash_lag = squash_lag

    def delay(self, index):
        if callable(self.credit_delay):
            return self.credit_delay(index)
        return self.credit_delay


def run(descriptors, beats, queue=None):
    """Run a sequence of stores. beats are dicts with data, emask, field, tag."""
    queue = queue or StoreQueue()
    stores = [Store(d) for d in descriptors]
    errors = set()
    beats_taken = 0

    # Beats by walk, field and tag checked
    position = 0
    for store in stores:
        taken = beats[position:position + len(store.walk)]
        if len(taken) < len(store.walk):
            raise ValueError("beats run out in the walk of tag %d" % store.tag)
        position += len(store.walk)
        beats_taken += len(taken)
        for (b, f), beat in zip(store.walk, taken):
            if beat.get("field", f) != f or beat.get("tag", store.tag) != store.tag:
                errors.add("walk")
        if store.error:
            errors.add("desc")
        store.lines = store_lines(store, taken)
        store.fault = None
        store.squash_from = None
        store.last_credit = -1

    # Line port with simplified timing
    pending = deque((store, line) for store in stores for line in store.lines)
    sent = []
    credits = CREDITS
    credit_events = {}
    fault_events = {}
    cycle = 0
    faults_taken = 0
    while pending or credit_events or fault_events:
        for store, line in fault_events.pop(cycle, []):
            faults_taken += 1
            distance = (line["addr"] - store.line0) % 64
            if store.fault is None or distance < (store.fault["addr"] - store.line0) % 64:
                store.fault = line
            start = cycle + queue.squash_lag
            if store.squash_from is None or start < store.squash_from:
                store.squash_from = start

        while pending:
            store, line = pending[0]
            if store.squash_from is None or cycle < store.squash_from:
                break
            pending.popleft()

        if pending and credits > 0:
            store, line = pending.popleft()
            index = len(sent)
            sent.append(line)
            credits -= 1
            back = cycle + queue.delay(index)
            credit_events.setdefault(back, []).append(store)
            store.last_credit = max(store.last_credit, back)
            if index in queue.faults:
                if queue.faults[index] > queue.delay(index):
                    raise ValueError("fault of line %d after its credit" % index)
                when = cycle + queue.faults[index]
                fault_events.setdefault(when, []).append((store, line))

        for store in credit_events.pop(cycle, []):
            credits += 1
        cycle += 1

    # Completions in order
    completions = []
    previous = -1
    for store in stores:
        ready = store.last_credit + 2 if store.lines else 0
        when = max(ready, previous + 1)
        previous = when
        if store.error:
            completions.append({"tag": store.tag, "fault": 1,
                                "elem": store.vstart & 0xFF, "cycle": when})
        elif store.fault is not None:
            completions.append({"tag": store.tag, "fault": 1,
                                "elem": store.fault["elem"], "cycle": when})
        else:
            completions.append({"tag": store.tag, "fault": 0, "elem": 0,
                                "cycle": when})

    counters = {"lines": len(sent), "stores": len(stores),
                "faults": faults_taken, "beats": beats_taken}
    return sent, completions, errors, counters


# Bank map

def bank_of(word, banks, skew):
    return (word + skew * (word // banks)) % banks


def full_register_beats(esize, nf, base_low):
    """Words of every beat of a full register store (vstart 0, vl VLMAX)."""
    per_beat = 64 // esize
    result = []
    for b in range(REGISTER_BYTES // 64):
        for f in range(nf):
            words = set()
            for e in range(b * per_beat, (b + 1) * per_beat):
                for i in range(esize):
                    words.add((base_low + (e * nf + f) * esize + i) >> 3)
            result.append(sorted(words))
    return result


def legal_cases():
    for esize in (1, 2, 4, 8):
        for nf in range(1, 9):
            for base_low in range(0, 8, esize):
                yield esize, nf, base_low


def bank_table(banks, skew, size):
    return [bank_of(g, banks, skew) for g in range(size)]


def beat_cycles(words, table, col0, banks):
    load = [0] * banks
    for g in words:
        load[table[g + col0]] += 1
    return max(load)


def required_cycles(beats, banks):
    """Cycles the rule allows, as a fraction: max(1, W/NB) per beat."""
    return sum(Fraction(max(banks, len(w)), banks) for w in beats)


def search_map(esize, nf, base_low, banks):
    beats = full_register_beats(esize, nf, base_low)
    size = max(max(w) for w in beats) + 2 * banks
    floor_total = sum(-(-len(w) // banks) for w in beats)
    floor_worst = max(-(-len(w) // banks) for w in beats)

    best = None
    for skew in range(banks - 7):
        table = bank_table(banks, skew, size)
        for col0 in range(banks):
            total = 0
            worst = 0
            for words in beats:
                cycles = beat_cycles(words, table, col0, banks)
                total += cycles
                worst = max(worst, cycles)
                if best is not None and total > best[0]:
                    break
            else:
                if best is None or (total, worst) < best[:2]:
                    best = (total, worst, skew, col0)
                if best[:2] == (floor_total, floor_worst):
                    return beats, best
    return beats, best


def case_result(esize, nf, base_low, banks):
    beats, (total, worst, skew, col0) = search_map(esize, nf, base_low, banks)
    allowed = required_cycles(beats, banks)
    return {
        "esize": esize, "nf": nf, "base_low": base_low, "banks": banks,
        "beats": beats, "skew": skew, "col0": col0,
        "cycles": total, "worst": worst,
        "words": max(len(w) for w in beats),
        "rule": Fraction(len(beats)) / allowed,
        "rate": Fraction(len(beats), total),
        "met": total <= allowed,
    }


_map_cache = {}


def map_cases(banks):
    if banks not in _map_cache:
        _map_cache[banks] = [case_result(e, n, b, banks) for e, n, b in legal_cases()]
    return _map_cache[banks]


def map_params(esize, nf, base_low, banks=NUM_BANKS):
    for case in map_cases(banks):
        if (case["esize"], case["nf"], case["base_low"]) == (esize, nf, base_low):
            return case["skew"], case["col0"]
    return 0, 0


# Write mechanisms

# Each mechanism is the number of delivery groups in a bank column (1: the
# whole word takes one row a pass, 2: each 32-bit half takes its own row, 8:
# each byte slot takes its own row), the number of beat registers that share
# a pass, and what the bank column does with what arrives.
MECHANISMS = [
    ("none", 1, 1, "direct"),
    ("combine", 1, 1, "combine"),
    ("overlap", 1, 2, "direct"),
    ("combine+overlap", 1, 2, "combine"),
    ("half", 2, 1, "queue"),
    ("combine+half", 2, 1, "combine"),
    ("overlap+half", 2, 2, "queue"),
    ("combine+overlap+half", 2, 2, "combine"),
    ("combine+overlap3+half", 2, 3, "combine"),
    ("combine+byte", 8, 1, "combine"),
    ("combine+overlap+byte", 8, 2, "combine"),
]
CHOSEN = "combine+overlap+half"

# With as many entries as it needs, the staging never holds a delivery back,
# so a mechanism that differs from another only in what the staging does has
# the same deliveries and takes that one's map.
TWINS = {"combine": "none", "combine+overlap": "overlap", "half": "combine+half",
         "overlap+half": "combine+overlap+half"}
STREAM_COPIES = 3


def write_beats(esize, nf, base_low, banks, skew, col0, groups):
    """Per beat of a full register store: waiting words by (bank, group), and each lane's byte slot."""
    per_beat = 64 // esize
    first = base_low >> 3
    beats = []
    for b in range(REGISTER_BYTES // 64):
        for f in range(nf):
            waiting = {}
            slots = []
            for lane in range(LANES):
                e = b * per_beat + lane // esize
                address = base_low + (e * nf + f) * esize + lane % esize
                word = (address >> 3) - first + col0
                slot = address & 7
                slots.append(slot)
                key = (bank_of(word, banks, skew), slot * groups // 8)
                words = waiting.setdefault(key, {})
                words[word] = words.get(word, 0) | (1 << lane)
            beats.append(({key: sorted(words.items()) for key, words in waiting.items()}, slots))
    return beats


def lane_bytes(lanes, slots):
    result = 0
    while lanes:
        low = lanes & -lanes
        result |= 1 << slots[low.bit_length() - 1]
        lanes ^= low
    return result


def write_candidate(tag, data, policy, flushable):
    """Rank of a staging entry for the SRAM write, None while it must wait."""
    if policy == "queue" or data == 0xFF:
        return 0
    if tag[0] in flushable:
        return 1
    return None


def staging_room(entries, arrivals, tag, capacity):
    """Whether one more delivery leaves at most capacity entries after this cycle's write."""
    fresh = {t for t in arrivals if t not in entries}
    if tag not in entries:
        fresh.add(tag)
    return len(entries) + len(fresh) <= capacity + 1


class Deadlock(Exception):
    pass


def write_stream(stores, banks, depth, policy, capacity=None, limit=None):
    """Cycle-by-cycle passes of a stream of stores, each a list of beats.

    A pass grants, in every (bank, group), the lowest waiting word of the
    oldest beat that has one there. A later beat may only use lanes that no
    older beat in the window still waits on, since each lane carries one byte.
    One beat enters the window a cycle. With staging, every delivery merges
    into the entry of its (store, word), and the SRAM writes one entry a
    cycle: a full one first, then one of a store whose last beat is through.
    Returns the cycle at the end of which each beat left the window, the most
    entries one bank held and the partial writes forced by a full staging,
    or None once the cycle count passes limit.
    Raises Deadlock when no beat leaves for 1000 cycles.
    """
    stream = [(number, beat, index == len(beats) - 1)
              for number, beats in enumerate(stores) for index, beat in enumerate(beats)]
    window = []
    loaded = 0
    retired = []
    entries = [dict() for _ in range(banks)]
    flushable = set()
    age = 0
    most = 0
    escapes = 0
    cycle = 0
    while len(retired) < len(stream):
        arrivals = [dict() for _ in range(banks)]
        taken = set()
        busy = 0
        for beat in window:
            slots = beat["slots"]
            for key, words in beat["waiting"].items():
                if not words or key in taken:
                    continue
                taken.add(key)
                position = None
                for i, (word, lanes) in enumerate(words):
                    if lanes & ~busy:
                        position = i
                        break
                if position is None:
                    continue
                word, lanes = words[position]
                deliver = lanes & ~busy
                bank = key[0]
                tag = (beat["store"], word)
                data = lane_bytes(deliver, slots)
                if policy == "direct":
                    if any(t != tag for t in arrivals[bank]):
                        raise ValueError("two rows into one bank without staging")
                elif capacity is not None and not staging_room(
                        entries[bank], arrivals[bank], tag, capacity):
                    continue
                arrivals[bank][tag] = arrivals[bank].get(tag, 0) | data
                if deliver == lanes:
                    words.pop(position)
                else:
                    words[position] = (word, lanes & ~deliver)
            busy |= beat["lanes"]
        for beat in window:
            beat["lanes"] = 0
            for words in beat["waiting"].values():
                for _, lanes in words:
                    beat["lanes"] |= lanes

        # Bank columns
        if policy != "direct":
            for bank in range(banks):
                table = entries[bank]
                for tag, data in arrivals[bank].items():
                    if tag in table:
                        table[tag][0] |= data
                    else:
                        table[tag] = [data, age]
                        age += 1
                most = max(most, len(table))
                best = None
                for tag, (data, order) in table.items():
                    rank = write_candidate(tag, data, policy, flushable)
                    if rank is not None and (best is None or (rank, order) < best[0]):
                        best = ((rank, order), tag)
                if best is None and capacity is not None and len(table) > capacity:
                    # Staging full of partial words: the oldest is written
                    # with its byte mask, so that no bank can lock up.
                    best = (None, min(table, key=lambda t: table[t][1]))
                    escapes += 1
                if best is not None:
                    del table[best[1]]

        # Beats leave in order, and one enters
        cycle += 1
        while window and not window[0]["lanes"]:
            beat = window.pop(0)
            retired.append(cycle)
            if beat["last"]:
                flushable.add(beat["store"])
        if len(window) < depth and loaded < len(stream):
            number, (waiting, slots), last = stream[loaded]
            lanes = 0
            for words in waiting.values():
                for _, mask in words:
                    lanes |= mask
            window.append({"store": number, "waiting": {k: list(v) for k, v in waiting.items()},
                           "slots": slots, "lanes": lanes, "last": last})
            loaded += 1
        if limit is not None and cycle > limit:
            return None
        if cycle - (retired[-1] if retired else 0) > 1000:
            raise Deadlock("no beat left the window in 1000 cycles")
    return retired, most, escapes


def stream_rate(beats, banks, depth, policy, capacity=None, best=None):
    """Beats a cycle between the ends of the first and last copy of a store."""
    n = len(beats)
    copies = STREAM_COPIES
    limit = None
    if best is not None:
        # The oldest beat always gets its lowest word in every bank, so the
        # first copy is through within 9 cycles a beat. Past this limit a map
        # can't beat the best one so far.
        limit = 9 * n + int(n * (copies - 1) / best) + 1
    result = write_stream([beats] * copies, banks, depth, policy, capacity, limit)
    if result is None:
        return None
    retired, most, escapes = result
    rate = Fraction(n * (copies - 1), retired[-1] - retired[n - 1])
    return rate, most, escapes


def mechanism_case(case, mechanism, maps=None):
    """Best rate of a mechanism over (d, c0), then fewest staging entries.

    The search stops at the first map that reaches one beat a cycle.
    """
    _, groups, depth, policy = mechanism
    banks = case["banks"]
    if maps is None:
        maps = [(case["skew"], case["col0"])] + [
            (d, c) for d in range(banks - 7) for c in range(banks)]
    best = None
    for skew, col0 in maps:
        beats = write_beats(case["esize"], case["nf"], case["base_low"], banks, skew, col0, groups)
        result = stream_rate(beats, banks, depth, policy,
                             best=None if best is None else best[0])
        if result is None:
            continue
        rate, most, _ = result
        if best is None or (rate, -most) > (best[0], -best[1]):
            best = (rate, most, skew, col0)
        if rate >= 1:
            break
    return {"rate": best[0], "entries": best[1], "skew": best[2], "col0": best[3],
            "met": best[0] >= case["rule"]}


def store_write_beats(store, banks, skew, col0, groups):
    """Beats of any store as write_beats gives them, with only its active lanes, and their words."""
    per_beat = 64 // store.esize
    first = store.first_byte >> 3
    beats = []
    touched = []
    for b, f in store.walk:
        waiting = {}
        slots = [0] * LANES
        words_touched = set()
        for lane in range(LANES):
            e = b * per_beat + lane // store.esize
            if not store.vstart <= e < store.walk_vl:
                continue
            address = store.base + (e * store.nf + f) * store.esize + lane % store.esize
            word = (address >> 3) - first + col0
            slot = address & 7
            slots[lane] = slot
            words_touched.add(word)
            key = (bank_of(word, banks, skew), slot * groups // 8)
            words = waiting.setdefault(key, {})
            words[word] = words.get(word, 0) | (1 << lane)
        beats.append(({key: sorted(words.items()) for key, words in waiting.items()}, slots))
        touched.append(len(words_touched))
    return beats, touched


def workload_stores(seed):
    """A mix of stores drawn as the testbench's workload test draws its own."""
    rng = random.Random(seed)
    descs = []

    def add(code, nf, vl, vstart=0):
        esize = 1 << code
        base = rng.randrange(1 << 36) << 12 | rng.randrange(4096)
        descs.append({"base": base & ~(esize - 1), "nf": nf, "esize": esize, "vl": vl,
                      "vstart": vstart, "vm": 0, "tag": len(descs) % 64})

    for _ in range(2):
        order = list(range(32))
        rng.shuffle(order)
        for i, pick in enumerate(order):
            code, nf = pick // 8, pick % 8 + 1
            vlmax = 256 >> code
            add(code, nf, rng.randint(vlmax // 4, vlmax),
                rng.randint(0, vlmax // 8) if i % 5 == 0 else 0)
            if i % 8 == 3:
                for _ in range(4):
                    add(rng.randint(0, 3), 1, 1 + rng.randint(0, 2))
            if i % 8 == 7:
                for _ in range(4):
                    add(0, 2, rng.randint(33, 64))
    return [Store(d) for d in descs]


def workload_figure(mechanism, seed, capacity=None, banks=NUM_BANKS):
    """Cycles the rule allows over cycles taken, in percent, for one mix."""
    _, groups, depth, policy = mechanism
    stores = []
    allowed = Fraction(0)
    for store in workload_stores(seed):
        skew, col0 = map_params(store.esize, store.nf, store.base % 8, banks)
        beats, touched = store_write_beats(store, banks, skew, col0, groups)
        stores.append(beats)
        allowed += sum(Fraction(max(banks, w), banks) for w in touched)
    retired, _, escapes = write_stream(stores, banks, depth, policy, capacity)
    return float(allowed * 100 / retired[-1]), sum(len(b) for b in stores), retired[-1], escapes


def print_workload(seeds):
    print("Workload figure of the model, bank map table for every mechanism,")
    print("cycles the rule allows over cycles from the first beat to the last, in percent")
    mechanisms = {m[0]: m for m in MECHANISMS}
    for name, capacity in (("none", None), ("overlap", None), ("combine+half", 4),
                           (CHOSEN, 4), (CHOSEN, 3)):
        for seed in seeds:
            figure, beats, cycles, escapes = workload_figure(mechanisms[name], seed, capacity)
            print("%-22s entries %-4s seed %d: %d beats in %d cycles, %.1f%%, %d partial writes forced"
                  % (name, capacity if capacity else "-", seed, beats, cycles, figure, escapes))

# Cost figures of the plan: a flop or a 2:1 mux bit is one cell, and a 64-input
# AND-OR (a crossbar byte slot bit, or one waiting-row OR of D2) is 44,000 /
# 1,024 cells. An equality compare takes two cells a bit.
SELECT_CELLS = 44000 / 1024
ENTRY_FLOPS = 64 + 8 + 6 + 3 + 1
DECODE_FLOPS = 8 + 16 + 5 + 3 + 1
TRACKS_LEFT = 2900 - 2300


def mechanism_cost(mechanism, entries, banks=NUM_BANKS):
    """Added cells and centre-cut wires of a mechanism, each with its terms."""
    name, groups, depth, policy = mechanism
    rows = (banks + 62) // banks + 1
    cells = []
    wires = []
    if policy != "direct":
        per_entry = ENTRY_FLOPS + 72 + 18 * groups + 78 + 16
        cells.append(("staging, %d banks x %d entries x (%d flops + 72 merge + %d compare"
                      " + 78 write select + 16 control)" % (banks, entries, ENTRY_FLOPS,
                                                         18 * groups),
                      banks * entries * per_entry))
        cells.append(("store index in the pass register, %d x %d x 3" % (banks, groups),
                      banks * groups * 3))
        wires.append(("store index, %d banks x %d x 3, flush and drop 8" % (banks, groups),
                      banks * groups * 3 + 8))
    if groups > 1:
        extra = banks * rows * (groups - 1)
        cells.append(("waiting-row ORs, %d more x %.0f" % (extra, SELECT_CELLS),
                      round(extra * SELECT_CELLS)))
        cells.append(("group choice of each lane's lowest row, %d x %d x %d mux bits"
                      % (LANES, banks, groups - 1), LANES * banks * (groups - 1)))
        cells.append(("row and enable per group, %d x %d x 7" % (banks, groups - 1),
                      banks * (groups - 1) * 7))
        wires.append(("row and enable per group, %d x %d x 7" % (banks, groups - 1),
                      banks * (groups - 1) * 7))
    if depth > 1:
        more = depth - 1
        cells.append(("lane decode register, %d x %d x %d flops" % (more, LANES, DECODE_FLOPS),
                      more * LANES * DECODE_FLOPS))
        ors = more * banks * rows * groups
        cells.append(("waiting-row ORs of the later beats, %d x %.0f" % (ors, SELECT_CELLS),
                      round(ors * SELECT_CELLS)))
        cells.append(("lane choice, %d x %d x 27 mux bits" % (more, LANES), more * LANES * 27))
        cells.append(("later-beat grant, %d x %d x %d x 2" % (more, LANES, banks),
                      more * LANES * banks * 2))
        cells.append(("row and store choice, %d x %d x %d x 9 mux bits" % (more, banks, groups),
                      more * banks * groups * 9))
    return cells, wires


def mechanism_results(banks=NUM_BANKS):
    cases = map_cases(banks)
    results = {}
    for mechanism in sorted(MECHANISMS, key=lambda m: m[0] in TWINS):
        name = mechanism[0]
        rows = []
        for number, case in enumerate(cases):
            maps = None
            if name in TWINS:
                twin = results[TWINS[name]][number]
                maps = [(twin["skew"], twin["col0"])]
            rows.append(mechanism_case(case, mechanism, maps))
        results[name] = rows
    return cases, results


def capacity_check(case, mechanism, result, capacity, banks=NUM_BANKS):
    _, groups, depth, policy = mechanism
    beats = write_beats(case["esize"], case["nf"], case["base_low"], banks,
                        result["skew"], result["col0"], groups)
    rate, _, escapes = stream_rate(beats, banks, depth, policy, capacity)
    return rate, escapes


def print_mechanisms(banks=NUM_BANKS):
    cases, results = mechanism_results(banks)
    print("Write mechanisms, NB %d, a stream of %d copies of each full register store"
          % (banks, STREAM_COPIES))
    print("rates in beats per cycle, each mechanism with its own best (d, c0), * where the rule is met")
    print()
    for number, mechanism in enumerate(MECHANISMS):
        print("%2d  %s" % (number + 1, mechanism[0]))
    print()
    print("case          rule  " + " ".join("%6d" % (n + 1) for n in range(len(MECHANISMS))))
    for number, case in enumerate(cases):
        row = "%-12s %s " % (case_name(case), rate_text(case["rule"]))
        for mechanism in MECHANISMS:
            result = results[mechanism[0]][number]
            row += " %s%s" % (rate_text(result["rate"]), "*" if result["met"] else " ")
        print(row)
    print()

    print("mechanism              met  entries  short  cells   wires")
    summary = {}
    for mechanism in MECHANISMS:
        name = mechanism[0]
        rows = results[name]
        met = sum(r["met"] for r in rows)
        entries = max(r["entries"] for r in rows)
        short = "-"
        if mechanism[3] != "direct" and entries > 1:
            # One entry less than the most held: cases that then miss the rule
            short = 0
            for case, result in zip(cases, rows):
                rate, _ = capacity_check(case, mechanism, result, entries - 1)
                short += result["met"] and rate < case["rule"]
        cells, wires = mechanism_cost(mechanism, entries, banks)
        total_cells = sum(value for _, value in cells)
        total_wires = sum(value for _, value in wires)
        summary[name] = (met, entries, total_cells, total_wires)
        print("%-22s %3d  %7d  %5s  %6d  %5d" % (name, met, entries, short, total_cells, total_wires))
    print("entries: the most one bank held; short: cases met that miss with one entry less")
    print("wires: added across the centre cut, %d tracks left there" % TRACKS_LEFT)
    print()

    chosen = [m for m in MECHANISMS if m[0] == CHOSEN][0]
    rows = results[CHOSEN]
    print("%s by staging entries a bank" % CHOSEN)
    print("entries  met  rates held  partial writes forced")
    sized = summary[CHOSEN][1]
    for entries in range(summary[CHOSEN][1], 1, -1):
        met = held = escapes = 0
        for case, result in zip(cases, rows):
            rate, forced = capacity_check(case, chosen, result, entries)
            met += rate >= case["rule"]
            held += rate == result["rate"]
            escapes += forced
        if held == len(cases):
            sized = entries
        print("%7d  %3d  %10d  %d" % (entries, met, held, escapes))
    summary[CHOSEN] = summary[CHOSEN][:1] + (sized,) + summary[CHOSEN][2:]
    print()
    for mechanism in MECHANISMS:
        cells, wires = mechanism_cost(mechanism, summary[mechanism[0]][1], banks)
        if not cells:
            continue
        print("%s, %d entries: %d cells, %d wires" % (
            mechanism[0], summary[mechanism[0]][1], sum(v for _, v in cells),
            sum(v for _, v in wires)))
        for text, value in cells:
            print("  cells %6d  %s" % (value, text))
        for text, value in wires:
            print("  wires %6d  %s" % (value, text))
    print()
    print("maps of %s (d, c0) that differ from the bank map table:" % CHOSEN)
    for case, result in zip(cases, rows):
        if (result["skew"], result["col0"]) != (case["skew"], case["col0"]):
            print("  %-12s %d %2d" % (case_name(case), result["skew"], result["col0"]))


# Reports

def case_name(case):
    return "E%d nf%d b%d" % (case["esize"], case["nf"], case["base_low"])


def rate_text(value):
    return "%.3f" % float(value)


def print_banks(detail_banks):
    print("Bank map search, vstart 0, vl VLMAX, rates in beats per cycle")
    print()
    print("NB  met of 120  E4 met of 16  E8 met of 8  every E4/E8 case met")
    for banks in BANK_RANGE:
        cases = map_cases(banks)
        met = sum(c["met"] for c in cases)
        met4 = sum(c["met"] for c in cases if c["esize"] == 4)
        met8 = sum(c["met"] for c in cases if c["esize"] == 8)
        print("%2d  %10d  %12d  %11d  %s" % (banks, met, met4, met8,
                                             "yes" if met4 + met8 == 24 else "no"))
    print()

    cases = map_cases(detail_banks)
    print("NB %d, rates in beats per cycle, * where the rule is met" % detail_banks)
    print("case          d  c0  W   L  rule   design")
    for c in cases:
        print("%-12s %2d  %2d  %2d  %d  %s  %s%s" % (
            case_name(c), c["skew"], c["col0"], c["words"], c["worst"],
            rate_text(c["rule"]), rate_text(c["rate"]), "*" if c["met"] else ""))
    print("met: design %d of %d" % (sum(c["met"] for c in cases), len(cases)))


def print_table(banks=NUM_BANKS):
    print("// {esize, nf_m1, base_low3} -> {skew, col0}, NUM_BANKS = %d" % banks)
    for c in map_cases(banks):
        if (c["skew"], c["col0"]) == (0, 0):
            continue
        code = {1: 0, 2: 1, 4: 2, 8: 3}[c["esize"]]
        print("{2'd%d, 3'd%d, 3'd%d}: map_params = {5'd%d, 5'd%d};"
              % (code, c["nf"] - 1, c["base_low"], c["skew"], c["col0"]))
    print("default: map_params = {5'd0, 5'd0};")


# Ring of rows

def check_store_map(store, banks, skew, col0, start_row, owner, number):
    """Place every word of the store's span, and check line reads."""
    rows = store.rows(banks, col0)
    first_word = store.first_byte >> 3
    for word in range(first_word, (store.last_byte >> 3) + 1):
        g = word - first_word + col0
        bank = bank_of(g, banks, skew)
        offset = g // banks
        if offset >= rows:
            return "word %d past the store's %d rows" % (g, rows)
        row = (start_row + offset) % ROWS
        if owner.get((bank, row), number) != number:
            return "bank %d row %d held by store %d" % (bank, row, owner[(bank, row)])
        owner[(bank, row)] = number
    for line in range(store.line0, store.line1 + 1):
        words = [w for w in range(line * 8, line * 8 + 8)
                 if first_word <= w <= store.last_byte >> 3]
        seen = {bank_of(w - first_word + col0, banks, skew) for w in words}
        if len(seen) != len(words):
            return "line %x reads one bank twice" % line
    return None


def random_descriptor(rng, tag):
    esize = rng.choice((1, 2, 4, 8))
    vlmax = REGISTER_BYTES // esize
    roll = rng.random()
    if roll < 0.02:
        vl = 0
    elif roll < 0.04:
        vl = rng.randint(vlmax + 1, 256) if vlmax < 256 else vlmax
    elif roll < 0.5:
        vl = vlmax
    else:
        vl = rng.randint(1, vlmax)
    vstart = rng.randint(0, vl) if rng.random() < 0.2 else 0
    base = rng.randrange(1 << 40) * esize
    if rng.random() < 0.02:
        base += 1 if esize > 1 else 0
    return {"base": base, "nf": rng.randint(1, 8), "esize": esize, "vl": vl,
            "vstart": vstart, "vm": rng.randint(0, 1), "tag": tag}


def ring_check(banks, stores, seed):
    rng = random.Random(seed)
    free = ROWS
    head = 0
    table = deque()
    owner = {}
    most_rows = 0
    least_free = ROWS
    problems = []
    waiting = deque()
    started = 0
    finished = 0
    cycle = 0

    while finished < stores:
        # descriptors arrive
        while len(waiting) < 4 and started + len(waiting) < stores:
            store = Store(random_descriptor(rng, (started + len(waiting)) % 64))
            skew, col0 = map_params(store.esize, store.nf, store.base % 8, banks)
            waiting.append((store, skew, col0))

        # start at the head when the table and ring have room
        if waiting and len(table) < 8:
            store, skew, col0 = waiting[0]
            rows = store.rows(banks, col0)
            if rows > ROWS:
                problems.append("store %d needs %d rows" % (started, rows))
                break
            if rows <= free:
                waiting.popleft()
                start_row = head
                head = (head + rows) % ROWS
                free -= rows
                most_rows = max(most_rows, rows)
                least_free = min(least_free, free)
                if store.has_lines:
                    problem = check_store_map(store, banks, skew, col0, start_row,
                                              owner, started)
                    if problem:
                        problems.append("store %d: %s" % (started, problem))
                done = cycle + len(store.walk) + rng.randint(2, 40)
                table.append((started, start_row, rows, done))
                started += 1

        # free in store order
        if table and table[0][3] <= cycle:
            number, start_row, rows, _ = table.popleft()
            for offset in range(rows):
                row = (start_row + offset) % ROWS
                for bank in range(banks):
                    if owner.get((bank, row)) == number:
                        del owner[(bank, row)]
            free += rows
            finished += 1
        cycle += 1

    empty = free == ROWS and not owner and not table and not waiting
    return {"banks": banks, "stores": stores, "cycles": cycle, "free": free,
            "most_rows": most_rows, "least_free": least_free, "problems": problems,
            "empty": empty}


# Bench vectors

def vector_descriptors():
    rng = random.Random(7)
    descs = []

    def add(esize, nf, vl, vstart=0, vm=0, base_low=None, base=None):
        if base is None:
            low = base_low if base_low is not None else rng.randrange(0, 64, esize)
            base = (0x2A5 << 36) | (rng.randrange(1 << 20) << 12) | (rng.randrange(64) << 6) | low
        descs.append({"base": base, "nf": nf, "esize": esize, "vl": vl,
                      "vstart": vstart, "vm": vm, "tag": len(descs) % 64})

    # every element size and field count, one or two beat indices
    for esize in (1, 2, 4, 8):
        per_beat = 64 // esize
        for nf in range(1, 9):
            vl = per_beat if nf > 4 else per_beat + rng.randint(1, per_beat - 1)
            add(esize, nf, vl, vm=rng.randint(0, 1))

    # vstart, short vl and masks
    add(1, 3, 100, vstart=70, vm=1)
    add(2, 2, 40, vstart=33)
    add(4, 5, 9, vstart=3, vm=1)
    add(8, 7, 32, vstart=30, vm=1)
    add(8, 1, 32, vm=1, base_low=0)
    add(1, 1, 256, vstart=200, vm=1, base_low=63)

    # special descriptors
    add(4, 2, 10, base=(0x2A5 << 36) | 0x1002)
    add(2, 3, 0)
    add(8, 2, 40, vstart=5)
    add(2, 4, 12, vstart=12)
    return descs


def vector_beats(stores):
    beats = []
    n = 0
    for store in stores:
        for b, f in store.walk:
            data = bytes((n * 37 + k * 11 + 5) % 256 for k in range(64))
            emask = sum(1 << j for j in range(64) if (n * 7 + j * 3) % 5 != 0)
            beats.append({"data": data, "emask": emask, "field": f, "tag": store.tag})
            n += 1
    return beats


def write_vectors(root):
    descs = vector_descriptors()
    stores = [Store(d) for d in descs]
    beats = vector_beats(stores)
    lines, completions, errors, counters = run(descs, beats, StoreQueue(credit_delay=2))
    header = "// generated by python3 model/ssi_model.py vectors\n"
    cases = os.path.join(root, "tests", "cases")
    os.makedirs(cases, exist_ok=True)

    with open(os.path.join(cases, "model_desc.hex"), "w") as out:
        out.write(header)
        for d in descs:
            out.write("%032x\n" % encode_descriptor(d))
        out.write("f" * 32 + "\n")

    with open(os.path.join(cases, "model_lines.hex"), "w") as out:
        out.write(header)
        for line in lines:
            word = line["tag"]
            word = (word << 8) | line["elem"]
            word = (word << 42) | line["addr"]
            word = (word << 64) | line["be"]
            word = (word << 512) | int.from_bytes(line["data"], "little")
            out.write("%0160x\n" % word)
        out.write("f" * 160 + "\n")

    with open(os.path.join(cases, "model_cmp.hex"), "w") as out:
        out.write(header)
        for c in completions:
            out.write("%04x\n" % ((c["fault"] << 14) | (c["elem"] << 6) | c["tag"]))
        out.write("ffff\n")

    return "%d stores, %d beats, %d lines, %d completions (%d faulted), errors: %s" % (
        len(descs), len(beats), len(lines), len(completions),
        sum(c["fault"] for c in completions), ", ".join(sorted(errors)) or "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    banks = sub.add_parser("banks")
    banks.add_argument("--banks", type=int, default=NUM_BANKS)
    table = sub.add_parser("table")
    table.add_argument("--banks", type=int, default=NUM_BANKS)
    ring = sub.add_parser("ring")
    ring.add_argument("--banks", type=int, default=NUM_BANKS)
    ring.add_argument("--stores", type=int, default=20000)
    ring.add_argument("--seed", type=int, default=1)
    sub.add_parser("vectors")
    mechanisms = sub.add_parser("mechanisms")
    mechanisms.add_argument("--banks", type=int, default=NUM_BANKS)
    workload = sub.add_parser("workload")
    workload.add_argument("--seeds", type=int, default=5)
    args = parser.parse_args()

    if args.command == "banks":
        if args.banks not in BANK_RANGE:
            parser.error("--banks must be 14 to 20")
        print_banks(args.banks)
    elif args.command == "mechanisms":
        if args.banks not in BANK_RANGE:
            parser.error("--banks must be 14 to 20")
        print_mechanisms(args.banks)
    elif args.command == "workload":
        print_workload(range(1, args.seeds + 1))
    elif args.command == "table":
        print_table(args.banks)
    elif args.command == "ring":
        result = ring_check(args.banks, args.stores, args.seed)
        print("ring: NB %d, %d stores in %d cycles, largest store %d rows, "
              "fewest free rows %d, free at end %d" % (
                  result["banks"], result["stores"], result["cycles"],
                  result["most_rows"], result["least_free"], result["free"]))
        for problem in result["problems"][:10]:
            print("ring: " + problem)
        ok = result["empty"] and not result["problems"]
        print("ring: %s" % ("PASS, empty at end" if ok else "FAIL"))
        return 0 if ok else 1
    elif args.command == "vectors":
        print(write_vectors(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
