#!/usr/bin/env python3
"""Copy a netlist for the equivalence check.

Output ports that the reference lacks become wires, and instances of
physical-only cells, which no library defines, are left out.
"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"prepare_netlist.py: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(arguments.remove_port) - set(names)
    if missing:
        sys.exit(f"prepare_netlist.py: {arguments.top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in arguments.remove_port)
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    for port in arguments.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"prepare_netlist.py: {port} is no output of {arguments.top}")

    dropped = 0
    if arguments.drop_cell:
        statements = re.split(r"(?<=;)", body)
        kept_statements = []
        for statement in statements:
            instance = re.match(r"\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if instance and any(fnmatch.fnmatchcase(instance.group(1), pattern) for pattern in arguments.drop_cell):
                dropped += 1
                continue
            kept_statements.append(statement)
        body = "".join(kept_statements)

    copy = text[:header.start()] + f"module {arguments.top}({kept});" + body + text[body_end:]
    open(arguments.copy, "w").write(copy)
    print(f"{arguments.copy}: {len(arguments.remove_port)} ports turned into wires, {dropped} instances left out")


if __name__ == "__main__":
    main()
