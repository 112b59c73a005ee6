===========================
Kalamazoo-DIR design review
===========================

The plan of Kalamazoo-DIR was reviewed before design work began, by working
concrete cases through it. Rows R1 to R11 and M1 to M6 are the faults found
in that review. Rows S1 to S6 are the failing cases of a second review, which
worked through the ordering and flow-control rules of the fixed plan. Rows P1
to P3 are counterexamples that the message model found in those rules. Every
fix is part of the Kalamazoo-DIR design specification and the Kalamazoo-DIR
interface specification.

1. Findings
===========

The table below gives each finding with its failing case, its severity, the
fix and what covers it. A named case is given with its testbench run in
parentheses. The message model and the pipeline model are the Murphi models
``model/murphi/messages.m`` and ``model/murphi/pipeline.m``, which
``make model`` runs, and the dispatch cycle model is
``model/dispatch_model.py``. The results of the runs and models are recorded
in ``runs/`` and summarised in the README, not here.

.. list-table:: Findings of the plan reviews and the protocol models
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read that missed at home and in spill came back for a second full home
       pass. With a quarter of lookups allocating, the home engines were 94%
       busy, and a cycle model of the plan sustained 2.7 lookups per cycle
       against 3.
     - serious
     - A read allocates a placeholder in its first home pass, and a fill writes
       the final entry later in one write cycle.
     - ``workload`` run (``lookups_per_kcycle``), dispatch cycle model,
       ``placeholder_fill_ways`` (``errors``)
   * - R2
     - With fixed even and odd slots, a lookup whose read fell in a write slot
       of an idle slice waited a cycle, so half of the uncontended home hits
       took 8 cycles.
     - serious
     - Each slice takes its slot phase from its own last read. Reads stand two
       or more cycles apart and never in a cycle in which a write lands.
     - ``latency`` run (``hit_latency_cycles``, ``spill_latency_cycles``)
   * - R3
     - A probe that missed without allocating kept its table entry. Sixteen
       queries or evicts to absent lines filled the table for good, after which
       every home miss was returned and each port stopped.
     - serious
     - The entry is freed at the spill result when the lookup does not
       allocate.
     - ``r3_query_misses`` (``spill``), message model
   * - R4
     - A displaced spill line was forgotten before its sharers were
       invalidated. A read-own already in the crossbar missed it and was
       granted ownership while another core still held a copy.
     - serious
     - A displaced line stays on a hold list until its completion arrives, in a
       request class that needs no credit. A probe that misses on a held line
       is returned to its queue.
     - ``r4_held_line`` (``spill``), message model
   * - R5
     - A lookup to a victim line, dispatched two cycles after the allocating
       pass, reached the spill engine one slot behind the victim's insert. It
       missed there, and the line was allocated twice.
     - serious
     - The spill engine forwards a landing write to its compare as the home
       engine does, and the crossbar keeps the order of forwards from one home
       slice.
     - ``r5_victim_then_probe`` (``ordering``), pipeline model
   * - R6
     - A credit returned by a mesh stop whose reset ended a cycle earlier was
       dropped, and after a core reset alone the response counter stayed at
       zero and the port hung. A stop could also hold 16 request credits
       against 8 slots.
     - serious
     - ``rst_n`` resets both ends of every mesh channel. The response counter
       starts at ``RSP_CREDITS``, the stop returns none at reset, and request
       credits are returned only after the memory clear and the configuration
       reload.
     - ``r6_credits`` (``reset_core``), ``reset_both`` run
   * - R7
     - After a core reset alone the core copies of the masks and way disables
       returned to their defaults while the ring still read the programmed
       values, so lookups hashed to another home slice or allocated into a
       disabled way.
     - serious
     - A core reset reloads the core copies from the ring side before credits
       are returned, and a ring reset reloads the ring side from the core.
     - ``r7_config_reload`` (``reset_core``), ``reset_ring`` run
   * - R8
     - An allocating pass waited at a slice queue for a crossbar place that two
       home misses held, while the spill engine that would free them stalled on
       the full slice queue. The spill path deadlocked.
     - serious
     - No engine stalls. Every result that an operation can produce has its
       place reserved before dispatch, and fills take priority over new
       lookups.
     - ``r8_withheld`` (``credits``), pipeline model deadlock check
   * - R9
     - Table valid bits behind a clock gate enabled only by writes kept their
       power-up values through reset, and a random valid entry held its line
       for good.
     - serious
     - The clock gate wrapper ORs the synchronous reset into the functional
       enable.
     - four-state reset simulation (``tb/four_state/run.sh``)
   * - R10
     - A central dispatcher needed about 2,560 wires through the 12 um
       channels, which took 83% of every track of the four channel arms with
       the logic also placed there.
     - serious
     - The top's logic moves into north and south strips beside the slices' pin
       edges, split by home row, with the table as two banks of eight. Traffic
       between the rows runs on M7 over the slices.
     - top's global-route congestion map at first placement,
       ``scripts/check_floorplan.py`` (channel widths)
   * - R11
     - The macro's Liberty view already gives 2.4 mW at 850 MHz, so adding 3.5
       mW counted 5.9 mW a macro. The drop split also left the top 1.7%, less
       than the top alone was estimated to need.
     - serious
     - Sign-off adds 1.1 mW a macro, for 3.5 mW in all. The 2.4% at virus power
       is split as 2.0% for the top and 0.4% for the slice. Each bump is fed as
       points over its pad, and a grid-only analysis with the real bump map
       runs before the first routed top.
     - IR runs of each level under the workload activity, grid-only analysis
       with the real bump map
   * - M1
     - Line 0, or all-zero spill masks, gave a spill slice equal to the home
       slice.
     - minor
     - The spill slice is h XOR s, with an s of zero taken as one.
     - ``m1_line_zero`` (``ordering``)
   * - M2
     - A double-bit error lost the entry's sharers without any report.
     - minor
     - The error is fatal to the quadrant. It is flagged in the response and
       latched with slice, set, way and engine in FIRST_FATAL, and the entry is
       never matched nor allocated over.
     - ``m2_double_bit`` (``errors``)
   * - M3
     - A core reset during a snapshot handshake cleared the holding registers
       while the ring side copied them, and a ring read returned a torn
       counter.
     - minor
     - The holding registers load only on capture and have no reset.
     - ``m3_snapshot_each_cycle`` (``reset_ring``), ``reset_both`` run
   * - M4
     - One mesh stop that withheld its response credits stalled all four ports
       through the slice queues that all ports use.
     - minor
     - The response place is reserved at the mesh input stage, before a lookup
       enters a slice queue.
     - ``m4_one_port_withheld`` (``credits``)
   * - M5
     - Ring flits sent just after ``ring_rst_n`` rose were lost, because no
       first accepting cycle was stated.
     - minor
     - The specification states that the flit at the fourth rising edge of
       ``ring_clk`` after the reset rises is the first taken.
     - ``m5_first_flit`` (``ring``)
   * - M6
     - Seven or eight primary ways do not fit two columns of four macros in a
       1:2 slice.
     - minor
     - A column then holds five macros (210 um), and the slice height is set
       from that column at the same utilisation.
     - ``scripts/check_floorplan.py`` at the way count chosen
   * - S1
     - A home miss that waited at the crossbar input for the crossbar or for a
       table entry was not seen by the dispatch check. A second lookup to its
       line was dispatched, missed as well, and both allocated, leaving two
       entries for the line.
     - serious
     - Each dispatched lookup owns a probe place that holds its line until the
       home result is a hit or the probe takes a table entry. The check covers
       the engine in flight, the crossbar-input places, the row's table bank,
       both hold lists and returned lookups awaiting retry.
     - ``i1_home_miss_waiting`` (``ordering``), message and pipeline models
   * - S2
     - A back-invalidation on one port reached a core before the response that
       granted it the line on another port. The core completed at once and then
       installed the line, as an owner that the directory no longer knew.
     - serious
     - A back-invalidation carries the displaced entry's prior state and
       sharers. A listed core completes at once, even with its own read of the
       line outstanding, and discards that read's grant when the response
       arrives, then reads again. A core's evict is answered before it reads
       the line again.
     - ``i2_back_inval_overtakes_grant`` (``credits``), message model
   * - S3
     - A read returned because its line was held kept its placeholder and its
       table entry. Its retry found only its own allocating way, so it was
       returned again without end, and the table entry was never freed.
     - serious
     - The returned read first has its placeholder released through its fill
       place, which writes an invalid entry over it. Then the table entry is
       freed and the read retries. Each read's probe is forwarded ahead of its
       own victim.
     - ``i3_returned_read_release`` (``spill``), message model
   * - S4
     - With the hold lists full, every lookup waited for a hold place while the
       completions that would free one sat behind lookups without a credit at
       the stops. The block deadlocked.
     - serious
     - A completion never waits behind a lookup in the mesh stop or the mesh,
       which is a rule of the interface, and the block takes one in any cycle.
     - ``i4_completion_behind_lookup`` (``table_full``), message model deadlock
       check
   * - S5
     - A victim whose spill slice had no usable way, with both spill ways
       disabled or uncorrectable, had nowhere to go and was dropped with its
       sharers.
     - serious
     - An insert chooses only among usable spill ways. With none, the victim
       itself leaves as the back-invalidation in the place reserved for it and
       goes on the hold list.
     - ``i5_no_spill_way`` (``disables``), message model
   * - S6
     - At 0.375 displaced lines per cycle in a row, sixteen hold places sustain
       the rated throughput only while completions return within about 21
       cycles. Slower completions held places long enough to stall moves and so
       lookups.
     - minor
     - The interface states the 24-cycle completion time for the rated
       throughput. The hold lists have 24 places a row, sized for 24 cycles
       plus the insert path with margin. Slower completions lower throughput
       only, with no change of result.
     - ``workload`` run with 24-cycle completions, ``i6_slow_completions``
       (``table_full``), dispatch cycle model
   * - P1
     - Core X held line A shared and sent read-own A, which hit at home and
       made X the owner, while the response waited in X's response queue.
       Another port's read then displaced A with no usable spill way. X held a
       copy, so under the fix of P2 it dropped it and completed at once, and A
       became absent. The read-own response then granted X ownership of a line
       with no directory entry.
     - serious
     - A core that completed a back-invalidation of a line while its read of
       the line was outstanding discards that read's grant when the response
       arrives, and reads again.
     - message model (switch ``FIX_STALE_UPGRADE``), ``mc_stale_upgrade``
       (``credits``)
   * - P2
     - Core Y held line A shared. A read from another core displaced A with no
       usable spill way, and A went on the hold list. Y then sent read-own A,
       which waited for A's completion, while Y, listed in the
       back-invalidation with a read of A outstanding, waited for that read's
       response before completing (the rule of S2). Neither could move.
     - serious
     - A listed core drops its copy, if it holds one, and completes at once,
       even with a read of the line outstanding.
     - message model (switch ``FIX_HOLDER_DROPS``),
       ``mc_upgrade_after_displacement`` (``spill``)
   * - P3
     - Core X owned line A. Core Y read A shared and, as the requester of a
       read-shared of an owned line, invalidated X outside the block, so the
       entry listed X without a copy. A read from another core displaced A
       with no usable spill way, and X then sent read-shared A, which waited
       for A's completion. X was listed, held no copy and had a read of A
       outstanding, so it completed only after that read's response. Neither
       could move. A read-own response that lists a core which has read the
       line again since leaves the same stale listing.
     - serious
     - A listed core completes at once whether or not it holds a copy, and
       the grant of a read outstanding at that moment is discarded as in P1.
       The core then evicts the line, so that the discarded grant leaves no
       listing behind, and reads again. No completion then waits for a lookup.
     - message model (switch ``FIX_LISTED_DROPS``), ``listed_without_copy``
       (``credits``), random traffic of ``ordering`` and ``disables``
       with owners invalidated
