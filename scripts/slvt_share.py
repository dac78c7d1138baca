#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LIMIT_PERCENT = 25.0
BLOCK = "gemv_slice"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def masters_from_def(path):
    design = None
    masters = collections.Counter()
    in_components = False
    declared = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-" and len(words) > 2:
                masters[words[2]] += 1
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise InputError(f"{path}: read {sum(masters.values())} components of {declared} declared")
    return design, masters


def masters_from_verilog(path):
    modules = []
    masters = collections.Counter()
    with open_text(path) as lines:
        for line in lines:
            found = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
            if found:
                modules.append(found.group(1))
                continue
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                masters[found.group(1)] += 1
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, expected one flat module")
    return modules[0], masters


def read_level(path):
    try:
        if re.search(r"\.def(\.gz)?$", path):
            design, masters = masters_from_def(path)
        elif re.search(r"\.v(\.gz)?$", path):
            design, masters = masters_from_verilog(path)
        else:
            raise InputError(f"{path}: neither a DEF nor a Verilog netlist")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    if design is None:
        raise InputError(f"{path}: no design name")
    return design, masters


def classify(masters):
    """Standard cells by flavour, leaving out physical cells, macros and blocks."""
    flavours = collections.Counter()
    blocks = collections.Counter()
    for master, count in masters.items():
        found = FLAVOUR.search(master)
        if found is None:
            blocks[master] += count
        elif not PHYSICAL.match(master):
            flavours[found.group(1)] += count
    return flavours, blocks


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the engine's standard cells")
    parser.add_argument("top", help="the engine's placed or final DEF or netlist")
    parser.add_argument("slice", help="the slice's placed or final DEF or netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of cells")
    arguments = parser.parse_args()

    try:
        top_design, top_masters = read_level(arguments.top)
        slice_design, slice_masters = read_level(arguments.slice)
    except InputError as error:
        print(f"FAIL slvt_share: {error}")
        return 1
    if (top_design, slice_design) != ("gemv_engine", BLOCK):
        print(f"FAIL slvt_share: designs are {top_design} and {slice_design}, not gemv_engine and {BLOCK}")
        return 1

    top_flavours, top_blocks = classify(top_masters)
    slice_flavours, slice_blocks = classify(slice_masters)
    copies = top_blocks.get(BLOCK, 0)
    failures = 0

    # PER LEVEL
    for name, path, flavours, blocks in ((top_design, arguments.top, top_flavours, top_blocks),
                                         (slice_design, arguments.slice, slice_flavours, slice_blocks)):
        total = sum(flavours.values())
        others = ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
        print(f"level {name}: {flavours['SL']} of {total} cells SLVT ({percent(flavours['SL'], total):.1f}%), "
              f"LVT {flavours['L']}, RVT {flavours['R']}; not counted: {others or 'none'}; {path}")
        if total == 0:
            print(f"FAIL slvt_share: {path} holds no standard cells")
            failures += 1

    if copies != 4:
        print(f"FAIL slvt_share: {arguments.top} holds {copies} copies of {BLOCK}, not 4")
        failures += 1

    # WHOLE DESIGN
    slvt = top_flavours["SL"] + copies * slice_flavours["SL"]
    total = sum(top_flavours.values()) + copies * sum(slice_flavours.values())
    share = percent(slvt, total)
    passed = failures == 0 and share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {slvt} of {total} cells SLVT ({share:.1f}%) "
          f"over the top and {copies} slices, limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
