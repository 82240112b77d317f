#!/usr/bin/env python3
"""Edge slot and write order tables of the specification, printed from rtl/ldpc_tables_pkg.sv."""

import argparse
import difflib
import os
import re
import sys

LAYERS = 3
SLOTS = 16

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPO, "rtl", "ldpc_tables_pkg.sv")

SLOT_TITLE = ".. list-table:: Edge slots in read order"


def read_package(path):
    """Tables of the package as [layer][index] lists of integers."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for name in ("SLOT_COL", "SLOT_B1", "SLOT_SHIFT", "WRITE_SLOT"):
        match = re.search(r"localparam\s+logic\s+[^=]*\b%s\s*=\s*\{(.*?)\};" % name, text, re.S)
        if match is None:
            raise SystemExit("doc_tables: %s not found in %s" % (name, path))
        rows = re.findall(r"\{([^{}]*)\}", match.group(1))
        values = [[int(item.split("'")[1][1:]) for item in row.split(",")] for row in rows]
        if len(values) != LAYERS or any(len(row) != SLOTS for row in values):
            raise SystemExit("doc_tables: %s is not %d x %d" % (name, LAYERS, SLOTS))

        # The package lists layer 2 and slot 15 first
        tables[name] = [list(reversed(row)) for row in reversed(values)]
    return tables


def row(cells):
    lines = ["   * - " + cells[0]]
    lines += ["     - " + cell for cell in cells[1:]]
    return lines


def table_text(tables):
    lines = [SLOT_TITLE, "   :header-rows: 1", ""]
    header = ["Read slot"]
    for layer in range(LAYERS):
        header += ["Layer %d block" % layer, "Part", "Shift"]
    lines += row(header)
    for slot in range(SLOTS):
        cells = [str(slot)]
        for layer in range(LAYERS):
            cells.append(str(tables["SLOT_COL"][layer][slot]))
            cells.append("B1" if tables["SLOT_B1"][layer][slot] else "B0")
            cells.append(str(tables["SLOT_SHIFT"][layer][slot]))
        lines += row(cells)

    lines += ["", ".. list-table:: Write order", "   :header-rows: 1", ""]
    lines += row(["Layer", "Read slots, write 0 first"])
    for layer in range(LAYERS):
        lines += row([str(layer), ", ".join(str(slot) for slot in tables["WRITE_SLOT"][layer])])
    return "\n".join(lines) + "\n"


def check(path, expected):
    """0 when the file holds the generated text exactly, followed by no further table rows."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    wanted = expected.rstrip("\n").split("\n")
    if SLOT_TITLE not in lines:
        print("doc_tables: %s has no table titled '%s'" % (path, SLOT_TITLE.split(":: ")[1]))
        return 1
    start = lines.index(SLOT_TITLE)
    found = lines[start:start + len(wanted)]
    after = lines[start + len(wanted)] if start + len(wanted) < len(lines) else ""
    if found == wanted and not after.startswith(" "):
        print("doc_tables: %s matches %s" % (path, os.path.relpath(PACKAGE_PATH, REPO)))
        return 0
    if found == wanted:
        found = lines[start:start + len(wanted) + 1]
    for line in difflib.unified_diff(found, wanted, path, "generated", lineterm=""):
        print(line)
    print("doc_tables: %s differs from %s" % (path, os.path.relpath(PACKAGE_PATH, REPO)))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=PACKAGE_PATH, help="generated package to read")
    parser.add_argument("--check", metavar="FILE", help="compare the tables in FILE instead of printing them")
    args = parser.parse_args()

    text = table_text(read_package(args.package))
    if args.check:
        return check(args.check, text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
