r18: the second ECO pass and a whole sign-off run on its GDS
============================================================

``make signoff THREADS=12 FLOW_THREADS=8 SIGNOFF="signoff run
signoff/uqa.toml --record"`` at 0621182, in a worktree whose build folder
held the stages up to the detailed route of r17 (content-equal stamps, so
they were not rerun). The run redid the first ECO pass (its scripts' content
had changed), ran the new second pass (``eco2``), fill and GDS, the whole
sign-off run and the project's own checks. ``make views`` and
``make check-views`` followed on the same final database. Every figure below
comes from this run unless it names another.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - After repairs (own extraction)
     - Routed database (own extraction)
   * - first (``ECO_ELECTRICAL=none``)
     - as r17, whose figures it repeats exactly
     - setup +0.083 ns, hold +0.050 ns
     - setup -0.058 ns, hold +0.040 ns, 1 antenna net after five rounds
   * - second (``ECO2_ELECTRICAL=size``)
     - 25 drivers sized up (31 nets with pins over 0.70 ns), 34 new or
       resized cells, 215 nets rerouted
     - setup +0.090 ns, hold +0.050 ns
     - setup -0.142 ns (TNS -0.308 ns, 3 endpoints), hold +0.049 ns;
       antenna nets 6, 3, 2, 1 and 0 over the rounds

A trial of the second pass on r17's first-pass database with seven threads
gave the same figures.

The second pass ends worse in setup than the first. The worst path runs from
``u_eq/lanes[1].u_lane/common_carry_q[6]`` to ``product_real[20]``. After the
repairs it had +0.09 ns; routed, the nets that the repairs had changed came
out slower than the estimate (``_2250_/Y`` +0.10 ns, four more stages
+0.02 to +0.04 ns each), and the launching flop changed. Each pass repairs
this path and its reroute takes the gain back, so more passes do not
converge on it. The cause lies in placement. The product registers sit beside
their loads in the shared accumulator at about (1,857, 1,275) um, 1.2 mm from
lane 1's logic at about (2,614, 816) um. Their data path crosses 15 wire
buffers (about 3.4 ns), while the accumulator path from their output has
7.9 ns to spare (r17's detailed route).

The second pass fixed two earlier misses. Sizing took the rx_clk net to the
capture SRAMs (``u_cap0/wire24274/A``, 1.515 ns in r16 and r17, behind a
``clkbuf_2`` over 700 um) under the limit, and the antenna rounds left no net.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 287 s
           fail pending/*: nothing fails under the pending row uqa:antenna: remove the row
   OPEN  electrical   15 of 19 items passed, 1064 s
           fail slew/func/ss_100C_1v60: 113 pins over; worst u_rec3/u_sram/addr1[3] 1.18 ns (at most 0.75),
                u_rec3/u_sram/addr1[2] 1.031 ns
           fail slew/func/tt_025C_1v80: 1 pins over; worst u_rec3/u_sram/addr1[3] 0.7691 ns (at most 0.75)
           (and the same two in mode scan)
   OPEN  slack        47 of 48 items passed, 1069 s
           fail setup/func/ss_100C_1v60: -0.14246 ns (at least 0), u_eq/lanes[1].u_lane/common_carry_q[6]$_DFF_P_/Q
                to u_eq/lanes[1].u_lane/product_real[20]$_DFF_P_/D; 3 of 28582 endpoints miss, by 0.3083 ns in all
   OPEN  clocks       19 of 22 items passed, 1412 s
           fail port_skew/func/ss_100C_1v60/clk: 0.57558 ns (at most 0.5), u_eq/taps[19][27]$_DFFE_PP_/CLK at 10.14,
                mean 9.565; 1 of 82 port registers over
           fail slew/func/tt_025C_1v80: 285.28 ps (at most 150), u_sched/ev_alloc$_DFF_PN0_/CLK; 116 of 13970 pins over
           fail slew/scan/tt_025C_1v80: (the same)
   FAIL  drc          3 of 4 items passed, 3343 s
           fail pending/*: nothing fails under the pending row uqa:drc: remove the row
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uqa (not signed off): 24 passed; failed: antenna, drc; open: slack, clocks, electrical;
                not applicable: frozen, rebuilt, levels, faults, record

Every other check passes. These are lock, design, bench, size, coverage,
structure, equiv, mutants, gatesim, crossings, power, grid, placement,
parasitics, corners, exceptions, constrained, sdc, macros, rtl, ir, lvs,
routing and goals. Antenna and drc failed only because their pending rows
were stale: every antenna and drc item passes on this GDS. The rows are
removed. Hold is met at every corner in both modes (worst +0.049 ns).
``runs/signoff.csv`` holds this run's figures (``--record``).

Most of the electrical misses lie on two nets. The nets into ``u_rec3``'s
SRAM address pins ``addr1[3]`` and ``addr1[2]`` carry 56 and 46 antenna
diodes, and those diodes' pins are 104 of the slow pins in sign-off's report.
Each net is driven by a ``buf_16`` that the second pass had already sized up.
The antenna rounds hung the diodes on these long nets because the SRAM
inputs carry the gate area that the set-up adds to them. A buffer beside each
SRAM pin, which would keep the long wire off the SRAM input, was not tried.
The rest are single pins (``u_csr/wire15576/A`` 0.81 ns,
``u_eq/_10288_/Y`` 0.77 ns). The clock misses are those
of r16 and r17. They come from the clock-tree stage, which the ECO does not
touch.

Own checks
----------

``make own-checks`` on the final database (it failed on rc-correlation
alone):

.. code-block:: text

   RESULT scan_shift 8 8 PASS            (3586 cycles shifted)
   RESULT four_state 1 200 PASS
   RESULT idle_power_ratio 0.0863 0.15 PASS
   RESULT rc_correlation 47.4% >=90% FAIL (10298 of 21746 nets over 100 um within 10%,
                                          median error +9.74%, Pearson 0.968)
   RESULT stage_margins 0 0 PASS         (3 endpoints fail setup at sign-off; none had
                                          a stage slack above its margin)
   check_floorplan: 0 failures           (root-gate enable flops 8.3 to 11.0 um from
                                          their gates)
   PASS power_sources

The per-layer RC table was fitted to r08's extraction, on a congested route
with 14.5 m of wire. On this route (7.3 m) it overestimates wire delay by a
median of 9.7%, and it was not refitted in this run. The stage-margin and
floorplan-gate rows of ``signoff/pending`` pass here and are removed.

Views
-----

``make views`` wrote every view. ``make check-views`` fails on the timing
model alone. The files, both constraint sets, the netlists, the abstract's
232 signal pins (each on its edge and layer), its power pins and
obstructions, and the GDS labels all pass.

Against the block's own port timing without derates, 62 figures are over the
bar (21 at ss, 21 at tt and 20 at ff). They are clock-to-output figures of
``reg_irq`` and ``reg_rdata`` from ``reg_clk``, with the model 90 to 210 ps
early at ss. Against the block with the constraints' derates, 813 figures a
corner are over the bar, since ``write_timing_model`` leaves the derates out.
Both are r16's findings, and their causes were not worked on in this run.

Trial at global route: lane output registers and clock-pin buffers
-------------------------------------------------------------------

The trial ran in a separate build folder on r17's synthesis, floorplan and
stages, with six threads. It made two changes (9597379):

- placement moves each ``u_eq`` lane register whose output leaves the lane
  beside the cell that drives its D pin (150 registers);
- the clock-tree stage gives each group of register clock pins over 0.21 ns
  at ss (within 40 um) a clock buffer of its own, ahead of the group balancing
  and the repairs (194 buffers for 345 pins).

.. list-table::
   :header-rows: 1

   * - Stage
     - r17 / r18 stages
     - both changes
   * - placement, setup (TNS)
     - -1.735 ns (-6.12)
     - +0.423 ns (0)
   * - clock tree, setup (TNS), hold
     - -1.776 ns (-6.74), +0.046 ns
     - -0.535 ns (-3.60), +0.062 ns
   * - global route, setup (TNS), hold
     - -0.900 ns (-12.58), -0.073 ns
     - -0.676 ns (-8.62), +0.007 ns
   * - global-route overflow after repair
     - 252
     - 301
   * - register clock pins over 150 ps at tt (placement parasitics, slow
       corner's wire RC; a probe, not sign-off)
     - 209 on the clock-tree database
     - 0 on the clock-tree and global-route databases

A trial with the clock-tree change alone gave -1.200 ns at global route,
since lane 1's product registers were then the worst endpoints. With both
changes the worst endpoints after global route are the tap sums of lanes 2
and 3 (-0.676 to -0.387 ns, from the lane select registers in ``u_eq``), then
``u_resp/u_echo/product[35]`` (-0.488 ns). The trial's detailed route was
started with three threads and stopped in its second iteration after 70
minutes, so no figure past global route exists for it. Port skew was not measured in the
trial.
