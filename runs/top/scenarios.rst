Top-level scenario record
=========================

Runs of ``tests/top/run.sh`` for the scenarios ``settings``, ``upload``, ``clockloss``, ``clockloss_slow``, ``overflow``, ``tapdouble`` and ``laneskew``, with Verilator 5.046 and Python 3 with NumPy 2.4.6 on the shared machine (load average 20 to 45). The testbench, checker and simulation models are those of the working tree. The scenarios were first run on a copy of ``rtl/`` at commit df6f8b8 (``RTL_ROOT``), because in the working tree of that time every interval was marked corrupt (see Working tree below), and then on the working tree of 22:15 UTC with the lane delay search. Each scenario runs on one core, three at a time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Wall time
     - Working tree, 22:15
     - df6f8b8
   * - ``default``
     - 21.4 ms
     - 289 s
     - 369 passed, 0 failed
     - not run here
   * - ``settings``
     - 18.2 ms
     - 248 s
     - 350 passed, 0 failed
     - 351 passed, 0 failed
   * - ``upload``
     - 18.1 ms
     - 226 s
     - 313 passed, 0 failed
     - 313 passed, 0 failed
   * - ``clockloss`` (lock 50 us)
     - 14.1 ms
     - 156 s
     - 254 passed, 2 failed (Resume after the clock returns)
     - 254 passed, 2 failed
   * - ``clockloss_slow`` (lock 15 ms)
     - 26.7 ms
     - 340 s
     - 233 passed, 2 failed (Resume after the clock returns)
     - 233 passed, 2 failed
   * - ``overflow``
     - 12.6 ms
     - 163 s
     - 225 passed, 1 failed (CAPTURE_ERRORS)
     - 226 passed, 1 failed
   * - ``tapdouble``
     - 12.8 ms
     - 218 s
     - 244 passed, 0 failed
     - 244 passed, 0 failed
   * - ``laneskew``
     - 3.9 ms
     - 216 s
     - 119 passed, 0 failed
     - 66 passed, 23 failed (Lane skews without the delay search)

Wall times are those of the working-tree runs. The Verilator build of the testbench took 8 to 16 minutes at this load (about 4 minutes on a quiet machine). ``laneskew`` is short in simulated time but slow, because every lane change and every input-delay change runs in a process of its own.

What each scenario shows
------------------------

``settings``. M = 32 and L = 12 are committed before the ADC starts. During interval 2 a set with M = 16, the SK constants for M = 16 and power thresholds near the noise level (9,000 and 8,500) is committed, and it was latched at interval 3. During interval 10, at position 10 of long integration 0, a set with M = 32, L = 8 and thresholds of 17,000 and 16,000 is committed, and it was latched at interval 11. Long integration 0 still ended after twelve intervals, and long integrations 1 and 2 took eight. The checker rebuilds each committed set from the register writes, requires the set latched at every interval start to be one of them, whole, and no older than the last one reported done, and runs the model with each interval's own set. All 30 flags packets and the 16 product slices of long integrations 0 (L = 12) and 1 (L = 8) equal the model.

``upload``. Word 700 (tap 1 raised by 2,000) is uploaded to both channels during interval 3 with the upload-active bit held for 300 us. Interval 3 carries the tap-change mark, as the checker requires of every interval with a frame computed inside the window. The model runs the intervals before the window with the design's taps and the later ones with the uploaded taps, leaves the marked interval out of the Stokes sums and compares only its headers. All other packets, and the product slices of long integrations 0 (upload inside) and 1 (new taps only), are equal to the model.

``clockloss``. The lock time of the PLL model is set to 50 us after power-up. The ADC clock stops for 20 us during interval 9 and again for 1.5 ms during interval 13, while the product slices of long integration 0 are still leaving. During the long outage bit 5 of H tap word 1500 is flipped once dsp96 runs on the backup clock. The sweep wrote it back after 76.2 us, STATUS read 0x4 under mask 0xF (clock, PLL and lanes down), ADC_CLOCK_LOSSES counted each outage, TAP_CORRECTED read 1 and one event 0x01 arrived per outage. After each return the interval in progress was dropped, numbering went on (interval 10 after 9, 14 after 13), a new long integration started, and the product slices of long integration 0 that were still owed arrived and equal the model.

``overflow``. During interval 2, from word 100 of an FFT frame (frame 74), the valid and ready nets between the spectrum FIFO and ``dsp72_core`` are forced low (white-box) until 40 FFT words have found the FIFO full, and released. No frame start was lost. The interval holding that frame, and no other, carries the corrupt mark and is left out of the Stokes sums, CORRUPT_INTERVALS reads 1, and every other packet equals the model.

``tapdouble``. Bits 0 and 5 of H tap word 900 are flipped (white-box deposit) during interval 2. TAP_UNCORRECTABLE reads 1, TAP_LAST_UNCORRECTABLE reads 900 and one event 0x04 with detail 900 arrived. The word is then uploaded again to H. Intervals 2 to 4 carried the corrupt mark, inside the window from the deposit to the write, and interval 4 also the tap-change mark of the upload. The products of long integration 0 leave them out and equal the model.

``laneskew``. Before the ADC starts, every lane is shifted by its own fraction of a bit (H pairs 0.3, 0.7, 0.45, 0.1, 0.6, 0.2, V pairs 0.7, 0.3, 0.2, 0.45, 0.1, 0.6, frame 0.3) on top of the whole half-cycles of the default case, and after each change a lane takes three random values within 2.6 ns before it settles. Without an input delay, nine of the thirteen pairs would be sampled inside that blur. The scenario computes each pair's error-free taps and the tap that the delay search must choose by the rule of the ADC capture notes (half-eye h = 52 from the 0.45 pairs, whose eye runs from tap 11 to 114). All thirteen taps read in LANE_DELAY_0 to LANE_DELAY_3 equal that rule (93, 11, 62, 127, 32, 114, 11, 93, 114, 62, 127, 32 and 93), and the capture alignment and the packets of five intervals, with the blur still on, equal the model.

Findings
--------

Lane skews without the delay search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``laneskew`` on df6f8b8, whose capture has the half-cycle slip alone and every DELAYF at 0 taps, never trained: ``train_failed`` pulsed 122 times, 42.7 us apart, no capture word was written and no interval started (66 passed, 23 failed, among them every LANE_DELAY read, which that image does not have)::

    capture_error 609765.265 0 0 1
    FAIL trained_event_0 1465700.000 event ADC clock returned, lanes trained
    FAIL intervals_0 5501900.000 0 of 4 intervals started

Resume after the clock returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each return the first interval started 170.7 us after the clock, with a lock time of 50 us, but it holds the seven frames that refill the filter bank delay line and is marked corrupt. The first interval that is not corrupt starts one interval later::

    resume segment 1: first interval 170.7 us, first interval not corrupt 853.4 us after the clock returned, lock 50.0 us
    FAIL resume_clock_plan segment 1: ... clock plan 340.0 us
    resume segment 1: first interval 15120.7 us, first interval not corrupt 15803.4 us after the clock returned, lock 15000.0 us
    FAIL resume_interval segment 1: ... budget 8192 us
    FAIL resume_clock_plan segment 1: ... clock plan 15290.0 us

.. list-table::
   :header-rows: 1

   * - Lock time
     - First interval
     - First interval not corrupt
     - Clock plan
     - At M = 384
   * - 50 us (df6f8b8)
     - 170.7 us
     - 853.4 us
     - 340 us
     - 8.36 ms
   * - 50 us (working tree)
     - 216.9 us
     - 899.6 us
     - 340 us
     - 8.41 ms
   * - 15 ms
     - 15.12 ms
     - 15.80 ms
     - 15.29 ms
     - 23.31 ms

The last column adds 352 frames to the M = 32 figure. In the working tree the lane delay search (about 93 us of training after the pattern is on) is longer than a 50 us lock, so the first interval comes 46 us later, as the ADC capture notes expect. With 15 ms the lock dominates and the figures do not change.

The clock and reset plan counts the 149.3 us refill and the FFT frame before the first interval (lock + 290 us), but the sequencer starts on the first frame start that the FFT sends after hold, which is frame 0 of the refill. The first clean interval therefore comes at lock + 121 us + M frames, which at M = 384 is lock + 8.31 ms, over the one-interval budget of 8.192 ms for any lock time. Holding back the seven fill frames after hold (at the front end or at the sequencer's first start) would give the planned lock + 290 us. The check stays in and fails.

CAPTURE_ERRORS
~~~~~~~~~~~~~~

40 FFT words were lost at the full spectrum FIFO, and CAPTURE_ERRORS read 19::

    FAIL reply segment 0 seq 57 op 2 address 0x00b0: data 0x00000013, expected 0x00000028 under mask 0xffffffff

The lost words pulse ``spectrum_lost`` every second dsp96 cycle, and ``spectrum_lost_cross`` is an ``event_crossing`` whose owed count holds 15, so the pulses beyond it are dropped while the handshake to ctrl25 replays them. The specification counts every lost word. A wider owed count, or a count of loss events in the specification, would remove the difference.

Reply timeout
~~~~~~~~~~~~~

The first ``clockloss`` run read TAP_CORRECTED as 0. The reply arrived 446 us after the command, behind a product slice of 4,370 characters (437 us at 100 Mb/s), while ``command`` in ``tb_top.sv`` waits 200 us and then returns a status of -1. The scenario now lets the checker compare the reply, which came with the value 1. Any command of the testbench can meet the same wait.

PLL simulation model
~~~~~~~~~~~~~~~~~~~~

The earlier model took the outage as one reference period, so after a return its outputs stopped for half the outage (the default scenario's record saw dsp96 stop for 130 us). The model now follows the reference only on steady edges, keeps its outputs running at the last locked period through an outage and a reset, as the clock and reset plan assumes, and raises LOCK only after the reset is low and the reference has been steady for the lock time (``lock_time_ns``, set by a scenario, or ``SIM_PLL_LOCK_CYCLES`` edges). ``tb_clock_reset`` gives 21 passed, 0 failed with it, and the clock edge counts of ``clockloss`` show dsp96 and dsp72 running throughout both outages.

.. list-table::
   :header-rows: 1

   * - PLL model
     - After a clock return
   * - before
     - outputs stopped for half the outage, lock after 200 reference edges
   * - after
     - outputs running at the last locked period, lock after the set time from the reset's release

DELAYF simulation model
~~~~~~~~~~~~~~~~~~~~~~~

In the first ``laneskew`` run every lane's eye seemed to end by tap 104, so the delay search took h = 11 and chose taps such as 52 for a lane whose eye (0 to 62) called for 11. 104 taps are 2.6 ns, the blur of the scenario. A small Verilator test showed the cause: of several ``Z <= #(d) A`` assignments in flight, Verilator 5.046 keeps only the first, so a pad that changed twice within the delay lost its later changes and the lane appeared to fail. The DELAYF model now gives each change its own process under Verilator (the plain delayed assignment stays for Icarus), and the same test passes every change through. The ADC model had first used the same construct for its lane shifts and stopped with "Missed a time slot", so it spawns a process per change as well. The lanes of the default case change once per half-cycle, longer than any delay, so earlier runs were not affected.

Working tree
~~~~~~~~~~~~

Built from the working tree at about 20:00 (spectrum FIFO parity and other changes in progress), every interval after the first was marked corrupt in the default scenario and in ``settings`` and ``upload`` (status 0x0a where the model gives 0x08), and the products differed for it (default 328 passed, 42 failed). The flags payloads were otherwise equal. The same scenarios passed on df6f8b8, and the working tree of 21:26 and later no longer showed it (default 369 passed, 0 failed).

Checks seen failing
-------------------

Each new check of the checker was run once on a log changed to break it:

.. list-table::
   :header-rows: 1

   * - Change to the log
     - Result
   * - ``settings``: interval 11 latched with L = 12 and the thresholds of the third set (a split set)
     - ``FAIL interval_commit segment 0 interval 11 ...: latched (32, 12, 89695, 233988, 133305, 426005, 17000, 16000), allowed commits 3 to 3``, 122 passed, 1 failed
   * - ``upload``: the tap-change window line removed, so every interval is modelled with the new taps
     - 298 passed, 14 failed (flags, diagnostics and products of the intervals before the upload)
   * - ``upload``: interval 5 logged one frame late
     - ``FAIL interval_frames segment 0: 26 intervals, first frames off the model's: [(5, 161, 160)]``, 312 passed, 1 failed
   * - ``upload``: tap-change bit cleared in the flags and diagnostic packets of interval 3
     - ``FAIL window_mark segment 0 interval 3: tap_change mark expected, status 08``, 300 passed, 13 failed
   * - ``tapdouble``: expected event detail changed to 901
     - ``FAIL events_expected events 0x01 and 0x04 (code, detail): [(4, 900)], expected [(4, 901)]``, 243 passed, 1 failed

The ``settings`` scenario was also run on a copy of ``rtl/`` in which ``dsp72_core`` takes L at every interval start (``start_len = cfg_long``) instead of at a long-integration start. Long integration 0 still closed after twelve intervals, but its eight product slices carry L = 8::

    FAIL product segment 0 product slice 0 number 0 seq 18: header byte 13 (header) is 08, expected 0c
    342 passed, 8 failed

Scaling
-------

At full size M = 384 and L = 128, the settings change of the review case (L from 128 to 64 at interval 100) needs more than 200 intervals (1.7 s of simulated time, about five hours of wall time at the rate of these runs). The scenario keeps the rule under test at M = 32 and 16 and L = 12 and 8. The third set is committed at position 10 of a long integration of 12, so the new L of 8 is already passed when it lands, which is the case that missed its end test in review. L cannot go below 8 (register range), so L = 12 replaces the 128 of the review case. SK constants for M = 16 come from the model's threshold estimate at 32 LSB rms.

Not run or not checked
----------------------

* The settings change was not run with full-size M and L.
* The dsp96 side of a settings change (FFT_SHIFT) is not changed in mid-run. The commit carries it unchanged.
* The event check applies only to runs that name an expected event. With the expected line removed from the ``tapdouble`` log, its event 0x04 went unchecked (243 passed, 0 failed).
* ``laneskew`` has no jitter and no retraining after a clock loss, and it stops before the first products. Its eye is the model's blur, not a measured one.
* Only the H tap RAM takes an upset during an outage or a double error, and the 20 us outage has no upset.
* The spectrum FIFO overflow is made by forcing its read handshake, not by a slow dsp72 clock.

Release RTL
-----------

After the reset replicas, the per-copy record loads and the registered error terms (commits 667fa0c and 2ab7142), the fourteen CI scenarios ran on 667fa0c (``BUILD=build/top_p``) and seven of them again on 2ab7142 (``default``, the four single-domain resets, ``credit_failover``, ``upload``), each with the counts it had before: ``default`` 369, ``settings`` 350, ``upload`` 313, ``tapdouble`` 244, ``laneskew`` 119, ``fault`` 486, ``credit_failover`` 134, ``reply_credit`` 126, ``reset_adc`` 125, ``reset_dsp96`` 120, ``reset_dsp72`` 122, ``reset_tx100`` 114, ``tap_edge`` 107, ``swap_m8`` 123 passed, none failed. The five scenarios of ``make top-misses`` on 2ab7142 gave their listed counts again: ``link_faults`` 320 passed, 2 failed; ``reset_ext`` 169 passed, 2 failed; ``clockloss`` 254 passed, 2 failed; ``clockloss_slow`` 233 passed, 2 failed; ``overflow`` 225 passed, 1 failed.

Capture slips and the late product slice
----------------------------------------

``capture_slip`` and ``fault_events`` were run on the RTL of commit deb242f, first with the testbench of that commit and then with the changed checker and ``scenario_capture_slip.svh`` (``BUILD=build/top_s2 SCENARIOS="capture_slip fault_events" bash tests/top/run.sh``), side by side with ``default`` on the same build for comparison, at a load average of 20 to 50. The RTL is the same in both.

The front end cuts a frame at a slip and drops samples up to the next frame start of the ADC's grid, as the specification asks (Capture stream). The FFT's frame count in the log shows it. The word lost at sample 228,333 lies in frame 111 of the grid, and the FFT's output frame before it takes 1,526 words, which dsp72 marks as over-long. The next FFT frame is frame 112 of the grid, the first refill frame::

    capture_slip lost 228333 3038821.116
    spectrum_sum 110 1526 1085497 193350 -1247758 433245 1
    spectrum_sum 111 1024 331336 97103 350191 96856 1

The sequencer counts M frame starts, so the interval of the slip spans 33 frames of the grid and every later interval starts one frame later on it. The specification defines the interval by its frame starts and says nothing of an interval anchored to the grid, so the RTL is right and the checker was not. It fed the model the unbroken ADC stream and numbered the intervals by the FFT's count, which ran one frame behind the stream from the first slip on. The checker now drops the frame that holds each slip from the model's stream, and the scenario places the second slip and numbers its frame windows by the FFT's count as well. Before the change the second slip fell in frame 7 of its interval instead of 8.

``fault_events`` failed only ``science_arrived`` for product slice 0 of long integration 2. The slice is written in interval 19, which started 1.37 ms before the run ended, and the checker wanted it once interval 21 had started. At M = 32 two intervals are 1.37 ms, while a product slice can wait in the science FIFO behind 11,612 bytes (1.2 ms of link time) and takes 0.44 ms itself, and the link budget promises whole products only from M = 58 on. The longer copy of the earlier run (Fault campaign record, A late product slice) received the slice 1.61 ms after interval 19 started. The completeness rule now excuses a flags packet or product slice that has not arrived when a tx100 reset or the end of the segment comes within 1.5 ms or 2.0 ms of the start of the interval that writes it. A packet that arrived counts as arrived in either case. The exemption had been meant for products before, but it took the long-integration number as an interval number.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Testbench of deb242f
     - Changed testbench
     - Simulated
     - Wall time
   * - ``capture_slip``
     - 278 passed, 41 failed
     - 320 passed, 0 failed
     - 18.2 ms
     - 295 s
   * - ``fault_events``
     - 537 passed, 1 failed
     - 542 passed, 0 failed
     - 20.4 ms
     - 336 s
   * - ``default`` (for comparison)
     - 369 passed, 0 failed
     - 376 passed, 0 failed
     - 21.7 ms
     - 353 s

The first column is the checker of commit deb242f, on the logs of the first build for the two scenarios (the second slip there one frame earlier) and on the same log for ``default``. The first build's runs took 731 and 783 s at a load average of 35 to 50. The counts rise because flags packets that arrived inside their exemption now count as arrived (seven in ``default``, one in ``capture_slip`` and five in ``fault_events``, whose late product slice is no longer counted). Both scenarios take under six minutes, so they moved from ``make top-misses`` into CI.

Each changed check was seen to fail on a changed copy of the final logs:

.. list-table::
   :header-rows: 1

   * - Change to the log
     - Result
   * - both slips moved 32 frames earlier (``capture_slip`` lines)
     - 309 passed, 11 failed (flags, diagnostic and product slices of the interval before each slip)
   * - ``capture_slip`` lines removed, the earlier model stream
     - 279 passed, 41 failed
   * - frame window of the second slip moved 32 frames later
     - 319 passed, 1 failed (``window_mark`` of interval 7, status 08)
   * - ``fault_events`` end moved 0.7 ms later
     - 542 passed, 1 failed (``science_arrived`` product slice 0 number 2)
   * - product slice 7 of long integration 1 removed from ``fault_events``
     - 537 passed, 2 failed (``science_arrived`` and the sequence number of the next packet)

Moving a slip by a single frame is not seen, because every frame that it changes lies in the marked interval of the slip, whose flags and diagnostics are compared by header only. The other 17 CI scenarios were not run with the changed checker. In them the rule can only add passes for packets that arrived, and it excuses a missing product slice near the end of a run or a tx100 reset that it failed before. Slips at the first or last word of a frame are described in the checker but not exercised.

Event spacing and twiddle repairs during a hold
-----------------------------------------------

After one report per bad tap word, the spacing of events of one code and the pointer checks, eight scenarios failed in the CI run of commit fcc4c77. We ran them again on the RTL of commit 42e38de, in one build beside eight place and route runs (``TIME_LIMIT=1800``). The after column is from the same build with the changes below, and for ``fault`` and ``fault_events`` from a build of their own branch with the same RTL.

.. list-table::
   :header-rows: 1

   * - Scenario
     - fcc4c77 (CI)
     - Before the changes
     - After
   * - ``fault``
     - 758 passed, 2 failed
     - 758 passed, 2 failed
     - 762 passed, 0 failed
   * - ``reply_credit``
     - 124, 2
     - 124, 2
     - 192, 0
   * - ``reset_adc``
     - 126, 1
     - 126, 1
     - 173, 0
   * - ``clockloss``
     - 342, 1
     - 342, 1
     - 343, 0
   * - ``link_faults``
     - 324, 1
     - 324, 1
     - 327, 0
   * - ``fault_events``
     - 565, 3
     - 565, 3
     - 580, 0
   * - ``science_switch``
     - 348, 3
     - 409, 0
     - 409, 0
   * - ``tapdouble_pair``
     - 406, 1
     - 406, 1
     - 416, 0

Six of the failures were the testbench's. A second event of one code within 8.192 ms leaves when the wait ends, and the scenarios ended first or expected it at once. ``reset_adc``, ``reply_credit`` and ``link_faults`` now wait for the spaced event (``wait_events``), and ``wait_trained`` allows the spacing as well. ``link_faults`` has three failovers within 5.1 ms, so the second and third leave as one event. It expects two events and asserts that the credit fault comes less than 8.092 ms after the first fault. ``fault`` and ``fault_events`` predict each event from its logged raise window and the rule, and they log the event budget, so the spacing and the header millisecond counts are checked too. ``tapdouble_pair`` required the corrupt mark on the interval still in progress at its end, whose flags packet never came. It now runs two more intervals. ``fault_events`` flipped the tap queue's ctrl25 copies during a dsp96 reset, which holds them through the queue's bridge, and the check wanted them out of reset. Its targets are now chosen by the reset that holds them. ``science_switch`` passes as it is, and the three failures of the CI run were not seen again. They were not traced.

``clockloss`` found a defect in the RTL. Its PARITY_FFT read returned 0 after one single and one double twiddle error that the scrub repaired on the backup clock. Both repairs were made, in 18.4 and 6.2 us, but the count pulses were lost twice over. The event flops of ``fft_twiddle`` and ``parity_error`` of ``fft2048`` were cleared by the FFT reset, which is held with the data path. The crossing ``parity_fft_cross`` was also held by ``dsp96_hold``. The table events now bypass the FFT reset, as the slot's correction flags already did, and the crossing is held by the dsp96 reset only. With the crossing and ``fft2048`` changed but the twiddle event flops still reset, the read was still 0 (342 passed, 1 failed). With all three changes it reads 2.

The checks that changed were each seen to fail on hand-edited copies of the final logs:

.. list-table::
   :header-rows: 1

   * - Change to the log
     - Failing checks
   * - second event 0x04 of ``fault`` given the merged-away detail 0x801
     - ``inject_tap_events``, ``events_expected``
   * - second event 0x04 moved to 7 ms after the first
     - ``inject_tap_events``, ``events_expected``, ``event_budget``
   * - second event 0x04 deleted
     - ``inject_tap_events``, ``events_expected``
   * - header millisecond count of the second event set to the first's plus 7
     - ``event_budget``
   * - a tap queue ``u_write`` flip marked out of reset, or a dsp72 flip marked in reset, during the dsp96 reset
     - ``event_flip``
   * - second event 0x02 of ``fault_events`` deleted, a third added, or the adc release moved to 8.95 ms
     - ``event_lanes_trained``
   * - one more event 0x02 required (a build of its own)
     - ``trained_event_3``, at 9,869,850 ns, when the longer wait ran out

The tolerances of the event checks (20 us from raise to write, 1 ms from write to arrival, 400 us for the lane training) are the testbench's and not given by the specification. The handling of an event lost at a tx100 reset was not exercised. The new waits of ``reset_adc``, ``reply_credit`` and ``link_faults`` were not run against a design without the spacing.
