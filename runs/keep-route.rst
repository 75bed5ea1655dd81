keep-route
==========

The placement of ``keep-place`` through the clock tree, the shift-mode hold repair, routing, fill and
GDS (``make finish``), then a complete sign-off run. Flow of commit 6d3290d.

Clock tree
----------

``pre_cts.tcl`` now sizes the 41 clock gates from ICGx1 to ICGx3 before the tree is built, because
the smallest gate left 87 to 97 ps of slew behind the ring's word gates and the lane cores' gates in
``base-route``. The SRAM clock feeds take the best of four passes instead of the second, after the
first tree of this run left five pending buffers 10 to 36 ps behind the registers' mean:

::

    SRAM clock of u_pending_array.g_buffer\[5\].u_pending_buf.u_ram on clknet_3_7_0_clk_regs at 480.4 ps, -36.4 ps ahead of the registers

With the best-of-four rule every macro is 32 to 170 ps ahead, and no hold buffer drives an SRAM
input. The smallest advance, 32 ps at pending buffer 1, is below the 100 ps planned.

On the M5 clock wire estimate of the tree stage, the registers of ``clk`` arrive between 386.9 and
516.8 ps at the slow corner (mean 444.2 ps), and those behind each clock gate within that range.
With the platform's own clock wire resistance, which is about 2.7 times the M5 value, the same tree
shows a spread of 240.6 to 678.5 ps, so figures taken with that estimate overstate the skew. The
repair after the tree met setup (+0.2 ps) and hold (+10.0 ps, the margin) with 4,455 hold buffers.

A script that gave late port registers a clock buffer of their own, fed from an earlier net of their
tree, was tried and dropped. It left 51 of 558 port registers outside the 62.5 ps port skew limit
(worst 107.4 ps), and its long feed wires slowed the upper tree so much that the hold repair stopped
at -178 ps:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |       0 |     419 |            0 |    +0.8% | -178.223 | -9982.258 | u_page_cache.match_entry[0]$_DFFE_PP_/SI

Shift-mode hold
---------------

``shift_hold.tcl`` repairs hold and removal with the shift constraints on the tree database, because
the functional constraints of the flow leave the reset pins without a hold check. Two attempts were
stopped. The first read the constraints before the tree was timed, so the port budgets counted from
an ideal clock and every port register showed about 480 ps of hold violation. The second estimated
the clock wires with the platform's resistance instead of the M5 value of the tree stage, and saw
250 ps of skew that the tree stage did not. The kept version found the reset synchronizers 177.7 ps
short of removal in shift and met a 20 ps margin everywhere with 1,982 buffers, nearly all on shift
hops:

::

    [INFO RSZ-0032] Inserted 1982 hold buffers.
    worst slack min 20.0

Global route
------------

::

    Total          9036313       1555814           17.22%             4 /  3 / 34
    [INFO GRT-0303] Global routing runtime = 00:03:02

34 edges stayed overflowed after the ten extra iterations (5 in ``base-route``) and were left to the
detailed router.

The repairs of the stage met setup (+0.57 ps, TNS 0) and hold at its 10 ps margin with 490 more
buffers.

Detailed route
--------------

The detailed router took 56 min 33 s on 8 threads (peak 31.8 GB). It went from 23,801 violations
after the first pass to 3,112 and then to 2 after a few passes, and spent its remaining passes on
those two, both M2 spacing between one net and the right edge of cache bank 3 at the inner corner:

::

    violation type: Metal Spacing
        srcs: net:net15747 inst:u_page_cache.g_bank\[3\].u_cache_bank.u_ram
        bbox = (170.0800, 161.4060) - (170.0950, 161.4240) on Layer M2

No antenna violation was found (ANT-0001 and ANT-0002 report 0).

Fill, the final report and the GDS took 7 minutes. The final netlist has 83,572 cells, 8.1% of them
SLVT, and 8,522 hold buffers.

.. image:: keep-route.png

The picture is the routed database drawn by ``make picture``, in the colours of ``base-route``.

Sign-off
--------

One complete run of ``signoff run signoff/linnet_htv.toml --record`` (``signoff 1.6d``, 10 jobs,
22 minutes) on ``6_final``. Its verdict was ``SIGNOFF FAIL``, and the fails of gatesim, equiv, rtl,
power, ir, drc and record were only the pending rows of ``base-route``, which those checks no longer
needed. The rows are gone now. ``runs/signoff.csv`` holds the run's main figures.

::

    OPEN  slack        41 of 45 items passed
            fail hold/func/SS: -0.015739 ns (at least 0), u_page_cache.g_bank[5].u_cache_bank.u_ram/rd_out[15] to u_page_cache.answer_digest[15]$_DFF_P_/D; 61 of 28339 endpoints miss, by 0.3927 ns in all
            fail hold/func/FF: -0.002605 ns (at least 0), u_pending_array.beat_data[32]$_DFF_P_/QN to g_tree[1].u_tree_lane/u_core/schedule[358]$_DFF_P_/SI; 2 of 28339 endpoints miss
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.12057 ns (at most 0.0625), u_fill_engine.high_half[55]$_DFFE_PP_/CLK at 0.5698, mean 0.4493; 84 of 581 port registers over
            fail slew/func/TT: 233.9 ps (at most 60), u_fill_engine.high_half[108]$_DFFE_PP_/CLK; 5 of 12557 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _29968_/B 0.3274 ns (at most 0.32)
    OPEN  routing      5 of 6 items passed
    PASS  goals        5 of 5 items passed

The hold misses at SS are reads of the cache banks. The bank's clock pin is at 304 ps, but the
clock leaf of ``answer_digest`` arrives at 570 ps, 121 ps after the registers' mean, so the bank is
266 ps ahead of the register instead of the planned 100, and its read data can overtake the edge.
The extracted clock wires made that branch later than the tree stage's estimate did. The five
clock pins with 234 ps of slew belong to registers of the fill engine that hang on an upper net of
the tree, not on a leaf. The tree builder left them there: in the tree snapshot before any of our
steps, ``u_fill_engine.high_half[108]`` already shares ``clknet_5_26_0_clk_regs`` with eleven leaf
buffers. Both need the tree, so they are for the next run from the tree stage. The
shift-mode margin left no hold miss on the ungated shift hops, and the two left at FF are 2.6 ps.

.. list-table:: ``base-route`` against ``keep-route``, sign-off figures
   :header-rows: 1

   * - figure
     - ``base-route``
     - ``keep-route``
   * - setup at SS
     - -84.5 ps (34 endpoints)
     - +1.6 ps
   * - hold
     - -22.0 ps at FF (14 shift hops), removal -40.4 ps in shift
     - -15.7 ps at SS (61 bank reads), -2.6 ps at FF (2 shift hops), removal met
   * - slew
     - 78 pins over, worst 516 ps
     - 1 pin over, 327 ps
   * - clock-pin slew at TT
     - 87.2 ps (23 pins)
     - 233.9 ps (5 pins)
   * - port skew at SS
     - 81.2 ps (124 of 581)
     - 120.6 ps (84 of 581)
   * - router violations
     - 2 (notch edge)
     - 2 (bank 3 edge)
   * - DRC
     - not finished
     - 0 beyond the stock classes (224 of 1,120 windows)
   * - equivalence, gate-level bench, power, IR drop
     - fail or not run
     - pass; IR drop 1.64%, power 126.4 mW with the macros' estimate
   * - cells in the netlist
     - 82,504
     - 83,572

Not run in this pass: the B0 ECO, and the DRC windows that the command did not draw.
