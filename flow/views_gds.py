# GDS view read back by KLayout: its top cell and outline against the abstract
# (klayout -b -rd gds=FILE -rd lef=FILE -r flow/views_gds.py)
import re
import sys

import pya


# KLayout exits with 0 on sys.exit with a message, so the code is given apart
def fail(message):
    print(f"views_gds: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pinnacle_ldpc"]:
    fail(f"top cells {tops}, expected pinnacle_ldpc")

with open(lef) as abstract:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read())
if size is None:
    fail(f"no SIZE in {lef}")
width, height = (float(value) for value in size.groups())

top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"outline {box.width():.3f} x {box.height():.3f} um, abstract {width} x {height} um")

masters = {instance.cell.name for instance in top.each_inst()}
print(f"views_gds: pinnacle_ldpc {box.width():.3f} x {box.height():.3f} um as in the abstract, "
      f"{top.child_instances()} instances of {len(masters)} cells")
