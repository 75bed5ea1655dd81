Linnet-HTV verification
=======================

The block is verified at its ports by a self-checking testbench, ``linnet_htv_tb``, written from Linnet-HTV interface and not from the RTL. It stands in for the parts around the block: the read data path that sends blocks and takes verdicts, the page DMA that serves page requests, and the ring master. It builds its own hash tree, computes every digest with its own SHA-256 and decides each verdict before the block is sent. Two small simulations cover what the main bench cannot. A build with five data lanes checks the hit latency of DR-12, and a four-state run in Icarus checks that no control output is unknown after reset. A reference model in Python gives the same verdicts at the level of transfers.

How a block is checked
----------------------

Each run reads ``LANES`` once the ring is out of reset and sizes its traffic from it: the blocks it keeps open, the all-lanes-busy workload and the expected register values. The bench has no lane count of its own, and ``races`` checks the figure against the stream port (see Checks). Each run sets a salt, a geometry and a list of blocks, and the bench builds a sparse tree from them. Only the pages on the paths of those blocks are real, and every other entry is random. Root, salt and level bases go to the block over the ring, and the bench enables it.

When a run queues a block, the bench generates its 4 KB from the block number and a variant, hashes the salt and the data, and compares the digest with the leaf entry in its tree. That fixes the expected verdict. A block also fails when its framing is wrong, when its number is at or above ``BLOCK_COUNT``, or when its first beat meets a disabled engine. Runs that corrupt a page mark the blocks waiting on it as failing, and every run waits for those verdicts before it asks for the page again, so no expectation depends on timing inside the block. A block whose first beat is taken just as the core comes out of reset may meet the engine before or after it sees enable. The bench then accepts either verdict and counts the block's later beats as dropped only if it failed.

The block generator and the hash format are shared with ``model/htv_model.py``. At start the bench hashes ``abc`` and block 300 under the salt 00 to 1f and compares both digests with the ones the model prints (``python3 model/htv_model.py --digest 300 0``). The bench SHA-256 is a class function, because Verilator would otherwise unroll its rounds into every caller.

The page DMA takes requests and returns the 256 beats of each in sequential, random or reverse order. It serves the oldest, the newest or a random request first, after a random delay and with random gaps. By plan it flips one bit of a page, sends one row twice in place of another (the missing row then comes late), sends a 257th beat, holds a request after a given number of beats, or sends stray beats to idle buffers. The stream source keeps up to ``LANES`` blocks open and rotates among them in runs of a set length. A block can be offered early on a tag that is still busy, cut by a reset, or sent as fragments. When a tag is reused early, one of its two blocks is built to fail, so the order of their verdicts shows in the pass bits.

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

The runs are the plusargs entries of the bench in ``design.json``. Each is a few tens of thousands of ``clk`` cycles, and all twelve take about 5 s with Verilator.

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
``corrupt``            three levels; a corrupt level-1 page fails both blocks below it and its waiting leaf;
                       the pages are fetched again and pass; a corrupt leaf page checked on the second tree
                       lane while the first is busy; a corrupt block; a page with a duplicate row; a
                       late beat after a good page; strays to idle buffers, then a page through them; a block
                       beyond ``BLOCK_COUNT`` with no request (DR-6)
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
                       random time apart. Seed 1 takes even cycles and seed 2 odd ones
``config``             register read-back, frames for other nodes, unused addresses, idle words inside a
                       frame; locked writes refused; disable with blocks on missing pages and a first beat
                       waiting for a lane; one hit per lane and 40 one-beat blocks failed by the disabled
                       engine while ``verdict_ready`` is low, more than the verdict queue holds, so the stream
                       must stall; a tag reused while disabled, which no lane holds; a first beat after a
                       disable with a block still being sent; new salt, root and geometry; a rejection that
                       leaves a page with beats to come, with enable refused until they arrive
``backpressure``       ``verdict_ready`` and ``preq_ready`` random and held low in windows, gaps on both
                       streams, random return order; 18 leaf pages, more than the cache holds, then the first
                       four again; tags reused at once after a block, with other traffic behind the held
                       first beat (DR-2)
``races``              a lookup of a page whose rejected entry still drains; a block cut short on a missing
                       page and a new block on its lane; every lane on a held page and one block more, which
                       must stall for 6000 cycles; one tag for a missing block and then a hit, twice, the
                       second time with the older verdict held at the port; a tag reused on a hit in each
                       cycle from 8 before its verdict to 3 after; lookups timed around the last row write of
                       a page (DR-4)
====================== ====================================================================================

Figures
-------

``block_cycles`` is the mean interval between the verdicts of the steady hits, from the verdict that ends the first round of the lanes, over whole rounds. Lanes that start together finish together, so with 16 hits on three lanes the last hit runs alone and is left out. Counting it would give 1617 cycles in place of 1410. The source offers one beat every two cycles, opens each block with a run of 32 beats and then rotates in runs of 8. With runs of 32 throughout, a lane whose FIFO is full holds the in-order source on its beat while the other lanes drain, and at four lanes we measured 1140 cycles in place of 1062.

``verdict_latency`` cannot be seen at the ports, because the final round is inside the lane. We take the time from a hit's first beat to its verdict. A lane that never waits for data runs a fixed 4225 cycles from a start that depends only on its first beats, and the pacing above gives every block the same first beats. A hit that ran alone gives the reference, and the figure is the worst excess of any steady hit over it plus the 2 cycles that the specification gives for a lone lane. The figure therefore shows contention at the verdict port, and it would not show a lone lane that is slower than 2 cycles.

``serial_block_cycles`` is the same interval for whole blocks sent one after another. ``steady_from_ns`` and ``steady_to_ns`` bound the steady state of the workload, for a power window.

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
========================================== ========================================================

Not covered
-----------

- Lanes finishing in the same cycle. The stream cannot start two blocks in one cycle, so the DR-12 case is covered only by the drain rate and the lone-lane figure above.
- A lone lane's latency from final round to verdict, which is taken from the specification.
- The order of hits ahead of woken lanes among verdicts that leave together, because the lane of a block is not visible.
- Cache timing that the ports cannot place: a lookup in an exact cycle of a refill (DR-3, DR-4) and the B0 arbiter's age counter. Runs vary the timing at random, and the unit benches aim at those cycles.
- The exact ring cycle in which the node leaves reset. The bench allows 1 to 7 dropped words after the release and otherwise waits eight ring cycles before its next frame.
- Tag reuse on a block that fails without a lane for any reason other than a disabled engine.
- Scan and ``test_mode``, which stay 0 in the bench. The scan shift simulation covers shifting on the netlist.

Results
-------

On the RTL of this checkout, with Verilator 5.046, a 1.25 ns ``clk`` and three data lanes:

===================== ======= ======= =====================================================
run                   result  seconds figures and notes
===================== ======= ======= =====================================================
``workload``          pass    0.4     ``block_cycles`` 1410, ``verdict_latency`` 2
``serial``            pass    0.2     ``serial_block_cycles`` 3128
``cold``              pass    0.2
``corrupt``           pass    0.5
``framing``           pass    0.2
``reset_core``        pass    0.4
``reset_ring``        pass    0.3     5 words dropped after the release
``reset_min`` seed 1  pass    0.7
``reset_min`` seed 2  pass    0.6
``config``            pass    0.4
``backpressure``      pass    0.7
``races``             pass    1.1
five lanes            pass    0.2     ``verdict_latency`` 2, five queued verdicts in 5 cycles
four-state            pass    0.9     fails as it should with the resets never asserted
===================== ======= ======= =====================================================

Line coverage is 99.6% and branch coverage 99.0%. Of the mutants, 26 of 30 are caught over all modules and 15 of 20 in control logic. Five survivors sit in the distributor's tag-busy register: a tag never marked busy, or the wrong tag marked. With such a mutant the first beat of a busy tag still waits until the older verdict is accepted, both when the engine is disabled and when that verdict is held at the port, and a reused tag offered in every cycle around a verdict shows no difference either. Something else holds that beat, so we count the register as redundant at the ports. The other four are a victim choice, a tree-lane mismatch, a lookup decision and a waiting-list join in the cache and tracker, which no run has reached so far.
