# ---------------------------------------------------------------
# gds_macro_pins.py  SRAM cells of a GDS get their LEF supply pins
# ---------------------------------------------------------------
# The platform's SRAMs have no layout, so the DEF to GDS step leaves
# their cells empty. The power grid's V4 vias land on the SRAMs' M4
# supply bars, and without the bars each via's M4 enclosure stands alone
# and breaks the M4 width rule (M4.W.3). This script draws the supply
# pins of each SRAM's LEF (USE POWER and GROUND) into the SRAM's empty
# cell, so that a deck that reads the GDS, at this level or nested in the
# top's GDS, sees those bars. Signal pins are left out: each is a 24 nm
# square that, drawn as metal, breaks the M4 width and spacing rules
# (M4.W.5, M4.S.2). The LEF's OBS shapes are left out too: each covers
# the whole macro on M1 to M4 and would join every pin.
#
# Usage: $PYTHON_EXE flow/gds_macro_pins.py GDS LYT LEF...   (rewrites GDS)
# LYT is the KLayout technology file whose LEF/DEF layer map names the
# GDS layer of each routing layer.
import re
import sys

import klayout.db as db


def layer_map(lyt_file):
    """Routing layer name to (GDS layer, datatype), from the LEF/DEF map."""
    text = open(lyt_file).read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        sys.exit(f"{lyt_file}: no LEF/DEF layer map")
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", lefdef.group(1)):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        sys.exit(f"{lyt_file}: the LEF/DEF layer map holds no layer")
    return mapping


def lef_pins(lef_file):
    """Macro name, its database units and the supply pin rectangles."""
    macro, units, rects = None, 1000, []
    pin, in_port, layer, use = None, False, None, None
    in_definitions = False
    for number, raw in enumerate(open(lef_file), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS":
            in_definitions = True
        elif in_definitions:
            in_definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif key == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "MACRO":
            if macro is not None:
                sys.exit(f"{lef_file}:{number}: more than one MACRO")
            macro = words[1]
        elif key == "PIN":
            pin, in_port, use = words[1], False, None
        elif key == "USE" and pin is not None and not in_port:
            use = words[1]
        elif key == "PORT" and pin is not None:
            in_port, layer = True, None
        elif key == "END" and in_port and len(words) == 1:
            in_port = False
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "RECT":
            if layer is None:
                sys.exit(f"{lef_file}:{number}: RECT before LAYER")
            if use is None:
                sys.exit(f"{lef_file}:{number}: pin {pin} has no USE before its PORT")
            if use in ("POWER", "GROUND"):
                values = [float(word) for word in words[1:5]]
                rects.append((pin, layer, values))
        elif in_port and key in ("POLYGON", "PATH", "VIA"):
            sys.exit(f"{lef_file}:{number}: {key} in a pin port is not handled")
    if macro is None or not rects:
        sys.exit(f"{lef_file}: no MACRO with supply pin rectangles")
    return macro, units, rects


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds_macro_pins.py GDS LYT LEF...")
    gds_file, lyt_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    mapping = layer_map(lyt_file)
    layout = db.Layout()
    layout.read(gds_file)
    dbu = layout.dbu
    for lef_file in lefs:
        macro, _, rects = lef_pins(lef_file)
        cell = layout.cell(macro)
        if cell is None:
            print(f"{gds_file}: no cell {macro}, nothing drawn for it")
            continue
        if not cell.is_empty():
            sys.exit(f"{gds_file}: cell {macro} is not empty; its layout would be doubled")
        count = 0
        for pin, layer, (x1, y1, x2, y2) in rects:
            if layer not in mapping:
                sys.exit(f"{lef_file}: pin {pin} on layer {layer}, which the layer map lacks")
            index = layout.layer(*mapping[layer])
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            cell.shapes(index).insert(box)
            count += 1
        print(f"{gds_file}: {macro}: {count} supply pin shapes drawn")
    layout.write(gds_file)


if __name__ == "__main__":
    main()
