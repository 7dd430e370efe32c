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

Not read here: the congestion estimate. The global route on this database was
still in its extra iterations to remove overflow when this record was written,
so there is no overflow figure yet. The picture (``place.png``) was drawn from
``3_place.odb`` with the flow's own picture script.
