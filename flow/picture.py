#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py  Placement and routing pictures of a DEF
# ----------------------------------------------------------------------------
"""picture.py DEF --lef FILES.. [--placement PNG] [--routing PNG] [--spares PNG] [--width PIXELS]

Draws the placed cells coloured by lane and shared unit, the signal wiring by
layer, or the spare cells and revision ties, each with the SRAMs, the pin
edges and a legend."""

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

MAX_FANOUT = 24
OVERSAMPLING = 3
COLOUR_BITS = 5
FONT_SIZE = 1
TEXT_PIXELS = 11
CHAR_PIXELS = 9.5
MARGIN_PIXELS = 14

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

LANE_COLOURS = [0x1f5fbf, 0x2e9e3e, 0x8a3fbf, 0x8c6d1f, 0x3f8f8f]
UNITS = [
    ("ingress", "Ingress",       0xf08c00),
    ("egress",  "Egress",        0xd62728),
    ("recip",   "Reciprocal",    0x00a5b8),
    ("csr",     "Configuration", 0xe85fb0),
]
NEUTRALS = [
    ("clock", "Clock tree",     0x202020),
    ("other", "Other cells",    0x8c8c8c),
    ("tap",   "Tap cells",      0xb4b4b4),
    ("fill",  "Fill and decap", 0xdcdcdc),
]
SPARE_ROLES = [
    ("logic", "Logic gates",      0x1f5fbf),
    ("flop",  "Flip-flops",       0x2e9e3e),
    ("gate",  "Clock gates",      0xd62728),
    ("tie",   "Ties",             0xf08c00),
    ("open",  "Revision, open",   0xe85fb0),
    ("used",  "Revision, tied",   0x8a3fbf),
]
PIN_GROUPS = [
    ("stream", "in_*, out_* pins",    0x000000),
    ("cfg",    "cfg_* pins",          0x8a5a14),
    ("system", "clk, rst, scan pins", 0xd00000),
]
WIRE_LAYERS = [
    ("M2", 0x4a78c8),
    ("M3", 0x3aa050),
    ("M4", 0xe0a030),
    ("M5", 0xe05040),
    ("M6", 0x9060e0),
    ("M7", 0x20b0c0),
]
SRAM_FILL = 0xefefe6
SRAM_EDGE = 0x303030
SRAM_PINS = 0x000000
DIE_EDGE = 0x404040
TEXT = 0x000000
BACKGROUND = 0xffffff

PREFIXES = {"u_ingress": "ingress", "u_egress": "egress", "u_recip": "recip", "u_csr": "csr"}
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^(spare_\d+)_")
REVISION = re.compile(r"^u_csr\.u_revision\.g_bit\[\d+\]\.u_(high|low)$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Sizes and pins of every macro, widths of the routing layers"""
    macros = {}
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            outputs = set()
            signal_rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                pin_body = pin.group(2)
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs.add(pin.group(1))
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    signal_rects.append([float(value) for value in rect.groups()])
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": block,
                "outputs": outputs,
                "pins": signal_rects,
            }
    return macros, widths

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        sys.exit(f"picture: no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = [int(value) for value in die.groups()]

    components = []
    placed = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in placed.finditer(section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    design["components"] = components

    pins = []
    for body in section(text, "PINS").split(";")[:-1]:
        name = re.search(r"- (\S+)", body)
        location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not (name and location and shape) or "+ SPECIAL" in body:
            continue
        x, y = int(location.group(1)), int(location.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.groups())
        pins.append((name.group(1), (x + x1, y + y1, x + x2, y + y2)))
    design["pins"] = pins

    nets = []
    for body in section(text, "NETS").split(";\n")[:-1]:
        head, _, routes = body.partition("+ ROUTED")
        connection = head.split("+", 1)[0]
        nets.append({
            "pins": [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", connection)
                     if name != "PIN"],
            "clock": "+ USE CLOCK" in head,
            "routes": routes,
        })
    design["nets"] = nets
    return design


def wire_segments(routes):
    """(layer, x1, y1, x2, y2) of each routed path segment; vias and patches left out"""
    for element in routes.split("NEW "):
        layer, _, rest = element.strip().partition(" ")
        points = []
        for x, y in POINT.findall(rest.split("RECT", 1)[0]):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:]):
            yield layer, first[0], first[1], second[0], second[1]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------


def assign_groups(design, macros):
    """Group of every component: a unit, a neutral kind or 'sram'"""
    group = {}
    open_cells = []
    for name, master, *_ in design["components"]:
        if macros[master]["block"]:
            group[name] = "sram"
        elif FILL.match(master):
            group[name] = "fill"
        elif TAP.match(master):
            group[name] = "tap"
        elif LANE.match(name):
            group[name] = f"lane{LANE.match(name).group(1)}"
        elif "." in name:
            group[name] = PREFIXES.get(name.split(".")[0], "other")
        else:
            open_cells.append(name)

    masters = {name: master for name, master, *_ in design["components"]}
    for net in design["nets"]:
        if not net["clock"]:
            continue
        for name, pin in net["pins"]:
            if name in masters and pin in macros[masters[name]]["outputs"]:
                group[name] = "clock"
    open_cells = [name for name in open_cells if name not in group]

    # Anonymous cells take the group most of their neighbours hold, over
    # nets of few pins, until nothing changes.
    logic = {name for name, kind in group.items() if kind not in ("sram", "fill", "tap", "clock")}
    logic.update(open_cells)
    neighbours = collections.defaultdict(dict)
    for net in design["nets"]:
        if net["clock"]:
            continue
        members = [name for name, _ in net["pins"] if name in logic]
        if 1 < len(members) <= MAX_FANOUT:
            for name in members:
                neighbours[name].update(dict.fromkeys(members))
    for _ in range(50):
        found = {}
        for name in open_cells:
            votes = collections.Counter(group[other] for other in neighbours[name]
                                        if other != name and other in group)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        group.update(found)
        open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        group[name] = "other"
    return group

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------


class Picture:
    """Boxes and texts on layers of their own, drawn in the order made"""

    def __init__(self, design, width_pixels):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.die = db.Box(*design["die"])
        self.width_pixels = width_pixels
        self.scale = (width_pixels - 2 * MARGIN_PIXELS) / self.die.width()
        self.margin = self.pixels(MARGIN_PIXELS)

    def pixels(self, count):
        return round(count / self.scale)

    def layer(self, fill, frame=None, solid=True, line=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, solid, line))
        return index

    def painter(self, layer):
        return lambda box: self.top.shapes(layer).insert(box)

    def legend(self, columns):
        """Columns of swatches and names below the die. The font has a fixed
        pitch, so each column is as wide as its longest name."""
        # The text layer takes the background colour, so that no origin
        # marks show; the texts themselves take the view's text colour.
        text_layer = self.layer(BACKGROUND)
        swatch = self.pixels(TEXT_PIXELS)
        gap = self.pixels(6)
        widths = [swatch + gap + self.pixels(CHAR_PIXELS * max(len(label) for _, label in column))
                  for column in columns]
        space = (self.die.width() - sum(widths)) // (len(columns) - 1)
        row_height = self.pixels(TEXT_PIXELS * 1.8)
        top = self.die.bottom - self.margin - row_height
        x = self.die.left
        for width, column in zip(widths, columns):
            for row, (draw, label) in enumerate(column):
                y = top - row * row_height
                draw(db.Box(x, y, x + swatch, y + swatch))
                self.top.shapes(text_layer).insert(db.Text(label, db.Trans(x + swatch + gap, y - self.pixels(2))))
            x += width + space
        rows = max(len(column) for column in columns)
        return top - (rows - 1) * row_height - self.margin

    def render(self, path, world, width, height, image=None):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-color", f"#{TEXT:06x}")
        view.set_config("default-font-size", str(FONT_SIZE))
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "picture.oas")
            self.layout.write(copy)
            view.load_layout(copy, False)
        view.clear_layers()
        for index, fill, frame, solid, line in self.layers:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0 if solid else 1
            node.width = line
            view.insert_layer(view.end_layers(), node)

        if image:
            image_path, box = image
            picture = lay.Image(image_path)
            area = box.to_dtype(self.layout.dbu)
            picture.trans = db.DCplxTrans(area.width() / picture.width(), 0, False, area.p1 - db.DPoint())
            view.insert_image(picture)

        view.max_hier()
        target = world.to_dtype(self.layout.dbu)
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, target, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"picture: {path} not written")

    def save(self, path, bottom, image=None):
        world = db.Box(self.die.left - self.margin, bottom, self.die.right + self.margin, self.die.top + self.margin)
        self.render(path, world, self.width_pixels, round(world.height() * self.scale), image)

        # The shrunk wiring leaves tens of thousands of colours. Each channel
        # is cut to 32 levels, which takes a third off the file and no
        # visible detail.
        picture = lay.PixelBuffer.read_png(path)
        step = 255 / (2 ** COLOUR_BITS - 1)
        level = [round(round(value / step) * step) for value in range(256)]
        colours = {}
        for y in range(picture.height()):
            for x in range(picture.width()):
                colour = picture.pixel(x, y)
                if colour not in colours:
                    colours[colour] = (0xff000000 | level[colour >> 16 & 0xff] << 16
                                       | level[colour >> 8 & 0xff] << 8 | level[colour & 0xff])
                picture.set_pixel(x, y, colours[colour])
        picture.write_png(path)


class Frame:
    """SRAMs with their pin edges, the die edge and the block pins"""

    def __init__(self, design, macros):
        dbu = design["dbu"]
        self.design = design
        self.srams = []
        for name, master, x, y, orient in design["components"]:
            macro = macros[master]
            if not macro["block"]:
                continue
            width, height = macro["size"]
            outline = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
            rects = macro["pins"]
            low = y + round(min(rect[1] for rect in rects) * dbu)
            high = y + round(max(rect[3] for rect in rects) * dbu)
            west = min(rect[0] for rect in rects) < width - max(rect[2] for rect in rects)
            if orient in ("FN", "S"):
                west = not west
            self.srams.append((outline, west, low, high))

    def pin_edge(self, picture, outline, west, low, high):
        bar = picture.pixels(3)
        if west:
            return db.Box(outline.left, low, outline.left + bar, high)
        return db.Box(outline.right - bar, low, outline.right, high)

    def draw_bodies(self, picture, srams=True):
        """SRAM bodies under the cells or wires, or just their layer"""
        self.body = picture.layer(SRAM_FILL)
        for outline, *_ in self.srams if srams else []:
            picture.painter(self.body)(outline)

    def draw_over(self, picture):
        """Everything that goes over the cells or wires"""
        die_layer = picture.layer(DIE_EDGE, solid=False, line=2)
        self.outline = picture.layer(SRAM_EDGE, solid=False, line=2)
        self.sram_pins = picture.layer(SRAM_PINS)
        picture.painter(die_layer)(picture.die)
        for outline, west, low, high in self.srams:
            picture.painter(self.outline)(outline)
            picture.painter(self.sram_pins)(self.pin_edge(picture, outline, west, low, high))

        self.pin_layers = {key: picture.layer(colour) for key, _, colour in PIN_GROUPS}
        tick = picture.pixels(6)
        half = picture.pixels(0.6)
        die = picture.die
        for name, (x1, y1, x2, y2) in self.design["pins"]:
            if name.startswith(("in_", "out_")):
                key = "stream"
            elif name.startswith("cfg_"):
                key = "cfg"
            else:
                key = "system"
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            distances = [x - die.left, die.right - x, die.top - y, y - die.bottom]
            side = distances.index(min(distances))
            if side == 0:
                box = db.Box(die.left - tick, y - half, die.left, y + half)
            elif side == 1:
                box = db.Box(die.right, y - half, die.right + tick, y + half)
            elif side == 2:
                box = db.Box(x - half, die.top, x + half, die.top + tick)
            else:
                box = db.Box(x - half, die.bottom - tick, x + half, die.bottom)
            picture.painter(self.pin_layers[key])(box)

    def legend_entries(self, picture):
        """SRAM and SRAM pin edge, then the pin groups"""
        def sram(box):
            picture.painter(self.body)(box)
            picture.painter(self.outline)(box)

        def sram_pins(box):
            sram(box)
            picture.painter(self.sram_pins)(self.pin_edge(picture, box, False, box.bottom, box.top))

        pins = [(picture.painter(self.pin_layers[key]), label) for key, label, _ in PIN_GROUPS]
        return [(sram, "SRAM"), (sram_pins, "SRAM pin edge")], pins


def placement_picture(design, macros, group, path, width):
    picture = Picture(design, width)
    frame = Frame(design, macros)
    frame.draw_bodies(picture)
    dbu = design["dbu"]
    layers = {}
    for key, _, colour in reversed(NEUTRALS):
        layers[key] = picture.layer(colour)
    lanes = sorted(int(kind[4:]) for kind in set(group.values()) if kind.startswith("lane"))
    units = [(f"lane{lane}", f"Lane {lane}", LANE_COLOURS[lane]) for lane in lanes] + UNITS
    for key, _, colour in units:
        layers[key] = picture.layer(colour)

    counts = collections.Counter()
    for name, master, x, y, orient in design["components"]:
        kind = group[name]
        counts[kind] += 1
        if kind == "sram":
            continue
        width_um, height_um = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        picture.painter(layers[kind])(db.Box(x, y, x + round(width_um * dbu), y + round(height_um * dbu)))

    frame.draw_over(picture)
    srams, pins = frame.legend_entries(picture)
    units = [(picture.painter(layers[key]), label) for key, label, _ in units]
    neutrals = [(picture.painter(layers[key]), label) for key, label, _ in NEUTRALS]
    bottom = picture.legend([units[:len(lanes)] + srams[:1], units[len(lanes):], neutrals, pins + srams[1:]])
    picture.save(path, bottom)
    print("Placement groups: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)))


def change_picture(design, macros, start, path, width):
    """Cells that a change added to a start layout, over the start's cells"""
    picture = Picture(design, width)
    frame = Frame(design, macros)
    frame.draw_bodies(picture)
    dbu = design["dbu"]
    kept = picture.layer(0xc8c8c8)
    added = picture.layer(0xd62728)
    counts = collections.Counter()
    boxes = []
    for name, master, x, y, orient in design["components"]:
        if macros[master]["block"] or FILL.match(master):
            continue
        width_um, height_um = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(x, y, x + round(width_um * dbu), y + round(height_um * dbu))
        if name in start:
            picture.painter(kept)(box)
            counts["kept"] += 1
        else:
            boxes.append(box)
            counts["added"] += 1
    # the added cells are drawn last and at least a few pixels wide, so that
    # each shows over its neighbours
    least = picture.pixels(3)
    for box in boxes:
        grow_x = max(0, (least - box.width()) // 2)
        grow_y = max(0, (least - box.height()) // 2)
        picture.painter(added)(box.enlarged(grow_x, grow_y))
    frame.draw_over(picture)
    srams, pins = frame.legend_entries(picture)
    entries = [(picture.painter(added), f"Added cells ({counts['added']})"),
               (picture.painter(kept), "Start cells")]
    bottom = picture.legend([entries, srams, pins])
    picture.save(path, bottom)
    print(f"Change: {counts['added']} cells added, {counts['kept']} start cells")


def spare_picture(design, macros, path, width):
    """Spare cells by role with a frame round each module, and the revision
    tie pairs, over the other cells"""
    picture = Picture(design, width)
    frame = Frame(design, macros)
    frame.draw_bodies(picture)
    dbu = design["dbu"]
    others = picture.layer(0xd2d2d2)
    module_frame = picture.layer(0x000000, solid=False, line=1)
    layers = {key: picture.layer(colour) for key, _, colour in SPARE_ROLES}

    loaded = set()
    for net in design["nets"]:
        if len(net["pins"]) > 1:
            loaded.update(name for name, _ in net["pins"])

    counts = collections.Counter()
    marked = []
    modules = {}
    for name, master, x, y, orient in design["components"]:
        if macros[master]["block"] or FILL.match(master):
            continue
        width_um, height_um = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(x, y, x + round(width_um * dbu), y + round(height_um * dbu))
        module = SPARE.match(name)
        if module:
            role = ("tie" if master.startswith("TIE") else "flop" if master.startswith("SDFH")
                    else "gate" if master.startswith("ICG") else "logic")
            marked.append((role, box))
            key = module.group(1)
            modules[key] = modules[key] + box if key in modules else box
        elif REVISION.match(name):
            marked.append(("used" if name in loaded else "open", box))
        else:
            picture.painter(others)(box)
            continue
        counts[marked[-1][0]] += 1

    # Marked cells are drawn last and at least a few pixels wide, and the
    # revision ties larger still, since all 16 stand within a few microns.
    for role, box in marked:
        least = picture.pixels(6 if role in ("used", "open") else 3)
        grow_x = max(0, (least - box.width()) // 2)
        grow_y = max(0, (least - box.height()) // 2)
        picture.painter(layers[role])(box.enlarged(grow_x, grow_y))
    margin = picture.pixels(3)
    for box in modules.values():
        picture.painter(module_frame)(box.enlarged(margin, margin))
    frame.draw_over(picture)
    srams, pins = frame.legend_entries(picture)
    entries = [(picture.painter(layers[key]), f"{label} ({counts[key]})") for key, label, _ in SPARE_ROLES]
    entries.insert(0, (picture.painter(module_frame), f"Spare module ({len(modules)})"))
    bottom = picture.legend([entries[:5], entries[5:] + [(picture.painter(others), "Other cells")] + srams, pins])
    picture.save(path, bottom)
    print(f"Spares: {len(modules)} modules, " + ", ".join(f"{key} {counts[key]}" for key, _, _ in SPARE_ROLES))


def routing_picture(design, macros, widths, path, width):
    # The wires are drawn at three times the size and shrunk into the
    # picture, because every wire is at least a pixel wide and at the
    # picture's own size they would cover the die.
    wires = Picture(design, width)
    frame = Frame(design, macros)
    frame.draw_bodies(wires)
    dbu = design["dbu"]
    layers = {name: wires.layer(colour) for name, colour in WIRE_LAYERS}
    counts = collections.Counter()
    for net in design["nets"]:
        for layer, x1, y1, x2, y2 in wire_segments(net["routes"]):
            if layer not in layers:
                continue
            half = round(widths[layer] * dbu / 2)
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            wires.painter(layers[layer])(box)
            counts[layer] += 1

    if not counts:
        sys.exit("picture: no routed wires in the DEF")

    picture = Picture(design, width)
    frame.draw_bodies(picture, srams=False)
    frame.draw_over(picture)
    srams, pins = frame.legend_entries(picture)
    swatches = [(picture.painter(picture.layer(colour)), name) for name, colour in WIRE_LAYERS]
    bottom = picture.legend([swatches[:3], swatches[3:], srams, pins])
    with tempfile.TemporaryDirectory() as folder:
        wiring = os.path.join(folder, "wiring.png")
        die = wires.die
        wires.render(wiring, die, 3 * round(die.width() * wires.scale), 3 * round(die.height() * wires.scale))
        picture.save(path, bottom, (wiring, die))
    print("Wire segments: " + ", ".join(f"{name} {counts[name]}" for name, _ in WIRE_LAYERS))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placement")
    parser.add_argument("--routing")
    parser.add_argument("--spares", help="picture of the spare cells and revision ties")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--change", help="picture of the cells added to a start layout")
    parser.add_argument("--start", help="start layout's cells, one name first on each line, for --change")
    args = parser.parse_args()

    macros, widths = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in design["components"] if master not in macros})
    if missing:
        sys.exit(f"picture: no LEF for {', '.join(missing[:5])}")
    if not (args.placement or args.routing or args.change or args.spares):
        sys.exit("picture: no picture asked for")
    if args.placement:
        group = assign_groups(design, macros)
        placement_picture(design, macros, group, args.placement, args.width)
    if args.routing:
        routing_picture(design, macros, widths, args.routing, args.width)
    if args.change:
        if not args.start:
            sys.exit("picture: --change needs --start")
        with open(args.start) as handle:
            start = {line.split("\t")[0].replace("\\", "") for line in handle if line.strip()}
        change_picture(design, macros, start, args.change, args.width)
    if args.spares:
        spare_picture(design, macros, args.spares, args.width)


if __name__ == "__main__":
    main()
