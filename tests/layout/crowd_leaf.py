"""Copy of a routed ubd_top database with one clock leaf near ubd_tracker given seven sinks.

Runs in OpenROAD: openroad -python -exit tests/layout/crowd_leaf.py DATABASE OUTPUT
"""

import sys

import odb

SEVEN = 7


def sink_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def flop_clocks(net):
    return [iterm for iterm in net.getITerms()
            if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().isSequential()]


def main():
    source, target = sys.argv[1:3]
    db = odb.read_db(odb.dbDatabase.create(), source)
    block = db.getChip().getBlock()

    # a leaf of the tracker with room, and flops of other leaves to move onto it
    leaf = None
    for net in block.getNets():
        pins = flop_clocks(net)
        if pins and sink_count(net) < SEVEN and any(p.getInst().getName().startswith("u_tracker.") for p in pins):
            leaf = net
            break
    if leaf is None:
        print("crowd_leaf: no tracker leaf with fewer than seven sinks")
        sys.exit(1)

    moved = 0
    need = SEVEN - sink_count(leaf)
    for net in block.getNets():
        if moved == need:
            break
        if net == leaf:
            continue
        pins = flop_clocks(net)
        if len(pins) > 2 and all(not p.getInst().getName().startswith(("u_tracker.", "u_regs.")) for p in pins):
            pins[0].disconnect()
            pins[0].connect(leaf)
            moved += 1
    print(f"crowd_leaf: {moved} flops moved onto {leaf.getName()}, now {sink_count(leaf)} sinks")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
