Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 in mode
``func`` with the stage's parasitic estimate. A record of each run is beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - r01 first synthesis
     - 4846797
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 870,968
   * - r02 synthesis recipe E
     - 4846797
     - synthesis
     - +1.29 (no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - 770,542
   * - r04 CI flow, global placement only
     - 99ae263
     - global placement, legalized, no repair
     - not judged (slews up to 7 ns)
     - not judged
     - not judged
     - not run
     - not run
     - 868,044 (cells at floorplan)
   * - r05 placement
     - 160194c
     - placement, repaired
     - +0.023
     - 0.0
     - +0.307
     - 198,223 (met2 149,206)
     - not run
     - 3,631,074 design, 50%
   * - r06 first pass past placement
     - 94775cc (placement), b3c2721 (stages after it)
     - global route with repair; not detailed-routed
     - -3.03 after the clock tree (func)
     - -24.1 after the clock tree
     - +0.098 (func), +0.100 (scan)
     - 42,368 (met2 32,483)
     - not run
     - 3,799,462 design after the clock tree, 52%
   * - r07 second pass, placement and clock tree
     - 41d2bf3
     - clock tree, scan hold and global route; route-stage repair unfinished
     - -4.70 after the clock tree (shift paths); functional -0.38
     - -30.4 after the clock tree
     - +0.100 (func), +0.100 (scan)
     - 46,731 (met2 36,341)
     - not run
     - 3,805,961 design after the clock tree, 52%
   * - r08 third pass, to GDS and the whole sign-off run
     - 4a507e3 (netlist), 211b586 (placement to scan hold), bda78b4 and 8aa6920 (routing)
     - GDS; global route without timing or antenna repair, detailed route stopped after two iterations; sign-off FAIL, 10 checks in ``signoff/pending``
     - -3.150 at sign-off (func, ss); -0.778 after the clock tree
     - -973.6 at sign-off (func, ss)
     - -3.312 at sign-off (func and scan, ss)
     - 46,216 (met2 35,547)
     - 312,324 router violations
     - 3,808,972 design after the clock tree, 53%
   * - r09 frozen netlist, to global route
     - b5e623c (netlist), 9e27603 (placement to global route); placement study on the frozen netlist before b5e623c
     - global route with repair; antenna repair stopped; not detailed-routed
     - -0.641 placed; -1.952 after the clock tree (recovery)
     - -2.85 placed; -116.5 after the clock tree
     - +0.097 (func), +0.100 (scan) after the clock tree
     - 89,178 (met2 65,739); 31,571 for the best placement trial
     - not run
     - not read
   * - r10 unit guides and scan serpentine, frozen netlist
     - b5e623c (netlist), 8da2b9b (placement to global route)
     - global route with repair; antenna repair stopped (GRT-0232); not detailed-routed
     - -0.485 placed; -2.899 after the clock tree; -3.331 after global route (recovery)
     - -2.86 placed; -671.4 after the clock tree; -1,128.7 after global route
     - +0.100 (func) after the clock tree, +0.050 after global route
     - 89 after the clock tree, 73 after repair (placement estimate 11)
     - not run
     - 3,662,339 design placed, 50%; 3,782,887 after the clock tree, 52%
   * - r11 clock trees on r09's placement
     - b5e623c (netlist), 9e27603 (placement), d6aae6d (clock-tree stage)
     - clock trees, repair and scan hold
     - -1.598 after the clock tree (recovery -1.082)
     - -86.7 after the clock tree
     - +0.084 (func), +0.090 (scan)
     - not run
     - not run
     - 3,940,256 design after the clock tree, 54%
   * - r12 reduced RTL, to global route
     - ac67679 (RTL), d6a9e27 (stages)
     - global route with repair and antenna repair; not detailed-routed
     - -1.808 placed; -2.458 after the clock tree; -3.062 after global route
     - -105.0 placed; -182.0 after the clock tree; -289.3 after global route (335 endpoints)
     - +0.055 (func), +0.060 (scan) after the clock tree; -0.350 after global route
     - 219 after the clock tree, 179 after repair (placement estimate 8)
     - not run
     - 3,747,282 design placed, 52%; 3,876,453 after the clock tree, 54%
   * - r13 reset ports at the port edge, scan tails by their ports
     - ac67679 (RTL), 03e5918 (stages)
     - global route with repair and antenna repair; not detailed-routed
     - -1.816 placed; -2.218 after the clock tree; -2.839 after global route
     - -98.7 placed; -170.1 after the clock tree; -356.9 after global route (361 endpoints)
     - +0.057 (func), +0.060 (scan) after the clock tree; -0.318 after global route
     - 200 after the clock tree, 208 after repair (placement estimate 5)
     - not run
     - 3,747,388 design placed, 52%
   * - r14 frozen outline, record unit under the record row
     - ac67679 (RTL), 2d3acf7 (stages)
     - global route with repair and antenna repair; not detailed-routed
     - -3.205 placed; -3.404 after the clock tree; -4.149 after global route
     - -154.1 placed; -227.0 after the clock tree; -316.1 after global route (415 endpoints)
     - +0.051 (func), +0.093 (scan) after the clock tree; -0.038 after global route
     - 319 after the clock tree, 325 after repair (99 tiles along the capture tops)
     - not run
     - 3,741,785 design placed, 52%
   * - r15 duplicated selects, SRAM read registers by their pins, clk on the west edge
     - e016921 (RTL), 4151e93 (stages)
     - global route with repair and antenna repair; detailed routing see the record
     - -1.735 placed; -1.776 after the clock tree; -0.900 after global route
     - -6.1 placed; -6.7 after the clock tree; -12.6 after global route (37 endpoints)
     - +0.046 (func), +0.069 (scan) after the clock tree; -0.073 after global route
     - 255 after the clock tree, 252 after repair (placement estimate 16)
     - see the record
     - 3,709,715 design placed, 51%
   * - r16 ECO route in sessions of its own, first whole sign-off run on the current RTL
     - e016921 (RTL), 4151e93 (stages to detailed route), f8129d7 (ECO), 2e8a178 (finish, sign-off)
     - every stage at closure settings, from an empty build folder; ECO, fill, GDS, whole sign-off run
     - as r15 to detailed route; -0.788 at sign-off (ss, func, 8 endpoints)
     - as r15 to detailed route; -2.768 at sign-off
     - +0.109 at sign-off (ff, func; met at every corner in both modes)
     - as r15
     - SIGNOFF FAIL (slack, clocks, electrical, antenna, drc, record; see the record)
     - 3,709,715 design placed, 51%
   * - r17 sign-off on the detailed route; ECO hold order and electrical steps
     - c812c16 (stages to detailed route), 04bef9d and 97bc889 (ECO)
     - stages to detailed route as r16; two ECO runs; drc, slack, electrical and clocks of sign-off on the detailed-route database
     - -0.128 at sign-off before the ECO; -0.058 after the ECO (own extraction; -0.501 with the electrical steps)
     - -0.099 after the ECO (own extraction)
     - +0.040 after the ECO (own extraction)
     - as r16
     - no whole sign-off run; drc passes every item on the detailed-route database
     - as r16
   * - r18 second ECO pass and whole sign-off run
     - r16's stages to detailed route; ECO, finish, sign-off and own checks of 0621182
     - GDS, whole sign-off run, own checks, views
     - -0.142 at sign-off (ss, func, 3 endpoints); first ECO pass -0.058, second -0.142 (own extraction)
     - -0.308 at sign-off
     - +0.049 at sign-off (met at every corner in both modes)
     - as r16
     - SIGNOFF FAIL (slack, clocks, electrical open; antenna and drc only on stale pending rows); drc passes every item
     - 1,314,490 (sign-off cell area)
   * - r18 trial: lane output registers and clock-pin buffers
     - 9597379 (placement and clock-tree stages) on r17's synthesis and floorplan
     - global route
     - placement +0.423, clock tree -0.535, global route -0.676
     - -8.62 at global route
     - +0.007 at global route
     - 301 after repair
     - not routed
     - not measured
   * - r19 lane output registers and clock-pin buffers through sign-off
     - r18 trial's stages to global route (9597379, six threads); detailed route, ECO, finish, sign-off and own checks of 0ce3b80
     - GDS, whole sign-off run, own checks, views
     - +0.219 after the detailed route; +0.2315 at sign-off
     - 0 at sign-off
     - +0.0467 at sign-off (met at every corner in both modes)
     - 301 after repair
     - SIGNOFF FAIL (clocks and electrical open; slack only on its stale pending row); 26 checks pass
     - 1,315,270 (sign-off cell area)
   * - r20 trial: refitted RC table, margins, port buffers
     - 04add1e, from synthesis, six threads
     - detailed route
     - placement +0.474, clock tree -0.715, global route -0.115, detailed route +0.288
     - -0.72 at global route, 0 after the detailed route
     - +0.024 at global route
     - 292 after repair
     - not run
     - 3,652,610 design placed, 50%
   * - r20e ECO slew steps on r20's detailed route (and a copy of r21's)
     - 82dd703; f4a2614 and 35f944a (wide rule, not adopted)
     - first ECO pass, in part
     - +0.288 after the repairs
     - 0
     - +0.050 after the repairs
     - 292 (r20's)
     - 0 router violations; the wide rule ended in DRT-0206
     - not measured
   * - r21 the flow from an empty build folder through sign-off
     - stages to the detailed route of 98b7ba1; ECO, finish, sign-off and own checks of 82dd703
     - GDS, whole sign-off run, own checks, views
     - placement +0.474, clock tree -0.715, global route -0.113, detailed route +0.254; +0.191 at sign-off
     - -0.85 at global route, 0 at sign-off
     - +0.0525 at sign-off (met at every corner in both modes)
     - 275 after repair
     - SIGNOFF OPEN (clocks and electrical open); 27 checks pass
     - 1,251,800 (sign-off cell area)
   * - r22 trials of the channel rule and the new ECO steps (r22g, r22e, r23g)
     - e2b4cff, 2cc69e5 and 0c3615b on copies of r21's and r23's build folders
     - global route (r22g, r23g); first ECO pass in part (r22e)
     - global route -0.152 (r22g), -0.087 (r23g)
     - -1.079 (r22g), -0.427 (r23g) at global route
     - -0.054 (r22g), +0.013 (r23g) at global route
     - 214 (r22g), 205 (r23g) after repair
     - not run
     - not measured
   * - r23 the flow at 2cc69e5 from an empty build folder, one invocation
     - 2cc69e5
     - stopped in the first ECO pass's antenna rounds
     - placement +0.474, clock tree -0.715, global route -0.152, detailed route +0.198
     - -1.079 at global route, 0 after the detailed route
     - -0.054 at global route, +0.050 after the ECO's repairs
     - 214 after repair
     - not run
     - not measured
   * - r28 the record row 27.6 um inside the north and east edges, met1 off the strip north of it, clkbuf_16 for the global-route stage's clock-wire buffers; from an empty build folder through sign-off (trials r28a and r28b at global route on the way)
     - 3b1062e to da43d3e (feed points of e0634b7)
     - whole sign-off run, own checks and views
     - placement +0.497, clock tree -0.470, global route -0.145, detailed route +0.167, sign-off +0.168
     - -3.884 at the clock tree, -0.624 at global route, 0 after the detailed route
     - +0.026 at global route, +0.051 after the ECO passes, +0.0509 at sign-off
     - 184 after repair
     - sign-off drc, lvs, routing and antenna pass
     - 1,255,140
   * - r29g a buf_8 beside each SRAM input pin over 150 um from its driver, trial of the global route on r28's clock-tree database
     - e041590
     - global route
     - global route -0.109
     - -0.204 at global route
     - +0.019 at global route
     - 203 after repair
     - not run
     - not measured
   * - r30g the capture row 32.8 um above the south edge, met1 off the strip under it, with the SRAM pin buffers; trial from r28's synthesis to the detailed route
     - 3403ba9
     - detailed route
     - placement +0.364, clock tree -0.911, global route -0.529, detailed route -0.199
     - -8.667 at global route, -0.590 after the detailed route
     - +0.022 at global route
     - 226 after repair
     - 0 router violations
     - not measured
   * - r28d new guides for rerouted nets that the ECO's global route detours, trial on r28's second ECO pass (runs/r28d-detour-guard.rst)
     - fae316f
     - ECO route, its extraction at ss
     - not timed
     - not timed
     - not timed
     - n/a
     - 0 router violations; antenna rounds 7, 1, 0
     - not measured
   * - r31 the flow of 9cf1b9b (SRAM pin buffers, capture row lifted) from an empty build folder; ECO from 8407424 (detour guides, setup repair again without buffer removal after RSZ-0074) through sign-off (runs/r31-signoff.rst)
     - 9cf1b9b to 8407424
     - whole sign-off run and views
     - placement +0.364, clock tree -0.911, global route -0.529, detailed route -0.199, after the ECO passes -0.059, sign-off -0.0588
     - -3.483 at the clock tree, -8.667 at global route, -0.590 after the detailed route, -0.107 at sign-off
     - +0.054 at the clock tree, +0.022 at global route, +0.049 after the ECO passes, +0.0298 at sign-off
     - 226 after repair
     - 0 router violations; sign-off routing, lvs and antenna pass, drc pass
     - not measured
   * - r33t clock delay on capture registers under 0.15 ns in the second ECO pass, trial on r31's first-pass database, with fill and a whole sign-off run (runs/r33t-eco2-skew.rst)
     - 3ab4794
     - whole sign-off run
     - +0.181 after the repairs, +0.118 routed; sign-off +0.1177 (a 0.20 ns repair margin instead: -0.058 routed)
     - 0
     - +0.049 after the ECO pass, +0.0298 at sign-off (tt)
     - n/a
     - 0 router violations; sign-off routing, lvs, antenna and drc pass; slack failed only on its stale pending row
     - not measured
   * - r33 release run: make signoff from an empty build folder in one invocation (runs/r33-release.rst)
     - 3ab4794 (pending list of 66d7cda)
     - whole sign-off run, own checks and views
     - placement +0.364, clock tree -0.911, global route -0.529, detailed route -0.199, first ECO pass -0.114, second +0.118, sign-off +0.1177
     - -3.483 at the clock tree, -8.667 at global route, -0.590 after the detailed route, 0 at sign-off
     - +0.054 at the clock tree, +0.022 at global route, +0.049 after the ECO passes, +0.0298 at sign-off (tt)
     - 226 after repair
     - 0 router violations; SIGNOFF PASS (drc, lvs, routing, antenna pass)
     - 1,266,966 (sign-off placement)
   * - r34 the kit's SRAM slew limit with pin drivers, derated SRAM checks, clk port registers moved in the ECO passes; from an empty build folder (runs/r34-release.rst)
     - ad702ce through the detailed route, ECO of 40523fc, finish of 2d53d31
     - whole sign-off run, own checks and views
     - placement +0.364, clock tree -0.911, global route -0.389, detailed route +0.003, first ECO pass -0.008, second +0.168, sign-off +0.1679
     - -3.482 at the clock tree, -7.999 at global route, 0 after the detailed route, 0 at sign-off
     - +0.054 at the clock tree, +0.008 at global route, +0.049 after the ECO passes, +0.0171 at sign-off (tt)
     - 219 after repair
     - 0 router violations; SIGNOFF FAIL (clocks, sdc, record; drc, lvs, routing, antenna pass)
     - 1,280,373 (sign-off placement)
   * - r35 tie cells beside the tied SRAM pins, pin drivers packed along the SRAM edges, late port registers on clock buffers of their own; from an empty build folder (runs/r35-release.rst)
     - 201ea72 through the finish stage, sign-off configuration and pending list of 02eae0d
     - whole sign-off run, views and netlist checks
     - placement +0.364, clock tree -0.911, global route -1.416, detailed route -0.891, first ECO pass -0.013, second +0.132, sign-off +0.1324
     - -3.482 at the clock tree, -7.915 at global route, -3.396 after the detailed route, 0 at sign-off
     - +0.054 at the clock tree, -0.052 at global route, +0.050 after the ECO passes, +0.0275 (ff) at sign-off
     - 231 after repair
     - 0 router violations; SIGNOFF OPEN (sdc open; drc, lvs, routing, antenna pass)
     - 1,280,008 (sign-off placement)
