#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate-level netlist, and no SLVT on the clock network."""
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PORTS = ("clk", "ring_clk")
# cells that carry a clock from an input pin to their output
CLOCK_STAGES = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ICG")


def clock_stage(master):
    for prefix, pins in CLOCK_STAGES.items():
        if master.startswith(prefix):
            return pins
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST.v")
        return 2
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    cells = []
    for master, flavour, name, body in CELL.findall(text):
        if master.startswith(PHYSICAL):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, flavour, name, pins))
    counts = {}
    for master, flavour, name, pins in cells:
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells found in", sys.argv[1])
        return 1

    # Clock nets: the clock ports and every net that a buffer, inverter, delay cell or clock gate
    # drives from a clock net.
    by_input = {}
    for cell in cells:
        stage = clock_stage(cell[0])
        if stage and stage[0] in cell[3]:
            by_input.setdefault(cell[3][stage[0]], []).append(cell)
    clock_nets = set(CLOCK_PORTS)
    clock_cells = []
    pending = list(CLOCK_PORTS)
    while pending:
        net = pending.pop()
        for cell in by_input.get(net, []):
            output = cell[3].get(clock_stage(cell[0])[1])
            clock_cells.append(cell)
            if output and output not in clock_nets:
                clock_nets.add(output)
                pending.append(output)
    if not clock_cells:
        print("FAIL no clock buffer or gate found behind", " or ".join(CLOCK_PORTS))
        return 1

    failed = False
    slvt_clock = sorted({f"{name} ({master})" for master, flavour, name, pins in clock_cells if flavour == "SL"})
    slvt_registers = sorted(f"{name} ({master})" for master, flavour, name, pins in cells
                            if flavour == "SL" and master.startswith(REGISTERS))
    print(f"cells {total}", " ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print(f"clock network: {len(clock_nets)} nets, {len(clock_cells)} buffers, inverters and gates")
    print(f"FIGURE slvt_share_pct {100.0 * counts.get('SL', 0) / total:.2f}")
    share = 100.0 * counts.get("SL", 0) / total
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.2f}% is above {LIMIT_PCT}%")
        failed = True
    else:
        print(f"PASS SLVT share {share:.2f}% is within {LIMIT_PCT}%")
    if slvt_clock:
        print(f"FAIL {len(slvt_clock)} SLVT cells on the clock network: {', '.join(slvt_clock)}")
        failed = True
    else:
        print("PASS every clock buffer, inverter and gate is LVT")
    if slvt_registers:
        print(f"FAIL {len(slvt_registers)} SLVT registers or clock gates: {', '.join(slvt_registers[:20])}")
        failed = True
    else:
        print("PASS every register and clock gate is LVT")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
