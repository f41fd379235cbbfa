import json
import sys


# Tcl command that builds the value: objects as dicts, arrays as lists
def command(value):
    if isinstance(value, dict):
        items = " ".join(f"{command(str(key))} {command(item)}" for key, item in value.items())
        return f"[dict create {items}]"
    if isinstance(value, list):
        return f"[list {' '.join(command(item) for item in value)}]"
    text = str(value)
    if text and all(c.isalnum() or c in "_.:-/" for c in text):
        return text
    escaped = text.translate(str.maketrans({c: "\\" + c for c in '\\{}[]$"'}))
    return '"' + escaped.replace("\n", "\\n") + '"'


with open(sys.argv[1]) as file:
    print(command(json.load(file)))
