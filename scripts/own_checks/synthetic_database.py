import json
import os
import sys

import odb

spec = json.loads(open(sys.argv[1]).read())
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                    "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
tech = database.getTech()
micron = tech.getDbUnitsPerMicron()


def dbu(values):
    return [round(value * micron) for value in values]


library = odb.dbLib.create(database, "synthetic", tech)
site = odb.dbSite.create(library, "unit")
site.setWidth(dbu([0.054])[0])
site.setHeight(dbu([0.27])[0])
masters = {}
for name, (width, height, kind) in spec.get("masters", {}).items():
    master = odb.dbMaster.create(library, name)
    master.setWidth(dbu([width])[0])
    master.setHeight(dbu([height])[0])
    master.setType(kind)
    master.setFrozen()
    masters[name] = master

chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, spec.get("name", "visor_eq"))
block.setDieArea(odb.Rect(*dbu(spec["die"])))

# rows fill the core
if "core" in spec:
    x1, y1, x2, y2 = dbu(spec["core"])
    block.setCoreArea(odb.Rect(x1, y1, x2, y2))
    for number, y in enumerate(range(y1, y2, site.getHeight())):
        odb.dbRow.create(block, f"row_{number}", site, x1, y, "R0", "HORIZONTAL",
                         (x2 - x1) // site.getWidth(), site.getWidth())

for name, master, x, y in spec.get("insts", []):
    inst = odb.dbInst.create(block, masters[master], name)
    inst.setLocation(*dbu([x, y]))
    inst.setPlacementStatus("PLACED")

nets = {}


def net_of(name):
    if name not in nets:
        nets[name] = block.findNet(name) or odb.dbNet.create(block, name)
        if name in ("VDD", "VSS"):
            nets[name].setSpecial()
            nets[name].setSigType("POWER" if name == "VDD" else "GROUND")
    return nets[name]


for name, layer, *box in spec.get("pins", []):
    bterm = odb.dbBTerm.create(net_of(name), name)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, tech.findLayer(layer), *dbu(box))
    pin.setPlacementStatus("PLACED")

for name, layer, *box in spec.get("wires", []):
    x1, y1, x2, y2 = dbu(box)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net_of(name)))
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    encoder.addPoint(x1, (y1 + y2) // 2)
    encoder.addPoint(x2, (y1 + y2) // 2)
    encoder.end()

for name, layer, *box in spec.get("guides", []):
    odb.dbGuide.create(net_of(name), tech.findLayer(layer), tech.findLayer(layer), odb.Rect(*dbu(box)), False)

for name, layer, *box in spec.get("special", []):
    swire = odb.dbSWire.create(net_of(name), "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer(layer), *dbu(box), "STRIPE")

odb.write_db(database, sys.argv[2])
