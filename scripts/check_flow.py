#!/usr/bin/env python3
"""Hold a level's last flow stage to its closure bars, unless signoff/pending lists the miss."""
import argparse
import os
import re
import sys

STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan"]
STATUS = re.compile(
    r"^(?P<stage>\S+) (?P<level>\S+) WNS (?P<wns>\S+) TNS (?P<tns>\S+) hold (?P<hold>\S+) "
    r"overflow (?P<overflow>\S+) DRC (?P<drc>\S+)$")
WIRING = re.compile(r"^\S+: router violations (\d+), wiring faults (\d+)$", re.M)


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                keys.add(line.split()[0])
    return keys


def number(text, name):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"FAIL flow: {name} '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    folder = os.path.join(arguments.build, arguments.level)
    stage = next((name for name in STAGES if os.path.exists(os.path.join(folder, name + ".status"))), None)
    if stage is None:
        print(f"FAIL flow/{arguments.level}: no stage status in {folder}")
        return 1
    with open(os.path.join(folder, stage + ".status")) as handle:
        text = handle.read().strip()
    match = STATUS.match(text)
    if not match:
        print(f"FAIL flow/{arguments.level}: unparsed status line '{text}'")
        return 1

    misses = {}
    if number(match["wns"], "WNS") < 0:
        misses["setup"] = f"WNS {match['wns']} ps, TNS {match['tns']} ps"
    if number(match["hold"], "hold") < 0:
        misses["hold"] = f"worst hold {match['hold']} ps"
    if match["overflow"] != "-" and number(match["overflow"], "overflow") > 0:
        misses["overflow"] = f"{match['overflow']} gcell edges short"
    if match["drc"] != "-" and number(match["drc"], "DRC") > 0:
        misses["drc"] = f"{match['drc']} router violations"

    if stage in ("6_final", "5_route"):
        log = os.path.join(folder, "logs", stage + ".log")
        if not os.path.exists(log):
            print(f"FAIL flow/{arguments.level}: no log {log}")
            return 1
        with open(log) as handle:
            found = WIRING.findall(handle.read())
        if stage == "6_final" and not found:
            print(f"FAIL flow/{arguments.level}: {log} has no line of router violations and wiring faults")
            return 1
        if found and int(found[-1][1]) > 0:
            misses["wiring"] = f"{found[-1][1]} wiring faults (opens or unrouted nets)"

    listed = pending_keys(arguments.pending)
    unlisted = 0
    print(f"flow/{arguments.level}: {text}")
    for name, detail in misses.items():
        key = f"flow/{arguments.level}/{name}"
        if key in listed:
            print(f"OPEN {key}: {detail} (listed in {arguments.pending})")
        else:
            print(f"FAIL {key}: {detail}")
            unlisted += 1
    for key in sorted(listed):
        if key.startswith(f"flow/{arguments.level}/") and key.split("/")[-1] not in misses:
            print(f"FAIL {key}: listed in {arguments.pending}, but nothing fails under it")
            unlisted += 1
    if not misses and not unlisted:
        print(f"PASS flow/{arguments.level}: {stage} meets every bar")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
