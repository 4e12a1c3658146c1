#!/usr/bin/env python3
# =============================================================================
# remove_pin.py: a LEF or Liberty copy with one pin removed
# =============================================================================

"""Usage: remove_pin.py SOURCE TARGET PIN

Copies a LEF (*.lef) or a Liberty file (*.lib) and leaves out the one pin
PIN: in LEF the lines from 'PIN PIN' to 'END PIN', in Liberty the group
'pin("PIN") { ... }'. Fails when the pin is not there exactly once."""

import re
import sys


def without_lef_pin(text, pin):
    pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", re.M | re.S)
    return pattern.subn("", text)


def without_liberty_pin(text, pin):
    starts = [found.start() for found in re.finditer(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)]
    if len(starts) != 1:
        return text, len(starts)
    start = starts[0]
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = text.index("\n", position) + 1
                return text[:start] + text[end:], 1
    return text, 0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, pin = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    if source.endswith(".lef"):
        damaged, count = without_lef_pin(text, pin)
    elif source.endswith(".lib"):
        damaged, count = without_liberty_pin(text, pin)
    else:
        sys.exit(f"error: {source} is neither LEF nor Liberty")
    if count != 1:
        sys.exit(f"error: pin {pin} found {count} times in {source}")
    with open(target, "w") as handle:
        handle.write(damaged)
    print(f"written {target} without pin {pin}")


if __name__ == "__main__":
    main()
