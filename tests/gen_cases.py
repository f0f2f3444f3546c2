#!/usr/bin/env python3
"""Write the directed and random record cases of tests/cases/ from the reference model."""

import argparse
import random
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import pukeko_model as model  # noqa: E402

CASE_DIRECTORY = Path(__file__).resolve().parent / "cases"
RECORD_LIMIT = 12000

ONE_THIRD = "0." + "3" * 34
LARGEST = "9" * 34
LARGEST_AT_TOP = LARGEST + "E6111"
NON_CANONICAL_NINES = (0x1FF, 0x2FF, 0x3FF)


def value_bits(text):
    """Decimal128 of a decimal string, with 'NaN', 'sNaN' and 'Inf' as usual."""
    number = Decimal(text)
    sign = int(number.is_signed())
    if number.is_infinite():
        return model.encode_infinity(sign)
    _, digits, exponent = number.as_tuple()
    coefficient = int("".join(str(digit) for digit in digits) or "0")
    if number.is_nan():
        payload = model.encode_finite(0, coefficient, 0)
        return sign << 127 | model.QUIET_NAN | int(number.is_snan()) << 121 | payload
    return model.encode_finite(sign, coefficient, exponent + model.EXPONENT_BIAS)


def group(lane, entry):
    return lane * model.GROUPS_PER_LANE + entry


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []

    def accumulate(self, group_index, *values):
        for value in values:
            bits = value if isinstance(value, int) else value_bits(value)
            self.records.append(model.pack_record(bits, group_index, model.OP_ACCUMULATE))

    def flush(self, *groups):
        for group_index in groups:
            self.records.append(model.pack_record(0, group_index, model.OP_FLUSH))

    def clear(self, *groups):
        for group_index in groups:
            self.records.append(model.pack_record(0, group_index, model.OP_CLEAR))

    def configure(self, mode, group_index=0):
        self.records.append(model.pack_record(mode, group_index, model.OP_CONFIGURE))

    def write(self, directory):
        if len(self.records) > RECORD_LIMIT:
            raise ValueError(f"{self.name}: {len(self.records)} records")
        results = model.Engine().run(self.records)
        for suffix, lines in ((".rec", self.records), (".exp", results)):
            text = "".join(f"{line:036x}\n" for line in lines)
            (directory / (self.name + suffix)).write_text(text)
        return len(self.records), len(results)


# R1: small totals

def r1_small_totals():
    case = Case("r1_small_totals")
    hot = group(0, 5)
    case.accumulate(hot, *["1"] * 5000)
    case.flush(hot)
    case.accumulate(hot, *["123.45"] * 4000)
    case.flush(hot)
    return case


def r1_small_totals_spread():
    case = Case("r1_small_totals_spread")
    groups = [group(0, 5), group(1, 5), group(2, 5), group(0, 6), group(1, 70), group(2, 127)]
    values = ["1"] * 5000 + ["123.45"] * 4000
    for index, value in enumerate(values):
        case.accumulate(groups[index % len(groups)], value)
        if index == 4999:
            case.flush(*groups)
    case.flush(*groups)
    return case


# R2: growth of the total

def r2_growth():
    case = Case("r2_growth")

    third = group(0, 1)
    case.accumulate(third, ONE_THIRD, "100000")
    case.flush(third)
    case.accumulate(third, "-100000")
    case.flush(third)

    negative_third = group(1, 1)
    case.accumulate(negative_third, "-" + ONE_THIRD, "100000")
    case.flush(negative_third)
    case.accumulate(negative_third, "1E5")
    case.flush(negative_third)

    twelve = group(2, 2)
    case.accumulate(twelve, "0E-34")
    for count in range(1, 8001):
        case.accumulate(twelve, "12.50")
        if count in (1, 7, 8, 79, 80, 81, 799, 800, 801, 4000):
            case.flush(twelve)
    case.flush(twelve)

    near_top = group(0, 3)
    for value in ["9" * 34 + "E4", "1", LARGEST + "E4", LARGEST + "E4", "1", LARGEST + "E4",
                  "-" + LARGEST + "E4", "-" + LARGEST + "E4", "-" + LARGEST + "E4"]:
        case.accumulate(near_top, value)
        case.flush(near_top)

    near_bottom = group(1, 3)
    for value in ["-" + LARGEST + "E4", "-1", "-" + LARGEST + "E4", "-" + LARGEST + "E4", "-1",
                  "-" + LARGEST + "E4", LARGEST + "E4", LARGEST + "E4", LARGEST + "E4"]:
        case.accumulate(near_bottom, value)
        case.flush(near_bottom)

    seesaw = group(2, 3)
    for value in [LARGEST + "E5", LARGEST + "E5", "-" + LARGEST + "E5", "-" + LARGEST + "E5",
                  "-" + LARGEST + "E5", "-" + LARGEST + "E5", LARGEST + "E5", "1E-3", LARGEST + "E5"]:
        case.accumulate(seesaw, value)
        case.flush(seesaw)

    top = group(0, 4)
    for value in ["1E6111", "1E-6176", LARGEST_AT_TOP, "-1E6111", "-" + LARGEST_AT_TOP, "1E6111"]:
        case.accumulate(top, value)
        case.flush(top)

    bottom = group(1, 4)
    for value in ["1E-6176", "1E-6176", LARGEST + "E-6176", "-2E-6176", "0E-6176", "-" + LARGEST + "E-6176"]:
        case.accumulate(bottom, value)
        case.flush(bottom)

    largest = group(2, 4)
    case.accumulate(largest, LARGEST_AT_TOP)
    case.flush(largest)
    case.accumulate(largest, "1E6107")
    case.flush(largest)
    case.accumulate(largest, LARGEST_AT_TOP)
    case.flush(largest)
    return case


# R5: a burst of flushes

def r5_burst_values():
    case = Case("r5_burst_values")
    rng = random.Random(5)
    for group_index in range(384):
        digits = rng.randint(1, 34)
        coefficient = rng.randrange(10**(digits - 1), 10**digits)
        exponent = rng.randint(-40, 20)
        sign = "-" if rng.random() < 0.4 else ""
        case.accumulate(group_index, f"{sign}{coefficient}E{exponent}")
    case.flush(*range(384))
    return case


# Review cases

def review_carry_nines():
    case = Case("review_carry_nines")
    for group_index, count in ((group(0, 10), 35), (group(0, 11), 38)):
        case.accumulate(group_index, "5", "-5")
        case.accumulate(group_index, *["1"] * count)
        case.accumulate(group_index, "0.000001")
        case.flush(group_index)

    pair = (group(1, 10), group(1, 11))
    for group_index in pair:
        case.accumulate(group_index, "5")
    for group_index in pair:
        case.accumulate(group_index, "-5")
    for _ in range(35):
        for group_index in pair:
            case.accumulate(group_index, "1")
    case.accumulate(pair[0], "0.000001")
    case.accumulate(pair[1], "1", "1", "1", "0.000001")
    case.flush(*pair)

    case.configure(model.MODE_TOWARD_ZERO)
    large = group(2, 10)
    case.accumulate(large, "5", "-5", "1E53")
    case.flush(large)
    negative_large = group(2, 11)
    case.accumulate(negative_large, "5", "-5", "-1E53")
    case.flush(negative_large)
    return case


def review_small_operand():
    case = Case("review_small_operand")
    positive, negative = group(0, 20), group(1, 20)
    case.accumulate(positive, "1234567890123456789012345678901234E0", "1E-10")
    case.accumulate(negative, "-1234567890123456789012345678901234E0", "-1E-10")
    for mode in range(5):
        case.configure(mode)
        case.flush(positive, negative)
    return case


def review_round_sticky():
    case = Case("review_round_sticky")
    one_e33 = "1" + "0" * 33
    one_e33_odd = "1" + "0" * 32 + "1"
    cases = [
        (one_e33, "0.5000000001"),
        (one_e33, "0.4999999999"),
        (one_e33, "0.5"),
        (one_e33_odd, "0.5"),
        (one_e33, "0.50000"),
        ("-" + one_e33, "-0.5000000001"),
        ("-" + one_e33, "-0.4999999999"),
        ("-" + one_e33, "-0.5"),
        ("-" + one_e33_odd, "-0.5"),
        (one_e33, "-0.5000000001"),
        ("-" + one_e33, "0.4999999999"),
        ("1234567890123456789012345678901234", "1E-10", "-1234567890123456789012345678901234"),
        ("-1234567890123456789012345678901234", "-1E-10", "1234567890123456789012345678901234"),
        ("1" + "0" * 33 + "E1", "5", "1E-7"),
        ("1" + "0" * 33 + "E1", "5"),
    ]
    groups = []
    for index, values in enumerate(cases):
        group_index = group(index % 3, 30 + index)
        groups.append(group_index)
        case.accumulate(group_index, *values)
    for mode in range(5):
        case.configure(mode)
        case.flush(*groups)
    return case


# Specials and signed zeros

def non_canonical(text):
    """The value with every canonical 999 declet replaced by one of its non-canonical codes."""
    bits = value_bits(text)
    for index in range(11):
        if bits >> (10 * index) & 0x3FF == model.encode_declet(999):
            code = NON_CANONICAL_NINES[index % 3]
            bits = bits & ~(0x3FF << (10 * index)) | code << (10 * index)
    return bits


def non_canonical_codes(declets):
    bits = value_bits("0")
    for index, code in enumerate(declets):
        bits |= code << (10 * index)
    return bits


def specials():
    case = Case("specials")

    entries = iter(range(40, 128))

    def fresh():
        entry = next(entries)
        return group(entry % 3, entry)

    checks = [
        ["NaN"], ["sNaN"], ["-NaN"], ["NaN123"], ["-sNaN999"], ["Inf"], ["-Inf"],
        ["Inf", "-Inf"], ["Inf", "5", "Inf"], ["-Inf", "1E6111"], ["NaN", "Inf"], ["1", "sNaN", "2"],
        ["-0"], ["-0", "-0"], ["-0E-3", "-0E5"], ["0E-3", "-0E5"], ["0E6111"], ["-0E-6176"],
        ["5", "-5"], ["-1.25", "1.250"], ["-0", "5", "-5"], ["-0", "-0.000"],
    ]
    check_groups = []
    for values in checks:
        group_index = fresh()
        check_groups.append(group_index)
        case.accumulate(group_index, *values)

    noisy_infinity = fresh()
    check_groups.append(noisy_infinity)
    case.accumulate(noisy_infinity, model.encode_infinity(1) | 0x123456789)

    noisy_nan = fresh()
    check_groups.append(noisy_nan)
    case.accumulate(noisy_nan, 1 << 127 | model.QUIET_NAN | 0x3FF << 60 | 1)

    for text in [LARGEST, LARGEST + "E-20", "-" + LARGEST + "E100", "999", "999999E6111"]:
        group_index = fresh()
        check_groups.append(group_index)
        case.accumulate(group_index, non_canonical(text))

    every_code = fresh()
    check_groups.append(every_code)
    codes = [0x16E, 0x26E, 0x36E, 0x16F, 0x26F, 0x36F, 0x17E, 0x27E, 0x37E, 0x17F, 0x27F, 0x37F,
             0x1EE, 0x2EE, 0x3EE, 0x1EF, 0x2EF, 0x3EF, 0x1FE, 0x2FE, 0x3FE, 0x1FF, 0x2FF, 0x3FF]
    for start in range(0, 24, 11):
        case.accumulate(every_code, non_canonical_codes(codes[start:start + 11]))

    empty = fresh()
    check_groups.append(empty)

    recovered = fresh()
    check_groups.append(recovered)
    case.accumulate(recovered, "NaN")
    case.clear(recovered)
    case.accumulate(recovered, "7")

    cleared = fresh()
    check_groups.append(cleared)
    case.accumulate(cleared, "-3")
    case.clear(cleared)

    case.flush(*check_groups)

    zeros = group(2, 0)
    for mode in range(5):
        case.configure(mode)
        for values in (["0", "-0"], ["-0", "0"], ["-0", "-0"], ["0", "0"], ["7.5", "-7.5"], ["-7.5", "7.50"]):
            case.clear(zeros)
            case.accumulate(zeros, *values)
            case.flush(zeros)
        case.flush(empty, cleared)
    return case


# Rounding modes, overflow and the exponent range

def rounding_modes():
    case = Case("rounding_modes")
    one_e33 = "1" + "0" * 33
    totals = [
        [one_e33, "0.5"],
        ["1" + "0" * 32 + "1", "0.5"],
        [one_e33, "0.49999"],
        [one_e33, "0.50001"],
        ["-" + one_e33, "-0.5"],
        ["-1" + "0" * 32 + "1", "-0.5"],
        ["-" + one_e33, "-0.49999"],
        ["-" + one_e33, "-0.50001"],
        ["-5"],
        ["5"],
        ["-12.345"],
        [LARGEST, "0.5"],
        [LARGEST, "0.4"],
        ["-" + LARGEST, "-0.5"],
        [LARGEST, "1E-20"],
        ["-" + LARGEST, "-1E-20"],
        [LARGEST_AT_TOP, LARGEST_AT_TOP],
        ["-" + LARGEST_AT_TOP, "-" + LARGEST_AT_TOP],
        [LARGEST_AT_TOP, "1E-6176"],
        ["-" + LARGEST_AT_TOP, "-1E-6176"],
        [LARGEST_AT_TOP, "5E6110"],
        [LARGEST_AT_TOP, "4E6110"],
        ["1" + "0" * 33 + "E6111", "1" + "0" * 33 + "E6111"],
        ["5E6111"],
        ["0E6111", "-0E6111"],
        [LARGEST + "E6110", "1E6107", "1E6107"],
    ]
    groups = []
    for index, values in enumerate(totals):
        group_index = group(index % 3, 60 + index)
        groups.append(group_index)
        case.accumulate(group_index, *values)

    for mode in range(5):
        case.configure(mode)
        case.flush(*groups)

    for ignored in (5, 6, 7):
        case.configure(model.MODE_TOWARD_NEGATIVE)
        case.configure(ignored)
        case.flush(groups[0], groups[4])
    case.configure(model.MODE_TIES_AWAY, group_index=0)
    case.configure(model.MODE_TOWARD_POSITIVE, group_index=0)
    case.flush(groups[0], groups[4])
    return case


# Out-of-range groups

def errors():
    case = Case("errors")
    valid = group(1, 99)
    case.accumulate(valid, "1" + "0" * 33, "0.5")
    for index, group_index in enumerate(range(384, 512)):
        opcodes = [model.OP_ACCUMULATE, model.OP_FLUSH, model.OP_CLEAR]
        for opcode in opcodes[index % 3:] + opcodes[:index % 3]:
            case.records.append(model.pack_record(value_bits("12.5"), group_index, opcode))
        if index % 16 == 0:
            case.flush(valid)
        if index == 40:
            case.configure(model.MODE_TOWARD_POSITIVE, group_index=400)
        if index == 80:
            case.configure(7, group_index=511)
    case.flush(valid)

    spare_bits = 0b11111 << 139
    case.records.append(spare_bits | model.pack_record(value_bits("2"), valid, model.OP_ACCUMULATE))
    case.records.append(spare_bits | model.pack_record(0, valid, model.OP_FLUSH))
    case.records.append(spare_bits | model.pack_record(0, 450, model.OP_FLUSH))
    case.records.append(spare_bits | model.pack_record(model.MODE_TIES_EVEN, 450, model.OP_CONFIGURE))
    case.flush(valid)
    return case


# Random traffic

class GroupProfile:
    """Value ranges of one group in a random case."""

    def __init__(self, rng):
        self.digits = rng.choice([3, 8, 16, 34, 34])
        self.spread = rng.choice([0, 2, 6, 6, 40])
        if rng.random() < 0.1:
            self.center = rng.choice([40, model.EXPONENT_MAX - 40])
        else:
            self.center = model.EXPONENT_BIAS + rng.randint(-20, 10)


def random_coefficient(rng, most_digits):
    digits = rng.randint(1, most_digits)
    style = rng.random()
    if style < 0.15:
        text = "".join(rng.choice("89") for _ in range(digits))
    elif style < 0.25:
        text = str(rng.randint(1, 9)) + "0" * (digits - 1)
    else:
        text = str(rng.randrange(10**(digits - 1), 10**digits))
    return int(text)


def random_value(rng, profile):
    choice = rng.random()
    sign = rng.getrandbits(1)
    if choice < 0.002:
        return rng.choice([model.QUIET_NAN, model.encode_infinity(0), model.encode_infinity(1)])

    exponent = profile.center + rng.randint(-profile.spread, profile.spread)
    outlier = rng.random()
    if outlier < 0.02:
        exponent = rng.randint(0, model.EXPONENT_MAX)
    elif outlier < 0.03:
        exponent = rng.choice([0, model.EXPONENT_MAX])
    exponent = min(max(exponent, 0), model.EXPONENT_MAX)

    coefficient = 0 if choice < 0.03 else random_coefficient(rng, profile.digits)
    bits = model.encode_finite(sign, coefficient, exponent)
    if rng.random() < 0.1:
        for index in range(11):
            if bits >> (10 * index) & 0b1101110 == 0b1101110:
                bits |= rng.randint(1, 3) << (10 * index + 8)
    return bits


def mixed_random(name, seed, count):
    case = Case(name)
    rng = random.Random(seed)
    groups = rng.sample(range(384), 30)
    profiles = {group_index: GroupProfile(rng) for group_index in groups}
    error_profile = GroupProfile(rng)

    while len(case.records) < count:
        group_index = rng.choice(groups)
        choice = rng.random()
        if choice < 0.80:
            case.accumulate(group_index, random_value(rng, profiles[group_index]))
        elif choice < 0.90:
            case.flush(group_index)
        elif choice < 0.925:
            case.clear(group_index)
        elif choice < 0.955:
            case.configure(rng.randrange(8), rng.randrange(512))
        else:
            opcode = rng.choice([model.OP_ACCUMULATE, model.OP_FLUSH, model.OP_CLEAR])
            value = random_value(rng, error_profile)
            case.records.append(model.pack_record(value, rng.randrange(384, 512), opcode))
        if rng.random() < 0.05:
            case.records[-1] |= rng.randrange(1, 32) << 139
    case.flush(*sorted(groups))
    return case


# Digit boundaries: every leading-digit count and every drop position

def power(digits, exponent, sign=""):
    return f"{sign}1{'0' * digits}E{exponent}"


def room_counts():
    """A total of each length gets an operand that only partly fits, then loses
    the total again, so the kept part of the operand shows the room used."""
    case = Case("room_counts")
    operand = "1234567890123456789012345678901234E-40"
    for lane in range(3):
        target = group(lane, 17 + lane)
        for length in range(1, 39):
            for sign, other in (("", "-"), ("-", "")):
                for lead in ("1", "2"):
                    case.clear(target)
                    case.accumulate(target, f"{sign}{lead}E{length - 1}", "0E0", operand, f"{other}{lead}E{length - 1}")
                    case.flush(target)
    return case


def total_with_digit(position):
    """Records that leave 10**position at exponent 0 in a cleared total."""
    if position < 34:
        return ["1" + "0" * position + "E0"]
    return [f"1E{position}", "0E0"]


def drop_operand():
    """The operand moves right by every amount against a full total, with its
    only nonzero digit at every place below the cut and at the cut."""
    case = Case("drop_operand")
    for lane in range(3):
        target = group(lane, 40 + lane)
        for amount in range(1, 35):
            for position in range(0, min(amount, 33) + 1):
                case.clear(target)
                case.accumulate(target, "1E37", "0E0", power(position, -amount))
                case.flush(target)
            for position in sorted({amount - 1, amount // 2, 0, min(amount, 33)}):
                case.clear(target)
                case.accumulate(target, "1E37", "0E0", power(position, -amount, "-"))
                case.flush(target)
    return case


def drop_total():
    """The total moves right by every amount under an operand without room,
    with its only nonzero digit at every place below the cut and at the cut."""
    case = Case("drop_total")
    for lane in range(3):
        target = group(lane, 50 + lane)
        for amount in range(1, 40):
            for position in range(0, min(amount, 37) + 1):
                case.clear(target)
                case.accumulate(target, *total_with_digit(position))
                case.accumulate(target, "9" * 34 + f"E{amount + 4}")
                case.flush(target)
    return case

def far_operand():
    """A one-digit total meets a full operand far below it. The total's room
    (37 places) keeps the operand's top digits while the difference of
    exponents is at most 70, and drops the operand whole above that; taking
    the total away again leaves only what was kept. Differences run past 85,
    where the lane's seven-bit shift code would wrap."""
    case = Case("far_operand")
    operand = "1234567890123456789012345678901234"
    for lane in range(3):
        target = group(lane, 60 + lane)
        for difference in range(64, 90):
            for sign, other in (("", "-"), ("-", "")):
                for operand_sign in ("", "-"):
                    case.clear(target)
                    case.accumulate(target, f"{sign}1E50", f"{operand_sign}{operand}E{50 - difference}", f"{other}1E50")
                    case.flush(target)
    return case


def all_cases():
    return [
        r1_small_totals(),
        r1_small_totals_spread(),
        r2_growth(),
        r5_burst_values(),
        review_carry_nines(),
        review_small_operand(),
        review_round_sticky(),
        specials(),
        rounding_modes(),
        errors(),
        mixed_random("mixed_random_1", 1, 3000),
        mixed_random("mixed_random_2", 2, 4000),
        mixed_random("mixed_random_3", 3, 5000),
        room_counts(),
        drop_operand(),
        drop_total(),
        far_operand(),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the record cases and their expected results.")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args(argv)

    arguments.directory.mkdir(parents=True, exist_ok=True)
    for case in all_cases():
        records, results = case.write(arguments.directory)
        print(f"{case.name:24s} {records:6d} records {results:5d} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
