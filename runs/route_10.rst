Route-10 and route-11: the strip, the clock pins, the chains and the reset
==========================================================================

Runs ``route-10`` (branch ``closure10``, commit 5a68a8f) and ``route-11``
(branch ``closure11``) take the top from its placement to global route and
beyond with the bank of route-4, whose stages were kept: the flow changes
since route-4 touch only settings that the bank leaves unset, the top's own
scripts, and the views stage, which ran again for both the bank's early and
its final views. Every figure below is the flow's own, at SS unless named.

Changes before route-10
-----------------------

Route-9's trial had read setup -180.3 ps after the tree and 6,233 hold
buffers. Its clock paths gave the cause:

- **Bank clock pins.** The loop that balances the banks' clock pins added a
  delay buffer beside every pin more than ``BLOCK_BALANCE_PS`` (10 ps) behind
  the latest one, then looked for the latest again. One BUFx4 is about 23 ps
  at SS, so a buffered pin overtook the others, and each pin took buffers in
  turn until the cap of 80: route-9's pins stood at 875 to 889 ps after the
  clock port (route-8 and earlier: 471 to 508 ps). The top's registers were
  then delayed to match the banks' registers (1,292 ps), and the tree builder
  added its own balancing on top of that. The target is now the latest pin
  before any buffer, a pin gets a buffer only while it is more than half a
  buffer's delay behind, and the loop stops with an error at 80 buffers. The
  balance of the top's registers against the banks stops when its sign turns.
- **Chains.** Chains 8 and 9 walked 633 leaves greedily from their inputs and
  ended where the walk ended (route-8: chain 9's last flop at (435, 234) um,
  its ``scan_out`` pin on the elbow's left edge). The leaf order is now
  shortened by 2-opt with both ends fixed, the end being the output's load,
  and the last leaf is walked backward from that load.
- **Views.** The views are written with ``scan_en`` free (next section).
- **Strip.** ``H_STRIP_HEIGHT`` is 50 um in the configuration (route-9's
  trial value; doc/floorplan.rst, "Strips").
- **Settings of the other level.** The top's make builds the bank through a
  sub-make, which inherited the top's exported settings, such as
  ``REPAIR_MAX_SLEW_PS`` and ``SCAN_RESTITCH``, that the bank's configuration
  does not set; a dry run of the stage hashes showed the bank's placement as
  stale under the top's make only. Every setting that any level's
  configuration makes is now cleared before the level's own is read.

Bank views with ``scan_en`` free
--------------------------------

Each bank chain ends in an AND with ``scan_en``, and the views were written
in func with ``scan_en`` held at 0 by the SDC, so they had no arc to
``scan_out``: the top's ``constrained`` check found ``scan_out[0]`` to
``scan_out[7]`` unconstrained in every mode. The views stage now lifts that
case analysis before writing each view, so that the views hold the arcs of
both values: the bank's early SS view has ``clk`` to ``scan_out[0]`` (rising
edge, 693 ps at the smallest load) and ``scan_en`` to ``scan_out[0]``
(combinational, 387 ps).

Sign-off's ``constrained`` check was run alone (``signoff run
signoff/bnc_top.toml --only constrained -j 1``, 84 minutes) on route-3's top
finals with these views of route-4's bank::

    FAIL  constrained  26 of 27 items passed, 5034 s
            fail pending/*: nothing fails under the pending row bnc_top:constrained: remove the row
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n, trst_n
    figures: timed_endpoints=79789

The ``bnc_top:constrained`` row is removed. In func and mbist the top now
times each bank's ``scan_out`` arc against its port budget as well; no
exception covers it.

Route-10
--------

After the tree::

    bank clock pins at 494.0 491.2 507.6 501.9 ps after 19 delay buffers   (route-9: 888.5 884.8 879.3 875.3 after 81)
    banks' registers at 912.0 ps, top registers at 906.2 ps, after 7 delay buffers   (route-9: 1295.3 and 1292.4 after 23)
    scan chain 8: leaf path 4354 um greedy, 3673 um after 2-opt; 14.0 um from the last flop to the output's load
    scan chain 9: leaf path 3382 um greedy, 2857 um after 2-opt; 8.1 um
    scan chain 10: leaf path 550 um greedy, 519 um after 2-opt; 44.5 um
    slow: setup WNS -135.7 ps TNS -2812.9 ps, hold WNS 13.5 ps TNS 0.0 ps
    fast: setup WNS 107.6 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps

with 5,194 hold buffers. The bank pins' spread is 16.4 ps, over the plan's
10 ps: with whole buffers of about 23 ps the loop leaves a pin up to half a
buffer behind.

The worst path was the banks' reset: route-9's placement (kept, with the same
inputs) had put the reset synchronizer's second stage at (14.0, 13.8) um, the
die's corner beside the ``rst_n`` pin, 620 um from bank 0's ``rst_n`` pin at
(201.3, 446.8). The placement hook took the synchronizer for a port register:
``rst_n`` reaches both stages' clear pins through its port buffer. Only a
register's data input now makes a port register.

Global routing left 886 overflow markers. One lay at the neck (capacity 26,
usage 27); the other 885 were five nets with 177 each, vertical congestion
over bank 1 with capacity 0: banks 0's and 1's ``scan_out`` pins, on the
banks' strip side at x = 201.3 um, went to ``scan_out[0]`` to ``[3]`` on the
elbow's left edge, and the repair's buffers stood on the straight line, in
the row under bank 1 and in the channel between banks 0 and 1::

    - net2397 ( place23359 A ) ( u_bank1 scan_out[0] )
    - place23359 BUFx3_ASAP7_75t_L + PLACED ( 202554 354510 )
    - wire25601 BUFx16f_ASAP7_75t_R + PLACED ( 138024 367470 )
    - wire25600 BUFx16f_ASAP7_75t_R + PLACED ( 72144 263790 )
    - scan_out[2] ( PIN scan_out[2] ) ( output2397 Y )

The scan ports of banks 0 and 1 (``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to
``[3]``) now stand on the top edge, over the band above bank 0, in the 24 um
next to the request pins.

The global route's timing repair took setup from -359.4 ps (``ret1_ready``
into the head registers of return port 1, through a 31-load buffer whose
next gate read 391 ps at FF) to -265.8 ps (the banks' reset again), with 25
endpoints failing. Hold read -107.9 ps at FF on the global route's wires
(return port 2's crossbar slice registers, clocked 747 ps after the edge
against bank 1's pin at 285 ps), against +8.5 ps on placement estimates, and
the hold repair made no step in 25 minutes. The run was stopped there.

Late port registers
~~~~~~~~~~~~~~~~~~~

Early port registers are delayed to within 20 ps of the mean; late ones are
not moved. Route-10's late side, from its tree-stage database::

    offset from the mean (ps)   -20   0    20   40   60   80
    port registers             1501  971  150  128   64   64

The 128 over 58.8 ps are return port 2's head registers of slices 1 (85 ps)
and 2 (62 ps), on their slices' gated clocks. A trial on that database moved
each late leaf's buffer (or the clock gate above it) one level up the tree;
the longer wires and the added load on the upper nets made the late side
worse, up to 273 ps, so the change was dropped.

Route-11
--------

Route-11 is route-10 with the reset synchronizer left where global placement
puts it and the scan ports of banks 0 and 1 on the top edge. After the tree::

    bank clock pins at 468.6 465.7 482.1 476.5 ps after 19 delay buffers
    banks' registers at 910.3 ps, top registers at 905.7 ps, after 5 delay buffers
    port registers: 3957 on clk, from 19.9 ps ahead of the mean 913.6 ps to 65.2 ps after it (232 delay buffers)
    scan chain 8: leaf path 4413 um greedy, 3617 um after 2-opt
    scan chain 9: leaf path 3951 um greedy, 2840 um after 2-opt
    scan chain 10: leaf path 525 um greedy, 494 um after 2-opt
    slow: setup WNS 3.6 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
    fast: setup WNS 215.0 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps

with 1,902 hold buffers (route-10: 5,194; route-8: 5,146). The banks' reset
meets setup (+10.1 ps after the setup repair, against -135.7 ps).

Global routing left 354 overflow markers (363 overflowing tile edges: 354 on
M3, 3 on M4, 6 on M7), all on two nets over bank 1: the links from chains 8
and 9 to ``scan_out[8]`` and ``[9]`` on the elbow's left edge. The restitch
had taken the first load of each chain's output gate for the chain's end, a
repair buffer in the vertical strip, and ended the chains 40 um from it; the
port stood 200 um further on. From route-12 the end is found past any buffers
and inverters, at the port.

On the global route's wires, before repair::

    slow: setup WNS -217.7 ps TNS -44577.4 ps, hold WNS -158.9 ps TNS -55501.3 ps
    fast: setup WNS 34.0 ps TNS 0.0 ps, hold WNS -162.1 ps TNS -97625.1 ps

The hold misses are on clock arrivals. The crossbar slice registers of return
port 3 were clocked at 1,184.9 ps at SS on the global route's wires and at
1,016 ps on the estimates, with bank 1's pin at 394.5 ps in both. Along that
clock path a leaf buffer driving 5.3 fF read 138.3 ps against 44.5 ps, and a
delay buffer's load 53.4 fF against 23.8 fF. The global router keeps only a
tree's trunk nets on the clock layers (M4 to M7) and routes the nets that
reach sinks on the signal layers: the guides of the 2,414 clock nets hold
13,594 um on M2 and 16,386 um on M3, of 55,400 um in all. The flow had
estimated every clock wire on M5 (19 ohm/um) and every signal wire on M4
(20 ohm/um); M2 and M3 have 46 and 36 ohm/um. From route-12 the top's wires
are estimated with the platform's correlated values (clock 51 ohm/um,
signal 32 ohm/um); the bank keeps M5 and M4, on which it was signed off
(``CLOCK_WIRE_LAYER``, ``SIGNAL_WIRE_LAYER``).

Route-11's global route was stopped in its hold repair: the setup repair had
taken setup from -217.7 ps to -99.8 ps (603 endpoints, worst
``ret3_data[358]``), and the hold repair then started on 2,328 endpoints.

Route-12: estimates that match the global route
-----------------------------------------------

Route-12 (branch ``closure12``; commit f71e27c to the tree, 22cb46f for the global route) is route-11 with the top's
wires estimated with the platform's correlated values and the chains' ends
found at their ports. After the tree, on the new estimates::

    bank clock pins at 611.6 614.0 596.1 608.8 ps after 33 delay buffers
    banks' registers at 1036.9 ps, top registers at 1029.3 ps, after 2 delay buffers
    port registers: 3957 on clk, from 20.0 ps ahead of the mean 1034.5 ps to 99.1 ps after it
    scan chain 8: 246.5 um from the last flop to scan_out[8]; 9: 308.7 um; 10: 347.2 um
    slow: setup WNS -7.2 ps TNS -102.4 ps, hold WNS -72.9 ps TNS -720.6 ps
    fast: setup WNS 187.4 ps TNS 0.0 ps, hold WNS -90.5 ps TNS -1983.8 ps

The hold repair stopped with RSZ-0064 at -90.5 ps at FF. The insertion delay
now reads about 1,030 ps at SS, over the plan's 900 ps; route-11's 906 ps was
the M5 estimate, and its global route put the same registers near 1,018 ps.

Global routing left no overflow (11.97% of the resources used). On the
global route's wires, before repair::

    slow: setup WNS -303.5 ps TNS -99135.5 ps, hold WNS -177.6 ps TNS -2187.8 ps
    fast: setup WNS -23.3 ps TNS -438.7 ps, hold WNS -103.5 ps TNS -4565.5 ps

Hold's total at FF fell from -97,625.1 ps (route-11) to -4,565.5 ps: the
estimates now hold the clock arrivals that the global route gives. Setup's
worst is a return port's ready into its head registers (review case L4's
mechanism): ``ret2_ready`` reaches 449 head multiplexers along the port, and
on the global route's wires a BUFx16f driving 20 of them over 42 fF read
180.8 ps and the gate after it 248.7 ps.

With the incremental route allowed its congestion (the fix above), route-12's
global route finished in 35 minutes. The setup repair took setup from
-303.5 ps to -87.3 ps (851 endpoints left), and the hold repair then met hold
with 221 buffers. The stage's own figures::

    global route: 8 overflow markers left to the detailed router
    slow: setup WNS -96.7 ps TNS -16134.7 ps, hold WNS 17.8 ps TNS 0.0 ps
    fast: setup WNS 141.1 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps

All 8 markers lie within 2 um of the notch's corner (286.7, 263.9). The worst
setup path is ``ret3_ready`` into a head register of port 3, whose clock
arrives at 795.6 ps against the mean of 1,017.8 ps. The placement after the
tree is ``runs/pictures/bnc_top_route12_cts.png``. Route-12 was not routed
in detail.

Detailed route of route-11
--------------------------

Route-11's global route before its repairs (the database written before the
repairs, with 354 overflow markers on the two scan links) was routed in
detail as a trial, on ten threads, outside make::

    pass      0       1       2      3      4      5      6      7     8    9   10   11   12   13   14   15
    markers 57,205 20,462 16,561  4,372  2,315  1,741  1,451  1,299 1,032  967  822  646  528  475  443  408

and 397 after the seventeenth, when the session's record was written; the
trial was still running and has no routed database

(route-5: 63,163 after the first pass and 5,754 after the eighth). The
router's report after the tenth pass puts all 822 markers in the two 20 um
tiles at the notch's corner, (280, 240) and (280, 260): end-of-line keep-out
338, shorts 212, metal spacing 122, on M2 to M4, among them 82 on VDD and VSS
and 54 against the notch's obstruction. The first return pins of both notch
edges stand at the corner, with the straps and the obstruction. From the
next run the return pins keep 15 um from the corner on both edges
(``CORNER_PIN_GAP``). The first pass took 26 minutes and 30.5 GB at its peak;
later passes about 8 minutes.

IR on route-11's tree
---------------------

The combined IR check (``make check-ir`` with ``TOP_IR_DB`` at route-11's
tree-stage database and the route-4 bank's final database) reads, with the
1.92 um bump straps::

    Full-load power (mW): top 30.091 of its own, u_bank0 22.373, u_bank1 21.656, u_bank2 21.776, u_bank3 22.056; total 117.952.
    VDD   top         19.26 mV  2.751%   2.00%  ir_pin_sink_u_bank0_VDD_43 (195.5, 470.3)  FAIL
    VSS   top         16.62 mV  2.374%   2.00%  ir_pin_sink_u_bank0_VSS_439 (195.5, 431.0)  FAIL
    VDD   u_bank0        3.439%    0.282%    3.721%   3.00%  FAIL   (combined, 1.25 times full load)
    VDD   u_bank1        2.768%    0.283%    3.052%   3.00%  FAIL
    VSS   u_bank0        2.968%    0.276%    3.244%   3.00%  FAIL
    VSS   u_bank1        2.901%    0.278%    3.179%   3.00%  FAIL

against route-3's 2.025% and 2.755%. The worst nodes are bank 0's pins at its
upper end beside the strip. This database has no fill and is not the final
one, but the cells and the grid are placed: the taller die of the 50 um strip
moves bank 0 up by 46 um against the 50 um bump grid, which is fixed by the
specification. The grid over the banks has not been changed yet.

Not run
-------

No run of this record reached a routed database through make, finishing or
sign-off. Route-13 (commit a0a7491: the bank-pin trim and the corner gap) was
started from the floorplan at the end of the session. Its tree read the bank
pins at 616.1, 619.5, 600.6 and 613.4 ps before the trim; the out-of-memory
killer then ended the stage (09:56), with the routing trial and sign-off's ir
check running beside it, so the trim has not run in the flow. It was started
again from its tree stage. Offline on route-11's tree the trim took about five
minutes (ten candidates, each judged after a new estimate of every net and a
timing update) and gave 464.5, 464.7, 463.4 and 457.8 ps. A quicker variant
that judged candidates after ``replace_cell`` alone, without new estimates,
chose too slow a master for bank 0's pin (488.8 ps against a target of
463.4 ps once estimated again) and was dropped.

The restarted route-13 (commit a0a7491) reached its global route after the
session's landing::

    bank clock pins at 616.1 619.5 600.6 613.4 ps after 33 delay buffers
    bank clock pins at 616.1 619.5 618.6 613.4 ps after trimming 1 delay buffers
    banks' registers at 1041.6 ps, top registers at 1047.4 ps, after 8 delay buffers
    port registers: 3957 on clk, from 20.0 ps ahead of the mean 1054.8 ps to 83.0 ps after it
    after the tree: slow setup WNS -0.9 ps, hold WNS -36.4 ps; fast hold WNS -80.3 ps TNS -3725.9 ps
    global route: 1 overflow marker left to the detailed router
    before repair: slow setup WNS -257.5 ps TNS -51012.5 ps, hold WNS -139.0 ps; fast hold WNS -150.3 ps TNS -3365.2 ps

The bank pins' spread is 6.1 ps after the trim, within the plan's 10 ps. The
one overflow marker is still at the notch's corner, (283.9, 263.9), at the
lowest tile of the vertical strip beside the corner (capacity 26, usage 27),
so the corner gap moved the pins but not all of the corner's demand. Its
repairs after global route were running when this record was written.

Sign-off's ir check again
-------------------------

The ``bnc_top:ir`` row was a tool item: sign-off's ir check drew each bank's
whole current at the middle of its M6 pins. Rerun alone with signoff 1.6d
(``signoff run signoff/bnc_top.toml --only ir -j 2``, 33 minutes) on route-3's
top finals with the route-4 bank::

    OPEN  ir           1 of 2 items passed, 1979 s
            fail drop/VDD: 2.19 % (at most 2), 15.3 mV at wire19904 (102.924, 453.87)
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9

The worst node is the one that the project's combined check found (14.17 mV,
2.025%, at the same wire), so the row is now an ordinary miss of the top's
grid above bank 0.
