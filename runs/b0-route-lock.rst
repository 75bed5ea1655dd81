b0-route-lock
=============

Trials of a B0 detailed route that leaves A0's clock wires where they are. In release 1.1 the
ECO's route moved clock wires near bank 4 and took one bank read from +6.9 to -0.1 ps of hold, and
the route lock asked of the 900 MHz grade must keep every clock net as A0 routed it, except that the
leaves of the 16 age flops may gain branches. All trials ran on release 1.1's A0 (database of run
``clean-signoff-2``) with the B0 ECO of the working tree up to its global route, in a variant of
their own, on eight threads.

Method
------

The router moves the wires of untouched nets whatever their wire type or dont_touch says, so the
route runs in a scratch session read from the patched DEF, in which each held net is turned into a
special net with its wires as special wires. A leaf with age flops keeps its A0 wires held, and its
A0 sink nearest to the new flops moves, in that session only, to a branch net with their clock
pins, so the router joins the branch at that sink's pin. ``eco/splice_routes.py`` then moves the
routed wires back into the patched DEF, adding each branch to its leaf.

Two faults were found on the way. The incremental global route drops the wires of every net whose
pins changed, so the leaves lost their A0 wires (``clock leaf clknet_leaf_18_clk_regs lost its A0
wires``); ``b0_eco.tcl`` now detaches them before the flops join and attaches them again. And the
first scratch session found no sink on a leaf because a Tcl list split took the backslashes out
of the escaped instance names.

Trials
------

================================================ ============ ============ =====================================
held                                             nets routed  passes       violations
================================================ ============ ============ =====================================
every routed net                                 427          7            3,028 after the first, 751 at the 7th
clock nets, and signal nets not within 3 um      11,267       1            13,304 after the first (stopped)
of a changed pin
clock nets only (the committed form)             427, and the 14           3,738 after the first, 341 from the
                                                 signal nets               12th on (stopped)
                                                 moved
================================================ ============ ============ =====================================

With every net held, most of what was left were M2 shorts at the new cells' pins, which lie under
held wires. Holding the clock nets only is the committed form, and it behaves like an ordinary ECO
route for the signal nets, but it stopped improving at 341 violations::

    Viol/Layer          M2     M3     V3     M4     M6
    CutSpcTbl            0      0      3      0      0
    EOL                  8     21      0      0      0
    Metal Spacing        2      2      0      0      0
    Short               78      5      0      0      0
    eolKeepOut          33     90      0      9     90

The same database routed with no net held reached 0 violations at the 7th pass in run
``clean-signoff-2``. The session was stopped before it wrote its violation report, so which
shapes the 341 lie between is not known yet.

Check of the lock
-----------------

``make b0-route-diff`` now fails if any clock net differs between the A0 and B0 routes, or if a
leaf with age flops lost an A0 wire or via or gained none. On release 1.1's A0 and B0, whose route
moved clock wires, it fails as it should::

    nets in both routes 84180, wires changed 300 (0.36%)
    clock nets 1652: 1648 held, 4 leaves that may only gain wires, 6 failures
      leaf clknet_leaf_19_clk_regs lost an A0 wire or via
      leaf clknet_leaf_18_clk_regs lost an A0 wire or via
      leaf clknet_leaf_17_clk_regs lost an A0 wire or via
      leaf clknet_leaf_413_clk_regs lost an A0 wire or via
      clock net clknet_leaf_418_clk_regs changed
      clock net clknet_leaf_420_clk_regs changed

The hold report of those leaves (``scripts/leaf_hold.tcl``, the flow's extraction of the final
database with 5% derates, scan enable left out) ran on release 1.1's B0, where the four leaves
hold 13 to 15 registers each, the age flops among them::

    leaf                         registers   capture ps    launch ps  worst capture pin
    (SS)
    clknet_leaf_17_clk_regs             13        17.73        49.68  u_page_cache.answer_digest[239]$_DFF_P_/D
    (FF)
    clknet_leaf_413_clk_regs            13         6.10        20.65  u_page_cache.answer_digest[217]$_DFF_P_/SI

The worst at each corner is shown. These are release 1.1's figures, whose route moved the clock
wires, not those of a held route.

On the layout of commit 0fda733
--------------------------------

The B0 ECO of commit 24eb0e8 ran on the A0 layout of commit 0fda733's flow (run ``grade-900``) from
an empty B0 variant: 343 cells (194 added, 149 new cells under A0 names, no A0 cell moved), the 16
age flops on four leaves, 1651 clock nets held and 416 nets to route. The held route now stops
after 20 passes and writes the violation report of every pass. It stalled as on release 1.1's A0::

    passes 0 to 16: 3401 696 634 503 453 431 419 410 399 395 392 384 384 384 384 384 384
    passes 17 and 18 (the router's wider rip-up): 1970 1599

The report of pass 16 shows where the 384 lie and between what. 185 of them are in one 20 by 10 um
area of the horizontal channel between the bank rows (x 100 to 120, y 90 to 100), where the
arbiter's new cells sit among the eight read buses. Most are between two signal nets that the
router is free to move, and none is between two held shapes::

    count  type              layer  between
      106  Short             M2     an arbiter net and another signal net
       96  Lef58EolKeepOut   M3     a held clock wire and a signal net (mostly clknet_leaf_412)
       19  Short             M2     two signal nets
       19  Lef58SpacingEOL   M3     a held clock wire and a signal net
       18  Short             M2     a signal net and a new age flop's pin
       18  Lef58EolKeepOut   M2     an arbiter net and another signal net
       12  Lef58EolKeepOut   M6     a held clock wire and a read data net

So the lock is not stopped by the held shapes themselves but by room. The channel was full in A0,
and the unheld route made room for the arbiter's new nets by moving clock wires there, which is
how release 1.1's B0 moved the wires near the banks. With those wires held, the ECO's nets have
too few tracks at the arbiter's cells, and the router's rip-up cannot get under the stall. The
next attempts follow from that: spread the ECO's new cells over more of the free sites kept for
it, so that their pins need fewer tracks in one place, or keep A0's clock wires off M2 and M3
over those sites, so that the ECO finds the tracks free. Each is judged at the held route's pass
count.

The first of those was tried at once: the ECO's new cells get three free sites on each side in
its legalization (``set_placement_padding``), which moved them by up to 31.2 um. The held route then
improved at every pass but still stalled, and was stopped after its 15th pass::

    padded: 3057 572 526 401 378 366 364 359 355 355 339 339 337 337 337
    before: 3401 696 634 503 453 431 419 410 399 395 392 384 384 384 384

The padding stays, and the lock stays open with 337 violations as its best figure.

What was not run
----------------

No trial reached a routed B0, so the splice, the database read back from the DEF and the passing
case of ``make b0-route-diff`` have not run, and no B0 of the present flow exists. The check of
the held shapes alone (the router's own DRC check on A0 with its clock nets turned into special
wires, without the ECO) was written but not run.
