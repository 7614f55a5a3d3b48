#!/usr/bin/env python3
# Usage: handoff_model_check.py VIEW.lib FIGURES.txt TOLERANCE_PS [UNMODELLED]
# UNMODELLED: ports, parted by commas, that are known to have no arc in the view
import re
import sys

CONSTRAINTS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
               "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": ("delay", "rise"), "falling_edge": ("delay", "fall"),
          "combinational": ("clock", "rise")}
# arcs of the clock pins themselves, which no port figure stands for
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse(text):
    """A Liberty group as (name, args, attributes, groups); attribute values are strings."""
    stream = tokens(text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(stream):
            word = stream[position]
            if word == "}":
                position += 1
                return attributes, groups
            following = stream[position + 1]
            if following == ":":
                value = stream[position + 2]
                position += 3
                while stream[position] != ";":
                    value += " " + stream[position]
                    position += 1
                position += 1
                attributes[word] = value.strip('"')
            elif following == "(":
                position += 2
                args = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        args.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group()
                    groups.append((word, args, inner_attributes, inner_groups))
                else:
                    if stream[position] == ";":
                        position += 1
                    attributes.setdefault(word, args)
            else:
                raise ValueError(f"unparsed Liberty near '{word} {following}'")
        return attributes, groups

    attributes, groups = group()
    if len(groups) != 1 or groups[0][0] != "library":
        raise ValueError("no library group")
    return groups[0]


def numbers(values):
    return [float(item) for item in " ".join(values).replace(",", " ").split()]


def table(group, templates):
    """The values as rows over index_1, and the two indices with their variables."""
    name, args, attributes, _ = group
    template = templates.get(args[0], {}) if args else {}
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if variable:
            axes.append((variable, numbers(index) if index else [0.0]))
    values = numbers(attributes["values"])
    width = len(axes[1][1]) if len(axes) == 2 else len(values)
    rows = [values[start:start + width] for start in range(0, len(values), width)]
    return axes, rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for number in range(len(points) - 1):
        if at <= points[number + 1] or number == len(points) - 2:
            low, high = points[number], points[number + 1]
            share = (at - low) / (high - low)
            return values[number] + share * (values[number + 1] - values[number])
    raise ValueError("empty index")


def look_up(axes, rows, conditions):
    """conditions: {variable: value}; a table without a variable is scalar in it."""
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        variable, points = axes[0]
        return interpolate(points, rows[0] if len(rows) == 1 else [row[0] for row in rows], conditions[variable])
    (first, first_points), (second, second_points) = axes
    along = [interpolate(second_points, row, conditions[second]) for row in rows]
    return interpolate(first_points, along, conditions[first])


def view_arcs(library):
    _, _, _, groups = library
    templates = {args[0]: attributes for name, args, attributes, _ in groups if name == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the view")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(inner for inner in group[3] if inner[0] == "pin")
    arcs = {}
    capacitances = {}
    for _, args, attributes, groups in pins:
        port = args[0]
        capacitances[port] = float(attributes.get("capacitance", 0.0))
        for timing in (group for group in groups if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if kind in CLOCK_PIN_ARCS:
                continue
            related = timing[2].get("related_pin")
            if kind in CONSTRAINTS:
                check, edge = CONSTRAINTS[kind]
                for tables in timing[3]:
                    data = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(tables[0])
                    if data:
                        arcs[(check, port, related, edge, "", data)] = table(tables, templates)
            elif kind in DELAYS:
                check, edge = DELAYS[kind]
                side = "early" if "sdf_cond" in timing[2] else "late"
                for tables in timing[3]:
                    data = {"cell_rise": "rise", "cell_fall": "fall"}.get(tables[0])
                    if data:
                        arcs[(check, port, related, edge, side, data)] = table(tables, templates)
            else:
                raise ValueError(f"{port}: timing type {kind} is not judged")
    return arcs, capacitances


def block_figures(path):
    """{(check, port, root, edge, side, data): (worst value, load)} from the block's own timing."""
    figures = {}
    ended = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields == ["end"]:
                ended = True
                continue
            kind = fields[0]
            if kind == "input":
                _, port, root, _, check, data, value = fields
                key = (check, port, root, "rise", "", data)
                worse = max
                load = None
            elif kind == "output":
                _, port, root, _, side, edge, data, value, load = fields
                key = ("delay", port, root, edge, side, data)
                worse = max if side == "late" else min
            elif kind == "forwarded":
                _, port, root, _, side, edge, data, value, load = fields
                if edge != data:
                    continue
                key = ("clock", port, root, "rise", side, data)
                worse = max if side == "late" else min
            else:
                raise ValueError(f"unparsed figure: {line.strip()}")
            value = float(value)
            if key in figures:
                value = worse(value, figures[key][0])
            figures[key] = (value, load if load is None else float(load))
    if not ended:
        raise ValueError("the figures file ends early")
    return figures


def main():
    view_path, figures_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    unmodelled = set(filter(None, sys.argv[4].split(","))) if len(sys.argv) > 4 else set()
    failed = 0
    try:
        with open(view_path) as file:
            text = file.read()
        arcs, capacitances = view_arcs(parse(text))
        figures = block_figures(figures_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    header = re.search(r"^library\s*\(", text, re.M)
    if not header or "typical-only" not in text[:header.start()]:
        print("FAIL header: the view's header does not mark the banks' typical-only view")
        failed += 1

    # listed ports: the view must have no arc at them, and the block's figures are set aside
    for port in sorted(unmodelled):
        modelled = [key for key in arcs if key[1] == port]
        timed = [key for key in figures if key[1] == port]
        if modelled or not timed:
            print(f"FAIL listed {port}: {len(modelled)} arc(s) in the view, {len(timed)} figure(s) in the block; the list is out of date")
            failed += 1
        else:
            print(f"note: {port} has no arc in the view ({len(timed)} figures of the block set aside, as listed)")
        for key in timed:
            del figures[key]

    worst = {}
    counts = {}
    for key in sorted(set(arcs) | set(figures)):
        check, port, root, edge, side, data = key
        text = f"{root} {edge} edge{' ' + side if side else ''}, data {data}"
        if key not in arcs:
            print(f"FAIL {check} {port}: {text} is in the block's timing ({figures[key][0]:.2f} ps), not in the view")
            failed += 1
            continue
        if key not in figures:
            print(f"FAIL {check} {port}: {text} is in the view, not in the block's timing")
            failed += 1
            continue
        # The view's load index counts the port's own capacitance, as the view gives it, on
        # top of the load outside.
        value, load = figures[key]
        total = None if load is None else load + capacitances[port]
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0, "total_output_net_capacitance": total}
        modelled = look_up(*arcs[key], conditions)
        difference = abs(modelled - value)
        counts[check] = counts.get(check, 0) + 1
        if difference > worst.get(check, (-1.0, ""))[0]:
            worst[check] = (difference, f"{port}, {text}")
        if difference > tolerance:
            print(f"FAIL {check} {port}: {text}, {modelled:.2f} ps in the view, {value:.2f} ps in the block")
            failed += 1

    for check in ("setup", "hold", "delay", "clock"):
        if check not in counts:
            print(f"note: {check}: no arc of this kind in the view or the block")
            continue
        difference, where = worst[check]
        print(f"note: {check}: {counts[check]} arcs compared, the largest difference {difference:.2f} ps ({where})")
    if failed or not counts:
        print(f"FAIL {failed} arc(s) of {len(set(arcs) | set(figures))}")
        sys.exit(1)
    print(f"PASS all {len(arcs)} port arcs within {tolerance:g} ps of the block's own timing")


if __name__ == "__main__":
    main()
