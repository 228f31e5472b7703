"""Scan chains from scan_in to scan_out, count and balance: openroad -python scripts/check_scan_chains.py DATABASE.odb"""

import os
import re
import sys

import odb

CHAINS = 16
BALANCE = float(os.environ.get("SCAN_BALANCE", "0.05"))


def fail(message):
    print(f"SCAN_CHAINS FAIL {message}")
    sys.exit(1)


def master(inst):
    return inst.getMaster().getName()


def next_links(net):
    """The SI, lockup latch inputs and scan_out ports that a net reaches through buffers."""
    links = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                links.append(("port", bterm))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master(inst).startswith("SDFH"):
                links.append(("flop", inst))
            elif pin == "D" and master(inst).startswith("DLL"):
                links.append(("lockup", inst))
            elif pin == "A" and master(inst).startswith("BUF"):
                nets.append(inst.findITerm("Y").getNet())
    return links


if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    fail("no database")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
    fail(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()

flops = {inst.getName() for inst in block.getInsts() if master(inst).startswith("SDFH")}
ports = sorted(int(match.group(1)) for bterm in block.getBTerms()
               for match in [re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())] if match)
print(f"SCAN_CHAINS {len(flops)} scan flops, {len(ports)} scan_in ports")
if not flops:
    fail("no scan flops")
if ports != list(range(CHAINS)):
    fail(f"expected scan_in[0] to scan_in[{CHAINS - 1}], found {len(ports)} ports")

owner = {}
lengths = []
lockups = 0
problems = []
for chain in range(CHAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    end = None
    while net is not None:
        links = next_links(net)
        if len(links) != 1:
            where = f"after {length} flops" if length else f"at scan_in[{chain}]"
            problems.append(f"chain {chain}: {len(links)} scan links {where}, on net {net.getName()}")
            break
        kind, item = links[0]
        if kind == "port":
            end = item.getName()
            break
        name = item.getName()
        if name in owner:
            problems.append(f"chain {chain}: {name} is already in chain {owner[name]}")
            break
        owner[name] = chain
        if kind == "lockup":
            lockups += 1
            net = item.findITerm("Q").getNet()
            continue
        length += 1
        net = item.findITerm("QN").getNet()
    if net is None:
        problems.append(f"chain {chain}: open after {length} flops")
    elif end is not None and end != f"scan_out[{chain}]":
        problems.append(f"chain {chain}: ends at {end}")
    lengths.append(length)

print(f"SCAN_CHAINS lengths {' '.join(str(length) for length in lengths)}, {lockups} lockup latches")
loose = sorted(flops - set(owner))
if loose:
    problems.append(f"{len(loose)} scan flops in no chain, such as {' '.join(loose[:3])}")
mean = sum(lengths) / CHAINS
if mean == 0:
    problems.append("no chain holds a flop")
else:
    spread = (max(lengths) - min(lengths)) / mean
    print(f"SCAN_CHAINS {min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}% of the mean (limit {100 * BALANCE:.1f}%)")
    if spread > BALANCE:
        problems.append(f"chain lengths differ by {100 * spread:.2f}% of the mean")

for problem in problems[:20]:
    print(f"SCAN_CHAINS {problem}")
if problems:
    fail(f"problems: {len(problems)}")
print("SCAN_CHAINS PASS")
