#!/usr/bin/env python3
# Workload power by part
import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import tomllib

UNITS = ["u_decode", "u_rename", "u_scheduler", "u_crossbar", "u_context_store", "u_status", "u_graphics_port",
         "u_compute_port", "u_command_fifo", "u_doorbell_fifo", "u_reset_control", "u_core_reset_sync",
         "u_fabric_reset_sync", "g_queue"]
SRAM_KINDS = [("context banks", "fakeram_256x128", "u_context_store."),
              ("state banks", "fakeregfile_128x64", "g_queue[")]
CLOCK_PARTS = ["per-queue clock gates", "inferred clock gates", "tree builder buffers", "SRAM clock buffers",
               "clock split buffers", "other clock-tree cells"]
LAYOUT_PARTS = ["hold buffers", "repair buffers", "port buffers", "scan enable tree", "tie cells", "fill and taps"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PINS = {"CLK", "GCLK", "clk", "wclk", "rclk", "SE", "SI"}
GENERATED = re.compile(r"^_\d+_$")


def say(message):
    print(f"power_breakdown: {message}")


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of_name(name):
    if "." not in name:
        return None
    top = name.split(".")[0]
    if re.sub(r"\[\d+\]$", "", top) in UNITS:
        return top
    return None


def unit_order(unit):
    base = re.sub(r"\[\d+\]$", "", unit)
    index = re.search(r"\[(\d+)\]$", unit)
    return (UNITS.index(base), int(index.group(1)) if index else -1)


parser = argparse.ArgumentParser()
parser.add_argument("run", nargs="?", default="build/signoff/qarb")
parser.add_argument("--table", help="instance table to read in place of the run's own")
parser.add_argument("--limits", default="signoff/qarb.limits.toml")
args = parser.parse_args()
table_path = args.table or os.path.join(args.run, "power", "instances.tsv")
clocks_path = os.path.join(args.run, "power", "clocks.log")
netlist_path = os.path.join(args.run, "layout", "final.v")
activity_path = os.path.join(args.run, "activity", "activity.tcl")
report_path = os.path.join(args.run, "report.json")

# Read the instance table
rows = []
try:
    with open(table_path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{table_path}: header is {header}, not {HEADER}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{table_path} line {number}: {len(fields)} fields, cannot parse {line.strip()[:80]!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{table_path} line {number}: a power is not a number in {line.strip()[:80]!r}")
            if not all(math.isfinite(value) and value >= 0 for value in watts):
                fail(f"{table_path} line {number}: a power is negative or not finite in {line.strip()[:80]!r}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * watts[3]:
                fail(f"{table_path} line {number}: internal, switching and leakage do not add to the total")
            rows.append((fields[0], fields[1], watts))
except OSError as error:
    fail(f"cannot read {table_path}: {error}")
if not rows:
    fail(f"{table_path} has no instances")
names = [row[0] for row in rows]
if len(set(names)) != len(names):
    fail(f"{table_path} names an instance twice")
table_total = sum(row[2][3] for row in rows)
say(f"read {len(rows)} instances, {table_total * 1e3:.3f} mW, from {table_path}")

# Read the clock and register groups
try:
    with open(clocks_path) as source:
        clocks_text = source.read()
except OSError as error:
    fail(f"cannot read {clocks_path}: {error}")
periods = {name: float(period) for name, period in re.findall(r"^CLOCK (\S+) (\S+)", clocks_text, re.M)}
if "core_clk" not in periods:
    fail(f"{clocks_path} has no CLOCK core_clk line")
core_period = periods["core_clk"]
core_hertz = 1.0 / core_period
clock_group = set(re.findall(r"^GROUP clock (\S+)$", clocks_text, re.M))
sequential = set(re.findall(r"^GROUP sequential (\S+)$", clocks_text, re.M))
if not clock_group or not sequential:
    fail(f"{clocks_path} has no clock or no sequential group")
say(f"core_clk period {core_period * 1e9:.3f} ns ({core_hertz / 1e9:.3f} GHz), {len(clock_group)} clock-tree "
    f"instances, {len(sequential)} registers, from {clocks_path}")

# Sort every instance into a part
part_of = {}
generated = []
for name, cell, watts in rows:
    part = None
    if cell.startswith(("fakeram", "fakeregfile")):
        for kind, master, prefix in SRAM_KINDS:
            if cell == master and name.startswith(prefix):
                part = ("sram", kind)
    elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        part = ("layout", "fill and taps")
    elif cell.startswith(("TIEHI", "TIELO")):
        part = ("layout", "tie cells")
    elif cell.startswith("ICG"):
        part = ("clock", "per-queue clock gates" if ".u_clock_gate." in name else "inferred clock gates")
    elif name.startswith("clkbuf_"):
        part = ("clock", "tree builder buffers")
    elif name.startswith("sram_clock_buffer_"):
        part = ("clock", "SRAM clock buffers")
    elif name.startswith("clock_split_buffer_"):
        part = ("clock", "clock split buffers")
    elif name in clock_group:
        part = ("clock", "other clock-tree cells")
    elif re.match(r"^hold\d+$", name):
        part = ("layout", "hold buffers")
    elif re.match(r"^(rebuffer|load_slew)\d+$", name):
        part = ("layout", "repair buffers")
    elif re.match(r"^(input|output)\d+$", name):
        part = ("layout", "port buffers")
    elif re.match(r"^scan_enable_buffer_\d+$", name):
        part = ("layout", "scan enable tree")
    elif unit_of_name(name):
        part = ("unit", unit_of_name(name))
    elif GENERATED.match(name):
        generated.append(name)
        continue
    if part is None:
        fail(f"{name} ({cell}) cannot be put in any part")
    part_of[name] = part
say(f"{len(part_of)} instances sorted by name and cell, {len(generated)} generated cells left for the netlist")

# Read the netlist
cells = {}
nets = collections.defaultdict(list)
if generated:
    try:
        with open(netlist_path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {netlist_path}, which the generated cells need: {error}")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", text, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = bare(name)
        cells[name] = cell
        for pin_name, net in pin.findall(connections):
            if pin_name in CLOCK_PINS:
                continue
            for bit in net.strip("{} \n").split(","):
                if bare(bit):
                    nets[bare(bit)].append(name)
    del text
    say(f"read {len(cells)} cells and {len(nets)} nets from {netlist_path}")
    missing = [name for name in generated if name not in cells]
    if missing:
        fail(f"{len(missing)} generated cells are not in {netlist_path} (first {missing[0]})")

# Give each generated cell the unit of its neighbours
# A generated cell takes the unit most common among the cells on its nets that have one, counted once a
# connection. Clock and scan pins are left out, and so are nets of more than 64 pins, because the trees and
# the chains cross units. Layout-added buffers carry a unit for the vote but keep their own part. A tie goes to
# the unit first in name order, so the result does not depend on the order of the netlist.
unit_vote = {name: part[1] for name, part in part_of.items() if part[0] == "unit"}
for kind, master, prefix in SRAM_KINDS:
    for name, part in part_of.items():
        if part == ("sram", kind):
            unit_vote[name] = unit_of_name(name)
voters = {name for name in cells if name not in part_of or part_of[name][0] in ("unit", "sram")
          or part_of[name][1] in ("hold buffers", "repair buffers", "port buffers")}
cell_nets = collections.defaultdict(list)
kept_nets = []
for members in nets.values():
    members = [name for name in members if name in voters]
    if 2 <= len(members) <= 64:
        kept_nets.append(members)
        for name in members:
            cell_nets[name].append(len(kept_nets) - 1)
open_cells = sorted(name for name in voters if name not in unit_vote)
for round_number in range(1, 21):
    found = {}
    for name in open_cells:
        votes = collections.Counter()
        for index in cell_nets.get(name, []):
            for other in kept_nets[index]:
                if other != name and other in unit_vote:
                    votes[unit_vote[other]] += 1
        if votes:
            found[name] = min(votes, key=lambda unit: (-votes[unit], unit_order(unit)))
    if not found:
        break
    unit_vote.update(found)
    open_cells = [name for name in open_cells if name not in found]
    say(f"round {round_number}: {len(found)} cells take a unit from their nets, {len(open_cells)} left")
lost = [name for name in generated if name not in unit_vote]
if lost:
    fail(f"{len(lost)} generated cells reach no unit through their nets (first {lost[0]})")
for name in generated:
    part_of[name] = ("unit", unit_vote[name])

# Add up the parts
power = collections.defaultdict(float)
count = collections.Counter()
flop_power = collections.defaultdict(float)
flop_count = collections.Counter()
cell_of = {}
for name, cell, watts in rows:
    part = part_of[name]
    power[part] += watts[3]
    count[part] += 1
    cell_of[name] = cell
    if part[0] == "unit" and name in sequential:
        flop_power[part[1]] += watts[3]
        flop_count[part[1]] += 1
units = sorted((part[1] for part in power if part[0] == "unit"), key=unit_order)


def line(label, watts, cells_counted):
    return (label, f"{watts * 1e3:.3f}", f"{100 * watts / table_total:.1f} %", str(cells_counted))


# Build the table
table = []
for unit in units:
    table.append(line(f"{unit} (without SRAM)" if unit == "u_context_store" or unit.startswith("g_queue")
                      else unit, power[("unit", unit)], count[("unit", unit)]))
unit_sum = sum(power[("unit", unit)] for unit in units)
table.append(line("**all units' logic**", unit_sum, sum(count[("unit", unit)] for unit in units)))
for kind, master, prefix in SRAM_KINDS:
    table.append(line(f"SRAM {kind} ({master})", power[("sram", kind)], count[("sram", kind)]))
sram_sum = sum(power[("sram", kind)] for kind, _, _ in SRAM_KINDS)
table.append(line("**all SRAMs**", sram_sum, sum(count[("sram", kind)] for kind, _, _ in SRAM_KINDS)))
for part in CLOCK_PARTS:
    table.append(line(part, power[("clock", part)], count[("clock", part)]))
clock_sum = sum(power[("clock", part)] for part in CLOCK_PARTS)
table.append(line("**clock trees**", clock_sum, sum(count[("clock", part)] for part in CLOCK_PARTS)))
for part in LAYOUT_PARTS:
    table.append(line(part, power[("layout", part)], count[("layout", part)]))
layout_sum = sum(power[("layout", part)] for part in LAYOUT_PARTS)
table.append(line("**layout-added cells**", layout_sum, sum(count[("layout", part)] for part in LAYOUT_PARTS)))
table.append(line("**total**", table_total, len(rows)))
check = unit_sum + sram_sum + clock_sum + layout_sum
if abs(check - table_total) > 1e-9 + 1e-9 * table_total:
    fail(f"the groups add to {check * 1e3:.6f} mW and the table to {table_total * 1e3:.6f} mW")

# Print the table as reStructuredText
heading = ("Part", "mW", "Share", "Cells")
widths = [max(len(entry[column]) for entry in table + [heading]) for column in range(4)]
rule = "  ".join("=" * width for width in widths)
say("workload power by part (reStructuredText)")
print()
print(rule)
print("  ".join(entry.ljust(width) if column == 0 else entry.rjust(width)
                for column, (entry, width) in enumerate(zip(heading, widths))).rstrip())
print(rule)
for entry in table:
    print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                    for column, (value, width) in enumerate(zip(entry, widths))).rstrip())
print(rule)
print()
say(f"flops are shown inside their units, and the table gives each flop's clock-pin power and data power as "
    f"one figure, so the clock trees above hold only buffers and gates")

# Report the registers of each unit
for unit in units:
    logic = power[("unit", unit)] - flop_power[unit]
    say(f"unit {unit:22s} flops {flop_count[unit]:5d} {flop_power[unit] * 1e3:7.3f} mW, "
        f"other cells {count[('unit', unit)] - flop_count[unit]:5d} {logic * 1e3:7.3f} mW")

# Report the SRAMs by kind
for kind, master, prefix in SRAM_KINDS:
    macros = sorted(name for name in part_of if part_of[name] == ("sram", kind))
    if not macros:
        fail(f"no {master} in the table")
    watts = [next(row[2] for row in rows if row[0] == name) for name in macros]
    total = sum(entry[3] for entry in watts)
    leakage = sum(entry[2] for entry in watts)
    say(f"SRAM {kind}: {len(macros)} x {master}, {total * 1e3:.3f} mW, {total / len(macros) * 1e3:.3f} mW "
        f"per macro ({leakage / len(macros) * 1e3:.3f} mW of it leakage), {total / len(macros) / core_hertz * 1e12:.3f} "
        f"pJ per macro per core_clk cycle")
say("the SRAM views charge the same energy on every clock edge whatever the enables, so SRAM power falls only "
    "where a macro's clock is gated")

# Compare with the sign-off total
# The sign-off adds a fixed power per macro from the limits to the table, so its total is the larger one.
try:
    with open(report_path) as source:
        signed = json.load(source).get("figures", {}).get("power_mw")
except (OSError, ValueError):
    signed = None
try:
    with open(args.limits, "rb") as source:
        added = tomllib.load(source).get("power", {}).get("macro_mw", {})
except (OSError, tomllib.TOMLDecodeError):
    added = None
if not isinstance(signed, (int, float)):
    say(f"no power figure in {report_path}, so the sign-off total is not compared")
elif added is None:
    say(f"cannot read {args.limits}, so the sign-off total of {signed:.3f} mW is not compared")
else:
    fixed = sum(added.get(cell, 0.0) for name, cell, watts in rows if part_of[name][0] == "sram")
    say(f"the sign-off total is {signed:.3f} mW: this table's {table_total * 1e3:.3f} mW and {fixed:.3f} mW that "
        f"the limits add per macro ({', '.join(f'{cell} {value:g} mW' for cell, value in sorted(added.items()))})")
    if abs(signed - table_total * 1e3 - fixed) > 0.01:
        fail(f"the sign-off total is {signed:.3f} mW, not the table and the macro figures, "
             f"{table_total * 1e3 + fixed:.3f} mW")

# Read the activity
activity = {}
try:
    with open(activity_path) as source:
        for entry in source:
            found = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', entry.strip())
            if found:
                pin_name = found.group(1).replace("\\", "")
                activity[pin_name] = (float(found.group(2)), float(found.group(3)))
except OSError:
    activity = {}
pin_activity = {name: value for name, value in activity.items() if "." in name}
if not pin_activity:
    say(f"no per-pin activity in {activity_path}, so clock gate and register activity are not reported")
else:
    say(f"read the activity of {len(pin_activity)} pins from {activity_path}")

    # Measure the SRAM energy per clock transition
    # The views charge the same energy on every transition of a clock pin, whatever the enables, so a macro's
    # power falls only where its clock is gated.
    for kind, master, prefix in SRAM_KINDS:
        macros = sorted(name for name in part_of if part_of[name] == ("sram", kind))
        pins = [f"{name}.{pin}" for name in macros for pin in ("clk", "wclk", "rclk") if f"{name}.{pin}" in pin_activity]
        edges = sum(pin_activity[pin][0] for pin in pins)
        internal = sum(row[2][0] for row in rows if row[0] in macros)
        if edges:
            say(f"SRAM {kind}: {internal / edges * 1e12:.3f} pJ per clock-pin transition, {len(pins)} clock pins "
                f"switching at {100 * edges / len(pins) / (2 * core_hertz):.1f} % of core_clk's rate")
        else:
            say(f"SRAM {kind}: no clock-pin activity found, so the energy per transition is not measured")

    # Measure how often each clock gate is open
    for gate_part in ("per-queue clock gates", "inferred clock gates"):
        gates = sorted((name for name in part_of if part_of[name] == ("clock", gate_part)), key=lambda name: name)
        shares = {}
        for name in gates:
            clock = pin_activity.get(f"{name}.CLK")
            gated = pin_activity.get(f"{name}.GCLK")
            enable = pin_activity.get(f"{name}.ENA")
            if clock is None or gated is None or clock[0] == 0:
                fail(f"no CLK or GCLK activity for {name}")
            shares[name] = gated[0] / clock[0]
            if gate_part == "per-queue clock gates":
                say(f"gate {name}: GCLK switches {100 * shares[name]:.1f} % as often as CLK, "
                    f"ENA high {100 * (enable[1] if enable else float('nan')):.1f} % of the time")
        if gate_part == "inferred clock gates":
            if not shares:
                say("no inferred clock gates in this netlist")
                continue
            values = sorted(shares.values())
            bins = collections.Counter(min(int(value * 10), 9) for value in values)
            say(f"inferred gates: {len(values)}, open share min {100 * values[0]:.1f} %, median "
                f"{100 * statistics.median(values):.1f} %, max {100 * values[-1]:.1f} %")
            for low in range(10):
                say(f"inferred gates open {10 * low:3d}-{10 * low + 10:3d} %: {bins[low]}")

    # Compare data and clock activity of the registers
    # D switches only where the flop takes a new value, because a load enable is a mux that feeds Q back.
    clock_edges = collections.defaultdict(float)
    data_edges = collections.defaultdict(float)
    idle = collections.Counter()
    idle_power = collections.defaultdict(float)
    energy_samples = collections.defaultdict(list)
    watts_of = {row[0]: row[2] for row in rows}
    flops = []
    for name in sequential:
        part = part_of.get(name)
        if part is None or part[0] != "unit":
            continue
        clock = pin_activity.get(f"{name}.CLK")
        data = pin_activity.get(f"{name}.D")
        if clock is None or data is None:
            fail(f"no CLK or D activity for the register {name}")
        flops.append((name, clock[0]))
        unit = part[1]
        clock_edges[unit] += clock[0] / 2
        data_edges[unit] += data[0]
        if data[0] == 0 and clock[0] > 0:
            idle[unit] += 1
            idle_power[unit] += watts_of[name][3]
            energy_samples[cell_of[name]].append(watts_of[name][0] / clock[0])

    # Estimate the clock-pin power of every flop
    # A flop whose D never switches spends its internal power on its clock pin alone, so its energy per clock
    # transition stands for every flop of the same cell.
    energy = {cell: statistics.median(samples) for cell, samples in energy_samples.items()}
    clock_pin = 0.0
    unknown = collections.Counter()
    for name, transitions in flops:
        if cell_of[name] in energy:
            clock_pin += energy[cell_of[name]] * transitions
        else:
            unknown[cell_of[name]] += 1
    flop_total = sum(flop_power.values())
    say(f"flops: {len(flops)}, {flop_total * 1e3:.3f} mW, of which about {clock_pin * 1e3:.3f} mW on their clock pins "
        f"(estimate, from {sum(len(samples) for samples in energy_samples.values())} flops whose D never switches"
        + (f"; {sum(unknown.values())} flops of other cells not counted)" if unknown else ")"))

    say("registers by unit: share of clock edges that load a new value, and flops whose D never switches")
    for unit in units:
        if not clock_edges[unit]:
            continue
        say(f"unit {unit:22s} new values on {100 * data_edges[unit] / clock_edges[unit]:5.1f} % of edges, "
            f"{idle[unit]:5d} of {flop_count[unit]:5d} flops never load, {idle_power[unit] * 1e3:6.3f} mW")
    total_idle = sum(idle_power.values())
    say(f"flops clocked with a D that never switches: {sum(idle.values())}, {total_idle * 1e3:.3f} mW, "
        f"{100 * total_idle / table_total:.1f} % of the table")

say(f"PASS {len(rows)} instances in {len(power)} parts, {table_total * 1e3:.3f} mW")
