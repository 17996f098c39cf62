# TopMetal2 belongs to the chip, so any shape on it in the block's GDS fails,
# macros included
import sys

import klayout.db as db

TOPMETAL2 = 134


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py GDS")
        return 2

    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    if top is None:
        print(f"FAIL: {sys.argv[1]} has no top cell")
        return 1

    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            print(f"FAIL: {count} shapes on TopMetal2 ({info.layer}/{info.datatype}) in {top.name}")
        shapes += count

    if shapes:
        return 1
    print(f"pass: no shape on TopMetal2 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
