Route-17: the BIST engine's reset, and an ECO that routes from a whole global route
===================================================================================

Route-17 is the second top built on a new machine from an empty build
folder, and the first with the BIST engine's sequence registers reset
(review case L7). Its floorplan, placement settings, tree, global route and
detailed route are route-16's. The ECO stage was changed so that its routing
finishes at the top: setup is first mended by threshold-voltage swaps alone,
a cell resized to a pin-compatible master keeps its wires, and at the top
the rest is routed from a whole new global route instead of the end of an
incremental one. The bank was rebuilt beside it (run bank-17).

Starts
------

==========  =========  ====================================================
stage       commit     what ran
==========  =========  ====================================================
bank        c1b3fec    synthesis to placement and its early views by make
                       from an empty folder on a new machine; detailed
                       route
bank ECO    2175f11    ECO (incremental route), finishing, views, and
                       ``signoff run --record``
top         4551679    synthesis to global route with the BIST engine's
                       reset
top route   4551679    detailed route, 24 passes on 12 threads
==========  =========  ====================================================

Bank (run bank-17)
------------------

The bank repeats bank-16: detailed route 21,385, 4,670, 3,766, 247, 68,
11, 8, 8 and 0 markers after passes 0 to 8 (about 120 minutes on 8 threads,
beside CI and the top's tree stage), ECO 189, 5, 3 and 0 markers with 24
new and 7 resized cells, setup +34.1 ps and hold +13.1 ps in the ECO's own
report. ``signoff run signoff/bnc_bank.toml -j 4 --record``::

    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.037294 hold_slack_ns=0.012571 ... power_mw=23.161 ...

The 22 figures equal bank-16's, so ``runs/signoff.csv`` did not change.

Top placement, tree and global route
------------------------------------

The BIST change moves the placement, so the tree and global route differ
from route-16's with the same settings:

==========================================  ============  ============
figure                                      route-16      route-17
==========================================  ============  ============
setup after placement (estimate)            -77.7 ps      -115.2 ps
late mover: moves in trials                 37 in 42      24 in 26
port registers after the tree (estimate)    -20.0..+61.5  -20.0..+52.9
tree stage: setup SS                        -94.8 ps      -50.7 ps
tree stage: hold SS / FF                    -62.0/-120.1  +10.7/-1.4
tree stage: hold buffers                    711           4,416
global route overflow                       177           0
global route: setup SS after repair         -73.1 ps      -53.6 ps
global route: hold SS / FF after repair     +10.0/-9.8    +9.4/-18.3
==========================================  ============  ============

The tree stage's hold repair ran to the end this time (4,416 buffers, then
RSZ-0064 at -1.4 ps at FF), where route-16's stopped at 711 with -120.1 ps
left. With the global route's 5 congestion iterations nothing overflowed.
Its worst setup path after repair is ``ret3_ready`` into the port register
``ret3_data[375]``, whose clock arrives 95 ps before the registers' mean on
the global route's wires.

TAP and BIST four-state X (review case L7)
------------------------------------------

The TAP and BIST simulation failed 8 of 29 checks on route-16a's final
netlists and on the synthesized netlists of the same RTL. The first unknown
register after the core reset is bit 7 of the BIST address, with the engine
in IDLE. The engine's element, march pass and address registers had no reset,
since IDLE clears them through the next-state logic, and synthesis built
that bit's clear as an AO32 whose terms reduce to ``address & ~address`` in
IDLE. Icarus keeps that at X. At address 127 the last-address compare then
reads X, the engine's state follows, and the four request ports' ready
registers and MBIST_STATUS read X in every BIST run. Forcing the flop to 0
or to 1 for one clock edge on the unchanged netlist gave 29 of 29 both
times, so the silicon behaviour did not depend on it. The three registers
are now reset with the engine's state (commit 4551679).

==========================================  ==========  ==========
``make check-tap-mbist``, synthesized        before      after
==========================================  ==========  ==========
checks passed                               21 of 29    29 of 29
top cells (synthesis)                       47,248      47,257
==========================================  ==========  ==========

Sign-off's function checks on the changed RTL (``signoff run
signoff/bnc_top.toml --only lock,design,bench,coverage,mutants``) passed
all five, bench 17 of 17. CI passed 8 of 8 on commit 4551679 in 20.1
minutes, beside the bank's detailed route and the top's tree stage (9.7
minutes on an idle machine in the previous session).

ECO routing from a whole global route
-------------------------------------

Route-16's ECO never finished at the top: the end of its incremental global
route ran on one thread for over an hour (third start) and over 20 minutes
with 5 congestion iterations (fourth start). The incremental route reroutes
the dirty nets and every net through an overflowed gcell, and route-16's
global route had left 177 overflow entries to the detailed router. The
whole global route of route-17's top took under a minute, so the ECO stage
now works as follows (``flow/scripts/eco.tcl``, ``flow/scripts/eco_route.tcl``):

- The global router is loaded from the kept guides before any repair. A
  first trial without that stopped with signal 11 in
  ``GlobalRouter::addDirtyNet`` at the first swap of master.
- Where the level sets ``ECO_VT_SWAP_FIRST``, setup is first repaired by
  threshold-voltage swaps alone (``repair_timing -sequence vt_swap``). The
  kit's L, R and SL cells differ only in their implant layers, so such a
  swap moves no pin.
- A resized cell keeps its nets' wires where its new master has the same
  size, pins and obstructions on the routing layers as the old one.
- Where the level sets ``ECO_GLOBAL_ROUTE`` to ``full`` (the top), the
  repaired database is written and a session of its own gives every net new
  guides from a whole global route with the global-route stage's
  adjustments and iterations. Its detailed route keeps the wires of every
  net that still has them and routes the rest.

Trial on a copy of the routed bank, with both settings on (4 threads):

=====================================  ===========  ===========
bank ECO on extracted wires            before       after
=====================================  ===========  ===========
setup WNS at SS                        +1.6 ps      +34.8 ps
hold WNS at FF                         +10.1 ps     +13.1 ps
after threshold-voltage swaps (SS)     --           +35.8 ps
cells new / resized                    --           24 / 7
nets routed again                      --           48
whole global route                     --           0.2 minutes
detailed route markers                 --           258, then 0
stage time                             --           37.2 minutes
=====================================  ===========  ===========

The bank itself keeps the incremental route, which ends in seconds there.

Detailed route
--------------

Through make on 12 threads, 24 passes, 116 minutes (beside CI in its
later passes)::

    passes   0      1      2      3     4    5    6    7    8    9   10  11
    markers  56000  18819  15862  2474  826  392  236  205  145  136  50  25
    passes   12  13  14  15  16  17  18  19  20  21  22  23
    markers  24  23  23  23  7   7   7   4   4   3   3   3

All 3 markers are M2 metal spacing between a net (``net22318`` twice,
``net28814``) and the notch's obstruction along its left edge, 13 nm wide at
x = 286.835 to 286.848 um and y = 277.1, 278.2 and 296.9 um, where each row
ends in an edge tap cell against the notch. There is no short; route-16 had
10 markers, 6 of them shorts at the corner point. With no overflow left by
the global route, the corner point itself is clean.

ECO, first start
----------------

Commit 2175f11's settings (threshold-voltage swaps first, whole global
route). On extracted wires: setup -113.5 ps at SS, hold -52.0 ps at SS and
-43.8 ps at FF, 2,230 pins over the slew limit and 26 clock nets with a
clock pin over 55 ps. The swaps took setup to -80.1 ps (647 cells), and the
clock-slew step made 5 drivers BUFx12f and 20 copies. repair_design then
stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18366/Y' and net 'net18366' at grid (245955, 369075): found route to 1 pins, expected 2

The stage ran 194 s. The top now keeps route-16's order of repairs (clock
slew, repair_design, setup, hold) without the swaps first, and keeps the
whole global route.

ECO, second start
-----------------

Route-16's order of repairs (commit 40c2485's settings), on the same routed
database and the same extracted wires as the first start. Before the
repairs, the worst setup path runs from bank 0's view into the miss table's
``lookup_node[14]`` (-113.5 ps at SS), followed by ``ret3_ready`` into the
port registers ``ret3_data[*]``. Among the 2,230 pins over the slew limit
are the request data registers' D pins (``req_data[0]``, 3,156 ps), which
the request pins drive over a long wire; issue 9 saw the same on route-4.

=========================================  =====================
repair                                      result
=========================================  =====================
clock slew (26 nets over 55 ps at SS)       5 drivers BUFx12f, 20 copies;
                                            6 port-balancing nets left
repair_design                               733 buffers on 671 nets
setup at SS                                 -113.5 to -79.9 ps
                                            (``ret3_data[174]``), 362
                                            endpoints left
hold at FF                                  -52.0 to +5.0 ps, 689 buffers
cells new / resized                         1,464 / 304
nets routed again                           2,967 (route-16: 7,349)
whole global route                          0.6 minutes
=========================================  =====================

The whole global route ended in under a minute, where route-16's
incremental route had not ended after an hour, but it left 137 overflow
entries, all within about 20 um of the notch's inner corner (x 269 to 277
um, y 266 to 282 um), where the new buffers were legalized beside the
corner keep-out. The first detailed route stopped on a pin without access
point (DRT-1231, ``u_ret_xbar.g_port[1].g_slice[6].cross_slice_q[54]/SI``);
that net lost its wires and the route started again, as the stage allows.
Its first pass left 31,220 markers after 16 minutes, against the main
route's 56,000 after its first pass, so the new guides did not keep the
reroute local: about ten markers for each rerouted net. The eight passes that
the top allows went 31,220, 3,973, 1,526, 1,368, 1,218, 1,188, 1,172 and
1,112, and the stage ended after 65.8 minutes of repair and route with the
markers passed on (``ECO_MARKERS_ALLOWED``)::

    eco: WARNING 1112 markers left after detailed route and passed on (ECO_MARKERS_ALLOWED)
    eco: repaired and routed in 65.8 minutes
    eco: 9 clock nets with a clock pin over 55 ps at the slow corner after the ECO

=========================================  ============  ============
ECO stage, extracted wires                 before        after
=========================================  ============  ============
setup WNS at SS                            -113.5 ps     -278.3 ps
hold WNS at SS / FF                        -52.0/-43.8   -144.8/-125.9
setup WNS at FF                            +121.7 ps     -39.6 ps
clock nets with a pin over 55 ps (SS)      26            9
markers                                    3             1,112
=========================================  ============  ============

The 1,112 markers are 672 shorts, 251 end-of-line keep-outs, 101 metal
spacing and the rest cut rules, on M3 (389), M5 (290), M4, M2 and above,
and 363 of them lie within 40 um of the notch's corner. The worst setup
path after the ECO runs from ``ret2_ready`` through repair buffers whose
rerouted nets now take 321 ps (``place23076``, 32 loads), so the rerouted
nets came out much longer than the repair assumed. The whole global route
gave the dirty nets guides through the congested corner, and the detailed
route, starting from the kept wires of every other net, could neither
clear nor shorten them in eight passes. The ECO's result is worse than the
routed database it started from, so the project's checks and sign-off
were not run on its final database. The next ECO keeps the repair buffers
out of the corner's 20 um and routes only the changed nets from their old
guides (the incremental route, bounded in time), or runs the repairs at
the global-route stage with extraction-like margins so that the ECO has
little left to do.

Project checks on route-17's routed netlist
-------------------------------------------

The ECO stage writes the routed netlist before its repairs
(``build/bnc_top/eco/eco.v``); a copy of it, with bank-17's final netlists,
went through the lighter project checks while the ECO route ran
(``make check-tap-mbist check-fourstate check-scan check-gating check-vt``
with the netlists given on the command line)::

    tap-mbist: 29 passed, 0 failed
    FOURSTATE PASS: every control output known after reset
    scan: 2 passed, 0 failed      (bank: chains 0 and 1, 3,828 flops each)
    scan: 3 passed, 0 failed      (top: chains 8 to 10)
    design (4 x bnc_bank + bnc_top)  41722 flops  41272 gated  98.9%  ok
    design (4 x bnc_bank + bnc_top)  SLVT 8.5% (bank 8.1%, top 9.7%)  ok

Flat timing, power and the combined IR check need the finished top's
database and parasitics, and were not run.

Route-17a: the routed database without the ECO's timing repair
----------------------------------------------------------------

With the ECO's timing repair off at the top again (commit 1867440), make
took route-17's routed database through the ECO stage, which only extracts
and times it, and through finishing: setup -113.5 ps at SS, hold -52.0 ps
at SS and -43.8 ps at FF, 2,230 pins over the slew limit, 3 markers. This
is the top that make now builds.

``make check-flat-timing`` on route-17a's final netlists and SPEF, with
bank-17's::

    flat timing func slow: FAIL (setup -174.8 ps; hold -78.9 ps)
    flat timing func fast: FAIL (hold -50.8 ps)
    flat timing shift slow: FAIL (hold -78.9 ps)
    flat timing shift fast: FAIL (hold -63.5 ps)
    flat timing mbist slow: FAIL (setup -174.8 ps; hold -78.9 ps)
    flat timing mbist fast: FAIL (hold -50.8 ps)
