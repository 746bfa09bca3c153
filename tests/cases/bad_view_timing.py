#!/usr/bin/env python3
"""Copy a timing view with the egress outputs' clock-to-output arcs 20 ps late."""

import re
import sys

SHIFT = 20.0
DAMAGED_PIN = re.compile(r'^egr_(valid|data\[\d+\])$')


def shift_values(line):
    head, values, tail = re.match(r'(\s*values\(")([^"]*)("\).*)', line).groups()
    shifted = ",".join(f"{float(value) + SHIFT:.5f}" for value in values.split(","))
    return f"{head}{shifted}{tail}\n"


def main():
    source, target = sys.argv[1:3]
    pin = None
    table = None
    tables = 0
    lines = []
    with open(source) as stream:
        for line in stream:
            found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*(\w+)\s*\(\w*\)\s*\{', line)
            if found:
                table = found.group(1)
            if (table in ("cell_rise", "cell_fall") and pin and DAMAGED_PIN.match(pin)
                    and line.lstrip().startswith("values(")):
                line = shift_values(line)
                tables += 1
            lines.append(line)
    if not tables:
        sys.exit(f"no clock-to-output table of egr_valid or egr_data in {source}")
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"bad_view_timing: {tables} tables of egr_ outputs {SHIFT:g} ps late in {target}")


if __name__ == "__main__":
    main()
