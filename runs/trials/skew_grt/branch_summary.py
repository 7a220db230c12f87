"""Summarize register clock arrivals by branch head, as written by branch_grt.tcl.

Usage: python3 branch_summary.py GRT_ARRIVALS ESTIMATED_ARRIVALS
Each input line: branch_head arrival_ps register_name. The two files must
cover the same registers; a register missing from either is an error.
"""
import collections
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 2)
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected head, arrival and register")
            table[fields[2].strip()] = (fields[0], float(fields[1]))
    return table


def main():
    routed, estimated = load(sys.argv[1]), load(sys.argv[2])
    if routed.keys() != estimated.keys():
        sys.exit("the two files name different registers")
    print("routed %.1f to %.1f ps, estimated %.1f to %.1f ps over %d pins" % (
        min(a for _, a in routed.values()), max(a for _, a in routed.values()),
        min(a for _, a in estimated.values()), max(a for _, a in estimated.values()), len(routed)))
    branches = collections.defaultdict(list)
    for name, (head, arrival) in routed.items():
        branches[head].append((arrival, estimated[name][1]))
    shifts = collections.defaultdict(list)
    spreads = {"under 100": [], "100 or more": []}
    for head, pairs in branches.items():
        kind = "ungated" if head.startswith("ungated") else "SRAM" if head == "port" else "gate"
        shift = statistics.mean(a for a, _ in pairs) - statistics.mean(e for _, e in pairs)
        shifts[kind].append(shift)
        if kind == "SRAM":
            continue
        spread = max(a for a, _ in pairs) - min(a for a, _ in pairs)
        spreads["under 100" if len(pairs) < 100 else "100 or more"].append(spread)
    for kind, values in shifts.items():
        print("%s branches: %d, routed minus estimated mean %.1f ps (%.1f to %.1f)" % (
            kind, len(values), statistics.mean(values), min(values), max(values)))
    for size, values in spreads.items():
        print("branches of %s registers: %d, median spread %.1f ps, largest %.1f ps" % (
            size, len(values), statistics.median(values), max(values)))


if __name__ == "__main__":
    main()
