Pin and bank plan
=================

The image uses six banks of the LFE5U-85F in the CABGA554 package. The LVDS interfaces sit on the 2.5 V banks of the left and right sides, the ADC on bank 6 and the two links on banks 2 and 3. The 3.3 V discretes sit on the top banks 0 and 1 and the bottom bank 4. Bank 7 is spare, and the constraints set no VCCIO for it. Every pin below is taken from the Trellis database (``iodb.json`` of the LFE5U-85F, package CABGA554), read at run time by ``flow/pins.py``, which also writes ``constraints/rfi_top.lpf``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
   * - 0
     - top
     - 3.3 V
     - ADC SPI and control
   * - 1
     - top
     - 3.3 V
     - oscillator, housekeeping ADC SPI, status
   * - 2
     - right
     - 2.5 V
     - nominal link
   * - 3
     - right
     - 2.5 V
     - redundant link
   * - 4
     - bottom
     - 3.3 V
     - external reset, watchdog, reboot request, image indicator
   * - 6
     - left
     - 2.5 V
     - ADC clock, frame and twelve data pairs
   * - 7
     - left
     - not set
     - spare

Rules
-----

We placed the pins by the following rules, and ``flow/pins.py check`` fails on any breach.

* An LVDS port names the true pin of its pair (PIO A or C). The complement pin (B or D) is reserved with it and carries no other port.
* LVDS outputs sit on A/B pairs of a left or right bank, the pairs with the true LVDS driver.
* LVDS inputs use the on-chip 100 ohm differential termination (``DIFFRESISTOR=100``), which exists only on the left and right banks. The link receivers are terminated the same way as the ADC lanes.
* Every port's I/O standard matches its bank's VCCIO (LVDS and LVCMOS25 at 2.5 V, LVCMOS33 at 3.3 V).
* A data pin has no special function in the database, so no PLL input, VREF or clock pin is spent on it. A pin with a function is used only for that function (the ADC clock on PCLKT6_0, the oscillator on URC_GPLL1T_IN), and the complement of a clock pin may only carry the matching C function.
* No pin is used twice.

ADC, bank 6
-----------

The ADC forwarded clock enters on the clock-capable pair PCLKT6_0. It feeds the adc global clock and the reference input of the DSP PLL (the lower-left PLL, placed at ``X2/Y94/EHXPLL_LL``). The H lanes use the pairs of the LDQ77 group and the V lanes the LDQ77 and LDQ89 groups next to it, so all twelve lanes and the frame pair sit in rows 53 to 86 of the left edge. Pair i of a channel carries sample bits 2i and 2i+1 (see the ADC capture unit notes).

Every data and frame pair enters its IDDRX1F through its own DELAYF, whose tap the capture's delay search sets at each training. The clock pair has no delay. A pair can be centred where its eye centre arrives up to 3.175 ns (127 taps of an assumed 25 ps) before a sampling edge. Pairs outside that are placed at the nearest end of the range, as derived in the ADC capture unit notes.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Direction
     - Standard
     - Function
   * - ``adc_clk``
     - H2
     - H1
     - in
     - LVDS, 100 ohm
     - PCLKT6_0
   * - ``adc_frame``
     - L2
     - M1
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[0]``
     - P4
     - P5
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[1]``
     - P6
     - N4
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[2]``
     - R4
     - T5
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[3]``
     - R6
     - T4
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[4]``
     - V4
     - U5
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_h[5]``
     - U6
     - U4
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[0]``
     - W4
     - V6
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[1]``
     - W5
     - W6
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[2]``
     - T3
     - U3
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[3]``
     - R3
     - P3
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[4]``
     - P2
     - P1
     - in
     - LVDS, 100 ohm
     - 
   * - ``adc_data_v[5]``
     - T2
     - R1
     - in
     - LVDS, 100 ohm
     - 

Links, banks 2 and 3
--------------------

Each link has its data and strobe inputs and outputs on one bank, the nominal link on bank 2 and the redundant link on bank 3. The receive clock of each link is formed in the fabric as D xor S.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Direction
     - Standard
     - Function
   * - ``spw_nom_dout``
     - D23
     - D24
     - out
     - LVDS
     - 
   * - ``spw_nom_sout``
     - D25
     - E26
     - out
     - LVDS
     - 
   * - ``spw_nom_din``
     - F25
     - F26
     - in
     - LVDS, 100 ohm
     - 
   * - ``spw_nom_sin``
     - E23
     - F24
     - in
     - LVDS, 100 ohm
     - 
   * - ``spw_red_dout``
     - P23
     - P22
     - out
     - LVDS
     - 
   * - ``spw_red_sout``
     - R23
     - T22
     - out
     - LVDS
     - 
   * - ``spw_red_din``
     - V23
     - U22
     - in
     - LVDS, 100 ohm
     - 
   * - ``spw_red_sin``
     - U21
     - U23
     - in
     - LVDS, 100 ohm
     - 

Top and bottom discretes
------------------------

The 25 MHz oscillator enters on URC_GPLL1T_IN (A24, bank 1), the dedicated reference input of the upper-right PLL, which makes the 100 MHz link clock. The same net drives the ctrl25 global clock and the backup input of both clock switches. The ADC SPI and control pins sit on bank 0, nearest the left side, and the housekeeping ADC SPI and the status outputs on bank 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Direction
     - Standard
     - Function
   * - ``osc25``
     - A24
     - 1
     - in
     - LVCMOS33
     - URC_GPLL1T_IN
   * - ``adc_spi_sclk``
     - B4
     - 0
     - out
     - LVCMOS33
     - 
   * - ``adc_spi_mosi``
     - A4
     - 0
     - out
     - LVCMOS33
     - 
   * - ``adc_spi_miso``
     - D5
     - 0
     - in
     - LVCMOS33
     - 
   * - ``adc_spi_cs_n``
     - C5
     - 0
     - out
     - LVCMOS33
     - 
   * - ``adc_reset``
     - E6
     - 0
     - out
     - LVCMOS33
     - 
   * - ``adc_powerdown``
     - D6
     - 0
     - out
     - LVCMOS33
     - 
   * - ``hk_spi_sclk``
     - B13
     - 1
     - out
     - LVCMOS33
     - 
   * - ``hk_spi_mosi``
     - B14
     - 1
     - out
     - LVCMOS33
     - 
   * - ``hk_spi_miso``
     - A14
     - 1
     - in
     - LVCMOS33
     - 
   * - ``hk_spi_cs_n``
     - A15
     - 1
     - out
     - LVCMOS33
     - 
   * - ``status[0]``
     - D16
     - 1
     - out
     - LVCMOS33
     - 
   * - ``status[1]``
     - E16
     - 1
     - out
     - LVCMOS33
     - 
   * - ``status[2]``
     - B16
     - 1
     - out
     - LVCMOS33
     - 
   * - ``status[3]``
     - C16
     - 1
     - out
     - LVCMOS33
     - 
   * - ``ext_reset_n``
     - AA22
     - 4
     - in
     - LVCMOS33
     - 
   * - ``wdog_kick``
     - AA23
     - 4
     - out
     - LVCMOS33
     - 
   * - ``reboot_request``
     - AB24
     - 4
     - out
     - LVCMOS33
     - 
   * - ``image_fallback``
     - AA24
     - 4
     - out
     - LVCMOS33
     - 

The outputs have these meanings:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``adc_reset``
     - high for 1 us after the control domain leaves reset, then low
   * - ``adc_powerdown``
     - held low
   * - ``status[0]``
     - ADC clock present
   * - ``status[1]``
     - lanes trained
   * - ``status[2]``
     - at least one link in Run
   * - ``status[3]``
     - active link (0 nominal, 1 redundant)
   * - ``wdog_kick``
     - toggles every 2^21 ctrl25 cycles (83.9 ms) while the control domain runs
   * - ``reboot_request``
     - held low, because no register requests a reboot
   * - ``image_fallback``
     - low in the primary image, high in the fallback image

The housekeeping ADC is read by ``hk_adc_reader`` (ctrl25) in 16-bit SPI frames, mode 0, most significant bit first, at 3.125 MHz. Each frame sends the address of the next channel in bits 13 to 11 and receives the 12-bit conversion of the channel addressed by the frame before in bits 11 to 0. Channels 0 to 3 are read in turn, one frame about every 105 us (a 100 us pause and the frame), and land in the housekeeping packet as four 16-bit values, in which bits 15 to 12 are zero. The frame format is that of the common eight-channel SAR converters with an address in the control word, and the board's part is not named here.

``ext_reset_n`` resets every domain. It is asserted asynchronously and released through the ctrl25 reset synchronizer.

The fallback image (``rfi_fallback``) has the same ports on the same pins with the same standards. It parks the ADC and housekeeping ports: both SPI clocks and data outputs and ``adc_reset`` low, both chip selects high, ``adc_powerdown`` low, and it reads neither MISO line. ``status[0]`` and ``status[1]`` are low, ``status[2]``, ``status[3]`` and ``wdog_kick`` behave as in the primary, and ``image_fallback`` is high.

Constraints
-----------

``constraints/rfi_top.lpf`` is generated and committed. It holds one LOCATE and one IOBUF line per port, the bank voltages and a FREQUENCY line per clock. ``BANK ... VCCIO`` lines are written for the record, and nextpnr derives the bank voltages from the I/O standards itself.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - MHz
   * - ``adc_clk``
     - FREQUENCY PORT
     - 96
   * - ``osc25``
     - FREQUENCY PORT
     - 25
   * - ``dsp96_clk``
     - FREQUENCY NET
     - 96
   * - ``dsp72_clk``
     - FREQUENCY NET
     - 72
   * - ``tx100_clk``
     - FREQUENCY NET
     - 100
   * - ``links.nominal.rx_clk``
     - FREQUENCY NET
     - 59.6
   * - ``links.redundant.rx_clk``
     - FREQUENCY NET
     - 59.6

``constraints/rfi_fallback.lpf`` is written by ``flow/fallback.sh generate`` from the same plan. It has the same BANK, LOCATE and IOBUF lines and FREQUENCY lines only for ``osc25``, ``tx100_clk`` and the two receive clocks, because the fallback has no ADC or DSP clock. ``flow/fallback.sh`` checks it and the fallback netlist's ports with the checks of ``flow/pins.py`` on every run.

The checks run in two places. ``python3 flow/pins.py check`` compares the committed LPF with the plan and the database, and ``flow/synth.sh`` runs it again with ``--json build/top/rfi_top.json``, which also fails on a top-level port without a LOCATE, a LOCATE for a port that does not exist, a port whose direction differs from the plan, and a constrained clock net missing from the netlist. nextpnr itself ignores a LOCATE for an unknown port, so the second check is the one that catches a renamed port.
