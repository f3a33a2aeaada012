# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice after placement (run R01)](runs/images/wb_slice_place.png) ![wb_top after placement (run R05)](runs/images/wb_top_place.png)

**Status: not signed off.** Both levels are placed at full size. Clock trees,
scan insertion, routing, GDS and the full sign-off run have not been done.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. runs/index.rst gives each run's
commit and record. Figures from a
placed database use ideal clocks and estimated wires.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup at SS, grade derates, 38 ps uncertainty | WNS >= 0 | +164 ps (placed) | -19.7 ps (placed) | R01, R05 |
| hold at SS / FF | >= 0 | +23.1 ps at SS (placed); FF not run | +13.1 ps at SS (placed) | R01, R05 |
| max transition, data / clock | 110 / 70 ps | 23 nets over after repair | about 700 pins over at the drain port | R01, R05 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | not built | not built | |
| insertion delay / skew | 595 / 100 ps | not built | not built | |
| idle power / full load | <= 15% | not measured | not measured | |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 7.7% | 7.6% | R01, R05 |
| static IR drop | 0.5% slice, 2.0% top | not run | not run | |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 28,054 each | 47,284 own; 159,500 in all | R02, R05 |

## Building

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus and the `signoff` command, which is the
project's sign-off and judges every level. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, slice synthesis to global placement with the floorplan and grade checks, and the early sign-off of both levels |
| `make` | both levels through placement (`make place`) |
| `make model` | the two Murphi models (about 13 minutes) |
| `make signoff` | the full sign-off of both levels (not yet able to pass) |

Results go to `build/`, which is not committed.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and ordering rules
- doc/integration.rst: what the controller must provide around the block
- doc/models.rst: the protocol models and what they found
- doc/design_review.rst: faults found in the plan and their fixes
- runs/index.rst: the runs and their records

## Open items

Every check that CI runs passes, so signoff/pending is empty for now. The
misses of the first full sign-off run will be listed there with their
figures. The main open work is the clock tree, scan chains, routing, the
slice's final views, the full sign-off run, and the project's own scripts for
the targets that the sign-off command does not measure (idle power,
clock-net layers, flat timing, insertion delay and skew,
IR-drop shares, scan shift and four-state simulations). At placement the top
misses setup by 19.7 ps on one endpoint of the drain port register, and about
700 pins at the east end of the spine exceed the 110 ps transition limit
(run R05).
