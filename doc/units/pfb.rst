Polyphase front end
===================

``pfb_frontend`` filters both channels with the 8-tap, 2,048-branch polyphase filter bank of the specification. It takes one H and V sample pair per valid cycle and gives one H and V output pair 21 cycles later. One frame counter (p = 0 to 2,047) serves both channels, so H and V stay sample-aligned. The pipeline never stalls. Every register stage runs every cycle and carries a valid bit, gaps in ``in_valid`` pass through as gaps on ``out_valid``, and only the counters and the delay-line writes advance on a valid sample.

Each channel has its own tap RAM (``pfb_tap_bank``) with SECDED, a pending-write queue and two read pipelines (``pfb_tap_read``). One delay line of seven frame memories holds both channels (``pfb_delay_ram``), and each channel has eight multipliers and an adder tree (``pfb_filter``). A map of the reported uncorrectable words (``pfb_report_ram``) serves both channels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - dsp96 clock and its reset (asynchronous assertion, synchronous release)
   * - ``hold``
     - in
     - ADC clock lost: the data path is held in reset
   * - ``in_valid``, ``in_h[11:0]``, ``in_v[11:0]``
     - in
     - sample pair, two's complement
   * - ``in_index[10:0]``, ``in_gap``
     - in
     - frame index and gap bit of the capture word (specification, section Capture stream)
   * - ``out_valid``, ``out_frame_start``, ``out_h[17:0]``, ``out_v[17:0]``
     - out
     - filter bank output y[p], frame start on p = 0
   * - ``out_corrupt``, ``out_tap_change``
     - out
     - frame marks, on the last word of the frame (p = 2,047) only
   * - ``upload_valid``, ``upload_channel``, ``upload_addr[10:0]``, ``upload_data[63:0]``, ``upload_ready``
     - in, out
     - tap word upload (channel 0 H, 1 V), data as in the tap RAM word without its code
   * - ``upload_active``
     - in
     - tap-upload active level (TAP_CTRL bit 8)
   * - ``tap_corrected``, ``tap_uncorrectable``
     - out
     - pulse per scrub queued, pulse per uncorrectable word reported
   * - ``tap_error_channel``, ``tap_error_addr[10:0]``
     - out
     - word of the last pulse, held until the next
   * - ``parity_error``
     - out
     - pulse in the cycle after a failed delay-line check
   * - ``tmr_corrected``
     - out
     - pulse for a cycle in which a copy of the tap queue or the staging register disagreed (see Protected state)
   * - ``inject_tap``, ``inject_mask[71:0]``, ``inject_parity[1:0]``
     - in
     - fault injection (see Fault injection), tied to zero in the flight image

Data path
---------

Cycle 0 is the cycle in which a sample is accepted (``in_valid`` high, ``hold`` and ``rst`` low, and not dropped by the frame alignment below). The sample takes p from the frame counter.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - sample accepted, p assigned
   * - 1
     - sample registered, delay memory 0 read and written at p
   * - 2k + 1
     - delay memory k (k = 0 to 6) read and written at p
   * - 2k + 3
     - word of memory k caught in a register, copied into memory k + 1
   * - 2k + 4
     - word of memory k zeroed if unused, parity checked
   * - 12
     - tap RAM read, port A word p, port B word 2047 - p
   * - 14, 15, 16
     - raw words registered, syndrome registered, corrected taps registered
   * - 16
     - samples and corrected taps in the input registers of the multiplier blocks
   * - 17
     - products in the output registers of the multiplier blocks, frame marks gathered
   * - 18, 19, 20
     - adder tree (8 to 4, 4 to 2, 2 to 1), exact 31-bit sum
   * - 21
     - rnd(sum, 10) saturated to 18 bits, ``out_valid``

The latency from ``in_valid`` to ``out_valid`` is therefore 21 cycles for every sample.

Memory k holds frame m-1-k. It is read before it is written. The word read is caught in a register of its own, because the EBR output without its output register is slow (4.85 ns clock to output in the nextpnr model), and copied from there with fresh parity into memory k + 1. A cycle later it is checked and delayed to cycle 16. A word of memory k is replaced by zero when fewer than k + 1 frames have been accepted since the last reset or hold, so the first seven frames use zero for the missing samples. A word that is copied on before it is zeroed stands for a frame before the reset, and it is zeroed again wherever it is read. The H and V samples of one p share a 26-bit word {parity_v, v, parity_h, h}, so each memory is 2,048 x 26 in three EBRs.

Tap k multiplies the sample of frame m-7+k. Port A gives taps 0 to 3 (word p), and port B gives taps 7 to 4 (word 2047 - p holds tap 7 in bits 15 to 0). Tap 7 meets the input sample, tap 6-k meets the word of memory k.

Tap RAM and read pipeline
-------------------------

Each channel's tap RAM is 2,048 words of 72 bits in eight DP16KD (2,048 x 9), both ports in READBEFOREWRITE mode. Its initial contents come from ``rtl/pfb/pfb_taps.hex`` (parameter ``TAP_FILE``). Port A reads ``read_address`` and port B its complement in every cycle. When a sample is at cycle 12, ``read_address`` is its p. In every other cycle (a gap in the input, no input at all, or hold) it is the previous address plus one, so the reads sweep the RAM whenever samples do not arrive. The choice is made a cycle ahead from the valid bit of cycle 11 and ``hold``. Each tap RAM has its own registered copy of the address for each port (port B holds the complement), together with the two candidates for the next address (p of the sample at cycle 11, and the address plus one). The copies carry the keep attribute so that synthesis does not merge them across the channels.

Every read is checked, except the one in the first cycle after reset. For the stale mark (see Pending writes), the word address of each pipeline stage is compared in every cycle with the next cycle's address of both ports, so a write in the next cycle is only gated with the registered result. Each port's read pipeline takes the word the cycle after the read (r + 1), registers it (r + 2), registers the syndrome and overall parity (r + 3), and registers the corrected data with its outcome (r + 4). The check is split over two cycles because ``secded_dec`` in one cycle (XOR trees, a compare on a carry chain and the correction) takes 8.5 ns after routing. The split gives the outcome of the specification's table, and in simulation every checked read is compared with ``secded_dec``. Cycle r + 4 of a sample read is its cycle 16. The corrected taps enter the multiplier input registers at the same edge as the outcome register, straight from the correction logic.

While samples arrive, every word is read twice per frame through the check, which is its scrub, and a gap only adds reads. Without samples the sweep reads every word at least once in every 2,048 cycles. In both cases a single-bit error is written back at the next visit of its word after its scrub is queued, so within two frames or two sweeps of the upset when the scrub slot of its channel is free, and one frame or sweep later for each scrub ahead of it.

Pending writes
--------------

Each channel has a queue of four slots. A slot holds a word address, a 72-bit codeword and an upload bit. Slots 0 to 2 take uploads and fault writes, and slot 3 takes scrubs. No write stalls a read. A queued write rides on a read of its word.

Uploads enter as follows:

* The port takes an upload (``upload_valid`` and ``upload_ready`` high) in cycle a, encodes it (SECDED over ``upload_data``) and stages it.
* ``upload_ready`` is a registered bit, low while ``rst`` is high. It is set for cycle a + 1 when no upload is taken in cycle a and each channel has either two free upload slots, or one free upload slot and no staged upload, in cycle a. The port therefore takes at most one upload every two cycles, and a staged upload always finds room.
* In cycle a the upload address is compared with every queued entry of its channel that is not written in cycle a, and with the scrub granted in cycle a, if any. At the end of cycle a + 1 the staged upload is loaded into the matching slot (merge), which takes its codeword and upload bit, or else into the lowest free upload slot. A fault write is an upload with the upload bit clear.

Scrubs enter as follows. For a checked read in cycle r of word w by either port:

* The read is stale if a write to w is performed, or is due and held back, in any cycle from r to r + 4.
* In cycle r + 4 the read makes a scrub request if it is checked, its word had a single error, it is not stale, and w is not blocked. The word is blocked if a slot holds w, a staged upload has address w, the port takes an upload for w in that cycle, or a registered request of either port of the channel (from a read one cycle earlier, granted or dropped in this cycle) names w. The request is registered.
* In cycle r + 5 a registered request is granted when slot 3 of its channel is free, for port B when port A of the same channel has no request up, and for channel V when no V pulse of ``tap_corrected`` is owed (see Error reports). The granted scrub is loaded into slot 3 with the re-encoded corrected data. A request that is not granted is dropped. The two channels grant independently, so up to two scrubs are queued in one cycle.

A slot is written as follows. In every cycle the queue compares each slot with the next cycle's ``read_address`` and its complement, so the compare is a cycle ahead of the write. Both candidates for the next address are registers, each is compared with every slot, and the sweep choice selects the result, so the registered match of a slot depends on no counter logic in the same cycle. A slot is written in cycle c by the port that reads its word in cycle c, provided the slot already held the same entry in cycle c - 1 and was not written then, and the parity of the port's address register holds (see Protected state). The slot is freed at the end of cycle c, unless an upload is loaded into it at the same edge. An entry loaded at the end of cycle c is therefore written at the first read of its word from cycle c + 2 on. The read in the write cycle returns the old word (read before write).

These rules give the following properties:

* The queue holds at most one entry per word. An upload compares against the queue and against the scrub granted in the cycle it is taken, and no other upload is staged in that cycle. A scrub is loaded only if no entry for its word exists or is on its way.
* An upload cancels a queued scrub of its word, because it merges into slot 3 and replaces its word. This includes an upload taken in the cycle in which the scrub is granted.
* A scrub is dropped if any write to its word was performed at or after the read that found the error. Writes in cycles r to r + 4 make the read stale. A write in cycle r + 5 can only come from a slot that was valid in cycle r + 4, which blocks the request. From its loading on, the scrub is the only entry of its word, and the only write that can meet it is an upload, which replaces it. The queue therefore needs no cycle stamp. The stale bit of the read stands in for it.
* Dropping a scrub is always safe, because the word is read again within one frame or one sweep, and the error is found again. A second upset in a channel waits one visit for each scrub ahead of it in slot 3.

Two ports never read one word in the same cycle, because w = 2047 - w has no solution. Each port writes at most one slot per cycle. Both ports may write different slots in the same cycle.

A reset empties the queue and the staging register, so an upload that was taken but not yet written is lost, and the host must repeat the uploads that were in flight at a reset of dsp96. Hold does not touch the queue.

Protected state
---------------

The queue state, the ahead and fresh bits and the staging register are triplicated with ``tmr_group``, so a single upset there is outvoted and counted. Registers that are used only on the safe side are kept twice instead, and the two read addresses carry a parity bit, because a triplicated RAM address would put a voter in front of every EBR address pin. ``tmr_corrected`` ORs the correction flags of the five groups with every disagreement of the kept pairs and every address parity failure, registered.

.. list-table::
   :header-rows: 1

   * - Registers
     - Instance
     - Bits
     - Protection
   * - slot valid, upload, merge choice, slot address
     - ``bank_h.u_queue``, ``bank_v.u_queue``
     - 56 each (4, 4, 4, 44)
     - triplicated
   * - ``upload_ready``, staged channel bits, staged upload bit, staged address
     - ``u_staging``
     - 15 (1, 2, 1, 11)
     - triplicated
   * - ahead bits of both ports, fresh bits
     - ``bank_h.u_ahead``, ``bank_v.u_ahead``
     - 12 each (4, 4, 4)
     - triplicated, loaded on every edge
   * - scrub requests
     - ``bank_h``, ``bank_v``: ``request5_a`` and ``request_copy_a``, ``request5_b`` and ``request_copy_b``
     - 2 each, kept twice
     - a request is raised only when both copies agree, and dropping a request is safe
   * - port addresses
     - ``bank_h``, ``bank_v``: ``address_a`` with ``parity_a``, ``address_b`` with ``parity_b``
     - 11 + 1 each
     - a write is held back, and its slot kept, in a cycle with a parity failure, and the stale marks take the held-back write
   * - queued and staged codewords
     - ``slot_code``, ``staged_code``
     - 72 per slot
     - single copy, SECDED of their own, checked at every read of the word they are written to

The following stay single copies, and a single upset in them changes no tap word:

* The scrub word addresses and codewords (``address5_a``, ``code5_a`` and those of port B) and the read pipelines are used only after a corrected read, so a wrong scrub needs a second upset.
* A flipped report bit or a flipped register of the report map's pipeline (operation, word, forwarded bits, wipe count) repeats, delays or drops a ``tap_uncorrectable`` report. The frame marks come from the read itself.
* The report map carries even parity per word. A word that fails it counts as unreported and is written back with fresh parity by the same operation, so a single upset in the map can only repeat a report. The parity failure is not counted. The map is not swept, so a second upset in the same word before its next operation can pass the parity and hide a report of that word until the next write to it.
* ``owed_v`` and its address can lose or add one ``tap_corrected`` pulse.
* An upset in the read address, the frame counter or the sample and tap pipelines spoils the outputs in flight, as in every data path. An upset in the tap-change window or the corrupt-mark pipeline can drop one frame mark.
* An upset in the expected index or the resync bit makes a slip, which cuts a frame and refills the delay line, so its frames are marked. An upset that clears the locked bit fixes a new grid at the next sample with the same marks, and one in the phase moves the grid at the next slip. The frames after either are whole frames on a grid shifted against the ADC's count.

The ahead and fresh bits decide the cycle of every performed write. Kept twice, with a write needing both ahead copies and no fresh copy, an upset could hold an upload back to the next visit of its word, one frame later, and change the products of that frame. They are therefore a held group loaded on every edge, whose vote alone decides the write.

Error reports
-------------

``tap_corrected`` pulses in the cycle after a scrub is granted (r + 6), with ``tap_error_channel`` and ``tap_error_addr`` giving its word. When both channels queue a scrub in one cycle, the V pulse is owed and follows in the first later cycle in which H queues none, and V queues no scrub while its pulse is owed. It counts write-backs, so an upset found by both ports of a frame counts once. An upset on a word that an upload overwrites before its scrub is queued is corrected in the data but not counted.

``tap_uncorrectable`` gives one pulse per uncorrectable word, with the word on ``tap_error_channel`` and ``tap_error_addr``. A word is reported once, and again only after a write has been performed to it, for any number of bad words in either channel. When a correction and a report fall in the same cycle, the error outputs name the uncorrectable word.

The report map holds a reported bit per word and channel. It is 2,048 words of {parity, V, H} in one DP16KD, with one read port and one write port. A read of word w in cycle r is a report candidate when it is checked, uncorrectable and not stale, and in cycle r + 4 no write to w is queued (upload, fault write or scrub), staged or taken at the upload port. The candidate is registered in cycle r + 5. One operation per cycle starts on the map in the next cycle, in this order of priority:

* a clear of the staged upload's word and channel (the upload was taken in the cycle before),
* a lookup of the port A candidates, for H and V at once, since both banks read the same word,
* a lookup of the port B candidates.

An operation reads the map in its first cycle (r + 6 for a lookup). The map word is registered two cycles later (r + 8), where the operation decides and writes the word back with fresh parity, and ``tap_uncorrectable`` pulses in the cycle after (r + 9). A lookup reports H when the H bit is clear and sets it. It reports V when the V bit is clear and H is not reported in the same cycle, and only then sets the V bit. A clear clears the bit of its channel. The two writes that an operation's read can miss, those of the two operations before it, are forwarded from registers, so the operations act in their order.

A candidate that gets no operation is dropped, and the word is looked up again at a later read. Port A reads every word once per frame or sweep and gives way only to a clear. A bad word is therefore reported at the latest by the first port A read after it went bad that is a candidate, or by the next one when the other channel reported the same word in that cycle, unless a clear took the cycle of that lookup. A port B candidate that loses, or a V report that waits for H, is at most one frame or one sweep late.

The clear of an upload starts two cycles after the port takes it. Every read made five or more cycles before the take has started its lookup by then or was dropped, and every later read of the word is not a candidate while the write is pending, or is stale. A read after the performed write starts its lookup at least eight cycles after the clear. The first report after the write therefore concerns the new word, so an upload of a bad codeword (a fault write with two mask bits) is reported again, and an upload of a good word rearms the report for a later error. A scrub write does not clear the bit. It can meet a reported word only after a third upset in that word has made it look correctable.

An uncorrectable word that an upload replaces before any of its lookups is made is never reported, although the frames that read it are marked corrupt.

Frame marks
-----------

``out_corrupt`` and ``out_tap_change`` are asserted only on the last word of a frame (p = 2,047) and are zero on every other word. The consumer ORs them over the frame.

A frame is marked corrupt when any of these holds:

* it is one of the first seven frames after a reset or hold,
* an uncorrectable tap word was read for one of its samples (either channel, either port),
* a delay-line check failed for one of its samples, or for a sample of one of the six frames before it.

A stored sample is read once from each of the seven memories, in the seven frames after its own. A failed check is found at the first read after the upset, and the copy into the next memory gets fresh parity, so later reads pass. Marking the six frames after the one with the failed check covers every later use of the sample. It marks up to six frames too many when the upset was in a later memory.

A frame carries the tap-change mark when ``upload_active`` was high, or an upload write was performed into either channel's tap RAM, in any cycle of its window. The window of frame m runs from the cycle after the tap read of the last sample of frame m-1 through the tap read of the last sample of frame m (cycle 12 after that sample was accepted). The window of the first frame after a reset or hold starts in the first cycle without ``rst`` or ``hold``. Every tap read of frame m lies in its window, so a frame whose reads saw two versions of a word is always marked. Fault writes and scrubs do not set the mark.

Frame alignment
---------------

The frame counter follows the frame grid of the capture stream. The first sample after ``rst`` or ``hold`` starts frame 0, and its ``in_index`` is kept as the phase of the grid. The counter then expects ``in_index`` to step by one from sample to sample, without ``in_gap``. Gaps in ``in_valid`` do not matter, because the index travels with each word.

A sample with ``in_gap`` or an unexpected index is a slip. It restarts the fill count, so the next seven frames use zero for every older sample and are marked corrupt, exactly as after hold. If its index equals the phase it starts frame 0 of the new fill at once. Otherwise it is dropped, and so is every sample after it until one whose index equals the phase. A frame in progress at the slip ends without its last word, so it carries no marks from the front end, and its next frame start reaches the FFT early. The slip test compares the FIFO's registered output with two registers (the expected index and the phase), so no adder lies on its path and no cycle of latency is added.

The tap-change window and the frame marks of a cut frame carry over into the next frame, so an upload or a parity failure during a cut frame marks the first refill frame, which is corrupt anyway.

Hold and reset
--------------

``hold`` is synchronous. While it is high, no sample is accepted, samples in flight are dropped, the frame counter and the fill count return to zero, the frame grid is forgotten, and the frame marks are cleared. The tap RAMs, the queues, the upload port and the error reports keep running, and the sweep reads every word at least once in every 2,048 cycles (82 us at 25 MHz), as it does whenever no samples arrive. The first sample may be accepted in the first cycle with ``hold`` low, and it starts frame 0.

``rst`` clears everything except the RAM contents and is asserted asynchronously. ``upload_ready`` is low while ``rst`` is high. A sample and an upload are taken in the first cycle after ``rst`` falls. A frame cut off by ``rst``, ``hold`` or a slip ends without its last word, and the next output word is a frame start.

The report map is wiped in the 2,048 cycles after ``rst`` falls, and no lookup is made meanwhile. Every uncorrectable word is therefore reported once more after a reset, at its first port A read after the wipe.

Fault injection
---------------

.. list-table::
   :header-rows: 1

   * - Input
     - Effect
   * - ``inject_tap`` with an upload
     - the upload is a fault write: its codeword is SECDED(``upload_data``) XOR ``inject_mask``, it takes the queue like an upload, and it sets no tap-change mark
   * - ``inject_parity[0]``, ``inject_parity[1]``
     - the sample pair accepted in that cycle is stored in memory 0 with its H (bit 0) or V (bit 1) parity bit inverted

A fault write with the current taps of a word and one or two mask bits set makes a single or double error in that word without changing its taps. It lands at the first read of the word at least three cycles after it is taken. An inverted parity bit is found in the next frame, pulses ``parity_error`` once and marks that frame and the six after it.

Resources and timing
--------------------

The full image stretched the routing of the front end by about 1.8 times, so the unit is timed out of context against 160 MHz. With the triplicated queue (the run record of the front end, run 8) it uses 5,122 LUT4, 264 CCU2C, 4,969 flip-flops, 37 DP16KD and 16 MULT18X18D, and reaches 132.8, 131.7 and 129.8 MHz on seeds 1, 2 and 3. It therefore meets the 128 MHz unit target on all three seeds and misses the 160 MHz target on all three. Every worst path now runs from a voted copy of a slot address or valid bit through the slot compares into a copy of the same group. The cross-channel scrub grant is gone, because each channel grants its own scrubs into its own scrub slot. These figures predate the triplicated ahead and fresh bits, which put a vote between those registers and the RAM write enables, and the unit has not been placed and routed again since.

With the report map, ``runs/pfb/ooc.sh`` gave 130.2, 124.6 and 126.2 MHz on seeds 1, 2 and 3, with 5,052 LUT4, 270 CCU2C, 5,059 flip-flops, 38 DP16KD and 16 MULT18X18D. The RTL before it, with one remembered word per channel, gave 124.2, 116.8 and 111.0 MHz in the same session (5,140 LUT4, 5,020 flip-flops, 37 DP16KD), so these runs no longer reproduce the figures above, and the 128 MHz unit target is met on seed 1 only. The worst paths still run through the tap queue (8.02 ns on seed 2, into a copy of ``bank_v.u_queue``). The latest report map endpoints on seed 2 arrive at 6.33 ns (the enable of ``tap_error_addr``) and 6.31 ns (``stored3`` from the EBR output), from a run with the detailed timing report read by ``flow/endpoints.py``.

Each multiplier is a MULT18X18D with its input and output registers (``pfb_multiply``), instantiated because Yosys does not pack registers into the block. nextpnr does not time the path between the two internal registers. In simulation ``pfb_multiply`` is a behavioral model with the same two registers, so the instance and its parameters are checked only by synthesis.

The input ports are not timed out of context, and the top level should drive ``upload_*`` and ``hold`` from registers. ``in_index`` and ``in_gap`` come from the read register of the capture FIFO.

With the frame alignment, the synthesis of ``runs/pfb/ooc.sh`` placed and routed on seeds 1, 2 and 3 gave 124.9, 129.5 and 122.9 MHz. The front end without it, synthesized and placed the same way from the RTL before the change, gave 123.4, 117.8 and 128.8 MHz, so the 132.8, 131.7 and 129.8 MHz of run 8 no longer hold for either, and the 128 MHz unit target is met on one seed of three. Every worst path runs from the tap queue (a voted slot copy or an ahead bit) to a scrub request, a queue copy or a report bit, and the worst endpoint of the alignment logic (``fill_stage[1]`` through the slip test) arrives at 6.39 ns on seed 1 (``flow/endpoints.py`` on a run with the detailed timing report).

Verification
------------

``tests/pfb/run.sh`` lints the unit with Verilator and runs ``tests/pfb/run_tests.py``. The script writes a stimulus per test, replays it through ``tests/pfb/tb_pfb_frontend.v`` under Verilator and compares the log with ``tests/pfb/reference.py``. The reference computes every output word from the specification's formula and SECDED code, and the write times, fill frames and marks from the rules above. Every output word is compared bit for bit with its cycle, and the tap RAM contents at the end of each test are compared with the reference (single-bit errors must have been written back). Random taps with full-scale values are used, and the committed prototype is run once. ``tmr_corrected`` must stay low in every test that flips no register. The netlist check of the triplicated groups (``tools/check_tmr_groups.py`` with ``tests/pfb/tmr_groups.txt``) runs in ``runs/pfb/ooc.sh`` after synthesis, outside CI.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - latency
     - 21 cycles from ``in_valid`` to ``out_valid`` for every sample
   * - stream with gaps and a reset
     - 18 frames, 10 to 20% gaps, full-scale bursts (saturation seen), a reset in mid-traffic with an upload queued, a sample and an upload in the first cycle after reset, 7 fill frames after each reset
   * - single-bit upsets
     - five upsets in data, Hamming and parity bits of both channels, and word 600 of both channels found by the same read, outputs unchanged, one ``tap_corrected`` per upset with its word (the V pulse of word 600 one cycle after the H pulse), words clean afterwards
   * - double-bit errors
     - two words with two errors in each channel (H 300 and 1151, V 1900 and 147, which port B reads with 1900), frames that read them are corrupt, one report per word, a reload clears it and a second error on the reloaded word is reported again
   * - R4 scrub and upload on one word
     - upset on word q, then an upload of q taken from 8 cycles before to 40 cycles after the read that finds the upset, both channels, and on words 1023 and 1024 an upload written by the other port one cycle after that read, the RAM holds the upload at the end in every case
   * - tap-change marks
     - 27 uploads in mid-run with and without ``upload_active``, marks equal the reference, and every frame whose first and last tap reads straddle an upload write is marked
   * - parity
     - inverted parity in frames 0, 9 and 15, pulse cycles and corrupt frames as above
   * - hold sweep and refill
     - single and double errors made during hold are found and the single one written back before hold ends, seven fill frames after hold
   * - queue full
     - with the input running, three uploads to words far from the read address fill the upload slots, ``upload_ready`` stays low until the first write, and the fourth is taken two cycles after it
   * - scrub without samples
     - ``hold`` low and no samples for 8,192 cycles, single-bit upsets made in both channels 700 and 1,024 words from the read address, each found and written back within 3 x 2,048 + 16 cycles of the fault write, one ``tap_corrected`` each, outputs after the restart as the reference
   * - register upsets
     - with uploads queued, one bit flipped in one copy at a time: a slot valid bit (1 to 0 and 0 to 1), a slot address bit, the staged ready bit and address bit, an ahead copy (0 to 1), a fresh copy, a request copy, and, in the cycle in which an upload write is due, the slot's ahead bit cleared in copy A of ``bank_h.u_ahead`` and its fresh bit set in copy A of ``bank_v.u_ahead``. Outputs, write cycles and taps equal the reference, and ``tmr_corrected`` pulses once per flip. With the group output taken from copy A alone, the two due-write flips move both uploads one frame later (5,524 and 5,624 instead of 4,771 and 4,671) and the test fails
   * - capture slips
     - after a reset, one lost word in mid-frame, a repeated word, the last five words of a frame lost, a whole frame lost (found by ``in_gap`` alone) and a capture that starts again on a frame start, with 10% gaps in ``in_valid`` in part. Every output frame start lies on index 0 of the grid, four frames are cut (300, 301, 2,043 and 1,000 words), and 42 frames are marked corrupt (seven after the reset and after each slip)
   * - prototype taps
     - nine frames with ``rtl/pfb/pfb_taps.hex``

On the RTL with the report map, ``tests/pfb/run.sh`` gave 13 passed, 0 failed, and its capture slips step 14 passed, 0 failed. The double-bit test with two bad words per channel, run on the RTL before the map, failed with 5, 7, 5 and 6 reports of the four words instead of 2, 1, 1 and 1.

On the RTL with the frame alignment, ``tests/pfb/run.sh`` gave 13 passed, 0 failed. The capture slips test was also run on a copy of the earlier ``pfb_frontend.v`` that takes the two new ports and ignores them, and it failed as it should: 4,543 unexpected output words, 36 frame starts off the grid, one cut frame instead of four and 7 marked frames instead of 42.
