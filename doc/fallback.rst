Fallback image
==============

The fallback image keeps the two SpaceWire links and the control domain of the processor and nothing of the DSP. It is built from ``rtl/top/rfi_fallback.v``, which has exactly the port list of ``rfi_top`` and uses its pin plan, and from the unchanged ``spw_links`` and ``control_unit`` (``FALLBACK`` = 1). The ground sees the same links, command packets, replies, housekeeping and events as with the primary image, no science packets, and IMAGE bit 0 set. The flash holds the fallback as the golden image, which the device loads when the primary image at address 0 fails to configure.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - In the fallback
   * - oscillator (``osc25``)
     - ctrl25 clock, reference of the link PLL
   * - link PLL
     - as in the primary, upper-right PLL, 25 MHz to 100 MHz (tx100)
   * - resets
     - 16-cycle power-on count and ``ext_reset_n`` for ctrl25, tx100 held until the link PLL has been locked for 256 ctrl25 cycles, as in the primary
   * - ``spw_links``
     - both links, the control packet FIFO and its crossings as in the primary; the science write port is idle and is clocked and reset with ctrl25
   * - ``control_unit``
     - ``FALLBACK`` = 1, with the link status, time-codes, link error and failover counts and their events as in the primary
   * - discretes
     - watchdog kick, reboot request, image indicator and status outputs
   * - ADC, DSP PLL, clock switches, capture, filter banks, FFTs, dsp72 core, formatter, configuration link, housekeeping ADC reader
     - absent

The image uses one PLL, no DCSC, 2 EBR and no multiplier. The utilization and timing are in the run record "Fallback image".

Pins
----

Every port of ``rfi_top`` is present with the same direction, pin and I/O standard. ``constraints/rfi_fallback.lpf`` is written by ``flow/fallback.sh generate`` from the plan in ``flow/pins.py``, and ``flow/fallback.sh`` checks it and the synthesized ports against that plan with the checks of ``pins.py`` on every run. It differs from ``constraints/rfi_top.lpf`` only in its clock lines, since the fallback has no ``adc_clk``, ``dsp96_clk`` or ``dsp72_clk`` clock.

The ADC inputs are read by no logic. nextpnr still places an input buffer on each of them with the standard of the LPF, and the routed configuration of the fallback has 18 LVDS inputs with the 100 ohm termination (the 14 ADC pairs and the 4 link inputs), so the ADC's drivers see the same load as with the primary. The ``adc_spi_miso`` and ``hk_spi_miso`` inputs are also left unread.

.. list-table:: Outputs
   :header-rows: 1

   * - Port
     - Level in the fallback
   * - ``adc_spi_sclk``, ``adc_spi_mosi``
     - low (mode 0 idle)
   * - ``adc_spi_cs_n``
     - high
   * - ``adc_reset``, ``adc_powerdown``
     - low, the level that the primary leaves after its setup
   * - ``hk_spi_sclk``, ``hk_spi_mosi``
     - low
   * - ``hk_spi_cs_n``
     - high
   * - ``status[0]``, ``status[1]``
     - low (no ADC clock, no lanes)
   * - ``status[2]``, ``status[3]``
     - at least one link in Run, active link, as in the primary
   * - ``wdog_kick``
     - toggles every 2^21 ctrl25 cycles (83.9 ms) while ctrl25 runs, as in the primary
   * - ``reboot_request``
     - low, as in the primary
   * - ``image_fallback``
     - high

No SPI frame is sent to the ADC, so it runs on its own power-on register values. We chose to leave it powered rather than drive ``adc_powerdown`` high, because the pin plan defines that pin as held low and the board's power budget is not known here.

Registers
---------

Every register of the interface specification exists and answers as there. The following reads differ from the primary, because the units behind them are absent.

.. list-table::
   :header-rows: 1

   * - Register
     - In the fallback
   * - IMAGE
     - 1
   * - STATUS
     - bits 0, 1 and 3 (ADC clock, DSP PLL, lanes) and 8 (tap queue full) read 0. Bit 7 (commit pending) is set for one ctrl25 cycle after a COMMIT. Bits 2, 4, 5, 6 and 9 work as in the primary.
   * - INTERVAL, LONG
     - 0
   * - staging registers 0x0100 to 0x012C
     - written and read as in the primary
   * - COMMIT
     - a write is done at once, because no DSP domain has to acknowledge the set. COMMIT reads pending for one ctrl25 cycle.
   * - committed set 0x0180 to 0x01AC
     - reads the committed set, which no unit uses
   * - TAP_ADDR, TAP_DATA_LOW, TAP_DATA_HIGH, TAP_CTRL
     - written and read as in the primary. A queued tap word is accepted with status 0x00 and dropped. TAP_CTRL bit 16 reads 0.
   * - counters of absent units (0x0080 to 0x00B0, 0x00C0, 0x00CC)
     - 0
   * - LINK_ERRORS_NOM, LINK_ERRORS_RED, FAILOVERS, REPLIES_DROPPED, COMMANDS_REJECTED
     - count as in the primary

Housekeeping packets carry the same fields, with zeros for the absent units and for the four housekeeping ADC channels. Only events 0x03 (failover) and 0x05 (reply discarded) can occur.

Link timeouts at power-up
-------------------------

LINK_TIMEOUT and CREDIT_TIMEOUT reach tx100 through a ``cdc_handshake`` whose output register has no reset, so it powers up as zero. With a zero LINK_TIMEOUT the link manager declares the nominal link lost before the first settings word lands, and it fails over to the redundant link as soon as that link reaches Run, which counts a failover and sends event 0x03 at every power-up. The fallback therefore holds both timeouts at their maximum in tx100 until the first settings word has landed after each tx100 reset. ``rfi_top`` has the same crossing without this hold. The smoke test shows the fault without the hold (run record "Fallback image").

Build
-----

``flow/fallback.sh [seed ...]`` synthesizes with ``synth_ecp5 -nowidelut``, checks the pins, and places and routes every seed given side by side with nextpnr-ecp5 (``--placer static``, seed 1 when none is given, no ``--timing-allow-fail`` and no ``--lpf-allow-unconstrained``). The pre-place script ``flow/rx_floorplan.py``, which the primary image's floorplan also runs, binds each link's receive clock LUT beside its pins, moves its DCC to the free DCC nearest the LUT and binds the two flip-flops that D reaches directly beside the LUT (floorplan note). Each seed is then checked for its clocks with ``flow/pnr_report.py``, for unconstrained paths and hold violations in the log, for the hold slack of every clock, for its clock-domain crossings with ``flow/check_crossings.py --image fallback`` and for the SpaceWire receive budget with ``flow/spw_rx_budget.py`` (external interface timing note). A seed that passes gets its placement picture and its bitstream. The first seed given is the committed one, and the script fails unless it passes and, when other seeds are given, at least one of them passes too. The release runs ``flow/fallback.sh 1 2 3 4``. Everything goes to ``build/fallback/`` (or ``$OUT``).

``flow/multiboot.sh [primary.bit] [fallback.bit]`` assembles the flash image ``build/fallback/flash.bin`` with ``ecpmulti``. The primary defaults to ``build/pnr/rfi_top_s1.bit`` from ``flow/pnr.sh`` and ``flow/pack.sh``, and the fallback to ``build/fallback/rfi_fallback_s1.bit``. The script fails if an image does not fit its slot, and then reads the layout back with ``flow/check_flash.py`` (below).

Flash layout
------------

We use a 128 Mbit (16 MiB) SPI flash. ``ecpmulti`` writes each boot address as 8 bits in 64 KiB steps, so 16 MiB is also the largest flash it can lay out. Each image gets a 4 MiB slot, and ``ecpmulti`` writes 256 bytes of 0xFF ahead of each bitstream.

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Content
     - Boot address in the image
   * - 0x000000
     - 4 MiB slot
     - primary image
     - 0x400000
   * - 0x400000
     - 4 MiB slot
     - fallback (golden) image
     - 0x800000
   * - 0x800000
     - 4 MiB slot
     - second copy of the primary image
     - 0x000000
   * - 0xC00000
     - 4 MiB less one page
     - erased
     -
   * - 0xFFFF00
     - 256 bytes
     - jump to the golden image
     -

``ecpmulti`` takes a golden image only together with at least one image after it (``--address`` is required), so the second copy of the primary fills that place at the golden image's boot address. The boot addresses were read back from the three images of the assembled flash with ``ecpunpack``. The jump page holds a bitstream preamble and a short command sequence that ends with the SPI read command 0x03 and the address 0x400000.

.. list-table:: Bitstream sizes (uncompressed, ``ecppack`` defaults)
   :header-rows: 1

   * - Image
     - Bytes
     - Run
   * - fallback
     - 1,932,361
     - ``flow/fallback.sh 1``
   * - primary, first full run (158 EBR)
     - 2,293,969
     - ``RUN=full1 flow/pnr.sh 1 --timing-allow-fail``, ``flow/pack.sh full1``
   * - flash image
     - 16,777,018
     - ``flow/multiboot.sh build/pnr/rfi_top_full1.bit``

Both bitstreams carry all 13,294 configuration frames, and the difference comes from the initialization data of the EBRs that a design uses, about 2,318 bytes per EBR from the two sizes above. A design using all 208 EBRs would need about 2.41 MB, so a slot leaves more than 1.7 MB of margin for any primary image. The flash image above was built with the primary of the first full run, which does not meet timing, and must be built again with the released primary.

Boot sequence
-------------

.. list-table::
   :header-rows: 1

   * - Event
     - Image loaded
   * - power-up, primary intact
     - primary at 0x000000
   * - power-up, primary fails to configure
     - the device reads the jump page and loads the fallback at 0x400000
   * - PROGRAMN or REFRESH while the primary runs
     - the image at its boot address, the fallback
   * - PROGRAMN or REFRESH while the fallback runs
     - the primary copy at 0x800000
   * - PROGRAMN or REFRESH while the primary copy runs
     - the primary at 0x000000

Flash check
-----------

``flow/check_flash.py`` parses the flash image as the device would read it and fails on a wrong layout. For every expected image it requires:

* 256 bytes of 0xFF at the slot address, then the bitstream header (0xFF 0x00, the metadata strings, 0xFF) and the preamble 0xFFFFBDB3,
* a walk through the bitstream commands to ``ISC_PROGRAM_DONE``, with the IDCODE of the LFE5U-85F in ``VERIFY_ID``, all 13,294 configuration frames, and a matching CRC-16 after every frame, the usercode and every EBR block,
* the multiboot flag (bit 20) in control register 0,
* the boot address read from the configuration frames (the ``BOOTADDR`` word of tile EFB1_PICB1, bit positions from the Trellis database) equal to the next slot, and that slot holding an image.

The jump page at 0xFFFF00 must hold 16 bytes of 0xFF, the preamble, a zero write to control register 0 and a ``JUMP`` command with the SPI read opcode 0x03 and the golden address. The images and the jump page must not overlap, and every other byte must be 0xFF.

The command opcodes and field layout are those that Project Trellis writes and reads (its bitstream library, ``serialise_chip`` and ``generate_jump``). Lattice's LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature (technical note TN1216), section Introduction, describes the dual boot scheme, in which the device loads the golden pattern when the primary is corrupted. We have read only that section, so the check holds the layout to what ``ecpmulti`` writes and not to the note.

``tests/fallback/test_flash.py`` packs an empty design into a full-size bitstream, assembles a flash image from it with ``ecpmulti`` and runs the check on it, on five broken copies (a jump to the primary copy, an erased jump page, a bit flipped in a frame, the golden image written over the primary, a stray byte in an erased gap), with a wrong expected boot address and on a missing file.

Neither image drives a reconfiguration itself (``reboot_request`` is held low in both), so the last three rows need the board to pulse PROGRAMN.

The rows after the first are taken from the behaviour of ``ecpmulti`` and the description of the Project Trellis change that added the jump page ("Added the dual-boot/multi-boot jump table just before the end of the SPI flash"). That description states that without the jump page the golden image is not used when the primary is corrupted, and that the layout follows a Lattice multi-boot technical note. We did not read the ECP5 and ECP5-5G sysCONFIG usage guide, and of the dual boot note only its introduction, so the exact conditions under which the device gives up on the primary (a CRC error, a missing preamble, a wrong IDCODE, a time-out in master SPI mode), the SPI clock rate and read command used at boot, and the boot time are not stated here.

Not verified
------------

* Nothing here has run on hardware. The fallback on a board, its boot from flash, the switch to the golden image after a corrupted primary and the PROGRAMN sequence are unverified.
* The board's flash part, its size and its SPI mode are assumed. A smaller flash needs the layout to be redone, and a flash that needs four-byte addressing is outside what ``ecpmulti`` writes.
* The fallback's floorplan covers only the receive clock path. The triplicated copies of the control and link state are not placed in separated regions, and the rest of the link logic is placed near the centre of the device rather than beside banks 2 and 3.

Verification
------------

``tests/fallback/run.sh`` builds the testbench with Verilator (``--timing``) and runs it in about 13 s on this machine. It drives ``rfi_fallback`` at its pins with the 25 MHz oscillator, the simulation model of the PLL and one behavioural SpaceWire peer per link (``tests/spw/spw_peer.v``). The peers are wired to the pins without cable delay. Arguments are passed on to the testbench, so ``tests/fallback/run.sh +image_expected=0`` runs it with a wrong expected IMAGE value. The script then runs ``tests/fallback/test_flash.py`` (about 40 s) and adds its counts to the last line.

.. list-table::
   :header-rows: 1

   * - Check
     - What is compared
   * - start-up
     - both links in Run within 300 us, status pins, no link drop
   * - ID, IMAGE
     - read by command packets on the nominal link, IMAGE also on the redundant link with the reply on that link. Every reply is checked for its header, length, sequence number, address and CRC.
   * - STATUS
     - link PLL and both links in Run, nominal link active, ADC, DSP PLL, lanes and tap queue at 0
   * - FAILOVERS, INTERVAL
     - both 0
   * - committed set
     - FRAMES written, COMMIT done, COMMIT no longer pending, committed FRAMES read back
   * - rejected command
     - a command with a CRC error gets no reply and is counted in COMMANDS_REJECTED
   * - parked outputs
     - the eight ADC and housekeeping control outputs, ``reboot_request`` and ``image_fallback`` at their fallback levels on every ctrl25 edge

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/fallback/run.sh`` before the flash check was added
     - 19 passed, 0 failed
   * - ``tests/fallback/run.sh +image_expected=0``, same
     - 17 passed, 2 failed (both IMAGE checks), exit 1
   * - timeout hold removed from a copy of ``rfi_fallback.v``
     - 16 passed, 3 failed (STATUS pins and register show the redundant link active, FAILOVERS is not 0)
   * - ``tests/fallback/run.sh`` with the link levels through ``cdc_sync_launch`` and the flash check
     - 27 passed, 0 failed (19 smoke test, 8 flash check)
   * - ``tests/fallback/run.sh +image_expected=0``, same
     - 25 passed, 2 failed (both IMAGE checks), exit 1

The watchdog kick period (83.9 ms) and housekeeping packets (every 1,000 ms) are longer than the simulated 0.11 ms and are not checked.
