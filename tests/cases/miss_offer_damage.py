#!/usr/bin/env python3
"""Bank miss offers with one fault, for the bench's bank miss port check."""

import argparse
import pathlib
import shutil
import sys

QUEUE = "tl1_bank_queue.sv"

HELD_LOAD = "assign held_load = offer_valid && !offer_marked;"
OFFER_DATA = "assign offer_data = select_next ? next_data : held_data;"
AGE_LOAD = "first_older <= 1'b0;"
NEXT_LOAD = "next_data <= pick_data;"
AGE_READ = "assign earlier[HUM_DEPTH*i+j] = !first_older;"

# Each fault keeps the top's ports legal, so that the bank's own miss port shows it, or
# only the order of line reads and the texture ID of a line read at the top.
FAULTS = {
    # a marked offer is kept on the port, so it can transfer after its line is installed
    "keep": (HELD_LOAD, "assign held_load = offer_valid;"),
    # an offer whose pair ID is odd is also withdrawn while it waits, with no fill of its line
    "withdraw": (HELD_LOAD, "assign held_load = offer_valid && !offer_marked && !offer_data[BANK_REQ_PAIR_LSB];"),
    # the pick prefers the lower entry number instead of the earlier arrival
    "order": (AGE_LOAD, "first_older <= 1'b1;"),
    # entry 4 counts as older than entry 6 after either is allocated
    "age_pair": (AGE_LOAD, "first_older <= (i == 4 && j == 6);"),
    # entry 10 always counts as older than entry 3, so the two block each other when 3 is older
    "age_stuck": (AGE_READ, "assign earlier[HUM_DEPTH*i+j] = (i == 3 && j == 10) ? 1'b1 : !first_older;"),
    # bit 15 (texture ID bit 3) of the held offer is cleared in its second cycle (top survivor 26)
    "held_bit": (OFFER_DATA, "assign offer_data = select_next ? next_data : {held_data[BANK_REQ_W-1:16], 1'b0, held_data[14:0]};"),
    # every new offer has bit 0 of its texel offsets cleared from its first cycle
    "word": (NEXT_LOAD, "next_data <= pick_data & ~(BANK_REQ_W'(1) << BANK_REQ_OFFS_LSB);"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("out", help="folder for the damaged copy of rtl/")
    parser.add_argument("--rtl", default="rtl", help="the RTL to copy")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    target = pathlib.Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # change the one line, and fail if the RTL no longer has it
    original, damaged = FAULTS[args.fault]
    queue = target / QUEUE
    text = queue.read_text()
    if text.count(original) != 1:
        print(f"miss-offer damage: {QUEUE} does not hold the line to change", file=sys.stderr)
        return 1
    queue.write_text(text.replace(original, damaged))
    print(f"miss-offer damage: {args.fault} written to {queue}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
