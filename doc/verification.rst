Top-level verification
======================

The top-level testbench drives ``rfi_top`` at its pins in Verilator and compares every flags, product and diagnostic packet that leaves on the links with the bit-exact model, byte for byte. The ECP5 primitives come from the simulation models in ``tests/sim_models``. The testbench itself is behavioural SystemVerilog run with ``--timing``, and the comparison is done after the run by a Python checker that calls the model's command-line entry point.

``tests/top/run.sh`` generates the case, builds, runs and checks, and ends with the line ``N passed, N failed``. It exits non-zero on any failure.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tests/cases/top_default.txt``
     - case description: seed, noise, tones, pulsed interferer and the registers written before COMMIT
   * - ``tests/top/gen_case.py``
     - expands the case into 2,097,152 ADC sample pairs at run time (``build/top_tb/case``)
   * - ``tests/top/adc_model.sv``
     - ADC: drifting forwarded clock, DDR lanes with skew, SPI registers, training pattern
   * - ``tests/top/spw_node.sv``
     - SpaceWire node: DS coding, character layer, link start-up, credit, time-codes, packet log
   * - ``tests/top/tb_top.sv``
     - clocks, pins, command scenario, resets and the alignment probes
   * - ``tests/top/check_top.py``
     - reply, control and science checks, model runs
   * - ``tests/top/run.sh``
     - the whole flow, as run by CI
   * - ``tests/top/scenario_fault.svh``, ``scenario_fault_full.svh``, ``scenario_fault_events.svh``, ``tests/cases/top_fault*.txt``
     - fault campaign, sample, full and around holds and resets (see Fault campaign)
   * - ``tests/faults/fault_taps.sv``, ``check_faults.py``, ``run.sh``
     - taps bound into the design, expected outcomes, the campaign's command

Stimulus
--------

ADC
~~~

The ADC model forwards a clock of 96 MHz whose period follows a slow sine of +-100 ppm with a period of 2.9 ms. The oscillator runs at exactly 25 MHz, so the ADC clock drifts against ctrl25 and tx100 by up to 200 ppm between the extremes. Each lane changes a quarter cycle after every clock edge, so its bits are centred on the edges that sample them.

Lane delays are whole half-cycles, different per lane and per channel, within the one half-cycle spread that the capture can resolve:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Delays (half-cycles, pair 0 to 5)
   * - H
     - 1, 2, 2, 1, 1, 2
   * - V
     - 1, 2, 1, 2, 2, 1
   * - frame
     - 1

After its reset pin the ADC sends offset binary with the pattern off. The SPI frames of 24 bits are decoded as the setup sequence writes them: 0x0014 in bits 23:8 sets two's complement from bit 0, and 0x000D selects the alternating 0x555 and 0x000 pattern with data 0x0C and the normal output with 0x00. A missing format write would therefore flip the sample MSB, and a missing pattern write would stop the training.

Word n of the stream is the pattern word or sample n of the case (modulo its length), so the whole stream can be rebuilt from the mode changes that the testbench logs. The case adds to correlated Gaussian noise of 32 LSB rms (correlation 0.6 between H and V) three CW tones with different H and V amplitudes and phases, and a pulsed interferer on for 2 frames in every 40, so U and V are non-zero in many bins and the power, SK low and SK high tests all flag bins.

SpaceWire nodes
~~~~~~~~~~~~~~~

Each link has its own node. A node decodes the processor's data and strobe from every transition, searches for the first NULL and then parses characters with the parity rule of the standard. It runs the link state machine (ErrorReset 6.4 us, ErrorWait 12.8 us, Started and Connecting with a 12.8 us timeout), starts at 10 Mb/s and sends at 50 Mb/s (nominal) or 31.25 Mb/s (redundant) in Run. It grants credit in FCTs while at most 48 characters are outstanding and withholds them on request, counts the processor's FCTs and flags a credit error above 56 or an N-character without credit, and declares a disconnect after 850 ns without a transition. Time-codes are sent every 97 us on the nominal link and every 131 us on the redundant link with different values, so a tag taken from the wrong link is seen.

Scenario
~~~~~~~~

#. Power-up with the ADC clock stopped. Both links start.
#. Register defaults are read, every range and access rule is tried once (FRAMES 7 and 513, LONG_LENGTH 2,048, writes to a committed readback and to ID, an unaligned and an unmapped read).
#. DEST_ADDR is set to 0x42, and the case's set (M = 32, L = 8, SK constants for M = 32, power thresholds of 2^21 and 1.5 x 2^20, FFT_SHIFT and SCIENCE_CTRL) is written and committed. COMMIT is polled until it reads 0 and the committed set is read back.
#. HK_PERIOD is set to 2 ms, the same command number is sent on the redundant link with other data (the saved reply must come back and the register must keep its value), and two reads go to the redundant link.
#. Tap upset and upload on one word (review case R4), described below.
#. The ADC clock starts. The run waits for the lanes-trained event and lets 17 intervals start, with two credit stalls of 60 and 150 us on the nominal link and a STATUS and an INTERVAL read in between.
#. One more interval, so that all eight product slices of long integration 0 have left, then a dsp72 reset alone in mid-packet and four intervals.
#. tx100 reset alone in mid-packet, then three intervals, a read of the committed FRAMES and of REPLIES_DROPPED and COMMANDS_REJECTED on the redundant link.
#. External reset in mid-packet with the ADC clock stopped, then the whole configuration again, and five intervals.

The dsp72 and tx100 resets are forced on the domain's reset net in ``rfi_top`` (white-box), because the pins reach them only through the external reset. A forced reset is released between clock edges, which in a zero-delay simulation acts as the synchronous release of ``reset_sync``.

M = 32 was chosen because an interval of 32 frames (683 us) carries 6,830 characters at 100 Mb/s, which holds the flags packet, one product slice and the control traffic (4,772 characters and the replies), so every flags and product packet must arrive. Only about one diagnostic slice fits per interval, and the others are dropped and counted, so diagnostics are compared when they arrive and not required.

Tap upset and upload
~~~~~~~~~~~~~~~~~~~~

The case names a tap word (300), a tap in it (0) and a change (+1234). ``gen_case.py`` writes the new word with its SECDED code and the whole tap image with that word replaced. Before the ADC clock starts, while dsp96 runs on the backup clock and the background sweep reads every tap word, the testbench:

#. sets the upload-active bit and writes TAP_ADDR and TAP_DATA,
#. flips bit 5 of word 300 in the H tap RAM by a hierarchical deposit (white-box),
#. waits until the tap bank raises the scrub request for that word (white-box probe), so the scrub write-back of the corrected old taps is queued,
#. queues the word for both channels through TAP_CTRL, waits 300 us, clears the upload-active bit,
#. reads both RAM words (white-box) and requires the uploaded code word, and reads TAP_UNCORRECTABLE as 0.

The model then runs every interval with the uploaded image, so each flags, product and diagnostic packet also shows that the scrub did not write the old taps back. The upload lands while the data path is held, so no interval carries the tap-change mark.

Alignment
---------

The model must start from the same sample and the same frame as the processor. Two white-box probes provide this, and they are used for nothing else:

* The first word that the capture FIFO accepts after the data path leaves hold is the filter bank's sample 0. The probe logs the ADC cycle and the data of the first 4,096 words written. The checker rebuilds the ADC stream and searches the capture latency (0 to 23 cycles) at which all 4,096 words match. A match requires H and V of one ADC cycle in one word and every lane on the right half-cycle, so this is also the check of review case R1 at the pins.
* The FFT frame that starts each interval. The probe numbers the frame-start words written into the spectrum FIFO and follows them through it to the sequencer, so words dropped at the FIFO do not shift the count. At each interval start it logs that frame, the interval number, the long-integration number and the M that the sequencer latched.

The model then runs on the rebuilt stream from sample 0 with ``first_frame``, ``first_interval`` and ``first_long`` from the first interval start. A dsp72 reset alone keeps the capture alignment (dsp96 runs on), and an external reset starts a new one.

Checks
------

Every check is counted, and a check that cannot run (no reply, a packet of the wrong length, a failed model run, no interval, a missing log) fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - science packets
     - all bytes equal to the model's packet after the header fields below are set, CRC recomputed
   * - destination
     - DEST_ADDR as last written (0x20 after a reset)
   * - sequence numbers
     - science packets count up by one from 0 after a dsp72 or external reset, control packets from 0 after an external reset; a tx100 reset may skip numbers once
   * - time-code and status bits 0 and 3
     - last time-code that the active link had received before the interval start (the long-integration start for products), valid once one was received since the last tx100 or external reset; a time-code that arrived within 3 us before the start may or may not be taken
   * - science link
     - every science, housekeeping and event packet on the active link (nominal after a reset, then the link of each failover event)
   * - completeness
     - flags of every interval two intervals before the end, and product slice s of every long integration once interval last + s + 3 has started. A packet that has not arrived is excused where a tx100 reset or the end of the segment can still find it in the science FIFO, within 1.5 ms (flags) or 2.0 ms (product slice) of the start of the interval that writes it, because it can wait there behind 11,612 bytes (1.2 ms of link time) and a product slice takes 0.44 ms itself. From M = 58 on, the link budget's minimum for whole products, two intervals are longer than either time
   * - replies
     - whole packet: header, command number, operation, status and data against the register rules, the active link's time-code between the command and the reply, CRC
   * - housekeeping and events
     - length, CRC, header, sequence, link; one lanes-trained event after each external reset; no failover event
   * - tap word
     - the scrub request for the upset word is seen, both RAM words hold the uploaded code word, TAP_UNCORRECTABLE reads 0
   * - capture alignment, interval settings
     - as under Alignment; every interval started with the committed M
   * - testbench
     - links in Run, commit done, lanes trained, intervals started, no credit error at the nodes, end of the simulation reached

The same numbers come out of ``--verbose``, which prints every check.

Results
-------

The run record of the top-level testbench gives the runs, the failures found and the runs that show the checks failing. In short:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/top/run.sh``
     - 336 passed, 3 failed, 5.7 min on a loaded machine (the three failures are one failover at power-up)
   * - same log, one bit flipped in every expected diagnostic slice
     - 321 passed, 18 failed
   * - same log, model without the uploaded taps
     - 298 passed, 41 failed
   * - C_im sign mutated in a copy of ``dsp72_core``
     - 313 passed, 26 failed

Diagnostic lines
----------------

Besides the checks, the log carries lines that locate a failure and are not checks: frame sums of the words read from the capture FIFO and of the FFT outputs, every cycle in which the capture FIFO had no word for the front end, clock edge counts every 20 us, the failover and loss state of the link manager, and the control packets written. A failing science comparison names the interval's frames that followed such a gap.

Fault campaign
--------------

The fault campaign runs in the same testbench as four scenarios. ``fault`` flips a drawn sample of every kind and runs in CI, and so does ``fault_events``. The full run flips every protected bit and injects every listed word in two simulations, because one would run past the testbench's time limit of 40 ms: ``fault_full`` flips every register bit and makes the single, code-bit double and parity errors, and ``fault_full_2`` leaves flips in place in the records and the configuration shadows, flips the records' load flops and makes the data-bit double errors. ``fault_events`` flips registers during an ADC clock loss, during a reset of each domain and in the first cycle after it. ``tests/faults/run.sh --full`` (``make faults-full``) runs the last three, two at a time. The cases are the default case without the tap upload, so the model runs on the design's taps, and ``fault_events`` has a seed of its own. The ADC runs throughout, except during the clock loss, and every flip and error meets live traffic, register commands and time-codes.

Targets
~~~~~~~

``tests/faults/fault_taps.sv`` binds a small tap module into every ``capture_settings_copy``, ``pfb_tap_ram``, ``pfb_delay_ram``, ``fft_delay`` with an EBR line, coded ``fft_twiddle_rom`` table (K of 9 and 7), ``dsp72_ram`` and ``cdc_async_fifo`` of the elaborated design. Each tap enters its instance path, width and depth in a registry at time zero, and the scenario logs the registry. The list of protected bits therefore comes from the design as built, and a group added to the RTL is flipped with no change to the scenario, while ``inject_kinds`` fails until the group is entered in the list of protected state (below). A tap changes its register or word by a hierarchical deposit on the falling edge of its own clock (white-box), so the next rising edge sees it. A copy cannot see its two siblings, so the register taps are bound into every ``tmr_group`` and ``cdc_sync_voted``, three to an instance, and each enters the path of its own copy (for example ``dsp72.u_record0.tmr_b``). A ``tmr_group`` with ``LOAD_STAGE`` gets a tap of its per-copy load flops (``staged.load_q``), which today are the two bank records.

A register tap can leave a flip in place and watch the group until its three copies agree again, and it can wait for its copy's reset to end and flip on the first falling edge after it. It logs whether the copy was in reset and whether the other two copies agreed on the bit at the deposit.

The scenario asks for a deposit by setting the target in the registry and firing one event, and the tap that owns the target takes it once and logs the request's serial number. Under Verilator 5.046 such an event can be lost: when a process goes back to waiting on it in the same pass of the active region in which it fired, the code that Verilator runs before that wait clears the event and then tests the wrong bit of its trigger word, so no process already waiting is woken. A register tap that puts a record flip back on a falling edge, at the edge on which an in-flight request fires, meets exactly that case. Every tap therefore goes back to waiting only after a ``#0``, and the scenario fires the event again, at the same time, while no tap has taken the request (logged as ``inject_refire``). A request that no tap takes within 20 us still fails ``fault_applied``.

The flag and corrupt stores are found through ``fault_store_target`` in ``scenario_fault.svh``, the one place to change when they get taps of their own.

``tests/faults/protected.txt`` lists every triplicated group (57, the deskew copies among them) and every protected memory (49: two tap RAMs, seven delay lines, ten FFT lines, four twiddle tables, the spectrum FIFO, 24 moment and Stokes banks and stores and the bin-corrupt map) by instance and tap kind. ``inject_kinds`` fails a run if a listed instance has no tap, if a tap on a group or on a memory other than a FIFO is not listed, if an instance of ``tmr_group``, ``cdc_sync_voted``, ``pfb_tap_ram``, ``pfb_delay_ram`` or ``dsp72_ram`` in the RTL source has a name that the list does not hold, or, in ``fault_full``, if a listed instance was never injected. It also fails if a tap kind of the registry was never injected in the run or its part.

Injections
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Injection
     - Full run
     - Sample
   * - Triplicated groups and the deskew copies
     - One bit of one copy. The next flip waits until the correction count (``control.corrections``, white-box) has risen, or 5 us.
     - every bit of every copy
     - one drawn bit of every copy
   * - Tap RAM, H and V
     - Single: one data bit of words 0, 1,024, 2,047 and the word about to be read. Double: two code bits of words 1, 1,023, 2,046 and the word about to be read, and in the full run also 1,021, 1,022 and 1,024 to 1,026, whose two reads are at most five cycles apart, each put back four frames later.
     - all 13 words per channel
     - one single and one double per channel
   * - Moment banks, standby
     - Bin 0 on the falling edge after ``bank_swap``, bins 512 and 1,023 20 cycles later, before the flag pass reads them
     - six moments, single and double
     - one word each
   * - Moment banks, active
     - Bins 0, 512 and 1,023 from the third frame of an interval
     - six moments, single and double
     - one word each
   * - Operations in flight
     - The word of a moment operation in stage 3 (its own read finds it) and in stage 6 (read before the error, written over it), of a Stokes pass operation as it issues and in stage 4, and of a sweep operation as it issues, passing over bins 0, 512 and 1,023, whose words may still hold a single error of a standby round
     - every moment and Stokes word, single and double
     - one each
   * - Flag and corrupt stores
     - One data bit of a word after ``interval_ready``, before the Stokes pass reads it
     - three words of each store
     - one word of each store
   * - Stokes banks, active
     - Bins 0, 512 and 1,023 of the five words in mid-interval
     - all, single and double
     - one word each
   * - Stokes banks, standby
     - The same, in intervals 1 and 2 and again once the bank holds long integration 0
     - all, single and double
     - one word each
   * - Delay-line memories 0 to 6
     - The H or V parity bit of the word half a frame ahead of the read address, and the injection port of the front end (forced for one sample)
     - both parity bits of every memory and of the port
     - one memory and the port
   * - FFT lines, stages 1 to 5, H and V
     - One parity bit of the word half a line ahead of the write pointer
     - all ten lines
     - one line per channel
   * - Spectrum FIFO
     - One parity bit of the word just written, before the read side sees it
     - each of the five fields
     - one field
   * - Twiddle tables (K of 9 and 7), H and V
     - Single: one data bit. Double: two check bits, all in one interval, two frames apart
     - singles in words 0, 256 and 511 and 0, 64 and 127, doubles in five words
     - one single and one double per channel
   * - Bin-corrupt map of the engine
     - One of the three copies of a word
     - one word of each bank
     - none
   * - Bank records and configuration shadows, flips left in place
     - One bit of one copy, not undone by the tap, watched until the copies agree again
     - one drawn bit of every copy of the four groups
     - one drawn bit of one copy of each group
   * - Load flops of the two records
     - One flop on the falling edge inside the write cycle (its copy misses the write) and in a cycle without a write (its copy loads out of turn)
     - all six flops, in and out of the write cycle
     - one in and one out
   * - Data-bit doubles, tap RAM
     - Two data bits, or a data bit and a check bit, of words 1, 1,023, 2,046 and the word about to be read, put back four frames later
     - all four words per channel
     - one word
   * - Data-bit doubles, moment banks
     - The standby bank just after a swap, then the active bank from the third frame on
     - every moment, both banks
     - one word each
   * - Data-bit doubles, Stokes banks
     - The active bank in mid-interval (not the first of a long integration), then the standby bank
     - all five words, both banks
     - one word each
   * - Data-bit doubles, flag and corrupt stores
     - Words 2 and 17 of the flag store and 2 and 9 of the corrupt store, after ``interval_ready``
     - all four words
     - none
   * - Register copies around holds and resets (``fault_events``)
     - During the ADC clock loss, once dsp96 and dsp72 are held on the backup clock: one drawn bit of every group of dsp96, dsp72, tx100 and ctrl25. During an adc, tx100, dsp96 and dsp72 reset alone: every group of that domain and one group of each other domain, and one group of that domain on the first falling edge after the release.
     - 110 flips
     - 110 flips (``fault_events`` runs in CI)

Double errors of the main runs flip code bits. The data that the design reads then stay those of the model, so every packet is still compared byte for byte, and only the marks, counts and poison bits change. The data-bit doubles flip data bits, and the design goes on with the stored data bits of the word, which the model cannot follow. The model then gets the marks and poison bits, and the checker compares the bits that the word reaches only where the marks are: the flags and diagnostic payloads of the intervals that a tap word marks (header only), the two flag bits and the six moments of a moment word's bin in its interval, and the sums and accepted count of a Stokes word's bin in its long integration, whose poison bit is compared. Every other bit of those packets, and every other packet, is compared as usual.

A store double makes its word read as all ones at the Stokes pass and at the formatter (dsp72 core note, Error injection). The checker gives the model a ``store_lost`` line for it, so the flags packet must carry the word as all ones and the product slices the poison bit on its bins, and both are compared in full.

Kinds that mark a whole interval get intervals of their own. The sample keeps its register and memory injections in long integrations 0 and 1, and each run ends when the product slices of the last long integration with an injection have left.

The flips left in the records and shadows and the load flop flips go one at a time, before the flips of the other groups in the sample, so no other flip is in flight while a copy is wrong. In ``fault_full_2`` they run beside the data-bit doubles, which change no count, and end 3.5 ms before the run, so that housekeeping packets follow the last flip. In ``fault_events`` the adc, tx100 and dsp96 resets come in long integration 0, before any product slice is owed, because the model of a segment that starts at a dsp96 reset cannot give the products of a long integration begun before it. The dsp72 reset restarts the numbering, and the clock loss comes last, so the products of the first whole long integration after the return are compared. The ctrl25 reset is not exercised, because in the image it resets every domain and acts as the external reset (see What is not covered).

Expected outcomes
~~~~~~~~~~~~~~~~~

``tests/faults/check_faults.py`` works out what each injection must cause, from the rules of the specification and the unit notes, and ``check_top.py`` calls it when the log holds injections:

* Register flip: one correction per flip, products unchanged, and the triplication count of every housekeeping packet built after the last flip equal to the count in ``control_unit``.
* Single error in a SECDED word: one corrected pulse from the reader that the dsp72 core note names (engine, flag pass, Stokes pass or sweep) or one tap write-back, products unchanged. A Stokes word of the active bank in the first interval of a long integration is written over unread, and the word of a moment operation in stage 6 or a Stokes pass operation in stage 4 is written over by the operation, so none of them gives a pulse.
* Double error: one uncorrectable pulse. Moment words mark their bin in the bin-corrupt map of the interval (the one just ended for the standby bank), Stokes words poison their bin in the long integration of the active bank, or in the standby bank's long integration if the formatter reads the count word after the sweep found it. A tap word marks every interval whose frames were computed between the error and its repair, and sets TAP_LAST_UNCORRECTABLE and event 0x04 to its channel and word.
* Parity: one parity pulse. A delay-line error marks the frame that found it and the six after it, an FFT line error the output frame, and a spectrum FIFO error the interval at dsp72.
* Flip left in a record or shadow copy: counted once at the flip and not again. The copies of a record (held) must agree again after the next write of its bank, and those of a shadow (voted) on the next edge, as the specification (Triplicated state) gives the repair.
* Load flop of a record: its copy differs from the other two after the next edge, the flip is counted once, and the next write of the record makes the copies agree.
* Store double: one uncorrectable pulse from the Stokes pass, the word all ones in the flags packet and the poison bit on its bins in the products. The deposit must come before the Stokes pass and the formatter read the word (``inject_timing``).
* Bin-corrupt map: masked by the vote on read, so no pulse and no change in any packet.
* No SECDED word is injected while an earlier error in it still waits for its reader (``inject_plan``), since a double error on top of a single one reads as a single error.
* Flip around a hold or reset: the other two copies agreed on the bit, so the vote masks it. A flip into a copy in reset is not counted, and every other flip, the first cycle after a release among them, is counted once. A copy of the reset domain must be seen in reset, and a copy of any other domain out of it. The packets of every segment are compared with the model as in the reset and clock-loss scenarios.

Each expected pulse must appear once, with the channel and word where the probe gives them, inside a window after its injection, and no pulse may be left over. The ten error counters are read over the link before and after the campaign, and each must have risen by exactly the number of its pulses. The corrupt and bin marks and the poison bits go into the model as interval inputs, so the flags, product and diagnostic packets check them, and CORRUPT_INTERVALS must have pulsed for exactly the intervals that the model marks. An interval whose frames may or may not have been touched takes the mark it was sent with.

``+double_upset`` flips the same bit of a second copy on the same edge, which no vote can mask. It exists to show the checker failing.

The run record "Fault campaign record" gives the runs and a table per group and memory. On commit deb242f (RTL of commit fc9dc29) with the testbench of the section Lost requests, an overlapping plan and the list of protected state:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Injections
     - Result
   * - ``fault`` (CI)
     - 171 register flips, 4 flips left in place, 2 load flop flips, 41 memory errors
     - 703 passed, 0 failed
   * - ``fault_full``
     - 8,214 register flips, 304 memory errors
     - 9,624 passed, 0 failed
   * - ``fault_full_2``
     - 12 flips left in place, 12 load flop flips, 34 data-bit doubles
     - 819 passed, 0 failed
   * - ``fault_events``
     - 110 flips around a clock loss and four domain resets
     - 537 passed, 1 failed; 542 passed, 0 failed on commit deb242f with the completeness rule below

Every packet compared matches the model with the expected marks. ``fault_events`` had not received the first product slice of its last long integration when it ended, 1.37 ms after the start of the interval that wrote the slice. The campaign case runs M = 32, below the minimum of 58 that the specification (Link budget) gives for whole products, so two intervals (1.37 ms) do not cover the 1.2 ms that a product slice can wait in the science FIFO and its own 0.44 ms. The completeness rule now leaves out a slice that the end of the segment can still find queued (see Checks), and the scenario passes. A run two intervals longer had received the slice 1.61 ms after that interval start, matching the model.

Settings, uploads, clock loss and errors
----------------------------------------

Seven scenarios take the data path through setting changes, a tap upload, ADC clock loss, a spectrum FIFO overflow, slips at the capture FIFO, an uncorrectable tap word and lane skews of a fraction of a bit. Each has its own case in ``tests/cases`` (the default stimulus, M = 32, L = 8 or 12, no upload before the start unless listed) and runs alone on one core. The wall times below are from the run record "Top-level scenario record" on the loaded machine.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Checks beyond the default ones
     - Simulated
     - Wall time
   * - ``settings``
     - M 32 to 16 and back, new SK constants and thresholds, L 12 to 8 committed at position 10 of a long integration of 12
     - every interval latched one committed set, whole, the last one done or a later one sent, and the model runs each interval with its own set
     - 18.2 ms
     - 248 s
   * - ``upload``
     - one tap word uploaded to both channels in mid-run, upload-active bit held 300 us
     - tap-change marks against the window, model with the design's taps before the upload and the new taps after it
     - 18.1 ms
     - 226 s
   * - ``clockloss``
     - PLL lock time 50 us, ADC clock stopped for 20 us and for 1.5 ms in mid-run, one-bit tap upset during the long outage
     - backup-clock write-back within 164 us, STATUS, ADC_CLOCK_LOSSES, TAP_CORRECTED, one event 0x01 per outage, dropped interval, products owed from before the outage, resume time
     - 14.1 ms
     - 156 s
   * - ``clockloss_slow``
     - as ``clockloss`` with the assumed data-sheet lock time of 15 ms, one outage of 1.5 ms
     - as ``clockloss``
     - 26.7 ms
     - 340 s
   * - ``overflow``
     - spectrum FIFO read side forced off until 40 FFT words are lost inside one frame
     - CAPTURE_ERRORS, CORRUPT_INTERVALS, corrupt mark on exactly the interval holding that frame
     - 12.6 ms
     - 163 s
   * - ``capture_slip``
     - one word lost at the capture FIFO (its write valid forced low for one cycle in which it is ready, white-box) near sample 1,000 of frame 8 of an interval, and three intervals later one word read twice (its read ready forced low for one cycle while the front end takes the word, white-box)
     - CAPTURE_ERRORS 1 and then 2, CORRUPT_INTERVALS 1 and then 2, PARITY_PFB and PARITY_FFT 0, the corrupt mark on exactly the interval holding each slip, every other interval and the products of long integrations 0 and 1 equal to the model on the ADC stream without the frame that holds each slip
     - 18.2 ms
     - 295 s
   * - ``tapdouble``
     - double error in one H tap word in mid-run, the word uploaded again
     - TAP_UNCORRECTABLE, TAP_LAST_UNCORRECTABLE, event 0x04 and its detail, corrupt marks against the window
     - 12.8 ms
     - 218 s
   * - ``tapdouble_pair``
     - double errors in H words 368 and 1,151 at once, first with the ADC clock stopped and then with samples arriving, word 368 uploaded and then made bad again
     - runs of 100 reads answered within the quiet-link time plus each interval's flags, events and housekeeping, TAP_UNCORRECTABLE 2 and then 3, TAP_LAST_UNCORRECTABLE, one event 0x04 per word and per bad write, events of code 0x04 at least 8.192 ms apart, corrupt marks against the window
     - 18.7 ms
     - 218 s
   * - ``laneskew``
     - every lane shifted by its own fraction of a bit (0.1 to 0.7) with 2.6 ns of random toggling after each change
     - LANE_DELAY taps against the delay-search rule and inside each lane's eye, packets of five intervals with the blur on
     - 3.9 ms
     - 216 s

``clockloss_slow`` fails ``resume_interval`` with the assumed 15 ms lock (R14), which alone exceeds one interval, and runs under ``make top-misses``. ``resume_clock_plan`` (T3) and the CAPTURE_ERRORS reply of ``overflow`` (T4) pass since their fixes.

At a slip the front end cuts the frame in progress and drops samples up to the next frame start of the ADC's grid (specification, Capture stream). That frame therefore reaches the FFT as no frame of its own. Its words run on in the FFT's output frame before it, which dsp72 finds over-long and marks. The sequencer counts M frame starts, so the interval of a slip spans M + 1 frames of the grid, and every later interval starts one frame later on it. The checker gives the model the ADC stream without the frame that holds each slip, which keeps the model's frames on the FFT's frame count, and the testbench numbers its frame windows by that count. On the RTL of commit bbd8b8e the checker had fed the model the unbroken stream and failed 41 comparisons after the first slip (278 passed). On commit deb242f with this checker it gives 320 passed, 0 failed and runs in CI. On the RTL of commit 556cf85, which neither counted nor marked a slip, the earlier checker gave 297 passed, 21 failed.

A scenario changes the model's inputs through lines in the log, which the checker reads:

* ``interval_set`` is a white-box probe of the settings that ``dsp72_core`` latches at each interval start. The checker rebuilds every committed set from the register writes, matches each interval to one of them and passes the interval's own set to the model, which applies L only at a long-integration start.
* ``window`` gives, for a disturbance at the front end, the times within which a frame may have been touched and those within which it certainly was. An interval with a frame computed certainly inside must carry the mark, one with no frame possibly inside must not, and one in between takes the mark that it was sent with. The model marks the same intervals, leaves them out of the Stokes sums and compares only the headers of their flags and diagnostic packets. ``window_frames`` gives the FFT frames instead of times. We take the front end to the sequencer as at most four frames.
* ``window_frames_may`` gives FFT frames whose intervals may carry a mark and need not. After a slip or a cut frame these are the two frames before it, which the FFT marks when a frame start comes early, and the seven after it, which take its samples from the delay line.
* A tap-change window with an uploaded image in the case makes the model filter the intervals that start before the window with the design's taps and the others with the new ones.
* ``expect_event`` names an event 0x01 or 0x04 with its detail. In a run that names any, the events of these codes over the whole run must be exactly those named.
* A segment of kind ``adc`` starts at a clock return. The capture is aligned afresh, while numbers and sequence numbers go on, and packets of the segment before (products still owed, flags of the last finished interval) are compared with that segment's model, except those of the interval that the loss dropped.
* ``resume`` gives the return time and the lock time. The checker measures the time to the first interval and to the first one not marked corrupt, and requires the second within one interval of the requirement (8.192 ms) and within the bound of the specification, max(lock + 100 us, 202 us) + 172 us.

The PLL model counts its outputs in half VCO periods and re-times that count on every steady reference edge, so the outputs keep a fixed phase to the ADC clock however it drifts, and the count of dsp96 edges never wanders against the ADC edges. Between steady edges the outputs keep running at the last locked period, through a loss and a reset, as the clock and reset plan assumes, and LOCK rises once the reset is low and the reference has been steady for ``lock_time_ns`` (or for ``SIM_PLL_LOCK_CYCLES`` edges when that is negative, the default). The clock-loss scenarios set ``lock_time_ns`` after power-up.

Link faults, resets and protocol counterexamples
------------------------------------------------

Twelve scenarios put faults on the links, reset each domain alone in mid-traffic and place the counterexamples of the protocol models (protocol models note, Directed tests) that can be reached from the top level. Each has its own case in ``tests/cases`` (the default stimulus with another seed, no upload) and brings the links up through ``power_up``, which also sets two node knobs that make the peers behave as the standard asks: a link error drops the rest of the packet being sent, and a node sends a NULL in Started before it goes to Connecting. The wall times are from the run record "Link fault and reset scenarios", three scenarios at a time on three cores.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Checks beyond the default ones
     - Simulated
     - Wall time
   * - ``link_faults``
     - LINK_TIMEOUT 10 us and CREDIT_TIMEOUT 40 us. The nominal peer disables its link in a diagnostic slice, with a reply to a read on that link queued, the redundant peer sends a character with a wrong parity bit in a diagnostic slice, and the nominal peer withholds credit in product slice 0
     - two failover events, because the parity and credit failovers fall within the 8.192 ms spacing after the first and leave as one event when it ends (asserted from the fault times), each to the link in Run, the cut packet whole on the new link with the header bytes it was cut with, the time-code and link of the interval or long-integration start in every science header, one event 0x05 for the reply and no reply, FAILOVERS 3, REPLIES_DROPPED 1, FLAGS_DROPPED and PRODUCTS_DROPPED 0, LINK_CTRL
     - 17.4 ms
     - 203 s
   * - ``token_upset``
     - ADC clock stopped, housekeeping only, then bit 3 of ``wr_bin`` of the nominal codec's token FIFO flipped (white-box, through the fault campaign's pointer tap) while the FIFO is empty
     - the FIFO empty with both pointers crossed at the upset, the nominal link back in Run with one restart, FAILOVERS 0 read on it, both links in Run afterwards, no credit error at either peer
     - 10.1 ms
     - 65 s
   * - ``credit_failover``
     - directed test F2, both cases (CREDIT_TIMEOUT 40 us, no credit granted from byte 8 of a flags packet), the second after a host select back to the nominal link with the redundant peer disabled
     - the failover, the packet whole on the other link, the read on the nominal link answered in a packet of its own, then the nominal link reset and the packet whole on it with no failover, FAILOVERS 1
     - 5.0 ms
     - 62 s
   * - ``reply_credit``
     - directed tests F4 and F3 (CREDIT_TIMEOUT 100 us, peers granting one FCT at a time), diagnostics off
     - each reply cut at the peer and discarded after the timeout, its event 0x05 with link and sequence number (the second after the spacing of its code, which the run waits for), the next packet on the link whole, the starved link kept out of Run, no failover, REPLIES_DROPPED 2
     - 5.7 ms
     - 57 s
   * - ``reset_adc``
     - adc reset forced for 0.5 us (white-box) in mid-interval
     - capture FIFO closed during the reset and in the first cycle after it (a word offered there is not taken), STATUS bit 3 cleared and set again, the lanes trained again and its event after the spacing of its code, every packet equal to the model on the sample stream spliced where the capture stopped
     - 5.6 ms
     - 80 s
   * - ``reset_adc_midframe``
     - adc reset forced for 0.5 us (white-box) as the front end reads sample 1,024 of frame 8 of an interval
     - capture FIFO closed on both sides during the reset and in the first adc and dsp96 cycles after it (a word offered there is not taken), STATUS bit 3 cleared and set again, the lanes trained again, the corrupt mark on exactly the interval holding the cut frame, CORRUPT_INTERVALS 1, PARITY_PFB and PARITY_FFT 0, every other packet and the products of long integration 0 equal to the model on the spliced stream
     - 12.7 ms
     - 187 s
   * - ``reset_dsp96``
     - dsp96 reset forced (white-box) in mid-interval, FFT_SHIFT committed as 0x7FE
     - capture and spectrum FIFOs closed, the upload port open in the first cycle after the release, the committed FFT_SHIFT read back, the interval that held the reset marked corrupt, CORRUPT_INTERVALS, capture aligned afresh and every later packet equal to the model with the committed shift
     - 4.8 ms
     - 70 s
   * - ``reset_dsp72``
     - dsp72 reset forced (white-box) in a diagnostic slice
     - science FIFO and spectrum FIFO closed, a one-byte packet offered at the formatter's port in the first cycle after the release never leaves, the slice closed with EEP while the link stays in Run, INTERVAL reads 0 or 1, CAPTURE_ERRORS counts the lost FFT words, numbers and sequence numbers from 0, committed M in every later interval
     - 5.3 ms
     - 67 s
   * - ``reset_tx100``
     - tx100 reset forced (white-box) in a diagnostic slice, a host select of the redundant link at the link manager's port in the first cycle after the release
     - both writer ports closed, the select taken at once, the packet closed in error at the peer, a one-byte packet at the closed science FIFO never leaves, LINK_CTRL, FAILOVERS and REPLIES_DROPPED 0
     - 4.6 ms
     - 45 s
   * - ``reset_ext``
     - external reset at the pin in a diagnostic slice with the ADC clock running, FFT_SHIFT committed as 0x7FE, a read waiting at the peer for the links
     - ports closed in reset and in the first ctrl25 cycle, FRAMES reads its default, the first interval on the default set and the later ones on the new commit, events and sequence numbers from 0
     - 12.1 ms
     - 142 s
   * - ``tap_edge``
     - directed test F7, one-bit upsets deposited (white-box) into H word 1,023 and V word 1,021 just before their port A reads
     - port B visit 1 and 5 cycles later, both reads corrected, the write-back at the next port A visit with the original code word, later reads clean, TAP_CORRECTED, packets equal to the model with the design's taps
     - 3.4 ms
     - 48 s
   * - ``swap_m8``
     - directed test F8 with M = 8, flags and diagnostics on
     - operations of the retiring bank in flight at the interval starts (white-box), each interval in the other bank, flags of every interval equal to the model. The link carries no diagnostic slice at M = 8, so the moments of F8 are compared in the dsp72 core directed testbench
     - 2.8 ms
     - 38 s
   * - ``science_switch``
     - ten commits of SCIENCE_CTRL (M = 32, L = 8), early, in mid-interval and just before an interval start, each stream switched off and on again (run record "SCIENCE_CTRL switch scenario")
     - every science packet against the model run with each interval's set from the dsp72 shadow (white-box), every flags packet and product slice due received, FLAGS_DROPPED, DIAG_DROPPED and PRODUCTS_DROPPED equal to the due packets missing
     - 23.6 ms
     - 442 s

These scenarios pass on the RTL of commit bbd8b8e (``link_faults`` 322, ``reset_ext`` 169, ``reset_adc_midframe`` 237 passed, none failed), and run in CI. Before the fixes of the product repeat, the shift mark and the frame cut, ``link_faults`` lost the last product slice of the set restarted by a failover at L = 8, ``reset_ext`` took a new FFT_SHIFT inside an interval without a mark, and ``reset_adc_midframe`` found the frame in progress not cut by an adc reset alone (run record "Link fault and reset scenarios").

The checker reads these lines of the log as well:

* ``active_change`` is a white-box probe of the active link. Where the log has it, the checker takes the active link from it instead of from the failover events, and a science packet may finish on the link on which it started.
* ``expect`` gives the failover and reply-discarded events expected in a segment, and the lanes-trained events where an adc reset trains the lanes a second time.
* ``cmd_dropped`` names a command whose reply must be discarded. No reply may arrive on its link, and exactly one event 0x05 must carry its link and sequence number.
* ``fault`` names a link fault. The first packet that its link cuts afterwards must arrive whole later with the same type and sequence number and with the cut bytes as its first bytes, or, for a reply, the next packet on that link must be whole.
* A product slice may arrive again after a failover event, because the formatter sends the slices started before it again, and any science packet may arrive a second time unchanged when its link broke within the release guard after the first copy.
* ``adc_splice`` and ``recap`` give the words that the front end had read before an adc reset and the first words captured after it. The model then runs on the two parts of the ADC stream joined at that word.
* ``capture_slip`` gives the sample number of a word lost or read twice at the capture FIFO. The model runs on the ADC stream without the frame of the grid that holds it. The repeat of the last word of a frame drops no frame, because the next word starts a frame on the grid.
* ``adc_resume_position`` gives the frame position at which the front end took the first word after an adc reset alone (white-box, its first pipeline stage). It must be the position that the front end had reached, or 0 for a front end that starts a new frame after the cut, and in the second case the new words join the model's stream at the next frame boundary.
* In a segment of kind ``dsp96`` the interval that was running at the reset is checked only for its corrupt mark, and the science sequence numbers go on.
* A packet shorter than a header and ended with EOP fails (``stray_packet``).

Release runs
------------

Five runs outside CI check the top level as a release needs it. Each is one command and ends with the line ``N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs and checks
     - Result
   * - ``tests/fullrate/run.sh``
     - ``fullrate``: one long integration (M = 384, L = 128, diagnostic stream on) and the eight product slices after it, 138 intervals or 1.13 s of device time. Every packet against the model, every diagnostic slice due received, no spectrum FIFO or capture error, every counter read at the end (CORRUPT_INTERVALS 1 for the filter bank fill, the others 0), link load against the specification's link budget.
     - 4,663 passed, 47 failed in 3 h 17 min. The eight product slices of long integration 0 and every packet of intervals 0 to 130 equal the model, every diagnostic slice due arrived, and the peak link load was 67.1% against the budget's 75.5%. From 1.08 s the capture FIFO overflows because the PLL simulation model does not lock its phase, so the later intervals and CAPTURE_ERRORS fail. Run record "Full-rate run record".
   * - ``tests/settings_full/run.sh``
     - ``settings_full``: M 384 to 192 and back, and L 128 to 64 committed in interval 100, on the full-rate flow, 202 intervals or 1.14 s of device time. Every packet against the model, every flags and product packet due received, every diagnostic slice due after an interval of M = 384 received and DIAG_DROPPED equal to the slices missing, M of every interval and L of both long integrations against the plan, STATUS, FLAGS_DROPPED, PRODUCTS_DROPPED and CAPTURE_ERRORS every eight intervals, every other counter 0 at the end.
     - Not run at full length. The same build run for six intervals (M = 192 from interval 3): 247 passed, 0 failed and 7 passed, 0 failed in 484 s for 34.1 ms of device time, every packet equal to the model, 26 of 32 due diagnostic slices received and DIAG_DROPPED 6. The same checks fail on the log with one flags packet or one diagnostic slice removed, on a wrong plan and on a log cut before the last interval.
   * - ``tests/coverage/run.sh``
     - every scenario except ``fullrate`` with ``--coverage-line``, lines of ``rtl/`` covered, target 90%
     - 97.7% of lines (3,393 of 3,473), every scenario wrote data, run record "Line coverage record"
   * - ``tests/netlist/run.sh``
     - ``netlist`` (power-up, configuration, training, four intervals at M = 32) on the netlist of ``synth_ecp5`` with the ECP5 cell models
     - 93 passed, 0 failed, and 91 passed, 2 failed with one multiplier sign planted in the netlist, run record "Netlist smoke test record"
   * - ``tests/fourstate/run.sh``
     - ``rfi_top`` in Icarus, every control output free of X and Z from 100 ns after the reset release to 400 us, and the same run on a copy with ``hk_spi_cs_n`` undriven, which must fail
     - 19 passed, 0 failed, and the undriven copy caught, run record "Four-state run record"

The full-rate run cannot read 100 million samples from a file, so the ADC model computes them (``+adc_generator``): each sample's noise is the sum of the four 16-bit fields of a splitmix64 hash of its number, and the tones and the pulsed interferer come from tables of one 8,192-sample period, all in integers that ``tests/fullrate/gen_stream.py`` reproduces for the checker. The build defines ``NO_DIAGNOSTIC_PROBES``, which drops the probes that act on every sample and keeps the alignment probes, and it runs with ``+adc_edge_lanes`` (lanes change on the clock edges through nonblocking assignments) and ``+node_run_poll=200``. The model runs once over all frames as soon as the first interval is logged, and the packets received so far are compared every 30 minutes (``--model-frames``, ``--reuse-model`` of ``check_top.py``).

The settings case at full size runs on the same flow, with its own scenario, case and frame count (``tests/settings_full/run.sh``). Its interval plan is given in ``tests/cases/top_settings_full.txt``:

* intervals 0 to 2 at M = 384 and L = 128,
* intervals 3 to 127 at M = 192, with L = 64 committed in interval 100 while long integration 0 is past its 64th interval, so L must wait for interval 128,
* intervals 128 to 201 at M = 384, and long integration 1 of 64 intervals, whose last product slice is due once interval 201 starts.

Each commit is made just after an interval starts, so it takes effect at the next one, and the checker compares M of every interval and L of both long integrations with the plan. The diagnostic stream stays on. Below M = 290 it does not fit the link, so at M = 192 part of the slices are dropped by design. The checker therefore asks for every slice due after an interval of at least 290 frames, and for DIAG_DROPPED at the end to equal the number of due slices that did not arrive. FLAGS_DROPPED, PRODUCTS_DROPPED, CAPTURE_ERRORS and the other counters must stay 0.

A partial check made before a commit has taken effect runs the model on the old settings throughout. ``check_top.py`` therefore reuses a stored model output only when the settings derived from the log and the frame count are the same, and runs the model again otherwise.

The netlist run needs the testbench's white-box names in the netlist. The synthesis puts the keep attribute on every wire that the testbench names, and a generated wrapper called ``rfi_top`` carries the names to the netlist. DP16KD and MULT18X18D have behavioural models in ``tests/netlist``, because Yosys gives them as blackboxes.

What is not covered
-------------------

* A top level without a front end. Should ``rfi_top`` lose its ``pfb_frontend`` instance, ``run.sh`` drives the FFT inputs from a behavioural filter bank written from the specification's formula (``STANDIN_FRONT_END``) and says so, and the upload test then fails for want of the tap RAM.
* A ctrl25 reset alone. The ctrl25 reset net also drives every other domain's reset inside ``clock_reset``, so forcing it equals the external reset.
* An access at the pins in the first cycle after a reset. The first command can arrive only after the link restarts, about 40 us after the reset ends, so the scenarios above make that access at the unit's own port (white-box) and send the command as early as the link allows.
* Directed tests F11 to F14 of the protocol models, which cannot be placed from the pins. They run in the dsp72 core directed testbench (Protocol models, section Directed tests).
* A commit of SCIENCE_CTRL that lands in the cycle of an interval start, and a switch of the products during a failover. The commits of ``science_switch`` land at least 18 us from an interval start.
* An FFT_SHIFT change in mid-run. ``tests/settings_full/run.sh`` ran at full length once, on release 1.0 (5,530 passed, 0 failed, release run record).
