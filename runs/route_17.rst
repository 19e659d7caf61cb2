Route-17: the BIST engine's reset, and an ECO that routes from a whole global route
===================================================================================

Route-17 is the second top built on a new machine from an empty build
folder, and the first with the BIST engine's sequence registers reset
(review case L7). Its floorplan, placement settings, tree, global route and
detailed route are route-16's. The ECO stage was changed so that its routing
finishes at the top: setup is first mended by threshold-voltage swaps alone,
a cell resized to a pin-compatible master keeps its wires, and at the top
the rest is routed from a whole new global route instead of the end of an
incremental one. The bank was rebuilt beside it (run bank-17).

Starts
------

==========  =========  ====================================================
stage       commit     what ran
==========  =========  ====================================================
bank        c1b3fec    synthesis to placement and its early views by make
                       from an empty folder on a new machine
bank route  see below  detailed route, ECO, finishing and views
top         4551679    synthesis to the tree with the BIST engine's reset
==========  =========  ====================================================

TAP and BIST four-state X (review case L7)
------------------------------------------

The TAP and BIST simulation failed 8 of 29 checks on route-16a's final
netlists and on the synthesized netlists of the same RTL. The first unknown
register after the core reset is bit 7 of the BIST address, with the engine
in IDLE. The engine's element, march pass and address registers had no reset,
since IDLE clears them through the next-state logic, and synthesis built
that bit's clear as an AO32 whose terms reduce to ``address & ~address`` in
IDLE. Icarus keeps that at X. At address 127 the last-address compare then
reads X, the engine's state follows, and the four request ports' ready
registers and MBIST_STATUS read X in every BIST run. Forcing the flop to 0
or to 1 for one clock edge on the unchanged netlist gave 29 of 29 both
times, so the silicon behaviour did not depend on it. The three registers
are now reset with the engine's state (commit 4551679).

==========================================  ==========  ==========
``make check-tap-mbist``, synthesized        before      after
==========================================  ==========  ==========
checks passed                               21 of 29    29 of 29
top cells (synthesis)                       47,248      47,257
==========================================  ==========  ==========

Sign-off's function checks on the changed RTL (``signoff run
signoff/bnc_top.toml --only lock,design,bench,coverage,mutants``) passed
all five, bench 17 of 17. CI passed 8 of 8 on commit 4551679 in 20.1
minutes, beside the bank's detailed route and the top's tree stage (9.7
minutes on an idle machine in the previous session).
