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
input. The smallest lead, 32 ps at pending buffer 1, is below the 100 ps planned.

The tree itself is less balanced than in ``base-cts``. At the slow corner on placement wires its
register latencies span 240.6 to 678.5 ps (skew 438 ps), and a trial of the same placement with the
gates left at ICGx1 gave 460.8 ps, so the gate size is not the cause. The repair after the tree met
setup (+0.2 ps) and hold (+10.0 ps, the margin) with 4,455 hold buffers.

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
