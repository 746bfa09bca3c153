"""Compare the block's LEF abstract with the routed block, in openroad's Python."""

import os
import re
import sys
from collections import Counter

import odb


class LefError(Exception):
    pass


def lef_statements(path):
    """Statements of the file as word lists; END lines stand alone."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    statements = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "END":
            statements.append(words)
        elif words:
            statements.extend(part.split() for part in " ".join(words).split(";") if part.strip())
    return statements


def read_abstract(path, dbu):
    """(macro name, size in DBU, {pin: {direction, use, shapes}})."""
    def to_dbu(word):
        try:
            return round(float(word) * dbu)
        except ValueError:
            raise LefError(f"unparsed number '{word}' in {path}") from None

    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for words in lef_statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise LefError(f"second macro {words[1]} in {path}")
            macro = words[1]
        elif macro is None:
            continue
        elif in_obs:
            in_obs = keyword != "END"
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"unparsed SIZE '{' '.join(words)}' in {path}")
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"pin {pin} twice in {path}")
            pins[pin] = {"direction": None, "use": None, "shapes": Counter()}
        elif pin and keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and keyword == "USE":
            pins[pin]["use"] = words[1]
        elif pin and keyword == "PORT":
            in_port = True
            layer = None
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"unparsed RECT '{' '.join(words)}' of pin {pin} in {path}")
            x1, y1, x2, y2 = (to_dbu(word) for word in words[1:])
            pins[pin]["shapes"][layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)] += 1
        elif in_port and keyword == "END":
            in_port = False
        elif in_port:
            raise LefError(f"unsupported '{keyword}' in a port of pin {pin} in {path}")
        elif pin and keyword == "END" and words[1:] == [pin]:
            pin = None
        elif keyword == "END" and words[1:] == [macro]:
            break
        elif pin and keyword not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                     "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
            raise LefError(f"unparsed '{' '.join(words)}' in pin {pin} in {path}")
    if macro is None:
        raise LefError(f"no MACRO in {path}")
    if size is None:
        raise LefError(f"macro {macro} in {path} has no SIZE")
    return macro, size, pins


def read_block(path):
    """(block name, die origin and size in DBU, {pin: {direction, use, shapes}}, DBU)."""
    if not os.path.isfile(path):
        raise LefError(f"no block {path}")
    db = odb.dbDatabase.create()
    if not odb.read_db(db, path):
        raise LefError(f"can't read {path}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    pins = {}
    for term in block.getBTerms():
        shapes = Counter()
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    raise LefError(f"pin {term.getName()} has a shape without a layer in {path}")
                shapes[layer.getName(), box.xMin() - origin[0], box.yMin() - origin[1],
                       box.xMax() - origin[0], box.yMax() - origin[1]] += 1
        pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(),
                                "shapes": shapes}
    size = (die.xMax() - die.xMin(), die.yMax() - die.yMin())
    return block.getName(), size, pins, block.getDbUnitsPerMicron()


def describe(shapes, dbu):
    return ", ".join(f"{layer} ({x1 / dbu:g} {y1 / dbu:g} {x2 / dbu:g} {y2 / dbu:g})"
                     for (layer, x1, y1, x2, y2), count in sorted(shapes.items())
                     for _ in range(count)) or "none"


def compare_pin(block_pin, abstract_pin, dbu):
    """Differences of one pin as text."""
    differences = []
    for field in ("direction", "use"):
        abstract_value = abstract_pin[field]
        if abstract_value is not None and abstract_value != block_pin[field]:
            differences.append(f"{field} {block_pin[field]} in the block, {abstract_value} in the abstract")
    block_layers = sorted({shape[0] for shape in block_pin["shapes"]})
    abstract_layers = sorted({shape[0] for shape in abstract_pin["shapes"]})
    if block_layers != abstract_layers:
        differences.append(f"layer {' '.join(block_layers) or 'none'} in the block,"
                           f" {' '.join(abstract_layers) or 'none'} in the abstract")
    if block_pin["shapes"] != abstract_pin["shapes"]:
        only_block = block_pin["shapes"] - abstract_pin["shapes"]
        only_abstract = abstract_pin["shapes"] - block_pin["shapes"]
        differences.append(f"shapes only in the block {describe(only_block, dbu)},"
                           f" only in the abstract {describe(only_abstract, dbu)}")
    return differences


def main():
    lef_path = os.environ.get("ABSTRACT_LEF")
    design_path = os.environ.get("ABSTRACT_DESIGN")
    if not lef_path or not design_path:
        print("FAIL abstract: set ABSTRACT_LEF and ABSTRACT_DESIGN")
        return 1
    try:
        block_name, die_size, block_pins, dbu = read_block(design_path)
        macro, size, abstract_pins = read_abstract(lef_path, dbu)
    except (LefError, OSError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    failures = 0
    if macro != block_name:
        print(f"FAIL abstract macro: {macro} in the abstract, block {block_name}")
        failures += 1
    if size != die_size:
        print(f"FAIL abstract size: {size[0] / dbu:g} by {size[1] / dbu:g} in the abstract,"
              f" die {die_size[0] / dbu:g} by {die_size[1] / dbu:g}")
        failures += 1

    for name in sorted(set(block_pins) | set(abstract_pins)):
        if name not in abstract_pins:
            print(f"FAIL abstract pin {name}: in the block, not in the abstract")
            failures += 1
        elif name not in block_pins:
            print(f"FAIL abstract pin {name}: in the abstract, not in the block")
            failures += 1
        else:
            differences = compare_pin(block_pins[name], abstract_pins[name], dbu)
            if differences:
                print(f"FAIL abstract pin {name}: {'; '.join(differences)}")
                failures += 1

    shapes = sum(sum(pin["shapes"].values()) for pin in block_pins.values())
    if failures:
        print(f"FAIL abstract: {failures} differences between {lef_path} and {design_path}")
        return 1
    print(f"PASS abstract: size {die_size[0] / dbu:g} by {die_size[1] / dbu:g},"
          f" {len(block_pins)} pins and {shapes} pin shapes match {design_path}")
    return 0


sys.exit(main())
