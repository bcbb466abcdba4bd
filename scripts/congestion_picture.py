# ==============================================================================
#  congestion_picture.py    map of route guides against routing tracks
# ==============================================================================

"""Draws the global-route load of each gcell as a colour map.

The load of a gcell is the number of route guides on Metal2 to Metal5 that
cover it, divided by the tracks that the layer reserves leave there. Metal1
guides only give pin access and are not counted. Macros
block Metal1 to Metal4, so only Metal5 counts over them. The map is written
as a binary PPM, which ImageMagick converts to PNG.
"""

import collections
import sys

TRACK_PITCH = {"HORIZONTAL": 0.42, "VERTICAL": 0.48}
BLOCKED_OVER_MACROS = {"Metal2", "Metal3", "Metal4"}
WIDTH = 800


def read_outline(path):
    outline = {"macros": [], "notches": [], "layers": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu":
                outline["dbu"] = int(words[1])
            elif words[0] == "die":
                outline["die"] = [int(value) for value in words[1:5]]
            elif words[0] == "macro":
                outline["macros"].append([int(value) for value in words[1:5]])
            elif words[0] == "notch":
                outline["notches"].append([int(value) for value in words[1:5]])
            elif words[0] == "layer":
                outline["layers"][words[1]] = (words[2], float(words[3]))
            else:
                sys.exit(f"congestion_picture: unknown line in {path}: {line.strip()}")
    for key in ("dbu", "die"):
        if key not in outline:
            sys.exit(f"congestion_picture: no {key} line in {path}")
    return outline


def read_guides(path, layers):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in layers:
                boxes.append(([int(value) for value in words[:4]], words[4]))
            elif len(words) == 5 and words[4] != "Metal1" and words[4].startswith("Metal"):
                sys.exit(f"congestion_picture: guide on {words[4]}, which has no reserve")
    if not boxes:
        sys.exit(f"congestion_picture: no guides in {path}")
    return boxes


def gcell_size(boxes):
    sizes = collections.Counter()
    for (x0, y0, x1, y1), _ in boxes:
        sizes[min(x1 - x0, y1 - y0)] += 1
    return sizes.most_common(1)[0][0]


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def colour(load):
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 70)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]
    load = max(0.0, min(load, 1.0))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if load <= high:
            share = (load - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_picture.py OUTLINE GUIDES OUTPUT.ppm")
    outline = read_outline(sys.argv[1])
    boxes = read_guides(sys.argv[2], outline["layers"])
    dbu = outline["dbu"]
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    size = gcell_size(boxes)

    demand = collections.Counter()
    for (x0, y0, x1, y1), layer in boxes:
        for column in range((x0 - die_x0) // size, (x1 - die_x0 - 1) // size + 1):
            for row in range((y0 - die_y0) // size, (y1 - die_y0 - 1) // size + 1):
                demand[column, row, layer] += 1

    columns = (die_x1 - die_x0) // size + 1
    rows = (die_y1 - die_y0) // size + 1
    loads = {}
    worst = 0.0
    for column in range(columns):
        for row in range(rows):
            x = die_x0 + column * size + size // 2
            y = die_y0 + row * size + size // 2
            if any(inside(x, y, box) for box in outline["notches"]):
                continue
            over_macro = any(inside(x, y, box) for box in outline["macros"])
            used = 0
            tracks = 0.0
            for layer, (direction, reserve) in outline["layers"].items():
                if over_macro and layer in BLOCKED_OVER_MACROS:
                    continue
                tracks += size / dbu / TRACK_PITCH[direction] * (1.0 - reserve)
                used += demand[column, row, layer]
            loads[column, row] = used / tracks if tracks else 0.0
            worst = max(worst, loads[column, row])

    scale = (die_x1 - die_x0) / WIDTH
    height = round((die_y1 - die_y0) / scale)
    pixels = bytearray()
    for pixel_row in range(height):
        y = die_y1 - (pixel_row + 0.5) * scale
        for pixel_column in range(WIDTH):
            x = die_x0 + (pixel_column + 0.5) * scale
            key = (int((x - die_x0) // size), int((y - die_y0) // size))
            if any(inside(x, y, box) for box in outline["notches"]) or key not in loads:
                pixels += bytes((255, 255, 255))
                continue
            edge = any(inside(x, y, box) and not inside(x, y, [box[0] + 2 * scale, box[1] + 2 * scale,
                                                               box[2] - 2 * scale, box[3] - 2 * scale])
                       for box in outline["macros"])
            pixels += bytes((255, 255, 255)) if edge else bytes(colour(loads[key]))
    with open(sys.argv[3], "wb") as handle:
        handle.write(f"P6 {WIDTH} {height} 255\n".encode())
        handle.write(pixels)
    print(f"congestion_picture: {columns} x {rows} gcells of {size / dbu:.2f} um, "
          f"highest load {worst:.2f}, written to {sys.argv[3]}")


if __name__ == "__main__":
    main()
