# ------------------------------------------------------------------------------
# make_cases.py  Stimulus and expected outputs of every bench run
# ------------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

import numpy as np

from model import rake_model as rm
from model.codes import FRAME_CHIPS, gold_chips, ovsf_chips, x_seed
from model.rake_model import Hold, Read, StopPair, Write
from model.signal import SLOTS_PER_FRAME, Cell, Downlink, Path, antenna_samples, frame_symbols

CASE_ROOT   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FILES  = ("samples.hex", "events.hex", "softbits.hex", "tpc.hex")
BUS_SPACING = 4
UNUSED_SET  = 7
PIN_VALUE   = -128
RESET_CYCLE = 2
CHECK_START = 40


# ------------------------------------------------------------------------------
# Run description
# ------------------------------------------------------------------------------
@dataclass
class Finger:
    number: int
    bank: int
    path: int = 0
    offset: int = None
    code_number: int = None


@dataclass
class Scenario:
    name: str
    cells: dict
    link: Downlink
    length: int
    sigma: int
    seed: int
    t_ref: int
    depth: int
    scale: tuple
    threshold: int
    fingers: list
    banks: int
    cm_enable: bool = False
    cm_table: tuple = ()
    cm_config: int = 0
    other_cells: list = field(default_factory=list)
    setup: list = field(default_factory=list)
    timed: list = field(default_factory=list)
    finals: list = field(default_factory=list)
    assigned: list = None
    pinned: list = field(default_factory=list)
    reset: "Restart" = None
    frames: list = field(default_factory=list)
    link_sets: tuple = None
    periodic: bool = False


@dataclass
class Pin:
    first: int
    count: int
    components: str
    value: int = PIN_VALUE


@dataclass
class Restart:
    index: int
    length: int
    seed: int
    checks: list
    timed: list = field(default_factory=list)
    finals: list = field(default_factory=list)


def finger_registers(cell, finger):
    offset = cell.offset(finger.path) if finger.offset is None else finger.offset
    seed = cell.seed if finger.code_number is None else x_seed(finger.code_number)
    return {
        rm.F_OFFSET: offset & 0x3FFFF,
        rm.F_XSEED:  seed,
        rm.F_CODE:   (finger.bank << 12) | cell.ovsf,
        rm.F_TN:     cell.t_n,
    }


def scale_word(weight, combine, estimate):
    return (estimate << 16) | (combine << 8) | weight


def slot_format_word(first, length):
    return (length << 16) | first


def link_set_word(sets):
    return sum(number << (3 * cell) for cell, number in enumerate(sets))


def timed_writes(index, writes):
    for write in writes:
        index += BUS_SPACING
        write.index = index
    return index, writes


def finger_writes(index, number, registers):
    base = rm.F_OFFSET + rm.FINGER_STEP * number
    return [Write(index, base + register - rm.F_OFFSET, value)
            for register, value in registers.items()]


def configuration(scenario, num_fingers):
    link = scenario.link
    sf_log = link.spreading_factor.bit_length() - 3
    sets = [scenario.cells[bank].rls if bank in scenario.cells else UNUSED_SET for bank in range(rm.CELLS)]
    if scenario.link_sets is not None:
        sets = scenario.link_sets
    writes = [
        Write(0, rm.BANK_ACTIVE, scenario.banks),
        Write(0, rm.DPCH,        (scenario.t_ref << 8) | sf_log),
        Write(0, rm.DESKEW,      scenario.depth),
        Write(0, rm.SLOTFMT,     slot_format_word(link.tpc_first, link.tpc_length)),
        Write(0, rm.SCALE,       scale_word(*scenario.scale)),
        Write(0, rm.SIR_THRESH,  scenario.threshold),
        Write(0, rm.RLS_MAP,     link_set_word(sets)),
    ]
    for entry, value in enumerate(scenario.cm_table):
        writes.append(Write(0, rm.CM_PATTERN + 4 * entry, value))
    if scenario.cm_table:
        writes.append(Write(0, rm.CM_CFG, scenario.cm_config))
    for finger in scenario.fingers:
        if finger.number < num_fingers:
            registers = finger_registers(scenario.cells[finger.bank], finger)
            writes += finger_writes(0, finger.number, registers)
    writes += scenario.setup
    assigned = scenario.assigned
    if assigned is None:
        assigned = [finger.number for finger in scenario.fingers]
    mask = sum(1 << number for number in assigned if number < num_fingers)
    writes.append(Write(0, rm.ASSIGN, mask))
    writes.append(Write(0, rm.CTRL, 1 | (2 if scenario.cm_enable else 0)))
    return writes


def final_reads(index, cells):
    reads = [Read(index, rm.STATUS), Read(index + BUS_SPACING, rm.DROP_COUNT)]
    index += 2 * BUS_SPACING
    for cell in cells:
        reads.append(Read(index, rm.SIR_S + 4 * cell))
        reads.append(Read(index + BUS_SPACING, rm.SIR_I + 4 * cell))
        index += 2 * BUS_SPACING
    return reads


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def workload(num_fingers):
    count = min(12, num_fingers)
    link = Downlink(4, tpc_first=80, tpc_length=2, data_seed=101,
                    tpc_bits={0: (0, 1), 1: (1, 0), 2: (1, 1)})
    # Gold code, frame start, T_n, OVSF code, set, CPICH, DPCH, paths
    cells = {
        0: Cell(0,    500, 0, 1, 0, 8, 12, (Path(0, 0.62 + 0.10j), Path(9, -0.25 + 0.30j))),
        1: Cell(16,    45, 1, 2, 0, 8, 12, (Path(0, 0.20 - 0.50j), Path(22, 0.35 + 0.05j))),
        2: Cell(32,    56, 1, 3, 1, 8, 12, (Path(0, -0.45 + 0.15j), Path(5, 0.10 + 0.40j))),
        3: Cell(48,   530, 0, 1, 1, 8, 12, (Path(0, 0.30 + 0.30j), Path(31, -0.30 + 0.10j))),
        4: Cell(64,   470, 0, 2, 2, 8, 12, (Path(0, 0.50 - 0.05j), Path(14, 0.05 - 0.30j))),
        5: Cell(80,    67, 1, 3, 2, 8, 12, (Path(0, -0.10 - 0.45j), Path(18, 0.30 + 0.15j))),
    }
    # Fingers fill the six cells path by path, so that fewer than twelve still cover every cell
    fingers = [Finger(number, number % 6, number // 6) for number in range(count)]
    length = 6700
    scenario = Scenario("workload", cells, link, length, sigma=1024, seed=1001, t_ref=1, depth=128,
                        scale=(4, 8, 1), threshold=32, fingers=fingers, banks=0x3F)
    scenario.finals = final_reads(6000, range(6))
    return scenario


def idle(num_fingers):
    scenario = workload(num_fingers)
    scenario.name = "idle"
    scenario.assigned = []
    scenario.length = 2400
    scenario.finals = final_reads(1900, range(2))
    return scenario


def partial(num_fingers):
    link = Downlink(128, tpc_first=3, tpc_length=1, data_seed=202, tpc_bits={0: (0, 1)})
    paths = (Path(0, 0.55 + 0.20j), Path(7, -0.30 + 0.35j), Path(16, 0.25 - 0.20j), Path(37, 0.20 + 0.10j))
    cells = {0: Cell(112, 48, 0, 5, 0, 8, 12, paths)}
    fingers = [Finger(number, 0, number) for number in range(4)]
    scenario = Scenario("partial", cells, link, 6600, sigma=1536, seed=1002, t_ref=0, depth=64,
                        scale=(3, 7, 1), threshold=32, fingers=fingers, banks=0x01)
    scenario.finals = final_reads(5900, [0])
    return scenario


def handover(num_fingers):
    # Cells of different T_n, and one path of cell 0 ahead of the reference.
    # Cell 2 is alone in set 5 and is the only cell reliable at the slot 0
    # round, so that command follows a set sum whose TPC symbols are weighted
    # in the cycle after those of finger 1.
    link = Downlink(16, tpc_first=20, tpc_length=1, data_seed=303, sf_half=True,
                    tpc_bits={0: (0, 1), 5: (1, 0)})
    cells = {
        0: Cell(128, 964, 1, 5, 0, 8, 12, (Path(0, 0.50 + 0.25j), Path(100, -0.30 + 0.20j))),
        1: Cell(144, 522, 2, 6, 0, 8, 12, (Path(0, 0.35 - 0.35j), Path(44, 0.20 + 0.15j))),
        2: Cell(160, 40, 3, 7, 5, 8, 12, (Path(0, -0.40 + 0.30j), Path(30, 0.25 + 0.20j))),
    }
    fingers = [Finger(2 * bank + path, bank, path) for bank in range(3) for path in range(2)]
    # Fingers 6 and 7 double the paths of cell 2, so each waits a bank cycle
    # behind the finger that finishes on its sample
    fingers += [Finger(6 + path, 2, path) for path in range(2)]
    scenario = Scenario("handover", cells, link, 7700, sigma=1280, seed=1003, t_ref=3, depth=80,
                        scale=(3, 7, 1), threshold=24, fingers=fingers, banks=0x07,
                        cm_enable=True, cm_table=(1 << 16,), cm_config=0x00)

    # Settings rewritten between the two rounds. The first SLOTFMT write moves
    # the field to a symbol that no finger has reached yet in slot 0, which
    # must not give slot 0 a second field, and the second one gives slot 1 a
    # field of five symbols ending 32 samples later. Cell 2 then joins set 0,
    # whose sum turns the slot 1 command up. The SCALE writes land where no
    # symbol, pilot or read is inside the open window of a changed field.
    scenario.timed = [
        Write(2340, rm.SLOTFMT, slot_format_word(30, 1), cycle=20),
        Read(2360, rm.SLOTFMT),
        Write(3002, rm.SCALE, scale_word(2, 7, 2), cycle=40),
        Read(3020, rm.SCALE),
        Write(4000, rm.SCALE, scale_word(2, 9, 2), cycle=20),
        Read(4020, rm.SCALE),
        Write(5000, rm.RLS_MAP, link_set_word((0, 0, 0, UNUSED_SET, UNUSED_SET, UNUSED_SET)), cycle=20),
        Read(5020, rm.RLS_MAP),
        Write(5500, rm.SLOTFMT, slot_format_word(20, 5), cycle=20),
        Read(5520, rm.SLOTFMT),
    ]
    scenario.finals = final_reads(6600, range(3))
    return scenario


def window(num_fingers):
    # Finger 2 is 150 chips late against a deskew depth of 100 chips
    link = Downlink(4, tpc_first=600, tpc_length=1, data_seed=404)
    cells = {
        0: Cell(176, 48, 0, 1, 0, 8, 12,
                (Path(0, 0.55 + 0.20j), Path(60, 0.30 - 0.25j), Path(300, 0.35 + 0.25j))),
        1: Cell(192, 52, 0, 2, 0, 8, 12, (Path(0, -0.35 + 0.40j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(2, 0, 2), Finger(3, 1, 0)]
    scenario = Scenario("window", cells, link, 3700, sigma=1024, seed=1004, t_ref=0, depth=100,
                        scale=(3, 8, 1), threshold=32, fingers=fingers, banks=0x03)
    scenario.timed = [Write(2599, rm.ASSIGN, 0b1011)]
    scenario.finals = [Read(2620, rm.ASSIGN)] + final_reads(2640, [0, 1])
    return scenario


def schedule(num_fingers):
    # Seven fingers share one strong path, so their symbols queue for bank 0
    # into the next sample, where the combiner reads. Finger 1 despreads an
    # absent code one sample later and lands on the same words, so the grant
    # order shows once a word has saturated. The deskew depth lets symbols
    # 256 and up reach the bank before the first read, as they must again
    # after CTRL.run is cleared and set.
    link = Downlink(4, tpc_first=100, tpc_length=2, data_seed=505, tpc_bits={5: (1,)})
    cells = {0: Cell(208, 48, 0, 1, 5, 8, 12, (Path(0, 0.90 + 0.20j),))}
    shared = [number for number in range(num_fingers) if number != 1][:7]
    fingers = [Finger(number, 0, 0) for number in shared]
    fingers.append(Finger(1, 0, offset=48 + 1, code_number=1000))
    scenario = Scenario("schedule", cells, link, 4800, sigma=1024, seed=1005, t_ref=0, depth=1152,
                        scale=(1, 9, 1), threshold=16, fingers=fingers, banks=0x01)
    scenario.finals = final_reads(4600, [0])
    return scenario


def resets(num_fingers):
    # Bank 1 is taken from one cell and given to another in mid-run. Finger 4
    # takes a cell 0 path exactly D chips behind the reference, so each of its
    # symbols ends on the sample that reads it, and finger 5 ends every symbol
    # one sample later, after the read.
    link = Downlink(16, tpc_first=150, tpc_length=1, data_seed=606)
    edge = 512 * 3 + 2 * 128 - 48
    cells = {
        0: Cell(240, 48, 0, 4, 0, 8, 12, (Path(0, 0.55 + 0.25j), Path(13, -0.30 + 0.25j),
                                          Path(edge, 0.35 - 0.30j))),
        1: Cell(256, 60, 0, 5, 0, 8, 12, (Path(0, 0.45 - 0.30j), Path(6, 0.25 + 0.25j))),
    }
    newcomer = Cell(272, 1054, 1, 6, 0, 8, 12, (Path(0, 0.40 + 0.35j), Path(21, -0.25 - 0.20j)))
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0), Finger(2, 1, 1), Finger(3, 0, 1), Finger(4, 0, 2),
               Finger(5, 0, offset=48 + edge + 1)]
    scenario = Scenario("resets", cells, link, 4600, sigma=1280, seed=1006, t_ref=3, depth=128,
                        scale=(3, 7, 1), threshold=32, fingers=fingers, banks=0x03,
                        other_cells=[newcomer])
    index = 717
    timed = [Write(index, rm.ASSIGN, 0b111001)]
    index, writes = timed_writes(index, [Write(0, rm.BANK_ACTIVE, 0b01), Read(0, rm.BANK_ACTIVE)])
    timed += writes
    for number, path in ((1, 0), (2, 1)):
        registers = finger_registers(newcomer, Finger(number, 1, path))
        index, writes = timed_writes(index, finger_writes(0, number, registers))
        timed += writes
    index, writes = timed_writes(index, [
        Read(0, rm.F_XSEED + rm.FINGER_STEP),
        Write(0, rm.BANK_ACTIVE, 0b11),
        Write(0, rm.ASSIGN, 0b111111),
        Read(0, rm.ASSIGN),
    ])
    scenario.timed = timed + writes
    scenario.finals = final_reads(3910, [0, 1])
    return scenario


def config(num_fingers):
    # Finger 5 is unassigned twice as a symbol completes while its bank is off,
    # then moved to an active bank, so a stale request would show in the output.
    # Finger 7 is 160 chips late and is unassigned before STATUS is cleared.
    link = Downlink(4, tpc_first=630, tpc_length=1, data_seed=707)
    cells = {
        0: Cell(288, 40, 0, 1, 0, 8, 12, (Path(0, 0.55 + 0.25j), Path(11, -0.30 + 0.30j))),
        1: Cell(304, 1044, 1, 2, 0, 8, 12,
                (Path(0, 0.40 - 0.40j), Path(8, 0.25 + 0.20j), Path(300, 0.30 + 0.20j))),
        3: Cell(288, 40, 0, 1, 1, 8, 12, ()),
    }
    # Bank 3 stays off, and its entry only gives finger 5 a path of cell 0
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(5, 3, offset=40), Finger(6, 1, 0), Finger(7, 1, 2)]
    scenario = Scenario("config", cells, link, 3800, sigma=1280, seed=1007, t_ref=3, depth=100,
                        scale=(3, 8, 1), threshold=32, fingers=fingers, banks=0x03)

    # Every other finger written and read back while unassigned
    setup = []
    used = {finger.number for finger in fingers}
    for number in range(num_fingers):
        if number in used:
            continue
        registers = {
            rm.F_OFFSET: (0x2A5A5 + 977 * number) & 0x3FFFF,
            rm.F_XSEED:  (0x15A5A + 4099 * number) & 0x3FFFF,
            rm.F_CODE:   ((number % 6) << 12) | (number * 37 % 512),
            rm.F_TN:     (number * 11) % 150,
        }
        setup += finger_writes(0, number, registers)
    for number in range(num_fingers):
        base = rm.F_OFFSET + rm.FINGER_STEP * number
        setup += [Read(0, base + step) for step in (0, 4, 8, 12)]
    for address in (rm.BANK_ACTIVE, rm.DPCH, rm.DESKEW, rm.SLOTFMT, rm.SCALE, rm.SIR_THRESH, rm.RLS_MAP):
        setup.append(Read(0, address))

    # Read-only registers and bus errors
    setup += [
        Read(0, rm.ID, mask=0x00FF),
        Write(0, rm.ID, 0xFFFFFFFF),
        Read(0, rm.ID, mask=0x00FF),
        Write(0, rm.SB_LOST, 0x1234),
        Read(0, rm.SB_LOST),
        Write(0, 0x038, 0x1),
        Read(0, 0x03C),
        Read(0, 0x0C0),
        Write(0, 0x0FC, 0x5),
        Write(0, rm.F_OFFSET + rm.FINGER_STEP * rm.MAX_FINGERS, 0x1),
        Read(0, rm.F_TN + rm.FINGER_STEP * rm.MAX_FINGERS),
        Read(0, 0xFFC),
        Read(0, rm.CM_PATTERN + 4 * rm.CM_ENTRIES),
        Read(0, rm.SIR_I + 4 * rm.CELLS),
    ]
    scenario.setup = setup

    # Write to an assigned finger
    timed = [
        Write(0, rm.F_CODE, 0x0003),
        Read(0, rm.F_CODE),
        Read(0, rm.ASSIGN),
        Read(0, rm.CTRL),
    ]

    # Finger 5 off at a completion, on an absent code, off again one sample later
    ghost = {rm.F_OFFSET: 600, rm.F_XSEED: x_seed(1003), rm.F_CODE: (3 << 12) | 1, rm.F_TN: 0}
    index = 229
    timed.append(Write(index, rm.ASSIGN, 0b11000011))
    index, writes = timed_writes(index, finger_writes(0, 5, ghost) + [Write(0, rm.ASSIGN, 0b11100011)])
    timed += writes
    index = 726
    timed.append(Write(index, rm.ASSIGN, 0b11000011))
    moved = finger_registers(cells[1], Finger(5, 1, 1))
    index, writes = timed_writes(index, finger_writes(0, 5, moved) + [
        Write(0, rm.ASSIGN, 0b11100011),
        Write(0, rm.F_TN + rm.FINGER_STEP * 5, 0x7),
        Read(0, rm.F_TN + rm.FINGER_STEP * 5),
    ])
    timed += writes

    # Finger 7 off, then STATUS cleared
    index = 2603
    timed.append(Write(index, rm.ASSIGN, 0b01100011))
    index, writes = timed_writes(index + 8, [
        Read(0, rm.STATUS),
        Write(0, rm.STATUS, rm.STATUS_LATE),
        Read(0, rm.STATUS),
        Read(0, rm.DROP_COUNT),
    ])
    scenario.timed = timed + writes
    scenario.finals = final_reads(2680, [0, 1])
    return scenario


def compressed(num_fingers):
    # SF/2 frame with a gap over slots 1 and 2
    link = Downlink(32, tpc_first=10, tpc_length=1, data_seed=808, sf_half=True, gap_mask=0b110,
                    tpc_bits={0: (0, 1, 0, 1), 1: (0, 0, 1, 0)})
    cells = {
        0: Cell(320, 530, 0, 9, 0, 8, 12, (Path(0, 0.55 + 0.20j), Path(12, -0.30 + 0.30j))),
        1: Cell(336, 40, 1, 11, 1, 8, 12, (Path(0, 0.45 - 0.30j), Path(27, 0.20 + 0.25j))),
    }
    fingers = [Finger(2 * bank + path, bank, path) for bank in range(2) for path in range(2)]
    table = (1 << 16 | 0b110, 0x7FFF, 1 << 16, 0x0001, 0x4000, 1 << 16 | 0x2000, 0x0100, 0x0010)
    scenario = Scenario("compressed", cells, link, 16900, sigma=1280, seed=1008, t_ref=1, depth=64,
                        scale=(3, 7, 1), threshold=32, fingers=fingers, banks=0x03,
                        cm_enable=True, cm_table=table, cm_config=(1 << 4) | 2)
    scenario.setup = [Read(0, rm.CM_PATTERN + 4 * entry) for entry in range(rm.CM_ENTRIES)]
    scenario.setup.append(Read(0, rm.CM_CFG))
    scenario.timed = final_reads(9000, [0, 1])
    scenario.finals = final_reads(15800, [0, 1])
    return scenario


def backpressure(num_fingers):
    link = Downlink(4, tpc_first=600, tpc_length=1, data_seed=909)
    cells = {
        0: Cell(352, 48, 0, 1, 0, 8, 12, (Path(0, 0.55 + 0.20j), Path(10, -0.30 + 0.30j))),
        1: Cell(352, 48, 0, 1, 1, 8, 12, ()),
    }
    # Bank 1 stays off, and its entry gives fingers 2 and 3 path 0 of cell 0.
    # Their symbols end on the sample whose rd_sym_end starts a combiner slot,
    # so finger 3 always waits a cycle behind finger 2 and its grant falls in
    # the slot's hold-off.
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(2, 1, offset=48), Finger(3, 1, offset=48)]
    scenario = Scenario("backpressure", cells, link, 5000, sigma=1024, seed=1009, t_ref=0, depth=64,
                        scale=(3, 7, 1), threshold=32, fingers=fingers, banks=0x01)
    # 15 symbols fit, the second hold loses the symbols beyond 16
    scenario.timed = [
        Hold(498, 120),
        Hold(898, 240),
        Read(1400, rm.SB_LOST),
        Read(1404, rm.STATUS),
        Write(1408, rm.STATUS, rm.STATUS_OVERFLOW),
        Read(1412, rm.STATUS),
        Read(1416, rm.SB_LOST),
    ]
    scenario.finals = final_reads(1800, [0])

    # Fingers 0 and 1 leave one at a time, each clear of its own symbols, so
    # the slot 0 round has only symbols that take no bank cycle
    scenario.finals += [
        Write(2411, rm.ASSIGN, 0b1110),
        Write(2421, rm.ASSIGN, 0b1100),
        Read(2425, rm.ASSIGN),
    ]
    return scenario


def tpc(num_fingers):
    # Cells 1 and 2 are weak, so set 3 is unreliable, and no cell has a pilot
    # at the slot 0 round. Finger 5 is assigned after its frame start and never
    # runs in this run. Finger 6 starts running after the slot 0 round opens,
    # so it joins from slot 1, and finger 4 leaves the slot 1 round before its
    # field ends.
    link = Downlink(128, tpc_first=0, tpc_length=1, data_seed=1010,
                    tpc_bits={5: (0, 1, 1, 1, 0, 1, 1), 3: (1, 0, 1, 1, 0, 0, 1), 4: (1, 1, 0, 0, 1, 1, 0)},
                    field_changes=((5, 0, 2),))
    cells = {
        0: Cell(368, 48, 0, 3, 5, 8, 12,
                (Path(0, 0.60 + 0.20j), Path(210, 0.30 - 0.25j), Path(320, -0.25 + 0.30j))),
        1: Cell(384, 90, 0, 4, 5, 8, 12, (Path(0, 0.14 - 0.10j),)),
        2: Cell(400, 131, 0, 5, 3, 8, 12, (Path(0, 0.10 + 0.14j),)),
        3: Cell(416, 172, 0, 6, 4, 8, 12, (Path(0, -0.50 + 0.30j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0), Finger(2, 2, 0), Finger(3, 3, 0), Finger(4, 0, 1),
               Finger(5, 0, 0), Finger(6, 0, 2)]
    # The reference frame starts half a frame away, so every finger numbers
    # its first frame from the second half, and no soft bit is read.
    scenario = Scenario("tpc", cells, link, 31720, sigma=7680, seed=1028, t_ref=75, depth=200,
                        scale=(3, 7, 1), threshold=48, fingers=fingers, banks=0x0F)
    scenario.assigned = [0, 1, 2, 3, 4, 6]
    # SIR_THRESH drops to 2 between rounds, so the weak cells count at slot 1.
    # It rises to 100 two cycles before the sample of the slot 2 opening, so
    # cells 0 to 2 are checked again before the round opens and cell 3 at the
    # opening edge, where the round still reads its old flag.
    scenario.timed = [
        Write(2000, rm.ASSIGN, 0b1111111),
        Read(2004, rm.ASSIGN),
        Write(2480, rm.SIR_THRESH, 2, cycle=20),
        Read(2500, rm.SIR_THRESH),
        Write(5520, rm.ASSIGN, 0b1101111),
        Write(10540, rm.SIR_THRESH, 100, cycle=30),
        Read(10560, rm.SIR_THRESH),
    ]
    scenario.finals = final_reads(10000, range(4))

    # Writes inside a round, after some fingers have ended their fields. At
    # slot 3 cell 3 joins set 5, after its TPC symbol is weighted and before
    # that of finger 6. The round keeps the map that it opened with, so set 4
    # alone, reliable through cell 3, turns the command down. At slot 4 the
    # field grows to two symbols while fingers 2, 3 and 6 have still to end
    # theirs, and every slot 4 keeps its one-symbol field.
    scenario.timed += [
        Write(12000, rm.SIR_THRESH, 48, cycle=20),
        Read(12020, rm.SIR_THRESH),
        Write(15850, rm.RLS_MAP, link_set_word((5, 5, 3, 5, UNUSED_SET, UNUSED_SET)), cycle=20),
        Read(15870, rm.RLS_MAP),
        Write(20850, rm.SLOTFMT, slot_format_word(0, 2), cycle=20),
        Read(20870, rm.SLOTFMT),
    ]

    # Slot 5 takes the two-symbol field written inside the slot 4 round, and
    # the cells send it from then on. Cells 0 and 2 share set 5 with cell 1
    # in set 3 between them. Cell 2 is sent down against the up of cell 0,
    # which stands for a weak link read wrong, so only the set sum keeps the
    # command up.
    scenario.timed += [
        Write(22000, rm.SIR_THRESH, 2, cycle=20),
        Read(22020, rm.SIR_THRESH),
        Write(22200, rm.RLS_MAP, link_set_word((5, 3, 5, 4, UNUSED_SET, UNUSED_SET)), cycle=20),
        Read(22220, rm.RLS_MAP),
    ]

    # Slot 6 puts cell 3 and the weak cell 1 into set 1, and finger 3, the
    # only finger of cell 3, is unassigned after its first TPC symbol of the
    # slot (+3,311, down) and before the round opens. It is then no member,
    # so set 1 holds cell 1 alone (-749) and the command is up. Kept in the
    # set sum, that symbol would turn the command down. Set 1 differs from
    # set 3 in one bit, so a drop applied to the wrong one of the two shows.
    scenario.timed += [
        Write(27000, rm.RLS_MAP, link_set_word((5, 1, 5, 1, UNUSED_SET, UNUSED_SET)), cycle=20),
        Read(27020, rm.RLS_MAP),
        Write(31200, rm.ASSIGN, 0b1100111),
        Read(31204, rm.ASSIGN),
    ]
    return scenario


def tpc_join(num_fingers):
    # Cell 1 leads cell 0 by 600 chips, and finger 1 on it starts running at
    # its frame start, at the end of its slot 14, before finger 0 ends the
    # slot 14 field. Finger 1 cannot deliver slot 14, so that round is finger
    # 0's alone, and from slot 0 of the next frame both fingers count with the
    # field of their own slot. Both cells are in set 0 and send bits of their
    # own, and cell 1 is the stronger one.
    link = Downlink(128, tpc_first=19, tpc_length=1, data_seed=1212,
                    tpc_bits={0: (0, 1) * 7 + (0, 1, 1, 0, 1, 0),
                              1: (1, 0) * 7 + (1, 0, 0, 1, 1, 1)})
    cells = {
        0: Cell(464, 48, 0, 7, 0, 8, 12, (Path(0, 0.45 + 0.15j),)),
        1: Cell(480, 48 - 1200, 0, 9, 1, 8, 12, (Path(0, 0.55 - 0.30j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("tpc_join", cells, link, 102700, sigma=512, seed=1013, t_ref=0, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03,
                        link_sets=(0, 0, UNUSED_SET, UNUSED_SET, UNUSED_SET, UNUSED_SET))
    scenario.finals = final_reads(101000, [0, 1])
    return scenario


def tpc_format(num_fingers):
    # Finger 1 lags finger 0 by 0.39 slot. The field moves to the last symbol
    # between their slot 3 starts and back to symbol 0 before finger 0 begins
    # slot 4, so finger 0 ends its slot 4 field while the slot 3 round still
    # waits for finger 1. Both cells are in set 0, and cell 0 is the stronger.
    # Cell 1 then moves to set 1 after the slot 3 round opens and before the
    # first TPC chip of slot 4. The slot 3 round keeps set 0 for both, so the
    # up of cell 0 outweighs the down of cell 1, and from slot 4 on a down of
    # either cell wins.
    link = Downlink(128, tpc_first=0, tpc_length=1, data_seed=1313,
                    tpc_bits={0: (0, 1, 1, 1, 1, 0, 0, 1, 0, 1),
                              1: (1, 1, 0, 0, 1, 1, 0, 1, 0, 0)})
    cells = {
        0: Cell(496, 48, 0, 11, 0, 8, 12, (Path(0, 0.55 + 0.25j),)),
        1: Cell(512, 48 + 2000, 0, 13, 1, 8, 12, (Path(0, 0.40 - 0.20j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("tpc_format", cells, link, 48700, sigma=512, seed=1014, t_ref=0, depth=1200,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03,
                        link_sets=(0, 0, UNUSED_SET, UNUSED_SET, UNUSED_SET, UNUSED_SET))
    scenario.timed = [
        Write(16400, rm.SLOTFMT, slot_format_word(19, 1), cycle=20),
        Read(16420, rm.SLOTFMT),
        Write(18400, rm.SLOTFMT, slot_format_word(0, 1), cycle=20),
        Read(18420, rm.SLOTFMT),
        Write(19000, rm.RLS_MAP, link_set_word((0, 1, UNUSED_SET, UNUSED_SET, UNUSED_SET, UNUSED_SET)),
              cycle=20),
        Read(19020, rm.RLS_MAP),
    ]
    scenario.finals = final_reads(47000, [0, 1])
    return scenario


def tpc_fill(num_fingers):
    # SF512 in SF/2 frames with a field of ten symbols that fills the slot.
    # Finger 2 lags finger 0 by 500 chips, so fingers 0 and 1 weight the first
    # symbol of every field while the round of the slot before still waits
    # for finger 2. Every cell is in set 0, and cell 2 sends the opposite bit
    # of cells 0 and 1 with a little less weight than the two together. The
    # reference frame starts 12 chips ahead of finger 2, so a deskew depth of
    # 64 chips takes every finger.
    link = Downlink(512, tpc_first=0, tpc_length=5, data_seed=1414, sf_half=True,
                    tpc_bits={0: (0, 1, 1, 0, 1, 0, 0, 1),
                              1: (1, 0, 0, 1, 0, 1, 1, 0)})
    cells = {
        0: Cell(528, 48, 0, 21, 0, 8, 12, (Path(0, 0.40 + 0.10j),)),
        1: Cell(544, 48 + 480, 0, 23, 0, 8, 12, (Path(0, 0.30 - 0.28j),)),
        2: Cell(560, 48 + 1000, 0, 25, 1, 8, 12, (Path(0, -0.40 + 0.41j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0), Finger(2, 2, 0)]
    scenario = Scenario("tpc_fill", cells, link, 42400, sigma=512, seed=1015, t_ref=2, depth=64,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x07,
                        cm_enable=True, cm_table=(1 << 16,), cm_config=0x00,
                        link_sets=(0, 0, 0, UNUSED_SET, UNUSED_SET, UNUSED_SET))
    scenario.finals = final_reads(40500, range(3))
    return scenario


def tpc_again(num_fingers):
    # Fingers 0 and 1 leave after the slot 0 round and come back 13 samples
    # later with the same registers, so they run from the next frame start
    # and deliver slot 0 of frame 1 first. Fingers 2 and 3 run in between on
    # two cells 10,000 chips later, whose first field is slot 0 of frame 0
    # again, and leave before their slot 1. After the slot 2 round of frame 1
    # fingers 4 and 5 replace fingers 0 and 1, 10,000 chips later again, so
    # their slots 0 to 2 of frame 1 come after the newest round and only slot
    # 3 is answered. The banks of fingers 2 to 5 stay off, because their
    # symbols come far behind the read timeline. Bits are down in even slots.
    bits = tuple(slot % 15 % 2 for slot in range(20))
    link = Downlink(128, tpc_first=19, tpc_length=1, data_seed=1515, tpc_bits={0: bits})
    cells = {
        0: Cell(576, 48, 0, 15, 0, 8, 12, (Path(0, 0.50 + 0.20j),)),
        1: Cell(592, 348, 0, 17, 0, 8, 12, (Path(0, 0.35 - 0.35j),)),
        2: Cell(608, 20048, 0, 19, 0, 8, 12, (Path(0, 0.45 - 0.20j),)),
        3: Cell(624, 20348, 0, 21, 0, 8, 12, (Path(0, -0.30 + 0.40j),)),
        4: Cell(640, 20048, 0, 23, 0, 8, 12, (Path(0, 0.40 + 0.30j),)),
        5: Cell(656, 20348, 0, 25, 0, 8, 12, (Path(0, -0.45 - 0.15j),)),
    }
    fingers = [Finger(number, number, 0) for number in range(6)]
    scenario = Scenario("tpc_again", cells, link, 118000, sigma=512, seed=1016, t_ref=0, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03)
    scenario.assigned = [0, 1]
    scenario.timed = [
        Write(5600, rm.ASSIGN, 0b000000),
        Write(5613, rm.ASSIGN, 0b001111),
        Read(5617, rm.ASSIGN),
        Write(25600, rm.ASSIGN, 0b000011),
        Read(25604, rm.ASSIGN),
        Write(92700, rm.ASSIGN, 0b000000),
        Write(92713, rm.ASSIGN, 0b110000),
        Read(92717, rm.ASSIGN),
    ]
    scenario.finals = final_reads(116000, range(6))
    return scenario


def symbol_start(scenario, finger, number):
    """First sample of DPCH symbol `number` of a finger, counted from its frame start."""
    cell = scenario.cells[finger.bank]
    spreading = scenario.link.spreading_factor
    return cell.offset(finger.path) + 2 * (256 * cell.t_n + spreading * number)


def saturating_symbol(scenario, finger, component, sign, low):
    """First symbol from sample `low` on that reaches the 12-bit limit with both inputs at -128."""
    cell = scenario.cells[finger.bank]
    spreading = scenario.link.spreading_factor
    a, b = gold_chips(cell.seed)
    spread = ovsf_chips(spreading, cell.ovsf)

    # d_I = -128 (a + b) and d_Q = -128 (a - b) on every chip
    term = -(a + b) if component == "i" else b - a
    first = 256 * cell.t_n
    number = 0
    while first + spreading * (number + 1) <= len(a):
        chips = slice(first + spreading * number, first + spreading * (number + 1))
        total = -PIN_VALUE * int((term[chips] * spread).sum())
        if symbol_start(scenario, finger, number) >= low and total == sign * 256 * spreading:
            return number
        number += 1
    raise rm.AmbiguousCase(f"no symbol of finger {finger.number} saturates {component} at {sign}")


def core_reset(num_fingers):
    # core_rst_n falls with fingers tracking, sums in the banks, ten symbols in
    # the output FIFO, 14 symbols lost earlier and the slot 0 TPC round open.
    # Before that, the inputs are held at -128 over whole symbols.
    link = Downlink(4, tpc_first=230, tpc_length=2, data_seed=1111, tpc_bits={1: (1,), 2: (0,)})
    cells = {
        0: Cell(432, 400, 0, 1, 1, 8, 12, (Path(0, 0.55 + 0.20j), Path(11, -0.30 + 0.25j))),
        1: Cell(448, 700, 0, 2, 2, 8, 12, (Path(0, -0.35 + 0.45j), Path(7, 0.25 + 0.20j))),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(2, 1, 0), Finger(3, 1, 1)]
    scenario = Scenario("core_reset", cells, link, 2400, sigma=1024, seed=1011, t_ref=1, depth=128,
                        scale=(3, 7, 1), threshold=32, fingers=fingers, banks=0x03)

    # -128 on I alone and on Q alone, then on both over the first symbol of
    # any finger that reaches +2047 or -2047 in each component
    first = fingers[0]
    scenario.pinned = [
        Pin(symbol_start(scenario, first, 40), 8 * 4, "i"),
        Pin(symbol_start(scenario, first, 50), 8 * 4, "q"),
    ]
    for component in "iq":
        for sign in (1, -1):
            starts = [symbol_start(scenario, finger, saturating_symbol(scenario, finger, component, sign, 560))
                      for finger in fingers]
            scenario.pinned.append(Pin(min(starts), 8, "iq"))

    scenario.timed = [
        Hold(1298, 240),
        Read(1640, rm.SB_LOST),
        Read(1644, rm.STATUS),
        Read(1648, rm.SIR_S),
        Hold(2298, 400),
    ]

    # After the release every register reads its reset value, the case is
    # configured again and plays on from a new start of the sample count
    checks = [Read(0, address) for address in (
        rm.ID, rm.CTRL, rm.STATUS, rm.ASSIGN, rm.BANK_ACTIVE, rm.DPCH, rm.SLOTFMT, rm.SCALE,
        rm.SIR_THRESH, rm.RLS_MAP, rm.SB_LOST, rm.DROP_COUNT, rm.SIR_S, rm.SIR_I,
        rm.SIR_S + 4, rm.SIR_I + 4, rm.F_OFFSET, rm.F_CODE + 3 * rm.FINGER_STEP)]
    scenario.reset = Restart(2380, 3000, 1012, checks)
    scenario.reset.finals = final_reads(2700, [0, 1])
    return scenario


def restart(num_fingers):
    # CTRL.run is cleared in slot 1 with every finger left assigned, and set
    # again 1,500 samples later. The next numbered frame is frame 1, so the
    # fingers hand off nothing from the stop until their frame 1 starts, and
    # the stream goes on with the reads of frame 1 from symbol 0.
    bits = tuple(number % 2 for number in range(20))
    link = Downlink(64, tpc_first=20, tpc_length=1, data_seed=1111, tpc_bits={0: bits})
    cells = {
        0: Cell(368, 40, 2, 3, 0, 8, 12, (Path(0, 0.60 + 0.25j), Path(14, -0.30 + 0.30j))),
        1: Cell(384, 300, 2, 5, 0, 8, 12, (Path(0, 0.45 - 0.35j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(2, 1, 0)]
    scenario = Scenario("restart", cells, link, 95000, sigma=768, seed=1011, t_ref=2, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03)
    scenario.timed = [
        Write(10000, rm.CTRL, 0),
        Read(10200, rm.STATUS),
        Write(11500, rm.CTRL, 1),
        Read(11504, rm.CTRL),
    ]
    scenario.finals = final_reads(94000, [0, 1])
    return scenario


def jump(num_fingers):
    # rx_frame comes 600 samples early at the end of frame 0. The reference
    # count then passes over nine symbol ends, and the read timeline jumps
    # from 167 to 176 at its frame 1 start, after both fingers, 100 and 200
    # chips ahead of the reference, have added those nine symbols. The reads
    # of 679 to 687 come 512 symbols later, on the same words.
    link = Downlink(32, tpc_first=30, tpc_length=1, data_seed=1212,
                    tpc_bits={0: tuple(number % 3 == 0 for number in range(30))})
    cells = {
        0: Cell(400, 312, 1, 7, 0, 8, 12, (Path(0, 0.60 + 0.20j),)),
        1: Cell(416, 112, 1, 9, 0, 8, 12, (Path(0, -0.35 + 0.45j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("jump", cells, link, 112600, sigma=768, seed=1012, t_ref=2, depth=1024,
                        scale=(3, 8, 1), threshold=0, fingers=fingers, banks=0x03)
    scenario.frames = [rm.FRAME_HALF_CHIPS - 600]
    scenario.finals = final_reads(111500, [0, 1])
    return scenario


def lowered(num_fingers):
    # T_ref is lowered from 3 to 2 and D from 1,024 to 768 chips in mid-frame.
    # Frame 0 then ends 512 samples early, and the read timeline starts frame
    # 1 another 512 samples early, so it jumps over 16 symbols of each.
    link = Downlink(16, tpc_first=30, tpc_length=1, data_seed=1313,
                    tpc_bits={0: tuple(number % 4 == 1 for number in range(24))})
    cells = {
        0: Cell(432, 312, 2, 5, 0, 8, 12, (Path(0, 0.55 + 0.25j),)),
        1: Cell(448, 112, 2, 11, 0, 8, 12, (Path(0, -0.40 + 0.40j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("lowered", cells, link, 97400, sigma=768, seed=1013, t_ref=3, depth=1024,
                        scale=(3, 8, 1), threshold=0, fingers=fingers, banks=0x03)
    scenario.timed = [
        Write(40000, rm.DPCH, (2 << 8) | 2),
        Read(40004, rm.DPCH),
        Write(40008, rm.DESKEW, 768),
        Read(40012, rm.DESKEW),
    ]
    scenario.finals = final_reads(96400, [0, 1])
    return scenario


def jump_edge(num_fingers):
    # The finger is 1,534 chips ahead of the reference and D is 2,560 chips,
    # so it ends symbol k + 512 four samples after the read of k. Lowering D
    # by 10 chips makes the read timeline jump over 702 and 703, after the
    # finger has added symbol 1,213 to word 189, one below the first word
    # that the jump clears. The read of 1,213 must still hold it.
    link = Downlink(8, tpc_first=100, tpc_length=1, data_seed=1414,
                    tpc_bits={0: tuple(number % 2 == 0 for number in range(15))})
    cells = {0: Cell(464, 4, 2, 3, 0, 8, 12, (Path(0, 0.60 - 0.30j),))}
    scenario = Scenario("jump_edge", cells, link, 96000, sigma=768, seed=1014, t_ref=8, depth=2560,
                        scale=(3, 8, 1), threshold=0, fingers=[Finger(0, 0, 0)], banks=0x01)
    scenario.timed = [
        Write(40000, rm.DESKEW, 2550),
        Read(40004, rm.DESKEW),
    ]
    scenario.finals = final_reads(95000, [0])
    return scenario


def tpc_zero(num_fingers):
    # The inputs are held at zero over the TPC symbol of slots 2 and 3, so
    # the set 4 sums of those rounds are exactly zero and say up.
    link = Downlink(128, tpc_first=10, tpc_length=1, data_seed=1515,
                    tpc_bits={4: (0, 0, 0, 0, 1, 0)})
    cells = {0: Cell(480, 60, 1, 9, 4, 8, 12, (Path(0, 0.55 + 0.30j),))}
    fingers = [Finger(0, 0, 0)]
    scenario = Scenario("tpc_zero", cells, link, 33000, sigma=1024, seed=1015, t_ref=1, depth=256,
                        scale=(3, 7, 1), threshold=16, fingers=fingers, banks=0x01)
    per_slot = 2560 // link.spreading_factor
    for slot in (2, 3):
        start = symbol_start(scenario, fingers[0], per_slot * slot + link.tpc_first)
        scenario.pinned.append(Pin(start - 8, 2 * link.spreading_factor + 16, "iq", 0))
    scenario.finals = final_reads(32400, [0])
    return scenario


def tpc_leave(num_fingers):
    # Cell 0 forms set 6 alone and sends down, and cell 1, 1,500 half-chips
    # later in set 0, sends up. Finger 0 is unassigned after it ends its slot
    # 2 field and before finger 1 ends its own. Its symbol stays in set 6,
    # which then has no assigned finger and no vote, so the command of slot 2
    # is up, while slots 0 and 1 are down.
    link = Downlink(128, tpc_first=0, tpc_length=1, data_seed=1616,
                    tpc_bits={6: (0,) * 6, 0: (1,) * 6})
    cells = {
        0: Cell(672, 60, 1, 9, 6, 8, 12, (Path(0, 0.55 + 0.30j),)),
        1: Cell(688, 1560, 1, 11, 0, 8, 12, (Path(0, 0.35 - 0.25j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("tpc_leave", cells, link, 22000, sigma=1024, seed=1017, t_ref=1, depth=1024,
                        scale=(3, 7, 1), threshold=16, fingers=fingers, banks=0x03)
    scenario.timed = [
        Write(11800, rm.ASSIGN, 0b10),
        Read(11804, rm.ASSIGN),
    ]
    scenario.finals = final_reads(21000, [0, 1])
    return scenario


def tpc_pair(num_fingers):
    # Cell 1 leads cell 0 by one symbol, and finger 1 on it runs from its
    # frame start inside slot 14 of finger 0. The field moves from symbol 19
    # to symbol 0 between their slot starts, so finger 0 ends slot 14 on the
    # sample on which finger 1 ends slot 0 of the next frame, and both rounds
    # open on one edge.
    link = Downlink(128, tpc_first=19, tpc_length=1, data_seed=1717,
                    tpc_bits={0: (0, 1) * 8 + (1, 0, 1, 1)}, field_changes=((15, 0, 1),))
    cells = {
        0: Cell(704, 48, 0, 7, 0, 8, 12, (Path(0, 0.45 + 0.15j),)),
        1: Cell(720, 48 - 256, 0, 9, 0, 8, 12, (Path(0, 0.55 - 0.30j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("tpc_pair", cells, link, 88000, sigma=512, seed=1018, t_ref=0, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03,
                        link_sets=(0, 0, UNUSED_SET, UNUSED_SET, UNUSED_SET, UNUSED_SET))
    scenario.timed = [
        Write(74000, rm.SLOTFMT, slot_format_word(0, 1), cycle=20),
        Read(74020, rm.SLOTFMT),
    ]
    scenario.finals = final_reads(87000, [0, 1])
    return scenario


def tpc_return(num_fingers):
    # Two cells 200 chips apart at SF4, in sets 0 and 1, both sending down in
    # even slots. Both fingers leave after the slot 14 round of frame 0 and
    # come back in frame 7 with the same registers, so they run from frame 8,
    # whose first symbol number is that of frame 0 again. The input repeats
    # every reference frame, and the run ends after slot 0 of frame 9.
    bits = tuple(slot % 15 % 2 for slot in range(30))
    link = Downlink(4, tpc_first=320, tpc_length=8, data_seed=1818, tpc_bits={0: bits, 1: bits})
    cells = {
        0: Cell(736, 48, 0, 1, 0, 8, 12, (Path(0, 0.55 + 0.20j),)),
        1: Cell(752, 448, 0, 2, 1, 8, 12, (Path(0, -0.35 + 0.45j),)),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 1, 0)]
    scenario = Scenario("tpc_return", cells, link, 694600, sigma=512, seed=1019, t_ref=0, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03, periodic=True)

    # Every symbol of both fingers ends on a sample 6 mod 8, so the writes
    # land on samples 3 mod 8, clear of them
    scenario.timed = [
        Write(75003, rm.ASSIGN, 0b00),
        Read(75007, rm.ASSIGN),
        Write(600003, rm.ASSIGN, 0b11),
        Read(600007, rm.ASSIGN),
    ]
    scenario.finals = final_reads(694000, [0, 1])
    return scenario


def stop_pair(num_fingers):
    # Two paths of each of two cells at SF32, one finger of each chip phase
    # on each cell, every DPCH frame starting late in the reference frame.
    # Each stop is a pair of CTRL writes back to back and lands between two
    # rounds. The first holds sample 136,401, in the second half of reference
    # frame 1, so the fingers run again from their next frame start with
    # next_num 0. The second holds no sample and lands in the first half of
    # reference frame 3. The input repeats every reference frame.
    bits = tuple(slot % 15 % 3 == 0 for slot in range(30))
    link = Downlink(32, tpc_first=40, tpc_length=2, data_seed=1919, tpc_bits={0: bits, 1: bits})
    cells = {
        0: Cell(768, 48, 136, 5, 0, 8, 12, (Path(0, 0.55 + 0.20j), Path(7, -0.25 + 0.30j))),
        1: Cell(784, 1300, 134, 9, 1, 8, 12, (Path(0, -0.35 + 0.45j), Path(13, 0.30 + 0.15j))),
    }
    fingers = [Finger(0, 0, 0), Finger(1, 0, 1), Finger(2, 1, 0), Finger(3, 1, 1)]
    scenario = Scenario("stop_pair", cells, link, 369400, sigma=512, seed=1020, t_ref=0, depth=256,
                        scale=(3, 7, 1), threshold=0, fingers=fingers, banks=0x03, periodic=True)
    scenario.timed = [
        StopPair(136400, 12),
        Read(136404, rm.CTRL),
        StopPair(254000, 19),
        Read(254004, rm.CTRL),
    ]
    scenario.finals = final_reads(368600, [0, 1])
    return scenario


RUNS = (workload, idle, partial, handover, window, schedule, resets, config, compressed,
        backpressure, tpc, core_reset, restart, jump, lowered, tpc_join, tpc_format, tpc_fill,
        tpc_again, jump_edge, tpc_zero, tpc_leave, tpc_pair, tpc_return, stop_pair)


# ------------------------------------------------------------------------------
# Generation
# ------------------------------------------------------------------------------
def check_bus_spacing(requests):
    timed = sorted(request.index for request in requests if request.index > 0
                   and not isinstance(request, Hold))
    for first, second in zip(timed, timed[1:]):
        if second - first < BUS_SPACING:
            raise rm.AmbiguousCase(f"bus accesses at {first} and {second} are too close")


def scenario_samples(scenario, length, seed):
    transmitted = list(scenario.cells.values()) + scenario.other_cells
    transmitted = [cell for cell in transmitted if cell.paths]
    return antenna_samples(transmitted, scenario.link, length, scenario.sigma, seed)


def refuse_races(name, problems):
    if problems:
        lines = "\n".join(f"  {time:6d}  {message}" for time, message in problems[:40])
        raise rm.AmbiguousCase(f"{name}: {len(problems)} timing races\n{lines}")


def build(scenario, num_fingers):
    if scenario.reset is not None:
        return build_with_reset(scenario, num_fingers)
    if scenario.periodic:
        return build_periodic(scenario, num_fingers)
    samples_i, samples_q = scenario_samples(scenario, scenario.length, scenario.seed)
    pin_samples(samples_i, samples_q, scenario.pinned)
    requests = configuration(scenario, num_fingers) + scenario.timed + scenario.finals
    requests = [request for request in requests if not _beyond_fingers(request, num_fingers)]
    check_bus_spacing(requests)
    marks = (0, *scenario.frames)
    result = rm.simulate(samples_i, samples_q, requests, num_fingers, scenario.length - 120, marks=marks)
    refuse_races(scenario.name, result.problems)
    result.samples_i = samples_i[:result.samples]
    result.samples_q = samples_q[:result.samples]
    result.marks = [mark for mark in marks if mark < result.samples]
    return result


def build_periodic(scenario, num_fingers):
    """A run whose input repeats every reference frame, written as one period.

    Two frames are generated and the second is taken, so that it holds the
    tail of every path's frame before. The TPC bits depend on the slot number
    alone, so each DPCH frame carries the same TPC fields. The model plays the
    period tiled to the length of the run, with rx_frame at every period start.
    """
    period = rm.FRAME_HALF_CHIPS
    if scenario.pinned or scenario.frames or scenario.cm_enable:
        raise rm.AmbiguousCase(f"{scenario.name}: a periodic run has no pinned samples, "
                               "early rx_frame or compressed mode")
    sent = scenario.link.tpc_bits
    bits = [sent[cell.rls] for cell in scenario.cells.values() if cell.rls in sent]
    if any(len(sequence) < 2 * SLOTS_PER_FRAME
           or any(bit != sequence[slot % SLOTS_PER_FRAME] for slot, bit in enumerate(sequence))
           for sequence in bits):
        raise rm.AmbiguousCase(f"{scenario.name}: TPC bits must follow the slot number over both frames")
    generated_i, generated_q = scenario_samples(scenario, 2 * period, scenario.seed)
    period_i = generated_i[period:]
    period_q = generated_q[period:]

    repeats = -(-scenario.length // period)
    samples_i = np.tile(period_i, repeats)[:scenario.length]
    samples_q = np.tile(period_q, repeats)[:scenario.length]
    requests = configuration(scenario, num_fingers) + scenario.timed + scenario.finals
    requests = [request for request in requests if not _beyond_fingers(request, num_fingers)]
    check_bus_spacing(requests)
    marks = tuple(range(0, scenario.length, period))
    result = rm.simulate(samples_i, samples_q, requests, num_fingers, scenario.length - 120, marks=marks,
                         limit=scenario.length)
    refuse_races(scenario.name, result.problems)
    result.samples_i = period_i
    result.samples_q = period_q
    result.marks = [0]
    return result


def pin_samples(samples_i, samples_q, pins):
    for pin in pins:
        if "i" in pin.components:
            samples_i[pin.first:pin.first + pin.count] = pin.value
        if "q" in pin.components:
            samples_q[pin.first:pin.first + pin.count] = pin.value


def build_with_reset(scenario, num_fingers):
    """A run cut by core_rst_n at sample R, then configured and played again.

    core_rst_n is asserted RESET_CYCLE cycles after sample R and released
    within that sample period, so sample R + 1 is the first that the core takes.
    Every core register is then at reset, and the half-chip count starts again
    with sample R + 1 at hc = 1. The second part is therefore a run of its own
    whose sample 0 is sample R, configured by timed writes that all land
    before anything they govern begins.
    """
    restart = scenario.reset
    cut = restart.index
    samples_i, samples_q = scenario_samples(scenario, cut, scenario.seed)
    pin_samples(samples_i, samples_q, scenario.pinned)

    # Up to the reset
    requests = configuration(scenario, num_fingers) + scenario.timed
    requests = [request for request in requests if not _beyond_fingers(request, num_fingers)]
    check_bus_spacing(requests)
    before = rm.simulate(samples_i, samples_q, requests, num_fingers, cut, cut=True)
    refuse_races(scenario.name, before.problems)
    check_mid_traffic(scenario.name, before)

    # Register reads at reset values, then the configuration again
    checks = []
    index = CHECK_START - BUS_SPACING
    bus = rm.Bus(num_fingers)
    for read in restart.checks:
        index += BUS_SPACING
        ok, value = bus.read(read)
        if not ok or value is None:
            value = rm.ID_VALUE | (num_fingers << 8) if read.address == rm.ID else 0
        checks.append(rm.Event(index, rm.READ, read.address, value, 0xFFFF))
    writes = configuration(scenario, num_fingers)
    last_write, placed = timed_writes(index, [Write(0, write.address, write.data) for write in writes])
    check_bus_spacing([Read(event.index, event.address) for event in checks] + placed
                      + restart.timed + restart.finals)
    after_i, after_q = scenario_samples(scenario, restart.length, restart.seed)
    after = rm.simulate(after_i, after_q, writes + restart.timed + restart.finals, num_fingers,
                        restart.length - 120)
    refuse_races(scenario.name, after.problems)
    check_settled(scenario, after, last_write)

    # The configuration is applied at the start in the model and timed in the file
    issued = iter(write.index for write in placed)
    for event in after.events:
        if event.index == 0:
            event.index = next(issued)
        event.index += cut

    soft = before.soft_bits
    commands = before.tpc
    marker = rm.Event(cut, rm.CORE_RESET, 0, (len(commands) << 16) | len(soft), RESET_CYCLE)
    for event in checks:
        event.index += cut
    result = rm.Result(before.events + [marker] + checks + after.events, soft + after.soft_bits,
                       commands + [(time + cut, down, latency, latest + cut, *rest)
                                   for time, down, latency, latest, *rest in after.tpc],
                       cut + after.samples)
    result.samples_i = np.concatenate([samples_i, after_i[:after.samples]])
    result.samples_q = np.concatenate([samples_q, after_q[:after.samples]])
    result.notes = {"before": before, "after": after, "receiver": after.notes["receiver"],
                    "settings": after.notes["settings"], "outputs": after.notes["outputs"]}
    return result


def check_mid_traffic(name, before):
    """The reset must meet tracking fingers, bank sums, a part-full FIFO and an open round."""
    receiver = before.notes["receiver"]
    count = before.samples
    missing = []
    if not any(output.running_start < count <= output.stop for output in before.notes["outputs"]):
        missing.append("no finger tracking")
    if not receiver.words.any():
        missing.append("no bank sum")
    if not 0 < receiver.fifo_stored < rm.FIFO_SYMBOLS:
        missing.append(f"{receiver.fifo_stored} symbols in the FIFO")
    if not receiver.rounds:
        missing.append("no TPC round open")
    if missing:
        raise rm.AmbiguousCase(f"{name}: the core reset meets " + ", ".join(missing))


def check_settled(scenario, after, last_write):
    """Every timed configuration write lands before what it governs begins."""
    landed = last_write + rm.WRITE_AFTER + rm.SWEEP_SAMPLES + 2
    settings = after.notes["settings"]
    starts = [output.first_sample for output in after.notes["outputs"]]
    limits = {
        "a finger's first sample": min(starts),
        "the reference frame start": 512 * settings.t_ref,
        "the deskew reload": 2 * settings.depth,
    }
    for what, time in limits.items():
        if landed >= time:
            raise rm.AmbiguousCase(f"{scenario.name}: configuration lands at {landed}, after {what} at {time}")


def _beyond_fingers(request, num_fingers):
    if isinstance(request, Hold) or request.address < rm.F_OFFSET:
        return False
    finger = (request.address - rm.F_OFFSET) // rm.FINGER_STEP
    return finger >= num_fingers and finger < rm.MAX_FINGERS


def write_case(folder, result):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    frame = np.zeros(len(result.samples_i), dtype=np.int64)
    frame[getattr(result, "marks", [0])] = 1
    words = (frame << 16) | ((result.samples_i & 0xFF) << 8) | (result.samples_q & 0xFF)
    (folder / "samples.hex").write_text("".join(f"{word:05x}\n" for word in words))
    (folder / "events.hex").write_text("".join(event.hex() + "\n" for event in result.events))
    soft = "".join(f"{value & 0xFF:02x}\n" for pair in result.soft_bits for value in pair)
    (folder / "softbits.hex").write_text(soft)
    lines = []
    for _, down, latency, latest, *_ in result.tpc:
        if latency.extra > 0xF or latest > 0xFFFFF:
            raise rm.AmbiguousCase(f"TPC command at sample {latest} does not fit tpc.hex")
        word = (int(down) << 28) | (latency.kind << 24) | (latency.extra << 20) | latest
        lines.append(f"{word:08x}\n")
    (folder / "tpc.hex").write_text("".join(lines))


def summary(scenario, result):
    settings = result.notes["settings"]
    receiver = result.notes["receiver"]
    soft = result.soft_bits
    cell = next(iter(scenario.cells.values()))
    per_frame = FRAME_CHIPS // settings.sf_effective
    wanted_i, wanted_q = frame_symbols(scenario.link, cell, max(len(soft), 2 * per_frame) + 1)
    tpc_low, tpc_high = settings.tpc_range()
    agree = total = 0
    for number, (soft_i, soft_q) in enumerate(soft):
        position = number % settings.per_slot
        if soft_i == 0 and soft_q == 0 or tpc_low <= position < tpc_high:
            continue
        # A periodic run repeats the second generated frame
        wanted = per_frame + number % per_frame if scenario.periodic else number
        total += 2
        agree += int(np.sign(soft_i) == wanted_i[wanted]) + int(np.sign(soft_q) == wanted_q[wanted])
    saturated = sum(1 for pair in soft for value in pair if abs(value) == 127)
    marks = {rm.LATENCY_CONTENDED: "", rm.LATENCY_ALONE: "*", rm.LATENCY_BANK_FREE: "+"}
    commands = " ".join(("D" if down else "U") + marks[latency.kind] + (str(latency.extra) if latency.extra else "")
                        for _, down, latency, *_ in result.tpc)
    return (f"{scenario.name:13s} samples {result.samples:6d}  soft {len(soft):5d}"
            f"  agree {agree}/{total}  sat {saturated}  drops {receiver.drop_count}"
            f"  lost {receiver.sb_lost}  tpc [{commands}]")


def rtl_fingers():
    """The default of NUM_FINGERS in the top module."""
    text = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rake.sv").read_text()
    found = re.search(r"parameter\s+int\s+NUM_FINGERS\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("NUM_FINGERS default not found in rtl/rake.sv")
    return int(found.group(1))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench run cases.")
    parser.add_argument("--fingers", type=int, default=rtl_fingers(), help="NUM_FINGERS of the RTL")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_ROOT)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args(argv)
    for run in RUNS:
        scenario = run(arguments.fingers)
        if arguments.only and scenario.name not in arguments.only:
            continue
        result = build(scenario, arguments.fingers)
        write_case(arguments.out / scenario.name, result)
        print(summary(scenario, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
