#!/usr/bin/env python3
"""The drop's size goal measures it against the base as recorded.

The goal cells_over_base_pct in the drop's sign-off configuration divides
the drop's synthesized cells by a constant: the base's synthesized cells.
This check fails unless that constant equals the base's synth_cells row of
runs/signoff.csv, which sign-off's --record writes when the base is closed
again. It prints one line and exits 1 on a mismatch, and 2 when a file,
the goal or the row cannot be read.
"""

import argparse
import csv
import re
import sys
import tomllib

GOAL = "cells_over_base_pct"
BASE = "pukeko_agg"


def fail(message, status):
    print(f"FAIL goal base: {message}")
    sys.exit(status)


def goal_constant(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == GOAL]
    if len(goals) != 1:
        fail(f"{config_path} has {len(goals)} goals named {GOAL}, not one", 2)
    value = goals[0].get("value", "")
    match = re.fullmatch(r"\s*100\s*\*\s*\(\s*synth_cells\s*/\s*(\d+)\s*-\s*1\s*\)\s*", value)
    if not match:
        fail(f"{config_path}: goal {GOAL} has an unexpected formula: {value!r}", 2)
    return int(match.group(1))


def recorded_cells(csv_path):
    with open(csv_path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle)
                if row.get("name") == BASE and row.get("figure") == "synth_cells"]
    if len(rows) != 1:
        fail(f"{csv_path} has {len(rows)} rows {BASE},synth_cells, not one", 2)
    try:
        value = float(rows[0]["value"])
    except (TypeError, ValueError):
        fail(f"{csv_path}: {BASE},synth_cells is not a number: {rows[0]['value']!r}", 2)
    if value != int(value):
        fail(f"{csv_path}: {BASE},synth_cells is not a whole count: {value}", 2)
    return int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/pukeko_agg_quant.toml")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()
    try:
        constant = goal_constant(args.config)
        cells = recorded_cells(args.csv)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error), 2)
    if constant != cells:
        fail(f"goal {GOAL} divides by {constant}, but the base's recorded synth_cells is {cells}", 1)
    print(f"PASS goal base: {GOAL} divides by the base's recorded synth_cells, {cells}")


if __name__ == "__main__":
    main()
