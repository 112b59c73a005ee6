==================================
Top: fourth rework, fences, routes
==================================

Runs 17 to 20 went on from the placements of the third rework
(``top_third.rst``) towards a routable top. Run 17 kept the netlist of run
16 and changed the floorplan and the router's capacities. Runs 18 to 20
used the top RTL of commit 99cd8d3, which cuts the wires between the strips.
Every run read the slice views of run 11 and used eight threads. Placed
timing is ``func`` at SS with ideal clocks and placement parasitics
(``make -f flow/flow.mk report-top``).

1. Wider strips and M7 capacity (run 17)
========================================

Global routing of run 16 overflowed along both strips as well as over the
slices. Run 17 placed the same netlist with the strips grown from 63 to 112
um (``--strip-utilisation 0.25``), and raised the router's M7 capacity from
75% to 95% of its tracks (``flow/kdir/fastroute.tcl``), since M7 over the
slices carries only straight wires between the strips and has no pins below
it. The congestion report at the fifth overflow iteration is capped at
20,000 cells, so its sums are lower bounds.

.. table:: Overflow at the fifth iteration, runs 16 and 17

   ==============================  ================  ================
   Region and direction            Run 16            Run 17
   ==============================  ================  ================
   North strip, horizontal         6,942             1,467
   South strip, horizontal         4,154             997
   Channel between rows            2,070             3,705
   Over the slices, horizontal     6,740             15,190
   Over the slices, vertical       16,001            17,458
   Vertical channels, vertical     1,926             2,025
   ==============================  ================  ================

The strips' own overflow fell to a fifth, but the overflow over the slices
did not move, and placed timing fell to -1,927.8 ps (TNS -6.15 us), because
every wire between the rows grew by the strips' extra height. Run 17's tree
fed two slices from the clock root, 130 ps after their target, because the
tap script kept the source of its last correction even where it was worse
than the first; the script now keeps the best source tried. Global routing
took about five minutes an iteration and was stopped at the sixth.

2. Fewer wires between the strips (run 18)
==========================================

Commit 99cd8d3 chooses each far port's result among the engines of its own
strip and sends only the choice, keeps the other strip's hold keys as a copy
written from the entries made, and moves the queue-head hold compare one
cycle after the choice (``doc/plan.rst``, sections 1.3, 1.4 and 5.5). The
strip module's ports show the bits between the strips in each direction.

.. table:: Bits between the strips, each direction

   ============================================  ============  ============
   Bus                                           406cbb3       99cd8d3
   ============================================  ============  ============
   Hold lists                                    768           128
   Results for the far ports                     720           162
   Result takes                                  16            0
   Crossbar forwards                             312           312
   Probe events                                  188           188
   Arrivals and offers                           260           260
   Completions, events, grants, busy flags       268           252
   Total                                         2,532         1,302
   ============================================  ============  ============

The bench passes its twelve runs with 7 and 12 cycles of latency and
2,483 lookups per kilocycle (2,223 before). Run 18 placed it with strips
of 82 um (``--strip-utilisation 0.35``), now the flow's default with the
strip modules kept and fenced.

.. table:: Top placements, runs 16 to 18

   ==============================  ===============  ===============  ===============
   Figure                          Run 16           Run 17           Run 18
   ==============================  ===============  ===============  ===============
   Top RTL                         406cbb3          406cbb3          99cd8d3
   Strip height                    63 um            112 um           82 um
   Synthesised cells               171,635          171,635          176,434
   Flops                           28,725           28,725           28,649
   Worst setup slack               -1,513.9 ps      -1,927.8 ps      -1,049.5 ps
   Total negative slack            -2.42 us         -6.15 us         -2.18 us
   Worst hold slack (ideal)        +11.9 ps         +13.8 ps         +12.0 ps
   ==============================  ===============  ===============  ===============

.. image:: pictures/kdir_placed_r18.png
   :width: 450
   :alt: kdir after placement, run 18

Run 18's tree closed hold at both corners (+10.0 ps, 10,694 buffers and
1,121 delay cells on 699 scan inputs), with every slice pin within 26 ps of
its target of 522.4 ps. Its global routing still overflowed over the slices
(20,244 vertical, 9,079 horizontal at the fifth iteration) and was stopped.
Of the vertical overflow over the slices, 9,200 cells have no capacity at
all. They lie evenly over every slice, about as many as the columns under
the M7 straps give at the router's 0.57 um cells (a sixth of the columns);
this was not checked cell by cell. The
nets named most are the register ring's flits between slices and nets of
the strips' own modules.

The worst placed paths of run 18 fall in the classes below (worst 5,000
endpoints, 1,657 of them below -500 ps).

.. table:: Worst path classes of run 18

   ==================================================  ==========  ==========
   Class                                               Worst       Endpoints
   ==================================================  ==========  ==========
   the other strip's hold keys, a port's hold filter,  -1,049 ps   144
   the crossing and the home row's dispatcher
   a south port's far-result request to its response   -960 ps     1,875
   register (cells of the south module placed in the
   north strip)
   a port's queue to the far result choice             -871 ps     45
   hold keys to a dispatcher of the same strip         -754 ps     139
   ==================================================  ==========  ==========

The second class is not in the RTL. Its path runs from a south port's
register to cells of the south module placed in the north strip and back:

::

    912.4 u_south/_089178_/Y   INVx4_ASAP7_75t_L   357 498
   1100.2 u_south/place80368/A BUFx6f_ASAP7_75t_L  351 286
   1283.6 u_south/place80366/A BUFx6f_ASAP7_75t_L  349  80
   2063.2 u_south/g_port[0].u_port.u_places.rsp_flit_q[28]$_DFF_P_/D  296 7

3. Fences (runs 19 and 20)
==========================

The strip fences of runs 16 to 18 are regions with their cells as members,
but 8,933 members of run 18 lay outside their region after detailed
placement. Global placement reads a fence only through a placement group
that holds the region, and detailed placement legalises only such groups,
so neither step bound the fences of runs 16 to 18. Run 19 moved
every member back into its region after global placement (8,993 cells) and
let detailed placement legalise them there. The moved cells kept the
repeaters that timing-driven placement had sized for their old places, and
placed timing fell to -6,559.4 ps, so the run was stopped and
the hook dropped. Run 20 built each fence as a placement group of the
power-domain kind around an inclusive region, so that global placement
places each module inside its strip while repeaters and the top's own
cells may still stand there. Global placement then read three regions, but
did not converge: after 5,000 iterations its overflow stood at 0.99 and its
wirelength at 18 times run 18's, and the run was stopped. The fences of
commit 8abd002 stay as they were; a fence that holds needs either a
converging region placement or a netlist in which the strips' modules have
fewer nets to the other strip.

4. Not run
==========

No top run reached detailed routing, so the top still has no GDS, extracted
timing, full sign-off, flat timing, scan shift on its final netlist or IR
map. The ring flits and the M7 strap columns need a closer look before the
next global route: the ring order between the rows, and a strap pitch or a
router cell size that leaves no column without capacity.
