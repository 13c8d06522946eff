#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# crossing_order.py   Testbench runs in zero-delay and silicon clock order
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

MODES = ("zero-delay", "silicon")

# Planted faults in clk_core sources of clk_div2 registers. pair-retimed
# delays the pair registers by one clk_core cycle, so they change at the
# shared edge. pair-bit-hold is mutant 18 of the sign-off mutation run
# (pair_data_q[2] inverted at the flop output, whose hold path then toggles
# the bit at every clk_core edge). Zero-delay order hides both, silicon order
# shows them.
SERIALIZER = "ifft_out_serializer.sv"
PAIR_OUT = ("  assign arrive    = pair_valid_q;\n"
            "  assign beat_in   = {pair_tuser_q, pair_last_q, pair_data_q};\n")
PAIR_WRITE = ("      pair_tuser_q <= rot_tuser;\n"
              "    end\n")
MUTATIONS = {
    "pair-retimed": [(SERIALIZER, PAIR_OUT,
                      "  logic        late_valid_q;\n"
                      "  logic [72:0] late_beat_q;\n"
                      "  always_ff @(posedge clk_core) begin\n"
                      "    late_valid_q <= pair_valid_q;\n"
                      "    late_beat_q  <= {pair_tuser_q, pair_last_q, pair_data_q};\n"
                      "  end\n"
                      "  assign arrive    = late_valid_q;\n"
                      "  assign beat_in   = late_beat_q;\n")],
    "pair-bit-hold": [(SERIALIZER, PAIR_WRITE,
                       "      pair_tuser_q <= rot_tuser;\n"
                       "    end else begin\n"
                       "      pair_data_q  <= pair_data_q ^ 64'h4;\n"
                       "    end\n"),
                      (SERIALIZER, PAIR_OUT,
                       "  assign arrive    = pair_valid_q;\n"
                       "  assign beat_in   = {pair_tuser_q, pair_last_q, pair_data_q ^ 64'h4};\n")],
}

CROSSING_LINE = re.compile(r"^CROSSING (.+?)\s+edges\s+(\d+)\s+changed\s+(\d+)\s+in_reset\s+(\d+)\s+"
                           r"judged (\d) first (\S+)$", re.M)
ORDER_LINE = re.compile(r"^ORDER\s+(\S+) divided-clock edges before the clk_core update (\d+) "
                        r"after (\d+)$", re.M)


def fail(message):
    print(f"FAIL: crossing order, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def prepare_rtl(repo, work, mutation):
    if not mutation:
        return os.path.join(repo, "rtl")
    rtl = os.path.join(work, "rtl_mutated")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(repo, "rtl"), rtl)
    for name, old, new in MUTATIONS[mutation]:
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            fail(f"mutation {mutation} does not apply to {name}")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    return rtl


def build(repo, work, rtl, design, jobs):
    files = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
    sources = ([os.path.join(repo, "tb", "crossing", "crossing_cells.sv")]
               + sorted(os.path.join(repo, "tb", "macros", name)
                        for name in os.listdir(os.path.join(repo, "tb", "macros")))
               + files
               + [os.path.join(repo, name) for name in design["bench"]["files"]]
               + [os.path.join(repo, "tb", "crossing", "crossing_checks.sv")])
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "--top-module", design["bench"]["top"],
               "-o", "bench", "-j", str(jobs), "--output-groups", str(jobs),
               "--output-split-cfuncs", "1000", f"-I{rtl}"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(work, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        fail("testbench did not build")
    return binary


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(repo, binary, work, plusargs, mode, period, timeout):
    name = run_name(plusargs)
    log = os.path.join(work, f"{mode}.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}", "+crossing_cells"]
    if mode == "silicon":
        command.append("+silicon_order")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=repo,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    with open(log) as handle:
        text = handle.read()
    return name, mode, status, text


def judge(name, mode, status, text):
    """Problems of one run, and its crossing counts"""
    problems = []
    bench_pass = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    if not bench_pass:
        first = re.search(r"^(ERROR .*|BENCH FAIL.*)$", text, re.M)
        problems.append(f"bench {first.group(1)[:150] if first else f'status {status}, no verdict'}")
    order = ORDER_LINE.search(text)
    crossings = {match[0]: tuple(int(value) for value in match[1:5]) + (match[5],)
                 for match in CROSSING_LINE.findall(text)}
    if not order or len(crossings) == 0:
        problems.append("no ORDER or CROSSING report")
        return bench_pass, problems, crossings
    before, after = int(order.group(2)), int(order.group(3))
    if mode == "zero-delay" and (before != 0 or after == 0):
        problems.append(f"divided clocks not in zero-delay order ({before} before, {after} after)")
    if mode == "silicon" and (after != 0 or before == 0):
        problems.append(f"divided clocks not in silicon order ({before} before, {after} after)")
    if mode == "zero-delay":
        for crossing, (edges, changed, in_reset, judged, first) in crossings.items():
            if edges == 0:
                problems.append(f"no shared edge judged for {crossing}")
            if judged and changed:
                problems.append(f"{crossing} changed at {changed} shared edges, first at {first} ns")
    return bench_pass, problems, crossings


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bench runs in zero-delay and silicon clock order")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="limit of one run in seconds")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS),
                        help="run on a copy of the RTL with a planted crossing fault")
    parser.add_argument("--only", help="comma-separated run names, for example test=workload")
    args = parser.parse_args()

    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(repo, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.work, exist_ok=True)

    rtl = prepare_rtl(repo, args.work, args.mutate)
    binary = build(repo, args.work, rtl, design, args.jobs)

    runs = design["bench"]["plusargs"]
    if args.only:
        wanted = set(args.only.split(","))
        runs = [plusargs for plusargs in runs if run_name(plusargs) in wanted]
        if not runs:
            fail(f"no run named {args.only}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, repo, binary, args.work, plusargs, mode, period,
                               args.timeout)
                   for plusargs in runs for mode in MODES]
        results = [future.result() for future in futures]

    # Table of runs
    if args.mutate:
        print(f"crossing order: planted fault {args.mutate} in a copy of the RTL")
    print(f"{'run':<32}{'order':<12}{'bench':<7}problems")
    totals = {}
    failed = 0
    bench_result = {}
    for name, mode, status, text in results:
        bench_pass, problems, crossings = judge(name, mode, status, text)
        bench_result[(name, mode)] = bench_pass
        failed += bool(problems)
        print(f"{name:<32}{mode:<12}{'pass' if bench_pass else 'FAIL':<7}"
              + ("; ".join(problems) if problems else "-"))
        if mode == "zero-delay":
            for crossing, (edges, changed, in_reset, judged, _) in crossings.items():
                total = totals.setdefault(crossing, [0, 0, 0, judged])
                total[0] += edges
                total[1] += changed
                total[2] += in_reset

    # Sums over the zero-delay runs
    print()
    print(f"{'crossing (zero-delay runs)':<52}{'edges':>10}{'changed':>9}{'in reset':>10}  judged")
    for crossing, (edges, changed, in_reset, judged) in totals.items():
        print(f"{crossing:<52}{edges:>10}{changed:>9}{in_reset:>10}  {'yes' if judged else 'no'}")

    hidden = [name for name, mode, _, _ in results
              if mode == "silicon" and not bench_result[(name, "silicon")]
              and bench_result.get((name, "zero-delay"))]
    if hidden:
        print(f"crossing order: passes in zero-delay order, fails in silicon order: {' '.join(hidden)}")
    if failed:
        print(f"FAIL: crossing order, {failed} of {len(results)} runs with problems")
        return 1
    print(f"PASS: crossing order, {len(results)} runs, no judged source changed at a shared edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
