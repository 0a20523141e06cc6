Flag statistics and model checks
================================

These runs fix the default SK constants for M = 384 and check the flag targets of the requirements through the bit-exact model: the filter bank, the FFT, the moments and the flag tests all run in integers, with the default registers and 32 LSB rms of white Gaussian ADC noise. The commands are run from the repository root with ``PYTHONPATH=model``. The machine had 15 cores, of which the runs used 8 worker processes, and was shared with other jobs (load 25 to 44), so the wall times are upper figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Record
     - Command
     - Result
     - Wall time
   * - ``prototype.txt``
     - ``python3 -m rfimodel.prototype --report``
     - flat to 0.04 dB within 0.25 bin, -6.01 dB at the bin edge, at most -63.9 dB from one bin on
     - 1 s
   * - ``thresholds.txt``
     - ``python3 -m rfimodel.stats thresholds --out runs/stats/thresholds.txt``
     - a_lo 114,648, a_hi 156,239, a_lo0 158,661, a_hi0 263,178, 10^7 intervals per bin type
     - 106 s
   * - ``noise.txt``
     - ``python3 -m rfimodel.stats noise --intervals 2000 --out runs/stats/noise.txt``
     - 0.2700% flagged against 0.2700% design, PASS
     - 270 s
   * - ``pulsed.txt``
     - ``python3 -m rfimodel.stats pulsed --intervals 1000 --out runs/stats/pulsed.txt``
     - 1,000 of 1,000 bursts flagged, PASS
     - 185 s
   * - ``thresholds_sweep.txt``
     - ``python3 -m rfimodel.thresholds --frames M --samples 1000000`` for M = 8 to 512
     - every constant fits the 20-bit register, the largest is a_hi0 = 469,916 (ratio 7.17) at M = 16
     - about 8 min

The first derivation ran with 18-bit constants, and a_hi0 was clamped at 262,143 (ratio 3.99998 against 4.01578 wanted). The constants were then widened to 20 bits, and the thresholds, the noise run and the sweep were run again. The table and the excerpts below are from the second runs. The noise run gave the same counts with both values of a_hi0, because no bin 0 ratio of the 4,000 fell between them.

Thermal noise, 2,000 intervals, seed 1::

    all bins, flagged:      11060 / 4096000 = 0.2700% (95%: 0.2650% to 0.2751%)
    all bins, low:          5707 / 4096000 = 0.1393% (95%: 0.1358% to 0.1430%)
    all bins, high:         5353 / 4096000 = 0.1307% (95%: 0.1272% to 0.1342%)
    bin 0, flagged:         12 / 4000 = 0.3000% (95%: 0.1717% to 0.5237%)
    PASS: overall rate 0.2700% against 0.2700% +-20%

Pulsed interference, 1,000 intervals, seed 2::

    burst bin flagged (either pol.):  1000 / 1000 = 100.0000% (95%: 99.6173% to 100.0000%)
    other H flags per interval: 2.83 (noise alone gives 2.76)
    PASS: 100.00% of 1000 intervals flagged, target 99% of at least 300

The first derivation of the constants used Pearson type III fits to the exact moments. Checked against a Monte Carlo of the exact estimator, those constants gave 0.244% in the lower tail of bins 1 to 1,023 and 0.445% for bin 0, which would have put the overall rate about 55% above the design rate. The constants now come from a Monte Carlo of the statistic as the hardware forms it, including the rounding bias of Q = rnd(P, 4), and the ``rate P3`` column of ``thresholds.txt`` keeps the comparison.

The pulsed burst is a tone at the centre of a random bin in H, with random phase, on for 19 of 384 frames from a random sample, with 10 times the bin's noise power. Bin 0's rate from the noise run rests on only 4,000 trials. Its Monte Carlo rate in ``thresholds.txt`` (0.135% low, 0.149% high) is the better figure.

Checks seen to fail
-------------------

Each statistics run exits non-zero when its target is missed. Both verdicts were seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Command
     - Output
   * - ``stats noise --intervals 50 --frames 192`` (constants for M = 384 used at M = 192)
     - ``FAIL: overall rate 3.0771% against 0.2700% +-20%``, exit 1
   * - ``stats pulsed --intervals 100`` (fewer than 300 intervals)
     - ``FAIL: 100.00% of 100 intervals flagged, target 99% of at least 300``, exit 1

Every unit test file was seen to fail on a planted fault. A copy of ``model/``, ``tests/`` and ``rtl/pfb/`` got one source change at a time, and ``python3 -m pytest -q tests/model`` ran on the copy. All 27 faults were caught, and the unchanged tree passes 45 tests.

.. list-table::
   :header-rows: 1

   * - File
     - Planted fault
     - Failed tests
   * - ``secded.py``
     - parity bit left out of the codeword
     - 4 (known words, single errors, tap hex)
   * - ``secded.py``
     - syndrome 72 taken as a position
     - 1 (syndrome past the last position)
   * - ``secded.py``
     - even check parity with a syndrome taken as correctable
     - 2 (double errors, both codes)
   * - ``crc.py``
     - polynomial 0x1023
     - 1 (check value 0x29B1)
   * - ``prototype.py``
     - second half not mirrored
     - 6 (symmetry, response, word layout, half storage, tap hex, tone flag)
   * - ``prototype.py``
     - taps in reversed order inside the word
     - 3 (word layout, half storage, tap hex)
   * - ``pfb.py``
     - rnd by 9 instead of 10
     - 2 (impulse, rounding and saturation)
   * - ``pfb.py``
     - six fill frames instead of seven
     - 8
   * - ``fft.py``
     - +j instead of -j rotation
     - 4 (numpy comparison, order, rotation)
   * - ``fft.py``
     - twiddle truncated instead of rounded
     - 1 (twiddles)
   * - ``fft.py``
     - kept bins taken in index order
     - 2 (numpy comparison)
   * - ``moments.py``
     - Q limit 2^28 - 1
     - 2
   * - ``moments.py``
     - Q truncated instead of rounded
     - 3 (terms, Q rounding, hardware statistic mean)
   * - ``flags.py``
     - low test with less-or-equal
     - 2 (comparison edges, tone flag)
   * - ``flags.py``
     - bin 0 on the common constants
     - 1 (comparison edges)
   * - ``stokes.py``
     - corrupt interval accepted
     - 2 (accepted rule, short run)
   * - ``stokes.py``
     - first interval adds instead of writing
     - 1
   * - ``stokes.py``
     - V with the wrong sign
     - 1
   * - ``packets.py``
     - 64-bit values little-endian
     - 1
   * - ``packets.py``
     - flag words big-endian
     - 1
   * - ``packets.py``
     - flags payload 383 bytes
     - 2 (lengths, short run)
   * - ``packets.py``
     - length field counts the CRC
     - 1
   * - ``thresholds.py``
     - rounding bias of Q left out
     - 1 (hardware statistic mean)
   * - ``defaults.py``
     - SK_HIGH 166,239
     - 2
   * - ``pipeline.py``
     - every interval writes the Stokes bank
     - 1 (short run)
   * - ``case.py``
     - ``bin_corrupt`` lines ignored
     - 1 (case command)
   * - ``case.py``
     - ``--set`` values applied after the last ``at`` line
     - 1 (overrides)

The model encoder was also compared with ``rtl/common/secded_enc.v`` under Icarus for 1,000 random words of each code, and the model decoder with ``secded_dec.v`` (64-bit) for 3,000 words carrying no, one or two errors. Both matched on every word. That comparison is not part of the unit tests.

Release 1.0
-----------

``make stats`` on commit 7d0ec18, in a second clean clone made beside the release run so that its figures were in before the release's own sequence of stages reached it (release record). ``thresholds.txt``, ``noise.txt`` and ``pulsed.txt`` are that run's output. The constants came out as before, the thermal noise run flagged 11,060 of 4,096,000 bin-polarizations (0.2700%, pass band 0.2160% to 0.3240%, bin 0 12 of 4,000), and the pulsed run flagged the burst bin in 1,000 of 1,000 intervals. The pulsed run of the earlier table took SK_HIGH_BIN0 as 262,143 and this one as 263,178, the present default, which bin 1 to 1,023 bursts do not read.

Not checked
-----------

The statistics runs hold the level at 32 LSB rms. Other levels, other values of M and the power test were not run through the full model, and the effect of the Q rounding at lower levels rests on the Monte Carlo and the formula in the model note.
