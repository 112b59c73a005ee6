=============================================
Top: sign-off of run 43's layout, routing ECO
=============================================

Run 43's layout (variant r11, top RTL of commit 99cd8d3, slice views of
run 42) had been through sign-off's layout checks (run 44), equivalence and
the RTL comparison (run 45). Run 46 completes its sign-off but ``drc`` and
the function group. Run 47 is the first round of the top's new routing ECO
stage on the same layout (variant r12). It left 6 markers of 443, but its
database was not written, and run 48 repeats it.

1. Sign-off of run 43's layout (run 46)
=======================================

Run 46 ran the checks that runs 44 and 45 had left without a result, on four
threads (``signoff run signoff/kdir.toml -j 4 -D variant=r11 -D
slice_variant=spreadf``, ``--out build/signoff-runs/top-r11-timing2``). It
took 94 minutes, and the verdict was ``SIGNOFF PARTIAL``: 13 checks pass
and ``slack``, ``clocks`` and ``electrical`` stay open.

::

    OPEN  electrical   7 of 13 items passed, 2488 s
            fail slew/func/SS: 6246 pins over; worst u_north/_137456_/A1 2.911 ns (at most 0.32), ...
    OPEN  slack        21 of 30 items passed, 2495 s
            fail setup/func/SS: -1.3196 ns (at least 0), u_south/g_port[1].u_port.pin_flit_q[8]$_DFF_P_/QN
                 to u_north/g_dispatch[3].u_dispatch.home_valid$_SDFF_PP0_/D; 13881 of 59566 endpoints miss, ...
            fail hold/func/SS: -0.02903 ns (at least 0), mesh2_req_flit[16] to u_south/g_port[0].u_port.pin_flit_q[16]$_DFF_P_/D; ...
            fail hold/func/FF: -0.059421 ns (at least 0), u_ring_node.masks_q[61]$_SDFFE_PP0P_/QN to u_slice2/scan_in[3]; 226 of 59556 ...
    OPEN  clocks       11 of 16 items passed, 5448 s
            fail port_skew/func/SS/clk: 0.079846 ns (at most 0.0588), ...; 222 of 672 port registers over
            fail slew/func/TT: 127.57 ps (at most 60), u_north/g_dispatch[3].u_dispatch.u_buffer.entry_q[352]$_DFF_P_/CLK; 83 of 28649 pins over
    PASS  ir           2 of 2 items passed, 5669 s

The figures of the open checks are listed below by corner; ``shift`` gives
the same hold and electrical figures, and its setup passes at every corner
(+304.9 ps at SS).

.. table:: Open checks of run 43's layout

   ====================================  ==============  ==============  ==============
   Item                                  SS              TT              FF
   ====================================  ==============  ==============  ==============
   setup, ``func``, ps                   -1,319.6        -745.5          -495.5
   endpoints missing setup               13,881          7,342           4,321
   hold, ``func``, ps                    -29.0           -33.4           -59.4
   endpoints missing hold                28              88              226
   ``clk`` port skew, ps (limit 58.8)    79.8            68.0            61.4
   pins over the slew limit              6,246           4,449           4,188
   ====================================  ==============  ==============  ==============

The checks that pass give the top's workload power as 322.05 mW and its
static drop as 1.48% on VDD and 1.45% on VSS, against a share of 2.0%, with
the bumps as the feed points. Capacitance is within its limit on every
pin, the clock tree's structure, the corners, the parasitics, the SDC and
the exceptions pass.

Setup misses by the class of ``runs/top_tenth.rst``, section 1. Hold
misses at the mesh inputs at every corner, whose budgets count from the
registers' mean clock arrival while the pin registers are clocked 99 ps
after it, and worst at FF from the ring node into the slices' scan inputs,
where the ring clock reaches the slices over 194 ps. Sign-off times the slices by
their Liberty views, and its worst FF hold (-59.4 ps) is 29.7 ps better
than flat timing's (-89.1 ps, into slice 0's ring node). The worst clock
slew is on a clock pin of one dispatcher's result buffer. The worst
slew misses, up to 2.9 ns, are on the strip exchange nets
``strip_arrivals[148]``, ``[155]`` and ``[219]`` and ``strip_offers[24]``,
each driven by a BUFx2 in one strip with four of its eight loads in the
other, across both slice rows without a repeater. ``strip_arrivals[148]``
had the same driver and loads after placement repair
(``3_4_place_resized.odb``), whose long-wire limit of 200 um split other
exchange nets with repeaters. Read on the globally placed database with
the top's wire estimate, that net already gives 785.9 ps of slew at its
north loads, over the 320 ps limit, so repair saw the miss; why it left
the net was not traced.

2. Routing ECO stage (run 47)
=============================

The flow had no stage to mend the markers that detailed routing leaves.
``make eco-top`` (``flow/kdir/eco_route.tcl``) now reads the routed
database and the router's marker report, removes the wires of every signal
net that a marker names while keeping its route guides, and runs the
detailed router again for up to 21 rounds (0 to 20), which routes those
nets and repairs what remains. Fill follows. The top's ``make`` runs one round after
routing; ``KDIR_ECO_FROM`` starts a new variant from another run's layout.

Run 47 took run 43's routed database as variant r12 on ten threads, beside
run 46. The 443 markers named 238 nets, two of them the supplies, which
stay as drawn. The first attempt stopped ten minutes into the router's
first round on a pin of a net that no marker named:

::

    [ERROR DRT-1231] Pin u_north/g_far\[1\].u_far.request_pair_q\[25\]$_DFF_P_/SE does not have access point

The database holds an access point for every signal pin of the layout
(checked with an ad-hoc script on run 43's database), and the error came
again with the router told to keep them (``-no_pin_access``). The stage now
records such a pin and removes its net's wire as well in a new attempt, up
to six. The second attempt, with that one net added, ran through.

The markers after each round went as below (``5_2_route_eco.log``).
Round 0 routes the 237 nets again. The first two rounds took about as
long as in run 43's full route (43 and 42 minutes there), and each later
round took minutes.

.. table:: Routing ECO rounds of run 47

   ======  =======  =======  ======  =======  =======  ======  =======  =======
   Round   Markers  Minutes  Round   Markers  Minutes  Round   Markers  Minutes
   ======  =======  =======  ======  =======  =======  ======  =======  =======
   0       4,466    35       7       638      3        14      77       3
   1       1,832    36       8       514      4        15      9        1
   2       1,524    1        9       481      4        16      8        0
   3       1,165    4        10      311      4        17      8        4
   4       972      4        11      216      6        18      8        0
   5       875      4        12      201      7        19      6        2
   6       745      3        13      183      9        20      6        0
   ======  =======  =======  ======  =======  =======  ======  =======  =======

The rounds took 2 hours 20 minutes with a peak of 33.1 GB, and left 6
markers of the 443 that run 43's ten rounds had left: a short of
``u_north/net3409`` into slice 6's M6 obstruction, a short of
``strip_forwards[539]`` to VSS on M4, and four M3 spacings to a supply
rail. Four of the six stand at x = 148 um, y = 96 um in the south strip. The script
had been edited while the run used it (the retry and the guard for an
empty report were added), and OpenROAD, which reads a script as it goes,
went on in the changed file after the router returned:

::

    [INFO DRT-0180] Post processing.
    Error: eco_route.tcl, 99 invalid command name "-output_drc"

The router had run with all its options and written its report, but the
database was not written. Run 48 repeats the second attempt from the same
database, with the same pin and on the same ten threads, from a copy of
the committed script, and then fills and finishes the layout. It was
still running when this record was written, so sign-off's layout checks,
flat timing and the scan shift of the ECO layout are not yet run.

3. Worst path classes of run 43's placement
===========================================

Run 43's placed database (``3_place.odb``, top wire estimate, ideal
clocks) was read with an ad-hoc OpenSTA script for every endpoint below
-59 ps, one path each, and the paths were sorted by their start and end
registers. The classes are listed below with their worst slack and the
summed slack of the endpoints in each.

.. table:: Placed endpoints below -59 ps in run 43, by path class

   ===================================================  =========  ==========  ==========
   Class                                                Endpoints  Worst, ps   Sum, ns
   ===================================================  =========  ==========  ==========
   port pin register to a dispatcher of the other row   871        -818.8      -246.6
   (arrival and hold filter)
   other strip's result choice to a port's response     231        -514.8      -84.8
   registers
   engine results and buffer pops to a port's           3,367      -501.1      -658.1
   response places
   dispatcher admission to a port's queue offer         355        -296.2      -55.0
   engine results to the other strip's key copies       487        -207.8      -59.4
   others                                               178        -422.5      -31.7
   ===================================================  =========  ==========  ==========

The worst path of the first class, from a south port's pin register into
a north dispatcher's victim state, is made up as below.

.. table:: Worst arrival path of run 43's placement

   ==============================================  ==========
   Part                                            Delay, ps
   ==============================================  ==========
   pin register and its wire along the strip       291
   fan-out of the line to the 48 hold keys         361
   key compare                                     267
   wire over both slice rows                       531
   dispatcher's bypass and place state             431
   ==============================================  ==========

The hash already stands ahead of the pin register. The hold compare sits
between the pin register and the wire over the rows, and the bypass into
an idle slice, which keeps the home hit at 7 cycles, needs its result in
the arrival's first cycle, so either the compare or the bypass must leave
this path.

4. What remains
===============

The ECO stage brings the router's own count from 443 to 6 in one round
on this layout. Sign-off's routing count of run 43's layout was 448 with
102 shorts, and its LVS trace 56 shorts, so those rows stay open until run
48's layout is checked. The hold misses at FF into the slices' scan inputs
(226 endpoints, by up to 59.4 ps) are on the ring clock, whose 10 ns
period leaves room for delay cells on the routed layout, and a ring clock
balanced to the slices would remove them; the mesh
input hold misses at SS need the pin registers' clocks brought to the
mean, since their setup is also short. The slew misses need the strip
exchange nets of section 1 buffered. None of these changes the top's
setup miss of 1,319.6 ps at SS, which the register stages of
``runs/top_study.rst`` must close, nor its size.
