"""Cell functions and pin directions from the kit's Liberty files."""
import gzip
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool}}."""
    cells = {}
    for path in paths:
        text = _open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth:
                    char = body[pin_index]
                    if char == "{":
                        pin_depth += 1
                    elif char == "}":
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def evaluate(function, values):
    """Evaluate a Liberty function string with {pin: bool}."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"(\w+)'", r"(not \1)", expression)
    return bool(eval(expression, {}, dict(values)))
