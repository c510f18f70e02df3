#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve()
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"FAIL {message}")
    print("LEF FAIL")
    sys.exit(1)


# DATABASE SESSION
# Run under 'openroad -python': the die, every port's shapes and the supply nets' TopMetal1 metal.
def dump_database(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        fail(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    terms = {}
    for term in block.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        terms[term.getName()] = {"sig": term.getSigType(), "io": term.getIoType(), "boxes": boxes}
    supplies = {}
    for name in SUPPLY_USE:
        net = block.findNet(name)
        if net is None:
            fail(f"{odb_path} has no net {name}")
        boxes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                parts = box.getViaBoxes([]) if box.isVia() else [box]
                for part in parts:
                    layer = part.getTechLayer()
                    if layer is not None and layer.getName() == SUPPLY_LAYER:
                        boxes.append([part.xMin(), part.yMin(), part.xMax(), part.yMax()])
        supplies[name] = boxes
    data = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "spacing": {name: tech.findLayer(name).getSpacing() for name in BLOCKED},
        "terms": terms,
        "supplies": supplies,
    }
    Path(out_path).write_text(json.dumps(data))


# LEF
def parse_lef(path):
    macro = {"pins": {}, "obs": [], "size": None, "class": None, "foreign": None}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path} line {number}"
        if section == "pin" and words[0] == "PORT":
            section = "port"
        elif section == "port" and words[0] == "END":
            section = "pin"
        elif section == "pin" and words[0] == "END":
            if words[1:] != [pin["name"]]:
                fail(f"{where}: END {' '.join(words[1:])} closes PIN {pin['name']}")
            section = None
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif section == "obs" and words[0] == "END":
            section = None
        elif section in ("port", "obs") and words[0] == "LAYER":
            layer = words[1]
        elif section in ("port", "obs") and words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{where}: unparsed rectangle: {raw.strip()}")
            rect = [layer] + [float(value) for value in words[1:]]
            (pin["rects"] if section == "port" else macro["obs"]).append(rect)
        elif section is None and words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
            if pin["name"] in macro["pins"]:
                fail(f"{where}: PIN {pin['name']} twice")
            macro["pins"][pin["name"]] = pin
            section = "pin"
            layer = None
        elif section is None and words[0] == "OBS":
            section = "obs"
            layer = None
        elif section is None and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif section is None and words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif section is None and words[0] == "FOREIGN":
            macro["foreign"] = words[1:]
        elif section is None and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO"):
            if words[0] == "MACRO":
                macro["name"] = words[1]
        elif section is None and words[0] == "END" and words[1:] in (["UNITS"], ["LIBRARY"], [macro.get("name")]):
            pass
        else:
            fail(f"{where}: unparsed line: {raw.strip()}")
    if section is not None:
        fail(f"{path} ends inside a {section} section")
    if macro["size"] is None:
        fail(f"{path} has no SIZE")
    return macro


# GDS LAYERS FROM THE KIT'S MAP
def read_layer_map(path):
    purposes = {"NET,SPNET,PIN,LEFPIN,VIA": "drawing", "PIN,LEFPIN": "pin", "FILL": "fill", "LEFOBS": "obstruction", "ALL": "drawing"}
    layers = {}
    for raw in Path(path).read_text().splitlines():
        words = raw.split()
        if len(words) != 4 or raw.startswith("#"):
            continue
        name, purpose, number, datatype = words
        pair = (int(number), int(datatype))
        if name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose.split("/")[0], {})["label"] = pair
        elif name != "NAME" and purpose in purposes:
            layers.setdefault(name, {})[purposes[purpose]] = pair
    for name in BLOCKED + [SUPPLY_LAYER, CHIP_LAYER, "DIEAREA"]:
        if "drawing" not in layers.get(name, {}):
            fail(f"{path} gives no drawing layer for {name}")
    return layers


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            print(f"PASS {name}: {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--odb")
    parser.add_argument("--map")
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"))
    args = parser.parse_args()
    if args.dump:
        dump_database(*args.dump)
        return
    for option in ("lef", "gds", "odb", "map"):
        path = getattr(args, option)
        if not path or not Path(path).is_file():
            fail(f"--{option} {path} is missing")

    import klayout.db as kdb

    with tempfile.TemporaryDirectory() as work:
        dump = Path(work) / "database.json"
        try:
            result = subprocess.run(["openroad", "-python", "-exit", str(SCRIPT), "--dump", args.odb, str(dump)],
                                    capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            fail("the database session timed out")
        if result.returncode != 0 or not dump.is_file():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail("the database session failed")
        data = json.loads(dump.read_text())

    lef = parse_lef(args.lef)
    layers = read_layer_map(args.map)
    layout = kdb.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    gds_dbu = layout.dbu
    db_scale = data["dbu"] * gds_dbu
    report = Report()

    def from_microns(rect):
        return kdb.Box(*[round(value / gds_dbu) for value in rect])

    def from_database(rect):
        return kdb.Box(*[round(value * db_scale) for value in rect])

    def gds_region(pair, box=None):
        index = layout.find_layer(*pair)
        if index is None:
            return kdb.Region()
        if box is not None:
            return kdb.Region(top.begin_shapes_rec_overlapping(index, box))
        return kdb.Region(top.begin_shapes_rec(index))

    def gds_pin_boxes(pair, box):
        index = layout.find_layer(*pair)
        if index is None:
            return []
        return [shape.bbox() for shape in top.shapes(index).each_overlapping(box) if shape.is_box() or shape.is_polygon()]

    def gds_texts(pair):
        index = layout.find_layer(*pair)
        if index is None:
            return []
        found = []
        for shape in top.shapes(index).each():
            if shape.is_text():
                found.append((shape.text_string, kdb.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)))
        return found

    # DIE
    die = from_database(data["die"])
    size = from_microns([0, 0, *lef["size"]])
    boundary = gds_region(layers["DIEAREA"]["drawing"])
    faults = []
    if size != die:
        faults.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]}, database die {die.to_dtype(gds_dbu)}")
    if boundary.bbox() != die:
        faults.append(f"GDS boundary {boundary.bbox().to_dtype(gds_dbu)}, database die {die.to_dtype(gds_dbu)}")
    if lef["class"] != "BLOCK" or lef["foreign"] != [lef.get("name"), "0", "0"] or lef.get("name") != top.name:
        faults.append(f"MACRO {lef.get('name')} CLASS {lef['class']} FOREIGN {lef['foreign']}, GDS top cell {top.name}")
    report.item("die", faults, f"{lef['size'][0]} x {lef['size'][1]} um in LEF, database and GDS")

    # PIN NAMES, DIRECTIONS AND USE
    faults = []
    for name in sorted(set(lef["pins"]) | set(data["terms"])):
        if name not in data["terms"]:
            faults.append(f"LEF pin {name} is no port of the database")
            continue
        if name not in lef["pins"]:
            faults.append(f"port {name} has no LEF pin")
            continue
        term = data["terms"][name]
        pin = lef["pins"][name]
        use = term["sig"] if term["sig"] in ("POWER", "GROUND") else "SIGNAL"
        if pin.get("use") != use or pin.get("direction") != term["io"]:
            faults.append(f"{name}: LEF {pin.get('direction')} {pin.get('use')}, database {term['io']} {term['sig']}")
    report.item("pin names", faults, f"{len(lef['pins'])} pins, each a port of the database with its direction and use")

    # SIGNAL PINS
    faults = []
    signal_shapes = {name: kdb.Region() for name in BLOCKED}
    for name, pin in sorted(lef["pins"].items()):
        term = data["terms"].get(name)
        if term is None or name in SUPPLY_USE:
            continue
        shapes = sorted((rect[0], from_microns(rect[1:])) for rect in pin["rects"])
        expected = sorted((box[0], from_database(box[1:])) for box in term["boxes"])
        if [(layer, str(box)) for layer, box in shapes] != [(layer, str(box)) for layer, box in expected]:
            faults.append(f"{name}: LEF {[(l, str(b.to_dtype(gds_dbu))) for l, b in shapes]}, "
                          f"database {[(l, str(b.to_dtype(gds_dbu))) for l, b in expected]}")
            continue
        for layer, box in shapes:
            if layer not in BLOCKED:
                faults.append(f"{name} on {layer}")
                continue
            signal_shapes[layer].insert(box)
            if box not in gds_pin_boxes(layers[layer]["pin"], box):
                faults.append(f"{name}: no {layer} pin shape at {box.to_dtype(gds_dbu)} in the GDS")
            labels = [text for text, point in gds_texts(layers[layer]["label"]) if box.contains(point)]
            if labels != [name]:
                faults.append(f"{name}: GDS labels {labels} on its {layer} shape")
    signals = sum(1 for name in lef["pins"] if name not in SUPPLY_USE)
    report.item("signal pins", faults, f"{signals} pins with the layer and shape of the database port and a labelled GDS pin")

    # SUPPLY PINS
    faults = []
    supply_lef = kdb.Region()
    for name, use in SUPPLY_USE.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"no LEF pin {name}")
            continue
        if pin.get("use") != use:
            faults.append(f"{name} is USE {pin.get('use')}, not {use}")
        other = [rect for rect in pin["rects"] if rect[0] != SUPPLY_LAYER]
        if other:
            faults.append(f"{name} has shapes on {sorted(set(rect[0] for rect in other))}")
        shapes = kdb.Region([from_microns(rect[1:]) for rect in pin["rects"] if rect[0] == SUPPLY_LAYER])
        straps = kdb.Region([from_database(box) for box in data["supplies"][name]])
        if shapes.is_empty() or not (shapes ^ straps).is_empty():
            faults.append(f"{name}: LEF {shapes.merged().count()} shapes, database {straps.merged().count()} {SUPPLY_LAYER} "
                          f"shapes, {(shapes ^ straps).merged().count()} pieces differ")
        labels = [point for text, point in gds_texts(layers[SUPPLY_LAYER]["label"]) if text == name]
        if not labels or not all(shapes.interacting(kdb.Region(kdb.Box(point, point).enlarged(1, 1))).count() for point in labels):
            faults.append(f"{name}: GDS labels off its LEF pin shapes")
        supply_lef += shapes
    drawn = gds_region(layers[SUPPLY_LAYER]["drawing"])
    if not (supply_lef ^ drawn).is_empty():
        faults.append(f"{SUPPLY_LAYER}: LEF supply pins and GDS differ in {(supply_lef ^ drawn).merged().count()} pieces")
    report.item("supply pins", faults, f"{supply_lef.merged().count()} {SUPPLY_LAYER} straps, equal to the database's and the GDS's")

    # CHIP LAYER
    faults = []
    chip_rects = [rect for pin in lef["pins"].values() for rect in pin["rects"] if rect[0] == CHIP_LAYER]
    chip_rects += [rect for rect in lef["obs"] if rect[0] == CHIP_LAYER]
    if chip_rects:
        faults.append(f"the LEF has {len(chip_rects)} shapes on {CHIP_LAYER}")
    # Every datatype of the layer number counts, those the map leaves out too.
    chip_number = layers[CHIP_LAYER]["drawing"][0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == chip_number and not gds_region((info.layer, info.datatype)).is_empty():
            faults.append(f"the GDS has shapes on {CHIP_LAYER} {info.layer}/{info.datatype}")
    report.item("chip layer", faults, f"nothing on {CHIP_LAYER} ({chip_number}/*) in LEF or GDS")

    # OBSTRUCTION
    faults = []
    covered = []
    for layer in sorted(set(rect[0] for rect in lef["obs"]) - set(BLOCKED)):
        faults.append(f"obstruction on {layer}")
    for layer in BLOCKED:
        obstruction = kdb.Region([from_microns(rect[1:]) for rect in lef["obs"] if rect[0] == layer])
        spacing = round(data["spacing"][layer] * db_scale)
        windows = kdb.Region([polygon.bbox().enlarged(spacing, spacing) & die for polygon in signal_shapes[layer].each()]).merged()
        open_area = kdb.Region(die) - obstruction
        outside = open_area - windows
        if not outside.is_empty():
            faults.append(f"{layer}: {outside.merged().count()} openings away from pins, first {outside.merged().bbox().to_dtype(gds_dbu)}")
        if not (obstruction & signal_shapes[layer]).is_empty():
            faults.append(f"{layer}: the obstruction covers pin shapes")
        if not (obstruction - kdb.Region(die)).is_empty():
            faults.append(f"{layer}: the obstruction leaves the die")
        metal = kdb.Region()
        for window in windows.each():
            for purpose in ("drawing", "fill"):
                if purpose in layers[layer]:
                    metal += gds_region(layers[layer][purpose], box=window.bbox())
        uncovered = (metal - obstruction).merged()
        loose = uncovered.not_interacting(signal_shapes[layer])
        if not loose.is_empty():
            faults.append(f"{layer}: {loose.count()} pieces of GDS metal neither under the obstruction nor on a pin, "
                          f"first {loose.bbox().to_dtype(gds_dbu)}")
        covered.append(f"{layer} {windows.count()}")
    report.item("obstruction", faults, f"Metal1 to Metal5 blocked but for pin windows ({', '.join(covered)})")

    if report.failed:
        print("LEF FAIL")
        sys.exit(1)
    print("LEF PASS")


if __name__ == "__main__":
    main()
