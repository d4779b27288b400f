# =============================================================================
# manaus_sf_model.py   Manaus-SF transaction-level reference model
# =============================================================================
"""Transaction-level reference model of the Manaus-SF snoop filter slice.

The model follows the Manaus-SF interface specification. It applies
requests one at a time in request order. Steps whose timing the
specification leaves to the pipeline are methods that the caller orders:
``initialize``, ``walk_step``, ``scrub``, ``credit``, ``complete`` and
``tick``. Their order changes what the ports show only where the
specification allows it.
"""

from dataclasses import dataclass
from enum import Enum

WAYS = 16
SETS = 256
CLUSTERS = 16
TRACKER_ENTRIES = 16
CREDITS = 8

ALL_WAYS = (1 << WAYS) - 1
ALL_CLUSTERS = (1 << CLUSTERS) - 1

LOOKUP = 0
ALLOCATE = 1
RELEASE = 2
RESERVED = 3

REASON_VICTIM = 0
REASON_RETIREMENT = 1

BUCKET_LIMIT = 255
COUNTER_LIMIT = 0xFFFF
CORRECTABLE_WEIGHT = 1
UNCORRECTABLE_WEIGHT = 8


def extract(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def popcount(value):
    return bin(value).count("1")


# -----------------------------------------------------------------------------
# SEC-DED code
# -----------------------------------------------------------------------------

DATA_BITS = 56
CHECK_BITS = 8
CODEWORD_BITS = DATA_BITS + CHECK_BITS
DATA_MASK = (1 << DATA_BITS) - 1
INVALID_CODEWORD = 0

HSIAO_COLUMNS = tuple(value for value in range(256) if popcount(value) == 3)
DATA_BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}

# check bits of each data byte value, one table per byte lane
CHECK_TABLES = []
for lane in range(DATA_BITS // 8):
    table = []
    for byte in range(256):
        check = 0
        for bit in range(8):
            if byte >> bit & 1:
                check ^= HSIAO_COLUMNS[8 * lane + bit]
        table.append(check)
    CHECK_TABLES.append(tuple(table))


class Outcome(Enum):
    CLEAN = "clean"
    CHECK_FLIPPED = "check bit flipped"
    DATA_FLIPPED = "data bit flipped"
    UNCORRECTABLE = "uncorrectable"


@dataclass(frozen=True)
class Decoded:
    outcome: Outcome
    data: int
    syndrome: int
    bit: int | None = None

    @property
    def correctable(self):
        return self.outcome is not Outcome.UNCORRECTABLE

    @property
    def error(self):
        return self.outcome is not Outcome.CLEAN


def hsiao_column(bit):
    return HSIAO_COLUMNS[bit]


def check_bits(data):
    check = 0
    for lane, table in enumerate(CHECK_TABLES):
        check ^= table[(data >> (8 * lane)) & 0xFF]
    return check


def encode(data):
    data &= DATA_MASK
    return (check_bits(data) << DATA_BITS) | data


def decode(codeword):
    data = codeword & DATA_MASK
    syndrome = extract(codeword, DATA_BITS, CHECK_BITS) ^ check_bits(data)
    if syndrome == 0:
        return Decoded(Outcome.CLEAN, data, syndrome)
    if popcount(syndrome) == 1:
        return Decoded(Outcome.CHECK_FLIPPED, data, syndrome,
                       DATA_BITS + syndrome.bit_length() - 1)
    if syndrome in DATA_BIT_OF_SYNDROME:
        bit = DATA_BIT_OF_SYNDROME[syndrome]
        return Decoded(Outcome.DATA_FLIPPED, data ^ (1 << bit), syndrome, bit)
    return Decoded(Outcome.UNCORRECTABLE, data, syndrome)


# -----------------------------------------------------------------------------
# Entries and link fields
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    tag: int = 0
    state: int = 0
    presence: int = 0

    @property
    def valid(self):
        return self.state != 0

    def pack(self):
        return self.tag | (self.state << 38) | (self.presence << 40)

    @classmethod
    def unpack(cls, data):
        return cls(extract(data, 0, 38), extract(data, 38, 2), extract(data, 40, 16))


@dataclass(frozen=True)
class Request:
    opcode: int
    set_index: int
    tag: int
    cluster: int = 0
    state: int = 0
    txn_id: int = 0
    reserved: int = 0

    def pack(self):
        return (self.opcode
                | (self.set_index << 2)
                | (self.tag << 10)
                | (self.cluster << 48)
                | (self.state << 52)
                | (self.txn_id << 54)
                | (self.reserved << 66))

    @classmethod
    def unpack(cls, value):
        return cls(extract(value, 0, 2), extract(value, 2, 8), extract(value, 10, 38),
                   extract(value, 48, 4), extract(value, 52, 2),
                   extract(value, 54, 12), extract(value, 66, 6))


@dataclass(frozen=True)
class Response:
    txn_id: int
    opcode: int
    hit: bool = False
    way: int = 0
    state: int = 0
    presence: int = 0
    pending: bool = False
    error: bool = False
    alloc_failed: bool = False

    def pack(self):
        return (self.txn_id
                | (self.opcode << 12)
                | (int(self.hit) << 14)
                | (self.way << 15)
                | (self.state << 19)
                | (self.presence << 21)
                | (int(self.pending) << 37)
                | (int(self.error) << 38)
                | (int(self.alloc_failed) << 39))

    @classmethod
    def unpack(cls, value):
        return cls(extract(value, 0, 12), extract(value, 12, 2),
                   bool(extract(value, 14, 1)), extract(value, 15, 4),
                   extract(value, 19, 2), extract(value, 21, 16),
                   bool(extract(value, 37, 1)), bool(extract(value, 38, 1)),
                   bool(extract(value, 39, 1)))


RESPONSE_PRESENCE_MASK = ALL_CLUSTERS << 21
RESPONSE_PENDING_MASK = 1 << 37


@dataclass(frozen=True)
class BackInvalidate:
    set_index: int
    tag: int
    presence: int
    tracker: int
    reason: int

    def pack(self):
        return (self.set_index
                | (self.tag << 8)
                | (self.presence << 46)
                | (self.tracker << 62)
                | (self.reason << 66))


# -----------------------------------------------------------------------------
# Tree pseudo-LRU
# -----------------------------------------------------------------------------

def plru_touch(tree, way):
    """Return the tree with way marked most recently used."""
    node = 0
    for level in range(4):
        side = (way >> (3 - level)) & 1
        if side:
            tree &= ~(1 << node)
        else:
            tree |= 1 << node
        node = 2 * node + 1 + side
    return tree


def plru_victim(tree, candidates):
    """Descend the tree to a candidate way, or return None if there is none."""
    if candidates & ALL_WAYS == 0:
        return None
    node = 0
    low = 0
    size = WAYS
    while size > 1:
        half = size // 2
        side = (tree >> node) & 1
        named = ((1 << half) - 1) << (low + side * half)
        if candidates & named == 0:
            side ^= 1
        low += side * half
        node = 2 * node + 1 + side
        size = half
    return low


# -----------------------------------------------------------------------------
# Back-invalidate tracker
# -----------------------------------------------------------------------------

class Tracker:
    """Outstanding back-invalidates, from fill to completion.

    A fill takes the lowest free entry.
    """

    def __init__(self):
        self.entries = [None] * TRACKER_ENTRIES

    def free_count(self):
        return self.entries.count(None)

    def fill(self, set_index, tag, presence):
        index = self.entries.index(None)
        self.entries[index] = (set_index, tag, presence)
        return index

    def match(self, set_index, tag):
        """Return (pending, OR of the presence of every matching entry)."""
        pending = False
        presence = 0
        for entry in self.entries:
            if entry is not None and entry[:2] == (set_index, tag):
                pending = True
                presence |= entry[2]
        return pending, presence

    def complete(self, index):
        """Free an entry. Return False for a stray completion."""
        if self.entries[index] is None:
            return False
        self.entries[index] = None
        return True


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

OKAY = 0
SLVERR = 2
DECERR = 3

ID_VALUE = 0x53460100

# offset, name, access
REGISTERS = {
    0x000: ("ID",             "RO"),
    0x004: ("CONFIG",         "RO"),
    0x008: ("STATUS",         "RO"),
    0x00C: ("THRESHOLD",      "RW"),
    0x010: ("DRAIN_INTERVAL", "RW"),
    0x014: ("WAY_RETIRED",    "RO"),
    0x018: ("WAY_RETIRING",   "RO"),
    0x01C: ("RETIRE_REFUSED", "W1C"),
    0x020: ("BUCKET0",        "RO"),
    0x024: ("BUCKET1",        "RO"),
    0x028: ("BUCKET2",        "RO"),
    0x02C: ("BUCKET3",        "RO"),
    0x030: ("ERR_LOG",        "W1C"),
    0x034: ("CE_COUNT",       "RO"),
    0x038: ("UE_COUNT",       "RO"),
    0x03C: ("ALLOC_FAIL",     "RO"),
    0x040: ("LINK_LOG",       "W1C"),
    0x044: ("LINK_STATUS",    "RO"),
    0x048: ("UE_CAPTURE",     "RO"),
}
for index in range(8):
    REGISTERS[0x080 + 4 * index] = (f"POISON{index}", "W1C")

OFFSET_OF = {name: offset for offset, (name, _) in REGISTERS.items()}

THRESHOLD_RESET = 0x40
DRAIN_INTERVAL_RESET = 0x1000

ERR_LOG_UNCORRECTABLE = 1 << 12
ERR_LOG_OVERFLOW = 1 << 30
ERR_LOG_VALID = 1 << 31
LINK_LOG_STRAY_COMPLETION = 1 << 8
LINK_LOG_STRAY_CREDIT = 1 << 9
UE_CAPTURE_OVERFLOW = 1 << 30
UE_CAPTURE_VALID = 1 << 31


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# -----------------------------------------------------------------------------
# Snoop filter slice
# -----------------------------------------------------------------------------

class IssueBlocked(Exception):
    """The request cannot issue until a tracker entry and a credit are free."""


class SnoopFilter:
    """One Manaus-SF slice at transaction level.

    ``request`` applies one request as the pipeline would apply it alone,
    including its read, its write and any back-invalidate that it sends.
    The other steps run only when the caller calls them:

    - ``initialize`` ends the initialization after a reset.
    - ``walk_step`` reads a set for the walk, or fills walked entries that
      waited for the tracker. The pipeline gives the walk one issue slot in
      16 and fills walked entries one a cycle, so the caller decides how
      many requests lie between two steps.
    - ``scrub`` is the scrub register's read-modify-write. The pipeline runs
      it in the next free issue slot, and until then later reads of the
      same entry are not counted.
    - ``credit`` and ``complete`` are the mesh stop's returns.
    - ``tick`` counts cycles for the drain interval. ``drain`` is one drain.

    Retirement requests are evaluated at the end of every step that can
    change a bucket, the threshold or the way status.

    ``late_change`` gives the design after the late change: an uncorrectable
    error found in a way in service retires the way at once, and UE_CAPTURE
    records it. Without it the model is the closed design.
    """

    def __init__(self, queue_depth=24, initialize=True, late_change=False):
        self.queue_depth = queue_depth
        self.late_change = late_change
        self.storage = [[INVALID_CODEWORD] * SETS for _ in range(WAYS)]
        self.stuck = {}
        self.reset()
        if initialize:
            self.initialize()

    # -------------------------------------------------------------------------
    # Reset and initialization
    # -------------------------------------------------------------------------

    def reset(self):
        """Core reset. The tag array and stuck faults keep their contents."""
        self.initialized = False
        self.trees = [0] * SETS
        self.tracker = Tracker()
        self.credits = CREDITS

        self.buckets = [0] * WAYS
        self.drain_count = 0
        self.retired = 0
        self.retiring = 0
        self.retire_refused = 0
        self.start_set = [None] * WAYS
        self.walk_pointer = 0
        self.walk_read_ways = 0
        self.walk_waiting = []

        self.poison = 0
        self.scrub_entry = None
        self.threshold = THRESHOLD_RESET
        self.drain_interval = DRAIN_INTERVAL_RESET
        self.err_log = 0
        self.ce_count = 0
        self.ue_count = 0
        self.alloc_fail_count = 0
        self.link_log = 0
        self.ue_capture = 0

    def initialize(self):
        for way in range(WAYS):
            for set_index in range(SETS):
                self.storage[way][set_index] = INVALID_CODEWORD
        self.trees = [0] * SETS
        self.initialized = True

    # -------------------------------------------------------------------------
    # Tag array access and faults
    # -------------------------------------------------------------------------

    def read_codeword(self, set_index, way):
        word = self.storage[way][set_index]
        mask, value = self.stuck.get((set_index, way), (0, 0))
        return (word & ~mask) | (value & mask)

    def write_codeword(self, set_index, way, codeword):
        self.storage[way][set_index] = codeword

    def write_entry(self, set_index, way, entry):
        self.write_codeword(set_index, way, encode(entry.pack()))

    def flip(self, set_index, way, bits):
        """Soft error: flip the stored bits given by the mask."""
        self.storage[way][set_index] ^= bits

    def stick(self, set_index, way, mask, value=None):
        """Hard fault: the masked bits read as value (default: inverted)."""
        if value is None:
            value = ~self.storage[way][set_index]
        self.stuck[(set_index, way)] = (mask, value & mask)

    def unstick(self, set_index, way):
        self.stuck.pop((set_index, way), None)

    def entry(self, set_index, way):
        """Decoded entry as a request would see it, or None if uncorrectable."""
        decoded = decode(self.read_codeword(set_index, way))
        return Entry.unpack(decoded.data) if decoded.correctable else None

    def _read_ways(self, set_index, ways):
        """Decode the ways read, poison on uncorrectable, capture one error."""
        if self.late_change:
            self._trigger(set_index, ways)
        result = {}
        for way in range(WAYS):
            if not ways >> way & 1:
                continue
            decoded = decode(self.read_codeword(set_index, way))
            result[way] = decoded
            if self.retired >> way & 1 or not decoded.error:
                continue
            if not decoded.correctable:
                self.poison |= 1 << set_index
            self._capture(set_index, way, not decoded.correctable)
        return result

    def _capture(self, set_index, way, uncorrectable):
        if self.scrub_entry is not None:
            return
        self.scrub_entry = (set_index, way)
        if uncorrectable:
            self.buckets[way] = min(BUCKET_LIMIT, self.buckets[way] + UNCORRECTABLE_WEIGHT)
            self.ue_count = min(COUNTER_LIMIT, self.ue_count + 1)
        else:
            self.buckets[way] = min(BUCKET_LIMIT, self.buckets[way] + CORRECTABLE_WEIGHT)
            self.ce_count = min(COUNTER_LIMIT, self.ce_count + 1)
        if self.err_log & ERR_LOG_VALID:
            self.err_log |= ERR_LOG_OVERFLOW
        else:
            self.err_log = (set_index | (way << 8) | ERR_LOG_VALID
                            | (ERR_LOG_UNCORRECTABLE if uncorrectable else 0))

    # -------------------------------------------------------------------------
    # Hit and victim rules
    # -------------------------------------------------------------------------

    def walked(self, way, set_index):
        """True when the walk has read set_index in the retiring way."""
        if not self.retiring >> way & 1 or self.start_set[way] is None:
            return False
        start = self.start_set[way]
        if (set_index - start) % SETS < (self.walk_pointer - start) % SETS:
            return True
        return set_index == self.walk_pointer and bool(self.walk_read_ways >> way & 1)

    def can_hit(self, way, set_index):
        return not self.retired >> way & 1 and not self.walked(way, set_index)

    def candidates(self, decoded):
        blocked = self.retired | self.retiring
        result = 0
        for way in range(WAYS):
            if not blocked >> way & 1 and decoded[way].correctable:
                result |= 1 << way
        return result

    def choose_victim(self, set_index, decoded):
        """Lowest invalid candidate, else the PLRU walk over candidates."""
        candidates = self.candidates(decoded)
        for way in range(WAYS):
            if candidates >> way & 1 and not Entry.unpack(decoded[way].data).valid:
                return way
        return plru_victim(self.trees[set_index], candidates)

    # -------------------------------------------------------------------------
    # Requests
    # -------------------------------------------------------------------------

    def walk_holds(self, set_index):
        """True while walked entries of the set wait for the tracker."""
        return self.walk_read_ways != 0 and set_index == self.walk_pointer

    def can_issue(self, request):
        if not self.initialized or self.walk_holds(request.set_index):
            return False
        if request.opcode != ALLOCATE:
            return True
        return (not self.walk_waiting and self.credits > 0
                and self.tracker.free_count() > 0)

    def request(self, request):
        """Apply one request. Return (response, back-invalidates sent)."""
        if not self.initialized:
            raise IssueBlocked("initialization has not ended")
        if self.walk_holds(request.set_index):
            raise IssueBlocked("the walk holds the set")
        if not self.can_issue(request):
            raise IssueBlocked("allocate needs a tracker entry and a credit,"
                               " and no walked entry waiting")

        set_index = request.set_index
        decoded = self._read_ways(set_index, ALL_WAYS)

        # hit
        hit_way = None
        hit_entry = Entry()
        for way in range(WAYS):
            if not decoded[way].correctable or not self.can_hit(way, set_index):
                continue
            entry = Entry.unpack(decoded[way].data)
            if entry.valid and entry.tag == request.tag:
                hit_way = way
                hit_entry = entry
                break

        pending, tracked = self.tracker.match(set_index, request.tag)
        cluster_bit = 1 << request.cluster
        sent = []
        way_field = hit_way if hit_way is not None else 0
        alloc_failed = False

        # apply
        if request.opcode == ALLOCATE:
            state = request.state or 1
            if hit_way is not None:
                updated = Entry(hit_entry.tag, state, hit_entry.presence | cluster_bit)
                self.write_entry(set_index, hit_way, updated)
                self.trees[set_index] = plru_touch(self.trees[set_index], hit_way)
            else:
                victim = self.choose_victim(set_index, decoded)
                if victim is None:
                    alloc_failed = True
                    self.poison |= 1 << set_index
                    self.alloc_fail_count = min(COUNTER_LIMIT, self.alloc_fail_count + 1)
                else:
                    old = Entry.unpack(decoded[victim].data)
                    if old.valid:
                        sent.append(self._send(set_index, old.tag, old.presence,
                                               REASON_VICTIM))
                    self.write_entry(set_index, victim,
                                     Entry(request.tag, state, cluster_bit))
                    self.trees[set_index] = plru_touch(self.trees[set_index], victim)
                    way_field = victim
        elif request.opcode == RELEASE:
            if hit_way is not None:
                presence = hit_entry.presence & ~cluster_bit
                if presence:
                    self.write_entry(set_index, hit_way,
                                     Entry(hit_entry.tag, hit_entry.state, presence))
                else:
                    self.write_codeword(set_index, hit_way, INVALID_CODEWORD)
        elif hit_way is not None:
            self.trees[set_index] = plru_touch(self.trees[set_index], hit_way)

        # response
        error = bool(self.poison >> set_index & 1)
        presence = ALL_CLUSTERS if error else hit_entry.presence | tracked
        response = Response(
            txn_id=request.txn_id,
            opcode=request.opcode,
            hit=hit_way is not None,
            way=way_field,
            state=hit_entry.state,
            presence=presence,
            pending=pending,
            error=error,
            alloc_failed=alloc_failed,
        )
        self.accept_retirements()
        return response, sent

    def _send(self, set_index, tag, presence, reason):
        self.credits -= 1
        tracker = self.tracker.fill(set_index, tag, presence)
        return BackInvalidate(set_index, tag, presence, tracker, reason)

    # -------------------------------------------------------------------------
    # Link returns
    # -------------------------------------------------------------------------

    def credit(self):
        """One cycle with binv_credit = 1."""
        if self.credits == CREDITS:
            self.link_log |= LINK_LOG_STRAY_CREDIT
        else:
            self.credits += 1

    def complete(self, tracker):
        """A completion for a tracker entry; a stray one is logged."""
        tracker &= TRACKER_ENTRIES - 1
        if not self.tracker.complete(tracker):
            self.link_log = (self.link_log & ~0xF) | tracker | LINK_LOG_STRAY_COMPLETION

    # -------------------------------------------------------------------------
    # Scrub
    # -------------------------------------------------------------------------

    def scrub(self):
        """Run the scrub register's read-modify-write. Return the action.

        The scrub reads only its own way. The register stays busy through
        its read, so that read captures nothing. None means that the
        register is empty or that the walk holds its set.
        """
        if self.scrub_entry is None:
            return None
        set_index, way = self.scrub_entry
        if self.walk_holds(set_index):
            return None
        decoded = self._read_ways(set_index, 1 << way)[way]
        if decoded.outcome is Outcome.UNCORRECTABLE:
            self.write_codeword(set_index, way, INVALID_CODEWORD)
            action = "invalidated"
        elif decoded.error:
            self.write_codeword(set_index, way, encode(decoded.data))
            action = "corrected"
        else:
            action = "clean"
        self.scrub_entry = None
        self.accept_retirements()
        return action

    # -------------------------------------------------------------------------
    # Buckets and retirement
    # -------------------------------------------------------------------------

    def drain(self):
        self.buckets = [max(0, level - 1) for level in self.buckets]

    def tick(self, cycles=1):
        """Advance the drain counter; drain once at every full interval."""
        if self.drain_interval == 0:
            return
        total = self.drain_count + cycles
        drains = total // self.drain_interval
        self.drain_count = total % self.drain_interval
        for _ in range(min(drains, BUCKET_LIMIT)):
            self.drain()

    def in_service(self):
        return ALL_WAYS & ~(self.retired | self.retiring)

    def accept_retirements(self):
        """Accept crossings in way order while one way stays in service."""
        if self.threshold == 0:
            return
        for way in range(WAYS):
            bit = 1 << way
            if (self.retired | self.retiring) & bit or self.buckets[way] < self.threshold:
                continue
            if popcount(self.in_service()) >= 2:
                self.retiring |= bit
                self.start_set[way] = None
            else:
                self.retire_refused |= bit

    def walk_step(self):
        """Advance the walk. Return the back-invalidates sent, or None.

        With no walked entry waiting, one read takes the pointer's set in
        every retiring way, and each valid correctable entry that it finds
        waits for the tracker. Waiting entries then fill free tracker
        entries, lowest way first, while credits last. The set stays held
        until none waits, and then the pointer moves and the ways whose walk
        has ended retire. None means that the step could do nothing.
        """
        progress = False
        if not self.walk_read_ways:
            if self.retiring == 0:
                return None
            self._walk_read()
            progress = True

        set_index = self.walk_pointer
        sent = []
        while self.walk_waiting and self.credits > 0 and self.tracker.free_count() > 0:
            entry = self.walk_waiting.pop(0)[1]
            sent.append(self._send(set_index, entry.tag, entry.presence,
                                   REASON_RETIREMENT))
        if not sent and not progress and self.walk_waiting:
            return None

        # pointer and retirement
        if not self.walk_waiting:
            self.walk_pointer = (self.walk_pointer + 1) % SETS
            self.walk_read_ways = 0
            for way in range(WAYS):
                if self.retiring >> way & 1 and self.start_set[way] == self.walk_pointer:
                    self.retiring &= ~(1 << way)
                    self.retired |= 1 << way
                    self.start_set[way] = None
        self.accept_retirements()
        return sent

    def _walk_read(self):
        set_index = self.walk_pointer
        ways = self.retiring
        decoded = self._read_ways(set_index, ways)
        for way, word in decoded.items():
            if self.start_set[way] is None:
                self.start_set[way] = set_index
            if not word.correctable:
                continue
            entry = Entry.unpack(word.data)
            if entry.valid:
                self.walk_waiting.append((way, entry))
        self.walk_read_ways = ways

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def register_value(self, name):
        if name == "ID":
            return ID_VALUE
        if name == "CONFIG":
            return self.queue_depth | (TRACKER_ENTRIES << 8) | (CREDITS << 16) | (WAYS << 24)
        if name == "STATUS":
            return (int(self.initialized) | (int(self.retiring != 0) << 1)
                    | (self.walk_pointer << 8))
        if name == "THRESHOLD":
            return self.threshold
        if name == "DRAIN_INTERVAL":
            return self.drain_interval
        if name == "WAY_RETIRED":
            return self.retired
        if name == "WAY_RETIRING":
            return self.retiring
        if name == "RETIRE_REFUSED":
            return self.retire_refused
        if name.startswith("BUCKET"):
            group = int(name[-1])
            value = 0
            for lane in range(4):
                value |= self.buckets[4 * group + lane] << (8 * lane)
            return value
        if name == "ERR_LOG":
            return self.err_log
        if name == "CE_COUNT":
            return self.ce_count
        if name == "UE_COUNT":
            return self.ue_count
        if name == "ALLOC_FAIL":
            return self.alloc_fail_count
        if name == "LINK_LOG":
            return self.link_log
        if name == "LINK_STATUS":
            return self.credits | (self.tracker.free_count() << 16)
        if name == "UE_CAPTURE":
            return self.ue_capture
        if name.startswith("POISON"):
            return (self.poison >> (32 * int(name[-1]))) & 0xFFFFFFFF
        raise KeyError(name)

    def read(self, address):
        """AXI read. Return (resp, data); an error answer carries data 0."""
        address &= 0xFFF
        if address & 3:
            return SLVERR, 0
        if address not in REGISTERS:
            return DECERR, 0
        return OKAY, self.register_value(REGISTERS[address][0])

    def write(self, address, data, strobe=0xF):
        """AXI write. Return resp."""
        address &= 0xFFF
        if address & 3:
            return SLVERR
        if address not in REGISTERS:
            return DECERR
        name, access = REGISTERS[address]
        if self.late_change and name == "UE_CAPTURE":
            self._clear_capture(data & strobe_mask(strobe))
            return OKAY
        if access == "RO":
            return OKAY
        lanes = strobe_mask(strobe)
        ones = data & lanes

        if name == "THRESHOLD":
            self.threshold = (self.threshold & ~lanes | data & lanes) & 0xFF
        elif name == "DRAIN_INTERVAL":
            self.drain_interval = (self.drain_interval & ~lanes | data & lanes) & 0xFFFFFF
        elif name == "RETIRE_REFUSED":
            self.retire_refused &= ~ones
        elif name == "ERR_LOG":
            if ones & ERR_LOG_VALID:
                self.err_log &= ~(ERR_LOG_VALID | ERR_LOG_OVERFLOW)
        elif name == "LINK_LOG":
            self.link_log &= ~(ones & (LINK_LOG_STRAY_COMPLETION | LINK_LOG_STRAY_CREDIT))
        elif name.startswith("POISON"):
            self.poison &= ~(ones << (32 * int(name[-1])))
        self.accept_retirements()
        return OKAY

    # -------------------------------------------------------------------------
    # Late change: uncorrectable error trigger and UE_CAPTURE
    # -------------------------------------------------------------------------

    def _trigger(self, set_index, ways):
        """Ask for retirement of each way in service that the read finds uncorrectable.

        The request is taken together with the buckets already at or above
        the threshold, and ahead of the counts of the same read, as the
        pipeline takes it one cycle before those counts reach the buckets.
        UE_CAPTURE records the lowest triggered way, refused or not.
        """
        triggered = 0
        for way in range(WAYS):
            if (ways & self.in_service()) >> way & 1:
                if not decode(self.read_codeword(set_index, way)).correctable:
                    triggered |= 1 << way
        if not triggered:
            return

        if self.ue_capture & UE_CAPTURE_VALID:
            self.ue_capture |= UE_CAPTURE_OVERFLOW
        else:
            lowest = (triggered & -triggered).bit_length() - 1
            self.ue_capture = ((self.ue_capture & UE_CAPTURE_OVERFLOW)
                               | set_index | (lowest << 8) | UE_CAPTURE_VALID)

        asking = triggered
        if self.threshold != 0:
            for way in range(WAYS):
                if self.in_service() >> way & 1 and self.buckets[way] >= self.threshold:
                    asking |= 1 << way
        for way in range(WAYS):
            bit = 1 << way
            if not asking & bit:
                continue
            if popcount(self.in_service()) >= 2:
                self.retiring |= bit
                self.start_set[way] = None
            else:
                self.retire_refused |= bit

    def _clear_capture(self, ones):
        """UE_CAPTURE bits 31 and 30 are cleared separately by writing 1.

        A trigger in the cycle of the clear comes after it here, which is the
        order that the specification gives.
        """
        self.ue_capture &= ~(ones & (UE_CAPTURE_VALID | UE_CAPTURE_OVERFLOW))
