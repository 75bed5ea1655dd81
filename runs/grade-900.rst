grade-900
=========

The first runs towards the 900 MHz grade (1111 ps), which must close on the same A0 and B0
databases as the released 800 MHz part. They measure release 1.1 against the grade, then lay A0
out again at 1111 ps and compare three ways of balancing the clock tree at the global route stage.

Release 1.1 at 900 MHz
----------------------

``signoff run signoff/linnet_htv_900.toml`` on the A0 database of run ``clean-signoff-2`` (commit
2165a62 for the configuration, signoff 1.6d)::

    FAIL  slack        44 of 45 items passed, 802 s
            fail setup/func/SS: -0.13374 ns (at least 0), g_tree[1].u_tree_lane/u_core/a[3]$_DFF_P_/QN to u_miss_tracker.result_seen_match[1]$_DFF_P_/D; 56 of 28469 endpoints miss, by 1.819 ns in all

Power, IR drop, electrical, clocks (with the 55.6 ps port window) and every other group that ran
passed, with the workload at 1.111 ns. The run also failed ``exceptions``, because the SDC files were
edited while it ran and its reading of their comments and line numbers no longer matched its
timing sessions. The early run of the finished files passes ``exceptions``, ``sdc`` and
``constrained`` (``SIGNOFF PARTIAL linnet_htv_900``, 5 passed). The run was not repeated.

Its clock tree, from ``scripts/clock_families.tcl`` (``make clock-families``) at SS, on the tree
stage's placement wires and on sign-off's extraction:

================= ======= ================= =================
family            count   tree stage (ps)   extracted (ps)
================= ======= ================= =================
all registers     11,533  465.6             474.2
data lane cores   3,327   452.5             451.3
tree lane cores   2,218   498.5             500.7
miss tracker      439     461.2             480.4
verdict queue     103     475.1             479.9
port registers    583     455.5             465.9
================= ======= ================= =================

The tree lane cores arrive about 50 ps after the data lane cores and 20 to 40 ps after the tracker
and the verdict queue, which is what the worst paths at 1111 ps lose. ``scripts/slvt_share.py`` on
the same final netlist fails with 518 SLVT cells on the clock network: the two repeaters
``wire15797`` and ``wire15798``, and 516 of the tree builder's dummy loads.

A0 at 1111 ps
-------------

Synthesis gives the same netlist as at 1250 ps (72,633 cells; the files differ only in source
paths). The placement's setup repair met 1111 ps with ideal clocks, from -94.6 to +0.8 ps with 132
cells resized and 22 buffers, so the logic itself is fast enough and the tree decides the grade.
After the tree stage's own repair, on placement wires, the worst setup was -26.5 ps, with the
tree lanes' clock gate enables and the compare paths into ``u_verdict_queue.entry_pass`` worst.

The tree, the shift-mode hold repair and everything up to the balance are those of commit 354b62b.
Three balances then ran on that database, each followed by the global route stage of commit
80387ee or later, eight threads each:

.. list-table::
   :header-rows: 1

   * - balance
     - commit
     - what it does
     - setup before repair (ps)
     - setup after repair (ps)
     - hold endpoints
   * - port window, 40 ps
     - 354b62b
     - takes out delay buffers where that helps the port registers, re-feeds port leaves
     - -69.2
     - -41.3
     - 274
   * - families lined up
     - 80387ee
     - takes out every delay buffer, moves each gate so that its family arrives with the ungated
       registers, holds other leaves to 20 ps
     - -84.5
     - -56.8
     - 634
   * - family skew
     - 08b738d
     - as above, but each family behind an outer gate is shifted until the worst slack of its paths
       out to other families equals that of its paths in
     - 25 endpoints (the log was overwritten)
     - +0.06
     - 1,023; the repair had fixed a third of the hold TNS after 40 minutes and was stopped
   * - family skew, hold repair after it
     - 4c02b1a
     - as above, then a hold repair on placement wires right after the balance (904 buffers in about
       three minutes)
     - -45.8
     - -28.4 (-29.8 in a separate session on the stage's database)
     - 654, all repaired with 1,182 buffers

With the port window balance the worst path at the global route stage runs from
``g_tree[0].u_tree_lane/u_core/chain_first`` into ``u_miss_tracker.result_seen_match[0]``: 1,008 ps
of data through 30 stages, most of them SLVT already, launched at 519 ps and captured at 564 ps.
The register tree and the clock gates' tree part at the clock port, so no reconvergence credit is
given, and the 5% OCV costs about 54 ps on that pair. Lining the families up on the ungated
registers made it worse, because the data lane cores, which had arrived early, came later, and their
final compare paths into the verdict queue lost what they had. The lane cores launch the worst
paths and take only slack-rich ones, so the family skew balance moved all five lane core families 40
ps ahead of the ungated registers (its limit), and the pending-buffer counters 40 ps behind::

    g_tree\[1\].u_tree_lane/u_core_gate.u_icg: 1109 registers at +53.9 ps, worst slack out -88.6 ps and in 150.3 ps, shifted to -40.0 ps
    u_pending_array.u_counter_gate.u_icg: 54 registers at -149.0 ps, worst slack out 647.4 ps and in -26.4 ps, shifted to +40.0 ps

Route of the family skew layout
-------------------------------

The layout of the last row went on with the flow of commit 4c02b1a, the stages run one by one
(``/var/cache`` trial, eight threads). The detailed route ended with 0 violations after 58 min, at
32.3 GB at most, beside a CI trial. On the flow's own extraction the clock ECO read::

    Clock ECO: hold before repair: -9.8 ps at SS, -10.1 ps at FF; setup -20.8 ps at SS
    Clock ECO: 103 hold buffers; hold 8.2 ps at SS, 5.1 ps at FF; setup -20.8 ps at SS
    Clock ECO: clknet_2_3__leaf_u_pending_array.counter_clk: port registers up to 69.2 ps from the mean, and no sibling leaf within 20.0 um brings them under 44.0 ps

The threshold swap stage found no net over 310 ps. So at 900 MHz the layout misses setup by about
21 ps, all on the data lanes' compare paths into ``u_verdict_queue.entry_pass`` and ``out_pass``,
and the pending-buffer counters, which the family skew balance had taken 40 ps late, put a port
register outside the window of both grades. That family sits on one leaf under its gate, so the
balance had no tap inside it to bring its port register back.

A balance that leaves every family with a port register unshifted was tried on the same tree
database and not kept: five of the six lane core families hold one to three port registers (the
scan ends of their chains), so only one family moved, and the skew that closed the global route
stage was lost.

Sign-off of that layout
-----------------------

``signoff run --only slack,clocks,electrical`` of both grades, side by side, on the final database
(signoff 1.6d, six threads each, 34 minutes)::

    linnet_htv      FAIL  slack   removal/shift/FF: -0.006977 ns, rst_n to u_reset_sync.stage[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
                    FAIL  clocks  port_skew/func/SS/clk: 0.069151 ns (at most 0.0625), u_pending_array.beat_count[37]$_SDFFE_PP0P_/CLK; 1 of 582 port registers over
    linnet_htv_900  FAIL  slack   setup/func/SS: -0.020761 ns, g_lane[0].u_data_lane/u_core/chain_low[98]$_SDFF_PP1_/QN to u_verdict_queue.entry_pass[4]$_DFF_P_/D; 8 of 28469 endpoints miss, by 0.0764 ns in all
                                  removal/shift/FF: the same as above
                    FAIL  clocks  port_skew/func/SS/clk: 0.069151 ns (at most 0.05555), the same register

Electrical passes in both. Setup at 800 MHz passes. The removal miss is new: the shift mode's hold
repair runs before the balance, and the balance then moves the reset synchronizer's leaf. The other
groups were not run. ``make final-slvt`` passes on the final netlist with 7.76% SLVT of 84,081
cells, and every clock cell, register and clock gate LVT.

``make clock-families`` on the tree database and on the final extraction, at SS:

================= ======= ===================== =====================
family            count   tree stage (ps)       extracted (ps)
================= ======= ===================== =====================
all registers     11,533  444.5                 427.6
data lane cores   3,327   429.5 (-15.0)         408.5 (-19.0)
tree lane cores   2,218   421.9 (-22.6)         413.0 (-14.6)
miss tracker      439     461.5 (+17.1)         440.9 (+13.3)
verdict queue     103     462.4 (+18.0)         431.2 (+3.7)
port registers    584     459.9 (+15.5)         427.8 (+0.2)
================= ======= ===================== =====================

Against release 1.1 the mean insertion fell from 474.2 to 427.6 ps at SS, and the lane cores now
arrive ahead of the tracker and the verdict queue that they feed, where they arrived up to 50 ps
after them. The tree stage's placement estimate put the verdict queue 14 ps later against the mean
than extraction did.

Port clip and the repairs after the balance
-------------------------------------------

Three changes answer the routed layout's misses, and all three went into one trial on the same tree
database (the flow of commit 55dab51, stages run one by one, eight threads):

- The balance holds any family that has port registers within 23 ps of the mean that the lane
  cores' shifts give (the 33 ps window less 10 ps for its leaves). The lane cores keep their -40 ps,
  since the mean moves with them.
- The hold repair after the balance keeps 30 ps of setup slack on placement wires (it kept none).
- The shift mode's hold and removal repair runs after the balance and its hold repair. The tree
  database of this trial had already had that repair before the balance, under the order of the
  earlier rows, so it ran twice here.

From the balance report and the logs::

    g_lane\[0\].u_data_lane/u_core_gate.u_icg: 3 port registers, shift -40.0 ps against a mean -19.2 ps from the ungated registers
    u_pending_array.u_counter_gate.u_icg: 1 port registers, shift +3.8 ps against a mean -19.2 ps from the ungated registers
    Round 2: 38 groups moved, 35 on new buffers: outside 73, latest +63.7 ps, earliest -47.6 ps
    Hold repair after the balance added 1046 cells
    Shift hold repair added 258 cells

.. list-table::
   :header-rows: 1

   * - figure
     - family skew, hold repair after it
     - port clip
   * - pending counters' shift
     - +40.0 ps
     - +3.8 ps
   * - port registers outside 33 ps after the balance, on global routes
     - 36 (+90.9 to -27.4 ps)
     - 73 (+63.7 to -47.6 ps)
   * - setup after the hold repair, placement wires
     - not kept
     - -34.2 ps (-22.3 before it)
   * - shift-mode hold after the balance, placement wires
     - not repaired
     - +20.0 ps (+8.6 before)
   * - setup after the global route stage's repair
     - -28.4 ps
     - -21.9 ps, 8 endpoints, end-point TNS -0.085 ns
   * - hold endpoints in the global route stage
     - 654
     - 669, repaired with 289 buffers to +10.0 ps
   * - global route overflow
     - 0
     - 0

The eight endpoints left are the same class as before, the data lane compare into
``u_verdict_queue.entry_pass``, and in the routed trial sign-off read 7.6 ps better than the global
route stage did, so this layout would miss 900 MHz by about 14 ps. A probe on the stage's database
(global routes, SS) puts the port registers from -58.2 ps (``u_pending_array.beat_data[62]`` and
its leaf) to +41.4 ps (``u_fill_engine.high_half[2]``) of the mean. The pending counters no longer
stand out, but one leaf of ungated pending-buffer data registers is early by more than the window
on the estimate, and only the clock ECO on the extracted tree would show whether it stays there.
The trial was not routed in this session, so its window and removal figures after extraction are
not known.

Compare without the carry chain
-------------------------------

The eight paths that miss run from a data lane's chaining registers through the addition of the
last word of digest word 4 into the 256-bit compare. In the routed trial's sign-off report that
carry chain takes 0.51 ns of the path (``chain_low[98]`` QN at 520 ps, the sum bit at 1,028 ps), and
the compare and the wire to the verdict queue take the rest. The lanes now compare words 0 and 4
as sums of the core's operands with ``sum_equals``, which needs no carry. The pipeline is the same.

In a CI-style trial of the changed RTL (synthesis, floorplan, placement, floorplan check and the
early sign-off of both grades, commit 14a5a9c), synthesis gave 40,645.9 um2
against 40,674.2, and placement met 1111 ps with ideal clocks with no setup violation before
repair, where the unchanged RTL started its placement repair at -94.6 ps and ended at +0.8 ps::

    [INFO RSZ-0098] No setup violations found
    worst slack max 13.70

The early sign-off passed placement, constrained, exceptions and sdc on both grades, ``make
function`` passed (block cycles 1410, verdict latency 2, two drawn mutants in the new compare,
both caught), and ``make slvt`` gave 14.81%. Sign-off's ``equiv`` needs a final database and did
not run.

The same trial then ran ``make cts`` of commit 14a5a9c (tree, balance, hold repair, shift repair),
which took 19 minutes. With the compare shorter, the lane cores' worst paths are now the ones in,
so the balance moved the tree lanes and the third data lane later and the first two data lanes
earlier, and held the families with port registers to the window::

    g_lane\[2\].u_data_lane/u_core_gate.u_icg: 1109 registers at -13.4 ps, worst slack out 96.3 ps and in -29.1 ps, shifted to +40.0 ps
    g_tree\[0\].u_tree_lane/u_core_gate.u_icg: 4 port registers, shift +30.1 ps against a mean +7.7 ps from the ungated registers
    Round 2: 44 groups moved, 38 on new buffers: outside 15, latest +39.0 ps, earliest -45.5 ps

On placement wires the hold repair after the balance put in 2,232 buffers and left setup at -6.3
ps, and the shift mode's repair put in 1,788 cells to take its hold from -63.4 to +20.0 ps. That
shift repair is large, because the balance moves whole families against the scan hops between
them, and it adds to the congestion of the global route.

The global route stage (12 minutes) then started at -44.4 ps on 66 endpoints, the worst into
``u_stream_dist.head``, and its repair reached setup at +2.5 ps with no violation and hold at +10.0
ps with 413 buffers, with no overflow::

    final |       0 |      13 |      10 |      0 |     3 |    +0.0% |    2.512 |        0.0 |        0.0 |      0 | u_verdict_queue.count\[1\]$_SDFF_PP0_/D

This is the first layout of the grade that meets 1111 ps at the global route stage with its hold
repaired. It was not routed in this session.

Routed layout of commit 14a5a9c
-------------------------------

The sum compare trial's global route database was routed by the flow's own steps (detailed route
in 50 minutes, 0 violations). Extraction then showed what the global routes had not. Before the
clock ECO, the flow's timing on the extracted routes at SS was::

    Clock ECO: hold before repair: -16.8 ps at SS, -12.7 ps at FF; setup -41.7 ps at SS

with 18 setup endpoints short, TNS -0.32 ns, all of them the fill path from
``u_pending_array.fill_select`` into the write data of cache banks 0 and 1. And the port registers
of the pending buffers came out late against a mean insertion of 470.8 ps at SS:

=============================== ========= ===================== ================================
registers                       count     from the mean (ps)    clock path
=============================== ========= ===================== ================================
``u_pending_array.beat_data``   128       +28.4 to +75.7        ``clkbuf_4_14_0`` to ``wire15226``
``u_pending_array.beat_row``    8         +58.0 to +67.1        ``clkbuf_4_14_0`` to ``clkbuf_5_28_0``
``u_pending_array.beat_count``  1         +60.0                 pending counter gate
=============================== ========= ===================== ================================

Both causes are one branch. The tree builder hung the 16 leaves of the data registers on a
repeater (``wire15226``, BUFx16f) at the end of the level-5 buffer ``clkbuf_5_29_0``. The balance
moved that repeater, the only load of ``clkbuf_5_29_0``, to the upper net ``clknet_4_14_0`` and left
``clkbuf_5_29_0`` driving nothing. On the global routes that put the group inside 33 ps, but the
extracted net from ``clkbuf_4_14_0`` at (167, 185) to the repeater at (265, 153) is about 200 um of
M4 to M7 and takes 62 ps, and the repeater another 54 ps. The fill path's launch registers hang on
the same branch, 572 ps into the clock, so the branch's lateness is also the setup miss. The old
clock ECO could only move a leaf to a sibling leaf within 20 um, and every sibling of these leaves
is on the same late branch::

    Clock ECO: clknet_leaf_330_clk_regs: port registers up to 75.5 ps from the mean, and no sibling leaf within 20.0 um brings them under 44.0 ps

That ECO was stopped in its detailed route (and once before by running out of memory beside a B0
trial). The clock ECO now looks for late branches first (commit 5052e25): a tree buffer whose port
registers are all late is fed from the net above its driver, judged on the extracted timing of the
session, with scan hops out of the branch given delay at their scan inputs. On this database it
chose::

    Clock ECO: clkbuf_4_14_0_clk_regs: port registers +42.8 to +75.7 ps; moved from clknet_3_7_0_clk_regs to clknet_2_3_1_clk_regs, predicted -8.3 to +28.4 ps, 22 scan hops out of the branch delayed by 46 buffers
    Clock ECO: clkbuf_leaf_433_clk_regs: port registers +43.8 to +57.6 ps; moved from clknet_5_24_0_clk_regs to clknet_4_12_0_clk_regs, predicted -31.9 to -10.8 ps, 1 scan hops out of the branch delayed by 7 buffers

and the pending counters' gate branch (+38.6 to +60.0 ps, predicted +24.6 to +32.5 ps). It also
removed ten tree buffers that drive nothing, ``clkbuf_5_29_0`` and nine that the balance had left
behind the lane and tree gates it moved. Commit 5052e25 makes the balance remove such a buffer
itself.

Its detailed route did not finish. The router stopped on a scan enable pin without an access
point, the ECO's retry removed that net's wires and routed again, and the second route stopped the
same way on another scan enable pin, which the retry did not allow for::

    [ERROR DRT-1231] Pin u_ring_node.g_word\[27\].g_config.value\[26\]$_DFF_P_/SE does not have access point
    net14985 routed again after DRT-1231
    [ERROR DRT-1231] Pin g_tree\[1\].u_tree_lane/u_core/schedule\[111\]$_DFF_P_/SE does not have access point
    Error: clock_eco.tcl, 648 DRT-1231

Each route took about 25 minutes, so the new layout was not finished and no sign-off ran on it.
The retry now runs up to four times (commit f619949). The figures above the ECO are the flow's
own STA on the extracted routes, without OCV, and the predicted offsets are the ECO's estimates.

Layout of commit 0fda733
------------------------

The machine was replaced before that ECO could run again, and every earlier database was lost. The
flow of commit 0fda733 (the sum compare, the clock ECO's late-branch move with the retry loop, and
the balance's removal of a buffer left without loads) then ran from an empty build with ``make
finish`` on eight threads, from synthesis to GDS in 2 h 35 min.

The balance now removes the buffers that its moves leave without loads, among them the one whose
long net made the fill paths late on the layout of commit 14a5a9c::

    clkbuf_5_29_0_clk_regs fed only wire15226 and is removed

The global route stage met 1111 ps with +3.1 ps of setup and +9.2 ps of hold after its repair
(703 hold buffers), with no overflow. The detailed route took 50 min 47 s with 0 violations and a
peak of 33.1 GB. The clock ECO found hold at -13.8 ps at SS and -7.6 ps at FF on the extracted
routes, put in 79 hold buffers, moved the pending counters' gate branch and seven leaves, and
removed six tree buffers that drove nothing::

    Clock ECO: clkbuf_2_3__f_u_pending_array.counter_clk: port registers +33.9 to +50.6 ps; moved from clknet_0_u_pending_array.counter_clk to u_pending_array.counter_clk, predicted +19.1 to +23.0 ps, 0 scan hops out of the branch delayed by 0 buffers

Its detailed route finished in 28 min with 0 violations and no DRT-1231 stop. The final report
gives -10.7 ps of setup at 1111 ps and +1.2 ps of hold. The two A0 sign-off runs ran side by side
with six jobs each, without ``--record``, in 34 min:

=============================== ===================== ======================== ======================
item                            limit                 800 MHz (linnet_htv)     900 MHz (linnet_htv_900)
=============================== ===================== ======================== ======================
setup at SS, func               0 ps                  +128.3                   -10.7 (4 of 28,469
                                                                               endpoints, -29.4 ps)
hold, worst corner (FF)         0 ps                  +0.03                    +0.03
port registers from the mean    62.5 / 55.6 ps        59.3, pass               59.3, 5 of 583 over
clock-pin slew, TT                                    49.2 ps, pass            49.2 ps, pass
static drop, VDD                2%                    3.93%                    4.40%
power                                                 126.5 mW                 142.2 mW
groups passed                                         25 (ir, record fail)     25 (ir, slack, clocks
                                                                               fail)
=============================== ===================== ======================== ======================

At 800 MHz the slack and clocks groups pass, and fail only because their open rows now have
nothing under them. The record group compares with release 1.1's recorded figures (cell area
11,803 against 11,562 um2, setup +128.3 against +5.3 ps), which a ``--record`` run of ``make
signoff`` replaces. On the same layout ``make final-slvt`` gives 8.85% SLVT with every clock cell,
register and clock gate LVT, the floorplan and scan check passes (0 failed), and the scan shift
simulation passes on every chain while its copy with one broken chain fails.

The setup miss at 900 MHz is one class, the fill write into bank 0. ``u_pending_array.fill_select``
is launched 545 ps into the clock and crosses about 200 um to bank 0, whose clock is advanced to
311 ps for its input hold, so 0.80 ns of data path, 0.31 ns of it in four repeaters, meets 234 ps
of skew against it::

    0.5454 ^ u_pending_array.fill_select[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1.3479 v u_page_cache.g_bank[0].u_cache_bank.u_ram/wd_in[60] (fakeram7_256x256)
    1.4221 ^ u_page_cache.g_bank[0].u_cache_bank.u_ram/clk (fakeram7_256x256)
    -0.0107   slack (VIOLATED)

The port window misses at 900 MHz on five registers that come early, the worst
``u_page_cache.tag_index[249]`` at 412.2 ps against a mean of 471.5 ps.

The drop is new. It lies at one spot, the first VDD rail above bank 3 (y 184.95) at its east end,
where the clock roots of ``clk`` and of the ring's gated clocks sit::

    fail drop/VDD: 3.9297 % (at most 2), 27.5 mV at clkbuf_0_u_ring_node.g_word[25].g_config.u_word_gate.gated_clk (168.696, 184.95)

The next worst spot reads 1.64%, as release 1.1 did. That rail lies 0.87 um above the banks' top
edge, inside the power grid's 1 um macro halo, in which the core grid places no rail vias. Over
bank 3 it was therefore fed only from the channel to its west, and it falls linearly from 0.699 V
at x 130 to 0.673 V at its dead end at x 170, while the next rail up stays above 0.696 V. Commit
24eb0e8 keeps the 1 um halo on the macros' pin edges only and 0.2 um above and below them. At the
grid stage that puts this rail's vias on every M5 strap over bank 3 (x 136.5 to 168.9), where before
there were none. The change moves the routing of the whole layout, so it needs a new run of the
flow, which has not been made.

Next
----

- Run the flow of commit 24eb0e8 and both grades' sign-off on it, with ``make signoff`` from a clean
  checkout at the start of a session.
- Fill write into bank 0 at 900 MHz: bring ``fill_select`` onto an earlier leaf, or hold the bank's
  clock advance to what its input hold needs, judged on the extracted layout.
- Port window at 900 MHz: the early ``tag_index`` registers need a later leaf, which the clock ECO
  can give as it gives late leaves an earlier one.

What was not run
----------------

On the layout of commit 0fda733 the two A0 sign-off runs, ``make final-slvt``, the floorplan and
scan check and the scan shift simulation ran. The views, their check and ``make clock-families``
were not run on it, and no ``make signoff`` of the present flow has run.
