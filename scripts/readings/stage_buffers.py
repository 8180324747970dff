import collections
import pathlib
import re
import sys

STAGES = [
    "place_4_scan",
    "cts_1_tree",
    "cts_2_repair",
    "route_1_global",
    "route_2_detail",
    "eco_1_eco",
    "eco_2_eco",
    "eco_3_eco",
    "eco_4_eco",
    "final_rma_final",
]

# Names the resizer and the flow's own scripts give to the cells they insert
INSERTED = re.compile(r"^(hold|place|wire|load_slew|rebuffer|clone|split|far_load_buffer|input|output)_?(\d+)$")

# Hold buffers the ECO rounds insert in the functional repair first and then
# in the shift repair, from the counts in each round's log
ECO_HOLD_REPAIRS = {
    "eco_1_eco": [("functional", 4055), ("shift", 540)],
    "eco_2_eco": [("functional", 371), ("shift", 168)],
}


def read_stage(folder, stage):
    cells = {}
    with open(folder / f"cells_{stage}.tsv") as table:
        next(table)
        for line in table:
            name, master = line.split("\t")[:2]
            cells[name] = master
    return cells


def kind_of(name):
    match = INSERTED.match(name)
    return match.group(1) if match else None


def footprint(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "data")
    stages = {stage: read_stage(folder, stage) for stage in STAGES}
    final = stages["final_rma_final"]
    kinds = sorted({kind_of(name) for cells in stages.values() for name in cells} - {None})

    # COUNTS BY STAGE
    print("## Inserted cells present in each stage database\n")
    print("| stage | " + " | ".join(kinds) + " |")
    print("|---" * (len(kinds) + 1) + "|")
    for stage, cells in stages.items():
        counts = collections.Counter(kind_of(name) for name in cells)
        print(f"| {stage} | " + " | ".join(f"{counts[kind]:,}" for kind in kinds) + " |")

    # ADDED, REMOVED AND SURVIVING
    print("\n## Added and removed against the stage before, and survivors in the final database\n")
    print("| stage | kind | added | removed | added here and in final | cell types added |")
    print("|---|---|---|---|---|---|")
    previous = None
    for stage, cells in stages.items():
        if previous is not None:
            for kind in kinds:
                now = {name for name in cells if kind_of(name) == kind}
                before = {name for name in stages[previous] if kind_of(name) == kind}
                added = now - before
                removed = before - now
                if not added and not removed:
                    continue
                surviving = added & final.keys()
                types = collections.Counter(cells[name] for name in added)
                text = ", ".join(f"{master} {count}" for master, count in types.most_common())
                print(f"| {stage} | {kind} | {len(added):,} | {len(removed):,} | {len(surviving):,} | {text} |")
        previous = stage

    # HOLD BUFFERS BY REPAIR
    # Each session numbers its hold buffers upwards, so within an ECO round
    # the functional repair's buffers carry the lower numbers
    print("\n## Hold buffers by the repair that inserted them\n")
    print("| stage | repair | count | numbers | contiguous | in final | final cell types |")
    print("|---|---|---|---|---|---|---|")
    origin = {}
    tree = sorted((name for name in stages["cts_2_repair"] if kind_of(name) == "hold"),
                  key=lambda name: int(INSERTED.match(name).group(2)))
    for name in tree:
        origin[name] = ("cts_2_repair", "functional")
    repairs = [("cts_2_repair", "functional", tree)]
    for stage, parts in ECO_HOLD_REPAIRS.items():
        before = stages[STAGES[STAGES.index(stage) - 1]]
        added = sorted((name for name in stages[stage] if kind_of(name) == "hold" and name not in before),
                       key=lambda name: int(INSERTED.match(name).group(2)))
        start = 0
        for repair, count in parts:
            chosen = added[start:start + count]
            start += count
            repairs.append((stage, repair, chosen))
            for name in chosen:
                origin[name] = (stage, repair)
        if start != len(added):
            print(f"note: {stage} added {len(added)} hold buffers, the logs give {start}")
    for stage, repair, names in repairs:
        numbers = [int(INSERTED.match(name).group(2)) for name in names]
        surviving = [name for name in names if name in final]
        types = collections.Counter(final[name] for name in surviving)
        text = ", ".join(f"{master} {count}" for master, count in types.most_common())
        contiguous = "yes" if max(numbers) - min(numbers) + 1 == len(numbers) else "no"
        print(f"| {stage} | {repair} | {len(names):,} | {min(numbers)} to {max(numbers)} | {contiguous} | {len(surviving):,} | {text} |")

    # Footprint changes of surviving hold buffers between their stage and the final database
    changed = collections.Counter()
    for name, (stage, repair) in origin.items():
        if name in final and footprint(final[name]) != footprint(stages[stage][name]):
            changed[(stages[stage][name], final[name])] += 1
    print(f"\nhold buffers resized after their stage: {sum(changed.values())}"
          + "".join(f"\n  {old} to {new}: {count}" for (old, new), count in changed.most_common()))

    with open(folder / "hold_origin.tsv", "w") as table:
        table.write("instance\tstage\trepair\n")
        for name, (stage, repair) in sorted(origin.items()):
            if name in final:
                table.write(f"{name}\t{stage}\t{repair}\n")


if __name__ == "__main__":
    main()
