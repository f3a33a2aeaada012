# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed and filled (run R15)](runs/images/wb_slice_final_r15.png) ![wb_top routed and filled (run R13)](runs/images/wb_top_final_r13.png)

**Status: the slice is signed off, the top is not.** The slice (run R15,
commit f1a7163) says SIGNOFF PASS in its full `signoff run`: setup +5.1 ps
at SS, hold +0.2 ps at FF, clock skew 64.4 ps, clock-pin transition 46.3 ps
at TT, DRC, LVS and the rest, on an outline sized at 52% of its final cell
area (189.22 x 135.54 um). The top's last full sign-off run (run R13, on the
earlier slice) says FAIL; every miss is listed in signoff/pending with its
figure, and most have a fix committed that waits for the top's next
sign-off run: the scan inputs' functional timing (now eight core periods,
with a netlist proof), the ring chain's shift budget, the early slice
abstract (now byte-identical to the routed one), the VSS grid fault (the
spine's edge rails had no via stacks), the drain port's hot flag and the
ring clock's spread leaves. The top of run R15 is being built on the signed-
off slice with a balanced trunk to the slice clock pins and 50 um spine
bands; its global route ended with no overflow. Flat timing (run R13) put
core_clk's insertion delay at 765.9 ps and its skew at 288.0 ps, against
595 and 100 ps; the top's register tree, padded by the tree builder's delay
chains, is the main cause left.

**RTL freeze.** The RTL was frozen at commit bc97586. Run R10 changed the
port queue (`wb_port_queue`) twice after freeze, with reasons from the top's
trial tree and placement, so that `out_ready` reaches no clock-gate enable
and no data register (commits 24192b0 and 5e4677c). Commit 4e44937 changed
`wb_drain`: the statistics take the drain port's hot bit before its
`dr_valid` gate, which they read only with `pu_delivered`, so that
`dr_hot`'s gate has the pin as its only load (run R13 placed it 216 um from
the pin, -47.2 ps). The RTL bench passed on it. A later RTL change needs a
reason from a report, a review or a failing test, named in its run record.
Coverage (90% of lines and branches) runs in CI.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. runs/index.rst gives each run's
commit and record. Figures marked "signoff" come from the full `signoff run`
of each level on its final database (the slice of run R15 on commit
f1a7163; the top of run R13 on commit 9795b48; extracted, propagated
clocks, SS, TT and FF); "flow" figures come from the flow's own timing;
"own" figures from the project's checks below, on the same databases.
Scratch figures come from a stage run on a copy of a named database.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | +5.1 ps (signoff) | -291.4 ps on scan inputs, -47.2 ps on the drain port's outputs (signoff) | R15, R13 |
| hold, SS / FF | >= 0 | +25.6 ps / +0.2 ps (signoff) | passes at SS / -1.4 ps at FF (signoff) | R15, R13 |
| flat setup / hold, both netlists, func, SS | >= 0 | -402.4 ps on scan inputs / +25.6 ps (own) | -153.2 ps on scan inputs / +20.8 ps (own) | R13 |
| max transition, data / clock | 110 / 70 ps | no data pin over; clock pins 46.3 ps at TT against 60 (signoff) | 398 data pins over at SS, worst 266.3 ps (signoff); clock 136.5 ps at the port's first buffer (own) | R15, R13 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | 22 trunk nets, 298.0 of 1,904.1 um off M5-M6 (own, fails) | 40 trunk nets, 796.7 of 3,246.7 um off M6-M7 (own, fails) | R15, R13 |
| insertion delay / skew (flat) | 595 / 100 ps | 308.7 ps latency, 64.4 ps skew in the slice alone (signoff) | 765.9 ps / 288.0 ps over the flat design (own) | R15, R13 |
| idle power / full load | <= 15% | 12.9% for the whole design at TT (own, passes); slices alone 22.0% | 6.1% own logic | R13 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 11.9% (own) | 9.7% (own) | R15, R13 |
| slice utilization | 52% | 51.4% on the final database (own) | n/a | R15 |
| slice outline (goal) | 24,500 to 26,800 um2 | 25,646 um2 (signoff) | n/a | R15 |
| static IR drop | 0.5% slice, 2.0% top | 0.224% (signoff); 0.65% VDD, 0.52% VSS at the top grid's crossings (own, run R13's slice, fails) | VDD within 2.0%, VSS 10.6% (signoff); 4.11% VDD, 20.79% VSS at the planned feed points (own); 1.30% VDD, 1.13% VSS on run R13's layout with run R14's grid (scratch) | R15, R13, R14 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,095 placed, 34,398 final | 51,658 placed (run R15, 50 um bands); 54,077 final (run R13) | R15, R13 |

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
| `make handoff` | the hand-off set of the built levels in build/handoff/set, with its manifest (doc/integration.rst, section 5); `make handoff-slice` writes the slice's part alone |

The own checks cover what the sign-off command does not measure. Each
fails on a planted input under tests/cases (the `cases-*` targets, run in
CI).

| Target | Script | What it judges |
|---|---|---|
| `check-scan` | tb/scan/run_scan.py | shifts every chain of both final netlists and checks its length and polarity |
| `check-scan-paths` | scripts/timing/check_scan_paths.py | every scan input's fan-out ends on scan inputs deselected by `scan_en` at 0, the proof of the functional multicycle on `scan_in` |
| `check-xstate` | tb/xstate/check_xstate.py | no control output of wb_top is unknown after the resets (Icarus) |
| `check-timing` | scripts/flat_timing.tcl | flat timing of both netlists with each level's SPEF in both modes at SS and FF, insertion delay, skew and clock-net transition, the grade derates in every timing session |
| `check-layout` | scripts/check_layout.tcl | SLVT share, slice utilization, clock-net layers above the last gate |
| `check-ir` | scripts/check_ir.tcl | IR drop shares at the planned feed points |
| `check-idle-power` | scripts/check_idle_power.tcl | idle against full-load cell power from windows of the workload |
| `check-handoff-model` | scripts/handoff/check_model.py | the slice's SS and FF timing models against the flat timing of its final netlist and SPEF; `cases-handoff` judges altered models against the figures of the last run and is not in CI |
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
the own checks with its figure. The top's next sign-off run (run R15, on
the signed-off slice) is to show whether the fixes of runs R14 and R15
close its rows. The flat insertion delay and skew wait for the top's
register tree: the tree builder pads its branches with delay chains
against the SRAMs' macro tree and puts the top's registers at 527 to 700
ps, so the SRAM clock pins are to come off the tree before it is built, as
the slice clock pins do. The slice pins' trunk runs at 0.55 to 0.60 ps/um
and arrives within 1 ps of its target at placement (runs R14, R15). 22 of
the slice's trunk nets and 40 of the top's leave their layer pair.

The repair round on the routed database still stalls at 381 markers on the
slice (run R14, scratch), so the final stage takes the swap stage, which
routes nothing, by default (`FLOW_ECO=0`).

The placed cell count is above the plan's 111,000: each slice has 30,095
cells placed and 34,398 in its final database, so the four slices alone
hold 137,592, and with the top's 51,658 placed cells the design holds about
189,000 (run R15, `SKID_DEPTH` = 4).
