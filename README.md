# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7 at 1.0 GHz. Six
hardened subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row
along the south edge of the top (`scrb_top`), which holds the patrol walkers,
the AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line, returns
corrected halves at one a cycle, writes corrected lines back behind a
host-write snoop, and counts errors per rank, device, bank and row. From
release 1.2 the register file reports when each patrol walker has covered
its range (`PAT_DONE`), a change made as a functional ECO on release 1.1's
routed top.

![Top level by unit after routing and the release 1.2 ECO (run r09)](runs/scrb_top_units_r09.png)

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures marked r09 come from the sign-off command's recorded
runs on release 1.1's routed partition and the ECO'd top of release 1.2, on
extracted parasitics with propagated clocks, and from the project's own
checks on the same databases (Run r09: Release 1.2, Pass Completion as a
Functional ECO). Figures marked r08 are release 1.1's and hold for the
partition, which the ECO leaves as it was.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition, functional mode | >= 0 | +24.5 ps | r08 |
| Setup at SS, top (partitions by their views), functional mode | >= 0 | +41.1 ps (release 1.1: +46.1) | r09 |
| Hold at SS, TT and FF, partition and top, all three modes | >= 0 | partition +6.1 ps (r08), top +12.3 ps functional and +5.3 ps in shift and capture (FF) | r09 |
| AXI4-Lite and `irq`, 1.0 ns at the `axi_clk_out` pin, 20 fF on it | met at SS, TT, FF | met in the sign-off command's slack check at SS, TT and FF; read back from the ECO'd top's views | r09, `make eco-handoff` |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +16.4 ps (SS), hold +6.5 ps (FF) | r09, `make eco-checks` |
| Core-clock skew across the hierarchy | <= 100 ps | 83.1 ps (SS), 63.0 (TT), 55.1 (FF) | r09, `make eco-checks` |
| Skew classes of the specification, section 9 | 50, 15 and 20 ps | 49.8, 5.4 and 17.4 ps (SS) | r09, `make eco-checks` |
| Global route overflow | none | none at both levels; the ECO's changed nets routed with no violation | r08, r09 |
| Throughput (`FIGURE read_gbps`) | >= 32.0 | 32.00 | testbench `workload` |
| Half-line latency, input to output port | <= 7 cycles | 5 cycles | testbench assertion |
| Snoop resolution | cycle after the port register | checked by the protocol models and the `snoop` run | `make model`, testbench |
| Partition cells | about 22,000 (ceiling 44,000) | 18,444 at synthesis, 20,981 placed | r08 |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,425 at synthesis of the patched RTL; 144 added and 1 removed by the ECO | r09 |
| Outline | goals of the locked limits | partition 10,604.4 um2, top 91,518.8 um2 (675.2 x 135.5 um) | r08 |
| Channels between partitions | <= 12 um | 11.664 um | r03 |
| ECO: cells added, cells moved | at most 184 (twice the estimate of the specification, section 12.2), none moved | 144 added, 0 moved | r09 |
| ECO: ports, pins, pin order, outline, placement, clock tree, M7 to M9 | unchanged but the listed flops and gate | unchanged | r09 |
| SLVT share of cells | <= 28% | 1.3% over all levels | r09, `make eco-checks` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.79% (VSS, r08); top 0.53% (VDD), partitions' power counted | r09 |
| Manufacturability rules report | clean | clean at both levels | r09, `make eco-checks` |
| DRC | no class beyond a stock block's | clean at both levels | r09 |
| LVS | clean | clean at both levels | r09 |
| Mutants caught | 85%, 70% in control | 30 of 30 and 18 of 20 (partition, r08), 29 of 30 and 18 of 20 (top on the patched RTL) | r09 |

Power on the workload is 22.3 mW for a partition (run r08) and 137.4 mW for
the ECO'd top with its six partitions (run r09, TT). The SRAMs have a typical view only,
so every figure that rests on them is an estimate.

## Status

Release 1.2 is signed off: release 1.1's partition and the ECO'd top pass
the sign-off command in all three modes, functional, shift and capture, with
the ECO's own configuration (`signoff/scrb_top_eco.toml`) holding the top
to release 1.1's limits and its frozen layout, and the pending list is empty.
The project's own checks pass on the ECO'd top, the skew check among them.

Closed: the specification and interface (`doc/`), the protocol models of the
write-back queue (`make model`), the whole RTL at full size with
`WBQ_DEPTH` = 32, the testbench and reference model, constraints by level and
mode (functional, shift and capture), the flow from synthesis to GDS at both
levels with the manufacturability rules applied, the release 1.2 ECO
(`eco/`, `make eco-gds`) and the hand-off views (`make eco-handoff`).

Open, with their figures in the run records:

* The top's timing models relate the AXI and `irq` arcs to `clk`, because
  the router writes no arc against a clock generated on an output. The chip
  times them against `axi_clk_out` with the constraints that the integration
  notes give (section 14.3), and the models read those ports 24 to 46 ps
  harsher than flat timing.
* The skew class inside a partition meets its 50 ps by 0.2 ps at SS, and the
  top's registers meet the 20 ps to the partitions' mean by 2.6 ps. The
  balance comes from release 1.1's ECO stage on the routed tree (Run r08,
  section 4), which the release 1.2 ECO leaves as it was.
* The skew check measures the functional mode only.
* The ECO's pass-end compare costs the worst walker path 5.0 ps of setup
  (+36.9 to +31.9 ps by the router's timer), and the top's sign-off setup
  at SS is +41.1 ps against release 1.1's +46.1 ps (Run r09, section 5).
* The testbench's exact-cycle checks of `PAT_DONE` rest on three latencies
  measured on the RTL, and run with `pat_ready` held high (the ECO's
  testbench notes, `eco/README.rst`, section 6).

The RTL of release 1.1 is frozen (the specification, section 11), and
release 1.2 changes it only by the patch in `eco/`. The controller pin order
is fixed in `flow/pins/south_order.txt`.

## Release 1.2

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

Release 1.1 is rebuilt from this commit with `make gds`, signed off with
`signoff run signoff/scrb_top.toml` and handed off with `make handoff`, the
same targets as at its own commit, a63ba58. Release 1.0 is rebuilt from its
own commit, 286a80d.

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

On a fresh clone with an empty home folder it took 16.7 minutes, with the
release's sign-off running beside it (Run r09, section 11).

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, and its lock, design and bench checks on the ECO'd
top's patched RTL and testbench, side by side with the partition and top flows to
detailed placement, equivalence of the partition's netlist with its RTL, the
floorplan and scan check (and its failure on a bad input), and the sign-off
command's early constraint checks on both placed levels.
`make model` runs the protocol models, `make checks` the project's own
checks (`make checks-bad` shows each failing on a bad input), `make
worst-paths` lists the worst setup and hold paths of each level and mode,
`make gds`
builds both levels to GDS, and `make eco-gds` applies the release 1.2 ECO to
the routed top (`make eco-checks`, `make eco-skew-before-route`, `make
eco-walker-paths` and `make eco-picture` judge and show it, and `make
eco-bad` and `make pass-done-bad` show the patch and the new testbench
checks failing on bad inputs). `make signoff` builds both, then runs the
sign-off command on the partition and the ECO'd top and the own checks on
the ECO'd top. `make handoff` writes the hand-off views of both levels into
`build/handoff/` and reads the top's back (`make handoff-check`), `make
eco-handoff` does so for release 1.2 into `build/eco/handoff/`, and
`make pictures-review` draws the layouts by unit, the top strip, the clock
trunk and the congestion map.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures, Verilator, `patch`, the SMT solver Z3 for
the ECO's proofs, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and the
steps they run. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | RTL: `common/` wrappers, `subch/` partition, `top/` top level |
| `macros/` | SRAM simulation models with plain writes |
| `model/`, `tb/` | Reference model and testbench |
| `murphi/` | Protocol models of the write-back queue and snoop |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and level settings |
| `scripts/` | Own checks: floorplan, flat timing, skew, SLVT, rules, four-state, scan |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `eco/` | Release 1.2 patches of the RTL and testbench, patched registers, ECO make rules |
| `tools/` | Tool-specific make include, synthesis script, equivalence job, router hooks |
| `runs/` | Run table and records |
