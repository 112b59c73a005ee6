======================================
Top: third rework, placement and route
======================================

Runs 15 and 16 took the top RTL of commit 406cbb3 through synthesis and
placement against the routed slice of run 11 (flow variant ``leaf``, eight
threads). That RTL registers each crossing between the strips that the
study of run 10 named (``top_study.rst``, section 2): the ports' intake
requests and the result take, offer and arrival acceptance, the serve-order
copies, the home events to the far ports, one-hot crossbar requests
registered at the outputs, and each place's back-invalidation busy flag.
The line is hashed ahead of the pin register, and the port queue holds a
pointer into the response pairs.

1. Placement
============

Run 15 placed the flat netlist as before. Run 16 kept the two strip modules
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=60000``) and fenced
each into its strip (``flow/floorplan_top.py --fences``). Timing is
``func`` at SS with ideal clocks and placement parasitics
(``make -f flow/flow.mk report-top``); the endpoint counts come from the
worst 5,000 endpoints.

.. table:: Top placements of the third rework

   ==============================  ===============  ===============  ===============
   Figure                          Run 10           Run 15           Run 16 (fences)
   ==============================  ===============  ===============  ===============
   Synthesised cells               160,301          164,081          171,635
   Flops                           29,781           28,557           28,725
   Worst setup slack               -1,489.5 ps      -1,381.2 ps      -1,513.9 ps
   Total negative slack            -7.1 us          -3.58 us         -2.42 us
   Endpoints below -1,000 ps       n/a              224              300
   Endpoints below -500 ps         n/a              3,481            892
   Worst hold slack (ideal)        +12.4 ps         +7.9 ps          +11.9 ps
   ==============================  ===============  ===============  ===============

The picture shows run 16 after placement: the slices in two rows, the
top's cells fenced into the north and south strips, and the repeaters
between them in the channel between the rows.

.. image:: pictures/kdir_placed_fences.png
   :width: 450
   :alt: kdir after placement with strip fences, run 16

The registered crossings halved the total negative slack, and with the
fences the endpoints below -500 ps fell to a quarter. The worst paths are
now of two classes, and neither is a crossing that the rework left out:

.. table:: Worst path classes of runs 15 and 16

   ==================================================  ==========  ==========
   Class                                               Run 15      Run 16
   ==================================================  ==========  ==========
   a port's pin register to the other strip's          -1,381 ps   -1,460 ps
   dispatcher (arrival, hold filter, bypass and
   queue write)
   a dispatcher's queue count to its head's hold       -1,010 ps   -1,514 ps
   check (head select, 48 hold keys)
   mesh input to the hashed home slice at the pins     -982 ps     n/a
   ==================================================  ==========  ==========

In run 15 the north port's queue loop ran through the south strip and
back, because the flat placement spread its cells over both strips:

::

   1283.0 _233896_/Y NAND2x1_ASAP7_75t_L    235 264
   1645.6 place99403/Y BUFx3_ASAP7_75t_L    291  40
   1849.7 place95415/Y BUFx6f_ASAP7_75t_L   302  62
   2274.7 u_north.g_port[0].u_port.u_queue.eligible_q[4]$_SDFF_PP0_/D   302 473

The first class is the arrival of a lookup homed in the other row: the
plan gives it the e2 cycle from the pin register to the dispatch register
in the home row's strip, which holds one crossing of about 400 ps, the
hold filter's set-index compare and the queue write. The plan's own
fallback for this stage (the dispatch register driving the SRAM address in
place of the slice input register) changes the slice, whose RTL is
frozen. The second class is the hold check at a queue head, which compares
the head against the 48 hold keys of both rows (the other row's as
registered copies) in the cycle that the queue count selects the head.

2. Clock tree and hold
======================

Run 16 went on through the tree stage of commit 9830d2e with hold repair
alone (``KDIR_HOLD_ONLY``), since its setup misses belong to the RTL. The
registers' median clock was 900.4 ps, and the slices' pins arrived at 614.2
to 647.6 ps against a target of 639.5 ps. The scan order by clock gate left
608 scan inputs below 5 ps of hold slack, which took 899 delay cells, and
hold repair closed 3,519 functional endpoints to +10.0 ps at both corners
with 9,878 buffers. The stage took 16.6 minutes.

A first attempt at this stage fed one slice from the ring clock's tree
(``post_cts: u_slice0 fed from clknet_0_ring_clk_regs``) and was stopped;
taps now come only from ungated buffers of the slice's own clock.

3. Global routing
=================

Global routing of run 16 (no repair, ten overflow iterations a round) was
stopped after 45 minutes, when the router had dropped the tree's
non-default rules and started a second round. Its congestion report at the
fifth iteration holds 20,000 overflowed cells (the report's cap), which
fall as below.

.. table:: Overflow of run 16 at the fifth iteration

   ==============================  ===================  =================
   Region                          Horizontal overflow  Vertical overflow
   ==============================  ===================  =================
   Over the slices                 3,271                9,276
   Vertical channels               269                  679
   North strip                     3,367                3
   South strip                     2,252                42
   Channel between rows            841                  0
   ==============================  ===================  =================

The nets named most often are the register ring's flits (4,446), the two
hold lists' write buses (5,712), the other row's hold keys (1,726), and the
victim, home and spill buses between the strips and the slices. The ring's
nodes hop from slice to slice across the vertical channels, which carry no
top rows and leave only M7 over the slices, and each hold list writes keys
that both strips read. Fewer wires between the strips (the other row's key
copies, the hold lists' write buses) and a ring that runs along the strips
are needed before the top can route; with 30 iterations at about 4 minutes
each, a full round would not have ended within the session.

4. Not run
==========

No top run reached detailed routing, so the top has no GDS, extracted
timing, full sign-off, flat timing, scan shift on its final netlist or IR
map. Run 15 was not taken past placement.
