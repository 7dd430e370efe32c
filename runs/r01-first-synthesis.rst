r01: first synthesis of the complete RTL
========================================

The first synthesis of the whole design (all units, nine SRAMs, ``LANES`` = 4)
used the speed recipe from the flow's first set-up: Kogge-Stone carry
lookahead for every adder, ``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 1``. Counts
come from ``flow/cell_count.py`` on ``1_synth.v``: logic cells, flops and clock
gates, without buffers, ties, taps and fill.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Counted
     - Flops
     - Area (um2)
   * - ``uqa_eq``
     - 18,000
     - 73,364
     - 4,998
     - 432,816
   * - ``uqa_resp``
     - 6,000
     - 30,578
     - 2,901
     - 187,104
   * - ``uqa_sched``
     - 6,000
     - 12,989
     - 2,532
     - 117,155
   * - ``uqa_csr`` and ``uqa_regport``
     - 4,500
     - 5,689
     - 1,143
     - 52,349
   * - ``uqa_rec``
     - 2,000
     - 2,636
     - 368
     - 18,977
   * - ``uqa_capture``
     - 2,500
     - 1,370
     - 169
     - 8,731
   * - crossings, resets, gates, top
     - 1,000
     - 5,983
     - 1,654
     - 54,366
   * - total
     - 40,000
     - 132,609
     - 13,674
     - 870,968

The netlist held 138,722 instances. That is 3.3 times the planned 40,000 and
above the 120,000 logic cells that sign-off allows in the synthesized netlist
(1.5 times the specification's ceiling of 80,000). The standard-cell area,
0.87 mm2, is 1.6 times the plan's 0.55 mm2.

Two causes stand out. The speed recipe builds every adder, down to 4-bit
counters, as a Kogge-Stone tree, which on sky130hd gives about 1.8 times the
cells of an area mapping for 10% more area. And the units themselves are
larger than planned: the equalizer's four lanes alone map to about 13,700 cells
and the response unit's rotation lane, CORDIC, log unit and micro-reflection
search (the last two added by design-review case C1) to about 12,000 with an
area mapping. r02 takes up the recipe.
