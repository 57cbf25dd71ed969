"""Draw the routing congestion map from the heat map's tiles"""

import csv
import subprocess
import sys

import numpy as np


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_png.py CSV PNG")
    table, picture = sys.argv[1:]

    # Read the tiles
    with open(table) as file:
        rows = [
            [float(value) for value in row]
            for row in csv.reader(file)
            if row and not row[0].startswith("x0")
        ]
    if not rows:
        sys.exit(f"congestion_png: no tiles in {table}")
    tiles = np.array(rows)
    step = tiles[0, 2] - tiles[0, 0]
    columns = int(round(tiles[:, 2].max() / step))
    lines = int(round(tiles[:, 3].max() / step))
    usage = np.zeros((lines, columns))
    for x0, y0, _, _, value in tiles:
        usage[lines - 1 - int(round(y0 / step)), int(round(x0 / step))] = value
    print(f"congestion_png: {columns} x {lines} tiles of {step} um, "
          f"usage mean {usage.mean():.1f}%, highest {usage.max():.1f}%")

    # Colour from blue (empty) through green and yellow to red (full and over)
    level = np.clip(usage / 100.0, 0.0, 1.0)
    red = np.clip(2.0 * level, 0.0, 1.0)
    green = np.clip(2.0 - 2.0 * level, 0.0, 1.0) * np.clip(3.0 * level, 0.0, 1.0)
    blue = np.clip(1.0 - 3.0 * level, 0.0, 1.0)
    image = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)

    # Write a PPM and scale it to a small PNG
    ppm = picture + ".ppm"
    with open(ppm, "wb") as file:
        file.write(f"P6 {columns} {lines} 255\n".encode())
        file.write(image.tobytes())
    subprocess.run(["magick", ppm, "-scale", "300%", "-colors", "64", f"PNG8:{picture}"], check=True)
    print(f"congestion_png: wrote {picture}")


if __name__ == "__main__":
    main()
