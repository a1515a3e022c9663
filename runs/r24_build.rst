Build r24: diodes at the inputs of the SRAMs and partitions
===========================================================

Build r24 adds an antenna diode beside each input of a hardened block (``macro_diodes.tcl`` in the partition,
``block_diodes.tcl`` at the top) and the project's antenna check on the final GDS (``make antenna``). ``make -j2 RECORD=1
NUM_CORES=7 release`` ran at commit 57485f1 in a build folder that began empty this session. It was then run again at commit
783cc97 from the top's global route.

Partition
---------

Global route put 200 diodes at the three SRAMs (55, 55 and 90) and left out 728 inputs driven by tie cells. Sign-off::

  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make antenna`` on the final GDS of the ECO variant::

  antenna pcc_engine: 0 gates over a limit

The base variant's GDS also had 0 gates over a limit (deck run 866 s).

Top
---

With a diode at every partition input (843 diodes), each gap between partitions took some 180 more cells, detailed placement
moved cells up to 225 um, and global route's overflow grew past 100,000 by extra iteration 30. That run was stopped. The top
then left out the 525 link inputs between neighbouring partitions (commit 783cc97). It placed 318 diodes, and global route
cleared its overflow at extra iteration 21 (build r23: 29), with setup +0.39 ns and hold +0.09 ns after repair.

The trunk session left one antenna violation, because ``trunk_diodes.tcl`` found no site beside ``clkbal_213/A`` (a trunk
buffer holds the east site, and the west site is outside the net's Metal1 guide)::

  trunk_diodes: no site beside clkbal_213/A for a diode
  Layer: Metal4  Cumulative area ratio:  340.62  Required ratio:  200.00 (Cumulative area) (VIOLATED)

Not run
-------

The session ended during the top's ECO round. The top's sign-off, ``make checks`` (``make antenna`` on the top's GDS among
them), scan shift, the hand-off collection and the release steps were not run on build r24. ``.ci/run`` passed on commit 783cc97
(11 passed, 0 failed).
