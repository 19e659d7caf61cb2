Route-20 and bank-18: the SRAM check derate and the top's repaired RTL
=====================================================================

Two changes start these runs, and both levels were rebuilt by make from an
empty build folder on a new machine:

- The SDC of both levels derates the SRAMs' timing checks by 1.10 on the
  late and the early side (commit 2bd4a8f), as the plan's "Budgets" gives
  for their typical-only views: the setup requirement of an SRAM input
  grows by 10% and the hold requirement grows by 10% too (it is never
  lowered). Before, only the cells' delays were derated. ``sta`` on a
  flop driving a ``fakeram7_64x28`` input at SS read the setup requirement
  go from 50.0 to 55.0 ps and the hold requirement from 50.0 to 55.0 ps.
- The top's RTL (commits 2d62911 and 51eb596): the parent-box hold in
  acceptance order against waiting heads and skid entries of other lanes,
  one AHB wait state while the synchronized reset is low, and counter 4
  counting results held in the return crossbar's and ports' registers.
  The bank's RTL is unchanged.

The top's flow also changed (commits d1ca26e and 0bfcc7a): its rows stop
1.08 um short of the notch, each tie-cell load gets its own tie cell after
global placement, and its global route repairs hold with a 45 ps margin.

Bank (run bank-18)
------------------

Flow at commit 900ea7c (the derated SDC and the bank's global-route setting), on 4 threads, 8
for detailed routing, beside the top's placement and tree.

==========================  =============================================
stage                       result
==========================  =============================================
tree (cts)                  8,818 hold buffers; setup +1.2 ps SS, hold
                            +26.3 ps SS and +14.4 ps FF
global route                9 gcells one track over, all at the macros'
                            pin edge, left to the detailed router
                            (``GRT_OVERFLOW_ALLOWED`` = 1); repair: 33
                            slew buffers, 327 hold buffers; setup +10.3
                            ps SS, hold +24.9 ps SS and +14.0 ps FF; 3,022 s
detailed route              21,959, 5,192, 4,066, 299, 130, 114, 36, 11,
                            10, 1, 1 and 0 markers after passes 0 to 11;
                            10,657 s on 8 threads beside the top's tree
ECO                         on extracted wires before repair: setup +8.9
                            ps SS, hold +9.3 ps FF, no slew pin; 15 hold
                            buffers, 39 cells resized, 37 nets routed
                            again (305, 8, 7, 1, 1, 0 markers); after it
                            setup +32.6 ps SS, hold +26.7 ps SS and +12.8
                            ps FF; 1,830 s
==========================  =============================================

The records hold no hold-buffer count of an earlier bank's tree stage to
set beside the 8,818, so how many of them the check derate added is not
known.

``signoff run signoff/bnc_bank.toml --out build/signoff/bnc_bank -j 6 --record``::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
          survivors 0, 16, 96, 100 and 109
    figures: ... cell_area_um2=7051.8 wire_length_um=3.6877e+05
             power_mw=23.163 setup_slack_ns=0.034854 hold_slack_ns=0.011507 ...
    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against bank-17: setup +34.9 ps (was +37.3), hold +11.5 ps (was +12.6),
cell area 7,051.8 um2 (was 7,027.2), power 23.163 mW (was 23.161). The
figures are in ``runs/signoff.csv``. The picture is
``runs/pictures/bnc_bank_bank18.png``.

Top (run route-20): placement and tree
--------------------------------------

Commit 900ea7c's flow and RTL, on 4 threads, rebuilt by make from an empty
build folder, with the bank's early views (bank-18's global route).

==========================  =============================================
stage                       result
==========================  =============================================
floorplan and grid          rows end 1.08 um short of the notch
                            (``NOTCH_ROW_GAP``); 17 s and 667 s
placement                   setup -124.1 ps at SS on its estimate
                            (target -59 ps: missed); 35 ``TIEHIx1`` and
                            23 ``TIELOx1``, one for each tie load
                            (route-19a: two tie cells led the slew
                            misses); 607 s
scan                        121 s
tree (cts)                  14 late port registers moved past a delay
                            buffer (latest 77.6 to 50.5 ps after the
                            mean), 357 port delay buffers; setup repair
                            to -42.4 ps at SS; hold repair stopped at 95
                            buffers with RSZ-0064 ("unable to repair all
                            hold checks within margin"), leaving -146.5
                            ps at SS and -190.4 ps at FF, worst at the
                            scan input of ``m_axi_arid[2]``'s register;
                            6,749 s
==========================  =============================================

Top: global route
-----------------

The first start used a hold margin of 45 ps on every endpoint
(``GRT_HOLD_MARGIN_PS``, commit 0bfcc7a). Its first global route left 177
overflow gcells, all on one net (``net28613``, between two long-wire
buffers of ``scan_out[9]``'s chain below bank 1), routed through a column
over bank 1 where the capacity is zero; ``GRT_OVERFLOW_ALLOWED`` = 1 leaves
them to the detailed router. Then::

    slow: setup WNS -200.7 ps, hold WNS -80.5 ps
    fast: setup WNS  +60.9 ps, hold WNS -65.9 ps
    slew repair: 652 slew violations, 347 resized, 645 buffers in 396 nets
    setup repair: 2,441 endpoints, -196.8 -> -78.2 ps on the estimate
    hold repair: 14,818 endpoints below the 45 ps margin

The hold repair printed nothing after its first line. The start was ended
by the machine's stop after about 100 minutes in it, and a second start was
stopped after 12 minutes in it, at the same point. The 14,818 endpoints are
most of the design's short paths, while route-19's gap between the global
route and extraction lay on paths into the banks' pins (scene_box into bank
3 at SS, request data into bank 0 at FF). Commit 30634e2 puts the extra
35 ps only there, as a hold uncertainty on the banks' clock pins during
the repair, over the general 10 ps (``HOLD_MARGIN_PS``). A small case on
the tree's database showed the uncertainty acting: the worst hold slack at
bank 0's pins (``ret_take``) went from +16.8 to -10.2 ps, with "35.00
clock uncertainty" in the path's required time.

Because ``flow/scripts/grt.tcl`` is an input of the bank's global route
too, the next start of the top's global route by make redid the bank's
global route (its netlist came out identical to bank-18's route netlist,
with the same slack at both corners, since the new code acts only where
``GRT_BLOCK_HOLD_MARGIN_PS`` is set) and started the bank's detailed route,
which was stopped after 17 minutes. The bank's route, ECO, final and views
folders are bank-18's; this build folder's bank route stage has lost its
stamp, so make would route the bank again there. The top's global route
then ran with ``-o bank-views -o bank-early -o bank-abstract``.

The third start (commit 30634e2's settings, 4 threads) ran 4,084 s::

    first global route: 177 overflow gcells, as in the first start
    slew repair:   652 violations; 347 resized, 645 buffers in 396 nets
    setup repair:  2,441 endpoints, -196.8 -> -78.2 ps on the estimate
                   (327 buffers removed, 1,568 resized, 85 inserted, 32 cloned)
    hold repair:   288 endpoints (10 ps, and 45 ps into the banks' pins),
                   -80.5 -> +10.0 ps with 333 buffers
    after the incremental route's end: setup -94.0 ps, hold +1.2 ps
    repair round 2: 15 rebuffers in chains removed, setup -139.3 ps;
                   setup repair on 1,721 endpoints
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
                     (839, 427) usage=65535 limit=3400

The router stopped inside the second round's setup repair, in its first
iteration, while rerouting nets incrementally. A usage of 65,535 is an
unsigned count that went below zero; an OpenROAD pull request ("grt: fix
underflow in usage calculation", #4864) mended one such underflow in the
incremental route in 2024, and the installed OpenROAD is newer, so this is
another way into it, not found here. No database was written after the
first global route's ``failed.odb``. The resizer's "Removed 342 buffers"
before the error is its running count (327 in the first round and the 15
rebuffers).

The 177 overflow gcells are not understood either: the congestion report
names ``net28613`` for all of them, in a column at x = 71.25 um from y = 302
to 356 um, over bank 1, while that net's six guides in ``failed.odb`` lie
near its two pins below bank 1 (x 34.8 to 69.5 um, y 214.9 to 224.0 um).
Route-15's global route had 177 such gcells on ``scan_out[8]``.

Route-20 therefore has no routed top. Its first round's figures (setup
-94.0 ps and hold +1.2 ps after the incremental route's end) compare with
route-19's first round (setup -152.4 ps, hold -6.6 ps at FF).

The fourth start (commit 9f3ae41: the second round without removing the
rebuffer chains first) ran 5,439 s on 4 threads. Its first round repeats
the third start's exactly; then::

    global route: repair round 2 from setup -94.0 ps, hold 1.2 ps
    setup repair: 1,726 endpoints, to -72.3 ps on the estimate
                  (342 buffers removed in all, 964 resized, 138 inserted, 25 cloned)
    hold repair:  9 endpoints, 9 buffers
    slow: setup WNS -79.9 ps TNS -15,145.0 ps, hold WNS +11.0 ps
    fast: setup WNS +147.9 ps, hold WNS +9.8 ps

No router error. The 177 overflow gcells of the first global route remain
in the congestion report. The worst setup paths all run from the
``ret3_ready`` input into the enables of port 3's ``ret3_data`` registers
(-79.9 to -77.6 ps); route-19's global route had that path at -40.6 ps,
behind the AXI beat-slice enables (-51.0 ps). The return crossbar's stall
register (counter 4's mend) is among ``ret3_ready``'s new loads; how much of
the 39 ps it takes has not been measured.

=========================================  ============  ============
after the global route stage                route-19      route-20
=========================================  ============  ============
setup WNS at SS                             -51.0 ps      -79.9 ps
setup TNS at SS                             -1,235.6 ps   -15,145.0 ps
setup WNS at FF                             +170.5 ps     +147.9 ps
hold WNS at SS / FF                         +10.1/+10.0   +11.0/+9.8
extra hold margin into the banks' pins      none          35 ps
overflow gcells (first global route)        1             177
=========================================  ============  ============

The picture after the global route is
``runs/pictures/bnc_top_route20_grt.png``. Its detailed route was started
by make (``make final -o bank-views -o bank-early -o bank-abstract``, 12
threads) at the end of this record's last commit.

Detailed route
--------------

The start at 21:14 was ended by the session's stop during pass 3. A new
start from the same global-route database (``make route -o bank-views -o
bank-early -o bank-abstract``, commit ebee739, 12 threads) repeated its
first three passes exactly and ran all 24 passes in 13,091 s::

    54480 17576 14088 1715 379 144 81 69 69 44 42 42
    31 31 19 19 17 18 18 17 15 15 10 9

Route-19 ended at 4 markers. Route-20's 9:

- 8 within 0.2 um of the notch's left edge (x = 286.848 um) between
  y = 263.5 and 302.4 um: 4 spacing markers between M2 or M4 wire ends and
  the notch's obstruction (nets ``cross_slice_q[6]`` of port 3's slice 2,
  ``net25466``, ``net25424``), and 4 shorts on M2 and M3 near
  y = 263.8 um, one of them with a clock net of port 3's slice 0. The rows
  now end 1.08 um short of the notch, so these wires are not at cell pins:
  the router uses the last tracks beside the obstruction.
- 1 short on M6 between ``net39137`` and bank 0's obstruction at
  (201.33, 458.37) um, at the bank's edge.

``ECO_DRC_REPAIR`` is 0 at the top, so the 9 markers pass to sign-off.

ECO: threshold-voltage swaps only
---------------------------------

On extracted wires before any repair (``build/bnc_top/eco/before.txt``)::

    slow: setup WNS -119.8 ps TNS -30737.8 ps, hold WNS -4.5 ps
    fast: setup WNS +106.1 ps, hold WNS -10.2 ps TNS -57.0 ps
    85 pins over the slew limit; 26 clock nets with a pin over 55 ps at SS

Route-19a read setup -103.2 ps and hold -28.7/-29.2 ps (into bank pins)
at the same point; the global route's 35 ps of extra hold margin into the
banks' pins came with a smaller hold miss here, which paths these worst
figures lie on was not read. Setup fell a further 40 ps from the global
route's estimate (-79.9 ps).

The ECO's timing repair now swaps flavours only (``ECO_TIMING_REPAIR`` =
swap, commits 9966da2 and 46d3fc5). Its first start used the resizer's
``vt_swap`` repair for setup with the global router's incremental mode
open. That repair took the wires of every net it marked dirty: the
finishing stage then read about 560 more unannotated drivers than the ECO
(1,628 against 1,066) and hold -23.1 ps at FF where the ECO had read
-1.0 ps. The unrouted nets were found in the ECO's DEF, and that start's
sign-off was stopped after its first checks. The second start swaps with
its own procedures, leaves the global router unloaded, and fails if a net
loses its wires::

    setup swaps:  533 endpoints, 761 + 11 cells to a faster flavour,
                  318 endpoints still below 0 ps
    hold swaps:   40 + 14 + 1 cells to a slower flavour, 4 undone for setup
    820 cells swapped in 1.4 minutes; 71,422 nets routed before and after
    slow: setup WNS -119.8 ps TNS -24286.7 ps, hold WNS +19.4 ps
    fast: setup WNS +106.1 ps, hold WNS -1.0 ps TNS -1.0 ps

Finishing (619 s) read the same figures on its own extraction. The worst
hold path left is a scan path (``fill_data[126]`` into the AXI beat
slice's ``head_slice_q[35]`` scan input, -1.0 ps at FF) whose four hold
buffers are all of the slowest flavour already. 85 pins remain over the
320 ps slew limit (route-19a: 161), the worst ``_63043_/A2`` at 473.9 ps.

Setup: the worst path
---------------------

Every endpoint below -100 ps is one of port 3's ``ret3_data`` registers,
reached from the ``ret3_ready`` input (``build/bnc_top/final/timing.txt``)::

    input reference: u_miss.ar_needed[10] clock pin, 945.0 ps (late)
    input delay:     470.0 ps
    data path:       616.0 ps, 16 cells, all SLVT (7 buffers over
                     the die, then the enable's OA211 and AO21)
    capture clock:   792.1 ps (early) at ret3_data[289]
    slack:           -119.8 ps

The input's budget counts from a register near the clock's mean arrival,
timed late (+5% derate), and the capture register is timed early (-5%),
with no common-path credit since the launch is an input port. At the
late derate the capture register's clock arrives about 875 ps, some
70 ps before the mean: the tree stage had put every port register within
-19.6 to +41.9 ps of the mean on its estimate.

The data path's length comes from placement (read from the final DEF and
netlist): the ``ret3_ready`` pin stands at (496.3, 264.0) um on the
notch's lower edge, and the ``ret3_data`` registers beside it (289 at
(515.3, 260.8) um), but the OR2 that combines ``ret3_ready`` with
``ret3_valid`` for their enables stands at (249.5, 281.3) um, beside the
``ret3_valid`` output register (248.2, 281.1) um, about 250 um from its
own pin (496.2, 264.0) um. ``ret3_ready`` thus crosses about 250 um to
the west and the enable about 265 um back, through 7 buffers; the
``ret3_valid`` register reaches the OR2 through 12 buffers, most of them
hold buffers. The placement step that takes port registers to their pins
(``flow/scripts/place_bnc_top.tcl``, "PORTS BY DATA FLOW") moves an output
register only where it reaches the port buffer through single-fanout
gates; ``ret3_valid``'s output also feeds the enable logic, so global
placement's place stood. Both the far-placed output register and the port
register's early clock on extracted wires are causes; the swaps cannot
reach either, since every cell on the path is already SLVT.
