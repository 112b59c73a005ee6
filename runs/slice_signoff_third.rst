=================================
Slice: third route and sign-off
=================================

Run 11 took ``kdir_slice`` from the placement of run 9 (slice RTL of commit
5f35322) through the changed tree stage, routing, fill and GDS on eight
threads, in the flow variant folder ``leaf``, wrote its views one corner a
session, and ran ``signoff run signoff/kdir_slice.toml -D variant=leaf`` in
full, then again with ``--record``. The only change from run 9 is the
post-tree hook of commit 5c50ec1, which moved four leaf buffers of
registers to the middle of their sinks (``runs/slice_signoff_second.rst``,
section 3).

1. Flow figures
===============

The table gives the flow's own figures at the slow corner.

.. table:: Run 11 through the flow

   ======================  ==========  ==========  ===================================
   Stage                   WNS, ps     Hold, ps    Notes
   ======================  ==========  ==========  ===================================
   Clock tree and repair   n/a         n/a         4 leaf buffers moved, 2,544 hold
                                                   buffers
   Global route            +1.2        +10.0       no overflow, 163 hold buffers
   Detailed route          n/a         n/a         10,639 markers, 0 by iteration 6
   Final                   +6.3        n/a         ``6_finish.rpt``
   ======================  ==========  ==========  ===================================

2. Sign-off
===========

The run ended in ``SIGNOFF PASS kdir_slice: 27 passed``, with frozen,
antenna, rebuilt, levels, goals and faults not applicable, and the record
written to ``runs/signoff.csv``. The first full run passed the same 27
checks and failed only ``record``, which had no row yet. Sign-off's own
figures are listed below beside those of run 9.

.. table:: Run 11 sign-off figures

   ================================  ====================  ====================
   Figure                            Run 9                 Run 11
   ================================  ====================  ====================
   Synthesised cells                 27,460                27,460
   Placed cells                      30,898                30,894
   Utilisation                       54.1%                 54.1%
   Setup slack, func, SS / TT / FF   +10.0 / +131.5 /      +8.4 / +133.6 /
                                     +186.7 ps             +195.1 ps
   Setup slack, shift, SS            +28.6 ps              +34.5 ps
   Hold slack, func, SS / TT / FF    +24.7 / +12.0 /       +21.0 / +11.0 /
                                     +6.0 ps               +5.0 ps
   Clock latency, clk, SS            292 ps                293 ps
   Clock skew                        106 ps                99 ps
   Port register skew                46 ps                 35 ps
   Clock pin slew, TT                61.5 ps (fail)        51.7 ps
   Power at the workload             31.4 mW               31.4 mW
   IR drop                           1.76 mV, 0.25%        1.74 mV, 0.25%
   Router and DRC violations         0                     0
   Coverage, lines / branches        100% / 98.7%          100% / 98.7%
   Mutants, all / control            83.3% / 95% (fail)    90% / 95%
   ================================  ====================  ====================

The mutant figures of run 9 came from the bench of commit 5005881; run 11
used the bench of commit 165e097.

3. Own measurements
===================

The project's own scripts were run on the final database of run 11
(``make measure MEASURE_LEVEL=kdir_slice KDIR_VARIANT=leaf``, with the
extracted parasitics). Their figures are listed below.

.. table:: Run 11 own measurements

   =======================================  ==================================
   Measurement                              Result
   =======================================  ==================================
   Scan shift at 100 MHz                    4 chains of 1,183, 1,183, 1,183
                                            and 288 flops, no mismatch (PASS)
   ``clk`` insertion, SS, mean / skew       299.6 / 102.9 ps
   ``clk`` port registers, SS, skew         63.5 ps
   ``clk`` macros, SS, skew                 80.0 ps
   ``clk`` insertion, FF, mean / skew       174.6 / 57.0 ps
   ``ring_clk`` insertion, SS, mean / skew  152.3 / 15.7 ps
   Utilisation                              54.11%
   =======================================  ==================================

Each of these scripts was seen to fail on its damaged input in the same
session (``make measure-cases``): a scan enable tied low, a bypassed flop, an
extra chain, a bypassed clock tree and a slice moved off its row.

4. IR drop maps
===============

``scripts/ir_map.py`` draws the static drop at every cell supply pin of the
sign-off run (``make ir-maps KDIR_VARIANT=leaf``), half a micron a pixel,
north up, from blue for no drop to red for the rail's worst. The worst drop
is 1.49 mV on VDD and 1.74 mV on VSS, against 2.8 mV for the slice's 0.4% of
0.7 V. The macros, which carry no cell supply pins of their own in the map,
are the dark columns. The grid is fed over its 44 pin shapes on M6 for each
rail, as the partition sees it; the top's bump map was not used, because
the top was not routed.

.. image:: pictures/kdir_slice_ir_vdd.png
   :width: 190
   :alt: VDD drop map of run 11

.. image:: pictures/kdir_slice_ir_vss.png
   :width: 190
   :alt: VSS drop map of run 11
