Late port registers at the top's clock tree
===========================================

Run ``cts-8`` (branch ``cts-late``) repeats route-13's tree stage (commit
a0a7491) from route-13's scan database, with one change to the top's clock
tree script. The bank, the top's synthesis, floorplan, grid, placement and
scan stages are route-13's. Figures are the flow's own, or read on its
databases with the flow's measurement, at SS on the placement estimates
unless named.

Where route-13 stood
--------------------

Route-13's tree stage printed::

    bank clock pins at 616.1 619.5 618.6 613.4 ps after trimming 1 delay buffers
    banks' registers at 1041.6 ps, top registers at 1047.4 ps, after 8 delay buffers
    port registers: 3957 on clk, from 20.0 ps ahead of the mean 1054.8 ps to 83.0 ps after it

Early port registers are delayed to within ``PORT_BALANCE_PS`` (20 ps) of
the mean. Nothing moved the late ones, and 52 of them lay beyond the
specification's 58.8 ps (5% of the period).

Which registers are late
------------------------

Routes 10 to 12 found return port 2's head registers late. In route-13 they
are not: after route-13's tree stage they lie from 5.6 ps ahead of the mean
to 22.9 ps after it. The late registers now stand in the band along the top edge and in
the upper end of the vertical strip, the part of the top farthest from the
clock root:

.. list-table::
   :header-rows: 1

   * - registers (route-13, after the tree)
     - count
     - after the mean (ps)
   * - lane 1 request port, ``entry1``
     - 48
     - 59.6 to 83.0
   * - lane 0 request port, ``entry0`` and ``entry1``
     - 96
     - 43.7 to 67.8
   * - request crossbar, ``older``
     - 48
     - 53.4 to 54.6
   * - lane 2 request port, ``entry0`` and ``entry1``
     - 96
     - 24.8 to 52.3
   * - lane 0 to 3 request ports, ungated (``count``, ``bank_pending``, ``ready_q``, ``write_pointer_q``)
     - 32
     - 43.8 to 48.6
   * - return port 0, head registers
     - 448
     - -17.4 to 49.4

Clock paths
-----------

The eight entry gates of the request ports stand in one row at y = 459 to
464 um, between x = 220 and 270 um, and each drives 48 registers through the
same two levels of BUFx12f (73 to 100 ps from gate to register). Their
clock inputs are not alike. On route-13's database:

.. list-table::
   :header-rows: 1

   * - gate
     - gate input (ps)
     - tree builder's delay buffers above it
     - registers after the mean (ps)
   * - lane 1, ``entry1``
     - 1009.1
     - 9
     - 59.6 to 83.0
   * - lane 0, ``entry0``
     - 987.9
     - 8
     - 43.7 to 67.8
   * - lane 2, ``entry0``
     - 964.0
     - 7
     - 24.8 to 51.6
   * - lane 3, ``entry0``
     - 903.3
     - 5
     - -15.2 to -1.3 (after its own port delay buffers)

The gap is already in the tree builder's output (``tree.odb``, before the
flow's own balancing): lane 1's ``entry1`` registers came out from 64.3 to
87.7 ps after the mean and lane 3's ``entry0`` from 36.0 to 9.1 ps ahead of
it. The builder balances each gated branch with delay buffers
(``delaybuf_*``) ahead of its gate, from its own estimate of the branch, and
here it left about 100 ps between two gates 34 um apart with the same
subtree. Lane 1's ``entry1`` gate is fed through ``delaybuf_49``,
``clkbuf_leaf_21`` (53 um of wire) and ``delaybuf_47``, while lane 3's
``entry0`` gate hangs on ``clkbuf_leaf_22`` after ``delaybuf_54``.

Two of the 48 entry bits (``entry_q[1:0]``, the node's bank) are placed
near the request crossbar at y = 400 um, 96 um from their leaf buffer, and
come out 15 ps after the other 46. They were the two latest registers.

The ungated request-port registers hang on the register tree, whose whole
root sits behind 25 of the builder's delay buffers (``delaybuf_128`` to
``delaybuf_152``), so they cannot be moved alone.

The change
----------

After the banks' balancing and before early port registers are delayed, the
tree script now walks up from each port register later than
``PORT_LATE_PS`` (40 ps) to the nearest gate or buffer that one of the
builder's delay buffers drives, and connects that gate or buffer to the delay
buffer's input. It takes the latest register first and moves one branch at a
time, and it undoes a move after which a port register under the branch is
more than ``PORT_BALANCE_PS`` ahead of the mean, the branch is not earlier,
or the latest port register is more than 1 ps later. A delay buffer left
without loads is removed. The route-10 trial, which moved leaves to the
next net up the tree proper, made the late side worse because of the longer
wire and the load on the upper net. The builder's delay buffers mostly
stand within a few micrometres of each other, so a move past one adds little
wire. The pass stops after 16 trials.

Results
-------

The pass's own lines (before early port registers are delayed, mean
1049.2 ps)::

    late port registers: g_lane\[1\].u_port.u_entry1_gate.u_cell past delaybuf_47_clk, 48 port registers from 64.3..87.7 to 43.0..66.4 ps, latest 87.7 to 74.9 ps, kept
    late port registers: clkbuf_leaf_21_clk past delaybuf_49_clk, 208 port registers from 43.0..74.9 to 22.7..54.6 ps, latest 74.9 to 67.7 ps, kept
    late port registers: clkbuf_leaf_20_clk past delaybuf_50_clk, 144 port registers from 40.3..67.7 to 15.1..42.5 ps, latest 67.7 to 62.9 ps, kept
    late port registers: u_req_xbar.u_order_gate.u_cell past delaybuf_38_clk, 48 port registers from 61.8..62.9 to 47.9..49.1 ps, latest 62.9 to 59.5 ps, kept
    late port registers: clkbuf_leaf_21_clk past delaybuf_50_clk, 208 port registers from 27.5..59.5 to 15.8..47.8 ps, latest 59.5 to 62.0 ps, undone
    late port registers: clkbuf_regs_0_clk past delaybuf_152_clk, 45 port registers from -13.8..53.2 to -26.6..40.5 ps, latest 59.7 to 60.1 ps, undone
    late port registers: 10 moved past a delay buffer in 14 trials, latest from 87.7 to 60.7 ps after the mean

and after the early side is delayed::

    port registers: 3957 on clk, from 19.8 ps ahead of the mean 1053.8 ps to 56.1 ps after it, 0 leaves to delay

.. list-table::
   :header-rows: 1

   * - tree stage
     - route-13 (a0a7491)
     - cts-8
   * - bank clock pins (ps)
     - 616.1, 619.5, 618.6, 613.4
     - 616.1, 619.5, 618.6, 613.4
   * - banks' and top registers' mean (ps)
     - 1041.6 and 1047.4, 8 delay buffers
     - 1041.6 and 1047.4, 8 delay buffers
   * - port registers against the mean (ps)
     - 20.0 ahead to 83.0 after (mean 1054.8)
     - 19.8 ahead to 56.1 after (mean 1053.8)
   * - port registers beyond 58.8 ps
     - 52
     - 0
   * - branches moved past a delay buffer
     -
     - 10 (4 trials undone)
   * - delay buffers for early port registers
     - 207
     - 209
   * - after repair, slow
     - setup -0.9 ps (TNS -7.0), hold -36.4 ps (TNS -247.6)
     - setup -1.9 ps (TNS -8.6), hold -41.2 ps (TNS -291.2)
   * - after repair, fast
     - setup +194.1 ps, hold -80.3 ps (TNS -3725.9)
     - setup +194.1 ps, hold -80.3 ps (TNS -3698.1)
   * - hold buffers
     - 1, stopped with RSZ-0064
     - 0, stopped with RSZ-0064
   * - clock pins over 55 ps at SS (estimate)
     - 355, worst 246.7 ps
     - 355, worst 246.7 ps
   * - stage time
     - 3,098 s
     - 4,806 s

The bank pins and the balance of the top against the banks are unchanged,
because the pass runs after them. The insertion delay is 1.0 ps lower
at the mean. After repair, setup is 1.0 ps and hold 4.8 ps worse at SS,
and neither run met hold. The worst hold path at FF is unchanged (``rpl_data[51]`` scan
input, -80.3 ps), and the hold repair stops with RSZ-0064 as in route-13.
The port-register figures come from the flow's log and were read again on
both databases with the same measurement.

Not run or not met
------------------

- The 40 ps target is not reached. The latest port registers after the
  pass are lane 0's entry registers under ``clkbuf_leaf_21``, 56.1 ps after
  the mean, 2.7 ps inside the specification's limit. Moving that leaf one
  delay buffer further put it, 85 um away, on the net that already fed
  ``clkbuf_leaf_20`` (lane 1's ``entry0`` and lane 2's entry gates), and that
  branch became later, so the move was undone.
- Clock slew is over its limit in both runs, unchanged by this pass.
  Read at SS on the placement estimates at every register and gate clock
  pin and every clock buffer input, 355 pins exceed 55 ps in route-13 and
  in cts-8, the worst at the input of ``clkbuf_leaf_11_clk`` (246.7 ps)
  and at the AXI read gate's clock pin (220.2 ps), which hangs on a long-wire
  buffer of the tree's repair. The specification allows 60 ps at TT. Slew
  at TT was not measured.
- No global route, detailed route or sign-off ran on this database. Port
  skew on the global route's wires is not known, and 2.7 ps of margin is
  small against the clock arrivals' changes that routes 11 and 12 saw
  between the tree's estimates and the global route.
- The bank's tree stage reads ``cts.tcl`` too, so its stage hash changed
  with this commit although the pass does nothing without ``PORT_LATE_PS``,
  which the bank does not set. The run used
  ``make -f flow/flow.mk LEVEL=bnc_top -o scan cts`` to keep route-13's lower
  stages. A plain ``make`` of the top will rebuild the bank's tree stage
  first.
- The pass took about 15 minutes of the stage (14 trials, each with a full
  estimate and timing update). The rest of the difference in stage time
  was not traced. The machine was shared with a detailed route.
