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
laid out again at both levels with release 2.1's flow in release 1.2's
outlines, pins, pin order, layers and power grid, with release 2.1's spare
clusters. Revision 3 adds a read-to-clear copy of each of the partition's
eight statistics, a clear that keeps the increment of its own cycle, the
patrol hold (`CTRL[1]` `PAT_HOLD`) with the partition's `STATUS[2]`, and
revision 3 of `ID`. It also mends three rules that release 2.1 breaks: a
rank-device flag that an increment sets in the cycle of its clearing
`RD_FLAGS` write stays set, `walk_ready` and the top's `evt_ready` are low
in every cycle in which the partition is in reset, and the AXI slave's
`s_axi_awready`, `s_axi_wready` and `s_axi_arready` are low in every cycle
in which the slave is in reset (the specification, section 15). Release 2.1, release 2.0 and release 1.2 stay buildable from
their own commits.

![Partition of release 2.2 by unit, spare clusters ringed (run r20, unchanged in run r21)](runs/scrb_subch_units_r20.png)

![Top of release 2.2 by unit, spare clusters ringed (run r21)](runs/scrb_top_units_r21.png)

## Targets and results

The table gives each target of the grade against the figure measured on
release 2.2's databases at 909 ps, beside release 2.1's figure and the
figure of the same databases timed as the 1.0 GHz part. Sign-off figures
come from the sign-off command's runs of `signoff/scrb_subch_1100.toml`,
`signoff/scrb_top_1100.toml`, `signoff/scrb_subch.toml` and
`signoff/scrb_top.toml`, recorded in `runs/signoff.csv` by run r21 (Run
r21: Release 2.2 with the AXI Readies Mended), and own-check figures from
`make checks` on the same databases. The partition's layout is run r20's,
byte for byte. Release 2.1's figures are run r15's, which the
release runs of run r16 gave again.

| Target | Limit | Release 2.2 at 909 ps | Release 2.1 at 909 ps | Release 2.2 at 1.0 GHz | Run |
|---|---|---|---|---|---|
| Power on the sustained workload, partition | <= 23.46 mW at 909 ps | 19.52 mW | 19.17 mW | 17.79 mW (2.1: 17.48) | r21, r15 |
| Power on the sustained workload, top with six partitions | <= 144.5 mW at 909 ps | 121.84 mW | 118.98 mW | 111.07 mW (2.1: 108.46) | r21, r15 |
| Setup at SS, partition, functional mode | >= 0 | +22.0 ps | +25.1 ps | +58.0 ps (2.1: +65.0) | r21 |
| Setup at SS, top (partitions by their views) | >= 0 | +26.0 ps | +4.1 ps | +117.0 ps (2.1: +95.1) | r21 |
| Hold, both levels, all three modes, SS/TT/FF | >= 0 | partition +5.3 ps, top +4.4 ps | partition +7.0 ps, top +7.5 ps | same | r21 |
| AXI4-Lite and `irq`, 1.0 ns at the `axi_clk_out` pin, 20 fF | met at SS, TT, FF | met; read back from the top's views in all three modes (model AXI hold at FF +30.4 ps) | met | met | r21, `make handoff` |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +17.5 ps (SS), hold +6.2 ps (FF) | +8.9 ps, +7.9 ps | not measured | r21, `make checks` |
| Core-clock skew across the hierarchy | <= 100 ps | 92.3 ps (SS), 71.1 (TT), 60.6 (FF) | 85.3, 65.4, 57.1 ps | same tree | r21, `make checks` |
| Skew classes (specification, section 13.4), 5 ps spare | 65, 15 and 30 ps | 54.6, 7.3 and 17.1 ps (SS); 34.5, 9.2 and 11.3 ps (FF) | 50.7, 6.9, 16.2 (SS); 30.9, 7.4, 12.0 (FF) | same tree | r21, `make checks` |
| Port registers' skew (sign-off clocks check) | 5% of the period | met (45.5 ps bar; the `axi_clk` divider 192 ps against 250 in the test modes) | met | met (50 ps bar) | r21 |
| Read throughput (`bench_read_gbps` / period) | >= 35.2 GB/s | 35.204 GB/s (32 bytes a cycle) | 35.204 GB/s | 32.0 GB/s | r21 |
| Function against release 1.2, every port, every cycle | equal, revision 3's fields left out | equal on 16 runs, 639,286 cycles (`CTRL[1]`, `STATUS[2]`, `ID` revision, copies, statistics after a kept increment and release 1.2's bus readies in the AXI slave's reset left out) | equal on 16 runs, 633,345 cycles | same RTL | `make eco-lockstep` |
| Spare cells | every register within 20 um of a cluster | 16 and 21 clusters, all free; farthest register 16.2 and 15.6 um | 16.5 and 18.6 um | same | r21, `make checks` |
| Abstracts against release 1.2 | equal pin for pin, same outline | equal, 1,245 and 6,637 pins | equal | same | `make lef-check` |
| SLVT share of cells | <= 28% (plan well under 10%) | 1.9% over all levels | 1.6% | same | r21, `make checks` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.84%, top 0.66% | 0.90%, 0.62% | 0.77%, 0.60% | r21 |
| Manufacturability rules report, DRC, LVS | clean | clean at both levels | clean | same | r21 |
| Mutants caught | bars of the sign-off command | passed; survivors 99 and 107 (partition) and 92 and 112 (top) | passed | same RTL | r21 |

The SRAMs have a typical view only, so every figure that rests on them is
an estimate. Their model draws its clock energy on every edge whether or
not chip enable is high, so the saving of release 2.1's SRAM clock gates is
the one that the model counts.

## Status

Revision 3 is held as patches of the RTL, the testbench and reference
model, and the documents in `eco/`, which `make eco-src` applies to a copy
in the build folder, so that `rtl/`, `tb/` and `model/` stay as release 2.1
has them. `make gds` synthesizes the patched RTL and lays out both levels
with release 2.1's flow, with three additions (the specification, section
15.5). The partition's controller outputs are timed 60 ps tighter while
hold is repaired at the clock tree stage, so that hold padding into the
write-back SRAM stays off their way to the pin. At the top, each rail of a
root clock buffer gets the supply stacks of the nearest strap on either
side, and the `axi_clk` divider's clock pin gets delay stages until it
leads the top's registers by at most 200 ps, for the test modes' port skew.
The flag mend could not be made in metal on release 2.1's spares, because
every one of the 20 flags would need a multiplexer of its own and each spare
cluster holds one AO22 (Run r20: Release 2.2 Laid Out Again, section 2).

In the working build of run r21, all four configurations gave SIGNOFF PASS
(28 and 29 checks at 909 ps and at 1.0 GHz) with the power goals met, and
`make signoff` ran every own check `ok`, every bad input failing as it must,
`make rev3-bad`, `make ready-check`, `make eco-lockstep`, the induction
proofs and the statistics unit (Run r21: Release 2.2 with the AXI Readies
Mended). `make handoff` read the views of both levels back in all three
modes at SS, TT and FF with the bad case failing, and `make lef-check` found
both abstracts equal to release 1.2's. Each mend's test fails on the RTL
before the mend and passes after it (Friarbird-SCRB Release 2.2 Testbench
Change, section 5).

Release 2.2 is not yet released: the release runs (`make signoff
SIGNOFF_ARGS=--release` on a clean checkout, then `make handoff`) are still
to be made.

Open for release 2.2:

* The ready check runs around the testbench (`make ready-check`), because
  the sign-off command's bench may not reach inside the design. It judges
  the partition readies at the partition pins and the AXI readies against
  the slave's synchronized reset, on the RTL only, not on the netlists.
* The AXI slave's `s_axi_bvalid`, `s_axi_rvalid` and `irq` still clear at
  its first edge in reset, one `axi_clk` cycle after the readies, as the
  interface's reset table gives.
* The top's new mutant survivor 112 toggles bit 1 of the error log's head
  pointer in every cycle. Every register access falls on one phase of the
  divided bus clock, so no port shows it, and it is listed, not killed (Run
  r21, section 5).
* The induction proofs judge release 2.1's counter units against release
  1.2's. Revision 3's counter units differ from release 1.2's by design, so
  their changes rest on the testbench, the lockstep comparison and the
  statistics unit's proof (`make stats-unit`).
* The testbench's exact-cycle checks rest on latencies measured on the RTL
  and run with `pat_ready` held high (Friarbird-SCRB Release 2.2 Testbench
  Change, sections 6 and 7.6).
* The lockstep comparison never sets `PAT_HOLD`, leaves out every
  statistic read after a clear in an increment's cycle and takes release
  1.2's bus readies as 0 while revision 3's slave is in reset, so the hold,
  the kept increment and the readies' mend are checked by the revision 3
  testbench and the ready check alone (Friarbird-SCRB Lockstep Comparison,
  sections 6 and 7).
* Carried from release 2.1: the equivalence checker ends undecided on both
  counter units and the decoder, which are proved equal to release 1.2's by
  induction and by sequential equivalence instead (`make retime-induct`,
  `make retime-seq`); only the first power lever was made; the top's timing
  models read the AXI and `irq` ports 29 to 54 ps harsher than flat timing;
  the skew check measures the functional mode only; the mutant survivors 99
  and 107 of the partition and 92 of the top change no port.

## Release 2.1 (earlier)

Release 2.1 is commit 488f7b9. It breaks three rules that release 2.2
mends: an `RD_FLAGS` write of 1 clears a flag that an increment sets again
in the same cycle, `walk_ready` (and the top's `evt_ready`) is high in the
first cycle of a partition reset, and the AXI readies can be high in the
first cycle of the slave's reset (review rows R36, R37 and R40). On a clean clone of it, with empty home and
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
goals and as the 1.0 GHz part.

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

On a fresh clone with an empty home folder it took 25.5 minutes (1,527 s)
at commit 799d3b8 on an otherwise idle machine, and 33.5 minutes (2,009 s)
at commit c5d48f6 while a sign-off run used eight of the machine's cores. That is over
the 20-minute aim. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of the grade's configurations, side by
side with the flow of both levels to detailed placement at 909 ps (spare
cells included, the top on the placed partition's views), equivalence of
the partition's netlist with its RTL, the floorplan and scan check of both
levels (and its failure on a bad input), the sign-off command's early run
on each placed level, the lockstep comparison of revision 3 with release
1.2's RTL (after its bad input has failed), the proofs of the decoder and
walker against release 1.2's units (each with a bad copy that fails), the
revision 3 testbench's new runs with their bad modes (`make rev3-bad`) and
the ready check of the partition and AXI readies with its bad modes (`make
ready-check`, `make ready-check-bad`).

`make eco-src` applies the revision 3 patches of `eco/` to a copy of the
sources in the build folder, and `make gds` synthesizes that copy and lays
out both levels at 909 ps to GDS. `make signoff` builds both and runs the
four configurations (`signoff/scrb_subch_1100.toml`,
`signoff/scrb_top_1100.toml`, then `signoff/scrb_subch.toml` and
`signoff/scrb_top.toml`, which time the same databases at 1.0 GHz with
`CLK_PERIOD_PS=1000`), the project's own checks (`make checks`, with `make
checks-bad` failing on bad inputs), `make rev3-bad`, `make ready-check` and
`make ready-check-bad`, `make eco-lockstep` and the induction proofs of the
counter units, the SRAM clock gates and the statistics unit (`make
retime-induct`, `make stats-unit`, each with its bad copies).
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
hand-off views with the chain order and reads them back (`make handoff-bad`
fails on an eased port), `make lef-check` compares both abstracts with
release 1.2's pin tables (`make lef-check-bad` fails on a moved pin), `make
check-spares` judges the spare cells (part of `make checks`), `make
power-breakdown` breaks the sign-off runs' power down by figure, unit and
clock gating, `make retime` runs all four equivalence proofs, `make
path-classes` groups the placed paths by unit, `make worst-paths` lists the
worst paths of each level and mode, and `make pictures-review` draws the
layouts by unit, the top strip, the clock trunk and the congestion map.

Revision 3 as a metal-only ECO on release 2.1's spares (runs r17 and r19)
is no longer built. Its edit lists and intents (`eco/*.edits`,
`eco/*.intent`), scripts (`flow/eco_*.tcl`, `scripts/eco_*.py`,
`scripts/def_*.py`), make rules (`eco/metal.mk`) and configurations
(`signoff/*_eco.toml`) stay in the tree and run in a checkout of commit
b82a559 (`make signoff`, `make eco-handoff`), which lacks the two mends.

Earlier releases are built from their own commits and judged against the
limits that each commit carries: release 2.1 from 488f7b9, release 2.0 from
1bcb890 (`make signoff`, `make handoff`), release 1.2 from 04dc4ed (`make
signoff`, `make eco-handoff`), release 1.1 from a63ba58 and release 1.0
from 286a80d (`make signoff`, `make handoff`).

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures, Verilator, `patch`, the SMT solver Z3 for
the ECO scripts of commit b82a559, SymbiYosys with Yices for the induction
proofs, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps they run. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | RTL of release 2.1: `common/` wrappers, `subch/` partition, `top/` top level |
| `macros/` | SRAM simulation models with plain writes |
| `model/`, `tb/` | Reference model and testbench (locked), open items (`tb/pending`) |
| `tests/` | Lockstep comparison and induction proofs against release 1.2, extra bench, four-state bench, partition readies' check, bad inputs |
| `murphi/` | Protocol models of the write-back queue and snoop |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and level settings |
| `scripts/` | Own checks: floorplan, flat timing, skew, SLVT, rules, four-state, scan, spares, pin tables, power breakdown |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `views/` | Release 1.2's pin tables of both abstracts |
| `eco/` | Revision 3 patches (RTL, testbench and model, documents) and their make rules, testbench notes; the metal-only ECO's edit lists, intents and make rules of commit b82a559 |
| `tools/` | Tool-specific make includes, synthesis script, equivalence jobs, router hooks |
| `runs/` | Run table and records |
