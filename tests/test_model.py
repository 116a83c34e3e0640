import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rsch_model import (  # noqa: E402
    ADMIT, COMPLETE, COUNTER_DROPPED, COUNTER_INITIALIZED, COUNTER_UNDERFLOW, CREDIT, ERROR_ADDRESS,
    ERROR_BUSY, ERROR_NOT_READY, ERROR_RANGE, NODE_FLOW_TABLE, NODE_NONE, NODE_SENSOR, NODE_SLICE0, NODE_TOP,
    RING_ERROR, RING_READ, RING_RESPONSE, RING_WRITE, SLICE_COUNTERS, SLICE_LIMIT, SLICE_OCCUPANCY,
    SLICE_SEQUENCE, SLICE_WINDOW_HIGH, SLICE_WINDOW_LOW, TOP_DEFAULT_QUEUE, TOP_FLOW_MISS_COUNT,
    TOP_STATUS, Completion, Dispatch, Flit, Release, RingWord, Scheduler, Slice, flow_location,
    pack_cmp, pack_dsp, pack_flit, pack_flow_entry, pack_rel, pack_ring, unpack_cmp, unpack_dsp,
    unpack_flit, unpack_rel, unpack_ring)


# HELPERS

def event(queue, tag):
    return tag << 12 | queue


def scheduler_for(*queues):
    # flow q maps to queue q for the queues of the case
    scheduler = Scheduler()
    for address in sorted({queue >> 1 for queue in queues}):
        pair = pack_flow_entry(1, address << 1 | 1) << 16 | pack_flow_entry(1, address << 1)
        assert scheduler.ring_write(NODE_FLOW_TABLE, address, pair) == (RING_RESPONSE, pair)
    return scheduler


def set_limit(scheduler, queue, limit):
    return scheduler.ring_write(NODE_SLICE0 + (queue >> 8), SLICE_LIMIT << 8 | queue & 0xFF, limit)


def read_register(scheduler, register, queue):
    kind, data = scheduler.ring_read(NODE_SLICE0 + (queue >> 8), register << 8 | queue & 0xFF)
    assert kind == RING_RESPONSE
    return data


def read_counter(scheduler, slice_index, select):
    kind, data = scheduler.ring_read(NODE_SLICE0 + slice_index, SLICE_COUNTERS << 8 | select)
    assert kind == RING_RESPONSE
    return data


def raises(exception, function, *arguments):
    try:
        function(*arguments)
    except exception:
        return True
    return False


# FORMATS

def test_port_words():
    assert pack_cmp(Completion(0x305, 60, 17)) == 0x182F91
    assert unpack_cmp(1 << 47 | 0x182F91) == Completion(0x305, 60, 17)

    dispatch = Dispatch(0x1122334455667788, 0x2A5, 37)
    assert pack_dsp(dispatch) == 0x1122334455667788A965
    assert unpack_dsp(0x1122334455667788A965) == dispatch

    assert pack_rel(Release(0x305, 60, 8)) == 0x60BE08
    assert pack_rel(Release(0x3FF, 63, 64)) == 0x7FFFC0
    assert unpack_rel(0x7FFFC0) == Release(0x3FF, 63, 64)
    assert raises(ValueError, unpack_rel, 1 << 23 | 0x60BE08)
    assert raises(ValueError, pack_rel, Release(5, 0, 0))
    assert raises(ValueError, pack_rel, Release(5, 0, 65))


def test_flits_and_ring_words():
    admit = Flit(ADMIT, 2, 0xA5, descriptor=0x1122334455667788)
    complete = Flit(COMPLETE, 1, 0x05, sequence=60, core=17)
    credit = Flit(CREDIT, 3, 0x05, count=8)
    assert pack_flit(admit) == 0x20A51122334455667788
    assert pack_flit(complete) == 0x50000000000000002F91
    assert pack_flit(credit) == 0xB0000000000000000288
    for flit in (admit, complete, credit):
        assert unpack_flit(pack_flit(flit)) == flit
    assert raises(ValueError, unpack_flit, 0xB0000000000000000288 | 1 << 20)
    assert raises(ValueError, unpack_flit, 3 << 78)

    word = RingWord(RING_WRITE, 3, 0x005, 40)
    assert pack_ring(word) == 0x580500000028
    assert unpack_ring(0x580500000028) == word

    assert flow_location(4095) == (1, 255, 7)
    assert flow_location(0x80B) == (1, 1, 3)
    assert pack_flow_entry(1, 0x3FE, reserved=0x1F) == 0xFFFE


def test_memory_layout_of_queue_state():
    slice_ = Slice(0)
    assert slice_.config_write(SLICE_LIMIT, 5, 20) == (RING_RESPONSE, 20)
    slice_.admit(5, 0xA)
    slice_.admit(5, 0xB)
    slice_.complete(5, 1)
    assert slice_.head_next[2] == (2 << 16 | 0) << 32
    assert slice_.credit_table[2] == (2 << 6 | 20) << 32
    assert slice_.bitmap[0][5] == 0b10

    # queue 133: bitmap bank 1 row 5, row 66 half 1 elsewhere; limit 64 is kept as zero
    assert slice_.config_write(SLICE_LIMIT, 133, 64) == (RING_RESPONSE, 64)
    slice_.admit(133, 0xC)
    slice_.admit(133, 0xD)
    slice_.complete(133, 1)
    assert slice_.bitmap[1][5] == 0b10
    assert slice_.credit_table[66] == (2 << 6) << 32
    assert slice_.head_next[66] == (2 << 16) << 32


# BACK-TO-BACK OPERATIONS

def test_back_to_back_admits_on_one_queue():
    scheduler = scheduler_for(4, 5)
    for tag in range(4):
        assert scheduler.admit(event(5, tag)) == [Dispatch(event(5, tag), 5, tag)]

    assert scheduler.admit(event(5, 4)) == [Dispatch(event(5, 4), 5, 4)]
    assert scheduler.admit(event(5, 5)) == [Dispatch(event(5, 5), 5, 5)]
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 6 << 16
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 6

    # queue 4 shares the head/next and credit rows of queue 5
    assert scheduler.admit(event(4, 9)) == [Dispatch(event(4, 9), 4, 0)]
    assert read_register(scheduler, SLICE_SEQUENCE, 4) == 1 << 16
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 6 << 16
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 6


def test_back_to_back_completions_on_one_queue():
    scheduler = scheduler_for(4, 5)
    for tag in range(3):
        scheduler.admit(event(5, tag))
    scheduler.admit(event(4, 0))

    assert scheduler.complete(5, 1) == []
    assert scheduler.complete(5, 0) == [Release(5, 0, 2)]
    assert scheduler.complete(4, 0) == [Release(4, 0, 1)]
    assert scheduler.complete(5, 2) == [Release(5, 2, 1)]
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 3 << 16 | 3
    assert read_register(scheduler, SLICE_WINDOW_LOW, 5) == 0
    assert read_counter(scheduler, 0, COUNTER_DROPPED) == 0


def test_credit_then_admit_on_one_queue():
    scheduler = scheduler_for(5)
    assert set_limit(scheduler, 5, 2) == (RING_RESPONSE, 2)
    scheduler.admit(event(5, 0))
    scheduler.admit(event(5, 1))
    assert scheduler.admit(event(5, 2)) == []

    assert scheduler.complete(5, 0) == [Release(5, 0, 1)]
    assert scheduler.release_accepted(Release(5, 0, 1)) == [Dispatch(event(5, 2), 5, 2)]
    assert scheduler.admit(event(5, 3)) == []
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 1 << 8 | 2


# HOT QUEUE

def test_hot_queue_parks_and_keeps_its_order():
    scheduler = scheduler_for(7, 9, 300)
    set_limit(scheduler, 7, 4)
    dispatched = []
    for tag in range(11):
        dispatched += scheduler.admit(event(7, tag))
        dispatched += scheduler.admit(event(9, tag))
        dispatched += scheduler.admit(event(300, tag))

    # other queues, of the same slice or not, keep dispatching
    assert [d.sequence for d in dispatched if d.queue == 7] == [0, 1, 2, 3]
    assert [d.sequence for d in dispatched if d.queue == 9] == list(range(11))
    assert [d.sequence for d in dispatched if d.queue == 300] == list(range(11))
    assert read_register(scheduler, SLICE_OCCUPANCY, 7) == 7 << 8 | 4

    for sequence in (3, 2, 1):
        assert scheduler.complete(7, sequence) == []
    assert scheduler.complete(7, 0) == [Release(7, 0, 4)]
    restarted = scheduler.release_accepted(Release(7, 0, 4))
    assert restarted == [Dispatch(event(7, tag), 7, tag) for tag in range(4, 8)]
    assert read_register(scheduler, SLICE_OCCUPANCY, 7) == 3 << 8 | 4


def test_full_parking_buffer_stalls_the_slice_admits():
    scheduler = scheduler_for(7, 9)
    set_limit(scheduler, 7, 1)
    assert scheduler.admit(event(7, 0)) == [Dispatch(event(7, 0), 7, 0)]
    for tag in range(1, 9):
        assert scheduler.admit(event(7, tag)) == []
    assert read_register(scheduler, SLICE_OCCUPANCY, 7) == 8 << 8 | 1

    # no parking entry is free, so every ADMIT of the slice waits
    assert scheduler.admit(event(7, 9)) == []
    assert scheduler.admit(event(9, 0)) == []
    assert scheduler.waiting_admits == 2

    # one reissue frees one entry, which the waiting event of queue 7 takes again
    assert scheduler.complete(7, 0) == [Release(7, 0, 1)]
    assert scheduler.release_accepted(Release(7, 0, 1)) == [Dispatch(event(7, 1), 7, 1)]
    assert scheduler.waiting_admits == 1
    assert read_register(scheduler, SLICE_OCCUPANCY, 7) == 8 << 8 | 1

    # raising the limit restarts the queue and then the waiting event of queue 9
    count_before = len(scheduler.dispatches)
    assert set_limit(scheduler, 7, 64) == (RING_RESPONSE, 64)
    expected = [Dispatch(event(7, tag), 7, tag) for tag in range(2, 10)] + [Dispatch(event(9, 0), 9, 0)]
    assert scheduler.dispatches[count_before:] == expected
    assert scheduler.waiting_admits == 0
    assert read_register(scheduler, SLICE_OCCUPANCY, 7) == 9


# STRAY COMPLETIONS AND CREDITS

def test_stray_duplicate_and_released_completions_are_dropped():
    scheduler = scheduler_for(5)
    for tag in range(12):
        scheduler.admit(event(5, tag))
    for sequence in range(12):
        runs = scheduler.complete(5, sequence)
        assert runs == [Release(5, sequence, 1)]
        scheduler.release_accepted(runs[0])
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 12 << 16 | 12

    # never admitted, then already released
    assert scheduler.complete(5, 12) == []
    assert scheduler.complete(5, 11) == []

    # duplicate
    scheduler.admit(event(5, 12))
    scheduler.admit(event(5, 13))
    assert scheduler.complete(5, 13) == []
    assert scheduler.complete(5, 13) == []

    assert read_counter(scheduler, 0, COUNTER_DROPPED) == 3
    assert read_register(scheduler, SLICE_WINDOW_LOW, 5) == 1 << 13
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 2
    assert scheduler.complete(5, 12) == [Release(5, 12, 2)]


def test_credit_underflow_saturates_and_counts():
    slice_ = Slice(1)
    assert slice_.admit(5, 0xAA) == [Dispatch(0xAA, 261, 0)]
    slice_.credit(5, 3)
    assert slice_.outstanding(5) == 0
    slice_.credit(5, 1)
    assert slice_.outstanding(5) == 0
    assert slice_.config_read(SLICE_COUNTERS, COUNTER_UNDERFLOW) == (RING_RESPONSE, 2)


def test_release_must_be_the_next_run_of_its_slice():
    scheduler = scheduler_for(5, 6)
    scheduler.admit(event(5, 0))
    scheduler.admit(event(6, 0))
    assert scheduler.complete(6, 0) == [Release(6, 0, 1)]
    assert scheduler.complete(5, 0) == [Release(5, 0, 1)]

    assert raises(ValueError, scheduler.release_accepted, Release(5, 0, 1))
    assert raises(ValueError, scheduler.release_accepted, Release(7, 0, 1))
    assert scheduler.release_accepted(Release(6, 0, 1)) == []
    assert scheduler.release_accepted(Release(5, 0, 1)) == []
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 0


# CONFIGURATION

def test_limit_outside_1_to_64_is_rejected():
    scheduler = Scheduler()
    for value in (0, 65, 127):
        assert set_limit(scheduler, 300, value) == (RING_ERROR, ERROR_RANGE)
    assert read_register(scheduler, SLICE_LIMIT, 300) == 64

    assert set_limit(scheduler, 300, 10) == (RING_RESPONSE, 10)
    for value in (0, 65, 127):
        assert set_limit(scheduler, 300, value) == (RING_ERROR, ERROR_RANGE)
    assert read_register(scheduler, SLICE_LIMIT, 300) == 10

    assert set_limit(scheduler, 300, 1) == (RING_RESPONSE, 1)
    assert read_register(scheduler, SLICE_LIMIT, 300) == 1
    assert set_limit(scheduler, 300, 64) == (RING_RESPONSE, 64)
    assert read_register(scheduler, SLICE_LIMIT, 300) == 64


def test_flow_4095_and_default_queue():
    scheduler = Scheduler()
    entry = pack_flow_entry(1, 0x3FE)
    assert scheduler.ring_write(NODE_FLOW_TABLE, 2047, entry << 16) == (RING_RESPONSE, entry << 16)
    assert scheduler.ring_read(NODE_FLOW_TABLE, 2047) == (RING_RESPONSE, entry << 16)
    assert scheduler.ring_write(NODE_TOP, TOP_DEFAULT_QUEUE, 700) == (RING_RESPONSE, 700)
    assert scheduler.ring_read(NODE_TOP, TOP_DEFAULT_QUEUE) == (RING_RESPONSE, 700)

    assert scheduler.admit(0xABC << 12 | 4095) == [Dispatch(0xABCFFF, 0x3FE, 0)]
    assert scheduler.admit(0xABD << 12 | 4094) == [Dispatch(0xABDFFE, 700, 0)]
    assert scheduler.ring_read(NODE_TOP, TOP_FLOW_MISS_COUNT) == (RING_RESPONSE, 1)

    # reserved bits are kept, and an invalid entry still misses
    reserved = pack_flow_entry(0, 5, reserved=0x1F)
    assert scheduler.ring_write(NODE_FLOW_TABLE, 0, reserved) == (RING_RESPONSE, reserved)
    assert scheduler.ring_read(NODE_FLOW_TABLE, 0) == (RING_RESPONSE, reserved)
    assert scheduler.admit(0x1 << 12) == [Dispatch(0x1000, 700, 1)]
    assert scheduler.ring_read(NODE_TOP, TOP_FLOW_MISS_COUNT) == (RING_RESPONSE, 2)

    # each slice node answers for its own queues
    assert read_register(scheduler, SLICE_OCCUPANCY, 0x3FE) == 1
    assert read_register(scheduler, SLICE_OCCUPANCY, 700) == 2
    for slice_index in range(4):
        assert read_counter(scheduler, slice_index, COUNTER_INITIALIZED) == 1


def test_register_map_errors():
    scheduler = Scheduler()
    assert scheduler.ring_read(NODE_TOP, TOP_STATUS) == (RING_RESPONSE, 1)
    assert scheduler.ring_read(NODE_TOP, 0x003) == (RING_ERROR, ERROR_ADDRESS)
    assert scheduler.ring_write(NODE_TOP, TOP_FLOW_MISS_COUNT, 1) == (RING_ERROR, ERROR_ADDRESS)
    assert scheduler.ring_write(NODE_TOP, TOP_STATUS, 1) == (RING_ERROR, ERROR_ADDRESS)

    for register in (SLICE_SEQUENCE, SLICE_OCCUPANCY, SLICE_WINDOW_LOW, SLICE_WINDOW_HIGH, SLICE_COUNTERS):
        assert scheduler.ring_write(NODE_SLICE0, register << 8, 1) == (RING_ERROR, ERROR_ADDRESS)
    for register in (6, 7):
        assert scheduler.ring_read(NODE_SLICE0 + 3, register << 8) == (RING_ERROR, ERROR_ADDRESS)
        assert scheduler.ring_write(NODE_SLICE0 + 3, register << 8, 1) == (RING_ERROR, ERROR_ADDRESS)
    assert scheduler.ring_read(NODE_SLICE0, SLICE_COUNTERS << 8 | 3) == (RING_ERROR, ERROR_ADDRESS)
    assert scheduler.ring_read(NODE_SENSOR, 1) == (RING_ERROR, ERROR_ADDRESS)

    # no node owns code 7, so the word leaves the ring as it entered
    word = pack_ring(RingWord(RING_WRITE, NODE_NONE, 5, 0x1234))
    assert scheduler.ring_transaction(word) == word
    assert scheduler.ring_read(NODE_NONE, 5) == (RING_READ, 0)
    response = pack_ring(RingWord(RING_RESPONSE, NODE_TOP, 0, 9))
    assert scheduler.ring_transaction(response) == response


def test_second_request_for_a_held_node_is_refused_busy():
    scheduler = scheduler_for(5)
    set_limit(scheduler, 5, 9)
    limit_address = SLICE_LIMIT << 8 | 5
    read = pack_ring(RingWord(RING_READ, NODE_SLICE0, limit_address, 0))
    write = pack_ring(RingWord(RING_WRITE, NODE_SLICE0, limit_address, 12))

    # refused in place with the write's node and address, and not performed
    answers = scheduler.ring_pair(read, write, overlap=True)
    assert answers == (pack_ring(RingWord(RING_RESPONSE, NODE_SLICE0, limit_address, 9)),
                       pack_ring(RingWord(RING_ERROR, NODE_SLICE0, limit_address, ERROR_BUSY)))
    assert read_register(scheduler, SLICE_LIMIT, 5) == 9

    # the top's node serves codes 0 and 1
    top_read = pack_ring(RingWord(RING_READ, NODE_TOP, TOP_DEFAULT_QUEUE, 0))
    flow_write = pack_ring(RingWord(RING_WRITE, NODE_FLOW_TABLE, 3, 0x8005))
    assert unpack_ring(scheduler.ring_pair(top_read, flow_write, overlap=True)[1]) == \
        RingWord(RING_ERROR, NODE_FLOW_TABLE, 3, ERROR_BUSY)
    assert scheduler.ring_read(NODE_FLOW_TABLE, 3) == (RING_RESPONSE, 0)

    # after the answer has left, or at another node, the second is performed
    assert unpack_ring(scheduler.ring_pair(read, write, overlap=False)[1]) == \
        RingWord(RING_RESPONSE, NODE_SLICE0, limit_address, 12)
    other = pack_ring(RingWord(RING_WRITE, NODE_SLICE0 + 1, limit_address, 7))
    assert unpack_ring(scheduler.ring_pair(read, other, overlap=True)[1]) == \
        RingWord(RING_RESPONSE, NODE_SLICE0 + 1, limit_address, 7)
    assert read_register(scheduler, SLICE_LIMIT, 5) == 12
    assert read_register(scheduler, SLICE_LIMIT, 256 + 5) == 7

    # a word that no node absorbs leaves nothing held
    passing = pack_ring(RingWord(RING_READ, NODE_NONE, 0, 0))
    assert scheduler.ring_pair(passing, write, overlap=True) == \
        (passing, pack_ring(RingWord(RING_RESPONSE, NODE_SLICE0, limit_address, 12)))


def test_limit_lowered_before_reissue_leaves_the_event_parked():
    slice_ = Slice(0)
    slice_.config_write(SLICE_LIMIT, 3, 2)
    slice_.admit(3, 0xE0)
    slice_.admit(3, 0xE1)
    assert slice_.admit(3, 0xE2) == []
    assert slice_.complete(3, 0) == [Release(3, 0, 1)]
    slice_.credit(3, 1)
    assert slice_.has_woken()

    assert slice_.config_write(SLICE_LIMIT, 3, 1) == (RING_RESPONSE, 1)
    assert slice_.reissue() == []
    assert not slice_.has_woken()
    assert slice_.parked_count(3) == 1

    assert slice_.config_write(SLICE_LIMIT, 3, 2) == (RING_RESPONSE, 2)
    assert slice_.reissue() == [Dispatch(0xE2, 3, 2)]
    assert slice_.parking == []


# SECOND REVIEW CASES

def test_credit_then_admit_before_reissue_keeps_order():
    slice_ = Slice(0)
    slice_.config_write(SLICE_LIMIT, 6, 1)
    assert slice_.admit(6, 0xE0) == [Dispatch(0xE0, 6, 0)]
    assert slice_.admit(6, 0xE1) == []
    assert slice_.complete(6, 0) == [Release(6, 0, 1)]

    # E2 enters the pipeline after the CREDIT that wakes E1 and before its REISSUE
    slice_.credit(6, 1)
    assert slice_.admit(6, 0xE2) == []
    assert slice_.reissue() == [Dispatch(0xE1, 6, 1)]
    assert not slice_.has_woken()

    assert slice_.complete(6, 1) == [Release(6, 1, 1)]
    slice_.credit(6, 1)
    assert slice_.reissue() == [Dispatch(0xE2, 6, 2)]
    assert slice_.parking == []


def test_credit_of_eight_restarts_eight_parked_events():
    scheduler = scheduler_for(12)
    set_limit(scheduler, 12, 8)
    for tag in range(8):
        assert scheduler.admit(event(12, tag)) == [Dispatch(event(12, tag), 12, tag)]
    for tag in range(8, 16):
        assert scheduler.admit(event(12, tag)) == []
    assert read_register(scheduler, SLICE_OCCUPANCY, 12) == 8 << 8 | 8

    for sequence in range(1, 8):
        assert scheduler.complete(12, sequence) == []
    assert read_register(scheduler, SLICE_WINDOW_LOW, 12) == 0xFE
    assert scheduler.complete(12, 0) == [Release(12, 0, 8)]

    credits = []
    home = scheduler.slices[0]
    credit = home.credit
    home.credit = lambda queue, count: (credits.append((queue, count)), credit(queue, count))
    restarted = scheduler.release_accepted(Release(12, 0, 8))
    assert credits == [(12, 8)]
    assert restarted == [Dispatch(event(12, tag), 12, tag) for tag in range(8, 16)]
    assert scheduler.releases == [Release(12, 0, 8)]
    assert read_register(scheduler, SLICE_OCCUPANCY, 12) == 8


def test_completion_from_before_core_reset_is_taken_for_a_new_event():
    # the cores break the reset rule and keep a completion across core_rst_n
    scheduler = Scheduler()
    assert scheduler.admit(0x111 << 12) == [Dispatch(0x111000, 0, 0)]
    scheduler.core_reset()
    assert scheduler.admit(0x222 << 12) == [Dispatch(0x222000, 0, 0)]

    assert scheduler.complete(0, 0) == [Release(0, 0, 1)]
    assert scheduler.complete(0, 0) == []
    assert read_counter(scheduler, 0, COUNTER_DROPPED) == 1


# WINDOW LIMITS

def test_window_at_64_outstanding_does_not_alias():
    scheduler = scheduler_for(520)
    for tag in range(64):
        assert scheduler.admit(event(520, tag)) == [Dispatch(event(520, tag), 520, tag)]
    assert scheduler.admit(event(520, 64)) == []
    assert read_register(scheduler, SLICE_SEQUENCE, 520) == 64 << 16
    assert read_register(scheduler, SLICE_OCCUPANCY, 520) == 1 << 8 | 64

    for sequence in range(63, 0, -1):
        assert scheduler.complete(520, sequence) == []
    assert read_register(scheduler, SLICE_WINDOW_HIGH, 520) == 0xFFFFFFFF
    assert read_register(scheduler, SLICE_WINDOW_LOW, 520) == 0xFFFFFFFE
    assert scheduler.complete(520, 0) == [Release(520, 0, 64)]
    assert read_register(scheduler, SLICE_WINDOW_HIGH, 520) == 0
    assert read_register(scheduler, SLICE_WINDOW_LOW, 520) == 0

    assert scheduler.release_accepted(Release(520, 0, 64)) == [Dispatch(event(520, 64), 520, 0)]
    assert read_register(scheduler, SLICE_SEQUENCE, 520) == 65 << 16 | 64
    assert scheduler.complete(520, 1) == []
    assert read_counter(scheduler, 2, COUNTER_DROPPED) == 1


def test_run_count_across_the_63_to_0_wrap():
    scheduler = scheduler_for(777)
    for tag in range(60):
        scheduler.admit(event(777, tag))
    for sequence in range(59, 0, -1):
        scheduler.complete(777, sequence)
    assert scheduler.complete(777, 0) == [Release(777, 0, 60)]
    scheduler.release_accepted(Release(777, 0, 60))

    dispatched = []
    for tag in range(60, 68):
        dispatched += scheduler.admit(event(777, tag))
    assert [d.sequence for d in dispatched] == [60, 61, 62, 63, 0, 1, 2, 3]
    for sequence in (0, 1, 2, 3, 61, 62, 63):
        assert scheduler.complete(777, sequence) == []
    assert scheduler.complete(777, 60) == [Release(777, 60, 8)]
    assert read_register(scheduler, SLICE_SEQUENCE, 777) == 68 << 16 | 68
    assert read_register(scheduler, SLICE_WINDOW_LOW, 777) == 0
    assert read_register(scheduler, SLICE_WINDOW_HIGH, 777) == 0


def test_sequence_counters_wrap_at_16_bits():
    slice_ = Slice(3)
    slice_.head_next[4] = (0xFFFE << 16 | 0xFFFE) << 32
    dispatched = [slice_.admit(9, tag)[0] for tag in range(4)]
    assert [d.sequence for d in dispatched] == [62, 63, 0, 1]
    assert (slice_.head(9), slice_.next_sequence(9)) == (0xFFFE, 2)

    for sequence in (1, 0, 63):
        assert slice_.complete(9, sequence) == []
    assert slice_.complete(9, 2) == []
    assert slice_.dropped_completions == 1
    assert slice_.complete(9, 62) == [Release(777, 62, 4)]
    assert (slice_.head(9), slice_.next_sequence(9)) == (2, 2)


# RESETS AND SENSOR

def test_core_reset_alone_and_first_access_after_it():
    scheduler = scheduler_for(5)
    set_limit(scheduler, 5, 9)
    scheduler.admit(event(5, 0))
    scheduler.ring_write(NODE_TOP, TOP_DEFAULT_QUEUE, 33)
    scheduler.sensor_start(1)

    scheduler.core_reset(initialized=False)
    for node in range(NODE_SENSOR):
        assert scheduler.ring_read(node, 0) == (RING_ERROR, ERROR_NOT_READY)
        assert scheduler.ring_write(node, 0, 1) == (RING_ERROR, ERROR_NOT_READY)
    assert scheduler.sensor_poll()[:2] == (0, 1)
    assert raises(RuntimeError, scheduler.admit, event(5, 1))
    assert scheduler.complete(5, 0) == []

    scheduler.finish_initialization()
    assert scheduler.ring_read(NODE_TOP, TOP_DEFAULT_QUEUE) == (RING_RESPONSE, 0)
    assert scheduler.ring_read(NODE_FLOW_TABLE, 2) == (RING_RESPONSE, 0)
    assert read_register(scheduler, SLICE_LIMIT, 5) == 64
    assert scheduler.admit(event(5, 1)) == [Dispatch(event(5, 1), 0, 0)]
    assert scheduler.ring_read(NODE_TOP, TOP_FLOW_MISS_COUNT) == (RING_RESPONSE, 1)
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 0
    assert read_counter(scheduler, 0, COUNTER_DROPPED) == 0


def test_ring_reset_alone_keeps_core_state():
    scheduler = scheduler_for(5)
    scheduler.ring_write(NODE_TOP, TOP_DEFAULT_QUEUE, 33)
    set_limit(scheduler, 5, 9)
    scheduler.admit(event(5, 0))
    scheduler.sensor_start(1)
    scheduler.sensor_finish(0x5A5)
    assert scheduler.sensor_poll() == (1, 1, 0x5A5)

    scheduler.ring_reset()
    assert scheduler.sensor_poll() == (0, 0, 0)
    assert scheduler.ring_read(NODE_TOP, TOP_DEFAULT_QUEUE) == (RING_RESPONSE, 33)
    assert read_register(scheduler, SLICE_LIMIT, 5) == 9
    assert read_register(scheduler, SLICE_SEQUENCE, 5) == 1 << 16
    assert read_register(scheduler, SLICE_OCCUPANCY, 5) == 1
    assert scheduler.complete(5, 0) == [Release(5, 0, 1)]


def test_sensor_start_and_poll():
    scheduler = Scheduler()
    assert scheduler.sensor_poll() == (0, 0, 0)
    assert scheduler.sensor_start(1) == (RING_RESPONSE, 1)
    assert scheduler.sensor_poll() == (0, 1, 0)
    scheduler.sensor_finish(0x2C4)
    assert scheduler.sensor_poll() == (1, 1, 0x2C4)
    assert scheduler.ring_read(NODE_SENSOR, 0) == (RING_RESPONSE, 1 << 16 | 1 << 12 | 0x2C4)

    # a new start drops DONE until its own result
    assert scheduler.sensor_start(0) == (RING_RESPONSE, 0)
    assert scheduler.sensor_poll()[:2] == (0, 0)
    scheduler.sensor_finish(0x123)
    assert scheduler.sensor_poll() == (1, 0, 0x123)


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
