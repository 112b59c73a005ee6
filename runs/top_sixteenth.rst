==========================================================
Parked lookups, configuration epochs and the far hold flag
==========================================================

This record gives three mends of the RTL of commit fd3de83, made in one
change set (commits d99b0ff to d241799), the cases that show them, the
rebuilt slice and its sign-off, the function checks, and the top's
placement with the new RTL, which is slower than before.

1. Held lookups closing a slice
===============================

A held lookup kept one of its slice queue's four entries until its line's
completion, and a lookup whose probe was returned for a held line kept one of
the slice's four lookup places. Four of either stopped every other line of
the slice. Two cases of the ``spill`` run show it on the RTL of commit
fd3de83. In ``held_queries_other_sets`` four cores query a displaced line D
whose completion the stop holds back, one on each port, and 30 to 63 cycles
later twelve lookups of other sets of D's home slice are sent, with twelve of
other slices beside them; in a second round the four queries are of another
line with D's bits 19:0. In ``returned_places_other_sets`` four queries of
lines in the spill ways are each sent just behind a read of the neighbour
slice whose victim displaces the line, so that four returned queries wait in
slice 6's places, and twelve home hits of other sets follow. Each lookup of
another line must be answered within 20 cycles:

::

    spill  BENCH FAIL held_queries_other_sets round 0: lookups of other lines not answered
           within 20 cycles while four queries of line 0x687e2c40 (held) wait at slice 1
    spill  BENCH FAIL returned_places_other_sets: lookups of other sets of slice 6 not
           answered within 20 cycles while 4 returned queries wait for held lines

In both cases none of the twelve was answered before the completion. With
three held or returned lookups in place of four, both cases passed on that
RTL, so they accept a slice that still has room.

A held lookup now leaves the slice. The hold check of its row asks the list
of the lookup's spill row, the only list that can hold its line, and the list
counts the lookup on the place that holds its key: the place that already has
lookups parked, else the lowest. The lookup waits at its port in the response
pair that it owns anyway, and every younger entry of its line in the queue
is marked held at once. After the completion the place drains: it calls its
lookups back one at a time, in the order they parked, and calls the next only
when the last has ended its dispatch. The port offers the called lookup
ahead of new lookups, and the slice queue takes it without a new order
number. The place keeps its key listed until all have been served, so later
lookups of the line park behind them. A called-back lookup whose line is
displaced again parks in front and takes its turn back, and the place calls
no one while another place holds the key. Design specification, section 1.4,
gives the rules.

A lookup that waited at its port since before its line was displaced carried
a hold flag taken at its pin register. The port now compares the lookup on
offer with the list as it presents it, and the slice marks the entry a cycle
later. While a lookup of the slice is parked, an entry written from an offer
waits for that cycle, so it cannot pass a parked lookup of its line; held back
always, the wait cost the workload run 21 lookups per kilocycle. A returned
place compares only with the lines actually held, because a draining place
may be waiting for this lookup's own dispatch.

2. A ring reset that cuts a push
================================

Each ring node kept a stale flag, set when a release took the reset values
and cleared when the acknowledge of a push from the loaded node arrived. A
second ring reset that cut that acknowledge after the core had taken the
push left the flag set, and the next release kept the reset values although
the decision was to reload and the core copy held the write. Case
``ring_reset_cuts_push`` of the ``reset_both`` run follows the sequence of
interface specification, section 1.3: WAY_DISABLE and HOME_MASK0 written in
the first two flits taken after a ring reset inside a core reset, a second
ring reset 7.6 to 26 ns after ``rst_n`` rises (15 steps), read-shared lookups
refused during it, and the check after the reload:

::

    reset_both  BENCH FAIL ring_reset_cuts_push: configuration not kept as the core held it
                in 14 of 15 steps: ring_rst_n fell 7.60 ns after rst_n rose, reads showed
                WAY_DISABLE 0x03f of slice 0 in effect: WAY_DISABLE of slice 0 reads
                0x00000000, expected 0x0000003f

Each node and each core copy now keep an epoch bit, neither with a reset. A
release with the reset values sets the node's epoch to the inverse of the
copy's, every push carries the node's epoch into the copy, and a release
reloads only a copy whose epoch matches; the node samples it through a
synchroniser during the whole ring reset (design specification, section 3.4).
The mask writes of the case never had their push cut between the core's take
and the acknowledge, because node 0 pushes during the core reset and the
slices only after it, so node 0's share of the mend is shown by reasoning and
by the case's check that every mask is kept or reset with the rest.

3. The far hold flag
====================

Run 59 placed the top of the RTL of commit fd3de83 with a setup miss of
965.8 ps: a south port's pin register, the hold-key compare and both slice
rows into a north dispatcher's ``home_valid``, of which the dispatcher's own
part was 599 ps. Each port's bypass term is now settled from registers and
kept apart in synthesis, so the far hold flag meets only the last gate ahead
of each dispatch register.

Run 68 placed a first version of the change set, with the bypass reworked and
the offer compared as it was chosen. The dispatcher's paths left the ten
worst, but the offer's compare behind the other row's accept, which crosses
the rows, became the worst at -964.5 ps:

::

    worst slack max -964.5
    u_north/g_port[1].u_port.u_queue.offer_held_q$_DFF_P_/D  1102.30  2066.83  -964.53 (VIOLATED)
    u_north/g_dispatch[3].u_dispatch.victim_state_q[6]$_SDFFE_PP0P_/D  1104.10  1898.16  -794.06 (VIOLATED)

The compare now follows the offer register, as described in section 1.
Run 73 placed the top of commit 824481b, with the parked lookups complete,
and missed by more than before:

::

    worst slack max -1370.6
    tns max -4188710.2
    u_north/g_port[0].u_port.u_queue.eligible_q[8]$_SDFF_PP0_/D  1105.09  2475.67  -1370.58 (VIOLATED)

The path runs from a south port's pin register over the slice rows into a
north dispatcher's admission and on to a north port's eligibility flag,
with four spans of repeaters inside the north strip (about 0.9 ns of its
2.48 ns). The same class read -520.4 ps in run 66. Of the 390 endpoints
that miss by more than 818.8 ps, most are engine results into the far
ports' response places and offers of the north ports; the dispatchers'
registers are not among them. The logic of the parked lookups made the
strips about a quarter larger, and the floorplan sizes the strips from
their cells:

.. table:: Top before and after the change set

   ===============================  =================  =================
   Figure                           Run 59             Run 73
   ===============================  =================  =================
   synthesised cells                179,511            223,254
   north strip cells                88,118             109,734
   north / south strip height       113.4 / 112.3 um   132.8 / 131.8 um
   die height                       630.7 um           669.6 um
   placed WNS / TNS                 -965.8 ps /        -1,370.6 ps /
                                    -1.05 us           -4.19 us
   endpoints below -818.8 ps        14                 390
   ===============================  =================  =================

By generic gates the hold lists grew from 15,361 to 28,030 each, mostly in
the compares of the ends of dispatch of every lookup place against every
hold place and of the park requests' keys, and the port queues from 3,120
to 6,880, mostly in the compare of the offer with the list. The timing
target of the repair, -818.8 ps placed, is not met.

Run 73 went on from its placement to the tree and global routing, on eight
and twelve threads. The tree put every slice clock pin within 13.5 ps of
its target. Global routing, which took 10 minutes without overflow in run
59, found overflow in its first pass and was still in the seventh of its ten
extra iterations to remove it after 42 minutes, when it was stopped. The
routed figures of this RTL are not known.
4. Slice (runs 67, 69 and 70)
=============================

Run 67 built the slice of the RTL of commit d99b0ff, whose slice differs
from that of commit fd3de83 only in the ring node and the core copies, in 48
minutes on eight threads. Sign-off (run 69) passed 26 checks and failed
``slack`` on hold at FF by 0.8 ps on one input path, from ``home_line[16]``
into a flop behind a gated branch:

::

    fail hold/func/FF: -0.000779 ns (at least 0), home_line[16] to u_home.s1_line[16]$_DFF_P_/D;
         1 of 8295 endpoints miss, by 0.000779 ns in all

The flow repaired hold to 10 ps with its own parasitics. The slice's flow now
repairs it to 20 ps, which also keeps the margin that the plan leaves for
flat timing, and run 70 rebuilt the slice with it.

5. Function checks (runs 71, 72, 75 and 76)
============================================

Run 71 took the RTL and bench of commit a18c98f. The slice passed; at the
top the mutant check's run without a mutant stopped in seven of the twelve
runs, on the RTL as Yosys reads it:

::

    error run: with no mutant on, run test=workload of kdir_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL no progress for 6000 cycles with 34 lookups open (cycle 15383)

The strip connected ``park_events`` and ``calls`` to its ports before it
declared them, and Yosys made each an implicit one-bit net, so no hold place
ever called its lookups back; Verilator had resolved the later
declarations. Commit 824481b declares them first, and the twelve runs then
passed on a Yosys netlist of the RTL. Run 72 on that commit passed at the
slice and caught 25 of the top's draw of 30 (83%, at least 85%). Among the
survivors, the hold check's turn between queue entries and returned places
held at queue entries, a case of the bench of commit 9e48b10 now catches.
Commit d241799 rewrote some new loops for Icarus, whose four-state
simulation had stopped at elaboration, and run 75 took it with that bench.
Run 76 is the ``bench`` check alone on an idle machine.

.. table:: Function checks before and after

   ===========================  =====================  =====================
   Figure                       Run 65                 Runs 75 and 76
   ===========================  =====================  =====================
   bench time, slice            31.8 s                 34.1 s
   bench time, top              29.7 s                 36.6 and 43.1 s
   mutants, slice, all          93%                    93%
   mutants, slice, control      95%                    95%
   mutants, top, all            90%                    90%
   mutants, top, control        95%                    95%
   lines, slice / top           100% / 100%            100% / 100%
   branches, slice / top        98.8% / 98.5%          98.8% / 98.6%
   lookups per kilocycle        2,488                  2,486
   ===========================  =====================  =====================

The bench times are the sum of the runs' CPU times in sign-off's logs. Two
runs of the top's check minutes apart on the idle machine gave 36.6 and
43.1 s, and single runs repeated alone varied by a third, so the bar of
40 s is not held with margin. ``make measure-throughput`` gives 2,486 for
the workload mix and 2,440 to 2,498 for the full directory at ``SEED`` 1 to
4, against 2,488 and 2,433 to 2,492 before. Holding every entry written
from an offer back for its hold flag cost 21 lookups per kilocycle; holding
it back only while a lookup of its slice is parked costs 2. The four-state
reset simulation passes, with the first credits 263 cycles after ``rst_n``
rises.

6. Slice sign-off (run 74)
==========================

Run 74 ended in ``SIGNOFF PASS kdir_slice``:

::

    SIGNOFF PASS kdir_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

.. table:: Slice sign-off before and after

   ===========================  =================  =================
   Figure                       Run 58             Run 74
   ===========================  =================  =================
   setup slack, SS              +22.2 ps           +2.7 ps
   hold slack, FF               +5.0 ps            +10.0 ps
   synthesised cells            27,568             27,288
   cell area                    4,073.6 um2        4,294.3 um2
   power at the workload        31.58 mW           31.62 mW
   static IR drop, VDD / VSS    0.25%              0.21% / 0.25%
   port skew, clk, SS           36.5 ps            33.7 ps
   clock slew                   51.8 ps            41.3 ps
   SLVT share, final database   9.64%              9.25% (of 33,921)
   ===========================  =================  =================

The hold repair to 20 ps added 6% of cell area, and the setup slack is now
thin, on the core reset into the injection mask's registers.

7. A fault of the bench's stop model
====================================

At seeds other than sign-off's the ``credits`` run fails on a core holding a
line that its entry does not list: seeds 4, 6 and 12 of 1 to 20 on the RTL
of commit fd3de83, of 1 to 24 on that of commit a18c98f and of those tried
on that of commit d241799, and seeds 5 and 8 on that of commit d99b0ff. The stop model takes the responses of one port as
ordered: when a younger read-own's response leaves the port ahead of an older
read's grant, which the round-robin of stored responses allows and interface
specification, section 5.3, permits, the model invalidates the older reader
before its grant and then keeps the grant's copy. The directory's responses
match the bench's reference model in every case traced. A change of the model
that marks such a grant stale passes every seed tried, but it is not in the
tree.

8. Not done
===========

The top of this RTL was not routed, and none of its ECO or final stages or
its sign-off ran, so its routed timing, clocks, markers, LVS, IR drop,
power and gate-level bench are not known; the figures of the layout of the
RTL of commit fd3de83 stand in the README with that name. Flat timing and
scan shift were not run on run 70's slice. The timing target of the third
mend is missed (section 3). The model check (``make model``) was not run
again: the message model holds no slice queue, and the parked lookups
change none of its messages. Node 0's share of the second mend is covered
by reasoning and by the case's checks, not by a run that cut its push
(section 2).
