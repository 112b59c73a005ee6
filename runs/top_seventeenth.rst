=====================================================
Parked-lookup logic reworked for the top's placement
=====================================================

The change set of commits d99b0ff to d241799 mended two faults but left the
top slower than before: run 73 placed it at -1,370.6 ps, against -965.8 ps
for run 59 on the RTL of commit fd3de83 and -818.8 ps for run 43
(``top_sixteenth.rst``, section 3). This record finds the cause in run 73's
paths, gives the RTL change that removes it, and follows the top of the new
RTL through placement (runs 77 and 78), the function checks (run 79) and
the layout stages after it.

1. Cause (run 73)
=================

The endpoints of run 73's placement that miss by more than 300 ps were
grouped by their start and end registers, with ideal clocks and placement
parasitics at the slow corner as ``flow/report_placed.tcl`` reads them. The
worst classes are listed below with run 59's figures for the same classes,
worst slack and number of endpoints.

.. table:: Worst path classes of runs 59 and 73

   ================================================  ==================  ==================
   Start and end                                     Run 59              Run 73
   ================================================  ==================  ==================
   south pin register to a north port's              -385.6 ps, 21       -1,370.6 ps, 24
   eligibility flag
   south dispatcher's accept to a north port's       -332.6 ps, 11       -1,252.1 ps, 130
   offer register
   north far choice's request to a south port's      -724.3 ps, 105      -1,161.4 ps, 85
   response register
   north result buffer to a south port's response    above -300 ps       -920.0 ps, 27
   register
   north pin register to a south port's eligibility  -520.4 ps, 24       -900.3 ps, 24
   flag
   south pin register to a north dispatcher's        -965.8 ps, 4        above -300 ps
   ``home_valid``
   ================================================  ==================  ==================

Two classes grew from logic. A port's eligibility flags took the
admissions of its own row's four dispatchers in the cycle they were made, and
an admission depends on the lookups at the other row's pin registers, so the
path ran from a far pin register over both slice rows into a dispatcher and
back along the strip to the port. The offer register took the accept of the
last offer, registered in a dispatcher of either row, ahead of the choice of
the next entry and of its 12-way data selection; the parked lookups added a
third source, the called lookups, to that choice. Run 73's paths in these
classes are mostly wire: of the 1,875 ps that the worst spent in the north
strip, about 870 ps are in chains of repeaters.

The response classes are RTL that the change set did not touch. They grew
with the strips' logic, which made the cells of each port's response
selection stand further apart: the strips took 223,254 cells against 179,511
and grew from 113 to 133 um. Generic gate counts of one strip (Yosys
``synth`` of ``kdir_strip`` with its hierarchy kept, ``kdir_strip`` and its
submodules added by module) show where the change set added logic.

.. table:: Generic gates of one strip, by module

   ========================  ===============  ===============  ===============
   Module (all instances)    Commit fd3de83   Commit d241799   This change
   ========================  ===============  ===============  ===============
   ``kdir_dispatch`` (4)     29,729           33,443           31,331
   ``kdir_hold_list``        15,290           27,634           22,016
   ``kdir_port_queue`` (2)   6,194            13,670           16,255
   ``kdir_hold_check``       4,930            5,778            4,305
   ``kdir_strip`` itself     3,491            3,515            6,001
   whole strip               115,888          140,197          136,088
   ========================  ===============  ===============  ===============

2. RTL change
=============

The change keeps the function of the parked lookups and removes the two
logic paths above; the bench's cases for the faults of the change set pass
unchanged.

Ports. The ports take every slice's serve number and admission a cycle late:
the other row's as before, and their own row's as registered, without the
admission of the cycle. An entry is eligible when its order number was its
slice's next to serve in the cycle before. So that a slice with lookups
waiting at the ports does not lose a cycle at each admission, a port with no
eligible entry offers one whose number follows the next to serve, ready for
the admission of the one before; a dispatcher takes an offer only at the
exact serve number, so such an offer is not taken early. The next offer is
prepared for both outcomes of the last offer's accept, which selects at the
offer register, and the entry written in the cycle before is left out of
the choice, so that its admission, which comes from a dispatcher in the same
way, does not reach it.

Hold lists. A dispatcher's returns and ends of called lookups were compared
with each of the 24 places of both lists, 40 events against 48 places. The
strip now decodes each registered event into its hold place once and gathers
them by place, and only the other row's 24 places cross. A park request
names the places whose key matched in the check's compare instead of
carrying the key, and the list chooses among those that still list a key;
the check's compare serves the full and the exact list with one set of key
comparators.

Dispatchers. One selection over the four ports serves a returning lookup and
an offer at the serve number.

3. Placement (runs 77 and 78)
=============================

Run 77 (variant t19) took the first form of the change, in which the
dispatchers registered their returns and ends already decoded, 96 flops each
against 35. Its placement stopped in the scan stitch, since chain 0 would
have held more than the plan's 2,500 flops:

::

    scan_stitch: 31934 clk flops, 446 ring_clk flops, 10 synchroniser first stages
    Error: global_place_skip_io.tcl, 17 scan_stitch: chain 0 holds 2513 flops, over 2500

The events are now registered as before and decoded in the strip, and the
ports read their own row's serve numbers directly instead of from a second
register. Run 78 (variant t20) took the RTL of this change through
placement with run 70's slice views:

::

    make -f flow/flow.mk place-top KDIR_VARIANT=t20 KDIR_SLICE_VARIANT=s17 KDIR_SLICE_DEPS=
    make -f flow/flow.mk report-top KDIR_VARIANT=t20 KDIR_SLICE_VARIANT=s17

It placed at -712.0 ps, TNS -1.04 us, with no endpoint below run 43's
-818.8 ps (run 73: 390). The top has 218,285 cells and the strips 130.7 and
129.6 um, on a die of 438.5 x 665.3 um.

::

    worst slack max -712.0
    tns max -1040752.4
    worst slack min 20.5

.. table:: Worst path classes of runs 73 and 78

   ================================================  ==================  ==================
   Start and end                                     Run 73              Run 78
   ================================================  ==================  ==================
   south pin register to a north port's              -1,370.6 ps, 24     above -300 ps
   eligibility flag
   south dispatcher's accept to a north port's       -1,252.1 ps, 130    above -300 ps
   offer register
   north far choice's request to a south port's      -1,161.4 ps, 85     -586.8 ps, 65
   response register
   south pin register to a north dispatcher's        above -300 ps       -712.0 ps, 33
   place state (bypass)
   south pin register to a north dispatcher's        above -300 ps       -659.5 ps, 4
   ``home_valid``
   ================================================  ==================  ==================

The worst class is again the bypass from a far pin register into a
dispatcher's place state and dispatch register, as in runs 43 and 59.

4. Function checks (run 79)
===========================

Run 79 is ``make signoff-function`` on the RTL of this change, sign-off's
``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` checks of both
levels; all pass. The workload run at sign-off's stimulus gives 2,503
lookups per kilocycle (2,486 before), and 2,483 to 2,512 at SEED 1 to 4
(2,469 to 2,490 before, same bench build options). The twelve bench runs
pass at SEED 1 to 18; the ``credits`` run, which failed at SEED 4, 6 and 12
on the RTL before (README, open items), passes at all of them. The
four-state simulation (``make four-state``) passes and fails as expected on
its short-reset case. With the ports' own row a cycle late and no offer of a
following entry, the workload run gave 2,429; the following offers bring it
back.

5. Tree and routing (run 80)
============================

Run 80 took run 78's database through the tree and global routing into
detailed routing, on eight, twelve and fourteen threads:

::

    make -f flow/flow.mk route-top KDIR_VARIANT=t20 KDIR_SLICE_VARIANT=s17 KDIR_SLICE_DEPS=

The tree step took 13 minutes. It put every slice clock pin within 22.3 ps
of its target of 466.2 ps (registers' median 674.6 ps, slice insertion
282.8 ps from run 70's views) and added 2,573 hold buffers. Timed on the
tree's database with propagated clocks and placement parasitics, setup is
-833.8 ps at SS (TNS -1.74 us), on the bypass into north dispatcher 3's
place state, and hold -0.5 ps at SS.

::

    post_cts: u_slice5 clock pin at 488.5 ps, +22.3 ps from the target
    [INFO RSZ-0032] Inserted 2573 hold buffers.

Global routing took 22 minutes. Its first pass overflowed on M2 to M7, over
the strips' eastern halves and on M7 over three slice columns (67,802 in a
probe of the tree's database with no extra iterations); after its ten extra
iterations 639 remained in 21 routing cells, 484 of them on M4 and 151 on
M6: 17 in the channel between north slices 2 and 3 where it meets the north
strip (x = 323 to 338 um, y = 509 to 532 um), three at the mouth of the
channel between south slices 4 and 5 and one in the north strip. Run 73's global routing
had not cleared its overflow after seven iterations in 42 minutes, and run
59's ended with none.

::

    M4             3734928       1726054           46.21%             5 /  0 / 484
    M6             2307739        853010           36.96%             3 /  0 / 151
    Total         28535211       9838078           34.48%            10 /  2 / 639

Detailed routing ran rounds 0 to 9 on fourteen threads and took 2 hours
56 minutes with a peak of 42.2 GB. It left 780 markers, against run 59's
187, and fill followed.

.. table:: Detailed-route markers after each round

   =====  =================  =================
   Round  Run 59             Run 80
   =====  =================  =================
   0      117,333 (45 min)   165,053 (49 min)
   1      33,083 (44 min)    44,189 (55 min)
   2      27,691 (22 min)    38,781 (34 min)
   3      3,143 (11 min)     4,432 (16 min)
   4      1,277 (4 min)      2,103 (5 min)
   5      682 (3 min)        1,474 (3 min)
   6      503 (2 min)        1,158 (3 min)
   7      332 (2 min)        958 (2 min)
   8      270 (2 min)        875 (4 min)
   9      187 (3 min)        780 (5 min)
   =====  =================  =================

Of the 780 markers, 704 stand in one spot of the north strip, 17 by 16 um at
x = 331 to 348 um, y = 618 to 634 um, and 48 at the mouth of the channel
between north slices 2 and 3, where global routing had left its overflow;
341 are end-of-line keep-outs, 226 shorts, 82 end-of-line spacings and 65
metal spacings, most on M2 to M5.

6. Final stage and routed timing (run 80)
=========================================

The final stage ran on the routed database without the routing ECO, in 21
minutes on eight threads (``make -o eco-top -f flow/flow.mk final-top
KDIR_VARIANT=t20 KDIR_SLICE_VARIANT=s17 KDIR_SLICE_DEPS=``). Its grid
analysis reads a 7.02% drop with the flow's own feed over every top strap;
sign-off's bump feed was not run.

.. image:: pictures/kdir_final_r80.png
   :width: 400
   :alt: kdir final layout, run 80

The picture shows run 80's final layout (``scripts/layout_picture.tcl``).

Sign-off was not run on this layout. The figures below are OpenSTA's on the
final database with the flow's own extraction (``6_final.spef``), one corner
a session, propagated clocks and the committed SDC with
``::clock_tree_built`` set, as the flow reads it; clock arrivals at the port
registers are from ``make measure-clock MEASURE_LEVEL=kdir``. They are not
sign-off's figures, which run 53 and run 61 give for earlier layouts.

.. table:: Routed timing of run 80 (own timing, flow extraction)

   ===============================  ==================  ==================
   Figure                           SS                  FF
   ===============================  ==================  ==================
   worst setup slack                -1,845.1 ps         -840.1 ps
   total negative setup slack       -7.04 us            -0.79 us
   worst hold slack                 -250.3 ps           -227.3 ps
   ``clk`` port register arrivals   703.9 to 834.7 ps   85.5 ps spread
                                    (130.8 ps spread)
   ===============================  ==================  ==================

::

    u_south/g_dispatch[2].u_dispatch.place_victim_q[1]$_SDFFE_PP0P_/D ... -1845.15 (VIOLATED)
    u_north/g_dispatch[3].u_dispatch.home_line[30]$_DFF_P_/D ...           -250.27 (VIOLATED)

The worst setup path runs from a north hold place's line through the probe
check of a north crossbar output into a south dispatcher's victim state; its
first gates take 216 to 346 ps each on long routed nets, and the capture
clock arrives 170 ps before the launch clock. The worst hold endpoints are
north dispatcher 3's dispatch register. The flow repairs neither after
routing, and the routing and timing ECO stages (``make eco-top``, ``make
final-repair-top``) were not run on this layout, so the routed figures
stated before this change (sign-off's setup -1,319.6 ps, hold -59.4 ps and
port skew 79.9 ps of run 53) are not shown to be met, and the figures above
miss the first two.

7. Not done
===========

The routing ECO stage, the timing ECO stage and sign-off of run 80's layout
were not run. Runs 78 and 80 ran the flow of commit fd61f93 on a copy of
its RTL, with run 70's slice (``KDIR_SLICE_VARIANT=s17``); no second run
has repeated them.
