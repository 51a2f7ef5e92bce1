# Read back a hand-off LEF or GDS

import re
import sys

import pya


def fail(text):
    print(f"readback: FAIL, {text}")
    sys.exit(1)


def size_of(box):
    return f"{box.width():.3f}x{box.height():.3f}"


layout = pya.Layout()
try:
    layout.read(view)
except RuntimeError as error:
    fail(str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design}")
top = layout.cell(design)

if kind == "lef":
    # The viewer stops short of a missing end without an error, so the text must close the library
    with open(view) as stream:
        text = stream.read()
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if lines[-2:] != [f"END {design}", "END LIBRARY"]:
        fail(f"{view} does not end with END {design} and END LIBRARY")

    declared = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    supplies = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!\s*END\b).*\n)*?\s*USE\s+(?:POWER|GROUND)\s*;", text, re.M))
    labels = set()
    obstructions = []
    outline = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        shapes = top.shapes(index)
        if name.endswith(".LABEL"):
            labels.update(shape.text_string for shape in shapes.each() if shape.is_text())
        elif name.endswith(".OBS") and shapes.size():
            obstructions.append(name[:-4])
        elif name == "OUTLINE" and shapes.size():
            outline = top.dbbox_per_layer(index)
    if outline is None:
        fail("no outline")
    if labels != declared:
        fail(f"{len(declared)} pins declared, {len(labels)} drawn ({sorted(declared ^ labels)[:5]} differ)")
    if not supplies:
        fail("no supply pin")
    if not obstructions:
        fail("no obstruction")
    print(f"readback: supply pins {' '.join(sorted(supplies))}")
    print(f"readback: obstructions on {' '.join(obstructions)}")
    print(f"readback: ports {len(declared - supplies)}")
    print(f"readback: size {size_of(outline)}")

else:
    # Count the instances under the top by cell
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for item in expect.split():
        name, wanted = item.split("=")
        if counts.get(name, 0) != int(wanted):
            fail(f"{counts.get(name, 0)} instances of {name}, expected {wanted}")
        print(f"readback: instances of {name}: {wanted}")
    for name in black_boxes.split():
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            fail(f"{name} is {'missing' if cell is None else 'not empty'}, expected a named black box")
        print(f"readback: {name} is an empty black box")
    print(f"readback: {layout.cells()} cells")
    print(f"readback: size {size_of(top.dbbox())}")

print("readback: done")
