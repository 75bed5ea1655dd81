#!/usr/bin/env python3
"""Nets whose wires differ between two routes written by scripts/route_geometry.tcl."""
import argparse
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            name, _, geometry = line.rstrip("\n").partition("\t")
            nets[name] = geometry
    if not nets:
        sys.exit(f"compare_routes: no nets in {path}")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--exclude", action="append", default=[], help="net name prefix left out of the count")
parser.add_argument("--list", type=int, default=10, help="changed nets to print")
arguments = parser.parse_args()

before = read(arguments.before)
after = read(arguments.after)
excluded = lambda name: any(name.startswith(prefix) for prefix in arguments.exclude)
common = [name for name in before if name in after and not excluded(name)]
changed = [name for name in common if before[name] != after[name]]
removed = [name for name in before if name not in after and not excluded(name)]
added = [name for name in after if name not in before and not excluded(name)]
print(f"nets in both routes {len(common)}, wires changed {len(changed)} ({100.0 * len(changed) / len(common):.2f}%)")
print(f"nets only before {len(removed)}, only after {len(added)}")
for name in changed[:arguments.list]:
    print(f"  changed {name}")
