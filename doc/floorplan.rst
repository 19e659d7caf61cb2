Floorplan
=========

The cache is built as one hardened bank partition (``bnc_bank``), placed four
times, and an L-shaped top (``bnc_top``) that wraps the intersection unit.
This note gives the outlines, macro and pin placement, keep-outs, power grid
and port budgets of both levels, and how each size follows from the design.
The scripts that build it are ``flow/scripts/floorplan_bnc_bank.tcl`` and
``flow/scripts/floorplan_bnc_top.tcl``; every figure named here is a setting
in ``flow/config/bnc_bank.mk`` or ``flow/config/bnc_top.mk``.

Bank partition
--------------

Data flows from left to right and back: requests enter on the left edge,
read the tags, then the line macros at the far right, and the decoded node
returns to the left edge. The plan therefore puts the logic on the left, the
tag column in the middle and the three line macros against the right edge,
every macro with its pins (all on its left edge, on M4) toward the logic.

Outline
~~~~~~~

The core is sized for 54% utilization, counting standard cells, tap cells
and macros over the core area, at an aspect of 2:1:

.. math::

   A_{core} = (A_{cells} + A_{taps} + A_{macros}) / 0.54, \qquad
   H = \sqrt{A_{core} / 2}, \qquad W = A_{core} / H

The tap area is estimated from one tap every 25 um of row plus two end caps.
The height may not fall below the line macro (84 um), its keep-out and four
rows, and is rounded to an even number of rows; the width is then rounded to
the site. The first synthesis of the bank gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (synthesis, 36,559 cells with macros)
     - 5,058 um2
   * - macros (3 x ``fakeram_256x128``, 4 x ``fakeram7_64x28``)
     - 4,565 um2
   * - tap cells
     - 88 um2
   * - core
     - 189.43 x 95.04 um (18,004 um2)
   * - die (2.16 um margin)
     - 193.75 x 99.36 um
   * - utilization at the floorplan
     - 53.9%

The outline follows the netlist: the same script gave 196.9 x 101.0 um and
204.8 x 104.8 um for earlier versions of the bank RTL.

Placement buffers and repair add to the cell area after this point; the
floorplan check allows the placed utilization to rise by
``PLACE_UTILIZATION_GROWTH`` points over the plan before it fails.

Macros
~~~~~~

- The three line macros (16.72 x 84 um) stand side by side on the bottom
  row, the rightmost against the core's right edge, in R0. Each channel
  between them is 6.48 um: a 1.08 um keep-out on each side and 4.32 um of
  rows for the hold buffers that the macro inputs need (about five per
  input, 267 inputs per macro). Wires to the middle and right macros leave
  their pins on M4, climb in the channel and cross the macro to their left
  on M5 and M6, which the macros leave free.
- The four tag macros (14.63 x 6 um) stand in a column, R0, 12.96 um left of
  the line macros and centred in height, at a pitch of 30 rows. The band
  between the tags and the lines holds the compare and the line-address
  registers, and the gaps above and below the column let the fill data and
  line addresses pass to the line macros.
- Every macro has a keep-out of 1.08 um (``MACRO_ROW_HALO``): rows are cut
  back by that much around it when the tap cells are inserted, so no cell
  can be placed there.
- The line macros stand on the bottom row, so the rows above them form one
  band (about 11 um at the current size) that holds the drivers of the macros'
  upper pins. Were it under eight rows, the script would cover it with a
  hard placement blockage, because such slivers only crowd the pin access.

Pins
~~~~

Every signal pin is on the left edge, alternately on M4 and M6, each on its
own tracks and spread evenly over the edge (1,071 pins; M4 every third
track, M6 every second). From the top of the edge: configuration, events,
scan and BIST; then request, replay, ack and miss ports; the clock and reset
in the middle; then the fill port and the return word at the bottom. Banks 0
and 1 are mirrored about the vertical axis in the top, which keeps this
order and puts the return word nearest the elbow.

Top
---

The top is an L around the intersection unit, which takes the top-right
quadrant (the notch). The left, vertical arm holds banks 0 and 1, the
bottom, horizontal arm banks 2 and 3, and the bottom-left quadrant (the
elbow) holds the crossbars, the miss path with the two waiting-store macros,
the AXI read master, the AHB registers, the TAP and the BIST engine.

Outline
~~~~~~~

Let the bank be ``w`` by ``h``, the channel beside each bank ``c``, the
vertical strip ``s_v`` wide and the horizontal strip ``s_h`` tall. Each arm
is lengthened by the other arm's strip, so that both halves are equal:

.. math::

   W/2 = 2c + w + s_v, \qquad H/2 = s_h + 2c + 2h + m

where ``m`` is the core margin (1.08 um, four rows), which keeps the outer
rails and their vias inside the die. The notch is then exactly the quadrant
from (W/2, H/2) to (W, H), a quarter of the bounding box. In the vertical arm, from the top: the band of height
``s_h`` with the request pins and port registers, bank 0, a channel, bank 1,
which ends one margin above the elbow. Bank 0 and 1 are in MY and start one channel from the
left edge; the rest of the arm's width, ``c + s_v``, is the vertical strip
on the notch side. In the horizontal arm, from the top: the horizontal strip
``s_h`` under the notch, a channel, bank 2, a channel, bank 3 one margin above
the bottom edge, both in R0 one channel right of the elbow; the band of width ``s_v`` at
the far right end holds decap and spare cells.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - channel ``c`` (at most 12 um)
     - 5.4 um
   * - vertical strip ``s_v``
     - 80 um
   * - horizontal strip ``s_h``
     - 50 um (30 um up to route-9; see "Strips")
   * - core margin ``m``
     - 1.08 um
   * - bounding box
     - 2 (2c + w + s_v) by 2 (s_h + 2c + 2h + m), rounded to the site and row
   * - bounding box with the bank above
     - 569.16 x 481.68 um, notch from (284.58, 240.84)

Strips
~~~~~~

The strips are sized from the wires that run along them.

- Where the vertical strip meets the elbow it carries the ports of banks 0
  and 1 (about 1,070 each) and the crossbar's outputs for return ports 0 and
  1 (2 x 449), about 3,040 wires. Its vertical layers give 28 (M3), 21 (M5)
  and 16 (M7) tracks per um, 65 in all; at half of them for signals, after
  the grid and the detours at the pins, that is 32 wires per um, or 95 um.
  The channel beside the banks adds 5.4 um, and bank 1's own wires leave
  the strip below bank 0, so 80 um is the first sizing.
- The horizontal strip carries the crossbar's outputs for return ports 2
  and 3 (898 wires) on M2, M4 and M6, about 62 tracks per um; at half of them
  that is 29 um, so 30 um.
- The top band has the same height as the horizontal strip. It holds the
  200 request pins and the four two-entry port registers (about 400 flops).

Route-8's global route measured the demand. Each count below is the number
of global-route guides that cross a cut line, against the routing tracks
that cross it (pitch only; rails and straps not deducted):

.. list-table:: Guides against tracks across cut lines (run route-8, global route)
   :header-rows: 1

   * - cut
     - M2
     - M4
     - M6
     - M3
     - M5
     - M7
   * - neck: x = 290 um, y 208.7 to 244.1 um
     - 968 / 982
     - 671 / 737
     - 427 / 552
     -
     -
     -
   * - horizontal strip: x = 320 um
     - 524 / 982
     - 484 / 737
     - 275 / 552
     -
     -
     -
   * - horizontal strip: x = 400 um
     - 441 / 982
     - 401 / 737
     - 220 / 552
     -
     -
     -
   * - vertical strip: y = 250 um, x 201.4 to 286.8 um
     -
     -
     -
     - 1,702 / 2,373
     - 1,117 / 1,780
     - 469 / 1,335
   * - vertical strip: y = 300 um
     -
     -
     -
     - 1,365 / 2,373
     - 821 / 1,780
     - 290 / 1,335

The neck between the notch's corner and bank 2 carries 2,066 horizontal
guides on 2,271 tracks (91%), and M2 is full there (route-4, whose top
placement packed the corner, read 931, 546 and 353, or 81%), while 30 um further
along the strip the same layers are at 56%. The vertical strip is at 65% at
the corner's height and below half further up. The first detailed-route
pass of route-8 put its markers in the same places (``runs/route_5.rst``). At
the 60% of raw tracks that the strips reach elsewhere, the neck's 2,066 guides
need about 54 um of height on M2, M4 and M6 (64 tracks per um), against the
35.4 um of the strip and its channel. The horizontal strip is therefore to be
made taller at the corner, or part of its traffic moved to the vertical
strip, before the next detailed route.

A trial with a 50 um horizontal strip (run route-9, ``H_STRIP_HEIGHT=50`` on
the command line, die 573.7 x 528.1 um) took the neck to 2,107 guides on
3,555 tracks (59%: M2 944 of 1,537, M4 711 of 1,153, M6 452 of 865), with
885 overflow markers left elsewhere. After its tree it read setup -180.3 ps
at SS with 6,233 hold buffers, against route-8's -65.2 ps and 5,146. The
trial was not routed. From route-10 on the configuration has the 50 um
strip. Route-11's global route left one overflow marker at the neck
(capacity 26, usage 27) and none elsewhere in the strips; its other markers
were two scan links over bank 1 (runs/route_10.rst).

The strips carry their demand, but the corner itself does not. Route-13's
detailed route left 826 of its 879 markers after ten passes in a 16 um
square at the notch's corner (runs/route_13.rst), where the global route
turns the buses of both strips with tiles of 26 and 27 tracks full and
some of its guides pass through tiles that the notch's obstruction cuts to
no capacity. Halving the global router's capacity within 10 um of the
corner (route-14) only moved the overflow to the edges of that box, 23
markers against one, and a clock leaf net beside it came out with 527 ps
of slew (runs/route_14.rst), so it was dropped. Room at the corner has to come from the placement or
from fewer buses turning there.

Route-13's markers after pass 10 lay mostly within 6 um of the corner point
(170 of them in the 2 um square just below and left of it), and on its
global-route database the corner's 4 um bins held 30% to 70% cells with 150
to 200 signal pins each: the return
crossbar's AND-OR gates and registers of port 2, which global placement put
between the banks' pins and the port. From route-15 on, a soft placement
blockage covers 10.8 um round the corner on both sides of both edges
(``CORNER_KEEPOUT``), less than the return pins' 15 um gap, so that the
first pins' registers stay beside them. Global placement keeps out of it;
the rows' tap cells stay, and legalization and the repairs may still put a
cell there. Route-15's placed database has the 4 um bins wholly inside it
at 1% to 9% cells with at most 21 signal pins each.

Notch
~~~~~

Nothing of the top is placed or routed in the notch: the rows there are cut
back to the arm, a hard placement blockage covers it, and routing
obstructions on M1 to M9 keep the wiring and the grid out. The row whose top
edge meets the notch is cut back too, so no rail runs along the notch's edge.
Up to route-4 M1 and M2 were left open, and route-3's top wires reached
0.407 um into the notch on M2 and M3 along its lower edge (found by the
hand-off views' abstract); from route-5 on, M1 and M2 are obstructed as well.
The return pins sit on the notch's two edges, inside the top's die box.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``req0`` to ``req3``
     - top edge of the vertical arm, over the vertical strip only (x from
       206.8 um to the notch), lane 0 on the left
     - M5, M7
   * - ``ret0``, ``ret1``
     - left edge of the notch, port 0 above; each port's ``valid`` and
       ``ready`` in the middle of its data pins; the lowest pin 15 um above
       the notch's corner (``CORNER_PIN_GAP``, from route-13)
     - M4, M6
   * - ``ret2``, ``ret3``
     - bottom edge of the notch, port 2 on the left; ``valid`` and ``ready``
       as for ports 0 and 1; the first pin 15 um right of the corner
     - M5, M7
   * - ``m_axi_*``, ``ahb_*``
     - outer bottom edge of the elbow
     - M5, M7
   * - clocks, resets, TAP, ``scan_en``, chains 4 and up
     - left edge of the elbow
     - M4, M6
   * - ``scan_in[0:3]``, ``scan_out[0:3]`` (banks 0 and 1)
     - top edge, the 24 um left of the vertical strip, beside the request pins
     - M5, M7

The two ``fakeram7_128x64`` macros of the waiting store stand in the elbow
at (151.2, 64.8) um, between the AXI pins on its bottom edge and the banks'
miss and fill pins at the notch corner, mirrored (MY) so that their pins face
the notch corner, stacked with a 10.8 um gap. In run ``place-3`` they sat in
the elbow's far lower-left corner with their pins toward the die edge.

A return port's ``ready`` selects at every one of its 448 head registers,
which stand along the port's data pins. With the pin at the end of the port,
as up to route-4, its tree spanned the whole port (143 um on the notch's
bottom edge); in the middle it spans half of that each way.

Placement by data flow
~~~~~~~~~~~~~~~~~~~~~~

The top's own cells cover about 5% of the L's free area, but global
placement at a density of 0.62 packed them into the notch corner, where
every bank's return bus arrives and where route-3's detailed route left its
markers (around (283, 232) um). From route-5 on:

- Each port buffer is moved to its pin after global placement.
- Each return port's head register, the inverter between it and the port
  buffer, and the single-fanout gates in front of its D pin are moved beside
  the pin of their bit. Any other port's registers go beside their pin too,
  where the port buffer reaches them through at most two single-fanout gates
  or feeds at most four registers directly (a request port's two entries).
- Neighbouring bits are staggered over six depths, 3 um apart, so that the
  band along an edge keeps near the placement density. Without the stagger
  route-5's bands were 85% to 113% dense in the first 6 um; with it
  route-7's read 17% to 33%.
- Soft blockages keep global placement out of the channels in front of the
  banks' pins and between the two banks of an arm; repair buffers may still
  be legalized there. The crossbar registers stay
  where global placement puts them, beside the banks' pins, so that the way
  from the crossbar to the port is a whole cycle.
- The target density is 0.45, so that the corner's crossbar and miss-path
  logic takes about 40% more room than at 0.62, still inside the strips.

Detailed placement then legalizes the moved cells, and the repair builds
trees under wide nets (a fanout limit of 32) with the library's slew limit
applied at the banks' pins as well, which carry none in the bank's view.

Routing layers
--------------

The bank routes on M2 to M6 and the top on M2 to M7. Over a bank the top has
only M7, which is vertical, so no top-level bus crosses a bank sideways.

Power grid
----------

The bank has M1 and M2 rails under every row, M5 straps of 0.12 um at a
2.16 um pitch and M6 straps of 0.288 um at a 4.32 um pitch. The M6 straps are
its supply pins. The macros' M4 supply bars are taken up by the M5 straps
that run over them. This is the platform's grid for hardened blocks; its
rails are fed every 1.08 um, which keeps the rail segment short, and the
drop inside a bank is expected well under its 0.4% share. It is a first
sizing, to be checked by a grid-only IR run on the floorplan.

The top repeats the bank's grid in its own standard-cell area and adds M7
straps of 0.544 um at a 10.8 um pitch over the whole L, banks included,
where they land on the banks' M6 straps. M8 and M9 carry VDD and VSS from
bumps on a 50 um grid in a checkerboard: under each row and column of bumps
lies a pair of 1.92 um straps, one for each supply, so every bump lands on
its own supply's strap. M8 has a second pair halfway between the rows
(``M8_STRAP_PITCH``, 25 um), so that no point of an M7 strap over a bank
lies more than 25 um from an M8 strap of its rail. The top routes no signal above M7,
so these straps take no track. The deck allows at most 2.0 um on M8. The
vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between
M8 and M9 0.114 um, as the deck's via spacing requires.

Around each bank the core grid keeps out of the rows' keep-out (1.08 um) on
the sides, where the pins are, but only of 1.0 um above and below
(``BANK_GRID_HALO``). The first row beyond the keep-out has its rail on the
keep-out's edge, which the M5 straps must cross to feed it.

Grid-only IR run
~~~~~~~~~~~~~~~~

Run ``ir-grid-1`` sized the M8 and M9 straps on the top's power-grid
database, before any cell was placed::

    python3 scripts/ir_combined.py --top-db build/bnc_top/pdn/pdn.odb \
      --bank-lib build/bnc_bank/abstract/bnc_bank_SS.lib --uniform-mw 114.3 --out build/ir/ir-grid-1

The load is 1.25 times the full load of the placed databases (91.45 mW: the
top's own 17.20 mW and 17.96 to 18.95 mW for each bank, with SRAM power
from the specification's figures, so an estimate). It is drawn at one
density, 0.57 W/mm2, over the top's rows (123,462 um2) through sinks every
4.32 um, and over the banks and the two macros (77,727 um2), a bank through
sinks along its M6 pins. The sources are 46 VDD and 45 VSS bumps, each a
16 um pad on its rail's M9 strap, and the supply is the TT corner's 0.7 V.
The method is described with the combined IR check in the own-checks notes.

.. list-table::
   :header-rows: 1

   * - rail
     - place
     - drop
     - of 0.7 V
   * - VDD
     - bank 1's lowest pin, left end (22.7, 245.7)
     - 7.86 mV
     - 1.12%
   * - VDD
     - pins of banks 0, 2, 3
     - 5.01 to 6.44 mV
     - 0.72 to 0.92%
   * - VDD
     - top rows, far-end band (564.8, 87.2)
     - 6.11 mV
     - 0.87%
   * - VSS
     - row under the notch (564.9, 240.8)
     - 250.71 mV
     - 35.8%
   * - VSS
     - other top rows, channel between banks 2 and 3 (391.6, 103.7)
     - 12.89 mV
     - 1.84%
   * - VSS
     - bank pins
     - 4.89 to 7.40 mV
     - 0.70 to 1.06%

Against the top's share at this load (2.0% times 1.25, 2.5%), the M8 and M9
straps of 1.6 um at a 50 um pitch hold every bank pin and every row but one
at 1.84% or less, so we kept them.

The combined IR check on route-3's final databases, with the workload's
full-load activity, then read the top's own drop at 2.025% on VDD, just over
its 2.0% share, above bank0. M9 is thin, so the straps under the bumps
widen to 1.92 um from route-4 on. They carry no signals, so this costs no
tracks.

Two faults of the lower grid were found:

- The top row of the horizontal arm (``ROW_887``, MX) ran along the
  notch's bottom edge, so its VSS rail lay on the edge. Beyond the elbow no
  strap reached it, and the rail was fed from the elbow end only. Every
  cell of that row past the elbow dropped far beyond the limit (110% on
  VSS in the placed database). The floorplan now cuts that row back to the
  elbow like the notch rows, so the arm's top rail is the next row's, which
  the straps reach.
  Run ``ir-grid-2``, the same analysis on the corrected floorplan, reads
  7.87 mV (1.12%) on VDD at bank 1's lowest pin and 12.90 mV (1.84%) on
  VSS in the channel below.
- In the channel between banks 2 and 3 both M6 VSS straps lie in the
  banks' halos, where the core grid's M7 does not reach, so they have no
  via up to M7 (VDD has 18) and are fed from the channel's ends. The
  channel's rows are the worst on VSS (1.84%), within the top's share of
  2.5%, so we keep the grid as it is.

The uniform density understates the banks, which draw about 0.96 W/mm2,
twice the mean. With the power check's activity the placed top drops
12.34 mV (1.76%) on VDD at bank 1's lowest pin at full load, against the 2.0%
share.

The 50 um horizontal strip made the die taller and moved bank 0 up by 46 um
against the bump grid. On route-13's tree the upper 43 um of its M7 straps
met no VDD strap on M8, and the top dropped 19.27 mV (2.75%) on VDD at bank
0's upper pins, of which 11.9 mV was in M7. The row above bank 2 had its VDD
rail on the edge of the grid's keep-out, with no via to M5 over the bank,
and dropped 17.89 mV. With the M8 pairs between the bump rows and the
narrower keep-out above and below the banks, the same database reads 1.262%
on VDD and 1.261% on VSS, and the row above bank 2 1.91 mV (runs
``ir-grid-3`` to ``ir-grid-6``, in the record "Top grid: M8 between the bump
rows, and the rails beside the banks").

Bank port budgets
-----------------

The bank's ports have no budget of their own in the specification, so they
are derived from the top's plan. Every bank input comes from a register of
the top at the elbow, and every bank output goes to one. The longest way
runs from the elbow to the far end of bank 0, about 290 um up the vertical
strip. With about 60 ps of clock-to-output, about 175 ps of buffered wire at
the slow corner and the driving buffer, an input arrives within 250 ps; the
budget is 300 ps. An output needs the same wire and the setup of the top's
register, so it also gets 300 ps.

``miss_ready`` is formed combinationally in the top from ``miss_valid``:
the wire to the elbow, about eight gate levels of round-robin grant, and the
wire back. It arrives at about 570 ps and is budgeted at 650 ps, which
leaves the bank 490 ps from the pin to its registers. ``ret_take`` is two
gates after the top's return owner registers, so it needs only the wire on
top of a register input and is budgeted at 450 ps. The queue heads
(``ret_valid``, ``ret_lane``, ``ret_next_valid``, ``ret_next_lane``) and
``miss_valid`` feed the miss grant and the owner registers, so they must
leave the bank early: their output delay is 750 ps, which leaves the bank
390 ps from the clock to the pin, ample for a register and a buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - every input (except below)
     - 300 ps
     -
   * - ``miss_ready``
     - 650 ps
     -
   * - ``ret_take``
     - 450 ps
     -
   * - every output (except below)
     -
     - 300 ps
   * - ``ret_valid``, ``ret_lane``, ``ret_next_valid``, ``ret_next_lane``, ``miss_valid``
     -
     - 750 ps
   * - ``scan_in``, ``scan_out`` in shift
     - 3,000 ps
     - 3,000 ps

Minimum delays are 0 ps, inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF, as at the top's ports.

From placement to layout
------------------------

Both levels pass the same stages after placement, each from the checkpoint
of the one before and restarted only when its inputs change: ``scan``,
``cts``, ``grt``, ``route``, ``eco`` and ``final``, then ``block-views`` for the bank.
From the clock tree on, timing is repaired at the slow and fast corners in one
session, with a setup margin of 10 ps and a hold margin of 15 ps in the bank
(10 ps at the top), because hold inside a bank reads a few picoseconds worse
in flat timing at the top.

Scan
~~~~

The scan stage swaps the flops and stitches the chains by location (two
chains in the bank; chains 8 and 9 on ``clk`` and 10 on ``hclk`` at the top),
then buffers ``scan_en`` as a tree of clustered buffers, 16 loads each. The
generic repair would buffer its 7,000 loads as one serial chain of over 2 ns.
The flow leaves ``scan_en`` free of the SDC's case analysis, so that its
fan-out is buffered and the shift paths get hold repair.

At the top the chains are stitched again after the clock tree, leaf by leaf:
the leaves of a chain are walked by nearest neighbour from the chain's input,
and the flops of each leaf in turn, so that most neighbours on a chain share
a clock leaf and the SI pins see no skew. Membership, length and both ends
stay as scan insertion made them, and the tree's stage writes the new chain
file. On route-5's tree this cut the leaf changes along chain 8 from 3,130 to
633 (chain 9: 2,753 to 645; chain 10: 1,027 to 144).

A greedy walk ends wherever it ends, and route-8's chain 9 ended 435 um from
its ``scan_out`` pin, a link that the repair buffered straight across bank 1.
From route-10 on, the leaf order is shortened by 2-opt between the chain's
input and the load of its output, found past any buffers and inverters up to
the port (from route-12 on; route-11 stopped at the first buffer), and the
last leaf is walked backward from that load (route-10's tree: chain 8's leaf
path 4,354 um greedy, 3,673 um after 2-opt).

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - bank
     - top
   * - root gate
     - ``u_clock.u_root_gate`` moved to the ``clk`` pin
     - none
   * - buffers
     - BUFx4, BUFx8, BUFx12f (LVT)
     - the same
   * - clock wire estimate
     - M5
     - M5
   * - clock-pin slew limit in the session
     - 55 ps at the slow corner
     - 55 ps
   * - SRAM clock pins
     - on their own gated nets (driven only by their ICGs)
     - hung on the nearest register leaf after the tree
   * - bank clock pins
     -
     - own trunk from the ``clk`` pin

The tree builder puts SRAMs and hardened blocks on a tree of their own,
clocked well ahead of the registers. At the top the banks are therefore
taken off before the tree and hung on a trunk of their own from the clock
pin; delay buffers then go in front of the top's register tree until its
mean arrival at the slow corner equals the banks' pin arrival plus the
register latency that the bank's view reports (``views/latency_SS.txt``).

Port budgets count from the registers' mean clock arrival, and sign-off
holds each port register within 5% of the period of it. The tree builder
balances gated branches coarsely, so after the tree every port register of
``clk`` that arrives more than 20 ps ahead of the mean (``PORT_BALANCE_PS``)
is moved, with the others on its leaf, behind a delay buffer, one buffer a
round until none is early. On route-5's placement the earliest of 3,941 port
registers stood 106.8 ps ahead of the mean before and 20.5 ps after five
rounds.

Routing
~~~~~~~

Global routing keeps the platform's 25% reduction on every routing layer and
stops on any overflow. Timing is repaired again on the routed wires before
detailed routing. The technology LEF has no antenna rules, so
``check_antennas`` is run but has nothing to repair. An ECO stage reroutes
the nets at any marker that detailed routing leaves, from the kept guides.
It then extracts the routed wires in a session of its own and, where setup,
hold or slew misses its margins, repairs timing with at most 1% new buffers,
locks every unchanged cell while the new and resized ones are legalized,
destroys the wires of every net whose pins changed or moved, and routes
them again around the rest. Before each of its routes every net drops the
clock tree's non-default rule: the bank's clock wires keep it through the
detailed route, and with it the router, started again on the routed bank,
held 265 markers beside the rails for 60 passes; without it the same repair
(24 hold buffers, 7 cells resized) routed to zero markers in four passes
(``runs/eco_trial.rst``, third trial).
The final stage adds fillers (no decap after routing), writes the database,
DEF, netlist and GDS (KLayout, the platform's layer map) and extracts the
parasitics for the views.

Checks
------

``scripts/check_floorplan.py`` reads a level's placed DEF and its settings,
and fails when the floorplan leaves the plan: utilization (bank), cells in a
macro keep-out, macros that overlap or leave the core, pins off their edge or
layers, macro and bank orientations, channels over 12 um, routing and supply
layers above the level's, and at the top the notch's share of the bounding
box and any row, cell or macro inside it.
