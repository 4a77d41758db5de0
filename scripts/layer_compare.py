#!/usr/bin/env python3
# GDS layer comparison

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers that a metal-only change may touch
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_PURPOSES = ["drawing", "filler", "pin", "label", "text"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ALLOWED = [f"{metal}.{purpose}" for metal in METALS for purpose in METAL_PURPOSES] + [f"{via}.drawing" for via in VIAS]


def fail(text):
    print(f"layer-compare: FAIL, {text}", flush=True)
    sys.exit(1)


def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties {path} not read ({error})")
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not readable ({str(error).splitlines()[0]})")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(tops) or 'none'})")
    return layout


def texts_of(layout, layer):
    if layer is None:
        return set()
    texts = kdb.Texts(layout.top_cell().begin_shapes_rec(layer))
    return {(text.string, text.x, text.y) for text in texts.each()}


parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
parser.add_argument("a0")
parser.add_argument("a1")
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--report")
arguments = parser.parse_args()
start = time.time()

# Look up the allowed layers in the kit
names = read_layer_names(arguments.layer_properties)
numbers = {name: source for source, name in names.items()}
missing = [name for name in ALLOWED if name not in numbers]
if missing:
    fail(f"{' '.join(missing)} not in {arguments.layer_properties}")
allowed = {numbers[name] for name in ALLOWED}

# Read both files
print(f"layer-compare: reading {arguments.a0} and {arguments.a1}", flush=True)
layout_a0 = read_gds(arguments.a0)
layout_a1 = read_gds(arguments.a1)
top_a0 = layout_a0.top_cell()
top_a1 = layout_a1.top_cell()
if top_a0.name != top_a1.name:
    fail(f"top cells differ ({top_a0.name} and {top_a1.name})")
if abs(layout_a0.dbu - layout_a1.dbu) > 1e-9:
    fail(f"database units differ ({layout_a0.dbu} and {layout_a1.dbu} um)")
print(f"layer-compare: top cell {top_a0.name}, read in {time.time() - start:.1f} s", flush=True)

# Pair the layers of both files
layers = {}
for layout, side in ((layout_a0, 0), (layout_a1, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault(f"{info.layer}/{info.datatype}", [None, None])[side] = index

# XOR each layer hierarchically, which gives the flat difference without flattening either file
store = kdb.DeepShapeStore()
store.threads = arguments.threads
lines = []
base_faults = []
metal_changes = []
square_micron = layout_a0.dbu * layout_a0.dbu
for number in sorted(layers, key=lambda key: tuple(int(part) for part in key.split("/"))):
    layer_start = time.time()
    index_a0, index_a1 = layers[number]
    region_a0 = kdb.Region() if index_a0 is None else kdb.Region(top_a0.begin_shapes_rec(index_a0), store)
    region_a1 = kdb.Region() if index_a1 is None else kdb.Region(top_a1.begin_shapes_rec(index_a1), store)
    area = (region_a0 ^ region_a1).area() * square_micron
    texts_a0 = texts_of(layout_a0, index_a0)
    texts_a1 = texts_of(layout_a1, index_a1)
    text_changes = len(texts_a0 ^ texts_a1)

    name = names.get(number, "not in the kit")
    if area == 0 and text_changes == 0:
        verdict = "same"
    elif number in allowed:
        verdict = "differs"
        metal_changes.append(name)
    else:
        verdict = "FAIL"
        base_faults.append(f"{name} ({number})")
    line = f"  {verdict:<8}{number:<8}{name:<20}{area:14.3f} um2 {text_changes:7d} texts  {time.time() - layer_start:5.1f} s"
    print(line, flush=True)
    lines.append(line)

# Give the verdict
elapsed = time.time() - start
if base_faults:
    summary = f"layer-compare: FAIL, {len(base_faults)} base layers differ: {', '.join(base_faults)}"
else:
    summary = (f"layer-compare: PASS, {len(layers)} layers, {len(metal_changes)} metal, via or fill layers differ, "
               f"no base layer differs")
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(f"Layer comparison of {arguments.a0} (A0) and {arguments.a1} (A1), top cell {top_a0.name}\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"{summary}\n")
print(f"layer-compare: {len(layers)} layers in {elapsed:.1f} s", flush=True)
print(summary, flush=True)
sys.exit(1 if base_faults else 0)
