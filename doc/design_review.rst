Design review
=============

The plan of Linnet-HTV was reviewed before design work by readers who had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. Every finding below was fixed in the plan, and the fix is part of Linnet-HTV block specification. The last column names the bench run, model or flow run that covers the case, with its result at the time of writing. Bench runs are those of Linnet-HTV verification, and flow runs are recorded in runs/.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - In a cold two-level tree both leaf pages return before the top page. Each tree lane hashes a leaf and holds it while waiting for the parent digest, and the top page never gets a lane.
     - critical
     - A tree lane takes a page only when its parent is cached or is the root, topmost level first. A page with a pending parent waits in its buffer.
     - bench run cold and the message model, both pass
   * - DR-2
     - A tag is reused right after ``tlast`` while its first block waits on a miss. The new beats join the old block, or two verdicts leave under one tag.
     - critical
     - A tag is busy from its first beat until its verdict is accepted, and a first beat of a busy tag waits.
     - bench runs races and backpressure, pass
   * - DR-3
     - The fill engine overwrites the victim slot row by row while its old tag is still valid, and a hit on the old page reads a new row.
     - critical
     - The victim's valid bit clears when it is chosen, and the new tag becomes valid with the last row write.
     - bench run races, the cache unit bench (refill) and the pipeline model, pass
   * - DR-4
     - A lookup matches a tracker entry in the cycle of its last row write and joins the waiting list after the broadcast sampled it, so the lane is never woken.
     - critical
     - The slot becomes valid in that cycle and a lookup that matches the completing entry is answered as a hit.
     - bench run races, the cache unit bench (last_write) and the message model, pass
   * - DR-5
     - With 1 KB lane FIFOs a block-serial source keeps the stream waiting on one lane and reaches only about 1 GB/s, a third of the planned rate.
     - major
     - The interface gives the source rule for the planned rate (Linnet-HTV interface, section Integration rules), and the bench measures a rotating and a block-serial source.
     - bench runs workload (1410 cycles a block) and serial (3128), pass
   * - DR-6
     - A child page is rejected mid-return and its buffer is given to a new page, and the remaining beats overwrite the new page. A beat after the compare could also change what is filled.
     - critical
     - Beats are taken only while the entry is receiving with fewer than 256 beats, a rejected entry keeps its buffer until its 256th beat, and the page DMA shares ``rst_n``.
     - bench run corrupt and the message model, pass
   * - DR-7
     - With the pending-buffer clock gate closed, ``rst_n`` leaves a beat count of 137 in place and the next page is hashed short.
     - critical
     - Each domain's reset is ORed into the enable of every clock gate in that domain.
     - bench run reset_core and the four-state reset simulation, pass
   * - DR-8
     - The ring disables, writes a new root and enables again before the core has drained, so pages in flight and cached pages are checked against the wrong tree.
     - critical
     - The configuration stays locked and enable is refused until the core reports quiescent, and the shadow load clears every slot tag and tracker entry.
     - bench runs config and reset_ring, pass
   * - DR-9
     - A misplaced ``tlast`` leaves a lane waiting for the next one, or a fragment after a core reset is taken as a new block.
     - critical
     - A block ends at its 256th beat or an earlier ``tlast`` and fails if they differ, and ``s_axis_tuser[40]`` marks the first beat so fragments are dropped.
     - bench run framing, pass
   * - DR-10
     - Boundary flops on a synchronous reset clear only at the end of the reset tree, so beats are taken after ``rst_n`` falls.
     - major
     - Every port ``ready`` and ``valid`` is gated directly by the reset synchronizer output.
     - bench run reset_core, pass
   * - DR-11
     - Two rows of 84 um banks need 168 um of height before any channel, more than a 160 um quadrant of the first outline.
     - critical
     - The outline became about 340 by 300 um, with the two bank rows stacked in the west leg and the data lanes north of them.
     - flow runs lanes3-place and base-place, legal placement
   * - DR-12
     - With the port at T+3 and one verdict a cycle, the fifth of five lanes that finish together leaves at T+7, past the bound of 6.
     - critical
     - The chaining addition and the compare share T+1 and the port register is at T+2, with hit verdicts ahead of woken ones.
     - latency simulation at ``DATA_LANES`` 5 and bench run workload, pass (latency 2)
   * - DR-13
     - 3,532 macro inputs with 50 ps of hold would need about 17,700 hold buffers, which the cell budget left out. The unit sum was also misstated (37,800 against 43,000).
     - major
     - The SRAM clock pins hang on the register tree about 100 ps early, the unit budget is 43,000, and ``DATA_LANES`` is corrected with the placed growth.
     - clock tree run with a count of hold buffers at the macros, not run yet
   * - DR-14
     - A 10 ns ring port budget against the 10 ns shift clock leaves a negative margin.
     - major
     - The port budgets bind ``func`` only, and in ``shift`` every port's budget is 40% of the period.
     - ``signoff run --early`` in both modes on run base-place
   * - DR-15
     - The ``a`` path of the SHA-256 round adds five operands and needs three carry-save levels, not one as first written.
     - minor
     - The round budget reads carry-save adders and one carry-propagate adder on each path. The estimate of about 0.65 ns against 1.15 ns still holds.
     - SHA-256 core synthesized alone (+40 ps without wires) and placed in the block (base-place, -57.0 ps)

Further cases
-------------

A further reading of the plan found five more cases. The plan was fixed for each in the same way, and the fixes are among the rules in Protocol models, section Rules for the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The engine is disabled in mid-traffic while a first beat of a new block waits at the head of the stream. ``tready`` is shared, so the beats of the open blocks behind it are never taken, and the core never goes quiescent.
     - critical
     - While disabled, a first beat is taken without a lane and failed at once, and its later beats are dropped.
     - bench run config and the message model, pass
   * - SR-2
     - In A0 the fill always wins its bank. Flat synthesis would then remove the fill engine's stall logic, and the B0 ECO, which changes only the arbiter, would leave a fill that writes only some rows.
     - critical
     - The fill grant stalls the row write, the buffer read, the tag update and the release, and the arbiter's hierarchy is kept through synthesis.
     - B0 arbiter unit test and bench on the B0 RTL pass; the pipeline model fails B0 without the stall; the B0 netlist check is not run yet
   * - SR-3
     - A lookup matches a rejected page whose late beats are still draining and joins a waiting list that was already answered, so it waits forever.
     - critical
     - Rejected entries are left out of lookup matching and out of the parent test, and the lookup starts a new request.
     - bench run corrupt and the message model, pass
   * - SR-4
     - A re-enable clears a rejected entry whose late beats are still outstanding, and the old beats land in a new page.
     - major
     - The tracker reports idle only when every entry is free with all 256 beats received, so enable is refused until then.
     - bench run config and the message model, pass
   * - SR-5
     - A block truncated by an early ``tlast`` frees its lane at once, and the wake for its page then reaches the next block on that lane.
     - critical
     - The truncated block keeps its lane and tag until its lookup or wait is answered, then fails and frees the lane.
     - bench run framing and the message model, pass

Changes after the RTL freeze
----------------------------

The B0 trials on the A0 tree database showed that the A0 structure could not take the B0 arbiter, so the arbiter's choice was registered a cycle ahead (commit dd3ea01). The change was reviewed in the same way by a reader who had not written it, with cycle tables from the RTL and simulations of their own. That review found SR-7, fixed in commit b0395ee, and worked the other cases without a fault: lookup and fill on one bank in every phase of a row write, reads that lose and retry, the B0 rule on more than one bank, ``cfg_clear`` and ``rst`` in each phase of a fill, and the paths from the arbiter's requests, of which none reaches an output without a flop.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-6
     - The B0 ECO trial on the A0 tree database missed setup by 388 ps at SS. The A0 fill grant was a buffered copy of the fill request, and the fill engine's stall logic hung on it. The B0 grant depends on the lookup's bank and the age counters and arrived about 400 ps after the clock, and the A0 logic behind it, which the ECO may not change, took about 900 ps more.
     - critical
     - The arbiter chooses a cycle ahead from the requests for the next cycle. Its choice, both grants and the bank controls leave flops, the fill engine asks in the cycle before each row write, and the page cache has an access stage for reads.
     - B0 trial on the new tree database (runs/b0-trial.rst), the arbiter and cache unit benches, the bench on A0 and B0 RTL, and the pipeline model
   * - SR-7
     - With the access stage a WAIT answer reaches its lane four cycles after the join, or five behind a read that lost its bank, but the wake still left three cycles after the release. A lane that joined one cycle before the last row write or the reject saw its wake with its WAIT, ignored it and never woke.
     - critical
     - The wake leaves five cycles after the release or the reject.
     - cache unit bench run last_write, which failed in every seed before the fix and passes now. The join behind a read that lost its bank was shown only in the review's own simulation, not in a committed test

Speed grade at 900 MHz
----------------------

The plan for a 900 MHz grade of both revisions, closed on the same layouts as the 800 MHz part, was reviewed against the specification by a reader who had no part in it, with the grade's limits and the order of the work. The review found five faults, and each now has a check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - A register added between the lane cores and ``u_verdict_queue`` for 900 MHz moves the fifth of five simultaneous hits to T+7, while the bench's ``verdict_latency``, which counts a lone hit as 2 cycles, still reads 2.
     - serious
     - Any stage on the hit verdict path needs an own check that measures the fifth of five simultaneous hits from its lane's final round at five lanes against 6, and that fails on a copy with one more stage.
     - No stage has been added: the grade runs on the released RTL, whose five-lane timing ``make lanes5`` measures.
   * - GR-2
     - The port register window is 5% of the period, 55.6 ps at 1111 ps against 62.5 ps at 1250 ps. The flow balanced to 40 ps and its clock ECO acted above 55 ps, so a layout could pass at 800 MHz and fail at 900 MHz.
     - serious
     - The balance on global routes works to 33 ps and the clock ECO acts above 48 ps, and the specification and the integration notes give 55.6 ps.
     - sign-off's clocks group of ``linnet_htv_900`` and ``linnet_htv_b0_900``
   * - GR-3
     - Locking every clock route during the B0 ECO's detailed route conflicts with the age flops, which join existing leaves, so at least four leaf nets must gain wires.
     - serious
     - Every clock net is locked except the leaves that take the 16 age flops. Those keep every A0 wire and only gain branches.
     - ``make b0-route-diff``, with the hold of the registers on those leaves at SS and FF
   * - GR-4
     - ``linnet_htv_b0.toml`` left out the power sources, so B0's drop was fed at its M9 pins and read 1.33% where A0 read 1.64% at the same power. At 900 MHz the gap would hide about a third of a point against 2%.
     - minor
     - Both B0 configurations include the same feed points as A0's.
     - sign-off's ir check of ``linnet_htv_b0`` and ``linnet_htv_b0_900``
   * - GR-5
     - Nothing checked that clock buffers are LVT. The SLVT checks counted only the share of all cells, and release 1.1 passed with two SLVT clock repeaters.
     - minor
     - ``scripts/slvt_share.py`` also fails on any SLVT cell on the clock network and on any SLVT register or clock gate, and ``flow/clock_lvt.tcl`` swaps such cells to their LVT twins after the tree, the global route stage and in the clock ECO.
     - ``make final-slvt`` and ``make b0-final-slvt``. On release 1.1's A0 netlist the check fails with 518 SLVT cells on the clock network, the two repeaters ``wire15797`` and ``wire15798`` and 516 of the tree builder's dummy loads.
