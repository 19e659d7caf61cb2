Route-13: the top through detailed routing
==========================================

Route-13 is the top of commit a0a7491: the bank-pin trim in the tree stage
and the return pins 15 um from the notch's corner (``CORNER_PIN_GAP``). Its
floorplan, grid, placement, scan and tree stages ran in the previous record
(``runs/route_10.rst``, "Not run"), with the bank of route-4. This record
takes it from the global route through make to the end.

Global route
------------

The global route stage was run again from the tree stage's database, since
the previous run of it was ended with the session. The first global route
left one overflow marker at the notch's corner, and the repairs after it
took setup from -257.5 ps to -32.2 ps before the incremental route::

    before repair: slow setup WNS -257.5 ps TNS -51012.5 ps, hold WNS -139.0 ps; fast hold WNS -150.3 ps
    [INFO RSZ-0059] Removed 291 buffers.
    [INFO RSZ-0045] Inserted 153 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 924 instances: 274 up, 0 up match, 0 down, 650 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    slow: setup WNS -46.4 ps TNS -1504.4 ps, hold WNS -0.9 ps TNS -0.9 ps
    fast: setup WNS 171.0 ps TNS 0.0 ps, hold WNS -9.9 ps TNS -21.3 ps
    grt: exit 0 after 2338 s

The stage took 39 minutes. The incremental route after the repairs left four
markers, all in the four tiles around (285.5, 264.2) at the notch's corner
(``runs/pictures/bnc_top_route13_congestion.png``): two of them are a
single net (``net22204``) through tiles of zero capacity at the corner
itself, the other two one track over in tiles of 26 and 27 tracks, taken by
the return crossbar's selected buses and their buffers.

- **Setup.** The worst path is still review case L4's mechanism: from
  ``ret3_ready`` through a chain of buffers to the head registers of return
  port 3 (``ret3_data[385]``), 512 ps from the port to the register, whose
  clock arrives 187 ps ahead of the port's reference. 34 endpoints missed
  after the repair.
- **Hold.** The worst hold path at FF is a scan link between return ports
  (``ret2_data[119]`` into ``ret3_data[393]/SI``), with the capture clock
  235 ps after the launch clock. The repair put 15 buffers on it and then
  stopped (RSZ-0064).

Timing is within 4% of the period at SS with hold 9.9 ps short at FF, and
the four markers lie in a 4 um square, so the detailed route was started.

Clock arrivals on the global route's wires
------------------------------------------

The worst setup path's capture register (``ret3_data[385]``) is clocked
187 ps ahead of the port's reference register, although the tree stage had
put every port register within 20 ps ahead of the mean. Its clock path on
the two estimates, at SS::

    stage                              tree stage (placement estimate)   global route's wires
    clock pin to clkbuf_0_clk          539.6 ps                          449.3 ps
    clkbuf_leaf_37_clk                 114.5 ps                          67.7 ps
    capture clock at the register      981.3 ps                          827.8 ps

The placement estimate gives every clock wire the platform's correlated
resistance (51 ohm/um), while the global router puts the trunk on the upper
layers and the long leaf nets partly there, so branches with long wires read
early once routed. The port registers' spread on the global route's wires,
from a script that lists every port register's clock arrival at SS against
the registers' mean (961.97 ps)::

    offset from the mean (ps)   -100  -80  -60  -40  -20    0   20   40   60  80 to 140
    port registers                64  173  459  324  609  311  233  543  146   17

that is from 90.2 ps ahead (``ret3_data[241]``) to 154.9 ps after
(``ret3_data[393]``), against 20.0 ps ahead and 83.0 ps after on the tree
stage's estimate. The worst hold path (a scan link from return port 2 into
return port 3, 235 ps of skew at FF) and the worst setup path (L4's ready
into an early head register) both come from this spread, and so would
sign-off's port-skew item. The tree stage's balancing therefore has to read
routed wires. The change that follows from this (``CTS_GLOBAL_ROUTE``)
routes the design globally after the tree and again after each balancing
change, and is judged in the next run; route-13 goes on with the tree it has.

Detailed route
--------------

The detailed route ran through make on twelve threads from the repaired
global route (peak 31.7 GB). Markers after each pass, and the pass's time::

    pass        0      1      2     3     4     5     6     7    8    9   10   11
    markers 60274  22266  18110  3894  2057  1584  1313  1060  967  910  879  832
    minutes    21     23     13    11     6     5     5     4    5    7   10   17

Route-11's trial had 57,205, 20,462, 16,561, 4,372 and 1,032 after the
first, second, third, fourth and ninth passes (passes 0, 1, 2, 3 and 8).
The router's report after pass 10 (879 markers) places them so::

    4 um bins      x 272   276   280   284   288
    y 264             10     5     1   116     0
    y 260             27    18   103   386     6
    y 256              0    29    96    62     0

826 of them in the 16 um square at the notch's corner (286.848, 264.060),
316 shorts and 310 end-of-line keep-outs, on M2 and M3 (579) and M4 (142);
135 name the notch's routing obstruction and 89 the supply nets. Pin gap or
not, the strips' buses turn round the corner there. From pass 7
on, each pass took longer as the worker at the corner, on one thread, did
most of the work, and pass 11 took 17 minutes for 47 markers. The
trial on route-11 had gone on the same way to 397 markers after its
seventeenth pass and then rose to 1,784. The route was stopped after
pass 11, since it could not end within the session, and its memory
went to the bank's rebuild. Nothing was written; the ECO, finishing and
sign-off did not run on route-13.

The next run cuts the global router's capacity within 10 um of the corner
by half on every layer (``GRT_CORNER_SIZE``, ``GRT_CORNER_ADJUSTMENT``),
so that the buses turn further out, where the tiles have room.
