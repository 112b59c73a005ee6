=====================================
Top: size and path study of run 10
=====================================

This record reads the synthesised netlist and the placed database of run 10
(top RTL of commit 3221409) to find where the top's 29,781 flops and 160,301
cells go and why its worst paths are long. Flop counts come from the
netlist. Cell counts per unit come from Yosys runs of single modules
(``synth -flatten``, ``abc -D 1176`` on the slow LVT libraries), which give
about 26% fewer cells than the flow's timing-driven mapping, so they compare
units with each other only. Path figures come from OpenSTA on
``3_place.odb`` with placement parasitics. No change below has been
simulated or placed; every figure after a change is an estimate.

1. Storage
==========

Storage flops are 19% of the top's cells; read muxes, comparators and the
buffering of wide nets make up the rest. The table lists each stored place
against the count that the specification sets, with the bits it needs. A
response place needs every flit field, because with response credits
withheld on a port every place can hold a finished result.

.. table:: Top storage against the specified place counts

   ============================  ===========  ========  ==========  ============  ===========
   Place                         Specified    RTL       RTL bits    Needed bits   Floor flops
   ============================  ===========  ========  ==========  ============  ===========
   Port input queue              48           48        60          13            676
   Response place                64           48        91          91            5,824
   Back-invalidation place       64           48        65          65            4,160
   Slice queue and dispatched    64           64        48 / 59     53            3,392
   lookups
   Fill data                     16           32        34          34            544
   Victim place                  32           32        74          73            2,336
   Hold list                     48           48        34          34            1,632
   Other row's hold keys         none         48        21          0             0
   Stage, pin and flit           n/a          n/a       n/a         n/a           3,856
   registers, configuration
   ============================  ===========  ========  ==========  ============  ===========

The floor is about 22,400 flops, and about 27,400 with the result buffers,
crossbar shadows and crossbar input registers that the present pipeline
uses. The leanest unit measured takes 2.2 cells a flop, so the top's own
logic cannot come below about 49,000 cells with the specified places held
in flops, against the 30,000 of its limits file (45,000 in the size check).
Latches are one cell a bit as well, and the kit has no scan latch. Holding
the port places in ``fakeram_256x64`` would take 12 more macros and leave
about 38,000 cells.

The duplicates that can go without changing behaviour are the port input
queue's copy of line, opcode and core (a 13-bit pointer into the response
pair serves, 2,256 flops), fill data per lookup place rather than per table
entry (544), the registered copies of the other row's hold keys (1,008),
and the crossbar shadow's ticket and insert bits (448).

2. Worst path classes
=====================

The worst placed paths cross between the strips three or four times a
cycle, and logic is 15 to 25% of each. One crossing from strip to strip is
about 410 um and costs about 400 ps with repeaters, against about 1,050 ps
left in a cycle. The classes and the RTL change each needs are listed below.

.. table:: Worst path classes of run 10

   ===============================================  ==========  =========================================
   Class                                            Slack       RTL change
   ===============================================  ==========  =========================================
   result buffer offer to another result buffer's   -1,489 ps   port intake requests prepared from the
   ticket, through every port's intake arbiter                  slot mirror and registered; the buffer
                                                                pops a cycle after the registered take
   port pin register to a slice queue's clock       -1,375 ps   hash before the pin register; home and
   gate enable, through the hash and arrival                    spill slice registered with the flit
   order
   dispatcher forward to the crossbar outputs'      -1,365 ps   one-hot crossbar requests from registers,
   present data, spill line and hold list                       registered at the output; only the data
                                                                crosses
   port queue entries to the queue offer, through   -1,343 ps   offer acceptance registered at the
   every dispatcher's acceptance                                dispatcher; eligibility kept as a flag
   ===============================================  ==========  =========================================

With these changes the home hit stays at 7 cycles and the spill probe at
12, or 13 if the crossbar crossing is fully registered (limit 15). A lookup
that waits in the input queue takes one more cycle, and the request credit
loop grows from 5 to 6 cycles, which 12 credits cover.

3. Placement
============

Run 12 tested the placement part of the study, fencing each strip's module
into its strip. The worst slack went from -1,489.5 to -1,888.8 ps, because a
strip is 434 um long and each port and dispatcher reaches the whole row in
a cycle, so the trips between the strips became trips along them
(``top_second.rst``, section 4). Fences therefore wait for the register
stages of section 2.
