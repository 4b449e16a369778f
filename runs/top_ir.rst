Static drop of the top
======================

The top's share of the static drop is 2.0% of 0.7 V on each supply, the partitions' 1.0% each, and they add.

Sign-off's drop check
---------------------

The first whole run of the top (commit 533a585, bumps in three rows at y = 30, 80 and 130 um) read 2.82% on VSS at the distributor's centre, with the lanes at no power because their own run had not judged that GDS.
With four rows of bumps and the lanes' own runs found (commit c45e506), it read 10.3% on VDD at the centre of lane 2 and 9.8% on VSS at the centre of lane 0:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 429 s
         fail drop/VDD: 10.343 % (at most 2), 72.4 mV at u_lane2 (208.43, 93.69)
         fail drop/VSS: 9.7767 % (at most 2), 68.4 mV at u_lane0 (58.562, 93.69)

The reading given here at the time was that each partition's whole power sat on a single node at its centre (``u_distributor,VDD,M1,146.664,13.005`` in the voltage file), and the item was kept open with a 'tool:' reason.
That described the solver wrongly: the node is joined to the centre of every shape of the partition's supply pin, and the pins were whole straps, so each strap's current entered at its mid-height and crowded the top's landings nearest it.
Once the partitions' supply pins became the pieces under the top's landing straps, sign-off's check passed, and the 'tool:' rows and the project's own check below were removed (landings.rst).

The project's own check (removed)
---------------------------------

This check stood in while sign-off's item was open, and was removed once that item passed.

``checks/top_ir.py`` builds the top's supply network from its DEF, spreads each partition's current evenly over the top's vias onto its supply pins, puts the top's own cells' power on their rails, and feeds each net at its bumps.
With the partitions at zero power it agrees with the sign-off command on the worst cell rail (1.46% against 1.25% on VDD, the same cell), and it fails on a cut via array, a removed bump and a truncated DEF.

.. list-table::
   :header-rows: 1

   * - Grid
     - Lane power
     - VDD
     - VSS
   * - M8/M9 mesh at 21.6 um (commit c45e506)
     - 35.7 mW, its own run
     - 3.25%
     - 3.65%
   * - M8/M9 mesh at 10.8 um
     - 35.7 mW, its own run
     - 2.34%
     - 2.29%
   * - M8/M9 mesh at 10.8 um
     - 17.1 mW, each macro at 2 mW
     - 1.78%
     - 1.60%
   * - M8/M9 mesh at 10.8 um, after the FFT input ECO (the top's sign-off run)
     - 17.1 mW, each macro at 2 mW
     - 1.94%
     - 1.79%

The lane's own run counts each buffer macro at its Liberty power (6.2 mW) plus 2 mW, where the requirements take 2 mW per macro, so the check uses the requirements' figure.
The mesh alone had set 2.0% and 2.6% of the first drop, and M8 and M9 carry no signal, so halving its pitch cost no routing.
Halving the pitch of the M7 straps as well left the top at -26.5 ps of setup at global route and was not kept.

What the check leaves out: the partitions' own grids, which their own 1.0% covers (lane 0.15%, distributor 0.19% in their runs), the bumps' and package's resistance, and current crowding in vias.

On the final mesh sign-off's check read 6.1% on VDD and 5.2% on VSS at the lanes' mid-height, where the whole straps put each lane's current (top_signoff.rst), and with the landing pins and the lanes at 18.0 mW it reads 1.72% and 1.53% (landings.rst).
