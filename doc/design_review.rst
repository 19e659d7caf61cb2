Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second round on
the same documents added cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Runs are named as in the testbench (``test=NAME``); the Murphi models are
described in ``doc/protocol_models.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lanes name bank 2, entry 5. The first misses and the second takes
       the slot, so the first one's replay finds its slot and crossbar output
       taken: deadlock. The same rule let more requests be in flight than the
       waiting store holds.
     - serious
     - At most one request per (bank, entry) in flight over all lanes; the
       crossbar holds the second in its port register. Replays enter their
       slot on their own path.
     - ``test=miss`` (two lanes on one entry); Murphi pipeline model
   * - R2
     - A request reads the tags one cycle before its line's fill writes the
       tag, misses after the slot is freed, and installs the line in a second
       way. The next lookup hits two ways.
     - serious
     - A slot is freed only by the bank's ack, which follows every miss
       issued before it; a miss that meets a filled slot is replayed at once.
       Multi-way hit is an assertion.
     - ``test=miss`` (fill race); assertion in the tag stage; Murphi message model
   * - R3
     - Valid bits in the tag macros survive reset and an aborted BIST, so the
       first lookup can hit on garbage.
     - serious
     - Valid bits in flops, cleared by reset, invalidate-all and every BIST
       exit; request ready waits for every bank's reset done.
     - ``test=reset_core``, ``test=mbist``; four-state simulation after reset
   * - R4
     - ``rst_n`` alone with a read outstanding; a new miss reuses its ID and
       the old beats install the old line under the new tag.
     - serious
     - ``rst_n`` is also the reset of the AXI link; integration drives L2's
       end from it.
     - ``test=reset_core`` (the bench's L2 drops its reads on ``rst_n``)
   * - R5
     - A bank holds a result for a stalled port while five lines of one set
       are outstanding; the fifth fill has no way and either blocks the shared
       fill bus or evicts a protected way.
     - serious
     - The victim way is chosen and reserved when a miss takes a table slot;
       a miss with no free way is bounced back to its slot and retried.
     - ``test=miss`` (one-set thrash with a held return port)
   * - R6
     - An idle bank with its root gate closed receives a request before its
       enable flop has seen anything.
     - serious
     - Wake flag from a top register one cycle ahead of any delivery.
     - ``test=workload`` and ``test=order`` (tree walks from idle banks); root-gate enable timing report
   * - R7
     - TCK is stopped in functional use, so a synchronously reset TAP never
       sees ``trst_n``, and test mode or BIST can power up on.
     - serious
     - TAP state, IR, ``SCAN_CFG`` and ``MBIST_CTRL`` reset asynchronously on
       ``trst_n`` and stay out of the scan chains.
     - ``test=tap``, ``test=reset_other``; four-state simulation with TCK stopped
   * - R8
     - The fakeram Liberty charges clock power on every edge, so quarter-load
       power lands near 70% of full load.
     - serious
     - A clock gate in front of each macro group, enabled a cycle ahead.
     - power figures at idle, quarter and full load; memory-enable assertions
   * - R9
     - With one bump per rail per 5,000 um2 the top grid drops about 2.1%
       against a 1.8% share.
     - serious
     - Split 0.4% bank and 2.0% top at full load; bumps as feed points across
       each pad; straps sized from a grid-only IR run.
     - grid-only IR run at the floorplan; ``signoff`` ir at both levels
   * - R10
     - Bank flops have synchronous resets but the root gate opened only for
       traffic, so no bank flop saw a clock during reset.
     - serious
     - The root gate and every gate in front of a reset register are open
       while reset is asserted.
     - four-state simulation: every bank register known after reset
   * - R11
     - The pipeline table counted 12 cycles where it has 11, and with both
       reserve stages the loop missed the throughput for ``ENTRIES`` of 12 to 14.
     - minor
     - Hit latency 11, at most two wire stages and only where placement
       proves them.
     - bench figures ``hit_latency`` and ``lookups_per_kcycle``
   * - R12
     - Children at ``base + i`` fall in four banks and decode against
       unrelated parent boxes.
     - minor
     - Child ``i`` is at ``base + 4*i``.
     - reference model and bench trees built by that rule
   * - R13
     - Request registers 180 um from their pins, and a notch of 22.5%.
     - minor
     - Each arm lengthened by the other strip's width; a band along the top
       edge holds the request registers.
     - floorplan check script
   * - R14
     - A 5% derate on typical-only SRAM views.
     - minor
     - 10% derate in the budgets and the SDC.
     - ``signoff`` sdc check; placed timing at SS
   * - S1
     - Entry 5 holds P's box; X (parent 5) misses; Y for entry 5 hits and
       overwrites the box before X's replay decodes against it.
     - serious
     - The crossbar also holds a request whose entry is the parent of another
       unfinished request of the same bank.
     - ``test=order`` (parent rule); Murphi pipeline model
   * - S2
     - With the table full, a miss to a new line waits at the head of the
       miss queue, the second misses to pending lines queue behind it, and
       the acks that would free a slot wait behind them: all banks hang.
     - serious
     - A miss that finds no slot or way is bounced to its slot, so the miss
       FIFO never waits.
     - ``test=miss`` (table-full case); Murphi message model
   * - S3
     - Line A still hits in the way reserved for B; B's fill lands between
       A's tag compare and its line read, and A returns B's node.
     - serious
     - The bank clears the way's valid bit when the reservation arrives,
       before the read to L2 is issued.
     - ``test=miss`` (victim-line hits); Murphi pipeline model
   * - S4
     - Invalidate-all is applied while idle, when every root gate is closed,
       so the valid flops get no edge.
     - serious
     - A pending configuration action raises the wake flag, and the gate
       stays open until every bank confirms the clear.
     - ``test=regs`` (invalidate after a long idle)
   * - S5
     - A core reset alone clears the core copy of the scene box while the AHB
       register still shows it, and root requests decode against zero.
     - serious
     - After a core reset the configuration is copied again before request
       ready rises; both single-domain resets are defined.
     - ``test=reset_core``, ``test=reset_all``
   * - S6
     - An AXI error frees neither its table slot nor its reserved way; 16
       errors hang every later miss.
     - serious
     - The error replays every waiting request with the error flag and ends
       with the ack, which frees slot and way.
     - ``test=axi`` (more than 16 errors, four in one set); Murphi message model

Found in layout
---------------

The first clock tree of the top, on the bank's early timing views, showed a
fault of the plan that no review case had worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Bank 3's head result leaves its ``ret_data`` entry field 634 ps after
       its clock pin (SS). The top looks up the entry's lane, forms the
       round-robin grant of the return port and selects the 448-bit word into
       the crossbar register, and returns ``ret_take`` to every bank in the
       same cycle. With the banks' pins balanced, the path misses by 469 ps
       to the crossbar register and by about 340 ps to another bank's
       ``ret_take``. The plan budgeted only ``ret_valid`` into the grant, but
       the grant also needs the lane, which the top decodes from the entry.
     - serious
     - Fixed. The bank keeps each entry's lane from its request (new input
       ``req_lane``) and shows it with its head and with the entry behind
       the head (``ret_lane``, ``ret_next_valid``, ``ret_next_lane``). The
       top chooses each return port's bank a cycle ahead into an owner
       register, from those bank registers alone. The grant, ``ret_take``
       and the word select then start at registers, and a bank's take
       depends on no other bank. The owner register adds one cycle of hit
       latency (12 of the specification's 14), and the bank's output queue
       grows to three entries, so that a stream of results does not stall
       on the registered decode hold. The bench passes with a throughput of
       922 lookups per 1,000 cycles at 12 entries, against the
       specification's 857.
     - top clock-tree and routed timing reports (run ``route-2``); the
       return crossbar's assertions (one owner a port, an owner has a head
       for its port) in every bench test; routed timing of run ``route-3``
   * - L2
     - The reset synchronizers sampled the external reset as data, so a
       domain entered reset two edges after its reset pin asserted. In the
       gate-level runs from a random start state, a request port accepted a
       request in the second cycle after power-up, and the top's checks,
       armed by the synchronized reset, fired on the random state before
       the reset reached them.
     - serious
     - Fixed. Both stages clear asynchronously on the external reset and
       release on the clock, so the domain's reset, and with it every port's
       ready, is low from the moment the pin asserts. The two stages are the
       only asynchronously cleared flops outside the TAP, and stay out of the
       scan chains.
     - bench ``reset_all`` from random start states on the netlists
       (sign-off gatesim, run ``route-3``)
   * - L3
     - The TAP drives the clock-gate override as ``cg_override_bit`` AND
       ``test_mode``, two flops on TCK, and that AND is synchronized into
       the core and fabric domains. A SCAN_CFG update that changes both bits
       can glitch it high for one cycle of the receiving clock, which opens
       every clock gate of that domain for a cycle (for example, the fabric
       counters then load).
     - serious
     - Fixed in the RTL after the route-3 layout. The override is a TAP
       flop of its own on TCK, loaded with the AND at SCAN_CFG's update, so that only one flop crosses and it
       changes at most once an update. Synchronizing both bits and ANDing
       them afterwards would not do, since the two synchronizers can resolve
       in different cycles. This changes only the top, after the RTL freeze,
       with the crossings report as its reason; the route-3 layout still has
       the fault.
     - sign-off crossings check (``synchroniser/test_mode_tck``), open on
       route-3's layout
   * - L4
     - ``retN_ready`` reaches the enables of the return port's head and skid
       clock gates, through the pop term. A port's gates receive their clock
       about 290 ps before the registers that they gate, so with the port
       budget of 470 ps and the wire from the pin, the enable misses by
       240.7 ps at SS on port 3.
     - moderate
     - Fixed in the RTL after the route-3 layout, with this report as its
       reason. The head gate opens whenever a word waits in the skid or
       crossbar register and the skid gate whenever the head is full and a
       word moves, both on register terms alone. ``retN_ready`` only
       selects, at the head's D pins, between the new word and the held
       one, and those pins are timed against the registers' own clock. The
       skid also loads when the head pops in the same cycle, which is
       harmless, since it is marked empty then.
     - final timing of the top (run ``route-3``); bench, 17 of 17 tests on
       the RTL with the change
   * - L5
     - The wake flag of every bank misses the bank's root-enable flop at
       SS, by 107.5 ps into bank 0 on the flat timing of run ``route-3``.
       The top formed it from the lane registers through the head
       multiplexer, the bank decode and the OR over the lanes, about 590 ps
       of logic after the read pointer, before the wire to the bank. The
       bank's input and hold buffers then take 312 ps. The top's own timing
       against the bank's view shows the same path at -73.4 ps, below its
       worst path.
     - moderate
     - Fixed in the RTL after the route-3 layout. Each request port keeps
       the banks of its held requests in four flags, set by a push and
       rewritten by a pop, so the wake flag is one OR of flops. The flags
       name exactly the banks of the held requests in every cycle, which an
       assertion in the port checks, so the wake flag keeps its cycle. On
       route-3, the paths from the two registers that already feed this OR
       (the held copy and the miss table's term) reach the enable flops
       with 200.1 to 539.0 ps of slack at SS, and the flags add one OR level
       ahead of it. The bank still budgets ``wake`` at 300 ps after its
       clock, as for a register at the elbow, while even those registers
       reach bank 0's pin 343 ps and 516 ps after theirs, so the flat check
       remains the check of this path.
     - bench with the port's flag assertion (a copy without the skid term
       fails 8 of 17 tests on it); flat timing of the next layout
   * - L6
     - The flat timing check in ``shift`` leaves ``scan_en`` free and times
       it to the scan flops of chain 10 on ``hclk``. Its shift budget
       counted from ``clk`` alone, so each of those paths was a crossing
       from ``clk`` to ``hclk``, bounded by 1,176 ps against an external
       delay of 3 ns, and missed by 3,604.7 ps.
     - minor
     - Fixed. In ``shift`` the top's SDC gives ``scan_en`` the 3 ns budget
       against ``hclk`` as well. The flat check, which alone frees
       ``scan_en``, keeps the crossing bounds off it with false paths from
       one clock through ``scan_en`` to the other, so every load is timed
       against its own clock's budget. Sign-off holds ``scan_en`` at 1 in
       ``shift`` and never times it.
     - flat timing in ``shift`` on run ``route-3``: setup +415.2 ps at SS,
       ``scan_en`` into the fabric counters +6,046.7 ps setup and at least
       +343.4 ps hold
   * - L7
     - The memory BIST engine's sequence registers (element, march pass and
       address) had no reset, because the IDLE state clears them through
       the next-state logic. In the synthesized top of the current RTL, bit
       7 of that clear came out as ``address & ~address``, which is 0 in
       silicon and stays X in a four-state gate-level run. The last-address
       compare then read X at address 127, the engine's state went X, and
       the request ports' ready outputs and MBIST_STATUS read X during every
       BIST run, so 8 of the 29 TAP and BIST checks failed on the routed
       netlists of run route-16a and on the synthesized netlists alike.
     - minor
     - Fixed in the RTL after route-16. The three registers are reset with
       the engine's state. Forcing the flop to 0 or to 1 for one edge on
       the unchanged netlist gave 29 of 29 both times, so the silicon
       behaviour did not depend on it.
     - ``make check-tap-mbist`` on the synthesized netlists: 21 of 29
       without the change, 29 of 29 with it
   * - L8
     - ``m_axi_rvalid`` reaches the enables of the AXI master's beat-slice
       head and skid clock gates, through ``push``. The gates receive their
       clock about 370 ps before the registers' mean arrival, and the AXI
       input budget leaves 640 ps of the 1,176 ps period outside, so the
       enable has about 70 ps for its logic at SS. Every layout since
       route-15 misses there after all repairs: -74.7 ps (route-15's
       global route), -82.2 ps (route-16's ECO), -51.0 ps (route-19's global
       route, ``g_beat_slice[0].u_head_icg``).
     - moderate
     - Open: the RTL is unchanged at this layout. The fix follows L4: the
       head gate opens whenever a beat is expected (``rready_q`` with reads
       outstanding) or the skid holds one, the skid gate likewise on register
       terms, and ``push`` only selects, at the head's and skid's D pins,
       between the new beat and the held one, timed against the registers'
       own clock.
     - global-route and ECO timing reports of routes 15 to 19
