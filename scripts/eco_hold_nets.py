#!/usr/bin/env python3
"""Holds the unchanged nets of an ECO as special nets in a DEF, and splices the rerouted nets back."""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_lef_layers(path):
    """Routing layers with their default widths in microns, and the layers of each via."""
    widths = {}
    types = {}
    vias = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = None
                via = None
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif layer is not None and words[0] == "TYPE":
                types[layer] = words[1]
            elif layer is not None and re.fullmatch(r"WIDTH [0-9.]+ ;", " ".join(words[:3])):
                widths.setdefault(layer, float(words[1]))
    routing = {name: widths[name] for name, kind in types.items() if kind == "ROUTING" and name in widths}
    via_layers = {name: [item for item in items if item in routing] for name, items in vias.items()}
    return routing, via_layers


def split_sections(path):
    """The DEF as a list of (section name or None, header line, entry list, end line)."""
    with open(path) as source:
        lines = source.readlines()
    parts = []
    index = 0
    plain = []
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(NETS|SPECIALNETS|VIAS|NONDEFAULTRULES) [0-9]+ ;", line)
        if not match:
            plain.append(line)
            index += 1
            continue
        if plain:
            parts.append((None, "".join(plain), [], ""))
            plain = []
        name = match.group(1)
        entries = []
        index += 1
        current = []
        while not lines[index].startswith(f"END {name}"):
            text = lines[index]
            if text.lstrip().startswith("- ") and current and not entry_closed(current):
                raise DefError(f"{path}: entry before line {index + 1} has no closing ;")
            current.append(text)
            if entry_closed(current):
                entries.append("".join(current))
                current = []
            index += 1
            if index == len(lines):
                raise DefError(f"{path}: no END {name}")
        if current:
            raise DefError(f"{path}: last entry of {name} has no closing ;")
        parts.append((name, line, entries, lines[index]))
        index += 1
    if plain:
        parts.append((None, "".join(plain), [], ""))
    return parts


def entry_closed(lines):
    words = lines[-1].split()
    return bool(words) and words[-1] == ";"


def entry_name(entry):
    words = entry.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"unparsed entry: {entry[:80]}")
    return words[1]


def section(parts, name):
    found = [part for part in parts if part[0] == name]
    if len(found) != 1:
        raise DefError(f"the DEF has {len(found)} {name} sections")
    return found[0]


def write_parts(parts, path):
    with open(path, "w") as output:
        for name, header, entries, end in parts:
            if name is None:
                output.write(header)
                continue
            output.write(re.sub(r"[0-9]+ ;", f"{len(entries)} ;", header, count=1))
            output.writelines(entries)
            output.write(end)


def read_names(path):
    with open(path) as names:
        found = [line.strip() for line in names if line.strip()]
    if not found:
        raise DefError(f"{path} lists no nets")
    return set(found)


def rule_widths(entries):
    rules = {}
    for entry in entries:
        words = entry.split()
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def block_via_layers(entries, routing):
    vias = {}
    for entry in entries:
        words = entry.split()
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += [words[index + 1], words[index + 3]]
            elif word in ("RECT", "POLYGON") and words[index + 1] in routing:
                layers.append(words[index + 1])
        vias[words[1]] = sorted(set(layers), key=layers.index)
    return vias


class Wiring:
    """Regular wiring of one net, read into paths, vias and patches in absolute coordinates."""

    def __init__(self, words, widths, rules, vias, rule_name):
        self.paths = []
        self.vias = []
        self.rects = []
        self.words = words
        self.position = 0
        self.widths = widths
        self.rules = rules
        self.vias_by_name = vias
        self.rule = rules.get(rule_name, {}) if rule_name else {}
        self.read()

    def take(self):
        if self.position >= len(self.words):
            raise DefError("wiring ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def read(self):
        self.start_path()
        while self.peek() is not None:
            word = self.peek()
            if word == "NEW":
                self.take()
                self.start_path()
            elif word == "(":
                self.point()
            elif word == "RECT":
                self.take()
                values = self.numbers(4)
                x, y = self.last
                self.rects.append((self.layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            elif word in ("MASK", "VIRTUAL", "STYLE"):
                raise DefError(f"{word} in regular wiring is not supported")
            elif word in self.vias_by_name:
                self.via(self.take())
            else:
                raise DefError(f"unexpected {word} in regular wiring")

    def start_path(self):
        layer = self.take()
        if layer not in self.widths:
            raise DefError(f"unknown layer {layer}")
        self.width_rule = self.rule
        if self.peek() == "TAPER":
            self.take()
            self.width_rule = {}
        elif self.peek() == "TAPERRULE":
            self.take()
            self.width_rule = self.rules.get(self.take(), {})
        self.last = None
        self.after_via = False
        self.new_run(layer)

    def new_run(self, layer):
        self.layer = layer
        self.width = self.width_rule.get(layer, self.widths[layer])
        if self.width % 2:
            raise DefError(f"odd width {self.width} on {layer}")
        self.current = []
        self.paths.append((layer, self.width, self.current))

    def numbers(self, count):
        if self.take() != "(":
            raise DefError("( expected")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) != count:
            raise DefError(f"{count} values expected, read {values}")
        return [int(value) for value in values]

    # A regular wire ends half its width past each point unless the point
    # gives its own extension. Special wiring ends flush, so every point is
    # written with its extension.
    def point(self):
        self.take()
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3) or (self.last is None and "*" in values[:2]):
            raise DefError(f"bad point {values}")
        x = self.last[0] if values[0] == "*" else int(values[0])
        y = self.last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else self.width // 2
        if self.after_via and (x, y) == self.last:
            self.current[-1] = (x, y, extension)
        else:
            self.current.append((x, y, extension))
        self.last = (x, y)
        self.after_via = False

    # A via moves the path to its other routing layer, where the next
    # segment starts at the via with the default extension of that layer.
    # A point repeated right after a via, as in "VIA23 ( * * 0 )", only sets
    # that extension.
    def via(self, name):
        orient = ""
        if self.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            orient = self.take()
        layers = self.vias_by_name[name]
        if self.last is None or len(layers) != 2 or self.layer not in layers:
            raise DefError(f"via {name} does not land on {self.layer} at a point")
        self.vias.append((self.layer, self.width, self.last, name, orient))
        self.new_run(layers[1] if layers[0] == self.layer else layers[0])
        self.current.append((self.last[0], self.last[1], self.width // 2))
        self.after_via = True

    def special(self):
        """The wiring as special wiring statements, one path per layer run and one per via."""
        statements = []
        for layer, width, points in self.paths:
            if len(points) < 2:
                continue
            text = " ".join(f"( {x} {y} {extension} )" for x, y, extension in points)
            statements.append(f"{layer} {width} {text}")
        for layer, width, (x, y), name, orient in self.vias:
            statements.append(f"{layer} {width} ( {x} {y} ) {name}{' ' + orient if orient else ''}")
        return statements


def hold_entry(entry, widths, rules, vias):
    words = entry.split()
    if words[-1] != ";":
        raise DefError(f"{words[1]}: no closing ;")
    words = words[:-1]
    index = 2
    head = []
    while index < len(words) and words[index] != "+":
        head.append(words[index])
        index += 1
    options = []
    wiring = []
    rule_name = None
    kind = None
    while index < len(words):
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if kind not in (None, keyword):
                raise DefError(f"{words[1]}: both {kind} and {keyword} wiring")
            kind = keyword
            wiring += words[index + 2:end]
        elif keyword == "NONDEFAULTRULE":
            # A special net has no rule in DEF. The rule's widths are kept,
            # but the router no longer sees its wider spacing.
            rule_name = words[index + 2]
        elif keyword in ("USE", "SOURCE", "WEIGHT"):
            options.append(" ".join(words[index:end]))
        else:
            raise DefError(f"{words[1]}: option {keyword} is not supported")
        index = end
    parsed = Wiring(wiring, widths, rules, vias, rule_name)
    statements = parsed.special()
    lines = [f"    - {words[1]} {' '.join(head)} {' '.join(options)}".rstrip()]
    for number, statement in enumerate(statements):
        lines.append(f"      {'+ ' + kind if number == 0 else 'NEW'} {statement}")
    for layer, x_low, y_low, x_high, y_high in parsed.rects:
        lines.append(f"      + {kind} + RECT {layer} ( {min(x_low, x_high)} {min(y_low, y_high)} ) "
                     f"( {max(x_low, x_high)} {max(y_low, y_high)} )")
    return "\n".join(lines) + " ;\n"


def has_wiring(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry) is not None


def hold(def_path, names_path, lef_path, output_path):
    parts, message = hold_parts(def_path, names_path, lef_path)
    write_parts(parts, output_path)
    print(message)


def hold_parts(def_path, names_path, lef_path):
    changed = read_names(names_path)
    lef_widths, lef_vias = read_lef_layers(lef_path)
    parts = split_sections(def_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS ([0-9]+)", parts[0][1]).group(1))
    widths = {layer: round(width * units) for layer, width in lef_widths.items()}
    rules = rule_widths(section(parts, "NONDEFAULTRULES")[2]) if any(
        part[0] == "NONDEFAULTRULES" for part in parts) else {}
    vias = dict(lef_vias)
    if any(part[0] == "VIAS" for part in parts):
        vias.update(block_via_layers(section(parts, "VIAS")[2], widths))

    nets = section(parts, "NETS")
    specials = section(parts, "SPECIALNETS")
    kept = []
    held = []
    found = set()
    for entry in nets[2]:
        name = entry_name(entry)
        if name in changed:
            found.add(name)
            if has_wiring(entry):
                raise DefError(f"changed net {name} still has wiring")
            kept.append(entry)
        elif has_wiring(entry):
            try:
                held.append(hold_entry(entry, widths, rules, vias))
            except DefError as error:
                raise DefError(f"net {name}: {error}") from None
        else:
            kept.append(entry)
    missing = changed - found
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in the DEF, first {sorted(missing)[0]}")
    nets[2][:] = kept
    specials[2].extend(held)
    return parts, (f"held {len(held)} nets as special, {len(found)} changed nets left to route, "
                   f"{len(kept) - len(found)} other nets without wiring")


def statement_points(statement):
    """The points of one special wiring statement, in absolute coordinates."""
    points = []
    last = None
    for match in re.finditer(r"\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+[-0-9]+)?\s*\)", statement):
        x_text, y_text = match.groups()
        if last is None and "*" in (x_text, y_text):
            raise DefError(f"point with * first in: {statement[:80]}")
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        points.append((x, y))
        last = (x, y)
    return points


def window(def_path, names_path, lef_path, output_path, reach):
    """Holds every other net as special wiring, for a DEF whose die is a window
    cut from the block. A held net's wiring statement is dropped when every
    point of it lies more than REACH DEF units outside the die; the supply
    nets are kept whole. Tracks start inside the die, and the gcell grid is
    left to the router."""
    parts, message = hold_parts(def_path, names_path, lef_path)
    header = parts[0][1]
    die = re.search(r"DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;", header)
    if not die:
        raise DefError("no rectangular DIEAREA")
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

    def near(point):
        return (x_low - reach <= point[0] <= x_high + reach) and (y_low - reach <= point[1] <= y_high + reach)

    specials = section(parts, "SPECIALNETS")
    held_names = set()
    kept_entries = []
    dropped = 0
    kept_statements = 0
    for entry in specials[2]:
        lines = entry.rstrip().rstrip(";").rstrip().split("\n")
        name = entry_name(entry)
        if re.search(r"\+ USE (POWER|GROUND)", lines[0]):
            kept_entries.append(entry)
            continue
        held_names.add(name)
        # A held net keeps its shapes and drops its connections, since pins
        # of cells that reach past the die would stop the global router.
        head = re.sub(r" \( \S+ \S+ \)", "", lines[0])
        statements = []
        for line in lines[1:]:
            text = line.strip()
            if text.startswith("+ ROUTED ") or text.startswith("+ FIXED ") or text.startswith("+ COVER "):
                kind, body = text.split(None, 2)[1], text.split(None, 2)[2]
            elif text.startswith("NEW "):
                kind, body = None, text[4:]
            else:
                raise DefError(f"net {name}: unparsed special wiring line: {text[:80]}")
            if body.startswith("+ RECT "):
                numbers = [int(value) for value in re.findall(r"-?[0-9]+", body.split(None, 3)[3])]
                points = [(numbers[0], numbers[1]), (numbers[2], numbers[3])] if len(numbers) == 4 else []
                if len(numbers) != 4:
                    raise DefError(f"net {name}: unparsed rectangle: {body[:80]}")
                inside = not (points[1][0] < x_low - reach or points[0][0] > x_high + reach
                              or points[1][1] < y_low - reach or points[0][1] > y_high + reach)
            else:
                points = statement_points(body)
                if not points:
                    raise DefError(f"net {name}: statement without points: {body[:80]}")
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                inside = not (max(xs) < x_low - reach or min(xs) > x_high + reach
                              or max(ys) < y_low - reach or min(ys) > y_high + reach)
            if inside:
                statements.append((kind, body))
            else:
                dropped += 1
        if not statements:
            continue
        kept_statements += len(statements)
        kind = next((item for item, _ in statements if item), "ROUTED")
        out = [head]
        first = True
        for item, body in statements:
            if body.startswith("+ RECT "):
                out.append(f"      + {item or kind} {body}")
            elif first:
                out.append(f"      + {kind} {body}")
                first = False
            else:
                out.append(f"      NEW {body}")
        kept_entries.append("\n".join(out) + " ;\n")
    specials[2][:] = kept_entries

    # Tracks from the first one inside the die
    def clip_tracks(match):
        axis, start, count, step, rest = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), match.group(5)
        low, high = (x_low, x_high) if axis == "X" else (y_low, y_high)
        first = start + max(0, -(-(low - start) // step)) * step
        last = min(start + (count - 1) * step, high)
        if last < first:
            return ""
        return f"TRACKS {axis} {first} DO {(last - first) // step + 1} STEP {step}{rest}\n"

    text = parts[0][1]
    text = re.sub(r"^TRACKS (X|Y) (-?[0-9]+) DO ([0-9]+) STEP ([0-9]+)(.*)\n", clip_tracks, text, flags=re.M)
    text = re.sub(r"^GCELLGRID .*\n", "", text, flags=re.M)
    parts[0] = (None, text, [], "")
    write_parts(parts, output_path)
    print(f"{message}; window {x_low} {y_low} {x_high} {y_high}: {kept_statements} held wiring "
          f"statements kept near it, {dropped} dropped")


def entries_by_name(entries):
    return {entry_name(entry): entry for entry in entries}


def splice(def_path, routed_path, names_path, output_path):
    changed = read_names(names_path)
    parts = split_sections(def_path)
    routed = split_sections(routed_path)
    routed_nets = entries_by_name(section(routed, "NETS")[2])
    nets = section(parts, "NETS")
    spliced = 0
    for index, entry in enumerate(nets[2]):
        name = entry_name(entry)
        if name in changed:
            if name not in routed_nets or not has_wiring(routed_nets[name]):
                raise DefError(f"changed net {name} has no wiring in {routed_path}")
            nets[2][index] = routed_nets[name]
            spliced += 1
    if spliced != len(changed):
        raise DefError(f"{len(changed) - spliced} listed nets are not in {def_path}")

    # Vias that the router generated
    if any(part[0] == "VIAS" for part in routed):
        vias = section(parts, "VIAS")[2]
        known = entries_by_name(vias)
        for entry in section(routed, "VIAS")[2]:
            name = entry_name(entry)
            if name not in known:
                vias.append(entry)
            elif known[name] != entry:
                raise DefError(f"via {name} differs between the DEFs")
    write_parts(parts, output_path)
    print(f"spliced {spliced} rerouted nets")


def compare(def_path, final_path, names_path=None):
    changed = read_names(names_path) if names_path else set()
    before = entries_by_name(section(split_sections(def_path), "NETS")[2])
    after = entries_by_name(section(split_sections(final_path), "NETS")[2])
    differ = [name for name, entry in before.items() if name not in changed and after.get(name) != entry]
    extra = [name for name in after if name not in before]
    open_nets = [name for name in changed if name not in after or not has_wiring(after[name])]
    print(f"{len(before) - len(changed & set(before))} nets compared, {len(differ)} differ, "
          f"{len(extra)} not in {def_path}, {len(open_nets)} of {len(changed)} changed nets without wiring")
    for name in (differ + extra + open_nets)[:10]:
        print(f"  {name}")
    return not (differ or extra or open_nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every routed net not in NETS becomes a special net")
    command.add_argument("def_path", metavar="DEF")
    command.add_argument("names_path", metavar="NETS")
    command.add_argument("lef_path", metavar="TECH_LEF")
    command.add_argument("output_path", metavar="OUTPUT")
    command = commands.add_parser("window", help="as hold, for a DEF cut to a window: held wiring "
                                  "far outside the die is dropped and the tracks start inside it")
    command.add_argument("def_path", metavar="DEF")
    command.add_argument("names_path", metavar="NETS")
    command.add_argument("lef_path", metavar="TECH_LEF")
    command.add_argument("output_path", metavar="OUTPUT")
    command.add_argument("--reach", type=int, default=2000, help="DEF units outside the die that held wiring is kept")
    command = commands.add_parser("splice", help="the nets in NETS take their wiring from ROUTED_DEF")
    command.add_argument("def_path", metavar="DEF")
    command.add_argument("routed_path", metavar="ROUTED_DEF")
    command.add_argument("names_path", metavar="NETS")
    command.add_argument("output_path", metavar="OUTPUT")
    command = commands.add_parser("compare", help="every net not in NETS must read exactly as in DEF, "
                                  "and every net in NETS must have wiring")
    command.add_argument("def_path", metavar="DEF")
    command.add_argument("final_path", metavar="FINAL_DEF")
    command.add_argument("names_path", metavar="NETS", nargs="?")
    arguments = vars(parser.parse_args())
    function = {"hold": hold, "window": window, "splice": splice, "compare": compare}[arguments.pop("command")]
    try:
        result = function(**arguments)
    except (DefError, OSError) as error:
        sys.exit(f"eco_hold_nets: {error}")
    if result is False:
        sys.exit(1)


if __name__ == "__main__":
    main()
