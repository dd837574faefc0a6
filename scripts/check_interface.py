#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PAIRS = 4
TILE_COUNT = 12

# the RTL signal behind each register of the table, forced to a marker in the probe
REGISTER_SOURCES = {
    "ERR_POWER": "u_err_power.power, one 11-bit field a pair",
    "ERR_CONFIG": "u_ring_core.window",
    "CTL_SLOT": "ctl_q[7:0]",
    "ADAPT_HOLD": "u_ring_core.adapt_hold",
    "COEF": "u_datapath.acc_all, bank 4q+j, lag m",
}

# the address decode lives here, and the whole array would dump a quarter gigabyte
RING_MODULES = ["axc_ring_master", "axc_ring_node", "axc_ring_core"]

NOT_COMPARED = [
    "ADDR_ localparams outside " + ", ".join(RING_MODULES),
    "edge and layer columns of both port tables (pin placement)",
    "function column of both port tables, apart from the per-port bit slices of the array",
    "pair fields within a port (smp_data 12q, dec_level 4q, dec_soft 10q) and number formats",
    "port budgets, drive and load",
    "chain clocks, east-west pin alignment",
    "ring access sequence, requests that meet, timing of observable events",
    "register content beyond address, width, access, reset value and source "
    "(window length, E^2 scaling, COEF lag meaning)",
    "reply data of writes and read values under traffic",
    "which reset clears the registers (the probe releases rst_n and ring_rst_n together)",
]

DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}

failures = []


def passed(message):
    print(f"PASS interface: {message}")


def failed(message):
    failures.append(message)
    print(f"FAIL interface: {message}")


def note(message):
    print(f"NOTE interface: {message}")


# document

def find_section(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later].strip() and re.fullmatch(r"[-=]{3,}", lines[later + 1].strip()) \
                        and len(lines[later + 1].strip()) >= len(lines[later].strip()):
                    end = later
                    break
            return index + 2, end
    return None


def parse_table(lines, start, end, title):
    border = re.compile(r"=+( +=+)*")
    borders = [index for index in range(start, end) if border.fullmatch(lines[index].rstrip())]
    if len(borders) < 3:
        failed(f"{title}: no simple table found")
        return None

    top, head, bottom = borders[0], borders[1], borders[2]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    starts = [span[0] for span in spans]

    # A word belongs to the column it starts in, so that a row can still be compared when a
    # word runs into the margin. That is a failure of its own because docutils rejects the table.
    rows = []
    for index in range(head + 1, bottom):
        line = lines[index].rstrip()
        if not line.strip():
            continue
        for (_, stop), next_start in zip(spans, starts[1:]):
            if line[stop:next_start].strip():
                word = next(match.group() for match in re.finditer(r"\S+", line)
                            if match.end() > stop and match.start() < next_start)
                failed(f"{title}: line {index + 1}: {word} runs into the column margin at column {stop + 1}, "
                       f"so docutils rejects the table")
        cells = [""] * len(starts)
        for word in re.finditer(r"\S+", line):
            column = max(index for index, begin in enumerate(starts) if begin <= word.start()) \
                if word.start() >= starts[0] else 0
            cells[column] = (cells[column] + " " + word.group()).strip()
        if cells[0] == "" and rows:
            for column, text in enumerate(cells):
                if text:
                    rows[-1]["cells"][column] = (rows[-1]["cells"][column] + " " + text).strip()
        else:
            rows.append({"line": index + 1, "cells": cells})
    return rows


def parse_port_rows(rows, title):
    ports = {}
    item = re.compile(r"``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+):(\d+)\])?``")
    for row in rows:
        names, direction = row["cells"][0], row["cells"][1]
        parts = [part.strip() for part in names.split(",")]
        matches = [item.fullmatch(part) for part in parts]
        if not all(matches) or direction not in ("in", "out", "inout"):
            failed(f"{title}: line {row['line']}: row not understood (\"{names}\", \"{direction}\")")
            continue
        for match in matches:
            name = match.group(1)
            msb = int(match.group(2)) if match.group(2) else None
            lsb = int(match.group(3)) if match.group(3) else None
            if name in ports:
                failed(f"{title}: line {row['line']}: {name} is listed twice")
                continue
            ports[name] = {"dir": direction, "msb": msb, "lsb": lsb, "line": row["line"],
                           "function": row["cells"][-1]}
    return ports


def parse_number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def parse_register_rows(rows, title):
    registers = []
    for row in rows:
        address, name, access, reset, content = row["cells"][:5]
        entry = {"name": name, "access": access, "line": row["line"], "content": content}
        try:
            entry["reset"] = parse_number(reset)
        except ValueError:
            entry["reset"] = None

        single = re.fullmatch(r"(0x[0-9A-Fa-f]+)", address)
        span = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", address)
        formula = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ (\d+)q \+ (\d+)j \+ m", address)
        if single:
            entry["addresses"] = {parse_number(single.group(1)): 0}
        elif span:
            first, last = parse_number(span.group(1)), parse_number(span.group(2))
            entry["addresses"] = {first + offset: offset for offset in range(last - first + 1)}
        elif formula:
            base, q_step, j_step = (parse_number(group) for group in formula.groups())
            entry["addresses"] = {}
            for q in range(PAIRS):
                for j in range(PAIRS):
                    for m in range(j_step):
                        entry["addresses"][base + q_step * q + j_step * j + m] = (q, j, m)
        else:
            entry["addresses"] = None

        bits = re.match(r"bits (\d+):(\d+),", content)
        if bits:
            high, low = int(bits.group(1)), int(bits.group(2))
            entry["mask"] = ((1 << (high + 1)) - 1) & ~((1 << low) - 1)
        else:
            entry["mask"] = None

        if entry["addresses"] is None or entry["reset"] is None or access not in ("RO", "RW") \
                or not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            failed(f"{title}: line {row['line']}: row not understood "
                   f"(\"{address}\", \"{name}\", \"{access}\", \"{reset}\")")
            continue
        registers.append(entry)
    return registers


# rtl

def run(command, log, work):
    with open(work / log, "w") as stream:
        result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def rtl_ports(module):
    ports = {}
    for name, port in module["ports"].items():
        net = module["netnames"][name]
        width = len(port["bits"])
        offset = net.get("offset", 0)
        if net.get("upto", 0):
            msb, lsb = offset, offset + width - 1
        else:
            msb, lsb = offset + width - 1, offset
        scalar = width == 1 and offset == 0
        ports[name] = {"dir": {"input": "in", "output": "out", "inout": "inout"}[port["direction"]],
                       "msb": None if scalar else msb, "lsb": None if scalar else lsb,
                       "bits": port["bits"]}
    return ports


def find_module(design, name):
    for key, module in design["modules"].items():
        if key == name or key.startswith("$paramod\\" + name + "\\"):
            return module
    return None


def show_range(port):
    return "" if port["msb"] is None else f"[{port['msb']}:{port['lsb']}]"


def compare_ports(title, table, module_name, ports):
    count = 0
    for name, row in table.items():
        if name not in ports:
            failed(f"{title}: line {row['line']}: {name} is not a port of {module_name}")
            continue
        port = ports[name]
        if row["dir"] != port["dir"]:
            failed(f"{title}: line {row['line']}: {name} is an {DIRECTIONS[row['dir']]} in the table, "
                   f"an {DIRECTIONS[port['dir']]} in {module_name}")
            continue
        if (row["msb"], row["lsb"]) != (port["msb"], port["lsb"]):
            failed(f"{title}: line {row['line']}: {name} is {name}{show_range(row)} in the table, "
                   f"{name}{show_range(port)} in {module_name}")
            continue
        count += 1
    for name, port in ports.items():
        if name not in table:
            failed(f"{title}: {module_name} {DIRECTIONS[port['dir']]} {name}{show_range(port)} is not in the table")
    if count == len(table) == len(ports):
        passed(f"{title}: all {count} ports agree with {module_name} in name, direction and range")


def compare_slices(table, array, tiles):
    checked = []
    for name, row in table.items():
        function = row["function"]
        stride = None
        slice_text = re.fullmatch(r"port ``p`` at bits ``(\d+)p\+(\d+)`` to ``(\d+)p``", function)
        if slice_text:
            stride = int(slice_text.group(1))
            if int(slice_text.group(2)) != stride - 1 or int(slice_text.group(3)) != stride:
                failed(f"Array ports: line {row['line']}: slice \"{function}\" not understood")
                continue
        elif function == "one bit a port":
            stride = 1
        if stride is None or name not in array["ports"]:
            continue

        bits = array["ports"][name]["bits"]
        if len(bits) != stride * len(tiles):
            failed(f"Array ports: {name} holds {len(bits)} bits, not {len(tiles)} ports of {stride}")
            continue
        wrong = []
        for index, cell in sorted(tiles.items()):
            connected = cell["connections"].get(name)
            if connected != bits[stride * index:stride * (index + 1)]:
                wrong.append(index)
        if wrong:
            failed(f"Array ports: {name} port p is not at bits {stride}p+{stride - 1} to {stride}p "
                   f"of u_tile_p for p = {', '.join(map(str, wrong))}")
        else:
            checked.append(name)
    if checked:
        passed(f"Array ports: slices of {', '.join(checked)} match u_tile_0 to u_tile_{len(tiles) - 1}")


def address_localparams(ast):
    found = {}

    def walk(node, module):
        if isinstance(node, dict):
            if node.get("kind") == "InstanceBody":
                module = node.get("name", module)
            if node.get("kind") == "Parameter" and node.get("isLocal") and \
                    node.get("name", "").startswith("ADDR_"):
                value = re.fullmatch(r"\d*'[sS]?([hdbo])([0-9a-fA-F_]+)", node.get("value", ""))
                base = {"h": 16, "d": 10, "b": 2, "o": 8}
                number = int(value.group(2).replace("_", ""), base[value.group(1)]) if value else None
                found[(module, node["name"])] = number
            for child in node.values():
                walk(child, module)
        elif isinstance(node, list):
            for child in node:
                walk(child, module)

    walk(ast, None)
    return found


# register probe

PROBE = """\
`timescale 1ns/1ps
module interface_probe;
    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg  [16:0] ring_in = 17'd0;
    wire [16:0] ring_ret_out;
    reg  [4095:0] acc_marker;
    reg  [1:0]  status;
    reg  [15:0] value;
    integer     address;
    integer     slot;

    always #0.5 clk = ~clk;
    always #2.5 ring_clk = ~ring_clk;

    axc_tile dut (
        .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_en(1'b0),
        .smp_data(48'd0), .smp_valid(1'b0), .dec_level(), .dec_soft(), .dec_valid(),
        .host_in(144'd0), .host_out(), .ctl_in(96'd0), .ctl_out(),
        .ring_in(ring_in), .ring_out(), .ring_ret_in(17'd0), .ring_ret_out(ring_ret_out),
        .scan_in(9'd0), .scan_out()
    );

    task access(input write, input [7:0] target, input [15:0] data);
        integer waited;
        begin
            @(negedge ring_clk) ring_in = {1'b1, 1'b0, 4'd0, write, 2'b00, target};
            @(negedge ring_clk) ring_in = {1'b0, data};
            @(negedge ring_clk) ring_in = 17'd0;
            waited = 0;
            while (!ring_ret_out[16] && waited < 400) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            status = ring_ret_out[16] ? ring_ret_out[14:13] : 2'd3;
            @(negedge ring_clk) value = ring_ret_out[15:0];
        end
    endtask

    task sweep(input [8*8-1:0] phase);
        begin
            for (address = 0; address < 256; address = address + 1) begin
                access(1'b0, address, 16'd0);
                $display("probe %0s %02h %0d %04h", phase, address[7:0], status, value);
            end
        end
    endtask

    initial begin
        repeat (20) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (40) @(posedge ring_clk);
        sweep("reset");

        for (address = 0; address < 256; address = address + 1) begin
            access(1'b1, address, 16'hffff);
            $display("probe write %02h %0d %04h", address[7:0], status, value);
        end
        sweep("written");

        force dut.u_err_power.power = {44{1'b1}};
        force dut.ctl_q = {96{1'b1}};
        force dut.u_datapath.acc_all = {4096{1'b1}};
        sweep("ones");

        for (slot = 0; slot < 256; slot = slot + 1)
            acc_marker[16*slot +: 16] = 16'hc000 | slot;
        force dut.u_err_power.power = {11'h5a3, 11'h5a2, 11'h5a1, 11'h5a0};
        force dut.ctl_q = 96'h1b_1a_19_18_17_16_15_14_13_12_11_a5;
        force dut.u_datapath.acc_all = acc_marker;
        sweep("marker");
        $finish;
    end
endmodule

module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
"""

MARKER_POWER = 0x5A0
MARKER_SLOT = 0xA5


def expected_values(registers, pred_lags):
    expect = {phase: {} for phase in ("reset", "written", "ones", "marker")}
    owner = {}
    for register in registers:
        name, mask = register["name"], register["mask"]
        for address, index in register["addresses"].items():
            owner[address] = name
            if name == "COEF":
                q, j, m = index
                used = m < pred_lags
                full = 0xFFFF if used else 0
                reset = register["reset"] if used else 0
                expect["reset"][address] = reset
                expect["written"][address] = reset
                expect["ones"][address] = full & (mask if mask is not None else 0xFFFF)
                expect["marker"][address] = (0xC000 | ((4 * q + j) * pred_lags + m)) if used else 0
                continue
            if mask is None:
                mask = 0xFFFF
            written = (0xFFFF & mask) if register["access"] == "RW" else register["reset"]
            expect["reset"][address] = register["reset"]
            expect["written"][address] = written
            if name == "ERR_POWER":
                expect["ones"][address] = mask
                expect["marker"][address] = (MARKER_POWER | index) & mask
            elif name == "CTL_SLOT":
                expect["ones"][address] = mask
                expect["marker"][address] = MARKER_SLOT & mask
            else:
                expect["ones"][address] = written
                expect["marker"][address] = written
    for phase in expect:
        for address in range(256):
            expect[phase].setdefault(address, 0)
    return expect, owner


def compare_probe(log, registers, pred_lags):
    results = {}
    statuses = {}
    for line in log.splitlines():
        match = re.fullmatch(r"probe (\w+) ([0-9a-f]{2}) (\d) ([0-9a-fx]{4})", line.strip())
        if match:
            phase, address, status, value = match.groups()
            address = int(address, 16)
            statuses[(phase, address)] = int(status)
            results[(phase, address)] = int(value, 16) if "x" not in value else None

    if len(statuses) != 5 * 256:
        failed(f"register probe: {len(statuses)} of {5 * 256} ring accesses reported")
        return

    bad_status = sorted({(phase, address) for (phase, address), status in statuses.items() if status != 0})
    if bad_status:
        shown = ", ".join(f"{phase} 0x{address:02x} status {statuses[(phase, address)]}"
                          for phase, address in bad_status[:6])
        failed(f"register probe: {len(bad_status)} accesses not answered with status 0 ({shown})")
    else:
        passed("register probe: every read and write of addresses 0x00 to 0xff is answered with status 0")

    expect, owner = expected_values(registers, pred_lags)
    phase_words = {"reset": "after reset", "written": "after 0xffff was written everywhere",
                   "ones": "with its source forced to all ones", "marker": "with its source forced to a marker"}
    wrong = {}
    for phase in expect:
        for address in range(256):
            value = results[(phase, address)]
            if value != expect[phase][address]:
                name = owner.get(address, "unlisted")
                wrong.setdefault((name, phase), []).append((address, value, expect[phase][address]))

    for register in registers:
        name = register["name"]
        addresses = register["addresses"]
        problems = [(phase, wrong[(name, phase)]) for phase in expect if (name, phase) in wrong]
        span = f"0x{min(addresses):02x}" if len(addresses) == 1 else f"0x{min(addresses):02x} to 0x{max(addresses):02x}"
        if problems:
            for phase, items in problems:
                shown = ", ".join(f"0x{address:02x} reads {'x' if value is None else f'0x{value:04x}'} "
                                  f"for 0x{expected:04x}" for address, value, expected in items[:4])
                more = f" and {len(items) - 4} more" if len(items) > 4 else ""
                failed(f"register {name} at {span} (line {register['line']}) {phase_words[phase]}: {shown}{more}")
        else:
            passed(f"register {name} at {span}: {register['access']}, reset 0x{register['reset']:04x}, "
                   f"content as in the table")

    unlisted = [(phase, wrong[("unlisted", phase)]) for phase in expect if ("unlisted", phase) in wrong]
    if unlisted:
        for phase, items in unlisted:
            shown = ", ".join(f"0x{address:02x} reads {'x' if value is None else f'0x{value:04x}'}"
                              for address, value, _ in items[:4])
            more = f" and {len(items) - 4} more" if len(items) > 4 else ""
            failed(f"registers: address not in the table is not 0 {phase_words[phase]}: {shown}{more}")
    else:
        passed(f"registers: the {256 - len(owner)} addresses not in the table read 0 and ignore writes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    document = Path(args.doc)
    sources = sorted(Path(args.rtl).resolve().glob("*.v"))

    if not document.is_file():
        failed(f"no interface description at {document}")
    if not sources:
        failed(f"no RTL in {args.rtl}")
    if failures:
        return finish()

    lines = document.read_text().splitlines()
    if not lines or lines[0].strip() != "Viking-AXC interface description":
        failed(f"{document} does not begin with the title Viking-AXC interface description")

    tables = {}
    for title in ("Array ports", "Tile ports", "Tile registers"):
        section = find_section(lines, title)
        if section is None:
            failed(f"no section {title} in {document}")
            continue
        tables[title] = (section, parse_table(lines, *section, title))

    # ports from yosys
    yosys_log = "yosys_ports.log"
    status = run(["yosys", "-q", "-p",
                  "read_verilog -sv " + " ".join(map(str, sources)) +
                  "; hierarchy -top axc_array; proc; write_json rtl.json"], yosys_log, work)
    design = None
    if status != 0 or not (work / "rtl.json").is_file():
        failed(f"yosys could not read the RTL, see {work / yosys_log}")
    else:
        design = json.loads((work / "rtl.json").read_text())

    array = find_module(design, "axc_array") if design else None
    tile = find_module(design, "axc_tile") if design else None
    if design and (array is None or tile is None):
        failed("yosys gave no axc_array or no axc_tile")
        design = None

    if design:
        array_ports = rtl_ports(array)
        tile_ports = rtl_ports(tile)
        array["ports"] = array_ports
        if tables.get("Array ports", (None, None))[1] is not None:
            table = parse_port_rows(tables["Array ports"][1], "Array ports")
            compare_ports("Array ports", table, "axc_array", array_ports)
            tiles = {}
            for cell_name, cell in array["cells"].items():
                match = re.fullmatch(r"u_tile_(\d+)", cell_name)
                if match and cell["type"].endswith("axc_tile"):
                    tiles[int(match.group(1))] = cell
            if sorted(tiles) != list(range(TILE_COUNT)):
                failed(f"axc_array holds tiles {sorted(tiles)}, not u_tile_0 to u_tile_{TILE_COUNT - 1}")
            else:
                compare_slices(table, array, tiles)
        if tables.get("Tile ports", (None, None))[1] is not None:
            table = parse_port_rows(tables["Tile ports"][1], "Tile ports")
            compare_ports("Tile ports", table, "axc_tile", tile_ports)

    # register table
    registers = None
    if tables.get("Tile registers", (None, None))[1] is not None:
        registers = parse_register_rows(tables["Tile registers"][1], "Tile registers")
        (start, end) = tables["Tile registers"][0]
        text = " ".join(lines[start:end])
        address_bits = re.search(r"an (\d+)-bit address", text)
        data_bits = re.search(r"All are (\d+) bits wide", text)
        if not address_bits or not data_bits:
            failed("Tile registers: the address and register widths are not stated as expected")
        elif design:
            core = find_module(design, "axc_ring_core")
            node = find_module(design, "axc_ring_node")
            widths = {"axc_ring_node address": len(node["ports"]["address"]["bits"]),
                      "axc_ring_core address": len(core["ports"]["address"]["bits"])}
            data = {"axc_ring_core hold": len(core["ports"]["hold"]["bits"]),
                    "axc_ring_node write_data": len(node["ports"]["write_data"]["bits"])}
            for label, width in widths.items():
                if width != int(address_bits.group(1)):
                    failed(f"Tile registers: {address_bits.group(1)}-bit address, {label} is {width} bits")
            for label, width in data.items():
                if width != int(data_bits.group(1)):
                    failed(f"Tile registers: {data_bits.group(1)} bits wide, {label} is {width} bits")
            if all(width == int(address_bits.group(1)) for width in widths.values()) and \
                    all(width == int(data_bits.group(1)) for width in data.values()):
                passed(f"Tile registers: {address_bits.group(1)}-bit address and {data_bits.group(1)}-bit "
                       f"registers agree with axc_ring_node and axc_ring_core")

        names = [register["name"] for register in registers]
        seen = {}
        for register in registers:
            for address in register["addresses"]:
                if address in seen:
                    failed(f"Tile registers: line {register['line']}: address 0x{address:02x} "
                           f"is also given to {seen[address]}")
                seen[address] = register["name"]
            if not 0 <= min(register["addresses"]) <= max(register["addresses"]) <= 0xFF:
                failed(f"Tile registers: line {register['line']}: {register['name']} lies outside 0x00 to 0xff")
        for name in names:
            if name not in REGISTER_SOURCES:
                failed(f"Tile registers: {name} has no known source in the RTL, so it cannot be compared")
        for name in REGISTER_SOURCES:
            if name not in names:
                failed(f"Tile registers: {name} ({REGISTER_SOURCES[name]}) is not in the table")

    # address names from slang
    if registers is not None:
        ast_log = work / "slang_ast.json"
        with open(ast_log, "w") as stream:
            result = subprocess.run(["yosys", "-q", "-p",
                                     "read_slang --dump-ast " +
                                     " ".join(f"--top {module}" for module in RING_MODULES) + " " +
                                     " ".join(map(str, sources))],
                                    cwd=work, stdout=stream, stderr=subprocess.STDOUT)
        try:
            text = ast_log.read_text()
            ast = json.loads(text[text.index("{"):text.rindex("}") + 1])
        except ValueError:
            ast = None
        if result.returncode != 0 or ast is None:
            failed(f"read_slang could not dump the RTL, see {ast_log}")
        else:
            by_name = {register["name"]: register for register in registers}
            localparams = address_localparams(ast)
            if not localparams:
                failed("no ADDR_ localparam in the RTL to compare register names with")
            for (module, name), value in sorted(localparams.items()):
                register = by_name.get(name[len("ADDR_"):])
                if register is None:
                    failed(f"Tile registers: {module} has {name} = 0x{value:02x}, "
                           f"but no register {name[len('ADDR_'):]} is in the table")
                elif list(register["addresses"]) != [value]:
                    given = ", ".join(f"0x{address:02x}" for address in list(register["addresses"])[:2])
                    failed(f"register {register['name']} (line {register['line']}): {name} in {module} "
                           f"is 0x{value:02x}, the table gives {given}")
                else:
                    passed(f"register {register['name']}: address 0x{value:02x} agrees with {name} in {module}")
            named = {name[len("ADDR_"):] for _, name in localparams}
            unnamed = [name for name in by_name if name not in named]
            if unnamed:
                note(f"no ADDR_ localparam for {', '.join(unnamed)}; "
                     f"their names are matched only through the sources they are probed on")

    # register probe in icarus
    if registers is not None and design:
        pred_lags = int(tile["parameter_default_values"]["PRED_LAGS"], 2)
        (work / "interface_probe.v").write_text(PROBE)
        status = run(["iverilog", "-g2012", "-o", "interface_probe", "-s", "interface_probe",
                      "interface_probe.v"] + list(map(str, sources)), "iverilog.log", work)
        if status != 0:
            failed(f"iverilog could not build the register probe, see {work / 'iverilog.log'}")
        else:
            status = run(["vvp", "-n", "interface_probe"], "probe.log", work)
            if status != 0:
                failed(f"the register probe did not finish, see {work / 'probe.log'}")
            else:
                note("sources probed: " + "; ".join(f"{name} on {source}" for name, source in REGISTER_SOURCES.items()))
                compare_probe((work / "probe.log").read_text(), registers, pred_lags)

    for item in NOT_COMPARED:
        note(f"not compared: {item}")
    return finish()


def finish():
    if failures:
        print(f"INTERFACE FAIL ({len(failures)} {'failure' if len(failures) == 1 else 'failures'})")
        return 1
    print("INTERFACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
