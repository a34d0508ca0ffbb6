================================
Vignemale-USRX verification plan
================================

We verify the receiver against the interface specification with a
self-checking top-level testbench driven by cases from a Python reference
model. Unit benches, two Murphi models and our own scripts cover what the
top-level runs reach poorly. The installed ``signoff`` command judges the
result, and this plan lists only what we supply to it. An item that is not
written yet is marked as planned.


Reference model and cases
=========================

The reference model (``model/``, Python) is written from the interface
specification, before and apart from the RTL. It builds each burst bit by
bit (XGTC framing, HEC, CRC-8, BIP, RS encoding, scrambling, delimiter at a
chosen offset) and predicts the frames, DBRu reports and counters that the
block must produce. ``python3 model/gen_cases.py`` writes each case into
``tests/cases/<case>/`` as plain hex files that the bench reads with
``$readmemh``.

Times in a case are core_clk cycles from case cycle 0, after the initial
reset and setup writes. Each file begins with a comment line and a header
record holding its count.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``case.hex``
     - fixed fields: stimulus end, drain limit, clock periods, flags,
       expected totals
   * - ``grants.hex``
     - grants and frame marks, each with the cycle to present it
   * - ``line0.hex`` to ``line7.hex``
     - bursts of global port N: start cycle, word count, kind, and the words
       to drive with the strobe high
   * - ``frames0.hex`` to ``frames7.hex``
     - expected frames of port N, a header line and the data lines each,
       with a may-lose flag
   * - ``dbru.hex``
     - expected DBRu reports, with a may-lose flag
   * - ``regs.hex``
     - register writes and read checks, with the cycle to issue them
   * - ``events.hex``
     - resets and clock stops, each with its window

The bench compares each port's frames in order. A may-lose frame that
differs from the frame that came out is skipped, a must-arrive frame that
differs fails the run, and each frame that comes out must match one
record. At the end all expected frames left over must be may-lose. DBRu
reports are matched the same way per port. The model flags a port's frames
and reports as may-lose when any of their bytes or their grant falls into an
event's window widened by its margins (460 cycles before it and 2 us after
a restart). All later frames must arrive.

The generator places each delimiter 0 to 3 cycles after mark + T and none
within 64 cycles before a mark. It does not compare the data of
uncorrectable codewords and flags the later frames of their bursts as
may-lose. It flags a frame as may-lose when one of its page takes comes
less than 80 bytes after the take two before it on its port (interface
specification, Page supply), and then accepts a range for that port's
``FRAMES_NO_PAGE`` and ``FRAMES_CLOSED``. It sends a mark after each
``rst_n`` before any grant, and lets no SDU of a disturbed port span an
event's window. Marks may come after
fewer than 14,375 cycles, so that a run covers several frames.


Top-level testbench
===================

The testbench (``tb/usrx_tb.sv``) is written from the specification by
someone other than the RTL's author. It drives the SerDes lanes on their own
rx_clk, presents grants and marks, runs the register port's handshake on
reg_clk, and applies the resets and clock stops of ``events.hex`` inside
their windows. It checks the frame and DBRu streams, reads back the
counters and registers that the case lists, and asserts the rules of the
interface specification that can be seen at the ports in each cycle, such
as that no port takes a transfer while the logic behind it is in reset and
that ``cpu_ack`` and ``grant_ready`` meet their bounds. The bench does not
reach inside the design, so it checks buffer messages and lost writes only
through their effects (exact frames, FREE_PAGES back to 56 in each group,
counters). The direct checks are RTL assertions, which fire in every
simulation (overflow of the top's message queues in ``usrx_msg_queue``,
and the return of each page exactly once in ``usrx_page_manager``), and
the unit benches.

Each run is selected by a plusarg and prints its verdict. The saturation run
also prints ``FIGURE codeword_cycles``, the mean pclk cycles per decoded
codeword with the input saturated.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Case
     - What it covers
   * - workload
     - workload
     - all eight ports at line rate with 70, 100, 1,518 and 2,000-byte
       frames, up to two held fragments per port (held parts of up to 768
       bytes), idle XGEM frames, DBRu, PLOAMu, 1 to 8 errors per
       codeword, and one early mark with grants before it. No frame may be
       lost. Gives the activity for power
   * - saturation
     - saturate
     - rx_clk at 11.55 ns and 16-codeword bursts on all ports, so that
       each pair brings a codeword every 41.8 cycles, just faster than its
       decoder takes them, with no input loss. The run bounds each
       partition's period from timed reads of the CW_DECODED counters and
       prints the mean to two decimals (limit 42). Then, with the other
       pairs powered down, port 0 alone at rx_clk 6.3 ns brings 65 bursts
       of 128 codewords with eight byte errors each, and its
       SYMBOLS_CORRECTED must read 66,560, past 16 bits
   * - reset_core
     - resets
     - ``rst_n`` alone in mid-traffic, and a grant and a register access in
       the first cycle after it
   * - reset_soft
     - resets
     - a soft reset with fragments held, a close queued and a frame of the
       partition being streamed, then FREE_PAGES and later frames, and an
       access in the first cycle after
   * - reset_rx
     - resets
     - ``rx_rst_n`` alone in mid-burst with fragments held, then the pair's
       later bursts. At the end each pair, idle, gets an ``rx_rst_n``
       pulse, which must leave FRAMES_ABORTED of both ports unchanged
   * - reset_reg
     - resets
     - ``reg_rst_n`` in each cycle of a register access, and an access in
       the first cycle after
   * - reset_all
     - resets_all
     - all resets together and each alone at its minimum length, from a
       random state and in each cycle of a transfer between clocks
   * - stop_restart
     - stop_restart
     - each rx_clk and each pclk stopped and restarted once at random
       during the workload. The other ports must match bit for bit and the
       restarted pair must serve every grant from 2 us after its restart
       request. The run ends with rx_clk0 stopped after each of twelve
       words around the end of a codeword, and BURST_PAIRED and
       BURST_TRUNCATED of both ports must each grow by exactly twelve.
       Last, twice, a short ungranted burst on both ports of pair 0, then
       rx_clk0 stopped, partition 0 soft reset, pclk0 stopped, and only
       then ``rx_rst_n[0]`` pulsed and rx_clk0 restarted. The granted burst
       2 us later must count one BURST_PAIRED and no BURST_NO_GRANT or
       BURST_TRUNCATED
   * - stop_race
     - fragments
     - grants made in the bench (with no burst, so they go stale) at -4 to
       +15 cycles from the STOP_ENABLE write, and partition register reads
       0 to 11 reg_clk cycles after it, then the fragments case with
       STOP_ENABLE set for all partitions, so stops are requested while
       fragments are held. Then 66 rounds in which every pclk is stopped
       and every port gets an ungranted burst longer than its receive
       FIFO, so FIFO_OVERFLOW and BURST_NO_GRANT of each port must grow by
       66, past the six low bits. The bench sizes these bursts and those of
       the directed run overflow_count from ``RX_FIFO_WORDS``, which must
       follow the RTL's FIFO depth
   * - errors
     - errors
     - uncorrectable codewords (one holding a frame end), burst and XGEM HEC
       errors, a wrong seed, missing and stale grants, a spurious strobe, a
       truncated burst, a DBRu CRC error and an ONU-ID mismatch, with their
       counters. Then, on every port, a held fragment running into an
       uncorrectable codeword in each held entry in turn, short frames taking
       both spare pages a few cycles apart, bursts cut inside a codeword and
       at its end, fragments that time out (REASM_TIMEOUT 4 us), and 70 short
       frames under a PAGE_QUOTA of 0, so that FRAMES_NO_PAGE counts past 64
       (a port with no quota keeps exactly its two spare pages). Ports 0 and
       1 also get 66 bursts with a wrong ONU-ID and 66 with no grant, and
       upstream time wraps by itself with no mark. Last, every port takes
       twelve bursts of one all-zero codeword, cut 1 to 28 words of 64 bits
       in, with 1 to 8 byte errors in the words kept. The zero padding
       completes each to the zero codeword, so each must count one
       BURST_TRUNCATED, CW_DECODED and CW_CORRECTED, its errors in
       SYMBOLS_CORRECTED and no CW_UNCORRECTABLE
   * - fragments
     - fragments
     - five ONUs fragmenting on one port, time-out, oversize, and frames of
       257, 264, 513 and 520 bytes back to back
   * - frame_marks
     - frame_mark
     - grants for bursts early in a frame presented before the frame's
       mark, on all ports

All twelve runs are written. In the fragments run the 3, 31 and 32-byte
frames that follow 256, 512, 255, 1 and 2-byte frames on port 5 are
may-lose under the spare-page rule, and the counters that follow from them
are checked as ranges.

The same runs are simulated on the synthesized and the final netlists of
both levels by the sign-off command. A run that cannot start fails.

Directed runs
-------------

Sign-off takes twelve runs of the bench at most, so the runs below stand
beside them in ``tests/directed/runs.txt``. ``tests/directed/run.sh``
builds the bench once with Verilator and plays them. Each was seen to fail
on the RTL before the mend that it covers. A run listed there as a miss is
reported and does not fail the set, and fails it once it passes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Drives and checks
   * - page_tail
     - frames aborted in the word that takes their last page (256k + 1 to
       256k + 8 bytes, and a payload that runs into the trailer); every page
       comes back (FREE_PAGES 56 in both groups)
   * - cut_follow
     - bursts cut 1 to 12 SerDes words into their last codeword, each
       followed by a granted burst after the shortest gap, in the third
       round on both ports of a pair at once. In two more rounds both ports
       of every pair cut a 4-codeword burst 1 or 3 words of 64 bits into its
       last codeword (delimiter word-aligned after 1 or 2 preamble words,
       the second port's 5 to 12 cycles after the first's) and follow it
       with a 3-codeword burst, so the two pad together while their
       following bursts fill the receive FIFOs. No FIFO_OVERFLOW, one
       BURST_TRUNCATED for each cut burst, every later frame and report
   * - cut_chain
     - on one port of each pair, the other silent, a 4-codeword burst cut
       half or one word of 64 bits into its last codeword (delimiter
       word-aligned after 1 or 2 preamble words), then four or six short
       bursts and a whole 3-codeword burst, each after the shortest gap.
       A short burst is granted one codeword and sends one preamble word,
       the delimiter and one word of 64 bits. Grants come 230 to 300 cycles
       ahead, delimiters 0 to 32 cycles after their time. No FIFO_OVERFLOW,
       BURST_TRUNCATED and CW_DECODED as the model counts them, and the
       whole burst's frames and report
   * - cut_chain_pair
     - the cut bursts of cut_follow's last two rounds on both ports of a
       pair, each port then sending one or two short bursts and a whole
       3-codeword burst. No FIFO_OVERFLOW, every later frame and report
   * - info_queue
     - cut_chain with two or three short bursts, so that codewords come
       about one every 61 to 67 cycles and the whole burst is paired while the
       short bursts still wait for the parser. Its frames and report
       arrive, and FRAMES_CLOSED and DBRU_OK count them
   * - boundary_end
     - bursts that end exactly at a codeword boundary, word-aligned or with
       the last word padded, k = 1 to 4; the report and the frames in good
       codewords arrive, the frame running past the end is aborted
   * - split_header
     - a frame whose header begins in an uncorrectable codeword and ends in
       the next is aborted; a header wholly in the good codeword is used
   * - hec_trailer
     - an XGEM HEC error early, mid-burst or late, with a good or wrong
       trailer BIP; BIP_ERR counts every wrong BIP
   * - stop_grant
     - grants forwarded to stopped partitions, 400 cycles ahead; pclk runs
       and stop_ack stays low until the grant goes stale, and every burst
       granted across stops is delivered
   * - rx_reset_short
     - ``rx_rst_n`` pulses of 26.1 to 26.6 ns with held fragments and amid
       frames; every fragment and frame is aborted and its pages return
   * - rx_reset_timeout
     - ``rx_rst_n`` swept across the cycle in which a held fragment times
       out; its page returns exactly once
   * - pair_window_edge
     - bursts stamped at the last cycles of their grant's window, at fixed
       clock phase and 16 bit offsets; each pairs with its own grant
   * - reset_burst_start
     - ``rst_n`` of 38.6 or 60 ns falling 0 to 3 rx_clk cycles after a
       delimiter; every counter reads 0 afterwards
   * - overflow_count
     - 1 to 4 ungranted bursts in one stop count as many FIFO_OVERFLOW; an
       rx reset neither adds one nor loses one. Each burst is 12 words of
       64 bits longer than the receive FIFO

The receive FIFOs' fill was read with a temporary probe on their pointers
(the write side's count, not part of the bench) on the RTL of commit
6aa139a. At most 4 words wait in cut_follow, 5 in cut_chain and 3 in
info_queue. In cut_chain_pair up to 37 words wait, since both ports of a
pair then bring codewords faster than the decoder's 42 cycles a codeword
at width 6, and a codeword's first word waits up to 60 cycles for a
decoder slot. Most bursts in these runs start after 4 words of low strobe
and a few after 5, by the rx_clk phase.

cut_chain, cut_chain_pair and info_queue fail on the RTL of commit f80f2b5,
where the scheduler padded a cut codeword one zero word a cycle and the
parser kept two bursts' information per port. In cut_chain every port reads
FIFO_OVERFLOW 2 and in cut_chain_pair 4, and the whole bursts' frames and
reports are lost. In info_queue no counter counts the lost whole burst, and
FRAMES_CLOSED reads 4 against 10. With the one-cycle completion but 32-word
FIFOs, cut_chain_pair still read FIFO_OVERFLOW 2 on every port.


Unit benches
============

Each unit's author keeps a small self-checking bench beside it, for the
cases that are hard to reach from the top.

==========================  ====================================================
Bench                       Focus
==========================  ====================================================
``tests/unit/frontend/``    delimiter at all 32 offsets, FIFO crossing at random
                            clock ratios, time pairing and the scheduler's
                            truncation rules, register slave with an access
                            every 3 cycles and events in every cycle, stop
                            handshake
``tests/unit/decoder/``     RS decoding with 0 to 8 errors and with 9 or
                            more, both ports interleaved, widths 6 to 10
``tests/unit/parser/``      headers, HEC, CRC-8, BIP, fragments, time-out,
                            context swap (alternate, rx_down), message queue
                            room and overflow, with count plus entries
                            pushed checked against 16 in every cycle
``tests/unit/top/``         bank arbitration, free lists and quotas, the soft
                            reset sequence, streamer, DBRu merge, register port
==========================  ====================================================

The four unit benches are written, and each records its own results.


Protocol models
===============

Two small Murphi models check the protocols at the smallest size at which
requests collide. ``make model`` (``murphi/run.sh``) builds them with rumur
and runs each one outside CI on four threads, together with a variant that
has its fix removed and must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Model
     - Result
   * - reassembly
     - passes, about 1.56 million states in about 20 s
   * - reassembly without the streaming exclusion
     - fails, "streamer reads a free page"
   * - context swap
     - passes
   * - context swap without the same-port bypass
     - fails, "word parsed with a stale context"

The reassembly model (``murphi/reassembly.m``) has two ports, one in each
partition of a group, four pages, frames of up to two pages, message queues
of two at the top, two spare pages and a quota of three pages per port. The
ports request pages, start, extend, hold, continue, close and abort frames,
the top takes their messages and grants pages, the streamer reads closed
frames and returns their pages, and a partition reset can strike at any
point. A message that the top does not expect is an error, as is a page
returned twice or read while free. Its invariants say that no page leaks
and that no port exceeds its quota. Without the exclusion of the streamed
frame's pages from the reset return, the streamer reads a page that the
reset has already freed (review row 22).

The context-swap model (``murphi/context_swap.m``) follows the plan's swap
cycle by cycle. The decoder delivers codewords of either port with a hint
of the next port, and the parser prefetches the hinted port's saved
context, writes the active one back in the first idle cycle and swaps in
the second. Each data word must see its port's latest context. Without the
same-port bypass, a word is parsed with a stale context when two codewords
in a row belong to one port.

The models leave out the following.

- Sizes. The reassembly model has 2 ports, 4 pages, frames of up to 2
  pages and message queues of depth 2.
- The top's chain-head lookup, which finds a chain in one cycle. The model
  walks the links.
- The 64-entry output queue. The model's queue has one entry per page of
  its own four.
- The parser as built. It exchanges its two context registers instead of
  prefetching, so it keeps no copy that could go stale, and the swap model
  does not cover that design.

Each counterexample maps to a bench case. A reset during a streamed frame
is played by reset_soft. Two codewords of one port in a row, and the
alternation of ports, are played by the alternate and rx_down tests of the
parser's unit bench and by every top-level run.


Mutants and coverage
====================

The sign-off command inserts mutants into the RTL and runs the bench
against them. Mutants run from the first landing whose bench passes, and a
surviving mutant gets a better test. The sign-off command also measures
code coverage over all twelve runs together, with a bar of 90% of the RTL's
lines and of its branches, and CI runs it at both levels. The first
measurement passed at both levels with no exclusion (``signoff run --only
coverage``): the partition's RTL reached 98.2% of its lines and 97.1% of its
branches, and the top as a whole 98.3% and 96.9%. With the scenarios added
for the mutant survivors (below), the same check gives 98.4% and 97.3% for
the partition and 98.4% and 97.0% for the top, the full receive FIFO now
among the arms reached. The arms that no run reaches are listed in the
check's report. Among them are the test-mode reset bypass, a missing close
or message slot in the parser, the purge of a held fragment, and the
default arm of a full case.

On the first draw, the partition's bench caught 26 of 30 mutants over all
modules but only 12 of 20 in control logic, against bars of 26 and 14. The
errors and stop_restart runs then gained the scenarios described above, and
the same draw gave 28 of 30 and 18 of 20 for the partition and 27 of 30 and
18 of 20 for the top. The nine survivors of that draw were then worked
through one by one, and the saturation, reset_rx, stop_restart and
stop_race runs gained the scenarios for four of them. On the same draw,
``signoff run signoff/usrx_part.toml --only bench,mutants`` then caught 28
of 30 and 20 of 20 for the partition, and the same command on
``signoff/usrx_top.toml`` caught 28 of 30 (one set aside by the command)
and 19 of 20 for the top. All twelve runs still pass at both levels. The
added scenarios raise the bench's simulation time from 8.4 s to 20.2 s at
the partition level and from 13.0 s to 24.2 s at the top, of which the
symbol count in the saturation run takes about 9 s. The partition's
gate-level check (``--only gatesim``) passes with them, its saturation runs
now taking 57 to 71 s each on the netlists instead of about 6 s. The top's
gate-level check was not run again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Survivor
     - Outcome
   * - partition 2 (``f_trunc``)
     - Stays. The parser drops a truncated codeword from its first word,
       and the status of the codeword before it, which comes ahead of that
       word, has already resolved every frame, held fragment and DBRu of the
       port. Nothing waits on the status of a truncated codeword, so the
       flag changes no output or counter. A temporary monitor on all twelve
       runs saw 59 statuses of truncated codewords with nothing waiting on
       any of them. From reading the RTL, not proved
   * - partition 18 (``kes_wr_req``)
     - Stays. With the request stuck, the context memory is written in every
       idle cycle at the solver's store address. Between stores that is
       word 13 of the slot stored last, which nothing reads. Before the
       first store after a reset it is word 8 of slot 0, which that slot's
       own store overwrites before the Chien/Forney unit loads it, and
       during a store it is the word being stored, ahead of its real write.
       No output changes. From reading the RTL, not proved
   * - partition 92 (``read_wide``)
     - Caught by saturation (SYMBOLS_CORRECTED of port 0 reads 0x400
       instead of 0x10400)
   * - partition 105 (``u_fifo1`` read pointer)
     - Caught by stop_restart. After the soft reset with rx_clk0 stopped,
       the read side keeps pointer 0 instead of the one it adopts, reads the
       short burst's old words once the granted burst arrives, and port 1
       counts a BURST_NO_GRANT and a BURST_TRUNCATED
   * - top 6 (``between``)
     - Stays. The decoder raises its next-codeword hint when the Chien
       search of the next codeword starts, one cycle before the last data
       word of the codeword in progress leaves it, so no hint is pending in
       a gap inside a codeword. The inverted flag then only moves the context
       exchange from the first to the second of the idle cycles between
       codewords, and the two parity words always leave at least two. A
       temporary monitor on all twelve runs saw no cycle with a hint
       pending inside a codeword. From reading the RTL, not proved
   * - top 21
     - Caught by stop_race (FIFO_OVERFLOW of port 7 reads 2 instead of
       66)
   * - top 23 (``prefer_second``)
     - Stays. With the preference stuck, the same partition of group 1 wins
       every collision on bank 4, and the other one's write goes to the
       side register or waits in its message queue. Only the order and
       timing of bank writes and stream reads change, and the interface
       specification declares the order of two writes to one bank free
       (Where requests meet), since they address different pages
   * - top 102
     - Caught by reset_rx (FRAMES_ABORTED of port 6 reads 1 after the
       idle ``rx_rst_n`` pulse of pair 3)
   * - top 109 (``syndrome_ready``)
     - Stays. The solver has priority on the context memory's read port,
       so the four syndrome words of a codeword return on consecutive
       cycles, each ahead of the iteration that first needs it, and the
       wait never happens. A temporary monitor on all twelve runs saw
       231,520 iterations and no wait. From reading the RTL, not proved

The later changes to the parser and the receive FIFOs moved part of the
draw. On the new draw, ``signoff run signoff/usrx_part.toml --only
mutants`` catches 26 of 30 and 20 of 20 for the partition, and the table
below gives its four survivors under their numbers in that draw. None of
them changes an output of the partition within legal input, so no run was
added for them. Besides the reasoning in each row, we made each one by hand
in a scratch copy of the RTL and played the twelve runs and the directed
runs with it. A temporary monitor hashed every output of each partition in
every pclk cycle, and the hashes of all four partitions matched those of
the unmutated RTL in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Survivor
     - Outcome
   * - partition 3 (``f_trunc``)
     - Stays, as partition 2 of the earlier draw. A temporary monitor on the
       twelve runs saw 49 statuses of truncated codewords, and 150 with the
       directed runs, with nothing of the port waiting on any of them (no
       unresolved held entry or ended frame, no open frame, no split header
       and no DBRu)
   * - partition 15 (``ignore`` of burst information)
     - Stays. With the mutant the parser also takes the scheduler's burst
       information while it ignores the pair after an rx reset. The
       scheduler pairs a burst only while ``rx_down`` is low and hands it
       over a cycle later, so the only information ignored is that of a
       burst paired in the cycle before ``rx_down`` rises. The mutant queues
       it, and the purge three cycles later empties the queue before any
       word is taken, since words are ignored as well until then. A purge
       still pending from an earlier rx reset cannot meet such a pairing,
       because ``rx_down`` lasts at least three pclk cycles (Interface,
       Minimum lengths) and the scheduler empties its burst start register
       while it is high. No run reaches that cycle. A scratch sweep that
       lowered ``rx_rst_n[0]`` 0 to 5 pclk cycles after a burst start
       reached port 0's FIFO synchronizer reached it once, with passing
       runs and the same output hash as without the mutant. From reading
       the RTL, not proved
   * - partition 18 (``kes_wr_req``)
     - Stays, with the same number and reasoning as in the earlier draw.
       The extra writes go to word 13 of the slot stored last, which
       nothing reads, or to a word of the solver's own store ahead of its
       real write. The hashes matched in every run
   * - partition 22 (``u_rst_count`` first stage)
     - Stays. The first stage of the rx_clk synchronizer that releases each
       receive FIFO's count of lost bursts keeps its 1 through ``rst_n``, so
       the count leaves reset one rx_clk cycle early, in the cycle in which
       the write side's ``core_down`` clear ends. A lost burst is counted
       in that cycle only if the write side sees its FIFO full, but it has
       just cleared its pointer, and the read side, which ``rst_n`` resets
       at once, has shown it pointer 0 since the third rx_clk cycle of the
       reset (38.6 ns at the least). A pair whose rx_clk stops through
       ``rst_n`` restarts with ``rx_rst_n`` low (Interface, rx stop and
       restart), which keeps the write side from taking words until well
       after the count's release. The early release therefore never meets
       a lost burst. A temporary monitor saw 132 rx_clk cycles on the
       twelve runs, and 240 with the directed runs, in which the two
       releases differ, and no lost burst in any. From reading the RTL, not
       proved

The same changes moved the top's draw as well. On the current draw,
``signoff run signoff/usrx_top.toml -j 3 --only mutants`` catches 28 of 30
(one set aside by the command) and 18 of 20 (one more proved equivalent)
for the top, and four mutants survive. None of them changes an output of
the top within legal input, so no run was added for them. We made each one
by hand in a scratch copy of the RTL, in its own instance only, and played
the twelve runs and the eleven directed runs with it. A temporary monitor
in the bench hashed every output of the top in every core_clk cycle, and
apart from that the frames and reports of each port and the register
port's read data. Every hash matched that of the unmutated RTL in every
run, and every run gave the same verdict as without the mutant (all pass
but cut_follow, the listed miss).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Survivor
     - Outcome
   * - top 110 (``report_value`` write mask)
     - Stays. With the mutant, a DBRu of port 0 of ``u_part1`` also writes
       its bit 22 into the report held for port 1. The held report of a
       port is read only at the status of the codeword in which it was
       written, and the Chien/Forney unit sends a codeword's status right
       after its last word, so no word of the other port comes between a
       port's DBRu and its status. Port 1 therefore never has a report
       waiting when port 0 writes one, and it writes all 24 bits again
       before its next report. An rx reset that drops the status also
       purges the waiting report. The top queues a partition's report only
       in a cycle in which it is valid, so the bit never reaches
       ``dbru_report``. A temporary monitor saw 716 DBRu reports taken by
       the parsers on the twelve runs, and 1,216 with the directed runs
       (178 and 305 of them in ``u_part1``), and none while the other
       port of the pair had a report waiting. From reading the RTL, not
       proved
   * - top 108 (``syndrome_ready``)
     - Stays, as top 109 of the earlier draw. The solver's iterations no
       longer wait for their syndrome word, but the wait never happens,
       since the solver still has priority on the context memory's read
       port and its four syndrome words return on consecutive cycles, each
       ahead of the iteration that first needs it. The solver and the read
       arbitration are unchanged since that draw. A temporary monitor saw
       231,520 iterations on the twelve runs, and 260,752 with the directed
       runs (160,240 and 167,360 in ``u_part0``), and no wait. From
       reading the RTL, not proved
   * - top 6 (``between``)
     - Stays, as top 6 of the earlier draw. The inverted flag toggles in
       every idle cycle, which moves the context exchange from the first to
       the second idle cycle after a codeword's last word. The hint, the
       exchange and the decoder's output order are unchanged since that
       draw. A temporary monitor saw 5,613 exchanges on the twelve runs,
       and 7,326 with the directed runs, each followed by at least three
       idle cycles before the next word (two with the mutant, in
       ``u_part0``). A hint was pending in a gap inside a codeword only in
       rx_reset_short, for three cycles in ``u_part2`` while the parser
       drained after an rx reset. An exchange there is harmless, because
       the purge that ends the drain sets both contexts idle and clears the
       hint. From reading the RTL, not proved
   * - top 23 (``prefer_second``)
     - Stays, as top 23 of the earlier draw. With the preference stuck,
       the first partition of group 1 wins every collision on bank 4. Both
       writes of a collision address different pages, so only the order
       and timing of bank writes can change, and the interface
       specification leaves that order free (Where requests meet). A
       temporary monitor saw 1,318 cycles with both partitions writing bank
       4 on the twelve runs, and 1,576 with the directed runs, 11 of them
       with the side register taken. With the mutant not even the timing of
       an output changed. From reading the RTL, not proved

On commit 21e2d83, after the mends of cut bursts in a row, ``signoff run
signoff/usrx_top.toml --only mutants`` catches 28 of 30 and 19 of 20 for
the top. Three mutants survive: 6 (``between``), 23 (``prefer_second``)
and 109 (``syndrome_ready``), in the same places as top 6, top 23 and top 108
above. No run was added for them, and their outcomes above were not
checked again on this draw.

The one-cycle completion of cut codewords (commits a8b3cbb and 6aa139a) and
the nine-entry burst information queues (commit ded22c8) moved the
partition's draw once more. The partition's sign-off run recorded by commit
8b4ad28, on the RTL that the tree still holds, caught 24 of 30 and 20 of 20
for the partition. Partition 3, 15, 18 and 22 survived under the same
numbers, and two new mutants survived with them. The errors run then gained
the cut codewords with byte errors described above. With them, ``signoff run
signoff/usrx_part.toml -j 3 --only lock,design,bench,mutants,coverage``
catches 25 of 30 and 20 of 20, still one short of the bar of 26. Its bench
and coverage checks pass, and its twelve runs take 23.9 s together (12.3 s
of it saturation). We also played the five survivors on a bench built
against that command's mutated partition, in the errors run and the fourteen
directed runs, and every run passed. On the same tree, ``signoff run
signoff/usrx_top.toml -j 3 --only lock,design,bench,mutants,coverage``
passes with 28 of 30 (one set aside by the command) and 19 of 20 (one proved
equivalent) for the top, its survivors being top 6, 23 and 109 as on commit
21e2d83, and its twelve runs take 23.3 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Survivor
     - Outcome
   * - partition 2 (``padded_syndrome``)
     - Caught by errors. The mutant inverts a constant bit inside the
       multiplier that scales a cut codeword's syndromes when bit 1 of its
       count of missing words is set, so one syndrome of each such codeword
       is wrong even when all its bytes are zero. A codeword cut in real
       traffic is completed with zero parity, so it is uncorrectable with or
       without the mutant, and no run could tell. The cut all-zero codewords
       of the errors run decode as correctable, and in the command's run of
       this mutant port 0's CW_CORRECTED reads 9 instead of 15 and
       CW_UNCORRECTABLE 12 instead of 6
   * - partition 28 (``info_write`` wrap)
     - Stays. The write pointer of a burst information queue starts at 0
       and wraps from 8 to 0, so it only takes the values 0 to 8. With bit
       2 stuck at 0 the compare with 8 matches 12 as well, which the pointer
       never reaches, and still fails for 4 to 7. No output can change. The
       command did not prove it equivalent. From reading the RTL, not
       proved
   * - partition 3 (``f_trunc``)
     - Stays, as on the earlier draw. Each burst of the new scenario ends
       in a truncated codeword that decodes as correctable, so its status
       is bad only through the flag, and the errors run still passes with
       the mutant, since nothing of the port waits on that status
   * - partition 15, 18 and 22
     - Stay, for the reasons given on the earlier draw


Own scripts
===========

These scripts cover what the sign-off command does not measure. Each exits
with an error on a miss and when it cannot run, and each was seen to fail on
a broken copy of its input (a rewired chain, a flop clocked from the other
domain, a reset never asserted, a partition netlist with a renamed cell, a
parasitics file with nets removed, two overlapping partitions). ``make
signoff`` runs all of them on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Script
     - Check
   * - scan shift simulation (``tests/scan/run.sh``)
     - traces every chain in a level's netlist from ``scan_in`` to
       ``scan_out`` and fails on a break, a fork, a flip-flop on no chain,
       two clocks on one chain or a chain that ends on a synchronizer's
       first stage, then shifts a pseudo-random pattern of the chain length
       plus 200 bits through all chains at 40 ns in Icarus and compares
       every output bit. At the top each partition is modelled by a shift
       register of its traced lengths, or simulated whole with
       ``SCAN_FLAT=1``
   * - four-state reset simulation (``tests/xprop/run.sh``)
     - every flip-flop starts unknown, the resets are held for their
       minimum lengths from the interface specification and the inputs stay
       idle for 5 us. No control output (valid, ready, request,
       acknowledge, stop) may be unknown or floating afterwards. Data
       outputs and one-bit fields that travel with a valid (``buf_port``,
       ``dbru_port``, ``frame_sof``, ``frame_eof``) are reported, not judged
   * - flat timing (``tests/flat/timing.py``)
     - links the top with four copies of the partition's final netlist,
       reads each level's extracted parasitics, and in every mode and corner
       reports setup and hold per clock and the insertion and skew of
       core_clk with pclk0 to pclk3 and of each rx_clk at every register of
       both levels, against 5.1 and 0.8 ns and 4.6 and 0.6 ns. The
       partition's own crossing bounds are added, since the top's
       constraints do not carry them
   * - layout measurement (``tests/flat/layout.sh``)
     - the strip's outline and ratio, each partition's place, size and
       orientation, the channel widths (at least 30.24 um), the edge gaps,
       and the utilization of each partition and of the top region
   * - floorplan check
     - holds the placed partition to the floorplan targets: starting
       utilization, outline, SRAM orientation and order, keep-outs, pin
       sides and heights, signal and supply layers, strap symmetry and
       pitch, and scan chains

The floorplan check (``flow/check_floorplan.tcl``) runs in CI with the flow
through placement. A target that a script cannot measure counts as
failed, and each miss stands in ``signoff/pending`` with its figure until
it is met.
