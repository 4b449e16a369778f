RTL freeze
==========

The RTL is frozen at commit 533a585, the last change to ``rtl/``.
Every level had then been routed to GDS, the lane and the distributor had passed whole sign-off runs on it, and the benches covered 99.8% of the lines and 99.7% of the branches at the lane's run (100% and 100% at the distributor's).
From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded in this folder.

The changes that the first full pass called for, each with the report that asked for it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report
   * - 89bcdf4
     - select codes decoded in each bit plane, SELECT_REACH 26
     - the distributor's global route, 8,980 crowded gcells (distributor_congestion.rst)
   * - 7866597
     - APB request raised in the access phase
     - the bench's ``reset_apb`` run, a write just after ``rst_n`` rose ended with PSLVERR
   * - 533a585
     - each plane's select position summed in 5 bits, SELECT_REACH 28
     - the distributor's sign-off ``rtl`` check, whose RTL reader was killed at 40 GB (first_synthesis.rst)

Frozen outlines
---------------

The outlines that the utilization targets gave are frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Utilization at placement
   * - lane
     - 64.800
     - 119.500
     - 7,743.6
     - 53.8% (target 53%)
   * - distributor
     - 277.776
     - 19.710
     - 5,475.0
     - 51.9% (target 50%)
   * - top, revision A0
     - 333.936
     - 160.920
     - 53,737.0
     - 73.4% with the partitions
