# Usage: openroad -python -no_init -exit scripts/fit_layer_cap.py ROUTED.odb EXTRACTED.spef [SCALE]
# Fits each routing layer's capacitance per um to the extracted net totals
# of a routed database, by least squares over the nets' routed length per
# layer. SCALE is the extraction's capacitance scale (1.12 for the slow SPEF).
import collections
import re
import sys

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def spef_totals(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    in_map = False
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total)
    if not totals:
        sys.exit(f"fit_layer_cap: no *D_NET in {path}")
    return totals


def layer_lengths(wire):
    lengths = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName()


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    totals = spef_totals(sys.argv[2])
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
    rows = []
    loads = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        total = totals.get(net.getName())
        if total is None or total < 0.02:
            continue
        lengths = layer_lengths(net.getWire())
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS])
        loads.append(total / scale)
    if len(rows) < 1000:
        sys.exit(f"fit_layer_cap: only {len(rows)} nets paired between the database and the SPEF")
    fit, _, _, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(loads), rcond=None)
    print(f"{len(rows)} nets of 20 fF or more")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer:8s} {value * 1000:.3f} fF/um")


main()
