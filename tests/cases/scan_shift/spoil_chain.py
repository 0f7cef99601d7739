#!/usr/bin/env python3
# ======================================================================
# spoil_chain.py
# Netlist copy with one scan input moved to another chain
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift  # noqa: E402


def net_text(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--victim", type=int, default=2)
    parser.add_argument("--donor", type=int, default=5)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # Chains of the clean netlist
    cells = scan_shift.read_liberty(args.liberty)
    roles = {name: scan_shift.CellInfo(cell) for name, cell in cells.items()}
    module = scan_shift.read_netlist(args.netlist)["rxe_engine"]
    chains, faults, _ = scan_shift.trace_chains(module, roles, {})
    if faults or any(chain.faults for chain in chains):
        sys.exit("spoil_chain: the clean netlist already has chain faults")

    # The middle flip-flop of the victim chain takes its SI from the
    # middle flip-flop of the donor chain
    victim = chains[args.victim].flops[len(chains[args.victim].flops) // 2]
    donor = chains[args.donor].flops[len(chains[args.donor].flops) // 2]
    instances = {instance.name: instance for instance in module.instances}
    donor_net = instances[donor].connections["QN"][0]

    with open(args.netlist) as text:
        source = text.read()
    start = source.find(" " + net_text(victim) + " (")
    if start < 0 or source.find(" " + net_text(victim) + " (", start + 1) >= 0:
        sys.exit(f"spoil_chain: {victim} not found once")
    end = source.index(";", start)
    statement = source[start:end]
    spoiled, count = re.subn(r"\.SI\((\\\S+\s|[^)\s]+)\s*\)", lambda _: f".SI({net_text(donor_net)})", statement)
    if count != 1 or spoiled == statement:
        sys.exit(f"spoil_chain: SI of {victim} not replaced")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as text:
        text.write(source[:start] + spoiled + source[end:])
    print(f"chain {args.victim}: SI of {victim} now on QN of {donor} (chain {args.donor}, net {donor_net})")


if __name__ == "__main__":
    main()
