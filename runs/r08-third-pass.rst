r08: third pass, to GDS and the whole sign-off run
==================================================

The third pass takes the trial netlist (the RTL and synthesis script of
4a507e3, 114,513 instances) to a routed GDS and runs the whole of
``signoff run signoff/uqa.toml`` on it in both modes. It carries the chain order
of 9e24ac6 (clk, rx_clk, clk, reg_clk, clk in every chain, 32 lock-up latches).
Placement, the clock trees and the scan hold repair ran with the flow scripts of
211b586 (eight threads). Global routing ran with ``flow/grt.tcl`` of bda78b4,
detailed routing with ``flow/drt.tcl`` of 8aa6920, and fill and GDS with those of
211b586 (the stage fixes found on the way are below). The whole sign-off run
and the project's own checks ran in a checkout of bda78b4. Its RTL already has
the capture read registers of e9992bf, which this netlist lacks, so the ``rtl``
check lists them besides the register naming that 301f799 fixes.

This is a first pass, dirty on purpose: global routing ran without timing
repair and without antenna repair, and detailed routing stopped after its
second iteration. Each of these is a listed miss in ``signoff/pending``.

.. image:: r08-layout.png
   :alt: routed layout, met1 to met4

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (second pass)
     - r08 (third pass)
   * - Placed setup WNS / TNS (ns), ideal clocks
     - -1.387 / -9.6 (shift paths)
     - +0.101 / 0
   * - Placed hold WNS (ns)
     - +0.392
     - +0.392
   * - Overflow at placement (estimate, ten rounds)
     - not run
     - 33,061 (met2 26,271)
   * - Setup after the tree, func: WNS / TNS (ns), endpoints
     - -4.70 / -30.4, 27
     - -0.778 / -12.6, 44
   * - Hold after the tree, func and scan (ns)
     - +0.100 and +0.100
     - +0.096 and +0.100
   * - Register latency, clk (ns)
     - 2.38 to 9.48
     - 2.30 to 9.96
   * - Global-route overflow after the tree
     - 46,731 (met2 36,341)
     - 46,216 (met2 35,547), 17.5 m of wire
   * - Setup on the global-route estimate, before repair
     - -4.85 ns, 651 endpoints
     - -2.19 ns, 617 endpoints
   * - Detailed-route violations
     - not run
     - 366,677 after iteration 0, 312,324 after iteration 1
   * - Antenna violations after routing (check_antennas)
     - not run
     - 5,131 nets, 5,413 pins
   * - Setup, extracted (OpenRCX max rules), slow corner, func
     - not run
     - -3.18 ns, TNS -1,049 ns, 867 endpoints

Placement and clock trees
-------------------------

The new chain order removed every shift path between ``rx_clk`` and ``reg_clk``.
After the tree, the 44 failing endpoints in mode ``func`` are all functional:
the slicer's feedback registers (to -0.78 ns), ``u_csr/preamble_data`` (to -0.55
ns), ``u_eq/delay_line`` from the capture read port (to -0.27 ns, the path that the
RTL change of e9992bf removes), the equalizer's accumulators and three CORDIC
and lane registers of ``u_resp``. Placement's own congestion estimate fell from
r07's clock-tree figure, but global routing after the tree again found 46,216,
so the tree and its hold buffers bring the rest.

The clock trees are unchanged from r07 and still far from balanced: clk reaches
its registers between 2.30 and 9.96 ns, ``rx_clk`` between 1.69 and 7.10 ns and
``reg_clk`` between 0.94 and 5.60 ns. The latest sinks are lock-up latches,
clocked from the launching register's leaf net but placed beside the receiving
register. A trial of the tree builder's options on r07's placement
(``-no_insertion_delay``, ``-balance_levels``, ``-delay_buffer_derate 0``) gave no
better tree: without insertion delay the latency-balancing buffers went away
but skew rose to 8.0 ns on clk and hold fell to -4.18 ns.

Global routing
--------------

The route stage with timing repair ran first. On the global-route estimate, its
setup repair took the worst endpoint from -2.19 to -1.92 ns (273 endpoints
left), and its hold repair cleared 99 endpoints, worst -2.83 ns at
``u_cap2/u_sram/addr0[8]``, to +0.044 ns. The one incremental reroute after both
repairs had not finished after 80 minutes at this congestion and was stopped.

Antenna repair stopped twice on r07's clock-tree database with ``DPL-0036``: the
legalizer found no site for 25 of about 10,000 diodes, and the repair then left
the design without global routes (``EST-0005`` at the next estimate). The stage
now takes the diodes out and routes again in that case (bda78b4); that path
has not run yet. To reach the
layout in this session, the routed pass ran the stage with
``UQA_GRT_TIMING_REPAIR=0`` and ``UQA_GRT_ANTENNAS=0`` on the same clock-tree
database. Its estimate then shows setup -2.19 ns and hold -2.83 ns.

Detailed routing, fill and GDS
------------------------------

Detailed routing (13 threads, end iteration 1) took 42 minutes and 11.2 GB and
left 312,324 violations, mostly shorts and met2 spacing in the congested west
half of the central band, as the overflow map predicted. Fill placed 500,376
cells. The GDS was streamed with the kit's cell and SRAM layouts (301 MB; every
LEF cell has a GDS cell, no orphans).

Sign-off
--------

``signoff run signoff/uqa.toml -j 12 --record`` ran whole on the routed database
and GDS, in modes ``func`` and ``scan`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, in 53 minutes::

   SIGNOFF FAIL uqa (not signed off): 19 passed; failed: gatesim, rtl, crossings,
   routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

No pending list existed when it ran. Every failing check now stands in
``signoff/pending`` with its figure and cause. The run wrote
``runs/signoff.csv`` (15 figures: die 7,946,919 um2, cell area 1,269,780 um2,
14.5 m of wire, 155.9 mW, setup -3.149 ns, hold -3.312 ns).

.. list-table:: Failing checks by class
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Cause
   * - Layout
     - routing, drc, lvs
     - 312,324 router violations; m1.2 19,864 and m2.2 21,527 among 15 failing DRC
       rules; 4,102 LVS shorts, and two wires touching the preamble SRAM's inner
       met1 and met3
     - detailed routing stopped after two iterations over an overflow of 46,216
   * - Layout
     - antenna
     - 5,131 nets, worst ratio 708 against 400
     - antenna repair left out of global routing
   * - Timing
     - slack
     - see the table below
     - no timing repair at global route, unbalanced trees, shorts in extraction
   * - Timing
     - clocks
     - port skew 2.01 ns on clk (0.5 allowed), 2.56 ns on reg_clk (1.2); 295 clock
       pins slew 1.06 ns at tt (0.15)
     - unbalanced trees
   * - Timing
     - electrical
     - 17,514 slew and 432 capacitance misses at ss, worst 8.9 ns
     - shorted nets of the unfinished route
   * - Logic
     - crossings
     - ``u_window_queue.u_wptr.stage[4]`` (first stage) drives
       ``scan_lockup_1_5``
     - a chain changes domain right after a first synchronizer stage
   * - Logic
     - rtl
     - 194 of 13,854 registers differ
     - the trial netlist lacks e9992bf's capture registers, and u_resp's merged
       register words (fixed by 301f799, whose synthesized netlist passes)
   * - Function
     - gatesim
     - ``test=scan`` stops at command 17 on both netlists, from every start
     - not found yet; the RTL passes, also from three random starts (Verilator
       with ``--x-initial unique``)

Passed: lock, design, bench, size, coverage, structure, equiv, mutants,
placement, power, parasitics, corners, grid, exceptions, constrained, sdc, ir,
macros and goals. ``ir`` passed with every met5 pin shape taken as an ideal
supply, which shows little: the real feed points are not yet given.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - -3.150, ``u_eq/lanes[2].u_update/delta_real_q[2]`` to ``u_eq/taps[10][22]``, 819 endpoints
     - -3.312, ``u_capture/wr_addr[8]`` to ``u_cap2/u_sram/addr0[8]``, 126 endpoints
   * - func, tt_025C_1v80
     - +2.207, ``u_cap0/u_sram/dout1[18]`` to ``capdbg_data[18]``
     - -1.796, the same path, 179 endpoints
   * - func, ff_n40C_1v95
     - +3.271, ``u_pre/u_sram/dout0[6]`` to ``u_csr/preamble_data[6]``
     - -1.022, the same path, 133 endpoints
   * - scan, ss_100C_1v60
     - +14.986, ``scan_lockup_6_26`` to ``u_reg_reset/u_ack/stage[0]`` (SCD)
     - -3.312, as in func, 126 endpoints
   * - scan, tt_025C_1v80
     - +19.460, the same path
     - -1.796, 192 endpoints
   * - scan, ff_n40C_1v95
     - +21.277, the same path
     - -1.022, 152 endpoints

Recovery misses by -0.93 ns from ``rst_n`` at ``u_core_reset/u_release/stage[0]``
(func, ss), and ``reg_irq`` misses its output hold by 0.07 ns at ss and tt.

Own checks on the routed database
---------------------------------

Each ran on the routed database in the sign-off checkout, and each was run
again on its bad input and failed there, as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r08
     - Bad input
   * - Scan shift (``tests/netlist/scan_shift.sh``)
     - 8 of 8 chains return their input at 1,707 (chain 7: 1,706)
     - fails (one scan input of chain 3 rewired: 7 of 8)
   * - Four-state run (``tests/netlist/four_state.sh``)
     - every control output known after reset
     - fails
   * - Idle power ratio
     - 7.95%, target at most 15%
     - fails: 100.0% with the workload's activity as the idle run's, and 49.4% with
       every clock gate held open
   * - RC correlation
     - 0.0% of 29,615 nets over 100 um within 10% with the flow's RC; 61.4% after the
       refit (resistance doubled on met1 to met4, capacitance +25 to +54%);
       target 90%: a miss
     - fails (17.1%)
   * - Stage margins
     - 734 endpoints fail at sign-off above a stage's margin: a miss. Sign-off less
       stage slack, 10th percentile: place -3.79, cts -2.76, grt -1.33, drt -0.02 ns
     - fails and names the planted endpoint
   * - Floorplan rules on the final database
     - utilization, macros, keep-outs, pins and chains pass; the six root-gate
       enable flops lie 211 to 1,025 um from their gates (at most 20): a miss
     - (the rotated-SRAM copy in CI)

The misses stand in ``signoff/pending`` under keys of their own. The root gates
were within 11 um of their flops on the placed database and moved in the
clock-tree stage, which also explains the enable slews that r07 found.

``make views`` ran its commands on the final database (three corners, about
three minutes each): Liberty and SPEF per corner, LEF, netlist, constraints and
GDS.

What this pass leaves
---------------------

* Congestion: the west half of the central band (``u_sched``, ``u_csr``, the window
  queue) carries half of the overflow while it holds a fifth of the cells, and
  routing cannot close there. The next placement has to give those units more
  room.
* Clock trees of equal latency, with the SRAM clock pins balanced against the
  register tree, are still to be built; the lock-up latches belong beside the
  launching register's leaf or on the receiving clock's tree.
* The route stage's repair and antenna repair must run, with more detailed-route
  iterations, once the overflow is gone.
