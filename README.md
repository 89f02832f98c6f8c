# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7. Six hardened
subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row along
the south edge of the top (`scrb_top`), which holds the patrol walkers, the
AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line,
returns corrected halves at one a cycle, writes corrected lines back behind
a host-write snoop, and counts errors per rank, device, bank and row.

Release 2.0 is the 1.1 GHz speed grade (909 ps core clock) for a controller
paired with DDR5-8800. It has release 1.2's function cycle for cycle at
every port, is laid out again at both levels with RTL changes for timing,
and keeps release 1.2's outlines, pins, pin order, layers and power grid, so
it drops into the chip's floorplan unchanged. The same databases are also
signed off as the 1.0 GHz part. Release 1.2 (1.0 GHz, with patrol pass
completion made as a functional ECO) stays buildable from its own commit.

![Top level by unit, 1.1 GHz grade (run r12)](runs/scrb_top_units_r12.png)

## Targets and results

The table gives each target of the grade against the figure measured on the
grade's databases at 909 ps, beside the figure of the same databases timed
as the 1.0 GHz part. Sign-off figures come from the sign-off command's runs
of `signoff/scrb_subch_1100.toml`, `signoff/scrb_top_1100.toml`,
`signoff/scrb_subch.toml` and `signoff/scrb_top.toml`, recorded in
`runs/signoff.csv` by run r12 (Run r12: The 1.1 GHz Grade on the Frozen
RTL), and own-check figures from `make checks` on the same databases. The
release runs of run r13 (Run r13: Release 2.0, the 1.1 GHz Grade) rebuilt
the same layouts byte for byte on a clean clone and gave every figure
again.

| Target | Limit | Grade at 909 ps | Same databases at 1.0 GHz | Run |
|---|---|---|---|---|
| Setup at SS, partition, functional mode | >= 0 | +32.2 ps | +70.2 ps | r12 |
| Setup at SS, top (partitions by their views) | >= 0 | +36.1 ps | +127.1 ps | r12 |
| Hold, both levels, all three modes, SS/TT/FF | >= 0 | partition +5.1 ps, top +2.4 ps | partition +5.1 ps, top +2.4 ps | r12 |
| AXI4-Lite and `irq`, 1.0 ns at the `axi_clk_out` pin, 20 fF | met at SS, TT, FF | met; read back from the top's views in all three modes | met | r12, `make handoff` |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +21.6 ps (SS), hold +5.0 ps (FF) | not measured | r12, `make checks` |
| Core-clock skew across the hierarchy | <= 100 ps | 86.4 ps (SS), 65.2 (TT), 56.0 (FF) | same tree | r12, `make checks` |
| Skew classes (specification, section 13.4), 5 ps spare | 65, 15 and 30 ps | 46.8, 4.0 and 20.1 ps (SS); 28.5, 8.6 and 16.6 ps (FF) | same tree | r12, `make checks` |
| Port registers' skew (sign-off clocks check) | 5% of the period | met (45.5 ps bar) | met (50 ps bar) | r12 |
| Read throughput (`bench_read_gbps` / period) | >= 35.2 GB/s | 35.204 GB/s (32 bytes a cycle) | 32.0 GB/s | r12 |
| Read-return latency | 5 cycles, as release 1.2 | 5 cycles, lockstep with release 1.2 | same | `make lockstep` |
| Function against release 1.2, every port, every cycle | equal | equal on 16 runs, 633,345 cycles | same RTL | `make lockstep` |
| Partition starting utilization in release 1.2's outline | 52% +- 1.0 | 52.2% | same | r12, `make check` |
| Partition cells | about 22,000 (ceiling 44,000) | 18,631 at synthesis | same | r12 |
| Top's own cells | about 13,000 (ceiling 26,000) | 12,109 at synthesis | same | r12 |
| Abstracts against release 1.2 | equal pin for pin, same outline | equal, 1,245 and 6,637 pins | same | `make lef-check` |
| SLVT share of cells | <= 28% (plan well under 10%) | 1.8% over all levels (partition 2.1%, top 0.4%) | same | r12, `make checks` |
| Static IR drop, share of a level | <= 1.0% per rail | passed, SRAM powers 4.4, 2.2, 1.1 mW | passed | r12 |
| Manufacturability rules report | clean | clean at both levels | same | r12 |
| DRC, LVS | clean | clean at both levels | same | r12 |
| Mutants caught | bars of the sign-off command | passed at both levels; with the extra bench the top's draw leaves 1 survivor, which no port shows | same RTL | r12, CI |

Power on the workload is 24.7 mW for a partition and 152.1 mW for the top
with its six partitions at 909 ps (22.5 mW and 138.6 mW at 1.0 GHz). The
SRAMs have a typical view only, so every figure that rests on them is an
estimate.

## Status

Release 2.0 is commit 1bcb890. On a clean clone of it, `make signoff`
built both levels at 909 ps and gave SIGNOFF PASS for the four
configurations, with every own check `ok`, every bad input failing and the
lockstep comparison `ok`. `signoff run NAME.toml --release` then gave
SIGNOFF PASS on each of the four configurations (29 and 30 checks passed),
and `make handoff` read the views back in all three modes at SS, TT and FF
(Run r13: Release 2.0, the 1.1 GHz Grade). The grade is signed off at both
levels in the functional, shift and capture modes, at 909 ps and as the
1.0 GHz part. The later commits add the counter units' induction proofs and
records only, and change nothing that the release builds.

Closed for the grade: release 1.2's patches folded into `rtl/`, `tb/` and
`model/`; the lockstep comparison with release 1.2's RTL and its bad input;
the four RTL changes for timing (specification, section 13.3) with the
grade's RTL freeze; constraints at 909 ps with the 1.0 GHz part by
`CLK_PERIOD_PS`; both levels laid out again in release 1.2's outlines and
pins; skew classes derived again; hand-off views, read-back and chain order;
integration notes (section 16); the counter flags' proof against release
1.2 by induction.

Open, with their figures in the run records:

* The SRAM counter's equivalence proof against release 1.2 ends undecided
  (exit 2) in both configurations (`make retime-open`). The induction proof
  that stands in for it covers the bank counter in full and the row counter
  at 7 of its 8 index bits (`make retime-induct`, `tb/pending`, and
  Friarbird-SCRB Counter Proofs by Induction, sections 1 and 4). The unit
  passes the testbench at both levels and the lockstep comparison. The
  counter flags' equivalence proof ends undecided as well, and their
  induction proof is complete. The decoder and walker proofs pass (`make
  retime-proved`). At release 2.0's commit the open list still named both
  counter proofs.
* Of the five mutant survivors of run r12 (within the sign-off command's
  bars), the walker's end compare and the bank refresh step are caught by
  the extra bench `tests/extra/scrb_extra_tb.sv`, which `make signoff`
  counts (the top then leaves only survivor 92). The sign-off command does
  not count an extra bench at a release, so the release runs of the top show
  survivors 1, 92 and 98. Survivors 92, 99 and 107 change no port in any run
  (Friarbird-SCRB Extra Testbench, section 5).
* Global routing of the top leaves 3 gcell edges one track over capacity;
  detailed routing and DRC are clean (Run r12, section 6).
* The top's hold slack is +2.4 ps, the thinnest figure.
* Carried from release 1.2: the top's timing models relate the AXI and
  `irq` arcs to `clk` and read those ports 31 to 47 ps harsher than flat
  timing; the skew check measures the functional mode only.
* The testbench's exact-cycle checks of `PAT_DONE` rest on three latencies
  measured on the RTL, and run with `pat_ready` held high (Friarbird-SCRB
  Release 1.2 Testbench Change, section 6).

## Release 1.2 (earlier)

Release 1.2 is commit 04dc4ed. Against release 1.1 it changes the
following, as a functional ECO on release 1.1's routed top (the
specification, section 12).

* `PAT_DONE` (0x002C), `IRQ_STATUS[2]`, `IRQ_ENABLE[2:0]` and `ID` revision
  2, specified in the interface specification, sections 3.2 and 4.8, with
  the sequence for a new range.
* The RTL change and the testbench and model change are patches in `eco/`,
  which `make eco-src` applies to a copy in the build folder. `rtl/`, `tb/`,
  `model/`, `constraints/` and release 1.1's flow scripts are unchanged.
* `make eco-gds` synthesizes the patched RTL with the release's script and
  patches release 1.1's routed top: new cells beside their logic with every
  other cell fixed, new flops on ungated leaves at the partitions' mean and
  spread over the top's chains, and the changed nets routed alone on M2 to
  M6 so that M7 to M9 stay as they were. 144 cells are added, one is
  removed, none moves.
* The hand-off (`make eco-handoff`) writes the ECO'd top's views, reads them
  back in all three modes, checks that its abstract equals release 1.1's pin
  for pin, and gives the new order of the top's scan chains. The chip's scan
  patterns must be generated again from the ECO'd netlist (integration
  notes, section 11).

The release runs are recorded in Run r09: `make signoff` on a clean clone of
04dc4ed rebuilt release 1.1 byte for byte, applied the ECO and gave SIGNOFF
PASS for the partition and the ECO'd top with only `ok` lines from the own
checks, `signoff run NAME.toml --release` passed on the partition and on
`signoff/scrb_top_eco.toml`, and `make eco-handoff` read the views back in
all three modes. The commits after it change documents and records only.
The pending list is empty at the release.

Release 1.2 is rebuilt from its own commit, 04dc4ed, with `make signoff`
and `make eco-handoff`, and release 1.1 from the same checkout with `make
gds` and `make handoff`, as at its own commit, a63ba58. Release 1.0 is
rebuilt from its own commit, 286a80d.

## Release 1.1 (earlier)

Release 1.1 is commit a63ba58. Against release 1.0 it changes the
following.

* The AXI4-Lite ports and `irq` are timed against `axi_clk_out` at its pin,
  with 20 fF and a 50 ps transition limit on that pin. The pin is driven by a
  BUFx8, and the AXI outputs are repaired for hold against its edge with
  50 ps to spare.
* A capture mode at both levels (`constraints/*_capture.sdc`), with
  `scan_en` and the resets timed against `clk`, and hold repaired in every
  test mode at the clock tree and ECO stages.
* The top's clock is balanced to the partitions' mean on the routed tree by
  the ECO stage, and the partition's `scan_en` port has a buffer.
* The top's timing models have a `clk` to `axi_clk_out` arc, a test model
  serves the capture and shift modes, and the read-back compares every port
  group's input and output arcs in all three modes at SS, TT and FF.
* The testbench measures the reset latencies (`+test=resets,reset_timing`),
  and the interface specification gives them, section 4.6.
* The integration notes give the forwarded clock's latencies, load and
  transition limits, the capture mode and its test protocol.

The release runs are recorded in Run r08: `make signoff` on a clean clone of
a63ba58 gave SIGNOFF PASS at both levels with only `ok` lines from the own
checks, `signoff run NAME.toml --release` passed at both levels, and
`make handoff` read the top's views back in all three modes. The commits after
it change documents and records only. Release 1.0 is rebuilt from its own
commit, 286a80d, with the same commands. The pending list is empty at the release.

## Building and testing

The test command is

    make ci

On a fresh clone with an empty home folder it took 18.7 minutes (1,124 s)
at commit 56c63ac. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of the grade's configurations, side by
side with the partition's flow to detailed placement at 909 ps,
equivalence of its netlist with its RTL, the floorplan and scan check (and
its failure on a bad input), the sign-off command's early run on the
placed partition, the lockstep comparison with release 1.2's RTL (after its
bad input has failed) and the proofs of the decoder and walker against
release 1.2's units (each with a bad copy that fails).

`make gds` builds both levels at 909 ps to GDS. `make signoff` builds them
and runs the four configurations (`signoff/scrb_subch_1100.toml`,
`signoff/scrb_top_1100.toml`, then `signoff/scrb_subch.toml` and
`signoff/scrb_top.toml`, which time the same databases at 1.0 GHz with
`CLK_PERIOD_PS=1000`), the project's own checks (`make checks`, with
`make checks-bad` failing on bad inputs), `make lockstep` and the counter
units' induction proofs (`make retime-induct`, with `make retime-induct-bad`
failing on bad copies).
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
hand-off views with the chain order and reads them back, `make lef-check`
compares both abstracts with release 1.2's pin tables (`make lef-check-bad`
fails on a moved pin), `make retime` runs all four equivalence proofs, `make
path-classes` groups the placed paths by unit, `make worst-paths` lists the
worst paths of each level and mode, and `make pictures-review` draws the
layouts by unit, the top strip, the clock trunk and the congestion map.

Earlier releases are built from their own commits: release 1.2 from
04dc4ed (`make signoff`, `make eco-handoff`), release 1.1 from a63ba58 and
release 1.0 from 286a80d (`make signoff`, `make handoff`).

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures, Verilator, `patch`, the SMT solver Z3 for
the ECO scripts, SymbiYosys with Yices for the induction proofs, and the
synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions and the steps they
run. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | RTL: `common/` wrappers, `subch/` partition, `top/` top level |
| `macros/` | SRAM simulation models with plain writes |
| `model/`, `tb/` | Reference model and testbench (locked), open items (`tb/pending`) |
| `tests/` | Lockstep comparison and induction proofs against release 1.2, extra bench, four-state bench, bad inputs |
| `murphi/` | Protocol models of the write-back queue and snoop |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and level settings |
| `scripts/` | Own checks: floorplan, flat timing, skew, SLVT, rules, four-state, scan, pin tables |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `views/` | Release 1.2's pin tables of both abstracts |
| `eco/` | Testbench notes of the release 1.2 ECO |
| `tools/` | Tool-specific make includes, synthesis script, equivalence jobs, router hooks |
| `runs/` | Run table and records |
