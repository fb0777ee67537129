"""Self-test of the reference model (python3 -m unittest tests/test_model.py)."""

import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ssi_model as model  # noqa: E402


def scatter_lines(store, beats):
    """Lines built forward from the beats, byte by byte."""
    memory = {}
    mask = {}
    per_beat = 64 // store.esize
    for (b, f), beat in zip(store.walk, beats):
        if f == 0:
            for j in range(per_beat):
                mask[b * per_beat + j] = (beat["emask"] >> j) & 1
    for (b, f), beat in zip(store.walk, beats):
        for k in range(64):
            e = b * per_beat + k // store.esize
            if not store.vstart <= e < store.vl:
                continue
            if store.vm and not mask[e]:
                continue
            address = store.base + (e * store.nf + f) * store.esize + k % store.esize
            memory[address] = (beat["data"][k], e)
    lines = {}
    for address, (value, e) in memory.items():
        entry = lines.setdefault(address >> 6, [bytearray(64), 0, e])
        entry[0][address % 64] = value
        entry[1] |= 1 << (address % 64)
        entry[2] = min(entry[2], e)
    return [(line, bytes(v[0]), v[1], v[2] & 0xFF) for line, v in sorted(lines.items())]


def random_beats(rng, store):
    return [{"data": bytes(rng.randrange(256) for _ in range(64)),
             "emask": rng.getrandbits(64), "field": f, "tag": store.tag}
            for _, f in store.walk]


def simple_store(tag, base, esize=8, nf=1, vl=32, vstart=0):
    return {"base": base, "nf": nf, "esize": esize, "vl": vl, "vstart": vstart,
            "vm": 0, "tag": tag}


def zero_beats(store):
    return [{"data": bytes(64), "emask": 0, "field": f, "tag": store.tag}
            for _, f in store.walk]


class Lines(unittest.TestCase):

    def test_against_scatter(self):
        rng = random.Random(11)
        for _ in range(300):
            desc = model.random_descriptor(rng, rng.randrange(64))
            store = model.Store(desc)
            beats = random_beats(rng, store)
            got = [(x["addr"], x["data"], x["be"], x["elem"])
                   for x in model.store_lines(store, beats)]
            want = [] if not store.has_lines else scatter_lines(store, beats)
            self.assertEqual(got, want, desc)

    def test_descriptor_round_trip(self):
        rng = random.Random(3)
        for _ in range(100):
            desc = model.random_descriptor(rng, rng.randrange(64))
            desc["base"] &= (1 << 48) - 1
            value = model.encode_descriptor(desc)
            self.assertEqual(model.decode_descriptor(value), desc)

    def test_special_descriptors(self):
        descs = [simple_store(1, 0x1000, vl=0),
                 simple_store(2, 0x1000, vl=5, vstart=5),
                 simple_store(3, 0x1004, vl=4, vstart=2),
                 simple_store(4, 0x1000, vl=40, vstart=3)]
        stores = [model.Store(d) for d in descs]
        beats = [b for s in stores for b in zero_beats(s)]
        self.assertEqual(len(beats), 1 + 4)
        lines, cmps, errors, _ = model.run(descs, beats)
        self.assertEqual(lines, [])
        self.assertEqual([(c["tag"], c["fault"], c["elem"]) for c in cmps],
                         [(1, 0, 0), (2, 0, 0), (3, 1, 2), (4, 1, 3)])
        self.assertEqual(errors, {"desc"})

    def test_walk_mismatch(self):
        desc = simple_store(5, 0x2000, esize=1, nf=2, vl=64)
        store = model.Store(desc)
        beats = zero_beats(store)
        beats[1] = dict(beats[1], field=0, data=bytes(range(64)))
        lines, _, errors, _ = model.run([desc], beats)
        self.assertEqual(errors, {"walk"})
        self.assertEqual(lines[0]["data"][1], 0)
        self.assertEqual(lines[0]["data"][3], 1)


class Faults(unittest.TestCase):

    def setUp(self):
        # 32 lines from a line address whose low bits are 62, so they wrap
        self.base = (0x123 << 12) | (62 << 6)
        self.desc = simple_store(9, self.base, esize=8, nf=8, vl=32)
        self.next_desc = simple_store(10, 0x90000, esize=8, nf=1, vl=32)
        self.stores = [model.Store(self.desc), model.Store(self.next_desc)]
        self.beats = [b for s in self.stores for b in zero_beats(s)]

    def run_with(self, faults, delay=8):
        queue = model.StoreQueue(credit_delay=delay, faults=faults)
        return model.run([self.desc, self.next_desc], self.beats, queue)

    def test_older_fault_replaces(self):
        lines, cmps, _, counters = self.run_with({3: 1, 1: 8})
        self.assertEqual([x["addr"] & 63 for x in lines[:4]], [62, 63, 0, 1])
        self.assertEqual(cmps[0]["fault"], 1)
        self.assertEqual(cmps[0]["elem"], lines[1]["elem"])
        self.assertEqual(counters["faults"], 2)
        self.assertEqual(cmps[1]["fault"], 0)

    def test_younger_fault_ignored(self):
        lines, cmps, _, _ = self.run_with({1: 8, 3: 8})
        self.assertEqual(cmps[0]["elem"], lines[1]["elem"])
        self.assertNotEqual(lines[1]["elem"], lines[3]["elem"])

    def test_squash(self):
        lines, cmps, _, _ = self.run_with({0: 8})
        first = [x for x in lines if x["tag"] == 9]
        second = [x for x in lines if x["tag"] == 10]
        self.assertEqual(len(first), 8)
        self.assertEqual(len(second), 4)
        self.assertEqual(cmps[0]["elem"], 0)


class Banks(unittest.TestCase):

    def test_line_reads_one_cycle(self):
        for banks in model.BANK_RANGE:
            for skew in range(banks - 7):
                for start in range(3 * banks):
                    seen = {model.bank_of(g, banks, skew) for g in range(start, start + 8)}
                    self.assertEqual(len(seen), 8)

    def test_table_default(self):
        for case in model.map_cases(16):
            if case["skew"] or case["col0"]:
                base = model.full_register_beats(case["esize"], case["nf"], case["base_low"])
                table = model.bank_table(16, 0, 400)
                plain = sum(model.beat_cycles(w, table, 0, 16) for w in base)
                self.assertLess(case["cycles"], plain)

    def test_ring(self):
        self.assertTrue(model.ring_check(16, 2000, 5)["empty"])

    def test_ring_catches_short_rows(self):
        original = model.Store.rows
        try:
            model.Store.rows = lambda self, banks, col0: max(0, original(self, banks, col0) - 1)
            result = model.ring_check(16, 500, 5)
            self.assertTrue(result["problems"])
        finally:
            model.Store.rows = original


def full_case(esize, nf, base_low, banks=16):
    beats = model.full_register_beats(esize, nf, base_low)
    return {"esize": esize, "nf": nf, "base_low": base_low, "banks": banks, "beats": beats,
            "skew": 0, "col0": 0,
            "rule": len(beats) / model.required_cycles(beats, banks)}


class Mechanisms(unittest.TestCase):

    def setUp(self):
        self.mechanisms = {m[0]: m for m in model.MECHANISMS}

    def rate(self, name, case, skew=0, col0=0):
        return model.mechanism_case(case, self.mechanisms[name], [(skew, col0)])

    def test_plain_schedule_matches_bank_map(self):
        for case in model.map_cases(16):
            result = self.rate("none", case, case["skew"], case["col0"])
            self.assertEqual(result["rate"], case["rate"], model.case_name(case))

    def test_combining_alone_changes_no_rate(self):
        for shape in ((1, 2, 4), (1, 3, 0), (2, 5, 0), (4, 3, 0), (4, 7, 0)):
            case = full_case(*shape)
            self.assertEqual(self.rate("combine", case)["rate"], self.rate("none", case)["rate"])

    def test_pinned_rates(self):
        expected = [
            ((4, 3, 0), "none", Fraction(1, 2), 0),
            ((4, 3, 0), "overlap", Fraction(3, 4), 0),
            ((4, 3, 0), "combine+half", Fraction(1), 2),
            ((4, 7, 0), "combine+overlap+half", Fraction(1), 3),
            ((1, 2, 4), "half", Fraction(1), 3),
            ((1, 3, 0), "combine+overlap+half", Fraction(3, 5), 2),
            ((2, 5, 0), "combine+overlap+half", Fraction(20, 31), 3),
        ]
        for shape, name, rate, entries in expected:
            result = self.rate(name, full_case(*shape))
            self.assertEqual((result["rate"], result["entries"]), (rate, entries), (shape, name))

    def test_full_staging_writes_partial_words(self):
        case = full_case(1, 7, 0)
        mechanism = self.mechanisms["combine+overlap+half"]
        result = self.rate("combine+overlap+half", case)
        self.assertEqual((result["rate"], result["entries"]), (Fraction(56, 123), 4))
        self.assertEqual(model.capacity_check(case, mechanism, result, 4), (Fraction(56, 123), 0))
        self.assertEqual(model.capacity_check(case, mechanism, result, 3), (Fraction(7, 16), 1181))

    def test_workload(self):
        figure, beats, cycles, _ = model.workload_figure(self.mechanisms["none"], 1)
        self.assertEqual((beats, cycles), (1022, 1735))
        figure, beats, cycles, _ = model.workload_figure(self.mechanisms[model.CHOSEN], 1, 4)
        self.assertEqual((beats, cycles), (1022, 1339))

    def test_chosen_cost(self):
        mechanism = self.mechanisms[model.CHOSEN]
        cells, wires = model.mechanism_cost(mechanism, 5)
        self.assertEqual(sum(v for _, v in cells), 40441)
        self.assertEqual(sum(v for _, v in wires), 216)


class Vectors(unittest.TestCase):

    def test_committed_files_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            model.write_vectors(scratch)
            for name in ("model_desc.hex", "model_lines.hex", "model_cmp.hex"):
                with open(os.path.join(scratch, "tests", "cases", name)) as fresh:
                    with open(os.path.join(ROOT, "tests", "cases", name)) as committed:
                        self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main()
