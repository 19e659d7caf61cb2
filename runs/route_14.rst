Route-14: clock balancing on routed wires, the corner and the grid
==================================================================

Route-14 takes the top from its grid stage with four changes, each from a
finding of route-13 (``runs/route_13.rst``) or of the IR analysis
(``runs/ir_grid.rst``):

- The tree stage routes the design globally after the tree and again after
  every balancing change, and balances the bank pins, the top against the
  banks and the port registers on those wires (``CTS_GLOBAL_ROUTE``).
- Late port registers have their branch moved past one of the tree
  builder's delay buffers at a time (``PORT_LATE_PS``, ``runs/cts_late.rst``).
- The global router sees half of every layer's capacity within 10 um of the
  notch's corner (``GRT_CORNER_SIZE``, ``GRT_CORNER_ADJUSTMENT``); taken out
  again after this run (below).
- M8 straps between the bump rows and a 1.0 um grid keep-out above and
  below the banks (``M8_STRAP_PITCH``, ``BANK_GRID_HALO``).

The floorplan, synthesis and the bank (route-4's, with its views written
again) are route-13's.

Tree stage
----------

Three runs of the tree stage stopped before the one that is recorded here,
each on a command that behaves differently inside a session that has
global-routed:

=====================  ==========================================  =============================================
stopped at             message                                     change
=====================  ==========================================  =============================================
the trunk's repair     EST-0104 inconsistent parasitics state      ``repair_clock_nets`` on the placement
                       (``repair_clock_nets`` while incremental)    estimate, then the design routed again
an incremental route   GRT-0183 heap underflow in 3D maze routing  clock rules taken off first, as in the
                       (just after GRT-0273 took a root net's       global route stage; a failed incremental
                       rule off)                                    route replaced by a whole one
an estimate            EST-0005 no global route to estimate from,  the design routed again as a whole
                       after an incremental route with congestion
the repairs            EST-0104 again, in ``repair_design`` on     the stage's repairs on the placement
                       global-route wires, also after a whole       estimate; the global route stage repairs
                       route                                        on routed wires as before
=====================  ==========================================  =============================================

The balancing is the same in each, since the runs repeat exactly::

    bank clock pins at 577.3 567.5 561.6 565.6 ps after 35 delay buffers
    bank clock pins at 577.3 567.5 575.7 579.3 ps after trimming 2 delay buffers
    banks' registers at 988.8 ps, top registers at 988.9 ps, after 9 delay buffers
    late port registers: 15 moved past a delay buffer in 16 trials, latest from 138.8 to 69.8 ps after the mean
    port registers: 3957 on clk, from 99.3 ps ahead of the mean 985.6 ps to 69.8 ps after it, 150 leaves to delay
    port registers: 3957 on clk, from 20.0 ps ahead of the mean 992.4 ps to 63.0 ps after it, 0 leaves to delay
    port registers: 305 delay buffers

On global-route wires the bank pins are 11.8 ps apart after the trim
(route-13: 6.1 ps on the estimate), the banks' and the top's registers
agree within 0.1 ps, and insertion is 989 ps (route-13: about 1,015 ps on
its global route). The port registers lie from 20.0 ps ahead of the mean to
63.0 ps after it, against route-13's 90 ps ahead and 155 ps after on its
global route: the late side is still 4.2 ps over the 58.8 ps limit, from
the request ports' entry registers along the top edge, the part of the top
farthest from the clock's root.

The stage's repairs ran on the placement estimate and took 66 minutes in
all; after them::

    slow: setup WNS -7.1 ps TNS -232.0 ps, hold WNS -42.8 ps TNS -407.2 ps
    fast: setup WNS 177.6 ps TNS 0.0 ps, hold WNS -97.2 ps TNS -9183.3 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13 hold buffers.

The hold repair stopped after 13 buffers at -97.2 ps at FF (a return
register's scan input), on the estimate that the balancing no longer
matches.

Global route
------------

The global route stage cut the capacity within 10 um of the notch's corner
by half::

    notch corner at (286.848, 264.06): capacity cut by 0.5 within 10 um
    global route: 23 overflow markers left to the detailed router, see build/bnc_top/grt/congestion.rpt
    slow: setup WNS -236.2 ps TNS -44534.1 ps, hold WNS -300.5 ps TNS -19546.3 ps
    fast: setup WNS 33.9 ps TNS 0.0 ps, hold WNS -296.1 ps TNS -58297.3 ps

against route-13's one marker and -257.5 ps, -139.0 ps and -150.3 ps before
repair. The 23 markers stand on the cut box's own edges (x = 277 um,
y = 254 um) and in the tiles that the notch's obstruction shares at the
corner (286.7 to 289.0 um, 263.9 to 266.2 um): the cut moved the jam, it did
not make room. The worst hold path is a scan link into ``ret3_data[393]``,
clocked 1,331.8 ps after the edge against about 990 ps for the registers'
mean. Its leaf net, from ``clkbuf_2_0_0_u_ret_xbar.g_port[3].g_slice[6].head_clk``
with 48.2 fF, reads 175.8 ps of wire delay and 527 ps of slew at the
register's clock pin on the stage's global route, where the tree stage's
own global route, without the cut, had put every port register within
63 ps of the mean. The repairs after the global route were stopped in the
hold repair (1,415 endpoints), since a clock net's detour is not theirs to
mend.

The overflow map is ``runs/pictures/bnc_top_route14_congestion.png``
(drawn over the tree stage's layout, since the stage wrote no DEF).

The corner cut is therefore taken out of the flow again. The corner needs
room made by the placement (fewer cells and pins within a few micrometres
of it) or fewer buses turning there, and a detailed route to judge it;
neither has been run. The tree stage's balancing on global-route wires and
the grid stay.
