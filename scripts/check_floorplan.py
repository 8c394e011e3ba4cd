#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

GROUPS = ["outline", "keepouts", "pins", "pin_flops", "macros", "layers", "taps", "chains", "spares"]

# FLOORPLAN TARGETS
UTILIZATION = (53.0, 3.0)       # percent of the core, cells and macros, scan flops at their functional size
ASPECT = (1.4, 0.05)            # core width over height
KEEPOUT_UM = 2.0                # least free band on each side of a macro
PIN_FLOP_UM = 30.0              # pin synchronizer flops from their video pin
FIFO_X_UM = (200.0, 1075.0)     # from the core's west edge
BUFFER_X_UM = (1460.0, 2245.0)
FIFO_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
BUFFER_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FIFO_NAME = re.compile(r"u_fifo_(\d+)\.")
BUFFER_NAME = re.compile(r"u_packer_(\d+)\.")
SIDES = [
    ("west", re.compile(r"vid_(clk|data)\b")),
    ("east", re.compile(r"axi_")),
    ("north", re.compile(r"apb_|irq\b|pclk$|presetn$")),
    ("south", re.compile(r"core_clk$|rst_n$|test_mode$|scan_(en|in|out)\b|mbist_")),
]

# ROUTING TARGETS
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POWER_LAYERS = ["Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_PIN_LAYER = "TopMetal2"
TAP_SITES = (1.0 / 6, 1.0 / 2, 5.0 / 6)   # of the die width, on the north and south edges
TAP_TOLERANCE_UM = 25.0                   # a net's pin stands beside the site, the other net's on its far side

# SCAN TARGETS
CHAIN_CLOCKS = ["core_clk"] * 8 + ["pclk"]
ASYNCHRONOUS_PORTS = re.compile(r"vid_clk\b|vid_data\b|rst_n$|presetn$|mbist_en$")
STATIC_PORTS = re.compile(r"test_mode$|scan_en$")

# SPARE CELL TARGETS
SPARE_REACH_UM = 300.0          # wire that the weakest spare output drives, twice the tile pitch
SPARE_UNITS = [("regs", "u_regs", "register file"), ("mbist", "u_mbist", "BIST controller")]
SPARE_UNIT_GROUPS = 4           # each unit's own groups, near the median of its flops
SPARE_HALO_UM = (4.8, 7.56)     # rows end this far beside a macro and above and below it
SPARE_LOWER = [("flop_0", "sg13g2_dfrbpq_1"), ("tiehi", "sg13g2_tiehi"), ("tielo", "sg13g2_tielo"),
               ("flop_1", "sg13g2_dfrbpq_1")]
SPARE_UPPER = [("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"), ("nor2_0", "sg13g2_nor2_1"),
               ("nor2_1", "sg13g2_nor2_1"), ("and2_0", "sg13g2_and2_1"), ("and2_1", "sg13g2_and2_1"),
               ("or2_0", "sg13g2_or2_1"), ("or2_1", "sg13g2_or2_1"), ("mux2", "sg13g2_mux2_1"),
               ("inv", "sg13g2_inv_1"), ("buf4", "sg13g2_buf_4")]
SPARE_ROLES = dict(SPARE_LOWER + SPARE_UPPER)
SPARE_NAME = re.compile(r"(spare_(?:\d+_\d+|[a-z]+_\d+))_(%s)$" % "|".join(SPARE_ROLES))


def plain(name):
    return name.replace("\\", "")


def bit_name(base, index):
    return "%s[%d]" % (base, index)


class Design:
    def __init__(self, block, cells):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.cells = cells
        self.ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
        self.core = block.getCoreArea()
        self.die = block.getDieArea()

    def um(self, value):
        return value / self.units

    def cell(self, inst):
        return self.cells.get(inst.getMaster().getName())

    def driver(self, net):
        if net is None:
            return None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def through_buffers(self, net, inverters=False):
        """The driver of a net behind buffers (and inverters if asked), and whether it arrives inverted."""
        inverted = False
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None or not hasattr(driver, "getInst"):
                return driver, inverted
            cell = self.cell(driver.getInst())
            passing = liberty.is_buffer(cell) if cell else None
            if passing is None or (passing[1] and not inverters):
                return driver, inverted
            inverted ^= passing[1]
            net = driver.getInst().findITerm(passing[0]).getNet()
        raise RuntimeError("buffer loop at net %s" % net.getName())

    def loads(self, net):
        """Input pins fed by a net, through buffers."""
        found = []
        pending = [net] if net is not None else []
        while pending:
            current = pending.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = self.cell(iterm.getInst())
                passing = liberty.is_buffer(cell) if cell else None
                if passing is not None and not passing[1]:
                    output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
                    if output and output[0].getNet() is not None:
                        pending.append(output[0].getNet())
                    continue
                found.append(iterm)
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(bterm)
        return found

    def clock_root(self, inst):
        """(port, inverted) behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = inst.findITerm("CLK").getNet()
        inverted = False
        for _ in range(1000):
            driver, flipped = self.through_buffers(net, inverters=True)
            inverted ^= flipped
            if driver is None:
                return None, inverted
            if not hasattr(driver, "getInst"):
                return plain(driver.getName()), inverted
            gate = driver.getInst()
            cell = self.cell(gate)
            if cell is None or "clock_gating_integrated_cell" not in cell["attributes"]:
                return "%s (%s)" % (gate.getName(), gate.getMaster().getName()), inverted
            clock_pins = [pin for pin, body in cell["pins"].items() if body.get("clock_gate_clock_pin") == "true"]
            net = gate.findITerm(clock_pins[0]).getNet()
        raise RuntimeError("clock loop behind %s" % inst.getName())


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# OUTLINE
def check_outline(design):
    failures = []
    core = design.core
    width = design.um(core.dx())
    height = design.um(core.dy())
    aspect = width / height
    if abs(aspect - ASPECT[0]) > ASPECT[1]:
        failures.append("core aspect ratio %.3f, target %.2f +- %.2f" % (aspect, *ASPECT))

    area = 0.0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            area += master.getWidth() * master.getHeight()
            continue
        if master.getType() != "CORE" or not any(m.getSigType() == "SIGNAL" for m in master.getMTerms()):
            continue
        if master.findMTerm("SCD") is not None:
            twin = design.block.getDataBase().findMaster("sg13g2_" + master.getName()[len("sg13g2_s"):])
            if twin is not None:
                master = twin
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    if abs(utilization - UTILIZATION[0]) > UTILIZATION[1]:
        failures.append("utilization %.1f %%, target %.0f +- %.0f %%" % (utilization, *UTILIZATION))
    return failures, "core %.1f x %.1f um, aspect %.3f, utilization %.1f %%" % (width, height, aspect, utilization)


# KEEP-OUTS
def check_keepouts(design):
    failures = []
    margin = int(KEEPOUT_UM * design.units)
    rows = [box_tuple(row.getBBox()) for row in design.block.getRows()]
    hard = [box_tuple(blockage.getBBox()) for blockage in design.block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    macros = [inst for inst in design.block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        return ["the design has no macros"], ""
    for inst in macros:
        x1, y1, x2, y2 = box_tuple(inst.getBBox())
        halo = inst.getHalo()
        bands = {
            "west": (x1 - margin, y1, x1, y2),
            "east": (x2, y1, x2 + margin, y2),
            "south": (x1, y1 - margin, x2, y1),
            "north": (x1, y2, x2, y2 + margin),
        }
        for side, band in bands.items():
            if halo is not None:
                width = {"west": halo.xMin(), "south": halo.yMin(), "east": halo.xMax(), "north": halo.yMax()}[side]
                if width >= margin:
                    continue
            if any(overlaps(band, blockage) for blockage in hard):
                continue
            if any(overlaps(band, row) for row in rows):
                failures.append("%s: rows reach within %.1f um of its %s edge" % (inst.getName(), KEEPOUT_UM, side))
    return failures, "%d macros with at least %.1f um kept free on every side" % (len(macros), KEEPOUT_UM)


# PINS
def pin_side(design, bterm):
    sides = set()
    die = design.die
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() == "NONE":
            continue
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def check_pins(design):
    failures = []
    count = 0
    for name, bterm in sorted(design.ports.items()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for side, pattern in SIDES if pattern.match(name)]
        if len(expected) != 1:
            failures.append("%s has no side in the plan" % name)
            continue
        sides = pin_side(design, bterm)
        if not sides:
            failures.append("%s is not placed on the die edge" % name)
        elif sides != {expected[0]}:
            failures.append("%s is on the %s edge, planned %s" % (name, " and ".join(sorted(sides)), expected[0]))
        count += 1
    return failures, "%d ports on their planned edges" % count


# VIDEO PIN FLOPS
def check_pin_flops(design):
    failures = []
    flops = 0
    for name, bterm in sorted(design.ports.items()):
        if not SIDES[0][1].match(name):
            continue
        pins = [center(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        first = [load.getInst() for load in design.loads(bterm.getNet())
                 if hasattr(load, "getInst") and load.getMTerm().getName() == "D"]
        if len(first) != 1:
            failures.append("%s feeds %d flops, not one synchronizer" % (name, len(first)))
            continue
        chain = [first[0]]
        q = first[0].findITerm("Q").getNet()
        second = [load.getInst() for load in design.loads(q)
                  if hasattr(load, "getInst") and load.getMTerm().getName() == "D"]
        chain += second[:1]
        for inst in chain:
            if not inst.isPlaced() or not pins:
                failures.append("%s or its synchronizer is not placed" % name)
                break
            x, y = center(inst.getBBox())
            distance = design.um(math.hypot(x - pins[0][0], y - pins[0][1]))
            if distance > PIN_FLOP_UM:
                failures.append("%s: %s is %.0f um from the pin, planned at most %.0f" %
                                (name, inst.getName(), distance, PIN_FLOP_UM))
            flops += 1
    if flops == 0:
        failures.append("the design has no video pins")
    return failures, "%d video synchronizer flops within %.0f um of their pins" % (flops, PIN_FLOP_UM)


# MACROS
def check_macros(design):
    failures = []
    found = {FIFO_MASTER: {}, BUFFER_MASTER: {}}
    patterns = {FIFO_MASTER: FIFO_NAME, BUFFER_MASTER: BUFFER_NAME}
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() not in found:
            failures.append("%s is a %s, which the plan does not have" % (inst.getName(), master.getName()))
            continue
        match = patterns[master.getName()].search(inst.getName())
        if match is None:
            failures.append("%s does not name its channel or lane" % inst.getName())
            continue
        found[master.getName()][int(match.group(1))] = inst
    fifos = found[FIFO_MASTER]
    buffers = found[BUFFER_MASTER]
    if sorted(fifos) != list(range(10)):
        failures.append("line FIFO macros found for channels %s, planned 0 to 9" % sorted(fifos))
    if sorted(buffers) != [0, 1]:
        failures.append("burst-buffer macros found for lanes %s, planned 0 and 1" % sorted(buffers))
    if failures:
        return failures, ""

    def x_range(inst):
        box = inst.getBBox()
        return design.um(box.xMin() - design.core.xMin()), design.um(box.xMax() - design.core.xMin())

    for channel, inst in sorted(fifos.items()):
        if not inst.isPlaced():
            failures.append("FIFO %d is not placed" % channel)
            continue
        if inst.getOrient() != "R0":
            failures.append("FIFO %d (%s) is %s, planned R0" % (channel, inst.getName(), inst.getOrient()))
        west, east = x_range(inst)
        if west < FIFO_X_UM[0] or east > FIFO_X_UM[1]:
            failures.append("FIFO %d spans x %.1f to %.1f um, planned within %.0f to %.0f" %
                            (channel, west, east, *FIFO_X_UM))
    for row in range(5):
        west = fifos[2 * row].getBBox()
        east = fifos[2 * row + 1].getBBox()
        if west.xMax() > east.xMin() or abs(west.yMin() - east.yMin()) > 0:
            failures.append("FIFOs %d and %d are not side by side, west and east" % (2 * row, 2 * row + 1))
        if row > 0 and fifos[2 * row].getBBox().yMax() > fifos[2 * row - 2].getBBox().yMin():
            failures.append("FIFO row %d is not below row %d" % (row, row - 1))
    for lane, orient in ((0, "R0"), (1, "MX")):
        inst = buffers[lane]
        if not inst.isPlaced():
            failures.append("burst buffer %d is not placed" % lane)
            continue
        if inst.getOrient() != orient:
            failures.append("burst buffer %d (%s) is %s, planned %s" % (lane, inst.getName(), inst.getOrient(), orient))
        west, east = x_range(inst)
        if west < BUFFER_X_UM[0] or east > BUFFER_X_UM[1]:
            failures.append("burst buffer %d spans x %.1f to %.1f um, planned within %.0f to %.0f" %
                            (lane, west, east, *BUFFER_X_UM))
    row = design.block.getRows()[0].getBBox().dy()
    if design.core.yMax() - buffers[0].getBBox().yMax() >= row:
        failures.append("burst buffer 0 is not at the core's north edge")
    if buffers[1].getBBox().yMin() - design.core.yMin() >= row:
        failures.append("burst buffer 1 is not at the core's south edge")
    return failures, "10 FIFOs R0 in x %.0f-%.0f um, burst buffers R0 north and MX south in x %.0f-%.0f um" % (
        *FIFO_X_UM, *BUFFER_X_UM)


# ROUTING LAYERS
def check_layers(design):
    failures = []
    tech = design.block.getDataBase().getTech()
    levels = {name: tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS}
    low, high = min(levels.values()), max(levels.values())
    for what, pair in (("signal", (design.block.getMinRoutingLayer(), design.block.getMaxRoutingLayer())),
                       ("clock", (design.block.getMinLayerForClock(), design.block.getMaxLayerForClock()))):
        if what == "signal" and pair[1] <= 0:
            failures.append("the database holds no signal routing layers (set_routing_layers)")
        elif pair[1] > 0 and (pair[0] < low or pair[1] > high):
            failures.append("%s routing uses levels %d to %d, planned Metal1 to Metal5" % (what, *pair))

    shapes = 0
    misplaced = {}
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                shapes += 1
                layer = sbox.getTechLayer().getName()
                if layer in POWER_LAYERS or (layer == "Metal1" and sbox.getWireShapeType() == "FOLLOWPIN"):
                    continue
                key = "%s %s" % (layer, sbox.getWireShapeType().lower())
                misplaced[key] = misplaced.get(key, 0) + 1
    if shapes == 0:
        failures.append("the database has no power grid")
    for key, count in sorted(misplaced.items()):
        failures.append("%d supply shapes on %s, planned only Metal1 follow-pins and %s" %
                        (count, key, ", ".join(POWER_LAYERS)))

    supplies = [name for name, bterm in design.ports.items() if bterm.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        failures.append("the design has no supply pins")
    for name, bterm in sorted(design.ports.items()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            failures.append("supply pin %s on %s, planned %s only" % (name, ", ".join(sorted(layers)) or "nothing",
                                                                     SUPPLY_PIN_LAYER))
    return failures, "signals on Metal1 to Metal5, %d supply shapes on Metal1 follow-pins and %s" % (
        shapes, ", ".join(POWER_LAYERS))


# SUPPLY TAPS
def check_taps(design):
    failures = []
    die = design.die
    width = design.um(die.dx())
    for net in ("VDD", "VSS"):
        bterm = design.ports.get(net)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm is not None else []
        for edge in ("north", "south"):
            if edge == "north":
                on_edge = [box for box in boxes if box.yMax() >= die.yMax()]
            else:
                on_edge = [box for box in boxes if box.yMin() <= die.yMin()]
            if len(on_edge) != len(TAP_SITES):
                failures.append("%s has %d pins on the %s edge, planned %d" % (net, len(on_edge), edge, len(TAP_SITES)))
                continue
            centres = sorted(design.um((box.xMin() + box.xMax()) / 2 - die.xMin()) for box in on_edge)
            for site, centre in zip(TAP_SITES, centres):
                if abs(centre - site * width) > TAP_TOLERANCE_UM:
                    failures.append("%s pin on the %s edge at x %.1f um, planned within %.0f um of %.1f" %
                                    (net, edge, centre, TAP_TOLERANCE_UM, site * width))
    return failures, "VDD and VSS pins at W/6, W/2 and 5W/6 on the north and south edges"


# SCAN CHAINS
def first_stages(design, flops, domain):
    """Flops that take a foreign signal: an asynchronous port, a flop of the other clock, a gate fed only by those,
    or a reset port behind a tied D."""
    def is_tie(driver):
        cell = design.cell(driver.getInst()) if hasattr(driver, "getInst") else None
        return cell is not None and liberty.tie_value(cell) is not None

    def is_asynchronous(driver):
        return driver is not None and not hasattr(driver, "getInst") and \
            ASYNCHRONOUS_PORTS.match(plain(driver.getName())) is not None

    def is_foreign(driver, clock):
        if not hasattr(driver, "getInst"):
            return is_asynchronous(driver)
        name = driver.getInst().getName()
        return name in domain and domain[name] != clock

    found = set()
    for inst in flops:
        clock = domain[inst.getName()]
        source, _ = design.through_buffers(inst.findITerm("D").getNet())
        if source is None:
            continue
        if not hasattr(source, "getInst") or source.getInst().getName() in domain:
            foreign = is_foreign(source, clock)
        elif is_tie(source):
            reset = inst.findITerm("RESET_B")
            origin = design.through_buffers(reset.getNet())[0] if reset is not None else None
            foreign = is_asynchronous(origin)
        else:
            seen = others = 0
            for iterm in source.getInst().getITerms():
                if not iterm.isInputSignal():
                    continue
                origin, _ = design.through_buffers(iterm.getNet())
                if origin is not None and (is_tie(origin) or (not hasattr(origin, "getInst") and
                                                              STATIC_PORTS.match(plain(origin.getName())))):
                    continue
                if origin is not None and is_foreign(origin, clock):
                    seen += 1
                else:
                    others += 1
            foreign = seen > 0 and others == 0
        if foreign:
            found.add(inst.getName())
    return found


def check_chains(design):
    failures = []
    flops = []
    plain_flops = []
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.findMTerm("CLK") is None or SPARE_NAME.match(inst.getName()):
            continue
        if master.findMTerm("SCD") is not None:
            flops.append(inst)
        elif master.findMTerm("Q") is not None or master.findMTerm("Q_N") is not None:
            plain_flops.append(inst)
    if plain_flops:
        failures.append("%d flip-flops have no scan input, for example %s" % (len(plain_flops), plain_flops[0].getName()))
    if not flops:
        return failures + ["the design has no scan flops"], ""

    domain = {}
    for inst in flops:
        root, inverted = design.clock_root(inst)
        domain[inst.getName()] = root + (" inverted" if inverted else "") if root else "no clock"
    stages = first_stages(design, flops, domain)

    chained = {}
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = design.ports.get(bit_name("scan_in", index))
        scan_out = design.ports.get(bit_name("scan_out", index))
        if scan_in is None or scan_out is None:
            failures.append("chain %d has no scan_in or scan_out port" % index)
            continue
        net = scan_in.getNet()
        order = []
        end = None
        while True:
            loads = design.loads(net)
            scan_loads = [load for load in loads if hasattr(load, "getInst") and load.getMTerm().getName() == "SCD"]
            if len(scan_loads) > 1:
                failures.append("chain %d forks after %d flops into %s" %
                                (index, len(order), ", ".join(load.getInst().getName() for load in scan_loads[:3])))
                break
            if not scan_loads:
                end = loads
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in chained:
                failures.append("chain %d reaches %s, which is already on chain %d" %
                                (index, inst.getName(), chained[inst.getName()]))
                break
            chained[inst.getName()] = index
            order.append(inst)
            net = inst.findITerm("Q").getNet()
        if end is None:
            continue
        # The last flop reaches the port directly or through the gate that holds scan_out low.
        reaches_port = False
        for load in end:
            if not hasattr(load, "getInst"):
                reaches_port |= plain(load.getName()) == bit_name("scan_out", index)
                continue
            output = [iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal()]
            if output:
                names = [plain(bterm.getName()) for bterm in design.loads(output[0].getNet())
                         if not hasattr(bterm, "getInst")]
                reaches_port |= bit_name("scan_out", index) in names
        if not reaches_port:
            failures.append("chain %d does not end at scan_out[%d]" % (index, index))
        if not order:
            failures.append("chain %d holds no flops" % index)
            continue
        clocks = sorted({domain[inst.getName()] for inst in order})
        if clocks != [clock]:
            failures.append("chain %d is clocked by %s, planned %s only" % (index, ", ".join(clocks), clock))
        if order[-1].getName() in stages:
            failures.append("chain %d ends on the synchronizer first stage %s" % (index, order[-1].getName()))
        lengths.append(len(order))

    for name in sorted(stages):
        inst = design.block.findInst(name)
        fed = {load.getInst().getName() for load in design.loads(inst.findITerm("Q").getNet())
               if hasattr(load, "getInst") and load.getInst().getName() in domain}
        if len(fed) > 1:
            failures.append("synchronizer first stage %s feeds %d flops" % (name, len(fed)))

    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        failures.append("%d scan flops are on no chain, for example %s" % (len(missing), missing[0]))
    core_lengths = lengths[:8]
    if len(core_lengths) == 8 and max(core_lengths) - min(core_lengths) > 2 + 0.01 * max(core_lengths):
        failures.append("core_clk chains hold %d to %d flops, planned about equal" %
                        (min(core_lengths), max(core_lengths)))
    return failures, "%d chains of %s flops, %d synchronizer first stages inside chains" % (
        len(lengths), ", ".join(map(str, lengths)), len(stages))


# SPARE CELLS
def free_spans(design):
    """Free row spans by row bottom, after every blockage, partial ones included."""
    spans = {}
    for row in design.block.getRows():
        box = row.getBBox()
        spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for blockage in design.block.getBlockages():
        x0, y0, x1, y1 = box_tuple(blockage.getBBox())
        for y, row_spans in spans.items():
            cut = []
            for a, b in row_spans:
                if y >= y1 or y + design.row_height <= y0 or b <= x0 or a >= x1:
                    cut.append((a, b))
                    continue
                if a < x0:
                    cut.append((a, x0))
                if b > x1:
                    cut.append((x1, b))
            spans[y] = cut
    return spans


def slot_exists(design, spans, width, window):
    """Whether a group of two rows fits inside the window on free spans."""
    x0, y0, x1, y1 = window
    site = design.site_width
    for y, lower in spans.items():
        upper = spans.get(y + design.row_height)
        if upper is None or y < y0 or y + 2 * design.row_height > y1:
            continue
        for a, b in lower:
            for c, d in upper:
                start = max(a, c, x0)
                start = design.core.xMin() + math.ceil((start - design.core.xMin()) / site) * site
                if min(b, d, x1) - start >= width:
                    return True
    return False


def check_spares(design):
    failures = []
    database = design.block.getDataBase()
    units = design.units
    core = design.core
    first_row = design.block.getRows()[0]
    design.row_height = first_row.getBBox().dy()
    design.site_width = first_row.getSite().getWidth()

    def um_x(value):
        return design.um(value - core.xMin())

    def um_y(value):
        return design.um(value - core.yMin())

    groups = {}
    for inst in design.block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
    if not groups:
        return ["the design has no spare cells"], ""

    # Cells of each group, their masters and their status
    complete = set()
    for name, cells in sorted(groups.items()):
        whole = True
        for role, master in SPARE_ROLES.items():
            inst = cells.get(role)
            if inst is None:
                failures.append("%s lacks its %s (%s)" % (name, role, master))
                whole = False
            elif inst.getMaster().getName() != master:
                failures.append("%s is a %s, planned %s" % (inst.getName(), inst.getMaster().getName(), master))
                whole = False
        if whole:
            complete.add(name)
        for inst in cells.values():
            if inst.getPlacementStatus() != "FIRM":
                failures.append("%s is %s, planned FIXED" % (inst.getName(), inst.getPlacementStatus()))
            if not design.is_def and not inst.isDoNotTouch():
                failures.append("%s is not dont_touch" % inst.getName())

    # Ties, loads, clocks and chains
    spare_names = {inst.getName() for cells in groups.values() for inst in cells.values()}
    for name, cells in sorted(groups.items()):
        for role, inst in sorted(cells.items()):
            cell = design.cell(inst)
            tie = cell is not None and liberty.tie_value(cell) is not None
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                pin = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
                net = iterm.getNet()
                if tie and net is not None and not design.is_def and not net.isDoNotTouch():
                    failures.append("net %s of %s is not dont_touch" % (net.getName(), pin))
                if iterm.isInputSignal():
                    driver = design.driver(net)
                    source = design.cell(driver.getInst()) if driver is not None and hasattr(driver, "getInst") else None
                    value = liberty.tie_value(source) if source is not None else None
                    wanted = 1 if iterm.getMTerm().getName() == "RESET_B" else 0
                    if net is None:
                        failures.append("%s is unconnected, planned tied %s" % (pin, "high" if wanted else "low"))
                    elif value is None:
                        failures.append("%s is driven by %s, not a tie cell" % (pin, plain(driver.getInst().getName())
                                        if hasattr(driver, "getInst") else "port %s" % plain(driver.getName())
                                        if driver is not None else "nothing"))
                    elif value != wanted:
                        failures.append("%s is tied %s, planned %s" % (pin, "high" if value else "low",
                                                                         "high" if wanted else "low"))
                    if iterm.getMTerm().getName() == "CLK" and net is not None and net.getSigType() == "CLOCK":
                        failures.append("%s is on the clock net %s" % (pin, plain(net.getName())))
                    if iterm.getMTerm().getName() == "SCD" and net is not None:
                        failures.append("%s is in a scan chain" % inst.getName())
                elif iterm.isOutputSignal() and net is not None:
                    loads = [load for load in net.getITerms() if load.isInputSignal()] + \
                            [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
                    if tie:
                        loads = [load for load in loads if not hasattr(load, "getInst") or
                                 load.getInst().getName() not in spare_names]
                    scan = [load for load in loads if hasattr(load, "getInst") and load.getMTerm().getName() == "SCD"]
                    if scan and not tie:
                        failures.append("%s is in a scan chain" % inst.getName())
                    elif loads:
                        first = loads[0]
                        failures.append("%s drives %d load%s outside the spares, for example %s" % (
                            pin, len(loads), "" if len(loads) == 1 else "s", plain(
                                "%s/%s" % (first.getInst().getName(), first.getMTerm().getName())
                                if hasattr(first, "getInst") else "port " + first.getName())))

    # Rows, halos and keep-outs
    rows = [box_tuple(row.getBBox()) for row in design.block.getRows()]
    keepouts = [box_tuple(blockage.getBBox()) for blockage in design.block.getBlockages()]
    halo_x, halo_y = (int(round(value * units)) for value in SPARE_HALO_UM)
    halos = []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_tuple(inst.getBBox())
            halos.append((inst.getName(), (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    for name, cells in sorted(groups.items()):
        for inst in cells.values():
            box = box_tuple(inst.getBBox())
            if not any(row[0] <= box[0] and box[2] <= row[2] and row[1] <= box[1] and box[3] <= row[3] for row in rows):
                failures.append("%s at (%.2f, %.2f) um is off the rows" % (inst.getName(), um_x(box[0]), um_y(box[1])))
            for macro, halo in halos:
                if overlaps(box, halo):
                    failures.append("%s at (%.2f, %.2f) um lies in the halo of %s" %
                                    (inst.getName(), um_x(box[0]), um_y(box[1]), plain(macro)))
            for keepout in keepouts:
                if overlaps(box, keepout):
                    failures.append("%s at (%.2f, %.2f) um lies in the keep-out (%.1f, %.1f) to (%.1f, %.1f) um" %
                                    (inst.getName(), um_x(box[0]), um_y(box[1]), um_x(keepout[0]), um_y(keepout[1]),
                                     um_x(keepout[2]), um_y(keepout[3])))

    # Grid: one group a tile wherever a group fits
    pitch = SPARE_REACH_UM / 2 * units
    columns = max(1, round(core.dx() / pitch))
    tile_rows = max(1, round(core.dy() / pitch))
    tile_width = core.dx() / columns
    tile_height = core.dy() / tile_rows
    width = max(sum(database.findMaster(master).getWidth() for _, master in cells)
                for cells in (SPARE_LOWER, SPARE_UPPER))
    spans = free_spans(design)
    lines = []
    planned_total = found_total = 0
    for row in range(tile_rows):
        planned = found = 0
        for column in range(columns):
            window = (core.xMin() + column * tile_width, core.yMin() + row * tile_height,
                      core.xMin() + (column + 1) * tile_width, core.yMin() + (row + 1) * tile_height)
            name = "spare_%d_%d" % (column, row)
            wanted = slot_exists(design, spans, width, window)
            planned += wanted
            if name in complete:
                found += 1
                if not all(window[0] <= inst.getBBox().xMin() and inst.getBBox().xMax() <= window[2] and
                           window[1] <= inst.getBBox().yMin() and inst.getBBox().yMax() <= window[3]
                           for inst in groups[name].values()):
                    failures.append("%s lies outside its tile, x %.1f to %.1f and y %.1f to %.1f um" %
                                    (name, um_x(window[0]), um_x(window[2]), um_y(window[1]), um_y(window[3])))
            elif wanted:
                failures.append("tile %d, %d (x %.1f to %.1f, y %.1f to %.1f um) has no whole spare group, planned one"
                                % (column, row, um_x(window[0]), um_x(window[2]), um_y(window[1]), um_y(window[3])))
        lines.append("tile row %d, y %.0f to %.0f um: %d groups, planned %d" %
                     (row, design.um(row * tile_height), design.um((row + 1) * tile_height), found, planned))
        planned_total += planned
        found_total += found
    unknown = [name for name in groups if re.fullmatch(r"spare_(\d+)_(\d+)", name) and
               not (int(name.split("_")[1]) < columns and int(name.split("_")[2]) < tile_rows)]
    for name in sorted(unknown):
        failures.append("%s names no tile of the %d x %d grid" % (name, columns, tile_rows))

    # Denser regions: more groups within reach of the median of each unit's flops
    def group_centre(name):
        boxes = [box_tuple(inst.getBBox()) for inst in groups[name].values()]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    reach = SPARE_REACH_UM * units
    for label, prefix, title in SPARE_UNITS:
        xs, ys = [], []
        for inst in design.block.getInsts():
            master = inst.getMaster()
            if plain(inst.getName()).startswith(prefix + ".") and master.findMTerm("CLK") is not None and \
                    master.findMTerm("Q") is not None:
                x, y = center(inst.getBBox())
                xs.append(x)
                ys.append(y)
        if not xs:
            failures.append("no flops of the %s (%s) to find its spares by" % (title, prefix))
            continue
        median = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
        extra = within = 0
        for name in sorted(complete):
            x, y = group_centre(name)
            distance = abs(x - median[0]) + abs(y - median[1])
            within += distance <= reach
            if not re.fullmatch(r"spare_%s_\d+" % label, name):
                continue
            if distance > reach:
                failures.append("%s is %.0f um from the median of the %s's flops, beyond the %.0f um reach" %
                                (name, design.um(distance), title, SPARE_REACH_UM))
            else:
                extra += 1
        if extra < SPARE_UNIT_GROUPS:
            failures.append("%s (%s): %d groups of its own, planned %d" % (title, prefix, extra, SPARE_UNIT_GROUPS))
        lines.append("%s (%s), flops' median at (%.0f, %.0f) um: %d groups of its own, planned %d, and %d groups in "
                     "all within %.0f um" % (title, prefix, um_x(median[0]), um_y(median[1]), extra, SPARE_UNIT_GROUPS,
                                             within, SPARE_REACH_UM))
        found_total += extra
        planned_total += SPARE_UNIT_GROUPS

    for line in lines:
        print("spares: " + line)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for cells in groups.values() for inst in cells.values())
    summary = "%d of %d planned groups, %d cells, %.0f um2 (%.2f %% of the core)%s" % (
        found_total, planned_total, len(spare_names), area / units / units, 100.0 * area / (core.dx() * core.dy()),
        ", dont_touch not checked: a DEF does not carry it" if design.is_def else "")
    if failures:
        print("spares: " + summary)
    return failures, summary


# DATABASE
def open_block(path):
    import odb
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                os.path.join(kit, "sg13g2_sram", "lef", FIFO_MASTER + ".lef"),
                os.path.join(kit, "sg13g2_sram", "lef", BUFFER_MASTER + ".lef")]
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("%s holds no design" % path)
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser(description="Holds a placed vcap database to the floorplan and scan targets.")
    parser.add_argument("database", help="placed .odb, or a .def read with the kit's LEF")
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated checks of " + ", ".join(GROUPS))
    arguments = parser.parse_args()
    chosen = [group for group in arguments.only.split(",") if group]
    unknown = [group for group in chosen if group not in GROUPS]
    if unknown:
        parser.error("unknown checks: " + ", ".join(unknown))
    if not os.path.isfile(arguments.database):
        print("FAIL floorplan: %s does not exist" % arguments.database)
        return 1

    library = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_slow_1p08V_125C.lib")
    if not os.path.isfile(library):
        print("FAIL floorplan: the kit's Liberty %s is missing (PDK_ROOT)" % library)
        return 1
    design = Design(open_block(arguments.database), liberty.read_cells(library))
    design.is_def = not arguments.database.endswith(".odb")

    failed = 0
    for group in chosen:
        try:
            failures, summary = globals()["check_" + group](design)
        except Exception as error:
            failures, summary = ["could not run: %s" % error], ""
        if failures:
            failed += 1
            for failure in failures[:20]:
                print("FAIL %s: %s" % (group, plain(failure)))
            if len(failures) > 20:
                print("FAIL %s: %d more" % (group, len(failures) - 20))
        else:
            print("PASS %s: %s" % (group, summary))
    skipped = [group for group in GROUPS if group not in chosen]
    if skipped:
        print("not checked: " + ", ".join(skipped))
    print("FLOORPLAN %s: %d of %d checks failed" % ("FAIL" if failed else "PASS", failed, len(chosen)))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    code = main()
    sys.stdout.flush()
    os._exit(code)
