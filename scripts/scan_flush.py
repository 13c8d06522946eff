#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_flush.py   Scan flush simulation of the stitched netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
TAIL = 64
CLOCKS = ("clk_core", "clk_ring", "clk_ul")
HELD_HIGH = ("scan_mode", "scan_en", "core_rst_n", "ring_rst_n", "ul_rst_n")

KIT_CELLS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "empty.v")

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            index, position, name = line.split(maxsplit=2)
            chains.setdefault(int(index), []).append((int(position), name.strip()))
    ordered = {}
    for index, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(1, len(flops) + 1)):
            sys.exit(f"scan_flush: chain {index} positions are not 1 to {len(flops)}")
        ordered[index] = [name for _, name in flops]
    if sorted(ordered) != list(range(CHAIN_COUNT)):
        sys.exit(f"scan_flush: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(ordered)}")
    return ordered


def read_ports(text):
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# Marker of three ones, the chain index in five bits and a zero, then 0011
# repeated. The marker catches a shift by a multiple of four, and the index
# catches two chains crossed.
def pattern(index, length):
    marker = [1, 1, 1] + [(index >> bit) & 1 for bit in range(4, -1, -1)] + [0]
    bits = marker + [(step >> 1) & 1 for step in range(length)]
    return bits[:length]


def simulation_netlist(text, cut):
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    if cut:
        pattern_si = re.compile(r"(" + re.escape(verilog_name(cut)) + r"\s*\([^;]*?\.SI\()[^)]*(\))", re.S)
        text, count = pattern_si.subn(r"\g<1>1'b0\2", text, count=1)
        if count != 1:
            sys.exit(f"scan_flush: instance {cut} not found for --cut")
    return text


def testbench(chains, ports, cycles):
    lines = ["`timescale 1ns / 10ps", "", "module scan_flush_tb;", ""]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};" if width else f"  {kind} {name};")
    lines += ["", "  ilheus_ifft dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines += ["  );", ""]

    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{CHAIN_COUNT - 1}];")
    lines.append(f"  integer length [0:{CHAIN_COUNT - 1}];")
    lines.append(f"  integer matched [0:{CHAIN_COUNT - 1}];")
    lines.append(f"  integer flop_misses [0:{CHAIN_COUNT - 1}];")
    lines += ["  integer edges;", "  integer chain;", "  reg expected;", ""]

    # Flop states once the pattern fills each chain. Every hop inverts, so the
    # flop at position p holds the bit shifted in p edges earlier, inverted at odd p.
    for index, flops in chains.items():
        bits = pattern(index, cycles)
        size = len(flops)
        lines.append(f"  task check_chain_{index};")
        lines.append("    begin")
        for position, name in enumerate(flops, start=1):
            value = bits[size - position] ^ (position & 1)
            lines.append(f"      if (dut.{verilog_name(name)}.QN !== 1'b{value}) begin")
            lines.append(f"        flop_misses[{index}] = flop_misses[{index}] + 1;")
            lines.append(f"        if (flop_misses[{index}] <= 3) $display(\"MISS chain {index} position {position} {name}\");")
            lines.append("      end")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    lines += ["  initial begin"]
    for index, flops in chains.items():
        value = sum(bit << step for step, bit in enumerate(pattern(index, cycles)))
        lines.append(f"    pattern[{index}] = {cycles}'h{value:x};")
        lines.append(f"    length[{index}] = {len(flops)};")
    lines.append(f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin")
    lines.append("      matched[chain] = 0; flop_misses[chain] = 0;")
    lines.append("    end")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        lines.append(f"    {name} = {1 if name in HELD_HIGH else 0};")

    # 100 MHz on every clock, inputs changed on the falling edge
    lines.append(f"    for (edges = 1; edges <= {cycles}; edges = edges + 1) begin")
    lines.append(f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append("        scan_in[chain] = pattern[chain][edges - 1];")
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in CLOCKS))
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in CLOCKS))
    for index in chains:
        lines.append(f"      if (edges == length[{index}]) check_chain_{index};")
    lines.append(f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append(f"        if (edges >= length[chain] && edges < length[chain] + {TAIL}) begin")
    lines.append("          expected = pattern[chain][edges - length[chain]] ^ (length[chain] % 2);")
    lines.append("          if (scan_out[chain] === expected) matched[chain] = matched[chain] + 1;")
    lines.append("        end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append("      $display(\"CHAIN %0d length %0d parity %0d scan_out %0d/%0d flops %0d/%0d\",")
    lines.append(f"               chain, length[chain], length[chain] % 2, matched[chain], {TAIL},")
    lines.append("               length[chain] - flop_misses[chain], length[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Scan flush of the stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--swap", type=int, metavar="CHAIN",
                        help="swap two flops of CHAIN in the expected order")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie low the SI of the middle flop of CHAIN in the netlist")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    verilog_dir = os.path.join(flow_home, "platforms", "asap7", "verilog")
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.work, exist_ok=True)

    # Expected order and deliberate faults
    chains = read_chains(args.chains)
    cut = None
    if args.swap is not None:
        flops = chains[args.swap]
        first = len(flops) // 2
        flops[first], flops[first + 2] = flops[first + 2], flops[first]
        print(f"scan_flush: expected order of chain {args.swap} has positions {first + 1} and {first + 3} swapped")
    if args.cut is not None:
        cut = chains[args.cut][len(chains[args.cut]) // 2]
        print(f"scan_flush: SI of {cut} (chain {args.cut}) tied low in the netlist")

    with open(args.netlist) as handle:
        text = handle.read()
    ports = read_ports(text)
    for name in CLOCKS + HELD_HIGH + ("scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"scan_flush: port {name} not in the netlist")

    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(simulation_netlist(text, cut))

    cycles = max(len(flops) for flops in chains.values()) + TAIL
    bench = os.path.join(args.work, "scan_flush_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(chains, ports, cycles))

    sources = [bench] + [os.path.join(repo, "tb", "scan", name) for name in ("scan_cells.v", "macro_stubs.v")]
    sources += [os.path.join(verilog_dir, "stdcell", name) for name in KIT_CELLS]
    sources.append(netlist)

    # Simulation
    image = os.path.join(args.work, "scan_flush.vvp")
    start = time.time()
    build = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_flush_tb"] + sources,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        sys.exit("FAIL: scan flush testbench did not compile")
    compiled = time.time()
    run = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    finished = time.time()
    with open(os.path.join(args.work, "scan_flush.log"), "w") as handle:
        handle.write(run.stdout)

    # Verdict
    failed = run.returncode != 0
    results = re.findall(r"^CHAIN (\d+) length (\d+) parity (\d) scan_out (\d+)/(\d+) flops (\d+)/(\d+)$",
                         run.stdout, re.M)
    if len(results) != CHAIN_COUNT:
        failed = True
        print(run.stdout[-2000:])
    for index, length, parity, matched, tail, good, total in results:
        ok = matched == tail and good == total
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  chain {int(index):2d}  length {int(length):4d}  "
              f"parity {parity}  scan_out {matched}/{tail}  flops {good}/{total}")
    for line in run.stdout.splitlines():
        if line.startswith("MISS"):
            print(line)
    print(f"scan_flush: compile {compiled - start:.0f} s, {cycles} shift cycles in {finished - compiled:.0f} s")
    print("FAIL: scan flush" if failed else "PASS: scan flush, 16 chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
