# ------------------------------------------------------------------------------
# test_rake_model.py  Receiver arithmetic, ordering and case files
# ------------------------------------------------------------------------------
import pathlib

import numpy as np
import pytest

from model import make_cases
from model import rake_model as rm
from model.signal import Cell, Downlink, Path, antenna_samples, frame_symbols

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
def settings(**changes):
    values = dict(run=True, cm_enable=False, sf_log=0, t_ref=0, depth=100, tpc_first=600,
                  tpc_length=1, weight_shift=0, comb_shift=8, est_k=0, threshold=0,
                  rls=(0, 1, 2, 3, 4, 5), cm_pattern=(0,) * rm.CM_ENTRIES)
    values.update(changes)
    return rm.Settings(**values)


def finger(number, cell, pilots=(), symbols=(), fields=(), start=40):
    config = rm.FingerConfig(offset=start, seed=1, code=1, cell=cell, t_n=0)
    epoch = rm.Epoch(number, number, config, 0)
    return rm.FingerOutput(epoch, start, start, 10_000, list(pilots), list(symbols), list(fields))


def receive(chosen, outputs, banks=(0,), holds=(), count=2000, probes=None):
    controls = [(0, "bank", bank, True) for bank in banks]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in outputs]
    receiver = rm.Receiver(chosen, outputs, controls, list(holds), count)
    receiver.run(probes or {})
    return receiver


def symbol(time, number, value, tpc=False, slot=0):
    return (time, number, slot, tpc, value)


# ------------------------------------------------------------------------------
# Bank order and window
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("negative_time, expected", [(60, 117), (80, 89)])
def test_saturation_follows_completion_order(negative_time, expected):
    # +30016 and +9984 saturate before -9984 only when -9984 comes last
    pilot = [(45, (16, 16))]
    outputs = [
        finger(0, 0, pilot, [symbol(70, 0, (938, 0))]),
        finger(1, 0, pilot, [symbol(70, 0, (312, 0))]),
        finger(2, 0, pilot, [symbol(negative_time, 0, (-312, 0))]),
    ]
    receiver = receive(settings(), outputs)
    assert receiver.problems == []
    assert receiver.emitted[0][1] == (expected, 0)


def test_equal_completion_goes_by_finger_index():
    pilot = [(45, (16, 16))]
    outputs = [
        finger(0, 0, pilot, [symbol(70, 0, (-312, 0))]),
        finger(1, 0, pilot, [symbol(70, 0, (938, 0))]),
        finger(2, 0, pilot, [symbol(70, 0, (312, 0))]),
    ]
    receiver = receive(settings(), outputs)
    assert receiver.contributions[(0, 0)] == [(-9984, 0), (30016, 0), (9984, 0)]
    assert receiver.emitted[0][1] == (117, 0)


def test_window_drops_late_and_far_symbols():
    pilot = [(45, (16, 16))]
    symbols = [symbol(60, 511, (10, 0)), symbol(64, 512, (10, 0)), symbol(230, 0, (10, 0))]
    receiver = receive(settings(), [finger(0, 0, pilot, symbols)])
    assert receiver.drop_count == 2
    assert receiver.status & rm.STATUS_LATE
    assert receiver.contributions == {(0, 511): [(320, 0)]}


@pytest.mark.parametrize("sf_log, t_ref, depth", [(0, 0, 64), (1, 3, 100), (5, 1, 2560)])
def test_read_ends_a_symbol_depth_chips_after_the_reference(sf_log, t_ref, depth):
    # A finger at offset 0 with T_n = T_ref ends each symbol as the reference does
    chosen = settings(sf_log=sf_log, t_ref=t_ref, depth=depth, tpc_first=0)
    count = 8000
    zeros = np.zeros(count, dtype=np.int64)
    config = rm.FingerConfig(offset=0, seed=1, code=0, cell=0, t_n=t_ref)
    output = rm.despread_finger(rm.Epoch(0, 0, config, 0), chosen, zeros, zeros, [])
    ends = [time for time, *_ in output.symbols]
    reads = rm.Receiver(chosen, [], [], [], count).reads
    sf = 4 << sf_log
    assert reads[0] == 512 * t_ref + 2 * (sf - 1) + 2 * depth
    assert len(reads) >= 3
    assert reads == [end + 2 * depth for end in ends[:len(reads)]]


def test_symbol_ending_on_its_read_sample_is_summed():
    # The read of symbol 0 at SF4, depth 100, is at sample 206
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    assert read == 206
    receiver = receive(chosen, [finger(0, 0, pilot, [symbol(read, 0, (10, 0))])])
    assert receiver.contributions == {(0, 0): [(320, 0)]}
    assert receiver.emitted[0] == (read, (1, 0))


def test_lone_symbol_on_the_read_sample_is_judged_before_the_read():
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    outputs = [finger(0, 0, pilot, [symbol(read, 0, (10, 0))]),
               finger(1, 0, pilot, [symbol(read - 3, 1, (10, 0))])]
    receiver = receive(chosen, outputs)
    assert receiver.problems == []
    assert receiver.drop_count == 0
    assert receiver.emitted[0] == (read, (1, 0))


def test_lone_symbol_a_sample_after_the_read_is_judged_after_it():
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    receiver = receive(chosen, [finger(0, 0, pilot, [symbol(read + 1, 0, (10, 0))])])
    assert receiver.problems == []
    assert receiver.drop_count == 1
    assert receiver.status & rm.STATUS_LATE
    assert receiver.contributions == {}


def test_symbol_on_the_read_sample_beside_another_is_refused():
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    outputs = [finger(0, 0, pilot, [symbol(read, 1, (10, 0))]),
               finger(1, 0, pilot, [symbol(read, 0, (10, 0))])]
    receiver = receive(chosen, outputs)
    assert (read, "symbol 0 of finger 1 at the edge of the window") in receiver.problems


def test_symbol_on_the_read_sample_behind_a_queue_is_refused():
    # Four symbols in the three samples before can hold its grant past the hold-off
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    outputs = [finger(number, 0, pilot, [symbol(read - 1 - number % 3, 1, (10, 0))])
               for number in range(4)]
    outputs.append(finger(4, 0, pilot, [symbol(read, 0, (10, 0))]))
    receiver = receive(chosen, outputs)
    assert (read, "symbol 0 of finger 4 at the edge of the window") in receiver.problems


@pytest.mark.parametrize("offset", [-6, -3, -1, 2])
def test_lone_symbol_inside_the_guard_band_is_refused(offset):
    pilot = [(45, (16, 16))]
    chosen = settings()
    read = rm.Receiver(chosen, [], [], [], 2000).reads[0]
    receiver = receive(chosen, [finger(0, 0, pilot, [symbol(read + offset, 0, (10, 0))])])
    assert receiver.problems == [(read + offset, "symbol 0 of finger 0 at the edge of the window")]


def test_inactive_bank_discards_without_status():
    pilot = [(45, (16, 16))]
    receiver = receive(settings(), [finger(0, 1, pilot, [symbol(60, 3, (10, 0))])])
    assert receiver.drop_count == 0
    assert receiver.status == 0
    assert receiver.contributions == {}


# ------------------------------------------------------------------------------
# Estimator and weighting
# ------------------------------------------------------------------------------
def test_estimator_arithmetic():
    pilots = [(45, (100, 20)), (557, (90, 30))]
    receiver = receive(settings(est_k=1, threshold=10), [finger(0, 0, pilots)])
    assert receiver.h[0] == (90, -50)
    assert receiver.signal[0] == 4
    assert receiver.interference[0] == 6
    assert receiver.reliable(0)
    receiver.threshold = 11
    assert not receiver.reliable(0)


def test_cell_without_signal_is_not_reliable():
    # The pilot leaves S_c and I_c of cell 0 at zero, and cell 1 of the same
    # set has no pilot, so the set is unreliable even at a threshold of zero
    outputs = [finger(0, 0, [(45, (20, 20))], [symbol(100, 0, (10, 10), tpc=True)], [(100, 0, False)])]
    receiver = receive(settings(threshold=0, tpc_first=0, rls=(0, 0, 1, 2, 3, 4)), outputs)
    assert (receiver.signal[0], receiver.interference[0]) == (0, 0)
    assert not receiver.reliable(0)
    assert not receiver.reliable(1)
    (_, down, _, _, sums, reliable), = receiver.commands
    assert sums[0] > 0
    assert not reliable[0] and not reliable[1]
    assert not down
    assert receiver.problems == []


def test_weighting_uses_conjugate_estimate():
    outputs = [finger(0, 0, [(45, (0, 16))], [symbol(60, 0, (10, 20))])]
    receiver = receive(settings(comb_shift=2), outputs)
    assert receiver.contributions[(0, 0)] == [(480, 160)]
    assert receiver.emitted[0][1] == (120, 40)


def test_pilot_on_the_same_chip_is_not_used():
    outputs = [finger(0, 0, [(60, (16, 16))], [symbol(60, 0, (100, 0)), symbol(68, 1, (100, 0))])]
    receiver = receive(settings(), outputs)
    assert receiver.contributions[(0, 0)] == [(0, 0)]
    assert receiver.contributions[(0, 1)] == [(3200, 0)]


# ------------------------------------------------------------------------------
# Mid-run settings
# ------------------------------------------------------------------------------
def receive_timed(chosen, outputs, what, value, landing, banks=(0,)):
    controls = [(0, "bank", bank, True) for bank in banks]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in outputs]
    controls.append((landing // rm.SAMPLE_CYCLES, what, value, landing))
    receiver = rm.Receiver(chosen, outputs, controls, [], 2000)
    receiver.run({})
    return receiver


@pytest.mark.parametrize("offset, contribution, raced", [
    (0, (125, 75), False),
    (1, (500, 300), True),
    (rm.WEIGHT_WINDOW - 1, (500, 300), True),
    (rm.WEIGHT_WINDOW, (500, 300), False),
])
def test_weight_shift_changes_from_the_symbol_taken_at_the_write(offset, contribution, raced):
    # h = (50, -30) and y = (10, 0) give z = (500, 300) at W = 0
    outputs = [finger(0, 0, [(45, (40, 10))], [symbol(70, 0, (10, 0))])]
    landing = rm.taken_edge(70) + offset
    receiver = receive_timed(settings(), outputs, "scale", make_cases.scale_word(2, 8, 0), landing)
    assert receiver.contributions[(0, 0)] == [contribution]
    assert any("SCALE.weight_shift" in message for _, message in receiver.problems) == raced


@pytest.mark.parametrize("offset, soft, raced", [
    (0, (125, 75), False),
    (rm.READ_WINDOW - 1, (2, 1), True),
    (rm.READ_WINDOW, (2, 1), False),
])
def test_comb_shift_changes_from_the_read_at_the_write(offset, soft, raced):
    outputs = [finger(0, 0, [(45, (40, 10))], [symbol(70, 0, (10, 0))])]
    read = rm.Receiver(settings(), outputs, [], [], 2000).reads[0]
    landing = rm.taken_edge(read) + offset
    receiver = receive_timed(settings(), outputs, "scale", make_cases.scale_word(0, 2, 0), landing)
    assert receiver.emitted[0][1] == soft
    assert any("SCALE.comb_shift" in message for _, message in receiver.problems) == raced


@pytest.mark.parametrize("offset, estimate, raced", [
    (0, (25, -15), False),
    (rm.PILOT_WINDOW - 1, (50, -30), True),
    (rm.PILOT_WINDOW, (50, -30), False),
])
def test_est_k_changes_from_the_pilot_taken_at_the_write(offset, estimate, raced):
    outputs = [finger(0, 0, [(45, (40, 10))])]
    landing = rm.taken_edge(45) + offset
    receiver = receive_timed(settings(), outputs, "scale", make_cases.scale_word(0, 8, 1), landing)
    assert receiver.h[0] == estimate
    assert any("SCALE.est_k" in message for _, message in receiver.problems) == raced


def merged_link_sets(landing, chosen):
    # Cell 1 alone says down. In one set with cell 0 the sum is negative.
    first = finger(0, 0, [(45, (40, 10))], [symbol(100, 0, (-70, -70), tpc=True)], [(100, 0, False)])
    second = finger(1, 1, [(47, (30, 20))], [symbol(110, 0, (60, 60), tpc=True)], [(110, 0, False)])
    merged = make_cases.link_set_word((0, 0, 2, 3, 4, 5))
    return receive_timed(chosen, [first, second], "link_sets", merged, landing, banks=(0, 1))


@pytest.mark.parametrize("shift, down, raced", [
    (-40 * rm.SAMPLE_CYCLES, False, False),
    (-1, True, True),
    (0, True, False),
    (1, True, False),
])
def test_round_takes_the_link_sets_when_it_opens(shift, down, raced):
    # The round opens at sample 100, and its first TPC chip is at sample 94.
    # The merged map counts only when written before that chip.
    landing = rm.SAMPLE_CYCLES * 100 + rm.ROUND_OPEN_CYCLES + shift
    receiver = merged_link_sets(landing, settings(threshold=16, tpc_first=0))
    assert bool(receiver.problems) == raced
    (_, command, _, _, sums, _), = receiver.commands
    assert command == down
    assert len(sums) == (2 if down else 1)


@pytest.mark.parametrize("offset, down, raced", [(-1, False, False), (0, True, True)])
def test_link_sets_written_from_the_first_tpc_chip_are_refused(offset, down, raced):
    # At SF8 the TPC symbol that ends at sample 100 begins at sample 86
    landing = rm.taken_edge(86) + offset
    receiver = merged_link_sets(landing, settings(sf_log=1, threshold=16, tpc_first=0))
    refusal = [(100, f"round opens as RLS_MAP changes at cycle {landing}")]
    assert receiver.problems == (refusal if raced else [])
    (_, command, *_), = receiver.commands
    assert command == down


@pytest.mark.parametrize("offset, raced", [(-rm.SLOT_WINDOW, False), (1 - rm.SLOT_WINDOW, True),
                                           (rm.SLOT_WINDOW - 1, True)])
def test_slot_keeps_the_format_it_began_with(offset, raced):
    # SF16, T_n 1: slot 0 begins at sample 560 and slot 1 at 5,680. The write
    # lands in slot 0 after its field at symbol 100 would have passed, and
    # near the start of slot 1, which takes symbol 10.
    link = Downlink(16, tpc_first=100, tpc_length=1, data_seed=5)
    cell = Cell(48, 48, 1, 3, 0, 8, 12, (Path(0, 1.0),))
    samples_i, samples_q = antenna_samples([cell], link, 6100, 0, 1)
    config = rm.FingerConfig(offset=48, seed=cell.seed, code=3, cell=0, t_n=1)
    landing = rm.taken_edge(5680) + offset
    formats = [(None, (100, 1)), (landing, (10, 1))]
    problems = []
    output = rm.despread_finger(rm.Epoch(0, 0, config, 0), settings(sf_log=2, tpc_first=100), samples_i,
                                samples_q, problems, formats)
    ends = [(time, slot) for time, slot, _ in output.fields]
    taken = 5680 + 32 * 11 - 2 if offset < 0 else None
    assert ends[0] == (560 + 32 * 101 - 2, 0)
    assert ends[1:] == ([(taken, 1)] if taken else ends[1:])
    assert [number for _, number, _, tpc, _ in output.symbols if tpc] == [100, 170][:len(ends)]
    assert bool(problems) == raced


# ------------------------------------------------------------------------------
# Soft-bit FIFO
# ------------------------------------------------------------------------------
def test_full_fifo_loses_symbols_in_place():
    # Reads at 206 + 8k, a hold of 160 samples covers 20 of them
    symbols = [symbol(60 + 8 * number, number, (number + 1, -number - 1)) for number in range(40)]
    outputs = [finger(0, 0, [(45, (16, 16))], symbols)]
    receiver = receive(settings(comb_shift=5), outputs, holds=[rm.Hold(210, 160)], count=600)
    assert receiver.problems == []
    values = [soft for _, soft in receiver.emitted]
    assert values[:17] == [(number + 1, -number - 1) for number in range(17)]
    assert values[17:21] == [(0, 0)] * 4
    assert values[21] == (22, -22)
    assert receiver.sb_lost == 4
    assert receiver.status & rm.STATUS_OVERFLOW


# ------------------------------------------------------------------------------
# TPC
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("threshold, down", [(16, True), (17, False)])
def test_reliable_down_wins(threshold, down):
    first = finger(0, 0, [(45, (40, 10))], [symbol(100, 0, (-50, -50), tpc=True)], [(100, 0, False)])
    second = finger(1, 1, [(47, (30, 20))], [symbol(110, 0, (60, 60), tpc=True)], [(110, 0, False)])
    receiver = receive(settings(threshold=threshold, tpc_first=0), [first, second], banks=(0, 1))
    assert receiver.problems == []
    (time, command, latency, latest, sums, _), = receiver.commands
    assert command == down
    assert (time, latency, latest) == (110, rm.Latency(rm.LATENCY_ALONE), 110)
    assert sums[0] < 0 < sums[1]


def test_round_is_keyed_by_slot():
    # Finger 1 starts running after the slot 0 round opens, so its slot 0
    # field is ignored and it joins the round of slot 1
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)],
                   [symbol(100, 20, (10, 10), tpc=True), symbol(400, 60, (-10, -10), tpc=True, slot=1)],
                   [(100, 0, False), (400, 1, False)])
    second = finger(1, 0, [(160, pilot)],
                    [symbol(200, 21, (-30, -30), tpc=True), symbol(500, 61, (20, 20), tpc=True, slot=1)],
                    [(200, 0, False), (500, 1, False)], start=150)
    receiver = receive(settings(tpc_first=0), [first, second])
    assert [(time, down, latest, sums) for time, down, _, latest, sums, _ in receiver.commands] == [
        (100, True, 100, {0: 1000}),
        (500, True, 500, {0: 1000}),
    ]
    assert receiver.problems == []


def test_finger_whose_slot_began_before_it_ran_is_no_member():
    # Finger 1 starts running at its slot 1 before the slot 0 round opens, so
    # that round is finger 0's alone and finger 1 counts from slot 1 (-1000
    # and +2000)
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)],
                   [symbol(100, 20, (10, 10), tpc=True), symbol(400, 60, (-10, -10), tpc=True, slot=1)],
                   [(100, 0, False), (400, 1, False)])
    second = finger(1, 0, [(60, pilot)], [symbol(130, 61, (20, 20), tpc=True, slot=1)], [(130, 1, False)],
                    start=90)
    second.first_slot = 1
    receiver = receive(settings(tpc_first=0), [first, second])
    assert receiver.problems == []
    assert [(time, latest, sums) for time, _, _, latest, sums, _ in receiver.commands] == [
        (100, 100, {0: 1000}),
        (400, 400, {0: 1000}),
    ]


def test_next_slot_opens_while_the_round_before_waits():
    # Finger 0 weights a slot 1 symbol and ends its slot 1 field while the
    # slot 0 round waits for finger 1, and both count in the slot 1 round
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)],
                   [symbol(100, 20, (10, 10), tpc=True), symbol(130, 40, (-30, -30), tpc=True, slot=1),
                    symbol(150, 41, (-30, -30), tpc=True, slot=1)],
                   [(100, 0, False), (150, 1, False)])
    second = finger(1, 1, [(47, pilot)],
                    [symbol(160, 20, (20, 20), tpc=True), symbol(220, 41, (10, 10), tpc=True, slot=1)],
                    [(160, 0, False), (220, 1, False)])
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert receiver.problems == []
    assert [(time, down, sums) for time, down, _, _, sums, _ in receiver.commands] == [
        (160, True, {0: 1000, 1: 2000}),
        (220, True, {0: -6000, 1: 1000}),
    ]


def test_rounds_closing_together_are_refused():
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)], [], [(100, 0, False), (150, 1, False)])
    second = finger(1, 1, [(47, pilot)], [], [(160, 0, False), (162, 1, False)])
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert [message for _, message in receiver.problems] == ["two TPC rounds close together"]


def test_one_unassignment_ends_both_rounds_in_slot_order():
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)],
                   [symbol(100, 20, (10, 10), tpc=True), symbol(150, 40, (-10, -10), tpc=True, slot=1)],
                   [(100, 0, False), (150, 1, False)])
    second = finger(1, 1, [(47, pilot)], [], [])
    second.stop = 169
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in (first, second)]
    controls.append((168, "unassign", 1, second.epoch))
    receiver = rm.Receiver(settings(tpc_first=0), [first, second], controls, [], 2000)
    receiver.run({})
    assert [(time, sums) for time, _, _, _, sums, _ in receiver.commands] == [(169, {0: 1000}), (169, {0: -1000})]
    assert [message for _, message in receiver.problems] == [
        "finger 1 unassigned as the last awaited finger of the round of slot 0",
        "finger 1 unassigned as the last awaited finger of the round of slot 1",
        "two TPC rounds close together",
    ]


def leave_after_field(leaving_cell, leave):
    # Finger 0 says down and ends its field at sample 100, finger 1 says up
    # and ends the round at 160, and finger 2 says up on cell 0 at 120
    pilot = (40, 10)
    first = finger(0, leaving_cell, [(45, pilot)], [symbol(100, 0, (60, 60), tpc=True)], [(100, 0, False)])
    second = finger(1, 1, [(47, pilot)], [symbol(160, 0, (-50, -50), tpc=True)], [(160, 0, False)])
    third = finger(2, 0, [(49, pilot)], [symbol(120, 0, (-10, -10), tpc=True)], [(120, 0, False)])
    outputs = [first, second, third]
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in outputs]
    if leave is not None:
        first.stop = leave + 1
        controls.append((leave, "unassign", 0, first.epoch))
    receiver = rm.Receiver(settings(threshold=16, tpc_first=0), outputs, controls, [], 2000)
    receiver.run({})
    assert receiver.problems == []
    return receiver


@pytest.mark.parametrize("leaving_cell, leave, down, voting", [
    (2, None, True, {0, 1, 2}),
    (2, 130, False, {0, 1}),
    (0, None, True, {0, 1}),
    (0, 130, True, {0, 1}),
])
def test_finger_leaving_after_its_field_end_keeps_its_symbols(leaving_cell, leave, down, voting):
    # Alone in set 2 the leaver's down no longer votes, and beside finger 2
    # in set 0 it still outweighs that finger's up
    receiver = leave_after_field(leaving_cell, leave)
    (time, command, latency, latest, sums, _), = receiver.commands
    assert (time, latest, command) == (160, 160, down)
    assert set(sums) == voting
    assert sums[0] == receiver.fields[(2, 0)].total + (receiver.fields[(0, 0)].total if leaving_cell == 0 else 0)
    assert receiver.fields[(0, 0)].counted


def test_round_whose_fingers_all_leave_sends_no_command():
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)], [symbol(100, 0, (60, 60), tpc=True)], [(100, 0, False)])
    second = finger(1, 1, [(47, pilot)], [], [])
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in (first, second)]
    first.stop, second.stop = 131, 151
    controls += [(130, "unassign", 0, first.epoch), (150, "unassign", 1, second.epoch)]
    receiver = rm.Receiver(settings(tpc_first=0), [first, second], controls, [], 2000)
    receiver.run({})
    assert receiver.problems == []
    assert receiver.commands == []
    assert receiver.rounds == []


def test_third_slot_in_flight_is_refused():
    pilot = (40, 10)
    first = finger(0, 0, [(45, pilot)], [symbol(190, 60, (10, 10), tpc=True, slot=2)],
                   [(100, 0, False), (150, 1, False)])
    second = finger(1, 1, [(47, pilot)], [], [(300, 0, False), (320, 1, False)])
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert (190, "TPC symbol of finger 0 in slot 2 with the round of slot 0 and 1 in flight") in receiver.problems


@pytest.mark.parametrize("slot, answered", [(0, False), (15, True)])
def test_slot_is_answered_once_in_its_own_frame(slot, answered):
    # Finger 0 leaves after the slot 0 round, and finger 1 then ends slot 0
    # of the same frame or of the next one
    first = finger(0, 0, [(45, (40, 10))], [symbol(100, 20, (10, 10), tpc=True)], [(100, 0, False)])
    first.stop = 120
    second = finger(1, 1, [(210, (40, 10))], [symbol(300, 20 + 75 * slot // 15, (10, 10), tpc=True, slot=slot)],
                    [(300, slot, False)], start=200)
    second.first_slot = slot
    receiver = receive(settings(tpc_first=0, sf_log=7), [first, second], banks=(0, 1))
    assert receiver.problems == []
    assert [time for time, *_ in receiver.commands] == ([100, 300] if answered else [100])


@pytest.mark.parametrize("slot, answered", [(0, False), (16, True)])
def test_slot_before_the_newest_round_of_its_frame_is_ignored(slot, answered):
    # After the rounds of slots 0 to 2, finger 1 ends slot 0 of the same
    # frame, which the last two rounds no longer hold, or slot 1 of the next
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 0, False), (200, 1, False), (300, 2, False)])
    first.stop = 320
    second = finger(1, 1, [(410, (40, 10))], [symbol(500, 0, (10, 10), tpc=True, slot=slot)],
                    [(500, slot, False)], start=400)
    second.first_slot = slot
    receiver = receive(settings(tpc_first=0), [first, second])
    assert receiver.problems == []
    assert [time for time, *_ in receiver.commands] == ([100, 200, 300, 500] if answered else [100, 200, 300])


def test_slot_of_an_older_frame_after_the_newest_round_is_refused():
    # Slot 3 of the first frame after the round of slot 1 of the second
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 15, False), (200, 16, False)])
    first.first_slot = 15
    first.stop = 220
    second = finger(1, 1, [(310, (40, 10))], [], [(400, 3, False)], start=300)
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert (400, "finger 1 ends slot 3 after the round of slot 16") in receiver.problems


def test_gap_field_end_opens_no_round():
    # Finger 0 ends slot 0 as a gap, and the round opens with finger 1's
    # field end, which is the round's only one
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 0, True), (400, 1, False)])
    second = finger(1, 1, [(47, (40, 10))], [symbol(160, 20, (10, 10), tpc=True)],
                    [(160, 0, False), (420, 1, False)])
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert [message for _, message in receiver.problems] == [
        "finger 0 ended slot 0 as a gap before its round opened"]
    assert [time for time, *_ in receiver.commands] == [160, 420]


@pytest.mark.parametrize("gap, commands", [(True, [400]), (False, [100])])
def test_slot_that_every_finger_ends_as_a_gap_leaves_no_slot_behind(gap, commands):
    # Slot 0 of frame 1 carries the name of slot 0 of frame 0, and is
    # answered only when that slot ended as a gap
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 0, gap)])
    first.stop = 120
    first.frame_bases = {0: 0}
    second = finger(1, 1, [(310, (40, 10))], [], [(400, 15, False)], start=300)
    second.first_slot = 15
    second.frame_bases = {1: 0}
    receiver = receive(settings(tpc_first=0), [first, second], banks=(0, 1))
    assert receiver.slot_name(0) == receiver.slot_name(15)
    assert receiver.problems == []
    assert [time for time, *_ in receiver.commands] == commands


@pytest.mark.parametrize("restart, commands", [(None, [100]), (250, [100, 400])])
def test_setting_run_forgets_the_slots_of_the_last_rounds(restart, commands):
    # Slot 0 of the next frame carries the same first symbol number after a
    # restart, and is answered only when CTRL.run was set in between
    first = finger(0, 0, [(45, (40, 10))], [symbol(100, 0, (10, 10), tpc=True)], [(100, 0, False)])
    first.stop = 120
    second = finger(1, 1, [(310, (40, 10))], [symbol(400, 0, (10, 10), tpc=True, slot=15)],
                    [(400, 15, False)], start=300)
    second.first_slot = 15
    second.frame_bases = {1: 0}
    first.frame_bases = {0: 0}
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in (first, second)]
    if restart is not None:
        controls += [(restart - 50, "run", False, None), (restart, "run", True, None)]
    receiver = rm.Receiver(settings(tpc_first=0), [first, second], controls, [], 2000)
    receiver.run({})
    assert [time for time, *_ in receiver.commands] == commands


def slot_fields(first_slot, count, start):
    # Field ends on symbols 320 to 327 at SF4, 2,622 samples after each slot start
    return [(start + 5120 * step + 2622, first_slot + step, False) for step in range(count)]


def test_return_eight_frames_later_is_answered():
    # Finger 0 answers every slot of frame 0 and leaves. Finger 1 runs from
    # frame 8, whose slots carry the names of frame 0 at SF4, long after the
    # unit has forgotten them.
    first = finger(0, 0, fields=slot_fields(0, 15, 48), start=48)
    first.stop = 75_004
    second = finger(1, 1, fields=slot_fields(120, 15, 8 * 76_800 + 48), start=8 * 76_800 + 48)
    second.first_slot = 120
    second.stop = 9 * 76_800
    receiver = receive(settings(tpc_first=320, tpc_length=8), [first, second], banks=(0, 1), count=9 * 76_800)
    assert receiver.slot_name(0) == receiver.slot_name(120)
    assert receiver.problems == []
    assert [latest for _, _, _, latest, *_ in receiver.commands] == [
        time for output in (first, second) for time, *_ in output.fields]


def test_takeover_across_a_frame_start_is_not_answered_again():
    # Finger 1, on a later path, takes over from finger 0 within slot 14 of
    # the same frame and ends that slot after finger 0 has answered it and
    # the reference frame start at 76,800 has passed. The slot is still
    # remembered, and slot 0 of the next frame is answered.
    first = finger(0, 0, fields=[(71_000, 13, False), (76_790, 14, False)], start=48)
    first.stop = 76_820
    second = finger(1, 1, fields=[(76_900, 14, False), (82_020, 15, False)], start=76_830)
    second.first_slot = 14
    second.stop = 90_000
    receiver = receive(settings(tpc_first=320, tpc_length=8), [first, second], banks=(0, 1), count=90_000)
    assert receiver.problems == []
    assert (second.epoch.number, 14) in receiver.ignored
    assert [latest for _, _, _, latest, *_ in receiver.commands] == [71_000, 76_790, 82_020]


def named_again(opened, ended):
    # Finger 1 ends slot 0 of the frame two after the one that finger 0
    # answered, and both frames are given the first symbol number 0
    opened_slot = 15 * (opened // 76_800)
    ended_slot = opened_slot + 30
    first = finger(0, 0, fields=[(opened, opened_slot, False)], start=opened - 50)
    first.stop = opened + 20
    first.frame_bases = {opened_slot // 15: 0}
    second = finger(1, 1, fields=[(ended, ended_slot, False)], start=ended - 50)
    second.first_slot = ended_slot
    second.stop = ended + 100
    second.frame_bases = {ended_slot // 15: 0}
    return receive(settings(), [first, second], banks=(0, 1), count=ended + 1000)


@pytest.mark.parametrize("opened, ended, answered", [
    (100, 153_590, False),
    (100, 153_610, True),
    (76_800, 153_700, False),
    (76_800, 230_410, True),
])
def test_slots_are_forgotten_at_the_second_frame_start_after_the_opening(opened, ended, answered):
    # The reference frame starts at 0, 76,800, 153,600 and 230,400, and one
    # on the sample of the opening does not count
    receiver = named_again(opened, ended)
    assert receiver.problems == []
    assert len(receiver.commands) == (2 if answered else 1)


@pytest.mark.parametrize("ended", [153_598, 153_600, 153_602])
def test_field_end_as_the_unit_forgets_is_refused(ended):
    receiver = named_again(100, ended)
    assert [message for _, message in receiver.problems] == [
        "finger 1 ends slot 30 as the TPC unit forgets its last rounds"]


def test_fingers_name_the_frames_of_a_restart_from_0():
    result = make_cases.build(make_cases.restart(8), 8)
    receiver = result.notes["receiver"]
    assert receiver.frame_bases == {0: 0, 1: 0}
    assert all(output.first_slot == 0 for output in result.notes["outputs"])


@pytest.mark.parametrize("sf_log, repeat", [(0, 8), (5, 256), (7, 1024)])
def test_slot_name_repeats_with_the_frame_symbol_number(sf_log, repeat):
    receiver = receive(settings(sf_log=sf_log), [])
    names = [receiver.slot_name(15 * frame + 3) for frame in range(repeat + 1)]
    assert len(set(names[:repeat])) == repeat
    assert names[repeat] == names[0]


@pytest.mark.parametrize("shift, down", [(-1, False), (0, True), (1, True)])
def test_threshold_recheck_at_the_opening_edge_reads_the_old_flag(shift, down):
    # Cell 1 says down and is reliable at threshold 16, not at 64. The round
    # opens with the field end at sample 100, and cell 1 is checked again
    # `shift` cycles after its opening edge.
    first = finger(0, 0, [(45, (40, 10))], [symbol(100, 0, (-50, -50), tpc=True)], [(100, 0, False)])
    second = finger(1, 1, [(47, (30, 20))], [symbol(110, 0, (60, 60), tpc=True)], [(110, 0, False)])
    opening = rm.SAMPLE_CYCLES * 100 + rm.ROUND_OPEN_CYCLES
    landing = opening - rm.RECHECK_FIRST - 1 + shift
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in (first, second)]
    controls.append((landing // rm.SAMPLE_CYCLES, "threshold", 64, landing))
    receiver = rm.Receiver(settings(threshold=16, tpc_first=0), [first, second], controls, [], 2000)
    receiver.run({})
    assert receiver.problems == []
    (_, command, *_), = receiver.commands
    assert command == down


def test_pilot_during_threshold_recheck_is_refused():
    first = finger(0, 0, [(45, (40, 10)), (101, (40, 10))], [], [])
    controls = [(0, "bank", 0, True), (0, "assign", 0, first.epoch), (6, "threshold", 64, 1610)]
    receiver = rm.Receiver(settings(threshold=16), [first], controls, [], 2000)
    receiver.run({})
    assert any("SIR_THRESH changes" in message for _, message in receiver.problems)


def test_tpc_symbol_on_an_inactive_bank_adds_to_its_set():
    outputs = [finger(0, 1, [(45, (40, 10))], [symbol(100, 0, (50, 50), tpc=True)], [(100, 0, False)])]
    receiver = receive(settings(threshold=16, tpc_first=0), outputs)
    assert receiver.problems == []
    assert receiver.contributions == {}
    (_, down, latency, _, sums, _), = receiver.commands
    assert sums == {1: 5000}
    assert down
    assert latency == rm.Latency(rm.LATENCY_ALONE)


def test_tpc_symbol_dropped_by_the_window_is_refused():
    outputs = [finger(0, 0, [(45, (40, 10))], [symbol(100, 600, (50, 50), tpc=True)], [(100, 0, False)])]
    receiver = receive(settings(threshold=16, tpc_first=0), outputs)
    assert receiver.drop_count == 1
    assert receiver.problems == [(100, "TPC symbol of finger 0 dropped by its bank")]


def test_tpc_symbol_on_a_bank_that_changes_is_refused():
    outputs = [finger(0, 1, [(45, (40, 10))], [symbol(100, 0, (50, 50), tpc=True)], [(100, 0, False)])]
    controls = [(0, "bank", 0, True), (0, "assign", 0, outputs[0].epoch), (98, "bank", 1, True)]
    receiver = rm.Receiver(settings(threshold=16, tpc_first=0), outputs, controls, [], 2000)
    receiver.run({})
    assert (100, "contribution to bank 1 as it changes") in receiver.problems


@pytest.mark.parametrize("other_bank, other_time, latency", [
    (1, 100, rm.Latency(rm.LATENCY_BANK_FREE, 1)),
    (1, 97, rm.Latency(rm.LATENCY_BANK_FREE, 1)),
    (1, 96, rm.Latency(rm.LATENCY_ALONE)),
    (0, 97, rm.Latency(rm.LATENCY_CONTENDED)),
])
def test_latency_class_of_a_command(other_bank, other_time, latency):
    # Finger 1 ends its field at sample 100 on inactive bank 1, and finger 0
    # ends its own on bank 0 or bank 1 at or before it
    pilot = [(45, (40, 10))]
    first = finger(0, other_bank, pilot, [symbol(other_time, 0, (10, 10), tpc=True)], [(other_time, 0, False)])
    second = finger(1, 1, pilot, [symbol(100, 0, (50, 50), tpc=True)], [(100, 0, False)])
    receiver = receive(settings(threshold=16, tpc_first=0), [first, second])
    assert receiver.problems == []
    (time, _, found, latest, _, _), = receiver.commands
    assert (time, latest, found) == (100, 100, latency)


def test_gap_round_sends_nothing():
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 0, True)])
    receiver = receive(settings(tpc_first=0), [first])
    assert receiver.commands == []


# ------------------------------------------------------------------------------
# Despreading against the transmitter
# ------------------------------------------------------------------------------
def test_noiseless_despreading():
    link = Downlink(16, tpc_first=100, tpc_length=1, data_seed=5)
    cell = Cell(48, 48, 1, 3, 0, 8, 12, (Path(0, 1.0),))
    samples_i, samples_q = antenna_samples([cell], link, 3000, 0, 1)
    config = rm.FingerConfig(offset=48, seed=cell.seed, code=3, cell=0, t_n=1)
    epoch = rm.Epoch(0, 0, config, 0)
    problems = []
    output = rm.despread_finger(epoch, settings(sf_log=2, tpc_first=100), samples_i, samples_q, problems)
    assert problems == []
    assert output.running_start == 48 + 512
    assert [pilot for _, pilot in output.pilots] == [(128, 128)] * 5
    wanted_i, wanted_q = frame_symbols(link, cell, len(output.symbols))
    for position, (time, number, _, _, value) in enumerate(output.symbols):
        assert number == position
        assert time == 48 + 512 + 32 * (position + 1) - 2
        assert value == (192 * wanted_i[position], 192 * wanted_q[position])


def test_noiseless_despreading_into_the_next_frame():
    # The Gold code restarts at the second scrambling frame, and the numbers
    # and slots run on from those of the first frame
    link = Downlink(128, tpc_first=10, tpc_length=1, data_seed=6)
    cell = Cell(64, 48, 0, 5, 0, 8, 12, (Path(0, 1.0),))
    count = rm.FRAME_HALF_CHIPS + 6000
    samples_i, samples_q = antenna_samples([cell], link, count, 0, 1)
    config = rm.FingerConfig(offset=48, seed=cell.seed, code=5, cell=0, t_n=0)
    problems = []
    output = rm.despread_finger(rm.Epoch(0, 0, config, 0), settings(sf_log=5, tpc_first=10), samples_i,
                                samples_q, problems)
    assert problems == []
    assert len(output.pilots) == (count - 48) // 512
    assert {pilot for _, pilot in output.pilots} == {(128, 128)}
    wanted_i, wanted_q = frame_symbols(link, cell, len(output.symbols))
    assert len(output.symbols) > 320
    for position, (time, number, slot, _, value) in enumerate(output.symbols):
        assert (number, slot) == (position % 1024, position // 20)
        assert value == (192 * wanted_i[position], 192 * wanted_q[position])


@pytest.mark.parametrize("t_ref, offset, running, first_slot", [
    (1, 48, 48, 0),
    (1, 40048, 40048, 15),
    (149, 48, 76848, 0),
])
def test_first_frame_number_from_the_reference(t_ref, offset, running, first_slot):
    # A frame start more than half a frame after the reference frame start
    # takes next_num, and one that would take the invalid last_num waits a frame
    count = rm.FRAME_HALF_CHIPS + 6000
    samples = np.zeros(count, dtype=np.int64)
    config = rm.FingerConfig(offset=offset, seed=1, code=5, cell=0, t_n=0)
    output = rm.despread_finger(rm.Epoch(0, 0, config, 0), settings(sf_log=5, t_ref=t_ref, tpc_first=0),
                                samples, samples, [])
    assert (output.running_start, output.first_slot) == (running, first_slot)
    assert output.symbols[0][:3] == (running + 254, 20 * first_slot, first_slot)


# ------------------------------------------------------------------------------
# Races and case files
# ------------------------------------------------------------------------------
def test_assignment_at_frame_start_is_refused():
    samples = np.zeros(1200, dtype=np.int64)
    base = rm.F_OFFSET
    requests = [
        rm.Write(0, rm.BANK_ACTIVE, 1),
        rm.Write(0, rm.CTRL, 1),
        rm.Write(0, base, 401),
        rm.Write(0, base + 4, 1),
        rm.Write(0, base + 8, 1),
        rm.Write(400, rm.ASSIGN, 1),
    ]
    result = rm.simulate(samples, samples, requests, 12, 1000)
    assert any("assigned at 400" in message for _, message in result.problems)


def test_settings_change_after_start_is_refused():
    samples = np.zeros(1200, dtype=np.int64)
    requests = [rm.Write(0, rm.CTRL, 1), rm.Write(300, rm.SCALE, 5)]
    with pytest.raises(rm.AmbiguousCase):
        rm.simulate(samples, samples, requests, 12, 1000)


def test_timed_write_only_for_registers_with_a_mid_run_rule():
    samples = np.zeros(1200, dtype=np.int64)
    requests = [rm.Write(0, rm.CTRL, 1), rm.Write(300, rm.DESKEW, 5, cycle=20)]
    with pytest.raises(rm.AmbiguousCase, match="no mid-run rule"):
        rm.simulate(samples, samples, requests, 12, 1000)


def test_event_word_layout():
    event = rm.Event(5, rm.READ_MASKED, 0x104, 0xDEADBEEF, 0x12)
    assert event.hex() == "00000005" + "7" + "104" + "deadbeef" + "0012"


def test_tpc_case_has_a_late_joiner():
    result = make_cases.build(make_cases.tpc(12), 12)
    receiver = result.notes["receiver"]
    joiner, = [output for output in result.notes["outputs"] if output.epoch.finger == 6]
    opened = min(time for output in result.notes["outputs"] for time, slot, _ in output.fields if slot == 0)
    assert opened < joiner.running_start
    assert (joiner.epoch.number, 0) in receiver.ignored
    slot_one_end = next(time for time, slot, _ in joiner.fields if slot == 1)
    assert [latest for _, _, _, latest, *_ in result.tpc][1] == slot_one_end


def test_tpc_case_leaves_out_a_finger_unassigned_before_its_round():
    # The slot 6 round must change its command if the symbol of finger 3 is kept
    result = make_cases.build(make_cases.tpc(8), 8)
    receiver = result.notes["receiver"]
    leaver, = [output for output in result.notes["outputs"] if output.epoch.finger == 3]
    record = receiver.fields[(leaver.epoch.number, 6)]
    opened = min(time for output in result.notes["outputs"] for time, slot, _ in output.fields if slot == 6)
    assert record.first < leaver.stop < opened
    assert not record.counted
    _, down, _, _, sums, reliable = result.tpc[6]
    _, sets = receiver.link_sets[-1]
    assert sets[3] == sets[1] == 1 and reliable[1]
    assert not down
    assert sums[1] < 0 < sums[1] + record.total


def test_backpressure_case_ends_a_round_on_inactive_banks_at_a_read():
    # Fingers 2 and 3 end the slot 0 field together, with no other symbol
    # near it, on the sample whose rd_sym_end starts a combiner slot
    result = make_cases.build(make_cases.backpressure(8), 8)
    receiver = result.notes["receiver"]
    (_, _, latency, latest, sums, _), = result.tpc
    assert latency == rm.Latency(rm.LATENCY_BANK_FREE, 1)
    assert latest in receiver.reads
    assert receiver.handoffs_near(latest) == [(latest, 2), (latest, 3)]
    assert set(sums) == {1}
    assert not receiver.active[1]


def test_core_reset_case():
    scenario = make_cases.core_reset(8)
    result = make_cases.build(scenario, 8)
    before = result.notes["before"]
    values = [value for output in before.notes["outputs"] for *_, value in output.symbols]
    for component in (0, 1):
        assert {2047, -2047} <= {value[component] for value in values}
    marker, = [event for event in result.events if event.kind == rm.CORE_RESET]
    assert marker.index == scenario.reset.index
    assert marker.data == len(before.soft_bits)
    assert before.notes["receiver"].sb_lost == 14
    samples = np.concatenate([result.samples_i, result.samples_q])
    assert -128 in samples and samples.min() == -128


def test_core_reset_refused_without_traffic():
    scenario = make_cases.core_reset(8)
    scenario.reset.index = 380
    scenario.timed = []
    with pytest.raises(rm.AmbiguousCase, match="the core reset meets"):
        make_cases.build(scenario, 8)


def test_restart_refused_when_configuration_lands_late():
    scenario = make_cases.core_reset(8)
    scenario.reset.checks = scenario.reset.checks * 3
    with pytest.raises(rm.AmbiguousCase, match="configuration lands"):
        make_cases.build(scenario, 8)


# ------------------------------------------------------------------------------
# Restart, read timeline jumps and owed zeros
# ------------------------------------------------------------------------------
def test_stop_produces_only_the_reads_before_it():
    # SF64, T_ref 2, D 256: read k on sample 1,662 + 128 k; the write at 10,000 lands by 10,001
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 95000, runs=[(0, True), (10000, False), (11500, True)])
    assert timeline.problems == []
    stopped = [time for time in timeline.reads if 10000 <= time < 77824]
    assert stopped == []
    first = timeline.reads.index(next(time for time in timeline.reads if time > 10000))
    assert timeline.read_numbers[first - 1] == 65
    assert timeline.read_numbers[first] == 0
    assert timeline.reads[first] == 77824 + 126 + 512
    assert timeline.last_read_at(10500) == 1023
    assert timeline.last_read_at(timeline.reads[first]) == 0


def test_read_at_a_stop_is_refused():
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 20000, runs=[(0, True), (9981, False)])
    assert any("CTRL.run is cleared" in message for _, message in timeline.problems)


@pytest.mark.parametrize("stopped, frame_start, expected", [
    (False, 3000, 0), (False, 40000, 600), (True, 10500, None), (True, 20000, None),
    (True, 40000, 0), (True, 77900, 0)])
def test_finger_frame_numbered_only_with_run_set(stopped, frame_start, expected):
    # The reference frame starts at 1,024 and 77,824. After a stop from 10,000
    # to 11,500 no reference frame is numbered before 77,824, so a finger frame
    # that starts less than half a frame after 1,024 would load the invalid
    # last_num, and one that starts later loads next_num = 0.
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    runs = [(0, True), (10000, False), (11500, True)] if stopped else [(0, True)]
    timeline = rm.Timeline(chosen, 95000, runs=runs)
    assert timeline.frame_number(frame_start, 0) == expected


def test_restart_gives_gap_fields_and_no_symbols_while_stopped():
    scenario = make_cases.restart(8)
    result = make_cases.build(scenario, 8)
    for output in result.notes["outputs"]:
        assert not [time for time, *_ in output.symbols if 10001 <= time < output.first_sample + 76800 + 1024]
        gaps = [time for time, _, gap in output.fields if gap]
        assert gaps and min(gaps) > 10001 and max(gaps) < 76800 + 1024 + output.first_sample
    assert len(result.tpc) == 5


def test_plain_stop_set_again_within_a_sample_window_is_refused():
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 20000, runs=[(0, True), (10000, False), (10004, True)])
    assert (10004, "CTRL.run set again as it is cleared") in timeline.problems


# ------------------------------------------------------------------------------
# Stop made by two CTRL writes back to back
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("cycle, stopped, inside", [
    (12, 10001, True), (17, 10001, True), (18, 10002, False), (20, 10002, False), (28, 10002, True)])
def test_stop_pair_stops_the_first_sample_taken_at_or_after_its_edge(cycle, stopped, inside):
    # SF64, T_ref 2, D 256: read k on sample 1,662 + 128 k and the reference
    # frame starts at 1,024 and 77,824. The second write lands 12 or 13 edges
    # after the first, before or after the stopped sample, which stops either way.
    edge = 16 * 10000 + cycle
    assert rm.stopped_sample(edge) == stopped
    assert (rm.taken_edge(stopped) < edge + rm.PAIR_GAP) == inside
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 95000, runs=[(0, True)], pairs=[edge])
    assert timeline.problems == []
    assert [timeline.run_at(time) for time in (stopped - 1, stopped, stopped + 1)] == [True, False, True]
    assert timeline.numbers == [0, 0]
    assert not [time for time in timeline.reads if stopped <= time < 77824]
    first = timeline.reads.index(next(time for time in timeline.reads if time > stopped))
    assert timeline.read_numbers[first - 1:first + 1] == [65, 0]
    assert timeline.last_read_at(stopped + rm.BANK_LATE) == 1023


@pytest.mark.parametrize("margin, produced, refused", [(9, True, False), (3, True, True), (2, False, True)])
def test_read_three_edges_before_a_stop_pair_is_produced(margin, produced, refused):
    # Read 65 is on sample 9,982, taken at edge 159,713
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 95000, runs=[(0, True)], pairs=[rm.taken_edge(9982) + margin])
    assert (9982 in timeline.reads) == produced
    assert bool(timeline.problems) == refused


def test_stop_pair_ends_the_numbering_of_both_chip_phases():
    # SF32, T_ref 0: the pair holds sample 10,001. Fingers at offsets 19 and
    # 20 end a symbol on the stopped sample and on the one after it, and the
    # finger at 18 on the sample before. Each hands off nothing more, and ends
    # its TPC fields as gaps, until its frame 1 start, which is numbered 0.
    chosen = settings(sf_log=3, t_ref=0, tpc_first=0)
    count = 95000
    edge = 16 * 10000 + 12
    stopped = rm.stopped_sample(edge)
    timeline = rm.Timeline(chosen, count, runs=[(0, True)], pairs=[edge])
    samples = np.zeros(count, dtype=np.int64)
    for offset, end in ((18, stopped - 1), (19, stopped), (20, stopped + 1)):
        assert offset + 62 + 64 * 155 == end
        config = rm.FingerConfig(offset=offset, seed=1, code=5, cell=0, t_n=0)
        problems = []
        output = rm.despread_finger(rm.Epoch(0, 0, config, 0), chosen, samples, samples, problems,
                                    timeline=timeline)
        assert problems == []
        ends = [time for time, *_ in output.symbols]
        restart = offset + rm.FRAME_HALF_CHIPS
        last = end if end < stopped else end - 64
        assert max(time for time in ends if time < restart) == last
        assert min(time for time in ends if time > last) == restart + 62
        assert output.symbols[ends.index(restart + 62)][1] == 0
        fields = [(time, gap) for time, _, gap in output.fields]
        assert all(gap == (stopped <= time < restart) for time, gap in fields)
        assert any(gap for _, gap in fields)


@pytest.mark.parametrize("index, expected", [(50000, 0), (10000, None)])
def test_finger_frame_start_after_the_stopped_sample_is_numbered_as_usual(index, expected):
    # SF64, T_ref 2: the reference frame starts at 1,024, so a frame start at
    # 50,002 lies in its second half and takes next_num 0, and one at 10,002
    # would take the invalid last_num and waits for its next frame start
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 95000, runs=[(0, True)], pairs=[16 * index + 12])
    stopped = index + 1
    assert timeline.frame_number(stopped, 0) is None
    assert timeline.frame_number(stopped + 1, 0) == expected
    assert timeline.frame_number(stopped - 1, 0) == (600 if index == 50000 else 0)
    assert timeline.problems == []


@pytest.mark.parametrize("opening, commands, refused", [
    (10, 1, False), (11, 1, True), (14, None, True), (16, 2, True), (17, 2, False)])
def test_round_opening_as_a_stop_pair_sets_run_again(opening, commands, refused):
    # Finger 1 ends slot 15, which carries the name of the slot 0 that finger
    # 0 has answered, on sample 300. Its round opens at edge 4,804, so the
    # stop pair's first write lands `opening` edges before. The unit forgets
    # at the edge after the second write, 12 or 13 edges after the first, so
    # the slot is answered again only when the round opens after the forget
    # for both, and a round opening within two edges of either is refused.
    first = finger(0, 0, [(45, (40, 10))], [], [(100, 0, False)])
    first.stop = 120
    first.frame_bases = {0: 0}
    second = finger(1, 1, [(210, (40, 10))], [], [(300, 15, False)], start=200)
    second.first_slot = 15
    second.frame_bases = {1: 0}
    edge = 16 * 300 + rm.ROUND_OPEN_CYCLES - opening
    controls = [(0, "bank", bank, True) for bank in (0, 1)]
    controls += [(0, "assign", output.epoch.finger, output.epoch) for output in (first, second)]
    controls += [(edge // 16, "run", False, edge), (edge // 16, "run", True, edge + rm.PAIR_GAP)]
    receiver = rm.Receiver(settings(tpc_first=0), [first, second], controls, [], 2000)
    receiver.run({})
    messages = [message for _, message in receiver.problems]
    assert messages == (["finger 1 ends slot 15 as a stop pair sets CTRL.run again"] if refused else [])
    if commands is not None:
        assert len(receiver.commands) == commands


def test_stop_pair_beside_a_plain_run_write_is_refused():
    chosen = settings(sf_log=4, t_ref=2, depth=256)
    timeline = rm.Timeline(chosen, 20000, runs=[(0, True), (10004, False)], pairs=[16 * 10000 + 12])
    assert (10004, "CTRL.run written beside a stop pair") in timeline.problems


def test_stop_pair_event_and_its_limits():
    # The event carries CTRL with run set and the cycle of the first write
    bus = rm.Bus(12)
    bus.write(rm.Write(0, rm.CTRL, 3))
    bus.stop_pair(rm.StopPair(300, 20))
    assert bus.events[-1].hex() == "0000012c" + "a" + "004" + "00000003" + "0014"
    assert bus.controls == [(300, "run", False, 4820), (300, "run", True, 4832)]
    assert bus.values[rm.CTRL] == 3
    for cycle in (7, 48):
        with pytest.raises(rm.AmbiguousCase, match="out of range"):
            bus.stop_pair(rm.StopPair(400, cycle))
    bus.write(rm.Write(0, rm.CTRL, 0))
    with pytest.raises(rm.AmbiguousCase, match="CTRL.run is not set"):
        bus.stop_pair(rm.StopPair(500, 20))


def test_early_rx_frame_jumps_the_read_timeline_over_the_ends_it_passes():
    # SF32, T_ref 2, D 1,024: rx_frame 600 samples early sets the reference
    # count from 75,176 to 75,776, past the ends of symbols 1,174 to 1,183
    chosen = settings(sf_log=3, t_ref=2, depth=1024)
    timeline = rm.Timeline(chosen, 112600, marks=(0, 76200))
    jump, = timeline.jumps
    assert jump.numbers == list(range(166, 176))
    assert jump.time == 76200 + 1024 + 2048
    assert timeline.read_numbers[1189] == 165
    assert timeline.read_numbers[1190] == 176
    assert timeline.reads[1173] == 1024 + 64 * 1173 + 62 + 2048
    assert timeline.reads[1174] == 76200 + 64 * 1184 + 62 - 75776 + 2048
    assert timeline.last_read_at(jump.time) == 175
    numbers = timeline.read_numbers[:1190]
    assert numbers == [number % 1024 for number in range(1190)]


def test_jump_clears_the_passed_words_and_drops_them_later():
    chosen = settings(sf_log=3, t_ref=2, depth=1024)
    count = 112600
    timeline = rm.Timeline(chosen, count, marks=(0, 76200))
    pilot = [(45, (16, 16))]
    symbols = [symbol(76000, 170, (10, 0)), symbol(79400, 171, (10, 0)), symbol(109000, 682, (20, 0))]
    # 170 is cleared at the jump, 171 comes after it and is dropped
    outputs = [finger(0, 0, pilot, symbols)]
    controls = [(0, "bank", 0, True), (0, "assign", 0, outputs[0].epoch)]
    receiver = rm.Receiver(chosen, outputs, controls, [], count, timeline)
    receiver.run({})
    assert receiver.drop_count == 1
    # With the word of 170 kept, the read of 682 on the same address gives 4
    read = timeline.read_numbers.index(682, 1190)
    assert receiver.emitted[read][1] == (3, 0)


def test_lowered_t_ref_and_depth_each_pass_over_their_symbols():
    # SF16, T_ref 3 to 2 and D 1,024 to 768 chips at 40,000: frame 0 is
    # 76,288 samples long, and frame 1 is read from 77,824 + 1,536
    chosen = settings(sf_log=2, t_ref=3, depth=1024)
    for t_refs, depths, passed in (([(40000, 2)], [], 16), ([], [(40000, 768)], 16),
                                   ([(40000, 2)], [(40008, 768)], 32)):
        timeline = rm.Timeline(chosen, 97400, t_refs=t_refs, depths=depths)
        assert timeline.problems == []
        jump, = timeline.jumps
        assert len(jump.numbers) == passed
        assert jump.numbers[-1] == 2400 % 1024 - 1


def test_depth_lowered_before_the_count_reaches_2d_moves_this_frame():
    # SF16, T_ref 3, D 1,024 chips: frame 1 starts at 78,336 and reaches 2 D
    # at 80,384. D 768 landing at 79,001 moves that read start to 79,872.
    chosen = settings(sf_log=2, t_ref=3, depth=1024)
    timeline = rm.Timeline(chosen, 97400, depths=[(79000, 768)])
    assert timeline.problems == []
    jump, = timeline.jumps
    assert jump.time == 78336 + 1536
    assert len(jump.numbers) == 16


def test_depth_written_as_the_read_timeline_starts_a_frame_is_refused():
    chosen = settings(sf_log=2, t_ref=3, depth=1024)
    for landing in (80384 - 2, 79872):
        timeline = rm.Timeline(chosen, 97400, depths=[(landing - 1, 768)])
        assert (landing, "D written as the read timeline starts a frame") in timeline.problems


def test_depth_lowered_past_the_reference_count_is_refused():
    # D 768 lands between the counts of 2 x 768 and 2 x 1,024 chips
    chosen = settings(sf_log=2, t_ref=3, depth=1024)
    with pytest.raises(rm.AmbiguousCase, match="counts on"):
        rm.Timeline(chosen, 97400, depths=[(80100, 768)])


def test_raised_t_ref_is_refused():
    chosen = settings(sf_log=2, t_ref=3, depth=1024)
    with pytest.raises(rm.AmbiguousCase, match="raised"):
        rm.Timeline(chosen, 97400, t_refs=[(40000, 4)])


def test_frame_shorter_than_depth_is_refused():
    chosen = settings(sf_log=3, t_ref=2, depth=1024)
    with pytest.raises(rm.AmbiguousCase, match="shorter than D"):
        rm.Timeline(chosen, 3000, marks=(0, 1500))


def test_owed_zeros_past_the_lost_limit():
    # No finger at SF4, D of 256 chips: read N on sample 8 N + 518
    chosen = settings(sf_log=0, depth=256)
    held = 16 + 65535 + 17
    release = 8 * (held - 1) + 518 + 4
    count = release + 9000
    receiver = rm.Receiver(chosen, [], [], [rm.Hold(100, release - 100)], count)
    receiver.run({})
    assert receiver.sb_lost == 65535
    assert len(receiver.emitted) == len(receiver.reads)
    assert all(soft == (0, 0) for _, soft in receiver.emitted)


# ------------------------------------------------------------------------------
# TPC round cases
# ------------------------------------------------------------------------------
def test_tpc_join_case_leaves_the_joiner_out_of_slot_14():
    result = make_cases.build(make_cases.tpc_join(8), 8)
    leader, joiner = sorted(result.notes["outputs"], key=lambda output: output.epoch.finger)
    opened = next(time for time, slot, _ in leader.fields if slot == 14)
    assert joiner.running_start < opened
    assert joiner.first_slot == 15
    slot_fifteen = next(time for time, slot, _ in leader.fields if slot == 15)
    times = [time for time, *_ in result.tpc]
    assert times[14] == opened
    assert times[15] == slot_fifteen
    assert next(time for time, slot, _ in joiner.fields if slot == 15) < slot_fifteen


def test_tpc_format_case_opens_slot_4_while_slot_3_waits():
    result = make_cases.build(make_cases.tpc_format(8), 8)
    leader, lagger = sorted(result.notes["outputs"], key=lambda output: output.epoch.finger)
    leading_four = next(time for time, slot, _ in leader.fields if slot == 4)
    lagging_three = next(time for time, slot, _ in lagger.fields if slot == 3)
    assert leading_four < lagging_three
    assert [latest for _, _, _, latest, *_ in result.tpc][3:5] == [
        lagging_three, next(time for time, slot, _ in lagger.fields if slot == 4)]


def test_tpc_fill_case_counts_symbols_weighted_while_the_round_before_waits():
    # The first symbols of fingers 0 and 1 come before the slot before closes
    result = make_cases.build(make_cases.tpc_fill(8), 8)
    receiver = result.notes["receiver"]
    outputs = {output.epoch.finger: output for output in result.notes["outputs"]}
    closes = [time for time, *_ in result.tpc]
    for slot in range(1, len(closes)):
        early = [symbol for finger in (0, 1) for symbol in outputs[finger].symbols
                 if symbol[2] == slot and symbol[0] < closes[slot - 1]]
        assert len(early) == 2
        assert all(receiver.fields[(outputs[finger].epoch.number, slot)].counted for finger in range(3))
        _, down, _, _, sums, _ = result.tpc[slot]
        assert sums == {0: sum(receiver.fields[(outputs[f].epoch.number, slot)].total for f in range(3))}
        assert down == (sums[0] > 0)
    assert len(closes) == 8


def test_tpc_again_case_answers_slot_0_of_each_frame_once():
    result = make_cases.build(make_cases.tpc_again(8), 8)
    receiver = result.notes["receiver"]
    outputs = {output.epoch.number: output for output in result.notes["outputs"]}
    between = [output for output in outputs.values() if output.epoch.finger in (2, 3)]
    assert all((output.epoch.number, 0) in receiver.ignored for output in between)
    again = [output for output in outputs.values() if output.epoch.finger == 1][-1]
    assert again.first_slot == 15
    assert [latest for _, _, _, latest, *_ in result.tpc][:2] == [
        next(time for time, slot, _ in outputs[1].fields if slot == 0),
        next(time for time, slot, _ in again.fields if slot == 15)]


def test_tpc_return_case_answers_every_slot_of_frame_8():
    # The fingers leave after the slot 14 round of frame 0 and run again from
    # frame 8, which repeats the first symbol number of frame 0
    result = make_cases.build(make_cases.tpc_return(8), 8)
    receiver = result.notes["receiver"]
    assert receiver.frame_bases[0] == receiver.frame_bases[8] == 0
    outputs = sorted(result.notes["outputs"], key=lambda output: output.epoch.number)
    assert [output.first_slot for output in outputs] == [0, 0, 120, 120]
    slots = sorted({slot for output in outputs for _, slot, _ in output.fields})
    assert slots == list(range(15)) + list(range(120, 136))
    latest = {}
    for output in outputs:
        for time, slot, _ in output.fields:
            latest[slot] = max(latest.get(slot, 0), time)
    assert [command[3] for command in result.tpc] == [latest[slot] for slot in slots]
    assert [down for _, down, *_ in result.tpc] == [slot % 15 % 2 == 0 for slot in slots]
    assert not receiver.ignored


def test_cases_rebuild_exactly(tmp_path):
    if not (CASES / "partial").exists():
        pytest.skip("cases not generated")
    names = ["partial", "backpressure", "tpc", "core_reset", "restart", "jump", "lowered", "tpc_format",
             "tpc_fill", "jump_edge", "tpc_zero", "tpc_return", "stop_pair"]
    make_cases.main(["--out", str(tmp_path), "--only", *names])
    for name in names:
        for file_name in make_cases.CASE_FILES:
            assert (tmp_path / name / file_name).read_bytes() == (CASES / name / file_name).read_bytes()


def test_jump_edge_case_keeps_a_contribution_below_the_cleared_words(monkeypatch):
    # The word one below the first passed-over number holds a contribution
    # 511 symbols ahead, so a clear that starts one word early loses one pair
    result = make_cases.build(make_cases.jump_edge(8), 8)
    jump, = result.notes["receiver"].timeline.jumps
    assert jump.numbers == [702, 703]
    assert result.notes["receiver"].drop_count == 0

    clear = rm.Receiver.on_jump

    def clear_from_below(self, time, passed):
        clear(self, time, passed)
        self.words[:, (passed.numbers[0] - 1) % 512] = 0

    monkeypatch.setattr(rm.Receiver, "on_jump", clear_from_below)
    early = make_cases.build(make_cases.jump_edge(8), 8)
    changed = [number for number, (good, bad) in enumerate(zip(result.soft_bits, early.soft_bits))
               if good != bad]
    assert changed == [5307]
    assert early.soft_bits[5307] == (0, 0) != result.soft_bits[5307]


def test_tpc_zero_case_has_zero_set_sums_from_a_reliable_cell():
    # Slots 2 and 3 each leave a voting set at exactly zero, which says up
    result = make_cases.build(make_cases.tpc_zero(8), 8)
    for slot, (_, down, _, _, sums, reliable) in enumerate(result.tpc):
        assert reliable[0]
        assert (sums[4] == 0) == (slot in (2, 3))
        assert down == (sums[4] > 0)


def test_tpc_leave_case_keeps_a_set_without_fingers_out_of_the_vote():
    # Finger 0, alone in set 6, leaves after its slot 2 field end and before
    # finger 1 ends the round, so set 6 keeps its down sum and loses its vote
    result = make_cases.build(make_cases.tpc_leave(8), 8)
    receiver = result.notes["receiver"]
    leaver, other = sorted(result.notes["outputs"], key=lambda output: output.epoch.finger)
    leaver_end = next(time for time, slot, _ in leaver.fields if slot == 2)
    other_end = next(time for time, slot, _ in other.fields if slot == 2)
    assert leaver_end < leaver.stop < other_end
    record = receiver.fields[(leaver.epoch.number, 2)]
    assert record.counted and record.total > 0
    downs = [down for _, down, *_ in result.tpc]
    assert downs == [False, True, False, False]
    _, _, _, latest, sums, reliable = result.tpc[2]
    assert latest == other_end
    assert reliable[0] and set(sums) == {0} and sums[0] < 0
    _, _, _, _, sums, _ = result.tpc[1]
    assert sums[6] > 0 and reliable[0]


def test_tpc_pair_case_opens_two_neighbouring_slots_on_one_sample():
    # Finger 0 ends slot 14 of frame 0 and finger 1 slot 0 of frame 1 on one
    # sample, the first field end of each slot, so both rounds open together
    result = make_cases.build(make_cases.tpc_pair(8), 8)
    first, second = sorted(result.notes["outputs"], key=lambda output: output.epoch.finger)
    lagging = dict((slot, time) for time, slot, _ in first.fields)
    leading = dict((slot, time) for time, slot, _ in second.fields)
    assert min(leading) == 15
    assert lagging[14] == leading[15] == min(leading.values())
    closes = [latest for _, _, _, latest, *_ in result.tpc]
    assert closes[14:16] == [lagging[14], lagging[15]]
    assert len(result.tpc) == len(lagging)


def test_stop_pair_case_holds_one_sample_and_then_none():
    # The first pair holds one sample, in the second half of reference frame
    # 1, and the second none. Fingers of both chip phases run at each stop,
    # hand off nothing from it until their next frame start, and end the
    # fields in between as gaps, which send no command.
    result = make_cases.build(make_cases.stop_pair(8), 8)
    edges = [16 * event.index + event.argument for event in result.events if event.kind == rm.STOP_PAIR]
    first, second = [rm.stopped_sample(edge) for edge in edges]
    assert rm.taken_edge(first) < edges[0] + rm.PAIR_GAP
    assert rm.taken_edge(second) >= edges[1] + rm.PAIR_GAP + rm.PAIR_SPREAD
    assert first % rm.FRAME_HALF_CHIPS >= rm.FRAME_HALF_CHIPS // 2
    outputs = result.notes["outputs"]
    assert {output.epoch.config.offset % 2 for output in outputs} == {0, 1}
    latest = [command[3] for command in result.tpc]
    for stop in (first, second):
        restarts = []
        for output in outputs:
            config = output.epoch.config
            assert output.running_start < stop
            restart = config.offset + 512 * config.t_n
            while restart <= stop:
                restart += rm.FRAME_HALF_CHIPS
            restarts.append(restart)
            assert not [time for time, *_ in output.symbols if stop <= time < restart]
            assert all(gap == (stop <= time < restart) for time, _, gap in output.fields
                       if stop - 6000 <= time < restart + 6000)
            assert any(gap for time, _, gap in output.fields if stop <= time < restart)
        assert not [time for time in latest if stop <= time < min(restarts)]
    # A finger of the other phase would end a symbol on the sample after the first stop
    assert any((output.running_start + 62 - first - 1) % 64 == 0 for output in outputs)
    slots = sorted({slot for output in outputs for time, slot, gap in output.fields
                    if not gap and time <= latest[-1]})
    assert [down for _, down, *_ in result.tpc] == [slot % 15 % 3 != 0 for slot in slots]
