==============================
Top: clock tree and scan hold
==============================

Run 13 left the top with about 1.4 ns of clock insertion, a hold miss of
-310 ps before repair, and a hold repair that inserted nothing in 40
minutes. Run 14 took the netlist and floorplan of run 13 (top RTL of commit
3221409, slice views of the placed slice) through placement and the tree
stage again with three changes to the top's flow, and repaired hold alone
(``KDIR_HOLD_ONLY``), since that RTL's setup misses are left to the RTL.
The studies below read the tree at the slow corner with placement
parasitics, one corner a session unless stated.

1. Slices off the tree
======================

With the slices on the root, the builder put them and the 558 clock gates
on one macro tree, and its register tree waited for that tree in chains of
delay buffers. The study built the same tree with the slices' clock pins
disconnected:

.. table:: Tree of run 13's placement with and without the slices

   ================================  ===================  ===================
   Figure                            Slices on the tree   Slices off
   ================================  ===================  ===================
   Delay buffers for balancing       471                  243
   Register latency, median          about 1,400 ps       748 ps
   Register latency, least to most   1,300 to 2,025 ps    639 to 866 ps
   Tree step                         3.2 min              1.1 min
   ================================  ===================  ===================

``flow/kdir/pre_cts.tcl`` now takes the slices' clock pins off before the
tree is built. ``flow/kdir/post_cts.tcl`` then gives each slice a BUFx12f
beside its pin, fed from the clock buffer whose arrival comes nearest the
registers' median less the slice's own insertion (the middle of the
shortest and longest clock paths of its slow view, 264 ps), and corrects a
choice that lands more than 20 ps off. In run 14 the target was 505.3 ps and
the eight pins arrived at 496.7 to 523.8 ps. The tap search of run 14 did
not yet exclude gated branches and the ring clock's tree, and in the next
run it fed one slice from the ring clock, so a source must now reach the
slice's own clock port through buffers alone. ``-no_insertion_delay`` gave a
median of 626 ps with the same spread, but no tap near the south row came
early enough for the slices there (530 to 567 ps against a target of
365 ps), so the stock balancing stays.

2. Scan order and hold
======================

After the tree, the hold misses were almost all scan inputs: 12,486 of
13,651 misses at the slow and fast corners together. Neighbours on a chain
were ordered by x alone, so they belonged to different clock gates, whose
branches differ by up to 200 ps, and at the fast corner a scan input keeps
hold only with less than about 17 ps of skew (30 ps clock to output, 8 ps
uncertainty, 5 ps hold time):

::

   u_south.g_dispatch[3].u_dispatch.g_fill[0].sharers_q[7]$_DFF_P_/CLK   414.7
   u_south.g_dispatch[3].u_dispatch.g_fill[2].sharers_q[22]$_DFF_P_/SI   444.5 arrival
                                                                         451.0 required
                                                                          -6.5 slack (VIOLATED)

Levelling the branches by delay buffers placed high in the tree (811
buffers, registers from 726 ps up) left as many misses, because the misses
come from neighbours on different branches rather than from the spread of
the whole tree. That script was dropped. ``flow/scan_stitch.tcl`` now
orders the top's flops in each row by clock gate, the ungated ones by 40 um
columns, each group as a snake and the groups from west to east. Scan
inputs that still miss get HB4 delay cells on their own pin
(``flow/kdir/scan_hold.tcl``), in one pass ahead of repair.

.. table:: Scan inputs after the tree, slow and fast corners

   ==================================  ==================  ==================
   Figure                              Order by x (13)     Order by gate (14)
   ==================================  ==================  ==================
   Scan inputs below 5 ps of slack     15,251              658
   HB4 delay cells                     22,589              966
   Total wire, placed (HPWL)           4.66 m              4.28 m
   ==================================  ==================  ==================

3. Hold repair
==============

With both changes, hold repair after the tree found 2,495 functional
endpoints below the margin (worst -165.5 ps, total -56.8 ns) and closed all
of them to +10.0 ps at both corners with 7,190 buffers. The whole tree stage
with its hooks took 15 minutes on eight threads:

::

   [INFO RSZ-0046] Found 2495 endpoints with hold violations.
       final |       0 |    7190 |            0 |    +0.4% |  10.005 |   0.000 |
   [INFO RSZ-0032] Inserted 7190 hold buffers.

Setup was not repaired in run 14, and its database was not routed.
