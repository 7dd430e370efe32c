r02: synthesis recipe and the lane count
========================================

r01 left the netlist over the sign-off size bar, so we compared recipes that
each test one cause, on the same RTL, and timed each netlist in OpenSTA at
ss_100C_1v60 with the functional SDC (ideal clocks, no wires, so only logic
depth is seen). The reset nets are still unbuffered there, so the asynchronous
group is left out.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Adders
     - Early ``abc -fast``
     - ABC script
     - Counted cells
     - Area (um2)
     - Worst clk slack (ns)
   * - r01 (flow set-up)
     - Kogge-Stone everywhere
     - no
     - area (delay map)
     - 132,609
     - 870,968
     - +0.96
   * - B
     - Brent-Kung
     - no
     - area (delay map)
     - 118,945
     - 811,537
     - +1.54
   * - C
     - Brent-Kung
     - yes
     - area (delay map)
     - 106,539
     - 764,157
     - +0.44
   * - D
     - Brent-Kung
     - no
     - speed (``&nf``)
     - 71,637
     - 787,524
     - -6.22
   * - E
     - Kogge-Stone in ``uqa_eq*``, Brent-Kung elsewhere
     - yes
     - area (delay map)
     - 109,298
     - 770,542
     - +1.29

D shows why the flow needs the delay map: ``&nf`` turns the slicer's adders
into chains of ``maj3`` cells (12 in a row at 0.73 ns each) and misses by
6.2 ns. C saves the most cells but leaves the equalizer's lane sum with 0.44 ns
before wires. The equalizer holds every path that needs a fast adder, so E
keeps Kogge-Stone there alone and lets the early ``abc -fast`` tidy the rest.
E is the flow's recipe from here on.

Lane count. With recipe E, ``LANES`` = 5 gives 117,235 counted cells (the
equalizer grows from 56,811 to 64,760) and 122,808 instances, against 109,298
and 114,513 at 4 lanes. Four lanes come nearer the planned 40,000 instances and
meet the throughput (``bench_eq_msym_s`` = 13.34), so ``LANES`` = 4.

The count is still far from the plan. We cut no function and add nothing to
reach a size, so the corrected planned size of the block is about 115,000
instances after synthesis (109,000 logic cells, 0.77 mm2 of standard cells),
and the floorplan's core follows from that area. The 80,000-cell ceiling of the
limits is kept: 109,298 logic cells are within the 120,000 it allows after
synthesis.
