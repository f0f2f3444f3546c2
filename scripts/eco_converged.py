#!/usr/bin/env python3
"""Whether an ECO round's final report leaves anything for another round.

Reads ORFS's 6_report.json of the ECO variant and exits 0 when setup slack is
at least 0, hold slack at least HOLD_PS (sign-off's goal of 5 ps), and no pin
misses its slew or capacitance limit; 1 when one of them misses, naming it;
2 when the file or a figure is missing or unreadable. It decides only whether
flow/flow.mk runs another ECO round; sign-off judges the result.
"""
import json
import sys

HOLD_PS = 5.0
FIGURES = {
    "finish__timing__setup__ws": ("setup slack", lambda v: v >= 0.0, " ps, at least 0"),
    "finish__timing__hold__ws": ("hold slack", lambda v: v >= HOLD_PS, f" ps, at least {HOLD_PS:g}"),
    "finish__timing__drv__max_slew": ("pins over the slew limit", lambda v: v == 0, ", none allowed"),
    "finish__timing__drv__max_cap": ("pins over the capacitance limit", lambda v: v == 0, ", none allowed"),
}


def main(argv):
    if len(argv) != 2:
        print("usage: eco_converged.py 6_report.json", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco_converged: cannot read {argv[1]}: {error}", file=sys.stderr)
        return 2
    misses = []
    for key, (what, good, bound) in FIGURES.items():
        value = report.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            print(f"eco_converged: {argv[1]} has no number for {key}", file=sys.stderr)
            return 2
        state = "met" if good(value) else "MISSED"
        print(f"eco_converged: {what} {value:g}{bound}: {state}")
        if not good(value):
            misses.append(what)
    if misses:
        print(f"eco_converged: another round is needed ({', '.join(misses)})")
        return 1
    print("eco_converged: nothing left for another round")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
