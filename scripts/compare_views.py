import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """{(pin, related pin, timing type, sdf_cond, table): [values]} of one Liberty view."""
    arcs = {}
    pin = None
    timing = None
    table = None
    values = []
    depth = 0
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            opened = text.count("{")
            closed = text.count("}")
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match and timing is None:
                pin = match.group(1)
            elif re.match(r"timing\s*\(\s*\)\s*\{", text):
                timing = {"depth": depth + 1}
            elif timing is not None:
                match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', text)
                if match:
                    timing[match.group(1)] = match.group(2)
                match = re.match(r"(\w+)\s*\(\s*[\w\"]*\s*\)\s*\{", text)
                if match and match.group(1) in TABLES:
                    table = match.group(1)
                    values = []
                if table is not None and "values" in text or (table is not None and values and text.startswith('"')):
                    values.extend(float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                         text.replace("values", "")))
            depth += opened - closed
            if table is not None and closed and depth <= timing["depth"]:
                key = (pin, timing.get("related_pin"), timing.get("timing_type", "combinational"),
                       timing.get("sdf_cond", ""), table)
                arcs[key] = values
                table = None
            if timing is not None and depth < timing["depth"]:
                timing = None
    if not arcs:
        raise SystemExit(f"{path}: no timing tables read")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--show", type=int, default=5)
arguments = parser.parse_args()

before = read_arcs(arguments.before)
after = read_arcs(arguments.after)
missing = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
changes = []
for key in sorted(set(before) & set(after)):
    old, new = before[key], after[key]
    if len(old) != len(new):
        changes.append((float("inf"), key))
        continue
    moves = [b - a for a, b in zip(old, new)]
    changes.append((max(moves, key=abs) if moves else 0.0, key))
changes.sort(key=lambda item: -abs(item[0]))
largest = abs(changes[0][0]) if changes else 0.0
print(f"arcs {len(before)} before, {len(after)} after, {len(missing)} missing, {len(added)} added")
print(f"largest change {largest:.2f} ps, later or larger by at most {max(c for c, _ in changes):+.2f} ps, "
      f"earlier or smaller by at most {min(c for c, _ in changes):+.2f} ps")
for change, key in changes[:arguments.show]:
    pin, related, kind, condition, table = key
    print(f"  {change:+7.2f} ps  {pin} from {related} {kind} {table}{' ' + condition if condition else ''}")
for key in missing[:arguments.show]:
    print(f"  missing {key}")
sys.exit(1 if missing or added else 0)
