Route-20 and bank-18: the SRAM check derate and the top's repaired RTL
=====================================================================

Two changes start these runs, and both levels were rebuilt by make from an
empty build folder on a new machine:

- The SDC of both levels derates the SRAMs' timing checks by 1.10 on the
  late and the early side (commit 2bd4a8f), as the plan's "Budgets" gives
  for their typical-only views: the setup requirement of an SRAM input
  grows by 10% and the hold requirement grows by 10% too (it is never
  lowered). Before, only the cells' delays were derated. ``sta`` on a
  flop driving a ``fakeram7_64x28`` input at SS read the setup requirement
  go from 50.0 to 55.0 ps and the hold requirement from 50.0 to 55.0 ps.
- The top's RTL (commits 2d62911 and 51eb596): the parent-box hold in
  acceptance order against waiting heads and skid entries of other lanes,
  one AHB wait state while the synchronized reset is low, and counter 4
  counting results held in the return crossbar's and ports' registers.
  The bank's RTL is unchanged.

The top's flow also changed (commits d1ca26e and 0bfcc7a): its rows stop
1.08 um short of the notch, each tie-cell load gets its own tie cell after
global placement, and its global route repairs hold with a 45 ps margin.

Bank (run bank-18)
------------------

Flow at commit 900ea7c (the derated SDC and the bank's global-route setting), on 4 threads, 8
for detailed routing, beside the top's placement and tree.

==========================  =============================================
stage                       result
==========================  =============================================
tree (cts)                  8,818 hold buffers; setup +1.2 ps SS, hold
                            +26.3 ps SS and +14.4 ps FF
global route                9 gcells one track over, all at the macros'
                            pin edge, left to the detailed router
                            (``GRT_OVERFLOW_ALLOWED`` = 1); repair: 33
                            slew buffers, 327 hold buffers; setup +10.3
                            ps SS, hold +24.9 ps SS and +14.0 ps FF; 3,022 s
detailed route              21,959, 5,192, 4,066, 299, 130, 114, 36, 11,
                            10, 1, 1 and 0 markers after passes 0 to 11;
                            10,657 s on 8 threads beside the top's tree
ECO                         on extracted wires before repair: setup +8.9
                            ps SS, hold +9.3 ps FF, no slew pin; 15 hold
                            buffers, 39 cells resized, 37 nets routed
                            again (305, 8, 7, 1, 1, 0 markers); after it
                            setup +32.6 ps SS, hold +26.7 ps SS and +12.8
                            ps FF; 1,830 s
==========================  =============================================

The records hold no hold-buffer count of an earlier bank's tree stage to
set beside the 8,818, so how many of them the check derate added is not
known.

``signoff run signoff/bnc_bank.toml --out build/signoff/bnc_bank -j 6 --record``::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
          survivors 0, 16, 96, 100 and 109
    figures: ... cell_area_um2=7051.8 wire_length_um=3.6877e+05
             power_mw=23.163 setup_slack_ns=0.034854 hold_slack_ns=0.011507 ...
    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against bank-17: setup +34.9 ps (was +37.3), hold +11.5 ps (was +12.6),
cell area 7,051.8 um2 (was 7,027.2), power 23.163 mW (was 23.161). The
figures are in ``runs/signoff.csv``. The picture is
``runs/pictures/bnc_bank_bank18.png``.
