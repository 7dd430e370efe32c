r05: placement at the slow corner
=================================

Synthesis recipe E, floorplan as in r04, then ``flow/place.tcl`` in full mode
at commit 160194c: a first global placement without pins, pin placement, a
timing-driven global placement with one reweighting at 40% overflow, scan
stitching, the root-gate enable flops moved beside their gates, electrical
repair with 20% slew and capacitance margin, setup repair toward the placement
margin of 0.55 ns, and detailed placement. Timing is at ss_100C_1v60 in mode
``func`` with placement parasitics, 5% derate and 0.375 ns setup uncertainty,
ideal clocks.

Two earlier attempts of the same stage never reached setup repair. In both,
``repair_design`` sat on its first batch of nets for over 40 minutes; a stack
trace showed it re-estimating parasitics inside ``repairNet``. The cause was
the shift-enable net, which reaches all 13,655 scan registers: with it whole,
every update walked one huge Steiner tree. ``scan_en`` and ``test_mode`` now get
a two-level buffer tree by 100 um and 1,000 um tiles before repair, and
``repair_design`` then finished in about two minutes. The timing-driven
placement also dropped from four reweightings to one, since each took about
ten minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - Placed
   * - Worst setup slack (ns)
     - -0.956
     - +0.023
   * - Setup TNS (ns)
     - -12.0
     - 0.0
   * - Worst hold slack (ns)
     -
     - +0.307
   * - Slew violations (limit 0.75 ns)
     -
     - 15, worst 0.97 ns
   * - Design area (um2), utilization
     -
     - 3,631,074, 50%

Setup repair resized 358 cells, inserted 47 buffers and cloned one gate. The
target of the stage, no worse than -0.63 ns, is met.

The worst paths all start at a capture SRAM's read port, half a cycle before
the capturing edge::

   Startpoint: u_cap3/u_sram (falling edge-triggered flip-flop clocked by clk)
   Endpoint: capdbg_data[23]$_DFFE_PP_
        0.515    6.765 v u_cap3/u_sram/dout1[23]
        ...      15 repeaters of 0.23 ns on the way west
        0.148   10.388 ^ _323_/Y (sky130_fd_sc_hd__nor2_4)
        0.211   10.833 v _327_/Y (sky130_fd_sc_hd__o22ai_4)
                11.640   data arrival time
                 0.023   slack (MET)

The next are the same read data into ``u_eq/delay_line[0]`` (+0.027 and
+0.067 ns). The top selects among the four capture SRAMs before any register,
and the picture shows why the wire is long: ``u_eq`` (green) and ``u_csr`` (red)
sit west of the middle, while ``u_cap3`` is the east end of the capture row. The
specification registers SRAM read data before any logic. Registering each
capture SRAM's output beside it, and selecting after, would take the 3.5 ns of
repeaters out of the half cycle, and it is the first RTL change that this run
calls for. The electrical violations are on the root-gate enable nets
(``eq_on``, ``csr_on``), a few scan inputs and one capture SRAM data input, and
go to the clock-tree stage's repair.

Congestion. The flow's own estimate (50 extra iterations) had not finished
when this record was written, so the same database was routed globally with
the flow's layer adjustments and three congestion iterations
(``global_route -allow_congestion -congestion_iterations 3``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            898072        367437           40.91%             9 /  1 / 13485
   met2            912246        553554           60.68%             1 / 20 / 149206
   met3            968284        412595           42.61%             7 /  2 / 12701
   met4            622240        273217           43.91%             1 /  8 / 22831
   Total          3400842       1606803           47.25%            18 / 31 / 198223

The placement is not routable as it stands. Counting the first 20,000
overflowing gcells of the congestion report in 500 um tiles (x to the right,
y upward, origin at the die's south-west corner) puts them in the central band
between x = 500 and 2,000 um::

   y 2000-2500      2    372    415    217     12      0      0
   y 1500-2000    259   3626   2838   4907   1423      0      0
   y 1000-1500     49   1805   2125   1738    200      0      0
   y  500-1000      0      1      3      7      0      1      0

That is where ``u_eq``, ``u_resp``, ``u_sched`` and ``u_csr`` are packed at the
target density of 0.5, while the east third of the central band (x above
2,000 um) holds no cells at all (see the picture). The overflow is mostly on
met2, which is derated by 39% for pin access. The next placement should spread
the logic over the whole band (a lower target density, and the unit placement
in data-flow order that the floorplan plan asks for, which would also shorten
the capture read path above), and must show no overflow before detailed
routing starts. The picture (``place.png``) was drawn from ``3_place.odb`` with
the flow's own picture script.
