#!/usr/bin/env python3
"""Path summary: one line per path of a report_checks text (start, end, slack, levels)."""

import re
import sys


def summarize(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"\s(\S+)/\S+ \((sg13g2_\w+|RM_\w+)\)", arrival)
        # the launching register is no level, and neither are buffers and inverters
        logic = [cell for _, cell in cells[1:] if not re.match(r"sg13g2_(buf|inv)_", cell)]
        yield start, end, slack, len(cells) - 1, len(logic)


def main():
    text = open(sys.argv[1]).read()
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    paths = sorted(summarize(text), key=lambda path: path[2])[:count]
    print(f"{'slack':>7}  {'levels':>6}  {'logic':>5}  start -> end")
    for start, end, slack, levels, logic in paths:
        print(f"{slack:7.3f}  {levels:6d}  {logic:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
