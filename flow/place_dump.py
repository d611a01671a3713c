# nextpnr --pre-route script (flow/pnr.sh): writes the placement of every
# cell, the block-ram sites of the device and, for each block ram, where the
# cells sit that it shares a net with. tools/ebr_floorplan.py reads them.
import os
import re

prefix = os.environ["RRS_PLACE_DUMP"]
location = {}

with open(prefix + ".cells", "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            raise RuntimeError("cell %s is not placed" % name)
        bel = str(cell.bel)
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        location[name] = (int(match.group(1)), int(match.group(2)))
        out.write("%s %s %s\n" % (name, cell.type, bel))

with open(prefix + ".sites", "w") as out:
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            out.write("%s\n" % bel)

# clocks, resets and other wide nets say nothing about where a block ram belongs
local = {}

with open(prefix + ".ebr", "w") as out:
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        points = []
        for port_name, port in cell.ports:
            net = port.net
            if net is None:
                continue
            if net.name not in local:
                local[net.name] = len(list(net.users)) <= 64
            if not local[net.name]:
                continue
            others = []
            for user in net.users:
                others.append(user.cell.name)
            if net.driver.cell is not None:
                others.append(net.driver.cell.name)
            for other in others:
                if other != name:
                    points.append(location[other])
        out.write("%s %s %s\n" % (name, cell.bel, " ".join("%d,%d" % p for p in points)))
