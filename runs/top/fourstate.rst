Four-state run record
=====================

``tests/fourstate/run.sh`` runs ``rfi_top`` in Icarus Verilog 13.0 (``-g2012``) with ``tests/sim_models/ecp5_models.v``. Icarus starts every variable at X and has no X randomization, so any output that depends on a register without a reset or initial value stays unknown. ``tests/fourstate/tb_fourstate.sv`` drives the oscillator, releases ``ext_reset_n`` at 2 us, starts a 96 MHz ADC clock at 5 us with frame and lanes from an LFSR, and crosses the two links over (nominal output into the redundant input and back), so both links start against each other without a node model. From 100 ns after the release to 400 us it records the first X or Z on each of the 19 control outputs: both links' data and strobe, the ADC and housekeeping SPI, ``adc_reset``, ``adc_powerdown``, ``status[3:0]``, ``wdog_kick``, ``reboot_request`` and ``image_fallback``.

The script then runs the same testbench on a copy of ``rtl/`` in which the ``cs_n`` port of the housekeeping SPI master is left open, so ``hk_spi_cs_n`` is undriven, and fails unless that run fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - design, working tree of 23:32 UTC
     - 19 passed, 0 failed
     - 102 s for 400 us
   * - copy with ``hk_spi_cs_n`` undriven
     - 18 passed, 1 failed
     - about 100 s
   * - design, working tree of 20:10 UTC, checked from 38 us after the release
     - 19 passed, 0 failed
     - 201 s

Lines of the two runs of 23:32::

    fourstate: checking from 2.100 us (ext_reset_n released at 2.000 us) to 400.000 us
    pass spw_nom_dout known, 17975 changes
    pass hk_spi_sclk known, 96 changes
    design: 19 passed, 0 failed
    FAIL hk_spi_cs_n unknown at 2.100 us
    undriven: 18 passed, 1 failed
    fourstate: PASS

A run that checked from 100 ns, while ``ext_reset_n`` was still low, also found no unknown output (19 passed up to 20 us), so the outputs are known from the first reset edges on.

Release 1.0
~~~~~~~~~~~

``make fourstate`` on commit 7d0ec18, in the second clean clone of the release record: the design 19 passed, 0 failed from 2.1 us to 400 us (358 s), and the copy with ``hk_spi_cs_n`` undriven 18 passed, 1 failed (``FAIL hk_spi_cs_n unknown at 2.100 us``), so the script printed ``fourstate: PASS``.

Not covered
-----------

* The lanes carry no training pattern, so training never completes, ``status[3]`` stays low and no sample reaches the filter bank. Icarus does not parse ``tests/top/adc_model.sv`` (the initializer of ``lane_shift``), and no command reaches the processor, so no science packet leaves. An X that reaches the links only through the data path or a configured interval is therefore not looked for.
* ``wdog_kick``, ``status[1]``, ``status[3]`` and ``adc_powerdown`` did not change within 400 us. They are known, but their toggling is not shown.
