Flat hold on the FFT inputs
===========================

Flat timing across the three levels missed hold at FF on the landing pins' build (landings.rst): A0 by 3.4 ps (total -554 ps) and B0 by 2.7 ps (total -284 ps), on FFT inputs into the distributor's input registers, while the top's sign-off read +1.8 ps (A0) and +1.1 ps (B0).
This record finds two causes, one in the check and one in the layout, and gives the fix of each.

What the check timed
--------------------

The check read each level's netlist and one parasitics file from the flow's build folders, and its port budgets counted from the clock pin nearest the mean arrival of every register of the flat design.
That mean includes the partitions' registers, which the top's sign-off leaves out when it chooses its reference (the sign-off command's port budget procedure skips hardened blocks), so the flat budgets started 8 ps earlier than the top's (177.9 against 185.9 ps on A0).
The chip times the block by its hand-off constraints, which name the top's reference pin explicitly, so that pin is the contract the flat netlist has to meet.

The check now (commit 446cffb):

- reads each level's netlist and its slow and fast parasitics as the sign-off runs exported them (``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef`` of each level's run), each partition's at its instances, as the sign-off command's help on levels describes a flat run;
- takes the reference pins of ``clk`` and ``pclk`` from the revision's hand-off constraints (``trb_top_func.sdc``), and fails when the file is missing, names no reference pin, or names two for one clock; the top's func constraints use those pins only when the check sets them, and sign-off's runs are unchanged;
- was seen to fail on a bad input: given the top's own func constraints in place of the hand-off file, it stopped with ``names no reference pin`` and ``flat timing: FAIL``.

On the same build (landing pins, the layouts of b5625c4) it then read:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - Worst hold path
   * - A0
     - +20.1 ps
     - +2.1 ps
     - ``u_apb_bridge.apb_pready`` to ``u_apb_bridge.request`` (pclk); FFT inputs +2.4 ps
   * - B0
     - +22.4 ps
     - -1.9 ps (total -103.7 ps)
     - ``fft_data[17]`` to ``u_distributor/u_select_net.plane[17].u_plane.input_bits[0]``

So B0 still missed with the top's own reference.

Why the FFT inputs are short
----------------------------

The same input in B0, flat and through the distributor's timing view at the top's sign-off (FF, ps):

.. code-block:: text

   flat, fft_data[577] to u_distributor/...plane[17].u_plane.input_bits[28]
     clock network delay (propagated)       183.5   reference pin, a top register
     fft_data[577] (in)                     183.9
     portbuf_fft_data_577_4507/Y            198.0   top's port buffer
     u_distributor/portbuf_in_data_577/Y    212.1   distributor's port buffer
     u_distributor/hold4427/Y               222.2
     u_distributor/hold4428/Y               235.9
     data arrival                           236.0
     capture clock at the register          224.3 + 8.0 uncertainty + 5.5 hold = 237.8
     slack                                   -1.8

   top sign-off, same input
     reference pin, a top register          183.7
     u_distributor/in_data[577]             198.3
     u_distributor/clk                      123.7 + 8.0 uncertainty + 65.5 view's hold = 197.2
     slack                                   +1.1

The distributor's registers are clocked about 40 ps after the top's own registers (224 against 184 ps), so its FFT inputs need about 52 ps of data delay at FF; the top's port buffer, the distributor's port buffer and the distributor's two hold buffers give it.
Through the distributor's timing view the top read this check 2.9 ps more favourably than the flat netlist did, so the top's repair, which saw its 5 ps floor met, stopped short.

The fix in the layout
---------------------

The distributor's layout constraints now ask 6 ps more hold on its FFT inputs (``in_data``, ``in_valid``, ``in_start``: a minimum input delay of -6 ps in place of 0) than sign-off does, which covers the measured 2.9 ps step with room (commit 6c557fc).
Its sign-off constraints and timing views are unchanged, so the margin shows at the top as hold buffers inside the distributor.
In that build the distributor's hold buffers rose from 1,620 to 2,044 and its cells from 24,650 to 25,000; its routed setup at SS was +25.0 ps in the flow against +27.2 ps before.

Result
------

In the first clean run for release 1.1 (commit 6c557fc, mesh_m8.rst) flat timing passed on both revisions: hold at FF +1.3 ps (A0) and +1.7 ps (B0), the FFT inputs into the distributor +16.9 ps; setup +15.9 and +19.0 ps.
In release 1.1's run (commit d174376, release_1_1.rst) it read:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - FFT inputs into the distributor, hold
   * - A0
     - +22.0 ps
     - +2.5 ps, ``apb_pwdata[7]`` into the APB bridge
     - +13.6 ps, ``fft_data[296]``
   * - B0
     - +22.0 ps
     - +0.8 ps, ``apb_pwdata[9]`` into the APB bridge
     - +13.3 ps, ``fft_data[334]``

The top's sign-off read hold +1.9 ps (A0) and +1.6 ps (B0) in that run, and the distributor's own +7.4 ps.
The worst flat hold is now on APB inputs, which the top's own registers capture, so view and flat netlist time them alike; it is met with little to spare.
