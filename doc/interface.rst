===========================
Vignemale-USRX interface
===========================

This document specifies what is seen at the ports and registers of
``usrx_top``, and at the boundary of the hardened partition ``usrx_part``.
It is written to be verified from. The design behind it is explained in the
specification.

Bits are numbered MSB first throughout. The first bit received on the line
is bit 31 of a SerDes word, the first byte of a 64-bit word is bits 63:56,
and bit 7 of a byte mask selects byte 0. A valid/ready pair transfers in
a cycle where both are high, and the sender holds its data while valid is
high and ready is low.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 6 9 13 42

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 115 MHz core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 50 MHz register port clock, asynchronous
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - 77.76 MHz clock of SerDes pair i, asynchronous
   * - ``rst_n``
     - in
     - 1
     -
     - core and partition reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low
   * - ``rx_rst_n``
     - in
     - 4
     -
     - reset of pair i, low while the pair is powered down
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains, listed in the integration notes
   * - ``serdes_word_N`` (N = 0 to 7)
     - in
     - 32
     - rx_clk(N/2)
     - SerDes word of global port N
   * - ``serdes_strobe_N``
     - in
     - 1
     - rx_clk(N/2)
     - high for every word of a burst
   * - ``grant_valid``
     - in
     - 1
     - core_clk
     - grant or frame mark valid
   * - ``grant_data``
     - in
     - 64
     - core_clk
     - grant or frame mark
   * - ``grant_ready``
     - out
     - 1
     - core_clk
     - grant accepted when high
   * - ``dbru_valid``
     - out
     - 1
     - core_clk
     - DBRu report valid
   * - ``dbru_port``
     - out
     - 3
     - core_clk
     - global port 0 to 7
   * - ``dbru_alloc_id``
     - out
     - 14
     - core_clk
     - Alloc-ID of the allocation
   * - ``dbru_report``
     - out
     - 24
     - core_clk
     - BufOcc
   * - ``dbru_ready``
     - in
     - 1
     - core_clk
     - report taken when high
   * - ``frame_valid``
     - out
     - 1
     - core_clk
     - frame line valid
   * - ``frame_data``
     - out
     - 256
     - core_clk
     - one 32-byte line, first byte at bits 255:248
   * - ``frame_xgem_id``
     - out
     - 16
     - core_clk
     - XGEM Port-ID of the frame
   * - ``frame_port``
     - out
     - 3
     - core_clk
     - global port of the frame
   * - ``frame_sof``, ``frame_eof``
     - out
     - 1
     - core_clk
     - first and last line of a frame
   * - ``frame_bytes``
     - out
     - 6
     - core_clk
     - valid bytes in the line, 1 to 32
   * - ``frame_ready``
     - in
     - 1
     - core_clk
     - line taken when high
   * - ``cpu_req``, ``cpu_wr``
     - in
     - 1
     - reg_clk
     - register request, write when ``cpu_wr`` is 1
   * - ``cpu_addr``
     - in
     - 16
     - reg_clk
     - word address
   * - ``cpu_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``cpu_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``cpu_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``cpu_ack`` is high

The port budgets are in the specification (Timing budgets).


Grants and frame marks
======================

Format
------

The DBA sends frame marks and grants on ``grant_data``. Bit 63 tells them
apart.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 63
     - kind
     - 1 for a grant, 0 for a frame mark
   * - 62
     - frame bit F
     - mark: the new frame's bit, which alternates from frame to frame.
       Grant: the bit of the frame whose mark its start time counts from
   * - 61:59
     - port
     - grant only, global port 0 to 7
   * - 58:45
     - start time T
     - core_clk cycles from the frame mark (0 to 14374) at which the
       burst delimiter reaches the south pins
   * - 44:31
     - Alloc-ID
     -
   * - 30:23
     - codewords N
     - burst length in FEC codewords, 1 to 255
   * - 22
     - DBRu flag
     - the allocation starts with a DBRu
   * - 21:12
     - ONU-ID
     -
   * - 11:0
     - seed
     - scrambler seed

All other bits of a mark are 0.

Upstream time
-------------

The top counts upstream time in core_clk cycles as {F, count}, with count
from 0 to 14374 (125 us is 14,375 cycles). A mark sets upstream time to
{F, 0} whatever the time was, so a mark may also come early. Without a mark
the count wraps from 14374 to 0 and F toggles by itself. The partitions see
upstream time on ``up_time``, which reads {F, 0} at their pins from the
second core_clk edge after the edge that takes the mark. Upstream time is
meaningless after ``rst_n`` until the first mark, so the DBA must send a
mark before the first grant after a reset.

Because time jumps at an early mark, a burst whose delimiter reaches the
pins within 64 cycles before a mark may be stamped in the new frame and
miss its grant. The bench places no delimiter there.

Times are compared on a line of two frames. The linear time of {F, count} is
L = F x 14375 + count (0 to 28749), and the distance from time A to time B is ::

    d(A, B) = (L(B) - L(A)) mod 28750

Pairing
-------

Each grant has a window of ``PAIR_WINDOW`` = 256 cycles that starts at its
time G = {F, T}. The scheduler stamps a burst with upstream time S in the
cycle its first word leaves the receive FIFO. That cycle is 12 or 13
core_clk cycles, by the delimiter's bit offset and the clock phase, after
the ``rx_clk`` edge after which the SerDes word that holds the delimiter's
first bit is presented. When a burst starts, the scheduler compares S with the head of the port's grant
queue:

- If d(G, S) < 256, the burst is paired with the grant (``BURST_PAIRED``).
- If 256 <= d(G, S) < 14375, the grant is stale. It is dropped
  (``GRANT_STALE``) and the next grant is tried.
- If d(G, S) >= 14375, the burst is earlier than the head grant. The burst
  is dropped (``BURST_NO_GRANT``), as it is when the queue is empty.

The grant at the head of a queue is also dropped as stale as soon as
d(G, now) reaches 256, whether or not a burst is open.
Grants of one port must be sent in order of their times. A burst whose
delimiter reaches the pins between T and T + 200 cycles is paired, which
leaves room in the window for the latency and for the ONU's timing error.

Grant lead window
-----------------

A grant must be presented 115 to 460 cycles (1 to 4 us) ahead of its time,
that is 115 <= d(now, G) <= 460 in the cycle of its transfer. Because of
this lead, the grants for bursts early in a frame arrive before that frame's
mark. They carry the new frame's bit, so they still pair correctly.

Each port's grant queue holds 8 grants. A grant that finds it full is
dropped (``GRANT_OVERFLOW``). The top forwards each grant to partition
port / 2 and counts it (``GRANTS_FORWARDED``). It drops and counts per pair
(``GRANT_DROPPED_PAIR0`` to ``3``) a grant for a pair whose ``rx_rst_n`` it
sees low or whose partition is in reset.

The top buffers two grants or marks. ``grant_ready`` is low while the top
is in reset and while the oldest grant waits for a partition whose pclk is
stopped or stopping. Outside reset it stays low for at most 16 cycles in a
row (a restart takes about 8). A waiting grant also holds back a mark
behind it, so upstream time can be set a few cycles late after a restart.
The window leaves room for this.


Line format
===========

The formats follow the upstream XGTC layer of ITU-T G.987.3 (XG-PON
transmission convergence layer specification) in structure. The delimiter,
the scrambler preset and the framing of the burst below are this
specification's own, and where they differ from the recommendation, this
specification applies.

Bursts on the SerDes lanes
--------------------------

``serdes_strobe_N`` is high for every word of a burst and low for at least 4
words between bursts. A burst is sent as

- a preamble of any number of words (the bench uses 32'hAAAAAAAA),
- the delimiter 32'hB2C50FA1 at any bit offset, not word-aligned,
- N x 248 bytes of scrambled codewords, N from the grant,
- at least two guard words, after which the strobe falls.

The front end looks for an exact match of the delimiter at all 32 offsets
and packs the bits after it into 64-bit words, first bit at bit 63. The last
word is the one in progress when the strobe falls, padded with zeros. The
scheduler keeps exactly N x 31 words and drops the rest (the guard words)
without counting. Words that arrive outside a burst are dropped the same
way. A burst that ends before N x 31 words, that a new burst start cuts
short, or that has no word for ``BURST_IDLE_TIMEOUT`` pclk cycles after its
last word left the FIFO, is completed with zero words to the end of its
current codeword and counted as ``BURST_TRUNCATED``. No further codeword of
it is started. A codeword padded with zeros, here or at an ``rx_rst_n``, is
decoded and counted like any other (``CW_DECODED``, and ``CW_CORRECTED``,
``CW_UNCORRECTABLE`` and ``SYMBOLS_CORRECTED`` by its result). A burst that
ends exactly at a codeword boundary is complete up to that codeword, and the
codeword's data is marked as the burst's end.

Scrambler
---------

The scrambler is additive, with polynomial x^58 + x^39 + 1, and covers all
bits after the delimiter, parity included. Its 58-bit state S is preset at the
start of each burst from the paired grant, MSB first. ::

    S = {ONU-ID[9:0], Alloc-ID[13:0], T[13:0], 8'h5A, seed[11:0]}

For each bit the key is S[57], the output is the input XOR the key, and the
state moves to {S[56:0], S[57] ^ S[38]}.

FEC
---

The code is RS(248,232) over GF(2^8) with primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02 and generator
prod(x - alpha^i) for i = 0 to 15, in systematic form. Codeword byte 0 is
sent first and is the coefficient of x^247, and bytes 232 to 247 are parity.
The syndromes are S_j = c(alpha^j) for j = 0 to 15. Up to 8 byte errors are
corrected. A codeword is uncorrectable when the locator degree is above 8 or
when the number of its roots at positions 0 to 247 differs from its degree.

A codeword is 31 words of 64 bits. Words 0 to 28 carry its 232 data bytes
and words 29 and 30 its parity.

XGTC burst
----------

The XGTC burst is the data part of the burst's codewords joined together,
N x 232 bytes. In order it holds:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Part
     - Size
     - Content and checks
   * - header
     - 4 bytes
     - ONU-ID[9:0], Ind[8:0], HEC[12:0]. Ind[8] means a PLOAMu follows.
       A HEC failure drops the whole burst (``BURST_HEC_ERR``). An ONU-ID
       that differs from the grant's drops the burst (``ONU_MISMATCH``)
   * - PLOAMu
     - 48 bytes
     - present when Ind[8] is set, skipped
   * - DBRu
     - 4 bytes
     - present when the grant's DBRu flag is set. BufOcc[23:0] and a CRC-8
       over the three BufOcc bytes
   * - payload
     - the rest
     - XGEM frames up to the trailer
   * - trailer
     - 4 bytes
     - BIP-32, the XOR of all 32-bit words of the XGTC burst before it.
       A mismatch is counted (``BIP_ERR``) and drops nothing

A good DBRu is sent as a report, with the Alloc-ID from the grant, once its
codeword is known to be correctable (``DBRU_OK``). A DBRu in an
uncorrectable codeword is dropped as ``DBRU_DROPPED`` whatever its CRC says,
and otherwise a CRC failure drops it as ``DBRU_CRC_ERR``. A burst dropped
for its header (HEC or ONU-ID) sends no report and counts no DBRu event.

XGEM frames
-----------

An XGEM header is 8 bytes: PLI[13:0], KeyIndex[1:0], Port-ID[15:0],
Options[17:0], LF and HEC[12:0]. The payload of PLI bytes follows, padded
with zeros to a multiple of 4 bytes. KeyIndex is not interpreted. A header
with Port-ID 16'hFFFF is idle, and it is skipped together with its PLI bytes
(``IDLE_XGEM``). An idle frame whose PLI runs into the trailer is skipped up
to it, and the trailer is still checked. A header with PLI = 0 is skipped as
well, and counted only if its Port-ID is 16'hFFFF. A gap of fewer than 8
bytes before the trailer is padding.

An XGEM HEC failure ends parsing of the allocation (``XGEM_HEC_ERR``). The
frame in progress, if any, is aborted, held fragments stay held, and the
trailer is still checked.

HEC and CRC-8
-------------

Both headers carry a 13-bit HEC over their data bits, 19 for the burst
header and 51 for the XGEM header. HEC[12:1] is the remainder of the data
polynomial times x^12 divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1,
and HEC[0] makes the parity of the data bits and HEC[12:1] even. The HEC is
only checked, not used to correct.

The DBRu's CRC-8 has the polynomial x^8 + x^2 + x + 1 and starts at 0.

Fragments and frame checks
--------------------------

LF = 1 marks the last fragment of an SDU. A frame with LF = 0 is held, keyed
by its port and Port-ID, in one of 4 held entries of its port. The next XGEM
frame on that port with the same Port-ID continues it. An SDU ends in
exactly one of the ways below.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Case
     - Outcome
     - Counter
   * - last fragment arrives, and the status of the codeword holding its
       last byte is correctable
     - closed and streamed
     - ``FRAMES_CLOSED``
   * - a byte comes from an uncorrectable or truncated codeword, the
       allocation ends with an XGEM HEC error, the burst ends or a new
       burst starts before the payload is complete, the payload runs into
       the trailer, or the pair is reset
     - aborted
     - ``FRAMES_ABORTED``
   * - the SDU grows past 2,000 bytes
     - aborted
     - ``FRAMES_OVERSIZE``
   * - a first fragment finds the port's 4 held entries in use
     - dropped, the SDU is lost
     - ``FRAG_DROPPED``
   * - no continuation for ``REASM_TIMEOUT``
     - aborted
     - ``FRAG_TIMEOUT``
   * - the frame needs a page and the port has no spare
     - aborted
     - ``FRAMES_NO_PAGE``
   * - the parser's message queue has no room for the frame's next word
     - aborted
     - ``MSG_OVERFLOW``

A frame that takes a header or payload byte from an uncorrectable or
truncated codeword is aborted. Padding bytes do not count. Parsing goes on
through an uncorrectable codeword, and a header in it is used only if its
HEC passes. Its data words are undefined, because the decoder may already
have changed some bytes when it finds the codeword uncorrectable. Frames
wholly in good codewords before it are delivered. Frames after it in the
same burst are delivered only if no header was misread, so they may be
lost. A truncated codeword ends parsing of its burst at its first word,
since its zero padding would read as valid headers. The frame in progress
is aborted and held fragments stay held.

The reassembly time-out of a held entry counts from the last fragment
received for it, in microsecond ticks. The entry is aborted between
``REASM_TIMEOUT`` and ``REASM_TIMEOUT`` + 1 us after that fragment.

When an SDU is lost while fragments are still to come (a fifth concurrent
fragment, oversize, no page, message overflow, a bad or cut codeword, or an
end of its burst, a new burst or the trailer before its payload is
complete, with LF = 0), the parser remembers its Port-ID, one per port, and drops its later
fragments up to and including the one with LF = 1 without counting them. A
held fragment aborted for a bad codeword is remembered the same way. The
next such loss replaces the remembered Port-ID, and an rx reset clears it.
A time-out is not remembered, so a tail that comes after its time-out is
taken as a new SDU.


Frame stream
============

Each frame leaves on ``frame_*`` as whole 32-byte lines, one line per
transfer, first line with ``frame_sof`` and last line with ``frame_eof`` (a
one-line frame has both). The lines of a frame are sent one after the other
with no other frame between them. ``frame_port`` and ``frame_xgem_id`` hold
the frame's global port and Port-ID on each line. ``frame_bytes`` is 32 on
all lines but the last, where it gives the remaining 1 to 32 bytes. Bytes
past ``frame_bytes`` are undefined. A frame is 1 to 2,000 bytes long, so it
takes 1 to 63 lines.

The frames of one port leave in the order in which they were closed, which
is the order of their last bytes on the line. The order between ports is
free. The streamer takes whole frames from the two groups' output queues in
turn and sends up to one line per cycle. Each group's output queue holds 64
frames, one per page, so a closed frame always finds room and no frame is
dropped at the output, however long ``frame_ready`` stays low. The
partitions then run out of pages and count their losses as
``FRAMES_NO_PAGE``.


DBRu stream
===========

Each good DBRu leaves on ``dbru_*`` as one transfer, with its global port,
the Alloc-ID of the grant and the 24-bit BufOcc. The reports of one port
leave in the order of their bursts. The top queues up to 16 reports from
the four partitions, those arriving in the same cycle lower partition
first, and holds one more in its output register. A report that finds the
16 entries taken is dropped and counted (``DBRU_DROPPED`` at the top), which
does not happen while ``dbru_ready`` is held high.


Register port
=============

Protocol
--------

The register port is a four-phase handshake on reg_clk.

1. The CPU raises ``cpu_req`` with ``cpu_wr``, ``cpu_addr`` and ``cpu_wdata``
   valid, and holds them while ``cpu_req`` is high. ``cpu_req`` rises only
   while ``cpu_ack`` is low.
2. The block raises ``cpu_ack``. For a read, ``cpu_rdata`` is valid while
   ``cpu_ack`` is high.
3. The CPU lowers ``cpu_req``.
4. The block lowers ``cpu_ack``.

``cpu_ack`` rises within 64 reg_clk cycles of ``cpu_req``, a restart of a
stopped pclk included. ``cpu_req`` is low while ``reg_rst_n`` is low.

Address map
-----------

``cpu_addr[15:12]`` selects the region and ``cpu_addr[7:0]`` the register.
Bits 11:8 are ignored. Registers are 32 bits wide.

===============  ===========================================
cpu_addr[15:12]  Region
===============  ===========================================
0                top registers
1 to 4           registers of partition 0 to 3
5 to 15          none. Reads return 0 and writes are ignored
===============  ===========================================

An index that is not listed below reads 0 and ignores writes, and so do
unused bits. Counters wrap and are read-only, and a write of any value
clears them. The top's counters are 32 bits wide. Of the per-port counters,
the five that count at a high rate (``BURST_PAIRED``, ``CW_DECODED``,
``SYMBOLS_CORRECTED``, ``DBRU_OK`` and ``FRAMES_CLOSED``) are 32 bits wide,
and the others 16 bits, with bits 31:16 reading 0.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x55535258
     -
   * - 0x01
     - SOFT_RESET
     - RW
     - 0
     - [3:0] bit i holds partition i in soft reset
   * - 0x02
     - STOP_ENABLE
     - RW
     - 0
     - [3:0] bit i lets the top stop pclk i
   * - 0x03
     - CLOCK_STATUS
     - RO
     -
     - [3:0] pclk i running, [7:4] stop_ack of partition i, [11:8]
       partition i in reset
   * - 0x04
     - PAGE_QUOTA
     - RW
     - 24
     - [5:0] pages a port may own
   * - 0x05
     - FREE_PAGES
     - RO
     -
     - [6:0] free pages of group 0, [22:16] of group 1
   * - 0x06
     - FRAMES_DROPPED
     - counter
     - 0
     - closed frames dropped at a full output queue. The queue has an
       entry per page, so this stays 0 in normal operation
   * - 0x08 to 0x0B
     - GRANT_DROPPED_PAIR0 to 3
     - counter
     - 0
     - grants dropped because pair i is down or partition i is in reset
   * - 0x0C
     - DBRU_DROPPED
     - counter
     - 0
     - reports dropped at a full DBRu queue, all of a cycle's drops added
   * - 0x0D
     - FRAMES_STREAMED
     - counter
     - 0
     - frames whose last line has left the streamer's ring for the output
       register
   * - 0x0E
     - GRANTS_FORWARDED
     - counter
     - 0
     - grants forwarded to a partition

A port owns a page from the grant of the page to its return, spare pages
included. With both partitions of a group running and idle, each holds two
spare pages per port, so FREE_PAGES reads 56 for that group.

Partition registers
-------------------

A partition's registers are reset by ``rst_n`` and by its soft reset.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 10 46

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     -
     - {16'h5054, 8'd0, CHIEN_WIDTH[7:0]}
   * - 0x01
     - REASM_TIMEOUT
     - RW
     - 250
     - [15:0] held-fragment time-out in microseconds (115 pclk cycles
       each)
   * - 0x02
     - BURST_IDLE_TIMEOUT
     - RW
     - 64
     - [15:0] pclk cycles without a word before an open burst is
       closed as truncated. At 7 or more a burst arriving at line rate is
       never closed early. Smaller values can close bursts early, and at 0
       an open burst is closed in any cycle with no word waiting
   * - 0x03
     - STATUS
     - RO
     -
     - [0] idle, [1] rx_down, [2] and [3] a held fragment present on
       local port 0 and 1
   * - 0x20 + 0x20 p + e
     - counter e of local port p
     - counter
     - 0
     - events below, p = 0 or 1

STATUS is read with pclk running, since the read itself restarts a stopped
clock. A new ``REASM_TIMEOUT`` applies to fragments already held from the
next microsecond tick on.

Counters
--------

A counter that adds a count (``SYMBOLS_CORRECTED``) adds it in one step.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - e
     - Name
     - Counted when
   * - 0
     - BURST_PAIRED
     - a burst is paired with a grant
   * - 1
     - BURST_NO_GRANT
     - a burst has no grant in its window, and is dropped
   * - 2
     - GRANT_STALE
     - a queued grant's window passes with no burst, and it is dropped
   * - 3
     - GRANT_OVERFLOW
     - a grant finds the port's queue full, and is dropped
   * - 4
     - BURST_TRUNCATED
     - a paired burst ends early or times out
   * - 5
     - CW_DECODED
     - a codeword of a paired burst has been decoded, uncorrectable ones
       and those of bursts the parser later drops included
   * - 6
     - CW_CORRECTED
     - a correctable codeword had at least one symbol corrected
   * - 7
     - CW_UNCORRECTABLE
     - a codeword is uncorrectable
   * - 8
     - SYMBOLS_CORRECTED
     - adds the corrected symbols (0 to 8) of each correctable codeword
   * - 9
     - BURST_HEC_ERR
     - a burst header fails its HEC, and the burst is dropped
   * - 10
     - XGEM_HEC_ERR
     - an XGEM header fails its HEC, and the rest of the allocation is
       dropped
   * - 11
     - BIP_ERR
     - the trailer's BIP-32 differs
   * - 12
     - DBRU_OK
     - a DBRu report is sent to the top
   * - 13
     - DBRU_CRC_ERR
     - a DBRu fails its CRC-8, and is dropped
   * - 14
     - DBRU_DROPPED
     - a DBRu lies in an uncorrectable codeword, and is dropped
   * - 15
     - FRAMES_CLOSED
     - an SDU is closed for streaming
   * - 16
     - FRAMES_ABORTED
     - an SDU or held fragment is aborted for a byte from an uncorrectable
       or truncated codeword, an XGEM HEC error, the burst ending or a new
       burst starting before the payload is complete, a payload that runs
       into the trailer, a held fragment whose codeword is bad, or an rx
       reset
   * - 17
     - FRAMES_OVERSIZE
     - an SDU grows past 2,000 bytes, and is aborted
   * - 18
     - FRAG_DROPPED
     - a first fragment finds no free held entry, and is dropped
   * - 19
     - FRAG_TIMEOUT
     - a held fragment times out, and is aborted
   * - 20
     - FRAMES_NO_PAGE
     - a frame finds no spare page, and is aborted
   * - 21
     - FIFO_OVERFLOW
     - a receive FIFO is full, and the rest of the burst is dropped
   * - 22
     - IDLE_XGEM
     - an idle XGEM frame is skipped
   * - 23
     - ONU_MISMATCH
     - a burst's ONU-ID differs from its grant's, and the burst is dropped
   * - 24
     - MSG_OVERFLOW
     - the parser's message queue is full, and the frame being written is
       aborted

The receive FIFOs do not fill at line rate. ``FIFO_OVERFLOW`` counts bursts
that come with no grant while pclk is stopped, each once. Only the first
such burst of a stop waits in the FIFO over the stop, and it is dropped as
ungranted after the restart (``BURST_NO_GRANT``). The later ones are lost
whole.


Resets
======

Effects
-------

All resets are active low, assert asynchronously and are released
synchronously. A domain leaves reset three cycles of its own clock after its
reset rises (two synchronizer stages and the distribution stage).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Clears
     - Not affected
   * - ``rst_n``
     - The top's core_clk logic: burst buffer state, queues, the streamer,
       grant distribution, DBRu merge, top registers (SOFT_RESET among
       them) and stop gates, which open. The pclk domains of all
       partitions. Through ``core_down``, the rx_clk sides of all
       partitions, which drop their open bursts and clear their FIFO sides.
       Each receive FIFO's count of lost bursts
     - reg_clk side of the register port
   * - soft reset i
     - The pclk domain of partition i and its registers. Through
       ``core_down``, the rx_clk side of pair i
     - the top, other partitions
   * - ``rx_rst_n[i]``
     - The rx_clk side of pair i. Through ``rx_down``, partition i pads the
       open codeword of each port with zeros (not counted as truncated),
       drops its open bursts, flushes both grant queues and drops grants
       that arrive meanwhile without counting, clears its FIFO read sides,
       and aborts both ports' frames, held fragments and frames waiting for
       their status. The top drops grants for pair i
     - partition i's registers and counters
   * - ``reg_rst_n``
     - The reg_clk side of the register port
     - everything else

A soft reset is run by the top as a sequence, and partition i counts as in
reset (CLOCK_STATUS bit 8+i) from its first step to its last.

1. Setting SOFT_RESET bit i masks partition i at the top. The top takes
   the partition's outputs as zeros and discards its messages queued at the
   top (a queued close included), its unanswered page requests and the page
   grants in flight to it. It opens pclk i if it was stopped and withdraws
   any stop request.
2. The top returns all pages owned by partition i, pages in flight
   included, except those in an output queue and those of the frame being
   streamed.
3. The top asserts ``soft_rst`` and holds it for at least 8 cycles and
   until the bit is cleared.
4. From the release of ``soft_rst`` the top takes the partition's outputs
   again. It keeps the mask for another 16 cycles, until the partition is
   well out of reset, and sends it no grant, register access or page in
   that time. Page requests that the partition makes as it leaves reset are
   taken and wait until the mask ends.

The top runs the same last step for every partition after ``rst_n``.

While partition i is in reset, grants for pair i are dropped and counted,
and register accesses to it are answered by the top with read data 0 and
writes ignored. Frames of the partition already in an output queue are
streamed, and reports already in the DBRu queue are sent.

Minimum lengths
---------------

A reset must be long enough for each synchronizer that takes it to capture
it. A two-flop synchronizer catches a low level for sure when it spans two
clock edges with setup and hold met, so we require three periods of the
synchronizing clock to cover the edge that may be missed and the clock
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 38.6 ns
     - ``core_down`` on rx_clk, 3 x 12.86 ns. Its own domains are cleared
       asynchronously and need no length
   * - soft reset i
     - 38.6 ns
     - the same ``core_down``. The top holds ``soft_rst`` for at least 8
       core_clk cycles (69.6 ns) however soon the bit is cleared
   * - ``rx_rst_n[i]``
     - 26.1 ns
     - ``rx_down`` on pclk and the top's grant filter on core_clk,
       3 x 8.695 ns
   * - ``reg_rst_n``
     - 60 ns
     - the reg_clk side's own release, 3 x 20 ns. No other domain takes
       it

A partition whose pclk is stopped does not see an ``rx_rst_n`` pulse, and
need not. It is idle, so it holds nothing to abort, and each side of a
receive FIFO adopts the other side's synchronized pointer three cycles after
its own reset ends. The FIFO is therefore empty and consistent whichever
side saw the reset.

The core side of the register port may still be finishing an access that it
caught just before a ``reg_rst_n``. Its acknowledge and a busy flag cross to
reg_clk through synchronizers that reset to 1, and the reg_clk side takes a
new request only when it sees both low. The late acknowledge is therefore
never taken as the answer to a new request, whatever the reset's length.

Release and overlap
-------------------

A domain leaves reset when its own reset and all raw resets that it takes
through a synchronizer are high. No domain waits for another's synchronized
state, so resets can overlap and end in any order, and all domains are out
of reset within three cycles of its clock after the last of them rises. A
soft reset ends with ``rst_n``, which clears SOFT_RESET.

No port takes a transfer while the logic behind it is in reset. A transfer
presented in the first cycle after a reset ends waits and is then taken
normally.

- ``grant_ready`` is low while the top is in reset.
- ``frame_valid`` and ``dbru_valid`` are low during the top's reset. A frame
  cut by ``rst_n`` is not completed.
- After ``reg_rst_n`` the reg_clk side takes no request until it has seen
  the core side's acknowledge and busy flag low.
- An access that the core side has not answered when ``rst_n`` asserts is
  served again after the core side leaves reset, because ``cpu_req`` is
  still high. A write can therefore land before and after the reset, and a
  read returns the value after it.
- An access whose acknowledge is already crossing to reg_clk when ``rst_n``
  asserts completes with the data read before the reset. The read data
  register has no reset, so the data stays valid through ``rst_n``.
- Bursts on a pair whose rx_clk side is in reset are lost. This covers
  delimiters that reach the pins up to three rx_clk cycles after the reset
  rises.


Clock stop and restart
======================

pclk stop
---------

The top stops pclk i only through a handshake on ``stop_req`` and
``stop_ack``.

1. The top raises ``stop_req`` when STOP_ENABLE bit i is set, partition i
   is not in reset, and the top holds no grant or register access for it.
2. The partition raises ``stop_ack`` when ``stop_req`` is high and it is
   idle. Idle means no grant queued, no open burst, empty FIFOs, an empty
   decoder, no open frame, no held fragment, an empty message queue, full
   spare pools with no page request in flight, and no message or register
   access in its interface registers. ``stop_ack`` is ``stop_req`` and idle
   seen through the partition's input and output registers (Partition
   interface). It rises two pclk cycles after ``stop_req`` rises at the
   pins, only while the partition is idle, and falls two cycles after
   ``stop_req`` falls.
3. The top closes the gate in the cycle after it sees ``stop_ack`` high, if
   ``stop_req`` is still high and it holds nothing for the partition. The
   clock stops low.

A port with a held fragment is not idle, so the partition stops only after
every fragment has been completed, timed out or aborted. Held fragments
therefore keep their time-out. Page requests are answered while
``stop_req`` is high (see Page supply), and the partition may go on parsing
until it is idle.

The restart causes are a grant for pair i, a register access to partition i,
setting SOFT_RESET bit i and clearing STOP_ENABLE bit i. On a cause the top
opens the gate, lowers ``stop_req``, waits until it sees ``stop_ack`` low,
and only then forwards the transfer. The same holds when the cause comes
after ``stop_req`` rose but before ``stop_ack`` did. A grant or register
access is never lost to a stop, and is forwarded within 16 cycles. ``rst_n``
opens all gates at once.

rx stop and restart
-------------------

The chip may stop ``rx_clk<i>`` at any phase when pair i powers down, and
must hold ``rx_rst_n[i]`` low while the pair is down. The reset may come
before or after the clock stops. If the clock stops first, the scheduler
closes an open burst after ``BURST_IDLE_TIMEOUT`` cycles as truncated, so
nothing is left open.

A restart goes as follows.

1. The chip starts ``rx_clk<i>`` with ``rx_rst_n[i]`` still low and lets it
   run steadily.
2. The chip raises ``rx_rst_n[i]``. This is the restart request.
3. The pair's rx_clk side leaves reset three rx_clk cycles later, partition
   i sees ``rx_down`` fall within three pclk cycles once its clock runs,
   and the top takes grants for the pair again within three core_clk
   cycles. A stopped pclk i is restarted by the first such grant.

Every grant presented 2 us or more after the restart request must be
served, its burst decoded and its frames and report delivered. Grants
presented earlier can be dropped and counted. The other ports are not
disturbed by the stop or the restart.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - a write and a read on one bank in one cycle
     - the write is taken and the read waits while a write is held aside.
       They do not address the same line, since a line is read only after
       its frame's close and a page is reused only after its last read
   * - two partitions of a group writing one bank in one cycle
     - both writes are taken, one of them into the bank's side register,
       with the preference alternating. They address different pages, so
       the order is free
   * - a close and the earlier writes and links of its partition
     - the close takes effect after all of them
   * - page requests of the four ports of a group in one cycle
     - the group grants one page per cycle and takes the ports in turn, so
       the order between ports is free. Each request is answered once and
       waits while the group has no free page or the port is at its
       quota
   * - a page returned and a page granted in one cycle
     - the returned page can be granted from the next cycle
   * - a page request while ``stop_req`` is high
     - answered as usual. The partition acknowledges the stop only once
       its pools are full
   * - DBRu reports of several partitions in one cycle
     - all are queued, lower partition first, while there is room
   * - frames of the two groups ready in one cycle
     - whole frames are taken from the groups in turn, the group not served
       last first
   * - a grant or register access for a partition around a stop request
     - the stop is withdrawn or the clock restarted, and the transfer is
       forwarded once ``stop_ack`` is seen low
   * - a grant for a partition in reset or a pair with ``rx_rst_n`` low
     - dropped and counted per pair
   * - a register access to a partition in reset
     - answered by the top, read data 0, write ignored
   * - a register write and a counter event in one cycle
     - the write clears the counter and the event is then counted, so the
       counter holds the event's count
   * - a register read and a counter event in one cycle
     - the read returns the value before the event
   * - a soft reset and a close queued at the top
     - the close is discarded, the frame is not streamed and its pages are
       returned with the rest of the partition's pages
   * - a soft reset and a frame of the partition being streamed
     - the frame is finished and the streamer returns its pages after their
       last read
   * - a soft reset and frames of the partition in an output queue
     - they are streamed
   * - ``rst_n`` and a register access
     - served again after the reset, as under Resets
   * - two grants of one port whose windows overlap
     - the first in the queue pairs with the first burst in its window
   * - a mark whose bit equals the current frame bit
     - upstream time restarts at {F, 0} all the same
   * - the same Port-ID held on two ports
     - independent, since held entries are per port
   * - a continuation arriving as its held fragment times out
     - free. The bench's cases avoid it
   * - a first fragment arriving as a held entry of its port times out
     - free. The fragment is held, or dropped as a fifth
   * - ``rx_rst_n`` and a held fragment's time-out in one cycle
     - the fragment is aborted once and counted once, as ``FRAG_TIMEOUT``
       or ``FRAMES_ABORTED`` (free), and its pages are returned once


Partition interface
===================

A partition meets the top only through its own interface on the inner edge.
Chip integration sees this boundary on each copy of the hardened block.
All outputs come straight from flip-flops, and all inputs are registered
in the partition before use, except clocks, resets, ``scan_en`` and
``test_mode``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``pclk``, ``rx_clk``
     - in
     - 1
     - partition clock from its stop gate, pair clock
   * - ``rst_n``
     - in
     - 1
     - raw chip reset
   * - ``soft_rst``
     - in
     - 1
     - level, from a core_clk flip-flop at the top
   * - ``rx_rst_n``
     - in
     - 1
     - raw reset of the pair
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - [2:0] pclk chains, [3] rx_clk chain
   * - ``serdes_word_0``, ``serdes_word_1``
     - in
     - 32
     - local port 0 and 1 (global 2i and 2i+1), rx_clk
   * - ``serdes_strobe_0``, ``serdes_strobe_1``
     - in
     - 1
     - rx_clk
   * - ``grant_valid``
     - in
     - 1
     - one-cycle pulse per grant for this pair, not for a mark
   * - ``grant_data``
     - in
     - 64
     - the grant as on the top port. The local port is bit 59
   * - ``up_time``
     - in
     - 15
     - {F, count}, updated every cycle
   * - ``page_valid``
     - in
     - 1
     - a page is granted
   * - ``page_port``
     - in
     - 1
     - local port the page is for
   * - ``page_num``
     - in
     - 6
     - page within the partition's group
   * - ``stop_req``
     - in
     - 1
     - level
   * - ``reg_req``
     - in
     - 1
     - one-cycle pulse
   * - ``reg_wr``
     - in
     - 1
     - write when 1
   * - ``reg_addr``
     - in
     - 8
     - register index
   * - ``reg_wdata``
     - in
     - 32
     -
   * - ``buf_valid``
     - out
     - 1
     - buffer message valid
   * - ``buf_op``
     - out
     - 2
     - 0 WRITE, 1 LINK, 2 CLOSE, 3 ABORT
   * - ``buf_port``
     - out
     - 1
     - local port
   * - ``buf_page``
     - out
     - 6
     - page
   * - ``buf_addr``
     - out
     - 5
     - {line[2:0], lane[1:0]}
   * - ``buf_mask``
     - out
     - 8
     - byte mask of a WRITE
   * - ``buf_data``
     - out
     - 64
     - data of a WRITE, argument of the other messages
   * - ``page_req``
     - out
     - 2
     - one-cycle pulse for each page wanted, per local port
   * - ``dbru_valid``
     - out
     - 1
     - one-cycle pulse per report
   * - ``dbru_port``
     - out
     - 1
     - local port
   * - ``dbru_alloc_id``
     - out
     - 14
     -
   * - ``dbru_report``
     - out
     - 24
     -
   * - ``stop_ack``
     - out
     - 1
     - level
   * - ``reg_ack``
     - out
     - 1
     - one-cycle pulse
   * - ``reg_rdata``
     - out
     - 32
     - valid with ``reg_ack``

Buffer messages
---------------

The partition sends at most one message per cycle on ``buf_*``, and the top
takes them all. A frame's byte k is written to page k / 256 of its chain,
line (k mod 256) / 32, lane (k mod 32) / 8, byte k mod 8. Frames start at
byte 0 of a fresh page.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Message
     - Meaning
   * - WRITE
     - write ``buf_data`` with ``buf_mask`` into bank ``buf_addr[1:0]`` of
       the partition's group (partition index / 2), at line address
       {``buf_page``, ``buf_addr[4:2]``}
   * - LINK
     - the page after ``buf_page`` is ``buf_data[5:0]``
   * - CLOSE
     - the frame whose first page is ``buf_page`` is complete, with length
       ``buf_data[10:0]`` (1 to 2,000) and Port-ID ``buf_data[26:11]``. The
       top queues {global port, first page, length, Port-ID} to the group's
       output queue after all earlier WRITE and LINK messages of the partition
   * - ABORT
     - return the chain from ``buf_page`` to ``buf_data[5:0]``, following
       the links, to the free list

A message names only pages that its port owns. A page is written only after
it has been granted, and each page of a chain is closed or aborted once.
The top treats any other message as an error, and its RTL asserts that
none occurs.

A frame whose payload is at least 16 bytes needs at most one message per
data word on average, so the partition keeps up at line rate. The parser
queues up to 16 messages. Long runs of shorter frames can fill the queue,
and then a frame whose next word finds no room is aborted
(``MSG_OVERFLOW``) and its pages are returned by an ABORT once there is
room. The room rule is given in the specification (Message queue).

Page supply
-----------

The partition pulses ``page_req[p]`` once for each page it wants for local
port p. It keeps two pages per port, counting those it has asked for and not
yet received. The top answers each pulse with one ``page_valid`` cycle
carrying the port and page, when the group has a free page and the port owns
fewer pages than PAGE_QUOTA. Unanswered requests wait at the top. The round
trip from the pulse to the page in the partition's pool is about six cycles,
and at most nine when the other ports of the group ask at the same time.

The top answers page requests whenever the partition's pclk runs and the
partition is not masked for a reset, also while ``stop_req`` is high. The
partition acknowledges a stop only with full pools and no request open, so
no page is granted into a stopped partition.

A frame takes a page at its header and at every 256th byte. A take is sure
to find a page when the take two before it on the same port lies at least
80 bytes earlier in the port's XGTC data (72 bytes for the nine-cycle round
trip at 8 bytes per cycle, and one word more because a frame takes its
first page at its header word). Frames of 64 bytes or more always meet
this. Runs of frames much shorter than about 56 bytes can empty the pool,
and a frame whose take finds it empty is aborted and counted as
``FRAMES_NO_PAGE``. For example, frames of 1, 2 and 3 bytes back to back
start three frames within four cycles, and the third can find no page.

Register slave
--------------

The top forwards a register access as a one-cycle ``reg_req`` with
``reg_wr``, ``reg_addr`` and ``reg_wdata``. The partition answers with a
one-cycle ``reg_ack`` at most 4 pclk cycles after ``reg_req`` (3 in the
present design), with ``reg_rdata`` valid in the same cycle. The top must
not pulse ``reg_req`` again before the ``reg_ack`` of the previous access,
so there is at most one access in three pclk cycles. The partition's
counters rely on this (see the specification, Counters).

DBRu reports and grants
-----------------------

The partition sends each good report as a one-cycle pulse on ``dbru_*`` with
its local port. It receives only the grants for its own pair, one pulse
each, and no marks. ``up_time`` changes every cycle and is sampled by
the partition's input register like any other input.

Stop and soft reset
-------------------

``stop_req`` and ``stop_ack`` follow the pclk stop handshake above.
``soft_rst`` is a level from a core_clk flip-flop. The partition combines it
with ``rst_n`` before its pclk reset synchronizer and forces it inactive in
``test_mode``. The top ignores the partition's outputs while it is in
reset, so their state then does not matter.

Feedthrough
-----------

Each partition carries its outer neighbour's interface from its outer edge
to its inner edge, through buffers only. For each interface signal X, from
``soft_rst`` and ``grant_valid`` through ``reg_rdata`` (clocks, resets,
scan and SerDes ports excepted), it has two ports.

- Top to partition (``soft_rst``, ``grant_*``, ``up_time``, ``page_*``,
  ``stop_req``, ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``):
  input ``fti_X`` on the inner edge drives output ``fto_X`` on the outer
  edge.
- Partition to top (``buf_*``, ``page_req``, ``dbru_*``, ``stop_ack``,
  ``reg_ack``, ``reg_rdata``): input ``fto_X`` on the outer edge drives
  output ``fti_X`` on the inner edge.
