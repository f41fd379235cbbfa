import argparse
import json
import sys

parser = argparse.ArgumentParser(description="repeat the loop of a starvation cover trace")
parser.add_argument("trace", help="witness of the cover, in Yosys witness format")
parser.add_argument("output", help="witness with the loop repeated")
parser.add_argument("--repeat", type=int, default=60)
args = parser.parse_args()

with open(args.trace) as file:
    witness = json.load(file)

# bit position of the mark input, counted from the end of each step's bits
position = 0
for signal in witness["signals"]:
    if signal["path"] == ["\\mark"]:
        break
    if signal["init_only"]:
        sys.exit(f"{args.trace}: mark follows the initial values, layout not understood")
    position += signal["width"]
else:
    sys.exit(f"{args.trace}: no mark input")

# The cover holds in the last step, whose state equals that of the first
# marked step, so the steps from the mark up to the last one form the loop.
steps = witness["steps"]
marks = [index for index, step in enumerate(steps) if step["bits"][-1 - position] == "1"]
if not marks or marks[0] >= len(steps) - 1:
    sys.exit(f"{args.trace}: no marked step before the last one")
start = marks[0]
end = len(steps) - 1

witness["steps"] = steps[:end] + steps[start:end] * args.repeat
with open(args.output, "w") as file:
    json.dump(witness, file)
print(f"loop of steps {start} to {end - 1} repeated {args.repeat} times, {len(witness['steps'])} steps")
