"""Layout picture of a placed level, drawn from the shapes that the flow writes"""
import struct
import sys
import zlib

import numpy as np

# Colours by kind, drawn in this order
COLOURS = {
    "row": (245, 245, 245),
    "cell": (111, 159, 200),
    "tap": (190, 190, 190),
    "block": (182, 215, 168),
    "macro": (142, 124, 195),
    "halo": (255, 229, 153),
    "strap": (244, 214, 214),
    "pin": (204, 0, 0),
}
WIDTH = 800


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                  chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    shapes_file, png_file = sys.argv[1:3]
    print(f"Drawing {shapes_file}")

    # Read the die and the shapes by kind
    shapes = {kind: [] for kind in COLOURS}
    die = None
    with open(shapes_file) as lines:
        for line in lines:
            kind, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            else:
                shapes[kind].append(box)
    if die is None:
        sys.exit(f"{shapes_file} has no die line")

    # Scale the die to the picture, north up
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
    for kind, colour in COLOURS.items():
        for x0, y0, x1, y1 in shapes[kind]:
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int(round((x1 - die[0]) * scale)))
            top = int(height - (y1 - die[1]) * scale)
            bottom = max(top + 1, int(round(height - (y0 - die[1]) * scale)))
            image[max(top, 0):bottom, max(left, 0):right] = colour
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(png_file, image)
    print(f"Wrote {png_file} ({WIDTH} x {height}), {sum(len(boxes) for boxes in shapes.values())} shapes")


if __name__ == "__main__":
    main()
