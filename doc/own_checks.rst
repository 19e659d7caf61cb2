Own checks
==========

The ``signoff`` command judges timing, layout, function and power of each level. The targets of the
specification that it does not measure are checked by the scripts below. Each one reads the newest
view of every level that exists (final, then placed, then synthesized), prints the files that it read,
and exits non-zero on a miss and on any failure to run: a missing file, a line that it cannot parse, or
a tool that stops with an error. The targets are wired into ``scripts/checks.mk`` as ``check-gating``,
``check-vt``, ``check-fourstate``, ``check-power``, ``check-scan``, ``check-scan-inputs``, ``check-tap-mbist``,
``check-ir`` and ``check-flat-timing`` (all of them: ``own-checks``). ``check-ir`` reads the final databases only, for the
reason given under Static IR drop, and ``check-flat-timing`` the final netlists and parasitics only, for
the reason given under Flat timing.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 22 26

   * - script
     - target
     - what it reads
     - how it fails
     - seen failing on
   * - ``check_gating.py``
     - at least 90% of flops behind clock gates, per level and over four banks and the top
     - mapped netlists of ``bnc_bank`` and ``bnc_top``; each flop's clock pin is traced back through
       buffers and inverters to an ``ICG*`` output or to a port
     - share under 90% at any level; missing, truncated or unparsed netlist; a level with no flops
     - a bank netlist with its 57 clock gates replaced by buffers (0.0% bank, 25.6% design); a
       truncated copy; a missing file
   * - ``check_vt.py``
     - SLVT at most 35% of cells, per level and over the design
     - the same netlists; cells counted by their ``_SL``, ``_L`` and ``_R`` suffix, taps, fill and decap
       left out
     - share over 35%; netlist missing, unparsed or without cells
     - a bank netlist with every cell renamed to SLVT (100% bank, 84.2% design)
   * - ``fourstate.sh`` with ``tests/fourstate_tb.sv``
     - no control output unknown after reset; every bank register that the specification resets
       is known
     - both netlists, the kit's behavioural cell models read in place, ``model/sram``; Icarus
     - any of ``reqN_ready``, ``retN_valid``, ``m_axi_arvalid``, ``m_axi_rready``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``tdo``, ``scan_out``, and each bank's ``reset_done``,
       ``busy``, ``ret_valid``, ``miss_valid`` and ``fill_free``, is X or Z; Icarus stops; no pass line
     - a top netlist whose TDO flop lost ``trst_n`` (``tdo`` unknown); a bank netlist with ``rst_n``
       tied off (every ready and valid and all bank outputs unknown)
   * - ``power_report.py`` with ``power.tcl``, ``tests/power_dump.sv``, ``tests/power_icg_model.sv``
     - standard-cell power at idle at most 15% of full load, at quarter load at most 40%; no macro
       enabled in idle, and no chip enable on a cycle without an access
     - RTL activity of the bench runs ``test=workload``, ``test=quarter`` and ``test=idle`` over the
       windows that they print; each level's final database with its SPEF (before the final stage, the
       placed database or the synthesized netlist) in OpenROAD at TT in ``func``
     - a ratio over its limit; a chip enable high in any idle cycle, or on a cycle in which its macro's
       clock does not rise; fewer than 95% of a level's flops found in the dump; no pin annotated; a
       final database without its SPEF; a bench run without its window figures; a dump that does not
       cover the window; OpenROAD stopping; a power report without its groups
     - the design with the return crossbar register clocked for any bank result: quarter load at
       41.5% of full load; the full-load dump read as an idle window (a macro enabled in 2,400 of
       2,400 cycles); a missing netlist; a missing SPEF; route-3's final databases (quarter load at
       40.5% of full load); a copy of route-3's top netlist with every flop renamed (1 of 11,081 flops
       found, with that run's bench and OpenROAD results reused)
   * - ``tap_mbist_sim.py`` with ``tests/tap_mbist_tb.sv``
     - TAP and memory BIST work on the final netlist: IDCODE, BYPASS, both TAP resets, a March C-
       pass over all 30 macros with every macro passing, and a stuck-at bit reported as exactly its
       macro and address
     - the newest netlist of each level (final, ECO, route, global route, clock tree, scan, placed,
       synthesized), the kit's cell models read in place, ``model/sram``; Icarus (Verilator with
       ``--simulator verilator``, and for ``--rtl``, which runs the same testbench on the RTL)
     - a ``FAIL`` line from the testbench (any TDO bit, status bit, ready level or time-out against
       the specification); no end line or a count that disagrees with the lines; the simulator
       stopping at build or run; a missing netlist or cell model; a module without a model
     - a top netlist with bank 2's fail bit of macro 19 tied low (FAIL clear, 27 passed, 2 failed);
       one with the fail bits of macros 19 and 20 swapped (macro 20 reported); one with the input of
       the BIST run synchronizer tied low (no DONE within 10,400 cycles, 21 passed, 8 failed); one whose
       instruction register bit 1 lost ``trst_n`` (IDCODE unknown after power-up, 19 passed, 10
       failed); a missing netlist; a run stopped by ``--timeout``
   * - ``ir_combined.py`` with ``ir_combined.tcl``
     - static IR drop at most 3% per rail at 1.25 times full load, the top's drop at each bank's
       supply pins and the bank's own added; at full load at most 2.0% in the top grid and 0.4% in a
       bank
     - final databases of both levels (``BANK_IR_DB``, ``TOP_IR_DB``) with the netlists written beside
       them, the bank's TT view and both limits files; the activity of ``test=workload`` as in the
       power check; OpenROAD's PSM at TT
     - a drop over a limit; a missing database, netlist or view; a rail without bumps; a grid that
       ``check_power_grid`` or PSM finds open; OpenROAD stopping or printing an error; a missing
       voltage report
     - the placed databases (bank 0.83% on VSS at a clock gate that drives its whole leaf net before
       the clock tree; top 110% on VSS at a cell on the open rail under the notch; bank 1 combined
       3.11%); a missing final database
   * - ``flat_timing.tcl``, run by ``sta``
     - setup and hold met across the hierarchy in every mode at SS and FF; each bank's root clock gate
       enable met at setup and hold
     - the final netlist and SPEF of both levels, the bank's in each of ``u_bank0`` to ``u_bank3``;
       ``flow/sdc/bnc_top.sdc``; the kit's Liberty of one corner with the fakeram views, one session
       for each mode and corner
     - negative slack, root gate enables included, or an enable without a check; a loaded net
       without parasitics, or with loads outside them; any warning while reading the SPEF or the
       SDC; a register input neither timed nor constant; a missing file; an sta error, or a session
       without its verdict line or past 30 minutes (``FLAT_TIMEOUT``); ``FLAT_SPEF=none``
     - the bank's SPEF cut inside a net (syntax error at the cut); the bank's SPEF cut after 23,658 of
       its 47,319 nets (90,360 loaded nets unannotated over the four banks); no final files (missing
       file in all six sessions); ``FLAT_SPEF=none``; a time limit of 3 s (every session killed); a
       top netlist from the clock tree stage's intermediate database, with the banks' clock pins not
       yet connected (59,660 register inputs untimed, no check at any root gate enable); SPEFs
       estimated from the bank's clock tree and the top's placed database, in which the reader took
       each scan-enable tree net for a pin of the buffer of the same name (296,792 warnings, 1,972
       nets partly annotated)
   * - ``check_scan_inputs.py``
     - the top's false path on the banks' chain inputs holds: each bank ``scan_in`` reaches only the
       ``SI`` of its chain's first ``SDFH``, whose ``SE`` follows ``scan_en``, and the SDC cuts these
       inputs only where it holds ``scan_en`` at 0 (Scan, "Chain inputs of the banks in func and mbist")
     - the scanned netlists of both levels (final once written), the bank's chain file, the kit's
       ``SEQ`` Liberty at SS, the top's sign-off configuration and the SDC of each of its modes
     - a bank or top chain input reaching any other pin; an ``SE`` or bank ``scan_en`` pin driven other
       than from ``scan_en`` through buffers and an even number of inverters; a next state that
       depends on ``SI`` with ``SE`` low; ``scan_en`` not held at 0 in ``func`` or ``mbist``; such a false
       path in a mode without that case, or from or through other objects; a missing or unparsed file
     - bank copies with ``scan_in[0]`` on a flop's ``D`` and on a ``NAND2`` input, and with a first
       flop's ``SE`` on ``rst_n``; a top copy with ``scan_in[3]`` on a ``NAND2`` input; SDC copies that
       hold ``scan_en`` at 1 in ``mbist``, set the false path in every mode, or add ``scan_in[8]``; a
       missing chain file

Four-state simulation
---------------------

The testbench instantiates the top netlist, with the four banks as their own netlist, and drives
every input to a known value. The design starts from X, and the clocks run for 20 core cycles before
the resets. Then ``rst_n`` is held low for 8 ``clk`` cycles, ``hresetn`` for 8 ``hclk`` cycles and
``trst_n`` for 20 ns, all from the same instant, with TCK stopped throughout. The outputs are
checked 200 and 250 core cycles after the release. The kit has behavioural models for RVT cells only,
so the script copies each netlist under ``build/`` with LVT and SLVT cells renamed to their RVT
equivalents, which have the same function.

TAP and memory BIST simulation
------------------------------

The testbench drives only the ports of the top netlist, with the four banks as their own netlist.
Requests, AXI and AHB stay idle, ``scan_en`` is low, and TCK runs only while the testbench shifts.
After the three resets at their minimum lengths it reads IDCODE, checks that Capture-IR loads
0b0001 and that TDO is low outside the shift states, and reads IDCODE again after ``trst_n`` in
Shift-DR and after five TMS highs from Shift-DR. BYPASS is checked with codes 1111, 0000 and 1010 as
a one-bit delay that captures 0. IDCODE and ``MBIST_STATUS`` are shifted with a pattern behind them,
so a register of the wrong length fails.

A first pass is aborted by ``trst_n`` after 1,000 ``clk`` cycles. The request ports must then accept
again within 400 cycles, and ``MBIST_CTRL`` must read 0. Each later pass is started by setting
``MBIST_CTRL.RUN``, and DONE is polled by one-bit scans of ``MBIST_STATUS`` for at most 10,400
``clk`` cycles, four times the specified pass. Every request port must still refuse requests when
DONE is read, and accept them again after RUN is cleared.

The first complete pass must end with FAIL clear and no failing macro. For the second, the testbench
holds bit 5 of address 37 of macro 19 (bank 2, line macro 1) at one by writing the model's storage
through a hierarchical reference on every falling ``clk`` edge. The status must then show FAIL, only
bit 21 among the failing macros, first failing macro 19 and first failing address 37. A netlist keeps
the macro as an instance of the model under its flattened name, so one reference serves every
netlist stage.

On Icarus each flop model is wrapped with a 20 ps clock-to-output delay, as in the scan simulation,
because a zero-delay flop behind a clock gate or clock buffer could otherwise see its neighbour's new
value in the same time step. Icarus 12 leaves the delayed clock and data of the kit's flop models
undriven, so every output reads X there, and version 13 is needed. Icarus cannot elaborate the RTL,
so ``--rtl`` builds it with Verilator.

Power
-----

The bench is built with Verilator from the file lists of ``design.json``, with a model of the clock
gate cell that only this script uses, and runs twice for each load. The first run gives the window
from its ``FIGURE`` lines, and the second dumps ``dut`` over that window. The VCD gives each net its
toggle density and duty. They are set on the output of each flop, which synthesis names after its
register bit and which keeps that name through scan insertion, the clock tree and repair, on the pin
that drives a net of the same name, and on the input ports. OpenSTA propagates activity from there to
every other pin through the cell functions, clock buffers and clock gates included. The figures
therefore rest on RTL activity and are estimates until a gate-level run replaces them.

The script prints the share of each level's flops that it found in the dump, and fails under 95%.
On route-3's final netlists it finds 7,632 of 7,656 bank flops and 10,723 of 11,081 top flops. The
top's misses are the next-record registers of the miss table (336 flops, named differently in the
dump), TAP flops and three state registers that synthesis recoded. It also prints the share of pins
that took their activity from the dump, as OpenSTA counts them (6.6% of a bank's pins, 10.0% of the
top's).

Once the final stage has run, each level is read from its final database with the SPEF beside it,
so wires and the clock tree are the routed ones, and the SDC is read with the tree's propagated
latencies. Before that, a placed database gets estimated wires and a synthesized netlist none.

OpenSTA limits the toggle density of a pin to one over its slew. Before clock tree synthesis each clock
gate drives hundreds of clock pins on one net, with a slew of 1 to 3 ns, so every gated clock would get
the same density whatever its enable does, and quarter-load power would stay near full load. On a
database without a routed tree, the script therefore gives every pin on the nets of the clock gates,
and on the clock nets that feed them, the slew that the clock tree is built to (55 ps,
``--clock-slew``), both for this limit and for the cells' internal energy. A routed database keeps its
own slews.

Standard-cell power is the sum of the sequential, combinational and clock groups of
``report_power``. Each bank copy is run with its own activity, and the top is run with the banks as
black boxes. Macro power from the fakeram views is not used. The SRAM figure applies the
specification's active power to the share of cycles in which each macro's chip enable is high, and 5%
of it to the rest, so it is an estimate. To show where quarter-load power goes, the clock group is
split into the clock gates (summed per instance) and the tree's buffers, and each kind is given for
the banks and the top, with each gate's share of open cycles (rising edges at GCLK over those at CLK)
and the gates that clock the most flop-cycles at quarter load.

The same VCD gives the memory-enable counts. For each macro it counts the cycles in which its chip
enable is high at a ``clk`` edge, the rising edges of its own clock, and the edges with the chip enable
high (accesses). The check fails on any idle cycle with a chip enable high, and on any chip enable in
a cycle in which the macro's clock does not rise, since that enable makes no access. Clock edges
without a chip enable are printed but do not fail, because they are a cost in the fakeram views'
clock power, not an enable. Whether a read's data is used is checked by the RTL assertions, not here.

Flat timing
-----------

The top's final netlist instantiates ``bnc_bank`` as ``u_bank0`` to ``u_bank3``. sta reads the kit's
Liberty of one corner with the three fakeram views, links the bank's final netlist into each instance,
and reads the top's SPEF and then the bank's SPEF once for each instance (``read_spef -path``). The reader
joins every net that crosses a bank's edge at the bank's pin, so that the top's and the bank's parts of
the net form one network. ``flow/sdc/bnc_top.sdc`` is read with ``clock_tree_built`` set, and every
clock is propagated. There is one session for each of ``func``, ``shift`` and ``mbist`` at SS and at
FF, two at a time (``FLAT_JOBS``). The check reads the final netlists and SPEFs only, because slack
from estimated or missing parasitics says nothing about the routed design.

Each session writes ``build/checks/flat_timing/MODE_CORNER/timing.txt``: the files read, the register
that each clock's port budgets count from, setup and hold WNS and TNS, the annotation counts, a table
of the root gate enables, and the paths. For each bank it gives the setup and hold path to the ``ENA``
pin of ``u_bankN/u_clock.u_root_gate.u_cell``, the worst path into the enable flop's D, and the path
from the top's wake flag through the bank's ``wake`` pin. ``summary.txt`` collects the slack lines and
root gate rows of every session and ends with ``flat timing: N passed, N failed``.

- In ``shift`` the case analysis on ``scan_en`` is removed after the SDC is read. OpenSTA passes no
  rising edge through an ICG whose SE is held at 1, so every register behind a gate would go untimed.
  With the enable free, the scan and the functional paths are both timed at the shift period.
- sta has no database to tell macros from registers, so the mean clock arrival that the port budgets
  count from includes the banks' registers and the macros' clock pins. The top's own sign-off counts
  only the top's registers, and its port slack can therefore differ from the flat figure. The report
  names the register that was chosen.
- A SPEF node that the reader cannot place is only a warning in OpenSTA, and its resistors and
  capacitors are dropped, so any warning while the SPEFs are read fails the session. So does any
  warning from ``read_sdc``, since a query that matches nothing loses its constraint.
- A register input without a setup check fails the session unless it carries a constant, which
  catches a clock that stops at a gate or a missing constraint. A scan flop's ``SI`` whose ``SE`` is
  held at 0 is listed apart and does not fail, because the top's SDC cuts the banks' chain inputs in
  ``func`` and ``mbist`` (Scan, "Chain inputs of the banks in func and mbist").
- ``FLAT_SPEF=none`` times the netlists without parasitics, for development on earlier stages
  (``FLAT_BANK_NETLIST`` and ``FLAT_TOP_NETLIST`` pointed at them). Every session then fails with "no
  parasitics".

Static IR drop
--------------

Sign-off's ir check feeds each level over its own supply pins, which hides the top grid's drop
between the bumps. The drops of the two levels add, so the script analyzes each rail of each level
with PSM, the bumps as the top's sources and each bank's supply pins as its own, and adds the top's
worst drop on a bank's pins to that bank's worst.

- Bumps are found from the grid. Under every column of bumps runs a pair of M9 straps and under every
  row a pair of M8 straps, one strap of each rail, so a bump sits over each crossing of two pairs.
  VDD and VSS alternate in a checkerboard that starts with VDD at the lower left. Each bump is a
  16 um pad (``--bump-pad``), and every node of its rail's M9 strap inside the pad is a source.
- The bump grid is square, so the M9 pairs give its pitch and origin in both directions. A row of
  bumps lies on each line of that grid that has an M8 strap of each rail within a quarter pitch.
  Other M8 straps have no bump: the straps between the rows of bumps, and the thin pairs that pdngen
  adds in the channel between two banks. Up to route-13 the rows were taken from every M8 pair, and
  these channel pairs gave 17 bumps that do not exist (rows at y = 104.96 and 369.04 um).
- The bank is fed at its M6 pins.
- The loads come from a session like the power check's: its TT libraries, clock slews and estimated
  wires, with the full-load activity of each bank copy and of the top. Each SRAM draws the
  specification's power at its share of enabled cycles, so every figure is an estimate. Each bank copy
  is analyzed with its own activity.
- At the top, each bank draws its copy's power (cells and SRAMs). PSM would draw a block's current at
  the middle of each pin shape, which crowds a bank's load into the centre of its straps, so the
  script places sinks every 4.32 um along the bank's M6 pins in its session and spreads the load over
  them. These sinks and their LEF exist only in the session. The bank's own pin stays on the net
  with no load, so PSM still ties the middles of its straps together, which stands in for the bank's
  grid between them.
- Drops are read from PSM's voltage report, at the supply pins of cells, macros and sinks.
- The network is resistive and linear, so the drops are analyzed at full load and multiplied by 1.25.
  The shares at full load are read from the limits files (``ir_drop_pct``).

Before the clock tree each clock gate drives its whole leaf net, so its pins carry the current of
hundreds of clock pins. On the placed bank the worst drops sat at the clock gates and the cells
beside them (0.83% on VSS at a stage gate, 0.39% at the root gate). On the globally routed bank,
with its clock tree, the worst was 0.22% on VSS at a clock buffer. ``check-ir`` therefore reads only
the final databases. Other stages can be given with ``BANK_IR_DB`` and ``TOP_IR_DB``.

The same script runs the grid-only analysis of the top with ``--uniform-mw``, as used to size the
straps (see the floorplan notes). It draws the given load at one density over the top's rows,
through sinks every 4.32 um, and over the banks' and macros' areas, and fails when the worst drop is
over the top's share times ``--scale``. It was seen failing on copies of the top's power-grid
database without VDD's vias from M7 to M8 (``check_power_grid`` finds 1,001 open shapes) and without
VDD's M8 straps (no pair of straps, so no bumps), and on the grid itself, whose VSS rail under the
notch drops 35.8%. With its M8 pairs moved half a bump pitch off the bumps it stops with "fewer than
two rows of bumps with M8 straps of both rails".
