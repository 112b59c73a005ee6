==================================
Slice: first route and sign-off
==================================

Run 6 took ``kdir_slice`` from the RTL of commit 732a78f through clock tree
synthesis, routing, fill and GDS (``make -f flow/flow.mk final-slice``, four
threads), wrote its views one corner a session (``views-slice``), and ran
``signoff run signoff/kdir_slice.toml`` in full. The RTL change of that commit
moved the fill's check-bit encoder behind the input register and took the
memory address and data selects off the ``core_reset`` input, which had been
the two worst paths of run 3.

1. Flow figures
===============

Setup was met at every stage of the flow. The table gives the flow's own
figures at the slow corner, from the stage logs.

.. table:: Run 6 through the flow

   ======================  ==========  ==========  ===============================
   Stage                   WNS, ps     Hold, ps    Notes
   ======================  ==========  ==========  ===============================
   Detailed placement      +6.3        +7.6        ideal clocks
   Clock tree and repair   +2.3        +10.0       1,030 hold buffers
   Global route            +6.4        met         no overflow, 76 hold buffers
   Detailed route          n/a         n/a         10,755 markers, then 0 by pass 7
   ======================  ==========  ==========  ===============================

Most hold buffers sit on scan paths (``SI`` pins), which the flow times with
the functional clock. Global routing used 20% of the M2 to M6 resources, with
34% on M3 at most.

2. Sign-off
===========

Sign-off passed 22 checks, among them LVS, DRC (no marker outside the
classes that stock blocks break), routing, equivalence, gate-level
simulation, coverage (100% of lines, 98.7% of branches), mutants (26 of 30
and 19 of 20) and static IR drop (0.25% against the slice's 0.4%). It failed
the six below.

.. table:: Run 6 sign-off misses

   ===========  ==================================================  =====================================================
   Check        Tool's line                                         Cause and fix
   ===========  ==================================================  =====================================================
   structure    ``constant_output ... home_result_kind[2]``         four home result codes in three bits; narrowed to two
   crossings    ``255 crossings with no [[crossing]] entry``        handshakes were not listed; five entries added
   slack        ``setup/func/SS: -0.004555 ns ... core_reset to``   pseudo-LRU clear selected on the reset input;
                ``u_home.u_lru...set_bits[3]``                      now selected on the clear flop
   slack        ``setup/shift/SS: -4.752 ns, core_reset to``        shift SDC gave core_reset 55% of 10 ns under the
                ``u_ring.u_sync.stage1_q[3]``                       1.176 ns crossing bound; it keeps 647 ps
   clocks       ``slew/func/TT: 67.727 ps (at most 60)``            19 leaves of a gated tree; the flow now builds clock
                                                                    nets to 60 ps at the slow corner
   electrical   ``slew/func/SS: 3969 pins over ... /SE 102.4 ns``   scan_en was under case analysis in the flow, so no
                                                                    step buffered it; the flow now leaves it free
   record       ``runs/signoff.csv has no row for kdir_slice``      written with ``--record`` on the next full run
   ===========  ==================================================  =====================================================

3. Figures
==========

The sign-off figures of run 6 are listed below.

.. table:: Run 6 sign-off figures

   ================================  ==============
   Figure                            Value
   ================================  ==============
   Synthesised cells                 26,966
   Placed cells                      30,106
   Die                               99.36 x 194.40 um
   Utilisation                       53.8%
   Setup slack, func, SS             -4.6 ps
   Setup slack, func, TT / FF        +94.7 / +131.9 ps
   Hold slack, worst (func, FF)      +3.6 ps
   Clock latency, clk, SS            289 ps
   Clock skew                        66 ps
   Port register skew                41 ps
   Power at the workload             31.3 mW (28.2 mW in macros)
   IR drop                           1.77 mV, 0.25%
   Router violations                 0
   ================================  ==============

The fixes went into commits 5f35322 and a33cb8b, and run 9 repeats the
slice on them (``slice_signoff_second.rst``).
