Protocol models
===============

Two Murphi models check the parts of the design whose main job is an ordering or replay rule. ``formal/link.m`` covers the link and command protocol as messages between our link manager, the two SpaceWire links, the peer on each link and the host. ``formal/writeback.m`` covers the write-back pipelines cycle by cycle: the tap pending-write queue of the front end, the moment read-modify-write loop across an interval swap, and the standby Stokes sweep across a long-integration swap. Each model is run at the smallest size at which the requests it is about can meet. Every rule that we had to fix while writing the models is a constant in the model, and a second run with that constant switched off must produce a counterexample. For the same-bin guard the second run has its range one stage shorter, and for the visit bound of the tap queue a bound two cycles shorter.

``make -C formal`` builds each verifier with rumur (Debian package ``rumur``, stuck-state deadlock detection), compiles the C with ``-O2 -mcx16``, runs it with a limit of 300 s, and then runs the broken variants. Outputs go to ``build/formal``. The target fails on any error, on a time-out, and on a broken variant that finds no counterexample. The writeback model holds three independent pipelines, so it is run with ``PART`` set to 1, 2 and 3 (``writeback-taps``, ``writeback-moments``, ``writeback-stokes``), and the tap queue a second time in the configuration ``writeback-room`` (see Writeback model). A message that a state does not expect is an assertion failure in both models, and fields that a state does not use are undefined, so that idle copies of a record do not multiply the states.

The link model follows the link unit note (SpaceWire links, sections Link manager, Failover, Discarding replies and Meeting requests) and the command decoder rules of the note "Control, configuration link and formatter", as they stood in the working tree when the model was written. The moment and Stokes parts follow the dsp72 core note (Sequencer, Moment engine rules 1 to 7, Stokes pass, Standby Stokes sweep) and ``dsp72_core`` of the revision that split the SECDED decoders over two cycles: ten moment stages with the same-bin guard over s1 to s6, an eight-stage Stokes pass and a six-stage sweep that writes at the end of stage 5 and ignores a start while it is issuing. Where the note leaves a cycle open, the model takes it from the RTL. The tap queue was first written from RFI processor architecture (Polyphase front end) and the interface specification (Meeting requests). It now follows ``pfb_tap_bank`` and the front-end note (Polyphase front end, sections Pending writes and Protected state) as they stand in the working tree, with the triplicated slot state, the upload staging, the stale marks and the kept pairs.

Results
-------

All figures but those of ``writeback-stokes`` are from the run record "Protocol model runs" (15 verifier threads). The ``writeback-stokes`` row is from the run that added the formatter write-back and the upset to the Stokes part, with four verifier threads. That run also repeated ``writeback-taps`` (34 s), ``writeback-room`` and ``writeback-moments`` with the states and rules of the table, and every broken variant of the writeback model gave its counterexample. The link model was not run again, since it did not change.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - link
     - 5,349,761
     - 26,674,103
     - 117 s (liveness proof included)
     - no error
   * - writeback-taps
     - 353,472
     - 867,794
     - 45 s
     - no error
   * - writeback-room
     - 33,604
     - 190,288
     - 4 s
     - no error
   * - writeback-moments
     - 53,950
     - 127,019
     - 4 s
     - no error
   * - writeback-stokes
     - 539,446
     - 3,158,540
     - 66 s
     - no error

Link model
----------

Both links start in Run with the nominal link active. The science FIFO holds two packets and the host sends two commands, each at most twice, on either link. Up to two faults happen, each a link fault (both ends leave Run, the characters in flight are lost, and the peer closes an open packet with EEP) or a peer that stops reading its buffer, so that no more FCTs come. One fault may be permanent, on one link only. The modelled link manager sends one packet at a time, the control FIFO first, as the RTL does. A reply goes on the link its command came in on, and housekeeping and events go on the active link.

The model checks:

* ownership: a science packet is only ever in transmission on the active link,
* data: the peer receives every packet whole (a packet never starts in the middle, and two packets never merge), a released science packet has reached the peer whole, and packets arrive in order, a duplicate being only a whole packet sent again with the same sequence number,
* credit: no N-char is sent without credit, and no FCT takes the credit above the peer's buffer,
* commands: no command is executed twice, whether its copies come on one link or both,
* progress: from every reachable state, all science packets can be released and the control FIFO and the receive buffers can drain over the link that stays healthy (a liveness property), and no state other than the drained one is stuck.

Writeback model
---------------

The tap queue has four words, so that word q is read by port A at p = q and by port B at p = 3 - q, and the two visits of a word are one or three cycles apart, as for words 1,023 and 1,022 of the real RAM. One channel is modelled, cycle by cycle as ``pfb_tap_bank`` has it:

* The queue has four slots. Slots 0 to 2 take uploads, and slot 3 takes scrubs.
* An upload taken in cycle a is compared with the entries not written in a and with the scrub granted in a. It is staged and loaded at the end of a + 1 into the matching slot (merge) or into the lowest free upload slot. ``upload_ready`` follows the room rule of the note.
* A read in cycle r is stale after a write to its word in r to r + 4, a write held back by an address parity failure included. It makes its request in r + 4 unless it is stale or its word is blocked, that is, queued, staged, taken at the port in that cycle, or named by a registered request of either port. The request is granted in r + 5 when slot 3 is free, port A first, and dropped otherwise.
* A slot is written at the first read of its word from the second cycle after it was loaded, and not in the cycle after it was due. The read in the write cycle returns the old word.

The triplicated groups (``u_queue``, ``u_staging``) are represented by their vote, which a single upset in one copy does not change. The kept pairs and the address parity are represented by the faults they can cause, of which the model applies at most one (``HOLDS``): a due write held back by a parity failure (the stale marks still take it), a due write skipped after an upset in an ahead or fresh copy, and a registered request dropped after an upset in a request copy. A request may also lose its grant in any cycle, which stands for channel V while its ``tap_corrected`` pulse is owed. At most two uploads and two single-bit upsets of tap words come. The model checks that:

* after an upload of word q is performed, q never again holds an older version (finding R4),
* every upload taken is staged, queued or written until a later upload of the same word replaces it,
* the queue never holds two entries for one word, the staged upload always finds a slot, and a scrub is granted only into a free slot 3,
* an upset is gone after the first visit of its word from seven cycles after the read that raised its queued request, unless an upload replaced the request or a fault held its write back.

With every word read twice in four cycles the upload slots never fill, so the room rule cannot fail in ``writeback-taps``. The configuration ``writeback-room`` lets the next read address be any word, so that entries wait as long as they do in the 2,048-word RAM, and brings four uploads and no upsets or faults. The visit bound is not checked there.

The moment loop has the ten stages s0 to s9 of the dsp72 core, two bins and M = 2. An operation reads in s3 and writes at the end of s9, and a read of a word written in the same cycle returns the old word. Each bank word holds the number of terms added into it, and a reference count per bank and bin is kept at issue. The stream can pause in any cycle and can cut a frame short with an early frame start. Stage k of the model is stage k of the RTL, and one rule firing is one clock cycle.

The same-bin guard is modelled as the RTL builds it. When a word enters s0 it is compared with the word leaving s0, whether that word is issued or dropped, and with the valid operations that move into s2 to s6. The matches shift by one stage in every cycle that the word waits, and the word waits while any match is left. The guard looks at neither the bank, the first-frame bit nor the sequencer decision, which is taken only in the cycle that the word leaves s0. With two bins a stream of whole frames meets the guard as well, so the model also covers a guard stall of a frame start that ends an interval.

The flag pass becomes pending in the cycle after ``bank_swap``, that is two cycles after the decision on the frame start that ended the interval. From then on it starts in the first cycle in which no operation of the standby bank is in s1 to s9, and it reads one bin per cycle from the next cycle on, which is faster than the RTL's one bin per six cycles. It must find the reference count in every word of the retired bank, unless the interval is marked corrupt.

The Stokes part has five bins and L = 2. The pass pipeline has eight stages (read in stage 0, write at the end of stage 7), and ``long_swap`` comes in the cycle after the one in which the pass is seen drained (all bins issued, stages 1 to 7 empty). The sweep pipeline has six stages (read in stage 0, write at the end of stage 5). The sweep issues in every cycle in which it runs, unless a formatter read of the standby bank takes the port or it is the ``long_swap`` cycle, and it stops after the last bin. A start other than the swap (an interval start or the timer) can come in any cycle, and it is ignored while the sweep is issuing. Every read is taken at the end of its cycle against the memory before that cycle's writes, and a read of a word that is written in the same cycle is an error, because the memory returns undefined data. Five bins is the smallest size at which a sweep that is not restarted never reads a word again before its own write of that word, as with 1,024 bins. With four bins the model reports the same-cycle read of a sweep started just after the previous one stopped, which cannot happen in the RTL.

A formatter read of the standby bank can come in any cycle once a long integration has finished, except the cycle in which the write-back of an earlier read is written, because the read port takes at most one read per six cycles. A formatter read that cancels a sweep write enters sweep stage 1 in its place and writes the word back at the end of stage 5. One single-bit upset can hit the standby word of bin 4 in any cycle. A sweep read of the word counts it in stage 4, the formatter's write-back does not, and any write of the word removes it.

Two starts are held back that the RTL cannot meet. With five bins a sweep started just after the previous one stopped would reach the bins of that sweep's last operations while they are still in flight, and a bin whose formatter write-back is in flight. With 1,024 bins the last operations are of bins 1,019 to 1,023, and a write-back ends ten cycles after the sweep read of its bin, while a restarted sweep reaches a bin 1,025 cycles after its previous read at the earliest. So in the model a start after the sweep stopped waits for its pipeline to drain, and no start comes while a write-back is in flight or issued.

The model checks that a sweep write never lands in the active bank, that every pass read finds the count of the intervals before it, that every formatter read returns the finished product, that no read meets a write of the same word, and that the upset is counted at most once.

Rules fixed by the models
-------------------------

The guard before release is now in the link manager (300 tx100 cycles) and the stale-command rule in the command decoder, and the specification and the interface specification carry both. The cut-frame rule is in the specification. The dsp72 core revision that the model follows counts no words per frame. The dsp72 core note now describes a frame word count (section Cut and over-long frames) that marks the interval of a cut frame corrupt, which is the rule of the model, but the rest of that section is not modelled. The tap queue rules agree with the front-end note. The stage numbers below are those of the dsp72 core.

.. list-table::
   :header-rows: 1

   * - Rule
     - Switch
     - Without it
   * - A packet's FIFO space is released only after its EOP has gone out and the link has then stayed in Run for a guard time longer than a link break takes to be seen at both ends (300 tx100 cycles in the link manager, derived in the SpaceWire links note, section Release guard). A loss inside the guard rewinds to the packet, which the peer may then receive twice with the same sequence number.
     - ``RELEASE_AFTER_GUARD``
     - The EOP can still be in flight, or be sent after the peer has already dropped the link, when the packet is released. The peer closes it with EEP and it is never sent again.
   * - A command whose sequence number is behind the saved one (1 to 32,768 behind, modulo 65,536) is discarded with no reply and counted in COMMANDS_REJECTED. Equal gives the saved reply, ahead executes, and after a ctrl25 reset the first command executes.
     - ``REJECT_STALE``
     - A copy of command n sent on the nominal link and taken after command n+1 has executed on the redundant link executes a second time.
   * - A credit loss on the active link forces that link through ErrorReset. No packet starts on a link declared lost, the switch happens when the other link is in Run, and the lost link keeps the traffic only if it returns to Run first.
     - ``CREDIT_FAILOVER_RESET``
     - A reply later sent on the old link joins the science packet left open at its peer. With the other link down as well, the lost link never leaves Run and all traffic stops.
   * - A reply for a link that is not in Run, or that holds a byte without credit for CREDIT_TIMEOUT, is discarded (REPLIES_DROPPED, event 0x05).
     - ``REPLY_DISCARD``
     - A reply stuck on a stalled link holds every packet behind it, science included, because the link manager sends one packet at a time.
   * - A reply discarded after at least one byte went out resets its link.
     - ``DISCARD_RESET``
     - The next packet on that link joins the cut reply at the peer.
   * - A read is stale after a write to its word in cycles r to r + 4, and a stale read makes no scrub request. The RTL keeps a stale bit per read stage, and the model does the same, so neither needs a cycle stamp.
     - ``SCRUB_DROP``
     - Finding R4: the port that performs an upload reads the upset old word, and the scrub of that read writes the old taps back one visit later.
   * - No request is made for a word with a queued entry, a staged upload, an upload taken in that cycle, or a registered request of either port.
     - ``SCRUB_BLOCK``
     - A scrub is queued beside an upload of its word (two queued writes to one word), and a scrub of a read from before the upload writes the old taps back.
   * - An upload merges into the entry of its word, the scrub slot included, and into the scrub granted in the cycle it is taken.
     - ``UPLOAD_CANCEL``
     - An upload and a scrub of one word are queued side by side (two queued writes to one word). With the shared queue of the first model this rule was redundant. With the scrub slot of its own it is not.
   * - A request that finds slot 3 busy, or loses the grant to port A or to an owed pulse of the other channel, is dropped, and the next read of the word raises it again.
     - (structural)
     - Dropping is always safe. The model drops requests in every way the grant allows and finds no error.
   * - ``upload_ready`` needs two free upload slots, or one with no staged upload, and no upload taken in the cycle before.
     - ``ROOM_RULE`` (in ``writeback-room``)
     - An upload is taken while the staged one fills the last free slot, and the next staged upload finds no slot.
   * - The stale marks take a write held back by an address parity failure.
     - ``STALE_HELD``
     - No counterexample (run by hand). The held-back entry stays in its slot, so its word is blocked when the read makes its request. The rule is kept because it costs nothing and does not lean on that argument.
   * - A slot is not written in the cycle after it is loaded.
     - ``FRESH_SKIP`` (a timing)
     - No counterexample (run by hand).
   * - An operation keeps the bank it was issued to (dsp72 rule 1).
     - ``BANK_BIT_KEPT``
     - The last words of an interval, still in flight at the swap, are added into the new bank, and the retired bank misses a term.
   * - A word waits in s0 while the same bin is in s1 to s6, whatever the sequencer decides on it (dsp72 rule 3).
     - ``SAME_BIN_GUARD``
     - With cut frames the same bin returns within six cycles, and its read misses the write still in flight.
   * - The guard reaches s6.
     - ``GUARD_LAST`` = 5
     - The read in s3 of an operation issued six cycles after one of the same bin comes in the cycle of that one's s9 write and gets the old word. So s1 to s6 is the smallest range that holds.
   * - The guard stalls every word, ahead of the sequencer decision and whatever its first-frame bit.
     - ``GUARD_EVERY_WORD``
     - No counterexample (run by hand). A guard that stalls only the reading operations, after the decision, is also safe. The wider guard is kept because it keeps the decision off the guard's path.
   * - The flag pass starts only when no operation of the retired bank is in s1 to s9 (dsp72 rule 5).
     - ``FLAG_PASS_DRAIN``
     - The flag pass reads a word before the interval's last write to it.
   * - A frame that ends with fewer than 1,024 words marks its interval corrupt.
     - ``CUT_FRAME_CORRUPT``
     - New finding. A bin missing from a cut first frame is never written first, so the later frames add onto the word the bank held two intervals before. A cut frame elsewhere leaves some bins with fewer than M terms, while the flag test uses M.
   * - The Stokes banks swap only with the pass drained (dsp72 core, Stokes pass).
     - ``SWAP_AFTER_DRAIN``
     - The formatter reads an unfinished product, and the sweep of the new standby bank writes a word back before the pass's last write.
   * - No sweep operation issued before the long-integration swap writes (dsp72 core, Standby Stokes sweep).
     - ``SWEEP_CANCEL``
     - A sweep write of the old standby bank lands in the bank after it has become active.
   * - A formatter read of a standby Stokes word cancels the sweep write of that word in the same cycle.
     - ``SWEEP_READ_CANCEL``
     - The formatter reads a word while it is being written.
   * - The formatter read that cancels a sweep write writes the word back itself, five cycles later and without a count (dsp72 core, Standby Stokes sweep).
     - ``SWEEP_READ_WRITE_BACK``
     - The word keeps its error after the cancelled write, and the next sweep pass counts it a second time (F13).
   * - A sweep start other than the long-integration swap is ignored while the sweep is issuing (dsp72 core, Standby Stokes sweep).
     - ``SWEEP_RESTART_IGNORED``
     - A second start four cycles after the sweep issued bin 0 makes it read bin 0 again in the cycle in which the first operation on bin 0 writes it (F14). The sweep decodes whatever the memory returned and writes it back with a fresh code, so a word that decodes clean or corrected stays wrong and no later check finds it.

The correction bound of a tap upset follows from the queue rules. A word is corrected at the first of its visits that comes more than six cycles after the read that raised its queued request (the grant in r + 5 and one cycle while the entry is fresh), unless an upload to the word replaced the request. A write held back by an address parity failure or skipped after an upset in a kept pair goes to the next visit. The model checks the bound with ``WRITE_AGE`` = 7, and the value 5 gives a counterexample. Words 1,021 to 1,026 have their two visits at most five cycles apart, so a read that finds their error at the first visit is corrected at the visit after next, and every word is corrected within one frame (2,048 cycles) of the read that raised a queued request, far inside the 100 ms scrub bound. A request dropped for a busy scrub slot adds the time to the word's next read. The "one more visit" bound holds for every other word.

Directed tests
--------------

Each counterexample is a test for the unit or top-level testbench. The link tests use the link unit testbench peers, and the pipeline tests the dsp72 core and front-end testbenches. Sizes are the real ones. The status column says where each test runs and what it gave, from the run records of the units.

F8 and F11 to F14 run in ``tests/dsp72/tb_directed.cpp``, a Verilator testbench of ``dsp72_core`` alone. ``gen_directed.py`` writes one script per test with the stream, the waits on events of the unit (some of them white-box, such as ``long_swap`` or a sweep stage), the placed reads and injections, and the expected words from the unit reference ``dsp72_ref.py``. Each test starts from a reset, and every read is checked. In every cycle the testbench also checks the ports of the Stokes bank memories: no read that the sweep, the formatter or the Stokes pass uses may name the word written in the same cycle, and no sweep write may go to the active bank. ``tests/dsp72/run.sh`` runs the six tests and the test ``deposit`` of the dsp72 core note, and ``tests/dsp72/directed_mutants.sh`` (outside CI) runs each against a copy of the RTL with its rule switched off, where each must fail.

.. list-table::
   :header-rows: 1

   * - Test
     - Initial state and events
     - Expected outcome
     - Status
   * - F1, EOP lost after release
     - Both links in Run, nominal active, science packets A and B queued. The nominal peer drops the link (disable or a parity error on the next character) in the character time after A's EOP left our transmitter, so that it never receives that EOP. The link returns to Run within LINK_TIMEOUT.
     - The peer log shows A closed with EEP, then A whole, then B whole. Nothing is lost.
     - In ``tb_spw_links`` with the release guard, peer dropped 25 ns after A's EOP with 50 ns of cable delay. Passes, and fails on the previous revision and with a guard of 2 cycles (run record "Link and crossing testbench record", section Release guard).
   * - F2, credit failover with an open packet
     - Both links in Run, nominal active. The nominal peer grants no more credit after the first 8 N-chars of a science packet. After CREDIT_TIMEOUT, the nominal peer grants credit again and the host sends a read command on the nominal link.
     - The nominal peer logs the open packet closed with EEP, event 0x03 goes out on the redundant link, the science packet arrives whole on the redundant link, and the reply arrives on the nominal link as a packet of its own. A second case repeats the stall with the redundant link disabled: the nominal link restarts and the packet goes out whole on whichever link reaches Run first.
     - Top-level scenario ``credit_failover``, both cases, with CREDIT_TIMEOUT at 40 us and the nominal peer granting no more credit from byte 8 of a flags packet, so that the packet stalled after 55 bytes in the first case and after 9 in the second, where the peer granted one FCT at a time. Passes: the open packet closed at the peer, event 0x03 on the redundant link, the packet whole there, the read on the nominal link answered in a packet of its own, and in the second case the nominal link reset and the packet whole on it with no failover (run record "Link fault and reset scenarios"). The credit-starvation failover of ``tb_spw_links`` covers the same rule in the unit.
   * - F3, reply to a starved link
     - Nominal active. A command arrives on the redundant link, and the redundant peer grants credit for the first 8 N-chars of the reply only and never again. Housekeeping and science packets are queued.
     - After CREDIT_TIMEOUT the reply is dropped, the redundant link is reset, REPLIES_DROPPED counts 1 and event 0x05 (link 1, the command's sequence number) goes out on the nominal link. Housekeeping and science continue on the nominal link, and no packet waits longer than CREDIT_TIMEOUT for the reply.
     - Top-level scenario ``reply_credit``, second part, as written (the redundant peer grants one FCT at a time and nothing after the command). Passes: 7 bytes of the reply out, the reply discarded 107 us after the command with CREDIT_TIMEOUT at 100 us, the redundant link reset and kept out of Run, REPLIES_DROPPED and event 0x05 (link 1 and the sequence number) on the nominal link, whose next packet followed 4.3 us after the discard. The starved reply of ``tb_spw_links`` covers the unit.
   * - F4, reply cut on the active link
     - Nominal active. A command arrives on the nominal link, and the nominal peer stops granting credit after the first byte of the reply. After CREDIT_TIMEOUT the peer grants credit again.
     - The peer logs the reply closed with EEP, then the next packet whole from its first byte. REPLIES_DROPPED counts 1, FAILOVERS stays 0.
     - Top-level scenario ``reply_credit``, first part, with the nominal peer granting one FCT at a time and stopping at the first byte of the reply, so that four bytes went out. Passes: the reply closed at the peer, discarded after CREDIT_TIMEOUT (100 us), the next packet whole, REPLIES_DROPPED counted and no failover.
   * - F5, stale command
     - Host writes HK_PERIOD with value a (sequence 1) on the redundant link and gets the reply, then with value b (sequence 2) and gets the reply. Then the copy of sequence 1 arrives on the nominal link.
     - No reply to the copy, COMMANDS_REJECTED counts 1, HK_PERIOD reads b.
     - In ``tb_command_decoder`` after a ctrl25 reset, with the wrap of the sequence number. Passes with the late-copy rule in the decoder, and fails without it (376 passed, 16 failed, control note, Verification).
   * - F6, upset and upload on one tap word (R4)
     - Front end running, word 1,000 holds the default taps. Inject a single-bit error into word 1,000 and queue an upload of new taps to it, in three timings: the upload queued before the next visit of the word, while the scrub request of the error is still in the read pipeline, and after the scrub request is queued. The front-end testbench has this case (R4 scrub and upload on one word, uploads from 8 cycles before to 40 cycles after the read).
     - From the visit that performs the upload on, every read of word 1,000 returns the new taps without an error, in every later frame.
     - Front-end testbench case "R4 scrub and upload on one word", passes (run record "Polyphase front end runs"). The top-level testbench runs the third timing on word 300 with the data path held.
   * - F7, upset on words 1,021 to 1,026
     - Inject a single-bit error into word 1,023 just before its port A visit, and in a second run into word 1,021.
     - The port B visit one (five) cycles later still reads the error, and the port A visit of the next frame writes the corrected word. Every read from then on is clean, and the taps used are the corrected ones throughout.
     - Top-level scenario ``tap_edge``, with the upsets deposited (white-box) into H word 1,023 and V word 1,021 in the cycle before their port A reads. Passes: port B reads the word 1 and 5 cycles later and both reads are corrected, the port A visit 2,048 cycles later writes the original code word, the three later reads are clean, TAP_CORRECTED reads 2 and every packet matches the model with the design's taps.
   * - F8, swap with operations in flight
     - M = 8, a stream without gaps, so that the last words of frame 7 are in s1 to s9 when the interval-ending frame start is decided.
     - The flag pass and the diagnostic slices of the interval match the model for every bin, and the new interval's first frame writes into the other bank.
     - Runs whole in the dsp72 core directed testbench (test ``f8``): one word per cycle, nine operations of the retiring bank in s1 to s9 at both interval-ending decisions (one for each bank), the frame start issued to the other bank with its first-frame bit, and the 32 flag words, 16 corrupt words and 6,144 moment words of both retired intervals equal to the reference. It fails when the write takes the active bank instead of the operation's own (96 failed). The top-level scenario ``swap_m8`` runs it on the FFT's own stream, where the link carries flags only.
   * - F9, cut frames
     - Within an interval, after its first frame: frame start, bin 0, frame start, bin 0 in consecutive cycles.
     - Bin 0's moments hold both terms. The interval is marked corrupt (see F10).
     - The dsp72 core testbench sends cut frames of 2, 1, 5 and 6 words, checks the moments and, since the cut-frame rule, the corrupt marks of their two intervals.
   * - F10, cut first and last frames
     - Case a: the last frame of interval k ends after 500 words and the next frame start follows. Case b: the first frame of interval k ends after 500 words.
     - The interval is marked corrupt in both cases (flags packet status bit 1, CORRUPT_INTERVALS counts 1) and left out of the Stokes sums. In case b no diagnostic of bins 500 to 1,023 carries data of an earlier interval as valid.
     - Passes in the dsp72 core testbench (cases a and b at M = 16, with the reads of the 524 bins missing from the cut first frame), run record of the dsp72 core.
   * - F11, Stokes swap and formatter read
     - L = 8. The formatter reads every word of the standby Stokes bank from the cycle before ``long_ready`` on, while the sweep runs.
     - Every read returns the finished product of the long integration (sums and count as the model), including bins whose last pass write was the last one before the swap.
     - Runs in the dsp72 core directed testbench (test ``f11``): L = 8 and M = 8, the first read requested in the ``long_swap`` cycle, one cycle before ``long_ready``, while the sweep starts, bin 1,023 first and then every word of bins 1,022 to 0, 5,120 reads equal to the reference. It fails when the swap does not wait for stages 1 to 7 to drain (bins 1,019 to 1,021 read without their last interval). Not reachable from the pins, because the formatter reads one product slice per interval.
   * - F12, sweep in flight at the swap
     - Arm a single-bit injection on a standby Stokes word whose sweep operation is in stages 1 to 5 in the ``long_swap`` cycle.
     - The injection stays armed (the write did not happen), and the new active bank holds only what the first Stokes pass writes.
     - Runs in the dsp72 core directed testbench (test ``f12``): the sweep is started by a record write 229 cycles before ``long_swap``, so bin 225 is in stage 3 at the swap, with a one-bit injection armed on its word 2. The injection stays armed through the swap, the first Stokes pass of the next long integration takes it, the second one counts one corrected error, no sweep write lands in the active bank, and that long integration's whole product equals the reference. It fails when the swap keeps the sweep stages and their writes (sweep writes of bins 224 to 228 into the active bank, the injection taken by the sweep).
   * - F13, formatter read against a sweep write
     - A formatter read of bin b of the standby Stokes bank in the cycle of the sweep's stage-5 write of bin b.
     - The read returns the product of bin b, the write is cancelled, the read writes the corrected word back five cycles later, and the error is counted exactly once.
     - Runs in the dsp72 core directed testbench (test ``f13``): the sweep started by ``long_swap`` writes a one-bit injection into word 1 of bin 600 of the standby bank, and a formatter read of that word is requested while the next sweep pass has bin 600 in stage 4, so it meets the stage-5 write. The read returns the product, the write is cancelled, the sweep pipeline writes bin 600 five cycles later, and one corrected error is counted in three passes (14 passed, 0 failed). The RTL before the formatter write-back failed it with 11 passed, 3 failed (no write five cycles later, and two corrected errors after each of the two later passes). It also fails without the cancel (the memory ports show the read in the cycle of the write), without the write-back and with the write-back counted (``directed_mutants.sh``).
   * - F14, sweep start while the sweep issues
     - L = 8, no formatter reads. After the last interval of a long integration ends, ``hold`` is raised to drop the next interval and lowered again before ``long_swap``, and the stream stays idle. In the cycle after ``long_ready`` a frame start with ``cfg_loaded`` high is offered, so that its record write comes five cycles after ``long_swap``, four cycles after the sweep issued bin 0 of the new standby bank. A second case starts the sweep by its timer (2^20 cycles without a start, during a hold) and places the record write five cycles after that start.
     - The start is ignored, and the sweep goes on with bin 5 and ends after bin 1,023 without a second pass. No read of a standby Stokes word comes in the cycle of a write of that word, which the testbench checks on the memory, because the simulation model of the RAM returns the old word. Reads of the standby bank return the product.
     - Runs in the dsp72 core directed testbench (tests ``f14a`` and ``f14b``, the second 1,153,073 cycles long): the record write comes five cycles after ``long_swap``, and after the timer's start, while the sweep issues bin 4. The start is ignored, the sweep issues bin 5 next and 1,024 bins in one pass, no read of a standby Stokes word meets a write of that word on the memory ports, and all 5,120 words of the standby bank equal the reference. It fails when the start restarts the sweep (bin 0 read in the cycle of its write, in both cases).

What the models leave out
-------------------------

* Wider runs by hand (three bins with M = 3, six Stokes bins with L = 3) found nothing more, and are in the run record. A tap queue run with four uploads, two upsets and one fault passed 9.4 million states without an error and was stopped by its 10-minute limit, so the queue of slots is checked to its end only at the sizes of ``writeback-taps`` and ``writeback-room``.
* Characters are abstracted. A packet is two N-chars (a data character and the EOP), an FCT grants one N-char instead of eight, the peer's buffer holds one N-char, and one character is in flight towards the peer. A run of the link model with three-character packets, two-character FCTs and a two-character buffer (safety properties only) is in the run record. With the liveness proof it runs past the five-minute limit.
* FCTs arrive at once and are never lost, and our receiver grants credit for one command at a time. Both are handled inside the codec, which resets its credit counts on every restart.
* Time is abstract. The loss and credit timeouts fire at any time after their condition holds, and a peer that keeps reading never lets the credit timeout fire. The guard time is the condition that no character of the packet is still on the wire.
* Host select (LINK_CTRL), link disable, time-codes and the time-code tag (finding C4), housekeeping, command rejection for length, address or CRC, and resets of tx100, ctrl25 or dsp72 are not modelled. A packet's header is not modelled, so the checks are on packet identity and order, not on bytes.
* Sequence numbers do not wrap (two commands), so the modulo-65,536 compare of the stale-command rule is not checked.
* One channel of the tap queue is modelled. The other channel can only lower ``upload_ready`` and, through its owed ``tap_corrected`` pulse, take a grant from channel V, which the lost grant stands for. The read order is sequential in ``writeback-taps``, where four words give visits one or three cycles apart (the real RAM's two visits of a word are an odd number of cycles apart too, so no visit falls six cycles after a read in either), and free in ``writeback-room``, which covers the hold sweep and sample gaps.
* The tap queue has no double-bit upsets or uncorrectable reports (finding C1), no tap-change marks (finding C2), no fault writes (uploads with the upload bit clear) and no reset. Upsets of the single-copy registers (slot and staged codewords, scrub addresses and codewords) are not modelled, and at most one fault of a kept pair or of the address parity comes in a run, so two faults on one word are not checked. ``writeback-room`` has no upsets, so the scrub rules are checked only in the sequential read order of ``writeback-taps``. A run of ``writeback-room`` with one upset passed 2.4 million states and was stopped by its 300 s limit.
* The moment loop has one moment word per bin, no SECDED errors, no hold and no reset. Pass timing is compressed: intervals are long enough by assumption (the stream offers no interval-ending frame start while the flag pass runs), the flag pass reads one bin per cycle, and the formatter reads of the moment banks are not modelled.
* The moment loop follows the dsp72 core's cut-frame rule only as far as the corrupt mark of the interval of a cut frame. The first-frame bit that the dsp72 core note now keeps after a cut first frame and the words dropped from an over-long frame are not modelled, and the flag pass check is skipped for a corrupt interval, so what a corrupt interval's words hold is not checked.
* The Stokes part has one single-bit upset of one standby word (bin 4), no double errors, no injection and no hold. The Stokes pass never yields to a formatter read. Formatter reads of the standby Stokes bank can come in every cycle but the write cycle of a write-back, where the read port takes at most one per six cycles. Sweep starts can come in any cycle, except the starts held back as described under Writeback model.
