"""The spare map of a final layout for the chip team: one line per spare cell, with its group,
the unit that the group serves, its kind, master and place.

usage: spare_map.py FINAL_DEF GROUP_TABLE OUTPUT_CSV
GROUP_TABLE is the placement stage's spares.tsv (group, unit, x_um, y_um).
"""
import csv
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, table_path, output = sys.argv[1:]
    units = {}
    with open(table_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            units[row["group"]] = row["unit"]
    text = open(def_path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"- ((spare_\d+)_(\w+?)_(\d+)) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components)
    if not cells:
        sys.exit(f"no spare cells in {def_path}")
    rows = []
    for name, group, kind, _, master, x, y, orientation in cells:
        if group not in units:
            sys.exit(f"{name}: group {group} is not in {table_path}")
        rows.append([group, units[group], kind, name, master, f"{int(x) / scale:.3f}", f"{int(y) / scale:.3f}", orientation])
    rows.sort(key=lambda row: (row[0], float(row[5])))
    with open(output, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["group", "unit", "kind", "instance", "master", "x_um", "y_um", "orientation"])
        writer.writerows(rows)
    print(f"spare map: {len(rows)} cells in {len(units)} groups in {output}")


if __name__ == "__main__":
    main()
