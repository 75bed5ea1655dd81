#!/usr/bin/env python3
"""Netlist preparation for the scan shift simulation."""
import argparse
import re
import sys

CHAINS = 16
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for body in re.split(r"^\s*module\s+", text, flags=re.M)[1:]:
        name = re.match(r"\\?\S+?(?=[\s(;#])", body).group(0)
        modules[name] = [(cell, instance.lstrip("\\"), dict(CONNECTION.findall(ports)))
                         for cell, instance, ports in INSTANCE.findall(body) if cell not in KEYWORDS]
    return text, modules


def scan_flop_count(modules, name):
    count = 0
    for cell, _, _ in modules[name]:
        if cell in modules:
            count += scan_flop_count(modules, cell)
        elif cell.startswith("SDFH"):
            count += 1
    return count


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            chains[int(fields[0])] = [re.sub(r"\\(.)", r"\1", name) for name in fields[3:]]
            if int(fields[2]) != len(fields) - 3:
                sys.exit(f"{path}: chain {fields[0]} gives length {fields[2]} but lists {len(fields) - 3} flops")
    return chains


def prepare(arguments):
    _, modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"{arguments.netlist} has no module {arguments.top}")
    models = set()
    for path in arguments.models:
        models.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    # Physical-only cells (taps, fillers, decaps) get empty modules, anything else without a model stops the run.
    stubs = set()
    for instances in modules.values():
        for cell, instance, connections in instances:
            if cell in modules or cell in models:
                continue
            if connections:
                sys.exit(f"no simulation model for {cell} (instance {instance})")
            stubs.add(cell)
    with open(arguments.stubs, "w") as stub_file:
        for cell in sorted(stubs):
            stub_file.write(f"module {cell}();\nendmodule\n")

    flops = scan_flop_count(modules, arguments.top)
    lengths = [-1] * CHAINS
    if arguments.chains:
        chains = read_chains(arguments.chains)
        if sorted(chains) != list(range(CHAINS)):
            sys.exit(f"{arguments.chains} does not list chains 0 to {CHAINS - 1}")
        lengths = [len(chains[chain]) for chain in range(CHAINS)]
    with open(arguments.expected, "w") as expected:
        expected.write(" ".join(str(value) for value in [flops] + lengths) + "\n")
    print(f"{arguments.netlist}: {flops} scan flops, empty models for {len(stubs)} cells {' '.join(sorted(stubs))}")


def break_chain(arguments):
    text, modules = read_modules(arguments.netlist)
    flops = {instance: connections for cell, instance, connections in modules[arguments.top]
             if cell.startswith("SDFH")}

    # Move the scan input of a flop in the middle of chain 0 onto the scan input net of a flop of chain 1.
    if arguments.chains:
        chains = read_chains(arguments.chains)
        victim = chains[0][len(chains[0]) // 2]
        donor = chains[1][len(chains[1]) // 2]
    else:
        names = list(flops)
        victim = names[0]
        donor = next(name for name in reversed(names) if flops[name]["SI"] != flops[victim]["SI"])
    old_net = flops[victim]["SI"]
    new_net = flops[donor]["SI"]

    # escaped identifiers end in a space
    if re.fullmatch(r"[A-Za-z_][\w$]*", victim):
        name = re.escape(victim) + r"\s*"
    else:
        name = re.escape("\\" + victim) + r"\s+"
    match = re.search(r"^\s*SDFH\w+\s+" + name + r"\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        sys.exit(f"could not find {victim} in {arguments.netlist}")
    ports = match.group(1)
    changed = re.sub(r"\.SI\s*\(\s*" + re.escape(old_net) + r"\s*\)", lambda _: f".SI({new_net} )", ports, count=1)
    if changed == ports:
        sys.exit(f"could not move the SI pin of {victim}")
    with open(arguments.output, "w") as output:
        output.write(text[:match.start(1)] + changed + text[match.end(1):])
    print(f"SI of {victim} moved from {old_net} to {new_net} (the SI net of {donor})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("prepare")
command.add_argument("netlist")
command.add_argument("--top", default="linnet_htv")
command.add_argument("--models", nargs="+", required=True)
command.add_argument("--chains")
command.add_argument("--stubs", required=True)
command.add_argument("--expected", required=True)
command.set_defaults(run=prepare)
command = commands.add_parser("break")
command.add_argument("netlist")
command.add_argument("--top", default="linnet_htv")
command.add_argument("--chains")
command.add_argument("--output", required=True)
command.set_defaults(run=break_chain)
arguments = parser.parse_args()
arguments.run(arguments)
