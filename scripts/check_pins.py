#!/usr/bin/env python3
# Pin constraint checker

import argparse
import subprocess
import tempfile
import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE = "CABGA554"

VCCIO = {"LVCMOS33": "3.3", "LVDS25": "2.5"}
FREQUENCY_MHZ = {"ref_clk_25": 25.0, "a_clk_p": 85.714, "b_clk_p": 85.714, "usb_clk": 60.0}
DEDICATED_INPUT = {
    "ref_clk_25": r"ULC_GPLL\dT_IN",
    "a_clk_p": r"LLC_GPLL\dT_IN",
    "b_clk_p": r"LRC_GPLL\dT_IN",
    "usb_clk": r"PCLKT\d_\d",
}
RECEIVE_GROUPS = {"a_clk_p": "a_data_p", "b_clk_p": "b_data_p"}
CONFIGURATION_BANK = 8
SIDE_BANKS = {2, 3, 6, 7}

passed = 0
failed = 0


def result(name, problems):
    global passed, failed
    if problems:
        failed += 1
        print(f"FAIL {name}", flush=True)
        for problem in problems[:20]:
            print(f"     {problem}", flush=True)
        if len(problems) > 20:
            print(f"     ... {len(problems) - 20} more", flush=True)
    else:
        passed += 1
        print(f"PASS {name}", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


def load_package(path):
    database = json.loads(Path(path).read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        meta = metadata.get((location["col"], location["row"], location["pio"]), {})
        pins[name] = dict(location, bank=meta.get("bank"), function=meta.get("function", ""))
    sites = {(p["row"], p["col"], p["pio"]) for p in pins.values()}
    return pins, sites


def ports_from_rtl(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    start = re.search(r"\bmodule\s+analyzer_top\b", text)
    if start is None:
        raise ValueError(f"no module analyzer_top in {path}")
    position = start.end()

    # Skip the parameter block, then take the balanced port list
    groups = []
    while len(groups) < 2:
        match = re.compile(r"\s*(#\s*)?\(").match(text, position)
        if match is None:
            break
        depth, index = 0, match.end() - 1
        while index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
            index += 1
        groups.append((bool(match.group(1)), text[match.end():index]))
        position = index + 1
        if not match.group(1):
            break
    port_lists = [body for is_parameter, body in groups if not is_parameter]
    if not port_lists:
        raise ValueError(f"no analyzer_top port list in {path}")
    header = port_lists[0]
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\b[^\[]*?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$")
    for declaration in header.split(","):
        if not declaration.strip():
            continue
        match = pattern.match(declaration.strip())
        if match is None:
            raise ValueError(f"cannot parse port declaration '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports[name] = {"direction": direction.replace("put", "") if direction != "inout" else "inout",
                       "width": width}
    return ports


def ports_from_list(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        ports[fields[0]] = {"direction": fields[1], "width": int(fields[2]), "standard": fields[3]}
    return ports


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = name
        else:
            for index in range(port["width"]):
                bits[f"{name}[{index}]"] = name
    return bits


def parse_lpf(path):
    locate, iobuf, frequency, unparsed = [], {}, {}, []
    text = Path(path).read_text()
    statements = [s.strip() for s in re.sub(r"#[^\n]*", "", text).split(";")]
    for statement in statements:
        if not statement:
            continue
        statement = " ".join(statement.split())
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            locate.append(match.groups())
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if match:
            attributes = dict(item.split("=") for item in match.group(2).split())
            if match.group(1) in iobuf:
                unparsed.append(f"second IOBUF for {match.group(1)}")
            iobuf[match.group(1)] = attributes
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ', statement)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        unparsed.append(statement)
    return locate, iobuf, frequency, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--lpf", default=str(REPO / "constraints" / "analyzer_top.lpf"))
    parser.add_argument("--rtl", default=str(REPO / "rtl" / "top" / "analyzer_top.sv"))
    parser.add_argument("--ports", default=str(REPO / "constraints" / "ports.txt"))
    args = parser.parse_args()

    # Load the database, the port list and the constraints
    try:
        pins, sites = load_package(args.iodb)
        print(f"read {len(pins)} {PACKAGE} pins from {args.iodb}", flush=True)
        listed = ports_from_list(args.ports)
        if Path(args.rtl).exists():
            ports = ports_from_rtl(args.rtl)
            print(f"read {len(ports)} ports from {args.rtl}", flush=True)
        else:
            ports = listed
            print(f"{args.rtl} not present, read {len(ports)} ports from {args.ports}", flush=True)
        locate, iobuf, frequency, unparsed = parse_lpf(args.lpf)
        print(f"read {len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(frequency)} FREQUENCY from {args.lpf}",
              flush=True)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        result("inputs readable", [str(error)])
        finish()

    bits = port_bits(ports)
    sites_of = {}
    for port, site in locate:
        sites_of.setdefault(port, []).append(site)

    # Check every statement parses
    result("every LPF statement parsed", [f"unparsed: {s}" for s in unparsed])

    # Check the standard of every port is known
    result("every port has a standard in the port list",
           [f"{name} missing from {args.ports}" for name in ports if name not in listed]
           + [f"{name} has unknown standard {listed[name]['standard']}" for name in ports
              if name in listed and listed[name]["standard"] not in VCCIO])

    # Check one pin per port bit
    problems = [f"{bit} has no LOCATE" for bit in bits if bit not in sites_of]
    problems += [f"{bit} has {len(sites_of[bit])} LOCATE lines" for bit in bits if len(sites_of.get(bit, [])) > 1]
    problems += [f"LOCATE for unknown port bit {port}" for port in sites_of if port not in bits]
    result("exactly one pin per port bit", problems)

    # Check the pins exist in the package
    result(f"every pin exists in {PACKAGE}",
           [f"{port} on {site}" for port, site in locate if site not in pins])

    # Check no pin is shared
    owners = {}
    for port, site in locate:
        owners.setdefault(site, []).append(port)
    result("no pin used twice", [f"{site}: {', '.join(names)}" for site, names in owners.items() if len(names) > 1])

    # Check the I/O standards
    problems = []
    for bit, name in bits.items():
        expected = listed.get(name, {}).get("standard")
        actual = iobuf.get(bit, {}).get("IO_TYPE")
        if actual != expected:
            problems.append(f"{bit} IO_TYPE {actual}, expected {expected}")
    result("IO_TYPE matches the port list", problems)

    # Check one VCCIO per bank
    voltages = {}
    for port, site in locate:
        if site in pins and port in iobuf:
            voltage = VCCIO.get(iobuf[port].get("IO_TYPE"), "unknown")
            voltages.setdefault(pins[site]["bank"], {}).setdefault(voltage, []).append(port)
    result("one VCCIO per bank", [f"bank {bank}: " + ", ".join(f"{v} V ({names[0]}...)" for v, names in found.items())
                                  for bank, found in sorted(voltages.items()) if len(found) > 1])

    # Check configuration bank is left alone
    result(f"bank {CONFIGURATION_BANK} unused",
           [f"{port} on {site}" for port, site in locate if pins.get(site, {}).get("bank") == CONFIGURATION_BANK])

    # Check LVDS inputs use the true pin of a side pair
    problems = []
    for port, site in locate:
        if iobuf.get(port, {}).get("IO_TYPE") != "LVDS25" or site not in pins:
            continue
        pin = pins[site]
        mate = {"A": "B", "C": "D"}.get(pin["pio"])
        if mate is None or (pin["row"], pin["col"], mate) not in sites:
            problems.append(f"{port} on {site} (PIO {pin['pio']}) is not the true pin of a bonded pair")
        if pin["bank"] not in SIDE_BANKS:
            problems.append(f"{port} on {site} is in bank {pin['bank']}, not a side bank")
    result("LVDS on true pins of side pairs", problems)

    # Check clocks on dedicated inputs
    problems = []
    for clock, pattern in DEDICATED_INPUT.items():
        for site in sites_of.get(clock, []):
            function = pins.get(site, {}).get("function", "")
            if not re.fullmatch(pattern, function):
                problems.append(f"{clock} on {site} ({function or 'no function'}), needs {pattern}")
        if clock not in sites_of:
            problems.append(f"{clock} not placed")
    result("clocks on their dedicated inputs", problems)

    # Check each receive bus shares its clock bank
    problems = []
    for clock, data in RECEIVE_GROUPS.items():
        clock_banks = {pins[s]["bank"] for s in sites_of.get(clock, []) if s in pins}
        for bit, name in bits.items():
            if name != data:
                continue
            for site in sites_of.get(bit, []):
                if site in pins and pins[site]["bank"] not in clock_banks:
                    problems.append(f"{bit} in bank {pins[site]['bank']}, {clock} in {sorted(clock_banks)}")
    result("receive pairs in the bank of their clock", problems)

    # Check clock frequencies
    problems = []
    for clock, mhz in FREQUENCY_MHZ.items():
        if clock not in frequency:
            problems.append(f"no FREQUENCY for {clock}")
        elif abs(frequency[clock] - mhz) > 0.001:
            problems.append(f"{clock} at {frequency[clock]} MHz, expected {mhz}")
    result("FREQUENCY on every input clock", problems)

    # Check the constraints match a fresh run of the pin plan generator
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        fresh_lpf = Path(scratch) / "plan.lpf"
        run = subprocess.run([sys.executable, str(REPO / "scripts" / "pinplan.py"), "--iodb", args.iodb,
                              "--ports", args.ports, "--lpf", str(fresh_lpf), "--table", str(Path(scratch) / "t.rst")],
                             capture_output=True, text=True)
        if run.returncode != 0 or not fresh_lpf.exists():
            problems.append(f"pinplan.py failed: {run.stderr.strip()[-200:]}")
        else:
            planned, planned_iobuf, _, _ = parse_lpf(str(fresh_lpf))
            planned_sites = dict(planned)
            for port, site in locate:
                if planned_sites.get(port) != site:
                    problems.append(f"{port} on {site}, the plan puts it on {planned_sites.get(port)}")
            for port, settings in iobuf.items():
                if planned_iobuf.get(port) != settings:
                    problems.append(f"{port} settings {settings}, the plan has {planned_iobuf.get(port)}")
    result("constraints match the pin plan generator", problems)

    finish()


if __name__ == "__main__":
    main()
