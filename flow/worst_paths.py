#!/usr/bin/env python3
"""Worst-path reports of flow/worst_paths.tcl as reStructuredText list-tables, one a report.

Each report is one mode, one corner and one check. The table keeps the figures a run record needs:
slack, start, end, logic depth, cell and wire delay of the data path, and the largest cell arc.
A report whose rows do not add up to their data arrival is refused, as the timer session refuses
to write one.
"""
import argparse
import sys

COLUMNS = [
    "mode", "corner", "check", "rank", "slack_ns", "group", "capture_clock", "check_type",
    "startpoint", "endpoint", "end_edge", "depth", "cell_ns", "wire_ns", "launch_edge_ns",
    "launch_latency_ns", "input_ns", "capture_edge_ns", "capture_latency_ns", "crpr_ns",
    "data_arrival_ns", "required_ns", "limit_ns", "limit_arc", "limit_instance", "limit_cell",
    "hold_cells", "hold_cell_ns", "note", "database", "parasitics",
]
# Five figures of four decimals each, so their rounding stays within a quarter picosecond, on
# top of the session's own 1 ps.
TOLERANCE_NS = 0.00125


def read_report(path):
    rows = []
    header = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != COLUMNS:
                    sys.exit(f"{path}: columns are not those of flow/worst_paths.tcl")
                continue
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            total = sum(float(row[key]) for key in
                        ("launch_edge_ns", "launch_latency_ns", "input_ns", "cell_ns", "wire_ns"))
            if abs(total - float(row["data_arrival_ns"])) > TOLERANCE_NS:
                sys.exit(f"{path}:{number}: launch, input, cell and wire add up to {total:.4f} ns, "
                         f"not the data arrival {row['data_arrival_ns']} ns")
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no paths")
    for key in ("mode", "corner", "check", "database", "parasitics"):
        if len({row[key] for row in rows}) != 1:
            sys.exit(f"{path}: more than one {key}")
    return rows


def literal(name):
    return f"``{name}``"


def table(rows):
    first = rows[0]
    caption = (f"Worst {first['check']} paths, {first['mode']} mode, {first['corner']} corner, ns "
               f"({first['database'].rsplit('/', 1)[-1]}, {first['parasitics'].rsplit('/', 1)[-1]})")
    lines = [
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "   :widths: 8 30 30 6 7 7 22",
        "",
    ]
    header = ["slack", "start", "end", "depth", "cell", "wire", "limiting cell arc"]
    body = []
    for row in rows:
        limit = (f"{literal(row['limit_instance'])} {row['limit_cell']} {row['limit_arc']} "
                 f"{float(row['limit_ns']):.3f}")
        body.append([f"{float(row['slack_ns']):+.3f}", literal(row["startpoint"]),
                     literal(row["endpoint"]), row["depth"], f"{float(row['cell_ns']):.3f}",
                     f"{float(row['wire_ns']):.3f}", limit])
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="TSV reports of flow/worst_paths.tcl")
    args = parser.parse_args()
    tables = [table(read_report(path)) for path in args.reports]
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
