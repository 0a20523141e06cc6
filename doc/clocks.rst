Clock and reset plan
====================

The image has seven clock domains. The ADC clock and the 25 MHz oscillator enter on pins, two PLLs derive the DSP and link clocks, and each SpaceWire receiver forms its own clock from D xor S. The DSP clocks pass through clock switches that fall back to the oscillator while the ADC clock is missing, so the sequencer, the scrubbers and the formatter keep running through an outage. All of it is in ``clock_reset`` (``rtl/top/clock_reset.v``) except the receive clocks, which belong to ``spw_codec``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - MHz
     - Source
     - Net in ``rfi_top``
   * - adc
     - 96
     - ADC forwarded clock, LVDS on PCLKT6_0 (H2)
     - ``adc_clk`` port
   * - dsp96
     - 96
     - DSP PLL CLKOP through DCSC ``dsp96_switch``
     - ``dsp96_clk``
   * - dsp72
     - 72
     - DSP PLL CLKOS through DCSC ``dsp72_switch``
     - ``dsp72_clk``
   * - tx100
     - 100
     - link PLL CLKOP
     - ``tx100_clk``
   * - rx_nom, rx_red
     - up to 50, both edges
     - D xor S of each link, in ``spw_codec``
     - ``links.nominal.rx_clk``, ``links.redundant.rx_clk``
   * - ctrl25
     - 25
     - oscillator, LVCMOS33 on URC_GPLL1T_IN (A24)
     - ``osc25`` port

Every clock has a FREQUENCY constraint in ``constraints/rfi_top.lpf`` (see the pin and bank plan). The receive clocks run at up to 50 MHz and are constrained at 59.6 MHz, because they are clocked on both edges and their shortest phase is 8.4 ns (external interface timing note, SpaceWire inputs). nextpnr times the half-period paths inside the receiver against 8.389 ns.

PLLs
----

.. list-table::
   :header-rows: 1

   * - Setting
     - DSP PLL
     - Link PLL
   * - Site
     - lower left, ``X2/Y94/EHXPLL_LL``
     - upper right, ``X125/Y4/EHXPLL_UR``
   * - Reference
     - adc, 96 MHz
     - oscillator, 25 MHz, on its dedicated input
   * - CLKI_DIV, CLKFB_DIV
     - 1, 1
     - 1, 4
   * - Feedback
     - CLKOP
     - CLKOP
   * - VCO
     - 576 MHz
     - 600 MHz
   * - CLKOP_DIV, CLKOP
     - 6, 96 MHz
     - 6, 100 MHz
   * - CLKOS_DIV, CLKOS
     - 8, 72 MHz
     - not used
   * - Reset
     - held while the ADC clock is absent, once both switches have left it
     - none

The DSP PLL reference comes from the ADC clock pin through the clock network, not from a dedicated PLL input, because the plan puts the ADC clock on a PCLK pair of bank 6 and the bank's PLL input pair (LLC_GPLL0T_IN, W2) is kept free. The charge pump and loop filter attributes are the values that ``ecppll`` writes. The CPHASE settings (DIV - 1) give zero phase.

Backup clock switch
-------------------

``dsp96_clk`` and ``dsp72_clk`` each come from a DCSC (the device has two). CLK0 is the PLL output and CLK1 the 25 MHz oscillator. ``SEL0`` is high for the backup, ``SEL1`` and ``MODESEL`` are low and ``DCSMODE`` is POS, the glitch-free mode. The PLL is selected only while the ADC clock is present and the PLL has been locked for 256 ctrl25 cycles (10.24 us). On a loss the select drops on the next ctrl25 edge.

A glitch-free switch has to see the old clock to leave it. After the ADC clock stops, the DSP PLL output is the old clock, and the switch relies on the PLL output running on unlocked. We assume that from the behaviour of the VCO when its reference is lost, but nothing in the data sheet states it, and it has not been shown on hardware. We do not assume that the output runs while the PLL is held in reset, so the reset is raised only after both switches have left the PLL.

The wait is derived from the switching rule. A switch parks at the first falling edge of its old clock after SEL0 changes, and we allow three such edges, in case the switch samples SEL0 on the old clock through flops of its own, which the documents we have do not describe. The slower old clock is CLKOS at 72 MHz, so three falling edges take at most 41.7 ns. SEL0 comes from the flop ``pll_selected`` through an inverter, and we take its routing to be under one ctrl25 cycle (40 ns), far above a routed net of the image, though the flow does not check it. The switches have thus left the PLL 81.7 ns after the edge on which ``pll_selected`` falls, and ``dsp_pll_reset`` rises on the third ctrl25 edge after it (120 ns, ``SWITCH_WAIT``). The margin also covers an unlocked PLL output that has slowed to 37.5 MHz, whose three falling edges still come within 80 ns.

.. list-table:: DSP PLL reset and switch select, in ctrl25 edges
   :header-rows: 1

   * - Event
     - Edge
     - Change
   * - loss
     - L
     - ``adc_clock_present`` falls
   * -
     - L + 1
     - ``pll_selected`` falls, both switches are told to leave the PLL, hold is requested
   * -
     - L + 4
     - ``dsp_pll_reset`` rises
   * - return
     - R
     - ``adc_clock_present`` rises
   * -
     - R + 1
     - ``dsp_pll_reset`` falls, and the lock is awaited
   * -
     - after lock
     - ``pll_selected`` rises once the synchronized lock has held for 256 cycles, and hold falls 64 cycles later
   * - ctrl25 reset
     - asserted
     - ``pll_selected`` falls at once, and ``dsp_pll_reset`` is held low, so the PLL runs while the switches leave it
   * -
     - release + 3
     - ``dsp_pll_reset`` rises, since the ADC clock counts as present only 1,024 divided edges after the release

A select that is already low when the ADC clock is lost (the PLL never locked, or lost lock first) has waited out the three edges, and the reset rises on the edge after the loss.

The simulation model of the PLL keeps its outputs running when unlocked and stops them while RST is held. The model of the DCSC parks its output low at the next falling edge of the old clock and follows the new clock from its next falling edge, and it stays parked if the old clock has stopped. Both models are written from this description and not from the silicon.

ADC clock activity monitor
--------------------------

A 4-bit counter in the adc domain, without reset, divides the ADC clock by 16. Its top bit (a 6 MHz square wave) crosses into ctrl25 through a two-flop synchronizer. The ADC clock counts as lost after 16 ctrl25 cycles (640 ns) without a change of that bit at the synchronizer output, which is at most 0.76 us after the last ADC edge (a change passed by the synchronizer up to three ctrl25 cycles after the clock stopped, then the 16 cycles), and as present after 1,024 changes without such a gap (85.3 us at 96 MHz). A loss pulses ``adc_clock_lost`` (counted in ADC_CLOCK_LOSSES and sent as event 0x01) and clears STATUS bit 0.

Resets
------

Every domain has its own reset, asserted asynchronously and released on two edges of its own clock by ``reset_sync``. The root is a 4-bit power-on count in ctrl25, which starts at zero from the bitstream and holds the reset for 15 ctrl25 cycles, or ``ext_reset_n``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset asserted by
     - Released on
   * - ctrl25
     - power-on count, ``ext_reset_n``
     - ctrl25
   * - adc
     - ctrl25 reset, ADC clock not present
     - adc, once the monitor sees the clock again
   * - dsp96, dsp72
     - ctrl25 reset
     - dsp96, dsp72 (the switched clocks)
   * - tx100
     - ctrl25 reset, link PLL not locked for 256 ctrl25 cycles
     - tx100
   * - rx_nom, rx_red
     - inside ``spw_codec``
     - the receive clock

The reset synchronizers are kept through synthesis. Yosys would otherwise merge synchronizers with the same clock and input (the dsp96 and dsp72 domain resets with the first two stages of the configuration channels' three-stage resets, which take the same ctrl25 reset into the same domain), and the routed check could not find them by name.

Reset distribution. A domain reset leaves its synchronizer as one flop, and the units of a domain lie across the device, so a reset routed straight to all of them crosses the die within one period (10.6 ns on run k1 of the place and route record). Each reset bridge therefore takes both of its resets through a ``reset_replica`` of its own, one flop asserted asynchronously and released on the edge after its source, which the placer puts beside the bridge. In dsp72 the core, the formatter and the time-code tag registers each take the domain reset through a replica too, so all three leave reset on the same edge, one dsp72 cycle after the synchronizer. The replicas are kept through synthesis for the same reason as the synchronizers.

The dsp96 and dsp72 resets do not follow the ADC clock, because the sequencer, the tap scrub and the formatter must keep their state through an outage. The capture, front end, FFT and moment data path is held instead by ``dsp96_hold`` and ``dsp72_hold``, levels in their own domains that are also high while the domain is in reset. The run level (the inverse of hold) crosses from ctrl25 through ``cdc_sync``, so the synchronizer's reset value keeps the data path held. Hold rises on the first ctrl25 edge after a loss and falls 64 ctrl25 cycles (2.56 us) after the switch back to the PLL.

The FFTs are also held in reset while ``cfg96_loaded`` is low, that is while the dsp96 shadow of FFT_SHIFT does not yet hold the committed set after a reset, so no frame is transformed with a shift that the registers do not show.

The capture FIFO takes ``dsp96_hold`` as its read-side reset. Its reset bridge therefore closes the adc side too, and a word is only accepted once both sides are running.

Loss and return of the ADC clock
--------------------------------

On a loss:

* the monitor declares the clock lost within 0.76 us,
* the switches go to the oscillator and hold is raised, so dsp96 and dsp72 run at 25 MHz with the data path held,
* the DSP PLL is put into reset three ctrl25 cycles after the switch select fell (Backup clock switch),
* the adc domain is reset, which clears the lane training,
* STATUS bits 0, 1 and 3 fall and event 0x01 is sent (bit 1 because the DSP PLL is held in reset).

On a return, the steps below run in order. Lane training runs on the raw ADC clock while the PLL locks, so it adds nothing to the total as long as it ends first.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - monitor declares the clock present (1,024 divided edges)
     - 85.3 us
   * - DSP PLL lock after its reset is released (assumed, see below)
     - 15 ms
   * - lock qualification (256 ctrl25 cycles)
     - 10.2 us
   * - switch back and hold release (64 ctrl25 cycles, plus synchronizers)
     - 2.7 us
   * - filter bank delay line refill (7 frames), passed over by the sequencer
     - 149.3 us
   * - frame 7 into the FFT, which releases its bin 0 with the last word
     - 21.3 us
   * - front end, FFT, spectrum FIFO and dsp72 input pipelines
     - 1.0 us
   * - total
     - 15.27 ms

In parallel with the lock, the ADC setup writes three SPI frames of 24 bits at 3.125 MHz (23 us) and trains both channels. The delay search of each channel takes 46.6 us and the capture starts about 202 us after the clock returns (capture unit note), so the training stays inside the lock for a lock time above about 102 us. Below that, frame 0 waits for the first capture word, and the training takes the place of the first four rows.

Resume budget
-------------

The resume time is defined in the specification (Loss and return of the ADC clock), from the first ADC clock edge at the pin to the start of the first interval not marked corrupt, and is at most max(t_lock + 100 us, 202 us) + 172 us. The requirement is a new interval within one short interval of the clock's return, 8.192 ms. The PLL lock time is taken as 15 ms, the maximum tLOCK of the sysCLOCK PLL timing table of the ECP5 and ECP5-5G Family Data Sheet. The figure is marked assumed, because it has not been checked against a copy of the data sheet for this note.

Without the lock, the steps take 85.3 + 10.2 + 2.7 + 149.3 + 21.3 + 1.0 = 270 us. With the data sheet's 15 ms the total is 15.27 ms, which is 7.08 ms over the budget. The budget holds only for a lock time below 8.192 - 0.272 = 7.92 ms. The external figure stands, so the requirement is not met by design on the maximum lock time, and it is listed as a known issue. The top-level clock-return scenarios (``clockloss`` and ``clockloss_slow``) measure the resume time with the lock time as a parameter of the PLL model (``lock_time_ns``).

The sequencer does not start an interval on the seven refill frames, whose frame-start words carry the corrupt mark, so the first interval after a return is the first clean one. The top-level scenarios on the RTL with this rule gave:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Lock
     - First capture word
     - First interval, clean
     - Specification
     - Before the rule
   * - ``clockloss``, both returns
     - 50 us
     - 194.6 us
     - 366.3 us and 366.2 us
     - 374.0 us
     - 216.9 us, marked, first clean 899.6 us
   * - ``clockloss_slow``
     - 15 ms
     - 15,098.4 us
     - 15,270.1 us
     - 15,272.0 us
     - first clean 15.80 ms

With the 50 us lock the lane training is the longer path. The 15 ms run meets the specification's figure and misses the 8.192 ms budget, as the arithmetic above says.

Crossings made at the top level
-------------------------------

The units cross their own boundaries. The crossings below are made in ``rfi_top`` and ``clock_reset`` from the modules of ``rtl/cdc`` and ``event_crossing``. The instance paths are those of ``rfi_top``, and the crossing check of the flow holds the same list.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Instance
     - Means
   * - adc
     - dsp96
     - capture words {gap, index, h, v}
     - ``capture_fifo``
     - ``cdc_async_fifo``, 36 bits, depth 16
   * - dsp96
     - dsp72
     - spectrum words (85 bits and 5 parity bits)
     - ``spectrum_fifo``
     - ``cdc_async_fifo``, 90 bits, depth 512
   * - adc
     - ctrl25
     - divided ADC clock
     - ``clocks.adc_tick_sync``
     - ``cdc_sync``
   * - adc
     - ctrl25
     - trained, capturing
     - ``trained_cross``
     - ``cdc_sync``, three independent levels
   * - adc
     - ctrl25
     - lane delays found by training (91 bits)
     - ``lane_delay_cross``
     - ``cdc_handshake``, sent once per capture start
   * - adc
     - ctrl25
     - capture error pulses
     - ``capture_error_cross``
     - ``event_crossing``
   * - adc
     - ctrl25
     - corrections of the capture's triplicated settings and lane delays
     - ``capture_corrected_cross``
     - ``event_crossing``
   * - ctrl25
     - adc
     - train requests
     - ``train_cross``
     - ``cdc_sync``, two independent levels
   * - ctrl25
     - dsp96, dsp72
     - run level (inverse of hold)
     - ``clocks.dsp96_hold_cross``, ``clocks.dsp72_hold_cross``
     - ``cdc_sync``
   * - PLLs
     - ctrl25
     - lock
     - ``clocks.lock_sync``
     - ``cdc_sync`` from an output without a clock
   * - ctrl25
     - DSP PLL
     - reset (``RST``)
     - ``clocks.dsp_pll``
     - flop ``dsp_pll_reset``, an asynchronous input
   * - ctrl25
     - clock switches
     - select (``SEL0`` of both DCSCs)
     - ``clocks.dsp96_switch``, ``clocks.dsp72_switch``
     - flop ``pll_selected`` through an inverter, an asynchronous input
   * - ctrl25
     - tx100
     - link enables and timeouts
     - ``settings_cross``
     - ``cdc_handshake``, resampled continuously
   * - ctrl25
     - tx100
     - link select command
     - ``select_cross``
     - ``cdc_handshake``
   * - tx100
     - ctrl25
     - link in Run, active link
     - ``link_level_cross``
     - ``cdc_sync_voted``, three levels from three launch copies, voted in ctrl25
   * - tx100
     - ctrl25
     - time-codes, time-code seen, time-code tag
     - ``link_view_cross``
     - ``cdc_handshake``, resampled continuously
   * - tx100
     - ctrl25
     - failover with new link, reply dropped with its detail
     - ``failover_cross``, ``reply_dropped_cross``
     - ``cdc_handshake``
   * - tx100
     - ctrl25
     - link error pulses, corrections of the link's triplicated state and of ``link_level_cross``
     - ``link_error_nom_cross``, ``link_error_red_cross``, ``links_corrected_cross``
     - ``event_crossing``
   * - tx100
     - dsp72
     - time-code tag of the active link
     - ``tag_cross``
     - ``cdc_handshake``, resampled continuously
   * - tx100
     - dsp72
     - failover (started product slices sent again)
     - ``failover_to_dsp72``
     - ``event_crossing``
   * - dsp96, dsp72
     - ctrl25
     - parity, SECDED, corrupt-interval and dropped-packet pulses, spectrum words lost at the spectrum FIFO and capture slips found by the front end, corrections of the shadows and the sequencer
     - ``parity_fft_cross``, ``parity_spectrum_cross``, ``parity_pfb_cross``, ``tap_corrected_cross``, ``tap_uncorrectable_cross``, ``moment_corrected_cross``, ``moment_uncorrectable_cross``, ``stokes_corrected_cross``, ``stokes_uncorrectable_cross``, ``corrupt_interval_cross``, ``diag_dropped_cross``, ``flags_dropped_cross``, ``products_dropped_cross``, ``spectrum_lost_cross``, ``capture_slip_cross``, ``dsp96_corrected_cross``, ``dsp72_corrected_cross``, ``sequencer_corrected_cross``
     - ``event_crossing``, one per pulse
   * - dsp96
     - ctrl25
     - channel and word address of an uncorrectable tap word
     - ``tap_detail_cross``
     - ``cdc_handshake``
   * - dsp72
     - ctrl25
     - interval and long-integration counts
     - ``counts_cross``
     - ``cdc_handshake``, resampled continuously

The domain reset synchronizers are ``clocks.adc_reset``, ``clocks.dsp96_reset``, ``clocks.dsp72_reset`` and ``clocks.tx100_reset``.

A failover or dropped reply that comes while the previous one is still in its handshake (about 0.5 us) is not passed on, so its count and event are lost. The link manager makes these far apart in normal operation. An uncorrectable tap word is counted through ``event_crossing``, so its count is never lost, but a second one within the handshake's round trip keeps neither its address nor its event.

The link levels leave tx100 from three launch copies, each through its own synchronizer, and are voted in ctrl25, because a vote taken in tx100 is a LUT that can glitch while its inputs change. A launch copy that disagrees with the others is reported as a correction of the link state. The PLL lock outputs have no clock to time from. Their synchronizer is bounded by its settling path instead, the first flop to the second within one ctrl25 period (clock-domain crossing note). The PLL reset and the clock switch selects are asynchronous inputs of the hard blocks, and each comes from one ctrl25 flop (through an inverter for the selects), so it cannot glitch.

The train requests cross as independent levels. A request that rises while the adc domain is in reset is seen as a rising edge when the reset ends, because the synchronizer also starts from zero.

Verification
------------

``tests/top_smoke/run.sh`` runs ``tb_clock_reset`` in Icarus with the simulation models of EHXPLLL and DCSC (lock after 200 reference edges). It checks the power-up of every domain, that a stopped ADC clock is reported once within 1 us, that the adc domain is reset and the data path held while dsp96 and dsp72 keep running on the 25 MHz backup, that both clocks return to 96 and 72 MHz, that no clock phase shorter than 4.5 ns appears on either switched clock, that ``ext_reset_n`` resets every domain, and, at every rise of ``dsp_pll_reset``, that ``pll_selected`` fell at least three ctrl25 edges before. The run gave 24 passed, 0 failed, with 100.4 us from the return of the ADC clock to the release of hold. The same testbench builds and passes under Verilator 5.046 with ``--timing``.
