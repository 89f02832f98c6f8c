# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7 at 1.0 GHz. Six
hardened subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row
along the south edge of the top (`scrb_top`), which holds the patrol walkers,
the AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line, returns
corrected halves at one a cycle, writes corrected lines back behind a
host-write snoop, and counts errors per rank, device, bank and row.

![Top level by unit after routing (run r08)](runs/scrb_top_units_r08.png)

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures marked r08 come from the sign-off command's recorded
runs on the routed partition and top of release 1.1, on extracted parasitics
with propagated clocks, and from the project's own checks on the same
databases (Run r08: Release 1.1, Forwarded Clock, Capture Mode and Models).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition, functional mode | >= 0 | +24.5 ps | r08 |
| Setup at SS, top (partitions by their views), functional mode | >= 0 | +46.1 ps | r08 |
| Hold at SS, TT and FF, partition and top, all three modes | >= 0 | partition +6.1 ps, top +12.3 ps functional and +5.5 ps in shift and capture (FF) | r08 |
| AXI4-Lite and `irq`, 1.0 ns at the `axi_clk_out` pin, 20 fF on it | met at SS, TT, FF | output hold +71.0 ps flat, +43.4 ps by the top's model (FF) | r08, `make handoff` |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +16.4 ps (SS), hold +6.5 ps (FF) | r08, `make checks-flat` |
| Core-clock skew across the hierarchy | <= 100 ps | 83.9 ps (SS), 62.5 (TT), 54.6 (FF) | r08, `make checks-skew` |
| Skew classes of the specification, section 9 | 50, 15 and 20 ps | 49.8, 4.9 and 18.5 ps (SS) | r08, `make checks-skew` |
| Global route overflow | none | none at both levels | r08 |
| Throughput (`FIGURE read_gbps`) | >= 32.0 | 32.00 | testbench `workload` |
| Half-line latency, input to output port | <= 7 cycles | 5 cycles | testbench assertion |
| Snoop resolution | cycle after the port register | checked by the protocol models and the `snoop` run | `make model`, testbench |
| Partition cells | about 22,000 (ceiling 44,000) | 18,444 at synthesis, 20,981 placed | r08 |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,385 at synthesis, 12,996 placed without the port band | r08 |
| Outline | goals of the locked limits | partition 10,604.4 um2, top 91,518.8 um2 (675.2 x 135.5 um) | r08 |
| Channels between partitions | <= 12 um | 11.664 um | r03 |
| SLVT share of cells | <= 28% | 1.3% over all levels | r08, `make checks-slvt` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.79% (VSS); top 0.53% (VDD), partitions' power counted | r08 |
| Manufacturability rules report | clean | clean at both levels | r08, `make checks-rules` |
| DRC | no class beyond a stock block's | clean at both levels | r08 |
| LVS | clean | clean at both levels | r08 |
| Mutants caught | 85%, 70% in control | 30 of 30 and 18 of 20 (partition), 29 of 30 and 18 of 20 (top) | r08 |

Power on the workload is 22.3 mW for a partition and 137.3 mW for the top
with its six partitions (run r08, TT). The SRAMs have a typical view only,
so every figure that rests on them is an estimate.

## Status

Both levels are signed off in all three modes, functional, shift and
capture, with the AXI4-Lite and interrupt budgets counted at the
`axi_clk_out` pin, and the pending list is empty. The project's own checks
pass, the skew check among them.

Closed: the specification and interface (`doc/`), the protocol models of the
write-back queue (`make model`), the whole RTL at full size with
`WBQ_DEPTH` = 32, the testbench and reference model, constraints by level and
mode (functional, shift and capture), the flow from synthesis to GDS at both
levels with the manufacturability rules applied, and the hand-off views
(`make handoff`).

Open, with their figures in the run records:

* The top's timing models relate the AXI and `irq` arcs to `clk`, because
  the router writes no arc against a clock generated on an output. The chip
  times them against `axi_clk_out` with the constraints that the integration
  notes give (section 14.3), and the models read those ports 24 to 46 ps
  harsher than flat timing.
* The skew class inside a partition meets its 50 ps by 0.2 ps at SS, and the
  top's registers meet the 20 ps to the partitions' mean by 1.5 ps. The
  balance now comes from the ECO stage on the routed tree (Run r08, section 4).
* The skew check measures the functional mode only.

The RTL is frozen (the specification, section 11). The controller pin order
is fixed in `flow/pins/south_order.txt`.

## Release 1.1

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

On a fresh clone with an empty home folder it took 16.6 minutes on an idle
machine (Run r08, section 10).

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels side by side with the partition and top flows to
detailed placement, equivalence of the partition's netlist with its RTL, the
floorplan and scan check (and its failure on a bad input), and the sign-off
command's early constraint checks on both placed levels.
`make model` runs the protocol models, `make checks` the project's own
checks (`make checks-bad` shows each failing on a bad input), `make
worst-paths` lists the worst setup and hold paths of each level and mode,
`make gds`
builds both levels to GDS, and `make signoff` runs the sign-off command on
both. `make handoff` writes the hand-off views of both levels into
`build/handoff/` and reads the top's back (`make handoff-check`), and
`make pictures-review` draws the layouts by unit, the top strip, the clock
trunk and the congestion map.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures, Verilator, and the synthesis, layout, simulation and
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
| `tools/` | Tool-specific make include, synthesis script, equivalence job |
| `runs/` | Run table and records |
