# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7 at 1.0 GHz. Six
hardened subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row
along the south edge of the top (`scrb_top`), which holds the patrol walkers,
the AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line, returns
corrected halves at one a cycle, writes corrected lines back behind a
host-write snoop, and counts errors per rank, device, bank and row.

![Top level after routing (run r05)](runs/scrb_top_routed.png)

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Runs r03 to r05 are in the run table (Friarbird-SCRB Runs,
section 1). Figures marked r05 come from the sign-off command's recorded runs
on the routed partition (its run 6) and the routed top (its run 3), whose
layouts commit eacab9c builds, on extracted parasitics with propagated
clocks. The own checks ran on the same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | >= 0 | +24.1 ps | r05 |
| Setup at SS, top (partitions by their views) | >= 0 | +43.4 ps | r05 |
| Hold at SS and FF, partition and top | >= 0 | +6.3 ps and +9.2 ps (FF) | r05 |
| Flat setup and hold across the hierarchy | >= 0 at SS, TT, FF | setup +16.2 ps (SS), hold +6.7 ps (FF) | r05, `make checks-flat` |
| Core-clock skew across the hierarchy | <= 100 ps | 91.1 ps (SS), 68.5 (TT), 57.6 (FF) | r05, `make checks-skew` |
| Throughput (`FIGURE read_gbps`) | >= 32.0 | 32.00 | testbench `workload` |
| Half-line latency, input to output port | <= 7 cycles | 5 cycles | testbench assertion |
| Snoop resolution | cycle after the port register | checked by the protocol models and the `snoop` run | `make model`, testbench |
| Partition cells | about 22,000 (ceiling 44,000) | 18,441 at synthesis, 24,605 placed | r04 |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,379 at synthesis | r05 |
| Partition starting utilization | 52% | 51.8% | r03 |
| Channels between partitions | <= 12 um | 11.664 um | r03 |
| Outline | about 5:1 | 675.2 x 135.5 um (4.98:1) | r03 |
| SLVT share of cells | <= 28% | 1.1% over all levels | r05, `make checks-slvt` |
| Static IR drop, share of a level | <= 1.0% per rail | partition 0.75% (VSS); top 0.53% (VDD), partitions' power counted | r05 |
| Manufacturability rules report | clean | clean at both levels | r05, `make checks-rules` |
| DRC | no class beyond a stock block's | clean at both levels | r05 |
| LVS | clean | clean at both levels | r05 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 at each level | testbench |

Power on the workload is 22.3 mW for a partition (15.5 mW of it the SRAMs'
stated power) and 137.4 mW for the top with its six partitions, about 3.6 mW
of it the top's own logic (run r05). The SRAMs have a typical view only, so
every figure that rests on them is an estimate.

## Status

Both levels are signed off. `make signoff`, run on a clean checkout of commit
95f0590, rebuilt both levels to GDS and ended with SIGNOFF PASS for
`scrb_subch` (29 checks passed) and for `scrb_top` (30 passed), the top's
`levels` and `record` checks included (Run r05: Second Routed Pass and
Sign-Off, section 10). The recorded runs behind `runs/signoff.csv` are the
partition's run 6 and the top's run 3 on the same layouts.

The project's own checks (flat timing, skew, SLVT share, four-state
simulation, scan shift, rules report) pass at both levels. The skew of 91.1
ps at SS meets its 100 ps limit, but its split misses two of the plan's
shares (49.3 ps inside a partition against 40, 27.7 ps from the top's
registers to the partitions' mean against 20), and the designed clock trunk
of design review R8 is not built: trials of it gave more skew than the tree
builder's own tree (Run r05: Second Routed Pass and Sign-Off, section 9).
Both stand in `signoff/pending`, with the global route overflow of section 8
of that record: 259 tracks over the adjusted capacity at the top, on edges
that all have free tracks.

Closed: the specification and interface (`doc/`), the protocol models of the
write-back queue (`make model`), the whole RTL at full size with
`WBQ_DEPTH` = 32, the testbench and reference model, constraints by level and
mode, and the flow from synthesis to GDS at both levels with the
manufacturability rules applied.

The RTL is frozen (the specification, section 11). The controller pin order
is fixed in `flow/pins/south_order.txt`, and the outline, 675.216 by 135.540
um (91,518.8 um2), is a goal of the top's sign-off configuration.

Open: the pending items, and the designed clock trunk of design review R8.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the partition and top flows to detailed placement, equivalence of the
partition's netlist with its RTL, the floorplan and scan check (and its
failure on a bad input), and the sign-off command's early constraint checks
on both placed levels. It runs the mutant check at both levels as well.
`make model` runs the protocol models, `make checks` the project's own
checks (`make checks-bad` shows each failing on a bad input), `make gds`
builds both levels to GDS, and `make signoff` runs the sign-off command on
both. `make pictures` draws the layouts.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD for pictures, Verilator, and the synthesis, layout, simulation and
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
