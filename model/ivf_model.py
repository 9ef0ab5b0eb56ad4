import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field

from model.formats import (COUNT_BITS, GROUP_BEATS, QUARTERS, START_BITS, TERM_MASKED, TERM_RANGE,
                           Entry, Job, Query, Term, pack_entries, pack_job, pack_results,
                           transfer_beats, unpack_entries, unpack_job)

# EVENT BITS
EVENT_JOB_DONE = 1 << 0
EVENT_TLAST = 1 << 1
EVENT_RANGE = 1 << 2
EVENT_CENT_RANGE = 1 << 3
EVENT_JOB_LENGTH = 1 << 4

# LIMITS
DIRECTORY_SIZE = 2048
RANKING_SIZE = 128
CENT_MAX = 2048
K_MAX = 256
NPROBE_MAX = 128
LIST_MASK = (1 << 11) - 1

# CHANNEL
TLAST_MISSING = "missing"                           # the counted beats arrive with chn_tlast low on every one


@dataclass
class JobResult:
    results: list                                   # per query, (ID, distance) nearest first
    descriptors: list                               # (start, count) in issue order, centroid table first
    events: int                                     # EVENT bits raised during the job
    scanned: int
    passed: tuple
    tag: int = 0
    lists: list = field(default_factory=list)       # list number of each list descriptor
    rankings: list = field(default_factory=lambda: [[], []])
    k: tuple = (0, 0)
    nprobe: tuple = (0, 0)

    def result_beats(self):
        return pack_results(self.tag, self.events, self.results[0], self.results[1])

    # JOB_DONE is set once the results have left, so it is 0 in the job's own
    # header and appears only in the EVENT register read after the job.
    def event_register(self):
        return self.events | EVENT_JOB_DONE


def distance(query, vector):
    return sum((q - x) * (q - x) for q, x in zip(query, vector))


def term_holds(term, entry):
    attr = entry.attr1 if term.select else entry.attr0
    if term.kind == TERM_RANGE:
        return term.lo <= attr <= term.hi
    if term.kind == TERM_MASKED:
        return attr & term.hi == term.lo & term.hi
    return True


def passes(query, entry):
    return all(term_holds(term, entry) for term in query.terms)


def clip_query(query):
    k = query.k
    nprobe = query.nprobe
    out_of_range = False
    if k > K_MAX:
        k = K_MAX
        out_of_range = True
    if nprobe == 0 or nprobe > NPROBE_MAX:
        nprobe = 1 if nprobe == 0 else NPROBE_MAX
        out_of_range = True
    return k, nprobe, out_of_range


class Engine:
    def __init__(self, terms=4):
        self.terms = terms
        self.cent_start = 0
        self.cent_count = 0
        self.directory = [(0, 0)] * DIRECTORY_SIZE
        self.hbm = {}

    def write_transfer(self, start, entries):
        for offset, beat in enumerate(pack_entries(entries)):
            self.hbm[start + offset] = beat

    def read_transfer(self, start, count, beats_sent=None):
        """Entries scored from one transfer, and whether chn_tlast was misplaced."""
        expected = transfer_beats(count)
        if beats_sent is None:
            beats_sent = expected
        missing = beats_sent == TLAST_MISSING
        if not missing and beats_sent < expected:
            groups = beats_sent // GROUP_BEATS
        else:
            groups = expected // GROUP_BEATS
        scored = min(count, groups * QUARTERS)
        beats = [self.hbm.get(start + offset, 0) for offset in range(groups * GROUP_BEATS)]
        return unpack_entries(beats, scored), missing or beats_sent != expected

    def run_job(self, job, tlast=None):
        """Run one job. tlast maps a descriptor index (0 is the centroid table) to
        the number of beats after which the channel raises chn_tlast, or to TLAST_MISSING.

        Each transfer is scored on its own. A missing chn_tlast also makes the engine drop
        beats behind the transfer, up to the next chn_tlast or until chn_idle shows that
        nothing more is owed, so which later transfers it scores depends on the channel's
        timing. The model does not follow that timing and scores them as sent, so the results
        of a case with a missing chn_tlast must not depend on any later transfer."""
        tlast = tlast or {}

        # Run from the packed beats, so the model sees exactly the fields the engine parses.
        job = unpack_job(pack_job(job, self.terms), self.terms)
        queries = (job.a, job.b)
        events = 0

        # JOB FIELDS
        k = []
        nprobe = []
        for query in queries:
            query_k, query_nprobe, out_of_range = clip_query(query)
            k.append(query_k)
            nprobe.append(query_nprobe)
            if out_of_range:
                events |= EVENT_RANGE
        result = JobResult(results=[[], []], descriptors=[], events=events, scanned=0, passed=(0, 0),
                           tag=job.tag, k=tuple(k), nprobe=tuple(nprobe))

        # CENTROID PHASE
        cent_start = self.cent_start & ((1 << START_BITS) - 1)
        cent_count = self.cent_count & ((1 << COUNT_BITS) - 1)
        if cent_count == 0 or cent_count > CENT_MAX:
            result.events |= EVENT_CENT_RANGE
            return result
        result.descriptors.append((cent_start, cent_count))
        centroids, misframed = self.read_transfer(cent_start, cent_count, tlast.get(0))
        if misframed:
            result.events |= EVENT_TLAST
        for query, ranking in zip(queries, result.rankings):
            scored = sorted((distance(query.vector, centroid.vector), centroid.id & LIST_MASK) for centroid in centroids)
            ranking += [number for _, number in scored[:RANKING_SIZE]]

        # LIST PHASE
        # Consumption is kept by list number, so a list held twice in one ranking is still fetched once.
        consumed = set()
        outstanding = deque()
        scanned = 0
        passed = [0, 0]
        in_flight = 0
        turn = 0
        candidates = [[], []]

        def wants(q):
            ranking = result.rankings[q]
            if all(number in consumed for number in ranking):
                return False
            if any(number not in consumed for number in ranking[:nprobe[q]]):
                return True
            if scanned == 0:
                return True
            return passed[q] * (scanned + in_flight) < k[q] * scanned

        while True:
            while len(outstanding) < 2:
                if wants(turn):
                    chosen = turn
                elif wants(1 - turn):
                    chosen = 1 - turn
                else:
                    break
                number = next(number for number in result.rankings[chosen] if number not in consumed)
                consumed.add(number)
                start, count = self.directory[number]
                start &= (1 << START_BITS) - 1
                count &= (1 << COUNT_BITS) - 1

                # An empty entry keeps the turn, so the same decision is taken again.
                if count == 0:
                    continue
                turn = 1 - chosen
                outstanding.append((len(result.descriptors), start, count))
                result.descriptors.append((start, count))
                result.lists.append(number)
                in_flight += count

            if not outstanding:
                break

            index, start, count = outstanding.popleft()
            entries, misframed = self.read_transfer(start, count, tlast.get(index))
            if misframed:
                result.events |= EVENT_TLAST
            in_flight -= count
            scanned += len(entries)
            for q, query in enumerate(queries):
                for entry in entries:
                    if passes(query, entry):
                        passed[q] += 1
                        candidates[q].append((distance(query.vector, entry.vector), entry.id))

        # RESULTS
        for q in range(2):
            result.results[q] = [(identifier, dist) for dist, identifier in sorted(candidates[q])[:k[q]]]
        result.scanned = scanned
        result.passed = tuple(passed)
        return result


# CASE FILES

def _query_from_json(description):
    terms = [Term(kind=term.get("kind", 0), select=term.get("select", 0), lo=term.get("lo", 0), hi=term.get("hi", 0))
             for term in description.get("terms", [])]
    return Query(vector=description.get("vector", [0] * 128), k=description.get("k", 10),
                 nprobe=description.get("nprobe", 8), terms=terms)


def load_case(case):
    """Build an engine, a job and the chn_tlast map from a case description."""
    engine = Engine(terms=case.get("terms", 4))
    engine.cent_start = case.get("cent_start", 0)
    engine.cent_count = case.get("cent_count", 0)
    for index, start, count in case.get("directory", []):
        engine.directory[index] = (start, count)
    for transfer in case.get("transfers", []):
        entries = [Entry(id=entry["id"], attr0=entry.get("attr0", 0), attr1=entry.get("attr1", 0),
                         vector=entry.get("vector", [0] * 128)) for entry in transfer["entries"]]
        engine.write_transfer(transfer["start"], entries)
    job_description = case["job"]
    job = Job(tag=job_description.get("tag", 0), a=_query_from_json(job_description["a"]),
              b=_query_from_json(job_description["b"]))
    tlast = {int(index): beats for index, beats in case.get("tlast", {}).items()}
    return engine, job, tlast


def result_to_json(result, with_beats=False):
    report = {
        "descriptors": [list(descriptor) for descriptor in result.descriptors],
        "lists": result.lists,
        "events": result.events,
        "scanned": result.scanned,
        "passed": list(result.passed),
        "results": {"a": [list(item) for item in result.results[0]], "b": [list(item) for item in result.results[1]]},
    }
    if with_beats:
        report["result_beats"] = [f"{beat:032x}" for beat in result.result_beats()]
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ivf_model",
                                     description="Expected descriptors and results of one job of a JSON case.",
                                     epilog="Case keys: terms, cent_start, cent_count, directory ([index, start, count] rows), "
                                            "transfers ({start, entries: [{id, attr0, attr1, vector}]}), "
                                            "job ({tag, a, b}, each {vector, k, nprobe, terms: [{kind, select, lo, hi}]}) "
                                            "and tlast ({descriptor index: beats, or \"missing\"}).")
    parser.add_argument("case", help="case description in JSON, or - for standard input")
    parser.add_argument("--beats", action="store_true", help="also print the result beats in hex")
    arguments = parser.parse_args(argv)
    if arguments.case == "-":
        case = json.load(sys.stdin)
    else:
        with open(arguments.case) as handle:
            case = json.load(handle)
    engine, job, tlast = load_case(case)
    report = result_to_json(engine.run_job(job, tlast), arguments.beats)
    print("{" + ",\n ".join(f"{json.dumps(key)}: {json.dumps(value)}" for key, value in report.items()) + "}")


if __name__ == "__main__":
    main()
