import sys

import klayout.db as db

# One standard cell of the top moved by one site, as a placement change would.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tenc")
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
        instance.transform(db.Trans(db.Point(int(round(0.48 / layout.dbu)), 0)))
        print(f"moved {instance.cell.name} by 0.48 um")
        break
else:
    sys.exit("no standard cell found to move")
layout.write(sys.argv[2])
