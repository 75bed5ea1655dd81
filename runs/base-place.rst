base-place
==========

The flow of this repository (``make place``) on the RTL as it stood at 21:20, ``DATA_LANES`` = 3, through
synthesis, floorplan, global placement, design repair, legalization and setup repair. It took three
attempts; the third is the reference placement and the source of ``base-place.png``.

.. image:: base-place.png

Blue is standard-cell density, grey the macros with their pin edge in red, the light grey square
the notch. Pins are coloured by interface: data and verdicts on the west edge, page requests and
the clock pins on the notch's west edge, page returns along its south edge, the ring on the south
edge and the core scan chains on the north edge.

Attempts
--------

.. list-table:: Functional mode, slow corner, placed, ideal clocks
   :header-rows: 1

   * - attempt
     - change
     - WNS (ps)
     - TNS (ns)
     - global placement
   * - 1
     - scan pins free in the flow, routability mode on
     - -132.7
     - -7.32
     - 7:50
   * - 2
     - routability mode off
     - -142.7
     - -8.11
     - 5:35
   * - 3
     - flow SDC fixed, below
     - -18.5
     - -0.20
     - 5:24

In the first two attempts the repair after legalization worked on a path that does not exist in
either timing mode:

::

    Startpoint: ring_rst_n (input port)
    Endpoint: ring_out_data[27] (output port clocked by ring_clk)
    1250.0 1250.0   max_delay
    -10000.0 -8750.0   output external delay
           -8919.6   slack (VIOLATED)

With ``test_mode`` free in the flow, the reset synchronizer's test bypass carries the raw reset to the
port gating, and the reset's 1,250 ps bound was charged the ring port's 10 ns output budget. The
repair spent its passes there (787 VT swaps for no gain). The flow part of the functional SDC now
cuts the raw resets from the outputs and ``scan_en`` and ``test_mode`` from the ring clock. Neither
timing mode reads those lines, since both hold the test pins constant. The second attempt also
showed that switching the routability mode off costs nothing in slack and saves 2.5 minutes.

Reference placement
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 68,281 (9,228 um2 of standard cells)
   * - cells at the floorplan, after the scan swap
     - 68,476, 10,142 um2; with 31,614 um2 of macros 51.9% of the 80,384 um2 L core
   * - placed cells
     - 71,899, after 4,634 synthesis buffers were removed and the placement repairs added their own
   * - scan flops, clock gates
     - 12,547 SDFH (all LVT), 41 ICGx1
   * - SLVT share
     - 6.1%
   * - WNS, TNS, worst hold
     - -18.5 ps, -195.9 ps, -14.9 ps (ideal clocks)
   * - bank channels
     - 15% of their sites used, 4,587 um2 free
   * - floorplan check
     - ``FLOORPLAN CHECK PASS`` in both modes
   * - ``signoff run --early``
     - PARTIAL with lock, placement, sdc, constrained and exceptions passing in both modes, once
       the sign-off configuration has port entries for the clocks, resets and scan pins in ``func``
       and for every port in ``shift``; without them ``sdc`` fails on exactly those ports

The ten worst path groups, one line for each pair of start and end registers:

::

    slack    delay    cells  endpoints startpoint                          endpoint
    -18.5    1139.8   37     49        g_lane[*].u_data_lane.u_core.e[*]   g_lane[*].u_data_lane.u_core.a[*]
    -17.8    1141.7   35     51        g_lane[*].u_data_lane.u_core.schedule[*]  ...u_core.schedule[*]
    -11.7    1140.7   35     55        g_lane[*].u_data_lane.u_core.e[*]   g_lane[*].u_data_lane.u_core.e[*]
    -7.8     1124.2   36     23        g_tree[*].u_tree_lane.u_core.schedule[*]  ...u_core.schedule[*]
    -5.5     1127.6   37     6         g_lane[*].u_data_lane.u_core.a[*]   u_verdict_queue.entry_pass[*]
    -4.1     1121.4   35     35        g_tree[*].u_tree_lane.u_core.e[*]   g_tree[*].u_tree_lane.u_core.e[*]
    -4.1     1104.5   35     44        g_lane[*].u_data_lane.u_core.chain_load   ...u_core.hkw[*]
    -1.2     1129.0   36     28        g_tree[*].u_tree_lane.u_core.chain_load   ...u_core.hkw[*]
    0.6      1123.2   37     33        g_tree[*].u_tree_lane.u_core.e[*]   g_tree[*].u_tree_lane.u_core.a[*]
    0.9      1120.4   37     1         g_lane[*].u_data_lane.u_core.a[*]   u_verdict_queue.out_pass

All but two are the SHA round itself (the ``e`` and ``a`` additions and the message schedule),
about 36 cells deep. The two others run from a lane's final round straight into the verdict queue.

Checks that failed on purpose
-----------------------------

The floorplan check was run once on a copy of the ``lanes3-place`` database with bank 0 turned to
R0, pending buffer 0 moved onto the banks and ``s_axis_tdata[5]`` moved to the north edge, and
with an SDC in which ``verdict_ready`` was misspelt. It ended ``FLOORPLAN CHECK FAIL (14 failed)``,
among them:

::

    FAIL get_ports verdict_redy matches nothing
    FAIL every macro is fixed, inside the L and clear of the others (...)
    FAIL bank u_page_cache.g_bank\[0\].u_cache_bank.u_ram is R0, expected MY
    FAIL every port on its edge, M4 to M7 ({s_axis_tdata[5]})
    FAIL every supply pin on its net (17128 loose: place23038 ...)

Not done
--------

No clock tree, routing or DRC yet, so hold, clock skew and the port budgets against a real tree
are open. The chains are not stitched, so SI still shares D's net. In shift, OpenSTA leaves the
7,360 registers behind clock gates unclocked (their test enable is held high), and the floorplan
check leaves them to sign-off. The functional and shift SDCs were not yet read after a clock tree.
