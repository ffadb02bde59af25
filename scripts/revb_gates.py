#!/usr/bin/env python3
"""Spare gates that each Rev B change takes, counted on the final netlists."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
from netlist import Netlist  # noqa: E402

CONNECT = re.compile(r"^connect_pin\s+(\S+)\s+(\S+)\s+(\S+)")


def edited_instances(path):
    """Instances whose pins an edit script connects"""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = CONNECT.match(text)
            if match:
                names.add(match.group(1))
            elif not text.startswith("new_net "):
                sys.exit(f"revb_gates: {path}:{number}: unparsed line: {text}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True, help="Rev A's final netlist")
    parser.add_argument("--after", required=True, help="Rev B's final netlist")
    parser.add_argument("--change", action="append", required=True, metavar="NAME=EDITS",
                        help="a change and its edit script")
    parser.add_argument("--max-gates", type=int, required=True)
    args = parser.parse_args()

    before = Netlist(args.before, args.top).instances
    after = Netlist(args.after, args.top).instances
    failures = []

    # Cells: the same names with the same masters
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name].master != after[name].master)
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            failures.append(f"{len(names)} cells {label}: {', '.join(names[:5])}")

    # Gates whose connections changed
    changed = sorted(name for name in set(before) & set(after) if before[name].pins != after[name].pins)
    spares = [name for name in changed if name.startswith("spare_")]

    owners = {}
    edits = {}
    for entry in args.change:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"revb_gates: --change {entry} is not NAME=EDITS")
        edits[name] = edited_instances(path)
        for instance in edits[name]:
            if instance.startswith("spare_"):
                if instance in owners:
                    failures.append(f"{instance} is taken by change ({owners[instance]}) and change ({name})")
                owners[instance] = name

    for name in spares:
        if name not in owners:
            failures.append(f"{name} changed but no edit script names it")
    for name, change in sorted(owners.items()):
        if name not in spares:
            failures.append(f"change ({change}) names {name}, whose connections did not change")

    print(f"Rev B gates: {args.after} against {args.before}")
    print(f"{'change':<8} {'gates':>5}  masters")
    for change in edits:
        gates = sorted(name for name, owner in owners.items() if owner == change and name in spares)
        masters = {}
        for name in gates:
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", after[name].master)
            masters[base] = masters.get(base, 0) + 1
        print(f"{change:<8} {len(gates):>5}  {', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}")
        if not gates:
            failures.append(f"change ({change}) takes no spare gate")
        if len(gates) > args.max_gates:
            failures.append(f"change ({change}) takes {len(gates)} gates, more than {args.max_gates}")
    others = [name for name in changed if not name.startswith("spare_")]
    print(f"other cells with moved pins: {len(others)} (loads of the changed signals)")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"revb_gates: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
