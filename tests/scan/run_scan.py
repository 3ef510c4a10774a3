#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CLOCK_PORT = "clk"
ENABLE_PORT = "scan_en"
FLUSH_CYCLES = 200


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) (\S+)\[(\d+)\] (\S+)\[(\d+)\] length (\d+) inverted ([01])", line)
            if match:
                chains.append({"index": int(match.group(1)), "length": int(match.group(6)),
                               "inverted": int(match.group(7))})
    if not chains:
        sys.exit(f"FAIL no chains in {path}")
    return sorted(chains, key=lambda chain: chain["index"])


def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"FAIL no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    masters = set(re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", body, re.M))
    return ports, masters


def build_cells(work, masters):
    # Models come from the kit's Liberty; the clock gate has the project's own model.
    libraries = []
    for tag in ("L", "R", "SL"):
        libraries += sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_*_{tag}VT_TT_nldm_2*.lib*"))
    cells = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], check=True)
    with open(cells) as source:
        text = source.read()
    # Delay every flop output, so that a register behind a deeper clock buffer still
    # reads its neighbour's old value in a zero-delay netlist.
    text = re.sub(r"(always @\(posedge CLK\)\s+\w+ <=) ", r"\1 #1 ", text)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    own = glob.glob(os.path.join(ROOT, "sim/cells/*.v")) + glob.glob(os.path.join(ROOT, "sim/macros/*.v"))
    for path in own:
        with open(path) as source:
            defined |= set(re.findall(r"^module\s+(\w+)", source.read(), re.M))
    # Physical cells (taps, fill, decap) have no Liberty function and no ports
    stubs = [name for name in sorted(masters - defined) if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    text += "".join(f"\nmodule {name};\nendmodule\n" for name in stubs)
    with open(cells, "w") as target:
        target.write(text)
    return [cells] + own


def write_bench(work, top, ports, chains):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + FLUSH_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk = 1'b0;", "  reg scan_en = 1'b0;",
             f"  reg [{count - 1}:0] scan_in = 0;", f"  wire [{count - 1}:0] scan_out;"]
    connections = []
    for direction, width, name in ports:
        if name in (CLOCK_PORT, ENABLE_PORT, "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input" and name.endswith("_clk"):
            # Shift every clock together, since the chains also pass through the reg_clk flops
            connections.append(f".{name}({CLOCK_PORT})")
        elif direction == "input":
            value = "{%s{1'b0}}" % (int(width[1:].split(":")[0]) + 1) if width else "1'b0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += [f"  reg sent [0:{count - 1}][0:{cycles}];",
              f"  integer length [0:{count - 1}];",
              f"  reg inverted [0:{count - 1}];",
              f"  integer errors [0:{count - 1}];",
              "  integer cycle, chain, total;",
              "  reg [31:0] seed;",
              "  reg expected;",
              "",
              "  always #5 clk = ~clk;",
              "",
              "  initial begin"]
    for chain in chains:
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
        lines.append(f"    inverted[{chain['index']}] = 1'b{chain['inverted']};")
        lines.append(f"    errors[{chain['index']}] = 0;")
    lines += ["    seed = 32'h1d872b41;",
              "    scan_en = 1'b1;",
              f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      // Drive a new pseudo-random bit into every chain ahead of the edge",
              f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
              "        seed = {seed[30:0], seed[31] ^ seed[21] ^ seed[1] ^ seed[0]};",
              "        sent[chain][cycle] = seed[0];",
              "        scan_in[chain] = seed[0];",
              "      end",
              "      @(posedge clk);",
              "      #2;",
              "      // Compare each output with the bit that entered its chain length edges ago",
              f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
              "        if (cycle + 1 >= length[chain]) begin",
              "          expected = sent[chain][cycle + 1 - length[chain]] ^ inverted[chain];",
              "          if (scan_out[chain] !== expected) begin",
              "            if (errors[chain] < 5)",
              "              $display(\"chain %0d edge %0d: scan_out %b, expected %b\", chain, cycle + 1, scan_out[chain], expected);",
              "            errors[chain] = errors[chain] + 1;",
              "          end",
              "        end",
              "      end",
              "      if ((cycle + 1) % 250 == 0)",
              f"        $display(\"shifted %0d of {cycles + 1} bits\", cycle + 1);",
              "      @(negedge clk);",
              "    end",
              "    total = 0;",
              f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
              f"      $display(\"chain %0d: length %0d, %0d bits checked, %0d wrong\", chain, length[chain], {cycles} + 2 - length[chain], errors[chain]);",
              "      total = total + errors[chain];",
              "    end",
              "    if (total == 0)",
              "      $display(\"PASS scan shift\");",
              "    else",
              "      $display(\"FAIL scan shift: %0d wrong bits\", total);",
              "    $finish;",
              "  end",
              "endmodule"]
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as target:
        target.write("\n".join(lines) + "\n")
    return bench


def break_chain(netlist, work):
    # Tie one SI pin low to show that a cut chain fails
    with open(netlist) as source:
        text = source.read()
    broken, count = re.subn(r"\.SI\((?!1'b)[^)]*\)", ".SI(1'b0)", text, count=1)
    if not count:
        sys.exit("FAIL no SI pin to break")
    path = os.path.join(work, "broken.v")
    with open(path, "w") as target:
        target.write(broken)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain report written by the stitching stage")
    parser.add_argument("--top", default="ils_slice")
    parser.add_argument("--work", required=True)
    parser.add_argument("--broken", action="store_true", help="cut one chain first; the run must then fail")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    chains = read_chains(options.chains)
    netlist = break_chain(options.netlist, options.work) if options.broken else options.netlist
    print(f"Reading {netlist}: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")
    ports, masters = read_ports(netlist, options.top)
    models = build_cells(options.work, masters)
    bench = write_bench(options.work, options.top, ports, chains)
    binary = os.path.join(options.work, "scan_shift.vvp")
    print("Compiling with Icarus Verilog")
    subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb", bench, netlist] + models, check=True)
    print("Shifting")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "PASS scan shift" in result.stdout
    if options.broken:
        print("PASS the cut chain was caught" if not passed else "FAIL the cut chain was not caught")
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
