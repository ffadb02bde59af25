#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist: scan_chains.py NETLIST --table T --header H"""

import argparse
import re
import sys

from netlist import Netlist, cell_base

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


def trace_chain(design, index):
    """Flops from scan_in to scan_out in shift order, and the count of inversions"""
    net = design.source(f"scan_out[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in design.inputs:
            if net != f"scan_in[{index}]":
                raise TraceError(f"chain {index} starts at {net}")
            break
        driver = design.driver.get(net)
        if driver is None:
            where = f"before {flops[-1].name}" if flops else "at scan_out"
            raise TraceError(f"chain {index} is cut {where}: net {net} has no driver")
        instance, pin = driver
        base = cell_base(instance.master)
        if SCAN_FLOP.match(base) and pin == "QN":
            if instance.name in seen:
                raise TraceError(f"chain {index} loops through {instance.name}")
            seen.add(instance.name)
            flops.append(instance)
            inversions += 1
            net = instance.pins.get("SI", "")
        elif BUFFER.match(base):
            net = instance.pins["A"]
        elif INVERTER.match(base):
            inversions += 1
            net = instance.pins["A"]
        else:
            raise TraceError(f"chain {index} passes {instance.master} {instance.name}")
        net = design.source(net)
    flops.reverse()
    return flops, inversions % 2


def scan_enabled(design, gate):
    """Whether a clock gate's SE pin follows scan_en without inversion"""
    net = design.source(gate.pins.get("SE", ""))
    inversions = 0
    for _ in range(64):
        if net == "scan_en":
            return inversions % 2 == 0
        driver = design.driver.get(net)
        if driver is None:
            return False
        instance = driver[0]
        base = cell_base(instance.master)
        if INVERTER.match(base):
            inversions += 1
        elif not BUFFER.match(base):
            return False
        net = design.source(instance.pins["A"])
    return False


def clock_root(design, net, cache):
    """Clock port behind buffers, inverters and clock gates, and the first gate
    on the way that scan_en does not open"""
    path = []
    result = None
    while net not in cache:
        if net in design.inputs:
            result = (net, None)
            break
        driver = design.driver.get(net)
        if driver is None or len(path) > 64:
            result = ("none", None)
            break
        path.append((net, None))
        instance = driver[0]
        base = cell_base(instance.master)
        if CLOCK_GATE.match(base):
            if not scan_enabled(design, instance):
                path[-1] = (net, instance.name)
            net = instance.pins["CLK"]
        elif BUFFER.match(base) or INVERTER.match(base):
            net = instance.pins["A"]
        else:
            result = (f"{instance.master} {instance.name}", None)
            break
        net = design.source(net)
    if result is None:
        result = cache[net]
    else:
        cache[net] = result
    root, closed = result
    for step, gate in reversed(path):
        closed = closed or gate
        cache[step] = (root, closed)
    return cache[path[0][0]] if path else result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="drongo_ce")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    design = Netlist(args.netlist, args.top)
    scan_flops = {name for name, instance in design.instances.items() if SCAN_FLOP.match(cell_base(instance.master))}
    ports = sum(1 for bit in design.outputs if bit.startswith("scan_out["))
    errors = []
    if ports != args.chains:
        errors.append(f"{ports} scan outputs, {args.chains} expected")

    chains = []
    placed = {}
    cache = {}
    for index in range(args.chains):
        try:
            flops, polarity = trace_chain(design, index)
        except TraceError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        for flop in flops:
            if flop.name in placed:
                errors.append(f"{flop.name} is on chains {placed[flop.name]} and {index}")
            placed[flop.name] = index
        clocks = [clock_root(design, design.source(flop.pins.get("CLK", "")), cache) for flop in flops]
        domains = sorted({root for root, _ in clocks})
        if len(domains) != 1:
            errors.append(f"chain {index} has flops on {', '.join(domains)}")
        closed = [gate for _, gate in clocks if gate]
        if closed:
            errors.append(f"chain {index}: {len(closed)} flops sit behind {len(set(closed))} clock gates "
                          f"that scan_en does not open, e.g. {closed[0]}")
        chains.append((flops, polarity, domains, len(closed)))

    orphans = sorted(scan_flops - set(placed))
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, e.g. {', '.join(orphans[:3])}")

    with open(args.table, "w") as table:
        table.write(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'polarity':<8}  {'gated':>6}  first flop / last flop\n")
        for index, chain in enumerate(chains):
            if chain is None:
                table.write(f"{index:>5}  {'-':<10} {'-':>6}  {'-':<8}  {'-':>6}  not traced\n")
                continue
            flops, polarity, domains, closed = chain
            table.write(f"{index:>5}  {'/'.join(domains):<10} {len(flops):>6}  {'inverted' if polarity else 'true':<8}  {closed:>6}  "
                        f"{flops[0].name} / {flops[-1].name}\n")
        table.write(f"scan flops: {len(scan_flops)}, on chains: {len(placed)}\n")
        for error in errors:
            table.write(f"ERROR {error}\n")

    lengths = ", ".join(str(len(chain[0])) if chain else "0" for chain in chains)
    polarities = ", ".join(str(chain[1]) if chain else "0" for chain in chains)
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{polarities}}};\n")

    with open(args.table) as table:
        sys.stdout.write(table.read())
    if errors:
        print(f"scan chains: FAIL, {len(errors)} faults in the netlist")
        return 1
    print(f"scan chains: traced {args.chains} chains, {len(placed)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
