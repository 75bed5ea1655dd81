Protocol models
===============

The miss tracker, the page cache and the fill engine share state that several requesters read and write at once, so we model-checked their protocol before writing the RTL. The pipeline model has since been brought up to the bank arbiter as changed after the RTL freeze, which registers its choice a cycle ahead. Two Murphi models sit in ``model/protocol``. The message model (``tracker_messages.m``) follows a block from the stream to the verdict port as messages between units, with the tracker, the page DMA, the tree lanes, the fill and the ring's enable. The pipeline model (``cache_pipeline.m``) follows the cache side cycle by cycle: lookup queue, tag compare, bank and access stages, bank arbiter, fill row writes, pin counts, victim choice and the release broadcast, with only the stalls and bypasses listed below. ``make model`` runs both with Rumur. It is not part of CI.

Rules for the RTL
-----------------

These rules are binding for the tracker, cache, fill engine and distributor. Most of them close a failure that a model shows when the rule is taken out, as listed under the review findings below. The others are the choices that both models were checked with.

#. A tree lane takes a complete page only when its parent is cached or is the root, topmost level first. A page whose parent is still in the tracker holds no lane. Without this rule the tree lanes fill up with leaves that wait for a parent that never gets a lane.
#. A lookup that misses the tags and every live entry walks up the tree and allocates the missing pages top-down while entries are free. It is answered ``LOOKUP_WAIT`` and joins a waiting list only when its own page has an entry. Otherwise it leaves the lookup pipeline and is tried again once an entry frees, and the pages already allocated for it stay. A miss must never hold the head of the lookup queue, because tree lanes read parent digests through the same queue.
#. Lookups and the parent-in-tracker test match only entries that are not rejected. A rejected entry that still waits for beats is invisible to them, and a new lookup of its page starts a new request.
#. An entry receives from the cycle its request is issued. A return beat lands only while its entry is receiving, or rejected and still waiting for beats, and fewer than 256 beats have arrived. A rejected entry keeps its buffer until its 256th beat. An entry rejected before its request is issued frees at once.
#. In the cycle of a page's last row write the new tag becomes valid, the waiting list is sampled into the registered broadcast and the entry is freed. A lookup that matches the entry in that cycle is answered ``LOOKUP_HIT`` from the new slot.
#. In the cycle a page is rejected its waiting list is sampled into a fail broadcast, and every descendant entry is rejected in the same cycle. A lookup that matches the entry in that cycle must not join the list. It is answered ``LOOKUP_FAIL``, or it is treated as a fresh miss and starts a new request. The models check both.
#. The wake bus carries one broadcast a cycle. A reject that falls in the cycle of a release is held for one cycle, and lookups that match the held entry in the meantime still join its list.
#. A slot's pin count rises for every requester woken with pass and for every child entry that waits on it or is allocated under it, and falls when that requester's repeated lookup, or the child's tree lane, reads the digest. A woken lane's repeated lookup and a tree lane's parent lookup always hit.
#. The victim is the least recently used slot that is not pinned and has no bank read pending. The lookup whose tag compare hits a slot in the choosing cycle, and a child allocated under it in that cycle, count as pending. The victim's valid bit clears in the cycle it is chosen.
#. The fill engine asks for the bank in the cycle before each row write and writes the row only when the registered fill grant is high in its write cycle. Without the grant it asks again, and the row write, the buffer read behind it, the tag update and the release all hold. A0 grants every fill request, so B0 changes only the arbiter.
#. A block truncated by an early ``tlast`` keeps its lane and its tag until its lookup or its wait is answered. Only then does the lane send its fail verdict and free itself.
#. While the engine is disabled, a first beat is taken without a lane and failed at once with a verdict for its tag. Its later beats are dropped.
#. ``tracker_idle`` is 1 only when every entry is free, which includes every rejected entry having received all 256 beats of its request. The core is quiescent when it is disabled and the tracker, lanes, tags, verdict queue, broadcast and fill engine are all idle.
#. The shadow load, which clears every tag and entry, happens only after the ring has seen the core quiescent following a disable.

The message model
-----------------

Each unit keeps its own state and reacts to one message or one internal step at a time, and every interleaving of those steps is explored. A message that the receiving state does not expect is an error. For example, a wake that reaches a lane which is not waiting on that page, a second verdict for one tag, or a beat routed to a lane that holds another tag.

The stream source opens blocks on free tags, at most one per data lane, and keeps a presented beat until it is taken, as AXI4-Stream requires. It may put ``tlast`` on a first beat, which makes a truncated block. The distributor claims lanes, routes later beats by tag and fails first beats while disabled. A lane looks up its leaf page, waits, takes its wake, repeats its lookup and sends its verdict. The tracker walks and allocates, queues page requests in order, counts return beats, offers complete pages to the tree lane, rejects in cascade and releases. The page DMA takes requests into a pool and returns their beats in any order and at any time. One run adds a duplicated beat and a stray beat (a beat to a buffer with no request outstanding). A tree lane may find any page corrupt, which is how rejections arise. The fill chooses any unpinned slot as victim and releases the waiters. The ring sets and clears enable, samples the core's enable and quiescent state through its synchronizers, and can be reset on its own. The core sees the ring's enable after an arbitrary delay and loads the shadow on its rising edge.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - block
     - model
   * - data lanes
     - 4 (3 to 5)
     - 2
   * - tags
     - 256
     - 2
   * - tracker entries and pending buffers
     - 6
     - 2
   * - tree lanes
     - 2
     - 1
   * - cache slots
     - 16
     - 2
   * - tree levels
     - 1 to 6
     - 2, and 3 in one run
   * - beats per block and per page
     - 256
     - 2
   * - page requests outstanding at the DMA
     - 6
     - 3

Two entries, one tree lane and two slots are the smallest sizes at which a cold miss fills the tracker, a second miss has to retry, the tree lane can be taken by a leaf and a fill has to evict. A two-level tree has the top page and two leaves. The three-level run adds one middle page between them.

The pipeline model
------------------

One rule firing is one clock cycle. Its inputs are at most one new lookup, at most one tracker event (a page verified, rejected, or a rejected page drained) and the victim, which may be any slot that the rules allow. Everything is computed from the registered state and written at the end of the cycle, as in the RTL.

The bank arbiter decides a cycle ahead. It takes the banks that the lookup side and the fill ask for in one cycle and registers its choice, so both grants come from flops and are valid in the cycle of the access. When both ask for the same bank, A0 grants the fill, and B0 grants the lookup unless the fill has already lost once. The tag stage compares the head lookup with the tag table and the tracker entries. A hit moves on to the bank stage, which asks for its bank, and then to the access stage, where the row is read if the lookup grant is high. A read that lost asks again from the access stage and holds the bank and tag stages behind it. This is the only lookup stall. The read answers its lookup and releases a woken lane's pin. A match with an entry joins its list, and a miss allocates a free entry or goes back to the tail of the queue. The two bypasses are the hit on an entry whose last row is written in that cycle and the fail for an entry rejected in that cycle.

The fill follows the fill engine's phases. In READ_HIGH, the cycle after its choice, the fill writes the tag and asks for nothing. READ_LOW asks for the bank, and in the WRITE cycle after it the row is written if the fill grant is high. A write that lost stays in WRITE and asks again. A granted write goes back to READ_LOW for the next row. On the last row it sets the tag, samples the waiters into the broadcast, raises the pin count and frees the entry instead. The row is written at the slot and row held in the arbiter's flops, not from the fill's own state, so a grant that reaches the fill in the wrong cycle fails a check. The broadcast reaches the lanes in the next cycle, and woken lanes queue their repeated lookups.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - block
     - model
   * - requesters
     - 7
     - 2, and 3 in the three-lane runs
   * - tracker entries
     - 6
     - 2
   * - cache slots and banks
     - 16 in 8 banks
     - 2 in one bank, or 3 in two banks
   * - rows per page
     - 128
     - 2
   * - pages
     - any
     - 3
   * - lost requests before a B0 fill wins
     - 3 (granted on its fourth request)
     - 1

The block grants a B0 fill on its fourth request, after three lost ones. Each lost request needs one more lane that asks for the same bank in the next cycle, and while a page is filled at least one lane waits on it. Two lanes therefore never bring a fill that has lost once up against a lookup again. The model grants the fill after one lost request, which three lanes can reach, and this exercises the same stall and the same counter reset. The three-lane B0 runs carry a cover that fails them unless an aged fill takes the bank from a lookup. A trial outside ``make model`` with four lanes, five lookups and the fill granted after two lost requests was stopped unfinished after about five minutes with 2 threads, so two and three lost requests are left to the arbiter and cache unit benches (Linnet-HTV verification, section Unit benches).

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - property
     - model
   * - ownership
     - at most one live entry per page, and a live entry's page is never also cached
     - message
   * - ownership
     - a return beat from a request lands only in the buffer of that request's page (not checked in the run with a duplicated and a stray beat)
     - message
   * - ownership
     - a slot's pin count equals the woken lanes and child entries that still have to read it
     - both
   * - ownership
     - a slot under fill is invalid, and its rows are written only by that fill
     - pipeline
   * - ownership
     - a fill row is written only in the fill's write cycle, at the slot and row that the fill asked for, and only once
     - pipeline
   * - data
     - a lane reads a digest only from a fully written slot of its own page, verified under its own configuration
     - both
   * - data
     - a tree lane reads its parent digest only from the parent's fully written slot
     - message
   * - data
     - a valid tag that no fill is writing has every row of its page
     - both
   * - order
     - no requester joins a waiting list after the list has been sampled, and no entry frees with a requester on its list
     - both
   * - order
     - a wake reaches only a requester that waits on that page, and a requester waits on one list at most
     - both
   * - order
     - no page request leaves before its parent's, and a tree lane takes the topmost eligible page
     - message
   * - order
     - one verdict per block, for a busy tag
     - message
   * - order
     - an aged B0 fill is never refused the bank, and in the three-lane runs one takes it from a lookup
     - pipeline
   * - deadlock
     - in a bounded run every state with no move left is quiet (no lane, tag, entry, request or fill busy)
     - both

A page with any row that did not come from its own request never matches. This stands for SHA-256, so that the cache cannot take a wrong page in the model unless a beat lands in the wrong buffer. The budgeted runs give the stream a fixed number of blocks and the ring a fixed number of enables, so every run ends. Rumur then reports any state without a move that is not quiet as a deadlock. The pipeline model uses Rumur's default deadlock check, which also catches a state that only repeats itself.

Results
-------

.. list-table:: ``make model`` with 2 threads
   :header-rows: 1

   * - run
     - settings
     - states
     - rules fired
     - seconds
   * - ``messages``
     - unbounded stream and ring
     - 6,462,276
     - 37,192,156
     - 184
   * - ``messages_drain``
     - 3 blocks, 2 enables, deadlock check
     - 7,058,138
     - 39,802,277
     - 216
   * - ``messages_returns``
     - 2 blocks, 1 enable, a duplicated and a stray beat
     - 4,772,644
     - 32,387,960
     - 166
   * - ``messages_resets``
     - 3 blocks, 2 enables, stream fragments, one core reset
     - 15,301,972
     - 95,301,548
     - 515
   * - ``messages_deep``
     - three levels, 3 blocks, 2 enables
     - 17,799,686
     - 101,286,317
     - 545
   * - ``messages_deep_unbounded``
     - three levels, unbounded stream and ring
     - 13,743,929
     - 79,489,694
     - 410
   * - ``pipeline_a0``
     - A0, 3 slots in two banks
     - 219,985
     - 1,647,490
     - 18
   * - ``pipeline_b0``
     - B0, 3 slots in two banks
     - 219,985
     - 1,647,490
     - 18
   * - ``pipeline_a0_three_lanes``
     - A0, 3 lanes
     - 641,170
     - 7,722,915
     - 71
   * - ``pipeline_b0_three_lanes``
     - B0, 3 lanes, aged grant covered
     - 639,586
     - 7,719,747
     - 71
   * - ``pipeline_a0_drain``
     - A0, 4 lookups, deadlock check
     - 88,761
     - 603,452
     - 6
   * - ``pipeline_b0_drain``
     - B0, 4 lookups, deadlock check
     - 88,761
     - 603,452
     - 6
   * - ``pipeline_b0_three_lanes_drain``
     - B0, 3 lanes, 4 lookups, deadlock check, aged grant covered
     - 348,141
     - 3,634,217
     - 38
   * - ``pipeline_refetch``
     - A0, 4 lookups, refetch in the reject cycle
     - 88,917
     - 605,012
     - 6

The runs in the table all pass. The figures come from one run of ``make model`` with ``THREADS=2`` on a shared 15-core machine, which took about 43 minutes, most of it in the message runs. Three of those took longer than five minutes with 2 threads. The message model has not changed since the previous ``make model`` with the default 8 threads, in which the same six runs reached the same states in 38 to 129 seconds. Each run that must fail stopped with its expected error within 30 seconds. Its state count varies between runs, because the checker works in parallel.

In the three-lane B0 runs the cover of the aged grant is hit 864 times, and 336 times with four lookups. In the two-lane run that carries the cover (``aged_grant_two_lanes``, with four lookups) no lookup ever loses to an aged fill, and the two-lane A0 and B0 runs reach the same number of states.

Review findings and hazards
---------------------------

Every fix has a constant in its model. Setting it to ``false`` must make the run named below fail, and ``run.sh`` checks that it does. Each counterexample is written as a scenario in ``tests/cases/protocol`` for the testbench to replay.

.. list-table::
   :header-rows: 1

   * - hazard
     - constant
     - run
     - counterexample
     - scenario
   * - DR-1 tree lanes held by leaves
     - ``FIX_PARENT_READY``
     - ``dr1_parent_ready``
     - deadlock after a leaf returns before the top page and takes the only tree lane
     - ``dr1_leaves_before_parent``
   * - DR-3 hit on a slot under refill
     - ``FIX_VICTIM_INVALID``
     - ``dr3_victim_invalid``, ``dr3_pipeline``
     - a walk anchors a child at the old tag of a slot under refill, and its tree lane reads a row of the new page. In the pipeline a lane hits the old tag and reads a new row.
     - ``dr3_walk_over_refilled_slot``, ``dr3_lookup_during_refill``
   * - DR-4 join after release
     - ``FIX_RELEASE_HIT``
     - ``dr4_release_hit``, ``dr4_pipeline``
     - a second lane joins the list in the cycle of the last row write and is never woken
     - ``dr4_lookup_at_last_row_write``
   * - DR-6 late beats in a reused buffer
     - ``FIX_REJECT_DRAIN``
     - ``dr6_reject_drain``
     - a child rejected with no beats returned frees its buffer, the top page is refetched into it, and the child's first beat lands there
     - ``dr6_late_beats_after_reject``
   * - DR-8 reload under work in flight
     - ``FIX_CONFIG_LOCK``
     - ``dr8_config_lock``
     - the ring resets and enables again with a request out, and its beat lands in the page fetched under the new shadow
     - ``dr8_enable_before_idle``
   * - disable in mid-traffic
     - ``FIX_DISABLED_FIRST``
     - ``case1_disabled_first``
     - deadlock with a first beat waiting at the head and another block still missing its last beat
     - ``disable_first_beat_mid_traffic``
   * - B0 fill without stall logic
     - ``FIX_FILL_STALL``
     - ``case2_fill_stall``
     - under B0 a row write loses the bank, the fill moves on and the tag turns valid with an old row
     - ``fill_stall_b0``
   * - lookup of a draining rejected page
     - ``FIX_SKIP_REJECTED``
     - ``case3_skip_rejected``
     - the next block's lookup joins the rejected entry, which frees with it still on the list
     - ``lookup_of_draining_page``
   * - re-enable with beats outstanding
     - ``FIX_IDLE_DRAINED``
     - ``case4_idle_drained``
     - quiescent is reported while a rejected child still waits for a beat, the enable clears it, and the beat lands in the next page of that buffer
     - ``reenable_with_draining_entry``
   * - stale wake of a truncated block
     - ``FIX_TRUNCATE_WAIT``
     - ``case5_truncate_wait``
     - the truncated block frees its lane while on a waiting list, and the next block on the lane joins a second list
     - ``truncated_block_stale_wake``
   * - hit in the victim-choice cycle
     - ``FIX_HIT_GUARD``
     - ``hit_guard``, with ``READ_HIGH_CYCLE`` off
     - under A0, with a fill that asks right after its choice, the slot hit in the tag stage is chosen in the same cycle, the fill's first request wins the bank while the read asks from the bank stage, and the read returns row 0 of the new page
     - ``hit_during_victim_choice``
   * - lookup in the reject cycle
     - ``FIX_REJECT_FAIL``
     - ``reject_fail``
     - the lookup joins the list in the cycle the fail broadcast samples it
     - ``lookup_in_reject_cycle``
   * - release and reject in one cycle
     - ``FIX_ONE_BROADCAST``
     - ``one_broadcast``
     - the reject's wake is lost and its waiter never gets a verdict (deadlock)
     - ``release_and_reject_same_cycle``
   * - duplicated return beat
     - ``CHECK_LANDING`` with ``DUPLICATES=1``
     - ``duplicate_landing``
     - a duplicate completes the count early, the page fails and its buffer is reused, and the real last beat lands in the next page
     - ``duplicate_beat``

The five further mode-change and pipeline cases of the design review are all confirmed by the models, and each stated fix closes its hazard. Disabling in mid-traffic deadlocks exactly as described. The fill stall matters only for B0, because an A0 fill never loses the bank, and with ``FIX_FILL_STALL`` off A0 still passes (run ``case2_fill_stall_a0``). A lookup of a draining rejected entry waits forever. Clearing entries with beats outstanding lets those beats land in new pages. A truncated block that gives up its lane leaves its requester id on a waiting list, and the next block on that lane receives the stale wake.

The last four rows were found by the models. The hit guard was not in the plan. The plan clears the victim's valid bit when it is chosen, which protects lookups that compare later, but not one that has already hit and waits for the bank behind the fill. With the fill engine as built, READ_HIGH puts the fill's first request a cycle after the read's, so the read always gets its bank first. Switching the guard off alone therefore gives no counterexample (run ``hit_guard_read_high`` passes). We keep the guard, because rule 9 also needs it for a child allocated under the victim in the choosing cycle, which this model does not have, and because the margin is only one cycle of the fill engine. With ``READ_HIGH_CYCLE`` off the model asks a cycle sooner, and A0 then fails without the guard. B0 is safe from it by priority (run ``hit_guard_b0`` passes with the early request). The reject-cycle bypass and the single broadcast follow from the wake interface, which has one pass bit. The duplicated beat is a limit rather than a fault. The beat counter cannot tell a duplicate from a real beat, so the page fails, and the real last beat can later land in the next page of that buffer, which fails as well. No wrong page passes, and the engine recovers. The integration rule should therefore ask the page DMA to return every beat of a request exactly once.

Three more runs show that the grant checks and the cover can fail. With ``ASK_AFTER_GRANT`` set the fill also asks in a granted write cycle, which the RTL's ``!fill_grant`` term rules out. The extra grant then arrives in the next row's READ_LOW and gives "fill granted twice for one row" (run ``fill_ask_after_grant``). With one row a page it arrives after the fill has finished and gives "fill written outside its write cycle" (run ``fill_ask_after_last_row``). The cover of the aged grant is not hit with two lanes (run ``aged_grant_two_lanes``).

Decisions
---------

We had to decide the following while writing the models. Each decision is either taken from the RTL as written or is a superset of what the RTL may do.

* The victim is any slot that the rules allow, not only the least recently used one. The fill takes any verified page, not only the oldest. The tree lane takes any topmost eligible page, whatever the buffer number.
* A walk allocates one page per step, the topmost missing one, and other units may act between its steps. This covers a walk that takes several cycles.
* A lookup with no entry for its own page is not answered and stays at its port. The RTL marks it blocked until an entry frees, which is one of the orders the model allows.
* Data are page identities. A page whose rows all came from its own request may still be found corrupt, which stands for a bad copy in flash.
* The ring's view of the core and the core's view of the ring change after arbitrary delays, which covers every synchronizer latency. A ring disable needs the ring to have seen the core enabled.
* A core reset clears the stream source and the page DMA with the core, because they share ``rst_n``.
* In the pipeline model the wake reaches the lanes one cycle after the sample. The RTL registers it over more stages, which changes nothing while a woken requester stays in its waiting state until the wake arrives.
* A B0 fill wins after one lost request in the model, three in the block.

What the models leave out
-------------------------

The models do not hash. The lane FIFOs, hashing time, verdict latency, the verdict queue's priority of hits and the order of verdicts are left out, and so are the block-count check, counters, ring frames and test modes. Resets are instantaneous, so their minimum length is not checked here.

The pipeline model has no tree lanes or DMA. Its tracker is reduced to events, so walks, cascades and buffers are covered by the message model only. Its requesters are two or three data lanes, and a tree lane's parent lookup, which is pinned, behaves like a woken lane's. It has no child entries either, so the part of rule 9 that counts a child allocated in the choosing cycle rests on the same argument as the hit, and no run checks it. The bank and access stages carry only reads. In the RTL they also carry answers that need no read and never ask for a bank. The match stage is folded into the tag compare. The arbiter's flops hold only the fill's slot and row, and a lookup read takes its slot from the access stage, so only the fill's registered address is checked against its requester. ``cfg_clear`` and reset during a fill are not modelled, so the ``!cfg_clear`` term of the fill request is not checked here.

The deadlock check covers bounded runs only. Starvation under endless traffic is not checked, for example a lookup that keeps retrying while other misses take every free entry.

Running the models
------------------

``make model`` calls ``model/protocol/run.sh``, which needs the Debian package ``rumur`` and ``gcc``. Each run copies a model into ``$BUILD`` (``build/model`` by default), sets its constants, generates the checker and compiles it with ``-O2 -mcx16``. ``THREADS`` sets the checker threads (8 by default). A run name as argument runs only that run. The script prints one line per run with its states, rules fired and seconds, and the error for runs that must fail. For a run that must fail, the expected error can also be a cover that was not hit. Two runs pass ``--threads 1``, so that the search stays breadth-first and the shortest trace, with the expected message, is found first. The script exits with 1 if any run passes or fails against its expectation, and it stops a run after ten minutes and counts it as failed. With the default 8 threads every run must finish within five minutes, and a model that grows past that is cut down here first.

Scenarios in ``tests/cases/protocol`` use one event per line. ``stream first tag=T block=B`` sends a first beat (``tlast`` makes it the only beat) and ``stream rest tag=T`` the other 255 beats with ``tlast`` on the last. ``return page=L/I beats=A-B`` returns those beats of the request for level ``L``, index ``I``, and ``corrupt`` spoils the data. ``expect`` lines state what must follow. ``ring`` lines are ring accesses. Lines with ``cycle`` are for the cache unit testbench and count from the first event of the scenario. Each file ends with what goes wrong without the fix.
