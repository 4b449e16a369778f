The top's M8 straps at half the M9 pitch
=========================================

The first clean ``make signoff SIGNOFF_ARGS="-j 12 --record"`` for release 1.1 ran in a fresh clone of commit 6c557fc with an empty build folder.
The lane and the distributor gave SIGNOFF PASS, and both revisions' own checks passed, flat timing included (hold at FF +1.3 ps in A0 and +1.7 ps in B0, the FFT inputs into the distributor now +16.9 ps: flat_hold.rst).
The top of both revisions gave SIGNOFF FAIL on the drop check alone:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 428 s
           fail drop/VDD: 2.0017 % (at most 2), 14 mV at rebuffer2556 (157.734, 34.56)
   SIGNOFF FAIL top (not signed off): 28 passed; failed: ir; ...
           fail drop/VDD: 2.0023 % (at most 2), 14 mV at rebuffer2556 (157.734, 34.56)
   SIGNOFF FAIL top_b0 (not signed off): 29 passed; failed: ir; ...

VSS read 1.70% in both.
The other figures of that run: lane +30.3 ps setup, +5.7 ps hold, 35.77 mW; distributor +74.9 ps, +7.4 ps, 8.58 mW; top +16.4 ps, +3.0 ps, 86.27 mW; top_b0 +19.5 ps, +1.8 ps, 86.26 mW.

Where the drop builds up
------------------------

The lowest VDD nodes lie on one rail, in the channel between lanes 1 and 2 (x = 149.47 to 159.41 um), on the two rows just under the lanes' south edge, which lie in the lanes' halo and so exist only in the channel (``ir/VDD.voltage.csv`` of the top's run, M1 nodes, mV):

.. code-block:: text

   y = 35.64 (channel rows, fillers)  150.6:691.4 ... 157.7:691.4
   y = 35.10                          150.6:690.8 ... 157.2:689.1
   y = 34.56 (rows in the halo band)  150.6:690.1  153.8:687.6  155.5:686.7  157.7:686.0  158.3:686.0
   y = 34.02 (strip rows, full width) 149.2:690.6  154.8:688.3  159.5:690.0

The rail at y = 34.56 is 7.8 um long and is fed only at its west end, where the VDD strap of M7 crosses it at x = 150.92; the M7 straps' pitch of 10.688 um drifts against the lanes' pitch of 78.192 um, so this channel's pair stands at its west edge.
Repair had put buffers at its east end, and the rail lost 4.1 mV along its length; but the grid above it was already 8.5 mV down (691.5 mV over the channel), which is most of the 14 mV.

Trials
------

Each trial rebuilt A0's top from the clone's partitions and was judged at global route first.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - no rows in the three channels between lanes (1,290 row pieces)
     - setup at global route -54.2 ps, against -4.8 ps in the clean run: the tree reached lane 2's loop filter 38.6 ps later at the launch than at the capture; the route stopped at the stage's check
     - no
   * - an M5 strap pair down the middle of each channel, at the lanes' pitch, joined to the rails
     - setup at global route -33.1 ps (63.6 ps of skew in lane 2's loop filter); the straps also ran to the die's south edge and shorted four FFT pins
     - no
   * - M8 straps 3.2 um wide
     - refused by the grid generator: M8 is at most 2.0 um wide
     - no
   * - M8 straps at half the pitch, 5.4 um, 1.6 um wide and 1.1 um apart
     - routed setup +15.3 ps and hold +5.0 ps at FF in the flow, 0 routing markers; sign-off's drop check (``--only ir``) 0.94% on VDD and 1.05% on VSS
     - yes, commit d174376

With M8 at half the pitch the lanes' nodes sit at 0.6968 V (0.47% down, against 0.6903 V and 1.39% in the clean run), the worst VDD node is a strip cell beside the channel, 0.6934 V, and the worst VSS node is the die's north-west corner, 7.4 mV.
The rail in the channel between lanes 1 and 2 is still fed from one end; it no longer sets the figure, but it is where the drop would grow first.
The M9 straps, which are the block's supply pins, and the bumps are unchanged.

Result
------

Release 1.1's clean run at commit d174376 (release_1_1.rst) read the top's drop at 0.94% on VDD and 1.05% on VSS in both revisions, against the top's 2.0%, and the top and B0 gave SIGNOFF PASS with setup +22.0 ps and hold +1.9 ps (A0) and +1.6 ps (B0).
The lanes' and the top's shares add to 1.47% at most, against the requirements' 3%.
