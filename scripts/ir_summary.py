#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import tomllib
import zlib

import numpy

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(REPOSITORY, "signoff", "vcap.limits.toml")
NETS = ["VDD", "VSS"]
BIN_UM = 10.0
POWER_BLOCK = 4

# COLOR RAMP
# From no drop to the limit, blue to red. Bins over the limit are white and bins without a
# cell (macros, keep-outs) grey.
RAMP = numpy.array([[20, 30, 140], [0, 150, 220], [40, 180, 60], [240, 220, 0], [220, 30, 20]], dtype=float)
OVER = [255, 255, 255]
EMPTY = [90, 90, 90]


def read_report(path):
    report = {"macros": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "macro" and len(fields) == 7:
                report["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:]]))
            elif key == "core_um" and len(fields) == 5:
                report[key] = [float(value) for value in fields[1:]]
            elif key in ("database", "corner", "activity") and len(fields) == 2:
                report[key] = fields[1]
            elif len(fields) == 2:
                try:
                    report[key] = float(fields[1])
                except ValueError:
                    raise RuntimeError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            else:
                raise RuntimeError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    for key in ("database", "corner", "core_um", "supply_v", "power_mw", "rail_current_ma",
                "VDD_full_drop_mv", "VSS_full_drop_mv"):
        if key not in report:
            raise RuntimeError("%s has no %s line" % (path, key))
    masters = {master for _, master, _ in report["macros"]}
    if len(report["macros"]) != 12 or len(masters) != 2:
        raise RuntimeError("%s lists %d macros of %d masters, not 12 of 2"
                           % (path, len(report["macros"]), len(masters)))
    return report


def read_voltages(path, net, supply):
    names = []
    points = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise RuntimeError("%s: unexpected header '%s'" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6:
                raise RuntimeError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise RuntimeError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            drop = supply - volts if net == "VDD" else volts
            names.append(fields[0] + "/" + fields[1])
            points.append((x, y, 1000.0 * drop))
    if not points:
        raise RuntimeError("%s holds no instance" % path)
    order = numpy.argsort(names)
    return numpy.array(names)[order], numpy.array(points)[order]


# BUDGET SPLIT
# The stack solution has ideal top metals, so its drop is that of the via stacks, rails and
# Metal5. What the full solution adds at the same cell is the top metals' share.
def split(directory, net, supply):
    names, full = read_voltages(os.path.join(directory, net + ".voltage.csv"), net, supply)
    stack_names, stack = read_voltages(os.path.join(directory, net + ".stack_voltage.csv"), net, supply)
    if not numpy.array_equal(names, stack_names):
        raise RuntimeError("the %s solutions hold different cells" % net)
    top = full[:, 2] - stack[:, 2]
    worst = int(numpy.argmax(full[:, 2]))
    return full, {"cell": full[worst, 2], "at": (full[worst, 0], full[worst, 1]),
                  "top": top.max(), "stack": stack[:, 2].max(),
                  "top_at_worst": top[worst], "stack_at_worst": stack[worst, 2]}


# FLOORPLAN REGIONS
# Taken from the macro positions, so that they follow the floorplan: the FIFO array in the west
# half, a burst buffer with its packer in each east corner and the east strip between them.
EAST_STRIP_UM = 165.0
PACKER_BAND_UM = 150.0


def regions(report):
    masters = sorted({master for _, master, _ in report["macros"]})
    boxes = {master: [box for _, name, box in report["macros"] if name == master] for master in masters}
    fifo_master = max(masters, key=lambda master: len(boxes[master]))
    buffer_master = min(masters, key=lambda master: len(boxes[master]))
    fifo_west = min(box[0] for box in boxes[fifo_master])
    fifo_east = max(box[2] for box in boxes[fifo_master])
    buffers = sorted(boxes[buffer_master], key=lambda box: box[1])
    south, north = buffers[0], buffers[-1]
    buffer_west = min(box[0] for box in buffers)
    east_strip = max(box[2] for box in buffers) - EAST_STRIP_UM
    middle = (south[3] + north[1]) / 2.0
    return [
        ("capture strip", lambda x, y: x < fifo_west),
        ("FIFO array", lambda x, y: x < fifo_east),
        ("buffer 0, packer", lambda x, y: x >= buffer_west and y >= north[1] - PACKER_BAND_UM),
        ("buffer 1, packer", lambda x, y: x >= buffer_west and y < south[3] + PACKER_BAND_UM),
        ("east strip", lambda x, y: x >= east_strip),
        ("lane 0 (north)", lambda x, y: y >= middle),
        ("lane 1 (south)", lambda x, y: y < middle),
    ]


def region_of(rules, x, y):
    for name, inside in rules:
        if inside(x, y):
            return name
    raise RuntimeError("no region for (%.1f, %.1f)" % (x, y))


def drop_map(points, report):
    x0, y0, x1, y1 = report["core_um"]
    columns = int(numpy.ceil((x1 - x0) / BIN_UM))
    rows = int(numpy.ceil((y1 - y0) / BIN_UM))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((points[:, 0] - x0) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - points[:, 1]) / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), points[:, 2])
    return grid


# ACTIVITY PANEL
# Power density of each bin from flow/ir.tcl's instance powers. A macro's power is spread evenly
# over its box, so that it does not show as one hot bin at its centre.
def power_density(directory, report):
    path = os.path.join(directory, "instance_power.csv")
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "x0_um,y0_um,x1_um,y1_um,power_w":
            raise RuntimeError("%s: unexpected header '%s'" % (path, header))
        try:
            rows = numpy.array([[float(value) for value in line.split(",")] for line in handle if line.strip()])
        except ValueError as error:
            raise RuntimeError("%s: %s" % (path, error))
    if rows.size == 0:
        raise RuntimeError("%s holds no instance" % path)
    x0, y0, x1, y1 = report["core_um"]
    columns = int(numpy.ceil((x1 - x0) / BIN_UM))
    lines = int(numpy.ceil((y1 - y0) / BIN_UM))
    grid = numpy.zeros((lines, columns))
    filled = numpy.zeros((lines, columns), dtype=bool)
    for left, bottom, right, top, watts in rows:
        first_column = int(numpy.clip((left - x0) // BIN_UM, 0, columns - 1))
        last_column = int(numpy.clip((right - x0 - 1e-6) // BIN_UM, first_column, columns - 1))
        first_row = int(numpy.clip((y1 - top) // BIN_UM, 0, lines - 1))
        last_row = int(numpy.clip((y1 - bottom - 1e-6) // BIN_UM, first_row, lines - 1))
        if last_column - first_column > 1 or last_row - first_row > 1:
            count = (last_column - first_column + 1) * (last_row - first_row + 1)
            grid[first_row:last_row + 1, first_column:last_column + 1] += watts / count
            filled[first_row:last_row + 1, first_column:last_column + 1] = True
        else:
            column = int(numpy.clip(((left + right) / 2 - x0) // BIN_UM, 0, columns - 1))
            row = int(numpy.clip((y1 - (top + bottom) / 2) // BIN_UM, 0, lines - 1))
            grid[row, column] += watts
            filled[row, column] = True
    # Blocks of POWER_BLOCK bins, so that single cells do not speckle the map, in W/cm2
    padded_rows = -lines % POWER_BLOCK
    padded_columns = -columns % POWER_BLOCK
    grid = numpy.pad(grid, ((0, padded_rows), (0, padded_columns)))
    filled = numpy.pad(filled, ((0, padded_rows), (0, padded_columns)))
    shape = (grid.shape[0] // POWER_BLOCK, POWER_BLOCK, grid.shape[1] // POWER_BLOCK, POWER_BLOCK)
    block_watts = grid.reshape(shape).sum(axis=(1, 3))
    block_filled = filled.reshape(shape).any(axis=(1, 3))
    density = block_watts / ((POWER_BLOCK * BIN_UM) ** 2 * 1e-8)
    density[~block_filled] = -1.0
    density = density.repeat(POWER_BLOCK, axis=0).repeat(POWER_BLOCK, axis=1)[:lines, :columns]
    return density, rows[:, 4].sum()


def color(grid, limit_mv):
    image = numpy.empty(grid.shape + (3,), dtype=numpy.uint8)
    scale = numpy.clip(grid / limit_mv, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(scale).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (scale - low)[..., None]
    image[:] = (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)
    image[grid > limit_mv] = OVER
    image[grid < 0] = EMPTY
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Drop map and worst drop per net and region from flow/ir.tcl's outputs.")
    parser.add_argument("directory", help="the ir/ directory that flow/ir.tcl wrote")
    parser.add_argument("--png", help="map to write (default: DIRECTORY/ir_map.png)")
    arguments = parser.parse_args()

    with open(LIMITS, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    report = read_report(os.path.join(arguments.directory, "ir.rpt"))
    supply = report["supply_v"]
    limit_mv = 10.0 * limit_pct * supply
    rules = regions(report)

    worst = {}
    shares = {}
    panels = []
    for net in NETS:
        points, shares[net] = split(arguments.directory, net, supply)
        worst[net] = {}
        for x, y, drop in points:
            name = region_of(rules, x, y)
            if drop > worst[net].get(name, (-1.0,))[0]:
                worst[net][name] = (drop, x, y)
        panels.append(color(drop_map(points, report), limit_mv))

    density, instance_watts = power_density(arguments.directory, report)
    full_scale = numpy.percentile(density[density > 0], 99.5) if numpy.any(density > 0) else 1.0
    panels.append(color(density, full_scale))

    gap = numpy.full((panels[0].shape[0], 8, 3), 255, dtype=numpy.uint8)
    image = numpy.concatenate([panels[0], gap, panels[1], gap, panels[2]], axis=1)
    png = arguments.png or os.path.join(arguments.directory, "ir_map.png")
    write_png(png, image)

    print("%s at %s, %.2f V, limit %.2f %% (%.1f mV)" % (report["database"], report["corner"], supply, limit_pct,
                                                       limit_mv))
    print("power %.1f mW, %.1f mA a rail" % (report["power_mw"], report["rail_current_ma"]))
    if report.get("activity", "estimate") == "estimate":
        print("activity: estimate, no gate-level run")
    else:
        print("activity: %s, %d of %d pins annotated" % (report["activity"], report.get("annotated_pins", 0),
                                                         report.get("pins", 0)))
    print()
    print("%-5s %9s %8s %9s %9s %14s %10s %10s %10s" % ("net", "worst mV", "worst %", "x1.25 %", "cells mV",
                                                         "worst cell at", "top", "stacks", "top+stacks"))
    for net in NETS:
        full = report["%s_full_drop_mv" % net]
        share = shares[net]
        print("%-5s %9.2f %8.3f %9.3f %9.2f %14s %10.2f %10.2f %10s" % (
            net, full, 0.1 * full / supply, 0.125 * full / supply, share["cell"], "%.0f, %.0f" % share["at"],
            share["top"], share["stack"],
            "%.2f+%.2f" % (share["top_at_worst"], share["stack_at_worst"])))
    print("limit %.2f %% of the supply at this power; x1.25: the drop at 1.25 times it, against %.2f %%"
          % (limit_pct, 1.25 * limit_pct))
    print("top and stacks: the largest share of each over all cells; top+stacks: the two at the worst cell")
    print()
    print("%-16s %-8s %10s %20s" % ("region", "net", "cells mV", "at (um)"))
    for name, _ in rules:
        for net in NETS:
            if name not in worst[net]:
                print("%-16s %-8s %10s" % (name, net, "none"))
                continue
            drop, x, y = worst[net][name]
            print("%-16s %-8s %10.2f %20s" % (name, net, drop, "%.0f, %.0f" % (x, y)))
    print()
    print("map %s (%d bytes), %.0f um bins: VDD drop left and VSS drop in the middle, blue 0 to red %.1f mV,"
          " white over" % (png, os.path.getsize(png), BIN_UM, limit_mv))
    print("power density right in %.0f um bins, blue 0 to red %.1f W/cm2 (99.5th percentile), white over;"
          " the instances hold %.1f mW" % (POWER_BLOCK * BIN_UM, full_scale, 1000.0 * instance_watts))

    # VERDICT
    # The solver's worst node and the worst cell are both held to the limit, since a cell can
    # sit lower than the grid's worst node only if the two solutions disagree.
    print()
    over = []
    for net in NETS:
        drop = max(report["%s_full_drop_mv" % net], shares[net]["cell"])
        if drop > limit_mv:
            over.append("%s %.2f mV (%.3f %%) over %.1f mV" % (net, drop, 0.1 * drop / supply, limit_mv))
    if over:
        print("IR MAP FAIL: %s" % "; ".join(over))
        return 1
    print("IR MAP PASS: VDD %.2f mV, VSS %.2f mV, limit %.1f mV" % (
        max(report["VDD_full_drop_mv"], shares["VDD"]["cell"]), max(report["VSS_full_drop_mv"], shares["VSS"]["cell"]),
        limit_mv))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, tomllib.TOMLDecodeError) as error:
        print("ir_summary: %s" % error)
        sys.exit(1)
