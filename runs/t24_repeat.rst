Trial t24: where two builds of the same top part
=================================================

Releases 1.6 and 1.7 built the top from the same flow ahead of its route stage, yet release 1.7's top had 2,451 trunk-rule nets
against 2,450 and 11 more cells. Their build folders (release 1.6 from a checkout at ``/work/rel8``, release 1.7 from one at
``/work/rel10``, both at 8 threads) were compared file by file. Every top result up to ``3_4_place_resized.odb`` has the same MD5
sum, the stage stamps are equal, and the logs of the detailed placement step agree line for line but for the checkout path and one
line:

.. code-block:: text

   [INFO DPL-0020] Mirrored 3813 instances      (release 1.6)
   [INFO DPL-0020] Mirrored 3814 instances      (release 1.7)

The HPWL before the mirroring step (``optimize_mirroring``, after ``improve_placement``) is the same in both, and every result after
it differs.

Runs
----

The step was run again from a copy of release 1.7's ``3_4_place_resized.odb`` in three clones of commit 757cf33, at
``.../a/rel8``, ``.../a/rel10`` and a longer path, each pinned to 2 CPUs, both through the flow's own target
(``do-3_5_place_dp``) and as a Tcl script with the step's commands. Result A is 3,813 mirrored flops (release 1.6's database, byte
for byte), result B 3,814 (release 1.7's).

.. list-table::
   :header-rows: 1

   * - runs
     - path
     - threads
     - other change
     - result
   * - flow, twice
     - ``a/rel10``
     - 8
     - none
     - A
   * - flow, twice
     - ``a/rel8``
     - 8
     - none
     - B
   * - flow
     - ``a/rel10``
     - 2, 1
     - none
     - A, B
   * - flow
     - ``a/rel10``
     - 8
     - one more environment variable of 1 or 8 characters, or of 64
     - B, A
   * - script
     - ``a/rel8``, ``a/rel10``
     - 8
     - none
     - A, A
   * - script
     - ``a/rel10``
     - 8
     - a Tcl string of 0 to 100,000 bytes made before the reads
     - B, except A at 40,000 bytes
   * - script
     - ``a/rel10``
     - 8
     - ``MALLOC_PERTURB_`` set, or address space randomization off
     - B
   * - flow, four runs
     - all three paths
     - 8, 1, 2
     - ``optimize_mirroring`` left out
     - one database in all four

A DEF written just before the mirroring step had the same MD5 sum in every script run, so detailed placement and its improvement
are repeatable, and only the mirroring step varies. The two results differ in the orientation of three adjacent flops of
``u_stream_counter/u_reference_bank`` (``g_pair[36].stored[5]``, ``g_pair[38]`` and ``g_pair[39]``, at x of about 1,241 um), which
share three nets, so that flipping one changes the gain of the others and the step keeps whichever it visits first. The order of
visits follows the process's heap: the checkout path, the thread count, the environment and the length of a string made earlier each
flip it, and uninitialized memory and absolute addresses do not. Each run with the same path, threads, environment and script gave
the same result.

Outcome
-------

The builds part at the top's detailed placement, in OpenROAD's mirroring step, whose result depends on the memory layout of the
process and not on the design. A fixed build path does not make the build repeatable, since the environment and the thread count
reach it too. Leaving the step out made the database the same everywhere, at 3,188 um (0.16%) more wire length, but it was not
taken into the flow: it would change every later result, later steps were not tested for the same sensitivity, and the cause lies
in the tool. The flow is unchanged.

A rebuild can be compared with a release by the MD5 sums of the final netlists and DEFs, which the hand-off collection writes to
``build/handoff/final.md5`` from release 1.8 on. The sums below were given for a second clean build of commit 757cf33 on another
machine (``make -j2 NUM_CORES=8 signoff``, 158 minutes), and release 1.7's folder, read again here, has the same:

.. list-table::
   :header-rows: 1

   * - file
     - MD5 sum
   * - ``pcc_engine`` ``6_final.v``
     - 7a9eff3ea1a21ddd1ab57580d65ff691
   * - ``pcc_engine`` ``6_final.def``
     - 0d734f633008eae739dd16d61270daf5
   * - ``pcc_bank`` ``6_final.v``
     - 5ddfa630cfea1406266b07bbd2e052ee
   * - ``pcc_bank`` ``6_final.def``
     - 6724739231ae1eaae493566f35c09afe

Release 1.6's partition has the same sums as release 1.7's. Its top has ``f02538c617e74191e4d24a0f9575a39e`` and
``ce8cd537bad7f30b6e13905450f5064c``.
