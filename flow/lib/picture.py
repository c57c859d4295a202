# Picture of a routed level

import re
import statistics

import pya


# Raise rather than exit, because KLayout ends with 0 after sys.exit
def fail(message):
    raise RuntimeError(f"picture: {message}")


# Take the settings from klayout's -rd options
gds_path = globals()["gds"]
def_path = globals()["def"]
out_path = globals()["out"]
lef_paths = globals()["lefs"].split()
image_width = int(globals().get("width", "800"))
marked_prefix = globals().get("marked", "")
marked_title = globals().get("marked_title", marked_prefix)
marked_link = float(globals().get("marked_link", "0"))
roles = dict(entry.split("=", 1) for entry in globals().get("roles", "").split(";") if entry)

# Read every macro's size and class from the LEFs
sizes = {}
blocks = set()
for path in lef_paths:
    with open(path) as file:
        text = file.read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS BLOCK", body):
            blocks.add(name)
print(f"picture: {len(sizes)} macros in {len(lef_paths)} LEF files, {len(blocks)} of them blocks")


def unescape(name):
    return name.replace("\\", "")


# Read the die, the blocks, the marked cells, the pins and the supply nets from the DEF
die = None
units = 1000
macros = []
marked = []
pins = []
supplies = set()
section = None
statement = []
with open(def_path) as file:
    for line in file:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = pya.DBox(*numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            continue
        if line.startswith("END "):
            section = None
            statement = []
            continue

        # Collect a whole statement first, since one can run over many lines
        statement.append(line)
        if ";" not in line:
            continue
        item = "".join(statement)
        statement = []

        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = unescape(name)
            if master not in blocks and not (marked_prefix and name.startswith(marked_prefix + ".")):
                continue
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            if master in blocks:
                macros.append((name, master, box))
            else:
                marked.append(box)
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            if match:
                pins.append((unescape(item.split()[1]), int(match.group(1)) / units, int(match.group(2)) / units))
        elif section == "SPECIALNETS":
            match = re.match(r"\s*- (\S+)", item)
            if match and re.search(r"\+ USE (POWER|GROUND)", item):
                supplies.add(unescape(match.group(1)))
if die is None:
    fail(f"{def_path} has no DIEAREA")
if marked_prefix and not marked:
    fail(f"no cell of {marked_prefix} in {def_path}")
print(f"picture: die {die.width():.1f} x {die.height():.1f} um, {len(macros)} blocks, {len(marked)} cells of {marked_prefix or 'nothing marked'}, {len(pins)} pins, supplies {' '.join(sorted(supplies))}")

# Group the marked cells that lie within the link distance of one another, and box the largest group, or all cells without a link distance
owner = list(range(len(marked)))


def root(index):
    while owner[index] != index:
        owner[index] = owner[owner[index]]
        index = owner[index]
    return index


if marked_link:
    for first in range(len(marked)):
        for second in range(first):
            a, b = marked[first], marked[second]
            gap = max(a.left - b.right, b.left - a.right, a.bottom - b.top, b.bottom - a.top)
            if gap <= marked_link:
                owner[root(first)] = root(second)
else:
    owner = [0] * len(marked)
members = {}
for index in range(len(marked)):
    members.setdefault(root(index), []).append(index)
boxed = max(members.values(), key=len) if marked else []
bounds = pya.DBox()
for index in boxed:
    bounds += marked[index]
if marked:
    print(f"picture: {len(boxed)} of {len(marked)} cells of {marked_prefix} boxed, ({bounds.left:.1f}, {bounds.bottom:.1f}) to ({bounds.right:.1f}, {bounds.top:.1f}) um")

# Read the GDS in editable mode, since erasing shapes one by one is slow otherwise
layout = pya.Layout(True)
layout.read(gds_path)
metals = [19, 20, 30, 40, 50, 60, 70, 80, 90]
metal_layers = [layout.find_layer(number, 0) for number in metals if layout.find_layer(number, 0) is not None]
grid_layer = layout.layer(1000, 0)

# Move the supply nets' shapes to a layer of their own, by the net name that the DEF reader left on each, and empty the vias
moved = 0
for cell in layout.each_cell():
    if cell.name.upper().startswith("VIA"):
        cell.clear()
        continue
    for layer in metal_layers:
        shapes = cell.shapes(layer)
        supply_shapes = [shape for shape in shapes.each() if shape.has_prop_id() and shape.property(1) in supplies]
        for shape in supply_shapes:
            cell.shapes(grid_layer).insert(shape)
            shapes.erase(shape)
        moved += len(supply_shapes)
if supplies and not moved:
    fail("no shape carries a supply net's name, so the grid cannot be told from the signals")
print(f"picture: {moved} supply shapes moved off the signal layers")

# Set up a view with the grid faint under the signal metals in light greys
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 99
view.clear_layers()
grid_colour = 0xf2f2f2
styles = [("1000/0", grid_colour)] + [(f"{number}/0", 0xdadada - 0x060606 * index) for index, number in enumerate(metals)]
for source, shade in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = shade
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Choose the fonts and the colours of the marks
def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


title_font, label_font, small_font = font(14, True), font(11), font(9)
block_colours = ["#1f5fbf", "#8e24aa", "#ef7d00", "#00897b", "#6d4c41"]
marked_colour = "#2e9d3a"
pin_colours = ["#c62828", "#00838f", "#6d4c41", "#ad1457", "#827717"]


def text_size(face, text):
    metrics = pya.QFontMetrics(face)
    return metrics.horizontalAdvance(text), metrics.height()


def colour(name, alpha=255):
    result = pya.QColor(name)
    result.setAlpha(alpha)
    return result


def pen(shade, width=1.0, alpha=255, dashed=False):
    result = pya.QPen(pya.QBrush(colour(shade, alpha)), width)
    if dashed:
        result.setStyle(pya.Qt.DashLine)
    return result


# Group the pins by the name up to the first underscore, and each group by the nearest die edge
def side_of(x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


groups = {}
for name, x, y in pins:
    prefix = name.split("_")[0]
    side = side_of(x, y)
    along = y if side in ("west", "east") else x
    groups.setdefault((side, prefix), []).append((name, along))

# Give each group on a side its colour, and overlapping groups lanes of their own
tick_length, lane_pitch = 6, 8
sides = {side: [] for side in ("west", "east", "south", "north")}
for (side, prefix), members in groups.items():
    positions = sorted(along for name, along in members)
    label = members[0][0] if len(members) == 1 else f"{prefix}_*"
    sides[side].append({"label": label, "positions": positions, "median": statistics.median(positions)})
for side, entries in sides.items():
    entries.sort(key=lambda entry: entry["median"])
    lane_ends = []
    for index, entry in enumerate(entries):
        entry["colour"] = pin_colours[index % len(pin_colours)]
        low, high = entry["positions"][0], entry["positions"][-1]
        lane = next((lane for lane, end in enumerate(lane_ends) if end < low), len(lane_ends))
        if lane == len(lane_ends):
            lane_ends.append(high)
        lane_ends[lane] = high
        entry["lane"] = lane
    for entry in entries:
        entry["size"] = text_size(label_font, entry["label"])
lanes = {side: 1 + max([entry["lane"] for entry in entries], default=-1) for side, entries in sides.items()}
print("picture: pins " + ", ".join(f"{side} {' '.join(entry['label'] for entry in entries)}" for side, entries in sides.items() if entries))


# Reserve margins for the ticks and labels around the die, and a legend row underneath
def band(side):
    if not sides[side]:
        return 8
    labels = max(entry["size"][0] if side in ("west", "east") else entry["size"][1] for entry in sides[side])
    return 6 + lanes[side] * lane_pitch + 6 + labels + 6


left_margin, right_margin, top_margin = band("west"), band("east"), band("north")
scale = (image_width - left_margin - right_margin) / die.width()
die_width = round(die.width() * scale)
die_height = round(die.height() * scale)
legend_top = top_margin + die_height + band("south") + 4


def point(x, y):
    return pya.QPointF(left_margin + (x - die.left) * scale, top_margin + (die.top - y) * scale)


def rectangle(box):
    return pya.QRectF(point(box.left, box.top), point(box.right, box.bottom))


# Lay out the legend first, since it sets the height of the picture
masters = []
for name, master, box in macros:
    if master not in masters:
        masters.append(master)
masters.sort(key=lambda master: -sizes[master][0] * sizes[master][1])
colours = {master: block_colours[index % len(block_colours)] for index, master in enumerate(masters)}
entries = []
for master in masters:
    count = sum(1 for name, other, box in macros if other == master)
    role = roles.get(master, "block")
    entries.append(("block", colours[master], f"{role} {master} ({count})"))
if marked:
    count = f"{len(marked)} cells" if len(boxed) == len(marked) else f"{len(boxed)} cells boxed, {len(marked) - len(boxed)} apart"
    entries.append(("marked", marked_colour, f"{marked_title} {marked_prefix} ({count})"))
if moved:
    entries.append(("grid", "#%06x" % grid_colour, "power grid"))
swatch, row_height, legend_rows = 12, 18, [[]]
x = left_margin
for entry in entries:
    width = swatch + 6 + text_size(label_font, entry[2])[0] + 18
    if x + width > image_width - 8 and legend_rows[-1]:
        legend_rows.append([])
        x = left_margin
    legend_rows[-1].append((x, entry))
    x += width
image_height = legend_top + len(legend_rows) * row_height + 6

# Render the layout into its place on the canvas
layout_image = view.get_image_with_options(die_width, die_height, 1, 2, 0, die, False)
canvas = pya.QImage(image_width, image_height, pya.QImage.Format_ARGB32)
canvas.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(canvas)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(left_margin, top_margin, layout_image)
painter.setPen(pen("#606060"))
painter.setBrush(pya.QBrush())
painter.drawRect(rectangle(die))
print(f"picture: die drawn {die_width} x {die_height} pixels at {scale:.2f} pixels per um")


def draw_label(text, centre, face, ink, rotated=False, backing=True):
    width, height = text_size(face, text)
    painter.save()
    painter.translate(centre)
    if rotated:
        painter.rotate(-90)
    box = pya.QRectF(-width / 2 - 2, -height / 2, width + 4, height)
    if backing:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(colour("#ffffff", 200)))
        painter.drawRoundedRect(box, 2, 2)
    painter.setFont(face)
    painter.setPen(pen(ink))
    painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()


# Fill and frame each block, lighter where it is large enough to show the layout beneath, and name it by its instance or its generate indices
for name, master, box in macros:
    shade = colours[master]
    painter.setPen(pen(shade, 1.5))
    painter.setBrush(pya.QBrush(colour(shade, 60 if box.width() * scale > 60 else 150)))
    painter.drawRect(rectangle(box))
    indices = re.findall(r"\[(\d+)\]", name)
    text = ".".join(indices) if indices else name
    area = rectangle(box)
    for face in (title_font, label_font, small_font):
        width, height = text_size(face, text)
        if width + 4 <= area.width and height <= area.height:
            draw_label(text, area.center(), face, shade if face is title_font else "#000000", backing=face is title_font)
            break
        if width + 4 <= area.height and height <= area.width + 2:
            draw_label(text, area.center(), face, "#ffffff", rotated=True, backing=False)
            break

# Dot every marked cell, ringing those outside the box, and draw the box
if marked:
    inside = set(boxed)
    painter.setBrush(pya.QBrush(colour(marked_colour)))
    for index, box in enumerate(marked):
        if index in inside:
            painter.setPen(pya.QPen(pya.Qt.NoPen))
            painter.drawEllipse(rectangle(box).center(), 1.2, 1.2)
        else:
            painter.setPen(pen("#ffffff"))
            painter.drawEllipse(rectangle(box).center(), 2.5, 2.5)
    outline = rectangle(bounds).adjusted(-2, -2, 2, 2)
    painter.setPen(pen(marked_colour, 1.5, dashed=True))
    painter.setBrush(pya.QBrush(colour(marked_colour, 40)))
    painter.drawRect(outline)
    width, height = text_size(label_font, marked_prefix)
    draw_label(marked_prefix, pya.QPointF(outline.center().x, outline.bottom + height / 2 + 2), label_font, marked_colour)


# Spread labels along a side, each as near to its pin group as the others allow
def spread(wanted, extents, low, high, gap):
    clusters = []
    for index in sorted(range(len(wanted)), key=wanted.__getitem__):
        clusters.append([[index], 0.0])
        while True:
            members = clusters[-1][0]
            offset, starts = 0.0, []
            for member in members:
                starts.append(wanted[member] - offset - extents[member] / 2)
                offset += extents[member] + gap
            start = min(max(statistics.mean(starts), low), high - offset + gap)
            clusters[-1][1] = start
            if len(clusters) < 2:
                break
            previous, previous_start = clusters[-2]
            if previous_start + sum(extents[member] + gap for member in previous) <= start:
                break
            clusters[-2:] = [[previous + members, previous_start]]
    positions = [0.0] * len(wanted)
    for members, start in clusters:
        for member in members:
            positions[member] = start + extents[member] / 2
            start += extents[member] + gap
    return positions


# Draw each pin as a tick outside its edge, in its group's colour and lane, and label the group beyond the lanes
die_area = rectangle(die)
for side, entries in sides.items():
    if not entries:
        continue
    vertical = side in ("west", "east")
    outward = -1 if side in ("west", "north") else 1
    edge = {"west": die_area.left, "east": die_area.right, "north": die_area.top, "south": die_area.bottom}[side]
    for entry in entries:
        painter.setPen(pen(entry["colour"], 1))
        inner = edge + outward * (3 + entry["lane"] * lane_pitch)
        outer = inner + outward * tick_length
        for along in entry["positions"]:
            if vertical:
                across = point(die.left, along).y
                painter.drawLine(pya.QPointF(inner, across), pya.QPointF(outer, across))
            else:
                across = point(along, die.bottom).x
                painter.drawLine(pya.QPointF(across, inner), pya.QPointF(across, outer))

    # Place the labels in a row beyond the outer lane and lead a line back where one had to move
    row = edge + outward * (3 + lanes[side] * lane_pitch + 6)
    if vertical:
        wanted = [point(die.left, entry["median"]).y for entry in entries]
        extents = [entry["size"][1] for entry in entries]
        placed = spread(wanted, extents, die_area.top, die_area.bottom, 2)
    else:
        wanted = [point(entry["median"], die.bottom).x for entry in entries]
        extents = [entry["size"][0] for entry in entries]
        placed = spread(wanted, extents, 4, image_width - 4, 6)
    for entry, goal, position in zip(entries, wanted, placed):
        width, height = entry["size"]
        lane_edge = edge + outward * (3 + entry["lane"] * lane_pitch + tick_length)
        if vertical:
            centre = pya.QPointF(row + outward * width / 2, position)
            anchor = pya.QPointF(row, position)
            target = pya.QPointF(lane_edge, goal)
        else:
            centre = pya.QPointF(position, row + outward * height / 2)
            anchor = pya.QPointF(position, row)
            target = pya.QPointF(goal, lane_edge)
        if abs(position - goal) > 3:
            painter.setPen(pen(entry["colour"], 0.8, 160))
            painter.drawLine(anchor, target)
        draw_label(entry["label"], centre, label_font, entry["colour"], backing=False)

# Draw the legend
for row_index, row in enumerate(legend_rows):
    top = legend_top + row_index * row_height
    for x, (kind, shade, text) in row:
        box = pya.QRectF(x, top + 2, swatch, swatch)
        if kind == "block":
            painter.setPen(pen(shade, 1.5))
            painter.setBrush(pya.QBrush(colour(shade, 110)))
        elif kind == "marked":
            painter.setPen(pen(shade, 1.5, dashed=True))
            painter.setBrush(pya.QBrush(colour(shade, 40)))
        else:
            painter.setPen(pen("#c8c8c8", 1))
            painter.setBrush(pya.QBrush(colour(shade)))
        painter.drawRect(box)
        painter.setFont(label_font)
        painter.setPen(pen("#202020"))
        painter.drawText(pya.QRectF(x + swatch + 6, top, 400, row_height - 2), (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i(), text)

painter.end()
canvas.setText("Comment", f"Generated by flow/lib/picture.py from {gds_path} and {def_path}")
if not canvas.save(out_path):
    fail(f"cannot write {out_path}")
print(f"picture: wrote {out_path}, {image_width} x {image_height} pixels")
