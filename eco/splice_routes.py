#!/usr/bin/env python3
"""Net routing moved between DEF files of one design, for the held-net route of the B0 ECO.

Every net that is routed in the source takes the source's routing. A source net named LEAF__branch
adds its paths to the base net LEAF, which keeps all of its own. Nets that the source holds as
special nets keep the base's routing. Both files
must be written by OpenDB, one net statement to a block of lines.
"""
import argparse
import re
import sys

BRANCH = "__branch"


def read_nets(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice_routes: no NETS section in {path}")
    order = []
    nets = {}
    statement = []
    for line in lines[start + 1:end]:
        if not statement and not line.lstrip().startswith("- "):
            sys.exit(f"splice_routes: unparsed line in {path}: {line}")
        statement.append(line)
        if line.rstrip().endswith(";"):
            name = statement[0].split()[1]
            order.append(name)
            nets[name] = split(statement, path)
            statement = []
    if statement:
        sys.exit(f"splice_routes: unterminated net statement in {path}")
    return lines[:start + 1], order, nets, lines[end:]


def split(statement, path):
    text = "\n".join(statement).rstrip()
    text = text[:-1].rstrip()
    if "+ ROUTED" not in text:
        if re.search(r"\+ (FIXED|COVER|NOSHIELD)", text):
            sys.exit(f"splice_routes: routing other than ROUTED in {path}: {statement[0]}")
        return text, []
    head, _, routing = text.partition("+ ROUTED")
    paths = [path_text.strip() for path_text in re.split(r"\n\s*NEW ", routing)]
    return head.rstrip(), paths


def compose(head, paths):
    if not paths:
        return head + " ;"
    lines = [head, "      + ROUTED " + paths[0]]
    lines += ["      NEW " + path_text for path_text in paths[1:]]
    return "\n".join(lines) + " ;"


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("source")
parser.add_argument("output")
arguments = parser.parse_args()

prefix, order, nets, suffix = read_nets(arguments.base)
_, _, source, _ = read_nets(arguments.source)

taken = 0
branches = 0
for name, (head, paths) in source.items():
    if not paths:
        continue
    if name.endswith(BRANCH):
        leaf = name[:-len(BRANCH)]
        if leaf not in nets or not nets[leaf][1]:
            sys.exit(f"splice_routes: branch {name} has no routed net {leaf} in the base")
        nets[leaf] = (nets[leaf][0], nets[leaf][1] + paths)
        branches += 1
    elif name in nets:
        nets[name] = (nets[name][0], paths)
        taken += 1

unrouted = [name for name in order if not nets[name][1] and nets[name][0].count("(") >= 2]
with open(arguments.output, "w") as handle:
    handle.write("\n".join(prefix) + "\n")
    for name in order:
        handle.write(compose(*nets[name]) + "\n")
    handle.write("\n".join(suffix))
print(f"splice_routes: {taken} nets routed from {arguments.source}, {branches} leaf branches added, "
      f"{len(unrouted)} nets with two or more pins left unrouted")
for name in unrouted[:20]:
    print(f"  unrouted {name}")
if unrouted:
    sys.exit(1)
