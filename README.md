# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed and filled (run R12)](runs/images/wb_slice_final_r12.png) ![wb_top routed and filled (run R13)](runs/images/wb_top_final_r13.png)

**Status: not signed off.** Both levels have been taken through scan
insertion, their clock trees, global and detailed routing, threshold-voltage
swaps on the routed database, fill, extraction and GDS, and each has had a
full `signoff run` on its routed, extracted layout in both modes. The slice
(run R12, repeated in run R13) says OPEN: it passes setup at every corner
(+3.2 ps at SS) and hold (+4.0 ps at FF), DRC, LVS and the rest, and only its
17 pending transition pins stay open (worst 127.2 ps). The top (run R13)
says FAIL with 22 checks passed, DRC and LVS among them. Its misses are
setup from the scan inputs to the slices' scan pins (-291.4 ps at SS),
the drain port's outputs (-47.2 ps), hold at FF (-1.4 ps), 398 transition
pins, a ring-clock transition at TT, the ring chain's shift budget, the
early slice abstract it was placed on, and 10.6% of static drop on VSS.
Every miss is listed in signoff/pending with its figure. Flat timing puts
core_clk's insertion delay at 765.9 ps and its skew at 288.0 ps, against
595 and 100 ps.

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
of each level on its final database (the slice of run R12 on commit 4d962ec,
repeated in run R13; the top of run R13 on commit 9795b48; extracted,
propagated clocks, SS, TT and FF); "flow" figures come from the flow's own
timing; "own" figures from the project's checks below, on the same
databases.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | +3.2 ps (signoff) | -291.4 ps on scan inputs, -47.2 ps on the drain port's outputs (signoff) | R12, R13 |
| hold, SS / FF | >= 0 | +25.6 ps / +4.0 ps (signoff) | passes at SS / -1.4 ps at FF (signoff) | R12, R13 |
| flat setup / hold, both netlists, func, SS | >= 0 | -402.4 ps on scan inputs / +25.6 ps (own) | -153.2 ps on scan inputs / +20.8 ps (own) | R13 |
| max transition, data / clock | 110 / 70 ps | 17 data pins over at SS, worst 127.2 ps (signoff) | 398 data pins over at SS, worst 266.3 ps (signoff); clock 136.5 ps at the port's first buffer (own) | R12, R13 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | 25 trunk nets, 354.9 of 2,137.5 um off M5-M6 (own, fails) | 40 trunk nets, 796.7 of 3,246.7 um off M6-M7 (own, fails) | R12, R13 |
| insertion delay / skew (flat) | 595 / 100 ps | 113.2 ps skew in the slice alone (signoff) | 765.9 ps / 288.0 ps over the flat design (own) | R12, R13 |
| idle power / full load | <= 15% | 12.9% for the whole design at TT (own, passes); slices alone 22.0% | 6.1% own logic | R13 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 12.8% (own) | 9.7% (own) | R12, R13 |
| slice utilization | 52% | 60.1% on the final database (own, fails) | n/a | R12 |
| static IR drop | 0.5% slice, 2.0% top | 0.178% (signoff); 0.65% VDD, 0.52% VSS at the planned feed points (own, fails) | VDD within 2.0%, VSS 10.6% (signoff); 4.11% VDD, 20.79% VSS at the planned feed points (own) | R12, R13 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,724 placed, 36,240 final | 48,319 placed, 54,077 final | R12, R13 |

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

signoff/pending lists every miss of both levels' full sign-off runs and of
the own checks with its figure. The top's next full run needs the scan
stage's output gates to leave each port's name on the port's net (the
final stage renames the chain's end for now), the ring chain's shift budget
of 6 ns, the routed slice's abstract from placement on, the VSS grid fault
found and mended, scan ports placed by the slices' scan pins, and the
repair round on the routed database for the transition and hold misses.
The slice's clock skew (113.2 ps in sign-off) is above the flat 100 ps cap
before the top's tree is added, and the slice clock pins arrive 92 to 187
ps after their target at the top, so the flat insertion delay is 765.9 ps.
25 of the slice's trunk nets and 40 of the top's leave their layer pair.

The repair round on the routed database still stalls at about 400 markers
on M1 and M2 beside moved cells in the slice (run R11), so the final stage
takes the swap stage, which routes nothing, by default (`FLOW_ECO=0`).

The placed cell count is above the plan's 111,000: each slice has 30,724
cells placed and 36,240 in its final database, so the four slices alone
hold 144,960, and with the top's 48,319 placed cells (54,077 in its final
database) the design holds about 199,000 (run R13, `SKID_DEPTH` = 4).
