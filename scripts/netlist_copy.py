#!/usr/bin/env python3
# ======================================================================
# netlist_copy.py
# Netlist copy with outputs removed or a cell swapped
# ======================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def remove_output(body, ports, port):
    if port not in ports:
        fail(f"{port} is not a port")
    ports.remove(port)

    # The declaration becomes a wire, so the cells that drive it stay
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\g<1>wire\g<2>" + port + ";", body)
    if count != 1:
        fail(f"{port} is not declared as exactly one output")
    return body


# The opposite of a buffer is an inverter of the same threshold voltage,
# and the other way round, so that the copy differs in function; x2 is a
# strength that both kinds have
def opposite(old):
    match = re.match(r"^(INV|BUF)x\w+(_ASAP7_75t_\w+)$", old)
    if not match:
        fail(f"{old} is neither a buffer nor an inverter")
    kind = "BUF" if match.group(1) == "INV" else "INV"
    return kind + "x2" + match.group(2)


def swap_driver(body, net, master):
    statements = body.split(";")
    pin = re.compile(r"\.Y\(\s*" + re.escape(net) + r"\s*\)")
    found = [index for index, text in enumerate(statements) if pin.search(text)]
    if len(found) != 1:
        fail(f"{len(found)} cells drive {net} from a Y pin")
    index = found[0]
    old = re.match(r"\s*(\S+)", statements[index]).group(1)
    if master == "opposite":
        master = opposite(old)
    statement, count = re.subn(r"^(\s*)(\S+)(\s+)", r"\g<1>" + master + r"\g<3>", statements[index], count=1)
    if count != 1 or old == master:
        fail(f"the driver of {net} was not swapped")
    statements[index] = statement
    print(f"netlist_copy: driver of {net} swapped from {old} to {master}")
    return ";".join(statements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--swap-driver", nargs=2, metavar=("NET", "MASTER"),
                        help="MASTER 'opposite' makes a buffer an inverter and an inverter a buffer")
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        fail(f"module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]

    for port in args.remove_output:
        body = remove_output(body, ports, port)
    if args.swap_driver:
        body = swap_driver(body, *args.swap_driver)

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as channel:
        channel.write(text[:header.start()] + new_header + body + text[body_end:])
    if args.remove_output:
        print(f"netlist_copy: {', '.join(args.remove_output)} taken off {args.top}")


if __name__ == "__main__":
    main()
