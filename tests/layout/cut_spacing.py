#!/usr/bin/env python3
"""Signal via cuts closer than the route stage's spacing: cut_spacing.py GDS [GDS...]

The kit's layout-extraction input rules close gaps of 0.22 um or less
between cuts of a via layer, so two cuts of different nets at the rule
deck's minimum spacing read as one node there (run Y). The route stage
therefore keeps Via1 to Via4 cuts at least 0.23 um apart
(space_cuts_for_extraction in flow/lib/tech.tcl). This script reads each
GDS, takes the cuts of the router's vias (cells named VIA_Via*, placed in
the top cell) and lists every pair under 0.23 um. The supply grid's via
arrays are left out: they are one net each, and the grid builder spaces
them by the kit's rule.

Exit status 0 only when every GDS was read, each via layer held cuts, and
no pair was found.
"""
import sys

import klayout.db as db

LIMIT_UM = 0.23
# GDS layer numbers of the kit's cut layers
VIA_LAYERS = [(19, "Via1"), (29, "Via2"), (49, "Via3"), (66, "Via4")]


def check(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"FAIL {path}: {len(top)} top cells")
        return False
    top = top[0]
    router_vias = {c.cell_index() for c in layout.each_cell() if c.name.startswith("VIA_Via")}
    if not router_vias:
        print(f"FAIL {path}: no router via cells (VIA_Via*)")
        return False
    ok = True
    for number, name in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"FAIL {path}: no {name} layer ({number}/0)")
            ok = False
            continue
        cuts = db.Region()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if len(shapes.path()) == 1 and shapes.cell_index() in router_vias:
                cuts.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
        if cuts.is_empty():
            print(f"FAIL {path}: no {name} cuts in router vias")
            ok = False
            continue
        cuts.merged_semantics = False
        pairs = cuts.space_check(round(LIMIT_UM / layout.dbu) - 1)
        count = pairs.count()
        print(f"{name}: {cuts.count()} router cuts, {count} pairs under {LIMIT_UM} um")
        for number_shown, pair in enumerate(pairs.each()):
            if number_shown == 10:
                print("  ...")
                break
            first = pair.first.bbox().to_dtype(layout.dbu)
            second = pair.second.bbox().to_dtype(layout.dbu)
            print(f"  {first} {second}")
        if count:
            ok = False
    return ok


def main():
    if len(sys.argv) < 2:
        print(__doc__.splitlines()[0])
        return 2
    ok = True
    for path in sys.argv[1:]:
        try:
            ok = check(path) and ok
        except Exception as error:  # an unreadable file is a failure, never a pass
            print(f"FAIL {path}: {error}")
            ok = False
    print("CUT SPACING PASS" if ok else "CUT SPACING FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
