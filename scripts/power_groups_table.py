"""Power by group and by unit from the instance table of power_groups.tcl, held to sign-off's
total.

usage: power_groups_table.py INSTANCES_TSV REPORT_JSON LIMITS_TOML FINAL_DEF
"""
import collections
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402
import layout_netlist  # noqa: E402

TOLERANCE = 0.01
SIGNOFF_GROUPS = (("macro", "macro_power_mw"), ("clock_tree", "clock_power_mw"),
                  ("register", "sequential_power_mw"), ("logic", "combinational_power_mw"))


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "group"]:
            sys.exit(f"{path}: not an instance table")
        for line in table:
            name, cell, group, internal, switching, leakage, total, clock_only = line.rstrip("\n").split("\t")
            rows.append((name, cell, group, 1e3 * float(internal), 1e3 * float(switching), 1e3 * float(leakage),
                         1e3 * float(total), None if clock_only == "-" else 1e3 * float(clock_only)))
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            sys.exit(f"missing input {path}")
    rows = read_instances(sys.argv[1])
    with open(sys.argv[2]) as report:
        figures = json.load(report)["figures"]
    with open(sys.argv[3], "rb") as limits:
        adder_per_macro = tomllib.load(limits).get("power", {}).get("macro_mw", {})

    layout = layout_netlist.Layout(sys.argv[4], layout_netlist.lefs_from_environment())
    traced = cell_classes.clock_cells(layout)
    dynamic = collections.Counter()
    leakage = collections.Counter()
    roles = collections.Counter()
    role_counts = collections.Counter()
    counts = collections.Counter()
    adder = 0.0
    clock_pins = 0.0
    # sign-off's groups take the spare flops as registers and the other spares as logic
    spare_parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, group, internal, switching, leak, total, clock_only in rows:
        counts[group] += 1
        dynamic[group] += internal + switching
        leakage[group] += leak
        if group == "spare":
            part = spare_parts["register" if cell_classes.REGISTER_MASTER.match(cell) else "logic"]
            part[0] += 1
            part[1] += internal + switching
            part[2] += leak
        if group == "macro":
            if cell not in adder_per_macro:
                sys.exit(f"macro {name} ({cell}) has no locked power in {sys.argv[3]}")
            adder += adder_per_macro[cell]
        if group == "register":
            clock_pins += clock_only - leak
        # the macro views give clk to dout as a combinational arc, so the timer carries the
        # clock on into the read data; those cells are kept apart from the tree
        if group in ("clock_tree", "logic"):
            role = "tree" if name in traced else ("read data" if group == "clock_tree" else "logic")
            roles[role] += internal + switching
            role_counts[role] += 1
    liberty_total = sum(dynamic.values()) + sum(leakage.values())

    print("group\tcells\tmW")
    print(f"macros, Liberty dynamic\t{counts['macro']}\t{dynamic['macro']:.3f}")
    print(f"macros, locked adder\t{counts['macro']}\t{adder:.3f}")
    print(f"clock tree\t{role_counts['tree']}\t{roles['tree']:.3f}")
    print(f"read data behind the macros, on clock nets for the timer\t{role_counts['read data']}\t{roles['read data']:.3f}")
    print(f"register clock pins\t{counts['register']}\t{clock_pins:.3f}")
    print(f"other register power\t{counts['register']}\t{dynamic['register'] - clock_pins:.3f}")
    print(f"logic\t{role_counts['logic']}\t{roles['logic']:.3f}")
    print(f"spare cells\t{counts['spare']}\t{dynamic['spare']:.3f}")
    print(f"leakage, all cells and macros\t{sum(counts.values()) - counts['filler']}\t{sum(leakage.values()):.3f}")
    print(f"total with the adder\t\t{liberty_total + adder:.3f}")

    print("\nsign-off group\tcells\tleakage mW\tdynamic and leakage mW\tsign-off mW")
    for group, figure in SIGNOFF_GROUPS:
        spare_count, spare_dynamic, spare_leakage = spare_parts[group]
        mine = dynamic[group] + leakage[group] + spare_dynamic + spare_leakage + (adder if group == "macro" else 0.0)
        print(f"{group}\t{counts[group] + spare_count}\t{leakage[group] + spare_leakage:.3f}\t{mine:.3f}\t"
              f"{figures[figure]:.3f}")

    # units: registers by name, every other cell with the named cells that it drives
    units = layout_netlist.attribute_units(layout)
    for name in layout.cells:
        if cell_classes.SPARE.match(name):
            units[name] = ("spare cells", "")
    unit_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name, cell, group, internal, switching, leak, total, clock_only in rows:
        if group in ("filler", "macro"):
            continue
        if name not in units:
            sys.exit(f"{name} is not in {sys.argv[4]}")
        unit, sub = units[name]
        keys = [unit] + ([f"lanes, {sub}"] if unit == "lanes" else [])
        for key in keys:
            entry = unit_rows[key]
            entry[4] += 1
            entry[3] += total
            if group == "register":
                entry[0] += 1
                entry[1] += total
                entry[2] += clock_only
    print("\nunit\tregisters\tregister mW\tof which clock pin only mW\tall cells mW\tcells")
    for key in sorted(unit_rows, key=lambda key: (key.startswith("lanes,"), -unit_rows[key][3])):
        registers, register_mw, clock_mw, all_mw, cells = unit_rows[key]
        print(f"{key}\t{registers}\t{register_mw:.3f}\t{clock_mw:.3f}\t{all_mw:.3f}\t{cells}")

    reference = figures["power_mw"] - adder
    error = abs(liberty_total - reference) / reference
    verdict = "PASS" if error <= TOLERANCE else "FAIL"
    print(f"\n{verdict} power_total: {liberty_total:.3f} mW without the adder against sign-off's "
          f"{figures['power_mw']:.3f} - {adder:.3f} = {reference:.3f} mW ({100 * error:.2f}%, at most "
          f"{100 * TOLERANCE:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
