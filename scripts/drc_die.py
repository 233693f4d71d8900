"""The kit's KLayout deck over the whole die: drc_die.py GDS OUT_DIR

Sign-off's drc check reads a sample of 10 um windows on a die of this size. This check runs every
output statement of the kit's deck, as the kit writes it, on every part of the die. The distances
that a statement and the layers it derives from name (edge-length filters aside) decide where:

- Each 10 um window of the die is read with 1 um of its neighbours round it (the deck's own tile
  border) and flattened, and a marker counts in the window that holds its centre, so that the
  windows' own parts cover the die once and a clipped edge in the border counts nowhere. Every
  statement whose distances add up to no more than the border runs there.
- ACTIVE.LUP.1, which grows each device by 30 um to find a tap, runs there too, with every tap
  cell within that reach of the border added to the window whole.
- Every other statement runs once on the whole GDS, flat: on the kit's deck ACTIVE.AUX.3 and
  GATE.AUX.2 (1 mm along a shape) and M8.W.5 and M9.W.5 (each shape shrunk by 2 um).

Each run has one thread; THREADS runs go side by side. It needs the klayout module in Python.

A marker counts unless its rule is one that stock blocks break: the set that sign-off's drc check
leaves out (STOCK in the installed signoff command's asap7 module, read when the check runs).
Writes OUT_DIR/markers.txt (each rule with markers and up to five places, in um) and
OUT_DIR/places.txt (every marker: counted or stock, rule, x, y), and fails on any counted marker,
on a run that does not end cleanly, and on a report that lacks any of its part's rules.
With --all (drc_die.py GDS OUT_DIR --all) stock rules count too.
"""
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_markers  # noqa: E402

WINDOW = 10.0
BORDER = 1.0

# Where the deck's rules begin and end
RULES_START, RULES_END = "# DRC section", "\nif OFFGRID"

# The latch-up rule reaches 30 um, but on the whole die its statement merges about 281,000 device
# shapes grown by 30 um, which had not ended after 12 minutes. It runs on the windows instead,
# each of which then carries every tap cell within that reach.
TAP_RULES = ("ACTIVE.LUP.1",)
TAP_CELLS = "TAPCELL"

STOCK_REASON = "a rule that stock blocks break: sign-off's drc check does not count it"


class DeckChanged(Exception):
    pass


def stock_rules():
    """The rules that sign-off's drc check does not count, from the installed signoff command"""
    command = shutil.which("signoff")
    if not command:
        raise SystemExit("FAIL drc_die: no signoff command on PATH, so no list of the rules that stock blocks break")
    root = os.path.dirname(os.path.dirname(os.path.realpath(command)))
    status = subprocess.run([sys.executable, "-I", "-B", "-c",
                             "import sys; sys.path.insert(0, sys.argv[1]); from signoff.asap7 import STOCK; "
                             "print('\\n'.join(sorted(STOCK)))", root], capture_output=True, text=True)
    rules = set(status.stdout.split())
    if status.returncode != 0 or not rules:
        raise SystemExit(f"FAIL drc_die: could not read STOCK from {root}/signoff/asap7.py: {status.stderr.strip()[-300:]}")
    return rules


def distances(statement):
    """The lengths a statement names, in um, leaving out edge-length ranges (a length filter, not a reach)"""
    statement = re.sub(r"with(out)?_length\([^)]*\)", "", statement)
    scale = {"nm": 0.001, "um": 1.0, "mm": 1000.0}
    return [float(value) * scale[unit] for value, unit in re.findall(r"(\d+(?:\.\d+)?)\.(nm|um|mm)\b", statement)]


def split_deck(text):
    """(the deck for the whole die, the deck for the windows, the reach of TAP_RULES in um): the
    kit's deck with one thread a run, and each output statement before its off-grid section (which
    does not run) in exactly one part"""
    start, end = text.find(RULES_START), text.find(RULES_END)
    if not 0 <= start < end:
        raise DeckChanged("the deck no longer has its DRC section ahead of its off-grid section")
    preamble, rules, tail = text[:start], text[start:end], text[end:]
    if len(re.findall(r"^threads\(\d+\)", preamble, flags=re.M)) != 1 or not re.search(r"^deep\s*$", preamble, flags=re.M):
        raise DeckChanged("the deck no longer has one threads() line and deep mode")
    preamble = re.sub(r"^threads\(\d+\)", "threads(1)", preamble, flags=re.M)
    derived = {}  # layers the deck derives: (the lengths they name, with those of their own sources, their line)
    whole_die, windows, needed, tap_reach = [], [], set(), 0.0
    for line in rules.splitlines():
        statement = line.strip()
        if not statement or statement.startswith("#"):
            windows.append(line)
            continue
        names = {name for name in re.findall(r"\b(\w+)\b", statement) if name in derived}
        reach = sum(distances(statement)) + sum(derived[name][0] for name in names)
        assigned = re.match(r"\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=(?!=)", statement)
        if assigned:
            for name in re.findall(r"\w+", assigned.group(1)):
                derived[name] = (reach, line)
        rule = re.search(r'\.output\("([^"]*)"', statement)
        if rule and rule.group(1) in TAP_RULES:
            tap_reach = max([tap_reach] + distances(statement) + [derived[name][0] for name in names])
            windows.append(line)
        elif rule and reach > BORDER + 1e-9:
            whole_die.append(line)
            needed |= names
        else:
            windows.append(line)
    # the derived layers that the whole-die statements read, with their own sources
    sources, queue = [], sorted(needed)
    while queue:
        name = queue.pop()
        line = derived[name][1]
        if line not in sources:
            sources.insert(0, line)
            queue += sorted({word for word in re.findall(r"\b(\w+)\b", line.split("=", 1)[1]) if word in derived})
    if not whole_die or not tap_reach:
        raise DeckChanged(f"no statement of the deck reaches past the windows' border, or none outputs {TAP_RULES}")

    def outputs(part):
        return sorted(line.strip() for line in part if ".output(" in line and not line.strip().startswith("#"))

    if outputs(whole_die + windows) != outputs(rules.splitlines()) or set(outputs(whole_die)) & set(outputs(windows)):
        raise DeckChanged("the two parts do not hold each output statement once")
    # Flat: on run 24's layout the deck's first front-end rules took four times as long hierarchical
    flat = re.sub(r"^deep\s*$", "flat", preamble, flags=re.M)
    return flat + "\n".join(sources + whole_die) + "\n" + tail, preamble + "\n".join(windows) + "\n" + tail, tap_reach


def decks(out):
    """Writes the deck's two parts to OUT_DIR; returns their paths and the reach of TAP_RULES"""
    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
    try:
        die, windows, tap_reach = split_deck(open(deck, encoding="utf-8").read())
    except DeckChanged as changed:
        raise SystemExit(f"FAIL drc_die: {deck}: {changed}")
    paths = []
    for name, text in (("die.lydrc", die), ("windows.lydrc", windows)):
        paths.append(os.path.join(out, name))
        open(paths[-1], "w", encoding="utf-8").write(text)
    return paths + [tap_reach]


def cut_windows(gds, out, tap_reach):
    """One GDS for each window with its border, clipped from the layout, and every tap cell within
    tap_reach um of the border whole; returns the windows"""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    taps = [(instance.cell_inst, instance.dbbox()) for instance in top.each_inst()
            if layout.cell(instance.cell_index).name.startswith(TAP_CELLS)]
    columns = math.ceil(die.width() / WINDOW - 1e-9)
    rows = math.ceil(die.height() / WINDOW - 1e-9)
    windows = []
    for row in range(rows):
        for column in range(columns):
            own = kdb.DBox(die.left + column * WINDOW, die.bottom + row * WINDOW,
                           min(die.left + (column + 1) * WINDOW, die.right),
                           min(die.bottom + (row + 1) * WINDOW, die.top))
            name = f"w{row:02d}_{column:02d}"
            cut = own.enlarged(BORDER, BORDER)
            clip = layout.cell(layout.clip(top.cell_index(), cut.to_itype(layout.dbu)))
            clip.name = f"{top.name}_{name}"
            # Taps for the latch-up rule. A tap cell is clean on its own, and its markers with
            # clipped neighbours lie at the cut, outside the window's own part.
            reach = cut.enlarged(tap_reach, tap_reach)
            for placement, box in taps:
                if box.overlaps(reach) and not box.inside(cut):
                    clip.insert(placement)
            # Flat, so that every marker is reported in the window's own coordinates
            part = kdb.Layout()
            part.dbu = layout.dbu
            part.create_cell(clip.name).copy_tree(clip)
            part.top_cell().flatten(-1, True)
            part.write(os.path.join(out, f"{name}.gds"))
            clip.delete()
            windows.append((name, own))
    return die, windows


def run(deck, gds, report, log):
    """Runs one part of the deck on one GDS; returns what went wrong, or None"""
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "ERROR" in text or "Writing report database" not in text:
        return f"klayout status {status} (log {log})"
    return None


def main(gds, out, count_all=False):
    # klayout takes a relative report path from the GDS's folder
    gds, out = os.path.abspath(gds), os.path.abspath(out)
    if not os.path.isfile(gds):
        print(f"FAIL drc_die: no layout {gds}")
        return 1
    stock = set() if count_all else stock_rules()
    windows_dir = os.path.join(out, "windows")
    os.makedirs(windows_dir, exist_ok=True)
    for old in os.listdir(windows_dir):
        os.remove(os.path.join(windows_dir, old))
    for old in ("markers.txt", "places.txt", "die.lyrdb", "die.log"):
        if os.path.exists(os.path.join(out, old)):
            os.remove(os.path.join(out, old))
    die_deck, windows_deck, tap_reach = decks(out)
    die, windows = cut_windows(gds, windows_dir, tap_reach)
    whole_die = sorted(drc_markers.deck_rules(die_deck))
    print(f"drc_die: die {die.width():.3f} x {die.height():.3f} um: {', '.join(whole_die)} on the whole die, "
          f"the other rules on {len(windows)} windows of {WINDOW:g} um, with the tap cells within {tap_reach:g} um")
    threads = int(os.environ.get("THREADS", "4"))
    # (name, deck, its rules, GDS, report, log, the box whose markers count: None for the whole die)
    jobs = [("die", die_deck, drc_markers.deck_rules(die_deck), gds, os.path.join(out, "die.lyrdb"),
             os.path.join(out, "die.log"), None)]
    window_rules = drc_markers.deck_rules(windows_deck)
    jobs += [(name, windows_deck, window_rules, os.path.join(windows_dir, f"{name}.gds"),
              os.path.join(windows_dir, f"{name}.lyrdb"), os.path.join(windows_dir, f"{name}.log"), own)
             for name, own in windows]
    places = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        for (name, _, rules, _, report, _, own), error in zip(jobs, pool.map(lambda job: run(*job[1:2], *job[3:6]), jobs)):
            if error:
                failures.append(f"{name}: {error}")
                continue
            try:
                markers = drc_markers.read(report, rules)
            except drc_markers.Unread as unread:
                failures.append(f"{name}: {unread}")
                continue
            for rule, x, y in markers:
                # half-open own box, so that a centre on a window line counts once
                if own is None or own.left <= x < own.right and own.bottom <= y < own.top or \
                        (x == die.right and own.right == die.right) or (y == die.top and own.top == die.top):
                    places.setdefault(rule, []).append((x, y))
    if failures:
        for line in failures[:10]:
            print(f"FAIL drc_die: {line}")
        print(f"FAIL drc_die: {len(failures)} of {len(jobs)} runs not read")
        return 1
    counted = {rule: points for rule, points in places.items() if rule not in stock}
    listed = {rule: points for rule, points in places.items() if rule in stock}
    lines = [f"the whole die and {len(windows)} windows, {len(jobs[0][2] | window_rules)} rules read, "
             f"{sum(len(v) for v in counted.values())} markers on {len(counted)} rules"]
    lines += drc_markers.summary(counted)
    if listed:
        lines.append(f"not counted: {sum(len(v) for v in listed.values())} markers on {len(listed)} rules")
        lines += [f"  {line}" for line in drc_markers.summary(listed)]
        lines.append(f"  reason: {STOCK_REASON}")
    open(os.path.join(out, "markers.txt"), "w").write("\n".join(lines) + "\n")
    with open(os.path.join(out, "places.txt"), "w") as stream:
        for rule in sorted(places):
            for x, y in sorted(places[rule]):
                stream.write(f"{'stock' if rule in stock else 'counted'} {rule} {x:.4f} {y:.4f}\n")
    print("\n".join(lines))
    print(("FAIL" if counted else "PASS") + " drc_die")
    return 1 if counted else 0


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--all"]
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.exit(main(*arguments, count_all="--all" in sys.argv[1:]))
