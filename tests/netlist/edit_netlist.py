#!/usr/bin/env python3
"""Copy a netlist with faults or what-if changes: edit_netlist.py IN OUT EDIT..."""

import argparse
import re
import sys

from netlist import Netlist, cell_base
from scan_chains import SCAN_FLOP, trace_chain

OPEN_NET = "netsim_open"


def rewire(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin)
    if not pattern.search(statement):
        raise SystemExit(f"{instance.name} has no pin {pin}")
    return pattern.sub(lambda match: f".{pin}({net})", statement, count=1)


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def chain_flop(design, spec):
    chain, position = (int(field) for field in spec.split(":"))
    flops, _ = trace_chain(design, chain)
    return flops[position], flops


def port_flop(design, port):
    """Nearest flop in the logic cone of an output port"""
    nets = [design.source(port)]
    seen = set()
    for _ in range(8):
        following = []
        for net in nets:
            driver = design.driver.get(net)
            if driver is None or driver[0].name in seen:
                continue
            instance = driver[0]
            seen.add(instance.name)
            base = cell_base(instance.master)
            if SCAN_FLOP.match(base):
                return instance
            following += [design.source(net) for pin, net in instance.pins.items() if pin != driver[1]]
        nets = following
    raise SystemExit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="drongo_ce")
    parser.add_argument("--swap-si", metavar="CHAIN:POSITION", help="swap the SI nets of this flop and the next")
    parser.add_argument("--cut-si", metavar="CHAIN:POSITION", help="leave the SI of this flop open")
    parser.add_argument("--tie-se", metavar="CHAIN:POSITION", help="tie the SE of this flop low")
    parser.add_argument("--unreset", metavar="PORT", help="feed the flop behind PORT from its own output")
    parser.add_argument("--gate-scan-enable", action="store_true",
                        help="connect scan_en to every clock gate whose SE is tied low")
    args = parser.parse_args()

    design = Netlist(args.source, args.top)
    edits = {}

    if args.swap_si:
        flop, flops = chain_flop(design, args.swap_si)
        following = flops[flops.index(flop) + 1]
        edits[flop.name] = rewire(design.text, flop, "SI", escaped(following.pins["SI"]))
        edits[following.name] = rewire(design.text, following, "SI", escaped(flop.pins["SI"]))
        print(f"swapped SI of {flop.name} and {following.name}")
    if args.cut_si:
        flop, _ = chain_flop(design, args.cut_si)
        edits[flop.name] = rewire(design.text, flop, "SI", OPEN_NET)
        print(f"left SI of {flop.name} open")
    if args.tie_se:
        flop, _ = chain_flop(design, args.tie_se)
        edits[flop.name] = rewire(design.text, flop, "SE", "1'b0")
        print(f"tied SE of {flop.name} low")
    if args.unreset:
        flop = port_flop(design, args.unreset)
        edits[flop.name] = rewire(design.text, flop, "D", escaped(flop.pins["QN"]))
        print(f"fed D of {flop.name} from its own QN, behind {args.unreset}")
    if args.gate_scan_enable:
        count = 0
        for instance in design.instances.values():
            if not cell_base(instance.master).startswith("ICG"):
                continue
            driver = design.driver.get(design.source(instance.pins.get("SE", "")))
            if driver and cell_base(driver[0].master).startswith("TIELO"):
                edits[instance.name] = rewire(design.text, instance, "SE", "scan_en")
                count += 1
        print(f"connected scan_en to {count} clock gates")
    if not edits:
        raise SystemExit("no edit given")

    pieces = []
    position = 0
    for instance in sorted((design.instances[name] for name in edits), key=lambda item: item.start):
        pieces.append(design.text[position:instance.start])
        pieces.append(edits[instance.name])
        position = instance.end
    pieces.append(design.text[position:])
    text = "".join(pieces)
    if args.cut_si:
        text = re.sub(r"(\n\s*wire\s)", f"\n wire {OPEN_NET};\\1", text, count=1)
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
