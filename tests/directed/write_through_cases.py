#!/usr/bin/env python3
"""Write the records and expected results of the write-through test from the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gen_cases import CASE_DIRECTORY, Case, group  # noqa: E402

# Each sequence is a total seeded long before, then A and B on one group and a
# flush of it. Sequences with a filler put one more accumulate, for another
# group of the same lane, between A and B. The order of the list is the order
# of the testbench's schedule.
SEQUENCES = (
    ("123456.789", "5000.5", "0.75", False),
    ("123456.789", "5007.5", "0.75", False),
    ("123456.789", "5014.5", "0.75", False),
    ("123456.789", "5021.5", "0.75", False),
    ("98.1", "7E3", "41.25", False),
    ("98.1", "8E3", "41.25", False),
    ("98.1", "9E3", "41.25", False),
    ("98.1", "10E3", "41.25", False),
    ("3.5", "250.5", "-42.125", False),
    ("77", "-9876.5", "-0.03", False),
    ("1E6", "333.333", "0.667", True),
    ("5", "12.5", "1000", False),
)

FILLER_VALUE = "1.5"


def write_through_gaps():
    case = Case("write_through_gaps")
    for index, (seed, first, second, filler) in enumerate(SEQUENCES):
        lane = index % 3
        target = group(lane, 20 + index)
        case.accumulate(target, seed)
        case.accumulate(target, first)
        if filler:
            case.accumulate(group(lane, 100 + index), FILLER_VALUE)
        case.accumulate(target, second)
        case.flush(target)
    return case


def main():
    records, results = write_through_gaps().write(CASE_DIRECTORY)
    print(f"write_through_gaps: {records} records, {results} results")


if __name__ == "__main__":
    main()
