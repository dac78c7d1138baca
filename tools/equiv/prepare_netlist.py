#!/usr/bin/env python3

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="output port that becomes an inner wire")
    parser.add_argument("--tie-pin", action="append", default=[], metavar="CELL.PIN=WIDTH",
                        help="input pin of every instance of CELL that is tied to 0")
    return parser.parse_args()


def fail(message):
    print(f"FAIL prepare_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    arguments = parse_arguments()
    ties = {}
    for entry in arguments.tie_pin:
        match = re.fullmatch(r"(\w+)\.(\w+)=(\d+)", entry)
        if not match:
            fail(f"bad --tie-pin '{entry}'")
        ties.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))

    with open(arguments.netlist) as source:
        text = source.read()
    if len(re.findall(r"^module\b", text, re.M)) != 1:
        fail("the netlist must hold exactly one module")

    # PORTS
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.remove_port:
        if port not in ports:
            fail(f"no port {port}")
        ports.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            fail(f"no output declaration of {port}")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # PHYSICAL CELLS
    # Instances without a single connection carry no logic (fill, taps, decaps).
    text, empty = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)

    # TIED BOX PINS
    tied = 0
    for cell, pins in ties.items():
        def tie(match):
            nonlocal tied
            body = match.group(0)
            for pin, width in pins.items():
                body, count = re.subn(rf"\.{pin}\s*\((?:\{{[^}}]*\}}|[^()]*)\)",
                                      f".{pin}({width}'b0)", body)
                if count != 1:
                    fail(f"instance without pin {pin}: {body[:60]}")
                tied += 1
            return body
        text, instances = re.subn(rf"^\s*{cell}\s+\S+\s*\(.*?\);", tie, text, flags=re.M | re.S)
        if instances == 0:
            fail(f"no instance of {cell}")

    with open(arguments.copy, "w") as copy:
        copy.write(text)
    print(f"prepare_netlist: {len(arguments.remove_port)} ports removed, "
          f"{empty} instances without connections dropped, {tied} box pins tied to 0")


if __name__ == "__main__":
    main()
