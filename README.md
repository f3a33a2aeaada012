# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed (run R07)](runs/images/wb_slice_route.png) ![wb_top after placement (run R05)](runs/images/wb_top_place.png)

**Status: not signed off.** The slice has been taken through scan insertion,
its clock tree, global and detailed routing, fill, extraction, GDS and views
(run R07), and a full `signoff run` has been made on it; it misses setup,
hold and transition limits, and its scan_out ports have two drivers (see
Open items). The top has been globally placed on the slice's early views,
and its legalization, clock tree, routing and full sign-off run have not
been completed (run R08).

**RTL freeze.** The RTL is frozen at commit bc97586, the last commit that
changed `rtl/`. The first full pass (runs R06 and R07) has called for no
RTL change. A later RTL change needs a reason from a report, a review or a
failing test, named in its run record. Coverage (90% of lines and branches)
runs in CI from this point.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. runs/index.rst gives each run's
commit and record. Figures marked "signoff" come from the full `signoff run`
of the slice on the database of run R07 (extracted, propagated clocks, SS,
TT and FF); "flow" figures come from the flow's own extracted timing of the
same database.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | -210 ps (signoff), 182 endpoints; -87.7 ps (flow) | -19.7 ps (placed, ideal clocks) | R07, R05 |
| hold, SS / FF | >= 0 | -11.5 / -12.7 ps (signoff), 35 / 87 endpoints | +13.1 ps at SS (placed) | R07, R05 |
| max transition, data / clock | 110 / 70 ps | 172 pins over at SS; SRAM clock pins 316 ps | about 700 pins over (placed) | R07, R05 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | trunk guides on M5-M6 apart from pin stubs (global route) | not routed | R06 |
| insertion delay / skew (flat) | 595 / 100 ps | registers 302-371 ps at SS after the tree; flat run not made | not built | R06 |
| idle power / full load | <= 15% | 17.6% of the slice alone with its tree (estimate, scripts/check_idle_power.tcl on 5_1_cts) | not measured | R06 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 11.2% | 7.6% (placed) | R07, R05 |
| slice utilization | 52% | 61% after the tree and hold repair | n/a | R07 |
| static IR drop | 0.5% slice, 2.0% top | 2.21% VDD, 0.48% VSS (placed, vectorless, scripts/check_ir.tcl) | 3.43% VDD, 19.2% VSS (placed) | R06 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,594 placed, 37,562 routed | 47,284 own (R05) | R06, R07 |

## Building

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus and the `signoff` command, which is the
project's sign-off and judges every level. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels; slice synthesis to global placement with the floorplan and grade checks; the early sign-off of both levels; the flops behind clock gates; every own check on its planted bad input; the four-state simulation |
| `make` | both levels to GDS with the slice's views (`make final`) |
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
own checks with its figure, and the work not yet run. The slice is routed
and streamed with no DRC or LVS error, its IR drop is 0.38% and gate
simulation, equivalence and mutants pass, but it misses setup by 210 ps on
the bank SRAM write path and hold by 12.7 ps at the store port, and 172 pins
exceed the 110 ps transition limit, the bank SRAM clock pins among them at
316 ps (run R07). The tree's branch of ungated registers carries an 18-buffer
delay chain, and the repair round on the routed database stopped in
detailed routing, which leaves the scan_out ports with a second driver. The
slice's utilization is 60.7% against the plan's 52%. The top has not been
taken past global placement: legalization after repair did not end in
three attempts, because the east half of the spine leaves 10.4 um of rows
above and below the staging macros for the drain logic and its buffers
(run R08), and its clock tree, routes, GDS and full run, the flat timing run,
the IR shares at the planned feed points and the idle power of the whole
design wait on it.

The placed cell count is above the plan's 111,000: each slice has 30,594
cells placed and 37,562 after the tree and hold repair, so the four slices
alone hold 150,248, and with the top's 47,284 placed cells before its tree
the design holds at least 197,500 (runs R05 to R07, `SKID_DEPTH` = 4).
