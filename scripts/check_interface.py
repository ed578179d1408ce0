#!/usr/bin/env python3
# ============================================================================
# check_interface.py
# Interface document against netlists, LEF and registers
# ============================================================================

import argparse
import os
import re
import sys


def fail(message):
    print(f"INTERFACE CHECK FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------

def simple_tables(text):
    """Every reStructuredText simple table as (header, rows), each row a list
    of cell strings. A row whose first cell is empty continues the row above."""
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]

        def cells(line):
            found = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                found.append(line[start:stop].strip())
            return found

        header = cells(lines[index + 1])
        if lines[index + 2].strip() != lines[index].strip():
            fail(f"table at line {index + 1} has a header of more than one line")
        rows = []
        row = index + 3
        while row < len(lines) and lines[row].strip() != lines[index].strip():
            if lines[row].strip():
                values = cells(lines[row])
                if values[0] == "" and rows:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
                else:
                    rows.append(values)
            row += 1
        if row == len(lines):
            fail(f"table at line {index + 1} has no closing rule")
        tables.append((header, rows))
        index = row + 1
    return tables


def find_table(tables, header, what):
    found = [rows for table_header, rows in tables if table_header[:len(header)] == header]
    if len(found) != 1:
        fail(f"the document has {len(found)} tables of {what} (header {' '.join(header)}), not one")
    return found[0]


def document_ports(rows, what):
    ports = {}
    for row in rows:
        name, direction, bits = row[0], row[1], row[2]
        if not re.fullmatch(r"\w+", name) or direction not in ("in", "out") or not bits.isdigit():
            fail(f"unparsed row of {what}: {' | '.join(row)}")
        if name in ports:
            fail(f"{what} lists {name} twice")
        ports[name] = {"dir": direction, "bits": int(bits), "row": row}
    return ports


# ----------------------------------------------------------------------------
# Verilog ports
# ----------------------------------------------------------------------------

def verilog_ports(path, module):
    text = re.sub(r"//[^\n]*", "", read(path))
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {module}")
    ports = {}
    for found in re.finditer(r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\b)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?)\s*[;,)]",
                             match.group(1)):
        direction, high, low, names = found.groups()
        bits = abs(int(high) - int(low)) + 1 if high else 1
        for name in re.split(r"[\s,]+", names.strip()):
            if name in ("logic", "wire", "reg") or not name:
                continue
            ports[name] = {"dir": {"input": "in", "output": "out", "inout": "inout"}[direction], "bits": bits}
    if not ports:
        fail(f"no ports found for {module} in {path}")
    return ports


def compare_ports(document, source, what, source_name, misses):
    for name, port in document.items():
        if name not in source:
            misses.append(f"{what}: {name} is not a port of {source_name}")
            continue
        for key in ("dir", "bits"):
            if port[key] != source[name][key]:
                misses.append(f"{what}: {name} {key} {port[key]} in the document, {source[name][key]} in {source_name}")
    for name in source:
        if name not in document:
            misses.append(f"{what}: port {name} of {source_name} is not in the document")


# ----------------------------------------------------------------------------
# LEF pin edges
# ----------------------------------------------------------------------------

def lef_edges(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        port = re.sub(r"\[\d+\]$", "", pin.group(1))
        for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            for edge, touches in (("north", y2 >= height - 0.001), ("south", y1 <= 0.001),
                                  ("west", x1 <= 0.001), ("east", x2 >= width - 0.001)):
                if touches:
                    edges.setdefault(port, set()).add(edge)
    if not edges:
        fail(f"{path} has no pins")
    return edges


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------

def literal(text, widths):
    """Value and width of a Verilog literal, a known register or a
    concatenation of them. None where a part is not known."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        value, width = 0, 0
        for part in re.split(r",", text[1:-1]):
            found = literal(part, widths)
            if found is None:
                return None
            value, width = (value << found[1]) | found[0], width + found[1]
        return value, width
    match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", text)
    if match:
        base = {"h": 16, "b": 2, "d": 10}[match.group(2)]
        return int(match.group(3).replace("_", ""), base), int(match.group(1))
    if text in widths and widths[text][0] is not None:
        return widths[text]
    return None


def register_file(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    addresses = {name: int(value, 16) for name, value in
                 re.findall(r"localparam\s+logic\s+\[7:0\]\s+ADDR_(\w+)\s*=\s*8'h([0-9A-Fa-f]+)", text)}
    page = re.search(r"localparam\s+logic\s+\[3:0\]\s+PAGE_OFFSET\s*=\s*4'h([0-9A-Fa-f])", text)
    constants = {name: (int(value, 16), int(width)) for width, name, value in
                 re.findall(r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)", text)}
    constants = {name: (value, width + 1) for name, (value, width) in constants.items()}
    if not addresses or not page:
        fail(f"no address map found in {path}")

    # Reset values of the registers
    widths = dict(constants)
    for width, names in re.findall(r"logic\s+\[(\d+):0\]\s+([\w\s,]+);", text):
        for name in re.split(r"[\s,]+", names.strip()):
            widths.setdefault(name, (None, int(width) + 1))
    for block in re.findall(r"if\s*\(\s*!rst_qtr_n\s*\)\s*begin(.*?)end", text, re.S):
        for name, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", block):
            width = widths.get(name, (None, None))[1]
            value = value.strip()
            if value == "'0":
                widths[name] = (0, width)
            else:
                found = literal(value, widths)
                if found is not None:
                    widths[name] = (found[0], width)

    # Writable and clear-on-write addresses
    write_case = re.search(r"else\s+if\s*\(\s*write_access\s*\)\s*begin\s*case\s*\(\s*reg_addr\s*\)(.*?)endcase", text, re.S)
    if not write_case:
        fail(f"no write case found in {path}")
    writable = set(re.findall(r"ADDR_(\w+)\s*:\s*\w+\s*<=", write_case.group(1)))
    clearing = set(re.findall(r"write_access\s*&&\s*reg_addr\s*==\s*ADDR_(\w+)", text))

    # Read values
    read_case = re.search(r"case\s*\(\s*reg_addr\s*\)(.*?)endcase", text[text.index("read_value = 16'h0000;"):], re.S)
    if not read_case:
        fail(f"no read case found in {path}")
    readable = {name: value for name, value in re.findall(r"ADDR_(\w+)\s*:\s*read_value\s*=\s*([^;]+);", read_case.group(1))}
    page_read = re.search(r"read_value\s*=\s*(\w+)\[16\*reg_addr\[3:0\]\s*\+:\s*16\]", text)

    registers = {}
    for name, address in addresses.items():
        access = "W1C" if name in clearing else "RW" if name in writable else "RO"
        reset = literal(readable[name], widths) if name in readable else None
        registers[name] = {"addr": address, "access": access, "reset": None if reset is None else reset[0],
                           "read": name in readable}
    page_reset = widths.get(page_read.group(1), (None, None))[0] if page_read else None
    registers["OFFSET"] = {"addr": int(page.group(1), 16) << 4, "access": "RO", "reset": page_reset,
                           "read": page_read is not None}
    return registers


def compare_registers(rows, registers, misses, unchecked):
    seen = set()
    for row in rows:
        address, name, access, reset = row[0], row[1], row[2], row[3]
        if not re.fullmatch(r"0x[0-9A-Fa-f]{2}", address) or not re.fullmatch(r"0x[0-9A-Fa-f]{4}", reset):
            fail(f"unparsed register row: {' | '.join(row)}")
        key = "OFFSET" if name.startswith("OFFSET") else name
        if key not in registers:
            misses.append(f"register {name} at {address} is not in the register file")
            continue
        seen.add(key)
        register = registers[key]
        if int(address, 16) != register["addr"]:
            misses.append(f"register {name} at {address} in the document, 0x{register['addr']:02X} in the register file")
        if access != register["access"]:
            misses.append(f"register {name} is {access} in the document, {register['access']} in the register file")
        if not register["read"]:
            misses.append(f"register {name} has no read value in the register file")
        elif register["reset"] is None:
            unchecked.append(name)
        elif int(reset, 16) != register["reset"]:
            misses.append(f"register {name} resets to {reset} in the document, 0x{register['reset']:04X} in the register file")
    for name in registers:
        if name not in seen:
            misses.append(f"register {name} of the register file is not in the document")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-rtl", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--regs", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    tables = simple_tables(read(args.doc))
    top = document_ports(find_table(tables, ["Port", "Dir", "Bits", "Timing", "Edge"], "top-level ports"), "top-level ports")
    quad = document_ports(find_table(tables, ["Port", "Dir", "Bits", "Clock", "Content"], "partition ports"), "partition ports")
    register_rows = find_table(tables, ["Addr", "Name", "Access", "Reset"], "registers")

    misses = []
    for ports, path, module, what in ((top, args.top_rtl, "mtr_top", "top-level ports"),
                                      (top, args.top_netlist, "mtr_top", "top-level ports"),
                                      (quad, args.quad_rtl, "mtr_quad", "partition ports"),
                                      (quad, args.quad_netlist, "mtr_quad", "partition ports")):
        compare_ports(ports, verilog_ports(path, module), what, os.path.relpath(path), misses)

    edges = lef_edges(args.lef)
    for name, port in top.items():
        edge = port["row"][4]
        if name in edges and edges[name] != {edge}:
            misses.append(f"top-level ports: {name} on the {edge} edge in the document, {' and '.join(sorted(edges[name]))} in {os.path.relpath(args.lef)}")

    unchecked = []
    compare_registers(register_rows, register_file(args.regs), misses, unchecked)

    print(f"INTERFACE CHECK: {len(top)} top-level ports, {len(quad)} partition ports, {len(register_rows)} registers")
    if unchecked:
        print(f"INTERFACE CHECK: reset values not checked, driven from outside the register file: {', '.join(unchecked)}")
    for miss in misses:
        print(f"INTERFACE CHECK FAIL: {miss}")
    if misses:
        sys.exit(1)
    print("INTERFACE CHECK PASS")


if __name__ == "__main__":
    main()
