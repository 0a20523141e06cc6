Fault campaign record
=====================

Runs of the fault campaign in the top-level testbench (Verilator 5.046 with ``--timing``) on the working tree on top of commit 1986a28, with the uncommitted RTL of that evening as it stood at 21:49 UTC. Every flip and memory error is a hierarchical deposit from the taps that ``tests/faults/fault_taps.sv`` binds into the design (white-box), and the front end's parity injection port is forced for one sample. Error pulses are probed at the outputs of ``pfb_frontend``, ``fft2048`` and ``dsp72_core`` and at the correction count of ``control_unit`` (white-box), and the counters and the housekeeping packets are read over the link. The machine had a load average between 23 and 35 from other builds, so wall times are high.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Result
   * - scenario ``fault_full`` (``tests/faults/run.sh --full``): 7,821 register flips, 276 memory errors
     - 34.3 ms, 50 intervals
     - 465 s, beside two other runs
     - 9,140 passed, 3 failed
   * - scenario ``fault`` (``tests/faults/run.sh``, the CI sample): 108 register flips, 30 memory errors
     - 12.8 ms, 18 intervals
     - 149 s, beside two other runs
     - 485 passed, 1 failed
   * - scenario ``fault`` with ``+double_upset``
     - 13.6 ms
     - 157 s
     - 317 passed, 27 failed

These three ran side by side on one build of the same RTL and testbench files that listed only the default and fault scenarios and used three compile jobs, to keep to three cores. The sample was also run the way CI runs it, through ``tests/top/run.sh`` with the build of every scenario (``BUILD=build/faults/ci bash tests/faults/run.sh``, held to two cores). It took 1,297 s in all: the Verilator build 1,148 s, the simulation 143 s and the check a few seconds, with the same result (485 passed, 1 failed). In CI the build is shared with the default scenario and the two simulations run side by side, so the campaign adds about 2.5 minutes of simulation on its own core.

The registry of the final tree holds 35 triplicated groups of 2,581 bits per copy and the three deskew copies of 26 bits, two tap RAMs, seven delay-line memories, ten FFT lines, 25 dsp72 memories and seven asynchronous FIFOs. The full run compared 106 science packets with the model (47 flags packets, 40 product slices, 19 diagnostic slices), with 29 corrupt intervals, bin marks in four intervals and nine poisoned bins in long integrations 0 and 3 given to the model as the injections demand. Every packet matched. Each counter rose by exactly its probed pulses, and the 14 housekeeping packets built after the last flip all carry 7,743, the count in ``control_unit``.

Many flips go into one simulation. Each flip waits until the previous one has been counted, or 5 us, so no two upsets share a group, and every packet of the run is compared with the model at the end. A flip lasts until the next edge of its copy's clock, when the copy reloads the vote of all three, which is how the specification corrects a copy.

Results per group and memory
----------------------------

.. list-table::
   :header-rows: 1

   * - Group or memory (full run)
     - Injections
     - Outcome
     - Misses
   * - ``control.u_registers`` (staged, committed, control, pending)
     - 1,743
     - products unchanged, each flip counted once
     -
   * - ``control.u_decoder`` (replay, execute)
     - 471
     - as above
     -
   * - ``configuration`` (number, both sources, dsp72 and dsp96 shadows)
     - 735
     - as above
     -
   * - ``dsp72`` (sequencer, two records, engine, flag read, flag metadata, Stokes pipe, passes, info)
     - 3,693
     - as above
     -
   * - ``science.u_events`` (formatter)
     - 9
     - as above
     -
   * - ``links.manager`` and both codecs
     - 711
     - as above
     -
   * - ``front_end`` (staging, both tap queues)
     - 381
     - as above
     -
   * - ``capture.settings`` (deskew copies)
     - 78
     - products unchanged, never counted
     - 78 (defect 1)
   * - Tap RAMs, single errors
     - 8
     - one write-back each, products unchanged
     -
   * - Tap RAMs, double errors
     - 18
     - each reported, TAP_LAST_UNCORRECTABLE and event 0x04 name it, its intervals marked
     - words 1,023 and 1,024 reported twice in each channel (defect 2)
   * - Moment banks, single (active, standby, in flight)
     - 48
     - one correction each, none in stage 6, products unchanged
     -
   * - Moment banks, double
     - 48
     - one report each, none in stage 6, the bin marked in the right interval
     -
   * - Flag and corrupt stores, single
     - 8
     - one correction each from the Stokes pass
     -
   * - Stokes banks, single (active, standby, pass and sweep in flight)
     - 55
     - one correction each, none in the first interval of a long integration
     -
   * - Stokes banks, double
     - 60
     - one report each, none in stage 4 of the pass, poison where the model puts it
     -
   * - Delay-line memories and the injection port
     - 16
     - one parity report each, intervals marked
     -
   * - FFT lines, stages 1 to 5
     - 10
     - one parity report each, intervals marked
     -
   * - Spectrum FIFO
     - 5
     - one parity report each, counted in PARITY_FFT, intervals marked
     -

Misses
------

Defect 1. The deskew copies of the capture (``capture_settings_copy``) mask a flip, but they have no disagreement flag, so no correction is ever counted. The specification counts the flags of every group in the housekeeping packet and does not exempt the capture::

    FAIL flip_counted capture.settings: 26 bits per copy, 3 copies, 78 flips, 0 counted once, first miss capture.settings.a bit 0 at 1432710 ns counted 0 times

A flag in ``capture_settings`` brought to ctrl25 through an ``event_crossing`` from the adc domain would close it.

Defect 2. An uncorrectable tap word whose two reads fall in consecutive cycles (words 1,023 and 1,024, read by ports A and B at p = 1,023 and p = 1,024) is reported twice, one dsp96 cycle apart, so TAP_UNCORRECTABLE counts 2. The front-end note promises one report per bad word. Words 1,021, 1,022, 1,025 and 1,026, whose reads are three or five cycles apart, are reported once. The event and TAP_LAST_UNCORRECTABLE come once, because the second report falls inside the handshake of the first. The compare with the last reported word is registered, so it still holds the old word in the cycle after a report::

    inject tap_double 145 1023 880000000000000000 7667482.922 325 11 0 1 0 0
    inject_pulse tap_uncorrectable 7676523.454 0 1023
    inject_pulse tap_uncorrectable 7676533.870 0 1023
    FAIL inject_counter TAP_UNCORRECTABLE rose by 22, 22 pulses probed, 18 expected

Both failing checks stay in the campaign.

Earlier tree
~~~~~~~~~~~~

The first full runs, on the tree of 21:00 UTC, found two more misses that the final tree no longer has. ``rfi_top`` left the ``tmr_corrected`` output of ``pfb_frontend`` unconnected, so flips of the front end's groups were corrected but never counted, and it did not yet count spectrum FIFO parity errors, which the specification (Spectrum stream) puts in PARITY_FFT.

.. list-table::
   :header-rows: 1

   * - Full run
     - Tree of 21:00
     - Final tree
   * - front-end group flips counted
     - 0 of 381
     - 381 of 381
   * - spectrum FIFO errors in PARITY_FFT
     - 0 of 5
     - 5 of 5
   * - deskew flips counted
     - 0 of 78
     - 0 of 78
   * - double reports of a bad tap word
     - word 1,023 in each channel
     - words 1,023 and 1,024 in each channel (1,024 not injected before)
   * - result
     - 8,978 passed, 7 failed
     - 9,140 passed, 3 failed

Checker on a bad input
----------------------

With ``+double_upset`` the sample flips the same bit in two copies of each group on the same edge, which the vote cannot mask. The testbench binary was run again by hand (``build/faults/top`` is where ``tests/faults/run.sh`` builds)::

    build/faults/top/obj/tb_top +scenario=fault +double_upset +case_dir=build/faults/top/fault/case +log=build/faults/top/vote_off/sim.log
    python3 tests/top/check_top.py build/faults/top/vote_off/sim.log --case build/faults/top/fault/case --model model --out build/faults/top/vote_off/check
    FAIL interval_commit segment 0 interval 2 at 2108021 ns: latched (32, 8, 89695, 233988, 133305, 426549, 2097152, 1048576), allowed commits 1 to 1
    FAIL reply segment 0 seq 66 op 2 address 0x0088: no reply
    FAIL inject_corrupt_pulses corrupt_interval pulses for intervals [0, 1, 3, 5, 6, 7], expected [0, 3, 5, 6, 7] of the 18 intervals ready
    FAIL node_errors 13551618.874 credit errors 1 1
    317 passed, 27 failed

The double upset of the committed set changed SK_HIGH_BIN0 from 426,005 to 426,549 for every later interval, the command decoder stopped answering, both nodes saw a credit error and interval 1 was marked corrupt without cause.

What went unchecked
-------------------

* Double errors go into code bits only, so that every packet can still be compared with the model. Double errors in data bits and their effect on the sums are left to the unit testbenches.
* Double errors in the flag and corrupt stores, and the live corrupt map, are not injected. Their outcome (bins dropped from the Stokes sums without a mark in the flags packet) cannot be given to the model as it stands.
* Upsets in the single-copy registers of the specification's list, in the twiddle ROMs and in the packet FIFOs.
* Errors during a hold, a reset or an ADC clock loss.
* An interval that an FFT or tap error may or may not reach takes the mark it was sent with. In these runs every such interval also lay inside a window that must be marked.
* The campaign has been run only on the working tree described above, not from a clean checkout.

After the fixes
---------------

Both design defects above were fixed in commit 39e04f8: the deskew copies now flag a disagreement, counted in TMR_CORRECTIONS, and a tap word reported in a cycle counts as known in the compare made for the next. The same three scenarios, built from that commit with ``SCENARIOS="default fault fault_full" bash tests/top/run.sh``:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Before
     - After
   * - ``default``
     - 369 passed, 0 failed
     - 369 passed, 0 failed
   * - ``fault`` (CI sample)
     - 485 passed, 1 failed
     - 486 passed, 0 failed
   * - ``fault_full``
     - 9,140 passed, 3 failed
     - 9,143 passed, 0 failed (7,821 flips, 276 memory injections, 106 packets equal to the model)

The campaign's own table after the fix shows every group and memory as expected, ``capture.settings`` among them (78 of 78 flips counted once).

Release RTL
-----------

The full campaign again on the RTL of commit 2ab7142 (reset replicas, per-copy load flops of the two records, registered error terms), ``bash tests/faults/run.sh --full``, built at 02:24 UTC beside four place and route runs: 9,143 passed, 0 failed, in 487 s of simulation, with 50 intervals started, 498 model packets and 106 science packets received and compared (19 diagnostic slices, 40 product slices). The error terms now reach the counters one dsp72 cycle later, which the campaign's counts do not see. The per-copy load flops of the records are not in the registry, so they are not flipped.

Flag and corrupt stores, twiddle tables
---------------------------------------

The campaign now also injects double errors into flag store and corrupt store words and single and double errors into the words of the two coded twiddle tables of each FFT, through a tap bound into ``fft_twiddle_rom``. A store double error flips two code bits right after the ``interval_ready`` of the interval whose flag pass wrote the word, and the checker gives the model a ``store_lost`` line for it, so that the flags packet must carry the word as all ones and the product slices must carry the poison bit on its bins. The checker also fails unless the deposit came before the formatter's read of the word and before the Stokes pass reached it. A twiddle single error flips a data bit and must be counted in PARITY_FFT with no mark. A twiddle double error flips two code bits, so the twiddles multiplied stay those of the model, and the double errors share an interval of their own, two frames apart. Where the mark probe of its FFT fires, that interval must be marked corrupt, and every mark must follow a double error of its channel. The sample takes one flag and one corrupt store double error (words 24 and 4 in this run) and one single and one double twiddle error per channel. The full list has store double errors in flag words 5 and 20 and corrupt words 4 and 11 (leaving out the word of the sample's single error), singles in words 0, 256 and 511 and 0, 64 and 127 of the two tables, and doubles in words 300, 0 and 256 and 64 and 17.

Runs on the working tree of this change, built with ``BUILD=build/top_y SCENARIOS="default fault" TIME_LIMIT=3000 bash tests/top/run.sh`` pinned to four cores of the loaded machine. Build A had the final RTL with a twiddle decoder that computed its Hamming bits with a function, build B the final RTL, and build C also the final scenario (see the full run below).

Held copies, load flops, data-bit doubles, holds and resets
-----------------------------------------------------------

Since the held form of the triplicated groups (commit 5244d63) a flip in a held copy lasts until the copy is next loaded, and the campaign tap put such a flip back after eight edges, so no run showed a held copy repaired by its own load. The campaign now leaves one flip in place in each group that is not loaded on every edge, flips the per-copy load flops of the two records, makes double errors in data bits, and flips registers around a hold and the domain resets. The runs below were made on the RTL of commit 5244d63 with the testbench of this change before it was adapted to the voted triplication (section Taps on the voted triplication). ``fault_full_2``, ``fault_events`` and ``fault`` ran on one build (``build/faults/top5``, 15 min), and ``fault_full`` on a build one line later (``top6``), which writes the line ``inject_part first -load`` in the full run only. The machine had a load average of about 35.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Wall time
     - Result
   * - ``fault`` (CI sample)
     - 18.1 ms, 26 intervals
     - 276 s, beside ``fault_events``
     - 607 passed, 0 failed
   * - ``fault_full``
     - 34.3 ms, 50 intervals
     - 595 s
     - 9,146 passed, 0 failed
   * - ``fault_full_2``
     - 36.7 ms, 53 intervals
     - 558 s
     - 810 passed, 4 failed (store marks, below)
   * - ``fault_events``
     - 20.0 ms, four segments, 33 intervals
     - 306 s
     - 492 passed, 0 failed

Two simulations ran at a time. The full campaign now needs two simulations, ``fault_full`` and ``fault_full_2``, because the flips left in the records wait up to two intervals each for their repair, and together with the rest they would pass the testbench's limit of 40 ms. ``fault_full_2`` ends at 36.7 ms, so it has room for little more.

What the runs add
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Full runs
     - Sample
     - Outcome
   * - Flip left in a copy of ``dsp72.u_record0``, ``u_record1``
     - 6
     - 2
     - counted once, copies agree again after the next write of the bank (48,628 to 97,916 edges), not counted again
   * - Flip left in a copy of ``configuration.u_dsp72.u_shadow``, ``u_dsp96.u_shadow``
     - 6
     - 2
     - counted once, copies agree again at the next scrub (31 to 3,685 edges, limit 8,192), not counted again
   * - Load flop of a record, in the write cycle
     - 6
     - 1
     - the copy misses the write, counted once, repaired by the next write of the bank
   * - Load flop of a record, outside the write cycle
     - 6
     - 1
     - the copy loads the staging registers, counted once, repaired by the next write
   * - Tap word, two data bits or a data and a check bit
     - 8
     - 1
     - one report each, TAP_LAST_UNCORRECTABLE and event 0x04, the frames between error and repair marked, their flags and diagnostic payloads compared by header only
   * - Moment word, data bits (standby and active)
     - 12
     - 2
     - one report each, bin marked, flag bits and moments of the bin left out of the comparison
   * - Stokes word, data bits (active and standby)
     - 10
     - 2
     - one report each, poison where the model puts it, sums and count of the bin left out of the comparison
   * - Flag and corrupt store word, data bits
     - 4
     - 0
     - one report each, the 32 or 64 bins of the word dropped from the sums as the model with bin marks gives them, **no mark in the flags packet** (miss)
   * - Flips during the ADC clock loss (dsp96, dsp72, tx100, ctrl25)
     - 37
     - 0
     - masked, each counted once
   * - Flips during an adc, tx100, dsp96 and dsp72 reset, into the domain in reset
     - 29
     - 0
     - masked, none counted, the copy back at its reset value on the next edge
   * - Flips during those resets, into the other domains
     - 16
     - 0
     - masked, each counted once
   * - Flips in the first cycle after each of the four resets
     - 4
     - 0
     - masked, each counted once, the deskew copies' flip after the adc reset among them

Every packet of the runs was compared with the model as before, except the bits that the data-bit doubles reach, and matched. ``fault_full_2`` compared 115 science packets: the flags and diagnostic payloads of the eight intervals that the tap doubles marked by header only (13 packets), four flags packets and two product slices with masked bits, and all the others in full, the product slices of the intervals with store doubles among them. ``fault_events`` compared 44 packets over four segments. The vote masked every flip: at each deposit the other two copies agreed on the bit.

Double errors in store words are a listed miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Stokes pass finds an uncorrectable flag or corrupt store word, counts it once in MOMENT_UNCORRECTABLE and drops every bin of the word from the sums (``sp_reject`` in ``dsp72_core``), as the dsp72 core note describes. Nothing marks those bins: the flags packet carries the corrupt store's words as the formatter reads them, and the product slice shows only a smaller accepted count. The requirement asks for double errors to be detected, counted and marked. The products agree with a model run that marks the bins corrupt, so only the mark is missing::

    inject store_double 85 2 000000000000010400 10385804.252 453 15 0 1 0 flag 13 data
    inject_pulse moment_uncorrectable 10386835.868
    FAIL inject_store_mark flag store word 2, interval 13: 32 of 32 dropped bins without a corrupt bit, first 64
    FAIL inject_store_mark corrupt store word 2, interval 14: 63 of 64 dropped bins without a corrupt bit, first 128

The case stays in the full run. It is not in the CI sample, which would then fail on an issue that the README already lists. The flag and corrupt stores are being given further protection at the same time, and the campaign reaches them only through ``fault_store_target``.

Found on the way
~~~~~~~~~~~~~~~~

The first runs showed five faults of the new testbench code, each fixed before the runs above:

* The sample flipped the same moment word twice on one edge, which put it back, and the checker then matched the pulses of the active words to the standby ones (two missing pulses).
* A standby moment word of bin 1,023 flipped on the edge after ``bank_swap`` was written over by the retiring bank's last operation, so neither a report nor a bin mark followed. The word now waits 20 cycles, as the main run's standby words of bins 512 and 1,023 do.
* With the held and load flips last in ``fault_full``, no housekeeping packet followed them (``flip_housekeeping`` failed with 0 packets), and with them first the run came too close to the time limit. They moved to ``fault_full_2``.
* With the dsp96 reset in long integration 1, the product slices of long integration 0 arrived in the dsp96 segment, whose model starts at that reset (``product_expected`` failed twice). The adc, tx100 and dsp96 resets now come in long integration 0.
* ``fault_full`` then failed ``inject_kinds``, because its load flops are flipped in the second part. The full run now names that part.

Checkers on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Each new check was run once on an input that must fail it, with the checker as handed over, on logs of the builds before the last (``top`` and ``top2``, same checks):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - sample log with one held repair counted again and one load flop flip marked as having changed no copy (edited with ``awk``)
     - ``held_repair`` and ``load_flip`` fail, 605 passed, 2 failed
   * - ``fault_events`` log with a flip in reset counted and the adc first-cycle flip not counted
     - two ``event_flip`` failures, 490 passed, 2 failed
   * - sample log checked with the data-bit masks removed (checker patched in memory)
     - product slices 7 of long integration 0 and 5 of long integration 1 fail at bins 900 and 643, where the Stokes doubles went, 605 passed, 2 failed
   * - sample log with one byte of bin 640 changed in product slice 5 of long integration 1, which carries a masked bin
     - ``product`` and ``science_crc`` fail, 605 passed, 2 failed
   * - ``fault_full_2`` on the RTL as it is
     - ``inject_store_mark`` fails for all four store words (above)
   * - ``fault_full`` without its part line (build ``top5``)
     - ``inject_kinds`` fails, the load flops never injected

What went unchecked
~~~~~~~~~~~~~~~~~~~

* The ctrl25 reset alone, which in the image resets every domain (the external reset, whose scenario fails on a listed defect), and flips into the adc domain during the clock loss, whose clock is stopped and whose reset is asserted.
* ``fault_events`` is not in CI, because the Makefile's CI list was left as it is. It takes about six minutes beside another simulation.
* Data-bit doubles in words of operations in flight (stage 3 of the moment pipeline, the Stokes pass and sweep as they issue), where only code-bit doubles are made.
* The bytes that a data-bit double reaches are compared only for their marks. Which wrong values the design sends there is not checked.
* Twiddle ROMs, single-copy registers and packet FIFOs have no taps yet. A run fails (``inject_kinds``) if a tap kind of the registry is never injected, so a new tap needs its injection.
* The CI sample grew from 12.8 ms and 486 checks to 18.1 ms, 26 intervals and 607 checks, because its data-bit doubles reach long integration 1.

.. list-table:: Before and after
   :header-rows: 1

   * - Scenario
     - Release RTL, tree of commit 2ab7142
     - RTL of 5244d63, this tree
   * - ``fault``
     - 486 passed, 0 failed
     - 607 passed, 0 failed
   * - ``fault_full``
     - 9,143 passed, 0 failed (7,821 flips, 276 memory errors)
     - 9,146 passed, 0 failed (7,821 flips, 276 memory errors)
   * - ``fault_full_2``
     - (none)
     - 810 passed, 4 failed (24 held and load flips, 34 data-bit doubles)
   * - ``fault_events``
     - (none)
     - 492 passed, 0 failed (86 flips)

Taps on the voted triplication
------------------------------

The triplication of commit 9e53b5d made a copy (``tmr_copy``) a bare state register with its hold LUT. It no longer sees its two siblings, and the one vote of a group sits in ``tmr_group`` outside the copies. Every group but the two bank records is voted, so each copy loads new data or the group's vote on every edge, the configuration shadows among them, which were held and scrubbed before. The campaign taps read the sibling copies to tell whether a flip was masked and when the copies agree again, so they could not stay in ``tmr_copy``.

We now bind three register taps into every ``tmr_group`` and every ``cdc_sync_voted`` (the link level crossing and both codecs' epoch crossings), one per copy. Each tap reads the three copies through its ports (``copy_a`` to ``copy_c``, or ``launch_a`` to ``launch_c``), takes its copy's load (``take[i]``, or 1 in a crossing), deposits into ``tmr_a.state`` and its siblings by an upward hierarchical name, and enters the path of its own copy in the registry (``dsp72.u_record0.tmr_b.fault_tap``), so the scenario and the checker find the copies as before. A flip is put back eight edges later only where the copy took no load in between, which leaves only the records. A flip left in place is watched until the copies agree again, as before.

The shadows are now repaired on the next edge, which the specification (Triplicated state) gives for every voted group. The checker's limit for a flip left in a shadow went from 8,192 edges (two scrub periods) to one edge, and the scenario watches a shadow for 64 edges instead of 20,000. The runs below were made on commit bbd8b8e with the testbench of this working tree, on one build (``build/top_f``, 764 s). The machine had a load average of about 17.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Build A
     - Build B
     - Build C
   * - ``default``
     - 369 passed, 0 failed, 1,968 s
     - 369 passed, 0 failed, 307 s
     - not run
   * - ``fault`` (CI sample): 108 register flips, 36 memory injections
     - 580 passed, 0 failed, 1,675 s
     - 580 passed, 0 failed, 260 s
     - 579 passed, 0 failed, 272 s

The times are of the simulation alone. In every ``fault`` run the 51 science packets received (16 product slices among them) were equal to the model, with the store words 24 (flags) and 4 (corrupt) of interval 1 lost, their bins poisoned in long integration 0, and both twiddle double errors marking one frame each. Build C has one check fewer, because the two twiddle double errors now share one marked interval.

Verilator evaluated the decoder function of build A in every cycle, which made its runs six times slower. The final RTL builds the masks as constant wires. A first attempt on build A with the default ``TIME_LIMIT`` of 900 s timed out in both scenarios, and the checker then stopped on the cut last line of the log with an exception, which counts as a failure.

Checker on a bad input: the checker was run again on the ``fault`` log of build A from a copy of ``tests/faults/check_faults.py`` that does not give the model its ``store_lost`` lines. It failed with exit status 1, 577 passed, 3 failed::

    FAIL flags segment 0 flags slice 0 number 1 seq 2: payload byte 192 is ff, expected 00
    FAIL product segment 0 product slice 2 number 0 seq 19: bin offset 0 field I first differs at payload byte 5 (00, expected 01)
    FAIL product segment 0 product slice 6 number 0 seq 28: bin offset 0 field I first differs at payload byte 5 (00, expected 01)

The memory part of the full campaign was run by hand on builds B and C, with the register flips left out by ``+memories_only``, because the full flip list did not fit the time of this change::

    build/top_y/obj/tb_top +scenario=fault_full +memories_only +case_dir=CASE +log=LOG
    python3 tests/top/check_top.py LOG --case CASE --model model --out OUT --simulation-status 0

The run on build B gave 1,418 passed, 24 failed, with 304 memory injections. Two faults of the new scenario code caused them:

* In full mode the sample's store double error was also injected, into corrupt word 1, which already held the full list's single error. Three flipped bits were taken as a single error and miscorrected, so the word was not read as all ones and one uncorrectable count was missing::

      FAIL inject_outcome store_double dsp72.u_corrupt_store word 11 at 3559345 ns: moment_uncorrectable missing
      FAIL flags segment 0 flags slice 0 number 3 seq 6: payload byte 264 is 20, expected ff

* With one interval for each twiddle double error the campaign ran into the testbench's limit of 40 ms of simulated time, before the final counter reads (``time_limit``, ``inject_counter ... not read before and after``, ``flip_housekeeping``).

The fix gives the full mode only its own store words, leaving out the sample's pick, and injects the double errors of both channels in one interval. Build C had them in one interval per pair, and its full run gave 1,405 passed, 26 failed. The store words were right, but the run still reached the 40 ms limit, and the double errors of the two channels, which the full list puts into the same word at the same time, were found in one cycle and counted once (``FAIL inject_outcome twiddle_double fft_v.twiddle1.rom word 300 at 20625782 ns: parity_fft missing``), as the interface specification says they are. The final scenario puts all of them into one interval, two frames apart, one interval instead of ten in full mode and one instead of two in the sample.

The final scenario on build D (``build/top_y`` rebuilt): the sample gave 579 passed, 0 failed (293 s), and the memory part of the full campaign 1,342 passed, 2 failed in 543 s, with 302 memory injections, 50 intervals and 106 science packets equal to the model (40 product slices, store words 5 and 20 and 4 and 11 of interval 3 lost and poisoned as the model gives them, 10 twiddle double errors with 10 frame marks, PARITY_FFT up by its 37 pulses, MOMENT_UNCORRECTABLE by its 46). The run reached its end at 34.3 ms. The two failures are one standby sweep injection of the older list, the count word of bin 4 deposited as the sweep issued it six cycles after an interval start, whose uncorrectable pulse did not come, and the STOKES_UNCORRECTABLE count that lacks it::

    FAIL inject_outcome stokes_double dsp72.g_stokes[4].u_bank1 word 4 at 27366887 ns: stokes_uncorrectable missing (standby)
    FAIL inject_counter STOKES_UNCORRECTABLE rose by 54, 54 pulses probed, 55 expected

The four sweep injections in the cycles before it were each counted. This change does not touch the sweep, and the same kind passed in the sample, but the cause was not found in the time of this change, and the miss stays listed. The full campaign with its 7,821 register flips was not run on this change.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Wall time
     - Result
   * - ``fault`` (CI sample)
     - 18.2 ms, 26 intervals
     - 376 s, beside ``fault_events``
     - 683 passed, 0 failed
   * - ``fault_events``
     - 20.4 ms, four segments, 33 intervals
     - 396 s, beside ``fault``
     - 537 passed, 1 failed (below)
   * - ``fault_full``
     - 34.5 ms, 50 intervals
     - 506 s, beside ``fault_full_2``
     - 9,554 passed, 3 failed (one missed deposit, below)
   * - ``fault_full_2``
     - 36.9 ms, 53 intervals
     - 571 s, beside ``fault_full``
     - 810 passed, 4 failed (store marks, the listed miss)

The first two are ``BUILD=build/top_f SCENARIOS="fault fault_events" bash tests/top/run.sh``, the last two ``BUILD=build/top_f bash tests/faults/run.sh --full``, which also ran ``fault_events`` again, on its own in 315 s, with the same log and result.

The registry now holds 56 triplicated groups of 2,712 bits per copy (168 register taps) and the three deskew copies of 26 bits. The sample flips every copy of every group once (171 flips), all counted once.

.. list-table:: Flips left in place, sample
   :header-rows: 1

   * - Group
     - Form
     - Copies agree again after
     - Count at the flip, after the repair
   * - ``dsp72.u_record0``, copy C, bit 197
     - held
     - 48,581 edges, at the next write of the bank
     - +1, +0
   * - ``dsp72.u_record1``, copy A, bit 196
     - held
     - 48,767 edges, at the next write
     - +1, +0
   * - ``configuration.u_dsp72.u_shadow``, copy B, bit 20
     - voted
     - 1 edge
     - +1, +0
   * - ``configuration.u_dsp96.u_shadow``, copy B, bit 0
     - voted
     - 1 edge
     - +1, +0

The two load flop flips of the sample (record 0 outside the write cycle, record 1 inside it) each left their copy different, were counted once and were repaired by the next write, 47,297 and 98,306 edges later.

In ``fault_full`` every one of the 8,214 register flips was counted once, and every one of the 106 science packets compared (40 product slices, 19 diagnostic slices) matched the model. In ``fault_full_2`` the six flips left in the records were repaired by the next write of their bank after 48,581 to 97,943 edges, the six left in the shadows after one edge, and the twelve load flop flips after 97,887 to 98,304 edges, each counted once and not again. It compared 115 science packets, all of which matched, and failed only on the four store marks of the listed miss::

    FAIL inject_store_mark flag store word 2, interval 13: 32 of 32 dropped bins without a corrupt bit, first 64
    FAIL inject_store_mark corrupt store word 9, interval 14: 62 of 64 dropped bins without a corrupt bit, first 576

A missed deposit in ``fault_full``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One single error of a moment word in flight (stage 3) was never deposited. The request waited its 20 us for the tap and failed, and the pulse and the count it should have caused are missing in turn::

    FAIL fault_applied 5243211.351 target 104 word 96 bit 0
    FAIL inject_outcome moment_single dsp72.g_moment[5].u_bank0 word 96 at 5243211 ns: moment_corrected missing
    FAIL inject_counter MOMENT_CORRECTED rose by 49, 49 pulses probed, 50 expected

The same tap took its five other requests of the run, before and after. The request was made about 100 ns after the flip of bit 6 of ``dsp72.u_record0`` copy C, whose tap puts that flip back on a falling edge eight edges later, at about the same time. We suspected that the two processes meet in one time step of Verilator's event scheduling and that the memory tap misses the trigger, but a small Verilator model of that coincidence (a tap returning from its undo on the falling edge at which another tap is triggered, over every offset) missed no trigger, so the cause is not known. The campaign was not run again with a change. The miss lies in the testbench, not in the design, and the check stays in failing until it is found.

A late product slice in ``fault_events``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every event flip went as expected (110 flips, 63 counted, none of the 47 flips into a domain in reset counted). The one failure is the completeness check of the last segment, after the clock loss::

    FAIL science_arrived segment 3 product slice 0 number 2
    segment 3: 22 intervals started, 202 model packets, 35 received and compared (11 of 167 diagnostic slices, 8 product slices, 15 carried from the segment before, 0 marked intervals)

Long integration 1 of that segment (intervals 3 to 10) sent its eight product slices in intervals 12 to 19, the first 2.4 us after interval 12 started, and every one matched the model. Long integration 2 (intervals 11 to 18) had sent none when the run ended, 2.9 us after interval 21 started, and the checker expects its slice 0 once interval 21 has started. To see whether the slice was lost or late, the scenario was run once more from a copy of the tree (``build/probe_src``, not part of the change) that waits for 20 intervals after the clock loss instead of 18. Slice 0 of long integration 2 then arrived at 20,648 us, 250 us after interval 21 started, and matched the model, and the run gave 562 passed, 0 failed. So the slice is late rather than lost. The specification sends one product slice per interval and asks for M of at least 58 for the products of every long integration to arrive whole (Link budget), while the campaign case runs M = 32. The check stays in as it is, and the scenario was not changed, because where its end should lie is a question for the completeness rule rather than for the taps.

Checker on a bad input
~~~~~~~~~~~~~~~~~~~~~~

The changed shadow limit was seen to fail once. The sample's log was copied with the shadow flip's repair set to two edges (``awk``) and checked again::

    FAIL held_repair configuration.u_dsp72.u_shadow bit 20 at 2945730 ns: copies agree again after 2 edges, with a load (limit 1), count 2, 3 at the flip, 3 after the repair
    682 passed, 1 failed

What went unchecked
~~~~~~~~~~~~~~~~~~~

* The CI build (every scenario side by side) was not run with these taps. Only the four fault scenarios ran.
* The missed deposit of ``fault_full`` above, whose cause is not known.
* The late product slice of ``fault_events`` above, seen arriving only in the longer copy of the scenario.
* ``fault_events`` stays out of CI, because it fails.

Lost requests, an overlapping plan and the list of protected state
--------------------------------------------------------------------

Runs on commit deb242f, whose RTL is that of commit fc9dc29 (twiddle SECDED tables, lost-store marks, voted triplication). Build A is that commit as it stands, build B the same RTL with the testbench of this change. Each build took 21 to 24 minutes beside other builds on four cores, and at most three simulations ran at a time, pinned to two to four cores. The load average was between 18 and 28.

Build A
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Wall time
     - Result
   * - ``fault_full_2`` (``tests/top/run.sh`` with ``BUILD=build/faults/a``)
     - 36.9 ms, 53 intervals
     - 671 s
     - 815 passed, 0 failed
   * - ``fault_full`` (binary run by hand, as ``run.sh`` runs it)
     - 34.5 ms, 50 intervals
     - 530 s, beside the next
     - 9,613 passed, 2 failed
   * - ``fault_full`` with ``+memories_only``
     - 34.5 ms, 50 intervals
     - 518 s
     - 1,341 passed, 3 failed

``fault_full_2`` now passes. The four store marks that failed on commit bbd8b8e are given by the lost-store marking of commit c594e97, and the checker of that commit already gives the model a ``store_lost`` line for every store double, so the flags packet must carry the word as all ones and the products the poison bit on its bins. All 115 science packets matched (44 product slices), and the four data-bit store doubles gave one uncorrectable pulse each.

The missed deposit of ``fault_full`` did not come back on this RTL, so its cause below was found by reading the code that Verilator generated. Both ``fault_full`` runs failed on the standby sweep injection of ``+memories_only``, which is therefore not a matter of the memories part alone. The third failure of the memories run is ``inject_kinds``, because that run leaves the flips out.

Cause of the missed deposit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap takes a request when the named event ``fault_registry::fire`` wakes it. Verilator 5.046 runs a small function each time a process goes back to waiting on that event. The function samples the event's fired flag, clears it, and then should make every process already waiting ready. In our build it places the flag in bit 53 of trigger word 4 and tests bit 21 (``build/faults/a/obj/Vtb_top___024root__1.cpp``)::

    __VTmp[4U] = ((QData)((IData)((vlSymsp->TOP__fault_registry.__PVT__fire.isFired()
                                   << 0x00000015U))) << 0x00000020U);
    vlSymsp->TOP__fault_registry.__PVT__fire.clearFired();
    if ((0x0000000000200000ULL & __VTmp[4U])) {
        vlSelfRef.__VtrigSched_h57c200e3__0.ready(__VeventDescription);

So an event fired in one pass of the active region is lost for every tap when another process goes back to waiting on it later in the same pass. The in-flight request fires from the falling edge of dsp72 on which the moment operation is in stage 3, and the tap of ``dsp72.u_record0`` copy C put its flip back on a falling edge eight edges after it made it. When both fall on the same edge and the record tap runs after the request, it clears the event on its way back to waiting, and the bank tap never wakes. That matches the run on commit bbd8b8e, where the request came about 100 ns after the record flip. The small model made then to look for this placed the event in bit 1 of its trigger word, where the test is right, which is why it missed nothing. Twelve of the 16 functions of this kind in our build test a trigger in the upper half of a 64-bit word in the same wrong way, clock edges among them (see What went unchecked).

The fix is in the testbench:

* Every tap goes back to waiting on the event only after a ``#0``, so it does so in the inactive region, after the active region has taken the event.
* A tap marks the serial number of the request that it takes (``fault_registry::taken``) and takes each serial once.
* ``fault_fire`` waits ``#0`` after firing and fires again, at the same time, while no tap has taken the request, at most four times, and logs ``inject_refire``. A request that is never taken still fails ``fault_applied`` after 20 us.

Cause of the sweep miss
~~~~~~~~~~~~~~~~~~~~~~~

The standby round of the single errors puts one data bit into bins 0, 512 and 1,023 of all five Stokes words of the standby bank. The sweep that starts with the next interval is the one that finds them. The sweep round of the double errors starts at that same interval and puts two check bits into the words that the sweep is issuing, bins 0 to 4 with words 0 to 4. Word 0 of bin 0 then held three flipped bits (data bit 0, check bits 64 and 65), which SECDED takes as a single error and miscorrects::

    inject stokes_single 107 0 000000000000000001 27046951.633 1234 39 0 0 3 0 1 standby
    inject stokes_double 107 0 030000000000000000 27516174.574 1256 40 1 0 3 0 1 sweep_read
    inject stokes_double 115 4 000000000000011000 27516230.133 1256 40 1 0 3 4 1 sweep_read
    inject_pulse stokes_corrected 27516268.747
    inject_pulse stokes_corrected 27516282.636
    inject_pulse stokes_uncorrectable 27516282.636
    ...
    FAIL inject_outcome stokes_double dsp72.g_stokes[4].u_bank1 word 4 at 27516230 ns: stokes_uncorrectable missing (standby)
    FAIL inject_counter STOKES_UNCORRECTABLE rose by 54, 54 pulses probed, 55 expected

Bin 0 gave five corrected pulses, bins 1 to 4 four uncorrectable ones. The checker matches pulses to injections in the order of their windows, so the missing pulse was charged to the count word of bin 4, the last double, which the sweep read correctly. The design did what the specification gives for a three-bit error. The sweep injections now pass over bins 0, 512 and 1,023, and a new check ``inject_plan`` fails a run that injects a SECDED word while an earlier error in it still waits for its reader. On the logs of build A it names the word::

    FAIL inject_plan 223 SECDED injections, 1 onto a word with an error not yet found: stokes_double dsp72.g_stokes[0].u_bank1 word 0 at 27516175 ns on the stokes_single of 27046952 ns

The RTL of the sweep was not changed.

List of protected state
~~~~~~~~~~~~~~~~~~~~~~~

The registry of build A holds 168 register taps on 56 groups (13 lane delay groups of the capture, 22 of configuration, control and science, nine of dsp72, five of the front end, the link level crossing, five of the link manager and eight of the two codecs), the three deskew copies, and 49 protected memories: two tap RAMs, seven delay lines, ten FFT lines, the four coded twiddle tables, the spectrum FIFO, 12 moment and 10 Stokes banks, the flag and corrupt stores and the bin-corrupt map. These are the 57 groups of the RTL, counted again from the ``tmr_group`` and ``cdc_sync_voted`` instances of the source with their generate loops, and every SECDED RAM and parity buffer. The twiddle tables of K 5, 3 and 1 are LUT tables without a code, and the register lines of the FFT carry no parity. The capture FIFO, the tap upload queue and the four FIFOs of the codecs have taps but no parity.

``tests/faults/protected.txt`` now lists these 106 instances and the load flops of the two records, and ``inject_kinds`` checks the list against the registry, the registry against the list, the instance names of the always-protected module types in ``rtl/`` against the list, and, in ``fault_full``, that every listed instance was injected. The last part found one instance that the campaign never reached, on the log of build A::

    FAIL inject_kinds first part: 105 of 106 listed instances reached, none in dsp72.u_live_map (bank)

The bin-corrupt map keeps three copies of each bit in one word and votes on read. ``fault_full`` now flips one copy of one word in each bank, and the checker expects no pulse and no change in any packet.

The dead second branch for ``store_double`` in the checker, its mask helper and ``inject_store_mark``, which no longer received any input since the store doubles went to the model as ``store_lost``, were removed.

After the fixes
~~~~~~~~~~~~~~~

Build B, ``BUILD=build/faults/b SCENARIOS="fault_full fault_full_2 fault" TIME_LIMIT=3000 bash tests/top/run.sh`` pinned to four cores, and ``fault_events`` run from the same binary once ``fault`` had ended:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Build A (as committed)
     - Build B (this change)
     - Wall time B
   * - ``fault`` (CI sample)
     - (not run)
     - 703 passed, 0 failed (171 flips, 41 memory errors, 51 packets compared)
     - 484 s
   * - ``fault_full``
     - 9,613 passed, 2 failed
     - 9,624 passed, 0 failed (8,214 flips, 304 memory errors, 106 packets compared)
     - 902 s
   * - ``fault_full_2``
     - 815 passed, 0 failed
     - 819 passed, 0 failed (24 flips left in place or of load flops, 34 data-bit doubles, 115 packets compared)
     - 967 s
   * - ``fault_events``
     - (not run)
     - 537 passed, 1 failed (110 flips, the late product slice listed above)
     - 526 s

The three wall times of build B ran side by side on four cores of a machine with a load average near 20, so they are longer than those of build A. No request of build B had to be fired again (``0 requests fired again`` in each summary), as expected now that no tap goes back to waiting in the pass in which a request fires. ``fault_full`` reached all 106 listed instances, the two bin-corrupt map flips among them, and the sweep doubles went to bins 1 to 5 and each gave its uncorrectable pulse. The checks added by this change account for the higher counts: four in ``fault_full_2`` (``inject_plan`` and three of ``inject_kinds``), nine in ``fault_full`` (five of them, then the deposit and outcome of the two map flips).

Checkers on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``fault_full`` log of build A (sweep double on a waiting single)
     - ``inject_plan`` fails and names ``dsp72.g_stokes[0].u_bank1`` word 0, 9,616 passed, 4 failed with the new checker
   * - ``fault_full`` log of build A (bin-corrupt map never flipped)
     - ``inject_kinds`` fails: 105 of 106 listed instances reached, none in ``dsp72.u_live_map``
   * - list with an entry that has no tap and without ``links.manager.u_tick`` (``check_protected`` called on a copy of the list)
     - three ``inject_kinds`` failures: the entry without a tap, the tap missing from the list, and ``tmr_group u_tick in spw/link_manager.v`` not in the list
   * - copy of ``rtl/`` with ``u_tick`` renamed ``u_tick_spare``
     - ``inject_kinds`` fails on ``tmr_group u_tick_spare in spw/link_manager.v``
   * - list with a line of one word, and a missing ``rtl/``
     - ``inject_kinds`` fails with the line number, and with ``no RTL source``
   * - ``fault_full`` log of build B with a ``moment_uncorrectable`` pulse added 60 ns after the first map flip (``awk``)
     - ``inject_unexpected`` and ``inject_counter`` fail, 9,622 passed, 2 failed

What went unchecked
~~~~~~~~~~~~~~~~~~~

* The cause of the missed deposit was found in the generated code and the timing of the run on commit bbd8b8e. The miss did not recur on build A, and no run was made that forces the coincidence, so the re-fire path has not been seen to act.
* The same wrong test sits in the functions that Verilator runs before a wait on other triggers in the upper half of a trigger word, clock edges of dsp72, the links and the tap upload among them. A process that waits on such an edge in the pass in which the edge occurs could make the processes already waiting miss it. The testbench outside the taps was not examined for that case.
* ``fault_events`` has its own request code, which does not fire again. Its taps now go back to waiting after a ``#0`` like the others.
* The list of protected state was written from the registry of build A and compared by hand with the RTL instances and their generate loops. The source scan of ``inject_kinds`` covers the module types that are protected wherever they are used. A new memory of another module type, or an ``fft_delay`` or ``fft_twiddle_rom`` instance that changes to a protected form, is found only through the list and the registry.
* The CI build with every scenario and a clean checkout were not run.
