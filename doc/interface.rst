Linnet-HTV interface
====================

Linnet-HTV takes 4 KB data blocks on an AXI4-Stream, hashes each with salted SHA-256 and returns a pass or fail verdict for its tag. The expected digest of every block comes from a tree of hash pages that the block fetches itself over a page request port. Software sets the root digest, salt and tree geometry over a register ring. This page gives everything that can be seen at the ports and registers.

Hash and tree format
--------------------

A digest is SHA-256 over the 32-byte salt followed by the 4096 bytes of the block or page. The message is therefore 4128 bytes and always pads to 65 compressions. Bytes are taken in port order: byte 0 of a beat or row is in bits 127:120.

A hash page holds 128 digests of 32 bytes. Digest ``e`` of the page with index ``p`` at level ``L`` covers child ``128 p + e`` at level ``L - 1``, or data block ``128 p + e`` when ``L`` is 0. Level ``LEVELS - 1`` has one page (index 0) and its digest is ``ROOT``. Block ``b`` is therefore checked against entry ``b mod 128`` of level-0 page ``b / 128``, and that page against entry ``(b / 128) mod 128`` of level-1 page ``b / 16384``, and so on up to the root. A tree of ``LEVELS`` levels covers at most ``128^LEVELS`` blocks.

Example: with ``LEVELS`` = 2, block 300 uses entry 44 of level-0 page 2. Page 2 is checked against entry 2 of the level-1 page 0, and that page against ``ROOT``.

Ports
-----

All ports except the ring are on ``clk``. Every input is registered at the boundary and every output comes from a register, ANDed with the core's reset state where noted.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - 1
     - in
     - register ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low, asynchronous assertion
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - data stream handshake
   * - ``s_axis_tdata``
     - 128
     - in
     - 16 bytes of the block, byte 0 in bits 127:120
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a block
   * - ``s_axis_tuser``
     - 41
     - in
     - bit 40 first beat of a block, bits 39:32 tag, bits 31:0 block number (read on the first beat only)
   * - ``verdict_valid``, ``verdict_ready``
     - 1, 1
     - out, in
     - verdict handshake
   * - ``verdict_tag``, ``verdict_pass``
     - 8, 1
     - out
     - the block's tag, and 1 when its digest matched
   * - ``preq_valid``, ``preq_ready``
     - 1, 1
     - out, in
     - page request handshake
   * - ``preq_buf``
     - 3
     - out
     - pending buffer (0 to 5) that the page's beats must name
   * - ``preq_page``
     - 32
     - out
     - page number, ``LEVEL_BASE[level] + index``
   * - ``pret_valid``, ``pret_ready``
     - 1, 1
     - in, out
     - page return handshake
   * - ``pret_buf``, ``pret_beat``
     - 3, 8
     - in
     - buffer named by the request, and the beat's place in the page
   * - ``pret_data``
     - 128
     - in
     - page bytes ``16 beat`` to ``16 beat + 15``, first byte in bits 127:120
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 32
     - in
     - ring words from the previous node, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 32
     - out
     - ring words to the next node, on ``ring_clk``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - test mode, 0 in functional mode; bypasses the reset synchronizers and blocks SRAM writes
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains 0 to 15; ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion

Data stream
-----------

A block is exactly 256 beats. Its first beat carries ``s_axis_tuser[40]`` = 1, its tag and its block number. The first beat claims a free data lane, and later beats with the same tag follow it to that lane. Beats of up to ``DATA_LANES`` open blocks may interleave, and each open block must have a distinct tag. ``s_axis_tuser[31:0]`` is read on the first beat only.

The block ends at its 256th beat or at an earlier ``tlast``. It fails if the two do not coincide: a ``tlast`` before beat 256, or no ``tlast`` on beat 256. After an early ``tlast`` the lane takes no more beats of the block, and after beat 256 the block is closed, so a late ``tlast`` beat is dropped like any beat of a closed block.

The distributor writes at most one beat every two cycles into the lane FIFOs. In front of it sit a head register and a skid register, so the port can take two beats back to back, and one beat more while the head beat waits. ``s_axis_tready`` is low while ``rst_n`` is low or its synchronizer has not released, and while the skid register is full. The head beat waits while:

- the beat at the head is a first beat and no lane is free, or its tag is still busy,
- the head beat's lane has fewer than two free FIFO words,
- the distributor still holds the fail verdict of an earlier first beat that arrived while the engine was disabled, because the verdict queue had no room.

A tag is busy from its first beat until its verdict has been accepted at the verdict port. A first beat of a busy tag waits, and so does a first beat when all lanes are busy, so a source that opens more than ``DATA_LANES`` blocks stalls forever.

A beat that is neither a first beat nor a beat of an open block is dropped and counted in ``STREAM_DROPS``. A first beat with ``tlast`` is a block of one beat and fails.

A block whose number is at or above ``BLOCK_COUNT`` fails without a lookup, after all its beats have arrived.

While the engine is disabled a first beat is taken without claiming a lane and gets a fail verdict at once, so its tag is busy until that verdict leaves. Its later beats are dropped and counted. Blocks that were open when the engine was disabled finish normally, against the configuration they started with.

Verdicts
--------

Each block gets exactly one verdict, unless ``rst_n`` drops it. Verdicts leave in completion order, not in stream order. When several lanes finish in one cycle, those whose expected digest was already in the lane go first, in lane order, followed by verdicts of lanes that waited for a page. On a hit, with ``verdict_ready`` held high and no fill contending, the verdict is at the port no more than 6 cycles after the lane's final SHA-256 round (2 cycles for a single lane). A lane that waits for its block's last beat reaches the final round 72 cycles after that beat is taken. ``verdict_valid`` stays high with its tag and pass bit stable until ``verdict_ready``.

Page requests and returns
-------------------------

A block whose leaf page is not cached makes the block fetch that page and every missing ancestor up to the first cached level or the top page. The topmost missing page is requested first, and a page is requested only after its parent is cached, is being fetched, or is the top page. Each request names a free pending buffer in ``preq_buf``. ``preq_valid`` stays high with its fields stable until ``preq_ready``.

The page DMA returns the 256 beats of each request with ``pret_buf`` set to the request's buffer, in any order and interleaved with other requests. ``pret_ready`` is 1 whenever the core is out of reset. A beat lands in its buffer only while that buffer is receiving and fewer than 256 beats have arrived for it, and every other beat is dropped and counted in ``RETURN_DROPS``. A duplicate beat number counts as one of the 256 and overwrites its row, so the page is left with a stale row and fails its check. A stray or corrupt beat can therefore cost a page, but can never make a wrong page pass.

A page that arrives complete is hashed and compared with its entry in the verified parent (or with ``ROOT`` for the top page). A matching page enters the cache and wakes every block and child page waiting on it. A mismatching page is rejected, its waiting children are rejected with it, and every block waiting on any of them fails. A request already queued for a page that is rejected with its parent is still issued. A rejected page keeps its buffer until all 256 of its beats have arrived, so late beats of a dead request never land in a later page. A later block that needs the same page starts a new request.

The DMA must return every beat of every request exactly once. It must share ``rst_n`` with the core, so that no beat of a request from before a reset arrives after it.

Register ring
-------------

The ring carries frames of two words, a header followed by a data word, on ``ring_in``. The node passes every word to ``ring_out`` one ``ring_clk`` cycle later, changing only the frames that it executes. Words of one frame may be separated by idle cycles (``ring_in_valid`` = 0).

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - ``OP``
     - 1 write, 2 read; 0 and 3 are passed on unchanged
   * - 29:24
     - ``HOPS``
     - nodes still to pass; a node executes a frame whose ``HOPS`` is 0 and ``DONE`` is 0, and decrements ``HOPS`` of any other frame with ``DONE`` = 0
   * - 23
     - ``DONE``
     - set by the node that executed the frame
   * - 22
     - ``NOT_READY``
     - set on a counter read whose snapshot is not valid; the data word is then 0
   * - 21
     - ``REFUSED``
     - set on a write that the lock refused; the register is unchanged
   * - 20:16
     - reserved
     - 0
   * - 15:0
     - ``ADDR``
     - register word address

The node takes words from the seventh rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Earlier words are dropped, and the first valid word taken is a header. The ring master therefore starts frames only once every node takes words.

A read replaces the data word with the register's value. A write takes the data word. A frame to an unused address is executed (``DONE`` set), a read of it returns 0 and a write has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enable
   * - 0x01
     - ``STATUS``
     - RO
     - see below
     - bit 0 enable as seen by the core, bit 1 core quiescent (disabled and idle), bit 2 core in reset, bit 3 configuration locked, bit 4 counter snapshot valid
   * - 0x02
     - ``LEVELS``
     - RW, locked
     - 0
     - bits 2:0 tree levels, 1 to 6
   * - 0x03
     - ``BLOCK_COUNT``
     - RW, locked
     - 0
     - blocks at or above this number fail, at most ``128^LEVELS``
   * - 0x04
     - ``LANES``
     - RO
     - ``DATA_LANES``
     - number of data lanes
   * - 0x08 to 0x0F
     - ``ROOT0`` to ``ROOT7``
     - RW, locked
     - 0
     - root digest, ``ROOT0`` holds bytes 0 to 3 with byte 0 in bits 31:24
   * - 0x10 to 0x17
     - ``SALT0`` to ``SALT7``
     - RW, locked
     - 0
     - salt, in the same order as ``ROOT``
   * - 0x18 to 0x1D
     - ``LEVEL_BASE0`` to ``LEVEL_BASE5``
     - RW, locked
     - 0
     - page number of index 0 of each level
   * - 0x20
     - ``PASSED``
     - RO, counter
     - 0
     - pass verdicts accepted at the port
   * - 0x21
     - ``FAILED``
     - RO, counter
     - 0
     - fail verdicts accepted at the port
   * - 0x22
     - ``STREAM_DROPS``
     - RO, counter
     - 0
     - stream beats dropped
   * - 0x23
     - ``RETURN_DROPS``
     - RO, counter
     - 0
     - page-return beats dropped
   * - 0x24
     - ``PAGE_REQUESTS``
     - RO, counter
     - 0
     - pages requested
   * - 0x25
     - ``PAGE_REJECTS``
     - RO, counter
     - 0
     - pages rejected, cascades included
   * - 0x26
     - ``CACHE_HITS``
     - RO, counter
     - 0
     - lookups that found their page cached
   * - 0x27
     - ``CACHE_MISSES``
     - RO, counter
     - 0
     - lookups that did not

Counters are 32 bits, wrap, and are cleared only by ``rst_n``. They live on ``clk`` and reach the ring as a snapshot of all eight, renewed continuously by a request and acknowledge handshake. A counter read never stalls the ring. It returns the newest snapshot, or ``NOT_READY`` when no snapshot has arrived since the ring reset or since the core last left reset. A counter read returns counts taken at most 10 ``ring_clk`` cycles before its header reaches the node. ``STATUS`` resets to the core's state as the ring sees it through its synchronizers.

Enable and configuration lock
-----------------------------

The configuration registers are locked while ``CONTROL`` enable is 1 and until the core reports quiescent after a disable (``STATUS`` bit 3 = enable, or core enable, or not quiescent). A write to a locked register is refused. ``CONTROL`` behaves as follows:

- Writing 1 is accepted only while the configuration is unlocked. The core copies the configuration into its shadow when it sees enable rise, and clears every cached page and tracker entry in the same step, because pages verified under another root or salt are no longer valid.
- Writing 0 is accepted only once the core has seen the enable (``STATUS`` bit 0 = 1), so a disable never overtakes the copy. The core then opens no new blocks (first beats are failed, see Data stream), lets blocks in flight finish on the shadow, and reports quiescent once every lane, verdict and tracker entry is free, with all 256 beats of every issued request received.
- Writing the value it already has changes nothing.

The node decides a ``CONTROL`` write when its header passes, before the data word arrives. ``REFUSED`` is therefore set whenever a change of enable would be refused at that moment, even if the data word then holds the value already there. The register always ends as the rules above say.

While the core is in reset it is not quiescent, so the configuration stays locked until the core is out of reset and reports quiescent again.

Software therefore enables, later disables, polls ``STATUS`` until bit 3 is 0, changes the configuration and enables again.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both assert asynchronously and release through a two-stage synchronizer followed by the reset tree. Each port's ``ready`` and ``valid`` is forced low from the moment its domain's reset asserts, so no transfer is taken or offered while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - 160 ns (128 ``clk`` cycles, 8 ``ring_clk`` cycles)
     - drops every open block, verdict, tracker entry and cached page with no verdict; counters clear; the ring keeps its registers, reports the core in reset and marks the counter snapshot not ready. After release the core sees the ring's enable afresh and, if it is set, copies the configuration again before the first beat is taken
   * - ``ring_rst_n`` alone
     - 160 ns (8 ``ring_clk`` cycles)
     - clears every ring register and so disables the engine; the core keeps its shadow, blocks in flight finish on it, and the configuration stays locked until the core reports quiescent. First beats taken up to 6 ``ring_clk`` cycles after ``ring_rst_n`` falls may still be claimed and checked on the shadow. Later ones fail
   * - both
     - 160 ns
     - everything returns to its reset state

The minimum covers the two synchronizer stages and the reset tree of the domain (6 cycles), and the ring's sight of the core reset through its own synchronizer (2 ``ring_clk`` cycles), with margin. After the release the first transfer is taken in the first cycle in which ``ready`` is high. In ``test_mode`` the synchronizers are bypassed, and a reset reaches the reset tree at once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and fill write at one cache bank, A0
     - the fill write goes first and the lookup waits one cycle per row written
   * - lookup and fill write at one cache bank, B0
     - the lookup goes first unless the fill has waited four cycles, then the fill goes
   * - two lanes miss on one page
     - one request; both lanes wait on it and are woken together
   * - a lookup in the cycle a page's last row is written
     - answered as a hit
   * - a lookup of a slot being refilled
     - the slot's old page is invalid from the moment it is chosen, so the lookup misses
   * - a page that a rejected page's buffer still waits for
     - a new lookup does not join the rejected entry; it starts a new request
   * - stray, duplicate or late page-return beats
     - dropped and counted, or, for a duplicate within the 256, taken and the page fails
   * - a ring write to a locked register, or to ``CONTROL`` against the lock
     - refused, ``REFUSED`` set in the header
   * - a counter read while the core is in reset
     - ``NOT_READY`` set, data 0, from the fifth rising edge of ``ring_clk`` after ``rst_n`` falls. A read in the four edges before it may return the last snapshot
   * - verdicts of several lanes in one cycle
     - hits first in lane order, then woken lanes in lane order
   * - a first beat whose tag is still busy
     - is taken into the head register and waits there, and the port takes at most one beat more, until the tag's verdict has been accepted; the new block's verdict therefore always follows the old one
   * - two page returns for one buffer in one beat number
     - both counted, the second overwrites the row

Integration rules
-----------------

- Open at most ``DATA_LANES`` blocks at once, each with its own tag, and reuse a tag only after its verdict has been accepted.
- To reach the planned rate, send a block's first beat only while fewer than ``DATA_LANES`` blocks await their verdicts, and rotate among the open blocks in turn, at most 4 beats (64 bytes) at a time. A source that sends whole blocks one after another runs at about a third of the rate.
- Return every beat of every page request exactly once, naming the request's buffer. A duplicated beat costs that page, and its displaced last beat can land in the next page of the same buffer, which then fails too.
- Drive ``rst_n`` of the read data path, the page DMA and this block from one reset, so that no fragment of a block or page from before a reset arrives after it. Fragments that still arrive are dropped by the first-beat and receiving rules.
- Hold each reset low for at least its minimum time.
- Configure only while ``STATUS`` bit 3 is 0, then enable.
