Planted faults
==============

The fault table was drawn once with seed 20261220 (six rows, one per file, one of them in the constraints) and committed before the first run. ``python3 tools/plant.py run`` applies each fault to a copy of the tree and runs the check that covers its file.

First run
---------

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - 1, ``fft_stage.v`` line 131, ``==`` to ``!=``
     - ``tests/fft/run.sh``
     - caught
   * - 2, ``pfb_filter.v`` line 14, constant plus one
     - ``tests/pfb/run.sh``
     - caught
   * - 3, ``register_file.v`` line 229, constant plus one
     - ``tests/ctrl/run.sh``
     - caught
   * - 4, ``cdc_async_fifo.v`` line 49, constant plus one (storage one bit narrower)
     - ``tests/cdc/run.sh``
     - missed
   * - 5, ``rfi_top.lpf`` line 71, LOCATE of ``spw_red_din`` dropped
     - ``flow/pins.py check``
     - caught
   * - 6, ``model/rfimodel/fft.py`` line 48, constant plus one
     - ``pytest tests/model``
     - caught

The runner ended ``5 passed, 1 failed`` and exited 1.

Cause and fix
-------------

The FIFO testbench wrote a plain count as data, and the count never reached 2^15 in a run, so the top bit of the 16-bit word was never exercised. The data word is now a scrambled count in which every bit toggles, and the read side compares against the same function. Fault 4 is caught with the new testbench (``1 passed, 0 failed`` for ``plant.py run 4``), and the FIFO tests still end ``72 passed, 0 failed``.

Second run
----------

The first CI dry run from a clean clone (commit 803ac8a) ended ``5 passed, 1 failed`` in the planted stage. Fault 2 found its line gone, because ``pfb_filter.v`` had been rewritten for the registered multipliers. Row 2 is kept in the table as gone, and a new draw with seed 20261221 added row 7 (``pfb_filter.v``) and row 8 (``link_manager.v``, which had no row). ``plant.py run 7 8`` ended ``2 passed, 0 failed``.

Lines moved
-----------

The reset replicas (commit 667fa0c) moved the lines of faults 1 and 4, and the clean-clone CI run of commit 3e90af4 failed the stage on them (``line gone, update the table``, 5 passed, 2 failed). Their rows now point at ``fft_stage.v`` line 134 and ``cdc_async_fifo.v`` line 55, with the original text unchanged, and ``python3 tools/plant.py run`` gives 7 caught, 0 missed, 1 listed without a run (7 passed, 0 failed).
