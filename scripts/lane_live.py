#!/usr/bin/env python3
"""Exhaustive model of one matched-filter lane's rows (rtl/pt_mf_bank.sv, g_lane and the rows sum).

For every held sample (11 bits) and every weight (8 bits) the lane's rows, with their carries and the
sign constant, must give the product of the sample and the weight modulo 2^20. The script also
evaluates the rows with the lane's 'live' term forced to 1, which is how a mutant that sticks one bit
of the weight's reduction OR at 1 behaves, and reports whether any input tells the two apart.

--break takes the constant's correction out, to see the check fail on a wrong model.
"""
import argparse
import sys


def lane_rows(held, weight, force_live=False):
    """Sum of the six rows and their carries of one lane, as the RTL forms it for a single lane.

    held: the 11-bit held form of the sample (sign, then the low ten bits inverted where negative).
    weight: the 8-bit two's-complement coefficient.
    The sign constant covers both lanes in the RTL; the caller adds half of it to each lane.
    """
    sign = (held >> 10) & 1
    bits = ((held & 0x3FF) << 1) | sign  # {2'b00, sample[9:0], sign}
    live = 1 if force_live else (1 if weight & 0xFF else 0)
    w8 = weight & 0xFF
    w10 = (w8 | (0x300 if w8 & 0x80 else 0)) & 0x3FF  # 10'(weight), sign extended
    w2 = (((w8 >> 7) & 1) << 9 | (w8 << 1)) & 0x3FF  # {weight[7], weight, 1'b0}
    total = 0
    for d in range(6):
        b0 = (bits >> (2 * d)) & 1
        b1 = (bits >> (2 * d + 1)) & 1
        b2 = (bits >> (2 * d + 2)) & 1
        one = b1 ^ b0
        two = (b2 & (1 - b1) & (1 - b0)) | ((1 - b2) & b1 & b0)
        below = (b1 | b0) if sign else (1 - (b1 & b0))
        negated = (b2 ^ sign) & below & live
        multiple = w10 if one else (w2 if two else 0)
        row = multiple ^ (((1 - negated) << 9) | (0x1FF if negated else 0))
        total += (row << (2 * d)) + (negated << (2 * d))
    return total


def sample_value(held):
    sign = (held >> 10) & 1
    low = held & 0x3FF
    return (low ^ 0x3FF) - 1024 if sign else low


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--break", dest="broken", action="store_true", help="drop the sign constant")
    args = parser.parse_args()
    constant = 0 if args.broken else 0xAAC00
    wrong = 0
    differ = 0
    checked = 0
    for held in range(1 << 11):
        value = sample_value(held)
        for weight in range(256):
            w = weight - 256 if weight & 0x80 else weight
            # each lane takes half of the constant that the RTL adds once for both lanes, so the
            # lane sums add up whatever the other lane holds
            rows = (lane_rows(held, weight) + constant // 2) & 0xFFFFF
            forced = (lane_rows(held, weight, force_live=True) + constant // 2) & 0xFFFFF
            expected = (value * w) & 0xFFFFF
            checked += 1
            if rows != expected:
                wrong += 1
                if wrong <= 3:
                    print(f"wrong: held {held:03x} weight {weight:02x}: rows {rows:05x}, product {expected:05x}")
            if rows != forced:
                differ += 1
                if differ <= 3:
                    print(f"live forced to 1 differs: held {held:03x} weight {weight:02x}: {rows:05x} against {forced:05x}")
    print(f"{checked} sample and weight pairs: {wrong} rows sums differ from the product, "
          f"{differ} differ with live forced to 1")
    if wrong:
        print("LANE FAIL")
        return 1
    print("LANE PASS" + (": forcing live to 1 changes no sum" if not differ else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
