===========================================
Top: first RTL rework, placement and tree
===========================================

Runs 7 and 8 took the top RTL of commit 19d8bf2 through synthesis and
placement (``make -f flow/flow.mk place-top``, eight threads) against the
views of the routed slice of run 6, and on through clock tree synthesis.
Setup repair was left out of the tree step (``KDIR_HOLD_ONLY``), since the
misses belong to the RTL.

1. RTL changes
==============

The mesh port was split into its input queue, its response places and its
arbiter, with one-hot read-out of the places and the home slice kept one-hot
in the queue. The probe-ordering table banks were reduced to entry counts,
with the fill state and sharers held in the dispatchers' lookup places. The
hold list was split into four banks of six places, so it now takes all 24
lines of a row, and its membership checks compare 20-bit keys from
registers. The behaviour at the block's ports is unchanged, and the bench
passes all twelve runs at seeds 1 to 5.

2. Placement
============

The table compares run 7 with run 5, the last placement of the earlier RTL.
Timing is ``func`` at SS with ideal clocks and placement parasitics
(``make -f flow/flow.mk report-top``).

.. table:: Top placement before and after the rework

   ==============================  ===============  ===============
   Figure                          Run 5            Run 7
   ==============================  ===============  ===============
   Synthesised cells               171,100          153,991
   Flops                           27,023           28,633
   Placed standard cells           about 219,000    194,084
   Worst setup slack               -10,663.1 ps     -2,091.4 ps
   Total negative slack            -54.8 us         -13.2 us
   Worst hold slack (ideal)        -270.4 ps        +7.8 ps
   Utilisation                     85.8%            85.2%
   SLVT share                      16.0%            5.7%
   ==============================  ===============  ===============

The worst path starts at ``u_slice7/spill_result_ticket[6]``, runs through
the crossbar output's probe match and the port's result intake, and ends at
``u_south.g_port[1].u_port.u_places.rsp_flit_q[39]``. It crosses the die
four times, and wire accounts for about 1.3 ns of its 3.2 ns:

::

     2   6.2  42.2 116.4  116.4 ^ u_slice7/spill_result_ticket[6] (kdir_slice)
     2  36.8 481.3 181.8  496.5 ^ _150138_/Y (AOI22x1_ASAP7_75t_L)
     1  36.3 373.6 311.8 1253.3 v _150144_/Y (OAI21x1_ASAP7_75t_L)
     3  39.4  40.9 182.7 2653.0 v place108922/Y (BUFx10_ASAP7_75t_L)
                       3.0 3203.1 ^ u_south...u_places.rsp_flit_q[39]$_DFF_P_/D
                        -2091.4   slack (VIOLATED)

The slice's results must reach a register at the top within a few gate
levels, and the port's result intake must work from registered requests.
That is the next RTL step, together with spill inputs driven straight from
the crossbar register.

3. Clock tree
=============

Run 8 built the tree (448 delay buffers to balance ``clk`` against the
slices' insertion delay from their views) and then failed in legalisation:

::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [ERROR DPL-0036] Detailed placement failed.

The strips had been sized for 60% fill by the synthesised cells, but
placement repair added 21% of cell area (GPL-0107) and the tree more, so the
strips were full. ``flow/floorplan_top.py`` now sizes the strips for 45%,
and the cell count of the top must come down. Routing, GDS and sign-off of
the top were not reached in this run.
