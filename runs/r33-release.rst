r33: release run from an empty build folder
============================================

``make signoff FLOW_THREADS=10 THREADS=12`` in a fresh clone at 3ab4794, with
a build folder that began empty, in one invocation (started 00:40 UTC, sign-off
verdict at 03:40). During the detailed route the clone was fast-forwarded to
66d7cda. The commits in between change only ``doc/flow.rst``, ``runs/`` and
``signoff/pending``, none of them an input of a stage's hash, so the stamps
are those of 66d7cda too. The sign-off step read the pending list of
66d7cda, without the ``uqa:slack`` row. ``make views`` and
``make check-views`` (``FLOW_THREADS=3``) ran on the final database alongside
the sign-off run.

Stages
------

Through the first ECO pass the run equals r31 (runs/r31-signoff.rst): of the
69 reports in ``build/flow/reports`` that both runs wrote (placement, clock
tree, global and detailed route, the first ECO pass), 66 are the same bytes
and 3 differ only in a global-route run time; the first pass's routed
database is the same bytes.

.. list-table::
   :header-rows: 1

   * - Stage (stamp time, UTC)
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - placement (00:52)
     - +0.364
     - 0
     - +0.371
   * - clock tree (01:02)
     - -0.911
     - -3.483
     - +0.054
   * - global route (01:12), overflow 226 after repair
     - -0.529
     - -8.667
     - +0.022
   * - detailed route (01:45), extracted at ss, 0 violations
     - -0.199
     - -0.590
     - not timed
   * - first ECO pass (02:43), routed and extracted; antenna rounds 186, 34,
       2, 1, 0 nets
     - -0.114
     - -0.261
     - +0.043
   * - second ECO pass (02:54), routed and extracted; 0 router violations,
       0 antenna nets
     - +0.118
     - 0
     - +0.049

The second pass (``build/flow/eco2``): 3 slow nets' drivers sized up; the
setup repair stopped on RSZ-0074 at ``u_eq/_02474_`` and ran through again
without buffer removal (25 resized, 16 pin swaps, +0.058 ns); then the
capture-register clock delay (``reports/eco_skew.txt``)::

    delay u_eq/lanes[3].u_lane/tap_sum_q[17]$_DFF_P_/D setup 0.058 hold 1.257 launched 6.435 ports 0
    delay u_eq/lanes[3].u_lane/tap_sum_q[16]$_DFF_P_/D setup 0.063 hold 1.307 launched 6.002 ports 0
    delay u_eq/lanes[3].u_lane/tap_sum_q[18]$_DFF_P_/D setup 0.118 hold 1.114 launched 6.511 ports 0
    buffer u_eq/lanes\[3\].u_lane/eco_skew_020266 on clknet_leaf_298_eq_clk_regs at 1411.74 656.88 for 1 clock pins
    buffer u_eq/lanes\[3\].u_lane/eco_skew_020267 on clknet_leaf_301_eq_clk_regs at 1417.145 681.36 for 2 clock pins
    3 endpoints delayed, 2 buffers

Setup +0.181 ns after the repairs, 6 hold buffers, 38 new or resized cells,
128 nets rerouted (3 given tree guides). These are trial r33t's figures
(runs/r33t-eco2-skew.rst), which ran the same pass on r31's identical
first-pass database.

Sign-off
--------

``signoff run signoff/uqa.toml -j 12`` as part of the same ``make signoff``::

    SIGNOFF PASS uqa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_eq_msym_s=13.34 bench_capture_overruns=0 synth_cells=1.0751e+05
    die_area_um2=7.9533e+06 core_area_um2=7.2558e+06 cell_area_um2=1.267e+06
    wire_length_um=7.3869e+06 power_mw=152.39 period_ns=12.5 setup_slack_ns=0.11773
    hold_slack_ns=0.029808 timed_endpoints=63912 exceptions=14 excepted_endpoints=558
    max_delays_ns=12.5

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS, 48 of 48 items, both modes, ss, tt and ff. Setup at ss in mode
       func +0.1177 ns (``u_eq/lanes[3].tap_select[3]`` to
       ``u_eq/lanes[3].u_lane/tap_sum_q[17]``); hold +0.0298 ns (tt),
       +0.0493 ns (ff), +0.0789 ns (ss); recovery +4.99 ns, removal
       +0.103 ns (ff)
   * - clocks
     - PASS, 22 of 22: port skew at ss 0.306 ns for ``clk`` (at most 0.5),
       clock-pin slew at tt 129.6 ps (at most 150)
   * - electrical
     - PASS, 19 of 19: no pin over the slew limit at any corner; worst at ss
       ``u_rec2/u_sram/addr0[8]`` 0.505 ns (at most 0.75)
   * - ir
     - PASS: 0.450% (8.10 mV) on VDD and 0.455% (8.18 mV) on VSS, worst at
       ``u_pre/u_sram``
   * - power
     - PASS: 152.4 mW on the workload run (tt, mode func), 100% of 424,164
       pins annotated
   * - drc
     - PASS, 3 of 3 (2,334 s; 236 KLayout rules)
   * - lvs, routing (0 of 131,574 nets open, 0 shorts), antenna (0 nets)
     - PASS
   * - lock, design, bench, coverage (99.8% lines, 98.96% branches), mutants
       (93.3%), gatesim (24 of 24), size, equiv, rtl, structure, crossings,
       placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions, goals
     - PASS
   * - record
     - PASS, 17 of 17 against ``runs/signoff.csv``
   * - frozen, rebuilt, levels, faults
     - N/A: the configuration freezes nothing, lists no rebuilt view, no
       hardened level and no fault

Views
-----

``make views`` wrote all 12 views; ``make check-views`` passes every item but
the comparison with the constraints' derates, which fails on all 813 figures
at each corner (largest -612 ps at ss, ``scan_out[5]`` clock-to-output), since
``write_timing_model`` writes no derates (doc/integration.rst, Checks).
Without derates the models agree with the block on all 813 figures at every
corner (largest -68 ps at ss, ``scan_out[4]``, within the bar). LEF pins
232 of 232 on their edges and layers with a GDS label each.

Layout picture: runs/r33-layout.png (met1 to met4).

Own checks
----------

``make own-checks`` as part of the same ``make signoff``, on the final
database and the sign-off run's activity::

    RESULT scan_shift 8 8 PASS
    RESULT four_state 1 200 PASS
    RESULT idle_power_ratio 0.1037 0.15 PASS
    FAIL rc_correlation: 15741 of 20901 nets within 10% (75.3%)
    RESULT rc_correlation 75.3% >=90% FAIL
    RESULT stage_margins 0 0 PASS
    PASS chains: 8 chains, lengths 1743 1743 1742 1742 1742 1742 1742 1742
    PASS chains: 13938 of 13938 scan registers on a chain
    check_floorplan: 0 failures
    PASS power_sources: signoff/uqa.sources.toml holds the strap ends of build/flow/6_final.odb

Idle power, from ``build/metrics/power/power_ratio.txt``: tt corner
(``sky130_fd_sc_hd__tt_025C_1v80``, SRAMs TT), nominal OpenRCX extraction,
mode ``func``; activity from the RTL runs ``test=idle`` (window 50 to 400 us)
and ``test=workload`` (window 300 to 1,100 us), mapped onto the final
netlist's register, SRAM and input pins (99.7% of the pins that the RTL
activity can reach). Standard cells: idle 16.248 mW, workload 156.723 mW, ratio
10.37% (at most 15%). Each unit's root gate in the idle window, read from the
enable flops' outputs in ``build/metrics/power/idle.saif`` (350 us)::

    unit            root gate     enable flop   time high   toggles
    eq              u_eq_gate     eq_on         0 ps        0
    resp            u_resp_gate   resp_on       0 ps        0
    rec             u_rec_gate    rec_on        0 ps        0
    csr storage     u_csr_gate    csr_on        0 ps        0
    capture read    u_capr_gate   capr_on       0 ps        0
    capture writer  u_capw_gate   capw_on       0 ps        0

So every root gate stays closed through the idle window. Which ungated
cells make up the 16.248 mW was not broken down.

RC correlation (``check_layer_rc.txt``): median error -0.44%, 90th
percentile of the error 15.94%, Pearson 0.9904. ``make signoff`` therefore
exits with status 2 after SIGNOFF PASS; the miss is listed in
``signoff/pending``, and the block is not signed off by the specification's
rule while it stands.

Record
------

After the run, ``signoff run signoff/uqa.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 12``
on r33's build folder wrote its 15 recorded figures into ``runs/signoff.csv``
(they had been r28's, with r31's excepted endpoints). Its figures line equals
the release run's, digit for digit, and its 8 checks pass.
