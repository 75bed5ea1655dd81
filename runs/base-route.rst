base-route
==========

Global and detailed routing of the ``base-cts`` tree with the chains in leaf order (``make route``),
through fill and the final report (``make finish``). Three global routes were stopped before the one
that was kept.

Global route
------------

The first two ran as the floorplan had left them, with every layer derated by 0.25 and the tree's
non-default rules (double spacing) on 122 clock nets. The router did not clear its last overflow. It
ran its 30 extra iterations, dropped the rule of one clock net and started again:

::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ring_node.g_word\[27\].g_config.u_word_gate.gated_clk
    [INFO GRT-0102] Start extra iteration 1/30

A probe of the same database with two extra iterations showed where the overflow was. Of 399
overflowed edges, 187 were horizontal over bank 2 and the row channel (x 100 to 120, y 80 to 120),
where M6 is the only horizontal layer and its supply straps already block part of it, 58 over the
pending buffers, and 125 at the inner corner between bank 3, pending buffer 0 and the notch. With M6
and M7 derated by 0.15, the probe ended with 59 edges, most of them at the inner corner.

The next run still showed the old derates. ``FASTROUTE_TCL`` is sourced only at the floorplan, so
the change had not reached the global route stage, and the router again dropped one rule every 10
iterations. ``global_route.tcl`` is now also the stage's ``PRE_GLOBAL_ROUTE_TCL``, it takes the
non-default rules off the clock nets, and the router passes what it cannot clear to the detailed
router after 10 extra iterations.

.. list-table:: Global route of the same tree
   :header-rows: 1

   * - run
     - derate M6, M7
     - clock rules
     - overflowed edges
     - time
   * - 1 (scan in location order)
     - 0.25
     - kept
     - not converged after 59 extra iterations
     - stopped at 50 min
   * - 2, 3
     - 0.25
     - kept
     - not converged, one rule dropped each round
     - stopped at 25 and 10 min
   * - probe
     - 0.15
     - kept
     - 59 after 2 iterations
     - 5 min
   * - kept
     - 0.15
     - off
     - 5 after 10 iterations (M2 1, M3 1, M5 3)
     - 12 min

Equivalence after global route
------------------------------

The sign-off command's logic checks ran on the globally routed database while the detailed router
worked (``--only size,structure,crossings,equiv``). Size, structure and crossings passed, and
equivalence with the synthesized netlist did not:

::

    fail registers: 3 of 12551 registers' next states differ from the synthesised netlist:
      g_lane[1].u_data_lane.u_core.schedule[469], u_counters.counter[45], u_ring_node.read_value[8]

The placed database and the tree before the scan reorder both pass, so the reorder caused it. Where
a buffer stood between a chain's old last flop and ``scan_out``, the reorder moved that buffer onto
the new last flop, and a buffer that also fed functional logic then fed it from the wrong register.
Both scan scripts now give each ``scan_out`` a buffer of its own. Rerun on the tree snapshot, that
still left two registers unproved (``schedule[469]`` of lane 1 and ``read_value[8]`` of the ring),
whose fan-in cones were unchanged. Their cones read the old tail's net through repair buffers, and
that net kept the port's name (``scan_out[14]``) after the port left it, so the written netlist had a
wire and a port bit of one name. The reorder now renames such a net, and the snapshot then passes
every register (its 20 SRAM clock pins are still off the tree there, as expected). The database being
routed carries the first fault, so its equivalence check must fail until the flow is rerun from the
clock tree.

Detailed route
--------------

The detailed router took 1 h 16 min on 8 threads with a peak of 32.8 GB. Its violations fell from
23,448 after the first pass to 3,043, 1,898 and 42, and four were left after the last iteration, with
no antenna violation:

::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net22423
        bbox = (171.1150, 182.4000) - (171.1800, 182.4320) on Layer M6

All four are spacing to the notch's routing obstruction at x = 171.18, on M6 (``net22423``) and M2
(``net21285``), next to the clock, reset and page request pins on the notch's west edge. The
obstruction is drawn only in the database, so whether the GDS has a real spacing error there is for
the DRC deck to say.

The stock final report then stopped on the polygon die's own obstructions over the notch, which it
tries to delete before writing the DEF (ODB-1111). ``final_report.tcl`` now skips those.

.. image:: base-route.png

The picture is the routed database drawn by ``make picture``: macros grey with their pin edge dark
red, M2 and M3 dark green, M4 and M5 blue, M6 cyan and M7 magenta, the notch empty.

.. list-table:: Routing of base-route
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route and repair
     - 30 min 51 s
     - 5 overflowed edges; setup WNS -80.5 ps, TNS -2.02 ns; hold -12.9 ps left by the repair
   * - detailed route
     - 1 h 16 min
     - 4 spacing violations at the notch edge, 0 antenna violations, 887,051 vias

Sign-off on the routed database
-------------------------------

The sign-off checks ran in groups on ``6_final.odb`` and ``6_final.gds``, each with its own output
folder, while the session ran out (``signoff 1.6d``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings
     - pass
   * - equiv
     - 3 of 12,551 registers differ (the reorder fault above)
   * - placement, grid, macros, lvs
     - pass
   * - antenna
     - not applicable, the kit has no antenna rules
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -84.5 ps at SS (34 endpoints, -1.46 ns), +264 ps at TT; hold -22.0 ps at FF on 14 shift
       hops; removal -40.4 ps from ``rst_n`` at the reset synchronizers in shift
   * - clocks
     - clock-pin slew 87.2 ps at TT on 23 of 12,551 pins (ring word gates, limit 60); 124 of 581 port
       registers more than 62.5 ps from the mean at SS, worst the page return registers at +81 ps;
       skew 149 ps, insertion 511 ps at SS
   * - electrical
     - 78 pins over the 320 ps slew limit at SS, worst 516 ps; ``scan_in[4]``, ``scan_in[8]`` and
       ``scan_out[15]`` without a port buffer
   * - power, ir
     - could not run: the workload gives a wrong verdict on the final netlist (the reorder fault)
   * - routing
     - 2 spacing violations to the notch obstruction (``net21285`` on M2, ``net22423`` on M6), the
       router's own four counted as two
   * - drc
     - not finished: 11 of 224 windows in 25 minutes gave 12,178 items, mostly via enclosure
       (``V5.M6.AUX.2``, ``V7.M8.AUX.2``, ``V4.M5.AUX.2``, ``V6.M7.AUX.2``) and ``M4.S.5``; whether a
       stock block shows the same classes was not checked

Sign-off measures the die as the L's bounding box (109,076 um2, 342.36 by 318.60 um, utilization
40.4% of the box), and the floorplan check measures 54.0% of the L's core with taps and buffers,
without fillers. The bounding box joins both configurations as a goal.

The own checks of the final layout: the floorplan check passes every item on ``6_final.odb``, the scan shift simulation passes on ``6_final.v`` (all 16 chains,
lengths adding up to 12,547, the broken copy fails), and the SLVT share is 7.4% of 82,504 cells. The
chain file of this database was overwritten by a later, crashed rerun of the tree stage, so the
lengths were checked against the flop count only.

What each miss needs: the setup miss is in the SHA round and the hit compare, where the placed
design already missed by 57 ps, so it needs a change of the RTL's pipeline or of synthesis, not of
the flow. The port skew comes from the page return registers, which sit on a late branch of the
tree. The clock-pin slew was set as a target of the tree builder at SS but not met behind the ring's
word gates, which drive 32 flops each. The slew misses and the three unbuffered scan ports need a
``repair_design`` after the scan reorder, which now moves nets after the stage's last repair.
