#!/usr/bin/env python3
"""Compare the block's LEF abstract with the pins and outline of its final database."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}


class CheckError(Exception):
    pass


def read_database_pins(path):
    units = None
    die = None
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units" and len(fields) == 2:
            units = int(float(fields[1]))
        elif fields[0] == "die" and len(fields) == 5:
            die = tuple(int(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 9:
            name, use, direction, layer = fields[1:5]
            pin = pins.setdefault(name, {"use": use, "direction": direction, "shapes": set()})
            pin["shapes"].add((layer, tuple(int(value) for value in fields[5:])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if units is None or die is None or not pins:
        raise CheckError(f"{path}: no units, die or pins")
    return units, die, pins


def read_lef(path, units):
    def dbu(text):
        return round(float(text) * units)

    tokens = []
    for line in Path(path).read_text().splitlines():
        tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    macro = {"size": None, "pins": {}, "obstructions": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    macros = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macros += 1
            position += 2
        elif word == "SIZE":
            words = statement()
            if len(words) != 4 or words[2] != "BY":
                raise CheckError(f"{path}: unparsed SIZE {' '.join(words)}")
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": None, "shapes": set()}
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] in ("PORT", "END"):
                    position += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    pin["shapes"].add((layer, tuple(dbu(value) for value in words[1:])))
                elif words[0] not in ("SHAPE",):
                    raise CheckError(f"{path}: pin {name}: unparsed {' '.join(words)}")
            position += 2
            if name in macro["pins"]:
                raise CheckError(f"{path}: pin {name} appears twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            layer = None
            while tokens[position] != "END":
                words = statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    macro["obstructions"].setdefault(layer, set()).add(tuple(dbu(value) for value in words[1:]))
                else:
                    raise CheckError(f"{path}: OBS: unparsed {' '.join(words)}")
            position += 1
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            statement()
        elif word in ("UNITS", "DATABASE", "END", "LIBRARY", "dojran_qrd"):
            position += 1
            if word == "DATABASE":
                statement()
        else:
            raise CheckError(f"{path}: unparsed token {word} at token {position}")
    if macros != 1 or macro["size"] is None:
        raise CheckError(f"{path}: expected one macro with a SIZE, found {macros}")
    return macro


def edges(box, width, height):
    x0, y0, x1, y1 = box
    found = []
    if x0 == 0:
        found.append("west")
    if x1 == width:
        found.append("east")
    if y0 == 0:
        found.append("south")
    if y1 == height:
        found.append("north")
    return found


def compare(lef, units, die, pins):
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] != (width, height):
        problems.append(f"size {lef['size']} against the die {width} x {height} (database units)")

    def shifted(shapes):
        return {(layer, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])) for layer, (x0, y0, x1, y1) in shapes}

    for name in sorted(set(pins) - set(lef["pins"])):
        problems.append(f"pin {name} is in the database but not in the LEF")
    for name in sorted(set(lef["pins"]) - set(pins)):
        problems.append(f"pin {name} is in the LEF but not in the database")
    for name in sorted(set(pins) & set(lef["pins"])):
        expected = pins[name]
        found = lef["pins"][name]
        shapes = shifted(expected["shapes"])
        if expected["use"] in ("POWER", "GROUND"):
            if found["use"] != expected["use"]:
                problems.append(f"supply pin {name} has USE {found['use']}, database {expected['use']}")
            layers = {layer for layer, _ in found["shapes"]}
            if layers != {"M9"}:
                problems.append(f"supply pin {name} lies on {sorted(layers)}, not M9 alone")
            if found["shapes"] != shapes:
                problems.append(f"supply pin {name}: {len(found['shapes'] ^ shapes)} shapes differ from the database")
            continue
        if found["direction"] != DIRECTIONS.get(expected["direction"]):
            problems.append(f"pin {name} has DIRECTION {found['direction']}, database {expected['direction']}")
        if len(found["shapes"]) != 1 or len(shapes) != 1:
            problems.append(f"pin {name} has {len(found['shapes'])} shapes in the LEF and {len(shapes)} in the database")
            continue
        (lef_layer, lef_box), = found["shapes"]
        (db_layer, db_box), = shapes
        if lef_layer != db_layer:
            problems.append(f"pin {name} is on {lef_layer} in the LEF and on {db_layer} in the database")
        lef_edges = edges(lef_box, width, height)
        db_edges = edges(db_box, width, height)
        if len(db_edges) != 1:
            problems.append(f"pin {name} touches {db_edges or 'no edge'} in the database")
        if lef_edges != db_edges:
            problems.append(f"pin {name} is on edge {lef_edges} in the LEF and {db_edges} in the database")
        if lef_box != db_box:
            moved = ", ".join(f"{(a - b) / units:+.3f}" for a, b in zip(lef_box, db_box))
            problems.append(f"pin {name} is moved by ({moved}) um from the database")
    for layer in ROUTING_LAYERS:
        if (0, 0, width, height) not in lef["obstructions"].get(layer, set()):
            problems.append(f"no obstruction over the whole block on {layer}")
    return problems


def check(lef_path, pins_path):
    units, die, pins = read_database_pins(pins_path)
    lef = read_lef(lef_path, units)
    problems = compare(lef, units, die, pins)
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        print(f"LEF FAIL: {len(problems)} differences between {lef_path} and the database")
        return False
    print(f"LEF PASS: size {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{signals} signal pins on their edges and layers, supply pins on M9, M1 to M9 obstructed")
    return True


# SELF-TEST CASES
# A copy of the LEF with one signal pin moved 1 um along its edge, and one with a pin on another layer.
def mutate(lef_path, out_dir, pins):
    text = Path(lef_path).read_text()
    name = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))[0]
    block = re.search(rf"(  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n)", text, re.S)
    if not block:
        raise CheckError(f"self-test: pin {name} not found in {lef_path}")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    if y0 <= 0 or y1 >= height:
        moved_rect = f"RECT  {x0 + 1.0:g} {y0:g} {x1 + 1.0:g} {y1:g} ;"
    else:
        moved_rect = f"RECT  {x0:g} {y0 + 1.0:g} {x1:g} {y1 + 1.0:g} ;"
    moved = text.replace(block.group(1), block.group(1).replace(rect.group(0), moved_rect))
    layer = re.search(r"LAYER (M\d) ;", block.group(1)).group(1)
    other = "M7" if layer != "M7" else "M5"
    relayered = text.replace(block.group(1), block.group(1).replace(f"LAYER {layer} ;", f"LAYER {other} ;"))
    cases = {"moved": moved, "layer": relayered}
    paths = {}
    for case, content in cases.items():
        path = Path(out_dir) / f"lef_{case}.lef"
        path.write_text(content)
        paths[case] = path
    return name, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--work", required=True, help="folder for the pin list and the self-test copies")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pins_path = work / "database_pins.txt"
    script = Path(__file__).with_name("lef_pins.tcl")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                                env={**os.environ, "PINS_DB": args.db, "PINS_OUT": str(pins_path)},
                                capture_output=True, text=True, timeout=1800)
        if result.returncode or not pins_path.exists():
            print(result.stdout[-2000:], result.stderr[-2000:])
            raise CheckError(f"openroad could not list the pins of {args.db} (exit {result.returncode})")
        passed = check(args.lef, pins_path)
        if not args.self_test:
            return 0 if passed else 1
        units, die, pins = read_database_pins(pins_path)
        name, cases = mutate(args.lef, work, pins)
        caught = 0
        for case, path in cases.items():
            print(f"self-test {case} (pin {name}):")
            if check(path, pins_path):
                print(f"LEF SELF-TEST FAIL: the {case} copy passed")
            else:
                caught += 1
        if caught != len(cases):
            return 1
        print(f"LEF SELF-TEST PASS: {caught} of {len(cases)} damaged copies caught")
        return 0 if passed else 1
    except (CheckError, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"LEF FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
