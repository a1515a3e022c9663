p3: test controls in the flow's timing
======================================

The flow reads the SDC with no mode, so that ``scan_en`` and ``test_mode`` stay free and repair sees the shift paths. In p2 they were
then timed at the functional period. At the top ``scan_en`` passes the hub's buffer tree before it reaches the partitions, whose
timing view asks 4.47 ns of setup at that pin:

.. code-block:: text

   worst slack max -5.37
   tns max -743

Both controls change only in shift mode, whose clocks run at 40 ns, and sign-off holds them constant by case analysis in func. In the
flow alone they now get four core periods for setup, with the hold check kept at the launch edge
(``set_multicycle_path 4 -setup -from $test_controls``, ``-hold 3``). Sign-off never reads these lines.

.. list-table::
   :header-rows: 1

   * - level
     - p2 WNS / TNS
     - p3 WNS / TNS
     - worst endpoint in p3
   * - ``pcc_engine``
     - -0.10 / -3.86 ns
     - +0.89 / 0 ns
     - ``u_window`` read into ``u_window_unit.b_word[23]``
   * - ``pcc_bank``
     - -5.37 / -743 ns
     - +0.12 / 0 ns
     - ``u_ring_node`` clock-gate test enable (crossing bound); functional worst +0.48 ns into ``u_stream_counter``

Not run: clock tree, hold repair, routing. Clocks are ideal and the SRAM output paths carry the kit's access time, so the window read
with +0.89 ns is the path to watch once the tree is built (the plan wants SRAM clock pins no later than their output registers).
