"""Tables of the hold census: cells per class, and their endpoints' hold slack per stage."""
import collections
import statistics
import sys


def read_cells(path):
    cells = []
    with open(path) as table:
        for line in table:
            name, master, klass, source, endpoints = line.rstrip("\n").split("\t")
            cells.append((name, master, klass, source, endpoints.replace("\\", "").split(",") if endpoints else []))
    return cells


def read_slack(path, corner):
    slack = collections.defaultdict(dict)
    with open(path) as table:
        for line in table:
            scene, pin, value = line.rstrip("\n").split("\t")
            mode, scene_corner = scene.rsplit("_", 1)
            if scene_corner == corner:
                slack[pin][mode] = float(value)
    return slack


def worst(slack, pin):
    values = slack.get(pin, {})
    return min(values.values()) if values else None


def main():
    cells_path, corner = sys.argv[1], sys.argv[2]
    stages = [argument.split("=", 1) for argument in sys.argv[3:]]
    cells = read_cells(cells_path)
    slacks = {name: read_slack(path, corner) for name, path in stages}
    classes = collections.OrderedDict()
    for name, master, klass, source, endpoints in cells:
        entry = classes.setdefault(klass, {"cells": 0, "endpoints": set()})
        entry["cells"] += 1
        entry["endpoints"].update(endpoints)
    header = ["class", "cells", "endpoints"]
    for name, _ in stages:
        header += [f"{name} worst", f"{name} median", f"{name} unseen"]
    print("\t".join(header))
    total = sum(entry["cells"] for entry in classes.values())
    for klass, entry in sorted(classes.items(), key=lambda item: -item[1]["cells"]):
        row = [klass, str(entry["cells"]), str(len(entry["endpoints"]))]
        for name, _ in stages:
            values = [worst(slacks[name], pin) for pin in entry["endpoints"]]
            seen = [value for value in values if value is not None]
            row += [f"{min(seen):.1f}" if seen else "-", f"{statistics.median(seen):.1f}" if seen else "-",
                    str(len(values) - len(seen))]
        print("\t".join(row))
    print(f"total\t{total}")
    # change of each endpoint's slack between consecutive stages, per class
    for (first, _), (second, _) in zip(stages, stages[1:]):
        print(f"\nchange from {first} to {second}, ps: class, mean, 5th percentile, worst")
        for klass, entry in classes.items():
            changes = []
            for pin in entry["endpoints"]:
                a, b = worst(slacks[first], pin), worst(slacks[second], pin)
                if a is not None and b is not None:
                    changes.append(b - a)
            if changes:
                changes.sort()
                print(f"{klass}\t{statistics.mean(changes):.1f}\t{changes[len(changes) // 20]:.1f}\t{changes[0]:.1f}")


if __name__ == "__main__":
    main()


def short_modes():
    """Endpoints of each class that the first stage shows under 10 ps, by the modes they are short in."""
    cells_path, corner, first = sys.argv[1], sys.argv[2], sys.argv[3].split("=", 1)[1]
    slack = read_slack(first, corner)
    counts = collections.defaultdict(collections.Counter)
    cells = collections.defaultdict(collections.Counter)
    for name, master, klass, source, endpoints in read_cells(cells_path):
        kinds = set()
        for pin in endpoints:
            values = slack.get(pin, {})
            shift = values.get("shift", float("inf")) < 10
            functional = min(values.get("func_a", float("inf")), values.get("func_b", float("inf"))) < 10
            kinds.add("functional modes" if functional else ("shift only" if shift else "neither"))
        kind = "functional modes" if "functional modes" in kinds else ("shift only" if "shift only" in kinds else "neither")
        cells[klass][kind] += 1
    print("\nhold cells by the modes their endpoints were short in (under 10 ps at the first stage)")
    for klass, counter in cells.items():
        print(f"{klass}\t" + "\t".join(f"{kind} {counter[kind]}" for kind in ("functional modes", "shift only", "neither")))


if __name__ == "__main__" and len(sys.argv) > 3:
    short_modes()
