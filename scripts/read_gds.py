import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
arguments = parser.parse_args()

failures = 0


def check(condition, message):
    global failures
    if condition:
        print(f"pass  {message}")
    else:
        print(f"FAIL  {message}")
        failures += 1


def first(names):
    return sorted(names)[:5]


# abstract: macro name, size and the rectangles of each pin
macro = None
size = None
pins = {}
pin = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "RECT" and pin is not None:
            if words[1] == "MASK":
                words = words[2:]
            pins[pin].append(db.DBox(*[float(word) for word in words[1:5]]))
if macro is None or size is None:
    print(f"FAIL  no macro with a size in {arguments.lef}")
    sys.exit(1)

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [macro], f"GDS top cells {tops}, LEF macro {macro}")
if macro not in tops:
    sys.exit(1)
top = layout.cell(macro)

box = top.dbbox()
check(abs(box.left) < 0.001 and abs(box.bottom) < 0.001
      and abs(box.width() - size[0]) < 0.001 and abs(box.height() - size[1]) < 0.001,
      f"GDS extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"LEF size {size[0]:.3f} x {size[1]:.3f} um")

# labels of the top cell itself, not those inside the cells it places
labels = {}
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append(db.DPoint(text.x, text.y))

missing = set(pins) - set(labels)
extra = set(labels) - set(pins)
check(not missing and not extra,
      f"{len(labels)} GDS pin labels against {len(pins)} LEF pins, "
      f"unlabelled {first(missing)}, unknown {first(extra)}")

# every label on a shape of its own pin in the abstract
astray = []
for name, points in labels.items():
    if name not in pins:
        continue
    for point in points:
        if not any(rectangle.enlarged(0.001, 0.001).contains(point) for rectangle in pins[name]):
            astray.append(f"{name} ({point.x:.3f}, {point.y:.3f})")
check(not astray, f"GDS labels on their LEF pin shapes, off them {astray[:5]}")

if failures:
    print(f"read_gds: {failures} failed")
    sys.exit(1)
print("read_gds: all passed")
