#!/usr/bin/env python3
"""Clock crossing check of a routed design"""
import argparse
import fnmatch
import json
import re
import sys
import threading
from collections import defaultdict

# Cell pins that carry a clock, and the clock that times every other pin
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "IOLOGIC": ("CLK", "ECLK"),
    "SIOLOGIC": ("CLK",),
}
BUFFER_INPUT = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET", "$PACKER_GND", "$PACKER_VCC"}


def fail(message):
    print(f"check_crossings: FAIL {message}", flush=True)


# Read the domain and crossing tables of the clock and reset plan
def read_list_tables(path, wanted):
    tables = {}
    title = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = re.match(r"^\.\. list-table:: (.+)$", line)
        if match:
            title = match.group(1).strip() if match.group(1).strip() in wanted else None
            if title:
                tables[title] = []
            continue
        if title is None:
            continue
        rows = tables[title]
        if re.match(r"^\S", line):
            title = None
            continue
        if re.match(r"^   :\w", line) or not line.strip():
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            rows.append({"line": number, "cells": [match.group(1).strip()]})
            continue
        match = re.match(r"^     - ?(.*)$", line)
        if match and rows:
            rows[-1]["cells"].append(match.group(1).strip())
            continue
        match = re.match(r"^       (\S.*)$", line)
        if match and rows:
            rows[-1]["cells"][-1] += " " + match.group(1).strip()
            continue
        raise ValueError(f"{path}:{number}: unparsed line in table '{title}': {line!r}")
    return tables


def literals(text):
    return re.findall(r"``([^`]+)``", text)


def parse_domains(rows, path):
    domains = []
    for row in rows[1:]:
        if len(row["cells"]) != 3:
            raise ValueError(f"{path}:{row['line']}: a domain row needs 3 columns")
        name, roots, _ = row["cells"]
        patterns = literals(roots)
        if not patterns:
            raise ValueError(f"{path}:{row['line']}: domain '{name}' names no root")
        for pattern in patterns:
            if "/" not in pattern:
                raise ValueError(f"{path}:{row['line']}: root '{pattern}' is not cell/pin")
            cell, pin = pattern.rsplit("/", 1)
            domains.append((name, cell, pin))
    return domains


CHECK_WORDS = {"two-flop", "direct", "memory", "reset", "primitive", "planned"}


def parse_crossings(rows, path, domain_names):
    crossings = []
    header = [cell.lower() for cell in rows[0]["cells"]]
    expected = ["crossing", "from", "to", "destination", "source", "synchronizer", "check"]
    if header != expected:
        raise ValueError(f"{path}:{rows[0]['line']}: crossing table columns {header}, expected {expected}")
    for row in rows[1:]:
        if len(row["cells"]) != len(expected):
            raise ValueError(f"{path}:{row['line']}: crossing row needs {len(expected)} columns")
        name, source_domains, destination_domains, destination, source, _, check = row["cells"]
        entry = {"name": name, "line": row["line"], "arcs": [], "checks": [], "bounds": {}}
        for field, text in (("from", source_domains), ("to", destination_domains)):
            names = [part.strip() for part in text.split(",")]
            for domain in names:
                if domain not in domain_names:
                    raise ValueError(f"{path}:{row['line']}: unknown domain '{domain}' in {field}")
            entry[field] = names
        entry["destination"] = literals(destination)
        entry["source"] = literals(source)
        if not entry["destination"]:
            raise ValueError(f"{path}:{row['line']}: crossing '{name}' names no destination")
        for part in [word.strip() for word in check.split(",")]:
            match = re.fullmatch(r"(delay|spread) (\d+(?:\.\d+)?) ns", part)
            if match:
                entry["bounds"][match.group(1)] = float(match.group(2))
            elif part in CHECK_WORDS:
                entry["checks"].append(part)
            else:
                raise ValueError(f"{path}:{row['line']}: unknown check '{part}'")
        crossings.append(entry)
    return crossings


# Read cell and interconnect delays from the SDF nextpnr wrote
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    interconnect = {}
    cell_arcs = defaultdict(dict)
    instance = None
    triple = r"\((-?\d+):(-?\d+):(-?\d+)\)"
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) " + triple + r" " + triple + r"\)", text)
                if not match:
                    raise ValueError(f"{path}: unparsed line {text!r}")
                sink = unescape(match.group(2))
                cell, pin = sink.rsplit("/", 1)
                interconnect[(cell, pin)] = (int(match.group(3)), int(match.group(5)))
            elif text.startswith("(INSTANCE"):
                match = re.match(r"\(INSTANCE ?(.*)\)$", text)
                instance = unescape(match.group(1))
            elif text.startswith("(IOPATH"):
                match = re.fullmatch(r"\(IOPATH (\S+) (\S+) " + triple + r" " + triple + r"\)", text)
                if not match:
                    raise ValueError(f"{path}: unparsed line {text!r}")
                cell_arcs[instance][(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(5)))
    return interconnect, cell_arcs


class Design:
    def __init__(self, extract, interconnect, cell_arcs, domains):
        self.cells = extract["cells"]
        self.nets = extract["nets"]
        self.interconnect = interconnect
        self.cell_arcs = cell_arcs
        self.domains = domains
        self.unclassified = []
        self.clock_domain_cache = {}
        self.net_domains_cache = {}
        self.clock_roots = set()

        # Resolve every clock pin first, so that a clock reaching a data pin is known
        for cell, info in self.cells.items():
            for pin in CLOCK_PINS.get(info["type"], ()):
                if pin in info["ports"]:
                    self.clock_domain(info["ports"][pin][1])

    def domain_of_root(self, cell, pin):
        for name, cell_pattern, pin_pattern in self.domains:
            if fnmatch.fnmatchcase(cell, cell_pattern) and fnmatch.fnmatchcase(pin, pin_pattern):
                return name
        return None

    # Follow a clock net back through global buffers to its root
    def clock_domain(self, net_name):
        if net_name in self.clock_domain_cache:
            return self.clock_domain_cache[net_name]
        seen = set()
        current = net_name
        domain = None
        while current not in seen:
            seen.add(current)
            driver = self.nets[current]["driver"]
            if driver is None:
                break
            cell, pin = driver
            kind = self.cells[cell]["type"]
            if kind in BUFFER_INPUT:
                current = self.cells[cell]["ports"][BUFFER_INPUT[kind]][1]
                continue
            domain = self.domain_of_root(cell, pin)
            self.clock_roots.add((cell, pin))
            if domain is None:
                self.unclassified.append(f"clock net {net_name} has root {cell}/{pin}, which no domain names")
            break
        self.clock_domain_cache[net_name] = domain
        return domain

    def clock_of_pin(self, cell, pin):
        info = self.cells[cell]
        kind = info["type"]
        ports = info["ports"]
        if kind == "DP16KD":
            # In 36-bit mode port A writes and port B reads all 36 bits
            wide = any(int(info["params"].get(width, "0"), 2) == 36 for width in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
            port_b = re.match(r"^(ADB|DIB|DOB|CEB|OCEB|WEB|RSTB|CSB)", pin) is not None
            if wide and pin.startswith("DO"):
                port_b = True
            elif wide and pin.startswith("DI"):
                port_b = False
            side = "CLKB" if port_b else "CLKA"
            return self.clock_domain(ports[side][1]) if side in ports else None
        if kind == "TRELLIS_COMB":
            return self.clock_domain(ports["WCK"][1]) if "WCK" in ports else None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.clock_domain(ports["CLK"][1]) if "CLK" in ports else None
        if kind == "TRELLIS_FF":
            return self.clock_domain(ports["CLK"][1])
        return None

    def is_sequential_output(self, cell, pin):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return pin == "Q"
        if kind == "DP16KD":
            return pin.startswith("DO")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return True
        return False

    def is_memory_read(self, cell, pin):
        info = self.cells[cell]
        return info["type"] == "TRELLIS_COMB" and info["params"].get("MODE") == "DPRAM" and pin in ("F", "OFX")

    def comb_inputs(self, cell, pin):
        info = self.cells[cell]
        inputs = []
        for port, (direction, net) in info["ports"].items():
            if direction != "in" or port in ("WCK", "WRE") or port.startswith(("WAD", "WD")):
                continue
            inputs.append((port, net))
        return inputs

    # Source domains that reach a net, for pruning
    def net_domains(self, net_name, stack=None):
        if net_name in self.net_domains_cache:
            return self.net_domains_cache[net_name]
        if net_name in CONSTANT_NETS:
            return frozenset()
        stack = stack if stack is not None else set()
        if net_name in stack:
            return frozenset()
        stack.add(net_name)
        result = set()
        driver = self.nets[net_name]["driver"]
        if driver is not None:
            cell, pin = driver
            kind = self.cells[cell]["type"]
            if self.is_sequential_output(cell, pin):
                domain = self.clock_of_pin(cell, pin)
                result.add(domain if domain else "?")
            else:
                root = self.domain_of_root(cell, pin)
                if root is not None:
                    result.add(root)
                elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                    if self.is_memory_read(cell, pin):
                        domain = self.clock_of_pin(cell, "WCK")
                        result.add(domain if domain else "?")
                    for _, net in self.comb_inputs(cell, pin):
                        result |= self.net_domains(net, stack)
                elif kind == "TRELLIS_IO":
                    pass
                elif kind in BUFFER_INPUT or pin.startswith("CLK") or pin in ("ECLKO", "CDIVX"):
                    result.add("?")
                    self.unclassified.append(f"clock net {net_name} from {cell}/{pin} reaches a data pin")
                else:
                    result.add("?")
                    self.unclassified.append(f"net {net_name} driven by {kind} {cell}/{pin}, which no domain names")
        stack.discard(net_name)
        frozen = frozenset(result)
        self.net_domains_cache[net_name] = frozen
        return frozen

    # Delay from the domain's root to a clock pin, through the global buffers
    def clock_insertion(self, cell, pin):
        low = high = 0
        while True:
            if (cell, pin) in self.interconnect:
                route_min, route_max = self.interconnect[(cell, pin)]
                low, high = low + route_min, high + route_max
            net = self.cells[cell]["ports"][pin][1]
            driver = self.nets[net]["driver"]
            if driver is None or self.cells[driver[0]]["type"] not in BUFFER_INPUT:
                return low, high
            cell = driver[0]
            pin = BUFFER_INPUT[self.cells[cell]["type"]]
            for (start, end), (delay_min, delay_max) in self.cell_arcs.get(cell, {}).items():
                if start == pin:
                    low, high = low + delay_min, high + delay_max

    def clock_pin_name(self, cell, pin):
        info = self.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "DP16KD":
            return "CLKB" if self.clock_of_pin(cell, pin) == self.clock_domain(info["ports"]["CLKB"][1]) else "CLKA"
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK"
        if kind == "TRELLIS_COMB":
            return "WCK"
        return None

    def arc_delay(self, cell, pin):
        if (cell, pin) not in self.interconnect:
            raise KeyError(f"no routed delay for {cell}/{pin} in the SDF")
        return self.interconnect[(cell, pin)]

    # Every source of another domain behind one sink pin, with min and max arrival
    def foreign_sources(self, sink_cell, sink_pin, net_name, own_domain):
        found = {}
        best = {}

        def walk(net, through_min, through_max, levels, stack):
            if net in CONSTANT_NETS or net in stack:
                return
            # Skip a net already reached by a path that covers this one
            if net in best:
                low, high, depth = best[net]
                if low <= through_min and high >= through_max and depth >= levels:
                    return
                best[net] = (min(low, through_min), max(high, through_max), max(depth, levels))
            else:
                best[net] = (through_min, through_max, levels)
            domains = self.net_domains(net)
            if not domains - {own_domain}:
                return
            driver = self.nets[net]["driver"]
            if driver is None:
                return
            cell, pin = driver
            kind = self.cells[cell]["type"]
            if (cell, pin) in self.clock_roots:
                self.unclassified.append(f"clock from {cell}/{pin} reaches a data pin of {sink_cell}/{sink_pin}")
                return
            if self.is_sequential_output(cell, pin) or self.domain_of_root(cell, pin) is not None:
                domain = self.clock_of_pin(cell, pin) if self.is_sequential_output(cell, pin) else self.domain_of_root(cell, pin)
                if domain == own_domain:
                    return
                clock_min, clock_max = (0, 0)
                for (start, end), delay in self.cell_arcs.get(cell, {}).items():
                    if end == pin and start.startswith("CLK"):
                        clock_min, clock_max = delay
                key = (cell, pin, domain or "?")
                low, high = through_min + clock_min, through_max + clock_max
                if key in found:
                    old = found[key]
                    found[key] = (min(old[0], low), max(old[1], high), max(old[2], levels))
                else:
                    found[key] = (low, high, levels)
                return
            if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                if self.is_memory_read(cell, pin):
                    domain = self.clock_of_pin(cell, "WCK")
                    if domain != own_domain:
                        key = (cell, "memory", domain or "?")
                        found.setdefault(key, (through_min, through_max, levels))
                stack.add(net)
                arcs = self.cell_arcs.get(cell, {})
                for port, input_net in self.comb_inputs(cell, pin):
                    delay_min, delay_max = arcs.get((port, pin), (0, 0))
                    route_min, route_max = self.arc_delay(cell, port)
                    walk(input_net, through_min + delay_min + route_min, through_max + delay_max + route_max,
                         levels + 1, stack)
                stack.discard(net)

        route_min, route_max = self.arc_delay(sink_cell, sink_pin)
        walk(net_name, route_min, route_max, 0, set())
        return found


def sink_pins(design):
    for cell, info in design.cells.items():
        kind = info["type"]
        if kind not in CLOCK_PINS and kind not in ("CLKDIVF", "ECLKSYNCB", "EHXPLLL", "DCCA"):
            continue
        for pin, (direction, net) in info["ports"].items():
            if direction != "in" or net in CONSTANT_NETS:
                continue
            if pin in CLOCK_PINS.get(kind, ()) or pin in ("CLKI", "CLKFB", "ECLKI", "SCLK"):
                continue
            if kind in ("IOLOGIC", "SIOLOGIC") and pin in ("D", "PADDI"):
                continue
            if kind == "TRELLIS_COMB" and not (pin == "WRE" or pin.startswith(("WAD", "WD"))):
                continue
            yield cell, pin, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extract", required=True, help="connectivity written by crossings_extract.py")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr from the same routed design")
    parser.add_argument("--list", required=True, help="clock and reset plan holding the crossing table")
    parser.add_argument("--run", default="unnamed run", help="name of the routed run, for the report")
    parser.add_argument("--report", help="write the figures as JSON")
    parser.add_argument("--arcs", help="write every traced crossing arc as JSON")
    args = parser.parse_args()

    print(f"check_crossings: routed run {args.run}", flush=True)
    try:
        tables = read_list_tables(args.list, {"Clock domains in the netlist", "Clock crossings in the netlist"})
        if "Clock domains in the netlist" not in tables or "Clock crossings in the netlist" not in tables:
            raise ValueError(f"{args.list}: the domain or crossing table is missing")
        domains = parse_domains(tables["Clock domains in the netlist"], args.list)
        domain_names = {name for name, _, _ in domains}
        crossings = parse_crossings(tables["Clock crossings in the netlist"], args.list, domain_names)
        print(f"check_crossings: {len(domain_names)} domains and {len(crossings)} crossings listed", flush=True)
        with open(args.extract) as handle:
            extract = json.load(handle)
        print(f"check_crossings: {len(extract['cells'])} cells, {len(extract['nets'])} nets", flush=True)
        interconnect, cell_arcs = read_sdf(args.sdf)
        print(f"check_crossings: {len(interconnect)} routed arcs in the SDF", flush=True)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        fail(str(error))
        return 1

    failures = 0
    if extract.get("unrouted"):
        failures += 1
        fail(f"{len(extract['unrouted'])} nets are not routed, for example {extract['unrouted'][0]}")

    # Trace every sink pin back to sources of other domains
    arcs = []
    try:
        design = Design(extract, interconnect, cell_arcs, domains)
        for cell, pin, net in sink_pins(design):
            kind = design.cells[cell]["type"]
            own = design.clock_of_pin(cell, pin) if kind in CLOCK_PINS else design.domain_of_root(cell, pin)
            if own is None:
                if design.net_domains(net):
                    design.unclassified.append(f"sink {kind} {cell}/{pin} has no domain")
                continue
            sink_clock = design.clock_pin_name(cell, pin) if kind in CLOCK_PINS else None
            sink_insertion = design.clock_insertion(cell, sink_clock) if sink_clock else (0, 0)
            for (source, source_pin, domain), (low, high, levels) in design.foreign_sources(cell, pin, net, own).items():
                source_clock = None
                if source_pin != "memory" and design.is_sequential_output(source, source_pin):
                    source_clock = design.clock_pin_name(source, source_pin)
                source_insertion = design.clock_insertion(source, source_clock) if source_clock else (0, 0)
                arcs.append({"source": source, "source_pin": source_pin, "from": domain, "sink": cell, "sink_pin": pin,
                             "to": own, "min": low / 1000.0, "max": high / 1000.0, "levels": levels,
                             "early": (source_insertion[0] + low - sink_insertion[1]) / 1000.0,
                             "late": (source_insertion[1] + high - sink_insertion[0]) / 1000.0,
                             "corner_early": (source_insertion[0] + low - sink_insertion[0]) / 1000.0,
                             "corner_late": (source_insertion[1] + high - sink_insertion[1]) / 1000.0})
    except KeyError as error:
        fail(str(error))
        return 1

    # Dual-clock block RAMs are crossings of their own
    for cell, info in design.cells.items():
        if info["type"] == "DP16KD" and "CLKA" in info["ports"] and "CLKB" in info["ports"]:
            write_domain = design.clock_domain(info["ports"]["CLKA"][1])
            read_domain = design.clock_domain(info["ports"]["CLKB"][1])
            if write_domain != read_domain:
                arcs.append({"source": cell, "source_pin": "memory", "from": write_domain, "sink": cell,
                             "sink_pin": "memory", "to": read_domain, "min": 0.0, "max": 0.0, "levels": 0,
                         "early": 0.0, "late": 0.0, "corner_early": 0.0, "corner_late": 0.0})

    if args.arcs:
        with open(args.arcs, "w") as handle:
            json.dump(arcs, handle, indent=0)

    for message in sorted(set(design.unclassified)):
        failures += 1
        fail(f"cannot classify: {message}")
    print(f"check_crossings: {len(arcs)} crossing arcs traced", flush=True)

    # Match every arc to one listed crossing
    unlisted = defaultdict(list)
    for arc in arcs:
        for crossing in crossings:
            if arc["from"] not in crossing["from"] or arc["to"] not in crossing["to"]:
                continue
            if not any(fnmatch.fnmatchcase(arc["sink"], pattern) for pattern in crossing["destination"]):
                continue
            if crossing["source"] and not any(fnmatch.fnmatchcase(arc["source"], pattern) for pattern in crossing["source"]):
                continue
            crossing["arcs"].append(arc)
            break
        else:
            prefix = arc["sink"].split("_TRELLIS")[0].split("$")[0]
            unlisted[(arc["from"], arc["to"], prefix)].append(arc)
    for (source_domain, sink_domain, prefix), group in sorted(unlisted.items()):
        failures += 1
        example = group[0]
        fail(f"unlisted crossing {source_domain} -> {sink_domain}: {len(group)} arcs into {prefix}, "
             f"for example {example['source']}/{example['source_pin']} -> {example['sink']}/{example['sink_pin']}")

    # Check each listed crossing against its bounds
    results = []
    for crossing in crossings:
        group = crossing["arcs"]
        planned = "planned" in crossing["checks"]
        result = {"name": crossing["name"], "arcs": len(group), "planned": planned}
        if planned:
            if group:
                failures += 1
                fail(f"{crossing['name']}: listed as planned but found in the netlist")
            print(f"check_crossings: {crossing['name']}: planned, not in this netlist", flush=True)
            results.append(result)
            continue
        if not group:
            failures += 1
            fail(f"{crossing['name']} (line {crossing['line']}): listed but no arc found in the netlist")
            results.append(result)
            continue
        worst = max(arc["max"] for arc in group)
        spread = max(arc["late"] for arc in group) - min(arc["early"] for arc in group)
        max_corner = max(arc["corner_late"] for arc in group) - min(arc["corner_late"] for arc in group)
        min_corner = max(arc["corner_early"] for arc in group) - min(arc["corner_early"] for arc in group)
        result.update({"max_ns": round(worst, 3), "spread_ns": round(spread, 3),
                       "spread_slow_corner_ns": round(max_corner, 3), "spread_fast_corner_ns": round(min_corner, 3),
                       "levels": max(arc["levels"] for arc in group)})
        notes = []
        if "delay" in crossing["bounds"]:
            bound = crossing["bounds"]["delay"]
            notes.append(f"delay {worst:.2f} of {bound:.1f} ns")
            if worst > bound:
                failures += 1
                fail(f"{crossing['name']}: delay {worst:.3f} ns over its bound {bound:.1f} ns")
        if "spread" in crossing["bounds"]:
            bound = crossing["bounds"]["spread"]
            notes.append(f"spread {spread:.2f} of {bound:.1f} ns")
            if spread > bound:
                failures += 1
                fail(f"{crossing['name']}: spread {spread:.3f} ns over its bound {bound:.1f} ns")
        if "direct" in crossing["checks"]:
            deepest = max(arc["levels"] for arc in group)
            notes.append(f"logic levels {deepest}")
            if deepest > 0:
                failures += 1
                fail(f"{crossing['name']}: {deepest} logic levels between the source register and the synchronizer")
        if "reset" in crossing["checks"]:
            wrong = reset_failures(design, group)
            if wrong:
                failures += 1
                fail(f"{crossing['name']}: {len(wrong)} arcs do not end on an asynchronous reset, for example {wrong[0]}")
        if "two-flop" in crossing["checks"]:
            single = two_flop_failures(design, group)
            if single:
                failures += 1
                fail(f"{crossing['name']}: {len(single)} first-stage flops without a second stage, for example {single[0]}")
        print(f"check_crossings: {crossing['name']}: {len(group)} arcs, max {worst:.2f} ns, spread {spread:.2f} ns"
              + (f" ({', '.join(notes)})" if notes else ""), flush=True)
        results.append(result)

    if args.report:
        with open(args.report, "w") as handle:
            json.dump({"run": args.run, "failures": failures, "crossings": results,
                       "unlisted": sum(len(group) for group in unlisted.values())}, handle, indent=1)

    if failures:
        print(f"check_crossings: {failures} failures on {args.run}", flush=True)
        return 1
    print(f"check_crossings: every crossing of {args.run} is listed and within its bound", flush=True)
    return 0


# A reset crossing ends on the asynchronous reset of a flop or I/O register
def reset_failures(design, group):
    wrong = []
    for arc in group:
        info = design.cells[arc["sink"]]
        if arc["sink_pin"] != "LSR":
            wrong.append(f"{arc['sink']}/{arc['sink_pin']}")
        elif info["type"] == "TRELLIS_FF" and info["params"].get("SRMODE") != "ASYNC":
            wrong.append(f"{arc['sink']}/{arc['sink_pin']}")
    return wrong


# A two-flop synchronizer's first stage feeds one flop of its own domain and nothing else
def two_flop_failures(design, group):
    failures = []
    for sink in sorted({arc["sink"] for arc in group}):
        info = design.cells[sink]
        if info["type"] != "TRELLIS_FF" or "Q" not in info["ports"]:
            failures.append(sink)
            continue
        users = design.nets[info["ports"]["Q"][1]]["users"]
        flops = [user for user in users if design.cells[user[0]]["type"] == "TRELLIS_FF" and user[1] in ("M", "DI")]
        if len(users) != 1 or len(flops) != 1:
            failures.append(sink)
            continue
        if design.clock_of_pin(flops[0][0], "Q") != design.clock_of_pin(sink, "Q"):
            failures.append(sink)
    return failures


if __name__ == "__main__":
    # Deep logic cones need a deep stack for the recursive trace
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
