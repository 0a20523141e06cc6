RFI processor specification
===========================

The RFI processor takes the H and V intermediate frequencies of the L-band radiometer from a dual 12-bit ADC at 96 MS/s, channelizes each stream with an 8-tap polyphase filter bank and a 2,048-point real FFT, accumulates six moments per bin over an interval, flags bins by spectral kurtosis and power, and integrates the accepted bins into four Stokes sums. Flags, products and a diagnostic stream of all six moments leave on one of two SpaceWire links. The image runs on an LFE5U-85F, speed grade 7, CABGA554.

This document fixes the numbers that the RTL, the bit-exact model and the testbenches share. Ports, registers and packet formats are in the interface specification, and each unit note gives the internal design of its unit.

Rates and lengths
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate, each channel
     - 96 MS/s
   * - Frame
     - 2,048 samples, 21.333 us, 46,875 frames/s
   * - Bins kept
     - 1,024 (bins 0 to 1,023, the Nyquist bin is dropped)
   * - Interval (M frames)
     - 384 frames by default, 8.192 ms, 589,824 dsp72 cycles
   * - Long integration
     - 128 intervals by default, 1.048576 s
   * - dsp72 cycles per frame
     - 1,536

M is a register from 8 to 512 frames. The long-integration length L is a register from 8 to 2,047 intervals. Both take effect through the commit register (see Configuration).

Intervals and long integrations are numbered from 0 after each dsp72 reset. The number of an interval is the count of intervals started before it since that reset, and the same holds for long integrations. An interval or long integration dropped by a hold keeps its number, so the next one carries the following number. INTERVAL and LONG read the counts started so far.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
   * - adc
     - 96 MHz
     - ADC forwarded clock, LVDS on a clock-capable pair of bank 6
   * - dsp96
     - 96 MHz
     - DSP PLL CLKOP, reference adc, through a DCSC with the 25 MHz backup
   * - dsp72
     - 72 MHz
     - DSP PLL CLKOS, through a DCSC with the 25 MHz backup
   * - tx100
     - 100 MHz
     - link PLL CLKOP, reference the 25 MHz oscillator
   * - rx_nom, rx_red
     - up to 50 MHz, both edges
     - D xor S of each link
   * - ctrl25
     - 25 MHz
     - board oscillator

The DSP PLL runs its VCO at 576 MHz (CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 6, CLKOS_DIV 8, feedback from CLKOP). The link PLL runs its VCO at 600 MHz (CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 6).

Number formats
--------------

Every quantity is a two's complement integer unless it is called unsigned. A right shift with rounding, written rnd(z, s), is floor((z + 2^(s-1)) / 2^s) for s > 0 and z for s = 0. Saturation to n bits, sat(z, n), clamps z to the range -2^(n-1) to 2^(n-1) - 1. Multi-byte fields in packets are big-endian.

ADC samples
~~~~~~~~~~~

The ADC is set to two's complement output, so a sample x is a 12-bit signed integer from -2,048 to 2,047. One capture word carries the H and the V sample of the same ADC clock cycle as {h[11:0], v[11:0]}.

Polyphase filter bank
~~~~~~~~~~~~~~~~~~~~~

The prototype h[n], n = 0 to 16,383, is symmetric, h[n] = h[16383 - n]. Taps are 16-bit signed with 15 fraction bits. For branch p (0 to 2,047) and tap k (0 to 7), h[k*2048 + p] is tap k of branch p.

Frame m takes the samples x[m*2048 + p]. The filter bank output of frame m is

    y_m[p] = sat(rnd(sum over k = 0..7 of h[k*2048 + p] * x[(m - 7 + k)*2048 + p], 10), 18)

The sum is exact (31 bits). The output has five fraction bits relative to the ADC sample. The first seven frames after the delay line is reset use zero for the missing samples, and they are marked corrupt. The delay line is reset by a reset or hold of dsp96 and by a slip of the capture stream (see Capture stream).

The tap RAM of each channel holds 2,048 words of 72 bits. Word p holds taps 0 to 3 of branch p as data {h[3*2048+p], h[2*2048+p], h[2048+p], h[p]} (tap k in bits 16k+15 to 16k) and its (72,64) SECDED code. Port A reads word p and port B reads word 2047 - p in the same cycle. Word 2047 - p holds h[k*2048 + 2047 - p] = h[(7-k)*2048 + p], so port B supplies taps 7 to 4 of branch p.

FFT
~~~

Each channel has a 2,048-point complex FFT with a real input (imaginary part zero). Data are 18-bit complex. The FFT is decimation in frequency, radix 2^2, with 11 butterfly stages. Stage s (1 to 11) has span L = 2048 / 2^s. For every index n with bit L of n clear, with a = x[n] and b = x[n+L]:

    x[n]   = sat(rnd(a + b, d_s), 18)
    x[n+L] = sat(rnd(a - b, d_s), 18)

applied to the real and imaginary parts separately. d_s is bit s-1 of the FFT_SHIFT register (default 0x7FF, a shift at every stage).

Stages pair up as (1,2), (3,4), (5,6), (7,8), (9,10), and stage 11 stands alone. For a pair with block size B = 2L, where L is the span of its first stage, write the position of an element inside its block as m = b1*L + b2*L/2 + j with b1, b2 in {0, 1} and j from 0 to L/2 - 1.

* After the first stage of the pair, elements with b1 = 1 and b2 = 1 are multiplied by -j, (re, im) becomes (im, sat(-re, 18)).
* After the second stage of the pair, every element is multiplied by W = exp(-2 pi i e / B) with e = j * (b1 + 2*b2).

The twiddle W is stored as wr = floor(cos(2 pi e / B) * 65536 + 0.5) and wi = floor(-sin(2 pi e / B) * 65536 + 0.5), both 18-bit signed. The product is

    re = sat(rnd(ar*wr - ai*wi, 16), 18)
    im = sat(rnd(ar*wi + ai*wr, 16), 18)

The multiplication is done for e = 0 too, which returns the input unchanged.

After stage 11, bin k sits at index bitrev11(k). The FFT passes one index for every valid input word, in index order, and keeps the even indices, which are the bins below 1,024. The kept bins therefore leave in bit-reversed order (0, 512, 256, 768 and so on), exactly one for every two valid input words and never in two consecutive cycles.

Index n of frame m is released by the input word at position 2047 + n counted from the start of input frame m. Bin 0 of frame m thus follows position 2047 of frame m, and the last kept index (2,046) follows position 2045 of frame m + 1. A frame is complete only when the next frame has nearly all arrived, so the last frame before the input stops stays incomplete until more words come. After a reset the FFT sends nothing before the frame start of the first whole frame that it received.

Moments
~~~~~~~

For each bin k of each frame, with H = hr + j hi and V = vr + j vi (18-bit parts):

.. list-table::
   :header-rows: 1

   * - Index
     - Moment
     - Term per frame
     - Stored
   * - 0
     - S1_H
     - P_H = hr^2 + hi^2 (37 bits unsigned)
     - 64-bit
   * - 1
     - S1_V
     - P_V = vr^2 + vi^2
     - 64-bit
   * - 2
     - S2_H
     - Q_H^2, Q_H = min(rnd(P_H, 4), 2^27 - 1)
     - 64-bit
   * - 3
     - S2_V
     - Q_V^2
     - 64-bit
   * - 4
     - C_re
     - hr*vr + hi*vi
     - 64-bit signed
   * - 5
     - C_im
     - hi*vr - hr*vi
     - 64-bit signed

The first frame of an interval writes the term, later frames add it. With M at most 512, S1 stays below 2^46, S2 below 2^63 and the magnitude of C below 2^46, so no sum wraps. Each moment is its own (72,64) SECDED word. The moment banks are double-buffered per interval.

Spectral kurtosis and power flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin and polarization the flag pass reads S1 and S2 of the standby bank and compares without division:

* low when M * S2 * 2^24 < a_lo * S1^2
* high when M * S2 * 2^24 > a_hi * S1^2
* power when S1 > T

a_lo and a_hi are unsigned 20-bit constants with 16 fraction bits. Bin 0 uses its own pair (a_lo0, a_hi0). T is a 48-bit unsigned threshold per polarization. The comparisons are exact integer comparisons of up to 112 bits. A bin-polarization is flagged when any of the three holds.

The ratio M * S2 * 256 / S1^2 tends to 2 for Gaussian noise in bins 1 to 1,023 and to 3 in bin 0, whose power has one degree of freedom. The constants are the tail points of that ratio's distribution at the design rate, found by the model for the committed M and the expected bin power. The power is needed because Q = rnd(P, 4) is biased (a sum of two squares takes only 9 of the 16 residues mod 16), which raises the ratio by about 2 / mean(P). Bin 0's upper point at M = 384 is 4.016, past what an 18-bit constant could hold, hence the four integer bits.

Gated Stokes integration
~~~~~~~~~~~~~~~~~~~~~~~~

A bin is accepted in an interval when it is flagged in neither polarization, is not marked corrupt in the bin-corrupt map, and the interval is neither corrupt nor marked as a tap change. A flag or corrupt store word that cannot be corrected counts as all ones here. For an accepted bin the Stokes pass adds

.. list-table::
   :header-rows: 1

   * - Index
     - Sum
     - Term per accepted interval
   * - 0
     - I
     - S1_H + S1_V
   * - 1
     - Q
     - S1_H - S1_V
   * - 2
     - U
     - 2 * C_re
   * - 3
     - V
     - -2 * C_im
   * - 4
     - count, poison
     - count + 1

I, Q, U and V are 64-bit signed, each its own (72,64) SECDED word. The count word holds an 11-bit accepted count in bits 10 to 0 and the sticky poison bit in bit 11, with an (18,12) SECDED code. The poison bit is set by an uncorrectable Stokes word of the bin, and by an uncorrectable flag or corrupt store word that holds the bin in any interval of the long integration (see Memories). The first interval of a long integration writes instead of adding (zero and count 0 for a bin that is not accepted). The Stokes banks are double-buffered per long integration.

Error-correcting codes
~~~~~~~~~~~~~~~~~~~~~~

The codes are extended Hamming codes. For D data bits and r Hamming bits (D = 64, r = 7, D = 12, r = 5, and D = 34, r = 6 for the twiddle words), data bit i sits at the i-th position, counting from 1, that is not a power of two. Hamming bit j is the XOR of the data bits whose position has bit j set. The overall parity bit is the XOR of all data and Hamming bits. The stored word is {parity, hamming[r-1:0], data[D-1:0]}.

On a read, the syndrome is the recomputed Hamming bits XOR the stored ones, and the check parity is the XOR of the whole stored word.

.. list-table::
   :header-rows: 1

   * - Check parity
     - Syndrome
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0, a power of two, or a data position
     - single error, corrected
   * - 1
     - past the last position
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable

Delay-line parity is even parity. A stored sample or word carries one parity bit, set so that the XOR of the data and the parity bit is 0.

Capture stream
--------------

The capture writes one word per ADC cycle into the capture FIFO, and the front end filters the samples of every word that it reads. Besides the samples, each word tells the front end where it lies in the ADC's frame and whether words before it were lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35
     - gap, words before this one were not written
   * - 34:24
     - index, the place of the word in its ADC frame
   * - 23:12
     - H sample
   * - 11:0
     - V sample

The index counts ADC cycles modulo 2,048. It is 0 on the first word that the FIFO takes after the capture starts, and every later cycle adds one, whether its word is written or not. The first word taken after the capture starts, and the first one taken after a word that the FIFO refused, carry the gap bit. A word refused after the first one was taken is counted in CAPTURE_ERRORS. A slip that only the front end can see, such as a repeated word, is counted there by the front end (below).

The front end fixes its frame grid with the first word that it reads after its own reset or hold. That word starts frame 0, and its index is the phase of the grid. Every later word must carry the index of the word before it plus one, and no gap bit. A word that does not is a slip, which is a lost word, a repeated word or a capture that started again. At a slip:

* the frame in progress is cut, unless none of its words has been taken yet,
* the delay line is reset, so the next seven frames use zero for the samples before the slip and are marked corrupt,
* words are dropped up to the first one whose index equals the phase, and that word starts the next frame.

The front end counts each slip that it finds from the index alone in CAPTURE_ERRORS, once. A slip that carries the gap bit was counted at the FIFO already. The index is not compared while words are dropped, so a second slip in that time is not counted.

The frames at the filter bank are therefore back on the ADC's frames after a slip, and frame m again takes the samples x[m*2048 + p] counted over every ADC cycle since the grid was fixed. A loss of a whole number of frames keeps the index in step and is found by the gap bit. The FFT receives the next frame start early after a cut frame and marks its output around the cut (FFT unit note), and dsp72 marks a frame that ends short or runs long (see below), so the interval that takes the words of the cut frame is corrupt. The seven refill frames mark the intervals that hold them.

A cut frame reaches dsp72 as no frame of its own, because its words run on in the FFT's output frame before it. The interval that holds a slip therefore counts M frame starts over M + 1 frames of the ADC's grid, and every later interval starts one frame later on that grid. A slip in the first frame of an interval also marks the interval before it, because the early frame start marks the frames before the cut. A slip during the refill after an ADC clock return starts the refill again, so the first interval after the return is then marked as well.

Spectrum stream
---------------

The two FFTs run in step and share one stream from dsp96 to dsp72, one word per kept bin, through an asynchronous FIFO with Gray pointers.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 89:85
     - even parity of bits 84:72, 71:54, 53:36, 35:18 and 17:0, one bit each, set on the write side
   * - 84
     - frame start (first word of a frame, bin 0)
   * - 83
     - corrupt
   * - 82
     - tap change
   * - 81:72
     - bin
   * - 71:54
     - H real
   * - 53:36
     - H imaginary
   * - 35:18
     - V real
   * - 17:0
     - V imaginary

A frame that ends before its 1,024th word, because the next frame start comes early, marks its interval corrupt. A bin missing from a cut first frame would otherwise keep the sums of an earlier interval, and a bin missing from a later frame would have fewer than M terms while the flag test uses M.

The parity bits are checked in dsp72 as the word leaves its input register. A word with a parity error marks the interval that it is added to corrupt, as a corrupt mark does, and is counted in PARITY_FFT.

The FFT cannot stall. A word that finds the spectrum FIFO full is lost, the next word written carries the corrupt mark, and every lost word counts one in CAPTURE_ERRORS. The frame that lost the word is then cut, and the rule above marks its interval.

The corrupt and tap-change marks belong to the whole frame. A producer may assert them on any word of the frame and always asserts them on the last word (the front end on that word only), and the moment engine ORs them over every word of the frame, the last included, into the interval's marks. A frame is corrupt when it used a sample or word whose parity failed, an uncorrectable tap word or an uncorrectable twiddle word. A frame carries the tap-change mark when the tap-upload active bit was set, or an upload write was performed into the tap RAM, at any cycle while its filter bank output was computed. It also carries the mark when its FFT_SHIFT differs from that of the frame before it since the FFTs left reset (see Configuration).

Unit boundaries
---------------

Every unit is a module of its own with the ports below. A stream is a valid and ready pair where a ready is listed, and a valid alone otherwise. Pulses last one cycle of the unit's clock.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Ports
   * - ``cdc_sync``
     - destination
     - ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q`` (two flops per bit, single bits or Gray codes only)
   * - ``cdc_async_fifo``
     - both
     - ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_data[WIDTH-1:0]``, ``wr_ready``, ``rd_clk``, ``rd_rst``, ``rd_valid``, ``rd_data``, ``rd_ready``, parameters ``WIDTH``, ``ADDR`` (depth 2^ADDR)
   * - ``cdc_handshake``
     - both
     - ``src_clk``, ``src_rst``, ``src_valid``, ``src_data[WIDTH-1:0]``, ``src_ready``, ``dst_clk``, ``dst_rst``, ``dst_valid`` (pulse), ``dst_data``
   * - ``adc_capture``
     - adc
     - LVDS lane inputs, ``train_request``, DELAYF control, ``out_valid``, ``out_data[23:0]`` ({h, v}), ``out_index[10:0]``, ``out_gap`` into the capture FIFO
   * - ``pfb_frontend``
     - dsp96
     - ``clk``, ``rst``, ``hold``, ``in_valid``, ``in_h[11:0]``, ``in_v[11:0]``, ``in_index[10:0]``, ``in_gap``, ``out_valid``, ``out_frame_start``, ``out_h[17:0]``, ``out_v[17:0]``, ``out_corrupt``, ``out_tap_change``, ``upload_valid``, ``upload_channel``, ``upload_addr[10:0]``, ``upload_data[63:0]``, ``upload_ready``, ``upload_active``, ``tap_corrected``, ``tap_uncorrectable``, ``tap_error_channel``, ``tap_error_addr[10:0]``, ``parity_error``
   * - ``fft2048``
     - dsp96
     - ``clk``, ``rst``, ``shift[10:0]``, ``in_valid``, ``in_frame_start``, ``in_data[17:0]``, ``in_corrupt``, ``in_tap_change``, ``out_valid``, ``out_frame_start``, ``out_bin[9:0]``, ``out_re[17:0]``, ``out_im[17:0]``, ``out_corrupt``, ``out_tap_change``, ``parity_error``
   * - ``dsp72_core``
     - dsp72
     - spectrum stream ``in_valid``, ``in_word[89:0]``, ``in_ready``; committed settings; ``hold``; time-code tag; formatter port (below); error pulses
   * - ``formatter``
     - dsp72
     - formatter port of ``dsp72_core``; science FIFO write port
   * - ``packet_fifo``
     - writer and tx100
     - write port ``wr_valid``, ``wr_data[7:0]``, ``wr_end``, ``wr_abort``, ``wr_free[15:0]``; read port to the link manager
   * - ``spw_codec``
     - tx100, rx
     - LVDS D and S in and out, link enable, state, transmit and receive character streams, time-code out
   * - ``link_manager``
     - tx100
     - both codecs, both packet FIFOs, failover state, time-code tag
   * - ``command_decoder``
     - ctrl25
     - received packets of both links, reply packets into the control FIFO, register bus
   * - ``register_file``
     - ctrl25
     - register bus, staged and committed settings, status and counters

Formatter port of ``dsp72_core``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``bank_swap``
     - out
     - pulse at each interval swap; the standby moment bank of the interval before is about to be overwritten
   * - ``interval_ready``
     - out
     - pulse after the flag pass of the interval in the standby bank
   * - ``info_interval[31:0]``, ``info_frames[9:0]``, ``info_corrupt``, ``info_tap_change``, ``info_timecode[7:0]``, ``info_link``, ``info_timecode_valid``, ``info_flags_enable``, ``info_diag_enable``
     - out
     - latched settings and marks of that interval, stable from ``interval_ready`` to the next, the enables being SCIENCE_CTRL bits 2 and 0 as the interval started
   * - ``long_ready``
     - out
     - pulse after the Stokes banks swap
   * - ``long_number[31:0]``, ``long_intervals[10:0]``, ``long_timecode[7:0]``, ``long_link``, ``long_timecode_valid``, ``long_products_enable``
     - out
     - long integration now in the standby Stokes bank, the enable being SCIENCE_CTRL bit 1 as its last interval started
   * - ``rd_req``, ``rd_space[1:0]``, ``rd_index[2:0]``, ``rd_addr[10:0]``
     - in
     - one read at a time: space 0 flag bitmap (64-bit word rd_addr, 0 to 31), 1 bin-corrupt map (words 0 to 15), 2 standby moment bank (moment rd_index, bin rd_addr), 3 standby Stokes bank (sum rd_index 0 to 4, bin rd_addr)
   * - ``rd_ack``, ``rd_data[63:0]``
     - out
     - pulse with the corrected data, a bounded number of cycles after ``rd_req`` (at most seven in the dsp72 core)

Bit q of flag word w is the flag of bit index 64w + q (bin (64w + q) / 2, polarization q mod 2). Bit q of corrupt word w is bin 64w + q. The count word of the Stokes bank is returned in rd_data[11:0].

Memories
--------

The table lists every memory of the image. The EBR counts are those of the first full place and route (run record "Place and route of rfi_top", section First full run), 158 of the device's 208, except the twiddle tables, which take two EBRs each since they carry a code (FFT timing run record, run 6). With the tap report map, one EBR, that makes 163, a count that no full place and route has confirmed yet. The unit notes give the same count for each of their memories. "Rewritten" gives how often every word is read through its check and written again, which bounds how long an upset can wait for a second one.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words and layout
     - EBR
     - Ports
     - Protection
     - Rewritten
   * - Tap RAM, per channel
     - 2,048 x 72, taps 0 to 3 of branch p and the (72,64) code (see Polyphase filter bank)
     - 8 each, 16
     - two ports, read before write, port A reads word p and port B word 2047 - p in every cycle, queued writes ride on those reads
     - SECDED with write-back
     - read twice per frame, see below
   * - Tap report map
     - 2,048 x 3, {parity, V, H}, the reported bit of word w of each channel at address w
     - 1
     - one read port, one write port, a read written back two cycles later
     - even parity, a failing word counts as unreported
     - only by an operation on the word, and wiped after a dsp96 reset, so two upsets in one word can pass the parity and hide or repeat a report
   * - Filter bank delay line, 7 frame memories
     - 2,048 x 26 each, {parity_v, v, parity_h, h}
     - 3 each, 21
     - one port, read before write at p
     - even parity per sample, marks the frame and the six after it corrupt
     - every frame, each word is copied into the next memory with fresh parity
   * - FFT delay lines, per channel
     - 1,024 x 20 in stage 1 (19 bits and parity), 512 to 64 x 40 in stages 2 to 5 (two 19-bit parts and two parity bits)
     - 2 per line, 10 per channel, 20
     - one write port, one read port reading two valid words ahead
     - even parity per part, marks the output frame corrupt
     - every frame (stages 6 to 11 are flip-flops without parity)
   * - FFT twiddle tables, per channel
     - 512 x 41 (B = 2,048) and 128 x 41 (B = 512), {c, s} of 17 bits each and the (41,34) code
     - 2 per table, 4 per channel, 8
     - one read port, one write port for the scrub
     - SECDED with correction on read, write-back, an uncorrectable word rebuilt from its mirror word
     - read at least once in any 2,559 cycles, see below
   * - Spectrum FIFO
     - 512 x 90, the spectrum word with its five parity bits
     - 3
     - write in dsp96, read in dsp72
     - even parity per field, marks the interval corrupt
     - every frame (words pass through)
   * - Moment banks
     - 2 banks of 6 moments, each 1,024 x 72, one (72,64) word per moment and bin
     - 4 per moment, 48
     - one write port (end of stage s9), one read port (stage s3, or the standby readers)
     - SECDED with write-back
     - active bank every frame by the accumulate, standby bank read corrected and written first when it is next active, one interval later
   * - Stokes banks
     - 2 banks of I, Q, U and V (1,024 x 72 each) and the count word (1,024 x 18, (18,12) code)
     - 17 per bank, 34
     - one write port, one read port
     - SECDED with write-back, poison bit for an uncorrectable word
     - active bank every interval by the Stokes pass, standby bank swept every interval
   * - Live corrupt map
     - 2,048 x 3, {bank, bin}, each bit held three times
     - 1
     - one write port, one read port
     - three copies voted on read
     - at the first frame of each interval
   * - Flag store, corrupt store
     - 32 x 72 and 16 x 72, (72,64) words
     - LUT RAM
     - one write port, one read port
     - SECDED, no write-back, an uncorrectable word reads as all ones and poisons the bins of its word
     - every interval (each word lives one interval)
   * - Science packet FIFO
     - 16,384 x 9, byte and end bit
     - 9
     - write in dsp72, read in tx100
     - packet CRC only
     - as packets pass
   * - Control packet FIFO
     - 2,048 x 11, byte, end bit and 2-bit link tag
     - 2
     - write in ctrl25, read in tx100
     - packet CRC only
     - as packets pass
   * - Capture FIFO, tap word queue, receive buffers, token and received-packet crossings
     - small FIFOs of 2 to 64 words
     - LUT RAM
     - one write and one read port each
     - none (character parity and command CRC on the receive side)
     - as words pass

The tap words are scrubbed by the filter bank's own reads. While samples arrive, every word is read twice per frame through the decoder, so an upset is found within 21.3 us, and it is written back at the next visit of its word that comes more than six cycles after the read that found it. Words 1,021 to 1,026 have their two visits at most five cycles apart and are written at the visit after next. So every word is corrected within one more frame (2,048 cycles) of the read that queued its scrub (Protocol models, section Rules fixed by the models). A request dropped because the scrub slot of its channel is busy is raised again at the next read. In every cycle without a sample at the read stage the front end reads the next word instead of the last one, so every word is read and checked at least once in every 2,048 cycles whenever no samples arrive, with the lanes untrained or the data path held. A single-bit error is found within one sweep and written back within the next, 4,096 cycles after the upset (43 us at 96 MHz, 164 us on the 25 MHz backup clock), plus one sweep for each other scrub that holds the scrub slot of the channel. The 100 ms bound therefore holds in every state.

The standby Stokes sweep starts at bin 0 one cycle after each interval start, at each long-integration swap, and after 2^20 dsp72 cycles without either (14.6 ms at 72 MHz, 41.9 ms on the backup clock), so it also runs through an ADC clock loss. A sweep takes 1,024 issue cycles plus the cycles taken by formatter reads of that bank. A sweep write still in flight at the long-integration swap is cancelled, and so is one whose word the formatter reads in the same cycle. That formatter read then takes the sweep's place in the pipeline and writes its corrected word back five cycles later, without a second count.

The twiddle tables for B = 2,048 and 512 sit in EBR, which the bitstream loads with the generated table and which the FFT then uses as a RAM. Each word holds {c, s} and its (41,34) code. The FFT reads a word for every valid word that it multiplies, and in every cycle without one it reads the next word of a sweep instead, so in any 2,559 cycles every word is read through the decoder at least once (2,048 valid words of whole frames pass every index, and 512 idle cycles a whole sweep). The decoder corrects a single error on the way to the multiplier, so the products do not change.

The twiddle unit keeps one scrub slot. A word found with a single error takes the slot and is written back corrected at the next edge on which that word is not being read. That edge comes after at most 512 reads of the word in a row, the run of word 0 in the first quarter of every block. A word found uncorrectable takes the slot to be rebuilt from its mirror word B/4 - r, whose c and s are its s and c. Word 0 and word B/8 are their own mirrors and are rebuilt from two constants. The rebuild waits for the next read of the mirror word, within 2,559 cycles, and idle reads go to the mirror meanwhile. A request that finds the slot busy is raised again at the next read of its word, and no request is taken in the three cycles after a write, while older reads of the written word are still in the pipeline. A single or double error is thus repaired within 5,640 cycles of the upset, the decode pipeline included (59 us at 96 MHz, 226 us on the 25 MHz backup clock), plus that time for each other repair ahead of it, so the 100 ms bound holds in every state. The scrub state is not reset with the FFT, so it keeps running while the data path is held. A word whose mirror is uncorrectable too stays uncorrectable and is counted at every attempt.

Each word taken into the slot is counted once in PARITY_FFT, whether it was corrected or is rebuilt. Every frame that multiplies a word with an uncorrectable table word is marked corrupt, as for a parity error in an FFT delay line.

A flag or corrupt store word that cannot be corrected is read as all ones by the Stokes pass and by the formatter port. Its 32 or 64 bins are then rejected from the Stokes sums of that interval, they show as flagged in both polarizations or as corrupt in the flags packet, and the Stokes pass sets their poison bit for the rest of the long integration, the first interval included. The Stokes pass counts the word once in MOMENT_UNCORRECTABLE at the first bin of the word, and a corrected word once in MOMENT_CORRECTED.

An upset in the spectrum FIFO is found by the field parity, except an even number of flips within one field. The packet FIFOs rely on the CRC that the writer puts into every packet, so an upset there reaches the ground as a CRC error.

Configuration
-------------

The host writes the science settings into staging registers and applies them as one set with COMMIT. The register file sends the committed set to dsp96 (FFT_SHIFT) and dsp72 (everything else) through a level request and acknowledge. Each receiving side holds a triplicated shadow and raises its loaded flag only when a full set has landed. After a reset of either side, the receiving side requests a full copy, and the sequencer starts no interval until its copy has landed, while the FFTs are held in reset until theirs has. A bank latches the dsp72 shadow at its interval start, and the flag and Stokes passes use that copy. The formatter takes the SCIENCE_CTRL enables from it as well, those of products from the copy of the long integration's last interval, so the packets of every interval follow the set that the interval started with and a switch never clears packets already due. DEST_ADDR is not latched and reaches the formatter at once. L is latched at each long-integration start. FFT_SHIFT is latched at each input frame start of the FFT, so a change splits no frame, but it does not wait for an interval start. The first frame with the new value therefore carries the tap-change mark, and the interval that holds it is marked and left out of the Stokes sums. Every interval is then either marked or computed with one FFT_SHIFT throughout, and a commit that changes FFT_SHIFT costs one interval. After a ctrl25 reset the FFTs start on the default FFT_SHIFT, so the host's first commit with another value marks the interval in which it lands, often the first one.

Triplicated state
-----------------

Configuration, sequencing, interval and link state is held in triplicated groups. A group (``tmr_group``) has three copies (``tmr_copy`` instances ``tmr_a``, ``tmr_b`` and ``tmr_c``). ``tmr_copy`` carries ``keep_hierarchy``, so synthesis keeps every copy as its own cell, and the netlist check of each unit fails unless it finds three kept copies of every listed group with the listed width. The copies never read each other. The group output is one majority vote over the three copies, taken outside them, so each protected bit has one wire from each copy to the vote, and one wire from the vote back to the three copies where the group feeds it back. A group takes one of two forms.

* Voted (``HOLD`` 0, every group but the bank records). On every edge each copy takes new data or the group's vote, so a single upset is outvoted at once and overwritten on the next edge. Where a group loads on every edge, its next state is computed from its own vote.
* Held (``HOLD`` 1, the two bank records). Each copy takes new data or keeps its own value, and the vote masks an upset until the copy is next loaded.

A second upset of the same bit in another copy before the repair defeats the vote in either form. The time to repair therefore matters, and the table gives it for every group.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Groups (bits per copy)
     - Form
     - Upset repaired
   * - Register file and command decoder
     - ctrl25
     - staged set (211), committed set (211), control registers (158), saved sequence number and reply (81)
     - voted
     - next edge
   * - Register file and command decoder
     - ctrl25
     - commit pending (1), decoder state with the bus access and reply request (76)
     - voted
     - next edge
   * - Configuration link, source side
     - ctrl25
     - commit number (4)
     - voted
     - next edge
   * - Configuration link, source side
     - ctrl25
     - dsp72 and dsp96 channel state (6 each)
     - voted
     - next edge
   * - Configuration shadows
     - dsp72, dsp96
     - channel state (6 each)
     - voted
     - next edge
   * - Configuration shadows
     - dsp72, dsp96
     - dsp72 set (208), FFT_SHIFT (11)
     - voted
     - next edge
   * - Configuration link, tap word queue
     - ctrl25, dsp96
     - write pointer with the launch copies of its Gray code (2 and 2), read pointer with the launch copies of its Gray code (2 and 2), second-channel bit (1), read word (77)
     - voted, the Gray codes voted after their synchronizers
     - next edge
   * - Configuration link, tap word queue
     - ctrl25
     - two entries (77 each)
     - held, written when a tap word is queued
     - next write of the entry, read only after a write
   * - Front end
     - dsp96
     - tap queue of each channel, slot valid, upload and address bits with the merge choice (56 each), ahead and fresh bits of each channel (12 each), upload staging with the ready bit (15)
     - voted
     - next edge
   * - FFT twiddle units, per channel
     - dsp96
     - scrub slot of the B = 2,048 table (23) and of the B = 512 table (19), each with its job, rebuild, word address, mirror address and pause count
     - voted
     - next edge
   * - dsp72 sequencer and pipelines
     - dsp72
     - sequencer (173), passes and sweep (70), moment pipeline control (117), Stokes pass and sweep pipeline control (139)
     - voted
     - next edge
   * - dsp72 sequencer and pipelines
     - dsp72
     - two bank records (286 each)
     - held, written at the start of each interval of their bank
     - next write of the record, two intervals while intervals run
   * - dsp72 sequencer and pipelines
     - dsp72
     - formatter port outputs (110), flag pass read (11) and metadata (48)
     - voted
     - next edge
   * - Link codecs, per link
     - tx100
     - link state (27), credit (30), disconnect (9), epoch launch (1)
     - voted
     - next edge
   * - Link manager
     - tx100
     - engine (37), release guard (10), failover (26), credit stall (27), microsecond tick (8)
     - voted
     - next edge
   * - Link status to ctrl25
     - tx100
     - launch of the Run bits and the active link (3)
     - voted
     - next edge
   * - Formatter
     - dsp72
     - destination address (8), interval and long-integration events (3)
     - voted
     - next edge
   * - Capture
     - adc
     - deskew settings (26)
     - voted, with a voter in each copy (``capture_settings_copy``)
     - next edge
   * - Capture
     - adc
     - chosen tap of each lane (7 each, 13 lanes)
     - voted
     - next edge

A bank record is written at the start of an interval of its bank and read during that interval, by the flag pass and the Stokes pass after it, and by the formatter until the next interval of the same bank starts, which writes the record again. An upset in a record copy is outvoted while it stays, and an upset that arrives after the last read of a record is overwritten before the next one. While no interval starts (a lost ADC clock, or no set loaded), no record is written and none is read.

Each group flags an edge on which its copies started to disagree (``corrected``). A record copy that stays wrong over edges without a load is flagged once. The count in the housekeeping packet is therefore one per upset, except that a second upset in a record before the first is repaired is not counted. The deskew settings of the capture have their own three copies (``capture_settings_copy``), each with its own voter, which reload the majority on every edge.

Two groups leave their domain as levels: the epoch of each codec into its receive domain, and the Run bits and active link into ctrl25. Each copy of such a group is launched from its own flop and passes its own synchronizer, and the three are voted in the receiving domain (``cdc_sync_voted``), because a vote taken before the crossing is a LUT that can glitch. An upset in a launch copy is outvoted and flagged in the source domain. An upset in a synchronizer flop is outvoted as well, but it is not flagged, because the three synchronizers may take a change of the level on different edges.

The counters, the packet writers, the receive paths, the FIFOs, the formatter's packet engine, and the data registers and data paths of the pipelines are single copies. They hold data, not state: each is rewritten by the next word, packet, read or command, so an upset changes a count, spoils one packet or one command, or spoils the words in flight, and never a setting. The FIFO pointers among them would hold an upset, so each FIFO checks its pointers on every cycle and restarts on a failed check, which empties it as a reset does. The words in it are lost, which for a packet FIFO means every packet queued: up to 2 KB of replies, events and housekeeping in the control FIFO, or a diagnostic slice and its resend in the science FIFO. A reply lost this way is not reported as discarded. A flip of a low bit of a packet FIFO's write or commit pointer inside a packet passes the check and gives that one packet a hole or a wrong length (link note, Packet FIFOs). The spacing count of each event code is a single copy as well, so an upset there lets one event of its code follow early or holds it back for up to 10.5 ms (control note, Triplication). The token FIFO of each codec is emptied at every link restart as well, and a restart of it in Run is a link error. The tap word queue carries settings, so its pointers are triplicated instead. The clock-domain crossing note lists every FIFO with its form (Upsets). The handshakes of the configuration channels carry a parity bit, and the destination drops a word that fails it. The channels send a set again until its commit number comes back, so a set or an acknowledge that an upset spoils or drops in a handshake is repeated, and a wrong set is never applied. The select of the active link crosses the same way, and a select that an upset spoils is dropped. A handshake word is good for one transfer, so an upset of a handshake's request or strobe presents a word that fails the check and never applies the last select or set again. The two counts of each FFT delay line are single copies whose distance is the delay. Each line checks the distance on every cycle, and a failed check is repaired, counted in PARITY_FFT and marks every frame that the line may have spoiled corrupt (FFT note, Delay-line counts). The valid, bank and bin bits of the dsp72 pipelines are triplicated. The queued and staged tap codewords and the code word of each twiddle scrub slot are single copies too, because they carry their own SECDED code and every read of a tap or twiddle word is checked. The twiddle slot writes its word with the check bits of the read that found it, or for a rebuild with check bits formed from the mirror's raw read and a second copy of its syndrome, never with a code computed from the slot's data, so an upset there leaves a word that fails its next check. The receive buffer of each command receiver is a single copy, and its CRC is checked again as the decoder takes the command, so an upset there rejects the command rather than changing it (interface specification, Commands and replies).

The following dsp72 registers are data in the same sense, rewritten on every use, but a single upset in one of them is neither masked nor marked:

* the standby record view, read by the flag and Stokes passes for one cycle, can give one bin a wrong flag or one Stokes term a wrong setting or tag, or change the announced marks or stream enables of one interval or long integration,
* the record staging register, in the cycle in which a record is written, gives all three copies of that record a wrong setting or tag for one interval,
* a data register before SECDED encoding (a moment term or sum, a flag or corrupt word, a Stokes word) changes one word of one bin, which is then stored with a valid code,
* the formatter read port changes the address or data of one read, so one word of one packet, like an upset in the formatter's packet engine.

In dsp96 the write address and write enable of an FFT delay line are such registers as well. An upset there misplaces or loses one word of the line, which keeps a valid parity, so one or two words of one frame are wrong.

Each unit note lists its single copies and the few registers that are kept twice or carry a parity bit instead.

The three copies of a group sit in three small regions side by side, next to the logic that the group controls, with free tiles between the copies, rather than in bands across the die. Groups that serve the same logic share one block of three regions, so the loops through the vote stay short. The floorplan note gives the blocks, the script that constrains the copies before placement, and the check of the routed design, which fails unless every copy of every group lies in its own region.

Clock-domain crossings
----------------------

Every crossing uses one of the modules of the clock-domain crossing note. A single bit or a Gray code passes a two-flop synchronizer (``cdc_sync``), a stream an asynchronous FIFO with Gray pointers (``cdc_async_fifo``, or ``packet_fifo`` for packets), and a word that changes rarely a four-phase handshake (``cdc_handshake``). Counted pulses pass ``event_crossing``, which counts them in the source domain, hands the count over as one word through a handshake, and gives the same number of pulses, one per cycle, in the destination. Both counts saturate at the 16-bit counters' limit, so no count is lost to the rate of a burst. dsp96 and dsp72 come from one VCO but are treated as asynchronous. No unit relies on a fixed latency between domains.

The release checks the routed delay of every crossing instance against the bound of its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - Bound
   * - synchronizer
     - source flop to the first flop
     - one destination period
   * - FIFO pointers
     - each Gray bit to its synchronizer
     - the smaller of the two periods
   * - FIFO storage
     - memory to the read register
     - one read period
   * - handshake
     - held word to the destination register, request and acknowledge as synchronizers
     - one destination period
   * - reset bridge, ``reset_sync``
     - reset to every flop that it clears, in both domains
     - the smaller of the two periods

The periods are those of the clock constraints (adc and dsp96 10.4 ns, dsp72 13.9 ns, tx100 10.0 ns, rx 20.0 ns, ctrl25 40.0 ns). The link unit takes its bounds at the 133 MHz closure target of tx100 instead, and they are given in the table. The clock and reset plan names the top-level instances, and the crossing check of the flow holds the same list by instance.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Kind
     - Bound (ns)
   * - adc
     - dsp96
     - capture words {gap, index, h, v}
     - FIFO, 36 bits, depth 16
     - pointers 10.4, storage 10.4
   * - dsp96
     - dsp72
     - spectrum words (85 bits and their 5 parity bits)
     - FIFO, 90 bits, depth 512
     - pointers 10.4, storage 13.9
   * - adc
     - ctrl25
     - divided ADC clock, trained (two), capturing
     - synchronizers
     - 40
   * - adc
     - ctrl25
     - lane delays chosen by the training (91 bits), once per capture start
     - handshake
     - 40
   * - adc, dsp96
     - ctrl25
     - capture errors, spectrum words lost, slips found by the front end
     - ``event_crossing`` (three)
     - 40, bridge 10.4
   * - adc
     - ctrl25
     - corrections of the capture's triplicated settings and lane delays
     - ``event_crossing``
     - 40, bridge 10.4
   * - ctrl25
     - adc
     - train requests (two levels)
     - synchronizers
     - 10.4
   * - ctrl25
     - dsp96, dsp72
     - run level (inverse of hold)
     - synchronizer
     - 10.4, 13.9
   * - PLLs
     - ctrl25
     - lock
     - synchronizer
     - 40
   * - ctrl25
     - adc, dsp96, dsp72, tx100
     - domain resets from the ctrl25 root
     - ``reset_sync``
     - 10.4, 10.4, 13.9, 10.0
   * - ctrl25
     - dsp72, dsp96
     - committed set and commit number
     - handshake
     - 13.9, 10.4
   * - dsp72, dsp96
     - ctrl25
     - acknowledged number, request level
     - handshake, synchronizer
     - 40
   * - ctrl25
     - dsp72, dsp96
     - control reset of the shadows
     - ``reset_sync``, three stages
     - 13.9, 10.4
   * - ctrl25
     - dsp96
     - tap words
     - FIFO with triplicated pointers, 77 bits, two entries
     - pointers 10.4, storage 10.4
   * - ctrl25
     - dsp96
     - upload-active level
     - synchronizer
     - 10.4
   * - dsp96, dsp72
     - ctrl25
     - parity, tap, moment and Stokes errors, corrupt intervals, dropped packets, corrections of the shadows and the sequencer
     - ``event_crossing``, one per pulse
     - 40, bridge 10.4 or 13.9
   * - dsp96
     - ctrl25
     - channel and word of an uncorrectable tap word
     - handshake
     - 40
   * - dsp72
     - ctrl25
     - interval and long-integration counts
     - handshake, resampled continuously
     - 40
   * - ctrl25
     - tx100
     - link enables and timeouts
     - handshake, resampled continuously
     - 10.0
   * - ctrl25
     - tx100
     - link select command
     - handshake
     - 10.0
   * - tx100
     - ctrl25
     - link in Run (two), active link
     - synchronizers from three launch copies, voted in ctrl25
     - 40
   * - tx100
     - ctrl25
     - time-codes, time-code seen, time-code tag
     - handshake, resampled continuously
     - 40
   * - tx100
     - ctrl25
     - failover with the new link, reply discarded with its detail
     - handshake
     - 40
   * - tx100
     - ctrl25
     - link errors (two), corrections of the link state
     - ``event_crossing``
     - 40, bridge 10.0
   * - tx100
     - dsp72
     - time-code tag of the active link
     - handshake, resampled continuously
     - 13.9
   * - tx100
     - dsp72
     - failover (repeats the product slices already started)
     - ``event_crossing``
     - 13.9, bridge 10.0
   * - dsp72
     - tx100
     - science packets
     - ``packet_fifo``, bytes, depth 16,384, 15-bit Gray pointers
     - 7.5
   * - ctrl25
     - tx100
     - control packets
     - ``packet_fifo``, bytes and a 2-bit link tag per packet, depth 2,048, 12-bit Gray pointers
     - 7.5
   * - rx, per link
     - tx100
     - received tokens (12 bits)
     - FIFO, depth 8
     - pointers 7.5 into tx100 and 14.9 into rx, storage 7.5
   * - rx, per link
     - tx100
     - receive activity
     - synchronizer
     - 7.5
   * - tx100
     - rx, per link
     - epoch, receive reset
     - synchronizer, ``reset_sync``
     - 7.5
   * - tx100
     - ctrl25, per link
     - received packets (10 bits)
     - FIFO, depth 16
     - pointers 7.5, storage 30

The pointer check flags of a FIFO enter its reset bridge beside the two resets and are bounded with it. The DSP PLL reset and the select inputs of the two clock switches are driven from ctrl25 into primitives that take them asynchronously (the switch is glitch-free by design), and they have no bound. A failover or discarded reply that comes while the previous one is still in its handshake (about 0.5 us) loses its count and event, and a second uncorrectable tap word within the round trip of its handshake loses its address and event but not its count.

Links and failover
------------------

Both links are brought up and kept in Run. The active link carries science packets, housekeeping and events. Commands are taken on both links, and each reply goes out on the link that its command arrived on. The link manager sends one packet at a time, whole, control packets first.

* The active link is lost when it has been out of Run for LINK_TIMEOUT, or when a packet on it has held a byte without credit for CREDIT_TIMEOUT. A credit loss also forces that link through ErrorReset, so that its peer closes the open packet with EEP.
* The switch goes to the other link as soon as that link is in Run, and it is counted in FAILOVERS and sent as event 0x03. If both links are down, the packet waits for whichever reaches Run first. There is no automatic switch back. A host select (LINK_CTRL with bit 4 set) sets the active link, is not counted, and wins over a loss in the same cycle.
* A packet's FIFO space is released only after its EOP has left and its link has then stayed in Run for the release guard of 300 tx100 cycles (3.0 us). A break within the guard, or before the EOP, rewinds the packet, and a science, housekeeping or event packet is sent whole again once a link is in Run. The peer may then receive a packet twice with the same sequence number, and the ground drops the copy. The guard covers the slowest way in which a lost EOP becomes a loss of Run at our end (2,160 ns with 100 ns of cable delay each way), as derived in the SpaceWire links note, section Release guard.
* A reply is discarded when its link is not in Run at its start, leaves Run during the reply or its guard, or holds a byte without credit for CREDIT_TIMEOUT. The link is reset if a byte of the reply went out. A reply that finds the control FIFO full is discarded too. Each discard is counted in REPLIES_DROPPED and sent as event 0x05 with the link and the command's sequence number.
* A command whose sequence number equals that of the last executed command is not executed again, and the saved reply goes out on the link that the repeat arrived on. A command 1 to 32,768 behind it (modulo 65,536) is a late copy, discarded without a reply and counted in COMMANDS_REJECTED. Any other command is executed, the same command on both links at once on the nominal link. After a ctrl25 reset the first command is executed whatever its number. The interface specification gives these rules in full (Commands and replies).
* After a failover the formatter sends the slices of the standby Stokes bank's product set that it has already started once more, one slice per interval, after the slices not yet started. A product slice being written finishes first. A repeat still waiting at the next long-integration swap is given up and not counted, because that slice went out once, and the repeat is complete for any failover when L is 16 or more. A slice is dropped only where the link was out so long before the switch that the science FIFO had no room at the slice's interval start: it then takes the next interval's turn, and at L = 8 the last slices of the set are dropped at the swap and counted in PRODUCTS_DROPPED (with the default LINK_TIMEOUT and CREDIT_TIMEOUT of 10 ms and diagnostics on, up to 6 slices at M = 64, 3 at M = 96, 2 at M = 128 and none from M = 192, design review, row I2).
* The time-code tag of a science packet is the active link's at the start of its interval or long integration, and a resent packet keeps its bytes.

After a tx100 reset both timeouts are held at their maximum until the first settings word has landed from ctrl25, because the output of that crossing powers up as zero and a zero LINK_TIMEOUT would fail the nominal link over at once (``link_settings``).

Link budget
-----------

The link carries 10 Mchar/s at 100 Mb/s. A data character takes 10 bits and an EOP or FCT 4 bits, so one interval of 8.192 ms holds 819,200 bit times, and one frame 2,133.3. We take the host to send at most 16 commands per interval and housekeeping to be at most one packet per interval (HK_PERIOD of 10 ms or more). Events are at most five per interval, because each code is sent at most once in 8.192 ms (interface specification, Event). Every packet is followed by its release guard of 300 bit times.

.. list-table::
   :header-rows: 1

   * - Traffic per interval
     - Characters
     - Bits
   * - Flags packet
     - 402 and EOP
     - 4,024
   * - One product slice
     - 4,370 and EOP
     - 43,704
   * - Eight diagnostic slices
     - 8 x 6,162 and EOP
     - 492,992
   * - Housekeeping
     - 82 and EOP
     - 824
   * - Five events
     - 5 x 22 and EOP
     - 1,120
   * - 16 replies
     - 16 x 26 and EOP
     - 4,224
   * - FCTs for 16 commands
     - 30 FCTs
     - 120
   * - Resend of one diagnostic slice
     - 6,162 and EOP
     - 61,624
   * - Release guards of 33 packets
     - 33 x 300 bit times
     - 9,900
   * - Total
     -
     - 618,532

The worst interval uses 75.5% of the link, and 67.9% without the resend (556,608 bit times with 32 guards). Without the guards it would use 74.3%. With HK_PERIOD at 1 ms, eight more housekeeping packets raise it to 76.6%.

One product slice goes out per interval, so the eight slices of a long integration leave in its first eight intervals, which is why L is at least 8. Eight slices in one interval would need 105.5% of the link even without a resend. An interval of M frames holds M x 2,133.3 bit times, so the full diagnostic stream fits only while M is at least 290 (618,532 / 2,133.3 = 289.9). Below that, diagnostics are dropped and counted while flags and products still go. Flags, one product slice, the control traffic, the resend and their 25 guards need 123,140 bit times, so M must be at least 58 for the products of every long integration to arrive whole.

When the peer withholds credit, the science FIFO fills and the formatter drops in this order, counting each: diagnostic slices still unsent at the next bank swap (DIAG_DROPPED), a flags packet not written into the FIFO by the next bank swap (FLAGS_DROPPED), and product slices still unsent at the next long-integration swap (PRODUCTS_DROPPED). Flags and products are never dropped while the link drains at its rate, for every L from 8, a failover included. Credit withheld for longer than CREDIT_TIMEOUT fails the link over.

Resets
------

Every domain has its own reset, asserted asynchronously and released on two edges of its own clock. No port accepts a transfer while the logic behind it is in reset. A reset of either side of a FIFO or handshake resets both sides through its reset bridge, and the crossing reopens four to five edges of the slower clock after the later release. A word in a FIFO at a reset is never read, a handshake in flight is delivered once or not at all, and no pointer is moved back while the far side's synchronizer runs. A side whose clock has stopped keeps the other side closed.

In the image the ctrl25 reset comes from the power-on count or ``ext_reset_n`` and also asserts the reset of every other domain. The adc reset also follows the loss of the ADC clock, and the tx100 reset the lock of the link PLL. A clock loss does not reset dsp96 and dsp72, whose data path is held instead (see Loss and return of the ADC clock). The table gives what a reset of one domain alone does, as the units define it. The receive domains are reset only with tx100, and a link restart reaches the receiver as an epoch toggle, after which tokens of the older epoch are dropped.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own state
     - Crossings
     - Packets and words in flight
   * - adc
     - Lane training and the deskew settings are lost and the capture stops. The ADC setup sees the channels untrained, clears STATUS bit 3, trains them again and sends event 0x02 when the capture runs again. Event 0x02 follows every training that ends in a running capture, the one after power-up included, so the host learns that the capture resumed even though the clock never stopped.
     - The capture FIFO is emptied and its dsp96 side closed. Capture errors not yet handed over to ctrl25 are dropped. A train request raised during the reset is seen as a rising edge after it.
     - Samples stop. The first word after the capture starts again carries the gap bit, so the front end cuts the frame in progress and refills its delay line, and the frames after it stay on the front end's frame grid (see Capture stream). The interval of the cut frame and those of the seven refill frames are marked corrupt.
   * - dsp96
     - The front end empties its pending-write queue and staging register, so an upload taken but not written is lost, and refills its delay line (seven corrupt frames). The FFT delay lines and twiddle tables keep their contents, the twiddle scrub runs on, and the FFT sends nothing before its first whole frame. The FFT_SHIFT shadow returns to its default and the FFTs stay in reset until the committed set lands again.
     - The capture and spectrum FIFOs are emptied and their far sides closed. The tap word queue is emptied, so a queued word is lost. The dsp96 configuration channel requests a full copy. Counted pulses not yet handed over to ctrl25 are dropped.
     - The frame in progress at dsp72 is cut, which marks its interval corrupt.
   * - dsp72
     - The sequencer, the bank records, the passes, the sweep, the read port, the error queues and the formatter are cleared. The interval and long integration in progress are lost, and so is any ``interval_ready`` or ``long_ready`` not yet given. The banks keep their contents. Numbers and science sequence numbers restart from 0, and the first interval waits for the dsp72 shadow, which returns to its defaults and requests a full copy.
     - The spectrum FIFO and the science FIFO are emptied. FFT words offered while the spectrum FIFO is closed are lost and counted in CAPTURE_ERRORS. The time-code tag returns through its resampled handshake. A failover in flight from tx100 may be lost, while failovers still counted in tx100 follow. Counted pulses not yet handed over to ctrl25 are dropped, and INTERVAL and LONG read 0.
     - The science packet being written never leaves. A science packet in transmission is closed with EEP by the link manager and lost, queued science packets are lost, and the links stay in Run.
   * - tx100
     - Both codecs go to ErrorReset and the peers see a disconnect. Credit, failover and guard state are cleared, the active link returns to nominal and the time-code tags and their valid bits are cleared. The timeouts are held at their maximum until the settings land again.
     - Both packet FIFOs, the received-token FIFOs and the received-packet crossings are emptied, and the writers see no room until they reopen. The settings, select, tag and count handshakes close and reopen. Counted pulses not yet handed over to ctrl25 and dsp72 are dropped.
     - The packet in transmission is closed with EEP by the peer and lost, every queued packet is lost, and the sequence numbers show the gap. A command being received is lost.
   * - ctrl25
     - Registers, committed set and counters return to their defaults, and the saved reply is emptied. In the image this reset resets every domain, so it acts as the external reset.
     - Both configuration channels send the default set, and each shadow's loaded flag falls at once through its three-stage ``reset_sync``, so no interval starts before the set lands. The tap word queue and the received-packet crossings are emptied. A count in flight from another domain may be lost, and the counts owed at the sources follow after the release.
     - A control packet being written never leaves, and one in transmission is closed with EEP by the link manager. Queued control packets are lost. The rest of a command cut by the reset is dropped in tx100, so the next command reaches ctrl25 whole.

An access in the first cycle after a release is taken where the unit's own port is open (a sample and an upload at the front end, a word and a read at the dsp72 core) and finds a crossing closed until it reopens. A writer that offers a packet before ``wr_free`` covers it has the packet dropped at its end.

At power-up every flip-flop starts from the value that the bitstream gives it, and the tap RAMs and twiddle tables start from the bitstream's contents, so a simulation that starts from other values need not match the device. The twiddle scrub has no reset and acts from the first dsp96 edge, while the tap scrub runs only outside the dsp96 reset, so it starts when the power-on reset is released. No reset restores a table word.

Loss and return of the ADC clock
--------------------------------

The ctrl25 activity monitor declares the ADC clock lost within 0.76 us (16 ctrl25 cycles without a change of the divided clock, after the synchronizer). dsp96 and dsp72 switch to the 25 MHz backup, the DSP PLL is put into reset three ctrl25 cycles after the switches were told to leave it (clock and reset plan, Backup clock switch), the capture, front end, FFT and moment data path is held, and the interval and long integration in progress are dropped. The adc domain is reset, STATUS bits 0, 1 and 3 fall and event 0x01 is sent. The sequencer, the tap sweep, the standby Stokes sweep and the formatter keep running, so finished products still go out.

On the clock's return the monitor declares it present after 85.3 us, the PLL locks, the lock is qualified for 10.2 us, and the switches return and hold falls after 2.7 us. The ADC setup and the lane training (about 93 us for both channels) run on the raw ADC clock during the lock. The first capture word after hold starts frame 0 at the front end, whose delay line then refills for seven frames (149.3 us), and these fill frames are marked corrupt.

With no interval running, the sequencer starts an interval only on a frame whose frame-start word carries no corrupt mark, and it passes over at most seven marked frames before it starts on the next one whatever its mark. The FFT puts the marks that a frame brings from the front end on every word of its output frame, bin 0 included, so the seven fill frames after a hold are passed over, and the limit keeps a lasting fault (an uncorrectable tap word not yet reloaded) from stopping the intervals. The first interval after a return therefore starts on frame 7 and is not marked. The FFT releases bin 0 of frame 7 with the last word of that frame, eight frames (170.7 us) after frame 0 started.

The resume time R is the time from the first ADC clock edge at the pin after an outage to the start of the first interval that is not marked corrupt, that is the dsp72 cycle in which the sequencer takes the frame-start word of that interval's first frame. Frame 0 starts with the first word that the capture FIFO takes after hold, which is the later of two events: hold falls t_lock + 98.3 us after the return (85.3 + 10.2 + 2.7 us and the synchronizers), and the lane training ends t_train after the return. From that word the first interval starts eight frames (170.7 us) and the pipelines (about 1 us) later. R must not exceed

    max(t_lock + 100 us, 202 us) + 172 us

where 202 us is the capture note's estimate of t_train (194.6 us in the top-level testbench). For a lock time above about 102 us the lock decides, and R is about t_lock + 270 us.

The requirement is a new interval within one short interval of the return, 8.192 ms. We take the PLL lock time as 15 ms, the maximum tLOCK of the sysCLOCK PLL timing table of the ECP5 and ECP5-5G Family Data Sheet, and mark it assumed, because it has not been checked against a copy of the data sheet. R is then up to 15.27 ms, 7.08 ms over the budget, so the one-interval target is not met with that figure. The budget holds only for a lock time below 8.192 - 0.272 = 7.92 ms. The external figure stands, and the miss is a known issue. The clock and reset plan gives the steps (section Loss and return of the ADC clock), and the top-level scenarios ``clockloss`` (lock 50 us) and ``clockloss_slow`` (lock 15 ms) measure R.

A resume that does not wait for the lock indication was weighed and is not built. The switches would go back to the PLL before LOCK, the front end would start once the capture FIFO level held steady, and an interval in which the FIFO slipped would be marked (see Capture stream). This is not sound, for three reasons:

* No bound on the PLL output before LOCK is known to us, and the data sheet has not been checked for one. During acquisition the VCO may run above 576 MHz, while dsp96 meets 96 MHz with 0.5% to 11% margin and dsp72 72 MHz with 2% to 7% over the four release seeds (place and route run record, release runs t1 to t4).
* An overspeed clock breaks timing in every dsp96 and dsp72 path at once, so it can change all three copies of a triplicated group in the same way, which no vote masks, and a tap write-back can store a wrong word with a valid code, which no later scrub finds. Marking the data of the interval covers neither.
* A steady FIFO level shows only that the average dsp96 frequency matches the ADC clock over the observed time. It says nothing about the period of single cycles, nor about dsp72, which exchanges no FIFO with the adc domain.

Fallback image
--------------

A fallback image keeps the two links, the control domain and the pin plan, without the DSP. It answers every register of the interface specification, with IMAGE bit 0 set, and sends replies, housekeeping and events but no science packets. A 16 MiB SPI flash holds the primary image at 0x000000, the fallback as the golden image at 0x400000 and a second copy of the primary at 0x800000, each in a 4 MiB slot, and the jump to the golden image in the last 256 bytes (0xFFFF00). A primary that fails to configure makes the device load the fallback. The fallback image note gives the contents, the flash layout, the boot sequence and what is not verified.
