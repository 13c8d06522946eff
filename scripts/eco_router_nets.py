#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_router_nets.py   Nets that a failed ECO routing pass named
# ------------------------------------------------------------------------------
# Reads the log of a detailed routing pass that stopped and writes, one a
# line, every net that the router named as broken or unreachable, together
# with the names already in the output file. A name into which another
# thread's output ran is written in both readings; the release step skips
# the one that the database does not hold. It fails when the log names
# none, since the routing cannot then be helped by releasing wires.
import re
import sys

PATTERNS = [
    re.compile(r"checkConnectivity break, net (\S+)"),
    re.compile(r"^Error: (\S+) \d+ pin not visited"),
    re.compile(r"\[ERROR DRT-1231\].*?\bnet (\S+)"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_router_nets.py ROUTE_LOG NETS_FILE")
    log, out = sys.argv[1:]
    names = set()
    try:
        with open(out) as handle:
            names.update(line.strip() for line in handle if line.strip())
    except FileNotFoundError:
        pass
    found = set()
    with open(log, errors="replace") as handle:
        for line in handle:
            # several threads write into one line at times
            for part in re.split(r"(?=Error: )", line):
                for pattern in PATTERNS:
                    match = pattern.search(part)
                    if match:
                        name = match.group(1).rstrip(".,;")
                        found.add(name)
                        # another thread's count can run into the name
                        split = re.match(r"\d+(\D.*)", name)
                        if split:
                            found.add(split.group(1))
    if not found:
        sys.exit(f"eco_router_nets.py: {log} names no net; the routing failed for another reason")
    names.update(found)
    with open(out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"{len(found)} nets named in {log}, {len(names)} in {out}")


if __name__ == "__main__":
    main()
