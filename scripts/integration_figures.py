#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# integration_figures.py   Figures of the integration notes from a build
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

DESIGN = "ilheus_ifft"
CLOCKS = ("clk_core", "clk_div2", "clk_div4", "clk_ring", "clk_ul")
RESETS = ("core_rst_n", "ring_rst_n", "ul_rst_n")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
ABSTRACT_RUNS = tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)

# Static mode pins, held by case analysis, have no arcs in the abstract.
STATIC_INPUTS = ("scan_mode", "scan_en")

# Chain groups by clock, as the mode SDCs time them
CHAIN_GROUPS = (("0 to 12", "clk_core", range(0, 13)),
                ("13, 14", "clk_ring", range(13, 15)),
                ("15", "clk_ul", range(15, 16)))
SHIFT_MHZ = 100.0
INSTANCES = 4

# Spare cell kinds as flow/spares.tcl labels them
SPARE_KINDS = {"inv": "inverter", "buf": "buffer", "nand2": "NAND2", "nor2": "NOR2",
               "aoi21": "AOI21", "oai21": "OAI21", "aoi22": "AOI22", "oai22": "OAI22",
               "xor2": "XOR2", "xnor2": "XNOR2", "ao22": "AO22, MUX2 with an inverter",
               "dff": "D flip-flop, QN output", "tie": "tie-low for the inputs"}
SPARE_FIGURES = ("clusters", "logic_cells_before", "spare_share", "cluster_width", "cluster_height",
                 "tie_fanout_max", "farthest_free_place")

# Checks that a build may lack, named with --not-measured
OPTIONAL = tuple(f"abstract_{run}" for run in ABSTRACT_RUNS) + \
           ("clock_skew_slow_func", "clock_skew_slow_shift", "uplink_stages", "port_loads_SS", "port_loads_FF")


class FigureError(Exception):
    pass


def fail(message):
    raise FigureError(message)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        where = f"{path}:{line_number}" if line_number else path
        fail(f"{where}: '{text}' is not a number")


# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

def ps(value):
    return f"{value:.1f}"


def signed(value):
    if round(value, 1) == 0:
        return "0.0"
    return f"+{value:.1f}" if value > 0 else f"\u2212{abs(value):.1f}"


def span(values):
    return f"{signed(min(values))} to {signed(max(values))}"


def thousands(value):
    return f"{value:,}"


def rst_table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    text = [f".. table:: {caption}", "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

class Build:
    def __init__(self, args):
        self.run = args.run
        self.design = os.path.join(args.build, DESIGN)
        self.own_dirs = [os.path.join(self.design, "own_checks")] + (args.also_checks or [])
        self.signoff = args.signoff or os.path.join(args.build, "signoff", "full")
        self.ports = args.ports or os.path.join(self.design, "integration")
        self.not_measured = set(args.not_measured or [])
        unknown = self.not_measured - set(OPTIONAL)
        if unknown:
            fail(f"--not-measured takes {', '.join(OPTIONAL)}, not {', '.join(sorted(unknown))}")

    def measured(self, check):
        return check not in self.not_measured

    def missing(self):
        return f"not measured in {self.run}"

    # The first own-check folder holding the check's log; its other files
    # must stand in the same folder.
    def own_folder(self, check):
        for folder in self.own_dirs:
            if os.path.isfile(os.path.join(folder, f"{check}.log")):
                return folder
        fail(f"{check}.log is in none of {', '.join(self.own_dirs)} "
             f"(name the check with --not-measured {check} if it did not run)")


# ------------------------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------------------------

def read_insertion(path):
    insertion = {}
    for line_number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"set insertion\((\w+),(max|min)\) (\S+)", line)
        if match:
            insertion[(match.group(1), match.group(2))] = number(match.group(3), path, line_number)
        elif not re.fullmatch(r"# (\w+) at (\S+)", line):
            fail(f"{path}:{line_number}: unparsed line '{line}'")
    for clock in CLOCKS:
        for side in ("max", "min"):
            if (clock, side) not in insertion:
                fail(f"{path}: no insertion for {clock} {side}")
    return insertion


def read_flat(path):
    lines = read_lines(path)
    if not lines or lines[0] != "port\tsetup_derated\thold_derated\tsetup\thold":
        fail(f"{path}:1: not the flat table's header")
    slacks = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        slacks[fields[0]] = [None if field == "INF" else number(field, path, line_number) for field in fields[1:]]
    return slacks


def read_directions(path):
    directions = {}
    for line_number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            directions[match.group(3)] = match.group(1)
        elif not re.match(rf"(module {DESIGN}_wrapper \(|\s+{DESIGN} u_block \(|endmodule$)", line):
            fail(f"{path}:{line_number}: unparsed line '{line}'")
    if not directions:
        fail(f"{path}: no port declarations")
    return directions


def read_compare(path, directions):
    lines = read_lines(path)
    header = "port\tflat_setup\tabstract_setup\tsetup_diff\tflat_hold\tabstract_hold\thold_diff\tocv_setup\tocv_hold"
    if not lines or lines[0] != header:
        fail(f"{path}:1: not the comparison's header")
    classes = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        port = fields[0]
        base = port.split("[")[0]
        if base not in directions:
            fail(f"{path}:{line_number}: {port} is not a port of the wrapper")
        direction = "output" if directions[base] == "output" else "input"
        for side, column in (("setup", 3), ("hold", 6)):
            if fields[column] == "-":
                if fields[column - 2] != "INF" or fields[column - 1] != "INF":
                    fail(f"{path}:{line_number}: {port} {side} has no difference but a slack")
                continue
            classes.setdefault((direction, side), []).append((number(fields[column], path, line_number), port))
    for direction in ("input", "output"):
        for side in ("setup", "hold"):
            if (direction, side) not in classes:
                fail(f"{path}: no {direction} {side} comparison")
    return classes


def read_abstract_log(path, run):
    verdict = None
    derates = {}
    for line in read_lines(path):
        match = re.fullmatch(rf"(PASS|FAIL)  abstract_{run}  (\d+) of (\d+) port checks within (\S+) ps "
                             r"\(output hold (\S+) ps\)", line)
        if match:
            verdict = (match.group(1), int(match.group(2)), int(match.group(3)))
        match = re.fullmatch(r"Derates cost the flat block up to (\S+) ps of (setup|hold) slack \((\S+)\)", line)
        if match:
            derates[match.group(2)] = (number(match.group(1), path, 0), match.group(3))
    if verdict is None:
        fail(f"{path}: no verdict line of abstract_{run}")
    for side in ("setup", "hold"):
        if side not in derates:
            fail(f"{path}: no line on the derates' cost of {side} slack")
    return verdict, derates


def read_abstract(build, run):
    check = f"abstract_{run}"
    if not build.measured(check):
        return None
    folder = build.own_folder(check)
    work = os.path.join(folder, "abstract", run)
    directions = read_directions(os.path.join(work, "wrapper.v"))
    verdict, derates = read_abstract_log(os.path.join(folder, f"{check}.log"), run)
    return {
        "insertion": read_insertion(os.path.join(work, "insertion.tcl")),
        "flat": read_flat(os.path.join(work, "flat.tsv")),
        "classes": read_compare(os.path.join(work, "compare.tsv"), directions),
        "verdict": verdict,
        "derates": derates,
        "folder": folder,
    }


# ------------------------------------------------------------------------------
# Other own checks
# ------------------------------------------------------------------------------

def read_clock_check(build, mode):
    check = f"clock_skew_slow_{mode}"
    if not build.measured(check):
        return None
    path = os.path.join(build.own_folder(check), f"{check}.log")
    lines = read_lines(path)
    if not any(re.match(rf"Clock arrivals at slow corner, {mode} mode, spef parasitics", line) for line in lines):
        fail(f"{path}: no arrivals at the slow corner in {mode} mode on the sign-off parasitics")
    domains = {}
    for line_number, line in enumerate(lines, 1):
        if line.split()[:1] != [] and line.split()[0] in CLOCKS:
            words = line.split()
            if len(words) != 9 or words[8] not in ("PASS", "FAIL"):
                fail(f"{path}:{line_number}: unparsed line '{line}'")
            domains[words[0]] = {"max": number(words[4], path, line_number),
                                 "limit": None if words[6] == "-" else number(words[6], path, line_number)}
    for clock in CLOCKS:
        if clock not in domains:
            fail(f"{path}: no row for {clock}")
    return domains


def read_uplink(build):
    if not build.measured("uplink_stages"):
        return None
    path = os.path.join(build.own_folder("uplink_stages"), "uplink_stages.log")
    for line in read_lines(path):
        match = re.match(r"(PASS|FAIL)  uplink_stages  (\d+) of (\d+) bits traced, (\d+) distinct flops, (\d+) faults",
                         line)
        if match:
            return match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(5))
    fail(f"{path}: no verdict line of uplink_stages")


def read_chains(build):
    path = os.path.join(build.design, "scan_chains.txt")
    chains = {}
    for line_number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
        if not match:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        chains.setdefault(int(match.group(1)), []).append(int(match.group(2)))
    expected = {chain for _, _, numbers in CHAIN_GROUPS for chain in numbers}
    if set(chains) != expected:
        fail(f"{path}: chains {sorted(chains)}, expected 0 to 15")
    for chain, positions in chains.items():
        if sorted(positions) != list(range(1, len(positions) + 1)):
            fail(f"{path}: chain {chain} does not count its positions from 1 without a gap")
    return {chain: len(positions) for chain, positions in chains.items()}


def read_spares(build):
    path = os.path.join(build.design, "reports", "spares.rpt")
    kinds, figures = [], {}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] in ("kind", "cluster"):
            continue
        if fields[0] in SPARE_KINDS and len(fields) == 4:
            kinds.append((fields[0], fields[1], int(number(fields[2], path, line_number)),
                          number(fields[3], path, line_number)))
        elif fields[0] == "total" and len(fields) == 3:
            figures["total"] = (int(number(fields[1], path, line_number)), number(fields[2], path, line_number))
        elif fields[0] in SPARE_FIGURES:
            figures[fields[0]] = number(fields[1], path, line_number)
        elif not re.fullmatch(r"spare_\d+|\w+_clearance|candidate_places", fields[0]):
            fail(f"{path}:{line_number}: unparsed line '{line}'")
    missing = [name for name in SPARE_FIGURES + ("total",) if name not in figures]
    if missing or not kinds:
        fail(f"{path}: no {', '.join(missing) or 'kinds'}")
    if sum(cells for _, _, cells, _ in kinds) != figures["total"][0]:
        fail(f"{path}: the kinds do not add up to the total")
    return {"kinds": kinds, "figures": figures}


def read_spare_clocks(build):
    path = os.path.join(build.design, "reports", "5_1_spares_clock.rpt")
    flops = {}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "flop":
            continue
        match = re.fullmatch(r"(spare_\d+)_dff_(\d+)", fields[0])
        if not match or len(fields) != 4 or fields[1] != "clk_core":
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        if fields[2] == "tied_low":
            connection = None
        elif re.fullmatch(r"clkbuf_leaf_\d+", fields[2]):
            connection = (fields[2], number(fields[3], path, line_number))
        else:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        flops.setdefault(match.group(1), {})[int(match.group(2))] = connection
    if not flops:
        fail(f"{path}: no spare flip-flops")
    return flops


def read_slews(build, corner):
    path = os.path.join(build.design, "views", "sdc", f"slews_{corner}.tcl")
    lowest, highest = {}, {}
    for line_number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"set_input_transition -(rise|fall) -(max|min) (\S+) \[get_ports \{(.+)\}\]", line)
        if not match:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        port = match.group(4)
        value = number(match.group(3), path, line_number)
        if port in STATIC_INPUTS:
            continue
        lowest[port] = min(lowest.get(port, value), value)
        highest[port] = max(highest.get(port, value), value)
    if not highest:
        fail(f"{path}: no data input transitions")
    return lowest, highest


def read_port_loads(build, corner):
    if not build.measured(f"port_loads_{corner}"):
        return None
    path = os.path.join(build.ports, f"pin_load_{corner}.tsv")
    lines = read_lines(path)
    header = ("port\tflat_wire_ff\tflat_pin_ff\tabstract_pin_ff\tflat_delay_ps\tabstract_delay_ps\tdelay_diff_ps"
              "\tflat_slew_ps\tabstract_slew_ps")
    if not lines or lines[0] != header:
        fail(f"{path}:1: not the pin load table's header")
    ports = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        ports[fields[0]] = {"wire": number(fields[1], path, line_number),
                            "lumped": number(fields[3], path, line_number),
                            "diff": number(fields[6], path, line_number)}
    if not any(port.startswith("ul_in_") for port in ports):
        fail(f"{path}: no ul_in port")
    return ports


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_signoff(build):
    path = os.path.join(build.signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})

    def figure(key):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
        return figures[key]

    arrivals = {(clock, mode): figure(f"clock_arrival_{clock}_{mode}_SS_ns") * 1000.0
                for clock in CLOCKS for mode in MODES}

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail(f"{path}: no ir check")
    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
        if not match:
            continue
        text = item.get("text", "")
        found = re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", text)
        if not found:
            fail(f"{path}: ir item {item.get('name')}: unparsed text '{text}'")
        drops[match.group(1)] = {"pct": number(found.group(1), path, 0), "limit": number(found.group(2), path, 0),
                                  "mv": number(found.group(3), path, 0), "where": found.group(4),
                                  "x": number(found.group(5), path, 0), "y": number(found.group(6), path, 0),
                                  "status": item.get("status", "?").upper()}
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            fail(f"{path}: no ir item drop/{rail}")

    # The supply voltage as the drop analysis read it
    log = os.path.join(build.signoff, "ir", "VDD.log")
    volts = None
    for line in read_lines(log):
        match = re.fullmatch(r"Supply voltage\s*:\s*(\S+) V", line)
        if match:
            volts = number(match.group(1), log, 0)
    if not volts:
        fail(f"{log}: no supply voltage line")

    return {"arrivals": arrivals, "power": figure("power_mw"), "drops": drops, "volts": volts,
            "die": (figure("die_width_um"), figure("die_height_um"))}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def insertion_table(build, abstracts):
    rows = []
    for label, clock, mode in (("clk_core", "clk_core", "func"), ("clk_div2", "clk_div2", "func"),
                               ("clk_div4", "clk_div4", "func"), ("clk_div2 shift", "clk_div2", "shift"),
                               ("clk_div4 shift", "clk_div4", "shift"), ("clk_ring", "clk_ring", "func"),
                               ("clk_ul", "clk_ul", "func")):
        row = [label]
        for corner in CORNERS:
            abstract = abstracts[f"{mode}_{corner}"]
            for side in ("max", "min"):
                row.append(ps(abstract["insertion"][(clock, side)]) if abstract else build.missing())
        rows.append(row)
    return rst_table(f"Insertion from the clock pin, run {build.run} (ps)",
                     ["Clock", "SS late", "SS early", "FF late", "FF early"], rows)


def arrival_table(build, signoff, clock_checks):
    rows = []
    for clock in CLOCKS:
        row = [clock] + [ps(signoff["arrivals"][(clock, mode)]) for mode in MODES]
        limit = None
        for mode in MODES:
            domains = clock_checks[mode]
            row.append(ps(domains[clock]["max"]) if domains else build.missing())
            if domains:
                limit = domains[clock]["limit"]
        row.append("none" if limit is None else f"{limit:.0f}")
        rows.append(row)
    return rst_table(f"Clock arrival at SS with the specified driver, run {build.run} (ps)",
                     ["Clock", "Mean, func", "Mean, shift", "Latest, func", "Latest, shift", "Limit"], rows)


def reset_table(build, abstracts):
    rows = []
    for reset in RESETS:
        row = [reset]
        for corner in CORNERS:
            abstract = abstracts[f"func_{corner}"]
            if not abstract:
                row.append(build.missing())
                continue
            if reset not in abstract["flat"] or abstract["flat"][reset][0] is None:
                fail(f"flat table of func_{corner}: no derated setup slack for {reset}")
            row.append(ps(abstract["flat"][reset][0]))
        rows.append(row)
    return rst_table(f"Reset pin slack of the flat block, run {build.run} (ps)", ["Pin", "SS", "FF"], rows)


def chain_table(build, lengths):
    rows = []
    for label, clock, numbers in CHAIN_GROUPS:
        values = [lengths[chain] for chain in numbers]
        if len(values) == 1:
            text = str(values[0])
        elif len(values) == 2:
            low, high = sorted(values)
            text = f"{low} and {high}" if low != high else f"{low} each"
        else:
            low, high = min(values), max(values)
            each = f"{low} or {high} each" if high - low == 1 else f"{low} to {high} each" if low != high else f"{low} each"
            text = f"{each} ({thousands(sum(values))})"
        rows.append([label, clock, text])
    return rst_table(f"Scan chains, run {build.run}", ["Chains", "Clock", "Flip-flops"], rows)


def spare_table(build, spares):
    clusters = int(spares["figures"]["clusters"])
    rows = []
    for kind, master, cells, area in spares["kinds"]:
        rows.append([SPARE_KINDS[kind], master, cells // clusters if cells % clusters == 0 else f"{cells / clusters:.1f}",
                     thousands(cells), f"{area:.1f}"])
    cells, area = spares["figures"]["total"]
    rows.append(["all", "", cells // clusters if cells % clusters == 0 else f"{cells / clusters:.1f}",
                 thousands(cells), f"{area:.1f}"])
    return rst_table(f"Spare cells, run {build.run}", ["Kind", "Cell", "Per cluster", "Cells", "Area (\u00b5m\u00b2)"], rows)


def spare_figures(spares):
    figures = spares["figures"]
    source = "reports/spares.rpt"
    return [
        ["10", "spare clusters", f"{int(figures['clusters'])} of {figures['cluster_width']:.2f} by "
         f"{figures['cluster_height']:.2f} \u00b5m", source],
        ["10", "spares without ties against logic cells", f"{figures['spare_share']:.2f}% of "
         f"{thousands(int(figures['logic_cells_before']))}", source],
        ["10", "inputs on one tie cell, at most", f"{int(figures['tie_fanout_max'])}", source],
        ["10", "free row place farthest from a cluster", f"{figures['farthest_free_place']:.1f} \u00b5m", source],
    ]


def spare_clock_table(build, spare_clocks):
    rows = []
    for cluster in sorted(spare_clocks):
        flops = spare_clocks[cluster]
        cells = []
        for index in (0, 1):
            if index not in flops:
                fail(f"5_1_spares_clock.rpt: {cluster}_dff_{index} is missing")
            connection = flops[index]
            cells.append("tied low" if connection is None else f"{connection[0]}, {connection[1]:.1f} \u00b5m")
        rows.append([cluster] + cells)
    return rst_table(f"Spare flip-flop clock pins, run {build.run}", ["Cluster", "dff_0", "dff_1"], rows)


def spare_clock_figures(spare_clocks):
    connections = [connection for flops in spare_clocks.values() for connection in flops.values()]
    joined = [connection for connection in connections if connection is not None]
    farthest = max((distance for _, distance in joined), default=0.0)
    return [["10", "spare flip-flops on leaf nets, tied low",
             f"{len(joined)} (at most {farthest:.1f} \u00b5m from the leaf buffer), {len(connections) - len(joined)}",
             "reports/5_1_spares_clock.rpt"]]


def comparison_table(build, abstracts):
    rows = []
    for run in ABSTRACT_RUNS:
        label = run.replace("_", " ")
        abstract = abstracts[run]
        if not abstract:
            rows.append([label] + [build.missing()] * 5)
            continue
        classes = abstract["classes"]
        row = [label] + [span([value for value, _ in classes[(direction, side)]])
                         for direction in ("input", "output") for side in ("setup", "hold")]
        row.append(abstract["verdict"][0])
        rows.append(row)
    return rst_table(f"Abstract against flat, run {build.run} (ps)",
                     ["Run", "Input setup", "Input hold", "Output setup", "Output hold", "Result"], rows)


# ------------------------------------------------------------------------------
# Figures in the text
# ------------------------------------------------------------------------------

def worst(entries, pick=max):
    return pick(entries, key=lambda entry: entry[0])


def text_figures(build, abstracts, signoff, uplink, lengths, slews, loads, spares, spare_clocks):
    rows = []

    def add(section, name, value, source):
        rows.append([section, name, value, source])

    if abstracts["func_SS"] and abstracts["shift_SS"]:
        earlier = [abstracts["func_SS"]["insertion"][(clock, "max")] - abstracts["shift_SS"]["insertion"][(clock, "max")]
                   for clock in ("clk_div2", "clk_div4")]
        add("1, 2", "divided registers earlier in shift, SS late", f"clk_div2 {earlier[0]:.1f} ps, clk_div4 {earlier[1]:.1f} ps",
            "func_SS, shift_SS")
    else:
        add("1, 2", "divided registers earlier in shift, SS late", build.missing(), "func_SS, shift_SS")

    if uplink:
        verdict, good, total, faults = uplink
        add("5", "uplink bits through two stages", f"{good - faults} of {total} ({verdict})", "own check uplink_stages")
    else:
        add("5", "uplink bits through two stages", build.missing(), "own check uplink_stages")

    if loads["SS"]:
        ul_in = [entry["wire"] for port, entry in loads["SS"].items() if port.startswith("ul_in_")]
        lumped = [entry["lumped"] for port, entry in loads["SS"].items() if port.startswith("ul_in_")]
        add("5", "ul_in port wire", f"{min(ul_in):.1f} to {max(ul_in):.1f} fF", "port_loads.tcl, SS")
        add("5, 9.3", "ul_in pin capacitance, abstract", f"{min(lumped):.1f} to {max(lumped):.1f} fF",
            "port_loads.tcl, SS")
    else:
        add("5", "ul_in port wire", build.missing(), "port_loads.tcl, SS")

    for corner in CORNERS:
        lowest, highest = slews[corner]
        port = max(highest, key=highest.get)
        ul_in = max(value for name, value in highest.items() if name.startswith("ul_in_"))
        add("5, 9.1", f"data input transitions, {corner}",
            f"{min(lowest.values()):.1f} to {highest[port]:.1f} ps (slowest {port}, ul_in up to {ul_in:.1f})",
            "views, input transitions")

    longest = max(lengths.values())
    add("6", "longest chain", f"{longest} flip-flops, {longest / SHIFT_MHZ:.2f} \u00b5s at {SHIFT_MHZ:.0f} MHz",
        "scan_chains.txt")

    milliamps = signoff["power"] / signoff["volts"]
    add("7", "power, workload run", f"{signoff['power']:.1f} mW, {milliamps:.0f} mA at {signoff['volts']:.2f} V, "
        f"{INSTANCES} instances {INSTANCES * milliamps / 1000.0:.2f} A", "sign-off power")
    for rail in ("VDD", "VSS"):
        drop = signoff["drops"][rail]
        add("7", f"static drop, {rail}", f"{drop['pct']:.2f}% ({drop['mv']:.1f} mV, limit {drop['limit']:g}%) "
            f"at {drop['where']} ({drop['x']:.1f}, {drop['y']:.1f}) of {signoff['die'][0]:.1f} x "
            f"{signoff['die'][1]:.1f} \u00b5m, {drop['status']}", "sign-off ir")

    measured = {run: abstract for run, abstract in abstracts.items() if abstract}
    counts = sorted({abstract["verdict"][2] for abstract in measured.values()})
    if counts:
        add("9.2", "port checks in each run", " or ".join(thousands(count) for count in counts),
            ", ".join(measured))
    for corner in CORNERS:
        runs = [run for run in measured if run.endswith(corner)]
        source = ", ".join(runs) if runs else "abstract check"
        if not runs:
            for name in ("abstract pessimism at inputs", "output setup better on the abstract",
                         "derates, setup slack lost", "derates, hold slack lost", "output hold better on the abstract"):
                add("9.2, 9.3", f"{name}, {corner}", build.missing(), source)
            continue
        inputs = [entry + (run,) for run in runs for side in ("setup", "hold")
                  for entry in measured[run]["classes"][("input", side)]]
        value, port, run = worst(inputs, min)
        add("9.2", f"abstract pessimism at inputs, {corner}", f"{-value:.1f} ps ({port}, {run})", source)
        outputs = [entry + (run,) for run in runs for entry in measured[run]["classes"][("output", "setup")]]
        value, port, run = worst(outputs)
        add("9.2", f"output setup better on the abstract, {corner}", f"{value:.1f} ps ({port}, {run})", source)
        for side in ("setup", "hold"):
            value, port, run = worst([measured[run]["derates"][side] + (run,) for run in runs])
            add("9.3", f"derates, {side} slack lost, {corner}", f"{value:.1f} ps ({port}, {run})", source)
        holds = [entry + (run,) for run in runs for entry in measured[run]["classes"][("output", "hold")]]
        value, port, run = worst(holds)
        add("9.3", f"output hold better on the abstract, {corner}", f"{value:.1f} ps ({port}, {run})", source)

    for corner in CORNERS:
        if not loads[corner]:
            add("9.3", f"pin load, driver slower on the abstract, {corner}", build.missing(), f"port_loads.tcl, {corner}")
            continue
        entries = [(entry["diff"], port) for port, entry in loads[corner].items()]
        value, port = worst(entries)
        ul_in = worst([(diff, name) for diff, name in entries if name.startswith("ul_in_")])
        add("9.3", f"pin load, driver slower on the abstract, {corner}",
            f"{value:.1f} ps ({port}), ul_in up to {ul_in[0]:.1f} ps", f"port_loads.tcl, {corner}")

    rows += spare_figures(spares)
    rows += spare_clock_figures(spare_clocks)
    return rst_table(f"Figures quoted in the text, run {build.run}", ["Section", "Figure", "Value", "Source"], rows)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes from a finished build")
    parser.add_argument("--build", default="build", help="build folder holding ilheus_ifft/ and signoff/")
    parser.add_argument("--run", required=True, help="run label for the captions, for example R24")
    parser.add_argument("--signoff", help="sign-off run folder (default BUILD/signoff/full)")
    parser.add_argument("--ports", help="port_loads.tcl outputs (default BUILD/ilheus_ifft/integration)")
    parser.add_argument("--also-checks", action="append", metavar="DIR",
                        help="own-check folder searched after the build's own, for a check run apart")
    parser.add_argument("--not-measured", action="append", metavar="CHECK", choices=OPTIONAL,
                        help="a check that did not run on this build")
    parser.add_argument("--spares", action="store_true",
                        help="section 10 only, from a build that has reached placement")
    parser.add_argument("--spare-clocks", action="store_true",
                        help="the spare flip-flops' clock pins only, from a build that has reached the clock tree")
    args = parser.parse_args()

    try:
        build = Build(args)
        if args.spare_clocks:
            spare_clocks = read_spare_clocks(build)
            print(spare_clock_table(build, spare_clocks))
            print(rst_table(f"Figures quoted in section 10, run {build.run}", ["Section", "Figure", "Value", "Source"],
                            spare_clock_figures(spare_clocks)))
            return 0
        spares = read_spares(build)
        if args.spares:
            print(spare_table(build, spares))
            print(rst_table(f"Figures quoted in section 10, run {build.run}", ["Section", "Figure", "Value", "Source"],
                            spare_figures(spares)))
            return 0
        abstracts = {run: read_abstract(build, run) for run in ABSTRACT_RUNS}
        clock_checks = {mode: read_clock_check(build, mode) for mode in MODES}
        signoff = read_signoff(build)
        uplink = read_uplink(build)
        lengths = read_chains(build)
        slews = {corner: read_slews(build, corner) for corner in CORNERS}
        loads = {corner: read_port_loads(build, corner) for corner in CORNERS}
        spare_clocks = read_spare_clocks(build)
        tables = [
            insertion_table(build, abstracts),
            arrival_table(build, signoff, clock_checks),
            reset_table(build, abstracts),
            chain_table(build, lengths),
            comparison_table(build, abstracts),
            spare_table(build, spares),
            spare_clock_table(build, spare_clocks),
            text_figures(build, abstracts, signoff, uplink, lengths, slews, loads, spares, spare_clocks),
        ]
    except FigureError as error:
        print(f"Error: integration_figures: {error}", file=sys.stderr)
        return 1

    print("\n".join(tables))
    for check in sorted(build.not_measured):
        print(f"Note: {check} not measured in {build.run}", file=sys.stderr)
    for run, abstract in abstracts.items():
        if abstract and abstract["folder"] != build.own_dirs[0]:
            print(f"Note: abstract_{run} read from {abstract['folder']}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
