=====================================
Top: fences that hold, first layout
=====================================

Runs 21 to 23 were made on a new machine from a clean checkout, with eight
threads a run. Run 21 rebuilt the slice, and runs 22 and 23 placed the top
RTL of commit 99cd8d3 with fences that global placement reads. Placed timing
is ``func`` at SS with ideal clocks and placement parasitics (``make -f
flow/flow.mk report-top``).

1. Slice rebuilt (run 21)
=========================

``make -f flow/flow.mk views-slice KDIR_VARIANT=leaf`` took the slice RTL
of commit 5f35322 from synthesis to GDS and views, one corner a session, in
about an hour. ``signoff run signoff/kdir_slice.toml -D variant=leaf`` then
passed the same 27 checks as run 11 and failed only ``record``: the top's
bench, through which the slice is tested, now gives 2,483 lookups per
kilocycle where the record held 2,227. The run with ``--record`` ended in
``SIGNOFF PASS kdir_slice``. Every layout figure equals run 11's (setup
+8.4 ps, hold +5.0 ps, 27,460 cells, 0 DRC); power at the workload reads
31.6 mW instead of 31.4 mW, from the changed workload. The top runs below
read this run's views.

2. Fences as placement groups (run 22)
======================================

Global placement reads a fence only through a placement group that holds
its region, and gives every cell outside the groups one more region of its
own, made of the rows that no fence covers. Run 20 failed because that
region was the 12 um channel between the rows, which then had to take the
port buffers and the top's own cells. Run 22 kept a band of 2.16 um along
the north and south edges outside the fences for them, put each strip
module into a group (86,620 and 86,521 cells), and placed without the
timing mode, since global placement adds its timing buffers to the
top-level region only, outside both fences.

The strips converged, but the top-level region did not: its 3,377 cells
and the port buffers filled the bands and the channel to the target
density, and its overflow stayed at 0.10 while cells stood over the slices.
Routability mode added nothing: it found 60% of the routing cells
overflowed in every pass, all over the slices, which inflating strip cells
cannot relieve.

::

    [INFO GPL-0041] Total routing overflow: 66795.9878
    [INFO GPL-0042] Number of overflowed tiles: 469163 (61.01%)

Detailed placement, which legalises groups by a search of its own, had
not ended after 35 minutes on one thread, and the run was stopped. Its
global placement had 5,573 nets between the north and south halves, of
which about 2,300 led to the scattered cells of the top.

3. Top cells fenced, ring pins north (run 23)
=============================================

Run 23 placed the same netlist with four changes (``flow/floorplan_top.py``,
``flow/kdir/config.mk``, ``flow/kdir/pdn.tcl``,
``flow/kdir/fence_release.tcl``):

- the top's own cells join the north fence, beside the ring's entry and its
  first slice, so that only the port buffers stand in the bands;
- the ring's pins stand on the west and east edges beside the north strip,
  since the ring begins at the north row's first slice and ends at its last;
- the fences end before detailed placement, which then legalises in under a
  minute, and every fenced cell was inside its fence before legalisation;
- routability mode is off, and the M7 straps stand every 21.6 um instead of
  10.8 um, as section 5.5 of the specification allows.

.. table:: Placements of runs 18 and 23

   =====================================  ==============  ==============
   Figure                                 Run 18          Run 23
   =====================================  ==============  ==============
   Strip cells outside their fence        8,933           0
   Nets between the halves (global        not counted     2,861
   placement)
   Repair buffers after placement         not counted     5,611
   Worst setup slack                      -1,049.5 ps     -837.0 ps
   Total negative slack                   -2.18 us        -2.12 us
   Worst hold slack (ideal)               +12.0 ps        +13.7 ps
   =====================================  ==============  ==============

.. image:: pictures/kdir_placed_r23.png
   :width: 450
   :alt: kdir after placement, run 23

The worst placed path is still the arrival of a lookup homed in the other
row, from a north port's pin register to the hold state of a south
dispatcher (-837.0 ps). The fences cured the class of run 18 in which
cells of the south module stood in the north strip. A new miss is the ring
reset's maximum delay to the south slices (-175.0 ps), since the reset
synchronisers now stand in the north strip and drive the south row
unbuffered at placement.

4. Clock tree (run 23)
======================

The tree stage ran with hold repair alone (``KDIR_HOLD_ONLY``), as in run
18. Every slice pin came within 25 ps of its target of 590.9 ps (run 18:
522.4 ps, since the registers' median clock arrived at 851.8 ps). Hold was
not closed:

::

    scan_hold: 709 scan inputs below 5 ps, 1589 delay cells
    [INFO RSZ-0046] Found 4413 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3857 hold buffers.
        final |       1 |    3857 |            0 |    +0.5% | -300.390 | -28731.283 | u_north/g_output[1].u_output.shadow_q[28]$_DFF_P_/D

Run 18 closed hold at +10.0 ps with 10,694 buffers. The misses start at
-399.3 ps on shadow registers of the dispatchers and output buffers. Their
cause was not traced in this run.

5. Global routing (run 23)
==========================

A global route of run 23's placed database (``global_route
-congestion_iterations 5 -allow_congestion`` with the flow's layer settings,
no clock tree) was read before the tree was built. Its overflow is a fifth
of that of run 22's placement, and M7 is little used, but it is far from
zero:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2817909       1182684           41.97%             9 /  1 / 23475
    M3             3623046       2388829           65.93%             1 / 10 / 339584
    M4             2757827       1224738           44.41%            11 /  1 / 12507
    M5             2654471       1552105           58.47%             1 /  8 / 118497
    M6             1712563        710276           41.47%            12 /  1 / 21405
    M7             2338070        894518           38.26%             1 /  7 / 64970
    Total         15903886       7953150           50.01%            35 / 28 / 580438

The congestion report, summed by region, puts most of the overflowing cells
over the slices. Almost all of those have no capacity at all: 8,219 of the
8,694 vertical cells over the slices and 5,219 of the 5,445 horizontal ones.
They lie evenly over every slice, not under the M7 straps (their distance
from a strap pair, modulo the 21.6 um pitch, is spread evenly), so the
straps are not their cause, and the cause was not found. The register
ring's flits lead the nets named in them. The horizontal ones crowd within
40 um of the slices' pin edges.

.. table:: Overflowing cells of the probe, by region

   ====================  =========  ========  =======================
   Region                Direction  Overflow  Cells (no capacity)
   ====================  =========  ========  =======================
   North strip           H          2,432     1,499 (0)
   North strip           V          144       57 (0)
   Over the slices       H          8,687     5,445 (5,219)
   Over the slices       V          15,520    8,694 (8,219)
   Channel between rows  H          1,180     452 (0)
   South strip           H          4,459     2,604 (0)
   South strip           V          180       84 (10)
   Vertical channels     V          5,488     1,165 (0)
   ====================  =========  ========  =======================

The flow's own global route of run 23, after the tree, ran with
``-allow_congestion`` and ten overflow iterations, so that detailed routing,
which works on the real tracks, could show whether the cells without
capacity are real. After each ten iterations the router took the
non-default rule off some clock nets and began ten more:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_north\/g_dispatch\[1\].u_dispatch.dispatch_clk
    [INFO GRT-0102] Start extra iteration 1/10

It was stopped in its fourth round, after 2.5 hours, so detailed routing
was not started. Its report at the fifth iteration of the first round gives
the same picture as the probe, with the vertical overflow over the slices
grown by the tree's nets.

.. table:: Overflowing cells after the tree, fifth iteration, by region

   ====================  =========  ========  =======================
   Region                Direction  Overflow  Cells (no capacity)
   ====================  =========  ========  =======================
   North strip           H          3,794     2,085 (0)
   North strip           V          118       48 (0)
   Over the slices       H          6,136     4,547 (4,410)
   Over the slices       V          22,164    9,362 (9,106)
   Channel between rows  H          358       160 (0)
   South strip           H          5,779     3,208 (0)
   South strip           V          176       74 (20)
   Vertical channels     V          1,122     516 (0)
   ====================  =========  ========  =======================

6. Not run
==========

The top was not routed in detail, so it still has no GDS, extracted timing,
full sign-off, flat timing, scan shift on its final netlist or IR map. The
next step is the cells without capacity over the slices: read the router's
capacity of M7 there cell by cell, try a larger routing cell, and follow one
ring flit net, since the ring's flits lead the nets named in them. The ring
crosses between the rows four times (slice 0 to 4, 5 to 1, 2 to 6 and 7 to
3, 45 wires each); an order that crosses once would take 135 wires off the
slices. Hold after the tree and the ring reset's maximum delay need the
tree stage again.
