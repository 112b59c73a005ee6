==================
Kalamazoo-DIR runs
==================

Every run that decided something is listed below, newest last. Timing is
``func`` at SS with 5% derates, 10% on the macros, 35 ps setup uncertainty,
ideal clocks and placement parasitics, read by ``flow/report_placed.tcl``.
Routing stages have not been reached, so overflow and DRC counts are not
available (n/r).

.. table:: Runs

   ===  ==========  =======================  ============  ===============  ==========  ========  =====  ===========  ===================================
   Run  Level       Stage reached            WNS, ps       TNS, ps          Hold, ps    Overflow  DRC    Cell area    Record
   ===  ==========  =======================  ============  ===============  ==========  ========  =====  ===========  ===================================
   1    kdir_slice  detailed placement       -104.4        -9,547           8.3         n/r       n/r    3,209 um2    ``synth_counts.rst`` (stock ABC)
   2    kdir_slice  detailed placement       -33.7         -1,226           11.6        n/r       n/r    3,378 um2    ``synth_counts.rst`` (-noabc)
   3    kdir_slice  detailed placement       -64.8         -561             7.6         n/r       n/r    9,358 um2    ``placement_first.rst``
                                                                                                         with macros
   4    kdir        detailed placement       -13,637.6     -28,611,698      -243.8      n/r       n/r    182,637 um2  ``placement_first.rst``
                                                                                                         with slices
   5    kdir        detailed placement       -10,663.1     -54,844,072      -270.4      n/r       n/r    181,608 um2  ``placement_first.rst``
                                                                                                         with slices
   ===  ==========  =======================  ============  ===============  ==========  ========  =====  ===========  ===================================

Runs 1 and 2 used the slice RTL before the read-data register was added
behind the macros. Run 3 used the slice RTL of commit f5fd5eb, which is also
the slice RTL of this landing. Run 4 used a working copy of the top RTL taken
between commits 262b3f7 and c0166c5, which was never committed itself, so
its figures show the scale of the problem and are not those of a commit.
Run 5 used the top RTL of commit c0166c5, unchanged since, with the strips
grown from 30 to 47.5 um for 60% fill and the scan chains stitched (about
2,350 flops each at the top).
