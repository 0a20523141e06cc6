Full-rate run record
====================

``tests/fullrate/run.sh`` runs the top-level testbench on one long integration at full rate: M = 384, L = 128, SCIENCE_CTRL 7 (flags, products and the diagnostic stream), 138 intervals so that the eight product slices of long integration 0 are due, 1.123 s of device time. The ADC model computes its samples (``+adc_generator``, case ``tests/cases/top_fullrate.txt``: 32 LSB rms noise with correlation 0.6, the three tones and the pulsed interferer of the default case), and ``tests/fullrate/gen_stream.py`` computes the same 110.6 million sample pairs for the checker. The build is single-threaded Verilator 5.046 at ``-O3`` with ``NO_DIAGNOSTIC_PROBES``, from copies of ``rtl/`` and ``tests/top`` made at its start. The scenario reads and clears the counters after the configuration, reads STATUS and DIAG_DROPPED every eight intervals and every counter at the end. ``check_top.py`` compares every packet with the model, and ``check_fullrate.py`` checks that every diagnostic slice due has arrived, that no capture or spectrum FIFO error was logged, and the link load.

Release 1.0
-----------

``make fullrate`` in the release run of commit 7d0ec18 (release record), from a clean checkout, with the PLL simulation model that locks in phase to its reference (commit f6c512d, ``tests/sim_models``). ``sources.txt`` names commit 7d0ec18 with no local change (hash dd626a4d of the copied sources). The run took 16,305 s for 1,123.6 ms of device time, 0.069 ms per second, beside the rest of the release, and ended with 4,710 passed, 0 failed from ``check_top.py`` and 6 passed, 0 failed from ``check_fullrate.py``::

    segment 0: 138 intervals started, 1259 model packets, 1233 received and compared (1088 of 1112 diagnostic slices, 8 product slices)
    4710 passed, 0 failed
    pass log_complete end of the simulation reached
    pass intervals_started 138 of 138 intervals started
    pass diagnostic_complete 1088 of 1088 due diagnostic slices received after intervals of M >= 290
    pass diagnostic_dropped DIAG_DROPPED 0 at the end, 0 of 1088 due slices not received
    pass no_overflow 0 spectrum FIFO or capture errors in the log
    link load by packet type, intervals 1 to 136: diagnostic 60.5%, flags 0.5%, housekeeping 0.6%, product 0.3%, reply 0.0%
    link load over 136 intervals: mean 61.9%, peak 67.1% in interval 135 (549344 of 819203 bit times), specification budget 75.5% (618532 of 819200)
    pass link_load peak 67.1% of the link

Every packet received, the eight product slices of long integration 0 among them, equals the model, no diagnostic slice due was lost, and no capture or spectrum FIFO error occurred, so the acceptance run of one long integration with the diagnostic stream and no overflow is met. The partial checks every 30 minutes had passed at every stage (3,737 passed at 110 intervals, the one failure being the unfinished log). The earlier runs below overflowed the capture FIFO from 1,080.5 ms with the PLL model that followed only the period, and this run passes that point with no error.

Run before the phase-locked PLL model
-------------------------------------

The run of the working tree of 20:28 UTC (``sources.txt`` hash b652b917) took 11,792 s for 1,123.5 ms, 0.095 ms per second, with a load average between 10 and 45 on the machine. It ends with 4,663 passed, 47 failed from ``check_top.py`` and 3 passed, 1 failed from ``check_fullrate.py``.

.. list-table::
   :header-rows: 1

   * - Packets
     - Received and compared
     - Equal to the model
   * - product slices of long integration 0
     - 8 of 8
     - 8
   * - flags, intervals 0 to 136
     - 137
     - 131 (intervals 0 to 130)
   * - diagnostic slices, intervals 0 to 135
     - 1,088 of 1,088 due
     - 1,048 (intervals 0 to 130)

The capture FIFO overflowed 59 times from 1,080.5 ms on, in interval 131, and CAPTURE_ERRORS read 58 at the end against 0. Every flags packet and diagnostic slice of intervals 131 to 136 differs from the model, and nothing before differs. The 46 packet failures and the counter are the 47::

    capture_error 1080540743.195 1 0 0
    FAIL reply segment 0 seq 127 op 2 address 0x00b0: data 0x0000003a, expected 0x00000000 under mask 0xffffffff
    FAIL diagnostic segment 0 diagnostic slice 0 number 131 seq 1185: bin offset 0 field S1_H first differs at payload byte 7 (bd, expected 44)
    segment 0: 138 intervals started, 1268 model packets, 1233 received and compared (1088 of 1120 diagnostic slices, 8 product slices)
    4663 passed, 47 failed
    FAIL no_overflow 59 spectrum FIFO or capture errors in the log: capture_error 1080540743.195 1 0 0

The cause is the simulation model of the DSP PLL. It follows the period of the ADC clock edge by edge but does not lock to its phase, so the count of dsp96 edges wanders against the ADC edges, and the 16-word capture FIFO overflows once the reader falls eight words behind. A testbench of the ADC model and the PLL model alone (same drift, 1.2 s in 152 s) counts 1,250 more PLL edges than ADC edges by 560 ms, which only empties the FIFO now and then, and from about 1.05 s the ADC gains 118 edges by 1.16 s, which matches the first overflow at 1.08 s. The run of 20:09, with the other RTL and without the time-step options, overflowed at the same time. A PLL locked in phase keeps that difference bounded, so this is a fault of ``tests/sim_models`` and not of the design. It still fails the acceptance check, and it stays in as a miss until the PLL model locks its phase.

The run also shows a weakness of the design: a word lost at the capture FIFO is counted in CAPTURE_ERRORS and marks nothing. The filter bank then runs one sample late for the rest of the run, and every later flags, product and diagnostic packet goes out unmarked (status byte equal to the model's, payload wrong). The specification does not ask for a mark in this case.

Other lines of the final checks::

    pass diagnostic_complete 1088 of 1088 due diagnostic slices received
    link load by packet type, intervals 1 to 136: diagnostic 60.5%, flags 0.5%, housekeeping 0.6%, product 0.3%, reply 0.0%
    link load over 136 intervals: mean 61.9%, peak 67.1% in interval 131 (549340 of 819207 bit times), specification budget 75.5% (618532 of 819200)
    check node_errors pass 1123464500.000 credit errors 0 0, EEP 0 0

The link load counts every packet on the nominal link whose EOP arrived in the interval, at 10 bits per data character, 4 per EOP and the release guard of 300 bit times, and leaves out NULLs, FCTs and time-codes. The peak of 67.1% is below the specification's worst interval of 75.5% and near its 67.9% without a resend. Housekeeping runs at HK_PERIOD 2 ms, four packets per interval against the one that the budget assumes. DIAG_DROPPED, FLAGS_DROPPED and PRODUCTS_DROPPED read 0 throughout, and no credit error or EEP reached either node.

Runs before the final one
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - L = 8, four intervals, four-thread build, tree of 19:56
     - stopped after 10 minutes below 33 ms of device time (under 0.055 ms/s). A profile gave 45% to the worker threads' wait loop and 34% to the main thread waiting for them, so the build stays single-threaded.
   * - L = 8, four intervals, single thread, tree of 19:56
     - 157 passed, 13 failed, 0.083 ms/s. Intervals 1 to 3 were marked corrupt because the RTL of that moment fed an 85-bit spectrum word into the 90-bit port of ``dsp72_core`` (spectrum parity in progress), and LINK_ERRORS read 1 on each link from the node's own start-up timeout. The scenario now clears the counters after the configuration.
   * - L = 8, four intervals, tree of 20:09
     - 192 passed, 1 failed. CORRUPT_INTERVALS read 1, because the seven fill frames of the filter bank make interval 0 corrupt, as the model also says. The scenario expected 0 and now expects 1.
   * - full run, tree of 20:09, without ``+adc_edge_lanes`` and ``+node_run_poll``
     - every packet of the first 131 intervals equal to the model (4,452 passed, 1 failed for the unfinished log). The capture FIFO overflowed at 1,080.54 ms, as in the final run, and the run was stopped at 1,090 ms.
   * - ``check_fullrate.py`` on the 20:09 short log with one diagnostic slice removed
     - ``FAIL diagnostic_complete 15 of 16 due diagnostic slices received, first missing [(4, 0)]``, 3 passed, 1 failed

The packets received so far were compared every 30 minutes during the final run, all equal up to 130 intervals (4,414 passed, 1 failed, the failure being the missing end of the log). The model ran once over all 53,760 frames in about two minutes.

The two time-step options (lanes that change on the ADC clock edges, a node that polls every 200 ns in Run) were meant to speed the run up. Measured per second of CPU time they gave no clear gain (0.087 against 0.085 ms), and the speed followed the load of the machine, 0.04 to 0.13 ms of device time per second.

Not checked
-----------

* The runs before release 1.0 did not pass the overflow check (section Run before the phase-locked PLL model).
* The speed depends on the load of the shared machine. At the evening's worst rate (0.04 ms per second) the run would take about eight hours.
* Only the nominal link carries science traffic, and the link budget's resend of a diagnostic slice never happened.
