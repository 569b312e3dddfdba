# LEF abstract against GDS

import os
import re
import sys


def finish(passed, design, message=""):
    if message:
        print(f"lef: {message}")
    print(f"LEF {'PASS' if passed else 'FAIL'} {design}")
    sys.exit(0 if passed else 1)


# Read the macro of a LEF abstract
# Only the outline and the pin ports are kept. A line that this reader does not know inside a pin fails
# the check, so that no pin shape is passed over.
def read_lef(path):
    macro = size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = layer = None
    obstruction = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if obstruction:
                obstruction = words != ["END"]
            elif pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif key in ("PORT", "END"):
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and len(words) == 5 and layer:
                    pins[pin].append((layer, tuple(float(value) for value in words[1:])))
                elif key not in ("DIRECTION", "USE", "SHAPE"):
                    raise ValueError(f"{path}:{number}: unparsed line in pin {pin}: {line.strip()}")
            elif key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro = words[1]
            elif key == "PIN" and macro:
                pin = words[1]
                pins.setdefault(pin, [])
            elif key == "OBS" and macro:
                obstruction = True
            elif key == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and macro:
                origin = (float(words[1]), float(words[2]))
    if macro is None or size is None:
        raise ValueError(f"{path} has no macro with a SIZE")
    return macro, origin, size, pins


# Read the platform's GDS layer numbers for each LEF layer and purpose
def read_layer_map(platform):
    path = f"{platform}/KLayout/asap7.lyt"
    with open(path) as file:
        text = file.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"no LEF/DEF layer map in {path}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise ValueError(f"empty layer map in {path}")
    return layers


def main():
    if len(sys.argv) != 3:
        finish(False, "-", "usage: lef_gds.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    design = os.path.basename(lef_path).split(".")[0]
    try:
        import pya
    except ImportError:
        finish(False, design, "the KLayout module is not installed")
    platform = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"
    for path in (lef_path, gds_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            finish(False, design, f"missing or empty {path}")
    try:
        layers = read_layer_map(platform)
        design, origin, size, pins = read_lef(lef_path)
    except (OSError, ValueError, IndexError) as error:
        finish(False, design, str(error))
    rects = sum(len(ports) for ports in pins.values())
    print(f"lef: {design} {size[0]} x {size[1]} um, {len(pins)} pins with {rects} rectangles in {lef_path}")
    if not rects:
        finish(False, design, "the LEF has no pin rectangles")

    # Read the GDS top cell
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    if top is None or top.parent_cells() != 0:
        finish(False, design, f"{gds_path} has no top cell {design}")
    dbu = layout.dbu
    print(f"lef: GDS {gds_path}, {layout.cells()} cells, database unit {dbu} um")

    def to_gds(values):
        return tuple(int(round(value / dbu)) for value in values)

    # Compare the outline
    failures = 0
    outline = to_gds((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
    print(f"lef: outline from SIZE and ORIGIN ({', '.join(f'{value * dbu:.3f}' for value in outline)} um)")
    boxes = {"bounding box": top.bbox()}
    for name in ("BOUNDARY", "DIEAREA"):
        if name in layers:
            index = layout.find_layer(*layers[name])
            if index is not None:
                for shape in top.shapes(index).each():
                    boxes[name] = shape.bbox()
    for name, box in boxes.items():
        found = (box.left, box.bottom, box.right, box.top)
        same = found == outline
        print(f"lef: outline against the GDS {name}: {'same' if same else 'differs'} "
              f"({', '.join(f'{value * dbu:.3f}' for value in found)} um)")
        failures += not same

    # Index the pin shapes and labels of the top cell on every layer of the map
    pin_boxes = set()
    labels = {}
    for key, numbers in layers.items():
        layer_name, _, purpose = key.partition(".")
        if purpose not in ("PIN", "LABEL"):
            continue
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if purpose == "PIN" and shape.is_box():
                box = shape.box
                pin_boxes.add((layer_name, box.left, box.bottom, box.right, box.top))
            elif purpose == "LABEL" and shape.is_text():
                text = shape.text
                labels.setdefault((layer_name, text.string), []).append((text.x, text.y))
    for layer_name in {layer for ports in pins.values() for layer, rect in ports}:
        if f"{layer_name}.PIN" not in layers or f"{layer_name}.LABEL" not in layers:
            finish(False, design, f"the layer map has no pin or label purpose for {layer_name}")
    print(f"lef: {len(pin_boxes)} pin shapes and {sum(map(len, labels.values()))} labels in the GDS top cell")

    # Match every pin rectangle with a pin shape and a label of its name
    matched = set()
    shown = 0
    for pin, ports in sorted(pins.items()):
        for layer_name, rect in ports:
            box = (layer_name, *to_gds(rect))
            shape = box in pin_boxes
            label = any(box[1] <= x <= box[3] and box[2] <= y <= box[4]
                        for x, y in labels.get((layer_name, pin), []))
            if shape and label:
                matched.add(box)
                continue
            failures += 1
            shown += 1
            if shown <= 10:
                missing = " and ".join(name for name, ok in (("pin shape", shape), ("label", label)) if not ok)
                print(f"lef: {pin} on {layer_name} at {' '.join(f'{value:.3f}' for value in rect)}: "
                      f"no GDS {missing}")
    print(f"lef: {len(matched)} of {rects} pin rectangles have their pin shape and label in the GDS")

    # Find GDS pin shapes and labels that no LEF pin has
    extra_shapes = len(pin_boxes - matched)
    strays = sorted({name for layer_name, name in labels} - set(pins))
    if extra_shapes or strays:
        failures += extra_shapes + len(strays)
        print(f"lef: {extra_shapes} GDS pin shapes match no LEF rectangle, {len(strays)} GDS labels name no LEF pin "
              f"{' '.join(strays[:10])}")

    if failures:
        finish(False, design, f"{failures} differences")
    finish(True, design)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        finish(False, "-", f"{type(error).__name__}: {error}")
