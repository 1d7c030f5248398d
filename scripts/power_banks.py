#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_banks.py  Register bank power and load duty
# ----------------------------------------------------------------------------
"""Sums sign-off's per-instance power by unit and by register bank.

Reads a level's final netlist and, from sign-off's build folder for that
level, power/instances.tsv and activity/activity.tcl. A register's load duty
is the share of cycles in which its enable multiplexer selects new data, from
the select pin's static probability on the workload. A register whose D pin
is not fed by such a multiplexer is counted apart: it loads every cycle, or
synthesis merged its enable into other logic.

    power_banks.py NETLIST SIGNOFF_DIR [--units] [--banks] [--depth N]
"""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
GATE = re.compile(r"sg13g2_s?lgcp_\d")
MUX = "sg13g2_mux2_1"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*|\w*tap\w*")

# Netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"power_banks: no instances read from {path}")
    return instances

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT"}

def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers

def origin(net, instances, drivers):
    """The net behind any buffers and delay cells."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or not BUFFER.fullmatch(instances[driver][0]):
            return net
        net = instances[driver][1]["A"]
    return net

# Activity
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_banks: no activity read from {path}")
    return activity

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_banks: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[5]))
    return power

# Banks
def bank_of(name):
    name = re.sub(r"_reg(_\d+)?$", "", name)
    return re.sub(r"\[\d+\]$", "", name)

def unit_of(name, cell, depth):
    if PHYSICAL.fullmatch(cell):
        return "fill and antenna cells"
    if re.match(r"(clkbuf|clkload|clock_input)", name) or re.search(r"_clock_driver_\d+$", name):
        return "clock tree"
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    return ".".join(parts[:depth])

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("signoff_dir")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--minimum_mw", type=float, default=0.05)
    parser.add_argument("--collapse", action="store_true", help="one row for the indexed copies of a bank")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    drivers = net_drivers(instances)
    activity = read_activity(f"{arguments.signoff_dir}/activity/activity.tcl")
    power = read_power(f"{arguments.signoff_dir}/power/instances.tsv")
    clock_hz = activity["clk"][0] / 2.0

    # Fill, tap and antenna cells are in the layout only.
    missing = [name for name, (cell, _) in power.items()
               if name not in instances and not PHYSICAL.fullmatch(cell)]
    if missing:
        sys.exit(f"power_banks: {len(missing)} instances of the power table not in the netlist, first {missing[0]}")

    # Units
    units = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, watts) in power.items():
        unit = unit_of(name, cell, arguments.depth)
        units[unit][0] += 1
        units[unit][1] += watts
    total = sum(watts for _, watts in power.values())
    print(f"Power by unit, total {total * 1e3:.2f} mW at {clock_hz / 1e6:.1f} MHz")
    print(f"{'unit':<44} {'cells':>6} {'mW':>8} {'share':>6}")
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<44} {count:>6} {watts * 1e3:>8.3f} {watts / total * 100:>5.1f}%")

    # Banks
    banks = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "duty": 0.0, "plain": 0, "gates": set()})
    for name, (cell, pins) in instances.items():
        if not FLOP.fullmatch(cell):
            continue
        key = bank_of(name)
        if arguments.collapse:
            key = re.sub(r"\[\d+\]", "[]", key)
        bank = banks[key]
        bank["flops"] += 1
        bank["mw"] += power[name][1] * 1e3

        # clock gate in front
        clock = origin(pins["CLK"], instances, drivers)
        driver = drivers.get(clock)
        if driver is not None and GATE.fullmatch(instances[driver][0]):
            bank["gates"].add(driver)

        # enable multiplexer in front of D
        duty = None
        data = origin(pins["D"], instances, drivers)
        driver = drivers.get(data)
        if driver is not None and instances[driver][0] == MUX:
            mux_pins = instances[driver][1]
            held = origin(pins["Q"], instances, drivers)
            select = activity.get(f"{driver}.S")
            if select is None:
                sys.exit(f"power_banks: no activity for {driver}.S")
            if origin(mux_pins["A0"], instances, drivers) == held:
                duty = select[1]
            elif origin(mux_pins["A1"], instances, drivers) == held:
                duty = 1.0 - select[1]
            else:
                bank["plain"] += 1
        else:
            bank["plain"] += 1
        if duty is not None:
            bank["duty"] += duty

    print()
    print("Register banks: flops, flop power, gates in front, mean load duty of the flops with an enable")
    print("multiplexer, and the flops without one (they load every cycle, or their enable is merged into logic)")
    print(f"{'bank':<56} {'flops':>5} {'mW':>7} {'gates':>5} {'duty':>6} {'plain':>5}")
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["mw"]):
        if bank["mw"] < arguments.minimum_mw:
            continue
        enabled = bank["flops"] - bank["plain"]
        duty = f"{bank['duty'] / enabled:.3f}" if enabled else "-"
        print(f"{name:<56} {bank['flops']:>5} {bank['mw']:>7.3f} {len(bank['gates']):>5} "
              f"{duty:>6} {bank['plain']:>5}")

main()
