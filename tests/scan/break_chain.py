#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_chain.py : netlist copy with one chain stage bypassed
# ------------------------------------------------------------------------------
"""Usage: break_chain.py NETLIST CHAINFILE OUTPUT

Reconnects SI of the middle stage of the first chain to the net on SI of the
stage before it, so that the chain is one stage short. The simulation must
then fail on that chain.
"""
import re
import sys


def stages(chain_file):
    chains = {}
    order = []
    with open(chain_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                order.append(int(fields[1]))
                chains[int(fields[1])] = []
            else:
                chains[int(fields[0])].append(fields[3].replace("\\", ""))
    return order[0], chains[order[0]]


def instance_span(text, name):
    # An escaped identifier ends at the first blank
    pattern = re.compile(r"^\s*\S+\s+(?:\\" + re.escape(name) + r" |" + re.escape(name) + r"\s)\s*\(",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_chain: instance {name} not in netlist")
    end = text.index(");", match.end())
    return match.start(), end


def si_net(text, span):
    match = re.search(r"\.SI\(\s*(\\\S+ |[^\s)]+)\s*\)", text[span[0]:span[1] + 2])
    if not match:
        sys.exit("break_chain: no SI connection")
    return match


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, chain_file, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    index, names = stages(chain_file)
    if len(names) < 3:
        sys.exit(f"break_chain: chain {index} is too short to break")
    middle = len(names) // 2
    before = instance_span(text, names[middle - 1])
    target = instance_span(text, names[middle])
    bypass = si_net(text, before).group(1)
    old = si_net(text, target)

    start = target[0] + old.start(1)
    end = target[0] + old.end(1)
    text = text[:start] + bypass + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"chain {index}: SI of {names[middle]} moved from {old.group(1).strip()} "
          f"to {bypass.strip()}, bypassing {names[middle - 1]}")


if __name__ == "__main__":
    main()
