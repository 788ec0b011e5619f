#!/usr/bin/env python3
"""Cells and flops of the top's own logic by unit and by instance.

Reads the JSON statistics of the hierarchical synthesis
(flow/common/synth_modules.tcl), in which read_slang --keep-hierarchy gives
every instance a module of its own, named MODULE$PATH. Kit cells are counted;
the tiles and the result buffer macros are left out. A unit is the longest
listed instance path that a module's path starts with.
Usage: module_cells.py STAT.json > TABLE.txt
"""
import json
import re
import sys

# Units of the top, as the specification names them, by instance path.
UNITS = [
    ("fill router", ["tsa_top.u_command.u_fill_router"]),
    ("ingress", ["tsa_top.u_command.u_ingress"]),
    ("command and sequencer", ["tsa_top.u_command"]),
    ("lane control and queues", ["tsa_top.u_result_path.g_lane"]),
    ("reduction and requantizer", ["tsa_top.u_result_path", "tsa_top.u_result_path.g_buffer[*].u_requant"]),
    ("result path and FIFOs", ["tsa_top.u_result_path.g_buffer[*].u_fifo"]),
    ("egress", ["tsa_top.u_result_path.u_egress"]),
    ("APB", ["tsa_top.u_apb"]),
    ("top and reset", ["tsa_top"]),
]
KIT = re.compile(r"_ASAP7_75t_[A-Z]+$")
KEYS = ("cells", "flops", "gates", "buffers")


def path_of(module):
    name = module.lstrip("\\")
    return name.split("$", 1)[1] if "$" in name else name


def covers(prefix, path):
    pattern = re.escape(prefix).replace(r"\[\*\]", r"\[\d+\]")
    return re.match(pattern + r"(\.|\[|$)", path) is not None


def unit_of(path):
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if covers(prefix, path) and (best is None or len(prefix) > len(best[1])):
                best = (unit, prefix)
    if best is None:
        sys.exit(f"module_cells.py: no unit for instance {path}")
    return best[0]


def main():
    with open(sys.argv[1]) as file:
        text = file.read()
    modules = json.loads(text[text.index("{"):])["modules"]
    if not any(path_of(m) == "tsa_top" for m in modules):
        sys.exit("module_cells.py: no module tsa_top in the statistics")
    rows = {}
    for module, data in modules.items():
        counts = dict.fromkeys(KEYS, 0)
        for kind, count in data.get("num_cells_by_type", {}).items():
            if not KIT.search(kind):
                continue
            counts["cells"] += count
            counts["flops"] += count if re.match(r"(DFF|SDF)", kind) else 0
            counts["gates"] += count if kind.startswith("ICG") else 0
            counts["buffers"] += count if re.match(r"(BUF|INV|HB)", kind) else 0
        rows[path_of(module)] = counts

    total = {k: sum(r[k] for r in rows.values()) for k in KEYS}
    units = {unit: dict.fromkeys(KEYS, 0) for unit, _ in UNITS}
    for path, counts in rows.items():
        for key in KEYS:
            units[unit_of(path)][key] += counts[key]

    print(f"hierarchical synthesis of tsa_top: {total['cells']} kit cells, {total['flops']} flops, "
          f"{total['gates']} clock gates, {total['buffers']} buffers and inverters")
    print()
    print(f"{'unit':28} {'cells':>7} {'flops':>7} {'gates':>6} {'buf/inv':>8}")
    for unit, _ in UNITS:
        u = units[unit]
        print(f"{unit:28} {u['cells']:7d} {u['flops']:7d} {u['gates']:6d} {u['buffers']:8d}")
    print(f"{'total':28} {total['cells']:7d} {total['flops']:7d} {total['gates']:6d} {total['buffers']:8d}")

    # Instances two levels below the top, with everything beneath them, and
    # lane and buffer generate blocks folded into one row each.
    groups = {}
    for path, counts in rows.items():
        parts = re.sub(r"\[\d+\]", "[*]", path).split(".")
        key = ".".join(parts[:4]) if len(parts) > 2 and parts[2].startswith("g_") else ".".join(parts[:3])
        group = groups.setdefault(key, dict.fromkeys(KEYS, 0))
        for k in KEYS:
            group[k] += counts[k]
    print()
    print(f"{'instance (all copies)':52} {'cells':>7} {'flops':>7} {'gates':>6} {'buf/inv':>8}")
    for key in sorted(groups, key=lambda k: -groups[k]["cells"]):
        g = groups[key]
        print(f"{key:52} {g['cells']:7d} {g['flops']:7d} {g['gates']:6d} {g['buffers']:8d}")


if __name__ == "__main__":
    main()
