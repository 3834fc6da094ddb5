import argparse
import collections
import os
import sys

import odb

SUPPLIES = ("POWER", "GROUND")


class CannotRun(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise CannotRun(f"{path} holds no design")
    return db, db.getChip().getBlock()


def shape(net, box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        layer = "via " + (via.getName() if via else "unnamed")
    else:
        layer = box.getTechLayer().getName()
    return (net.getName(), layer, box.getWireShapeType(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def supply_shapes(block):
    shapes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in SUPPLIES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes[shape(net, box)] += 1
    return shapes


def per_net(shapes):
    counts = collections.Counter()
    for key, number in shapes.items():
        counts[key[0]] += number
    return dict(sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description="Compare the supply wiring of two databases.")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--move-strap", metavar="COPY",
                        help="move one strap of the second database and write the copy here first")
    args = parser.parse_args()
    try:
        _, start = read_block(args.start)
        eco_db, eco = read_block(args.eco)
        if args.move_strap:
            move_strap(eco_db, eco, args.move_strap)
        before = supply_shapes(start)
        after = supply_shapes(eco)
        if not before or not after:
            raise CannotRun("a database has no supply wiring")
    except CannotRun as error:
        print(f"supply compare: {error}")
        return 2

    print(f"start {args.start}: {sum(before.values())} supply shapes {per_net(before)}")
    print(f"eco   {args.eco}: {sum(after.values())} supply shapes {per_net(after)}")
    missing = before - after
    extra = after - before
    for label, shapes in (("missing", missing), ("added", extra)):
        for key in sorted(shapes)[:5]:
            print(f"  {label}: {key[0]} {key[1]} {key[2]} ({key[3]}, {key[4]}) to ({key[5]}, {key[6]})")
    if missing or extra:
        print(f"FAIL supply wiring differs: {sum(missing.values())} shapes missing, {sum(extra.values())} added")
        return 1
    print("PASS supply wiring is the same shape for shape")
    return 0


# BAD COPY
# The first M7 strap of VDD is moved one strap pitch west, as an edit of the grid would.
STRAP_LAYER = "M7"
STRAP_SHIFT_UM = -5.4


def move_strap(db, block, path):
    shift = int(round(STRAP_SHIFT_UM * block.getDbUnitsPerMicron()))
    for net in block.getNets():
        if net.getName() != "VDD":
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != STRAP_LAYER:
                    continue
                layer = box.getTechLayer()
                corners = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
                kind = box.getWireShapeType()
                odb.dbSBox.destroy(box)
                odb.dbSBox.create(swire, layer, *corners, kind)
                odb.write_db(db, path)
                print(f"moved one VDD strap on {STRAP_LAYER} by {STRAP_SHIFT_UM} um into {path}")
                return
    raise CannotRun(f"no VDD strap on {STRAP_LAYER} to move")


if __name__ == "__main__":
    sys.exit(main())
