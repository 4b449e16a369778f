Partition timing views, one corner a session
============================================

The sign-off command's notes on closing (section 'asap7, at 20,000 cells and more') now warn that a block's views written with several corners loaded give the fast view the slow corner's clock-to-output, which hides hold misses at the top, and that the views should be written from constraints without ``set_driving_cell``.

The flow has written each corner's view in a session of its own, with only that corner's libraries loaded, since the first routed lane (``flow/common/views.tcl`` and the ``views`` target; ``flow/top/partition_views.tcl`` for the placed views that CI uses), and the level's constraints leave out their port drivers when the views are written (``::omit_driving_cell``).
No 'tool:' row is open (``signoff/pending`` is empty), so none was to be tried again.

To keep it so, ``checks/view_corners.py`` reads a partition's three views and fails unless every output arc launched by the clock is faster at TT than at SS and faster at FF than at TT; ``make own_checks_a0`` runs it on the lane and the distributor (commit a186aa1).
On release 1.1's views (the clean run at commit d174376) it read, first entry of each arc's ``cell_rise`` table:

.. list-table::
   :header-rows: 1

   * - View
     - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - lane
     - 372
     - 251.7 to 343.4
     - 185.4 to 248.3
     - 146.8 to 194.3
   * - distributor
     - 1,300
     - 233.1 to 319.5
     - 170.5 to 226.9
     - 134.0 to 174.4

Given the lane's slow view in place of its fast one, the check failed on all 372 arcs (``view_corners: FAIL, 372 of 372 arcs``).

``make own_checks_a0`` at commit 0340250, on the build of the repeated clean run of release 1.1 (release_1_1.rst), ran the check on both partitions and passed, with the same figures as above, and ended ``own checks a0: PASS``.
