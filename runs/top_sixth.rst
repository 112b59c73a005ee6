==========================================
Top: M7 over the slices, a tree a strip
==========================================

Runs 24 and 25 continue run 23 (``top_fifth.rst``) from its placed
database, the same netlist and floorplan, with eight threads for the tree
and fourteen for routing. The probes of section 1 are global routes of run
23's placed database in a session of their own (``global_route
-allow_congestion``, four to six threads), read through the router's
resource table and its congestion map (``dbGCellGrid``).

1. Why M7 had no capacity over the slices
==========================================

The router's resource table gave M7 the same resources as M6, which the
slices' abstract blocks: M7 was closed over every slice, although the
abstract obstructs M1 to M6 only and the top's M7 straps take 5% of the
layer. Taking every power wire away changed little, so the straps were not
the cause.

::

    Layer     Direction    Original Resources (M2 to M7, run 23's settings)
    M6         Horizontal    2527997
    M7         Vertical      2646792
    M7         Vertical      2817774   (no power wires)

The global router copies a block's obstruction on the layer just below the
top routing layer onto the top routing layer, so that a single layer left
between an obstruction and the end of the layer range is not used. With M7
as the top layer, the slices' M6 obstruction closed M7. With M8 in the
range and given no capacity (a region adjustment of 1.0 over the die), M7
came back in part: with almost every net taken out of the probe, the map
shows 6 of M7's 9 tracks still reserved in each 0.57 um routing cell over a
slice, evenly in every cell away from the slice's edge. The router then
still saw about a third of the real layer there, and the 2,929 nets between
the halves (2,887 of them with two pins) overflowed it.

On a track grid of half M7's pitch the router sees 18 tracks a cell, and
the part it keeps back leaves about two thirds of the real tracks. The
detailed router works on the real grid, which ``post_global_route.tcl``
restores before the guides are written, so the half grid changes nothing
but the global router's estimate.

.. table:: Probes of run 23's placement, total overflow by layer

   ==========================  ========  ========  ========  ========
   Probe                       M2 to M6  M7        M8        Total
   ==========================  ========  ========  ========  ========
   M2 to M7, five iterations   515,468   64,970    n/a       580,438
   (run 23's probe)
   M2 to M8, M8 closed, no     683,357   68,993    0         752,350
   iterations
   The same, half M7 grid      226,208   8,835     0         235,043
   The same, ten iterations    14,113    66        1         14,180
   ==========================  ========  ========  ========  ========

The ten-iteration probe took 37.7 minutes on six threads. What overflow is
left lies mostly in M6, horizontally, in two places: where horizontal
wires enter a slice's edge (1,484 cells without capacity, within 40 um of
the rows' edges and beside the channel between the rows) and in the south
strip (1,132). The register ring's flits, the strip forwards and the
displaced lines lead the nets named there.

``flow/kdir/pre_global_route.tcl`` now sets these layers for the flow's
global route, and ``flow/kdir/post_global_route.tcl`` restores the real M7
grid, moves any guide left on M8 down to M7, and sets M2 to M7 again for
the detailed router.

2. A clock tree a strip (run 24)
================================

Run 23's register tree spread its registers' clocks over 860 ps. Along one
of its branches the buffers alternate between the channel between the rows
(y = 285 um) and the north strip (y = 490 um): the builder places each
level's branch point at the middle of its half of the die, over a slice,
and the legaliser moves it to the nearest row, so that each level crosses
the north row once, about 170 ps a crossing. The worst hold path of run 23
(-700 ps at the fast corner in a session of its own) launched at 650 ps
and captured at 1,454 ps.

Run 24 rebuilt the tree from run 23's placement with each strip's sinks on
a net of their own (``flow/kdir/pre_cts.tcl``): a root buffer at the middle
of each strip's sinks, the south root fed from the clock port by a trunk
down the channel between slices 1 and 2, with repeaters at the two rows'
edges and in the channel between the rows; the builder builds only the
listed nets (both roots', the ring clock's and every clock gate's). After
the tree, ``flow/kdir/post_cts.tcl`` delays the strip whose registers see
the clock earlier:

::

    post_cts: median register clock north 362.3 ps, south 629.3 ps
    post_cts: median register clock north 704.8 ps, south 697.9 ps
    post_cts: 17 delay buffers ahead of the strip roots
    post_cts: registers' median clock 700.3 ps, slice insertion 260.9 ps, slice pin target 439.4 ps
    scan_hold: 213 scan inputs below 5 ps, 255 delay cells
    [INFO RSZ-0046] Found 1454 endpoints with hold violations.
        final |       0 |    1968 |            0 |    +0.1% |  10.004 |   0.000 | u_south/g_dispatch[3].u_dispatch.home_event[6]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1968 hold buffers.

Hold closed at +10.0 ps with 1,968 hold buffers and 255 scan delay cells
(run 23: -300.4 ps after 3,857 and 1,589). The south trunk costs 267 ps;
the balancing overshot once and then delayed both strips, so the registers'
median clock is about 70 ps later than it needs to be. Every slice pin
came within 36 ps of its target of 439.4 ps. The stage took 15 minutes
(run 23: 30).

Setup was not repaired at this stage (hold only, as in runs 18 and 23). A
timing session of its own at each corner on run 24's database, with
placement parasitics, read:

.. table:: Run 24 after the tree, one corner a session

   ======================  ==============  ==============
   Figure                  SS              FF
   ======================  ==============  ==============
   Worst setup slack       -959.1 ps       -119.1 ps
   Worst hold slack        -4.2 ps         -44.4 ps
   Ring reset max delay    -157.1 ps       -115.6 ps
   ======================  ==============  ==============

The fast corner's hold misses are south port registers against their input
budgets (``at_mean_arrival``), which read a different mean arrival with one
corner loaded than the flow, which loads both; sign-off reads one corner a
session too.

3. Global routing (run 25)
==========================

Run 25 began the flow's global route of run 24's database with the layers
of section 1 on fourteen threads (``do-5_1_grt``, overflow iterations
allowed, no repair after it). It was stopped in its third overflow
iteration, 12 minutes in, so that the commit could be checked in a clean
checkout; it gave no figures. Detailed routing, GDS, the top's sign-off,
flat timing, scan shift on the top's final netlist and its IR maps were not
run.
