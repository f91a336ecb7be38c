import os
import sys

import odb

base = os.environ["METAL_BASE"]
results = os.environ["METAL_RESULTS"]
decoder_ops = odb.dbWireDecoder
raw_rect = 14


def fail(message):
    print(f"metal-eco: FAIL {message}")
    sys.exit(1)


# a routed wire as the router writes it: one path for each segment, via or patch
def read_paths(wire):
    # the decoder gives no patch offsets to Python, so they are taken from the raw encoding in order
    patches = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1F == raw_rect:
            patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
            index += 4
        else:
            index += 1
    patches.reverse()

    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op == decoder_ops.PATH:
            paths.append({"layer": decoder.getLayer().getName(), "type": decoder.getWireType(), "points": [], "via": None, "patch": None, "iterms": []})
        elif op == decoder_ops.POINT:
            paths[-1]["points"].append(tuple(decoder.getPoint()))
        elif op == decoder_ops.POINT_EXT:
            paths[-1]["points"].append(tuple(decoder.getPoint_ext()))
        elif op == decoder_ops.TECH_VIA:
            paths[-1]["via"] = decoder.getTechVia().getName()
        elif op == decoder_ops.RECT:
            paths[-1]["patch"] = patches.pop()
        elif op == decoder_ops.ITERM:
            paths[-1]["iterms"].append(decoder.getITerm())
        else:
            fail(f"wire opcode {op} is not one that the router writes")
    if patches:
        fail("patches of the raw encoding were not all decoded")
    return paths


def write_paths(net, paths):
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        encoder.newPath(tech.findLayer(path["layer"]), path["type"])
        for point in path["points"]:
            encoder.addPoint(*point)
        if path["via"]:
            encoder.addTechVia(tech.findVia(path["via"]))
        if path["patch"]:
            encoder.addRect(*path["patch"])
        for iterm in path["iterms"]:
            encoder.addITerm(iterm)
    encoder.end()


def segment(layer, start, end):
    return {"layer": layer, "type": "ROUTED", "points": [start, end], "via": None, "patch": None, "iterms": []}


def via(layer, point, name):
    return {"layer": layer, "type": "ROUTED", "points": [point], "via": name, "patch": None, "iterms": []}


def take(paths, wanted):
    for index, path in enumerate(paths):
        if path["layer"] == wanted["layer"] and path["points"] == wanted["points"] and path["via"] == wanted["via"]:
            return paths.pop(index)
    fail(f"{wanted['layer']} {wanted['points']} {wanted['via'] or ''} is not in the base wire")


database = odb.dbDatabase.create()
odb.read_db(database, f"{base}/6_final.odb")
block = database.getChip().getBlock()
tech = database.getTech()

# the address net into A_ADDR[5] of u_dbuf_0's SRAM carried 30.6 um2 of Metal3 from the pin's gcell
# to the Metal4 that joins its driver, 143 um east; that Metal3 run moves to the free Metal5 track
# 0.84 um above it, so that the pin sees only its Metal2 and short Metal3 and Metal4 stubs before
# the Metal5 step joins the driver
net = block.findNet("u_dbuf_0/net21333")
paths = read_paths(net.getWire())
take(paths, segment("Metal3", (408000, 1228500), (551520, 1228500)))
take(paths, via("Metal3", (551520, 1228500), "Via3_XY"))
take(paths, segment("Metal4", (551520, 1139460), (551520, 1228500)))
paths += [
    segment("Metal3", (408000, 1228500), (408960, 1228500)),
    via("Metal3", (408960, 1228500), "Via3_XY"),
    segment("Metal4", (408960, 1228500), (408960, 1229340)),
    via("Metal4", (408960, 1229340), "Via4_YX"),
    segment("Metal5", (408960, 1229340), (551520, 1229340)),
    via("Metal4", (551520, 1229340), "Via4_YX"),
    segment("Metal4", (551520, 1139460), (551520, 1229340)),
]
write_paths(net, paths)

# the area of the changed wires in database units, for the router's checker in the next session
points = [point[:2] for path in paths for point in path["points"]]
with open(f"{results}/metal_eco_nets.txt", "w") as listing:
    listing.write(f"{net.getName()} {min(x for x, y in points)} {min(y for x, y in points)} "
                  f"{max(x for x, y in points)} {max(y for x, y in points)}\n")
odb.write_db(block.getDb(), f"{results}/6_0_metal.odb")
