Route-15: the top with a keep-out at the notch's corner
=======================================================

Route-15 is the top of commit d4cac59 and after (see "Starts" below): the
floorplan keeps global placement out of a 10.8 um square round each side
of the notch's inner corner (``CORNER_KEEPOUT``), where route-13's detailed
route had left 826 of its last 879 markers (``runs/route_13.rst``). The
rest of the flow is route-14's without its corner capacity cut: the tree
stage balances on global-route wires, late port registers are moved past
the tree builder's delay buffers, and the grid has M8 straps between the
bump rows. The bank is bank-14's routed bank (route-4's layout); its early
views serve the top up to detailed routing.

Starts
------

============  =========  ==================================================
start         commit     what happened
============  =========  ==================================================
first         d4cac59    hard blockage at the corner: placement stopped on
                         its check, ``[WARNING DPL-0004] Placed in rows
                         check failed (61)``, ``[ERROR DPL-0033]`` on 61 tap
                         cells that the rows keep inside the blockage
second        4db6a96    soft blockage; floorplan to the tree stage ran;
                         its global route was stopped by hand during the
                         repairs (see "Global route")
third         e561e11    global route again, after laying two detoured
                         buffer chains straight; the stage ran to its last
                         lines and then stopped on ``invalid command name
                         "report_corneoute"``: grt.tcl had been edited (the
                         congestion report's deletion, commit b645b2e)
                         while OpenROAD was still reading it, so nothing
                         was written after 37 minutes
fourth        b645b2e    global route again from the tree stage's database
============  =========  ==================================================

Scripts are not edited while a stage runs them: OpenROAD reads a script as
it goes, not at its start.

Placement
---------

Global placement kept out of the keep-out. Cell utilization and signal
pins per 4 um bin round the corner (the corner point is at the lower left
of the bin marked x 286.8, y 264.1), on route-13's global-route database
and on route-15's placed database::

    route-13 (global route)               route-15 (placed)
    x   274.8 278.8 282.8 286.8 290.8     274.8 278.8 282.8 286.8 290.8
    y 268.1  38%   51%   70%    -     -      12%    7%    9%    -     -
    y 264.1  30%   39%   45%    -     -       6%    4%    6%    -     -
    y 260.1  37%   36%   37%   39%   33%      7%    4%    3%    6%    7%
    y 256.1  35%   38%   34%   40%   39%     10%    4%    1%    5%    5%

    signal pins
    y 268.1  142   151   174    -     -       26     8    21    -     -
    y 264.1  155   180   150    -     -       17     8    14    -     -
    y 260.1  202   158   190   182    92      29    14     6    12    16
    y 256.1  182   214   171   193   112      40     8     4     6     8

The placement's setup estimate read -165.9 ps (route-14: -12.9 ps) before
any timing repair: ``ret3_ready`` into return port 3's head registers
through the repair's buffer tree, in which one BUFx2 drove five loads in
166.5 ps. This is port 3, 140 um right of the corner, and not the
keep-out; the tree stage's repair took it up.

Clock tree
----------

The tree stage ran for 57 minutes (3,398 s). On global-route wires::

    bank clock pins at 593.0 593.7 588.6 592.7 ps after trimming 1 delay buffers
    banks' registers at 1006.9 ps, top registers at 1012.1 ps, after 6 delay buffers
    late port registers: 14 moved past a delay buffer in 16 trials, latest from 133.8 to 103.4 ps after the mean
    port registers: 3957 on clk, from 19.9 ps ahead of the mean 1024.3 ps to 89.1 ps after it, 0 leaves to delay
    slow: setup WNS -47.0 ps TNS -8355.8 ps, hold WNS -89.6 ps TNS -780.1 ps
    fast: setup WNS 117.0 ps TNS 0.0 ps, hold WNS -70.0 ps TNS -2612.0 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 333 hold buffers.

===============================  ==============  ==============
tree stage                       route-14        route-15
===============================  ==============  ==============
bank clock pins, spread          11.8 ps         5.1 ps
registers' mean insertion        988.9 ps        1024.3 ps
port registers vs the mean       -20.0/+63.0 ps  -19.9/+89.1 ps
late-register mover              15 moves        14 moves (limit of 16 trials)
setup after repairs, SS          -7.1 ps         -47.0 ps
hold after repairs, FF           -97.2 ps        -70.0 ps
===============================  ==============  ==============

The late side is 30.3 ps over the 58.8 ps limit for port skew: the mover
stopped at its limit of 16 trials with 103.4 ps left, and port balancing
then delayed the early registers towards a later mean.

Global route
------------

The first global route of the second start left 177 overflow markers on
one net, ``net28481``, in a column of tiles over bank 1 (x 89.5 um, y 260
to 370 um). The net was the third of four repair buffers between chain
8's ``scan_out`` gate and its port buffer: the scan stage's repair had
buffered the chain's end near the top edge towards the port on the left
edge, and the tree stage's restitching then ended the chain below bank 1,
so the buffers still led up the strip to above bank 0 and back down over
bank 1 (736 um of hops for 214 um). The global route stage now lays such
chains straight before routing (``GRT_STRAIGHTEN_CHAINS``): a chain of
single-fanout signal buffers whose hops exceed twice the straight distance
plus 50 um has its buffers spread along the straight line from its gate
to its load, unless that line crosses a macro, and is legalized::

    detoured chain straightened: wire28692 wire28482 wire28481 wire28479, 736 um of hops for 214 um
    detoured chain straightened: wire28699 wire28478 wire28477 wire28476 wire28475, 738 um of hops for 302 um
    detoured buffer chains: 2 straightened, 0 kept

The fourth start's global route, with both chains straight, still wrote a
congestion report of 177 tiles in a column over bank 1 (x 71.3 um), all
naming ``net29115``, while the router's own table shows no overflow on any
layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             5602329       1051444           18.77%             0 /  0 /  0
    M7             3165818        193530            6.11%             0 /  0 /  0
    Total         24626538       2912858           11.83%             0 /  0 /  0

That net is a repair buffer's net at x 524 to 542 um, next to bank 2, and
the database holds no guide of any net in the reported tiles (a script
that lists every guide through a point found none at (71.5, 300.1) and 46
at (250, 300.1) in the strip). The report's entries are therefore taken as
the router's error, not as overflow; this has not been traced further.

Repairs on the global route's wires::

    slow: setup WNS -119.2 ps TNS -51545.5 ps, hold WNS -149.3 ps TNS -2426.3 ps
    fast: setup WNS 109.3 ps TNS 0.0 ps, hold WNS -106.0 ps TNS -3163.6 ps
    [INFO RSZ-0059] Removed 420 buffers.
    [INFO RSZ-0045] Inserted 87 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 738 instances: 224 up, 0 up match, 0 down, 514 VT
    [INFO RSZ-0049] Cloned 17 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 828 hold buffers.
    slow: setup WNS -74.7 ps TNS -5120.6 ps, hold WNS 10.2 ps TNS 0.0 ps
    fast: setup WNS 115.5 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps

Setup missed by 74.7 ps at SS (6.4% of the period, against the 5% at
which a detailed route was meant to start), at a clock gate's enable in
the AXI master's beat slices (``u_miss.u_axi.g_beat_slice[1].u_skid_icg``),
whose clock arrives ahead of its registers'. Hold was met at both corners.
The detailed route was started anyway, since the question for this run is
the corner; the ECO is to take up the setup miss.

Detailed route
--------------

The detailed route ran through make on twelve threads from the repaired
global route (peak 32.0 GB). Markers after each reported pass, with
route-13's for comparison::

    pass          0      1      2     3    4    5    6    7   ...  19 to 41   42 to 44
    route-15  54627  17748  13977  1901  361  149   70   55  ...         3          2
    route-13  60274  22266  18110  3894 2057 1584 1313 1060  (stopped after pass 11 at 832)
    minutes      19     21     13     8    3    2    1    5  (later passes 0.2 to 6 each)

The keep-out took the corner from route-13's 826 markers after ten passes
to a handful: the router's report after pass 10 held 16 markers, 13 of them
metal spacing to the notch's obstruction on M2, M4 and M5, from 13 to 61 nm
off its left edge (x 286.835 to 286.848 um) between y 264.0 and 295.2 um;
after pass 30 three were left::

    violation type: Metal Spacing   obstruction, net:net26365   (286.8350, 267.2460) - (286.8480, 267.2640) on Layer M2
    violation type: Metal Spacing   obstruction, net:net31637   (286.7870, 267.2160) - (286.8480, 267.2400) on Layer M4
    violation type: Short           net:u_ret_xbar.g_port[0].selected[347] net:u_ret_xbar.g_port[2].selected[199]
                                    (286.4640, 263.9250) - (286.4880, 264.0350) on Layer M5

The two spacing markers are on nets from a repair buffer and a hold buffer
that the global route's repairs had legalized inside the soft keep-out
(``wire26365`` at (285.6, 270.3), ``hold31637`` at (283.6, 268.4)) to
cells in the horizontal strip (x 314 um): the router turns them round the
corner on the last track beside the obstruction, which it treats as wide
metal. The short is between two return ports' selected buses at the
corner point itself.

After pass 44 the count rose again (5 after pass 57), and pass 58 was still
running on one thread after 35 minutes, with 25.7 GB resident, when this
record was written (3.5 hours into the route, with six of the 64 passes
left). The route could not be waited for within the session, so route-15
has no routed database: the router writes nothing before its last pass,
and the ECO, finishing and sign-off did not run on it.

What follows from it
--------------------

- The keep-out works for the corner's cell pins; what is left are wires
  from cells that the later repairs legalized inside the soft keep-out, and
  the wires that turn round the corner point itself on the last track before
  the obstruction. The next floorplan cuts the rows inside the keep-out,
  as it does for the notch, so that no tap, repair or hold buffer can stand
  there (the hard blockage failed on the taps, first start), and keeps a
  small halo along the notch's edges near the corner.
- A route stage that cannot end within a session gives nothing. The
  router's last few markers can be left to the ECO's routing repair, which
  destroys and reroutes the marker nets from the kept guides and stops the
  flow if any marker remains; a lower iteration bound at the top
  (``ROUTE_END_ITERATIONS``) then writes the routed database in time, and
  the ECO, not the route stage, decides that the layout is clean.
- The tree stage's late side (89.1 ps against 58.8 ps) needs more than 16
  trials of the late-register mover; setup at the global route (-74.7 ps at
  a clock gate's enable) is for the ECO's repair once a routed database
  exists.

Placement of the next floorplan (run place-16)
----------------------------------------------

The first step above landed in commit adb42bb (merged as 37859a5): the
floorplan cuts the rows inside the keep-out (``corner keep-out: 80 rows
cut``), and the top's route stage stops after 24 passes with its database
written. Floorplan, grid and placement ran through make on route-15's
synthesis and bank (build folder of their own, 18 minutes)::

    corner keep-out: 80 rows cut
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    worst setup slack -77.7 ps against a target of -59 ps: missed
    place: exit 0 after 292 s

The placement check passed, and no cell stands in the 4 um bins inside the
keep-out (the corner script's map shows them empty; route-15's placement
had 1% to 9% there). The tree stage and the routes have not run on it.
