=========================================
Top: first sign-off, strips spread out
=========================================

Run 35 is the top's first sign-off run, on run 33's layout (variant r7n:
the top RTL of commit 99cd8d3, the slice views of run 21). Runs 36 and 37
take the same netlist through the committed flow again with taller strips
and a lower placement density, to global routing and then to GDS, and
sign-off's drop analysis reads run 37's dense grid.

1. Sign-off of run 33's layout (run 35)
=======================================

Run 35 ran every check but the function group (bench, coverage, mutants,
gate simulation), which CI runs on the RTL, and ``drc``, which the routing
check's marker count already decides for this layout:

::

    signoff run signoff/kdir.toml -j 8 -D variant=r7n -D slice_variant=leaf \
      --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,
             antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
             exceptions,levels,goals

It took 3 h 22 min on eight threads, beside the runs of section 3. The
checks came out as listed below.

.. table:: Run 35, check by check

   ============  ======  ====================================================================
   Check         Result  Figure or cause
   ============  ======  ====================================================================
   lock          pass    the limits files equal the locked ones
   design        pass    14 of 14
   size          open    160,520 cells of the top's own against 45,000 (listed)
   equiv         fail    32 slice scan inputs differ (section 1)
   rtl           fail    the same 32 inputs; 59 registers undecided
   structure     fail    84 constant outputs and 108 unread inputs, the reserved flit bits
   crossings     fail    398 crossings unlisted
   placement     pass    4 of 4
   macros        pass    7 of 7
   grid          pass    7 of 7
   routing       fail    278,008 markers, 156,493 shorts
   power         pass    329.1 mW at the workload, the slices at 31.59 mW each
   ir            fail    3.42% on VDD, 3.50% on VSS (2% allowed)
   lvs           fail    2,692 shorts
   corners       pass    11 of 11
   parasitics    pass    3 of 3
   slack         open    setup -2,275.4 ps and hold -365.2 ps in func at SS (listed)
   clocks        fail    port skew 149.2 ps at SS, clock slew 372.5 ps at TT
   electrical    fail    22,356 pins over the slew limit and 316 over the capacitance limit at SS
   sdc           pass    23 of 23
   constrained   pass    19 of 19
   exceptions    pass    3 of 3
   levels        pass    1 of 1
   goals         error   no bench figures, since the bench was left out of the run
   antenna       n/a     the kit has no antenna rules
   frozen        n/a     the configuration freezes nothing
   ============  ======  ====================================================================

Three of the failures lie in the configuration or in the tool:

- ``structure``: bits 79:53 of a request flit are reserved and ignored, and
  bits 111:91 of a response flit are reserved and driven to zero
  (interface specification, sections 3.1 and 3.2). Both are now listed
  under ``[[allow]]``, and a run of ``structure`` alone on the same layout
  passed (7 of 7).
- ``crossings``: the top's configuration had no ``[[crossing]]`` entry, so
  its 398 crossings were unlisted. The entries now name the two reset
  synchronisers, the status, loaded and handshake synchronisers, the mask
  pushes and pulls in each direction as qualified data, and the slices'
  reset pins, which serve both of a slice's clocks and are traced inside
  the slice by its own sign-off. A run of ``crossings`` alone
  with them on the same layout passed 7 of its 8 items, and prints the
  slices' reset pins as listed and not verified. The eighth item shows a
  fault of the scan stitch: the ring clock's chain segment of slice 7 ends
  on ``u_ring_node.u_sync_status.stage1_q[0]``, whose output then feeds the
  slice's ``scan_in[3]`` as well as its second stage. The slice's own
  stitch already moved first stages away from a chain's end, and the top's
  segments now do the same (``flow/scan_stitch.tcl``). Run 36 was
  stitched before the fix and ends the same segment on ``stage1_q[1]``.
- ``equiv`` and ``rtl``: the RTL ties each slice's ``scan_in`` low, and the
  scan stitch joins those pins to the top's chain segments. The
  ``[[inserted]]`` list takes only the top's own ports (``u_slice*/scan_in*``
  is refused: "matches no port of the final netlist"), so the 32 pins are
  counted as differences, and the 59 registers that the proof leaves
  undecided get no random runs. This is listed as a tool item in
  ``signoff/pending``; the scan shift simulation of section 2 stands in
  for the chains, and the other 1,824 slice inputs and every register but
  those 59 were proved.

The other failures belong to the layout. ``lvs`` traces 2,692 shorts, which
are the detailed router's markers left in run 33; ``electrical`` and
``slack`` read the detours around them (setup -2,275.4 ps in ``func`` at
SS, the same path and figure as the flat timing of run 33). The clocks'
port skew is 149.2 ps at SS against 58.8 ps (328 of 672 port registers
over, the earliest a north port's pin register), and 87 clock pins see
more than 60 ps of slew at TT, the worst 372.5 ps at a north dispatcher's
victim place. The drop of 3.42% on VDD and 3.50% on VSS is that
of the old grid (1.6 um M8 and M9 pairs 25 and 50 um apart), fed at the 88
bumps. Its grid-only analysis gave 7.85% with an estimated 520 mW, where
sign-off's workload power is 329.1 mW. The worst drop lies in the channel
between the rows at x = 125 um.

.. image:: pictures/kdir_ir_r35_vdd.png
   :width: 300
   :alt: run 35's VDD drop

.. image:: pictures/kdir_ir_r35_vss.png
   :width: 300
   :alt: run 35's VSS drop

2. Scan shift on the final netlist
==================================

``make measure-scan MEASURE_LEVEL=kdir KDIR_VARIANT=r7n`` shifted a pattern
through all 32 chains of run 33's final netlist, with the slice's own final
netlist in each slice (1,167,624 instances, Verilator, 12 minutes). Variant
r7n began from a copy of r7's global route database, so r7's stitch report
(``scan_chains.json``) was copied beside it first:

::

    scan_shift: chain 29 clk       2359 flops (kdir 1176 + u_slice7 1183), inverted at scan_out, FAILED, the marker came out after 1965 shifts upright
    FIGURE scan_chains 32
    FIGURE scan_flops 59345
    FIGURE scan_longest_chain 2359
    FIGURE scan_failing_chains 1

Thirty-one chains pass. Chain 29 (chain 1 of slice 7 behind 1,176 top flops)
gives the marker 394 shifts early. A walk of the database from
``scan_out[29]`` back to ``scan_in[29]`` finds 1,176 top flops on SI pins, the
slice's chain between them and nothing else, and every scan flop's SE pin
reaches ``scan_en`` through buffers only. The same netlist in Icarus
(``--simulator icarus``, 42 minutes on one thread) shifted all 32 chains:

::

    scan_shift: chain 29 clk       2359 flops (kdir 1176 + u_slice7 1183), inverted at scan_out, passed
    FIGURE scan_failing_chains 0
    scan_shift: PASS, 32 chains of kdir shifted at 100 MHz (2507 s)

So the chain is whole, and Verilator's short count is an ordering effect of
its zero-delay clock network, which was not pursued. ``make measure-scan``
now runs the top in Icarus. The chains hold 59,345 flops, the longest
2,359, within the 2,500 of a chain.

3. Taller strips, lower density (run 36)
========================================

Run 33's markers stood in the strips' middle columns, and run 34's
placement showed why: at a density target of 0.55 global placement packs
each strip's cells into its middle 300 um at 56 to 58% and leaves both ends
empty. Run 36 sizes the strips for 28% of the synthesised cells in place
of 35% and sets the target to 0.40, a little above the strips' mean fill.
It reuses run 34's synthesis (the same netlist), and builds the tree with
hold repair alone on eight threads and global routing on twelve.

.. table:: Runs 34 and 36 against runs 29 and 33

   ==================================  =====================  =====================
   Figure                              Runs 29, 33, 34        Run 36
   ==================================  =====================  =====================
   Strip height                        83.1 um                103.7 um
   Die                                 438.48 x 570.24 um     438.48 x 613.44 um
   Bumps                               88                     96
   Placement density target            0.55                   0.40
   Cell area a 25 um column, middle    1,145 to 1,213 um2     1,017 to 1,138 um2
   of a strip                          (55 to 58%)            (39 to 44%)
   Hold after the tree (flow)          +10.0 ps, 1,968        +10.0 ps, 2,194
                                       buffers (run 24)       buffers
   Setup after the tree, SS            -959.1 ps (run 24)     -1,239.5 ps
   Global route time                   63 minutes             27 minutes
   Global route overflow               18,870                 7,064
   of which M2 and M4                  2,807                  9
   of which M6                         15,880                 7,054
   Congestion report, cells            5,296                  10
   Global route wire length            5,351,215 um           4,846,659 um
   ==================================  =====================  =====================

::

    M2             3335339       1225311           36.74%             0 /  0 /  0
    M4             3261860       1120060           34.34%             1 /  0 /  9
    M6             2019425        578542           28.65%             9 /  0 / 7054
    Total         25269751       7467542           29.55%            10 /  1 / 7064

The strips' own overflow is gone: the router's congestion report names 10
cells, all on the slices' pin edges, where M6 has no horizontal track. The
remaining M6 overflow of the resource table lies there too. Setup after the
tree is 280 ps worse, because every wire between the rows is about 41 um
longer; it was read in a session of its own with placement parasitics
(``report_placed.tcl``'s setup report with propagated clocks). The tree
reached the south slices' clock pins up to 78 ps before their target of
491.1 ps (413.5 ps at slice 5), since the south trunk's taps are all
earlier than the target.

.. image:: pictures/kdir_congestion_r36.png
   :width: 300
   :alt: run 36's global-route overflow

4. Detailed routing (run 37)
============================

Run 37 took run 36's global route database through three rounds of
detailed routing on fourteen threads, then fill, the final reports and the
GDS (``make -f flow/flow.mk ... do-5_2_route`` to ``do-gds``, variant r9).
The router took 2 h 36 min and 37.6 GB, against 4 h 31 min and 46.2 GB for
run 33:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 169859 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 94207 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 91485 violations.
    Total wire length = 4334015 um.
    Total number of vias = 3392127.
    Elapsed time: 2:36:02[h:]min:sec. ... Peak memory: 37639020KB.

.. table:: Detailed routing, runs 33 and 37

   =====================  ====================  ====================
   Figure                 Run 33                Run 37
   =====================  ====================  ====================
   Round 0                594,181, 80 minutes   169,859, 54 minutes
   Round 1                571,488, 91 minutes   94,207, 58 minutes
   Round 2                596,422, 88 minutes   91,485, 35 minutes
   Wire length            4,779,559 um          4,334,015 um
   Vias                   4,157,016             3,392,127
   Fill cells             315,434               393,199
   =====================  ====================  ====================

The markers fell by 85%, but they no longer fall from round 1 to round 2,
and they now stand in two bands. Of the 48,223 in the router's report
(each kind of marker is cut off at 10,000), 15,856 lie between y = 90 and
100 um, just below the south slices' pin edge at 105.8 um, and 11,441
between y = 510 and 520 um, just above the north slices' edge at 506.5 um;
the slices' interiors hold 208 and the channel between the rows 10. Along
x they gather in front of each slice's pin field. The slice's abstract
puts all 514 of its pins on M5 within x = 25.7 to 79.3 um of its 99.4 um
edge, two M5 tracks a pin, so the wires to them fill every vertical track
there and must turn within a few micrometres of the edge, among the
strip's own cells. M2 and M3 hold half of the markers. The fix is in the
slice's pin placement (the whole edge, on M3 and M5) and a band in front
of the pin field that the top's cells leave free; neither was run in this
session.

.. image:: pictures/kdir_routed_r37.png
   :width: 300
   :alt: run 37's routed top

Flat timing (``make flat-timing KDIR_VARIANT=r9``, the slices of run 21)
gave the figures below.

.. table:: Flat timing of runs 33 and 37

   =====  ======  ==========  ==========  =========  =========
   Mode   Corner  Setup, 33   Setup, 37   Hold, 33   Hold, 37
   =====  ======  ==========  ==========  =========  =========
   func   slow    -2,275.4    -1,821.3    -372.1     -139.1
   func   fast    -1,165.7    -1,557.5    -352.6     -257.7
   shift  slow    -1,318.9    -1,821.3    -199.7     -119.4
   shift  fast    -1,069.5    -1,557.5    -351.6     -125.5
   =====  ======  ==========  ==========  =========  =========

The worst path of run 37 is the ring reset's bounded path to slice 7: one
net of 2,698.7 ps from its BUFx24 to the slice's input buffer, which the
flow leaves unrepaired after routing (``SKIP_INCREMENTAL_REPAIR``). The
worst path between registers misses by 1,597.4 ps, from slice 5's spill
error flag to a clock gate of a north port's response places. The setup
TNS at SS fell from -11.3 to -6.74 us. Sign-off was not run on run
37's layout but for its ``power`` and ``ir`` checks, and its crossing
check would fail on the same chain segment as run 33's.

5. Drop with the dense grid (run 37)
====================================

``signoff run signoff/kdir.toml -D variant=r9 --only power,ir`` read run
37's layout, its 2.0 um M8 and M9 pairs on a 6.25 um pitch and the feed
points of its 96 bumps (``make bump-sources KDIR_VARIANT=r9``, three straps
of a rail under each 16 um pad, 720 points a rail), in 32 minutes:

::

    PASS  power        4 of 4 items passed, 637 s
            drop/VDD pass 1.4813 % (at most 2), 10.4 mV at u_slice6 (274.848, 203.736)
            drop/VSS pass 1.4687 % (at most 2), 10.3 mV at u_north/wire8295 (113.94, 303.48)

The workload power is 323.9 mW (run 35: 329.1 mW), and the drop is 1.48%
on VDD and 1.47% on VSS against the 2.0% of the top's share, where run 33's
grid gave 3.42% and 3.50%. The one item that failed was the open row of
``signoff/pending`` for the drop, which is now removed. The maps below are
of run 37 (``make ir-maps IR_LEVEL=top KDIR_VARIANT=r9-ir``).

.. image:: pictures/kdir_ir_vdd.png
   :width: 300
   :alt: run 37's VDD drop

.. image:: pictures/kdir_ir_vss.png
   :width: 300
   :alt: run 37's VSS drop
