# ------------------------------------------------------------------------------
# signal.py  Downlink cells, multipath channel and antenna samples
# ------------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from model.arith import rnd, sat
from model.codes import FRAME_CHIPS, gold_chips, ovsf_chips, x_seed

SLOT_CHIPS      = 2560
SLOTS_PER_FRAME = 15
GAIN_SHIFT      = 8
NOISE_SPREAD    = 37837


# ------------------------------------------------------------------------------
# Descriptions
# ------------------------------------------------------------------------------
@dataclass(frozen=True)
class Path:
    delay: int
    gain: complex


@dataclass(frozen=True)
class Cell:
    code_number: int
    frame_start: int
    t_n: int
    ovsf: int
    rls: int
    cpich: int
    dpch: int
    paths: tuple

    @property
    def seed(self):
        return x_seed(self.code_number)

    def offset(self, path):
        return self.frame_start + self.paths[path].delay


@dataclass
class Downlink:
    spreading_factor: int
    tpc_first: int
    tpc_length: int
    data_seed: int
    sf_half: bool = False
    gap_mask: int = 0
    tpc_bits: dict = field(default_factory=dict)
    field_changes: tuple = ()

    @property
    def sf_effective(self):
        return self.spreading_factor // 2 if self.sf_half else self.spreading_factor

    def tpc_symbols(self, slot=0):
        first, length = self.tpc_first, self.tpc_length
        for start, new_first, new_length in self.field_changes:
            if slot >= start:
                first, length = new_first, new_length
        scale = 2 if self.sf_half else 1
        return range(scale * first, scale * (first + length))


# ------------------------------------------------------------------------------
# Seeded integers
# ------------------------------------------------------------------------------
def raw_words(seed, count):
    return np.random.PCG64(seed).random_raw(count).astype(np.uint64)


def qpsk(seed, count):
    words = raw_words(seed, count)
    bit_i = (words >> np.uint64(7)) & np.uint64(1)
    bit_q = (words >> np.uint64(29)) & np.uint64(1)
    return 1 - 2 * bit_i.astype(np.int64), 1 - 2 * bit_q.astype(np.int64)


def noise(seed, count, sigma):
    # Sum of four 16-bit uniforms in integers, so that every platform gives the
    # same samples. NOISE_SPREAD is the standard deviation of that sum.
    words = raw_words(seed, count)
    total = np.zeros(count, dtype=np.int64)
    for shift in (0, 16, 32, 48):
        total += ((words >> np.uint64(shift)) & np.uint64(0xFFFF)).astype(np.int64)
    total -= 2 * 65535
    return (total * sigma) // NOISE_SPREAD


# ------------------------------------------------------------------------------
# Transmitted chips
# ------------------------------------------------------------------------------
def frame_symbols(link, cell, count):
    symbol_i, symbol_q = qpsk(link.data_seed, count)
    per_slot = SLOT_CHIPS // link.sf_effective
    bits = link.tpc_bits.get(cell.rls, ())
    for slot, bit in enumerate(bits):
        for index in link.tpc_symbols(slot):
            number = slot * per_slot + index
            if number < count:
                symbol_i[number] = 1 - 2 * bit
                symbol_q[number] = 1 - 2 * bit
    return symbol_i, symbol_q


def cell_chips(cell, link, chips):
    a_all, b_all = gold_chips(cell.seed)
    scrambling = chips % FRAME_CHIPS
    a = a_all[scrambling]
    b = b_all[scrambling]

    # DPCH frame 0 from chip 256 T_n, the previous frame before it
    dpch_chip = chips - 256 * cell.t_n
    current = dpch_chip >= 0
    sf_full = link.spreading_factor
    sf_now = link.sf_effective
    code_now = cell.ovsf >> 1 if link.sf_half else cell.ovsf
    number = np.where(current, dpch_chip // sf_now, dpch_chip // sf_full)
    position = np.where(current, dpch_chip % sf_now, dpch_chip % sf_full)
    spread = np.where(current, ovsf_chips(sf_now, code_now)[position % sf_now],
                      ovsf_chips(sf_full, cell.ovsf)[position % sf_full])

    now_i, now_q = frame_symbols(link, cell, max(int(number.max()) + 1, 1))
    old_i, old_q = qpsk(link.data_seed + 1, max(int(-number.min()), 1))
    symbol_i = np.where(current, now_i[np.maximum(number, 0)], old_i[np.maximum(-number - 1, 0)])
    symbol_q = np.where(current, now_q[np.maximum(number, 0)], old_q[np.maximum(-number - 1, 0)])

    slot = np.maximum(dpch_chip, 0) // SLOT_CHIPS
    in_gap = current & (((link.gap_mask >> np.minimum(slot, SLOTS_PER_FRAME - 1)) & 1) == 1)
    amplitude = np.where(in_gap, 0, cell.dpch) * spread

    # (s_i + j s_q)(a + j b) for DPCH, (1 + j)(a + j b) for CPICH
    chip_i = amplitude * (symbol_i * a - symbol_q * b) + cell.cpich * (a - b)
    chip_q = amplitude * (symbol_i * b + symbol_q * a) + cell.cpich * (a + b)
    return chip_i, chip_q


# ------------------------------------------------------------------------------
# Antenna samples
# ------------------------------------------------------------------------------
def antenna_samples(cells, link, count, sigma, seed):
    half_chip = np.arange(count, dtype=np.int64)
    total_i = noise(seed, count, sigma)
    total_q = noise(seed + 1, count, sigma)
    for cell in cells:
        for index, path in enumerate(cell.paths):
            chips = (half_chip - cell.offset(index)) // 2
            chip_i, chip_q = cell_chips(cell, link, chips)
            gain_i = int(round(path.gain.real * (1 << GAIN_SHIFT)))
            gain_q = int(round(path.gain.imag * (1 << GAIN_SHIFT)))
            total_i += gain_i * chip_i - gain_q * chip_q
            total_q += gain_i * chip_q + gain_q * chip_i
    # Symmetric saturation keeps -128 out of the antenna model. Cases that
    # need the code set it over whole symbols afterwards.
    return sat(rnd(total_i, GAIN_SHIFT), 8), sat(rnd(total_q, GAIN_SHIFT), 8)
