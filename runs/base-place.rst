base-place
==========

The flow of this repository (``make place``) on the RTL as it stood at 21:20 (the files of
``rtl/`` concatenated hash to sha1 ``0198ade9``), ``DATA_LANES`` = 3, through synthesis, floorplan,
global placement, design repair, legalization and setup repair. It took five attempts. The
reference placement repeats the fifth from a clean build and is the source of ``base-place.png``.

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
     - global route overflow
   * - 1
     - scan pins free in the flow, routability mode on
     - -132.7
     - -7.32
     - not run
   * - 2
     - routability mode off
     - -142.7
     - -8.11
     - not run
   * - 3
     - flow SDC fixed, below
     - -18.5
     - -0.20
     - 246
   * - 4
     - routability mode on again
     - -100.1
     - -2.65
     - 120
   * - 5
     - 14 um corridor at the inner corner, routability mode off
     - -57.0
     - -1.26
     - 0
   * - reference
     - as 5, from a clean build
     - -57.0
     - -1.26
     - 0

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
timing mode reads those lines, since both hold the test pins constant.

Attempt 3 met timing, but a global route of it (44 minutes, 50 extra iterations) ended with
overflow, all of it where the legs meet:

::

    Total          8665589       1716004           19.80%            19 / 21 / 246
    violation type: Horizontal congestion
        comment: capacity:3 usage:6 overflow:3
        bbox = (169.2900, 147.6300) - (169.8600, 148.2000) on Layer -

The first pending buffer touched the east side of the last cache bank, so the only M2 to M4 path
between the south leg and the lanes was a 1.1 um strip between that bank and the notch. Turning the
routability mode back on (attempt 4) halved the overflow and cost 80 ps of slack. Attempt 5 instead
starts the pending buffers 14 um east of the bank field. Its global route finished with no overflow
in 5.5 minutes, with 17.6% of the resources used and 1.01 m of wire against 1.14 m. Attempt 5 ran
with 4 threads beside another job; the reference is the same configuration from a clean build.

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
     - 71,616, after 4,634 synthesis buffers were removed and the placement repairs added their own
   * - scan flops, clock gates
     - 12,547 SDFH (all LVT), 41 ICGx1
   * - SLVT share
     - 6.2%
   * - WNS, TNS, worst hold
     - -57.0 ps, -1,256.7 ps, -14.8 ps (ideal clocks)
   * - global route (scratch run, not part of the flow)
     - no overflow, 17.6% of the resources, 1,012,447 um of wire, 5.5 minutes
   * - bank channels
     - 18% of their sites used, 4,438 um2 free
   * - floorplan check
     - ``FLOORPLAN CHECK PASS`` in both modes
   * - ``signoff run --early``
     - PARTIAL: lock, placement, sdc, constrained and exceptions pass in both modes

The ten worst path groups, one line for each pair of start and end registers:

::

    slack   delay   cells endpoints startpoint                                  endpoint
    -57.0   1174.4  35    37        g_tree[*].u_tree_lane.u_core.e[*]           ...u_core.e[*]
    -43.9   1157.9  37    26        g_tree[*].u_tree_lane.u_core.schedule[*]    ...u_core.schedule[*]
    -35.7   1161.3  38    39        g_lane[*].u_data_lane.u_core.e[*]           ...u_core.e[*]
    -27.2   1152.0  35    53        g_lane[*].u_data_lane.u_core.schedule[*]    ...u_core.schedule[*]
    -15.3   1132.2  37    28        g_tree[*].u_tree_lane.u_core.e[*]           ...u_core.a[*]
    -8.6    1135.7  29    8         g_lane[*].u_data_lane.u_core.digest[*]      u_verdict_queue.entry_pass[*]
    0.5     1101.7  36    38        g_lane[*].u_data_lane.u_core.e[*]           ...u_core.a[*]
    0.5     1129.4  37    45        g_lane[*].u_data_lane.u_core.chain_load     ...u_core.hkw[*]
    0.6     1124.8  29    1         g_lane[*].u_data_lane.u_core.digest[*]      u_verdict_queue.out_pass
    1.2     1126.2  30    15        u_miss_tracker.operand_base[*]              u_miss_tracker.preq_page[*]

Eight of the ten are the SHA round itself (the ``e`` and ``a`` additions and the message schedule),
35 to 38 cells deep, in both kinds of lane. The two verdict-queue groups run from a lane's digest
straight into the queue. These are for the RTL owners: the placement has no long wires left on them.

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
7,360 endpoints behind clock gates untimed (their test enable is held high), and the floorplan
check leaves them to sign-off. The functional and shift SDCs were not yet read after a clock tree.
