# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7 at 1.0 GHz. Six
hardened subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row
along the south edge of the top (`scrb_top`), which holds the patrol walkers,
the AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line, returns
corrected halves at one a cycle, writes corrected lines back behind a
host-write snoop, and counts errors per rank, device, bank and row.

![Top level by unit after routing (run r06)](runs/scrb_top_units.png)

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures marked r06 come from the sign-off command's recorded
runs on the routed partition and top at commit 53c58ca, on extracted
parasitics with propagated clocks, and from the project's own checks on the
same databases (Run r06: Route Overflow, Hold Margins and the Clock Budget).
`make signoff` and the release sign-off on a clean checkout of commit 286a80d,
release 1.0, rebuilt the same layouts and signed both levels off again (Run
r07: Release 1.0).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | >= 0 | +25.4 ps | r06 |
| Setup at SS, top (partitions by their views) | >= 0 | +64.1 ps | r06 |
| Hold at SS and FF, partition and top | >= 0 | +6.2 ps and +12.4 ps (FF) | r06 |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +18.5 ps (SS), hold +6.6 ps (FF) | r06, `make checks-flat` |
| Core-clock skew across the hierarchy | <= 100 ps | 89.2 ps (SS), 65.2 (TT), 53.4 (FF) | r06, `make checks-skew` |
| Skew classes of the specification, section 9 | 50, 15 and 20 ps | 49.1, 9.8 and 18.8 ps (SS) | r06, `make checks-skew` |
| Global route overflow | none | none at both levels | r06 |
| Throughput (`FIGURE read_gbps`) | >= 32.0 | 32.00 | testbench `workload` |
| Half-line latency, input to output port | <= 7 cycles | 5 cycles | testbench assertion |
| Snoop resolution | cycle after the port register | checked by the protocol models and the `snoop` run | `make model`, testbench |
| Partition cells | about 22,000 (ceiling 44,000) | 18,444 at synthesis, 20,997 placed | r06 |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,385 at synthesis, 13,023 placed without the port band | r06 |
| Outline | goals of the locked limits | partition 10,604.4 um2, top 91,518.8 um2 (675.2 x 135.5 um) | r06 |
| Channels between partitions | <= 12 um | 11.664 um | r03 |
| SLVT share of cells | <= 28% | 1.5% over all levels | r06, `make checks-slvt` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.75% (VSS); top 0.59% (VDD), partitions' power counted | r06 |
| Manufacturability rules report | clean | clean at both levels | r06, `make checks-rules` |
| DRC | no class beyond a stock block's | clean at both levels | r06 |
| LVS | clean | clean at both levels | r06 |
| Mutants caught | 85%, 70% in control | 30 of 30 and 18 of 20 (partition), 29 of 30 and 18 of 20 (top) | r06 |

Power on the workload is 22.3 mW for a partition and 137.3 mW for the top
with its six partitions (run r06, TT). The SRAMs have a typical view only, so
every figure that rests on them is an estimate.

## Status

Both levels are signed off with the locked outline goals, and the pending
list is empty. The top's global routing ends without overflow since its
rails keep a quarter of their stacks to the M7 straps in the strip, and the
clock budget of the specification, section 9, was re-derived from the
measured insertion delays and reviewed (design review, R10).

Closed: the specification and interface (`doc/`), the protocol models of the
write-back queue (`make model`), the whole RTL at full size with
`WBQ_DEPTH` = 32, the testbench and reference model, constraints by level and
mode, the flow from synthesis to GDS at both levels with the
manufacturability rules applied, and the hand-off views (`make handoff`).

Open, with their figures in the run record:

* The partition's hold, +6.2 ps at FF, is 0.1 ps under run r05's. A higher
  hold margin in the partition changed its views and put the top's
  registers 34 ps from the partitions' mean.
* Two skew classes meet their budgets by 0.9 ps (inside a partition) and
  1.2 ps (top registers to the partitions' mean) at SS, and the top's
  balance moves by about 15 ps from one partition layout to the next.
* The skew check measures the functional mode only.

The RTL is frozen (the specification, section 11). The controller pin order
is fixed in `flow/pins/south_order.txt`.

## Release 1.0

Release 1.0 is commit 286a80d. It holds the RTL of both levels, the
testbench and reference model, the constraints of both modes, the flow from
synthesis to GDS with the manufacturability rules, the sign-off
configurations, the specification, interface, design review and integration
notes, and the run records. `make handoff` builds from it, for each level,
the GDS, the routed database and DEF, the LEF abstract, Liberty models at SS,
TT and FF, the scan-stitched netlist, SPEF at each corner, the SDC of both
modes, the rules script, the pin order file and the rules report, and reads
the top's views back against flat timing. The pending list is empty at the
release. The open items are those of the status above and of the
integration notes, section 15.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels side by side with the partition and top flows to
detailed placement, equivalence of the partition's netlist with its RTL, the
floorplan and scan check (and its failure on a bad input), and the sign-off
command's early constraint checks on both placed levels.
`make model` runs the protocol models, `make checks` the project's own
checks (`make checks-bad` shows each failing on a bad input), `make gds`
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
