Trial t25: two builds of one commit, compared stage by stage
=============================================================

Trial t24 found that the top's detailed placement mirrored 3,813 or 3,814 flops from the same database, as the checkout path, the
thread count or the environment moved the process's heap, so that a rebuild of a release elsewhere could give another layout.
Commit 54249ee leaves OpenROAD's mirroring step out at both levels (``flow/scripts/no_mirroring.tcl``, in the detailed placement
stage's ``PRE_DETAIL_PLACE_TCL``) and pins the thread count at 7, so that two builds run side by side on the 15 cores. The same
commit also carries the dummy-load, SRAM-clock and view-derate changes of the hand-off review (design review, J3 and J4).

Runs
----

Two clean builds of commit 54249ee ran side by side from 01:34, each from an empty build folder:

.. list-table::
   :header-rows: 1

   * - build
     - checkout
     - environment
     - command
   * - A
     - ``/work/t25a``
     - the session's own
     - ``make -j2 NUM_CORES=7``
   * - B
     - ``/var/tmp/repeat/second/checkout/t25b`` (a longer path)
     - one more variable (``HUMITE_SECOND_BUILD``)
     - ``make -j1 NUM_CORES=7 levels``

Both logs show the step left out, once a level:

.. code-block:: text

   [INFO FLW-0901] optimize_mirroring left out

Both builds ended the top's ECO round at 03:54 (the dates in the two extractions lie 4 s apart), and build B then wrote the top's
views and ended. Build A had passed the partition's sign-off (``SIGNOFF PASS pcc_engine: 30 passed``, setup +0.158 ns, hold +0.041 ns) and was stopped during the top's
sign-off, to give the cores to the release build (release 1.9). Its clock and timing figures are therefore not recorded here.

Comparison
----------

Every file of ``results/`` of both levels, in the base and the ``eco`` variant (44 and 45 base files, 14 and 14 ``eco`` files), was
compared by MD5 sum. All are equal but these:

.. list-table::
   :header-rows: 1

   * - files
     - difference
   * - ``1_1_yosys_canonicalize.rtlil``, ``1_2_yosys.v``, ``mem.json``
     - the checkout path in source attributes; equal with the path replaced
   * - ``6_final.spef``
     - the ``*DATE`` line
   * - ``6_1_merged.gds``, ``6_final.gds``
     - the structures' time stamps; KLayout's ``LayoutDiff`` finds the final layouts of both levels the same (335 and 434 cells)
   * - ``5_1_grt.odb`` of both levels
     - the database file only: DEFs written from both are byte for byte the same

The files that a rebuild is compared by are equal:

.. list-table::
   :header-rows: 1

   * - file
     - MD5 sum, builds A and B
   * - ``pcc_engine`` ``eco/6_final.v``
     - 8321f40b3398...
   * - ``pcc_engine`` ``eco/6_final.def``
     - 532155458920...
   * - ``pcc_bank`` ``eco/6_final.v``
     - ead3aa64c162...
   * - ``pcc_bank`` ``eco/6_final.def``
     - cfb53c951c11...

Every step after detailed placement that runs threads or walks a container (the clock tree and its balancing, global route with its
repair and antenna rounds, the trunk and main detailed routes, the ECO round with its extraction by sign-off, fill and the views)
gave the same result in both builds, so no further step was changed.

Outcome
-------

With the mirroring step left out, two builds at different paths and environments at the pinned thread count give the same layout
at both levels. Only one extra variable and one other path were tried, and both builds ran at the same time on the same machine. A
build at another thread count is not expected to repeat this one (trial t24). The release's own pair of builds is recorded with
the release.
