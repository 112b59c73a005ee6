==============================================
Top: slice pins spread, pin bands, even trunk
==============================================

Run 37 left its detailed router's markers in front of the slices' pin
fields, and its flat timing showed two faults of the flow: the ring reset
as one unbuffered net to all eight slices, and a clock trunk whose wire
delay the north strip matched with buffers at one corner only. Run 38
rebuilds the slice with its pins over the whole north edge, run 39 tries
the sign-off tool items again, and run 40 takes the top with the new slice
through the flow with those faults fixed.

1. Slice pins over the whole edge (runs 38, 41 and 42)
======================================================

The slice's pin placement now uses M3 and M5 and a least distance of
0.32 um (``flow/kdir_slice/config.mk``), which gives the north edge 293
places on M3 and 282 on M5 for the 514 signal pins. Run 38 rebuilt the
slice RTL of commit 5f35322 with it (variant ``spread``), from synthesis to
GDS and the three views, each corner in a session of its own, in 54
minutes on eight threads.

.. table:: Pin placement of runs 21 and 38

   ==========================  =======================  =======================
   Figure                      Run 21                   Run 38
   ==========================  =======================  =======================
   Pins on M3 / M5             0 / 514                  304 / 210
   Pin span on the edge        25.74 to 79.31 um        0.55 to 98.72 um
   Most pins in 10 um          192 (40 to 50 um)        61
   ==========================  =======================  =======================

Run 38's sign-off (``signoff run signoff/kdir_slice.toml -D
variant=spread``) passed 26 checks and failed ``electrical``: 119 pins over
the 320 ps slew limit at SS, the worst at 370.1 ps, all loads of one net.
That net is a read-select of the home engine, a BUFx10 driving 100 loads
in a cluster of 8 by 8 um, which placement repair had estimated within the
limit. Run 41 (variant ``spreadm``) added 20% slew and capacitance margins
to repair at both levels, and still failed with 48 pins over, the worst at
390.5 ps on the same net, since repair did not see it as over. Run 42
(variant ``spreadf``) keeps the margins and has the flow split every net of
more than 32 loads (``set_max_fanout`` in the slice SDC, read by the flow
alone): its largest net has 32 loads, where run 41 had 261 nets over 32.

.. table:: Slice runs 21, 38, 41 and 42

   =============================  ==========  ==========  ==========  ==========
   Figure                         Run 21      Run 38      Run 41      Run 42
   =============================  ==========  ==========  ==========  ==========
   Detailed-route markers, round  7,212       6,729       6,651       7,180
   0
   Detailed-route rounds to 0     7           7           7           8
   Flow's final setup slack       +6.30 ps    +33.75 ps   +20.00 ps   +37.24 ps
   Slice insertion, slow view     260.9 ps    278.3 ps    278.8 ps    268.7 ps
   (middle of min and max)
   Sign-off                       PASS        FAIL,       FAIL,       PASS
                                              electrical  electrical
   =============================  ==========  ==========  ==========  ==========

Run 42's sign-off (``signoff run signoff/kdir_slice.toml -D
variant=spreadf --record``, 41 minutes on four threads) ended in
``SIGNOFF PASS kdir_slice``, 27 checks, with these figures (the recorded
set is ``runs/signoff.csv``):

::

    slack setup/func/SS pass 0.02885 ns (at least 0), core_reset to u_config.u_config_gate.u_icg/ENA
    slack hold/func/FF pass 0.002167 ns (at least 0), u_config.snapshot_payload[27]$_DFFE_PP_/QN to u_errors.fatal_count[4]$_SDFF_PP0_/SI
    clocks port_skew/func/SS/clk pass 0.027028 ns (at most 0.0588), ... 0 of 650 port registers over
    clocks slew/func/TT pass 34.217 ps (at most 60)
    power total pass 31.53 mW on the run test=workload, mode func, corner TT
    ir drop/VSS pass 0.25429 % (at most 0.4)
    PASS  electrical   13 of 13 items passed

Hold at FF keeps 2.2 ps, on a scan path inside the slice; whether the
top's flat timing, with the slice's parasitics read into the whole die,
keeps it has not been measured.

Runs 38 and 41 have byte-equal abstracts. Run 42's places the same pins,
and its obstruction reaches 78 nm closer to the slice's south edge (2.059
against 2.137 um): run 40 was routed against run 38's abstract and merged
with run 42's layout.

2. Functional comparison with the slices' scan inputs held (run 39)
===================================================================

Sign-off 1.6d's ``[[inserted]]`` table takes instance pins in its ``hold``
list. With ``"u_slice*/scan_in*" = 0`` beside ``scan_en`` and ``test_mode``
(``signoff/kdir.toml``), the slices' scan inputs, which the RTL ties low and
the stitch drives from the top's chain segments, are compared as the RTL
has them. ``signoff run signoff/kdir.toml -D variant=r9 -D
slice_variant=leaf --only equiv,rtl`` on run 37's layout gave:

::

    PASS  equiv        6 of 6 items passed, 110 s
            note: compared only with scan_en = 0, test_mode = 0, u_slice*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 330 s

The 59 registers that run 35 left undecided are decided, and the three
tool rows of ``signoff/pending`` for equivalence and the RTL comparison are
closed.

3. Floorplan, placement and tree (run 40)
=========================================

Run 40 (variant r10) reuses run 36's synthesis of the top RTL of commit
99cd8d3 with the views of run 38, and changes the flow in four places:

- Pin bands: the 6.48 um of each strip in front of a slice row's pin edge
  hold no cells (``--pin-band`` of ``flow/floorplan_top.py``): a placement
  blockage marks the band, and its 49 rows are removed, since tap
  insertion ignores blockages. The first attempt kept the rows and stopped
  in detailed placement on taps inside the blockages (``DPL-0033``). The
  strips grow by the band, to 110.2 um, and the die to 438.48 x 626.40 um,
  still with 96 bumps (``signoff/kdir_bumps.toml`` regenerated).
- Wire limit: after placement repair, ``repair_design -max_wire_length
  200`` (``flow/kdir/post_resize.tcl``) split 188 nets with 564 buffers,
  the ring reset among them.
- Margins: placement repair keeps 20% under the slew and capacitance
  limits, and inserted 24,042 buffers in 5,954 nets, where run 36's repair
  inserted 16,662 in 4,420.
- Clock trunk: the trunk now runs from the clock port to a branch point
  in the channel between the rows, and two branches of equal length cross
  one row each to a repeater at each strip's edge, which feeds that strip's
  root (``flow/kdir/pre_cts.tcl``). Run 36 fed the north root from the port
  and the south root through all three 200 um spans of M5, whose wire delay
  the north strip's 19 delay buffers matched at SS only; in run 37's flat
  timing the south strip's registers saw the clock 190 ps after the
  north's at SS and 322 ps after at FF.

The placed top misses setup by 1,082.3 ps (TNS -3.37 us, ideal clocks,
``report_placed.tcl``), against 837.0 ps in run 23 with the shorter die.
The worst path is the class of ``runs/top_study.rst``: a south port's pin
register, through the south strip's logic and over both slice rows, to a
north dispatcher's home valid flag in one cycle, with two 166 to 168 ps
wire spans over the rows, where no buffer can stand.

.. table:: Clock tree of runs 36 and 40

   ==================================  =====================  =====================
   Figure                              Run 36                 Run 40
   ==================================  =====================  =====================
   Strip medians before balancing      378.9 / 665.6 ps       672.1 / 692.7 ps
   (north / south)
   Delay buffers ahead of the roots    19                     1
   Registers' median clock             752.0 ps               693.5 ps
   Slice pin target                    491.1 ps               415.1 ps
   Slice clock pins                    413.5 to 529.4 ps      406.4 to 515.6 ps
   Hold buffers                        2,194                  2,308
   ==================================  =====================  =====================

The slice taps now stand beyond the pin band, 8.5 um further from the
pins, and slice 7's pin is 100.5 ps past its target, where the tap search
allows 20 ps; the top's flat timing and sign-off judge what that costs.

4. Global routing (run 40)
==========================

Global routing on twelve threads took 14 minutes 46 seconds and ended with
no overflow on any layer, where run 36 left 7,064, nearly all on M6 at the
slices' pin edges:

::

    M2             3349328       1430936           42.72%             0 /  0 /  0
    M3             4305663       1755329           40.77%             0 /  0 /  0
    M4             3284641       1305171           39.74%             0 /  0 /  0
    M5             3157630        584191           18.50%             0 /  0 /  0
    M6             2034463        498500           24.50%             0 /  0 /  0
    M7             9325887       1792927           19.23%             0 /  0 /  0
    Total         25480781       7367054           28.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4752904 um

5. Detailed routing (run 40, stopped after round 5)
===================================================

Detailed routing ran on fourteen threads, with the router allowed rounds 0
to 9, beside the slice runs 41 and 42 and a CI run. It was stopped in round
6, since its markers had levelled off and rounds 6 to 9 with fill and the
final reports would have ended after the working session; it left no
routed database. The markers after each round went as below, against run
37's:

.. table:: Detailed-route markers after each round

   =====  =================  =================
   Round  Run 37             Run 40
   =====  =================  =================
   0      169,859 (54 min)   107,926 (67 min)
   1      94,207 (57 min)    45,437 (70 min)
   2      91,485 (35 min)    40,396 (32 min)
   3      n/r                18,825 (39 min)
   4      n/r                16,406 (24 min)
   5      n/r                15,444 (28 min)
   =====  =================  =================

The router's report after round 5 (``5_route_drc.rpt-5.rpt``) places
every one of the 15,444 markers but 13 in two bands of the strips, each
about 7 um deep and just beyond the cell-free band: y = 95 to 103 um in the
south strip (the band spans 105.84 to 112.32 um) and y = 523 to 531 um in
the north strip (the band spans 513.02 to 519.50 um). Along x they gather
at 140 to 160 um (1,773) and 240 to 280 um (13,621). They lie on M2 (5,061),
M3 (4,228), M4 (3,163) and M5 (1,385); end-of-line keep-outs (7,125) and
shorts (4,263) lead, and 290 involve a supply.

The cell area in 10 um bins of run 40's global-route database explains
them: away from the bands the strips hold 30 to 45% of their area in
cells, but the bins beside the band reach 76 to 92% at x = 80, 140 to 150
and 250 to 290 um, with 17 to 19 cell pins a square micron. In the bin at
x = 140 um, y = 520 um, 427 of 633 cells are wire-length buffers
(``wire*``) of placement repair, and in the bin at x = 260 um 329 of 544.
These buffers split the nets that cross a slice row; repair puts them on
the net's route over the slice, where no row exists, and the legaliser
moves each to the nearest free row, which for every net crossing a row is
the edge of the band. Run 37's markers stood at the slice's edge
itself, where the same legalisation would have put these buffers without
a band; its bins were not counted. The next top run is to give
those nets their repeaters where rows exist: in the channel between the
rows and in rows opened in the channels between slice columns, with the
buffers legalised there rather than at the band's edge.

The guides of run 40's global route put up to 16 and 17 nets in a 0.57 um
routing cell of M7 in the strips' 20 um bands beside the slice rows' pin
edges, and 12 to 13 over the slices, where M7's real pitch of 64 nm gives
8.9 tracks a cell: the global router counts M7 at half its pitch
(``flow/kdir/pre_global_route.tcl``) everywhere, so that it sees the
tracks over the slices that it otherwise keeps for transitions to the
layer below. The round-5 report has 101 markers on M7 and 32 on V6, so
this count is not what holds the markers. The guide counts, the marker
bands and the bin areas were read with ad-hoc scripts and are not checks.
