#!/usr/bin/env python3
# Known misses

import argparse
import os
import re
import sys

LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "known_misses.tsv")
PARTS = ("top", "netlist", "onfi", "index", "crypt", "seeds")

# A bound such as {>=22.30} or {<=202} in a pattern matches a number no lower or no higher than its figure
BOUND = re.compile(r"\{(>=|<=)([0-9]+(?:\.[0-9]+)?)\}")


def compile_pattern(pattern):
    bounds = []

    def group(match):
        bounds.append((match.group(1), float(match.group(2))))
        return r"(?P<bound%d>[0-9]+(?:\.[0-9]+)?)" % (len(bounds) - 1)

    return re.compile(BOUND.sub(group, pattern)), bounds


def beyond(row, line):
    # Give the first figure of a matching line that passes its bound, or None
    match = row["allowed"].search(line)
    for index, (sense, limit) in enumerate(row["bounds"]):
        text = match.group("bound%d" % index)
        if text is None:
            continue
        figure = float(text)
        if (sense == ">=" and figure < limit) or (sense == "<=" and figure > limit):
            return "%s against the listed %s %g" % (text, sense, limit)
    return None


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
                allowed, bounds = compile_pattern(pattern)
            except re.error as problem:
                raise ValueError("%s:%d: bad pattern: %s" % (path, number, problem))
            if any((part, check, row) == (r["part"], r["check"], r["row"]) for r in rows):
                raise ValueError("%s:%d: %s %s %s listed twice" % (path, number, part, check, row))
            rows.append({"part": part, "check": check, "row": row, "allowed": allowed, "bounds": bounds,
                         "reason": reason})
    return rows


def find(rows, part, check):
    return [r for r in rows if r["part"] == part and r["check"] == check]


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

    entries = find(rows, arguments.part, arguments.check)
    if arguments.command == "listed":
        return 0 if entries else 1

    # Accept the failure only when every line is one that a row of the check allows at its figure
    lines = [line.rstrip("\n") for line in sys.stdin if line.strip()]
    name = "%s %s" % (arguments.part, arguments.check)
    if not entries:
        print("known_misses: %s is not listed" % name)
        return 1
    if not lines:
        print("known_misses: %s failed with no failure line" % name)
        return 1
    failures = 0
    matched = []
    for line in lines:
        entry = next((r for r in entries if r["allowed"].search(line)), None)
        if entry is None:
            print("known_misses: %s unexpected failure: %s" % (name, line.strip()))
            failures += 1
            continue
        figure = beyond(entry, line)
        if figure:
            print("known_misses: %s beyond its listed figure (%s, %s): %s" % (name, entry["row"], figure, line.strip()))
            failures += 1
            continue
        matched.append((entry, line))

    # A row whose case no longer fails must leave the list
    for entry in entries:
        if not any(found is entry for found, _ in matched) and not failures:
            print("known_misses: %s row %s met no failure line, remove it from the list" % (name, entry["row"]))
            failures += 1
    if failures:
        return 1
    for entry, line in matched:
        print("known_misses: %s listed miss (%s): %s" % (name, entry["row"], line.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
