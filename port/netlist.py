import re

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "integer", "genvar",
}

TOKEN = re.compile(
    r"\\\S+"                                # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"             # identifier or keyword
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r'|"[^"\n]*"'
    r"|\S"
)


class NetlistError(Exception):
    pass


def _blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def _strip(text):
    # Comments and attributes are blanked in place, so that line numbers hold.
    text = re.sub(r"/\*.*?\*/", _blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", _blank, text)
    text = re.sub(r"\(\*.*?\*\)", _blank, text, flags=re.S)
    return text


def _name(token):
    # OpenROAD may write a bus index inside an escaped name as \[0\].
    if token.startswith("\\"):
        return token[1:].replace("\\[", "[").replace("\\]", "]")
    return token


def _is_name(token):
    return bool(re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token))


def read(path, modules=None):
    """Add the modules of one structural netlist to modules: name -> list of (instance, cell, line)."""
    modules = {} if modules is None else modules
    try:
        with open(path) as handle:
            text = _strip(handle.read())
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: cannot read ({error})")

    tokens = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        tokens.append((match.group(0), line))

    position = 0
    current = None
    while position < len(tokens):
        token, line = tokens[position]

        # MODULE BOUNDARIES
        if current is None:
            if token != "module" or position + 1 >= len(tokens):
                raise NetlistError(f"{path}:{line}: expected 'module', found '{token}'")
            name = _name(tokens[position + 1][0])
            if name in modules:
                raise NetlistError(f"{path}:{line}: module {name} is defined twice")
            current = modules[name] = []
            position = _statement_end(tokens, position, path) + 1
            continue
        if token == "endmodule":
            current = None
            position += 1
            continue

        # STATEMENTS
        end = _statement_end(tokens, position, path)
        statement = [text for text, _ in tokens[position:end]]
        if token not in DECLARATIONS:
            current.append(_instance(statement, path, line))
        position = end + 1

    if current is not None:
        raise NetlistError(f"{path}: ends inside a module")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def _statement_end(tokens, position, path):
    depth = 0
    for index in range(position, len(tokens)):
        token = tokens[index][0]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return index
        elif token in ("module", "endmodule") and index > position:
            break
    raise NetlistError(f"{path}:{tokens[position][1]}: statement without ';'")


def _instance(statement, path, line):
    # CELL [#(...)] NAME (...)
    cell = statement[0]
    index = 1
    if index < len(statement) and statement[index] == "#":
        index = _skip_group(statement, index + 1, path, line)
    if index >= len(statement) or not (_is_name(cell) and _is_name(statement[index])):
        raise NetlistError(f"{path}:{line}: cannot parse '{' '.join(statement[:6])} ...'")
    name = statement[index]
    if index + 1 >= len(statement) or statement[index + 1] != "(":
        raise NetlistError(f"{path}:{line}: instance {_name(name)} has no connection list")
    if _skip_group(statement, index + 1, path, line) != len(statement):
        raise NetlistError(f"{path}:{line}: unexpected text after instance {_name(name)}")
    return (_name(name), _name(cell), line)


def _skip_group(statement, index, path, line):
    if index >= len(statement) or statement[index] != "(":
        raise NetlistError(f"{path}:{line}: expected '('")
    depth = 0
    for position in range(index, len(statement)):
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise NetlistError(f"{path}:{line}: unbalanced parentheses")


def top_module(modules):
    used = {cell for instances in modules.values() for _, cell, _ in instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {tops}")
    return tops[0]


def leaves(modules, top):
    """Every instance of a cell that no module defines: path -> cell, with '/' between levels."""
    if top not in modules:
        raise NetlistError(f"top module {top} is not in the netlist")
    found = {}

    def walk(module, prefix, stack):
        if module in stack:
            raise NetlistError(f"module {module} instantiates itself")
        for name, cell, _ in modules[module]:
            path = prefix + name.replace(".", "/")
            if cell in modules:
                walk(cell, path + "/", stack + [module])
            elif path in found:
                raise NetlistError(f"instance path {path} occurs twice")
            else:
                found[path] = cell

    walk(top, "", [])
    return found
