Bit-exact model
===============

The model is the Python package ``rfimodel`` under ``model/``. It computes every value of the data path in integers, from the ADC samples to the bytes of each flags, product and diagnostic packet, with the widths, rounding and saturation of the specification. The filter bank, the FFT and the moments run as NumPy int64 arrays over all frames of an interval at once. The flag comparisons (up to 112 bits) and the Stokes sums use Python integers. The model is the reference for the top-level testbench, and the flag statistics in this note come from it.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``fixed``
     - rnd and sat as defined in Number formats
   * - ``secded``
     - (72,64) and (18,12) extended Hamming codes, encode and decode
   * - ``crc``
     - CRC-16 of the packets (check value 0x29B1 for "123456789")
   * - ``prototype``
     - prototype design, tap words, ``pfb_taps.hex`` writer and reader
   * - ``pfb``
     - filter bank with the seven zero-filled, corrupt first frames
   * - ``fft``
     - 2,048-point radix 2^2 FFT, stage by stage, bins kept in stream order
   * - ``moments``
     - the six moments of an interval
   * - ``flags``
     - low, high and power tests, flag bitmap and bin-corrupt words
   * - ``stokes``
     - accepted bins and the Stokes bank with count and poison
   * - ``packets``
     - headers and payloads of flags, product and diagnostic packets
   * - ``pipeline``
     - settings, intervals, long integrations and the packet sequence of a run
   * - ``case``
     - command-line entry point of the top-level testbench
   * - ``thresholds``
     - derivation of the SK constants for any M
   * - ``defaults``
     - default register values
   * - ``stats``
     - statistics runs

The unit tests are in ``tests/model`` and run in a few seconds with ``python3 -m pytest -q tests/model``.

Prototype filter
----------------

The prototype is a windowed sinc, h[n] = sinc((n - 8191.5) / 2048) w[n], with a Hamming window w[n] = 0.54 - 0.46 cos(2 pi (n + 0.5) / 16384) over the 16,384 taps. The sinc's ideal band is exactly one bin wide, so the channel crosses at -6 dB halfway between bin centres, and the eight taps give the window room to push the neighbouring bins down. We chose Hamming because it keeps the top flat to a few hundredths of a dB over the middle half of the bin and rejects everything from one bin offset onwards by more than 60 dB. A Blackman window rejects more far out, but at eight taps its top droops more and its transition is wider.

The prototype is scaled so that its largest tap is 32,700, just under full scale, and quantized by floor(x + 0.5). Only the first half is quantized and the second half is its mirror, so h[n] = h[16383 - n] holds exactly after quantization. The figures below are from ``python3 -m rfimodel.prototype --report`` (record ``runs/stats/prototype.txt``).

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Response at 0.1 and 0.25 bin from the centre
     - +0.04 dB, +0.03 dB
   * - Response at 0.4 and 0.5 bin
     - -1.20 dB, -6.01 dB
   * - Response at 0.75 bin
     - -51.3 dB
   * - Worst response 1 bin or more from the centre (adjacent bin centre and beyond)
     - -63.9 dB
   * - Worst response 1.5 bins or more from the centre
     - -67.4 dB
   * - DC gain of a branch
     - 0.9944 to 0.9979
   * - Largest sum of abs(h) over a branch
     - 1.6428 (times 32,768)
   * - Correlation of one bin between consecutive frames
     - 0.097

With the largest branch sum of abs(h), the filter bank output stays below 2,048 x 1.6428 x 32 = 107,700, so the 18-bit saturation never acts with this prototype. The frame-to-frame correlation of 0.097 changes the SK statistic by its fourth power (about 1e-4) and is ignored.

Tap image
~~~~~~~~~

``rtl/pfb/pfb_taps.hex`` is the tap RAM initial value, made by ``PYTHONPATH=model python3 -m rfimodel.prototype`` from the repository root. Its first line is a ``//`` comment, which $readmemh skips. Then 2,048 lines follow, line p + 2 holding word p as 18 hex digits: {parity, hamming[6:0], data[63:0]} with data {h[3*2048+p], h[2*2048+p], h[2048+p], h[p]}. Both tap RAMs (H and V) load the same file. ``prototype.read_hex`` reads a file of this format back into 16,384 taps through both ports, so a testbench can hand the model an uploaded tap set.

Data path
---------

The filter bank, FFT, moments, flags and Stokes sums follow the specification formula by formula, so this section only notes how the model is organized and where it had to choose.

* The filter bank of frame m takes frames m - 7 to m. Samples before the first frame of the input are zero, and frames 0 to 6 are marked corrupt.
* The FFT runs the eleven butterfly stages in place on an array of frames by 2,048, with the -j rotation after the first stage of each pair and the twiddle product after the second. Twiddles are computed with ``math.cos`` and ``math.sin``. No twiddle lies within 0.0013 of a rounding boundary, so any double-precision generator gives the same table. ``fft.STREAM_BINS`` lists the kept bins in output order (0, 512, 256, 768 and so on).
* The six moments of a bin are sums over the interval's frames. S2 uses Q = min(rnd(P, 4), 2^27 - 1).
* Flags use M of the interval and bin 0's own constants. The flag bitmap word w holds bit index 64w + q in bit q, the bin-corrupt word w holds bin 64w + q.
* A bin is accepted when neither polarization is flagged, its bin-corrupt bit is clear and the interval is neither corrupt nor a tap change. The first interval of a long integration writes.

The FFT is compared with ``numpy.fft`` by the unit tests ``test_matches_numpy_within_rounding_noise`` and ``test_unscaled_small_input``. With FFT_SHIFT 0x7FF and 40 frames of 20,000 LSB rms noise, the error against the scaled floating-point transform is 1.10 LSB rms and 4.06 LSB at most, which is the rounding noise of eleven halvings and five twiddle stages. With no shift the twiddle rounding after stage 2 grows through nine unscaled stages to 8.9 LSB rms, as expected for that input.

Packet sequence
~~~~~~~~~~~~~~~

For each interval the model writes the flags packet, then the eight product slices if a long integration ended with this interval, then the eight diagnostic slices, each gated by its SCIENCE_CTRL bit. Sequence numbers count up by one per packet in that order, from a start value. The time-code, its link, the time-code valid bit and DEST_ADDR are run parameters and the same for every packet. A testbench that sees other time-codes, or dropped diagnostics, compares the payload and the fixed header fields and checks the CRC itself.

SK thresholds
-------------

The flag pass compares r = M S2 256 / S1^2 with a / 65536. We set a_lo and a_hi to the lower and upper 0.13499% quantiles of r, the one-sided 3 sigma point of a normal law, for a design rate of 0.26998% per bin and polarization. Bins 1 to 1,023 have an exponential P, and bin 0 has a chi-square P with one degree of freedom.

The quantiles are taken from a Monte Carlo of the statistic exactly as the hardware forms it: ten million intervals of M integer-rounded Gaussian bins at the mean bin power of the stated noise level, P in integers, Q = min(rnd(P, 4), 2^27 - 1), and S1 and S2 summed as in the moment engine. The run is seeded, so ``python3 -m rfimodel.thresholds --frames M`` gives the same values again, in one to two minutes on eight cores. The option ``--quick`` prints a Pearson estimate instead.

Two effects made a closed form unsuitable.

* Pearson type III, fitted to the first three exact moments, puts the lower constant of bins 1 to 1,023 at 1.7619, where the Monte Carlo rate is 0.2437% instead of 0.135%. The exact distribution has a kurtosis of 3.61 against 3.38 for type III. Pearson type IV with four exact moments is close for the upper tails (2.38417 against 2.38401) but still off for the lower (1.74603 against 1.74939). The exact moments come from the Dirichlet law of P/S1 and are in ``thresholds.estimator_moments``.
* Q = rnd(P, 4) is not centred. P mod 16 of a sum of two squares takes only nine values, and the mean rounding error is +1/16 (+1/32 for bin 0). S2 grows by about M mu / 128, and r grows by 2 / mu, where mu is the mean bin power in LSB^2. At the default level this is 0.0044, 4.4% of the standard deviation of r, and would move each tail rate by about 15% if ignored. The Monte Carlo includes it, and its mean of r (1.99923) agrees with the exact mean plus this shift (1.99926).

The defaults are for M = 384 and 32 LSB rms of white ADC noise, which gives a mean bin power mu of 460.3 LSB^2 with FFT_SHIFT 0x7FF. At another level the constants move by about 65536 x 2 / mu (bins 1 to 1,023) and 65536 / mu (bin 0), so the host should derive them with ``--adc-rms`` for its level.

.. list-table:: Default SK constants, M = 384 (record ``runs/stats/thresholds.txt``)
   :header-rows: 1

   * - Register
     - Value
     - Ratio
     - Monte Carlo rate
   * - SK_LOW (a_lo)
     - 114,648 (0x1BFD8)
     - 1.74939
     - 0.1350%
   * - SK_HIGH (a_hi)
     - 156,239 (0x2624F)
     - 2.38401
     - 0.1350%
   * - SK_LOW_BIN0 (a_lo0)
     - 158,661 (0x26BC5)
     - 2.42097
     - 0.1350%
   * - SK_HIGH_BIN0 (a_hi0)
     - 263,178 (0x4040A)
     - 4.01578
     - 0.1350%

``model/rfimodel/defaults.py`` holds these values with the other register defaults (FRAMES 384, LONG_LENGTH 128, FFT_SHIFT 0x7FF, power thresholds 2^48 - 1, SCIENCE_CTRL 7, DEST_ADDR 0x20).

Flag statistics
---------------

The statistics runs push ADC noise through the whole integer model (filter bank, FFT, moments and flag tests) with the default registers. We chose 32 LSB rms of Gaussian noise: the 12-bit range is 64 sigma away, so nothing clips, and each sample spans about 200 codes, so the quantization is fine. Every interval gets its own noise, 391 frames long, and its first seven frames fill the delay line. The pulsed runs add, before quantization, a tone at the centre of a random bin from 1 to 1,023 in H only, with a random phase. Its amplitude puts 10 times the noise power into that bin while it is on, and it is on for 19 frames (4.95% of 384, rounded down) from a random sample inside the interval. A burst counts as detected when its bin is flagged. Intervals run in eight worker processes.

.. list-table::
   :header-rows: 1

   * - Run
     - Intervals
     - Result
     - Target
     - Wall time
   * - Thermal noise, all bins
     - 2,000
     - 0.2700% (11,060 of 4,096,000), low 0.1393%, high 0.1307%
     - 0.2160% to 0.3240%
     - 413 s
   * - Thermal noise, bins 1 to 1,023
     - 2,000
     - 0.2700% (11,048 of 4,092,000)
     -
     -
   * - Thermal noise, bin 0
     - 2,000
     - 0.30% (12 of 4,000), low 4, high 8
     - 0.284% expected with the clamped a_hi0
     -
   * - Pulsed, 10 dB, 4.95% duty
     - 1,000
     - 1,000 flagged (100%, 95% interval 99.62% to 100%)
     - 99% of at least 300
     - 185 s

Both targets are met (records ``runs/stats/noise.txt`` and ``runs/stats/pulsed.txt``). The low and high tails of bins 1 to 1,023 sit 3% above and below 0.135%, about 2.4 standard deviations each, so the full chain shifts r very slightly below the Gaussian-bin Monte Carlo. Bin 0 has only 4,000 trials, so its rate is known to about a factor of two from this run, and the Monte Carlo rate (0.135% + 0.149%) is the better figure.

The runs are repeated from the repository root with::

    PYTHONPATH=model python3 -m rfimodel.prototype --report > runs/stats/prototype.txt
    PYTHONPATH=model python3 -m rfimodel.stats thresholds --out runs/stats/thresholds.txt
    PYTHONPATH=model python3 -m rfimodel.stats noise --intervals 2000 --out runs/stats/noise.txt
    PYTHONPATH=model python3 -m rfimodel.stats pulsed --intervals 1000 --out runs/stats/pulsed.txt

Each record gives its command, the git description, a hash of the model sources and the wall time. A run exits non-zero when its target is missed.

Testbench files
---------------

The testbench runs::

    PYTHONPATH=model python3 -m rfimodel.case ADC --settings FILE --out EXPECTED [--taps HEX] [--trace TRACE] [--set KEY=VALUE]

ADC samples
~~~~~~~~~~~

The ADC file is either a ``.npy`` array of shape (n, 2), or any other name holding raw little-endian int16 pairs, H first then V, one pair per ADC clock. Values must lie in -2,048 to 2,047. Sample 0 is the first sample after the delay line is reset, so it is branch 0 of frame 0. A trailing part frame is ignored.

Settings file
~~~~~~~~~~~~~

Each line is a key and its values, numbers in decimal or with 0x, and ``#`` starts a comment. Keys before the first ``at`` line set the first interval's settings. A ``--set KEY=VALUE`` option on the command line acts as a line placed just before the first ``at`` line. ``at N`` starts a set of changes that applies from interval position N (0 is the first interval of the run). L takes effect when a long integration starts, as in the specification.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - ``frames``, ``long_length``
     - M and L
     - 384, 128
   * - ``sk_low``, ``sk_high``, ``sk_low0``, ``sk_high0``
     - SK constants
     - the defaults above
   * - ``power_h``, ``power_v``
     - 48-bit power thresholds
     - 2^48 - 1
   * - ``fft_shift``, ``science_ctrl``
     - FFT_SHIFT and SCIENCE_CTRL
     - 0x7FF, 7
   * - ``first_frame``
     - frame at which the first interval starts
     - 0
   * - ``first_interval``, ``first_long``
     - numbers of the first interval and long integration in the headers
     - 0, 0
   * - ``destination``, ``sequence``, ``timecode``, ``link``, ``timecode_valid``
     - DEST_ADDR, first science sequence number, header byte 6, status bits 0 and 3
     - 0x20, 0, 0, 0, 0
   * - ``mark N corrupt``, ``mark N tap_change``
     - mark interval position N
     -
   * - ``bin_corrupt N k ...``
     - set bins k in the bin-corrupt map of interval position N
     -
   * - ``poison J k ...``
     - set the poison bit of bins k in long integration J of the run
     -
   * - ``store_lost N flag w ...``, ``store_lost N corrupt w ...``
     - words w of the flag store (0 to 31) or the corrupt store (0 to 15) of interval position N are uncorrectable: the flags packet carries them as all ones, their 32 or 64 bins are left out of the Stokes sums, and the bins are poisoned in the long integration of N
     -

Expected results
~~~~~~~~~~~~~~~~

The expected file has one record per line, fields separated by single spaces. Lines starting with ``#`` are comments. Indices and counts are decimal, data are lower-case hex, and 64-bit values are 16 hex digits in two's complement.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``interval``
     - interval number, first frame, M, corrupt (0 or 1), tap change (0 or 1)
   * - ``flags``
     - interval number, then the 32 flag bitmap words 0 to 31, as the formatter reads them (a lost store word as all ones)
   * - ``corrupt``
     - interval number, then the 16 bin-corrupt words, read the same way
   * - ``moment``
     - interval number, bin, S1_H, S1_V, S2_H, S2_V, C_re, C_im (1,024 lines per interval)
   * - ``long``
     - long-integration number, L, number of its first interval
   * - ``stokes``
     - long-integration number, bin, I, Q, U, V, then the 12-bit count word in 3 hex digits (poison in bit 11)
   * - ``packet``
     - type, slice, interval or long-integration number, sequence number, length in bytes, then the whole packet from byte 0 to the last CRC byte as one hex string

All ``interval`` and ``moment`` records come first, then the long integrations, then the packets in sending order. A long integration that is not complete at the end of the input is not written.

Trace
~~~~~

With ``--trace`` the model also writes, for every frame of every interval, a ``pfb`` line (frame, corrupt, then 2,048 entries of 10 hex digits, the 18-bit H and V filter bank outputs of branches 0 to 2,047) and a ``bins`` line (frame, then 1,024 entries of 20 hex digits, H real, H imaginary, V real and V imaginary of each kept bin in stream order). These feed unit testbenches of the filter bank and the FFT.

Decisions where the specification is silent
-------------------------------------------

* Where the first interval starts after a delay-line reset is a run parameter (``first_frame``). With 0, the first interval holds the seven zero-filled frames and is corrupt.
* An FFT_SHIFT change applies to every frame of the interval whose settings carry it.
* Interval and long-integration numbers start from run parameters, since the specification does not say whether the first interval is 0 or 1.
* The packet order and sequence numbering are as in Packet sequence above.

Specification limits found
--------------------------

* An 18-bit SK constant could not hold bin 0's upper threshold at M = 384 (ratio 4.0158, against a ceiling of 3.99998). The wanted ratio grows as M falls (4.31 at M = 256, 4.97 at M = 128 and 5.84 at M = 64, record ``runs/stats/thresholds_sweep.txt``), and at M = 8 and 16 the upper constant of bins 1 to 1,023 passes 4 too (4.23 and 4.07). The constants are therefore 20 bits wide with four integer bits, which holds every case of the sweep.
* The rounding in Q = rnd(P, 4) shifts r by about 2 / mu, so the constants depend on the signal level as described under SK thresholds. At 8 LSB rms of ADC noise mu is about 29 and the shift is 0.07, about 0.7 standard deviations, which the host must take into account.
* For bin 0 the unbiased SK estimator is (M/2 + 1) / (M - 1) (r - 1) rather than the (M + 1) / (M - 1) (M S2 / S1^2 - 1) of bins 1 to 1,023, so the host cannot use the same SK threshold there. The model derives both pairs of constants directly as tail points of r.
