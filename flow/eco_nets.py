# Nets whose routing differs between two DEF files of one design: new nets,
# nets whose pins changed and nets routed again with the same pins
# python3 flow/eco_nets.py BEFORE.def AFTER.def
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                if name:
                    nets[name] = "".join(lines)
                name = match.group(1)
                lines = [line]
            else:
                lines.append(line)
    if name:
        nets[name] = "".join(lines)
    if not nets:
        sys.exit("eco_nets: no nets in " + path)
    return nets


def split(text):
    at = text.find("+ ROUTED")
    pins = text if at < 0 else text[:at]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)), "" if at < 0 else text[at:]


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
groups = {"new": [], "removed": [], "pins changed": [], "routed again": []}
for name, text in after.items():
    if name not in before:
        groups["new"].append(name)
        continue
    pins_before, wires_before = split(before[name])
    pins_after, wires_after = split(text)
    if pins_before != pins_after:
        groups["pins changed"].append(name)
    elif wires_before != wires_after:
        groups["routed again"].append(name)
groups["removed"] = [name for name in before if name not in after]
for group, names in groups.items():
    print("eco_nets: %-12s %3d  %s" % (group, len(names), " ".join(sorted(names))))
print("eco_nets: %d nets with new or changed routing" % (len(groups["new"]) + len(groups["pins changed"]) + len(groups["routed again"])))
