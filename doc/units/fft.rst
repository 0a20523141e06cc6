FFT
===

Each channel has one ``fft2048``, a radix-2^2 single-path delay feedback (R2^2SDF) pipeline of the 2,048-point decimation-in-frequency FFT in the specification. It takes one real 18-bit sample per valid input word and gives one output word for every valid input word, in index order, of which it keeps the even indices (bins 0 to 1,023). Every register stage of the pipeline is free-running and carries a valid bit and the 11-bit index of its word. Only the delay lines are enabled by the valid bit, so gaps in ``in_valid`` pass through the pipeline unchanged and the data path needs no stall.

The unit is a chain of 22 blocks between an input register and an output register:

* stage s (``fft_stage``) is the butterfly of span L = 2048 >> s with a feedback delay line of L words,
* after stages 1, 3, 5, 7 and 9 a rotation (``fft_rotate``) multiplies the fourth quarter of each block by -j,
* after stages 2, 4, 6, 8 and 10 a twiddle multiplier (``fft_twiddle``) multiplies every word by W = exp(-2 pi i e / B).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - dsp96 clock and its reset (asynchronous assertion)
   * - ``shift[10:0]``
     - in
     - FFT_SHIFT, bit s-1 halves stage s, taken at each frame start
   * - ``in_valid``, ``in_frame_start``, ``in_data[17:0]``
     - in
     - filter bank output, frame start on sample p = 0
   * - ``in_corrupt``, ``in_tap_change``
     - in
     - frame marks, on any word of the frame
   * - ``inject_parity``
     - in
     - fault injection, see Fault injection
   * - ``out_valid``, ``out_frame_start``, ``out_bin[9:0]``, ``out_re[17:0]``, ``out_im[17:0]``
     - out
     - kept bins in index order, frame start on bin 0
   * - ``out_corrupt``, ``out_tap_change``
     - out
     - frame marks of the output frame
   * - ``parity_error``
     - out
     - pulse for each failed delay-line read, each failed count check of a line and each twiddle word taken for repair
   * - ``tmr_corrected``
     - out
     - a copy of a twiddle scrub slot started to disagree, not reset with ``rst``

Butterfly stages
----------------

A stage with span L sees its input index n. While bit L of n is clear, the word is written into the delay line, and the word that comes out of the line (the difference stored one half-block earlier) goes on. While bit L is set, the line gives a = x[n - L] and the input is b = x[n]. The stage sends a + b at once and writes a - b into the line, where it waits L words for its turn. The output index is therefore n - L, and the whole chain delays the index by 1024 + 512 + ... + 1 = 2,047 words.

The line stores the input word or the unrounded 19-bit difference, and rounding and saturation follow in the next register stage. This keeps the feedback loop to one adder and a multiplexer, which matters for the register lines of spans 1 and 2, where the word written is read again one or two valid words later. A word that leaves a stage before index L (the differences of the last half-block of the previous frame) is rounded with that frame's shift bit, because the shift belongs to the frame of the word.

The input of stage 1 is real, so its line and adders carry the real part only and its imaginary output is zero. This is exact, because rnd(0, d) and sat(0) are zero. The rotation after stage 1 then moves the real part of the fourth quarter into the imaginary part, and stage 2 onward are complex.

.. list-table::
   :header-rows: 1

   * - Stage
     - Span
     - Line
     - Storage
   * - 1
     - 1,024
     - 1,024 x 20 (19 data, 1 parity)
     - 2 EBR
   * - 2
     - 512
     - 512 x 40 (two 19-bit parts, 2 parity)
     - 2 EBR
   * - 3
     - 256
     - 256 x 40
     - 2 EBR
   * - 4
     - 128
     - 128 x 40
     - 2 EBR
   * - 5
     - 64
     - 64 x 40
     - 2 EBR
   * - 6 to 11
     - 32 to 1
     - 63 words of 38 bits in all
     - 2,394 registers, no parity

A line word with its parity is wider than one EBR port (18 or 36 bits), so each EBR line takes two blocks. Lines of 64 words and more use EBRs and lines of 32 words and less use flip-flops.

An EBR line reads two valid words ahead of use into a register with clock enable, and a second register with clock enable holds the word for the butterfly. The write lands one cycle after its valid word. A word is read DEPTH - 2 valid words after its write, so the write is always in place for spans of four and more.

Twiddles
--------

The twiddle multiplier of a pair with block size B takes e = j (b1 + 2 b2) from the index bits, as the specification defines them, and reads a table of B/4 entries {c[r], s[r]}, each 17 bits unsigned, at r = e mod B/4. The quadrant q = e div B/4 (0, 1 or 2) selects W:

.. list-table::
   :header-rows: 1

   * - q
     - wr
     - wi
   * - 0
     - c
     - -s
   * - 1
     - -s
     - -c
   * - 2
     - -c
     - s

``rtl/fft/gen_twiddles.py`` writes the tables into ``rtl/fft/fft_twiddle_rom.v``. It computes wr and wi with the specification's formula for every e that occurs, checks that the quadrant mapping above returns exactly those values, and stops if any value lies within 1e-6 of a rounding tie. The tables for B = 2,048 and 512 sit in EBR as (41,34) SECDED words of the project code, two EBRs each, and the three small tables are LUT logic. For the coded tables the script also checks the mirror rule c[r] = s[B/4 - r] for every word and the two words that are their own mirrors, {65,536, 0} at r = 0 and {46,341, 46,341} at r = B/8, which the module exports as constants. The CI test regenerates the file and compares it with the committed one, and the model comparison decodes every code word with the model's SECDED code.

The multiplier registers the table word, then W, then W again, then the four 18 x 18 products (one MULT18X18D each, with registered inputs and outputs), then the two 37-bit sums, then the rounded and saturated result, eight cycles in all. The product is computed for e = 0 too. The second W register carries no logic, so the placer can put it at the multipliers while the first stays at the carry chain that negates c or s. A coded table adds two registered decode cycles between the table word and W, so those two units take ten cycles.

.. list-table:: Coded table read, per unit
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - address: e, or in a cycle without a valid word the scrub address
   * - 2
     - EBR output, the code word
   * - 3
     - code word held
   * - 4
     - syndrome, check parity and stored data
   * - 5
     - corrected {c, s}, corrected and uncorrectable flags
   * - 6
     - W
   * - 7
     - W held at the multipliers

The scrub of a unit is the state machine below, with one slot. It is not reset with the FFT, so it runs while the FFT is held in reset. Cycle 5 of every read, valid or not, is looked at:

* a corrected word takes a free slot and is written back encoded at the next edge whose read address differs,
* an uncorrectable word takes a free slot for a rebuild. Words 0 and B/8 are written from the constants at once. Any other word waits for a read of its mirror B/4 - r, which the idle reads go to meanwhile, and is written as the mirror's {s, c}. An uncorrectable mirror frees the slot, and the word is found again,
* for three cycles after a write nothing is taken, because reads issued before the write carry the old code,
* a valid word whose table word is uncorrectable pulses a mark with the tag of its frame, which sets the frame's entry in the table of marks, as a parity error does.

``parity_error`` pulses once for each word that takes the slot, also while ``rst`` is held, because the scrub runs through the FFT reset. Failed delay-line reads pulse it only out of reset. The write waits while the same address is being read, because the EBR returns undefined data then. The specification derives the repair time (section Memories).

The slot's control is a voted triplicated group (``u_slot``), and its code word (``job_code``, 41 bits) is a single copy that is written to the table as it stands:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Kept as
   * - ``job``, ``job_rebuild``, ``job_addr``, ``job_mirror``, ``quiet``
     - 2 K + 5 (23 for B = 2,048, 19 for B = 512)
     - ``u_slot``, three copies, from the low end ``quiet``, ``job_mirror``, ``job_addr``, ``job_rebuild``, ``job``
   * - ``job_code``
     - 41
     - one copy, a code word of the project code
   * - ``sweep``
     - K
     - one copy, an upset changes only the order of the idle reads
   * - ``scrub_start``
     - 1
     - one copy, set by the bitstream, resets ``u_slot`` until the first edge
   * - ``syndrome_inverse``, ``parity_inverse``
     - 7
     - second, inverted copy of the syndrome and check parity, for the mirror code only

The copies start at zero from the bitstream, and ``scrub_start`` gives them the same start in simulation. An upset of ``scrub_start`` clears the slot, which drops at most one repair, and the word is found again. The code word takes its check bits where its data is produced, never from the slot's data:

* a corrected word takes the read's own data and check bits with the one flipped bit put right,
* words 0 and B/8 take the two code words that the table exports (``code_zero``, ``code_half``),
* a rebuilt word takes the mirror's corrected data with c and s swapped, and check bits that are a fixed XOR of the mirror's raw data, taken in cycle 4 beside the syndrome and adjusted in cycle 5 for the flipped bit by the second syndrome copy.

An upset of the code word, of the held data or check bits, or of either syndrome copy therefore leaves a word that fails its next check. One wrong bit is corrected on the way to the multiplier and written back, and two (a syndrome upset that flips the wrong bit) are found uncorrectable, so the word is rebuilt and the frames that read it meanwhile are marked. A wrong word with a valid code needs two upsets, for example a table error and an upset of the stage 5 address in the three cycles before the take.

Frames, shift and marks
-----------------------

A word with ``in_frame_start`` and ``in_valid`` starts a frame. Words before the first frame start after a reset belong to no frame and are dropped, so they do not advance the pipeline. The input register gives each frame a 2-bit tag and a record {tag, shift} that is latched at the frame start, so a change of FFT_SHIFT takes effect on whole frames. Each block latches the record of the frame at its input index 0 and passes it on at its output index 0, and stage s takes its shift bit from it.

The marks of input frame m are ORed over all its words, the last word included, into a table entry for its tag. Output frame m begins only when the last word of input frame m has entered, so the entry is complete by then. Every word of output frame m carries the entry on ``out_corrupt`` and ``out_tap_change``. A tag comes round again after four frames, long after its output frame has left.

Latency and output pattern
--------------------------

The path from the input port to the output port has 73 registers. An output word with index n of frame m is released by the input word at position 2047 + n counted from the start of input frame m, that is, position 2047 of frame m for bin 0 and position n - 1 of frame m + 1 otherwise. The kept words (n even) are therefore released by the words at odd positions, and each appears on the output 73 cycles after the cycle in which its releasing word was presented. The output thus carries at most one word every two cycles and exactly one word for every two valid input words. Output frame m ends when input frame m + 1 reaches position 2045, so the last frame before the input stops stays incomplete until more words arrive.

No word is output after a reset until the first output frame start, which is the output of the first whole frame. The delay lines keep their contents through a reset.

Parity
------

Each EBR line word carries even parity, one bit per 19-bit part (one bit for the real line of stage 1, two bits for the complex lines). The check runs on the held word in the cycle it is used. A failed check pulses ``parity_error`` once, whichever lines failed in that cycle. The first two words of a line after a reset were fetched before it and are not checked.

A word read by stage s can reach only the frame that stage s is sending at that moment. A word used in a butterfly of frame F (index at least L) gives the sum sent at once and the difference sent later, both within frame F. A word passed on below index L is a difference of the previous frame, which is the frame still being sent. We mark that frame corrupt. ``out_corrupt`` is asserted on every word of that output frame presented from the third cycle after the failed read onward. The last word of the frame always carries it, because that word leaves at least 62 cycles after the failed read (its releasing word comes at least 62 valid words after the one that released the word read, for stages 1 to 5). The moment engine ORs the mark over the frame, so this marks the whole frame.

A twiddle mark is set while the words of its frame are still passing the stages after the twiddle unit. A word of frame m leaves twiddle unit 2, the later of the two, no later than input position 1,920 + 2,047 + 10 of frame m counting from its start, and the last kept word of frame m leaves at position 2,047 + 2,046, so the mark is in the table more than a hundred words before that word.

Delay-line counts
-----------------

Each EBR line has a write count and a read count, single copies that advance together. The read count runs two words ahead, and the distance between the two counts is the delay of the line, so an upset in either count would shift the line by some words and spoil every later frame without a parity error, because the words keep their parity. We therefore check the distance on every cycle. A failed check sets the read count two ahead of the write count again and pulses ``parity_error`` once. The line may then return wrong words for two passes, one pass of words written before the repair and read at other places, and one pass of differences formed from those words. For 2 L + 8 valid words after the check, the stage marks the frame that it is sending on every cycle, so every frame that can hold a wrong word is marked corrupt and counted as for a parity error. The marks of up to three frames follow one count upset, and the line is exact again after the window without a reset. Within the window the line can read and write one address in the same cycle, so the EBR may return an undefined word, whose parity can fail and add a second count for the same upset. The marks start with the word that the stage sends when the check fails, so the first marked frame may carry the mark from the middle on, as for a failed parity check.

The other registers of a line are single copies whose upset spoils words but never the delay. An upset of the write address or the write enable loses or misplaces one word, which is read with its own valid parity, so one or two words of one frame are wrong and unmarked. An upset of the window count shortens or lengthens the marks, and an upset of the primed bit skips the check of at most two words.

Fault injection
---------------

A pulse on ``inject_parity`` attaches to the next accepted input word, or to the word in the same cycle. The stage 1 line write caused by that word stores its parity bit inverted. The word is read 1,024 valid words later, which pulses ``parity_error`` and marks the output frame of the frame that contained the input word. A flipped word that a reset leaves unread is read while stage 1 is still in the lower half of the first frame after the reset, and it marks no frame (records reset to tag 3, the frame before the first).

Framing faults
--------------

The front end sends whole frames of 2,048 words, and a frame start is expected exactly every 2,048 accepted words. A frame start anywhere else, or 2,048 words without one, restarts the index at that word and marks the frame it starts and the two frames before it corrupt. Output frames that began before the fault carry on with words of no frame until the next ``out_frame_start``, and those words are marked corrupt from the fault on. The output frame of the restarted frame is exact again.

Resources and timing
--------------------

Figures from run 11 of the FFT timing run record (``synth_ecp5 -nowidelut`` with ``SYNTHESIS`` defined, nextpnr-ecp5 out of context with ``--placer static`` at 128 MHz):

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
   * - LUT4
     - 4,021 (126 of them the hold LUTs of the slot copies)
   * - CCU2C (two LUT4 each)
     - 1,155
   * - TRELLIS_COMB after packing
     - 6,817
   * - Flip-flops
     - 8,834 (126 in the slot copies)
   * - DP16KD
     - 14 (10 delay lines, 4 for the two coded twiddle tables)
   * - MULT18X18D
     - 20

Routed Fmax was 141.7, 131.5 and 138.3 MHz on seeds 1, 2 and 3. The worst path of seeds 1 and 3 is the loop of the B = 2,048 scrub slot, from a copy through the vote, the take decision and the next state back into a copy (7.06 and 7.23 ns, six LUT levels), and that of seed 2 an operand register, a MULT18X18D and the product register. With the copies of the ``fft_h`` slots bound to their regions of the image's floorplan (run 12), the slot loops took 6.57 and 7.24 ns against the 7.81 ns period, and the unit reached 138.1 MHz.

Verification
------------

``tests/fft/run.sh`` regenerates the twiddle tables, lints the RTL, compares the Python reference in ``tests/fft`` with the project model on 80 frames, and runs a Verilator testbench against the reference. The vectors cover impulses, tones, full-scale and small random frames, constant and alternating extremes, FFT_SHIFT 0x7FF, 0x000 and others (saturation), shift changes inside frames, random gaps, full rate, every other cycle, marks on the first and last word, parity injections on words at positions 0, 1023, 1024 and 2047 and at random, a flipped word left over a reset, resets in mid-frame with junk words before the next frame start, and a frame cut short. Every output word is compared bit for bit (value, bin, frame start, marks), with its latency. A parity-marked frame must carry the mark on its last word and keep it once set. A segment at full rate puts single errors into word 5 of the B = 2,048 table and words 100 and 127 of the B = 512 table, and double errors into words 300, 0 and 256 of the first and words 64 and 17 of the second, written straight into the memories by the testbench (Verilator ``public_flat_rw`` on the table arrays). A single error must leave every output word exact, a double error flips two check bits, so the data stay exact and only marks may differ in the frame before, the frame and the frame after it, and at least one of those frames must be marked. The frames after that must be clean, which shows the rebuild, and every twiddle error must pulse ``parity_error`` exactly once. A single error in word 511 sits in the segment with random gaps. A further segment at full rate flips bits of the scrub slots between edges through ``tests/fft/tb_fft2048.vlt``: the job bit of an idle slot in copy A of the first unit and copy B of the second, a pause bit, an address, mirror or rebuild bit of one copy while a repair waits, the code word of an idle slot and of a slot whose corrected, rebuilt or fixed word waits for its write, and a data bit of the mirror word that a rebuild waits for. Every output word must stay exact, every code word upset and mirror error must add exactly one ``parity_error`` pulse, and ``tmr_corrected`` must pulse once for each edge before which a copy was flipped. In simulation each EBR delay line also stops the run if it ever reads and writes one address in the same cycle outside the window of a count repair, which the read-ahead scheme above rules out.

``tb_fft_count`` runs two ``fft2048`` side by side on the same random full-scale input, with FFT_SHIFT 0x7FF, in segments at full rate and with random gaps. It flips 30 single bits of the write and read counts of stages 1 to 5 (bits 0, LOG/2 and LOG - 1 of either count) between edges in one of them, one flip every six frames, near the stage's frame boundary and at random, without a reset between flips. Each flip must pulse ``parity_error`` exactly once, every frame that differs from the twin must carry ``out_corrupt`` on its last word, the frames that surely leave the stage inside the window must be marked, at most three frames may be marked per flip, and every frame outside the flips' windows must equal the twin and be unmarked. The write address, window count and primed bit are not flipped.

``tests/fft/gate.sh`` runs the same testbench on the synthesized netlist, with the memories in flip-flops because the library model of DP16KD has no behaviour, and without the twiddle errors, which need the table arrays. It takes about 40 minutes and is not part of CI. Results of both, and of the mutated copies that the testbench must reject, are in the FFT timing run record.
