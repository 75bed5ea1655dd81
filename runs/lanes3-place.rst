lanes3-place
============

The first placement at ``DATA_LANES`` = 3, on the RTL as it stood at 19:22 (67,968 synthesized
cells), in the outline recomputed for three lanes (342.36 x 318.60, notch from (171.18, 159.30)).
Placement density was 0.45, the channel screens were removed before legalization, and a setup
repair ran on the legal placement. It was the first run to reach a legal placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - lanes4-trial
     - lanes3-place
   * - starting utilization of the L core
     - 51.5%
     - 51.9%
   * - placed cells
     - 82,936 (not legal)
     - 71,970
   * - legalization
     - DPL-0036, 2,163 cells
     - clean
   * - WNS / TNS at the slow corner
     - -224.8 ps / -170.4 ns
     - -210.9 ps / -166.6 ns
   * - global routing overflow
     - not run
     - 0 (18.8% of the resources used, 1.08 m of wire)

All ten worst path groups start at ``u_fill_engine.fill_row`` and end in the miss tracker, the page
cache and the pending array, through 39 or 40 cells (1,358 ps). That cone was handed to the RTL
owners and is gone from the RTL of ``base-place``.

What it showed
--------------

The global placer again reported about 23% of its tiles overflowed, while a global route of the
same placement had no overflow at all:

::

    [INFO GPL-0042] Number of overflowed tiles: 77549 (23.16%)
    ...
    Total          8686681       1632757           18.80%             0 /  0 /  0

The notch is 25% of the bounding box, has no routing resources, and sits inside the bounding box of
every net between the page request and page return pins. The overflow figure is most likely that
area, so the routability mode kept inflating cells against congestion that does not exist. It was
switched off from the second attempt of ``base-place`` on (``GPL_ROUTABILITY_DRIVEN`` = 0), and the
density target alone spreads the cells.

The floorplan check found three faults in the flow, all fixed for ``base-place``:

::

    FAIL every row is at least 14 um long (1292 shorter)
    FAIL every supply pin on its net (17128 loose: place23038 place23038 ...)
    FAIL scan flops are LVT (9 are not)

``tapcell`` cuts the rows a second time with its own 2 um halo, which left the channel rows at
13.986 um, so the halo and the minimum row width now go to ``tapcell`` itself. The buffers added
during placement had no supply connection until a later stage, so the repair hook now ends with
``global_connect``. The detailed placement stage loads no dont-use list, so the repair turned nine
scan flops into SLVT ones, and the hook now sets the list first.

The global route also showed ``scan_en`` as one unbuffered net of 12,429 pins: the functional mode
holds it by case analysis, so neither port buffering nor design repair touches it. The flow now
reads the functional SDC with ``scan_en`` and ``test_mode`` free (``HTV_FLOW_SCAN_FREE``), and only
the timing modes hold them.

Not checked here: hold after the clock tree, routing and DRC.
