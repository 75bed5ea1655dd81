base-cts
========

The clock tree stage of the flow (``make cts``), on the placement of ``base-place`` repeated with the
scan chains stitched (WNS -58.2 ps placed, 16 chains of 818, 819, 541 and 542 flops). The RTL is
unchanged since ``base-place``. Four attempts decided how the SRAM clocks join the tree and how the
chains are ordered.

SRAM clocks
-----------

The tree builder gives macro clock pins a tree of their own, balanced apart from the registers.
``pre_cts.tcl`` therefore takes the 20 SRAM clock pins off before the tree is built, and the stage
after the tree hangs them back. The target is 100 ps ahead of the registers' mean arrival, which at
the slow corner is 492.4 ps on the M5 wire estimate.

The first attempt connected each pin to the tree net whose driver arrival was nearest the target.
The arrival was read as the worst arrival at the pin, which is the falling edge 625 ps later, so
every SRAM went onto one delay chain near the root and arrived 700 to 1,500 ps late:

::

    SRAM clock g_lane\[0\].u_fifo.u_storage/wclk on delaynet_37_clk at 1969.5 ps, -1477.1 ps ahead of the registers

The second read the rising edge and connected each pin to the nearest H-tree net within 40 ps of the
target. Up to four macros of 25 fF each then shared one branch with 150 um of new wire, and the
farthest bank arrived 403 ps late. The third, kept, gives each macro a BUFx12 of its own beside its
clock pins, fed from the tree net that puts the macro nearest the target after one correction pass.

.. list-table:: SRAM clock pins against the registers' mean (slow corner, placement wires)
   :header-rows: 1

   * - attempt
     - macros 74 to 149 ps ahead
     - worst
   * - 1: nearest arrival, falling edge read
     - 0 of 17
     - 1,477 ps late
   * - 2: nearest H-tree net, shared
     - 2 of 17
     - 403 ps late
   * - 3: own buffer for each macro
     - 17 of 17
     - 149 ps ahead

No hold buffer drives an SRAM input in either run below.

Scan order and hold
-------------------

The chains were stitched after global placement in location order, so nearly every shift hop joined
two different clock leaves. With a spread of 425 to 600 ps between the registers' arrivals at the
slow corner, the hold repair after the tree could not close those hops:

::

    [INFO RSZ-0032] Inserted 12552 hold buffers.
        final |       0 |   12552 |            0 |    +2.1% | -119.804 | -36245.996 | u_pending_array.beat_data[20]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The global route of that tree ran 59 extra iterations without clearing its overflow, which sat over
the bank field and the pending buffers, where M6 is the only horizontal layer, and at the inner
corner. The run was stopped. A two-iteration probe of the same database ended with 399 overflowed
edges, 202 of them on M6.

``scan_reorder.tcl`` now reorders each chain by clock leaf once the tree is built. The chains keep
their flops and ports, and only about one hop in seven still crosses leaves. The hold margin of the
flow came down from 20 to 10 ps, since the SDC already carries 8 ps of hold uncertainty.

.. list-table:: After the tree and its repair (slow setup, fast hold, placement wires)
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold buffers
     - cells
   * - location order, margin 20 ps
     - -70.4
     - -1.30
     - -119.8
     - 12,552
     - 87,385
   * - leaf order, margin 10 ps (kept)
     - -70.3
     - -1.33
     - +10.0 (margin met)
     - 6,715
     - 81,547

The setup misses are the same in both: the SHA round's ``e`` and ``a`` adders, the message schedule
and the hit compare into ``u_verdict_queue.entry_pass``. The tree's insertion delay is about 500 ps
at the slow corner, and the clock slews and the skew at the port registers were not measured here.
