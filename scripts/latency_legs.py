#!/usr/bin/env python3
"""Measures the up and down legs of the reduction link on the RTL."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OCCURRENCES = ("init", "product", "update", "finish")
NEXT_COMMAND = {4: "direction", 6: "update", 7: "sum", 8: "history"}

DESCRIPTION = """\
Runs the top-level testbench on one case with a probe bench wrapped around it
(tests/latency/qeq_latency_tb.sv) and measures every reduction beat.

The up leg counts from the cycle in which the last of the four partitions
shows its partial on pt_valid to the cycle in which reduce_out_valid carries
the sum. The down leg counts from the cycle in which reduce_in_valid carries
the totals to the first cycle in which partition 3 holds the next command in
its input register (command_valid of u_partition_3), plus one cycle for the
first use of the value. After product totals that command is update with
alpha, after update totals direction with beta (or sum), after init totals
direction with beta = 0, and after finish totals history, once mu is divided.
"""

EPILOG = """\
Exit status 1 when a leg exceeds its limit, when an occurrence is never seen,
or when the simulation fails to build, fails to finish or times out.
The last line is 'N passed, N failed', one item per measured leg.
To see the check fail, lower a limit, for example --up-limit 3.
"""


def fail(message):
    print(message)
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    """Runs a command with its output in a log; returns the exit code or None on timeout."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def tail(path, lines=30):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def sram_model(name, build):
    """Copies a fakeram model with a plain write, since the shipped one ORs new data into the old."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog" / f"{name}.v"
    if not source.is_file():
        fail(f"missing SRAM model {source}")
    text = source.read_text()
    text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if count != 1:
        fail(f"{source}: expected one write of (wd_in) | (mem[addr_in]), found {count}")

    # Icarus rejects the edge path in the placeholder specify block, so both checks drop it
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    target = build / f"{name}.v"
    target.write_text(text)
    return target


def clock_gate_model(build):
    target = build / "ICGx2_ASAP7_75t_R.v"
    target.write_text(
        "module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
        "  reg enable_latch;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK)\n"
        "      enable_latch = ENA | SE;\n"
        "  assign GCLK = CLK & enable_latch;\n"
        "endmodule\n")
    return target


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--up-limit", type=int, default=6, help="largest up leg in cycles (default 6)")
    parser.add_argument("--down-limit", type=int, default=24, help="largest down leg in cycles (default 24)")
    parser.add_argument("--case", default="reset_credit", help="case under tests/cases (default reset_credit)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/own_checks/latency",
                        help="build folder (default build/own_checks/latency)")
    parser.add_argument("--timeout", type=int, default=1200,
                        help="seconds allowed for the build and again for the run (default 1200)")
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not (ROOT / "tests/cases" / arguments.case / "counts.hex").is_file():
        fail(f"no case tests/cases/{arguments.case}")

    # Sources
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = ROOT / "rtl/qeq_pkg.sv"
    for required in (package, ROOT / "rtl/damselfly_qeq.sv", ROOT / "rtl/qeq_partition.sv",
                     ROOT / "tb/damselfly_qeq_tb.sv", ROOT / "tb/models/fakeram7_64x256.sv"):
        if not required.is_file():
            fail(f"missing {required.relative_to(ROOT)}")
    sources = [package] + [path for path in rtl if path != package]
    sources += [ROOT / "tb/models/fakeram7_64x256.sv", sram_model("fakeram_256x128", build),
                sram_model("fakeram_256x64", build), clock_gate_model(build)]
    sources += [ROOT / "tb/damselfly_qeq_tb.sv", ROOT / "tests/latency/qeq_latency_tb.sv"]

    # Build
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "qeq_latency_tb", "-Mdir", str(build / "obj"), "-o", "qeq_latency_tb"]
    command += [str(path) for path in sources]
    status = run(command, build / "build.log", arguments.timeout)
    if status is None:
        fail(f"build timed out after {arguments.timeout} s, see {build / 'build.log'}")
    if status != 0:
        print(tail(build / "build.log"))
        fail(f"build failed, see {build / 'build.log'}")

    # Run from the root, where the bench finds tests/cases
    log = build / f"{arguments.case}.log"
    status = run([str(build / "obj/qeq_latency_tb"), f"+test={arguments.case}"], log, arguments.timeout, cwd=ROOT)
    if status is None:
        fail(f"simulation timed out after {arguments.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if "PROBE END" not in text:
        print(tail(log))
        fail(f"simulation ended without finishing (status {status}), see {log}")

    # Legs
    limits = {"up": arguments.up_limit, "down": arguments.down_limit}
    passed = 0
    failed = 0
    seen = set()
    print(f"case {arguments.case}, limits up {limits['up']} and down {limits['down']} cycles")
    print(f"{'leg':5} {'occurrence':10} {'cycles':>6} {'at cycle':>9}  {'next command':13} result")
    for match in re.finditer(r"^LEG (up|down) (\w+) (\d+) at (\d+)(?: command (\d+))?$", text, re.M):
        leg, occurrence, cycles, at = match.group(1), match.group(2), int(match.group(3)), match.group(4)
        following = NEXT_COMMAND.get(int(match.group(5)), match.group(5)) if match.group(5) else ""
        good = occurrence in OCCURRENCES and cycles <= limits[leg]
        passed += good
        failed += not good
        seen.add((leg, occurrence))
        print(f"{leg:5} {occurrence:10} {cycles:6} {at:>9}  {following:13} {'pass' if good else 'FAIL'}")
    for leg in limits:
        for occurrence in OCCURRENCES:
            if (leg, occurrence) not in seen:
                print(f"{leg:5} {occurrence:10} {'-':>6} {'-':>9}  {'':13} FAIL, never seen")
                failed += 1
    for line in re.findall(r"^PROBE ERROR.*$", text, re.M):
        print(line)
        failed += 1

    verdict = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    print(f"testbench: {verdict[-1] if verdict else 'no verdict'} (not part of this check)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
