#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Power of a signed-off level by figure and unit
# ----------------------------------------------------------------------------

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "workload_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ROOT_CLOCK = "clk"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Registers at full clock rate below this output rate hold their value
HOLD_RATE = 0.01
FULL_RATE = 0.99

# Sums of the power table against the report, in mW
TOLERANCE_MW = 0.001
# Clock, sequential and combinational groups follow the clock tree as traced
# here, which can differ from the timer's by a few cells.
GROUP_TOLERANCE = 0.01


class Miss(Exception):
    pass


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def stem_of(name):
    stem = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", stem)


def mw(watts):
    return 1e3 * watts


def inserted(name):
    # Synthesis names its cells _N_. Other flat names are the layout flow's
    # buffers (hold, rebuffer, input, output and the like).
    return "." not in name and not re.fullmatch(r"_\d+_", name)


# ============================================================================
# Inputs
# ============================================================================

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Miss(f"{path} is not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Miss(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Miss(f"{path} has no figure {name}")
    return report


def read_instances(run):
    path = run / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Miss(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Miss(f"{path}:{number}: cannot parse '{line[:80]}'")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Miss(f"{path}:{number}: total is not the sum of its parts")
        rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                           "leakage": values[2], "total": values[3]}
    if not rows:
        raise Miss(f"{path} has no instance")
    return rows


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    activity = {}
    closing = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if closing or not line.strip():
            continue
        # The closing loop applies the table in the timer.
        if line.startswith("foreach "):
            closing = True
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
            if rate < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            raise Miss(f"{path}:{number}: cannot parse '{line[:80]}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise Miss(f"{path} has no activity")
    return activity


def read_fixed_macro_power(path):
    if path is None:
        return {}
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Miss(f"{path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def read_block_runs(run, report):
    # A hardened block counts at its own run's power. The levels check names
    # that run, which lies beside this one.
    blocks = {}
    items = report.get("checks", {}).get("levels", {}).get("items", [])
    for item in items:
        match = re.search(r"build/signoff/([^/\s]+)/report\.json", item.get("text", ""))
        if not match:
            continue
        block = read_report(run.parent / match.group(1))
        blocks[block["top"]] = (match.group(1), block["figures"]["power_mw"])
    return blocks


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        module = None
        for statement in text.split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                if module is not None:
                    raise Miss(f"{path} holds more than one module, and only a flat netlist is read")
                module = words[1].split("(")[0].strip()
                continue
            if keyword == "endmodule" or keyword == "wire":
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
                continue
            if keyword == "assign":
                raise Miss(f"{path}: assign statements are not read ('{statement[:60]}')")
            match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Miss(f"{path}: cannot parse '{statement[:80]}'")
            name = net_name(match.group(2))
            self.cells[name] = match.group(1)
            self.pins[name] = self.connections(match.group(3))
        if module is None or not self.cells:
            raise Miss(f"{path} holds no module with instances")
        self.module = module

    def declare(self, direction, text):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.+)$", text.strip(), re.S)
        names = [net_name(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    @staticmethod
    def connections(text):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(value)
        return pins


# ============================================================================
# Classification
# ============================================================================

class Design:
    def __init__(self, netlist, instances, activity):
        self.netlist = netlist
        self.instances = instances
        self.activity = activity
        self.check_instances()

        self.kind = {}
        for name, cell in netlist.cells.items():
            if PHYSICAL_CELL.match(cell) or not netlist.pins[name]:
                self.kind[name] = "physical"
            elif not STANDARD_CELL.search(cell):
                self.kind[name] = "macro"
            elif CLOCK_GATE.match(cell):
                self.kind[name] = "gate"
            elif "CLK" in netlist.pins[name]:
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"

        self.connect()
        self.ends = {}
        self.trace_clocks()

    def check_instances(self):
        missing = [name for name in self.netlist.cells if name not in self.instances]
        extra = [name for name in self.instances if name not in self.netlist.cells]
        if extra:
            raise Miss(f"{len(extra)} power rows name no instance of {self.netlist.path} "
                       f"(first {extra[0]}): the run and the netlist differ")
        if missing:
            raise Miss(f"{len(missing)} instances of {self.netlist.path} have no power row "
                       f"(first {missing[0]}): the power table is cut")

    def is_output(self, name, pin):
        if self.kind[name] == "macro":
            return pin in self.macro_outputs.get(name, ())
        return pin.split("[")[0] in OUTPUT_PINS

    def connect(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = defaultdict(list)
        standard_drivers = set(netlist.inputs)
        for name, pins in netlist.pins.items():
            if self.kind[name] != "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] in OUTPUT_PINS:
                        standard_drivers.add(net)
        # A macro pin drives its net where nothing else does.
        self.macro_outputs = defaultdict(set)
        for name, pins in netlist.pins.items():
            if self.kind[name] == "macro":
                for pin, net in pins.items():
                    if net not in standard_drivers and "'" not in net:
                        self.macro_outputs[name].add(pin)
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if "'" in net:
                    continue
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver.setdefault(port, (None, port))

    def rate(self, name, pin):
        key = pin if name is None else f"{name}.{pin}"
        if key not in self.activity:
            raise Miss(f"no activity for pin {key}: the activity table is cut or is not this netlist's")
        return self.activity[key][0]

    def pin_rate(self, name, pin):
        net = self.netlist.pins[name].get(pin)
        return 0.0 if net is None or "'" in net else self.rate(name, pin)

    def inputs_of(self, name):
        return [(pin, net) for pin, net in self.netlist.pins[name].items()
                if not self.is_output(name, pin) and "'" not in net]

    # A register's clock is traced back to its source: a port, or a register
    # whose output is a divided clock. At a multiplexer the input nearest the
    # output's rate is taken, which is the clock that it passes.
    def trace_back(self, net):
        path = []
        for _ in range(1000):
            if net in self.root_of_net:
                root = self.root_of_net[net]
                break
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                root = (pin or net, self.rate(None, pin) if pin else 0.0)
                break
            if self.kind[name] in ("register", "macro", "physical"):
                root = (f"{name}.{pin}", self.rate(name, pin))
                break
            path.append((net, name))
            if self.kind[name] == "gate":
                net = self.netlist.pins[name]["CLK"]
                continue
            output = self.rate(name, pin)
            choices = [(self.rate(name, input_pin), input_net)
                       for input_pin, input_net in self.inputs_of(name)]
            if not choices:
                root = (name, 0.0)
                break
            enough = [choice for choice in choices if choice[0] >= 0.999 * output]
            net = min(enough)[1] if enough and output > 0 else max(choices)[1]
        else:
            raise Miss(f"clock of net {net} loops")
        for path_net, name in path:
            self.root_of_net[path_net] = root
            self.clock_tree.add(name)
        return root

    def root_rate(self, name):
        # Rate of the source of the clock that a clock tree cell carries
        pin = next(pin for pin in self.netlist.pins[name] if self.is_output(name, pin))
        net = self.netlist.pins[name][pin]
        if net in self.root_of_net:
            return self.root_of_net[net][1]
        return max((self.root_of_net[n][1] for _, n in self.inputs_of(name) if n in self.root_of_net),
                   default=self.rate(name, pin))

    def is_buffer(self, name):
        pins = self.netlist.pins[name]
        return (self.kind[name] == "logic" and len(self.inputs_of(name)) == 1
                and sum(self.is_output(name, pin) for pin in pins) == 1)

    def ends_at(self, name):
        # Pins that a chain of buffers and inverters ends at
        if name in self.ends:
            return self.ends[name]
        self.ends[name] = found = set()
        for pin, net in self.netlist.pins[name].items():
            if not self.is_output(name, pin):
                continue
            if net in self.netlist.outputs:
                found.add("port")
            for other, other_pin in self.loads.get(net, ()):
                if self.is_buffer(other):
                    found.update(self.ends_at(other))
                else:
                    found.add(other_pin.split("[")[0])
        return found

    def trace_clocks(self):
        self.root_of_net = {}
        self.clock_tree = set()
        self.root = {}
        for name, kind in self.kind.items():
            if kind in ("register", "gate"):
                self.root[name] = self.trace_back(self.netlist.pins[name]["CLK"])

        # Buffers on a clock net carry the clock on, to the SRAMs among others
        clock_nets = set(self.root_of_net)
        clock_nets.update(port for port in self.netlist.inputs
                          if any(root[0] == port for root in self.root.values()))
        pending = list(clock_nets)
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, ()):
                if self.kind[name] != "logic" or name in self.clock_tree:
                    continue
                if self.is_buffer(name):
                    output = next(n for p, n in self.netlist.pins[name].items() if self.is_output(name, p))
                    self.clock_tree.add(name)
                    clock_nets.add(output)
                    pending.append(output)
        self.clock_nets = clock_nets
        self.clock_tree.update(name for name, kind in self.kind.items() if kind == "gate")


# ============================================================================
# Breakdown
# ============================================================================

def clock_pin_energy(design):
    # Energy per clock edge of each register cell, from its registers whose
    # data and output stand still, so that their internal power is the clock
    # pin's alone. A cell without such a register takes its least ratio.
    quiet = defaultdict(list)
    every = defaultdict(list)
    for name, kind in design.kind.items():
        if kind != "register":
            continue
        clock = design.pin_rate(name, "CLK")
        if clock <= 0:
            continue
        ratio = design.instances[name]["internal"] / clock
        cell = design.netlist.cells[name]
        every[cell].append(ratio)
        pins = design.netlist.pins[name]
        others = [design.pin_rate(name, pin) for pin in pins if pin not in ("CLK", "SE")]
        if all(rate == 0 for rate in others):
            quiet[cell].append(ratio)
    return {cell: statistics.median(quiet[cell]) if quiet[cell] else min(ratios)
            for cell, ratios in every.items()}, {cell: len(quiet[cell]) for cell in every}


def attribute(design):
    # Named instances seed the units. A flat cell takes the unit that most of
    # the loads on its outputs have, wave by wave back from the registers,
    # then the unit of most of its drivers.
    unit = {}
    for name, kind in design.kind.items():
        found = unit_of(name)
        if kind == "macro":
            unit[name] = found or name
        elif kind != "physical" and found:
            unit[name] = found
    open_cells = {name for name, kind in design.kind.items()
                  if kind == "logic" and name not in unit and name not in design.clock_tree}
    pins = design.netlist.pins

    def vote(name, by_loads):
        votes = Counter()
        for pin, net in pins[name].items():
            if "'" in net or design.is_output(name, pin) != by_loads:
                continue
            if by_loads:
                neighbours = design.loads.get(net, ())
            else:
                neighbours = [design.driver.get(net, (None, None))]
            for other, _ in neighbours:
                if other in unit and (other not in design.clock_tree or design.kind[other] == "gate"):
                    votes[unit[other]] += 1
        if not votes:
            return None
        best = max(votes.values())
        return min(name for name, count in votes.items() if count == best)

    changed = True
    while changed:
        changed = False
        for by_loads in (True, False):
            while True:
                wave = {}
                for name in open_cells:
                    found = vote(name, by_loads)
                    if found:
                        wave[name] = found
                if not wave:
                    break
                unit.update(wave)
                open_cells.difference_update(wave)
                changed = True
    return unit


def breakdown(run, netlist_path, limits_path):
    report = read_report(run)
    figures = report["figures"]
    instances = read_instances(run)
    activity = read_activity(run)
    netlist = Netlist(netlist_path)
    design = Design(netlist, instances, activity)
    fixed = read_fixed_macro_power(limits_path)
    blocks = read_block_runs(run, report)
    energy, quiet = clock_pin_energy(design)
    unit = attribute(design)
    if ROOT_CLOCK not in netlist.inputs:
        raise Miss(f"{netlist_path} has no clock port {ROOT_CLOCK}")
    clock_rate = design.rate(None, ROOT_CLOCK)
    power = {name: row["total"] for name, row in instances.items()}

    result = {"name": report.get("name", run.name), "figures": figures, "checks": []}

    # Macros
    macros = []
    for name in sorted(n for n, kind in design.kind.items() if kind == "macro"):
        cell = netlist.cells[name]
        row = instances[name]
        if cell in blocks:
            source = f"run {blocks[cell][0]}"
            extra = blocks[cell][1] - mw(row["total"])
        elif cell in fixed:
            source = "limits"
            extra = float(fixed[cell])
        else:
            source = "Liberty only"
            extra = 0.0
        clock_pin = next((pin for pin, net in netlist.pins[name].items()
                          if (pin == "clk" or net in design.clock_nets)
                          and not design.is_output(name, pin)), None)
        edges = design.rate(name, clock_pin) if clock_pin else 0.0
        source_rate = design.trace_back(netlist.pins[name][clock_pin])[1] if clock_pin else 0.0
        enable = f"{name}.ce_in"
        macros.append({"name": name, "cell": cell, "internal": mw(row["internal"]),
                       "switching": mw(row["switching"]), "leakage": mw(row["leakage"]),
                       "liberty": mw(row["total"]), "fixed": extra, "source": source,
                       "figure": mw(row["total"]) + extra,
                       "pj_per_edge": 1e12 * row["internal"] / edges if edges and row["internal"] else None,
                       "enable_duty": activity[enable][1] if enable in activity else None,
                       "clock_share": edges / source_rate if source_rate else None})
    result["macros"] = macros

    # Units
    units = defaultdict(lambda: {"cells": 0, "registers": 0, "clock_pins": 0.0,
                                 "flops": 0.0, "logic": 0.0, "inserted": 0.0})
    clock_tree = {"cells": 0, "buffers": 0.0, "gates": 0.0, "gate_count": 0}
    tree_parts = defaultdict(lambda: {"cells": 0, "power": 0.0})
    physical = 0.0
    for name, kind in design.kind.items():
        watts = power[name]
        if kind == "macro":
            continue
        if kind == "physical":
            physical += mw(watts)
            continue
        if name in design.clock_tree:
            clock_tree["cells"] += 1
            if kind == "gate":
                clock_tree["gates"] += mw(watts)
                clock_tree["gate_count"] += 1
                part = "clock gates"
            else:
                clock_tree["buffers"] += mw(watts)
                output = next(pin for pin in netlist.pins[name] if design.is_output(name, pin))
                full = design.rate(name, output) >= FULL_RATE * design.root_rate(name)
                part = "buffers at full rate" if full else "buffers after gates"
            tree_parts[part]["cells"] += 1
            tree_parts[part]["power"] += mw(watts)
            continue
        row = units[unit.get(name, "(unattributed)")]
        row["cells"] += 1
        if kind == "register":
            row["registers"] += 1
            pin_part = min(watts, energy.get(netlist.cells[name], 0.0) * design.pin_rate(name, "CLK"))
            row["clock_pins"] += mw(pin_part)
            row["flops"] += mw(watts - pin_part)
        else:
            row["logic"] += mw(watts)
            if inserted(name):
                row["inserted"] += mw(watts)
    for row in units.values():
        row["total"] = row["clock_pins"] + row["flops"] + row["logic"]
    result["units"] = dict(units)
    result["clock_tree"] = clock_tree
    result["tree_parts"] = dict(tree_parts)
    result["physical"] = physical
    result["energy"] = {cell: (quiet[cell], joules) for cell, joules in energy.items()}

    # Clock gating
    roots = Counter()
    gating = defaultdict(lambda: {"registers": 0, "edges": 0.0, "full": 0.0, "data": 0.0,
                                  "output": 0.0, "held": 0, "held_power": 0.0,
                                  "held_pins": 0.0, "gates": 0, "gate_power": 0.0})
    groups = defaultdict(lambda: {"registers": 0, "power": 0.0, "pins": 0.0, "data": 0.0})
    for name, kind in design.kind.items():
        if kind == "gate":
            row = gating[unit.get(name, "(unattributed)")]
            row["gates"] += 1
            row["gate_power"] += mw(power[name])
        if kind != "register":
            continue
        root, root_rate = design.root[name]
        roots[(root, root_rate)] += 1
        reference = root_rate if root_rate > 0 else clock_rate
        clock = design.pin_rate(name, "CLK")
        outputs = [design.rate(name, pin) for pin in netlist.pins[name] if design.is_output(name, pin)]
        output = max(outputs) if outputs else 0.0
        # Toggles per clock cycle, two clock edges
        data = 2 * design.pin_rate(name, "D") / reference
        row = gating[unit.get(name, "(unattributed)")]
        row["registers"] += 1
        row["edges"] += clock
        row["full"] += reference
        row["data"] += data
        row["output"] += 2 * output / reference
        if clock >= FULL_RATE * reference and output < HOLD_RATE * reference:
            pin_part = min(power[name], energy.get(netlist.cells[name], 0.0) * clock)
            row["held"] += 1
            row["held_power"] += mw(power[name])
            row["held_pins"] += mw(pin_part)
            group = groups[stem_of(name)]
            group["registers"] += 1
            group["power"] += mw(power[name])
            group["pins"] += mw(pin_part)
            group["data"] += data
    for group in groups.values():
        group["data"] /= group["registers"]
    result["gating"] = dict(gating)
    result["groups"] = dict(groups)
    result["roots"] = roots

    # Cells by threshold and by name
    thresholds = defaultdict(lambda: {"cells": 0, "leakage": 0.0, "total": 0.0})
    kinds = defaultdict(lambda: {"cells": 0, "total": 0.0, "scan": 0.0})
    for name, kind in design.kind.items():
        if kind in ("macro", "physical"):
            continue
        match = STANDARD_CELL.search(netlist.cells[name])
        row = thresholds[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)]]
        row["cells"] += 1
        row["leakage"] += mw(instances[name]["leakage"])
        row["total"] += mw(power[name])
        if "." not in name and name not in design.clock_tree:
            label = re.sub(r"_?\d+$", "", name) if inserted(name) else "synthesized"
            kinds[label]["cells"] += 1
            kinds[label]["total"] += mw(power[name])
            if design.ends_at(name) == {"SI"}:
                kinds[label]["scan"] += mw(power[name])
    result["thresholds"] = dict(thresholds)
    result["kinds"] = dict(kinds)

    # Reconciliation with the report
    checks = result["checks"]

    def check(label, value, figure, tolerance):
        ok = abs(value - figure) <= tolerance
        checks.append((label, value, figure, ok))

    for part in ("internal", "switching", "leakage"):
        check(f"{part} power of every instance", sum(mw(row[part]) for row in instances.values()),
              figures[f"{part}_power_mw"], TOLERANCE_MW)
    macro_sum = sum(macro["figure"] for macro in macros)
    check("macro rows", macro_sum, figures["macro_power_mw"], TOLERANCE_MW)
    clock_sum = clock_tree["buffers"] + clock_tree["gates"]
    register_sum = sum(row["clock_pins"] + row["flops"] for row in units.values())
    logic_sum = sum(row["logic"] for row in units.values()) + physical
    check("clock tree row", clock_sum, figures["clock_power_mw"],
          max(TOLERANCE_MW, GROUP_TOLERANCE * figures["clock_power_mw"]))
    check("registers", register_sum, figures["sequential_power_mw"],
          max(TOLERANCE_MW, GROUP_TOLERANCE * figures["sequential_power_mw"]))
    check("logic and physical cells", logic_sum, figures["combinational_power_mw"],
          max(TOLERANCE_MW, GROUP_TOLERANCE * figures["combinational_power_mw"]))
    check("all rows", clock_sum + register_sum + logic_sum + macro_sum, figures["power_mw"],
          TOLERANCE_MW)
    return result


# ============================================================================
# Tables
# ============================================================================

def number(value, digits=3):
    if value is None:
        return "-"
    if abs(value) < 0.5 * 10 ** -digits:
        value = 0.0
    return f"{value:,.{digits}f}"


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}%"


def tables(result):
    figures = result["figures"]
    name = result["name"]
    out = []
    total = figures["power_mw"]

    rows = [("Total", number(figures["power_mw"])),
            ("Clock", number(figures["clock_power_mw"])),
            ("Sequential", number(figures["sequential_power_mw"])),
            ("Combinational", number(figures["combinational_power_mw"])),
            ("Macro", number(figures["macro_power_mw"])),
            ("Internal", number(figures["internal_power_mw"])),
            ("Switching", number(figures["switching_power_mw"])),
            ("Leakage", number(figures["leakage_power_mw"])),
            ("Workload (ns)", number(figures["workload_ns"], 1))]
    out.append((f"Figures of {name} (mW unless stated).", ["Figure", "Value"], rows))

    rows = []
    for macro in result["macros"]:
        rows.append((macro["name"], macro["cell"], number(macro["internal"]),
                     number(macro["switching"]), number(macro["leakage"]),
                     number(macro["liberty"]), number(macro["fixed"]), macro["source"],
                     number(macro["figure"]), number(macro["pj_per_edge"])))
    if rows:
        rows.append(("Sum", "", "", "", "",
                     number(sum(m["liberty"] for m in result["macros"])),
                     number(sum(m["fixed"] for m in result["macros"])), "",
                     number(sum(m["figure"] for m in result["macros"])), ""))
        rows.append(("macro_power_mw", "", "", "", "", "", "", "",
                     number(figures["macro_power_mw"]), ""))
        out.append((f"Macros of {name}: Liberty power from the power table, the added power and "
                    "its source, and the internal energy per clock edge (mW, pJ).",
                    ["Macro", "Cell", "Internal", "Switching", "Leakage", "Liberty", "Added",
                     "Source", "Figure", "pJ/edge"], rows))

    rows = []
    units = sorted(((unit, row) for unit, row in result["units"].items() if unit != "(unattributed)"),
                   key=lambda item: -item[1]["total"])
    if "(unattributed)" in result["units"]:
        units.append(("(unattributed)", result["units"]["(unattributed)"]))
    for unit, row in units:
        rows.append((unit, f"{row['cells']:,}", f"{row['registers']:,}", number(row["clock_pins"]),
                     number(row["flops"]), number(row["logic"]), number(row["inserted"]),
                     number(row["total"]), percent(row["total"] / total)))
    tree = result["clock_tree"]
    clock = tree["buffers"] + tree["gates"]
    rows.append((f"clock tree ({tree['gate_count']} gates)", f"{tree['cells']:,}", "-", "-", "-",
                 "-", "-", number(clock), percent(clock / total)))
    for macro in result["macros"]:
        rows.append((f"{macro['name']} ({macro['cell']})", "1", "-", "-", "-", "-", "-",
                     number(macro["figure"]), percent(macro["figure"] / total)))
    if result["physical"]:
        rows.append(("fill, taps, decaps", "-", "-", "-", "-", number(result["physical"]), "-",
                     number(result["physical"]), percent(result["physical"] / total)))
    summed = (sum(row["total"] for row in result["units"].values()) + clock
              + sum(m["figure"] for m in result["macros"]) + result["physical"])
    rows.append(("Sum", f"{sum(r['cells'] for r in result['units'].values()) + tree['cells']:,}",
                 f"{sum(r['registers'] for r in result['units'].values()):,}",
                 number(sum(r["clock_pins"] for r in result["units"].values())),
                 number(sum(r["flops"] for r in result["units"].values())),
                 number(sum(r["logic"] for r in result["units"].values()) + result["physical"]),
                 number(sum(r["inserted"] for r in result["units"].values())),
                 number(summed), percent(summed / total)))
    out.append((f"Power of {name} by unit (mW). Clock pins is the registers' internal power at "
                "their clock pins, and Registers the rest of their power. Inserted is the part of "
                "Logic in buffers that the layout flow added.",
                ["Unit", "Cells", "Regs", "Clock pins", "Registers", "Logic", "Inserted", "Total",
                 "Share"], rows))

    rows = []
    gating = sorted(result["gating"].items(), key=lambda item: -item[1]["held_power"])
    for unit, row in gating:
        gated = 1 - row["edges"] / row["full"] if row["full"] else None
        count = row["registers"] or 1
        rows.append((unit, f"{row['registers']:,}", percent(gated),
                     number(row["data"] / count, 3), number(row["output"] / count, 3),
                     f"{row['held']:,}", number(row["held_power"]), number(row["held_pins"]),
                     f"{row['gates']}", number(row["gate_power"])))
    everything = result["gating"].values()
    edges = sum(r["edges"] for r in everything)
    full = sum(r["full"] for r in everything)
    count = sum(r["registers"] for r in everything) or 1
    rows.append(("Sum", f"{sum(r['registers'] for r in everything):,}",
                 percent(1 - edges / full if full else None),
                 number(sum(r["data"] for r in everything) / count, 3),
                 number(sum(r["output"] for r in everything) / count, 3),
                 f"{sum(r['held'] for r in everything):,}",
                 number(sum(r["held_power"] for r in everything)),
                 number(sum(r["held_pins"] for r in everything)),
                 f"{sum(r['gates'] for r in everything)}",
                 number(sum(r["gate_power"] for r in everything))))
    out.append((f"Clock gating of {name} by unit: the share of register clock edges gated off, "
                "the mean toggles of a register's data input and output per clock cycle, and the "
                "registers clocked at full rate while their output holds (mW).",
                ["Unit", "Regs", "Gated off", "D toggles", "Q toggles", "Holding", "Their power",
                 "Their clock pins", "Gates", "Gate power"], rows))

    rows = []
    for (root, rate), count in sorted(result["roots"].items(), key=lambda item: -item[1]):
        rows.append((root, number(rate / 1e9, 4), f"{count:,}"))
    out.append((f"Clock sources of the registers of {name}, against which gating is measured "
                "(toggles per ns).", ["Source", "Toggles/ns", "Registers"], rows))

    rows = []
    for part in ("buffers at full rate", "buffers after gates", "clock gates"):
        row = result["tree_parts"].get(part)
        if row:
            rows.append((part, f"{row['cells']:,}", number(row["power"])))
    rows.append(("Sum", f"{sum(r['cells'] for r in result['tree_parts'].values()):,}",
                 number(sum(r["power"] for r in result["tree_parts"].values()))))
    out.append((f"Clock tree of {name}: buffers that run at their source's rate, buffers after "
                "clock gates, and the gates (mW).", ["Part", "Cells", "Power"], rows))

    rows = [(cell, f"{count:,}", number(1e15 * joules, 3))
            for cell, (count, joules) in sorted(result["energy"].items())]
    out.append((f"Internal energy per clock edge of the register cells of {name}, from the "
                "registers whose data and output do not toggle (fJ). A cell without such a "
                "register takes its least ratio.", ["Cell", "At rest", "Energy"], rows))

    rows = []
    groups = sorted(result["groups"].items(), key=lambda item: -item[1]["power"])
    for stem, group in groups[:result["largest"]]:
        rows.append((stem, f"{group['registers']:,}", number(group["data"], 2),
                     number(group["power"]), number(group["pins"])))
    if len(groups) > result["largest"]:
        rest = [group for _, group in groups[result["largest"]:]]
        rows.append((f"{len(rest)} other groups", f"{sum(g['registers'] for g in rest):,}", "",
                     number(sum(g["power"] for g in rest)), number(sum(g["pins"] for g in rest))))
    if rows:
        out.append((f"Largest groups of registers of {name} clocked while holding, with the mean "
                    "toggles of their data input per clock cycle (mW).",
                    ["Register", "Regs", "D toggles", "Power", "Clock pins"], rows))

    # A gated macro sees only some of its source's edges, so the idle share is
    # taken of the edges that reach its clock pin.
    def idle_share(macro):
        if macro["clock_share"] is None:
            raise Miss(f"macro {macro['name']} has no clock pin with a traced source")
        if macro["clock_share"] == 0:
            return 0.0
        return max(0.0, 1 - macro["enable_duty"] / macro["clock_share"])

    rows = []
    for macro in result["macros"]:
        if macro["enable_duty"] is None:
            continue
        idle = idle_share(macro)
        rows.append((macro["name"], percent(macro["enable_duty"]),
                     percent(macro["clock_share"] or 0.0), percent(idle),
                     number(macro["internal"]), number(macro["internal"] * idle)))
    if rows:
        wasted = sum(macro["internal"] * idle_share(macro) for macro in result["macros"]
                     if macro["enable_duty"] is not None)
        rows.append(("Sum", "", "", "", number(sum(m["internal"] for m in result["macros"]
                                                 if m["enable_duty"] is not None)), number(wasted)))
        out.append((f"SRAM clock edges of {name} with chip enable low, and the internal power "
                    "that they draw (mW).",
                    ["Macro", "ce_in high", "Edges at pin", "Edges idle", "Internal", "Idle edges"],
                    rows))

    rows = []
    for threshold in ("SLVT", "LVT", "RVT"):
        row = result["thresholds"].get(threshold)
        if row:
            rows.append((threshold, f"{row['cells']:,}", number(row["leakage"], 4),
                         number(row["total"])))
    out.append((f"Standard cells of {name} by threshold (mW).",
                ["Threshold", "Cells", "Leakage", "Total"], rows))

    rows = []
    for label, row in sorted(result["kinds"].items(), key=lambda item: -item[1]["total"]):
        rows.append((label, f"{row['cells']:,}", number(row["total"]), number(row["scan"])))
    out.append((f"Cells of {name} with flat names outside the clock tree, by name, and the part "
                "of them in buffer chains that end only at scan inputs (mW).",
                ["Name", "Cells", "Total", "Into SI only"], rows))

    rows = []
    for label, value, figure, ok in result["checks"]:
        rows.append((label, number(value), number(figure), number(value - figure),
                     "ok" if ok else "MISS"))
    out.append((f"Rows of {name} against the report's figures (mW).",
                ["Sum", "Rows", "Figure", "Difference", "Result"], rows))
    return out


def text_table(intro, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = [intro, ""]
    for index, row in enumerate([headers] + list(rows)):
        cells = [str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                 for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def literal(cell):
    # Names go in as literals, or a trailing underscore reads as a link.
    name, space, rest = cell.partition(" ")
    if re.search(r"[_.$\[]", name) and not name.startswith("("):
        name = f"``{name}``"
    return name + space + rest


def rst_table(intro, headers, rows):
    rows = [(literal(row[0]),) + tuple(row[1:]) for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule]
    for index, row in enumerate([headers] + list(rows)):
        cells = [str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                 for position, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by figure and unit.")
    parser.add_argument("run", type=Path, help="sign-off run folder, build/signoff/NAME")
    parser.add_argument("netlist", type=Path, help="the level's final netlist")
    parser.add_argument("--limits", type=Path, help="limits file with the added macro powers")
    parser.add_argument("--rst", type=Path, help="write the tables as reStructuredText")
    parser.add_argument("--largest", type=int, default=12, help="groups of holding registers listed")
    arguments = parser.parse_args()

    label = arguments.run.name
    try:
        result = breakdown(arguments.run, arguments.netlist, arguments.limits)
    except Miss as miss:
        print(f"MISS  power {label}: {miss}", flush=True)
        return 1
    result["largest"] = arguments.largest

    output = tables(result)
    print("\n".join(text_table(*table) for table in output))
    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n".join(rst_table(*table) for table in output))

    misses = [label_ for label_, _, _, ok in result["checks"] if not ok]
    if misses:
        hint = "" if arguments.limits else ", and no limits file gave the added macro powers"
        print(f"MISS  power {label}: rows differ from the report's figures in {', '.join(misses)}{hint}")
        return 1
    print(f"ok    power {label}: {result['figures']['power_mw']:.3f} mW, rows add up to the "
          "report's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
