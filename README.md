# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed and filled (run R22)](runs/images/wb_slice_final_r22.png) ![wb_top routed and filled (run R20)](runs/images/wb_top_final_r20.png)

**Status: the slice is signed off on the present RTL; the top is not.**
Commit 8f11d67 changed the slice's RTL for a failing bench input (run
R22): two balanced streams stalled the store port, because the index freed
a quarter's ways only when the drain read its line 63. A way now counts as
free once the drain has read its line. The slice, laid out again on that
RTL (commit 931b92e, its repair round and clean-up on commit 55fc486),
passes its full sign-off: SIGNOFF PASS, setup +0.8 ps at SS, hold +5.3 ps
at FF, IR drop 0.314% (run R22). The mend is laid out anew from synthesis
at both levels; no functional patch or metal change of the earlier layout
was made for it. The top's best run, on the earlier RTL,
is run R20 (commit 4290801): SIGNOFF FAIL on 78 data pins over the 110 ps
transition limit at SS, one early port register and two ring clock pins at
63.2 ps at TT, with setup, hold, LVS and the rest passing. Flat timing
across both levels missed there too: core_clk's insertion delay was 723.9
ps and its skew 167.4 ps against 595 and 100 ps, and store data into the
slices missed setup by 18.8 ps, which the slice's timing views now show to
the top (the views carry the grade's derates on their constraints, commit
42e146e). The top is being laid out on the relaid slice's views (run R22:
global route with no overflow, setup -4.0 ps, hold +10.0 ps; its detailed
route had 74 markers left after 11 passes when this was written); it has
no final database or sign-off run on the present RTL yet, so the top's IR
drop with the slices loaded on the present layout is not measured. The
slice's column of the table below gives run R22 where the row names it;
the top's column and the own checks' figures come from runs R15 to R21 on
the earlier RTL. runs/r22_way_free_at_drain.rst gives what run R22
measured.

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
55fc486; the top of run R20 on commit 4290801; extracted, propagated
clocks, SS, TT and FF); "flow" figures come from the flow's own timing;
"own" figures from the project's checks below, on the same databases.
Scratch figures come from a stage run on a copy of a named database.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | +0.8 ps (signoff) | +4.7 ps (signoff; +10.9 ps on R19) | R22, R20 |
| hold, SS / FF | >= 0 | +24.1 ps / +5.3 ps (signoff) | +24.4 ps / +1.5 ps (signoff) | R22, R20 |
| flat setup / hold, both netlists, func, SS / FF | >= 0 | -18.8 ps top to slice (u_ingress.spine_data to u_skid, 17 endpoints) / +0.20 ps at FF (own) | +3.6 ps / +1.55 ps at FF (own) | R20 |
| max transition, data / clock | 110 / 70 ps | no data pin over, clock transition 37.3 ps (signoff, R22) | 78 data pins over at SS, worst 319.5 ps (signoff; 158, worst 187.4 ps on R19); 2 clock pins over 60 ps at TT, 63.2 ps (signoff; 53.0 ps on R19); 77.9 ps at SS at a leaf buffer's input on a branch net (own) | R22, R20 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | 19 trunk nets, 338.2 of 2,028.0 um off M5-M6 (own, fails) | 31 trunk nets, 457.9 of 4,367.4 um off M6-M7 (own, fails) | R22, R20 |
| insertion delay / skew (flat) | 595 / 100 ps | 357.3 ps latency, 84.5 ps skew in the slice alone (signoff, R22); 685.4 ps and 106.6 ps over the four slices in place (own, R16) | 723.9 ps / 167.4 ps over the flat design (own); port skew fails, 73.3 ps against 62.5 ps (signoff; passes on R19) | R22, R16, R20 |
| idle power / full load | <= 15% | 14.2% for the whole design at TT (own, passes; 64.4 mW full, 9.1 mW idle); slices alone 24.3% | 7.6% own logic | R16 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 13.0% (own) | 8.5% (own) | R22, R16 |
| slice utilization | 52% | 52.5% on the final database (own) | n/a | R22 |
| slice outline (goal) | 24,500 to 26,800 um2 | 25,646 um2 (signoff) | n/a | R22 |
| static IR drop | 0.5% slice, 2.0% top | 0.314% on VDD, 0.209% on VSS (signoff, R22); 0.57% on both rails at the top grid's 558 crossings (own, fails, R16) | 1.19% (signoff, with the four slices' power; R20's 0.79% left that power out); 1.62% on both rails at the 63 planned bumps (own) | R22, R16, R19, R20 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles (an odd SWEEP_INTERVAL can add one pause of up to two cycles between two PUs) | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 37,380 final (R22; 30,095 placed and 34,398 final on R15) | 51,658 placed, 61,847 final; 112,813 over both levels as sign-off counts them (R16) | R22, R20 |

## Building

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus and the `signoff` command, which is the
project's sign-off and judges every level. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels; slice synthesis to global placement with the floorplan and grade checks; the early sign-off of both levels; the flops behind clock gates; every own check on its planted bad input; the four-state simulation |
| `make` | both levels to GDS with the slice's views (`make final`); each level's final stage takes its routed database |
| `make eco-slice`, `make eco-top` | the repair round on a level's routed database after the swap stage and the clean-up of the router markers it leaves (in up to `FLOW_CLEAN_CYCLES` sessions); the final stage takes its result where `FLOW_ECO_<level>` is 1 (both levels by default) |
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
the own checks with its figure; the records of runs R16, R19 and R20 give
the causes. The top's data transition miss has had five attempts: flavour
swaps (158 of 293 misses left, run R16), repair rounds with repair_design,
which timed the nets they made without wire (setup -182.7 and -32.8 ps,
runs R17 and R18), a round that split each failing net at a middle that
lay inside a staging macro (run R19), and, in run R20, a new global route
with M3 over the macro row cut by 90%, which took the crossings off the
channels between the macros (78 pins left after the swap stage, against
158), followed by a round that upsized the remaining nets' drivers (220
drivers, 1,887 nets routed again; once the clean-up had cleared its four
router markers the layout read setup -31.5 ps and 231 misses, and it was
not taken). What is left are about 90 um of M5 or M7 per net behind
BUFx3 to BUFx6f drivers at 117 to 136 ps, and one net (``net79391``)
with a 227 um detour at 319.5 ps. What the upsizing round did to the
other nets was not read; the next attempts named in run R20's record are
larger drivers without routing their neighbours again, or one repeater on
each net over the macro row, which has no sites. Neither has been made. Since run R20's round was not
taken, its final has none of the leaf buffers and hold repair that run
R19's round gave the earlier route, and its clocks group fails on one early
port register (73.3 ps against 62.5 ps) and two ring clock pins (63.2 ps
at TT against 60 ps), both now listed in signoff/pending. The flat setup
miss into the slices comes from the slice's timing view, which carries no derates:
the top's own timing reads +50.3 ps on the path that misses by 14.2 ps
flat (run R17); it misses by 18.8 ps on run R20. Since commit 42e146e
the views carry the grade's derates on their setup and hold constraints,
each input moved by its measured gap (run R21); the top has not yet been
routed on them, so whether its flow closes those paths is not known. The own clock-transition
check reads 77.9 ps at SS at the input of a leaf buffer on a branch net.

The top's tree and global route stages of run R20 were not run in the
flow: the tree stage's database of run R16 was kept (the stage reads no
routing setting), and the global route is run R19's scratch study of the
same script, placed under the stage's checksum (record R20, section 2).
``make`` on a new machine runs both; run again in scratch, the tree stage
wrote a layout that differs from run R16's in 9 repeater orientations.
The build of run R21, made from an empty folder, ran the top's tree stage
on the rebuilt slice's views; its global route stage read setup -118.2
ps on its guides before repair, against run R20's scratch study's -0.8 ps
after it, and was stopped there for the derated views, so the two were
not compared at the same point.

Flat insertion and skew are set by the top's register tree, which the tree
builder pads with delay chains against its macro tree (top registers at 555
to 724 ps). A scratch tree with the SRAM clock pins hung after the tree,
gated groups levelled after repair, the slice trunk laid last and the macro
clusters held to 50 um reached 607.8 ps and 114.5 ps flat on placement
estimates (run R16), not yet routed. In the slice, clock gates for the
registers that run every cycle cut the idle cell power at the tree stage
from 1,318 to 565 uW and the register clock arrival by about 52 ps (run R16,
scratch); that RTL change is not yet in the repository. The slice's drop at
the top's crossings (0.57%) is set by its own M5 and M6 straps. 19 of the
slice's trunk nets (run R22) and 30 of the top's leave their layer pair.

The placed cell count is above the plan's 111,000: each slice has 37,380
cells in its final database (run R22; 30,095 placed and 34,398 final on run
R15), so the four slices alone hold 149,520, and with the top's 51,658
placed cells (run R20) the design holds about 201,000 (`SKID_DEPTH` = 4). Sign-off's figure of cells over both
levels (`all_levels_cells`) reads 112,813 (run R16).
