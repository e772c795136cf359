.. ============================================================================
.. r07_workload_late.rst : page time with old translations after the entry write
.. ============================================================================

=================================================================
R07 Page time with old translations after the entry write (probe)
=================================================================

``make workload-late`` was run on the RTL and bench of commit 59fd73a, which adds it. It runs the workload of the bench,
16 pages in alternating directions under access traffic, with ``+late_to_release=1``: the bench MMU delivers the
old translations that it kept back for every second page only after that page's entry write, 0 to 8 cycles after
the write-entry acknowledgement, where the workload run of the sign-off delivers all of them during the copy. A page
then ends only once its old translations have entered ``acc_in`` and the MMU has acknowledged them (kind 3). The
probe judges no pass or fail of the design; each seed's run checks every output against the reference model as
the bench always does.

.. table:: Page time of the workload with old translations after the entry write

   ====  ==========  =============================================================
   Seed  page time   What decided the end
   ====  ==========  =============================================================
   1     1,062       the last page's old translations stood behind 281 accesses
                     in the bench MMU's queue; kind 3 came 289 cycles after the
                     write-entry acknowledgement
   2     1,043       as without the option
   3     1,043       as without the option
   4     1,044       as without the option
   5     1,043       as without the option
   6     1,043       as without the option
   ====  ==========  =============================================================

Seeds 1 to 4 were also run in the four-state simulator without the option: 1,043 on each. The cause on seed 1
was read from a scratch copy of the bench that printed the MMU's queue and each page's acknowledgements; that copy
is not kept.

What it decided: nothing in the design changes. The block has to keep a page's tag until every access translated to
the old page has entered ``acc_in`` (Ajuga-PME design review, row S1), so the MMU's delivery time adds to the page's
end. The specification's page time of at most 1,056 cycles holds only where the MMU delivers the last page's old
translations within about 192 cycles (12 cycles of margin for each of 16 pages) of its entry write. The plan,
section 11.2, says so.