============================
Vignemale-USRX specification
============================

Vignemale-USRX is the upstream receiver of our XG-PON1 OLT line card. It
takes eight burst-mode SerDes lanes at 2.48832 Gb/s, finds each ONU burst,
descrambles it, corrects it with the RS(248,232) code, parses the XGTC burst
and its XGEM frames, and hands whole frames to the packet processor over one
256-bit stream. DBRu reports leave on a stream of their own. The block is
built in IHP SG13G2 and runs at 115 MHz (8.695 ns) at the slow corner
(1.08 V, 125 C).

What the block shows at its ports and registers is specified in the
interface specification, and what chip integration must supply is in the
integration notes.


Levels and units
================

The receiver has two levels. A partition serves one pair of ports and is
hardened once and placed four times. The top holds the shared burst buffer
and everything that the four partitions have in common.

.. list-table::
   :header-rows: 1
   :widths: 11 14 18 14 14 29

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Cells (first placement)
     - Macros
   * - partition
     - ``usrx_part``
     - ``u_part0`` to ``u_part3``
     - 17,000 each
     - 51,719 each
     - 3 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - top
     - ``usrx_top``
     -
     - 10,000 of its own
     - 48,739 of its own
     - 8 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``

Partition i serves global ports 2i and 2i+1, which it calls local ports 0
and 1, and SerDes pair i, whose clock is ``rx_clk<i>``. The cell counts in
the plan column are the plan's estimates, and the locked ceilings are twice
each (34,000 for a partition, 20,000 for the top's own logic).

The first synthesis, on an RTL snapshot at ``CHIEN_WIDTH`` 8 with scan
flip-flops in, gave a partition of 62,272 cells, 3.7 times the plan and
above the locked ceiling. Two changes followed. The width was set to 6
(see Data rates and cycle budget), and the parser's message queue was cut
from 32 to 16 entries and most per-port counters narrowed to 16 bits. The
first placement, recorded in *First placement of both levels*
(``runs/first_place.rst``, run E), is at width 6 but predates the queue and
counter changes. Its partition has 51,719 cells and 1.146 mm2 of cells,
and its top 48,739 cells, 9,803 flip-flops and 0.970 mm2. The queue and
counter changes then removed about 21,800 cells from the partition (61,463
to 39,610 in a plain synthesis that counts cells differently from the
flow), and the 64-entry output queues add about 3,900 flip-flops to the
top. The floorplan below still follows the first placement and is being
derived again from the smaller netlist.

The data flow through a partition is shown below, with local ports 0 and 1.

::

      rx_clk           |  pclk
                       |
   serdes_word_0 --> front end --> FIFO --+
                       |                  +--> scheduler --> syndrome unit
   serdes_word_1 --> front end --> FIFO --+    (pairing,          |
                       |                        descrambler)      v
                       |                          ^          key-equation solver
                       |                          |               |
                       |                          |               v
                       |                          |          Chien/Forney unit
                       |                          |               |
                       |                          |               v
                       |                          |          XGTC parser
                       |                          |               |
                       |        grants, up_time,  |               |  buffer messages,
                       |        pages, registers, |               |  page requests,
                       |        stop              |               v  DBRu reports
                       |                      interface (u_if) <--> top

The top, all on core_clk but for the register port, is shown next.

::

   grant_* --> grant distribution --> partitions 0 to 3
               (upstream time)

   partitions --> message queues --> bank ports --> banks 0 to 7
                  (one per partition)                       |
                                                            v
   frame_* <-- streamer <-- output queues, read capture <---+

   dbru_*  <-- DBRu merge <-- partitions

   cpu_* <--> register port (reg_clk) <--> top registers, partition register slaves

   core_clk --> clock and reset control --> stop gates (pclk0 to pclk3), soft resets


Data rates and cycle budget
===========================

An RS(248,232) codeword is 248 bytes, which is 31 words of 64 bits. Words 0
to 28 carry the 232 data bytes and words 29 and 30 the parity. One port at
2.48832 Gb/s brings 1,984 bits every 797.3 ns, so a pair brings a codeword
every 398.7 ns, or every 45.8 cycles of ``pclk``. A 32-bit SerDes word
arrives on every ``rx_clk`` edge (77.76 MHz), so each port fills a 64-bit
word every 25.7 ns (2.96 cycles) and the pair one every 1.48 cycles.

Each stage of the decoder must therefore finish a codeword in fewer than
45.8 cycles. The syndrome unit takes one word per cycle and needs 31 cycles.
The key-equation solver runs one Berlekamp-Massey iteration per cycle, 16
for a codeword plus its load and store, which fits inside the 31. The
Chien/Forney unit checks ``CHIEN_WIDTH`` positions per cycle, so it needs
max(31, ceil(248 / CHIEN_WIDTH)) cycles. The 31-cycle floor comes from the
codeword buffer, whose 64-bit read port delivers one word per cycle.

==============  ===================  =============================
CHIEN_WIDTH     cycles per codeword  spare cycles of 45.8
==============  ===================  =============================
6 (default)     42                   3.8
7               36                   9.8
8               31                   14.8
9               31                   14.8
10              31                   14.8
==============  ===================  =============================

Widths 9 and 10 cost area and buy no throughput, because of the read port.
The plan took 8, and the width was chosen once after the first synthesis,
within 6 to 10, as the value whose partition cell count comes nearest
17,000. Every width gives a partition far above that, and the decoder
alone comes close to it (about 14,500 cells at width 6, 15,300 at 8 and
16,900 at 10). The smallest width, 6, was therefore chosen, and a codeword
takes 42 cycles. The width is a
parameter of ``usrx_part`` with its default in the partition's RTL, and
the top does not override it. The saturation run reports the measured
figure as ``FIGURE codeword_cycles``, and the specification's limit is 42.

At width 6 only 3.8 of the 45.8 cycles are spare (14.8 at width 8 or more),
and the stalls are fixed by the design. The syndrome stage interleaves the
two ports word by word and does not stall for a swap. The parser's port
swap takes one cycle and falls in the two parity-word cycles, in which the
parser has no data to handle.

After correction, eight ports bring 8 x 2.48832 x 232 / 248 = 18.6 Gb/s of
payload, which is 162 bits per core cycle. A partition delivers 0.63 words
of 64 bits per cycle on average and one word per cycle at its peak. The
streamer can send one 256-bit line per cycle (29.4 Gb/s).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Memory
     - Organisation
     - Use
   * - codeword buffer
     - two 2P 256x32 side by side as 256 x 64 (``u_cwbuf_hi`` holds
       bits 63:32), 8 slots of 32 words
     - written by the syndrome unit on port A, read by the Chien/Forney
       unit on port B
   * - context memory
     - one 2P 256x32 (``u_ctxmem``), 8 slots of 32 words
     - syndromes, locator and evaluator of each slot, with its port,
       length and burst position
   * - burst buffer
     - eight 1P 512x64 (``u_bank0`` to ``u_bank7``) in two groups of four,
       bank = 4 x group + lane, 512 lines of 256 bits per group
     - frames and held fragments in pages of 256 bytes

SRAM reads are slow at the slow corner. Clock to output is 5.3 to 5.6 ns
for the 2P 256x32 and 6.4 to 6.7 ns for the 1P 512x64, against an 8.695 ns
period. Each SRAM output is therefore captured in a flip-flop placed at the
macro's pins with no logic in between, and each SRAM input is driven
straight from a flip-flop. Data appears at the output one clock after the
read edge.

The eight slots of the codeword buffer decouple the syndrome stage from the
Chien/Forney stage, so a codeword can wait for the solver while the next
ones are written.


Partition pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Job
   * - ``usrx_frontend`` (``u_fe0``, ``u_fe1``)
     - rx_clk
     - registers the SerDes word and strobe, finds the delimiter at any
       bit offset, aligns, packs 64-bit words with first and last tags
   * - ``usrx_rx_fifo`` (``u_fifo0``, ``u_fifo1``)
     - both
     - asynchronous FIFO of 64 words of 66 bits, Gray pointers, a Gray
       count of lost bursts
   * - ``usrx_scheduler`` (``u_sched``)
     - pclk
     - grant queues, time pairing, descrambling from the grant's preset,
       port choice for each word, codeword framing
   * - ``usrx_syndrome``
     - pclk
     - 16 syndromes, one accumulator set and one result holding register
       per port, writes the codeword buffer
   * - ``usrx_kes``
     - pclk
     - inversionless Berlekamp-Massey, one iteration per cycle
   * - ``usrx_chien_forney``
     - pclk
     - ``CHIEN_WIDTH`` positions per cycle, coefficients double-buffered,
       emits corrected data words and then the codeword status
   * - ``usrx_parser`` (``u_parser``)
     - pclk
     - burst header, DBRu, XGEM headers, fragments, trailer BIP, buffer
       messages
   * - ``usrx_part_if`` (``u_if``)
     - pclk
     - input and output registers of the interface, spare page pools,
       register slave, stop handshake, microsecond tick

The front end works on the raw line bits. It looks for the delimiter in a
64-bit window at all 32 offsets, then packs the bits that follow into 64-bit
words and tags the first and last word of the burst. Descrambling cannot
happen here, because the scrambler preset comes with the grant, which only
the pclk side sees. The scheduler stamps each burst with upstream time as
its first word leaves the FIFO, pairs it with a grant, presets the
descrambler from that grant and keeps exactly as many words as the grant's
codeword count asks for.

No backpressure reaches the receive FIFOs, because a PON upstream cannot be
paused. The decoder and parser keep up with the input by design, and the top
accepts a partition's buffer messages at one per cycle. A burst that cannot
be handled is dropped and counted, never stalled.

A cut codeword goes to the decoder as its kept words and one zero word
marked as the codeword's last. The syndrome unit multiplies that codeword's
syndromes S0 to S15 by alpha to the power 8jm for the m zero words that
would have followed, three binary steps of m on the way into its holding
register and two in the next cycle, and the Chien/Forney unit reads the
buffer words past the last written one as zero. Completing a cut codeword
therefore costs one decoder cycle, however far it was cut, and cut bursts
that follow one another do not hold back their port's FIFO. Words wait in a receive FIFO
only while the scheduler pairs a burst, while the pair's other port has the
decoder's input, or while a codeword's first word waits for one of the eight
decoder slots. The later words of a codeword never wait for a slot. Cut and
short bursts on both ports of a pair can bring codewords faster than the
decoder's 42 cycles a codeword at width 6, so that first words wait for
slots. In the directed run cut_chain_pair up to 37 words then wait (the
write side's count), and each receive FIFO therefore holds 64 words.

The syndrome unit keeps one accumulator set per port and a holding register
for each port's result, because the four 32-bit writes of a result into the
context memory would not finish before the same port's next word. Short cut
codewords of one port can end a few cycles apart, so the decoder holds a
codeword's last word until its port's holding register has drained. From the
solver on, the units work on whole codewords of one port. The Chien/Forney
unit holds two coefficient sets, so the next codeword's locator and
evaluator load while the current search runs. At width 6 this keeps the
stage at 42 cycles instead of about 47.

The parser keeps an active context and a saved one for the other port,
and swaps them at codeword boundaries. The decoder announces the next
codeword's port at least four cycles before its first word (``nx_valid``,
``nx_port``). In the first idle cycle after a codeword's last data word the
parser exchanges the two contexts if the next port differs, so a swap costs
one of the two idle cycles. When the next codeword belongs to the same port,
it keeps the active context. The context-swap model showed why. The plan
fetched the next port's saved context ahead of time, and when that port was
still the active one, the copy went stale before it was used.

The status of a codeword follows its 29th data word. A frame is closed only
after the status of the codeword that holds its last byte, so a frame
touching an uncorrectable codeword is aborted, not streamed. A DBRu report
is likewise sent only once its codeword is known to be correctable.

Message queue
-------------

The parser's buffer messages wait in a queue of 16 entries in front of
``buf_*``, and one leaves in every cycle in which the queue holds one. Up
to four can enter in a cycle (a full word, a link, a flushed partial word
and a close or abort). The queue is built as four banks of four entries,
and the k-th message of a cycle goes to the k-th bank after the write
pointer, so each bank takes at most one message per cycle.

Room is judged on the load, which is the queue's count plus the messages
that the words now in the aligner can still make. A payload word is
written only while the load is at most 14. Otherwise its frame is aborted
and counted as ``MSG_OVERFLOW``, and its pages are returned by an abort once
there is room. A close or an abort leaves the parser's queue of ended
frames only while the load is at most 10, so ended frames wait and never
take room from writes.

These limits keep the queue within its 16 entries. A cycle adds at most
four to the load, and at a load of 7 or more the queue holds at least one
message, which leaves. From a load of 10 or less the queue reaches at most
10 + 4 - 1 = 13, and from 11 to 14, where no close can enter, at most
14 + 3 - 1 = 16. Above 14 only a lone flush can enter, so the load does not
grow. A frame whose payload is at least 16 bytes makes at most one message
per data word on average, so line-rate traffic stays well below the limits.
The densest stream of the parser's unit bench reached a load of 12.

Counters
--------

Each port has 25 event counters. The five that count at a high rate
(``BURST_PAIRED``, ``CW_DECODED``, ``SYMBOLS_CORRECTED``, ``DBRU_OK`` and
``FRAMES_CLOSED``) are 32 bits wide and the others 16 bits. Every counter
keeps its six low bits and a carry flag of its own, and the upper bits are
updated through one incrementer per port. A pointer visits the port's
counters one per cycle and adds the carry of the one it visits to its upper
bits in two stages. A register access takes the pointer's place for that
cycle and uses the same two stages.

This works only if the pointer visits every counter before its low bits can
wrap again. The top therefore sends a partition the next register access
only after the ``reg_ack`` of the previous one, which allows at most one
access in three pclk cycles. The pointer then reaches every counter within
38 cycles, against the 64 events that wrap the low bits.


Grants and time pairing
=======================

Grants are paired with bursts by time, never by count. Pairing by count
would not recover from a stopped clock, a one-sided reset or a spurious
strobe, after which all later bursts would be parsed with older grants.

The DBA sends a frame mark at the start of each 125 us upstream frame and a
grant for each allocation, on the same stream. The top keeps upstream time,
a count of core_clk cycles from the last mark (0 to 14374, since a frame is
14,375 cycles), and sends it to the partitions as ``up_time`` together with
a frame bit. The frame bit alternates from one frame to the next and is
carried by marks and grants alike. A grant's start time T counts from the
mark of the frame named by its frame bit.

The frame bit is there because grants run 1 to 4 us ahead of their bursts.
A grant for a burst early in frame n+1 can therefore arrive before frame
n+1's mark. With the bit, the grant says which frame it belongs to, and the
scheduler compares times modulo two frames (28,750 cycles). For example, a
grant with bit 1 and T = 100 that arrives at upstream time {0, 14300} is 175
cycles ahead of its burst. If the burst is stamped at {1, 112}, its distance
from the grant is 12 cycles and the pair is made.

Each port has a short grant queue in the scheduler. When a burst starts,
the scheduler compares its stamp with the grant at the head of the queue. A
stamp inside the grant's window pairs them. A grant whose window has passed
is stale and is dropped, and a burst that comes before the head grant's
window has no grant and is dropped. Both are counted. The exact window and
encodings are in the interface specification (Grants and frame marks).

Grants for a pair whose ``rx_rst_n`` is low, or whose partition is in reset,
are dropped at the top and counted per pair.


Reassembly and the burst buffer
===============================

Pages
-----

The burst buffer is 32 KB in two groups of four banks. Each bank is one
64-bit lane of a 256-bit line. Group 0 holds the pages of partitions 0 and 1
and group 1 those of partitions 2 and 3. A group has 512 lines, which make
64 pages of 8 lines (256 bytes). Each group has its own free list, link
table, page owner table (the global port of each page) and a quota of pages
per port (``PAGE_QUOTA``, 24 by default), all in flip-flops.

A frame always starts at byte 0 of a fresh page, and its byte k lies in page
k / 256 of its chain, line (k mod 256) / 32, lane (k mod 32) / 8. The
partition writes each 64-bit word straight into its lane's bank with a byte
mask, so the next fragment of a held frame can merge into its last line in
place. It links pages as a frame grows, and at the end it sends either a
close, which puts the frame's descriptor into its group's output queue, or
an abort, which returns the chain to the free list. These messages and the
page allocation form the reassembly protocol, which is model-checked (see
the verification plan).

The top acts on a close only after all earlier writes and links of the
same partition have reached the banks. The streamer takes frames from the
two groups' output queues in turn and cuts them into lines, which enter a
ring of six lines. Each bank reads its lane of its own group's lines in
order, into a capture register at the macro, and a line leaves on
``frame_data`` when all four lanes are in, at up to one line per cycle.
The streamer returns each page to the free list after the page's last line
has left the ring.

Each bank has its own port, which never holds a write back for a read. It
takes up to two writes in a cycle, one into the macro's input register and
one into a side register that goes to the macro in the next cycle, with
the preference alternating between the group's two partitions. A read goes
to the macro only when the side register is empty and at most one new
write arrives. Strict write priority with lanes read in order let the
stream reach only 0.62 lines per cycle with 70 to 110-byte frames, so
the side register is needed to keep up. With small frames at line rate
(70 bytes, three lines each) the banks see about 5.3 of their 8 accesses
per cycle.

Spare pages
-----------

A port takes a page from its spare pool at the start of each frame and at
every 256th byte of a frame. The replacement arrives about six cycles after
the take: partition output register, top input register, free list, top
output register, partition input register. A group grants one page per
cycle and takes its four ports in turn, so the round trip can grow by up to
three cycles when the other ports ask at the same time. The parser receives
at most one word (8 bytes) per cycle, so two takes that are 72 bytes or
more apart are also nine cycles apart, and one spare would cover them.

The closest takes come when a frame ends just past a page boundary. A
257-byte frame takes its second page for its last byte, and the next frame
takes its first page 12 bytes later (3 bytes of padding and the 8-byte XGEM
header), one or two cycles after. One spare page per port loses that second
frame, so each port keeps ``SPARE_PAGES`` = 2 pages, counting requests in
flight. A third take inside the round trip would need the frame after the
short page to be shorter than about 56 bytes. Frames of 64 bytes or more,
which includes any Ethernet frame, therefore always find a page at line
rate. Runs of frames much shorter than that can empty the pool, and a frame
that finds no page is aborted and counted (the exact rule is in the
interface specification, Page supply). The fragments run checks the
boundary case with frames of 257, 264, 513 and 520 bytes back to back.

The top grants pages to a partition whenever its pclk runs and it is not
masked for a reset, also while a stop is requested. With ``STOP_ENABLE``
set, the top requests a stop as soon as no grant waits, and the partition
may still be parsing with ``stop_req`` high, so its page requests must be
answered. The partition acknowledges a stop only with full pools and no
request open, so no page grant is in flight when the gate closes.

Held fragments
--------------

Each port has one context for the frame in progress and four entries for
held fragments, all in its partition's parser. A held fragment is keyed by
its XGEM Port-ID. It is aborted when no continuation has come for
``REASM_TIMEOUT`` (250 us by default) since its last fragment. Complete
frames always find the in-progress context, and only a fifth concurrent
fragment on one port is dropped. The largest frame is 2,000 bytes, and a
longer one is aborted.

We size the held-fragment load that the 32 KB buffer carries with no loss
from one group, with all four of its ports at line rate and ``frame_ready``
held high.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Pages of one group
     - Pages
     - Basis
   * - spare pages
     - 8
     - two per port
   * - frames in progress
     - 32
     - a 2,000-byte frame spans 8 pages, one such frame per port
   * - closed frames waiting for the streamer
     - 4
     - about one partly filled page per port, see below
   * - held fragments
     - 20
     - the rest, 5 pages per port

A closed frame leaves the in-progress count and enters the output queue, so
the two rows share pages. While a port's closed frame waits, its next frame
starts filling new pages. The streamer alternates between the groups, so a
group with frames waiting gets at least one line every two cycles while the
other group's frames are no longer than its own. Four ports bring at most
0.32 lines per cycle, so the waiting frames drain faster than the new ones
grow. We allow one extra page per port for this overlap.

Each port can therefore hold four fragments alongside 2,000-byte frames as
long as the held parts take at most five pages together. A held part of b
bytes takes ceil(b / 256) pages. Four held parts of up to 256 bytes each
fit, and so does one part of up to 1,280 bytes. One port can hold more when
the others are lightly loaded, up to its quota of 24 pages, which leaves
14 pages for held parts beyond its spares and its frame in progress. The
quota in turn leaves 40 pages to the other three ports, which is enough for
their spares and frames in progress. For comparison, four held 1,518-byte
fragments on each of eight ports would need 192 of the 128 pages.

The workload run holds up to two fragments per port with held parts of up
to 768 bytes (six pages per port), with frames of mixed lengths in
progress, and the fragments run holds five ONUs' fragments on one port.
Both check that no frame is lost for lack of a page.

Protocol rules
--------------

The reassembly model settled the following rules, which both sides follow.

- A message names only pages that its port owns. A continuation fragment
  writes only into the last page of its own held chain.
- An abort returns its whole chain, first to last page, and each page is
  returned once. Aborts and the reset return mark only pages that the
  partition owns and that are neither free, closed nor already returning,
  and the RTL asserts that the streamer returns only closed pages.
- The top grants no page to a partition that is held in reset.

The top finds the chain of a close or an abort in one cycle, through a
table that gives each page the first page of its chain, rather than walking
the links one page per cycle. An rx reset can make a partition send ten
aborts back to back (two frames in progress and eight held fragments), and
a walk would overflow the top's message queue, which is never allowed to
push back. Returned pages are then freed one per cycle.

Each group's output queue holds 64 frames, one per page. Every queued frame
holds at least one page, so a close always finds room and no frame is
dropped while pages exist. ``FRAMES_DROPPED`` (top register 0x06) remains
but cannot count in normal operation. A smaller queue does not do. While a
long frame is streamed from one group, that group's banks also take about a
third of a write per cycle each, and the stream reaches only about 0.7 lines
per cycle, no more than the workload brings on average. Closed frames pile
up behind the long one, and in the workload run a queue reached 42 frames.
A queue of 8 frames per group dropped 36 closed frames in the same run.

Resets and pages
----------------

When partition i is reset, by ``rst_n`` or by its soft reset, the top stops
taking messages from it and drops its queued messages, its pending page
requests and the page grants in flight to it. It then returns all pages
that partition i owns, except pages in an output queue and pages of the
frame being streamed. Pages in flight already belong to the port, so this
return covers them. The streamer returns the streamed frame's pages itself
after their last read, so each page is returned once. With the exclusion
removed, the reassembly model finds the streamer reading a page that is
already free. An ``rx_rst_n`` of pair i makes the parser
abort both ports' frames and held fragments and return their pages with
ordinary abort messages. The order of these events is given in the
interface specification (Resets).

During a soft reset the top's input registers for partition i take zeros
from the mask to the release of ``soft_rst``, because the clear spreads
over the partition's reset tree while core_clk samples its outputs. From
the release on they are taken again. The partition leaves reset about four
cycles after the release and asks for its spare pages at once. Those
requests are counted at the top and wait until the partition is ready, 16
cycles after the release. A hold that lasted as long as the mask would lose
them, and the partition would never get a page.


Top
===

The top contains:

- the burst buffer (``u_bbuf``) with a message queue per partition, a port
  per bank, and per group a page manager with its free set, link, chain and
  owner tables and output queue,
- the streamer (``u_stream``),
- the grant distribution (``u_grant``), which keeps upstream time, forwards
  each grant to the partition of its port and drops grants for a pair that
  is down or in reset,
- the DBRu merge (``u_dbru``), which queues the partitions' reports and
  sends them in arrival order,
- the register port (``u_regs``) on reg_clk and its crossing into core_clk,
- clock and reset control (``u_clkrst``) with the four pclk stop gates
  (``u_gate0`` to ``u_gate3``) and the soft resets.

The top's own logic is storage-heavy, so its area is estimated from its
flip-flops, at about 35 um2 per cell on average, rather than from its cell
count. The plan counted about 5,000 flip-flops. The first placement has
9,803, mostly in the stream ring, the banks' input, side and capture
registers, the page tables and the queues, and the 64-entry output queues
have since added about 3,900 (2 groups x 56 entries x 35 bits).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 8.695 ns
     - west pin
     - top logic, banks, the four stop gates
   * - ``pclk0`` to ``pclk3``
     - 8.695 ns
     - generated at each stop gate's output
     - partition ``pclk`` pin
   * - ``rx_clk0`` to ``rx_clk3``
     - 12.86 ns
     - west pins, asynchronous
     - partition ``rx_clk`` pin
   * - ``reg_clk``
     - 20 ns
     - west pin, asynchronous
     - register port at the top

Each pclk is core_clk through a latch-based clock gate (``usrx_clkgate``,
with a test enable) and stays synchronous to it. The top stops a pclk only
through the stop handshake, in which the partition acknowledges when it is
idle. Each ``rx_clk`` can stop at any phase when its pair powers down.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Reset
     - Domain
     - Synchronizer
   * - ``rst_n``
     - core_clk and all pclk domains
     - at the top for core_clk, in each partition for pclk
   * - soft reset i (``SOFT_RESET`` bit i)
     - partition i's pclk domain
     - in the partition, combined as ``rst_n & ~soft_rst``
   * - ``rx_rst_n[i]``
     - rx_clk domain of pair i
     - in partition i
   * - ``reg_rst_n``
     - reg_clk
     - at the top

Each reset asserts asynchronously for its whole domain and is released
synchronously by ``usrx_rst_sync``, which has two synchronizer flip-flops
and one registered distribution stage. The buffer tree after the
distribution stage is built so that the release reaches thousands of
flip-flops within one cycle at the slow corner and still meets removal at
the fast corner.

A reset of another domain never clears part of a running domain
asynchronously. Clearing the FIFO's read side while the scheduler pops it
would give a mixed word that could fake a burst start. Instead each side
takes the other side's raw reset input through a two-flop synchronizer
(``usrx_sync2``) and applies it as a synchronous clear with an abort. The
inputs are raw, never the other side's combined reset, because two sides
that each waited for the other would not leave reset. The one exception is
each receive FIFO's count of lost bursts on rx_clk, which only ``rst_n``
clears, through a synchronizer of its own (``u_rst_count``), so that an rx
reset cannot lose a burst that a stopped pclk has not counted yet. The read
side adopts the count as it leaves reset, so the clear itself is never
counted.

==========================  =====================================  ==========================
Taken by                    Raw input                              Use
==========================  =====================================  ==========================
rx_clk side of partition i  ``rst_n & ~soft_rst``                  ``core_down``
pclk side of partition i    ``rx_rst_n``                           ``rx_down``
top, core_clk               ``rx_rst_n[3:0]``                      grant filter
==========================  =====================================  ==========================

The chip asserts ``rx_rst_n[i]`` while pair i is powered down. The scheduler
also closes an open burst when no word has arrived for
``BURST_IDLE_TIMEOUT`` cycles, so a clock that stops before its reset
leaves nothing open. What each reset clears, its minimum length and the
order of overlapping resets are in the interface specification (Resets).

The modes are ``func`` and ``shift``. In ``shift`` all clocks run at
25 MHz (40 ns), ``scan_en`` and ``test_mode`` are 1, the clock gates are
enabled through their test pins (``test_mode`` for the stop gates,
``scan_en`` for the gates that synthesis infers for registers sharing an
enable), the reset synchronizers are bypassed after their last stage, and
the soft and cross-domain resets are held off. A scan
chain stays within one asynchronous domain, crosses between core_clk and a
pclk only through a lockup latch, and does not end on the first stage of a
synchronizer. The lockup latch (``usrx_lockup``) is transparent while its
clock is low.


Floorplan
=========

Outline
-------

The block is a strip of 5:1 with its long edges north and south. Its height
is set by the neighbours on both long edges and does not change after RTL
freeze. From west to east the strip holds ``u_part0``, ``u_part1``, the top
region, ``u_part2`` and ``u_part3``. The two east partitions are mirrored
(MY), so every partition's interface edge faces the top region at the same
height in both orientations.

The outer partitions reach the top through their inner neighbours. Each
partition carries a feedthrough of its whole interface (buffers only) from
its outer edge to its inner edge, and in ``u_part0`` and ``u_part3`` the
outer side is tied off at the top. This keeps the channels narrow and the
longest write path to about a partition's width plus the top region's
(2.7 mm in the plan's estimate, 3.4 mm at the first placement).

Partition core
--------------

Starting utilization is the standard-cell area of the netlist entering
floorplanning (scan flip-flops in, before buffering) over the core area less
the macro footprints. The partitions start at 52%, so a partition's core
area is ::

    A_core = A_cells / 0.52 + 3 x 702.83 um x 136.97 um
           = A_cells / 0.52 + 0.289 mm2

The plan's first estimate took 17,000 cells at about 21 um2 each, assuming
a fifth of them scan flip-flops of about 64 um2 (``sg13g2_sdfrbpq_1`` is
16.8 um x 3.78 um) and the rest 10 um2 on average. That gave A_cells =
0.357 mm2 and A_core = 0.98 mm2.

The first placement replaces it. Its netlist, at ``CHIEN_WIDTH`` 6 and
before the message queue and counter changes, has 51,719 cells with
1.146 mm2 of cell area (buffers removed, scan flip-flops in), so
A_core = 1.146 / 0.52 + 0.289 = 2.49 mm2, about 2.5 times the estimate.
The figures below follow this netlist. They are being derived again from
the smaller netlist that the queue and counter changes give, and once more
from the synthesis at RTL freeze, when the outline enters the limits as a
die area goal.

Inside a partition, drawn with its outer edge west, the two codeword buffer
halves lie side by side along the north edge with their pins down, over the
codeword band (``u_cwbuf_lo`` at the outer corner and ``u_cwbuf_hi`` 10.08 um
east of it, both R0). The context memory lies at the outer south corner with
its pins up (MX). Each SRAM has a 5 um keep-out. The front ends sit along
the south edge east of the context memory, under the SerDes pins, and the
parser and interface along the inner edge.

The plan stacks the three SRAMs in a column along the outer edge instead.
That column barred Metal1 to Metal4 over 46% of the partition's width at
three heights, so most vertical routes of the outer half had to pass its
east end, and global routing still overflowed there by 46,722 after ten
rounds (run M). Along the north and south edges no SRAM stands between two
logic areas. Even so, the vertical layers carry most of the routing demand
across the partition's middle, and ten rounds left 41,554 of overflow in a
band from y = 450 to 1,050 um across the whole width (run O's placement,
adjustments of 0.2, 0.15, 0.05 and 0.05 on Metal2 to Metal5). Metal4 carries
no cell pins, so the route stage puts its tracks at the layer's own 0.42 um
pitch rather than the 0.48 um site grid, and keeps 0.15, 0.15, 0 and 0.05,
which left 4,590.

The interface pins on the inner edge form two clusters at the heights of
the top region's two logic bands. The lower cluster takes the outputs and
control (``buf_*``, ``page_*``, ``dbru_*``, ``stop_*``, ``soft_rst``, 136
bits), the upper one ``grant_*``, ``up_time`` and ``reg_*`` (155 bits).
Each bit X takes two 0.42 um slots, X on Metal3 and ``fti_X`` on Metal5
above it, and ``fto_X`` sits on the outer edge at the same height on
Metal3. A partition's X therefore meets its neighbour's ``fto_X`` straight
across the channel, and mirroring keeps every height.

Top region and spine
--------------------

The top region holds the eight banks (784.48 um x 191.34 um each) in two
columns of four rows, each row facing a logic band. From south to north
there is a row at the south edge with pins up, band A, two rows back to
back, band B, and a row at the north edge with pins down. Each group's four
banks face one band. A logic spine between the two columns joins the bands
and leads to the north-edge ports. The bands and the spine are the top's
placement region, not channels.

The banks block Metal1 to Metal4, so all vertical routes through the region
run in the spine, on Metal2 and Metal4 at a 0.42 um pitch. We size the
spine from its crossings, not from its cells. The worst cut is through the
middle rows, which carries

- one group's 256 read bits on their way to the streamer,
- the buffer messages and page supply of the two partitions whose group
  faces the other band (2 x 97 signals),
- the north-edge ports (394 pins).

These 844 signals need 844 x 0.42 um / (2 layers x 0.7) = 253 um, using 70%
of the tracks, so the spine must be at least about 250 um wide. Horizontal
routes may cross the banks on Metal5 between the grid straps.

Strip
-----

Channels are the gaps between two hard blocks of the row and between a
block and the die edge. Six of them cross the row (one at each end and four
between the blocks) and one runs along each long edge. With channel width
c, top region width w_t and partition width w, the row height h is shared
by the partitions and the top region ::

    W = 4 w + w_t + 6 c,  H = h + 2 c,  W = 5 H,  w h = A_core

The widths are also rounded so that a partition plus a channel, and the top
region plus a channel, are whole numbers of TopMetal1 strap pitches P, with P
a whole number of 0.48 um sites nearest 76.2 um. The top's straps then land
on every partition's straps. The plan's estimate used c = 40 um, a 1.84 mm
top region and no rounding.

The first placement (run K) sized the top region only by its bank columns
and spine, and the top's own logic then filled the bands and spine to 79%,
which cost 5 ns on core_clk. Run L gave the top region its own cell area at
55%, and global routing of run N then asked for 104% of the derated tracks
over the region. The flow now sizes the region at 40%, so
A_t = A_top / 0.40 + the banks with their keep-outs, and w_t h >= A_t joins
the equations above. The floorplan stage writes the derivation to
``build/usrx_part/outline.rpt``. For run O, with c = 30.24 um, P = 74.40 um,
the partition as 20 pitches less a channel (1,457.76 um) and the top region
as 39 pitches less a channel (2,871.36 um, a 1,302.40 um spine),
W = 4 x 1,457.76 + 2,871.36 + 6 x 30.24 = 8,883.84 um, H = W / 5 =
1,776.60 um in whole rows and h = H - 2c = 1,716.12 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Plan estimate
     - Run K
     - Run L
     - Run O
   * - partition core area
     - 0.98 mm2
     - 2.46 mm2
     - 2.49 mm2
     - 2.47 mm2
   * - partition (w x h)
     - about 0.91 x 1.07 mm
     - 1,562.40 x 1,598.94 um
     - 1,515.36 x 1,659.42 um
     - 1,457.76 x 1,716.12 um
   * - top region width (spine)
     - about 1.84 mm
     - 1,865.76 um (296.80 um)
     - 2,365.44 um (796.48 um)
     - 2,871.36 um (1,302.40 um)
   * - logic bands A and B
     - about 130 um each
     - 443.25 um each
     - 473.49 um each
     - 501.84 um each
   * - top's own cell area
     - 0.35 mm2
     - 1.476 mm2, 79% of bands and spine
     - 1.472 mm2, 52.7% of the top region's rows
     - 1.472 mm2, sized at 40% of the region
   * - strip (W x H)
     - about 5.73 x 1.15 mm
     - 8,296.80 x 1,659.42 um
     - 8,608.32 x 1,719.90 um
     - 8,883.84 x 1,776.60 um
   * - partition start utilization
     - 52%
     - 51.81%
     - 51.43%
     - 51.62%

Channels
--------

The channels carry the west-edge clocks, resets and register port to the
centre, ``rx_clk`` and scan to each partition, and the SerDes input buffers.
The widest load is the 119 signals that run from the west pins past
``u_part0`` and ``u_part1`` to the top region: the register port (83), the
clocks and resets of the top and of the east pairs (12), and the scan ports
of the top and of ``u_part2`` and ``u_part3`` (24). On Metal3 and Metal5 at
0.48 um with 70% of the tracks used they would need 41 um in one channel, so
the register port runs in the north channel and the clocks, resets and scan
in the south channel, about 29 um and 12 um. The south channel also holds the
SerDes input buffers, a few rows of 3.78 um. Channels of 30.24 um carry both
and stay within the 40 um limit.

Power grid
----------

Signals use Metal1 to Metal5 at both levels. The grid is Metal5
(horizontal) and TopMetal1 (vertical), and TopMetal2 belongs to the chip.
Each partition's TopMetal1 straps are its supply pins, 2.2 um wide at the
strap pitch P (74.40 um from run O), with VDD on the partition's vertical
centre line and VSS half a pitch away. Being symmetric about the centre
line and on the top's pitch, they meet the top's straps in both
orientations. Every SRAM gets Metal5 straps, 2 um wide at a 20 um pitch,
across its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), joined
to TopMetal1. The floorplan removes every row piece shorter than one strap
pitch plus one strap width (76.6 um), since such a piece can lie between two
straps of one net. The only such pieces are the 38 rows of the 26.9 um strip
east of ``u_cwbuf_hi``. In run O, before that rule, the grid generator fed
that strip with a 148 um VDD piece of TopMetal1 at x = 1,428.74 um, off the
pitch and without a twin, which ``flow/check_floorplan.tcl`` listed as a
miss; removed after the grid was built, it had left those rows without VDD
(PSM-0069 in a trial). With the rule the check passes (run Q, placement).

The requirements allow a static drop of 3% per rail. The drops of the two
levels add, because a partition's cells see the top's drop at its straps
plus their own. The specification splits the limit evenly, 1.5% to the top
(from the chip's TopMetal2 to a partition's straps) and 1.5% to the
partition (from its straps to its cells), about 18 mV each at the nominal
1.2 V.


Clock trees
===========

The partitions carry no wire of the top. Each partition's abstract blocks
Metal1 to Metal5 over its whole outline and has no rows, so every top net
that passes a partition runs in the south or north edge gap (30.24 um, five
rows of cells). The clock pins therefore sit at the foot of the west edge,
and our clock script (``flow/usrx_top/cts.tcl``) lays trunks of
sg13g2_buf_16 every 600 um along rows of the south gap before the tree
builder runs:

* one trunk for each ``rx_clk<i>``, to partition i's ``rx_clk`` pin on its
  south edge, where the partition's own tree takes over;
* one for core_clk and one for reg_clk, to the top region's south-west
  corner, where the tree builder grows the trees of the top's registers,
  banks and inferred clock gates;
* one for the stop gates, with a branch up each channel to the gate beside
  its partition's ``pclk`` pin.

The tree builder is given only the nets at the ends of the core_clk and
reg_clk trunks and the outputs of the inferred clock gates. Given every
clock net, it balanced the stop gates against the registers and put about a
thousand delay buffers ahead of the trunks, for an insertion near 10 ns.
Each inferred clock gate is first moved to the centre of the registers that
it clocks, since the placer leaves it near its enable logic. Where a gate's
registers lie far apart, the tree builder splits it into the gate and a
clone and leaves the clone's clock pin open, so the script then joins each
clone to its original's clock net (two gates in run P).

After the trees, the gates are brought level with the latest by delay
buffers at the foot of each branch. The partition's registers lie the
partition's own mean pclk insertion (from its clock tree stage) beyond its
``pclk`` pin, and whichever of the top's tree and the gates' trunk arrives
first is delayed at its root until the two means agree. Inside the
partition the tree builder works alone, with clusters of eight sinks and a
buffer every 200 um, and the first buffers of each clock are moved beside
the clock pin, because at the top a stop gate drives ``pclk``.

Those levels rest on estimates from the placement. On the routed top, ECO
rounds 8 to 12 set them again on the routed wires' own extraction
(runs/run_ai.rst): the delay chains at the trunks' entries and on the stop
gates' branches go, the trunks keep a buffer every 1,200 um, each branch
that leaves a trunk before its end gets a buffer at its foot, and every
group of registers (the free registers of the top's tree, each inferred
clock gate's, and each partition's, which lie 1.57 to 2.17 ns beyond its
``pclk`` pin in flat timing) is moved by delay buffers until the middles of
the groups' ranges of arrival meet. A repair round and a round for the
slow stages that its route leaves on failing setup paths follow.

================  ==========  =====================================
Clock             Insertion   Skew
================  ==========  =====================================
core_clk, pclk    5.1 ns      0.8 ns across the hierarchy
rx_clk            4.6 ns      0.6 ns
================  ==========  =====================================

The skew targets cover both levels together, so our scripts measure insertion and skew on
the flat design. reg_clk reaches only the register port and has no target
of its own beyond timing closure.


Timing budgets
==============

Setup is checked at the slow corner with 5% OCV and a clock uncertainty of
3% of each period, with scan flip-flops and clock gates in. Hold has 50 ps
of uncertainty at the slow and fast corners.

The SRAM paths are the tightest. The bank's 6.7 ns clock to output leaves
8.695 - 0.261 - 6.7 = 1.73 ns for the wire to the capture flip-flop and its
setup, which is why that flip-flop sits at the pins. The 2P macros leave
about 2.8 ns.

Top ports
---------

Budgets count from the mean clock arrival at the registers, with an
``sg13g2_buf_4`` driver and a 10 fF load.

=====  ==========================================  ===========  ===========================
Edge   Ports                                       Clock        Budget
=====  ==========================================  ===========  ===========================
south  ``serdes_word_N``, ``serdes_strobe_N``      rx_clk(N/2)  input 5.1 ns max, 0.4 ns min
north  ``grant_*``, ``dbru_*``, ``frame_*``        core_clk     3.9 ns in and out
west   ``cpu_*``                                   reg_clk      11 ns in and out
=====  ==========================================  ===========  ===========================

Partition ports
---------------

The partition's interface ports are registered on both sides, so each path
between the levels runs from a flip-flop to a flip-flop within one pclk
cycle. Both positions of the hardened block share one set of constraints,
so the budgets are set for the outer position. There, a signal between
``u_part0`` and the top also crosses two channels and the feedthrough of
``u_part1``.

We give the partition's side of the path the same 3.9 ns that the top gives
the chip at its north edge, and share it between the outer partition's own
logic, the two channels and the inner partition's feedthrough. The top
region keeps the rest of the cycle less a reserve for skew between the two
levels' clock trees.

=====================================================  ===========
Segment of the cycle (8.695 ns less 3%, 8.434 ns)      Budget (ns)
=====================================================  ===========
partition, register to inner-edge pin or back          2.3
channel between the two partitions                     0.1
feedthrough of the inner partition, pin to pin         1.4
channel into the top region                            0.1
reserve for skew between the levels' trees             0.4
top region, pin to register or back                    4.134
=====================================================  ===========

The partition's constraints follow from the table, all against the mean
pclk arrival and with 0 ns as the minimum.

- Own interface inputs and outputs: 8.434 - 2.3 = 6.134 ns.
- Feedthrough towards the outer partition: ``fti_`` inputs 4.134 + 0.4 +
  0.1 = 4.634 ns and ``fto_`` outputs 0.1 + 2.3 = 2.4 ns, which leaves
  1.4 ns from pin to pin. The direction from the outer partition is the
  mirror image.
- SerDes inputs: 5.5 ns maximum (the top's 5.1 ns plus 0.4 ns for its input
  buffer and the south channel) and 0.4 ns minimum, against rx_clk.

The top's 4.134 ns is a budget for its implementation. The top's own timing
uses the partition's Liberty view instead, and flat timing across both
levels is checked by our own script.
