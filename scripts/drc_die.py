"""The kit's KLayout deck over every window of the die: drc_die.py GDS OUT_DIR

Sign-off's drc check reads a sample of 10 um windows on a die of this size. This check cuts the
whole die into windows of 10 um, each read with 1 um of its neighbours round it (the deck's own
tile border) and flattened, runs the kit's deck unchanged on each but for one thread a run, and keeps each
marker whose centre lies in the window's own 10 um, so that the windows' own parts cover the die
once and a clipped edge in the border counts nowhere. It needs the klayout module in Python;
THREADS runs go side by side.

Writes OUT_DIR/markers.txt (each rule with markers and up to five places, in um) and fails on
any marker of a rule outside NOT_COUNTED and scripts/drc_stock.txt (the rules that a stock block
breaks), on a window whose run does not end cleanly, and on a report that lacks any of the
deck's rules outside its off-grid section. Markers of those rules are listed with the reason.
With --all (drc_die.py GDS OUT_DIR --all) only NOT_COUNTED is left out.
"""
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_markers  # noqa: E402

WINDOW = 10.0
BORDER = 1.0

# Rules whose markers are listed and not counted, each with its reason
NOT_COUNTED = {
    re.compile(r"V\d\.M\d\.AUX\.2"): "a cut as wide as the metal above it across that metal's length (the "
    "design rule manual's V4-V5 rules, for each via layer): every cut that the kit's via rules put on a strap "
    "wider than the cut breaks it, and sign-off's drc does not count it",
}


STOCK_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_stock.txt")
STOCK_REASON = "the stock asap7 gcd breaks it too (scripts/drc_stock.txt, written by scripts/drc_stock.sh)"


def stock_rules():
    return {line.strip() for line in open(STOCK_FILE) if line.strip() and not line.startswith("#")}


def not_counted(rule, stock):
    if rule in stock:
        return STOCK_REASON
    return next((reason for pattern, reason in NOT_COUNTED.items() if pattern.fullmatch(rule)), None)


def deck_copy(out):
    """The kit's deck with one thread a run; every other line as it is"""
    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
    text = open(deck, encoding="utf-8").read()
    copy, count = re.subn(r"^threads\(\d+\)", "threads(1)", text, flags=re.M)
    if count != 1 or not re.search(r"^deep\s*$", copy, flags=re.M):
        raise SystemExit(f"FAIL drc_die: {deck} no longer has one threads() line and deep mode")
    path = os.path.join(out, "deck.lydrc")
    open(path, "w", encoding="utf-8").write(copy)
    return path


def cut_windows(gds, out):
    """One GDS for each window with its border, clipped from the layout; returns the windows"""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW - 1e-9)
    rows = math.ceil(die.height() / WINDOW - 1e-9)
    windows = []
    for row in range(rows):
        for column in range(columns):
            own = kdb.DBox(die.left + column * WINDOW, die.bottom + row * WINDOW,
                           min(die.left + (column + 1) * WINDOW, die.right),
                           min(die.bottom + (row + 1) * WINDOW, die.top))
            name = f"w{row:02d}_{column:02d}"
            clip = layout.cell(layout.clip(top.cell_index(), own.enlarged(BORDER, BORDER).to_itype(layout.dbu)))
            clip.name = f"{top.name}_{name}"
            # Flat, so that every marker is reported in the window's own coordinates
            part = kdb.Layout()
            part.dbu = layout.dbu
            part.create_cell(clip.name).copy_tree(clip)
            part.top_cell().flatten(-1, True)
            part.write(os.path.join(out, f"{name}.gds"))
            clip.delete()
            windows.append((name, own))
    return die, windows


def run_window(deck, out, name):
    report = os.path.join(out, f"{name}.lyrdb")
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.join(out, name + '.gds')}",
                                 "-rd", f"report_file={report}"], stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "ERROR" in text or "Writing report database" not in text:
        return name, None, f"klayout status {status} (log {log})"
    return name, report, None


def main(gds, out, count_all=False):
    if not os.path.isfile(gds):
        print(f"FAIL drc_die: no layout {gds}")
        return 1
    windows_dir = os.path.join(out, "windows")
    os.makedirs(windows_dir, exist_ok=True)
    for old in os.listdir(windows_dir):
        os.remove(os.path.join(windows_dir, old))
    for old in ("markers.txt",):
        if os.path.exists(os.path.join(out, old)):
            os.remove(os.path.join(out, old))
    deck = deck_copy(out)
    die, windows = cut_windows(gds, windows_dir)
    print(f"drc_die: die {die.width():.3f} x {die.height():.3f} um, {len(windows)} windows of {WINDOW:g} um")
    threads = int(os.environ.get("THREADS", "4"))
    own = dict(windows)
    expected = drc_markers.deck_rules(deck)
    places = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        for name, report, error in pool.map(lambda w: run_window(deck, windows_dir, w[0]), windows):
            if error:
                failures.append(f"{name}: {error}")
                continue
            try:
                markers = drc_markers.read(report, expected)
            except drc_markers.Unread as unread:
                failures.append(f"{name}: {unread}")
                continue
            for rule, x, y in markers:
                # half-open own box, so that a centre on a window line counts once
                box = own[name]
                if box.left <= x < box.right and box.bottom <= y < box.top or \
                        (x == die.right and box.right == die.right) or (y == die.top and box.top == die.top):
                    places.setdefault(rule, []).append((x, y))
    if failures:
        for line in failures[:10]:
            print(f"FAIL drc_die: {line}")
        print(f"FAIL drc_die: {len(failures)} of {len(windows)} windows not read")
        return 1
    stock = set() if count_all else stock_rules()
    counted = {rule: points for rule, points in places.items() if not not_counted(rule, stock)}
    listed = {rule: points for rule, points in places.items() if not_counted(rule, stock)}
    lines = [f"{len(windows)} windows, {len(expected)} rules read, "
             f"{sum(len(v) for v in counted.values())} markers on {len(counted)} rules"]
    lines += drc_markers.summary(counted)
    if listed:
        lines.append(f"not counted: {sum(len(v) for v in listed.values())} markers on {len(listed)} rules")
        lines += [f"  {line}" for line in drc_markers.summary(listed)]
        lines += sorted({f"  reason: {not_counted(rule, stock)}" for rule in listed})
    open(os.path.join(out, "markers.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(("FAIL" if counted else "PASS") + " drc_die")
    return 1 if counted else 0


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--all"]
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.exit(main(*arguments, count_all="--all" in sys.argv[1:]))
