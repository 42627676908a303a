# ============================================================================
# swap_chain.py : netlist copy with two chain neighbours swapped
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--position", type=int, default=100, help="first of the two, from 1 at scan_in")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

order = {}
with open(arguments.report) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit() and int(fields[0]) == arguments.chain:
            order[int(fields[1])] = re.sub(r"\\(.)", r"\1", fields[4])

first = arguments.position
names = [order.get(position) for position in (first, first + 1, first + 2)]
if None in names:
    sys.exit(f"swap_chain: chain {arguments.chain} has no positions {first} to {first + 2}")

with open(arguments.netlist) as netlist:
    text = netlist.read()

# SI of each of the three flops, as the netlist writes it
def si_match(name):
    pattern = re.escape("\\" + name + " ") + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"swap_chain: no SI of {name}")
    return match

# Order p-1, p, p+1, p+2 becomes p-1, p+1, p, p+2: the later flop takes the
# first one's input, the first takes the later one's output, and so on.
matches = [si_match(name) for name in names]
nets = [match.group(1) for match in matches]
new_nets = [nets[2], nets[0], nets[1]]
for match, net in sorted(zip(matches, new_nets), key=lambda pair: -pair[0].start(1)):
    text = text[:match.start(1)] + net + text[match.end(1):]

with open(arguments.out, "w") as out:
    out.write(text)
print(f"swap_chain: chain {arguments.chain} positions {first} and {first + 1} swapped "
      f"({names[0]}, {names[1]})")
