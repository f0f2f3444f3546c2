#!/usr/bin/env python3
"""Restart flow stages by the content of what they read, not by file dates."""

import argparse
import glob
import hashlib
import os
import shutil
import sys
import time


def project_name(path):
    relative = os.path.relpath(os.path.abspath(path))
    return os.path.abspath(path) if relative.startswith("..") else relative


def file_line(path):
    if not os.path.isfile(path):
        sys.exit(f"stage_stamp: missing input {path}")
    with open(path, "rb") as handle:
        return f"file {project_name(path)} {hashlib.sha256(handle.read()).hexdigest()}"


# Settings name files by their place in the project and content, so that two
# checkouts sharing one build folder agree on them.
def setting_lines(settings):
    lines = []
    named_files = []
    for setting in settings:
        name, _, value = setting.partition("=")
        words = []
        for word in value.split():
            if os.path.isfile(word):
                named_files.append(word)
                word = project_name(word)
            words.append(word)
        lines.append(f"setting {name}={' '.join(words)}")
    return sorted(lines) + sorted(file_line(path) for path in named_files)


def expected_stamps(stages, settings):
    previous = "none"
    stamps = {}
    for stage in stages:
        lines = [f"previous {previous}"] + settings
        lines += sorted(file_line(path) for path in stage["reads"])
        text = "\n".join(lines) + "\n"
        stamps[stage["name"]] = text
        previous = hashlib.sha256(text.encode()).hexdigest()
    return stamps


def outputs(stage):
    matches = []
    for pattern in stage["writes"]:
        for path in sorted(glob.glob(pattern)):
            if path not in matches:
                matches.append(path)
    return matches


def results_present(stage):
    return all(glob.glob(pattern) for pattern in stage["writes"])


def line_name(line):
    kind, name = line.split(" ", 2)[:2]
    return "previous stage" if kind == "previous" else name.partition("=")[0]


def differences(stamp_path, expected):
    if not os.path.exists(stamp_path):
        return "no stamp"
    with open(stamp_path) as handle:
        recorded = set(handle.read().splitlines())
    changed = recorded.symmetric_difference(expected.splitlines())
    names = sorted({line_name(line) for line in changed})
    return "changed " + ", ".join(names) if names else ""


def judge(stage, stamp_dir, expected):
    reason = differences(os.path.join(stamp_dir, stage["name"]), expected[stage["name"]])
    if not reason and not results_present(stage):
        reason = "results missing"
    return reason


def clear(stages, start, stamp_dir):
    for stage in stages[start:]:
        for path in outputs(stage):
            if os.path.isdir(path) and not os.path.islink(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
        stamp = os.path.join(stamp_dir, stage["name"])
        if os.path.exists(stamp):
            os.remove(stamp)


# Results are dated one microsecond apart in stage order, so that ORFS sees
# each one newer than what it was made from, however the checkout is dated.
def date(stage):
    now = time.time_ns()
    for index, path in enumerate(path for path in outputs(stage) if os.path.isfile(path)):
        stamp_time = now + index * 1000
        os.utime(path, ns=(stamp_time, stamp_time))


def stage_table(reads, writes):
    stages = [{"name": entry[0], "reads": entry[1:], "writes": []} for entry in reads]
    names = [stage["name"] for stage in stages]
    for entry in writes:
        stages[names.index(entry[0])]["writes"] = entry[1:]
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "record", "status"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--stamps", required=True, help="stamp folder of the variant")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, read by every stage")
    parser.add_argument("--reads", nargs="+", action="append", default=[], metavar="STAGE FILE")
    parser.add_argument("--writes", nargs="+", action="append", default=[], metavar="STAGE GLOB")
    arguments = parser.parse_args()

    stages = stage_table(arguments.reads, arguments.writes)
    names = [stage["name"] for stage in stages]
    settings = setting_lines(arguments.setting)
    expected = expected_stamps(stages, settings)
    stamp_dir = arguments.stamps

    if arguments.action == "status":
        stale = None
        for stage in stages:
            reason = judge(stage, stamp_dir, expected)
            if stale:
                reason = f"follows {stale}"
            elif reason:
                stale = stage["name"]
            print(f"{stage['name']:<12} {'rerun: ' + reason if reason else 'current'}")
        return

    if arguments.stage not in names:
        sys.exit(f"stage_stamp: unknown stage {arguments.stage}")
    index = names.index(arguments.stage)
    stage = stages[index]

    if arguments.action == "record":
        os.makedirs(stamp_dir, exist_ok=True)
        with open(os.path.join(stamp_dir, stage["name"]), "w") as handle:
            handle.write(expected[stage["name"]])
        return

    reason = judge(stage, stamp_dir, expected)
    if reason:
        clear(stages, index, stamp_dir)
        print(f"stage {stage['name']}: rerun ({reason}); cleared {' '.join(names[index:])}")
    else:
        date(stage)
        print(f"stage {stage['name']}: current, results kept")


if __name__ == "__main__":
    main()
