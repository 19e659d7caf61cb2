First clock tree and routing of the bank
========================================

Run ``route-1`` took the placed bank (``place-2``) through scan insertion,
clock tree, global route and a first detailed route, with both the SS and FF
corners loaded for repair.

Scan and clock tree
-------------------

Scan insertion swapped all 7,176 flops and stitched two chains of 3,588. The
stock repair then buffered the 7,176 scan-enable loads as one serial chain of
366 buffers, 2.1 ns long, because the SDC's case analysis on ``scan_en`` hid
the net's slew. The scan stage now builds its own three-level tree (about
250 ps), and the flow sessions lift the case analysis so that shift hold is
repaired too. The root gate sits at the ``clk`` pin; the 14 flops clocked
straight from ``clk`` (BIST input registers and the root enable) arrive about
160 ps after the gated registers, and their input hold is met with buffers.
Repair after the tree added 7,634 hold buffers, most of them on scan-shift
paths between gated branches and on inputs with a 0 ps minimum delay.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (WNS / TNS, ps)
     - setup FF
     - hold SS
     - hold FF
     - overflow or markers
   * - scan
     - +123.6 / 0
     - +268.6
     - +9.2 (ideal clocks)
     - +0.4 (ideal clocks)
     - 
   * - clock tree, after repair
     - -2.1 / -2.1
     - +233.1
     - +23.8
     - +13.9
     - 
   * - global route, 0.25 on every layer, after repair
     - +5.9 / 0
     - +230.0
     - +23.9
     - +15.0
     - overflow 0 (M2 46%, M3 32%, M4 40%)
   * - detailed route, same settings
     - 
     - 
     - 
     - 
     - 21,384 markers after iteration 0

Detailed route
--------------

The first detailed route ended its first iteration after 26 minutes (15 GB)
with 21,384 markers, mostly on M2 and M3::

    M2 eolKeepOut 5,433
    M2 shorts     1,681
    M3 spacing    2,048

A count like this after the first iteration does not converge in the time
left, so the run was stopped. Global route reported no overflow at a uniform
0.25 adjustment, which let it load M2 to 46% while the cells' pin access
needs M2 free. The next run raises the adjustments to 0.5 on M2, 0.4 on M3
and 0.3 on M4; it was still clearing overflow when this record was written.
No GDS, views from a routed database or sign-off run exist yet.
