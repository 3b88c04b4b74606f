import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_abstract(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, one expected")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise CheckError(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
            layer = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or not re.fullmatch(r"RECT( +-?[\d.]+){4} *;", line.strip()):
                raise CheckError(f"{path}:{number}: unparsed shape '{line.strip()}'")
            pins[pin]["shapes"].append((layer, *(round(float(value), 3) for value in words[1:5])))
        elif pin is not None and words[0] not in ("PORT", "END", "SHAPE") and not words[0].startswith("ANTENNA"):
            raise CheckError(f"{path}:{number}: unparsed pin line '{line.strip()}'")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slot", type=Path, help="abstract of the layout whose slot is taken")
    parser.add_argument("abstract", type=Path, help="abstract of the layout that takes it")
    options = parser.parse_args()
    slot_size, slot_pins = read_abstract(options.slot)
    size, pins = read_abstract(options.abstract)
    faults = []
    if size != slot_size:
        faults.append(f"size {size[0]} x {size[1]}, slot {slot_size[0]} x {slot_size[1]}")
    for name in sorted(set(slot_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(slot_pins)):
        faults.append(f"pin {name} not in the slot")
    for name in sorted(set(pins) & set(slot_pins)):
        for key in ("direction", "use"):
            if pins[name][key] != slot_pins[name][key]:
                faults.append(f"pin {name}: {key} {pins[name][key]}, slot {slot_pins[name][key]}")
        if sorted(pins[name]["shapes"]) != sorted(slot_pins[name]["shapes"]):
            faults.append(f"pin {name}: {len(pins[name]['shapes'])} shapes differ from the slot's "
                          f"{len(slot_pins[name]['shapes'])}")
    supplies = [name for name in pins if pins[name]["use"] in ("POWER", "GROUND")]
    shapes = sum(len(pins[name]["shapes"]) for name in pins)
    for fault in faults:
        print(f"slot check: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"slot check: {verdict}, size {size[0]} x {size[1]}, {len(pins)} pins ({len(supplies)} supply) with "
          f"{shapes} shapes against {options.slot}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"slot check: {error}", file=sys.stderr)
        sys.exit(1)
