# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed (run R07)](runs/images/wb_slice_route.png) ![wb_top after placement (run R09)](runs/images/wb_top_place.png)

**Status: not signed off.** The slice has been taken through scan insertion,
its clock tree, global and detailed routing, fill, extraction, GDS and views
(run R07), and a full `signoff run` has been made on it; it missed setup,
hold and transition limits, and its scan_out ports had two drivers. Run R09
reworked the slice's tree, macro clocks and repair and reached global route
with setup +0.5 ps, hold +4.4 ps and 4 transition misses; its detailed
route ended clean, and a full `signoff run` on it without the repair round
missed setup by 2.2 ps, hold by 7.8 ps, 42 transition pins and port skew on
2 registers (run R09). The top has been
placed on the slice's early views, and a trial of its tree showed a 320 ps
setup miss at `dr_ready` and an insertion delay above the cap (run R09); its
routing and full sign-off run have not been made.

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
| core_clk setup, func, SS with the grade | WNS >= 0 | -210 ps (signoff), 182 endpoints; +0.5 ps (flow, global route, R09) | -320 ps (trial tree, estimate) | R07, R09 |
| hold, SS / FF | >= 0 | -11.5 / -12.7 ps (signoff), 35 / 87 endpoints; +4.4 ps (flow, global route, R09) | +1.6 ps (trial tree, estimate) | R07, R09 |
| max transition, data / clock | 110 / 70 ps | 172 pins over at SS, SRAM clock pins 316 ps (signoff, R07); 4 pins over at global route, SRAM clock pins 23-25 ps on placement estimates (R09) | 419 pins over (placed) | R07, R09 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | trunk guides on M5-M6 apart from pin stubs (global route) | not routed | R06 |
| insertion delay / skew (flat) | 595 / 100 ps | registers 286-408 ps at SS after the tree; flat run not made | top registers 544-821 ps (trial tree, estimate) | R09 |
| idle power / full load | <= 15% | 17.6% of the slice alone with its tree (estimate, scripts/check_idle_power.tcl on 5_1_cts) | not measured | R06 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 11.2% | 7.6% (placed) | R07, R05 |
| slice utilization | 52% | 60% after global route (57% placed) | n/a | R09 |
| static IR drop | 0.5% slice, 2.0% top | 1.11% VDD placed, 2.27% global-routed (scripts/check_ir.tcl) | 3.43% VDD, 19.2% VSS (placed, R06) | R09 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,425 placed, 34,771 after global route | 52,021 own placed | R09 |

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
own checks with its figure, and the work not yet run. The slice of run R07
is routed and streamed with no DRC or LVS error, its IR drop in sign-off is
0.38% and gate simulation, equivalence and mutants pass, but it missed setup
by 210 ps, hold by 12.7 ps and the transition limit on 172 pins. Run R09
gave each macro clock pin its own buffer, cut the tree builder's delay
chains back, repaired clock-net transition after the tree and stopped hold
repair from taking setup slack; the slice then met setup and hold at global
route with 1,376 hold buffers against 4,443. Its routed figures wait on the
run's detailed route. The repair round on the routed database now reroutes
every net whose pins changed, which the round of run R07 did not.

The slice's own IR check reads 1.11% on VDD placed, against 0.5%, because
the first VDD rail above the index macro meets no M5 strap for 41 um; a
smaller SRAM-grid halo above and below the macros cured it on the placed
cells and is not yet in the flow (run R09). The slice's utilization is 60%
after global route against the plan's 52%.

The top has been placed on the slice's early views (52,021 cells). A trial
of its tree missed setup by 320 ps at `dr_ready` into the drain entries'
clock gates, and put the top's own registers at 544 to 821 ps against the
595 ps insertion cap (run R09, an estimate). Its routes, GDS and full run,
the flat timing run, the IR shares at the planned feed points and the idle
power of the whole design wait on the routed slice.

The placed cell count is above the plan's 111,000: each slice has 30,425
cells placed and 34,771 after the tree and global route, so the four slices
alone hold 139,084, and with the top's 52,021 placed cells before its tree
the design holds at least 191,100 (runs R05 and R09, `SKID_DEPTH` = 4).
