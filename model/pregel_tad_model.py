import math
from collections import deque
from functools import partial

import numpy as np


# fixed point

def rshr(x, k):
    if k <= 0:
        return x * (1 << -k)
    half = 1 << (k - 1)
    if isinstance(x, np.ndarray):
        magnitude = (np.abs(x) + half) >> k
        return np.where(x < 0, -magnitude, magnitude)
    magnitude = (abs(x) + half) >> k
    return -magnitude if x < 0 else magnitude


def sat(x, width, signed=True):
    if signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# quarter-wave table

QUARTER = np.floor(1023 * np.sin(2 * np.pi * (np.arange(256) + 0.5) / 1024) + 0.5).astype(np.int64)


def sine(a):
    a = np.asarray(a, dtype=np.int64) & 1023
    quadrant = a >> 8
    i = a & 255
    value = np.where((quadrant & 1) == 0, QUARTER[i], QUARTER[255 - i])
    return np.where(quadrant >= 2, -value, value)


# register map

ID = 0x000
CONTROL = 0x001
TEMPLATE_EN = 0x002
WEDGES = 0x003
WEDGE_CFG = 0x004
ASP_CFG = 0x005
MF_SHIFT = 0x006
EXC_CFG = 0x007
NCO_FTW = 0x008
HARM_NUM0 = 0x009
HARM_NUM1 = 0x00A
HARM_EN = 0x00B
STATS_CFG = 0x00C
TD_CODES = 0x00D
TD_RULE = 0x00E
TD_CMD = 0x00F
TD_STATUS = 0x010
STATUS = 0x011
LOST = 0x012
ERRORS = 0x013
TD_WINDOW = 0x014
COEF = 0x020
MEM_ADDR = 0x030
MEM_WDATA_LO = 0x031
MEM_WDATA_HI = 0x032
MEM_CMD = 0x033
MEM_RDATA_LO = 0x034
MEM_RDATA_HI = 0x035

ID_VALUE = 0x50544144

WRITE_MASK = {
    CONTROL: 0x3F,
    WEDGES: 0x1FF,
    WEDGE_CFG: 0xFFFFF7,
    ASP_CFG: 0xFFFF,
    EXC_CFG: 0xFF,
    NCO_FTW: 0xFFFFFF,
    HARM_NUM0: 0x3F3F3F3F,
    HARM_NUM1: 0x3F3F3F3F,
    HARM_EN: 0xFF,
    STATS_CFG: 0x0FFFFFFF,
    TD_CODES: 0x3FFFFFFF,
    TD_RULE: 0xFFFFFFFF,
    MEM_ADDR: 0x71FF,
    MEM_WDATA_LO: 0xFFFFFFFF,
    MEM_WDATA_HI: 0xFFFFFFFF,
}

RESET_VALUE = {
    WEDGES: 0x000001FF,
    WEDGE_CFG: 0x00123433,
    ASP_CFG: 0x00001018,
    EXC_CFG: 0x00000040,
    HARM_NUM0: 0x04030201,
    HARM_NUM1: 0x08070605,
    HARM_EN: 0x000000FF,
    STATS_CFG: 0x00004090,
    TD_CODES: 0x020FA100,
    TD_RULE: 0x04010884,
}


def set_templates(count):
    # The fields and COEF words of absent templates are unmapped, so they leave the write masks here. The
    # tables are changed in place, since the generators hold them by name.
    global NUM_TEMPLATES, TEMPLATE_MASK
    if not 2 <= count <= 4:
        raise ValueError("%d templates, the block builds two to four" % count)
    NUM_TEMPLATES = count
    TEMPLATE_MASK = (1 << count) - 1
    WRITE_MASK[TEMPLATE_EN] = TEMPLATE_MASK
    WRITE_MASK[MF_SHIFT] = (1 << 4 * count) - 1
    for m in range(16):
        if m < 4 * count:
            WRITE_MASK[COEF + m] = 0xFFFFFFFF
        else:
            WRITE_MASK.pop(COEF + m, None)
    RESET_VALUE[TEMPLATE_EN] = TEMPLATE_MASK
    RESET_VALUE[MF_SHIFT] = 0x00006666 & WRITE_MASK[MF_SHIFT]


# templates built, two unless a generator asks for more
set_templates(2)


def set_wedge_bits(bits):
    # The 10-bit index takes the record bit that the kind no longer needs, and td_m and td_n leave TD_RULE
    # for TD_WINDOW, since TD_RULE has no free bit for them.
    global WEDGE_BITS, WEDGE_COUNT, WEDGE_MASK, KIND_SHIFT
    if bits not in (9, 10):
        raise ValueError("%d-bit wedge index, the block builds 9 or 10" % bits)
    WEDGE_BITS = bits
    WEDGE_COUNT = 1 << bits
    WEDGE_MASK = WEDGE_COUNT - 1
    KIND_SHIFT = 51 + bits
    WRITE_MASK[WEDGES] = WEDGE_MASK
    RESET_VALUE[WEDGES] = WEDGE_MASK
    WRITE_MASK[MEM_ADDR] = 0x7000 | WEDGE_MASK
    if bits == 9:
        WRITE_MASK[TD_RULE] = 0xFFFFFFFF
        RESET_VALUE[TD_RULE] = 0x04010884
        WRITE_MASK.pop(TD_WINDOW, None)
        RESET_VALUE.pop(TD_WINDOW, None)
    else:
        WRITE_MASK[TD_RULE] = 0x00003FFF
        RESET_VALUE[TD_RULE] = 0x00000884
        WRITE_MASK[TD_WINDOW] = 0x03FF03FF
        RESET_VALUE[TD_WINDOW] = 0x00080004


# wedge index width, 9 bits unless a generator asks for 10
set_wedge_bits(9)

READER, HARMONIC = 0, 1
CLEARS = {
    TEMPLATE_EN: (READER,),
    COEF: (READER,),
    MF_SHIFT: (READER,),
    WEDGE_CFG: (READER, HARMONIC),
    WEDGES: (READER, HARMONIC),
    NCO_FTW: (HARMONIC,),
    HARM_NUM0: (HARMONIC,),
    HARM_NUM1: (HARMONIC,),
    STATS_CFG: (HARMONIC,),
}

MEMORIES = ("base", "hmean0", "hmean1", "hvar0", "hvar1", "peak")

# record kinds and touchdown states
ASPERITY, EXCURSION, CONTACT, TOUCHDOWN, ANOMALY = 1, 2, 3, 4, 5
IDLE, WAIT, DWELL, DONE, STOPPED = 0, 1, 2, 3, 4
GENERAL_ORDER = (EXCURSION, CONTACT, TOUCHDOWN, ANOMALY)

# stimulus and expected words
OP_ECS, OP_RDR, OP_STROBE, OP_TRACK, OP_READY = 0x01, 0x02, 0x03, 0x04, 0x05
OP_WRITE, OP_READ, OP_POLL, OP_RST, OP_REG_RST, OP_END = 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0C
KIND_RECORD, KIND_HEATER, KIND_END = 0x01, 0x02, 0x03
UNKNOWN_CYCLE = 0xFFFFFFFF

# host access slot, long enough for a full four-phase handshake
ACCESS_CYCLES = 64


class Stim:
    serial_counter = 0

    def __init__(self, cycle, op, **fields):
        self.cycle = cycle
        self.op = op
        self.data = fields.get("data", 0)
        self.addr = fields.get("addr", 0)
        self.mask = fields.get("mask", 0xFFFFFFFF)
        self.retries = fields.get("retries", 0)
        self.offset = fields.get("offset", 0)
        self.length = fields.get("length", 0)
        self.expected = fields.get("expected")
        # an access placed by the testbench's own clocks, with its delay from start to effect in edges
        self.delay = fields.get("delay")
        self.exact = fields.get("exact", False)
        Stim.serial_counter += 1
        self.serial = Stim.serial_counter

    def payload(self):
        if self.op in (OP_ECS, OP_RDR, OP_STROBE, OP_TRACK, OP_READY):
            return self.data
        if self.op == OP_WRITE:
            return (self.addr << 32) | (self.data & 0xFFFFFFFF)
        if self.op in (OP_READ, OP_POLL):
            word = (self.mask << 44) | (self.addr << 32) | ((self.expected or 0) & 0xFFFFFFFF)
            if self.op == OP_POLL:
                word |= self.retries << 80
            return word
        if self.op in (OP_RST, OP_REG_RST):
            return (self.offset << 16) | self.length
        return 0

    def word(self):
        return "%08x%02x%022x" % (self.cycle, self.op, self.payload())


def record_word(cycle, value):
    return "%08x%02x%06x%016x" % (cycle, KIND_RECORD, 0, value)


def heater_word(cycle, value):
    return "%08x%02x%06x%016x" % (cycle, KIND_HEATER, 0, value)


def end_word(cycle):
    return "%08x%02x%06x%016x" % (cycle, KIND_END, 0, 0)


def record_kind(value):
    return value >> KIND_SHIFT


def record_index(value):
    return (value >> 47) & WEDGE_MASK


class Word:
    # a history word in use, with the group clear count at its read
    def __init__(self, group, epoch, valid, fields=None):
        self.group = group
        self.epoch = epoch
        self.valid_at_read = valid
        self.fields = fields


class Wedge:
    def __init__(self, index, strobe, revolution, foreign, epochs, previous):
        self.index = index
        self.strobe = strobe
        self.revolution = revolution
        self.foreign = foreign
        self.epochs = list(epochs)
        self.previous = previous
        self.base = None
        self.peak = None
        self.harmonic = None
        self.ecs_count = 0
        self.rdr_count = 0
        self.ecs_sum = 0
        self.rdr_sum = 0
        self.square_sum = 0
        self.harmonic_count = 0
        self.i_sum = np.zeros(8, dtype=np.int64)
        self.q_sum = np.zeros(8, dtype=np.int64)
        self.peak_max = [0] * NUM_TEMPLATES
        self.flagged = [False] * NUM_TEMPLATES
        self.excursion_seen = False
        self.harmonic_armed = False


class PregelTad:
    def __init__(self, period_ns=8.333, write_delay=12, release_skew=0, timed_shift=0, faults=()):
        # faults are deliberate departures from the specification, used to show that a case detects them
        self.faults = set(faults)
        self.period = period_ns
        self.write_delay = write_delay
        self.release_skew = release_skew
        # the crossing can take one edge more than the testbench's timing gives
        self.timed_shift = timed_shift

        self.edge = 0
        self.stimulus = {}
        self.track_edges = set()
        self.track_last = False
        self.ready_changes = {}
        self.ready = 1

        self.host_free = 0
        self.host_due = {}
        self.accesses = []
        self.read_values = {}

        self.windows = []
        self.window_start = {}
        self.live_edge = None

        self.memory = {name: [None] * WEDGE_COUNT for name in MEMORIES}

        self.transfers = []
        self.heater_changes = []
        self.heater_out = 0
        self.lost_records = []
        self.arise_log = []
        self.energy_log = []
        self.magnitude_log = []
        self.residual_log = []
        self.excursion_log = []

        self.early = {}
        self.late = {}
        self.arising = {}
        self._power_on()

    # state

    def _power_on(self):
        self.regs = {addr: RESET_VALUE.get(addr, 0) for addr in WRITE_MASK}
        # per register, the edge of each write and the value that stood before it
        self.history = {}
        self.lost_general = 0
        self.lost_asperity = 0
        self.lost_clear_edge = None
        self.errors_ecs = 0
        self.errors_rdr = 0
        self.errors_wedge = 0

        self.wedge_seen = False
        self.last_strobe = None
        self.previous_index = None
        self.predicted = None
        self.revolution = 0
        self.wedge = None
        self.dropped = None
        self.current_index = 0
        self.ended = []

        self.epoch = [0, 0]
        self.valid = [np.zeros(WEDGE_COUNT, dtype=bool), np.zeros(WEDGE_COUNT, dtype=bool)]
        self.revs = [0, 0]

        self.tracker_ecs = 0
        self.tracker_rdr = 0
        self.delay_line = np.zeros(16, dtype=np.int64)
        self.lanes = [[0, 0] for _ in range(NUM_TEMPLATES)]
        self.phase = 0
        self.harmonic_clear = None
        self.restarts = set()
        self.last_ecs = None
        self.last_rdr = None

        self.td_state = IDLE
        self.wait_edge = -1
        self.heater = 0
        self.contact_code = 0
        self.consecutive = 0
        self.dwell_count = 0
        self.counting = False
        self.hot = 0

        self.out = None
        self.asperity_queue = deque()
        self.fifo = deque()
        self.hold = {kind: None for kind in GENERAL_ORDER}
        self.asperity_source = None

        self.mem_busy_until = -1
        self.mem_rdata = 0

        self.early.clear()
        self.late.clear()
        self.arising.clear()

    def field(self, addr, low, width):
        return (self.regs[addr] >> low) & ((1 << width) - 1)

    def control(self, bit):
        return (self.regs[CONTROL] >> bit) & 1

    def setting(self, addr, edge):
        # the value that stands after the edge
        value = self.regs[addr]
        for written, before in reversed(self.history.get(addr, ())):
            if written <= edge:
                break
            value = before
        return value

    def written_since(self, addrs, edge):
        return any(self.history.get(addr) and self.history[addr][-1][0] > edge for addr in addrs)

    def _sample_setting(self, addr, capture, stage):
        return self.setting(addr, capture + stage)

    def _wedge_setting(self, addr, strobe, stage):
        return self.setting(addr, strobe + stage)

    def armed(self, group):
        return self.revs[group] >= self.field(WEDGE_CFG, 12, 4) + 1

    def word_valid(self, word):
        return word is not None and word.valid_at_read and word.epoch == self.epoch[word.group]

    def is_live(self, edge):
        return self.live_edge is None or edge >= self.live_edge

    # stimulus

    def add(self, stim):
        if stim.cycle < self.edge:
            raise ValueError("stimulus at %d added after edge %d" % (stim.cycle, self.edge))
        op = stim.op
        if op in (OP_WRITE, OP_READ, OP_POLL):
            start = max(stim.cycle, self.host_free)
            self.host_free = start + ACCESS_CYCLES
            access = {"stim": stim, "start": start, "edge": None}
            self.accesses.append(access)
            delay = self.write_delay
            if stim.delay is not None:
                delay = stim.delay + (0 if stim.exact else self.timed_shift)
            self.host_due.setdefault(start + delay, []).append(access)
            return
        if op == OP_TRACK:
            for edge in range(stim.cycle, stim.cycle + stim.data):
                self.track_edges.add(edge)
            return
        if op == OP_READY:
            self.ready_changes[stim.cycle] = stim.data & 1
            return
        if op in (OP_RST, OP_REG_RST):
            offset_ns = stim.offset / 10.0
            first = stim.cycle + max(1, math.ceil(offset_ns / self.period - 1e-9))
            release = stim.cycle + math.floor((offset_ns + stim.length) / self.period) + 1
            # the register front end is back two reg_clk edges after the release
            port_live = release + math.ceil(75.0 / self.period) + self.release_skew
            live = release + 2 + self.release_skew if op == OP_RST else None
            window = {"first": first, "live": live, "port_live": port_live}
            self.windows.append(window)
            self.window_start.setdefault(first, []).append(window)
            return
        if op == OP_END:
            return
        self.stimulus.setdefault(stim.cycle, []).append(stim)

    def run(self, until):
        while self.edge < until:
            self._step(self.edge)
            self.edge += 1

    # edge

    def _step(self, edge):
        if edge in self.ready_changes:
            self.ready = self.ready_changes[edge]

        for window in self.window_start.get(edge, []):
            self._window_start(window, edge)
        live = self.is_live(edge)

        for access in self.host_due.pop(edge, []):
            self._access(access, edge)

        # a track change clears once, at the first edge that captures it high
        track = live and edge in self.track_edges
        if track and not self.track_last:
            self._clear(READER, edge)
            self._clear(HARMONIC, edge)
        self.track_last = track

        if live:
            for action in self.early.pop(edge, []):
                action(edge)

            events = self.stimulus.pop(edge, [])
            for stim in events:
                if stim.op == OP_STROBE:
                    self._strobe(edge, stim.data & WEDGE_MASK)
            for stim in events:
                if stim.op == OP_ECS:
                    self._capture(edge, True, stim.data & 0xFFF)
                elif stim.op == OP_RDR:
                    self._capture(edge, False, stim.data & 0x3FF)

            for action in self.late.pop(edge, []):
                action(edge)

            self._event_unit(edge)
        else:
            self.stimulus.pop(edge, None)
            self.early.pop(edge, None)
            self.late.pop(edge, None)
            self.arising.pop(edge, None)

        if self.heater != self.heater_out:
            self.heater_out = self.heater
            self.heater_changes.append({"edge": edge + 1, "value": self.heater, "async": False})

    def _later(self, table, edge, action):
        table.setdefault(edge, []).append(action)

    def _window_start(self, window, edge):
        if window["live"] is not None:
            self._reset(edge, window["live"])
        # the host holds a request that was not acknowledged, so it is served again
        for access in self.accesses:
            if access.get("edge") is not None and access["edge"] <= edge < access["start"] + 40:
                access["edge"] = None
                self._postpone(access, window["port_live"])

    def _reset(self, edge, live):
        for wedge in self.ended + ([self.wedge] if self.wedge else []):
            self._forget(wedge, (READER, HARMONIC))
        self._power_on()
        self.live_edge = max(live, self.live_edge or 0)
        if self.heater_out != 0:
            self.heater_out = 0
            self.heater_changes.append({"edge": edge, "value": 0, "async": True})

    # register port

    def _postpone(self, access, live):
        effect = live + self.write_delay
        self.host_due.setdefault(effect, []).append(access)
        self.host_free = max(self.host_free, effect - self.write_delay + ACCESS_CYCLES)

    def _access(self, access, edge):
        blocked = None
        for window in self.windows:
            if window["first"] <= edge < window["port_live"]:
                blocked = max(blocked or 0, window["port_live"])
        if blocked is not None:
            self._postpone(access, blocked)
            return
        stim = access["stim"]
        access["edge"] = edge
        if stim.op == OP_WRITE:
            self._write(stim.addr, stim.data & 0xFFFFFFFF, edge)
        else:
            self.read_values[stim.serial] = self._read(stim.addr, edge)

    def _read(self, addr, edge):
        if addr == ID:
            return ID_VALUE
        if addr == TD_STATUS:
            return self.td_state | (self.heater << 3) | (self.contact_code << 13)
        if addr == STATUS:
            value = int(self.armed(READER)) | (int(self.armed(HARMONIC)) << 1)
            value |= (min(15, self.revs[READER]) << 2) | (min(15, self.revs[HARMONIC]) << 6)
            value |= (self.current_index << 10) | (int(self.wedge is not None) << (10 + WEDGE_BITS))
            return value
        if addr == LOST:
            return self.lost_general | (self.lost_asperity << 16)
        if addr == ERRORS:
            return self.errors_ecs | (self.errors_rdr << 8) | (self.errors_wedge << 16)
        if addr == MEM_CMD:
            return int(edge <= self.mem_busy_until)
        if addr == MEM_RDATA_LO:
            return None if self.mem_rdata is None else self.mem_rdata & 0xFFFFFFFF
        if addr == MEM_RDATA_HI:
            return None if self.mem_rdata is None else self.mem_rdata >> 32
        if addr in WRITE_MASK:
            return self.regs[addr]
        return 0

    def _write(self, addr, data, edge):
        if addr == LOST:
            self.lost_general = self.lost_asperity = 0
            self.lost_clear_edge = edge
            return
        if addr == ERRORS:
            self.errors_ecs = self.errors_rdr = self.errors_wedge = 0
            return
        if addr == TD_CMD:
            # ahead of a restart at the same edge, which then finds the state that the command left
            self.early.setdefault(self._command_edge(edge), []).insert(0, partial(self._command, data))
            return
        if addr == MEM_CMD:
            if edge > self.mem_busy_until and data & 3:
                self._window(bool(data & 2), edge)
            return
        if addr not in WRITE_MASK:
            if "absent_clear" in self.faults and COEF <= addr < COEF + 16:
                self._clear(READER, edge)
            return
        old = self.regs[addr]
        self.regs[addr] = data & WRITE_MASK[addr]
        self.history.setdefault(addr, []).append((edge, old))
        if addr == CONTROL:
            self._control_change(old, self.regs[addr], edge)
            return
        if addr == WEDGES:
            self.predicted = None
        register = COEF if COEF <= addr < COEF + 4 * NUM_TEMPLATES else addr
        groups = CLEARS.get(register, ())
        if ("no_clear", register) in self.faults:
            groups = ()
        for group in groups:
            self._clear(group, edge)

    def _control_change(self, old, new, edge):
        rose = new & ~old
        fell = old & ~new
        if rose & 1:
            self.wedge_seen = False
            self.previous_index = None
            self.predicted = None
        if fell & 1:
            if self.wedge is not None:
                self._forget(self.wedge, (READER, HARMONIC))
            self.dropped = self.wedge
            self.wedge = None
        if rose & 2 and ("no_clear", CONTROL) not in self.faults:
            self._clear(HARMONIC, edge)
        if fell & 2:
            self._restart_later(edge + 1)

    def _window(self, write, edge):
        select = self.field(MEM_ADDR, 12, 3)
        index = self.field(MEM_ADDR, 0, WEDGE_BITS)
        if select >= len(MEMORIES):
            return
        name = MEMORIES[select]
        self.mem_busy_until = edge + 1
        if write:
            if name == "peak":
                self.memory[name][index] = self.regs[MEM_WDATA_LO]
            else:
                self.memory[name][index] = self.regs[MEM_WDATA_LO] | (self.regs[MEM_WDATA_HI] << 32)
        else:
            self.mem_rdata = self.memory[name][index]

    # history groups

    def _clear(self, group, edge):
        self.epoch[group] += 1
        self.valid[group][:] = False
        self.revs[group] = 0
        for wedge in self.ended:
            if wedge.strobe_end + 40 >= edge:
                if "late_writeback" in self.faults and group == READER and edge > wedge.strobe_end \
                        and getattr(wedge, "reader_done", False) and not wedge.foreign:
                    self.valid[group][wedge.index] = True
                    wedge.late_fault = True
                else:
                    self._forget(wedge, (group,))
        if self.wedge is not None:
            self._forget(self.wedge, (group,))
        if group == HARMONIC:
            self.phase = 0
            self.harmonic_clear = edge
            self._restart_later(edge + 1)

    def _forget(self, wedge, groups):
        # a discarded wedge may or may not have reached its memory words
        if wedge.foreign:
            return
        names = []
        if READER in groups:
            names += ["base", "peak"]
        if HARMONIC in groups:
            names += ["hmean0", "hmean1", "hvar0", "hvar1"]
        for name in names:
            self.memory[name][wedge.index] = None

    # wedges

    def _strobe(self, edge, index):
        if not self.control(0):
            return
        if self.last_strobe is not None and edge - self.last_strobe < 64:
            self._anomaly(edge, 3, self.predicted if self.predicted is not None else 0)
            return

        count = self.regs[WEDGES] + 1
        cause = 0
        if index >= count:
            cause = 1
        elif self.predicted is not None and index != self.predicted:
            cause = 2
        predicted = self.predicted if self.predicted is not None else 0
        tick = self.previous_index is not None and index <= self.previous_index

        old = self.wedge
        if old is not None:
            old.strobe_end = edge
            old.harmonic_armed = self.armed(HARMONIC)
            self._write_base(old, edge)
            self.ended = [w for w in self.ended if w.strobe_end + 41 >= edge] + [old]

        if tick:
            self.revolution = (self.revolution + 1) % 16
            # a count of 16 arms at learn_revs = 15, while STATUS stops at 15
            self.revs = [min(16, r + 1) for r in self.revs]
            self._later(self.late, edge + 2, self._arm)
            self._later(self.late, edge + 41, partial(self._search_tick, edge))

        # a dropped wedge leaves its words in use for the start of the next one
        new = Wedge(index, edge, self.revolution, index >= count, self.epoch, old if old is not None else self.dropped)
        self.dropped = None
        new.base = self._read_word(READER, "base", new)
        self.wedge = new
        self.current_index = index
        self.wedge_seen = True
        self.last_strobe = edge
        self.previous_index = index
        self.predicted = index + 1 if index + 1 < count else 0

        # the peak write-back takes TEMPLATE_EN after T+15, and a sample captured at T+16 already uses n's word
        self._later(self.early, edge + 16, partial(self._finish_peak, old, new))
        self._later(self.late, edge + 40, partial(self._finish_harmonic, old, new))

        if cause:
            self._anomaly(edge, cause, predicted)

    def _anomaly(self, edge, cause, predicted):
        self.errors_wedge = min(255, self.errors_wedge + 1)
        if self.control(5):
            payload = (cause << 45) | predicted
            self._arise(edge + 1, self._record(ANOMALY, self.current_index, self.revolution, payload))

    def _read_word(self, group, name, wedge):
        if wedge.foreign:
            return Word(group, self.epoch[group], False)
        valid = bool(self.valid[group][wedge.index]) and wedge.epochs[group] == self.epoch[group]
        value = self.memory[name][wedge.index]
        if valid and value is None:
            raise RuntimeError("valid history word %s[%d] with unknown contents" % (name, wedge.index))
        return Word(group, self.epoch[group], valid, value)

    def _complete(self, wedge, group):
        size = 1 << self.field(WEDGE_CFG, 0, 3)
        if wedge.foreign or wedge.epochs[group] != self.epoch[group]:
            return False
        if group == READER:
            return wedge.ecs_count >= size and wedge.rdr_count >= size
        return self._demod_held(wedge) and wedge.harmonic_count >= size

    def _demod_window(self, wedge):
        return wedge.strobe + 2, wedge.strobe_end + 1

    def _demod_held(self, wedge):
        # hdemod_en must stand set after every edge from T_o+2 to T+1
        first, last = self._demod_window(wedge)
        if not (self.setting(CONTROL, first) >> 1) & 1:
            return False
        for written, _ in self.history.get(CONTROL, ()):
            if first < written <= last and not (self.setting(CONTROL, written) >> 1) & 1:
                return False
        return True

    def _write_base(self, wedge, edge):
        wedge.reader_done = self._complete(wedge, READER)
        if not wedge.reader_done:
            return
        size_log = self.field(WEDGE_CFG, 0, 3)
        base_shift = self.field(WEDGE_CFG, 4, 4)
        mean_ecs = sat(rshr(wedge.ecs_sum * 256, size_log), 20)
        mean_rdr = sat(rshr(wedge.rdr_sum * 1024, size_log), 20)
        square = sat(rshr(wedge.square_sum, size_log), 24, False)
        word = wedge.base
        if self.word_valid(word):
            b_ecs, b_rdr, q = unpack_base(word.fields)
            b_ecs = sat(b_ecs + rshr(mean_ecs - b_ecs, base_shift), 20)
            b_rdr = sat(b_rdr + rshr(mean_rdr - b_rdr, base_shift), 20)
            q = sat(q + rshr(square - q, base_shift), 24, False)
        else:
            b_ecs, b_rdr, q = mean_ecs, mean_rdr, square
        self.memory["base"][wedge.index] = pack_base(b_ecs, b_rdr, q)
        wedge.base_written = self.memory["base"][wedge.index]
        self.valid[READER][wedge.index] = True

    def _finish_peak(self, old, new, edge):
        if old is not None and getattr(old, "reader_done", False):
            if old.epochs[READER] != self.epoch[READER] and not getattr(old, "late_fault", False):
                self._forget(old, (READER,))
            else:
                enables = self._wedge_setting(TEMPLATE_EN, old.strobe_end, 15) & TEMPLATE_MASK
                shift = (self._wedge_setting(WEDGE_CFG, old.strobe_end, 14) >> 20) & 15
                word = old.peak
                valid = self.word_valid(word)
                stored = unpack_peak(word.fields) if valid else [0] * NUM_TEMPLATES
                result = []
                for t in range(NUM_TEMPLATES):
                    if not (enables >> t) & 1:
                        result.append(0)
                    elif not valid:
                        result.append(old.peak_max[t])
                    elif old.flagged[t]:
                        result.append(stored[t])
                    else:
                        result.append(sat(stored[t] + rshr(old.peak_max[t] - stored[t], shift), 8, False))
                self.memory["peak"][old.index] = pack_peak(result)
        if new.foreign:
            new.peak = Word(READER, new.base.epoch, False)
        else:
            new.peak = Word(READER, new.base.epoch, new.base.valid_at_read, self.memory["peak"][new.index])

    def _finish_harmonic(self, old, new, edge):
        if old is not None and not old.foreign:
            if old.epochs[HARMONIC] != self.epoch[HARMONIC]:
                self._forget(old, (HARMONIC,))
            elif self._complete(old, HARMONIC):
                self._statistics(old, edge)
        if self.wedge is new:
            new.harmonic = self._read_word(HARMONIC, "hmean0", new)
            if new.harmonic.valid_at_read:
                new.harmonic.fields = [self.memory[name][new.index] for name in ("hmean0", "hmean1", "hvar0", "hvar1")]
        else:
            new.harmonic = Word(HARMONIC, -1, False)

    def _statistics(self, wedge, edge):
        size_log = self.field(WEDGE_CFG, 0, 3)
        stats_shift = self.field(WEDGE_CFG, 16, 4)
        k2 = self.field(STATS_CFG, 0, 8)
        floor = self.field(STATS_CFG, 8, 16)
        energy_shift = self.field(STATS_CFG, 24, 4)

        i_q = sat(rshr(wedge.i_sum, size_log + 6), 16)
        q_q = sat(rshr(wedge.q_sum, size_log + 6), 16)
        energy = sat(rshr(i_q * i_q + q_q * q_q, 12 + energy_shift), 16, False)

        word = wedge.harmonic
        valid = self.word_valid(word)
        if valid:
            mean = unpack_slots(word.fields[0], word.fields[1])
            var = unpack_slots(word.fields[2], word.fields[3])
        else:
            mean = np.zeros(8, dtype=np.int64)
            var = np.zeros(8, dtype=np.int64)
        d = energy - mean
        var_floor = np.maximum(var, floor)
        cross = (d > 0) & (d * d > k2 * var_floor * 16)
        strobe = wedge.strobe_end
        enabled = (self._wedge_setting(CONTROL, strobe, 17) >> 1) & 1
        if not (valid and wedge.harmonic_armed and enabled):
            cross[:] = False

        if valid:
            new_mean = sat(mean + rshr(d, stats_shift), 16, False)
            new_var = sat(var + rshr(sat(rshr(d * d, 8), 27, False) - var, stats_shift), 16, False)
            new_mean = np.where(cross, mean, new_mean)
            new_var = np.where(cross, var, new_var)
        else:
            new_mean = energy.copy()
            new_var = np.zeros(8, dtype=np.int64)
        self.memory["hmean0"][wedge.index], self.memory["hmean1"][wedge.index] = pack_slots(new_mean)
        self.memory["hvar0"][wedge.index], self.memory["hvar1"][wedge.index] = pack_slots(new_var)
        self.valid[HARMONIC][wedge.index] = True

        # slot j takes its HARM_EN bit at T+21+j
        mask = 0
        for j in range(8):
            if cross[j] and (self._wedge_setting(HARM_EN, strobe, 20 + j) >> j) & 1:
                mask |= 1 << j
        wedge.energy = energy
        wedge.contact_mask = mask
        self.energy_log.append((edge, wedge.index, energy))
        if mask:
            lowest = (mask & -mask).bit_length() - 1
            if (self._wedge_setting(CONTROL, strobe, 39) >> 4) & 1:
                payload = (mask << 39) | int(energy[lowest])
                self._arise(edge, self._record(CONTACT, wedge.index, wedge.revolution, payload))
            counted = wedge.index < self._td_n(strobe)
            if self.td_state == DWELL and self.counting and counted:
                self.hot += 1

    # samples

    def _capture(self, edge, ecs, data):
        if not self.control(0) or not self.wedge_seen or self.wedge is None:
            return
        last = self.last_ecs if ecs else self.last_rdr
        if last is not None and edge - last < 8:
            if ecs:
                self.errors_ecs = min(255, self.errors_ecs + 1)
            else:
                self.errors_rdr = min(255, self.errors_rdr + 1)
            return
        if ecs:
            self.last_ecs = edge
        else:
            self.last_rdr = edge

        # samples up to T+15 still use the words of the wedge that ended at T
        wedge = self.wedge
        source = wedge.previous if edge - wedge.strobe < 16 else wedge
        base = source.base if source is not None else None
        peak = source.peak if source is not None else None

        # validity as it stands after the capture edge follows the sample through its pipeline, and so do the
        # revolutions since the clear, which the arming compare meets one edge later
        revs = self.revs[READER]
        base = base if self.word_valid(base) else None
        peak = peak if self.word_valid(peak) else None
        if ecs:
            number = min(255, wedge.ecs_count)
            wedge.ecs_count += 1
            self._ecs_sample(wedge, base, revs, signed(data, 12), number, edge)
        else:
            number = min(255, wedge.rdr_count)
            wedge.rdr_count += 1
            self._rdr_sample(wedge, base, peak, source, revs, signed(data, 10), number, edge)

    def _baseline(self, word, position):
        if word is None:
            return 0
        return unpack_base(word.fields)[position]

    def _armed_for(self, revs, capture):
        learn = (self._sample_setting(WEDGE_CFG, capture, 1) >> 12) & 15
        return revs >= learn + 1

    def _track_shift(self, capture):
        return max(1, (self._sample_setting(WEDGE_CFG, capture, 1) >> 8) & 15)

    def _ecs_sample(self, wedge, word, revs, sample, number, capture):
        size = 1 << self.field(WEDGE_CFG, 0, 3)
        d = sample * 256 - self._baseline(word, 0) - self.tracker_ecs
        residual = sat(rshr(d, 8), 13)
        self.residual_log.append((capture, residual, None if word is None else unpack_base(word.fields)[2]))
        if number < size:
            wedge.ecs_sum += sample
            wedge.square_sum += residual * residual
        self._later(self.late, capture + 2, partial(self._ecs_stage, wedge, word, revs, d, residual, number, capture))

    def _ecs_stage(self, wedge, word, revs, d, residual, number, capture, edge):
        self.tracker_ecs = sat(self.tracker_ecs + rshr(d, self._track_shift(capture)), 20)

        # the demodulator takes the residual at C+3 and drops it next to a clear
        size = 1 << self.field(WEDGE_CFG, 0, 3)
        cleared = self.harmonic_clear is not None and self.harmonic_clear >= capture + 1
        if (self._sample_setting(CONTROL, capture, 2) >> 1) & 1 and not cleared:
            phi = self.phase
            self.phase = (self.phase + self.field(NCO_FTW, 0, 24)) & 0xFFFFFF
            if wedge.harmonic_count < size:
                harmonics = np.array([self.field(HARM_NUM0 + j // 4, 8 * (j % 4), 6) for j in range(8)], dtype=np.int64)
                angle = ((harmonics * phi) & 0xFFFFFF) >> 14
                e = sat(rshr(residual, 1), 12)
                wedge.i_sum += e * sine(angle + 256)
                wedge.q_sum += e * sine(angle)
                wedge.harmonic_count += 1

        self._later(self.late, capture + 4, partial(self._excursion, wedge, word, revs, residual, number, capture))

    def _excursion(self, wedge, word, revs, residual, number, capture, edge):
        if word is None or not self._armed_for(revs, capture):
            return
        q = unpack_base(word.fields)[2]
        square = residual * residual
        if square * 16 <= (self._sample_setting(EXC_CFG, capture, 1) & 0xFF) * q:
            return
        if wedge.excursion_seen:
            return
        wedge.excursion_seen = True
        self.excursion_log.append(capture)
        if (self._sample_setting(CONTROL, capture, 3) >> 3) & 1:
            payload = (number << 35) | sat(square, 24, False)
            self._arise(capture + 4, self._record(EXCURSION, wedge.index, wedge.revolution, payload))

    def _rdr_sample(self, wedge, word, peak, source, revs, sample, number, capture):
        size = 1 << self.field(WEDGE_CFG, 0, 3)
        d = sample * 1024 - self._baseline(word, 1) - self.tracker_rdr
        residual = sat(rshr(d, 10), 11)
        if number < size:
            wedge.rdr_sum += sample

        self.delay_line[1:] = self.delay_line[:-1].copy()
        self.delay_line[0] = residual
        taps = self.delay_line.copy()
        self._later(self.late, capture + 2, partial(self._rdr_stage, d, capture))
        self._later(self.late, capture + 14,
                    partial(self._rdr_compare, wedge, peak, source, revs, taps, number, capture))

    def _rdr_stage(self, d, capture, edge):
        self.tracker_rdr = sat(self.tracker_rdr + rshr(d, self._track_shift(capture)), 20)

    def _rdr_compare(self, wedge, peak, source, revs, taps, number, capture, edge):
        magnitudes = self._filter(taps, capture)
        self.magnitude_log.append((capture, magnitudes))
        for t in range(NUM_TEMPLATES):
            wedge.peak_max[t] = max(wedge.peak_max[t], magnitudes[t])
        self._asperity(wedge, peak, source, revs, magnitudes, number, capture)

    def _filter(self, taps, capture):
        # The MAC step of tap k loads at C+4+k and the magnitude at C+13. A template gated off at a step
        # skips it and keeps its product and accumulator, which the next step it runs then adds in.
        settings = [TEMPLATE_EN, MF_SHIFT] + [COEF + m for m in range(4 * NUM_TEMPLATES)]
        steady = not self.written_since(settings, capture)
        magnitudes = []
        for t in range(NUM_TEMPLATES):
            product, accumulator = self.lanes[t]
            if steady:
                if (self.regs[TEMPLATE_EN] >> t) & 1:
                    coef = self.coefficients(t)
                    products = coef[:8] * taps[:8] + coef[8:] * taps[8:]
                    product, accumulator = int(products[7]), int(products[:7].sum())
            else:
                for k in range(8):
                    if not (self._sample_setting(TEMPLATE_EN, capture, 3 + k) >> t) & 1:
                        continue
                    accumulator = signed((0 if k == 1 else accumulator) + product, 23)
                    coef = self.coefficients(t, lambda addr: self._sample_setting(addr, capture, 3 + k))
                    product = int(coef[k] * taps[k] + coef[k + 8] * taps[k + 8])
            self.lanes[t] = [product, accumulator]
            lane_sum = signed(accumulator + product, 23)
            if (self._sample_setting(TEMPLATE_EN, capture, 12) >> t) & 1:
                shift = (self._sample_setting(MF_SHIFT, capture, 12) >> (4 * t)) & 15
                magnitudes.append(min(255, rshr(abs(lane_sum), 8 + shift)))
            else:
                magnitudes.append(0)
        return magnitudes

    def coefficients(self, template, read=None):
        taps = []
        for m in range(4):
            address = COEF + 4 * template + m
            word = self.regs[address] if read is None else read(address)
            for b in range(4):
                taps.append(signed(word >> (8 * b), 8))
        return np.array(taps, dtype=np.int64)

    def _thresholds(self, stored, source, capture):
        # the threshold register loads at T+29 for the word in use and two edges after each ASP_CFG write,
        # each load taking the gain that stood two edges before it and the margin one edge before
        gain, margin = self._threshold_settings(source.strobe + 29, capture)
        return [min(511, rshr(stored[t] * gain, 4) + margin) for t in range(NUM_TEMPLATES)]

    def _threshold_settings(self, load, capture):
        for written, _ in reversed(self.history.get(ASP_CFG, ())):
            if written + 2 <= capture + 13:
                load = max(load, written + 2)
                break
        return self.setting(ASP_CFG, load - 2) & 0xFF, (self.setting(ASP_CFG, load - 1) >> 8) & 0xFF

    def _asperity(self, wedge, word, source, revs, magnitudes, number, capture):
        if word is None or not self._armed_for(revs, capture):
            return
        thresholds = self._thresholds(unpack_peak(word.fields), source, capture)
        enables = self._sample_setting(TEMPLATE_EN, capture, 13)
        mask = 0
        for t in range(NUM_TEMPLATES):
            if (enables >> t) & 1 and magnitudes[t] > thresholds[t]:
                mask |= 1 << t
                wedge.flagged[t] = True
        if mask and (self._sample_setting(CONTROL, capture, 14) >> 2) & 1:
            payload = (mask << 43) | (number << 35)
            for t in range(NUM_TEMPLATES):
                payload |= magnitudes[t] << (8 * t)
            self._arise(capture + 16, self._record(ASPERITY, wedge.index, wedge.revolution, payload))

    # touchdown

    def _command(self, data, edge):
        if data & 2:
            if self.td_state in (WAIT, DWELL, DONE):
                self.heater = 0
                self.td_state = STOPPED
                self._touchdown_record(edge, 3, 0)
            return
        if data & 1 and (self._sequencer_setting(CONTROL, edge) >> 1) & 1 and self.td_state in (IDLE, DONE, STOPPED):
            self.heater = self._sequencer_setting(TD_CODES, edge) & 0x3FF
            self._wait(edge)

    def _command_edge(self, edge):
        # TD_CMD is registered at the write edge, and the sequencer acts on it one edge later
        return edge + 1

    def _sequencer_setting(self, addr, edge, stage=-1):
        return self.setting(addr, edge + stage)

    def _wait(self, edge):
        self.td_state = WAIT
        self.wait_edge = edge
        self._later(self.late, edge + 1, self._arm)

    def _arm(self, edge):
        if self.td_state != WAIT or self.wait_edge >= edge or not self.armed(HARMONIC):
            return
        if not (self._sequencer_setting(CONTROL, edge) >> 1) & 1:
            return
        self.td_state = DWELL
        self.counting = False
        self.consecutive = self.dwell_count = self.hot = 0

    def _restart_later(self, edge):
        # a clear and a fall of hdemod_en at one edge restart the search once
        if edge not in self.restarts:
            self.restarts.add(edge)
            self._later(self.early, edge, self._clear_restart)

    def _clear_restart(self, edge):
        self.restarts.discard(edge)
        if self.td_state in (WAIT, DWELL) and self.wait_edge != edge:
            self._restart_search(edge)

    def _restart_search(self, edge):
        self.heater = self._sequencer_setting(TD_CODES, edge) & 0x3FF
        self._wait(edge)
        self._touchdown_record(edge, 4, 0)

    def _search_tick(self, strobe, edge):
        # every tick evaluates at T+41 a search that stands in dwell after T+40, with the settings of that edge
        if self.td_state != DWELL:
            return
        if not self.counting:
            self.counting = True
            self.hot = 0
            return
        rule = self._wedge_setting(TD_RULE, strobe, 40)
        codes = self._wedge_setting(TD_CODES, strobe, 40)
        hot = self.hot >= self._td_m(strobe)
        self.hot = 0
        self.consecutive = self.consecutive + 1 if hot else 0
        if self.consecutive >= (rule >> 10) & 15:
            self.contact_code = self.heater
            self.heater = max(0, self.heater - ((codes >> 20) & 0x3FF))
            self.td_state = DONE
            self._touchdown_record(edge, 1, self.contact_code)
            return
        self.dwell_count += 1
        if self.dwell_count >= (rule >> 6) & 15:
            code = self.heater + (rule & 0x3F)
            self.dwell_count = self.consecutive = 0
            if code > (codes >> 10) & 0x3FF:
                self.heater = 0
                self.td_state = STOPPED
                self._touchdown_record(edge, 2, 0)
            else:
                self.heater = code

    def _td_m(self, strobe):
        if WEDGE_BITS == 9:
            return (self._wedge_setting(TD_RULE, strobe, 40) >> 14) & 0x1FF
        return self._wedge_setting(TD_WINDOW, strobe, 40) & 0x3FF

    def _td_n(self, strobe):
        if WEDGE_BITS == 9:
            return self._wedge_setting(TD_RULE, strobe, 39) >> 23
        return (self._wedge_setting(TD_WINDOW, strobe, 39) >> 16) & 0x3FF

    def _touchdown_record(self, edge, event, code):
        payload = (event << 44) | (code << 10) | self.heater
        self._arise(edge, self._record(TOUCHDOWN, self.current_index, self.revolution, payload))

    # event unit

    def _record(self, kind, index, revolution, payload):
        return (kind << KIND_SHIFT) | ((revolution & 15) << (KIND_SHIFT - 4)) | ((index & WEDGE_MASK) << 47) | payload

    def _arise(self, edge, value):
        self.arising.setdefault(edge, []).append(value)
        self.arise_log.append(edge)

    def _event_unit(self, edge):
        arising = self.arising.pop(edge, [])
        if self.out is None and not self.asperity_queue and not self.fifo and self.asperity_source is None \
                and not arising and all(v is None for v in self.hold.values()):
            return
        if self.out is not None and self.ready:
            self.transfers.append({"edge": edge, "value": self.out[0], "arise": self.out[1]})
            self.out = None
        queue_before = len(self.asperity_queue)
        fifo_before = len(self.fifo)
        # A LOST write at this edge takes priority over a queue or FIFO loss at it. The loss of a record that
        # arises while its source still holds one is counted below, one edge ahead of the RTL, so it stays counted.
        cleared = self.lost_clear_edge == edge
        pending = self.asperity_source
        self.asperity_source = None
        if self.out is None:
            if self.asperity_queue:
                self.out = self.asperity_queue.popleft()
            elif pending is not None:
                self.out = pending
                pending = None
            elif self.fifo and self.fifo[0][2] < edge:
                value, arise, _ = self.fifo.popleft()
                self.out = (value, arise)
        if pending is not None:
            if queue_before < 4:
                self.asperity_queue.append(pending)
            else:
                if not cleared:
                    self.lost_asperity = min(0xFFFF, self.lost_asperity + 1)
                self.lost_records.append({"value": pending[0], "arise": pending[1]})

        for kind in GENERAL_ORDER:
            held = self.hold[kind]
            if held is not None:
                self.hold[kind] = None
                if fifo_before < 16:
                    self.fifo.append((held[0], held[1], edge))
                else:
                    if not cleared:
                        self.lost_general = min(0xFFFF, self.lost_general + 1)
                    self.lost_records.append({"value": held[0], "arise": held[1]})
                break

        for value in arising:
            kind = record_kind(value)
            if kind == ASPERITY:
                self.asperity_source = (value, edge)
            elif self.hold[kind] is not None:
                self.lost_general = min(0xFFFF, self.lost_general + 1)
                self.lost_records.append({"value": value, "arise": edge})
            else:
                self.hold[kind] = (value, edge)


# word packing

def pack_base(b_ecs, b_rdr, q):
    return (b_ecs & 0xFFFFF) | ((b_rdr & 0xFFFFF) << 20) | ((q & 0xFFFFFF) << 40)


def unpack_base(word):
    return signed(word, 20), signed(word >> 20, 20), (word >> 40) & 0xFFFFFF


def pack_peak(values):
    word = 0
    for t, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * t)
    return word


def unpack_peak(word):
    return [(word >> (8 * t)) & 0xFF for t in range(NUM_TEMPLATES)]


def pack_slots(values):
    low = high = 0
    for j in range(4):
        low |= (int(values[j]) & 0xFFFF) << (16 * j)
        high |= (int(values[4 + j]) & 0xFFFF) << (16 * j)
    return low, high


def unpack_slots(low, high):
    return np.array([(low >> (16 * j)) & 0xFFFF for j in range(4)] + [(high >> (16 * j)) & 0xFFFF for j in range(4)],
                    dtype=np.int64)
