Release 1.0 run
===============

``make release`` (``tools/release.sh``) on commit 7d0ec18, in a clone of the repository made for the run, with ``build`` empty and HOME set to an empty folder. The machine had 15 cores and 47 GB. Besides the release, two place and route runs and the top-level and unit tests of later changes ran at lower priority for parts of the time. Started 13:15 UTC on 2026-12-21.

Stages
------

``build/release/stages.txt`` of the run, in the order the stages ended:

::

    PASS synth 409 s
    PASS test 4590 s
    FAIL top-misses 1436 s
    FAIL unit-misses 23 s
    PASS faults-full 2347 s
    PASS pnr-seeds 9843 s
    PASS fullrate 16527 s
    PASS settings-full 16911 s

The stages after the CI stage ran one after the other at lower priority, and the coverage stage, the first of them, started at 15:02 UTC and had not ended when the session's runs ended, four of its scenarios having reached their time limit (coverage run record, Release 1.0). The stages behind it (``netlist-sim``, ``fourstate``, ``utilization``, ``stats``, ``model``, ``fallback``) and ``multiboot`` were therefore not reached in this run. They were run instead from a second clean clone of commit 7d0ec18, made at 17:19 UTC beside the release, side by side at lower priority, with ``multiboot`` given the s4 bitstream of the release run (section Results). The two stages that failed are the listed misses, and failed on exactly the listed checks:

* ``top-misses``: ``clockloss_slow``, 235 passed, 1 failed, ``FAIL resume_interval segment 1: first interval 15270.2 us, first interval not corrupt 15270.2 us after the clock returned, lock 15000.0 us, budget 8192 us``.
* ``unit-misses``: ``formatter_outage`` 8 passed, 2 failed, and ``event_crossing_cases`` 9 passed, 0 failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Result
   * - ``synth``
     - release
     - netlist sha1 399e096b, pin check 41 ports, 7 clocks, 6 banks, 0 errors
   * - ``test``
     - release
     - 8 stages passed: lint, 48 model tests, pins, unit tests, the 21 top-level scenarios of CI, planted faults (7 caught), synthesis, packing
   * - ``pnr-seeds``
     - release
     - s4, s6 and s7 meet every clock, s5 misses tx100 (94.1 MHz), ``PASS release: the committed seed and 2 of 3 others pass``, s4 bitstream 2,303,241 bytes (place and route run record, Release 1.0)
   * - ``faults-full``
     - release
     - ``fault_full`` 9,625, ``fault_full_2`` 820, ``fault_events`` 542 passed, none failed (fault campaign record, Release 1.0)
   * - ``fullrate``
     - release
     - 4,710 passed, 0 failed, end checks 6 passed, 0 failed, link load mean 61.9%, peak 67.1%, 1,123.6 ms in 16,305 s (full-rate run record, Release 1.0)
   * - ``settings-full``
     - release
     - 5,530 passed, 0 failed, end checks 9 passed, 0 failed, 1,135.9 ms in 16,542 s (below)
   * - ``coverage``
     - release
     - not ended, four scenarios at the 3,600 s limit (coverage run record, Release 1.0)
   * - ``netlist-sim``
     - second clone
     - 94 passed, 0 failed (netlist run record, Release 1.0)
   * - ``fourstate``
     - second clone
     - design 19 passed, 0 failed, undriven copy caught, ``fourstate: PASS``
   * - ``utilization``
     - second clone
     - 62,748 LUT4, 51,180 flip-flops, 162 EBR, 78 multipliers (README)
   * - ``stats``
     - second clone
     - thermal noise 0.2700% against 0.2700% +-20%, pulsed 1,000 of 1,000 (statistics run record, Release 1.0)
   * - ``model``
     - second clone
     - link 5,349,761 states (115 s), write-back taps 353,472, room 33,604, moments 53,950, Stokes 539,446 states, no error, and every variant without a rule gives its counterexample
   * - ``fallback``
     - second clone
     - seeds 1 to 4 pass (tx100 112.3 to 120.3 MHz), bitstream 1,932,361 bytes
   * - ``multiboot``
     - second clone
     - flash check 16 passed, 0 failed, ``build/fallback/flash.bin`` of 16,777,018 bytes

Settings case at full size
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make settings-full`` (case ``tests/cases/top_settings_full.txt``): M from 384 to 192 at interval 3 and back to 384 at 128, L from 128 to 64 committed in interval 100 and taking effect at the long integration that starts at interval 128, SCIENCE_CTRL 7 throughout, 202 intervals. Lines of the end of the run::

    segment 0: 202 intervals started, 1843 model packets, 1442 received and compared (1225 of 1624 diagnostic slices, 16 product slices)
    5530 passed, 0 failed
    pass frames_plan 202 intervals, M off the plan 0:384,3:192,128:384 in none
    pass long_plan long integration 0: model L 128 from interval 0, plan L 128 from interval 0
    pass long_plan long integration 1: model L 64 from interval 128, plan L 64 from interval 128
    pass diagnostic_complete 600 of 600 due diagnostic slices received after intervals of M >= 290
    pass diagnostic_dropped DIAG_DROPPED 375 at the end, 375 of 1600 due slices not received
    pass no_overflow 0 spectrum FIFO or capture errors in the log
    link load over 200 intervals: mean 71.8%, peak 79.4% in interval 127 (325216 of 409608 bit times), specification budget 75.5% (618532 of 819200)
    device time 1135.881 ms in 16542 s of wall time, 0.069 ms per second
    9 passed, 0 failed

Every received packet equals the model, both long integrations' products among them, every interval ran at the M of the plan and each long integration at its L. At M = 192 the diagnostic stream needs more than the link, as the link budget has it for M below 290, so 375 of the due slices were dropped and each was counted in DIAG_DROPPED. The peak load of 79.4% is that of an interval of M = 192, whose 409,608 bit times are half those of the budget's interval of M = 384.

Not checked
-----------

* The release ran the stages of ``tools/release.sh`` and no other check. The bitstreams were not loaded into a device.
* The commits after 7d0ec18 were not part of this run.
* Line coverage of release 1.0 was not measured, so the coverage target stays open for it.
* The stages of the second clone ran from the same commit and the same committed files, but not inside ``tools/release.sh``.
