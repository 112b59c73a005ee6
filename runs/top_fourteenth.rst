==========================================================
Top with the mends: routing ECO, final stage and sign-off
==========================================================

Run 59 had taken the top RTL of commit fd3de83 with run 57's slice views
through ten rounds of detailed routing to 187 markers (variant t15,
``top_thirteenth.rst``). This record takes that database through the
committed routing ECO stage and the final stage (run 60, variant t16),
signs the result off in every check (run 61) and times it flat (run 62).
The timing ECO stage was not run on it.

1. Routing ECO and final stage (run 60)
=======================================

Run 60 is the flow's own stages at their pinned thread counts, on the
whole of run 59's routed database. ``make final-top KDIR_VARIANT=t16
KDIR_ECO_FROM=t15 KDIR_SLICE_VARIANT=s15`` runs both; here they ran one
after the other, the routing ECO from the flow of commit 81cd2c1 and the
final stages from that of commit a9d941f, which runs them by name for a
variant made from another:

::

    make eco-top KDIR_VARIANT=t16 KDIR_ECO_FROM=t15 KDIR_SLICE_VARIANT=s15 KDIR_SLICE_DEPS=
    make -o eco-top -f flow/flow.mk final-top KDIR_VARIANT=t16 KDIR_ECO_FROM=t15 \
      KDIR_SLICE_VARIANT=s15 KDIR_SLICE_DEPS=

The ECO removed the wires of the 105 signal nets that the 187 markers
named, left the supply nets as drawn, and ran twenty rounds of the
router on fourteen threads in 1 hour 46 minutes, with a peak of 35.9 GB.
No pin lacked an access point, so the stage needed one attempt. The
markers after each round went as below (``5_2_route_eco.log``).

.. table:: Routing ECO rounds of run 60

   ======  =======  =======  ======  =======  =======  ======  =======  =======
   Round   Markers  Minutes  Round   Markers  Minutes  Round   Markers  Minutes
   ======  =======  =======  ======  =======  =======  ======  =======  =======
   0       2,028    29       7       104      1        14      30       4
   1       803      29       8       102      1        15      30       4
   2       668      1        9       79       2        16      14       2
   3       440      2        10      63       6        17      14       4
   4       277      2        11      60       6        18      13       1
   5       184      2        12      60       6        19      12       0.5
   6       136      1        13      30       3        20      12       0.4
   ======  =======  =======  ======  =======  =======  ======  =======  =======

The 12 markers left stand in one spot of the north strip, within 4 by 3 um
at x = 242 to 246 um, y = 528 to 531 um: an M2 short between
``u_north/_018661_`` and ``u_north/net14261``, three M3 spacings of
``u_north/_026159_`` and ``u_north/_026166_`` to the supply rails, and
eight end-of-line spacing and keep-out markers of two further pairs of
``u_north`` nets on M2 and M3. Run 49's ECO had left 6 markers, also at one
spot of a strip. A further round from this database (``make eco-top
KDIR_VARIANT=t17 KDIR_ECO_FROM=t16``) was not run.

Fill followed in the ECO stage, and the final report and the GDS in 19
minutes on eight threads.
On the final database 24,116 of 209,269 cells are SLVT (11.52%, ``make
vt-mix-top``, limit 28%); the ECO changed wires only.

.. image:: pictures/kdir_final_r60.png
   :width: 400
   :alt: kdir final layout, run 60

The picture shows run 60's final layout (``scripts/layout_picture.tcl``).

2. Sign-off (run 61)
====================

Run 61 is the top's sign-off with every check on run 60's layout, on
twelve threads, beside runs 62 to 64 and a CI run:

::

    signoff run signoff/kdir.toml -j 12 -D variant=t16 -D slice_variant=s15 \
      --record --out build/signoff-runs/top-t16

It took 3 hours 3 minutes and ended in ``SIGNOFF FAIL kdir``: 21 checks
pass, ``size``, ``routing``, ``lvs``, ``slack``, ``clocks``,
``electrical`` and ``goals`` stay open, each on its row of
``signoff/pending``, and ``drc`` failed only on its own row of that list,
written for run 49's layout, under which nothing failed any more. The run
wrote its figures to ``runs/signoff.csv``. The checks came out as below
(the pending reasons and ``shift``'s lines, which repeat ``func``'s hold
and slew figures, left out).

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 59 s
            fail cells: 1.6319e+05 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  bench        16 of 16 items passed, 117 s
    PASS  design       14 of 14 items passed, 167 s
    PASS  structure    7 of 7 items passed, 181 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  coverage     9 of 9 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  crossings    8 of 8 items passed, 1201 s
    PASS  rtl          7 of 7 items passed, 1827 s
    OPEN  lvs          6 of 7 items passed, 2589 s
            fail shorts: 1 shorts: u_north/_018661_ to u_north/net14261
    PASS  placement    4 of 4 items passed, 2604 s
    PASS  power        4 of 4 items passed, 3479 s
    FAIL  drc          3 of 4 items passed, 3578 s
            fail pending/*: nothing fails under the pending row kdir:drc: remove the row
    PASS  parasitics   3 of 3 items passed, 3908 s
    OPEN  electrical   1 of 13 items passed, 3908 s
            fail slew/func/SS: 5427 pins over; worst u_south/_120252_/B1 2.747 ns (at most 0.32), ...
            fail capacitance/func/SS: 1 pins over; worst u_south/_127656_/Y 23.87 fF (at most 23.04)
            fail slew/func/TT: 3919 pins over; worst u_south/_120252_/B1 2.585 ns (at most 0.32), ...
            fail slew/func/FF: 3765 pins over; worst u_south/_120252_/B1 2.5 ns (at most 0.32), ...
    OPEN  slack        19 of 30 items passed, 3914 s
            fail setup/func/SS: -1.5469 ns (at least 0), u_south/g_port[0].u_port.pin_flit_q[4]$_DFF_P_/QN to
                 u_north/g_dispatch[3].u_dispatch.home_valid$_SDFF_PP0_/D; 14359 of 60450 endpoints miss
            fail output_setup/func/SS: -0.027442 ns (at least 0), ...rsp_flit_q[64]$_DFF_P_/QN to mesh0_rsp_flit[64]
            fail hold/func/SS: -0.030069 ns (at least 0), u_north/g_port[1].u_port.u_places ... rsp_flit_q[26]
            fail setup/func/TT: -0.9252 ns (at least 0), the same path as at SS
            fail hold/func/TT: -0.041503 ns (at least 0), u_north/g_port[0].u_port.u_places ... rsp_flit_q[56]
            fail setup/func/FF: -0.57332 ns (at least 0), the same path as at SS
            fail hold/func/FF: -0.073871 ns (at least 0), u_ring_node.ring_out_flit[8]$_DFF_P_/QN to u_slice0/ring_in_flit[8]
            fail setup/shift/SS: -0.059302 ns (at least 0), u_ring_reset.reset[0]$_DFF_P_/QN to u_slice7/ring_reset
    PASS  corners      11 of 11 items passed, 3914 s
    PASS  grid         7 of 7 items passed, 4038 s
    PASS  macros       7 of 7 items passed, 4166 s
    PASS  exceptions   3 of 3 items passed, 7697 s
    OPEN  clocks       11 of 16 items passed, 7698 s
            fail port_skew/func/SS/clk: 0.1126 ns (at most 0.0588), 396 of 672 port registers over
            fail slew/func/TT: 77.537 ps (at most 60), u_south/g_port[1].u_port.u_places.rsp_flit_q[37]$_DFF_P_/CLK; 40 of 29087 pins over
            fail port_skew/func/TT/clk: 0.091843 ns (at most 0.0588), 334 of 672 port registers over
            fail port_skew/func/FF/clk: 0.081113 ns (at most 0.0588), 188 of 672 port registers over
    PASS  constrained  19 of 19 items passed, 7698 s
    PASS  sdc          23 of 23 items passed, 7699 s
    PASS  ir           2 of 2 items passed, 7970 s
    OPEN  routing      4 of 11 items passed, 11009 s
            fail rules/Lef58EolKeepOut/M2: 3, rules/Lef58EolKeepOut/M3: 3, rules/Lef58SpacingEndOfLine/M2: 1,
                 rules/Lef58SpacingEndOfLine/M3: 1, rules/Metal_Spacing/M3: 3, rules/Short/M2: 1
            fail shorts: 1 shorts: u_north/_018661_ to u_north/net14261 on M2 at 245.853 530.667 um
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_lookups_per_kcycle: 2488 (at least 3000)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The main figures against run 53's on run 49's layout of the RTL of commit
99cd8d3 are listed below.

.. table:: Top sign-off before and after the mends

   ================================  =================  =================
   Figure                            Run 53             Run 61
   ================================  =================  =================
   setup slack, func, SS             -1,319.6 ps        -1,546.9 ps
   hold slack, func, FF              -59.4 ps           -73.9 ps
   hold slack, func, SS              -29.8 ps           -30.1 ps
   port skew, clk, SS                79.9 ps            112.6 ps
   clock slew, TT                    127.6 ps, 83 pins  77.5 ps, 40 pins
   pins over the slew limit, SS      6,261              5,427
   synthesised cells                 176,434            179,503
   cell area, top's own              30,466.5 um2       31,284.5 um2
   wire length                       4.26 m             4.32 m
   power at the workload             322.05 mW          325.71 mW
   static IR drop, VDD / VSS         1.48% / 1.45%      1.60% / 1.75%
   DRC markers (deck)                2                  0
   router markers, shorts            6, 1               12, 1
   ================================  =================  =================

The static drop maps of run 61 (``scripts/ir_map.py`` on sign-off's
``ir`` results, 0.5 um pixels, blue for no drop and red for the worst) put
the worst drop of both rails, 11.2 mV on VDD and 12.2 mV on VSS, in the
channel between the slice rows. The slices' areas hold no top cells and
are left dark.

.. image:: pictures/kdir_ir_r61_vdd.png
   :width: 300
   :alt: run 61's VDD drop

.. image:: pictures/kdir_ir_r61_vss.png
   :width: 300
   :alt: run 61's VSS drop

The deck ran on 564 of the die's 2,816 windows (run 53: 555 of 2,772) and counted
404,554 markers in 16 rules that the kit's stock blocks break too, which
it does not judge. Run 64 ran ``drc`` alone on the same layout with the
``drc`` row taken off the list (``--only drc``, twelve threads, from a
second checkout):

::

    PASS  drc          3 of 3 items passed, 2968 s
    SIGNOFF PARTIAL kdir (not signed off): 1 passed; not run: lock, design, ...

The lock check was not part of run 64; run 61 ran from the main checkout
and passed it.

The gate-level check ran the twelve bench runs on the synthesised and the
final netlist from three random starts and from all ones (24 of 24), and
the scan shift of run 63 (``make measure-scan MEASURE_LEVEL=kdir
KDIR_VARIANT=t16 KDIR_SLICE_VARIANT=s15``, Icarus, 24 minutes) shifted a
pattern through all 32 chains of run 60's final netlist at 100 MHz:
59,703 flops, the longest chain 2,377 flops (1,194 of the top's and 1,183
of a slice's), the ring clock's eight chains 333 or 334.

3. Flat timing (run 62)
=======================

Run 62 read both levels' final netlists and parasitics in one ``sta``
session for each mode and corner (``make flat-timing KDIR_VARIANT=t16
KDIR_SLICE_VARIANT=s15``, one thread, beside run 61):

.. table:: Flat timing of run 60's layout

   ======  ======  ==============  ==============  ===============
   Mode    Corner  Setup, ps       Hold, ps        Setup TNS, ps
   ======  ======  ==============  ==============  ===============
   func    SS      -1,546.9        -32.2           -5,522,476.8
   func    FF      -573.3          -92.3           -689,100.8
   shift   SS      -375.9          -45.7           -1,006.5
   shift   FF      -74.2           -92.3           -92.0
   ======  ======  ==============  ==============  ===============

Its worst setup in ``func`` is the class of the placed timing, a south
port's pin register into a north dispatcher's ``home_valid``. Its worst
hold at FF is the top's ring node into slice 0's ring registers (-92.3
ps; run 54: -89.1 ps), and at the top's own registers the north port
0's response places (-53.1 ps).

Flat timing also shows how far the views misjudge one crossing: the top's
ring reset register ``u_ring_reset.reset[0]`` reaches the core-domain
synchroniser ``u_config.u_sync.stage1_q[2]`` of slices 7, 6 and 5 at
1,528.5 ps at SS, against the 1,176 ps crossing bound (-375.9, -316.4 and
-216.1 ps) in both modes; the shift setup figure is this path. Sign-off's
timing of the top, which reads the slices through their views, gives the
same three paths -59.3, -16.2 and +115.2 ps at SS (``sta.tsv`` of run 61),
300 to 331 ps better. The difference is about the slice's clock insertion
in the views (279.1 ps at SS): the view's setup arc of ``ring_reset``
against ``clk`` subtracts the insertion, while the bound ignores clock
latency. That reading was not traced further. The slice's SDC gives
``ring_reset`` 647 ps of the bound outside the slice, and the top's own
part of the path, to slice 7's pin, is 1,373.7 ps, 1,109.7 ps of it in six
long-wire buffers.

4. Not done
===========

The top is not signed off. Not run on run 60's layout: a further routing
ECO round for the 12 markers (``make eco-top KDIR_VARIANT=t17
KDIR_ECO_FROM=t16 KDIR_SLICE_VARIANT=s15``), the timing ECO stage for hold
and clock leaves (``make final-repair-top``), and a bound in the top's SDC
for the ring reset's path into the slices. Setup, size and throughput
remain the plan's conflict (``top_twelfth.rst``, section 6).
