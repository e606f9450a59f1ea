#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gold_masks.py  Gold code masks for the Q scrambling sequence
# ------------------------------------------------------------------------------
"""Print the x and y register masks that give the Q scrambling chip.

The downlink Gold code of 3GPP TS 25.213, section 5.2.2, takes its Q chip from
the x and y sequences 131,072 chips later. Both sequences are linear in the
18-bit register state, so that later chip is the parity of the state ANDed
with a fixed mask. Bit k of a register is the sequence element k chips ahead.
The finger RTL carries the two masks printed here as constants.
"""

OFFSET = 131072
WIDTH = 18


def mask_after(taps, steps):
    """Mask of the element `steps` chips ahead, for the recursion with `taps`."""
    # Element i of the sequence as a bit mask over the initial register state
    sequence = [1 << bit for bit in range(WIDTH)]
    for index in range(steps + 1 - WIDTH):
        term = 0
        for tap in taps:
            term ^= sequence[index + tap]
        sequence.append(term)
    return sequence[steps]


def main():
    # x(i+18) = x(i+7) + x(i), y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)
    x_mask = mask_after((0, 7), OFFSET)
    y_mask = mask_after((0, 5, 7, 10), OFFSET)
    print(f"localparam logic [17:0] GOLD_MASK_X = 18'h{x_mask:05x};")
    print(f"localparam logic [17:0] GOLD_MASK_Y = 18'h{y_mask:05x};")


if __name__ == "__main__":
    main()
