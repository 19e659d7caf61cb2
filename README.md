# ashlar-BNC

The compressed BVH node cache of a GPU ray core. Four traversal lanes request
48-byte compressed four-wide BVH nodes; the cache returns each node's four
child boxes decoded into shared-exponent fixed point, rounded outward. It
holds 1,024 nodes in four banks, merges misses to L2 over a 256-bit AXI4 read
master, and has AHB-Lite registers, a TAP and memory BIST. It is hardened in
ASAP7 at 850 MHz as four copies of one bank partition (`bnc_bank`) and an
L-shaped top (`bnc_top`).

**Status: `bnc_bank` is signed off; `bnc_top` is not.** The bank's
figures come from bank-18 (commit 900ea7c); the top's from route-20a
(route from commit ebee739's global route, ECO and finishing at commit
46d3fc5), the first routed top with the RTL mends and the SRAM check
derate. Both were rebuilt by make on new machines from an empty build
folder (`runs/route_20.rst`), unless a row names another run.

- `bnc_bank`: SIGNOFF PASS, 28 checks, run bank-18 (commit 900ea7c's
  flow, rebuilt by make on a new machine, `signoff run --record`), with the
  SRAMs' setup and hold checks derated by 1.10 as the plan's budgets give
  for their typical-only views: setup +34.9 ps, hold +11.5 ps
  (`runs/route_20.rst`). Bank-17, without the check derate, read +37.3 and
  +12.6 ps.
- `bnc_top`: not signed off. Route-20a on the final extraction: setup
  -119.8 ps at SS (318 endpoints below zero, all from the `ret3_ready`
  input into port 3's data register enables, every cell on the path
  already SLVT), hold +19.4 ps at SS and -1.0 ps at FF (one scan path
  whose hold buffers are all of the slowest flavour), 85 pins over the
  slew limit, and 9 router markers after 24 passes (8 at the notch's left
  edge, 1 M6 short at bank 0's edge). Its ECO swaps threshold-voltage
  flavours only (820 cells), so every wire stays as routed. Sign-off of
  route-20a was running at this commit; see "Sign-off of the top".
- Route-19a (older RTL and SDC, `runs/route_19.rst`) read setup
  -103.2 ps and hold -29.2 ps on extracted wires, with 161 slew pins and 4
  markers. Of the own checks in the table below, flat timing, power and
  IR have not been run on route-20a; their figures are older runs'.

RTL froze at commit 5e4087d (see `doc/plan.rst`, "RTL freeze and
outlines"). Five changes have followed, each with its report as reason:
the clock-gate override's crossing (review case L3, commit 985d3a9), the
return port's clock-gate enables (L4, commit e47c120), the request ports'
bank flags for the wake paths (L5, commit 54680fd) and the reset of the
BIST engine's sequence registers, whose unknown address bit failed the
four-state TAP and BIST run (L7, commit 4551679), and three mends in the
top (commits 2d62911 and 51eb596): a writer of an entry is held while an
earlier-accepted child that waits in another lane's port register still has
to read that entry's box, the AHB slave inserts a wait state while its
synchronized reset is low, and counter 4 counts results held in the return
crossbar's and ports' registers. Route-19a and every earlier top layout
predate these three mends and the SRAM check derate; route-20 is the first
top built with them. The bank has no RTL change after route-4.

![bnc_top after finishing, fill cells shown (run route-20a; M1 and M2 hidden)](runs/pictures/bnc_top_route20a.png)

The views stage writes every view with `scan_en` free, so that the views
carry the chains' `scan_out` arcs, and writes each corner's view in a
session of its own. The SRAM power that sign-off adds to each macro is the
specification's figure alone (the kit's views carry placeholder energies,
set to zero in generated views).

![bnc_top after detailed routing, with its four banks (run route-19, before the ECO; upper metal and cells, M1 and M2 hidden)](runs/pictures/bnc_top_route19.png)

![bnc_bank after routing (run bank-18)](runs/pictures/bnc_bank_bank18.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 14 cycles | 12 cycles | bench, every run (route-3 sign-off) |
| lookups per bank | min(1, ENTRIES/14) per cycle (857 per 1,000 at ENTRIES 12) | 922 per 1,000 cycles | bench `test=workload` (route-3 sign-off) |
| setup and hold, every mode, SS and FF (bank) | no negative slack | met: 54 of 54 sign-off items; setup +34.9 ps, hold +11.5 ps, with the SRAM checks derated | bank-18, `signoff run --record` (commit 900ea7c's flow) |
| slew and capacitance (bank) | Liberty limits | met: 19 of 19 electrical items | bank-18, `signoff run` (900ea7c) |
| port skew (bank) | at most 5% of the period | met: 28.4 ps | bank-18, `signoff run` (900ea7c) |
| gate-level bench (bank) | passes from random starts and all ones | 24 of 24 | bank-18, `signoff run` (900ea7c) |
| bank die area | at most 19,789 um2 (goal) | 19,788.6 um2 | bank-18, `signoff run` (900ea7c) |
| sign-off (bank) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank-18, `signoff run --record` (900ea7c, rebuilt on a new machine) |
| setup and hold (top) | no negative slack | open: route-20a on the final extraction: setup -119.8 ps at SS (`ret3_ready` into `ret3_data` enables; 318 endpoints), hold +19.4 ps at SS and -1.0 ps at FF; before the ECO's swaps -119.8 ps, -4.5 ps and -10.2 ps; route-19a: setup -103.2 ps, hold -29.2 ps at FF | route-20a (46d3fc5), `runs/route_20.rst` |
| slew, capacitance and clock checks (top) | Liberty limits, clock slew 60 ps, port skew 5% | open: 85 pins over the 320 ps slew limit on route-20a's final extraction (route-19a: 161), the worst 473.9 ps; no capacitance violation listed; 26 clock nets with a clock pin over 55 ps at SS before its ECO; route-3's sign-off: port skew 131.3 ps, clock slew 153.3 ps | route-20a (46d3fc5); route-3, `signoff run` |
| LVS and DRC (top) | clean | open: not reported on route-16a (sign-off still in its DRC windows at this commit); route-16's 10 router markers, 6 of them shorts, are in its GDS; route-3: 536 shorts, 1,862 DRC markers | route-16a; route-3, `signoff run` |
| routing (top) | no markers | open: 9 markers after 24 passes: 8 within 0.2 um of the notch's left edge (4 spacing to its obstruction on M2 and M4, 4 shorts on M2 and M3) and 1 M6 short with bank 0's obstruction (route-19: 4; route-17: 3; route-16: 10) | route-20 (ebee739), `runs/route_20.rst` |
| sign-off (top) | SIGNOFF PASS | no verdict yet on route-20a: 11 checks passed (lock, size, design, structure, equiv, bench 17 of 17, coverage, rtl, gatesim 24 of 24, mutants, placement) when this commit was made, the rest still running; route-19a: `--only slack,clocks,electrical` gave slack OPEN (setup -103.2 ps at SS, hold -29.2 ps at FF) and electrical OPEN (151 slew pins at SS) | route-20a (46d3fc5), `signoff run --record`; route-19a (2395792), `runs/route_19.rst` |
| flat timing across the hierarchy | no negative slack in any mode | fails: func and mbist setup -132.6 ps at SS, hold -64.1 ps at SS and -43.4 ps at FF; shift hold -64.1 ps at SS and -57.1 ps at FF (route-19a, no ECO repair; route-17a: setup -174.8 ps, hold -50.8 ps at FF) | `make check-flat-timing`, route-19a |
| root clock-gate enables (review case R6) | met at SS and FF | met in every bank: setup +497.9 ps, hold +484.4 ps (SS); +791.6 ps, +263.9 ps (FF) | `make check-flat-timing`, route-19a |
| SLVT share | at most 35% of cells | bank 8.1%, top 11.8% (after the ECO's 772 swaps to a faster flavour), design 9.0% (bank-18 and route-20a finals) | `make check-vt`, route-20a |
| idle standard-cell power | at most 15% of full load | 8.2% (estimate: bench activity by register name on the final databases with SPEF, clock tree included; 6.6% of the banks' pins and 9.1% of the top's set from the dump, the rest propagated) | `make check-power`, route-16a |
| quarter-load power | at most 40% of full load | open: 41.2% (same estimate; 40.3% with the SRAM estimate) | `make check-power`, route-16a |
| memory enables | none in idle, none on a cycle without an access | met: 0 of 2,400 idle cycles, 0 enables without a macro clock edge at any load | `make check-power`, route-16a |
| design power at full load | for information | 121.4 mW at TT: 84.7 mW standard cells, 36.7 mW SRAM (estimate) | `make check-power`, route-16a |
| bank power at full load | for information | 23.2 mW (SRAM figures are estimates) | bank-18, `signoff run` (900ea7c) |
| flops behind clock gates | at least 90% | 98.9% over the design (bank 99.8%, top 96.4%; bank-18 and route-20a finals) | `make check-gating`, route-20a |
| static IR drop, bank | 0.4% at full load (its share of 3% at 1.25x) | 0.227% in the combined check (SRAM figures are estimates); 0.253% in sign-off | `make check-ir`, route-16a; bank-18, `signoff run` (900ea7c) |
| static IR drop, top | 2.0% at full load (its share) | met: 1.262% on VDD, 1.261% on VSS (combined check; the M8 straps between the bump rows) | `make check-ir`, route-16a |
| static IR drop, combined | 3% at 1.25 times full load | met: 1.860% worst (bank 0's pins, VDD) | `make check-ir`, route-16a |
| static IR drop, top grid only | 2.5% at 1.25x full load | 1.84% worst (VSS, channel between banks 2 and 3) | `ir-grid-2` (see `doc/floorplan.rst`) |
| partition utilization | 54% | bank outline set at 54%, 63% routed | route-3 |
| channels between partitions | at most 12 um | 5.4 um | floorplan check |
| scan shift through every chain | passes on the final netlist | bank: 2 chains of 3,828 pass (bank-18 final); top: chains 8 to 10 (4,906, 4,906, 1,200 flops) pass on route-20a's final netlist; the banks' chain inputs pass `make check-scan-inputs` (route-16a) | `make check-scan`, route-20a and bank-18 |
| TAP and memory BIST on the final top netlist | pass | 29 of 29 on route-20a's final top netlist with bank-18's finals | `make check-tap-mbist`, route-20a |
| four-state run (Icarus): no control output unknown after reset | pass | FOURSTATE PASS on route-20a's final top netlist with bank-18's finals | `make check-fourstate`, route-20a |
| coverage, mutants | 90% lines and branches; mutant bars | pass at both levels (survivors listed in `doc/verification.rst`) | route-3 sign-off, CI |

The bank synthesizes to 38,532 cells at `ENTRIES` = 12 against an estimate of
26,000, and the top to 43,282 cells against an estimate of 16,000. The planned
sizes were corrected to the counts measured at RTL freeze, with the return
path's 5,376 flops as the top's excess (`doc/plan.rst`, "Sizes"); sign-off's
cell ceiling for the top (1.5 times the locked 32,000) is met.

## Sign-off of the top

`signoff run signoff/bnc_top.toml -j 8 --record` on route-20a (commit
46d3fc5's final layout) was running when this commit was made, 70 minutes
in: lock, size, design, structure, equiv, bench (17 of 17), coverage,
rtl, gatesim (24 of 24), mutants (survivors 5 and 9) and placement had
passed; antenna is not applicable (the kit has no antenna rules); the
other checks had not reported. Its known misses are in `signoff/pending`:
slack, electrical and routing from the flow's own figures, and DRC and LVS
from the router's markers. The older
runs below are on layouts that predate the RTL mends.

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

- **The top is not signed off.** Route-20a misses setup by 119.8 ps at
  SS and hold by 1.0 ps at FF, has 85 slew pins and 9 router markers
  (see the status above); sign-off's verdict on it is in "Sign-off of the
  top". Each failing item has its row in `signoff/pending`.
- Setup at SS on route-20a: every endpoint below -100 ps is a `ret3_data`
  register reached from the `ret3_ready` input. The data path takes
  616 ps through 16 cells, all SLVT: the `ret3_valid` output register,
  with the OR2 that forms the data registers' enables from it and
  `ret3_ready`, is placed about 250 um west of its pin, so `ret3_ready`
  goes there and the enable comes back to the `ret3_data` registers beside
  the pins, through seven buffers (the placement step that takes port
  registers to their pins skips an output register with other loads).
  The capture register's clock, timed early, arrives 153 ps before
  the input's reference register, timed late (about 70 ps before the
  mean at one derate), where the tree stage had every port register
  within -19.6 to +41.9 ps of the mean on its estimate. Neither cause is
  within the ECO's reach. Route-20's global route read -79.9 ps on this
  path (route-19: -40.6 ps); the return crossbar's stall register (counter
  4's mend) is among `ret3_ready`'s new loads, and its share is not
  measured.
- Global route against extraction: setup moved from -79.9 ps at the
  global route to -119.8 ps on extracted wires (route-19: -51.0 to
  -103.2 ps). Hold before the ECO read -4.5 ps at SS and -10.2 ps at FF
  (route-19a: -28.7 and -29.2 ps into bank pins), after 35 ps of extra
  margin on paths into the banks' pins at the global route. Route-20's
  tree stage left hold at -190.4 ps at FF (the port registers' scan
  inputs), which only its global route repairs.
- The ECO repairs timing by threshold-voltage swaps only: the buffer and
  sizing repairs, tried from route-16 to route-19, rerouted about 1,500
  nets beside the existing wires and left up to 9,921 markers. The
  resizer's own `vt_swap` repair is not used on the routed database: with
  the global router's incremental mode open it took the wires of about
  560 nets (route-20's first swap ECO), so the stage now swaps with its
  own procedures and fails if a net loses its wires.
- Routing: route-20's 9 markers. 8 lie within 0.2 um of the notch's left
  edge, where the router uses the last tracks beside the obstruction
  (the rows now end 1.08 um short, so no cell pin is there); 1 is an M6
  short against bank 0's obstruction. The top's ECO does not reroute
  markers (`ECO_DRC_REPAIR` 0; on route-16 such a repair took 10 markers
  to 150). Route-20's first global route left 177 overflow gcells in a
  column over bank 1 on one net (`net28613`, between two long-wire
  buffers of `scan_out[9]`'s chain below bank 1), whose cause is not
  known; the router stopped once with GRT-0229 (edge usage 65,535) after
  removing rebuffer chains, and that removal is off at the top.
- Electrical: 85 pins over the slew limit on route-20a (the worst 473.9 ps
  at `_63043_/A2`), which the swap-only ECO does not repair; since route-20
  each tie load has its own tie cell. Clock pins over 55 ps at SS remain
  on 26 nets, among them the port-balancing delay buffers' nets.
- Resets: sign-off does not time a reset's assertion through the
  synchronizers' asynchronous clear pins, and the project has no check of
  its own for it.
- Setup at SS: the AXI master's beat-slice clock gates' enables from
  `m_axi_rvalid` miss by about 50 ps after every repair (route-19's global
  route -51.0 ps); review case L8 gives the RTL fix, which follows L4 and
  is not made.
- Clocks: port registers and clock slew were last measured by sign-off on
  route-3 (port skew 131.3 ps, clock slew 153.3 ps at TT); the clock trunk
  carries about 390 ps of repair buffers between the clock pin and the
  tree's root.
- TAP and memory BIST: the BIST engine's first-failure fields are set only
  by its CLEAR state, which every BIST run passes through, so they stay X
  in a four-state run until the first CLEAR.
- Quarter-load power 41.2% of full load against 40% (route-16a; not
  measured on route-19a); the banks' root gates stay open at quarter load,
  and the clock trees scale least.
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

    make test                                   # the CI checks (about 12 minutes on 15 cores)
    make own-checks                             # the project's own checks (see doc/own_checks.rst)
    make -f flow/flow.mk signoff                # both levels to GDS, sign-off and own checks (hours)
    make -f flow/flow.mk LEVEL=bnc_bank place   # one level through placement
    make views                                  # hand-off views of both final layouts into build/handoff
    make -f flow/flow.mk LEVEL=bnc_top congestion-map   # global route's overflow map into runs/pictures
    make model                                  # Murphi models of the miss protocol

`build/` holds every output and can be a link to a cache folder.
