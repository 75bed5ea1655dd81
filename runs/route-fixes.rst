route-fixes
===========

Three changes for the next route of A0, worked out on copies of ``keep-route`` and on small scratch
designs: a routing keep-out beside the corner bank, a better M6 and M7 estimate at the global route
stage, and a timing ECO inside the detailed router's session. No detailed route of linnet_htv was
run, so none of the three has been seen in a routed database of the block yet.

Router violations at bank 3
---------------------------

The two violations of ``keep-route`` are the M2 pads of two V2 vias of ``net15747``:

::

    violation type: Metal Spacing
        srcs: net:net15747 inst:u_page_cache.g_bank\[3\].u_cache_bank.u_ram
        bbox = (170.0800, 158.5620) - (170.0950, 158.5800) on Layer M2

Bank 3 ends at x = 170.08 and blocks M1 to M4 over its whole area. The notch blocks every layer from
x = 171.18 and y = 159.30, so above the notch corner a slit of 1.10 is left between them, outside the
core and with no rows or pins. The first M3 track in the slit (x = 170.109) lies 29 nm from the bank,
which is enough for an M3 wire but not for a V2 pad, whose M2 enclosure reaches 14 nm to each side
of the track and then stands 15 nm from the bank against 18 nm of spacing. ``net15747`` runs from a
buffer above bank 3 to one in the south leg. It comes down on M7 over the bank, drops into the slit
and descends on that first track from y = 161.4 to 158.6, with a V2 at each end.

The global router put it there. Its 0.57 gcells straddle the bank edge and the slit, and it had
placed the net's drop from M6 to M2 in the gcell at (169.86, 158.46), 39% of which is bank. In
``keep-route`` 28 nets had guides on M2 to M4 in the slit, and its final wiring has 45 M3 segments
and 24 V2 vias there. The detailed router spent its last passes on the two pads and left them.

``flow/macros.tcl`` now puts an obstruction on M1 to M4 over the slit, from the bank edge to the
notch and from the bank's top (y = 184.08) down to 0.036 above the south leg's core edge, which keeps
it clear of the top supply rail there. The pins on the notch's west edge start at y = 186.08, above
it. We ran the macro script again on a copy of ``keeproute/4_cts.odb`` (run ``route-keepout``, the
density screens it also draws taken off again): no macro moved, four obstructions were added, and no
cell or supply shape lies under them. The global route stage of that copy then ran at 4 threads in
55 minutes.

.. list-table:: Global route of the ``keep-route`` tree
   :header-rows: 1

   * - figure
     - ``keep-route``
     - ``route-keepout``
   * - overflow after 10 extra iterations
     - 0
     - 0
   * - wire length
     - 1,025,931 um
     - 1,028,835 um
   * - guides on M2 to M4 inside the slit
     - 67 boxes of 28 nets
     - none
   * - incremental routes after the stage's repairs
     - not recorded
     - no overflow (no congestion report written)

::

    Total          9451488       1529586           16.18%             0 /  0 /  0

The database of run ``base`` was floorplanned before this change and has no keep-out. The same
obstruction can be added to its tree database before the global route, as we did for
``route-keepout``.

Slew at ``_29968_/B``
---------------------

The pin is the only load of ``_10990_``, which ``_29963_`` (AO22x1, LVT) drives across banks 1 and 2.
Driver and load sit in the two bank channels, 71.5 apart, and the banks between them stand back to
back, so 66.5 of the way has no rows for a buffer. Neither cell was resized or buffered after global
placement. The net is routed for 103.4 um, 55.8 of it on M6 and 15.2 on M7.

.. list-table:: ``_10990_`` at the slow corner
   :header-rows: 1

   * - parasitics
     - wire capacitance
     - slew at ``_29968_/B``
   * - placement estimate
     - 12.4 fF
     - 171 ps
   * - global route estimate (``keeproute/5_1_grt.odb``)
     - 17.5 fF
     - 237 ps
   * - extracted (``6_final.spef``)
     - 24.3 fF
     - 327 ps

The 20% slew margin was applied. The global route stage repairs to 256 ps, and the net stood at
237 ps there, so nothing was done. The extracted capacitance is 39% higher. To see whether that is
this net alone, we fitted the extracted capacitance of 38,800 top-level nets of ``keep-route`` to
their routed length on each layer. M2 to M5 come out within about 10% of the platform's table, and
mostly below it. M6 comes out at 0.19 to 0.20 fF/um against 0.176, and M7 at about 0.17 against
0.147, over the bank field and elsewhere alike. Nets that run mostly on M6 also scatter widely (the
upper tenth above 0.24 fF/um), and ``_10990_`` is one of them at 0.235 fF/um over its whole length.

``flow/global_route.tcl`` now sets M6 to 0.196 and M7 to 0.167 fF/um, so the stage's repair works on
an unbiased estimate. That alone leaves this net at 255.5 ps, just under 256, so we also propose a
slew margin of 25%. The table counts the input pins of ``keeproute/5_1_grt.odb`` that each setting
would hand to the stage's repair, and the pins that would still exceed 320 ps after extraction.

.. list-table:: Slew repair targets on the ``keep-route`` global route
   :header-rows: 1

   * - estimate, margin
     - pins over the target
     - left over 320 ps extracted
   * - platform table, 20% (``keep-route``)
     - 30
     - 1
   * - platform table, 25%
     - 88
     - 1
   * - platform table, 30%
     - 301
     - 0
   * - M6 and M7 refitted, 20%
     - 36
     - 1
   * - M6 and M7 refitted, 25% (proposed)
     - 104
     - 0

The counts include clock pins, which the repair does not touch. Whether the next run ends without a
slew violation is for its own extraction to show, since its routing will differ.

Timing ECO in the router's session
----------------------------------

``flow/route_eco.tcl`` is meant as ``POST_DETAIL_ROUTE_TCL``. It saves ``5_2_route_pre_eco.odb``,
extracts with OpenRCX and reads the SPEF for each corner, repairs slew, setup and hold, legalizes the
new and resized cells with the others locked, takes the wires off their nets, routes them with an
incremental global route and the detailed router, and extracts again. Its figures go to
``5_2_route_eco.rpt``, with the number of nets whose wires the second detailed route changed and
its run time.

We ran every step except the second detailed route on ``keeproute/5_2_route.odb`` in a session that
repeats the route stage up to the hook (run ``route-eco``, 4 threads, 7 minutes). The extraction gave
sign-off's figures, and the repair fixed the slew pin with one buffer and met hold with its 10 ps
margin on the global route estimate of the new nets. Its figures after the stubbed route mean little,
because 392 nets were left without wires:

::

    Route ECO: before: setup 1.6 ps, hold -15.7 ps, 1 slew and 0 load violations
    Route ECO: 193 cells added, 1 resized
    Route ECO: 0 unchanged cells moved by legalization, 392 nets to route again

The 193 cells are 191 hold buffers, one slew buffer and one setup buffer. The resizer's own message
counts 42 hold buffers, so the count in the report is taken from the database. A first version read
the SPEF through ``estimate_parasitics -global_routing -spef_file``, and that moved hold by about
25 ps at both corners (-15.7 to +10.0 ps at SS, -2.6 to -26.2 ps at FF) against the extraction. The
script now runs the estimate first and reads the SPEF after it.

The router was tried on ``gcd`` from the ORFS examples (about 500 nets) and on ``gcd16``, sixteen
copies of it behind a register chain (6,020 nets, 864 um2 of cells), in
``/var/cache/linnet_htv/scratch``, with the project's corners and global route settings. Each trial
compares the geometry of every net's wire before and after the call.

.. list-table:: Detailed router called again in its own session, ``gcd16``
   :header-rows: 1

   * - trial
     - first call
     - later call
     - nets whose wire geometry changed
   * - nothing changed
     - 253 s
     - 128 s
     - 0 of 6,020
   * - wires of two nets removed
     - 212 s
     - 144 s
     - 1 (the other came back as before)
   * - the same inside an incremental global route
     - 212 s
     - 136 s
     - 0
   * - extraction, then the router
     - 217 s
     - 105 s
     - 0
   * - ``route_eco.tcl``, one buffer added (3 threads)
     - 294 s
     - 192 s
     - 5

A later call reruns pin access, track assignment and a sweep over the whole die, so it costs half
to two thirds of the first call however small the change, and it leaves routed nets alone. By that
ratio the block's second route would take roughly 30 to 40 minutes at 8 threads, against 57 for the
first, which we have not measured. Extraction
rewrites how every wire is stored without moving it, and the router then stores all of them again.
An early version of the script compared stored shapes and so counted every net as rerouted. It now
compares geometry. On ``gcd`` at 1,150 ps, where the block is small and dense, the script changed
three cells and took the wires off 8 nets, and the second route moved 64 of about 400 nets.

Two further results bear on the real run. On ``gcd`` at its own 310 ps clock, where setup misses by
783 ps and the repair tries many moves, five of six runs crashed during ``repair_timing`` once the
router had run in the session:

::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     5# drt::FlexPA::genPatternsGC(...)

The same repair in a session without a detailed route finished, and runs with light repairs
(``gcd`` at 1,150 ps, three runs, and ``gcd16``, two runs) did not crash. A single ``insert_buffer``
after the router, tried by hand on ``gcd16``, crashed once more, in ``odb::dbBlock::makeNewInstName``.
Running the ECO in a new session instead failed in the router, which reported ``pin not visited`` on
untouched nets and 4,443 violations in its first pass (``gcd`` at 1,150 ps). The saved
``5_2_route_pre_eco.odb`` lets the flow go on without the ECO if the hook stops.

Config lines for the slew margin and the hook, which ``flow/config.mk`` does not hold yet:

::

    export SLEW_MARGIN = 25

    # timing ECO on the routed database, in the detailed router's session
    export POST_DETAIL_ROUTE_TCL = $(HTV_FLOW)/route_eco.tcl
    export HTV_ROUTE_ECO_SETUP_MARGIN = 5
    export HTV_ROUTE_ECO_HOLD_MARGIN = 10

Not done
--------

- No detailed route of linnet_htv ran, so the keep-out, the refitted estimate and the second
  detailed route of the ECO are unchecked on the block, and so are the ECO's figures after it. No
  sign-off run was made on any of them.
- The keep-out was added by running ``macros.tcl`` again on a tree database, not through a floorplan
  of the flow.
- The ECO repairs the functional mode only. The shift mode's hold, which ``shift_hold.tcl`` repairs
  after the tree, is not looked at again after routing.
- The capacitance fit covers the top-level nets only (38,800 of about 84,000), and the slew counts
  come from one routed layout.
- The scratch designs are far smaller than the block. How many nets the second route of the real
  run rewrites, and whether the crash appears there, is open.
