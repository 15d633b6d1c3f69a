#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced and shifted in simulation
# ============================================================================
"""Traces every scan chain of a stitched netlist and judges its shift run.

usage: scan_chains.py trace --top MODULE --out DIR [--model FILE]... NETLIST...
       scan_chains.py judge DIR LOG

trace follows each chain from scan_in[i] through buffers, inverters, scan
flops and hardened partitions to scan_out[i], counts its flops and
inversions, and writes DIR/chains.tsv, the testbench DIR/scan_tb.sv and the
file list DIR/files.f (models, netlists, testbench). judge reads the
simulator's log of that testbench. Both print PASS or FAIL lines and exit 1
on a failure or on a missing input.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_S?[LR]$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_S?[LR]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_S?[LR]$")
CLOCKS = ("clk", "bs_clk")
RESETS = ("rst_n", "bs_rst_n")
EXTRA_CYCLES = 128
SHOWN_ERRORS = 5


def fail(message):
    print(f"FAIL  scan  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Connectivity of each module
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.port_bits = {}
        self.by_name = {}
        self.flop_counts = {}

    def index(self, name):
        if name in self.loads:
            return
        module = self.modules[name]
        loads = {}
        for number, (cell, _, pins) in enumerate(module.instances):
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if child.directions.get(pin) != "input":
                        continue
                    for position, net in enumerate(bits):
                        loads.setdefault(net, []).append((number, pin, position))
            elif SCAN_FLOP.match(cell):
                for net in pins.get("SI", []):
                    loads.setdefault(net, []).append((number, "SI", 0))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                for net in pins.get("A", []):
                    loads.setdefault(net, []).append((number, "A", 0))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left, 0))
        self.loads[name] = loads
        positions = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for position, net in enumerate(module.bits(port)):
                    positions[net] = (port, position)
        self.port_bits[name] = positions
        self.by_name[name] = {entry[1]: entry for entry in module.instances}

    def flops(self, name):
        """Scan flops under one instance of a module, partitions included."""
        if name not in self.flop_counts:
            count = 0
            for cell, _, _ in self.modules[name].instances:
                if cell in self.modules:
                    count += self.flops(cell)
                elif SCAN_FLOP.match(cell):
                    count += 1
            self.flop_counts[name] = count
        return self.flop_counts[name]

    def follow(self, path, net, inversions):
        """Scan inputs and top ports that a net reaches through buffers,
        inverters and partition boundaries, each with its inversions."""
        found = []
        stack = [(tuple(path), net, inversions)]
        seen = set()
        while stack:
            path, net, inversions = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            name = path[-1][0]
            self.index(name)
            module = self.modules[name]

            if net in self.port_bits[name]:
                port, position = self.port_bits[name][net]
                if len(path) == 1:
                    # Only a scan output ends a chain. A flop may also drive
                    # a functional port of its level.
                    if port == "scan_out":
                        found.append(("port", module.bits(port)[position], path, None, inversions))
                else:
                    parent_path = path[:-1]
                    self.index(parent_path[-1][0])
                    instance = self.by_name[parent_path[-1][0]][path[-1][1]]
                    bits = instance[2].get(port, [])
                    if position < len(bits):
                        stack.append((parent_path, bits[position], inversions))

            for number, pin, position in self.loads[name].get(net, []):
                if number is None:
                    stack.append((path, pin, inversions))
                    continue
                cell, instance, pins = module.instances[number]
                if cell in self.modules:
                    child = self.modules[cell]
                    stack.append((path + ((cell, instance),), child.bits(pin)[position], inversions))
                elif pin == "SI":
                    found.append(("flop", instance, path, pins, inversions))
                else:
                    step = 1 if INVERTER.match(cell) else 0
                    for out in pins.get("Y", []):
                        stack.append((path, out, inversions + step))
        return found


def full_name(path, instance):
    return "/".join([entry[1] for entry in path[1:]] + [instance])


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def trace_chain(design, index):
    top = design.modules[design.top]
    start = f"scan_in[{index}]" if "scan_in" in top.ranges else "scan_in"
    path = ((design.top, ""),)
    net = start
    inversions = 0
    flops = []
    names = set()
    while True:
        reached = design.follow(path, net, inversions)
        if len(reached) != 1:
            where = [f"{kind} {full_name(p, n) if kind == 'flop' else n}" for kind, n, p, _, _ in reached[:4]]
            return None, (f"chain {index}: after {len(flops)} flops the scan data reaches "
                          f"{len(reached)} ends {where}")
        kind, name, path, pins, inversions = reached[0]
        if kind == "port":
            return {"index": index, "length": len(flops), "inversions": inversions,
                    "end": name, "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}, None
        full = full_name(path, name)
        if full in names:
            return None, f"chain {index}: loops back to {full}"
        names.add(full)
        flops.append(full)
        net = pins["QN"][0] if pins.get("QN") else None
        if net is None:
            return None, f"chain {index}: {full} has no QN net"
        inversions += 1


def write_bench(out_dir, top, chains, cycles):
    module = top
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    inputs = ", ".join(str(chain["index"]) for chain in chains)
    outputs = ", ".join(re.search(r"(\d+)\]$", chain["end"]).group(1) if "[" in chain["end"] else "0"
                        for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};",
        f"  localparam int SCAN_IN [CHAINS] = '{{{inputs}}};",
        f"  localparam int SCAN_OUT [CHAINS] = '{{{outputs}}};",
        "",
    ]

    connections = []
    clocks = []
    for port in module.ports:
        direction = module.directions.get(port)
        bus = module.ranges.get(port)
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
        if port in CLOCKS and direction == "input":
            clocks.append(port)
    if not clocks:
        raise ValueError(f"{module.name} has none of the clock ports {CLOCKS}")
    lines += ["", f"  {module.name} dut ("]
    lines += [f"    {text}{',' if number < len(connections) - 1 else ''}"
              for number, text in enumerate(connections)]
    lines += ["  );", ""]

    lines += [
        "  logic [CYCLES-1:0] sent [CHAINS];",
        "  logic [31:0] pattern [CHAINS];",
        "  int checked [CHAINS];",
        "  int errors [CHAINS];",
        "  int failed;",
        "",
        "  initial begin",
    ]
    for port in module.ports:
        if module.directions.get(port) != "input":
            continue
        if port == "scan_en":
            value = "'1"
        elif port in RESETS:
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      pattern[c] = 32'h1234_5679 ^ (32'h9E37_79B9 * (c + 1));",
        "      checked[c] = 0;",
        "      errors[c] = 0;",
        "    end",
        "",
        "    // Shift: one new bit a cycle, scan outputs read before the falling edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        sent[c][cycle] = pattern[c][0];",
        "        scan_in[SCAN_IN[c]] = pattern[c][0];",
        "        pattern[c] = {1'b0, pattern[c][31:1]} ^ (pattern[c][0] ? 32'h8020_0003 : 32'h0);",
        "      end",
        "      #5;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [
        "      #4;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= LENGTH[c] - 1) begin",
        "          logic expected;",
        "          expected = sent[c][cycle - LENGTH[c] + 1] ^ INVERTS[c];",
        "          checked[c]++;",
        "          if (scan_out[SCAN_OUT[c]] !== expected) begin",
        "            errors[c]++;",
        f"            if (errors[c] <= {SHOWN_ERRORS})",
        "              $display(\"MISMATCH chain %0d cycle %0d scan_out %b expected %b\",",
        "                       SCAN_IN[c], cycle, scan_out[SCAN_OUT[c]], expected);",
        "          end",
        "        end",
        "      end",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"CHAIN %0d length %0d checked %0d errors %0d\", SCAN_IN[c], LENGTH[c], checked[c], errors[c]);",
        "      if (errors[c] != 0 || checked[c] == 0)",
        "        failed++;",
        "    end",
        "    $display(\"SCAN SHIFT DONE %0d failed\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(out_dir, "scan_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def trace(arguments):
    for path in arguments.netlist + arguments.model:
        if not os.path.exists(path):
            fail(f"input {path} is missing")
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("chains.tsv", "scan_tb.sv", "files.f", "trace_failures"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))
    for path in arguments.netlist:
        print(f"input  {path}")

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    design = Design(modules, arguments.top)
    top = modules[arguments.top]
    if "scan_in" not in top.directions or "scan_out" not in top.directions:
        fail(f"{arguments.top} has no scan_in or scan_out port")

    failures = 0
    chains = []
    for index in range(len(top.bits("scan_in"))):
        chain, problem = trace_chain(design, index)
        if problem:
            print(f"FAIL  scan  trace {problem}")
            failures += 1
            continue
        expected = f"scan_out[{index}]" if "scan_out" in top.ranges else "scan_out"
        ok = chain["end"] == expected and chain["length"] > 0
        print(f"{'PASS' if ok else 'FAIL'}  scan  trace chain {index}: {chain['length']} flops, "
              f"{chain['inversions']} inversions, ends at {chain['end']}")
        failures += not ok
        chains.append(chain)

    total = design.flops(arguments.top)
    stitched = sum(chain["length"] for chain in chains)
    print(f"{'PASS' if stitched == total else 'FAIL'}  scan  flops on chains: {stitched} of {total}")
    failures += stitched != total

    # The chains that were traced are shifted all the same; the judge counts
    # these failures too.
    with open(os.path.join(arguments.out, "trace_failures"), "w") as handle:
        handle.write(f"{failures}\n")
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
        handle.write("chain\tlength\tinversions\tend\tfirst\tlast\n")
        for chain in chains:
            handle.write(f"{chain['index']}\t{chain['length']}\t{chain['inversions']}\t{chain['end']}\t"
                         f"{chain['first']}\t{chain['last']}\n")
    if not chains:
        fail("no chain could be traced")
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    write_bench(arguments.out, top, chains, cycles)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in arguments.model + arguments.netlist + [os.path.join(arguments.out, "scan_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"bench  {os.path.join(arguments.out, 'scan_tb.sv')}: {len(chains)} chains, {cycles} shift cycles")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Judge the simulation
# ----------------------------------------------------------------------------
def judge(arguments):
    table = os.path.join(arguments.dir, "chains.tsv")
    traced = os.path.join(arguments.dir, "trace_failures")
    for path in (table, traced, arguments.log):
        if not os.path.exists(path):
            fail(f"input {path} is missing")
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    with open(arguments.log) as handle:
        log = handle.read()
    for line in re.findall(r"^MISMATCH .*$", log, re.M):
        print(f"       {line}")

    results = {int(index): (int(length), int(checked), int(errors)) for index, length, checked, errors in
               re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", log, re.M)}
    with open(traced) as handle:
        failures = int(handle.read())
    if failures:
        print(f"FAIL  scan  {failures} failures in the trace, see above")
    for row in rows:
        index, length = int(row[0]), int(row[1])
        if index not in results:
            print(f"FAIL  scan  shift chain {index}: no result in {arguments.log}")
            failures += 1
            continue
        _, checked, errors = results[index]
        ok = errors == 0 and checked > 0
        print(f"{'PASS' if ok else 'FAIL'}  scan  shift chain {index}: {length} flops, "
              f"{checked} bits checked, {errors} wrong")
        failures += not ok
    if "SCAN SHIFT DONE" not in log:
        print(f"FAIL  scan  the simulation did not finish ({arguments.log})")
        failures += 1
    if not rows:
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  scan  {arguments.dir}: {len(rows)} chains shifted, {failures} failures")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--model", action="append", default=[])
    tracing.add_argument("netlist", nargs="+")
    judging = commands.add_parser("judge")
    judging.add_argument("dir")
    judging.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
