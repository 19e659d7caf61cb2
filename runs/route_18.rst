Route-18: slew repair after global route, the routed bank's views, and an ECO by threshold-voltage swaps
=====================================================================================================

Route-18 starts from route-17's clock tree (the same synthesis, floorplan,
placement, scan and tree databases, whose stamps were unchanged) and changes
the global route's repairs and the ECO. The bank is bank-17, unchanged.

Starts
------

==========  =========  ====================================================
stage       commit     what ran
==========  =========  ====================================================
top grt     efa5fdc    global route and its repairs, by make, with the
                       upstream stages kept (``make grt -o bank-early -o
                       bank-views -o bank-abstract``)
top route   efa5fdc    detailed route, 24 passes on 12 threads
==========  =========  ====================================================

Why: what route-17's extracted wires showed
-------------------------------------------

The slew report of route-17's ECO stage (extracted wires, before repair)
lists 2,229 pins on 674 nets. An analysis session on that database read
each net's driver, loads and pin box:

=========================================  ===========================
drivers of the 674 nets                    count
=========================================  ===========================
SDFHx1 (the scan flop's QN)                521
buffers (BUFx2 to BUFx16f)                 91
other gates                                60
tie cells (``TIELOx1`` with 20 loads over  2
711 um, ``TIEHIx1`` with 36 over 389 um)
=========================================  ===========================

Most of them lie near the notch's inner corner (about x 287 um, y 265 um):
253 of the 674 drivers within 30 um of it, 497 within 50 um, 571 within
100 um. The
median net spans 100 um between its pins, with two or three loads. One such
net (``_09548_``, an SDFHx1 in port 2's crossbar slice) carries 44.9 fF and
6.3 kohm in the extraction, about 260 um of wire, 2.5 times its span, as it
goes round the notch's corner. Placement estimates of the same database
read only 55 pins over the limit, so the repairs of placement and the tree,
which read those estimates, left them; the global route's wires read 1,089
(route-17's global-route report), but the top's global-route stage repaired
only timing (``GRT_REPAIR_DESIGN`` was 0 since route-5, whose 1,905
overflow entries had made the incremental route slow). ``SDF*`` is kept
from every repair, so a weak scan flop could not be sized up.

The ECO also read hold -52.0 ps at SS into bank 3's ``scene_box`` pins. The
routed bank's view asks more hold there than the early view (from the
bank's global route), which the top's global route repaired against:

=====================================  ============  ============
``scene_box[93]`` hold requirement     early view    routed view
=====================================  ============  ============
SS (two table entries)                 304.3, 326.1  324.7, 344.7
FF                                     186.3, 194.1  202.9, 211.0
=====================================  ============  ============

Changes (commit efa5fdc)
------------------------

- The top's global route and detailed route read the routed bank's views
  (``GRT_FINAL_VIEWS``); ``make signoff`` now builds the bank's views beside
  the top's placement and tree, and the top's global route waits for them.
- repair_design runs after the global route again (``GRT_REPAIR_DESIGN`` =
  1, 25% slew margin), with SDFHx2, SDFHx3 and SDFHx4 free to that stage's
  repairs (``GRT_USE_CELLS``): one or two sites wider than SDFHx1, the same
  function.
- The ECO repairs setup by threshold-voltage swaps alone
  (``ECO_SETUP_SEQUENCE`` = ``vt_swap``), after the clock-slew step and
  repair_design, and hold with buffers, and routes the changes from the
  incremental route's end with the kept guides (``ECO_GLOBAL_ROUTE`` empty).

Two trials on route-17's routed database (a copy, with its extracted
wires, no detailed route) chose the ECO's moves:

=========================================  =============  ==============
trial                                      VT swaps only  full setup
                                                          repair
=========================================  =============  ==============
setup at SS before                         -115.1 ps      -115.1 ps
after repair_design (slew pins)            --             1,466 of 2,223
setup after the setup repair               -82.1 ps       -82.0 ps
hold after the hold repair                 +5.1 ps        +5.0 ps
hold buffers                               199            --
incremental route's end                    0 s            8 s
=========================================  =============  ==============

The full setup repair reached no more than the swaps: its buffer moves
failed (``RSZ-0075 makeBufferedNet failed``, more than 1,000 times) on the
extracted parasitics, so the ECO keeps the swaps, which leave every wire in
place.

Global route
------------

The stage ran 48 minutes (2,896 s) on 4 threads:

=========================================  ============  ============
figure                                      route-17      route-18
=========================================  ============  ============
overflow after the first route              0             0
setup SS before repair                      -106.9 ps     -106.9 ps
hold SS / FF before repair                  -58.1/-55.9   -58.1/-55.9
repair_design                               --            1,045 slew
                                                          violations:
                                                          681 resized,
                                                          1,140 buffers
                                                          on 679 nets
                                                          (30 minutes)
setup repair: removed / inserted buffers    441 / 61      442 / 50
setup on the repair's estimate              -51.0 ps      -51.0 ps
hold buffers                                3             32
overflow after the incremental route        0             1
setup SS after the stage                    -53.6 ps      -152.4 ps
hold SS / FF after the stage                +9.4/-18.3    +10.1/-6.6
setup FF after the stage                    +140.9 ps     +56.3 ps
pins over the slew limit                    1,089         76
=========================================  ============  ============

Slew and hold came out as intended. Setup did not: the setup repair ended
at -51.0 ps on its own estimate, as in route-17, but after the incremental
route's end the worst path reads -152.4 ps, ``ret3_ready`` into the port
registers ``ret3_data[*]``. The wire from ``place26333`` (BUFx12f, two
loads) to a new ``rebuffer39480`` takes 191.8 ps at SS and 177.8 ps at FF,
followed by four single-load BUFx6f rebuffers in series (about 70 ps);
route-17's same wire reached an OR2x6 in 111.8 ps. So the setup repair chose
its moves on estimates that the incremental route did not keep.

The global route's one overflow entry after the repairs lies at the notch's
corner (x 286.1 to 286.7 um, y 263.9 to 264.5 um, capacity 31, usage 32).

Detailed route (stopped)
------------------------

Through make on 12 threads from commit efa5fdc's global route. Its first
passes followed route-17's closely::

    passes   0      1      2      3     4    5    6    7    8    9   10  11
    markers  57880  19460  16812  2747  847  428  238  200  166  129  81  71
    passes   12  13  14  15  16  17
    markers  70  70  21  21  16  16

It was stopped after pass 17 (about 80 minutes), because a trial of the
global route with a second repair round (run route-19) had in the meantime
reached setup -51.0 ps at SS with hold met at both corners, so route-18's
routed database was no longer the one to finish.

Removing rebuffer chains
------------------------

The second repair round removes chains of single-load rebuffers first. On
route-18's global route that removal alone took setup from -152.4 to
-250.4 ps at SS: the chain's first buffer shields its driver
(``place26333``) from the long wire, and without it the driver carries the
wire's load and its other branch. The round's own setup repair then reached
-51.0 ps (route-19). The ECO keeps the chains
(``ECO_REMOVE_REBUFFER_CHAINS`` = 0 at the top, commit f720a2c).
