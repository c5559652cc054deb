#!/usr/bin/env python3
# ==============================================================================
# macro_pins.py    Pins of a macro's LEF, Liberty and Verilog views
# ==============================================================================
"""List the pins of a macro in its LEF, each of its Liberty files and its
Verilog model, and print every difference from the LEF.

usage: macro_pins.py MACRO --lef FILE --verilog FILE --liberty FILE [FILE ...]

Exits 0 when the views agree, 2 on a difference, and 1 if a line that holds
pins cannot be read or a view has no pins.
"""

import argparse
import ast
import operator
import os
import re
import sys

# Supply pins of the Verilog model are declared under this macro, as in the
# kit's models.
VERILOG_DEFINES = {"USE_POWER_PINS"}

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
LEF_USES = {"SIGNAL": "signal", "CLOCK": "signal", "ANALOG": "signal", "POWER": "power", "GROUND": "ground"}
LIBERTY_DIRECTIONS = {"input", "output", "inout", "internal"}
PG_KINDS = {
    "primary_power": "power", "backup_power": "power", "internal_power": "power",
    "primary_ground": "ground", "backup_ground": "ground", "internal_ground": "ground",
}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.bits = None
        self.directions = set()
        self.kind = None

    def direction(self):
        if not self.directions:
            return None
        return "/".join(sorted(self.directions))

    def text(self):
        parts = [self.direction() or "-"]
        if self.kind in ("power", "ground"):
            parts.append(self.kind)
        if self.bits is not None:
            low, high = min(self.bits), max(self.bits)
            contiguous = len(self.bits) == high - low + 1
            parts.append("[%d:%d]" % (high, low) if contiguous else "[%s]" % ",".join(map(str, sorted(self.bits))))
        return " ".join(parts)


def add_bit(pins, name, where, bus_chars="[]"):
    """Enter a LEF or Liberty pin name, a bus bit such as din0[3] or a
    single pin, and return its Pin."""
    opening, closing = bus_chars[0], bus_chars[1]
    match = re.fullmatch(r"(.+?)%s(\d+)%s" % (re.escape(opening), re.escape(closing)), name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    pin = pins.get(base)
    if pin is None:
        pin = pins[base] = Pin(base)
        pin.bits = set() if index is not None else None
    elif (index is None) != (pin.bits is None):
        raise Unreadable("%s: %s is both a bus and a single pin" % (where, base))
    elif index is None or index in pin.bits:
        raise Unreadable("%s: pin %s is given twice" % (where, name))
    if index is not None:
        pin.bits.add(index)
    return pin


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

# Statements that end in a semicolon and carry nothing for pins
LEF_TOP_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "MANUFACTURINGGRID",
                      "NOWIREEXTENSIONATPIN", "CLEARANCEMEASURE", "USEMINSPACING"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                        "PROPERTY", "POWER", "FIXEDMASK"}
LEF_PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                      "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
LEF_PORT_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "PATH", "WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"}


class LefTokens:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0]
                self.tokens.extend((token, number) for token in LEF_TOKEN.findall(line))
        self.index = 0

    def where(self):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return "%s:%d" % (self.path, number)

    def peek(self):
        if self.index >= len(self.tokens):
            raise Unreadable("%s: the file ends inside a block" % self.where())
        return self.tokens[self.index][0]

    def next(self):
        if self.index >= len(self.tokens):
            raise Unreadable("%s: the file ends inside a statement" % self.where())
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        """The tokens up to the next semicolon, which is consumed."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.index < len(self.tokens) and self.tokens[self.index][0] == name:
                self.index += 1
                return


def read_lef(path, macro):
    tokens = LefTokens(path)
    bus_chars = "[]"
    pins = None
    while tokens.index < len(tokens.tokens):
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "BUSBITCHARS":
            words = tokens.statement()
            if len(words) != 1 or len(words[0].strip('"')) != 2:
                raise Unreadable("%s: BUSBITCHARS %s" % (where, " ".join(words)))
            bus_chars = words[0].strip('"')
        elif keyword in LEF_TOP_STATEMENTS:
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "SITE":
            tokens.skip_block(tokens.next())
        elif keyword == "MACRO":
            name = tokens.next()
            found = read_lef_macro(tokens, name, bus_chars)
            if name == macro:
                if pins is not None:
                    raise Unreadable("%s: macro %s is given twice" % (where, macro))
                pins = found
        elif keyword == "END":
            if tokens.next() != "LIBRARY":
                raise Unreadable("%s: END outside a block" % where)
            break
        else:
            raise Unreadable("%s: statement %s not read" % (where, keyword))
    if pins is None:
        raise Unreadable("%s: no macro %s" % (path, macro))
    return pins


def read_lef_macro(tokens, macro, bus_chars):
    pins = {}
    while True:
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "PIN":
            read_lef_pin(tokens, tokens.next(), pins, bus_chars, where)
        elif keyword == "OBS":
            while True:
                where = tokens.where()
                if tokens.peek() == "END":
                    tokens.index += 1
                    break
                words = tokens.statement()
                if not words or words[0] not in LEF_PORT_STATEMENTS:
                    raise Unreadable("%s: obstruction statement %s not read" % (where, " ".join(words)))
        elif keyword == "DENSITY":
            tokens.skip_block("DENSITY")
        elif keyword in LEF_MACRO_STATEMENTS:
            tokens.statement()
        elif keyword == "END":
            name = tokens.next()
            if name != macro:
                raise Unreadable("%s: END %s inside macro %s" % (where, name, macro))
            return pins
        else:
            raise Unreadable("%s: macro statement %s not read" % (where, keyword))


def read_lef_pin(tokens, name, pins, bus_chars, where):
    direction = None
    use = "signal"
    while True:
        here = tokens.where()
        keyword = tokens.next()
        if keyword == "DIRECTION":
            words = tokens.statement()
            if not words or words[0] not in LEF_DIRECTIONS:
                raise Unreadable("%s: pin %s DIRECTION %s" % (here, name, " ".join(words)))
            direction = LEF_DIRECTIONS[words[0]]
        elif keyword == "USE":
            words = tokens.statement()
            if len(words) != 1 or words[0] not in LEF_USES:
                raise Unreadable("%s: pin %s USE %s" % (here, name, " ".join(words)))
            use = LEF_USES[words[0]]
        elif keyword == "PORT":
            while True:
                here = tokens.where()
                if tokens.peek() == "END":
                    tokens.index += 1
                    break
                words = tokens.statement()
                if not words or words[0] not in LEF_PORT_STATEMENTS:
                    raise Unreadable("%s: pin %s port statement %s not read" % (here, name, " ".join(words)))
        elif keyword in LEF_PIN_STATEMENTS:
            tokens.statement()
        elif keyword == "END":
            end_name = tokens.next()
            if end_name != name:
                raise Unreadable("%s: END %s inside pin %s" % (here, end_name, name))
            break
        else:
            raise Unreadable("%s: pin %s statement %s not read" % (here, name, keyword))
    if direction is None:
        raise Unreadable("%s: pin %s has no DIRECTION" % (where, name))
    pin = add_bit(pins, name, where, bus_chars)
    pin.directions.add(direction)
    if pin.kind not in (None, use):
        raise Unreadable("%s: bus %s mixes USE %s and %s" % (where, pin.name, pin.kind, use))
    pin.kind = use


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(?P<space>\s+|\\[ \t]*\r?\n)|"(?:[^"\\]|\\[\s\S])*"|[(){}:;,]'
                           r'|[^\s(){};:,"\[\]\\]+(?:\[[^\]\s]*\])*|(?P<other>.)')


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []


def liberty_tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    # Comments become blank lines, so that line numbers hold.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if match.group("other") is not None:
            raise Unreadable("%s:%d: character %r not read" % (path, line, token))
        if match.group("space") is None:
            tokens.append((token, line))
        line += token.count("\n")
    return tokens


def read_liberty_groups(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, tokens[-1][1] if tokens else 0)

    def take(expected=None):
        nonlocal position
        token, line = peek()
        if token is None:
            raise Unreadable("%s:%d: the file ends inside a group" % (path, line))
        if expected is not None and token != expected:
            raise Unreadable("%s:%d: '%s' where '%s' belongs" % (path, line, token, expected))
        position += 1
        return token, line

    def is_word(token):
        return token is not None and token not in "(){}:;,"

    def body(group):
        while True:
            token, line = peek()
            if token == "}":
                take()
                return
            if not is_word(token):
                raise Unreadable("%s:%d: '%s' where a statement belongs" % (path, line, token))
            name, line = take()
            token, _ = peek()
            if token == ":":
                take()
                value, value_line = take()
                if not is_word(value):
                    raise Unreadable("%s:%d: attribute %s has no value" % (path, line, name))
                following, following_line = peek()
                if following == ";":
                    take()
                elif following_line == value_line and following != "}":
                    raise Unreadable("%s:%d: attribute %s is followed by '%s'" % (path, line, name, following))
                group.attributes.setdefault(name, []).append((value.strip('"'), line))
            elif token == "(":
                take()
                args = []
                while peek()[0] != ")":
                    value, value_line = take()
                    if value == ",":
                        continue
                    if not is_word(value):
                        raise Unreadable("%s:%d: '%s' in the arguments of %s" % (path, value_line, value, name))
                    args.append(value.strip('"'))
                take(")")
                if peek()[0] == "{":
                    take()
                    child = Group(name, args, line)
                    group.groups.append(child)
                    body(child)
                elif peek()[0] == ";":
                    take()
            else:
                raise Unreadable("%s:%d: statement %s not read" % (path, line, name))

    root = Group("", [], 0)
    if tokens:
        root_name, line = take()
        take("(")
        args = []
        while peek()[0] != ")":
            value, _ = take()
            if value != ",":
                args.append(value.strip('"'))
        take(")")
        take("{")
        library = Group(root_name, args, line)
        body(library)
        root.groups.append(library)
    if position != len(tokens):
        raise Unreadable("%s:%d: text after the library group" % (path, peek()[1]))
    if len(root.groups) != 1 or root.groups[0].name != "library":
        raise Unreadable("%s: no library group" % path)
    return root.groups[0]


def attribute(group, name, path):
    values = group.attributes.get(name, [])
    if len(values) > 1:
        raise Unreadable("%s:%d: %s is given twice" % (path, values[1][1], name))
    return values[0][0] if values else None


def read_liberty(path, macro):
    library = read_liberty_groups(path)
    cells = [group for group in library.groups if group.name == "cell" and group.args == [macro]]
    if len(cells) != 1:
        raise Unreadable("%s: %d cell groups of %s" % (path, len(cells), macro))
    cell = cells[0]

    # bus types of the library and the cell
    types = {}
    for group in library.groups + cell.groups:
        if group.name != "type":
            continue
        where = "%s:%d" % (path, group.line)
        try:
            low, high = sorted((int(attribute(group, "bit_from", path)), int(attribute(group, "bit_to", path))))
            width = int(attribute(group, "bit_width", path))
        except (TypeError, ValueError):
            raise Unreadable("%s: type %s has no whole bit_from, bit_to and bit_width" % (where, group.args))
        if width != high - low + 1:
            raise Unreadable("%s: type %s is %d bits wide from %d to %d" % (where, group.args, width, low, high))
        types[group.args[0]] = set(range(low, high + 1))

    pins = {}
    notes = []
    for group in cell.groups:
        where = "%s:%d" % (path, group.line)
        if group.name in ("pg_pin", "pin", "bus") and len(group.args) != 1:
            raise Unreadable("%s: %s group with arguments %s" % (where, group.name, group.args))
        if group.name == "pg_pin":
            pg_type = attribute(group, "pg_type", path)
            pin = add_bit(pins, group.args[0], where)
            pin.kind = PG_KINDS.get(pg_type, pg_type)
        elif group.name == "pin":
            read_liberty_pin(group, None, pins, where, path)
        elif group.name == "bus":
            name = group.args[0]
            direction = attribute(group, "direction", path)
            bus_type = attribute(group, "bus_type", path)
            if bus_type not in types:
                raise Unreadable("%s: bus %s has bus_type %s, which no type group gives" % (where, name, bus_type))
            inner = [child for child in group.groups if child.name == "pin"]
            for child in inner:
                read_liberty_pin(child, direction, pins, "%s:%d" % (path, child.line), path, name)
            if not inner:
                for index in sorted(types[bus_type]):
                    read_liberty_pin(Group("pin", ["%s[%d]" % (name, index)], group.line), direction, pins, where, path, name)
            if name in pins and pins[name].bits != types[bus_type]:
                notes.append("bus %s: bus_type %s has bits %s, its pin groups %s" % (
                    name, bus_type, sorted(types[bus_type]), sorted(pins[name].bits or [])))
        elif group.name == "bundle":
            raise Unreadable("%s: bundle %s not read" % (where, group.args))
    return pins, notes


def read_liberty_pin(group, bus_direction, pins, where, path, bus=None):
    direction = attribute(group, "direction", path) or bus_direction
    if direction not in LIBERTY_DIRECTIONS:
        raise Unreadable("%s: pin %s has direction %s" % (where, group.args[0], direction))
    match = re.fullmatch(r"(.+?)\[(\d+)(?::(\d+))?\]", group.args[0])
    if bus is not None and (match is None or match.group(1) != bus):
        raise Unreadable("%s: pin %s inside bus %s" % (where, group.args[0], bus))
    if match is None:
        names = [group.args[0]]
    else:
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) is not None else first
        names = ["%s[%d]" % (match.group(1), index) for index in range(min(first, last), max(first, last) + 1)]
    for name in names:
        pin = add_bit(pins, name, where)
        pin.directions.add(direction)
        pin.kind = "signal"


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv, ast.Mod: operator.mod,
             ast.LShift: operator.lshift, ast.RShift: operator.rshift}
IDENTIFIER = r"[A-Za-z_][\w$]*"
DECLARATION = re.compile(r"(input|output|inout)\s+(?:(?:wire|reg|logic|tri)\s+)?(?:signed\s+)?"
                         r"(?:\[([^\]:]+):([^\]]+)\]\s*)?(%s(?:\s*,\s*%s)*)$" % (IDENTIFIER, IDENTIFIER))


def evaluate(text, parameters, where):
    text = re.sub(r"(\d*)'[sS]?([dDhHbBoO])([0-9a-fA-F_]+)",
                  lambda match: str(int(match.group(3).replace("_", ""),
                                        {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(2).lower()])), text)

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and parameters.get(node.id) is not None:
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            return -value(node.operand) if isinstance(node.op, ast.USub) else value(node.operand)
        raise ValueError(text)

    try:
        return value(ast.parse(text.strip(), mode="eval").body)
    except (SyntaxError, ValueError, ZeroDivisionError):
        raise Unreadable("%s: expression '%s' not evaluated" % (where, text.strip()))


def strip_comments(text):
    """Comments of both kinds become blanks, strings stay, and newlines are
    kept for the line numbers."""
    out = []
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            end = len(text) if end < 0 else end + 2
            out.append("\n" * text.count("\n", index, end))
            index = end
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def preprocess(path, text):
    lines = []
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        directive = re.match(r"\s*`(\w+)\s*(\S*)", line)
        active = all(taken for taken, _ in stack)
        if directive:
            word, argument = directive.groups()
            if word in ("ifdef", "ifndef"):
                taken = (argument in VERILOG_DEFINES) == (word == "ifdef")
                stack.append((taken, taken))
            elif word == "elsif" and stack:
                done = stack[-1][1]
                taken = not done and argument in VERILOG_DEFINES
                stack[-1] = (taken, done or taken)
            elif word == "else" and stack:
                stack[-1] = (not stack[-1][1], True)
            elif word == "endif" and stack:
                stack.pop()
            elif word in ("timescale", "default_nettype", "resetall", "celldefine", "endcelldefine"):
                pass
            elif active:
                raise Unreadable("%s:%d: directive `%s not read" % (path, number, word))
            lines.append((number, ""))
            continue
        if active and "`" in line:
            raise Unreadable("%s:%d: macro use not read" % (path, number))
        lines.append((number, line if active else ""))
    if stack:
        raise Unreadable("%s: `ifdef without `endif" % path)
    return "\n".join(line for _, line in lines)


def read_verilog(path, macro):
    with open(path) as verilog:
        text = preprocess(path, strip_comments(verilog.read()))

    def line_of(offset):
        return "%s:%d" % (path, text.count("\n", 0, offset) + 1)

    start = re.search(r"\bmodule\s+%s\b" % re.escape(macro), text)
    if not start:
        raise Unreadable("%s: no module %s" % (path, macro))
    end = re.compile(r"\bendmodule\b").search(text, start.end())
    if not end:
        raise Unreadable("%s: module %s has no endmodule" % (line_of(start.start()), macro))

    # header, with an optional parameter list before the ports
    parameters = {}
    position = start.end()

    def balanced(open_at):
        depth = 0
        for index in range(open_at, end.start()):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise Unreadable("%s: unbalanced parentheses in the header" % line_of(open_at))

    match = re.compile(r"\s*#\s*\(").match(text, position)
    header_parameters = ""
    if match:
        close = balanced(match.end() - 1)
        header_parameters = text[match.end():close]
        position = close + 1
    match = re.compile(r"\s*\(").match(text, position)
    if match:
        close = balanced(match.end() - 1)
        port_text = text[match.end():close]
        position = close + 1
    else:
        port_text = ""
    if not re.compile(r"\s*;").match(text, position):
        raise Unreadable("%s: module header of %s not read" % (line_of(position), macro))
    body_start = text.index(";", position) + 1

    for item in filter(str.strip, header_parameters.split(",")):
        read_parameter(re.sub(r"^\s*parameter\b", "", item), parameters, line_of(start.start()))

    header_ports = []
    pins = {}
    prefix = None
    for item in port_text.split(","):
        item = " ".join(item.split())
        if not item:
            if port_text.strip():
                raise Unreadable("%s: empty item in the port list" % line_of(start.start()))
            continue
        declared = DECLARATION.fullmatch(item)
        if declared:
            # An ANSI name without a direction of its own takes the last one.
            prefix = item[:declared.start(4)]
            declare(declared, parameters, pins, line_of(start.start()))
            header_ports.extend(name.strip() for name in declared.group(4).split(","))
        elif re.fullmatch(IDENTIFIER, item):
            if prefix is not None:
                declare(DECLARATION.fullmatch(prefix + item), parameters, pins, line_of(start.start()))
            header_ports.append(item)
        else:
            raise Unreadable("%s: port %s not read" % (line_of(start.start()), item))

    # body statements: parameters and port declarations
    offset = body_start
    for statement in text[body_start:end.start()].split(";"):
        where = line_of(offset + len(statement) - len(statement.lstrip()))
        offset += len(statement) + 1
        words = " ".join(statement.split())
        words = re.sub(r"^(?:(?:end|begin(?:\s*:\s*%s)?|endcase|endgenerate|endfunction|endtask)\s+)+"
                       % IDENTIFIER, "", words)
        if re.match(r"(?:parameter|localparam)\b", words):
            for item in split_outside(re.sub(r"^(?:parameter|localparam)\s+(?:integer\s+)?", "", words)):
                read_parameter(item, parameters, where)
        elif re.match(r"(?:input|output|inout)\b", words):
            declared = DECLARATION.fullmatch(words)
            if not declared:
                raise Unreadable("%s: declaration '%s' not read" % (where, words))
            declare(declared, parameters, pins, where)

    undeclared = [name for name in header_ports if name not in pins]
    if undeclared:
        raise Unreadable("%s: ports %s have no direction" % (path, ", ".join(undeclared)))
    unlisted = [name for name in pins if name not in header_ports]
    if unlisted:
        raise Unreadable("%s: declared ports %s are not in the module header" % (path, ", ".join(unlisted)))
    return pins


def split_outside(text):
    """Split at commas outside parentheses and braces."""
    items, depth, current = [], 0, ""
    for character in text:
        depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    return items + [current]


def read_parameter(item, parameters, where):
    match = re.fullmatch(r"\s*(?:integer\s+)?(%s)\s*=\s*(.+?)\s*" % IDENTIFIER, item, flags=re.S)
    if not match:
        raise Unreadable("%s: parameter '%s' not read" % (where, item.strip()))
    try:
        parameters[match.group(1)] = evaluate(match.group(2), parameters, where)
    except Unreadable:
        # A parameter that no range uses may hold anything.
        parameters[match.group(1)] = None


def declare(declared, parameters, pins, where):
    direction, msb, lsb, names = declared.groups()
    for name in (name.strip() for name in names.split(",")):
        if name in pins:
            raise Unreadable("%s: port %s is declared twice" % (where, name))
        pin = pins[name] = Pin(name)
        pin.directions.add(direction)
        if msb is not None:
            first, last = evaluate(msb, parameters, where), evaluate(lsb, parameters, where)
            pin.bits = set(range(min(first, last), max(first, last) + 1))


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def differences(reference, view, label):
    found = []
    for name in sorted(set(reference) | set(view)):
        ours, theirs = reference.get(name), view.get(name)
        if theirs is None:
            found.append("%s: %s in the LEF, missing in %s" % (name, ours.text(), label))
        elif ours is None:
            found.append("%s: %s in %s, missing in the LEF" % (name, theirs.text(), label))
        elif ours.bits != theirs.bits:
            found.append("%s: bits %s in the LEF, %s in %s" % (name, ours.text(), theirs.text(), label))
        elif None not in (ours.direction(), theirs.direction()) and ours.direction() != theirs.direction():
            found.append("%s: %s in the LEF, %s in %s" % (name, ours.direction(), theirs.direction(), label))
        elif None not in (ours.kind, theirs.kind) and ours.kind != theirs.kind:
            found.append("%s: %s in the LEF, %s in %s" % (name, ours.kind, theirs.kind, label))
    return found


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print("UNREADABLE arguments: %s" % message)
        sys.exit(1)


def main():
    parser = Arguments(description="Pins of a macro's LEF, Liberty and Verilog views")
    parser.add_argument("macro")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()
    macro = arguments.macro

    try:
        if not arguments.liberty:
            raise Unreadable("no Liberty file of %s" % macro)
        views = [("LEF", "the LEF", arguments.lef, read_lef(arguments.lef, macro))]
        notes = []
        for path in arguments.liberty:
            label = os.path.basename(path)
            if label.startswith(macro + "_") and label.endswith(".lib"):
                label = label[len(macro) + 1:-len(".lib")]
            pins, bus_notes = read_liberty(path, macro)
            views.append((label, "the Liberty " + label, path, pins))
            notes.extend("the Liberty %s, %s" % (label, note) for note in bus_notes)
        views.append(("Verilog", "the Verilog model", arguments.verilog, read_verilog(arguments.verilog, macro)))
        for _, _, path, pins in views:
            if not pins:
                raise Unreadable("%s: no pins of %s" % (path, macro))
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print("UNREADABLE %s" % error)
        print("PINS NOT COMPARED")
        return 1

    print("macro %s" % macro)
    print()
    width = max(len(label) for label, _, _, _ in views)
    for label, _, path, pins in views:
        bits = sum(len(pin.bits) if pin.bits is not None else 1 for pin in pins.values())
        print("%-*s  %3d pins %4d bits  %s" % (width, label, len(pins), bits, path))
    print()

    names = sorted(set().union(*(pins for _, _, _, pins in views)))
    columns = [[label] + [pins[name].text() if name in pins else "missing" for name in names]
               for label, _, _, pins in views]
    widths = [max(len(cell) for cell in column) for column in columns]
    name_width = max(len("pin"), *(len(name) for name in names))
    print("  ".join(["%-*s" % (name_width, "pin")] + ["%-*s" % (w, c[0]) for w, c in zip(widths, columns)]).rstrip())
    for row, name in enumerate(names, 1):
        print("  ".join(["%-*s" % (name_width, name)] + ["%-*s" % (w, c[row]) for w, c in zip(widths, columns)]).rstrip())
    print()

    found = list(notes)
    reference = views[0][3]
    for _, description, _, pins in views[1:]:
        found.extend(differences(reference, pins, description))
    for line in found:
        print("difference %s" % line)
    if found:
        print("PINS DIFFER: %d difference%s" % (len(found), "" if len(found) == 1 else "s"))
        return 2
    print("PINS EQUAL: %d pins alike in the LEF, the Verilog model and %d Liberty file%s" % (
        len(reference), len(arguments.liberty), "" if len(arguments.liberty) == 1 else "s"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
