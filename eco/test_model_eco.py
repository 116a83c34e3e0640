import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "build" / "rsch_top_eco1" / "src" / "model"))

from rsch_model import (  # noqa: E402
    COUNTER_DROPPED, DROP_MISS, NODE_FLOW_TABLE, NODE_SLICE0, NODE_TOP, RING_RESPONSE, SLICE_COUNTERS,
    SLICE_OCCUPANCY, SLICE_SEQUENCE, TOP_DEFAULT_QUEUE, TOP_FLOW_MISS_COUNT, Dispatch, Release, Scheduler,
    pack_flow_entry)

HIT_QUEUE = 0x105
DEFAULT_QUEUE = 0x0C5
HIT_FLOW = 0x010
MISS_FLOW = 0x300


# HELPERS

def event(flow, tag):
    return tag << 12 | flow


def scheduler_with_hit():
    scheduler = Scheduler()
    entry = pack_flow_entry(1, HIT_QUEUE)
    assert scheduler.ring_write(NODE_FLOW_TABLE, HIT_FLOW >> 1, entry) == (RING_RESPONSE, entry)
    return scheduler


def write_default_queue(scheduler, data):
    assert scheduler.ring_write(NODE_TOP, TOP_DEFAULT_QUEUE, data) == (RING_RESPONSE, data)


def read_top(scheduler, address):
    kind, data = scheduler.ring_read(NODE_TOP, address)
    assert kind == RING_RESPONSE
    return data


def read_slice(scheduler, register, queue):
    kind, data = scheduler.ring_read(NODE_SLICE0 + (queue >> 8), register << 8 | queue & 0xFF)
    assert kind == RING_RESPONSE
    return data


# DROP AND COUNT

def test_misses_dropped_and_counted_between_hits():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, DROP_MISS | DEFAULT_QUEUE)
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == DROP_MISS | DEFAULT_QUEUE

    for tag in range(6):
        assert scheduler.admit(event(HIT_FLOW, 2 * tag)) == [Dispatch(event(HIT_FLOW, 2 * tag), HIT_QUEUE, tag)]
        assert scheduler.admit(event(MISS_FLOW, 2 * tag + 1)) == []
    assert read_top(scheduler, TOP_FLOW_MISS_COUNT) == 6
    assert [dispatch.queue for dispatch in scheduler.dispatches] == [HIT_QUEUE] * 6

    # no sequence number, credit or parking entry is used at the default queue
    assert read_slice(scheduler, SLICE_SEQUENCE, DEFAULT_QUEUE) == 0
    assert read_slice(scheduler, SLICE_OCCUPANCY, DEFAULT_QUEUE) == 0
    assert scheduler.waiting_admits == 0


def test_completion_for_a_dropped_miss_releases_nothing():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, DROP_MISS | DEFAULT_QUEUE)
    assert scheduler.admit(event(MISS_FLOW, 1)) == []
    assert scheduler.complete(DEFAULT_QUEUE, 0) == []
    assert scheduler.releases == []
    assert read_slice(scheduler, SLICE_COUNTERS, COUNTER_DROPPED) == 1


# CLEARED AGAIN

def test_cleared_bit_sends_misses_to_the_default_queue():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, DROP_MISS | DEFAULT_QUEUE)
    assert scheduler.admit(event(MISS_FLOW, 1)) == []
    write_default_queue(scheduler, DEFAULT_QUEUE)
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == DEFAULT_QUEUE

    assert scheduler.admit(event(MISS_FLOW, 2)) == [Dispatch(event(MISS_FLOW, 2), DEFAULT_QUEUE, 0)]
    assert scheduler.admit(event(MISS_FLOW, 3)) == [Dispatch(event(MISS_FLOW, 3), DEFAULT_QUEUE, 1)]
    assert read_top(scheduler, TOP_FLOW_MISS_COUNT) == 3
    assert scheduler.complete(DEFAULT_QUEUE, 0) == [Release(DEFAULT_QUEUE, 0, 1)]


# RESETS

def test_core_reset_clears_drop_miss():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, DROP_MISS | DEFAULT_QUEUE)
    assert scheduler.admit(event(MISS_FLOW, 1)) == []

    scheduler.core_reset(initialized=False)
    scheduler.finish_initialization()
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == 0
    assert scheduler.admit(event(HIT_FLOW, 2)) == [Dispatch(event(HIT_FLOW, 2), 0, 0)]
    assert read_top(scheduler, TOP_FLOW_MISS_COUNT) == 1


def test_ring_reset_alone_keeps_drop_miss():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, DROP_MISS | DEFAULT_QUEUE)

    scheduler.ring_reset()
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == DROP_MISS | DEFAULT_QUEUE
    assert scheduler.admit(event(MISS_FLOW, 1)) == []
    assert scheduler.admit(event(HIT_FLOW, 2)) == [Dispatch(event(HIT_FLOW, 2), HIT_QUEUE, 0)]
    assert read_top(scheduler, TOP_FLOW_MISS_COUNT) == 1


# REGISTER BITS

def test_bits_above_10_ignored_and_read_as_zero():
    scheduler = scheduler_with_hit()
    write_default_queue(scheduler, 0xFFFF_F8A1)
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == 0x0A1
    assert scheduler.admit(event(MISS_FLOW, 1)) == [Dispatch(event(MISS_FLOW, 1), 0x0A1, 0)]

    write_default_queue(scheduler, 0x5555_5EA1)
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == DROP_MISS | 0x2A1
    assert scheduler.admit(event(MISS_FLOW, 2)) == []

    write_default_queue(scheduler, 0x8000_02A1)
    assert read_top(scheduler, TOP_DEFAULT_QUEUE) == 0x2A1
    assert scheduler.admit(event(MISS_FLOW, 3)) == [Dispatch(event(MISS_FLOW, 3), 0x2A1, 0)]
    assert read_top(scheduler, TOP_FLOW_MISS_COUNT) == 3
