#!/usr/bin/env python3
# =============================================================================
# slack_by_clock.py : sign-off slack by clock, mode and corner
# =============================================================================
"""Reads the timing tables (timing/MODE/CORNER/sta.tsv) of sign-off runs and
prints, for each mode, corner and clock, the worst and total negative setup
slack, the failing setup endpoints and the worst hold slack, in ps. An
endpoint takes the clock of its own cell's clock pin, a port the clock of the
register that launches it, and a clock gate's enable the name gates."""

import argparse
import os
import sys
from collections import defaultdict


def read_table(path):
    sinks = {}
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 3:
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit(f"unreadable slack line in {path}: {line.strip()}")
                rows.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"no slack lines in {path}")
    return sinks, rows


def clock_of(sinks, endpoint, startpoint):
    instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
    if instance in sinks:
        return sinks[instance]
    if endpoint.endswith("/ENA"):
        return "gates"
    launch = startpoint.rsplit("/", 1)[0] if "/" in startpoint else None
    return sinks.get(launch, "unclocked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=SIGNOFF_RUN_FOLDER")
    args = parser.parse_args()
    for item in args.runs:
        label, folder = item.split("=", 1)
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
                if not os.path.isfile(path):
                    sys.exit(f"missing {path}")
                sinks, rows = read_table(path)
                setup = defaultdict(list)
                hold = defaultdict(list)
                for kind, slack, endpoint, startpoint in rows:
                    clock = clock_of(sinks, endpoint, startpoint)
                    (setup if kind == "max" else hold)[clock].append(slack)
                for clock in sorted(set(setup) | set(hold)):
                    late = setup.get(clock, [])
                    early = hold.get(clock, [])
                    negative = [slack for slack in late if slack < 0]
                    print(f"{label:8} {mode:6} {corner:3} {clock:10} "
                          f"setup {min(late) if late else float('nan'):9.1f} "
                          f"tns {sum(negative):8.1f} failing {len(negative):5d} "
                          f"hold {min(early) if early else float('nan'):8.1f} "
                          f"endpoints {len(late):6d}")


if __name__ == "__main__":
    main()
