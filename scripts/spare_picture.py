"""Marks the spare groups of a layout on its picture, which covers the die exactly.

usage: spare_picture.py DEF PICTURE OUTPUT
"""
import collections
import re
import subprocess
import sys

MARGIN_UM = 2.5


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, picture, output = sys.argv[1:]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    groups = collections.defaultdict(list)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"- (spare_\d+)_\S+ \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        groups[name].append((int(x) / units, int(y) / units))
    if not groups:
        sys.exit(f"no spare cells in {def_path}")
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draws = []
    for name, places in sorted(groups.items()):
        x0 = min(x for x, _ in places) - MARGIN_UM
        x1 = max(x for x, _ in places) + 1.4 + MARGIN_UM
        y0 = min(y for _, y in places) - MARGIN_UM
        y1 = max(y for _, y in places) + 0.27 + MARGIN_UM
        left, right = (x0 - die[0]) * scale_x, (x1 - die[0]) * scale_x
        top, bottom = (die[3] - y1) * scale_y, (die[3] - y0) * scale_y
        draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    subprocess.run(["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "6",
                    "-draw", " ".join(draws), output], check=True)
    print(f"spare picture: {len(groups)} groups marked in {output}")


if __name__ == "__main__":
    main()
