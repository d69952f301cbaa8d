#!/usr/bin/env python3
"""Reset assertion paths into logic"""
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

CONSTANTS = {"0": 0, "1": 1}

# Combinational cells: each output with the inputs it depends on
COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "LUT2": {"Z": ("A", "B")},
    "INV": {"Z": ("A",)},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"),
              "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
}
FLOP = "TRELLIS_FF"
FLOP_DATA_PINS = ("DI", "M", "CE")
BLOCK_RAMS = ("DP16KD", "PDPW16KD")
BLOCK_RAM_PIN = re.compile(r"^(AD[AB]?\d+|DI[AB]?\d+|WE[AB]?|CE[AB]?|CS[AB]?\d|BE\d)$")
DISTRIBUTED_RAMS = ("TRELLIS_DPR16X4",)
DISTRIBUTED_WRITE_PIN = re.compile(r"^(DI|WAD|WRE)(\[\d+\])?$")

# Cells where a trace ends without a finding: I/O, clocking and hard blocks
STOPS = {"IDDR71B", "IDDRX1F", "IDDRX2F", "ODDR71B", "ODDRX1F", "ODDRX2F", "TRELLIS_IO", "BB", "IB", "OB",
         "OBZ", "$_TBUF_", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "IFS1P3DX", "OFS1P3DX",
         "GSR", "SGSR", "PUR", "USRMCLK", "OSCG", "DELAYF", "DELAYG", "VHI", "VLO"}


# Names that synthesis made up from the cells around a net
AUTONAME = re.compile(r"(^\$|_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|TRELLIS_DPR16X4)_)")


def fail(message):
    print(f"check_reset_paths: FAIL {message}", flush=True)


class Netlist:
    def __init__(self, data, top):
        self.modules = data["modules"]
        self.cells = {}
        self.drivers = {}
        self.users = defaultdict(list)
        self.names = {}
        self.next_net = 0
        if top not in self.modules:
            raise ValueError(f"top module {top} not in the netlist")
        top_module = self.modules[top]
        bitmap = {}
        for port in top_module["ports"].values():
            for bit in port["bits"]:
                self.global_net(bitmap, bit)
        self.flatten(top_module, "", bitmap)
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell["pins"].items():
                if net in CONSTANTS or not isinstance(net, int):
                    continue
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.users[net].append((name, pin))

    def global_net(self, bitmap, bit):
        if isinstance(bit, str):
            return bit
        if bit not in bitmap:
            bitmap[bit] = self.next_net
            self.next_net += 1
        return bitmap[bit]

    # Instantiate the module's cells under prefix, submodules inlined
    def flatten(self, module, prefix, bitmap):
        for net_name, info in module.get("netnames", {}).items():
            hidden = 0 if "hdlname" in info.get("attributes", {}) else 2 if info.get("hide_name", 0) \
                or AUTONAME.search(net_name) else 1
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                net = self.global_net(bitmap, bit)
                label = prefix + net_name + (f"[{index}]" if len(info["bits"]) > 1 else "")
                old = self.names.get(net)
                if old is None or hidden < old[0] or (old[0] == hidden and (len(label), label) < (len(old[1]), old[1])):
                    self.names[net] = (hidden, label)
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            child = self.modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox") and child.get("cells") is not None \
                    and "blackbox" not in child.get("attributes", {}):
                child_map = {}
                for port, bits in cell["connections"].items():
                    for child_bit, parent_bit in zip(child["ports"][port]["bits"], bits):
                        parent = self.global_net(bitmap, parent_bit)
                        if isinstance(child_bit, str):
                            continue
                        child_map[child_bit] = parent
                self.flatten(child, prefix + cell_name + ".", child_map)
                continue
            pins = {}
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port, "input")
                for index, bit in enumerate(bits):
                    label = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[label] = (direction, self.global_net(bitmap, bit))
            source = next((part for part in cell.get("attributes", {}).get("src", "").split("|")
                           if re.search(r"\.s?v:", part) and "/share/yosys/" not in part), "")
            self.cells[prefix + cell_name] = {"type": kind, "params": cell.get("parameters", {}), "pins": pins,
                                              "prefix": prefix, "src": source}

    def net_name(self, net):
        if net in CONSTANTS:
            return net
        return self.names.get(net, (3, f"net {net}"))[1]

    def has_rtl_name(self, net):
        return net in self.names and self.names[net][0] < 2

    def pin_net(self, cell, pin):
        entry = self.cells[cell]["pins"].get(pin)
        return entry[1] if entry else None

    def param(self, cell, key, default=""):
        return str(self.cells[cell]["params"].get(key, default)).strip()


# Value of a LUT output from its INIT, or None when the given inputs leave it open
def lut_value(init, inputs, values):
    width = len(inputs)
    bits = init.strip()
    if not re.fullmatch(r"[01]+", bits):
        return None
    table = int(bits, 2)
    seen = set()
    for index in range(1 << width):
        if any(values[position] is not None and ((index >> position) & 1) != values[position]
               for position in range(width)):
            continue
        seen.add((table >> index) & 1)
        if len(seen) > 1:
            return None
    return seen.pop() if len(seen) == 1 else None


def lut_depends(init, inputs, position):
    bits = init.strip()
    if not re.fullmatch(r"[01]+", bits):
        return True
    table = int(bits, 2)
    return any(((table >> index) & 1) != ((table >> (index ^ (1 << position))) & 1) for index in range(1 << len(inputs)))


class ResetTrace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.problems = []
        self.fanout = {}

    def flop_lsr_active(self, cell):
        return 0 if self.netlist.param(cell, "LSRMUX", "LSR") == "INV" else 1

    def flop_reset_value(self, cell):
        return 1 if self.netlist.param(cell, "REGSET", "RESET") == "SET" else 0

    def is_async(self, cell):
        return self.netlist.param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"

    # Reset synchronizers: two or more flops on one clock and one asynchronous clear, shifting in a constant
    def synchronizers(self):
        netlist = self.netlist
        found = []
        for cell, info in netlist.cells.items():
            if info["type"] != FLOP or not self.is_async(cell):
                continue
            data = netlist.pin_net(cell, "DI")
            lsr = netlist.pin_net(cell, "LSR")
            if data not in CONSTANTS or lsr is None or lsr in CONSTANTS:
                continue
            if CONSTANTS[data] == self.flop_reset_value(cell) or netlist.param(cell, "CEMUX", "1") not in ("1", ""):
                continue
            chain = [cell]
            while True:
                current = chain[-1]
                output = netlist.pin_net(current, "Q")
                users = netlist.users.get(output, [])
                stages = [user for user, pin in users if pin == "DI" and netlist.cells[user]["type"] == FLOP
                          and self.is_async(user) and netlist.pin_net(user, "LSR") == lsr
                          and netlist.pin_net(user, "CLK") == netlist.pin_net(cell, "CLK")
                          and self.flop_reset_value(user) == self.flop_reset_value(cell)]
                if len(stages) != 1 or len(users) != 1 or stages[0] in chain:
                    break
                chain.append(stages[0])
            if len(chain) >= 2:
                found.append(chain)
        return found

    # The synchronizer's reset pin and the nets behind it through buffers and inverters
    def input_seeds(self, cell):
        netlist = self.netlist
        net = netlist.pin_net(cell, "LSR")
        value = self.flop_lsr_active(cell)
        seeds = {}
        while net not in CONSTANTS and net not in seeds:
            seeds[net] = value
            driver = netlist.drivers.get(net)
            if driver is None or netlist.cells[driver[0]]["type"] not in ("LUT4", "LUT2", "INV"):
                break
            driver_cell = driver[0]
            kind = netlist.cells[driver_cell]["type"]
            inputs = COMBINATIONAL[kind]["Z"]
            init = netlist.param(driver_cell, "INIT") if kind != "INV" else "01"
            used = [position for position in range(len(inputs)) if kind == "INV"
                    or lut_depends(init, inputs, position)]
            if len(used) != 1:
                break
            given = [None] * len(inputs)
            given[used[0]] = 0
            inverted = lut_value(init, inputs, given) if kind != "INV" else 1
            net = netlist.pin_net(driver_cell, inputs[used[0]])
            value = value ^ inverted
        return seeds

    # Nets held at a fixed value while the seeds are held, and the flops cleared by them
    def forced(self, seeds):
        netlist = self.netlist
        values = dict(seeds)
        cleared = set()
        work = list(seeds)
        while work:
            net = work.pop()
            for cell, pin in netlist.users.get(net, []):
                info = netlist.cells[cell]
                kind = info["type"]
                outputs = []
                if kind == FLOP:
                    if pin == "LSR" and self.is_async(cell) and values[net] == self.flop_lsr_active(cell) \
                            and cell not in cleared:
                        cleared.add(cell)
                        outputs.append(("Q", self.flop_reset_value(cell)))
                elif kind in ("LUT4", "LUT2", "INV"):
                    inputs = COMBINATIONAL[kind]["Z"]
                    given = [self.value_of(values, netlist.pin_net(cell, name)) for name in inputs]
                    if kind == "INV":
                        result = None if given[0] is None else 1 - given[0]
                    else:
                        result = lut_value(netlist.param(cell, "INIT"), inputs, given)
                    outputs.append(("Z", result))
                elif kind in ("PFUMX", "L6MUX21"):
                    first, second, select = COMBINATIONAL[kind]["Z"]
                    chosen = self.value_of(values, netlist.pin_net(cell, select))
                    low = self.value_of(values, netlist.pin_net(cell, first if kind == "L6MUX21" else second))
                    high = self.value_of(values, netlist.pin_net(cell, second if kind == "L6MUX21" else first))
                    if chosen == 1:
                        result = high
                    elif chosen == 0:
                        result = low
                    else:
                        result = low if low is not None and low == high else None
                    outputs.append(("Z", result))
                for port, result in outputs:
                    target = netlist.pin_net(cell, port)
                    if result is None or target is None or target in CONSTANTS or target in values:
                        continue
                    values[target] = result
                    work.append(target)
        return values, cleared

    @staticmethod
    def value_of(values, net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        return values.get(net)

    # Combinational outputs of a cell that an input pin reaches
    def through(self, cell, pin):
        netlist = self.netlist
        info = netlist.cells[cell]
        kind = info["type"]
        if kind in COMBINATIONAL:
            result = []
            for output, inputs in COMBINATIONAL[kind].items():
                if pin not in inputs:
                    continue
                if kind in ("LUT4", "LUT2") and not lut_depends(netlist.param(cell, "INIT"), inputs, inputs.index(pin)):
                    continue
                result.append(output)
            return result, None
        if kind in DISTRIBUTED_RAMS:
            if pin.startswith("RAD"):
                return [name for name in info["pins"] if name.startswith("DO")], None
            if DISTRIBUTED_WRITE_PIN.match(pin):
                return [], "sink"
            return [], None
        if kind == FLOP:
            if pin in FLOP_DATA_PINS or (pin == "LSR" and not self.is_async(cell)):
                return [], "sink"
            if pin == "LSR":
                return [], "clear"
            return [], None
        if kind in BLOCK_RAMS:
            return [], "sink" if BLOCK_RAM_PIN.match(pin) else None
        if kind in STOPS:
            return [], None
        self.problems.append(f"cannot trace through cell {cell} of type {kind}")
        return [], None

    # Sink pins reached from the sources through combinational cells
    def reach(self, sources):
        netlist = self.netlist
        seen = set(sources)
        work = list(sources)
        sinks = set()
        while work:
            net = work.pop()
            for cell, pin in netlist.users.get(net, []):
                outputs, role = self.through(cell, pin)
                if role in ("sink", "clear"):
                    sinks.add((cell, pin, role))
                for output in outputs:
                    target = netlist.pin_net(cell, output)
                    if target is not None and target not in CONSTANTS and target not in seen:
                        seen.add(target)
                        work.append(target)
        return sinks

    # Source nets that reach one sink pin through combinational cells
    def back(self, cell, pin, wanted):
        netlist = self.netlist
        start = netlist.pin_net(cell, pin)
        seen = {start}
        work = [start]
        found = set()
        while work:
            net = work.pop()
            if net in wanted:
                found.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            driver_cell, driver_pin = driver
            kind = netlist.cells[driver_cell]["type"]
            inputs = []
            if kind in COMBINATIONAL:
                inputs = COMBINATIONAL[kind].get(driver_pin, ())
            elif kind in DISTRIBUTED_RAMS and driver_pin.startswith("DO"):
                inputs = [name for name in netlist.cells[driver_cell]["pins"] if name.startswith("RAD")]
            for name in inputs:
                source = netlist.pin_net(driver_cell, name)
                if source is not None and source not in CONSTANTS and source not in seen:
                    seen.add(source)
                    work.append(source)
        return found

    # Whether any asynchronous reset clears the register
    def cleared_by_any(self, cell):
        netlist = self.netlist
        if netlist.cells[cell]["type"] != FLOP or not self.is_async(cell):
            return False
        return netlist.pin_net(cell, "LSR") not in (None, "0", "1")

    # Clock net of the port a pin belongs to
    def pin_clock(self, cell, pin):
        netlist = self.netlist
        kind = netlist.cells[cell]["type"]
        if kind == FLOP:
            return netlist.pin_net(cell, "CLK")
        if kind in DISTRIBUTED_RAMS:
            return netlist.pin_net(cell, "WCK")
        if kind in BLOCK_RAMS:
            wide = any(netlist.param(cell, key, "0") in ("36", "00000000000000000000000000100100")
                       for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
            port_b = pin.endswith("B") or re.match(r"^(AD|DI|CS)B", pin) is not None
            if wide and pin.startswith("DI"):
                port_b = False
            return netlist.pin_net(cell, "CLKB" if port_b else "CLKA")
        return None

    # A plain flop whose data comes straight from the source and whose output feeds one flop of its clock
    def synchronizer_stage(self, cell, pin, source_net):
        netlist = self.netlist
        if netlist.cells[cell]["type"] != FLOP or pin not in ("DI", "M") or netlist.pin_net(cell, pin) != source_net:
            return False
        users = netlist.users.get(netlist.pin_net(cell, "Q"), [])
        if len(users) != 1:
            return False
        user, user_pin = users[0]
        return netlist.cells[user]["type"] == FLOP and user_pin in ("DI", "M") \
            and netlist.pin_net(user, "CLK") == netlist.pin_net(cell, "CLK")


# RTL name of a register, or its source line where synthesis kept no name
def register_name(netlist, cell):
    info = netlist.cells[cell]
    if info["type"] == FLOP:
        output = netlist.pin_net(cell, "Q")
        if netlist.has_rtl_name(output):
            return re.sub(r"\[\d+\]$", "", netlist.net_name(output))
        match = re.match(r"^(?:.*/)?([\w.]+?)(?:\.sv)?:(\d+)", info["src"])
        if match:
            return f"{info['prefix']}{match.group(1)}:{match.group(2)}"
        return cell
    return re.sub(r"\.\d+\.\d+$", "", cell)


# Allowed paths of the clock and reset plan
def read_allowed(path, title):
    rows = []
    current = None
    inside = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = re.match(r"^\.\. list-table:: (.+)$", line)
        if match:
            inside = match.group(1).strip() == title
            if inside:
                rows = []
            continue
        if not inside:
            continue
        if re.match(r"^\S", line):
            inside = False
            current = None
            continue
        if re.match(r"^   :\w", line) or not line.strip():
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            current = {"line": number, "cells": [match.group(1).strip()]}
            rows.append(current)
            continue
        match = re.match(r"^     - ?(.*)$", line)
        if match and current:
            current["cells"].append(match.group(1).strip())
            continue
        match = re.match(r"^       (\S.*)$", line)
        if match and current:
            current["cells"][-1] += " " + match.group(1).strip()
            continue
        raise ValueError(f"{path}:{number}: unparsed line in table '{title}': {line!r}")
    if not rows:
        raise ValueError(f"{path}: table '{title}' not found")
    header = [cell.lower() for cell in rows[0]["cells"]]
    expected = ["path", "reset", "through", "destination", "reason", "bound"]
    if header != expected:
        raise ValueError(f"{path}:{rows[0]['line']}: columns {header}, expected {expected}")
    allowed = []
    for row in rows[1:]:
        if len(row["cells"]) != len(expected):
            raise ValueError(f"{path}:{row['line']}: a row needs {len(expected)} columns")
        name, reset, through, destination, reason, bound = row["cells"]
        resets = re.findall(r"``([^`]+)``", reset)
        throughs = re.findall(r"``([^`]+)``", through) if through.lower() != "none" else [""]
        destinations = re.findall(r"``([^`]+)``", destination)
        if not resets or not throughs or not destinations:
            raise ValueError(f"{path}:{row['line']}: row '{name}' needs a reset, a through flop or none, "
                             "and a destination")
        if not reason or not bound:
            raise ValueError(f"{path}:{row['line']}: row '{name}' needs a reason and a bound")
        allowed.append({"name": name, "line": row["line"], "resets": resets, "throughs": throughs,
                        "destinations": destinations, "arcs": 0,
                        "unreset": "without a reset" in destination, "same_clock": "on its clock" in destination})
    return allowed


# Each line is a pattern of "reset R [through T] into D", a vertical bar, then the reason
def read_known_misses(path):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            label, bar, reason = line.partition("|")
            if not bar or not label.strip() or not reason.strip():
                raise ValueError(f"{path}:{number}: expected a label, a vertical bar and a reason")
            misses.append([label.strip(), reason.strip(), 0])
    return misses


def row_matches(row, reset, through, destination, group):
    if row["unreset"] and not group["unreset"]:
        return False
    if row["same_clock"] and not group["same_clock"]:
        return False
    return any(fnmatch.fnmatchcase(reset, pattern) for pattern in row["resets"]) \
        and any(fnmatch.fnmatchcase(through, pattern) for pattern in row["throughs"]) \
        and any(fnmatch.fnmatchcase(destination, pattern) for pattern in row["destinations"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of synth_ecp5 cells")
    parser.add_argument("--top", default="analyzer_top")
    parser.add_argument("--list", required=True, help="clock and reset plan holding the table of allowed paths")
    parser.add_argument("--table", default="Reset assertion paths into logic")
    parser.add_argument("--paths", help="write one line per reset, through flop and destination group")
    parser.add_argument("--known-misses", help="file of paths that fail for a listed reason")
    args = parser.parse_args()

    print(f"check_reset_paths: reading {args.netlist}", flush=True)
    try:
        allowed = read_allowed(args.list, args.table)
        known = read_known_misses(args.known_misses) if args.known_misses else []
        with open(args.netlist) as handle:
            data = json.load(handle)
        netlist = Netlist(data, args.top)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        fail(str(error))
        return 1
    counts = defaultdict(int)
    for info in netlist.cells.values():
        counts[info["type"]] += 1
    print(f"check_reset_paths: {len(netlist.cells)} cells, {counts[FLOP]} flops, {len(allowed)} allowed paths listed",
          flush=True)
    failures = misses = 0
    if not counts[FLOP] or not counts["LUT4"]:
        fail("the netlist holds no TRELLIS_FF or LUT4 cells, so it is not a synth_ecp5 netlist")
        return 1

    # Find the reset synchronizers
    trace = ResetTrace(netlist)
    chains = trace.synchronizers()
    if not chains:
        fail("no reset synchronizer found")
        return 1
    print(f"check_reset_paths: {len(chains)} reset synchronizers", flush=True)

    # Every flop of a reset_sync instance must belong to a synchronizer found above
    staged = {cell for chain in chains for cell in chain}
    for cell, info in netlist.cells.items():
        if info["type"] == FLOP and re.search(r"(^|/)reset_sync\.sv:", info["src"]) and cell not in staged:
            failures += 1
            fail(f"flop {cell} of a reset synchronizer does not form a synchronizer chain")

    # Trace each synchronizer's assertion
    findings = {}
    owner = {}
    for chain in chains:
        last = chain[-1]
        output = netlist.pin_net(last, "Q")
        reset_name = re.sub(r"(\.stage|\.rst_out_n)?_TRELLIS_FF.*$", "", last)
        _, cleared_all = trace.forced(trace.input_seeds(last))
        _, cleared_own = trace.forced({output: trace.flop_reset_value(last)})
        cleared_own.update(chain)
        for cell in cleared_own:
            if cell not in owner or len(cleared_own) < owner[cell][0]:
                owner[cell] = (len(cleared_own), re.sub(r"(\.stage|\.rst_out_n)?_TRELLIS_FF.*$", "", last))
        sources = {netlist.pin_net(cell, "Q"): cell for cell in cleared_own}
        sources.pop(None, None)
        reached = 0
        for cell, pin, role in sorted(trace.reach(set(sources))):
            if cell in cleared_all:
                continue
            for net in sorted(trace.back(cell, pin, sources)):
                if trace.synchronizer_stage(cell, pin, net):
                    continue
                source = sources[net]
                key = (source, cell)
                entry = findings.get(key)
                if entry is None or len(cleared_own) < entry["size"]:
                    findings[key] = {"size": len(cleared_own), "reset": reset_name,
                                     "through": "" if source == last else register_name(netlist, source),
                                     "destination": register_name(netlist, cell), "pins": {pin},
                                     "unreset": not trace.cleared_by_any(cell),
                                     "same_clock": trace.pin_clock(cell, pin) == netlist.pin_net(source, "CLK")}
                elif entry["size"] == len(cleared_own):
                    entry["pins"].add(pin)
                reached += 1
        print(f"check_reset_paths: {reset_name}: {len(chain)} stages, clears {len(cleared_own)} flops "
              f"({len(cleared_all)} with its input), {reached} arcs into other registers", flush=True)
    for message in sorted(set(trace.problems)):
        failures += 1
        fail(message)

    # Group the paths and match them to the allowed table
    groups = defaultdict(lambda: defaultdict(lambda: {"pins": set(), "unreset": True, "same_clock": True}))
    for finding in findings.values():
        group = groups[(finding["reset"], finding["through"])][finding["destination"]]
        group["pins"] |= finding["pins"]
        group["unreset"] &= finding["unreset"]
        group["same_clock"] &= finding["same_clock"]
        group["owners"] = group.get("owners", set())
    for (source, cell), finding in findings.items():
        group = groups[(finding["reset"], finding["through"])][finding["destination"]]
        if cell in owner:
            group["owners"].add(owner[cell][1])
        else:
            group["owners"].add("other asynchronous reset" if trace.cleared_by_any(cell) else "no reset")
    lines = []
    unlisted_count = 0
    dirty = set()
    for (reset, through), destinations in sorted(groups.items()):
        head = f"reset {reset}" + (f" through {through}" if through else "")
        unlisted = []
        excused = []
        for destination, group in sorted(destinations.items()):
            row = next((row for row in allowed if row_matches(row, reset, through, destination, group)), None)
            if row is not None:
                row["arcs"] += 1
                continue
            unlisted.append(destination)
            miss = next((miss for miss in known if fnmatch.fnmatchcase(f"{head} into {destination}", miss[0])), None)
            if miss:
                miss[2] += 1
                excused.append(destination)
        if not unlisted:
            continue
        unlisted_count += len(unlisted)
        dirty.add(reset)

        def describe(names):
            return f"{head} into " + ", ".join(
                f"{name} ({', '.join(sorted(destinations[name]['pins']))}; "
                f"{', '.join(sorted(destinations[name]['owners']))})" for name in names)

        lines.append(describe(unlisted))
        if excused:
            misses += 1
            print(f"check_reset_paths: MISS unlisted path: {describe(excused)}", flush=True)
        if len(excused) < len(unlisted):
            failures += 1
            fail(f"unlisted path: {describe([name for name in unlisted if name not in excused])}")
    for row in allowed:
        if row["arcs"]:
            print(f"check_reset_paths: allowed path '{row['name']}': {row['arcs']} registers", flush=True)
        else:
            failures += 1
            fail(f"allowed path '{row['name']}' (line {row['line']}) matches no path in the netlist")
    print(f"check_reset_paths: {len(findings)} arcs, {unlisted_count} destination registers unlisted", flush=True)
    if args.paths:
        with open(args.paths, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    # Accept only listed misses that still fail, and never a stale listing
    for label, reason, count in known:
        if count:
            print(f"check_reset_paths: known miss: {label}: {reason}", flush=True)
        else:
            failures += 1
            fail(f"listed miss '{label}' now passes, remove it from {args.known_misses}")
    clean = len({re.sub(r"(\.stage|\.rst_out_n)?_TRELLIS_FF.*$", "", chain[-1]) for chain in chains} - dirty)
    print(f"{clean} passed, {failures + misses} failed", flush=True)
    if failures:
        print(f"check_reset_paths: {failures} failures", flush=True)
        return 1
    if misses:
        print(f"check_reset_paths: {misses} path groups fail as listed misses", flush=True)
        return 0
    print("check_reset_paths: every reset reaches logic only through a flop it clears or a listed path", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
