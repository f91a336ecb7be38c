import csv
import sys
from collections import defaultdict
from fnmatch import fnmatch

# parts of the design by the names that the flow gives its cells, first match wins
PARTS = [
    ("clock trunk and H-tree", ["clk_root", "clk_trunk_*", "clk_h*"], None),
    ("clock tap buffers", ["clk_tap_*"], None),
    ("clock SRAM buffers", ["clk_sram_*"], None),
    ("clock pad buffers", ["clk_pad_*"], None),
    ("clock leaf buffers", ["clkbuf_*", "clock_split_*"], None),
    ("apb_clk buffers", ["apb_clk_*"], None),
    ("clock gates", ["*"], "sg13g2_slgcp_*"),
    ("SRAMs", ["*"], "RM_IHPSG13_*"),
    ("hold buffers", ["hold*"], None),
    ("flip-flops and latches", ["*"], "sg13g2_sdf*"),
    ("flip-flops and latches", ["*"], "sg13g2_dl[lh]*"),
]


def part_of(instance, cell):
    for label, names, cells in PARTS:
        if any(fnmatch(instance, name) for name in names) and (cells is None or fnmatch(cell, cells)):
            return label
    return "other logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_parts.py INSTANCES_TSV")
    totals = defaultdict(lambda: [0, 0.0])
    with open(sys.argv[1]) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("power_parts: no instance power in %s" % sys.argv[1])
    for row in rows:
        entry = totals[part_of(row["instance"], row["cell"])]
        entry[0] += 1
        entry[1] += float(row["total_w"])
    for label, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print("%-26s %8d cells %9.3f mW" % (label, count, watts * 1e3))
    print("%-26s %8d cells %9.3f mW" % ("total", sum(v[0] for v in totals.values()),
                                         sum(v[1] for v in totals.values()) * 1e3))


main()
