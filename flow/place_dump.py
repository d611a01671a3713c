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

# the cells on each net, listed once a net; clocks, resets and other wide
# nets say nothing about where a block ram belongs and are left out
net_cells = {}

with open(prefix + ".ebr", "w") as out:
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        points = []
        for port_name, port in cell.ports:
            net = port.net
            if net is None:
                continue
            if net.name not in net_cells:
                users = []
                for user in net.users:
                    users.append(user.cell.name)
                driver = [net.driver.cell.name] if net.driver.cell is not None else []
                net_cells[net.name] = users + driver if len(users) <= 64 else []
            for other in net_cells[net.name]:
                if other != name:
                    points.append(location[other])
        out.write("%s %s %s\n" % (name, cell.bel, " ".join("%d,%d" % p for p in points)))
