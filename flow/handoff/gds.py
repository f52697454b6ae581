import shutil
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(index).name for index in cell.called_cells())
    return shapes, cell.child_instances(), children, cell.dbbox().to_s()


top_layout = pya.Layout()
top_layout.read(top_gds)
tile_layout = pya.Layout()
tile_layout.read(tile_gds)

tile = tile_layout.cell(tile_cell)
if tile is None:
    fail(f"{tile_gds} holds no cell {tile_cell}")
expected = signature(tile_layout, tile)
if not expected[0] or not expected[1]:
    fail(f"{tile_cell} in {tile_gds} is empty")

placed = top_layout.cell(tile_cell)
if placed is None:
    fail(f"{top_gds} holds no cell {tile_cell}")
instances = sum(1 for _ in placed.each_parent_inst())
if instances != int(tile_count):
    fail(f"{top_gds} places {tile_cell} {instances} times, {tile_count} expected")

# A copy of the tile that differs from its own stream is an older tile, and is not replaced silently.
found = signature(top_layout, placed)
if found == expected:
    shutil.copyfile(top_gds, out_file)
    print(f"gds: {tile_cell} already merged into {top_gds} ({sum(found[0].values())} shapes, "
          f"{found[1]} instances), copied")
    sys.exit(0)
if found[0] or found[1]:
    fail(f"{tile_cell} in {top_gds} differs from {tile_gds}: {sum(found[0].values())} shapes and {found[1]} "
         f"instances against {sum(expected[0].values())} and {expected[1]}")

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
top_layout.read(tile_gds, options)
merged = signature(top_layout, top_layout.cell(tile_cell))
if merged != expected:
    fail(f"{tile_cell} merged from {tile_gds} does not match its stream")
top_layout.write(out_file)
print(f"gds: {tile_cell} merged into {out_file} from {tile_gds} ({sum(merged[0].values())} shapes, "
      f"{merged[1]} instances)")
