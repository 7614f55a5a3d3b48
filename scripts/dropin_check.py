#!/usr/bin/env python3
# Usage: dropin_check.py ABSTRACT.lef RELEASED.lef
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 4


class LefError(Exception):
    pass


def statements(path):
    """(line, words) of each statement. A statement ends at its semicolon, MACRO and PIN
    after their name, PORT, OBS and UNITS at once, and END at the end of its line."""
    words = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if not words:
                    start = number
                if word == ";":
                    yield start, words
                    words = []
                    continue
                words.append(word.strip('"'))
                if words[0] in ("PORT", "OBS", "UNITS") or (words[0] in ("MACRO", "PIN") and len(words) == 2):
                    yield start, words
                    words = []
            if words and words[0] == "END":
                yield start, words
                words = []
    if words:
        raise LefError(f"line {start}: unfinished statement {' '.join(words)}")


def number(word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"line {line}: {word} is not a number")


def read_lef(path):
    """The one macro: name, outline statements, pins {name: [direction, use, shapes]} and the
    number of obstruction shapes. A statement that is not read fails the file."""
    macros = []
    macro = pin = layer = None
    port = obstruction = units = ended = False
    for line, words in statements(path):
        key = words[0]
        name = words[1] if len(words) > 1 else None

        if key == "END":
            if len(words) > 2:
                raise LefError(f"line {line}: {' '.join(words)} is not read")
            if port and name is None:
                port, layer = False, None
            elif obstruction and name is None:
                obstruction = False
            elif units and name == "UNITS":
                units = False
            elif pin is not None and name == pin:
                pin = None
            elif macro is not None and pin is None and name == macro["name"]:
                macros.append(macro)
                macro = None
            elif macro is None and name == "LIBRARY":
                ended = True
            else:
                raise LefError(f"line {line}: {' '.join(words)} closes nothing open")
        elif ended:
            raise LefError(f"line {line}: {key} after END LIBRARY")
        elif obstruction:
            macro["obstructions"] += key in ("RECT", "POLYGON")
        elif units:
            if key != "DATABASE":
                raise LefError(f"line {line}: {key} in UNITS is not read")
        elif port:
            if key == "LAYER" and len(words) == 2:
                layer = name
            elif key == "RECT" and len(words) == 5 and layer is not None:
                x1, y1, x2, y2 = (number(word, line) for word in words[1:])
                macro["pins"][pin][2].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise LefError(f"line {line}: {' '.join(words)} in the port of {pin} is not read")
        elif pin is not None:
            if key == "DIRECTION":
                macro["pins"][pin][0] = " ".join(words[1:])
            elif key == "USE" and len(words) == 2:
                macro["pins"][pin][1] = name
            elif key == "PORT" and len(words) == 1:
                port = True
            else:
                raise LefError(f"line {line}: {' '.join(words)} in pin {pin} is not read")
        elif macro is not None:
            if key == "PIN":
                if name in macro["pins"]:
                    raise LefError(f"line {line}: pin {name} appears twice")
                pin = name
                macro["pins"][pin] = [None, None, []]
            elif key == "OBS":
                obstruction = True
            elif key in ("CLASS", "SYMMETRY", "SITE") and key.lower() not in macro:
                macro[key.lower()] = tuple(words[1:])
            elif key == "FOREIGN" and len(words) in (2, 4, 5) and "foreign" not in macro:
                offset = tuple(number(word, line) for word in words[2:4])
                macro["foreign"] = (name,) + offset + tuple(words[4:])
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY" and "size" not in macro:
                macro["size"] = (number(words[1], line), "BY", number(words[3], line))
            elif key == "ORIGIN" and len(words) == 3 and "origin" not in macro:
                macro["origin"] = (number(words[1], line), number(words[2], line))
            else:
                raise LefError(f"line {line}: {' '.join(words)} in macro {macro['name']} is not read")
        elif key == "MACRO":
            macro = {"name": name, "pins": {}, "obstructions": 0}
        elif key == "UNITS":
            units = True
        elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            raise LefError(f"line {line}: {key} is not read")

    if not ended or macro is not None:
        raise LefError("the file ends before END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    macro = macros[0]
    if "size" not in macro:
        raise LefError(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pins")
    for name, (direction, use, shapes) in macro["pins"].items():
        if direction is None or use is None or not shapes:
            raise LefError(f"pin {name} lacks its DIRECTION, USE or shapes")
    return macro


def text(values):
    return " ".join(str(value) for value in values) if values else "not given"


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def shape_text(shape):
    layer, box = shape
    return f"{layer} ({text(box)})"


def main():
    if len(sys.argv) != 3:
        print("FAIL read: usage dropin_check.py ABSTRACT.lef RELEASED.lef")
        sys.exit(1)
    macros = []
    for path in sys.argv[1:]:
        try:
            macros.append(read_lef(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"FAIL read: {path}: {error}")
    if len(macros) != 2:
        sys.exit(1)
    new, old = macros
    print(f"note: {sys.argv[1]} ({len(new['pins'])} pins) against the released {sys.argv[2]} ({len(old['pins'])} pins)")
    results = []

    def judge(item, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    # outline
    judge("macro", new["name"] == old["name"], f"{new['name']} against {old['name']}")
    for key in ("foreign", "class", "size", "origin", "symmetry", "site"):
        ours, theirs = new.get(key), old.get(key)
        judge(key, ours == theirs, f"{text(ours)} against {text(theirs)}")

    # pin names
    missing = set(old["pins"]) - set(new["pins"])
    extra = set(new["pins"]) - set(old["pins"])
    common = sorted(set(old["pins"]) & set(new["pins"]))
    detail = f"{len(new['pins'])} against {len(old['pins'])}, {len(common)} in both"
    if missing:
        detail += f", {len(missing)} missing ({listed(missing)})"
    if extra:
        detail += f", {len(extra)} extra ({listed(extra)})"
    judge("pins", not missing and not extra, detail)

    for item, index in (("direction", 0), ("use", 1)):
        differ = [name for name in common if new["pins"][name][index] != old["pins"][name][index]]
        shown = ", ".join(f"{name} {new['pins'][name][index]} against {old['pins'][name][index]}"
                          for name in differ[:SHOWN])
        judge(item, not differ, f"{len(differ)} of {len(common)} pins differ" + (f" ({shown})" if differ else ""))

    # shapes exactly, as sorted lists, for the signal and the supply pins apart
    for kind in ("signal", "supply"):
        names = [name for name in common if (old["pins"][name][1] in SUPPLY_USES) == (kind == "supply")]
        count = sum(len(old["pins"][name][2]) for name in names)
        differ = []
        for name in names:
            ours, theirs = sorted(new["pins"][name][2]), sorted(old["pins"][name][2])
            if ours == theirs:
                continue
            gained = [shape for shape in ours if shape not in theirs]
            lost = [shape for shape in theirs if shape not in ours]
            if gained and lost:
                differ.append(f"{name} {shape_text(gained[0])} in place of {shape_text(lost[0])}")
            else:
                differ.append(f"{name} {len(ours)} shapes against {len(theirs)}")
        detail = f"{len(differ)} of {len(names)} pins differ, {count} released shapes"
        if differ:
            detail += f" ({'; '.join(differ[:SHOWN])}{' and more' if len(differ) > SHOWN else ''})"
        judge(f"{kind} shapes", bool(names) and not differ, detail)

    print(f"note: obstructions are not compared ({new['obstructions']} shapes against {old['obstructions']})")
    failed = results.count(False)
    if failed:
        print(f"FAIL {failed} of {len(results)} items: the abstract does not drop in for the released one")
        sys.exit(1)
    print(f"PASS all {len(results)} items: the abstract drops in for the released one")


if __name__ == "__main__":
    main()
