#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py  Scan chains of a netlist and their shift testbench
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque

# Chains of the specification by level
CHAINS = {"scrb_subch": 8, "scrb_top": 52}

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
ENABLE_GATE = re.compile(r"^N?AND\d")
PATTERN_BITS = 96

# Hold repair can string long runs of buffers between two scan flops.
MAX_BUFFERS = 200


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;#=]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = {}
        self.enables = set()

    def add_load(self, net, inst, pin):
        self.loads.setdefault(net, []).append((inst, pin))


def parse_bits(items, start):
    """One connection expression as a list of bit nets, MSB first."""
    bits = []
    index = start
    if items[index] == "{":
        index += 1
        while items[index] != "}":
            if items[index] == ",":
                index += 1
                continue
            name = items[index]
            index += 1
            if index < len(items) and items[index] == "[":
                name += "[" + items[index + 1] + "]"
                index += 3
            bits.append(name)
        return bits, index + 1
    if items[index] == ")":
        return [], index
    name = items[index]
    index += 1
    if items[index] == "[":
        if items[index + 2] == ":":
            high, low = int(items[index + 1]), int(items[index + 3])
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return bits, index + 5
        name += "[" + items[index + 1] + "]"
        index += 3
    return [name], index


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"scan: {error}")
        items = tokens(text)
        index = 0
        module = None
        while index < len(items):
            item = items[index]
            if item == "module":
                module = Module(items[index + 1])
                modules[module.name] = module
                index = items.index(";", index) + 1
            elif item == "endmodule":
                module = None
                index += 1
            elif module is not None and item in ("input", "output", "inout", "wire"):
                end = items.index(";", index)
                declaration = items[index + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                if item != "wire":
                    for name in declaration:
                        if name != ",":
                            module.ports[name] = (item, width)
                index = end + 1
            elif module is not None and item == "assign":
                end = items.index(";", index)
                target, _ = parse_bits(items, index + 1)
                equal = items.index("=", index)
                source, _ = parse_bits(items, equal + 1)
                if len(target) == len(source):
                    for left, right in zip(target, source):
                        module.add_load(right, ("assign", left), "A")
                index = end + 1
            elif module is not None and index + 2 < len(items) and items[index + 2] == "(":
                cell, name = item, items[index + 1]
                index += 3
                pins = {}
                while items[index] != ")":
                    if items[index] == ".":
                        pin = items[index + 1]
                        bits, index = parse_bits(items, index + 3)
                        pins[pin] = bits
                        index += 1
                    else:
                        index += 1
                instance = (cell, name, pins)
                module.instances.append(instance)
                index = items.index(";", index) + 1
            else:
                index += 1
    for module in modules.values():
        for position, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    module.add_load(net, position, (pin, len(bits) - 1 - offset))
    return modules


# ============================================================================
# Chain tracing
# ============================================================================

def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def enable_nets(module):
    """Nets that carry scan_en, through the buffers of its tree."""
    found = set()
    queue = deque(port_bits(module, "scan_en"))
    while queue:
        net = queue.popleft()
        if net in found:
            continue
        found.add(net)
        for inst, pin in module.loads.get(net, []):
            if isinstance(inst, tuple):
                queue.append(inst[1])
                continue
            cell, name, pins = module.instances[inst]
            if BUFFER.match(cell) and pin[0] == "A":
                queue.append(pins["Y"][0])
    return found


def next_stop(module, modules, net, chain_ports):
    """Nearest scan input, partition scan pin or scan output after a net.

    The path may run through buffers, inverters, and AND gates whose other
    inputs are scan_en, which is high while the chains shift."""
    enables = module.enables
    queue = deque([(net, 0, 0)])
    seen = {net}
    while queue:
        current, inversion, depth = queue.popleft()
        if current in chain_ports:
            return ("port", current, inversion)
        stops = []
        passes = []
        for inst, pin in module.loads.get(current, []):
            if isinstance(inst, tuple):
                passes.append((inst[1], 0))
                continue
            cell, name, pins = module.instances[inst]
            pin_name, bit = pin
            if SCAN_FLOP.match(cell) and pin_name == "SI":
                stops.append(("flop", inst, inversion))
            elif cell in modules and pin_name == "scan_in":
                stops.append(("block", (inst, bit), inversion))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin_name == "A":
                passes.append((pins["Y"][0], 1 if INVERTER.match(cell) else 0))
            elif ENABLE_GATE.match(cell) and "Y" in pins and all(
                    bits[0] in enables for other, bits in pins.items()
                    if other not in (pin_name, "Y") and bits):
                passes.append((pins["Y"][0], 1 if cell.startswith("N") else 0))
        if len(stops) > 1:
            return ("fanout", current, inversion)
        if stops:
            return stops[0]
        if depth < MAX_BUFFERS:
            for output, invert in passes:
                if output not in seen:
                    seen.add(output)
                    queue.append((output, inversion ^ invert, depth + 1))
    return None


def trace(module, modules, block_chains):
    """Each chain from scan_in[i] to scan_out[i]: flops, inversion, fault."""
    chains = []
    outputs = set(port_bits(module, "scan_out"))
    module.enables = enable_nets(module)
    for index, start in enumerate(port_bits(module, "scan_in")):
        flops = 0
        inversion = 0
        fault = None
        net = start
        visited = set()
        members = []
        while True:
            stop = next_stop(module, modules, net, outputs)
            if stop is None:
                fault = f"ends at {net}"
                break
            kind, where, invert = stop
            inversion ^= invert
            if kind == "port":
                if where != f"scan_out[{index}]":
                    fault = f"leaves at {where}"
                break
            if kind == "fanout":
                fault = f"forks at {where}"
                break
            if kind == "flop":
                if where in visited:
                    fault = "loops"
                    break
                visited.add(where)
                members.append(module.instances[where][1])
                flops += 1
                inversion ^= 1
                net = module.instances[where][2]["QN"][0]
            else:
                inst, bit = where
                cell, name, pins = module.instances[inst]
                inner = block_chains[cell][bit]
                if inner["fault"]:
                    fault = f"{name} chain {bit} {inner['fault']}"
                    break
                members.append(f"{name} chain {bit} ({inner['flops']} flops)")
                flops += inner["flops"]
                inversion ^= inner["inversion"]
                width = len(pins["scan_out"])
                net = pins["scan_out"][width - 1 - bit]
        chains.append({"flops": flops, "inversion": inversion, "fault": fault, "members": members})
    return chains


def scan_flops(module, modules):
    count = 0
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += scan_flops(modules[cell], modules)
    return count


# ============================================================================
# Testbench
# ============================================================================

def testbench(module, chains, label):
    lines = [
        "// " + "-" * 76,
        f"// scrb_scan_tb.sv  Shift test of the {module.name} chains",
        "// " + "-" * 76,
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scrb_scan_tb;",
        "",
    ]
    for name, (direction, width) in module.ports.items():
        range_text = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  logic{range_text} {name};")
    count = len(chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inversions = ", ".join(str(chain["inversion"]) for chain in chains)
    longest = max(chain["flops"] for chain in chains)
    shortest = min(chain["flops"] for chain in chains)
    lines += [
        "",
        f"  {module.name} dut (.*);",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int BITS   = {PATTERN_BITS};",
        f"  localparam int CYCLES = {longest} + BITS + 1;",
        f"  localparam int FIRST_STROBE = {shortest};",
        f"  int length    [CHAINS] = '{{{lengths}}};",
        f"  bit inversion [CHAINS] = '{{{inversions}}};",
        "",
        "  // Pattern bit of a chain and shift cycle",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int unsigned value;",
        "    value = cycle * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h2545F491;",
        "    value = value ^ (value >> 15);",
        "    value = value * 32'h2C1B3C6D;",
        "    value = value ^ (value >> 12);",
        "    return value[7];",
        "  endfunction",
        "",
        "  always #2.5 clk = ~clk;",
        "",
        "  int mismatches [CHAINS];",
        "  int unknown    [CHAINS];",
        "",
        "  // Capture mode gives the path from scan_en to scan_out two periods,",
        "  // because the tester raises scan_en a whole period before it strobes.",
        "  // +late_enable breaks that order once, as a bad input.",
        "  bit late_enable;",
        "  bit enable_before;",
        "  int early_strobes;",
        "",
        "  initial begin",
    ]
    for name, (direction, width) in module.ports.items():
        if direction == "input" and name not in ("clk", "scan_in", "scan_en", "test_mode"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    clk       = 1'b0;",
        "    scan_en   = 1'b1;",
        "    test_mode = 1'b1;",
        "    scan_in   = '0;",
        "    late_enable   = $test$plusargs(\"late_enable\");",
        "    enable_before = 1'b0;",
        "    early_strobes = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches[chain] = 0;",
        "      unknown[chain]    = 0;",
        "    end",
        "",
        "    // A bit driven before edge k leaves the last flop after edge",
        "    // k + length - 1, so it is seen at scan_out in cycle k + length.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      if (late_enable && cycle == FIRST_STROBE) begin",
        "        scan_en = 1'b1;",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        int sent;",
        "        sent = cycle - length[chain];",
        "        if (sent >= 0 && sent < BITS) begin",
        "          assert (enable_before) else early_strobes++;",
        "          if ($isunknown(scan_out[chain])) begin",
        "            unknown[chain]++;",
        "          end else if (scan_out[chain] !== (pattern(chain, sent) ^ inversion[chain])) begin",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      end",
        "      if (late_enable && cycle == FIRST_STROBE - 1) begin",
        "        scan_en = 1'b0;",
        "      end",
        "      enable_before = scan_en;",
        "    end",
        "",
        "    if (early_strobes) begin",
        '      $display("MISS  scan %0d strobes of scan_out less than one clk period after scan_en rose", early_strobes);',
        '      $error("scan_out strobed early");',
        "    end",
        "",
        "    begin",
        "      int broken;",
        "      broken = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (mismatches[chain] || unknown[chain]) begin",
        "          broken++;",
        '          $display("MISS  chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown",',
        "                   chain, length[chain], mismatches[chain], BITS, unknown[chain]);",
        "        end",
        "      end",
        "      if (broken || early_strobes) begin",
        f'        $display("MISS  scan {label}: %0d of %0d chains broken", broken, CHAINS);',
        '        $error("broken scan chains");',
        "      end else begin",
        f'        $display("ok    scan {label}: %0d chains shift %0d bits each, lengths as traced", CHAINS, BITS);',
        "      end",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label")
    parser.add_argument("--order", help="file for each chain's order from scan_in to scan_out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan: no module {arguments.top} in {' '.join(arguments.netlists)}")
    module = modules[arguments.top]
    for name in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in module.ports:
            sys.exit(f"scan: {arguments.top} has no port {name}")

    block_chains = {}
    for name, block in modules.items():
        if name != arguments.top:
            block_chains[name] = trace(block, modules, {})
    chains = trace(module, modules, block_chains)

    misses = 0
    with open(arguments.report, "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'inverts':>7}  fault\n")
        for index, chain in enumerate(chains):
            report.write(f"{index:>5} {chain['flops']:>6} {chain['inversion']:>7}  {chain['fault'] or ''}\n")
            if chain["fault"]:
                print(f"MISS  chain {index}: {chain['fault']}")
                misses += 1
        expected = CHAINS.get(arguments.top)
        if expected is not None and len(chains) != expected:
            print(f"MISS  chains: {len(chains)} found, the specification gives {expected}")
            misses += 1
        stitched = sum(chain["flops"] for chain in chains)
        total = scan_flops(module, modules)
        report.write(f"\n{stitched} of {total} scan flops in chains\n")
        if stitched != total:
            print(f"MISS  chains: {stitched} of {total} scan flops stitched")
            misses += 1
    if misses:
        print(f"MISS  scan {arguments.top}: the netlist's chains are broken")
        return 1

    if arguments.order:
        with open(arguments.order, "w") as order:
            order.write(f"# Scan chains of {arguments.top} from scan_in to scan_out, written by scripts/scan_bench.py\n")
            for index, chain in enumerate(chains):
                order.write(f"# chain {index}: {chain['flops']} flops\n")
                for position, member in enumerate(chain["members"]):
                    order.write(f"{index} {position} {member}\n")

    with open(arguments.bench, "w") as bench:
        bench.write(testbench(module, chains, arguments.label or arguments.top))
    lengths = [chain["flops"] for chain in chains]
    print(f"traced {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {stitched} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
