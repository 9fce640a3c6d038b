import re
import statistics
import sys

CLASSES = (
    ("before T1", re.compile(r"^t1_.*/D$")),
    ("scan shift", re.compile(r"/SI$|^scan_out")),
    ("slice boundary", re.compile(r"^u_slice_\d+/")),
    ("strip inputs", re.compile(r"^(tile_data|tile_valid|credit).*/D$")),
    ("output ports", re.compile(r"^[a-z_]+(\[\d+\])?$")),
)


def endpoint_class(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "other"


def read(path):
    slacks = {}
    with open(path) as text:
        for line in text:
            name, slack = line.split()
            slacks[name] = float(slack)
    return slacks


def main():
    repaired, routed, margin = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    drifts = {}
    for name, before in repaired.items():
        if before >= margin + 10 or name not in routed:
            continue
        drifts.setdefault(endpoint_class(name), []).append(routed[name] - before)
    missing = sum(1 for name, before in repaired.items() if before < margin + 10 and name not in routed)
    print(f"hold slack at FF after the reroute less that left by the repair, endpoints within {margin + 10:g} ps of the repair")
    print(f"{'class':14} {'endpoints':>9} {'median':>7} {'1st pct':>7} {'worst':>7}")
    for label, values in sorted(drifts.items()):
        values.sort()
        first = values[len(values) // 100]
        print(f"{label:14} {len(values):9d} {statistics.median(values):7.1f} {first:7.1f} {values[0]:7.1f}")
    print(f"endpoints read only before the reroute (slack after it at 40 ps or more): {missing}")


if __name__ == "__main__":
    main()
