import collections
import re
import statistics
import sys

CORNERS = ("slow", "fast")


def read_pins(path):
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for corner in CORNERS:
                row[corner] = float(row[corner])
            row["levels"] = int(row["levels"])
            row["gates"] = int(row["gates"])
            row["group"] = re.sub(r"_copy_\d+$", "", row["gate"].replace("\\", "")) if row["gate"] else ""
            yield row


def spread_line(label, rows):
    cells = [label, f"{len(rows):,}"]
    for corner in CORNERS:
        values = [row[corner] for row in rows]
        cells += [f"{min(values):.1f}", f"{statistics.mean(values):.1f}", f"{max(values):.1f}",
                  f"{max(values) - min(values):.1f}"]
    return "| " + " | ".join(cells) + " |"


def spread_header(first):
    print(f"| {first} | pins | SS min | SS mean | SS max | SS spread | FF min | FF mean | FF max | FF spread |")
    print("|---" * 10 + "|")


def main():
    pins_path, groups_path = sys.argv[1:3]
    rows = list(read_pins(pins_path))

    # INSERTION DELAY BY CLOCK
    print("## Clock arrival at the clock pins, ps (midway between early and late)\n")
    spread_header("clock and pins")
    for clock in ("clk", "apb_pclk", "tap_tck"):
        registers = [row for row in rows if row["clock"] == clock and row["kind"] == "register"]
        if not registers:
            continue
        print(spread_line(f"{clock} registers", registers))
        if clock == "clk":
            gated = [row for row in registers if row["gate"]]
            ungated = [row for row in registers if not row["gate"]]
            print(spread_line("clk gated registers", gated))
            print(spread_line("clk ungated registers", ungated))
            print(spread_line("clk macro clock pins", [row for row in rows if row["clock"] == clock and row["kind"] == "macro"]))
        gated_other = [row for row in registers if row["gate"]]
        if clock != "clk" and gated_other:
            print(spread_line(f"{clock} gated registers", gated_other))

    # MACRO CLOCK PINS
    means = {corner: statistics.mean(row[corner] for row in rows if row["clock"] == "clk" and row["kind"] == "register")
             for corner in CORNERS}
    print("\n## Macro clock pins against the clk register mean, ps\n")
    print("| pin | levels | SS | SS after the mean | FF | FF after the mean |")
    print("|---|---|---|---|---|---|")
    for row in sorted((row for row in rows if row["kind"] == "macro"), key=lambda row: row["pin"]):
        print(f"| {row['pin']} | {row['levels']} | {row['slow']:.1f} | {row['slow'] - means['slow']:.1f} | "
              f"{row['fast']:.1f} | {row['fast'] - means['fast']:.1f} |")

    # GATE GROUPS
    groups = collections.defaultdict(list)
    copies = collections.defaultdict(set)
    for row in rows:
        if row["kind"] == "register" and row["clock"] == "clk":
            groups[row["group"] or "(ungated)"].append(row)
            if row["gate"]:
                copies[row["group"]].add(row["gate"])
    gate_groups = {name: members for name, members in groups.items() if name != "(ungated)"}
    print(f"\n## clk gate groups, ps\n\n{len(gate_groups)} gate groups with {sum(len(c) for c in copies.values()):,} gates and copies.\n")
    for corner in CORNERS:
        means = sorted((statistics.mean(row[corner] for row in members), name) for name, members in gate_groups.items())
        ungated = statistics.mean(row[corner] for row in groups["(ungated)"])
        spreads = [max(row[corner] for row in members) - min(row[corner] for row in members) for members in gate_groups.values()]
        print(f"{corner}: group means {means[0][0]:.1f} to {means[-1][0]:.1f} (spread between group means "
              f"{means[-1][0] - means[0][0]:.1f}), median of group means {statistics.median(m for m, _ in means):.1f}, "
              f"ungated mean {ungated:.1f}; spread inside a group: median {statistics.median(spreads):.1f}, "
              f"max {max(spreads):.1f}\n")

    for corner, title in (("slow", "latest"), ("slow", "earliest")):
        ranked = sorted(gate_groups.items(), key=lambda item: statistics.mean(row[corner] for row in item[1]),
                        reverse=title == "latest")
        print(f"\n### Gate groups with the {title} mean arrival at SS\n")
        spread_header("gate group")
        for name, members in ranked[:8]:
            print(spread_line(f"{name} ({len(copies[name])} gates)", members))

    # FAMILIES
    # Groups of the same kind in the RTL (one gate per table entry, per FIFO
    # slot and so on), with the index removed
    families = collections.defaultdict(list)
    for name, members in gate_groups.items():
        families[re.sub(r"\[\d+\]", "[*]", name)].append(members)
    print("\n### Gate families (index removed), ps\n")
    print("| family | groups | registers | SS mean | SS lowest group mean | SS highest group mean | FF mean |")
    print("|---|---|---|---|---|---|---|")
    for family, member_lists in sorted(families.items(), key=lambda item: -statistics.mean(
            row["slow"] for members in item[1] for row in members)):
        flat = [row for members in member_lists for row in members]
        group_means = [statistics.mean(row["slow"] for row in members) for members in member_lists]
        print(f"| {family} | {len(member_lists)} | {len(flat):,} | {statistics.mean(row['slow'] for row in flat):.1f} | "
              f"{min(group_means):.1f} | {max(group_means):.1f} | {statistics.mean(row['fast'] for row in flat):.1f} |")
    ungated = groups["(ungated)"]
    print(f"| (ungated) | | {len(ungated):,} | {statistics.mean(row['slow'] for row in ungated):.1f} | | | "
          f"{statistics.mean(row['fast'] for row in ungated):.1f} |")

    # LEVELS
    print("\n## Buffer and inverter levels from the port to the clock pin\n")
    print("| clock and pins | min | max | pins at each level |")
    print("|---|---|---|---|")
    for clock in ("clk", "apb_pclk", "tap_tck"):
        for kind in ("register", "macro"):
            chosen = [row for row in rows if row["clock"] == clock and row["kind"] == kind]
            if not chosen:
                continue
            counts = collections.Counter(row["levels"] for row in chosen)
            text = ", ".join(f"{level}: {count:,}" for level, count in sorted(counts.items()))
            print(f"| {clock} {kind}s | {min(counts)} | {max(counts)} | {text} |")
            gated = collections.Counter(row["gates"] for row in chosen)
            if kind == "register":
                print(f"| {clock} {kind}s, clock gates on the path | {min(gated)} | {max(gated)} | "
                      + ", ".join(f"{gates}: {count:,}" for gates, count in sorted(gated.items())) + " |")

    with open(groups_path, "w") as table:
        table.write("group\tgates\tregisters\tslow_min\tslow_mean\tslow_max\tfast_min\tfast_mean\tfast_max\n")
        for name, members in sorted(groups.items()):
            values = [f"{len(copies[name])}", f"{len(members)}"]
            for corner in CORNERS:
                times = [row[corner] for row in members]
                values += [f"{min(times):.2f}", f"{statistics.mean(times):.2f}", f"{max(times):.2f}"]
            table.write(name + "\t" + "\t".join(values) + "\n")


if __name__ == "__main__":
    main()
