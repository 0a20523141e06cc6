dsp72 core
==========

``dsp72_core`` holds everything of the dsp72 domain between the spectrum FIFO and the formatter: the interval sequencer, the moment engine with its two moment banks, the flag pass, the gated Stokes integrator with its two Stokes banks, the standby Stokes sweep and the formatter read port. It takes one spectrum word per cycle at most and sustains the stream's average of 1,024 words per 1,536 cycles without back-pressure in normal operation.

The unit is built from six modules in ``rtl/dsp72`` and the triplication blocks ``tmr_group`` and ``tmr_copy`` of the control units:

* ``dsp72_core``, the sequencer, the pipelines and the port,
* ``dsp72_flag_unit``, the digit-serial kurtosis comparison of one polarization (two instances),
* ``dsp72_secded_dec``, the project's SECDED decoder split over two cycles (syndrome and parity, then correction),
* ``dsp72_ram``, a simple dual-port RAM with a registered read port (22 bank memories, the live corrupt map, the flag store and the corrupt store), zero at power-up as the bitstream loads it,
* ``dsp72_pulse``, which turns a count of error events per cycle into one pulse per event,
* ``dsp72_spectrum_parity``, the five field parity bits of the spectrum word, which ``rfi_top`` also uses on the write side of the spectrum FIFO.

The codes are the project's (72,64) code for moment, Stokes sum, flag and corrupt words and its (18,12) code for the Stokes count word. Words are encoded with ``secded_enc``. ``dsp72_secded_dec`` keeps the bit positions of ``secded_dec`` and gives the same outputs one cycle later, which ``tests/dsp72/tb_secded_split.v`` checks on every single-bit error and on random double and multi-bit errors of both codes.

Ports
-----

Every port is in the dsp72 domain. ``rst`` is an asynchronous reset, released on the clock, and no port accepts a transfer while it is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - dsp72 clock and its reset
   * - ``hold``
     - in
     - ADC clock lost: drops the interval and the long integration in progress (see Hold)
   * - ``in_valid``, ``in_word[89:0]``, ``in_ready``
     - in, in, out
     - spectrum stream in the specification's format with its parity bits, popped from the FIFO when both are high
   * - ``cfg_frames[9:0]``, ``cfg_long[10:0]``, ``cfg_sk_lo[19:0]``, ``cfg_sk_hi[19:0]``, ``cfg_sk_lo0[19:0]``, ``cfg_sk_hi0[19:0]``, ``cfg_power_h[47:0]``, ``cfg_power_v[47:0]``, ``cfg_science_ctrl[2:0]``
     - in
     - committed settings M, L, a_lo, a_hi, a_lo0, a_hi0, T_H, T_V and SCIENCE_CTRL
   * - ``cfg_loaded``
     - in
     - a full set has landed, no interval starts while it is low
   * - ``tc_value[7:0]``, ``tc_link``, ``tc_valid``
     - in
     - time-code tag of the active link, already in dsp72
   * - ``bank_swap``, ``interval_ready``, ``info_interval[31:0]``, ``info_frames[9:0]``, ``info_corrupt``, ``info_tap_change``, ``info_timecode[7:0]``, ``info_link``, ``info_timecode_valid``, ``info_flags_enable``, ``info_diag_enable``
     - out
     - formatter port, interval side
   * - ``long_ready``, ``long_number[31:0]``, ``long_intervals[10:0]``, ``long_timecode[7:0]``, ``long_link``, ``long_timecode_valid``, ``long_products_enable``
     - out
     - formatter port, long-integration side
   * - ``rd_req``, ``rd_space[1:0]``, ``rd_index[2:0]``, ``rd_addr[10:0]``
     - in
     - formatter read request (``rd_addr[10]`` is ignored)
   * - ``rd_ack``, ``rd_data[63:0]``
     - out
     - read answer (see Formatter read port)
   * - ``inject_valid``, ``inject_stokes``, ``inject_store``, ``inject_bank``, ``inject_index[2:0]``, ``inject_addr[9:0]``, ``inject_mask[71:0]``
     - in
     - fault injection (see Error injection), tie ``inject_valid`` low in the flight image
   * - ``moment_corrected``, ``moment_uncorrectable``, ``stokes_corrected``, ``stokes_uncorrectable``
     - out
     - one pulse per error found (see Error counts)
   * - ``corrupt_interval``
     - out
     - pulse with ``interval_ready`` of an interval marked corrupt
   * - ``parity_error``
     - out
     - one pulse per spectrum word that leaves s0 with a parity error (see Spectrum parity)
   * - ``tmr_corrected``
     - out
     - high for one cycle after an edge on which one copy of a triplicated group disagreed
   * - ``interval_count[31:0]``, ``long_count[31:0]``
     - out
     - intervals and long integrations started since reset

Intervals are numbered from 0 after reset, so ``info_interval`` is the value ``interval_count`` had before that interval started. Long integrations are numbered the same way. An interval dropped by ``hold`` keeps its number, and so does a dropped long integration.

Sequencer
---------

The spectrum word is taken into an input register (sa) and then into s0, where the sequencer decides on it. An interval starts on a word with frame start while ``cfg_loaded`` is high and either no interval runs or the running one has counted M frames. While no interval runs, a frame whose frame-start word carries the corrupt mark is skipped, up to seven in a row, so the first interval after a reset or a clock return starts after the delay-line refill. So the interval ends on the frame start that follows its M-th frame, and that word is the first of the next interval. Words that belong to no interval (before the first start, after a hold, or while ``cfg_loaded`` is low) are popped and dropped.

At each interval start the sequencer latches into the record of the bank that the interval will fill:

* the settings M, a_lo, a_hi, a_lo0, a_hi0, T_H, T_V and SCIENCE_CTRL,
* the interval number and the time-code tag,
* the long-integration number, length L and time-code tag, and whether the interval is the first or the last of its long integration.

A long integration starts with the first interval after reset, after a hold or after the previous long integration's last interval, and L and its tag are latched then. The corrupt and tap-change marks of a bank are the OR over every word that its interval takes, cleared by the first word. The flag pass, the Stokes pass, the ``info_*`` and the ``long_*`` outputs use the record only. The record is written one cycle after the start word, which nothing reads before the next frame start.

SCIENCE_CTRL is recorded only for the formatter. ``info_flags_enable`` and ``info_diag_enable`` give its bits 2 and 0 from the record of the interval in the standby bank, and ``long_products_enable`` gives bit 1 from the record of the last interval of the long integration. A commit therefore switches a stream for the packets of the intervals that start after it lands, as it changes the other settings, and the packets of earlier intervals keep the enables that they started with.

At the end of an interval the active bank flips in the same cycle, ``bank_swap`` is high in the next cycle, and the flag pass becomes pending for the retired bank, which is now the standby bank, in the cycle after ``bank_swap``. If ``cfg_loaded`` is low at that frame start, the interval still ends and its passes run, but no interval starts and the long integration in progress is dropped.

Cut and over-long frames
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer counts the words that each frame of an interval takes, from its frame start on, and keeps a bit that is set once the frame has had 1,024 words. A frame is whole when the next frame start finds that bit set. Otherwise the frame was cut, for example by a word lost at the full spectrum FIFO, by a reset of dsp96 or by an early frame start.

* A cut frame marks the interval of its own frame start corrupt. The check is made on the next frame start, so when the frame start that ends interval k finds the last frame of k cut, interval k is marked, in the same cycle as the swap, and interval k+1 is not. A cut first frame of interval k is found on the frame start of its second frame and marks interval k.
* A cut frame that writes first (frame 0, see Moment engine rule 2) leaves the first-frame bit set for the next frame, which therefore writes every bin it carries instead of adding. After a cut first frame every bin thus holds the terms of its interval from the first whole frame on (frames 1 to M-1 when only frame 0 was cut), and the diagnostics of those bins carry no data of an earlier interval. A bin keeps a sum of an earlier interval only when no frame of its interval is whole and the bin came in none of them. The flag test still uses M, and the interval is marked corrupt.
* A frame that runs on past 1,024 words because the next frame start was lost keeps its first 1,024 words. Every later word until the next frame start is popped and dropped without a term, and it marks the interval corrupt. Its corrupt and tap-change bits are still ORed into the interval's marks, because the producer puts them on the last word of a frame, which is then among the dropped words.

A word lost at the full spectrum FIFO puts the corrupt mark on the next word written. When the lost word is the last word of interval k, the cut marks interval k and the mark on the next frame start marks interval k+1 as well.

Spectrum parity
~~~~~~~~~~~~~~~

The spectrum FIFO holds each word with five even parity bits, one per field, computed by ``dsp72_spectrum_parity`` on the write side in dsp96. The unit checks the word as it leaves s0, so an upset in the FIFO memory, in sa or in s0 is found.

* Every word that leaves s0 with a parity error gives one pulse on ``parity_error``, whether it is issued or dropped.
* An issued word with a parity error marks the interval of its operation corrupt. The check result is registered, and the mark lands one cycle after the issue on the bank that the operation took (stage 1), which is the interval the word belongs to. Its term is still written, so a flipped bin bit adds a term to another bin of the same marked interval.
* A flipped frame-start bit also cuts a frame or makes one over-long, which the word count marks as well.

An even number of flips within one field is not found. A false mark from an upset of the registered check result marks a good interval corrupt and changes no product.

Hold
~~~~

While ``hold`` is high the word in s0 is dropped, the interval in progress ends without a swap and the long integration in progress is dropped. Operations already in the moment pipeline finish and write. The flag and Stokes passes of a finished interval run to the end, so its flags and diagnostics are still announced, and a long integration whose last interval had finished is still swapped and announced. The formatter port, the standby banks and the sweep keep working. After ``hold`` falls, the next frame start with ``cfg_loaded`` high starts a new interval in the same moment bank and a new long integration. Its first frame overwrites whatever the dropped interval left.

Reset
~~~~~

A reset clears the sequencer, the records, the pass and sweep states, the read port and the error queues. The interval and long integration in progress are lost, and so is any ``interval_ready`` or ``long_ready`` not yet given. The bank memories keep their contents. Each later interval and long integration writes its words before it reads them, and the sweep only writes back what it reads. Numbers and counts restart from 0, bank 0 is the active moment bank and Stokes bank, and the first interval waits for ``cfg_loaded`` as after power-up. The first cycle after a reset already takes a word and a read.

Triplicated state
-----------------

The sequencing and interval state and the control bits of the pipelines are held in nine ``tmr_group`` instances, each of three ``tmr_copy`` cells (``tmr_a``, ``tmr_b``, ``tmr_c``) kept through synthesis. The group output is one vote over the three copies, taken outside them. The sequencer, the passes and the moment and Stokes pipeline groups load on every edge a next state computed from the group's vote, and the formatter port outputs and the two flag pass groups load on their own step and otherwise take the vote, so an upset in one copy is outvoted at once and overwritten on the next edge, and no copy reads another. Each pipeline stage takes the vote of the stage before, so an upset never travels down a pipeline. The two bank records are held groups (``HOLD``), written at the start of each interval of their bank, so an upset in a record copy stays, outvoted, until the record is written again, at most two intervals later, and the record is not read after its flag pass and its formatter reads end (specification, Triplicated state). Each record copy takes its write from a load flop of its own (``LOAD_STAGE``). ``tmr_corrected`` is the OR of the groups' flags, each raised once when its copies start to disagree.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Content
   * - ``u_sequencer``
     - 173
     - running bit, active moment bank, frame count, M of the interval in progress, frames-done and first-frame bits, long-integration restart, position, length, end flags, number and tag, ``interval_count``, ``long_count``, corrupt and tap-change marks of both banks, record write and its bank, ``bank_swap``, word count of the frame and its full bit
   * - ``u_record0``, ``u_record1``
     - 286 each
     - bank record, settings (189 bits) and tag (97 bits)
   * - ``u_passes``
     - 70
     - flag pass pending, run, read step, step, step-5 bit and bin, write step, last write, done; Stokes pass run and bin; sweep run, bin and timer; active Stokes bank; ``long_swap``; ``interval_ready``, ``corrupt_interval``, ``long_ready``
   * - ``u_info``
     - 110
     - the ``info_*`` and ``long_*`` outputs
   * - ``u_engine_pipe``
     - 117
     - valid, bank and bin of moment stages 1 to 9, first-frame bit of stages 1 to 8, bank of the standby moment read in its first cycle
   * - ``u_stokes_pipe``
     - 139
     - valid and bin of Stokes pass stages 1 to 7, valid, bin and bank of sweep stages 1 to 5 (sweep operations and formatter write-backs), bank selects of the active and standby Stokes read registers
   * - ``u_flag_read``
     - 11
     - valid and bin of the flag pass read
   * - ``u_flag_meta``
     - 48
     - last, valid and bin of the four metadata stages of the flag pass

The groups hold 1,240 bits in 3,720 flip-flops. The records take 572 of them, because every bank latches its settings and tags and a flipped constant would change the flags of a whole interval.

The passes see the standby record and the standby bank's marks through a register that is reloaded from the votes on every edge, so an upset there lasts one cycle. It keeps the voters off the 64-bit Stokes adders and the flag unit inputs. The view changes only at a swap, and no pass starts within the drain after it.

Single copies
~~~~~~~~~~~~~

The table gives what a single upset does in each register that is not triplicated.

.. list-table::
   :header-rows: 1

   * - Register
     - Upset
     - Outcome
   * - ``sa_valid``, ``s0_valid``
     - loses the word held or takes the held word a second time
     - marked: the frame has 1,023 or 1,025 words, so the word count finds it cut or over-long, and a word outside an interval has no effect
   * - ``sa_word``, ``s0_word``
     - changes one word
     - marked by the spectrum parity
   * - ``guard_match``, ``guard_any``
     - adds one stall, or drops a stall
     - no effect or marked: a stall is needed only after a cut frame, which marks its interval
   * - ``s1_parity_bad``
     - false parity result
     - marked: a good interval is marked corrupt, no product changes
   * - ``e_raw``, ``sb_raw``, ``sa_raw``, ``ss_raw``, ``fl_raw``, ``cr_raw``, ``e_code``, ``sp_code``, ``sw_code``
     - one bit of a code word
     - masked: corrected and counted by the next decode
   * - injection arms and masks
     - arms an injection with a zero mask, or changes an unarmed mask
     - no effect in the image, where ``inject_valid`` is tied low and every mask stays zero
   * - standby record view
     - one cycle of a wrong setting, tag or mark while a pass reads it
     - not masked: can change the flags of one bin, one Stokes term, or the announced marks or stream enables of one interval or long integration
   * - record staging register
     - wrong setting or tag in the cycle the record is written
     - not masked: all three copies of the record load it
   * - moment terms (``t1`` to ``t7``), ``e_dec``, ``e_sum``, flag pass data (``fp_s1h`` to ``fp_s2v``, ``mark_op`` to ``mark_final``, the flag unit, ``flag_word``, ``corrupt_word``), Stokes pass data (``sa_dec``, ``ss_dec``, ``sp5``, ``sp6``)
     - one bit of data before it is encoded
     - not masked: one term, sum, flag or Stokes word of one bin
   * - read port (``fq_*``, ``f_*``, ``rd_data``)
     - wrong address or data of one formatter read
     - not masked: spoils one word of one packet, like an upset in the formatter. A flipped ``f_valid[4]`` or ``f_space`` can also drop the count of one sweep read, or count a formatter write-back.
   * - error queues, ``e8_corr_n``, ``e8_unc_n``, ``e8_unc``
     - changes a count, or a live map mark without an error
     - a count is wrong, or a bin is marked corrupt

Moment engine
-------------

Each word gives six terms (P_H, P_V, Q_H^2, Q_V^2, C_re, C_im) with 14 multipliers: eight 18 x 18 signed products, and for each Q (27 bits, unsigned) the three products q_lo^2, q_lo q_hi and q_hi^2 of its 18-bit and 9-bit halves. Q^2 is {q_hi^2, q_lo^2} + q_lo q_hi 2^19. Each moment of each bank is one 1,024 x 72 memory (four EBRs), 48 EBRs for both banks, and the six memories of a bank work in parallel.

An operation moves one stage per cycle from issue to write and never stalls after issue. Stage k holds an operation k cycles after it left s0.

.. list-table:: Moment pipeline
   :header-rows: 1

   * - Stage
     - Terms
     - Bank word
   * - sa
     - word from the FIFO
     - bin compares of the same-bin guard
   * - s0
     - input word
     - sequencer decision, same-bin guard, parity check
   * - s1
     - H and V parts
     - bank bit, first-frame bit and bin fixed, parity mark on the bank
   * - s2
     - eight products
     -
   * - s3
     - P_H, P_V, C_re, C_im
     - read address to memory (bank, moment) unless first frame
   * - s4
     - Q_H, Q_V
     - memory output, taken into the raw register by the bank bit
   * - s5
     - Q partial products
     - raw code word
   * - s6
     - Q_H^2, Q_V^2
     - syndrome, parity and stored data bits
   * - s7
     - terms delayed
     - decoded word, corrected and uncorrectable flags
   * - s8
     -
     - sum (first frame: term, otherwise decoded word + term), live corrupt map write, injection match
   * - s9
     -
     - code word, written to (bank, bin) at the end of s9

The rules below are all the engine needs. They are written so that a pipeline model can take them one for one.

1. Bank bit. An operation takes its bank at issue and keeps it to the write. The word with the frame start that ends an interval is issued to the other bank with the first-frame bit set, and the active bank flips at the end of that cycle.
2. First frame. An operation of frame 0 does not read. It writes its term, and it writes 0 into the live corrupt map for its bin and bank. Its errors are not looked at. A frame after a cut frame 0 counts as frame 0 too (see Cut and over-long frames).
3. Same-bin guard. A word stays in s0 while a valid operation with the same bin is in s1 to s6, in either bank, whether or not the word would read. The word that left s0 on the edge on which the waiting word entered counts as such an operation even when it was dropped. An operation in s1 to s6 writes at the end of s9, which is no earlier than the read that the new operation makes in s3, and one in s7 or later has written before that read. The bins are compared while the word is in sa, and the matches shift with the pipeline while the word waits in s0, since nothing leaves s0 then. The guard looks at neither the bank, the first-frame bit nor the sequencer's decision, so it stays off the decision's path. Under ``hold`` the word in s0 is dropped at once.
4. Read port. The read address of memory (bank b, moment i) comes from the engine when a valid reading operation in s3 has bank b, and from the standby reader otherwise. The engine always wins.
5. Drain. The flag pass starts only in a cycle in which no valid operation in s1 to s9 has the bank of the standby side, and the Stokes pass only after the flag pass. The formatter is told to read the moment bank only after ``interval_ready``.
6. Error in a read word. A corrected word is written back corrected by the operation itself and counted. An uncorrectable word is counted, its decoded data (the stored data bits, uncorrected) are added to as usual, and 1 is written into the live corrupt map for that bin and bank.
7. Hold. Nothing in the pipeline is cancelled. A restarted interval writes its first frame into the same bank after every older write of the same word, because the pipeline is in order.

No forwarding is needed. Within one bank the same bin returns only after the other 1,023 bins of its frame, so at least 1,023 cycles later, and the read-to-write distance is six cycles. Across the swap the two intervals use different memories, and the readers of the retired bank wait for the drain (rule 5), which takes at most ten cycles. The guard of rule 3 never stalls a stream of whole frames. It covers a cut frame followed by a new frame start, which the testbench sends on purpose.

The live corrupt map is one 2,048 x 3 memory (one EBR) addressed by {bank, bin}. Every bit is stored three times and voted on read, because the map has no code. The engine writes it in s8, and only the flag pass reads it, from the standby half.

Flag pass
---------

The flag pass processes one bin every six cycles, so it takes 6 x 1,027 + 1 = 6,163 cycles from its start to its last write. In step 0 of the period of bin b it reads the six standby moment words and the live corrupt bit. In step 4 it takes the decoded S1 and S2 of both polarizations, the OR of the voted corrupt bit and any uncorrectable moment word, and the power tests S1 > T. The squares run from step 5, a S1^2 and its compare during period b + 2 and into period b + 3, the flags are shifted in at step 5 of period b + 3 and written at step 0 of period b + 4.

Each ``dsp72_flag_unit`` has four unsigned 18 x 18 multipliers (eight for the pass) and works on 18-bit digits, least significant first:

* S1^2 from the three digits of S1[53:0] with one multiplier (six products x0x0, 2x0x1, 2x0x2, x1x1, 2x1x2, x2x2 into a 40-bit carry),
* (64 M) S2 from the four digits of S2 with one multiplier, and M S2 2^24 is that value one digit up,
* a_lo S1^2 and a_hi S1^2 with one multiplier each for a[17:0] times the digit. The two top bits of the 20-bit constant times the digit are added in LUTs one stage later, and the 38-bit digit product is added to the carry in the stage after that. The digit of the sum is compared with the digit of M S2 2^24 in a fourth stage. The most significant differing digit decides, and everything above the sixth digit of a S1^2 (up to bit 127) is compared with zero.

The constants are unsigned 20-bit values with 16 fraction bits, so a_hi0 = 263,178 (4.016) and the largest value 0xFFFFF (16.0) are taken as they are. The comparisons are exact for every S2, every constant and for S1 below 2^54. S1 stays below 2^46 by the specification, so the bits above 53 can only be set by an uncorrectable word, and such a bin is corrupt anyway. Bin 0 uses a_lo0 and a_hi0. A bin-polarization is flagged when it is low, high or above its power threshold.

The flags are shifted into a 64-bit word and the corrupt bits into another, and each full word is encoded with the (72,64) code and written into a LUT RAM, the flag store (32 words) and the corrupt store (16 words). They hold the interval in the standby bank and are not scrubbed, because they live for one interval and are read at most a few times. A word that decodes uncorrectable is taken as all ones, by the Stokes pass and by the formatter read port alike, so the flags packet shows its bins flagged or corrupt, the Stokes pass rejects them, and it sets their poison bit (see Stokes pass). ``interval_ready`` is high two cycles after the last write, with the ``info_*`` outputs of the standby record.

The flag store, the corrupt store and the live corrupt map have their own injection (see Error injection). A single-bit error in a store word is corrected and counted by the Stokes pass. A double-bit error rejects every bin of the word from the Stokes sums of that interval, poisons those bins in the long integration and is counted once. One flipped copy of a live map bit is outvoted, and two mark the bin corrupt.

Stokes pass
-----------

The Stokes pass starts with ``interval_ready`` and handles one bin per cycle, unless the formatter takes a read port in that cycle. It reads S1_H, S1_V, C_re and C_im of the standby moment bank, the flag word and the corrupt word of the bin, and the five words of the bin in the active Stokes bank.

.. list-table:: Stokes pass pipeline
   :header-rows: 1

   * - Stage
     - Content
   * - 0
     - read addresses (standby moments, flag store, corrupt store, active Stokes bank)
   * - 1, 2
     - memory output, raw registers
   * - 3
     - syndromes
   * - 4
     - decoded words, acceptance
   * - 5
     - terms I, Q, U, V and the old words
   * - 6
     - new words, injection match
   * - 7
     - code words, written at the end of stage 7

A bin is accepted when both flag bits and its corrupt bit are clear, the interval's corrupt and tap-change marks are clear, the flag and corrupt words decode without an uncorrectable error, and none of the four moment words read here is uncorrectable. The first interval of a long integration writes term or zero and a count of 0 or 1 and clears the poison bit, without looking at the old words. Later intervals add, and the poison bit becomes the old poison bit OR any uncorrectable error among the five Stokes words of the bin. In every interval, the first included, the poison bit is also set when the flag or corrupt word of the bin is uncorrectable (``sp5_store_lost``), because the bin was then rejected without a known reason. The whole active bank is rewritten every interval, which is its scrub.

When the interval is the last of its long integration, the Stokes banks swap one cycle after the pass has drained (all bins issued, stages 1 to 7 empty). That cycle is ``long_swap`` inside the unit, and ``long_ready`` with the ``long_*`` outputs follows in the next cycle.

Standby Stokes sweep
--------------------

The sweep reads, corrects and writes back the five words of every bin of the standby Stokes bank. It starts at bin 0 one cycle after each interval start, at each long-integration swap, and after 2^20 cycles without either (14.6 ms at 72 MHz), so it also runs during a hold. A start other than the long-integration swap is ignored while a sweep is still issuing, because a restart could read a word in the cycle in which the older operation on it writes. The running sweep then covers the interval. A pass takes 1,024 issue cycles plus the cycles that formatter reads of the standby Stokes bank take.

.. list-table:: Sweep pipeline
   :header-rows: 1

   * - Stage
     - Content
   * - 0
     - read address, bank bit of the standby bank
   * - 1, 2
     - memory output, raw registers
   * - 3
     - syndromes
   * - 4
     - decoded words, injection match, poison bit set when any of the five words is uncorrectable
   * - 5
     - code words, written at the end of stage 5 unless cancelled

A sweep write is cancelled in two cases:

* In the ``long_swap`` cycle no sweep operation issues and the stage 5 write does not happen. At the end of that cycle every sweep stage is cleared, the Stokes banks flip and the sweep restarts at bin 0 on the new standby bank. So no sweep operation issued before the swap writes at all.
* A formatter read of the standby Stokes bank issued in the same cycle as a stage 5 write of the same bin cancels that write, because the memory returns undefined data for a read of an address written in the same cycle. The read then enters sweep stage 1 in the slot that it took from the sweep, and it writes the corrected word back at the end of its own stage 5 like a sweep operation, without a count (see Error counts).

The write-back of a formatter read cannot meet another read of its word. The next formatter read reaches the memory six cycles after the last one at the earliest, and the sweep issued the bin ten cycles before, so it reads the bin again only in its next pass, 1,025 cycles later at the earliest. The long-integration swap clears a write-back in flight like every sweep operation. Before this rule the word kept its error until the next pass, which counted it a second time (directed test F13 of the protocol models note).

The Stokes pass writes only the active bank and the sweep only the standby bank, and the swap happens only with the Stokes pass drained, so the two never write the same memory.

Formatter read port
-------------------

A read is taken when ``rd_req`` is high and no read is in flight. ``rd_ack`` and ``rd_data`` come exactly six cycles after the ``rd_req`` cycle, or seven when a moment read meets the flag pass's read step. So the latency bound is seven cycles. A ``rd_req`` while a read is in flight is ignored, and one in the ``rd_ack`` cycle is taken.

.. list-table:: Read port owners
   :header-rows: 1

   * - Memory
     - Order of priority
   * - standby moment bank
     - engine (rule 4), flag pass in step 0, formatter, Stokes pass
   * - flag and corrupt stores
     - formatter, Stokes pass
   * - standby Stokes bank
     - formatter, sweep
   * - active Stokes bank
     - Stokes pass

The Stokes pass yields to any formatter read of spaces 0 to 2, and the sweep to any read of space 3. At one read per six cycles the formatter slows the Stokes pass to at most 1,229 cycles.

Data are defined for the following windows. Outside them a read returns undefined data.

* Spaces 0, 1 and 2 hold the interval of the last ``interval_ready`` for a ``rd_req`` up to two cycles before the next ``bank_swap``. The data of a read still in flight at ``bank_swap`` may come from either bank and must be discarded, like every unsent diagnostic.
* Space 3 holds the long integration of the last ``long_ready`` for a ``rd_req`` from the cycle before ``long_ready`` on, until two cycles before the next ``long_ready``.

Data of spaces 0 to 3 are returned corrected. An uncorrectable word of spaces 0 and 1 is returned as all ones, and one of spaces 2 and 3 with its stored data bits. A moment index above 5 or a Stokes index above 4 returns zero.

Error counts
------------

Each error is counted by the reader that finds it, as listed below, so an injected error is counted once. Several events in one cycle are queued in a count of up to 255 and leave one pulse per cycle.

.. list-table::
   :header-rows: 1

   * - Reader
     - Counted in
     - Words
   * - moment engine, frames 1 to M-1
     - ``moment_corrected``, ``moment_uncorrectable``
     - all six moment words of the bin
   * - flag pass
     - ``moment_corrected``, ``moment_uncorrectable``
     - all six standby moment words of the bin
   * - Stokes pass
     - ``moment_corrected``, ``moment_uncorrectable``
     - flag and corrupt store words (at their first bin), and an uncorrectable moment word of a bin not already corrupt
   * - Stokes pass, not the first interval
     - ``stokes_corrected``, ``stokes_uncorrectable``
     - the five active Stokes words of the bin
   * - sweep
     - ``stokes_corrected``, ``stokes_uncorrectable``
     - the five standby Stokes words of the bin

Formatter reads are not counted, because the passes and the sweep already read every word. Nor is the write-back of a formatter read that cancelled a sweep write, because the sweep has counted the error of that word already. The sweep tells it apart by the formatter read pipeline, since a sweep stage 4 that holds an operation while ``f_valid[4]`` is high with space 3 can only hold such a write-back (the sweep does not issue in the cycle of a formatter read of its bank). An uncorrectable moment word marks its bin corrupt for that interval only, since the next interval in the bank writes it first. An uncorrectable Stokes word poisons its bin until the bank is next written first.

Error injection
---------------

The injection inputs arm one moment word, one Stokes word and one word of the flag pass stores independently. A pulse on ``inject_valid`` arms the word given by the other inputs, replacing an armed word of the same kind.

.. list-table::
   :header-rows: 1

   * - Input
     - Meaning
   * - ``inject_store``
     - 1 for the flag pass stores, then ``inject_stokes`` is ignored
   * - ``inject_stokes``
     - 0 for a moment word, 1 for a Stokes word
   * - ``inject_bank``
     - bank 0 or 1 of that kind (live corrupt map only among the stores)
   * - ``inject_index``
     - moment 0 to 5, Stokes sum 0 to 4 (4 is the count word), or store 0 (flag store), 1 (corrupt store), 2 (live corrupt map)
   * - ``inject_addr``
     - bin, or the word of the flag store (0 to 31) or corrupt store (0 to 15)
   * - ``inject_mask``
     - bits to flip in the 72-bit code word (bits 17 to 0 for the count word, bits 2 to 0 for the three copies of a live map bit)

The next write of that word XORs the mask into the data written and disarms it. The writes are the engine's for moment words and live map bits, the Stokes pass's or the sweep's for Stokes words and the flag pass's for store words. A cancelled sweep write leaves the injection armed, and the write-back of the formatter read that cancelled it takes the injection five cycles later. The engine writes a live map bit at the first frame of its bin, so an injection armed for the standby bank takes effect in the next interval.

A single-bit mask leaves every product unchanged and counts one corrected error. A double-bit mask counts one uncorrectable error and marks the bin corrupt in that interval (moments), poisons the bin (Stokes) or rejects and poisons every bin of the word, which the formatter then reads as all ones (stores). A live map mask on one copy changes nothing and on two copies marks the bin corrupt, without a count.

Pass timing
-----------

The passes must end before the next interval's frame start, at least M x 1,536 = 12,288 cycles after the swap for M = 8 less the FIFO's depth. The bound is the drain and start (12 cycles), the flag pass (6,163 cycles plus two to ``interval_ready``) and the Stokes pass (1,024 issue cycles, 1,229 with a formatter read every six cycles, plus 8 to drain), which is 7,414 cycles, 60% of the shortest interval. The testbench measured at most 6,173 cycles from ``bank_swap`` to ``interval_ready`` and 7,410 cycles from ``bank_swap`` to the end of the Stokes pass, and it fails if a swap finds a pass still running.

Resources and timing
--------------------

The figures come from ``tests/dsp72/timing.sh`` (``synth_ecp5 -nowidelut``, nextpnr-ecp5 out of context at 96 MHz, seeds 1 to 3 side by side). ``PLACER`` selects the placer, static by default. The run record in ``runs/dsp72`` gives the history.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4
     - 21,515 and 1,085 CCU2C (24,375 TRELLIS_COMB after packing)
   * - Flip-flops
     - 15,778 (3,693 in the triplicated groups)
   * - EBR (DP16KD)
     - 83 (48 moment banks, 34 Stokes banks, 1 live corrupt map)
   * - MULT18X18D
     - 22 (14 moment engine, 8 flag pass)
   * - LUT RAM (DPR16X4)
     - 54 (flag and corrupt stores)

The unit does not meet its 96 MHz aim since the pipeline groups were added. The static placer stalls on every seed with part of the EBRs overlapping, and the HeAP placer reaches 71.55 MHz (seed 1), 64.14 MHz (seed 2) and 83.39 MHz (seed 3) (run record, section Triplicated pipelines, spectrum parity and input pacing). Before the change the unit met 96 MHz with the static placer on all three seeds (99.30, 102.21 and 97.92 MHz). The critical paths run from the voters of ``u_passes`` and ``u_engine_pipe``, through the flag pass start, into the synchronous clear of the flag pass's mark registers and into ``u_passes`` itself, 83 to 88% of each in routing.

Verification
------------

``tests/dsp72/run.sh`` lints the unit with ``verilator --lint-only -Wall``, compares the unit reference with the project model, generates a case with ``gen_case.py``, builds the Verilator testbench ``tb_dsp72.cpp`` and runs it with pacing seeds 1, 2 and 3 side by side, and runs three Icarus benches. It prints one result line per step and the summed ``N passed, N failed`` and exits non-zero on any failure. ``RTL`` and ``OUT`` in the environment point it at another copy of the RTL and another build folder, and ``SEEDS`` selects other pacing seeds.

``dsp72_ref.py`` is a bit-exact Python reference of the moments, the flags (exact integers), the sequencer and the gated Stokes sums, written from the specification. ``check_model.py`` compares it with the project model on four random intervals (moments, flag words and Stokes terms), two of them with constants above 4.0 and one with 0xFFFFF. The reference follows both moment banks word by word, so a bin that a frame does not carry keeps what the bank held. The case has 51 finished intervals in eight long integrations (two dropped by holds, one cut by a reset, five announced), M from 8 to 16 and L of 8 and 9:

* random spectra with strong bins (power, pulsed and constant-envelope bins), an all-zero bin, full-scale bins that saturate Q, and a real bin 0,
* input pacing of at most 1,024 words per 1,536 cycles, as the FFTs give them, with producer pauses at random and at frame starts that add no credit, and holds of the FIFO's read side before the cut frames, which let 20 words queue up and arrive back to back (the input queue must stay at or below 64 words),
* one word whose parity bit is flipped in a middle frame, which must mark its interval and give one ``parity_error`` pulse,
* settings and time-code changes in mid-interval, checked against the interval's start values, and an L change that applies at the next long integration,
* SCIENCE_CTRL changes in mid-interval and on the last word before an interval start, with long integrations that end with products on and off,
* a_hi0 at the register default 263,178 throughout, one interval with a_hi = 5.0, a_lo0 = 4.5 and a_hi0 = 0xFFFFF, and one with a_lo = a_hi = 0xFFFFF, which flags every bin with power and leaves only the zero bin in the Stokes sums,
* corrupt and tap-change marks on the last word of a frame, the first frame and a middle frame,
* a hold in mid-interval and a hold two cycles after the frame start that ends an interval, with the retired bank still draining,
* a reset in mid-interval, a word and a read in the first cycle after it, ``cfg_loaded`` low until a frame later, and a new long integration numbered from 0,
* four cut frames, of 2, 1, 5 and 6 words, which meet the next frame's same bin one, two, five and six stages ahead (the last is the guard's deepest stage), and which mark their two intervals corrupt,
* the directed test F10 of the protocol models note at M = 16: the last frame of an interval cut after 500 words with the next frame start following (case a, the interval after it must stay unmarked), and the first frame of an interval cut after 500 words (case b), with reads of moments 0 and 5 of all 524 bins that it misses, which must hold the sums of frames 1 to 15 of that interval only,
* a frame that runs on for 2,048 words after a lost frame start, with a tap-change mark on its last word, and a last frame of an interval that runs on for 1,500 words,
* single- and double-bit injections into active moment words (found by the engine and by the flag pass), active Stokes words (sums and the count word) and standby Stokes words, checked by late reads of the standby bank,
* single-bit and check-bit double injections into a flag store word and a corrupt store word, whose bins must come back poisoned in the products and whose formatter reads must return all ones, and one and two copies of a live corrupt map bit,
* formatter reads of every space after every ``interval_ready`` and ``long_ready``, and probe reads without a check at random times, which load the arbitration during the passes.

It checks every read against the reference, the ``info_*`` and ``long_*`` outputs (the stream enables included), the four error pulse counts, the parity error count, the corrupt interval count, that ``corrupt_interval`` comes exactly with the ``interval_ready`` of a corrupt interval, ``interval_count``, ``long_count``, the swap count, the read latency bound of seven cycles, that every pass ends before the next swap, and that reads meet their windows. A reset in the case waits until the checked reads are done, so none is dropped unchecked.

A twin of the unit runs in the same testbench with the same inputs and no upsets. Every 200 cycles outside reset, one bit of one copy of a triplicated group is flipped in the unit under test, in random order, until every bit of every copy (3,720 in all) has been flipped once. The group widths come from ``tmr_groups.txt``, the list of the netlist check (``TMR_GROUPS`` in the environment selects another list). The testbench fails if any output differs from the twin's in any cycle, or if an upset does not give exactly one cycle of ``tmr_corrected``.

The Verilator run writes its first 30,000 cycles (reset, the first interval and its flag pass, Stokes pass and reads) as a trace. ``tb_replay.v`` replays it in Icarus from a reset and compares every output with the trace, with unknown or high-impedance values counted as mismatches, and read data compared for the checked reads. ``tb_secded_split.v`` compares ``dsp72_secded_dec`` with ``secded_dec`` on 400 words per code.

``tb_spectrum_fifo.v`` puts the spectrum FIFO (``cdc_async_fifo``, 90 bits, 512 words) between a writer on a 96 MHz clock, which gives one word every other cycle with parity from ``dsp72_spectrum_parity``, and the unit on a 72 MHz clock, at M = 8. It flips one bit in the FIFO memory right after each of two words is written, a data bit (H real) in frame 3 and a parity bit in frame 5 of interval 0, and sends 17 frames. It checks that interval 0 is announced corrupt with its ``corrupt_interval`` pulse, that interval 1 is announced clean, that exactly two ``parity_error`` pulses come, and that no word was lost at the FIFO. With ``+no_flip`` it expects both intervals clean and no pulse.

``run.sh`` also runs the directed tests F8 and F11 to F14 of the protocol models note in ``tb_directed.cpp``, and one more test of that testbench, ``deposit``, which flips bits of standby Stokes words in memory between two edges, as the memory fault campaign does. It flips two check bits of word i of bin i for i = 0 to 4 of the standby bank while the sweep issues that bin after an interval start, so the count word of bin 4 is hit six cycles after the start. The five double errors must give five ``stokes_uncorrectable`` pulses. It then repeats the campaign's order over the next two intervals: single errors at the sweep, single errors into bins 0, 512 and 1,023 after that pass, and double errors at the next sweep. Word 0 of bin 0 then holds three flipped bits (data bit 0, check bits 0 and 1), which the code takes for a flip of its parity bit. The test expects what the design gives for that, four uncorrectable and 20 corrected pulses and data bit 0 of the word read back wrong, to show that the missing count of the campaign comes from the campaign's two errors in one word.

.. list-table:: ``run.sh`` results
   :header-rows: 1

   * - Step
     - Result
   * - lint
     - clean
   * - reference against the model
     - 4,248 checks, 2,569 flags, no mismatch
   * - Verilator testbench, pacing seeds 1, 2 and 3
     - 45,415 passed, 0 failed on each seed in 937,136 to 938,809 cycles, 3,720 upsets, no cycle different from the twin, worst input queue 25 words
   * - Icarus, split decoder
     - 800 passed, 0 failed
   * - Icarus, replay
     - 60,000 passed, 0 failed (30,000 cycles, one interval, 360 checked reads)
   * - Icarus, spectrum FIFO parity
     - 6 passed, 0 failed (17,408 words, 2 flips, 2 parity errors)
   * - directed tests F8, F11, F12, F13, F14a, F14b and ``deposit``
     - 49,541, 20,483, 20,488, 14, 20,487, 20,486 and 40 passed, 0 failed

The whole script took 8 min 13 s with 5 min 7 s of processor time on a loaded shared machine, the seeds, the lint, the decoder comparison and the FIFO bench running side by side. The mutations that each new check was seen to fail on are in the run record. The run made with the formatter write-back of the sweep (section Standby Stokes sweep) gave every figure of the table again, and the row of the directed tests is from that run, 328,592 passed and 0 failed in all. The RTL before that change gave the same figures with the earlier F13 script, 328,550 passed and 0 failed, and failed the present F13 with 11 passed, 3 failed. ``directed_mutants.sh`` (outside CI) runs F13 against the RTL without the cancel, without the write-back and with the write-back counted, and ``deposit`` against an RTL that drops the count word's uncorrectable flag.

The table is from the run after SCIENCE_CTRL joined the bank record, 328,592 passed and 0 failed in all. The earlier runs gave the same counts with 3,693 upsets. The same build, given an expected-results file with the diagnostic enable of interval 21 and the product enable of long integration 3 inverted, gave 45,413 passed and 2 failed on seed 1 (the information of that interval and of that long integration).

Not covered: ``cfg_loaded`` falling at an interval end while frames keep coming, an interval in which no frame is whole, a cut frame 1 after a cut frame 0, a run of the model's own sequencer (``rfimodel.pipeline``) on the unit's case (the model is compared function by function only), upsets in the single-copy registers listed under Single copies, and spectrum words with an even number of flips in one field.

Open points
-----------

* The read latency bound is now seven cycles. The formatter waits for ``rd_ack``, and its testbench draws latencies of 1 to 8 cycles, but it was not run against this unit.
* The placement of the three copies of each group in separate regions is left to the floorplan of the full image. The out-of-context runs place them freely. The floorplan's table of blocks does not yet name ``u_engine_pipe``, ``u_stokes_pipe``, ``u_flag_read`` and ``u_flag_meta``, so the region script stops on them.
* ``parity_error`` is not yet crossed to ctrl25 and counted in PARITY_FFT at the top level.
* The unit misses its 96 MHz aim out of context since the pipeline groups were added (see Resources and timing).
