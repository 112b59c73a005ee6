================================
First placement of both levels
================================

1. Slice
========

The slice (run 3) was synthesised with Yosys in the flow (``-noabc``,
``ABC_AREA=1``, empty adder map, LVT then SLVT), scan flops swapped in before
placement, and placed in a core of 93.96 x 187.92 um (die 98.28 x 192.24 um)
at 53% utilisation. The macros stand in two columns of four, the west column
mirrored so that all pins face the logic column, and the spill pair at the
north edge beside the pins. Placed timing in ``func`` at SS:

::

   worst slack max -64.8
   tns max -560.8
   worst slack min 7.6
   u_home.s1_fill_word[63]$_DFF_P_/D                 1112.84 1177.62  -64.78 (VIOLATED)
   u_home.u_way[5].u_sram.u_ram/wd_in[2] (fakeram)   1091.00 1107.59  -16.59 (VIOLATED)
   u_home.u_way[4].u_sram.u_ram/wd_in[46] (fakeram)  1091.00 1104.38  -13.38 (VIOLATED)

The slice misses the -59 ps mark by 6 ps. The worst path starts at the
``home_command`` input pin (arriving at 649 ps, the 55% port budget) and runs
through the fill entry's check-bit encoder, eight XOR levels, into the fill
word register.
The next paths are the write-back data into the macros of the southern pair,
the farthest from the pins, where encode, injection and the wire to the macro
share the t+4 cycle. Early sign-off (``signoff run --early``) passes on this
database: lock, placement taps, sdc, constrained and exceptions.

2. Top
======

The top (run 4) synthesised to 171,100 cells with 27,023 flops, against the
15,000 cells that the plan gives the top and the 45,000 logic cells that
sign-off allows. It was placed on a die of 434.16 x 496.80 um with the
slices as placed abstracts. The top's cells filled the strips and channels
to 86% of the free area and spread along the whole die.

::

   worst slack max -13637.6
   tns max -28611698.0
   worst slack min -243.8
   u_north.g_port[0].u_port.next_pair_q[3]$_SDFF_PN0_/D  1108.07 14745.67 -13637.60 (VIOLATED)

The worst path runs from a response-ready flag of port 0 through about 35
gates of the pair allocation to the next free pair register, with inverters
of the smallest size driving 70 fF and 1 ns slews, because the logic of one
port is spread over hundreds of microns. The cause is in the RTL, not in the
floorplan: the top holds every reserved place as flops with several read and
write ports, searched by long priority chains. The dispatch cycle model's
sizes (32 response places, 6 probe and 4 victim places a slice) set the
storage, and the top's structure multiplies it.

3. What follows
===============

The top is to be restructured before any further flow work on it: request
metadata stored once per lookup and indexed by ticket, place searches as
one-hot trees of depth log2 of the places, the ordering compares shared per
row, and the response pairs of each port built as one storage array with one
write and one read port. The slice needs the fill's check bits encoded after its input register
rather than before it, and the write-back data registered one stage
earlier. Neither change
was made or run in this landing.
