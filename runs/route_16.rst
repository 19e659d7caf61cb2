Route-16: the top with rows cut in the corner keep-out, to a routed database
==========================================================================

Route-16 is the first top built through every stage on a new machine from an
empty build folder. Its floorplan is route-15's with the rows cut inside the
10.8 um keep-out at the notch's inner corner (commit 37859a5), so that no
repair or hold buffer can be legalized there; the route stage stops after
24 passes and leaves the rest to the ECO's routing repair. The bank was
rebuilt beside it (run bank-16).

Starts
------

==========  =========  ====================================================
stage       commit     what ran
==========  =========  ====================================================
bank        b5724e3    synthesis to views by make from an empty folder on
                       a new machine; ``signoff run --record``
top place   b5724e3    synthesis to placement by make
top tree    2a3f5cc    the late-port-register mover's bound raised from 16
                       to 64 trials (``PORT_LATE_TRIALS``)
top grt     2a3f5cc    global route and its repairs
top route   2a3f5cc    detailed route, 24 passes on 12 threads
top ECO     90f8eda    routing repair, then the clock-slew step (new) and
                       the timing repairs
==========  =========  ====================================================

Bank (run bank-16)
------------------

The bank's rebuild repeats bank-15 exactly: detailed route 21,385, 4,670,
3,766, 247, 68, 11, 8, 8 and 0 markers after passes 0 to 8 (82 minutes on
8 threads beside the top's tree stage), ECO 189, 5, 3, 0 markers with 24
hold buffers and 7 resized cells, setup +34.1 ps and hold +13.1 ps in the
ECO's own report. ``signoff run signoff/bnc_bank.toml -j 8 --record``::

    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.037294 hold_slack_ns=0.012571 ... power_mw=23.161 ...

The 22 figures equal bank-15's, so ``runs/signoff.csv`` did not change.

Placement
---------

Placement through make gave setup -77.7 ps against the stage's target of
-59 ps, as place-16 did on the same commit; the run is repeatable at the
pinned thread count.

Tree stage
----------

The late-register mover (``runs/cts_late.rst``) stopped at its bound of 16
trials in route-15 with 14 of them kept and the latest port register 103.4
ps after the mean. With the bound at 64 it ran 42 trials, kept 37, and
stopped for want of a candidate::

    late port registers: 37 moved past a delay buffer in 42 trials, latest from 121.1 to 73.2 ps after the mean
    port registers: 3957 on clk, from 144.2 ps ahead of the mean 952.1 ps to 73.2 ps after it, 201 leaves to delay
    ...
    port registers: 3957 on clk, from 20.0 ps ahead of the mean 963.8 ps to 61.5 ps after it, 0 leaves to delay
    port registers: 486 delay buffers

The late side ends at 61.5 ps against route-15's 89.1 ps (limit 58.8 ps).
The registers left late have no tree-builder delay buffer above them, so
the mover cannot take them earlier. The stage took 102 minutes (route-15:
57), most of it in the mover's trials, each an incremental global route.
After the stage's repairs: setup -94.8 ps at SS (request data into bank
3's ``req_data[42]``, from a register clocked 295 ps after the mean behind
the request crossbar's write gate), hold -62.0 ps at SS and -120.1 ps at FF
with 711 hold buffers (RSZ-0064).

The clock path to that register shows where the insertion goes: five
repair buffers (``wire28669`` to ``wire28673``, BUFx12f, 70 to 86 ps each
on the placement estimate) on the trunk between the clock pin's delay
chain and the tree's root, about 390 ps of the register's 1,258 ps. They
are the tree stage's own (``repair_clock_nets`` after the tree builder;
none is in the scan stage's netlist). The trunk has not been designed as
a balanced upper-layer trunk, which is still open.

Global route
------------

One detoured chain was laid straight (``wire28705`` ... ``wire28467``, 675
um of hops for 296 um). Before repair: setup -208.4 ps at SS, hold -61.4
ps SS and -58.0 ps FF. After: setup -73.1 ps at SS (``scan_out[7]``),
hold +10.0 ps at SS and -9.8 ps at FF, 24 hold buffers (RSZ-0064); 527
buffers removed, 79 inserted and 925 cells resized by the setup repair.
The congestion report again lists 177 entries; the detailed route was
started on it, as in route-15.

Clock-pin slew at TT
--------------------

Sign-off holds every clock pin to 60 ps at TT. It had never been measured
on the top after route-3. On route-16's global-route database, with
global-route parasitics at TT (an analysis session, not a flow stage)::

    clock pins 11293, over 60 ps: 59, worst 252.0 at ret3_data[446]$_DFFE_PP_/CLK

The pins over the limit lie on three kinds of net: the port-balancing
stage's delay buffers (``clkdelay_port_*``, BUFx4) driving 4 to 7 port
registers that lie apart (up to 252 ps), leaf buffers of the TAP's ``tck``
tree and of the return slices' skid registers (BUFx12f, 7 to 10 registers
along a strip, 67 to 125 ps), and a few clock-gate inputs at the end of
long leaf wires. The same pins read 1.02 to 1.28 times their TT slew at
the slow corner.

The ECO stage now gives each such net a BUFx12f driver where its own is
weaker, and a copy of its driver for the far half of its sinks
(``flow/scripts/clock_slew.tcl``, ``ECO_CLOCK_SLEW_PS`` = 55 at the slow
corner for the top). Tried on the global-route database in an analysis
session (incremental global route opened, the step, detailed placement,
route closed, global-route parasitics), against the same session without
the step:

=============================================  ===========  ===========
slow corner, global-route parasitics           without      with
=============================================  ===========  ===========
clock nets with a pin over 55 ps               24           2
drivers made BUFx12f / copies                  --           10 / 23
latest port register after the mean            81.1 ps      63.8 ps
port registers more than 58.8 ps after it      130          128
setup WNS at SS                                -131.2 ps    -168.9 ps
hold WNS at FF                                 -24.5 ps     -40.7 ps
=============================================  ===========  ===========

The setup loss is ``ret3_data[446]``, a port register whose clock had
arrived late through the 252 ps slew, now earlier; the ECO's timing
repairs run after the step. The session's own setup figure (-131.2 ps)
differs from the global-route stage's (-73.1 ps) because it times on a
fresh global route's estimate.
