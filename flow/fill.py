import math
import os
import pickle
import sys
import tempfile
import time

import pya

start = time.time()
source = input if isinstance(input, str) else None
target = globals().get("output")
threads = max(1, min(int(globals().get("threads", 4)), 4))


def stop(text):
    print(f"fill: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def log(text):
    print(f"fill: {time.time() - start:6.1f} s  {text}", flush=True)


if source is None:
    stop("no input GDS (-rd input=...)")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def nm(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
EDGE_SEAL, SEAL_BOUNDARY = (39, 0), (39, 4)
GRID = 0.005
TILE = 200.0

# Metal1 to Metal5 are filled up to this local density, tile by tile, and no further, so the edges of
# the die stay well under the global and window maxima while the dense middle gets all it can take.
METAL_TARGET = 0.5
METAL_SQUARES = [4.5, 3.0, 2.0, 1.0]
METAL_SPACE = 0.5
METAL_KEEP = 0.45
TOP_SPACE = 3.1
FEOL_SPACE = 0.9
DITHER_BLOCK = 25.0
BAYER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]


def chip_box():
    boundary = pya.Region(top.begin_shapes_rec(layer(*SEAL_BOUNDARY)))
    if boundary.is_empty():
        stop(f"{source} has no seal ring boundary on {SEAL_BOUNDARY[0]}/{SEAL_BOUNDARY[1]}")
    return boundary.bbox()


def fill_area():
    seal = pya.Region(top.begin_shapes_rec(layer(*EDGE_SEAL)))
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        stop(f"{source} has no closed seal ring on {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    return inside


def cell_outlines():
    outlines = pya.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_") or not cell.bbox_per_layer(layer(*EDGE_SEAL)).empty():
            continue
        outlines.insert(instance.bbox())
    return outlines


def bond_pads():
    pads = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("bondpad"):
            pads.insert(instance.bbox())
    return pads


class TileData(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles[(ix, iy)] = (tile.dup(), value.dup() if isinstance(value, pya.Region) else value)


# Every fill box sits in a placement box that is larger by half the fill space all round, and only the
# placement boxes must fit the free area. So boxes of different polygons, passes or tiles keep the fill
# space between them, and the free area is cut back by the rule distance less that half space.
def free_area(inside, outlines):
    tiles = pya.TilingProcessor()
    tiles.threads = threads
    tiles.tile_size(TILE, TILE)
    tiles.tile_origin(0, 0)
    tiles.tile_border(6, 6)
    tiles.frame = chip_box().to_dtype(dbu)
    tiles.input("inside", inside)
    tiles.input("outlines", outlines)
    tiles.input("trans", top.begin_shapes_rec(layer(26, 0)))
    tiles.input("nomet", top.begin_shapes_rec(layer(160, 0)))

    # every bond pad keeps 10 um of metal fill away, clear of the recommended exit length (Pad.fR)
    pads = bond_pads()
    tiles.input("bondpads", pads)
    free, drawn = {}, {}

    # MFil.c 0.42 and TM*Fil.c 3.0 to drawn metal, MFil.d 1.0 and TM*Fil.d 4.9 to TRANS
    for name, number in METALS.items():
        key = name.lower()
        for suffix, datatype in (("", 0), ("_pin", 2), ("_nofill", 23), ("_slit", 24)):
            tiles.input(key + suffix, top.begin_shapes_rec(layer(number, datatype)))
        keep, trans_keep, space = (3.05, 4.95, TOP_SPACE) if name.startswith("Top") else (METAL_KEEP, 1.05, METAL_SPACE)
        free[name], drawn[name] = TileData(), TileData()
        tiles.output("free_" + key, free[name])
        tiles.output("drawn_" + key, drawn[name])
        tiles.queue(f"var metal = ({key} + {key}_pin).merged; "
                    f"_output(drawn_{key}, (metal & _tile).area); "
                    f"_output(free_{key}, (inside.sized(-{nm(1.0)}) & _tile) - metal.sized({nm(keep - space / 2)})"
                    f" - trans.sized({nm(trans_keep - space / 2)}) - bondpads.sized({nm(10.0)}) - {key}_nofill - {key}_slit - nomet)")

    # Activ and GatPoly: the cells are kept out by their outlines, so only shapes drawn in the top
    # cell itself are read. The margin of 1.2 covers AFil.c/d/e and GFil.d/e/f.
    feol = [("activ", 1, 0), ("gatpoly", 5, 0), ("cont", 6, 0), ("nsd_block", 7, 21), ("psd", 14, 0),
            ("salblock", 28, 0), ("nwell", 31, 0), ("nbulay", 32, 0), ("pwell_block", 46, 21),
            ("activ_nofill", 1, 23), ("gatpoly_nofill", 5, 23)]
    for name, number, datatype in feol:
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.max_depth = 0
        tiles.input(name, shapes)
    free["FEOL"] = TileData()
    tiles.output("free_feol", free["FEOL"])
    keep = 1.2 - FEOL_SPACE / 2
    tiles.queue(f"_output(free_feol, (inside.sized(-{nm(5.0)}) & _tile) - outlines.sized({nm(keep)})"
                f" - (activ + gatpoly + cont + nsd_block + psd + salblock + nwell + nbulay + trans).sized({nm(keep)})"
                f" - pwell_block.sized({nm(keep + 0.4)}) - activ_nofill - gatpoly_nofill)")

    tiles.execute("free area")
    return free, drawn


# fill cells and placement
def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layer(number, datatype)).insert(pya.DBox(*box))
    return cell.cell_index()


def place(into, region, cell, width, height, space):
    rest = pya.Region()
    half = nm(space / 2)
    into.fill_region(region, cell, pya.Box(-half, -half, nm(width) + half, nm(height) + half),
                     pya.Vector(nm(width + space), 0), pya.Vector(0, nm(height + space)), None, rest, pya.Vector(), None)
    return rest


def place_squares(into, region, squares):
    for size, cell in squares:
        region = place(into, region, cell, size, size, METAL_SPACE)


def placed_area(cell, squares):
    sizes = {index: size for size, index in squares}
    return sum(instance.size() * nm(sizes[instance.cell_index]) ** 2 for instance in cell.each_inst())


# keeps a fraction of 25 um blocks in an ordered dither, so a partly filled tile stays even
def dither(tile, fraction):
    level = math.ceil(fraction * 16)
    block = nm(DITHER_BLOCK)
    mask = pya.Region()
    for i, x in enumerate(range(tile.left, tile.right, block)):
        for j, y in enumerate(range(tile.bottom, tile.top, block)):
            if BAYER[i % 4][j % 4] < level:
                mask.insert(pya.Box(x, y, x + block, y + block))
    return mask


def merged_tiles(data):
    region = pya.Region()
    for _, part in data.tiles.values():
        region += part
    return region


def fill_metals(free, drawn, patterns, part):
    into = layout.create_cell(f"{top.name}_fill_part")
    scratch = layout.create_cell(f"{top.name}_fill_trial")
    chip = chip_box()
    for name, squares in patterns.items():
        for index, (key, (tile, region)) in enumerate(sorted(free[name].tiles.items())):
            deficit = METAL_TARGET * (tile & chip).area() - drawn[name].tiles[key][1]
            if index % threads != part or deficit <= 0 or region.is_empty():
                continue
            place_squares(scratch, region, squares)
            placed = placed_area(scratch, squares)
            if placed > deficit:
                scratch.clear_insts()
                place_squares(scratch, region & dither(tile, deficit / placed), squares)
            into.move_instances(scratch)
    arrays = []
    for instance in into.each_inst():
        array = instance.cell_inst
        arrays.append((array.cell_index, array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y,
                       array.b.x, array.b.y, array.na, array.nb))
    return arrays


# Each worker is a forked copy of this process and fills every n-th tile, because fill_region runs
# in one thread and the metal fill would otherwise take most of the run time.
def fill_in_workers(free, drawn, patterns):
    folder = tempfile.mkdtemp(prefix="fill_")
    workers = []
    for part in range(threads):
        path = os.path.join(folder, f"part{part}.pickle")
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                with open(path, "wb") as stream:
                    pickle.dump(fill_metals(free, drawn, patterns, part), stream)
                status = 0
            finally:
                os._exit(status)
        workers.append((pid, path))
    arrays = []
    for pid, path in workers:
        _, status = os.waitpid(pid, 0)
        if status != 0:
            stop(f"metal fill worker {pid} failed with status {status}")
        with open(path, "rb") as stream:
            arrays += pickle.load(stream)
        os.remove(path)
    os.rmdir(folder)
    return arrays


def fill(free, drawn):
    into = layout.create_cell(f"{top.name}_fill")
    top.insert(pya.CellInstArray(into.cell_index(), pya.Trans()))

    patterns = {}
    for name, number in METALS.items():
        if not name.startswith("Top"):
            patterns[name] = [(size, fill_cell(f"fill_{name.lower()}_{nm(size)}", [((number, 22), (0, 0, size, size))]))
                              for size in METAL_SQUARES]
    for cell, x, y, ax, ay, bx, by, na, nb in fill_in_workers(free, drawn, patterns):
        into.insert(pya.CellInstArray(cell, pya.Trans(pya.Vector(x, y)), pya.Vector(ax, ay), pya.Vector(bx, by), na, nb))
    log("metal fill placed")

    # TM*Fil.a/a1 bound the width to 5 .. 10
    for name in ("TopMetal1", "TopMetal2"):
        cell = fill_cell(f"fill_{name.lower()}", [((METALS[name], 22), (0, 0, 5, 10))])
        place(into, merged_tiles(free[name]), cell, 5, 10, TOP_SPACE)

    # GatPoly fill covers its Activ fill by 0.2 all round (GFil.j asks 0.18)
    big = fill_cell("fill_feol_4600", [((5, 22), (0, 0, 4.6, 4.6)), ((1, 22), (0.2, 0.2, 4.4, 4.4))])
    small = fill_cell("fill_feol_2000", [((5, 22), (0, 0, 2, 2)), ((1, 22), (0.2, 0.2, 1.8, 1.8))])
    rest = place(into, merged_tiles(free["FEOL"]), big, 4.6, 4.6, FEOL_SPACE)
    place(into, rest, small, 2, 2, FEOL_SPACE)

    # The optimized placement can start a pattern off the 5 nm grid. Every fill keeps at least 30 nm
    # more than its rule asks, so snapping the start to the nearest grid point is safe.
    grid = nm(GRID)
    for instance in into.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        snapped = pya.Vector(grid * round(shift.x / grid), grid * round(shift.y / grid))
        if snapped != shift:
            array.trans = pya.Trans(snapped)
            instance.cell_inst = array


# density summary
LIMITS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], [], (35, 55), (25, 65)),
    "GatPoly": ([(5, 0), (5, 22)], [], (15, None), None),
    **{name: ([(number, 0), (number, 22)], [(number, 24)], (35, 60), (25, 75))
       for name, number in METALS.items() if not name.startswith("Top")},
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], (25, 70), None),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], (25, 70), None),
}
WINDOW, STEP = 800.0, 400.0


# windows step from the lower left, and one more row and column end on the top and right edges
def window_origins(length):
    origins = [STEP * index for index in range(int((length - WINDOW) // STEP) + 1)]
    if origins[-1] + WINDOW < length:
        origins.append(length - WINDOW)
    return origins


def summary():
    chip = chip_box().to_dtype(dbu)
    if chip.left != 0 or chip.bottom != 0:
        stop(f"chip box {chip} does not start at the origin")
    origins = {axis: window_origins(length) for axis, length in (("x", chip.width()), ("y", chip.height()))}
    edges = {axis: sorted(set(values + [value + WINDOW for value in values])) for axis, values in origins.items()}

    # area per band between window edges, each band cut into 4 x 4 tiles for the threads
    areas = {name: {} for name in LIMITS}
    for i, (left, right) in enumerate(zip(edges["x"], edges["x"][1:])):
        for j, (bottom, top_edge) in enumerate(zip(edges["y"], edges["y"][1:])):
            tiles = pya.TilingProcessor()
            tiles.threads = threads
            tiles.tile_origin(left, bottom)
            tiles.tile_size((right - left) / 4, (top_edge - bottom) / 4)
            tiles.tiles(4, 4)
            sums = {}
            for name, (layers, cut, _, _) in LIMITS.items():
                key = name.lower()
                for number, datatype in layers + cut:
                    tiles.input(f"{key}_{number}_{datatype}", top.begin_shapes_rec(layer(number, datatype)))
                drawn = " + ".join(f"{key}_{number}_{datatype}" for number, datatype in layers)
                cut_text = "".join(f" - {key}_{number}_{datatype}" for number, datatype in cut)
                sums[name] = pya.Value(0.0)
                tiles.output("area_" + key, sums[name])
                tiles.queue(f"_output(area_{key}, ((({drawn}){cut_text}) & _tile).area)")
            tiles.execute("density")
            for name, value in sums.items():
                areas[name][(i, j)] = value.value * dbu * dbu

    failed = []
    print(f"{'layer':10} {'global %':>9} {'limits':>9}  {'min window %':>13} {'at':>14}  "
          f"{'max window %':>13} {'at':>14}  result")
    for name, (_, _, global_limits, window_limits) in LIMITS.items():
        density = sum(areas[name].values()) / (chip.width() * chip.height()) * 100
        windows = []
        for x in origins["x"]:
            for y in origins["y"]:
                area = sum(value for (i, j), value in areas[name].items()
                           if x <= edges["x"][i] < x + WINDOW and y <= edges["y"][j] < y + WINDOW)
                windows.append((area / WINDOW ** 2 * 100, (x, y)))
        low, high = min(windows), max(windows)
        problems = []
        if density < global_limits[0] or (global_limits[1] is not None and density > global_limits[1]):
            problems.append("global")
        if window_limits and (low[0] < window_limits[0] or high[0] > window_limits[1]):
            problems.append("window")
        limits = f"{global_limits[0]}-{global_limits[1]}" if global_limits[1] else f">={global_limits[0]}"
        print(f"{name:10} {density:9.2f} {limits:>9}  {low[0]:13.2f} {str(low[1]):>14}  {high[0]:13.2f} "
              f"{str(high[1]):>14}  {'FAIL ' + ' '.join(problems) if problems else 'pass'}")
        if problems:
            failed.append(name)
    return failed


if target:
    inside = fill_area()
    outlines = cell_outlines()
    log(f"{outlines.count()} cell outlines, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")
    free, drawn = free_area(inside, outlines)
    log("free area found")
    fill(free, drawn)
    log("fill placed")

failed = summary()
log("density summary done")
if target:
    layout.write(target)
    log(f"wrote {target}")
if failed:
    stop("density out of limits for " + ", ".join(failed))
