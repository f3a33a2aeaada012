# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed (run R10)](runs/images/wb_slice_route.png) ![wb_top placed on the widened spine (run R10)](runs/images/wb_top_place.png)

**Status: not signed off.** The slice has been taken through scan insertion,
its clock tree, global and detailed routing, fill, extraction and GDS, and a
full `signoff run` on run R10's routed slice (without the repair round)
passed 23 checks and failed on 1 output path by 38.4 ps (to `scan_out[5]`),
hold by 9.0 ps at FF on 196 store-port paths, and 26 pins over the
transition limit, the worst a clock leaf at 213 ps. The repair round on the
routed slice did not converge (run R10). The top has been placed on a
widened spine (46,048 cells, 77%, WNS -25.6 ps on ideal clocks), and its
tree was built on the routed slice's views (setup -420.1 ps, registers at
495 to 711 ps, an estimate); its routing and full sign-off run have not
been made.

**RTL freeze.** The RTL was frozen at commit bc97586. Run R10 changed the
port queue (`wb_port_queue`) twice after freeze, with reasons from the top's
trial tree and placement, so that `out_ready` reaches no clock-gate enable
and no data register (commits 24192b0 and 5e4677c). The RTL is frozen again
at commit 5e4677c. A later RTL change needs a reason from a report, a review
or a failing test, named in its run record. Coverage (90% of lines and
branches) runs in CI.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. runs/index.rst gives each run's
commit and record. Figures marked "signoff" come from the full `signoff run`
of the slice on run R10's routed database without the repair round
(extracted, propagated clocks, SS, TT and FF); "flow" figures come from the
flow's own extracted timing.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | register paths met; -38.4 ps on 1 output path (signoff) | -25.6 ps (placed, ideal clocks) | R10 |
| hold, SS / FF | >= 0 | +10.7 ps / -9.0 ps, 196 endpoints (signoff) | not measured | R10 |
| max transition, data / clock | 110 / 70 ps | 26 pins over at SS, worst a clock leaf input at 213 ps (signoff) | not measured | R10 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | trunk guides on M5-M6 apart from pin stubs (global route); not checked on R10 | not routed | R06 |
| insertion delay / skew (flat) | 595 / 100 ps | mean arrival 337 ps at SS, skew 117 ps in the slice alone (signoff); flat run not made | top registers 495-711 ps after the tree (estimate) | R10 |
| idle power / full load | <= 15% | 17.6% of the slice alone with its tree (estimate, scripts/check_idle_power.tcl on 5_1_cts) | not measured | R06 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 12.3% | 5.2% (placed) | R10 |
| slice utilization | 52% | 60% after global route (57% placed) | n/a | R10 |
| static IR drop | 0.5% slice, 2.0% top | 0.18% in signoff's own run; own check not run at the planned feed points | 3.43% VDD, 19.2% VSS (placed, R06) | R10 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,716 placed, 35,234 after global route | 46,048 own placed | R10 |

## Building

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus and the `signoff` command, which is the
project's sign-off and judges every level. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels; slice synthesis to global placement with the floorplan and grade checks; the early sign-off of both levels; the flops behind clock gates; every own check on its planted bad input; the four-state simulation |
| `make` | both levels to GDS with the slice's views (`make final`); each level's final stage takes its routed database |
| `make eco-slice`, `make eco-top` | the repair round on a level's routed database; `FLOW_ECO=1` makes the final stage take its result |
| `make signoff` | `make`, then `signoff run` on signoff/wb_slice.toml and signoff/wb_top.toml, then the own checks below |
| `make model` | the two Murphi models (about 13 minutes) |

The own checks cover what the sign-off command does not measure. Each
fails on a planted input under tests/cases (the `cases-*` targets, run in
CI).

| Target | Script | What it judges |
|---|---|---|
| `check-scan` | tb/scan/run_scan.py | shifts every chain of both final netlists and checks its length and polarity |
| `check-xstate` | tb/xstate/check_xstate.py | no control output of wb_top is unknown after the resets (Icarus) |
| `check-timing` | scripts/flat_timing.tcl | flat timing of both netlists with each level's SPEF in both modes at SS and FF, insertion delay, skew and clock-net transition, the grade derates in every timing session |
| `check-layout` | scripts/check_layout.tcl | SLVT share, slice utilization, clock-net layers above the last gate |
| `check-ir` | scripts/check_ir.tcl | IR drop shares at the planned feed points |
| `check-idle-power` | scripts/check_idle_power.tcl | idle against full-load cell power from windows of the workload |
| `check-gating`, `check-floorplan` | scripts/check_gated_flops.tcl, scripts/check_floorplan.tcl | flops behind clock gates, floorplan and scan settings |

Results go to `build/`, which is not committed.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and ordering rules
- doc/integration.rst: what the controller must provide around the block
- doc/models.rst: the protocol models and what they found
- doc/design_review.rst: faults found in the plan and their fixes
- runs/index.rst: the runs and their records

## Open items

signoff/pending lists every miss of the slice's full sign-off run and of the
own checks with its figure, and the work not yet run. Run R10's routed slice
is streamed with no DRC or LVS error, its IR drop in sign-off is 0.18%, and
gate simulation, equivalence, crossings and mutants pass; it misses one
output path, hold at FF on store-port paths and 26 transition pins, which
the repair round was meant to fix.

Run R10 found that the flow's own extracted timing had stayed on estimates,
because `extract_parasitics` does not annotate the timer here, and that
extraction rewrites the wires, which broke routing after it in the same
session. Both are fixed. The repair round now routes only the nets it
touched, but on run R10's slice it stalled at 427 markers on M1 and M2 and
was stopped. The slice's clock skew (117 ps in sign-off) is above the flat
100 ps cap before the top's tree is added.

The top's own logic places as about 46,000 cells against the plan's 15,000,
so the spine was widened (die 366 x 383 um) and the staging row now leaves a
band at the east edge for the drain port. Two RTL changes to the port queue
took `dr_ready` off every clock-gate enable and data register (run R10). The
top's first tree on the routed slice's views puts its registers at 495 to
711 ps against the 595 ps cap, and misses setup by 420 ps on a scan-out
path (an estimate). The top's routes, GDS and full run, the flat timing
run, the IR shares at the planned feed points and the idle power of the
whole design wait on the top's routes.

The placed cell count is above the plan's 111,000: each slice has 30,716
cells placed and 35,234 after the tree and global route, so the four slices
alone hold 140,936, and with the top's 46,048 placed cells before its tree
the design holds at least 186,900 (run R10, `SKID_DEPTH` = 4).
