==========================================================
Bench with owners invalidated, message model and a rebuild
==========================================================

This record widens the bench's random traffic to cores listed without a
copy and gives the function checks of both levels that it was run under
(run 65), records the message model run at two home ways with its liveness
property, and rebuilds runs 57 and 59 from the committed files on a new
machine (run 66). The RTL is that of commit fd3de83 throughout.

1. Owners invalidated in random traffic
=======================================

Section 1.1 of the design specification lets the requester of a read-shared
of an owned line invalidate the owner outside the block instead of
downgrading it. The owner then stays listed without a copy, the case that
the stop's rule 3 (interface specification, section 5.2) settles. Until
commit a42b826 only the case ``listed_without_copy`` made that choice; the
random traffic always downgraded. From that commit the bench's stop model
invalidates the owner at a share that a run sets: a quarter in the
contention traffic of the ``ordering`` run and a half in the traffic over
the disabled slices of the ``disables`` run, where a victim of the single
usable way leaves at once as a back-invalidation. Each run fails if no
owner was invalidated. With the share set to zero in a trial build both
runs failed on that check:

::

    ordering      1.04 s  BENCH FAIL bench: ordering, no read-shared requester invalidated an owner
    disables      0.83 s  BENCH FAIL bench: disables, no read-shared requester invalidated an owner

The new traffic reached a fault of the bench itself at seed 9: a core whose
grant was discarded owes a read again, but was still picked for another
lookup of the line on another port, and that lookup then found the core
holding the line. The stop model now picks no core for a line on which it
owes a read again.

The table below gives the two runs at the current stop rule and at its
former rule 3, under which a listed core without a copy completes only
after its own outstanding read (``+stop_rule3_wait``), with the bench
before and after the change.

.. table:: Runs ``ordering`` and ``disables`` by stop rule and bench

   ==========================  ===============  ========================================
   Bench, stop rule            Seeds            Result
   ==========================  ===============  ========================================
   commit c5160d1, former      1 to 6           every run passes
   commit a42b826, former      1 to 6           ``ordering`` stalls at every seed (no
                                                progress for 6,000 cycles, 3 to 48
                                                lookups open), ``disables`` at seed 6
   commit a42b826, current     1 to 16          every run passes
   ==========================  ===============  ========================================

So the random traffic now reaches the deadlock class that the current rule 3
removes, which before only the directed case did.

2. Function checks of both levels (run 65)
==========================================

Run 65 is ``make signoff-function`` from the main checkout at commit
a42b826: sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and
``coverage`` checks of ``kdir_slice`` and ``kdir``. Every check passed at
both levels, beside a layout run of eight threads that was in synthesis and
placement.

.. table:: Function checks before and after

   ===========================  =====================  =====================
   Figure                       Runs 58 and 61         Run 65
   ===========================  =====================  =====================
   bench time, slice            32.3 s                 31.8 s
   bench time, top              35.7 s                 29.7 s
   mutants, slice, all          93%                    93%
   mutants, slice, control      95%                    95%
   mutants, top, all            90%                    90%
   mutants, top, control        95%                    95%
   lines, slice / top           100% / 100%            100% / 100%
   branches, slice / top        98.8% / 98.5%          98.8% / 98.5%
   lookups per kilocycle        2,488                  2,488
   ===========================  =====================  =====================

The survivors are the same seven as in runs 58 and 61 (README, open item 7).
The bench times depend on the machine's load, so the fall at the top says
nothing of the bench itself.

3. Message model at two home ways
=================================

``make model`` now runs the message model at two home ways with queries as
well, with the spill way disabled from the start and the owed evict sent
next, and checks its liveness property there too. One run of the whole
target took 37 minutes 28 seconds on four verifier threads, every run
without error; the figures are in section 8.1 of the design specification.
The time limit of a run rose from 1,200 to 2,400 s, since the new run took
978 s.

4. Rebuild on a new machine (run 66)
====================================

The build folder of runs 57 to 64 was lost with its machine. Run 66 made
the slice and the top again from the committed files of commit c5160d1,
whose flow is that of runs 57 and 59, at the same pinned thread counts:

::

    make -f flow/flow.mk views-slice KDIR_VARIANT=s15
    make -f flow/flow.mk route-top KDIR_VARIANT=t15 KDIR_SLICE_VARIANT=s15 KDIR_SLICE_DEPS=

The slice took 48 minutes 42 seconds to its views, beside the model runs of
section 3, and its final database holds the same cells as run 57's: 2,950
SLVT of 30,615 (9.64%, ``make vt-mix-slice``). The top repeated run 59's
placed timing to the tenth of a picosecond, read by ``make report-top``
(``flow/report_placed.tcl``): setup -965.8 ps and hold +23.6 ps. Its
detailed router repeated run 59's markers after each round, as below.

.. table:: Detailed-route markers of runs 59 and 66

   =====  =========  =========
   Round  Run 59     Run 66
   =====  =========  =========
   0      117,333    117,333
   1      33,083     33,083
   2      27,691     27,691
   3      3,143      3,143
   4      1,277      1,277
   5      682        682
   6      503        503
   7      332        332
   8      270        270
   9      187        187
   =====  =========  =========

The top took 3 hours 49 minutes from synthesis through detailed routing on
eight, twelve and fourteen threads, beside the function checks of run 65
and a CI run in its first hour. The committed flow therefore rebuilds both
levels of runs 57 and 59 unchanged. The routing ECO and final stages that
make run 60's layout from this database were started after it and are not
part of this record.
