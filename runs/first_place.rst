First placement of both levels
==============================

The partition was taken through synthesis, floorplan, grid, global placement, scan stitching, electrical repair and
detailed placement with ``make part-place``, on four threads. Timing is read after detailed placement at
slow_1p08V_125C, with ideal clocks, 5% derates on cells and nets, 3% setup uncertainty, scan flip-flops and the
inferred clock gates in, and no timing repair. Runs A to D used the RTL of about 01:00 at CHIEN_WIDTH 8, runs E and F the
RTL of commit fe47258 (with the parser edits then in the working tree) at the chosen CHIEN_WIDTH of 6.

Run A stopped at the end of the place stage on its own checks::

    Warning: There are 13237 unconstrained endpoints.
    Error: place.tcl, 38 timing: 13237 unconstrained endpoints

Almost all were scan enable pins: the flow leaves ``scan_en`` free so that shift paths get hold repair, and a free
input without a delay leaves every SCE pin unconstrained. The other three were the D pins of the reset synchronizers,
reached from ``rst_n``, ``soft_rst`` and ``rx_rst_n``, which had only a ``set_max_delay``. The flow now gives
``scan_en`` a zero input delay on every clock, and the SDC gives each reset a reference clock before its bound.

The worst paths of run A were the 32-bit event counters in ``u_if.u_regs``, whose increment came out of synthesis as
a ripple chain of 30 gates (10.8 ns of arrival against 8.05 ns required). Yosys now maps carry logic as a
Kogge-Stone prefix tree (run B). Run C moved the outline to the 52% starting utilization. Run D gave ABC a delay
target of 6 ns (8 ns gave the same netlist), which grew the netlist by 1,700 cells, moved the worst path into the
parser and doubled TNS, so the target was dropped again.

====  ===========================  ======  =========  ===========  ===========  =======  ==========
Run   Change                       Cells   Util.      pclk WNS     pclk TNS     Failing  rx_clk WNS
====  ===========================  ======  =========  ===========  ===========  =======  ==========
A     first run                    62,272  52.3%      -2.770 ns    -852.2 ns    1,018    +4.849 ns
B     Kogge-Stone carry            62,480  50.7%      -1.833 ns    -654.3 ns    1,204    +4.450 ns
C     outline for 52%              62,480  52.5%      -1.490 ns    -466.9 ns    906      +4.846 ns
D     ABC target 6 ns              64,139  52.3%      -1.791 ns    -1133.0 ns   1,080    +3.764 ns
E     CHIEN_WIDTH 6, newer RTL     51,719  52.0%      -1.527 ns    -269.3 ns    711      +5.047 ns
F     scan_en held low             51,719  52.0%      -1.634 ns    -576.2 ns    1,144    +6.289 ns
====  ===========================  ======  =========  ===========  ===========  =======  ==========

Cells are counted after ABC's buffers are removed, with scan flip-flops in and SRAMs out. Runs repeat exactly: run D's
netlist and placement came out identical in two build folders.

Runs A to E left ``scan_en`` free with a zero input delay on every clock. At the top that made false cross-clock paths
(scan_en launched on rx_clk0 into core_clk registers read -10.2 ns), and the kit's scan flip-flops check SCD with no
condition on SCE, so run F reads the functional mode as it stands. The scan ports now get 5% of the period in the
functional mode and half of it in shift.

The worst path of run F is still an event counter: ABC's area recovery turns the carry of an increment whose result
it considers off the critical path back into a chain, so the carry ripples through 46 nand2 and inverter stages::

    Startpoint: u_if.u_regs.counters[32]$_DFF_PN0_
    Endpoint: u_if.u_regs.counters[63]$_DFF_PN0_
                                        -1.634   slack (VIOLATED)

In run E the same chain started at the event flip-flop, which drove 185 fF across the block::

    Startpoint: u_parser.ev_port1[23]$_DFF_PN0_
    Endpoint: u_if.u_regs.counters[63]$_DFF_PN0_
         3    0.185    1.160    1.073    1.073 ^ u_parser.ev_port1[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    0.041    0.464    0.587    1.660 v _103724_/Y (sg13g2_nand2_2)
         2    0.014    0.082    0.092    1.752 ^ _103726_/Y (sg13g2_inv_16)
       ... 28 more nand2 and inv stages ...
                       0.127    0.000    9.576 v u_if.u_regs.counters[63]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                         8.049   data required time
                                        -1.527   slack (VIOLATED)

The top was placed with the partition's abstract (LEF and one Liberty view per corner, written in separate
sessions) in the same run. 48,739 cells, 0.970 mm2 of standard cells, 38% of the core left by the partitions and
banks. At the top every partition clock, reg_clk and rx_clk meets (worst pclk3 +1.724 ns, reg_clk +4.025 ns,
rx_clk3 +5.935 ns), but core_clk reads -5.158 ns and -4467 ns over 2,949 endpoints. Its worst path is the page
manager's search over 64 pages, mapped as a chain of 35 nand3 gates::

    Startpoint: u_bbuf.u_pages0.returning[63]$_DFF_PN0_
    Endpoint: u_bbuf.u_pages0.owned[11]$_DFF_PN0_
                                        -5.158   slack (VIOLATED)

Not yet done: clock trees, timing repair, hold at the fast corner, global routing and congestion. The shift mode was
checked only by ``signoff run --early``: on run F's partition and the top's netlist it passes lock, constrained,
exceptions and sdc once the configurations list port budgets for the partition's ports, the scan ports and the
shift mode, which they do not yet. Run F's top used views written from run F's partition.
