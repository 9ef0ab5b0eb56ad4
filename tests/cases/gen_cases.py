#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.formats import (QUARTERS, TERM_MASKED, TERM_RANGE, Entry, Job, Query, Term, pack_descriptor, pack_job,
                           transfer_beats)
from model.ivf_model import EVENT_TLAST, TLAST_MISSING, Engine, distance, passes

TERMS = 8
HERE = Path(__file__).resolve().parent

# RECORD KINDS
REC_CSR = 0x01
REC_DIR = 0x02
REC_HBM = 0x03
REC_JOB = 0x04
REC_DSC = 0x05
REC_RES = 0x06
REC_EVENT = 0x07
REC_TLAST = 0x08
REC_NO_TLAST = 0x09
REC_END = 0xFF

CSR_CENT_START = 0x010
CSR_CENT_COUNT = 0x014

# Each query owns separate attribute fields, so an entry can be made to pass
# or fail either query on its own.
TERMS_A = [Term(TERM_RANGE, 0, 0x1000_0000, 0xFFFF_FFFF),
           Term(TERM_MASKED, 1, 0x0000_0003, 0x0000_000F),
           Term(TERM_RANGE, 1, 0x0000_0000, 0xEFFF_FFFF),
           Term(TERM_MASKED, 0, 0x0000_0000, 0x0000_0100),
           Term(TERM_MASKED, 0, 0x0500_0000, 0x0F00_0000),
           Term(TERM_MASKED, 1, 0x00A0_0000, 0x00F0_0000),
           Term(TERM_RANGE, 0, 0x0000_0000, 0xF7FF_FFFF),
           Term(TERM_RANGE, 1, 0x00A0_0000, 0xFFFF_FFFF)]
TERMS_B = [Term(TERM_RANGE, 0, 0x0000_0000, 0xEFFF_FFFF),
           Term(TERM_MASKED, 1, 0x0000_0050, 0x0000_00F0),
           Term(TERM_RANGE, 1, 0x0100_0000, 0xFFFF_FFFF),
           Term(TERM_MASKED, 0, 0x0000_0200, 0x0000_0200),
           Term(TERM_MASKED, 0, 0x0400_0000, 0x0C00_0000),
           Term(TERM_MASKED, 1, 0x0080_0000, 0x00C0_0000),
           Term(TERM_RANGE, 0, 0x0500_0000, 0xFFFF_FFFF),
           Term(TERM_RANGE, 1, 0x0000_0000, 0xFFAF_FFFF)]


def attributes(rng, pass_a, pass_b):
    """attr0 and attr1 that pass or fail each query's standard terms."""
    top0 = rng.randint(1, 14)
    top1 = rng.randint(0x01, 0xEF)
    low_a = 3
    high_b = 5
    bit_a = 0
    bit_b = 1
    broken_a = None
    if not pass_a:
        broken_a = rng.randrange(4)
        top0 = 0 if broken_a == 0 else top0
        low_a = rng.choice([0, 1, 2, 4, 9, 15]) if broken_a == 1 else low_a
        top1 = rng.randint(0xF0, 0xFF) if broken_a == 2 else top1
        bit_a = 1 if broken_a == 3 else bit_a

    # Terms 0 and 2 of both queries read the same attribute bits, so B breaks another one.
    if not pass_b:
        broken = rng.choice([term for term in range(4) if term != broken_a or term in (1, 3)])
        top0 = 15 if broken == 0 else top0
        high_b = rng.choice([0, 4, 6, 10]) if broken == 1 else high_b
        top1 = 0x00 if broken == 2 else top1
        bit_b = 0 if broken == 3 else bit_b
    # Terms 4 to 7 of both queries hold on the fixed fields (attr0[27:24] = 5,
    # attr1[23:20] = 0xA), so every term is enabled and the first four decide.
    attr0 = top0 << 28 | 0x5 << 24 | rng.getrandbits(14) << 10 | bit_b << 9 | bit_a << 8 | rng.getrandbits(8)
    attr1 = top1 << 24 | 0xA << 20 | rng.getrandbits(12) << 8 | high_b << 4 | low_a
    return attr0, attr1


def random_vector(rng):
    return [rng.randint(-128, 127) for _ in range(128)]


def clamp(value):
    return max(-128, min(127, value))


def near(rng, base, spread):
    return [clamp(value + rng.randint(-spread, spread)) for value in base]


def at_distance(rng, base, target, dims=range(128)):
    """A vector whose squared distance from base is exactly target, differing from base only in dims."""
    vector = list(base)
    left = target
    dims = list(dims)
    rng.shuffle(dims)
    for dim in dims:
        if left == 0:
            break
        step = int(left ** 0.5)
        while step > 0:
            if -128 <= base[dim] + step <= 127:
                vector[dim] = base[dim] + step
                break
            if -128 <= base[dim] - step <= 127:
                vector[dim] = base[dim] - step
                break
            step -= 1
        left -= step * step
    if left:
        raise ValueError(f"distance {target} cannot be reached from this base")
    return vector


class CaseFile:
    """Records of one run, written as a $readmemh file."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.cases = 0
        self.address = self.rng.randrange(0x0100_0000, 0x0300_0000)
        self.hbm = {}

    def add(self, kind, case, job, field, data):
        self.records.append((kind, case, job, field & 0xFFFF_FFFF, data))

    def allocate(self, beats):
        """A region of beats, with a few random beats after it for a late chn_tlast to read."""
        start = self.address
        tail = self.rng.randint(4, 6)
        for offset in range(beats, beats + tail):
            self.hbm[start + offset] = self.rng.getrandbits(512)
        self.address += beats + tail
        return start

    def case(self, **options):
        case = Case(self, self.cases, **options)
        self.cases += 1
        return case

    def write(self):
        hbm = [(REC_HBM, 0, 0, address, beat) for address, beat in sorted(self.hbm.items())]
        path = HERE / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// Made by gen_cases.py from the reference model; do not edit.\n")
            for kind, case, job, field, data in self.records + hbm + [(REC_END, 0, 0, 0, 0)]:
                handle.write(f"{kind:02x}{case:02x}{job:02x}{field:08x}{data:0128x}\n")
        return path, len(self.records) + len(hbm) + 1


class Case:
    """One setup (centroid table, directory, HBM) and the jobs run on it."""

    def __init__(self, file, number, registers=True, cent_count=None):
        self.file = file
        self.rng = file.rng
        self.number = number
        self.registers = registers
        self.engine = Engine(terms=TERMS)
        self.centroids = []
        self.lists = {}
        self.fixed_count = cent_count
        self.jobs = 0
        self.summary = []

    # SETUP
    def centroid_table(self, centroids, id_high_bits=False):
        """centroids: (list number, vector). The table is packed as entries with the list number as ID."""
        self.centroids = list(centroids)
        entries = []
        for number, vector in self.centroids:
            high = self.rng.getrandbits(21) << 11 if id_high_bits else 0
            entries.append(Entry(high | number, self.rng.getrandbits(32), self.rng.getrandbits(32), vector))
        start = self.file.allocate(transfer_beats(len(entries)))
        self.engine.write_transfer(start, entries)
        self.engine.cent_start = start
        self.engine.cent_count = len(entries) if self.fixed_count is None else self.fixed_count

    def add_list(self, number, entries, filler=()):
        """filler: entries written into the empty quarters of the last group, which the engine must ignore."""
        if entries:
            start = self.file.allocate(transfer_beats(len(entries)))
            stored = list(entries) + list(filler)[:-len(entries) % QUARTERS]
            self.engine.write_transfer(start, stored)
        else:
            start = self.rng.randrange(1 << 26)
        self.engine.directory[number] = (start, len(entries))
        self.lists[number] = entries

    def decoy(self, number, count):
        """A directory entry whose data no job may fetch."""
        start = self.rng.randrange(0x0380_0000, 0x03FF_0000)
        self.engine.directory[number] = (start, count)
        self.lists[number] = None

    def ranking(self, vector):
        scored = sorted((distance(vector, centroid), number) for number, centroid in self.centroids)
        return [number for _, number in scored[:128]]

    def entries(self, count, pass_a, pass_b, base=None, spread=None):
        made = []
        for _ in range(count):
            attr0, attr1 = attributes(self.rng, self.rng.random() < pass_a, self.rng.random() < pass_b)
            vector = random_vector(self.rng) if base is None else near(self.rng, base, spread)
            made.append(Entry(self.rng.getrandbits(32), attr0, attr1, vector))
        return made

    # JOBS
    def job(self, job, tlast=None, send=True):
        """Run a job on the model and record its beats and everything expected of it."""
        result = self.engine.run_job(job, {index: beats for index, (beats, _) in (tlast or {}).items()})
        for index, (start, count) in enumerate(result.descriptors[1:], 1):
            number = result.lists[index - 1]
            if self.lists.get(number) is None:
                raise ValueError(f"{self.file.name} case {self.number}: the model fetches list {number}, which has no data")
        number = self.jobs
        self.jobs += 1
        beats = pack_job(job, TERMS)
        for index, beat in enumerate(beats):
            self.file.add(REC_JOB, self.number, number, int(index == len(beats) - 1), beat)
        if send:
            for start, count in result.descriptors:
                self.file.add(REC_DSC, self.number, number, 0, pack_descriptor(start, count))
            results = result.result_beats()
            for index, beat in enumerate(results):
                self.file.add(REC_RES, self.number, number, int(index == len(results) - 1), beat)
            self.file.add(REC_EVENT, self.number, number, 0, result.event_register())
            for index, (beats_sent, _) in (tlast or {}).items():
                start, count = result.descriptors[index]
                if beats_sent == TLAST_MISSING:
                    self.file.add(REC_NO_TLAST, self.number, number, 0, pack_descriptor(start, count))
                else:
                    self.file.add(REC_TLAST, self.number, number, beats_sent - transfer_beats(count),
                                  pack_descriptor(start, count))
        self.summary.append(f"job {number}: {len(result.descriptors)} descriptors, {result.scanned} scanned, "
                            f"passed {result.passed}, results {len(result.results[0])}/{len(result.results[1])}, "
                            f"events 0x{result.events:02x}")
        return result

    def finish(self):
        if self.registers:
            self.file.add(REC_CSR, self.number, 0, CSR_CENT_START, self.engine.cent_start)
            self.file.add(REC_CSR, self.number, 0, CSR_CENT_COUNT, self.engine.cent_count)
            for number in sorted(self.lists):
                start, count = self.engine.directory[number]
                self.file.add(REC_DIR, self.number, 0, number, pack_descriptor(start, count))
        self.file.hbm.update(self.engine.hbm)
        return self


def tag(rng):
    return rng.getrandbits(32)


def standard_index(case, centroids, queries, fetchable, sizes, pass_a, pass_b, decoys=2):
    """A random centroid table; lists with data for the first fetchable lists of each query's ranking."""
    rng = case.rng
    numbers = rng.sample(range(2048), centroids)
    case.centroid_table([(number, random_vector(rng)) for number in numbers])
    wanted = []
    depths = fetchable if isinstance(fetchable, list) else [fetchable] * len(queries)
    for vector, depth in zip(queries, depths):
        for number in case.ranking(vector)[:depth]:
            if number not in wanted:
                wanted.append(number)
    for number in wanted:
        case.add_list(number, case.entries(rng.randint(*sizes), pass_a, pass_b))
    others = [number for number in numbers if number not in wanted]
    for number in others[:decoys]:
        case.decoy(number, rng.randint(*sizes))


# RUNS
def workload(seed, name="workload", every_pass=False):
    """k = 256 on both queries over a dozen lists of a few hundred entries."""
    file = CaseFile(name, seed)
    rng = file.rng
    case = file.case()
    queries = [random_vector(rng) for _ in range(4 if not every_pass else 2)]
    pass_rate = 1.0 if every_pass else 0.6
    nprobes = [4, 4, 2, 2]
    standard_index(case, 192 if not every_pass else 160, queries, [nprobe + 1 for nprobe in nprobes],
                   (200, 300), pass_rate, pass_rate)
    for first in range(0, len(queries), 2):
        a = Query(queries[first], k=256, nprobe=nprobes[first], terms=TERMS_A)
        b = Query(queries[first + 1], k=256, nprobe=nprobes[first + 1], terms=TERMS_B)
        case.job(Job(tag(rng), a, b))
    return [case.finish()]


def stale(seed):
    """Candidates that arrive behind a newer k-th distance, ties, and a last list scored late."""
    file = CaseFile("stale", seed)
    rng = file.rng
    cases = []

    # four passing entries of one group in descending distance, and equal distances
    case = file.case()
    query = [rng.randint(-60, 60) for _ in range(128)]
    numbers = rng.sample(range(2048), 6)
    case.centroid_table([(number, at_distance(rng, query, 2000 * (rank + 1))) for rank, number in enumerate(numbers)])

    def entry(identifier, dist, passing=True):
        attr0, attr1 = attributes(rng, passing, passing)
        return Entry(identifier, attr0, attr1, at_distance(rng, query, dist))

    first = [entry(5, 1000), entry(70, 5000)] + [entry(200 + i, rng.randint(300, 3000), False) for i in range(6)]
    second = [entry(100, 4000), entry(101, 3000), entry(102, 2000), entry(103, 1500),
              entry(104, 1500), entry(99, 6000), entry(98, 900, False), entry(105, 1499),
              entry(110, 1400), entry(111, 1300), entry(112, 1200), entry(113, 1100)]
    third = [entry(6, 1000), entry(4, 1000), entry(7, 999), entry(8, 1001), entry(3, 2500)]
    case.add_list(numbers[0], first)
    case.add_list(numbers[1], second)
    case.add_list(numbers[2], third)
    case.add_list(numbers[3], case.entries(20, 0.5, 0.5, query, 10))
    case.decoy(numbers[4], 40)
    case.decoy(numbers[5], 40)
    case.job(Job(tag(rng), Query(query, k=2, nprobe=3, terms=TERMS_A), Query(query, k=3, nprobe=3, terms=TERMS_B)))
    cases.append(case.finish())

    # k = 1 and the only passing entry is entry 5 of the last list
    case = file.case()
    query_a = random_vector(rng)
    query_b = random_vector(rng)
    numbers = rng.sample(range(2048), 3)
    case.centroid_table([(number, at_distance(rng, query_a, 5000 * (rank + 1))) for rank, number in enumerate(numbers)])
    case.add_list(numbers[0], case.entries(8, 0.0, 0.0))
    case.add_list(numbers[1], case.entries(12, 0.0, 0.0))
    last = case.entries(8, 0.0, 0.0)
    attr0, attr1 = attributes(rng, True, False)
    last[5] = Entry(last[5].id, attr0, attr1, last[5].vector)
    case.add_list(numbers[2], last)
    case.job(Job(tag(rng), Query(query_a, k=1, nprobe=1, terms=TERMS_A), Query(query_b, k=1, nprobe=1, terms=TERMS_B)))
    cases.append(case.finish())

    # P ends just under k, with one passing entry in the final group of the last list
    case = file.case()
    query_a = random_vector(rng)
    numbers = rng.sample(range(2048), 4)
    case.centroid_table([(number, at_distance(rng, query_a, 4000 * (rank + 1))) for rank, number in enumerate(numbers)])
    layout = [(20, 3), (15, 2), (30, 3)]
    for number, (count, passing) in zip(numbers, layout):
        made = case.entries(count, 0.0, 0.3)
        for index in rng.sample(range(count), passing):
            attr0, attr1 = attributes(rng, True, rng.random() < 0.3)
            made[index] = Entry(made[index].id, attr0, attr1, made[index].vector)
        case.add_list(number, made)
    made = case.entries(11, 0.0, 0.3)
    attr0, attr1 = attributes(rng, True, True)
    made[9] = Entry(made[9].id, attr0, attr1, made[9].vector)
    case.add_list(numbers[3], made)
    case.job(Job(tag(rng), Query(query_a, k=10, nprobe=1, terms=TERMS_A),
                 Query(random_vector(rng), k=4, nprobe=1, terms=TERMS_B)))
    cases.append(case.finish())

    # every entry at one distance, so each order decision falls to the ID
    case = file.case()
    query_a = random_vector(rng)
    numbers = rng.sample(range(2048), 3)
    case.centroid_table([(number, at_distance(rng, query_a, 3000 * (rank + 1))) for rank, number in enumerate(numbers)])
    same = at_distance(rng, query_a, 2500)
    for number in numbers:
        made = []
        for _ in range(48):
            attr0, attr1 = attributes(rng, rng.random() < 0.8, rng.random() < 0.8)
            made.append(Entry(rng.getrandbits(32), attr0, attr1, same))
        case.add_list(number, made)
    case.job(Job(tag(rng), Query(query_a, k=40, nprobe=3, terms=TERMS_A),
                 Query(query_a, k=100, nprobe=3, terms=TERMS_B)))
    cases.append(case.finish())
    return cases


def expand(seed):
    """The expansion rule, the duplicate search and empty lists."""
    file = CaseFile("expand", seed)
    rng = file.rng
    cases = []

    # expansion by the pass rate over several lists
    case = file.case()
    queries = [random_vector(rng) for _ in range(2)]
    standard_index(case, 24, queries, 8, (150, 250), 0.08, 0.05)
    case.job(Job(tag(rng), Query(queries[0], k=100, nprobe=1, terms=TERMS_A),
                 Query(queries[1], k=60, nprobe=1, terms=TERMS_B)))
    cases.append(case.finish())

    # two identical queries over 128 short lists
    case = file.case()
    query = random_vector(rng)
    numbers = rng.sample(range(2048), 140)
    case.centroid_table([(number, random_vector(rng)) for number in numbers])
    for number in case.ranking(query):
        case.add_list(number, case.entries(rng.randint(1, 8), 0.5, 0.5))
    case.job(Job(tag(rng), Query(query, k=16, nprobe=128, terms=TERMS_A), Query(query, k=16, nprobe=128, terms=TERMS_B)))
    cases.append(case.finish())

    # the nearest lists are empty, with nprobe = 1 and k = 10
    case = file.case()
    queries = [random_vector(rng) for _ in range(2)]
    numbers = rng.sample(range(2048), 12)
    case.centroid_table([(number, random_vector(rng)) for number in numbers])
    ranking = case.ranking(queries[0])
    for rank, number in enumerate(ranking):
        case.add_list(number, [] if rank < 3 else case.entries(rng.randint(8, 20), 0.5, 0.5))
    case.job(Job(tag(rng), Query(queries[0], k=10, nprobe=1, terms=TERMS_A), Query(queries[1], k=5, nprobe=1, terms=TERMS_B)))
    cases.append(case.finish())

    # nearest eight lists of each query disjoint
    case = file.case()
    queries = [random_vector(rng) for _ in range(2)]
    numbers = rng.sample(range(2048), 20)
    centroids = [(number, near(rng, queries[index // 8], 6 + 2 * (index % 8))) for index, number in enumerate(numbers[:16])]
    centroids += [(number, random_vector(rng)) for number in numbers[16:]]
    case.centroid_table(centroids)
    for number in numbers[:16]:
        case.add_list(number, case.entries(rng.randint(10, 30), 0.6, 0.6))
    for number in numbers[16:]:
        case.decoy(number, 20)
    case.job(Job(tag(rng), Query(queries[0], k=20, nprobe=8, terms=TERMS_A), Query(queries[1], k=20, nprobe=8, terms=TERMS_B)))
    cases.append(case.finish())

    # one query exactly at the expansion threshold after the first list, then one entry short of it
    for chosen in (1, 0):
        for short in (0, 1):
            cases.append(threshold(file, chosen, short))
    return cases


def threshold(file, chosen, short):
    """Both queries share one ranking, and S = 160 and L_out = 160 when the first list ends.
    The chosen query (k = 100) is then satisfied by exactly 50 passing entries and wants a
    third list with 49. Quarter 0 holds 34 of them, so partition 0 reports more than 32."""
    rng = file.rng
    case = file.case()
    query = random_vector(rng)
    numbers = rng.sample(range(2048), 5)
    case.centroid_table([(number, at_distance(rng, query, 3000 * (rank + 1))) for rank, number in enumerate(numbers)])

    def made(count, passing):
        entries = []
        for index in range(count):
            flags = [rng.random() < 0.6, rng.random() < 0.6]
            flags[chosen] = index in passing
            attr0, attr1 = attributes(rng, *flags)
            entries.append(Entry(rng.getrandbits(32), attr0, attr1, random_vector(rng)))
        return entries

    quarter0 = rng.sample(range(0, 160, 4), 34)
    others = rng.sample([index for index in range(160) if index % 4], 16 - short)
    case.add_list(numbers[0], made(160, set(quarter0 + others)))
    case.add_list(numbers[1], made(160, set(rng.sample(range(160), 60))))
    case.add_list(numbers[2], made(100, set(rng.sample(range(100), 40))))
    case.decoy(numbers[3], 50)
    case.decoy(numbers[4], 50)
    ks = [20, 20]
    ks[chosen] = 100
    result = case.job(Job(tag(rng), Query(query, k=ks[0], nprobe=1, terms=TERMS_A),
                          Query(query, k=ks[1], nprobe=1, terms=TERMS_B)))
    if len(result.descriptors) != 3 + short:
        raise ValueError(f"threshold case {case.number}: {len(result.descriptors)} descriptors")
    return case.finish()


def limits(seed):
    """Field limits, empty and short lists, and centroid counts out of range."""
    file = CaseFile("limits", seed)
    rng = file.rng
    cases = []

    case = file.case()
    numbers = rng.sample(range(2048), 24)
    case.centroid_table([(number, random_vector(rng)) for number in numbers], id_high_bits=True)
    for index, number in enumerate(numbers):
        size = [0, 1, 2, 3, rng.randint(20, 60)][index % 5]
        case.add_list(number, case.entries(size, 0.5, 0.3))
    queries = [random_vector(rng) for _ in range(8)]
    case.job(Job(tag(rng), Query(queries[0], k=1, nprobe=1, terms=TERMS_A), Query(queries[1], k=256, nprobe=1, terms=TERMS_B)))
    case.job(Job(tag(rng), Query(queries[2], k=0, nprobe=0, terms=TERMS_A), Query(queries[3], k=300, nprobe=200, terms=TERMS_B)))
    case.job(Job(tag(rng), Query(queries[4], k=256, nprobe=128, terms=TERMS_A), Query(queries[5], k=5, nprobe=1, terms=TERMS_B)))
    case.job(Job(tag(rng), Query(queries[6], k=256, nprobe=2), Query(queries[7], k=1, nprobe=2)))
    cases.append(case.finish())

    for count in (0, 2049):
        case = file.case(cent_count=count)
        case.centroid_table([(number, random_vector(rng)) for number in rng.sample(range(2048), 4)])
        case.job(Job(tag(rng), Query(random_vector(rng), k=8, nprobe=2, terms=TERMS_A),
                     Query(random_vector(rng), k=8, nprobe=2, terms=TERMS_B)))
        cases.append(case.finish())

    # short last groups whose empty quarters hold entries that pass both queries at distance 0
    case = file.case()
    numbers = rng.sample(range(2048), 6)
    case.centroid_table([(number, random_vector(rng)) for number in numbers])
    queries = [random_vector(rng), random_vector(rng)]
    for index, number in enumerate(numbers):
        filler = [Entry(rng.getrandbits(8), *attributes(rng, True, True), queries[quarter % 2])
                  for quarter in range(QUARTERS - 1)]
        case.add_list(number, case.entries(4 * rng.randint(0, 3) + index % 3 + 1, 0.7, 0.7), filler)
    case.job(Job(tag(rng), Query(queries[0], k=256, nprobe=6, terms=TERMS_A),
                 Query(queries[1], k=256, nprobe=6, terms=TERMS_B)))
    case.job(Job(tag(rng), Query(queries[1], k=3, nprobe=1, terms=TERMS_B),
                 Query(queries[0], k=5, nprobe=2, terms=TERMS_A)))
    cases.append(case.finish())

    case = file.case()
    number = rng.randrange(2048)
    case.centroid_table([(number, random_vector(rng))])
    case.add_list(number, case.entries(5, 1.0, 0.0))
    case.job(Job(tag(rng), Query(random_vector(rng), k=10, nprobe=1, terms=TERMS_A),
                 Query(random_vector(rng), k=10, nprobe=1, terms=TERMS_B)))
    cases.append(case.finish())

    cases.append(small_k(file))
    return cases


def small_k(file):
    """Eight lists of 512 entries that all pass, each entry nearer to both queries than the one
    before, so at k = 4 the heap inserts every candidate. Job 0 runs at k = 4 and job 1 at k = 1."""
    rng = file.rng
    case = file.case()
    lists = 8
    size = 512

    # Query B differs from query A in eight dimensions that no vector moves, so B's
    # distances are A's plus a constant and both fall together.
    query_a = [rng.randint(-60, 60) for _ in range(128)]
    fixed = rng.sample(range(128), 8)
    free = [dim for dim in range(128) if dim not in fixed]
    query_b = list(query_a)
    for dim in fixed:
        query_b[dim] = query_a[dim] + rng.choice([-20, 20])

    numbers = rng.sample(range(2048), lists + 2)
    case.centroid_table([(number, at_distance(rng, query_a, 2000 * (rank + 1), free))
                         for rank, number in enumerate(numbers)])
    falling = iter(range(400_000, 0, -90))
    for number in numbers[:lists]:
        made = []
        for _ in range(size):
            attr0, attr1 = attributes(rng, True, True)
            made.append(Entry(rng.getrandbits(32), attr0, attr1, at_distance(rng, query_a, next(falling), free)))
        case.add_list(number, made)
    for number in numbers[lists:]:
        case.decoy(number, size)

    for k in (4, 1):
        result = case.job(Job(tag(rng), Query(query_a, k=k, nprobe=lists, terms=TERMS_A),
                              Query(query_b, k=k, nprobe=lists, terms=TERMS_B)))
        if result.lists != numbers[:lists] or result.passed != (lists * size, lists * size):
            raise ValueError(f"small-k case: lists {result.lists}, passed {result.passed}")
        for vector in (query_a, query_b):
            scored = [distance(vector, entry.vector) for number in result.lists for entry in case.lists[number]]
            if any(later >= earlier for earlier, later in zip(scored, scored[1:])):
                raise ValueError("small-k case: distances do not fall through the list phase")
    return case.finish()


def backpressure(seed):
    """More jobs than slots, for random stalls on every stream."""
    file = CaseFile("backpressure", seed)
    rng = file.rng
    case = file.case()
    queries = [random_vector(rng) for _ in range(14)]
    standard_index(case, 20, queries, 4, (30, 80), 0.5, 0.5)
    for first in range(0, len(queries), 2):
        a = Query(queries[first], k=rng.randint(8, 64), nprobe=rng.randint(1, 3), terms=TERMS_A)
        b = Query(queries[first + 1], k=rng.randint(8, 64), nprobe=rng.randint(1, 3), terms=TERMS_B)
        case.job(Job(tag(rng), a, b))
    return [case.finish()]


def tlast(seed):
    """chn_tlast 4 beats early and late, then jobs around core resets, then a missing chn_tlast."""
    file = CaseFile("tlast", seed)
    rng = file.rng
    case = file.case()
    queries = [random_vector(rng) for _ in range(16)]
    standard_index(case, 16, queries, 3, (60, 140), 0.5, 0.5)

    def pair(first, k=20, nprobe=2):
        return Job(tag(rng), Query(queries[first], k=k, nprobe=nprobe, terms=TERMS_A),
                   Query(queries[first + 1], k=k, nprobe=nprobe, terms=TERMS_B))

    for first, shift in ((0, -4), (2, 0), (4, 4), (6, 0)):
        job = pair(first)
        if shift:
            plain = case.engine.run_job(job)
            index = min(2, len(plain.descriptors) - 1)
            beats = transfer_beats(plain.descriptors[index][1]) + shift
            result = case.job(job, {index: (beats, shift)})
            if not result.events & EVENT_TLAST:
                raise ValueError("the moved chn_tlast raised no TLAST event in the model")
        else:
            case.job(job)
    case.job(pair(8, k=40, nprobe=3))
    case.job(pair(10))
    case.job(pair(12), send=False)
    case.job(pair(14))
    return [case.finish(), missing_tlast(file)]


def missing_tlast(file):
    """Six lists of 8 entries, all fetched by one job. The first list transfer comes without
    chn_tlast and the next transfer follows it with no beat between. Then a clean job on the same lists."""
    rng = file.rng
    case = file.case()
    query_a = [rng.randint(-60, 60) for _ in range(128)]
    query_b = near(rng, query_a, 6)
    numbers = rng.sample(range(2048), 6)
    case.centroid_table([(number, random_vector(rng)) for number in numbers])

    # The engine may drop or misframe the lists behind the first one, so their entries
    # lie far from both queries and the first list alone decides the results.
    first = case.ranking(query_a)[0]
    for number in numbers:
        if number == first:
            made = []
            for index in range(8):
                attr0, attr1 = attributes(rng, index % 4 != 3, index % 3 != 2)
                made.append(Entry(rng.getrandbits(32), attr0, attr1, near(rng, query_a, 6)))
            case.add_list(number, made)
        else:
            case.add_list(number, case.entries(8, 0.7, 0.7))

    job = Job(tag(rng), Query(query_a, k=4, nprobe=6, terms=TERMS_A), Query(query_b, k=4, nprobe=6, terms=TERMS_B))
    result = case.job(job, {1: (TLAST_MISSING, None)})
    if len(result.descriptors) != 7 or result.lists[0] != first or result.events != EVENT_TLAST:
        raise ValueError(f"missing chn_tlast case: {len(result.descriptors)} descriptors, first list "
                         f"{result.lists[0]}, events 0x{result.events:02x}")
    for query, found in zip((job.a, job.b), result.results):
        later = [distance(query.vector, entry.vector) for number in result.lists[1:] for entry in case.lists[number]
                 if passes(query, entry)]
        if len(found) != query.k or min(later, default=1 << 23) <= found[-1][1]:
            raise ValueError("missing chn_tlast case: a later list could reach the results")

    case.job(Job(tag(rng), Query(query_b, k=12, nprobe=6, terms=TERMS_B), Query(query_a, k=12, nprobe=6, terms=TERMS_A)))
    return case.finish()


def resets(seed):
    """Jobs run around resets of each domain."""
    file = CaseFile("resets", seed)
    rng = file.rng
    case = file.case()
    queries = [random_vector(rng) for _ in range(16)]
    standard_index(case, 12, queries, 2, (40, 100), 0.5, 0.5)
    for first in range(0, len(queries), 2):
        case.job(Job(tag(rng), Query(queries[first], k=rng.randint(10, 40), nprobe=2, terms=TERMS_A),
                     Query(queries[first + 1], k=rng.randint(10, 40), nprobe=2, terms=TERMS_B)))
    cases = [case.finish()]

    # a job taken right after a core reset finds the CSRs at their reset values
    after = file.case(registers=False)
    after.engine.directory = case.engine.directory
    after.engine.hbm = {}
    after.job(Job(tag(rng), Query(random_vector(rng), k=8, nprobe=2, terms=TERMS_A),
                  Query(random_vector(rng), k=8, nprobe=2, terms=TERMS_B)))
    cases.append(after.finish())
    return cases


def csr(seed):
    """Jobs for the register checks: one with nprobe out of range, one long enough to see every phase."""
    file = CaseFile("csr", seed)
    rng = file.rng
    case = file.case()
    queries = [random_vector(rng) for _ in range(4)]
    standard_index(case, 64, queries, 3, (20, 60), 0.5, 0.5)
    case.job(Job(tag(rng), Query(queries[0], k=8, nprobe=0, terms=TERMS_A), Query(queries[1], k=16, nprobe=2, terms=TERMS_B)))
    case.job(Job(tag(rng), Query(queries[2], k=32, nprobe=2, terms=TERMS_A), Query(queries[3], k=32, nprobe=2, terms=TERMS_B)))
    return [case.finish()]


def random_terms(rng):
    """Terms of every kind: mostly wide ranges and narrow masks, and now and then an empty range."""
    terms = []
    for _ in range(TERMS):
        kind = rng.choice([0, 0, 1, 1, 2, 2, 3])
        lo = rng.randrange(1 << 30)
        hi = rng.randrange(3 << 30, 1 << 32)
        if kind == TERM_RANGE and rng.random() < 0.2:
            lo, hi = hi, lo
        if kind == TERM_MASKED:
            lo = rng.getrandbits(32)
            hi = rng.choice([0, 0xFFFF_FFFF, 1 << rng.randrange(32), 3 << rng.randrange(31)])
        terms.append(Term(kind, rng.randrange(2), lo, hi))
    return terms


def edge_value(rng, terms):
    """An attribute at, or one step from, a bound or a masked value of the terms."""
    term = rng.choice(terms)
    if term.kind == TERM_MASKED:
        value = (term.lo & term.hi) | (rng.getrandbits(32) & ~term.hi)
        return value ^ (1 << rng.randrange(32)) if rng.random() < 0.3 else value & 0xFFFF_FFFF
    bound = rng.choice([term.lo, term.hi])
    return (bound + rng.choice([-1, 0, 0, 1])) & 0xFFFF_FFFF


def mixed(seed):
    """Random terms of every kind against attributes at their bounds, extreme vectors and random k."""
    file = CaseFile("mixed", seed)
    rng = file.rng
    cases = []
    for _ in range(2):
        case = file.case()
        jobs = [[random_terms(rng), random_terms(rng)] for _ in range(5)]
        terms = [term for pair in jobs for query in pair for term in query if term.kind in (TERM_RANGE, TERM_MASKED)]
        numbers = rng.sample(range(2048), 16)
        case.centroid_table([(number, random_vector(rng)) for number in numbers])
        for number in numbers:
            made = []
            for _ in range(rng.randint(1, 40)):
                attr0 = edge_value(rng, terms) if rng.random() < 0.7 else rng.getrandbits(32)
                attr1 = edge_value(rng, terms) if rng.random() < 0.7 else rng.getrandbits(32)
                vector = random_vector(rng)
                if rng.random() < 0.1:
                    vector = [rng.choice([-128, 127])] * 128
                    attr0 = 0xFFFF_FFFF
                made.append(Entry(rng.getrandbits(32), attr0, attr1, vector))
            case.add_list(number, made)
        # The first job's B query scores the vectors of all -128 and all 127 against all -128, the largest distance.
        jobs[0][1] = [Term(TERM_RANGE, 0, 0xFFFF_FFFF, 0xFFFF_FFFF)]
        for index, (terms_a, terms_b) in enumerate(jobs):
            vectors = [random_vector(rng), [-128] * 128 if index == 0 else random_vector(rng)]
            a = Query(vectors[0], k=rng.choice([0, 1] + [rng.randint(2, 40)] * 3), nprobe=rng.randint(1, 4), terms=terms_a)
            b = Query(vectors[1], k=rng.randint(1, 40), nprobe=rng.randint(1, 4), terms=terms_b)
            case.job(Job(tag(rng), a, b))
        cases.append(case.finish())

    # terms of every kind around two target attributes, and k large enough to return every passing entry
    for _ in range(2):
        case = file.case()
        targets = [rng.getrandbits(32), rng.getrandbits(32)]
        jobs = [[target_terms(rng, targets), target_terms(rng, targets)] for _ in range(8)]
        terms = [term for pair in jobs for query in pair for term in query]
        numbers = rng.sample(range(2048), 10)
        case.centroid_table([(number, random_vector(rng)) for number in numbers])
        for number in numbers:
            made = []
            for _ in range(rng.randint(12, 40)):
                word = rng.randrange(3)
                attr0 = near_target(rng, targets[0], terms, 0) if word != 1 else targets[0]
                attr1 = near_target(rng, targets[1], terms, 1) if word != 0 else targets[1]
                made.append(Entry(rng.getrandbits(32), attr0, attr1, random_vector(rng)))
            case.add_list(number, made)
        for terms_a, terms_b in jobs:
            a = Query(random_vector(rng), k=256, nprobe=rng.randint(1, 4), terms=terms_a)
            b = Query(random_vector(rng), k=256, nprobe=rng.randint(1, 4), terms=terms_b)
            result = case.job(Job(tag(rng), a, b))
            if max(result.passed) > 256:
                raise ValueError(f"mixed case {case.number}: {result.passed} entries passed, more than k")
        cases.append(case.finish())
    return cases


def spread(rng):
    return rng.getrandbits(32) >> rng.randrange(33)


def target_terms(rng, targets):
    """Terms of every kind that the target attributes pass, with fields over all 32 bits."""
    terms = []
    for _ in range(TERMS):
        kind = rng.choice([0, 1, 1, 1, 2, 2, 2, 3])
        select = rng.randrange(2)
        target = targets[select]
        lo = rng.getrandbits(32)
        hi = rng.getrandbits(32)
        if kind == TERM_RANGE:
            lo = max(0, target - spread(rng))
            hi = min(0xFFFF_FFFF, target + spread(rng))
        if kind == TERM_MASKED:
            hi = rng.getrandbits(32) & rng.getrandbits(32) & (rng.getrandbits(32) if rng.random() < 0.5 else 0xFFFF_FFFF)
            lo = (target & hi) | (lo & ~hi & 0xFFFF_FFFF)
        terms.append(Term(kind, select, lo, hi))
    return terms


def near_target(rng, target, terms, select):
    """The target, a range bound or one step from it, or the target with one or two bits flipped."""
    roll = rng.random()
    if roll < 0.3:
        return target
    ranges = [term for term in terms if term.kind == TERM_RANGE and term.select == select]
    if roll < 0.5 and ranges:
        term = rng.choice(ranges)
        return (rng.choice([term.lo, term.hi]) + rng.choice([-1, 0, 0, 1])) & 0xFFFF_FFFF
    for _ in range(rng.choice([1, 1, 2])):
        target ^= 1 << rng.randrange(32)
    return target


RUNS = {
    "mixed": mixed,
    "workload": lambda seed: workload(seed),
    "allpass": lambda seed: workload(seed, "allpass", every_pass=True),
    "stale": stale,
    "expand": expand,
    "limits": limits,
    "backpressure": backpressure,
    "tlast": tlast,
    "resets": resets,
    "csr": csr,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files from the reference model.")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS), help="runs to write (default: all)")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    for name in arguments.runs:
        cases = RUNS[name](arguments.seed + 7919 * (sorted(RUNS).index(name) + 1))
        path, count = cases[0].file.write()
        print(f"{path.relative_to(ROOT)}: {count} records")
        for case in cases:
            for line in case.summary:
                print(f"  case {case.number} {line}")


if __name__ == "__main__":
    main()
