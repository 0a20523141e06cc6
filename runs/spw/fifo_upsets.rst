FIFO pointer upsets
===================

A single flip of bit 3 of ``wr_bin`` in the nominal codec's token FIFO, made while the FIFO was empty, left the FIFO full for good. No received character reached tx100, commands on the nominal link got no reply, and the link never reached Run again. Only a tx100 reset cleared it. The same holds for every FIFO whose pointers are single copies, and the runs below cover the mend in each of them.

Cause and fix
-------------

``cdc_async_fifo`` held ``wr_bin``, ``wr_gray`` and the read-side pointers in single copies that only a reset of the crossing restores, and the token FIFO was reset with tx100 only. Each side of the FIFO now checks on every edge that its Gray register is the code of its binary one and that its pointer and the far pointer it sees are at most DEPTH apart. A failed check sets a flop that enters the existing reset bridge, so the FIFO restarts empty as for a reset. The token FIFO is also reset at every entry to ErrorReset, and in Run a closed token FIFO is taken as a credit error, so the link restarts with fresh credit counts.

``packet_fifo`` moved its commit and release pointers a whole packet at a time, so their Gray codes changed in several bits at once. A counter now follows each of them one step per cycle, and its Gray code crosses. Each side checks its Gray codes, the order of its pointers, the write pointer against the commit between packets, the fetch distance against its queue, the queue count and a parity bit on the release pointer, and restarts the FIFO on a failure. A top-bit flip of ``wr_ptr`` between packets was found only once that last test was added: the control FIFO's ``wr_ptr`` was then exactly DEPTH ahead of the release and ``wr_free`` stayed at zero, which the order checks alone accept.

The receive buffer of each codec outlives link restarts. Its count is now checked against head and tail, and a mismatch empties it and restarts the link. The received-packet crossing's restart drops the rest of a cut packet in tx100 and gives the reader an EEP in ctrl25.

The tap word queue carries settings. An old word taken again, or a queued word lost, would change a tap without a report, so its pointers and their crossings are triplicated (``cdc_async_fifo_voted``), together with the bit that sends a word to V after H. The configuration channels could lose a set or its acknowledge to one upset of a handshake's request flop, which left COMMIT pending and every later COMMIT busy. They now send the set again until its number is acknowledged.

Unit runs
---------

Seed 7 unless given. Logs in ``build/spw/cdc``, ``build/spw/sim`` and ``build/ctrl/sim``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``tb_fifo_upset``, ``cdc_async_fifo`` depth 8, 240 trials
     - 0 passed, 2 failed, no read after ``wr_bin`` bit 3 flipped while empty (trial 37), 0 restarts
     - 2 passed, 0 failed, 205 restarts
   * - the same with the registered full flag
     - not run
     - 2 passed, 0 failed, 177 restarts
   * - ``tb_fifo_upset``, ``cdc_async_fifo_voted`` depth 2 and 8
     - (new module)
     - 3 passed, 0 failed each, 168 corrections
   * - ``tests/cdc/run.sh``, seeds 1 to 12
     - 
     - 0 failed on every seed
   * - ``tb_spw_links``, token FIFO case alone (``wr_bin`` bit 3 of the nominal token FIFO, empty)
     - 3 passed, 2 failed (no link error, command lost)
     - 5 passed, 0 failed
   * - ``tests/spw/run.sh``
     - 97 passed, 0 failed (without the upset cases)
     - 102 passed, 0 failed
   * - ``tb_config_link`` with a dropped set and a dropped acknowledge
     - 'settles' and 'dsp72 set equals committed set' failed, later COMMITs busy, the bench stalled and was stopped
     - 560 passed, 0 failed
   * - ``tests/ctrl/run.sh``
     - 2,764 passed, 0 failed (without the upset cases)
     - 2,784 passed, 0 failed

Mutations that the new checks catch: the distance check of ``cdc_async_fifo`` removed (``tb_fifo_upset`` 1 passed, 1 failed on seeds 7, 1 and 2), the vote of ``tmr_group`` replaced by copy A (``tb_fifo_upset`` voted, 2 passed, 1 failed), the tap queue's read pointer taken from copy A (``tb_config_link`` 559 passed, 1 failed). ``flow/check_crossings.py`` before its change classified the voted pointer synchronizers as level synchronizers and bounded ``configuration.u_tap_queue.rd_ptr_to_wr.u_sync`` at 30.03 ns instead of 7.81 ns.

Timing out of context
---------------------

All with ``nextpnr-ecp5 --out-of-context --placer static`` on the loaded machine.

.. list-table:: Link unit, ``tests/spw/ooc.sh``, tx100 against 133 MHz
   :header-rows: 1

   * - Seed
     - Before (75283e0)
     - Faults into the state machine
     - Faults as credit errors
     - After
   * - 1
     - 144.68
     - 127.52
     - 126.37
     - 140.27
   * - 2
     - 140.63
     - 129.72
     - 132.98
     - 140.90
   * - 3
     - 129.50 (link unit note)
     - not run
     - not run
     - 133.23
   * - 4
     - 143.49 (link unit note)
     - not run
     - not run
     - 138.95

The first form fed the closed token FIFO and the buffer fault into the state machine's Run terms, and its worst path ran from the vote of the nominal link state through eight LUT levels into its own copies (7.84 ns on seed 1). The second took them as credit errors, and its worst path ran from the vote of the redundant link state through the transmitter's load decision into the credit group (7.91 ns on seed 1), a path the change did not touch. Both had every order check on the read side of ``packet_fifo``. Dropping the two that the Gray, parity and fetch checks already cover (release pointer against its counter, read pointer against the release) removed two 15-bit and two 12-bit subtractors from tx100 and gave the last column. The other clocks pass on every seed (sci_clk 130.17 to 157.60 MHz, ctrl_clk 131.37 to 145.39 MHz, rx 76.85 to 105.13 MHz against 96, 33.3 and 67 MHz). The link unit grows from 2,637 to 2,991 LUT4, 250 to 352 CCU2C and 1,722 to 1,866 flip-flops.

.. list-table:: Other units, seed 1
   :header-rows: 1

   * - Unit
     - Clocks (MHz)
     - Before
     - After
   * - ``config_link``, ``tests/ctrl/ooc.sh``
     - ctrl25 33.3, dsp96 128, dsp72 96
     - 223.9, 195.8, 149.1
     - 165.1, 178.1, 150.4
   * - ``cdc_async_fifo`` as ``spectrum_fifo`` (90 bits, depth 512, registered full)
     - write 128, read 96
     - 139.0, 148.1
     - 150.3, 139.3
   * - ``cdc_async_fifo`` as ``capture_fifo`` (36 bits, depth 16)
     - write 128, read 128
     - 206.9, 174.0
     - 198.7, 177.0

``config_link`` takes 1,699 LUT4 and 1,430 flip-flops against 1,665 and 1,389.

The routed link unit passes ``flow/check_crossings.py --unit links.`` (60 passed, 0 failed), with the check flags inside the reset bridge crossings. The routed ``config_link`` passes ``--unit configuration.`` except the two control-reset rows whose source is an input port out of context (42 passed, 2 failed, the same as before the change). With ``flow/tmr_regions.py`` (``TMR_PREFIX=configuration.``) the copies of the new groups land in their regions, three tiles apart, and ``flow/check_tmr_netlist.py`` gives 12 passed, 0 failed.

Not run
-------

The whole image was not synthesized, placed or routed with these changes, so the crossing, region and netlist checks of the image and its timing are still to be run. The fault campaign was not extended here.
