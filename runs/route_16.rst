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

Detailed route
--------------

Through make on 12 threads, 24 passes, 86 minutes (peak 31 GB)::

    passes   0      1      2      3     4    5    6    7    8    9   10  11
    markers  57713  19570  16537  2879  822  348  226  171  137  106  49  45
    passes   12  13  14  15  16  17  18  19  20  21  22  23
    markers  43  43  28  28  20  20  20  12  12  12  12  10

Route-15 had reached 3 markers after pass 19 with the rows still standing
in the keep-out. All 10 of route-16's lie at the notch's inner corner (the
notch's left edge is at x = 286.848 um, the corner point at y = 264.1 um):
four metal-spacing markers between a net and the notch's obstruction along
its left edge (M2 and M4, at y = 270.5, 277.9, 288.4 and 304.1 um, each
13 nm wide), and six shorts on M3 to M6 within 0.5 um of the corner point,
four of them on the return buses ``u_ret_xbar.g_port[0].selected[373]``,
``[414]`` and ``[422]``. With no cell in the keep-out, the corner's markers
now come from wires alone: the return buses of both notch edges turn round
the corner point, and wires along the notch's edge take tracks within
spacing of its obstruction. Timing on the route stage's own estimate: setup
-139.3 ps at SS, hold +10.0 ps at SS and -9.8 ps at FF.

ECO
---

Three starts, each on the same routed database:

=========  =========  ====================================================
start      commit     what happened
=========  =========  ====================================================
first      90f8eda    routing repair of the 13 nets at the 10 markers:
                      150, 16, 17, 16 markers after its first four passes
                      of about 4 minutes, with 64 allowed; stopped by hand
second     3a3e752    routing repair off, markers passed on to sign-off
                      (``ECO_MARKERS_ALLOWED``). On extracted wires: setup
                      -199.4 ps, hold -37.0 ps, 2,229 pins over the slew
                      limit, 20 clock nets over 55 ps at SS. The clock
                      step made 8 drivers BUFx12f and 19 copies;
                      repair_design then mended 724 nets with 772 buffers,
                      setup repair reached -82.2 ps, and hold repair
                      stopped with ``[ERROR RSZ-0060] Max buffer count
                      reached`` after 890 buffers, its worst
                      ``m_axi_araddr[39]`` at -102.5 ps before repair: the
                      AXI address registers behind ``clkdelay_port_444``
                      had come out earlier with the stronger driver
third      7ba9ed4    the port-balancing delay buffers left to themselves,
                      3% of the instances allowed: 4 drivers made BUFx12f,
                      15 copies; setup repair -229.0 to -82.2 ps (``u_miss.
                      u_axi.g_beat_slice[1].u_skid_icg`` ENA), hold
                      repair to +5.0 ps with 1,142 buffers; 1,997 cells
                      new, 2,097 resized, 7,349 nets to route again. The
                      incremental global route's end then ran on one
                      thread in FastRoute's maze routing (a debugger's
                      stack: ``endIncremental``, ``updateDirtyRoutes``,
                      ``mazeRouteMSMD``) for 64 minutes, and was stopped
                      so that sign-off could run on route-16a in the
                      session; nothing was written after the checkpoint
=========  =========  ====================================================

The repairs of the third start bracket the incremental global route as
OpenROAD's own flow does, but the route's end reroutes every dirty net
with the global router's default congestion iterations, on one thread;
the global-route stage runs with 5 (``GRT_CONGESTION_ITERATIONS``), which
the ECO stage does not set. That, and fewer changes (the 7,349 nets come
mostly from 2,097 resized cells whose wires the stage destroys), are the
next things to try.

The setup left after the repairs (-82.2 ps) is the AXI master's beat-slice
clock gate's enable, the same endpoint as route-15's global route (-74.7
ps): a clock gate's enable is timed to the gate's own clock pin, which the
tree reaches well before the registers, and sizing cannot take it.

Route-16a: the routed database without the ECO's timing repair
----------------------------------------------------------------

So that the top is signed off on a routed database in this session while
the third ECO's global route runs, the same routed database went through
the ECO stage with timing repair off (branch ``route16a``, commit c5ea79e:
``ECO_TIMING_REPAIR`` = 0 in the top's settings, in a worktree of its own
with its own build folder), then finishing and sign-off. Its ECO stage
only wrote the checkpoint and timed it on extracted wires (setup -199.4
ps and hold -37.0 ps at SS, hold -33.0 ps at FF, 2,229 pins over the slew
limit, 20 clock nets over 55 ps at SS); finishing took 4 minutes.

Its first start took the setting from make's command line, which make
passes on to the bank's sub-make: that reran the bank's ECO stage with
timing repair off, in a build folder whose bank files were hard links to
the main build folder's. It was stopped after a minute, but it had already
rewritten the main folder's bank ECO netlist, SDC, SPEF, log and timing
reports in place (the database, written anew, and the bank's finishing
and views were untouched). The main folder's bank ECO stamp was removed,
so that make builds that stage again. The second start set the value in
the settings file, with a copied, not linked, bank folder.

Project checks on route-16a
---------------------------

``make -k own-checks`` in the route-16a worktree, on its final databases
and netlists and the bank's (excerpts)::

    check-gating  design (4 x bnc_bank + bnc_top)  41722 flops  41272 gated  98.9%  ok
    check-vt      design  SLVT 8.3% (bank 8.1%, top 8.9%)  ok
    fourstate     FOURSTATE PASS: every control output known after reset
    check-power   idle/full standard-cell power 8.2% ok
                  quarter/full standard-cell power 41.2% FAIL (over 40%)
                  with SRAM (estimate): full 121.431 mW, idle/full 7.7%, quarter/full 40.3%
                  idle: cycles with any macro enabled 0 of 2400; enables without an access 0 at every load
    check-scan    bank: 2 passed (3,828 flops each); top: 3 passed (chains 8 to 10)
    check-scan-inputs  PASS (0 failures)
    check-flat-timing  0 passed, 6 failed:
                  func and mbist slow: setup -213.3 ps, hold -41.7 ps; fast: hold -33.0 ps
                  shift slow: hold -41.7 ps; shift fast: hold -46.0 ps (setup met in shift)
                  banks' root-gate enables: setup >= 497.8 ps, hold >= 484.4 ps at SS

The flat-timing and hold misses belong to a top without the ECO's timing
repair. The first start of sign-off ran beside these checks and was ended
by the kernel's out-of-memory killer (``Out of memory: Killed process
29792 (python3) ... anon-rss:18001976kB``) while the combined IR check
(14 GB) and flat timing were running; sign-off was started again beside
the rest of the checks, with a memory watchdog that stops the project's
larger checks first when less than 3 GB is left.

Fourth ECO start
----------------

On commit b7d52ad's flow (the incremental route's end bounded to 5
congestion iterations, ``ECO_CONGESTION_ITERATIONS``), in a third worktree
with copied build files: the repairs gave the same figures as the third
start, and the end of the incremental global route was still running on
one thread more than 20 minutes later, so the bound does not by itself
take the time down. It had not finished when this record was written.

Sign-off of route-16a
---------------------

``signoff run signoff/bnc_top.toml -j 6 --record`` in the route-16a
worktree. The first start was ended by the out-of-memory killer after 28
minutes (see "Project checks on route-16a"). The second start's results
as far as it had got when this record was written (about 60 minutes in)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    FAIL  crossings    14 of 15 items passed
            fail pending/*: nothing fails under the pending row bnc_top:crossings: remove the row
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed

The crossings check's only failure was the stale pending row for review
case L3, whose fix is in this layout; the row has been removed. The timing
sessions (9, one mode and corner each) ran one after another, and the DRC's
569 windows had started at about 60 minutes; routing, LVS, DRC, IR,
slack, clocks and electrical had not been reported. No SIGNOFF verdict was
reached in the session, and nothing was recorded in runs/signoff.csv.
At about 75 minutes the DRC had cut 615 windows and finished 139 of them
on 6 workers (about 9 a minute), so its DRC alone needs about 70 minutes
at that count, after about 60 minutes of the other checks, which ran one
after another. A top sign-off should start alone, with more workers, as
soon as the final database exists.
