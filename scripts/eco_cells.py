#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cells.py  Cells added or changed by an ECO netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LIMIT_PCT = 5.0

# Physical-only cells, which neither count nor make up the total
PHYSICAL = re.compile(r"(^|_)(fill\w*|tap\w*|decap\w*|antenna\w*|filler\w*)$", re.IGNORECASE)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def tokens_of(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 20].split("\n")[0]))
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token[1] == "endmodule" and token[0] == "name":
            if statement:
                raise NetlistError("line %d: statement without ';' before endmodule" % token[2])
            yield [token]
            continue
        statement.append(token)
        if token[0] == "symbol" and token[1] == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError("line %d: netlist ends inside a statement" % statement[0][2])


def expression_text(tokens):
    return "".join(value for kind, value, line in tokens)


def split_top_level(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token[0] == "symbol" and token[1] in "([{":
            depth += 1
        elif token[0] == "symbol" and token[1] in ")]}":
            depth -= 1
            if depth < 0:
                raise NetlistError("line %d: unbalanced '%s'" % (token[2], token[1]))
        if depth == 0 and token[0] == "symbol" and token[1] == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    if depth != 0:
        raise NetlistError("line %d: unbalanced brackets" % tokens[0][2])
    return parts


def closing(tokens, start):
    # Index of the bracket that closes tokens[start]
    depth = 0
    for index in range(start, len(tokens)):
        kind, value, line = tokens[index]
        if kind == "symbol" and value in "([{":
            depth += 1
        elif kind == "symbol" and value in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError("line %d: bracket not closed" % tokens[start][2])


def instance_of(statement):
    # MASTER [#(...)] NAME [range] ( connections ) ;
    line = statement[0][2]
    master = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        index = closing(statement, index + 1) + 1
    if statement[index][0] != "name":
        raise NetlistError("line %d: instance of %s has no name" % (line, master))
    name = statement[index][1]
    index += 1
    if statement[index][1] == "[":
        raise NetlistError("line %d: instance array %s is not read" % (line, name))
    if statement[index][1] != "(":
        raise NetlistError("line %d: instance %s has no connection list" % (line, name))
    end = closing(statement, index)
    if end != len(statement) - 2 or statement[-1][1] != ";":
        raise NetlistError("line %d: text after the connections of %s" % (line, name))

    pins = {}
    body = statement[index + 1:end]
    if body:
        for position, part in enumerate(split_top_level(body, ",")):
            if not part:
                raise NetlistError("line %d: empty connection in %s" % (line, name))
            if part[0][1] == ".":
                if len(part) < 4 or part[1][0] != "name" or part[2][1] != "(" or part[-1][1] != ")":
                    raise NetlistError("line %d: cannot read a pin of %s" % (line, name))
                pin = part[1][1]
                net = expression_text(part[3:-1])
            else:
                pin = "#%d" % position
                net = expression_text(part)
            if pin in pins:
                raise NetlistError("line %d: pin %s of %s is connected twice" % (line, pin, name))
            pins[pin] = net
    return name, master, pins


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as problem:
        raise NetlistError("%s: %s" % (path, problem))

    modules = {}
    current = None
    try:
        for statement in statements_of(tokens_of(text, path)):
            keyword = statement[0][1]
            if keyword == "module":
                if current is not None:
                    raise NetlistError("line %d: module inside module %s" % (statement[0][2], current))
                if len(statement) < 3 or statement[1][0] != "name":
                    raise NetlistError("line %d: module without a name" % statement[0][2])
                current = statement[1][1]
                if current in modules:
                    raise NetlistError("line %d: module %s defined twice" % (statement[0][2], current))
                modules[current] = {}
            elif keyword == "endmodule":
                if current is None:
                    raise NetlistError("line %d: endmodule without module" % statement[0][2])
                current = None
            elif current is None:
                raise NetlistError("line %d: statement outside a module" % statement[0][2])
            elif keyword in DECLARATIONS or keyword in ("assign", "parameter", "localparam", "defparam"):
                continue
            elif statement[0][0] == "name":
                name, master, pins = instance_of(statement)
                if name in modules[current]:
                    raise NetlistError("line %d: instance %s appears twice" % (statement[0][2], name))
                modules[current][name] = (master, pins)
            else:
                raise NetlistError("line %d: cannot read statement '%s'" % (statement[0][2], statement[0][1]))
    except (NetlistError, IndexError) as problem:
        message = str(problem) if isinstance(problem, NetlistError) else "statement ends early"
        raise NetlistError("%s: %s" % (path, message))
    if current is not None:
        raise NetlistError("%s: module %s has no endmodule" % (path, current))
    if not modules:
        raise NetlistError("%s: no module" % path)
    return modules


def top_cells(path, top):
    modules = read_netlist(path)
    if top is None:
        used = set(master for cells in modules.values() for master, pins in cells.values())
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError("%s: %d top modules (%s), give --top" % (path, len(tops), ", ".join(sorted(tops))))
        top = tops[0]
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    cells = modules[top]
    for name, (master, pins) in cells.items():
        if master in modules:
            raise NetlistError("%s: %s is an instance of module %s in the file; hierarchical netlists are not read"
                               % (path, name, master))
    if not cells:
        raise NetlistError("%s: module %s has no cells" % (path, top))
    return top, cells


def split_physical(cells):
    kept = {}
    physical = 0
    for name, (master, pins) in cells.items():
        if PHYSICAL.search(master):
            physical += 1
        else:
            kept[name] = (master, pins)
    return kept, physical


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Counts the cells that an ECO netlist adds or changes against the frozen netlist.")
    parser.add_argument("frozen", help="frozen gate-level netlist")
    parser.add_argument("eco", help="gate-level netlist after the ECO")
    parser.add_argument("--top", help="top module, when the files hold more than one")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent (default 5)")
    parser.add_argument("--list", help="file to write every added, changed and removed cell to")
    arguments = parser.parse_args()

    try:
        frozen_top, frozen_all = top_cells(arguments.frozen, arguments.top)
        eco_top, eco_all = top_cells(arguments.eco, arguments.top)
    except NetlistError as problem:
        print("eco_cells: FAIL %s" % problem)
        return 2
    if frozen_top != eco_top:
        print("eco_cells: FAIL top modules differ, %s and %s" % (frozen_top, eco_top))
        return 2

    frozen, frozen_physical = split_physical(frozen_all)
    eco, eco_physical = split_physical(eco_all)
    if not frozen:
        print("eco_cells: FAIL the frozen netlist has no cell besides physical cells")
        return 2

    added = sorted(name for name in eco if name not in frozen)
    removed = sorted(name for name in frozen if name not in eco)
    master_changed = []
    wiring_changed = []
    for name in sorted(set(frozen) & set(eco)):
        if frozen[name][0] != eco[name][0]:
            master_changed.append(name)
        elif frozen[name][1] != eco[name][1]:
            wiring_changed.append(name)
    changed = len(master_changed) + len(wiring_changed)
    share = 100.0 * (len(added) + changed) / len(frozen)

    print("eco_cells: fill, tap, decap and antenna cells are left out of the counts and the total")
    print("eco_cells: removed cells are listed but not counted in the share")
    print("  %-28s %8d cells (%d physical left out)  %s" % ("frozen", len(frozen), frozen_physical, arguments.frozen))
    print("  %-28s %8d cells (%d physical left out)  %s" % ("eco", len(eco), eco_physical, arguments.eco))
    print("  %-28s %8d" % ("added", len(added)))
    print("  %-28s %8d" % ("changed, master", len(master_changed)))
    print("  %-28s %8d" % ("changed, connections only", len(wiring_changed)))
    print("  %-28s %8d" % ("removed", len(removed)))
    print("  %-28s %8d" % ("unchanged", len(frozen) - len(removed) - changed))
    print("  %-28s %7.2f%% of %d frozen cells, limit %.1f%%" % ("added and changed", share, len(frozen),
                                                                 arguments.limit))

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, names in (("added", added), ("master", master_changed), ("connections", wiring_changed),
                                ("removed", removed)):
                for name in names:
                    handle.write("%-12s %s\n" % (kind, name))

    if share > arguments.limit:
        print("eco_cells: FAIL %.2f%% of the cells added or changed, over %.1f%%" % (share, arguments.limit))
        return 1
    print("eco_cells: PASS %.2f%% of the cells added or changed" % share)
    return 0


if __name__ == "__main__":
    sys.exit(main())
