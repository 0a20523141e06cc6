Release 1.0 run
===============

``make release`` (``tools/release.sh``) on commit 7d0ec18, in a clone of the repository made for the run, with ``build`` empty and HOME set to an empty folder. The machine had 15 cores and 47 GB. Besides the release, two place and route runs and the top-level and unit tests of later changes ran at lower priority for parts of the time. Started 13:15 UTC on 2026-12-21.

Stages
------

``build/release/stages.txt`` of the run, in the order the stages ended:

::

@STAGES@

Every stage ran. The two that failed are the listed misses, and failed on exactly the listed checks:

* ``top-misses``: ``clockloss_slow``, 235 passed, 1 failed, ``FAIL resume_interval segment 1: first interval 15270.2 us, first interval not corrupt 15270.2 us after the clock returned, lock 15000.0 us, budget 8192 us``.
* ``unit-misses``: ``formatter_outage`` 8 passed, 2 failed, and ``event_crossing_cases`` 9 passed, 0 failed.

Results
-------

@RESULTS@

Not checked
-----------

* The release ran the stages of ``tools/release.sh`` and no other check. The bitstreams were not loaded into a device.
* The commits after 7d0ec18 were not part of this run.
