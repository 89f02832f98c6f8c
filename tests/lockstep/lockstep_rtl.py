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

# Read data fields that revision 3 adds, left out of the comparison of
# s_axi_rdata by the address of the read, as (option name, label, bits).
# Field 0 is the compared remainder.
REVISION3_FIELDS = [
    ("", "", "32'h0000_0000"),
    ("id", "ID revision", "32'h0000_FFFF"),
    ("ctrl", "CTRL[1]", "32'h0000_0002"),
    ("status", "partition STATUS[2]", "32'h0000_0004"),
    ("copy", "statistic copy", "32'hFFFF_FFFF"),
    ("statistic", "statistic after a clear", "32'hFFFF_FFFF"),
]


# Bus readies that revision 3 holds low in the first cycle of the AXI slave's
# reset, where release 1.2 can still raise them
REVISION3_READIES = ["s_axi_awready", "s_axi_wready", "s_axi_arready"]

# Runs of the revision 3 bench that set PAT_HOLD and check its effect, which
# the stimulus keeps from both copies
REVISION3_TESTS_LEFT_OUT = ["pat_hold"]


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


# ============================================================================
# Revision 3
# ============================================================================

def lane_count(outputs):
    return len([name for name in outputs if re.fullmatch(r"mc\d+_pat_valid", name)])


def revision3_stimulus():
    return ruled("Stimulus") + [
        "  // Bit 1 of a CTRL write is cleared for both copies, so that PAT_HOLD stays",
        "  // 0 in revision 3. A hold withholds every walker's offers, and the patrol",
        "  // traffic of the two copies would part. The slave takes the address and",
        "  // the data of a write at the same edge.",
        "  logic [31:0] stimulus_wdata;",
        "",
        "  assign stimulus_wdata = (s_axi_awvalid && s_axi_awaddr[15:2] == 14'h0002) ? (s_axi_wdata & ~32'h2)",
        "                                                                          : s_axi_wdata;",
        "",
    ]


def revision3_fields(lanes, unmasked):
    bits = [("32'h0000_0000" if name and name == unmasked else value) for name, _, value in REVISION3_FIELDS]
    lines = ruled("Fields of revision 3")
    if unmasked:
        label = next((f"the {label} field" for name, label, _ in REVISION3_FIELDS if name == unmasked),
                     "every bus ready")
        lines += [f"  // Bad case: {label} compared whole", ""]
    lines += [
        "  // Fields that release 1.2 lacks are left out of s_axi_rdata by the",
        "  // address of the read whose data the port holds: the ID revision, CTRL[1],",
        "  // partition STATUS[2], the statistic copies at 0x820 to 0x83C and a",
        "  // statistic that the two copies count apart.",
        f"  localparam int LANES  = {lanes};",
        f"  localparam int FIELDS = {len(REVISION3_FIELDS)};",
        "",
        "  localparam logic [31:0] FIELD_BITS [FIELDS] = '{" + ", ".join(bits) + "};",
        "",
        "  logic [15:0]           read_address         = '0;",
        "  int                    read_field           = 0;",
        "  logic [31:0]           rdata_left_out;",
        "  logic                  rvalid_before        = 0;",
        "  logic                  awready_before       = 0;",
        "  logic [LANES-1:0][7:0] statistic_apart      = '0;",
        "  longint unsigned       reads [FIELDS]       = '{default: 0};",
        "  longint unsigned       reads_apart [FIELDS] = '{default: 0};",
        "  longint unsigned       hold_writes          = 0;",
        "  logic                  hold_written         = 0;",
        "  longint unsigned       clears_in_increment  = 0;",
        "  longint unsigned       clears_by_copy       = 0;",
        "  longint unsigned       readies_in_reset     = 0;",
        "",
        "  function automatic int field_of(logic [15:0] address);",
        "    int lane;",
        "    lane = int'(address[15:12]) - 1;",
        "    if (address[15:2] == 14'h0000)",
        "      return 1;",
        "    if (address[15:2] == 14'h0002)",
        "      return 2;",
        "    if (lane < 0 || lane >= LANES)",
        "      return 0;",
        "    if (address[11:2] == 10'h001)",
        "      return 3;",
        "    if (address[11:5] == 7'h41)",
        "      return 4;",
        "    if (address[11:5] == 7'h01 && statistic_apart[lane][address[4:2]])",
        "      return 5;",
        "    return 0;",
        "  endfunction",
        "",
        "  // Revision 3 keeps the increment of a clear's own cycle, which release 1.2",
        "  // drops, and a read of a copy clears the grade alone. The statistic then",
        "  // differs until both copies reset, or both clear with no increment.",
        "  function automatic logic [7:0] statistics_apart(",
        "      logic [7:0] apart, logic reference_rst, logic grade_rst,",
        "      logic [7:0] reference_clear, logic [7:0] grade_clear,",
        "      logic [7:0][1:0] reference_pending, logic [7:0][1:0] grade_pending,",
        "      logic copy_read, logic counting);",
        "    logic [7:0] result;",
        "    result = apart;",
        "    for (int i = 0; i < 8; i++) begin",
        "      if (reference_rst && grade_rst) begin",
        "        result[i] = 1'b0;",
        "      end else if (reference_clear[i] && grade_clear[i]) begin",
        "        result[i] = reference_pending[i] != 2'd0 || grade_pending[i] != 2'd0;",
        "        if (result[i] && counting)",
        "          clears_in_increment++;",
        "      end else if (grade_clear[i] && !reference_clear[i] && copy_read) begin",
        "        result[i] = 1'b1;",
        "        if (counting)",
        "          clears_by_copy++;",
        "      end",
        "    end",
        "    return result;",
        "  endfunction",
        "",
        "  // The bench reads back the PAT_HOLD that it wrote, which the stimulus",
        "  // keeps from both copies, so the wrapper returns the written bit in",
        "  // reads of CTRL. A core reset clears it, as it clears the register.",
        "  assign s_axi_rdata = grade_s_axi_rdata | ((hold_written && read_address[15:2] == 14'h0002) ? 32'h2 : 32'h0);",
        "",
    ]
    return lines


def revision3_before_compare():
    return [
        "    if (reference_s_axi_rvalid || grade_s_axi_rvalid) begin",
        "      if (!rvalid_before) begin",
        "        read_field = field_of(read_address);",
        "        if (lockstep_on)",
        "          reads[read_field]++;",
        "        if (lockstep_on && ((reference_s_axi_rdata ^ grade_s_axi_rdata) & FIELD_BITS[read_field]) != '0)",
        "          reads_apart[read_field]++;",
        "      end",
        "    end",
        "    rdata_left_out = FIELD_BITS[read_field];",
    ]


def revision3_after_compare(lanes):
    lines = [
        "    rvalid_before = reference_s_axi_rvalid || grade_s_axi_rvalid;",
        "    if (s_axi_arvalid && (reference_s_axi_arready || grade_s_axi_arready))",
        "      read_address = s_axi_araddr;",
        "    if (lockstep_on && reference_s_axi_awready && !awready_before && s_axi_awvalid",
        "        && s_axi_awaddr[15:2] == 14'h0002 && s_axi_wdata[1])",
        "      hold_writes++;",
        "    if (!rst_n)",
        "      hold_written = 1'b0;",
        "    else if (reference_s_axi_awready && !awready_before && s_axi_awvalid && s_axi_awaddr[15:2] == 14'h0002)",
        "      hold_written = s_axi_wdata[1];",
        "    awready_before = reference_s_axi_awready;",
    ]
    for lane in range(lanes):
        stats = [f"u_{side}.u_subch{lane}.u_mgmt.u_stats" for side in ("reference", "grade")]
        csr = f"u_grade.u_subch{lane}.u_mgmt.u_csr"
        lines += [
            f"    statistic_apart[{lane}] = statistics_apart(statistic_apart[{lane}],",
            f"        {stats[0]}.rst, {stats[1]}.rst,",
            f"        {stats[0]}.clear, {stats[1]}.clear,",
            f"        {stats[0]}.pending, {stats[1]}.pending,",
            f"        {csr}.request && !{csr}.request_write && {csr}.request_addr[9], lockstep_on);",
        ]
    return lines


def wrapper(ports, delayed, revision3=False, unmasked=""):
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    output_names = {port[2] for port in outputs}
    column = max(len(port[1]) for port in ports)
    name_column = max(len(port[2]) for port in ports)
    bits = sum(width(port[1]) for port in outputs)

    lines = [
        "// " + "-" * 76,
        f"// {TOP}.sv  Lockstep of release 1.2 and " + ("revision 3" if revision3 else "the grade"),
        "// " + "-" * 76,
        "",
        f"module {TOP} (",
    ]
    for index, (direction, packed, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction:<6} logic {packed:<{column}} {name}{comma}")
    lines += [");", ""]

    if revision3:
        lines += revision3_stimulus()

    lines += ruled("Copies")
    for side in ("reference", "grade"):
        for _, packed, name in outputs:
            lines.append(f"  logic {packed:<{column}} {side}_{name};")
            if side == "grade" and name == delayed:
                lines.append(f"  logic {packed:<{column}} grade_{name}_early;")
    lines.append("")

    for instance, side in (("u_reference", "reference"), ("u_grade", "grade")):
        lines.append(f"  {side}_{TOP} {instance} (")
        connections = [f"    .{name:<{name_column}} ({'stimulus_wdata' if revision3 and name == 's_axi_wdata' else name})"
                       for _, _, name in inputs]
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
        if revision3 and name == "s_axi_rdata":
            continue
        lines.append(f"  assign {name:<{name_column}} = grade_{name};")
    lines.append("")

    if revision3:
        lines += revision3_fields(lane_count(output_names), unmasked)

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
    ]
    if revision3:
        lines += revision3_before_compare()
    lines += [
        "    if (lockstep_on) begin",
        "      lockstep_compared++;",
    ]
    for _, _, name in outputs:
        valid = qualifier(name, output_names)
        guard = f"(!lockstep_random || reference_{valid} || grade_{valid}) && " if valid else ""
        if revision3 and name in REVISION3_READIES and unmasked != "readies":
            lines += [
                "      // Revision 3 holds the ready low while its slave is in reset",
                f"      if (reference_{name} && u_grade.axi_rst_sync_n === 1'b0)",
                "        readies_in_reset++;",
                f"      if ((reference_{name} & u_grade.axi_rst_sync_n) !== grade_{name})",
                f"        lockstep_miss(\"{name}\", $sformatf(\"'h%h\", reference_{name}), $sformatf(\"'h%h\", grade_{name}));",
            ]
            continue
        if revision3 and name == "s_axi_rdata":
            lines += [
                f"      if ((reference_{name} & ~rdata_left_out) !== (grade_{name} & ~rdata_left_out))",
                f"        lockstep_miss(\"{name}\", $sformatf(\"'h%h\", reference_{name}),",
                f"                      $sformatf(\"'h%h (read of 'h%h)\", grade_{name}, read_address));",
            ]
            continue
        lines += [
            f"      if ({guard}reference_{name} !== grade_{name})",
            f"        lockstep_miss(\"{name}\", $sformatf(\"'h%h\", reference_{name}), $sformatf(\"'h%h\", grade_{name}));",
        ]
    lines += [
        "    end else begin",
        "      lockstep_reset = (!rst_n && !axi_rst_n) ? lockstep_reset + 1 : 0;",
        f"      lockstep_on    = (lockstep_reset >= {RESET_SETTLE});",
        "    end",
    ]
    if revision3:
        lines += revision3_after_compare(lane_count(output_names))
    lines += [
        "  end",
        "",
        "  final begin",
        f"    $display(\"LOCKSTEP %0d of %0d cycles compared, {len(outputs)} output ports, {bits} bits, %0d mismatches%s\",",
        "             lockstep_compared, lockstep_cycle, lockstep_mismatches,",
        "             lockstep_random ? \", random start\" : \"\");",
    ]
    if revision3:
        names = [name for name, _, _ in REVISION3_FIELDS[1:]]
        counts = " ".join(f"{name}=%0d {name}_apart=%0d" for name in names)
        values = ", ".join(f"reads[{index}], reads_apart[{index}]" for index in range(1, len(REVISION3_FIELDS)))
        lines += [
            f"    $display(\"LOCKSTEP LEFT OUT hold_writes=%0d reads=%0d {counts} clears_in_increment=%0d clears_by_copy=%0d readies_in_reset=%0d\",",
            f"             hold_writes, reads.sum(), {values},",
            "             clears_in_increment, clears_by_copy, readies_in_reset);",
        ]
    lines += [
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


def without_tests(plusargs, left_out):
    words = []
    for word in plusargs.split():
        if word.startswith("+test="):
            tests = [test for test in word[len("+test="):].split(",") if test not in left_out]
            word = "+test=" + ",".join(tests)
        words.append(word)
    return " ".join(words)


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
    parser.add_argument("--revision3", action="store_true")
    parser.add_argument("--unmask", default="", choices=[""] + [name for name, _, _ in REVISION3_FIELDS[1:]] + ["readies"])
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
    if args.unmask and not args.revision3:
        fail("--unmask needs --revision3")
    (out / f"{TOP}.sv").write_text(wrapper(reference_ports, args.delay, args.revision3, args.unmask))

    models = args.models.split()
    design = models + [str(path) for path in copies] + [str(out / f"{TOP}.sv")]
    bench = grade["bench"]["files"]
    file_list(out / "bench.f", design + bench)
    own = [name for name in bench if "model" in pathlib.PurePath(name).parts] + args.own_bench.split()
    file_list(out / "own.f", design + own)

    # One run a line: bench, log name, plusargs
    period = next(clock["period_ns"] for clock in grade["clocks"] if clock["port"] == "clk")
    runs = []
    for plusargs in grade["bench"]["plusargs"]:
        if args.revision3:
            plusargs = without_tests(plusargs, REVISION3_TESTS_LEFT_OUT)
        name = run_name(plusargs)
        if args.random_start_arg and args.random_start_arg in plusargs.split():
            plusargs += " +lockstep_random_start"
        runs.append(("bench", name, f"{plusargs} +period_ns={period:g}"))
    for seed in args.seeds.split():
        extra = " +revision3_traffic" if args.revision3 else ""
        runs.append(("own", f"seed{seed}", f"+seed={seed}{extra} +period_ns={period:g}"))
    if args.only_run:
        runs = [run for run in runs if run[1] == args.only_run]
        if not runs:
            fail(f"no run {args.only_run}")
    (out / "runs.txt").write_text("".join(f"{bench} {name} {plusargs}\n" for bench, name, plusargs in runs))
    notes = [f"{args.delay} delayed"] if args.delay else []
    notes += ["revision 3 fields left out"] if args.revision3 else []
    notes += [f"{args.unmask} compared"] if args.unmask else []
    print(f"wrapper    {len(outputs)} outputs{''.join(', ' + note for note in notes)}, {len(runs)} runs")


if __name__ == "__main__":
    main()
