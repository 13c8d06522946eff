#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_lookahead.py   Lookahead case files from the reference model
# ------------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import ilheus_model as model  # noqa: E402

GENERATOR = "tests/cases/lookahead/gen_lookahead.py"

# Slot 1 takes 20 elements, five beats
ACTIVE_COUNTS = [16, 20, 12, 28, 32, 24, 12, 32]
SCALINGS      = [0x555, 0xAAA, 0x5A5, 0xA5A, 0x596, 0x699, 0x565, 0x9A9]

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# name: one letter a slot (N for 4,096 points, L for 2,048 with the DC bin
# kept at zero, M for 4,096 muted), the commands whose packets are sent in
# this order, and those of them that the model does not see. Each case ends
# with a packet for a later command, so that a loader that drops the first
# one resyncs on it and the case still ends.
CASES = {
    "entry1_slots2":       ("NN",       [1, 2],          []),
    "entry2_slots7":       ("NNNNNNN",  [2, 3],          []),
    "entry3_slots1":       ("L",        [3, 4],          []),
    "entry4_slots8":       ("NNNLNNNL", [4, 5],          []),
    "entry5_slots4":       ("NNNN",     [5, 6, 7, 8],    []),
    "entry6_slots3":       ("LML",      [6, 8],          []),
    "entry7_slots5":       ("NLNLN",    [7, 8],          []),
    "reset_entry7_slots6": ("NNNNNN",   [7, 8],          []),
    "reset_entry1_slots1": ("N",        [1, 2],          []),
    "drop_full_slots2":    ("NN",       [8, 0],          []),
    "drop_stopped_slots1": ("N",        [0, 1, 2, 9, 3], [9]),
}

# The stopped case clears run once the lookahead holds commands 0 to 7, so
# packet 9 matches none of the five held after packets 0 to 2 and is dropped.
# The model fills its lookahead regardless of run, so it is given the packets
# without packet 9. A packet dropped ahead of a resync that matches the head
# leaves the output as it was.
EXTRA_STATUS = {
    "drop_stopped_slots1": model.STATUS_PACKET_DROPPED,
}


def descriptors(name, kinds):
    rng = random.Random(name)
    slot_set = []
    for c, kind in enumerate(kinds):
        fields = dict(active_count=0 if kind == "M" else ACTIVE_COUNTS[c], scaling=SCALINGS[c],
                      ramp_step=rng.getrandbits(32) | 1, phase_increment=rng.getrandbits(32) | 1)
        slot_set.append(gen_cases.lte_slot(**fields) if kind == "L" else gen_cases.nr_slot(**fields))
    return slot_set


def stimulus(name):
    kinds, sent, unseen = CASES[name]
    rng = random.Random(name + "/data")
    slot_set = descriptors(name, kinds)
    order = gen_cases.commands(slot_set, max(sent) + 1)
    beats = []
    model_beats = []
    for number in sent:
        command = order[number]
        packet = gen_cases.packet(command.tuser, gen_cases.qam64(rng, command.active_count))
        beats += packet
        if number not in unseen:
            model_beats += packet
    return slot_set, beats, model_beats

# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def write_hex(path, title, lines, width):
    with open(path, "w") as handle:
        handle.write(f"// {title}, written by {GENERATOR} --width {width}\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(name, folder, width, table):
    slot_set, beats, model_beats = stimulus(name)
    result = model.run_case(slot_set, model_beats, table, width)
    status = result.status | EXTRA_STATUS.get(name, 0)
    saturation = model.STATUS_IFFT_SATURATION | model.STATUS_ROTATOR_SATURATION
    if status & saturation:
        raise SystemExit(f"{name}: the model saturates, STATUS {status:03X}")

    folder.mkdir(parents=True, exist_ok=True)
    writes = gen_cases.config_writes(slot_set)
    write_hex(folder / "config.hex", f"{name}: ring writes",
              [f"{address:04X}{data:08X}" for address, data in writes], width)
    write_hex(folder / "twiddle.hex", f"{name}: twiddle table",
              [f"{s & 0xFFFF:04X}{c & 0xFFFF:04X}" for c, s in table], width)
    write_hex(folder / "input.hex", f"{name}: s_axis beats",
              [f"{tlast:01X}{tuser:02X}{tdata:032X}" for tdata, tlast, tuser in beats], width)
    write_hex(folder / "expected.hex", f"{name}: m_axis beats",
              [f"{tlast:01X}{tuser:02X}{tdata:016X}" for tdata, tlast, tuser in result.beats], width)
    write_hex(folder / "symbols.hex", f"{name}: expected symbols",
              [f"{points:04X}{cp_len:04X}" for points, cp_len in result.symbols], width)
    counts = [len(writes), len(beats), len(result.beats), len(result.symbols)]
    write_hex(folder / "counts.hex", f"{name}: config writes, input beats, expected beats, "
              "expected symbols", [f"{count:08X}" for count in counts], width)
    write_hex(folder / "status.hex", f"{name}: STATUS bits", [f"{status:08X}"], width)
    return counts, status


def main():
    parser = argparse.ArgumentParser(description="Writes the lookahead cases, one folder each.")
    parser.add_argument("cases", nargs="*", metavar="CASE", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent,
                        help="output folder (default: this script's folder)")
    parser.add_argument("--width", type=int, default=14, choices=[14, 15, 16],
                        help="IFFT_WIDTH of the design under test (default: 14)")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    table = model.twiddle_table()
    print(f"{'case':20} {'in beats':>9} {'out beats':>9} {'symbols':>7}  status")
    for name in args.cases or list(CASES):
        counts, status = write_case(name, args.out / name, args.width, table)
        print(f"{name:20} {counts[1]:9} {counts[2]:9} {counts[3]:7}  {status:03X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
