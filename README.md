# Friarbird-SCRB

Friarbird-SCRB is the patrol and demand scrub engine with DDR5 chipkill
correction for one memory-controller quadrant, built in ASAP7 at 1.0 GHz. Six
hardened subchannel partitions (`scrb_subch`, three SRAMs each) stand in a row
along the south edge of the top (`scrb_top`), which holds the patrol walkers,
the AXI4-Lite register file, the error log, the interrupt, the decay tick and
the clocking. Each partition decodes eight RS(10,8) codewords a line, returns
corrected halves at one a cycle, writes corrected lines back behind a
host-write snoop, and counts errors per rank, device, bank and row.

![Top level after detailed placement (run r03)](runs/scrb_top_placed.png)

## Targets and results

The figures below come from commit 9ba5e5a (runs r03 and the testbench
runs named), unless the table says otherwise. Slacks are at SS with 5% OCV and
30 ps of uncertainty, with ideal clocks, because no clock tree has been built
yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | WNS >= 0 at sign-off | +29.8 ps at detailed placement | r03 |
| Setup at SS, top | WNS >= 0 at sign-off | +36.7 ps at detailed placement | r03 |
| Hold at SS and FF | >= 0 | not measured (no clock tree) | |
| Throughput (`FIGURE read_gbps`) | >= 32.0 | 32.00 | testbench `workload` |
| Half-line latency, input to output port | <= 7 cycles | 5 cycles | testbench assertion |
| Snoop resolution | cycle after the port register | met by design, checked by the protocol models and the `snoop` run | `make model`, testbench |
| Partition cells | about 22,000 (ceiling 44,000) | 18,441 at synthesis, 20,989 placed with taps | r03 |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,379 at synthesis | r03 |
| Partition starting utilization | 52% | 51.8% | r03 |
| Channels between partitions | <= 12 um | 11.664 um | r03 |
| Outline | about 5:1 | 675.2 x 135.5 um (4.98:1) | r03 |
| SLVT share of cells | <= 28% | 3.6% partition, 1.5% top | r03 |
| Core-clock skew across the hierarchy | <= 100 ps | not measured (no clock tree) | |
| Static IR drop per rail | <= 2% (1.0% a level) | not measured | |
| DRC and LVS | clean | not run | |

## Status

Closed: the specification and interface (`doc/`), the protocol models of the
write-back queue (`make model`), the whole RTL at full size with
`WBQ_DEPTH` = 32, the testbench and reference model, constraints by level and
mode, and the flow from synthesis to detailed placement at both levels with
the manufacturability rules applied. The partition's stitched netlist is
proved equivalent to its RTL, and the early constraint checks pass at both
levels.

Open: clock trees, routing, GDS and the full sign-off runs of both levels,
coverage, RTL freeze with the controller pin order, and the project's own
hierarchy-wide timing, skew, rules and scan checks. Nothing is signed off.
`signoff/pending` lists what is known to fail.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the partition and top flows to detailed placement, equivalence of the
partition's netlist with its RTL, the floorplan and scan check (and its
failure on a bad input), and the sign-off command's early constraint checks
on both placed levels. `make model` runs the protocol models, and
`make pictures` draws the placed layouts.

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
| `scripts/` | Floorplan and scan check |
| `signoff/`, `designs/` | Sign-off configurations and design descriptions |
| `tools/` | Tool-specific make include, synthesis script, equivalence job |
| `runs/` | Run table and records |
