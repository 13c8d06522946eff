#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# late_sync.py   Twiddle ring-reset sweep with late synchronizers
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
CELLS = os.path.join(REPO, "tb", "late_sync")

TWIDDLE_BLOCK = "u_fft.u_twiddle_w4096"
TW_REQ_SYNC = TWIDDLE_BLOCK + ".u_tw_req_sync"

# First-stage flops of the two synchronizers in the final netlist
NETLIST_FLOPS = {
    "tw_req":     TW_REQ_SYNC + ".meta_q$_DFF_P_",
    "ring_reset": TWIDDLE_BLOCK + ".u_ring_rst_sync.meta_q$_DFF_P_",
}

KIT_CELLS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def fail(message):
    print(f"FAIL: late_sync, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def macro_models(root, work, flow_home):
    """The kit's 256x128 macro with the write stored, not ORed, and the
    project's own macro models. The bench brings fakeram_256x64."""
    with open(os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x128.v")) as handle:
        text = handle.read()
    text, count = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
    if count != 1:
        fail("the kit's fakeram_256x128 model has no write to correct")
    path = os.path.join(work, "macro_models.v")
    macros = os.path.join(root, "tb", "macros")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text + "\n")
        for name in sorted(os.listdir(macros)):
            handle.write(f'`include "{os.path.join(macros, name)}"\n')
    return path


def gate_netlist(args, work, stdcell):
    """The netlist flattened to one module with Yosys. Combinational cells
    become assignments, and flops, clock gates and macros stay instances.
    Every threshold flavour is named as the regular cell, and the flops named
    for a role become late_dff or late_sdff."""
    with open(args.netlist) as handle:
        text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", handle.read())
    for name in (args.tw_req_flop, args.ring_reset_flop):
        escaped = re.escape(name if re.match(r"^[A-Za-z_]\w*$", name) else "\\" + name + " ")
        text, count = re.subn(r"\b(DFFHQN|SDFH)(x\d+_ASAP7_75t_R)(\s+" + escaped + r"\s*\()",
                              lambda match: ("late_dff" if match[1] == "DFFHQN" else "late_sdff") + match[3], text)
        print(f"late_sync: {name} {'is a late flop' if count == 1 else 'not found'} in the netlist")
    renamed = os.path.join(work, "netlist.v")
    with open(renamed, "w") as handle:
        handle.write(text)

    # Kit cells and macro interfaces without their timing, and without the
    # primitives that no used cell needs
    def plain_verilog(paths, target):
        with open(target, "w") as handle:
            for path in paths:
                with open(path) as source:
                    body = source.read()
                body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.M | re.S)
                body = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", body, flags=re.M | re.S)
                handle.write(re.sub(r"^\s*`(celldefine|endcelldefine|timescale).*$", "", body, flags=re.M))
        return target

    cells = plain_verilog([os.path.join(stdcell, name) for name in KIT_CELLS], os.path.join(work, "kit_cells.v"))
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        for flop in ("late_dff", "DFFHQNx1_ASAP7_75t_R", "DFFHQNx2_ASAP7_75t_R", "DFFHQNx3_ASAP7_75t_R"):
            handle.write(f"module {flop} (output QN, input D, input CLK); endmodule\n")
        for flop in ("late_sdff", "SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R", "SDFHx3_ASAP7_75t_R",
                     "SDFHx4_ASAP7_75t_R"):
            handle.write(f"module {flop} (output QN, input D, input SE, input SI, input CLK); endmodule\n")
        for size in range(1, 6):
            handle.write(f"module ICGx{size}_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule\n")

    macros = [os.path.join(args.root, "tb", "macros", name)
              for name in sorted(os.listdir(os.path.join(args.root, "tb", "macros")))]
    macros += [os.path.join(stdcell, "..", name) for name in ("fakeram_256x128.v", "fakeram_256x64.v")]
    macros = plain_verilog(macros, os.path.join(work, "macro_ports.v"))
    flat = os.path.join(work, "flat.v")
    script = "; ".join([f"read_verilog -lib {stubs}", f"read_verilog -lib {macros}"]
                       + [f"read_verilog {cells}", f"read_verilog {renamed}", "hierarchy -top ilheus_ifft",
                          "flatten", "opt_clean", f"write_verilog -noattr {flat}"])
    start = time.time()
    log = os.path.join(work, "flatten.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            print(handle.read()[-3000:], end="")
        fail(f"the netlist did not flatten, see {log}")
    print(f"late_sync: netlist flattened in {time.time() - start:.0f} s")

    # Yosys drops a flop whose output drives nothing, such as an unused spare
    with open(flat) as handle:
        text = handle.read()
    args.kept = [name for name in (args.tw_req_flop, args.ring_reset_flop)
                 if re.search(r"\blate_s?dff\s+\\?" + re.escape(name) + r"\s", text)]
    for name in (args.tw_req_flop, args.ring_reset_flop):
        if name not in args.kept:
            print(f"late_sync: {name} drives nothing and was dropped by the flattening")
    return flat


def build(args, design, work):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    bench = [os.path.join(args.root, name) for name in design["bench"]["files"]]
    if args.netlist:
        design_files = [gate_netlist(args, work, stdcell)]
    else:
        design_files = [os.path.join(args.rtl, os.path.basename(name)) for name in design["files"]
                        if os.path.basename(name) != "ifft_sync_bit.sv"]
        design_files += [os.path.join(CELLS, "late_sync_bit.sv")] + [os.path.join(stdcell, name) for name in KIT_CELLS]

    # Of two modules with one name Verilator keeps the first, so the bench's
    # cell models go ahead of the kit's.
    sources = ([os.path.join(CELLS, "late_cells.sv")] + bench + [macro_models(args.root, work, flow_home)]
               + design_files)
    command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps"] + WARNINGS
               + ["-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
                  "--Mdir", os.path.join(work, "obj"), "--top-module", design["bench"]["top"],
                  "-o", "bench", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                  "--output-groups", str(args.jobs), "--output-split-cfuncs", "1000",
                  "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                  f"-I{args.rtl}", f"-I{args.root}"] + sources)
    log = os.path.join(work, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(work, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        with open(log) as handle:
            print("".join(line for line in handle if "%Error" in line)[:3000], end="")
        fail(f"testbench did not build, see {log}")
    print(f"late_sync: built in {time.time() - start:.0f} s")
    return binary


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def simulate(args, binary, work, number, phase_ns, late, period):
    words = [binary, f"+verilator+seed+{number + 1}", "+test=twiddle_reset", "+max_errors=100",
             "+list_sync", f"+period_ns={period}", f"+ring_start_ns={phase_ns:.5f}"]
    if args.netlist:
        words.append("+verilator+rand+reset+2")
    if late:
        words.append("+late_sync=" + ",".join(late))
    log = os.path.join(work, f"run{number:03d}.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=args.root,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    with open(log) as handle:
        text = handle.read()
    return {"number": number, "phase_ns": phase_ns, "late": late, "status": status, "text": text,
            "seconds": time.time() - start, "log": log, "command": " ".join(words)}


def judge(run):
    text = run["text"]
    problems = []
    if run["status"] != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        first = re.search(r"^(ERROR at [^\n]*|BENCH FAIL[^\n]*)$", text, re.M)
        problems.append(first.group(1)[:160] if first else f"status {run['status']}, no verdict")
    for name in run["late"]:
        edges = [int(count) for path, count in re.findall(r"^LATE (\S+) edges (\d+)$", text, re.M)
                 if path.endswith(name)]
        if len(edges) != 1:
            problems.append(f"{name}: {len(edges)} late instances")
        elif edges[0] == 0:
            problems.append(f"{name}: never resolved late")
    return problems


def sites(args, binary, work, period):
    """The instance names of each synchronizer role"""
    if args.netlist:
        roles = {"tw_req": args.tw_req_flop, "ring_reset": args.ring_reset_flop}
        return {role: name for role, name in roles.items() if name in args.kept}
    run = simulate(args, binary, work, 999, 1.13, [], period)
    found = re.findall(r"^SYNC \S*?\.dut\.(\S+)$", run["text"], re.M)
    roles = {}
    for path in found:
        if path == TW_REQ_SYNC:
            roles["tw_req"] = path
        elif path.startswith(TWIDDLE_BLOCK + "."):
            if "ring_reset" in roles:
                fail(f"two synchronizers besides tw_req in {TWIDDLE_BLOCK}: {roles['ring_reset']}, {path}")
            roles["ring_reset"] = path
    return roles


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Twiddle ring-reset sweep with late synchronizers")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--root", default=REPO, help="tree with design.json, tb/ and tests/cases/")
    parser.add_argument("--rtl", help="RTL folder, default ROOT/rtl")
    parser.add_argument("--netlist", help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--tw-req-flop", default=NETLIST_FLOPS["tw_req"])
    parser.add_argument("--ring-reset-flop", default=NETLIST_FLOPS["ring_reset"])
    parser.add_argument("--phases", type=int, default=8, help="clk_ring start offsets over one clk_core period")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="limit of one run in seconds")
    args = parser.parse_args()

    args.root = os.path.abspath(args.root)
    args.rtl = os.path.abspath(args.rtl or os.path.join(args.root, "rtl"))
    args.jobs = max(1, min(args.jobs, 4))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(args.root, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]

    binary = build(args, design, work)
    roles = sites(args, binary, work, period)
    for role in ("tw_req", "ring_reset"):
        print(f"late_sync: {role:<10} {roles.get(role, 'not found')}")
    missing = [role for role in ("tw_req", "ring_reset") if role not in roles]

    choices = [[]] + [[roles[role]] for role in ("tw_req", "ring_reset") if role in roles]
    if not missing:
        choices.append([roles["tw_req"], roles["ring_reset"]])
    plan = [(1.13 + period * step / args.phases, late)
            for step, late in itertools.product(range(args.phases), choices)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda item: simulate(args, binary, work, item[0], *item[1], period),
                             enumerate(plan)))

    # Table of runs
    print(f"{'run':<5}{'ring_start_ns':<15}{'late':<24}{'seconds':<9}{'result':<8}problems")
    failed = 0
    names = {path: role for role, path in roles.items()}
    for run in runs:
        problems = judge(run)
        failed += bool(problems)
        late = "+".join(names[path] for path in run["late"]) or "none"
        print(f"{run['number']:<5}{run['phase_ns']:<15.5f}{late:<24}{run['seconds']:<9.1f}"
              f"{'FAIL' if problems else 'PASS':<8}{'; '.join(problems)}")

    print(f"late_sync: {'netlist ' + args.netlist if args.netlist else 'RTL ' + args.rtl}")
    if missing:
        print(f"late_sync: no {' or '.join(missing)} synchronizer found, its combinations were not run")
    print(f"{len(runs) - failed} passed, {failed} failed")
    sys.exit(1 if failed or missing else 0)


if __name__ == "__main__":
    main()
