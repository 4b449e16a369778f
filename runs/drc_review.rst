DRC on more of each die
=======================

Sign-off's DRC runs the deck on a sample of each die's 10 um windows, at least 36 of them or a fifth, and another ``--seed`` draws another sample.
Every level's run in release 1.1 passed on its sample, but that left most of each top unchecked by the deck (112 of A0's 560 windows, 103 of B0's 512).
The router reported no violation at any level, and the deck's rules are not all the router's.

What ran
--------

On the build of the repeated clean run (commit 5398d12, release_1_1.rst), the DRC alone was run again with other seeds, each run in a folder of its own::

   signoff run signoff/NAME.toml --only drc --seed N -j 6 --out build/signoff_drc/NAME_sN

with seeds 2 and 3 for the lane and the distributor, and 2, 3 and 4 for the top and B0.
``runs/drc_windows.py`` reads the clipped GDS of each window from the runs' folders and counts the distinct windows that the runs checked together; it stops unless the runs read the same GDS files.

Results
-------

Every run passed (``PASS drc 3 of 3 items passed``), with no violation outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of the die
     - Checked in the clean run
     - New with each further seed
     - Checked together
   * - lane
     - 84
     - 36
     - 19, 9
     - 64 (76.2%)
   * - distributor
     - 84
     - 36
     - 20, 10
     - 66 (78.6%)
   * - top A0
     - 560
     - 112
     - 57, 25, 18
     - 212 (37.9%)
   * - top B0
     - 512
     - 103
     - 41, 24, 21
     - 189 (36.9%)

Each further seed adds fewer new windows than a uniform draw would (A0's fourth run added 18 of 112), so the sample is not uniform over the die, and more seeds gain little.
Each top run took 15 to 17 minutes at six cores.

What is still unchecked
-----------------------

The deck has not run on 20 windows of the lane, 18 of the distributor, 348 of A0's top and 323 of B0's.
The top's GDS holds the partitions' layouts as placed, so a top window over a lane or the distributor holds the partition's layout, which the partition's own runs check on the windows listed above, and the top's straps and wires over it.
