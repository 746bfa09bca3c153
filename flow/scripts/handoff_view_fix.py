#!/usr/bin/env python3
"""Set the clock-to-output tables of a timing view to the routed block's port figures."""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")
EDGES = {"cell_rise": "rise", "rise_transition": "rise", "cell_fall": "fall", "fall_transition": "fall"}

# The earliest arrivals go into a second group with an sdf_cond of its own.
# OpenSTA reads groups that share related pin, timing type, when and sdf_cond
# as one arc with the first group's tables. The view is never annotated from
# SDF, so the condition names nothing else.
EARLY_CONDITION = "early"
LOAD_TOLERANCE = 0.01


class ViewError(Exception):
    pass


def closing_brace(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError(f"unbalanced braces from offset {start}")


def groups(text, keyword):
    """(start, end, name) of each top-level group 'keyword(name) { ... }' in text."""
    found = []
    position = 0
    pattern = re.compile(r"\b" + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = closing_brace(text, match.end() - 1)
        found.append((match.start(), end, match.group(1)))
        position = end


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",")]
    except ValueError:
        raise ViewError(f"unparsed {what} '{text}'") from None


def read_table(body, name, pin):
    tables = groups(body, name)
    if len(tables) != 1:
        raise ViewError(f"pin {pin}: {len(tables)} {name} tables, not one")
    start, end, template = tables[0]
    match = re.fullmatch(
        r'\s*' + name + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}\s*',
        body[start:end])
    if not match:
        raise ViewError(f"pin {pin}: unparsed {name} table")
    index, values = numbers(match.group(1), "index"), numbers(match.group(2), "values")
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        raise ViewError(f"pin {pin}: {name} index and values don't form a table")
    return template, index, values


def lookup(index, values, load):
    """Linear in load, and beyond the ends along the end segments, as STA reads a table."""
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (load - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def read_figures(path):
    loads, slews, arrivals = {}, {}, {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words == ["end"]:
                ended = True
            elif ended:
                raise ValueError
            elif words[0] == "load" and len(words) == 4:
                loads[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "slew" and len(words) == 5:
                slews[words[1], words[2], words[3]] = float(words[4])
            elif words[0] == "arrival" and len(words) == 6:
                arrivals[words[1], words[2], words[3], words[4]] = float(words[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ViewError(f"{path}:{number}: unparsed line '{line}'") from None
    if not ended:
        raise ViewError(f"{path} stops before its end line")
    return loads, slews, arrivals


def timing_group(related, tables, shifts, min_max, indent):
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{related}";',
             f"{indent}  timing_type : rising_edge;"]
    if min_max == "min":
        lines.append(f'{indent}  sdf_cond : "{EARLY_CONDITION}";')
    for name in TABLES:
        template, index, values = tables[name]
        values = [value + shifts[min_max, name] for value in values]
        lines += [f"{indent}  {name}({template}) {{",
                  f'{indent}    index_1("{", ".join(f"{value:.5f}" for value in index)}");',
                  f'{indent}    values("{",".join(f"{value:.5f}" for value in values)}");',
                  f"{indent}  }}"]
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def fix_pin(body, pin, load, slews, arrivals, used):
    """The pin's body with its clock-to-output tables set to the block's port figures."""
    match = re.search(r"capacitance\s*:\s*([-\d.eE+]+)\s*;", body)
    if not match:
        raise ViewError(f"pin {pin}: no capacitance")
    total, outside = load
    if abs(float(match.group(1)) + outside - total) > LOAD_TOLERANCE:
        raise ViewError(f"pin {pin}: capacitance {match.group(1)} and outside load {outside:g}"
                        f" don't add up to the block's {total:g} fF")

    timings = groups(body, "timing")
    related_pins = []
    pieces = []
    position = 0
    for start, end, _ in timings:
        text = body[start:end]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', text)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
        if not related or not kind or kind.group(1) != "rising_edge":
            raise ViewError(f"pin {pin}: timing group other than rising_edge from one clock pin")
        related = related.group(1)
        if related in related_pins:
            raise ViewError(f"pin {pin}: two groups from {related}")
        related_pins.append(related)
        if re.search(r"\b(sdf_cond|when)\b", text):
            raise ViewError(f"pin {pin}: conditional group from {related}")
        tables = {name: read_table(text, name, pin) for name in TABLES}

        shifts = {}
        for name in TABLES:
            _, index, values = tables[name]
            edge = EDGES[name]
            at_load = lookup(index, values, total)
            for min_max in ("max", "min"):
                if name.startswith("cell"):
                    key = (pin, related, min_max, edge)
                    if key not in arrivals:
                        raise ViewError(f"pin {pin}: no {min_max} {edge} arrival from {related} in the block")
                    used.add(key)
                    shifts[min_max, name] = arrivals[key] - at_load
                else:
                    if (pin, min_max, edge) not in slews:
                        raise ViewError(f"pin {pin}: no {min_max} {edge} slew in the block")
                    shifts[min_max, name] = slews[pin, min_max, edge] - at_load
                    if min(values) + shifts[min_max, name] <= 0:
                        raise ViewError(f"pin {pin}: {name} would fall to zero or below")
            if name.startswith("cell") and shifts["min", name] > shifts["max", name]:
                raise ViewError(f"pin {pin}: min {name} from {related} above its max")
        indent = re.search(r"([ \t]*)$", body[:start]).group(1)
        pieces += [body[position:start],
                   timing_group(related, tables, shifts, "max", indent).lstrip() + "\n"
                   + timing_group(related, tables, shifts, "min", indent)]
        position = end
    pieces.append(body[position:])
    return "".join(pieces)


def fix_view(view, figures):
    loads, slews, arrivals = read_figures(figures)
    text = view.read_text()
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise ViewError(f"{view} has {len(cells)} cells, not one")
    cell_start, cell_end, _ = cells[0]
    cell = text[cell_start:cell_end]

    used = set()
    outputs = set()
    pieces = []
    position = 0
    for start, end, pin in groups(cell[cell.index("{") + 1:], "pin"):
        start += cell.index("{") + 1
        end += cell.index("{") + 1
        body = cell[start:end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        outputs.add(pin)
        if pin not in loads:
            raise ViewError(f"pin {pin}: no figures from the block")
        pieces += [cell[position:start], fix_pin(body, pin, loads[pin], slews, arrivals, used)]
        position = end
    pieces.append(cell[position:])

    if set(loads) != outputs:
        raise ViewError(f"outputs in the block but not in the view: {sorted(set(loads) - outputs)}")
    unused = sorted(key for key in arrivals if key not in used)
    if unused:
        raise ViewError(f"block arrivals with no arc in the view: {unused[:4]}")

    part = view.with_name(view.name + ".part")
    part.write_text(text[:cell_start] + "".join(pieces) + text[cell_end:])
    part.replace(view)
    return len(outputs), len(used) // 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, help="Liberty view from write_timing_model, rewritten in place")
    parser.add_argument("figures", type=Path, help="port figures from handoff_view.tcl")
    args = parser.parse_args()
    try:
        outputs, arcs = fix_view(args.view, args.figures)
    except (ViewError, OSError) as error:
        print(f"handoff_view_fix: {args.view}: {error}", file=sys.stderr)
        return 1
    print(f"handoff_view_fix: {args.view}: {arcs} clock-to-output arcs of {outputs} outputs"
          " set to the block's port figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
