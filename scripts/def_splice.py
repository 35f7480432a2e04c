#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed ECO nets spliced into the patched DEF
# ============================================================================

import argparse
import os
import re
import sys

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS",
}
AFTER_VIAS    = ("STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS")
ROUTING       = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS       = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN         = re.compile(r'"(?:[^"\\\r\n]|\\.)*"|#.*|(?:[^\s"\\]|\\.)(?:[^\s\\]|\\.)*|"')
NUMBER        = re.compile(r"-?\d+")
ESCAPED_BLANK = re.compile(r"\\(?:\s|$)")
INDENT        = "      "


class SpliceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

# Words of one line as (word, start, end), comments dropped
def placed_words(line):
    if ESCAPED_BLANK.search(line):
        raise SpliceError("an escaped blank, which is not read")
    found = []
    for match in TOKEN.finditer(line):
        word = match.group()
        if word.startswith("#"):
            break
        if word == '"':
            raise SpliceError("a string without its closing quote")
        found.append((word, match.start(), match.end()))
    return found


def words_of(line):
    if '"' not in line and "#" not in line and ("\\" not in line or not ESCAPED_BLANK.search(line)):
        return line.split()
    return [word for word, _, _ in placed_words(line)]


# ----------------------------------------------------------------------------
# DEF file
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, name, first):
        self.name = name
        self.first = first
        self.last = None


class Section:
    def __init__(self, name, header, end):
        self.name = name
        self.header = header
        self.end = end
        self.count = None
        self.entries = []
        self.index = {}


class DefFile:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="latin-1", newline="") as stream:
                self.lines = stream.read().splitlines(keepends=True)
        except OSError as error:
            raise SpliceError(f"cannot read {path}: {error.strerror}")
        self.sections = {}
        self.scan()
        if "NETS" not in self.sections:
            raise SpliceError(f"{path} has no NETS section")

    def where(self, number):
        return f"{self.path}:{number + 1}"

    def words(self, number, placed=False):
        try:
            return placed_words(self.lines[number]) if placed else words_of(self.lines[number])
        except SpliceError as error:
            raise SpliceError(f"{self.where(number)}: {error}")

    def scan(self):
        number = 0
        ended = False
        while number < len(self.lines):
            words = self.words(number)
            if not words:
                number += 1
                continue
            if ended:
                raise SpliceError(f"{self.where(number)}: text after END DESIGN")
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            if words[0] not in SECTIONS:
                number += 1
                continue
            name = words[0]
            if name in self.sections:
                raise SpliceError(f"{self.where(number)}: a second {name} section")
            end = number + 1
            while end < len(self.lines) and not (self.lines[end].lstrip().startswith("END") and
                                                 self.lines[end].split()[:2] == ["END", name]):
                end += 1
            if end == len(self.lines):
                raise SpliceError(f"{self.where(number)}: {name} without END {name}")
            section = Section(name, number, end)
            self.sections[name] = section
            if name in ("NETS", "VIAS"):
                self.read_entries(section, words)
            number = end + 1
        if not ended:
            raise SpliceError(f"{self.path} has no END DESIGN")

    # An entry must begin with "-" as the first word of a line and end with
    # ";" as the last word of a line, so that it can be copied as whole lines.
    def read_entries(self, section, words):
        where = self.where(section.header)
        if len(words) != 3 or not NUMBER.fullmatch(words[1]) or words[2] != ";":
            raise SpliceError(f"{where}: the {section.name} header is not read")
        section.count = int(words[1])
        entry = None
        for number in range(section.header + 1, section.end):
            words = self.words(number)
            if not words:
                continue
            if entry is None:
                if words[0] != "-" or len(words) < 2:
                    raise SpliceError(f"{self.where(number)}: a line outside the {section.name} entries")
                entry = Entry(words[1], number)
            elif words[0] == "-":
                raise SpliceError(f"{self.where(number)}: {entry.name} has no closing ;")
            for position, word in enumerate(words if ";" in self.lines[number] else ()):
                if word == ";":
                    if position != len(words) - 1:
                        raise SpliceError(f"{self.where(number)}: text after the ; of {entry.name}")
                    entry.last = number
                elif word.endswith(";") and not word.endswith("\\;"):
                    raise SpliceError(f"{self.where(number)}: ; joined to {word[:-1]}")
            if entry.last is not None:
                if entry.name in section.index:
                    raise SpliceError(f"{self.where(entry.first)}: {entry.name} appears twice")
                section.index[entry.name] = len(section.entries)
                section.entries.append(entry)
                entry = None
        if entry is not None:
            raise SpliceError(f"{self.where(entry.first)}: {entry.name} has no closing ;")
        if len(section.entries) != section.count:
            raise SpliceError(f"{where}: {section.name} counts {section.count} entries, "
                              f"but {len(section.entries)} follow")

    def entry(self, section_name, name):
        section = self.sections.get(section_name)
        if section is None or name not in section.index:
            return None
        return section.entries[section.index[name]]

    def text(self, entry):
        return self.lines[entry.first:entry.last + 1]

    # Words of an entry as (word, line, start, end)
    def entry_words(self, entry):
        found = []
        for number in range(entry.first, entry.last + 1):
            for word, start, end in self.words(number, placed=True):
                found.append((word, number, start, end))
        return found


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------

class Routing:
    def __init__(self, plus, placed, shapes, vias):
        self.plus = plus
        self.placed = placed
        self.shapes = shapes
        self.vias = vias

    def words(self):
        return [word for word, _, _, _ in self.placed]


class Net:
    """Connections, other statements and routing of one NETS entry."""

    def __init__(self, def_file, entry):
        self.name = entry.name
        self.where = f"{def_file.where(entry.first)}: {entry.name}"
        placed = def_file.entry_words(entry)
        words = [word for word, _, _, _ in placed]
        if words[0] != "-" or words[-1] != ";":
            raise SpliceError(f"{self.where}: the entry is not read")
        self.connections = []
        index = 2
        while index < len(words) - 1 and words[index] != "+":
            must_join = words[index] == "MUSTJOIN"
            if must_join:
                index += 1
            close = index + 1
            while close < len(words) - 1 and words[close] != ")":
                close += 1
            inside = words[index + 1:close]
            if words[index] != "(" or words[close] != ")" or len(inside) not in (2, 4) or \
                    (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
                raise SpliceError(f"{self.where}: connection {' '.join(words[index:close + 1])} is not read")
            self.connections.append(("MUSTJOIN",) * must_join + tuple(inside[:2]))
            index = close + 1

        self.statements = []
        self.routing = []
        depth = 0
        start = None
        for position in range(index, len(words)):
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth < 0:
                    raise SpliceError(f"{self.where}: unbalanced )")
            if (word == "+" and depth == 0) or position == len(words) - 1:
                if start is not None:
                    self.add_statement(placed, start, position)
                start = position
        if depth != 0:
            raise SpliceError(f"{self.where}: unbalanced (")

    def add_statement(self, placed, start, stop):
        words = [word for word, _, _, _ in placed[start + 1:stop]]
        if not words:
            raise SpliceError(f"{self.where}: an empty + statement")
        if words[0] in ROUTING:
            shapes, vias = parse_routing(words, self.where)
            self.routing.append(Routing(placed[start], placed[start + 1:stop], shapes, vias))
        else:
            self.statements.append(tuple(words))

    def shapes(self):
        return sum(routing.shapes for routing in self.routing)

    def via_names(self):
        return {routing.placed[index][0] for routing in self.routing for index in routing.vias}


# Regular wiring: each part has a layer, optional taper and style, then a
# point and any number of points, vias, patches and virtual points. Returns
# the count of shapes and the word positions of the via names.
def parse_routing(words, where):
    shapes = 0
    vias = []

    def point(at):
        close = at + 1
        while close < len(words) and words[close] != ")":
            close += 1
        values = words[at + 1:close]
        if words[at:at + 1] != ["("] or close == len(words) or len(values) not in (2, 3) or \
                not all(NUMBER.fullmatch(value) or value == "*" for value in values):
            raise SpliceError(f"{where}: point {' '.join(words[at:close + 1])} is not read")
        return close + 1

    index = 0
    while index < len(words):
        if index + 1 >= len(words) or words[index + 1] in ("(", ")", "*", "NEW"):
            raise SpliceError(f"{where}: {words[index]} without a layer")
        index += 2
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        index = point(index)
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "(":
                index = point(index)
                shapes += 1
            elif word == "MASK":
                if index + 1 >= len(words) or not NUMBER.fullmatch(words[index + 1]):
                    raise SpliceError(f"{where}: MASK without its number")
                index += 2
            elif word == "RECT":
                values = words[index + 2:index + 6]
                if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"] or \
                        len(values) != 4 or not all(NUMBER.fullmatch(value) for value in values):
                    raise SpliceError(f"{where}: RECT {' '.join(words[index + 1:index + 7])} is not read")
                index += 7
                shapes += 1
            elif word == "VIRTUAL":
                index = point(index + 1)
            elif word in (")", "*", "+", ";", "TAPER", "TAPERRULE", "STYLE") or NUMBER.fullmatch(word):
                raise SpliceError(f"{where}: {word} out of place in the routing")
            else:
                vias.append(index)
                shapes += 1
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    index += 1
    return shapes, vias


def via_definition(def_file, name):
    entry = def_file.entry("VIAS", name)
    if entry is None:
        return None
    words = [word for word, _, _, _ in def_file.entry_words(entry)]
    return words[2:]


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def read_names(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    names = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise SpliceError(f"{path}:{number}: {name!r} is not one net name")
        if name in names:
            raise SpliceError(f"{path}:{number}: {name} is listed twice")
        names.append(name)
    if not names:
        raise SpliceError(f"{path} lists no net")
    return names


def fresh_name(name, taken):
    number = 1
    while f"{name}_eco{number}" in taken:
        number += 1
    return f"{name}_eco{number}"


# Routing statements of a routed entry as text lines, with vias renamed.
# A statement that begins its line keeps the line as written; the last line
# is cut after the statement's last word.
def routing_lines(routed, net, renames, newline):
    lines = []
    for routing in net.routing:
        edits = {}
        for index in routing.vias:
            word, number, start, end = routing.placed[index]
            if word in renames:
                edits.setdefault(number, []).append((start, end, renames[word]))
        _, first, plus_start, _ = routing.plus
        last, last_end = routing.placed[-1][1], routing.placed[-1][3]
        for number in range(first, last + 1):
            line = routed.lines[number].rstrip("\r\n")
            stop = last_end if number == last else len(line)
            for start, end, name in sorted(edits.get(number, []), reverse=True):
                line = line[:start] + name + line[end:]
                stop += len(name) - (end - start)
            if number == first and line[:plus_start].strip():
                lines.append(INDENT + line[plus_start:stop] + newline)
            else:
                lines.append(line[:stop] + newline)
    lines[-1] = lines[-1].rstrip("\r\n") + " ;" + newline
    return lines


def splice(patched, routed, names):
    new_vias = {}
    renames = {}
    spliced = {}
    patched_vias = patched.sections.get("VIAS")
    routed_vias = routed.sections.get("VIAS")
    taken = set(patched_vias.index if patched_vias else ()) | set(routed_vias.index if routed_vias else ())

    for name in names:
        patched_entry = patched.entry("NETS", name)
        routed_entry = routed.entry("NETS", name)
        if patched_entry is None:
            raise SpliceError(f"{patched.path} has no net {name}")
        if routed_entry is None:
            raise SpliceError(f"{routed.path} has no net {name}")
        patched_net = Net(patched, patched_entry)
        routed_net = Net(routed, routed_entry)
        if patched_net.routing:
            raise SpliceError(f"{patched_net.where}: already has routing")
        if sorted(patched_net.connections) != sorted(routed_net.connections):
            raise SpliceError(f"{name}: pins differ between {routed.path} and {patched.path}")
        if routed_net.shapes() == 0:
            raise SpliceError(f"{routed_net.where}: no routing")

        for via in sorted(routed_net.via_names()):
            routed_definition = via_definition(routed, via)
            patched_definition = via_definition(patched, via)
            if routed_definition is None:
                if patched_definition is not None:
                    raise SpliceError(f"{via} is a via of {patched.path} but not of {routed.path}")
                continue
            if via in new_vias or via in renames or routed_definition == patched_definition:
                continue
            if patched_definition is None:
                new_vias[via] = via
            else:
                renames[via] = fresh_name(via, taken)
                taken.add(renames[via])
                new_vias[via] = renames[via]
        spliced[name] = (patched_net, routed_net)

    # Without a VIAS section of its own the patched DEF gets one in front of
    # the first section that must follow it.
    vias_at = None
    if new_vias and not patched_vias:
        following = [patched.sections[name].header for name in AFTER_VIAS if name in patched.sections]
        if not following:
            raise SpliceError(f"{patched.path} has no section that the new vias can precede")
        vias_at = min(following)

    output = []
    nets = patched.sections["NETS"]
    entry_at = {entry.first: entry for entry in nets.entries}
    number = 0
    while number < len(patched.lines):
        line = patched.lines[number]
        if patched_vias and new_vias and number == patched_vias.header:
            output.append(re.sub(r"\d+", str(patched_vias.count + len(new_vias)), line, count=1))
            number += 1
            continue
        if patched_vias and new_vias and number == patched_vias.end:
            output.extend(via_lines(routed, new_vias))
        if number == vias_at:
            newline = line[len(line.rstrip("\r\n")):] or "\n"
            output.append(f"VIAS {len(new_vias)} ;{newline}")
            output.extend(via_lines(routed, new_vias))
            output.append(f"END VIAS{newline}")
        entry = entry_at.get(number) if nets.header < number < nets.end else None
        if entry is None or entry.name not in spliced:
            output.append(line)
            number += 1
            continue
        output.extend(spliced_entry(patched, entry, spliced[entry.name][1], routed, renames))
        number = entry.last + 1
    return output, new_vias


def via_lines(routed, new_vias):
    lines = []
    for via, name in new_vias.items():
        entry = routed.entry("VIAS", via)
        text = routed.text(entry)
        if via != name:
            placed = routed.words(entry.first, placed=True)
            _, start, end = placed[1]
            text = [text[0][:start] + name + text[0][end:]] + text[1:]
        lines.extend(text)
    return lines


# The patched entry keeps its lines; its closing ; gives way to the routing.
def spliced_entry(patched, entry, routed_net, routed, renames):
    text = patched.text(entry)
    last = text[-1]
    newline = last[len(last.rstrip("\r\n")):] or "\n"
    placed = patched.words(entry.last, placed=True)
    head = last[:placed[-1][1]].rstrip(" \t")
    lines = text[:-1]
    if head.strip():
        lines.append(head + newline)
    return lines + routing_lines(routed, routed_net, renames, newline)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The written file is read anew and held against the patched DEF: every line
# outside the NETS and VIAS sections, every net entry but the listed ones and
# every patched via exactly as they were, the listed nets with the patched
# connections and statements and the routed wiring.
def check(out_path, patched, routed, names, new_vias):
    out = DefFile(out_path)
    faults = []
    listed = set(names)

    def outside(def_file):
        skipped = set()
        for name in ("NETS", "VIAS"):
            section = def_file.sections.get(name)
            if section:
                skipped.update(range(section.header, section.end + 1))
        return [line for number, line in enumerate(def_file.lines) if number not in skipped]

    if outside(out) != outside(patched):
        faults.append("lines outside NETS and VIAS differ")

    out_nets, patched_nets = out.sections["NETS"], patched.sections["NETS"]
    if [entry.name for entry in out_nets.entries] != [entry.name for entry in patched_nets.entries]:
        faults.append("the nets or their order differ")
    if out.lines[out_nets.header] != patched.lines[patched_nets.header]:
        faults.append("the NETS header differs")
    changed = []
    for entry in patched_nets.entries:
        other = out.entry("NETS", entry.name)
        if entry.name in listed or other is None:
            continue
        if out.text(other) != patched.text(entry):
            changed.append(entry.name)
    if changed:
        faults.append(f"{len(changed)} unlisted nets differ, first {', '.join(changed[:5])}")

    def between(def_file, section):
        inside = set()
        for entry in section.entries:
            inside.update(range(entry.first, entry.last + 1))
        return [def_file.lines[number] for number in range(section.header + 1, section.end)
                if number not in inside]

    if between(out, out_nets) != between(patched, patched_nets):
        faults.append("lines between the net entries differ")

    for name in names:
        entry = out.entry("NETS", name)
        if entry is None:
            faults.append(f"{name} is missing")
            continue
        net = Net(out, entry)
        patched_net = Net(patched, patched.entry("NETS", name))
        routed_net = Net(routed, routed.entry("NETS", name))
        if net.shapes() == 0:
            faults.append(f"{name} has no routing")
        if net.connections != patched_net.connections or net.statements != patched_net.statements:
            faults.append(f"{name} has other connections or statements than in {patched.path}")
        renamed = {via: new for via, new in new_vias.items() if via != new}
        expected = [[renamed.get(word, word) if index in routing.vias else word
                     for index, word in enumerate(routing.words())] for routing in routed_net.routing]
        if [routing.words() for routing in net.routing] != expected:
            faults.append(f"{name} has other routing than in {routed.path}")
        for via in net.via_names():
            if via_definition(out, via) is None and via_definition(routed, via) is not None:
                faults.append(f"{name} uses via {via}, which {out_path} does not define")

    out_vias, patched_vias = out.sections.get("VIAS"), patched.sections.get("VIAS")
    if patched_vias:
        kept = [out.text(entry) for entry in out_vias.entries[:len(patched_vias.entries)]] if out_vias else []
        if kept != [patched.text(entry) for entry in patched_vias.entries]:
            faults.append("the patched via definitions differ")
    added = [entry.name for entry in out_vias.entries[len(patched_vias.entries) if patched_vias else 0:]] \
        if out_vias else []
    if added != list(new_vias.values()):
        faults.append(f"added vias {added}, expected {list(new_vias.values())}")
    for via, name in new_vias.items():
        if via_definition(out, name) != via_definition(routed, via):
            faults.append(f"via {name} differs from {via} of {routed.path}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a patched DEF")
    parser.add_argument("patched", help="patched DEF, the listed nets without wires")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--check", action="store_true", help="check an OUT_DEF written before, write nothing")
    args = parser.parse_args()

    try:
        if os.path.abspath(args.out) in (os.path.abspath(args.patched), os.path.abspath(args.routed)):
            raise SpliceError("--out names an input")
        names = read_names(args.nets)
        patched = DefFile(args.patched)
        routed = DefFile(args.routed)
        output, new_vias = splice(patched, routed, names)
        if not args.check:
            with open(args.out, "w", encoding="latin-1", newline="") as stream:
                stream.writelines(output)
        faults = check(args.out, patched, routed, names, new_vias)
    except SpliceError as error:
        print(f"def_splice: FAIL {error}")
        return 1
    for fault in faults:
        print(f"def_splice: {fault}")
    if faults:
        print(f"def_splice: FAIL {args.out} does not hold the patched DEF and the routed nets")
        return 1
    print(f"def_splice: {args.out} holds the routing of {len(names)} nets and {len(new_vias)} added vias, "
          f"every other net entry as in {args.patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
