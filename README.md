# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed and filled (run R22)](runs/images/wb_slice_final_r22.png) ![wb_top routed and filled (run R22)](runs/images/wb_top_final_r22.png)

**Status: the slice is signed off on the present RTL; the top is open.**
Both levels are laid out on the RTL of commit 931b92e (run R22). The
slice passes its full sign-off: SIGNOFF PASS, setup +0.8 ps at SS, hold
+5.3 ps at FF, IR drop 0.314% (runs R22 and R23). The top's final database is its
swap stage's, which repairs hold by slower flavours where no repair
round follows (run R23, commit ac45b7e). Its full sign-off, beside the
slice's run, says SIGNOFF OPEN: setup +8.9 ps at SS and hold +2.2 ps at FF
pass, as do LVS, DRC, levels and the rest, and its static IR drop with
the four slices loaded is 1.19% on VDD and 1.20% on VSS. Three items stay open in signoff/pending:
71 data pins over the 110 ps transition limit at SS (worst 487.2 ps on a
121 um crossing routed on M2 to M4), one clock pin at 67.2 ps at TT and
the port registers' skew at 68.7 ps against 62.5 ps. The top's repair
round, which buffers the clock branch and the early port registers and
upsizes or splits the transition nets, is not taken (see Open items).
Flat timing across both levels passes setup (+7.41 ps) and hold (+2.20
ps at FF) and fails on core_clk's insertion delay and skew (697.3 ps and
144.9 ps against 595 and 100 ps) and on transition. The table below gives
the latest run at both levels; runs/r22_way_free_at_drain.rst and
runs/r23_top_hold_by_flavour.rst give what those runs measured.

**Release 1.0** (doc/release.rst) is made on commit d94b922: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout (run R18, 4,778 s) repeats
the verdicts of that time: the slice's release run says SIGNOFF PASS, the
top's says SIGNOFF FAIL on run R16's three misses, and the own checks check-timing,
check-layout and check-ir fail as listed below. `signoff`, the machine's
sign-off command, judges the project; only its SIGNOFF PASS is signed off.

**RTL freeze.** The RTL was frozen at commit bc97586. Run R10 changed the
port queue (`wb_port_queue`) twice after freeze, with reasons from the top's
trial tree and placement, so that `out_ready` reaches no clock-gate enable
and no data register (commits 24192b0 and 5e4677c). Commit 4e44937 changed
`wb_drain`: the statistics take the drain port's hot bit before its
`dr_valid` gate, which they read only with `pu_delivered`, so that
`dr_hot`'s gate has the pin as its only load (run R13 placed it 216 um from
the pin, -47.2 ps). The RTL bench passed on it. A later RTL change needs a
reason from a report, a review or a failing test, named in its run record.
Commits 8f11d67 and 931b92e changed `wb_index`, `wb_alloc` and `wb_fill`
for the bench run two_streams, which failed on the earlier RTL (run R22).
Coverage (90% of lines and branches) runs in CI.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that made it. runs/index.rst gives each run's
commit and record. Figures marked "signoff" come from the full `signoff run`
of each level on its final database (the slice of run R22 on commit
55fc486, signed off again in run R23; the top of run R23 on commit
ac45b7e; extracted, propagated
clocks, SS, TT and FF); "flow" figures come from the flow's own timing;
"own" figures from the project's checks below, on the same databases.
Scratch figures come from a stage run on a copy of a named database.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | +0.8 ps (signoff) | +8.9 ps (signoff) | R22, R23 |
| hold, SS / FF | >= 0 | +24.1 ps / +5.3 ps (signoff) | +24.4 ps / +2.2 ps (signoff) | R22, R23 |
| flat setup / hold, both netlists, func, SS / FF | >= 0 | +27.05 ps top to slice / +5.31 ps at FF (own) | +7.41 ps slice to top / +2.20 ps at FF (own) | R23 |
| max transition, data / clock | 110 / 70 ps | no data pin over, clock transition 37.3 ps (signoff); flat, 114.85 ps at a hold buffer's input and 83.12 ps at a leaf buffer's input (own, fails) | 71 data pins over at SS, worst 487.2 ps (signoff; 78, worst 319.5 ps on R20); 1 clock pin over 60 ps at TT, 67.2 ps (signoff); 100.71 ps at SS at a clock gate's clock pin (own) | R22, R23 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | 19 trunk nets, 338.2 of 2,028.0 um off M5-M6 (own, fails) | 40 trunk nets, 842.0 of 4,301.6 um off M6-M7 (own, fails) | R22, R23 |
| insertion delay / skew (flat) | 595 / 100 ps | 357.3 ps latency, 84.5 ps skew in the slice alone (signoff); 683.3 ps and 112.0 ps over the four slices in place (own) | 697.3 ps / 144.9 ps over the flat design (own); port registers' mean latency 571.5 ps and skew 127.7 ps over the top's own registers (signoff); port skew fails, 68.7 ps against 62.5 ps (signoff) | R22, R23 |
| idle power / full load | <= 15% | 14.8% for the whole design at TT (own, passes; 65.6 mW full, 9.7 mW idle); slices alone 25.2% | 7.5% own logic | R23 |
| flops behind clock gates | >= 95% | 99.6% (5,438 of 5,462) | 99.1% (7,403 of 7,472) | R22, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 13.0% (own) | 8.5% (flow) | R22 |
| slice utilization | 52% | 52.5% on the final database (own) | n/a | R22 |
| slice outline (goal) | 24,500 to 26,800 um2 | 25,646 um2 (signoff) | n/a | R22 |
| static IR drop | 0.5% slice, 2.0% top | 0.314% on VDD, 0.209% on VSS (signoff); 0.80% on VDD, 0.57% on VSS at the top grid's crossings (own, fails) | 1.19% on VDD, 1.20% on VSS (signoff, with the four slices' power, 250.7 mW); 1.70% on both rails at the 63 planned bumps (own) | R22, R23 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles (an odd SWEEP_INTERVAL can add one pause of up to two cycles between two PUs) | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 37,380 final (R22; 30,095 placed and 34,398 final on R15) | 51,609 placed, 60,778 final; 119,045 over both levels as sign-off counts them | R22 |

## Building

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus and the `signoff` command, which is the
project's sign-off and judges every level. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels; slice synthesis to global placement with the floorplan and grade checks; the early sign-off of both levels; the flops behind clock gates; every own check on its planted bad input; the four-state simulation |
| `make` | both levels to GDS with the slice's views (`make final`); each level's final stage takes its routed database |
| `make eco-slice`, `make eco-top` | the repair round on a level's routed database after the swap stage and the clean-up of the router markers it leaves (in up to `FLOW_CLEAN_CYCLES` sessions); the final stage takes its result where `FLOW_ECO_<level>` is 1 (the slice by default), and otherwise the swap stage's, which then repairs hold by slower flavours (the top by default) |
| `make signoff` | `make`, then `signoff run` on signoff/wb_slice.toml and signoff/wb_top.toml (with `SIGNOFF_FLAGS`: `--release` for a release, or `--record` in a run of its own) and the own checks below, `SIGNOFF_JOBS` (3) at a time; each step's verdict is printed at the end and kept in build/signoff/steps |
| `make model` | the two Murphi models (about 9 minutes) |
| `make handoff` | the hand-off set of the built levels in build/handoff/set, with its manifest (doc/integration.rst, section 8); `make handoff-slice` writes the slice's part alone |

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
| `check-handoff-model` | scripts/handoff/check_model.py | the slice's SS and FF timing models against the flat timing of its final netlist and SPEF, the setup and hold constraints against timing with the grade's derates, which the view stage adds to them; `cases-handoff` judges altered models against the figures of the last run and is not in CI |
| `check-corners` | scripts/check_corners.py | every session of a stage that repairs hold (tree, global route, swaps, repair round, clean-up) of both levels is given SS and FF, read from the commands that make would run |
| `check-gating`, `check-floorplan` | scripts/check_gated_flops.tcl, scripts/check_floorplan.tcl | flops behind clock gates; floorplan, the ports' edges at both levels and scan settings |

Results go to `build/`, which is not committed.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and ordering rules
- doc/integration.rst: what the controller must provide around the block
- doc/models.rst: the protocol models and what they found
- doc/design_review.rst: faults found in the plan and their fixes
- doc/release.rst: the release notes of release 1.0, its sign-off verdicts, hand-off set and known limitations
- runs/index.rst: the runs and their records

## Open items

signoff/pending lists every miss of both levels' full sign-off runs and of
the own checks with its figure and cause. The top's sign-off stays open on
data transition, one clock pin's transition and the port registers' skew
(run R23). The top's repair round, which buffers the clock branch and the
early port registers, upsizes drivers and splits long nets, is not taken,
and the top's final takes the swap stage (`FLOW_ECO_wb_top` = 0). On run
R22's route the round's router stopped on three scan-enable pins whose
kept wires meet them on an edge of the router's first-pass workers. The
round reroutes such nets since commit 695e170 and then routes in one
session, but leaves one router marker, an M4 short at the slice pin of
`slice_rsp_data[490]`, as a trial with four sessions did; the clean-up
did not clear it on the trial's layout (record R23, section 2). The worst transition net, `net78706`, crosses 121
um between the eastern slices on M2 to M4 as the global route guided it,
and the round found no free place near its middle to split it. Earlier
attempts on the top's transition misses (flavour swaps, repair_design
rounds, splits inside the macros, driver upsizing; runs R16 to R21) are in
signoff/pending and the records. A per-net layer floor for such crossings
at global route has not been tried.

Flat insertion and skew are set by the top's register tree, which the tree
builder pads with delay chains against its macro tree (697.3 ps and 144.9
ps flat, runs R22 and R23). A scratch tree with the SRAM clock pins hung after the
tree, gated groups levelled after repair, the slice trunk laid last and the
macro clusters held to 50 um reached 607.8 ps and 114.5 ps flat on
placement estimates (run R16), not yet routed. In the slice, clock gates
for the registers that run every cycle cut the idle cell power at the tree
stage from 1,318 to 565 uW and the register clock arrival by about 52 ps
(run R16, scratch); that RTL change is not in the repository. The slice's
drop at the top's crossings (0.80% on VDD, run R22) peaks at two clusters
of clock delay buffers that the tree stage put at row ends against an
SRAM, where the slice's M5 straps are cut; away from them it is at most
0.45%. 19 of the slice's trunk nets and 40 of the top's leave their layer
pair (run R22); record R23, section 6, gives where the top's strays come
from.

The placed cell count is above the plan's 111,000: each slice has 37,380
cells in its final database (run R22), so the four slices alone hold
149,520, and with the top's 60,778 final cells (51,609 placed) the design
holds about 210,000 (`SKID_DEPTH` = 4). Sign-off's figure of cells over
both levels (`all_levels_cells`) reads 119,045 (run R22).
