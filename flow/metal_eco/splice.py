"""The touched nets' routing from the route session, put into the connected DEF."""
import argparse
import re
import sys


def net_entries(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.index("END NETS", start.end())
    body = text[start.end():end]
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        entries[match.group(1)] = match.group(0)
    return start.end(), end, body, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    connected = open(arguments.connected).read()
    routed = open(arguments.routed).read()
    start, end, body, entries = net_entries(connected)
    routed_entries = net_entries(routed)[3]
    escaped = {name.replace("\\", ""): name for name in entries}
    missing = []
    unloaded = []
    for name in touched:
        key = escaped.get(name) or escaped.get(name.replace("\\", ""))
        routed_key = next((candidate for candidate in (name, key) if candidate in routed_entries), None)
        if key is None or routed_key is None:
            missing.append(name)
            continue
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_entries[routed_key].split("+")[0]))
        if "ROUTED" not in routed_entries[routed_key]:
            if pins < 2:
                unloaded.append(name)
            else:
                missing.append(name)
                continue
        body = body.replace(entries[key], routed_entries[routed_key], 1)
    if missing:
        sys.exit(f"splice: no routed wire for {len(missing)} touched nets: {' '.join(missing[:10])}")
    with open(arguments.out, "w") as handle:
        handle.write(connected[:start] + body + connected[end:])
    print(f"splice: {len(touched)} nets taken from the route session, {len(unloaded)} of them left with "
          f"one pin and no wire: {' '.join(unloaded)}")


if __name__ == "__main__":
    main()
