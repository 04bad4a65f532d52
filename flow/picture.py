# Hand-off pictures: klayout -zz -rd kind=units|clock -rd dump=TSV -rd png=PNG -r flow/picture.py
import math
import statistics

import pya

WIDTH = 960
TEXT = 0x000000

rows = [line.rstrip("\n").split("\t") for line in open(dump)]
die = [float(value) for value in next(row for row in rows if row[0] == "die")[1:5]]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lishui_acq")
styles = []
origins = []


# Layers are drawn in the order they are made, so the later ones lie on top.
def layer(colour, width=1, frame=None):
    number = len(styles) + 1
    styles.append((number, colour, width, colour if frame is None else frame))
    return top.shapes(layout.layer(number, 0))


def text(shapes, string, x, y, size, rotated=False, align="left"):
    label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if rotated else pya.DTrans.R0, x, y))
    label.size = size
    if align == "left" and not rotated:
        origins.append((x, y))
    if align != "left":
        label.halign = pya.HAlign.HAlignCenter if align == "centre" else pya.HAlign.HAlignRight
    if align == "centre":
        label.valign = pya.VAlign.VAlignCenter
    shapes.insert(label)


def arrow(shapes, x0, y0, x1, y1, width, head):
    length = math.hypot(x1 - x0, y1 - y0)
    ux, uy = (x1 - x0) / length, (y1 - y0) / length
    nx, ny = -uy, ux
    bx, by = x1 - ux * head, y1 - uy * head
    points = [(x0 + nx * width / 2, y0 + ny * width / 2), (bx + nx * width / 2, by + ny * width / 2),
              (bx + nx * head / 2, by + ny * head / 2), (x1, y1),
              (bx - nx * head / 2, by - ny * head / 2), (bx - nx * width / 2, by - ny * width / 2),
              (x0 - nx * width / 2, y0 - ny * width / 2)]
    shapes.insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))


def marker(shapes, shape, x, y, size):
    half = size / 2
    if shape == "square":
        shapes.insert(pya.DBox(x - half, y - half, x + half, y + half))
        return
    corners = {"diamond": 4, "triangle": 3, "circle": 12}[shape]
    turn = {"diamond": 0.0, "triangle": math.pi / 2, "circle": 0.0}[shape]
    shapes.insert(pya.DPolygon([pya.DPoint(x + half * math.cos(turn + 2 * math.pi * index / corners),
                                           y + half * math.sin(turn + 2 * math.pi * index / corners))
                                for index in range(corners)]))


# legend rows below the die, filled column by column
def legend(entries, words, columns, top_y, column_width, size, left=None):
    for index, (draw, label) in enumerate(entries):
        column, row = divmod(index, math.ceil(len(entries) / columns))
        x = (die[0] if left is None else left) + column * column_width
        y = top_y - row * size * 1.8
        draw(x + size / 2, y - size / 2, size)
        text(words, label, x + size * 1.6, y - size, size)


def render(box):
    # KLayout marks each text's origin with a dot, so a white square covers it.
    covers = layer(0xffffff)
    for x, y in origins:
        covers.insert(pya.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, False)
    for number, colour, width, frame in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(png, WIDTH, round(WIDTH * box.height() / box.width()))


def outline(shapes, box):
    x0, y0, x1, y1 = box
    for edge in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
        shapes.insert(pya.DEdge(*edge))


# placement by unit
# Units in the order of the data flow. Fold and correlator alternate two shades by antenna, so that the two
# antennas in a band can be told apart.
UNITS = [
    ("ingest", 0xd62728, lambda unit: unit == "u_ingest"),
    ("DC trim", 0xff9896, lambda unit: unit == "u_dc_trim"),
    ("fold control", 0x8c564b, lambda unit: unit == "u_fold_ctrl"),
    ("fold 0 and 2", 0xe08a00, lambda unit: unit in ("g_fold[0]", "g_fold[2]")),
    ("fold 1 and 3", 0xffc45a, lambda unit: unit in ("g_fold[1]", "g_fold[3]")),
    ("correlator 0 and 2", 0x2b9a3a, lambda unit: unit in ("g_corr[0]", "g_corr[2]")),
    ("correlator 1 and 3", 0x98df8a, lambda unit: unit in ("g_corr[1]", "g_corr[3]")),
    ("correlator sequencer", 0x17becf, lambda unit: unit == "u_corr_seq"),
    ("co-phasing estimator", 0x1f5fbf, lambda unit: unit == "u_cophase"),
    ("combiner and detector", 0x9467bd, lambda unit: unit == "u_detect"),
    ("AHB-Lite registers", 0xe377c2, lambda unit: unit == "u_regs"),
    ("controllers and resets", 0x303030, lambda unit: unit.startswith(("u_occ_", "u_bus_clock_mux"))
     or unit.endswith("_reset")),
    ("clock and scan trees", 0xa8a8a8, lambda unit: unit == "tree"),
    ("spare cells", 0x000000, lambda unit: unit.startswith("spare_cell_")),
    ("not reached", 0xd8d8d8, lambda unit: True),
]

# names written on the largest units
NAMES = {"u_ingest": "ingest", "u_fold_ctrl": "fold control", "u_cophase": "estimator",
         "u_detect": "detector", "u_regs": "registers"}
NAMES.update({f"g_fold[{index}]": f"fold {index}" for index in range(4)})
NAMES.update({f"g_corr[{index}]": f"corr {index}" for index in range(4)})

PINS = {"adc": 0xd62728, "result": 0x9467bd, "ahb": 0xe377c2, "test": 0x606060, "core": 0x000000}


def draw_units():
    cells = [row for row in rows if row[0] == "cell"]
    macros = [row for row in rows if row[0] == "macro"]
    pins = [row for row in rows if row[0] == "pin"]

    frame = layer(0x000000)
    outline(frame, die)
    groups = [layer(colour) for _, colour, _ in UNITS]
    counts = [0] * len(UNITS)
    squares = {}
    centres = {}
    clusters = {}
    for _, name, unit, *box in cells:
        x0, y0, x1, y1 = [float(value) for value in box]
        index = next(index for index, (_, _, match) in enumerate(UNITS) if match(unit))
        groups[index].insert(pya.DBox(x0, y0, x1, y1))
        counts[index] += 1
        if unit.startswith("spare_cell_"):
            clusters[unit] = clusters.get(unit, pya.DBox()) + pya.DBox(x0, y0, x1, y1)
        if unit in NAMES:
            square = (unit, int((x0 + x1) / 20), int((y0 + y1) / 20))
            squares[square] = squares.get(square, 0) + 1
            centres.setdefault(unit, []).append(((x0 + x1) / 2, (y0 + y1) / 2))

    # SRAMs, bank A above bank B
    blocks = layer(0xf2f2f2, width=2, frame=0x000000)
    pin_marks = {group: layer(colour) for group, colour in PINS.items()}
    arrows = layer(0x000000)
    words = layer(TEXT)
    for _, name, master, *box in macros:
        x0, y0, x1, y1 = [float(value) for value in box]
        blocks.insert(pya.DBox(x0, y0, x1, y1))
        unit, _, rest = name.partition(".")
        index = unit[unit.index("[") + 1:unit.index("]")]
        if unit.startswith("g_fold"):
            bank = "A" if "g_bank[0]" in rest else "B"
            label = f"fold RAM {index}{bank}"
        else:
            label = f"channel response RAM {index}"
        text(words, label, (x0 + x1) / 2, (y0 + y1) / 2, 4.2, rotated=True, align="centre")

    # A name goes on the 10 um square nearest the unit's median cell, among those that leave the tag clear of
    # macros, edges and other tags, and preferably among those that hold at least a third as many of its cells as
    # its densest square.
    tags = layer(0xffffff, frame=0x000000)
    words = layer(TEXT)
    size = 3.8
    keep_out = [[float(value) for value in row[3:7]] for row in macros]
    keep_out += [[die[0], die[1], die[0] + 10, die[3]], [die[2] - 10, die[1], die[2], die[3]]]
    for unit, label in NAMES.items():
        half = len(label) * size * 0.4 + 1
        median_x = statistics.median(x for x, _ in centres[unit])
        median_y = statistics.median(y for _, y in centres[unit])
        densest = max(count for square, count in squares.items() if square[0] == unit)
        candidates = []
        for (square_unit, column, row), count in squares.items():
            x, y = column * 10 + 5, row * 10 + 5
            tag = (x - half, y - size * 0.75, x + half, y + size * 0.75)
            if square_unit == unit and not any(
                    tag[0] < box[2] and tag[2] > box[0] and tag[1] < box[3] and tag[3] > box[1] for box in keep_out):
                candidates.append((3 * count < densest, math.hypot(x - median_x, y - median_y), x, y, tag))
        sparse, distance, x, y, tag = min(candidates)
        tags.insert(pya.DBox(*tag))
        text(words, label, x, y, size, align="centre")
        keep_out.append(tag)

    # spare clusters
    # A cluster is a few um across, so its frame stands 2 um clear of its cells to show at this size.
    frames = layer(0x000000, width=2)
    for box in clusters.values():
        box = box.enlarged(2.0, 2.0)
        outline(frames, (box.left, box.bottom, box.right, box.top))

    # ports
    sides = {}
    for _, group, name, x, y in pins:
        x, y = float(x), float(y)
        marker(pin_marks[group], "square", x, y, 1.6)
        sides.setdefault(group, []).append((x, y))

    adc_y = statistics.median(y for _, y in sides["adc"])
    arrow(arrows, die[0] - 34, adc_y, die[0] - 3, adc_y, 2.0, 6.0)
    text(words, "ADC in", die[0] - 34, adc_y + 4, 5.0)
    text(words, "96 bits", die[0] - 34, adc_y - 9, 4.2)
    result_y = statistics.median(y for _, y in sides["result"])
    arrow(arrows, die[2] + 3, result_y, die[2] + 34, result_y, 2.0, 6.0)
    text(words, "result", die[2] + 6, result_y + 4, 5.0)
    text(words, "48 bits", die[2] + 6, result_y - 9, 4.2)
    bus_x = statistics.median(x for x, _ in sides["ahb"])
    arrow(arrows, bus_x, die[3] + 16, bus_x, die[3] + 3, 2.0, 5.0)
    text(words, "AHB-Lite", bus_x - 4, die[3] + 8, 5.0, align="right")
    test_x = max(x for x, _ in sides["test"] + sides["core"])
    text(words, "clk_core, scan", test_x + 4, die[3] + 8, 4.2)

    entries = []
    def spare_key(x, y, size):
        marker(frames, "square", x, y, size * 0.4)
        outline(frames, (x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    for (label, colour, _), count in zip(UNITS, counts):
        if label == "spare cells":
            entries.append((spare_key, f"{label} ({count:,} in {len(clusters)} clusters)"))
            continue
        shapes = layer(colour)
        entries.append((lambda x, y, size, shapes=shapes: marker(shapes, "square", x, y, size), f"{label} ({count:,})"))
    words = layer(TEXT)
    text(words, "lishui_acq, standard cells by unit", die[0], -9, 5.0)
    legend(entries, words, 3, -17, 112, 4.2)
    render(pya.DBox(die[0] - 40, -17 - 5 * 4.2 * 1.8 - 3, die[2] + 40, die[3] + 20))


# clk_core tree
# Lines run from each driver's output to its loads' inputs and take the driver's colour. Stages count cells from
# the clk_core pin. The leaves' lines to the registers are left out.
ROLES = [
    ("root", "root buffer", "square", 7.0, 0x000000),
    ("trunk node", "trunk node at the centre", "diamond", 9.0, 0xd62728),
    ("four-way level", "four-way level", "circle", 5.5, 0xff7f0e),
    ("four-way level", "four-way level", "circle", 4.0, 0xd4b000),
    ("drive point", "drive points", "triangle", 4.0, 0x2ca02c),
    ("leaf driver", "leaf buffers", "square", 2.2, 0x1f3fbf),
    ("clock gate", "clock gate leaves", "square", 2.2, 0x17becf),
    ("SRAM leaf", "SRAM leaf buffers", "square", 3.0, 0x9467bd),
]


def draw_clock():
    cells = {row[1]: row for row in rows if row[0] == "cell"}
    sinks = [row for row in rows if row[0] == "sink"]
    macros = [row for row in rows if row[0] == "macro"]

    # The two four-way levels share a role and differ in stage, so the stage picks the style of a cell.
    styles_by_stage = {}
    # Since release 1.7 every SRAM sits behind a clock gate of its own, so a role may have no cell.
    for role, label, shape, size, colour in ROLES:
        stages = [int(row[4]) for row in cells.values() if row[3] == role
                  and (role, int(row[4])) not in styles_by_stage]
        if stages:
            styles_by_stage[(role, min(stages))] = (label, shape, size, colour)

    frame = layer(0x000000)
    outline(frame, die)
    blocks = layer(0xeeeeee, frame=0xb0b0b0)
    for _, name, *box in macros:
        blocks.insert(pya.DBox(*[float(value) for value in box]))
    registers = layer(0xcccccc)
    for _, name, kind, stage, x, y, driver in sinks:
        if kind == "register":
            marker(registers, "square", float(x), float(y), 0.5)

    # wires, the upper stages drawn last so that they stay on top
    widths = {"root": 4, "trunk node": 4, "four-way level": 3, "drive point": 1, "SRAM leaf": 2}
    wires = {}
    for (role, stage), (label, shape, size, colour) in sorted(styles_by_stage.items(), key=lambda item: -item[0][1]):
        if role in widths:
            wires[(role, stage)] = layer(colour, width=widths[role])
    for _, name, master, role, stage, x, y, out_x, out_y, driver in cells.values():
        source = cells.get(driver)
        if source and (source[3], int(source[4])) in wires:
            wires[(source[3], int(source[4]))].insert(pya.DEdge(float(source[7]), float(source[8]), float(x), float(y)))
    for _, name, kind, stage, x, y, driver in sinks:
        source = cells[driver]
        if kind == "SRAM":
            key = (source[3], int(source[4]))
            if key not in wires:
                wires[key] = layer(styles_by_stage[key][3], width=2)
            wires[key].insert(pya.DEdge(float(source[7]), float(source[8]), float(x), float(y)))

    # markers, leaves first
    marks = {}
    counts = {}
    for key, (label, shape, size, colour) in sorted(styles_by_stage.items(), key=lambda item: -item[0][1]):
        marks[key] = layer(colour, frame=colour if size < 3 else 0x000000)
    for _, name, master, role, stage, x, y, out_x, out_y, driver in cells.values():
        key = (role, int(stage))
        if key in marks:
            label, shape, size, colour = styles_by_stage[key]
            marker(marks[key], shape, float(x), float(y), size)
            counts[key] = counts.get(key, 0) + 1
    sram_pins = layer(0xffffff, width=2, frame=0x9467bd)
    for _, name, kind, stage, x, y, driver in sinks:
        if kind == "SRAM":
            marker(sram_pins, "diamond", float(x), float(y), 4.0)

    words = layer(TEXT)
    pin_x, pin_y = [float(value) for value in next(row for row in rows if row[0] == "pin")[2:4]]
    arrow(words, pin_x, die[3] + 16, pin_x, die[3] + 3, 2.0, 5.0)
    text(words, "clk_core", pin_x + 4, die[3] + 8, 5.0)

    controller = [row for row in cells.values() if row[3] in ("port buffer", "controller")]
    front = layer(0x000000)
    entries = [(lambda x, y, legend_size: marker(front, "square", x, y, legend_size * 0.5),
                f"port buffer and controller, stages 1 to {max(int(row[4]) for row in controller)} ({len(controller)})")]
    for key, (label, shape, size, colour) in sorted(styles_by_stage.items(), key=lambda item: item[0][1]):
        entries.append((lambda x, y, legend_size, shapes=marks[key], shape=shape:
                        marker(shapes, shape, x, y, legend_size), f"{label}, stage {key[1]} ({counts[key]:,})"))
    entries.append((lambda x, y, legend_size: marker(sram_pins, "diamond", x, y, legend_size),
                    f"SRAM clock pins ({sum(1 for row in sinks if row[2] == 'SRAM')})"))
    entries.append((lambda x, y, legend_size: marker(registers, "square", x, y, legend_size * 0.4),
                    f"register clock pins ({sum(1 for row in sinks if row[2] == 'register'):,})"))
    words = layer(TEXT)
    text(words, "lishui_acq, clk_core tree by stage from the pin. A wire takes its driver's colour.",
         die[0], -9, 4.6)
    legend(entries, words, 2, -17, 175, 4.2)
    render(pya.DBox(die[0] - 40, -17 - 6 * 4.2 * 1.8 - 3, die[2] + 40, die[3] + 20))


{"units": draw_units, "clock": draw_clock}[kind]()
