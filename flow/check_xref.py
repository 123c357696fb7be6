#!/usr/bin/env python3
# Document cross-references

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Short forms of titles, and the document meant where two share a title
ALIASES = {
    "robin-ssr": "README.md",
    "index": "doc/index.rst",
    "throughput": "doc/throughput.rst",
    "specification": "doc/specification.rst",
    "Test vectors": "tests/cases/README.rst",
}

# Top-level folders of the checkout that a cited path can start with
PATH_ROOTS = (".ci", "constraints", "doc", "flow", "model", "rtl", "runs", "sim", "tests")
PATH = re.compile(r"(?<![\w./$-])(?:%s)/[\w./<>*-]*" % "|".join(re.escape(r) for r in PATH_ROOTS))

ITEM = r'(?:"[^"]+"|``[^`]+``|`[^`]+`)'
SEPARATOR = re.compile(r", and |, | and | or ")
# Words that make "the ... document" a description and not a short title
FILLER = {"and", "as", "at", "by", "citing", "each", "earlier", "every", "first", "for", "from", "in", "last",
          "later", "next", "of", "on", "other", "own", "same", "that", "this", "to", "which", "whole", "with"}
CODE = re.compile(r"``[^`]+``|`[^`]+`")
UNDERLINE = re.compile(r"([=\-~^*#\"+])\1+$")


class Document:
    def __init__(self, path, title, sections, rules, paragraphs):
        self.path = path
        self.title = title
        self.sections = sections
        self.rules = rules
        self.paragraphs = paragraphs


def read_document(root, path):
    with open(os.path.join(root, path), encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    markdown = path.endswith(".md")

    # Find the headings
    headings = {}
    for number, line in enumerate(lines):
        if markdown:
            match = re.match(r"(#+) +(.+?) *$", line)
            if match and not in_fence(lines, number):
                headings[number] = match.group(2)
        elif number + 1 < len(lines):
            text = line.strip()
            below = lines[number + 1].strip()
            if text and line == line.lstrip() and UNDERLINE.match(below) and len(below) >= len(text) \
                    and not UNDERLINE.match(text):
                headings[number] = text
    title = headings.pop(min(headings)) if headings else None

    # Count the numbered rules below each heading
    rules = {}
    current = None
    for number, line in enumerate(lines):
        if number in headings:
            current = headings[number]
            rules[current] = 0
        elif current and re.match(r"\d+\. ", line):
            rules[current] += 1

    # Split into paragraphs, list items and table cells
    paragraphs = []
    buffer = []
    fence = False
    section = None

    def flush():
        if buffer:
            paragraphs.append((buffer[0][0], " ".join(text for _, text in buffer), fence, section))
            buffer.clear()

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if number - 1 in headings:
            flush()
            section = headings[number - 1]
        if markdown and text.startswith("```"):
            flush()
            fence = not fence
            continue
        if not text or (UNDERLINE.match(text) and not fence):
            flush()
            continue
        if markdown and text.startswith("|") and not fence:
            flush()
            for cell in text.strip("|").split(" | "):
                if cell.strip() and not re.fullmatch(r"[\s:|-]+", cell):
                    paragraphs.append((number, cell.strip(), False, section))
            continue
        if re.match(r"(\* )?- |\d+\. |[-*] ", text):
            flush()
            text = re.sub(r"^(\* )?- |^[-*] ", "", text)
        buffer.append((number, text))
    flush()
    return Document(path, title, list(headings.values()), rules, paragraphs)


def in_fence(lines, number):
    return sum(1 for line in lines[:number] if line.strip().startswith("```")) % 2 == 1


class Checker:
    def __init__(self, root, allow_path, verbose):
        self.root = root
        self.verbose = verbose
        self.checked = 0
        self.failed = 0
        self.allow = {}
        self.allow_path = allow_path
        if allow_path:
            self.read_allow(allow_path)

        # Read every document
        paths = sorted(glob.glob(os.path.join(root, "doc", "*.rst")))
        paths += glob.glob(os.path.join(root, "README.md"))
        paths += sorted(glob.glob(os.path.join(root, "runs", "*.md")))
        paths += sorted(glob.glob(os.path.join(root, "runs", "*", "README.md")))
        self.documents = [read_document(root, os.path.relpath(path, root)) for path in paths]
        self.by_path = {document.path: document for document in self.documents}
        print(f"xref: {len(self.documents)} documents in {root}")

        # Index the titles, leaving a shared title to the alias table
        self.titles = {}
        shared = set()
        for document in self.documents:
            if document.title is None:
                continue
            if document.title in self.titles:
                shared.add(document.title)
            self.titles[document.title] = document
        for name, path in ALIASES.items():
            if path not in self.by_path and os.path.exists(os.path.join(root, path)):
                self.by_path[path] = read_document(root, path)
            if path in self.by_path:
                self.titles[name] = self.by_path[path]
                shared.discard(name)
        self.shared = shared
        self.run_titles = {document.title: document for document in self.documents
                           if document.path.startswith("runs" + os.sep) and document.title}

        # Read the review rows and the top-level scenarios
        self.rows = None
        review = os.path.join(root, "doc", "design_review.rst")
        if os.path.exists(review):
            with open(review, encoding="utf-8") as handle:
                self.rows = set(re.findall(r"^\s*\* - (DR-\d+)\s*$", handle.read(), re.M))
        self.scenarios = None
        runner = os.path.join(root, "tests", "top", "run.sh")
        if os.path.exists(runner):
            with open(runner, encoding="utf-8") as handle:
                self.scenarios = set(re.findall(r'^\s*"([a-z][a-z0-9_]*)[ "]', handle.read(), re.M))
        print(f"xref: {len(self.titles)} titles, {len(self.rows or ())} review rows, "
              f"{len(self.scenarios or ())} top-level scenarios")
        self.sources = {}

    def read_allow(self, path):
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or not fields[3].strip():
                    print(f"xref: FAIL {path}:{number}: an entry needs file, kind, text and reason")
                    self.failed += 1
                    continue
                self.allow[tuple(fields[:3])] = [number, 0]

    def allowed(self, document, kind, text):
        for key in ((document.path, kind, text), ("*", kind, text)):
            if key in self.allow:
                self.allow[key][1] += 1
                return True
        return False

    def result(self, document, line, kind, text, ok, problem=""):
        self.checked += 1
        if ok:
            if self.verbose:
                print(f"xref: ok {document.path}:{line}: {kind} {text}")
            return
        if self.allowed(document, kind, text):
            print(f"xref: allowed {document.path}:{line}: {kind} {text}")
            return
        self.failed += 1
        print(f"xref: FAIL {document.path}:{line}: {kind} {text}: {problem}")

    def external(self, prefix):
        for (path, kind, text), entry in self.allow.items():
            if kind == "document" and ends_with_name(prefix, text):
                entry[1] += 1
                if self.verbose:
                    print(f"xref: outside document {text}")
                return text
        return None

    def find_title(self, prefix):
        for name in sorted(self.titles, key=len, reverse=True):
            if ends_with_name(prefix, name):
                return name

        # Take "the tag engine chapter" as the title it shortens
        short = re.search(r"\b[Tt]he ((?:[\w-]+ ){1,4}?)(?:chapter|guide|document)$", prefix)
        if short:
            known = {title.lower(): title for title in self.titles}
            return known.get(short.group(1).strip().lower())
        return None

    def check(self):
        if not self.documents:
            self.fail_setup(self.root, "no documents to check")
        if self.rows is None:
            self.fail_setup("doc/design_review.rst", "no review table to check rows against")
        if self.scenarios is None:
            self.fail_setup("tests/top/run.sh", "no scenario list to check scenarios against")
        for name in sorted(self.shared):
            self.fail_setup(name, "title shared by several documents and not in the alias table")
        for document in self.documents:
            before = (self.checked, self.failed)
            if document.title is None:
                self.result(document, 1, "title", document.path, False, "document has no title")
            self.rule_section = None
            for line, text, code, section in document.paragraphs:
                if document.rules.get(section):
                    self.rule_section = (document, section)
                self.check_paths(document, line, text)
                if not code:
                    self.check_paragraph(document, line, text)
            print(f"xref: {document.path}: {self.checked - before[0]} references, "
                  f"{self.failed - before[1]} failed")

        # Flag allow entries that nothing needs any more
        for (path, kind, text), (number, uses) in self.allow.items():
            if uses == 0:
                self.fail_setup(f"{os.path.relpath(self.allow_path, self.root)}:{number}",
                                f"allow entry {kind} {text} matches nothing")

    def fail_setup(self, name, problem):
        self.failed += 1
        print(f"xref: FAIL {name}: {problem}")

    def check_paths(self, document, line, text):
        for match in PATH.finditer(text):
            path = match.group(0).rstrip(".")
            pattern = re.sub(r"<[^>]*>", "*", path)
            ok = bool(glob.glob(os.path.join(self.root, pattern)))
            self.result(document, line, "path", path, ok, "no such file or folder")

    def check_paragraph(self, document, line, text):
        plain = CODE.sub(lambda match: " " * len(match.group(0)), text)
        consumed = []

        # Note each title followed by a comma or a bracket, for the citations that come after it
        cited = []
        for match in re.finditer(r", | \(", plain):
            name = self.find_title(plain[:match.start()])
            if name:
                cited.append((match.start(), self.titles[name]))

        # Check the section citations
        for anchor in re.finditer(r"\b(sections?) (?=\S)", plain):
            start = anchor.end()
            if plain[:anchor.start()].endswith(", "):
                prefix = plain[:anchor.start() - 2]
                name = self.find_title(prefix)
                if name is None:
                    outside = self.external(prefix)
                    if outside:
                        self.checked += 1
                        continue
                    cited_as = last_words(prefix)
                    self.result(document, line, "document", cited_as, False,
                                "no document with this title, and not an allowed outside document")
                    continue
                target = self.titles[name]
            else:
                if not plain[start:start + 1].isupper():
                    continue
                target = context(cited, plain, anchor.start()) or document
            self.check_sections(document, line, plain, anchor.group(1) == "sections", start, target,
                                consumed)

        # Check the rules named beside a section without the word section
        for match in re.finditer(r"\brules? (\d+)", plain):
            if any(begin <= match.start() < end for begin, end in consumed):
                continue
            target = context(cited, plain, match.start()) or document
            heading = None
            for name in sorted(target.sections, key=len, reverse=True):
                if plain[:match.start()].endswith(name + " "):
                    heading = name
                    break
            after = re.match(r"(?: (?:to|and) \d+)* of ([A-Z][\w -]+)", plain[match.end():])
            if heading is None and after:
                heading = match_heading(after.group(1), 0, target.sections)
                if heading is None:
                    owners = [d for d in self.documents if match_heading(after.group(1), 0, d.sections)]
                    if len(owners) == 1:
                        target = owners[0]
                        heading = match_heading(after.group(1), 0, target.sections)
                if heading is None:
                    self.result(document, line, "rule", after.group(0).strip(), False,
                                "no section of that name holds numbered rules")
                    continue

            # Take a bare rule number from the rules cited last, or from the section it stands in
            if heading is None:
                if self.rule_section is None:
                    self.result(document, line, "rule", match.group(0), False,
                                "no section with numbered rules is cited before it")
                    continue
                target, heading = self.rule_section
            numbers = re.match(r"rules? (\d+(?:(?:, | and | to | or )\d+)*)", plain[match.start():])
            self.check_rules(document, line, target, heading, numbers.group(1))

        # Check the chapters named by a short form
        known = {title.lower() for title in self.titles}
        for match in re.finditer(r"\b[Tt]he ((?:[\w-]+ ){1,4}?)(chapter|guide|document)\b", plain):
            name = match.group(1).strip()
            if set(name.split()) & FILLER or plain.startswith(", section", match.end()):
                continue
            if name.lower() in known:
                self.result(document, line, "document", f"the {name} {match.group(2)}", True)
            elif self.external(f"{name} {match.group(2)}"):
                self.checked += 1
            else:
                self.result(document, line, "document", f"the {name} {match.group(2)}", False,
                            "no document with this title or short form")

        self.check_runs(document, line, plain)
        self.check_rows(document, line, plain)
        self.check_named_items(document, line, text)

    def check_sections(self, document, line, plain, plural, start, target, consumed):
        position = start
        found = 0
        while True:
            heading = match_heading(plain, position, target.sections)
            if heading is None:
                cited_as = re.split(r"[,.;:()]| and ", plain[position:])[0].strip()
                owners = [d.title for d in self.documents if cited_as in d.sections]
                hint = f", which is a section of {' and '.join(owners)}" if owners else ""
                self.result(document, line, "section", f"{target.title}, section {cited_as}", False,
                            f"no such section in {target.path}{hint}")
                return
            found += 1
            position += len(heading)
            self.result(document, line, "section", f"{target.title}, section {heading}", True)

            # Check rule numbers given after the section
            numbers = re.match(r",? rules? (\d+(?:(?:, | and | to | or )\d+)*)", plain[position:])
            if numbers:
                self.check_rules(document, line, target, heading, numbers.group(1))
                consumed.append((position, position + numbers.end()))
                position += numbers.end()

            separator = SEPARATOR.match(plain, position)
            if not plural or not separator:
                break
            if match_heading(plain, separator.end(), target.sections) is None and found >= 2:
                break
            position = separator.end()
        if plural and found < 2:
            self.result(document, line, "section", f"{target.title}, sections {plain[start:position]}",
                        False, "plural names one section")

    def check_rules(self, document, line, target, heading, numbers):
        count = target.rules.get(heading, 0)
        if count:
            self.rule_section = (target, heading)
        for number in re.findall(r"\d+", numbers):
            self.result(document, line, "rule", f"{target.title}, section {heading}, rule {number}",
                        1 <= int(number) <= count, f"the section has {count} numbered rules")

    def check_runs(self, document, line, plain):
        for anchor in re.finditer(r"\brun records? (?=\S)", plain):
            position = anchor.end()
            rest = plain[position:]
            if rest.startswith("of "):
                cited_as = re.split(r"[,.;:()]", rest)[0].strip()
                self.result(document, line, "run", "run record " + cited_as, False,
                            "a run record is cited by its title")
                continue
            if not rest[:1].isupper():
                continue
            # After "run records" a capital after the separator starts another title, which must exist
            plural = anchor.group(0).startswith("run records")
            found = 0
            while True:
                title = match_heading(plain, position, self.run_titles)
                if title is None:
                    cited_as = re.split(r"[.;:()]| and ", plain[position:])[0].strip()
                    self.result(document, line, "run", cited_as, False, "no run record has this title")
                    break
                self.result(document, line, "run", title, True)
                found += 1
                position += len(title)
                separator = SEPARATOR.match(plain, position)
                if not separator:
                    break
                if match_heading(plain, separator.end(), self.run_titles) is None:
                    if plural and plain[separator.end():separator.end() + 1].isupper():
                        position = separator.end()
                        continue
                    break
                position = separator.end()
            if plural and found == 1 and title is not None:
                self.result(document, line, "run", plain[anchor.start():position].strip(), False,
                            "plural names one run record")

    def check_rows(self, document, line, plain):
        for row in re.findall(r"\bDR-\d+\b", plain):
            self.result(document, line, "row", row, self.rows is not None and row in self.rows,
                        "no such row in the review table")

    def check_named_items(self, document, line, text):
        taken = set()

        # Check the scenarios and test cases named in a list
        named = r"\b([Ss]cenarios?|[Cc]ases?|Test|listed miss(?:es)?) (%s(?:(?:, and |, | and | or )%s)*)"
        for match in re.finditer(named % (ITEM, ITEM), text):
            for item in re.finditer(ITEM, match.group(2)):
                taken.add(match.start(2) + item.start())
                name = item.group(0).strip('`"')
                if match.group(1).lower().startswith("scenario"):
                    self.result(document, line, "scenario", name, name in (self.scenarios or ()),
                                "not a scenario of tests/top/run.sh")
                else:
                    where = self.nearest_test_path(text, match.start(), match.end())
                    self.result(document, line, "case", f"{name} in {where}",
                                self.in_sources(where, name), "not found in the test sources")

        # Check the other scenario names and quoted phrases
        for item in re.finditer(ITEM, text):
            if item.start() in taken:
                continue
            name = item.group(0).strip('`"')
            if item.group(0).startswith("`"):
                if re.fullmatch(r"rate_\w+", name) or name in (self.scenarios or ()):
                    self.result(document, line, "scenario", name, name in (self.scenarios or ()),
                                "not a scenario of tests/top/run.sh")
            elif "`" not in name:
                # Pass a quoted heading as a section, and look for other phrases among the checks
                owners = [d for d in self.by_path.values() if name in d.sections or name == d.title]
                if owners:
                    self.result(document, line, "section", f"{owners[0].title}, section {name}", True)
                    continue
                where = self.nearest_test_path(text, item.start(), item.end())
                if not self.in_sources(where, name, True):
                    where = "tests"
                found = " " in name and self.in_sources(where, name, True)
                self.result(document, line, "quote", name, found,
                            f"quoted, but no string of the sources in {where} holds it")

    def nearest_test_path(self, text, start, end):
        paths = [(match.start(), match.group(0).rstrip(".")) for match in PATH.finditer(text)
                 if match.group(0).startswith(("tests/", "model/"))]
        following = re.match(r"`*\s+in\s+`*(%s)" % PATH.pattern, text[end:])
        if following:
            return following.group(1).rstrip(".")
        before = [path for position, path in paths if position < start]
        if before:
            return before[-1]
        sentence_end = text.find(". ", end)
        after = [path for position, path in paths
                 if position > end and (sentence_end < 0 or position < sentence_end)]
        return after[0] if after else "tests"

    def in_sources(self, where, name, literal=False):
        if where not in self.sources:
            texts = []

            # Search the folder of a cited script, where its cases are defined
            base = os.path.join(self.root, where)
            if os.path.isfile(base):
                base = os.path.dirname(base)
            files = glob.glob(os.path.join(base, "**", "*"), recursive=True)
            if where == "tests":
                files += glob.glob(os.path.join(self.root, "model", "**", "*"), recursive=True)
            # Leave out the test inputs, whose documents would match themselves
            inputs = os.path.join(self.root, "tests", "cases") + os.sep
            for path in files:
                if os.path.isfile(path) and not path.startswith(inputs):
                    try:
                        with open(path, encoding="utf-8") as handle:
                            texts.append(handle.read())
                    except (UnicodeDecodeError, OSError):
                        pass
            text = "\n".join(texts)
            strings = "\n".join(re.findall(r'"[^"\n]*"|\'[^\'\n]*\'', text))
            self.sources[where] = (text, strings)

        # Take a quoted phrase only from a string of the sources, since it names a check
        # A number in the phrase may be printed from a format field of the source.
        pattern = re.sub(r"\d+", lambda match: r"(?:%s|%%[0-9]*[dhx])" % match.group(0), re.escape(name))
        pattern = r"(?<!\w)%s(?!\w)" % pattern
        return re.search(pattern, self.sources[where][1 if literal else 0]) is not None


def ends_with_name(prefix, name):
    if not prefix.endswith(name):
        return False
    before = prefix[:-len(name)]
    return before == "" or before[-1] in " (\"'*"


def match_heading(text, position, headings):
    for heading in sorted(headings, key=len, reverse=True):
        end = position + len(heading)
        if text.startswith(heading, position) and (end == len(text) or not text[end].isalnum()):
            return heading
    return None


def context(cited, plain, position):
    sentence = max((m.end() for m in re.finditer(r"[.!?] (?=[A-Z])", plain[:position])), default=0)
    earlier = [document for start, document in cited if sentence <= start < position]
    return earlier[-1] if earlier else None


def last_words(prefix):
    tail = re.split(r"[.;:(]\s", " " + prefix)[-1]
    tail = re.sub(r"^.*\b(?:in|of|from|see|by) (?:the )?|^\s*the ", "", tail)
    return " ".join(tail.split()[-6:])


def main():
    parser = argparse.ArgumentParser(description="Check the cross-references of the documents")
    parser.add_argument("--root", default=ROOT, help="tree to check (the checkout by default)")
    parser.add_argument("--allow", help="allow list (flow/xref_allow.tsv of the tree by default)")
    parser.add_argument("--verbose", action="store_true", help="print every reference that passes")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    allow = arguments.allow or os.path.join(root, "flow", "xref_allow.tsv")
    if arguments.allow and not os.path.exists(allow):
        print(f"xref: no allow list {allow}")
        print("0 references checked, 1 failed")
        sys.exit(1)
    checker = Checker(root, allow if os.path.exists(allow) else None, arguments.verbose)
    checker.check()
    print(f"{checker.checked} references checked, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
