Trials t10 and t11: long clock inputs and spread leaf groups
============================================================

Release 1.1 missed the clock slew limit at 8 tree pins and the flat skew target by 0.129 ns (:doc:`r2_release`). Both ends of the
flat spread were SRAM clock pins, and so were the worst slew pins. t10 took the tree stage's SRAM clock buffers and split leaves apart
on release 1.1's placement, in a scratch folder, with the partition routed to its base variant and judged with sign-off's
parasitics of it. The commit is 9f5c361.

Diagnosis
---------

The project's clock slew check on release 1.1, slow corner:

.. code-block:: text

   buffer       23650      0.867  u_engine0/u_coef_even_u_macro_clkbuf/A
   over       0.867 ns  u_engine0/u_coef_even_u_macro_clkbuf/A (buffer)
   over       0.553 ns  u_engine0/clkbuf_2_1_0_u_sequencer.address_clk_near/A (buffer)

The tree stage's log of that run:

.. code-block:: text

   u_coef_even/u_macro: clock from clknet_4_2_0_clk_regs by u_coef_even_u_macro_clkbuf, read registers from 2.576743

The tap was chosen by its distance from the macro's origin. ``u_coef_even`` is mirrored (MX), so its origin lies at the bottom edge
and its clock pins on the top one, 137 um higher. The tap's driver ``clkbuf_4_2_0_clk_regs`` stood at (326, 291) um and the buffer at
(352, 748) um, across ``u_window`` and ``u_coef_even`` itself: a 480 um wire into one ``sg13g2_buf_8`` input. On placement estimates
the same pin read under 0.35 ns, so neither the tree stage nor the repair saw it. The split leaf ``_near`` is the twin of a leaf whose
loads span more than 400 um. It takes the same input net as the leaf and stands amid its own loads, about 500 um from that net's
driver.

The flat arrivals of release 1.1 (slow corner) put the registers alone at 3.513 to 4.079 ns (0.566 ns). The SRAM clock pins lay
outside that band at both ends: ``u_window`` at 3.405 to 3.449 ns and ``u_coef_odd`` at 3.481 to 3.525 ns (the tree balance holds
each SRAM 0.1 ns ahead of its earliest read register), and ``u_coef_even`` at 4.090 to 4.134 ns behind the long wire. The top
balances its hub registers to the partition's latest clock pin from the partition's timing view, so the late ``u_coef_even`` also
pulls the hub later.

Fix
---

- The distance to a tap counts from the buffer's spot, 15 um outside the clock pins' edge, to the nearest cell on the tap's net.
- A clock input more than 250 um from the nearest cell of its net gets ``sg13g2_buf_8`` repeaters at even steps on the line between
  them, for an SRAM clock buffer and for a split leaf's twin alike.
- ``BALANCE_SRAM_LEAD`` 0.1 -> 0.0 ns in the partition: an SRAM's clock pins are padded up to its earliest read register. The SRAMs'
  read paths had 0.829 ns or more of slack at the slow corner in release 1.1.

Results
-------

The tree stage chose taps 199, 226 and 127 um from the buffers of ``u_coef_even``, ``u_coef_odd`` and ``u_window``. On placement
estimates the balance target rose from 2.734 to 2.824 ns and its pads from 247 to 409 cells, since the repeated twins became the
latest registers. The stage's repair ended at a worst setup slack of 0.00 ns and hold of +0.04 ns (release 1.1: +0.01 and +0.05 ns). A first run of the stage
had lost the fanout-limit split of the tree stage in editing and was discarded.

The partition alone, routed base variant, sign-off's parasitics of it, slow corner, func mode, with the project's checks in their
partition scope:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 build (before)
     - t10
   * - worst clock slew (ns)
     - 0.784 (``u_coef_even_u_macro_clkbuf/A``)
     - 0.306 (``clkbuf_2_1_0_u_sequencer.address_clk_near/A``)
   * - clock pins over 0.5 ns
     - 2
     - 0
   * - first clock arrival (ns)
     - 2.543 (``u_window`` port B)
     - 2.696 (a register)
   * - last clock arrival (ns)
     - 3.169 (``u_coef_even`` port B)
     - 3.076 (a register)
   * - spread (ns)
     - 0.626
     - 0.380

The "before" column is the same check on the routed base variant of the release 1.2 build (commit 0648e59, whose tree stage equals
release 1.1's). t10 was stopped during its first ECO round, once the figures above were read, and the change went into one clean
build (release 1.3). The flat figures, the ECO rounds, sign-off and the other corners of t10 were not run.

Trial t11: pad groups at the top
--------------------------------

Release 1.2's top failed sign-off's register clock slew at typical on three ``u_rx_staging`` registers behind one balancing pad
buffer, ``clkbal_1513`` (``sg13g2_buf_4``), whose five registers spread over 566 um (:doc:`r3_release`). The tree balance puts one
leaf buffer at the middle of a padded group, and nothing bounded the group's spread. The fix (commit 615c144) cuts a padded group
wider than 400 um (half the perimeter of its box) at the widest gap along the longer side, again until every part fits, and gives each
part its own ``sg13g2_buf_4`` behind the shared pads.

t11 ran the top's tree stage alone (the tree builder and ``bank_tree_repair.tcl``, 4 threads) on release 1.2's placement, with its
partition views, in a scratch folder. The stage put in 1,578 cells for the same target of 3.671 ns (release 1.2: 1,576), and its
repair ended at the same worst slack (setup +0.19 ns, hold +0.05 ns on placement estimates). Among the eight widest leaf groups of
the result (453 to 778 um, every one driven by a buffer of the tree builder) there is no pad buffer; in release 1.2 ``clkbal_1513``
was the third widest.

The stage's result was then routed (global and detailed routing, fill, final report, 6 threads, no ECO) and judged by
``signoff run signoff/pcc_bank.toml -D variant=base -D engine_variant=eco2 --only parasitics,clocks``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 132 s
   pass slew/func/typ_1p20V_25C 108.76 ps (at most 150), u_loopstate_store/sram_write_data[30]$_SDFF_PN0_/CLK; 0 of 7972 pins over

The ECO rounds and the rest of sign-off were not run on t11, and no clean build has run with the fix; release 1.3
(:doc:`r4_release`) was built from the commit before it.
