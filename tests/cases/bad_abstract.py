#!/usr/bin/env python3
"""Copy the abstract with pin aclk moved from M5 to M7 and bist_done renamed."""

import sys

MOVED_PIN = "aclk"
RENAMED_PIN = "bist_done"


def main():
    source, target = sys.argv[1:3]
    pin = None
    moved = renamed = 0
    lines = []
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            if pin == MOVED_PIN and words[:2] == ["LAYER", "M5"]:
                line = line.replace("M5", "M7")
                moved += 1
            if pin == RENAMED_PIN and words[:1] in (["PIN"], ["END"]) and words[1:] == [RENAMED_PIN]:
                line = line.replace(RENAMED_PIN, RENAMED_PIN + "_n")
                renamed += 1
            lines.append(line)
    if not moved or renamed != 2:
        sys.exit(f"no M5 shape of {MOVED_PIN} or no pin {RENAMED_PIN} in {source}")
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"bad_abstract: {MOVED_PIN} on M7 and {RENAMED_PIN} renamed in {target}")


if __name__ == "__main__":
    main()
