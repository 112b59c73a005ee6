=====================================
Cell counts at first synthesis
=====================================

Both levels were synthesised with Yosys in the flow (``make -f flow/flow.mk
synth-slice`` and ``synth-top``) at the slow corner (CORNER=WC), with LVT
first and SLVT second, DFFHQx4 banned, and the RTL in the working tree at the
time of the run. The counts come from each run's ``synth_stat.txt`` and from
``scripts/vt_mix.py`` on ``1_2_yosys.v``. Cell counts exclude the macros.

1. Slice
========

The slice was synthesised twice on the same RTL, first with the stock ABC
script and then with the settings now in ``flow/common.mk``
(``SYNTH_ARGS=-noabc``, ``ABC_AREA=1``, empty ``ADDER_MAP_FILE``). A third
count follows later RTL. The table below gives the figures.

.. table:: kdir_slice synthesis

   =======================  ==========  ==========  ==========
   Figure                   Stock ABC   -noabc      -noabc
   =======================  ==========  ==========  ==========
   RTL snapshot             20:35       20:56       21:40
   Standard cells           25,257      28,055      26,380
   Flops (DFFHQNx1)         3,694       3,730       3,844
   Clock gates (ICGx2)      52          52          46
   fakeram_256x64           8           8           8
   Cell area, um2           3,209       3,378       3,254
   SLVT share               16.8%       15.5%       15.5%
   =======================  ==========  ==========  ==========

The plan's estimate of about 25,000 cells holds. All instantiated ICG cells
survive synthesis and placement, although the platform lists ``ICG*`` as
don't-use.

2. Top
======

The top was synthesised once, with the slice as a hardened block from its
placed abstract. Its count is more than ten times the plan's 15,000 cells,
and about six times the 30,000 of the top's limits file.

.. table:: kdir synthesis

   =======================  ==========
   Figure                   -noabc
   =======================  ==========
   RTL snapshot             21:53
   Standard cells           171,100
   Flops (DFFHQNx1)         27,023
   Clock gates (ICGx2)      352
   kdir_slice blocks        8
   Cell area, um2           22,273
   SLVT share               16.0%
   =======================  ==========

3. Synthesis script
===================

The slice was placed with both scripts and timed at the slow corner with
placement parasitics (``make -f flow/flow.mk report-slice``). The settings
without ABC's default mapping were kept.

.. table:: kdir_slice at global and detailed placement, func, SS

   =======================  ==========  ==========
   Figure                   Stock ABC   -noabc
   =======================  ==========  ==========
   WNS, ps                  -104.4      -33.7
   TNS, ps                  -9,547      -1,226
   Standard cells placed    not kept    29,560
   =======================  ==========  ==========

In both runs the failing endpoints were reached from slice input ports, whose
budget leaves 529 ps inside the slice, and not from registers.

4. Way count
============

``PRIMARY_WAYS`` stays at 6. The slice's 26,380 cells lie within 6% of its
planned 25,000, and a generic synthesis of the slice RTL gave about 14,700
cells at four ways and 23,400 at eight against 19,100 at six, so four or
five ways would move the slice away from its plan. The top's excess over its
15,000 cells does not depend on the way count and is not corrected by it, so
the block total (8 x 26,380 + 171,100, about 382,000 cells) stays far above
the planned 215,000 until the top is restructured.
