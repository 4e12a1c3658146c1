#!/usr/bin/env python3
# =============================================================================
# break_chain.py: netlist copy with one scan hop cut or swapped
# =============================================================================

# The broken copy is the bad input of make scan-flush-selftest. A cut ties
# the SI pin of one scan flop to 0. A swap exchanges the SI nets of two scan
# flops, so part of a chain closes on itself and the chain grows shorter.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan hop cut or two hops swapped")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--fault", choices=("cut", "swap"), required=True)
    parser.add_argument("--flop", type=int, default=100, help="index of the scan flop in file order")
    parser.add_argument("--other", type=int, default=400, help="index of the second flop of a swap")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    hops = [match for match in re.finditer(r"(SDFH\w+\s+\S+\s*\(.*?\.SI\()([^)]*)(\))", text, re.S)]
    if len(hops) <= max(args.flop, args.other):
        sys.exit(f"error: {args.netlist} has only {len(hops)} scan flops")

    first = hops[args.flop]
    if args.fault == "cut":
        edits = {first: "1'b0"}
    else:
        second = hops[args.other]
        edits = {first: second[2], second: first[2]}

    # Edits from the end, so earlier offsets stay valid
    for match in sorted(edits, key=lambda hop: hop.start(2), reverse=True):
        text = text[:match.start(2)] + edits[match] + text[match.end(2):]
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    for match in edits:
        name = re.match(r"SDFH\w+\s+(\S+)", match[1])[1]
        print(f"{args.fault}: SI of {name} now {edits[match]}, was {match[2]}")


if __name__ == "__main__":
    main()
