r04: the CI flow through global placement
=========================================

A clean clone at commit 99ae263 ran ``.ci/run`` with an empty HOME: the
function checks, then synthesis (recipe E), the floorplan and global placement
with scan stitching and legalization but no repair (``PLACE_MODE=global``), the
flow's own checks, ``signoff run --early`` on the placed database and the
floorplan check. The whole run took about 25 minutes.

Floorplan, from the synthesized netlist with scan flops (``reports/floorplan.txt``)::

   cell_area_um2 868044
   macro_area_um2 2467020
   core_um 3302.80 x 2195.04
   core_area_um2 7249778
   utilization 0.460
   die_um 3425.16 x 2320.16

The early sign-off run failed once::

   FAIL  sdc          22 of 24 items passed, 73 s
         fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns

The functional SDC held the scan ports to 0 ns, and no budget of the limits
covers them in functional mode. They now carry the allocation port's 5.6 ns on
``clk`` in the SDC and in the configuration, and the same database then gave::

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  placement    2 of 2 items passed
   figures: timed_endpoints=62478 exceptions=14 excepted_endpoints=486 max_delays_ns=12.5

The floorplan check passed every rule (utilization 46.0% at the floorplan
stage, SRAM orientations R0 and MX, 232 of 232 pins on their edges, eight chains
of 1,707 and 1,706 registers holding all 13,655 scan registers, two lock-up
latches, root-gate enable flops 8 to 11 um from their gates, signals on met1 to
met4, grid on met1, met4 and met5), and failed as it must on the copy with one
capture SRAM turned::

   FAIL macros: u_cap0/u_sram orientation R180, planned R0

The picture ``place_global.png`` shows the capture row on the south edge, the
record row mirrored along the north edge, the preamble SRAM above the capture
row, and the units in data-flow order between (``u_sched`` orange, ``u_capture``
light blue, ``u_csr`` red, ``u_resp`` yellow, ``u_eq`` green, ``u_rec`` blue).
Timing on this database means little: without repair its slews reach 7 ns.
