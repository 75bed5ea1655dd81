clock-tree
==========

The clock tree of ``clk`` rebuilt at its causes, in the tree stage's own scripts. The experiments ran
on the placement of ``keep-place`` (variant ``tree_keep``), and the kept scripts then ran through
``make cts``, shift-mode hold repair included, on a copy of the placement of ``base`` (variant
``tree_base``). Arrivals below are the rising clock edge midway between early and late, on the
tree stage's own wire estimate (``set_wire_rc -clock -layer M5``) unless they are marked as
extracted. Port registers are those that the timer finds on a path from an input or to an output
of the ``s_axis_``, ``verdict_``, ``preq_`` and ``pret_`` interfaces, 558 of them. Sign-off counts
581 and named a fill engine register among them, so its list is somewhat wider than ours.

What keep-route showed
----------------------

**Sinks on upper nets.** The tree builder clusters the registers before it lays the H-tree, and a
cluster of a single register gets no leaf buffer. That register is wired to the branch net above
it. In ``keep-route`` the registers of ``clk`` formed 427 clusters but got 424 leaf buffers:

::

    [INFO CTS-0019]  Total number of sinks after clustering: 427.
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 4233
    [INFO CTS-0100]  Leaf buffers 424

The tree snapshot holds four such registers (``u_fill_engine.high_half[108]``,
``u_counters.counter[18]``, ``u_pending_array.beat_data[46]`` and, behind the gate of tree lane 1,
``u_core/low_half[3]``). The fill engine register is sign-off's worst clock-pin slew (234 ps at TT).
Its net is the longest of the tree. The buffer ``clkbuf_5_26_0_clk_regs`` stands at (120.0, 177.7),
above the bank field, and drives eleven leaf buffers and the register around (44, 146) in the west
channel of the bank field, 108 um away. The builder lays its H-tree over the bounding box of the L,
and a branch point that falls on a bank or in the notch is pushed to the nearest free site. On this
placement 27 buffers that drive four or more loads stood more than 25 um from the centre of those
loads. The other four pins over the slew limit in the sign-off run were not identified in this
pass.

**Port registers.** By interface, keep-route's port registers outside the 62.5 ps window were:

.. list-table:: Port registers of keep-route outside the window, estimate and extraction of 6_final
   :header-rows: 1

   * - interface
     - registers
     - SS, estimate
     - SS, extracted
     - FF, estimate
     - FF, extracted
     - worst at SS, extracted
   * - ``s_axis_``
     - 351
     - 0
     - 0
     - 0
     - 0
     - -34.4 ps
   * - ``verdict_``
     - 28
     - 2
     - 2
     - 2
     - 2
     - +99.0 ps
   * - ``preq_``
     - 37
     - 36
     - 36
     - 36
     - 24
     - +116.7 ps
   * - ``pret_``
     - 142
     - 94
     - 41
     - 8
     - 8
     - +115.9 ps

Every late port register sits under ``clkbuf_1_1_0_clk_regs``, the east half of the H-tree, whose
1,440 registers arrive 69.5 ps after the mean (73.1 ps on the estimate). The tree builder is not
the main cause. The same tree rebuilt on keep-place, before the SRAM feeds, has no port register
outside the window at either corner. ``sram_clocks.tcl`` then fed banks 6 and 7 and pending
buffer 2 from ``clknet_1_1_0_clk_regs`` and pending buffer 3 from ``clknet_1_1_1_clk_regs``, each
over 150 to 200 um of wire from the level-1 net to the macro's own buffer. That load makes the
whole east half late. Adding only the feeds to that tree reproduces keep-route's figures on the
estimate exactly (132 port registers out at SS, and 419.5 to 597.3 ps).

**Estimate and extraction.** For the branches that our steps change, the M5 estimate of the tree
stage and the extraction of keep-route agree on the offset from the mean within about 15 ps. The
extraction is 13.6 ps earlier overall (449.3 against 462.9 ps at SS), and the branches of the
configuration shadow come out 14 to 24 ps later than estimated.

.. list-table:: Offset from the mean arrival under some branch buffers of keep-route (SS)
   :header-rows: 1

   * - buffer
     - registers
     - estimate
     - extracted
   * - ``clkbuf_1_1_0_clk_regs`` (east half)
     - 1,440
     - +73.1
     - +69.5
   * - ``clkbuf_5_26_0_clk_regs`` (fill engine)
     - 95
     - +130.3
     - +116.5
   * - ``clkbuf_5_30_0_clk_regs``
     - 136
     - +122.2
     - +139.0
   * - ``clkbuf_5_31_0_clk_regs``
     - 141
     - +106.3
     - +90.9
   * - ``clkbuf_3_1_0_u_config_shadow.shadow_clk``
     - 104
     - -10.3
     - +13.7

**Shift chains.** Of 3,259 shift hops in one clock domain, 1,507 had both registers on one leaf.
A message schedule bit of one SHA core (16 registers) spread over 7.6 leaves on average, because
the builder's leaves hold about ten registers. The hold repair nevertheless added almost nothing on
these paths. In keep-route's ``4_cts.odb``, two of 7,387 hold buffers sit on functional hops
between SHA core registers of one shift and one on such a scan hop. The hold buffers are on the
port inputs (1,520 into D pins), on scan hops between other registers (2,997) and on other logic.

What we changed
---------------

``flow/clock_tree.tcl`` runs in ``post_cts.tcl`` before the SRAM feeds and does three things:

1. A tree buffer that drives four or more loads more than 25 um from their centre is moved to the
   load nearest that centre, with its dummy loads, and the design is legalized again. The long
   wire then carries one input pin instead of a dozen.
2. A register left on an upper net moves to the nearest leaf of its own gate with room, where
   room is the largest sink count among that gate's leaves.
3. Registers of one shift chain (a register fed straight from another through buffers or
   inverters, and the SHA cores' ``a`` to ``d`` and ``e`` to ``g``) are gathered on the leaf that
   holds most of them. Each move is a swap with a register from outside the chain, so every leaf
   keeps its load, and both registers must lie within 20 um of their new leaf buffer.

``flow/clock_leaves.tcl`` holds the tree queries, and ``post_cts.tcl`` ends with a check that
fails the stage if any register or macro clock pin is left on a net that also drives a tree
buffer. On keep-route's tree snapshot it fails as it should:

::

    Clock sink on an upper tree net: u_fill_engine.high_half\[108\]$_DFFE_PP_/CLK on clknet_5_26_0_clk_regs
    4 clock sinks hang on upper tree nets

Two other structures were tried on ``tree_keep`` and dropped. A buffer of its own for each leg of
the L, so that the builder lays one H-tree on each leg, kept the port registers inside the window
but left 349 gated registers (lane 2 and tree lane 0) more than 62.5 ps late, and with the SRAM
feeds the mean moved 40 ps and 3,788 registers were outside. A fixed cluster size of 20 took the
singletons away but left 92 ``pret_`` registers late. The SRAM feeds in the table below are those
of the committed ``sram_clocks.tcl``.

.. list-table:: Tree stage of tree_keep without repair, estimate
   :header-rows: 1

   * - tree
     - port registers out, SS / FF
     - all registers out, SS / FF
     - arrivals at SS
   * - builder alone
     - 0 / 0
     - 208 / 198
     - 386.9 to 516.8 ps
   * - builder, then SRAM feeds
     - 132 / 46
     - 782 / 487
     - 419.5 to 597.3 ps
   * - our steps
     - 2 / 0
     - 8 / 0
     - 415.8 to 507.8 ps
   * - our steps, then SRAM feeds
     - 152 / 28
     - 854 / 341
     - 419.5 to 588.6 ps
   * - one tree for each leg, our steps
     - 10 / 0
     - 349 / 0
     - 403.3 to 577.0 ps
   * - cluster size 20, our steps
     - 92 / 7
     - 124 / 18
     - 413.4 to 530.3 ps

The two port registers out in our tree are ``u_verdict_queue.count_fail`` and ``count_pass`` at
+63.7 ps, under ``clkbuf_5_30_0_clk_regs``, whose branch wanders from the inner corner down to
y = 90 and back up into the west leg.

Results
-------

The stage ran end to end on ``tree_base`` (``make cts`` with three threads, 13 min 48 s for the
tree and its repair, then the shift-mode hold repair). The same placement also went through the
stage with the scripts as they were before (``tree_base0``). Both used the ``sram_clocks.tcl`` of
the working tree as it stood at 12:27, which another engineer was changing at the time. These runs
and ``tree_base3`` and ``tree_base4`` below read the flow scripts from fixed copies of ``flow/``
(``HTV_FLOW`` on the make command line), so that each pair differs only in our three files.

::

    Moved 31 clock buffers to the centre of their loads
    Moved 5 sinks from upper tree nets onto leaves
    Shift hops: 3275 in 528 chains, 2357 on one leaf after 1248 swaps (1518 before)
    Hold buffers: 6384, of which 0 drive an SRAM input
    Every clock sink is on a leaf net

.. list-table:: Tree stage on the base placement, estimate, hold buffers counted in 4_cts.odb
   :header-rows: 1

   * - figure
     - before (``tree_base0``)
     - after (``tree_base``)
   * - registers on upper tree nets
     - 5 (one 80 um from its buffer)
     - 0
   * - clk arrivals at SS before the SRAM feeds
     - 410.9 to 499.8 ps, worst port register +57.9
     - 411.7 to 490.8 ps, worst port register +42.4
   * - port registers out after the whole stage, SS / FF
     - 0 / 0, worst +59.7 ps
     - 14 / 0, worst +67.3 ps (``pret_``)
   * - all clk registers out after the whole stage, SS / FF
     - 0 / 0
     - 30 / 0
   * - shift hops on one leaf
     - 1,518 of 3,275
     - 2,357 of 3,275
   * - setup after the tree stage's repair
     - +2.0 ps
     - +1.8 ps
   * - hold buffers of the tree stage / of the shift mode
     - 6,832 / 2,398
     - 6,524 / 2,077
   * - hold buffers in ``4_cts.odb``
     - 9,035
     - 8,458
   * - on a register-to-register hop through buffers only (D / SI)
     - 249 / 2,718
     - 56 / 2,632
   * - on a shift of an SHA core (D / SI)
     - 4 / 0
     - 9 / 0

Before the SRAM feeds our tree is the tighter one. The feeds then decide the result. In
``tree_base`` ten of the seventeen feeds tap ``delaynet_22_clk``, on the root of the register tree,
and the 3,915 ungated registers below it move 25 ps later against the gated branches of the lane
cores. The ``pret_`` registers, which sat at +42 ps, end at +67 ps. In ``tree_base0`` the feeds
spread over other nets and the same registers end at +60 ps.

The SRAM feeds changed twice more during this work, so the stage was run again from the
repository as it stood (``tree_base2``, ``make cts`` with the ``sram_clocks.tcl`` of 13:03), and the
placement went through the old scripts with the feeds of 12:58 (``tree_base3``). With these feeds
every port register is inside the window at both corners, and ours are nearer the mean:

.. list-table:: Port registers after the whole stage, offset from the mean arrival (estimate)
   :header-rows: 1

   * - interface
     - SS, before (``tree_base3``)
     - SS, after (``tree_base2``)
     - FF, before
     - FF, after
   * - ``s_axis_``
     - +7.0 to +22.3
     - -23.1 to -0.2
     - +7.2 to +24.4
     - -14.0 to +5.4
   * - ``verdict_``
     - +1.3 to +48.1
     - -23.1 to +0.1
     - -4.5 to +40.7
     - -13.9 to 0.0
   * - ``preq_``
     - -7.2 to +29.7
     - -16.2 to -8.0
     - -13.2 to +18.9
     - -15.7 to -5.3
   * - ``pret_``
     - -35.0 to +48.0
     - -37.1 to +23.2
     - -26.7 to +40.8
     - -26.2 to +20.7
   * - all registers of ``clk``
     - 439.9 to 534.2 ps
     - 434.2 to 521.2 ps
     - 253.3 to 332.6 ps
     - 254.5 to 322.4 ps

``tree_base4`` repeats ``tree_base2`` with exactly the feeds of ``tree_base3`` and gave the same
figures, so the pair below differs only in our scripts.

.. list-table:: Hold buffers with the feeds of 12:58, counted in 4_cts.odb
   :header-rows: 1

   * - figure
     - before (``tree_base3``)
     - after (``tree_base4``)
   * - setup after the tree stage's repair
     - +0.3 ps
     - +0.7 ps
   * - hold buffers of the tree stage / of the shift mode
     - 3,712 / 1,853
     - 3,288 / 2,583
   * - hold buffers in ``4_cts.odb``
     - 5,540
     - 5,848
   * - on a register-to-register hop through buffers only (D / SI)
     - 178 / 2,817
     - 459 / 2,633
   * - on a shift of an SHA core (D / SI)
     - 4 / 0
     - 5 / 0

Here our tree needs 424 fewer hold buffers at the tree stage but 730 more in the shift mode, 308
more in all. Before that repair the shift mode's worst hold slack was -69.7 ps against -47.8 ps,
both on reset removal, and the clk paths were within 1.5 ps of zero, so nearly all of those buffers
buy the 20 ps margin. The extra ones are not on scan hops, whose counts agree within 3% unit by
unit. Of the shift mode's buffers in ``tree_base4``, 331 end on D pins of ``u_pending_array`` and
582 end in logic rather than at a register pin, against fewer than 54 and 151 in ``tree_base3``. We
did not find the paths behind them in the time. With the feeds of 12:27 the same comparison went the
other way (577 fewer in all), so the hold buffer count follows the feeds at least as much as the
tree.

What failed or was not checked
------------------------------

- Port skew depends on the SRAM feeds as much as on the tree. With the feeds of 12:27, ten feeds
  on the root chain of the register tree left 14 ``pret_`` registers up to 67.3 ps late at SS.
  With those of 13:03 none is out. The feed step belongs to the SRAM clock work and was not
  changed here. A feed that taps a net high in the register tree with a long wire moves every
  register below it.
- No new tree was routed or extracted, so every figure for ``tree_base`` to ``tree_base4`` is the
  tree stage's estimate. On keep-route that estimate tracked the extraction within about 15 ps on
  the branches we change, and 24 ps on the configuration shadow's.
- The clock-pin slew at TT was not measured. It needs the extracted layout.
- Five registers moved off upper nets on the base placement. One of them
  (``u_bank_arbiter/lookup_won[1]``) found its nearest leaf with room 51.3 um away.
- The shift grouping raises the hops on one leaf from 46% to 72%. The SHA cores' shift paths had
  almost no hold buffers before it (4 of 5,540), so its effect on the hold buffers cannot be told
  apart from that of the rest of the tree. With the present feeds our tree ends with 308 more hold
  buffers than the old one, all of them from the shift mode's margin, and the cause is open.
- Sign-off's list of port registers (581) is wider than ours (558). The registers that only it
  counts were not identified.
- The hold buffers are classed by our own scratch trace (source register through buffers, and
  the pin they end on), not by the classification script that another engineer is writing.
