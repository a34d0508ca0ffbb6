Runs
====

Every run of the flow that decided something, in order. WNS and TNS are
setup at slow_1p08V_125C with ideal clocks after detailed placement, for the
partition's pclk and the top's core_clk, the clocks that fail or come
closest. Hold is the worst hold slack of the same clock, also with ideal
clocks. Area is the standard-cell area entering the floorplan (scan
flip-flops in, ABC's buffers out). Overflow is the global-route overflow
estimate taken at placement, and no run has reached detailed routing, so
there is no DRC count yet. A dash means that the figure was not measured.

===  ==========  ===================  =========  ========  ========  =========  ========  ===  ==========
Run  Date        Commit               Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (mm2)
===  ==========  ===================  =========  ========  ========  =========  ========  ===  ==========
A    2026-12-24  working tree         place      -2.770    -852.2    \-         \-        \-   1.363
B    2026-12-24  working tree         place      -1.833    -654.3    \-         \-        \-   \-
C    2026-12-24  working tree         place      -1.490    -466.9    \-         \-        \-   \-
D    2026-12-24  working tree         place      -1.791    -1133.0   \-         \-        \-   \-
E    2026-12-24  fe47258 + edits      place      -1.527    -269.3    \-         \-        \-   1.146
F    2026-12-24  fe47258 + edits      place      -1.634    -576.2    \-         \-        \-   1.146
F    2026-12-24  fe47258 + edits      top place  -5.158    -4467     \-         \-        \-   0.970
G    2026-12-24  f0e84a4              place      +0.315    0         -0.617     \-        \-   1.060
H    2026-12-24  f0e84a4 + top edits  top place  -1.852    -34.0     -0.710     \-        \-   1.373
I    2026-12-24  3d5d3a2              place      +0.370    0         -0.602     \-        \-   1.060
J    2026-12-24  3d5d3a2              place      +0.162    0         -0.614     \-        \-   1.119
K    2026-12-24  16c345c              top place  -5.056    -884.4    -0.692     653,393   \-   1.476
L    2026-12-24  d4bd1fc              place      +0.438    0         -0.583     \-        \-   1.119
L    2026-12-24  d4bd1fc              top place  +0.605    0         -0.696     \-        \-   1.472
===  ==========  ===================  =========  ========  ========  =========  ========  ===  ==========

Runs A to F repaired no timing. From run G on, the place stage runs
``repair_timing`` after ``repair_design``, and the partition's outline is
derived from its netlist. The top rows used the abstract and timing views of
partition runs F, G and J, in that order. The top's area is its own logic,
without the partitions and banks.

Records
-------

- ``first_place.rst``: runs A to F, the first placement of both levels.
- ``partition_outline_repair.rst``: runs G and I, the outline from the netlist
  and repair at placement.
- ``tie_cells_scan_enable.rst``: run J, a tie cell for each tied pin and a
  buffer tree for ``scan_en``.
- ``top_place.rst``: runs H and K, the top with repair, its density and its
  congestion.
- ``top_region_sizing.rst``: run L, the top region sized from its netlist.

Own checks seen to fail
-----------------------

- ``flow/check_floorplan.tcl`` passed on the placed partition of run F and,
  on a copy of that database with ``u_cwbuf_lo`` turned to R0 and one
  feedthrough pin moved, exited 1 with 40 misses.
- The place stage's own checks stopped run A on 13,237 unconstrained
  endpoints (``first_place.rst``).
- ``make model`` expects the two Murphi variants without their fixes to fail,
  and stops if either passes.
