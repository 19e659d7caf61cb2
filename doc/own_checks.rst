Own checks
==========

The ``signoff`` command judges timing, layout, function and power of each level. The targets of the
specification that it does not measure are checked by the scripts below. Each one reads the newest
view of every level that exists (final, then placed, then synthesized), prints the files that it read,
and exits non-zero on a miss and on any failure to run: a missing file, a line that it cannot parse, or
a tool that stops with an error. The targets are wired into ``scripts/checks.mk`` as ``check-gating``,
``check-vt``, ``check-fourstate`` and ``check-power`` (all four: ``own-checks``).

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
       enabled in idle
     - RTL activity of the bench runs ``test=workload``, ``test=quarter`` and ``test=idle`` over the
       windows that they print; each level's database (or synthesized netlist) in OpenROAD at TT
     - a ratio over its limit; a chip enable high in any idle cycle; a bench run without its window
       figures; a dump that does not cover the window; OpenROAD stopping; a power report without its
       groups
     - the design with the return crossbar register clocked for any bank result: quarter load at
       41.5% of full load; the full-load dump read as an idle window (a macro enabled in 2,400 of
       2,400 cycles); a missing netlist

Four-state simulation
---------------------

The testbench instantiates the top netlist, with the four banks as their own netlist, and drives
every input to a known value. The design starts from X, and the clocks run for 20 core cycles before
the resets. Then ``rst_n`` is held low for 8 ``clk`` cycles, ``hresetn`` for 8 ``hclk`` cycles and
``trst_n`` for 20 ns, all from the same instant, with TCK stopped throughout. The outputs are
checked 200 and 250 core cycles after the release. The kit has behavioural models for RVT cells only,
so the script copies each netlist under ``build/`` with LVT and SLVT cells renamed to their RVT
equivalents, which have the same function.

Power
-----

The bench is built with Verilator from the file lists of ``design.json``, with a model of the clock
gate cell that only this script uses, and runs twice for each load. The first run gives the window
from its ``FIGURE`` lines, and the second dumps ``dut`` over that window. The VCD gives each net its
toggle density and duty. They are set on the pin that drives the net of the same name in the netlist,
and on the output of each flop, which synthesis names after its register bit. OpenROAD propagates
activity to the other pins through the cell functions, so the figures rest on RTL activity and are
estimates until a gate-level run replaces them.

OpenSTA limits the toggle density of a pin to one over its slew. Before clock tree synthesis each clock
gate drives hundreds of clock pins on one net, with a slew of 1 to 3 ns, so every gated clock would get
the same density whatever its enable does, and quarter-load power would stay near full load. The script
therefore gives every pin on the nets of the clock gates, and on the clock nets that feed them, the slew
that the clock tree is built to (55 ps, ``--clock-slew``), both for this limit and for the cells' internal
energy. On a database with a clock tree, the pins behind its buffers keep their own slews.

Standard-cell power is the sum of the sequential, combinational and clock groups of
``report_power``. Each bank copy is run with its own activity, and the top is run with the banks as
black boxes. Macro power from the fakeram views is not used. The SRAM figure applies the
specification's active power to the share of cycles in which each macro's chip enable is high, and 5%
of it to the rest, so it is an estimate.

The same VCD gives the memory-enable check: the number of idle cycles in which any chip enable is
high, which must be zero, and the enabled cycles of each macro group under full load. Whether a
macro is enabled only for an access is checked by the RTL assertions, not here.
