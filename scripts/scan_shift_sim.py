#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build", "pukeko_agg", "base", "results")
OWN_MODELS = sorted(glob.glob(os.path.join(PROJECT, "scripts", "scan_models", "*.v")))
MACRO_MODELS = [os.path.join(PROJECT, "rtl", "models", "fakeregfile_128x64.sv")]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
BALANCE_LIMIT = 1.10
SHORTEST_MATCH = 32
FLIP = str.maketrans("01", "10")

# A statement ends at a semicolon outside escaped identifiers
STATEMENT = re.compile(r"[^;\\]*(?:\\\S*\s[^;\\]*)*;")
MODULE = re.compile(r"^\s*module\s+([\w$]+|\\\S+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule\b", re.S | re.M)
DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*);$", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", re.S)


class ScanError(Exception):
    pass


def fail(message):
    raise ScanError(message)


def run(command, log_path, timeout, cwd=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")
    return time.time() - start


def need_tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"{name} not found on PATH")
    return path


# Chain file
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot parse '{text}'")
            chain = int(fields[0])
            position = int(fields[1])
            order = chains.setdefault(chain, [])
            if position != len(order):
                fail(f"{path}:{number}: chain {chain} has position {position} where {len(order)} was due")
            order.append(re.sub(r"\\(.)", r"\1", fields[2]))
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains {sorted(chains)}, not 0 to {len(chains) - 1}")

    owner = {}
    for chain in sorted(chains):
        for name in chains[chain]:
            if name in owner:
                fail(f"{name} is in chain {owner[name]} and chain {chain}")
            owner[name] = chain
    return [chains[chain] for chain in range(len(chains))]


# Netlist
def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    modules = list(MODULE.finditer(text))
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist with one module is expected")
    module = modules[0]
    outside = (text[:module.start()] + text[module.end():]).strip()
    if outside:
        fail(f"{path}: cannot parse '{outside[:60]}' outside the module")

    body = module.group(3)
    body_offset = module.start(3)
    ports = {}
    instances = {}
    connected_types = set()
    position = 0
    for statement in STATEMENT.finditer(body):
        skipped = body[position:statement.start()].strip()
        if skipped:
            fail(f"{path}:{line_of(text, body_offset + position)}: cannot parse '{skipped[:60]}'")
        position = statement.end()
        words = statement.group().strip()
        if re.match(r"(wire|assign)\b", words):
            continue
        declaration = DECLARATION.match(words)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
            continue
        instance = INSTANCE.match(words)
        if not instance:
            fail(f"{path}:{line_of(text, body_offset + statement.start())}: cannot parse '{words[:60]}'")
        cell, name, connections = instance.groups()
        instances[name.lstrip("\\")] = cell
        if connections.strip():
            connected_types.add(cell)
    if body[position:].strip():
        fail(f"{path}:{line_of(text, body_offset + position)}: cannot parse '{body[position:].strip()[:60]}'")
    return module.group(1), ports, instances, connected_types


# Cell models
def module_texts(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def pin_directions(module_text):
    return {name: direction for direction, name in re.findall(r"^\s*(input|output)\s+(\w+)\s*;", module_text, re.M)}


def build_cell_models(cell_types, connected_types, liberty_dir, work, log_dir):
    flavours = set()
    for cell in cell_types:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match and match.group(1) in VT_NAMES:
            flavours.add(VT_NAMES[match.group(1)])

    libraries = []
    for flavour in sorted(flavours):
        for family in LIBRARY_FAMILIES:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {family} {flavour} Liberty file in {liberty_dir}")
            libraries.append(found[-1])

    # read_liberty skips cells without an output function, such as ICGx1
    # with its statetable, and those come from scan_models
    liberty_models = os.path.join(work, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {liberty_models}"
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(log_dir, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=300)
    if result.returncode != 0:
        fail(f"yosys read_liberty failed (log {log_dir}/yosys.log)")

    with open(liberty_models) as source:
        available = module_texts(source.read())
    own = {}
    for path in OWN_MODELS + MACRO_MODELS:
        with open(path) as source:
            for name in module_texts(source.read()):
                own[name] = path
    for name in own:
        available.pop(name, None)

    # Fill, tap and decap cells have no pins, so they get empty modules
    used = []
    physical = []
    missing = []
    for cell in sorted(cell_types):
        if cell in available:
            used.append(available[cell])
        elif cell in own:
            continue
        elif cell not in connected_types:
            physical.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for cells {', '.join(missing)}")

    cells_file = os.path.join(work, "cells.v")
    with open(cells_file, "w") as models:
        models.write("\n".join(used + physical))
    files = [cells_file] + sorted(set(own[cell] for cell in cell_types if cell in own))
    return files, available, len(physical)


def chain_outputs(chains, instances, models):
    outputs = []
    for chain, order in enumerate(chains):
        stages = []
        for name in order:
            cell = instances.get(name)
            if cell is None:
                fail(f"chain {chain}: {name} is not in the netlist")
            pins = pin_directions(models.get(cell, ""))
            if pins.get("SI") != "input" or pins.get("SE") != "input":
                fail(f"chain {chain}: {name} is a {cell}, which is no scan flip-flop")
            if pins.get("QN") == "output" and "Q" not in pins:
                stages.append((name, "QN", True))
            elif pins.get("Q") == "output":
                stages.append((name, "Q", False))
            else:
                fail(f"chain {chain}: {name} ({cell}) has neither Q nor QN")
        outputs.append(stages)
    return outputs


# Testbench
def write_testbench(path, top, ports, chain_count, cycles, elements, snapshots, files):
    held = {"core_clk": "core_clk", "rst_n": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    for name in held:
        if name not in ports:
            fail(f"{top} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != chain_count:
            fail(f"{name} is {ports[name][1]} bits wide for {chain_count} chains")

    connections = []
    for name, (direction, width) in ports.items():
        if name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")

    states = []
    taps = []
    writes = []
    for chain, stages in enumerate(elements):
        states.append(f"  wire [{len(stages) - 1}:0] chain_state_{chain};")
        taps += [f"  assign chain_state_{chain}[{position}] = dut.\\{name} .{pin};"
                 for position, (name, pin) in enumerate(stages)]
        writes.append(f"        $fwrite(state, \"%b\\n\", chain_state_{chain});")

    # The tester holds rst_n inactive while it shifts. Every register resets
    # synchronously through its D input, which SE deselects.
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int Cycles = {cycles};
  localparam int Snapshots = {snapshots};

  logic core_clk = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [0:Cycles-1];
{chr(10).join(states)}
  integer trace;
  integer state;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

{chr(10).join(taps)}

  // scan_clk at 100 MHz, outputs sampled before each new scan_in
  initial begin
    $readmemb("{files['pattern']}", pattern);
    trace = $fopen("{files['trace']}", "w");
    state = $fopen("{files['state']}", "w");
    for (int t = 0; t < Cycles; t++) begin
      #2;
      $fwrite(trace, "%b\\n", scan_out);
      if (t >= Cycles - Snapshots) begin
{chr(10).join(writes)}
      end
      scan_in = pattern[t];
      #3 core_clk = 1'b1;
      #5 core_clk = 1'b0;
    end
    $fclose(trace);
    $fclose(state);
    $finish;
  end
endmodule
"""
    with open(path, "w") as testbench:
        testbench.write(text)


# Shift check
def observed_shift(sent, seen):
    flipped = sent.translate(FLIP)
    for delay in range(len(seen) - SHORTEST_MATCH + 1):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            return delay, False
        if tail == flipped[:len(tail)]:
            return delay, True
    return None


def read_samples(path, count, width):
    if not os.path.isfile(path):
        fail(f"the simulation wrote no {path}")
    with open(path) as samples:
        lines = [line.strip() for line in samples]
    if len(lines) != count:
        fail(f"{path} has {len(lines)} samples where {count} were due")
    for number, line in enumerate(lines, 1):
        if (width and len(line) != width) or not line or set(line) - set("01"):
            fail(f"{path}:{number}: cannot read '{line[:40]}' as {width or 'a row of'} bits")
    return lines


def read_states(path, count, lengths):
    lines = read_samples(path, count * len(lengths), None)
    states = [lines[chain::len(lengths)] for chain in range(len(lengths))]
    for chain, length in enumerate(lengths):
        if any(len(line) != length for line in states[chain]):
            fail(f"{path}: chain {chain} is not {length} bits wide")
    return states


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"),
                        help="gate-level netlist, or an .odb to write one from")
    parser.add_argument("chains", nargs="?", default=os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--work", default="/var/cache/pukeko/scan")
    parser.add_argument("--liberty-dir", help="ASAP7 NLDM Liberty folder, by default the one in $FLOW_HOME")
    parser.add_argument("--extra-cycles", type=int, default=100)
    parser.add_argument("--snapshots", type=int, default=32, help="cycles in which every stage is read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.extra_cycles < SHORTEST_MATCH:
            fail(f"--extra-cycles must be at least {SHORTEST_MATCH}")
        if not 1 <= arguments.snapshots <= arguments.extra_cycles:
            fail("--snapshots must be between 1 and --extra-cycles")
        liberty_dir = arguments.liberty_dir
        if not liberty_dir:
            if "FLOW_HOME" not in os.environ:
                fail("FLOW_HOME is not set and no --liberty-dir was given")
            liberty_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        if not os.path.isdir(liberty_dir):
            fail(f"no Liberty folder {liberty_dir}")
        for tool in ("yosys", "verilator") + (("openroad",) if arguments.netlist.endswith(".odb") else ()):
            need_tool(tool)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        netlist = os.path.abspath(arguments.netlist)
        if netlist.endswith(".odb"):
            if not os.path.isfile(netlist):
                fail(f"no database {netlist}")
            written = os.path.join(work, os.path.basename(netlist)[:-4] + ".v")
            script = os.path.join(work, "write_netlist.tcl")
            with open(script, "w") as tcl:
                tcl.write(f"read_db {{{netlist}}}\nwrite_verilog {{{written}}}\n")
            run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                os.path.join(work, "openroad.log"), arguments.timeout)
            netlist = written
        print(f"netlist {netlist}")
        print(f"chains  {os.path.abspath(arguments.chains)}")

        chains = read_chains(arguments.chains)
        top, ports, instances, connected_types = read_netlist(netlist)
        cell_types = set(instances.values())
        print(f"{top}: {len(instances)} instances of {len(cell_types)} cells")

        model_files, models, physical = build_cell_models(cell_types, connected_types, liberty_dir, work, work)
        if physical:
            print(f"{physical} cells without pins (fill, tap, decap) left empty")
        stages = chain_outputs(chains, instances, models)

        # Flip-flops that no chain holds
        on_chain = set(name for order in chains for name in order)
        flops = [name for name, cell in instances.items()
                 if re.search(r"\b(posedge|negedge)\b", models.get(cell, ""))]
        outside = sorted(name for name in flops if name not in on_chain)
        print(f"{len(flops)} flip-flops, {len(flops) - len(outside)} on chains, {len(outside)} outside: "
              + ", ".join(outside[:5]) + (" ..." if len(outside) > 5 else ""))

        # Patterns and testbench
        lengths = [len(order) for order in chains]
        cycles = max(lengths) + arguments.extra_cycles
        generator = random.Random(arguments.seed)
        sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
        files = {key: os.path.join(work, f"{key}.txt") for key in ("pattern", "trace", "state")}
        with open(files["pattern"], "w") as patterns:
            for t in range(cycles):
                patterns.write("".join(sent[chain][t] for chain in reversed(range(len(chains)))) + "\n")
        for key in ("trace", "state"):
            if os.path.exists(files[key]):
                os.remove(files[key])
        elements = [[(name, pin) for name, pin, _ in chain] for chain in stages]
        testbench = os.path.join(work, "scan_shift_tb.sv")
        write_testbench(testbench, top, ports, len(chains), cycles, elements, arguments.snapshots, files)

        # Build and run
        # The DFG optimizer is off and the C++ is compiled at -O0. On 78,000
        # cells they cost 30 s and 115 s of a 260 s build, and the run takes
        # under a second without them.
        build = os.path.join(work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        seconds = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                       "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                       "--Mdir", build, "-o", "scan_shift_sim", testbench] + model_files + [netlist],
                      os.path.join(work, "verilator.log"), arguments.timeout)
        print(f"verilator build {seconds:.0f} s")
        seconds = run([os.path.join(build, "scan_shift_sim"), "+verilator+rand+reset+2",
                       f"+verilator+seed+{arguments.seed}"],
                      os.path.join(work, "simulation.log"), arguments.timeout, cwd=work)
        print(f"simulation {cycles} cycles {seconds:.0f} s")

        # Read back
        samples = read_samples(files["trace"], cycles, len(chains))
        states = read_states(files["state"], arguments.snapshots, lengths)

        # Compare
        failures = []
        print("chain  length  inverting  expected          seen              wrong stages  result")
        for chain, length in enumerate(lengths):
            seen = "".join(sample[len(chains) - 1 - chain] for sample in samples)
            inverting = sum(1 for _, _, inverts in stages[chain] if inverts)
            inverted = inverting % 2 == 1
            shift = observed_shift(sent[chain], seen)
            expected = f"{'inverted' if inverted else 'true'} at {length}"
            found = f"{'inverted' if shift[1] else 'true'} at {shift[0]}" if shift else f"none to {cycles - SHORTEST_MATCH}"

            # Stage k holds what entered k + 1 cycles before, once per inversion up to it
            wrong = []
            parity = 0
            for position, (name, _, inverts) in enumerate(stages[chain]):
                parity ^= inverts
                for number, snapshot in enumerate(states[chain]):
                    t = cycles - arguments.snapshots + number
                    value = int(sent[chain][t - 1 - position]) ^ parity
                    if int(snapshot[length - 1 - position]) != value:
                        wrong.append((position, name))
                        break

            result = "pass" if shift == (length, inverted) and not wrong else "FAIL"
            if shift != (length, inverted):
                failures.append(f"chain {chain} scan_out: {found}, where {expected} was expected")
            if wrong:
                listed = ", ".join(f"{position} ({name})" for position, name in wrong[:3])
                failures.append(f"chain {chain} holds wrong data at {len(wrong)} positions: {listed}")
            print(f"{chain:>5}  {length:>6}  {inverting:>9}  {expected:<16}  {found:<16}  {len(wrong):>12}  {result}")

        ratio = max(lengths) / min(lengths)
        print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, ratio {ratio:.3f} (limit {BALANCE_LIMIT:.2f})")
        if ratio > BALANCE_LIMIT:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")

        if failures:
            fail("; ".join(failures))
    except ScanError as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    print(f"scan shift: PASS, {len(chains)} chains, {sum(lengths)} flip-flops, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
