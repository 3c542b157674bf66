#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain."""

import argparse
import gzip
import os
import re
import sys
import time
from pathlib import Path

from latency_legs import ROOT, run, sram_model, tail

LEVELS = ("qeq_partition", "damselfly_qeq")
PARTITION = "qeq_partition"
CHAINS = 8
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PLATFORM_SRAMS = ("fakeram_256x128", "fakeram_256x64")
PROJECT_SRAMS = {"fakeram7_64x256": ROOT / "tb/models/fakeram7_64x256.sv"}
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

DESCRIPTION = """\
Shifts a pseudo-random stream into every scan_in at once with scan_en held
high and the clock at 100 MHz, for the longest chain's length plus a margin,
and checks that each scan_out returns its own scan_in stream after exactly
the chain's length, inverted when the length is odd (the scan flop has QN
only). Lengths come from the stitching record (scan_chains.txt). At the top a
chain's length is the top's own segment plus the four partitions' segments
from the partition's record, and the partitions are simulated from their own
netlist. Every cycle of shift also checks that no SRAM has ce_in high.

The simulation runs in Verilator on cell models generated from the kit's
slow-corner Liberty (LVT, SLVT and RVT as the netlist uses them), with the
platform's fakeram models and the project's fakeram7_64x256 model.
Physical-only cells (taps) become empty modules.
"""

EPILOG = """\
Netlists: --netlist defaults to build/LEVEL/6_final.v. Until the final
netlist exists, give --odb build/LEVEL/3_place.odb to write one from a
database into the output folder. At the top the partition netlist is
--partition-netlist (default build/qeq_partition/6_final.v) or
--partition-odb.

Exit status 1 when a chain's measured length or inversion differs from the
record, an SRAM is enabled during shift, or a file, tool, build or run
fails. The last line is PASS or FAIL.

To see the check fail, give --break CHAIN: a copy of the level's netlist then
has the scan input of one flop of that chain moved to another chain's net.
"""


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


# Cell models from Liberty

def liberty_files(flavours):
    """The slow-corner Liberty files of each flavour that the netlists use."""
    folder = PLATFORM / "lib/NLDM"
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} slow-corner Liberty in {folder}")
            files.append(found[-1])
    return files


def group_body(text, start):
    """The text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[opening + 1:opening + match.start()]
    raise ValueError("unbalanced braces")


def top_level(body):
    """A group's body with its nested groups removed."""
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def verilog_expression(function, cell):
    """Liberty function syntax (!, *, +, ^) as a Verilog expression."""
    expression = function.strip().replace("!", "~").replace("*", "&").replace("+", "|")
    if expression in ("0", "1"):
        return f"1'b{expression}"
    if re.search(r"[^\w\s()~&|^]", expression) or re.search(r"\w\s+[\w(~]", expression):
        fail(f"{cell}: Liberty function '{function}' is outside the supported syntax")
    return expression


def cell_model(name, body):
    """One cell's Verilog model from its Liberty group."""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = top_level(group_body(body, match.start()))
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
        state = re.search(r"\bstate_function\s*:\s*\"([^\"]*)\"", pin_body)
        pins[match.group(1)] = (direction.group(1) if direction else "",
                                function.group(1) if function else (state.group(1) if state else None))
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {pins[pin][0]} {pin};" for pin in ports]

    # Flip-flops and the clock gate's latch
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
    if flop:
        flop_body = group_body(body, flop.start())
        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1).strip()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
        if re.search(r"\b(clear|preset)\s*:", flop_body):
            fail(f"{name}: flip-flops with set or reset are not modelled")
        edge = "negedge" if clock.startswith("!") else "posedge"
        state, inverse = flop.group(1), flop.group(2)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')})",
                  f"    {state} <= {verilog_expression(next_state, name)};"]
    elif re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body):
        lines += ["  reg IQ;", "  always_latch", "    if (!CLK)", "      IQ = ENA | SE;"]
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        fail(f"{name}: latch cells other than the clock gate are not modelled")

    for pin in ports:
        direction, function = pins[pin]
        if direction == "output":
            if function is None:
                fail(f"{name}: output {pin} has no function in the Liberty")
            lines.append(f"  assign {pin} = {verilog_expression(function.replace('&', '*'), name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(masters, target):
    """Writes models of the standard cells named in masters; returns the physical-only ones."""
    flavours = {re.search(r"_ASAP7_75t_(\w+)$", master).group(1) for master in masters}
    unknown = sorted(flavour for flavour in flavours if flavour not in FLAVOURS)
    if unknown:
        fail(f"no Liberty flavour for cells ending in {', '.join(unknown)}")
    wanted = set(masters)
    models = {}
    for path in liberty_files(flavours):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in models:
                models[match.group(1)] = cell_model(match.group(1), group_body(text, match.start()))
    missing = sorted(wanted - set(models))
    with open(target, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the ASAP7 slow-corner Liberty\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
        for name in missing:
            handle.write(f"\nmodule {name};\nendmodule\n")
    return missing


# Netlists

def write_netlist(odb, target, build, timeout):
    """Writes a database's netlist with OpenROAD."""
    script = build / f"{target.stem}_write.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    log = build / f"{target.stem}_write.log"
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)], log, timeout)
    if status != 0 or not target.is_file():
        print(tail(log))
        fail(f"OpenROAD could not write a netlist from {odb}, see {log}")
    return target


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def instances(text):
    """(master, plain instance name) of every cell instance in a netlist."""
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "wire", "assign", "inout")]


def module_ports(text, module):
    match = re.search(rf"^module\s+{module}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in the netlist")
    ports = []
    for direction, high, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);",
                                             match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, int(high) + 1 if high else 1, name.strip()))
    return ports


def read_chains(path):
    """Chain number: (record length, inverting flag, flops of the level's own segment)."""
    if not path.is_file():
        fail(f"missing scan record {path}")
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) \S+ \S+ length (\d+) inverting (\d)", line)
        if header:
            current = int(header.group(1))
            chains[current] = (int(header.group(2)), int(header.group(3)), [])
        elif current is not None and line.startswith("  ") and " chain " not in line:
            chains[current][2].append(line.strip())
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} records chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def break_chain(text, chains, chain):
    """Moves the scan input of the middle flop of a chain to the middle flop of the next chain's net."""
    def scan_input(name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
        match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"flop {name} not found in the netlist")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)

    victim = chains[chain][2][len(chains[chain][2]) // 2]
    other = (chain + 1) % CHAINS
    donor = chains[other][2][len(chains[other][2]) // 3]
    start, end, old = scan_input(victim)
    new = scan_input(donor)[2]
    print(f"break: {victim}/SI moved from {old.strip()} to {new.strip()} (the SI net of {donor} in chain {other})")
    return text[:start] + new + text[end:]


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", type=Path, help="level's netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--odb", type=Path, help="write the level's netlist from this database instead")
    parser.add_argument("--chains", type=Path, help="scan record (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-netlist", type=Path, default=ROOT / "build/qeq_partition/6_final.v",
                        help="partition netlist at the top (default build/qeq_partition/6_final.v)")
    parser.add_argument("--partition-odb", type=Path, help="write the partition netlist from this database")
    parser.add_argument("--partition-chains", type=Path, default=ROOT / "build/qeq_partition/scan_chains.txt",
                        help="partition scan record at the top (default build/qeq_partition/scan_chains.txt)")
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted past the longest chain (default 200)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan_in streams (default 1)")
    parser.add_argument("--break", dest="broken", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="break one flop's scan input in chain CHAIN of a netlist copy")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/scan_shift",
                        help="output folder (default build/own_checks/scan_shift)")
    parser.add_argument("--timeout", type=int, default=1200,
                        help="seconds allowed for each tool run (default 1200)")
    arguments = parser.parse_args()
    started = time.time()

    level = arguments.level
    build = (arguments.out / level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    at_top = level != PARTITION
    bench = ROOT / "tests/scan/qeq_scan_shift_tb.sv"
    if not bench.is_file():
        fail(f"missing {bench}")

    # Netlists, written from databases where asked
    if arguments.odb:
        if not arguments.odb.is_file():
            fail(f"missing database {arguments.odb}")
        netlist = write_netlist(arguments.odb.resolve(), build / f"{level}.v", build, arguments.timeout)
    else:
        netlist = (arguments.netlist or ROOT / f"build/{level}/6_final.v").resolve()
    netlists = [netlist]
    if at_top:
        if arguments.partition_odb:
            if not arguments.partition_odb.is_file():
                fail(f"missing database {arguments.partition_odb}")
            netlists.append(write_netlist(arguments.partition_odb.resolve(), build / f"{PARTITION}.v", build,
                                          arguments.timeout))
        else:
            netlists.append(arguments.partition_netlist.resolve())
    for path in netlists:
        if not path.is_file():
            fail(f"missing netlist {path}")
    texts = [path.read_text(errors="replace") for path in netlists]

    # Expected chains
    chains = read_chains((arguments.chains or ROOT / f"build/{level}/scan_chains.txt").resolve())
    expected = {}
    notes = []
    for chain, (length, inverting, own) in chains.items():
        expected[chain] = len(own)
    if at_top:
        partition_chains = read_chains(arguments.partition_chains.resolve())
        for chain in chains:
            expected[chain] += 4 * partition_chains[chain][0]
    for chain, (length, inverting, own) in chains.items():
        if length != expected[chain] or inverting != expected[chain] % 2:
            notes.append(f"chain {chain}: record says length {length} inverting {inverting}, "
                         f"the segments give {expected[chain]}")

    # Broken copy
    if arguments.broken is not None:
        texts[0] = break_chain(texts[0], chains, arguments.broken)
        netlists[0] = build / f"{level}_broken.v"
        netlists[0].write_text(texts[0])

    # Cell and SRAM models
    found = [item for text in texts for item in instances(text)]
    masters = {master for master, _ in found}
    cells = sorted(master for master in masters if re.search(r"_ASAP7_75t_\w+$", master))
    physical = write_cell_models(cells, build / "cells.v")
    unconnected = re.compile(r"^\s*(\w+)\s+\S+\s*\(\s*\);", re.M)
    empty_masters = {master for text in texts for master in unconnected.findall(text)}
    bad = [name for name in physical if name not in empty_masters]
    if bad:
        fail(f"no Liberty model for {', '.join(bad)}")
    sram_files = []
    for master in sorted(masters):
        if master in PROJECT_SRAMS:
            sram_files.append(PROJECT_SRAMS[master])
        elif master in PLATFORM_SRAMS:
            sram_files.append(sram_model(master, build))
        elif master.startswith("fakeram"):
            fail(f"no model for SRAM {master}")
    other = sorted(masters - set(cells) - {m for m in masters if m.startswith("fakeram")} - {PARTITION})
    if other:
        fail(f"no model for {', '.join(other)}")

    # Every SRAM's ce_in, reached through the partitions at the top
    def escaped(name):
        return name if re.fullmatch(r"\w+", name) else f"\\{name} "

    srams = [name for master, name in instances(texts[0]) if master.startswith("fakeram")]
    enables = [f"dut.{escaped(name)}.ce_in" for name in srams]
    if at_top:
        partitions = sorted(name for master, name in instances(texts[0]) if master == PARTITION)
        if partitions != [f"u_partition_{index}" for index in range(4)]:
            fail(f"the top holds partitions {partitions}, not u_partition_0 to 3")
        inner = [name for master, name in instances(texts[1]) if master.startswith("fakeram")]
        srams += [f"{partition}.{name}" for partition in partitions for name in inner]
        enables += [f"dut.{partition}.{escaped(name)}.ce_in" for partition in partitions for name in inner]
    if not srams:
        fail("the netlist holds no SRAM")

    # The DUT instance with every other input tied low, and the SRAM enables
    ports = module_ports(texts[0], level)
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    include = build / "scan_shift_dut.svh"
    include.write_text(
        "// Written by scripts/scan_shift.py\n"
        f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        f"  localparam int SRAMS = {len(srams)};\n"
        "  wire [SRAMS-1:0] sram_enable = {\n"
        + ",\n".join(f"    {enable}" for enable in reversed(enables)) + "\n  };\n")

    # Build
    cycles = max(expected.values()) + arguments.margin
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--top-module", "qeq_scan_shift_tb", "-Mdir", str(obj), "-o", "qeq_scan_shift_tb", f"-I{build}",
               str(build / "cells.v"), *[str(path) for path in sram_files], *[str(path) for path in netlists],
               str(bench)]
    log = build / "build.log"
    build_started = time.time()
    status = run(command, log, arguments.timeout)
    if status is None:
        fail(f"Verilator build timed out after {arguments.timeout} s, see {log}")
    if status != 0:
        print(tail(log))
        fail(f"Verilator build failed, see {log}")
    build_time = time.time() - build_started

    # Run
    trace = build / "shift.trace"
    log = build / "run.log"
    run_started = time.time()
    status = run([str(obj / "qeq_scan_shift_tb"), f"+cycles={cycles}", f"+seed={arguments.seed}",
                  f"+trace={trace}"], log, arguments.timeout)
    run_time = time.time() - run_started
    text = log.read_text(errors="replace")
    if status is None:
        fail(f"simulation timed out after {arguments.timeout} s, see {log}")
    if "SHIFT END" not in text or not trace.is_file():
        print(tail(log))
        fail(f"simulation ended without finishing (status {status}), see {log}")

    # Streams by chain, as strings of 0 and 1 in cycle order
    lines = [line.split() for line in trace.read_text().splitlines()]
    if len(lines) != cycles:
        fail(f"trace holds {len(lines)} cycles, expected {cycles}")
    inputs = ["".join(line[1][CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]
    outputs = ["".join(line[2][CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]

    def delay(stream_in, stream_out):
        """The smallest delay and inversion at which scan_out repeats scan_in to the end, or None."""
        flipped = stream_in.translate(str.maketrans("01", "10"))
        for shift in range(cycles - arguments.margin // 2):
            if stream_out[shift:] == stream_in[:cycles - shift]:
                return shift, 0
            if stream_out[shift:] == flipped[:cycles - shift]:
                return shift, 1
        return None, None

    # Results
    print(f"level {level}, netlist {', '.join(str(path) for path in netlists)}")
    print(f"{cycles} shift cycles at 100 MHz, {len(srams)} SRAMs watched, seed {arguments.seed}")
    for note in notes:
        print(f"note: {note}")
    print(f"{'chain':5} {'expected':>8} {'measured':>8} {'inverting':>9} {'measured':>8}  result")
    failed = 0
    for chain in range(CHAINS):
        measured, inverted = delay(inputs[chain], outputs[chain])
        want = expected[chain]
        good = measured == want and inverted == want % 2
        failed += not good
        print(f"{chain:5} {want:8} {measured if measured is not None else 'none':>8} {want % 2:9} "
              f"{inverted if inverted is not None else '-':>8}  {'pass' if good else 'FAIL'}")
    enabled = re.findall(r"^SRAM ENABLED cycle (\d+) mask ([01]+)$", text, re.M)
    for cycle, mask in enabled[:10]:
        names = [srams[index] for index, bit in enumerate(reversed(mask)) if bit == "1"]
        print(f"SRAM enabled in shift cycle {cycle}: {', '.join(names)}")
    if enabled:
        failed += 1
        print(f"{len(enabled)} cycles with an SRAM enabled during shift")
    else:
        print(f"no SRAM enabled in any of the {cycles} shift cycles")
    print(f"time: build {build_time:.0f} s, run {run_time:.0f} s, total {time.time() - started:.0f} s")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
