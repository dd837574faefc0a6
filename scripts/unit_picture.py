import argparse
import math
import re
import struct
import zlib
from array import array
from collections import deque

UNITS = ["loop", "lms", "host", "ring", "clock", "other"]
TITLES = {
    "loop": "decision loop",
    "lms": "LMS banks",
    "host": "host bus",
    "ring": "ring node",
    "clock": "scan and clock",
    "other": "other",
}
COLOURS = {
    "loop": (213, 94, 0),
    "lms": (0, 114, 178),
    "host": (0, 158, 115),
    "ring": (204, 121, 167),
    "clock": (20, 20, 20),
    "other": (200, 200, 200),
}
WHITE = (255, 255, 255)
MARK = (255, 221, 0)
OUTLINE = (90, 90, 90)

# registers by name, first match wins
REGISTER_UNITS = [
    (r"host_(out|q)\b", "host"),
    (r"ctl_q\b", "ring"),
    (r"u_(ring_node|ring_core|err_power|ring_reset)\.", "ring"),
    (r"u_datapath\.(g_bank_row|g_delta|lms_positive)", "lms"),
    (r"u_datapath\.", "loop"),
    (r"u_core_reset\.", "other"),
]

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
CLOCK_CELLS = re.compile(r"(clkbuf_|clkload|_icg_delay_|scan_(in|out)_buffer_)")
FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW"}
DATA_PINS = {"D", "ENA", "RESETN", "SETN"}
SCAN_CLOCK_PINS = {"CLK", "SI", "SE"}


class Cell:
    def __init__(self, name, master, kind, box):
        self.name = name
        self.master = master
        self.kind = kind
        self.box = box
        self.inputs = []
        self.outputs = []
        self.unit = None

    @property
    def area(self):
        x0, y0, x1, y1 = self.box
        return (x1 - x0) * (y1 - y0) / 1e6


def read_cells(path):
    cells = []
    ports = []
    die = None
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "pin":
                cell = cells[-1]
                if fields[2] == "OUTPUT":
                    cell.outputs.append(fields[3])
                else:
                    cell.inputs.append((fields[1], fields[3]))
            elif fields[0] == "cell":
                box = tuple(int(value) for value in fields[4:8])
                cells.append(Cell(fields[1].replace("\\", ""), fields[2], fields[3], box))
            elif fields[0] == "port":
                box = tuple(int(value) for value in fields[4:8])
                ports.append((fields[1], fields[2], fields[3], box))
            elif fields[0] == "die":
                die = tuple(int(value) for value in fields[1:5])
    return die, ports, cells


def register_unit(name):
    for pattern, unit in REGISTER_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def backward(drivers, sources):
    queue = deque(sources)
    while queue:
        nets, unit = queue.popleft()
        for net in nets:
            driver = drivers.get(net)
            if driver is None or driver.unit is not None or SEQUENTIAL.match(driver.master):
                continue
            driver.unit = unit
            queue.append(([net for _, net in driver.inputs], unit))


def classify(cells):
    drivers = {}
    loads = {}
    for cell in cells:
        for net in cell.outputs:
            drivers[net] = cell
        for _, net in cell.inputs:
            loads.setdefault(net, []).append(cell)

    # registers and clock cells by name
    sequential = []
    unnamed = []
    for cell in cells:
        if cell.kind in FILL_TYPES:
            cell.unit = "other"
        elif SEQUENTIAL.match(cell.master):
            sequential.append(cell)
            if cell.master.startswith("ICG"):
                cell.unit = "clock"
            else:
                cell.unit = register_unit(cell.name)
                if cell.unit is None:
                    unnamed.append(cell.name)
        elif CLOCK_CELLS.search(cell.name):
            cell.unit = "clock"

    # logic takes the unit of the first register it feeds
    sources = []
    for cell in sequential:
        # a clock gate's enable belongs to the bank it gates
        unit = register_unit(cell.name) if cell.master.startswith("ICG") else cell.unit
        if unit is not None:
            sources.append(([net for pin, net in cell.inputs if pin in DATA_PINS], unit))
    backward(drivers, sources)

    # what is left in front of clock, scan-in and scan-enable pins, and of the clock cells
    sources = [([net for pin, net in cell.inputs if pin in SCAN_CLOCK_PINS], "clock") for cell in sequential]
    for cell in cells:
        if cell.unit == "clock" and not SEQUENTIAL.match(cell.master):
            sources.append(([net for _, net in cell.inputs], "clock"))
    backward(drivers, sources)

    # output buffers and the like take the unit of their driver
    queue = deque(cell for cell in cells if cell.unit is not None and cell.kind not in FILL_TYPES)
    while queue:
        cell = queue.popleft()
        for net in cell.outputs:
            for load in loads.get(net, []):
                if load.unit is None:
                    load.unit = cell.unit
                    queue.append(load)

    return drivers, loads, unnamed


def port_units(ports, drivers, loads):
    units = {}
    for name, direction, net, _ in ports:
        unit = None
        if direction == "OUTPUT" and net in drivers:
            unit = drivers[net].unit
        else:
            for load in loads.get(net, []):
                if load.unit is not None:
                    unit = load.unit
                    break
        units[name] = unit or "other"
    return units


def report(cells, unnamed):
    logic = [cell for cell in cells if cell.kind not in FILL_TYPES]
    total_count = len(logic)
    total_area = sum(cell.area for cell in logic)
    print(f"{'unit':<16} {'cells':>7} {'share':>7} {'area_um2':>10} {'share':>7}")
    for unit in UNITS + [None]:
        members = [cell for cell in logic if cell.unit == unit]
        area = sum(cell.area for cell in members)
        title = TITLES[unit] if unit else "unassigned"
        print(f"{title:<16} {len(members):7d} {100 * len(members) / total_count:6.1f}% "
              f"{area:10.2f} {100 * area / total_area:6.1f}%")
    print(f"{'logic total':<16} {total_count:7d} {'':7} {total_area:10.2f}")
    fill = [cell for cell in cells if cell.kind in FILL_TYPES]
    print(f"{'fill, tap, tie':<16} {len(fill):7d} {'':7} {sum(cell.area for cell in fill):10.2f}")
    for name in unnamed:
        print(f"register without a unit: {name}")


def write_png(path, width, height, rows):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    palette = sorted({pixel for row in rows for pixel in row})
    index = {colour: number for number, colour in enumerate(palette)}
    raw = bytearray()
    for row in rows:
        raw.append(0)
        raw.extend(index[pixel] for pixel in row)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        png.write(chunk(b"IEND", b""))


def draw(path, width, die, ports, cells, pin_units, marked=()):
    margin = 8
    die_x0, die_y0, die_x1, die_y1 = die
    scale = (width - 2 * margin) / (die_x1 - die_x0)
    height = round((die_y1 - die_y0) * scale) + 2 * margin
    inner_width = width - 2 * margin
    inner_height = height - 2 * margin

    # area of every unit in every pixel
    cover = {unit: array("f", bytes(4 * inner_width * inner_height)) for unit in UNITS}
    for cell in cells:
        layer = cover[cell.unit or "other"]
        x0 = (cell.box[0] - die_x0) * scale
        x1 = (cell.box[2] - die_x0) * scale
        y0 = (die_y1 - cell.box[3]) * scale
        y1 = (die_y1 - cell.box[1]) * scale
        for row in range(int(y0), min(math.ceil(y1), inner_height)):
            height_share = min(y1, row + 1) - max(y0, row)
            for column in range(int(x0), min(math.ceil(x1), inner_width)):
                layer[row * inner_width + column] += height_share * (min(x1, column + 1) - max(x0, column))

    # A pixel takes the colour of the unit with most area in it once logic covers 30 percent of it,
    # and stays grey otherwise, so that fill between the cells does not break up every block.
    # Clock and scan cells are thin and scattered, so their area counts double.
    logic_units = UNITS[:-1]
    weight = {unit: 1.0 for unit in logic_units}
    weight["clock"] = 2.0
    rows = [[WHITE] * width for _ in range(height)]
    for row in range(inner_height):
        line = rows[row + margin]
        for column in range(inner_width):
            spot = row * inner_width + column
            shares = {unit: cover[unit][spot] * weight[unit] for unit in logic_units}
            best = max(shares, key=shares.get)
            line[column + margin] = COLOURS[best] if sum(shares.values()) > 0.3 else COLOURS["other"]

    # die outline
    for column in range(margin - 1, width - margin + 1):
        rows[margin - 1][column] = OUTLINE
        rows[height - margin][column] = OUTLINE
    for row in range(margin - 1, height - margin + 1):
        rows[row][margin - 1] = OUTLINE
        rows[row][width - margin] = OUTLINE

    # pins as ticks outside the outline
    for name, _, _, box in ports:
        colour = COLOURS[pin_units[name]]
        if pin_units[name] == "other":
            colour = OUTLINE
        x = margin + round(((box[0] + box[2]) / 2 - die_x0) * scale)
        y = margin + round((die_y1 - (box[1] + box[3]) / 2) * scale)
        x = min(max(x, margin), width - margin - 1)
        y = min(max(y, margin), height - margin - 1)
        if box[0] <= die_x0:
            spots = [(y, column) for column in range(1, margin - 2)]
        elif box[2] >= die_x1:
            spots = [(y, column) for column in range(width - margin + 2, width - 1)]
        elif box[1] <= die_y0:
            spots = [(row, x) for row in range(height - margin + 2, height - 1)]
        elif box[3] >= die_y1:
            spots = [(row, x) for row in range(1, margin - 2)]
        else:
            spots = []
        for row, column in spots:
            rows[row][column] = colour

    # marked cells in yellow with a black rim, at least five pixels across
    for cell in marked:
        x0 = margin + (cell.box[0] - die_x0) * scale
        x1 = margin + (cell.box[2] - die_x0) * scale
        y0 = margin + (die_y1 - cell.box[3]) * scale
        y1 = margin + (die_y1 - cell.box[1]) * scale
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        half_x, half_y = max((x1 - x0) / 2, 2.5), max((y1 - y0) / 2, 2.5)
        left, right = round(centre_x - half_x), round(centre_x + half_x)
        top, bottom = round(centre_y - half_y), round(centre_y + half_y)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                rim = row in (top, bottom - 1) or column in (left, right - 1)
                rows[row][column] = (0, 0, 0) if rim else MARK

    write_png(path, width, height, rows)
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=520)
    parser.add_argument("--mark", help="cells whose names match this expression, drawn on top in yellow")
    args = parser.parse_args()

    die, ports, cells = read_cells(args.cells)
    drivers, loads, unnamed = classify(cells)
    pin_units = port_units(ports, drivers, loads)
    report(cells, unnamed)
    marked = [cell for cell in cells if args.mark and re.search(args.mark, cell.name)]
    if args.mark:
        print(f"marked cells {len(marked)}")
        if not marked:
            raise SystemExit(f"no cell matches {args.mark}")
    width, height = draw(args.picture, args.width, die, ports, cells, pin_units, marked)
    print(f"picture {args.picture} {width}x{height}")


if __name__ == "__main__":
    main()
