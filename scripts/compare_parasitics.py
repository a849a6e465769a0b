#!/usr/bin/env python3
"""Compare two SPEF files net by net.

Usage: compare_parasitics.py FIRST.spef SECOND.spef NET_PATTERN... [--top N]

For each net that matches a pattern (fnmatch, on the names as written in the
netlist), prints total capacitance, resistor count, total resistance and the
largest Elmore delay from the driver to a sink in either file. With --top N,
the N nets with the largest Elmore difference among all common nets follow.
"""

import fnmatch
import heapq
import sys


def read_spef(path):
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        section = None
        net = None
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = {"total": float(total) * units["C"], "conn": [], "cap": {}, "res": []}
                nets[name] = net
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                fields = line.split()
                net["conn"].append((resolve(fields[1], names), fields[2]))
            elif section == "cap":
                fields = line.split()
                node = resolve(fields[1], names)
                value = float(fields[-1]) * units["C"]
                net["cap"][node] = net["cap"].get(node, 0.0) + value
            elif section == "res":
                fields = line.split()
                net["res"].append((resolve(fields[1], names), resolve(fields[2], names),
                                   float(fields[3]) * units["R"]))
    return nets


def resolve(node, names):
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        head = names.get(head, head)
        node = head + (":" + tail if tail else "")
    return node.replace("\\", "")


def summary(net):
    """Total C (fF), resistor count, total R (ohm), worst Elmore delay (ps)."""
    total_r = sum(r for _, _, r in net["res"])
    graph = {}
    for a, b, r in net["res"]:
        graph.setdefault(a, []).append((b, r))
        graph.setdefault(b, []).append((a, r))
    drivers = [node for node, direction in net["conn"] if direction == "O"]
    ports_in = [node for node, direction in net["conn"] if direction == "I" and ":" not in node]
    sinks = [node for node, direction in net["conn"] if direction == "I" and ":" in node]
    roots = drivers or ports_in
    if not roots or not graph:
        return net["total"], len(net["res"]), total_r, 0.0
    # Shortest-resistance tree from the driver; Elmore on that tree.
    root = roots[0]
    distance = {root: 0.0}
    parent = {root: None}
    heap = [(0.0, root)]
    order = []
    while heap:
        d, node = heapq.heappop(heap)
        if d > distance[node]:
            continue
        order.append(node)
        for other, r in graph.get(node, []):
            if other not in distance or d + r < distance[other]:
                distance[other] = d + r
                parent[other] = (node, r)
                heapq.heappush(heap, (d + r, other))
    downstream = {node: net["cap"].get(node, 0.0) for node in order}
    for node in reversed(order):
        if parent[node]:
            downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node] * 1e-3  # ohm * fF = 1e-3 ps
    worst = max((delay.get(sink, 0.0) for sink in sinks), default=0.0)
    return net["total"], len(net["res"]), total_r, worst


def main():
    args = sys.argv[1:]
    top = 0
    if "--top" in args:
        index = args.index("--top")
        top = int(args[index + 1])
        del args[index:index + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    first, second = read_spef(args[0]), read_spef(args[1])
    if not first or not second:
        sys.exit("ERROR a SPEF file holds no nets")
    patterns = args[2:]
    print(f"{'net':48s} {'C1 fF':>8s} {'C2 fF':>8s} {'R# 1':>6s} {'R# 2':>6s} {'R1 ohm':>9s} {'R2 ohm':>9s} "
          f"{'T1 ps':>7s} {'T2 ps':>7s}")
    shown = 0
    for name in sorted(first):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        if name not in second:
            print(f"{name:48s} missing in the second file")
            continue
        a, b = summary(first[name]), summary(second[name])
        print(f"{name:48s} {a[0]:8.2f} {b[0]:8.2f} {a[1]:6d} {b[1]:6d} {a[2]:9.1f} {b[2]:9.1f} {a[3]:7.2f} {b[3]:7.2f}")
        shown += 1
    if patterns and not shown:
        sys.exit("ERROR no net matches " + " ".join(patterns))
    if top:
        rows = []
        for name in first.keys() & second.keys():
            a, b = summary(first[name]), summary(second[name])
            rows.append((b[3] - a[3], name, a, b))
        rows.sort(reverse=True)
        print(f"\nlargest Elmore differences (second minus first), of {len(rows)} common nets")
        for diff, name, a, b in rows[:top]:
            print(f"{name:48s} {a[0]:8.2f} {b[0]:8.2f} {a[1]:6d} {b[1]:6d} {a[2]:9.1f} {b[2]:9.1f} {a[3]:7.2f} {b[3]:7.2f}")
        ca = sum(summary(first[n])[0] for n in first.keys() & second.keys())
        cb = sum(summary(second[n])[0] for n in first.keys() & second.keys())
        print(f"\ntotal capacitance of common nets: {ca:.1f} fF against {cb:.1f} fF")


if __name__ == "__main__":
    main()
