#!/usr/bin/env python3
"""Small abstracts, one clean and each other with one fault, through scripts/check_abstract.py."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
WIDTH = 10.24
HEIGHT = 5.0


def rect(x0, y0, x1, y1):
    return f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def cases(tracks):
    """Name, abstract text (None for no file), rules override and expected outcome of each case."""
    offset = tracks["offset_um"]
    pitch = tracks["pitch_um"]
    step = tracks["every"] * pitch
    half = tracks["wire_width_um"] / 2
    count = int((WIDTH - offset) / step) + 1

    def reserved(index):
        return offset + step * index

    def abstract(pins=(), obstructions=(), polygons=(), vias=(), straps=True):
        """A block with an M4 input on its west edge and M7 straps on the free tracks."""
        lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO minv",
                 "  FOREIGN minv 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;",
                 "  PIN gram_valid", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                 "      LAYER M4 ;", rect(0, 2.0, 0.1, 2.024), "    END", "  END gram_valid"]
        for name, layer, box in pins:
            lines += [f"  PIN {name}", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT",
                      f"      LAYER {layer} ;", rect(*box), "    END", f"  END {name}"]
        lines += ["  OBS"]
        if straps:
            lines += ["      LAYER M7 ;"]
            for group in range(0, count, 4):
                for track in range(1, tracks["every"]):
                    centre = reserved(group) + pitch * track
                    lines.append(rect(centre - half, 0.5, centre + half, HEIGHT - 0.5))
        for layer, box in obstructions:
            lines += [f"      LAYER {layer} ;", rect(*box)]
        for name, x, y in vias:
            lines += [f"      VIA {x:.3f} {y:.3f} {name} ;"]
        for layer, points in polygons:
            lines += [f"      LAYER {layer} ;", "        POLYGON " + " ".join(f"{value:.3f}" for value in points) + " ;"]
        lines += ["  END", "END minv", "", "END LIBRARY", ""]
        return "\n".join(lines)

    free = reserved(0) + pitch
    on_track = reserved(10)
    bend = reserved(12)
    near = reserved(40) + half + 0.024
    wide = reserved(45) + half + 0.032
    return [
        ("clean", abstract(pins=[("VDD", "M7", (free - half, 0, free + half, HEIGHT))]), None, "check_abstract: PASS"),
        ("obs_on_track", abstract(obstructions=[("M7", (on_track - half, 0.5, on_track + half, 4.5))]),
         None, "overlaps the wire on reserved track 10"),
        ("short_obs_on_track", abstract(obstructions=[("M7", (reserved(20) - half, 2.0, reserved(20) + half, 2.5))]),
         None, "overlaps the wire on reserved track 20"),
        ("polygon_on_track", abstract(polygons=[("M7", (bend - 0.1, 1.0, bend - 0.05, 1.0, bend - 0.05, 3.0,
                                                        bend + 0.05, 3.0, bend + 0.05, 3.5, bend - 0.1, 3.5))]),
         None, "overlaps the wire on reserved track 12"),
        ("via_on_track", abstract(vias=[("VIA67", reserved(15), 2.0)]), None, "overlaps the wire on reserved track 15"),
        ("pin_on_track", abstract(pins=[("VSS", "M7", (reserved(30) - half, 0, reserved(30) + half, HEIGHT))]),
         None, "PIN VSS"),
        ("too_close", abstract(obstructions=[("M7", (near, 1.0, near + 2 * half, 4.0))]),
         None, "is 0.024 um from the wire on reserved track 40"),
        ("wide_neighbour", abstract(obstructions=[("M7", (wide, 1.0, wide + 4 * half, 4.0))]),
         None, f"is 0.032 um from the wire on reserved track 45 at x = {reserved(45):.3f} um, spacing 0.072 um"),
        ("whole_layer", abstract(obstructions=[("M7", (0, 0, WIDTH, HEIGHT))]), None, f"{count} violations"),
        ("no_m7", abstract(straps=False), None, "has no M7 shape"),
        ("no_tracks", abstract(), {"offset_um": 2 * WIDTH}, "no reserved track lies inside"),
        ("missing", None, None, "not found"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="rules.json of flow/rules/derive_rules.py")
    parser.add_argument("--out", required=True, help="folder for the cases and their logs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rules = json.loads(Path(args.rules).read_text())

    failures = 0
    all_cases = cases(rules["reserved_tracks"])
    for name, text, override, expected in all_cases:
        lef = out / f"{name}.lef"
        lef.unlink(missing_ok=True)
        if text is not None:
            lef.write_text(text)
        case_rules = out / f"{name}.rules.json"
        changed = json.loads(json.dumps(rules))
        changed["reserved_tracks"].update(override or {})
        case_rules.write_text(json.dumps(changed, indent=1))

        environment = dict(os.environ, LEF=str(lef), TECH_LEF=rules["kit"]["tech_lef"], RULES=str(case_rules))
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts/check_abstract.py")],
                                env=environment, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (out / f"{name}.log").write_text(log)
        should_pass = expected == "check_abstract: PASS"
        ok = expected in log and (result.returncode == 0) == should_pass
        print(f"{'ok  ' if ok else 'BAD '} {name}: exit {result.returncode}, "
              f"expected {'pass' if should_pass else 'failure'} with '{expected}'")
        if not ok:
            failures += 1
    if failures:
        print(f"run_cases: {failures} cases did not behave as expected (logs in {out})")
        sys.exit(1)
    print(f"run_cases: all {len(all_cases)} cases as expected")


if __name__ == "__main__":
    main()
