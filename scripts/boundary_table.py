#!/usr/bin/env python3
"""Port timing at the block's pins, read from its Liberty views, as reStructuredText for the integration notes."""

import argparse
import re
import sys

CORNERS = ["SS", "TT", "FF"]
LOAD_FF = 5.0

# Port groups in the order of the interface, each with a pattern on the pin names
GROUPS = [
    ("``bs_valid``, ``bs_last``, ``bs_data``", r"bs_(valid|last|data\[\d+\])"),
    ("``bs_ready``", r"bs_ready"),
    ("``se_ready``, ``cg_ready``", r"(se|cg)_ready"),
    ("``se_valid``, ``se_data``", r"se_(valid|data\[\d+\])"),
    ("``cg_valid``, ``cg_data``", r"cg_(valid|data\[\d+\])"),
    ("AHB inputs, ``ahb_hresetn``", r"ahb_(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hresetn)"),
    ("``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``", r"ahb_(hrdata\[\d+\]|hreadyout|hresp)|irq"),
    ("``scan_in[0]`` to ``scan_in[14]``", r"scan_in\[([0-9]|1[0-4])\]"),
    ("``scan_in[15]``", r"scan_in\[15\]"),
]

# test_mode gates the scan outputs, so in func they are constant and have no arc


def blocks(text, keyword):
    """(name, body) of every 'keyword("name") { ... }' group, found by matching braces."""
    found = []
    for match in re.finditer(keyword + r'\("([^"]+)"\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def timings(body):
    """(related pin, timing type, {table name: (index, values)}) of each timing group of a pin."""
    found = []
    for part in body.split("timing()")[1:]:
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', part)
        kind = re.search(r"timing_type\s*:\s*(\w+)", part)
        tables = {}
        for name, content in re.findall(r"(\w+)\(\w+\)\s*\{([^}]*)\}", part):
            values = [float(value) for value in re.findall(r"-?[\d.]+", " ".join(
                re.findall(r'values\("([^"]*)"\)', content)))]
            index = re.search(r'index_1\("([^"]*)"\)', content)
            tables[name] = ([float(value) for value in index.group(1).split(",")] if index else [], values)
        if related and kind:
            found.append((related.group(1), kind.group(1), tables))
    return found


def at_load(index, values):
    if not index:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= LOAD_FF <= high:
            share = (LOAD_FF - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    sys.exit(f"boundary_table: a load of {LOAD_FF} fF lies outside the index {index}")


def read_view(path):
    """{pin: {"direction": d, "arcs": [(related, type, value over rise and fall)]}}"""
    with open(path) as file:
        text = file.read()
    pins = {}
    for name, body in blocks(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for related, kind, tables in timings(body):
            if kind in ("setup_rising", "hold_rising"):
                values = [max(tables[table][1]) for table in ("rise_constraint", "fall_constraint") if table in tables]
            elif kind == "rising_edge":
                values = [at_load(*tables[table]) for table in ("cell_rise", "cell_fall") if table in tables]
            else:
                continue
            if not values:
                sys.exit(f"boundary_table: {path}: {name} has a {kind} arc without values")
            arcs.append((related, kind, max(values) if kind != "rising_edge" else values))
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    if not pins:
        sys.exit(f"boundary_table: no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with edec_SS.lib, edec_TT.lib and edec_FF.lib")
    parser.add_argument("--commit", required=True, help="commit of the database that the views come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {corner: read_view(f"{args.views}/edec_{corner}.lib") for corner in CORNERS}
    rows = []
    for label, pattern in GROUPS:
        names = [name for name in views["SS"] if re.fullmatch(pattern, name)]
        if not names:
            sys.exit(f"boundary_table: no pin of {label} in the views")
        clocks = set()
        cells = []
        direction = views["SS"][names[0]]["direction"]
        for corner in CORNERS:
            setup, hold, latest, earliest = [], [], [], []
            for name in names:
                for related, kind, value in views[corner][name]["arcs"]:
                    clocks.add(related)
                    if kind == "setup_rising":
                        setup.append(value)
                    elif kind == "hold_rising":
                        hold.append(value)
                    else:
                        latest.append(max(value))
                        earliest.append(min(value))
            if direction == "input":
                if not setup or not hold:
                    sys.exit(f"boundary_table: {label} has no setup or hold arc at {corner}")
                cells += [f"{max(setup):.0f}", f"{max(hold):.0f}"]
            else:
                if not latest:
                    sys.exit(f"boundary_table: {label} has no clock-to-output arc at {corner}")
                cells += [f"{max(latest):.0f}", f"{min(earliest):.0f}"]
        if len(clocks) != 1:
            sys.exit(f"boundary_table: {label} is timed against {sorted(clocks)}")
        rows.append((direction, label, f"``{clocks.pop()}``", cells))

    lines = [f".. Written by scripts/boundary_table.py from the Liberty views of commit {args.commit}. Do not edit.", ""]
    for direction, title, first, second in (("input", "Inputs", "setup", "hold"),
                                             ("output", "Outputs", "latest", "earliest")):
        header = ["ports", "clock pin"] + [f"{corner} {word}" for corner in CORNERS for word in (first, second)]
        body = [[label, clock] + cells for kind, label, clock, cells in rows if kind == direction]
        widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [f"{title} (ps):", "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
                  rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"boundary_table: wrote {args.out}")


if __name__ == "__main__":
    main()
