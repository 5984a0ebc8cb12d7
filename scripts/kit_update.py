#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import os
import re
import shutil
import sys
import tempfile
from decimal import Decimal, getcontext

getcontext().prec = 50
FACTOR = Decimal("1.12")
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def scaled_text(text):
    """The value times FACTOR, exact, written in the style of the original."""
    value = Decimal(text) * FACTOR
    if value == 0:
        return text
    if "e" not in text.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    digits = "".join(map(str, digits))
    power = exponent + len(digits) - 1
    mantissa = digits[0] + ("." + digits[1:] if len(digits) > 1 else "")
    letter = "E" if "E" in text else "e"
    return "%s%s%s%+03d" % ("-" if sign else "", mantissa, letter, power)


def is_scaled(old, new):
    return Decimal(new) == Decimal(old) * FACTOR


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("ascii").splitlines(keepends=True)


def write_lines(path, lines):
    with open(path, "wb") as handle:
        handle.write("".join(lines).encode("ascii"))


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise KitError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [unquote(arg) for arg in tokens[position + 2:end] if arg != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            raise KitError(f"{path}: cannot read the statement at '{token} {following}'")
    if len(stack) != 1:
        raise KitError(f"{path}: unbalanced braces at the end")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# Boolean functions of Liberty: ! and ' negate, * & and juxtaposition are AND, ^ is XOR,
# + and | are OR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&^+|()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"function '{text}' cannot be read at {position}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_factor())
        return node

    def parse_factor():
        token = take()
        if token == "!":
            node = ("not", parse_factor())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise KitError(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise KitError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise KitError(f"function '{text}': text left over at '{peek()}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        match = re.match(r"(.*)_(\d+)$", self.name)
        self.stem, self.drive = (match.group(1), int(match.group(2))) if match else (self.name, None)
        self.pins = {}
        for pin in group.children("pin"):
            for name in pin.args:
                self.pins[name] = pin.attributes
        self.inputs = sorted(name for name, pin in self.pins.items() if pin.get("direction") == "input")
        self.outputs = sorted(name for name, pin in self.pins.items() if pin.get("direction") == "output")
        self.flops = group.children("ff")
        self.sequential = bool(self.flops or group.children("latch") or group.children("statetable")
                               or any("state_function" in pin for pin in self.pins.values()))

    def output_function(self):
        """The single output's function, or None for anything but a plain one-output gate."""
        if self.sequential or len(self.outputs) != 1:
            return None
        pin = self.pins[self.outputs[0]]
        if "function" not in pin or "three_state" in pin:
            return None
        return compile_function(pin["function"])

    def signature(self):
        pins = sorted((name, pin.get("direction"), pin.get("function")) for name, pin in self.pins.items())
        flops = sorted((tuple(flop.args), tuple(sorted(flop.attributes.items()))) for flop in self.flops)
        return pins, flops


def truth_table(tree, inputs):
    rows = []
    for bits in itertools.product([False, True], repeat=len(inputs)):
        rows.append(evaluate(tree, dict(zip(inputs, bits))))
    return rows


def is_mux4(cell, tree):
    if len(cell.inputs) != 6:
        return False
    for selects in itertools.combinations(cell.inputs, 2):
        data = [name for name in cell.inputs if name not in selects]
        chosen = set()
        for select_bits in itertools.product([False, True], repeat=2):
            passed = None
            for name in data:
                follows = True
                for bits in itertools.product([False, True], repeat=4):
                    values = dict(zip(selects, select_bits))
                    values.update(zip(data, bits))
                    if evaluate(tree, values) != values[name]:
                        follows = False
                        break
                if follows:
                    passed = name
                    break
            if passed is None:
                break
            chosen.add(passed)
        else:
            if len(chosen) == 4:
                return True
    return False


def largest_drives(cells, count, family):
    unranked = [cell.name for cell in cells if cell.drive is None]
    if unranked:
        raise KitError(f"{family} without a drive suffix: {' '.join(unranked)}")
    drives = sorted({cell.drive for cell in cells}, reverse=True)
    return drives[:count], sorted(cell.name for cell in cells if cell.drive in drives[:count])


def banned_cells(path):
    library = parse_liberty(path)
    cells = {cell.name: cell for cell in map(Cell, library.children("cell"))}
    if not cells:
        raise KitError(f"{path}: no cells")
    families = {}

    multiplexers, buffers, inverters = [], [], []
    for cell in cells.values():
        tree = cell.output_function()
        if tree is None:
            continue
        if len(cell.inputs) == 1:
            table = truth_table(tree, cell.inputs)
            if table == [False, True]:
                buffers.append(cell)
            elif table == [True, False]:
                inverters.append(cell)
        elif is_mux4(cell, tree):
            multiplexers.append(cell)
    families["four-input multiplexers"] = (sorted(cell.name for cell in multiplexers), "")

    flops = [cell for cell in cells.values() if cell.flops]
    twinned, kept = [], []
    for cell in flops:
        if cell.drive != 1:
            continue
        twin = cells.get(f"{cell.stem}_2")
        if twin is not None and twin.flops and twin.signature() == cell.signature():
            twinned.append(cell.name)
        else:
            kept.append(cell.name)
    families["drive-1 flip-flops with a drive-2 twin"] = (
        sorted(twinned), f"kept without a twin: {' '.join(sorted(kept)) or 'none'}")

    for family, members in (("buffers", buffers), ("inverters", inverters)):
        if not members:
            families[family] = ([], "")
            continue
        drives, names = largest_drives(members, 2, family)
        listed = " ".join(f"{cell.name}" for cell in sorted(members, key=lambda cell: (-cell.drive, cell.name)))
        families[family] = (names, f"drives {' '.join(map(str, drives))} of: {listed}")
    return families


# TECHNOLOGY LEF
LEF_CAPACITANCE = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(" + NUMBER + r")(\s*;\s*)$")


def lef_layer_names(lines):
    routing, current = [], None
    for line in lines:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            current = match.group(1)
        elif current and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            routing.append(current)
        elif current and re.match(rf"^\s*END\s+{re.escape(current)}\s*$", line):
            current = None
    return routing


def update_lef(lines, changes):
    result, layer = [], None
    for number, line in enumerate(lines, 1):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
        match = LEF_CAPACITANCE.match(line)
        if match and layer in SCALED_LAYERS:
            new = scaled_text(match.group(2))
            keyword = match.group(1).split()[-1]
            changes.append(f"lef {layer} {keyword} {match.group(2)} {new} (line {number})")
            line = match.group(1) + new + match.group(3)
        result.append(line)
    return result


def verify_lef(before, after):
    errors = []
    if len(before) != len(after):
        return [f"LEF: {len(after)} lines against {len(before)}"]
    found = {(layer, keyword): 0 for layer in SCALED_LAYERS for keyword in ("CPERSQDIST", "EDGECAPACITANCE")}
    layer = None
    for number, (old, new) in enumerate(zip(before, after), 1):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", old)
        if match:
            layer = match.group(1)
        old_match, new_match = LEF_CAPACITANCE.match(old), LEF_CAPACITANCE.match(new)
        wanted = layer in SCALED_LAYERS and old_match is not None
        if not wanted:
            if old != new:
                errors.append(f"LEF line {number} ({layer or 'outside a layer'}) changed: "
                              f"{old.strip()!r} -> {new.strip()!r}")
            if layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", old):
                layer = None
            continue
        keyword = old_match.group(1).split()[-1]
        if (new_match is None or new_match.group(1) != old_match.group(1)
                or new_match.group(3) != old_match.group(3)):
            errors.append(f"LEF line {number} ({layer} {keyword}) changed outside its value: {new.strip()!r}")
        elif not is_scaled(old_match.group(2), new_match.group(2)):
            errors.append(f"LEF {layer} {keyword}: {old_match.group(2)} -> {new_match.group(2)} is not "
                          f"{FACTOR} times (line {number})")
        else:
            found[(layer, keyword)] += 1
    for (layer, keyword), count in found.items():
        if count != 1:
            errors.append(f"LEF {layer} {keyword}: scaled {count} times, expected once")
    return errors


# EXTRACTION RULES
# A DIST row is distance, coupling, fringe and resistance. RESOVER tables hold resistance
# against two spacings, so their second column is a distance and stays as it is.
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
RULES_ROW = re.compile(r"^(\s*)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)("
                       + NUMBER + r")(\s*)$")


def rules_layer_map(lines, routing):
    count = None
    for line in lines:
        match = re.match(r"^LayerCount\s+(\d+)\s*$", line)
        if match:
            count = int(match.group(1))
            break
    if count is None:
        raise KitError("rules: no LayerCount line")
    if count != len(routing):
        raise KitError(f"rules: LayerCount {count}, the LEF has {len(routing)} routing layers")
    return {index + 1: name for index, name in enumerate(routing)}


def update_rules(lines, layers, changes, label):
    result, layer, table = [], None, None
    for number, line in enumerate(lines, 1):
        match = RULES_SECTION.match(line)
        if match:
            layer = layers.get(int(match.group(1)))
            table = line.strip()
        row = RULES_ROW.match(line)
        if row and layer in SCALED_LAYERS and "RESOVER" not in table:
            parts = list(row.groups())
            for index, column in ((3, "coupling"), (5, "fringe")):
                new = scaled_text(parts[index])
                if new != parts[index]:
                    changes.append(f"rules {label} {layer} '{table}' distance {parts[1]} {column} "
                                   f"{parts[index]} {new} (line {number})")
                parts[index] = new
            line = "".join(parts)
        result.append(line)
    return result


def verify_rules(before, after, layers):
    errors = []
    if len(before) != len(after):
        return [f"rules: {len(after)} lines against {len(before)}"]
    scaled = {name: 0 for name in SCALED_LAYERS}
    layer, table = None, None
    for number, (old, new) in enumerate(zip(before, after), 1):
        match = RULES_SECTION.match(old)
        if match:
            layer, table = layers.get(int(match.group(1))), old.strip()
        old_row, new_row = RULES_ROW.match(old), RULES_ROW.match(new)
        if not (old_row and layer in SCALED_LAYERS and "RESOVER" not in table):
            if old != new:
                errors.append(f"rules line {number} ({table}) changed: {old.strip()!r} -> {new.strip()!r}")
            continue
        if new_row is None:
            errors.append(f"rules line {number} ({table}) is no longer a row: {new.strip()!r}")
            continue
        old_parts, new_parts = old_row.groups(), new_row.groups()
        for index in (0, 1, 2, 4, 6, 7, 8):
            if old_parts[index] != new_parts[index]:
                errors.append(f"rules line {number} ({table}) changed outside coupling and fringe: "
                              f"{old.strip()!r} -> {new.strip()!r}")
                break
        for index, column in ((3, "coupling"), (5, "fringe")):
            if Decimal(old_parts[index]) == 0:
                if old_parts[index] != new_parts[index]:
                    errors.append(f"rules line {number} ({table}) {column} 0 changed to {new_parts[index]}")
            elif not is_scaled(old_parts[index], new_parts[index]):
                errors.append(f"rules {layer} line {number} ({table}) {column}: {old_parts[index]} -> "
                              f"{new_parts[index]} is not {FACTOR} times")
            else:
                scaled[layer] += 1
    for name, count in scaled.items():
        if count == 0:
            errors.append(f"rules: no capacitance of {name} scaled")
    return errors


# ESTIMATES
SET_LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+" + NUMBER
                          + r"\s+-capacitance\s+)(" + NUMBER + r")(\s*)$")


def update_set_rc(lines, changes):
    result = []
    for number, line in enumerate(lines, 1):
        match = SET_LAYER_RC.match(line)
        if match and match.group(2) in SCALED_LAYERS:
            new = scaled_text(match.group(3))
            changes.append(f"setRC {match.group(2)} capacitance {match.group(3)} {new} (line {number})")
            line = match.group(1) + new + match.group(4)
        result.append(line)
    return result


def verify_set_rc(before, after):
    errors = []
    if len(before) != len(after):
        return [f"setRC: {len(after)} lines against {len(before)}"]
    scaled = {name: 0 for name in SCALED_LAYERS}
    for number, (old, new) in enumerate(zip(before, after), 1):
        old_match, new_match = SET_LAYER_RC.match(old), SET_LAYER_RC.match(new)
        if not (old_match and old_match.group(2) in SCALED_LAYERS):
            if old != new:
                errors.append(f"setRC line {number} changed: {old.strip()!r} -> {new.strip()!r}")
            continue
        layer = old_match.group(2)
        if new_match is None or new_match.group(1) != old_match.group(1) or new_match.group(4) != old_match.group(4):
            errors.append(f"setRC line {number} ({layer}) changed outside its capacitance: {new.strip()!r}")
        elif not is_scaled(old_match.group(3), new_match.group(3)):
            errors.append(f"setRC {layer}: {old_match.group(3)} -> {new_match.group(3)} is not {FACTOR} times")
        else:
            scaled[layer] += 1
    for name, count in scaled.items():
        if count != 1:
            errors.append(f"setRC {name}: scaled {count} times, expected once")
    return errors


# MAIN
def query_bans(liberty_files):
    answer = None
    for path in liberty_files:
        families = banned_cells(path)
        names = {family: members for family, (members, _) in families.items()}
        if answer is None:
            answer, first, notes = names, path, families
        elif names != answer:
            raise KitError(f"{path} gives another ban list than {first}")
    empty = [family for family, members in answer.items() if not members]
    return notes, empty


def rules_outputs(rules_files):
    by_name = {}
    for path in rules_files:
        name = os.path.basename(path)
        if name in by_name and sha256(by_name[name]) != sha256(path):
            raise KitError(f"{path} and {by_name[name]} share a name and differ")
        by_name.setdefault(name, path)
    return by_name


def build(arguments, out):
    families, empty = query_bans(arguments.liberty)
    for family, (members, note) in families.items():
        print(f"kit: {family}: {' '.join(members) or 'NONE'}" + (f" ({note})" if note else ""))
    if empty:
        raise KitError(f"no cell found for: {', '.join(empty)}")
    banned = sorted({name for members, _ in families.values() for name in members})
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in banned))

    changes = []
    lef = read_lines(arguments.lef)
    write_lines(os.path.join(out, "sg13g2_tech.lef"), update_lef(lef, changes))
    layers = rules_layer_map(read_lines(arguments.rules[0]), lef_layer_names(lef))
    os.makedirs(os.path.join(out, "rcx"), exist_ok=True)
    for name, path in rules_outputs(arguments.rules).items():
        lines = read_lines(path)
        write_lines(os.path.join(out, "rcx", name), update_rules(lines, layers, changes, name))
    write_lines(os.path.join(out, "setRC.tcl"), update_set_rc(read_lines(arguments.set_rc), changes))

    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        handle.write("# Written by scripts/kit_update.py from the installed kit; not edited by hand.\n")
        handle.write(f"factor {FACTOR} on the capacitance of {' '.join(SCALED_LAYERS)}\n")
        inputs = [("liberty", path) for path in arguments.liberty] + [("lef", arguments.lef)]
        inputs += [("rules", path) for path in arguments.rules] + [("setRC", arguments.set_rc)]
        for kind, path in inputs:
            handle.write(f"input {kind} {path} sha256 {sha256(path)}\n")
        for family, (members, note) in families.items():
            handle.write(f"dont_use {family}: {' '.join(members)}" + (f" ({note})" if note else "") + "\n")
        for line in changes:
            handle.write(line + "\n")
    summary = {}
    for line in changes:
        kind, rest = line.split(" ", 1)
        key = (kind, rest.split()[1] if kind == "rules" else rest.split()[0])
        summary[key] = summary.get(key, 0) + 1
    for (kind, layer), count in sorted(summary.items()):
        print(f"kit: {kind} {layer}: {count} value{'s' if count > 1 else ''} scaled by {FACTOR}")


def verify(arguments, out):
    errors = []
    families, empty = query_bans(arguments.liberty)
    if empty:
        errors.append(f"no cell found for: {', '.join(empty)}")
    banned = sorted({name for members, _ in families.values() for name in members})
    listed = read_lines(os.path.join(out, "dont_use.txt"))
    if [line.rstrip("\n") for line in listed] != banned:
        errors.append(f"dont_use.txt lists {' '.join(line.strip() for line in listed)}, "
                      f"the Liberty gives {' '.join(banned)}")

    lef = read_lines(arguments.lef)
    errors += verify_lef(lef, read_lines(os.path.join(out, "sg13g2_tech.lef")))
    layers = rules_layer_map(read_lines(arguments.rules[0]), lef_layer_names(lef))
    names = rules_outputs(arguments.rules)
    present = sorted(os.listdir(os.path.join(out, "rcx")))
    if present != sorted(names):
        errors.append(f"rcx/ holds {' '.join(present)}, expected {' '.join(sorted(names))}")
    for name, path in names.items():
        errors += [f"{name}: {error}" for error in
                   verify_rules(read_lines(path), read_lines(os.path.join(out, "rcx", name)), layers)]
    errors += verify_set_rc(read_lines(arguments.set_rc), read_lines(os.path.join(out, "setRC.tcl")))
    if not os.path.isfile(os.path.join(out, "manifest.txt")):
        errors.append("manifest.txt is missing")
    for error in errors:
        print(f"kit: FAIL {error}")
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--verify-only", action="store_true", help="check an existing output folder")
    arguments = parser.parse_args()

    try:
        if arguments.verify_only:
            ok = verify(arguments, arguments.out)
        else:
            # Build beside the output and swap it in only once it checks out, so a failed
            # run never leaves a usable-looking kit behind.
            parent = os.path.dirname(os.path.abspath(arguments.out))
            os.makedirs(parent, exist_ok=True)
            work = tempfile.mkdtemp(prefix=".kit_", dir=parent)
            os.chmod(work, 0o755)
            try:
                build(arguments, work)
                ok = verify(arguments, work)
                if ok:
                    shutil.rmtree(arguments.out, ignore_errors=True)
                    os.rename(work, arguments.out)
            finally:
                shutil.rmtree(work, ignore_errors=True)
    except (KitError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"kit: FAIL {error}")
        ok = False
    print(f"kit: {'PASS' if ok else 'FAIL'} {arguments.out}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
