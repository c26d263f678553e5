# Netlist dump of an OpenDB database

import json
import os
import sys
import time

import odb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -no_splash -exit eco/dump_netlist.py DB JSON")
    database, output = sys.argv[1], sys.argv[2]
    start = time.time()

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("dump_netlist: no block in %s" % database)
    block = chip.getBlock()
    print("dump_netlist: read %s in %.0f s" % (database, time.time() - start))

    # collect ports
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        ports.append([bterm.getName(), bterm.getIoType(), net.getName() if net else None])

    # collect instances and their signal pins
    instances = []
    masters = {}
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net else None
        if not pins:
            skipped += 1
            continue
        instances.append([inst.getName(), master.getName(), pins])
        if master.getName() not in masters:
            masters[master.getName()] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                                         if mterm.getSigType() not in ("POWER", "GROUND")}

    # list every signal net, loaded or not, for the name check
    nets = sorted(net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))

    # write the dump
    with open(output, "w") as stream:
        json.dump({"database": os.path.abspath(database), "block": block.getName(), "ports": ports,
                   "instances": instances, "masters": masters, "nets": nets}, stream)
    print("dump_netlist: %d ports, %d instances with signal pins, %d without, %d nets -> %s (%.0f s)"
          % (len(ports), len(instances), skipped, len(nets), output, time.time() - start))


main()
