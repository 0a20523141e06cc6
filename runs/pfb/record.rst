Polyphase front end runs
========================

Timing
------

``runs/pfb/ooc.sh`` synthesizes ``pfb_frontend`` with ``synth_ecp5 -nowidelut`` (Yosys 0.69) and places and routes it out of context with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 128`` (nextpnr 0.11.1), seeds 1, 2 and 3 side by side. The script fails unless every DP16KD comes out with WRITEMODE_A and WRITEMODE_B set to READBEFOREWRITE. The tap RAM is inferred with the ``no_rw_check`` attribute. Without it, Yosys built the 2,048 x 72 two-write-port RAM from 147,656 flip-flops in 25 minutes of synthesis, because it cannot express the read-old behavior across the two ports in a DP16KD.

The first version missed 128 MHz by a wide margin. Every failing path was short in logic and long in routing (about 1 ns per net), starting at a register with a large fanout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Seed 1
     - Seed 2
     - Seed 3
   * - 1
     - first version, one-cycle queue insert and decode
     - 80.10
     - 84.43
     - 82.49
   * - 2
     - upload staged one cycle, scrub queued one cycle after the check
     - 87.34
     - 84.47
     - 93.79
   * - 3
     - slot match compared one cycle ahead of the write
     - 112.08
     - 117.38
     - 119.47
   * - 4
     - SECDED check split over two cycles, report compare one cycle ahead
     - 114.78
     - 129.67
     - 119.25
   * - 5
     - no upload taken while a scrub request is up, merge compare registered
     - 125.87
     - 123.03
     - 122.73
   * - 6
     - delay memory word caught in its own register, scrub order on registered requests, per-channel staged bits
     - 134.10
     - 130.01
     - 128.78

Figures are the final "Max frequency for clock 'clk'" lines in MHz.

* Runs 1 and 2 failed on read_address, compared with the four slot addresses of both banks and the addresses of reads in flight, then on through the insert logic to the clock enables of the 83-bit slots.
* Run 3 failed on the single-cycle ``secded_dec`` (syndrome trees, the syndrome range compare on a carry chain, then the outcome), 8.5 ns from the raw word register to the outcome register.
* Runs 4 and 5 failed on the path from the staging register through ``upload_ready`` and the scrub suppression to the slot enables, and then on the merge select.
* Run 5 seed 2 failed on a delay memory read: 4.85 ns EBR clock to output and 3.27 ns of routing to a register placed among its loads.

Run 6 meets 128 MHz on all three seeds. The worst path of seed 3 is tap word to product register through a MULT18X18D used without its input and output registers:

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source bank_v.read_b.data_TRELLIS_FF_Q_62.Q
   Info:    routing  2.75  3.21 Net taps_v[92] (44,35) -> (73,34)
   Info:      logic  3.50  6.71 Source filter_v.product[5]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P15
   Info:    routing  1.05  7.76 Net filter_v.product[5]_TRELLIS_FF_Q_DI[15] (73,34) -> (73,35)
   Info:      setup  0.00  7.76 Source filter_v.product[5]_TRELLIS_FF_Q_6.M

Utilization of run 6 (Yosys statistics and nextpnr utilisation):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Requirements estimate (two channels)
   * - LUT4
     - 4,058 (and 274 CCU2C)
     - 4,800
   * - TRELLIS_FF
     - 5,064
     -
   * - DP16KD
     - 37 (16 tap RAM, 21 delay line)
     - 44
   * - MULT18X18D
     - 16
     - 16

The delay line holds H and V in one 26-bit word, so it takes 21 EBRs for both channels instead of 28.

Not checked here: nextpnr 0.11.1 prints no hold analysis for this run. Paths from the input ports (``in_*``, ``upload_*``, ``hold``, ``inject_*``) are not timed out of context. The ``upload_*`` inputs reach ``upload_ready`` logic, the SECDED encoder of the staging register and the slot compares of both banks, so they should come from registers in the top level. Seed 3 has 0.6% of margin.

Target of 160 MHz
-----------------

The first full place and route of the design (the run record of rfi_top, "First full run") failed dsp96 at 72.39 MHz on a path from ``front_end.read_address`` to the clock enable of ``front_end.bank_v.slot_code``. The netlist of that run holds an earlier version of the front end. It has ``decoded_a`` and ``raw_a`` registers in the bank and no ``ahead_a`` or ``read_a`` instances, and its path cites ``pfb_frontend.v`` line 211, which is a comment in the committed file. The committed version (run 6) already compared the slots a cycle ahead. The full image still stretched routing by about 1.8 times, so the unit is now timed against 160 MHz (``--freq 160`` in ``runs/pfb/ooc.sh``).

At 160 MHz run 6 was limited on every seed by the multiplier: a tap register, 2.7 to 3.3 ns of routing, 3.50 ns through a MULT18X18D without registers, and 1.0 to 1.3 ns to the product register. The read address fanned out to 31 to 39 loads per bit (32 RAM ports, the complements for port B, and the compares of both banks), and its paths into the stale marks had 6 LUT levels.

Run 7 made these changes:

* Each multiplier is an instantiated MULT18X18D with its input and output registers (``pfb_multiply``). Taps and samples enter the input registers at cycle 16, straight from the correction logic and the alignment registers, and the products leave at cycle 17, so the latency is still 21 cycles.
* Each tap bank keeps its own copies of the read address for both ports and of the two candidates for the next address, under ``(* keep *)`` on the always block. A keep on the reg declaration did not stop Yosys from merging the copies of the two banks (checked on a small test design), and the keep on the block did. In the run 7 netlist the four address copies (``bank_h`` and ``bank_v``, ports A and B) have 11 flip-flops each under their own names. The candidate registers of ``bank_h`` and the shared ``read_address`` no longer appear under their own names, so they may have been merged with equal registers, and this was not checked further.
* The slots are compared with both registered candidates and ``hold`` selects the result, instead of comparing with an address computed from the counter and ``hold`` in the same cycle.
* The stale mark compares the word address of every read stage with the next cycle's address of both ports a cycle ahead, so a write only gates a registered bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Seed 1
     - Seed 2
     - Seed 3
   * - 6
     - as committed, timed at 160 MHz
     - 134.10
     - 130.01
     - 128.78
   * - 7
     - registered multipliers, read address copies per bank, registered candidates
     - 122.49
     - 137.46
     - 132.80

``runs/pfb/levels.py`` counts the LUT levels between registers in the synthesized netlist (a carry chain counts as one level). Outside the adder tree the deepest paths have 6 levels before and after. The largest fanout of a register bit fell from 39 (``read_address``) to 18 (``check_address``).

Run 7 misses 160 MHz on all three seeds and 128 MHz on seed 1. The multiplier is no longer on the worst path. On seeds 1 and 2 the worst path is the scrub arbitration (5 LUT levels, 6.66 ns of routing on seed 1): the registered scrub request of channel H, through ``upload_ready`` and the grant of channel V, to the slot address of channel V. The H request blocks the V grant in the same cycle, which is how at most one scrub is queued per cycle over both channels, and the two banks are placed apart. On seed 3 the worst path (6 LUT levels, 5.82 ns of routing) runs from a slot's ahead and fresh bits through ``write_b`` and the stale mark into the scrub request register of port A. Both need a change of the documented cycle rules (a grant a cycle later, or the stale mark for a write at r + 4 taken a cycle later), which was not made.

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source bank_v.next_address_..._TRELLIS_FF_Q.Q
   Info:    routing  1.25  1.71 Net ... (68,42) -> (69,53)
   Info:    routing  1.73  4.40 Net upload_ready_LUT4_Z_A[1] (69,53) -> (68,33)
   Info:    routing  2.11  6.71 Net upload_ready_LUT4_Z_A_LUT4_D_Z[2] (68,33) -> (71,60)
   Info:      setup  0.00  8.16 Source bank_v.slot_address[1]_TRELLIS_FF_Q_1.DI
   Info: 1.50 ns logic, 6.66 ns routing

The queue rules are unchanged. A slot is still compared with the next cycle's read address one cycle ahead, an entry loaded at the end of cycle c is still written at the first read of its word from cycle c + 2 on, and every test that checks the write cycles passed unchanged.

Not checked: nextpnr does not time the path between the input and output registers inside a MULT18X18D, and in simulation ``pfb_multiply`` is a behavioral model, so the instance parameters are checked only by synthesis. The full image was not placed again with run 7. The Icarus four-state check was not repeated.

Run 8: triplicated queue and sweep without samples
--------------------------------------------------

The slot valid, upload and address bits, the merge choice and the upload staging register became ``tmr_group`` instances, and the read address now steps on in every cycle without a sample at cycle 12. The first netlist with the triplicated queue lost 10 to 15 MHz, because each group puts a voter after its copies and a reload LUT before them, and the queue paths were already 5 to 6 LUT levels. The fix moved work off those paths rather than out of the groups:

* Slot 3 of each channel is kept for scrubs, so a grant needs only the free bit of one slot instead of a count of free slots, and the two channels grant independently. This removed the cross-channel grant of run 7. When both channels queue a scrub in one cycle, the V pulse of ``tap_corrected`` is owed for a cycle.
* ``upload_ready`` is a triplicated register, set from the free upload slots and the staged upload of the cycle before. Scrub requests no longer hold uploads back. An upload taken in the cycle in which a scrub of its word is granted merges into the scrub slot instead.
* A free slot takes the address and codeword on offer in every cycle, so the grant and the slot choice reach only the valid bits and not the 83 data enables.
* The merging flag is taken from the voted merge bits in the next cycle, not stored as a group bit of its own.

The ahead, fresh and scrub request bits are kept twice and combined on their safe side, and each port address has a parity bit that holds a write back. Yosys merged the two copies of each pair, and removed the parity bits, until both always blocks and the parity registers carried the keep attribute. Runs 8a to 8e were made before that was found, so their netlists lack those registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Seed 1
     - Seed 2
     - Seed 3
   * - 7
     - before this change
     - 122.49
     - 137.46
     - 132.80
   * - 8a
     - groups for the queue and staging, grant over a free-slot count, V pulse owed
     - 110.68
     - 111.74
     - 117.03
   * - 8b
     - scrub slot, registered ready, scrub dropped when the port takes an upload
     - 113.08
     - 113.28
     - 114.01
   * - 8c
     - grant no longer waits for the port, merge into a scrub granted in the same cycle, no parity on the scrub address
     - 128.68
     - 134.01
     - 130.99
   * - 8d
     - 8c with the merging flag from the voted merge bits
     - 130.84
     - 122.87
     - 135.56
   * - 8e
     - 8c with the slot chosen when the port takes the upload
     - 121.15
     - 132.07
     - 125.50
   * - 8f
     - 8c with the copies and parity bits kept
     - 122.50
     - 131.08
     - 130.62
   * - 8g
     - 8f with free slots loading the data on offer
     - 125.09
     - 126.17
     - 124.35
   * - 8h
     - 8g with the merging flag from the voted merge bits (committed)
     - 132.78
     - 131.65
     - 129.79

Run 8h meets 128 MHz on all three seeds, with 1.4% of margin on seed 3, and misses 160 MHz on all three. Every worst path of 8h stays inside one bank, from a voted slot address or valid bit through the upload merge compare or the ahead compare into a copy of the same group. Seed 3:

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source bank_h.u_queue.tmr_c.q_TRELLIS_FF_Q_38.Q
   Info:      logic  0.21  1.47 Source bank_h.u_queue.tmr_a.voted_LUT4_Z_41.F
   Info:    routing  1.53  6.79 Net bank_h.u_queue.d_LUT4_Z_5_D[2] (85,47) -> (81,40)
   Info:    routing  0.38  7.38 Net bank_h.merge_next[3] (81,40) -> (81,40)
   Info:      setup  0.00  7.70 Source bank_h.u_queue.tmr_c.q_TRELLIS_FF_Q_45.DI
   Info: 1.92 ns logic, 5.79 ns routing

.. list-table::
   :header-rows: 1

   * - Resource
     - Run 7
     - Run 8h
   * - LUT4 (Yosys)
     - 4,545
     - 5,122
   * - TRELLIS_FF
     - 4,667
     - 4,969
   * - CCU2C, DP16KD, MULT18X18D
     - 264, 37, 16
     - 264, 37, 16

``runs/pfb/ooc.sh`` now also runs ``tools/check_tmr_groups.py`` on the synthesized netlist with ``tests/pfb/tmr_groups.txt``. On 8h it found ``bank_h.u_queue`` and ``bank_v.u_queue`` with 3 copies of 56 flip-flops and ``u_staging`` with 3 copies of 15 (6 passed, 0 failed). Run on the 8c netlist, which still stored the merging flag, it failed as it should::

    FAIL bank_h.u_queue: 57 flip-flops per copy, 56 expected
    FAIL bank_v.u_queue: 57 flip-flops per copy, 56 expected
    4 passed, 2 failed

The kept pairs are not in that check. They were counted by hand in the 8h netlist (two flip-flops on each of the 10 request, ahead and fresh inputs per bank, and one flip-flop for each parity bit, each with a load).

Unit tests of run 8
-------------------

``tests/pfb/run.sh`` ended ``12 passed, 0 failed`` on 8h in 77 s of wall time, with the two new tests (scrub without samples, register upsets). ``flow/lint.sh`` was clean on the working tree with 8h. The top-level testbench (``tests/top/run.sh``, default scenario, built in a separate folder on three cores) ended ``370 passed, 0 failed`` on the working tree of the time, and its R4 case still found the scrub request through the ``scrub_pending`` and ``scrub_request_a`` probes. The reference takes the read address of every cycle from the same rule as the RTL, so every existing test now also checks the writes performed during gaps. The queue-full test changed with the design: it runs with the input streaming, because without samples the sweep writes an upload within a few cycles, and it expects three upload slots and the fourth upload two cycles after the first write.

Mutations of the 8h RTL, run with ``run_tests.py --rtl`` on a copy in the build folder:

* ``sweep = hold`` in ``pfb_frontend.v`` (the old read address rule). The scrub-without-samples test failed: "2 upload or fault writes not performed when expected" and "upset on word 1412 of channel 1 not found without samples".
* ``match_a`` taking only ``ahead_copy_a`` in ``pfb_tap_bank.v``. The register-upset test failed with "31 words differ" and "channel 0 tap RAM differs at end, words [168, 1500]", the flip of the ahead copy writing slot 0 into the word being read.
* The merge into a scrub granted in the same cycle removed. The R4 test failed with "two queued writes to word 530" from the queue invariant and "word 530 of channel 0: upload +5 cycles from the read was overwritten".
* ``owed_v`` never set. The single-upset test, which now has word 600 of both channels found by one read, failed with "word 600 of channel 1: 0 tap_corrected pulses, expected 1" and "6 tap_corrected pulses".

The first try of that word 600 case placed the two upsets while the H scrub slot still held the scrub of word 1024. The H request was dropped and found again 847 cycles later, as the rules allow, so the case was moved to a time with both slots free.

Not checked: whole-image place and route with this front end, hold timing, the Icarus four-state run, and the fault campaign of the top level. The Murphi model ``writeback-taps`` still describes the shared queue with two free entries per scrub and no upload while a scrub request is up. The properties it checks (no older taps after an upload, an upset gone after its scrub) are the ones the R4 and upset tests check here, but the model was not changed to the scrub slot and was not run again.

Unit tests
----------

``tests/pfb/run.sh`` (Verilator 5.046 lint, build and ten tests) ended with ``10 passed, 0 failed`` in 59.5 s of wall time, including 36 s of Verilator build. The first test runs used Icarus Verilog, which ran at about 1,400 cycles per second (31 s for one 44,000-cycle test), so the testbench moved to Verilator. An Icarus run of the latency stimulus (155 cycles) showed no unknown value on any control output after the 16-cycle reset and gave the same output words as Verilator. That check was run by hand and is not part of ``run.sh``.

The testbench was seen to fail twice on purpose:

* RTL mutation. A copy of the RTL in ``build/pfb/mutant`` had the stale bit removed from the scrub condition in ``pfb_tap_read.v`` (``assign fresh = ~hit(word_address);``). The Verilator lint in ``run.sh`` stopped on the unused ``stale4``. Run without the lint (``run_tests.py --rtl build/pfb/mutant``), the tests ended ``7 passed, 3 failed``. The R4 test failed in all eleven cases, with the old taps written back over the upload ("word 650 of channel 0: upload +40 cycles from the read was overwritten"), the single-upset test counted every upset twice, and the double-error test reported the reloaded word once more.
* Wrong expected value. A copy of the reference with rnd(z, 10) computed as (z + 511) >> 10 failed the stream test with "81 words differ, first at cycle 170: got (0, -7621, -60000, 0, 0) expected (0, -7621, -60001, 0, 0)", ``0 passed, 1 failed``.

With run 7, ``tests/pfb/run.sh`` ended with ``10 passed, 0 failed`` in 32 s of wall time (the Verilator build of the testbench was partly cached). Two mutations of the new early compare were run without the lint (``run_tests.py --rtl``):

* ``next_a[i] = slot_address[i] == stage_next;`` in ``pfb_tap_bank.v``, which drops the hold candidate for port A, ended ``9 passed, 1 failed``. The hold test reported "1 upload or fault writes not performed when expected, first [(20176, 1, 777, 0)]".
* The stage 1 compare of the stale mark moved to stage 2 (``address1 == next_port_address`` in place of ``address == next_port_address`` in ``pfb_tap_read.v``) passed all ten tests. In a stream without gaps a write one cycle after a checked read can only come from the other port on words 1023 and 1024, which port A and port B read in consecutive cycles, and the R4 test had no case there. Two cases were added: an upset on word 1024 (channel H) and on word 1023 (channel V), found by one port, and an upload written by the other port in the next cycle. The mutant then ended ``9 passed, 1 failed`` with "word 1024 of channel 0: upload -2 cycles from the read was overwritten". The committed RTL of run 6 passes the new cases.

During development the tests found a testbench race (the upload handshake sampled at the clock edge under Verilator), a reference that kept the output of a token whose output register was cleared by ``rst``, and a second report of an uncorrectable word whose reload had been performed at the read that found it. The last was an RTL fault, fixed by applying the stale rule to reports.

Report map
----------

With two uncorrectable words in one channel, the front end reported each of them at every read. Each channel remembered one reported word (``known_h``, ``known_address_h`` and the V copies), so the second word displaced the first and every read of either was new again, up to twice per frame per word. The report bit now lives in a map of 2,048 x {parity, V, H} in one EBR (``pfb_report_ram``), read and written back by one operation per cycle, with a clear when an upload is staged. The unit note gives the rules.

The double-bit test now has two bad words in each channel, V 147 being the word that port B reads with V 1900. On the RTL before the map it failed, and with the map it passed::

    FAIL double-bit errors marked and reported
         word 300 of H reported 5 times, expected 2 (before and after reload)
         word 1900 of V reported 7 times, expected 1
         word 1151 of H reported 5 times, expected 1
         word 147 of V reported 6 times, expected 1

``tests/pfb/run.sh`` on the new RTL ended ``13 passed, 0 failed`` and the capture slips step ``14 passed, 0 failed``, with the Verilator lint clean.

Two stimuli were also run by hand from scripts in the build folder, which are not committed. The first made 64 to 66 words bad in both channels (pairs w and 2047 - w, the same word in both channels, words 0, 1023, 1024 and 2047, and random words) within 130 cycles, with ten single-bit upsets, 10% input gaps, 6,144 cycles without samples, and 16 reloads, half of them fault writes with two mask bits. Over seeds 1 to 5 every word was reported exactly as often as it was made bad (72 to 74 reports). The RTL before the map gave 1,035 reports for 74 on seed 1. The second placed about 108 uploads, good words and fault writes, from 10 cycles before to 44 cycles after a read of an already reported word. Seeds 1 and 3 gave exactly the expected reports. Seed 2 missed one report (H word 589, 161 reports for 162): the testbench's request queue was backed up, so uploads were staged in close succession, and a clear took the cycle of the word's only port A lookup before its reload, while its two port B lookups lost to port A lookups of the bad word 1458. That is the documented rule, in which a bad word replaced before any lookup is made is not reported.

``runs/pfb/ooc.sh`` was run on the RTL before the map and with it, in the same session:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - LUT4, FF, DP16KD
   * - before the map
     - 124.19
     - 116.81
     - 111.04
     - 5,140, 5,020, 37
   * - with the map
     - 130.21
     - 124.63
     - 126.21
     - 5,052, 5,059, 38

::

    seed 2: ERROR: Max frequency for clock 'clk': 124.63 MHz (FAIL at 160.00 MHz)
    Info:                          Sink bank_v.u_queue.tmr_c.state_TRELLIS_FF_Q_49.DI
    Info: 1.71 ns logic, 6.32 ns routing

The worst paths of all six runs end in the tap queue (``u_queue`` or ``u_ahead`` copies). A seed 2 run with ``--detailed-timing-report``, read by ``flow/endpoints.py --margin 6.25``, put the latest map endpoints at 6.33 ns (the enable of ``tap_error_addr``), 6.31 ns (``stored3`` from the EBR output) and 6.23 ns (the map's data input), against 8.02 ns for the worst queue endpoint. The check of the triplicated groups passed (10 passed, 0 failed), and all 38 DP16KD came out READBEFOREWRITE on both ports.

Not checked: the map is not in the fault campaign's list of protected memories, its parity was exercised only by reasoning, not by an injected upset, and no Murphi model covers its forwarding. The whole image was not placed again.
