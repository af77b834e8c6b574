#!/usr/bin/env python3
"""Bank miss offers with one fault, for the bench's bank miss port check."""

import argparse
import pathlib
import shutil
import sys

QUEUE = "tl1_bank_queue.sv"
ORIGINAL = "assign miss_drop = miss_valid && !miss_ready && offer_marked;"

# each fault keeps the top's ports legal, so that only the bank's own miss port shows it
FAULTS = {
    # a marked offer that waits is replaced at once, with miss_valid still high
    "replace": "assign miss_drop = !(miss_valid && !miss_ready) && offer_marked;",
    # an offer whose pair ID is odd is also withdrawn while it waits, with no fill of its line
    "withdraw": "assign miss_drop = miss_valid && !miss_ready && (offer_marked || miss_data[BANK_REQ_PAIR_LSB]);",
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
    queue = target / QUEUE
    text = queue.read_text()
    if text.count(ORIGINAL) != 1:
        print(f"miss-offer damage: {QUEUE} does not hold the line to change", file=sys.stderr)
        return 1
    queue.write_text(text.replace(ORIGINAL, FAULTS[args.fault]))
    print(f"miss-offer damage: {args.fault} written to {queue}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
