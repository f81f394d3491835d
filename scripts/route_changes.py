#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Lists the nets and layers whose wiring differs between two DEF files.")
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()

TECH_VIA = re.compile(r"^VIA(\d)(\d)")


def read_def(path):
    sections = collections.defaultdict(list)
    vias = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                cuts = re.findall(r"\b(V\d)\b", line)
                vias[words[1]] = cuts[0] if cuts else None
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                nets[net].append(line.strip())
            elif section is not None:
                sections[section].append(line.strip())
    return sections, vias, nets


# A wire statement is a layer and its points, with a via name where it has one.
def segments(lines):
    found = set()
    for line in lines:
        text = line.lstrip("+ ").rstrip(" ;")
        for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            words = part.split()
            if words:
                found.add(" ".join(words))
    return found


def layers_of(segment, vias):
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            if vias[word] is None:
                sys.exit(f"route changes: via {word} has no cut layer")
            layers.add(vias[word])
        elif TECH_VIA.match(word):
            layers.add("V" + TECH_VIA.match(word).group(1))
        elif re.match(r"^[A-Za-z]", word) and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"route changes: cannot read '{word}' in '{segment}'")
    return layers


before_sections, before_vias, before_nets = read_def(arguments.before)
after_sections, after_vias, after_nets = read_def(arguments.after)
vias = {**before_vias, **after_vias}

for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
    same = before_sections[section] == after_sections[section]
    print(f"{section.lower()}: {'same' if same else 'differ'} ({len(after_sections[section])} lines)")

changed = []
layer_counts = collections.Counter()
for net in sorted(set(before_nets) | set(after_nets)):
    old = segments(before_nets.get(net, []))
    new = segments(after_nets.get(net, []))
    if old == new:
        continue
    kind = "new" if net not in before_nets else "removed" if net not in after_nets else "rerouted"
    layers = set()
    for segment in old ^ new:
        layers |= layers_of(segment, vias)
    for layer in layers:
        layer_counts[layer] += 1
    changed.append((net, kind, sorted(layers)))

for net, kind, layers in changed:
    print(f"net {net} {kind}: {' '.join(layers)}")
order = sorted(layer_counts, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
print(f"nets: {len(changed)} of {len(after_nets)} wired differently "
      f"({sum(kind == 'new' for _, kind, _ in changed)} new, {sum(kind == 'rerouted' for _, kind, _ in changed)} rerouted)")
print("layers: " + ", ".join(f"{layer} in {layer_counts[layer]} nets" for layer in order))
