# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7. Six hardened
subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row along
the south edge of the top (`scrb_top`), which holds the patrol walkers, the
AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line,
returns corrected halves at one a cycle, writes corrected lines back behind
a host-write snoop, and counts errors per rank, device, bank and row.

Release 2.2 is revision 3 of the 1.1 GHz speed grade (909 ps core clock),
made in metal only on release 2.1's routed layouts. Every cell, place,
filler, clock tree, pin and the wiring on V5 and above stay as released, and
the change takes 36 spare cells in the partition and 51 at the top. Revision
3 adds a read-to-clear copy of each of the partition's eight statistics, a
clear that keeps the increment of its own cycle, the patrol hold
(`CTRL[1]` `PAT_HOLD`) with the partition's `STATUS[2]`, and revision 3 of
`ID` (the specification, section 15). Release 2.1 is the base-layer
release that it patches: it keeps release 1.2's outlines, pins, pin order,
layers and power grid, draws about 22% less power than release 2.0 and
carries the spare clusters. Release 2.1, release 2.0 and release 1.2 stay
buildable from their own commits.

![Partition of release 2.2: used spares and changed wires over release 2.1's layout (run r17)](runs/scrb_subch_eco_r17.png)

## Targets and results

The table gives each target of the grade against the figure measured on
release 2.2's ECO'd databases at 909 ps, beside release 2.1's figure and the
figure of the ECO'd databases timed as the 1.0 GHz part. Sign-off figures
come from the sign-off command's runs of `signoff/scrb_subch_1100_eco.toml`,
`signoff/scrb_top_1100_eco.toml`, `signoff/scrb_subch_eco.toml` and
`signoff/scrb_top_eco.toml`, recorded in `runs/signoff.csv` by run r17 (Run
r17: Revision 3 ECO Trials on Release 2.1's Layouts), and own-check figures
from `make eco-checks` on the same databases. Release 2.1's figures are run
r15's, which the release runs of run r16 gave again.

| Target | Limit | Release 2.2 at 909 ps | Release 2.1 at 909 ps | Release 2.2 at 1.0 GHz | Run |
|---|---|---|---|---|---|
| Power on the sustained workload, partition | <= 23.46 mW at 909 ps | 19.17 mW | 19.17 mW | 17.48 mW (2.1: 17.48) | r17, r15 |
| Power on the sustained workload, top with six partitions | <= 144.5 mW at 909 ps | 119.01 mW | 118.98 mW | 108.50 mW (2.1: 108.46) | r17, r15 |
| Setup at SS, partition, functional mode | >= 0 | +25.2 ps | +25.1 ps | +67.3 ps (2.1: +65.0) | r17 |
| Setup at SS, top (partitions by their views) | >= 0 | +7.2 ps | +4.1 ps | +98.2 ps (2.1: +95.1) | r17 |
| Hold, both levels, all three modes, SS/TT/FF | >= 0 | partition +7.0 ps, top +7.4 ps | partition +7.0 ps, top +7.5 ps | same | r17 |
| AXI4-Lite and `irq`, 1.0 ns at the `axi_clk_out` pin, 20 fF | met at SS, TT, FF | met; read back from the top's views in all three modes | met | met | r17, `make eco-handoff` |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +5.8 ps (SS), hold +7.9 ps (FF) | +8.9 ps, +7.9 ps | not measured | r17, `make eco-checks` |
| Core-clock skew across the hierarchy | <= 100 ps | 84.7 ps (SS), 65.2 (TT), 56.9 (FF) | 85.3, 65.4, 57.1 ps | same tree | r17, `make eco-checks` |
| Skew classes (specification, section 13.4), 5 ps spare | 65, 15 and 30 ps | 50.2, 6.8 and 16.4 ps (SS); 30.7, 7.5 and 11.9 ps (FF) | 50.7, 6.9, 16.2 (SS); 30.9, 7.4, 12.0 (FF) | same tree | r17, `make eco-checks` |
| Port registers' skew (sign-off clocks check) | 5% of the period | met (45.5 ps bar) | met | met (50 ps bar) | r17 |
| Read throughput (`bench_read_gbps` / period) | >= 35.2 GB/s | 35.204 GB/s (32 bytes a cycle) | 35.204 GB/s | 32.0 GB/s | r17 |
| Function against release 1.2, every port, every cycle | equal, revision 3's fields left out | equal on 16 runs, 639,286 cycles (`CTRL[1]`, `STATUS[2]`, `ID` revision, copies and statistics after a kept increment left out) | equal on 16 runs, 633,345 cycles | same RTL | `make eco-lockstep` |
| Metal-only change on release 2.1 | no cell added, removed, resized or moved; V5 and M6 up, clock tree, pins kept | 0, 0, 0, 0; `frozen` 14 of 14 at both levels; 89 and 90 nets routed again on M2 to M5 | -- | same | r17 |
| Spare cells used, nearest to their logic | spare list only | 36 of 208 (partition), 51 of 273 (top); every other spare on its tie | none used | same | r17, `make eco-checks` |
| Abstracts against release 1.2 | equal pin for pin, same outline | equal, 1,245 and 6,637 pins | equal | same | `make eco-handoff` |
| SLVT share of cells | <= 28% (plan well under 10%) | 1.6% over all levels | 1.6% | same | r17, `make eco-checks` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.90%, top 0.62% | 0.90%, 0.62% | 0.82%, 0.57% | r17 |
| Manufacturability rules report, DRC, LVS | clean | clean at both levels | clean | same | r17 |
| Mutants caught | bars of the sign-off command | passed; survivors 99 and 107 (partition) and 92 (top) | passed | same RTL | working runs of the revision 3 testbench (Friarbird-SCRB Release 2.2 Testbench Change, section 5) |

The SRAMs have a typical view only, so every figure that rests on them is
an estimate. Their model draws its clock energy on every edge whether or
not chip enable is high, so the saving is the one that the model counts.

## Status

Release 2.2 applies revision 3 to release 2.1's routed layouts in metal
only. The specification, the RTL, the testbench and the reference model of
revision 3 are patches in `eco/`, which `make eco-src` applies to a copy in
the build folder, so that `rtl/`, `tb/`, `model/`, `doc/` and release 2.1's
flow stay as released and `make gds` rebuilds release 2.1's databases byte
for byte. The patched RTL is synthesized with the release's script, and the
change of each level is a short edit list (`eco/scrb_subch.edits`,
`eco/scrb_top.edits`: spare instance, function, pins moved from net to net)
that a scripted stage applies to the routed database. Only listed spares
are used, dont_touch is lifted around each edit and set again, the changed
nets are routed alone on M2 to M5 with every other wire fixed, and each
stage saves its database (`make eco-gds`). Each lane takes `PAT_HOLD`
through a spare flop of its own beside its partition, so the hold acts one
cycle after the register (the interface specification, section 4.9).

In the working build of run r17, every check of the sign-off command's
logic, layout, timing and deck groups passed on all four ECO configurations
(`frozen` 14 of 14 against release 2.1's final databases, no cell added,
removed, resized or moved), as did the bench and coverage checks of the
revision 3 testbench, whose runs also passed the mutant check at both levels.
`make eco-checks` passed every own check on the ECO'd databases, `make
eco-lockstep` found revision 3 equal to release 1.2 at every port in every
cycle outside the fields that it leaves out, and `make eco-handoff` read the
views of both ECO'd levels back in all three modes with the bad case
failing (Run r17: Revision 3 ECO Trials on Release 2.1's Layouts;
Friarbird-SCRB Release 2.2 Testbench Change, section 5). The slack at every
edited point before and after the ECO, the failed trials and the change
lists are in run r17. Every net that the router changed is one that the ECO
changes (89 at the partition, 85 at the top) or cuts back below M6 (5 at the
top). Release 2.2 is not yet released. Its first release runs on a clean
clone (Run r19: Release Runs of Release 2.2, First Attempts) built release
2.1 byte for byte and both ECOs equal to the working build's. The 909 ps
configurations passed 29 checks each with the release bars, the mutant and
gate-level checks among them, but failed `record`, because
`runs/signoff.csv` lacked the goal figure `read_throughput_gbps`, which the
grouped runs of run r17 had not measured (the top also failed `levels` on
the partition's verdict). The record now holds it, and the release run of
all four configurations is to be made again.

Open for release 2.2:

* Flat setup at SS fell from +8.9 to +5.8 ps, on the partition's path from
  `u_csr.request_addr[6]` into the counter flags, which the statistics
  decode loads. Statistic 5's bit 0 keeps 9.2 ps at SS and lane 5's
  `walk_valid` 34.4 ps, the thinnest of the new paths.
* A core reset meeting a clear in the same cycle cannot be seen at the
  ports, so that rule and saturation rest on the statistics unit's proof
  (`make stats-unit`). The latencies of the new exact-cycle checks were
  measured on the RTL only.
* The lockstep comparison never sets `PAT_HOLD`, so the hold is checked by
  the revision 3 testbench alone (Friarbird-SCRB Lockstep Comparison,
  section 7).
* The open items of release 2.1 below stand, the snoop path's thin top
  setup among them. Its cause and the fix for the next base-layer release
  are in Run r18: Snoop Path Loss between Releases 2.0 and 2.1, and the ECO
  does not touch the path.

## Release 2.1 (earlier)

Release 2.1 is commit 488f7b9. On a clean clone of it, with empty home and
build folders, `make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` built
both levels, whose final DEFs equal run r15's byte for byte, and gave
SIGNOFF PASS with the release bars on each of the four configurations
(29 and 30 checks passed, the lock compared in every run and every main
figure within 2% of run r15's record), with every own check `ok`, every bad
input failing, the lockstep comparison and the induction proofs `ok`. `make
handoff` read the views back in all three modes at SS, TT and FF, and `make
lef-check` found both abstracts equal to release 1.2's (Run r16: Release
2.1, Power Recovery and Spare Cells). Release 2.1 is signed off at both
levels in the functional, shift and capture modes, at 909 ps with the power
goals and as the 1.0 GHz part. The later commits add records only.

Closed for release 2.1: the lock with the power goals; the power breakdown
of release 2.0 by figure, unit and clock gating (`make power-breakdown`,
Run r14); the SRAM clock gates, proved as enables; the spare clusters at
both levels with their check, list, pictures and hand-off table; the SRAM
counter's proof against release 1.2 at full size, by induction with one
tracked SRAM word (`make retime-induct`), which closes the last pending
row; the hand-off views and read-back; integration notes (section 17).

Open, with their figures in the run records:

* The top's setup slack at 909 ps is +4.1 ps, against +36.1 ps in release
  2.0, and flat setup is +8.9 ps against +21.6 ps. The worst paths run from
  the snoop ports (`mc*_snp_addr`) into each partition's S0 gate register
  (`u_wbq.snoop_gate`). Synthesis now builds the 34-bit compare in six
  cells where release 2.0 had four, and the partition's SS view asks about
  209 ps of setup at `snp_addr` instead of about 104 ps (Run r15,
  section 7). The path meets its budget, but the margin is thinner. Run
  r18: Snoop Path Loss between Releases 2.0 and 2.1 traces the loss to the
  compare's cells left at RVT by the layout (about 30 ps), a deeper compare
  from synthesis (about 18 ps) and an earlier clock at the register (5.7
  ps), and names the fix for the next base-layer release: the compare's
  logic cells kept at LVT through layout, estimated to recover about 38 ps
  at the top.
* Only the first lever of the specification, section 14.2, was made. The
  others (registers clocked while holding, the tree, sizes, data gating)
  are estimated at up to 0.8 mW a partition and are not made. The top's
  own power is 3.96 mW, not the 3.74 mW of the goal's derivation; the
  top's goal is met by the partitions.
* The partition's static IR drop is 0.90% of its 1.0% share at 909 ps,
  against 0.82% in release 2.0.
* The equivalence checker still ends undecided on both counter units, which
  are proved equal to release 1.2 by induction instead (`make
  retime-induct`). The proofs assume `scan_en` low and equal power-up in
  both copies, and their SRAM model is written to match `macros/`, which is
  not proved.
* The mutant survivors 92, 99 and 107 change no port in any run
  (Friarbird-SCRB Extra Testbench, section 5). The sign-off command does
  not count the extra bench at a release, so the release run of the top
  shows survivors 1, 92 and 98, as release 2.0's did.
* Carried from release 1.2: the top's timing models relate the AXI and
  `irq` arcs to `clk` and read those ports 34 to 60 ps harsher than flat
  timing in release 2.1's read-back (the model's AXI hold at FF is +1.2 ps,
  flat timing's +39.4 ps); the skew check measures the functional mode
  only.
* The testbench's exact-cycle checks of `PAT_DONE` rest on three latencies
  measured on the RTL, and run with `pat_ready` held high (Friarbird-SCRB
  Release 2.2 Testbench Change, section 7.6).

## Release 2.0 (earlier)

Release 2.0 is commit 1bcb890, the 1.1 GHz speed grade of release 1.2,
laid out again at both levels with RTL changes for timing. Its release runs
are recorded in Run r13. Its commit carries the limits that it was signed
off against, which have no power goal, and a rebuild of release 2.0 from
that commit is judged against them: `make signoff` and `make handoff` in a
checkout of 1bcb890. The later limits add the power goals of release 2.1
(23.46 and 144.5 mW at 909 ps), which release 2.0 does not meet (24.70 and
152.14 mW), so release 2.0 is not judged against them.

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

On a fresh clone with an empty home folder it took 19.1 minutes (1,145 s)
at commit 8f17e66, and 28.2 minutes (1,690 s) at commit 29f16d8 on the
machine that replaced the earlier one, where the top's mutant and bench
chain ended last. That is over the 20-minute aim. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of the grade's configurations, side by
side with the partition's flow to detailed placement at 909 ps (spare
cells included), equivalence of its netlist with its RTL, the floorplan and scan check (and
its failure on a bad input), the sign-off command's early run on the
placed partition, the lockstep comparison with release 1.2's RTL (after its
bad input has failed), the proofs of the decoder and walker against
release 1.2's units (each with a bad copy that fails) and the revision 3
testbench's new runs with their bad modes (`make rev3-bad`).

`make gds` builds release 2.1's layouts of both levels at 909 ps to GDS,
and `make eco-gds` applies the revision 3 ECO to them (`make eco-src`
patches a copy of the sources, `make eco-synth` synthesizes it). `make
signoff` builds both and runs release 2.2's four configurations
(`signoff/scrb_subch_1100_eco.toml`, `signoff/scrb_top_1100_eco.toml`, then
`signoff/scrb_subch_eco.toml` and `signoff/scrb_top_eco.toml`, which time
the same databases at 1.0 GHz with `CLK_PERIOD_PS=1000`), the project's own
checks on the ECO'd databases (`make eco-checks`, with `make checks-bad` and
`make eco-own-bad` failing on bad inputs: a used spare left out of the edit
list, an ECO picture from a spare list that names a spare the layout
lacks, and the ten bad modes of the
revision 3 testbench in `make rev3-bad`), `make eco-lockstep` and the
induction proofs of the counter units, the SRAM clock gates and the
statistics unit (`make retime-induct`, `make stats-unit`, each with its bad
copies). The patched testbench runs in full on the patched RTL and the
ECO'd netlists only in `make signoff`; CI runs its new tests and bad modes
(`make rev3-bad`). `make signoff-2.1` judges release 2.1's databases with
release 2.1's four configurations and own checks, which release 2.2's `make
signoff` does not run again. `make eco-handoff` writes the hand-off views of
both ECO'd levels, reads them back in every mode with the bad case, compares
both abstracts with release 1.2's and puts each level's spare list with
every spare's use and its change list beside the views. `make
eco-pictures` draws the used spares and changed wires of each level over
release 2.1's layout. `make check-spares` judges the spare cells on the
final databases (part of `make checks`), and `make power-breakdown` breaks
the sign-off runs' power down by figure, unit and clock gating.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
hand-off views with the chain order and reads them back, `make lef-check`
compares both abstracts with release 1.2's pin tables (`make lef-check-bad`
fails on a moved pin), `make retime` runs all four equivalence proofs, `make
path-classes` groups the placed paths by unit, `make worst-paths` lists the
worst paths of each level and mode, and `make pictures-review` draws the
layouts by unit, the top strip, the clock trunk and the congestion map.

Earlier releases are built from their own commits and judged against the
limits that each commit carries: release 2.1 from 488f7b9 (`make signoff`,
`make handoff`; from this tree also with `make gds signoff-2.1`), release
2.0 from 1bcb890 (`make signoff`,
`make handoff`), release 1.2 from 04dc4ed (`make signoff`, `make
eco-handoff`), release 1.1 from a63ba58 and release 1.0 from 286a80d (`make
signoff`, `make handoff`).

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
| `scripts/` | Own checks: floorplan, flat timing, skew, SLVT, rules, four-state, scan, spares, pin tables, power breakdown |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `views/` | Release 1.2's pin tables of both abstracts |
| `eco/` | Revision 3 patches (RTL, testbench and model, documents), edit lists and intents of both levels, ECO make rules, testbench notes |
| `tools/` | Tool-specific make includes, synthesis script, equivalence jobs, router hooks |
| `runs/` | Run table and records |
