Linnet-HTV integration notes
============================

The controller carries two instances of ``linnet_htv``, one for flash channels 0 to 7 and one for channels 8 to 15. Each instance sits between the read data path of its half, which sends it blocks and takes its verdicts, and the page DMA of the flash back end, which serves its page requests. Each instance is also one node on the register ring. The ports and registers are specified in Linnet-HTV interface, and the design in Linnet-HTV block specification.

Connections
-----------

================================ =========================================================
ports                            connect to
================================ =========================================================
``s_axis_``, ``verdict_``        read data path of the instance's half
``preq_``, ``pret_``             page DMA of the same half
``ring_in_``, ``ring_out_``      previous and next node of the register ring
``clk``, ``rst_n``               core clock and the reset of the half's read path
``ring_clk``, ``ring_rst_n``     ring clock and ring reset
``scan_en``, ``test_mode``       chip test control, both 0 in functional mode
``scan_in``, ``scan_out``        chip scan chains
================================ =========================================================

The rules for the sources and the DMA are in Linnet-HTV interface, section Integration rules. Two of them decide the throughput and the safety of resets. The read data path must rotate among its open blocks in runs of at most 32 beats to reach the planned rate, and a source that sends whole blocks one after another gets about a third of it. The read data path, the page DMA and the instance must take ``rst_n`` from one reset, so that no fragment of a block or page from before a reset arrives after it.

Clocks and resets
-----------------

================ ====================== ================================================
clock            frequency              source
================ ====================== ================================================
``clk``          800 MHz                controller core clock of the read path
``ring_clk``     50 MHz                 register ring clock, asynchronous to ``clk``
both             100 MHz                scan shift clock, in ``shift`` mode only
================ ====================== ================================================

Each reset must stay low for at least its minimum time (Linnet-HTV interface, section Resets). Both resets assert asynchronously and are synchronized inside the block, so they can come from any domain. A reset of the ring alone disables the engine but lets the blocks in flight finish, and a core reset alone drops them with no verdict.

Register ring
-------------

A node passes every word on one ``ring_clk`` cycle later, so each instance adds one cycle to the ring. A frame is executed by the node that sees it with ``HOPS`` at 0, and every node before it decrements ``HOPS``. The node that comes ``k`` places after the ring master (the first node being place 0) is therefore addressed with ``HOPS`` = ``k``, and the chip's ring order fixes that number for each instance. Software can read ``LANES`` to learn the lane count of the build.

Floorplan and pins
------------------

The outline is an L inside a bounding box of about 340 by 300 um. A notch of about 170 by 150 um at the north-east corner is left for the page DMA, so that the page request and return pins face it across the notch's two inner edges. The LEF marks the L. If a polygon outline cannot be used, the notch is a keep-out of the block on every layer. The final outline is given in Linnet-HTV floorplan once it is frozen at RTL freeze.

================================ ==================================================
pins                             side
================================ ==================================================
``s_axis_``, ``verdict_``        west edge, in the read data path's pin order
``preq_``                        notch west edge, near the inner corner
``pret_``                        notch south edge
``ring_in_``, ``ring_out_``      south edge
================================ ==================================================

The block routes its signals on M1 to M7 and its power mesh on M8 and M9, so chip-level routes do not cross it.

Power
-----

The block expects bumps on a 50 um pitch above it with 16 um pads. Its M9 straps run under every pad, and those straps are the supply points of the block's static IR-drop analysis. The block keeps its drop within 2% per rail from those points, so the drop in the bumps, package and chip grid above them comes on top and must fit the chip's share. The macro power used for that analysis is an estimate of full-rate power (Linnet-HTV block specification, section Budgets).

Test
----

``test_mode`` bypasses both reset synchronizers and blocks every SRAM write, and ``scan_en`` enables shifting and opens every clock gate. Both are held at 0 in functional mode. The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 13 hold ``clk`` flops and chains 14 and 15 hold ``ring_clk`` flops, so during shift both clock ports must be driven by the shift clock. The chain lengths come from scan insertion and are delivered with the netlist.

Hand-off views
--------------

``make views`` builds the views of one revision, A0 or B0. They are planned to go to ``build/views/<revision>/``.

================ ===============================================================
view             content
================ ===============================================================
GDS              full layout
LEF              abstract with the L outline, pins and routing obstructions
Liberty          timing models at the slow corner (SS, 0.63 V, 100 C) and at the fast corner
netlist          Verilog netlist after routing, with scan chains
SPEF             parasitics extracted from the routed layout
SDC              constraints for ``func`` and ``shift``
================ ===============================================================

The SRAM timing in the Liberty views rests on typical-only macro models, so the timing through the macros is an estimate.

Status
------

Linnet-HTV is not signed off. The README of the repository lists what is closed and what is open, with the run and commit of each figure. The views of the latest A0 layout are built by ``make views``, and they carry that layout's open misses. The B0 revision has not been through the ECO on a routed A0 database.
