import collections
import json
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPAIR_BUFFER = re.compile(r"^(place|wire|load_slew|rebuffer|clone|split|far_load_buffer)_?\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_")
PARTS = ("internal", "switching", "leakage", "total")


def plain(name):
    return name.replace("\\", "")


def read_clock_cells(path):
    cells = {}
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            cells[plain(row["instance"])] = row
    return cells


def group_of(name, cell, clock_cells):
    if cell.startswith("fakeram"):
        return "macros"
    if PHYSICAL.match(cell):
        return "taps and fill"
    if name in clock_cells:
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    return "other logic"


def other_part(name, cell):
    if REPAIR_BUFFER.match(name):
        return "repair buffers (place, wire, load_slew, rebuffer, clone, far_load)"
    if PORT_BUFFER.match(name):
        return "port and scan port buffers"
    if name.startswith("scan_enable_"):
        return "scan enable tree"
    if cell.startswith("TIE"):
        return "tie cells"
    return "combinational logic"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def print_table(title, sums, counts, order):
    print(f"\n## {title}\n")
    print("| group | instances | internal mW | switching mW | leakage mW | total mW |")
    print("|---|---|---|---|---|---|")
    for key in order:
        print(f"| {key} | {counts[key]:,} | " + " | ".join(milliwatts(sums[key][part]) for part in PARTS) + " |")
    total = {part: sum(sums[key][part] for key in order) for part in PARTS}
    print(f"| all | {sum(counts[key] for key in order):,} | " + " | ".join(milliwatts(total[part]) for part in PARTS) + " |")


def main():
    instances_path, clock_path, report_path = sys.argv[1:4]
    clock_cells = read_clock_cells(clock_path)

    sums = collections.defaultdict(lambda: dict.fromkeys(PARTS, 0.0))
    counts = collections.Counter()
    other_sums = collections.defaultdict(lambda: dict.fromkeys(PARTS, 0.0))
    other_counts = collections.Counter()
    clock_sums = collections.defaultdict(lambda: dict.fromkeys(PARTS, 0.0))
    clock_counts = collections.Counter()
    load_switching = collections.defaultdict(collections.Counter)
    physical_masters = collections.Counter()
    row_mismatch = 0
    with open(instances_path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            name = plain(name)
            values = dict(zip(PARTS, map(float, (internal, switching, leakage, total))))
            if abs(values["internal"] + values["switching"] + values["leakage"] - values["total"]) > 1e-6 * abs(values["total"]):
                row_mismatch += 1
            group = group_of(name, cell, clock_cells)
            counts[group] += 1
            for part in PARTS:
                sums[group][part] += values[part]
            if group == "other logic":
                part_name = other_part(name, cell)
                other_counts[part_name] += 1
                for part in PARTS:
                    other_sums[part_name][part] += values[part]
            if group == "taps and fill":
                physical_masters[re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)] += 1
            if group == "clock tree":
                row = clock_cells[name]
                key = f"{row['clock']} {row['role']}"
                clock_counts[key] += 1
                for part in PARTS:
                    clock_sums[key][part] += values[part]
                load = float(row["pin_cap"]) + float(row["wire_cap"])
                if load > 0:
                    shares = {
                        "wire": float(row["wire_cap"]),
                        "register clock pins": float(row["register_cap"]),
                        "macro clock pins": float(row["macro_cap"]),
                        "gate clock pins": float(row["gate_cap"]),
                        "dummy load inputs": float(row["dummy_cap"]),
                        "buffer inputs": float(row["pin_cap"]) - sum(float(row[column]) for column in
                                                                     ("register_cap", "macro_cap", "gate_cap", "dummy_cap")),
                    }
                    for share, cap in shares.items():
                        load_switching[row["clock"]][share] += values["switching"] * cap / load

    # GROUPS
    order = ["clock tree", "registers", "hold buffers", "other logic", "macros", "taps and fill"]
    print_table("Power by group at the workload (instances.tsv)", sums, counts, order)
    print(f"\nrows whose total differs from the sum of its parts: {row_mismatch}")
    print("taps and fill by master: " + ", ".join(f"{master} {count:,}" for master, count in physical_masters.most_common()))

    other_order = sorted(other_sums, key=lambda key: -other_sums[key]["total"])
    print_table("Other logic in parts", other_sums, other_counts, other_order)

    clock_order = sorted(clock_sums, key=lambda key: -clock_sums[key]["total"])
    print_table("Clock tree by clock and role", clock_sums, clock_counts, clock_order)

    print("\n## Clock net switching by load\n")
    print("Each clock cell's switching power is split by the wire and pin capacitance of the net it drives (TT, extracted).\n")
    shares = ["wire", "register clock pins", "gate clock pins", "buffer inputs", "dummy load inputs", "macro clock pins"]
    print("| clock | " + " mW | ".join(shares) + " mW | all mW |")
    print("|---" * (len(shares) + 2) + "|")
    for clock in ("clk", "apb_pclk", "tap_tck", "all"):
        parts = [sum(load_switching[key][share] for key in load_switching if clock in (key, "all")) for share in shares]
        print(f"| {clock} | " + " | ".join(milliwatts(part) for part in parts) + f" | {milliwatts(sum(parts))} |")

    # AGAINST SIGN-OFF
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    cells_total = sum(sums[group]["total"] for group in order)
    macro_figures = figures["power_mw"] - cells_total * 1e3
    print("\n## Against sign-off (report.json)\n")
    print("| figure | sign-off mW | from instances.tsv mW |")
    print("|---|---|---|")
    print(f"| internal_power_mw | {figures['internal_power_mw']:.3f} | {milliwatts(sum(sums[g]['internal'] for g in order))} |")
    print(f"| switching_power_mw | {figures['switching_power_mw']:.3f} | {milliwatts(sum(sums[g]['switching'] for g in order))} |")
    print(f"| leakage_power_mw | {figures['leakage_power_mw']:.3f} | {milliwatts(sum(sums[g]['leakage'] for g in order))} |")
    print(f"| clock_power_mw | {figures['clock_power_mw']:.3f} | {milliwatts(sums['clock tree']['total'])} (clock tree) |")
    print(f"| sequential_power_mw | {figures['sequential_power_mw']:.3f} | {milliwatts(sums['registers']['total'])} (registers) |")
    combinational = sums["hold buffers"]["total"] + sums["other logic"]["total"] + sums["taps and fill"]["total"]
    print(f"| combinational_power_mw | {figures['combinational_power_mw']:.3f} | {milliwatts(combinational)} (hold buffers, other logic, taps and fill) |")
    print(f"| macro_power_mw | {figures['macro_power_mw']:.3f} | {milliwatts(sums['macros']['total'])} in the table, so {figures['macro_power_mw'] - sums['macros']['total'] * 1e3:.3f} added as power.macro_mw |")
    print(f"| power_mw | {figures['power_mw']:.3f} | {milliwatts(cells_total)} in the table, {macro_figures:.3f} added |")


if __name__ == "__main__":
    main()
