r19: the lane output registers and clock-pin buffers through a whole sign-off run
=================================================================================

``make signoff THREADS=12 FLOW_THREADS=8 SIGNOFF="signoff run
signoff/uqa.toml --record"`` at 0ce3b80, in a new worktree whose build folder
held the synthesis, floorplan, placement, clock-tree and global-route stages
of r18's trial of 9597379 (content-equal stamps, so they were not rerun;
those stages ran with six threads). The detailed route, both ECO passes,
fill and GDS, the whole sign-off run and the project's own checks ran here
with eight threads. The flow is r18's with two changes (9597379): placement
moves each ``u_eq`` lane register whose output leaves the lane beside the
cell that drives its D pin, and the clock-tree stage gives each group of
register clock pins over 0.21 ns at ss a clock buffer of its own. Every
figure below comes from this run. ``make views`` and ``make check-views``
followed on the same final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r18 (0621182)
     - r19 (0ce3b80)
   * - placement, setup (TNS), hold
     - -1.735 ns (-6.12)
     - +0.423 ns (0), +0.375 ns
   * - clock tree, setup (TNS), hold
     - -1.776 ns (-6.74), +0.046 ns
     - -0.535 ns (-3.60), +0.062 ns
   * - global route, setup (TNS), hold
     - -0.900 ns (-12.58), -0.073 ns
     - -0.676 ns (-8.62), +0.007 ns
   * - detailed route, setup and hold with extraction
     - -0.058 ns after the first ECO pass
     - +0.219 ns (TNS 0), hold -0.009 ns
   * - first ECO pass (none), repaired / routed
     - +0.083 / -0.058 ns
     - +0.219 / +0.230 ns, hold +0.050 / +0.043 ns
   * - second ECO pass (size), repaired / routed
     - +0.090 / -0.142 ns
     - +0.230 / +0.232 ns, hold +0.050 / +0.047 ns
   * - antenna nets over the ECO rounds
     - 6, 3, 2, 1, 0 (second pass)
     - first pass 198, 33, 10, 1, 1, 1; second pass 3, 1, 0

Setup no longer degrades through the ECO reroutes. The worst endpoint after
the detailed route is lane 3's ``tap_sum_q[17]`` (+0.219 ns). The first pass
added 51 hold buffers and resized 8 cells (62 new or resized cells, 359 nets
rerouted). Its antenna rounds inserted 950 diodes, and one net
(``u_eq/lanes[0].tap_choice[34]`` on an ``o21ai_0`` input) stayed over the
rule through rounds 3 to 5; the second pass's rounds cleared it. The second
pass sized up 19 drivers of the 25 nets with pins over 0.70 ns (among them
``u_rec3``'s ``addr1[3]`` at 4.50 ns behind a ``clkbuf_1`` that the first
pass's repair had placed), 24 new or resized cells and 52 nets rerouted.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 701 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst u_rec3/u_sram/addr0[8] 0.9439 ns (at most 0.75),
                u_rec0/u_sram/addr0[7] 0.9037 ns (at most 0.75)
           fail slew/scan/ss_100C_1v60: (the same)
   FAIL  slack        48 of 49 items passed, 703 s
           fail pending/*: nothing fails under the pending row uqa:slack: remove the row
   PASS  antenna      1 of 1 items passed, 785 s
   OPEN  clocks       21 of 22 items passed, 1042 s
           fail port_skew/func/ss_100C_1v60/clk: 0.62542 ns (at most 0.5), u_eq/taps[19][27]$_DFFE_PP_/CLK
                at 10.18, mean 9.554; 1 of 82 port registers over
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  lvs          11 of 11 items passed, 1629 s
   PASS  routing      6 of 6 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 2895 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uqa (not signed off): 26 passed; failed: slack; open: clocks, electrical;
                not applicable: frozen, rebuilt, levels, faults, record

The other checks pass too: lock, design, bench, size, coverage, structure,
crossings, equiv, placement, mutants, gatesim, power, parasitics, corners,
grid, constrained, exceptions, sdc, macros, rtl and goals.
``runs/signoff.csv`` holds this run's figures (``--record``): setup slack
+0.2315 ns, hold slack +0.0467 ns, 7.41 m of wire, 153.15 mW. Static IR drop
is 0.45% (8.12 mV) on VDD and 0.46% (8.21 mV) on VSS.

Setup and hold now pass at every corner in both modes. The slack check fails
only on its stale pending row, which is removed. The clock-pin slew at tt,
open since r16 on 116 pins, passes: the clock-tree step of 9597379 took it.

Electrical misses
~~~~~~~~~~~~~~~~~

All seven slow pins are record SRAM address inputs (``u_rec0`` and
``u_rec3``, ``addr0[5]`` to ``addr0[8]`` and ``addr1[2]``). Each net is
driven by a ``buf_16`` (or ``clkbuf_16``) 700 to 800 um from the SRAM pin and
carries no or few diodes, so the wire itself makes the slew. The flow's own
check after the second pass saw one of them over the limit
(``addr0[8]``, 0.94 ns), since the second pass sizes drivers and its drivers
were already the strongest. The ECO's buffer step, which puts a buffer beside
the far loads of such a net, was not enabled in either pass. Splitting these
nets earlier, for example by a wire-length limit in the repairs, was not
tried.

Port skew
~~~~~~~~~

The one port register over the bar is the head of scan chain 3,
``u_eq/taps[19][27]``, which takes ``scan_in[3]``. Its clock runs through the
unit gate of ``u_eq`` and the gate of its tap group, 0.63 ns later than the
mean of the 82 port registers. The scan stitching picks chain heads by
position alone, and a head behind nested clock gates was not avoided.

Own checks
----------

``make own-checks`` on the final database (it failed on rc-correlation
alone):

.. code-block:: text

   RESULT scan_shift 8 8 PASS
   RESULT four_state 1 200 PASS
   RESULT idle_power_ratio 0.0944 0.15 PASS
   RESULT rc_correlation 47.4% >=90% FAIL (10400 of 21932 nets over 100 um within 10%,
                                          median error +9.70%, Pearson 0.966)
   RESULT stage_margins 0 0 PASS         (no endpoint fails setup at sign-off)
   check_floorplan: 0 failures
   PASS power_sources

The run used r08's table, as r18 did. The table fitted to r18's final route
(04add1e, runs/r20-rc-refit-trial.rst), checked afterwards on this route,
which its fit never saw, reads 74.7% of 21,932 nets (median -0.84%, 90th
percentile 16.6%, Pearson 0.972). The target is 90%, so both figures are
misses.

Views
-----

``make views`` wrote every view. ``make check-views`` fails on the timing
model alone, exactly as on r18. The files, both constraint sets, the
netlists, the abstract's 232 signal pins (each on its edge and layer), its
power pins and obstructions, and the GDS labels all pass.

.. code-block:: text

   FAIL model slow: 813 port figures against the block without derates, as write_timing_model
        times it, 22 off by more than the bar, largest difference -225 ps at slow reg_rdata[2]
        clock_to_output rise (reg_clk rise)
   FAIL model typical: ... 20 off by more than the bar, largest difference -123 ps
   FAIL model fast: ... 20 off by more than the bar, largest difference -83 ps
   FAIL derates slow: 813 port figures against the block with the constraints' derates,
        813 off by more than the bar

The 62 figures without derates are the ``reg_irq`` and ``reg_rdata``
clock-to-output arcs, whose port buffers placement put 300 to 776 um from
their pins. The placement step of 04add1e moves them beside their pins; it
has not reached a layout with views yet. The model carries no derates, so the
comparison with derates fails on every figure.

Not done
--------

The run started from stages made with six threads, so it is not a release
run from an empty build folder, and no tag was made. The electrical and
port-skew misses are listed in ``signoff/pending`` with this run's figures.
