#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "hooks", "simulate.sh")
BENCH = os.path.join("tb", "gemv_engine_tb.sv")
CASES = os.path.join("tests", "cases")
POWER_SCRIPT = os.path.join(ROOT, "scripts", "idle_power.tcl")
LIMIT_PERCENT = 15.0
ANNOTATED_PERCENT = 99.0

# Each window is bounded by two figures that the bench prints in that run.
WINDOWS = {
    "full": ("workload", "busy_start_ns", "busy_end_ns"),
    "idle": ("idle", "idle_start_ns", "idle_end_ns"),
}

# The bench runs unchanged inside this wrapper, which dumps only the nets of the
# two netlist levels and not the insides of the cells. A full dump of the
# workload would be several times larger and slower to read.
WRAPPER = """module power_tb;
  gemv_engine_tb bench ();
  string dump_file;
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "power_tb: no +dump_file");
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_slice0);
    $dumpvars(1, bench.dut.u_slice1);
    $dumpvars(1, bench.dut.u_slice2);
    $dumpvars(1, bench.dut.u_slice3);
  end
endmodule
"""


class RunError(Exception):
    pass


def start_simulation(work, file_list, run, cases):
    log = open(os.path.join(work, f"{run}.log"), "w")
    command = [SIMULATE, "power_tb", file_list, f"+test={run}", f"+dump_file={os.path.join(work, run + '.vcd')}"]
    if cases:
        command.append(f"+cases={cases}")
    environment = dict(os.environ, SIM_THREADS="1")
    return subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)


def read_figures(work, run, status):
    path = os.path.join(work, f"{run}.log")
    lines = open(path).read().splitlines()
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or failures:
        reason = failures[0] if failures else f"simulator exit {status}"
        raise RunError(f"the {run} run failed on the netlists ({reason}), see {path}")
    figures = {}
    for line in lines:
        found = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if found:
            figures[found.group(1)] = float(found.group(2))
    return figures


def start_power(arguments, work, window, run, begin_ns, end_ns):
    environment = dict(os.environ,
                       POWER_TOP_NETLIST=os.path.abspath(arguments.top_netlist),
                       POWER_SLICE_NETLIST=os.path.abspath(arguments.slice_netlist),
                       POWER_TOP_SPEF=os.path.abspath(arguments.top_spef),
                       POWER_SLICE_SPEF=os.path.abspath(arguments.slice_spef),
                       POWER_VCD=os.path.join(work, f"{run}.vcd"),
                       POWER_SCOPE="power_tb/bench/dut",
                       POWER_BEGIN_PS=str(int(round(begin_ns * 1000))),
                       POWER_END_PS=str(int(round(end_ns * 1000))),
                       POWER_REPORT=os.path.join(work, f"power_{window}.txt"))
    log = open(os.path.join(work, f"power_{window}.log"), "w")
    command = shlex.split(arguments.layout_command) + [POWER_SCRIPT]
    return subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)


def read_power(work, window):
    """Standard-cell and macro power in watts from the JSON report."""
    path = os.path.join(work, f"power_{window}.txt.json")
    try:
        report = json.load(open(path))
        if not isinstance(report, dict):
            raise ValueError("not a table of groups")
    except (OSError, ValueError) as error:
        raise RunError(f"no power report for the {window} window ({path}: {error})")
    groups = {name.lower(): float(values["total"]) for name, values in report.items()
              if isinstance(values, dict) and "total" in values}
    missing = [name for name in ("sequential", "combinational", "clock", "macro", "total") if name not in groups]
    if missing:
        raise RunError(f"{path} lacks the groups {', '.join(missing)}")
    cells = {name: groups[name] for name in ("sequential", "combinational", "clock")}
    return cells, groups["macro"], groups["total"], read_annotation(work, window)


def read_annotation(work, window):
    """Share of pins whose activity comes from the dump, from report_activity_annotation."""
    path = os.path.join(work, f"power_{window}.txt.annotation")
    counts = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    except OSError as error:
        raise RunError(f"no activity annotation for the {window} window ({path}: {error.strerror})")
    total = sum(counts.values())
    if "vcd" not in counts or total == 0:
        raise RunError(f"{path} shows no activity read from the dump")
    return 100.0 * counts["vcd"] / total


def wait_all(processes, what):
    failed = []
    for name, process in processes.items():
        if process.wait() != 0:
            failed.append(name)
    if failed:
        raise RunError(f"{what} failed for {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--library", required=True, help="file list of cell and macro models")
    parser.add_argument("--layout-command", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--estimated", default="", help="levels whose parasitics are estimated from placement")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--sources", help="copy of the sources whose bench and cases to run, in place of the repository's")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    sources = os.path.abspath(arguments.sources) if arguments.sources else ROOT
    bench = os.path.join(sources, BENCH)
    cases = os.path.join(sources, CASES) if arguments.sources else None
    if cases and not os.path.isdir(cases):
        print(f"FAIL idle_power: {cases} does not exist")
        return 1
    for path in (arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef,
                 arguments.library, bench):
        if not os.path.isfile(path):
            print(f"FAIL idle_power: {path} does not exist")
            return 1

    for window in WINDOWS:
        for suffix in (".txt", ".txt.json", ".txt.annotation"):
            if os.path.exists(os.path.join(work, f"power_{window}{suffix}")):
                os.remove(os.path.join(work, f"power_{window}{suffix}"))

    # The runs take a quarter of an hour, so the inputs are copied first, in case
    # the flow writes the same stage again meanwhile.
    for name in ("top_netlist", "slice_netlist", "top_spef", "slice_spef"):
        copy = os.path.join(work, name.split("_")[0] + os.path.splitext(getattr(arguments, name))[1])
        shutil.copyfile(getattr(arguments, name), copy)
        setattr(arguments, name, copy)

    try:
        # SIMULATION OF BOTH RUNS
        started = time.time()
        with open(os.path.join(work, "power_tb.sv"), "w") as output:
            output.write(WRAPPER)
        file_list = os.path.join(work, "power.f")
        with open(file_list, "w") as output:
            output.write("--timescale 1ns/1ps\n")
            output.write(f"-f {os.path.abspath(arguments.library)}\n")
            output.write(os.path.abspath(arguments.slice_netlist) + "\n")
            output.write(os.path.abspath(arguments.top_netlist) + "\n")
            output.write(bench + "\n")
            output.write(os.path.join(work, "power_tb.sv") + "\n")
        runs = sorted({run for run, _, _ in WINDOWS.values()})
        simulations = {run: start_simulation(work, file_list, run, cases) for run in runs}
        statuses = {run: process.wait() for run, process in simulations.items()}
        simulated = time.time()
        figures = {run: read_figures(work, run, statuses[run]) for run in runs}
        bounds = {}
        for window, (run, begin, end) in WINDOWS.items():
            if begin not in figures[run] or end not in figures[run]:
                raise RunError(f"the {run} run printed no FIGURE {begin} and {end}")
            bounds[window] = (run, figures[run][begin], figures[run][end])
            if bounds[window][2] <= bounds[window][1]:
                raise RunError(f"the {window} window of the {run} run is empty")

        # POWER OF EACH WINDOW
        wait_all({window: start_power(arguments, work, window, run, begin, end)
                  for window, (run, begin, end) in bounds.items()}, f"the power analysis (logs in {work})")
        analysed = time.time()
        results = {window: read_power(work, window) for window in WINDOWS}
    except RunError as error:
        print(f"FAIL idle_power: {error}")
        return 1

    # RESULTS
    levels = arguments.estimated.split()
    basis = f"parasitics of {' and '.join(levels)} estimated from placement" if levels else "extracted parasitics"
    failures = 0
    for window, (run, begin, end) in bounds.items():
        cells, macros, _, annotated = results[window]
        print(f"power {window}: standard cells {sum(cells.values()) * 1e3:.3f} mW "
              f"(sequential {cells['sequential'] * 1e3:.3f}, combinational {cells['combinational'] * 1e3:.3f}, "
              f"clock {cells['clock'] * 1e3:.3f}), SRAM macros {macros * 1e3:.3f} mW left out, "
              f"{run} run from {begin:.1f} to {end:.1f} ns, {annotated:.1f}% of pins from the dump")
        # Pins that the dump misses get a default activity, which would make the figure a guess.
        if annotated < ANNOTATED_PERCENT:
            print(f"FAIL idle_power: only {annotated:.1f}% of pins have activity from the {run} run")
            failures += 1
    full = sum(results["full"][0].values())
    idle = sum(results["idle"][0].values())
    if full <= 0:
        print("FAIL idle_power: no standard-cell power at full load")
        return 1
    share = 100.0 * idle / full
    print(f"idle_power: simulation {simulated - started:.0f} s, power analysis {analysed - simulated:.0f} s; "
          f"typical corner, {basis}")
    passed = failures == 0 and share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} idle_power: idle standard-cell power {share:.1f}% of full load, "
          f"limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
