# =============================================================================
# test_model_eco.py   Reference model checks of the late change
# =============================================================================

from manaus_sf_model import (
    ALLOCATE, LOOKUP, OFFSET_OF, OKAY, SETS, WAYS, Request, SnoopFilter,
)

UE_VALID = 1 << 31
UE_OVERFLOW = 1 << 30


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def lookup(model, set_index, tag=0):
    return model.request(Request(LOOKUP, set_index, tag))[0]


def allocate(model, set_index, tag, cluster=0):
    return model.request(Request(ALLOCATE, set_index, tag, cluster, 1))


def register(model, name):
    resp, data = model.read(OFFSET_OF[name])
    assert resp == OKAY
    return data


def write(model, name, data):
    assert model.write(OFFSET_OF[name], data) == OKAY


def capture(set_index, way, overflow=False):
    return UE_VALID | (UE_OVERFLOW if overflow else 0) | (way << 8) | set_index


def double_error(model, set_index, way, stuck=False):
    if stuck:
        model.stick(set_index, way, 0b11 << 20)
    else:
        model.flip(set_index, way, 0b11 << 20)


def single_error(model, set_index, way, stuck=False):
    if stuck:
        model.stick(set_index, way, 1 << 7)
    else:
        model.flip(set_index, way, 1 << 7)


def walk_to_end(model, limit=8 * SETS):
    steps = 0
    while model.retiring:
        sent = model.walk_step()
        for invalidate in sent or []:
            model.credit()
            model.complete(invalidate.tracker)
        steps += 1
        assert steps <= limit


def retire_by_trigger(model, ways, first_set=200):
    for number, way in enumerate(ways):
        double_error(model, first_set + number, way)
        lookup(model, first_set + number)
        model.scrub()
    walk_to_end(model)
    write(model, "UE_CAPTURE", UE_VALID | UE_OVERFLOW)
    write(model, "RETIRE_REFUSED", 0xFFFF)


# -----------------------------------------------------------------------------
# Closed design
# -----------------------------------------------------------------------------

def test_closed_design_has_no_trigger():
    model = SnoopFilter()
    write(model, "THRESHOLD", 0)
    double_error(model, 0x21, 3)
    assert lookup(model, 0x21).error
    assert model.retiring == 0
    assert register(model, "UE_CAPTURE") == 0
    write(model, "UE_CAPTURE", 0xFFFFFFFF)
    assert register(model, "UE_CAPTURE") == 0
    assert register(model, "UE_COUNT") == 1


# -----------------------------------------------------------------------------
# Trigger and retirement
# -----------------------------------------------------------------------------

def test_uncorrectable_error_retires_at_once():
    model = SnoopFilter(late_change=True)
    assert register(model, "THRESHOLD") == 0x40
    double_error(model, 0x21, 3)
    response = lookup(model, 0x21)
    assert response.error
    assert register(model, "WAY_RETIRING") == 1 << 3
    assert register(model, "UE_CAPTURE") == capture(0x21, 3)
    assert register(model, "UE_COUNT") == 1
    assert register(model, "BUCKET0") >> 24 == 8
    assert register(model, "ERR_LOG") == UE_VALID | (1 << 12) | (3 << 8) | 0x21

    # ways 0 to 2 hold lines, so the next allocate would take way 3
    for number in range(3):
        allocate(model, 0x30, 0x100 + number)
    response, _ = allocate(model, 0x30, 0x200)
    assert response.way == 4


def test_threshold_zero_stops_only_bucket_retirement():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    for set_index in range(10, 14):
        single_error(model, set_index, 1)
        lookup(model, set_index)
        model.scrub()
    assert register(model, "BUCKET0") >> 8 & 0xFF == 4
    assert model.retiring == 0
    double_error(model, 14, 2)
    lookup(model, 14)
    assert model.retiring == 1 << 2
    assert register(model, "UE_CAPTURE") == capture(14, 2)


def test_trigger_beside_stuck_correctable_error():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    single_error(model, 0x21, 2, stuck=True)
    double_error(model, 0x21, 5, stuck=True)
    for _ in range(3):
        assert lookup(model, 0x21).error
        assert model.scrub_entry == (0x21, 2)
        assert model.scrub() == "corrected"
    assert model.retiring == 1 << 5
    assert register(model, "UE_CAPTURE") == capture(0x21, 5)
    assert register(model, "UE_COUNT") == 0
    assert register(model, "CE_COUNT") == 3


def test_trigger_while_scrub_register_busy():
    model = SnoopFilter(late_change=True)
    single_error(model, 10, 1)
    double_error(model, 11, 4)
    lookup(model, 10)
    lookup(model, 11)
    assert model.scrub_entry == (10, 1)
    assert model.retiring == 1 << 4
    assert register(model, "UE_CAPTURE") == capture(11, 4)
    assert register(model, "UE_COUNT") == 0
    assert register(model, "BUCKET1") & 0xFF == 0


def test_trigger_by_the_scrub_read():
    model = SnoopFilter(late_change=True)
    model.flip(12, 6, 1 << 9)
    lookup(model, 12)
    assert model.scrub_entry == (12, 6)
    model.flip(12, 6, 1 << 30)
    assert model.retiring == 0
    assert model.scrub() == "invalidated"
    assert model.retiring == 1 << 6
    assert register(model, "UE_CAPTURE") == capture(12, 6)
    assert register(model, "UE_COUNT") == 0
    assert register(model, "CE_COUNT") == 1
    assert model.poison >> 12 & 1


def test_retiring_and_retired_ways_trigger_nothing():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    double_error(model, 40, 7, stuck=True)
    lookup(model, 40)
    model.scrub()
    assert model.retiring == 1 << 7
    for _ in range(4):
        lookup(model, 40)
        model.scrub()
    assert register(model, "UE_CAPTURE") == capture(40, 7)
    assert register(model, "UE_COUNT") == 5
    walk_to_end(model)
    model.scrub()
    assert model.retired == 1 << 7
    count = register(model, "UE_COUNT")
    lookup(model, 40)
    assert model.scrub_entry is None
    assert register(model, "UE_COUNT") == count
    assert register(model, "UE_CAPTURE") == capture(40, 7)


def test_several_ways_in_one_read():
    model = SnoopFilter(late_change=True)
    double_error(model, 50, 9)
    double_error(model, 50, 4)
    lookup(model, 50)
    assert model.retiring == (1 << 9) | (1 << 4)
    assert register(model, "UE_CAPTURE") == capture(50, 4)


def test_last_way_in_service_refused():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    retire_by_trigger(model, range(15))
    assert model.retired == 0x7FFF
    assert register(model, "UE_CAPTURE") & (UE_VALID | UE_OVERFLOW) == 0

    double_error(model, 60, 15, stuck=True)
    lookup(model, 60)
    assert model.retiring == 0
    assert register(model, "RETIRE_REFUSED") == 1 << 15
    assert register(model, "UE_CAPTURE") == capture(60, 15)
    write(model, "RETIRE_REFUSED", 1 << 15)
    assert register(model, "RETIRE_REFUSED") == 0

    # The scrub's own read is a second trigger, refused again
    model.scrub()
    assert register(model, "RETIRE_REFUSED") == 1 << 15
    assert register(model, "UE_CAPTURE") == capture(60, 15, overflow=True)
    assert model.in_service() == 1 << 15


def test_trigger_meets_refused_crossing():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    retire_by_trigger(model, range(14))
    for way, set_index in ((14, 70), (15, 71)):
        single_error(model, set_index, way)
        lookup(model, set_index)
        model.scrub()
    write(model, "THRESHOLD", 1)
    assert model.retiring == 1 << 14
    assert register(model, "RETIRE_REFUSED") == 1 << 15

    double_error(model, 72, 15)
    lookup(model, 72)
    assert model.retiring == 1 << 14
    assert register(model, "RETIRE_REFUSED") == 1 << 15
    assert register(model, "UE_CAPTURE") == capture(72, 15)


def test_trigger_ahead_of_the_same_reads_crossing():
    # Ways 2 and 5 stay in service. The read finds a UE in way 5 and a CE in
    # way 2 that brings its bucket to the threshold: the trigger is taken
    # first, and the crossing is then refused for the last way in service.
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    retire_by_trigger(model, [way for way in range(WAYS) if way not in (2, 5)])
    single_error(model, 80, 2)
    lookup(model, 80)
    model.scrub()
    write(model, "THRESHOLD", 2)
    single_error(model, 81, 2)
    double_error(model, 81, 5)
    lookup(model, 81)
    assert model.retiring == 1 << 5
    assert register(model, "RETIRE_REFUSED") == 1 << 2


def test_trigger_joins_the_walk_at_the_next_set():
    model = SnoopFilter(late_change=True)
    write(model, "THRESHOLD", 0)
    for way, set_index in ((0, 5), (1, 6)):
        single_error(model, set_index, way)
        lookup(model, set_index)
        model.scrub()
    write(model, "THRESHOLD", 1)
    write(model, "THRESHOLD", 0)
    assert model.retiring == 0b11
    for _ in range(40):
        model.walk_step()
    pointer = model.walk_pointer
    double_error(model, 200, 3)
    lookup(model, 200)
    assert model.retiring == 0b1011
    assert model.start_set[3] is None
    model.walk_step()
    assert model.start_set[3] == pointer
    walk_to_end(model)
    assert model.retired == 0b1011
    assert model.walk_pointer == pointer


# -----------------------------------------------------------------------------
# UE_CAPTURE
# -----------------------------------------------------------------------------

def test_capture_clear_rules():
    model = SnoopFilter(late_change=True)
    retire_by_trigger(model, range(15))

    # Bits 31 and 30 are cleared one at a time; set and way stay
    double_error(model, 0x21, 15)
    lookup(model, 0x21)
    double_error(model, 0x22, 15)
    lookup(model, 0x22)
    assert register(model, "UE_CAPTURE") == capture(0x21, 15, overflow=True)
    write(model, "UE_CAPTURE", 0x7FFFFFFF)
    assert register(model, "UE_CAPTURE") == capture(0x21, 15)
    write(model, "UE_CAPTURE", UE_VALID)
    assert register(model, "UE_CAPTURE") == (15 << 8) | 0x21

    # A trigger after the clear loads the new location
    double_error(model, 0x23, 15)
    lookup(model, 0x23)
    assert register(model, "UE_CAPTURE") == capture(0x23, 15)

    # Read, then a second trigger, then a clear of bit 31 alone: the
    # overflow bit keeps the trace of the second error
    assert register(model, "UE_CAPTURE") == capture(0x23, 15)
    double_error(model, 0x24, 15)
    lookup(model, 0x24)
    write(model, "UE_CAPTURE", UE_VALID)
    assert register(model, "UE_CAPTURE") == UE_OVERFLOW | (15 << 8) | 0x23

    # With bit 30 left set, the next trigger loads and keeps it
    double_error(model, 0x25, 15)
    lookup(model, 0x25)
    assert register(model, "UE_CAPTURE") == capture(0x25, 15, overflow=True)

    # Byte lanes without strobe are not written
    assert model.write(OFFSET_OF["UE_CAPTURE"], 0xC0000000, strobe=0x7) == OKAY
    assert register(model, "UE_CAPTURE") == capture(0x25, 15, overflow=True)


def test_capture_core_reset():
    model = SnoopFilter(late_change=True)
    double_error(model, 0x33, 8)
    lookup(model, 0x33)
    assert register(model, "UE_CAPTURE") == capture(0x33, 8)
    model.reset()
    model.initialize()
    assert register(model, "UE_CAPTURE") == 0
    assert model.retiring == 0
    double_error(model, 0x34, 8)
    lookup(model, 0x34)
    assert register(model, "UE_CAPTURE") == capture(0x34, 8)
