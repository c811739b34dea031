#!/usr/bin/env python3
"""Worst cumulative antenna ratio of each marked gate in a KLayout report, against a bar."""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    items = root.find('items')
    if items is None:
        print(f"FAIL {path} has no items section")
        return 1

    # A gate shape is marked once for each metal above its worst one; keep its largest sum
    gates = {}
    for item in items.findall('item'):
        category = item.findtext('category', '').strip("'")
        values = [value.text or '' for value in item.iter('value')]
        place = next((v for v in values if v.startswith('polygon:')), None)
        sums = [float(m.group(1)) for v in values for m in [re.search(r'\[#sum_\w+\] float: ([\d.eE+-]+)', v)] if m]
        ratios = [float(m.group(1)) for v in values for m in [re.search(r'\[#\w+_ratio\] float: ([\d.eE+-]+)', v)] if m]
        if place is None or not (sums or ratios):
            print(f"FAIL unparsed item in {category}")
            return 1
        worst = max(sums + ratios)
        gates[place] = max(worst, gates.get(place, 0.0))
        print(f"{category} {place} ratio {worst:.1f}")

    over = [ratio for ratio in gates.values() if ratio > limit]
    print(f"antenna_gate_shapes_marked {len(gates)}")
    print(f"antenna_worst_ratio {max(gates.values(), default=0.0):.1f}")
    print(f"antenna_gate_shapes_over_{limit:g} {len(over)}")
    if over:
        print("FAIL antenna ratio over the bar")
        return 1
    print("PASS antenna")
    return 0


if __name__ == '__main__':
    sys.exit(main())
