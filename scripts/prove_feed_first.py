#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# prove_feed_first.py   Proof that feed_first falls on segment starts
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

# The assertion goes into a copy of ifft_fft.sv. cmd_q loads at clk_control
# edges, which are the clk_core edges with gate_enable high.
ASSERTION = """
  always_ff @(posedge clk_core) begin
    if (gate_enable) begin
      feed_first_on_segment_start : assert (!feed_first || segment_start);
    end
  end

endmodule
"""

# The ports as the specification and the interface document allow them.
# Functional mode only, since scan_mode bypasses the dividers and scan_en
# opens every clock gate. A core reset lasts at least 32 clk_core cycles, and
# no sync pulse comes in the 8 cycles before its release or the 4 after, where
# it would move the divided clocks once the feeder has left reset.
MODE = """
  logic [5:0] reset_low_cycles;
  logic [3:0] sync_age;
  logic [2:0] release_age;

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 6'd63) begin
      reset_low_cycles <= reset_low_cycles + 6'd1;
    end
    if (sync_in) begin
      sync_age <= '0;
    end else if (sync_age != 4'd15) begin
      sync_age <= sync_age + 4'd1;
    end
    if (!core_rst_n) begin
      release_age <= '0;
    end else if (release_age != 3'd7) begin
      release_age <= release_age + 3'd1;
    end
  end

  always_comb begin
    functional_mode : assume (!scan_mode && !scan_en);
    core_reset_length : assume (!core_rst_n || reset_low_cycles == 6'd0 || reset_low_cycles >= 6'd32);
    sync_before_release : assume (!core_rst_n || reset_low_cycles == 6'd0 || sync_age >= 4'd8);
    sync_after_release : assume (!sync_in || !core_rst_n || release_age >= 3'd4);
  end

endmodule
"""

# The planted fault of the self-test makes the feed counter leave reset one
# element ahead, so that every symbol starts off a segment boundary.
PLANTED = ("      feed_count_q   <= '0;\n", "      feed_count_q   <= 13'd1;\n")

CELLS = """
module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

MACROS = {
    "fakeram_256x128": (8, 128), "fakeram_256x64": (8, 64), "fakeram7_128x64": (7, 64),
}


def fail(message):
    print(f"FAIL: feed_first proof, {message}")
    sys.exit(1)


def macro_stubs(repo):
    """Empty modules for every macro. Their outputs are left free in the proof."""
    text = ""
    for name, (address, width) in MACROS.items():
        text += (f"(* blackbox *)\nmodule {name} (output [{width - 1}:0] rd_out, input [{address - 1}:0] addr_in,\n"
                 f"  input we_in, input [{width - 1}:0] wd_in, input clk, input ce_in);\nendmodule\n")
    for name in ("fakeregfile_64x64", "fakeregfile_32x46"):
        with open(os.path.join(repo, "tb", "macros", f"{name}.v")) as handle:
            head = re.search(rf"module\s+{name}\s*\((.*?)\);", handle.read(), re.S)
        if not head:
            fail(f"no port list in tb/macros/{name}.v")
        text += f"(* blackbox *)\nmodule {name} ({head[1]});\nendmodule\n"
    return text


def append_before_end(path, extra, replace=None):
    with open(path) as handle:
        text = handle.read()
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        fail(f"{os.path.basename(path)} has no endmodule")
    text = text[:end] + extra.lstrip("\n")
    if replace:
        if text.count(replace[0]) != 1:
            fail(f"the planted fault does not apply to {os.path.basename(path)}")
        text = text.replace(*replace)
    with open(path, "w") as handle:
        handle.write(text)


def prepare(repo, work, planted):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(repo, "rtl"), rtl)
    append_before_end(os.path.join(rtl, "ifft_fft.sv"), ASSERTION, PLANTED if planted else None)
    append_before_end(os.path.join(rtl, "ilheus_ifft.sv"), MODE)
    with open(os.path.join(work, "cells.sv"), "w") as handle:
        handle.write(CELLS + macro_stubs(repo))
    return rtl


def write_job(work, rtl, files, engine):
    sources = " ".join([os.path.join(work, "cells.sv")] + [os.path.join(rtl, os.path.basename(name)) for name in files])
    macros = " ".join(f"t:{name}" for name in [*MACROS, "fakeregfile_64x64", "fakeregfile_32x46"])
    job = f"""[options]
mode prove
multiclock on

[engines]
{engine}

[script]
plugin -i slang
read_slang --top ilheus_ifft --single-unit -I {rtl} {sources}
hierarchy -top ilheus_ifft
proc
flatten
delete {macros}
delete -output ilheus_ifft/w:*
opt_clean -purge
setundef -undriven -anyseq
setundef -zero -init
prep -top ilheus_ifft
"""
    path = os.path.join(work, "proof.sby")
    with open(path, "w") as handle:
        handle.write(job)
    return path


def main():
    parser = argparse.ArgumentParser(description="Prove feed_first -> segment_start in ifft_fft")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--minutes", type=float, default=20.0, help="time limit of the proof")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--plant", action="store_true", help="prove a copy with a planted misalignment")
    args = parser.parse_args()

    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(repo, "design.json")) as handle:
        files = json.load(handle)["files"]
    args.work = os.path.abspath(args.work)
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    rtl = prepare(repo, args.work, args.plant)
    job = write_job(args.work, rtl, files, args.engine)

    log = os.path.join(args.work, "sby.log")
    # sby leaves its solver running when it is stopped, so the whole group goes.
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", job, "-d", os.path.join(args.work, "proof")], cwd=args.work,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=60 * args.minutes)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"no verdict within {args.minutes:g} minutes ({'planted fault' if args.plant else 'RTL'}); see {log}")
    with open(log) as handle:
        text = handle.read()
    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if not verdict:
        print("".join(text.splitlines(True)[-15:]), end="")
        fail(f"sby gave no verdict (exit {status}); see {log}")
    if verdict[-1] != "PASS":
        fail(f"sby reads {verdict[-1]} ({'planted fault' if args.plant else 'RTL'}); see {log}")
    print(f"PASS: feed_first proof, feed_first holds only at segment starts ({args.engine}, "
          f"{'planted fault' if args.plant else 'RTL'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
