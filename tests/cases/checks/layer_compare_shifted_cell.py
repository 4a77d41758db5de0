# Layer comparison, bad input: one nand2 shifted by a site
# Run as: $PYTHON_EXE tests/cases/checks/layer_compare_shifted_cell.py A0.gds OUT.gds

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# Pick the nand2 nearest the lower left corner
instances = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_nand2_1"]
if not instances:
    sys.exit(f"layer-compare case: no sg13g2_nand2_1 in {source}")
inst = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = inst.dcplx_trans.disp

# Shift it by one site to the east
inst.transform(kdb.DTrans(0.48, 0.0))
layout.write(target)
print(f"layer-compare case: sg13g2_nand2_1 at ({before.x:.2f}, {before.y:.2f}) um moved 0.48 um east, written to {target}")
