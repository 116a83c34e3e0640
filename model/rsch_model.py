from collections import deque
from dataclasses import dataclass

# SIZES
SLICES = 4
WINDOW = 64
PARK_ENTRIES = 8

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF

# flit classes
ADMIT = 0
COMPLETE = 1
CREDIT = 2

# ring word kinds
RING_READ = 0
RING_WRITE = 1
RING_RESPONSE = 2
RING_ERROR = 3

# ring node codes
NODE_TOP = 0
NODE_FLOW_TABLE = 1
NODE_SLICE0 = 2
NODE_SENSOR = 6
NODE_NONE = 7

# ring error codes
ERROR_NOT_READY = 1
ERROR_RANGE = 2
ERROR_ADDRESS = 3
ERROR_BUSY = 4

# top registers (node 0)
TOP_DEFAULT_QUEUE = 0x000
TOP_FLOW_MISS_COUNT = 0x001
TOP_STATUS = 0x002

# slice registers (nodes 2..5, address[10:8])
SLICE_LIMIT = 0
SLICE_SEQUENCE = 1
SLICE_OCCUPANCY = 2
SLICE_WINDOW_LOW = 3
SLICE_WINDOW_HIGH = 4
SLICE_COUNTERS = 5

# counter selects of SLICE_COUNTERS (address[7:0])
COUNTER_DROPPED = 0
COUNTER_UNDERFLOW = 1
COUNTER_INITIALIZED = 2


# RECORDS

@dataclass(frozen=True)
class Completion:
    queue: int
    sequence: int
    core: int = 0


@dataclass(frozen=True)
class Dispatch:
    descriptor: int
    queue: int
    sequence: int


@dataclass(frozen=True)
class Release:
    queue: int
    first: int
    count: int


@dataclass(frozen=True)
class Flit:
    flit_class: int
    destination: int
    queue: int  # local queue q[7:0]
    descriptor: int = 0
    sequence: int = 0
    core: int = 0
    count: int = 0


@dataclass(frozen=True)
class RingWord:
    kind: int
    node: int
    address: int
    data: int


@dataclass
class ParkEntry:
    descriptor: int
    queue: int
    woken: bool = False


# FORMATS

def _check(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


def _bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def _check_count(count):
    if not 1 <= count <= WINDOW:
        raise ValueError(f"run count {count} outside 1..{WINDOW}")
    return count


def flow_of(descriptor):
    return descriptor & 0xFFF


def pack_evt(descriptor):
    return _check(descriptor, 64, "descriptor")


def unpack_evt(word):
    return _check(word, 64, "evt_data")


def pack_cmp(completion):
    return (_check(completion.queue, 10, "queue") << 11
            | _check(completion.sequence, 6, "sequence") << 5
            | _check(completion.core, 5, "core"))


def unpack_cmp(word):
    # reserved bits [47:21] are ignored on input
    _check(word, 48, "cmp_data")
    return Completion(_bits(word, 20, 11), _bits(word, 10, 5), _bits(word, 4, 0))


def pack_dsp(dispatch):
    return (_check(dispatch.descriptor, 64, "descriptor") << 16
            | _check(dispatch.queue, 10, "queue") << 6
            | _check(dispatch.sequence, 6, "sequence"))


def unpack_dsp(word):
    _check(word, 80, "dsp_data")
    return Dispatch(_bits(word, 79, 16), _bits(word, 15, 6), _bits(word, 5, 0))


def pack_rel(release):
    return (_check(release.queue, 10, "queue") << 13
            | _check(release.first, 6, "first sequence") << 7
            | _check_count(release.count))


def unpack_rel(word):
    _check(word, 64, "rel_data")
    if word >> 23:
        raise ValueError(f"rel_data {word:#x} has bits set above bit 22")
    return Release(_bits(word, 22, 13), _bits(word, 12, 7), _check_count(_bits(word, 6, 0)))


def pack_flit(flit):
    _check(flit.queue, 8, "local queue")
    if flit.flit_class == ADMIT:
        payload = flit.queue << 64 | _check(flit.descriptor, 64, "descriptor")
    elif flit.flit_class == COMPLETE:
        payload = (flit.queue << 11
                   | _check(flit.sequence, 6, "sequence") << 5
                   | _check(flit.core, 5, "core"))
    elif flit.flit_class == CREDIT:
        payload = flit.queue << 7 | _check(flit.count, 7, "count")
    else:
        raise ValueError(f"flit class {flit.flit_class} is not defined")
    return flit.flit_class << 78 | _check(flit.destination, 2, "destination") << 76 | payload


def unpack_flit(word):
    _check(word, 80, "flit")
    flit_class = _bits(word, 79, 78)
    destination = _bits(word, 77, 76)
    payload = _bits(word, 75, 0)
    if flit_class == ADMIT:
        used = 72
        flit = Flit(ADMIT, destination, _bits(payload, 71, 64), descriptor=_bits(payload, 63, 0))
    elif flit_class == COMPLETE:
        used = 19
        flit = Flit(COMPLETE, destination, _bits(payload, 18, 11),
                    sequence=_bits(payload, 10, 5), core=_bits(payload, 4, 0))
    elif flit_class == CREDIT:
        used = 15
        flit = Flit(CREDIT, destination, _bits(payload, 14, 7), count=_bits(payload, 6, 0))
    else:
        raise ValueError(f"flit class {flit_class} is not defined")
    if payload >> used:
        raise ValueError(f"flit {word:#x} has payload bits set above bit {used - 1}")
    return flit


def pack_ring(ring_word):
    return (_check(ring_word.kind, 2, "kind") << 46
            | _check(ring_word.node, 3, "node") << 43
            | _check(ring_word.address, 11, "address") << 32
            | _check(ring_word.data, 32, "data"))


def unpack_ring(word):
    _check(word, 48, "ring word")
    return RingWord(_bits(word, 47, 46), _bits(word, 45, 43), _bits(word, 42, 32), _bits(word, 31, 0))


def ring_node(node):
    """The ring node that serves a node code. The top's node serves codes 0 and 1."""
    return NODE_TOP if node == NODE_FLOW_TABLE else node


def is_ring_request(ring_word):
    return ring_word.kind in (RING_READ, RING_WRITE) and ring_word.node != NODE_NONE


def pack_flow_entry(valid, queue, reserved=0):
    return int(bool(valid)) << 15 | _check(reserved, 5, "reserved") << 10 | _check(queue, 10, "queue")


def flow_location(flow):
    """Bank, row and entry of a flow in the flow table."""
    _check(flow, 12, "flow")
    return flow >> 11, (flow >> 3) & 0xFF, flow & 7


def credit_flit(release):
    return Flit(CREDIT, release.queue >> 8, release.queue & 0xFF, count=release.count)


# SLICE

class Slice:
    def __init__(self, slice_id, park_entries=PARK_ENTRIES):
        self.slice_id = slice_id
        self.park_entries = park_entries
        self.reset()

    def reset(self):
        # memories after initialization: every row zero
        self.bitmap = [[0] * 128, [0] * 128]
        self.head_next = [0] * 128
        self.credit_table = [0] * 128

        self.parking = []
        self.admit_backlog = deque()
        self.dropped_completions = 0
        self.credit_underflows = 0

    # memory access
    @staticmethod
    def _read_half(memory, queue):
        return (memory[queue >> 1] >> (32 * (queue & 1))) & MASK32

    @staticmethod
    def _write_half(memory, queue, value):
        shift = 32 * (queue & 1)
        row = queue >> 1
        memory[row] = (memory[row] & ~(MASK32 << shift)) | (value & MASK32) << shift

    def _sequence_state(self, queue):
        half = self._read_half(self.head_next, queue)
        return half & MASK16, half >> 16

    def _write_sequence_state(self, queue, head, next_sequence):
        self._write_half(self.head_next, queue, (next_sequence & MASK16) << 16 | head & MASK16)

    def _credit_state(self, queue):
        half = self._read_half(self.credit_table, queue)
        return half & 0x3F or WINDOW, (half >> 6) & 0x7F

    def _write_credit_state(self, queue, limit, outstanding):
        # limit 64 is kept as zero, so the initialized memory holds the default
        self._write_half(self.credit_table, queue, outstanding << 6 | limit & 0x3F)

    def window(self, queue):
        return self.bitmap[queue >> 7][queue & 0x7F]

    def _write_window(self, queue, window):
        self.bitmap[queue >> 7][queue & 0x7F] = window

    # state views
    def head(self, queue):
        return self._sequence_state(queue)[0]

    def next_sequence(self, queue):
        return self._sequence_state(queue)[1]

    def limit(self, queue):
        return self._credit_state(queue)[0]

    def outstanding(self, queue):
        return self._credit_state(queue)[1]

    def parked_count(self, queue):
        return sum(1 for entry in self.parking if entry.queue == queue)

    def has_woken(self):
        return any(entry.woken for entry in self.parking)

    # shared steps
    def _sequence(self, queue, descriptor):
        head, next_sequence = self._sequence_state(queue)
        limit, outstanding = self._credit_state(queue)
        self._write_sequence_state(queue, head, next_sequence + 1)
        self._write_credit_state(queue, limit, outstanding + 1)
        return Dispatch(descriptor, self.slice_id << 8 | queue, next_sequence & 0x3F)

    def _wake_oldest(self, queue):
        for entry in self.parking:
            if entry.queue == queue:
                entry.woken = True
                return

    # ADMIT
    def admit(self, queue, descriptor):
        if len(self.parking) >= self.park_entries:
            raise RuntimeError("ADMIT started without a free parking entry")
        outstanding = self.outstanding(queue)
        if outstanding < self.limit(queue) and self.parked_count(queue) == 0:
            return [self._sequence(queue, descriptor)]
        self.parking.append(ParkEntry(descriptor, queue))
        return []

    # REISSUE
    def reissue(self):
        entry = next((entry for entry in self.parking if entry.woken), None)
        if entry is None:
            raise RuntimeError("REISSUE started without a woken parking entry")
        queue = entry.queue
        limit = self.limit(queue)
        if self.outstanding(queue) >= limit:
            entry.woken = False
            return []
        dispatch = self._sequence(queue, entry.descriptor)
        self.parking.remove(entry)
        if self.outstanding(queue) < limit:
            self._wake_oldest(queue)
        return [dispatch]

    # CREDIT
    def credit(self, queue, count):
        limit, outstanding = self._credit_state(queue)
        if count > outstanding:
            self.credit_underflows = (self.credit_underflows + 1) & MASK32
            outstanding = 0
        else:
            outstanding -= count
        self._write_credit_state(queue, limit, outstanding)
        if outstanding < limit:
            self._wake_oldest(queue)

    # COMPLETE
    def complete(self, queue, sequence):
        head, next_sequence = self._sequence_state(queue)
        window = self.window(queue)
        offset = (sequence - head) % WINDOW
        span = (next_sequence - head) & MASK16
        if offset >= span or (window >> sequence) & 1:
            self.dropped_completions = (self.dropped_completions + 1) & MASK32
            return []
        window |= 1 << sequence

        # run of set bits from the head, circular
        start = head & 0x3F
        rotated = ((window >> start) | (window << (WINDOW - start))) & MASK64
        run = (~rotated & (rotated + 1)).bit_length() - 1
        run_mask = (1 << run) - 1
        run_mask = ((run_mask << start) | (run_mask >> (WINDOW - start))) & MASK64

        self._write_window(queue, window & ~run_mask)
        self._write_sequence_state(queue, head + run, next_sequence)
        if run == 0:
            return []
        return [Release(self.slice_id << 8 | queue, start, run)]

    # CONFIG
    def config_read(self, register, queue):
        if register == SLICE_LIMIT:
            return RING_RESPONSE, self.limit(queue)
        if register == SLICE_SEQUENCE:
            head, next_sequence = self._sequence_state(queue)
            return RING_RESPONSE, next_sequence << 16 | head
        if register == SLICE_OCCUPANCY:
            return RING_RESPONSE, self.parked_count(queue) << 8 | self.outstanding(queue)
        if register == SLICE_WINDOW_LOW:
            return RING_RESPONSE, self.window(queue) & MASK32
        if register == SLICE_WINDOW_HIGH:
            return RING_RESPONSE, self.window(queue) >> 32
        if register == SLICE_COUNTERS:
            if queue == COUNTER_DROPPED:
                return RING_RESPONSE, self.dropped_completions
            if queue == COUNTER_UNDERFLOW:
                return RING_RESPONSE, self.credit_underflows
            if queue == COUNTER_INITIALIZED:
                return RING_RESPONSE, 1
        return RING_ERROR, ERROR_ADDRESS

    def config_write(self, register, queue, data):
        if register != SLICE_LIMIT:
            return RING_ERROR, ERROR_ADDRESS
        # The whole data word is the limit, so a stray high bit is refused rather than dropped.
        limit = data & MASK32
        if not 1 <= limit <= WINDOW:
            return RING_ERROR, ERROR_RANGE
        old_limit, outstanding = self._credit_state(queue)
        self._write_credit_state(queue, limit, outstanding)
        if limit > old_limit and outstanding < limit:
            self._wake_oldest(queue)
        return RING_RESPONSE, data

    # mesh input and arbitration
    def accept(self, flit):
        if flit.destination != self.slice_id:
            raise ValueError(f"flit for slice {flit.destination} delivered to slice {self.slice_id}")
        releases = []
        if flit.flit_class == ADMIT:
            self.admit_backlog.append(flit)
        elif flit.flit_class == COMPLETE:
            releases = self.complete(flit.queue, flit.sequence)
        else:
            self.credit(flit.queue, flit.count)
        return self.run(), releases

    def run(self):
        # REISSUE ahead of ADMIT, ADMIT only with a free parking entry
        dispatches = []
        while True:
            if self.has_woken():
                dispatches += self.reissue()
            elif self.admit_backlog and len(self.parking) < self.park_entries:
                flit = self.admit_backlog.popleft()
                dispatches += self.admit(flit.queue, flit.descriptor)
            else:
                return dispatches


# SENSOR

class Sensor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.select = 0
        self.value = 0
        self.done = 0
        self.converting = False

    def start(self, select):
        self.select = select & 1
        self.done = 0
        self.converting = True

    def finish(self, value):
        if self.converting:
            self.value = value & 0xFFF
            self.done = 1
            self.converting = False

    def read(self):
        return self.done << 16 | self.select << 12 | self.value


# SCHEDULER

class Scheduler:
    def __init__(self, park_entries=PARK_ENTRIES):
        self.slices = [Slice(index, park_entries) for index in range(SLICES)]
        self.sensor = Sensor()
        self.core_reset()

    # resets
    def core_reset(self, initialized=True):
        self.default_queue = 0
        self.flow_miss_count = 0
        self.flow_banks = [[0] * 256, [0] * 256]
        for slice_ in self.slices:
            slice_.reset()
        self.pending_releases = [deque() for _ in range(SLICES)]
        self.dispatches = []
        self.releases = []
        self.core_ready = initialized

    def finish_initialization(self):
        self.core_ready = True

    def ring_reset(self):
        self.sensor.reset()

    # flow table
    def flow_entry(self, flow):
        bank, row, entry = flow_location(flow)
        return (self.flow_banks[bank][row] >> (16 * entry)) & MASK16

    def _write_flow_entry(self, flow, value):
        bank, row, entry = flow_location(flow)
        shift = 16 * entry
        old = self.flow_banks[bank][row]
        self.flow_banks[bank][row] = (old & ~(MASK16 << shift)) | value << shift

    def _lookup(self, flow):
        entry = self.flow_entry(flow)
        if entry >> 15:
            return entry & 0x3FF
        self.flow_miss_count = (self.flow_miss_count + 1) & MASK32
        return self.default_queue

    # mesh delivery
    def _deliver(self, flit):
        flit = unpack_flit(pack_flit(flit))
        slice_ = self.slices[flit.destination]
        dispatches, releases = slice_.accept(flit)
        self.pending_releases[flit.destination].extend(releases)
        self.dispatches += dispatches
        self.releases += releases
        return dispatches, releases

    @property
    def waiting_admits(self):
        return sum(len(slice_.admit_backlog) for slice_ in self.slices)

    # ports
    def admit(self, descriptor):
        """Event accepted on the west port; returns the dispatches it caused."""
        if not self.core_ready:
            raise RuntimeError("event port does not accept during core reset or initialization")
        queue = self._lookup(flow_of(pack_evt(descriptor)))
        flit = Flit(ADMIT, queue >> 8, queue & 0xFF, descriptor=descriptor)
        return self._deliver(flit)[0]

    def complete(self, queue, sequence, core=0):
        """Completion accepted on the west port; returns the releases it caused."""
        completion = unpack_cmp(pack_cmp(Completion(queue, sequence, core)))
        if not self.core_ready:
            return []
        flit = Flit(COMPLETE, completion.queue >> 8, completion.queue & 0xFF,
                    sequence=completion.sequence, core=completion.core)
        return self._deliver(flit)[1]

    def release_accepted(self, run):
        """Release taken on the east port; returns the dispatches its CREDIT caused."""
        pending = self.pending_releases[run.queue >> 8]
        if not pending or pending[0] != run:
            raise ValueError(f"{run} is not the next release of slice {run.queue >> 8}")
        pending.popleft()
        return self._deliver(credit_flit(run))[0]

    # configuration ring
    def ring_transaction(self, word):
        """One ring word in, the word that leaves ring_out for it."""
        request = unpack_ring(word)
        if not is_ring_request(request):
            return word
        kind, data = self._ring_access(request)
        return pack_ring(RingWord(kind, request.node, request.address, data))

    def ring_pair(self, first, second, overlap):
        """Two ring words in, the second sent before the answer to the first is back, and the words that leave
        ring_out for them. With overlap the second passes the first's node while that node still holds the first."""
        first_out = self.ring_transaction(first)
        held = unpack_ring(first)
        request = unpack_ring(second)
        if (overlap and is_ring_request(held) and is_ring_request(request)
                and ring_node(held.node) == ring_node(request.node)):
            # refused in place and not performed
            return first_out, pack_ring(RingWord(RING_ERROR, request.node, request.address, ERROR_BUSY))
        return first_out, self.ring_transaction(second)

    def ring_read(self, node, address):
        return self._ring(RING_READ, node, address, 0)

    def ring_write(self, node, address, data):
        return self._ring(RING_WRITE, node, address, data)

    def _ring(self, kind, node, address, data):
        reply = unpack_ring(self.ring_transaction(pack_ring(RingWord(kind, node, address, data))))
        return reply.kind, reply.data

    def _ring_access(self, request):
        write = request.kind == RING_WRITE
        if request.node == NODE_SENSOR:
            return self._sensor_access(write, request.address, request.data)
        if not self.core_ready:
            return RING_ERROR, ERROR_NOT_READY
        if request.node == NODE_TOP:
            return self._top_access(write, request.address, request.data)
        if request.node == NODE_FLOW_TABLE:
            return self._flow_table_access(write, request.address, request.data)

        slice_ = self.slices[request.node - NODE_SLICE0]
        register = request.address >> 8
        queue = request.address & 0xFF
        if not write:
            return slice_.config_read(register, queue)
        result = slice_.config_write(register, queue, request.data)
        self.dispatches += slice_.run()
        return result

    def _top_access(self, write, address, data):
        if address == TOP_DEFAULT_QUEUE:
            if write:
                self.default_queue = data & 0x3FF
                return RING_RESPONSE, data
            return RING_RESPONSE, self.default_queue
        if write:
            return RING_ERROR, ERROR_ADDRESS
        if address == TOP_FLOW_MISS_COUNT:
            return RING_RESPONSE, self.flow_miss_count
        if address == TOP_STATUS:
            return RING_RESPONSE, 1
        return RING_ERROR, ERROR_ADDRESS

    def _flow_table_access(self, write, address, data):
        flow = address << 1
        if write:
            self._write_flow_entry(flow, data & MASK16)
            self._write_flow_entry(flow | 1, data >> 16)
            return RING_RESPONSE, data
        return RING_RESPONSE, self.flow_entry(flow | 1) << 16 | self.flow_entry(flow)

    def _sensor_access(self, write, address, data):
        if address != 0:
            return RING_ERROR, ERROR_ADDRESS
        if write:
            self.sensor.start(data & 1)
            return RING_RESPONSE, data
        return RING_RESPONSE, self.sensor.read()

    # sensor
    def sensor_start(self, select):
        return self.ring_write(NODE_SENSOR, 0, select)

    def sensor_finish(self, value):
        """Conversion result from the sensor macro; the model cannot predict it."""
        self.sensor.finish(value)

    def sensor_poll(self):
        kind, data = self.ring_read(NODE_SENSOR, 0)
        if kind != RING_RESPONSE:
            raise RuntimeError(f"sensor read answered with kind {kind}, data {data}")
        return _bits(data, 16, 16), _bits(data, 12, 12), _bits(data, 11, 0)
