# ------------------------------------------------------------------------------
# rake_model.py  Symbol-level model of fingers, banks, combiner and TPC
# ------------------------------------------------------------------------------
import bisect
import heapq
from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

from model.arith import rnd, sat
from model.codes import FRAME_CHIPS, gold_chips, ovsf_chips

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------
ID          = 0x000
CTRL        = 0x004
STATUS      = 0x008
ASSIGN      = 0x00C
BANK_ACTIVE = 0x010
DPCH        = 0x014
DESKEW      = 0x018
SLOTFMT     = 0x01C
SCALE       = 0x020
SIR_THRESH  = 0x024
RLS_MAP     = 0x028
CM_CFG      = 0x02C
SB_LOST     = 0x030
DROP_COUNT  = 0x034
CM_PATTERN  = 0x040
SIR_S       = 0x080
SIR_I       = 0x0A0
F_OFFSET    = 0x100
F_XSEED     = 0x104
F_CODE      = 0x108
F_TN        = 0x10C
FINGER_STEP = 0x10

CELLS           = 6
MAX_FINGERS     = 16
CM_ENTRIES      = 8
ID_VALUE        = 0x5241_0001
STATUS_LATE     = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_SWEEP    = 1 << 2

# ------------------------------------------------------------------------------
# Event file kinds
# ------------------------------------------------------------------------------
WRITE        = 1
WRITE_ERROR  = 2
READ         = 3
READ_ERROR   = 4
HOLD_READY   = 5
END          = 6
READ_MASKED  = 7
CORE_RESET   = 8
TIMED_WRITE  = 9
STOP_PAIR    = 10

# ------------------------------------------------------------------------------
# Timing of the model
# ------------------------------------------------------------------------------
# Times are sample indices. A write issued at sample n takes effect somewhere
# in [n, n + 2), so the model applies it at n + 1 and treats every event that
# it could race with inside the windows below as a case to avoid.
FRAME_HALF_CHIPS  = 76800
MAX_SAMPLES       = 1 << 17
SWEEP_SAMPLES     = 32
START_GUARD       = 40
WRITE_BEFORE      = 4
WRITE_AFTER       = 2
BANK_EARLY        = 3
BANK_LATE         = 6
HOLD_MARGIN       = 3
TPC_CLOSE_MARGIN  = 6
TPC_CONTENTION    = 3
EDGE_CONTENTION   = 3
EDGE_QUEUE        = 3
READ_BEFORE       = 6
READ_AFTER        = 4
OUTPUT_GAP        = 7
END_DEADLINE      = 48
FIFO_SYMBOLS      = 16
RESET_MARGIN      = 4
FORGET_MARGIN     = 2
SATURATE_COUNT    = 0xFFFF
OWED_LIMIT        = 0xFFFFFF
JUMP_CLEAR_START  = 10

# Cycle-exact timing, in core cycles from the edge that drives a sample. The
# bench needs about eight cycles to place a timed write behind the sample that
# dispatches it.
SAMPLE_CYCLES     = 16
TAKE_CYCLES       = 1
ROUND_OPEN_CYCLES = 4
RECHECK_FIRST     = 3
TIMED_EARLIEST    = 8
TIMED_LATEST      = 47
RECHECK_BEFORE    = 4
RECHECK_AFTER     = 2

# A stop made by two CTRL writes back to back. The second write takes effect
# 12 or 13 edges after the first, and a read is still produced when its sample
# is taken at least three edges before the first.
PAIR_GAP          = 12
PAIR_SPREAD       = 1
READ_STOP_EDGES   = 3
PAIR_READ_MARGIN  = 3
PAIR_OPEN_MARGIN  = 2

# Open windows of the mid-run settings, in cycles before the edge at which a
# write takes effect. An item taken inside one may use either value. The slot
# window lies on both sides, to keep clear of the exact slot start.
WEIGHT_WINDOW     = 64
PILOT_WINDOW      = 64
READ_WINDOW       = 16
SLOT_WINDOW       = 16

TIMED_REGISTERS = {
    SIR_THRESH: "threshold",
    SCALE:      "scale",
    SLOTFMT:    "slot_format",
    RLS_MAP:    "link_sets",
}


class AmbiguousCase(Exception):
    pass


# ------------------------------------------------------------------------------
# Requests and results
# ------------------------------------------------------------------------------
@dataclass
class Event:
    index: int
    kind: int
    address: int = 0
    data: int = 0
    argument: int = 0

    def hex(self):
        word = (self.index << 64) | (self.kind << 60) | (self.address << 48)
        word |= (self.data & 0xFFFFFFFF) << 16 | (self.argument & 0xFFFF)
        return f"{word:024x}"


@dataclass
class Write:
    index: int
    address: int
    data: int
    cycle: int = None


@dataclass
class Read:
    index: int
    address: int
    mask: int = 0xFFFF


@dataclass
class Hold:
    index: int
    samples: int


@dataclass
class StopPair:
    index: int
    cycle: int
    address: int = CTRL


# Latency classes of a TPC command, as carried in tpc.hex
LATENCY_CONTENDED = 0
LATENCY_ALONE     = 1
LATENCY_BANK_FREE = 2


class Latency(NamedTuple):
    kind: int
    extra: int = 0


@dataclass
class Result:
    events: list
    soft_bits: list
    tpc: list
    samples: int
    problems: list = field(default_factory=list)
    notes: dict = field(default_factory=dict)


# ------------------------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------------------------
GLOBAL_MASKS = {
    CTRL:        0x00003,
    DPCH:        0x0FF07,
    DESKEW:      0x00FFF,
    SLOTFMT:     0xF03FF,
    SCALE:       0x70F0F,
    SIR_THRESH:  0x000FF,
    RLS_MAP:     0x3FFFF,
    CM_CFG:      0x00077,
}
for _entry in range(CM_ENTRIES):
    GLOBAL_MASKS[CM_PATTERN + 4 * _entry] = 0x17FFF

FINGER_MASKS = {
    F_OFFSET: 0x3FFFF,
    F_XSEED:  0x3FFFF,
    F_CODE:   0x071FF,
    F_TN:     0x000FF,
}

RESET_VALUES = {DESKEW: 256, SLOTFMT: 1 << 16}


def finger_register(address, num_fingers):
    if address < F_OFFSET:
        return None
    finger, offset = divmod(address - F_OFFSET, FINGER_STEP)
    if finger >= num_fingers:
        return None
    return finger, F_OFFSET + offset


def dynamic_register(address):
    if address in (STATUS, SB_LOST, DROP_COUNT):
        return True
    return SIR_S <= address < SIR_S + 4 * CELLS or SIR_I <= address < SIR_I + 4 * CELLS


@dataclass(frozen=True)
class FingerConfig:
    offset: int
    seed: int
    code: int
    cell: int
    t_n: int


@dataclass
class Epoch:
    number: int
    finger: int
    config: FingerConfig
    assign_index: int
    unassign_index: int = None


@dataclass
class Settings:
    run: bool
    cm_enable: bool
    sf_log: int
    t_ref: int
    depth: int
    tpc_first: int
    tpc_length: int
    weight_shift: int
    comb_shift: int
    est_k: int
    threshold: int
    rls: tuple
    cm_pattern: tuple

    @classmethod
    def from_registers(cls, values):
        ctrl = values[CTRL]
        dpch = values[DPCH]
        slot_format = values[SLOTFMT]
        scale = values[SCALE]
        rls_map = values[RLS_MAP]
        return cls(
            run=bool(ctrl & 1),
            cm_enable=bool(ctrl & 2),
            sf_log=dpch & 7,
            t_ref=(dpch >> 8) & 0xFF,
            depth=values[DESKEW] & 0xFFF,
            tpc_first=slot_format & 0x3FF,
            tpc_length=(slot_format >> 16) & 0xF,
            weight_shift=scale & 0xF,
            comb_shift=(scale >> 8) & 0xF,
            est_k=(scale >> 16) & 7,
            threshold=values[SIR_THRESH] & 0xFF,
            rls=tuple((rls_map >> (3 * cell)) & 7 for cell in range(CELLS)),
            cm_pattern=tuple(values[CM_PATTERN + 4 * entry] for entry in range(CM_ENTRIES)),
        )

    @property
    def spreading_factor(self):
        return 4 << self.sf_log

    @property
    def sf_half(self):
        # Compressed runs stay inside reference frame 0, which takes pattern entry 0
        return self.cm_enable and bool(self.cm_pattern[0] & (1 << 16))

    @property
    def gap_mask(self):
        return self.cm_pattern[0] & 0x7FFF if self.cm_enable else 0

    @property
    def sf_effective(self):
        return self.spreading_factor // 2 if self.sf_half else self.spreading_factor

    @property
    def per_slot(self):
        return 2560 // self.sf_effective

    def tpc_range(self, slot_format=None):
        first, length = (self.tpc_first, self.tpc_length) if slot_format is None else slot_format
        scale = 2 if self.sf_half else 1
        return scale * first, scale * (first + length)

    def in_gap(self, slot):
        return slot < 15 and bool((self.gap_mask >> slot) & 1)


def effective_time(index):
    return -1 if index == 0 else index + 1


def taken_edge(time):
    """Core edge at which the input register takes sample `time`."""
    return SAMPLE_CYCLES * time + TAKE_CYCLES


def stopped_sample(edge):
    """First sample taken at or after the edge at which CTRL.run is cleared."""
    return -(-(edge - TAKE_CYCLES) // SAMPLE_CYCLES)


def forget_sample(edge):
    """First sample whose field end opens a round after the TPC unit forgets at
    the edge after `edge`, the earlier edge at which CTRL.run is set again."""
    last = edge + PAIR_SPREAD + 1
    return (last - ROUND_OPEN_CYCLES) // SAMPLE_CYCLES + 1


def scale_fields(value):
    return {"weight_shift": value & 0xF, "comb_shift": (value >> 8) & 0xF, "est_k": (value >> 16) & 7}


def slot_format_fields(value):
    return value & 0x3FF, (value >> 16) & 0xF


def link_set_fields(value):
    return tuple((value >> (3 * cell)) & 7 for cell in range(CELLS))


def timed_changes(controls, what, initial, convert):
    """Value before the first mid-run write, then (landing cycle, value) in order."""
    changes = sorted((landing, convert(value)) for _, kind, value, landing in controls if kind == what)
    return [(None, initial)] + changes


# ------------------------------------------------------------------------------
# Bus replay
# ------------------------------------------------------------------------------
class Bus:
    def __init__(self, num_fingers):
        self.num_fingers = num_fingers
        self.values = {address: RESET_VALUES.get(address, 0) for address in GLOBAL_MASKS}
        self.values[ASSIGN] = 0
        self.values[BANK_ACTIVE] = 0
        self.fingers = [{register: 0 for register in FINGER_MASKS} for _ in range(num_fingers)]
        self.epochs = []
        self.open_epochs = {}
        self.controls = []
        self.events = []
        self.settings = None

    def finger_config(self, finger):
        registers = self.fingers[finger]
        offset = registers[F_OFFSET]
        if offset & (1 << 17):
            offset -= 1 << 18
        return FingerConfig(
            offset=offset,
            seed=registers[F_XSEED],
            code=registers[F_CODE] & 0x1FF,
            cell=(registers[F_CODE] >> 12) & 7,
            t_n=registers[F_TN],
        )

    def write(self, request):
        address = request.address
        data = request.data & 0xFFFFFFFF
        index = request.index
        ok = True
        finger = finger_register(address, self.num_fingers)
        if request.cycle is not None:
            self.timed(request, data & GLOBAL_MASKS.get(address, 0))
        if address % 4:
            ok = False
        elif finger is not None:
            number, register = finger
            if (self.values[ASSIGN] >> number) & 1:
                ok = False
            else:
                self.fingers[number][register] = data & FINGER_MASKS[register]
        elif address in GLOBAL_MASKS:
            value = data & GLOBAL_MASKS[address]
            changed = value ^ self.values[address]
            if index > 0 and address == CTRL and changed == 1 and request.cycle is None:
                self.controls.append((index, "run", bool(value & 1), None))
            elif index > 0 and address == DPCH and changed & ~0xFF00 == 0 and request.cycle is None:
                self.controls.append((index, "t_ref", (value >> 8) & 0xFF, None))
            elif index > 0 and address == DESKEW and changed and request.cycle is None:
                self.controls.append((index, "depth", value, None))
            elif index > 0 and changed and request.cycle is None:
                raise AmbiguousCase(f"write {address:#05x} at {index}: settings change only at index 0")
            self.values[address] = value
        elif address == ASSIGN:
            self.assign(index, data & ((1 << self.num_fingers) - 1))
        elif address == BANK_ACTIVE:
            new = data & 0x3F
            old = self.values[BANK_ACTIVE]
            for bank in range(CELLS):
                if (new ^ old) >> bank & 1:
                    self.controls.append((index, "bank", bank, bool(new >> bank & 1)))
            self.values[BANK_ACTIVE] = new
        elif address == STATUS:
            self.controls.append((index, "status", data & (STATUS_LATE | STATUS_OVERFLOW), None))
        elif address == ID or dynamic_register(address):
            pass
        else:
            ok = False
        if request.cycle is not None:
            self.events.append(Event(index, TIMED_WRITE, address, data, request.cycle))
        else:
            self.events.append(Event(index, WRITE if ok else WRITE_ERROR, address, data))

    def timed(self, request, value):
        what = TIMED_REGISTERS.get(request.address)
        if what is None or request.index == 0:
            raise AmbiguousCase(f"timed write {request.address:#05x} at {request.index}: "
                                "no mid-run rule for this register")
        if not TIMED_EARLIEST <= request.cycle <= TIMED_LATEST:
            raise AmbiguousCase(f"timed write at {request.index}: cycle {request.cycle} out of range")
        landing = SAMPLE_CYCLES * request.index + request.cycle
        self.controls.append((request.index, what, value, landing))

    def stop_pair(self, request):
        # CTRL.run cleared and set again with cm_enable kept, the first write
        # landing on the edge given and the second 12 or 13 edges later
        value = self.values[CTRL]
        if request.index == 0 or not value & 1:
            raise AmbiguousCase(f"stop pair at {request.index}: CTRL.run is not set")
        if not TIMED_EARLIEST <= request.cycle <= TIMED_LATEST:
            raise AmbiguousCase(f"stop pair at {request.index}: cycle {request.cycle} out of range")
        edge = SAMPLE_CYCLES * request.index + request.cycle
        self.controls.append((request.index, "run", False, edge))
        self.controls.append((request.index, "run", True, edge + PAIR_GAP))
        self.events.append(Event(request.index, STOP_PAIR, CTRL, value, request.cycle))

    def assign(self, index, new):
        old = self.values[ASSIGN]
        for finger in range(self.num_fingers):
            if (new ^ old) >> finger & 1:
                if new >> finger & 1:
                    epoch = Epoch(len(self.epochs), finger, self.finger_config(finger), index)
                    self.epochs.append(epoch)
                    self.open_epochs[finger] = epoch
                    self.controls.append((index, "assign", finger, epoch))
                else:
                    epoch = self.open_epochs.pop(finger)
                    epoch.unassign_index = index
                    self.controls.append((index, "unassign", finger, epoch))
        self.values[ASSIGN] = new

    def read(self, request):
        # None when the datapath supplies the value
        address = request.address
        finger = finger_register(address, self.num_fingers)
        if address % 4:
            return False, 0
        if finger is not None:
            number, register = finger
            return True, self.fingers[number][register]
        if address == ID:
            return True, ID_VALUE | (self.num_fingers << 8)
        if address in GLOBAL_MASKS or address in (ASSIGN, BANK_ACTIVE):
            return True, self.values[address]
        if dynamic_register(address):
            return True, None
        return False, 0


# ------------------------------------------------------------------------------
# Reference and read timelines
# ------------------------------------------------------------------------------
@dataclass
class Jump:
    time: int
    numbers: list


class Timeline:
    """Reference DPCH frames, their symbol numbers and the reads, from the
    rx_frame marks, the CTRL.run changes and the lowered T_ref and D. The SF
    stays as set at index 0."""

    def __init__(self, settings, count, marks=(0,), runs=None, t_refs=(), depths=(), pairs=()):
        self.settings = settings
        self.count = count
        sf = settings.sf_effective
        self.per_frame = FRAME_CHIPS // sf
        self.problems = []
        self.runs = sorted(runs) if runs is not None else [(-1, settings.run)]

        # CTRL.run by sample. A plain write holds from the sample after its
        # index. A stop pair stops exactly the first sample taken at or after
        # its first edge, even when the second write lands before that sample.
        self.pair_edges = {stopped_sample(edge): edge for edge in pairs}
        self.run_changes = [(effective_run(index), running) for index, running in self.runs]
        for stop in self.pair_edges:
            self.run_changes += [(stop, False), (stop + 1, True)]
        self.run_changes.sort()
        self.t_refs = [(-1, settings.t_ref)] + sorted((effective_time(index), value) for index, value in t_refs)
        self.depths = [(-1, settings.depth)] + sorted((effective_time(index), value) for index, value in depths)
        for changes, what in ((self.t_refs, "T_ref"), (self.depths, "D")):
            for (_, before), (_, after) in zip(changes, changes[1:]):
                if after >= before:
                    raise AmbiguousCase(f"{what} raised in mid-run")

        # Half-chip frames, each from an rx_frame mark or a wrap of hc
        marks = sorted(set(marks) | {0})
        self.hc_starts = []
        for position, mark in enumerate(marks):
            limit = marks[position + 1] if position + 1 < len(marks) else count
            start = mark
            while start < limit:
                self.hc_starts.append(start)
                start += FRAME_HALF_CHIPS

        # Reference DPCH frame starts, at hc = 512 T_ref of the T_ref in force
        # at the hc frame start, each numbered while CTRL.run is set
        self.starts = []
        self.reset_counts = {}
        for position, begin in enumerate(self.hc_starts):
            offset = 512 * self.value_at(self.t_refs, begin)
            for landing, _ in self.t_refs[1:]:
                if begin - WRITE_BEFORE <= landing <= begin + offset + WRITE_AFTER:
                    self.problems.append((landing, "T_ref written as its frame starts"))
            self.reset_counts[begin] = FRAME_HALF_CHIPS - offset
            limit = self.hc_starts[position + 1] if position + 1 < len(self.hc_starts) else count + offset + 1
            if begin + offset < limit:
                self.starts.append(begin + offset)
        self.numbers = []
        previous = None
        for start in self.starts:
            if not self.run_at(start):
                self.numbers.append(None)
                previous = None
                continue
            if previous is None or self.stopped_between(previous[0], start):
                number = 0
            else:
                number = (previous[1] + self.per_frame) % 1024
            self.numbers.append(number)
            previous = (start, number)
        for start in self.starts:
            for time, _ in self.runs[1:]:
                if abs(time - start) <= WRITE_AFTER + 2:
                    self.problems.append((start, "reference frame starts as CTRL.run changes"))
            for stop in self.pair_edges:
                if abs(stop - start) <= WRITE_AFTER:
                    self.problems.append((start, "reference frame starts at a stop pair"))

        # A plain stop must last past a sample, or the numbering runs on
        for (first, _), (second, _) in zip(self.runs[1:], self.runs[2:]):
            if second - first <= WRITE_BEFORE + WRITE_AFTER:
                self.problems.append((second, "CTRL.run set again as it is cleared"))
        for time, _ in self.runs[1:]:
            for stop in self.pair_edges:
                if abs(effective_run(time) - stop) <= WRITE_BEFORE + WRITE_AFTER:
                    self.problems.append((time, "CTRL.run written beside a stop pair"))

        # Reference symbol ends, numbered one by one on the read timeline. An
        # hc frame start sets the reference count to 76,800 - 512 T_ref, so an
        # early one passes over the ends in between, and the read timeline then
        # jumps to the next frame's first number at its own frame start.
        # A lowered D moves the read frame start ahead, and the ends of the
        # frame before that it would have read after it are passed over too.
        self.reads = []
        self.read_numbers = []
        self.jumps = []
        read_starts = [self.read_start(start) for start in self.starts]
        for start, following in zip(self.starts, self.starts[1:]):
            if following - start <= 2 * self.depths[0][1]:
                raise AmbiguousCase("reference frame shorter than D, which the read timeline counts on")
        for position, start in enumerate(self.starts):
            base = self.numbers[position]
            if base is None:
                continue
            depth = read_starts[position] - start
            following = self.starts[position + 1] if position + 1 < len(self.starts) else None
            next_read = read_starts[position + 1] if following is not None else None
            inside = [begin for begin in self.hc_starts if start < begin and (following is None or begin <= following)]
            reset = inside[0] if inside else None
            reset_count = self.reset_counts.get(reset)
            stop = self.next_stop(start)
            ended = 0
            for symbol in range(self.per_frame):
                position_count = 2 * (sf * (symbol + 1) - 1)
                if reset is None or start + position_count < reset:
                    end = start + position_count
                elif position_count >= reset_count:
                    end = reset + position_count - reset_count
                else:
                    continue
                if reset is not None and abs(end - reset) <= 1:
                    self.problems.append((reset, "hc frame start as the reference ends a symbol"))
                time = end + depth
                if next_read is not None and time >= next_read - 1:
                    if time <= next_read + 1:
                        self.problems.append((time, "read as the read timeline starts a frame"))
                    break
                if stop in self.pair_edges:
                    # A read is produced when its sample was taken three edges before the stop
                    edge = self.pair_edges[stop]
                    if taken_edge(time) > edge - READ_STOP_EDGES - PAIR_READ_MARGIN and time <= stop:
                        self.problems.append((time, "read as a stop pair clears CTRL.run"))
                    if taken_edge(time) > edge - READ_STOP_EDGES:
                        break
                elif stop is not None and time >= stop - 1:
                    if time <= stop + 2:
                        self.problems.append((time, "read as CTRL.run is cleared"))
                    break
                if time >= count:
                    break
                self.reads.append(time)
                self.read_numbers.append((base + ended) % 1024)
                ended += 1
            if following is None or self.numbers[position + 1] is None:
                continue
            jump = (self.numbers[position + 1] - base - ended) % 1024
            if jump and (stop is None or next_read < stop):
                if jump > 511:
                    raise AmbiguousCase("read timeline jumps back or by 512 symbols or more")
                numbers = [(base + ended + step) % 1024 for step in range(jump)]
                self.jumps.append(Jump(next_read, numbers))

        # r after each read, stop and jump
        changes = [(time, 1, number) for time, number in zip(self.reads, self.read_numbers)]
        changes += [(time, 0, 1023) for time, running in self.runs[1:] if not running]
        # A symbol handed off before a stop pair is judged against the read
        # before it, and none is handed off in the samples after it
        changes += [(stop + BANK_LATE, 0, 1023) for stop in self.pair_edges]
        changes += [(jump.time, 0, jump.numbers[-1]) for jump in self.jumps]
        changes.sort()
        self.r_times = [time for time, *_ in changes]
        self.r_values = [value for *_, value in changes]

    def read_start(self, start):
        # The read frame starts when the reference count equals 2 D, with the
        # D in force on that sample, so a write that lands before the count
        # reaches 2 D moves the start of this frame already.
        depth = self.value_at(self.depths, start)
        for landing, value in self.depths[1:]:
            if landing <= start:
                continue
            reached = start + 2 * depth
            if landing > reached + WRITE_AFTER:
                break
            if landing >= reached - WRITE_BEFORE:
                self.problems.append((landing, "D written as the read timeline starts a frame"))
                break
            depth = value
            reached = start + 2 * depth
            if reached - WRITE_BEFORE <= landing <= reached + WRITE_AFTER:
                self.problems.append((landing, "D written as the read timeline starts a frame"))
            elif reached < landing:
                raise AmbiguousCase("D lowered below the reference count, so the read timeline counts on")
        return start + 2 * depth

    @staticmethod
    def value_at(changes, time):
        value = changes[0][1]
        for landing, changed in changes[1:]:
            if landing <= time:
                value = changed
        return value

    def run_at(self, time):
        running = False
        for changed, value in self.run_changes:
            if changed <= time:
                running = value
        return running

    def stopped_between(self, low, high):
        return any(low < changed <= high and not value for changed, value in self.run_changes[1:])

    def next_stop(self, time):
        for changed, value in self.run_changes[1:]:
            if changed > time and not value:
                return changed
        return None

    def last_read_at(self, time):
        # Before the first read, and while stopped, the last symbol counts as 1023
        position = bisect.bisect_right(self.r_times, time)
        return 1023 if position == 0 else self.r_values[position - 1]

    def frame_position(self, time):
        """Reference frame whose numbers a finger's DPCH frame start at `time` takes, -1 before frame 0."""
        position = bisect.bisect_right(self.starts, time) - 1
        if position < 0:
            first = self.starts[0] if self.starts else 512 * self.settings.t_ref
            return 0 if first - time <= FRAME_HALF_CHIPS // 2 else -1
        if time - self.starts[position] < FRAME_HALF_CHIPS // 2:
            return position
        return position + 1

    def frame_number(self, time, finger):
        """Symbol number that a finger's DPCH frame start at `time` loads, or None."""
        if not self.run_at(time):
            return None
        for changed, _ in self.runs[1:]:
            if abs(effective_run(changed) - time) <= WRITE_AFTER + 2:
                self.problems.append((time, f"finger {finger} frame start as CTRL.run changes"))
        for start in self.starts:
            if abs(start - time) <= 2 or abs(start + FRAME_HALF_CHIPS // 2 - time) <= 2:
                self.problems.append((time, f"finger {finger} frame start meets the reference"))
        position = bisect.bisect_right(self.starts, time) - 1
        numbered = position >= 0 and self.numbers[position] is not None
        if numbered and not self.stopped_between(self.starts[position], time):
            base = self.numbers[position]
            if time - self.starts[position] < FRAME_HALF_CHIPS // 2:
                return base
            return (base + self.per_frame) % 1024

        # No numbered frame start since CTRL.run was set: next_num is 0 and last_num not valid
        begin = self.hc_starts[bisect.bisect_right(self.hc_starts, time) - 1]
        count = (time - begin - 512 * self.settings.t_ref) % FRAME_HALF_CHIPS
        if count < FRAME_HALF_CHIPS // 2:
            return None
        return 0


def effective_run(index):
    return -1 if index < 0 else effective_time(index)


# ------------------------------------------------------------------------------
# Finger despreading
# ------------------------------------------------------------------------------
@dataclass
class FingerOutput:
    epoch: Epoch
    first_sample: int
    running_start: int
    stop: int
    pilots: list
    symbols: list
    fields: list
    first_slot: int = 0
    frame_bases: dict = field(default_factory=dict)


def despread_finger(epoch, settings, samples_i, samples_q, problems, formats=None, timeline=None):
    config = epoch.config
    count = len(samples_i)
    if timeline is None:
        timeline = Timeline(settings, count)
    start = config.offset % FRAME_HALF_CHIPS
    assign_time = epoch.assign_index
    if assign_time > 0:
        if assign_time - 1 <= start <= assign_time + WRITE_AFTER:
            problems.append((start, f"finger {epoch.finger} assigned at {assign_time} as its frame starts"))
        while start < assign_time + WRITE_AFTER:
            start += FRAME_HALF_CHIPS
    stop = count if epoch.unassign_index is None else epoch.unassign_index + 1
    dpch_start = start + 512 * config.t_n
    output = FingerOutput(epoch, start, dpch_start, stop, [], [], [])
    if start >= count:
        return output

    # Symbol number loaded at each DPCH frame start, None for a frame not numbered
    frames = []
    frame_start = dpch_start
    while frame_start < count:
        frames.append((frame_start, timeline.frame_number(frame_start, epoch.finger)))
        frame_start += FRAME_HALF_CHIPS
    numbered = [begin for begin, base in frames if base is not None]
    output.running_start = numbered[0] if numbered else dpch_start + FRAME_HALF_CHIPS * len(frames)

    # Slots are counted across frames from reference frame 0, and a frame is
    # named by its first symbol number as the TPC unit tells slots apart
    positions = [timeline.frame_position(begin) for begin, _ in frames]
    output.first_slot = 15 * timeline.frame_position(output.running_start)
    output.frame_bases = {position: base for position, (_, base) in zip(positions, frames) if base is not None}

    chips = np.arange((count - start + 1) // 2)
    x_i = samples_i[start + 2 * chips].astype(np.int64)
    x_q = samples_q[start + 2 * chips].astype(np.int64)
    a_all, b_all = gold_chips(config.seed)
    a = a_all[chips % FRAME_CHIPS]
    b = b_all[chips % FRAME_CHIPS]
    d_i = x_i * a + x_q * b
    d_q = x_q * a - x_i * b

    def completion(chip):
        return start + 2 * chip

    # Pilots, those before the first DPCH frame start outside any slot
    dpch_chip = 256 * config.t_n
    for number in range(len(chips) // 256):
        end_chip = 256 * (number + 1) - 1
        time = completion(end_chip)
        slot = None if number < config.t_n else (256 * number - dpch_chip) // 2560
        if slot is not None and settings.in_gap(slot):
            continue
        sum_i = int(d_i[256 * number:end_chip + 1].sum())
        sum_q = int(d_q[256 * number:end_chip + 1].sum())
        pilot = (sat(rnd(8 * sum_i, 8), 12), sat(rnd(8 * sum_q, 8), 12))
        output.pilots.append((time, pilot))

    # DPCH symbols and TPC fields
    sf = settings.sf_effective
    shift = sf.bit_length() - 1
    code = config.code >> 1 if settings.sf_half else config.code
    if code >= sf:
        raise AmbiguousCase(f"finger {epoch.finger} has OVSF code {config.code} beyond SF{sf}")
    spread = ovsf_chips(sf, code)
    per_slot = settings.per_slot
    per_frame = FRAME_CHIPS // sf
    if formats is None:
        formats = [(None, (settings.tpc_first, settings.tpc_length))]

    # Each slot keeps the format in force when its first chip is taken
    ranges = {}

    def field_range(slot):
        if slot not in ranges:
            begins = taken_edge(completion(dpch_chip + 2560 * slot))
            slot_format = formats[0][1]
            for landing, value in formats[1:]:
                if abs(landing - begins) < SLOT_WINDOW and value != slot_format:
                    problems.append((begins // SAMPLE_CYCLES,
                                     f"finger {epoch.finger} begins slot {slot} as SLOTFMT changes"))
                if landing < begins:
                    slot_format = value
            ranges[slot] = settings.tpc_range(slot_format)
            if ranges[slot][1] > per_slot:
                raise AmbiguousCase("TPC field beyond the end of the slot")
        return ranges[slot]

    # A frame drops its numbering when CTRL.run is cleared
    number = 0
    while dpch_chip + sf * (number + 1) - 1 < len(chips):
        frame, position_in_frame = divmod(number, per_frame)
        first = dpch_chip + sf * number
        time = completion(first + sf - 1)
        base = frames[frame][1] if frame < len(frames) else None
        if base is not None:
            # After a stop pair, the first chip of either phase ends the numbering
            halt = timeline.next_stop(frames[frame][0])
            if halt in timeline.pair_edges:
                if time >= halt:
                    base = None
            elif halt is not None and time >= halt - WRITE_BEFORE - 1:
                if time <= halt + WRITE_AFTER:
                    problems.append((time, f"symbol of finger {epoch.finger} as CTRL.run is cleared"))
                base = None
        slot, position = divmod(number, per_slot)
        tpc_low, tpc_high = field_range(slot)
        tpc = tpc_low <= position < tpc_high
        gap = settings.in_gap(slot) or base is None
        slot = 15 * positions[frame] + slot % 15
        if tpc and position == tpc_high - 1:
            output.fields.append((time, slot, gap))
        if not gap:
            sum_i = int((d_i[first:first + sf] * spread).sum())
            sum_q = int((d_q[first:first + sf] * spread).sum())
            value = (sat(rnd(8 * sum_i, shift), 12), sat(rnd(8 * sum_q, shift), 12))
            output.symbols.append((time, (base + position_in_frame) % 1024, slot, tpc, value))
        number += 1
    return output


def trim_to_assignment(output, problems, exempt_banks):
    epoch = output.epoch
    if epoch.unassign_index is None:
        return
    index = epoch.unassign_index
    low, high = index - WRITE_BEFORE, index + WRITE_AFTER

    def racing(time):
        return low <= time <= high

    for time, _ in output.pilots:
        if racing(time):
            problems.append((time, f"pilot of finger {epoch.finger} at its unassignment {index}"))
    for time, _, _ in output.fields:
        if racing(time):
            problems.append((time, f"TPC field end of finger {epoch.finger} at its unassignment {index}"))
    for time, _, _, tpc, _ in output.symbols:
        if racing(time) and (tpc or epoch.config.cell not in exempt_banks(time)):
            problems.append((time, f"symbol of finger {epoch.finger} at its unassignment {index}"))
    output.pilots = [item for item in output.pilots if item[0] < low]
    output.fields = [item for item in output.fields if item[0] < low]
    output.symbols = [item for item in output.symbols if item[0] < low]


# ------------------------------------------------------------------------------
# TPC round
# ------------------------------------------------------------------------------
@dataclass
class Round:
    opened: int
    slot: int
    members: dict
    reliable: dict
    rls: tuple
    ended: dict = field(default_factory=dict)
    left: dict = field(default_factory=dict)


@dataclass
class TpcField:
    first: int
    total: int = 0
    counted: bool = False


# ------------------------------------------------------------------------------
# Receiver
# ------------------------------------------------------------------------------
class Receiver:

    def __init__(self, settings, outputs, controls, holds, count, timeline=None):
        self.settings = settings
        self.timeline = timeline if timeline is not None else Timeline(settings, count)
        self.outputs = outputs
        self.count = count
        self.problems = []

        self.h = {}
        self.signal = [0] * CELLS
        self.interference = [0] * CELLS
        self.flag_history = [[(-2, False)] for _ in range(CELLS)]
        self.threshold = settings.threshold
        self.rechecks = [[] for _ in range(CELLS)]
        self.threshold_cycles = [landing for _, what, _, landing in controls if what == "threshold"]
        initial_scale = {"weight_shift": settings.weight_shift, "comb_shift": settings.comb_shift,
                         "est_k": settings.est_k}
        self.scale = timed_changes(controls, "scale", initial_scale, scale_fields)
        self.link_sets = timed_changes(controls, "link_sets", settings.rls, link_set_fields)

        self.words = np.zeros((CELLS, 512, 2), dtype=np.int64)
        self.bank_changes = []
        self.active = [False] * CELLS
        self.sweep_end = [None] * CELLS
        self.drop_count = 0
        self.status = 0
        self.sb_lost = 0
        self.flag_times = []

        self.holding = None
        self.fifo_stored = 0
        self.fifo_pending = 0
        self.release_guard = None
        self.waiting = []
        self.emitted = []

        self.rounds = []
        self.answered = []
        self.newest = None
        self.forget_at = None
        self.forgotten = None
        self.last_ends = {}
        self.last_close = None
        self.fields = {}
        self.ignored = set()
        self.contributions = {}
        self.free_handoffs = set()
        self.commands = []
        self.probes = {}

        # Read timeline, the reference delayed by the deskew depth
        self.reads = self.timeline.reads
        self.problems.extend(self.timeline.problems)

        self.handoffs = sorted((time, output.epoch.finger)
                               for output in outputs for time, *_ in output.symbols)

        # First symbol number of each frame, the same at every finger
        self.frame_bases = {}
        for output in outputs:
            for frame, base in output.frame_bases.items():
                if self.frame_bases.setdefault(frame, base) != base:
                    self.problem(output.running_start, f"finger {output.epoch.finger} numbers frame {frame} "
                                 f"from {base}, another finger from {self.frame_bases[frame]}")

        # First TPC symbol of each slot at any finger
        self.first_tpc_symbol = {}
        for output in outputs:
            for time, _, slot, tpc, _ in output.symbols:
                if tpc and time < self.first_tpc_symbol.get(slot, count):
                    self.first_tpc_symbol[slot] = time

        # Order within one sample: writes, TPC field ends, DPCH symbols, pilots,
        # combiner reads, sb_ready, register probes. A round thus reads the cell
        # flags, and a symbol its estimate, before the pilots of the same sample.
        self.queue = []
        self.sequence = 0
        for output in outputs:
            finger = output.epoch.finger
            for time, pilot in output.pilots:
                self.push(time, 3, finger, ("pilot", output, pilot))
            for time, number, slot, tpc, value in output.symbols:
                self.push(time, 2, finger, ("symbol", output, number, slot, tpc, value))
            for time, slot, gap in output.fields:
                self.push(time, 1, finger, ("field", output, slot, gap))
        for time, number in zip(self.reads, self.timeline.read_numbers):
            self.push(time, 4, -1, ("read", number))
        for jump in self.timeline.jumps:
            self.push(jump.time, 4, -1, ("jump", jump))
        # SCALE, SLOTFMT and RLS_MAP are looked up by edge where they are used
        self.restart_edges = []
        for index, what, target, value in controls:
            if what in ("scale", "slot_format", "link_sets", "t_ref", "depth"):
                continue
            time = value // SAMPLE_CYCLES if what == "threshold" else effective_time(index)
            if what == "run" and value is not None:
                time = forget_sample(value) if target else stopped_sample(value)
                if target:
                    self.restart_edges.append(value)
            self.push(time, 0, -1, (what, index, target, value))
        # A hold that outlasts the run, as one cut by a core reset, never releases
        for hold in holds:
            self.push(hold.index, 6, -1, ("hold", hold))
            if hold.index + hold.samples < count:
                self.push(hold.index + hold.samples, 6, -1, ("release", hold))

    def push(self, time, order, finger, payload):
        heapq.heappush(self.queue, (time, order, finger, self.sequence, payload))
        self.sequence += 1

    def problem(self, time, message):
        self.problems.append((time, message))

    # --------------------------------------------------------------------------
    # Main loop
    # --------------------------------------------------------------------------
    def run(self, probe_times):
        for key, time in probe_times.items():
            self.push(time, 9, -1, ("probe", key))
        current = None
        while self.queue:
            time, _, _, _, payload = heapq.heappop(self.queue)
            if current is not None and time > current:
                self.close_round(current)
            current = time
            getattr(self, "on_" + payload[0])(time, *payload[1:])
        if current is not None:
            self.close_round(current)

    # --------------------------------------------------------------------------
    # Control writes
    # --------------------------------------------------------------------------
    def on_assign(self, time, index, finger, epoch):
        self.h[finger] = (0, 0)

    def on_unassign(self, time, index, finger, epoch):
        # A finger that leaves an open round keeps its symbols in the set sum.
        # A round that then closes at once sends its command at the write,
        # which no latency class of tpc.hex bounds.
        for current in self.rounds:
            if finger not in current.members:
                continue
            current.left[finger] = current.members.pop(finger)
            waiting = set(current.members) - set(current.ended)
            if not waiting and any(not current.ended[other][2] for other in current.members):
                self.problem(time, f"finger {finger} unassigned as the last awaited finger of the round of "
                             f"slot {current.slot}")

    def on_bank(self, time, index, bank, active):
        self.active[bank] = active
        if active:
            self.words[bank] = 0
            self.sweep_end[bank] = time + SWEEP_SAMPLES
            low, high = index - WRITE_BEFORE, index + WRITE_AFTER + SWEEP_SAMPLES + BANK_LATE
        else:
            low, high = index - WRITE_BEFORE, index + WRITE_AFTER
        if index == 0:
            low, high = -1, START_GUARD
        self.bank_changes.append((bank, low, high))

    def on_run(self, time, index, running, edge):
        # Symbol numbers restart with run, so the TPC unit forgets the slots of its last rounds
        if running:
            self.answered = []
            self.newest = None
            self.forget_at = None
            return

        # A stop drains the stream and then sweeps every active bank. A symbol
        # handed off before a stop pair is written before the sweep or not at
        # all, so only a plain write, which may land two samples late, needs a
        # margin before it.
        for bank in range(CELLS):
            if self.active[bank]:
                self.words[bank] = 0
                self.sweep_end[bank] = time + FIFO_SYMBOLS + SWEEP_SAMPLES
        first = index - WRITE_BEFORE if edge is None else time
        self.bank_changes.append((-1, first, time + FIFO_SYMBOLS + SWEEP_SAMPLES + BANK_LATE))

    def on_jump(self, time, jump):
        # The words that the read timeline passes over are cleared in every active bank
        for number in jump.numbers:
            self.words[:, number % 512] = 0

    def on_status(self, time, index, bits, _):
        self.status &= ~bits
        for flag_time in self.flag_times:
            if index - WRITE_BEFORE <= flag_time <= index + WRITE_AFTER:
                self.problem(flag_time, f"status flag set as STATUS is written at {index}")

    def on_threshold(self, time, index, value, landing):
        self.threshold = value
        for cell in range(CELLS):
            self.rechecks[cell].append((landing + RECHECK_FIRST + cell, self.reliable(cell)))

    def set_flag(self, time, bit):
        self.status |= bit
        self.flag_times.append(time)

    # --------------------------------------------------------------------------
    # Mid-run settings
    # --------------------------------------------------------------------------
    def scaled(self, name, edge, window, time, what):
        # New for an item taken at or after the write's edge, old from `window` cycles before it
        value = self.scale[0][1][name]
        for landing, fields in self.scale[1:]:
            if landing <= edge:
                value = fields[name]
            elif landing < edge + window and fields[name] != value:
                self.problem(time, f"{what} as SCALE.{name} changes at cycle {landing}")
        return value

    def link_sets_at(self, first, opening, time):
        # New before the edge of the first TPC chip, old from the opening edge
        sets = self.link_sets[0][1]
        for landing, value in self.link_sets[1:]:
            if landing < first:
                sets = value
            elif landing < opening and value != sets:
                self.problem(time, f"round opens as RLS_MAP changes at cycle {landing}")
        return sets

    def first_tpc_edge(self, slot, opening):
        # A symbol ends 2 SF - 2 samples after its first chip
        end = self.first_tpc_symbol.get(slot)
        if end is None:
            return opening
        return min(opening, taken_edge(end - 2 * (self.settings.sf_effective - 1)))

    # --------------------------------------------------------------------------
    # Estimator
    # --------------------------------------------------------------------------
    def on_pilot(self, time, output, pilot):
        finger = output.epoch.finger
        cell = output.epoch.config.cell
        p_i, p_q = pilot
        raw = (p_i + p_q, p_q - p_i)
        h_i, h_q = self.h[finger]
        error = (raw[0] - h_i, raw[1] - h_q)
        est_k = self.scaled("est_k", taken_edge(time), PILOT_WINDOW, time, f"pilot of finger {finger}")
        h_i += rnd(error[0], est_k)
        h_q += rnd(error[1], est_k)
        self.h[finger] = (h_i, h_q)
        signal = rnd(h_i * h_i + h_q * h_q, 8)
        interference = rnd(error[0] * error[0] + error[1] * error[1], 8)
        self.signal[cell] += rnd(signal - self.signal[cell], 4)
        self.interference[cell] += rnd(interference - self.interference[cell], 4)
        self.flag_history[cell].append((time, self.reliable(cell)))
        for landing in self.threshold_cycles:
            low = landing - SAMPLE_CYCLES * RECHECK_BEFORE
            high = landing + RECHECK_FIRST + CELLS + SAMPLE_CYCLES * RECHECK_AFTER
            if low <= SAMPLE_CYCLES * time <= high:
                self.problem(time, f"pilot of finger {finger} as SIR_THRESH changes at cycle {landing}")

    def reliable(self, cell):
        signal = self.signal[cell]
        return signal > 0 and 16 * signal >= self.threshold * self.interference[cell]

    def flag_at(self, cell, time):
        history = self.flag_history[cell]
        position = bisect.bisect_right(history, (time, True)) - 1
        return history[position][1]

    def flag_at_opening(self, cell, time):
        # A recheck after the last pilot counts when its edge comes before the opening edge
        history = self.flag_history[cell]
        pilot_time, flag = history[bisect.bisect_right(history, (time - 1, True)) - 1]
        opening = SAMPLE_CYCLES * time + ROUND_OPEN_CYCLES
        for cycle, value in self.rechecks[cell]:
            if SAMPLE_CYCLES * pilot_time < cycle < opening:
                flag = value
        return flag

    # --------------------------------------------------------------------------
    # Weighting and banks
    # --------------------------------------------------------------------------
    def on_symbol(self, time, output, number, slot, tpc, value):
        finger = output.epoch.finger
        bank = output.epoch.config.cell
        y_i, y_q = value
        h_i, h_q = self.h[finger]
        shift = self.scaled("weight_shift", taken_edge(time), WEIGHT_WINDOW, time,
                            f"symbol of finger {finger}")
        z_i = sat(rnd(y_i * h_i + y_q * h_q, shift), 16)
        z_q = sat(rnd(y_q * h_i - y_i * h_q, shift), 16)
        free = self.bank_free(bank, time)
        if free:
            self.free_handoffs.add((time, finger))
        accepted = self.contribute(time, finger, bank, number, z_i, z_q)
        if tpc:
            self.check_neighbour(time, finger, slot, "TPC symbol")
            record = self.fields.setdefault((output.epoch.number, slot), TpcField(time))
            record.total += z_i + z_q
            if not accepted and not free:
                self.problem(time, f"TPC symbol of finger {finger} dropped by its bank")

    def bank_free(self, bank, time):
        # Inactive or being swept, so the symbol takes no bank cycle
        sweeping = self.sweep_end[bank] is not None and time < self.sweep_end[bank]
        return not self.active[bank] or sweeping

    def bank_settled(self, bank, low, high):
        return not any(changed == bank and start <= high and low <= end
                       for changed, start, end in self.bank_changes)

    def last_read_at(self, time):
        # Before the first read the last symbol counts as 1023, so 0 to 511 are taken
        return self.timeline.last_read_at(time)

    def read_edge(self, time, finger):
        # A lone symbol that ends on the sample of a read is granted in the
        # cycle after rd_sym_end and judged before the read moves, and one
        # that ends a sample later is always judged after it.
        if not self.uncontended(time, finger):
            return None
        position = bisect.bisect_left(self.reads, time - 1)
        if position < len(self.reads) and self.reads[position] == time:
            return self.last_read_at(time - 1)
        if position < len(self.reads) and self.reads[position] == time - 1:
            return self.last_read_at(time)
        return None

    def uncontended(self, time, finger):
        # A grant waits at most 3 x 15 + 5 cycles, less than four samples, so
        # every older symbol is granted before the last three samples' own,
        # and three of those take at most nine cycles more.
        low = bisect.bisect_left(self.handoffs, (time - EDGE_CONTENTION, -1))
        high = bisect.bisect_right(self.handoffs, (time, MAX_FINGERS))
        others = [when for when, other in self.handoffs[low:high] if other != finger]
        return time not in others and len(others) <= EDGE_QUEUE

    def contribute(self, time, finger, bank, number, z_i, z_q):
        if time < START_GUARD:
            self.problem(time, "contribution before the start-up sweep is surely over")
        if not self.bank_settled(bank, time - BANK_EARLY, time + BANK_LATE):
            self.problem(time, f"contribution to bank {bank} as it changes")
        for _, start, end in (change for change in self.bank_changes if change[0] == -1):
            if start <= time <= end:
                self.problem(time, f"contribution of finger {finger} during the stop sweep")
        # The clear after a jump discards what it meets, from four edges after the jump sample
        for jump in self.timeline.jumps:
            clear_end = jump.time + (JUMP_CLEAR_START + len(jump.numbers) + 2 * READ_BEFORE) // SAMPLE_CYCLES + 1
            if jump.time - 1 <= time <= clear_end and not self.bank_free(bank, time):
                self.problem(time, f"symbol {number} of finger {finger} as the read timeline jumps")
        if self.bank_free(bank, time):
            return False

        edge = self.read_edge(time, finger)
        if edge is None:
            before = (number - self.last_read_at(time - BANK_EARLY)) % 1024
            after = (number - self.last_read_at(time + BANK_LATE)) % 1024
        else:
            before = after = (number - edge) % 1024
        accept = 1 <= before <= 512
        # A late symbol just before a stop pair counts as a drop only if it
        # is granted before the banks close
        if not accept and any(stop - WRITE_BEFORE <= time < stop for stop in self.timeline.pair_edges):
            self.problem(time, f"late symbol {number} of finger {finger} as a stop pair closes the banks")
        if accept != (1 <= after <= 512):
            self.problem(time, f"symbol {number} of finger {finger} at the edge of the window")
        if not accept:
            self.drop_count = min(self.drop_count + 1, SATURATE_COUNT)
            self.set_flag(time, STATUS_LATE)
            return False
        self.contributions.setdefault((bank, number), []).append((z_i, z_q))
        word = self.words[bank, number % 512]
        word[0] = sat(int(word[0]) + z_i, 16)
        word[1] = sat(int(word[1]) + z_q, 16)
        return True

    # --------------------------------------------------------------------------
    # Combiner and soft-bit FIFO
    # --------------------------------------------------------------------------
    def on_read(self, time, number):
        settings = self.settings
        address = number % 512
        total_i = total_q = 0
        for bank in range(CELLS):
            sweeping = self.sweep_end[bank] is not None and time < self.sweep_end[bank]
            if self.active[bank] and not sweeping:
                total_i += int(self.words[bank, address, 0])
                total_q += int(self.words[bank, address, 1])
            if self.words[bank, address].any() and not self.bank_settled(bank, time - 2, time + 2):
                self.problem(time, f"read of symbol {number} as bank {bank} changes")
        self.words[:, address] = 0
        if settings.in_gap(number // settings.per_slot):
            soft = (0, 0)
        else:
            shift = self.scaled("comb_shift", taken_edge(time), READ_WINDOW, time,
                                f"read of symbol {number}")
            soft = (sat(rnd(total_i, shift), 8), sat(rnd(total_q, shift), 8))
        self.produce(time, soft)

    def produce(self, time, soft):
        if self.release_guard is not None and time < self.release_guard:
            self.problem(time, "symbol produced while lost symbols may still be pending")
        if self.holding is None:
            self.emitted.append((time, soft))
            return
        hold = self.holding
        if min(abs(time - hold.index), abs(time - hold.index - hold.samples)) <= HOLD_MARGIN:
            self.problem(time, "symbol produced at the edge of an sb_ready hold")
        if self.fifo_stored < FIFO_SYMBOLS and self.fifo_pending == 0:
            self.fifo_stored += 1
            self.waiting.append(soft)
        else:
            self.fifo_pending += 1
            if self.fifo_pending > OWED_LIMIT:
                raise AmbiguousCase("more lost symbols than the owed count holds")
            self.sb_lost = min(self.sb_lost + 1, SATURATE_COUNT)
            self.set_flag(time, STATUS_OVERFLOW)
            self.waiting.append((0, 0))

    def on_hold(self, time, hold):
        if self.holding is not None:
            raise AmbiguousCase("sb_ready holds overlap")
        if self.release_guard is not None and time < self.release_guard:
            self.problem(time, "sb_ready hold while lost symbols may still be pending")
        self.holding = hold

    def on_release(self, time, hold):
        for soft in self.waiting:
            self.emitted.append((time, soft))
        # A lost symbol enters the FIFO as each slot drains, two cycles a symbol,
        # and a symbol produced before the last one has entered is lost too.
        if self.fifo_pending or self.fifo_stored == FIFO_SYMBOLS:
            cycles = 2 * self.fifo_pending + 2 + 2 * 16
            self.release_guard = time + cycles // 16 + 1
        self.waiting = []
        self.fifo_stored = 0
        self.fifo_pending = 0
        self.holding = None

    # --------------------------------------------------------------------------
    # TPC rounds
    # --------------------------------------------------------------------------
    def running(self, time, slot, opener):
        # A finger whose slot began before it was running cannot deliver that slot's field
        members = {}
        for output in self.outputs:
            if output.running_start >= min(output.stop, self.count):
                continue
            finger = output.epoch.finger
            if abs(output.running_start - time) <= 1:
                self.problem(time, f"finger {finger} starts running as a round opens")
            if output.running_start <= time - 1 and time < output.stop and output.first_slot <= slot:
                if output.stop - WRITE_BEFORE - 1 <= time <= output.stop + WRITE_AFTER:
                    self.problem(time, f"finger {finger} unassigned as a round opens")
                if output is not opener and self.last_ends.get(output.epoch.number, -1) >= slot:
                    self.problem(time, f"finger {finger} ended slot {slot} as a gap before its round opened")
                    continue
                members[finger] = output
        return members

    def slot_name(self, slot):
        # Slot number and the first symbol number of its frame, as the unit tells slots apart
        frame, number = divmod(slot, 15)
        if frame in self.frame_bases:
            return number, self.frame_bases[frame]
        return number, FRAME_CHIPS // self.settings.sf_effective * frame % 1024

    def answered_before(self, slot, memory=None):
        # One of the last two rounds, or before the newest round in a frame of the same name
        answered, newest = (self.answered, self.newest) if memory is None else memory
        number, frame = self.slot_name(slot)
        if (number, frame) in answered:
            return True
        if newest is None:
            return False
        newest_number, newest_frame = self.slot_name(newest)
        return frame == newest_frame and number < newest_number

    def second_frame_start(self, time):
        # Reference frame starts of a run after the opening sample, not on it
        timeline = self.timeline
        later = [start for start in timeline.starts[bisect.bisect_right(timeline.starts, time):]
                 if timeline.run_at(start)][:2]
        return later[1] if len(later) == 2 else None

    def on_forget(self, time):
        # Slot names repeat, so the unit forgets them at the second frame start after the newest opening
        if self.forget_at != time:
            return
        self.forgotten = (time, (self.answered, self.newest))
        self.answered = []
        self.newest = None
        self.forget_at = None

    def forget_race(self, time, slot):
        # The forget may land on either side of a field end this close to it
        upcoming = self.forget_at is not None and self.forget_at - time <= FORGET_MARGIN
        if upcoming and self.answered_before(slot):
            return True
        if self.forgotten is None or time - self.forgotten[0] > FORGET_MARGIN:
            return False
        return self.answered_before(slot, self.forgotten[1])

    def check_neighbour(self, time, finger, slot, what):
        # Only the rounds of two neighbouring slots can be in flight
        if not self.rounds or any(item.slot == slot for item in self.rounds):
            return
        if self.answered_before(slot):
            return
        if len(self.rounds) == 1 and slot == self.rounds[0].slot + 1:
            return
        slots = " and ".join(str(item.slot) for item in self.rounds)
        self.problem(time, f"{what} of finger {finger} in slot {slot} with the round of slot {slots} in flight")

    def on_field(self, time, output, slot, gap):
        finger = output.epoch.finger
        key = (output.epoch.number, slot)
        self.last_ends[output.epoch.number] = slot
        current = next((item for item in self.rounds if item.slot == slot), None)
        if current is not None:
            if current.members.get(finger) is not output:
                self.ignored.add(key)
            elif finger in current.ended:
                self.problem(time, f"finger {finger} ends slot {slot} twice")
            else:
                current.ended[finger] = (time, key, gap)
            return

        # A gap, in a gap slot or a frame not numbered, opens no round and leaves no slot behind
        if gap:
            return
        opening = SAMPLE_CYCLES * time + ROUND_OPEN_CYCLES
        for edge in self.restart_edges:
            if edge + 1 - PAIR_OPEN_MARGIN <= opening <= edge + PAIR_SPREAD + 1 + PAIR_OPEN_MARGIN:
                self.problem(time, f"finger {finger} ends slot {slot} as a stop pair sets CTRL.run again")
        if self.forget_race(time, slot):
            self.problem(time, f"finger {finger} ends slot {slot} as the TPC unit forgets its last rounds")
        if self.answered_before(slot):
            self.ignored.add(key)
            return
        self.check_neighbour(time, finger, slot, "field end")

        # A slot of an older frame with another first symbol number would be answered again
        if self.newest is not None and slot < self.newest:
            self.problem(time, f"finger {finger} ends slot {slot} after the round of slot {self.newest}")
        self.newest = slot

        members = self.running(time, slot, output)
        if finger not in members:
            self.problem(time, f"finger {finger} opens slot {slot} without being one of its fingers")
        reliable = {cell: self.flag_at_opening(cell, time) for cell in range(CELLS)}

        # The unit holds RLS_MAP from the first TPC symbol, so a write just before opening may go either way
        rls = self.link_sets_at(self.first_tpc_edge(slot, opening), opening, time)
        current = Round(time, slot, members, reliable, rls)
        current.ended[finger] = (time, key, gap)
        self.rounds.append(current)
        self.answered = (self.answered + [self.slot_name(slot)])[-2:]
        self.forget_at = self.second_frame_start(time)
        if self.forget_at is not None:
            self.push(self.forget_at, 0, -1, ("forget",))
        for cell in {member.epoch.config.cell for member in members.values()}:
            for other in range(CELLS):
                if rls[other] != rls[cell]:
                    continue
                if self.flag_at(other, time - 2) != self.flag_at(other, time - 1):
                    self.problem(time, f"cell {other} reliability changes as a round opens")

    def close_round(self, time):
        # Commands leave in slot order, so a round waits for the one before
        while self.rounds and set(self.rounds[0].members) <= set(self.rounds[0].ended):
            current = self.rounds.pop(0)
            if self.last_close is not None and time - self.last_close <= TPC_CLOSE_MARGIN:
                self.problem(time, "two TPC rounds close together")
            self.last_close = time
            self.vote(time, current)

    def vote(self, time, current):
        rls = current.rls
        totals = {}
        for output in (*current.members.values(), *current.left.values()):
            record = self.fields.get((output.epoch.number, current.slot))
            total = 0
            if record is not None:
                record.counted = True
                total = record.total
            set_number = rls[output.epoch.config.cell]
            totals[set_number] = totals.get(set_number, 0) + total

        # Only sets with a finger still assigned vote, and only such a finger's field sends a command
        sums = {}
        latest = None
        for finger, output in current.members.items():
            end_time, _, gap = current.ended[finger]
            set_number = rls[output.epoch.config.cell]
            sums[set_number] = totals[set_number]
            if not gap:
                latest = end_time if latest is None else max(latest, end_time)
        if latest is None:
            return
        down = False
        for set_number, total in sums.items():
            reliable = any(current.reliable[cell] for cell in range(CELLS) if rls[cell] == set_number)
            if reliable and total > 0:
                down = True
        ends = [current.ended[finger][0] for finger in current.members]
        latency = Latency(LATENCY_CONTENDED)
        near = self.handoffs_near(latest)
        if time == latest and len(near) == 1 and ends.count(latest) == 1:
            latency = Latency(LATENCY_ALONE)
        elif time == latest and len(near) > 1 and all(handoff in self.free_handoffs for handoff in near):
            latency = Latency(LATENCY_BANK_FREE, len(near) - 1)
        self.commands.append((time, down, latency, latest, sums, dict(current.reliable)))

    def handoffs_near(self, time):
        low = bisect.bisect_left(self.handoffs, (time - TPC_CONTENTION, -1))
        high = bisect.bisect_right(self.handoffs, (time, MAX_FINGERS))
        return self.handoffs[low:high]

    # --------------------------------------------------------------------------
    # Register probes
    # --------------------------------------------------------------------------
    def on_probe(self, time, key):
        sweeping = any(end is not None and time < end for end in self.sweep_end)
        values = {
            STATUS: self.status | (STATUS_SWEEP if sweeping else 0),
            SB_LOST: self.sb_lost,
            DROP_COUNT: self.drop_count,
        }
        for cell in range(CELLS):
            values[SIR_S + 4 * cell] = self.signal[cell]
            values[SIR_I + 4 * cell] = self.interference[cell]
        self.probes[key] = values


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def simulate(samples_i, samples_q, requests, num_fingers, end, cut=False, marks=(0,), limit=MAX_SAMPLES):
    count = len(samples_i)
    if count > limit:
        raise AmbiguousCase(f"run of {count} samples is longer than the bench takes")

    # Bus order
    bus = Bus(num_fingers)
    requests = sorted(requests, key=lambda request: request.index)
    holds = []
    reads = []
    last_write = -1
    for request in requests:
        if request.index > 0 and bus.settings is None:
            bus.settings = Settings.from_registers(bus.values)
        if isinstance(request, Write):
            bus.write(request)
            last_write = effective_time(request.index)
        elif isinstance(request, StopPair):
            bus.stop_pair(request)
            last_write = effective_time(request.index)
        elif isinstance(request, Read):
            ok, value = bus.read(request)
            event = Event(request.index, READ if ok else READ_ERROR, request.address, value or 0)
            event.argument = request.mask
            bus.events.append(event)
            reads.append((event, value, ok, last_write))
        else:
            holds.append(request)
            bus.events.append(Event(request.index, HOLD_READY, argument=request.samples))
    settings = bus.settings or Settings.from_registers(bus.values)
    if settings.cm_enable and (count > FRAME_HALF_CHIPS or len(set(marks) | {0}) > 1):
        raise AmbiguousCase("compressed mode is modelled in reference frame 0 only")
    runs = [(0, settings.run)] + [(index, running) for index, what, running, edge in bus.controls
                                  if what == "run" and edge is None]
    pairs = [edge for _, what, running, edge in bus.controls if what == "run" and edge is not None and not running]
    t_refs = [(index, value) for index, what, value, _ in bus.controls if what == "t_ref"]
    depths = [(index, value) for index, what, value, _ in bus.controls if what == "depth"]
    timeline = Timeline(settings, count, marks, runs, t_refs, depths, pairs)

    # Fingers
    problems = []
    bank_timeline = sorted((index, bank, active) for index, what, bank, active in bus.controls
                           if what == "bank")

    def inactive_banks(time):
        banks = set()
        for bank in range(CELLS):
            state = False
            changed = False
            for index, changed_bank, active in bank_timeline:
                if changed_bank != bank:
                    continue
                if effective_time(index) <= time:
                    state = active
                if time - WRITE_BEFORE - 2 <= index <= time + BANK_LATE + 2:
                    changed = True
            if not state and not changed:
                banks.add(bank)
        return banks

    formats = timed_changes(bus.controls, "slot_format", (settings.tpc_first, settings.tpc_length),
                            slot_format_fields)
    outputs = []
    for epoch in bus.epochs:
        output = despread_finger(epoch, settings, samples_i, samples_q, problems, formats, timeline)
        trim_to_assignment(output, problems, inactive_banks)
        outputs.append(output)

    # Datapath
    receiver = Receiver(settings, outputs, bus.controls, holds, count, timeline)
    probe_times = {}
    for number, (event, value, ok, write_time) in enumerate(reads):
        if ok and value is None:
            index = event.index
            if index == 0:
                probe_times[(number, 0)] = probe_times[(number, 1)] = -1
            else:
                probe_times[(number, 0)] = max(index - READ_BEFORE, write_time)
                probe_times[(number, 1)] = index + READ_AFTER
    receiver.run(probe_times)
    problems.extend(receiver.problems)

    # Register reads from the datapath
    for number, (event, value, ok, write_time) in enumerate(reads):
        if not ok or value is not None:
            if event.argument != 0xFFFF:
                event.kind = READ_MASKED
            continue
        early = receiver.probes[(number, 0)][event.address]
        late = receiver.probes[(number, 1)][event.address]
        mask = event.argument
        if event.address == STATUS:
            low = probe_times[(number, 0)] - 2
            high = probe_times[(number, 1)] + 2
            sweep_changes = any(start <= high and low <= stop
                                for _, start, stop in receiver.bank_changes)
            if sweep_changes or ((early ^ late) & STATUS_SWEEP):
                mask &= ~STATUS_SWEEP
        if (early ^ late) & (0xFFFF0000 | mask):
            problems.append((event.index, f"read of {event.address:#05x} at {event.index} races an update"))
        event.data = late
        event.argument = mask
        if mask != 0xFFFF:
            event.kind = READ_MASKED

    if cut:
        return cut_result(bus, settings, outputs, receiver, problems, count)

    # Outputs up to the end of the run
    soft_times = [time for time, _ in receiver.emitted]
    tpc_times = [command[0] for command in receiver.commands]
    times = sorted(soft_times + tpc_times)
    last = None
    for position, time in enumerate(times):
        if time > end:
            break
        following = times[position + 1] if position + 1 < len(times) else count
        if following - time > OUTPUT_GAP:
            last = time
    if last is None:
        raise AmbiguousCase("no output before the end of the run")
    deadline = last + END_DEADLINE
    if deadline >= count:
        raise AmbiguousCase(f"run needs {deadline + 1} samples, has {count}")
    for event in bus.events:
        if event.index > last - 8:
            problems.append((event.index, f"event at {event.index} after the last output at {last}"))

    problems = sorted(item for item in problems if item[0] <= last + 8)
    soft_bits = [soft for time, soft in receiver.emitted if time <= last]
    commands = [command for command in receiver.commands if command[0] <= last]
    events = bus.events + [Event(deadline, END)]
    result = Result(events, soft_bits, commands, deadline + 1, problems)
    result.notes = {
        "settings": settings,
        "receiver": receiver,
        "outputs": outputs,
        "last": last,
    }
    return result


def cut_result(bus, settings, outputs, receiver, problems, count):
    """Outputs of a run that a core reset ends after sample count - 1."""
    low = count - RESET_MARGIN
    for time, _ in receiver.emitted:
        if time >= low:
            problems.append((time, "soft bits produced as the core reset is asserted"))
    for command in receiver.commands:
        if command[0] >= low:
            problems.append((command[0], "TPC command as the core reset is asserted"))
    for event in bus.events:
        if event.index > count - 16:
            problems.append((event.index, f"bus event at {event.index} too close to the core reset"))
    result = Result(bus.events, [soft for _, soft in receiver.emitted], list(receiver.commands), count,
                    sorted(problems))
    result.notes = {
        "settings": settings,
        "receiver": receiver,
        "outputs": outputs,
        "last": count,
    }
    return result
