grade-900-signoff
=================

The first ``make signoff`` of the 900 MHz flow, from a clean clone of commit f787b3a with an empty
build on eight threads. The power grid of commit 24eb0e8 was in it from the start. Commits 1067f8a
and 5ef57ff (the clock ECO's late launches and early port leaves, and the setup threshold swaps)
and bae4686 (the B0 fallback route) were pulled into the clone while the detailed route ran, before
the steps that read them started. The run was stopped in the B0 held route, because the A0 layout
had already failed, and the sign-off groups below were run by hand on its final database.

A0 flow
-------

================================ ===================================================================
step                             result
================================ ===================================================================
function, lanes5, xcheck,        pass (bench block cycles 1410, verdict latency 2)
b0-aged
placement                        03:27 to 03:37; the floorplan check and both grades' early sign-off
                                 pass
tree, balance, hold and shift    03:37 to 04:04; balance: port registers outside 33 ps from 336 to
repair                           142
global route stage               28 min; setup +4.4 ps at 1111 ps after repair, hold -4.4 ps left
                                 on ``g_lane[0].u_fifo.read_data[31]`` SI (repair stopped with
                                 RSZ-0064), overflow 0
detailed route                   56 min, 0 violations, 32.9 GB at most
clock ECO                        05:37 to 07:07; see below
threshold swaps                  5 setup swaps, setup -12.9 to +11.5 ps at SS
own checks of the final layout   check-final, final-slvt (8.81% of 84,787 cells, every clock cell,
                                 register and gate LVT), scan-shift and check-views pass
================================ ===================================================================

The clock ECO found hold at -18.4 ps at SS and -22.0 ps at FF on the extraction of the routed
database, and put in 286 hold buffers. It then moved two tree buffers up the tree for late port
registers, one late launch leaf, and added one slew buffer::

    clkbuf_4_12_0_clk_regs: port registers +57.4 to +77.5 ps; moved from clknet_3_6_0_clk_regs to clknet_2_3_1_clk_regs, predicted +25.5 to +33.6 ps, 1 scan hops out of the branch delayed by 4 buffers
    clkbuf_port_1: port registers +56.9 to +71.7 ps; moved from clknet_3_6_0_clk_regs to clknet_2_3_1_clk_regs, predicted +19.7 to +33.1 ps, 5 scan hops out of the branch delayed by 14 buffers
    clknet_leaf_328_clk_regs: launches a path at 4.8 ps, +29.9 ps from the mean; moved from clknet_5_28_0_clk_regs to clknet_port_4, 19.1 ps earlier at SS, 0 hold paths delayed by 0 buffers

Its detailed route stopped twice on a scan enable pin without an access point (DRT-1231), and the
third route stalled at 1,056 violations from its fifth pass to its 64th. They lie in the horizontal
channel between the bank rows (y 80 to 100 um, x 40 to 160 um), 133 of them on
``clknet_3_6_0_clk_regs``, whose two branches moved to ``clknet_2_3_1_clk_regs``::

    [INFO DRT-0199]   Number of violations = 1056.
    Short              209      8    106      0     95      5     52      4    100      0      5

The stage still wrote its database, so the final layout carries those violations.

Sign-off on the final database
------------------------------

``signoff run --only power,ir`` at 800 MHz and ``--only slack,clocks,power,ir`` at 900 MHz, side by
side (signoff 1.6d)::

    linnet_htv      PASS  power   126.5 mW
                    ir    drop/VDD 1.6404 % (at most 2), 11.5 mV at g_lane[2].u_fifo.u_storage
    linnet_htv_900  PASS  power   142.2 mW
                    ir    drop/VDD 1.8403 % (at most 2), 12.9 mV at g_lane[2].u_fifo.u_storage
                    clocks port_skew/func/SS/clk: 0.052154 ns (at most 0.05555); 0 of 583 port registers over
                    slack setup/func/SS: 0.01145 ns, u_pending_array.fill_select[5] to bank 0 wd_in[60]
                    fail hold/func/FF: -0.02416 ns, pret_buf[1] to u_pending_array.beat_buffer[1]; 277 of 28461 endpoints miss

The ``ir`` and ``clocks`` groups also failed on their open rows, which now have nothing under them.

============================== ============================= ===================================
figure                         layout of commit 0fda733      this run
============================== ============================= ===================================
static drop, 800 / 900 MHz     3.93% / 4.40%                 1.64% / 1.84%
port window at SS (55.6 ps)    59.3 ps, 5 over               52.2 ps, none over
setup at SS, 1111 ps           -10.7 ps                      +11.5 ps
hold, worst corner             +0.03 ps (FF)                 -24.2 ps (FF), 277 endpoints
clock ECO route                0 violations                  1,056 violations
============================== ============================= ===================================

So the grid fix works on a layout: the rail over bank 3 no longer stands out, and the worst drop is
back at a data lane's FIFO as in release 1.1. The setup swaps and the ECO's port leaf moves close
the grade's setup and port window. The two branch moves broke both hold and the route. Moving a
branch onto ``clknet_2_3_1_clk_regs`` added load to that net and delayed its other loads, among
them ``clkbuf_3_7_0_clk_regs`` and the pending buffers' registers below it, so the page return
inputs lost hold. The ECO checks only the moved branch's own paths, and its hold repair runs before
the moves. The same two nets were then rerouted across the full bank channel, where the router
could not fit them.

Fixes that followed
-------------------

Commit 665938e, made after the run, adds a second pass to the clock ECO that repairs
hold alone on the extraction of the first pass's result, then runs the threshold swaps again. It
was started on this layout and stopped before it finished, so it has not run. The branch moves
need a limit that keeps a new upper net's other loads and its route in view, tried below. The next
run should restart from this run's router database (``5_3_fillcell_route.odb``).

A limit on the branch moves was then tried on this run's router database, up to the ECO's global
route (``HTV_ECO_STOP=global_route``): a branch may move only onto a net that already has a pin
within 20 um of the branch's buffer. Both moves above are then refused, and nothing else in their
place brings those port registers back::

    clkbuf_4_12_0_clk_regs: port registers +57.4 to +77.5 ps, and the net above clkbuf_3_6_0_clk_regs lies 55.0 um away
    clkbuf_port_1: port registers +56.9 to +71.7 ps, and the net above clkbuf_3_6_0_clk_regs lies 148.2 um away
    clknet_leaf_433_clk_regs: port registers up to 77.5 ps from the mean, and neither a sibling leaf within 20.0 um nor a buffer ahead of the leaf brings them under 44.0 ps
    clknet_leaf_13_clk_regs: port registers up to 71.7 ps from the mean, and neither a sibling leaf within 20.0 um nor a buffer ahead of the leaf brings them under 44.0 ps

So with the limit, which is committed, the flow would keep its route and its hold but leave the
port window at about 77 ps at both grades. Those two leaves hold port registers of the bank channel
that extraction puts 70 to 78 ps late where the global route stage had them inside 33 ps. They need
a feed of their own from a nearby earlier net, which the ECO cannot yet make. This trial was not
routed.

What was not run
----------------

The B0 ECO ran its synthesis and global route and was stopped in the first pass of its held
route, so no B0 of this flow exists and neither B0 configuration ran. The A0 sign-off runs were
not complete and had no ``--record``. The 800 MHz slack, clocks and routing groups, and both
grades' drc, lvs, antenna and function groups, did not run on this layout.
