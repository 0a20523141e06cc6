Crossing check runs
===================

The crossing check (``flow/check_crossings.py``) was rewritten after it failed four listed crossings on the routed whole image ``fp-heap-none-s1`` (floorplan run record). It now finds crossings in the routed netlist itself, and the RTL was changed where the new check found a crossing that a glitch could pass. All runs used nextpnr-ecp5 0.11.1 and Yosys 0.69 and wrote into ``build/flowx``.

Causes and fixes
----------------

The PLL lock synchronizer had no launching clock, because a PLL's ``LOCK`` output is no clocked source, so no path into it was timed. The check now treats it as a source without a clock and bounds the settling path of the synchronizer instead (first flop to second flop within one ctrl25 period, no logic between them). On ``fp-heap-none-s1`` that path leaves 39.11 ns of the 40 ns period to settle.

Two reset synchronizers were not found by name because Yosys had merged them with identical ones. ``keep`` on the registers of ``cdc_sync`` did not prevent that either (a two-instance test gave one flop pair). ``keep`` on the processes of ``cdc_sync``, ``reset_sync`` and the new ``cdc_sync_launch`` does. In a synthesis of the committed tree with these changes (``build/flowx/top/rfi_top.json``, 11 min 50 s on a loaded machine) every listed instance is present, including both ``src_reset_to_dst`` and the redundant ``ctrl_reset_to_tx``. The netlist has 188 flops from ``reset_sync`` and 530 from ``cdc_sync``, against 60 and 462 in the older netlist of ``fp-heap-none-s1``, so the merges had been saving about 130 flops.

While reading the report format we found that nextpnr names the launching clock of a net's first arrival only (the ``event`` of a ``detailed_net_timings`` entry), and each endpoint can carry one arrival per launching clock. The old check took that one event as the launch of every endpoint of the net. The new one takes the launching domains from the netlist and bounds each input by its largest arrival.

The new check also requires every synchronizer input to come from a single flop. On ``fp-heap-none-s1`` three failed: ``link_level_cross`` and both ``epoch_to_rx`` were fed from vote LUTs of the triplicated link state. The epoch now leaves tx100 from a flop in ``spw_codec`` (``epoch_launch``), and the link levels cross through ``cdc_sync_launch``, which registers them in tx100 first.

FIFO storage is now bounded per FIFO against the latency of its pointer synchronizer (clock-domain crossing note, section FIFO storage).

Results
-------

.. list-table:: ``fp-heap-none-s1`` (older netlist and RTL), before and after the rewrite
   :header-rows: 1

   * - Check
     - Result
     - Failures
   * - old script
     - 208 passed, 4 failed
     - ``clocks.lock_sync`` not timed, both ``src_reset_to_dst`` and the redundant ``ctrl_reset_to_tx`` merged
   * - new script
     - 231 passed, 10 failed
     - three synchronizers fed from votes, two merged reset flops without a name (``configuration.u_dsp72.loaded_next_...`` and ``fft_reset_...``, LSR from ctrl25), both ``src_reset_to_dst`` and the redundant ``ctrl_reset_to_tx`` merged, ``spectrum_lost_cross`` and ``lane_delay_cross`` added to the RTL after that netlist

On the same run the nine FIFOs were bounded with margins between 7.07 ns (``capture_fifo``, storage 3.39 ns against 10.46 ns) and 37.5 ns, the smallest margin of the other crossings was 1.34 ns (``links.nominal.packet_crossing.rd_bridge``, 6.16 ns against 7.50 ns), and the shortest settling time was 8.03 ns (``configuration.active_to_dsp96``).

The fallback image is built from the changed RTL and was routed on seeds 1 to 4 (fallback run record). ``check_crossings.py --image fallback`` gave 121 passed, 0 failed on each seed:

.. list-table:: Fallback image, new RTL
   :header-rows: 1

   * - Seed
     - Smallest margin (ns)
     - Smallest storage margin (ns)
     - Shortest settling time (ns)
   * - 1
     - 3.56 (``links.nominal.packet_crossing.rd_bridge``)
     - 7.47 (``links.nominal.token_fifo``)
     - 8.40
   * - 2
     - 3.81 (``links.control_fifo.rd_bridge``)
     - 7.40 (``links.redundant.token_fifo``)
     - 8.61
   * - 3
     - 4.07 (``links.science_fifo.rd_bridge``)
     - 7.40 (``links.redundant.token_fifo``)
     - 8.61
   * - 4
     - 4.42 (``links.nominal.packet_crossing.rd_bridge``)
     - 7.53 (``links.nominal.token_fifo``)
     - 8.43

Checks seen to fail
-------------------

A copy of the seed 1 report of the fallback with the arrival at ``links.nominal.receiver.epoch_to_rx.meta`` raised to 12 ns::

    links.nominal.receiver.epoch_to_rx                   sync    $glbnet$tx100_clk -> $glbnet    1   12.00           7.50  19.18
    FAIL links.nominal.receiver.epoch_to_rx: 12.00 ns over the bound of 7.50 ns
    120 passed, 1 failed

The script exited with 1. ``tests/floorplan/test_checks.py`` builds synthetic netlists and reports for each failure rule (Gray bit, handshake word and level over their bounds, a level fed by logic of two flops, an unlisted crossing, FIFO storage over the pointer latency, a late second flop after a PLL lock, a cell without a timing role, a hold violation, a report of another netlist, a listed crossing missing, a report without detailed timing) and, with the eleven tests of the triplication check, gave 25 passed, 0 failed, every failing case exiting 1.

The unit testbench of ``rtl/cdc`` checks that a short pulse around a destination edge does not pass ``cdc_sync_launch``. With the launch flop bypassed in a copy of the module it gave 60 passed, 12 failed (``tests/cdc/run.sh`` with seed 7).

Whole image with the changed RTL
--------------------------------

To try the check on the changed RTL, the synthesized netlist above was placed with HeAP and routed on seed 1 (``--timing-allow-fail``, no regions, a test input for the check and not a timing run, ``build/flowx/pnr``). With router2 the run came down to 428 overused wires at iteration 37 and then diverged, to 8,134 at iteration 70 after 59 min, and was stopped. A second run with router1 on seed 2 still had 8,716 arcs to route after 66 min of routing, with the count rising again, and was stopped. With router1 on seed 1 (``n-router1-s1``) it routed in 72 min in all, 2,865 s of it routing, and gave dsp96 86.71 MHz (fails 96), dsp72 86.63, tx100 113.62, adc 145.71, ctrl25 76.86 and the receive clocks 104.14 and 107.87 MHz.

The crossing check on ``n-router1-s1`` gave 334 passed, 3 failed. Every crossing that failed on ``fp-heap-none-s1`` passes: the lock synchronizer leaves 38.61 ns to settle, both ``src_reset_to_dst`` (three bits each) and both ``ctrl_reset_to_tx`` are found and bounded, and ``link_level_cross`` and both ``epoch_to_rx`` are fed from single flops. The netlist scan found no crossing outside the list. The three failures are:

::

    FAIL links.control_fifo.rd_bridge: 8.28 ns over the bound of 7.50 ns
    FAIL links.control_fifo.wr_bridge: 8.51 ns over the bound of 7.50 ns
    FAIL lane_delay_cross (lane delays): not found in the netlist

The reset bridges of the control packet FIFO take ctrl25's reset into tx100 and back through the OR of both resets. They are below the 10 ns of the smaller period, but over the 7.5 ns that the link unit's table sets for its crossings at the unit's 133 MHz aim. ``lane_delay_cross`` came into ``rfi_top`` after this netlist was synthesized, so it is listed but absent here.

All nine FIFOs were inside the pointer latency (``capture_fifo`` 2.75 ns against 10.46 ns, ``spectrum_fifo`` 4.85 ns against 14.09 ns, the smallest margin 6.95 ns on ``links.redundant.token_fifo``). ``check_crossings.py --hold`` gave a smallest hold slack of 0.462 ns (dsp96, an EBR address input), and 0.471 ns at flops in every clock.

Release runs
------------

Since commit 667fa0c every reset bridge takes both of its resets through a ``reset_replica`` of its own, and since 2ab7142 every domain synchronizer takes the ctrl25 reset the same way (clock and reset plan, reset distribution). Before, Yosys merged the OR gates of all bridges with the same two resets into one, and the merged gate and the domain reset were routed across the die: ten bridges failed on k1 (place and route run record). On the release run t1 (netlist of commit 2ab7142, seed 1) the check gives 355 passed, 0 failed, with every reset bridge at 0.8 to 6.0 ns against its bound, and ``--hold`` 19 passed, 0 failed, with a smallest slack of 0.372 ns (dsp96, an EBR address input in stage 5 of the FFT).

Not checked
-----------

* The changed RTL was routed once, on one seed, without the regions of the triplicated copies and with ``--timing-allow-fail``. The whole-image runs that followed are in the place and route run record.
* The two reset bridges of the control packet FIFO named above pass on t1 (replicas), but they were not checked against the link unit's 7.5 ns out of context again.
* The write time of an EBR across its ports is not in the timing database. The check takes the clock-to-output delay of port A (4.85 ns) as that time, which is assumed.
* The allowance of 0.5 ns for clock skew within one network is assumed. nextpnr gives the ECP5 global clocks no routed delay, so no figure from the tools exists.
* No failure rate is computed for any synchronizer, because we have no settling constants for the ECP5 flip-flop.
* The two added flops in the link unit (``epoch_launch`` and the launch register of the link levels) are single copies. An upset in one lasts a single tx100 cycle, because it is reloaded from the vote on the next edge, but the receive domain can sample it, so such an upset is not masked.
