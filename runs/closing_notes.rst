The sign-off command's notes on closing, against the flow
=========================================================

The sign-off command's notes on closing were corrected after its version 1.2; the correction concerns the views of a partition, which must be written one corner a session (runs/view_corners.rst).
The notes of version 1.6d, the version that made release 1.1, were read in full again on 2026-12-24, and each note that concerns ASAP7 or every kit was set against the files that build the block.
No layout stage and no sign-off run was made for this record: each row names the file that does what the note asks, and the record that shows its effect where one exists.
signoff/pending is empty, so no 'tool:' row was left to try again.

Notes that the flow follows
---------------------------

.. list-table::
   :header-rows: 1

   * - Note (section)
     - Where the flow does it
   * - Repair at the slow and the fast corner, with a hold margin (every kit)
     - ``flow/common/cts.tcl`` opens the placed database at both corners and repairs hold with each level's ``hold_margin`` (8 ps); ``flow/common/drt.tcl`` repairs the routed database to the level's hold floor (5 ps at the top, runs/flat_hold.rst)
   * - Port budgets follow the clock tree: read the constraints again once it is built (every kit)
     - ``cts.tcl``, ``grt.tcl`` and ``drt.tcl`` set ``::clock_tree_built`` and read the constraints again before any repair
   * - Sign-off reads the layout flat: constraints name ports and leaf pins only (every kit)
     - the sign-off constraints (``constraints/*/func.sdc``, ``shift.sdc``) name ports, and the top's port budgets name a register's clock pin as their reference
   * - A macro with a typical view only gets a cell derate (every kit)
     - the lane's constraints derate its buffer macros, the only macros with one view, by 10% early and late, twice the 5% of every other cell
   * - Scan ports in the RTL, and a second constraint file for shift (every kit, scan)
     - the scan ports stand in the RTL of every level; each level has ``shift.sdc`` next to ``func.sdc``, and the layout's ``flow.sdc`` leaves the scan enable free so that shift paths get hold repair
   * - Times in ps and fF; synthesis at the slow corner (asap7)
     - every constraint file is in ps; the Makefile maps to the SS views, LVT first
   * - A clock gate whose test enable is held at 1 passes no edge in the layout's timer; sign-off times its registers (asap7)
     - the shift mode holds the scan enable, and with it every gate's test enable, at 1; shift timing is judged by sign-off, which passes it at every level (runs/release_1_1.rst)
   * - Vias of a grid above M6, and resistance for M8 and M9 (asap7)
     - ``flow/top/pdn.tcl`` gives the stacks from the rails to the M7 straps a cut pitch of 0.078 um, the M6 to M7 landings over the partitions one of 0.34 by 0.08 um, M8 to M9 one of 0.114 um, and M8 and M9 the extraction rules' resistance
   * - DFFHQx4 has no scan twin (asap7, at size)
     - the Makefile's list of cells not to use holds it, and ``flow/common/scan_swap.tcl`` swaps the plain flops for scan flops
   * - The clock wire's resistance, and the macros' clock pins kept off the macro tree (asap7, at size)
     - ``cts.tcl`` sets the clock wire's resistance from one layer, takes the macros' clock pins off the clock before the tree is built and hangs them on the register tree after it
   * - Parasitics read once a corner in a session with several corners (asap7, at size)
     - ``drt.tcl`` reads the parasitics with ``-corner`` for each corner
   * - Views one corner a session, without the ports' driving cells, and from the routed level (asap7, at size; partitions)
     - ``flow/common/views.tcl``, one session a corner, from the routed database; ``checks/view_corners.py`` fails unless the views are ordered SS > TT > FF (runs/view_corners.rst)
   * - Flat timing shows hold within a block worse than the block alone (asap7, at size)
     - ``checks/flat_timing.tcl`` times the flat netlist of each revision at SS and FF; the least hold on clk there is +4.4 ps (A0) and +4.1 ps (B0), in the repeated clean run at commit 5398d12, against +5.7 ps in the lane alone and +7.4 ps in the distributor (runs/release_1_1.rst)
   * - Give the drop check the real bumps as sources (every kit, power; asap7, at size)
     - ``signoff/top.toml`` gives one source point a bump, on the block's M9 supply pins, the harsher of the two ways the notes compare; the top drops 0.94% on VDD and 1.05% on VSS (runs/mesh_m8.rst)
   * - No chain ends on a synchronizer's first stage (scan)
     - chains stay within one level and one clock and skip the reset synchronizers, which ``test_mode`` bypasses (the specification, section 'Modes, scan and clock gating'); sign-off's crossing check passes at every level

Notes that do not apply
-----------------------

- Generated clocks, clock muxes and dividers: the block has two primary clocks, ``clk`` and ``pclk``, and no generated clock.
- The stock flow's variables and files: the block is built by its own scripts in ``flow/``, so the notes on the stock flow's variables, reports and file names are met by the rows above or have no counterpart.
- The notes on the other kits, on pad rings and on UPF regions.
- The note on decap cells before detailed routing: the block fills with plain fillers (``flow/common/kit.tcl``), and meets its drop limits without decap (runs/release_1_1.rst).
