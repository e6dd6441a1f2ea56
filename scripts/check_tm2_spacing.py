#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import klayout.db as db

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def finish(verdict, message):
    print(f"{verdict} tm2_spacing {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# KIT RULE AND LAYERS
# TM2.bR and its width and run length come from the kit's rule values, the
# layer numbers from the deck's layer definitions.
def kit_rule(decks):
    with open(os.path.join(decks, "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)["drc_rules"]
    spacing, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    layers = {}
    with open(os.path.join(decks, "layers_def.drc")) as handle:
        for line in handle:
            found = re.match(r"\s*(topmetal2_drw|topmetal2_pin|ind_drw)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if found:
                layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    missing = {"topmetal2_drw", "topmetal2_pin", "ind_drw"} - set(layers)
    if missing:
        raise ValueError(f"layers_def.drc defines no {', '.join(sorted(missing))}")
    return spacing, width, run, layers


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/regent_sfe/8_final.gds")
    parser.add_argument("--top", default="regent_sfe")
    parser.add_argument("--decks", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECKS))
    args = parser.parse_args()

    try:
        spacing, width, run, layers = kit_rule(args.decks)
    except (OSError, KeyError, ValueError) as error:
        finish("FAIL", f"kit rule TM2.bR not read from {args.decks}: {error}")
    if not os.path.isfile(args.gds):
        finish("FAIL", f"cannot read {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        finish("FAIL", f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        finish("FAIL", f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu

    # LINES
    # Drawn metal and pin shapes together; the kit does not apply the rule
    # inside inductor areas (IND).
    lines = (region(layout, top, layers["topmetal2_drw"]) + region(layout, top, layers["topmetal2_pin"])).merged()
    lines -= region(layout, top, layers["ind_drw"])
    if lines.is_empty():
        finish("FAIL", f"{args.gds} has no TopMetal2 on {layers['topmetal2_drw']}")
    half = round(width / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines
    print(f"gds {args.gds}, cell {args.top}")
    print(f"TM2.bR: {spacing:g} um between TopMetal2 lines where one is wider than {width:g} um "
          f"and they run in parallel for more than {run:g} um")
    print(f"TopMetal2 {layers['topmetal2_drw']} and {layers['topmetal2_pin']}: {lines.count()} shapes, "
          f"{wide.count()} wider than {width:g} um")

    # PARALLEL NEIGHBOURS
    # Pairs are searched out to ten times the rule, so that the closest
    # spacing that the rule covers is reported even where it is met. The
    # check runs unshielded: the wide part lies on its own line, whose edges
    # would otherwise shield every neighbour of a wide line.
    search = round(10 * spacing / dbu)
    pairs = wide.separation_check(lines, search, False, db.Metrics.Projection, None,
                                  round(run / dbu) + 1, None, False)
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        places[(box.left, box.bottom, box.right, box.top)] = pair
    distances = sorted(((pair.distance() * dbu, pair) for pair in places.values()), key=lambda item: item[0])
    too_close = [(distance, pair) for distance, pair in distances if distance < spacing - dbu / 2]
    for distance, pair in too_close[:20]:
        box = pair.bbox()
        print(f"  {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}), run {pair.first.length() * dbu:.1f} um")
    if not distances:
        finish("PASS", f"no wide TopMetal2 line has a neighbour within {10 * spacing:g} um over {run:g} um")
    closest = distances[0][0]
    if too_close:
        finish("FAIL", f"closest parallel spacing {closest:.3f} um, under {spacing:g} um (TM2.bR) at {len(too_close)} of {len(distances)} parallel runs")
    finish("PASS", f"closest parallel spacing {closest:.3f} um, at least {spacing:g} um (TM2.bR), "
                   f"{len(distances)} parallel runs measured")


if __name__ == "__main__":
    main()
