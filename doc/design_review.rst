Design review
=============

The architecture was reviewed before design work by readers who had taken no part in it and worked from the requirements and the architecture alone. Each of them worked concrete cases through the plan (ordinary operation, limits and mode changes, budgets) and reported only faults shown by a failing case. Findings R1 to R15 came from that review. Findings C1 to C4 were found later by reading the plan, without a run, and the specification carries their fixes. Findings P1 to P4 came from the protocol models and their directed tests, T1 to T6 from the top-level testbench, and F1 to F3 from the fault campaign. Findings H1 to H4 came from the review of the first version of the present triplication scheme, in which most groups kept their own value between loads (specification, Triplicated state), made like the first review by a reader who had no part in the change and worked single upsets through it cycle by cycle. Findings I1 to I3 came from the same kind of review of three later changes (the counts carried by ``event_crossing``, the formatter's repeat of product slices after a failover, and the capture frame index with the front end's realignment), each row listing the cases worked through the RTL. Findings S1 and L1 came after release 1.0: S1 from the first plan of the settings case at full size, L1 from reading the link manager's pick while its loop was shortened.

A test or run is named only where it exists in the tree. "Not yet built" names the part that the test waits for. The top-level testbench forces the dsp72 and tx100 resets on their nets (white-box), and its results are those of the run record "Top-level testbench record" (336 passed, 3 failed, the three failures being T1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - H and V crossed into dsp96 in separate FIFOs with separate frame marks. One cycle of skew between them turns H V* by 2 pi k/2048, which swaps U and V at bin 512.
     - serious
     - One capture FIFO carries H and V of the same ADC cycle, writing starts when both channels are trained, and one frame counter drives both front ends.
     - ``tb_adc_capture`` (capture note, Verification: V trained 1 to 2,000 cycles after H, lane skews, every word checked for H and V of one cycle). Top-level testbench: lane skews that differ per lane and per channel, the channels trained at different times and a drifting ADC clock, the first 4,096 capture words matched at one latency, and U and V of all eight product slices of the first long integration equal to the model bit for bit. Top-level scenario ``laneskew``: every lane shifted by its own fraction of a bit (0.1 to 0.7) with 2.6 ns of random toggling after each change, the taps read back in LANE_DELAY_0 to LANE_DELAY_3 equal to the delay-search rule on all thirteen pairs, and the capture alignment and the packets of five intervals equal to the model (run record "Top-level scenario record").
   * - R2
     - Bin 0 is real, so M S2/S1^2 tends to 3. With the common constants it is flagged in both polarizations in every interval, which puts the overall false-flag rate 36% above its design value.
     - serious
     - Bin 0 has its own SK constants (SK_LOW_BIN0, SK_HIGH_BIN0).
     - Model noise run of 2,000 intervals (run record in ``runs/stats``): bin 0 reported on its own, overall rate 0.2700% against 0.2700% +-20%.
   * - R3
     - The flag pass of interval k runs after the swap and took the live settings, so a change of M from 384 to 192 flagged every bin. Separate register writes landed at separate interval starts, and a cut of L from 128 to 64 at interval 100 missed its end test.
     - serious
     - Settings are staged and applied as one set by COMMIT. Each moment bank latches its interval's settings, and L changes only at a long-integration start.
     - ``tb_config_link`` (set applied whole, never split) and the dsp72 core testbench (settings changed in mid-interval, L change at the next long integration). Top-level scenario ``settings`` at reduced size: M 32 to 16 and back with new SK constants and thresholds, and L 12 to 8 committed at position 10 of a long integration of 12. Every interval latched one committed set whole, L changed at the next long-integration start, and every packet, with the products of both long integrations, equals the model run with each interval's own set (run record "Top-level scenario record", 351 passed).
   * - R4
     - A tap word has a single-bit upset and an upload to it is queued. The port that performs the upload reads the old word, its scrub is queued behind the upload, and the next visit writes the old taps back with a clean code.
     - serious
     - A scrub is dropped when its word was written at or after the read that found the error, and an upload cancels queued scrubs of its word.
     - Model ``writeback-taps`` and its run without the drop rule (counterexample), run record "Protocol model runs". Front-end testbench case "R4 scrub and upload on one word" (run record "Polyphase front end runs", 10 passed, and all eleven R4 cases fail without the stale bit). Top-level testbench: bit 5 of tap word 300 flipped, the upload queued after its scrub request was raised, both channels then hold the uploaded word, and every packet matches the model only with the uploaded taps (298 passed, 41 failed with the design's tap image).
   * - R5
     - An upload lands word by word over several intervals, so intervals run with a mix of old and new taps that the model cannot reproduce.
     - serious
     - Every interval that overlaps an upload is marked as a tap change and left out of the Stokes sums. A second tap bank would store the prototype twice.
     - Front-end testbench case "tap-change marks" (27 uploads in mid-run) and the dsp72 core testbench (marks on the first, a middle and the last frame, Stokes gating against its reference). Top-level scenario ``upload``: one word of both channels uploaded while intervals run. The overlapped interval is marked and left out of the Stokes sums, and the packets before and after match the model with the old and the new taps (run record "Top-level scenario record", 313 passed, and 14 failures when the model uses the new taps throughout).
   * - R6
     - The settings shadows in dsp96 and dsp72 followed a toggle. After a reset of one side, an even number of earlier writes left the toggle as it was, so the DSP ran on defaults while readback showed the commanded values.
     - serious
     - Level request and acknowledge. A reset of either side asks for a full copy, and no interval starts until it has landed.
     - ``tb_config_link`` (ctrl25, dsp96 and dsp72 reset each alone after 0, 1 and 2 commits, and 0 to 7 cycles after a commit). Top-level testbench: dsp72 reset alone in mid-traffic after the commit, every later interval started with the committed M and its packets equal to the model. Top-level scenario ``reset_dsp96``: dsp96 reset alone in mid-interval with FFT_SHIFT committed as 0x7FE, the committed shift read back and every later packet equal to the model with it. Top-level scenario ``reset_ext``: external reset with the ADC clock running, the first interval on the default set and the later ones on the new commit (run record "Link fault and reset scenarios"). A ctrl25 reset alone cannot be made, because it asserts every domain's reset.
   * - R7
     - A tx100 reset alone moved the science FIFO read pointer back to 0. Old packets went out again, and dsp72 saw a multi-bit Gray step.
     - serious
     - A reset of either side resets both pointers through a reset bridge with acknowledge, and neither side accepts a transfer before both are out of reset.
     - ``tb_cdc`` (each side reset alone in mid-traffic, access in the first cycle after release) and ``tb_spw_links`` (dsp72 reset in mid-write, tx100 reset in mid-packet, an access in the first cycle after each). Top-level testbench: dsp72 and tx100 each reset alone in mid-packet and the external reset in mid-packet, with the sequence numbers, completeness and every later packet checked. Top-level scenarios ``reset_adc``, ``reset_dsp96``, ``reset_dsp72``, ``reset_tx100`` and ``reset_ext``: each reset alone in mid-traffic, the crossings found closed during the reset and in the first cycle after it, a capture word, a science packet and a host select offered in that cycle at the unit's own port (white-box), and every later packet checked (run record "Link fault and reset scenarios"). At the pins the first cycle is not reached, because the links restart first.
   * - R8
     - A disconnect at byte 100 of a 260-byte packet lost the packet, or sent its tail as a new packet whose first byte was read as an address. A credit-starvation failover left a packet open at the peer, and the next reply was appended to it.
     - serious
     - FIFO space is released only after the EOP, the packet is sent again from its start, packets carry sequence numbers, and a credit failover forces the old link through ErrorReset. The link model adds a guard: the packet is released only when the link has stayed in Run for a guard time after the EOP.
     - ``tb_spw_links`` (disconnect, parity error and credit starvation in mid-packet). Model ``link`` and its runs without the reset and without the guard (counterexamples). Directed test F1 in ``tb_spw_links`` (see P1). Top-level scenario ``link_faults``: a disconnect, a parity error and credit starvation on the active link, each in mid-packet, three failovers and each cut packet whole on the other link, and directed test F2 in ``credit_failover`` (run record "Link fault and reset scenarios"). With L = 8 the product set restarted by the failover lost its last slice (PRODUCTS_DROPPED 1), which stays a listed miss.
   * - R9
     - A double-bit error in Stokes word 600 during the Stokes pass came after bins 0 to 599 had taken the interval. Writing it back gave a wrong product with a valid code, and not writing it back lost every later interval.
     - serious
     - A Stokes double-bit error poisons only its bin, and the poison goes out in the product packet. Whether an interval is corrupt is decided before the Stokes pass.
     - dsp72 core testbench (double-bit injections into active and standby Stokes words and moment words). Top-level fault campaign: double errors in the five Stokes words of bins 0, 512 and 1,023 of both banks, each reported once, with the poison bit in the product slices where the model puts it (run record "Fault campaign record").
   * - R10
     - Tap scrubbing ran only on dsp96, which stops with the ADC clock. A 1 s outage is ten times the 100 ms bound.
     - serious
     - A DCSC switches dsp96 and dsp72 to a backup clock while the PLL is unlocked, and a sweep scrubs every tap word in 82 us at 25 MHz.
     - Front-end testbench case "hold sweep and refill" (errors made during hold, the single one written back before hold ends). The top-level testbench shows the sweep finding an upset on the backup clock before the ADC clock first starts, where the upload then replaces the word. Top-level scenario ``clockloss``: a one-bit upset made on the backup clock during a 1.5 ms outage in mid-run is written back after 76 us and counted in TAP_CORRECTED, with event 0x01, STATUS and ADC_CLOCK_LOSSES checked for a 20 us and the 1.5 ms outage (run record "Top-level scenario record").
   * - R11
     - 64-bit (72,64) moment words take 48 EBRs against an estimate of 40, about 158 of 208 in all.
     - minor
     - The estimates are not targets. The model fixes the widths, and P is rounded before it is squared so that S2 fits.
     - dsp72 core note, Resources and timing (83 EBR, of which 48 are moment banks). Whole design: 158 of 208 EBR in the first full place and route (run record "Place and route of rfi_top", section First full run).
   * - R12
     - The standby Stokes bank is only read for a whole long integration, so its upsets stay 128 times longer than in the active bank.
     - minor
     - A read, correct and write-back sweep of the standby bank in every interval, cancelled at the swap.
     - dsp72 core testbench (standby injections found by late reads). Top-level fault campaign (70 errors in the standby Stokes bank, each found by the next sweep, run record "Fault campaign record"). Model ``writeback-stokes`` and its runs without the cancel, without the same-cycle read rule and without the formatter write-back (counterexamples), on the ten-stage moment loop and six-stage sweep of the split decoders. Directed test F13 (dsp72 core directed testbench, test ``f13``).
   * - R13
     - Three horizontal TMR bands put copies A and C about 60 rows apart, about 7 ns of routing in a 10 ns tx100 voter loop.
     - minor
     - Three small separated regions per triplicated group beside the logic it controls, checked on a routed test first.
     - Netlist checks of the synthesized units (``config_link``, the link unit and the dsp72 core). In the first full place and route, without regions, the tx100 voter loop across the copies of the link manager took 9.61 ns (run record "Place and route of rfi_top"). Regions, the check of the routed design and the voter loop timing against them: not yet built (floorplan).
   * - R14
     - The resume budget after the ADC clock returns is one interval (8.192 ms), and the data sheet's maximum PLL lock time may exceed it.
     - note
     - Lanes train on the raw ADC clock during lock. If the lock time alone breaks the budget, the external figure stands and the arithmetic is recorded. A resume that does not wait for the lock was weighed and refused, because no bound on the PLL output before lock is known (specification, Loss and return of the ADC clock).
     - The specification (Loss and return of the ADC clock) defines the resume time from the first ADC clock edge at the pin to the start of the first interval not marked corrupt, at most max(t_lock + 100 us, 202 us) + 172 us, so 15.27 ms with the assumed 15 ms lock against 8.192 ms, and the target stays a known issue. ``tb_clock_reset`` measured 100.4 us from the return of the clock to the release of hold with a model lock of 200 reference edges. Top-level ``clockloss`` (lock 50 us, lane training the longer path): 366.3 us and 366.2 us after the two returns against 374.0 us. ``clockloss_slow`` (lock 15 ms): 15,270.1 us against 15,272.0 us, so ``resume_interval`` fails on the budget as the arithmetic says. See T3.
   * - R15
     - 99% detection at 95% confidence needs at least 299 intervals without a miss. One long integration of 128 intervals shows only 97.7%.
     - note
     - Statistics runs use at least 300 intervals for detection and 100 for false flags.
     - Model pulsed run of 1,000 intervals (100.00% flagged) and noise run of 2,000 intervals, run record in ``runs/stats``.
   * - C1
     - A double-bit tap error was detected but no interval was marked, so frames filtered with a bad tap went into the sums.
     - serious
     - A frame that reads an uncorrectable tap word is marked corrupt and counted, and the word's address is reported (TAP_LAST_UNCORRECTABLE, event 0x04).
     - Front-end testbench case "double-bit errors" (frames that read the word are corrupt, one report per word) and ``tb_command_decoder`` (event 0x04 built and sent). Top-level fault campaign: 18 double errors in both tap RAMs mark the intervals that read them and set TAP_LAST_UNCORRECTABLE and event 0x04 to the word, and words 1,023 and 1,024, whose two reads fall in consecutive cycles, are counted twice in TAP_UNCORRECTABLE (run record "Fault campaign record", a listed miss). Top-level scenario ``tapdouble``: a double error in H word 900 in mid-run gives TAP_UNCORRECTABLE 1, TAP_LAST_UNCORRECTABLE 900 and one event 0x04 with detail 900, every interval that read the word is marked corrupt and left out of the products, and the intervals after its upload are clean (run record "Top-level scenario record", 244 passed).
   * - C2
     - The tap-change mark was latched at the interval start, so it missed an upload that started in mid-interval and frames still in the FFT after the last write.
     - serious
     - A tap-change bit travels with each frame from the front end, and the bank's mark is the OR over every frame of its interval.
     - Front-end testbench case "tap-change marks" (every frame whose tap reads straddle an upload write is marked) and the dsp72 core testbench (marks of single frames ORed into the interval).
   * - C3
     - A reply queued for a failed link held the single control FIFO, so housekeeping, events and replies for the healthy link stopped.
     - serious
     - The reply is discarded when its link leaves Run or lacks credit beyond CREDIT_TIMEOUT (REPLIES_DROPPED, event 0x05). The host repeats the command and gets the saved reply.
     - ``tb_spw_links`` (reply discarded on a dead link and after a credit stall, housekeeping still flowing). Model ``link`` and its run without the discard (stuck state). Directed tests F3 and F4 in the top-level scenario ``reply_credit``, and a reply bound for the disconnected link in ``link_faults`` (discarded, event 0x05, the redundant link carrying on).
   * - C4
     - Time-codes stamped at transmission did not date the data after a failover, nor for products spread over many intervals.
     - serious
     - The time-code and its link are latched at the interval start and at the long-integration start and carried in the headers. A resent packet keeps its bytes.
     - dsp72 core testbench (time-code changes in mid-interval checked against the start values) and ``tb_spw_links`` (time-codes and tag). The top-level testbench checks the time-code and status bits of every science packet against the time-codes that the active link had received before the interval start. Top-level scenario ``link_faults``: the science packets cut by three failovers arrive whole on the other link with the time-code and link of their interval or long-integration start.
   * - P1
     - A link breaks just after a packet's EOP left our transmitter. The peer never receives the EOP and closes the packet with EEP, but the link manager had released the packet at ``tx_eop_sent``, so it is never sent again.
     - serious
     - A packet is released only after its link has stayed in Run for 300 tx100 cycles (3.0 us) after ``tx_eop_sent``, and a break within that time rewinds it. The peer may receive a packet twice with the same sequence number.
     - Model ``link`` and its run without the guard (counterexample). ``tb_spw_links`` with 50 ns cable delays: F1 (peer dropped 25 ns after the EOP), a break 3.1 us after the EOP, a failover and a reply inside the guard. The previous revision gives 46 passed, 9 failed and ``GUARD_CYCLES`` of 2 gives 53 passed, 3 failed (run record "Link and crossing testbench record", section Release guard). The margin against a peer that keeps to the slowest disconnect timeout is not tested.
   * - P2
     - Command n is sent on both links. Command n+1 executes on the redundant link, and then the copy of n is taken on the nominal link and executes a second time.
     - serious
     - A command 1 to 32,768 behind the saved sequence number (modulo 65,536) is a late copy, discarded without a reply and counted in COMMANDS_REJECTED. After a ctrl25 reset the first command executes whatever its number.
     - Model ``link`` and its run without the rule (counterexample). ``tb_command_decoder``: F5 and the wrap of the sequence number (the decoder without the rule gives 376 passed, 16 failed, control note, Verification).
   * - P3
     - The first frame of an interval is cut after bin 0. Bin 1 is never written first, and the later frames add onto the word that the bank held two intervals before.
     - serious
     - A frame that ends before its 1,024th word marks its interval corrupt (specification, Spectrum stream). The dsp72 sequencer counts the words of each frame, a cut first frame is followed by another first-frame write, and words past 1,024 are dropped.
     - Model ``writeback-moments`` and its run without the rule (counterexample). F10 and two over-long frames in the dsp72 core testbench (the committed RTL before the rule gives 94,302 passed, 11,914 failed; dsp72 run record).
   * - P4
     - A formatter read of a standby Stokes word in the cycle of its sweep write cancels the write, so the word keeps its error and the next sweep pass counts it again (directed test F13 gave two ``stokes_corrected`` pulses for one single-bit error).
     - minor
     - Fixed: the cancelling read enters sweep stage 1 in the slot it took from the sweep and writes the corrected word back five cycles later, without a count. No register was added.
     - Directed test ``f13``: the write five cycles later and one corrected error in three passes, 14 passed, 0 failed, and 11 passed, 3 failed on the RTL before the fix. Model ``writeback-stokes`` with a single-bit upset, and its run without ``SWEEP_READ_WRITE_BACK`` (counterexample, the upset counted twice).
   * - T1
     - At power-up the crossing of the link settings into tx100 gives zero until its first word lands. The link manager compares its loss timer with a LINK_TIMEOUT of 0, declares the nominal link lost at once and fails over when the redundant link reaches Run, so every power-up counts a failover and sends event 0x03.
     - serious
     - Both timeouts are held at their maximum in tx100 until the first settings word has landed after each tx100 reset (``link_settings`` in the primary, the same hold in the fallback).
     - ``tests/fallback``: 19 passed, and 16 passed, 3 failed with the hold removed (run record "Fallback image"). ``tests/top``: its checks of the failover event, LINK_CTRL and STATUS failed before the fix. A top-level run with the fix is not recorded yet.
   * - T2
     - After a clock stop of the simulation's PLL model, the spectrum FIFO was full and 2,697 FFT words were dropped without a count or a mark, and the sequencer started on the next frame start. The FFT cannot stall, so any overflow of that FIFO does the same.
     - serious
     - A word lost at the full FIFO marks the next word written corrupt and is counted in CAPTURE_ERRORS. The frame that lost it is cut, which P3 marks.
     - Top-level scenario ``overflow``: the spectrum FIFO read side is held until 40 FFT words are lost inside one frame. Exactly the interval holding that frame is marked corrupt and left out of the products, and CORRUPT_INTERVALS reads 1. CAPTURE_ERRORS read 19 before the fix of T4 and reads 46 since, one for each of the 40 words lost while the read side was held and the 6 lost just after its release.
   * - T3
     - After the ADC clock returns, the sequencer starts its first interval on the first frame that the FFT sends after hold, which is frame 0 of the delay-line refill. That interval holds the seven fill frames and is corrupt, so the first clean interval starts lock + 121 us + M frames after the return, 8.31 ms plus the lock at M = 384, against the clock and reset plan's lock + 290 us.
     - serious
     - With no interval running, the sequencer passes over frames whose frame-start word carries the corrupt mark, at most seven, so the first interval after a return starts on frame 7 and is clean. The resume time is defined once in the specification (Loss and return of the ADC clock).
     - Top-level ``clockloss``: first interval and first clean interval 366.3 us and 366.2 us after the two returns (lock 50 us, limit 374.0 us), against 899.6 us before the fix. ``clockloss_slow``: both 15,270.1 us after the return (lock 15 ms, limit 15,272.0 us). Both runs on the RTL with the start rule: ``clockloss`` 257 passed, 0 failed, ``clockloss_slow`` 234 passed, 1 failed (``resume_interval``, see R14).
   * - T4
     - FFT words lost at the full spectrum FIFO in one burst (40 while the read side is held and 6 more before it restarts) give CAPTURE_ERRORS 19. The loss pulses pass ``event_crossing``, whose owed count stopped at 15 while its handshake replayed them one per round trip.
     - minor
     - Fixed: ``event_crossing`` hands its whole owed count to the handshake as one word and the destination gives one pulse per cycle from a count of its own, both 16 bits and saturating at the counters' limit. The adc and dsp96 crossings into CAPTURE_ERRORS no longer lose a pulse when both give one in the same ctrl25 cycle.
     - ``tb_event_crossing`` (bursts of up to 20,000 pulses delivered whole, neither count wraps; 122 passed, 0 failed). Top-level ``overflow``: CAPTURE_ERRORS reads 46, one for every word lost, 226 passed, 0 failed (run record "Capture error count, failover repeats and FFT_SHIFT mark").
   * - T5
     - A credit failover during product slice 0 of the first long integration at L = 8 restarts the product set. Slice 0 is sent three times, and slice 7 is still unsent at the next long-integration swap, so it is dropped and counted in PRODUCTS_DROPPED.
     - minor
     - Fixed: after a failover the slices not yet started keep their turns, and the slices started before go again after them. A repeat still waiting at the next long-integration swap is given up uncounted. A failover then never drops a product for any L, and the repeat is complete for L of 16 or more.
     - ``tb_formatter`` (restart in slice 0 at L = 8 with no slice dropped, restart with L = 16 with every started slice repeated; the previous rule gives 60 passed, 6 failed). Top-level ``link_faults``: 322 passed, 0 failed, PRODUCTS_DROPPED 0, slices 1 to 7 of long integration 0 on the redundant link after the failover (same run record).
   * - T6
     - After an external reset the first interval starts on the default set, and the FFT_SHIFT of the commit that follows takes effect from frame 7 of that interval, unmarked. The interface note applies a committed set at the next interval start, while the specification latches FFT_SHIFT per FFT frame.
     - minor
     - Fixed by a mark: the first FFT frame with a new FFT_SHIFT carries the tap-change mark, so the interval that holds it is marked and left out of the products. Both documents now say that FFT_SHIFT takes effect at the next frame and marks that interval.
     - Top-level ``reset_ext``: 172 passed, 0 failed. The testbench logs every change of the shift at the FFT output, and the interval holding that frame (frame 7 of interval 0 after the reset) must carry the mark. Without the mark the same testbench gives 169 passed, 3 failed, the mark check among them (same run record).
   * - F1
     - The capture's deskew copies masked a flipped bit but had no disagreement flag, so TMR_CORRECTIONS never counted them (78 flips, none counted).
     - minor
     - Fixed: ``capture_settings`` flags a disagreement, crossed to ctrl25 and counted.
     - Fault campaign ``fault_full``: 9,143 passed, 0 failed after the fix, 3 failed before (run record "Fault campaign").
   * - F2
     - Tap words 1,023 and 1,024 come back on the other port one cycle after a read, before the remembered word is compared, so an uncorrectable one was reported twice and TAP_UNCORRECTABLE rose by 2.
     - minor
     - Fixed: a word reported in a cycle counts as known in the compare made for the next.
     - Fault campaign ``fault_full`` as above.
   * - F3
     - In the memory part of the full campaign, one double error deposited into a standby Stokes word as the sweep issued it gave no uncorrectable count, and STOKES_UNCORRECTABLE came out one short. The campaign had put a single error into word 0 of bin 0 after the previous sweep pass, and the first double error of the next pass went into the same word before the sweep read it. Three flipped bits (data bit 0, check bits 0 and 1) give a zero syndrome with odd parity, which the code takes for a flip of its parity bit, so the sweep counted a corrected error and wrote data bit 0 back wrong. The checker matches pulses by their windows, so the miss was reported on the last deposit of the pass, the count word of bin 4.
     - minor
     - None in the RTL, because three flipped bits lie beyond the code. The campaign must not put a second error into a word before the sweep has read the first one, for example by depositing the sweep errors from bin 5 on.
     - dsp72 core directed test ``deposit``: the five double errors deposited at the sweep after an interval start, the count word of bin 4 six cycles after the start among them, give five uncorrectable counts, and in the campaign's order four uncorrectable and 20 corrected counts, with data bit 0 of word 0 of bin 0 read back wrong. The full campaign was not run again.
   * - H1
     - The held shadows of the first version were repaired by the control domain sending the set again every 2^17 ctrl25 cycles. An upset in the single-copy handshake registers (``hold_data`` before the capture, ``dst_data`` after it) during such a refresh was loaded into all three shadow copies (bit 90 of the dsp72 set, wrong for 1,054 dsp72 cycles until the next forced refresh, with no correction flagged; ``long_length`` 1,088 for 64 from ``hold_data`` bit 20).
     - minor
     - Fixed before the change landed: there is no refresh, and the shadow copies take the group's vote on every edge without a new set. The handshake registers carry a set only when it is committed or requested, as before the change.
     - ``tb_config_link`` (control note): one copy of each shadow flipped, the set voted on every edge, the copy rewritten on the next edge and the correction flagged once.
   * - H2
     - Three upsets in different copies of one held shadow before its repair were masked but counted once, because the flag rises only when the copies start to disagree.
     - minor
     - Only the bank records are held now, and the specification (Triplicated state) states that a second upset in a record before the first is repaired is not counted.
     - None. The count is not a protection.
   * - H3
     - The repair times first stated did not hold in every state. A single-copy refresh flop upset at its pulse doubled the shadow bound, no refresh ran while ctrl25 was held in reset, and a record is not written while no interval starts (lost ADC clock, no set loaded), so its upset stays.
     - minor
     - Every group but the records repairs on the next edge in every state. For the records the specification states that none is read while none is written, and that a record is written before each interval that reads it.
     - ``tb_config_link`` as in H1. The repair of a record by its next write is not yet covered by a test.
   * - H4
     - ``tb_dsp72`` undoes a flip in a record copy before the next one and claimed that the repair by the rewrite was tested at the top level, where no test names the records, and the campaign's tap undoes flips in held copies too.
     - minor
     - The comment now says that the repair is not checked there. A campaign case that leaves a record copy flipped until the next write of its bank is to be added.
     - Not yet built.
   * - I1
     - ``event_crossing`` and its uses in the top level. Cases worked: pulses in consecutive cycles, a pulse in the cycle of a take, bursts longer than the round trip, both counts at saturation, a reset of either side alone in mid-handshake, the adc clock stopped just after a take with the adc reset 640 ns later or at once, and single flips of the request and the acknowledge. Every count arrived once, and only what the specification (Resets, Clock-domain crossings) allows was lost: the source count at a source reset, the word in flight at either reset, the destination count at a destination reset. A flipped request repeats the last word (6 pulses), and a flipped acknowledge repeats one word and loses the next (2 pulses for 6), as the specification (Triplicated state) allows for single-copy counts. Finding: CAPTURE_ERRORS takes three crossings (``capture_error_cross``, ``spectrum_lost_cross``, ``capture_slip_cross``), while the control note (Register rules) names two and the crossing table of the specification lists capture errors and lost spectrum words only.
     - minor
     - The control note and the crossing table are to name the slips found by the front end. No RTL change.
     - ``tb_event_crossing`` checks bursts, saturation, each reset alone and the first cycle after it, but after a source reset only that nothing is doubled. ``tests/ctrl/run_failover_cases.sh``, step ``event_crossing_cases`` (``tb_event_crossing_cases``): stopped clock and flips, 9 passed, 0 failed, and 2 passed, 7 failed with the edge detect of ``cdc_handshake`` removed. The document finding has no test.
   * - I2
     - Formatter repeat after a failover. Cases worked, at the formatter's own pulse timing: a failover in slice 0 at L = 8 and 16, in slice 7 at L = 8 and 16, two in one set at L = 128 (in slice 2, then in the repeat of slice 1), and one in the cycle of the long-integration swap, one cycle before it and four after it. In each, every new slice was written once in slice order with the slice, long-integration number, L and length of the interface note, the repeats followed in slice order, and a repeat was given up only at the swap with no turn left (repeats sent: 0, 1, 0, 8, 2 + 8 and 0). A repeat in flight at the second failover finishes and is repeated again. Finding: the link is out for LINK_TIMEOUT or CREDIT_TIMEOUT (10 ms by default) before the switch, and the science FIFO does not drain. A slice that finds no room at its interval start starts after the next ``interval_ready`` and takes that interval's turn, because ``product_turn`` is one bit, so at L = 8 the last slices of the set are dropped and counted. With diagnostics on and the outage from slice 1, 3 slices are dropped at M = 96, 2 at M = 128 and 6 (and 2 flags packets) at M = 64, none at M = 192, 256 and 384. The specification (Links and failover, Link budget) says that a failover never drops a product. The requirement of at most one long integration is met.
     - minor
     - Proposed, not applied: owed product turns are counted (at most 8), so the set catches up after the outage with more than one slice in an interval. This changes the control note's rule of one product slice per interval, whose check in ``tb_formatter`` then fails once. Otherwise the specification must limit the claim to outages that the FIFO reserve covers.
     - ``tb_formatter`` covers slice 0 at L = 8 and a restart at L = 16, not slice 7, two failovers or the swap. Top-level ``link_faults`` and ``credit_failover`` fail over after a CREDIT_TIMEOUT of 40 us (``link_faults`` also after a LINK_TIMEOUT of 10 us), so the outage case is not reached. ``tests/ctrl/run_failover_cases.sh`` (``tb_formatter_failover``): step ``formatter_repeat`` 47 passed, 0 failed, and 40 passed, 7 failed with one slice too few in the repeat list. Step ``formatter_outage`` 8 passed, 2 failed on this RTL (a listed miss), 10 passed, 0 failed with the proposed change.
   * - I3
     - Capture stream and front-end realignment. Cases worked in ``pfb_frontend``: a word refused by the capture FIFO, a word lost after the capture without the gap bit, a repeated word, a repeated frame start, two slips in one frame (a refused word and then a repeat while dropping, and two losses without the gap bit), a refused word in refill frame 3 after hold, and an adc reset just after the last word of a frame. In every case the frame in progress was cut after the words taken (1,000, 500, 1 and 300), the next frame began on the first word of the phase, exactly seven refill frames were marked and the following ones were whole and clean, and a restart on a frame start cut nothing. A slip in the last frame of an interval marks it through the dsp72 word count and the next interval through the refill. Findings: (a) the specification (Capture stream) says that a repeated word is not counted, but the front end counts every slip found from the index alone in CAPTURE_ERRORS (``slip_found``), and ``capture_slip`` expects that count. (b) A second slip without the gap bit while the front end drops to the boundary is not counted (a repeat while dropping gave 0, two unflagged losses 1), because the index is not compared while dropping. (c) A slip in the refill after a clock return starts the refill again, so 10 frames are marked before the first clean one, more than the seven that the sequencer passes over, and the first interval after the return is marked. (d) By the FFT unit note, not run here, an early frame start also marks the two frames before it, so a slip in the first frame of an interval marks the interval before as well.
     - minor (a), note (b to d)
     - (a) The Capture stream section is to say that the front end counts a slip found from the index alone once. (b) to (d) are to be stated in the specification (Capture stream, Loss and return of the ADC clock), where it is now silent. No RTL change.
     - ``tb_pfb_frontend`` covers cuts, grid and marks for a lost word, a repeat, five lost words, a lost frame and a restart, but leaves ``slip_found`` unconnected. Top-level ``capture_slip`` (listed miss) places its two slips in frame 8 of an interval and checks the counts and marks, and ``reset_adc_midframe`` an adc reset in mid-frame. The dsp72 core testbench (F10, case a) covers a cut last frame of an interval at the dsp72 port. ``tests/pfb/run_capture_slips.sh`` (``tb_capture_slips``): 14 passed, 0 failed, and 13 passed, 1 failed when the front end also counts slips with the gap bit. (b) and (c) are printed there but not checked, and (d) has no test.
   * - S1
     - A commit of SCIENCE_CTRL in mid-interval (diagnostics off one interval ahead of M = 192 in a first plan of ``settings_full``). The formatter took the bits when the commit reached dsp72 and cleared the diagnostic slices still pending from the interval before: 8 of 24 due slices arrived with DIAG_DROPPED at 0, while the interface note (Configuration) applies the committed set at the next interval start and the model gates each interval by its own set.
     - serious
     - SCIENCE_CTRL is latched into the bank record with the interval's other settings, and reaches the formatter with the interval information (flags and diagnostics) and the long-integration information (products, by the set of its last interval). The formatter keeps no copy of it and never clears slices already due.
     - Top-level ``science_switch`` (ten commits early, in mid-interval and just before an interval start): 390 passed, 24 failed on release 1.0, 409 passed, 0 failed with the fix. ``tb_formatter`` directed cases (diagnostics off with 7 slices pending, products off during a set and on again) and the dsp72 unit case, which switches SCIENCE_CTRL in mid-interval and on the last word before an interval start.
   * - L1
     - A reply rewound inside its release guard. In the cycle after the rewind the link manager picked the next packet from FIFO heads that still showed the queue from before it, so the reply went out whole on the link of the housekeeping packet queued behind it and was not reported as dropped.
     - serious
     - The next packet is chosen into registers and started from IDLE a cycle later, and a FIFO's head copies read as empty while its rewind goes out. A packet restarts 7 cycles after a rewind instead of 3 (link unit note).
     - ``tb_spw_links``: the rewound reply's check gives 58 passed, 1 failed on release 1.0 and passes with the fix (97 passed in the link unit run). The protocol models were not extended with this case.
