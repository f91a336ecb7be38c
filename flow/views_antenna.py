# Antenna values of the abstract's signal pins, for the chip's router and antenna check.
#
# write_abstract_lef gives the pins no antenna values, so a chip's router would see a block pin with
# no gate behind it and no diode, and a net that crosses the block's edge could break the antenna
# rule in the GDS while the chip's check_antennas passes. Each pin here gets, from the final layout:
#   ANTENNAPARTIALMETALAREA  the block's own wiring of the pin's net, layer by layer (um2)
#   ANTENNAPARTIALCUTAREA    the cuts of that wiring's vias, cut layer by cut layer (um2)
#   ANTENNADIFFAREA          the diffusion of the output pins and diodes on the net
#   ANTENNAGATEAREA          the gate area of the input pins on the net (oxide model OXIDE1)
# A pin whose net reaches no cell (unread inputs) gets no values, since no gate or diffusion of the
# block hangs on it.
#
# Run as: openroad -exit -no_init -threads 1 -python flow/views_antenna.py
# with VIEWS_ODB (the final layout), VIEWS_ABSTRACT (the abstract as written) and VIEWS_LEF (the
# abstract to write).
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["VIEWS_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"views: antenna: {message}")
    sys.exit(1)


def pin_values(bterm):
    """(metal area by layer, cut area by layer, diffusion area, gate area) of the net behind one block pin"""
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    if not net.getITerms():
        return None
    diffusion = 0.0
    gate = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _layer in mterm.getDiffArea():
            diffusion += area
        if mterm.hasDefaultAntennaModel():
            for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} of pin {bterm.getName()} has no routing")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer().getType() == "CUT":
                        layer = via_box.getTechLayer().getName()
                        cut[layer] = cut.get(layer, 0.0) + via_box.getDX() * via_box.getDY() / (dbu * dbu)
                continue
            layer = box.getTechLayer().getName()
            metal[layer] = metal.get(layer, 0.0) + box.getDX() * box.getDY() / (dbu * dbu)
    return metal, cut, diffusion, gate


with open(os.environ["VIEWS_ABSTRACT"]) as source:
    text = source.read()

layer_order = [layer.getName() for layer in db.getTech().getLayers()]
pins = 0
unconnected = []
lines = []
in_macro_pin = None
for line in text.splitlines(keepends=True):
    match = re.match(r"^(\s*)PIN\s+(\S+)\s*$", line)
    if match:
        in_macro_pin = match.group(2)
        indent = match.group(1) + "  "
        lines.append(line)
        continue
    if in_macro_pin is not None and re.match(r"^\s*PORT\s*$", line):
        name = in_macro_pin
        in_macro_pin = None
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"abstract pin {name} is not a pin of the layout")
        if bterm.getSigType() in ("POWER", "GROUND"):
            lines.append(line)
            continue
        values = pin_values(bterm)
        pins += 1
        if values is None:
            unconnected.append(name)
            lines.append(line)
            continue
        metal, cut, diffusion, gate = values
        if bterm.getIoType() == "INPUT" and gate <= 0.0:
            fail(f"input pin {name} reaches no gate")
        if bterm.getIoType() == "OUTPUT" and diffusion <= 0.0:
            fail(f"output pin {name} has no driver's diffusion")
        for layer in sorted(metal, key=layer_order.index):
            lines.append(f"{indent}ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;\n")
        for layer in sorted(cut, key=layer_order.index):
            lines.append(f"{indent}ANTENNAPARTIALCUTAREA {cut[layer]:.4f} LAYER {layer} ;\n")
        if diffusion > 0.0:
            lines.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} ;\n")
        if gate > 0.0:
            lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
            lines.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} ;\n")
    lines.append(line)

signal_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
if pins != signal_pins:
    fail(f"antenna values for {pins} pins, the layout has {signal_pins} signal pins")
with open(os.environ["VIEWS_LEF"], "w") as target:
    target.write("".join(lines))
print(f"views: antenna values for {pins - len(unconnected)} signal pins")
if unconnected:
    print(f"views: no antenna values for {len(unconnected)} pins that reach no cell: {' '.join(unconnected)}")
