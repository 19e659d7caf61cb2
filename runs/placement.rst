First placement of both levels
==============================

Runs ``place-1`` and ``place-2`` took the bank and then the top through
synthesis, floorplan, power grid and timing-driven placement, with ideal
clocks at the SS corner, 5% derates on cells and nets, 10% on the SRAM views
and 35 ps of setup uncertainty. The target of this pass was a worst setup
slack no worse than 5% of the period (-59 ps) at both levels before clock
trees and routing. ``place-2`` used the RTL of commit 79ede67; the top's
figures therefore predate the later event-handshake and crossbar changes.

Bank
----

``place-1`` placed an RTL in which every gated register still re-checked its
own enable. It met timing (+54.5 ps) but had 47,305 cells. Its worst path
ran from the late ``ret_take`` input through a 448-bit head-select fan-out
in the output queue::

    input port ret_take + port buffer      BUFx2          41   691
    pop/shift decision                      AOI21, AO21    62   753
    select fan-out to 448 bits              BUFx5 x3      260  1013
    head mux                                AO21           57  1070

The bank RTL then dropped the redundant enables (the clock gate is the
enable), and ``ENTRIES`` was set to 12. ``place-2`` placed 36,559 cells on a
193.75 x 99.36 um die at 53.9% utilization, with the three line macros on
the far edge, pins toward the logic, and every signal pin on the left edge.
Its worst path goes from the request's ``entry`` field into the slot
arbiter's parent check (13 gate levels)::

    worst setup slack 140.0 ps
    total negative slack 0.0 ps
    Startpoint: req_data[43] (input port clocked by clk)
    Endpoint: u_slots.blocked[6]$_SDFF_PN0_

Top
---

The top was placed on the L floorplan (569.16 x 481.68 um, notch from
(284.58, 240.84), exactly a quarter) with the four bank abstracts written from
the bank's placed database, so its figures rest on estimated bank
parasitics. Global placement read -153.7 ps; after repair and detailed
placement seven endpoints remain negative::

    worst setup slack -22.7 ps
    total negative slack -110.4 ps
    Startpoint: u_fabric.batch[64]$_DFF_P_
    Endpoint: u_fabric.u_regs.g_count_bank[1].bank_count[159]$_DFF_P_

The failing endpoints are the fabric counters' adders fed by the event batch
(a crossing bounded by a 1.176 ns maximum delay) and two input paths: the
wake flag formed from ``req0_data`` before a register, and ``m_axi_arready``
used combinationally in the miss table. Both input paths are logic depth, not
wire.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - bnc_bank (place-1)
     - 47,305
     - 54%
     - +54.5
     - 0
   * - bnc_bank (place-2)
     - 36,559
     - 53.9%
     - +140.0
     - 0
   * - bnc_top (place-2)
     - 43,943
     - 31.1% of the bounding box
     - -22.7
     - -110.4

Both levels meet the placement target. Not run in this pass: scan insertion,
clock trees, routing, extraction, hold at the fast corner and every sign-off
check that needs a layout. The pictures are ``runs/pictures/bnc_bank_place.png``
and ``runs/pictures/bnc_top_place.png``.

Top after the wake change (place-3)
-----------------------------------

Later RTL (the event handshake, the crossbar fixes and the return crossbar's
enable) was placed again as part of the clock-tree trials and read -117.8 ps,
all of it on one path: the wake flag was registered from the request pins, so
the whole distance from the top edge to the wake flops sat in one input path
behind a 470 ps budget::

    req0_data[1] (in)                470.0  472.9
    wire and placement buffers               775.8
    INV, OA33, AND5, AND4, AOI21            1245.6
    u_req_xbar.wake[3] D                    slack -117.8

The lane registers already hold each request one cycle before it reaches its
bank, so commit 1fa7f89 takes the wake flag from them and holds it one more
cycle, which gives the same flag in the same cycles with no path from the pins.
The bench is unchanged (17 of 17, hit latency 11). place-3 placed this RTL
(43,822 cells) on the same floorplan::

    worst setup slack -52.0 ps against a target of -59 ps: met
    total negative slack -571.4 ps
    Startpoint: m_axi_arready (input port clocked by clk)
    Endpoint: u_miss.u_axi.ar_next_slot_q[1]

Twenty endpoints stay negative: m_axi_arready used in the same cycle to
choose the next AR slot (640 ps budget), and the event batch into the fabric
counters. A register slice on the AR channel is the fix for the first. The
picture (runs/pictures/bnc_top_place3.png) shows the logic pulled to the
notch corner and the vertical strip, and the two waiting-store SRAMs in the
bottom-left corner far from the miss table; their placement is to be revisited.
