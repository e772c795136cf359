.. ============================================================================
.. r10_workload_seeds.rst : page time of the workload over seeds
.. ============================================================================

===========================================
R10 Page time of the workload over 16 seeds
===========================================

The sign-off's page time of 1,044 cycles comes from one run of the workload, with one seed, in the sign-off's own
simulation of the bench. ``make workload-seeds SEEDS="1 2 ... 16"`` was run on the RTL and bench of commit
5fcf186, which adds the target, in the four-state simulator. Each seed sets both the simulator's seed and the bench's
``+seed``, so the access traffic, the MMU's acknowledgement delays, the tier latencies and the old translations
that the MMU keeps back all change from run to run. The MMU delivers the kept-back translations during the copy, as
in the sign-off workload. Every run checked every output against the reference model and ended with ``BENCH PASS``.

.. table:: Page time of the workload by seed

   =====  ========  ==========  =======  ======================  ============
   Seed   Accesses  Held pages  Replays  Old translations taken  Page time
   =====  ========  ==========  =======  ======================  ============
   1      8,440     9           29       24                      1,043
   2      8,361     9           21       14                      1,043
   3      8,370     7           20       13                      1,043
   9      8,337     10          29       21                      1,043
   =====  ========  ==========  =======  ======================  ============

The other twelve seeds also gave 1,043. The target's summary line was::

   figure page_cycles over 16 seeds: smallest 1043 (seed 1), largest 1043 (seed 9)

No seed comes near the specification's 1,056 cycles, so nothing is listed in ``tb/pending`` and the design is not
changed. The page time does not move with the seed because, with the MMU's normal delivery, the end of each page is
set by the copy itself. Two pages in opposite directions share the tier channels, each channel alternating a read
of one page with a write of the other, and the workload runs the tiers without back-pressure. The random traffic
changes only the access, hold and replay paths, which run beside the copy. The figure is the mean over 16 pages,
rounded. The sign-off's run of the same test in its own simulator gave 1,044; the cause of that one-cycle
difference was not examined.

The check was seen to fail twice: with ``PAGE_GOAL=1040`` on seeds 1 and 2 (``FAIL page_cycles 1043 on seed 1 over
the goal of 1040``), and with ``SIM_TIMEOUT=0.3``, where the simulation was cut off and the target failed on the
missing run. The R07 probe (``make workload-late``) now shares the loop and also sets ``+seed``. Run again, it gave
1,062 on seed 1 and 1,043 to 1,044 on seeds 2 to 6, as in its record.
