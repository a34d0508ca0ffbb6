=============================
Vignemale-USRX design review
=============================

Rows 1 to 18 are the findings of the design review of the plan, which
worked concrete cases through the plan against the requirements before
design work began. Rows 19 to 23 come from a second reading of the plan and
the requirements, in which nothing was run. No requirement was eased.

The Cover column names the bench runs, models and flow runs that exercise
each case. Bench runs are named as in the verification plan. A run that
fails at present is marked "covered, failing", and a cover marked
"planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Four partitions write a word per cycle through one line register per
       port and one line write per group per cycle, so lines due in the same
       cycle are overwritten (about every 2 us, or every 4 cycles with the
       partitions in phase).
     - serious
     - No line registers. Each word is written straight into its lane's
       bank with a byte mask, from a short queue per partition, through a
       per-bank port that never holds a write back for a read.
     - saturation and workload (both passing at commit f1df752), and the overflow
       assertion of the top's message queues (``usrx_msg_queue``)
   * - 2
     - With whole-line reads and writes first, the streamer gets about 0.62
       lines per cycle against 0.76 needed for 70-byte frames, and drops
       frames within 25 us.
     - serious
     - Per-bank access, reads lane by lane into a capture register, up to
       one line per cycle, and a side register per bank for a second write,
       since strict write priority still gave 0.62 lines per cycle. About
       5.3 of 8 bank accesses per cycle are used with 70-byte frames.
     - workload, with 70- and 100-byte frames and no drop allowed
   * - 3
     - With four contexts per port a fifth fragmenting ONU is starved, and
       32 held 1,518-byte fragments need 192 of the 128 pages.
     - serious
     - One in-progress context and four held entries per port keyed by
       Port-ID, a reassembly time-out, a 2,000-byte frame limit, a page
       quota per port, and the held-fragment load derived in the
       specification.
     - fragments, with five ONUs on one port, workload, with the derived
       load, and the Murphi reassembly model, which passes
   * - 4
     - The scrambler preset comes with the grant on pclk, but descrambling
       sat in the rx_clk front end.
     - serious
     - The descrambler moves after the receive FIFO into the scheduler and
       is preset from the paired grant.
     - every bench run, with presets differing per burst, and errors, with
       a wrong seed
   * - 5
     - Pairing grants and bursts by count never recovers after a stop, a
       one-sided reset or a spurious strobe.
     - serious
     - Grants carry their start time from the frame mark, the top keeps
       upstream time, bursts pair within a time window, and stale grants,
       unpaired bursts and grants for a pair that is down are dropped and
       counted.
     - stop_restart, reset_core, and errors, with a spurious strobe
   * - 6
     - After a partition reset the top still holds the port's chains, so a
       later frame is spliced onto an old fragment and pages leak.
     - serious
     - Reassembly state lives in the parser. The top stops forwarding to a
       partition in reset and returns the pages it owns that are not
       queued for output. An rx reset makes the parser abort the pair's
       frames and fragments.
     - reset_soft and reset_rx, with fragments held, then FREE_PAGES and
       later frames checked, and the Murphi reassembly model
   * - 7
     - A grant in the partition's boundary register when the top reads idle
       is frozen by the stop. The burst overflows the FIFO and a register
       access hangs.
     - serious
     - Stop request and acknowledge. The partition acknowledges only when
       fully idle, and a grant or register access withdraws the request or
       restarts the clock before it is forwarded.
     - stop_race and stop_restart, and the directed run stop_grant: a grant
       forwarded just as ``stop_req`` rises, which the first two passed
       with the stop acknowledged over it
   * - 8
     - ``rx_rst_n`` clears the FIFO's read side while the scheduler pops
       it, giving a mixed word that can fake a burst start.
     - serious
     - Another domain's reset is synchronized and applied as a synchronous
       clear with an abort. Each FIFO side takes the other side's raw reset
       through two flip-flops.
     - reset_all and reset_rx, in each cycle of a transfer
   * - 9
     - The banks block Metal1 to Metal4, so a 131 um spine has about 546
       vertical tracks against 555 signals across the middle rows and 360
       north-edge pins.
     - serious
     - Per-bank writes remove the line crossing, and the spine is sized
       from its crossings to about 250 um.
     - global-route congestion of the top at placement, run K
       (``runs/top_place.rst``), and at global routing after the tree, run
       N (``runs/top_clock_route.rst``) and run P
       (``runs/floorplan_for_routing.rst``): covered, failing. With the
       region at 40% of its own cell area and a 1,302 um spine, global
       routing still overflowed by 251,330, in a band across the two middle
       bank rows, where the spine would need to be about 1.6 times as wide.
       On the strip as it now stands (run AF, ``runs/run_af.rst``) the
       route stage's global routing overflows by 57 (run AE: 480, all in
       the south edge gap under the SerDes inputs), none of it in the spine
       or the bank rows: vertical, on Metal4 and Metal5, in a few columns
       near the top region's east edge
   * - 10
     - The top's storage came to about 3,900 flip-flops, 1.65 times its
       area estimate, and the bank's 6.4 to 6.7 ns clock to output leaves
       little of the cycle.
     - serious
     - Per-word writes and parser-side contexts cut the top's storage. The
       top is estimated from its flip-flops, each SRAM output is
       registered at the macro and each input comes from a flip-flop. The
       partition outline is derived by the flow from its netlist, and the
       strip from it at 5:1. The top's own storage came out at about 14,000
       flip-flops, far above this estimate, and its region is too small
       for it (run K).
     - area of both levels in the first synthesis and the first placement
       (``runs/first_place.rst``), timing of the SRAM paths after the
       trees of both levels (runs M and N), which met
   * - 11
     - Four stall cycles of the parser's swap against two parity cycles give
       33 cycles per codeword.
     - minor
     - The decoder announces the next codeword's port, and the parser
       exchanges its contexts in the first idle cycle after a codeword, so
       a swap takes one of the two idle cycles.
     - saturation (passing at commit f1df752, 42.00 cycles a codeword), the Murphi context-swap model
   * - 12
     - Widths 9 and 10 buy no throughput, because the codeword buffer's read
       port limits the stage to 31 cycles.
     - minor
     - None needed. The plan states it, and the width is still chosen by
       cell count within 6 to 10.
     - none needed
   * - 13
     - At width 6, loading the locator and evaluator after a 42-cycle search
       gives about 47 cycles, more than the 45.8 available.
     - minor
     - The Chien/Forney coefficients are double-buffered.
     - saturation at the default width 6, at most 42 (passing at commit
       f1df752, 42.00)
   * - 14
     - Four 32-bit writes of a syndrome result cannot finish before the same
       port's next word, so results are overwritten.
     - minor
     - A result holding register per port.
     - errors and workload, with both ports bursting together and errors
       in both
   * - 15
     - ``reg_rst_n`` in mid-access makes the next write be lost.
     - minor
     - After the reset the register port waits for the core side's
       acknowledge and busy flag to be low. The soft reset bits live at the
       top.
     - reset_reg, with ``reg_rst_n`` in each cycle of an access
   * - 16
     - An uncorrectable codeword's status follows its words, so a frame
       ending in it could be streamed first.
     - minor
     - A frame is closed only after the status of its last codeword.
     - errors, with an uncorrectable codeword holding a frame end
   * - 17
     - If each FIFO side took the other's combined reset, neither would
       leave reset.
     - minor
     - Cross-domain clears take raw reset inputs only.
     - reset_all at the minimum lengths, and reset_rx
   * - 18
     - The scan bypass would drive resets from chain data.
     - minor
     - The bypass is after the distribution stage, and the soft and
       cross-domain resets are held off in ``test_mode``.
     - scan shift simulation through each chain (``tests/scan/run.sh``)
       on the tree-stage databases of both levels, runs M and N, which
       passes
   * - 19
     - A soft reset of one partition can write into another port's frames,
       because the clear spreads over the reset tree while core_clk samples
       the partition's outputs.
     - serious
     - The top masks partition i and discards its queued messages before
       asserting the soft reset. Its input registers for the partition take
       zeros from the mask to the release of ``soft_rst``, and grants,
       register accesses and pages wait until the partition has left
       reset.
     - reset_soft
   * - 20
     - Held fragments do not time out while pclk is stopped, so their pages
       stay owned.
     - serious
     - A port with a held fragment is not idle, so the partition
       acknowledges a stop only after every fragment has been completed,
       timed out or aborted.
     - stop_race, which plays the fragments case with STOP_ENABLE set, so
       stops are requested while fragments are held
   * - 21
     - Grants for bursts early in a frame arrive before their frame's mark
       and are matched against the wrong frame.
     - serious
     - A frame bit on marks and grants, upstream time kept with it, and
       windows compared modulo two frames.
     - frame_marks and workload
   * - 22
     - A partition reset frees the pages of the frame being streamed, so
       they are reused while still being read and later returned twice.
     - serious
     - Those pages are left out of the reset return, and only the streamer
       returns them, after their last read, each page once.
     - reset_soft, during a long frame of the partition, and the Murphi
       reassembly model, whose variant without the exclusion fails
   * - 23
     - With one spare page per port, the frame that follows a short last
       page finds no page and is lost.
     - serious
     - Two spare pages per port, derived from the allocation round trip of
       about six cycles (partition output register, top input register,
       free list, top output register, partition input register) and the
       closest page requests.
     - fragments, with frames of 257, 264, 513 and 520 bytes back to
       back
