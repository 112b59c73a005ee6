==========================================================
Design faults mended, slice rebuilt and signed off again
==========================================================

Five faults were found in the design as frozen at commit 99cd8d3: a
deadlock between the block and a mesh stop that kept every documented rule,
a held lookup that stopped every later lookup of its home slice, a
configuration that reset partly or lost writes around resets, timing views
of the slice whose checks carried no OCV, and an SLVT share measured on no
delivered layout. The freeze was lifted for these mends only. The RTL of
both levels is now that of commit fd3de83, whose slice RTL run 57 took to
GDS and run 58 signed off. Run 59 took the top from synthesis with run 57's
views through detailed routing.

1. Faults and mends
===================

Each mend has a testbench case that fails on the RTL or stop rules before
it and passes after. The cases and their failure lines before the mend are
listed below.

.. table:: Cases added and their failures before the mend

   ================================  ===========  ==========================================================
   Case                              Run          Failure before the mend
   ================================  ===========  ==========================================================
   ``listed_without_copy``           credits      under the old rule 3 (``+stop_rule3_wait``): "read-shared
                                                  of line 0x76297422 by core 31, which the entry lists
                                                  without a copy, not answered in 500 cycles"
   ``held_head``                     credits      "lookups of other sets of slice 3 not answered within 20
                                                  cycles while a query of line 0x1a3bfa24 (held) waits"
   ``overlap_config``                reset_both   "configuration neither kept nor cleared as a whole (ring
                                                  mixed, lookups mixed)": masks as written, every
                                                  WAY_DISABLE at 0
   ``ring_then_core_config``         reset_both   masks at reset values, way disables as written
   ``ring_after_write``              reset_ring   slice 3's WAY_DISABLE back at its earlier value
   ``ring_reset_in_core_reload``     reset_ring   14 of 16 steps kept the configuration where the core had
                                                  not yet reloaded (the loop now expects the reset values)
   ================================  ===========  ==========================================================

Deadlock with a conforming stop. Rule 3 of the stop made a listed core
that held no copy wait for its outstanding read's response before it
completed. A core can be listed without a copy after another core's
invalidation outside the block, and its read of a displaced line waits in
the block for the very completion that waits for the read. The mend is in
the stop's rules (interface specification, section 5.2, rule 3): every
listed core completes at once, discards the grant of a read that was
outstanding at the completion, evicts the line and reads again. The evict
was added after the first version of the rule, without it, livelocked the
``disables`` run: three cores whose reads displaced each other's lines in a
set with one usable way each stayed listed by their own discarded grants
and discarded every later one. The message model now has the requester's
invalidations outside the block and finds the deadlock under the old rule
(design specification, section 8.4, F4).

Held lookup stopping its slice. The slice queue was a strict first-in
first-out queue, so a held head, a read at the head that waited for a
victim place, or a head that waited for an older lookup of its line stopped
every lookup behind it. Each queue entry now keeps its own held flag,
cleared by the hold check, which serves every queue entry and every
returned place in turn, and registered bits that name the older entries and
the places that hold its line. The oldest entry that may go is dispatched,
and the bypass from the pin register is unchanged. The dispatcher grew
from 5,043 to 5,473 cells and the hold check from 2,353 to 2,826
(Yosys on each module alone).

Configuration around resets. Each node decided alone, from its own
synchroniser of the other domain's state, whether to reload or to take the
reset values, the core answered the ring's pull from registers that its
own reset rewrote, and the slices reloaded from the last snapshot before
the reset. The core copies now keep their data through a core reset and
are written only by a push. Node 0 decides once for the whole block from
STATUS ready at the ring reset's release and hands the decision to every
slice (``ring_reload``), and a slice that reloads takes the first snapshot
started after its reset. The interface specification, sections 1.2 and
1.3, gives the outcome of each pair of resets and the reload bound (a read
at the 12th rising edge of ``ring_clk`` after ``ring_rst_n`` rises).

Views without OCV on their checks. OpenSTA's ``write_timing_model`` sets
every derate aside before it writes a view, so derates in the slice's SDC
never reached the views, and ``-cell_delay`` at the top does not reach
check arcs. ``flow/write_views.tcl`` now times the slice under its own 5%
(10% on the SRAMs), writes the derated delays into an SDF, reads them back
as annotated delays and checks that every port's slack equals the derated
one before it writes the view. The top's SDC derates the slice's cell by
1.0001 late (``write_sdc`` leaves out a factor of one, and the stages that
read the written SDC would then apply the full-chip 1.05 again) and 0.9047
early (0.95 over the 1.05 already in the view). On
run 56's final slice, the new slow view's hold arcs grew by 8.8 to 22.2 ps
(median 18.0) and its clock-to-output arcs by 4.9 to 5.8%.

SLVT share. ``make signoff`` now measures it on the final database of each
level (``vt_mix.txt`` beside it).

2. Slice rebuild and sign-off (runs 56 to 58)
=============================================

Run 56 rebuilt the slice with the RTL and flow of commit 933ea09 on this
machine (43 minutes on eight threads), whose final database served the view
experiments above (9.95% SLVT, 3,049 of 30,643 cells). Run 57 rebuilt it
with the slice RTL of commit fd3de83 and the flow of commit b9dcb2f, also
in 43 minutes, and wrote the views with OCV. Its first sign-off failed
``crossings`` on one unlisted path, the push's ring-loaded bit into the core's
loaded flag, which loads only on the synchronised request like the rest of
the push. With that path listed, run 58 ended in ``SIGNOFF PASS
kdir_slice``, 26 checks:

::

    SIGNOFF PASS kdir_slice: 26 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults, record

.. table:: Slice sign-off before and after

   ===========================  =================  =================
   Figure                       Run 42             Run 58
   ===========================  =================  =================
   setup slack, SS              +28.9 ps           +22.2 ps
   hold slack, FF               +2.2 ps            +5.0 ps
   synthesised cells            27,460             27,568
   cell area                    4,069.9 um2        4,073.6 um2
   power at the workload        31.53 mW           31.58 mW
   static IR drop               0.25%              0.25%
   port skew, clk, SS           n/r                36.5 ps
   clock slew                   34.2 ps            51.8 ps
   SLVT share, final database   n/r                9.64% (2,950 of 30,615)
   ===========================  =================  =================

In run 58 the testbench's twelve runs took 32.3 s in sign-off against the
40 s bar, the mutant shares were 93% (all) and 95% (control), and coverage
100% of lines and 98.8% of branches.

The lock check reads ``not applicable`` because sign-off ran from a second
checkout beside the main one; it passed in the main checkout.

3. Top from synthesis (run 59)
==============================

Run 59 took the top RTL of commit fd3de83 (flow of commit 81cd2c1) with run
57's views from synthesis through the tree in 31 minutes on eight threads,
then into global and detailed routing on twelve and fourteen. Its placed
WNS is -965.8 ps against run 43's -818.8 ps, TNS -1.05 us against -1.18
us, in the same class: a south port's pin register, the hold-key compare
and both slice rows into a north dispatcher's ``home_valid``, of which the
dispatcher's own part, from the row crossing to the register, is now 599
ps.

::

    Startpoint: u_south/g_port[1].u_port.pin_flit_q[6]$_DFF_P_
    Endpoint: u_north/g_dispatch[3].u_dispatch.home_valid$_SDFF_PP0_
                                1466.4 v u_north/wire3218/Y (BUFx16f_ASAP7_75t_L)
                                2069.2 ^ u_north/g_dispatch[3].u_dispatch.home_valid$_SDFF_PP0_/D
                                -965.8   slack (VIOLATED)

The tree step put every slice clock pin within 12.4 ps of its target of
454.1 ps (registers' median 658.7 ps, slice insertion 279.1 ps from run 57's
views) and added 2,789 hold buffers. Global routing on twelve threads took
10 minutes and ended with no overflow on any layer (28.8% of the resources
used, 4.78 m of wire):

::

    post_cts: u_slice2 clock pin at 441.8 ps, -12.4 ps from the target
    Total         25830893       7426390           28.75%             0 /  0 /  0

Detailed routing ran rounds 0 to 9 on fourteen threads, beside the
closing CI runs, and took 2 hours 19 minutes with a peak of 38.1 GB. It left
187 markers, against run 43's 443, and fill followed.

.. table:: Detailed-route markers after each round

   =====  =================  =================
   Round  Run 43             Run 59
   =====  =================  =================
   0      93,824 (43 min)    117,333 (45 min)
   1      30,364 (42 min)    33,083 (44 min)
   2      25,802 (20 min)    27,691 (22 min)
   3      3,677 (12 min)     3,143 (11 min)
   4      1,893 (5 min)      1,277 (4 min)
   5      1,312 (4 min)      682 (3 min)
   6      1,112 (3 min)      503 (2 min)
   7      841 (3 min)        332 (2 min)
   8      669 (4 min)        270 (2 min)
   9      443 (4 min)        187 (3 min)
   =====  =================  =================

.. image:: pictures/kdir_routed_r59.png
   :width: 400
   :alt: kdir after detailed routing, run 59

The picture shows run 59's routed layout (``scripts/layout_picture.tcl``),
with the two slice rows under the dense M8 and M9 grid and the strips at the
north and south edges.

On the routed database, before the ECO stages and the final stage, 24,116
of 209,269 cells are SLVT (11.52%, ``scripts/vt_mix.py``).

4. Not done
===========

The top has not been signed off with the mends, and its timing with the new
views has been read only after placement. The routing ECO of run 59's 187
markers, the final stage, the timing ECO and the full sign-off remain, and
the SLVT share of the top's final database with them.
