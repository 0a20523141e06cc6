Control units, out-of-context runs
==================================

``tests/ctrl/ooc.sh UNIT SEED`` synthesizes one unit with ``synth_ecp5 -nowidelut`` and places and routes it with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static``, a clock constraint per domain from a pre-pack script. The targets are a third above the clocks: 33.3 MHz for ctrl25, 96 MHz for dsp72 and 128 MHz for dsp96.

First runs
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed
     - Fmax (MHz)
     - LUT4
     - FF
     - EBR
   * - ``control_unit``
     - 1
     - 92.02
     - 8,358
     - 3,452
     - 0
   * - ``control_unit``
     - 2
     - 83.89
     - 8,358
     - 3,452
     - 0
   * - ``formatter``
     - 1
     - 144.59
     - 639
     - 289
     - 0
   * - ``formatter``
     - 2
     - 143.99
     - 639
     - 289
     - 0
   * - ``config_link`` (ctrl, dsp96, dsp72)
     - 1
     - 203.21, 197.98, 145.18
     - 2,147
     - 1,321
     - 0, 20 RAMW
   * - ``config_link`` (ctrl, dsp96, dsp72)
     - 2
     - 236.02, 189.90, 149.88
     - 2,147
     - 1,321
     - 0, 20 RAMW

LUT4 is nextpnr's TRELLIS_COMB count, which includes the carry cells (278 CCU2C in ``control_unit``). Report lines of seed 1::

    control_unit  Info: Max frequency for clock 'clk': 92.02 MHz (PASS at 33.30 MHz)
    control_unit  Info:   TRELLIS_COMB:    8358/  83640     9%
    formatter     Info: Max frequency for clock 'clk': 144.59 MHz (PASS at 96.01 MHz)
    config_link   Info: Max frequency for clock 'dsp72_clk': 145.18 MHz (PASS at 96.01 MHz)

The critical path of ``control_unit`` runs from the decoder's ``bus_addr`` through the address decode and range checks into the load of a staged copy (10.87 ns). The formatter's runs from ``bank_swap`` through the abort decision to the enable of the header register (6.92 ns). Every unit meets its target with more than 50% margin, so nothing was changed for timing.

The correction flags of the copy groups were weighed by a Yosys run of ``control_unit`` with the flag tied low: 6,775 LUT4 against 7,652 with it (Yosys counts, before packing), so the flags cost 877 LUT4.

SK constants widened to 20 bits
-------------------------------

The four SK registers grew from 18 to 20 bits, which adds 8 bits to the staged and committed sets (211 each) and to the dsp72 shadow (214 with its flags). Both units were synthesized again and placed on seeds 1 and 2. The defaults now come from the generated ``rtl/ctrl/register_defaults.vh``, so ``ooc.sh`` passes ``-I`` to ``read_verilog``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed
     - Fmax before (MHz)
     - Fmax after (MHz)
     - LUT4 before, after
     - FF before, after
   * - ``control_unit``
     - 1
     - 92.02
     - 90.79
     - 8,358, 8,465
     - 3,452, 3,500
   * - ``control_unit``
     - 2
     - 83.89
     - 89.62
     - 8,358, 8,465
     - 3,452, 3,500
   * - ``config_link`` (ctrl, dsp96, dsp72)
     - 1
     - 203.21, 197.98, 145.18
     - 218.39, 183.49, 148.81
     - 2,147, 2,214
     - 1,321, 1,361
   * - ``config_link`` (ctrl, dsp96, dsp72)
     - 2
     - 236.02, 189.90, 149.88
     - 202.10, 178.73, 152.32
     - 2,147, 2,214
     - 1,321, 1,361

The flip-flop counts grew by the expected amounts: 48 in ``control_unit`` (8 bits in two groups of three copies) and 40 in ``config_link`` (24 in the shadow copies, 16 in the handshake's held and delivered words). Report lines of seed 1::

    control_unit  Info: Max frequency for clock 'clk': 90.79 MHz (PASS at 33.30 MHz)
    control_unit  Info:   TRELLIS_COMB:    8465/  83640    10%
    config_link   Info: Max frequency for clock 'dsp72_clk': 148.81 MHz (PASS at 96.01 MHz)

The critical path of ``control_unit`` still runs from ``bus_addr`` through the address compare (a carry chain) into the load of a protected copy, now of ``u_control`` (11.02 ns). ``check_tmr.py`` on the new netlists::

    u_dsp72.u_shadow: 3 copies of 214 flip-flops
    u_registers.u_committed: 3 copies of 211 flip-flops
    u_registers.u_staged: 3 copies of 211 flip-flops
    5 passed, 0 failed          (each netlist)

The formatter was not changed and was not run again.

Defaults from the model and the new checks
------------------------------------------

``tools/gen_register_defaults.py`` wrote ``rtl/ctrl/register_defaults.vh`` from ``model/rfimodel/defaults.py`` after the model moved SK_HIGH_BIN0 from the clamped 262,143 to 263,178, the a_hi0 of the threshold derivation with the 20-bit field. The other three SK values did not change (114,648, 156,239 and 158,661). ``tests/ctrl/run.sh`` then gave::

    register_defaults: 11 passed, 0 failed
    lint: clean
    tb_register_file: 359 passed, 0 failed
    tb_config_link: 540 passed, 0 failed
    tb_command_decoder: 277 passed, 0 failed
    tb_event_crossing: 80 passed, 0 failed
    tb_formatter: 51 passed, 0 failed
    check_formatter: 691 passed, 0 failed
    2010 passed, 0 failed          (21 s from an empty build/ctrl/sim)

Each new check was run once on a copy of the RTL with one line changed (``RTL`` and ``OUT`` pointing at ``build/ctrl/mutant``), and each failed.

.. list-table::
   :header-rows: 1

   * - Changed line
     - Result
   * - ``event_crossing``: ``&& owed != {COUNT{1'b1}}`` removed from the count-up condition
     - ``tb_event_crossing`` 78 passed, 2 failed, "overflowing burst delivers the full count" at both clock ratios
   * - ``event_crossing``: ``take && !src_pulse`` made ``take``
     - ``tb_event_crossing`` 52 passed, 28 failed, first at "burst within the count delivered whole"
   * - ``register_file``: SK range back to ``value[31:18] == 14'd0``
     - ``tb_register_file`` 349 passed, 10 failed (``write 010c <- 000fffff: status 03``), ``tb_config_link`` 501 passed, 39 failed
   * - ``register_defaults.vh``: SK_HIGH_BIN0 left at ``20'h3FFFF``
     - defaults check 9 passed, 2 failed, ``tb_register_file`` 354 passed, 5 failed, ``tb_config_link`` 511 passed, 29 failed
   * - ``config_link``: SK_LOW_BIN0 and SK_HIGH_BIN0 swapped in the shadow defaults
     - ``tb_config_link`` 539 passed, 1 failed, "dsp72 shadow holds the model defaults"

The fourth row is the state of the tree between the model update and the regeneration, so the check catches a model change that was not carried into the RTL.

Copies kept through synthesis
-----------------------------

The first ``config_link`` netlist was checked with ``tests/ctrl/check_tmr.py``, which finds every cell ending in ``tmr_a`` and requires ``tmr_b`` and ``tmr_c`` beside it with the same flip-flop count::

    u_dsp72.u_shadow: 3 copies of 206 flip-flops
    u_dsp72.u_source: 3 copies of 5 flip-flops
    u_dsp96.u_shadow: 3 copies of 17 flip-flops
    u_dsp96.u_source: 3 copies of 5 flip-flops
    u_number: 3 copies of 4 flip-flops
    5 passed, 0 failed

A copy of the RTL without ``keep_hierarchy`` on ``tmr_copy`` synthesized to 842 flip-flops instead of 1,321, since Yosys merged the identical copies after flattening, and the check failed with exit 1. The attribute stays.

Failed run
----------

The first ``control_unit`` and ``config_link`` runs stopped in Yosys with "No such command", because the source list in the script held newlines. The list is now joined onto one line. ``control_unit`` was run again after the reject count of ``command_decoder`` was widened to five bits, and the table gives that run. A seed 2 run of the earlier netlist was stopped and restarted on the new one.

Not checked
-----------

The units were placed without a floorplan, so the voter loops between separated copy regions are not timed here. The crossings were not bounded on routed delays. The formatter was not run again after the SK widening, since none of its files changed. Without ``rtl/ctrl`` on the include path, ``rfi_top`` no longer lints (``Cannot find include file: 'register_defaults.vh'``). With ``-Irtl/ctrl`` added by hand, the Verilator lint of ``rfi_top`` gave no warning in ``rtl/ctrl`` or ``rtl/formatter``, and WIDTHEXPAND warnings on the SK wires of ``rfi_top``, which are still 18 bits, besides those of its unfinished wiring. ``rfi_top`` was not synthesized here.

Late copies of a command
------------------------

The link protocol model found that a command sent on both links was executed twice when its second copy arrived after the next command had executed, because the decoder compared the incoming number with the saved one for equality only (stale-command test F5 of the protocol models). ``command_decoder`` now takes the 16-bit difference of the incoming and the saved number in its check state, and a set top bit (1 to 32,768 behind) drops the command without a reply and adds one to the reject count that feeds COMMANDS_REJECTED. The saved number stays in the triplicated ``u_replay`` group, and its valid bit, cleared by a ctrl25 reset, lets the first command after a reset execute whatever its number.

``tb_command_decoder`` gained F5 after a ctrl25 reset and the wrap edges (saved 0x0000 with 0xFFFF and 0x8000 incoming, 0x8003 with 0x0003, 32,767 ahead, 0xFFFF to 0x0000, a repeat after the wrap). A missing packet was printed but not counted before, so ``next_packet`` now counts it as a failure. ``run.sh`` also makes ``OUT`` absolute, because a relative ``OUT`` lost the model defaults (``defaults.log`` is written from the model folder) and failed 259 checks of ``tb_register_file`` and ``tb_config_link`` in the first try of the runs below.

The new checks were run on copies of the RTL (``RTL`` and ``OUT`` pointing into ``build/ctrl``), and each failed.

.. list-table::
   :header-rows: 1

   * - Decoder
     - ``tb_command_decoder``
   * - committed decoder, equality compare only
     - 376 passed, 16 failed, first at "late copy not executed", HK_PERIOD read 500 (``reply 02 00 0034 000001f4``) and COMMANDS_REJECTED 0
   * - late copy decided by ``reply_seq < saved_seq``
     - 331 passed, 12 failed, first at "packet written" (0x0000 after 0x8003 dropped)
   * - late copy only when the difference is above 0x8000
     - 372 passed, 6 failed, "32,768 behind not executed" and "0x8000 against 0x0000 not executed"
   * - fixed decoder
     - 392 passed, 0 failed

``tests/ctrl/run.sh`` on the fixed tree::

    tb_command_decoder: 392 passed, 0 failed
    2125 passed, 0 failed          (13 s)

The compare adds a 16-bit carry chain between the voted saved number and the check state, so ``control_unit`` was synthesized again and placed on seed 1. The critical path is unchanged, from ``bus_addr`` through the address compare into a copy of ``u_control`` (10.86 ns).

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed
     - Fmax before (MHz)
     - Fmax after (MHz)
     - LUT4 before, after
     - FF before, after
   * - ``control_unit``
     - 1
     - 90.79
     - 92.07
     - 8,465, 8,491
     - 3,500, 3,501

::

    control_unit  Info: Max frequency for clock 'clk': 92.07 MHz (PASS at 33.30 MHz)
    control_unit  Info:   TRELLIS_COMB:    8491/  83640    10%
    u_decoder.u_replay: 3 copies of 81 flip-flops
    5 passed, 0 failed          (check_tmr.py on the new netlist)

Seed 2 was not run again. The wrap is checked in the unit testbench only, since the protocol model numbers two commands and does not wrap. A late copy that arrives as the first command after a ctrl25 reset is executed, which the unit note states as a limit of the rule.

Triplicated decoder state
-------------------------

The decoder's state machine was a single copy. An upset in ``state``, ``bus_valid``, ``bus_addr`` or ``bus_wdata`` could start a register access, or change the address or data of a write after the command's CRC had been checked, with no mark. The state, the bus access, the reply request and link, the reply sequence number, the late-copy pulse and the owed reject count are now one ``tmr_group`` (``u_decoder.u_execute``, 76 bits), loaded on every edge with the next state computed from the vote. Its correction flag is ORed with that of ``u_replay`` into ``tmr_corrected``.

``tb_command_decoder`` gained a case that flips one bit of one copy at a time: ``bus_addr`` bit 2 in copy B in the check state and ``bus_wdata`` bit 3 in copy C a cycle later, then the state, ``bus_valid``, ``reply_request`` and the owed count while idle. It checks the reply and the register value, that no extra bus access starts, and that the correction count rises by one per flip.

::

    tb_command_decoder: 413 passed, 0 failed
    tb_command_decoder: 411 passed, 2 failed   (execute_corrected left out of tmr_corrected)
    FAIL address and data flips corrected and counted at 190760000
    FAIL four idle flips corrected and counted at 199560000

The first version of the case flipped the second bit half a cycle after the first, in the same cycle, and counted one correction instead of two. The case now waits for the next edge.

``control_unit`` was synthesized and placed on seed 1 as by ``tests/ctrl/ooc.sh``, with the output in a separate build folder. The working tree held uncommitted register file changes at the time, so the size includes them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed
     - Fmax before (MHz)
     - Fmax after (MHz)
     - LUT4 before, after
     - FF before, after
   * - ``control_unit``
     - 1
     - 92.07
     - 78.83
     - 8,491, 8,480
     - 3,501, 3,652

::

    Info: Max frequency for clock 'clk': 78.83 MHz (PASS at 33.30 MHz)
    Info:   clk-to-q  0.46  0.46 Source u_decoder.u_execute.tmr_c.q_TRELLIS_FF_Q_62.Q
    Info:      setup  0.00  12.69 Source u_registers.u_control.tmr_a.q_TRELLIS_FF_Q_129.DI
    u_decoder.u_execute: 3 copies of 76 flip-flops
    u_decoder.u_replay: 3 copies of 81 flip-flops
    8 passed, 0 failed          (tools/check_tmr_groups.py with tests/ctrl/tmr_groups.txt)

The worst path now starts at a copy of ``bus_addr`` and passes its voter before the register decode, and the unit keeps a margin of 2.4 times at 33.3 MHz. ``tests/ctrl/tmr_groups.txt`` lists the two decoder groups only. The register file groups are left to their owner, whose widths were changing at the time. Seed 2, the netlist check on a placed whole image and the receive buffers of ``command_receiver``, which still hold a checked command as a single copy, are not covered.

Event spacing and room for a reply
----------------------------------

Nothing limited how often ``control_writer`` sent events of one code. The event queue coalesced only the events of a code that were waiting, so a new event could follow as soon as the last one of its code was written, and a stream of uncorrectable tap words took about 97% of the link with event 0x04. Events also took the last room in the control FIFO, so a reply could be dropped behind them on a healthy link.

``event_queue`` now has an 18-bit spacing count per code, loaded with ``SPACING`` (204,800 cycles, 8.192 ms at 25 MHz) when an event of the code has been written. A pending code is offered to the writer only when its count is zero, and later occurrences merge into the pending event with the last detail. ``control_writer`` starts an event or housekeeping packet only when the FIFO holds it and a reply behind it (48 and 108 bytes).

``tb_command_decoder`` got two cases: three tap errors within 110 cycles, and an event with 47 bytes free while a reply is written. On the RTL before the change (``build/base/rtl``) it ended ``497 passed, 7 failed``::

    FAIL other code not held by the tap spacing at 109480000
    FAIL second tap event spaced at 110400000
    FAIL no packet written at 190400000
    FAIL no packet written at 194480000
    FAIL packet written at 320400000
    FAIL event sent with room for a reply behind it at 320400000
    FAIL housekeeping packet at 331480000

On the new RTL it ended ``507 passed, 0 failed``, and ``tests/ctrl/run.sh`` ``2797 passed, 0 failed``, against 2,764 for the RTL and testbench before. The first version of the new cases wrote past the testbench's store of 64 packets and failed on a reply CRC, so the store now holds 128.

``tests/ctrl/ooc.sh control_unit 1`` on the RTL before and after, in the same session:

.. list-table::
   :header-rows: 1

   * - RTL
     - Fmax (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
   * - before
     - 52.00
     - 8,736
     - 3,652
   * - after
     - 49.46
     - 8,996
     - 3,742

::

    Info: Max frequency for clock 'clk': 49.46 MHz (PASS at 33.30 MHz)
    Info:   clk-to-q  0.46  0.46 Source u_decoder.u_red.bytes_TRELLIS_FF_Q_15.Q
    Info:                          Sink u_decoder.u_execute.tmr_b.state_TRELLIS_FF_Q.DI

Both worst paths run from the command decoder into a copy of ``u_decoder.u_execute``. These figures are well below the 78.83 MHz of the earlier run above, for RTL that the spacing does not touch, so the session's placement differs, and only the two rows of this table compare. Seed 2 was not run.

The top-level scenarios default (376 passed, 0 failed) and tapdouble (245 passed, 0 failed) pass with both changes and the report map of the front end (``BUILD=build/top SCENARIOS="default tapdouble fault_events" bash tests/top/run.sh``, 48 minutes on a loaded machine). fault_events ends ``548 passed, 2 failed``::

    FAIL trained_event_3 9115210.000 event ADC clock returned, lanes trained
    FAIL event_lanes_trained segment 0: 1 events 0x02, expected 2

Its events 0x02 and 0x01 arrived at the node at 0.68, 7.64 and 9.38 ms. The retraining after the adc reset at 1.73 ms gave its 0x02 within the spacing of the first, so it waited, and the return of the clock after the hold at 7.75 ms merged into it. The merged event was written 8.19 ms after the first and reached the node at 9.38 ms, behind a science packet, after the scenario's 1 ms wait for it (from 8.12 ms). Both failures are expectations of the testbench that predate the spacing rule of the interface specification, which now allows one event 0x02 in any 8.192 ms, so the scenario stays failing until its expectations are brought to that rule. The other scenarios were not run here.

Formatter turn, handshake parity and triplicated tap words
----------------------------------------------------------

Three defects of the RTL of commit 4496ad8 were mended, each with a test that fails on the RTL before the mend (``RTL`` pointing ``tests/ctrl/run.sh`` at a copy of ``rtl`` with the old file).

* ``formatter`` gave the product turn only at ``interval_ready``, so a slice aborted by ``long_ready`` lost it, and after a stall at L = 8 slice 7 of every later set was aborted and counted. ``long_ready`` now gives the turn of its interval too (commit a0ff062). The new stall case of ``tb_formatter`` has ``long_ready`` 1,100 cycles after ``interval_ready``, as the core gives it. With 500 cycles, as the other cases have, the flags packet is still being written at ``long_ready`` and no slice can be in flight, which is why the bench had not seen the defect.
* The held and output words of the configuration handshakes were single copies, so an upset in the take cycle of a commit gave dsp72 a wrong set under the right number. Both handshakes of each channel now carry a parity bit and drop a failing word (commit a0ff062). A DEST_ADDR write kept the commit number, so a dropped DEST_ADDR set was not sent again. The write now steps the number (commit 110e638).
* The two 77-bit words of the tap queue were single copies. They are held triplicated groups now, and the read word a voted group, each flagged on its side's correction output (commits a0ff062 and 5a81ae2).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/ctrl/run.sh`` on commit 3ece13d
     - 3,433 passed, 0 failed (``tb_config_link`` 1,023, ``tb_formatter`` 113, ``check_formatter`` 1,241)
   * - ``formatter`` of commit 4496ad8
     - ``tb_formatter`` 111 passed, 2 failed: ``every set after the stalled one whole`` and ``slice 0 in the interval of its long_ready after the stall``, sets 1 and 2 after the stall with 7 slices, 1 aborted, 1 dropped
   * - ``cdc_handshake``, ``cdc_async_fifo_voted`` and ``config_channel`` of commit 4496ad8
     - ``tb_config_link`` does not compile (the tap flips name ``g_entry`` and ``u_word``). With those two flip tasks aimed at the old ``mem`` and ``rd_word``: 789 passed, 36 failed. All six tap cases deliver a wrong word without a flag, and all eight handshake cases present a set of 48 frames or FFT_SHIFT 0x030 with an early acknowledge
   * - ``config_link`` of commit 5a81ae2 (DEST_ADDR keeps the number)
     - ``tb_config_link`` 1,013 passed, 10 failed: the written address not in dsp72 within 4 us after a dropped transfer, and COMMIT pending falling before the address written during it had landed
   * - two copies of a tap entry flipped instead of one (bad input)
     - 819 passed, 6 failed

The case that flips the acknowledged number at the first acknowledge passes on the RTL of commit 4496ad8 as well, because the resend already recovers a wrong acknowledged number. The stale acknowledge case failed there only through the channel's own acknowledge, since ``ctrl_commit_acked`` also waits for the other channel. The DEST_ADDR cases take "a few microseconds" of the interface specification as 4 us. A DEST_ADDR write on the very edge on which COMMIT pending falls is not covered, because that edge depends on the clock phases. The earlier cases of the bench do not compare DEST_ADDR in their set checks.

``tests/ctrl/ooc.sh config_link`` on commit 3ece13d, seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Seed
     - ctrl25 (aim 33.3)
     - dsp96 (aim 128)
     - dsp72 (aim 96)
   * - 1
     - 148.24
     - 146.54
     - 117.55
   * - 2
     - 153.28
     - 141.04
     - 121.14
