#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "hooks", "simulate.sh")
BENCH = os.path.join(ROOT, "tb", "scan_tb.sv")

CLOCK_PORTS = {"clk", "reg_clk"}
RESET_PORTS = {"rst_n", "reg_rst_n"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")


class InputError(Exception):
    pass


def plain_name(name):
    """Instance names without Verilog or database escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Modules of a structural netlist: ports in order with direction and width, and instances."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = found.group(1), found.group(2)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                       body, re.M):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
            for port in declaration.group(5).split(","):
                ports[port.strip()] = (declaration.group(1), width)
        instances = {}
        for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
            master = instance.group(1)
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[plain_name(instance.group(2))] = master
        modules[name] = {"ports": ports, "instances": instances}
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def read_chains(path):
    """One line a chain: its number, then its stages from scan_in to scan_out."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not words[0].isdigit() or len(words) < 2:
            raise InputError(f"{path}:{number}: expected a chain number and its stages")
        index = int(words[0])
        if index in chains:
            raise InputError(f"{path}:{number}: chain {index} given twice")
        chains[index] = [plain_name(word) for word in words[1:]]
    if not chains:
        raise InputError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{path}: chains are numbered {sorted(chains)}, not 0 to {len(chains) - 1}")
    return chains


def check_same_run(chains, netlist):
    """The chains are written at placement, so a later netlist is normal and an earlier one is stale."""
    if os.path.getmtime(chains) > os.path.getmtime(netlist):
        raise InputError(f"{chains} is newer than {netlist}, so they come from different runs of the flow")


def chain_flops(level, chains, modules, blocks, index, path):
    """Flops on a chain, counted through the chains of hardened blocks."""
    flops = 0
    latches = 0
    instances = modules[level]["instances"]
    for stage in chains[index]:
        block_chain = re.match(r"^(.+):(\d+)$", stage)
        if block_chain:
            name, inner = block_chain.group(1), int(block_chain.group(2))
            master = instances.get(name)
            if master not in blocks:
                raise InputError(f"{path}: chain {index} enters {name}, which is not an instance of a given block")
            block_chains, block_modules = blocks[master]
            if inner not in block_chains:
                raise InputError(f"{path}: chain {index} enters chain {inner} of {name}, which {master} lacks")
            inner_flops, inner_latches = chain_flops(master, block_chains, block_modules, {}, inner, f"{master} chains")
            flops += inner_flops
            latches += inner_latches
            continue
        master = instances.get(stage)
        if master is None:
            raise InputError(f"{path}: chain {index} names {stage}, which {level} lacks")
        if SCAN_FLOP.match(master):
            flops += 1
        elif LOCKUP_LATCH.match(master):
            latches += 1
        else:
            raise InputError(f"{path}: chain {index} stage {stage} is a {master}, not a scan flop or lockup latch")
    return flops, latches


def write_dut(path, top, ports, lengths, inverts):
    chains = len(lengths)
    width = ports["scan_in"][1]
    connections = []
    for port, (direction, port_width) in ports.items():
        if port in CLOCK_PORTS:
            value = "shift_clk"
        elif port in RESET_PORTS:
            value = "1'b1"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    with open(path, "w") as output:
        output.write(f"localparam int CHAINS = {chains};\n")
        output.write(f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        output.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(int(invert)) for invert in inverts)}}};\n")
        output.write(f"logic [{width - 1}:0] scan_in = '0;\n")
        output.write(f"wire [{width - 1}:0] scan_out;\n")
        output.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="scan flush of every chain of a stitched netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a hardened block inside the level, with its netlist and chains")
    parser.add_argument("--library", required=True, help="file list of cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the bench and its log")
    parser.add_argument("--from-flow", action="store_true",
                        help="the files come from the build folder, where a chain list newer than its netlist is stale")
    arguments = parser.parse_args()

    # CHAINS AND NETLISTS
    try:
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise InputError(f"{arguments.netlist}: no module {arguments.top}")
        chains = read_chains(arguments.chains)
        if arguments.from_flow:
            check_same_run(arguments.chains, arguments.netlist)
        blocks = {}
        for block, netlist, block_chains in arguments.block:
            block_modules = read_netlist(netlist)
            if block not in block_modules:
                raise InputError(f"{netlist}: no module {block}")
            blocks[block] = (read_chains(block_chains), block_modules)
            if arguments.from_flow:
                check_same_run(block_chains, netlist)
        ports = modules[arguments.top]["ports"]
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise InputError(f"{arguments.netlist}: {arguments.top} has no {port} port")
        if len(chains) > ports["scan_in"][1] or len(chains) > ports["scan_out"][1]:
            raise InputError(f"{arguments.chains}: {len(chains)} chains for {ports['scan_in'][1]} scan_in bits")
        lengths = []
        inverts = []
        for index in range(len(chains)):
            flops, latches = chain_flops(arguments.top, chains, modules, blocks, index, arguments.chains)
            if flops == 0:
                raise InputError(f"{arguments.chains}: chain {index} holds no flop")
            lengths.append(flops)
            # Every ASAP7 scan flop shifts SI to QN, so a chain inverts once a flop.
            inverts.append(flops % 2 == 1)
            print(f"chain {index}: {flops} flops, {latches} lockup latch{'es' if latches != 1 else ''}")
    except InputError as error:
        print(f"FAIL scan_inputs: {error}")
        return 1

    # BENCH
    os.makedirs(arguments.work, exist_ok=True)
    write_dut(os.path.join(arguments.work, "scan_dut.svh"), arguments.top, ports, lengths, inverts)
    file_list = os.path.join(arguments.work, "scan.f")
    with open(file_list, "w") as output:
        output.write("--timescale 1ns/1ps\n")
        output.write(f"+incdir+{os.path.abspath(arguments.work)}\n")
        output.write(f"-f {os.path.abspath(arguments.library)}\n")
        for _, netlist, _ in arguments.block:
            output.write(os.path.abspath(netlist) + "\n")
        output.write(os.path.abspath(arguments.netlist) + "\n")
        output.write(BENCH + "\n")

    log_path = os.path.join(arguments.work, "scan.log")
    with open(log_path, "w") as log:
        status = subprocess.call([SIMULATE, "scan_tb", file_list], stdout=log, stderr=subprocess.STDOUT)
    results = [line.rstrip() for line in open(log_path) if re.match(r"^(PASS|FAIL) scan|^scan:", line)]
    for line in results:
        print(line)
    passes = sum(1 for line in results if line.startswith("PASS scan chain"))
    if status != 0 or passes != len(chains):
        print(f"FAIL scan_shift: {passes} of {len(chains)} chains passed, simulator exit {status}, see {log_path}")
        return 1
    print(f"PASS scan_shift: all {len(chains)} chains of {arguments.top}, longest {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
