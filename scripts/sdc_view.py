#!/usr/bin/env python3
"""Stand-alone SDC view: the committed constraints of one mode with the grade and the reference pins resolved."""

import argparse
import re
import sys
from pathlib import Path

CONDITION = re.compile(r"^if \{(!?)\[info exists ::env\((\w+)\)\]\} \{$")
MEAN = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
# what sign-off's reading sets: the grade's period and nothing else
FLOW_ONLY = {"HTV_FLOW_SCAN_FREE", "HTV_VIEW"}


def resolve(lines, environment):
    """Lines of the SDC with each if {[info exists ::env(NAME)]} block kept or dropped."""
    kept = []
    stack = []
    for line in lines:
        text = line.strip()
        match = CONDITION.match(text)
        if match:
            present = match.group(2) in environment
            stack.append([match.group(1) == "!" and not present or match.group(1) == "" and present])
            continue
        if stack and text == "} else {":
            stack[-1][0] = not stack[-1][0]
            continue
        if stack and text == "}":
            stack.pop()
            continue
        if all(frame[0] for frame in stack):
            kept.append(line[2 * len(stack):] if line.startswith("  " * len(stack)) else line)
    if stack:
        raise ValueError("unbalanced if block")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--references", required=True, type=Path, help="lines 'CLOCK PIN' from flow/sdc_views.tcl")
    parser.add_argument("--period", required=True, help="core clock period of the grade in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    references = {}
    for line in arguments.references.read_text().splitlines():
        clock, pin = line.split(maxsplit=1)
        references[clock] = pin
    environment = {"HTV_CORE_PERIOD"}
    lines = resolve(arguments.source.read_text().splitlines(), environment)

    out = [f"# {arguments.title}",
           f"# Written by make views (scripts/sdc_view.py) from {arguments.source.name}; do not edit.",
           "# The budgets count from the register clock pins named below, which were nearest the mean",
           "# clock arrival of this layout at this corner."]
    previous_blank = False
    for line in lines[1:]:
        text = line.strip()
        if text == "source /opt/signoff/sdc.tcl":
            line = "set_propagated_clock [all_clocks]"
            text = line
        if text.startswith("#") and "HTV_" in text:
            continue
        if text.startswith("set core_period "):
            line = f"set core_period {arguments.period}"
        match = MEAN.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                print(f"sdc_view: no reference pin for {clock} in {arguments.references}")
                return 1
            line = f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"
        if "::env(" in line or "at_mean_arrival" in line:
            print(f"sdc_view: cannot resolve '{text}'")
            return 1
        blank = not text
        if blank and previous_blank:
            continue
        previous_blank = blank
        out.append(line)
    arguments.out.write_text("\n".join(out).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
