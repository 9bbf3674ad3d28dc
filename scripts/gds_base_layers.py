# Base layer comparison of two GDS files

import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The metal stack from M1 up may change in a metal-only respin. Text and
# the die outline are annotation, not masks.
UPPER = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
ANNOTATION = {101, 235}


def fail(message):
    print(f"gds_base_layers: {message}")
    print("GDS BASE LAYERS FAIL")
    sys.exit(1)


# Read the front-end layers from the layer properties of the platform
def base_layers(properties):
    layers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source", "")
        name = " ".join(entry.findtext("name", "").split()[3:])
        if "/" not in source:
            continue
        layer, datatype = (int(field) for field in source.split("@")[0].split("/"))
        if layer not in UPPER | ANNOTATION:
            layers[(layer, datatype)] = name
    return layers


def read(path):
    if not Path(path).is_file():
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


# Move the first standard cell of the top by one placement site (0.054 um)
def move_one_cell(layout):
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if "ASAP7" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            site = int(round(0.054 / layout.dbu))
            instance.transform(db.Trans(site, 0))
            print(f"gds_base_layers: damaged on purpose, an instance of {name} moved by one site")
            return
    fail("no standard cell to move")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_base_layers.py BASE.gds RESPUN.gds")
    base_path, respun_path = sys.argv[1:3]
    properties = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"
    if not properties.is_file():
        fail(f"no layer properties {properties}")
    layers = base_layers(properties)
    print(f"gds_base_layers: {len(layers)} layers below M1 from {properties}")
    print(f"gds_base_layers: {base_path} against {respun_path}")

    base = read(base_path)
    respun = read(respun_path)
    if os.environ.get("DAMAGE") == "move":
        move_one_cell(respun)
    elif os.environ.get("DAMAGE"):
        fail(f"unknown damage {os.environ['DAMAGE']}")
    if base.top_cell().name != respun.top_cell().name or base.dbu != respun.dbu:
        fail(f"top cell or unit differs: {base.top_cell().name} at {base.dbu} um, "
             f"{respun.top_cell().name} at {respun.dbu} um")

    # Layers that the platform does not name fail, since they can't be judged
    found = set()
    for layout in (base, respun):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    unknown = sorted(key for key in found if key not in layers and key[0] not in UPPER | ANNOTATION)
    if unknown:
        fail("layers that the platform does not name: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # Compare the flat shapes of each layer
    differ = 0
    for (layer, datatype), name in sorted(layers.items()):
        regions = []
        for layout in (base, respun):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        label = f"{layer}/{datatype} {name}"
        if difference.is_empty():
            print(f"PASS layer {label}: {regions[0].count()} merged shapes, same in both")
            continue
        differ += 1
        box = difference.bbox()
        print(f"FAIL layer {label}: {difference.count()} differing shapes, "
              f"{difference.area() * base.dbu ** 2:.4f} um2, within "
              f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to "
              f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
    if differ:
        fail(f"{differ} of {len(layers)} layers differ")
    print(f"GDS BASE LAYERS PASS: {len(layers)} layers below M1 are the same")


main()
