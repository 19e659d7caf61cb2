# ashlar-BNC

The compressed BVH node cache of a GPU ray core. Four traversal lanes request
48-byte compressed four-wide BVH nodes; the cache returns each node's four
child boxes decoded into shared-exponent fixed point, rounded outward. It
holds 1,024 nodes in four banks, merges misses to L2 over a 256-bit AXI4 read
master, and has AHB-Lite registers, a TAP and memory BIST. It is hardened in
ASAP7 at 850 MHz as four copies of one bank partition (`bnc_bank`) and an
L-shaped top (`bnc_top`).

**Status: `bnc_bank` is signed off (SIGNOFF PASS, 28 checks, on run
bank-15, commit 2d5aeb9's flow: route-4's layout with the ECO stage's
timing repair, setup +37.3 ps and hold +12.6 ps, `runs/eco_trial.rst`;
before it on route-4, commit d60de6c, and on run bank-14, a fresh make
from an empty build folder that rebuilt route-4's layout,
`runs/bank_rebuild.rst`); `bnc_top` is not.** The top's last
sign-off is route-3's, and no later top has a finished routed database.
Route-15 (commits d4cac59 to b645b2e, `runs/route_15.rst`) is the first top
since route-3 whose detailed route comes close to the end: a soft placement
keep-out of 10.8 um round the notch's inner corner, where route-13's
detailed route had left 826 of its 879 markers, took the markers from
route-13's 3,894 after pass 3 to 1,901, and to 3 after pass 19 and 2
after pass 42 (spacing to the notch's obstruction at its left edge, and
one short of two return buses at the corner point); it rose to 5 after
pass 57, and pass 58 ran on one thread past the session's end, so nothing
was written and the ECO, finishing and sign-off did not run on it. This
commit's flow also cuts the rows inside the keep-out, so that no repair
buffer can stand there, and bounds the top's route stage to 24 passes with
its last markers left to the ECO's routing repair; it has been run through
placement only (run place-16, grid connected, no cell in the keep-out). Its global route's
repairs left setup -74.7 ps at SS (a clock gate's enable in the AXI
master) with hold met at both corners. Its tree stage on global-route wires
put the port registers from 19.9 ps ahead of the mean to 89.1 ps after it
(limit 58.8 ps), with 1,024 ps of insertion. Route-13 and route-14
(`runs/route_13.rst`, `runs/route_14.rst`) found the corner's cause and
moved the tree stage's balancing onto global-route wires; the top's grid
has M8 straps between the bump rows (`runs/ir_grid.rst`). RTL froze at commit 5e4087d (see `doc/plan.rst`, "RTL freeze and
outlines"). Three changes have followed, each with its report as reason:
the clock-gate override's crossing (review case L3, commit 985d3a9), the
return port's clock-gate enables (L4, commit e47c120) and the request ports'
bank flags for the wake paths (L5, commit 54680fd). The bank has no RTL
change after route-4, so its sign-off stands for the bank of this commit.

The signed-off bank (run bank-15) was built by this commit's flow up to two
later changes in the global route and ECO scripts: the chain straightening,
which only the top switches on, and the deletion of an old congestion report
before each global route. The bank's tree and global-route stages were last
run for route-4 (commit 54a952d); their scripts changed since only in
branches that the bank does not take, and the bank's rebuild from an empty
build folder (run bank-14, commit 47bb9af) gave route-4's final DEF and
netlist byte for byte. The views stage writes every view with `scan_en`
free, so that the views carry the chains' `scan_out` arcs; with them
sign-off's `constrained` check on the top passed (26 of 27 items on
route-3; the 27th was a pending row, since removed). The flow's clearing of
every level's settings once left the bank's routing thread count empty, so
that its detailed route ran on one thread (fixed in commit b383e21).

The bank's full `signoff run` passes every check since the SRAM power
that sign-off adds to each macro is the specification's figure alone (the
kit's views carry placeholder energies, now set to zero in generated
views). The top's full `signoff run` on route-3 was split into a run of
every check but DRC and a DRC run of its own, because the DRC's 569 windows
took about a minute each. Sign-off's top IR check was a tool item while it
drew each bank's current at the middle of its supply pins; rerun with
signoff 1.6d on route-3's finals it reads 2.19% on VDD above bank 0 against
the top's 2.0% share, at the node that the project's combined IR check also
finds worst, so it is now an ordinary miss (`signoff/pending`,
`bnc_top:ir`). The combined check, which adds the banks' own drop, on
route-3's finals gave at most 2.755% at 1.25 times
full load against the specification's 3%, and on route-11's tree-stage
database, whose taller die moves bank 0 against the fixed bump grid, 3.721%
(not a final database). Figures below come from the runs named in the last
column (`runs/runs.csv`, `runs/signoff.csv` and the records in `runs/`).

![bnc_bank after routing (run route-4)](runs/pictures/bnc_bank_route4.png)

![bnc_top after its global route (run route-15, not routed; the empty square at the notch's corner is the placement keep-out)](runs/pictures/bnc_top_route15_grt.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 14 cycles | 12 cycles | bench, every run (route-3 sign-off) |
| lookups per bank | min(1, ENTRIES/14) per cycle (857 per 1,000 at ENTRIES 12) | 922 per 1,000 cycles | bench `test=workload` (route-3 sign-off) |
| setup and hold, every mode, SS and FF (bank) | no negative slack | met: 54 of 54 sign-off items; setup +37.3 ps, hold +12.6 ps (route-4 without the ECO's repair: +6.3 ps, +10.1 ps) | bank-15, `signoff run --record` (commit 2d5aeb9's flow) |
| slew and capacitance (bank) | Liberty limits | met: 19 of 19 electrical items | route-4, `signoff run` (d60de6c) |
| port skew (bank) | at most 5% of the period | met: 33.6 ps | route-4, `signoff run` (d60de6c) |
| gate-level bench (bank) | passes from random starts and all ones | 24 of 24 | route-4, `signoff run` (d60de6c) |
| bank die area | at most 19,789 um2 (goal) | 19,788.6 um2 | route-4, `signoff run` (d60de6c) |
| sign-off (bank) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank-15, `signoff run --record` (2d5aeb9's flow, ECO with timing repair); route-4 (d60de6c); bank-14 (47bb9af, same layout rebuilt by make) |
| setup and hold (top) | no negative slack | open: -254.5 ps setup at SS (return-port ready into port 3's clock gates, L4, fixed in the RTL since), -107.7 ps hold at FF (scan-in paths), 17 output paths on ret3_data -85.6 ps | route-3, `signoff run` (branch `r3-signoff`) |
| slew, capacitance and clock checks (top) | Liberty limits, clock slew 60 ps, port skew 5% | open: 3,291 pins over the slew limit at SS, 1 over capacitance; port skew 131.3 ps; clock slew 153.3 ps at TT on 162 pins | route-3, `signoff run` |
| LVS and DRC (top) | clean | open: 536 shorts; 1,862 DRC markers in 15 rules at the elbow (sampled windows) | route-3, `signoff run` |
| routing (top) | no markers | open: 15,214 router markers in 35 rules, 2,360 shorts in the trace (two detailed-route iterations); a later trial: 397 markers after 17 passes, the last 822 all at the notch's corner; route-13 through make: 832 markers after pass 11, stopped (826 of 879 at the corner after pass 10); route-15 with the corner keep-out: 2 markers after pass 42 (route-13: 832 after pass 11) | route-3, `signoff run`; route-11 trial (`runs/route_10.rst`); route-13 (`runs/route_13.rst`, a0a7491); route-15 (`runs/route_15.rst`, b645b2e) |
| sign-off (top) | SIGNOFF PASS | FAIL: 21 checks pass; routing, LVS, DRC, slack, clocks and electrical fail; crossings (L3) and IR (tool) open | route-3, `signoff run` in two parts (branch `r3-signoff`) |
| flat timing across the hierarchy | no negative slack in any mode | fails: func and mbist -237.6 ps setup (SS, return-port ready into port 3's clock gates, L4), hold -83.6 ps (SS) and -107.7 ps (FF) in every mode; shift setup met (+415.2 ps at SS); the banks' chain inputs are cut in func and mbist (`make check-scan-inputs`) | `make check-flat-timing`, route-3 (SDC after review case L6 and the chain-input cut) |
| root clock-gate enables (review case R6) | met at SS and FF | met in every bank: setup +502.6 ps, hold +481.5 ps (SS); +793.8 ps, +262.5 ps (FF) | `make check-flat-timing`, route-3 |
| SLVT share | at most 35% of cells | bank 8.0% (final), top 14.8% (synthesis), design 9.2% | `make check-vt`, route-3 |
| idle standard-cell power | at most 15% of full load | 7.1% (estimate: RTL activity by register name on the final databases with SPEF, clock tree included) | `make check-power`, route-3 |
| quarter-load power | at most 40% of full load | open: 40.5% (same estimate; 39.7% with the SRAM estimate) | `make check-power`, route-3 |
| memory enables | none in idle, none on a cycle without an access | met: 0 of 2,400 idle cycles, 0 enables without a macro clock edge | `make check-power`, route-3 |
| design power at full load | for information | 118.2 mW at TT: 81.4 mW standard cells, 36.7 mW SRAM (estimate) | `make check-power`, route-3 |
| bank power at full load | for information | 23.2 mW (SRAM figures are estimates) | route-4, `signoff run` (d60de6c) |
| flops behind clock gates | at least 90% | 99.0% over the design (bank 99.8% final, top 96.6% synthesis) | `make check-gating`, route-3 |
| static IR drop, bank | 0.4% at full load (its share of 3% at 1.25x) | 0.225% (SRAM figures are estimates) | route-4, `signoff run` (d60de6c) |
| static IR drop, top | 2.0% at full load (its share) | open: 2.025% on VDD, 1.984% on VSS (combined check); sign-off's ir check (1.6d) 2.19% on VDD; 2.751% on VDD on route-11's tree-stage database (not final); 1.262% on VDD, 1.261% on VSS with the grid change on route-13's tree-stage database (not final) | route-3, `make check-ir`; route-11 (`runs/route_10.rst`); `ir-grid-6` |
| static IR drop, combined | 3% at 1.25 times full load | 2.755% worst (bank 2's pins, VSS); 3.721% on route-11's tree-stage database (bank 0's pins, VDD; not final); 1.859% with the grid change on route-13's (not final) | route-3, `make check-ir`; route-11; `ir-grid-6` |
| static IR drop, top grid only | 2.5% at 1.25x full load | 1.84% worst (VSS, channel between banks 2 and 3) | `ir-grid-2` (see `doc/floorplan.rst`) |
| partition utilization | 54% | bank outline set at 54%, 63% routed | route-3 |
| channels between partitions | at most 12 um | 5.4 um | floorplan check |
| scan shift through every chain | passes on the final netlist | bank: 2 chains of 3,828 pass; top: chains 8 to 10 (4,896, 4,896, 1,199 flops) pass | `make check-scan`, route-3 |
| TAP and memory BIST on the final top netlist | pass | 29 of 29 checks pass | `make check-tap-mbist`, route-3 |
| coverage, mutants | 90% lines and branches; mutant bars | pass at both levels (survivors listed in `doc/verification.rst`) | route-3 sign-off, CI |

The bank synthesizes to 38,532 cells at `ENTRIES` = 12 against an estimate of
26,000, and the top to 43,282 cells against an estimate of 16,000. The planned
sizes were corrected to the counts measured at RTL freeze, with the return
path's 5,376 flops as the top's excess (`doc/plan.rst`, "Sizes"); sign-off's
cell ceiling for the top (1.5 times the locked 32,000) is met.

## Open

- The top's sign-off on route-3 (`runs/route_3.rst`, "Top sign-off, second
  run"): crossings is open on L3 (fixed in the RTL since), IR misses (2.19%
  on VDD against 2.0% in sign-off's check rerun with signoff 1.6d),
  and routing (15,214 markers), LVS (536 shorts), DRC (1,862 markers at the
  elbow), electrical, slack and clocks fail, each with its figure in
  `signoff/pending`.
- No finished routed top after route-3. Route-15's placement keep-out at
  the notch's corner took its detailed route to 3 markers after pass 19 and
  2 after pass 42 (route-13: 832 after pass 11, stopped), all within 4 um of
  the corner: metal spacing to the notch's obstruction on wires from two
  repair buffers that the repairs legalized inside the soft keep-out, and a
  short between two return buses at the corner point (`runs/route_15.rst`).
  It rose to 5 after pass 57 and ran pass 58 on one thread past the
  session's end, with nothing written. Next: rows cut inside the keep-out,
  and the route's last markers left to the ECO's routing repair under a
  lower iteration bound, so that the route stage writes its database.
- Setup at the top: each return port's ready fans out to its 449 head
  multiplexers along the port (review case L4's mechanism). On route-13's
  global route it misses by 46.4 ps after repair, into a head register
  clocked 187 ps ahead of the port's reference, so the clock spread below is
  most of it.
- Port registers on routed wires: route-13's spread from 90 ps ahead of the
  mean to 155 ps after it on its global route, against 58.8 ps. Route-14
  balances on global-route wires, and its tree stage reads 20.0 ps ahead to
  63.0 ps after, still 4.2 ps over on the late side before its global route;
  route-15's reads 19.9 ps ahead to 89.1 ps after, the late-register mover
  having stopped at its limit of 16 trials.
- Clock insertion: 989 ps at SS to the registers' mean in route-14's tree
  stage on global-route wires (1,024 ps in route-15's), against the plan's
  900 ps. Clock slew at SS
  on the placement estimate of route-13's tree: 355 clock pins over the
  tree's 55 ps target, the worst 246.7 ps at a leaf buffer's input
  (`runs/cts_late.rst`); TT slew on routed wires has not been measured.
- The top's IR share: 2.025% on route-3's finals, and 2.751% on VDD on
  route-11's tree-stage database, where bank 0 moved against the fixed bump
  grid with the taller die. M8 straps between the bump rows and a narrower
  grid keep-out above and below the banks take route-13's tree-stage
  database to 1.262% (run `ir-grid-6`); no layout has this grid yet.
- Quarter-load power on the final databases: 40.5% of full load against 40%
  (`runs/route_3.rst`, "Power at three loads on the final databases").
- The ECO stage's timing repair is on at both levels. At the bank it routes
  to zero markers since every net drops the clock tree's non-default rule
  before the stage's route (`runs/eco_trial.rst`, third trial and run
  bank-15); the cause of the second trial's 265 markers is inferred from
  that, not proven. The top's ECO has not run on a routed top.
- Flat timing on route-3 fails setup in func and mbist (-237.6 ps at SS,
  L4) and hold in every mode; shift setup is met, and the banks' chain
  inputs are cut where `scan_en` is held at 0.
- `scan_out` is unknown after reset on route-3's final netlists; route-4's
  bank carries the scan-out gate, the top's layout with it is not routed.

## Documents

- `doc/plan.rst`: the specification, with clocking, budgets and sizes
- `doc/interface.rst`: ports, registers, word layouts and the decode
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/floorplan.rst`: floorplan, pins and power grid
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models of the miss protocol
- `doc/own_checks.rst`: the project's own checks, for targets that `signoff` does not measure
- `doc/integration.rst`: what chip integration needs: hand-off views, pins, budgets, clocks, resets, power, test access
- `doc/verification.rst`: the test plan
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`
(Debian package).

## Use

    make test                                   # the CI checks (about 10 minutes on 15 cores)
    make own-checks                             # the project's own checks (see doc/own_checks.rst)
    make -f flow/flow.mk signoff                # both levels to GDS, sign-off and own checks (hours)
    make -f flow/flow.mk LEVEL=bnc_bank place   # one level through placement
    make views                                  # hand-off views of both final layouts into build/handoff
    make -f flow/flow.mk LEVEL=bnc_top congestion-map   # global route's overflow map into runs/pictures
    make model                                  # Murphi models of the miss protocol

`build/` holds every output and can be a link to a cache folder.
