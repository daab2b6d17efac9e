# ==============================================================================
# lef_pins.py
# Abstract LEF pins against the final DEF
# ==============================================================================
#
# Usage: python3 lef_pins.py LEF DEF
#
# Prints PASS or FAIL for each item, then CHECK PASS or CHECK FAIL, and exits
# 1 on a failure. A file that cannot be read fails the check.

import collections
import re
import sys


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")


# Statements end with a semicolon, except MACRO, PIN, PORT, OBS, UNITS and
# END, which stand alone. END takes the name of what it closes, except at the
# end of a port or obstruction.
def lef_statements(text):
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    bare_end_before = ("END", "PORT") + PIN_STATEMENTS
    index = 0
    statement = []
    while index < len(tokens):
        token = tokens[index]
        if statement:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
            index += 1
        elif token in ("MACRO", "PIN"):
            yield tokens[index:index + 2]
            index += 2
        elif token in ("PORT", "OBS", "UNITS"):
            yield [token]
            index += 1
        elif token == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else "END"
            if following in bare_end_before or following.startswith("ANTENNA"):
                yield [token]
                index += 1
            else:
                yield tokens[index:index + 2]
                index += 2
        elif token != ";":
            statement.append(token)
            index += 1
        else:
            index += 1
    if statement:
        raise ParseError("statement %s has no semicolon" % " ".join(statement))


def read_lef(path):
    with open(path) as handle:
        statements = list(lef_statements(handle.read()))
    macros = [words[1] for words in statements if words[0] == "MACRO"]
    if len(macros) != 1:
        raise ParseError("%s holds %d macros, where one was expected" % (path, len(macros)))

    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_macro = False
    for words in statements:
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = True
            continue
        if not in_macro:
            continue
        if pin is None:
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError("%s: cannot read %s" % (path, " ".join(words)))
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "shapes": []}
                if pin["name"] in pins:
                    raise ParseError("%s: pin %s given twice" % (path, pin["name"]))
            elif keyword == "END" and words[1:] == macros:
                break
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "CLASS":
                pass
            elif keyword in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word not in ("MASK",)]
                if words[1] == "MASK":
                    values = values[1:]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise ParseError("%s: pin %s: cannot read %s" % (path, pin["name"], " ".join(words)))
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words == ["END"]:
                in_port = False
                layer = None
            else:
                raise ParseError("%s: pin %s: cannot read %s" % (path, pin["name"], " ".join(words)))
            continue
        if keyword == "PORT":
            in_port = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif words == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            pass
        else:
            raise ParseError("%s: pin %s: cannot read %s" % (path, pin["name"], " ".join(words)))
    if size is None:
        raise ParseError("%s: macro %s has no SIZE" % (path, macros[0]))
    if pin is not None:
        raise ParseError("%s: pin %s is not closed" % (path, pin["name"]))
    for pin in pins.values():
        pin["shapes"] = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]]
    return size, pins


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Pin shapes are given around the pin's placement point and turn with it.
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def_pin(statement, units):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError("cannot read pin statement %r" % statement[:60])
    pin = {"name": words[1], "direction": None, "shapes": []}
    ports = []
    for part in re.split(r"\s\+\s", " " + statement + " ")[1:]:
        fields = part.split()
        keyword = fields[0]
        if keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "DIRECTION":
            pin["direction"] = fields[1]
        elif keyword == "LAYER":
            points = re.findall(POINT, part)
            if len(points) != 2:
                raise ParseError("pin %s: cannot read %s" % (pin["name"], part.strip()))
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["shapes"].append((fields[1], [tuple(int(value) for value in point) for point in points]))
        elif keyword == "POLYGON":
            points = re.findall(POINT, part)
            if len(points) < 3:
                raise ParseError("pin %s: cannot read %s" % (pin["name"], part.strip()))
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["shapes"].append((fields[1], [tuple(int(value) for value in point) for point in points]))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            found = re.match(r"\w+\s+" + POINT + r"\s+(\w+)", part.strip())
            if not found or found.group(3) not in ORIENTATIONS:
                raise ParseError("pin %s: cannot read %s" % (pin["name"], part.strip()))
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["place"] = (int(found.group(1)), int(found.group(2)), found.group(3))
        elif keyword in ("NET", "SPECIAL", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            pass
        else:
            raise ParseError("pin %s: cannot read + %s" % (pin["name"], part.strip()))
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError("pin %s has shapes but no placement" % pin["name"])
        for layer, points in port["shapes"]:
            x, y, orientation = port["place"]
            turned = [ORIENTATIONS[orientation](px, py) for px, py in points]
            xs = [x + px for px, _ in turned]
            ys = [y + py for _, py in turned]
            pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return pin


def read_def(path):
    units = None
    die = None
    declared = None
    pins = {}
    statement = ""
    section = False
    with open(path) as handle:
        for line in handle:
            if not section:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [(int(x), int(y)) for x, y in re.findall(POINT, line)]
                    if len(points) < 2:
                        raise ParseError("%s: cannot read %s" % (path, line.strip()))
                    die = (min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    section = True
                elif words[:1] == ["COMPONENTS"]:
                    if declared is not None:
                        break
                continue
            if line.strip() == "END PINS":
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                if units is None:
                    raise ParseError("%s: no UNITS before PINS" % path)
                pin = read_def_pin(statement.strip().rstrip(";"), units)
                if pin["name"] in pins:
                    raise ParseError("%s: pin %s given twice" % (path, pin["name"]))
                pins[pin["name"]] = pin
                statement = ""
    if units is None or die is None or declared is None:
        raise ParseError("%s: UNITS, DIEAREA or PINS not found" % path)
    if statement.strip():
        raise ParseError("%s: unfinished pin statement %r" % (path, statement.strip()[:60]))
    if len(pins) != declared:
        raise ParseError("%s: PINS declares %d pins, %d read" % (path, declared, len(pins)))
    left, bottom = die[0] / units, die[1] / units
    for pin in pins.values():
        pin["shapes"] = [(layer, x1 - left, y1 - bottom, x2 - left, y2 - bottom)
                         for layer, x1, y1, x2, y2 in pin["shapes"]]
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, pins


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Tolerance in um: half the 1 nm grid of both files.
TOLERANCE = 0.0005


def edge(pin, size):
    if not pin["shapes"]:
        return "no shape"
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    sides = []
    if x1 <= TOLERANCE:
        sides.append("west")
    if x2 >= size[0] - TOLERANCE:
        sides.append("east")
    if y1 <= TOLERANCE:
        sides.append("south")
    if y2 >= size[1] - TOLERANCE:
        sides.append("north")
    return "+".join(sides) or "inside"


def layers(pin):
    return " ".join(sorted({shape[0] for shape in pin["shapes"]})) or "none"


def shapes(pin):
    return sorted((shape[0],) + tuple(round(value, 3) for value in shape[1:]) for shape in pin["shapes"])


def report(name, faults, detail):
    if faults:
        print("FAIL %s: %d %s, first: %s" % (name, len(faults), "fault" if len(faults) == 1 else "faults", "; ".join(faults[:4])))
    else:
        print("PASS %s: %s" % (name, detail))
    return not faults


def tally(values):
    counts = collections.Counter(values)
    return ", ".join("%s %d" % (value, counts[value]) for value in sorted(counts))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py LEF DEF")
    try:
        lef_size, lef_pins = read_lef(sys.argv[1])
        def_size, def_pins = read_def(sys.argv[2])
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("FAIL read: %s" % error)
        print("CHECK FAIL")
        sys.exit(1)

    passed = True
    die_text = "LEF %.3f x %.3f um, DEF %.3f x %.3f um" % (lef_size + def_size)
    if all(abs(a - b) <= TOLERANCE for a, b in zip(lef_size, def_size)):
        print("PASS size: " + die_text)
    else:
        print("FAIL size: " + die_text)
        passed = False

    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    names = ["%s only in the LEF" % name for name in only_lef] + ["%s only in the DEF" % name for name in only_def]
    passed &= report("names", names, "%d pins in the LEF, %d in the DEF, same names" % (len(lef_pins), len(def_pins)))
    common = sorted(set(lef_pins) & set(def_pins))

    faults = ["%s (LEF %s, DEF %s)" % (name, lef_pins[name]["direction"], def_pins[name]["direction"])
              for name in common if lef_pins[name]["direction"] != def_pins[name]["direction"]]
    passed &= report("direction", faults, tally(lef_pins[name]["direction"] for name in common))

    faults = ["%s (LEF %s, DEF %s)" % (name, layers(lef_pins[name]), layers(def_pins[name]))
              for name in common if layers(lef_pins[name]) != layers(def_pins[name])]
    passed &= report("layer", faults, tally(layers(def_pins[name]) for name in common))

    faults = ["%s (LEF %s, DEF %s)" % (name, edge(lef_pins[name], lef_size), edge(def_pins[name], def_size))
              for name in common if edge(lef_pins[name], lef_size) != edge(def_pins[name], def_size)]
    passed &= report("edge", faults, tally(edge(def_pins[name], def_size) for name in common))

    faults = [name for name in common if shapes(lef_pins[name]) != shapes(def_pins[name])]
    passed &= report("shapes", faults, "%d shapes alike to 1 nm" % sum(len(lef_pins[name]["shapes"]) for name in common))

    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
