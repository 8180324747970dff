#!/usr/bin/env python3
import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# The common functions of scan_shift.py are imported without leaving bytecode in the checkout
sys.dont_write_bytecode = True
from scan_shift import ROOT, cell_models, fresh, verilator

# One stuck-at bit in one macro of each kind: instance, address, bit, value
FAULTS = {
    "clean": None,
    "tag": ("g_tag[2]", 163, 26, 0),
    "descriptor": ("g_dsc[1]", 77, 101, 1),
    "payload": ("g_pay[1]", 45, 200, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--runs", default=",".join(FAULTS))
arguments = parser.parse_args()

runs = arguments.runs.split(",")
unknown = [run for run in runs if run not in FAULTS]
if unknown:
    sys.exit(f"no MBIST run named {' '.join(unknown)}")

# BUILD
# Kit cells from Liberty, the clock gate model, and the block's own macro
# models, in which a write replaces the word and a fault can be planted
work = fresh(arguments.work)
models = cell_models(work, arguments.netlist)
sources = ["--timescale", "1ns/1ps", ROOT / "tb" / "rma_tb_pkg.sv", ROOT / "tb" / "rma_tb_tap.sv",
           ROOT / "scripts" / "mbist_netlist_tb.sv", ROOT / "scripts" / "scan_shift_cells.v"]
sources += [ROOT / "tb" / "macros" / f"{macro}.sv" for macro in ("fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256")]
binary = verilator(work, "mbist_netlist_tb", sources + models + [arguments.netlist], arguments.jobs, "mbist_netlist")


# RUNS
def simulate(run):
    plusargs = []
    if FAULTS[run]:
        instance, address, bit, value = FAULTS[run]
        plusargs = [f"+fault={instance}", f"+fault_addr={address}", f"+fault_bit={bit}", f"+fault_value={value}"]
    result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
    (work / f"{run}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "MBIST NETLIST PASS" in lines and not any("ERROR" in line for line in lines)
    return result.stdout, passed


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = dict(zip(runs, pool.map(simulate, runs)))

failed = []
for run in runs:
    output, passed = results[run]
    print(f"run {run}")
    for line in output.splitlines():
        if not line.startswith("- "):
            print(f"  {line}")
    if not passed:
        failed.append(run)
if failed:
    print(f"MBIST NETLIST FAIL: runs {' '.join(failed)}")
    sys.exit(1)
print(f"MBIST NETLIST PASS: {len(runs)} runs")
