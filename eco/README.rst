B0 ECO
======

B0 changes only the bank arbiter. A lookup read wins its bank, and a fill write that has lost the bank three cycles in a row takes it in the fourth. Each of the eight banks counts the lost cycles of its fill in a two-bit age counter, which clears when the fill is granted or stops asking for that bank. A fill therefore waits at most three cycles, and a lookup at most one. We read the specification's "waited four cycles" as four cycles of request, the last one granted, because a two-bit counter cannot hold a fourth lost cycle.

The change is ``b0_bank_arbiter.patch``. It keeps the arbiter's ports, so no other module changes, and the fill engine already holds its row write, buffer read, tag update and release while the grant is low.

Building B0
-----------

The top Makefile includes ``eco.mk``. The A0 RTL and flow are left as they are, and every B0 target works on a patched copy.

================== ==============================================================
target             what it does
================== ==============================================================
``b0-rtl``         copies ``rtl/`` to ``build/b0/rtl``, applies the patch and writes ``build/b0/design.json`` naming the copy
``b0-unit``        runs the arbiter's unit test on the copy
``b0-bench``       runs the top-level testbench on the copy through ``signoff/linnet_htv_b0.toml``
``b0-synth``       synthesizes the copy with the A0 flow settings in the ORFS variant ``b0``
``b0-synth-check`` compares the A0 and B0 netlists
================== ==============================================================

Synthesis
---------

The arbiter module has ``keep_hierarchy``, and ORFS reads the RTL with ``read_slang --keep-hierarchy``, so the arbiter stays a module of its own in both netlists. In A0 its grant is a buffered copy of the fill request, and it still drives four gates of the fill engine's stall logic. Without the boundary, synthesis would fold the grant into the request and remove that logic.

=========================== ====== ====== ======
netlist                     A0     B0     change
=========================== ====== ====== ======
arbiter cells               182    278    +96
arbiter flops               0      16     +16
flops in the design         12551  12567  +16
cells outside the arbiter   68082  68280  +198
=========================== ====== ====== ======

ABC maps the rest of the design afresh when the arbiter changes, so thousands of cells outside it change type although their RTL is the same. The ECO therefore copies only the arbiter module into the A0 database and keeps the A0 mapping everywhere else.

Global placement removes buffers, and with them the arbiter's buffer on ``fill_grant``. In the placed A0 database the four grant pins of the stall gates (``_070502_``, ``_070557_``, ``_071659_``, ``_110669_`` in the current netlist) sit on ``fill_write``, so the ECO has to move them onto the new arbiter's grant.

Sign-off
--------

``signoff/linnet_htv_b0.toml`` has the same limits, modes and macros as A0. Its ``[frozen]`` table starts from the routed A0 database and keeps the ports, pin shapes and order, outline, clock tree and placement, so macros and every A0 cell stay where they are. Only the arbiter's instances are excepted, because the ECO removes its old gates and hangs its 16 new flops on existing clock leaves. A goal holds the cells added or moved to 400.

The unit test covers lookup priority, the fill's grant in its fourth cycle, each way the age clears and the independence of the banks, on every bank, and a random run checked against a model of the rule. The top-level testbench passes every run on the B0 RTL, with the same figures as A0. Its traffic rarely makes the fill lose, though, and never three times in a row, so the aged grant is covered by the unit test alone. The ECO script, the equivalence proof and the layout sign-off of B0 have not run yet.
