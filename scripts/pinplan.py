#!/usr/bin/env python3
# Pin and bank plan generator

import argparse
import json
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

REPO = Path(__file__).resolve().parent.parent

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "2.5", 4: "3.3", 6: "2.5", 7: "3.3"}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVDS25": "2.5"}

CLOCKS = [
    ("ref_clk_25", "25", "reference"),
    ("a_clk_p", "85.714", "direction A word"),
    ("b_clk_p", "85.714", "direction B word"),
    ("usb_clk", "60", "USB bridge"),
]


def log(message):
    print(message, flush=True)


def load_pins(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        if key not in metadata:
            sys.exit(f"error: pin {name} has no pio_metadata entry")
        meta = metadata[key]
        pins[name] = {
            "pin": name,
            "bank": meta["bank"],
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
        }
    return pins


def load_ports(path):
    ports = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit():
            sys.exit(f"error: {path}:{number}: cannot parse '{line}'")
        ports.append({"name": fields[0], "direction": fields[1],
                      "width": int(fields[2]), "standard": fields[3]})
    return ports


def bits(port):
    if port["width"] == 1:
        return [port["name"]]
    return [f"{port['name']}[{index}]" for index in range(port["width"])]


def pair_mate(pins, pin):
    mate_pio = {"A": "B", "C": "D"}.get(pin["pio"])
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], mate_pio):
            return other
    return None


def by_function(pins, pattern, bank):
    found = [p for p in pins.values() if re.fullmatch(pattern, p["function"]) and p["bank"] == bank]
    if len(found) != 1:
        sys.exit(f"error: expected one pin matching {pattern} in bank {bank}, found {len(found)}")
    return found[0]


def edge_report(pins):
    bottom = sorted((p for p in pins.values() if p["bank"] in (4, 8)), key=lambda p: (p["bank"], p["col"], p["pio"]))
    config = [p for p in bottom if p["bank"] == 8]
    user = [p for p in bottom if p["bank"] == 4]
    channel = 32 + 13 + 2 + 4 + 6
    log("bottom edge (banks 4 and 8) from the database:")
    log(f"  bank 4 user I/O        : {len(user)}")
    log(f"  bank 8 configuration   : {len(config)} ({', '.join(p['function'] for p in config)})")
    log(f"  bottom edge total      : {len(bottom)}")
    log(f"  one SDRAM channel      : 32 dq + 13 addr + 2 ba + 4 dqm + 6 control/clock = {channel}")
    log(f"  short by               : {channel} - {len(bottom)} = {channel - len(bottom)} even with every configuration pin")
    log(f"  short by (bank 4 only) : {channel} - {len(user)} = {channel - len(user)}")
    return {"bank4": len(user), "bank8": len(config), "bottom": len(bottom), "channel": channel}


def lvds_data_pins(pins, bank, clock_pin, count):
    # Use pairs whose pins carry no clock, PLL or VREF function, nearest the clock row first.
    candidates = []
    for pin in pins.values():
        if pin["bank"] != bank or pin["pio"] not in ("A", "C") or pin is clock_pin:
            continue
        mate = pair_mate(pins, pin)
        if mate is None or pin["function"] or mate["function"]:
            continue
        candidates.append(pin)
    candidates.sort(key=lambda p: (abs(p["row"] - clock_pin["row"]), -p["row"], p["pio"]))
    if len(candidates) < count:
        sys.exit(f"error: bank {bank} has {len(candidates)} free pairs, {count} needed")
    chosen = candidates[:count]
    return sorted(chosen, key=lambda p: (-p["row"], p["pio"]))


def side_walk(pins, bank, order):
    members = [p for p in pins.values() if p["bank"] == bank]
    if order == "rows_down":
        return sorted(members, key=lambda p: (-p["row"], p["pio"]))
    if order == "cols_up":
        return sorted(members, key=lambda p: (p["col"], p["pio"]))
    if order == "cols_down":
        return sorted(members, key=lambda p: (-p["col"], p["pio"]))
    raise ValueError(order)


def sdram_bits(channel):
    prefix = f"sd{channel}_"
    order = []
    for lane in range(4):
        order += [f"{prefix}dq[{8 * lane + index}]" for index in range(8)]
        order.append(f"{prefix}dqm[{lane}]")
    order += [f"{prefix}clk", f"{prefix}cke", f"{prefix}cs_n", f"{prefix}ras_n",
              f"{prefix}cas_n", f"{prefix}we_n", f"{prefix}ba[0]", f"{prefix}ba[1]"]
    order += [f"{prefix}addr[{index}]" for index in range(13)]
    return order


def fill(assignment, walk, names, used):
    free = [p for p in walk if p["pin"] not in used]
    if len(free) < len(names):
        sys.exit(f"error: {len(names)} signals for {len(free)} free pins starting with {names[0]}")
    for name, pin in zip(names, free):
        assignment[name] = pin
        used.add(pin["pin"])


def plan(pins, ports):
    assignment = {}
    used = set()

    def fix(name, pin):
        if pin["pin"] in used:
            sys.exit(f"error: pin {pin['pin']} assigned twice")
        assignment[name] = pin
        used.add(pin["pin"])

    # Place clocks on their dedicated inputs
    fix("ref_clk_25", by_function(pins, r"ULC_GPLL\dT_IN", 0))
    a_clock = by_function(pins, r"LLC_GPLL0T_IN", 6)
    b_clock = by_function(pins, r"LRC_GPLL0T_IN", 3)
    fix("a_clk_p", a_clock)
    fix("b_clk_p", b_clock)
    fix("usb_clk", by_function(pins, r"PCLKT1_0", 1))

    # Place receive pairs beside their clocks
    for prefix, bank, clock in (("a", 6, a_clock), ("b", 3, b_clock)):
        for index, pin in enumerate(lvds_data_pins(pins, bank, clock, 16)):
            fix(f"{prefix}_data_p[{index}]", pin)

    # Fill SDRAM channel 0 from bank 7 round the corner into bank 0
    walk = side_walk(pins, 7, "rows_down") + side_walk(pins, 0, "cols_up")
    fill(assignment, walk, sdram_bits(0), used)

    # Fill SDRAM channel 1 and the USB bridge from bank 2 round the corner into bank 1
    usb = ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]
    usb += [f"usb_data[{index}]" for index in range(8)]
    walk = side_walk(pins, 2, "rows_down") + side_walk(pins, 1, "cols_down")
    fill(assignment, walk, sdram_bits(1) + usb, used)

    # Fill reset and status in bank 4
    walk = side_walk(pins, 4, "cols_up")
    fill(assignment, walk, ["rst_n"] + [f"status_led[{index}]" for index in range(4)], used)

    # Check the plan covers the port list and nothing else
    wanted = [bit for port in ports for bit in bits(port)]
    missing = [bit for bit in wanted if bit not in assignment]
    extra = [bit for bit in assignment if bit not in wanted]
    if missing or extra:
        sys.exit(f"error: port list and plan differ, missing {missing}, extra {extra}")
    return assignment


def bit_order(ports):
    return [(port, bit) for port in ports for bit in bits(port)]


def port_attributes(port):
    standard = port["standard"]
    attributes = [f"IO_TYPE={standard}"]
    if standard == "LVDS25":
        attributes.append("DIFFRESISTOR=100")
    elif port["name"] == "rst_n":
        attributes.append("PULLMODE=UP")
    elif port["direction"] != "in" and port["name"].startswith(("sd0_", "sd1_", "usb_")):
        attributes.append("SLEWRATE=FAST")
    return " ".join(attributes)


GROUPS = [
    ("Reference clock, reset and status", ("ref_clk_25", "rst_n", "status_led")),
    ("Direction A receive, bank 6", ("a_clk_p", "a_data_p")),
    ("Direction B receive, bank 3", ("b_clk_p", "b_data_p")),
    ("SDRAM channel 0, banks 7 and 0", ("sd0_",)),
    ("SDRAM channel 1, banks 2 and 1", ("sd1_",)),
    ("USB FIFO bridge, bank 1", ("usb_",)),
]


def group_of(name):
    for title, keys in GROUPS:
        for key in keys:
            if name == key or (key.endswith("_") and name.startswith(key)):
                return title
    sys.exit(f"error: port {name} belongs to no constraint group")


def write_lpf(path, ports, assignment):
    frequency = {name: mhz for name, mhz, _ in CLOCKS}
    lines = [
        f"# Generated by scripts/pinplan.py from the Trellis database for {DEVICE} {PACKAGE}.",
        "# Edit the script, not this file.",
    ]
    for title, _ in GROUPS:
        lines += ["", f"# {title}"]
        for port in ports:
            if group_of(port["name"]) != title:
                continue
            if port["name"] in frequency:
                lines.append(f'FREQUENCY PORT "{port["name"]}" {frequency[port["name"]]} MHZ;')
            for bit in bits(port):
                lines.append(f'LOCATE COMP "{bit}" SITE "{assignment[bit]["pin"]}";')
                lines.append(f'IOBUF PORT "{bit}" {port_attributes(port)};')
    Path(path).write_text("\n".join(lines) + "\n")


def function_text(pin):
    parts = []
    if pin["function"]:
        parts.append(pin["function"])
    if pin["dqs"]:
        parts.append(pin["dqs"])
    return ", ".join(parts) if parts else ""


def write_table(path, ports, assignment):
    header = ["Port", "Bit", "Pin", "Bank", "Standard", "VCCIO", "PIO", "Function"]
    rows = []
    for port, bit in bit_order(ports):
        pin = assignment[bit]
        index = bit[bit.index("[") + 1:-1] if "[" in bit else ""
        pio = f"R{pin['row']}C{pin['col']}{pin['pio']}"
        rows.append([port["name"], index, pin["pin"], str(pin["bank"]), port["standard"],
                     STANDARD_VCCIO[port["standard"]], pio, function_text(pin)])
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [
        f".. Generated by scripts/pinplan.py from the Trellis database for {DEVICE} {PACKAGE}.",
        "   Edit the script, not this file.",
        "",
        "Pin Table",
        "=========",
        "",
        "Every port bit of analyzer_top is listed with its package pin. PIO is the site as row, column and",
        "PIO letter. Function gives the pin's dedicated role and its DQS group from the database.",
        "",
        rule, line(header), rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    Path(path).write_text("\n".join(text))


def bank_summary(pins, assignment):
    log("bank use:")
    for bank in sorted({p["bank"] for p in pins.values()}):
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        taken = sum(1 for p in assignment.values() if p["bank"] == bank)
        vccio = BANK_VCCIO.get(bank, "configuration")
        log(f"  bank {bank}: {taken:2d} of {total:2d} pins, VCCIO {vccio}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--ports", default=str(REPO / "constraints" / "ports.txt"))
    parser.add_argument("--lpf", default=str(REPO / "constraints" / "analyzer_top.lpf"))
    parser.add_argument("--table", default=str(REPO / "doc" / "pin_table.rst"))
    args = parser.parse_args()

    log(f"reading {args.iodb}")
    pins = load_pins(args.iodb)
    log(f"{PACKAGE}: {len(pins)} user I/O")

    ports = load_ports(args.ports)
    log(f"{len(ports)} ports, {sum(p['width'] for p in ports)} bits")

    edge_report(pins)
    assignment = plan(pins, ports)
    bank_summary(pins, assignment)

    write_lpf(args.lpf, ports, assignment)
    log(f"wrote {args.lpf}")
    write_table(args.table, ports, assignment)
    log(f"wrote {args.table}")


if __name__ == "__main__":
    main()
