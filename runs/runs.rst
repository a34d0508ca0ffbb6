Runs
====

Every run of the flow that decided something, in order. WNS and TNS are
setup at slow_1p08V_125C with ideal clocks after detailed placement, for the
partition's pclk and the top's core_clk, the clocks that fail or come
closest. Hold is the worst hold slack of the same clock, also with ideal
clocks. Area is the standard-cell area entering the floorplan (scan
flip-flops in, ABC's buffers out). Overflow is the global-route overflow
estimate taken at placement. DRC is the detailed router's own count of
violations. A dash means that the figure was not measured.

===  ==========  ===================  =========  ========  ========  =========  ========  =========  ==========
Run  Date        Commit               Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC        Area (mm2)
===  ==========  ===================  =========  ========  ========  =========  ========  =========  ==========
A    2026-12-24  working tree         place      -2.770    -852.2    \-         \-        \-         1.363
B    2026-12-24  working tree         place      -1.833    -654.3    \-         \-        \-         \-
C    2026-12-24  working tree         place      -1.490    -466.9    \-         \-        \-         \-
D    2026-12-24  working tree         place      -1.791    -1133.0   \-         \-        \-         \-
E    2026-12-24  fe47258 + edits      place      -1.527    -269.3    \-         \-        \-         1.146
F    2026-12-24  fe47258 + edits      place      -1.634    -576.2    \-         \-        \-         1.146
F    2026-12-24  fe47258 + edits      top place  -5.158    -4467     \-         \-        \-         0.970
G    2026-12-24  f0e84a4              place      +0.315    0         -0.617     \-        \-         1.060
H    2026-12-24  f0e84a4 + top edits  top place  -1.852    -34.0     -0.710     \-        \-         1.373
I    2026-12-24  3d5d3a2              place      +0.370    0         -0.602     \-        \-         1.060
J    2026-12-24  3d5d3a2              place      +0.162    0         -0.614     \-        \-         1.119
K    2026-12-24  16c345c              top place  -5.056    -884.4    -0.692     653,393   \-         1.476
L    2026-12-24  d4bd1fc              place      +0.438    0         -0.583     \-        \-         1.119
L    2026-12-24  d4bd1fc              top place  +0.605    0         -0.696     \-        \-         1.472
M    2026-12-24  1179ff8              place      +0.438    0         -0.583     \-        \-         1.119
M    2026-12-24  1179ff8              cts        +0.470    0         +0.049     \-        \-         \-
M    2026-12-24  1179ff8 + edits      grt        -3.101    -2503.1   -1.023     46,722    \-         \-
N    2026-12-24  1179ff8              top place  +0.553    0         -0.687     \-        \-         1.476
N    2026-12-24  1179ff8 + edits      top cts    +0.608    0         +0.050     \-        \-         \-
N    2026-12-24  1179ff8 + edits      top grt    \-        \-        \-         693,158   \-         \-
O    2026-12-24  4b24059              place      +0.324    0         -0.580     4,590     \-         1.119
O    2026-12-24  4b24059              cts        +0.463    0         +0.050     \-        \-         \-
O    2026-12-24  526f56c              grt        -0.945    -257.8    -0.275     11,334    \-         \-
O    2026-12-24  5273256              final      -1.612    -1018.2   -0.079     \-        357,773    \-
P    2026-12-24  4b24059              top place  +0.002    0         -0.647     260,380   \-         1.472
P    2026-12-24  526f56c              top cts    +0.283    0         +0.025     \-        \-         \-
P    2026-12-24  526f56c              top grt    -1.745    -433.7    -0.453     251,330   \-         \-
Q    2026-12-24  1755ad5              place      +0.429    0         -0.596     \-        \-         1.119
R    2026-12-24  f75bc7e              sign-off   -2.255    -2558     -0.272     \-        109,944    \-
S    2026-12-24  f75bc7e              top final  -3.623    -3282.7   -0.690     \-        1,619,408  \-
S    2026-12-25  5a11297              sign-off   -4.783    -7897     -0.839     \-        798,145    \-
T    2026-12-25  cb5f82c + edits      place      +0.490    0         -0.596     \-        \-         1.119
T    2026-12-25  cb5f82c + edits      top place  +0.193    0         -0.690     \-        \-         1.467
T    2026-12-25  62ffbe8              grt        -1.645    -309.7    \-         5,961     \-         \-
T    2026-12-25  62ffbe8              final      -2.761    -2539.6   -0.020     \-        314,825    \-
T    2026-12-25  01066d4              sign-off   -3.641    -4599     -0.179     \-        101,563    \-
U    2026-12-25  17d4273              place      +0.502    0         -0.653     0         \-         1.119
U    2026-12-25  17d4273              cts        +0.261    0         +0.050     \-        \-         \-
U    2026-12-25  17d4273              grt        -0.327    -33.6     -0.017     0         \-         \-
U    2026-12-25  17d4273              final      -0.572    -84.7     +0.100     \-        0          \-
U    2026-12-25  1e8d2af              sign-off   -0.722    -116.9    -0.022     \-        0          \-
V    2026-12-25  17d4273 + edits      top place  -7.722    -919.2    -0.680     \-        \-         1.467
V    2026-12-25  17d4273 + edits      top place  -2.016    -45.1     -0.684     195,766   \-         1.467
X    2026-12-25  dfc0b2a              place      +0.476    0         -0.655     \-        \-         1.119
X    2026-12-25  dfc0b2a              cts        +0.031    0         +0.098     \-        \-         \-
X    2026-12-25  dfc0b2a              grt        -0.616    -197.0    -0.022     0         \-         \-
X    2026-12-25  dfc0b2a              final      +0.407    0         +0.134     \-        0          \-
X    2026-12-25  dfc0b2a              sign-off   +0.272    0         -0.007     \-        0          \-
Y    2026-12-25  29b6b4c - scan bufs  place      +0.313    0         -0.645     \-        \-         1.119
Y    2026-12-25  29b6b4c - scan bufs  cts        +0.094    0         +0.097     \-        \-         \-
Y    2026-12-25  29b6b4c - scan bufs  grt        -0.568    -90.9     +0.009     0         \-         \-
Y    2026-12-25  29b6b4c - scan bufs  final      +0.379    0         +0.110     \-        0          \-
Y    2026-12-25  29b6b4c              sign-off   +0.211    0         -0.008     \-        0          \-
Z1   2026-12-25  29b6b4c + edits      top place  +0.601    0         -0.688     129,251   \-         1.467
Z2   2026-12-25  29b6b4c + edits      top place  +0.550    0         -0.679     15,046    \-         1.467
Z    2026-12-25  29b6b4c + edits      place      +0.313    0         -0.645     \-        \-         1.119
Z    2026-12-25  29b6b4c + edits      cts        +0.094    0         +0.099     \-        \-         \-
Z    2026-12-25  29b6b4c + edits      grt        -0.257    -35.1     +0.075     0         \-         \-
Z    2026-12-25  29b6b4c + edits      final      +0.421    0         +0.108     \-        0          \-
Z    2026-12-25  7fc00ad              sign-off   +0.350    0         -0.003     \-        0          \-
Z    2026-12-25  29b6b4c + edits      top place  +0.556    0         -0.686     14,335    \-         1.467
Z    2026-12-25  7fc00ad + edits      top cts    +0.621    0         +0.047     \-        \-         \-
Z    2026-12-25  7fc00ad + edits      top grt    \-        \-        \-         35,703    \-         \-
Z    2026-12-25  1e1f01d              top route  \-        \-        \-         35,703    81,816     \-
Z    2026-12-25  1e1f01d              top final  -2.056    -26.9     -0.141     \-        81,816     \-
Z2   2026-12-25  a8cb9bc + edits      place      +0.450    0         -0.634     \-        \-         1.119
Z2   2026-12-25  a8cb9bc + edits      cts        +0.376    0         +0.099     \-        \-         \-
Z2   2026-12-25  a8cb9bc + edits      grt        +0.045    0         +0.075     0         \-         \-
Z2   2026-12-25  a8cb9bc + edits      final      +0.429    0         +0.206     \-        0          \-
Z2   2026-12-25  a8cb9bc + edits      sign-off   +0.334    0         +0.030     \-        0          \-
AB   2026-12-25  50296a8 + edits      top place  +0.576    0         -0.693     \-        \-         1.467
AB   2026-12-25  50296a8 + edits      top cts    -3.238    -13.9     +0.049     \-        \-         \-
AB   2026-12-25  50296a8 + edits      top grt    \-        \-        \-         21,206    \-         \-
AC   2026-12-25  b7aeccf              top place  +0.576    0         -0.693     \-        \-         1.467
AC   2026-12-25  b7aeccf              top cts    -2.964    -12.9     +0.049     \-        \-         \-
AC   2026-12-25  b7aeccf              top grt    -1.744    -186.4    -0.635     551       \-         \-
AC   2026-12-26  b7aeccf + edits      top grt    -0.691    -1.5      -0.238     551       \-         \-
AC   2026-12-26  b7aeccf + edits      top route  \-        \-        \-         551       321        \-
AC   2026-12-26  b7aeccf + edits      top final  -0.762    -12.5     -0.511     \-        321        \-
AC   2026-12-26  01cad3a              sign-off   -1.624    -221.5    -0.594     \-        \-         \-
AD   2026-12-26  0252e91              top place  +0.576    0         -0.693     \-        \-         1.467
AD   2026-12-26  0252e91              top cts    -3.033    -13.2     +0.041     \-        \-         \-
AD   2026-12-26  3854296              top grt    -1.073    -2.1      -0.069     483       \-         \-
AD   2026-12-26  3854296              top route  \-        \-        \-         483       41         \-
AD   2026-12-26  3854296              top final  -0.201    -3.4      -0.065     \-        17         \-
AD   2026-12-26  3854296              sign-off   -6.538    -536.1    -0.209     \-        \-         \-
AE   2026-12-26  8afebd5              top cts    -2.962    -12.8     +0.043     \-        \-         \-
AE   2026-12-26  8afebd5              top grt    -0.869    -1.9      +0.021     480       \-         \-
AE   2026-12-26  8afebd5              top route  \-        \-        \-         480       36         \-
AE1  2026-12-26  8afebd5              top final  -0.041    -0.0      +0.069     \-        10         \-
AE1  2026-12-26  8afebd5              sign-off   -0.508    -65.3     -0.234     \-        \-         \-
AE2  2026-12-26  690a5bb              top final  -0.088    -0.2      +0.042     \-        4          \-
AE2  2026-12-26  690a5bb              sign-off   -0.119    -0.4      -0.165     \-        \-         \-
AE3  2026-12-26  a444ef6              top final  -0.088    -0.3      -0.101     \-        10         \-
AE3  2026-12-26  a444ef6              sign-off   -0.088    -0.3      -0.194     \-        \-         \-
AE4  2026-12-26  dd0ca8e              top final  -0.242    -0.4      +0.053     \-        1          \-
AE4  2026-12-26  dd0ca8e              sign-off   -0.242    -0.4      +0.050     \-        \-         \-
AF   2026-12-26  3c2d0da              top grt    +0.274    0         +0.012     57        \-         \-
AF   2026-12-26  3c2d0da              top route  \-        \-        \-         57        48         \-
AF   2026-12-26  dd0ca8e              top final  -0.296    -0.7      +0.100     \-        0          \-
AF   2026-12-26  dd0ca8e              sign-off   -0.296    -0.7      +0.050     \-        0          \-
AG   2026-12-26  31c9981              top final  -0.338    -6.5      +0.120     \-        0          \-
AG   2026-12-26  6033dae              top final  +0.073    0         +0.120     \-        0          \-
AG   2026-12-27  6033dae              sign-off   +0.073    0         +0.049     \-        \-         \-
AG   2026-12-27  16015aa              top final  +0.073    0         +0.120     \-        0          \-
AG   2026-12-27  16015aa              sign-off   +0.073    0         +0.050     \-        0          \-
AG   2026-12-27  27da746              top final  +0.073    0         +0.120     \-        0          \-
AG   2026-12-27  27da746              sign-off   +0.073    0         +0.048     \-        0          \-
AH   2026-12-27  a574494              top final  +0.073    0         +0.120     \-        0          \-
AH   2026-12-27  a574494              sign-off   +0.073    0         +0.048     \-        0          \-
AH   2026-12-27  23a6897              top final  +0.073    0         +0.120     \-        0          \-
AH   2026-12-27  23a6897              sign-off   +0.073    0         +0.048     \-        0          \-
AI   2026-12-27  220cc96              top final  +0.123    0         +0.067     \-        0          \-
AI   2026-12-27  220cc96              sign-off   +0.123    0         +0.043     \-        0          \-
AJ   2026-12-28  1421ce9              place      +0.370    0         -0.654     \-        \-         \-
AJ   2026-12-28  1421ce9              top place  +0.584    0         -0.714     \-        \-         \-
AJ   2026-12-28  1421ce9              cts        +0.080    0         +0.092     \-        \-         \-
AJ   2026-12-28  1421ce9              grt        -0.118    -1.825    +0.003     0         \-         \-
AJ   2026-12-28  1421ce9              final      +0.440    0         +0.198     \-        0          \-
AJ   2026-12-28  1421ce9              top cts    -1.500    -9.234    +0.050     \-        \-         \-
AK   2026-12-28  e8225b9              place      +0.211    0         -0.650     \-        \-         1.406
AK   2026-12-28  e8225b9              top place  +0.577    0         -0.697     \-        \-         1.462
AK   2026-12-28  e8225b9              cts        +0.447    0         +0.094     \-        \-         \-
AK   2026-12-28  e8225b9              grt        -0.075    -0.400    +0.085     0         \-         \-
AK   2026-12-28  e8225b9              final      +0.486    0         +0.175     \-        0          \-
AK   2026-12-28  e8225b9              top cts    -2.918    -12.933   +0.047     \-        \-         \-
AK   2026-12-28  e8e8760              final      +0.487    0         +0.171     \-        0          \-
AK   2026-12-28  e8e8760              top cts    -2.637    -11.807   +0.048     \-        \-         \-
AK   2026-12-28  e8e8760              top grt    -1.446    -3.836    -0.110     672       \-         \-
AK   2026-12-29  e8e8760              top route  \-        \-        \-         672       956        \-
AK   2026-12-29  ec082cd              sign-off   +0.380    0         +0.046     \-        0          \-
AK   2026-12-29  05bb034              top final  -0.267    -1.093    +0.073     \-        0          \-
AK   2026-12-29  1e71fcb              top final  +0.150    0         +0.073     \-        0          \-
AK   2026-12-29  9d1ae20              top final  +0.150    0         +0.073     \-        0          \-
AL   2026-12-30  ded22c8              place      +0.089    0         -0.624     \-        \-         \-
AL   2026-12-30  ded22c8              cts        -1.013    -9.278    +0.099     \-        \-         \-
AL   2026-12-30  6aa139a              place      +0.279    0         -0.633     \-        \-         1.857
AL   2026-12-30  6aa139a              top place  +0.600    0         -0.680     \-        \-         1.467
AL   2026-12-30  6aa139a              cts        +0.279    0         +0.096     \-        \-         \-
AL   2026-12-30  6aa139a              grt        -0.212    -2.924    +0.042     0         \-         \-
AL   2026-12-30  6aa139a              final      +0.262    0         +0.207     \-        0          \-
AM   2026-12-30  415f9e8              eco        -0.135    -0.515    +0.021     \-        \-         \-
AM   2026-12-30  415f9e8              final      +0.026    0         +0.199     \-        0          \-
===  ==========  ===================  =========  ========  ========  =========  ========  =========  ==========

Run R is sign-off's own judgement of run O's layout: setup and TNS at the
slow corner, hold the worst over all corners, and DRC the rule deck's count
rather than the router's. Run S is the top's final stage on run P's
database after one detailed-route pass, with extracted parasitics at the
slow corner (runs/first_signoff.rst). The second run S row is sign-off's whole run of
the top on that layout at ``-j 2``, with its rule deck counts (the maximal
deck did not end). The last run T row is sign-off's whole run of
the partition on run T's layout, with its rule deck count. The run U sign-off row is the
same for run U's layout, where the worst setup is an output (register-to-register
setup passes) and the rule decks find nothing. The V rows are the top placed on
run U's partition views with two fixes for its fenced cells, neither kept.
Run X is the partition with buffered feedthroughs and the faster hold cell,
from its floorplan; its sign-off row is the first with every setup check met.
Run Y adds SRAM output buffers and split clock buffers; its sign-off found two
LVS shorts. In runs AB and AC the top's tree-stage and route-stage sessions
time the partition clocks as core_clk (``runs/run_ac.rst``), so their cts
and grt rows name core_clk, which then carries the paths into and out of
the partitions. Run AC's first grt row is before repair on the global
routes, its second after it; its sign-off row is an ``--only`` run without
the rule decks, whose setup TNS is sign-off's sum over the failing endpoints.

From run M on, the cts rows have propagated clocks with the slow and fast
corners loaded, after setup and hold repair, and the grt rows are global
routing before its repair, with the overflow that global routing itself
reports. Neither level has reached detailed routing.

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
- ``partition_clock_route.rst``: run M, the partition's clock trees and its
  global-route overflow beside the SRAM column.
- ``top_clock_route.rst``: run N, the top's own clock trunks, their balance
  against the partition, and the top's global-route overflow.
- ``floorplan_for_routing.rst``: runs O and P, the partition's SRAMs along
  its north and south edges, Metal4 on its own pitch, the wider top region,
  the route stage's stalls, and the detailed routes.
- ``first_signoff.rst``: runs Q, R and S, the short row pieces, and the
  first whole sign-off run of each level.
- ``register_names.rst``: run T, arrays mapped to registers ahead of
  memory inference, so that the netlist keeps the RTL's register names.
- ``scan_order.rst``: runs U and V, scan chains stitched stripe by stripe,
  the partition routed clean with the route stage's shared settings, and
  two attempts to keep the top's fenced cells in their region.
- ``run_ac.rst``: runs AB and AC, the partition clocks' latency in
  two-corner sessions, repeaters that lead the top's nets round the
  partitions, slow delay cells on the SerDes inputs, and the top's route to
  321 router violations.
- ``run_z.rst``: runs Z1, Z2 and Z, the cause of run Y's LVS shorts (Via1
  cuts at the deck's minimum spacing, merged by the extractor's input
  rules), SRAM output buffers and hold margin, run Z's sign-off, the
  top's cells kept in their region at global placement, the top's clock
  imbalance, route stage, detailed route and GDS, and run Z2, the
  partition's first SIGNOFF PASS with the ECO stage.

Own checks seen to fail
-----------------------

- ``flow/check_floorplan.tcl`` passed on the placed partition of run F and,
  on a copy of that database with ``u_cwbuf_lo`` turned to R0 and one
  feedthrough pin moved, exited 1 with 40 misses.
- The place stage's own checks stopped run A on 13,237 unconstrained
  endpoints (``first_place.rst``).
- ``tests/scan/run.sh`` failed on broken copies of the placed partition's
  netlist: one SCD reconnected, one SCE tied low, the last flip-flop of a
  chain renamed to a synchronizer's first stage, one clock pin moved to
  rx_clk, and two scan outputs swapped. ``tests/xprop/run.sh`` failed with
  rst_n never asserted, with the reset taken off the page-request counter,
  on a truncated netlist and on a time-out. ``tests/flat/timing.py`` failed
  without sign-off's output, on a partition netlist with a renamed cell, on
  parasitics with one net in twenty removed, with ideal clocks, on a
  malformed result line and on hold misses, and ``tests/flat/layout.sh`` on
  two overlapping partitions and on a 29.90 um channel of an earlier top.
- ``tests/layout/cut_spacing.py`` failed on run Y's GDS (five router Via1
  cut pairs under 0.23 um), on a missing file and on run Z's top (45
  pairs left by its unfinished route), and passed on runs Z and Z2's
  partitions (``run_z.rst``).
- ``make model`` expects the two Murphi variants without their fixes to fail,
  and stops if either passes.

Run AD is the top with its own tree levelled, the reset bound counted from
the port and the ECO stage repairing on the extraction (runs/run_ad.rst).
Its tree stage put the register port's two clock gates on core_clk, so its
layout is wrong in function; its sign-off row is the whole run on that
layout, whose worst setup is on those paths.

Run AE is the top again from run AD's placement, with the register port's
gates left on reg_clk and the tree's far sinks split by groups
(runs/run_ae.rst). AE1 and AE2 share everything up to the routed database;
AE2's ECO and final stages read the extraction at sign-off's corner
capacitance (1.12 pF at the slow corner), so its final row is at that
capacitance and AE1's at 1 pF. Both sign-off rows are whole runs.

Runs AE3 and AE4 keep run AE's routed database (runs/run_af.rst). AE3's ECO
stage times the partitions on the routed partition's views; AE4 adds a
second ECO round. AE3's setup figures exclude its functional scan outputs,
which it timed at a budget of 0; AE4's include them at 5%. Both sign-off
rows are whole runs.
Run AF is the top again from run AD's placement with the SerDes chains
laid out along the gap, antenna repair on the global routes and two ECO
rounds; its tree and route rows are at a functional scan budget of 0, its
final and sign-off rows at 5%. Its sign-off row is a whole run.
Run AG adds ECO rounds to run AF's routed database (runs/run_ag.rst): the
third round's edits (partition scan outputs along the edge gaps, the
test controls' nets repaired, limits mended) and antenna repair on the
detailed routes; the fourth mends the setup stages that the antenna
reroutes slowed; the fifth routes 25 nets that the third round's edits
had left without wires. A sixth mends the slew and antenna pins left
on those nets. Its rows are the final stage after the third to sixth
rounds, and whole sign-off runs after the fourth, fifth and sixth; the
first of those found the 25 nets open, so its timing does not hold for
them.
Run AH adds a seventh ECO round to run AG's sixth (runs/run_ah.rst): its
first version (commit a574494) put a diode beside every partition input
that another partition drives across a channel, and its sign-off failed
on the slew at 16 of them; the second (commit 23a6897) buffers the 86 of
those inputs over 1.0 ns of slew and puts a diode beside the other 504.
Both sign-off rows are whole runs.

Run AI adds five ECO rounds to run AH's seventh (runs/run_ai.rst): the
clock trunks rebuilt, each stop gate's branch buffered at its foot, the
top's clock groups and the partitions levelled on the routed wires'
own extraction, a repair round, and a round that mends two slow stages
on the setup paths that the repair round's route left failing. Its final
row has propagated clocks on the final stage's extraction; its sign-off
row is a whole run.

Run AJ lays out both levels again on the partition's mended RTL (commit
1421ce9), from an empty build folder (runs/run_aj.rst). Its top cts row,
like run AE's, has functional-mode scan outputs from the partitions among
its failing endpoints, which the top's ECO rounds lay out again.

Run AK lays out both levels again with the 32-word receive FIFO (commit
e8225b9, runs/run_ak.rst). Its top cts row, like run AJ's, is set by
functional-mode scan outputs from the partitions. Its three top final rows follow ECO rounds 13, 14 and 15, with
propagated clocks on the final stage's extraction; the second also had
pclk3 at -0.046 ns at scan_out[13], which round 15 mends (+0.092 ns).

Run AL lays out both levels with the one-cycle completion of cut codewords,
the nine-entry burst information queues and 64-word receive FIFOs
(runs/run_al.rst). Its first two rows are a first pass on commit ded22c8,
stopped in its route stage once the scaling path had shown itself.

Run AM runs run AL's partition again from its routed database, with the
ECO and final stages reading the extraction at sign-off's capacitance
scale (runs/run_am.rst). Its eco row is the stage's first reading, before
repair.
