===================================
Vignemale-USRX integration notes
===================================

Vignemale-USRX is delivered as one hard block, ``usrx_top``, which contains
four copies of the hardened partition ``usrx_part``. Chip integration places
the strip between its north and south neighbours, supplies its clocks and
resets, and connects its scan chains. This note covers what that takes. The
ports, formats and reset rules are in the interface specification.


Hardened partition
==================

The partition is hardened once and placed four times in a row with the top
region in the middle. The east copies are mirrored, so each partition's
interface edge faces the top region.

=========  ===========  ===========  ==========  ======================
Instance   Position     Orientation  Inner edge  Feedthrough carries
=========  ===========  ===========  ==========  ======================
u_part0    west end     R0           east        unused
u_part1    west middle  R0           east        u_part0's interface
u_part2    east middle  MY           west        u_part3's interface
u_part3    east end     MY           west        unused
=========  ===========  ===========  ==========  ======================

The outer partitions reach the top through the feedthrough of their inner
neighbour. For each interface signal X, ``u_part1`` and ``u_part2`` connect
as follows.

- Their own ``X`` and their ``fti_X`` face the top region and connect to the
  top's logic for their own partition and for the outer one.
- Their ``fto_X`` face the outer partition and connect to its ``X``.

The feedthrough is buffers only, from ``fti_X`` to ``fto_X`` for signals
that go to a partition and from ``fto_X`` to ``fti_X`` for signals that come
from one. In ``u_part0`` and ``u_part3`` the ``fto_*`` inputs are tied to 0
at the top and the ``fti_*`` outputs are left open. Each partition's
TopMetal1 straps are its supply pins and lie on the top's strap pitch in
both orientations.

The partition's pins are placed as follows, drawn with the outer edge west.

- Inner edge: the interface in two clusters at the heights of the top
  region's logic bands, each bit X on Metal3 with ``fti_X`` on Metal5 just
  above it. Between the clusters are ``pclk``, ``rst_n``, ``scan_en``,
  ``test_mode``, ``scan_in[2:0]`` and ``scan_out[2:0]``.
- Outer edge: ``fto_X`` at the height of X, on Metal3.
- South edge: ``serdes_word_0`` and ``serdes_strobe_0`` at a quarter of the
  SRAM column's width, port 1 at three quarters, and ``rx_clk``,
  ``rx_rst_n``, ``scan_in[3]`` and ``scan_out[3]`` between them.


Views
=====

Both levels are delivered with the views below, which ``make handoff``
gathers in ``build/handoff`` with a readme that lists them. The partition's
views are needed only to rebuild the top or to time both levels flat.

=================  ============================================================
View               Content
=================  ============================================================
GDS                layout of each level, the partition included in the top's
LEF                abstract of each level with pins, obstructions and supply
                   straps
Liberty            timing abstract of each level at the slow, typical and
                   fast corners
netlist            Verilog of each level after the ECOs
SPEF               parasitics of each level at each corner
SDC                constraints of each level in modes ``func`` and ``shift``,
                   one file for each corner
flat exceptions    the bounds that a flat run of both netlists adds to the
                   top's constraints, one file for each mode
pin order          north and south pin order of the strip, below
=================  ============================================================

Each Liberty view is written from the ``func`` constraints without input
drivers, in a session with one corner loaded, because the timing model would
otherwise count the clock port's driver into each arc. The top's own
timing uses the partition's Liberty as given, so it leaves out paths inside
the partitions, and the flat timing is checked separately by our own script.

The kit's extraction rules are nominal only, so the flow extracts each level
once, in its final stage. The slow SPEF reads that extraction's capacitance at
1.12 times and the fast one at 0.88 times, through the capacitance unit in the
header, and the typical SPEF is the extraction itself. Resistance is not
scaled. Sign-off reads its own extraction in the same way, and on a rebuild of
the partition (whose final stage read the same slack as run Z2's) its three
SPEF files equalled the hand-off's byte for byte but for the date line.

Our constraints count each port budget from the clock's mean arrival at the
level's registers, which sign-off's Tcl helper finds on the layout. The
delivered SDC files hold that arrival as a number, written from a session on
the final layout with one corner loaded. The arrival differs by corner (about
4.6 ns at the slow corner and 2.1 ns at the fast one for core_clk), so each
file must be read with the Liberty and SPEF of its own corner and with clocks
propagated. On that rebuilt partition's final layout, with the hand-off's
SPEF, the partition's six files gave every port the same setup and hold slack
as our constraints, to 0.1 ps. The top's files have not been written from a
final layout yet. Its writer was tried on the placed top only, where its
file for mode ``func`` at the slow corner also gave every port the same slack.

For a flat run, both netlists are read and ``usrx_top`` is linked, the top's
SPEF is read first and then the partition's at each of ``u_part0`` to
``u_part3``, and the top's SDC of the mode and corner is followed by the flat
exceptions of the mode. These bound the receive FIFO crossings between
rx_clk and pclk, which the top cannot see through the partition's timing
model, and the soft reset through each partition's pin. Our flat timing
script reads the same file.


Clocks and resets
=================

The chip must supply the clocks and resets below. The minimum reset lengths
and what each reset clears are in the interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 115 MHz
     - runs whenever the block is used. The pclk of each partition is
       derived from it inside the block
   * - ``rx_clk0`` to ``rx_clk3``
     - 77.76 MHz
     - the clock of SerDes pair i, asynchronous to the others. It may stop
       at any phase while the pair is powered down
   * - ``reg_clk``
     - 50 MHz
     - the control CPU's clock, asynchronous
   * - ``rst_n``
     -
     - chip reset of the core and all partitions
   * - ``reg_rst_n``
     -
     - reset of the register port
   * - ``rx_rst_n[3:0]``
     -
     - reset of pair i, see below

Each reset may assert and release at any time relative to the clocks, since
the block synchronizes each release itself. After ``rst_n`` the DBA must
send a frame mark before the first grant.

Powered-down pairs
------------------

The chip must hold ``rx_rst_n[i]`` low for as long as pair i is powered
down. It may stop ``rx_clk<i>`` before or after asserting the reset. To bring
the pair back it starts the clock with the reset still low, lets the clock
settle, and then raises ``rx_rst_n[i]``. That rising edge is the restart
request, and grants presented 2 us or more after it are served. Grants
for a pair that is down are dropped and counted, so the DBA should not send
them.


Scan
====

The block has 20 scan chains. In mode ``shift`` all clocks run at 25 MHz
(40 ns), ``scan_en`` and ``test_mode`` are 1, and the resets are held high.
The chains are declared in the RTL of both levels with their outputs tied
low and are inserted by the flow. No chain crosses between asynchronous
domains, and a chain crosses between core_clk and a pclk only through a
lockup latch.

==============  ===============  =========================================
Chain           Clock            Content
==============  ===============  =========================================
4i, 4i+1, 4i+2  pclk<i>          partition i, chains 0 to 2 of its pclk
                                 flip-flops (i = 0 to 3)
4i+3            rx_clk<i>        partition i, its rx_clk flip-flops
16 to 18        core_clk         the top's core_clk flip-flops
19              reg_clk          the top's register port
==============  ===============  =========================================

Inside a partition the chains are ``scan_in[2:0]`` and ``scan_out[2:0]`` on
pclk and ``scan_in[3]``, ``scan_out[3]`` on rx_clk. The top connects chain
4i + c of the block to chain c of partition i. The chain lengths are
listed by the flow after insertion.


Pin order
=========

The strip's height is fixed by its neighbours on both long edges, and its
pins on those edges follow an agreed order. The north edge carries the
grant, DBRu and frame stream ports over the top region, and the south edge
carries the SerDes lanes, each pair under its partition. The west edge
carries the clocks, resets, register port and scan ports.

The pin order table for both neighbours is not written yet. It is filled in
by the flow from the first placed top, together with the pin pitch and
layer of each edge.

===========  ===================  ===============================
Edge         Pins, west to east   Layer and pitch
===========  ===================  ===============================
north        to be filled in      to be filled in
south        to be filled in      to be filled in
===========  ===================  ===============================
