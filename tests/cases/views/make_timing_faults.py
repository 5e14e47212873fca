#!/usr/bin/env python3
# Faulty timing views for the timing view check

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))


def pin_block(text, name):
    """Start and end of a pin group in a Liberty text."""
    start = text.index(f'    pin("{name}") {{')
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


def scaled(match, factor):
    numbers = re.sub(r'-?\d+(\.\d+)?', lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    with open(os.path.join(HERE, "timing_ff.lib")) as handle:
        text = handle.read()

    # Give y the clock-to-output of a slower corner, as a view written with that corner also loaded would
    start, end = pin_block(text, "y")
    block = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)', lambda match: scaled(match, 2.0), text[start:end])
    with open(os.path.join(HERE, "timing_ff_slow_output.lib"), "w") as handle:
        handle.write(text[:start] + block + text[end:])

    # Leave out the arcs from b and c to z
    start, end = pin_block(text, "z")
    block = re.sub(r'\n      timing\(\) \{.*?\n      \}', "", text[start:end], flags=re.S)
    with open(os.path.join(HERE, "timing_ff_no_arc.lib"), "w") as handle:
        handle.write(text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
