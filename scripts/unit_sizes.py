#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_sizes.py
# Cells, flops and clock gates by unit and structure
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


class SizeError(Exception):
    pass


# ------------------------------ liberty --------------------------------

def liberty_cells(path):
    """Kind and pin directions of every cell of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    kinds = {}
    directions = {}
    for header, body in groups(text):
        for cell_header, cell_body in groups(body):
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", cell_header)
            if match:
                kinds[match.group(1)], directions[match.group(1)] = cell_kind(cell_body)
    if not kinds:
        raise SizeError(f"no cell read from {path}")
    return kinds, directions


def cell_kind(body):
    pins = {}
    clocks = set()
    registers = set()
    for header, inner in groups(body):
        name = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)", header)
        if not name:
            continue
        group, argument = name.group(1), name.group(2).strip()
        if group in ("pin", "bus"):
            attributes = own_text(inner)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            pins[argument] = (direction.group(1) if direction else "",
                              function.group(1).strip() if function else None)
            if re.search(r"\bclock\s*:\s*\"?true", attributes):
                clocks.add(argument)
        elif group in ("ff", "ff_bank", "latch", "latch_bank"):
            registers.add(group.split("_")[0])
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [function for pin, (direction, function) in pins.items() if direction == "output"]
    if re.search(r"\bclock_gating_integrated_cell\s*:", own_text(body)):
        kind = "clock_gate"
    elif "ff" in registers:
        kind = "flop"
    elif "latch" in registers:
        kind = "latch"
    elif not inputs and len(outputs) == 1 and outputs[0] in ("0", "1"):
        kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] == inputs[0]:
        kind = "buffer"
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in ("!" + inputs[0], inputs[0] + "'"):
        kind = "inverter"
    else:
        kind = "logic"
    directions = {pin: direction for pin, (direction, _) in pins.items()}
    for pin in clocks:
        directions[pin] = "clock"
    return kind, directions


def groups(text):
    """Header and body of each group at the first level of text."""
    depth = 0
    start = 0
    header_start = 0
    for position, char in enumerate(text):
        if char == "{":
            if depth == 0:
                start = position + 1
                header = text[header_start:position]
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield header.strip().split(";")[-1].strip(), text[start:position]
                header_start = position + 1
            elif depth < 0:
                raise SizeError("unbalanced braces in a Liberty file")
        elif char == ";" and depth == 0:
            header_start = position + 1


def own_text(body):
    """The attributes of a group, without its inner groups."""
    depth = 0
    kept = []
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


# ------------------------------ netlist --------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = []          # (type, name, {pin: [nets]})
        self.assigns = []            # (left nets, right nets)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in split_statements(text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(identifier(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            raise SizeError(f"statement outside a module: {statement.strip()[:80]}")
        if tokens[0] in ("input", "output", "inout"):
            width, names = declared_names(tokens[1:])
            for name in names:
                module.directions[name] = (tokens[0], width)
                module.ports.append(name)
        elif tokens[0] in DECLARATIONS:
            if tokens[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                module.assigns.append((net_list(left), net_list(right)))
        else:
            module.instances.append(parse_instance(tokens, statement))
    if module is not None:
        raise SizeError(f"module {module.name} has no endmodule")
    return modules


def split_statements(text):
    statement = []
    for part in re.split(r"(;|\bendmodule\b)", text):
        if part == ";":
            yield "".join(statement)
            statement = []
        elif part == "endmodule":
            yield "".join(statement) + " endmodule"
            statement = []
        else:
            statement.append(part)
    if "".join(statement).strip():
        yield "".join(statement)


def declared_names(tokens):
    width = None
    names = []
    position = 0
    if tokens and tokens[0] in ("wire", "reg"):
        position = 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        msb, lsb = int(tokens[position + 1]), int(tokens[close - 1])
        width = (msb, lsb)
        position = close + 1
    for token in tokens[position:]:
        if token != ",":
            names.append(identifier(token))
    return width, names


def net_list(text):
    """Bit nets of an expression: a net, a bit, a slice, a constant or a concatenation."""
    tokens = TOKEN.findall(text)
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'[bB]", token):
            nets.extend("1'b" + bit for bit in token.split("'")[1][1:].replace("_", ""))
            position += 1
            continue
        if re.match(r"\d+'", token) or token.isdigit():
            nets.append("const")
            position += 1
            continue
        name = identifier(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position + 1)
            inside = tokens[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                nets.append(f"{name}[{inside[0]}]")
            position = close + 1
        else:
            nets.append(name)
            position += 1
    return nets


def parse_instance(tokens, statement):
    cell_type = identifier(tokens[0])
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = identifier(tokens[position])
    if tokens[position + 1] != "(" or tokens[-1] != ")":
        raise SizeError(f"unparsed statement: {statement.strip()[:100]}")
    body = statement[statement.index("(", statement.index(tokens[position]) + len(tokens[position])) + 1:
                     statement.rindex(")")]
    pins = {}
    for pin in re.finditer(r"\.\s*(\\\S+|[\w$]+)\s*\(", body):
        start = pin.end()
        depth = 1
        position = start
        while depth:
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
            position += 1
        pins[identifier(pin.group(1))] = net_list(body[start:position - 1])
    if not pins and body.strip():
        raise SizeError(f"ports of {name} connected by order, which is not read: {statement.strip()[:100]}")
    return cell_type, name, pins


# ------------------------------ counting -------------------------------

KINDS = ("logic", "flops", "clock_gates", "latches", "buffers", "ties", "macros")


def base_module(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


class Design:
    def __init__(self, modules, kinds, directions, macros, top):
        if top not in modules:
            raise SizeError(f"top module {top} is not in the netlist")
        self.modules = modules
        self.kinds = kinds
        self.directions = directions
        self.macros = macros
        self.top = top
        self.paths = {}              # instance path: module name
        self.cells = []              # (path of parent, instance name, cell type)
        self.walk(top, "")

    def walk(self, module_name, path):
        self.paths[path] = module_name
        for cell_type, name, _ in self.modules[module_name].instances:
            child = f"{path}/{name}" if path else name
            if cell_type in self.modules:
                self.walk(cell_type, child)
            elif cell_type in self.kinds or cell_type in self.macros:
                self.cells.append((path, name, cell_type))
            else:
                raise SizeError(f"cell {cell_type} of {child} is in no Liberty file and no module")

    def kind(self, cell_type):
        if cell_type in self.macros:
            return "macros"
        return {"flop": "flops", "clock_gate": "clock_gates", "latch": "latches",
                "buffer": "buffers", "tie": "ties"}.get(self.kinds[cell_type], "logic")

    def count(self, paths):
        """Counts of cells under each path; logic holds every cell but buffers, ties and macros."""
        counts = {path: dict.fromkeys(KINDS, 0) for path in paths}
        owner_of = {}
        for parent, _, cell_type in self.cells:
            owner = owner_of.get(parent)
            if owner is None:
                owner = deepest(parent, paths)
                owner_of[parent] = owner
            if owner is None:
                continue
            kind = self.kind(cell_type)
            counts[owner][kind] += 1
            if kind in ("flops", "clock_gates", "latches"):
                counts[owner]["logic"] += 1
        return counts


def deepest(path, paths):
    while True:
        if path in paths:
            return path
        if "/" not in path:
            return "" if "" in paths else None
        path = path.rsplit("/", 1)[0]


# ------------------------------ units ----------------------------------

def read_units(path):
    units = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SizeError(f"{path}:{number}: expected a module and an instance path")
        units.append((fields[0], fields[0], fields[1]))
    if not units:
        raise SizeError(f"{path} lists no unit")
    return units


def unit_report(design, units, report):
    missing = []
    paths = {""}
    for unit, module, path in units:
        found = design.paths.get(path)
        if found is None:
            missing.append(f"{path} ({unit}): no such instance")
        elif base_module(found) != module:
            missing.append(f"{path} ({unit}): holds module {found}, not {module}")
        else:
            paths.add(path)
    if missing:
        for line in missing:
            print(f"FAIL missing unit: {line}", file=report)
        return None

    own = design.count(paths)
    inclusive = {}
    for _, _, path in units:
        total = dict.fromkeys(KINDS, 0)
        for other in paths:
            if other == path or other.startswith(path + "/"):
                for kind in KINDS:
                    total[kind] += own[other][kind]
        inclusive[path] = total

    def row(label, module, counts, below):
        return (f"{label:<44} {module:<14} {counts['logic']:>7} {counts['flops']:>6} "
                f"{counts['clock_gates']:>5} {counts['buffers']:>6} {counts['ties']:>4} "
                f"{counts['macros']:>3} {below:>7}")

    header = (f"{'instance':<44} {'unit':<14} {'logic':>7} {'flops':>6} {'gates':>5} "
              f"{'bufs':>6} {'ties':>4} {'mac':>3} {'incl.':>7}")
    print("Cells of each unit instance, without the units listed below it", file=report)
    print(header, file=report)
    for unit, _, path in units:
        print(row(path, unit, own[path], inclusive[path]["logic"]), file=report)
    print(row("(top level)", design.top, own[""], own[""]["logic"]), file=report)
    total = dict.fromkeys(KINDS, 0)
    for path in paths:
        for kind in KINDS:
            total[kind] += own[path][kind]
    print(row("total", "", total, total["logic"]), file=report)
    print("logic counts every cell but buffers, ties and macros; flops, latches and "
          "clock gates are part of it", file=report)

    print("", file=report)
    print("Cells per copy of each unit", file=report)
    print(f"{'unit':<14} {'copies':>6} {'logic per copy':>16} {'flops per copy':>16} "
          f"{'gates per copy':>16} {'logic, all':>10}", file=report)
    by_unit = defaultdict(list)
    for unit, _, path in units:
        by_unit[unit].append(own[path])
    for unit, copies in by_unit.items():
        print(f"{unit:<14} {len(copies):>6} {spread(copies, 'logic'):>16} "
              f"{spread(copies, 'flops'):>16} {spread(copies, 'clock_gates'):>16} "
              f"{sum(copy['logic'] for copy in copies):>10}", file=report)
    return own, inclusive


def spread(copies, kind):
    values = sorted(copy[kind] for copy in copies)
    if values[0] == values[-1]:
        return f"{values[0]:,}"
    return f"{values[0]:,} to {values[-1]:,}"


# ------------------------------ structures -----------------------------

def read_structures(path):
    """Module, register name pattern and structure; the first match wins."""
    structures = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            raise SizeError(f"{path}:{number}: expected module, pattern and structure")
        structures[fields[0]].append((fields[2], re.compile(fields[1])))
    return structures


def flat_cells(design, path):
    """Every cell below path, named relative to it, with its type and pins."""
    cells = []

    def visit(module_name, prefix, nets):
        module = design.modules[module_name]
        for cell_type, name, pins in module.instances:
            local = {pin: [nets.get(net, prefix + net) for net in bits]
                     for pin, bits in pins.items()}
            if cell_type in design.modules:
                child = design.modules[cell_type]
                inner = {}
                for port in child.ports:
                    width = child.directions[port][1]
                    if width is None:
                        port_bits = [port]
                    else:
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        port_bits = [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
                    outer = local.get(port, [])
                    for bit, net in zip(port_bits, outer):
                        inner[bit] = net
                visit(cell_type, f"{prefix}{name}/", inner)
            else:
                cells.append((prefix + name, cell_type, local))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                cells.append((prefix + "assign:" + target, "assign",
                              {"A": [nets.get(source, prefix + source)],
                               "Y": [nets.get(target, prefix + target)]}))

    visit(design.paths[path], "", {})
    return cells


def structure_report(design, units, structures, report):
    done = set()
    for unit, module, path in units:
        if module not in structures or design.paths[path] in done:
            continue
        done.add(design.paths[path])
        cells = flat_cells(design, path)
        patterns = structures[module]
        label = {}
        for name, cell_type, _ in cells:
            if cell_type != "assign" and design.kind(cell_type) in ("flops", "latches"):
                register = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
                label[name] = next((structure for structure, pattern in patterns
                                    if pattern.search(register)), "other registers")

        # Each register's data and enable cone back to other registers and the
        # unit's inputs; clock gates belong to the registers they clock.
        driver = {}
        for name, cell_type, pins in cells:
            for pin, nets in pins.items():
                if pin_direction(design, cell_type, pin) == "output":
                    for net in nets:
                        driver[net] = name
        readers = defaultdict(list)
        for name, cell_type, pins in cells:
            for pin, nets in pins.items():
                if pin_direction(design, cell_type, pin) in ("input", "clock"):
                    for net in nets:
                        readers[net].append((name, pin))
        kind_of = {name: ("assign" if cell_type == "assign" else design.kind(cell_type))
                   for name, cell_type, _ in cells}
        pins_of = {name: pins for name, _, pins in cells}
        type_of = {name: cell_type for name, cell_type, _ in cells}

        for name, kind in kind_of.items():
            if kind == "clock_gates":
                clocked = set()
                for net in output_nets(design, type_of[name], pins_of[name]):
                    for reader, _ in readers.get(net, []):
                        if reader in label:
                            clocked.add(label[reader])
                label[name] = clocked.pop() if len(clocked) == 1 else "shared"

        feeds = defaultdict(set)
        for sink, structure in label.items():
            stack = []
            for pin, nets in pins_of[sink].items():
                if pin_direction(design, type_of[sink], pin) != "input":
                    continue
                stack.extend(nets)
            seen = set()
            while stack:
                net = stack.pop()
                source = driver.get(net)
                if source is None or source in seen or source in label:
                    continue
                seen.add(source)
                feeds[source].add(structure)
                for pin, nets in pins_of[source].items():
                    if pin_direction(design, type_of[source], pin) == "input":
                        stack.extend(nets)

        order = list(dict.fromkeys(structure for structure, _ in patterns))
        order += ["other registers", "shared"]
        rows = {structure: dict.fromkeys(("flops", "gates", "comb", "bufs"), 0) for structure in order}
        unread = dict.fromkeys(("comb", "bufs"), 0)
        for name, kind in kind_of.items():
            if kind == "assign" or kind == "macros" or kind == "ties":
                continue
            if name in label:
                rows[label[name]]["flops" if kind in ("flops", "latches") else "gates"] += 1
                continue
            structures_fed = feeds.get(name, set())
            target = "shared" if len(structures_fed) != 1 else next(iter(structures_fed))
            column = "bufs" if kind == "buffers" else "comb"
            if not structures_fed:
                unread[column] += 1
            else:
                rows[target][column] += 1

        print("", file=report)
        others = [other for _, _, other in units
                  if other != path and design.paths.get(other) == design.paths[path]]
        print(f"Structures of {path} ({unit}): registers by name, other cells by the "
              f"registers whose inputs they feed", file=report)
        if others:
            print(f"The same module serves {', '.join(others)}", file=report)
        print(f"{'structure':<30} {'logic':>7} {'flops':>6} {'gates':>5} {'comb.':>7} {'bufs':>6}",
              file=report)
        for structure in order:
            counts = rows[structure]
            logic = counts["flops"] + counts["gates"] + counts["comb"]
            note = ""
            if structure not in ("other registers", "shared") and counts["flops"] == 0:
                note = "  (no register matches)"
            print(f"{structure:<30} {logic:>7} {counts['flops']:>6} {counts['gates']:>5} "
                  f"{counts['comb']:>7} {counts['bufs']:>6}{note}", file=report)
        print(f"{'unit outputs only':<30} {unread['comb']:>7} {0:>6} {0:>5} {unread['comb']:>7} "
              f"{unread['bufs']:>6}", file=report)
        logic_total = sum(row["flops"] + row["gates"] + row["comb"] for row in rows.values())
        print(f"{'total':<30} {logic_total + unread['comb']:>7}", file=report)


def pin_direction(design, cell_type, pin):
    """Input, output or clock, as the Liberty gives the pin."""
    if cell_type == "assign":
        return "output" if pin == "Y" else "input"
    return design.directions.get(cell_type, {}).get(pin, "")


def output_nets(design, cell_type, pins):
    return [net for pin, nets in pins.items()
            if pin_direction(design, cell_type, pin) == "output" for net in nets]


# ------------------------------ main -----------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--units")
    parser.add_argument("--structures")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.report, "w") as report:
        try:
            kinds, directions = {}, {}
            for lib in args.lib:
                lib_kinds, lib_directions = liberty_cells(lib)
                kinds.update(lib_kinds)
                directions.update(lib_directions)
            macros = set()
            for lib in args.macro_lib:
                lib_kinds, lib_directions = liberty_cells(lib)
                macros.update(lib_kinds)
                directions.update(lib_directions)
            design = Design(read_netlist(args.netlist), kinds, directions, macros, args.top)
            if args.units:
                units = read_units(args.units)
                if unit_report(design, units, report) is None:
                    status = 1
                else:
                    status = 0
                    if args.structures:
                        structure_report(design, units, read_structures(args.structures), report)
            else:
                counts = design.count({""})[""]
                print(" ".join(f"{kind} {counts[kind]}" for kind in KINDS), file=report)
                status = 0
        except (SizeError, OSError, ValueError, IndexError) as error:
            print(f"FAIL the size report could not be made: {error}", file=report)
            status = 1
    sys.stdout.write(open(args.report).read())
    return status


if __name__ == "__main__":
    sys.exit(main())
