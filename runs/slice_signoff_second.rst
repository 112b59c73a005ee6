=====================================
Slice: second route and sign-off
=====================================

Run 9 took ``kdir_slice`` from the slice RTL of commit 5005881 (unchanged
since commit 5f35322) through the whole flow to GDS on eight threads
(``make -f flow/flow.mk views-slice``), wrote its views one corner a
session, and ran ``signoff run signoff/kdir_slice.toml`` in full. The flow
differed from run 6 in three ways: ``scan_en`` and ``test_mode`` are left
free in the flow, so shift paths get hold repair; clock nets are built and
repaired to 60 ps at the slow corner; and the pseudo-LRU clear and the
two-bit home result code of commit 5f35322 were in the RTL.

1. Flow figures
===============

Setup was met from global routing on. The tree step's own figures come from
before the post-tree hook, which reads the SDC again with the built tree and
repairs. The table gives the flow's figures at the slow corner.

.. table:: Run 9 through the flow

   ======================  ==========  ==========  ===================================
   Stage                   WNS, ps     Hold, ps    Notes
   ======================  ==========  ==========  ===================================
   Detailed placement      +118.2      +0.0        ideal clocks
   Clock tree and repair   n/a         n/a         2,529 hold buffers (1,030 in run 6)
   Global route            +0.1        +10.0       no overflow, 182 hold buffers
   Detailed route          n/a         n/a         11,004 markers, 0 by iteration 6
   Final                   +6.3        +3.3        33,046 instances
   ======================  ==========  ==========  ===================================

Most of the extra hold buffers sit on the shift paths that run 6 left
unrepaired, since ``scan_en`` was then held by case analysis in the flow.

2. Sign-off
===========

Sign-off passed 25 checks, among them slack in both modes at every corner,
electrical, crossings, structure, LVS, DRC, equivalence, gate-level
simulation, coverage, power and IR drop. It failed the three below.

.. table:: Run 9 sign-off misses

   ===========  ===================================================  ======================================================
   Check        Tool's line                                          Cause and fix
   ===========  ===================================================  ======================================================
   clocks       ``slew/func/TT: 61.457 ps (at most 60),``            one leaf buffer of the gated clock ``u_home.s1_clk``
                ``u_home.s1_ticket[1]$_DFF_P_/CLK; 7 of 3837``       sits at y = 120 um with sinks up to 62 um away; the
                                                                     tree stage now moves it (section 3)
   mutants      ``83.333 % (at least 85), 25 of 30 caught``          the RTL change of commit 5f35322 changed the draw;
                                                                     new bench cases of commit 165e097 catch 27 of 30
   record       ``runs/signoff.csv has no row for kdir_slice``       written with ``--record`` once the rest passes
   ===========  ===================================================  ======================================================

The leaf net of the first miss is listed below, from the project's own probe
at the typical corner.

::

   Net clknet_3_5_0_u_home.s1_clk
    Driver pins
     clkbuf_3_5_0_u_home.s1_clk/Y output (BUFx12f_ASAP7_75t_L) (40, 120)
    Load pins
     u_home.s1_line[0]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.378-0.492 (40, 182)
     u_home.s1_ticket[1]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.378-0.492 (28, 153)

The tree builder clustered the twelve sinks of this gated branch around the
gate rather than around the sinks, and routing on M2 to M4 made the wire
slower than the tree's M5 estimate. The slow corner showed 14 clock pins
over 60 ps, among them four SRAM clock pins at up to 99.7 ps, which the
typical corner passes.

3. Clock slew fix
=================

An ECO on the routed database came first. It moved the leaf buffer to the
middle of its sinks, locked every other cell while it was legalised, and
routed the changed nets again. Detailed routing stopped on a pin of a net
that the ECO had not touched:

::

   [ERROR DRT-1231] Pin u_spill.u_lru.g_group\[7\].g_set\[5\].set_bits$_DFFE_PP_/SE
   does not have access point

A second attempt removed that net's wire as well, and its first two router
passes ended with 7,562 and 8,311 markers, so it was stopped and the ECO
stage was dropped. Swapping the leaf buffer and its parent for their SLVT
twins, which needs no new routing, took the worst pin only from 61.5 to
60.3 ps in a trial session.

The tree stage was then tried again from run 9's placement, each setting
judged by the distance from each leaf buffer to its farthest sink pin. The
table lists the trials.

.. table:: Tree trials from run 9's placement

   ==========================================  ===============  ===============  ============
   Setting                                     ``s1_clk`` leaf  Worst register   Hold buffers
                                                                leaf
   ==========================================  ===============  ===============  ============
   Run 9 (stock clustering)                    62.9 um          66.6 um          2,529
   ``CTS_CLUSTER_DIAMETER`` 30, size 12        62.9 um          66.6 um          2,376
   ``CTS_BUF_DISTANCE`` 30                     57.4 um          58.0 um          2,317
   Clock wires estimated on M3                 62.9 um          66.6 um          2,453
   Leaf buffers moved to their sinks           39.6 um          49.6 um          2,544
   ==========================================  ===============  ===============  ============

The gated branch is built as a small H-tree whose level-3 buffers are not
sink clusters, so the clustering settings do not reach it. The post-tree
hook (``flow/post_cts.tcl``) now moves every leaf buffer of registers whose
farthest sink pin lies over 40 um away to the middle of its sinks, before
timing repair and legalisation. Branches to the macros keep the builder's
delay buffers, since a first version that moved those too left hold at an
SRAM enable 16.6 ps short after repair. Run 11 takes the slice from run 9's
placement through the changed tree stage, routing and GDS
(``runs/slice_signoff_third.rst``).

4. Figures
==========

The sign-off figures of run 9, before the ECO, are listed below.

.. table:: Run 9 sign-off figures

   ================================  ==============
   Figure                            Value
   ================================  ==============
   Synthesised cells                 27,460
   Registers                         3,837
   Placed cells                      30,898
   Die                               99.36 x 194.40 um
   Utilisation                       54.1%
   Setup slack, func, SS / TT / FF   +10.0 / +131.5 / +186.7 ps
   Setup slack, shift, SS            +28.6 ps
   Hold slack, worst (func, FF)      +6.0 ps
   Clock latency, clk, SS            292 ps
   Clock skew                        106 ps
   Port register skew                46 ps
   Clock pin slew, TT                61.5 ps
   Power at the workload             31.4 mW (28.2 mW in macros)
   IR drop                           1.76 mV, 0.25%
   Router violations                 0
   Coverage, lines / branches        100% / 98.7%
   ================================  ==============
