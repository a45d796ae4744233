# Cell functions from Liberty

import glob
import gzip
import os
import re

HEADER = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        value = self.attributes.get(key, default)
        if isinstance(value, str):
            value = value.strip('"')
        return value


def parse_groups(text):
    """Read Liberty groups line by line. Tables and multi-line values are skipped, they are not needed here."""
    root = Group("root", "")
    stack = [root]
    continued = False
    for line in text.splitlines():
        line = line.strip()
        if continued:
            continued = line.endswith("\\")
            continue
        if not line or line.startswith("/*") or line.startswith("*"):
            continue
        match = HEADER.match(line)
        if match and line.endswith("{"):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line.startswith("}"):
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty text")
            continue
        if line.endswith("\\"):
            continued = True
            continue
        match = ATTRIBUTE.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), match.group(2))
    return root


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_texts(path, wanted):
    """Cut the groups of the wanted cells out of one library file."""
    text = read_text(path)
    found = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, flags=re.M):
        name = match.group(1)
        if name in wanted and name not in found:
            end = text.find("\n  cell (", match.end())
            found[name] = text[match.start():end if end >= 0 else len(text)]
    return found


def standard_cells(lib_dir, names):
    """Liberty groups of the named ASAP7 cells, searched in the SS libraries of each cell's threshold voltage."""
    cells = {}
    by_vt = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if match:
            by_vt.setdefault(VT_NAMES[match.group(1)], set()).add(name)
    for vt, wanted in sorted(by_vt.items()):
        for group in GROUPS:
            missing = wanted - set(cells)
            if not missing:
                break
            for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))):
                for name, text in cell_texts(path, missing).items():
                    cells[name] = parse_groups(text).groups[0]
                missing = wanted - set(cells)
    return cells


def macro_cell(lib_dir, name):
    path = os.path.join(lib_dir, f"{name}.lib")
    if not os.path.exists(path):
        return None, {}
    library = parse_groups(read_text(path)).groups[0]
    types = {group.name: group for group in library.find("type")}
    for cell in library.find("cell"):
        if cell.name == name:
            return cell, types
    return None, {}


# Function expressions: ! and ' invert, * & and juxtaposition are AND, + | are OR, ^ is XOR
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(function):
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(function) and function[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", "^", ")"):
                break
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "~" + parse_unary()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{function}'")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if index != len(tokens):
        raise ValueError(f"trailing text in '{function}'")
    return result


def edge_of(expression):
    """Event control for a clock expression: posedge of a pin, negedge of an inverted pin."""
    expression = expression.strip()
    match = re.fullmatch(r"!\s*([A-Za-z_]\w*)|([A-Za-z_]\w*)\s*'", expression)
    if match:
        return "negedge " + (match.group(1) or match.group(2)), None
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return "posedge " + expression, None
    return None, to_verilog(expression)


def standard_model(name, cell):
    """A zero-delay model of one cell: assigns for outputs, nonblocking updates for flip-flops, and the
    clock gate's latch, which Liberty gives as a statetable and so is written here by hand."""
    pins = [pin for pin in cell.find("pin") if pin.get("direction") in ("input", "output", "inout")]
    supplies = [supply.name for supply in cell.find("pg_pin")]
    lines = [f"module {name} ({', '.join([pin.name for pin in pins] + supplies)});"]
    for pin in pins:
        lines.append(f"  {pin.get('direction')} {pin.name};")
    for supply in supplies:
        lines.append(f"  inout {supply};")

    gating = cell.get("clock_gating_integrated_cell")
    if gating:
        if gating not in ("latch_posedge_precontrol", "latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating} has no model")
        roles = {}
        for pin in pins:
            for role in ("clock", "enable", "test", "out"):
                if pin.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin.name
        if not {"clock", "enable", "out"} <= set(roles):
            raise ValueError(f"{name}: clock gate pins not marked")
        enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
        lines += [
            "  reg enable_latched;",
            f"  always @({roles['clock']} or {enable.replace(' | ', ' or ')})",
            f"    if (!{roles['clock']}) enable_latched = {enable};",
            f"  assign {roles['out']} = {roles['clock']} & enable_latched;",
            "endmodule",
        ]
        return "\n".join(lines)

    for flop in cell.find("ff"):
        state, inverse = [part.strip() for part in flop.name.split(",")]
        clock, clock_wire = edge_of(flop.get("clocked_on"))
        events = []
        if clock_wire:
            lines.append(f"  wire clock_event = {clock_wire};")
            clock = "posedge clock_event"
        events.append(clock)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = flop.get("clear")
        preset = flop.get("preset")
        if clear:
            lines.append(f"  wire clear_event = {to_verilog(clear)};")
            events.append("posedge clear_event")
        if preset:
            lines.append(f"  wire preset_event = {to_verilog(preset)};")
            events.append("posedge preset_event")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1"), "1'bx")
            branches.append(("clear_event && preset_event", both))
        if clear:
            branches.append(("clear_event", "1'b0"))
        if preset:
            branches.append(("preset_event", "1'b1"))
        next_state = to_verilog(flop.get("next_state"))
        if branches:
            for number, (condition, value) in enumerate(branches):
                keyword = "if" if number == 0 else "else if"
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")

    for latch in cell.find("latch"):
        state, inverse = [part.strip() for part in latch.name.split(",")]
        enable = to_verilog(latch.get("enable"))
        data = to_verilog(latch.get("data_in"))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")

    for pin in pins:
        if pin.get("direction") != "output":
            continue
        function = pin.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin.name} has no function")
        if pin.get("three_state"):
            raise ValueError(f"{name}: three-state output {pin.name} has no model")
        lines.append(f"  assign {pin.name} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def macro_stub(name, cell, types):
    """A macro without contents: every output is held at 0, so that it puts no unknown into the logic."""
    ports = []
    lines = []
    for supply in cell.find("pg_pin"):
        ports.append(supply.name)
        lines.append(f"  inout {supply.name};")
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        direction = group.get("direction")
        if direction not in ("input", "output", "inout"):
            continue
        width = ""
        if group.kind == "bus":
            bus_type = types[group.get("bus_type")]
            width = f" [{bus_type.get('bit_from')}:{bus_type.get('bit_to')}]"
        ports.append(group.name)
        lines.append(f"  {direction}{width} {group.name};")
        if direction == "output":
            lines.append(f"  assign {group.name} = 0;")
    return "\n".join([f"module {name} ({', '.join(ports)});"] + lines + ["endmodule"])
