#!/usr/bin/env python3
import argparse
import struct
import zlib
from pathlib import Path

import numpy as np

SCALE = 3  # pixels a micron
MARGIN = 28
GAP = 34

# Share of a gcell's tracks taken by wires, blockages and the derating, from free to full
STOPS = [(0.0, (20, 24, 60)), (0.5, (30, 90, 150)), (0.75, (60, 170, 120)), (0.9, (240, 200, 40)),
         (1.0, (220, 60, 30))]
OVER = (255, 0, 255)
OUTLINE = (255, 255, 255)
CENTRE = (170, 170, 170)
TEXT = (230, 230, 230)
BACKGROUND = (0, 0, 0)

GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "M": ["101", "111", "111", "101", "101"], "%": ["101", "001", "010", "100", "101"],
    "O": ["111", "101", "101", "101", "111"], "V": ["101", "101", "101", "101", "010"],
    "E": ["111", "100", "110", "100", "111"], "R": ["110", "101", "110", "101", "101"],
    "U": ["101", "101", "101", "101", "111"], " ": ["000", "000", "000", "000", "000"],
}


def read_grid(path):
    grid = {"macros": [], "capacity": {}, "usage": {}, "direction": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "centre"):
            grid[kind] = [float(value) for value in fields[1:]]
        elif kind in ("x", "y"):
            grid[kind] = np.array([float(value) for value in fields[1:]])
        elif kind == "macro":
            grid["macros"].append([float(value) for value in fields[2:6]])
        elif kind in ("capacity", "usage"):
            layer, direction, row = fields[1], fields[2], int(fields[3])
            grid["direction"][layer] = direction
            grid[kind].setdefault(layer, {})[row] = [int(value) for value in fields[4:]]
    for kind in ("capacity", "usage"):
        for layer, rows in grid[kind].items():
            grid[kind][layer] = np.array([rows[row] for row in sorted(rows)], dtype=float)
    return grid


def colour(share):
    share = np.clip(share, 0.0, 1.0)
    result = np.zeros(share.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        inside = (share >= low) & (share <= high)
        weight = ((share - low) / (high - low))[..., None]
        result[inside] = (np.array(low_colour) * (1 - weight) + np.array(high_colour) * weight)[inside]
    return result.astype(np.uint8)


def text(image, x, y, string, size=2):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = TEXT
        x += 4 * size


def box(image, left, bottom, right, top, rgb, dashed=False):
    height = image.shape[0]
    left, right = int(round(left)), int(round(right))
    top_row, bottom_row = height - 1 - int(round(top)), height - 1 - int(round(bottom))
    rows = np.arange(top_row, bottom_row + 1)
    columns = np.arange(left, right + 1)
    if dashed:
        rows = rows[(rows // 4) % 2 == 0]
        columns = columns[(columns // 4) % 2 == 0]
    image[top_row, columns] = rgb
    image[bottom_row, columns] = rgb
    image[rows, left] = rgb
    image[rows, right] = rgb


def panel(grid, layers):
    """Heat map of one direction's layers, one row of pixels per 1/SCALE um, north up."""
    x0 = grid["x"][0]
    width = int(round((grid["x"][-1] - x0) * SCALE))
    height = int(round((grid["y"][-1] - grid["y"][0]) * SCALE))
    capacity = sum(grid["capacity"][layer] for layer in layers)
    usage = sum(grid["usage"][layer] for layer in layers)
    over = np.any([grid["usage"][layer] > grid["capacity"][layer] for layer in layers], axis=0)
    cells = colour(np.divide(usage, capacity, out=np.ones_like(usage), where=capacity > 0))

    # Each pixel takes the gcell under its centre
    columns = np.searchsorted(grid["x"], x0 + (np.arange(width) + 0.5) / SCALE) - 1
    rows = np.searchsorted(grid["y"], grid["y"][0] + (np.arange(height) + 0.5) / SCALE) - 1
    image = cells[np.ix_(rows[::-1], columns)]

    # A gcell is smaller than two pixels, so each one over the derated capacity gets a square of its own
    for row, column in zip(*np.nonzero(over)):
        x = int(((grid["x"][column] + grid["x"][column + 1]) / 2 - x0) * SCALE)
        y = height - 1 - int((grid["y"][row] + grid["y"][row + 1]) / 2 * SCALE)
        image[max(0, y - 2):y + 3, max(0, x - 2):x + 3] = OVER

    for left, bottom, right, top in grid["macros"]:
        if right < x0 or left > grid["x"][-1]:
            continue
        box(image, (max(left, x0) - x0) * SCALE, bottom * SCALE, (min(right, grid["x"][-1]) - x0) * SCALE - 1,
            top * SCALE - 1, OUTLINE)
    west, east = grid["centre"]
    box(image, (west - x0) * SCALE, 0, (east - x0) * SCALE, height - 1, CENTRE, dashed=True)
    return image, over.sum()


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = b"Comment\x00written by scripts/congestion_picture.py (make congestion-picture)"
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid_file", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    grid = read_grid(arguments.grid_file)

    # HEAT MAPS
    # The horizontal layers, the top one alone, since the RAMs block those below it, and the vertical layers
    directions = {}
    for layer, direction in sorted(grid["direction"].items(), key=lambda item: int(item[0][1:])):
        directions.setdefault(direction, []).append(layer)
    groups = [directions["horizontal"], directions["horizontal"][-1:], directions["vertical"]]
    panels = []
    for layers in groups:
        image, over = panel(grid, layers)
        panels.append((" ".join(layers), image))
    panel_height, panel_width, _ = panels[0][1].shape

    # PAGE
    # Tick marks every 50 um along the bottom, and the colour scale with the mark for gcells over the derated capacity
    width = panel_width + 2 * MARGIN
    height = len(panels) * (panel_height + GAP) + MARGIN + 2 * GAP
    page = np.zeros((height, width, 3), dtype=np.uint8)
    page[:] = BACKGROUND
    top = MARGIN
    for label, image in panels:
        text(page, MARGIN, top - 14, label)
        page[top:top + panel_height, MARGIN:MARGIN + panel_width] = image
        top += panel_height + GAP
    x0, x1 = grid["x"][0], grid["x"][-1]
    tick_row = top - GAP + 2
    for tick in range(int(np.ceil(x0 / 50.0)) * 50, int(x1) + 1, 50):
        column = MARGIN + int(round((tick - x0) * SCALE))
        page[tick_row:tick_row + 6, column] = TEXT
        text(page, column - 2 * 4 * len(str(tick)) // 2, tick_row + 9, str(tick))

    scale_row = tick_row + GAP
    scale_width = 200
    shares = np.linspace(0.0, 1.0, scale_width)
    page[scale_row:scale_row + 12, MARGIN:MARGIN + scale_width] = colour(shares)[None, :, :]
    text(page, MARGIN, scale_row + 16, "0%")
    text(page, MARGIN + scale_width - 32, scale_row + 16, "100%")
    page[scale_row:scale_row + 12, MARGIN + scale_width + 24:MARGIN + scale_width + 36] = OVER
    text(page, MARGIN + scale_width + 42, scale_row + 1, "OVER")

    write_png(arguments.out, page)
    print(f"{arguments.out}: {width} x {height} pixels, x {x0:.1f} to {x1:.1f} um")


if __name__ == "__main__":
    main()
