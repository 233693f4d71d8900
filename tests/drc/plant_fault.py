# Fault for the whole-die DRC check: a window of a GDS with a V7 cut flush with the end of an M7
# wire, which the kit's deck must flag as V7.M7.EN.1.
#   klayout -zz -r tests/drc/plant_fault.py -rd gds=IN -rd box=X1,Y1,X2,Y2 -rd out=OUT [-rd plant=0]
# Writes the window (clipped) to OUT, with the fault planted at the first free place on a 1 um
# grid inside it unless plant=0, and prints the cut's centre in um.
import pya

M7, V7, M8 = (70, 0), (75, 0), (80, 0)
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
window = pya.DBox(*[float(v) for v in box.split(",")])
clipped = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
clipped.name = top.name + "_window"

if globals().get("plant", "1") != "0":
    metal = pya.Region()
    for spec in (M7, V7, M8):
        index = layout.find_layer(*spec)
        if index is not None:
            metal += pya.Region(clipped.begin_shapes_rec(index))
    metal.merge()
    inner = window.enlarged(-2.0, -2.0)
    site = None
    y = inner.bottom
    while site is None and y < inner.top:
        x = inner.left
        while x < inner.right:
            keep_out = pya.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5).to_itype(layout.dbu)
            if metal.interacting(pya.Region(keep_out)).is_empty():
                site = (x, y)
                break
            x += 1.0
        y += 1.0
    if site is None:
        raise SystemExit("plant_fault: no free place in the window")
    x, y = site
    # M7 wire of 32 nm ending flush with the cut's top edge, the cut, and an M8 wire over it
    clipped.shapes(layout.layer(*M7)).insert(pya.DBox(x - 0.016, y - 0.3, x + 0.016, y + 0.016))
    clipped.shapes(layout.layer(*V7)).insert(pya.DBox(x - 0.016, y - 0.016, x + 0.016, y + 0.016))
    clipped.shapes(layout.layer(*M8)).insert(pya.DBox(x - 0.3, y - 0.016, x + 0.3, y + 0.016))
    print(f"plant_fault: V7 cut at {x:.3f} {y:.3f}")

options = pya.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(out, options)
