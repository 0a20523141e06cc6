FFT out-of-context timing
=========================

``runs/fft/ooc.sh`` synthesizes ``fft2048`` alone with ``synth_ecp5 -nowidelut`` and runs nextpnr-ecp5 (``--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 128``) on seeds 1, 2 and 3 side by side. The target is 128 MHz, a third above dsp96. Tools were Yosys 0.69 and nextpnr 0.11.1.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst path
   * - 1
     - first version, products registered twice
     - 147.60
     - 147.15
     - 146.61
     - output marks (6.78 ns)
   * - 2
     - products registered once
     - 146.56
     - 135.48
     - 129.53
     - output marks (7.38 ns, seed 2)
   * - 3
     - marks looked up by the stage 11 tag
     - 145.22
     - 143.99
     - 148.96
     - MULT18X18D (6.95 ns)
   * - 4
     - none (simulation-only assertion), repeat of run 3
     - 145.22
     - 143.99
     - 148.96
     - MULT18X18D (6.95 ns)
   * - 5
     - parity check waits two words after reset, read registers start at zero (final RTL)
     - 148.26
     - 132.19
     - 138.29
     - MULT18X18D (7.57 ns)

Figures are routed Fmax in MHz. Every seed of every run passed at 128 MHz.

Run 1 met timing at once. A probe of a single registered 18 x 18 product showed that nextpnr models 3.50 ns through a combinational MULT18X18D, so one register on each side of the multiplier is enough and the second product register was dropped (720 flip-flops, 5 cycles of latency).

Run 2 then showed the real weak spot, which had also been the worst path in run 1. On seed 2 (7.38 ns) the output stage compared the stage 11 index with zero, chose a tag, looked it up in the mark tables at the input side and ORed the result into ``out_corrupt``, with 5.7 ns of routing. Seed 3 kept only 0.09 ns of slack (its path report was not kept). The fix uses the record register of stage 11, which already holds the tag of every word that stage sends, as the table index, so the compare and the tag multiplexer leave the path.

In run 3 the worst path is the multiplier hop::

    clk-to-q  0.46  0.46 Source twiddle1.w_re_TRELLIS_FF_Q_1.Q
     routing  1.64  2.11 Net twiddle1.w_re[1] (61,37) -> (70,34)
       logic  3.50  5.60 Source twiddle1.w_re_MULT18X18D_B9.P34
     routing  1.34  6.95 Net twiddle1.w_re_MULT18X18D_B9_P9[34] (70,34) -> (70,36)
       setup  0.00  6.95 Source twiddle1.rr_TRELLIS_FF_Q_24.M

Run 5 changed only a few control flip-flops, yet seed 2 fell to 132.19 MHz (0.24 ns of slack). Its worst path is the same hop with 3.61 ns of routing, because the placer put the operand register 16 rows from the multiplier::

    clk-to-q  0.46  0.46 Source twiddle1.a_im[3]_TRELLIS_FF_Q_13.Q
     routing  1.94  2.40 Net twiddle1.a_im[3][13] (63,42) -> (63,58)
       logic  3.50  5.90 Source twiddle1.w_re_MULT18X18D_B9_1.P22
     routing  1.67  7.57 Net twiddle1.w_re_MULT18X18D_B9_1_P9[22] (63,58) -> (63,44)

The unit meets 128 MHz on every seed, but this hop is where margin will go first in the full image. The remedy is to use the input and output registers inside MULT18X18D instead of fabric flip-flops, which needs an instantiated primitive because Yosys does not pack them. That was not done.

Coded twiddle tables
--------------------

The twiddle tables for B = 2,048 and 512 became (41,34) SECDED words in EBR used as RAM, with two decode cycles, a scrub slot per unit that writes back corrected words and rebuilds uncorrectable ones from their mirror words, and a frame mark for a valid word multiplied with an uncorrectable table word (FFT unit notes, section Twiddles). Runs 6 to 10 used the same script and tools, on a machine shared with other builds.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst path
   * - 6
     - committed RTL before the change (tables without code)
     - 140.57
     - 147.56
     - 145.86
     - ``twiddle1`` W register, MULT18X18D, product (7.11 ns, seed 1)
   * - 7
     - coded tables, first version
     - 145.12
     - 144.05
     - 143.91
     - scrub request of ``twiddle1``, stage 5 address compare into the slot (6.94 ns, seed 2)
   * - 8
     - mirror address registered when the rebuild is taken, no request for three cycles after a write instead of an address compare
     - 123.08 (miss)
     - 139.63
     - 136.56
     - ``twiddle1`` W register, MULT18X18D, product (8.12 ns, seed 1)
   * - 9
     - W registered once more before the multipliers
     - 148.50
     - 137.17
     - 132.75
     - ``twiddle4`` and ``twiddle5`` operand registers, MULT18X18D, product (6.73 to 7.53 ns)
   * - 10
     - Hamming masks as constant wires instead of a function, same logic (final)
     - 135.41
     - 148.72
     - 136.18
     - ``twiddle2``, ``twiddle4`` and ``twiddle5`` operand registers, MULT18X18D, product (6.72 to 7.38 ns)

Figures are routed Fmax in MHz at 128 MHz. Run 8 was also placed on seeds 4, 5 and 6 (150.08, 141.30 and 146.28 MHz).

Run 7 met the aim, but its worst path on seed 2 was the new scrub control: the stage 5 address compared with the written address and with the mirror address, which was computed from the slot's address by a subtractor, into the slot's state. Run 8 registers the mirror address when a rebuild is taken and replaces the compare with a three-cycle pause after each write, and that path left the list. Seed 1 of run 8 then missed by 0.31 ns on the multiplier hop of ``twiddle1``::

    clk-to-q  0.46  0.46 Source twiddle1.w_re_TRELLIS_FF_Q_13.Q
     routing  2.13  2.59 Net twiddle1.w_re[13] (73,52) -> (73,34)
       logic  3.50  6.09 Source twiddle1.w_re_MULT18X18D_B9_1.P13
     routing  2.04  8.12 Net twiddle1.w_re_MULT18X18D_B9_1_P9[13] (73,34) -> (73,51)

The W register takes its value from the carry chain that negates c or s, so the placer must put it between that chain and two multipliers. Run 9 adds a second W register without logic, which can sit at the multipliers (36 flip-flops and one cycle per unit, 180 flip-flops in all). Every seed of run 9 passes, and the unit latency is now 73 cycles. Run 10 changed only how the decoder's Hamming masks are written, because Verilator evaluated the function of run 9 in every cycle and slowed the top-level simulation about sixfold. Yosys gives 15 fewer LUT4 for it, and every seed passes again. The remaining worst paths are operand registers, each feeding two multipliers, with 2.8 to 3.4 ns of routing. The spread between seeds (123 to 150 MHz over runs 8 to 10) is larger than any effect of the change, so a single seed says little.

.. list-table:: Resources, run 6 against run 10
   :header-rows: 1

   * - Resource
     - Run 6
     - Run 10
   * - LUT4
     - 3,060
     - 3,556
   * - CCU2C
     - 1,137
     - 1,155
   * - TRELLIS_COMB (nextpnr)
     - 5,804
     - 6,352
   * - TRELLIS_FF
     - 7,654
     - 8,663
   * - DP16KD
     - 12
     - 14
   * - MULT18X18D
     - 20
     - 20

The unit testbench (``tests/fft/run.sh``) on the final RTL gave 133,426 passed, 0 failed, in 21 s, with 9 twiddle errors, of which 5 are double errors, and 5 of the 14 frames in their windows marked.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Run 1
     - Run 3
     - Run 5
   * - LUT4
     - 3,051
     - 3,045
     - 3,066
   * - CCU2C
     - 1,137
     - 1,137
     - 1,137
   * - TRELLIS_COMB (nextpnr)
     - 5,792
     - 5,789
     - 5,810
   * - TRELLIS_FF
     - 8,428
     - 7,644
     - 7,654
   * - DP16KD
     - 12
     - 12
     - 12
   * - MULT18X18D
     - 20
     - 20
     - 20

Fail-once checks
----------------

``tests/fft/run.sh`` was run on the final RTL and testbench with ``FFT_RTL`` pointing at mutated copies of ``rtl/fft`` under ``build/fft``. Each run exited with status 1, and the unmutated run gives 84,269 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Result
   * - ``fft_stage.v``: rounding constant ``20'd1`` changed to ``20'd0``
     - 60,654 passed, 23,615 failed (first failure: bin 0 re 63, expected 64)
   * - ``fft2048.v``: a parity event clears its sticky bit instead of setting it
     - 84,259 passed, 10 failed (parity-marked frames without a mark)
   * - all records reset to tag 0 instead of tag 3
     - 83,245 passed, 1,024 failed (first frame after a reset marked corrupt by a stale flipped word)
   * - ``fft_delay.v``: read pointer reset to -1 instead of 2
     - read/write collision assertion stops the simulation

The third row was a real fault of the first version, found when the stale-word case was added to the testbench, and fixed before run 3.

The coded twiddle tables were checked the same way on the RTL of run 9 (the decoder of run 10 has the same logic), with copies of ``tests/fft/run.sh`` writing into their own folders. The unmutated run gives 133,426 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Result
   * - ``fft_twiddle.v``: the scrub never writes (``write_enable`` forced low)
     - 128,349 passed, 5,077 failed (frames after a double error stay marked, 14 of 14 window frames marked)
   * - ``fft2048.v``: twiddle marks not entered into the table of marks
     - 133,425 passed, 1 failed (``segment frames with a twiddle mark 0, for 5 double errors``)
   * - ``fft_twiddle.v``: the decoder does not correct (``stored`` passed on without the flip)
     - 123,556 passed, 9,870 failed (first failure: bin 129 im -925, expected -924)

A first copy of the third mutation dropped the flip wire altogether and stopped at the Verilator lint (unused signal), before the testbench ran. It was made again with the flip masked to zero.

Gate-level run
--------------

``tests/fft/gate.sh`` simulates the synthesized netlist of the final RTL (LUT4, CCU2C, TRELLIS_FF and MULT18X18D from ``synth_ecp5 -nowidelut``) with the unit testbench: 84,269 passed, 0 failed, in about 40 minutes, most of it the Verilator build. The library model of DP16KD has no behaviour, so this netlist keeps its memories in flip-flops (``-nobram -nolutram``) and MULT18X18D comes from a small model in ``tests/fft``. The EBR mapping itself is therefore not simulated at gate level. Yosys maps the delay lines with non-transparent read ports, and the testbench asserts that no delay line reads and writes one address in the same cycle.

Not checked
-----------

* Hold timing and I/O timing (out of context, no ports placed).
* Timing inside the full image, where the two FFTs share the left half with the front ends.
* EBR behaviour at gate level (see above).
* A frame start that comes late (more than 2,048 words without one). Only the short frame is in the testbench.
* The coded twiddle tables in the whole image. The block RAM plan of the place and route flow gives each FFT the 12 EBR sites of row 46 in its columns (0 to 28 for ``fft_h``, 29 to 56 for ``fft_v``, counted with a nextpnr script over the device's sites), and each FFT now needs 14, so that plan stops with its "sites in rows" error until it gives the FFTs two more sites each. ``make pnr`` was not run.
* The gate-level run with the coded tables (``tests/fft/gate.sh`` now leaves the twiddle errors out, and was not run).
* A twiddle word whose mirror is uncorrectable too, and a framing fault during a rebuild.

Triplicated scrub slot
----------------------

Cause. The scrub slot of each coded twiddle unit held its control (``job``, ``job_rebuild``, ``job_addr``, ``job_mirror``) and its data (``job_data``) in single copies, and the write took a fresh code computed from ``job_data``. One upset of ``job`` in an idle slot wrote word 0 with data 0 and a valid code, and an upset of ``job_addr`` or ``job_data`` while a repair waited stored a wrong word the same way. No later read could find either.

Fix. The slot control and the pause count are one voted ``tmr_group`` (``u_slot``, 23 bits for B = 2,048 and 19 for B = 512), loaded on every edge from its own vote. The slot holds a whole code word (``job_code``) and writes it as it stands. A corrected word keeps the check bits it was read with, the fixed words come from two exported code words, and a rebuilt word takes check bits formed from the mirror's raw read in cycle 4 and adjusted for the corrected bit by a second, inverted copy of the syndrome. The first synthesis merged a plain second copy of the syndrome with the first, although it carried ``keep``, so the copy is now held inverted. The units report a disagreeing slot copy on ``tmr_corrected``, which the image counts with the other dsp96 corrections.

The unit testbench gained a segment of slot upsets (FFT unit notes, Verification). The same vectors, run against the RTL before the fix with the copy flips mapped onto the single registers, fail, and pass on the fixed RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tests/fft/run.sh`` result
   * - before the fix, copy flips applied to ``job``, ``job_addr`` and the other single registers, code word flips to ``job_data``
     - 158,208 passed, 9,017 failed (first: bin 323 im 1, expected 0)
   * - fixed
     - 167,226 passed, 0 failed
   * - fixed, with the mirror code left without its adjustment for the corrected bit
     - 166,623 passed, 603 failed

Runs 11 and 12 used ``runs/fft/ooc.sh``, which now reads the sources with ``SYNTHESIS`` defined as the image flow does, so the hold LUTs of the copies are instantiated, keeps the exit status of each seed and runs ``tools/check_tmr_groups.py`` against ``tests/fft/tmr_groups.txt`` (4 passed, 0 failed). Run 12 wraps ``fft2048`` as instance ``fft_h`` and places it with ``flow/floorplan.py`` and ``TMR_REGIONS=1 TMR_SPLIT=1 TMR_ASPECT=12 TMR_FILL=0.72``, as ``make pnr`` does, on seed 1, and then runs ``flow/check_tmr_netlist.py`` on the routed unit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst path
   * - 11
     - triplicated slot, code word carried
     - 141.72
     - 131.54
     - 138.31
     - B = 2,048 slot loop, copy C through the vote and the take decision into copy C (7.06 ns, seed 1, and 7.23 ns, seed 3), ``twiddle2`` operand register and MULT18X18D (seed 2)
   * - 12
     - same, ``fft_h`` with its slot copies in their regions
     - 138.12
     -
     -
     - B = 512 slot loop (7.24 ns)

Run 12 placed the copies of ``fft_h.twiddle1.g_coded.u_slot`` in X22 to X31, Y43 to Y45 and those of ``fft_h.twiddle2.g_coded.u_slot`` in X2 to X11, Y23 to Y24, two tiles apart, beside the tables that the floorplan binds to EBR row 46 (X26, X28) and row 22 (X4, X6)::

    group                                 bits  copy A           copy B           copy C            gap    loop  period
    fft_h.twiddle1.g_coded.u_slot           23  X26-27 Y43-45    X22-23 Y43-45    X30-31 Y43-45       2    6.57    7.81
    fft_h.twiddle2.g_coded.u_slot           19  X6-7 Y23-24      X2-3 Y23-24      X10-11 Y23-24       2    7.24    7.81
    4 passed, 0 failed

The slot loop has six LUT levels, and it is now the path that sets the margin of the unit on two seeds out of three, with 0.6 ns of slack at 128 MHz and 3.2 ns at dsp96. The ``fft_v`` blocks were not placed out of context, and the whole image was not placed with the new groups. ``tests/fft/gate.sh`` was not run.

Delay-line count check
----------------------

The write and read counts of each EBR delay line are single copies, and nothing checked their distance, which is the delay. On the RTL of commit 4496ad8 one flipped bit of a count shifted the line for good, so every later frame was wrong, without a parity error or a mark, until the FFT was reset. ``fft_delay`` now compares the read count with the write count plus two on every cycle. A failed check sets the read count back, pulses ``parity_error`` once and marks the frames that the stage sends in the next 2 L + 8 valid words (commit a0ff062).

``tb_fft_count`` (``tests/fft/run.sh``) runs two ``fft2048`` on the same input and flips 30 count bits in one of them, stages 1 to 5, both counts, bits 0, LOG/2 and LOG - 1, one flip every six frames. ``FFT_RTL`` pointed the script at a copy of ``rtl/fft`` with ``fft_delay.v``, ``fft_stage.v`` and ``fft2048.v`` of commit 4496ad8 for the second row.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tb_fft_count``
     - Existing testbenches
   * - with the count check (commit a0ff062)
     - 987,592 passed, 0 failed
     - 167,226 and 184,413 passed, 0 failed
   * - delay line of commit 4496ad8
     - 987,340 passed, 252 failed, 0 parity pulses for 30 flips
     - same, 0 failed

.. code-block:: text

   with the check:
   493520 cycles, 30 count flips in stages 1 to 5, 30 parity error pulses
   10752 words in 33 frames of the flip windows differ from the reference, 50 frames marked, at most 2 after one flip
   133 frames outside the windows, 0 of them differ from the reference, 0 marked, 0 delay-line stops
   commit 4496ad8:
   FAIL cycle 22406: output frame 6 differs from the reference without a mark on its last word (stage 1 write count bit 0 flipped after input word 13313)
   133 frames outside the windows, 128 of them differ from the reference, 0 marked, 0 delay-line stops

Ten mutated copies of the new RTL were rejected as well: no pulse, two pulses per flip, no repair, a repair one advance off, a mark that never ends, no window, a window of 2 words, a window of L words, ``fft2048`` ignoring the window, and a check on bit 0 alone. The window of L words was caught by one flip only (stage 1, read count, bit 9), because in these runs every differing word fell in the first one or two frames after the flip, so the length of the window is weakly tested. In 19 of the 50 marked frames the mark starts after bin 0, which the moment engine's OR over the frame covers as for a parity error. One flip (stage 5, read count, bit 3) was marked without any differing word. Flips of the write address, the window count and the primed bit were not made, a read and write of one address in the window (undefined in the EBR) cannot be seen in Verilator, and ``tests/fft/gate.sh`` was not run.

``runs/fft/ooc.sh`` on commit 3ece13d (seeds 1 to 3 at 128 MHz, side by side beside other runs) gave 150.26, 130.09 and 140.81 MHz. The worst path of seed 2 is the ``twiddle3`` multiplier hop (7.69 ns, 3.73 ns of routing), not the count check. The unit has 4,183 LUT4, 1,221 CCU2C and 8,894 flip-flops, against 4,021, 1,155 and 8,834 before the check.
