#!/usr/bin/env python3
# Planted-fault check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tests", "mutation", "table.tsv")
COLUMNS = ["id", "file", "line", "operator", "original", "mutated"]
MINIMUM_ACTIVE = 3

# Fixed operator list: name, applies-to, pattern, replacement
OPERATORS = [
    ("equal_to_unequal", "rtl", r"==", "!="),
    ("unequal_to_equal", "rtl", r"!=", "=="),
    ("and_to_or", "rtl", r"&&", "||"),
    ("or_to_and", "rtl", r"\|\|", "&&"),
    ("less_to_less_equal", "rtl", r"(?<![<=])<(?![<=])", "<="),
    ("plus_to_minus", "rtl", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    ("constant_plus_one", "rtl", r"\b(\d+)'d(\d+)\b", None),
    ("invert_condition", "rtl", r"\bif \((.*)\)", None),
    ("site_to_neighbour", "lpf", r'SITE "([A-Z]+)(\d+)"', None),
    ("io_type_to_3v3", "lpf", r"IO_TYPE=LVCMOS(18|25)\b", "IO_TYPE=LVCMOS33"),
    ("frequency_halved", "lpf", r'FREQUENCY PORT "(\w+)" (\d+) MHZ', None),
]

SUITES = {
    "rtl/common": "tests/unit/common/run.sh",
    "rtl/ingest": "tests/unit/ingest/run.sh",
    "rtl/stripe": "tests/unit/stripe/run.sh",
    "rtl/tag": "tests/unit/tag/run.sh",
    "rtl/onfi": "tests/unit/onfi/run.sh",
    "rtl/bch": "tests/unit/bch/run.sh",
    "rtl/eth": "tests/unit/eth/run.sh",
    "rtl/host": "tests/unit/host/run.sh",
    "rtl/index": "tests/unit/index/run.sh",
    "rtl/crypt": "tests/unit/crypt/run.sh",
    "rtl/top": "tests/top/run.sh",
    "constraints": "flow/check_lpf.sh",
}


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "rtl"


def apply_operator(operator, text):
    name, _, pattern, replacement = next(o for o in OPERATORS if o[0] == operator)
    match = re.search(pattern, text)
    if match is None:
        return None
    if name == "constant_plus_one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{(value + 1) % (1 << min(int(width), 30))}"
        return text[:match.start()] + new + text[match.end():]
    if name == "invert_condition":
        return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]
    if name == "site_to_neighbour":
        return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + text[match.end():]
    if name == "frequency_halved":
        return text[:match.start()] + f'FREQUENCY PORT "{match.group(1)}" {int(match.group(2)) // 2} MHZ' + text[match.end():]
    return text[:match.start()] + replacement + text[match.end():]


def candidates(path):
    # List lines of a file that some operator changes, leaving comments alone
    kind = kind_of(path)
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "`", "input", "output", "inout", "parameter", "localparam")):
            continue
        for operator in OPERATORS:
            if operator[1] == kind and apply_operator(operator[0], text) not in (None, text):
                found.append((number, operator[0], text))
    return found


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) + 1:
                sys.exit(f"mutation: unparsed table line {line!r}")
            row = dict(zip(COLUMNS + ["state"], fields))
            rows.append(row)
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, drawn by tests/mutation/mutate.py draw. Rows are only ever added;\n")
        handle.write("# state is active, gone (line no longer in the file) or equivalent (shown to change nothing).\n")
        handle.write("# " + "\t".join(COLUMNS + ["state"]) + "\n")
        for row in rows:
            handle.write("\t".join(row[c] for c in COLUMNS + ["state"]) + "\n")


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed + len(rows))
    files = sorted(os.path.relpath(os.path.join(folder, name), ROOT)
                   for folder, _, names in os.walk(os.path.join(ROOT, "rtl"))
                   for name in names if name.endswith(".v"))
    # Draw only from files that some operator changes, because a draw on any other file used to add no row
    files = [f for f in files if not f.startswith("rtl/top/") and f.startswith(arguments.under) and candidates(f)]
    if not files:
        sys.exit(f"mutation: no RTL file under {arguments.under} that an operator changes")
    wanted = [("rtl", arguments.rtl), ("lpf", arguments.lpf)]
    next_id = len(rows) + 1
    for kind, count in wanted:
        pool = ["constraints/robin_top.lpf"] if kind == "lpf" else files
        for _ in range(count):
            path = generator.choice(pool)
            choices = candidates(path)
            number, operator, text = generator.choice(choices)
            rows.append({"id": f"M{next_id}", "file": path, "line": str(number), "operator": operator,
                         "original": text.strip(), "mutated": apply_operator(operator, text).strip(),
                         "state": "active"})
            print(f"mutation: drew M{next_id} {operator} at {path}:{number}")
            next_id += 1
    write_table(rows)


def locate(row):
    # Find the row's line, where it was or, if it moved, wherever it is now
    path = os.path.join(ROOT, row["file"])
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1].strip() == row["original"]:
        return number
    matches = [i + 1 for i, text in enumerate(lines) if text.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None


def suite_for(path):
    for prefix, suite in SUITES.items():
        if path.startswith(prefix):
            return suite
    return None


def run(arguments):
    rows = read_table()
    active = [r for r in rows if r["state"] == "active"]
    survived = 0
    checked = 0
    for row in active:
        number = locate(row)
        if number is None:
            print(f"mutation: {row['id']} line gone from {row['file']}, retire the row and draw another")
            survived += 1
            continue
        suite = suite_for(row["file"])
        if suite is None or not os.path.exists(os.path.join(ROOT, suite)):
            print(f"mutation: {row['id']} has no check for {row['file']}, FAIL")
            survived += 1
            continue
        work = tempfile.mkdtemp(prefix="mutant-")
        try:
            # Copy the checkout without its build outputs and plant the fault
            copy = os.path.join(work, "tree")
            shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
            os.makedirs(os.path.join(work, "build"))
            os.symlink(os.path.join(work, "build"), os.path.join(copy, "build"))
            target = os.path.join(copy, row["file"])
            with open(target) as handle:
                lines = handle.read().split("\n")
            planted = apply_operator(row["operator"], lines[number - 1])
            if planted is None or planted == lines[number - 1]:
                print(f"mutation: {row['id']} operator no longer applies, FAIL")
                survived += 1
                continue
            lines[number - 1] = planted
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            print(f"mutation: {row['id']} {row['operator']} at {row['file']}:{number}, running {suite}", flush=True)
            result = subprocess.run(["bash", suite], cwd=copy, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
            checked += 1
            if result.returncode == 0:
                print(f"mutation: {row['id']} SURVIVED: {suite} passed with the fault planted")
                survived += 1
            else:
                tail = result.stdout.decode(errors="replace").strip().split("\n")[-1]
                print(f"mutation: {row['id']} caught ({tail})")
        except subprocess.TimeoutExpired:
            print(f"mutation: {row['id']} check timed out, FAIL")
            survived += 1
        finally:
            shutil.rmtree(work, ignore_errors=True)
    kinds = {kind_of(r["file"]) for r in active}
    if len(active) < MINIMUM_ACTIVE or "lpf" not in kinds:
        print(f"mutation: {len(active)} active rows, need {MINIMUM_ACTIVE} with one in the constraints, FAIL")
        survived += 1
    print(f"{checked - min(checked, survived)} passed, {survived} failed")
    return 1 if survived else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, default=20261220)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--lpf", type=int, default=1)
    draw_parser.add_argument("--under", default="rtl/", help="draw the RTL faults only from files under this folder")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
