Routed netlists proven equal to the RTL
=======================================

Why
---

Sign-off's comparison of the routed netlist with the RTL passes at every level, but in release 1.1's run (release_1_1.rst) it notes that it is not a full proof: 779 of the lane's 9,848 compare points, inside the rotators' products, and 272 of the top's 9,483, inside the loop filters' products, rest on 20,000 random cycles (runs/signoff/lane.txt, top.txt, top_b0.txt).
The project's own equivalence proof had run only in CI, on the lane's netlist after global placement.
A product is where a wrong gate can hide from random vectors, so the routed netlists needed a proof of their own.

What runs
---------

``make LEVEL=NAME routed_equivalence`` runs the same proof as CI's on the level's routed netlist (``final.v``), and ``make b0_routed_equivalence`` on B0's, with A0's synthesis stages as hints (commits ea71cbc and 5398d12).
The reference is synthesized from the level's RTL; ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides; the SRAMs and, at the top, the partitions are compared at their pins, and each partition is proven in its own level's run.
The checker matches registers through the synthesis stages rather than one to one, and at the top, which has two clocks, it does not look for glitches on clocks and resets; crossings are left to sign-off.
The checker's verdicts are kept with the tools, in tools/logs/routed_equivalence_1_1.txt.
``make signoff`` runs all four after building B0 and fails when any of them misses.
In the repeated clean run of release 1.1 at commit 5398d12 (release_1_1.rst) all four proofs passed inside ``make signoff``.

Results on release 1.1's netlists
---------------------------------

The four routed netlists of release 1.1's clean run (commit d174376) were copied out of that build and proven with the targets above, on 2026-12-24:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Compare points
     - Time
   * - lane
     - equal
     - 746
     - 14 s
   * - distributor
     - equal
     - 708
     - 5 s
   * - top A0
     - equal
     - 2,418
     - 5 s
   * - top B0
     - equal
     - 2,418
     - 4 s

The proof was seen to fail on two altered copies of the same netlists, each with one cell changed inside a product that sign-off's comparison leaves to random cycles:

- the lane's netlist with ``g_rotator[0].u_rotator._1475_``, a majority gate of the rotator's product, made a three-input AND: not equal, the target ended with exit 2 and wrote no stamp;
- the top's netlist with ``lane_logic[0].u_loop_filter._2289_``, an XOR of the loop filter, made an XNOR: not equal, exit 2.

What it does not cover
----------------------

The proof holds with ``scan_en`` at 0; the scan paths are checked by the scan shift simulation of every chain (own checks).
It compares the SRAM macros and the partitions at their pins only.
