#!/usr/bin/env python3
"""Placed density of uplink_sync by bins."""

import json
import sys

BIN_UM = 60.0
LIMIT = 0.60
LEAST_FREE = 0.25


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def add(grid, box, size, columns, rows, sign=1.0):
    for column in range(max(0, int(box[0] // size)), min(columns, int(box[2] // size) + 1)):
        for row in range(max(0, int(box[1] // size)), min(rows, int(box[3] // size) + 1)):
            cell = (column * size, row * size, (column + 1) * size, (row + 1) * size)
            grid[row][column] += sign * overlap(box, cell)


def main():
    with open(sys.argv[1]) as handle:
        data = json.load(handle)
    dbu = data["dbu"]
    size = BIN_UM * dbu
    columns = int(data["core"][2] * dbu // size) + 1
    rows = int(data["core"][3] * dbu // size) + 1
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    for box in data["rows"]:
        add(free, box, size, columns, rows)
    for box in data["blockages"]:
        add(free, box, size, columns, rows, -1.0)
    for box in data["cells"]:
        add(used, box, size, columns, rows)

    densities = []
    for row in range(rows):
        for column in range(columns):
            if free[row][column] >= LEAST_FREE * size * size:
                densities.append((used[row][column] / free[row][column], column * BIN_UM, row * BIN_UM))
    densities.sort(reverse=True)
    over = [d for d in densities if d[0] > LIMIT]
    total_used = sum(map(sum, used))
    total_free = sum(map(sum, free))
    print(f"bins of {BIN_UM:.0f} um: {len(densities)}, mean density {100 * total_used / total_free:.1f}%")
    print(f"highest {100 * densities[0][0]:.1f}% at ({densities[0][1]:.0f}, {densities[0][2]:.0f}) um, "
          f"{len(over)} bins over {100 * LIMIT:.0f}%")
    for density, x, y in over[:20]:
        print(f"  {100 * density:5.1f}% at ({x:.0f}, {y:.0f}) um")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
