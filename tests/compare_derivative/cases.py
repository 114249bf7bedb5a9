#!/usr/bin/env python3
"""Checks that a bench run gives both products the same stimulus and sets, and names what in its sets is
release 2.0's reset value, which release 2.0's bench leaves unwritten."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Case words that set the stimulus and the bench's flow (tests/cases/README.rst); the magic word, the
# watchdog and the counts of expected words are each product's own
SAME_WORDS = (1, 2, 16, 17, 18, 19, 24)
RECORD_BASE = 32
RECORD_SIZE = 32
R_SHOT_PERIOD = 2
R_N_BINS = 16
SHOT_PERIOD_RESET = 2064
N_BINS_RESET = 2048

# Runs whose frames are timed in ring_clk cycles from a launch after a release of rst_n. The derivative
# launches 512 clocks (102.4 ring_clk periods at the bench's clocks) later, so the same frame reaches its
# core at another clock of the shot, and STATUS reads made while rst_n is held fall outside the prediction.
RING_TIMED = {"commit_paths"}

# Runs that keep every register but the top's CONTROL at its reset value, which is each product's own, so
# the two products' sets differ. *DAS demodulator core specification*, section Products, leaves a run on the
# reset set to the model of its own product.
OWN_RESET_SET = {"power_up"}


def case_words(folder, name):
    path = folder / name / "case.hex"
    if not path.is_file():
        sys.exit(f"no case {path}")
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def stimulus(folder, name, words):
    own = words[17] != 0
    path = folder / name / "stimulus.hex" if own else folder / "stimulus.hex"
    return path.read_text().splitlines()[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="bench run")
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="folder that holds tests/cases and tests/cases_4k")
    args = parser.parse_args()
    folders = {"release": args.root / "tests" / "cases", "derivative": args.root / "tests" / "cases_4k"}
    if args.name in OWN_RESET_SET:
        print(f"{args.name} runs each product's own reset set")
        return 2

    words = {product: case_words(folder, args.name) for product, folder in folders.items()}
    records = words["release"][2]
    end = RECORD_BASE + RECORD_SIZE * records
    for index in SAME_WORDS + tuple(range(RECORD_BASE, end)):
        if words["release"][index] != words["derivative"][index]:
            sys.exit(f"{args.name}: case word {index} is {words['release'][index]:#x} for release 2.0 and "
                     f"{words['derivative'][index]:#x} for the derivative")
    if stimulus(folders["release"], args.name, words["release"]) != \
            stimulus(folders["derivative"], args.name, words["derivative"]):
        sys.exit(f"{args.name}: the products' stimulus files differ")

    # Release 2.0's bench writes only what differs from its image of the registers, which starts at the
    # reset values, so a set that holds one leaves the derivative on its own reset value or, with the
    # derivative's image, costs the derivative a write that release 2.0 has not
    reset = []
    for record in range(records):
        base = RECORD_BASE + RECORD_SIZE * record
        if words["release"][base + R_SHOT_PERIOD] == SHOT_PERIOD_RESET:
            reset.append(f"record {record} SHOT_PERIOD {SHOT_PERIOD_RESET}")
        for band in range(4):
            if words["release"][base + R_N_BINS + band] == N_BINS_RESET:
                reset.append(f"record {record} band {band} N_BINS {N_BINS_RESET}")
    if reset:
        print(f"{args.name} relies on the reset set ({', '.join(reset[:2])}"
              f"{', ...' if len(reset) > 2 else ''})")
        return 2
    if args.name in RING_TIMED:
        print(f"{args.name} times its frames in ring_clk cycles from launches after releases of rst_n")
        return 2
    print(f"{args.name}: the same stimulus and sets for both products")
    return 0


if __name__ == "__main__":
    sys.exit(main())
