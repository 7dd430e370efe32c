r03: testbench, coverage and mutants on the RTL
================================================

``signoff run signoff/uqa.toml --only lock,design,bench,coverage,mutants -j 4``
at commit c8caf1d (the CI function run).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 14.6 s of simulation
   * - ``bench_eq_msym_s``
     - 13.34 (goal at least 13.3)
   * - ``bench_capture_overruns``
     - 0 (goal 0)
   * - coverage
     - 99.8% of lines (1,468 of 1,471), 98.9% of branches (708 of 716)
   * - mutants, all modules
     - 28 of 30 caught (bar 26), 2 more proved equivalent
   * - mutants, control logic
     - 18 of 20 caught (bar 14), 3 more proved equivalent

The first draw (commit 4846797, eleven runs) caught 26 of 30 and 16 of 20. Its
survivors got better tests: a twelfth run in scan mode with raw resets, short
receiver resets with windows queued, register writes cut by register resets,
and a bound on ``CNT_BYPASS`` while the host polls a record. Four survivors
remain. Each changes no output that the specification defines:

* ``uqa_eq_slicer.sv`` line 131, bit 5 of the imaginary error register
  inverted. The register feeds its own hold path, and at four lanes it is read
  after exactly one held edge, so the two inversions cancel. At five lanes it
  would show.
* ``uqa_clock_gate.sv`` line 10, the response unit's gate with its test enable
  stuck at 0. In scan mode this moves the response unit's start by one cycle,
  and no response latency is specified.
* ``uqa_cdc_fifo.sv`` line 131, the window queue's output load condition
  inverted. The storage slot is always written at least two ``rx_clk`` edges
  before its pointer is seen, so the output is right when it becomes valid.
* ``uqa_eq.sv`` line 590, a feedback partial sum enabled in every cycle. The
  extra terms are products of zero taps, and what builds up while idle is
  overwritten before a decision uses it.

A second draw (``--seed 7``) caught 28 of 30 and 19 of 20. Not checked here: gate-level
simulation (no final netlist yet) and scan shifting (``scan_en`` stays 0 in the bench).
