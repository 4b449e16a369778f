Loss-of-lock flag tests
=======================

Release 1.3 adds ``STATUS.LOST`` and raises ``ID`` bits 15:8 to 0x02 (the specification's section on the loss-of-lock flag).
The reference model, the testbench's cycle model of the register file and the four-state reset check learned both, and the testbench gained the ``lost`` run, whose checks tb/README.rst lists.
The new checks were run on release 1.2's RTL, where they must fail, and on the new RTL.

Commands
--------

Release 1.2's RTL is commit 6213a0b.
Export it into a scratch folder and build the current bench on it with Verilator, with a behavioural model of the kit's clock gate cell that you keep outside the repository:

.. code-block:: sh

   git archive 6213a0b rtl design.json | tar -x -C SCRATCH/rtl12
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps --top-module trb_tb -o trb_sim \
     RTL_FILES SCRATCH/rtl12/rtl/fakeregfile_128x64.sv ICG_MODEL tb/trb_model_pkg.sv tb/trb_bench_pkg.sv tb/trb_tb.sv
   obj_dir/trb_sim +test=NAME +period_ns=0.8888

``RTL_FILES`` are the files that the exported ``design.json`` lists, under ``SCRATCH/rtl12``.
Each run starts in a folder that holds a copy of ``tb/vectors``.
The new RTL was built the same way from the checkout's own files.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - New RTL
   * - ``workload``, ``timing``, ``frames``, ``saturation``, ``commit``, ``random``
     - FAIL, 1 check each (``ID``)
     - PASS
   * - ``loop``
     - FAIL, 38 checks
     - PASS
   * - ``grid``
     - FAIL, 3 checks
     - PASS
   * - ``reset_traffic``, ``reset_min``, ``reset_apb``
     - FAIL, 5, 4 and 2 checks
     - PASS
   * - ``lost``
     - FAIL, 32 checks
     - PASS

Every run reads ``ID`` before its first test, so every run fails on release 1.2 with this line first:

.. code-block:: text

   164.015 ns ERROR ID read 0x5452011c pslverr 0

``grid`` and the reset runs fail again wherever they read the whole register map (``ERROR APB read of 0x00: 0x5452011c, expected 0x5452021c``).
``loop`` fails at every ``STATUS`` read of its lock detector part after the first clear of the count (``ERROR APB read of 0x08: 0x00000000, expected 0x000000f0``).
The ``lost`` run on release 1.2 gave, among its 32 lines:

.. code-block:: text

   ERROR lost: ID bits 15:8 read 0x01, expected 0x02
   ERROR lost: STATUS 0x00000000 after a loss in every lane, expected 0x000000f0
   ERROR lost: STATUS 0x0000000f after the relock, expected 0x000000ff
   ERROR lost: STATUS 0x0000000d after an error of magnitude 31266 against a threshold of 31265, expected 0x0000002d
   ERROR lost: the read after the loss of lane 0 gave STATUS 0x0e, expected LOCKED 0 clear and LOST 0 set
   ERROR lost: the reads across the loss did not show LOCKED falling one edge before LOST sets
   ERROR lost: no read or no clear met the core edge that sets LOST
   ERROR lost: STATUS 0x0000000e after the APB reset, expected 0x000000be

Because its reads found no access edge, the run skips the clear, disable and threshold sweeps on release 1.2.
Its core reset parts pass there, since release 1.2 has no flag to clear.

On the new RTL all twelve runs end with ``BENCH PASS``, and the ``lost`` run prints:

.. code-block:: text

   lost: an access takes effect 2 clk edges after the first one past its access-phase pclk edge
   lost: 4 reads and 5 clears met the loss edge exactly

The ``lost`` run also passed with ``+seed=1`` to ``+seed=16``, which move ``pclk`` against ``clk``, and ``loop``, ``timing``, ``saturation``, ``commit``, ``reset_traffic``, ``reset_min`` and ``random`` passed with seeds 1 to 6.

Bench fault found
-----------------

The bench's cycle model cleared a lane's lock count on a ``TIMING_n`` write.
The specification gives no such clear, and the RTL keeps the count.
With ``LOCKED`` alone it never showed, because the next large error cleared the count in both.
With ``LOST`` it did: the wrap part of ``loop`` writes ``TIMING_n`` on locked lanes, the next errors end their lock, and the design set ``LOST`` where the model expected none (``ERROR APB read of 0x08: 0x000000f0, expected 0x00000000``, 18 times).
The model now keeps the count across a ``TIMING_n`` write, as the Python model always did.

Faults made by hand
-------------------

Copies of the new RTL with one fault each in the new logic were run with ``lost`` in the simulator.
The first version of the run missed two of them, the ``>=`` compare and the lost enable term, and no other run caught them either.
The run then gained the test at the threshold and the sweeps of a loop disable and a ``LOCK_THRESH`` raise across the edge that clears the lock count, which catch both.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught
     - First ``ERROR`` line
   * - a clear beats a set at the same edge
     - yes, 15 checks
     - ``APB read of 0x08: 0x00000007, expected 0x00000087``, then every clear at the edge that sets ``LOST``
   * - no set at the edge of a ``STATUS`` write
     - yes, 15 checks
     - the same
   * - any 1 in bits 7:4 clears all four flags
     - yes, 4 checks
     - ``APB read of 0x08: 0x0000000f, expected 0x000000af``
   * - the clear takes bits 3:0
     - yes, 43 checks
     - the same
   * - the clear decoded at ``FRAME_ERR``
     - yes, 33 checks
     - ``lost: STATUS 0x000000ff after a clear of lanes 0 and 2, expected 0x000000af``
   * - a read of ``STATUS`` clears as a write
     - yes, 9 checks
     - ``APB read of 0x08: 0x000000bf, expected 0x000000ff``
   * - no core reset clear of ``LOST``
     - yes, 14 checks (13 in Verilator)
     - ``APB read of 0x08: 0x000000xf, expected 0x0000000f``, and in Verilator ``lost: STATUS 0x000000b0 after the core reset, expected 0x00000000``
   * - the loss set without the lane locked
     - yes, 12 checks
     - ``APB read of 0x08: 0x0000004b, expected 0x0000000b``
   * - the loss set without the loop enable
     - yes, 1 check
     - ``lost: disable of lane 0 at core edge 28482 with LOST due at 28484 left LOST 1, expected 0``
   * - ``LOST`` at the same edge as ``LOCKED`` (loss not registered)
     - yes, 2 checks
     - ``lost: the reads across the loss did not show LOCKED falling one edge before LOST sets``
   * - ``ID`` bits 15:8 left at 0x01
     - yes, 5 checks
     - ``ID read 0x5452011c pslverr 0``
   * - ``LOCKED`` and ``LOST`` swapped in the read data
     - yes, 41 checks
     - ``APB read of 0x08: 0x000000f0, expected 0x0000000f``
   * - the loss set at \|e\| = ``LOCK_THRESH``
     - yes, 2 checks
     - ``APB read of 0x08: 0x0000002f, expected 0x0000000f``
   * - the loss register without its core reset term
     - no
     - none

The last one cannot show at the ports.
A core reset that meets a loss lets the loss register set, but ``LOST`` clears itself at every edge of the reset, which lasts 16 cycles at least, and the loss register holds 0 from the reset's second edge on.
Only a ``rst_n`` pulse of a single edge, far below the specification's minimum, would leave ``LOST`` set.

Sign-off figures
----------------

``signoff run signoff/top.toml`` with ``--only design,bench``, then ``--only coverage`` and ``--only mutants -j 4``, each into its own scratch folder.
The earlier figures are those of release 1.2 in tb/README.rst.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3 with ``lost``
   * - design
     - PASS
     - PASS, 14 of 14 items
   * - bench (the 11 runs of ``design.json``)
     - PASS
     - PASS, 15 of 15 items, 2.9 s of simulation
   * - coverage, lines of the top
     - 99.8% (652 of 653)
     - 99.8% (661 of 662)
   * - coverage, branches of the top
     - 99.5% (373 of 375)
     - 99.5% (376 of 378)
   * - mutants of the top, all
     - 28 of 30 (93.3%), 93.3% by the design's own bench
     - 28 of 30 (93.3%), 90% by the design's own bench
   * - mutants of the top, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)

Every new line and branch is covered, by the design's own bench as well.
The top's draw holds one mutant in the new logic, a clear bit of ``LOST`` 1 stuck at 1 (``trb_regs.sv`` line 228), which the ``lost`` run of the extra bench catches.
The five survivors are those that tb/README.rst already lists, in the block buffer's write clock, the rotators' and the output staging's gate enables.

Four-state reset check
----------------------

``python3 checks/reset_xcheck.py --threads 4 --work SCRATCH/xcheck`` reads ``STATUS`` after both resets and requires ``LOST`` to be known and 0.
``LOST`` has only a synchronous clear, so without it the flag starts unknown and stays so.
On the new RTL:

.. code-block:: text

   reset xcheck: STATUS read 0x00 after reset, LOST clear
   reset xcheck: 16081 samples of 42 controls over 400 clk and 40 pclk cycles, 0 unknown
   reset xcheck: PASS

On an exported copy of the checkout whose ``trb_regs.sv`` has the ``if (!rst_n) lost <= '0`` arm taken out:

.. code-block:: text

   reset xcheck: STATUS read 0xx0 after reset in 5 pclk cycles, LOST must be 0
   reset xcheck: 16081 samples of 42 controls over 400 clk and 40 pclk cycles, 1 unknown
   reset xcheck: FAIL

Not run
-------

``design.json`` does not list ``lost``, so the sign-off bench check, the netlist runs and a release do not run it, and at a release the new-logic mutant above counts as a survivor.
The design's bench holds 11 runs of the 12 that the sign-off command allows, so ``lost`` fits there.
The netlist runs (``--only gatesim``) and the check with ``--gates`` were not run, and the lane and distributor configurations were not run again, since their RTL and benches did not change.
The bench applies no ``rst_n`` pulse shorter than the specification's minimum.
Its disable and threshold sweeps run with zero gains, so the order of the filter's update against those writes stays unchecked there, as the interface leaves it free.
