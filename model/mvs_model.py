# -----------------------------------------------------------------------------
# mvs_model.py  Bit-exact reference model of the scoring engine
# -----------------------------------------------------------------------------

# Register map
ID              = 0x00
SIM_SHIFT       = 0x01
BUCKET          = 0x02
PRUNE_THRESHOLD = 0x03
QUERY_TOKENS    = 0x04
CENTROIDS       = 0x05
STATUS          = 0x08
SWAP_COUNT      = 0x09
ERRORS          = 0x0A

SETTINGS = (SIM_SHIFT, BUCKET, PRUNE_THRESHOLD, QUERY_TOKENS, CENTROIDS)

ID_VALUE = 0x4D560100

DEFAULTS = {
    SIM_SHIFT:       7,
    BUCKET:          0x0301FFFD,
    PRUNE_THRESHOLD: 0x8000,
    QUERY_TOKENS:    32,
    CENTROIDS:       1024,
}

FIELD_MASK = {
    SIM_SHIFT:       0xF,
    BUCKET:          0xFFFFFFFF,
    PRUNE_THRESHOLD: 0xFFFF,
    QUERY_TOKENS:    0x3F,
    CENTROIDS:       0x7FF,
    ERRORS:          0x7F,
}

# Ring operations and status
OP_READ           = 0
OP_WRITE          = 1
OP_READ_RESPONSE  = 2
OP_WRITE_RESPONSE = 3

STATUS_OK          = 0
STATUS_CORE_RESET  = 1
STATUS_REJECTED    = 2
STATUS_BAD_ADDRESS = 3

# Beat kinds
KIND_DOCUMENT = 0
KIND_QUERY    = 1
KIND_CENTROID = 2
KIND_RESERVED = 3

# Core phases
PHASE_NO_QUERY = 0
PHASE_SETUP    = 1
PHASE_DOCS     = 2

# Record flags
FLAG_PRUNED      = 1 << 0
FLAG_NO_QUERY    = 1 << 1
FLAG_OVERLONG    = 1 << 2
FLAG_INDEX_RANGE = 1 << 3

# ERRORS bits
ERROR_KIND           = 1 << 0
ERROR_CENTROID_ORDER = 1 << 1
ERROR_SETUP_COUNT    = 1 << 2
ERROR_NO_QUERY       = 1 << 3
ERROR_OVERLONG       = 1 << 4
ERROR_INDEX_RANGE    = 1 << 5
ERROR_WRITE_REJECTED = 1 << 6

DIMENSIONS      = 128
QUERY_SLOTS     = 32
TABLE_ROWS      = 1024
DOCUMENT_LIMIT  = 256


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


def bucket_levels(bucket):
    return [signed(bucket >> (8 * level), 8) for level in range(4)]


def centroid_score(query_row, centroid, sim_shift):
    """S[q][c] for one query token; None when the query token is unknown."""
    if query_row is None or None in query_row:
        return None
    dot = sum(q * c for q, c in zip(query_row, centroid))
    return sat8(dot >> sim_shift)


def table_row(query, centroid, sim_shift):
    return [centroid_score(query[q], centroid, sim_shift) for q in range(QUERY_SLOTS)]


def prune_sum(rows, query_tokens):
    total = 0
    for q in range(query_tokens):
        column = [row[q] if row is not None else None for row in rows]
        if None in column:
            raise ModelError("prune sum reads an unwritten score table entry")
        total += max(column)
    return total


def token_similarity(query_row, codes, score, levels, sim_shift):
    if query_row is None or None in query_row or score is None:
        raise ModelError("lane reads an unwritten query row or score")
    dot = sum(q * levels[code] for q, code in zip(query_row, codes))
    similarity = dot + (score << sim_shift)
    if not -(1 << 23) <= similarity < (1 << 23):
        raise ModelError("similarity leaves 24 bits")
    return similarity


def exact_score(query, rows, tokens, levels, sim_shift, query_tokens):
    total = 0
    for q in range(query_tokens):
        best = None
        for row, (index, codes) in zip(rows, tokens):
            similarity = token_similarity(query[q], codes, row[q] if row else None,
                                          levels, sim_shift)
            best = similarity if best is None else max(best, similarity)
        total += best
    return total


def record(doc_id, flags, score):
    return ((doc_id & 0xFFFF) << 48) | ((flags & 0xFFFF) << 32) | (score & 0xFFFFFFFF)


# -----------------------------------------------------------------------------
# Document stream beats
# -----------------------------------------------------------------------------

def pack_int8(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFF) << (8 * j)
    return word


def pack_codes(codes):
    word = 0
    for d, code in enumerate(codes):
        word |= (code & 3) << (2 * d)
    return word


def beat(payload, index, quarter, kind, last, doc_id):
    return (payload
            | (index & 0x3FF) << 256
            | (quarter & 3) << 266
            | (kind & 3) << 268
            | (last & 1) << 270
            | (doc_id & 0xFFFF) << 271)


def document_beat(doc_id, index, codes, last):
    return beat(pack_codes(codes), index, 0, KIND_DOCUMENT, last, doc_id)


def query_beat(token, quarter, values):
    return beat(pack_int8(values), token, quarter, KIND_QUERY, 0, 0)


def centroid_beat(index, quarter, values, last):
    return beat(pack_int8(values), index, quarter, KIND_CENTROID, last, 0)


def reserved_beat(payload, index, last, doc_id):
    return beat(payload, index, 0, KIND_RESERVED, last, doc_id)


def decode_beat(word):
    payload = word & ((1 << 256) - 1)
    return {
        "payload": payload,
        "index":   (word >> 256) & 0x3FF,
        "quarter": (word >> 266) & 3,
        "kind":    (word >> 268) & 3,
        "last":    (word >> 270) & 1,
        "doc_id":  (word >> 271) & 0xFFFF,
        "codes":   [(payload >> (2 * d)) & 3 for d in range(DIMENSIONS)],
        "int8":    [signed(payload >> (8 * j), 8) for j in range(32)],
    }


# -----------------------------------------------------------------------------
# Ring packets
# -----------------------------------------------------------------------------

def packet(op, hop, status, address, data, tag):
    head = ((op & 3) << 14) | ((hop & 0xF) << 10) | ((status & 3) << 8) | (address & 0xFF)
    return [head, data & 0xFFFF, (data >> 16) & 0xFFFF, tag & 0xFFFF]


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Settings:
    def __init__(self, registers):
        self.sim_shift = registers[SIM_SHIFT]
        self.levels = bucket_levels(registers[BUCKET])
        self.threshold = signed(registers[PRUNE_THRESHOLD], 16)
        self.query_tokens = registers[QUERY_TOKENS]
        self.centroids = registers[CENTROIDS]


# Rows that were never written are kept as None, and a sum that is not masked
# raises ModelError on one, so no case depends on memory contents after power-up.
def blank_buffer():
    return [[None] * DIMENSIONS for _ in range(QUERY_SLOTS)]


class Document:
    def __init__(self, doc_id, scored):
        self.doc_id = doc_id
        self.scored = scored
        self.tokens = []
        self.overlong = False


class Engine:
    """Host-visible state of one engine, advanced in stream order."""

    def __init__(self):
        self.master = dict(DEFAULTS)
        self.standby = dict(DEFAULTS)
        self.active = Settings(DEFAULTS)
        self.buffers = [blank_buffer(), blank_buffer()]
        self.standby_buffer = 0
        self.table = [None] * TABLE_ROWS
        self.phase = PHASE_NO_QUERY
        self.next_row = (0, 0)
        self.centroid_quarters = []
        self.errors = 0
        self.swap_count = 0
        self.document = None
        self.skipping = False

    # Resets

    def core_reset(self):
        """Core reset followed by the ring's resend of the register file."""
        self.standby = dict(self.master)
        self.active = Settings(DEFAULTS)
        self.buffers = [blank_buffer(), blank_buffer()]
        self.phase = PHASE_NO_QUERY
        self.next_row = (0, 0)
        self.centroid_quarters = []
        self.swap_count = 0
        self.document = None
        self.skipping = False

    def ring_reset(self):
        self.master = dict(DEFAULTS)
        self.standby = dict(DEFAULTS)
        self.errors = 0

    # Register ring

    def read(self, address):
        if address == ID:
            return STATUS_OK, ID_VALUE
        if address in SETTINGS:
            return STATUS_OK, self.master[address]
        if address == STATUS:
            return STATUS_OK, self.status()
        if address == SWAP_COUNT:
            return STATUS_OK, self.swap_count
        if address == ERRORS:
            return STATUS_OK, self.errors
        return STATUS_BAD_ADDRESS, 0

    def status(self, core_in_reset=False, swap_pending=False):
        settings_valid = 0 if core_in_reset else 1
        return (int(core_in_reset)
                | settings_valid << 1
                | int(swap_pending) << 2
                | self.phase << 3)

    def write(self, address, value, core_in_reset=False, swap_pending=False):
        """Returns the response status of a write request."""
        if address == ERRORS:
            self.errors &= ~value
            return STATUS_OK
        if address in (ID, STATUS, SWAP_COUNT):
            return STATUS_REJECTED
        if address not in SETTINGS:
            return STATUS_BAD_ADDRESS
        field = value & FIELD_MASK[address]
        if address == QUERY_TOKENS and not 1 <= field <= 32:
            return STATUS_REJECTED
        if address == CENTROIDS and not 1 <= field <= 1024:
            return STATUS_REJECTED
        if core_in_reset:
            self.master[address] = field
            return STATUS_CORE_RESET
        if swap_pending:
            self.errors |= ERROR_WRITE_REJECTED
            return STATUS_REJECTED
        self.master[address] = field
        self.standby[address] = field
        return STATUS_OK

    # Document stream

    def beat(self, word):
        """Applies one accepted beat; returns the records it completes."""
        fields = decode_beat(word)
        kind = fields["kind"]
        if kind == KIND_RESERVED:
            self.errors |= ERROR_KIND
            return []
        if kind == KIND_QUERY:
            token = fields["index"] & 0x1F
            quarter = fields["quarter"]
            row = self.buffers[self.standby_buffer][token]
            row[32 * quarter:32 * quarter + 32] = fields["int8"]
            return []
        if kind == KIND_CENTROID:
            self.centroid(fields)
            return []
        return self.token(fields)

    def swap(self):
        if self.document is not None or self.skipping:
            raise ModelError("setup starts inside a document")
        self.active = Settings(self.standby)
        self.standby_buffer ^= 1
        self.swap_count = (self.swap_count + 1) & 0xFFFF
        self.phase = PHASE_SETUP
        self.next_row = (0, 0)
        self.centroid_quarters = []

    def centroid(self, fields):
        position = (fields["index"], fields["quarter"])
        if (position == (0, 0) and self.phase != PHASE_SETUP
                and (self.document is not None or self.skipping)):
            self.errors |= ERROR_CENTROID_ORDER
            return
        if position == (0, 0) and self.phase != PHASE_SETUP:
            self.swap()
        elif self.phase != PHASE_SETUP or position != self.next_row:
            self.errors |= ERROR_CENTROID_ORDER
            return
        index, quarter = position
        self.centroid_quarters.append(fields["int8"])

        # a setup that ends inside a centroid sends its missing quarters as zeros
        if fields["last"] and quarter != 3:
            self.centroid_quarters += [[0] * 32] * (3 - quarter)
            quarter = 3

        if quarter == 3:
            query = self.buffers[self.standby_buffer ^ 1]
            centroid = [value for part in self.centroid_quarters for value in part]
            self.table[index] = table_row(query, centroid, self.active.sim_shift)
            self.centroid_quarters = []
            self.next_row = (index + 1, 0)
        else:
            self.next_row = (index, quarter + 1)
        if fields["last"]:
            if position != (self.active.centroids - 1, 3):
                self.errors |= ERROR_SETUP_COUNT
            self.phase = PHASE_DOCS

    def token(self, fields):
        if self.skipping:
            if fields["last"]:
                self.skipping = False
            return []
        if self.document is None:
            self.document = Document(fields["doc_id"], self.phase == PHASE_DOCS)
        document = self.document
        document.tokens.append((fields["index"], fields["codes"]))
        if document.scored and len(document.tokens) == DOCUMENT_LIMIT and not fields["last"]:
            document.overlong = True
            self.skipping = True
        elif not fields["last"]:
            return []
        self.document = None
        return [self.decide(document)]

    def decide(self, document):
        flags = FLAG_OVERLONG if document.overlong else 0
        if document.overlong:
            self.errors |= ERROR_OVERLONG
        if not document.scored:
            self.errors |= ERROR_NO_QUERY
            return record(document.doc_id, flags | FLAG_NO_QUERY, 0)
        settings = self.active
        indices = [index for index, codes in document.tokens]
        if any(index >= settings.centroids for index in indices):
            flags |= FLAG_INDEX_RANGE
            self.errors |= ERROR_INDEX_RANGE
        rows = [self.table[index] for index in indices]
        pruned_sum = prune_sum(rows, settings.query_tokens)
        if pruned_sum < settings.threshold:
            return record(document.doc_id, flags | FLAG_PRUNED, pruned_sum)
        query = self.buffers[self.standby_buffer ^ 1]
        score = exact_score(query, rows, document.tokens, settings.levels,
                            settings.sim_shift, settings.query_tokens)
        return record(document.doc_id, flags, score)

    # Helpers for building cases

    def prune_sum_of(self, indices, settings=None):
        settings = settings or self.active
        return prune_sum([self.table[index] for index in indices], settings.query_tokens)
