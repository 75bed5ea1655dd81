reg-route
=========

The A0 run of the registered bank arbiter (RTL of commit b0395ee) with the tree built by cause. It
shares synthesis and placement with ``reg-keep-tree`` (variant ``base``), then runs the tree stage
with ``flow/clock_tree.tcl`` and the per-macro SRAM clock feeds of ``flow/sram_clocks.tcl``, the
global route with the fitted M6 and M7 capacitance and a 25% slew margin, and the detailed route.
The flow is that of commit 96a5e3b.

Tree stage
----------

Every sink ended on a leaf (``Every clock sink is on a leaf net``), setup after the stage's repair
was +0.7 ps on the estimate, the functional hold repair added 3,287 buffers and the shift-mode
repair 2,582. None of them drives an SRAM input. The per-macro feeds left the bank reads with little
hold margin, and the global route stage's repair added 463 hold buffers, most of them on the read
mux into ``u_page_cache.answer_digest``::

    [INFO RSZ-0046] Found 445 endpoints with hold violations.
        final |       0 |     463 |            0 |    +0.2% |  10.017 |   0.000 | u_page_cache.answer_digest[226]$_DFF_P_/D

Global route had no overflow and setup +0.33 ps after its repair. The detailed route took 57 minutes
to 0 violations.

The timing ECO in the route session
-----------------------------------

``flow/route_eco.tcl`` ran in the detailed router's session. It saved the routed database, extracted,
repaired, legalized and routed the changed nets again::

    Route ECO: before: setup 16.1 ps, hold 4.8 ps, 0 slew and 0 load violations
    Route ECO: 49 cells added, 0 resized
    Route ECO: 0 unchanged cells moved by legalization, 98 nets to route again
    Route ECO: second detailed route: 30.3 min, 216 nets written or changed, 0 violations
    Route ECO: after: setup 16.0 ps, hold 5.2 ps, 0 slew and 0 load violations

So the detailed router does work incrementally inside its own session: 216 nets changed, against a
whole-block reroute of about 57 minutes in a new session, although the second call still took
30 minutes for its pin access and its sweep over the die. The stage is not usable as written,
though. The sign-off run on its database found the wires without their patches::

    OPEN  routing      5 of 21 items passed, 1625 s
            fail rules/Min_Area/M2: 30669 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  lvs          6 of 7 items passed, 352 s
            fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

``extract_parasitics`` rewrites every wire of the session and drops the router's minimum-area
patches, and the second route only redraws the nets it changed. The hook is therefore switched off
in ``flow/config.mk``, and the routed database of this run is the copy that the hook saved before it
extracted, which is what the stage writes without the hook. Finish, the hand-off views and sign-off
were run again from it. A working version would extract in a process of its own on the saved
database and read that SPEF into the session, so that the session's wires are never rewritten. It
was not tried for lack of time.

Before its routing and LVS results, the same sign-off run had already shown what the tree changes
did: setup and hold met at every corner and mode, no signal pin over 320 ps, one port register
outside the 62.5 ps window and four clock pins over 60 ps at TT. Those groups did not depend on the
patches.

Hold buffers by class
---------------------

Counted by ``scripts/hold_classes.tcl`` on each final database (for ``reg-route``, the one routed without the ECO).

=============================== =========== =============== ===========
class                           keep-route  reg-keep-tree   reg-route
=============================== =========== =============== ===========
SHA schedule and state shifts   17          23              21
scan hops                       2,919       2,942           2,826
bank reads                      400         10              1,135
port paths                      2,649       2,470           2,331
other                           2,655       933             647
total                           8,640       6,378           6,960
=============================== =========== =============== ===========

The SHA shifts were never a large class, so gathering shift registers onto one leaf changed little
there. The scan hops are the largest class, because the shift mode repairs every hop to a 20 ps
margin. The per-macro SRAM feeds moved the bank reads from almost none to 1,135, because they keep
30 ps of input hold at every macro and leave the read side to the hold repair. Port paths come from
the minimum input delay of 0 at every input port.

Sign-off
--------

``signoff run --record`` (signoff 1.6d, 25 minutes at ``-j 10``) on the database routed without the
ECO::

    SIGNOFF FAIL linnet_htv (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks
    figures: ... power_mw=126.55 period_ns=1.25 setup_slack_ns=0.016093 hold_slack_ns=4.3e-05 ...
    fail port_skew/func/SS/clk: 0.071264 ns (at most 0.0625), u_config_shadow.cfg_level_base[140]$_SDFF_PP0_/CLK at 0.5236, mean 0.4523; 1 of 581 port registers over
    fail slew/func/TT: 70.85 ps (at most 60), u_ring_node.ring_block_count[20]$_DFF_P_/CLK; 4 of 12618 pins over

``routing``, ``slack`` and ``electrical`` failed only on their pending rows from ``keep-route``, with
nothing left under them ("remove the row"), and the rows were removed after the run. LVS, DRC (224
windows), IR drop (1.64%), power, equivalence and the gate-level bench pass. Hold is met with
0.04 ps to spare, so the shift-mode and tree-stage margins carry it, not the route.

================================ ============== ==============
figure                           keep-route     reg-route
================================ ============== ==============
setup at SS                      +1.6 ps        +16.1 ps
worst hold                       -15.7 ps       +0.04 ps
port registers outside window    84 of 581      1 of 581
clock pins over 60 ps at TT      5 (233.9 ps)   4 (70.85 ps)
signal pins over 320 ps          1              0
router violations                2              0
hold buffers                     8,640          6,960
cells in the final netlist       83,572         82,284
IR drop                          1.64%          1.64%
================================ ============== ==============

The own checks pass on the final layout: the floorplan and scan check (``make check-final``,
starting utilization 52.4%), the SLVT share (8.23% of 82,284 cells), the scan shift simulation of
the final netlist with its broken copy caught, and the view check of the hand-off views.
