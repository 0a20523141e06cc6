Fallback image
==============

Four seeds, hold and crossings
------------------------------

``OUT=build/flowx/fallback flow/fallback.sh 1 2 3`` and ``OUT=build/flowx/fallback4 flow/fallback.sh 4`` ran the fallback from the working tree with the kept synchronizers, the flopped epoch and ``cdc_sync_launch`` for the link levels (crossing run record). Synthesis, pins and place and route were as before (``--placer static``, no ``--timing-allow-fail``, no ``--lpf-allow-unconstrained``), now with ``--detailed-timing-report``, and the three seeds ran side by side in 12 min 56 s on a machine loaded far beyond its cores. Each seed passed its clocks, had no warning and no hold violation in its log, and passed the hold and crossing checks.

.. list-table:: Fmax per clock (MHz), targets 25, 100, 50 and 50
   :header-rows: 1

   * - Seed
     - ctrl25
     - tx100
     - rx nominal
     - rx redundant
     - Smallest hold slack (ns)
     - Crossings
   * - 1 (committed)
     - 72.72
     - 141.90
     - 107.60
     - 100.22
     - 0.471
     - 121 passed, 0 failed
   * - 2
     - 72.98
     - 137.19
     - 101.28
     - 97.89
     - 0.471
     - 121 passed, 0 failed
   * - 3
     - 68.44
     - 139.94
     - 100.22
     - 111.88
     - 0.471
     - 121 passed, 0 failed
   * - 4
     - 73.79
     - 132.94
     - 99.80
     - 105.86
     - 0.471
     - 121 passed, 0 failed

The receive clocks are limited by their falling-to-rising half-period paths (``receiver.fall_bit`` to ``receiver.token``, 4.47 to 5.11 ns against 10 ns), and tx100 by the credit logic (7.52 ns on seed 4) or the failover group's voter loop (7.29 ns on seed 2).

The hold slack is the smallest minimum arrival less the hold time of the sink, from ``check_crossings.py --hold``, with the clock network taken as free of skew as nextpnr takes it. It is 0.471 ns in every clock on every seed, at a flop fed straight from another flop (0.740 ns arrival against 0.269 ns hold). The distributed RAM inputs have at least 0.548 ns and the EBR inputs at least 0.963 ns. nextpnr prints hold only when a path violates it, and no seed's log has such a line.

.. list-table:: Seed 1, before and after
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - LUT4 and carry cells
     - 12,167
     - 12,783
   * - flip-flops
     - 5,305
     - 5,529
   * - ctrl25, tx100 (MHz)
     - 90.62, 126.37
     - 72.72, 141.90
   * - seeds run
     - 1
     - 1 to 4, all passing
   * - hold, crossings
     - not checked
     - 0.471 ns, 121 passed

The extra flops come from the kept synchronizers, which Yosys had merged before, and from RTL changes by other units since the earlier run. The synthesis command of ``flow/fallback.sh`` did not read ``rtl/top/link_settings.v``, which ``rfi_fallback`` has used since the timeout hold was added, and now does.

A copy of the script that constrained tx100 to 150 MHz in a copy of the LPF stopped with exit 1 on seed 1:

::

    FAIL clock $glbnet$tx100_clk at 141.90 MHz, target 150.01
    FAIL clock tx100_clk constrained to 150.01 MHz, expected 100
    FAIL log reports an error
    fallback: seeds passed: none
    FAIL committed seed 1 does not pass

The crossing check with the arrival at one ``epoch_to_rx`` raised to 12 ns in a copy of the seed 1 report failed as it should (crossing run record).

Flash image, read back
----------------------

``OUT=build/flowx/fallback flow/multiboot.sh build/pnr/rfi_top_full1.bit`` assembled the flash image from the primary of the first full run (which does not meet timing) and the seed 1 fallback above, and ``flow/check_flash.py`` read it back in 4 s:

::

    PASS image at 0x000000 boots next from 0x400000, expected 0x400000
    PASS image at 0x400000 to 0x5d7d45, IDCODE 0x41113043, every CRC matches
    PASS image at 0x400000 boots next from 0x800000, expected 0x800000
    PASS image at 0x800000 boots next from 0x000000, expected 0x000000
    PASS jump page at 0xffff00 loads 0x400000, expected 0x400000
    PASS 4 regions apart, every other byte 0xFF
    16 passed, 0 failed

A copy of ``multiboot.sh`` that gave ``ecpmulti`` 0xC00000 for the primary copy, while the check still expected 0x800000, stopped with exit 1:

::

    FAIL image at 0x400000 boots next from 0xc00000, expected 0x800000
    FAIL boot address 0xc00000 of the image at 0x400000 holds an image
    FAIL no bitstream header (0xFF 0x00) at 0x800100
    FAIL bytes other than 0xFF between 0x5d7d45 and 0xffff00
    9 passed, 4 failed

The same check on a copy of the flash image with the jump page pointing to 0x800000 gave ``FAIL jump page at 0xffff00 loads 0x800000, expected 0x400000`` (15 passed, 1 failed). ``tests/fallback/test_flash.py`` gave 8 passed, 0 failed in 40 s, each of its seven broken inputs exiting 1. A further copy that gave the golden image the primary copy's address was refused by ``ecpmulti`` itself (``Addresses must be ordered and smaller than flash size``), so an out-of-order layout does not reach a flash image.

The smoke test ``tests/fallback/run.sh`` passed with the changed RTL (19 passed, 0 failed).

Place and route
---------------

``flow/fallback.sh 1`` ran synthesis (Yosys 0.69, ``synth_ecp5 -nowidelut``), the pin check, place and route (nextpnr-ecp5 0.11.1, ``--85k --package CABGA554 --speed 7 --placer static --seed 1``, without ``--timing-allow-fail``) and ``ecppack`` in 3 min 16 s. The pin check passed (``pins: 41 ports, 4 clocks checked against build/fallback/rfi_fallback.json, 0 errors``), the log has no warning, and ``flow/pnr_report.py`` found no error.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
   * - ctrl25 (``osc25``)
     - 25 MHz
     - 90.62 MHz
   * - tx100 (``tx100_clk``)
     - 100 MHz
     - 126.37 MHz
   * - rx nominal (``links.nominal.rx_clk``)
     - 50 MHz
     - 111.06 MHz
   * - rx redundant (``links.redundant.rx_clk``)
     - 50 MHz
     - 109.70 MHz

The receive clocks are limited by their falling-to-rising half-period paths (4.56 ns and 4.50 ns from ``receiver.fall_bit`` to ``receiver.token``), and tx100 by the link manager's credit stall timer (7.91 ns, 18 logic levels, from ``manager.u_tick`` to ``manager.u_stall``). The ctrl25 path runs from the command decoder's write data through the register file's range checks (11.03 ns, 8.91 ns of it routing).

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 12,167 (14.5%)
     - 83,640
   * - LUT4 after synthesis
     - 10,515 (plus 525 CCU2C)
     -
   * - flip-flops
     - 5,305 (6.3%)
     - 83,640
   * - distributed RAM (TRELLIS_DPR16X4)
     - 42
     -
   * - EBR (DP16KD)
     - 2
     - 208
   * - MULT18X18D
     - 0
     - 156
   * - PLL
     - 1
     - 4
   * - global clocks (DCCA)
     - 4
     - 56
   * - I/O
     - 41
     - 365

The science FIFO of ``spw_links`` is removed by synthesis, since its write port is tied off, and the 2 EBR are the control FIFO. The placement (``placement_s1.png``) puts the whole image near the centre of the device.

The largest routed delays between domains were 3.40 ns (ctrl25 to tx100), 2.25 ns (rx to tx100) and 1.96 ns (tx100 to rx), inside the 7.5 ns of the link unit's crossing bounds. The largest delay from a pin was 7.71 ns, from ``spw_red_din`` (4.64 ns of routing from the bank 3 pin to the receiver in the centre) to a receiver flop. That path is timed against nothing, and the skew between the data input and the D xor S clock at the receiver has no budget in this run.

The bitstream is 1,932,361 bytes. The 18 LVDS inputs (14 ADC, 4 link) appear in the routed configuration as ``INPUT_LVDS`` with ``DIFFRESISTOR 100``, counted in ``build/fallback/rfi_fallback_s1.config``.

An earlier run of the same netlist without the timeout hold (below) met every clock as well (tx100 111.06 MHz, rx 122.46 and 94.79 MHz, ctrl25 94.17 MHz). Only seed 1 was run.

Smoke test
----------

``tests/fallback/run.sh`` gave 19 passed, 0 failed in 12 s (Verilator 5.046 build and simulation). With ``+image_expected=0`` the same run gave 17 passed, 2 failed and exit 1:

::

    FAIL IMAGE reads bit 0 set at 55600 ns
    FAIL IMAGE on the redundant link, answered there at 61400 ns
    17 passed, 2 failed

The first build of the testbench gave 3 passed, 15 failed. The peers saw parity errors as soon as the nominal and redundant links changed to 100 Mb/s, and every reply ended in EEP. The cable model of the link testbench (``always @(d) far <= #50 d``) had been copied, and the same testbench passed under Icarus (18 of 18), so the 50 ns intra-assignment delay is lost or shortened under Verilator for edges 10 ns apart. We did not look further into Verilator's scheduling. The peers are now wired to the pins directly.

Power-up failover
-----------------

After that fix the test gave 16 passed, 2 failed: STATUS showed the redundant link active after start-up. The LINK_TIMEOUT and CREDIT_TIMEOUT words reach tx100 through a ``cdc_handshake`` whose output register has no reset, and the link manager compares its loss timer against LINK_TIMEOUT with ``>=``. Verilator starts that register at zero, as the device does, so the nominal link counts as lost at once and the manager fails over when the redundant link enters Run. Icarus starts it at X, so the compare is not taken there, which explains why the Icarus run passed. ``rfi_fallback`` now holds both timeouts at 0xFFFFFF until the first settings word lands after a tx100 reset. ``rfi_top`` has the same crossing without the hold.

.. list-table::
   :header-rows: 1

   * - ``rfi_fallback.v``
     - Result
   * - timeouts taken straight from the crossing (copy of the file)
     - 16 passed, 3 failed: STATUS pins and STATUS show the redundant link active, FAILOVERS is not 0
   * - timeouts held until the first settings word
     - 19 passed, 0 failed

Flash image
-----------

``flow/multiboot.sh build/pnr/rfi_top_full1.bit`` assembled ``build/fallback/flash.bin`` (16,777,018 bytes) in 2 s from the primary of the first full run (2,293,969 bytes, which does not meet timing) and the fallback above. The images start at 0x000000, 0x400000 and 0x800000 (each after 256 bytes of 0xFF), and the last page holds the jump:

::

    ffff10 ff ff bd b3 ff ff ff ff 22 00 00 00 00 00 00 00
    ffff20 7e 00 00 00 03 40 00 00 ff ff ff ff ff ff ff ff

``ecpunpack`` of the three images read back the boot addresses 0x40, 0x80 and none (in 64 KiB units), so the primary points to the fallback, the fallback to the primary copy and the copy back to address 0. A test with ``ecppack --bootaddr`` confirmed that ``ecpunpack`` prints the word most significant bit first.

The script's checks were seen to fail once each. With the primary's textual configuration (28,344,743 bytes) given as the primary image it stopped with ``does not fit a slot of 4194304 bytes`` and exit 1. A copy of the script that expected the jump to the primary copy's address stopped with ``jump to the golden image not found (found 03400000)`` and exit 1.

Not checked
-----------

* Hold with clock skew. nextpnr gives the ECP5 global clocks no routed delay, so both its hold check and ``check_crossings.py --hold`` assume none. The receive clocks are formed by a LUT from D xor S and the data pins feed the receivers directly, so their hold depends on the skew between the pin paths and that clock path, which has no budget.
* Anything on hardware, including the boot from flash and the switch to the golden image.

Release RTL
-----------

``make fallback`` on commit a52ac20, whose link unit and crossings take their resets through replicas: all four seeds pass without ``--timing-allow-fail`` (tx100 125.7, 134.0, 136.4 and 133.8 MHz; ctrl25 69.6 to 75.4 MHz; receive clocks 91.7 to 109.7 MHz), each with hold 9 passed, 0 failed and its crossing check 121 passed, 0 failed, in 4 min 25 s.

Receive clock path and budget
-----------------------------

Cause. The fallback image ran no SpaceWire receive budget and had no floorplan, so packing put both receive clocks on DCCs at the top centre (X67/Y0) and the placer put the xor LUTs and sampling flip-flops where it liked. The image that must recover the instrument had an external interface without a timing budget.

Fix. The receive clock sections of ``flow/floorplan.py`` moved unchanged into ``flow/rx_floorplan.py``, which the primary floorplan runs at the same point and ``flow/fallback.sh`` gives nextpnr as its pre-place script. It now stops the run when a receive clock net is missing, where it skipped that link before. ``flow/fallback.sh`` runs ``flow/spw_rx_budget.py`` on every seed (``--netlist`` and ``--report`` were added for the fallback's file names), and a seed that fails it fails.

Before, the budget was run by hand on the seeds of the unchanged script (``OUT=build/fallback_before flow/fallback.sh 1 2 3 4`` on the RTL of commit 75283e0, then ``flow/spw_rx_budget.py`` on each seed; the script file was edited while that run was in its last lines, so its closing summary failed with a shell error after every seed had printed its checks). After, ``make fallback`` with the new script. Every seed met its clocks, had no hold violation or unconstrained path in its log, and passed the hold check (9 passed, 0 failed) and the crossing check (124 passed, 0 failed) in both. Smallest slack of the budget over both links, edges and corners (ns):

.. list-table::
   :header-rows: 1

   * - Seed
     - LUT to DCC, nominal and redundant, before
     - Setup D before
     - Hold S before
     - Budget before
     - LUT to DCC after
     - Setup D after
     - Hold S after
     - Budget after
   * - 1
     - 1.40 to 1.80, 5.48 to 6.64
     - -0.085
     - -0.848
     - FAIL
     - 1.69 to 2.12, 1.85 to 2.38
     - 1.466
     - 1.647
     - PASS
   * - 2
     - 1.80 to 2.25, 4.94 to 5.90
     - 0.369
     - 1.348
     - PASS
     - same
     - 1.574
     - 1.498
     - PASS
   * - 3
     - 2.76 to 3.40, 5.30 to 6.41
     - 1.757
     - -0.637
     - FAIL
     - same
     - 1.466
     - 1.653
     - PASS
   * - 4
     - 2.55 to 3.15, 3.64 to 4.44
     - 1.091
     - -0.503
     - FAIL
     - same
     - 1.502
     - 1.491
     - PASS

After the change every seed has its xor LUTs at X124/Y20 and X124/Y77, its DCCs at X123/Y46 and its sampling flip-flops beside the LUTs, so the clock paths are the same on every seed. The failures before were those of the primary's release runs: hold at an edge made by the strobe of the redundant link at the slow corner, with the redundant DCC 3.6 to 6.6 ns from its LUT, and on seed 1 setup D of the nominal link by 0.085 ns at the fast corner. All figures rest on the assumed 3.0 ns bound of the DCC and network.

.. list-table:: Fmax per clock (MHz), targets 25, 100, 50 and 50
   :header-rows: 1

   * - Seed
     - ctrl25
     - tx100
     - rx nominal
     - rx redundant
   * - 1, before
     - 49.48
     - 129.42
     - 102.99
     - 100.70
   * - 1, after
     - 51.12
     - 130.94
     - 81.89
     - 69.52
   * - 2, after
     - 50.02
     - 140.96
     - 73.30
     - 74.74
   * - 3, after
     - 50.97
     - 124.84
     - 84.03
     - 83.32
   * - 4, after
     - 50.09
     - 125.08
     - 77.82
     - 72.97

The receive clocks lose 20 to 30 MHz, as b4 and b6 of the primary did. Their limit stays the half-period path from ``receiver.fall_bit`` to ``receiver.token`` (6.0 to 7.2 ns after, 4.2 to 5.1 ns before), now that ``fall_bit`` sits beside the pins and the token register does not. ``make fallback`` took 8 min 31 s with the machine loaded.

The new check was seen to fail. A copy of ``flow/fallback.sh`` without the pre-place script, seeds 1 and 2 (``OUT=build/fallback_noplan``), gave the placement of the runs before and stopped with exit 1::

    == seed 1
    negative: nominal fall fast setup D -0.085 at links.nominal.receiver.fall_bit_TRELLIS_FF_Q.M
    negative: redundant rise slow hold S -0.848 at links.redundant.receiver.rise_bit_TRELLIS_FF_Q.M
    negative: redundant fall slow hold S -0.711 at links.redundant.receiver.fall_bit_TRELLIS_FF_Q.M
    spw_rx_budget: FAIL, 3 negative slacks
    == seed 2
    spw_rx_budget: PASS
    fallback: seeds passed: 2
    FAIL committed seed 1 does not pass

The floorplan tests place the pair of receivers of ``tests/cases/spw_rx_pair.v`` with ``flow/rx_floorplan.py`` (both DCCs moved, budget passes) and on a copy of its netlist with the redundant receive clock net renamed, where the script stops nextpnr with ``floorplan: no net links.redundant.rx_clk`` (exit 125). With the earlier skip in its place that case ran through, and the test failed (10 passed, 1 failed).

Not done: the fallback's triplicated copies are still not placed in separated regions.

Receive clocks at their shortest phase
--------------------------------------

Cause. Both images constrained the receive clocks at 50 MHz. The receiver launches on one edge and captures on the other, and nextpnr times such a path against half the period, so these paths were held to 10 ns, while the shortest phase of the recovered clock is 8.4 ns (external interface timing note, SpaceWire inputs).

Fix. The receive clocks are constrained at 59.6 MHz in both LPFs (half period 8.389 ns), and ``flow/pnr_report.py``, ``flow/pnr_table.py`` and ``flow/fallback.sh`` expect that figure. ``flow/spw_rx_budget.py`` fails a run whose receive clock constraint has a half period longer than 8.4 ns or whose achieved Fmax puts a half-period path beyond it.

``make fallback`` with the new constraints: every seed passes every check and the budget, in 9 min 54 s on the loaded machine. The placements and figures came out the same as with 50 MHz in the section above, since no receive clock path was near either bound.

.. list-table:: Fmax per clock (MHz), targets 25, 100, 59.6 and 59.6
   :header-rows: 1

   * - Seed
     - ctrl25
     - tx100
     - rx nominal
     - rx redundant
     - Budget, smallest setup D and hold S (ns)
   * - 1 (committed)
     - 51.12
     - 130.94
     - 81.89
     - 69.52
     - PASS, 1.466 and 1.647
   * - 2
     - 50.02
     - 140.96
     - 73.30
     - 74.74
     - PASS, 1.574 and 1.498
   * - 3
     - 50.97
     - 124.84
     - 84.03
     - 83.32
     - PASS, 1.466 and 1.653
   * - 4
     - 50.09
     - 125.08
     - 77.82
     - 72.97
     - PASS, 1.502 and 1.491

The worst half-period path is 7.19 ns (seed 1, redundant link, ``receiver.fall_bit`` to ``receiver.token``), 1.20 ns inside 8.389 ns. Hold 9 passed, 0 failed and crossings 124 passed, 0 failed on every seed, the crossing bounds into the receive clocks now taken from the 16.779 ns period.

Seen to fail. The budget on seed 2 of the runs before this change (``build/fallback_before``, constrained at 50 MHz, whose slacks all passed) now exits 1::

    nominal link: constrained at 50.00 MHz, half period 10.000 ns against a shortest phase of 8.400 ns, achieved 118.34 MHz
    phase: nominal link: half period 10.000 ns of the 50.00 MHz constraint is longer than the shortest phase 8.400 ns
    phase: redundant link: half period 10.000 ns of the 50.00 MHz constraint is longer than the shortest phase 8.400 ns
    spw_rx_budget: FAIL, 0 negative slacks, 2 phase failures

How nextpnr times the half-period paths was checked on the receiver pair of ``tests/cases/spw_rx_pair.v`` (seed 1). At 59.6 MHz it reports 127.52 MHz for the nominal clock, whose worst path within the clock runs from the falling to the rising edge in 3.921 ns, that is 500 / 3.921. At 200 MHz the same path is below the 5 ns period, and nextpnr fails both clocks (``Max frequency for clock '$glbnet$links.nominal.rx_clk': 127.52 MHz (FAIL at 200.00 MHz)``) and exits 1, so the path is held to half the period. The floorplan tests repeat this run. Paths from the data pin are not related to the clock by nextpnr and stay with the budget.

Pointer checks off the tx100 paths
----------------------------------

``make fallback`` on commit 42e38de (the registered read-side check of ``packet_fifo`` and the registered full flag of ``cdc_async_fifo``), beside four place and route runs of the primary image and three coverage simulations. Every seed passes every check: clocks, hold 9 passed, crossings 121 passed, and the SpaceWire receive budget.

.. list-table::
   :header-rows: 1

   * - seed
     - ctrl25
     - tx100
     - rx nom
     - rx red
   * - 1
     - 50.14
     - 118.92
     - 77.75
     - 70.49
   * - 2
     - 50.68
     - 107.42
     - 91.68
     - 73.05
   * - 3
     - 50.64
     - 107.22
     - 87.37
     - 77.92
   * - 4
     - 50.02
     - 115.21
     - 88.62
     - 72.54

The bitstream of seed 4 is 1,932,361 bytes. The flash image was not built again.

Parity on the link select
-------------------------

The link select crosses from ctrl25 to tx100 in a ``cdc_handshake``, whose held word and output register were single copies, so an upset while a select was in flight could choose the other link. The handshake now carries a parity bit (``CHECK``), and a select that fails it is dropped (commit a0ff062). ``make fallback`` ran on the RTL of commit a0ff062 in about 4 minutes, with the four seeds side by side beside four place and route runs of the primary image. Every seed passed its clocks, hold (9 passed, 0 failed), the crossing check (121 passed, 0 failed) and the receive budget.

.. list-table::
   :header-rows: 1

   * - seed
     - ctrl25
     - tx100
     - rx nom
     - rx red
   * - 1
     - 50.20
     - 115.77
     - 85.03
     - 78.28
   * - 2
     - 51.14
     - 114.93
     - 91.83
     - 79.11
   * - 3
     - 50.28
     - 116.52
     - 83.15
     - 78.70
   * - 4
     - 52.88
     - 109.54
     - 80.00
     - 78.99

Each bitstream is 1,932,361 bytes. The flash image was not built again.

Yosys merged the parity flop of the one-bit select with a data flop of the same value, since even parity of one bit is the bit itself. The parity is now odd (commit 861594c). ``make fallback`` on the RTL of commit 861594c (netlist 10644ef6), on a fresh machine with the four seeds side by side beside six place and route runs of the primary image and a Verilator build, took about 9 minutes. Every seed passed its clocks, hold (9 passed, 0 failed), the crossing check (121 passed, 0 failed) and the receive budget. The worst tx100 path of seed 1 is the science FIFO's commit pointer decode (9.15 ns, 14 logic levels).

.. list-table::
   :header-rows: 1

   * - seed
     - ctrl25
     - tx100
     - rx nom
     - rx red
   * - 1
     - 51.02
     - 109.29
     - 84.85
     - 67.97
   * - 2
     - 50.49
     - 111.02
     - 80.15
     - 71.26
   * - 3
     - 52.05
     - 105.94
     - 71.84
     - 70.64
   * - 4
     - 51.74
     - 114.04
     - 75.67
     - 70.57

Each bitstream is 1,932,361 bytes. The flash image was not built again.

The select handshake's word is now good for one transfer (commit 5d91de4). ``make fallback`` on the RTL of commit 5d91de4 (netlist 8ee1c7b5), beside the synthesis of the primary image and a Verilator build, passed on every seed: clocks, hold (9 passed, 0 failed), crossings (121 passed, 0 failed) and the receive budget. The worst tx100 path of seed 1 is again the science FIFO's commit pointer decode (8.98 ns, 14 logic levels).

.. list-table::
   :header-rows: 1

   * - seed
     - ctrl25
     - tx100
     - rx nom
     - rx red
   * - 1
     - 47.82
     - 111.33
     - 80.06
     - 84.75
   * - 2
     - 51.10
     - 112.83
     - 72.18
     - 81.27
   * - 3
     - 49.59
     - 122.58
     - 77.77
     - 89.57
   * - 4
     - 51.09
     - 115.59
     - 81.75
     - 86.79

Each bitstream is 1,932,361 bytes. The flash image was not built again.
