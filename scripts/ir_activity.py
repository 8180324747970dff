#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = {"write": "workload", "mbist": "mbist"}


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        sys.exit(f"IR ACTIVITY FAIL: {command[0]} cannot run: {error}")
    if result.returncode:
        sys.exit(f"IR ACTIVITY FAIL: {command[0]} failed, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", default="3")
arguments = parser.parse_args()

netlist = Path(arguments.netlist).resolve()
if not netlist.is_file():
    sys.exit(f"IR ACTIVITY FAIL: no netlist {netlist}")
if "FLOW_HOME" not in os.environ:
    sys.exit("IR ACTIVITY FAIL: FLOW_HOME is not set")
kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
work = Path(arguments.work).resolve()
build = work / "build"
if build.exists():
    shutil.rmtree(build)
build.mkdir(parents=True)

# BENCH RUNS
# The workload and MBIST tests with the seeds of the bench runs that list them, at the core
# clock's period. A run may list several tests (+test=mbist,mbist_tap_reset), and only the one
# named here runs, so that the window sees that test alone.
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
plusargs = {}
for workload, test in TESTS.items():
    entries = [entry for entry in bench["plusargs"]
               if test in re.search(r"\+test=(\S+)", entry).group(1).split(",")]
    if len(entries) != 1:
        sys.exit(f"IR ACTIVITY FAIL: design.json lists {len(entries)} bench runs of test {test}")
    run_arguments = [f"+test={test}" if word.startswith("+test=") else word for word in entries[0].split()]
    plusargs[workload] = run_arguments + [f"+period_ns={period}"]

# CELL MODELS
# The kit's Liberty functions of both Vt flavours. The clock gates, whose state table Yosys
# leaves out, come from scan_shift_cells.v, and the macros from the block's own models.
libraries = []
for flavor in ("LVT", "SLVT"):
    for source in sorted(kit.glob(f"asap7sc7p5t_*_{flavor}_SS_nldm_2*.lib*")):
        target = build / source.name.replace(".gz", "")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as text:
            target.write_text(text.read())
        libraries.append(target)
if not libraries:
    sys.exit(f"IR ACTIVITY FAIL: no Liberty files in {kit}")
script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
script += [f"write_verilog -noattr {build / 'cells.v'}"]
run(["yosys", "-q", "-p", "; ".join(script)], build / "yosys.log")

# BUILD
# Cells and macro models are read as libraries, so that only rma_tb and the window module are tops.
# Files without a time unit (netlist and cells) take the bench's.
bench_files = [ROOT / name for name in bench["files"]]
libraries = [build / "cells.v", ROOT / "scripts" / "scan_shift_cells.v"]
libraries += [path for path in bench_files if path.parent.name == "macros"]
sources = [path for path in bench_files if path.parent.name != "macros"]
sources += [ROOT / "scripts" / "ir_activity_window.sv", netlist]
command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", arguments.jobs,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
           "--timescale", bench.get("timescale", "1ns/1ps"), "--Mdir", str(build / "obj"), "-o", "rma_activity"]
for library in libraries:
    command += ["-v", str(library)]
run(command + [str(source) for source in sources], build / "verilator.log")


# SIMULATION
# Each run stops at the end of its window, and a file is kept only from a run that reached it
def simulate(workload):
    log = work / f"activity_{workload}.log"
    dump = work / f"activity_{workload}.vcd"
    partial = work / f"activity_{workload}.vcd.part"
    dump.unlink(missing_ok=True)
    partial.unlink(missing_ok=True)
    command = [str(build / "obj" / "rma_activity")] + plusargs[workload]
    command += [f"+activity={workload}", f"+activity_file={partial}"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("ACTIVITY ")]
    problems = []
    if result.returncode:
        problems.append(f"exit code {result.returncode}")
    if "BENCH FAIL" in text:
        problems.append("the bench failed")
    if not any(line.startswith(f"ACTIVITY WINDOW {workload}:") for line in lines):
        problems.append("the window never closed")
    if not partial.is_file() or partial.stat().st_size == 0:
        problems.append("no dump written")
    if not problems:
        partial.rename(dump)
    return workload, " ".join(plusargs[workload]), lines, problems


with ThreadPoolExecutor(max_workers=min(2, int(arguments.jobs))) as pool:
    results = list(pool.map(simulate, TESTS))
failed = 0
for workload, runs, lines, problems in results:
    print(f"{workload} ({runs}):")
    for line in lines:
        print(f"  {line}")
    if problems:
        failed += 1
        print(f"  IR ACTIVITY FAIL: {', '.join(problems)}, see {work / f'activity_{workload}.log'}")
if failed:
    sys.exit(1)
print("IR ACTIVITY PASS")
