Integration notes
=================

The cache is delivered as one routed block, ``bnc_top``, an L around the
intersection unit. The top contains four placements of the hardened bank
``bnc_bank`` and the two waiting-store macros, so the chip sees one block
with one clock tree per clock, one power grid and one TAP. The bank's own
views are handed over as well, for flat timing and for checks that need the
bank's inside. Every figure below comes from run ``route-3``, the layout that
the hand-off views are taken from, unless another run is named.

``bnc_top`` is not signed off. The open items at the end must be read before
the block is placed.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/handoff/`` and
fails when any of them is missing. It runs no flow stage: the GDS, netlists
and SPEF are those of the final stage, the bank's abstract and Liberty those
of its block-views stage, and the SDC of each mode and the top's abstract are
written from the final databases by ``scripts/handoff_views.tcl``.

.. list-table::
   :header-rows: 1

   * - view
     - ``bnc_bank``
     - ``bnc_top``
   * - GDS
     - ``bnc_bank.gds``
     - ``bnc_top.gds``, with the bank's GDS merged in
   * - LEF abstract
     - ``bnc_bank.lef``, every layer up to M6 obstructed over the outline
     - ``bnc_top.lef``, every layer obstructed over the L only
   * - Liberty
     - ``bnc_bank_SS.lib``, ``_TT``, ``_FF``, each from a session with one corner
     - none; the top is timed from its netlist and SPEF, with the bank's
       Liberty or netlist in its four instances
   * - netlist
     - ``bnc_bank.v``
     - ``bnc_top.v``, ``bnc_bank`` instantiated four times
   * - SPEF
     - ``bnc_bank.spef``
     - ``bnc_top.spef``
   * - SDC
     - ``bnc_bank_func.sdc``, ``_shift``, ``_mbist``
     - ``bnc_top_func.sdc``, ``_shift``, ``_mbist``
   * - clock latency
     - ``bnc_bank_latency.txt``
     - ``bnc_top_latency.txt``

The kit has one set of extraction rules, so one SPEF per level serves the
SS, TT and FF corners. Each SDC is the project's constraint file read in its
mode and written back by OpenSTA, so it needs no project script. Its port
delays are tied to the register whose clock arrival is nearest the mean
(``-reference_pin``), which is how the budgets below are counted. The SRAM
views are the kit's typical-only ones, and the SDC derates them by 10% at
every corner.

Outline and notch
-----------------

The top's die is the bounding box of the L, 573.696 by 488.160 um. The notch
for the intersection unit is its upper right quarter, from (286.848,
244.080) um to the die's upper right corner. Inside the die the notch is
kept free by a placement blockage and routing blockages on M3 to M9. M1 and
M2 carry no blockage there, because the rails of the top's rows end on the
notch's edges.

The top's routing of run ``route-3`` does not keep exactly to the notch.
Wires on M2 and M3 reach up to 0.407 um into it along its lower edge, between
x = 286.848 and 455.609 um. The abstract therefore obstructs M2 and M3 up to
y = 244.488 um, and the other layers up to the notch's edge. The intersection
unit must keep its M2 and M3 shapes above that line until a later layout
clears the edge.

Pins
----

Every signal pin sits on the die's edge or on a notch edge, on two layers in
alternation.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - pins
   * - ``req0`` to ``req3``
     - top edge of the vertical arm, lane 0 on the left
     - M5, M7
     - 200
   * - ``ret0``, ``ret1``
     - left edge of the notch, port 0 above, from 15 um above the notch's
       corner
     - M4, M6
     - 900
   * - ``ret2``, ``ret3``
     - lower edge of the notch, port 2 on the left, from 15 um right of the
       notch's corner
     - M5, M7
     - 900
   * - ``m_axi_*``, ``ahb_*``
     - lower edge of the elbow
     - M5, M7
     - 410
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` (the chains of banks 0 and 1)
     - top edge of the vertical arm, over the band above bank 0, in the 24 um
       left of the request pins
     - M5, M7
     - 8
   * - clocks, resets, TAP, the other scan ports
     - left edge of the elbow
     - M4, M6
     - 24

The pin counts are those of the hand-off abstract. AXI outputs that the
block does not drive (ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION) do not exist
as pins and must be tied by the chip.

Port budgets and loads
----------------------

Each budget is the delay outside the block, from the launching register's
clock to the pin or from the pin to the capturing register, counted against
the mean clock arrival of the top's registers. Minimum delays are 0 ns, so
the block meets hold at its ports without help from outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay in ``func`` and ``mbist``
     - in ``shift``
   * - ``reqN_*``, ``retN_*``
     - ``clk``
     - 470 ps
     - 3 ns
   * - ``m_axi_*``
     - ``clk``
     - 640 ps
     - 3 ns
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 3 ns
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 471 ps
     - 3 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1 ns
     - 3 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8 ns
     - 8 ns

Inputs are budgeted as driven by a ``BUFx4_ASAP7_75t_R``. Outputs are
budgeted for 5 fF of load, and the AXI and AHB outputs for 10 fF. Every port
is registered next to its pin, so the outside delay covers the neighbouring
block's register and the wire between the two. ``tdo`` changes on the falling edge of ``tck``
and is sampled outside on the next rising edge.

``scan_in[7:0]`` are the exception to the port registers: they run to the banks' chains, hundreds of
um from their pins. Outside ``shift`` the top's SDC cuts them at the bank pins, because with
``scan_en`` low they reach only scan inputs that no flop selects (scan notes, "Chain inputs of the
banks in func and mbist"). The chip's constraints can cut them the same way, and must keep their
3 ns budget in ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean register arrival from the pin, SS
     - FF
   * - ``clk``
     - 1.176 ns (850 MHz); 10 ns in ``shift``
     - 892.7 ps
     - 559.2 ps
   * - ``hclk``
     - 2.5 ns (400 MHz); 10 ns in ``shift``
     - 284.5 ps
     - 178.8 ps
   * - ``tck``
     - 20 ns (50 MHz)
     - 307.3 ps
     - 209.4 ps

The arrivals are the mean clock latency of the top's registers with the
clock port driven as in the SDC, on the extracted wires (``bnc_top_latency.txt``).
The chip's clock tree balances against these figures. The three clocks are
asynchronous to one another and the block needs no phase relation between
them. ``clk`` reaches the four banks on a trunk of its own, balanced against
the banks' internal latency. A bank's registers see ``clk`` 499.5 ps after
the bank's pin at SS and 286.8 ps at FF (``bnc_bank_latency.txt``), and its
timing views count 459.6 ps, 339.8 ps and 272.1 ps at SS, TT and FF from an
undriven pin.

The top's port registers are not yet within the skew limit (see the open
items), so the arrival of a given port register can differ from the mean by
up to 131.3 ps at SS.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - assertion and release
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - asynchronous assertion, release through two stages on ``clk``
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles
     - asynchronous assertion, release through two stages on ``hclk``
   * - ``trst_n``
     - ``tck``
     - 20 ns
     - clears the TAP asynchronously

``rst_n`` is also the reset of the AXI link. The chip must drive the L2 end
of the link from the same signal, because a core reset abandons every read in
flight and the IDs are reused after it. ``tck`` is normally stopped in
functional use, and ``trst_n`` must be released while ``tck`` is stopped or
``tms`` is high, so that the TAP stays in Test-Logic-Reset. What each reset
does alone is given in the interface specification ("Interface of the BVH
node cache"), section "Clocks and resets".

Power hookup
------------

The block is fed from the chip's bumps through its own M8 and M9 straps. The
bumps sit on a 50 um grid over the L, VDD and VSS in a checkerboard that
starts with VDD at the lower left corner of the die. Under every column of
bumps runs a pair of M9 straps and under every row a pair of M8 straps, one
of each supply, so each bump lands on its own supply's strap. M8 carries a
second pair halfway between the rows. The M9 straps
are the supply pins of the abstract (1.6 um wide in run ``route-3``, 1.92 um
from run ``route-4`` on). The top's grid model has 46 VDD and 45 VSS bumps
(run ``ir-grid-1``), and 43 VDD and 42 VSS on the taller die of route-13
(run ``ir-grid-3``), each taken as a 16 um pad. The top has no M8 or M9 over
the notch, where its straps stop at the notch's edges.

M7 straps (0.544 um at a 10.8 um pitch) join the bump straps to the top's
own rows and to the banks' M6 straps, which are the banks' supply pins. The
banks have no M7 or above of their own.

The specification allows 3% static drop at 1.25 times full load, that is
2.4% at full load, shared between the levels because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share at full load
     - measured (run ``route-3``)
     - check
   * - bank grid, from its M6 pins
     - 0.4%
     - 0.225%
     - ``signoff run`` (ir)
   * - top grid, from the bumps to the banks' pins and the top's cells
     - 2.0%
     - 2.025% VDD, 1.984% VSS
     - ``make check-ir``
   * - both, at 1.25 times full load
     - 3%
     - at most 2.755% (VSS at bank 2's pins)
     - ``make check-ir``

All of these rest on the specification's SRAM power figures and are
estimates. The analysis takes every bump as an ideal source at the TT supply
of 0.7 V, so the drop in the chip's bumps and package is not included.

The supply current follows from the block's power at TT. The power check
(``make check-power``) gives, on the final databases of run ``route-3`` with
the bench's activity, mode ``func``:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells, clock tree included
     - SRAM (estimate)
     - total
   * - full (every bank accessing its macros every cycle)
     - 81.4 mW
     - 36.7 mW
     - 118.2 mW
   * - quarter
     - 33.0 mW
     - 14.0 mW
     - 47.0 mW
   * - idle (clocks running, no requests)
     - 5.7 mW
     - 2.4 mW
     - 8.2 mW

At full load each bank takes 12.7 to 13.4 mW in its cells and about 9.0 mW in
its macros, and the top 29.4 mW and 0.5 mW. The activity comes from the RTL,
mapped onto the netlists by register name, so every figure is an estimate.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register, since the block's ports are not chip pins. ``tdo`` is low when the
TAP is not shifting.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
   * - IDCODE (after reset)
     - 0001
     - 0x0B4C0001
     - 32
   * - SCAN_CFG
     - 0010
     - bit 0 TEST_MODE, bit 1 CG_OVERRIDE
     - 2
   * - MBIST_CTRL
     - 0011
     - bit 0 RUN
     - 1
   * - MBIST_STATUS
     - 0100
     - BIST result, read only
     - 45
   * - BYPASS
     - 1111 and every other code
     - bypass bit
     - 1

Scan uses eleven mux-scan chains, shifted at 100 MHz with ``scan_en`` high.
``scan_en`` is also the test enable of every clock gate, and ``scan_out`` is
held low while ``scan_en`` is low. The TAP's own flops and the first stage of
each synchronizer are on no chain. Every stage of a chain inverts, so a chain
of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (run ``route-3``)
   * - 0 to 7 (two in each bank, bank ``b`` on ``2b`` and ``2b+1``)
     - ``clk``
     - 3,828 each
   * - 8, 9
     - ``clk``
     - 4,896 each
   * - 10
     - ``hclk``
     - 1,199

Memory BIST is started by writing RUN over the TAP. One March C- pass covers
all 30 macros at speed on ``clk`` within 2,573 cycles of the Update-DR that sets RUN (cache idle), and the result is read
from MBIST_STATUS (done, fail, one fail bit per macro, the first failing
macro and address). Clearing RUN after the pass has begun ends or aborts it
and invalidates every line. Clearing it before then leaves the lines as they
are. The request ports refuse traffic from the moment RUN is seen until it
is cleared. The registers and macro numbers are given in the interface
specification, section "TAP", and the chains in the scan notes ("Scan"). The
TAP and BIST simulation passes 29 of 29 checks on the final netlists of run
``route-3``.

Open items
----------

``bnc_bank`` is signed off (run ``bank-18``, with the SRAM checks
derated). ``bnc_top`` is not. The items below are open, each with its
figure in ``signoff/pending``. The figures are from run ``route-19a``, the
newest routed top, whose hand-off views have not been written; it predates
the top's three RTL mends of the request crossbar, the AHB slave's reset
wait state and counter 4, and the SRAM check derate. The sections above
still give route-3's figures where they name no other run.

.. list-table::
   :header-rows: 1

   * - item
     - figure (run ``route-19a`` unless named)
     - effect on integration
   * - top routing, LVS and DRC
     - 4 router markers, all spacing between a wire and the notch's
       obstruction at its left edge (one on M2, three on M4), no short;
       sign-off's LVS and DRC last ran on route-3
     - the wires stand closer to the notch than its obstruction allows by
       up to 13 nm on M2; the intersection unit's own shapes must keep the
       spacing from the notch's edge
   * - top setup and hold
     - on extracted wires, setup -103.2 ps at SS (bank 0's ``miss_ack``
       into the miss table), hold -28.7 ps at SS and -29.2 ps at FF (the
       top's registers into the banks' input pins)
     - the ports' own budgets are not at issue; the misses are inside the
       block
   * - port skew and clock slew
     - 26 clock nets with a clock pin over 55 ps at SS; sign-off's last
       clocks verdict is route-3's (port skew 131.3 ps against 58.8 ps)
     - port timing at the chip level must use each port register's own
       arrival, not the mean
   * - slew and capacitance
     - 161 pins over the 320 ps slew limit at SS, led by two tie cells'
       nets (2,751 ps at request data registers' D pins, which are
       constant); no capacitance violation
     - none at the ports: the constant pins carry no timing
   * - flat timing
     - setup -132.6 ps at SS in ``func`` and ``mbist``, hold -64.1 ps at SS
       and -43.4 ps at FF; ``shift`` hold -57.1 ps at FF
     - timing across the banks' pins is not closed in any mode
   * - top IR share
     - 1.262% on VDD against 2.0% (route-16a, combined check)
     - the combined 3% holds (1.860%)
   * - quarter-load power
     - standard cells at 41.2% of full load against 40% (route-16a; idle
       8.2%)
     - the supply figures above hold; the target is missed by the clock
       trees below the banks' root gates
   * - AXI read enables (review case L8)
     - the beat-slice clock gates' enables from ``m_axi_rvalid`` miss by
       about 50 ps at SS
     - an RTL change is needed; until then the AXI read data input budget
       of 640 ps is not met inside the block for ``m_axi_rvalid``
