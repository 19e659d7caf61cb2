# ashlar-BNC

The compressed BVH node cache of a GPU ray core. Four traversal lanes request
48-byte compressed four-wide BVH nodes; the cache returns each node's four
child boxes decoded into shared-exponent fixed point, rounded outward. It
holds 1,024 nodes in four banks, merges misses to L2 over a 256-bit AXI4 read
master, and has AHB-Lite registers, a TAP and memory BIST. It is hardened in
ASAP7 at 850 MHz as four copies of one bank partition (`bnc_bank`) and an
L-shaped top (`bnc_top`).

**Status: `bnc_bank` is signed off; `bnc_top` is routed but not signed
off.** Figures below come from runs on commit b5724e3 and after, rebuilt
by make on new machines from an empty build folder (`runs/route_16.rst`,
`runs/route_17.rst`), unless a row names another run.

- `bnc_bank`: SIGNOFF PASS, 28 checks, run bank-17 (commit 2175f11's
  flow, rebuilt by make on another new machine, `signoff run --record`):
  the same layout and the same 22 figures as bank-15 and bank-16 (setup
  +37.3 ps, hold +12.6 ps), so the flow rebuilds the signed-off bank
  (`runs/route_17.rst`).
- `bnc_top`: run route-17 (commit 4551679, with the BIST engine's reset,
  review case L7) came through global route with no overflow and through
  24 detailed-route passes with 3 markers, all M2 spacing to the notch's
  obstruction beside the rows' edge tap cells, and no short (route-16: 10
  markers, 6 of them shorts). On the ECO stage's extracted wires it reads
  setup -113.5 ps at SS and hold -43.8 ps at FF, with 2,230 pins over the
  slew limit. The ECO's timing repair, now routed from a whole global route
  in a session of its own, ended in under 70 minutes where route-16's never
  ended, but made the top worse (setup -278.3 ps, 1,112 markers), so it is
  off again at the top (commit 1867440) and make passes the
  routed database on as it is (route-17a). The top's last sign-off figures
  are route-16a's (branch `route16a`, commit c5ea79e).
- The top's sign-off on route-16a: see "Sign-off of the top" below.

RTL froze at commit 5e4087d (see `doc/plan.rst`, "RTL freeze and
outlines"). Four changes have followed, each with its report as reason:
the clock-gate override's crossing (review case L3, commit 985d3a9), the
return port's clock-gate enables (L4, commit e47c120), the request ports'
bank flags for the wake paths (L5, commit 54680fd) and the reset of the
BIST engine's sequence registers, whose unknown address bit failed the
four-state TAP and BIST run (L7, commit 4551679). The bank has no RTL
change after route-4.

The views stage writes every view with `scan_en` free, so that the views
carry the chains' `scan_out` arcs, and writes each corner's view in a
session of its own. The SRAM power that sign-off adds to each macro is the
specification's figure alone (the kit's views carry placeholder energies,
set to zero in generated views).

![bnc_top after detailed routing, with its four banks (run route-17, before the ECO's repairs; upper metal and cells, M1 and M2 hidden)](runs/pictures/bnc_top_route17.png)

![bnc_bank after routing (run bank-16, the layout of route-4 and bank-15)](runs/pictures/bnc_bank_route4.png)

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
| sign-off (bank) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank-17, `signoff run --record` (2175f11, rebuilt on another new machine; same figures as bank-15 and bank-16) |
| setup and hold (top) | no negative slack | open: route-17 on the ECO stage's extracted wires before repair: setup -113.5 ps at SS, hold -52.0 ps at SS and -43.8 ps at FF; its repairs reach setup -79.9 ps and hold +5.0 ps on the repair's estimate (ECO route not ended); route-16a (no repair): setup -199.4 ps, hold -33.0 ps at FF | route-17 (40c2485); route-16a (c5ea79e) |
| slew, capacitance and clock checks (top) | Liberty limits, clock slew 60 ps, port skew 5% | open: 2,229 pins over the 320 ps slew limit on the ECO stage's extracted wires (route-16a, no ECO repair); TT clock-pin slew over 60 ps on 59 pins, worst 252 ps, and 128 port registers more than 58.8 ps after the mean, both on route-16's global-route wires (analysis sessions, not sign-off); route-3's sign-off: port skew 131.3 ps, clock slew 153.3 ps | route-16, route-16a; route-3, `signoff run` |
| LVS and DRC (top) | clean | open: not reported on route-16a (sign-off still in its DRC windows at this commit); route-16's 10 router markers, 6 of them shorts, are in its GDS; route-3: 536 shorts, 1,862 DRC markers | route-16a; route-3, `signoff run` |
| routing (top) | no markers | open: 3 markers after 24 passes, all M2 spacing to the notch's obstruction along its left edge, no short (route-16: 10, 6 of them shorts; route-3: 15,214) | route-17 (4551679), `runs/route_17.rst` |
| sign-off (top) | SIGNOFF PASS | no verdict on route-16a: 13 checks passed (gatesim 24 of 24, power, grid, crossings clear but for a stale pending row) before the session ended in its DRC; route-3: FAIL, 21 checks pass | route-16a (c5ea79e), `runs/route_16.rst`; route-3 (branch `r3-signoff`) |
| flat timing across the hierarchy | no negative slack in any mode | fails: func and mbist setup -174.8 ps at SS, hold -78.9 ps at SS and -50.8 ps at FF; shift hold -78.9 ps at SS and -63.5 ps at FF (route-17a, no ECO repair; route-16a: setup -213.3 ps, hold -33.0 ps at FF) | `make check-flat-timing`, route-17a |
| root clock-gate enables (review case R6) | met at SS and FF | met in every bank: setup +497.8 ps, hold +484.4 ps (SS); +791.5 ps, +263.8 ps (FF) | `make check-flat-timing`, route-16a |
| SLVT share | at most 35% of cells | bank 8.1%, top 9.7%, design 8.5% (bank-17 final, route-17 routed before the ECO's repair) | `make check-vt`, route-17 |
| idle standard-cell power | at most 15% of full load | 8.2% (estimate: bench activity by register name on the final databases with SPEF, clock tree included; 6.6% of the banks' pins and 9.1% of the top's set from the dump, the rest propagated) | `make check-power`, route-16a |
| quarter-load power | at most 40% of full load | open: 41.2% (same estimate; 40.3% with the SRAM estimate) | `make check-power`, route-16a |
| memory enables | none in idle, none on a cycle without an access | met: 0 of 2,400 idle cycles, 0 enables without a macro clock edge at any load | `make check-power`, route-16a |
| design power at full load | for information | 121.4 mW at TT: 84.7 mW standard cells, 36.7 mW SRAM (estimate) | `make check-power`, route-16a |
| bank power at full load | for information | 23.2 mW (SRAM figures are estimates) | route-4, `signoff run` (d60de6c) |
| flops behind clock gates | at least 90% | 98.9% over the design (bank 99.8%, top 96.4%; bank-17 final, route-17 routed) | `make check-gating`, route-17 |
| static IR drop, bank | 0.4% at full load (its share of 3% at 1.25x) | 0.227% in the combined check (SRAM figures are estimates); 0.225% in sign-off | `make check-ir`, route-16a; route-4, `signoff run` (d60de6c) |
| static IR drop, top | 2.0% at full load (its share) | met: 1.262% on VDD, 1.261% on VSS (combined check; the M8 straps between the bump rows) | `make check-ir`, route-16a |
| static IR drop, combined | 3% at 1.25 times full load | met: 1.860% worst (bank 0's pins, VDD) | `make check-ir`, route-16a |
| static IR drop, top grid only | 2.5% at 1.25x full load | 1.84% worst (VSS, channel between banks 2 and 3) | `ir-grid-2` (see `doc/floorplan.rst`) |
| partition utilization | 54% | bank outline set at 54%, 63% routed | route-3 |
| channels between partitions | at most 12 um | 5.4 um | floorplan check |
| scan shift through every chain | passes on the final netlist | bank: 2 chains of 3,828 pass (bank-17 final); top: chains 8 to 10 (4,904, 4,904, 1,199 flops) pass on route-17's routed netlist before the ECO's repair, as on route-16a's final; the banks' chain inputs pass `make check-scan-inputs` (route-16a) | `make check-scan`, route-17 and bank-17 |
| TAP and memory BIST on the final top netlist | pass | 29 of 29 on route-17's routed top netlist before the ECO's repair, with bank-17's finals (route-16a's finals: 21 of 29, review case L7); no finished route-17 top yet | `make check-tap-mbist`, route-17 |
| four-state run (Icarus): no control output unknown after reset | pass | FOURSTATE PASS on route-17's routed top netlist with bank-17's finals (route-16a's finals: pass) | `make check-fourstate`, route-17 |
| coverage, mutants | 90% lines and branches; mutant bars | pass at both levels (survivors listed in `doc/verification.rst`) | route-3 sign-off, CI |

The bank synthesizes to 38,532 cells at `ENTRIES` = 12 against an estimate of
26,000, and the top to 43,282 cells against an estimate of 16,000. The planned
sizes were corrected to the counts measured at RTL freeze, with the return
path's 5,376 flops as the top's excess (`doc/plan.rst`, "Sizes"); sign-off's
cell ceiling for the top (1.5 times the locked 32,000) is met.

## Sign-off of the top

`signoff run signoff/bnc_top.toml -j 6 --record` on route-16a (branch
`route16a`, commit c5ea79e): the first start was ended by the machine's
out-of-memory killer beside the project's own checks. The second had
passed lock, size, structure, design, equiv, bench (17 of 17), coverage,
placement, rtl, gatesim (24 of 24, the reset tests among them), mutants,
grid and power when this commit was made, and was checking DRC windows.
Crossings failed only on its stale pending row (review case L3, fixed in
this layout), which has been removed. Routing, LVS, DRC, IR, slack, clocks
and electrical had not been reported, so the top has no sign-off verdict
on this layout (`runs/route_16.rst`, "Sign-off of route-16a"). Their known
misses are in `signoff/pending`.

## Open

- **The top is not signed off.** Route-16a is the last routed top that
  reached sign-off (without the ECO's timing repair); its results are in
  "Sign-off of the top" below, and each failing item has its row in
  `signoff/pending`. Route-17 is the best routed top (3 markers, no
  short), but its ECO made timing and routing worse, so it was not taken
  to sign-off. A sign-off run of the timing and routing checks on
  route-17a (`signoff run --only slack,clocks,electrical,routing`) was
  started at the end of the session and had not reported at this commit.
- Routing at the notch: 3 markers after route-17's 24 passes, all M2
  spacing between a wire and the notch's obstruction along its left edge,
  where each row ends in an edge tap cell against the notch; no short
  (route-16: 10 markers, 6 shorts at the corner point, with 177 overflow
  entries left by its global route; route-17's global route left none).
- The ECO's timing repair at the top (`runs/route_17.rst`, "ECO"): the
  repairs run (route-17: setup -113.5 to -79.9 ps at SS, hold -52.0 to
  +5.0 ps with 689 buffers, 733 slew buffers, 2,967 nets to route again),
  and the whole global route that replaces the incremental route's end
  takes under a minute, where route-16's incremental route had not ended
  after an hour. But it left 137 overflow entries where the new buffers
  stand beside the corner keep-out, and the detailed route ended its eight
  passes with 1,112 markers (672 shorts, 363 within 40 um of the corner)
  and setup -278.3 ps, hold -125.9 ps at FF on extracted wires: worse than
  the routed database it started from. The whole-route ECO is therefore no
  fix at the top. Next: keep the repair buffers out of the corner's 20 um,
  route only the changed nets from their kept guides, or repair at the
  global-route stage with extraction-like margins so that little is left
  for the ECO.
- Threshold-voltage swaps ahead of the other repairs (`ECO_VT_SWAP_FIRST`)
  took route-17's top from -113.5 to -80.1 ps on their own, but
  repair_design then stopped with RSZ-0074; the setting is off at the top.
- Electrical: 2,230 pins over the slew limit on route-17's extracted wires
  before the ECO, among them the request data registers' D pins (3,156 ps
  from the request pins over a long wire).
- Setup at SS: the AXI master's beat-slice clock gate's enable
  (`u_miss.u_axi.g_beat_slice[1].u_skid_icg`) misses by about 80 ps after
  every repair (route-15's global route -74.7 ps, route-16's ECO -82.2 ps);
  the gate's clock pin is reached well before its registers. An RTL or
  placement change is needed.
- Clocks: TT clock-pin slew over 60 ps on 59 pins at route-16's global
  route (worst 252 ps behind a port-balancing delay buffer); the ECO's new
  clock-slew step takes most nets but leaves the delay buffers' nets, whose
  registers would come out early. Port registers: 128 more than 58.8 ps
  after the mean on route-16's global-route wires. The clock trunk carries
  about 390 ps of repair buffers between the clock pin and the tree's root;
  insertion is about 960 ps against the plan's 900 ps.
- TAP and memory BIST: the 8 BIST-run checks that read X on route-16a's
  finals came from an unreset BIST address bit that synthesis folded into
  `address & ~address` (review case L7); with the registers reset, the
  synthesized netlists pass 29 of 29. The BIST engine's first-failure
  fields are still set only by its CLEAR state, which every BIST run
  passes through, so they stay X in a four-state run until the first
  CLEAR.
- Quarter-load power 41.2% of full load against 40% (route-16a); the banks'
  root gates stay open at quarter load, and the clock trees scale least.
- Release 1.0 has not been made: no clean `make signoff` has passed.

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
