# =============================================================================
# test_model.py   Reference model checks against the interface specification
# =============================================================================

import random
import shutil
from collections import Counter

import pytest

import gen_trace
from manaus_sf_model import (
    ALLOCATE, ALL_CLUSTERS, DECERR, LOOKUP, OKAY, OFFSET_OF, RELEASE, RESERVED,
    SETS, SLVERR, WAYS, BackInvalidate, Entry, IssueBlocked, Outcome, Request,
    Response, SnoopFilter, decode, encode, hsiao_column, plru_touch, plru_victim,
)


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def line_tag(set_index, number):
    return 0x1000000 * (number + 1) + set_index


def lookup(model, set_index, tag):
    return model.request(Request(LOOKUP, set_index, tag))[0]


def allocate(model, set_index, tag, cluster=0, state=1):
    return model.request(Request(ALLOCATE, set_index, tag, cluster, state))


def release(model, set_index, tag, cluster):
    return model.request(Request(RELEASE, set_index, tag, cluster))[0]


def give_back(model, invalidates):
    for invalidate in invalidates:
        model.credit()
        model.complete(invalidate.tracker)


def register(model, name):
    resp, data = model.read(OFFSET_OF[name])
    assert resp == OKAY
    return data


def count_correctable(model, set_index, way):
    """Flip one bit of an entry, read the set and scrub it."""
    model.flip(set_index, way, 1 << 3)
    lookup(model, set_index, 0)
    assert model.scrub() == "corrected"


def walk_until_idle(model, limit=4 * SETS):
    reads = 0
    while model.retiring:
        sent = model.walk_step()
        assert sent is not None
        give_back(model, sent)
        reads += 1
        assert reads <= limit
    return reads


def fill_set(model, set_index, count, cluster=0):
    for number in range(count):
        response, sent = allocate(model, set_index, line_tag(set_index, number), cluster)
        assert sent == []
        assert response.way == number


def record_walk_reads(model):
    """List (set, ways) of every walk read from now on."""
    reads = []
    walk_read = model._walk_read

    def recorded():
        reads.append((model.walk_pointer, model.retiring))
        walk_read()

    model._walk_read = recorded
    return reads


def use_all_credits(model, set_index):
    """Evict eight lines of a full set and hold their back-invalidates."""
    fill_set(model, set_index, 16)
    held = []
    for number in range(16, 24):
        held += allocate(model, set_index, line_tag(set_index, number))[1]
    assert model.credits == 0
    return held


# -----------------------------------------------------------------------------
# SEC-DED code
# -----------------------------------------------------------------------------

def test_hsiao_columns():
    assert hsiao_column(0) == 0x07
    assert hsiao_column(1) == 0x0B
    assert hsiao_column(2) == 0x0D
    assert hsiao_column(3) == 0x0E
    assert hsiao_column(4) == 0x13
    assert hsiao_column(55) == 0xE0
    columns = [hsiao_column(bit) for bit in range(56)]
    assert len(set(columns)) == 56
    assert all(bin(column).count("1") == 3 for column in columns)


def test_check_bit_equations():
    for bit in range(56):
        assert encode(1 << bit) >> 56 == hsiao_column(bit)


def test_every_single_bit_error_corrected():
    rng = random.Random(11)
    for _ in range(60):
        data = rng.getrandbits(56)
        codeword = encode(data)
        assert decode(codeword).outcome is Outcome.CLEAN
        for bit in range(64):
            decoded = decode(codeword ^ (1 << bit))
            assert decoded.correctable
            assert decoded.data == data
            assert decoded.bit == bit
            expected = Outcome.DATA_FLIPPED if bit < 56 else Outcome.CHECK_FLIPPED
            assert decoded.outcome is expected


def test_every_double_bit_error_of_a_sample_detected():
    rng = random.Random(12)
    for _ in range(6):
        codeword = encode(rng.getrandbits(56))
        for first in range(64):
            for second in range(first + 1, 64):
                decoded = decode(codeword ^ (1 << first) ^ (1 << second))
                assert decoded.outcome is Outcome.UNCORRECTABLE


def test_invalid_codeword():
    decoded = decode(0)
    assert decoded.outcome is Outcome.CLEAN
    assert not Entry.unpack(decoded.data).valid


# -----------------------------------------------------------------------------
# Field maps
# -----------------------------------------------------------------------------

def test_request_fields():
    request = Request(RELEASE, 0xA5, (1 << 38) - 2, 0xC, 3, 0xABC, 0x2A)
    value = request.pack()
    assert value & 3 == RELEASE
    assert value >> 2 & 0xFF == 0xA5
    assert value >> 10 & ((1 << 38) - 1) == (1 << 38) - 2
    assert value >> 48 & 0xF == 0xC
    assert value >> 52 & 3 == 3
    assert value >> 54 & 0xFFF == 0xABC
    assert value >> 66 == 0x2A
    assert Request.unpack(value) == request


def test_response_and_back_invalidate_fields():
    response = Response(0x123, 2, True, 0xF, 2, 0x8001, True, False, True)
    value = response.pack()
    assert value == (0x123 | 2 << 12 | 1 << 14 | 0xF << 15 | 2 << 19
                     | 0x8001 << 21 | 1 << 37 | 1 << 39)
    assert Response.unpack(value) == response
    invalidate = BackInvalidate(0x3C, 0x2A, 0x0101, 9, 1)
    assert invalidate.pack() == 0x3C | 0x2A << 8 | 0x0101 << 46 | 9 << 62 | 1 << 66


# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

def test_plru_tree():
    assert plru_victim(0, 0xFFFF) == 0
    assert plru_touch(0, 0) == 0b000000010001011
    assert plru_victim(plru_touch(0, 0), 0xFFFF) == 8
    assert plru_victim(0, 0xFFFE) == 1
    assert plru_victim(0, 0xFF00) == 8
    assert plru_victim(0, 0) is None
    tree = 0
    for way in range(WAYS):
        tree = plru_touch(tree, way)
    assert plru_victim(tree, 0xFFFF) == 0


def test_victim_lowest_invalid_first():
    model = SnoopFilter()
    fill_set(model, 7, 16)
    assert release(model, 7, line_tag(7, 5), 0).hit
    assert release(model, 7, line_tag(7, 2), 0).hit
    response, sent = allocate(model, 7, line_tag(7, 20))
    assert (response.hit, response.way, sent) == (False, 2, [])
    response, sent = allocate(model, 7, line_tag(7, 21))
    assert (response.way, sent) == (5, [])


def test_seventeenth_allocate_evicts_plru_way():
    model = SnoopFilter()
    fill_set(model, 40, 16, cluster=3)
    response, sent = allocate(model, 40, line_tag(40, 16), cluster=4)
    assert not response.hit
    assert response.way == 0
    assert sent == [BackInvalidate(40, line_tag(40, 0), 1 << 3, 0, 0)]
    assert register(model, "LINK_STATUS") == 7 | 15 << 16
    assert model.entry(40, 0) == Entry(line_tag(40, 16), 1, 1 << 4)

    # next victim is the other half of the tree
    response, sent = allocate(model, 40, line_tag(40, 17))
    assert response.way == 8
    assert sent[0].tag == line_tag(40, 8)


def prepare_steering(model, set_index):
    fill_set(model, set_index, 16)
    response, _ = allocate(model, set_index, line_tag(set_index, 16))
    assert response.way == 0


def retire_ways(model, ways, walk=True):
    """Count one error in each way at set 255, then cross a threshold of 1."""
    model.write(OFFSET_OF["THRESHOLD"], 0)
    for way in ways:
        count_correctable(model, 255, way)
    model.write(OFFSET_OF["THRESHOLD"], 1)
    for way in ways:
        assert model.retiring >> way & 1
    if walk:
        walk_until_idle(model)
        for way in ways:
            assert model.retired >> way & 1


def block_ways(model, set_index, ways, blocking):
    if blocking == "uncorrectable":
        for way in ways:
            model.flip(set_index, way, 0b11 << 20)
    else:
        retire_ways(model, ways, walk=blocking == "retired")


@pytest.mark.parametrize("blocking", ["retiring", "retired", "uncorrectable"])
def test_victim_steers_past_blocked_way(blocking):
    model = SnoopFilter()
    prepare_steering(model, 12)
    block_ways(model, 12, [8], blocking)
    response, _ = allocate(model, 12, line_tag(12, 17))
    assert response.way == 9


@pytest.mark.parametrize("blocking", ["retiring", "retired", "uncorrectable"])
def test_victim_steers_past_blocked_pair(blocking):
    model = SnoopFilter()
    prepare_steering(model, 12)
    block_ways(model, 12, [8, 9], blocking)
    response, _ = allocate(model, 12, line_tag(12, 17))
    assert response.way == 10


# -----------------------------------------------------------------------------
# Requests
# -----------------------------------------------------------------------------

def test_allocate_hit_adds_cluster_and_state():
    model = SnoopFilter()
    response, _ = allocate(model, 3, 0x55, cluster=1, state=0)
    assert (response.hit, response.way, response.state, response.presence) == (False, 0, 0, 0)
    assert model.entry(3, 0).state == 1
    response, _ = allocate(model, 3, 0x55, cluster=6, state=2)
    assert (response.hit, response.way, response.state, response.presence) == (True, 0, 1, 1 << 1)
    response = lookup(model, 3, 0x55)
    assert (response.hit, response.state, response.presence) == (True, 2, 1 << 1 | 1 << 6)


def test_release_to_empty_invalidates():
    model = SnoopFilter()
    allocate(model, 9, 0x77, cluster=2)
    allocate(model, 9, 0x77, cluster=5)
    tree = model.trees[9]

    response = release(model, 9, 0x77, 2)
    assert (response.hit, response.presence) == (True, 1 << 2 | 1 << 5)
    assert model.entry(9, 0) == Entry(0x77, 1, 1 << 5)
    response = release(model, 9, 0x77, 5)
    assert (response.hit, response.presence) == (True, 1 << 5)
    assert not model.entry(9, 0).valid
    assert model.trees[9] == tree

    assert not lookup(model, 9, 0x77).hit
    response = release(model, 9, 0x77, 5)
    assert (response.hit, response.way, response.presence) == (False, 0, 0)


def test_reserved_opcode_is_a_lookup():
    model = SnoopFilter()
    allocate(model, 1, 0x10)
    allocate(model, 1, 0x11)
    tree = model.trees[1]
    response, sent = model.request(Request(RESERVED, 1, 0x10, 7, 3, 0x5A5))
    assert (response.opcode, response.hit, response.way, response.txn_id) == (RESERVED, True, 0, 0x5A5)
    assert sent == []
    assert model.entry(1, 0) == Entry(0x10, 1, 1)
    assert model.trees[1] == plru_touch(tree, 0)


def test_allocate_waits_for_credit():
    model = SnoopFilter()
    fill_set(model, 2, 16)
    sent = []
    for number in range(16, 24):
        sent += allocate(model, 2, line_tag(2, number))[1]
    assert len(sent) == 8
    request = Request(ALLOCATE, 2, line_tag(2, 30))
    assert not model.can_issue(request)
    assert model.can_issue(Request(LOOKUP, 2, line_tag(2, 30)))
    model.credit()
    assert model.can_issue(request)


# -----------------------------------------------------------------------------
# Tracker and link
# -----------------------------------------------------------------------------

def test_pending_or_rule_victim_path():
    model = SnoopFilter()
    line = line_tag(20, 0)
    allocate(model, 20, line, cluster=1)
    for number in range(1, 16):
        allocate(model, 20, line_tag(20, number))
    response, sent = allocate(model, 20, line_tag(20, 16))
    assert sent[0].tag == line and sent[0].presence == 1 << 1

    response, evicted = allocate(model, 20, line, cluster=2)
    assert not response.hit and response.pending
    assert response.presence == 1 << 1
    response = lookup(model, 20, line)
    assert response.hit and response.way == 8 and response.pending
    assert response.presence == 1 << 1 | 1 << 2

    give_back(model, sent)
    response = lookup(model, 20, line)
    assert not response.pending and response.presence == 1 << 2


def test_pending_or_rule_walk_path():
    model = SnoopFilter()
    line = 0x3456
    for way in range(5):
        allocate(model, 0, line_tag(0, way))
    allocate(model, 0, line, cluster=1)
    retire_ways(model, [5], walk=False)
    sent = model.walk_step()
    assert sent == [BackInvalidate(0, line, 1 << 1, 0, 1)]

    response, _ = allocate(model, 0, line, cluster=2)
    assert not response.hit and response.way == 6 and response.pending
    response = lookup(model, 0, line)
    assert (response.hit, response.way, response.pending) == (True, 6, True)
    assert response.presence == 1 << 1 | 1 << 2


def test_two_invalidates_of_one_line():
    model = SnoopFilter()
    line = line_tag(30, 0)
    allocate(model, 30, line, cluster=1)
    for number in range(1, 16):
        allocate(model, 30, line_tag(30, number))
    first = allocate(model, 30, line_tag(30, 16))[1]
    give_back(model, allocate(model, 30, line, cluster=2)[1])

    # evict the line again, returning every other invalidate
    second = []
    number = 17
    while not second:
        for invalidate in allocate(model, 30, line_tag(30, number))[1]:
            if invalidate.tag == line:
                second.append(invalidate)
            else:
                give_back(model, [invalidate])
        number += 1
    assert [item.presence for item in first + second] == [1 << 1, 1 << 2]
    response = lookup(model, 30, line)
    assert (response.hit, response.pending, response.presence) == (False, True, 1 << 1 | 1 << 2)

    model.complete(first[0].tracker)
    response = lookup(model, 30, line)
    assert response.pending and response.presence == 1 << 2
    model.complete(second[0].tracker)
    assert not lookup(model, 30, line).pending


def test_credits_and_stray_returns():
    model = SnoopFilter()
    model.credit()
    assert model.credits == 8
    assert register(model, "LINK_LOG") == 1 << 9
    model.complete(5)
    assert register(model, "LINK_LOG") == 1 << 9 | 1 << 8 | 5
    model.write(OFFSET_OF["LINK_LOG"], 1 << 9)
    assert register(model, "LINK_LOG") == 1 << 8 | 5
    model.write(OFFSET_OF["LINK_LOG"], 1 << 8)
    assert register(model, "LINK_LOG") & 0x300 == 0


# -----------------------------------------------------------------------------
# Errors
# -----------------------------------------------------------------------------

def test_poison_and_error_flag():
    model = SnoopFilter()
    line = 0xBEEF
    allocate(model, 9, line, cluster=3)
    model.flip(9, 0, 1 << 2 | 1 << 44)

    response = lookup(model, 9, line)
    assert not response.hit and response.error
    assert response.presence == ALL_CLUSTERS
    assert register(model, "POISON0") == 1 << 9
    assert register(model, "ERR_LOG") == 1 << 31 | 1 << 12 | 0 << 8 | 9
    assert register(model, "UE_COUNT") == 1
    assert model.buckets[0] == 8

    # uncorrectable entry is never a victim
    for number in range(15):
        response, _ = allocate(model, 9, line_tag(9, number))
        assert response.way == number + 1 and response.error
    response, sent = allocate(model, 9, line_tag(9, 15))
    assert response.way != 0 and sent

    # repair, then retirement, keep the line covered
    assert model.scrub() == "invalidated"
    assert model.read_codeword(9, 0) == 0
    assert lookup(model, 9, line).error
    model.write(OFFSET_OF["THRESHOLD"], 8)
    walk_until_idle(model)
    assert model.retired == 1
    response = lookup(model, 9, line)
    assert response.error and response.presence == ALL_CLUSTERS

    model.write(OFFSET_OF["POISON0"], 1 << 9)
    response = lookup(model, 9, line)
    assert not response.error and not response.hit

    # retired ways are not decoded for errors
    model.flip(100, 0, 0b11)
    assert not lookup(model, 100, line).error
    assert register(model, "POISON3") == 0


def test_allocate_with_no_candidate_fails():
    model = SnoopFilter()
    model.flip(77, 4, 0b11)
    model.write(OFFSET_OF["THRESHOLD"], 0)
    for way in range(WAYS):
        if way != 4:
            model.flip(77, way, 0b11)
    response, sent = allocate(model, 77, 0x99, cluster=1)
    assert response.alloc_failed and response.error
    assert (response.hit, response.way, response.presence) == (False, 0, ALL_CLUSTERS)
    assert sent == []
    assert register(model, "ALLOC_FAIL") == 1
    assert register(model, "POISON2") == 1 << (77 - 64)


def test_scrub_counts_once():
    model = SnoopFilter()
    allocate(model, 3, 0x42, cluster=1)
    model.flip(3, 0, 1 << 5)
    for _ in range(10):
        response = lookup(model, 3, 0x42)
        assert response.hit and response.presence == 1 << 1
    assert model.buckets[0] == 1
    assert register(model, "CE_COUNT") == 1
    assert register(model, "ERR_LOG") == 1 << 31 | 3

    # busy register: another error is neither counted nor scrubbed
    model.flip(3, 2, 1 << 7)
    lookup(model, 3, 0x42)
    assert model.buckets[2] == 0

    assert model.scrub() == "corrected"
    assert decode(model.read_codeword(3, 0)).outcome is Outcome.CLEAN
    for _ in range(10):
        lookup(model, 3, 0x42)
    assert model.buckets[0] == 1
    assert model.buckets[2] == 1
    assert register(model, "ERR_LOG") == 1 << 31 | 1 << 30 | 3


def test_stuck_bit_keeps_counting():
    model = SnoopFilter()
    allocate(model, 4, 0x42, cluster=1)
    model.stick(4, 0, 1 << 20)
    for count in range(1, 6):
        assert lookup(model, 4, 0x42).hit
        assert model.buckets[0] == count
        assert model.scrub() == "corrected"
    assert register(model, "CE_COUNT") == 5


def test_bucket_weights_saturation_and_drain():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    model.stick(6, 1, 0b11)
    for _ in range(40):
        lookup(model, 6, 0)
        model.scrub()
    assert model.buckets[1] == 255
    assert register(model, "UE_COUNT") == 40
    assert register(model, "BUCKET0") == 255 << 8

    model.tick(0xFFF)
    assert model.buckets[1] == 255
    model.tick(1)
    assert model.buckets[1] == 254
    model.write(OFFSET_OF["DRAIN_INTERVAL"], 0)
    model.tick(100000)
    assert model.buckets[1] == 254
    model.write(OFFSET_OF["DRAIN_INTERVAL"], 10)
    model.tick(25)
    assert model.buckets[1] == 252


# -----------------------------------------------------------------------------
# Retirement
# -----------------------------------------------------------------------------

def test_two_ways_share_one_walk():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    count_correctable(model, 200, 3)
    count_correctable(model, 201, 9)
    for set_index in (0, 17, 255):
        fill_set(model, set_index, 10, cluster=set_index % 16)

    model.write(OFFSET_OF["THRESHOLD"], 1)
    assert register(model, "WAY_RETIRING") == 1 << 3 | 1 << 9
    assert register(model, "STATUS") == 0b11

    invalidates = []
    reads = 0
    while model.retiring:
        pointer = model.walk_pointer
        sent = model.walk_step()
        invalidates += sent
        give_back(model, sent)
        reads += 1
        assert model.walk_pointer == (pointer + 1) % SETS
    assert reads == SETS
    assert register(model, "WAY_RETIRED") == 1 << 3 | 1 << 9
    assert register(model, "STATUS") == 1
    assert [(item.set_index, item.tag, item.reason) for item in invalidates] == [
        (set_index, line_tag(set_index, way), 1)
        for set_index in (0, 17, 255) for way in (3, 9)]
    assert not lookup(model, 17, line_tag(17, 3)).hit
    assert lookup(model, 17, line_tag(17, 4)).hit


def test_way_joining_a_walk():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    count_correctable(model, 200, 2)
    count_correctable(model, 201, 2)
    count_correctable(model, 202, 11)
    allocate(model, 100, 0x700)
    allocate(model, 100, 0x701)
    model.write(OFFSET_OF["THRESHOLD"], 2)
    assert model.retiring == 1 << 2
    for _ in range(40):
        model.walk_step()

    # way 11 joins at set 40
    model.write(OFFSET_OF["THRESHOLD"], 1)
    assert model.retiring == 1 << 2 | 1 << 11
    reads = 0
    while model.retiring & (1 << 2):
        give_back(model, model.walk_step())
        reads += 1
    assert reads == SETS - 40
    assert model.retiring == 1 << 11
    assert model.can_hit(11, 39) and not model.can_hit(11, 40)
    while model.retiring:
        give_back(model, model.walk_step())
        reads += 1
    assert reads == SETS
    assert model.walk_pointer == 40


def test_walk_read_beyond_free_credits():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    count_correctable(model, 200, 1)
    count_correctable(model, 201, 6)
    for way in range(7):
        allocate(model, 0, line_tag(0, way))
    for number in range(7):
        model.credits -= 1
        model.tracker.fill(250, number, 1)
    model.write(OFFSET_OF["THRESHOLD"], 1)

    # one read of both ways, the second entry waits for a credit
    reads = record_walk_reads(model)
    sent = model.walk_step()
    assert [item.tag for item in sent] == [line_tag(0, 1)]
    assert model.walk_pointer == 0
    assert not model.can_hit(1, 0) and not model.can_hit(6, 0)
    assert model.walk_step() is None
    model.credit()
    sent = model.walk_step()
    assert [item.tag for item in sent] == [line_tag(0, 6)]
    assert model.walk_pointer == 1
    assert reads == [(0, 1 << 1 | 1 << 6)]


@pytest.mark.parametrize("count", [9, 15])
def test_many_ways_retiring_together(count):
    model = SnoopFilter()
    ways = list(range(count))
    full_sets = (0, 1, 100, 254, 255)
    for set_index in full_sets:
        fill_set(model, set_index, 16, cluster=set_index % 16)
    model.flip(100, 3, 0b11 << 30)
    retire_ways(model, ways, walk=False)
    assert model.retiring == (1 << count) - 1

    # credits come back at once, so only a set of more than 8 entries waits
    reads = record_walk_reads(model)
    invalidates = []
    steps = 0
    while model.retiring:
        pointer = model.walk_pointer
        sent = model.walk_step()
        assert sent is not None
        invalidates += sent
        give_back(model, sent)
        steps += 1
        if model.walk_pointer == pointer:
            assert len(sent) == 8
        assert steps <= 2 * SETS

    # one read a set, each entry back-invalidated once
    assert reads == [(set_index, (1 << count) - 1) for set_index in range(SETS)]
    assert model.walk_pointer == 0
    assert model.retired == (1 << count) - 1
    expected = [(set_index, line_tag(set_index, way), 1 << set_index % 16, 1)
                for set_index in full_sets for way in ways
                if (set_index, way) != (100, 3)]
    assert [(item.set_index, item.tag, item.presence, item.reason)
            for item in invalidates] == expected
    entries = Counter(item.set_index for item in invalidates)
    assert steps == SETS + sum(1 for number in entries.values() if number > 8)
    assert register(model, "POISON3") == 1 << (100 - 96)
    assert lookup(model, 100, line_tag(100, 3)).error
    response = lookup(model, 254, line_tag(254, 0))
    assert not response.hit and not response.pending
    assert lookup(model, 254, line_tag(254, count)).hit


def test_walked_entries_wait_for_credits():
    model = SnoopFilter()
    fill_set(model, 0, 6, cluster=2)
    held = use_all_credits(model, 7)
    retire_ways(model, [2, 5], walk=False)

    # an error of set 0 waits in the scrub register
    model.write(OFFSET_OF["THRESHOLD"], 0)
    model.flip(0, 0, 1 << 9)
    lookup(model, 0, 0)
    assert model.scrub_entry == (0, 0)

    # the read takes both ways, and both entries wait
    assert model.walk_step() == []
    assert model.walk_pointer == 0
    assert not model.can_hit(2, 0) and not model.can_hit(5, 0) and model.can_hit(0, 0)
    assert model.walk_step() is None
    assert not model.can_issue(Request(LOOKUP, 0, line_tag(0, 2)))
    with pytest.raises(IssueBlocked):
        lookup(model, 0, line_tag(0, 2))
    assert model.scrub() is None
    assert model.can_issue(Request(LOOKUP, 1, 0x5))
    assert model.can_issue(Request(RELEASE, 7, line_tag(7, 20), 0))

    # walked entries take freed credits before any allocate
    give_back(model, held[:1])
    assert not model.can_issue(Request(ALLOCATE, 1, 0x5))
    sent = model.walk_step()
    assert sent == [BackInvalidate(0, line_tag(0, 2), 1 << 2, 0, 1)]
    assert model.walk_pointer == 0
    assert model.walk_step() is None

    give_back(model, held[1:3])
    sent = model.walk_step()
    assert sent == [BackInvalidate(0, line_tag(0, 5), 1 << 2, 1, 1)]
    assert model.walk_pointer == 1
    assert model.scrub() == "corrected"
    response = lookup(model, 0, line_tag(0, 2))
    assert (response.hit, response.pending, response.presence) == (False, True, 1 << 2)
    assert lookup(model, 0, line_tag(0, 4)).hit
    assert model.can_issue(Request(ALLOCATE, 1, 0x5))


def test_way_accepted_after_the_read_joins_at_the_next_set():
    model = SnoopFilter()
    fill_set(model, 0, 10)
    fill_set(model, 1, 10)
    model.write(OFFSET_OF["THRESHOLD"], 0)
    count_correctable(model, 200, 2)
    count_correctable(model, 201, 9)
    count_correctable(model, 202, 9)
    held = use_all_credits(model, 7)
    model.write(OFFSET_OF["THRESHOLD"], 2)
    assert model.retiring == 1 << 9

    # way 9 walks set 0, and way 2 crosses while the set is held
    reads = record_walk_reads(model)
    assert model.walk_step() == []
    model.write(OFFSET_OF["THRESHOLD"], 1)
    assert model.retiring == 1 << 2 | 1 << 9
    give_back(model, held)
    sent = model.walk_step()
    assert [item.tag for item in sent] == [line_tag(0, 9)]
    assert model.walk_pointer == 1
    assert model.can_hit(2, 0) and not model.can_hit(9, 0)

    invalidates = []
    while model.retiring:
        sent = model.walk_step()
        invalidates += sent
        give_back(model, sent)
    assert reads == [(0, 1 << 9)] + [(set_index, 1 << 2 | 1 << 9) for set_index in range(1, SETS)] \
        + [(0, 1 << 2)]
    assert [(item.set_index, item.tag) for item in invalidates if item.set_index != 7] == [
        (1, line_tag(1, 2)), (1, line_tag(1, 9)), (0, line_tag(0, 2))]
    assert model.retired == 1 << 2 | 1 << 9
    assert model.walk_pointer == 1


def test_acceptance_keeps_one_way():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    for way in range(14):
        count_correctable(model, 100 + way, way)
    model.write(OFFSET_OF["THRESHOLD"], 1)
    assert model.retiring == (1 << 14) - 1
    walk_until_idle(model)
    assert model.retired == (1 << 14) - 1

    model.write(OFFSET_OF["THRESHOLD"], 0)
    count_correctable(model, 130, 14)
    count_correctable(model, 131, 15)
    model.write(OFFSET_OF["THRESHOLD"], 1)
    assert register(model, "WAY_RETIRING") == 1 << 14
    assert register(model, "RETIRE_REFUSED") == 1 << 15

    # way 15 is the last candidate; an uncorrectable entry blocks it
    model.flip(60, 15, 0b101)
    response, sent = allocate(model, 60, 0x99)
    assert response.alloc_failed and response.error and sent == []
    assert register(model, "ALLOC_FAIL") == 1

    model.write(OFFSET_OF["THRESHOLD"], 0)
    model.write(OFFSET_OF["RETIRE_REFUSED"], 1 << 15)
    assert register(model, "RETIRE_REFUSED") == 0


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

RESET_VALUES = {
    "ID": 0x53460100,
    "CONFIG": 0x10081018,
    "STATUS": 0x00000000,
    "THRESHOLD": 0x00000040,
    "DRAIN_INTERVAL": 0x00001000,
    "LINK_STATUS": 0x00100008,
}


def test_register_reset_values():
    model = SnoopFilter(initialize=False)
    for name, offset in OFFSET_OF.items():
        assert model.read(offset) == (OKAY, RESET_VALUES.get(name, 0)), name
    model.initialize()
    assert register(model, "STATUS") == 1
    assert SnoopFilter(queue_depth=24).read(OFFSET_OF["CONFIG"]) == (OKAY, 0x10081018)


def test_register_access_types():
    model = SnoopFilter()
    assert model.write(OFFSET_OF["THRESHOLD"], 0xFFFFFF23) == OKAY
    assert register(model, "THRESHOLD") == 0x23
    model.write(OFFSET_OF["THRESHOLD"], 0x77, strobe=0b1110)
    assert register(model, "THRESHOLD") == 0x23
    model.write(OFFSET_OF["DRAIN_INTERVAL"], 0xFFFFFFFF, strobe=0b0100)
    assert register(model, "DRAIN_INTERVAL") == 0xFF1000
    assert model.write(OFFSET_OF["ID"], 0) == OKAY
    assert register(model, "ID") == 0x53460100
    assert model.write(OFFSET_OF["UE_CAPTURE"], 0xFFFFFFFF) == OKAY
    assert register(model, "UE_CAPTURE") == 0

    for address in (0x001, 0x00E, 0x083):
        assert model.read(address) == (SLVERR, 0)
        assert model.write(address, 0) == SLVERR
    for address in (0x04C, 0x07C, 0x0A0, 0xFFC):
        assert model.read(address) == (DECERR, 0)
        assert model.write(address, 0) == DECERR


def test_write_one_to_clear():
    model = SnoopFilter()
    model.write(OFFSET_OF["THRESHOLD"], 0)
    model.flip(35, 1, 0b11)
    model.flip(36, 2, 0b11)
    lookup(model, 35, 0)
    model.scrub()
    lookup(model, 36, 0)
    model.scrub()
    model.flip(70, 0, 0b11)
    lookup(model, 70, 0)
    assert register(model, "POISON1") == 1 << 3 | 1 << 4
    model.write(OFFSET_OF["POISON1"], 1 << 3 | 1 << 20)
    assert register(model, "POISON1") == 1 << 4
    model.write(OFFSET_OF["POISON1"], 1 << 4, strobe=0b1110)
    assert register(model, "POISON1") == 1 << 4
    assert register(model, "POISON2") == 1 << 6

    log = 1 << 31 | 1 << 30 | 1 << 12 | 1 << 8 | 35
    assert register(model, "ERR_LOG") == log
    model.write(OFFSET_OF["ERR_LOG"], 1 << 30)
    assert register(model, "ERR_LOG") == log
    model.write(OFFSET_OF["ERR_LOG"], 1 << 31)
    assert register(model, "ERR_LOG") & (3 << 30) == 0

    # next counted error is captured again
    model.scrub()
    model.flip(71, 5, 1)
    lookup(model, 71, 0)
    assert register(model, "ERR_LOG") == 1 << 31 | 5 << 8 | 71


def test_core_reset():
    model = SnoopFilter()
    allocate(model, 5, 0x1)
    model.flip(5, 3, 0b11)
    lookup(model, 5, 0x1)
    model.reset()
    assert register(model, "STATUS") == 0
    assert register(model, "POISON0") == 0
    assert not model.can_issue(Request(LOOKUP, 5, 0x1))
    model.initialize()
    assert not lookup(model, 5, 0x1).hit


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

def test_trace_file_matches_generator():
    assert gen_trace.TRACE_PATH.exists()
    assert gen_trace.differences(gen_trace.TRACE_PATH) == []


def test_trace_comparison_fails_on_corrupted_copy(tmp_path):
    lines = gen_trace.TRACE_PATH.read_text().splitlines()
    changed = list(lines)
    digit = "0" if changed[99][20] != "0" else "1"
    changed[99] = changed[99][:20] + digit + changed[99][21:]
    corrupted = tmp_path / "corrupted.hex"
    corrupted.write_text("\n".join(changed) + "\n")
    assert gen_trace.differences(corrupted) == [100]

    shortened = tmp_path / "shortened.hex"
    shortened.write_text("\n".join(lines[:-1]) + "\n")
    assert gen_trace.differences(shortened) == [len(lines)]

    copied = tmp_path / "copied.hex"
    shutil.copy(gen_trace.TRACE_PATH, copied)
    assert gen_trace.differences(copied) == []


def test_trace_format():
    text = gen_trace.TRACE_PATH.read_text()
    assert text.endswith("\n")
    lines = text.splitlines()
    assert len(lines) == gen_trace.REQUEST_COUNT
    partial = ~(gen_trace.RESPONSE_PENDING_MASK | gen_trace.RESPONSE_PRESENCE_MASK) & ((1 << 40) - 1)
    opcodes = set()
    for line in lines:
        assert len(line) == 38
        value = int(line, 16)
        request = Request.unpack(value >> 80)
        response = Response.unpack(value >> 40 & ((1 << 40) - 1))
        mask = value & ((1 << 40) - 1)
        assert response.txn_id == request.txn_id
        assert response.opcode == request.opcode
        assert mask in ((1 << 40) - 1, partial)
        assert not response.error and not response.alloc_failed
        opcodes.add(request.opcode)
    assert opcodes == {LOOKUP, ALLOCATE, RELEASE, RESERVED}
