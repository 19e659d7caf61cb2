Top grid: M8 between the bump rows, and the rails beside the banks
==================================================================

Runs ``ir-grid-3`` to ``ir-grid-6`` test changes of the top's power grid on
copies of route-13's tree-stage database (commit a0a7491, 50 um horizontal
strip) with route-4's final bank. The bump grid is the specification's and
stays as it was: 50 um pitch, checkerboard, VDD at the lower left. No stage
of the flow was run. Each copy had its grid ripped up (``pdngen -ripup``) and
built again with the candidate script and settings, then went through the
combined IR check's top session with the full-load activity and bank loads
of ``ir-grid-3``. The banks' own sessions do not depend on the top's grid.
They were run with the first and the last check and read 0.219% to 0.227%
of the supply both times, as on route-11. Every
figure rests on the specification's SRAM power and is an estimate.

Rebuilding route-13's own grid this way gave the same 1,033,808 supply
shapes as its power-grid stage, so the copies differ from the flow's
database only by the change under test.

Cause
-----

On route-13's tree the check read::

    VDD   top         19.27 mV  2.753%   2.00%  ir_pin_sink_u_bank0_VDD_43 (195.5, 470.3)  FAIL
    VSS   top         16.65 mV  2.379%   2.00%  ir_pin_sink_u_bank0_VSS_439 (195.5, 431.0)  FAIL
    VDD   u_bank0        3.441%    0.282%    3.722%   3.00%  FAIL

Reading the drop along bank 0's pins, which lie under the M7 straps, splits
the worst VDD node by layer:

.. list-table:: VDD drop on the way to bank 0's upper right pin (195.5, 470.3) um
   :header-rows: 1

   * - stretch
     - route-13 grid
     - with M8 between the rows
   * - bump (125.1, 425.1) to the pins beside its M8 row (126.4, 427.1)
     - 1.45 mV
     - 1.01 mV
   * - along the M8 row at y = 427 um to x = 195.5 um
     - 5.91 mV
     - 4.34 mV
   * - up the bank's M7 straps to the top pin
     - 11.91 mV
     - 3.34 mV
   * - total
     - 19.27 mV
     - 8.69 mV

M6 and the V6 stacks add little: along a pin the drop changes by less than
0.4 mV between straps. The loss is in M7. Bank 0's M7 straps run from 375.1
to 470.4 um and meet VDD's M8 at y = 377 and 427 um only. The next VDD row
(476.1 to 478.0 um) lies 3.4 um above the bank's top edge, beyond the ends
of its straps, so the upper 43 um of every strap is fed from one end. Bank 0
is the worst because the 50 um strip moved it up by 46 um. Its top edge was
at 426.7 um, just under a VDD row, and is now 4.4 um short of the next one.
Bank 1's upper pins are 37 um (VDD) and 40 um (VSS) from their last row,
banks 2 and 3 at most 33 um.

On VSS the drop along the upper half of bank 0's right end falls from
16.65 mV at y = 431.0 um to 6.75 mV at 469.9 um, toward the VSS row at
473 um, while the pin 4.3 um lower, at 426.7 um, reads 3.0 mV. We have not
explained this step. Both pins have their V6 stacks on the same M7 strap, so
the step may come from the check's model of the bank pin, which ties the
middles of the pin shapes together, rather than from the grid.

Two more faults came out of the same runs:

- The row above bank 2 (``ROW_773``, y = 209.79 um) has its VDD rail on the
  edge of the grid's keep-out around the bank, 1.08 um like the rows'. The
  M5 straps stop at that edge, so over the bank's width the rail has no via
  to M5 and is fed from its two ends, 200 um apart. Its clock buffers
  (``clkbuf_2_1_2_clk`` at (329.5, 209.8) um) dropped 17.89 mV, the second
  worst node, hidden behind bank 0. Above banks 0 and 1 pdngen removed the
  M2 to M5 vias of the same rails (y = 473.85 and 367.48 um, 184 warnings
  PDN-0195), though the cells there stayed under 5 mV.
- The check took its rows of bumps from every pair of M8 straps. pdngen
  adds thin pairs in the channel between two banks, and these gave rows at
  y = 104.96 and 369.04 um: 102 bumps in all, 17 of which do not exist. The
  top row of bumps (y = 525.1 um) has no VDD strap on M8, which would leave
  the core, so the model omits that row, which errs on the safe side. The
  false bumps lay away from the worst nodes: without them the worst figures
  stay as they were (``ir-grid-3b``), and bank 3's pins read 1.779% instead
  of 1.725% on VDD at 1.25 times full load.

Change
------

- M8 carries a second pair of straps halfway between the rows of bumps
  (``M8_STRAP_PITCH`` 25 um, the bump straps unchanged). No point of an M7
  strap over a bank then lies more than 25 um from an M8 strap of its rail.
- Above and below each bank the core grid keeps out of 1.0 um
  (``BANK_GRID_HALO``) instead of 1.08 um, so the M5 straps reach over the
  first rail beyond the rows' keep-out. The sides, where the banks' pins
  are, keep 1.08 um. At 1.0 um no M6 strap enters the channels.
- The check takes the bump grid's pitch and origin from the M9 pairs and
  puts a row of bumps only on a line of that grid with an M8 strap of each
  rail within a quarter pitch. On a grid whose M8 pairs all lie half a pitch
  off the bumps it stops with "fewer than two rows of bumps with M8 straps of
  both rails" (run ``ir-grid-bad``).

Results
-------

The drops are the top's own share at full load (limit 2.0%). The combined
figure adds the bank's own drop, both at 1.25 times full load (limit 3%).
For ``ir-grid-3b`` to ``ir-grid-5`` it is added up from the top session and
the banks' drops of ``ir-grid-3``, rounded to 0.001%.

.. list-table:: Top share and combined figure on route-13's tree-stage database
   :header-rows: 1

   * - run
     - grid
     - bumps VDD / VSS
     - top VDD
     - top VSS
     - combined, worst
   * - ``ir-grid-3``
     - route-13's, bumps from every M8 pair
     - 52 / 50
     - 2.753% (bank 0)
     - 2.379% (bank 0)
     - 3.722% (bank 0, VDD)
   * - ``ir-grid-3b``
     - route-13's
     - 43 / 42
     - 2.753% (bank 0)
     - 2.379% (bank 0)
     - 3.723% (bank 0, VDD)
   * - ``ir-grid-4``
     - M8 pairs every 25 um
     - 43 / 42
     - 2.544% (row above bank 2)
     - 1.261% (bank 3)
     - 1.860% (bank 0, VDD)
   * - ``ir-grid-5``
     - as ``ir-grid-4``, keep-out 0.54 um on every side of the banks
     - 43 / 42
     - 1.262% (bank 0)
     - 1.260% (bank 3)
     - 1.860% (bank 0, VDD)
   * - ``ir-grid-6``
     - as ``ir-grid-4``, keep-out 1.0 um above and below the banks
     - 43 / 42
     - 1.262% (bank 0)
     - 1.261% (bank 3)
     - 1.859% (bank 0, VDD)

``ir-grid-6`` is the change. The whole check on its database
(``make check-ir`` with ``TOP_IR_DB`` at the copy, banks and activity run
afresh) passes::

    VDD   top          8.83 mV  1.262%   2.00%  ir_pin_sink_u_bank0_VDD_36 (165.3, 470.3)
    VSS   top          8.82 mV  1.261%   2.00%  ir_pin_sink_u_bank3_VSS_974 (322.5, 4.3)
    VDD   u_bank0        1.578%    0.282%    1.859%   3.00%
    VSS   u_bank3        1.576%    0.274%    1.850%   3.00%

The row above bank 2 reads 1.91 mV, and the top's own cells at most 6.40 mV
on VDD and 8.49 mV on VSS (the strip's top row under the notch). pdngen no
longer removes any via (none of the 184 warnings PDN-0195).

Track cost
----------

The top routes on M2 to M7, so the M8 straps take no signal track. They
double the M8 metal over the L (17,363 to 33,373 um2). The rest, counted
shape by shape against route-13's grid:

- M7: bank 3's 18 VDD straps end at 103.0 um instead of 99.9 um, on the new
  M8 row in the channel between banks 2 and 3, the short straps in that
  channel move by up to 1.5 um, and 18 VSS straps of the band above bank 0
  start 0.08 um lower (13.8 um2 in all). No M7 track in a strip or across a
  bank is newly blocked.
- M6: none.
- M5: 276 straps reach 0.08 um further at each end that meets a bank's top
  or bottom, inside the rows' keep-out where no cell stands (6.0 um2).

Run ``ir-grid-5`` also fed the row above bank 2, but its keep-out of 0.54 um
let 48 VSS straps on M6 in the elbow run 2.16 um further, to 0.67 um from
the pin edge of banks 2 and 3, and added a VDD strap on M6 along the 200 um channel above bank 2, at the
neck of the horizontal strip. We kept the 1.0 um keep-out above and below
the banks instead.

Not run
-------

- Sign-off's ir check. It needs a final-stage layout with its netlist,
  parasitics and gate-level workload. Route-13 has none, and route-3's final
  layout has the older floorplan and grid. A grid rebuilt inside a routed
  database would not be a layout that the flow made, so we did not run it.
- No flow stage ran with the new grid. The DRC of the new M8 straps and their
  V7 and V8 arrays is unchecked. The arrays use the cut pitches already in
  the script (V6 0.34 by 0.08 um, V8 0.114 um).
- The step on VSS at bank 0's right end is not explained.
