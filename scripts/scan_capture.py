#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

# The common functions of scan_shift.py are imported without leaving bytecode in the checkout
sys.dont_write_bytecode = True
from scan_shift import CHAINS, ROOT, cell_models, fresh, read_chains, verilator

DOMAINS = ("clk", "apb_pclk")
FLOP_CELLS = r"SDFHx[1-4]_ASAP7_75t_S?L$"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", default="4")
parser.add_argument("--patterns", type=int, default=32)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

work = fresh(arguments.work)
chains = read_chains(arguments.chains)
length = max(chain["length"] for chain in chains.values())

# FLOP INDEX
# Every scan flop of the netlist gets its index as a parameter, so that the
# reference run can load and read it directly
index = {}
lines = []
for line in open(arguments.netlist):
    instance = re.match(r"^(\s*)(SDF\w+) (\\?\S+)(\s.*)$", line, re.S)
    if instance:
        cell = instance.group(2)
        if not re.match(FLOP_CELLS, cell):
            sys.exit(f"no capture model for the scan flop cell {cell}")
        name = instance.group(3).lstrip("\\")
        line = f"{instance.group(1)}{cell} #(.INDEX({len(index)})) {instance.group(3)}{instance.group(4)}"
        index[name] = len(index)
    lines.append(line)
(work / "rma_indexed.v").write_text("".join(lines))

domain_of = {}
for number, chain in chains.items():
    for name, clock in zip(chain["flops"], chain["clocks"]):
        if name not in index:
            sys.exit(f"chain {number} names {name}, which is no scan flop of the netlist")
        domain_of[name] = clock
unchained = [name for name in index if name not in domain_of]
if unchained:
    sys.exit(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")

# MACROS
# Read data held at 0 in both runs, since the macro contents after a shift
# depend on its history; the read paths are left to MBIST
models = cell_models(work, arguments.netlist, skip=FLOP_CELLS)
stubs = []
for module in re.findall(r"^module .*?^endmodule\n", (work / "macros.v").read_text(), re.M | re.S):
    outputs = re.findall(r"^\s*output (?:\[[^]]+\] )?(\w+);", module, re.M)
    stubs.append(module.replace("endmodule", "".join(f"  assign {name} = '0;\n" for name in outputs) + "endmodule"))
(work / "macro_stubs.v").write_text("".join(stubs))

# PATTERNS
# A chain of n flops keeps the last n of the bits shifted in, and flop i
# holds bit (length - 1 - i) inverted i times, since the chain runs
# through QN
generator = random.Random(arguments.seed)
shifted = {}
for domain in DOMAINS:
    shifted[domain] = [[[generator.getrandbits(1) for _ in range(length)] for _ in range(CHAINS)]
                       for _ in range(arguments.patterns)]
    rows = []
    for pattern in range(arguments.patterns):
        for cycle in range(length):
            rows.append("".join(str(shifted[domain][pattern][chain][cycle]) for chain in reversed(range(CHAINS))))
    (work / f"shift_{domain}.mem").write_text("\n".join(rows) + "\n")
    for pattern in range(arguments.patterns):
        load = [0] * len(index)
        for number, chain in chains.items():
            bits = shifted[domain][pattern][number]
            for position, name in enumerate(chain["flops"]):
                load[index[name]] = bits[length - 1 - position] ^ (position & 1)
        (work / f"load_{domain}_{pattern}.mem").write_text("\n".join(map(str, load)) + "\n")

# SIMULATION
binary = verilator(work, "scan_capture_tb",
                   [f"-DCAPTURE_FLOPS={len(index)}", f"-DCAPTURE_SHIFT={arguments.patterns * length}",
                    ROOT / "scripts" / "scan_capture_cells.sv", ROOT / "scripts" / "scan_capture_tb.sv"]
                   + models + [work / "macro_stubs.v", work / "rma_indexed.v"], arguments.jobs, "scan_capture")
for domain in DOMAINS:
    for mode in ("tester", "reference"):
        command = [str(binary), f"+mode={mode}", f"+domain={domain}", f"+folder={work}",
                   f"+patterns={arguments.patterns}", f"+length={length}"]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{mode}_{domain}.log").write_text(result.stdout + result.stderr)
        if result.returncode or "SCAN CAPTURE RUN DONE" not in result.stdout:
            sys.exit(f"the {mode} run for {domain} did not finish, see {work / f'{mode}_{domain}.log'}")

# COMPARISON
# Unload cycle k shows flop n - 1 - k of the captured state, inverted
# k + 1 times
failed = 0
names = {number: chain["flops"] for number, chain in chains.items()}
for domain in DOMAINS:
    observed = (work / f"observed_{domain}.txt").read_text().split()
    wrong = {}
    changed = []
    exercised = set()
    held = 0
    others = 0
    for pattern in range(arguments.patterns):
        load = [int(bit) for bit in (work / f"load_{domain}_{pattern}.mem").read_text().split()]
        captured = [int(bit) for bit in re.findall(r"^[01]$", (work / f"captured_{domain}_{pattern}.mem").read_text(), re.M)]
        if len(captured) != len(index):
            sys.exit(f"the reference run for {domain} read back {len(captured)} flops, not {len(index)}")
        moved = [name for name, number in index.items() if domain_of[name] == domain and load[number] != captured[number]]
        changed.append(len(moved))
        exercised.update(moved)
        for name, number in index.items():
            if domain_of[name] != domain:
                others += 1
                held += load[number] == captured[number]
        for number in range(CHAINS):
            flops = names[number]
            for cycle in range(len(flops)):
                flop = flops[len(flops) - 1 - cycle]
                expected = captured[index[flop]] ^ (cycle & 1) ^ 1
                seen = int(observed[pattern * length + cycle][CHAINS - 1 - number])
                if seen != expected:
                    wrong.setdefault((number, flop), []).append(pattern)
    in_domain = sum(clock == domain for clock in domain_of.values())
    bits = arguments.patterns * len(index)
    print(f"capture on {domain}: {arguments.patterns} patterns, {in_domain} flops on this clock, "
          f"{bits} bits unloaded, {sum(len(patterns) for patterns in wrong.values())} wrong")
    print(f"  flops of {domain} that changed at the capture edge: {min(changed)} to {max(changed)} a pattern, "
          f"{len(exercised)} in at least one pattern")
    print(f"  flops of the stopped clock that held their load: {held} of {others}")
    for (number, flop), patterns in sorted(wrong.items())[:10]:
        print(f"  chain {number} flop {names[number].index(flop)} {flop}: wrong in patterns {patterns}")
    if wrong or held != others or min(changed) == 0:
        failed += 1
if failed:
    print(f"SCAN CAPTURE FAIL: {failed} clock domains")
    sys.exit(1)
print("SCAN CAPTURE PASS")
