#!/usr/bin/env python3
# RTL line coverage report

import argparse
import re
import sys
from pathlib import Path

TARGET = 90.0
PROCEDURAL = re.compile(r"^\s*(always\w*|initial)\b|\b(function|task)\b", re.MULTILINE)


def read_info(path):
    """Return {(file, line): hits} for the RTL files of one lcov file."""
    hits = {}
    current = None
    for text in open(path):
        text = text.strip()
        if text.startswith("SF:"):
            match = re.search(r"(?:^|/)(rtl/.*)$", text[3:])
            current = match.group(1) if match else None
        elif text.startswith("DA:") and current:
            number, count = text[3:].split(",")[:2]
            key = (current, int(number))
            hits[key] = hits.get(key, 0) + int(count)
    return hits


def read_exclusions(path, root):
    """Return the excluded lines and the entries that match no line."""
    excluded = {}
    stale = []
    for number, text in enumerate(open(path), 1):
        text = text.rstrip("\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"coverage: {path}:{number} is not 'file | line text | reason'")
        name, pattern, reason = fields
        source = root / name
        if not source.exists():
            stale.append((name, pattern, reason))
            continue
        # Match one line, or every line from a first to a last line with "first ... last"
        first, _, last = pattern.partition(" ... ")
        lines = [line.strip() for line in open(source)]
        found = False
        for start, line in enumerate(lines):
            if line != first:
                continue
            end = start
            if last:
                end = next((index for index in range(start, len(lines)) if lines[index] == last), None)
                if end is None:
                    continue
            for index in range(start, end + 1):
                excluded[(name, index + 1)] = reason
            found = True
        if not found:
            stale.append((name, pattern, reason))
    return excluded, stale


def tally(hits, excluded, names):
    table = {name: [0, 0] for name in names}
    for (name, line), count in hits.items():
        if (name, line) in excluded:
            continue
        table[name][0] += 1
        table[name][1] += count > 0
    return table


def percent(covered, total):
    return 100.0 * covered / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--markdown", help="also write the table as Markdown")
    parser.add_argument("group", nargs="+", help="NAME=FILE.info, one lcov file per set of runs")
    arguments = parser.parse_args()
    root = Path(arguments.root)

    # Read each set of runs
    groups = []
    for entry in arguments.group:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            print(f"coverage: {name} data {path} is missing")
            return 1
        hits = read_info(path)
        if not hits:
            print(f"coverage: {name} data {path} holds no RTL line")
            return 1
        groups.append((name, hits))
    combined = {}
    for _, hits in groups:
        for key, count in hits.items():
            combined[key] = combined.get(key, 0) + count
    if len(groups) > 1:
        groups.append(("all", combined))

    # Find RTL files that no run measured, because their lines would drop out of the total
    # Verilator puts line coverage points only in procedural code, so a file of instances and
    # continuous assignments alone has none and is only named.
    sources = sorted(str(path.relative_to(root)) for path in root.glob("rtl/*/*.v"))
    if not sources:
        print(f"coverage: no RTL file under {root / 'rtl'}")
        return 1
    measured = {key[0] for key in combined}
    unmeasured = []
    for name in sources:
        if name in measured:
            continue
        if PROCEDURAL.search(re.sub(r"//.*", "", (root / name).read_text())):
            unmeasured.append(name)
        else:
            print(f"coverage: {name} holds no procedural code, so it has no line coverage points")

    # Apply the exclusions
    excluded, stale = read_exclusions(arguments.exclusions, root)
    names = sorted({name for name, _ in combined} | {name for name, _ in excluded})
    counted = {key: reason for key, reason in excluded.items() if key in combined}
    print(f"coverage: {len(counted)} lines with coverage points excluded by {arguments.exclusions}")
    for (name, line), reason in sorted(counted.items()):
        state = "hit" if combined[(name, line)] > 0 else "not hit"
        print(f"coverage:   {name}:{line} ({state}) {reason}")
    for name, pattern, reason in stale:
        print(f"coverage: stale exclusion, no line '{pattern}' in {name}")

    # Print the table per file and the totals
    tables = [(name, tally(hits, excluded, names)) for name, hits in groups]
    header = "coverage: %-40s %6s" % ("file", "lines") + "".join(" %8s" % name for name, _ in tables)
    print(header)
    rows = []
    for name in names:
        total = tables[-1][1][name][0]
        figures = [percent(*reversed(table[name])) if table[name][0] else None for _, table in tables]
        rows.append((name, total, figures))
        print("coverage: %-40s %6d" % (name, total)
              + "".join(" %7.1f%%" % figure if figure is not None else " %8s" % "-" for figure in figures))
    totals = []
    for group_name, table in tables:
        lines = sum(value[0] for value in table.values())
        covered = sum(value[1] for value in table.values())
        totals.append((group_name, covered, lines))
        print(f"coverage: {group_name}: {covered} of {lines} RTL lines covered, {percent(covered, lines):.1f} %")

    if arguments.markdown:
        with open(arguments.markdown, "w") as out:
            out.write("| File | Lines | " + " | ".join(name for name, _ in tables) + " |\n")
            out.write("|---|---:|" + "---:|" * len(tables) + "\n")
            for name, total, figures in rows:
                cells = ["%.1f %%" % figure if figure is not None else "-" for figure in figures]
                out.write(f"| {name} | {total} | " + " | ".join(cells) + " |\n")
            cells = ["%.1f %% (%d of %d)" % (percent(covered, lines), covered, lines) for _, covered, lines in totals]
            out.write("| Total | %d | " % totals[-1][2] + " | ".join(cells) + " |\n")

    # Judge the combined figure against the release target
    _, covered, lines = totals[-1]
    for name in unmeasured:
        print(f"coverage: {name} has no coverage data in any run")
    if unmeasured:
        print(f"coverage: FAIL, {len(unmeasured)} of {len(sources)} RTL files have no figure")
        return 1
    if stale:
        print(f"coverage: FAIL, {len(stale)} stale exclusions")
        return 1
    if percent(covered, lines) < TARGET:
        print(f"coverage: FAIL, {percent(covered, lines):.1f} % is below the release target of {TARGET:.0f} %")
        return 1
    print(f"coverage: PASS, {percent(covered, lines):.1f} % meets the release target of {TARGET:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
