# ----------------------------------------------------------------------------
# wta_engine_model.py  Reference model of the top's flow updates
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

LEVEL_MAX = (1 << 20) - 1
LEVEL_ONE = 256
ARRIVAL_MASK = (1 << 40) - 1
GAP_ALL = 1 << 24
GAP_CLIP = GAP_ALL - 1
BIN_MAX = 0xFFFF
OVER_MAX = 0xFFF
NO_TIME_MAX = 1023
FLOWS = 2048
BANKS = 8
EDGES = 7
BINS = 8

OP_CONFIG = 0x01
OP_REGISTER = 0x02
RECORD_FLOW = 0x81
RECORD_PORT = 0x82
RECORD_INTERVAL = 0x83

CONFIG_INTERVAL = 0x00
CONFIG_PROFILE = 0x01
CONFIG_OFFSET_EDGE = 0x08
CONFIG_GAP_EDGE = 0x10


def bank_of(index):
    return index & 7


def row_of(index):
    return index >> 3


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    interval_cycles: int = 0
    cb_limit: list = field(default_factory=lambda: [4095] * 4)
    vrx_full: list = field(default_factory=lambda: [4095] * 4)
    offset_edges: list = field(default_factory=lambda: [0] * EDGES)
    gap_edges: list = field(default_factory=lambda: [0] * EDGES)

    def writes(self):
        """(address, value) pairs that load this configuration."""
        pairs = []
        for profile in range(4):
            value = (self.cb_limit[profile] & 0xFFF) << 16
            value |= self.vrx_full[profile] & 0xFFF
            pairs.append((CONFIG_PROFILE + profile, value))
        for k in range(EDGES):
            pairs.append((CONFIG_OFFSET_EDGE + k, self.offset_edges[k] & 0xFFFFFFFF))
        for k in range(EDGES):
            pairs.append((CONFIG_GAP_EDGE + k, self.gap_edges[k] & 0xFFFFFF))
        pairs.append((CONFIG_INTERVAL, self.interval_cycles & 0xFFFFFFFF))
        return pairs


def offset_bin(offset, edges):
    value = signed32(offset)
    return sum(1 for edge in edges if value >= signed32(edge))


def gap_bin(gap, edges):
    value = min(gap, GAP_CLIP)
    return sum(1 for edge in edges if value >= (edge & 0xFFFFFF))


def drain(rate, last_arrival, gap):
    """Level units drained over a gap: floor(r*a/2^16) - floor(r*last/2^16)."""
    return (((rate * (last_arrival & 0xFFFF)) & 0xFFFF) + rate * gap) >> 16


def add_level(level, drained):
    return min(max(level + LEVEL_ONE - drained, LEVEL_ONE), LEVEL_MAX)


# ----------------------------------------------------------------------------
# Row words
# ----------------------------------------------------------------------------

@dataclass
class Row:
    valid: int = 0
    tag: int = 0
    last_arrival: int = 0
    cb_level: int = 0
    vrx_level: int = 0
    cb_rate: int = 0
    vrx_rate: int = 0
    epoch: int = 0
    cb_peak: int = 0
    vrx_peak: int = 0
    cb_over: int = 0
    vrx_over: int = 0
    no_time: int = 0
    profile: int = 0
    seen: int = 0
    aged: int = 0
    offset_bins: list = field(default_factory=lambda: [0] * BINS)
    gap_bins: list = field(default_factory=lambda: [0] * BINS)

    def state_word(self):
        word = self.valid & 1
        word |= (self.tag & 0xFFF) << 1
        word |= (self.last_arrival & ARRIVAL_MASK) << 13
        word |= (self.cb_level & LEVEL_MAX) << 53
        word |= (self.vrx_level & LEVEL_MAX) << 73
        word |= (self.cb_rate & 0xFFFF) << 93
        word |= (self.vrx_rate & 0xFFFF) << 109
        word |= (self.epoch & 7) << 125
        return word

    def peak_word(self):
        word = self.cb_peak & 0xFFF
        word |= (self.vrx_peak & 0xFFF) << 12
        word |= (self.cb_over & 0xFFF) << 24
        word |= (self.vrx_over & 0xFFF) << 36
        word |= (self.no_time & 0x3FF) << 48
        word |= (self.profile & 3) << 58
        return word

    def hist_word(self):
        word = 0
        for k in range(BINS):
            word |= (self.offset_bins[k] & BIN_MAX) << (16 * k)
            word |= (self.gap_bins[k] & BIN_MAX) << (128 + 16 * k)
        return word

    def clear_interval(self):
        self.cb_peak = 0
        self.vrx_peak = 0
        self.cb_over = 0
        self.vrx_over = 0
        self.no_time = 0
        self.offset_bins = [0] * BINS
        self.gap_bins = [0] * BINS


def unpack_peak(word):
    return {
        "cb_peak": word & 0xFFF,
        "vrx_peak": (word >> 12) & 0xFFF,
        "cb_over": (word >> 24) & 0xFFF,
        "vrx_over": (word >> 36) & 0xFFF,
        "no_time": (word >> 48) & 0x3FF,
        "profile": (word >> 58) & 3,
        "spare": (word >> 60) & 0xF,
    }


def unpack_hist(word):
    offsets = [(word >> (16 * k)) & BIN_MAX for k in range(BINS)]
    gaps = [(word >> (128 + 16 * k)) & BIN_MAX for k in range(BINS)]
    return offsets, gaps


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    index: int
    tag: int
    arrival: int
    offset: int
    epoch: int
    time_valid: int


@dataclass
class Registration:
    index: int
    tag: int
    enable: int = 1
    profile: int = 0
    cb_rate: int = 0
    vrx_rate: int = 0


@dataclass
class FlowRecord:
    index: int
    tag: int
    peak: int
    hist: int


class Engine:
    """Flow rows with the operations applied in grant order."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.init_pass()

    def init_pass(self):
        self.rows = [Row() for _ in range(FLOWS)]

    def register(self, operation):
        if operation.enable:
            self.rows[operation.index] = Row(valid=1,
                                             tag=operation.tag,
                                             cb_rate=operation.cb_rate,
                                             vrx_rate=operation.vrx_rate,
                                             profile=operation.profile)
        else:
            self.rows[operation.index] = Row()

    def sweep(self, index):
        row = self.rows[index]
        record = None
        if row.valid:
            record = FlowRecord(index, row.tag, row.peak_word(), row.hist_word())
        row.clear_interval()
        return record

    def scrub(self, index, target=0, age=False):
        row = self.rows[index]
        if target and row.epoch == target:
            row.epoch = 0
        if age and row.epoch:
            row.aged |= row.seen
            row.seen = 1

    def packet(self, operation):
        row = self.rows[operation.index]
        if not row.valid or row.tag != operation.tag:
            return "miss"
        if not operation.time_valid:
            row.no_time = min(row.no_time + 1, NO_TIME_MAX)
            return "no_time"
        config = self.config
        offset_index = offset_bin(operation.offset, config.offset_edges)
        row.offset_bins[offset_index] = min(row.offset_bins[offset_index] + 1, BIN_MAX)
        if row.epoch != operation.epoch:
            kind = "first"
            row.cb_level = min(row.cb_level + LEVEL_ONE, LEVEL_MAX)
            row.vrx_level = min(row.vrx_level + LEVEL_ONE, LEVEL_MAX)
        else:
            kind = "normal"
            gap = (operation.arrival - row.last_arrival) & ARRIVAL_MASK
            if row.aged:
                gap = GAP_ALL
            if gap >= GAP_ALL:
                row.cb_level = LEVEL_ONE
                row.vrx_level = LEVEL_ONE
            else:
                row.cb_level = add_level(row.cb_level, drain(row.cb_rate, row.last_arrival, gap))
                row.vrx_level = add_level(row.vrx_level, drain(row.vrx_rate, row.last_arrival, gap))
            gap_index = gap_bin(gap, config.gap_edges)
            row.gap_bins[gap_index] = min(row.gap_bins[gap_index] + 1, BIN_MAX)
        row.last_arrival = operation.arrival & ARRIVAL_MASK
        row.epoch = operation.epoch
        row.seen = 0
        row.aged = 0
        cb_whole = row.cb_level >> 8
        vrx_whole = row.vrx_level >> 8
        row.cb_peak = max(row.cb_peak, cb_whole)
        row.vrx_peak = max(row.vrx_peak, vrx_whole)
        if cb_whole > config.cb_limit[row.profile]:
            row.cb_over = min(row.cb_over + 1, OVER_MAX)
        if vrx_whole > config.vrx_full[row.profile]:
            row.vrx_over = min(row.vrx_over + 1, OVER_MAX)
        return kind


# ----------------------------------------------------------------------------
# Level bounds from stamps known within a window
# ----------------------------------------------------------------------------

class LevelBounds:
    """Bounds on one level when each stamp is only known within [low, high].

    The level plus floor(r*a/2^16) is monotone in every stamp, so it is
    bounded from the stamps' bounds without widening from packet to packet.
    """

    def __init__(self, rate):
        self.rate = rate
        self.reset()

    def reset(self):
        self.sum_low = 0
        self.sum_high = 0
        self.floor_low = 0
        self.floor_high = 0

    def _floors(self, low, high):
        return (self.rate * low) >> 16, (self.rate * high) >> 16

    def level(self):
        return (max(self.sum_low - self.floor_high, LEVEL_ONE if self.sum_high else 0),
                min(self.sum_high - self.floor_low, LEVEL_MAX))

    def first(self, low, high):
        level_low, level_high = self.level() if self.sum_high else (0, 0)
        floor_low, floor_high = self._floors(low, high)
        self.sum_low = min(level_low + LEVEL_ONE, LEVEL_MAX) + floor_low
        self.sum_high = min(level_high + LEVEL_ONE, LEVEL_MAX) + floor_high
        self.floor_low, self.floor_high = floor_low, floor_high
        return self.level()

    def normal(self, low, high, drain_all=False):
        floor_low, floor_high = self._floors(low, high)
        if drain_all:
            self.sum_low = LEVEL_ONE + floor_low
            self.sum_high = LEVEL_ONE + floor_high
        else:
            self.sum_low = min(max(self.sum_low + LEVEL_ONE, LEVEL_ONE + floor_low), LEVEL_MAX + floor_low)
            self.sum_high = min(max(self.sum_high + LEVEL_ONE, LEVEL_ONE + floor_high), LEVEL_MAX + floor_high)
        self.floor_low, self.floor_high = floor_low, floor_high
        return self.level()


# ----------------------------------------------------------------------------
# Host packets and records
# ----------------------------------------------------------------------------

def config_write(address, value):
    """One-beat CONFIG_WRITE: [(tdata, tlast)]."""
    beat = (OP_CONFIG << 120) | ((address & 0xFF) << 104) | (value & 0xFFFFFFFF)
    return [(beat, 1)]


def register_packet(key_fields, enable=1, profile=0, cb_rate=0, vrx_rate=0):
    """Two-beat REGISTER for a flow given as (src_ip, dst_ip, src_port, dst_port, vlan_id, ssrc)."""
    src_ip, dst_ip, src_port, dst_port, vlan_id, ssrc = key_fields
    first = OP_REGISTER << 120
    first |= (enable & 1) << 119
    first |= (profile & 3) << 116
    first |= (cb_rate & 0xFFFF) << 96
    first |= (vrx_rate & 0xFFFF) << 80
    first |= (vlan_id & 0xFFF) << 64
    first |= (src_ip & 0xFFFFFFFF) << 32
    first |= dst_ip & 0xFFFFFFFF
    second = (src_port & 0xFFFF) << 112
    second |= (dst_port & 0xFFFF) << 96
    second |= (ssrc & 0xFFFFFFFF) << 64
    return [(first, 0), (second, 1)]


def flow_record_beats(record):
    first = (RECORD_FLOW << 120) | ((record.index & 0x7FF) << 96)
    first |= ((record.tag & 0xFFF) << 64) | (record.peak & ((1 << 64) - 1))
    mask = (1 << 128) - 1
    return [(first, 0), (record.hist & mask, 0), ((record.hist >> 128) & mask, 1)]


def port_record_beat(port, report):
    return [((RECORD_PORT << 120) | ((port & 7) << 112) | (report & ((1 << 80) - 1)), 1)]


def interval_record_beat(number, length, host_errors, extended):
    beat = RECORD_INTERVAL << 120
    beat |= (extended & 1) << 112
    beat |= (number & 0xFFFFFFFF) << 64
    beat |= (host_errors & 0xFFFF) << 32
    beat |= length & 0xFFFFFFFF
    return [(beat, 1)]


def parse_records(beats):
    """Split host_out beats into records: (kind, fields)."""
    records = []
    pending = []
    for tdata, tlast in beats:
        pending.append(tdata)
        if not tlast:
            continue
        opcode = pending[0] >> 120
        if opcode == RECORD_FLOW and len(pending) == 3:
            head = pending[0]
            records.append(("flow", FlowRecord((head >> 96) & 0x7FF,
                                                (head >> 64) & 0xFFF,
                                                head & ((1 << 64) - 1),
                                                pending[1] | (pending[2] << 128))))
        elif opcode == RECORD_PORT and len(pending) == 1:
            head = pending[0]
            records.append(("port", ((head >> 112) & 7, head & ((1 << 80) - 1))))
        elif opcode == RECORD_INTERVAL and len(pending) == 1:
            head = pending[0]
            records.append(("interval", {"extended": (head >> 112) & 1,
                                         "number": (head >> 64) & 0xFFFFFFFF,
                                         "host_errors": (head >> 32) & 0xFFFF,
                                         "length": head & 0xFFFFFFFF}))
        else:
            records.append(("bad", list(pending)))
        pending = []
    return records
