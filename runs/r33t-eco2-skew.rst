r33t: clock delay on the lane 3 tap-sum capture registers in the second ECO pass
================================================================================

Trial of the second ECO pass on r31's first-pass database (the routed
``5_3_eco.odb`` of r31's build folder and its SPEFs at both corners), in
scratch folders, at 10 threads as in r31. Two variants ran, then the second
one went on through fill, GDS and a whole sign-off run.

Why
---

r31 signed off with setup -0.0588 ns at ss on
``u_eq/lanes[3].u_lane/tap_sum_q[16]`` and ``[17]`` (runs/r31-signoff.rst).
Its second pass had sized them to +0.058 ns, and its reroute took them back
to -0.059 ns. The worst path read on r31's final second-pass database
(OpenSTA, slow corner, extracted parasitics):

::

    clock network delay at the launch register   9.762  (behind u_eq_gate, a
        balance chain of twelve clkbuf_2 in front of the tap-select gate
        u_eq/_20445_, and u_eq/eco_clock_5813696 of the clock-tree stage)
    tap_select[3] clock to Q                     0.857
    select fan-out (3 buffers)                   0.866
    tap multiplexer (a221oi, o221ai)             0.847
    eight wire buffers wire5156 .. wire5149      2.214
    lane adder to tap_sum_q[16]/D                5.824
    clock network delay at the capture register  8.320  (+0.331 CRPR)
    slack                                       -0.059

Variants
--------

1. ``x33a``: the setup repair of the second pass to a margin of 0.20 ns in
   place of 0.05 ns. It found 6 endpoints under 0.20 ns, resized 26 cells,
   swapped pins on 20 and stopped short (RSZ-0062): +0.075 ns after the
   repairs, 138 nets rerouted, 0 route violations, **-0.058 ns** routed and
   extracted (TNS -0.122 ns). Not taken.
2. ``x33b``: ``flow/eco_skew.tcl`` with a target of 0.15 ns (the script of
   3ab4794 before its report names the buffers that ``insert_buffer`` made;
   the logic is the same). From ``reports/eco_skew.txt``:

   ::

       delay u_eq/lanes[3].u_lane/tap_sum_q[17]$_DFF_P_/D setup 0.058 hold 1.257 launched 6.435 ports 0
       delay u_eq/lanes[3].u_lane/tap_sum_q[16]$_DFF_P_/D setup 0.063 hold 1.307 launched 6.002 ports 0
       delay u_eq/lanes[3].u_lane/tap_sum_q[18]$_DFF_P_/D setup 0.118 hold 1.114 launched 6.511 ports 0
       3 endpoints delayed, 2 buffers

   The two ``clkbuf_2`` (u_eq/lanes[3].u_lane/eco_skew_020266 on
   clknet_leaf_298_eq_clk_regs, eco_skew_020267 on
   clknet_leaf_301_eq_clk_regs) took setup to +0.181 ns after the repairs
   (hold +0.051 ns); 38 new or resized cells, 128 nets rerouted, 3 of them
   given tree guides, 0 route violations, 0 antenna nets. Routed and
   extracted (``reports/eco_final.txt``): **setup +0.118 ns, TNS 0, hold
   +0.049 ns**, no slew over the limit.

Sign-off of x33b
----------------

``flow/finish.tcl`` and ``flow/gds.sh`` on x33b's database, then
``signoff run signoff/uqa.toml -j 4`` at 3ab4794 (the ``uqa:slack`` pending
row still in), 2,453 s for drc:

::

    PASS  slack items 48 of 49; setup/func/ss_100C_1v60 0.11773 ns,
          u_eq/lanes[3].tap_select[3]$_DFFE_PN0P_/Q to u_eq/lanes[3].u_lane/tap_sum_q[17]$_DFF_P_/D
          hold/func/tt_025C_1v80 0.029808 ns; hold/func/ss 0.078886 ns; hold/func/ff 0.049331 ns
    FAIL  slack pending/*: nothing fails under the pending row uqa:slack: remove the row
    PASS  clocks 22 of 22, drc, routing, lvs, antenna, electrical 19 of 19, ir, power, record 17 of 17
    SIGNOFF FAIL uqa (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The pending row was removed (66d7cda). This trial is not the release run:
its detailed route and first pass are r31's, run at 9cf1b9b and 8407424.
