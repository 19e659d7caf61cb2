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
