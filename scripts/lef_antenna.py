#!/usr/bin/env python3
import argparse
import os
import sys

SUPPLY_TYPES = ("POWER", "GROUND")


def area_text(value):
    return ("%.6f" % value).rstrip("0").rstrip(".")


def largest(entries):
    return max([area for area, _ in entries] or [0.0])


# PORT NETS
# A cell pin that lists its gate on two layers (the D pin of sg13g2_sdfbbp_1) has one gate,
# so each pin counts with its largest entry and the layers are never added up.
def port_areas(block):
    """{port: (layer, gate area, diffusion area, diodes)} of every signal port, in um2."""
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            raise RuntimeError("port %s has no net" % bterm.getName())
        if net.getSigType() in SUPPLY_TYPES:
            continue
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if len(layers) != 1:
            raise RuntimeError("port %s has shapes on %s, expected one layer" % (
                bterm.getName(), ", ".join(sorted(layers)) or "no layer"))
        gate = 0.0
        diffusion = 0.0
        diodes = 0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.hasOxide2AntennaModel():
                raise RuntimeError("%s %s on port %s has an OXIDE2 gate, which this script does not write" % (
                    iterm.getInst().getName(), mterm.getName(), bterm.getName()))
            if mterm.hasDefaultAntennaModel():
                gate += largest(mterm.getDefaultAntennaModel().getGateArea())
            diffusion += largest(mterm.getDiffArea())
            if mterm.getMaster().getType() == "CORE_ANTENNACELL":
                diodes += 1
        areas[bterm.getName()] = (layers.pop(), gate, diffusion, diodes)
    return areas


def antenna_lines(direction, layer, gate, diffusion, indent, newline):
    lines = []
    if diffusion > 0 or direction in ("OUTPUT", "INOUT"):
        lines.append("ANTENNADIFFAREA %s LAYER %s ;" % (area_text(diffusion), layer))
    if gate > 0 or direction in ("INPUT", "INOUT"):
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append("ANTENNAGATEAREA %s LAYER %s ;" % (area_text(gate), layer))
    return [indent + line + newline for line in lines]


# LEF
# The areas go between a pin's USE and its first PORT, where the kit's cells have them. Every
# other line is kept as written.
def annotate(path, areas):
    with open(path, newline="") as handle:
        lines = handle.readlines()
    written = []
    annotated = set()
    pin = None
    direction = None
    use = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if pin is None and len(words) == 2 and words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin is not None and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1]
        elif pin is not None and words[:1] and words[0].startswith("ANTENNA"):
            raise RuntimeError("%s:%d: pin %s already has antenna lines" % (path, number, pin))
        elif pin is not None and words == ["PORT"] and pin not in annotated and use not in SUPPLY_TYPES:
            if pin not in areas:
                raise RuntimeError("%s:%d: pin %s is no signal port of the database" % (path, number, pin))
            layer, gate, diffusion, _ = areas[pin]
            indent = line[:len(line) - len(line.lstrip())]
            newline = line[len(line.rstrip("\r\n")):] or "\n"
            written.extend(antenna_lines(direction, layer, gate, diffusion, indent, newline))
            annotated.add(pin)
        elif pin is not None and words == ["END", pin]:
            pin = None
        written.append(line)
    missing = sorted(set(areas) - annotated)
    if missing:
        raise RuntimeError("%s lacks %d signal ports of the database, first %s" % (path, len(missing), missing[0]))
    temporary = path + ".antenna"
    with open(temporary, "w", newline="") as handle:
        handle.writelines(written)
    os.replace(temporary, path)
    return len(annotated)


def main():
    parser = argparse.ArgumentParser(description="Adds the gate and diffusion areas that each signal pin of the "
                                     "block reaches to the abstract LEF, from the final database.")
    parser.add_argument("database", help="final .odb")
    parser.add_argument("lef", help="abstract LEF from write_abstract_lef, rewritten in place")
    arguments = parser.parse_args()

    import odb
    for path in (arguments.database, arguments.lef):
        if not os.path.isfile(path):
            raise RuntimeError("%s does not exist" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("%s holds no design" % arguments.database)
    areas = port_areas(chip.getBlock())
    count = annotate(arguments.lef, areas)

    unconnected = sorted(name for name, (_, gate, diffusion, _) in areas.items() if gate == 0 and diffusion == 0)
    guarded = sorted(name for name, (_, _, _, diodes) in areas.items() if diodes)
    print("antenna areas on %d signal pins of %s" % (count, arguments.lef))
    print("pins with an antenna diode: %s" % (", ".join(guarded) or "none"))
    print("pins that reach no cell: %s" % (", ".join(unconnected) or "none"))
    return 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-threads", "1", "-python",
                               os.path.abspath(__file__)] + sys.argv[1:])
    try:
        code = main()
    except (OSError, RuntimeError) as error:
        print("lef_antenna: %s" % error)
        code = 1
    sys.stdout.flush()
    os._exit(code)
