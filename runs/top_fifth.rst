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
