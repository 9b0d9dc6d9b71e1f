#!/usr/bin/env python3
"""Write a copy of a scan chain definition with two flops of chain 0 swapped.

The scan shift simulation must fail on the copy: it is the bad input on which
the simulation is seen to fail once (make scan-shift-fail-once).
"""
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines()
    # The first line is the generator's comment, the second the header
    body = lines[2:]
    rows = [line.split(",") for line in body]
    first = [index for index, row in enumerate(rows) if row[0] == "0" and row[1] in ("0", "1")]
    if len(first) != 2:
        sys.exit("swap_chain: chain 0 has no positions 0 and 1")
    a, b = first
    rows[a][2], rows[b][2] = rows[b][2], rows[a][2]
    with open(target, "w") as handle:
        handle.write(f"# Copy of {source} with positions 0 and 1 of chain 0 swapped, by tests/scan/swap_chain.py\n")
        handle.write(lines[1] + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print(f"swap_chain: swapped {rows[b][2]} and {rows[a][2]} into {target}")


if __name__ == "__main__":
    main()
