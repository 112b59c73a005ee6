==================================================
Top: repeaters off the band edges, measured taps
==================================================

Run 40 left nearly all of its detailed-route markers just beyond the
cell-free bands in front of the slice rows' pin edges, where placement
repair's repeaters of the nets that cross a slice row had been legalised,
and its slice clock pins landed up to 100.5 ps after their target. Run 43
(variant r11) takes the top RTL of commit 99cd8d3 from run 40's synthesis
through the flow of commit 217cb20, with the views of the signed-off slice
of run 42 (variant ``spreadf``) from the floorplan on.

1. Repeaters over the slices
============================

Placement repair estimates every signal wire with the platform's mean wire,
32 ohm and 0.173 fF a micron, which is close to M2 and M3. The top's long
nets run along the strips on M4 and M6 and over the slice rows on M7, the
only layer open there, at 12.5 ohm and 0.147 fF a micron. With the mean
wire, repair of run 40 put 12,183 repeaters at positions over the slices,
along the nets that cross a row, and the legaliser then moved those of
each row's outer half into the first rows beyond the band. The top now estimates signal wires from M4, M6 and M7
(``flow/kdir/wire_rc.tcl``, read by the flow before global routing and by
``flow/report_placed.tcl``). With it, the same placement (run 40's global
placement, repaired again) keeps 8,875 repeaters over the slices, most
of them 50 to 150 um from their driver, and repair inserts 18,395 buffers
in all, against 24,042.

Those over the outer half of a slice still belong beyond its pin band, so
``flow/kdir/post_resize.tcl`` now moves each of them there itself, into one
of the first 96 rows (26 um) beyond the band, the rows taken in turn along
x, before legalisation; those over the inner half stay for the rows of the
channel between the rows. Run 43 moved 3,660 cells in this way. The cell
area in 10 um bins of the bands beyond the pin bands went as below
(global-route databases, read with an ad-hoc script).

.. table:: Densest 10 um bins beyond the pin bands

   ================================  ==========  ==========
   Bin                               Run 40      Run 43
   ================================  ==========  ==========
   North, x = 140 um, y = 520 um     92%         63%
   North, x = 260 um, y = 520 um     90%         56%
   North, densest of the band        92%         70%
   South, densest of the band        76%         65%
   ================================  ==========  ==========

The wire model changes the placed timing that ``flow/report_placed.tcl``
reads: run 40's placement read with the top's wire gives -829.4 ps (TNS
-1.36 us) where the platform's wire gave -1,082.3 ps, and run 43's
placement gives -818.8 ps (TNS -1.18 us). The worst path is the same class
as before, a south port's lookup into a north dispatcher's home valid flag
over both slice rows.

2. Slice clock taps
===================

Run 40's taps were picked by a predicted arrival (the source's arrival, 30
ps for the tap and 0.35 ps a micron of wire) against a target taken before
any tap existed. On run 40's database, the eight taps slowed the trunk nets
that they hung on by 12 to 65 ps, moved the registers' median clock from
694.5 to 763.6 ps, and the longest tap wires (218 to 308 um) took 15 to 65
ps more than the linear estimate. With run 43's placement the same search
left slices 2 and 3 on the trunk 190 ps early and slice 7 245 ps late, and
hold repair then inserted 7,340 buffers; that tree was discarded before
global routing.

The taps of ``flow/kdir/post_cts.tcl`` are now built and then measured.
Each slice is fed from its own row's branch repeater, with a second
BUFx12f half way when its pin lies more than 60 um from it. Both strip
roots take BUFx8 delay buffers until the latest slice pin is within 10 ps
of its target, and each earlier slice takes BUFx8 buffers ahead of its tap,
rounded down, until it is within 15 ps.

.. table:: Slice clock pins after the tree, SS, placement parasitics

   =========  ======================  ======================
   Slice      Run 40, ps from target  Run 43, ps from target
   =========  ======================  ======================
   u_slice0   +20.4                   -8.6
   u_slice1   +31.8                   +0.9
   u_slice2   +50.4                   -9.2
   u_slice3   +67.5                   -3.7
   u_slice4   +53.3                   -11.2
   u_slice5   +28.4                   +0.0
   u_slice6   -8.7                    -10.0
   u_slice7   +100.5                  -4.5
   =========  ======================  ======================

Run 40's column is against its logged target of 415.1 ps; against the
registers' median in its saved database the spread is -78.9 to +30.3 ps.
Run 43's target is 453.4 ps, after two delay buffers at each root and ten
ahead of taps; the registers' median clock is 722.1 ps. Hold repair
inserted 2,090 buffers (run 40: 2,308), and the scan-input step 191 delay
cells. The fast corner was not read.

3. Global routing
=================

Global routing on twelve threads took 7 minutes 22 seconds (run 40: 14
minutes 46 seconds) and again ended with no overflow on any layer:

::

    M2             3348153       1406875           42.02%             0 /  0 /  0
    M3             4304988       1667933           38.74%             0 /  0 /  0
    M4             3283261       1290118           39.29%             0 /  0 /  0
    M5             3157630        557727           17.66%             0 /  0 /  0
    M6             2033773        500890           24.63%             0 /  0 /  0
    M7             9325887       1905589           20.43%             0 /  0 /  0
    Total         25476861       7329132           28.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4716679 um

4. Detailed routing
===================

Detailed routing ran on fourteen threads, rounds 0 to 9, alone on the
machine, and took 2 hours 21 minutes, with a peak of 36.1 GB. The markers after each
round went as below, against run 40's.

.. table:: Detailed-route markers after each round

   =====  =================  =================
   Round  Run 40             Run 43
   =====  =================  =================
   0      107,926 (67 min)   93,824 (43 min)
   1      45,437 (70 min)    30,364 (42 min)
   2      40,396 (32 min)    25,802 (20 min)
   3      18,825 (39 min)    3,677 (12 min)
   4      16,406 (24 min)    1,893 (5 min)
   5      15,444 (28 min)    1,312 (4 min)
   6      n/r                1,112 (3 min)
   7      n/r                841 (3 min)
   8      n/r                669 (4 min)
   9      n/r                443 (4 min)
   =====  =================  =================

The 443 markers left after round 9 (``5_route_drc.rpt``) stand in the same
two places as run 40's, now far fewer: 441 at x = 140 to 160 um and 240 to
270 um, in the south strip just beyond its pin band (y = 90 to 110 um, 260
markers) and in the north strip (y = 520 to 540 um, 181). They are end-of-line keep-outs
(213), shorts (105), end-of-line spacing (57), metal spacing (43) and cut
spacing (25), on M2 (225), M3 (128), M4 (50) and above. These are the
bins of 63 to 70% in section 1, with 15 to 20 cell pins a square micron,
where the logic that sends the row-crossing nets sits.

5. Finish, flat timing and layout checks (runs 43 and 44)
=========================================================

The flow then filled, reported and merged the GDS with run 42's slice
layout in 13 minutes. Run 44 read the result in three ways beside each
other: flat timing (``make flat-timing``, both levels' netlists and
parasitics in one sta session a mode and corner), the clock report of
``make measure-clock``, and sign-off's layout checks (``signoff run
signoff/kdir.toml -D variant=r11 -D slice_variant=spreadf --only
lock,design,structure,crossings,routing,lvs``), which leave out timing,
power and ``drc``.

.. image:: pictures/kdir_routed_r43.png
   :width: 300
   :alt: kdir after routing, run 43

.. table:: Flat timing of run 43's layout

   ==========  ===========  ============  ==========
   Mode        Corner       Setup, ps     Hold, ps
   ==========  ===========  ============  ==========
   ``func``    SS           -1,319.6      -19.6
   ``func``    FF           -499.0        -89.1
   ``shift``   SS           +137.5        -46.5
   ``shift``   FF           +400.9        -79.3
   ==========  ===========  ============  ==========

Setup at SS misses by the path class of section 1, a south port's pin
register into a north dispatcher over both slice rows, against -1,821.3 ps
in run 37's flat timing. Three hold classes miss:

- Mesh inputs (``func`` at SS, -19.6 ps; ``shift``, -46.5 ps at SS and
  -56.2 ps at FF): the input
  budgets count from the registers' mean clock arrival, and the pin
  registers along the die edge are clocked 99 ps after it at SS, at the
  far ends of their strip's tree.
- The ring (-89.1 ps in ``func`` and -79.3 ps in ``shift``, both at FF):
  ``u_ring_node.ring_out_flit`` into
  slice 0's ring node, whose ``ring_clk`` pin is reached through a wire of
  183 ps after the top's ring-clock tree, while the ring node's own
  registers sit behind 18 delay buffers of that tree.
- The ring node's mask registers to each other in ``shift`` at SS, from
  -45.4 ps.

The clock report (``scripts/clock_report.tcl``, extracted parasitics, one
corner a session) reads the tree as below. With routed parasitics the
slices' ``clk`` pins spread over 81 ps at SS, where the tap stage measured
12 ps with placement parasitics, and against the target of 562.5 ps (the
registers' mean less the slice's insertion of 268.7 ps) they stand from
-29.9 to +51.0 ps. The ring clock reaches the slices over 194 ps at SS,
which is the ring's hold miss above.

.. table:: Clock insertion of run 43's layout

   ===================================  ==================  ==================
   Figure                               SS, ps              FF, ps
   ===================================  ==================  ==================
   ``clk`` registers, min / mean / max  749.4 / 831.2 /     514.4 / 578.6 /
                                        964.9               681.2
   ``clk`` port registers, skew         153.4               119.7
   ``clk`` slice pins, min / max        532.6 / 613.5       383.8 / 463.8
   ``ring_clk`` registers, skew         11.0                13.9
   ``ring_clk`` slice pins, min / max   496.2 / 690.2       414.5 / 586.0
   ===================================  ==================  ==================

Sign-off's layout checks gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  structure    7 of 7 items passed, 88 s
    FAIL  crossings    8 of 9 items passed, 151 s
            fail pending/*: nothing fails under the pending row kdir:crossings: remove the row
    OPEN  lvs          6 of 7 items passed, 826 s
            fail shorts: 56 shorts: VSS to net5650 to strip_forwards[19] to strip_forwards[562], ...
    OPEN  routing      4 of 27 items passed, 3247 s
            fail rules/Lef58EolKeepOut/M2: 120 in .../routing/violations.txt: ...
            fail shorts: 102 shorts: u_south/_022617_ to u_south/_022630_ on M2 at 145.035 96.579 um, ...
    SIGNOFF FAIL kdir (not signed off): 3 passed; failed: crossings; open: routing, lvs; not run: ...


The crossing check passes on the layout stitched after commit daf94ad,
and its row in ``signoff/pending`` is removed. Sign-off's routing check
finds no open net among 204,984, 448 rule markers in 22 rule and layer
classes (the router's count was 443), 446 of them in the four spots of
section 4, and 102 shorts (run 35: 278,008 markers and 156,493 shorts). The 56
shorts that ``lvs`` traces in the GDS (run 35: 2,692) are among them.

Run 45 runs the remaining checks but ``drc`` and the function group on
the same layout (``--out build/signoff-runs/top-r11-timing``). Its first
results:

::

    OPEN  size         1 of 2 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 372 s

Its timing, clock, electrical, power and drop checks had not ended when
this record was written, and ``drc`` was not run on run 43's layout.
