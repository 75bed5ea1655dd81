Unit interfaces
===============

This page fixes the signals between the units of Linnet-HTV, so that each unit can be written and tested on its own. Sizes and codes come from ``htv_pkg``. Every unit runs on ``clk`` unless noted, samples on the rising edge, and takes ``rst`` (active high, synchronous, from the pipelined reset tree). A unit whose registers sit behind an ``htv_clock_gate`` ORs ``rst`` into the gate enable. Pulses are one cycle wide. Vectors indexed by requester use the ids of ``htv_pkg``: data lane ``i`` is requester ``i`` and tree lane ``t`` is requester ``5 + t``, whatever ``DATA_LANES`` is.

Global signals
--------------

Every unit that needs them gets these from the top.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - source
     - meaning
   * - ``rst``
     - 1
     - reset tree
     - synchronous reset of the ``clk`` domain, several cycles after ``rst_n`` falls and released in step
   * - ``port_enable``
     - 1
     - reset synchronizer
     - 0 from the moment ``rst_n`` falls until the synchronizer releases; ANDed into every port ``ready`` and ``valid``
   * - ``test_mode``
     - 1
     - port
     - blocks every SRAM write
   * - ``scan_en``
     - 1
     - port
     - test enable of every clock gate
   * - ``cfg_enable``
     - 1
     - configuration shadow
     - engine enabled; new blocks are verified only while it is 1
   * - ``cfg_clear``
     - 1
     - configuration shadow
     - pulse in the cycle the shadow loads; clears every slot tag and tracker entry
   * - ``cfg_root``
     - 256
     - configuration shadow
     - root digest, byte 0 of the digest in bits 255:248
   * - ``cfg_salt``
     - 256
     - configuration shadow
     - salt, hashed ahead of every block and page, byte 0 in bits 255:248
   * - ``cfg_levels``
     - 3
     - configuration shadow
     - tree levels, 1 to 6; level ``cfg_levels - 1`` is the top page
   * - ``cfg_level_base``
     - 6 x 32
     - configuration shadow
     - page number of index 0 of each level, as sent on ``preq_page``
   * - ``cfg_block_count``
     - 32
     - configuration shadow
     - blocks at or above this number fail without a lookup

Stream distributor and data lanes
---------------------------------

The distributor owns the write side of each lane FIFO and the tag table. A lane is claimed by a one-cycle ``claim`` and stays busy until its verdict has been accepted by the verdict queue.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``lane_free[i]``
     - 1
     - lane to distributor
     - lane can take a new block
   * - ``claim[i]``
     - 1
     - distributor to lane
     - pulse: a block starts on lane ``i``; ``claim_tag`` and ``claim_block`` are valid with it
   * - ``claim_tag``, ``claim_block``
     - 8, 32
     - distributor to lanes
     - shared by all lanes
   * - ``block_end[i]``
     - 1
     - distributor to lane
     - pulse: the block's 256th beat has been written to the FIFO; ``block_framed`` is 1 when ``tlast`` came exactly with it
   * - ``block_framed``
     - 1
     - distributor to lanes
     - shared, valid with ``block_end``
   * - ``block_abort[i]``
     - 1
     - distributor to lane
     - pulse: an early ``tlast`` ended the block; the lane flushes its FIFO, stops hashing and fails the block once its lookup is answered
   * - ``fifo_write[i]``, ``fifo_write_data``
     - 1, 64
     - distributor to FIFO
     - one 64-bit word; the high half of a beat (``tdata[127:64]``, bytes 0 to 7) is written first
   * - ``fifo_space[i]``
     - 8
     - FIFO to distributor
     - free words

A beat is written as two words, so the distributor takes at most one beat every two cycles, 8 bytes a cycle.

Lane FIFO and data lane
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``fifo_read[i]``
     - 1
     - lane to FIFO
     - take the oldest word; legal only while ``fifo_count`` is not zero
   * - ``fifo_read_data[i]``
     - 64
     - FIFO to lane
     - the word, exactly ``FIFO_READ_LATENCY`` (2) cycles after ``fifo_read``; byte 0 of the word is in bits 63:56
   * - ``fifo_count[i]``
     - 8
     - FIFO to lane
     - words held and not yet read
   * - ``fifo_flush[i]``
     - 1
     - lane to FIFO
     - pulse: drop every word held

Page cache lookups
------------------

Every data lane and tree lane has its own request port. The cache answers on one shared response bus, in the order it takes requests.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``lookup_valid[r]``, ``lookup_ready[r]``
     - 1, 1
     - requester to cache
     - request handshake
   * - ``lookup_level[r]``
     - 3
     - requester to cache
     - level of the page that holds the digest (0 for a data block)
   * - ``lookup_index[r]``
     - 25
     - requester to cache
     - page index within its level (``block >> 7`` for a data block)
   * - ``lookup_entry[r]``
     - 7
     - requester to cache
     - digest within the page (``block & 127`` for a data block)
   * - ``answer_valid``
     - 1
     - cache to requesters
     - pulse
   * - ``answer_id``
     - 3
     - cache to requesters
     - requester being answered
   * - ``answer_status``
     - 2
     - cache to requesters
     - ``LOOKUP_HIT`` (``answer_digest`` is valid), ``LOOKUP_WAIT`` (the page is being fetched; a wake will follow) or ``LOOKUP_FAIL`` (the page was rejected)
   * - ``answer_digest``
     - 256
     - cache to requesters
     - the digest, byte 0 in bits 255:248
   * - ``wake_valid``
     - 1
     - tracker to requesters
     - pulse: a page that requesters wait on has been cached or rejected
   * - ``wake_ids``
     - 7
     - tracker to requesters
     - one bit per requester woken
   * - ``wake_pass``
     - 1
     - tracker to requesters
     - 1: the page is cached and pinned for each woken requester, which repeats its lookup and is answered ``LOOKUP_HIT``; 0: the page was rejected, and a woken data lane fails its block

A requester has at most one lookup outstanding. A data lane that is answered ``LOOKUP_WAIT`` issues no other lookup until its wake.

Fill engine and bank arbiter
----------------------------

The fill engine writes a verified page into its slot through the page cache's bank arbiter. The arbiter chooses a cycle ahead, so a request names the next cycle and a grant the present one.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``fill_request``
     - 1
     - fill engine to cache
     - the fill wants its bank in the next cycle. Asserted in the cycle of the odd buffer row's read and in every write cycle without a grant, and never while ``cfg_clear`` is high
   * - ``fill_slot``, ``fill_row``
     - 4, 7
     - fill engine to cache
     - slot and entry of the row write. The bank is ``fill_slot >> 1`` and the bank row ``{fill_slot[0], fill_row}``
   * - ``fill_data``
     - 256
     - fill engine to cache
     - the row, valid in the write cycle
   * - ``fill_grant``
     - 1
     - cache to fill engine
     - from a flop of the arbiter. High in a write cycle when the row is written in that cycle. Without it the engine reads the odd row again and asks again
   * - ``fill_done``
     - 1
     - fill engine to cache and tracker
     - the last row is written in this cycle. The new tag becomes valid and the waiting list is released

In A0 the fill wins every request, so each write cycle is granted and a page takes about 2 x 128 cycles. In B0 a lookup of the same bank wins unless the fill has lost three requests in a row.

Tree lanes, tracker and pending buffers
---------------------------------------

The tracker offers complete pages whose parent is cached or is the root, topmost level first.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``job_valid[t]``, ``job_ready[t]``
     - 1, 1
     - tracker to tree lane
     - job handshake
   * - ``job_buffer``
     - 3
     - tracker to tree lanes
     - pending buffer that holds the page (shared, valid with ``job_valid``)
   * - ``job_level``, ``job_index``
     - 3, 25
     - tracker to tree lanes
     - the page
   * - ``job_root``
     - 1
     - tracker to tree lanes
     - the page is the top page: compare with ``cfg_root``; otherwise look up entry ``job_index & 127`` of page ``job_index >> 7`` at level ``job_level + 1``
   * - ``result_valid[t]``
     - 1
     - tree lane to tracker
     - pulse, always taken
   * - ``result_buffer[t]``, ``result_match[t]``
     - 3, 1
     - tree lane to tracker
     - which page and whether its digest matched
   * - ``buffer_read[t]``
     - 1
     - tree lane to buffers
     - read one row of ``buffer_read_buffer[t]`` at ``buffer_read_row[t]``
   * - ``buffer_read_buffer[t]``, ``buffer_read_row[t]``
     - 3, 8
     - tree lane to buffers
     - row ``r`` holds page bytes ``16r`` to ``16r + 15``, byte ``16r`` in bits 127:120
   * - ``buffer_read_data[t]``
     - 128
     - buffers to tree lane
     - the row, exactly ``BUFFER_READ_LATENCY`` (2) cycles after ``buffer_read``

Verdict queue
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``verdict_request[j]``, ``verdict_grant[j]``
     - 1, 1
     - source to queue
     - handshake; sources are the data lanes (``j`` = lane) and the distributor (``j`` = ``DATA_LANES``), which fails the first beat of a block taken while the engine is disabled
   * - ``verdict_request_tag[j]``, ``verdict_request_pass[j]``
     - 8, 1
     - source to queue
     - the verdict
   * - ``verdict_request_hit[j]``
     - 1
     - source to queue
     - the digest was in the lane at its final round; such verdicts leave ahead of the others
   * - ``tag_release``, ``tag_release_tag``
     - 1, 8
     - queue to distributor
     - pulse: a verdict has left the port and its tag is free again

A lane whose verdict is granted frees itself in the next cycle.

Status and counters
-------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - source
     - meaning
   * - ``tracker_idle``
     - 1
     - tracker
     - every entry is free, including rejected entries that still wait for late beats
   * - ``stream_idle``
     - 1
     - distributor
     - no block open, no tag busy, no FIFO write in flight and no fail verdict waiting. A beat that only sits in the head or skid register does not count
   * - ``lanes_idle``, ``queue_idle``
     - 1, 1
     - lanes, verdict queue
     - every lane free; queue and port register empty
   * - ``count_stream_drop``
     - 1
     - distributor
     - pulse: a stream beat was dropped
   * - ``count_return_drop``
     - 1
     - tracker
     - pulse: a page-return beat was dropped
   * - ``count_page_request``, ``count_page_reject``
     - 1, 1
     - tracker
     - pulse: a page was requested, a page was rejected
   * - ``count_hit``, ``count_miss``
     - 1, 1
     - cache
     - pulse: a lookup hit or missed the tags
   * - ``count_pass``, ``count_fail``
     - 1, 1
     - verdict queue
     - pulse: a verdict left the port
