"""Markers of a KLayout DRC report from the kit's deck

read(REPORT, RULES) gives (rule, x, y) for each marker, its centre in um, and raises Unread when
the report can't be read, lacks one of RULES, or holds a marker without a place or outside the
top cell (a flat layout has none there). deck_rules(DECK)
gives the rules that the deck's output calls name, up to its off-grid section. As a command,
drc_markers.py REPORT DECK lists the markers and exits 1 on any, 2 on an unread report.
"""
import re
import sys
import xml.etree.ElementTree as ET


class Unread(Exception):
    pass


def deck_rules(path):
    text = open(path, encoding="utf-8").read()
    end = text.find("\nif OFFGRID")
    if end < 0:
        raise Unread(f"{path} has no off-grid section")
    names = set()
    for line in text[:end].splitlines():
        if not line.lstrip().startswith("#"):
            for name, description in re.findall(r'\.output\("([^"]*)"\s*,?\s*"([^"]*)"', line):
                names.add(name if name.strip() else blank_name(description))
    return names


def blank_name(description):
    """One output call of the deck has a blank name: its description starts with the rule"""
    return description.split(" : ")[0].strip()


def rule_of(category, rules):
    """The deck's rule that a report category stands for. A few output calls lack the comma
    between name and description, so that their category is the two strings run together."""
    if category in rules:
        return category
    starts = [rule for rule in rules if rule and category.startswith(rule)]
    return max(starts, key=len) if starts else category


def centre(value):
    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", value.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def read(report, rules):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unread(f"{report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unread(f"{report} has no categories or items")
    names = {}
    for category in categories.findall("category"):
        name = category.findtext("name", "").strip("'")
        names[name] = rule_of(name if name.strip() else blank_name(category.findtext("description", "")), rules)
    listed = set(names.values())
    missing = sorted(rules - listed)
    if missing:
        raise Unread(f"{report} lacks {len(missing)} of the deck's {len(rules)} rules, first {', '.join(missing[:3])}")
    top = root.findtext("top-cell", "")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        rule = names.get(category, rule_of(category, rules))
        if item.findtext("cell", "") != top:
            raise Unread(f"{report}: marker of {rule} in cell {item.findtext('cell', '')}, not in the top cell {top}")
        value = item.findtext("values/value", "")
        point = centre(value)
        if point is None:
            raise Unread(f"{report}: marker of {rule} without a place: {value!r}")
        markers.append((rule, *point))
    return markers


def summary(places):
    lines = []
    for rule in sorted(places):
        points = sorted(places[rule])
        where = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in points[:5])
        lines.append(f"{rule}: {len(points)} markers, at {where}{' and more' if len(points) > 5 else ''}")
    return lines


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        found = read(sys.argv[1], deck_rules(sys.argv[2]))
    except Unread as unread:
        print(f"FAIL drc markers: {unread}")
        sys.exit(2)
    places = {}
    for rule, x, y in found:
        places.setdefault(rule, []).append((x, y))
    print("\n".join(summary(places)) or "no markers")
    sys.exit(1 if found else 0)
