#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PARTITION = "iqp_carrier"
EXPECTED_CHAINS = {"iqp_carrier": 4, "iqp_top": 21}
FINAL_CHECKPOINT = "6_final.odb"
SHIFT_PERIOD_PS = 5000
CLOCKS = ("core_clk", "phy_clk")
MACRO_MODELS = ("fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64")
LIBERTY_GROUPS = (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122"),
                  ("SEQ", "220123"))
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class ScanError(Exception):
    pass


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            raise ScanError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))


def export_database(database, work, name, in_port, out_port):
    """Write the netlist and the chain order of one database."""
    if not database.is_file():
        raise ScanError(f"no database {database}")
    netlist = work / f"{name}.v"
    trace = work / f"{name}.chains"
    env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist), SCAN_TRACE=str(trace),
               SCAN_IN_PORT=in_port, SCAN_OUT_PORT=out_port, SCAN_ENABLE_PORT="scan_en")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "chains.tcl")],
        work / f"{name}_export.log", env)
    return netlist, read_trace(trace)


def read_trace(path):
    trace = {"flops": 0, "chains": {}, "enable": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "flops":
            trace["flops"] = int(fields[1])
            continue
        if fields[0] == "enable":
            trace["enable"].append(fields[1])
            continue
        chain = trace["chains"].setdefault(int(fields[0]), {"stages": [], "end": None})
        kind = fields[1]
        if kind == "end":
            chain["end"] = " ".join(fields[2:])
        elif kind == "port":
            chain["end"] = ("port", fields[2], int(fields[3]))
        else:
            chain["stages"].append((kind, fields[2], int(fields[3]), fields[4:]))
    return trace


def chain_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def expected_chain(chain, index, out_port, blocks):
    """Length and inversion parity of one traced chain, or the reason it is broken."""
    length = 0
    inversions = 0
    for kind, name, before, pins in chain["stages"]:
        inversions += before
        if kind == "flop":
            length += 1
            inversions += 1
            continue
        inner = blocks["chains"].get(chain_index(pins[0])) if blocks else None
        if inner is None:
            return None, None, f"enters {name}/{pins[0]}, which has no traced chain"
        inner_length, inner_parity, problem = expected_chain(inner, chain_index(pins[0]), out_port, None)
        if problem:
            return None, None, f"inside {name}: {problem}"
        length += inner_length
        inversions += inner_parity
    end = chain["end"]
    if not isinstance(end, tuple):
        return None, None, f"broken in the database after {length} flops ({end})"
    if end[1] != f"{out_port}[{index}]":
        return None, None, f"ends on {end[1]}"
    return length, (inversions + end[2]) % 2, None


def netlist_ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"module {module}\b.*?;(.*?)endmodule", text, re.S)
    if not body:
        raise ScanError(f"no module {module} in {netlist}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body.group(1), re.M):
        high = int(width[1:].split(":")[0]) if width else 0
        ports.append((direction, name, high + 1 if width else 0))
    return ports


def cell_types(netlist):
    names = set()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(netlist).read_text(), re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            names.add(match.group(1))
    return names


def cell_models(types, work):
    """Cell models from the kit's Liberty functions, the clock gate and SRAM models from tb/models."""
    files = []
    empty = []
    liberty_cells = set()
    flavors = set()
    for name in sorted(types):
        if name in MACRO_MODELS:
            files.append(ROOT / "tb" / "models" / f"{name}.sv")
        elif name.startswith("ICG"):
            model = (ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv").read_text()
            path = work / f"{name}.sv"
            path.write_text(model.replace("module ICGx1_ASAP7_75t_R", f"module {name}"))
            files.append(path)
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            empty.append(name)
        else:
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
            if not match:
                raise ScanError(f"no simulation model for cell {name}")
            liberty_cells.add(name)
            flavors.add(FLAVORS[match.group(1)])

    liberty_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    script = []
    for flavor in sorted(flavors):
        for group, stamp in LIBERTY_GROUPS:
            suffix = "lib" if group == "SEQ" else "lib.gz"
            path = liberty_dir / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{stamp}.{suffix}"
            if not path.is_file():
                raise ScanError(f"no Liberty file {path}")
            script.append(f"read_liberty -ignore_miss_func {path}")
    library = work / "cells.v"
    script.append("select " + " ".join(sorted(liberty_cells)))
    script.append(f"write_verilog -noattr -selected {library}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log")

    # Every cell needs a model with logic, since a black box would pass nothing along a chain
    written = set(re.findall(r"^module (\w+)", library.read_text(), re.M))
    missing = liberty_cells - written
    if missing:
        raise ScanError(f"no Liberty model for {' '.join(sorted(missing))}")
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {name}();\nendmodule\n" for name in empty))
    return [library, stubs] + files


def write_bench(work, top, ports, in_port, out_port, cycles):
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    half = SHIFT_PERIOD_PS // 2
    width = 0
    connections = []
    for direction, name, bits in ports:
        declaration = f"[{bits - 1}:0] " if bits else ""
        if name == in_port:
            width = bits
        if direction == "output":
            lines.append(f"  wire {declaration}{name};")
        elif name in CLOCKS:
            lines.append(f"  logic {name} = 1'b0;")
        elif name == in_port:
            lines.append(f"  logic {declaration}{name};")
        else:
            # Resets held inactive, scan enable on, every other input low
            value = "'1" if (name.endswith("rst_n") or name == "scan_en") else "'0"
            lines.append(f"  logic {declaration}{name} = {value};")
        connections.append(f".{name}({name})")
    clocks = [name for _, name, _ in ports if name in CLOCKS]
    lines += [
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Shift at the scan period. Sample scan_out just before each rising edge.",
        "  initial begin",
        "    int log;",
        '    $readmemh("pattern.hex", pattern);',
        '    log = $fopen("scan_out.hex", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      {in_port} = pattern[cycle];",
        f"      #{half - 100};",
        f'      $fwrite(log, "%h\\n", {out_port});',
        "      #100;",
        *[f"      {name} = 1'b1;" for name in clocks],
        f"      #{half};",
        *[f"      {name} = 1'b0;" for name in clocks],
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, width


def make_patterns(width, longest, seed):
    """Zeros to flush every chain, a marker 1, random data, and zeros to shift it all out."""
    flush = longest + 32
    payload = longest + 32
    cycles = flush + 1 + payload + longest + 32
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        bits = [0] * flush + [1] + [generator.randint(0, 1) for _ in range(payload)]
        columns.append(bits + [0] * (cycles - len(bits)))
    return columns, flush, cycles


def simulate(work, sources, top, ports, in_port, out_port, longest, threads, seed):
    columns, marker, cycles = make_patterns(next(bits for _, name, bits in ports if name == in_port), longest, seed)
    bench, width = write_bench(work, top, ports, in_port, out_port, cycles)
    digits = (width + 3) // 4
    rows = []
    for cycle in range(cycles):
        value = sum(columns[bit][cycle] << bit for bit in range(width))
        rows.append(f"{value:0{digits}x}")
    (work / "pattern.hex").write_text("\n".join(rows) + "\n")

    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", str(objects), str(bench)] + [str(path) for path in sources]
    start = time.monotonic()
    run(command, work / "verilate.log")
    build_time = time.monotonic() - start
    start = time.monotonic()
    (work / "scan_out.hex").unlink(missing_ok=True)
    run([str(objects / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "simulate.log", cwd=work)
    run_time = time.monotonic() - start

    outputs = [int(line, 16) for line in (work / "scan_out.hex").read_text().split()]
    if len(outputs) != cycles:
        raise ScanError(f"simulation wrote {len(outputs)} of {cycles} cycles")
    return columns, outputs, marker, build_time, run_time


def measure(columns, outputs, marker, bit):
    """Delay and inversion from scan_in to scan_out, and the bits that came out wrong."""
    received = [(value >> bit) & 1 for value in outputs]
    sent = columns[bit]
    steady = received[marker - 1]
    delay = next((cycle - marker for cycle in range(marker, len(received)) if received[cycle] != steady), None)
    if delay is None:
        return None, None, None, f"no data reached scan_out (stuck at {steady})"
    parity = received[marker + delay] ^ sent[marker]
    errors = sum(received[cycle] != sent[cycle - delay] ^ parity for cycle in range(marker + delay, len(received)))
    return delay, parity, errors, None


def check_level(args, netlist_override=None):
    """One run through export, simulation and comparison. Returns the failing chains and other failures."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level_build = ROOT / "build" / args.level
    database = Path(args.db) if args.db else level_build / args.checkpoint
    netlist, trace = export_database(database, work, args.level, args.scan_in, args.scan_out)
    if args.netlist:
        netlist = Path(args.netlist)
    if netlist_override:
        netlist = netlist_override
    if not netlist.is_file():
        raise ScanError(f"no netlist {netlist}")
    sources = [netlist]
    types = cell_types(netlist)

    blocks = None
    if PARTITION in types and args.level != PARTITION:
        partition_db = Path(args.partition_db) if args.partition_db else \
            ROOT / "build" / PARTITION / args.partition_checkpoint
        partition_netlist, blocks = export_database(partition_db, work, PARTITION, "scan_in", "scan_out")
        sources.append(partition_netlist)
        types = (types | cell_types(partition_netlist)) - {PARTITION}
        print(f"partition {PARTITION}: {partition_db}")
    print(f"level {args.level}: {database}, netlist {netlist}")

    failures = []
    expected = {}
    for index, chain in sorted(trace["chains"].items()):
        expected[index] = expected_chain(chain, index, args.scan_out, blocks)
    want = args.chains if args.chains else EXPECTED_CHAINS.get(args.level)
    if want is None:
        raise ScanError(f"no expected chain count for {args.level}: give --chains")
    if len(expected) != want:
        failures.append(f"{len(expected)} chains in the database, expected {want}")
    on_chains = sum(1 for chain in trace["chains"].values() for stage in chain["stages"] if stage[0] == "flop")
    if on_chains != trace["flops"]:
        failures.append(f"{trace['flops'] - on_chains} of {trace['flops']} scan flops on no chain")
    for name, source in ((args.level, trace), (PARTITION, blocks)):
        if source and source["enable"]:
            failures.append(f"{len(source['enable'])} SE pins in {name} not driven from scan_en: "
                            + " ".join(source["enable"][:4]))
    if blocks:
        inner = sum(1 for chain in blocks["chains"].values() for stage in chain["stages"] if stage[0] == "flop")
        if inner != blocks["flops"]:
            failures.append(f"{blocks['flops'] - inner} of {blocks['flops']} partition scan flops on no chain")

    lengths = [length for length, _, _ in expected.values() if length]
    longest = max(lengths + [trace["flops"] // max(want, 1)])
    top = args.level
    ports = netlist_ports(netlist, top)
    if not any(name == args.scan_in for _, name, _ in ports):
        raise ScanError(f"{top} has no port {args.scan_in}")
    width = next(bits for _, name, bits in ports if name == args.scan_in)
    if width != want:
        failures.append(f"{args.scan_in} is {width} bits wide, expected {want}")

    columns, outputs, marker, build_time, run_time = simulate(
        work, sources + cell_models(types, work), top, ports, args.scan_in, args.scan_out, longest,
        args.threads, args.seed)

    failed_chains = []
    passed = 0
    for bit in range(width):
        length, parity, problem = expected.get(bit, (None, None, "not in the database"))
        delay, measured_parity, errors, sim_problem = measure(columns, outputs, marker, bit)
        if sim_problem:
            verdict = sim_problem
        elif problem:
            verdict = f"{delay} flops shifted, but the database chain {problem}"
        elif delay != length:
            verdict = f"{delay} flops shifted, {length} in the database"
        elif measured_parity != parity:
            verdict = f"data {'inverted' if measured_parity else 'true'}, expected {'inverted' if parity else 'true'}"
        elif errors:
            verdict = f"{errors} bits wrong"
        else:
            verdict = None
        shown = "-" if delay is None else delay
        data = {None: "-", 0: "true", 1: "inverted"}[measured_parity]
        status = "pass" if verdict is None else f"FAIL: {verdict}"
        ends = f"{args.scan_in}[{bit}] -> {args.scan_out}[{bit}]"
        print(f"chain {bit:2d}  {ends:26}  length {shown:>5} "
              f"(database {'-' if length is None else length})  data {data:8}  {status}")
        if verdict is None:
            passed += 1
        else:
            failed_chains.append(bit)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{passed} passed, {len(failed_chains)} failed")
    print(f"verilator build {build_time:.0f} s, shift of {len(outputs)} cycles {run_time:.0f} s")
    return failed_chains, failures, trace


def netlist_statements(text):
    """Spans of scan flop instances in an OpenROAD netlist, by instance name."""
    spans = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        spans[match.group(1)] = match
    return spans


def break_netlist(netlist, trace, chain_number, kind, target):
    """A copy of the netlist with one chain broken: two flops' SI swapped, or one SI cut."""
    text = Path(netlist).read_text()
    spans = netlist_statements(text)
    flops = [stage[1].replace("\\", "") for stage in trace["chains"][chain_number]["stages"] if stage[0] == "flop"]
    middle = len(flops) // 2
    if kind == "swap":
        first, second = flops[middle], flops[middle + 2]
        nets = {}
        for name in (first, second):
            nets[name] = re.search(r"\.SI\(([^)]*)\)", spans[name].group(2)).group(1)
        edits = {first: nets[second], second: nets[first]}
        note = f"SI of {first} and {second} swapped"
    else:
        edits = {flops[middle]: "scan_cut"}
        note = f"SI of {flops[middle]} cut"
    for name in sorted(edits, key=lambda item: spans[item].start(), reverse=True):
        span = spans[name]
        statement = re.sub(r"\.SI\([^)]*\)", f".SI({edits[name]})", span.group(0))
        text = text[:span.start()] + statement + text[span.end():]
    if kind == "cut":
        text = re.sub(r"(module \w+\s*\(.*?\);)", r"\1\n wire scan_cut;", text, count=1, flags=re.S)
    Path(target).write_text(text)
    return note


def self_test(args):
    """The level must pass, and each broken copy must fail on exactly its broken chain."""
    failed_chains, failures, trace = check_level(args)
    if failed_chains or failures:
        print("SELF-TEST FAILED: the unbroken netlist does not pass")
        return 1
    netlist = Path(args.netlist) if args.netlist else Path(args.work) / f"{args.level}.v"
    own = [index for index, chain in sorted(trace["chains"].items())
           if sum(stage[0] == "flop" for stage in chain["stages"]) >= 5]
    if len(own) < 2:
        print("SELF-TEST FAILED: the level has no two chains with five flops to break")
        return 1
    result = 0
    for kind, chain_number in (("swap", own[0]), ("cut", own[1])):
        broken = Path(args.work) / f"{args.level}_broken_{kind}.v"
        note = break_netlist(netlist, trace, chain_number, kind, broken)
        print(f"\nbroken copy {broken}: chain {chain_number}, {note}")
        saved = args.work
        args.work = str(Path(saved) / f"broken_{kind}")
        try:
            failed, others, _ = check_level(args, netlist_override=broken)
        finally:
            args.work = saved
        if failed == [chain_number] and not others:
            print(f"self-test {kind}: caught on chain {chain_number}")
        else:
            print(f"SELF-TEST FAILED: {kind} on chain {chain_number} gave failing chains {failed} {others}")
            result = 1
    print("SELF-TEST PASSED" if result == 0 else "SELF-TEST FAILED")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(EXPECTED_CHAINS))
    parser.add_argument("--checkpoint", default=FINAL_CHECKPOINT, help="database in build/LEVEL (6_final.odb)")
    parser.add_argument("--db", help="database path, in place of --checkpoint")
    parser.add_argument("--netlist", help="netlist to simulate, in place of the one written from the database")
    parser.add_argument("--partition-checkpoint", default=FINAL_CHECKPOINT,
                        help=f"database in build/{PARTITION} for the partitions at the top (6_final.odb)")
    parser.add_argument("--partition-db", help="partition database path, in place of --partition-checkpoint")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, help="expected chain count (4 for the partition, 21 at the top)")
    parser.add_argument("--work", help="scratch folder (build/scan/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also break one chain two ways in copies of the netlist, and pass only if both are caught")
    args = parser.parse_args()
    args.work = str(Path(args.work).resolve()) if args.work else str(ROOT / "build" / "scan" / args.level)

    start = time.monotonic()
    try:
        if args.self_test:
            result = self_test(args)
        else:
            failed_chains, failures, _ = check_level(args)
            result = 1 if failed_chains or failures else 0
    except ScanError as error:
        print(f"FAIL: {error}")
        result = 1
    print(f"{args.level}: {'PASS' if result == 0 else 'FAIL'} in {time.monotonic() - start:.0f} s")
    return result


if __name__ == "__main__":
    sys.exit(main())
