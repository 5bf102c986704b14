#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(master):
    if master.startswith("pmsc_"):
        return "block"
    if not master.endswith(("_L", "_R", "_SL")):
        return "macro"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1

    kinds = Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
    cells = sum(count for master, count in masters.items() if kind(master) not in ("macro", "block"))
    flops = sum(count for master, count in masters.items() if master.startswith(("DFF", "SDF")))
    slvt = sum(count for master, count in masters.items() if master.endswith("_SL"))

    print(f"netlist        {path}")
    print(f"cells          {cells}")
    print(f"logic cells    {kinds['logic']}")
    print(f"buffers        {kinds['buffer']}")
    print(f"ties           {kinds['tie']}")
    print(f"flops          {flops}")
    print(f"macros         {kinds['macro']}")
    print(f"blocks         {kinds['block']}")
    print(f"slvt share     {100.0 * slvt / max(cells, 1):.1f}%")


if __name__ == "__main__":
    main(sys.argv[1])
