#!/usr/bin/env python3
"""Check the hand-off LEF abstract of greenstone_pf against its GDS.

usage: check_abstract.py LEF GDS KLAYOUT_TECH
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

OUTLINE_LAYER = "DIEAREA"
SUPPLY_USES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


# Layer map
# The kit's KLayout technology carries the map that the flow's DEF to GDS
# merge writes with: NAME for drawn metal, NAME.PIN and NAME.LABEL beside it.
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    maps = root.findall("./reader-options/lefdef/layer-map")
    if len(maps) != 1 or not maps[0].text:
        raise CheckError(f"{path} has {len(maps)} LEF/DEF layer maps, not one")
    text = maps[0].text.strip()
    match = re.fullmatch(r"layer_map\((.*)\)", text)
    if not match:
        raise CheckError(f"{path}: cannot read the layer map '{text[:60]}'")
    layers = {}
    for entry in match.group(1).split(";"):
        fields = re.fullmatch(r"'\s*(\S+)\s*:\s*(\d+)/(\d+)\s*'", entry.strip())
        if not fields:
            raise CheckError(f"{path}: cannot read the layer map entry {entry}")
        layers[fields.group(1)] = (int(fields.group(2)), int(fields.group(3)))
    if OUTLINE_LAYER not in layers:
        raise CheckError(f"{path}: the layer map has no {OUTLINE_LAYER}")
    return layers


# LEF
# Only what an abstract of one block holds is read. Any other statement
# stops the check rather than being skipped.
def read_lef(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    value = r"(-?\d+(?:\.\d+)?)"
    patterns = {
        "VERSION": r"VERSION \S+ ;",
        "BUSBITCHARS": r'BUSBITCHARS "\S+" ;',
        "DIVIDERCHAR": r'DIVIDERCHAR "\S" ;',
        "UNITS": r"UNITS",
        "DATABASE": r"DATABASE MICRONS (\d+) ;",
        "MACRO": r"MACRO (\S+)",
        "CLASS": r"CLASS [A-Z ]+ ;",
        "FOREIGN": rf"FOREIGN (\S+)(?: {value} {value})? ;",
        "ORIGIN": rf"ORIGIN {value} {value} ;",
        "SIZE": rf"SIZE {value} BY {value} ;",
        "SYMMETRY": r"SYMMETRY [XYR90 ]+ ;",
        "PIN": r"PIN (\S+)",
        "DIRECTION": r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;",
        "USE": r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;",
        "SHAPE": r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;",
        "PORT": r"PORT",
        "LAYER": r"LAYER (\S+) ;",
        "RECT": rf"RECT {value} {value} {value} {value} ;",
        "OBS": r"OBS",
        "END": r"END(?: (\S+))?",
    }
    allowed = {
        "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "END"},
        "units": {"DATABASE", "END"},
        "macro": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "PIN", "OBS", "END"},
        "pin": {"DIRECTION", "USE", "SHAPE", "PORT", "END"},
        "port": {"LAYER", "RECT", "END"},
        "obs": {"LAYER", "RECT", "END"},
        "done": set(),
    }
    lef = {"macro": None, "foreign": None, "origin": None, "size": None, "pins": {}, "units": None}
    state = "top"
    pin = layer = None
    for number, raw in enumerate(lines, start=1):
        line = re.sub(r"#.*", "", raw).strip()
        line = re.sub(r"\s+", " ", line)
        if not line:
            continue
        for keyword in allowed[state]:
            match = re.fullmatch(patterns[keyword], line)
            if match:
                break
        else:
            raise CheckError(f"{path} line {number}: cannot read '{raw.strip()}'")
        fields = match.groups()
        where = f"{path} line {number}"
        if keyword == "UNITS":
            state = "units"
        elif keyword == "DATABASE":
            lef["units"] = int(fields[0])
        elif keyword == "MACRO":
            if lef["macro"]:
                raise CheckError(f"{where}: a second MACRO {fields[0]}")
            lef["macro"] = fields[0]
            state = "macro"
        elif keyword == "FOREIGN":
            lef["foreign"] = (fields[0], float(fields[1] or 0), float(fields[2] or 0))
        elif keyword == "ORIGIN":
            lef["origin"] = (float(fields[0]), float(fields[1]))
        elif keyword == "SIZE":
            lef["size"] = (float(fields[0]), float(fields[1]))
        elif keyword == "PIN":
            pin = fields[0]
            if pin in lef["pins"]:
                raise CheckError(f"{where}: pin {pin} appears twice")
            lef["pins"][pin] = {"use": "SIGNAL", "rects": []}
            state = "pin"
        elif keyword == "USE":
            lef["pins"][pin]["use"] = fields[0]
        elif keyword == "PORT":
            state, layer = "port", None
        elif keyword == "OBS":
            state, layer = "obs", None
        elif keyword == "LAYER":
            layer = fields[0]
        elif keyword == "RECT":
            if layer is None:
                raise CheckError(f"{where}: RECT before any LAYER")
            if state == "port":
                x0, y0, x1, y1 = (float(field) for field in fields)
                lef["pins"][pin]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "END":
            name = fields[0]
            if state == "units" and name == "UNITS":
                state = "top"
            elif state in ("port", "obs") and name is None:
                state = "pin" if state == "port" else "macro"
            elif state == "pin" and name == pin:
                state = "macro"
            elif state == "macro" and name == lef["macro"]:
                state = "top"
            elif state == "top" and name == "LIBRARY":
                state = "done"
            else:
                raise CheckError(f"{where}: '{raw.strip()}' closes nothing open")
    if state not in ("top", "done") or not lef["macro"] or not lef["size"]:
        raise CheckError(f"{path}: no complete MACRO with a SIZE")
    for name, pin in lef["pins"].items():
        if not pin["rects"]:
            raise CheckError(f"{path}: pin {name} has no RECT")
    return lef


class Checker:
    def __init__(self, lef, layout, layer_map):
        self.lef = lef
        self.layout = layout
        self.layer_map = layer_map
        self.dbu = layout.dbu
        self.mismatches = []
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"the GDS has {len(tops)} top cells, not one")
        self.top = tops[0]
        foreign_name, foreign_x, foreign_y = lef["foreign"] or (lef["macro"], 0.0, 0.0)
        self.foreign = (foreign_x, foreign_y)
        if foreign_name != self.top.name or lef["macro"] != self.top.name:
            self.mismatch(f"the LEF MACRO {lef['macro']} (FOREIGN {foreign_name}) is not the GDS top cell {self.top.name}")

    def mismatch(self, message):
        self.mismatches.append(message)
        print(f"MISMATCH: {message}")

    # LEF microns to GDS database units, after the FOREIGN offset
    def units(self, value, axis):
        scaled = (value - self.foreign[axis]) / self.dbu
        if abs(scaled - round(scaled)) > 1e-6:
            raise CheckError(f"LEF coordinate {value} is off the GDS grid of {self.dbu} um")
        return round(scaled)

    def box(self, x0, y0, x1, y1):
        return db.Box(self.units(x0, 0), self.units(y0, 1), self.units(x1, 0), self.units(y1, 1))

    def microns(self, box):
        return f"({box.left * self.dbu:g}, {box.bottom * self.dbu:g}; {box.right * self.dbu:g}, {box.top * self.dbu:g})"

    def layer(self, name):
        if name not in self.layer_map:
            raise CheckError(f"the layer map has no {name}")
        number, datatype = self.layer_map[name]
        return self.layout.layer(number, datatype), f"{number}/{datatype}"

    # Block pins and labels are the top cell's own shapes. The cells keep
    # theirs in their own structures, and those are no pins of the block.
    def top_region(self, name):
        index, _ = self.layer(name)
        return db.Region(self.top.shapes(index))

    def top_labels(self, name):
        index, _ = self.layer(name)
        labels = []
        for shape in self.top.shapes(index).each():
            if not shape.is_text():
                raise CheckError(f"{name} holds a shape that is not a label: {shape}")
            labels.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
        return labels

    def outline(self):
        origin = self.lef["origin"] or (0.0, 0.0)
        width, height = self.lef["size"]
        expected = self.box(-origin[0], -origin[1], width - origin[0], height - origin[1])
        index, number = self.layer(OUTLINE_LAYER)
        boxes = [shape.bbox() for shape in self.top.shapes(index).each()]
        origin_text = f"ORIGIN {origin[0]:g} {origin[1]:g}" if self.lef["origin"] else "no ORIGIN (0 0)"
        print(f"outline: LEF SIZE {width:g} BY {height:g}, {origin_text}, FOREIGN {self.top.name} "
              f"{self.foreign[0]:g} {self.foreign[1]:g}")
        if len(boxes) != 1 or boxes[0] != expected:
            self.mismatch(f"the GDS outline ({OUTLINE_LAYER} {number}) is "
                          f"{', '.join(self.microns(box) for box in boxes) or 'missing'}, the LEF {self.microns(expected)}")
        else:
            print(f"outline: GDS {OUTLINE_LAYER} {number} box {self.microns(boxes[0])} agrees")
        extent = self.top.bbox()
        if not expected.contains(extent.p1) or not expected.contains(extent.p2):
            self.mismatch(f"the GDS top cell extends to {self.microns(extent)}, beyond the LEF outline")
        else:
            print(f"outline: GDS top cell extent {self.microns(extent)} lies within it")

    def pins(self):
        counts = {}
        checked_layers = {}
        for name, pin in sorted(self.lef["pins"].items()):
            supply = pin["use"] in SUPPLY_USES
            by_layer = {}
            for layer, *rect in pin["rects"]:
                by_layer.setdefault(layer, []).append(self.box(*rect))
            labelled = False
            for layer, boxes in sorted(by_layer.items()):
                pin_region = self.pin_region(layer)
                labels = [point for text, point in self.labels(layer) if text == name]

                # Supply straps can reach the abstract without pin shapes in
                # the GDS. There only the drawn metal is compared.
                if supply and pin_region.is_empty() and not labels:
                    drawn = self.top_region_recursive(layer)
                    uncovered = [box for box in boxes if not (db.Region(box) - drawn).is_empty()]
                    for box in uncovered:
                        self.mismatch(f"{name} on {layer}: {self.microns(box)} is not drawn in the GDS")
                    print(f"supply: {name} on {layer}, {len(boxes)} rectangles drawn in the GDS; the GDS has no "
                          f"{layer} pin shape or label, so the net is not checked there")
                    continue

                inside = [point for point in labels if any(box.contains(point) for box in boxes)]
                if not inside:
                    where = ", ".join(f"({point.x * self.dbu:g}, {point.y * self.dbu:g})" for point in labels)
                    self.mismatch(f"{name} on {layer}: no label {name} on {self.layer(layer + '.LABEL')[1]} inside "
                                  f"its LEF rectangles {', '.join(self.microns(box) for box in boxes)}"
                                  + (f", labels at {where}" if where else ""))
                else:
                    labelled = True
                for box in boxes:
                    if not (db.Region(box) - pin_region).is_empty():
                        self.mismatch(f"{name} on {layer}: LEF rectangle {self.microns(box)} is not covered by "
                                      f"pin shapes on {self.layer(layer + '.PIN')[1]}")
                kind = "supply" if supply else "signal"
                counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
                checked_layers.setdefault(layer, []).extend(boxes)
                if supply:
                    print(f"supply: {name} on {layer}, {len(boxes)} rectangles, label and pin shapes checked")
            if supply and not labelled:
                self.mismatch(f"{name}: no layer of the supply pin has its label in the GDS")
        for (layer, kind), count in sorted(counts.items()):
            print(f"pins: {layer} {count} {kind} pins, label on {self.layer(layer + '.LABEL')[1]} "
                  f"and pin shapes on {self.layer(layer + '.PIN')[1]}")
        return checked_layers

    # Every label and pin shape of the GDS must belong to a LEF pin.
    def reverse(self, checked_layers):
        label_count = shape_count = 0
        before = len(self.mismatches)
        for name in sorted(self.layer_map):
            if not name.endswith((".LABEL", ".PIN")):
                continue
            layer, kind = name.rsplit(".", 1)
            if kind == "LABEL":
                for text, point in self.labels(layer):
                    label_count += 1
                    pin = self.lef["pins"].get(text)
                    boxes = [self.box(*rect) for rect_layer, *rect in (pin or {"rects": []})["rects"]
                             if rect_layer == layer]
                    if not any(box.contains(point) for box in boxes):
                        self.mismatch(f"GDS label {text} on {layer} at ({point.x * self.dbu:g}, "
                                      f"{point.y * self.dbu:g}) has no LEF pin {text} there")
            else:
                region = self.pin_region(layer)
                shape_count += region.count()
                lef_region = db.Region()
                for box in checked_layers.get(layer, []):
                    lef_region.insert(box)
                for polygon in (region - lef_region).each():
                    self.mismatch(f"GDS pin shape on {layer} at {self.microns(polygon.bbox())} is in no LEF pin")
        print(f"gds: {label_count} pin labels and {shape_count} pin shapes in the top cell, "
              f"{len(self.mismatches) - before} of them without their LEF pin")

    def pin_region(self, layer):
        return self.top_region(layer + ".PIN")

    def labels(self, layer):
        return self.top_labels(layer + ".LABEL")

    def top_region_recursive(self, layer):
        index, _ = self.layer(layer)
        return db.Region(self.top.begin_shapes_rec(index))


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__.strip())
    lef_path, gds_path, tech_path = arguments
    try:
        layer_map = read_layer_map(tech_path)
        lef = read_lef(lef_path)
        print(f"lef: {lef_path}, MACRO {lef['macro']}, {len(lef['pins'])} pins")
        layout = db.Layout()
        try:
            layout.read(gds_path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {gds_path}: {error}") from None
        print(f"gds: {gds_path}, top cell {', '.join(cell.name for cell in layout.top_cells())}, dbu {layout.dbu:g} um")
        checker = Checker(lef, layout, layer_map)
        checker.outline()
        checked_layers = checker.pins()
        checker.reverse(checked_layers)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("ABSTRACT FAIL")
        return 1
    if checker.mismatches:
        print(f"mismatches: {len(checker.mismatches)}")
        print("ABSTRACT FAIL")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
