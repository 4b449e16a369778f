Clock gate checks in the testbench
==================================

Clock gating is a requirement, so a mutant that leaves a gate open (test enable stuck at 1 or inverted, the registered valid stuck at 1, the reset term in the enable) changes the design, even where no port shows it.
Before this change such mutants survived and were listed as changing only power.

Fix
---

The testbench binds a check to each clock gate: in func mode, at every clk edge where the enable that the specification gives the gate is low, the gated clock must not pulse and its registers must not change, and the clock must pulse where the enable is high.
A further check holds every kit clock gate cell's test enable equal to ``scan_en``.
The sign-off design check refuses a bench that reaches inside the design (``bench/inside: 30 places where the bench reaches inside the design``, seen on the first try), so the checks run in an extra bench of each configuration, which counts for coverage and mutants but not at a release.
The check was seen to fail on 23 hand-made copies of the RTL with one gate fault each (test enable stuck or inverted, the distributor's valid stuck at 1, reset terms dropped or inverted, window, output and data gates stuck open, register decodes made too wide), in Verilator and in the simulator.
Its first version failed on the design as well, through a 7-bit overflow of its own window decode, which was widened to 8 bits.

Results
-------

Mutant scores of the sign-off command, all mutants and control mutants, with the bars at 85% and 70%:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - lane
     - 96.7%, 85%
     - 100%, 85%
   * - distributor
     - 96.7%, 90%
     - 100%, 95%
   * - top
     - 93.3%, 85%
     - 93.3%, 85%

The mutants check simulates each draw as a flat netlist of its level, where the checks on registers inside the levels do not exist, so in its draws only the test enable check and the port-level hold checks act.
That is why the top's score did not move.
The survivors and the reason for each stand in the testbench's own notes (tb/README.rst, Mutant survivors).
The scores above are those of the recorded sign-off runs on commit 00fe72a and later, and the clean run of release 1.0 repeated them.
At a release the extra bench does not count, and the main bench alone gave the lane 96.7% and 85% and the distributor 96.7% and 90%.
