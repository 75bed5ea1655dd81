#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate-level netlist."""
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST.v")
        return 2
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    counts = {}
    for master, flavour in CELL.findall(text):
        if master.startswith(PHYSICAL):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells found in", sys.argv[1])
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    print(f"cells {total}", " ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.2f}% is above {LIMIT_PCT}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is within {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
