#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACROS = ("fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256")
CHAINS = 16


def read_chains(path):
    chains = {}
    chain = None
    for line in open(path):
        header = re.match(r"chain (\d+) \S+ \S+ flops (\d+)$", line.strip())
        element = re.match(r"\s+(flop|lockup) (\S+) (\S+)$", line)
        if header:
            chain = int(header.group(1))
            chains[chain] = {"length": int(header.group(2)), "flops": [], "clocks": [], "lockups": []}
        elif element and chain is not None:
            name = element.group(2).replace("\\", "")
            if element.group(1) == "flop":
                chains[chain]["flops"].append(name)
                chains[chain]["clocks"].append(element.group(3))
            else:
                chains[chain]["lockups"].append((name, len(chains[chain]["flops"])))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {number} lists {len(chain['flops'])} flops, its header {chain['length']}")
    return chains


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"{command[0]} failed, see {log}")


def fresh(folder):
    folder = Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# CELL MODELS
# The kit's Liberty functions, read by Yosys, for every cell of both Vt
# flavours. The clock gate has no function there, and cells named in skip
# are left to a model of the caller.
def cell_models(work, netlist, skip=None):
    libraries = []
    for flavor in ("LVT", "SLVT"):
        for source in sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavor}_SS_nldm_2*.lib*")):
            target = work / source.name.replace(".gz", "")
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as text:
                target.write_text(text.read())
            libraries.append(target)
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_liberty -lib {KIT / 'lib' / 'NLDM' / (macro + '.lib')}" for macro in MACROS]
    script += [f"write_verilog -noattr {work / 'cells.v'}", f"write_verilog -noattr -blackboxes {work / 'macros.v'}"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "yosys.log")
    for library in libraries:
        library.unlink()

    if skip:
        text = (work / "cells.v").read_text()
        modules = re.findall(r"^module .*?^endmodule\n", text, re.M | re.S)
        kept = [module for module in modules if not re.match(skip, module.split()[1].split("(")[0])]
        (work / "cells.v").write_text("".join(kept))

    # Taps and fill cells have no function and no signal pins
    text = Path(netlist).read_text()
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", text, re.M)))
    (work / "physical.v").write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    return [work / "cells.v", work / "physical.v"]


def verilator(work, top, sources, jobs, name):
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", top, "--Mdir", str(work / "obj"), "-o", name, "-I" + str(work)] + [str(source) for source in sources],
        work / "verilator.log")
    return work / "obj" / name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="4")
    arguments = parser.parse_args()

    work = fresh(arguments.work)
    chains = read_chains(arguments.chains)
    netlist = Path(arguments.netlist).read_text()

    # LOCKUP PROBES
    # Each lockup latch named by the stitching must be in the netlist, and
    # the simulation watches its output for the bit stream of its position.
    lockups = [(chain, name, position) for chain in range(CHAINS) for name, position in chains[chain]["lockups"]]
    missing = [name for _, name, _ in lockups if not re.search(rf"^\s*DLL\w+ \\?{re.escape(name)} ", netlist, re.M)]
    if missing:
        sys.exit(f"lockup latches missing from the netlist: {' '.join(missing)}")
    probes = [f"localparam int LOCKUPS = {max(len(lockups), 1)};",
              f"localparam int LOCKUPS_USED = {len(lockups)};",
              "wire lockup_q [LOCKUPS];",
              "int  lockup_chain [LOCKUPS];",
              "int  lockup_position [LOCKUPS];",
              "string lockup_name [LOCKUPS];"]
    if not lockups:
        probes.append("assign lockup_q[0] = 1'b0;")
    for index, (chain, name, position) in enumerate(lockups):
        probes.append(f"assign lockup_q[{index}] = dut.\\{name} .Q;")
        probes.append(f"initial begin lockup_chain[{index}] = {chain}; lockup_position[{index}] = {position}; "
                      f"lockup_name[{index}] = \"{name}\"; end")
    domains = [sum(clock != "clk" for clock in chains[chain]["clocks"]) for chain in range(CHAINS)]
    probes.append(f"localparam int APB_FLOPS [{CHAINS}] = '{{{', '.join(map(str, domains))}}};")
    (work / "scan_shift_probes.svh").write_text("\n".join(probes) + "\n")

    # SIMULATION
    models = cell_models(work, arguments.netlist)
    binary = verilator(work, "scan_shift_tb", [ROOT / "scripts" / "scan_shift_tb.sv", ROOT / "scripts" / "scan_shift_cells.v"]
                       + models + [work / "macros.v", arguments.netlist], arguments.jobs, "scan_shift")
    plusargs = [f"+length_{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
    result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
    print(result.stdout, end="")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout:
        sys.exit("scan shift failed")


if __name__ == "__main__":
    main()
