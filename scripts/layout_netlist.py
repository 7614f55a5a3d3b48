"""Cells, places and connections of a final DEF, with the kit LEF's sizes and pin directions."""
import collections
import glob
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
LANE = re.compile(r"^g_cam\[\d+\]$")
TRIGGER = re.compile(r"^g_trig\[\d+\]$")
HOLD = re.compile(r"^(port_)?hold[0-9_]*$")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master.outputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def kit_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name) for name in ("fakeram7_2048x39.lef", "fakeram_256x64.lef")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 5:
        sys.exit(f"kit LEFs missing in {lef_dir}: {missing}")
    return paths


class Cell:
    __slots__ = ("name", "master", "x", "y", "pins")

    def __init__(self, name, master, x, y):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.pins = {}


class Layout:
    def __init__(self, def_path, masters):
        self.masters = masters
        self.cells = {}
        self.nets = {}
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.units = 1000.0
        self._read(def_path)
        missing = sorted({cell.master for cell in self.cells.values() if cell.master not in masters})
        if missing:
            sys.exit(f"{def_path}: masters without a LEF view: {missing[:5]}")

    def _read(self, path):
        section = None
        net = None
        in_connections = False
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / self.units for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = COMPONENT.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.cells[name] = Cell(name, match.group(2), float(match.group(4)) / self.units,
                                                float(match.group(5)) / self.units)
                elif section == "nets":
                    if line.startswith("    - "):
                        net = line.split()[1].replace("\\", "")
                        self.nets[net] = []
                        in_connections = True
                    if in_connections and (line.startswith("    - ") or line.lstrip().startswith("(")):
                        text = line.split(" + ")[0]
                        for inst, pin in CONNECTION.findall(text):
                            inst = inst.replace("\\", "")
                            self.nets[net].append((inst, pin))
                            if inst in self.cells:
                                self.cells[inst].pins[pin] = net
                        if " + " in line or line.rstrip().endswith(";"):
                            in_connections = False
                    else:
                        in_connections = False

    def master_of(self, cell):
        return self.masters[cell.master]

    def driver(self, net):
        for inst, pin in self.nets.get(net, ()):
            if inst != "PIN" and pin in self.masters[self.cells[inst].master].outputs:
                return inst, pin
        return None

    def sinks(self, net):
        found = []
        for inst, pin in self.nets.get(net, ()):
            if inst == "PIN":
                found.append((inst, pin))
            elif pin not in self.masters[self.cells[inst].master].outputs:
                found.append((inst, pin))
        return found

    def output_nets(self, cell):
        outputs = self.masters[cell.master].outputs
        return [net for pin, net in cell.pins.items() if pin in outputs]


def is_filler(master):
    return master.kind in ("CORE SPACER", "CORE WELLTAP") or master.name.startswith(("DECAP", "FILLER", "TAPCELL"))


def named_unit(name):
    """Unit and lane submodule of a name that has hierarchy, else None."""
    if "." not in name:
        return None
    parts = name.split(".")
    if LANE.match(parts[0]):
        sub = parts[2] if len(parts) > 3 and parts[1] == "u_lane" else "lane top"
        return ("lanes", sub)
    if TRIGGER.match(parts[0]):
        return ("triggers", parts[1] if len(parts) > 2 else "trigger top")
    return (parts[0], "")


def attribute_units(layout):
    """Unit of every cell: its own name's, or for a cell without hierarchy the most common
    unit among the named cells that its outputs reach, else its inputs' drivers."""
    units = {}
    for name in layout.cells:
        unit = named_unit(name)
        if unit is not None:
            units[name] = unit
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))
    visiting = set()

    def forward(name):
        if name in units:
            return units[name]
        if name in visiting:
            return None
        visiting.add(name)
        votes = collections.Counter()
        for net in layout.output_nets(layout.cells[name]):
            for inst, _ in layout.sinks(net):
                if inst == "PIN":
                    votes[("ports", "")] += 1
                    continue
                unit = forward(inst)
                if unit is not None:
                    votes[unit] += 1
        visiting.discard(name)
        unit = votes.most_common(1)[0][0] if votes else None
        if unit is not None:
            units[name] = unit
        return unit

    for name, cell in layout.cells.items():
        if name not in units and not is_filler(layout.master_of(cell)):
            forward(name)
    for name, cell in layout.cells.items():
        if name in units or is_filler(layout.master_of(cell)):
            continue
        votes = collections.Counter()
        for pin, net in cell.pins.items():
            source = layout.driver(net)
            if source and source[0] in units:
                votes[units[source[0]]] += 1
        units[name] = votes.most_common(1)[0][0] if votes else ("no unit", "")
    return units


def lefs_from_environment():
    lef_dir = os.environ.get("KIT_LEF_DIR", "/opt/orfs/flow/platforms/asap7/lef")
    return read_lefs(kit_lefs(lef_dir))
