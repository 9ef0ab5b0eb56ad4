from dataclasses import dataclass, field

# SIZES
DIMS = 128
GROUP_BEATS = 9
QUARTERS = 4
JOB_HEAD_BEATS = 9

# TERM KINDS
TERM_OFF = 0
TERM_RANGE = 1
TERM_MASKED = 2

# FIELD WIDTHS
ID_BITS = 32
DIST_BITS = 23
K_BITS = 9
NPROBE_BITS = 8
START_BITS = 26
COUNT_BITS = 13


@dataclass(frozen=True)
class Term:
    kind: int = TERM_OFF
    select: int = 0  # 0 attr0, 1 attr1
    lo: int = 0      # value for masked equality
    hi: int = 0      # mask for masked equality


@dataclass
class Query:
    vector: list
    k: int = 10
    nprobe: int = 8
    terms: list = field(default_factory=list)


@dataclass
class Job:
    tag: int
    a: Query
    b: Query


@dataclass
class Entry:
    id: int
    attr0: int
    attr1: int
    vector: list


def _check(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value} does not fit {bits} bits")
    return value


def _bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _signed8(byte):
    return byte - 256 if byte & 0x80 else byte


# VECTORS

def pack_bytes(values):
    word = 0
    for m, value in enumerate(values):
        if not -128 <= value <= 127:
            raise ValueError(f"dimension value {value} is not INT8")
        word |= (value & 0xFF) << (8 * m)
    return word


def unpack_bytes(word, count):
    return [_signed8(_bits(word, 8 * m, 8)) for m in range(count)]


def _full_vector(vector):
    if len(vector) != DIMS:
        raise ValueError(f"vector has {len(vector)} dimensions, not {DIMS}")
    return vector


# TERMS

def pack_term(term):
    word = _check(term.lo, 32, "term lo")
    word |= _check(term.hi, 32, "term hi") << 32
    word |= _check(term.kind, 2, "term kind") << 64
    word |= _check(term.select, 1, "term select") << 66
    return word


def unpack_term(word):
    return Term(kind=_bits(word, 64, 2), select=_bits(word, 66, 1), lo=_bits(word, 0, 32), hi=_bits(word, 32, 32))


# NOC JOB

def pack_job(job, terms):
    flat = []
    for query in (job.a, job.b):
        if len(query.terms) > terms:
            raise ValueError(f"query has {len(query.terms)} terms, the engine takes {terms}")
        flat += list(query.terms) + [Term()] * (terms - len(query.terms))

    head = _check(job.a.k, K_BITS, "k_a")
    head |= _check(job.a.nprobe, NPROBE_BITS, "nprobe_a") << 16
    head |= _check(job.b.k, K_BITS, "k_b") << 32
    head |= _check(job.b.nprobe, NPROBE_BITS, "nprobe_b") << 48
    head |= _check(job.tag, 32, "tag") << 64
    beats = [head]

    # Each vector beat is one query-store row, query A in its low half.
    vector_a = _full_vector(job.a.vector)
    vector_b = _full_vector(job.b.vector)
    for row in range(8):
        dims = slice(16 * row, 16 * row + 16)
        beats.append(pack_bytes(vector_a[dims]) | pack_bytes(vector_b[dims]) << 128)

    for pair in range(terms):
        beats.append(pack_term(flat[2 * pair]) | pack_term(flat[2 * pair + 1]) << 128)
    return beats


def unpack_job(beats, terms):
    if len(beats) != JOB_HEAD_BEATS + terms:
        raise ValueError(f"job has {len(beats)} beats, not {JOB_HEAD_BEATS + terms}")
    head = beats[0]
    flat = []
    for beat in beats[JOB_HEAD_BEATS:]:
        flat += [unpack_term(_bits(beat, 0, 128)), unpack_term(_bits(beat, 128, 128))]

    vectors = ([], [])
    for beat in beats[1:9]:
        vectors[0].extend(unpack_bytes(beat, 16))
        vectors[1].extend(unpack_bytes(beat >> 128, 16))

    queries = []
    for index, vector in enumerate(vectors):
        queries.append(Query(vector=vector,
                             k=_bits(head, 32 * index, K_BITS),
                             nprobe=_bits(head, 32 * index + 16, NPROBE_BITS),
                             terms=flat[terms * index:terms * index + terms]))
    return Job(tag=_bits(head, 64, 32), a=queries[0], b=queries[1])


# CHANNEL ENTRIES

def transfer_beats(count):
    return -(-count // QUARTERS) * GROUP_BEATS


def pack_entries(entries):
    beats = [0] * transfer_beats(len(entries))
    for index, entry in enumerate(entries):
        group, quarter = divmod(index, QUARTERS)
        base = group * GROUP_BEATS
        shift = 128 * quarter
        header = _check(entry.id, 32, "ID")
        header |= _check(entry.attr0, 32, "attr0") << 32
        header |= _check(entry.attr1, 32, "attr1") << 64
        beats[base] |= header << shift
        vector = _full_vector(entry.vector)
        for row in range(8):
            beats[base + 1 + row] |= pack_bytes(vector[16 * row:16 * row + 16]) << shift
    return beats


def unpack_entries(beats, count):
    if len(beats) < transfer_beats(count):
        raise ValueError(f"{len(beats)} beats cannot hold {count} entries")
    entries = []
    for index in range(count):
        group, quarter = divmod(index, QUARTERS)
        base = group * GROUP_BEATS
        shift = 128 * quarter
        header = beats[base] >> shift
        vector = []
        for row in range(8):
            vector += unpack_bytes(beats[base + 1 + row] >> shift, 16)
        entries.append(Entry(id=_bits(header, 0, 32), attr0=_bits(header, 32, 32), attr1=_bits(header, 64, 32), vector=vector))
    return entries


# DESCRIPTORS

def pack_descriptor(start, count):
    return _check(start, START_BITS, "start") << COUNT_BITS | _check(count, COUNT_BITS, "count")


def unpack_descriptor(word):
    return (_bits(word, COUNT_BITS, START_BITS), _bits(word, 0, COUNT_BITS))


# RESULTS

def _result_word(result):
    identifier, distance = result
    return _check(identifier, ID_BITS, "result ID") | _check(distance, DIST_BITS, "distance") << 32


def pack_results(tag, events, results_a, results_b):
    beats = []
    for query, results in enumerate((results_a, results_b)):
        header = _check(tag, 32, "tag") | query << 32
        header |= _check(len(results), K_BITS, "result count") << 40
        header |= _check(events, 8, "events") << 56
        beats.append(header)
        for pair in range(0, len(results), 2):
            beat = _result_word(results[pair])
            if pair + 1 < len(results):
                beat |= _result_word(results[pair + 1]) << 64
            beats.append(beat)
    return beats


def unpack_results(beats):
    """Parse one job's result stream; a malformed stream raises ValueError."""
    parts = []
    tag = None
    position = 0
    for query in range(2):
        if position >= len(beats):
            raise ValueError(f"result stream ends before the header of query {query}")
        header = beats[position]
        position += 1
        count = _bits(header, 40, K_BITS)
        events = _bits(header, 56, 8)
        if _bits(header, 32, 1) != query:
            raise ValueError(f"header {position - 1} carries query bit {_bits(header, 32, 1)}, expected {query}")
        if header & ~((1 << 33) - 1 | ((1 << K_BITS) - 1) << 40 | 0xFF << 56):
            raise ValueError(f"header {position - 1} has reserved bits set: {header:#x}")
        if tag is not None and _bits(header, 0, 32) != tag:
            raise ValueError(f"query B header carries tag {_bits(header, 0, 32):#x}, query A {tag:#x}")
        tag = _bits(header, 0, 32)

        results = []
        for pair in range(0, count, 2):
            if position >= len(beats):
                raise ValueError(f"result stream ends inside the results of query {query}")
            beat = beats[position]
            position += 1
            if beat & ~(((1 << 55) - 1) | ((1 << 55) - 1) << 64):
                raise ValueError(f"result beat {position - 1} has reserved bits set: {beat:#x}")
            results.append((_bits(beat, 0, 32), _bits(beat, 32, DIST_BITS)))
            if pair + 1 < count:
                results.append((_bits(beat, 64, 32), _bits(beat, 96, DIST_BITS)))
            elif beat >> 64:
                raise ValueError(f"result beat {position - 1} has a second result beyond r = {count}")
        parts.append((query, events, results))
    if position != len(beats):
        raise ValueError(f"{len(beats) - position} beats follow the last part")
    return tag, parts
