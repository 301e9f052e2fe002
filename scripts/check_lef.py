"""Holds the hand-off LEF to the GDS and the database it was written from: pins, layers and obstructions.

Run with: $PYTHON_EXE scripts/check_lef.py --lef LEF --gds GDS --db ODB --lyt LYT [--self-test]
The database is read by openroad -python, which runs this file again with --dump-db.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

METAL = re.compile(r"^M\d+$")


class InputError(Exception):
    pass


# LEF
def to_units(text, scale, where):
    try:
        value = float(text) * scale
    except ValueError:
        raise InputError(f"{where}: {text} is not a number")
    if abs(value - round(value)) > 1e-6:
        raise InputError(f"{where}: {text} is off the {1 / scale} um grid")
    return round(value)


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    scale = None
    macro = None
    pins = {}
    obstructions = {}
    state = "top"
    pin = layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        words = line.replace(";", " ; ").split()
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
                continue
            if words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "size": None, "origin": (0, 0)}
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                scale = int(words[2])
                continue
            if words == ["END", "UNITS"]:
                state = "top"
                continue
        elif state == "macro":
            if scale is None:
                raise InputError(f"{where}: no UNITS before the macro")
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if words[0] == "ORIGIN" and len(words) == 4:
                macro["origin"] = (to_units(words[1], scale, where), to_units(words[2], scale, where))
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (to_units(words[1], scale, where), to_units(words[3], scale, where))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise InputError(f"{where}: pin {pin} again")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                state = "pin"
                continue
            if words == ["OBS"]:
                state = "obs"
                layer = None
                continue
            if words == ["END", macro["name"]]:
                state = "top"
                continue
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 3:
                pins[pin]["direction"] = words[1]
                continue
            if words[0] == "USE" and len(words) == 3:
                pins[pin]["use"] = words[1]
                continue
            if words[0] == "SHAPE" and len(words) == 3:
                continue
            if words == ["PORT"]:
                state = "port"
                layer = None
                continue
            if words == ["END", pin]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
                if state == "obs":
                    obstructions.setdefault(layer, [])
                continue
            if words[0] == "RECT" and len(words) == 6 and layer is not None:
                rect = tuple(to_units(word, scale, where) for word in words[1:5])
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    raise InputError(f"{where}: empty rectangle")
                if state == "port":
                    pins[pin]["shapes"].append((layer,) + rect)
                else:
                    obstructions[layer].append(rect)
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
                continue
        raise InputError(f"{where}: line does not parse: {line}")
    if state != "done" or macro is None or macro["size"] is None:
        raise InputError(f"{path}: no complete MACRO and END LIBRARY")
    if not pins:
        raise InputError(f"{path}: no pin")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise InputError(f"{path}: pin {name} has no shape")
    return {"scale": scale, "macro": macro, "pins": pins, "obstructions": obstructions}


# database, in an openroad -python session
def dump_db(db_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    die = block.getDieArea()
    layers = {layer.getName(): {"type": layer.getType(), "spacing": layer.getSpacing()} for layer in tech.getLayers()}
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        # The block's macros are placed R0 or mirrored; their shapes are moved by hand.
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise InputError(f"{inst.getName()} is placed {orient}")
        bbox = inst.getBBox()
        width, height = master.getWidth(), master.getHeight()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None:
                continue
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            macros.append([layer.getName(), bbox.xMin() + x0, bbox.yMin() + y0, bbox.xMin() + x1, bbox.yMin() + y1])
    with open(out_path, "w") as handle:
        json.dump({"dbu": block.getDbUnitsPerMicron(), "name": block.getName(),
                   "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
                   "layers": layers, "pins": pins, "macros": macros}, handle)


def read_db(db_path):
    if not os.path.exists(db_path):
        raise InputError(f"missing {db_path}")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "db.json")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                                 "--dump-db", db_path, "--dump-out", out], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            raise InputError(f"openroad could not read {db_path}: {result.stderr.strip()[-400:]}")
        with open(out) as handle:
            return json.load(handle)


# GDS
def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    if not any(METAL.match(name) for name in numbers):
        raise InputError(f"{path}: no metal layer in the layer map")
    return numbers


def read_gds(path, top_name, numbers):
    import klayout.db as kdb

    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        raise InputError(f"{path}: no cell {top_name}")
    top = layout.cell(top_name)
    gds = {"dbu_um": layout.dbu, "metal": {}, "pins": {}, "labels": {}, "outline": None}
    for name, (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if METAL.match(name):
            region = kdb.Region(top.begin_shapes_rec(index))
            region.merge()
            if not region.is_empty():
                gds["metal"][name] = region
        elif name.endswith(".PIN"):
            boxes = []
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    raise InputError(f"{path}: a pin shape on {name} is not a rectangle")
                box = shape.box
                boxes.append((box.left, box.bottom, box.right, box.top))
            gds["pins"][name[:-4]] = boxes
        elif name.endswith(".LABEL"):
            gds["labels"][name[:-6]] = [(shape.text.string, shape.text.x, shape.text.y)
                                        for shape in top.shapes(index).each() if shape.is_text()]
        elif name == "DIEAREA":
            outline = kdb.Region(top.shapes(index))
            if not outline.is_empty():
                box = outline.bbox()
                gds["outline"] = (box.left, box.bottom, box.right, box.top)
    if not gds["metal"]:
        raise InputError(f"{path}: no metal shape in {top_name}")
    return gds


# checks
def check(lef, db, gds):
    import klayout.db as kdb

    failures = []
    macro = lef["macro"]
    if lef["scale"] != db["dbu"]:
        raise InputError(f"LEF units {lef['scale']} and database units {db['dbu']} differ")
    # compared in GDS units, which are finer than the database's
    factor = 1 / (db["dbu"] * gds["dbu_um"])
    if abs(factor - round(factor)) > 1e-9:
        raise InputError(f"the database unit is no multiple of the GDS unit {gds['dbu_um']} um")
    factor = round(factor)

    def scaled(rect):
        return tuple(value * factor for value in rect)

    def region(rects):
        return kdb.Region([kdb.Box(*scaled(rect)) for rect in rects])

    # outline
    die = db["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] != (width, height) or macro["origin"] != (0, 0) or die[:2] != [0, 0]:
        failures.append(f"SIZE {macro['size']} at origin {macro['origin']} against the database die {die}")
    if gds["outline"] is None:
        failures.append("the GDS has no outline of the die")
    elif gds["outline"] != scaled(die):
        failures.append(f"GDS outline {gds['outline']} against the database die {scaled(die)} (GDS units)")

    # pins against the database
    lef_pins, db_pins = lef["pins"], db["pins"]
    for name in sorted(set(db_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the database and not in the LEF")
    for name in sorted(set(lef_pins) - set(db_pins)):
        failures.append(f"pin {name} is in the LEF and not in the database")
    for name in sorted(set(lef_pins) & set(db_pins)):
        lef_pin, db_pin = lef_pins[name], db_pins[name]
        if sorted(lef_pin["shapes"]) != sorted(tuple(shape) for shape in db_pin["shapes"]):
            failures.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])} against the database's "
                            f"{sorted(tuple(shape) for shape in db_pin['shapes'])}")
        if lef_pin["direction"] != db_pin["direction"] or lef_pin["use"] != db_pin["use"]:
            failures.append(f"pin {name}: LEF {lef_pin['direction']} {lef_pin['use']} against the database's "
                            f"{db_pin['direction']} {db_pin['use']}")

    # pins against the GDS: the same rectangles on the pin layers, each pin labelled
    lef_shapes = {}
    for name, entry in lef_pins.items():
        for layer, *rect in entry["shapes"]:
            lef_shapes.setdefault((layer, tuple(rect)), []).append(name)
    gds_shapes = {(layer, tuple(value // factor for value in rect)) for layer, rects in gds["pins"].items()
                  for rect in rects if all(value % factor == 0 for value in rect)}
    for layer, rects in gds["pins"].items():
        for rect in rects:
            if any(value % factor for value in rect):
                failures.append(f"GDS pin shape {layer} {rect} is off the database grid")
    for key in sorted(set(lef_shapes) - gds_shapes):
        failures.append(f"pin {lef_shapes[key][0]}: {key[0]} {key[1]} has no pin shape in the GDS")
    for key in sorted(gds_shapes - set(lef_shapes)):
        failures.append(f"GDS pin shape {key[0]} {key[1]} belongs to no LEF pin")
    labelled = set()
    for layer, labels in gds["labels"].items():
        for text, x, y in labels:
            x, y = x / factor, y / factor
            owners = [name for (shape_layer, rect), names in lef_shapes.items() if shape_layer == layer
                      and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for name in names]
            if text not in owners:
                failures.append(f"GDS label {text} on {layer} at ({x}, {y}) lies on no shape of that pin")
            labelled.add(text)
    for name in sorted(set(lef_pins) - labelled):
        failures.append(f"pin {name} has no label in the GDS")

    # layers
    tech = db["layers"]
    used_lef = {layer for layer, *_ in (shape for entry in lef_pins.values() for shape in entry["shapes"])}
    used_lef |= set(lef["obstructions"])
    for layer in sorted(used_lef - set(tech)):
        failures.append(f"LEF layer {layer} is not in the technology")
    used_layout = set(gds["metal"]) | {shape[0] for shape in db["macros"] if METAL.match(shape[0])}
    used_layout |= {shape[0] for entry in db_pins.values() for shape in entry["shapes"]}
    lef_metal = {layer for layer in used_lef if METAL.match(layer)}
    if lef_metal != used_layout:
        failures.append(f"metal layers: LEF {sorted(lef_metal)} against the layout's {sorted(used_layout)}")

    # obstructions: inside the die, a minimum spacing clear of the pins, and over all other metal
    die_region = region([die])
    for layer, rects in sorted(lef["obstructions"].items()):
        obstruction = region(rects)
        if not (obstruction - die_region).is_empty():
            failures.append(f"obstruction on {layer} reaches outside the die")
        if not METAL.match(layer):
            continue
        pins = region(rect for (shape_layer, rect) in lef_shapes if shape_layer == layer)
        spacing = tech.get(layer, {}).get("spacing", 0)
        if not (obstruction & pins.sized(spacing * factor)).is_empty():
            failures.append(f"obstruction on {layer} comes within the minimum spacing ({spacing}) of a pin")
    for layer in sorted(used_layout):
        metal = kdb.Region()
        if layer in gds["metal"]:
            metal = gds["metal"][layer]
        metal += region(shape[1:] for shape in db["macros"] if shape[0] == layer)
        pins = region(rect for (shape_layer, rect) in lef_shapes if shape_layer == layer)
        uncovered = (metal - region(lef["obstructions"].get(layer, [])) - pins).merged()
        stray = uncovered.not_interacting(pins)
        if not stray.is_empty():
            box = stray.bbox()
            failures.append(f"{stray.count()} shapes on {layer} lie outside the obstructions and touch no pin, "
                            f"within ({box.left / factor}, {box.bottom / factor}) to ({box.right / factor}, {box.top / factor})")
    return failures


# test mode: each alteration of the LEF must fail
def alterations(text):
    lines = text.split("\n")
    first_rect = next(number for number, line in enumerate(lines) if line.strip().startswith("RECT"))
    first_pin = next(line.split()[1] for line in lines if line.strip().startswith("PIN "))
    obs = next(number for number, line in enumerate(lines) if line.strip() == "OBS")

    def moved():
        copy = list(lines)
        words = copy[first_rect].split()
        words[1] = f"{float(words[1]) + 0.048:.3f}"
        words[3] = f"{float(words[3]) + 0.048:.3f}"
        copy[first_rect] = "        " + " ".join(words)
        return copy

    def renamed():
        return [re.sub(rf"^(\s*(?:PIN|END) ){re.escape(first_pin)}$", rf"\g<1>{first_pin}_x", line) for line in lines]

    def relayered():
        copy = list(lines)
        layer_line = max(number for number in range(first_rect) if copy[number].strip().startswith("LAYER"))
        layer = copy[layer_line].split()[1]
        copy[layer_line] = copy[layer_line].replace(layer, "M7" if layer != "M7" else "M5")
        return copy

    def obstruction_dropped():
        copy = list(lines)
        start = next(number for number in range(obs, len(copy)) if copy[number].strip() == "LAYER M2 ;")
        end = start + 1
        while copy[end].strip().startswith("RECT"):
            end += 1
        return copy[:start] + copy[end:]

    def pins_covered():
        copy = list(lines)
        start = next(number for number in range(obs, len(copy)) if copy[number].strip() == "LAYER M5 ;")
        end = start + 1
        while copy[end].strip().startswith("RECT"):
            end += 1
        size = next(line.split() for line in copy if line.strip().startswith("SIZE"))
        return copy[:start + 1] + [f"     RECT  0 0 {size[1]} {size[3]} ;"] + copy[end:]

    def unparsed():
        copy = list(lines)
        copy.insert(first_rect, "      MASK 1 ;")
        return copy

    def resized():
        return [re.sub(r"^(\s*SIZE )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.1:.3f}", line)
                for line in lines]

    return [
        ("first pin shape moved 0.048 um along x", moved),
        (f"pin {first_pin} renamed", renamed),
        ("first pin shape on another layer", relayered),
        ("obstruction on M2 left out", obstruction_dropped),
        ("whole-block obstruction on M5, over its pins", pins_covered),
        ("a statement the check does not read", unparsed),
        ("SIZE 0.1 um wider", resized),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--db")
    parser.add_argument("--lyt", help="KLayout technology file with the DEF layer map")
    parser.add_argument("--self-test", action="store_true", help="also check altered copies of the LEF, each of which must fail")
    parser.add_argument("--dump-db")
    parser.add_argument("--dump-out")
    arguments = parser.parse_args()

    if arguments.dump_db:
        dump_db(arguments.dump_db, arguments.dump_out)
        return 0
    for name in ("lef", "gds", "db", "lyt"):
        if not getattr(arguments, name):
            parser.error(f"--{name} is required")

    try:
        for path in (arguments.lef, arguments.gds, arguments.lyt):
            if not os.path.exists(path):
                raise InputError(f"missing {path}")
        lef = read_lef(arguments.lef)
        db = read_db(arguments.db)
        if db["name"] != lef["macro"]["name"]:
            raise InputError(f"LEF macro {lef['macro']['name']} against database block {db['name']}")
        gds = read_gds(arguments.gds, db["name"], read_layer_map(arguments.lyt))
        failures = check(lef, db, gds)
    except (OSError, InputError) as error:
        print(f"LEF ERROR: {error}", file=sys.stderr)
        return 2

    print(f"{arguments.lef}: {len(lef['pins'])} pins, obstructions on {', '.join(sorted(lef['obstructions']))}")
    for failure in failures:
        print(f"  {failure}")
    status = 1 if failures else 0
    print(f"LEF {'FAIL' if failures else 'PASS'}: pins, layers and obstructions against {arguments.gds} and {arguments.db}")

    if arguments.self_test:
        with open(arguments.lef) as handle:
            text = handle.read()
        missed = []
        with tempfile.TemporaryDirectory() as folder:
            for name, alter in alterations(text):
                path = os.path.join(folder, "altered.lef")
                with open(path, "w") as handle:
                    handle.write("\n".join(alter()))
                try:
                    found = check(read_lef(path), db, gds)
                    verdict = f"fails: {found[0]}" if found else "PASSES"
                except InputError as error:
                    found = [str(error)]
                    verdict = f"does not read: {error}"
                print(f"  altered, {name}: {verdict}")
                if not found:
                    missed.append(name)
        if missed:
            print(f"LEF SELF-TEST FAIL: passed with {', '.join(missed)}")
            status = 1
        else:
            print("LEF SELF-TEST PASS: every altered copy failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
