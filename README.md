# Dorking-WB log-structured write buffer

The write buffer of a CXL memory-semantic SSD controller. It takes one 64-byte
store per cycle, appends it to a hot or a cold log in one of four slices,
emits a 64-bit location record to the FTL for every append, and drains full
16 KB program units to the flash back end at one line per cycle. It is built
on ASAP7 at 800 MHz for the long-life grade (ten years at 100 C) in two
levels: `wb_slice`, hardened once and placed four times, and `wb_top`, which
holds the spine, the staging buffer, the record FIFO and the configuration
ring. The design has 49 SRAM macros.

![wb_slice routed and filled (run R12)](runs/images/wb_slice_final_r12.png) ![wb_top placed with soft blockages at the channel mouths (run R12)](runs/images/wb_top_place_r12.png)

**Status: not signed off.** The slice has been taken through scan insertion,
its clock tree, global and detailed routing, threshold-voltage swaps on the
routed database, fill, extraction and GDS. Its full `signoff run` (run R12)
passes setup at every corner (+3.2 ps at SS) and hold (+4.0 ps at FF), with
DRC, LVS, equivalence, gate simulation, crossings, IR drop, mutants and
coverage; 17 data pins stay over the transition limit (worst 127.2 ps),
and the run's one failure was the pending row of the setup miss that the
swaps removed, since deleted. The top's global route now ends with no
overflow at a 5% layer adjustment (run R12): the clock nets below its clock
gates take the signal layers, its clock nets route without the tree
builder's double spacing, and soft placement blockages stand beside the
channel mouths. Its detailed route on that global route did not converge
and was stopped after seven passes with 11,226 violations left (65,014
after the first). The likely cause is that 5% counts more tracks than the
detailed router can use: at the slice's 20% the same tree leaves 1,642
overflows in the middle of the spine (run R12); a scratch build with 40 um
spine bands leaves 190 there. So the top has no routes, GDS or full
sign-off run yet.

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
of the slice on run R12's routed database after the swap stage
(extracted, propagated clocks, SS, TT and FF); "flow" figures come from the
flow's own timing; "own" figures from the project's checks below.

| Target | Limit | wb_slice | wb_top | Run |
|---|---|---|---|---|
| core_clk setup, func, SS with the grade | WNS >= 0 | +3.2 ps after the swap stage (signoff) | -2.8 ps at global route (flow; not routed) | R12 |
| hold, SS / FF | >= 0 | +25.6 ps / +4.0 ps (signoff) | +1.8 ps at global route (flow) | R12 |
| max transition, data / clock | 110 / 70 ps | 17 data pins over at SS, worst 127.2 ps; clock pins at most 35.1 ps (signoff) | not measured | R12 |
| clock nets above the last gate on M5-M6 / M6-M7 | yes | 25 trunk nets, 354.9 of 2,137.5 um off M5-M6 (own, fails) | not routed | R12 |
| insertion delay / skew (flat) | 595 / 100 ps | mean arrival 335.8 ps at SS, skew 113.2 ps in the slice alone (signoff); flat run not made | top registers 495-681 ps, slice pins 337-402 ps after the tree (flow, estimate) | R12 |
| idle power / full load | <= 15% | 14.0% for the whole design, slices alone 22.0% (own, estimate: top on its tree database) | 7.1% own logic | R11 |
| flops behind clock gates | >= 95% | 99.6% (5,410 of 5,434) | 99.1% (7,403 of 7,472) | R05, scripts/check_gated_flops.tcl |
| SLVT share | <= 35% | 12.8% (own) | 5.7% (placed) | R12 |
| slice utilization | 52% | 60.1% on the final database (own, fails) | n/a | R12 |
| static IR drop | 0.5% slice, 2.0% top | 0.178% in signoff's own run; 0.65% VDD, 0.52% VSS at the planned feed points (own, fails) | 3.43% VDD, 19.2% VSS (placed, R06) | R11 |
| stores per 1,000 cycles (balanced) | 1000 | 1000 | 1000 | bench, workload |
| drained lines per 1,000 cycles | 1000 | 1000 | 1000 | bench, workload |
| placed cells | about 111,000 | 30,724 placed, 36,240 final | 48,650 own placed, 54,627 after global route | R12 |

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
own checks with its figure, and the work not yet run. Run R12's slice is
streamed with no DRC or LVS error and passes setup and hold; 17 data pins
stay over the transition limit, all behind hold buffers and wire repeaters
that a flavour swap cannot speed up enough without a larger cell and so a
new route. The slice's clock skew (113.2 ps in sign-off) is above the flat
100 ps cap before the top's tree is added, and 25 of its trunk nets leave
M5 and M6 (10 feed SRAM clock pins and 7 clock gates, which the global
router takes as leaf nets).

The repair round on the routed database still stalls at about 400 markers
on M1 and M2 beside moved cells (run R11), so the final stage takes the
swap stage, which routes nothing, by default (`FLOW_ECO=0`).

The top's clock insertion is over the 595 ps cap: its registers arrive at
495 to 681 ps after its tree, and its slice clock pins at 337 to 402 ps,
which puts the slices' registers at about 673 to 738 ps (run R12, an
estimate). The clock enters at the west edge and the far slices' pins lie
about 350 um from it; at the 1 ps per um that a repeater chain ran on
placement estimates they cannot arrive by the plan's 220 ps. The spine's middle, around the record FIFO and the channel
mouths, needs more room for wires before the top can be routed; the top's
routes, GDS and full sign-off run, the flat timing run and the top's IR
share wait on that.

The placed cell count is above the plan's 111,000: each slice has 30,724
cells placed and 36,240 in its final database, so the four slices alone
hold 144,960, and with the top's 48,650 placed cells before its tree (54,627
after global route) the design holds about 200,000 (run R12, `SKID_DEPTH` =
4).
