import json
import random
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.formats import (Entry, Job, Query, Term, pack_entries, pack_job, pack_results, unpack_entries,
                           unpack_job, unpack_results)
from model.ivf_model import EVENT_CENT_RANGE, EVENT_RANGE, EVENT_TLAST, TLAST_MISSING, Engine

CENT_BASE = 0
LIST_BASE = 4096


def filled(value, dims=128):
    return [value] * dims + [0] * (128 - dims)


def build(centroids, lists, terms=4):
    """Engine with a centroid table of (list number, vector) and lists {number: entries}."""
    engine = Engine(terms=terms)
    engine.cent_start = CENT_BASE
    engine.cent_count = len(centroids)
    engine.write_transfer(CENT_BASE, [Entry(number, 0, 0, vector) for number, vector in centroids])
    address = LIST_BASE
    for number, entries in lists.items():
        engine.directory[number] = (address, len(entries))
        engine.write_transfer(address, entries)
        address += 9 * (len(entries) // 4 + 1)
    return engine


def fetched_lists(engine, result):
    by_start = {engine.directory[number][0]: number for number in range(2048) if engine.directory[number][1]}
    return [by_start[start] for start, _ in result.descriptors[1:]]


class Formats(unittest.TestCase):
    def test_job_round_trip(self):
        rng = random.Random(1)
        a = Query([rng.randint(-128, 127) for _ in range(128)], k=300, nprobe=0,
                  terms=[Term(1, 0, 3, 9), Term(2, 1, 0x50, 0xF0), Term(3, 1, 7, 7)])
        b = Query([rng.randint(-128, 127) for _ in range(128)], k=0, nprobe=128, terms=[])
        beats = pack_job(Job(0xDEADBEEF, a, b), 4)
        self.assertEqual(len(beats), 13)
        self.assertEqual(beats[0], 300 | 0 << 16 | 0 << 32 | 128 << 48 | 0xDEADBEEF << 64)
        self.assertEqual(beats[1] & 0xFF, a.vector[0] & 0xFF)
        self.assertEqual(beats[9] >> 128 & 0x7 << 64, 1 << 66 | 2 << 64)
        job = unpack_job(beats, 4)
        self.assertEqual(job.a.vector, a.vector)
        self.assertEqual(job.b.vector, b.vector)
        self.assertEqual(job.a.terms[:3], a.terms)
        self.assertEqual(job.b.terms, [Term()] * 4)
        self.assertEqual((job.a.k, job.a.nprobe, job.b.k, job.b.nprobe, job.tag), (300, 0, 0, 128, 0xDEADBEEF))

    def test_job_vector_beats_are_store_rows(self):
        a = Query([(3 * d) % 256 - 128 for d in range(128)])
        b = Query([127 - d for d in range(128)])
        rows = []
        for row in range(8):
            word = 0
            for m in range(16):
                word |= (a.vector[16 * row + m] & 0xFF) << 8 * m
                word |= (b.vector[16 * row + m] & 0xFF) << 128 + 8 * m
            rows.append(word)
        beats = pack_job(Job(5, a, b), 2)
        self.assertEqual(beats[1:9], rows)
        job = unpack_job([beats[0]] + rows + beats[9:], 2)
        self.assertEqual((job.a.vector, job.b.vector), (a.vector, b.vector))

    def test_entries_round_trip(self):
        rng = random.Random(2)
        entries = [Entry(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
                         [rng.randint(-128, 127) for _ in range(128)]) for _ in range(7)]
        beats = pack_entries(entries)
        self.assertEqual(len(beats), 18)
        self.assertEqual(beats[9] >> 128 & 0xFFFFFFFF, entries[5].id)
        self.assertEqual(beats[10] >> 256 & 0xFF, entries[6].vector[0] & 0xFF)
        self.assertEqual(beats[9] >> 384, 0)
        self.assertEqual(unpack_entries(beats, 7), entries)

    def test_results_round_trip_and_rejects(self):
        results_a = [(7, 100), (3, 200), (9, 200)]
        beats = pack_results(0x1234, EVENT_TLAST, results_a, [])
        self.assertEqual(len(beats), 4)
        self.assertEqual(beats[0], 0x1234 | 3 << 40 | EVENT_TLAST << 56)
        self.assertEqual(beats[2], 9 | 200 << 32)
        self.assertEqual(unpack_results(beats), (0x1234, [(0, EVENT_TLAST, results_a), (1, EVENT_TLAST, [])]))

        with self.assertRaises(ValueError):
            unpack_results(beats[:-1])
        with self.assertRaises(ValueError):
            unpack_results([beats[0] | 1 << 32] + beats[1:])
        with self.assertRaises(ValueError):
            unpack_results(beats[:2] + [beats[2] | 5 << 64] + beats[3:])
        with self.assertRaises(ValueError):
            unpack_results(beats + [0])


class DesignReviewCases(unittest.TestCase):
    def test_r2_strict_heap_compare(self):
        lists = {
            0: [Entry(5, 5, 0, filled(10, 10)), Entry(70, 70, 0, filled(10, 50))],
            1: [Entry(100, 100, 0, filled(10, 40)), Entry(101, 101, 0, filled(10, 30)),
                Entry(102, 102, 0, filled(10, 30)), Entry(99, 99, 0, filled(10, 70))],
        }
        engine = build([(0, filled(0)), (1, filled(1))], lists)
        only_high = [Term(1, 0, 100, 0xFFFFFFFF)]
        job = Job(0x52, Query(filled(0), k=2, nprobe=2), Query(filled(0), k=2, nprobe=2, terms=only_high))
        result = engine.run_job(job)
        self.assertEqual(result.results[0], [(5, 1000), (101, 3000)])
        self.assertEqual(result.results[1], [(101, 3000), (102, 3000)])
        self.assertEqual(unpack_results(result.result_beats()),
                         (0x52, [(0, 0, [(5, 1000), (101, 3000)]), (1, 0, [(101, 3000), (102, 3000)])]))

    def test_r3_last_entry_of_last_list(self):
        first = [Entry(10 + i, 0, 0, filled(1)) for i in range(4)]
        last = [Entry(20 + i, 1 if i == 4 else 0, 0, filled(i)) for i in range(8)]
        engine = build([(0, filled(0)), (1, filled(1))], {0: first, 1: last})
        one = [Term(1, 0, 1, 1)]
        job = Job(3, Query(filled(0), k=1, nprobe=2, terms=one), Query(filled(0), k=1, nprobe=2, terms=one))
        result = engine.run_job(job)
        self.assertEqual(fetched_lists(engine, result), [0, 1])
        self.assertEqual(result.results, [[(24, 128 * 16)], [(24, 128 * 16)]])
        self.assertEqual((result.scanned, result.passed), (12, (1, 1)))

    def test_r6_tlast_early_and_late(self):
        entries = [Entry(i, 0, 0, filled(i)) for i in range(10)]
        engine = build([(0, filled(0))], {0: entries})
        job = Job(6, Query(filled(0), k=20, nprobe=1), Query(filled(0), k=20, nprobe=1))

        exact = engine.run_job(job, {1: 27})
        self.assertEqual((exact.events, exact.scanned, len(exact.results[0])), (0, 10, 10))

        early = engine.run_job(job, {1: 23})
        self.assertEqual((early.events, early.scanned), (EVENT_TLAST, 8))
        self.assertEqual([identifier for identifier, _ in early.results[0]], list(range(8)))

        late = engine.run_job(job, {1: 31})
        self.assertEqual((late.events, late.scanned, late.results), (EVENT_TLAST, 10, exact.results))

        missing = engine.run_job(job, {1: TLAST_MISSING})
        self.assertEqual((missing.events, missing.scanned, missing.results), (EVENT_TLAST, 10, exact.results))

    def test_r6_tlast_missing_on_centroid_table(self):
        centroids = [(number, filled(number)) for number in range(5)]
        engine = build(centroids, {number: [Entry(number, 0, 0, filled(0))] for number in range(5)})
        job = Job(9, Query(filled(0), k=8, nprobe=8), Query(filled(0), k=8, nprobe=8))
        exact = engine.run_job(job)
        missing = engine.run_job(job, {0: TLAST_MISSING})
        self.assertEqual(missing.events, EVENT_TLAST)
        self.assertEqual((missing.rankings, missing.descriptors, missing.results),
                         (exact.rankings, exact.descriptors, exact.results))

    def test_r6_tlast_early_on_centroid_table(self):
        centroids = [(number, filled(number)) for number in range(5)]
        engine = build(centroids, {number: [Entry(number, 0, 0, filled(0))] for number in range(5)})
        job = Job(7, Query(filled(0), k=8, nprobe=8), Query(filled(0), k=8, nprobe=8))
        result = engine.run_job(job, {0: 9})
        self.assertEqual(result.events, EVENT_TLAST)
        self.assertEqual(result.rankings[0], [0, 1, 2, 3])
        self.assertEqual(sorted(fetched_lists(engine, result)), [0, 1, 2, 3])


class ExpansionRule(unittest.TestCase):
    def test_empty_first_lists_continue(self):
        centroids = [(number, filled(4 * number)) for number in range(8)]
        lists = {number: [Entry(100 * number + i, 0, 0, filled(0)) for i in range(2)] for number in range(2, 8)}
        lists[0] = []
        lists[1] = []
        engine = build(centroids, lists)
        job = Job(8, Query(filled(0), k=10, nprobe=1), Query(filled(127), k=0, nprobe=1))
        result = engine.run_job(job)
        self.assertEqual(result.rankings[1][:3], [7, 6, 5])
        self.assertEqual(fetched_lists(engine, result), [2, 7, 3, 4, 5])
        self.assertEqual((result.scanned, result.passed), (10, (10, 10)))
        self.assertEqual((len(result.results[0]), result.results[1]), (10, []))

    def test_identical_queries_fetch_each_list_once(self):
        rng = random.Random(4)
        centroids = [(number, [rng.randint(-20, 20) for _ in range(128)]) for number in range(20)]
        lists = {number: [Entry(1000 * number + i, 0, 0, [rng.randint(-128, 127) for _ in range(128)])
                          for i in range(1 + number % 8)] for number in range(20)}
        engine = build(centroids, lists)
        vector = [rng.randint(-20, 20) for _ in range(128)]
        result = engine.run_job(Job(9, Query(vector, k=256, nprobe=128), Query(list(vector), k=256, nprobe=128)))
        fetched = fetched_lists(engine, result)
        self.assertEqual(sorted(fetched), list(range(20)))
        identifiers = [identifier for identifier, _ in result.results[0]]
        self.assertEqual(len(identifiers), len(set(identifiers)))
        self.assertEqual(len(identifiers), sum(len(entries) for entries in lists.values()))
        self.assertEqual(result.results[0], result.results[1])

    def test_own_nearest_lists_with_disjoint_partner(self):
        values = list(range(8)) + [100 - i for i in range(8)] + [50 + i for i in range(8)]
        centroids = [(number, filled(value)) for number, value in enumerate(values)]
        lists = {number: [Entry(100 * number + i, 0, 0, filled(values[number])) for i in range(20)]
                 for number in range(24)}
        engine = build(centroids, lists)
        result = engine.run_job(Job(10, Query(filled(0), k=1, nprobe=8), Query(filled(100), k=1, nprobe=8)))
        expected = []
        for i in range(8):
            expected += [i, 8 + i]
        self.assertEqual(fetched_lists(engine, result), expected)
        self.assertEqual(result.results[0], [(0, 0)])
        self.assertEqual(result.results[1], [(800, 0)])


class Limits(unittest.TestCase):
    def setUp(self):
        lists = {number: [Entry(10 * number + i, 0, 0, filled(i)) for i in range(3)] for number in range(3)}
        self.engine = build([(number, filled(number)) for number in range(3)], lists)

    def test_centroid_count_out_of_range(self):
        job = Job(11, Query(filled(0), k=5, nprobe=3), Query(filled(0), k=5, nprobe=3))
        for count in (0, 2049):
            self.engine.cent_count = count
            result = self.engine.run_job(job)
            self.assertEqual((result.descriptors, result.events, result.results), ([], EVENT_CENT_RANGE, [[], []]))
            self.assertEqual(unpack_results(result.result_beats()), (11, [(0, EVENT_CENT_RANGE, []), (1, EVENT_CENT_RANGE, [])]))

    def test_k_and_nprobe_clipped(self):
        result = self.engine.run_job(Job(12, Query(filled(0), k=300, nprobe=0), Query(filled(0), k=0, nprobe=200)))
        self.assertEqual((result.k, result.nprobe, result.events), ((256, 0), (1, 128), EVENT_RANGE))
        self.assertEqual((len(result.results[0]), result.results[1]), (9, []))

        result = self.engine.run_job(Job(13, Query(filled(0), k=256, nprobe=128), Query(filled(0), k=0, nprobe=1)))
        self.assertEqual(result.events, 0)


def brute_term(term, entry):
    attr = [entry.attr0, entry.attr1][term.select]
    if term.kind == 1:
        return term.lo <= attr and attr <= term.hi
    if term.kind == 2:
        return (attr ^ term.lo) & term.hi == 0
    return True


class RandomJobs(unittest.TestCase):
    def test_against_brute_force(self):
        for seed in range(20):
            with self.subTest(seed=seed):
                self.check_seed(seed)

    def check_seed(self, seed):
        rng = random.Random(seed)
        numbers = rng.sample(range(2048), 40)
        centroids = [(number | rng.getrandbits(21) << 11, [rng.randint(-128, 127) for _ in range(128)]) for number in numbers]
        lists = {}
        for number in numbers:
            lists[number] = [Entry(rng.getrandbits(32), rng.randint(0, 15), rng.randint(0, 15),
                                   [rng.randint(-128, 127) for _ in range(128)]) for _ in range(rng.choice([0, 1, 3, 8, 17, 30]))]
        engine = build(centroids, lists)

        def random_term():
            kind = rng.randint(0, 3)
            if kind == 2:
                return Term(kind, rng.randint(0, 1), rng.randint(0, 15), 1 << rng.randint(0, 3))
            return Term(kind, rng.randint(0, 1), rng.randint(0, 6), rng.randint(5, 15))

        def random_query():
            terms = [random_term() for _ in range(rng.randint(0, 3))]
            return Query([rng.randint(-128, 127) for _ in range(128)], k=rng.randint(0, 40), nprobe=rng.randint(0, 10), terms=terms)

        job = Job(seed, random_query(), random_query())
        result = engine.run_job(job)
        fetched = fetched_lists(engine, result)
        self.assertEqual(len(fetched), len(set(fetched)))
        entries = [entry for number in fetched for entry in lists[number]]
        self.assertEqual(result.scanned, len(entries))

        for q, query in enumerate((job.a, job.b)):
            scored = sorted((sum((a - b) ** 2 for a, b in zip(query.vector, entry.vector)), entry.id)
                            for entry in entries if all(brute_term(term, entry) for term in query.terms))
            self.assertEqual(result.passed[q], len(scored))
            self.assertEqual(result.results[q], [(identifier, dist) for dist, identifier in scored[:min(query.k, 256)]])

            ranking = [number & 0x7FF for _, number in
                       sorted((sum((a - b) ** 2 for a, b in zip(query.vector, vector)), number & 0x7FF) for number, vector in centroids)]
            self.assertEqual(result.rankings[q], ranking)
            nprobe = min(max(query.nprobe, 1), 128)
            for number in ranking[:nprobe]:
                if lists[number]:
                    self.assertIn(number, fetched)
            unfetched = [number for number in ranking if lists[number] and number not in fetched]
            if unfetched and query.k:
                self.assertGreaterEqual(result.passed[q], min(query.k, 256))


class CommandLine(unittest.TestCase):
    def test_case_file(self):
        case = {
            "cent_count": 1,
            "directory": [[0, 64, 2]],
            "transfers": [{"start": 0, "entries": [{"id": 0}]},
                          {"start": 64, "entries": [{"id": 4, "attr0": 1}, {"id": 5, "vector": [1] * 128}]}],
            "job": {"tag": 77, "a": {"k": 4, "nprobe": 1}, "b": {"k": 4, "terms": [{"kind": 2, "lo": 1, "hi": 1}]}},
        }
        run = subprocess.run([sys.executable, "-m", "model.ivf_model", "-", "--beats"], cwd=ROOT,
                             input=json.dumps(case), capture_output=True, text=True, check=True)
        report = json.loads(run.stdout)
        self.assertEqual(report["descriptors"], [[0, 1], [64, 2]])
        self.assertEqual(report["results"], {"a": [[4, 0], [5, 128]], "b": [[4, 0]]})
        self.assertEqual(len(report["result_beats"]), 4)

        case["tlast"] = {"1": "missing"}
        run = subprocess.run([sys.executable, "-m", "model.ivf_model", "-"], cwd=ROOT,
                             input=json.dumps(case), capture_output=True, text=True, check=True)
        report = json.loads(run.stdout)
        self.assertEqual((report["events"], report["results"]["a"]), (EVENT_TLAST, [[4, 0], [5, 128]]))


if __name__ == "__main__":
    unittest.main()
