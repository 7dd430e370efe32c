r31: the current flow from an empty build folder, and the ECO passes
=====================================================================

``make signoff FLOW_THREADS=10 THREADS=12`` in a fresh clone at 9cf1b9b, with
a build folder that began empty. The run went through the detailed route in
that one invocation. It was then stopped at the start of the ECO stage and
started again at later commits, each time from the detailed route (the
stages up to it kept their stamps, since their inputs did not change). The
fourth attempt, at 8407424, went on through both ECO passes, fill and GDS to
the whole sign-off run.

Stages to the detailed route (9cf1b9b)
--------------------------------------

These figures equal trial r30g's in every digit (runs/r30g-capture-row.rst),
which ran the same flow on r28's synthesis at the same thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - placement
     - +0.364
     - 0
     - +0.371
   * - clock tree
     - -0.911
     - -3.483
     - +0.054
   * - global route
     - -0.529
     - -8.667
     - +0.022
   * - detailed route (extracted, ss)
     - -0.199
     - -0.590
     - not timed

The detailed route ends with 0 violations. Its failing endpoints are
``u_eq/lanes[3].u_lane/tap_sum_q[16]``, ``[17]``, ``[18]`` (-0.199, -0.189,
-0.129 ns) and ``u_eq/lanes[1].u_lane/data_sum_q[11]`` (-0.072 ns).

ECO attempts
------------

Every attempt starts from the same detailed route, and the first pass's
repairs are the same in each (38 nets with pins over 0.70 ns: 18 drivers
sized up and 20 buffers added; 296 new or resized cells; setup -0.199 ns
before and +0.095 ns after the repairs, hold -0.120 and +0.050 ns, on the
detailed route's wires; 1,144 nets rerouted). They differ in what follows the
incremental global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Detour guides
     - First pass, routed and extracted (``reports/eco_final.txt``)
     - Second pass
   * - at fae316f
     - strips over the pin box on every layer, 36 nets
     - setup -0.092 ns (TNS -0.196), hold +0.043 ns; worst slew 0.77 ns
       (``u_eq/_12861_/A2``); 0 router violations, antenna rounds 180, 41,
       7, 1, 1, 0
     - stopped in ``repair_timing``, RSZ-0074 at ``u_eq/_02474_``
   * - at aaabcf1
     - tree form, 36 nets
     - stopped in the first pass, to test the second pass on the first
       attempt's database
     - not run
   * - at 49e1817
     - none (the ECO scripts of 9cf1b9b)
     - setup -1.344 ns (TNS -6.420), hold +0.035 ns; worst slew 2.64 ns
       (``u_eq/_10976_/A2``), ``u_eq/_10975_/Y`` at 0.22 pF against 0.12;
       0 router violations, antenna rounds 182, 37, 7, 1, 0
     - stopped in ``repair_timing``, RSZ-0074 at ``u_eq/_02474_``
   * - at 8407424
     - tree form, 36 nets in the first pass and 2 in the second; the setup
       repair run again without buffer removal after RSZ-0074
     - setup -0.114 ns (TNS -0.261), hold +0.043 ns; worst slew 0.76 ns
       (``u_eq/_12861_/A2``); 0 router violations, antenna rounds 186, 34,
       2, 1, 0 (a pin without access point stopped two sessions of round 0
       and one of round 3, each routed again)
     - 3 slow nets sized; the setup repair stopped on RSZ-0074 at its first
       iteration and ran through again without buffer removal (+0.058 ns
       after it, hold +0.051 ns); 114 nets rerouted, 0 router violations,
       no antenna net. Routed and extracted: setup -0.059 ns (TNS -0.107)
       on ``u_eq/lanes[3].u_lane/tap_sum_q[16]`` and ``[17]``, hold
       +0.049 ns, worst slew 0.70 ns (``sram_pin_buf_169/A``), no slew,
       capacitance or fanout violation

So the detour guides do not cause the stop: the second pass stops at the
same net without them. Without them the first pass's reroute detours 36
nets, and the ECO ends 1.25 ns worse than with them.

The stop::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_eq/_18066_/Y' and net 'u_eq/_02474_' at grid (2301150, 1135050):
    found route to 1 pins, expected 3

Probes on the second pass (scratch folders, not the flow):

* the first attempt's first-pass database with the 36 nets' guides replaced
  by the tree form: the same stop. The router read the net back as one
  connected route (``write_global_route_segments``), with each pin's tile on
  it;
* the same with the net set dont_touch, then with its driver, then with all
  four cells on it: the same stop each time;
* the same with ``-skip_buffer_removal`` on the setup repair: it ran through,
  setup -0.004 ns after the repairs (this probe read the third attempt's
  SPEFs, so its parasitics do not match its wires exactly);
* the third attempt's first-pass database and SPEFs with
  ``-skip_buffer_removal``: it ran through, setup -0.006 ns after the
  repairs, hold +0.050 ns.

* the first of these probes with ``grt::have_routes`` called after
  ``global_route -start_incremental``, which loads the routes from the
  database's guides: the repair stopped at the same iteration on GRT-0013
  ("Net u_eq/lanes[3].u_lane/net5152 is not present in FastRouteCore
  structures when trying to merge with net ...net5151"), a buffer removal's
  merge of two nets.

A likely reading, not proved: without that call the router holds no routes in
the ECO session, so the resizer's tree for a net (built from those routes for
buffer removal) holds only the loads in the driver's own tile. Where such a
load exists and others lie elsewhere, it stops with RSZ-0074; ``u_eq/_02474_``
has ``_18067_/A`` in its driver's tile and two loads outside it. Buffer
removal removed no buffer in any first pass of r31 (the repair table's
"Removed Buffers" column reads 0; r28's passes found no setup violation to repair), so turning it off
after the stop loses nothing that the ECO has used.

Trial r32t
----------

``make eco2 FLOW_THREADS=4`` in a worktree at aaabcf1 on a copy of r30g's
build folder (its stamps through the detailed route are r31's), started to
see whether the detailed router routes the tree-form guides and whether the
second pass then stops. Its first pass gave the same 36 nets the tree form and
routed with 0 violations; its second pass was to read 8407424's
``flow/eco.tcl``, copied into the worktree while the first pass ran. It was
stopped in its first pass's fourth antenna round (186, 34, 2 and 1 antenna
nets after rounds 0 to 3, 0 router violations each time), once r31 ran
8407424 itself at 10 threads. Up to there its logs give the same counts as
r31's fourth attempt at 10 threads.

Sign-off (fourth attempt, 8407424)
----------------------------------

``signoff run signoff/uqa.toml -j 12`` on the final database, as part of the
same ``make signoff``. Verdict::

    SIGNOFF FAIL uqa (not signed off): 27 passed; failed: slack, electrical,
    record; not applicable: frozen, rebuilt, levels, faults

Its figures line: setup slack -0.058765 ns, hold slack +0.029808 ns,
107,510 synthesized cells, cell area 1,267,000 um2, 7.39 m of wire,
152.39 mW, 63,912 timed endpoints, 558 excepted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - FAIL, 47 of 48 items: setup/func/ss_100C_1v60 -0.0588 ns,
       ``u_eq/lanes[3].tap_select[3]`` to
       ``u_eq/lanes[3].u_lane/tap_sum_q[16]``; 2 of 28,589 endpoints miss,
       by 0.1072 ns in all. Worst hold +0.0298 ns (tt), +0.0493 ns (ff),
       +0.0789 ns (ss); setup at tt and ff and in mode scan passes
   * - electrical
     - FAIL, 19 of 20 items: the only failure is the pending row with
       nothing under it ("remove the row"). Every slew, capacitance and
       fanout item passes; no pin over 0.75 ns at ss. The row is removed
   * - clocks
     - PASS, 22 of 22
   * - ir
     - PASS: 0.45% (8.10 mV) on VDD, 8.19 mV on VSS, at 402 and 406 feed
       points
   * - lvs, routing, antenna, grid, macros, rtl, gatesim, corners, power,
       parasitics, sdc, constrained, exceptions
     - PASS
   * - lock, design, bench, size, coverage, structure, equiv, crossings,
       placement, mutants
     - PASS
   * - drc
     - PASS, 3 of 3 (2,194 s)
   * - record
     - FAIL, 16 of 17: excepted_endpoints 558, recorded as 550. ``runs/signoff.csv``
       holds r28's figures; r31's were not recorded (``--record`` would
       take another whole run)

``make views`` and ``make check-views`` ran on the final database alongside
the sign-off run (``FLOW_THREADS=3``): every view was written, and the check
passes every item but the comparison with derates, as on every earlier run
(the model carries no derates).

Own checks (``make own-checks``, same invocation)
-------------------------------------------------

* scan shift: 8 of 8 chains return their input (routed netlist): PASS;
* four-state: control outputs known after reset: PASS;
* idle power ratio: 10.37% (idle 16.248 mW, workload 156.716 mW, tt,
  nominal extraction): PASS (r28: 9.59%);
* RC correlation: 75.3% of 20,901 nets within 10%: FAIL, the listed miss;
* stage margins: FAIL, the two endpoints that miss setup at sign-off
  (``tap_sum_q[16]`` -0.0588 ns and ``[17]`` -0.0485 ns) had 0.7145 and
  0.7168 ns at placement, above its 0.70 ns margin;
* floorplan rules on the final database: FAIL on the scan chains alone:
  "chain 3: 69 registers ends at net u_eq/lanes[3].tap_select[4]", lengths
  1743 1743 1742 69 1742 1742 1742 1742, 12,265 of 13,938 scan registers on
  a chain. The netlist simulation of the same database shifts all eight
  chains, so the chain is whole in function and the check's tracer stops at
  something that the ECO changed near ``u_eq/lanes[3].tap_select``, the
  failing path's start. Not looked into; it stays a failure;
* feed points: ``signoff/uqa.sources.toml`` holds the final database's strap
  ends: PASS.
