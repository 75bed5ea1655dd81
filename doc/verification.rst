Linnet-HTV verification
=======================

The block is verified at its ports by a self-checking testbench, ``linnet_htv_tb``, written from Linnet-HTV interface and not from the RTL. It stands in for the parts around the block: the read data path that sends blocks and takes verdicts, the page DMA that serves page requests, and the ring master. It builds its own hash tree, computes every digest with its own SHA-256 and decides each verdict before the block is sent. Three small simulations cover what the main bench cannot. A build with five data lanes checks the hit latency of DR-12, a four-state run in Icarus checks that no control output is unknown after reset, and builds of the B0 copy with four and five data lanes reach the arbiter's aged grant. A reference model in Python gives the same verdicts at the level of transfers.

How a block is checked
----------------------

Each run reads ``LANES`` once the ring is out of reset and sizes its traffic from it: the blocks it keeps open, the all-lanes-busy workload and the expected register values. The bench has no lane count of its own, and ``races`` checks the figure against the stream port (see Checks). Each run sets a salt, a geometry and a list of blocks, and the bench builds a sparse tree from them. Only the pages on the paths of those blocks are real, and every other entry is random. Root, salt and level bases go to the block over the ring, and the bench enables it.

When a run queues a block, the bench generates its 4 KB from the block number and a variant, hashes the salt and the data, and compares the digest with the leaf entry in its tree. That fixes the expected verdict. A block also fails when its framing is wrong, when its number is at or above ``BLOCK_COUNT``, or when its first beat meets a disabled engine. Runs that corrupt a page mark the blocks waiting on it as failing, and every run waits for those verdicts before it asks for the page again, so no expectation depends on timing inside the block. For a block whose first beat is taken just as the core comes out of reset, the bench accepts either verdict and counts the block's later beats as dropped only if it failed.

The block generator and the hash format are shared with ``model/htv_model.py``. At start the bench hashes ``abc`` and block 300 under the salt 00 to 1f and compares both digests with the ones the model prints (``python3 model/htv_model.py --digest 300 0``). The bench SHA-256 is a class function, because Verilator would otherwise unroll its rounds into every caller.

The page DMA takes requests and returns the 256 beats of each in sequential, random or reverse order. It serves the oldest, the newest or a random request first, after a random delay and with random gaps. By plan it flips one bit of a page, sends one row twice in place of another (the missing row then comes late), sends a 257th beat, holds a request after a given number of beats, or sends stray beats to idle buffers. The stream source sends a block's first beat only while fewer than ``LANES`` blocks await their verdicts, unless a run allows more to make the port stall, and rotates among the open blocks in runs of a set length. A block can be offered early on a tag that is still busy, cut by a reset, or sent as fragments. When a tag is reused early, one of its two blocks is built to fail, so the order of their verdicts shows in the pass bits.

Checks
------

Every check stops the run with ``BENCH FAIL`` and the reason.

===================== ==========================================================================================
port                  checks
===================== ==========================================================================================
data stream           ``s_axis_tready`` low while ``rst_n`` is low; after a first beat of a busy tag, at most one
                      more beat until that tag's verdict has been accepted; with every lane waiting on a
                      page, at most two beats of a further block; ``STREAM_DROPS`` equals the beats the bench
                      sent that must drop
verdicts              low while ``rst_n`` is low; tag, pass and valid hold until ``verdict_ready``; exactly one
                      verdict for every block that no reset dropped, with the expected pass bit; the two
                      blocks of a reused tag in stream order; ``PASSED`` and ``FAILED`` match
page requests         low while ``rst_n`` is low; fields hold until ``preq_ready``; the buffer is 0 to 5 and has
                      no beats still to come; the page lies on a configured level and in range; its parent was
                      requested earlier since the last shadow load; no page is requested again while it is
                      still being received, except in runs that reject pages; ``PAGE_REQUESTS`` matches
page returns          ``pret_ready`` low in reset and high from 8 cycles after ``rst_n`` rises;
                      ``RETURN_DROPS`` equals the stray, late and fragment beats sent
ring                  ``ring_out_valid`` low in ring reset; every word comes back with one fixed latency; an
                      executed frame keeps its fields and gains ``DONE``, a frame for a later node loses one
                      ``HOPS``, and frames with ``OP`` 0 or 3 or ``DONE`` set pass unchanged; a write keeps its
                      data word; ``NOT_READY`` only on reads, with data 0; ``REFUSED`` exactly where the lock
                      applies; registers read back as written; writes sent during a ring reset have no
                      effect and never come out; after the release 1 to 7 words are dropped and the first
                      word kept starts a frame
counters              read once traffic has stopped, until two snapshots agree; ``PAGE_REJECTS`` within the
                      run's bounds; ``CACHE_HITS`` plus ``CACHE_MISSES`` at least the lookups made
===================== ==========================================================================================

A watchdog ends every run, and each wait has its own limit in cycles.

Runs
----

The runs are the plusargs entries of the bench in ``design.json``, which the sign-off command allows twelve of. Each is a few tens of thousands of ``clk`` cycles, and all twelve take about 9 s with Verilator.

====================== ====================================================================================
run                    what it covers
====================== ====================================================================================
``workload``           two levels; two blocks missing on each of two leaf pages; one hit alone as reference;
                       16 hits with all lanes busy, 32 beats on opening then runs of 8, which must add
                       exactly 16 to ``CACHE_HITS`` and nothing to ``CACHE_MISSES``; figures
                       ``block_cycles`` and ``verdict_latency``; the activity for power
``serial``             one level; five whole blocks one after another; figure ``serial_block_cycles``
``cold``               six levels; two blocks sharing the top three levels and a third on the first's leaf,
                       nine requests, returned newest first so that leaves complete before their parents
                       (DR-1); a later block on a cached leaf makes no request
``corrupt``            three levels; the top page stays cached while the two slots older than it are
                       evicted, and a new level-1 page then costs two requests (see Slot age); a corrupt
                       level-1 page fails both blocks below it and its waiting leaf; the pages are fetched
                       again and pass; a corrupt leaf page checked on the second tree lane while the first
                       is busy; a corrupt block; a page with a duplicate row; a late beat after a good
                       page; strays to idle buffers, then a page through them; six rounds of three blocks
                       that fill all six tracker entries, with a different one of the six pages corrupt in
                       each round; a block beyond ``BLOCK_COUNT`` with no request (DR-6)
``framing``            early ``tlast`` with beats after it, late and missing ``tlast``, one-beat blocks, a
                       fragment, a block out of range; a good block on every lane afterwards; ``rst_n`` part way
                       through a block and its remaining beats as fragments (DR-9)
``reset_core``         ``rst_n`` with blocks and pages in flight, a page stopped after 137 beats, verdicts held
                       and a first beat and page beats waiting through the reset; ring reads of ``STATUS`` and a
                       counter and a refused disable during the reset; ``rst_n`` while the pending-buffer
                       control idles with a stale count (DR-7); ``rst_n`` with a verdict on the port (DR-10)
``reset_ring``         ``ring_rst_n`` in mid-traffic and mid-frame, with writes sent during it and a read of
                       ``LANES`` in every ring cycle from its release;
                       registers cleared, writes and enable refused until quiescent, blocks in flight pass on
                       the shadow, a new block fails; a new configuration; ``ring_rst_n`` while idle (DR-8)
``reset_min``          both resets at 160 ns from an unreset start with junk on the ring; ``rst_n`` at 160 ns in
                       each ``clk`` cycle of an enable write's crossing; ``ring_rst_n`` at 160 ns in each cycle of
                       two ring periods of counter snapshots and of the enable crossing; both at 160 ns a
                       random time apart
``config``             register read-back, frames for other nodes, unused addresses, idle words inside a
                       frame; locked writes refused; disable with blocks on missing pages and a first beat
                       waiting for a lane; one hit per lane and 40 one-beat blocks failed by the disabled
                       engine while ``verdict_ready`` is low, more than the verdict queue holds, so the stream
                       must stall; a tag reused while disabled, which no lane holds, once at random and then
                       on each of the 256 tags in turn with two more blocks behind it; a first beat after a
                       disable with a block still being sent; new salt, root and geometry; a rejection that
                       leaves a page with beats to come, with enable refused until they arrive; then
                       streams into the disabled engine at one beat a cycle, 24 whole blocks on free tags
                       and then 6144 stray beats, each with 40 STATUS reads that must find the core
                       quiescent and unlocked in at least 32, fail verdicts within 12 cycles of their
                       first beat, and an enable that must be taken within four tries while the stream
                       runs (``+test=disabled_stream`` runs the two streams alone)
``backpressure``       ``verdict_ready`` and ``preq_ready`` random and held low in windows, gaps on both
                       streams, random return order; 18 leaf pages, more than the cache holds, then the first
                       four again; tags reused at once after a block, with other traffic behind the held
                       first beat (DR-2)
``races``              a lookup of a page whose rejected entry still drains; a block cut short on a missing
                       page and a new block on its lane; every lane on a held page and one block more, which
                       must stall for 6000 cycles; one tag for a missing block and then a hit, twice, the
                       second time with the older verdict held at the port; a tag reused on a hit in each
                       cycle from 8 before its verdict to 3 after; lookups timed around the last row write of
                       a page (DR-4); two woken lookups around the rejection of a corrupt page, in eight
                       rounds one cycle apart
``bank_contention``    two levels; woken lookups and a fill in one bank on five banks, measured at the ports
                       (see Bank contention); every page read again with no new request
====================== ====================================================================================

Figures
-------

``block_cycles`` is the mean interval between the verdicts of the steady hits, from the verdict that ends the first round of the lanes, over whole rounds. Lanes that start together finish together, so with 16 hits on three lanes the last hit runs alone and is left out. Counting it would give 1617 cycles in place of 1410. The source offers one beat every two cycles, opens each block with a run of 32 beats and then rotates in runs of 8. With runs of 32 throughout, a lane whose FIFO is full holds the in-order source on its beat while the other lanes drain, and at four lanes we measured 1140 cycles in place of 1062.

``verdict_latency`` cannot be seen at the ports, because the final round is inside the lane. We take the time from a hit's first beat to its verdict. A lane that never waits for data runs a fixed 4225 cycles from a start that depends only on its first beats, and the pacing above gives every block the same first beats. A hit that ran alone gives the reference, and the figure is the worst excess of any steady hit over it plus the 2 cycles that the specification gives for a lone lane. The figure therefore shows contention at the verdict port, and it would not show a lone lane that is slower than 2 cycles.

``serial_block_cycles`` is the same interval for whole blocks sent one after another. ``steady_from_ns`` and ``steady_to_ns`` bound the steady state of the workload, for a power window.

Bank contention
---------------

The bank arbiter decides a cycle ahead and keeps its choice in flops. The fill engine asks for the bank in the cycle before each row write and asks again in every cycle it is refused, so a fill asks every other cycle while it wins and every cycle while it loses. In A0 the fill always wins. In B0 the lookup wins unless the fill has lost three requests in a row. Neither the grant nor the slot of a page shows at the ports, so ``bank_contention`` builds the meeting from the slot order and measures it with verdict times.

After reset the least recently used slot is the lowest one never used, so pages take slots 0, 1, 2 and so on in the order they are filled, and bank ``k`` gets the fills that land in slots ``2k`` and ``2k+1``. The top page takes slot 0 and two single pages take slots 1 and 2. Each round then sends three one-beat blocks, two on a page ``first`` and one on a page ``second``. A block that ``tlast`` truncated keeps its lane until its lookup is answered and sends its fail verdict right after, so the verdict times are the answer times plus a constant. The DMA holds the last beat of ``second`` until ``first`` is complete, so ``second`` is checked just after ``first``, fills the next slot and starts as soon as ``first`` is written. The two lanes woken by ``first`` then look up in consecutive cycles while ``second`` is written. Two numbers come out of each round:

- the gap between the two woken verdicts, which is 1 when both lookups got the bank at once and 2 when one of them waited for a row write;
- the end of the ``second`` fill, taken from the third verdict against the first. A first pair in slots 3 and 4, which sit in two banks, gives this value without contention (258 cycles). The cycles the fill was held are the measured value less the larger of 258 and the distance between the last beats of the two pages.

Five later pairs share banks 3 to 7. The last beat of ``second`` is released one cycle later in each, which moves the fill's row writes against the two lookups. The run fails if a round shows any other combination than gap 2 with the fill not held (A0), gap 1 with the fill held 1 to 3 cycles (B0), or gap 1 with no meeting, and it needs a meeting on at least two banks. The blocks then read every page again, and a page written wrong by a held fill would fail its block. In the A0 bench of the sign-off run in Results and in ``make b0-bench`` the rounds gave:

===== ===================== ============ ================ ============ ================
bank  last beats apart      A0 gap       A0 fill held     B0 gap       B0 fill held
===== ===================== ============ ================ ============ ================
3     257                   2            0                1            1
4     258                   2            0                1            1
5     259                   2            -1               1            2
6     260                   2            0                1            1
7     261                   2            -1               1            2
===== ===================== ============ ================ ============ ================

A held value of -1 in A0 means that the first woken lookup waited a cycle as well.

To check these figures against the arbiter itself, we bound a small monitor into ``linnet_htv`` in a scratch build of the bench, which is not part of the bench or of ``design.json``. It watches ``fill_request`` and ``fill_grant`` between the fill engine and the page cache, counts every request that the grant of the next cycle refused, and counts per bank the grants that follow a set number of refusals in a row. In that build all twelve runs passed on the RTL of this checkout and on the B0 copy from ``make b0-rtl``. No A0 fill request was refused. The B0 runs with a refusal were these, and the other seven had none:

==================== ============== ========= ==========================
run                  fill requests  refused   longest run of refusals
==================== ============== ========= ==========================
``corrupt``          6915           3         1
``reset_core``       1410           2         1
``config``           2433           1         1
``backpressure``     2945           1         1
``bank_contention``  2055           7         2
==================== ============== ========= ==========================

With the count set to two refusals, the monitor found grants on banks 5 and 7 of ``bank_contention``, as the table above has them, and with one refusal on all five banks. No run gave a grant after three.

The arbiter unit bench checks the grant on the fourth request, and the cache unit bench reaches it with four lanes reading (see Unit benches). At the top level ``tests/aged/run.sh`` (``make b0-aged``) reaches it on the B0 copy at ``DATA_LANES`` 4, which is not the delivered lane count. Its rounds are those above with three lanes on ``first`` and the fourth on ``second``, and the blocks are whole, so the digests read during the meeting are checked too. Every page is then read again on entries 0 to 7, where the fill starts. A monitor in the harness follows the arbiter's ``fill_request``, ``fill_grant`` and ``fill_bank`` and counts per bank the fills granted after three refused requests, and the run fails unless two banks show one. Two passes, the second after a core reset with each release one cycle later, gave one such grant on each of banks 4, 5, 6 and 7. On the A0 RTL the functional checks pass, no fill request is refused and the run fails. Note that at four lanes no lookup asks in the fourth cycle, so a lookup that always won would pass as well, and a scratch copy of B0 without the age does. With ``--lanes 5`` a fifth lane asks then. That run also needs an aged grant against a waiting lookup on two banks and fails any fourth refusal in a row. It gave aged grants on banks 3 to 7 in both passes, against a waiting lookup on banks 4 to 7, and the copy without the age stops at a fill refused four times in a row.

Slot age
--------

The top page of a three-level tree is read only when a level-1 page is checked, so it can become old while leaves fill around it. The first part of ``corrupt`` fills the first leaf and its parent before a second level-1 page is checked, which leaves them as the only used slots older than the top page. Twelve leaves below the second level-1 page take the slots that reset left unused, a thirteenth evicts the first parent and a fourteenth the first leaf. The top page must still be cached when a third level-1 page is checked, so that page and its leaf make exactly two requests. A victim choice that takes an extra old slot shows up as a third request.

Unit benches
------------

``tests/unit/sha256`` runs the SHA-256 core on known answers and each lane type alone (``sh tests/unit/sha256/run.sh``). The lanes compare digest words 0 and 4 as sums of the core's chaining operands, with ``sum_equals`` in the package, so the known-answer bench also checks that those operands add up to the digest and that the compare takes the right word and refuses a word one off. Before the benches, a Yosys SAT proof shows that ``sum_equals`` equals ``x + y == k`` for all 32-bit operands. It fails on a copy of the package without the inversion of ``k`` in the carry term.

``tests/unit/b0`` checks the B0 arbiter alone (``make b0-unit``, on the patched copy in ``build/b0``). Requests change on the falling edge, and the grants and bank controls are compared on the next falling edge with a model that takes the same decision at the rising edge and keeps it for the following cycle. The tests are lookup priority, grants only in the cycle after the request, the grant in the fourth cycle against a steady lookup on every bank, each way the age clears (a grant, a dropped request, a cycle without a lookup, ``rst``), independent banks, and 20,000 random cycles in which a refused requester asks again in the next cycle.

``tests/unit/cache`` runs the page cache, tracker, pending buffers and fill engine together, on ``rtl`` or on the directory in ``CACHE_RTL``. Its ``stall`` test forces the arbiter to refuse 40% of fill requests at random. In ``contend`` four lanes read one page in a loop while the page for the other slot of its bank is filled, so their lookups reach the bank in bursts of four. The test fails if a fill is refused more than three requests in a row or a lookup twice in a row, and it then reads all 128 entries of the new page. On the B0 copy the fill meets lookups in 193 bank-cycles and is granted once after three refusals with a lookup still asking, which is the B0 aged grant under real traffic. On A0 the fill is never refused.

============================================= ================ =========================================
bench and RTL                                 result           notes
============================================= ================ =========================================
arbiter, B0 copy                              15 of 15 pass    five tests, three seeds each
arbiter, fourth-cycle compare at 2            12 of 15 fail    ``priority`` passes
arbiter, A0 RTL                               15 of 15 fail
cache, A0 RTL                                 33 of 33 pass    eleven tests, three seeds each
cache, B0 copy                                33 of 33 pass
cache, lookup grant from the request          6 of 6 fail      ``stall`` and ``refill``
cache, fill stepping on without a grant       3 of 6 fail      ``stall`` fails, ``refill`` passes
cache, B0 copy without the aged grant         3 of 3 fail      ``contend``
============================================= ================ =========================================

The broken copies are one-line changes in scratch copies under ``build/b0_scratch``, and the RTL itself was not changed.

Five lanes
----------

``tests/lanes5/run.sh`` builds ``linnet_htv`` with ``DATA_LANES`` at 5 under its own top and runs it, and ``LANES`` must read 5 there. Five hits open on consecutive beats and then take one beat each in turn, one beat every two cycles. Each block is taken in the same pattern from its first beat, so the first block of a group serves as the reference, and every verdict must leave within 6 cycles of its final round. The stream takes at most one beat every two cycles, so final rounds can be brought no closer than two cycles apart. A second group finishes while ``verdict_ready`` is low, and once it rises the five queued verdicts must leave in five consecutive cycles. With a lone lane at 2 cycles, that drain rate is what keeps the fifth of five simultaneous hits at 6.

Four-state reset check
----------------------

``tests/xcheck/run.sh`` simulates the block in Icarus with four-state logic and the SRAM and clock-gate models. Both resets are low from time 0 and are released at 200 ns, and from 25 ns on every ``ready`` and ``valid`` on ``clk`` and ``ring_out_valid`` must be 0 or 1 at every edge. Data on a valid port must be known too. The run then reads two registers and sends a one-beat block and a stray page beat, and it expects one verdict and four ring words back. The script runs the same simulation again with the resets never asserted, and it fails unless that run reports the unknown outputs.

Scan shift
----------

``make scan-shift`` shifts every scan chain of a gate-level netlist in Verilator, by default the final netlist of the flow. Both clocks run in phase at 100 MHz with ``scan_en`` and ``test_mode`` at 1 and both resets released. The cell models are generated at run time from the Liberty functions of the SS libraries, and the clock gates (ICGx1 and the ICGx3 that the flow puts in its place) and SRAMs use the models in ``model/``. Each chain is flushed with zeros and its length measured with a single marker bit. A random pattern 64 bits longer than the longest chain is then shifted through and compared bit by bit at ``scan_out``, inverted when the length is odd because the scan flop has only a QN output. The sixteen lengths must add up to the number of scan flops in the netlist and match the flow's chain file. Verilator has two states, so unknown start values are set at random and show up as wrong bits rather than X. The script then moves one SI pin of chain 0 onto chain 1 and requires that copy to fail.

On the final netlist of run ``keep-route`` all chains pass (12,553 flops: 819 or 820 on ``clk``, 541 and 542 on ``ring_clk``), and the broken copy fails with 447 of 1,704 bits wrong. The same held on the netlists of the placed database and the first clock tree of ``base-cts``. A run takes about two minutes. The order of the flops inside a chain is not compared with the chain file, because a shift test cannot see it.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds the placed design (``make check-floorplan``) and the final one (``make check-final``) to the floorplan and scan targets: the L outline, starting utilization, keep-outs in the notch, macro rows and orientation, pin edges and order, routing layers, the supply grid and its feed points, scan flops and enables, and each chain from ``scan_in`` to ``scan_out`` on one clock. A chain may not end on a synchronizer's first stage, because that flop may be metastable when it drives the scan output. In the shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so endpoints behind a gate, and endpoints launched only from such registers, are counted and reported rather than failed. The sign-off command times them.

The chain-end item was seen to fail on a copy of the placed database with the tail of chain 0 renamed as a synchronizer's first stage, and the feed-point item on a feed-point file that had been written by an older version of the grid script. The other items were seen to fail in earlier runs.

Reference model
---------------

``model/htv_model.py`` frames beats into blocks, fetches the pages a block needs from a page source, checks each page against its verified parent and gives the verdicts and counters. It works on transfers, not cycles, and keeps every verified page, because an eviction in the block only causes another request for the same page. ``python3 model/htv_model.py --self-test`` checks the example of the interface page (block 300 against entry 44 of leaf page 2), hits and misses, framing errors, a rejected page that is fetched again, a block out of range, a disabled engine and a six-level cold miss.

Protocol scenarios
------------------

The counterexamples of the message model are written in ``tests/cases/protocol``. The bench does not read those files. It replays the top-level ones as follows, and the cache-level ones belong to the unit benches.

========================================== ========================================================
scenario                                   run
========================================== ========================================================
``disable_first_beat_mid_traffic``         ``config``
``dr1_leaves_before_parent``               ``cold``
``dr4_lookup_at_last_row_write``           ``races``, timed from the page's last beat, not exact
``dr6_late_beats_after_reject``            ``races`` and ``corrupt``
``dr8_enable_before_idle``                 ``reset_ring``
``lookup_of_draining_page``                ``races``
``reenable_with_draining_entry``           ``config``
``truncated_block_stale_wake``             ``races``
``dr3_walk_over_refilled_slot``            ``backpressure`` reaches evictions, not this timing
``duplicate_beat``                         ``corrupt`` sends the missing row before the buffer is reused
``lookup_in_reject_cycle``                 ``races``, stepped a cycle at a time, not seen at the ports
``fill_stall_b0``                          ``bank_contention`` holds the fill two requests at most
========================================== ========================================================

Not covered
-----------

- Lanes finishing in the same cycle. The stream cannot start two blocks in one cycle, so the DR-12 case is covered only by the drain rate and the lone-lane figure above.
- A lone lane's latency from final round to verdict, which is taken from the specification.
- The order of hits ahead of woken lanes among verdicts that leave together, because the lane of a block is not visible.
- Cache timing that the ports cannot place: a lookup in an exact cycle of a refill (DR-3, DR-4) or of a rejection. Runs vary or step the timing, and the unit benches aim at those cycles.
- The B0 grant after three lost requests at the delivered three data lanes, which the bench does not reach (see Bank contention). The unit benches and the four- and five-lane runs of ``make b0-aged`` reach it.
- The exact ring cycle in which the node leaves reset. The bench allows 1 to 7 dropped words after the release and otherwise waits eight ring cycles before its next frame.
- Tag reuse on a block that fails without a lane for any reason other than a disabled engine.
- A short busy time in the streams of ``config`` that is not the fail verdict. At the bench's clocks a block at port rate lasts exactly 16 ring cycles, and the STATUS reads in those runs found the core quiescent in 40 of 40, so only busy times of tens of cycles a block, or a late fail verdict, make the run fail. The retries of the enable were never needed on this RTL.
- The claim of a block whose first beat is taken just after a core reset (Linnet-HTV interface, section Resets). The bench accepts a fail verdict for it as well.
- The source rule of Linnet-HTV interface, section Integration rules. The workload gives each block 32 beats on opening and then runs of 8.
- Scan and ``test_mode``, which stay 0 in the bench. The scan shift simulation covers shifting on the netlist.

Results
-------

The bench runs come from ``signoff run signoff/linnet_htv.toml --only lock,design,bench,coverage,mutants`` on the RTL of this checkout, with Verilator 5.046, a 1.25 ns ``clk`` and three data lanes. The B0 figures come from ``make b0-bench``. The five-lane and four-state simulations were repeated on the same RTL, and the aged grant runs come from ``make b0-aged``.

===================== ======= ======= =====================================================
run                   result  seconds figures and notes
===================== ======= ======= =====================================================
``workload``          pass    0.4     ``block_cycles`` 1410, ``verdict_latency`` 2
``serial``            pass    0.2     ``serial_block_cycles`` 3128
``cold``              pass    0.2
``corrupt``           pass    1.1
``framing``           pass    0.2
``reset_core``        pass    0.5
``reset_ring``        pass    0.4     5 words dropped after the release
``reset_min``         pass    1.1
``config``            pass    0.9     40 of 40 STATUS reads quiescent in each stream
``backpressure``      pass    0.7
``races``             pass    1.8
``bank_contention``   pass    0.6     fill won on banks 3 to 7 (A0), held on all five (B0)
five lanes            pass    0.2     ``verdict_latency`` 2, five queued verdicts in 5 cycles
four-state            pass            fails as it should with the resets never asserted
aged grant, 4 lanes   pass    4.2     B0 copy, aged grants on banks 4 to 7, fails on A0
aged grant, 5 lanes   pass    3.4     B0 copy, against a waiting lookup on banks 4 to 7
===================== ======= ======= =====================================================

All twelve runs pass on the B0 copy as well. The bench check took 63 s for A0 and 18 s for B0, most of it building the bench beside a flow run. Line coverage is 99.6% (1084 of 1088) and branch coverage 99.0% (514 of 519).

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and two of the draw were proved equivalent and replaced. All 30 and all 20 are caught. An earlier run, on the bench before these runs were added and on the RTL before its latest wake change, caught 27 of 30 and 15 of 20. The eight survivors and the runs that now catch them:

====== =========================================================================== ===================
number change                                                                      caught by
====== =========================================================================== ===================
27     the busy bit of tag 175 is set by tag 171 and never by 175                  ``config``
94     one tag (60) never marked busy                                              ``config``
103    one tag (72) never marked busy                                              ``config``
105    one tag marked free in place of busy                                        ``config``
20     a mismatch in tracker entry 5 never recorded                                ``corrupt``
92     every lookup that passes joins the waiting list of entry 3                  ``corrupt``
24     one slot counted as a victim whenever it is older than the upper slots      ``bank_contention``
107    the compare stage takes the match stage's requester id when it holds        ``races``
====== =========================================================================== ===================

Each tag-table mutant breaks a single tag. The runs reused random tags and never that one, which is why the busy bit looked redundant before. The sweep over all 256 tags in ``config`` reaches each. Entry 5 and entry 3 are used only when six pages are pending at once, which the six rounds in ``corrupt`` bring about with a different page corrupt in each. The victim mutant puts the first page after reset into its own slot and so shifts the slot order, which the bank pairs of ``bank_contention`` rely on. For a slot below 4 the shift shows nothing at the ports, and the mutant then acts only once the top page in that slot is older than the upper slots without being the oldest, which the Slot age part of ``corrupt`` arranges. Hand-made copies of this mutant for slots 0 to 6 all fail ``corrupt``, and those for slots 4 to 6 fail ``bank_contention`` too. The compare-stage mutant shows only while the compare stage is held with another lookup behind it, and the rejection rounds of ``races`` hold it in one of their eight steps.

No mutant is left that we count as unreachable by legal stimulus. The mutation run checks only the A0 RTL.
