#!/usr/bin/env python3
"""Nets whose wires differ between two routes written by scripts/route_geometry.tcl."""
import argparse
import sys


def read(path):
    nets = {}
    types = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t", 2)
            if len(fields) != 3:
                sys.exit(f"compare_routes: unparsed line in {path}: {line.strip()}")
            name, types[name], nets[name] = fields
    if not nets:
        sys.exit(f"compare_routes: no nets in {path}")
    return nets, types


def runs(geometry):
    """Wire runs as {track: [(low, high)]} and the set of vias"""
    if geometry == "unrouted":
        return {}, set()
    wires, _, vias = geometry.partition("\t")
    tracks = {}
    for run in wires.split():
        track, _, span = run.rpartition(":")
        low, high = (int(value) for value in span.split("-"))
        tracks.setdefault(track, []).append((low, high))
    return tracks, set(vias.split())


def kept(before, after):
    """True when every wire run and via of before lies within after"""
    before_tracks, before_vias = runs(before)
    after_tracks, after_vias = runs(after)
    for track, spans in before_tracks.items():
        for low, high in spans:
            if not any(a_low <= low and high <= a_high for a_low, a_high in after_tracks.get(track, [])):
                return False
    return before_vias <= after_vias


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--exclude", action="append", default=[], help="net name prefix left out of the count")
parser.add_argument("--list", type=int, default=10, help="changed nets to print")
parser.add_argument("--held-clocks", metavar="BRANCHES",
                    help="fail unless every clock net keeps its wires; the leaves named in the first column "
                         "of BRANCHES may only gain wires")
arguments = parser.parse_args()

before, before_types = read(arguments.before)
after, _ = read(arguments.after)
excluded = lambda name: any(name.startswith(prefix) for prefix in arguments.exclude)
common = [name for name in before if name in after and not excluded(name)]
changed = [name for name in common if before[name] != after[name]]
removed = [name for name in before if name not in after and not excluded(name)]
added = [name for name in after if name not in before and not excluded(name)]
print(f"nets in both routes {len(common)}, wires changed {len(changed)} ({100.0 * len(changed) / len(common):.2f}%)")
print(f"nets only before {len(removed)}, only after {len(added)}")
for name in changed[:arguments.list]:
    print(f"  changed {name}")

if arguments.held_clocks:
    with open(arguments.held_clocks) as handle:
        leaves = {line.split("\t")[0] for line in handle if line.strip()}
    if not leaves:
        sys.exit(f"compare_routes: no leaves in {arguments.held_clocks}")
    clocks = [name for name in before if before_types[name] == "CLOCK"]
    failures = []
    for name in clocks:
        if name not in after:
            failures.append(f"clock net {name} is missing after")
        elif name in leaves:
            if before[name] == after[name]:
                failures.append(f"leaf {name} gained no wire")
            elif not kept(before[name], after[name]):
                failures.append(f"leaf {name} lost an A0 wire or via")
        elif before[name] != after[name]:
            failures.append(f"clock net {name} changed")
    missing = leaves - set(clocks)
    failures += [f"leaf {name} is not a clock net before" for name in sorted(missing)]
    print(f"clock nets {len(clocks)}: {len(clocks) - len(leaves)} held, {len(leaves)} leaves that may only gain wires, "
          f"{len(failures)} failures")
    for failure in failures[:arguments.list]:
        print(f"  {failure}")
    if failures:
        sys.exit(1)
