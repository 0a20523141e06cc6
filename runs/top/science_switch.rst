SCIENCE_CTRL switch scenario
============================

The scenario ``science_switch`` runs the stimulus of the default case at M = 32 and L = 8 and commits SCIENCE_CTRL ten times, each time 15 us after an interval start (early), at 40% of an interval (mid) or 40 us before the next start (before). The landing of each commit is taken from the dsp72 shadow (white-box) and checked against its place.

.. list-table::
   :header-rows: 1

   * - Interval of the landing
     - Place
     - SCIENCE_CTRL
     - What it tests
   * - 2
     - mid
     - 6
     - diagnostics off while slice 0 of interval 1 is on the link
   * - 5
     - early
     - 7
     - diagnostics on
   * - 7
     - before
     - 3
     - flags off just before long integration 1 starts
   * - 10
     - mid
     - 5
     - flags on, and products off while the set of long integration 0 goes out (slice 1 the last seen)
   * - 15
     - before
     - 7
     - products on just before long integration 2 starts, so the set of long integration 1 stays off
   * - 18
     - early
     - 6
     - diagnostics off while the slices of interval 17 are pending
   * - 21
     - before
     - 7
     - diagnostics on
   * - 24
     - early
     - 3
     - flags off
   * - 27
     - mid
     - 6
     - flags on and diagnostics off, so that every diagnostic slice has settled before the counters are read

The checker runs the model with the SCIENCE_CTRL value of the shadow at each interval start, after checking that it is one of the committed sets allowed there. Every science packet must then equal the model's, a packet that the model does not give fails, and every flags packet and product slice due must arrive. FLAGS_DROPPED, DIAG_DROPPED and PRODUCTS_DROPPED are read 200 us into interval 30. For each of them, the packets of the model whose drop point came before the read must be the arrived ones plus the count. The drop point is the second interval start after the packet's interval for flags and diagnostic slices, and the start of the long integration after the next one for product slices (interface specification, section Meeting requests). Every run of intervals with diagnostics on must deliver at least one slice.

Results
-------

The runs used Verilator 5.046 on the shared machine, one scenario per core, with the scenario and checker of commit d388cbb. The run on the copy of ``rtl/`` was made before two comment lines of the scenario were corrected. The command was::

    nice -n 15 env BUILD=build/top_tb SCENARIOS="default settings swap_m8 science_switch" bash tests/top/run.sh

The scenario simulates 23.6 ms of device time in 442 s (404 s in an earlier run of the same code). The Verilator build took about 13 minutes where the testbench had changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``science_switch``, committed RTL (release 1.0, commit 7d0ec18)
     - 390 passed, 24 failed
   * - ``science_switch``, copy of ``rtl/`` whose formatter takes the enables of each interval at its bank swap and keeps pending packets when a bit falls (``RTL_ROOT``, not committed)
     - 409 passed, 0 failed
   * - ``default``, ``settings``, ``swap_m8``, committed RTL
     - 376, 352 and 131 passed, 0 failed, the same counts as with the checker before the scenario
   * - the log of the run on the copy, checked against a copy of the model that gates each interval by the SCIENCE_CTRL of the interval after it
     - 400 passed, 17 failed
   * - the same log with one received diagnostic slice deleted
     - 404 passed, 2 failed (``drop_count_diagnostic`` 12 arrived and 163 counted of 176, and the sequence number of the next packet)

On the committed RTL the formatter applies SCIENCE_CTRL when the commit lands, which is a listed known issue. The failures are the ones that this predicts:

* ``diagnostic_expected`` (3): the slices of intervals 4 and 5 and of interval 21 were sent, because diagnostics came on in interval 5 and just before interval 22 while the model gives them to intervals 6 and 22 on.
* ``flags_expected`` (2): the flags of intervals 10 and 27, for the same reason.
* ``product_expected`` (8): all eight slices of long integration 1, whose last interval (15) had products off.
* ``science_arrived`` (8): the flags of intervals 7, 23 and 24, which the formatter had not yet written when the bit fell, and slices 3 to 7 of long integration 0.
* ``drop_count_flags``, ``drop_count_diagnostic`` and ``drop_count_product`` (1 each): 23 flags packets due, 20 arrived and 0 counted; 176 diagnostic slices due, 10 arrived and 140 counted; 8 product slices due, 3 arrived and 0 counted. The pending packets that were cleared when a bit fell were never counted.

With the fix (SCIENCE_CTRL recorded with each interval's set, design review row S1) the scenario gives 409 passed, 0 failed on commit 0135142, in the top-level run of the merge and in its clean-clone CI run, where it now runs.

Where the documents are silent
------------------------------

* The interface specification (Configuration) applies the set at the next interval start, but it does not say which interval's SCIENCE_CTRL gates a packet that is written during the interval after its own. We took the bit of the packet's own interval for flags and diagnostic slices, and the bit of the last interval of the long integration for its product set, as the model does (Bit-exact model, Packet sequence). So a set whose slices are still going out when products are switched off is sent whole, and a set that ended with products off is not sent when they are switched on before its slices would start.
* Whether packets left unsent because a stream is off count as dropped is not stated. We count only packets that the model gives, so a packet of an interval with its bit clear is neither sent nor counted, and a pending packet of an interval with its bit set must arrive or be counted.
* Nothing in the documents bounds the diagnostic slices that arrive at M = 32. The rule that every run of intervals with diagnostics on delivers one slice is the testbench's own.
