b0-trial
========

The B0 arbiter ECO (``eco/b0_eco.tcl``) run up to placement on a copy of ``base/4_cts.odb``, the
clock tree database of the RTL of commit b0395ee with the registered arbiter. It decided whether the
B0 grant meets setup now that both grants leave flops. The run stopped with ``HTV_ECO_STOP=place``
on four threads and wrote variant ``b0``. The start was a copy of ``4_cts.odb``, ``4_cts.sdc`` and
``linnet_htv.scan_chains`` taken from ``base`` at 12:50 UTC, after ``4_shift_hold.done`` was written.

Cause
-----

The last trial, on the tree of the previous RTL, missed setup by 388 ps. The A0 grant was a
buffered copy of the fill request, and the fill engine's stall logic took about 900 ps behind it.
The B0 grant arrived about 400 ps after the clock, so the whole stall logic sat behind the B0
decision, and no repair inside the arbiter could close it.

Change since the last trial
---------------------------

Commit dd3ea01 moves the arbiter's choice a cycle ahead. The requests come in a cycle early, and
the grants, bank enables, writes and rows all leave flops of the arbiter. The B0 rule now sits
before those flops, and the stall logic starts at a register in A0 and B0 alike.

The ECO script was brought to this structure:

* The flow keeps the 15 request and grant nets by name (``flow/arbiter_nets.tcl``). The script
  finds them by name and stops if one is missing or was not kept. The chase of grant loads that
  global placement had moved onto ``fill_write`` is gone. On the tree database of run
  ``keep-route``, whose nets were not kept, the script stops with ``hook net fill_grant of arbiter
  port fill_grant is missing from the A0 database``.
* The 34 A0 flops of the arbiter are B0 registers of the same names. They now stay in place, on
  their clock leaves and in their chains, and only their D pins and QN loads change. Before, every
  arbiter cell was removed, which would have cut 34 chain links.
* Ten placement buffers named outside the arbiter sat between an old gate and a kept flop's D
  (``place11398`` in front of ``lookup_won[6]``, for example). They stay, and the new D net goes
  on their input, so no A0 cell outside the arbiter is removed.
* A net with loads and no driver now stops the script. That check stopped the first run here:

  ::

      Error: b0_eco.tcl, 851 changed net net1029 has 1 loads and no driver

  ``net1029`` was the input of ``place11398`` once its old driver had gone. The buffers above were
  kept from the second run on.

Results
-------

From the ECO log of the second run:

::

    Found the 15 hook nets of the arbiter
    Keeping 34 flops of the A0 arbiter
    Removed 245 cells of the A0 arbiter
    Added 330 cells of the B0 arbiter, 16 of them flops
    Scan chain 10 takes the new flops after u_page_cache.answer_digest\[238\]$_DFF_P_
    [INFO RSZ-0038] Inserted 20 buffers in 9 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO cells: 240 added, 116 moved (0 A0 cells moved, 116 new cells under A0 names), 245 removed

The 20 repair buffers are on nine long nets: the fill bank inputs ``fill_slot[1]`` to ``[3]``,
three bank enables, two bank writes and the output of ``fill_row_won[7]``. The slowest grant path
runs from the fill grant flop through the fill engine into the pending array's clock gate:

::

     504.7  504.7   clock network delay (propagated)
     139.1  643.8 ^ u_page_cache.u_bank_arbiter/fill_grant$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     132.9  776.7 v u_page_cache.u_bank_arbiter/_595_/Y (INVx1_ASAP7_75t_L)
     108.5  885.2 ^ _29287_/Y (INVx1_ASAP7_75t_L)
     ...
       0.1 1471.6 v u_pending_array.u_counter_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
     ...
             53.6   slack (MET)

Slacks are on placement parasitics with the clock wires on M5, as the tree stage estimates them,
setup at the slow corner and hold at the fast one. The A0 column is the unchanged copy of
``4_cts.odb`` in the same session type. The last trial's column is from the previous RTL on its
own tree.

========================================== ========== ========= =========
figure                                     last trial A0        B0
========================================== ========== ========= =========
setup into the arbiter's flops (D)                    +444.1 ps +334.7 ps
setup into the fill grant flop                        +715.6 ps +435.8 ps
setup into the lookup grant flop                      +586.7 ps +499.1 ps
setup of the fill grant path               -388 ps    +102.7 ps +53.6 ps
setup from the lookup grant flop                      +352.9 ps +334.7 ps
setup from the bank control flops to banks            +552.2 ps +479.7 ps
setup from the age flops                                        +835.6 ps
hold through the arbiter                   +21 ps     -0.3 ps   +10.6 ps
hold into the arbiter's flops (D)                     +26.1 ps  +26.1 ps
hold into the arbiter's flops (SI), shift             +20.3 ps  +18.3 ps
cells added (frozen check)                 259                  240
cells moved (frozen check)                 85                   116
eco_cells, at most 400                     344                  356
========================================== ========== ========= =========

Every grant path meets setup at the slow corner, and the change stays within 400 cells. The A0
hold miss of 0.3 ps is a scan hop from an arbiter flop into ``g_lane[0].u_data_lane/expected[85]``,
timed in the functional mode because the flow leaves the scan enable free. After the ECO every
hold path from the arbiter's flops has at least 10.6 ps. Its hold repair, which works only on nets
with new pins, found 14 endpoints and inserted 6 buffers.
The whole design's worst setup slack is +0.2 ps in A0 and B0 alike, at
``u_miss_tracker.result_seen_match[0]``, outside the arbiter.

The sign-off command's frozen, equivalence and goal checks ran on the result, with a configuration
in the build folder that starts the frozen check from the copy of ``4_cts.odb``:

::

    PASS  frozen       7 of 7 items passed, 43 s
            note: clock_tree: frozen.except allows 16 changes
            note: placement: frozen.except allows 245 changes
    PASS  equiv        6 of 6 items passed, 53 s
    figures: eco_cells=356

Equivalence proved 12,634 registers against the B0 netlist. The goals check listed the other goals
of the specification's limits (throughput, verdict latency, die area) as errors, because a run of
these three checks measures none of them, and the run's verdict was ``SIGNOFF FAIL`` for that
reason alone. The scan shift simulation of the written netlist
(``make scan-shift NETLIST=.../b0/6_0_eco_place.v``) passed every chain, with the 16 age flops in
chain 10 (840 flops), and caught the broken copy.

Global route stop
-----------------

With the placement trial passing, the same start was run once more through ``make b0-eco`` with
``HTV_ECO_STOP=global_route``. It reached the same placement and cell counts, and wrote
``6_0_eco_global_route.odb`` without an error, but the router printed nothing, and afterwards only
406 of 83,633 nets carried guides. The tree database has no global route, so the incremental route
took up the changed nets on an empty grid, and the run says nothing about congestion around the
change.

Weaknesses and what was not run
-------------------------------

* The fill grant path keeps 53.6 ps, half of A0's 102.7 ps. The new grant inverter is an INVx1
  on a net that stays unbuffered, and the repair sizes nothing without a violation. Extraction
  on the routed database may take part of that margin.
* The ECO has no shift-mode hold repair. The new chain hops hold 18.3 ps at the fast corner in
  the shift mode, under the 20 ps margin that ``flow/shift_hold.tcl`` gives the A0 hops.
* It is not known whether ``global_route -start_incremental`` in a new session takes up the A0
  routes of a routed database, or routes the changed nets alone as it did here. The ECO's global
  route on the routed database is therefore unchecked.
* The figures come from placement estimates on the tree database. The ECO has not run on a routed
  A0 database, no detailed route was started, and no parasitics were extracted.
* The frozen check here starts from ``4_cts.odb``. The B0 configuration starts it from the routed
  ``6_final.odb``, where the fillers and the A0 repair after the tree will differ.
* Only frozen, equivalence and goals of the sign-off command ran. The B0 bench, gate-level
  simulation, timing and layout sign-off of B0 were not run.

On the routed database
----------------------

``make b0-eco`` then ran twice on the routed database of ``reg-route`` (the first one, written after
the route-session ECO, whose wires had lost their patches). With eight threads beside a sign-off
run the full ECO was killed for memory at 10% of its detailed route, after 3 minutes 42 seconds at
25.6 GB (``Killed``, make error 137). A second run stopped after the global route
(``HTV_ECO_STOP=global_route``) and gave, on the global route estimate::

    ECO cells: 239 added, 116 moved (0 A0 cells moved, 116 new cells under A0 names), 245 removed
    fill grant flop into the fill engine: 80.8 ps slack (MET)
    worst slack max -5.6
    worst slack min 7.6

The worst setup of -5.6 ps is an A0 path and is the same before and after the change, because this
session times the routed A0 database on global route estimates and not on its extraction. The B0
grant paths keep +80.8 ps. The ECO's detailed route, its extraction and the B0 sign-off were not
run, so B0 is not signed off. In a new session the detailed router reroutes the whole block (about
an hour at eight threads and 33 GB), so it cannot run beside another large job on this machine.
