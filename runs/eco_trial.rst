Timing ECO on the routed bank
=============================

The ECO stage reads the routed database, extracts it, and repairs what is
left below its margins with sizing and buffers. Cells that kept their master
and place are locked while the new and resized ones are legalized, every net
whose pins changed or whose cells changed loses its wires, and the detailed
router routes those nets around the rest. Timing repair has been off at both
levels since run route-2, where 135 hold buffers and 335 rerouted nets took
the router from 0 to 1,061,603 markers in its first pass. This record gives
the cause, the fix, and a trial on the bank's routed database of run route-4
with raised margins. The trial ran by hand on a copy of that database, on
six threads, and did not reach the end of detailed routing (see "Not done").

Cause
-----

The stage extracted the routed database in the same session in which it then
repaired and routed. ``extract_parasitics`` rewrites every net's wire as it
builds the resistance network, and drops the router's patches. On route-3's
routed bank, the DEF written before extraction holds 83,368 patch rectangles
in its ``NETS`` section, and the DEF written after it in the same session
holds none. The first sign-off run of route-2 saw the same damage in the GDS
(M2 minimum area and V1 enclosure). The timing ECO of route-2 handed this
layout to the detailed router. The broken order was not run again; with the
fix, the router's first pass on a change of the same size ends at 462
markers (below).

The other suspects were checked on a copy of route-3's routed bank, and are
not the cause:

- ``global_route -start_incremental`` and ``-end_incremental`` in a fresh
  session with no edit between them leave all 51,136 nets with their wires
  and their guides.
- With 540 hold buffers inserted (a probe margin) and the unchanged cells
  locked, the incremental global route removed the wires of 3,386 nets, all
  of them on new or moved cells. It wrote new guides for 6,711 nets, which
  the router does not follow while it keeps their wires.
- Every net keeps its guides from the global route stage, so the router
  assigns tracks to all 494,548 of them again (385,271 wires). Clearing the
  guides of the 51,043 nets that kept their wires cut this to 762 wires, but
  the first routing pass took as long (13.3 against 12.0 minutes) and as much
  memory (20.8 against 20.5 GB), and ended with 505 markers against 462. The
  router opens a worker on every part of the block that holds wires, so the
  pass costs about as much as in a full route whatever the size of the
  change. Guides are therefore left as they are.
- Detailed placement with the unchanged cells locked moved only the 31 new
  and resized cells.

Fix
---

- The checkpoint is written before any extraction, and each extraction runs
  in an OpenROAD session of its own on the written checkpoint
  (``flow/scripts/extract.tcl``). The ECO session reads the parasitics back
  by ``read_spef`` for each corner, so its wiring stays exactly as routed.
- Nets named like an instance (the scan-enable tree's) get the suffix that
  finishing gives them, so that their parasitics are read back. Without it
  ``read_spef`` dropped pins such as ``scan_en_tree_2_1:442`` (STA-1652).
- The stage repairs below its own margins, ``ECO_SETUP_MARGIN_PS`` and
  ``ECO_HOLD_MARGIN_PS``, and passes the database on unchanged when both are
  met and no pin is over its slew limit.
- The change is bounded by ``ECO_BUFFER_PERCENT`` (1%, about 540 cells on the
  bank). A repair that needs more stops the stage with an error before
  anything is routed.
- The stage counts new, resized, moved and removed cells and the nets that
  it routes again, and prints them.
- A detailed route that stops on a pin without access point (DRT-1231) loses
  that net's wires too and starts again, twice at most. The routing command
  is now passed to ``tee`` as a list, since ``tee`` runs its argument as one
  command in its own scope.
- After every detailed route in the stage, any marker or unrouted net stops
  the stage with an error and writes ``failed.odb`` beside it. The database
  for finishing is written only from a clean route.

Trial on route-4
----------------

The bank of route-4 meets timing on extracted wires::

    slow: setup WNS 1.6 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    fast: setup WNS 238.8 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

With the configured margins (setup 0 ps, hold 6 ps) the stage therefore
passes the database on. The trial raised them to 30 ps for setup and 13 ps
for hold, which 15 and 24 endpoints missed. A hold margin of 20 ps would
have needed more than the bound (3,705 endpoints on route-4, and on route-3
the repair stopped at 540 buffers with RSZ-0060, as it should). The repair
read::

    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: 24 cells new, 7 resized, 0 moved, 0 removed; 65 nets to route again

The resizer's own figures after the repair were +32.7 ps setup and +13.1 ps
hold. Extraction, repair, legalization and the incremental global route took
about two minutes, and the router's pin access 3.1 minutes. The router's first
pass ended with 462 markers::

    [INFO DRT-0199]   Number of violations = 462.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       33    234      0     10      0      0      0      0
    Short                0     45      5     30      1     16      0      1
    eolKeepOut           0     39      0     12      0      6      0      0

The second trial, the one with cleared guides, went on. Its second pass took
12.6 minutes and left 272 markers (227 of them M2 spacing, 33 M1 spacing),
and its third pass stopped at once on a scan flop's enable pin::

    [ERROR DRT-1231] Pin u_pbox_table.g_entry\[1\].box\[69\]$_DFF_P_/SE does not have access point
    eco: scan_en_tree_0_237_net routed again for want of an access point at u_pbox_table.g_entry\[1\].box\[69\]$_DFF_P_/SE

The restart worked (that trial's copy of the script also put the net's
guides back), but it begins the route again from its first pass. Route-2's probe on the unchanged routed bank stopped on the same kind
of pin, an ``SE`` pin on the scan-enable tree. The trial was
stopped in the restarted route's first pass, 38 minutes after it began.

=============================  ==========  =========  ===============  ============  =========  =======
state                          setup (ps)  hold (ps)  cells changed    nets routed   markers    minutes
=============================  ==========  =========  ===============  ============  =========  =======
route-2, first ECO             n/a         -9.9       135 new          335           1,061,603  n/a
route-4, before (extracted)    +1.6        +10.1      none             none          0          1.3 (4)
route-4 trial, after repair    +32.7 (1)   +13.1 (1)  24 new, 7 sized  65            462 (2)    17 (3)
trial, guides cleared          +32.7 (1)   +13.1 (1)  24 new, 7 sized  65            505 (2)    19 (3)
=============================  ==========  =========  ===============  ============  =========  =======

(1) The resizer's estimate, not extracted. (2) After the router's first
pass. (3) To the end of the first pass. (4) The stage with the configured
margins, which passed the database on (1.8 GB). The peak memory was 20.5 and
21.1 GB, reached in the router's passes; the session before routing stayed
under 3 GB. The pass-through renames 519 scan-enable nets, as finishing did
before, and its timing is that of the routed database.

Not done
--------

- Neither trial finished detailed routing, so the stage's end (zero
  markers, the written database, and the slack on re-extracted wires) is
  not shown. Each pass of the router over the block took 12 to 13 minutes
  and about 20 GB. The first three passes of a route on a routed database
  leave the old nets in place, and the trials had to stop before a larger
  route needed the machine's memory.
- A restart after DRT-1231 costs a whole route. Destroying the wires of the
  scan-enable nets before the route might avoid it, but was not tried.
- ``ECO_TIMING_REPAIR`` stays 0 at both levels until one trial routes to
  zero markers. At the top, the detailed route stops after two iterations
  with its markers left for sign-off, so a timing ECO there would first
  have to route those.

Second trial
------------

The trial was run again on the same copy of route-4's routed bank through
make (``make -f flow/flow.mk LEVEL=bnc_bank eco ECO_TIMING_REPAIR=1
ECO_SETUP_MARGIN_PS=30 ECO_HOLD_MARGIN_PS=13``), now on eight threads. The
first trial, and a first start of this one that was stopped to free memory
for route-13, had routed on one thread: the flow's clearing of every level's
settings had left ``ROUTE_THREADS`` empty for the bank, so OpenROAD was
started with ``-threads -no_init`` (fixed in commit b383e21). The repair was
the same as before (24 hold buffers, 7 cells resized, 65 nets to route
again). Markers after each pass::

    first route     462  265  (DRT-1231 on a scan flop's SE pin, scan_en_tree_0_237_net's wires destroyed)
    second route    731  530  528  267  265  265 ... 265 (passes 4 to 63)
    eco: 265 markers and 0 unrouted nets after detailed route, see build/bnc_bank/eco/drc_timing.rpt

The stage stopped with its own error and wrote nothing for finishing, as it
should. It took 53 minutes, with a peak of 22.0 GB. The 265 markers that no
pass changed are metal spacing on M2 (230) and M1 (33) and four shorts,
spread over the whole bank (x from 2 to 154 um, y from 14 to 96 um). 174 of
them name VDD or VSS and nearly all the others the gated clocks' nets and
gates (``clknet_0_*`` below the clock gates, the gates' outputs such as
``u_miss_fifo.u_fifo.g_ring[2].entry_clk``, ``bist_clk``), which the repair
did not touch and the stage did not route again. The bank's clock nets keep
the tree's non-default rule (double spacing) through routing, so the likely
cause is that the router, started on a routed database, holds the clock
wires that it did not route to a rule that they do not meet beside the M2
rails. This is not proven. A fresh ``drt::check_drc`` of the unchanged routed
database was first ended by the out-of-memory killer beside the bank's
rebuild; run again alone (four minutes), it reports 618 markers (end-of-line
keep-out 387, metal spacing 89, corner spacing 58; M3 319, M2 220) on the
layout that the router had left at zero and that sign-off's DRC passed, and
none of them at the place of any of the ECO's 265. That check, run outside
the router, does not decide the question.

The timing ECO therefore still has no run that routed to zero markers, and
``ECO_TIMING_REPAIR`` stays 0 at the bank. The next steps are the
``check_drc`` of the unchanged database alone, and a trial with the clock
nets' rules taken off before the ECO's route, or with those nets routed
again too.

Third trial
-----------

The stage now takes every net's non-default rule off before each of its
detailed routes (``clear_nondefault_rules`` in ``flow/scripts/eco.tcl``,
commit ecc8439). The
trial ran on the same copy of route-4's routed bank, through make on eight
threads with the same margins (``ECO_TIMING_REPAIR=1
ECO_SETUP_MARGIN_PS=30 ECO_HOLD_MARGIN_PS=13``); the copy's tree and
global-route stamps were renewed by hand, since their scripts had changed
only in the top's branches since route-4, and the bank's rebuild (run
bank-14) had given route-4's layout byte for byte with them. Its lines::

    eco: 0 markers after detailed route on 0 signal nets
    eco: setup 1.6 ps, hold 10.1 ps, 0 pins over the slew limit on extracted wires
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: 24 cells new, 7 resized, 0 moved, 0 removed; 65 nets to route again
    eco: 143 nets routed from here on by the layers' own rules
    [INFO DRT-0199]   Number of violations = 189.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco: repaired and routed in 12.0 minutes
    slow: setup WNS 34.1 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
    fast: setup WNS 238.8 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
    eco: exit 0 after 830 s

The repair was the same as in the first two trials; the route ended at zero
markers after four passes without a DRT-1231 stop, and the whole stage took
14 minutes with a peak of 19.5 GB.

===========================  ===============  ==============
figure (bank, route-4)       before the ECO   after the ECO
===========================  ===============  ==============
setup, SS                    +1.6 ps          +34.1 ps
hold, FF                     +10.1 ps         +13.1 ps
hold, SS                     +24.9 ps         +25.1 ps
markers after the route      0                0
===========================  ===============  ==============

The 265 markers of the second trial came with the 143 clock nets' rule:
without it the same repair routes clean, which supports the cause given
above (the router holding kept clock wires to the double spacing beside the
rails) without proving it. Timing repair in the ECO is therefore switched on
at the bank with these margins. Sign-off had not been run on this trial's
layout when this was written.

In the flow (run bank-15)
-------------------------

With timing repair on at the bank (commit 2d5aeb9), ``make -f flow/flow.mk
LEVEL=bnc_bank block-views`` on bank-14's build folder ran the ECO again
(the same repair and the same four passes: 189, 5, 3 and 0 markers; 822 s),
then finishing and the views, in 17 minutes. Sign-off on the result
(``signoff run signoff/bnc_bank.toml -j 8 --record``, 12.5 minutes)::

    PASS  slack        54 of 54 items passed, 273 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  clocks       15 of 15 items passed, 695 s
    figures: ... setup_slack_ns=0.037294 hold_slack_ns=0.012571 ...
    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ====================  ====================
sign-off figure        route-4 (bank-14)     bank-15 (with ECO)
=====================  ====================  ====================
setup slack            +6.3 ps               +37.3 ps
hold slack             +10.1 ps              +12.6 ps
cell area              7,025.4 um2           7,027.2 um2
power at full load     23.160 mW             23.161 mW
=====================  ====================  ====================
