Link unit out-of-context timing
===============================

The whole link unit (``spw_links``, both codecs, both packet FIFOs and the link manager) was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed by ``tests/spw/ooc.sh`` with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static``, seeds side by side. The clocks are constrained in ``tests/spw/ooc_clocks.py``: tx100 at 133 MHz, each recovered receive clock at 67 MHz, dsp72 at 96 MHz and ctrl25 at 33.3 MHz. The receive clocks use both edges, and nextpnr times the falling-edge flop into the rising-edge logic as a half-period path.

Engine loop
-----------

On the routed image the link engine's loop through its vote set the tx100 limit: s4 of the place and route record ("Place and route of rfi_top") met 100 MHz with no margin, with its two worst endpoints on the next state of ``u_engine`` bits 5 and 21, the drain flag and the source of the chosen packet. ``flow/logic_depth.py`` counts the LUT levels on the synthesized netlist from the engine's copies through the vote back into the copies. On commit 7d0ec18 the unit (``spw_links``) took nine levels and the image (``rfi_top``) ten, both through the choice of the next packet: the vote of IDLE, the pick from the heads, and the source, link and kind loaded in the same cycle. ``link_manager`` synthesized alone maps the same logic in seven levels. The depth therefore also grows with the design around it, because ABC relaxes every path that has slack against the deepest path of the module that it maps.

We made two changes:

* Commit 816daf4 registers the choice (packet found, reply to drain, source, link and kind), and the engine starts the chosen packet from IDLE in the next cycle. The head copies of a FIFO are registered as empty while its rewind goes out, which also removes a fault. The pick in the cycle after a rewind used heads from before it, and a reply rewound inside its guard went out on the link of the housekeeping packet queued behind it (new check in ``tb_spw_links``, 58 passed, 1 failed on commit 7d0ec18). The state terms now use the one-hot code, and the held byte's last flag is set only with its valid flag. The unit's loop fell to eight levels, then on IDLE.
* Commit 62b2c25 moves the next-state logic into ``link_engine``, kept through synthesis, and instantiates the LUT of the end-marker accept pulse, which Yosys had taken from the OR of the plain accept pulse. The engine's next state is five levels in the unit and in the image.

.. list-table:: LUT levels from the engine's copies back into them (``flow/logic_depth.py``)
   :header-rows: 1

   * - Netlist
     - Commit
     - Next state, accept pulses left out
     - Accept pulses, from the engine / from any start
   * - ``spw_links``
     - 7d0ec18
     - 9
     - 6 / 7
   * - ``spw_links``
     - 62b2c25
     - 5
     - 5 / 6
   * - ``rfi_top``
     - 7d0ec18
     - 10
     - 6 / 7
   * - ``rfi_top``
     - 62b2c25
     - 5
     - 6 / 7

The accept pulses (bits 0 and 33) run from the engine's offer through the transmitter's load decision and back, and their depth lies in the codec. Paths from the codec's copies take one level more.

``SEEDS="1 2 3 4" tests/spw/ooc.sh`` was run on both commits. Each seed was placed and routed again with ``--detailed-timing-report`` and otherwise the same options, which gave the same Fmax, and ``flow/endpoints.py REPORT clk --margin 7.5`` gave the latest tx100 arrival with setup into any copy of ``u_engine``.

.. list-table:: Before and after, tx100 against 133 MHz
   :header-rows: 1

   * - Commit
     - tx100, seeds 1 / 2 / 3 / 4 (MHz)
     - Worst path into ``u_engine`` (ns)
     - The same without the accept pulses (ns)
     - LUT4
     - Flip-flops
     - TRELLIS_COMB
   * - 7d0ec18
     - 133.21 / 135.06 / 125.52 (fail) / 141.66
     - 7.36 / 7.40 / 7.97 / 7.01
     - 6.84 / 7.15 / 7.58 / 7.00
     - 2,610
     - 1,713
     - 3,560
   * - 62b2c25
     - 144.68 / 140.63 / 129.50 (fail) / 143.49
     - 6.17 / 5.89 / 5.94 / 5.81
     - 5.55 / 5.82 / 5.83 / 5.75
     - 2,637
     - 1,722
     - 3,587

Every other clock passes on every seed of both commits. Before the change seeds 2 and 3 ended on the accept pulse into the engine (7.40 and 7.97 ns) and seeds 1 and 4 on the redundant codec's state through the transmitter (7.51 and 7.06 ns). After it seeds 1 and 2 end on the failover loss timer (6.91 and 7.11 ns), seed 4 on the control FIFO's fetch pointer (6.97 ns), and seed 3 misses on the redundant codec's loop through the vote of its link state (7.72 ns), eight LUT levels on both commits::

    Info:   clk-to-q  0.46  0.46 Source redundant.u_state.tmr_a.state_TRELLIS_FF_Q_20.Q
    Info:      logic  0.21  7.60 Source redundant.u_state.tmr_c.bits[26].hold.F
    Info: 2.12 ns logic, 5.60 ns routing
    ERROR: Max frequency for clock              'clk': 129.50 MHz (FAIL at 133.01 MHz)

A run of the kept module before the end-marker LUT was instantiated (not committed) reached 139.14 / 144.45 / 133.55 / 137.95 MHz, so the seed 3 miss follows the placement of a path that this change did not touch. The codec's link-state loop is now the deepest loop of the unit and the next one to shorten.

The tests ran on commit 62b2c25: ``tests/spw/run.sh`` 97 passed, 0 failed, ``flow/lint.sh`` clean, and the top-level scenarios ``default``, ``credit_failover``, ``reply_credit``, ``link_faults``, ``reset_tx100``, ``fault`` and ``fault_events`` 376, 135, 127, 323, 117, 703 and 542 passed, 0 failed. The fault campaign registers ``links.manager.u_engine`` at 37 bits per copy. Its CI sample flipped three of them, and scenario ``fault_full`` (the first simulation of ``tests/faults/run.sh --full``) flipped all 111 bits of the three copies with the outcome expected, 9,634 passed, 0 failed. ``fault_full_2`` was not run. The testbench of the commit that adds this record also flips the chosen packet's link in ``tb_spw_links``, and ``tests/spw/run.sh`` gave 97 passed, 0 failed with it.

Not run: the whole-image place and route, so the loop with the copies in their separated regions is not measured for this change. Holds were reported clean by nextpnr and not examined per path.

Release guard
-------------

The release guard (GUARD state, 10-bit ``u_guard`` group), the end-marker flag of the abort and the ``tmr_corrected`` output were added, and ``SEEDS="1 2 3 4 5" tests/spw/ooc.sh`` was run on that RTL. An earlier run of seeds 1 to 3, before edits to comments only, gave the same figures. tx100 meets 133 MHz on seeds 1 to 4 and misses on seed 5. Every other clock passes on every seed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - tx100 (``clk``)
     - 133
     - 138.73
     - 145.05
     - 142.53
     - 136.99
     - 131.48 (fail)
   * - nominal rx
     - 67
     - 93.95
     - 76.29
     - 93.48
     - 96.97
     - 88.11
   * - redundant rx
     - 67
     - 108.91
     - 110.89
     - 119.16
     - 103.71
     - 99.62
   * - dsp72 (``sci_clk``)
     - 96
     - 136.20
     - 137.70
     - 130.77
     - 136.09
     - 134.37
   * - ctrl25 (``ctrl_clk``)
     - 33.3
     - 136.78
     - 147.60
     - 139.76
     - 135.15
     - 140.85

.. list-table:: Before and after
   :header-rows: 1

   * - RTL
     - tx100, seeds 1 to 5 (MHz)
     - LUT4
     - CCU2C
     - Flip-flops
     - TRELLIS_COMB
   * - triplicated, previous revision
     - 136.26 / 139.51 / 148.19 / 148.99 / 137.23
     - 2,604
     - 247
     - 1,600
     - 3,548
   * - release guard and ``tmr_corrected``
     - 138.73 / 145.05 / 142.53 / 136.99 / 131.48
     - 2,993
     - 256
     - 1,648
     - 3,963

A synthesis of the same RTL with ``tmr_corrected`` tied low gives 2,702 LUT4 and 1,636 flip-flops, so the correction flags cost 291 LUT4 and 12 flip-flops. The guard timer, its voters and the two engine bits cost the other 98 LUT4.

The guard is counted in a 9-bit timer of its own, and its end is compared a cycle ahead into a registered flag, so the engine sees only registered inputs from it. No critical path of the five runs passes through the new logic:

* seeds 1, 3 and 4 end on the receive buffer's forward into the ctrl25 crossing and the credit counts (seed 1, 7.21 ns, 1.71 ns logic and 5.50 ns routing),
* seed 2 ends on the microsecond tick into the stall timer (6.89 ns),
* seed 5 ends on the engine's Run copy through the failover choice into the 24-bit loss timer (7.61 ns, 1.71 ns logic and 5.90 ns routing).

Excerpt of the seed 5 report::

    Info:   clk-to-q  0.46  0.46 Source manager.u_engine.tmr_b.q_TRELLIS_FF_Q_28.Q
    Info:                          Sink manager.u_failover.tmr_c.q_TRELLIS_FF_Q_4.DI
    Info: 1.71 ns logic, 5.90 ns routing
    ERROR: Max frequency for clock              'clk': 131.48 MHz (FAIL at 133.01 MHz)

The seed 5 miss is on a path that this revision did not change and that the earlier record already named on seeds 4 and 5. It was not worked on. Registering the clear of the loss timer (Run of the active link, host select or switch) would take the Run copy out of that path at the cost of one cycle in a microsecond timer. Holds were reported clean by nextpnr and not examined per path.

Triplication
------------

With the link state and the failover state triplicated, tx100 meets 133 MHz on all five seeds run. Every other clock passes on every seed. The figures are those of ``SEEDS="1 2 3 4 5" tests/spw/ooc.sh`` on the RTL as committed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - tx100 (``clk``)
     - 133
     - 136.26
     - 139.51
     - 148.19
     - 148.99
     - 137.23
   * - nominal rx
     - 67
     - 87.58
     - 98.27
     - 109.99
     - 102.63
     - 98.99
   * - redundant rx
     - 67
     - 98.02
     - 100.91
     - 95.04
     - 88.07
     - 90.30
   * - dsp72 (``sci_clk``)
     - 96
     - 133.90
     - 141.72
     - 133.99
     - 129.85
     - 153.59
   * - ctrl25 (``ctrl_clk``)
     - 33.3
     - 138.06
     - 141.12
     - 152.35
     - 147.19
     - 141.70

.. list-table:: Before and after
   :header-rows: 1

   * - RTL
     - tx100, seeds 1 / 2 / 3 (MHz)
     - LUT4
     - CCU2C
     - Flip-flops
     - TRELLIS_COMB
     - EBR
   * - before triplication
     - 126.12 / 121.74 / 128.62
     - 1,094
     - 233
     - 1,075
     - 1,994
     - 11
   * - triplicated, as committed
     - 136.26 / 139.51 / 148.19
     - 2,604
     - 247
     - 1,600
     - 3,548
     - 11

The seed 3 figure before triplication was run for this record on the earlier RTL. ``check_tmr.py`` on the same netlist finds the ten groups with three kept copies each (225 protected bits, 675 flip-flops in copies). The LUT increase is mostly the voter and the load multiplexer of each copy's bits, which ``keep_hierarchy`` keeps from being simplified with the tied ``load`` input.

Cause and fix
-------------

The first triplicated netlist ran at 101.67, 108.55 and 102.03 MHz. Each protected register gained a voter at its output and a multiplexer at its input, and the next value of every group fans out to three copies. That adds two LUT levels and a longer net to every path that ends in the state, so the decisions that the earlier run record left unregistered became far too long.

We then took every cross-unit condition out of the next-state logic by registering it, and made the two state machines one-hot, so that each state bit is a short sum of terms:

* The codec counts the characters it sent from registered pulses, decodes each received token on its way into the token register, registers the disconnect flag and the credit error, and computes its limit flags (credit above zero, above 48 and 49, any credit granted) from compares of the present counts. The FCT room check is two registers deep.
* The codec's state is one-hot and kept with the previous state, so the timer restart, the epoch toggle and the timeout qualification come from registers.
* The link manager reads the FIFO from a decision made from registers only, refilling the holding register the cycle after it empties. The offer to the codecs, the accept pulse, a cut link, an expired credit stall and an emptied FIFO are registered. The next packet is chosen from registered copies of the FIFO heads and the Run bits a cycle before it starts, and the failover logic uses the same Run copies.
* The link manager's engine is one-hot, with each state bit and output written as its own sum of terms.

Every registered condition costs one cycle and no rate, because characters load at least four strobes apart. The testbenches were run after each step.

.. list-table:: Steps, tx100 on seeds 1 / 2 / 3 (MHz)
   :header-rows: 1

   * - Step
     - Critical path before the change
     - Change
     - tx100
   * - 9
     - (none, triplication added)
     - link state, credit, disconnect and failover groups
     - 101.67 / 108.55 / 102.03
   * - 10
     - FCT request and the manager's offer through the transmitter into the credit counts
     - sent characters counted from registered pulses, offer and accept registered
     - 107.48 / 106.81 / 107.56
   * - 11
     - credit counts and compares into the codec's next state
     - tokens decoded into the register, limit flags registered
     - 109.23 / 114.34 / 100.31
   * - 12
     - encoded state through token gating into the next state and its compares
     - one-hot codec state with the previous state, limit flags from present counts
     - 114.34 / 117.43 / 112.42
   * - 13
     - FCT room compare, state change into the timeout flags
     - room check two registers deep, timeouts qualified by the previous state
     - 126.55 / 125.23 / 117.25
   * - 14
     - manager's encoded engine state into the registered offer and read enable
     - one-hot engine
     - 115.82 / 111.91 / 109.93
   * - 15
     - codecs' Run and credit through cut and stall into the engine
     - cut and credit stall registered
     - 126.10 / 126.94 / 121.26
   * - 16
     - control FIFO head into the next link, accept into the offer
     - offer from the present state, next packet chosen a cycle ahead
     - 129.77 / 129.47 / 123.89
   * - 17
     - accept pulse through the engine into the read enable
     - read enable from registers, FIFO heads registered
     - 129.25 / 130.99 / 129.70
   * - 18
     - codec accept pulse across the unit into the engine
     - accept pulse registered in the manager instead of the codec
     - 129.42 / 119.10 / 121.04
   * - 19
     - engine priority chain
     - engine written as one sum of terms per bit
     - 119.37 / 132.59 / 127.81
   * - 20
     - credit error into the codec's next state, drain end through the FIFO output
     - credit error registered
     - 133.83 / 128.27 / 126.07
   * - 21
     - stall and flush through the FIFO output into the engine, Run bits into the choice
     - flush and Run copies registered
     - 118.74 / 129.87 / 135.87
   * - 22
     - drain end through the FIFO output, 24-bit stall compare
     - drain ends on the held last byte, stall limit compared a cycle ahead
     - 123.43 / 124.81 / 132.54
   * - 23
     - FIFO valid in the read enables, Run bits into the loss timer
     - ready without valid, failover on the Run copies
     - 121.61 / 135.08 / 124.42
   * - 24
     - stall condition into the 24-bit stall timer
     - stall registered before it is timed
     - 140.63 / 144.51 / 126.79
   * - 25
     - cut or stall into the engine
     - one registered fail flag
     - 132.98 / 137.89 / 136.41
   * - 26
     - link reset pulse term
     - link reset as one flat term
     - 146.46 / 144.84 / 143.02
   * - 27
     - reply drop term into the release pulse (step 26 on seed 4, 129.47 MHz)
     - reply drop as one flat term
     - 143.16 / 135.37 / 137.04
   * - committed
     - receive buffer forward (step 27 on seed 5, 129.02 MHz)
     - signal names and source layout only
     - 136.26 / 139.51 / 148.19

The spread between steps, up to 15 MHz on one seed for a change of a few LUTs, shows that routing is more than two thirds of every critical path and that placement noise is as large as most single changes. Seeds 4 and 5 were run only from step 26 on. Step 26 missed on seed 4 (129.47 MHz) and step 27 on seed 5 (129.02 MHz). The committed RTL differs from step 27 in names only and met 133 MHz on all five seeds, so a sixth seed may still miss on the receive buffer's forward path.

Remaining paths
---------------

The slowest tx100 path of the final run is in the codec's receive buffer: the buffer count, the crossing's full flag and the forward decision into the buffer count again (seed 1, 7.34 ns, 1.71 ns logic and 5.63 ns routing). It was not changed in this revision and is the most likely path to miss on another seed. Registering the forward decision would need a ready that the ``cdc_async_fifo`` write port does not give a cycle ahead. Seeds 4 and 5 end on the 24-bit compare of the failover loss timer (6.71 ns on seed 4).

Excerpt of the seed 1 report::

    Info: Max frequency for clock          'sci_clk': 133.90 MHz (PASS at 96.01 MHz)
    Info: Max frequency for clock 'redundant.rx_clk': 98.02 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock   'nominal.rx_clk': 87.58 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock         'ctrl_clk': 138.06 MHz (PASS at 33.30 MHz)
    Info: Max frequency for clock              'clk': 136.26 MHz (PASS at 133.01 MHz)
    Info: 1.71 ns logic, 5.63 ns routing

Not checked: hold times were reported clean by nextpnr but not examined per path, the crossing bounds of the clock-domain crossing note were not extracted from the routed design, and no region constraint keeps the three copies of a group apart in this out-of-context run, so the voter loop delays with separated copies are not known yet.

Earlier steps
-------------

The first revision of the unit reached 126.12 and 121.74 MHz on seeds 1 and 2 without triplication, after eight steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Critical path before the change
     - Change
     - tx100 (seed 1 / 2, MHz)
   * - first run
     -
     -
     - 84.07 / 86.66
   * - 1
     - science EBR output (5.05 ns clock to output) through the cascade mux into the transmitter
     - read side fetches ahead into a four-word queue, EBR output registered twice
     - 103.57 / 97.98
   * - 2
     - receive buffer room compare through the FCT request and the codec accept pulse into the FIFO fetch
     - FCT request registered, fetch no longer waits for the accept pulse
     - 114.90 / 109.81
   * - 3
     - link state timer compares into the next state and the timer reset
     - timeouts compared a cycle ahead, timer restarted a cycle after the change
     - 109.30 / 116.80
   * - 4
     - (receiver restart changed to the epoch scheme for a functional fault)
     -
     - 119.08 / 113.73
   * - 5
     - codec accept pulse through the link manager into the FIFO read enables
     - holding register between FIFO and codec
     - 105.03 / 112.68
   * - 6
     - 24-bit credit timeout compare into rewind and release
     - compared a cycle ahead
     - 106.72 / 112.89
   * - 7
     - EBR cascade mux (8 x 2048 x 9), release and rewind fan-out into the FIFO
     - one 16K x 1 memory per bit for the science FIFO, release and rewind registered
     - 121.77 / 123.14
   * - 8
     - received-token FIFO into the state machine, transmit credit compare
     - received token registered, credit flag registered
     - 126.12 / 121.74
