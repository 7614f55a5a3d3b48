"""Cells and cell area of a final layout by class, against sign-off's cell area.

usage: cell_classes.py FINAL_DEF REPORT_JSON [CENSUS_CELLS CENSUS_FIRST_SLACK]
"""
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_census_table  # noqa: E402
import layout_netlist  # noqa: E402

REGISTER_MASTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")
REGISTER_TYPE = re.compile(r"\$_([A-Z]+)_")
CLOCK_PORTS = ("pll_a", "pll_b", "rx_clk", "ts_clk", "scan_clk")
SPARE = re.compile(r"^spare_\d+_")
AREA_TOLERANCE = 0.005
SHORT_PS = 10.0


def clock_cells(layout):
    """Cells on clock nets: every cell reached from a clock port before a register or macro."""
    found = set()
    start = [net for net, connections in layout.nets.items()
             if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in connections)]
    queue = list(start)
    while queue:
        net = queue.pop()
        for inst, pin in layout.sinks(net):
            if inst == "PIN" or inst in found:
                continue
            master = layout.master_of(layout.cells[inst])
            if master.kind.startswith("BLOCK") or REGISTER_MASTER.match(master.name):
                continue
            if master.name.startswith("ICG") and pin != "CLK":
                continue
            found.add(inst)
            queue.extend(layout.output_nets(layout.cells[inst]))
    return found


def enable_muxes(layout, registers):
    """The cell in front of an enabled register's D that reads that register's own output back,
    directly or through one inverter. A reset flop's scan mux and a hold or repair buffer on D
    are looked through."""
    found = {}
    for name, kind in registers.items():
        if "E" not in kind.replace("DFF", "").replace("DLATCH", ""):
            continue
        cell = layout.cells[name]
        outputs = set(layout.output_nets(cell))
        for net in list(outputs):
            for inst, pin in layout.sinks(net):
                if inst != "PIN" and layout.cells[inst].master.startswith("INV"):
                    outputs.update(layout.output_nets(layout.cells[inst]))
        source = layout.driver(cell.pins["D"]) if "D" in cell.pins else None
        candidates = [source[0]] if source else []
        for _ in range(3):
            if not candidates:
                break
            candidate = candidates.pop(0)
            inputs = [net for pin, net in layout.cells[candidate].pins.items()
                      if pin not in layout.master_of(layout.cells[candidate]).outputs]
            if set(inputs) & outputs:
                found[candidate] = name
                break
            if candidate.endswith(".scan_mux") or re.match(r"^(HB|BUF)", layout.cells[candidate].master):
                candidates += [layout.driver(net)[0] for net in inputs if layout.driver(net)]
    return found


def hold_modes(cells_path, slack_path):
    modes = {}
    slack = hold_census_table.read_slack(slack_path, "fast")
    for name, master, klass, source, endpoints in hold_census_table.read_cells(cells_path):
        kinds = set()
        for pin in endpoints:
            values = slack.get(pin, {})
            functional = min(values.get("func_a", float("inf")), values.get("func_b", float("inf"))) < SHORT_PS
            shift = values.get("shift", float("inf")) < SHORT_PS
            kinds.add("functional modes" if functional else ("shift only" if shift else "neither"))
        for kind in ("functional modes", "shift only", "neither"):
            if kind in kinds:
                modes[name] = kind
                break
        else:
            modes[name] = "no endpoint"
    return modes


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    def_path, report_path = sys.argv[1], sys.argv[2]
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            sys.exit(f"missing input {path}")
    layout = layout_netlist.Layout(def_path, layout_netlist.lefs_from_environment())
    with open(report_path) as report:
        signoff_area = json.load(report)["figures"]["cell_area_um2"]
    census = hold_modes(sys.argv[3], sys.argv[4]) if len(sys.argv) == 5 else {}

    registers = {}
    for name, cell in layout.cells.items():
        master = layout.master_of(cell)
        if REGISTER_MASTER.match(master.name) and not name.startswith("scan_lockup") and not SPARE.match(name):
            match = REGISTER_TYPE.search(name)
            registers[name] = match.group(1) if match else "no type in the name"
    muxes = enable_muxes(layout, registers)
    clock = clock_cells(layout)
    units = layout_netlist.attribute_units(layout)
    for name in layout.cells:
        if SPARE.match(name):
            units[name] = ("spare cells", "")

    classes = collections.OrderedDict()
    mux_units = collections.Counter()
    mux_unit_area = collections.Counter()
    for name, cell in layout.cells.items():
        master = layout.master_of(cell)
        if layout_netlist.is_filler(master):
            continue
        if master.kind.startswith("BLOCK"):
            klass = "macros (not in the cell area)"
        elif SPARE.match(name):
            klass = "spare cells"
        elif name in registers:
            klass = f"registers, {registers[name]}"
        elif name.endswith(".scan_mux"):
            klass = "scan muxes of reset registers"
        elif name.startswith("scan_lockup"):
            klass = "scan lockup latches"
        elif name in muxes:
            klass = "enable muxes"
            unit = layout_netlist.named_unit(muxes[name])
            key = unit[0] if unit[0] != "lanes" else f"lanes, {unit[1]}"
            mux_units[key] += 1
            mux_unit_area[key] += master.area
        elif layout_netlist.HOLD.match(name):
            klass = f"hold cells, short in {census[name]}" if name in census else "hold cells, not in the census"
        elif name in clock or name.startswith("clkbuf") or master.name.startswith("ICG"):
            klass = "clock tree"
        elif re.match(r"^(input|output|port_buffer)\d+$", name):
            klass = "port buffers"
        elif re.match(r"^(rebuffer|split|load_slew|wire|max_length|fanout)\d+", name):
            klass = "repair buffers, " + re.match(r"^[a-z_]+[a-z]", name).group(0)
        elif name.startswith("eco_cell"):
            klass = "cells of the functional ECO"
        else:
            klass = "other logic"
        entry = classes.setdefault(klass, [0, 0.0])
        entry[0] += 1
        entry[1] += master.area

    print("class\tcells\tarea_um2")
    total_cells, total_area = 0, 0.0
    for klass in sorted(classes, key=lambda key: (key.startswith("macros"), key)):
        count, area = classes[klass]
        print(f"{klass}\t{count}\t{area:.1f}")
        if not klass.startswith("macros"):
            total_cells += count
            total_area += area
    print(f"total\t{total_cells}\t{total_area:.1f}")

    print("\nenable muxes by unit\tcells\tarea_um2")
    for key, count in sorted(mux_units.items(), key=lambda item: -item[1]):
        print(f"{key}\t{count}\t{mux_unit_area[key]:.1f}")
    enabled = sum(1 for kind in registers.values() if "E" in kind.replace("DFF", "").replace("DLATCH", ""))
    print(f"enabled registers {enabled}, enable muxes found {len(muxes)}")

    unit_cells = collections.Counter()
    for name, unit in units.items():
        if name in layout.cells and not layout.master_of(layout.cells[name]).kind.startswith("BLOCK"):
            unit_cells[unit[0]] += 1
    print("\ncells by unit (cells without hierarchy go with the named cells they drive)")
    for unit, count in unit_cells.most_common():
        print(f"{unit}\t{count}")

    error = abs(total_area - signoff_area) / signoff_area
    verdict = "PASS" if error <= AREA_TOLERANCE else "FAIL"
    print(f"\n{verdict} cell_area: {total_area:.1f} um2 against sign-off's {signoff_area:.1f} um2 "
          f"({100 * error:.2f}%, at most {100 * AREA_TOLERANCE:.1f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
