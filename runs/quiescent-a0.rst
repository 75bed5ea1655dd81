quiescent-a0
============

The A0 flow from an empty build, on eight threads, with the files of commit 3019303: the RTL with
the distributor's stream idle fix of commit 618847d, and the clock ECO's hold pass that reads the
hold endpoints of a session of the fast corner alone. It did not finish. The flow stopped at the
threshold swaps' slew gate after the clock ECO, a diagnostic finish was run by hand past that gate,
and the sign-off runs on that diagnostic layout failed in many groups. Both causes were found in
the clock balance of the tree stage, and run ``tap-span`` repeats the flow from the tree with them
fixed.

Flow
----

======================================= ====================================================
stage                                   result
======================================= ====================================================
synthesis                               71,537 cells
clock balance, round 2                  latest port register +62.8 ps on the global routes
global route stage                      setup +0.01 ps at 1111 ps, hold -13.94 ps left,
                                        overflow 0
detailed route                          0 violations (20:05 to 20:51)
clock ECO, extraction before changes    setup -27.7 ps at SS, hold -24.6 ps at FF
clock ECO                               113 leaves moved, 1 leaf buffer, 239 hold buffers,
                                        712 nets changed; route 16,568 ... 0 violations
threshold swaps                         stopped: 10 nets over 310 ps of slew at SS
======================================= ====================================================

The swap stage's gate read::

    Error: slew_swap.tcl, 139 10 nets left over 310.0 ps of slew at the slow corner

The ten nets were the outputs of placement repair buffers (``place11xxx``), up to 538.8 ps at
their loads. After the ECO the extraction read setup -52.6 ps at SS and hold -45.0 ps at FF, so
the hold pass that reads the fast corner's endpoints never ran in a flow.

The slews were there before the ECO: on the router database with its own extraction,
``place11111/A`` read 513.0 ps and ``place11143/A`` 509.2 ps at SS. The nets were short after
placement and the tree, and the global route stage's timing repair made them long::

    3_place, 4_cts   net11113: place11114/Y (260, 67) -> place11113/A (135, 67)
    5_1_grt          net11113: place11114/Y (260, 67) -> place11110/A (133, 62), place11111/A
                     (121, 138), bank 2 wd_in[12] (85, 100), bank 3 wd_in[12] (136, 100)

The stage repairs slews before its timing repair, and the timing repair removed 52 buffers
(``RSZ-0059``) on the critical fill writes into banks 2 and 3 without repairing slews again, which
left BUFx3 drivers with about 250 um of wire, two SRAM pins and two buffers.

The late port leaves
--------------------

About 30 leaves under ``clknet_4_14_0_clk_regs`` (leaves 304 to 350, with the pending array's and
the page return port's registers, five to nine port registers each) came out +87 to +114.5 ps
from the mean of 505.8 ps at SS, against a window of 62.5 ps at 800 MHz and 55.6 ps at 900 MHz.
The ECO found no sibling leaf within 20 um and no buffer ahead that brought them under 44 ps, and
left them. The net read on the router database::

    clknet_4_14_0_clk_regs   driven by clkbuf_4_14_0 (BUFx12) at 169, 193 um, 87.4 fF
        7 loads from x 45 to 283 um and y 92 to 158 um: clkbuf_port_30, clkbuf_port_32,
        clkbuf_port_39, wire15008, clkbuf_5_23_0, clkbuf_5_25_0, clkbuf_5_28_0
        slew 275 ps at clkbuf_5_23_0/A, 89.5 ps of wire delay
    u_pending_array.beat_data[62] CLK at 1240 ps through it

Before the balance this net had two loads in a box of 42 um half perimeter; the balance's two
rounds hung five branches on it, from 61 to 96 um away, and left its pins' box at 339 um
(``clknet_4_3_0_clk_regs`` grew the same way, from 29 to 201 um). The balance predicts the arrival
at a new pin from the net's present arrivals plus the stub wire, and not the delay that each new
pin adds to the net's other loads, which the global routes' estimate also read short: the round
ended at +62.8 ps where the extraction read up to +114.5 ps.

A pin on a net taken out
------------------------

The sign-off runs on the diagnostic layout found ``clknet_port_25`` open, with 71 registers of
lane 2's SHA core (``u_core/a[12]`` and on) unclocked. The database was already inconsistent after
the tree stage: ``clkbuf_3_2__f_g_lane[2].u_data_lane/core_clk_regs``'s input named the net, while
the net listed only its own two pins, so the DEF left the pin out and the Verilog netlist had it.
The balance report shows the cause::

    clkbuf_2_3_0_g_lane\[2\].u_data_lane\/core_clk_regs fed only clkbuf_3_6__f_... and is removed
    clkbuf_2_0_0_g_lane\[2\].u_data_lane\/core_clk_regs fed only clkbuf_3_0__f_... and is removed
    clknet_3_2__leaf_g_lane\[2\].u_data_lane\/core_clk_regs: 7 leaves ... on clkbuf_3_2__f_...,
        fed from  94.6 um away, predicted +23.4 ps

A round of the balance chose its taps from a list made at the round's start. A tree buffer left
without loads is removed with its net, and a later group of the same round took that net as its
tap, so the buffer's input was connected to a net no longer in the database. The next new net
(``clknet_port_25``, in round 2) took over its record.

The fixes
---------

* The balance's rounds skip nets taken out earlier in the round, as taps and as feeds.
* An upper net takes at most one new pin a round, and only where its pins' box stays within 120 um
  of half perimeter, or within its present box if that is already larger. The gate moves are not
  limited.
* ``flow/net_check.tcl`` checks that every pin that names a net is listed by it. The balance and
  the clock ECO run it before they write their database and stop on a mismatch. On this run's
  tree database it fails::

      Net connection broken: clknet_port_25 (3 pins name it, it lists 2)
      Error: net_check.tcl, 46 1 nets disagree with the pins that name them

  and on the tree stage's own database (``4_1_cts.odb``) it passes over 81,591 nets.
* At the end of the global route stage, after its timing repair, ``flow/grt_post.tcl`` repairs
  slews and loads once more on the global routes with the stage's margins, routes the changed nets
  and writes the router's guides again.

Diagnostic finish and sign-off
------------------------------

ORFS's finish was run by hand (22:21 to 22:27) on the clock ECO's database, past the stopped
swaps and without the hold pass, only to read the layout. The sign-off runs on it (signoff 1.6d,
``--record``, 22:28 to 23:07) gave at both grades::

    SIGNOFF FAIL linnet_htv (not signed off): 17 passed; failed: gatesim, equiv, rtl, routing,
        power, ir, lvs, clocks, electrical, constrained; open: slack

Every failure follows from the two causes above or from the skipped stages: the open clock net
(routing, lvs, the 71 unclocked registers in constrained, equiv and rtl, the bench failing on the
final netlist in gatesim, power and ir), the late leaves (port window 128.7 ps at SS against
62.5 ps, 149 of 581 port registers over), the skipped swaps (slew up to 538.8 ps on 21 pins at
SS) and the skipped hold pass (hold -42.3 ps at FF, 120 endpoints). These runs' figures were
taken out of ``runs/signoff.csv`` again, as the layout skipped stages of the flow.

What was not run
----------------

The hold pass, the B0 ECO, ``make views`` and ``make check-views`` did not run on this layout.
