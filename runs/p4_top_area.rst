p4 and p5: the top's own logic made smaller, then its long paths
================================================================

Sign-off's size check holds a level's synthesized cells, buffers and ties aside, to 1.5 times its planned size. The top was at 38,486
cells against 30,000 (run p2). Most of it was flip-flops for the per-pair state and 48-way read multiplexers, several of them reading
the same banks. The scheduler now shares the stream counter's and the collection's reads, the ring reads of PSTATUS and BREACH use the
counters' own read path, the dispatch count keeps 7 bits, and CONFIG and BREACH live in the 16 spare words of the loop-state SRAM
(a7fbaf3). Every bench run passed with ``block_cycles`` 257.

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p4
     - p5
   * - synthesized cells, buffers and ties aside
     - 38,486
     - 29,769
     - 29,731
   * - flip-flops
     - 9,248
     - 7,974
     - 7,975
   * - placed cells, area
     - 51,296, 956,243 um2
     - 40,652, 791,494 um2
     - 40,464, 789,251 um2
   * - utilization (target 54%)
     - 53.0%
     - 43.9%
     - 43.8%
   * - WNS, core_clk
     - +0.49 ns
     - -0.62 ns
     - +0.67 ns

The shared read in p4 put two late signals on the select of the 48-way read into the scheduler's second stage:

.. code-block:: text

   u_scheduler/s2_switch[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.07    8.70   -0.62 (VIOLATED)
   u_scheduler/s2_switch[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.08    8.56   -0.48 (VIOLATED)

The re-arm request was a gate of the ring access fields (2.70 ns into the stream counter) and the reference take a wide AND at the
port (1.73 ns). The re-arm request became a register and the read select now follows the registered reference ready. In p5 the
worst core_clk endpoint is the same register with +0.67 ns.

p4 also showed -0.96 ns on the ring node's clock-gate test enables, which the crossing bound between the clocks held to one core
period. The test controls are static in func and change only under the 40 ns shift clocks, so the flow's own timing now gives them
four core periods into the ring domain too; sign-off does not read that line. In p5 the worst bounded path has +1.75 ns.

The hub is now at 43.8% against its 54% target. Its outline was not shrunk in this run.
