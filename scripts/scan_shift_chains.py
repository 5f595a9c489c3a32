#!/usr/bin/env python3
"""Scan chain report reader"""

import re
import sys

CHAINS = 8
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(")


def fail(message):
    print(f"chains: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "chain" and len(words) == 2 and words[1].isdigit():
                if current is not None:
                    fail(f"{where}: chain {words[1]} starts before chain {current['index']} ends")
                current = {"index": int(words[1]), "flops": [], "lockups": [], "fields": {}}
            elif current is None:
                fail(f"{where}: '{line.strip()}' outside a chain")
            elif words[0] == "end" and len(words) == 1:
                chains[current["index"]] = current
                current = None
            elif words[0] in ("in", "out", "length", "lockups", "domains", "wire_um"):
                current["fields"][words[0]] = words[1:]
            elif words[0] == "lockup" and len(words) == 4:
                current["lockups"].append(words[2])
            elif words[0].isdigit() and len(words) == 4 and words[2] in ("rise", "fall"):
                if int(words[0]) != len(current["flops"]) + 1:
                    fail(f"{where}: flop {words[0]} follows flop {len(current['flops'])}")
                current["flops"].append(plain(words[3]))
                current.setdefault("head", words[2])
            else:
                fail(f"{where}: cannot read '{line.strip()}'")
    if current is not None:
        fail(f"{path}: chain {current['index']} has no end")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        fields = chain["fields"]
        for key in ("in", "out", "length", "lockups"):
            if len(fields.get(key, [])) != 1:
                fail(f"{path}: chain {index} has no {key} line")
        if fields["in"][0] != f"scan_in[{index}]" or fields["out"][0] != f"scan_out[{index}]":
            fail(f"{path}: chain {index} runs from {fields['in'][0]} to {fields['out'][0]}")
        if int(fields["length"][0]) != len(chain["flops"]):
            fail(f"{path}: chain {index} gives length {fields['length'][0]} and lists {len(chain['flops'])} flops")
        if int(fields["lockups"][0]) != len(chain["lockups"]):
            fail(f"{path}: chain {index} gives {fields['lockups'][0]} lockups and lists {len(chain['lockups'])}")
    return chains


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                cells[plain(match.group(2))] = match.group(1)
    return cells


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_shift_chains.py CHAINS NETLIST")
    chains = read_report(sys.argv[1])
    cells = read_netlist(sys.argv[2])
    scan_flops = {name for name, cell in cells.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", cell)}
    if not scan_flops:
        fail(f"{sys.argv[2]}: no scan flops")

    # every listed flop is a scan flop of the netlist, and each is listed once
    seen = set()
    for index in range(CHAINS):
        for name in chains[index]["flops"]:
            if name not in scan_flops:
                fail(f"chain {index}: {name} is not a scan flop of the netlist")
            if name in seen:
                fail(f"chain {index}: {name} is listed twice")
            seen.add(name)
        for name in chains[index]["lockups"]:
            if not cells.get(name, "").startswith("sky130_fd_sc_hd__dlxtn"):
                fail(f"chain {index}: lockup {name} is not a dlxtn latch of the netlist")
    if len(seen) != len(scan_flops):
        fail(f"the chains hold {len(seen)} of the netlist's {len(scan_flops)} scan flops")

    # A falling-edge head takes scan_in half a cycle after it changes and hands on to the
    # rising flops half a cycle later, so its chain delivers one cycle early.
    plusargs = []
    for index in range(CHAINS):
        chain = chains[index]
        latency = len(chain["flops"]) - (chain["head"] == "fall")
        print(f"chains: chain {index} {len(chain['flops'])} flops, {len(chain['lockups'])} lockups, "
              f"{chain['head']} head, {latency} cycles", file=sys.stderr)
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+latency{index}={latency}"]
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
