import collections
import pathlib
import re
import statistics
import sys

CLASSES = [
    "port inputs",
    "port outputs",
    "scan hops and lockups",
    "table entries",
    "macro inputs",
    "clock-domain crossings",
    "others",
]
CORNERS = ("slow", "fast")
HOLD_UNCERTAINTY = 8.0  # set_clock_uncertainty -hold in the SDC


def read_table(path):
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        for line in table:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def labels_of(path):
    found = []
    end_pin = path["end_pin"]
    lockup = path["lockup"] == "1" or "scan_lockup_" in path["startpoint"] or "scan_lockup_" in end_pin
    if path["start_kind"] == "port":
        found.append("port inputs")
    if path["end_kind"] == "port":
        found.append("port outputs")
    if end_pin.endswith("/SI") or lockup:
        found.append("scan hops and lockups")
    if path["end_kind"] != "port" and end_pin.startswith("u_table_path.u_ot.g_entry["):
        found.append("table entries")
    if path["end_kind"] == "macro":
        found.append("macro inputs")
    if path["start_clock"] != path["end_clock"]:
        found.append("clock-domain crossings")
    return found or ["others"]


def reference_arrivals(arrivals, kinds):
    # The port budgets count from the register nearest the mean arrival at
    # every corner, as the sign-off helper picks it
    references = {}
    for clock in ("clk", "apb_pclk", "tap_tck"):
        pins = [pin for pin, (pin_clock, _) in arrivals.items() if pin_clock == clock and kinds[pin] == "register"]
        means = {corner: statistics.mean(arrivals[pin][1][corner] for pin in pins) for corner in CORNERS}
        best = min(sorted(pins), key=lambda pin: max(abs(arrivals[pin][1][corner] - means[corner]) for corner in CORNERS))
        references[clock] = (best, arrivals[best][1])
    return references


def clock_pin_of(pin, kind, arrivals):
    if kind == "port":
        return None
    inst = instance_of(pin)
    for name in (f"{inst}/CLK", f"{inst}/clk"):
        if name in arrivals:
            return name
    return None


def summary(values):
    if not values:
        return "", "", ""
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def main():
    paths_path, origin_path, pins_path = sys.argv[1:4]
    slow_files = sys.argv[4:]
    origin = {row["instance"]: (row["stage"], row["repair"]) for row in read_table(origin_path)}
    arrivals = {}
    kinds = {}
    for row in read_table(pins_path):
        pin = plain(row["pin"])
        arrivals[pin] = (row["clock"], {corner: float(row[corner]) for corner in CORNERS})
        kinds[pin] = row["kind"]
    references = reference_arrivals(arrivals, kinds)
    print("Port budget reference registers: " + ", ".join(f"{clock} {pin}" for clock, (pin, _) in references.items()))

    paths = collections.defaultdict(dict)
    for row in read_table(paths_path):
        if row["found"] == "1":
            row["end_pin"] = plain(row["endpoint"])
            row["startpoint"] = plain(row["startpoint"])
            paths[row["buffer"]][row["mode"]] = row

    slow_paths = collections.defaultdict(dict)
    for slow_file in slow_files:
        for row in read_table(slow_file):
            if row["found"] == "1" and row.get("loads") is not None:
                slow_paths[row["buffer"]][row["mode"]] = row

    # ONE PATH A BUFFER
    # Each buffer is judged on the worst path through it in the mode of the
    # repair that inserted it, and in the other mode where it has none
    chosen = {}
    fallback = 0
    missing = []
    for buffer, (stage, repair) in origin.items():
        modes = paths.get(buffer, {})
        if repair in modes:
            chosen[buffer] = modes[repair]
        elif modes:
            chosen[buffer] = next(iter(modes.values()))
            fallback += 1
        else:
            missing.append(buffer)
    print(f"buffers: {len(origin):,}, with a path in the mode of their repair: {len(chosen) - fallback:,}, "
          f"in the other mode only: {fallback:,}, with no hold path: {len(missing):,}")

    rows = []
    for buffer, path in chosen.items():
        labels = labels_of(path)
        launch_pin = clock_pin_of(path["startpoint"], path["start_kind"], arrivals)
        capture_pin = clock_pin_of(path["end_pin"], path["end_kind"], arrivals)
        launch = arrivals[launch_pin][1] if launch_pin else references.get(path["start_clock"], (None, None))[1]
        capture = arrivals[capture_pin][1] if capture_pin else references.get(path["end_clock"], (None, None))[1]
        skew = {corner: capture[corner] - launch[corner] for corner in CORNERS} if launch and capture else None
        slack = float(path["slack"])
        chain = float(path["chain_delay"])
        slow = slow_paths.get(buffer, {}).get(path["mode"])
        rows.append({
            "buffer": buffer,
            "origin": origin[buffer],
            "class": labels[0],
            "labels": labels,
            "endpoint": path["end_pin"],
            "skew": skew,
            # Late capture after the pessimism removal, less the early launch
            "path_skew": (float(path["required"]) - float(path["margin"]) - HOLD_UNCERTAINTY - float(path["launch_arrival"])
                          if path["launch_arrival"] else None),
            "slack": slack,
            "chain": chain,
            "without": slack - chain,
            "slow_slack": float(slow["slack"]) if slow else None,
            "slow_without": float(slow["slack"]) - float(slow["chain_delay"]) if slow else None,
            "start_clock": path["start_clock"],
            "end_clock": path["end_clock"],
        })

    # BUFFERS BY CLASS AND REPAIR
    repairs = sorted({row["origin"] for row in rows})
    print("\n## Hold buffers of the final database by class and by the repair that inserted them\n")
    print("| class | buffers | endpoints | " + " | ".join(f"{stage} {repair}" for stage, repair in repairs) + " |")
    print("|---" * (len(repairs) + 3) + "|")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        by_repair = collections.Counter(row["origin"] for row in members)
        print(f"| {name} | {len(members):,} | {len({row['endpoint'] for row in members}):,} | "
              + " | ".join(f"{by_repair[repair]:,}" for repair in repairs) + " |")
    by_repair = collections.Counter(row["origin"] for row in rows)
    print(f"| all | {len(rows):,} | {len({row['endpoint'] for row in rows}):,} | "
          + " | ".join(f"{by_repair[repair]:,}" for repair in repairs) + " |")

    # OVERLAPS
    print("\n## Other classes that the same paths also match\n")
    print("| class | " + " | ".join(CLASSES[:-1]) + " |")
    print("|---" * len(CLASSES) + "|")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        also = collections.Counter(label for row in members for label in row["labels"][1:])
        print(f"| {name} | " + " | ".join(f"{also[label]:,}" if label != name else "" for label in CLASSES[:-1]) + " |")

    # SKEW BY CLASS
    print("\n## Skew and slack by class, ps (min, median, max)\n")
    print("Skew is the capture clock arrival minus the launch clock arrival, midway between early and late "
          "at each corner (SS, FF), and on the worst path at FF as timed (late capture less the clock reconvergence "
          "pessimism, minus early launch). The slack is the hold slack of that path at FF, and the slack without the buffers "
          "subtracts the cell delays of every hold buffer on it.\n")
    print("| class | SS skew | FF skew | FF path skew | FF hold slack | hold buffer delay on the path | slack without them |")
    print("|---|---|---|---|---|---|---|")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        columns = [
            [row["skew"]["slow"] for row in members if row["skew"]],
            [row["skew"]["fast"] for row in members if row["skew"]],
            [row["path_skew"] for row in members if row["path_skew"] is not None],
            [row["slack"] for row in members],
            [row["chain"] for row in members],
            [row["without"] for row in members],
        ]
        print(f"| {name} | " + " | ".join(" / ".join(summary(values)) for values in columns) + " |")

    if slow_files:
        print("\n## The same paths at SS, and the worse corner, ps (min, median, max)\n")
        print("The SS figures are the worst hold path through each buffer at SS in the same mode, which need not be the "
              "FF path. Buffers needed on the final wires are those whose slack without them is negative at either corner.\n")
        print("| class | SS hold slack | SS slack without them | worse corner slack without them | needed at FF only | at SS only | at both | at neither |")
        print("|---|---|---|---|---|---|---|---|")
        for name in CLASSES + ["all"]:
            members = [row for row in rows if (row["class"] == name or name == "all") and row["slow_without"] is not None]
            if not members:
                continue
            worse = [min(row["without"], row["slow_without"]) for row in members]
            needed = collections.Counter((row["without"] < 0, row["slow_without"] < 0) for row in members)
            print(f"| {name} | " + " / ".join(summary([row["slow_slack"] for row in members])) + " | "
                  + " / ".join(summary([row["slow_without"] for row in members])) + " | "
                  + " / ".join(summary(worse)) + " | "
                  + f"{needed[(True, False)]:,} | {needed[(False, True)]:,} | {needed[(True, True)]:,} | {needed[(False, False)]:,} |")

    if slow_files:
        print("\n## Buffers whose path keeps a positive slack at both corners without them, by repair\n")
        print("| repair | buffers | timed at both corners | slack without them at least 0 at both | at least 10 ps at both |")
        print("|---|---|---|---|---|")
        for repair in repairs:
            members = [row for row in rows if row["origin"] == repair and row["slow_without"] is not None]
            spare = [row for row in members if min(row["without"], row["slow_without"]) >= 0]
            wide = [row for row in members if min(row["without"], row["slow_without"]) >= 10]
            print(f"| {repair[0]} {repair[1]} | {by_repair[repair]:,} | {len(members):,} | {len(spare):,} | {len(wide):,} |")

    # CROSSINGS
    crossings = collections.Counter((row["start_clock"], row["end_clock"]) for row in rows
                                    if row["start_clock"] != row["end_clock"])
    print("\nlaunch and capture clocks of the crossing paths (any class): "
          + ", ".join(f"{start} to {end} {count:,}" for (start, end), count in crossings.most_common()))

    # WHERE THE ENDPOINTS ARE
    print("\n## Endpoints by module, per class\n")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        modules = collections.Counter()
        for row in members:
            inst = instance_of(row["endpoint"])
            module = re.sub(r"\[\d+\]", "[*]", inst.rsplit(".", 1)[0]) if "." in inst else "(port or top-level cell)"
            modules[module] += 1
        print(f"- {name}: " + ", ".join(f"{module} {count:,}" for module, count in modules.most_common(6)))

    with open(pathlib.Path(paths_path).parent / "hold_buffer_classes.tsv", "w") as table:
        table.write("buffer\tstage\trepair\tclass\tlabels\tendpoint\tskew_slow\tskew_fast\tpath_skew_fast\tslack\tchain_delay\tslack_without\tslow_slack\tslow_without\n")
        for row in sorted(rows, key=lambda row: row["buffer"]):
            skew = row["skew"] or {"slow": float("nan"), "fast": float("nan")}
            table.write("\t".join([row["buffer"], *row["origin"], row["class"], ",".join(row["labels"]), row["endpoint"],
                                   f"{skew['slow']:.2f}", f"{skew['fast']:.2f}",
                                   "" if row["path_skew"] is None else f"{row['path_skew']:.2f}",
                                   f"{row['slack']:.2f}", f"{row['chain']:.2f}", f"{row['without']:.2f}",
                                   "" if row["slow_slack"] is None else f"{row['slow_slack']:.2f}",
                                   "" if row["slow_without"] is None else f"{row['slow_without']:.2f}"]) + "\n")


if __name__ == "__main__":
    main()
