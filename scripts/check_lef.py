#!/usr/bin/env python3
import argparse
import os
import re
import sys

# ABSTRACT TARGETS
MACRO = "vcap"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PIN_LAYER = "TopMetal2"
TAP_SITES = (1.0 / 6, 1.0 / 2, 5.0 / 6)   # of the die width, on the north and south edges
TAP_TOLERANCE_UM = 25.0                   # a net's pin stands beside the site, the other net's on its far side
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NM = 1000.0                               # coordinates are compared in whole nanometres
SHOWN = 12                                # failures listed per group
AREA_TOLERANCE_UM2 = 0.0001               # antenna areas; the kit's smallest is 0.0975 um2
ANTENNA_KINDS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
DIRECTION_AREAS = {"INPUT": ANTENNA_KINDS[:1], "OUTPUT": ANTENNA_KINDS[1:], "INOUT": ANTENNA_KINDS}

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?(%s)\s+(%s)\s+(%s)\s+(%s)$" % ((NUMBER,) * 4))
ANTENNA_AREA = re.compile(r"(%s)\s+(%s)\s+LAYER\s+(\S+)$" % ("|".join(ANTENNA_KINDS), NUMBER))
POINT = re.compile(r"\(\s*(%s)\s+(%s)\s*\)" % (NUMBER, NUMBER))


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []        # (layer, (x0, y0, x1, y1)) in nanometres
        self.ports = []         # shapes grouped by port
        self.net = None
        self.antenna = {}       # kind: [(text of the value, layer)]
        self.models = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


def nanometres(values, scale=1.0):
    return tuple(int(round(float(value) * NM / scale)) for value in values)


def ordered(box):
    x0, y0, x1, y1 = box
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def micrometres(box):
    return "(%s)" % " ".join("%.3f" % (value / NM) for value in box)


# LEF
def read_lef(path, failures):
    """The macro's size, pins and obstructions ({layer: [box]}), all in nanometres."""
    size = None
    pins = {}
    obstructions = {}
    stack = []
    pin = None
    port = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip().rstrip(";").strip()
            if not line:
                continue
            words = line.split()
            where = "%s:%d" % (path, number)
            keyword = words[0]
            context = stack[-1] if stack else None

            if keyword == "END":
                if not stack:
                    if words[1:] != ["LIBRARY"]:
                        failures.append(("input", "%s: unparsed line %s" % (where, line)))
                    continue
                closed = stack.pop()
                if closed == "PORT":
                    pin.ports.append(port)
                    port = None
                elif closed == "PIN":
                    pin = None
                layer = None
                continue
            if context == "UNITS" or keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
            elif keyword == "MACRO":
                if words[1:] != [MACRO]:
                    failures.append(("input", "%s: macro %s, expected %s" % (where, " ".join(words[1:]), MACRO)))
                stack.append("MACRO")
            elif context == "MACRO" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = nanometres((words[1], words[3]))
            elif context == "MACRO" and keyword == "ORIGIN" and words[1:] != ["0", "0"]:
                failures.append(("input", "%s: origin %s, expected 0 0" % (where, " ".join(words[1:]))))
            elif context == "MACRO" and keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            elif context == "MACRO" and keyword == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], Pin(words[1]))
                stack.append("PIN")
            elif context == "MACRO" and keyword == "OBS":
                stack.append("OBS")
            elif context == "PIN" and keyword == "DIRECTION":
                pin.direction = words[1]
            elif context == "PIN" and keyword == "USE":
                pin.use = words[1]
            elif context == "PIN" and keyword == "SHAPE":
                continue
            elif context == "PIN" and ANTENNA_AREA.match(line):
                kind, value, area_layer = ANTENNA_AREA.match(line).groups()
                pin.antenna.setdefault(kind, []).append((value, area_layer))
            elif context == "PIN" and keyword == "ANTENNAMODEL" and len(words) == 2:
                pin.models.append(words[1])
            elif context == "PIN" and keyword == "PORT":
                port = []
                stack.append("PORT")
            elif context == "PORT" and keyword == "CLASS":
                continue
            elif context in ("PORT", "OBS") and keyword == "LAYER":
                layer = words[1]
            elif context in ("PORT", "OBS") and keyword == "RECT" and layer and RECT.match(line):
                box = ordered(nanometres(RECT.match(line).groups()))
                if context == "PORT":
                    port.append((layer, box))
                    pin.shapes.append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            else:
                failures.append(("input", "%s: unparsed line %s" % (where, line)))
    if stack:
        failures.append(("input", "%s: ends inside %s" % (path, " ".join(stack))))
    if size is None:
        failures.append(("input", "%s: no SIZE of macro %s" % (path, MACRO)))
    return size, pins, obstructions


# DEF
ORIENTATIONS = {"N": (False, 0), "W": (False, 1), "S": (False, 2), "E": (False, 3),
                "FN": (True, 0), "FW": (True, 1), "FS": (True, 2), "FE": (True, 3)}


def place(box, origin, orientation):
    flipped, turns = ORIENTATIONS[orientation]
    corners = [(box[0], box[1]), (box[2], box[3])]
    placed = []
    for x, y in corners:
        if flipped:
            x = -x
        for _ in range(turns):
            x, y = -y, x
        placed.append((x + origin[0], y + origin[1]))
    return ordered((placed[0][0], placed[0][1], placed[1][0], placed[1][1]))


def parse_def_pin(statement, scale, where, failures):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        failures.append(("input", "%s: unparsed pin %s" % (where, statement[:80])))
        return None
    pin = Pin(tokens[1])
    ports = [[]]            # each port: [(layer, box)], placed when its placement comes
    placed = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            failures.append(("input", "%s: %s: unparsed %s" % (where, pin.name, " ".join(tokens[position:position + 4]))))
            return None
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            pin.net = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin.direction = tokens[position]
            position += 1
        elif keyword == "USE":
            pin.use = tokens[position]
            position += 1
        elif keyword == "PORT":
            if ports[-1] or placed:
                ports.append([])
        elif keyword == "LAYER":
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            text = " ".join(tokens[position:position + 8])
            points = POINT.findall(text)
            if len(points) < 2:
                failures.append(("input", "%s: %s: unparsed layer %s %s" % (where, pin.name, layer, text)))
                return None
            ports[-1].append((layer, nanometres(points[0] + points[1], scale)))
            position += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            text = " ".join(tokens[position:position + 5])
            point = POINT.match(text)
            orientation = tokens[position + 4] if position + 4 < len(tokens) else ""
            if point is None or orientation not in ORIENTATIONS:
                failures.append(("input", "%s: %s: unparsed placement %s" % (where, pin.name, text)))
                return None
            origin = nanometres(point.groups(), scale)
            shapes = [(layer, place(box, origin, orientation)) for layer, box in ports[-1]]
            pin.ports.append(shapes)
            pin.shapes.extend(shapes)
            placed.append(len(ports))
            position += 5
        else:
            failures.append(("input", "%s: %s: unparsed keyword %s" % (where, pin.name, keyword)))
            return None
    if not pin.shapes:
        failures.append(("input", "%s: %s has no placed shape" % (where, pin.name)))
    return pin


def add_connections(words, connections):
    """Appends the (instance, pin) pairs that open words; True once the list has ended."""
    position = 0
    while position < len(words):
        if words[position] in ("+", ";"):
            return True
        if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
            raise ValueError(" ".join(words[position:position + 4]))
        connections.append((words[position + 1], words[position + 2]))
        position += 4
    return False


def read_def(path, failures):
    """The die box and the pins in nanometres, each component's master and each net's
    connections. SPECIALNETS and the wiring of NETS are skipped."""
    scale = None
    die = None
    pins = {}
    masters = {}
    nets = {}
    section = None
    statement = ""
    start = 0
    net = None
    listed = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = POINT.findall(line)
                    if len(points) != 2 or scale is None:
                        failures.append(("input", "%s:%d: die area is no rectangle or comes before the units" %
                                         (path, number)))
                    else:
                        die = ordered(nanometres(points[0] + points[1], scale))
                elif line.startswith(("PINS ", "COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line == "END " + section:
                section = None
                continue

            if section == "PINS":
                if not statement:
                    start = number
                statement += " " + line
                if statement.rstrip().endswith(";"):
                    pin = parse_def_pin(statement.strip().rstrip(";"), scale or 1.0, "%s:%d" % (path, start),
                                        failures)
                    if pin is not None:
                        pins[pin.name] = pin
                    statement = ""

            elif section == "COMPONENTS" and line.startswith("- "):
                words = line.split()
                if len(words) < 3:
                    failures.append(("input", "%s:%d: unparsed component %s" % (path, number, line)))
                else:
                    masters[words[1]] = words[2]

            elif section == "NETS":
                words = line.split()
                if net is None:
                    if words[:1] != ["-"] or len(words) < 2:
                        failures.append(("input", "%s:%d: unparsed net %s" % (path, number, line[:80])))
                        continue
                    net, words, listed = words[1], words[2:], False
                    nets[net] = []
                if not listed:
                    try:
                        listed = add_connections(words, nets[net])
                    except ValueError as error:
                        failures.append(("input", "%s:%d: net %s: unparsed connection %s" % (path, number, net, error)))
                        listed = True
                if line.endswith(";"):
                    net = None
    if die is None or not pins:
        failures.append(("input", "%s: no die area or no PINS section" % path))
    if not masters or not nets:
        failures.append(("input", "%s: no COMPONENTS or no NETS section" % path))
    return die, pins, masters, nets


# KIT CELLS
class KitPin:
    def __init__(self):
        self.gate = []          # OXIDE1 entries, (area, layer)
        self.diffusion = []
        self.models = set()

    # A pin that lists its gate on two layers (D of sg13g2_sdfbbp_1) has one gate, so the layers
    # are not added up.
    def area(self, kind):
        entries = self.gate if kind == "ANTENNAGATEAREA" else self.diffusion
        return max([area for area, _ in entries] or [0.0])


def read_kit_cells(path, failures):
    """{master: {pin: KitPin}} from a cell or macro LEF of the kit."""
    cells = {}
    macro = None
    pin = None
    model = "OXIDE1"
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = cells.setdefault(words[1], {})
            elif macro is not None and pin is None and words[0] == "PIN" and len(words) == 2:
                pin = macro.setdefault(words[1], KitPin())
                model = "OXIDE1"
            elif pin is not None and words[0] == "ANTENNAMODEL":
                model = words[1]
                pin.models.add(model)
            elif pin is not None and words[0] in ANTENNA_KINDS:
                match = ANTENNA_AREA.match(" ".join(words))
                if match is None:
                    failures.append(("input", "%s:%d: unparsed line %s" % (path, number, raw.strip())))
                elif words[0] == "ANTENNADIFFAREA":
                    pin.diffusion.append((float(match.group(2)), match.group(3)))
                elif model == "OXIDE1":
                    pin.gate.append((float(match.group(2)), match.group(3)))
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and macro.get(words[1]) is pin:
                    pin = None
                elif pin is None and macro is not None and cells.get(words[1]) is macro:
                    macro = None
    return cells


def kit_cells(kit, masters, failures):
    """The kit's standard cells, and the macro LEF of each master that they lack."""
    cell_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    if not os.path.isfile(cell_lef):
        failures.append(("input", "the kit's cell LEF %s does not exist (PDK_ROOT)" % cell_lef))
        return None
    cells = read_kit_cells(cell_lef, failures)
    for master in sorted(set(masters) - set(cells)):
        macro_lef = os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")
        if os.path.isfile(macro_lef):
            cells.update(read_kit_cells(macro_lef, failures))
    return cells


# CHECKS
def sides(shapes, die):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= die[0]:
            found.add("west")
        if x1 >= die[2]:
            found.add("east")
        if y0 <= die[1]:
            found.add("south")
        if y1 >= die[3]:
            found.add("north")
    return found


def check_size(size, die):
    failures = []
    if die[:2] != (0, 0):
        failures.append("the DEF die starts at %s, not at the origin" % micrometres(die))
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append("LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" % (
            size[0] / NM, size[1] / NM, (die[2] - die[0]) / NM, (die[3] - die[1]) / NM))
    return failures, "size %.3f x %.3f um" % (size[0] / NM, size[1] / NM)


def check_pins(lef_pins, def_pins, die):
    failures = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append("%s is in the DEF but not in the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append("%s is in the LEF but not in the DEF" % name)
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, design = lef_pins[name], def_pins[name]
        if lef.direction != design.direction:
            failures.append("%s is %s in the LEF, %s in the DEF" % (name, lef.direction, design.direction))
        if lef.use != design.use:
            failures.append("%s is used as %s in the LEF, %s in the DEF" % (name, lef.use, design.use))
        if lef.layers() != design.layers():
            failures.append("%s is on %s in the LEF, %s in the DEF" % (
                name, ", ".join(lef.layers()), ", ".join(design.layers())))
        elif sorted(lef.shapes) != sorted(design.shapes):
            extra = sorted(set(lef.shapes) - set(design.shapes))
            failures.append("%s: LEF shape %s %s is not in the DEF" % (name, extra[0][0], micrometres(extra[0][1]))
                            if extra else "%s: the LEF lacks DEF shapes" % name)
        lef_sides, def_sides = sides(lef.shapes, die), sides(design.shapes, die)
        if not def_sides:
            failures.append("%s touches no edge of the die" % name)
        elif lef_sides != def_sides:
            failures.append("%s is on the %s edge in the LEF, %s in the DEF" % (
                name, "/".join(sorted(lef_sides)) or "no", "/".join(sorted(def_sides))))
    return failures, "%d pins with the DEF's names, directions, layers, shapes and edges" % len(def_pins)


def area_text(value):
    return ("%.6f" % value).rstrip("0").rstrip(".")


def expected_areas(net, masters, nets, cells):
    """The gate and diffusion areas on a net, each with the cell pins that give it."""
    found = {kind: [0.0, []] for kind in ANTENNA_KINDS}
    problems = []
    for instance, name in nets[net]:
        if instance == "PIN":
            continue
        master = masters.get(instance)
        kit_pin = cells.get(master, {}).get(name)
        if kit_pin is None:
            problems.append("%s %s (%s) is not in the kit's LEF" % (instance, name, master or "no component"))
            continue
        if kit_pin.models - {"OXIDE1"}:
            problems.append("%s %s (%s) has a gate on %s, which the check does not add up" % (
                instance, name, master, ", ".join(sorted(kit_pin.models - {"OXIDE1"}))))
        for kind in ANTENNA_KINDS:
            area = kit_pin.area(kind)
            if area > 0:
                found[kind][0] += area
                found[kind][1].append("%s %s" % (instance, name))
    return found, problems


# A pin whose gate or diffusion area is zero still needs the value that its direction calls for,
# so that an input that reaches no cell reads 0 and is not taken for a missing figure.
def check_antennas(lef_pins, def_pins, masters, nets, cells):
    if cells is None:
        return ["no pin checked without the kit's cell LEF"], "antenna areas against the kit's cell LEF"
    failures = []
    checked = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, design = lef_pins[name], def_pins[name]
        if design.use in SUPPLY_USES.values():
            continue
        checked += 1
        if design.net not in nets:
            failures.append("%s: its net %s is not in the DEF's NETS" % (name, design.net))
            continue
        if len(design.layers()) != 1:
            failures.append("%s is on %s in the DEF, and its areas need one layer" % (name, ", ".join(design.layers())))
            continue
        layer = design.layers()[0]
        found, problems = expected_areas(design.net, masters, nets, cells)
        failures.extend("%s: %s" % (name, problem) for problem in problems)
        for model in lef.models:
            if model != "OXIDE1":
                failures.append("%s has ANTENNAMODEL %s in the LEF, expected OXIDE1" % (name, model))
        for kind in ANTENNA_KINDS:
            expected, sources = found[kind]
            source = ", ".join(sources) if len(sources) <= 3 else "%d cell pins" % len(sources)
            source = source or "no cell pin on net %s" % design.net
            required = expected > 0 or kind in DIRECTION_AREAS.get(design.direction, ())
            values = lef.antenna.get(kind, [])
            if not values:
                if required:
                    failures.append("%s has no %s in the LEF, expected %s um2 on %s (%s)" % (
                        name, kind, area_text(expected), layer, source))
                continue
            if len(values) > 1:
                failures.append("%s has %d %s values in the LEF, expected one on %s" % (name, len(values), kind, layer))
                continue
            value, value_layer = values[0]
            if abs(float(value) - expected) > AREA_TOLERANCE_UM2:
                failures.append("%s %s %s um2 in the LEF, expected %s um2 (%s)" % (
                    name, kind, value, area_text(expected), source))
            if value_layer != layer:
                failures.append("%s %s on %s in the LEF, expected %s, the pin's layer" % (
                    name, kind, value_layer, layer))
    summary = "%d signal pins carry the gate and diffusion areas on their nets, within %g um2 on the pin layer"
    return failures, summary % (checked, AREA_TOLERANCE_UM2)


def check_supplies(lef_pins, die):
    failures = []
    width = die[2] - die[0]
    for net, use in sorted(SUPPLY_USES.items()):
        pin = lef_pins.get(net)
        if pin is None:
            failures.append("%s has no pin in the LEF" % net)
            continue
        if pin.use != use:
            failures.append("%s is used as %s, expected %s" % (net, pin.use, use))
        for layer in pin.layers():
            if layer != SUPPLY_PIN_LAYER:
                failures.append("%s has shapes on %s, expected only %s" % (net, layer, SUPPLY_PIN_LAYER))
        if len(pin.ports) != 2 * len(TAP_SITES):
            failures.append("%s has %d ports, planned %d" % (net, len(pin.ports), 2 * len(TAP_SITES)))
        for edge in ("north", "south"):
            boxes = [box for _, box in pin.shapes if edge in sides([(None, box)], die)]
            if len(boxes) != len(TAP_SITES):
                failures.append("%s has %d pins on the %s edge, planned %d" % (net, len(boxes), edge, len(TAP_SITES)))
                continue
            centres = sorted((box[0] + box[2]) / 2.0 - die[0] for box in boxes)
            for site, centre in zip(TAP_SITES, centres):
                if abs(centre - site * width) > TAP_TOLERANCE_UM * NM:
                    failures.append("%s pin on the %s edge at x %.1f um, planned within %.0f um of %.1f" % (
                        net, edge, centre / NM, TAP_TOLERANCE_UM, site * width / NM))
    return failures, "VDD and VSS on %s at W/6, W/2 and 5W/6 of the north and south edges" % SUPPLY_PIN_LAYER


def check_obstructions(obstructions, die):
    failures = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            failures.append("no obstruction on %s" % layer)
            continue
        extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                  max(box[2] for box in boxes), max(box[3] for box in boxes))
        if extent != die:
            failures.append("the %s obstructions span %s, not the die %s" % (layer, micrometres(extent),
                                                                               micrometres(die)))
    return failures, "obstructions on %s spanning the die" % ", ".join(OBSTRUCTED_LAYERS)


def covered_pins(lef_pins, obstructions):
    """Pins with a shape inside an obstruction of its own layer."""
    count = 0
    for pin in lef_pins.values():
        for layer, (x0, y0, x1, y1) in pin.shapes:
            if any(b[0] <= x0 and b[1] <= y0 and b[2] >= x1 and b[3] >= y1 for b in obstructions.get(layer, [])):
                count += 1
                break
    return count


def main():
    parser = argparse.ArgumentParser(description="The abstract LEF of the block against the final DEF: pins, "
                                     "antenna areas, supply taps and obstructions.")
    parser.add_argument("lef", help="abstract LEF (vcap.lef)")
    parser.add_argument("def_file", metavar="def", help="final DEF")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref"),
                        help="the kit's libs.ref folder with the cell and SRAM LEFs (default: under PDK_ROOT)")
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.lef, arguments.def_file):
        if not os.path.isfile(path):
            failures.append(("input", "%s does not exist" % path))
    if not failures:
        size, lef_pins, obstructions = read_lef(arguments.lef, failures)
        die, def_pins, masters, nets = read_def(arguments.def_file, failures)
        cells = kit_cells(arguments.kit, masters, failures)
        if size is not None and die is not None and lef_pins and def_pins:
            for group, check in (("size", lambda: check_size(size, die)),
                                 ("pins", lambda: check_pins(lef_pins, def_pins, die)),
                                 ("antenna", lambda: check_antennas(lef_pins, def_pins, masters, nets, cells)),
                                 ("supplies", lambda: check_supplies(lef_pins, die)),
                                 ("obstructions", lambda: check_obstructions(obstructions, die))):
                found, summary = check()
                print("%-12s %s: %s" % (group, "FAIL" if found else "pass", summary))
                failures.extend((group, message) for message in found)
            print("%-12s %d of %d pins lie under an obstruction of their own layer" % (
                "note", covered_pins(lef_pins, obstructions), len(lef_pins)))
        elif not failures:
            failures.append(("input", "nothing to compare"))

    shown = {}
    for group, message in failures:
        shown[group] = shown.get(group, 0) + 1
        if shown[group] <= SHOWN:
            print("FAIL %s: %s" % (group, message))
    for group, count in shown.items():
        if count > SHOWN:
            print("FAIL %s: %d more" % (group, count - SHOWN))
    print("LEF %s: %d misses" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
