==================================
Staurolite-ROC Timing Constraints
==================================

Staurolite-ROC is timed from one core clock pad, four clocks divided from it and one asynchronous ring clock. The
constraints are kept in ``constraints/``, one SDC file for each sign-off mode. ``roc_chip_func.sdc`` is also the SDC
of the implementation flow, and ``roc_chip_mbist.sdc`` reads it and adds the BIST case. The budgets at the pins are
those of the Staurolite-ROC Interface, Section 1, and the clocking is that of the Staurolite-ROC Specification,
Section 3.

1. Modes
========

Each mode is selected by case analysis on the test pins, as listed below.

================  ==============================  =============  ================  =================================
Mode              File                            ``test_mode``  ``test_scan_en``  Other case analysis
================  ==============================  =============  ================  =================================
``func``          ``roc_chip_func.sdc``           0              0                 none
``scan_shift``    ``roc_chip_scan_shift.sdc``     1              1                 ``rst_n`` at 1
``mbist``         ``roc_chip_mbist.sdc``          0              0                 ``A_BIST_EN`` at 1 on every macro
================  ==============================  =============  ================  =================================

2. Clocks
=========

2.1 Functional and BIST Modes
-----------------------------

The clocks of ``func`` and ``mbist`` are listed below. The divided clocks are generated from ``core_clk`` with the
edges of ``core_clk`` numbered from 1 (first rising edge at 0 ns). A clock gate passes one whole ``core_clk`` pulse,
so ``div2_clk`` and ``div4_clk`` are high for 4.854 ns. The forwarded clocks are declared on their output ports, so
they include the toggle register and the output pad, and the data at the pixel, timing and link pins counts from the
clock edge at the pin.

============  ===========================================  ===========  =========  =====
Clock         Declared on                                  Period (ns)  High (ns)  Edges
============  ===========================================  ===========  =========  =====
``core_clk``  port ``core_clk``                            9.708        4.854      -
``div2_clk``  ``GCLK`` of ``u_core/u_clocks/u_div2_gate``  19.416       4.854      1 2 5
``div4_clk``  ``GCLK`` of ``u_core/u_clocks/u_div4_gate``  38.832       4.854      1 2 9
              and of ``u_gate_lanes_div4``
``lnk_clk``   port ``lnk_clk`` (from ``lnk_clk_q``)        19.416       9.708      1 3 5
``pix_sclk``  port ``pix_sclk`` (from ``pix_sclk_q``)      38.832       19.416     1 5 9
``ring_clk``  port ``ring_clk``                            100.0        50.0       -
============  ===========================================  ===========  =========  =====

The ring node is clocked through ``u_ring_clock_mux``, whose select is ``test_mode``, so with ``test_mode`` at 0 it
sees ``ring_clk`` and the mux stops ``core_clk``. The unit clock gates and the level-2 gates pass their master clock
and need no clock of their own.

2.2 Scan Shift Mode
-------------------

In ``scan_shift`` the only clock is ``core_clk`` on its port, with a period of 40.0 ns. Every clock gate passes it,
and the ring node takes it through the clock mux, so every register is on it.

2.3 Margins
-----------

The margins below apply to every clock in every mode. Both macros and the pad cells have slow and fast Liberty
views, so no instance is timed by a typical view alone and no 10% derate is set. The fast corner is 1.32 V and
-40 C for the standard cells and pads, but the SRAM macros are timed in it with the kit's fast view at -55 C
(``fast_1p32V_m55C``), the nearest that the kit has, because it gives the macros no view at -40 C.

==========================================  ====================================
Item                                        Value
==========================================  ====================================
Setup uncertainty                           0.30 ns
Hold uncertainty                            0.05 ns
Derate, late, cell and net delays           1.05 (clock and data)
Derate, early, cell and net delays          0.95 (clock and data)
Load on every output                        5 pF
Driver of every input, clocks included      ``sg13g2_buf_4``
==========================================  ====================================

3. Port Budgets
===============

The budgets of ``func`` and ``mbist`` are listed below. Each is the external delay against the rising edge of the
reference clock at its pin, and the minimum external delay is 0 ns on every port.

====================================================  ===  ============  ========  ========
Ports                                                 Dir  Reference     Max (ns)  Min (ns)
====================================================  ===  ============  ========  ========
``pix_din[31:0]``                                     in   ``pix_sclk``  18.0      0.0
``pix_swap``                                          out  ``pix_sclk``  17.0      0.0
``tim_marker``, ``tim_init_req``                      in   ``pix_sclk``  16.0      0.0
``tim_init_ack``, ``tim_busy``, ``tim_error``         out  ``pix_sclk``  16.0      0.0
``lnk_dout[23:0]``, ``lnk_valid``                     out  ``lnk_clk``   8.7       0.0
``ring_din``                                          in   ``ring_clk``  45.0      0.0
``ring_dout``                                         out  ``ring_clk``  45.0      0.0
====================================================  ===  ============  ========  ========

In ``scan_shift`` every data input (``pix_din``, ``tim_marker``, ``tim_init_req``, ``ring_din``) and every output,
``pix_sclk`` and ``lnk_clk`` included, has a budget of 16.0 ns with a minimum of 0 ns against ``core_clk``. ``rst_n``
has no budget, since it is asynchronous (Section 4). ``test_mode`` and ``test_scan_en`` are held by case analysis in
every mode.

4. Exceptions
=============

The constraints hold no multicycle path and no false path inside one clock. Every exception is listed below with its
reason and with the check or test that covers what the timer cannot see.

===  ==============  ====================================  ====================================  ====================================
No.  Mode            Constraint                            Reason                                Covered by
===  ==============  ====================================  ====================================  ====================================
E1   func, mbist     ``test_mode`` and ``test_scan_en``    Operating values of the test pins.    ``scan_shift`` times the other value
                     at 0                                  The ring node runs on ``ring_clk``,   of both pins
                                                           the reset synchronizers are in the
                                                           path and every gate follows its
                                                           enable.
E2   func, mbist     ``div2_clk`` and ``div4_clk`` on the  Each is a gated ``core_clk`` pulse    the Staurolite-ROC Specification,
                     gate outputs in ``roc_clocks``        every second or fourth cycle. The     Section 3.1, and the testbench run
                                                           edges follow from the phase counter   resets, which checks that
                                                           that drives the gate enables.         ``pix_sclk`` and ``lnk_clk`` keep
                                                                                                 their phase
E3   func, mbist     ``set_max_delay`` 19.416 ns into the  Ring and core meet only at            sign-off check crossings
                     core and 9.708 ns out of it,          ``roc_sync`` inputs (request,         (synchronizer entries for the four
                     ``-ignore_clock_latency``, and        acknowledge, core reset bit,          controls, qualified entries for the
                     ``set_false_path -hold`` between      ``core_in_reset``) and at request     held fields). The fields are
                     ``ring_clk`` and ``core_clk``,        and answer fields that are held       registers that change only outside
                     ``div2_clk``, ``div4_clk``, both      while the handshake holds its         the handshake (the packet register
                     ways                                  request or acknowledge high. The      of ``roc_ring_node``, the answer
                                                           core reads the request fields only    registers of ``roc_regs``), as the
                                                           after the request has passed both     Staurolite-ROC Interface, Section
                                                           stages of its ``core_clk``            5.2, requires
                                                           synchronizer, two periods after it
                                                           reaches the first.
E4   func, mbist     ``set_max_delay`` 9.708 ns            ``rst_n`` has no clock and reaches    sign-off check crossings (reset
                     ``-ignore_clock_latency`` and         only the asynchronous inputs of the   entry), testbench run resets
                     ``set_false_path -hold`` from         three reset synchronizers. The bound
                     ``rst_n``                             lets every domain see the assertion
                                                           within one cycle.
E5   scan_shift      ``test_mode`` and ``test_scan_en``    Shift values of the test pins. Every  the scan shift simulation through
                     at 1                                  register is on ``core_clk`` and       every chain
                                                           every gate is open.
E6   scan_shift      ``rst_n`` at 1                        The tester keeps ``rst_n`` released   the scan shift simulation through
                                                           during shift. With the synchronizers  every chain, which holds ``rst_n``
                                                           bypassed a low ``rst_n`` would clear  high
                                                           the chains. Its paths into the reset
                                                           synchronizers are timed in ``func``.
                                                           The path through the test-mode
                                                           bypass to the asynchronous reset
                                                           pins is timed in no mode.
E7   mbist           ``A_BIST_EN`` at 1 on every macro     The macros take the BIST port. The    sign-off timing of ``mbist`` and
                                                           Liberty has no arc on ``A_BIST_EN``,  ``func``, and the testbench run
                                                           so no path changes.                   mbist
===  ==============  ====================================  ====================================  ====================================

5. Flow Use
===========

The flow reads ``roc_chip_flow.sdc``, which reads ``roc_chip_func.sdc`` and then changes two things for place and
route only. ``test_scan_en`` is left free, so that hold repair also covers the shift path from each flop to the next
one in its chain. The outputs timed against ``lnk_clk`` and ``pix_sclk`` are taken out of the flow's repair, because
with both corners loaded the latency of a forwarded clock at its port mixes the corners. Sign-off times these outputs
one corner at a time from ``roc_chip_func.sdc``. The flow reads its SDC again after clock tree synthesis with
``::clock_tree_built`` set to 1, so that the clocks it creates again are propagated. No budget depends on the built
tree, because every port is on a pad and is timed against its clock at the pin.

After the tree the flow adds fixed delay chains where the port timing is structural (``flow/post_cts.tcl``), as listed
below.

==============================  =============================  ======================================================
Where                           Chain                          Reason
==============================  =============================  ======================================================
Output pads on ``lnk_clk`` and  9 ``sg13g2_dlygate4sd3_1``     the data pads must change after the forwarded clocks,
``pix_sclk`` (29 pads)                                         whose registers drive their pads directly
Clocks of the ``lnk_clk`` and   4 ``sg13g2_dlygate4sd3_1``     the registers sit on the root branch, 2.6 ns ahead of
``pix_sclk`` registers                                         the other port registers in ``scan_shift``
Root of the ring node's tree    1 ``sg13g2_dlygate4sd3_1``     1.4 ns ahead of the other port registers in
                                                               ``scan_shift``
Data input pads (35 pads)       8 ``sg13g2_dlygate4sd3_1``     in ``scan_shift`` inputs are timed against
                                                               ``core_clk`` at its pin, 3 to 5 ns ahead of the
                                                               registers behind them
Core reset synchronizer clock   3 ``sg13g2_dlygate4sd3_1``     the synchronizer sits on the root branch, ahead of
                                                               the gated registers whose removal it must meet
==============================  =============================  ======================================================

Run F2 used 5 cells in each output chain and 6 in each input chain, without the register and ring clock delays
(``runs/first_full_pass.rst``).
