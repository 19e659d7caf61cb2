Route-19: a second repair round after the global route
======================================================

Route-19 is route-18 with one more change in the global-route stage: after
the incremental route's end, a second repair round reads the routes as they
were laid, removes chains of single-load rebuffers, and repairs setup and
hold again (``GRT_REPAIR_ROUNDS`` = 2). Its tree is route-17's and its bank
is bank-17. The reasons for the slew repair after the global route, the
routed bank's views and the ECO's threshold-voltage swaps are in route-18's
record.

Starts
------

==========  =========  ====================================================
stage       commit     what ran
==========  =========  ====================================================
top grt     6150718    ``make grt -o cts -o bank-views`` in a build folder
                       of its own holding route-17's tree stage, beside
                       route-18's detailed route; its folder was then
                       copied into ``build/bnc_top/grt``
top route   2395792    detailed route, 24 passes on 12 threads, by make
                       with the global route kept (``-o grt``)
==========  =========  ====================================================

Global route
------------

The stage ran 56 minutes (3,387 s) on 4 threads. Its first round repeats
route-18's exactly (1,140 slew buffers on 679 nets, 681 resized; setup
repair to -51.0 ps on its estimate; 32 hold buffers; -152.4 ps after the
incremental route's end). The second round::

    global route: repair round 2 from setup -152.4 ps, hold -6.6 ps
    rebuffer chains: 22 buffers removed, setup -250.4 ps
    setup repair: 671 endpoints, -250.4 -> -51.0 ps on the estimate
                  (5 buffers removed, 34 inserted, 215 resized: 115 up, 99 Vt)
    hold repair:  -6.6 -> +10.0 ps, 1 buffer

=========================================  ============  ============  ============
after the stage                             route-17      route-18      route-19
=========================================  ============  ============  ============
setup WNS at SS                             -53.6 ps      -152.4 ps     -51.0 ps
setup TNS at SS                             -6,347.5 ps   -44,256.4 ps  -1,235.6 ps
setup WNS at FF                             +140.9 ps     +56.3 ps      +170.5 ps
hold WNS at SS / FF                         +9.4/-18.3    +10.1/-6.6    +10.1/+10.0
pins over the slew limit                    1,089         76            74
capacitance violations                      --            --            0
overflow entries                            0             1             1
=========================================  ============  ============  ============

The worst paths left are the AXI master's beat-slice clock gates' enables
from ``m_axi_rvalid`` (-51.0 and -49.1 ps): the input arrives 640 ps after
the registers' mean clock edge and the gates' clock pins are reached about
370 ps before it, so the enable has about 70 ps for its logic at SS whatever
the repair does. Then ``ret3_ready`` into the port registers
(``ret3_data[366]`` -40.6 ps).

Detailed route
--------------

Through make on 12 threads, 24 passes, 93 minutes (5,560 s)::

    passes   0      1      2      3     4    5    6    7    8    9   10  11
    markers  58389  19929  16588  2831  993  464  325  236  174  167  109 85
    passes   12  13  14  15  16  17  18  19  20  21  22  23
    markers  85  21  20  20  7   7   6   6   6   4   4   4

All 4 markers are metal spacing between a wire and the notch's
obstruction, at its left edge (x = 286.848 um): one on M2 (``net22474``, 13
nm wide at y = 292.8 um, as route-17's three) and three on M4 (``net28623``
at y = 264.8 um, ``net22318`` at y = 288.3 and 292.6 um, 61 to 71 nm long).
There is no short. The route stage's own timing, on the global route's
estimates, reads setup -51.0 ps at SS and hold +10.0 ps at FF.

Route-19a: the routed top without the ECO's repairs
---------------------------------------------------

The ECO stage and finishing, by make with ``ECO_TIMING_REPAIR=0`` on the
command line (the routed database passed on, as route-17a), took 2 and 5
minutes. On the ECO stage's extracted wires:

=========================================  ============  ============
extracted wires, before any ECO repair      route-17a     route-19a
=========================================  ============  ============
setup WNS / TNS at SS                       -113.5 ps /   -103.2 ps /
                                            -33,473 ps    -13,588 ps
setup WNS at FF                             +121.7 ps     +160.8 ps
hold WNS at SS / FF                         -52.0/-43.8   -28.7/-29.2
hold TNS at FF                              -1,735.5 ps   -1,300.9 ps
pins over the slew limit                    2,230         161
capacitance violations                      4             0
clock nets with a pin over 55 ps (SS)       26            26
router markers                              3             4
=========================================  ============  ============

The worst setup path is route-17a's: bank 0's ``miss_ack`` (677.7 ps from
its clock pin in the bank's view) into the miss table's ``lookup_node[14]``.
Hold misses at the banks' input pins: the ``scene_box`` registers into bank
3 (-28.7 ps at SS) and the request data registers into bank 0 (-29.2 ps at
FF), which the global route had met by 10 ps with the same bank views, so
the extracted clock and data wires differ there from the global route's
estimates by about 40 ps. The slew list is now led by the two tie cells'
nets (``TIELOx1`` driving 20 register D pins over 711 um, 2,751 ps), which
repair_design leaves, since their nets are constant.

ECO with repair, routed from the incremental route's end
--------------------------------------------------------

Commit 2395792's settings (``ECO_TIMING_REPAIR`` 1, setup by
threshold-voltage swaps alone, the incremental route), by make on a copy of
route-19's routed database in the separate build folder (``make eco -o
route``). A first start was ended by the out-of-memory killer in its
detailed route (34 GB), beside route-19a's finishing and the project's
checks; the second ran alone:

=========================================  =====================
repair (extracted wires)                    result
=========================================  =====================
clock slew (26 nets over 55 ps at SS)       6 drivers BUFx12f, 20 copies;
                                            6 port-balancing nets skipped
repair_design (63 nets)                     55 buffers, 2 resized
setup by threshold-voltage swaps            -103.2 to -63.2 ps on the
                                            repair's estimate, 337 cells
hold                                        -50.3 to +5.0 ps, 679 buffers
                                            (EST-0027: new nets timed
                                            with wire-load models)
cells new / resized                         754 / 345
nets routed again                           1,489
=========================================  =====================

The detailed route stopped once on a pin without access point (DRT-1231 at
a fabric counter register), whose net lost its wires as the stage allows.
Its eight passes then went 22,289, 11,483, 10,900, 10,064, 9,954, 9,933,
9,921 and 9,921 markers (51.6 minutes for repair and route)::

    eco: WARNING 9921 markers left after detailed route and passed on (ECO_MARKERS_ALLOWED)
    slow: setup WNS -225.0 ps TNS -7074.7 ps, hold WNS -254.0 ps TNS -11460.0 ps
    fast: setup WNS 53.2 ps TNS 0.0 ps, hold WNS -259.2 ps TNS -37401.7 ps

The 9,921 markers are 4,884 shorts, 2,669 end-of-line keep-outs, 1,004
metal spacing, 687 cut spacing, 514 end-of-line spacing and 163 cut
shorts; 6,382 of them lie in the vertical strip (x 230 to 290 um), 3,382
within 40 um of the notch's corner. So the third way of routing the top's
ECO, from the incremental route's end with every other net's guides kept,
fails like route-17's whole global route (1,112 markers) and route-16's
incremental route that never ended: the strips have no room for about
1,500 rerouted nets beside the wires already there, while the bank's ECO
of a few dozen nets routes clean. The top keeps its routed database
without repair (route-19a). What remains for timing has to be met before
detailed routing: the global route's margins against extraction (about 50
ps of setup and 40 ps of hold on route-19) or a detailed route that starts
from the repaired netlist.

Sign-off of route-19a (timing and electrical)
---------------------------------------------

``signoff run signoff/bnc_top.toml --only slack,clocks,electrical --out
build/signoff/bnc_top_timing -j 12`` on route-19a's final database, alone on
the machine. Slack and electrical reported after 35 minutes; clocks had not
reported when this was written::

    OPEN  electrical   10 of 19 items passed, 2103 s
    OPEN  slack        50 of 63 items passed, 2103 s
        fail setup/func/SS: -0.10319 ns, u_bank0/miss_ack to u_miss.u_table.lookup_node[14]$_DFF_P_/D; 655 of 24783 endpoints miss
        fail output_setup/func/SS: -0.054623 ns, ret3_data[439]$_DFFE_PP_/QN to ret3_data[439]; 3 of 1881 endpoints miss
        fail hold/func/SS: -0.028694 ns, scene_box[92]$_SDFFE_PN0P_/QN to u_bank3/scene_box[92]; 80 endpoints miss
        fail hold/func/FF: -0.029178 ns, req_data[41]$_DFF_P_/QN to u_bank0/req_data[41]; 152 endpoints miss
        fail hold/shift/FF: -0.033 ns, scan_in[1] to u_bank0/scan_in[1]; 154 endpoints miss
        fail slew/func/SS: 151 pins over; worst req_data[1]$_DFF_P_/D 2.728 ns (at most 0.32)

Every failing item is covered by its pending row (OPEN). Sign-off's setup
and hold equal the ECO stage's extraction to 0.1 ps (-103.2 ps, -28.7 and
-29.2 ps); its slew count is 151 pins at SS and 59 at FF, against the ECO
stage's 161 over both corners loaded together (the difference was not
traced). Two misses are new to the records:
``ret3_data[439]``'s output register misses its output budget by 54.6 ps at
SS, and ``scan_in[1]`` into bank 0 misses hold by 33.0 ps at FF in
``shift``.
