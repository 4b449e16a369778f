Distributor congestion
======================

The first distributor (commit f27bab7, SELECT_REACH 32) decoded the 32 select codes into 1,024 one-hot selects once, as the specification then said, and shared them with all 20 bit planes.

Run
---

Placed at 283.8 by 15.9 um, 57.4% utilization, the strip's global route left 8,980 crowded gcells:

.. code-block:: text

   M2  107 %   M4  110 %   M6  118 %   worst gcell 214 % of its tracks

Placement also added about 4,000 buffers to the select lines.

Diagnosis
---------

The 1,024 decoded select lines run the length of the strip, so every vertical cut carries more wires than the 640 input bits that the bit-plane order was meant to keep local (review finding DR-12).
Synthesis merged even a per-plane copy of the decode back into one.

Fix
---

Each plane became a module of its own (``trb_select_plane``) that selects straight from the 160 registered code bits, kept as a unit by synthesis.
Only the code bits then run along the strip.
The larger network set the reach again (see the record of the first synthesis), and at 26 the strip is 277.8 by 19.7 um.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells placed
     - Utilization
     - Crowded gcells
     - Setup WNS, slow corner
   * - f27bab7
     - 18,124
     - 57.4%
     - 8,980
     - +72 ps
   * - 89bcdf4
     - 20,607
     - 51.0%
     - 0
     - +78 ps

The router reports 2.7% of the strip above 100% of what detailed routing can fill, and its busiest gcell at 86% of its tracks.
The congestion picture is ``distributor_congestion.png``.
Detailed routing of the distributor has not been run.
