#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep_rtl.py  Prefixed RTL copies, lockstep wrapper and run list
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

TOP = "scrb_top"

DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
PORT = re.compile(r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?$")

# Payloads that the core reset does not hold, and the valid that qualifies
# each (Friarbird-SCRB Interface, section 4.6)
UNHELD = {"rsp_data": "rsp_valid", "wb_addr": "wb_valid", "wb_data": "wb_valid"}

# Cycles of a reset after which every output holds its reset value
# (Friarbird-SCRB Interface, section 4.6)
RESET_SETTLE = 6


def fail(text):
    print(f"MISS  lockstep: {text}")
    sys.exit(2)


# ============================================================================
# Prefixed copies
# ============================================================================

def prefix_copies(sources, prefix, out_dir):
    texts = {}
    for source in sources:
        if not source.is_file():
            fail(f"source {source} not found")
        texts[source] = source.read_text()

    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if TOP not in names:
        fail(f"no module {TOP} among {len(sources)} sources")

    # Longest first, so that a name never matches inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source, text in texts.items():
        target = out_dir / source.name
        if target in written:
            fail(f"two sources named {source.name}")
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        written.append(target)
    return written, names


# ============================================================================
# Top ports
# ============================================================================

def top_ports(path, module):
    text = path.read_text()
    start = re.search(r"\bmodule\s+" + module + r"\b[^(]*\(", text)
    if not start:
        fail(f"module {module} not found in {path}")
    end = text.index(");", start.end())
    ports = []
    for line in text[start.end():end].splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = PORT.match(line)
        if not match:
            fail(f"port line not understood in {path}: {line}")
        direction, packed, name = match.groups()
        ports.append((direction, packed or "", name))
    return ports


def width(packed):
    if not packed:
        return 1
    high, low = (int(value) for value in packed.strip("[]").split(":"))
    return abs(high - low) + 1


def qualifier(name, outputs):
    for payload, valid in UNHELD.items():
        if name.endswith("_" + payload):
            qualifying = name[: -len(payload)] + valid
            if qualifying in outputs:
                return qualifying
    return None


# ============================================================================
# Wrapper
# ============================================================================

def ruled(title):
    return ["  // " + "=" * 74, f"  // {title}", "  // " + "=" * 74, ""]


def wrapper(ports, delayed):
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    output_names = {port[2] for port in outputs}
    column = max(len(port[1]) for port in ports)
    name_column = max(len(port[2]) for port in ports)
    bits = sum(width(port[1]) for port in outputs)

    lines = [
        "// " + "-" * 76,
        f"// {TOP}.sv  Lockstep of release 1.2 and the grade",
        "// " + "-" * 76,
        "",
        f"module {TOP} (",
    ]
    for index, (direction, packed, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction:<6} logic {packed:<{column}} {name}{comma}")
    lines += [");", ""]

    lines += ruled("Copies")
    for side in ("reference", "grade"):
        for _, packed, name in outputs:
            lines.append(f"  logic {packed:<{column}} {side}_{name};")
            if side == "grade" and name == delayed:
                lines.append(f"  logic {packed:<{column}} grade_{name}_early;")
    lines.append("")

    for instance, side in (("u_reference", "reference"), ("u_grade", "grade")):
        lines.append(f"  {side}_{TOP} {instance} (")
        connections = [f"    .{name:<{name_column}} ({name})" for _, _, name in inputs]
        for _, _, name in outputs:
            net = f"{side}_{name}" + ("_early" if side == "grade" and name == delayed else "")
            connections.append(f"    .{name:<{name_column}} ({net})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    if delayed:
        lines += [
            f"  // Bad case: the grade's {delayed} one core cycle late",
            "  always_ff @(posedge clk) begin",
            f"    grade_{delayed} <= grade_{delayed}_early;",
            "  end",
            "",
        ]

    lines += ruled("Outputs from the grade")
    for _, _, name in outputs:
        lines.append(f"  assign {name:<{name_column}} = grade_{name};")
    lines.append("")

    lines += ruled("Comparison")
    lines += [
        "  // Every output is taken at the rising edge of clk, before the edge's",
        "  // updates, as the controller and the bus master take it. The bus side",
        "  // changes at these edges too, because axi_clk is divided from clk.",
        "  longint unsigned lockstep_cycle      = 0;",
        "  longint unsigned lockstep_compared   = 0;",
        "  longint unsigned lockstep_mismatches = 0;",
        "  int              lockstep_reset      = 0;",
        "  bit              lockstep_random     = 0;",
        "  bit              lockstep_on         = 1;",
        "",
        "  // From random register values the two copies start apart. Such a run is",
        f"  // compared from cycle {RESET_SETTLE + 1} of a reset of rst_n and axi_rst_n together, by",
        "  // which every output holds its reset value, and the payloads that the",
        "  // core reset does not hold are compared while their valid is high.",
        "  initial begin",
        "    lockstep_random = $test$plusargs(\"lockstep_random_start\");",
        "    lockstep_on     = !lockstep_random;",
        "  end",
        "",
        "  function automatic void lockstep_miss(string port, string reference_value, string grade_value);",
        "    lockstep_mismatches++;",
        "    if (lockstep_mismatches == 1)",
        "      $error(\"LOCKSTEP MISMATCH %s in cycle %0d (%0.3f ns): release 1.2 %s, grade %s\",",
        "             port, lockstep_cycle, $realtime, reference_value, grade_value);",
        "  endfunction",
        "",
        "  always @(posedge clk) begin",
        "    lockstep_cycle++;",
        "    if (lockstep_on) begin",
        "      lockstep_compared++;",
    ]
    for _, _, name in outputs:
        valid = qualifier(name, output_names)
        guard = f"(!lockstep_random || reference_{valid} || grade_{valid}) && " if valid else ""
        lines += [
            f"      if ({guard}reference_{name} !== grade_{name})",
            f"        lockstep_miss(\"{name}\", $sformatf(\"'h%h\", reference_{name}), $sformatf(\"'h%h\", grade_{name}));",
        ]
    lines += [
        "    end else begin",
        "      lockstep_reset = (!rst_n && !axi_rst_n) ? lockstep_reset + 1 : 0;",
        f"      lockstep_on    = (lockstep_reset >= {RESET_SETTLE});",
        "    end",
        "  end",
        "",
        "  final begin",
        f"    $display(\"LOCKSTEP %0d of %0d cycles compared, {len(outputs)} output ports, {bits} bits, %0d mismatches%s\",",
        "             lockstep_compared, lockstep_cycle, lockstep_mismatches,",
        "             lockstep_random ? \", random start\" : \"\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# File lists and runs
# ============================================================================

def file_list(path, files):
    path.write_text("".join(f"{name}\n" for name in files))


def run_name(plusargs):
    words = []
    for word in plusargs.split():
        if word.startswith("+test="):
            words.append(word[len("+test="):])
        elif word.startswith("+seed="):
            words.append(word[1:])
    return ",".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-design", required=True)
    parser.add_argument("--reference-root", required=True)
    parser.add_argument("--grade-design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default="")
    parser.add_argument("--own-bench", default="")
    parser.add_argument("--seeds", default="")
    parser.add_argument("--random-start-arg", default="")
    parser.add_argument("--delay", default="")
    parser.add_argument("--only-run", default="")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    reference = json.loads(pathlib.Path(args.reference_design).read_text())
    grade = json.loads(pathlib.Path(args.grade_design).read_text())

    copies = []
    for side, design, root in (("reference", reference, pathlib.Path(args.reference_root)),
                               ("grade", grade, pathlib.Path("."))):
        written, names = prefix_copies([root / name for name in design["files"]], side + "_", out / side)
        copies += written
        print(f"{side:<10} {len(written)} files, {len(names)} modules and packages")

    reference_ports = top_ports(out / "reference" / f"{TOP}.sv", "reference_" + TOP)
    grade_ports = top_ports(out / "grade" / f"{TOP}.sv", "grade_" + TOP)
    if reference_ports != grade_ports:
        changed = sorted(set(reference_ports) ^ set(grade_ports), key=lambda port: port[2])
        fail("the grade's ports differ from release 1.2's: " + ", ".join(" ".join(port) for port in changed[:8]))
    outputs = [port[2] for port in reference_ports if port[0] == "output"]
    if args.delay and args.delay not in outputs:
        fail(f"no output port {args.delay}")
    (out / f"{TOP}.sv").write_text(wrapper(reference_ports, args.delay))

    models = args.models.split()
    design = models + [str(path) for path in copies] + [str(out / f"{TOP}.sv")]
    bench = grade["bench"]["files"]
    file_list(out / "bench.f", design + bench)
    own = [name for name in bench if name.startswith("model/")] + args.own_bench.split()
    file_list(out / "own.f", design + own)

    # One run a line: bench, log name, plusargs
    period = next(clock["period_ns"] for clock in grade["clocks"] if clock["port"] == "clk")
    runs = []
    for plusargs in grade["bench"]["plusargs"]:
        name = run_name(plusargs)
        if args.random_start_arg and args.random_start_arg in plusargs.split():
            plusargs += " +lockstep_random_start"
        runs.append(("bench", name, f"{plusargs} +period_ns={period:g}"))
    for seed in args.seeds.split():
        runs.append(("own", f"seed{seed}", f"+seed={seed} +period_ns={period:g}"))
    if args.only_run:
        runs = [run for run in runs if run[1] == args.only_run]
        if not runs:
            fail(f"no run {args.only_run}")
    (out / "runs.txt").write_text("".join(f"{bench} {name} {plusargs}\n" for bench, name, plusargs in runs))
    print(f"wrapper    {len(outputs)} outputs{', ' + args.delay + ' delayed' if args.delay else ''}, {len(runs)} runs")


if __name__ == "__main__":
    main()
