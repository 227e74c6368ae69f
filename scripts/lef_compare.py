#!/usr/bin/env python3
"""Compare a block's LEF abstract with a reference abstract.

Every line but the antenna figures of the pins must be equal: the header, size, pins with their direction, use,
layers and shapes, and the obstructions. The antenna figures (ANTENNA* lines) describe the metal and gates that
each pin reaches inside the block, so a new implementation changes them; they are listed pin by pin. Exit 0 when the
files are equal or differ only in antenna figures, 1 otherwise or when a file cannot be read.
"""
import argparse
import re
import sys


def sections(path):
    """Lines of the file outside pins, and the lines of each pin split into geometry and antenna figures."""
    outside, pins = [], {}
    current = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.rstrip("\n")
            if text.startswith("# generated-by"):
                continue
            start = re.match(r"^\s*PIN\s+(\S+)", text)
            if start and current is None:
                current = start.group(1)
                pins[current] = {"geometry": [text], "antenna": []}
                continue
            if current is not None:
                if re.match(rf"^\s*END\s+{re.escape(current)}\s*$", text):
                    pins[current]["geometry"].append(text)
                    current = None
                elif text.strip().startswith("ANTENNA"):
                    pins[current]["antenna"].append(text.strip())
                else:
                    pins[current]["geometry"].append(text)
                continue
            outside.append(text)
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    return outside, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        ref_outside, ref_pins = sections(args.reference)
        new_outside, new_pins = sections(args.candidate)
    except (OSError, ValueError) as error:
        print(f"lef: {error}")
        return 1
    failures = 0
    if ref_outside != new_outside:
        failures += 1
        print("lef: the lines outside the pins differ (size, obstructions or header)")
    if list(ref_pins) != list(new_pins):
        failures += 1
        print(f"lef: the pins differ in name or order ({len(ref_pins)} and {len(new_pins)} pins)")
    antenna = 0
    for name in ref_pins:
        if name not in new_pins:
            continue
        if ref_pins[name]["geometry"] != new_pins[name]["geometry"]:
            failures += 1
            print(f"lef: pin {name} differs in direction, use, layer or shape")
        if ref_pins[name]["antenna"] != new_pins[name]["antenna"]:
            antenna += 1
            print(f"antenna figures of pin {name}:")
            for line in ref_pins[name]["antenna"]:
                if line not in new_pins[name]["antenna"]:
                    print(f"  - {line}")
            for line in new_pins[name]["antenna"]:
                if line not in ref_pins[name]["antenna"]:
                    print(f"  + {line}")
    print(f"lef: {len(ref_pins)} pins; outline, pins, shapes and obstructions "
          f"{'equal' if failures == 0 else 'differ'}; antenna figures differ on {antenna} pins")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
