#!/usr/bin/env python3
import csv
import sys

LABELS = {
    "west_inputs_skid": "west inputs and skid registers",
    "window_filter": "window filter",
    "crossbar_arbiters": "crossbar and arbiters",
    "spine_stations": "spine stations",
    "partition_ports_top": "partition port registers, top side",
    "partition_ports_partition": "partition port registers, partition side",
    "pending_hit_merge": "pending-buffer hit and merge",
    "subbank_rmw": "sub-bank read-modify-write",
    "sram_inputs": "SRAM inputs",
    "sram_read_scanner": "SRAM read data into the scanner",
    "scanner_compaction": "scanner compaction",
    "egress_queue_merge": "egress queues and merge",
    "east_ports": "east inputs and outputs",
    "ring": "ring and crossings",
    "other": "other",
}

PARTITION = ["partition_ports_partition", "pending_hit_merge", "subbank_rmw", "sram_inputs",
             "sram_read_scanner", "scanner_compaction", "ring"]
TOP = ["west_inputs_skid", "window_filter", "crossbar_arbiters", "spine_stations", "partition_ports_top",
       "partition_ports_partition", "egress_queue_merge", "east_ports", "ring"]
FLAT = ["west_inputs_skid", "window_filter", "crossbar_arbiters", "spine_stations", "partition_ports_top",
        "partition_ports_partition", "pending_hit_merge", "subbank_rmw", "sram_inputs", "sram_read_scanner",
        "scanner_compaction", "egress_queue_merge", "east_ports", "ring"]
SCOPES = {"partition": PARTITION, "top": TOP, "flat": FLAT}
TITLES = {"partition": "Partition alone", "top": "Top with the partition's timing views",
          "flat": "Flat, both netlists"}
FIELDS = ["scope", "corner", "class", "check", "endpoints", "worst_slack_ps", "failing", "depth",
          "skew_ps", "cell_ps", "wire_ps", "start", "end"]


class TableError(Exception):
    pass


def number(text, row, field):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{row['_source']}: {field} '{text}' is not a number")


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise TableError(f"{path}: header is not {','.join(FIELDS)}")
            for line, row in enumerate(reader, start=2):
                row["_source"] = f"{path}:{line}"
                if None in row or any(row[field] is None for field in FIELDS):
                    raise TableError(f"{row['_source']}: row has {len(row) - 1} fields, not {len(FIELDS)}")
                if row["scope"] not in SCOPES or row["corner"] not in ("SS", "FF"):
                    raise TableError(f"{row['_source']}: unknown scope or corner")
                if row["check"] not in ("max", "min"):
                    raise TableError(f"{row['_source']}: check '{row['check']}' is neither max nor min")
                rows.append(row)
    return rows


def cell(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def collect(rows):
    classes = {}
    totals = {}
    for row in rows:
        key = (row["scope"], row["corner"])
        if row["class"] in ("total", "total_tns"):
            totals.setdefault(row["scope"], {})[(row["corner"], row["check"], row["class"])] = \
                number(row["worst_slack_ps"], row, "worst_slack_ps")
            continue
        if row["class"] not in LABELS:
            raise TableError(f"{row['_source']}: unknown class {row['class']}")
        entry = {"endpoints": int(number(row["endpoints"], row, "endpoints"))}
        if row["worst_slack_ps"] == "":
            if row["class"] != "other":
                raise TableError(f"{row['_source']}: class {row['class']} has no slack")
            entry["slack"] = None
        else:
            entry["slack"] = number(row["worst_slack_ps"], row, "worst_slack_ps")
            entry["failing"] = int(number(row["failing"], row, "failing"))
            entry["depth"] = int(number(row["depth"], row, "depth"))
            for field in ("skew_ps", "cell_ps", "wire_ps"):
                entry[field] = number(row[field], row, field)
            entry["start"] = row["start"]
            entry["end"] = row["end"]
        classes[key + (row["class"],)] = entry
    return classes, totals


def table(header, lines):
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def render(rows, scopes):
    classes, totals = collect(rows)
    out = []
    for scope in scopes:
        missing = [f"{name} at {corner}" for name in SCOPES[scope] + ["other"] for corner in ("SS", "FF")
                   if (scope, corner, name) not in classes]
        if missing:
            raise TableError(f"{scope}: no row for {', '.join(missing)}")
        title = TITLES[scope]
        out += [title, "~" * len(title), ""]
        lines = []
        for name in SCOPES[scope] + ["other"]:
            slow = classes[(scope, "SS", name)]
            fast = classes[(scope, "FF", name)]
            if slow["slack"] is None:
                lines.append([LABELS[name], "", "0", "", "", cell(fast["slack"])])
                continue
            split = f"{slow['skew_ps']:.1f} / {slow['cell_ps']:.1f} / {slow['wire_ps']:.1f}"
            lines.append([LABELS[name], cell(slow["slack"]), str(slow["failing"]), str(slow["depth"]), split,
                          cell(fast["slack"])])
        out += table(["class", "SS setup, ps", "failing", "depth", "skew / cell / wire, ps", "FF hold, ps"], lines)
        out.append("")
        total = totals.get(scope, {})
        wanted = [("SS", "max", "total"), ("SS", "max", "total_tns"), ("SS", "min", "total"),
                  ("SS", "min", "total_tns"), ("FF", "min", "total"), ("FF", "min", "total_tns")]
        absent = [" ".join(key) for key in wanted if key not in total]
        if absent:
            raise TableError(f"{scope}: no totals for {', '.join(absent)}")
        out += table(["check", "WNS, ps", "TNS, ps"], [
            ["setup at SS", cell(total[wanted[0]]), cell(total[wanted[1]])],
            ["hold at SS", cell(total[wanted[2]]), cell(total[wanted[3]])],
            ["hold at FF", cell(total[wanted[4]]), cell(total[wanted[5]])],
        ])
        out.append("")
    return "\n".join(out)


def main(arguments):
    scopes = []
    while arguments and arguments[0] == "--scope":
        scopes.append(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        print("usage: path_class_table.py [--scope SCOPE]... CSV...", file=sys.stderr)
        return 2
    try:
        rows = read_rows(arguments)
        found = [scope for scope in SCOPES if any(row["scope"] == scope for row in rows)]
        print(render(rows, scopes or found))
    except (TableError, OSError) as error:
        print(f"path_class_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
