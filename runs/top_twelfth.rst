=================================================
Top: routing ECO to GDS, sign-off, RTL freeze
=================================================

Run 43's layout (variant r11, top RTL of commit 99cd8d3, slice views of
run 42) had been signed off in every check but ``drc`` and the function
group, and one round of the routing ECO stage had brought its 443
detailed-route markers to 6 without writing the database (run 47). Run 48,
its repeat, was stopped with its session in round 11, where its marker
counts equalled run 47's. This record takes the same layout through the
committed stage again (run 49, variant r12), signs the result off in
every check (run 53), runs the gate-level bench and the scan shift on
the final netlists, and declares the RTL freeze.

1. Routing ECO to GDS (run 49)
==============================

Run 49 is the flow's own stage at its pinned thread count, from the
committed scripts, on the whole of run 43's routed database:

::

    make eco-top KDIR_VARIANT=r12 KDIR_ECO_FROM=r11 KDIR_SLICE_VARIANT=spreadf

followed by the ORFS final stages of variant r12 (``do-finish do-gds``).
Its first attempt stopped ten minutes into round 0 on the same untouched
pin as run 47 (``DRT-1231`` on the scan enable of
``u_north/g_far[1].u_far.request_pair_q[25]``), and the stage's second
attempt routed that net again with the 236 that the markers named.

The markers after each round went as below (``5_2_route_eco.log``). Every
count equals run 47's on ten threads, and the router left the same 6
markers: a short of ``u_north/net3409`` into slice 6's M6 obstruction, a
short of ``strip_forwards[539]`` to VSS on M4, and four M3 spacings to the
supply rails, four of the six at x = 148 um, y = 96 um in the south strip.

.. table:: Routing ECO rounds of run 49

   ======  =======  =======  ======  =======  =======  ======  =======
   Round   Markers  Minutes  Round   Markers  Minutes  Round   Markers
   ======  =======  =======  ======  =======  =======  ======  =======
   0       4,466    30       7       638      3        14      77
   1       1,832    27       8       514      4        15      9
   2       1,524    1        9       481      5        16      8
   3       1,165    4        10      311      5        17      8
   4       972      4        11      216      6        18      8
   5       875      4        12      201      7        19      6
   6       745      4        13      183      10       20      6
   ======  =======  =======  ======  =======  =======  ======  =======

The router took 2 hours 6 minutes with a peak of 34.6 GB, beside runs 50
and 51 and the ad-hoc tests of section 5, and the fill, final report and GDS of variant r12
followed.

2. Gate-level bench and scan shift of the final netlists
========================================================

Sign-off's gate-level check had never run at the top. Run 50 ran it on
run 43's netlists (``--only gatesim -D variant=r11``, two threads): each of
the twelve bench runs on the synthesised netlist and on the final netlist,
from three random starts and from all ones, 96 simulations in 20 minutes.

::

    PASS  gatesim      24 of 24 items passed, 1216 s

Run 51 shifted a pattern through every scan chain of run 43's final
netlist at 100 MHz in Icarus (``make measure-scan MEASURE_LEVEL=kdir
KDIR_VARIANT=r11 KDIR_SLICE_VARIANT=spreadf``, 23 minutes): all 32 chains
passed, 59,345 flops in all, the longest chain 2,359 flops (1,176 of the
top's and 1,183 of a slice's), the ring clock's eight chains 342 or 343.
The last such run had read run 33's netlist.

The routing ECO changes wires and fill alone: the final netlist that the
flow writes for variant r12 is byte for byte that of r11, so both results
hold for run 49's layout too. Sign-off's full run 53 repeats the gate-level
check on r12.

3. Sign-off of the ECO layout (run 53)
======================================

Run 53 is the top's first sign-off run with every check, on run 49's
layout, on twelve threads beside the flat timing and clock report of
run 54 and, from its second hour, run 55:

::

    signoff run signoff/kdir.toml -j 12 -D variant=r12 -D slice_variant=spreadf \
      --record --out build/signoff-runs/top-r12

It took 2 hours 44 minutes and ended in ``SIGNOFF OPEN kdir``: 21 checks
pass, and ``size``, ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks``,
``electrical`` and ``goals`` stay open, each on its row of
``signoff/pending``. The run wrote its figures to ``runs/signoff.csv``.
The checks came out as below (``shift``'s lines, which repeat ``func``'s
hold and slew figures, left out).

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 49 s
            fail cells: 1.6052e+05 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  bench        16 of 16 items passed, 107 s
    PASS  structure    7 of 7 items passed, 159 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  rtl          6 of 6 items passed, 1022 s
    PASS  crossings    8 of 8 items passed, 1345 s
    OPEN  lvs          6 of 7 items passed, 1638 s
            fail shorts: 1 shorts: VSS to strip_forwards[539]
    N/A   antenna      the kit has no antenna rules
    PASS  power        4 of 4 items passed, 2876 s
    OPEN  drc          3 of 4 items passed, 2957 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (148.51, 96.12) in kdir, (148.61, 96.12) in kdir; stock ...
    PASS  grid         7 of 7 items passed, 3119 s
    OPEN  electrical   7 of 13 items passed, 3465 s
            fail slew/func/SS: 6261 pins over; worst u_north/_137456_/A1 2.911 ns (at most 0.32), u_north/_137446_/A1 ...
            fail slew/func/TT: 4463 pins over; worst u_north/_137456_/A1 2.747 ns (at most 0.32), u_north/_137446_/A1 ...
            fail slew/func/FF: 4194 pins over; worst u_north/_137456_/A1 2.66 ns (at most 0.32), u_north/_137446_/A1 ...
    PASS  parasitics   3 of 3 items passed, 3470 s
    PASS  corners      11 of 11 items passed, 3473 s
    OPEN  slack        21 of 30 items passed, 3476 s
            fail setup/func/SS: -1.3196 ns (at least 0), u_south/g_port[1].u_port.pin_flit_q[8]$_DFF_P_/QN to ...
            fail hold/func/SS: -0.029788 ns (at least 0), mesh2_req_flit[16] to ...
            fail setup/func/TT: -0.74277 ns (at least 0), u_slice4/spill_result_kind[0] to ...
            fail hold/func/TT: -0.033376 ns (at least 0), mesh3_req_flit[33] to ...
            fail setup/func/FF: -0.49282 ns (at least 0), u_slice4/spill_result_kind[1] to ...
            fail hold/func/FF: -0.059421 ns (at least 0), u_ring_node.masks_q[61]$_SDFFE_PP0P_/QN to ...
    PASS  macros       7 of 7 items passed, 3476 s
    PASS  placement    4 of 4 items passed, 3480 s
    PASS  exceptions   3 of 3 items passed, 6401 s
    OPEN  clocks       11 of 16 items passed, 6402 s
            fail port_skew/func/SS/clk: 0.079868 ns (at most 0.0588), ...
            fail slew/func/TT: 127.57 ps (at most 60), ...
            fail port_skew/func/TT/clk: 0.067998 ns (at most 0.0588), ...
            fail port_skew/func/FF/clk: 0.061413 ns (at most 0.0588), ...
    PASS  constrained  19 of 19 items passed, 6402 s
    PASS  sdc          23 of 23 items passed, 6402 s
    PASS  ir           2 of 2 items passed, 7174 s
    OPEN  routing      4 of 8 items passed, 9824 s
            fail rules/Metal_Spacing/M3: 4 in violations.txt: VDD ...
            fail rules/Short/M4: 1 in violations.txt: VSS and ...
            fail rules/Short/M6: 1 in violations.txt: inst:u_slice6 ...
            fail shorts: 1 shorts: VSS to strip_forwards[539] on M4 at 148.560 96.114 um
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_lookups_per_kcycle: 2483 (at least 3000)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kdir (not signed off): 21 passed; open: size, routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the open timing figures by corner, beside run 46's on
run 43's layout. ``shift`` gives the same hold and slew figures, and its
setup passes.

.. table:: Open timing figures of run 49's layout (run 53) and run 43's (run 46)

   ====================================  ==================  ==================  ==================
   Item                                  SS                  TT                  FF
   ====================================  ==================  ==================  ==================
   setup, ``func``, ps                   -1,319.6 (same)     -742.8 (-745.5)     -492.8 (-495.5)
   endpoints missing setup               13,888 (13,881)     7,342 (same)        4,312 (4,321)
   hold, ``func``, ps                    -29.8 (-29.0)       -33.4 (same)        -59.4 (same)
   endpoints missing hold                28 (same)           88 (same)           226 (same)
   pins over the slew limit              6,261 (6,246)       4,463 (4,449)       4,194 (4,188)
   ``clk`` port skew, ps (limit 58.8)    79.9 (79.8)         68.0 (same)         61.4 (same)
   clock pins over 60 ps of slew         n/a                 83 (same)           n/a
   ====================================  ==================  ==================  ==================

The ECO round leaves timing where it was. ``drc`` ran the flow's deck on
555 of the die's 2,772 windows of 10 um (a fifth, drawn by sign-off) and
finds one rule broken that stock blocks do not break, ``M4.AUX.3`` (M4
may not bend), twice at x = 148.5 um, y = 96.1 um, where the router left
``strip_forwards[539]`` shorted to VSS; ``lvs`` traces that short and no
other (run 44: 56 shorts). The dense M8 and M9 grid and the channels
between the slices pass the deck in every window drawn. 394,898 markers fall in 16
rules that stock blocks break too, which sign-off does not judge. The
gate-level bench passes again on variant r12's netlists, the mutants leave
three of 30 and two of 20 control mutants alive, the five that open item
7 of the README lists, and coverage passes.

The picture shows run 49's layout (``scripts/layout_picture.tcl``), and
the maps show run 53's static drop of each rail, blue for none and red
for the worst, in the channel between the slice rows (``make ir-maps
IR_LEVEL=top KDIR_VARIANT=r12``, whose two files were saved under the
names below).

.. image:: pictures/kdir_routed_r49.png
   :width: 300
   :alt: run 49's routed top

.. image:: pictures/kdir_ir_r49_vdd.png
   :width: 300
   :alt: run 53's VDD drop

.. image:: pictures/kdir_ir_r49_vss.png
   :width: 300
   :alt: run 53's VSS drop

Flat timing of the layout (run 54, ``make flat-timing``) reads setup
-1,319.6 ps at SS and -496.4 ps at FF in ``func``, and hold -19.6 ps at SS
and -89.1 ps at FF, against -1,319.6, -499.0, -19.6 and -89.1 ps on run
43's layout; ``shift`` meets setup (+137.6 ps at SS) and misses hold by
79.3 ps at FF.

4. Slew and clock slew of run 43's layout
=========================================

Run 46 counted 6,246 pins over the slew limit at SS. Read on run 43's
final database with an ad-hoc script, they belong to 3,686 nets. The
nets are sorted below by the half perimeter of their pins' box.

.. table:: Nets with a pin over the slew limit at SS, run 43's layout

   =====================  ======  ==========================================
   Span of the pins       Nets    Pins over the limit
   =====================  ======  ==========================================
   under 50 um            5       33
   50 to 200 um           325     1,298
   200 to 400 um          3,331   4,356
   400 um and more        25      217
   =====================  ======  ==========================================

Most of the 200 to 400 um nets are placement repair's repeater spans of
about 205 to 240 um across a slice row, driven by BUFx12 to BUFx16f
repeaters: a slice row is about 210 um tall and holds no row for a
repeater, so no span across it can be shorter. Read for 400 of them,
their wire runs 67% on M7, 14% on M3 and 13% on M5, so the router took a
quarter of the length on the thinner layers that the top's wire estimate
of M4, M6 and M7 does not foresee. Of the pins over the limit, 3,495 are
under 0.4 ns, 2,112 from 0.4 to 0.6 ns, 546 from 0.6 to 1 ns and 94 over
1 ns. The spans across a row need a lower-resistance wire there, wider
M7 or M7 alone, which the flow does not yet assign; no repeater placement
cures them.

The 83 clock pins over the 60 ps clock slew limit at TT hang on leaf
nets of the dispatchers' gated result buffers. The worst,
``clknet_2_1__leaf`` of ``u_north/g_dispatch[3].u_dispatch.u_buffer``'s
entry 3, is one BUFx8 with nine sinks spread over 128 um by 24 um, since
each entry's bits lie beside the logic that reads them.

5. Timing ECO stage
===================

The flow had no stage for the hold and clock slew misses of a routed
top. ``make final-repair-top`` (``flow/kdir/eco_repair.tcl``) now takes a
finished variant (``KDIR_ECO_FROM``) into a new one. It reads the routed
database without fill and the flow's own extraction of it (``6_final.spef``)
with the slow and fast corners and the functional SDC, then

- cuts each register leaf of the clock tree whose sinks spread over more
  than 40 um into groups of 25 um along its longer side, each with a BUFx8
  at its centre,
- puts HB4xp67 delay cells on the pin of each endpoint below 5 ps of hold,
  as many as its slack needs at 25 ps each, where the endpoint's setup
  slack pays 65 ps for each, and lists the endpoints that it leaves,
- legalises the new cells with every other cell locked, removes the wires
  of the nets whose loads changed and routes them globally,

after which one routing ECO round (``flow/kdir/eco_route.tcl``) routes
those nets and the nets of the last round's markers, and the final stages
follow. The delays per cell are taken from the kit's tables at 0.7 to 1.4
fF, the fast one low and the slow one high.

On run 43's layout the stage, run short of its routing round with an
ad-hoc copy of its command, found 41 leaves over 40 um and gave them 85
group buffers, and put 481 delay cells on 366 endpoints. It left 201
endpoints below its 5 ps target, 155 of them below 0: the south ports'
pin registers and credit and valid registers at the mesh inputs, whose
setup slack of 160 to 195 ps does not pay for the four cells that each
needs (at -87 to -67 ps in this two-corner session, where sign-off reads
-29.0 ps at SS), and a few dispatcher registers that miss setup and hold
at once. The legaliser moved the new cells by 10.3 um at most.

Run 55 is the stage on run 49's layout, from the committed scripts of
commit eb0ff31:

::

    make final-repair-top KDIR_VARIANT=r13 KDIR_ECO_FROM=r12 KDIR_SLICE_VARIANT=spreadf

It split the same 41 leaves with 85 buffers and put 482 delay cells on
367 endpoints, left 200 (155 of them below 0), and moved no new cell by
more than 10.3 um. Round 0 of its routing round left 2,385 markers, and
the first attempt stopped an hour in, in round 1, on an untouched pin:

::

    [ERROR DRT-1231] Pin u_south/g_port\[1\].u_port.u_places.rsp_flit_q\[41\]$_DFF_P_/SI does not have access point

The stage's second attempt, with that net routed again as well, was
running when this was written, so the stage's result and its sign-off are
not yet known.

6. RTL freeze
=============

The RTL of both levels is frozen at commit 99cd8d3, the last commit that
changed ``rtl/``. The slice's files are those of commit 5f35322, whose
slice was signed off in runs 11, 21 and 42, and the top's are those that
runs 18 to 53 built. The bench, mutant and coverage figures of both levels
come from this RTL, and coverage runs in CI (``make ci``).

Three of the top's targets are missed after the attempts listed below.
Each cause lies in the plan's stage table, place counts or floorplan, which
no further round of RTL pipelining or of the flow removes: they stay open
in ``signoff/pending`` with their best figures, and the top goes on by ECO
from its best routed layout (run 49's), which is not signed off.

.. table:: Top targets missed at the freeze

   ===========================  ===========  =============  ===================================  ============================================
   Target                       Limit        Best           Attempts                             Cause
   ===========================  ===========  =============  ===================================  ============================================
   placed setup, ``func``, SS   -59 ps       -818.8 ps      three RTL rounds (commits 3221409,   a lookup from a port to the other row's
                                                            406cbb3, 99cd8d3), strip fences      dispatcher crosses both slice rows (531 ps)
                                                            (runs 12, 16, 20 to 23), strip       after the hold-key compare (628 ps) and
                                                            sizes and the wire estimate (runs    ahead of the dispatcher's bypass (431 ps)
                                                            17 to 43)                            in one cycle, which the 7-cycle home hit
                                                                                                 needs (``top_eleventh.rst``, section 3)
   top cells, own logic         45,000       160,520        duplicate storage removed (commit    the plan's place counts held in flops need
                                                            406cbb3, 1,100 flops), hierarchical  about 22,000 flops (``top_study.rst``)
                                                            synthesis (runs 12 to 23)
   throughput, power virus      3,000 per    2,483          far results chosen in their own      the RTL keeps 24 response, 4 queue and 4
                                kcycle                      strip (commit 99cd8d3, from 2,223)   probe places where the cycle model needs
                                                                                                 32, 8 and 6, and more places add flops to
                                                                                                 a top already over its size
   ===========================  ===========  =============  ===================================  ============================================

Routed setup, hold, port skew, slew and the other open rows of
``signoff/pending`` follow from the first row or are ECO work on the
routed layout (section 5).
