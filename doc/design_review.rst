.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

========================
Ajuga-PME design review
========================

The first version of the Ajuga-PME plan was reviewed before any design work, from the requirements and the plan
alone and independently of the plan's writing. The review worked concrete cases through the plan by reading, among
them area and pin counts, timing budgets across boundaries and corners, the clock and power plans and the design's own
hazards. No tool was run. A first round gave the findings R1 to R12. A second round gave six cases, and every one of
them was checked against the first version of the plan and found to hold, so each has a row as S1 to S6. The Murphi
models of the protocol, run before the fence and replay RTL was trusted, found four more faults of the plan, M1 to
M4, whose fixes changed the architecture and were worked through in the same way. The descriptor pause of release 1.3
was reviewed against the requirements, the plan and the released interface specification and RTL, and gave five
findings, T1 to T5, whose fixes are in the specification's sections 4.1 and 4.2. The spare cells of release 1.4
were reviewed in the same way against the requirements and the plan's section on them, and gave five findings, U1
to U5, whose fixes are in the plan's section 19. Verification of release 1.4 against the specification found three
faults of the logic and one timing exception with an untrue reason, V1 to V4, which release 1.5 repairs
(plan, section 20).

The findings are listed below with the fix now in the plan and the Ajuga-PME interface specification (cited by
section), or the reason for none, and the test or run that covers each one. The testbench runs are named by their
run name, and the two Murphi models are the message model and the fence pipeline model. A row stays open until its
covering test or run has passed, and the status names the run that closed it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 32 8 33 16 6

   * - No.
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A write to page P is held. The MMU applies the new entry, and a read of the same address with the new
       translation misses the fence and leaves before the write is replayed, so it reads stale data.
     - high
     - The tag stays active until the page's replay ends. The last replayed header carries ``mmu_replay_last``, a
       page with no held header gets a release request, and the MMU holds translations of the entry until then
       (sections 5.8 and 6.3).
     - message model, new_translation
     - closed: new_translation and the message model passed at 4151d82
   * - R2
     - All 32 slots block their pages at once. The last one stays blocked for about 32,700 cycles, a hot page fills
       the 256 held entries, and an accepted access is then lost or every miss stalls.
     - high
     - A tag becomes active only among the next ``LEAD`` pages of the copy engine. ``acc_in_ready`` falls while 8 or
       fewer held entries are free, so a taken access is never dropped (sections 3.3 and 5.2).
     - held_full, fence pipeline model
     - closed: held_full and the fence pipeline model passed at 4151d82
   * - R3
     - A write to line 0 is compared just before its page's tag goes active, misses and waits behind a low
       ``acc_out_ready``. The copy reads line 0 before the write leaves, and the write is lost.
     - medium
     - A page's copy waits until no access compared before its tag went active is inside the PME. S2 extends this
       past the ``acc_out`` pin with the drain (section 5.4).
     - backpressure
     - closed: backpressure and block_release passed at 4151d82
   * - R4
     - Pages in alternating directions either cost a read latency per page (about 1,097 cycles a page) or make both
       tiers' read data meet at the buffer's one write port with no ready, and lines are lost.
     - high
     - Tier read data has a ready, each buffer line keeps its page's destination, and the testbench's tier latencies
       are stated. S4 then changes the copy order so that two pages in opposite directions are read at once
       (sections 5.5 and 7).
     - workload
     - closed: workload, 1,044 cycles a page, at 4151d82
   * - R5
     - A registered ``axi_clk_phase`` makes the clock gate pass the core edge after the partner's AXI edge, which
       leaves the AXI port about 1 ps, unseen by block timing.
     - medium
     - The phase drives the gate's enable directly and is timed by the clock-gating check against its 445 ps budget
       (section 1).
     - registers, sign-off timing
     - closed: registers passed at 4151d82, gating slack met in R04
   * - R6
     - A core reset alone mid-copy, then a new page in the same slot. Old acknowledgements, read data and write
       completions are counted for the new page, and its data lands in the wrong page.
     - high
     - Every tier command and MMU request carries an epoch bit that flips at each core reset, replies with the old
       epoch are dropped, and a tier write carries its data in its command (sections 7 and 8.3).
     - core_reset
     - closed: core_reset passed at 4151d82
   * - R7
     - A reset falls while valid and ready are high. The ready register holds until the next edge, the driver
       retires a descriptor that the reset clears, and an AXI master waits for a write response forever.
     - high
     - Superseded in part by S5. The asynchronous AND with the reset and its maximum-delay path are gone. Ready and
       valid now fall at a clock edge from the port-enable flop, a transfer at that edge is discarded by the logic
       reset one edge later, and the AXI master is reset with the AXI domain (sections 8.1, 8.2 and 8.4).
     - core_reset, axi_reset
     - closed: core_reset and axi_reset passed at 4151d82
   * - R8
     - A page is released while one of its hits is between the compare and the held-queue write, so the hit is
       never replayed. A page released behind a 200-entry list waits about 200 cycles for its first header.
     - medium
     - A hit still in the fence when the page's end is decided is replayed before the last mark, and a newly
       released page's first header goes ahead of the rest of an older list (sections 5.7 and 5.8).
     - fence pipeline model, block_release
     - closed: block_release and the fence pipeline model passed at 4151d82
   * - R9
     - A reset run shows a miss leaving after 6 cycles while the workload run prints 3, and the latency limit judged
       on the workload alone passes.
     - medium
     - The specification's limits bind the largest miss latency (4) and replay latency (5) over all runs, and every
       run with traffic prints both, counted while the output's ready stays high.
     - every testbench run, sign-off bench check
     - closed: every run prints both figures, held to their limits by sign-off's goals
   * - R10
     - 3% at TT is 21 mV of 0.7 V. A drop of 18.5 mV at TT becomes about 20.5 mV at SS, which is 3.3% of 0.63 V.
     - medium
     - The specification's limits set the power corner to SS.
     - sign-off IR-drop check
     - closed: R04, 1.79% on VDD and 1.68% on VSS at SS
   * - R11
     - The cell limit of 100,000 passes a netlist of up to 150,000 cells against a planned 50,000.
     - medium
     - No change. The limit is a ceiling at twice the planned size, since synthesis settings alone move the count by
       about half. The planned size is met by ``SLOTS``, set from 16 to 48 to the value nearest 50,000 cells.
     - first synthesis run
     - closed: R01, 50,165 cells at 33 slots
   * - R12
     - Hold into the macros at FF has about 62 ps of path against 58 ps of hold and uncertainty, before skew.
     - low
     - None in the plan. Hold buffers are expected at the macro inputs, and the pin channels leave room for them.
     - sign-off hold check at FF
     - closed: R04, hold met at FF with +2.4 ps
   * - S1
     - An access during the copy reloads the old entry, still page X, into the MMU. After X is released and its
       tag clears, a write through that cached entry misses the fence and goes to the freed page. An access
       translated to X and waiting at a stalled ``acc_in`` does the same.
     - high
     - After the invalidate the MMU neither translates through the entry nor reloads it. It acknowledges twice: once
       when the hold begins, which lets the copy start, and once every access translated through the old entry has
       been taken on ``acc_in``. The tag stays active until that second acknowledgement has arrived, so such
       accesses are held and replayed (sections 5.3, 5.8 and 6.3).
     - message model, invalidate_stall, new_translation
     - closed: invalidate_stall and the message model passed at 4151d82
   * - S2
     - A write leaves ``acc_out`` before its page's tag goes active and is delayed in the fabric. The in-flight count
       reaches zero at the pin, the copy reads the line through the tier port, and the late write lands in the old
       page.
     - high
     - After the invalidate acknowledgement the PME raises ``acc_out_drain_valid``, and the copy starts only after
       the logic beyond ``acc_out`` answers that every earlier access is visible to tier reads and writes
       (section 5.4).
     - backpressure, message model
     - closed: block_release and the message model passed at 4151d82
   * - S3
     - Hits fill the held queue to its reserve and ``acc_in_ready`` falls. The MMU's output backs up, it refuses the
       replay that would free entries, and the partition hangs.
     - high
     - ``mmu_replay_ready`` and ``mmu_req_ready`` never wait for ``acc_in_ready``, and the MMU keeps room for at
       least 9 replayed headers apart from stalled accesses (section 6.3).
     - held_full and invalidate_stall, with an MMU model of exactly that room; message model
     - closed: held_full and invalidate_stall passed at 4151d82
   * - S4
     - Page 1 copies A to B and page 2 B to A. Tier A's channel idles for the 100-cycle tier B read latency between
       them, so a pair takes 2,148 cycles, 1,074 per page against the limit of 1,056.
     - medium
     - The copy order changes. Two pages in opposite directions are read at once, one from each tier, and each
       channel alternates between a read and a write (section 5.5).
     - workload
     - closed: workload, 1,044 cycles a page, at 4151d82
   * - S5
     - The reset pin falls 300 ps before an edge, and the asynchronous AND drops ``tierb_cmd_valid`` 200 ps before
       the edge, inside the partner's 610 ps budget. The partner, not in reset, can take a corrupt transfer or go
       metastable.
     - high
     - Assertion is synchronized as well. Ready and valid fall at a clock edge from a flop, the logic is reset one
       edge later, and the outputs are timed as ordinary port paths (section 8.1).
     - core_reset, axi_reset, sign-off timing
     - closed: core_reset and axi_reset passed at 4151d82, no asynchronous path to an output in R04
   * - S6
     - A core reset alone after an entry write, with ten headers held. The PME forgets the page and never sends the
       last mark or a release, so the MMU holds that entry forever.
     - high
     - After each core reset the PME sends an abort request with the new epoch, which ends every hold, and takes no
       access or descriptor until it is acknowledged (sections 6.3 and 8.2).
     - core_reset, message model
     - closed: core_reset and the message model passed at 4151d82
   * - M1
     - Found by the message model. Old translations of a page fill the held queue to its reserve and one more waits
       at ``acc_in``. The single invalidate acknowledgement waits for it, the copy waits for the acknowledgement,
       nothing is released, and the partition hangs.
     - high
     - The invalidate is acknowledged twice, and the copy waits only for the first (sections 5.3 and 6.2).
     - message model, invalidate_stall
     - closed: invalidate_stall and the message model passed at 4151d82
   * - M2
     - Found by the message model. After the last mark the MMU offers a new translation of an address on ``acc_in``
       ahead of the retranslated held write to it, and the write is overtaken.
     - high
     - The MMU offers retranslated replayed headers in the order taken, ahead of every later translation, and takes
       requests in order (section 6.3).
     - message model, new_translation
     - closed: new_translation and the message model passed at 4151d82
   * - M3
     - Found by the message model. An old translation waits at ``acc_in`` across a core reset, misses after the
       reset and lands on the source page after its entry was rewritten.
     - medium
     - A core reset is asserted only with the partition's translated traffic stopped (section 8.2).
     - message model, core_reset
     - closed: core_reset and the message model passed at 4151d82
   * - M4
     - Found by the fence pipeline model. A hit's append writes the next pointer of the entry that the replay reads
       in the same cycle, a read and a write of one address of a two-port macro.
     - medium
     - An append behind the entry being read makes the new entry the head, and no held-queue address is read and
       written in one cycle.
     - fence pipeline model, block_release with an assertion in the macro model
     - closed: block_release and the fence pipeline model passed at 4151d82
   * - T1
     - The driver sees ``QUIET``, stops the traffic and resets the core while ``acc_out_ready`` is low. Up to four
       accesses in the fence pipeline and the miss queue are cleared, and no register showed them.
     - high
     - ``STATUS.ACC_IDLE`` is 1 only while the fence pipeline and the miss queue are empty, and the driver polls it
       after the traffic stops and before the reset, with ``acc_out_ready`` given. ``QUIET`` covers pages only,
       because under steady traffic the pipeline is never empty and a combined bit might never read 1 (sections 4.1
       and 4.2).
     - reset_sequence
     - closed: passes on the patched RTL (run R25) and on both ECO layouts' routed netlists
       (``make pause-bench-netlist``)
   * - U1
     - Every spare input is tied and every output open, so none of the 700 or so spare cells reaches a register,
       macro or port, against the rule that every cell serves the function. No sign-off check flags it, since
       constant outputs are looked for at ports only.
     - high
     - A decision, not a logic change. A block that is taped out needs spare cells so that a later fix changes no
       base layer, and the block's next change is planned as a metal-only ECO on this base. The spares serve later
       fixes, are not part of the design's size and are counted apart in every figure. Releases 1.0 to 1.3 keep no
       spare cell (plan, section 19).
     - the plan's statement and the README's counts, design cells and spare cells apart; the metal-only ECO that
       follows, which must use them
     - closed as a decision: the plan and the README count the 714 spare cells apart (run R29); their use rests
       on the next change, which has not been made
   * - U2
     - A regular grid of 25 to 35 clusters cannot bring the middle of a copy-buffer pin channel, about 19 um from
       the nearest open row, within 25 um of a cluster. No square or staggered grid of 35 clusters or fewer reached
       it, and the fewest that did was 53.
     - medium
     - Cluster places derived from the floorplan by query: one at each end of every macro channel and a staggered
       grid over the open rows, 51 clusters and 714 cells in either grade (plan, section 19.2).
     - the project's own spare check of the largest distance from a site to a cluster, whose fault case leaves out
       one channel-end cluster and must fail
     - closed: 23.98 um and 24.16 um on the two grades' layouts, and the fault case fails (run R29)
   * - U3
     - The frozen check compares only cells with signal pins, so fill never shows as a change, and an ``except``
       name that matches no change fails the check. A goal on cells removed that counted fill would also always
       read 0.
     - medium
     - ``except`` names only the spare flops, the clock tree's new sinks, and the goal on cells removed is none
       (plan, section 19.5).
     - the frozen check of ``pme-spare`` and ``pme-1g-spare``; the check of the committed list against the spare
       stage's changes, with a name dropped and one added as fault cases
     - closed: frozen passes on both grades (run R29)
   * - U4
     - The spare flop was to be the scan twin and also the kit's smallest cell not on the don't-use list, which
       holds ``SDF*``. A script that follows both finds no flop, or places ``DFFHQNx1``, which has no scan pins, so
       a later fix's register could not join a chain without a base-layer change.
     - medium
     - The spare flop is ``SDFHx1`` in the design's flavour, named by the spare stage as the scan swap's cell, which
       the don't-use list keeps out of synthesis only (plan, section 19.1).
     - the project's own spare check of the count by kind and cluster, which fails on any other flop cell
       (fault case: one spare flop made a ``DFFHQNx1``)
     - closed: 102 ``SDFHx1`` on each grade, and the fault case fails (run R29)
   * - U5
     - The mix gave 14 or 15 cells a cluster (an XOR2 or an XNOR2), while the count of 400 to 560 cells for 25 to 35
       clusters assumed 16, so the goal on cells added would have been off by 25 to 70.
     - low
     - One XOR2 a cluster, 14 cells each, and the count, area and goal on cells added derived from the places
       that the floorplan gives: 51 clusters, 714 cells (plan, sections 19.1, 19.4 and 19.5).
     - the plan's table of places and counts against the sign-off's cells added
     - closed: cells_added 714 on both grades (run R29)
   * - T2
     - While the pause is in effect ``desc_ready`` stays high. The driver reads ``DESC_COUNT`` as N, one more
       descriptor is pushed, and the reset discards N + 1 descriptors, of which only N are submitted again.
     - high
     - The driver stops the descriptor source together with the traffic, before it reads ``DESC_COUNT``
       (section 4.2).
     - reset_sequence
     - closed: passes on the patched RTL (run R25) and on both ECO layouts' routed netlists
       (``make pause-bench-netlist``)
   * - T3
     - ``bist_mode`` rises with three descriptors queued. The released pop and head refill do not look at
       ``bist_mode``, so the head leaves the queue, its page is copied through collars that carry March patterns,
       and later heads are read from macros that the BIST controller owns.
     - medium
     - The pause holds the pop in every mode. In bist mode no descriptor leaves the queue and no head is read from
       its macros, with or without the pause, and queued descriptors wait for the core reset after the run
       (sections 4.1 and 10).
     - bist_queued, which must fail on the released RTL and pass on the patched RTL
     - closed: passes on the patched RTL (run R25) and on both ECO layouts' routed netlists
       (``make pause-bench-netlist``)
   * - T4
     - A core reset mid-copy leaves tier replies of the old epoch due, and with ``PAUSE`` at 1 ``QUIET`` reads 1 soon
       after the abort. A second core reset flips the epoch back, a stale write completion is taken as current, and
       the write count wraps, so the tier is never written again.
     - medium
     - No change to the logic, and no count that survives a core reset is added. ``QUIET`` covers only commands
       issued since the last core reset, and the partners' rule of section 8.3 still holds: no reply may be
       outstanding from two resets back (section 4.1).
     - core_reset_replies
     - closed: passes on the patched RTL (run R25) and on both ECO layouts' routed netlists
       (``make pause-bench-netlist``)
   * - T5
     - The driver has seen ``QUIET`` and stopped the traffic. An AXI reset alone clears ``PAUSE``, the head
       descriptor leaves the queue, and the driver's core reset lands on its page in flight.
     - low
     - None in the logic. ``PAUSE`` is reset with the AXI domain like ``LEAD``, and after any AXI reset the driver
       starts the sequence again from its first step. A second reset scheme for one bit would carry more risk than
       a stated sequence (sections 4.1 and 4.2).
     - axi_reset_pause
     - closed: passes on the patched RTL (run R25) and on both ECO layouts' routed netlists
       (``make pause-bench-netlist``)
   * - V1
     - Six descriptors are queued with ``PAUSE`` at 1 and ``bist_mode`` rises. Once the pin falls, some 20 to 400
       cycles before the core reset, the head leaves, and the next head is read from macros that hold the BIST's
       last background: an invalidate for entry 0x1555555 and page 0x555555555, which no descriptor named.
     - high
     - A flop set by ``bist_mode`` and cleared only by the core logic reset holds the pop and the head refill until
       the core reset that follows the run (sections 4.1 and 10).
     - bist_queue_hold, which must fail on release 1.4's RTL
     - closed: passes on the repaired RTL and on both grades' routed netlists, and release 1.5's layouts pass
       their sign-offs (run R38)
   * - V2
     - Page A ends with a release request that waits behind another page's invalidate while ``mmu_req_ready`` is
       low. Its slot is free from the grant, descriptor B takes it, and the request leaves naming B's entry index
       and source page, so the MMU ends no hold, or another.
     - high
     - The slot of a page ended by a release request is free only from the edge at which the request is offered
       on ``mmu_req``, after its fields are taken (section 5.8).
     - release_fields, which must fail on release 1.4's RTL
     - closed: passes on the repaired RTL and on both grades' routed netlists, and release 1.5's layouts pass
       their sign-offs (run R38)
   * - V3
     - 30 held headers of one page replay in 31 cycles, and 50 in 52 cycles when another page with an empty list
       is released during the replay, against one header a cycle.
     - medium
     - The end is decided when the later of the two acknowledgements is taken, whatever the list's length, so the
       final header is never held back, and the read passes to the list behind a newly released page whose list
       is empty (sections 5.7 and 5.8).
     - replay_rate, which must fail on release 1.4's RTL
     - closed: passes on the repaired RTL and on both grades' routed netlists, and release 1.5's layouts pass
       their sign-offs (run R38)
   * - V4
     - No sign-off mode times ``scan_en``: func and bist hold it at 0 and shift at 1, so the 1 GHz flow
       constraints' false path on it rests on a shift timing that does not exist, and the capture protocol, which
       changes ``scan_en`` with the clock stopped, has no settle time.
     - medium
     - From release 1.5 the shift mode files of both grades leave ``scan_en`` free, so its paths to the scan
       enables are timed on ``scan_clk`` against the 4 ns port budget, and the integration notes give the
       measured settle time of each grade (integration notes, section 7).
     - the shift mode of the sign-offs ``pme-repair`` and ``pme-1g-repair``, and ``make repair-scan-enable``
     - closed: both sign-offs time ``scan_en`` in the shift mode and pass, and the settle time is measured on
       both routed layouts (runs R35, R36 and R38)

S5 replaces the part of R7's fix that gated ready and valid asynchronously. R7's own case is still covered, because a
transfer that completes before the port enable falls is discarded with the rest of the domain's state, and the
partners of both domains treat a reset as the end of every transfer in progress. S4 replaces R4's order of one page
after another, and the copy-buffer credit and page time for the new order are derived in the plan, section 11.
