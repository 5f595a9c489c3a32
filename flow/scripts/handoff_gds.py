# Layout of the block against its abstract

import re
import sys

import pya

# KLayout passes gds, lef and macro_lefs with -rd
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL = 5
failures = []


def fail(message):
    print(f"handoff: FAIL {message}")
    failures.append(message)


def read_lef(path):
    text = open(path).read()
    macros = {}
    for name, body in re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1\s*\n", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
        pins = {}
        for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\s*(?=\n)", body, re.S):
            rects = []
            layer = None
            for line in pin_body.split("\n"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *map(float, words[1:5])))
            pins[pin] = rects
        macros[name] = (tuple(map(float, size.groups())), pins)
    return macros


# read both views
block_lef = read_lef(lef)
if "rxdfe" not in block_lef:
    fail(f"{lef} has no macro rxdfe")
    sys.exit(1)
(width, height), pins = block_lef["rxdfe"]
layout = pya.Layout()
layout.read(gds)
print(f"handoff: read {gds}, {layout.cells()} cells")

# Check the top cell and its size against the abstract.
tops = layout.top_cells()
if [cell.name for cell in tops] != ["rxdfe"]:
    fail(f"top cells {[cell.name for cell in tops]}, expected rxdfe alone")
    sys.exit(1)
top = tops[0]
box = top.dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"layout spans {box}, the abstract is {width} x {height} um")
else:
    print(f"handoff: layout spans {box.right} x {box.top} um, as the abstract")

# Every cell must carry its layout, the SRAMs at their own size.
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
if empty:
    fail(f"{len(empty)} cells without shapes, first {empty[0]}")
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for path in macro_lefs.split():
    for name, ((macro_width, macro_height), _) in read_lef(path).items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"no layout of {name}")
            continue
        macro_box = cell.dbbox()
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        if abs(macro_box.width() - macro_width) > 1e-3 or abs(macro_box.height() - macro_height) > 1e-3:
            fail(f"{name} spans {macro_box.width()} x {macro_box.height()} um, its LEF {macro_width} x {macro_height}")
        print(f"handoff: {name} placed {placed.get(name, 0)} times, {shapes} shapes and "
              f"{len(list(cell.each_child_cell()))} child cells")
        if not placed.get(name):
            fail(f"{name} is not placed")

# Each pin of the abstract must have its label on the same metal inside its shape.
labels = {}
for metal, number in METALS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((metal, text.x, text.y))
missing = []
for pin, rects in pins.items():
    found = any(metal == layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                for metal, x, y in labels.get(pin, [])
                for layer, x0, y0, x1, y1 in rects)
    if not found:
        missing.append(pin)
extra = sorted(set(labels) - set(pins))
if missing:
    fail(f"{len(missing)} pins of the abstract have no label in their shape, first {missing[0]}")
if extra:
    fail(f"{len(extra)} labels are not pins of the abstract, first {extra[0]}")
print(f"handoff: {len(pins) - len(missing)} of {len(pins)} pins labelled in their shapes")

if failures:
    print(f"handoff: layout check failed, {len(failures)} problems")
    sys.exit(1)
print("handoff: layout check passed")
