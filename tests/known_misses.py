#!/usr/bin/env python3
# Known misses

import argparse
import os
import re
import sys

LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "known_misses.tsv")
PARTS = ("top", "netlist", "onfi", "index", "crypt", "seeds")


def read_list(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not all(field.strip() for field in fields):
                raise ValueError("%s:%d: expected five tab-separated fields, found %d" % (path, number, len(fields)))
            part, check, row, pattern, reason = fields
            if part not in PARTS:
                raise ValueError("%s:%d: unknown part %s" % (path, number, part))
            if not re.fullmatch(r"DR-\d+|X-\d+", row):
                raise ValueError("%s:%d: review row %s is not a row id" % (path, number, row))
            try:
                allowed = re.compile(pattern)
            except re.error as problem:
                raise ValueError("%s:%d: bad pattern: %s" % (path, number, problem))
            if any((part, check) == (r["part"], r["check"]) for r in rows):
                raise ValueError("%s:%d: %s %s listed twice" % (path, number, part, check))
            rows.append({"part": part, "check": check, "row": row, "allowed": allowed, "reason": reason})
    return rows


def find(rows, part, check):
    return next((r for r in rows if r["part"] == part and r["check"] == check), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=LIST)
    commands = parser.add_subparsers(dest="command", required=True)
    classify = commands.add_parser("classify", help="judge the failure lines of a check read from stdin")
    classify.add_argument("part")
    classify.add_argument("check")
    listed = commands.add_parser("listed", help="exit 0 when a check is listed")
    listed.add_argument("part")
    listed.add_argument("check")
    commands.add_parser("show", help="print every listed miss")
    arguments = parser.parse_args()

    try:
        rows = read_list(arguments.list)
    except (OSError, ValueError) as problem:
        print("known_misses: %s" % problem)
        return 2

    if arguments.command == "show":
        for r in rows:
            print("%s\t%s\t%s\t%s" % (r["part"], r["check"], r["row"], r["reason"]))
        return 0

    entry = find(rows, arguments.part, arguments.check)
    if arguments.command == "listed":
        return 0 if entry else 1

    # Accept the failure only when every line is one the list allows
    lines = [line.rstrip("\n") for line in sys.stdin if line.strip()]
    if entry is None:
        print("known_misses: %s %s is not listed" % (arguments.part, arguments.check))
        return 1
    if not lines:
        print("known_misses: %s %s failed with no failure line" % (arguments.part, arguments.check))
        return 1
    unexpected = [line for line in lines if not entry["allowed"].search(line)]
    for line in unexpected:
        print("known_misses: %s %s unexpected failure: %s" % (arguments.part, arguments.check, line.strip()))
    if unexpected:
        return 1
    for line in lines:
        print("known_misses: %s %s listed miss (%s): %s" % (arguments.part, arguments.check, entry["row"], line.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
