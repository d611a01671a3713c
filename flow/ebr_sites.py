# nextpnr --pre-place script (flow/pnr.sh): fixes every block ram at its
# site in the floorplan table, before the placer starts, so that the logic
# is placed around them
import os


def fix_sites(table):
    sites = {}
    with open(table) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError("%s:%d: expected a cell and a site" % (table, number))
            name, site = fields
            if name in sites:
                raise RuntimeError("%s:%d: %s is listed twice" % (table, number, name))
            if site in sites.values():
                raise RuntimeError("%s:%d: site %s is listed twice" % (table, number, site))
            sites[name] = site

    # the cell map's iterator is not itself iterable, so no comprehension here
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    for name, site in sites.items():
        if name not in cells or cells[name].type != "DP16KD":
            raise RuntimeError("%s: %s is not a block ram of this netlist" % (table, name))
        cells[name].setAttr("BEL", site)

    missing = [name for name, cell in cells.items() if cell.type == "DP16KD" and name not in sites]
    if missing:
        raise RuntimeError("%s: no site for %d block rams, first %s" % (table, len(missing), missing[0]))

    print("%d block rams fixed from %s" % (len(sites), table))


# RRS_EBR_SITES=none leaves the sites to the placer, which is how a first
# placement for a new table is made after block rams were renamed. the
# script must not exit, because that would end nextpnr itself.
table = os.environ.get("RRS_EBR_SITES", "constraints/ebr_sites.txt")
if table == "none":
    print("block rams left to the placer")
else:
    fix_sites(table)
