import argparse
import struct
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "die": (150, 150, 150),
    "strap": (222, 214, 238),
    "tile": (40, 40, 40),
    "cell": (0, 114, 178),
    "pin": (0, 158, 115),
    "clock": (220, 30, 30),
    "text": (40, 40, 40),
}
KEY = [
    ("tile", "TILE", "dark grey", "axc_tile outline"),
    ("pin", "TILE PIN", "green", "tile signal and clock pin"),
    ("cell", "TOP CELL", "blue", "top standard cell"),
    ("clock", "CLOCK", "red", "clock net wire"),
    ("strap", "POWER STRAP", "pale violet", "power strap"),
]

# 3x5 capitals for the key, one row of three bits per digit
FONT = {
    "A": "25755", "C": "74447", "E": "74647", "I": "72227", "K": "56465", "L": "44447",
    "N": "65555", "O": "75557", "P": "75744", "R": "75765", "S": "74717", "T": "72222",
    "W": "55775", " ": "00000",
}


def read_shapes(path):
    shapes = {"tile": [], "pin": [], "cell": [], "clock": [], "segment": [], "strap": []}
    die = None
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
            elif fields[0] == "clock":
                shapes["clock"].append(fields[1])
            else:
                shapes[fields[0]].append((fields[1], fields[2], [int(value) for value in fields[-4:]]))
    return die, shapes


def write_png(path, image):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    height, width, _ = image.shape
    raw = numpy.zeros((height, width * 3 + 1), numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, width, margin, key_height):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.plot_height = round((die[3] - die[1]) * self.scale)
        self.image = numpy.full((self.plot_height + 2 * margin + key_height, width, 3),
                                COLOURS["background"], numpy.uint8)

    def fill(self, box, colour, least=1):
        # A shape keeps at least `least` pixels on each side so that thin wires and pins stay visible.
        x0 = (box[0] - self.die[0]) * self.scale + self.margin
        x1 = (box[2] - self.die[0]) * self.scale + self.margin
        y0 = (self.die[3] - box[3]) * self.scale + self.margin
        y1 = (self.die[3] - box[1]) * self.scale + self.margin
        left = round(min(x0, (x0 + x1 - least) / 2))
        top = round(min(y0, (y0 + y1 - least) / 2))
        right = max(round(x1), left + least)
        bottom = max(round(y1), top + least)
        self.image[max(top, 0):bottom, max(left, 0):right] = COLOURS[colour]

    def outline(self, box, colour):
        x0, y0, x1, y1 = box
        step = 1 / self.scale
        for edge in ([x0, y0, x1, y0 + step], [x0, y1 - step, x1, y1],
                     [x0, y0, x0 + step, y1], [x1 - step, y0, x1, y1]):
            self.fill(edge, colour)

    def line(self, x0, y0, x1, y1, colour, thickness):
        self.fill([min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)], colour, thickness)

    def text(self, left, top, words, colour, size):
        for character in words:
            for row, bits in enumerate(FONT[character]):
                for column in range(3):
                    if int(bits) >> (2 - column) & 1:
                        y = top + row * size
                        x = left + column * size
                        self.image[y:y + size, x:x + size] = COLOURS[colour]
            left += 4 * size
        return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--strap-layers", default="M7,M8,M9")
    args = parser.parse_args()

    die, shapes = read_shapes(args.shapes)
    strap_layers = args.strap_layers.split(",")
    straps = [box for _, layer, box in shapes["strap"] if layer in strap_layers]
    canvas = Canvas(die, args.width, margin=10, key_height=22)

    # straps under everything, clock on top
    for box in straps:
        canvas.fill(box, "strap")
    canvas.outline(die, "die")
    for _, _, box in shapes["tile"]:
        canvas.outline(box, "tile")
    for _, _, box in shapes["cell"]:
        canvas.fill(box, "cell")
    for _, _, box in shapes["pin"]:
        canvas.fill(box, "pin", 2)
    for _, _, (x0, y0, x1, y1) in shapes["segment"]:
        canvas.line(x0, y0, x1, y1, "clock", 1)

    # key under the die
    left = canvas.margin
    top = canvas.plot_height + 2 * canvas.margin + 6
    for colour, label, _, _ in KEY:
        canvas.image[top:top + 10, left:left + 10] = COLOURS[colour]
        left = canvas.text(left + 16, top, label, "text", 2) + 20

    write_png(args.picture, canvas.image)
    print("key: " + ", ".join(f"{name} = {meaning}" for _, _, name, meaning in KEY)
          + f" on {' '.join(strap_layers)}")
    print(f"tiles {len(shapes['tile'])}, pins drawn {len(shapes['pin'])}, top cells {len(shapes['cell'])}, "
          f"clock nets {len(shapes['clock'])}, clock wire segments {len(shapes['segment'])}, "
          f"strap shapes {len(straps)}")
    print(f"picture {args.picture} {canvas.image.shape[1]}x{canvas.image.shape[0]}")


if __name__ == "__main__":
    main()
