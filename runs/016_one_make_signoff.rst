Run 016: one ``make signoff`` from an empty build folder
=======================================================

The closure issue's test of done is one ``make signoff`` in a clean
checkout with an empty ``build/``: every level rebuilt to GDS, the whole
sign-off run of each with ``--record``, and the own scripts. Runs 012 to
015 had made the figures in parts. This run makes them in one call.

One change to the build before it
---------------------------------

Run 015 left the GDS not reproduced byte for byte. Two builds of one
commit gave the same DEF for the combine and GDS files with different
checksums. A record-by-record comparison of the two GDS files (4,648,348
records each, same size) found 203 records that differ: the library and
structure headers (BGNLIB and BGNSTR), whose payload is the time of writing.
Every other record was equal. The comparison was a script outside the
repository, run once on that pair; it is not kept.

At a714db9 the GDS merge (``flow/merge_gds.py``) writes no time stamps. Two
merges of the combine's DEF then gave one SHA-256 (85dc3b81...). Every level's
DEF, SPEF and database are unchanged, and so are their stamps. Only the GDS
bytes change, and this run rebuilt every GDS and ran every sign-off run
from an empty folder anyway.

The call
--------

``git clone``, ``ln -s /var/cache/full-build build`` (an empty folder) and
``make signoff`` at a714db9, with ``THREADS=4`` and ``SIGNOFF_JOBS=6`` (the
defaults), started at 01:00 UTC. Its last step ended at 04:56 UTC. The layouts of all three
levels took 32 minutes, up to the top's GDS. The lane's, the combine's and the top's
checkpoints came out byte for byte as those of run 015's checkout
(``6_final.def``, ``6_final.spef`` and ``6_final.odb`` of the top, and
``1_synth.v``, ``6_final.def``, ``6_final.spef`` and the routed views of
the partitions, compared by SHA-256).

.. code-block:: text

   SIGNOFF PASS fre_combine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The whole runs took 2,860 s (lane), 1,901 s (combine), both run side by
side, and 9,081 s (top). Their recorded figures equal those of runs 012 and
015, and ``runs/signoff.csv`` did not change:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power
     - Static drop
   * - fre_lane
     - +14.6 ps
     - +12.8 ps
     - 63.2 mW
     - (ir passes, 2 of 2)
   * - fre_combine
     - +16.8 ps
     - +13.0 ps
     - 29.6 mW
     - (ir passes, 2 of 2)
   * - fre_top
     - +26.6 ps
     - +2.2 ps
     - 287.5 mW
     - 0.972% VDD, 0.973% VSS

At the top, port skew on ``clk_core`` reads 38.4 ps at SS, 39.7 ps at TT
and 41.2 ps at FF (limit 44.4 ps), and the worst slew 280.9 ps at
``rebuffer8820/A`` (limit 320 ps), from the run's report.

The own scripts in the same call:

- Targets (``make targets-lane``, ``targets-combine``, ``targets-top``):
  all met. Flat hold buffers are 1,449.3 of 20,430.4 um2, 7.09%. The lane
  is at 4.52%, the combine at 4.13% and the top's own at 19.23%. SLVT is
  17.47%, 11.97% and 8.29%. Utilization is 51.11% for the lane and 53.38%
  for the combine.
- Four-state reset (``make xprop``): no control output unknown in 5,694
  cycles.
- Scan shift of the routed netlists (``make scan-sim``): 10 of 10, 10 of 10
  and 64 of 64 chains (runs/signoff/scan_sim.txt).
- Flat timing (``make flat-timing``): PASS at SS, TT and FF in both modes,
  6 of 6. At SS func, setup +9.9 ps and hold +25.9 ps. Insertion is 561.5 ps
  on clk_core (limit 595) and 580.0 ps on clk_ctrl (limit 714). Skew across
  the hierarchy is 88.2 ps at SS and 91.1 ps at FF (limit 100). Every lane
  copy's port budgets hold. At SS in func the worst outside setup is +67.6 ps (lane 3's
  ``scan_in[3]``) and the worst inside +6.9 ps (lane 0's ``rst_n``).
- ``make top-clock``: passes (run again alone afterwards, exit status 0).

No step printed a failure. The call's own exit status was not kept, since
it ran under ``nohup`` without a status file. Each step's output is in its
log, and no step reported ``failed``.

Release runs
------------

``signoff run --release`` of each level in the same checkout, on the same
build, read SIGNOFF PASS. The lane had 28 checks (3,459 s at ``-j 4``), the
combine 28 (1,977 s at ``-j 4``) and the top 29 (7,730 s at ``-j 5``, DRC on
491 of the die's 2,451 windows). These ran beside the whole runs, with
their own ``--out`` folders under ``build/release``. ``make handoff`` and
the routed picture were built from the same build. The handoff came out
with 47 views, and the picture equals the committed one. ``make
clock-reports`` rewrote the excerpts in runs/clock/ unchanged.

Console outputs
---------------

``make signoff-consoles`` (584d75c) copies each run's console into
``runs/signoff/``, less the lock check's line, which names the lock's folder
outside the repository (the lock is not present beside such a checkout).
The consoles of this run replace those of runs 012 and 015.

Not done or weak
----------------

- Margins stay thin, as in run 015: sign-off hold +2.2 ps at the top,
  port skew at FF 41.2 of 44.4 ps, skew across the hierarchy at FF 91.1 of
  100 ps in flat timing.
- The clock reports still put the lanes' registers 16 to 17 ps earlier
  than flat timing at SS (traced in run 015, not changed).
- The lock check was not applicable in these runs: no lock stood beside
  the clone. The locked limits in ``signoff/`` were compared with the lock
  at the start of this stop and equal it.
- The top's release run and the whole runs shared the machine (up to 15
  threads on 15 cores), so their times are longer than alone.
