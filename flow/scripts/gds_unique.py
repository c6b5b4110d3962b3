#!/usr/bin/env python3
"""Drop repeated shapes from every cell of a merged GDS and write it without
time stamps: gds_unique.py IN OUT"""

import sys

import klayout.db as db

# The GDS merge reads the kit's cells and then each partition's GDS, which
# carries its own copies of the same cells and vias, and adds the copies'
# shapes to the cells already there. A shared cell then holds each shape two
# or three times, so every shape that repeats one in its cell and layer goes,
# which leaves each cell as its library has it.


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    removed = 0
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            seen = set()
            repeats = []
            for shape in shapes.each():
                key = str(shape)
                if key in seen:
                    repeats.append(shape)
                else:
                    seen.add(key)
            for shape in repeats:
                shapes.erase(shape)
            removed += len(repeats)
    # The header's write and change times would make every rebuild differ,
    # so the file carries none and a checksum shows whether a layout repeats.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"{source}: {removed} repeated shapes removed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
