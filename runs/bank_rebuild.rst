Bank rebuilt from an empty build folder (run bank-14)
=====================================================

The bank was built again by make from an empty build folder: synthesis to
placement and scan on commit 3bd48c6, then the tree, global route, early
views, detailed route, ECO, finishing and views on commit 47bb9af, whose
tree and global route scripts had changed only in paths that the bank does
not take (``CTS_GLOBAL_ROUTE``, ``PORT_LATE_PS`` and the corner cut, none
set for the bank). The first start of its detailed route ran on one thread
(``-threads -no_init``, see ``runs/eco_trial.rst``, "Second trial") and was
stopped; the route recorded here ran on eight threads::

    passes            0     1     2    3   4   5   6   7   8
    markers       21385  4670  3766  247  68  11   8   8   0
    eco: setup 1.6 ps, hold 10.1 ps, 0 pins over the slew limit on extracted wires
    slow: setup WNS 1.6 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    fast: setup WNS 238.8 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

The final DEF and netlist are byte for byte those of route-4, the signed-off
bank. The GDS differs in 1,432 bytes within its first 2 MB, which were not
traced (the structures' date stamps are the likely place). The flow, run
again at its pinned thread counts, rebuilt the signed-off bank's layout.

Sign-off on the rebuilt bank, from the rebuilt files (``signoff run
signoff/bnc_bank.toml --out build/signoff/bnc_bank_b14 -j 12 --record``,
8.5 minutes)::

    PASS  ir           2 of 2 items passed, 492 s
    PASS  clocks       15 of 15 items passed, 502 s
    PASS  constrained  26 of 26 items passed, 502 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote are those already recorded for route-4, so
``runs/signoff.csv`` is unchanged.
