import argparse
import re
import sys


def read_nets(path):
    nets = {}
    uses = {}
    with open(path) as stream:
        inside = False
        name = None
        text = []
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                body = " ".join(text)
                wiring = body[body.find("+ ROUTED"):].rstrip(" ;") if "+ ROUTED" in body else ""
                use = re.search(r"\+ USE (\w+)", body)
                # the geometry alone: the router writes a net's pieces in its own order and drops
                # TAPER from a clock net that it reads and writes back unchanged
                pieces = re.split(r"\+ ROUTED|\bNEW\b", wiring.replace(" TAPER", ""))
                nets[name] = sorted(piece.strip() for piece in pieces if piece.strip())
                uses[name] = use.group(1) if use else "SIGNAL"
                name = None
    if not nets:
        raise SystemExit(f"{path}: no NETS section read")
    return nets, uses


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--touched", help="the nets that the ECO routed again, one a line")
parser.add_argument("--list", action="store_true")
arguments = parser.parse_args()

before, _ = read_nets(arguments.before)
after, uses = read_nets(arguments.after)
new = sorted(set(after) - set(before))
gone = sorted(set(before) - set(after))
changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
clock_changed = [name for name in changed if uses[name] == "CLOCK"]
print(f"nets before {len(before)}, after {len(after)}")
print(f"nets new {len(new)}, removed {len(gone)}, with other wiring {len(changed)} (clock nets {len(clock_changed)})")
if arguments.touched:
    with open(arguments.touched) as stream:
        touched = {line.strip().replace("\\", "") for line in stream if line.strip()}
    kept = [name for name in changed if name.replace("\\", "") not in touched]
    kept_clock = [name for name in kept if uses[name] == "CLOCK"]
    print(f"nets routed again by the ECO {len(touched)}, other nets with other wiring {len(kept)} (clock nets {len(kept_clock)})")
    for name in kept[:20]:
        print(f"other wiring on a kept {uses[name].lower()} net: {name}")
for name in clock_changed:
    print(f"clock net with other wiring: {name}")
if arguments.list:
    for name in changed:
        print(f"changed {uses[name].lower()} {name}")
    for name in new:
        print(f"new {uses[name].lower()} {name}")
