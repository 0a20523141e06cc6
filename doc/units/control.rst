Control, configuration link and formatter
=========================================

The control domain (ctrl25) holds the register file, the command decoder, the housekeeping and event writer and the millisecond count, all inside ``control_unit``. The committed settings leave it through ``config_link``, which keeps triplicated shadows in dsp96 and dsp72 and carries tap words to the front end. The ``formatter`` runs in dsp72 and writes science packets into the science packet FIFO. Packet formats, registers and reply codes are those of the interface specification, and this note gives what the interface specification leaves open.

Triplication
------------

A protected register is a ``tmr_group`` of three ``tmr_copy`` instances named ``tmr_a``, ``tmr_b`` and ``tmr_c``. ``tmr_copy`` carries ``keep_hierarchy``, so Yosys keeps each copy as its own cell. The group output is one vote over the three copies, taken outside them, and on every edge each copy takes either new data or that vote, so a single upset is gone after one edge and no copy reads another (specification, Triplicated state). A group flags an edge on which its copies started to disagree (``corrected``).

We checked that the attribute matters. Without ``keep_hierarchy``, Yosys merges the three copies of ``config_link`` after flattening (842 flip-flops instead of 1,321) and ``tests/ctrl/check_tmr.py`` fails.

.. list-table:: Protected state
   :header-rows: 1

   * - Group
     - Domain
     - Bits
     - Content
   * - ``u_registers.u_staged``
     - ctrl25
     - 211
     - staging registers 0x0100 to 0x012C
   * - ``u_registers.u_committed``
     - ctrl25
     - 211
     - committed set
   * - ``u_registers.u_control``
     - ctrl25
     - 158
     - NODE_ADDR, DEST_ADDR, link enables, both timeouts, HK_PERIOD, TAP_ADDR, TAP_DATA, upload-active bit
   * - ``u_registers.u_pending``
     - ctrl25
     - 1
     - commit pending
   * - ``u_decoder.u_replay``
     - ctrl25
     - 81
     - last sequence number, its valid bit and the saved reply payload
   * - ``u_decoder.u_execute``
     - ctrl25
     - 76
     - decoder state (2), ``bus_valid``, ``bus_write``, ``bus_addr``, ``bus_wdata``, ``reply_request``, ``reply_link``, ``reply_seq``, the late-copy pulse and the owed reject count (5)
   * - ``u_number``, ``u_dsp72.u_source``, ``u_dsp96.u_source``
     - ctrl25
     - 4, 5, 5
     - commit number, resend flag and acknowledged number per domain
   * - ``u_dsp72.u_shadow``
     - dsp72
     - 214
     - shadow set, loaded flag, its commit number, acknowledge due
   * - ``u_dsp96.u_shadow``
     - dsp96
     - 17
     - FFT_SHIFT, loaded flag, commit number, acknowledge due
   * - ``u_tap_queue.u_write``, ``u_tap_queue.wr_ptr_to_rd``
     - ctrl25
     - 2, 2
     - write pointer of the tap queue and the launch copies of its Gray code
   * - ``u_tap_queue.u_read``, ``u_tap_queue.rd_ptr_to_wr``, ``u_second``
     - dsp96
     - 2, 2, 1
     - read pointer of the tap queue, the launch copies of its Gray code, and the bit that sends a word with both channel bits to V

The counters, the millisecond count, the decoder's receive buffers and the packet writers are single copies. An upset there changes a count or spoils one packet or command, and never a setting. The spacing counts of the event queue are single copies too, and an upset in one holds an event of its code back for at most 262,143 cycles (10.5 ms) or lets one event follow early. The decoder's state machine is triplicated together with the access it drives, because an upset there could start a bus access or change the address or data of a write after the command's CRC was checked. A checked command waits in the 112-bit buffer of its ``command_receiver`` until the decoder takes it, for one cycle when the decoder is idle and for a whole reply when it serves the other link. The receiver therefore checks the held bytes again (``cmd_intact``: the CRC in fourteen byte steps in one cycle, and the header fields and operation as on arrival), and the decoder drops a command that fails as it takes it, with no reply and one COMMANDS_REJECTED pulse through the owed count. An upset that sets ``cmd_valid`` of an idle receiver offers the last command of that link again, which passes only if it was valid, and the sequence number rule then answers it from the saved reply or drops it as late. The recheck costs about 240 LUT4 per receiver (298 against 60 in a ``synth_ecp5 -nowidelut`` run of ``command_receiver`` alone). The correction flags of ctrl25 are counted in a 16-bit saturating count that the housekeeping packet carries. The dsp96 and dsp72 flags (``dsp96_corrected``, ``dsp72_corrected``) reach it through ``event_crossing`` and the ``tmr_corrected_in`` input.

Register bus
------------

The decoder drives one access at a time. The register file answers on the next edge with ``bus_ack``, and ``bus_rdata`` and ``bus_status`` hold until the next access.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (register file)
     - Meaning
   * - ``bus_valid``
     - 1
     - in
     - one-cycle request
   * - ``bus_write``
     - 1
     - in
     - write when set
   * - ``bus_addr``
     - 16
     - in
     - byte address
   * - ``bus_wdata``
     - 32
     - in
     - write data
   * - ``bus_ack``
     - 1
     - out
     - one cycle after ``bus_valid``
   * - ``bus_rdata``
     - 32
     - out
     - value read, or the write data echoed
   * - ``bus_status``
     - 8
     - out
     - reply status of the interface specification

Register rules
--------------

The interface specification gives the registers and defaults. We added the following rules.

* An address that is not a multiple of four, or not in the register map, returns 0x01 (no register) for reads and writes.
* A write to a read-only register (ID to MS_COUNT, the counters, the committed readback at 0x0180 to 0x01AC) returns 0x02.
* A write whose value has bits set outside the register's field returns 0x03. FRAMES must be 8 to 512 and LONG_LENGTH 8 to 2,047. The four SK registers take any value of bits 19:0. LINK_CTRL with both enables clear, and LINK_TIMEOUT or CREDIT_TIMEOUT of zero, also return 0x03. LINK_CTRL, TAP_CTRL, COMMIT and COUNTER_CLEAR ignore their undefined bits.
* A range error is reported ahead of busy. A write that returns any status other than 0x00 changes nothing.
* While a commit is pending, writes to the staging registers and to COMMIT return 0x04.
* A TAP_CTRL write with bit 0 or 1 set returns 0x04 while the tap queue is full, and then bit 8 is left unchanged too. With both bits set the word is written to H and then to V.
* COUNTER_CLEAR reads as zero. It also clears TAP_LAST_UNCORRECTABLE. A counter event in the cycle of the clear is lost.
* HK_PERIOD 0 stops housekeeping.

``count_pulse`` bit i counts the register at 0x0080 + 4i, one count per cycle, except bit 2, which loads ``tap_last`` into TAP_LAST_UNCORRECTABLE. Counter pulses from adc, dsp96, dsp72 and tx100 pass ``event_crossing``, which counts them in the source domain and gives the same number of pulses in ctrl25. COMMANDS_REJECTED and REPLIES_DROPPED are also counted inside ``control_unit`` (bits 18 and 17 of ``count_pulse`` are ORed in). STATUS bits 7 and 8 are made inside, the other bits come from ``status_in[6:0]`` and ``timecode_valid``.

``event_crossing`` carries counts rather than single pulses. The source counts its pulses, and whenever the ``cdc_handshake`` is free it hands over the whole count as one 16-bit word and starts again from zero (or one, for a pulse in the same cycle). The destination adds each word to a count of its own and gives one pulse per cycle while that count is not zero. A burst of any rate therefore arrives whole, one count per destination cycle, however many handshake round trips it outlasts. An earlier version moved one pulse per round trip against an owed count of 15, so 40 words lost at the spectrum FIFO in one burst counted 19 in CAPTURE_ERRORS.

Both counts saturate at 65,535, the limit of the 16-bit counters that they feed, so a count can stop only where its counter would read 0xFFFF anyway (unless COUNTER_CLEAR comes while it drains). The resets act as follows.

* A source reset clears the source count, so the pulses not yet handed over are dropped. A word already handed over is still given.
* A destination reset clears the destination count and closes the handshake, so it may drop the word in flight. Pulses counted at the source from then on wait and follow once the handshake reopens.
* A pulse on the first source edge after either release is counted and delivered.

CAPTURE_ERRORS takes three crossings, one from adc, one for the words lost at the spectrum FIFO in dsp96 and one for the slips that the front end finds in dsp96 (``capture_slip_cross``). When several give a pulse in the same ctrl25 cycle, the top level owes the others and counts them in later cycles, so none is lost there either.

Register defaults
-----------------

The defaults of the committed set and of DEST_ADDR are those of the model (``model/rfimodel/defaults.py``). ``tools/gen_register_defaults.py`` writes them as macros into ``rtl/ctrl/register_defaults.vh``, and ``register_file`` and ``config_link`` take their reset values from there, so the staging registers, the committed set and both shadows start from one source. The generator refuses a value outside its register's range. After the model changes, the generator is run again and its output committed.

.. list-table:: Generated defaults
   :header-rows: 1

   * - Register
     - Macro
     - Value
   * - FRAMES
     - ``DEFAULT_FRAMES``
     - 384
   * - LONG_LENGTH
     - ``DEFAULT_LONG_LENGTH``
     - 128
   * - SK_LOW
     - ``DEFAULT_SK_LOW``
     - 114,648 (0x1BFD8)
   * - SK_HIGH
     - ``DEFAULT_SK_HIGH``
     - 156,239 (0x2624F)
   * - SK_LOW_BIN0
     - ``DEFAULT_SK_LOW_BIN0``
     - 158,661 (0x26BC5)
   * - SK_HIGH_BIN0
     - ``DEFAULT_SK_HIGH_BIN0``
     - 263,178 (0x4040A)
   * - POWER_H and POWER_V
     - ``DEFAULT_POWER_THRESHOLD``
     - 2^48 - 1
   * - FFT_SHIFT
     - ``DEFAULT_FFT_SHIFT``
     - 0x7FF
   * - SCIENCE_CTRL
     - ``DEFAULT_SCIENCE_CTRL``
     - 0x7
   * - DEST_ADDR
     - ``DEFAULT_DEST_ADDR``
     - 0x20

Every tool that reads ``register_file.v`` or ``config_link.v`` needs ``rtl/ctrl`` on its include path (``-I`` for Verilator, Icarus and Yosys ``read_verilog``).

Configuration link
------------------

``config_link`` carries two sets. The dsp72 set is the committed FRAMES, LONG_LENGTH, SK constants, power thresholds and SCIENCE_CTRL together with the live DEST_ADDR (208 bits). The dsp96 set is FFT_SHIFT. Each set has its own ``config_channel`` made of a forward ``cdc_handshake`` (set and commit number), a reverse ``cdc_handshake`` (acknowledged number) and a request level.

* A COMMIT bumps the 4-bit commit number on the edge that loads the committed set and marks both channels for sending. A DEST_ADDR write bumps the number and marks both channels as well, so its set is repeated like a committed one, and the dsp96 channel sends FFT_SHIFT unchanged.
* A marked channel sends the current set whenever the handshake is free. A commit during a transfer marks it again, so the last set always follows.
* The destination loads the set, its number and the loaded flag in one edge, then returns the number.
* COMMIT pending falls when both domains have returned the current number and neither channel is marked.
* ``request`` is high in the destination while it holds no set. It is synchronized into ctrl25 and marks the channel for as long as it is seen, so a set may be sent twice after a reset.
* The channel also stays marked while the acknowledged number is not the current one, so the set is sent again whenever the handshake is free until the destination returns its number. A set or an acknowledge that an upset drops in either handshake is therefore repeated, and COMMIT pending still falls. In normal operation the set goes out once more while the first acknowledge is on its way, and the destination reloads the same values.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Effect
   * - dsp72 or dsp96 alone
     - The shadow returns to the defaults, ``cfg72_loaded`` or ``cfg96_loaded`` falls, the request rises and ctrl25 sends the committed set again. Loaded rises when it lands.
   * - ctrl25 alone
     - The committed set returns to the defaults. ``src_rst`` reaches each destination through a three-stage ``reset_sync`` that asserts at once, so loaded falls without waiting for a clock edge. ctrl25 sends the default set after its release.
   * - a transfer in flight
     - ``cdc_handshake`` delivers it once or not at all. A copy that lands while the destination sees the control reset is ignored.

Loaded therefore means that the shadow holds the set that the registers read back. The sequencer in ``dsp72_core`` must start no interval while ``cfg72_loaded`` is low and latch the set per bank at each interval start, and ``fft2048`` must take ``fft_shift`` only at a frame start while ``cfg96_loaded`` is high. A commit that meets an interval start applies there or at the next start, never split, because the whole set moves in one handshake word.

Tap words go through a ``cdc_async_fifo_voted`` of two entries (``u_tap_queue``), so ``ctrl_tap_full`` is its ``wr_ready`` inverted. In dsp96 the head word is offered on ``upload_valid`` until ``upload_ready``. A word queued when dsp96 or ctrl25 resets is lost. The queue's pointers and their crossings are triplicated (clock-domain crossing note, Upsets), and so is the bit that sends a word with both channel bits to V after H (``u_second``), because a word lost, taken twice or sent to the wrong channel would change a tap without a report. The 77-bit words themselves are single copies in distributed RAM and in the read register. They carry no code, so an upset in a word between its write and its upload changes that tap, over a window of a few hundred nanoseconds per word. The upload-active bit is registered in ctrl25 and passes a ``cdc_sync`` into dsp96.

.. list-table:: ``config_link`` ports
   :header-rows: 1

   * - Domain
     - Ports
   * - ctrl25
     - ``ctrl_clk``, ``ctrl_rst``, ``ctrl_frames[9:0]``, ``ctrl_long_length[10:0]``, ``ctrl_sk_low[19:0]``, ``ctrl_sk_high[19:0]``, ``ctrl_sk_low_bin0[19:0]``, ``ctrl_sk_high_bin0[19:0]``, ``ctrl_power_h[47:0]``, ``ctrl_power_v[47:0]``, ``ctrl_fft_shift[10:0]``, ``ctrl_science_ctrl[2:0]``, ``ctrl_dest_addr[7:0]``, ``ctrl_commit``, ``ctrl_dest_write``, ``ctrl_commit_acked`` (out), ``ctrl_tap_valid``, ``ctrl_tap_channels[1:0]``, ``ctrl_tap_addr[10:0]``, ``ctrl_tap_data[63:0]``, ``ctrl_tap_full`` (out), ``ctrl_upload_active``, ``ctrl_corrected`` (out)
   * - dsp96
     - ``dsp96_clk``, ``dsp96_rst``, ``fft_shift[10:0]``, ``cfg96_loaded``, ``upload_valid``, ``upload_channel``, ``upload_addr[10:0]``, ``upload_data[63:0]``, ``upload_ready`` (in), ``upload_active``, ``dsp96_corrected``
   * - dsp72
     - ``dsp72_clk``, ``dsp72_rst``, ``frames[9:0]``, ``long_length[10:0]``, ``sk_low[19:0]``, ``sk_high[19:0]``, ``sk_low_bin0[19:0]``, ``sk_high_bin0[19:0]``, ``power_h[47:0]``, ``power_v[47:0]``, ``science_ctrl[2:0]``, ``dest_addr[7:0]``, ``cfg72_loaded``, ``dsp72_corrected``

.. list-table:: Crossings in ``config_link`` and ``event_crossing``
   :header-rows: 1

   * - Crossing
     - From, to
     - Module
   * - set and commit number, per channel
     - ctrl25 to dsp72, ctrl25 to dsp96
     - ``cdc_handshake`` (``u_copy``)
   * - acknowledged number, per channel
     - dsp72 or dsp96 to ctrl25
     - ``cdc_handshake`` (``u_ack``)
   * - request level, per channel
     - dsp72 or dsp96 to ctrl25
     - ``cdc_sync`` from a flop (``request_to_src``)
   * - control reset, per channel
     - ctrl25 to dsp72 or dsp96
     - ``reset_sync``, three stages (``src_reset_to_dst``)
   * - tap words
     - ctrl25 to dsp96
     - ``cdc_async_fifo``, two entries (``u_tap_queue``)
   * - upload-active level
     - ctrl25 to dsp96
     - ``cdc_sync`` from a flop (``active_to_dsp96``)
   * - counted pulses
     - any to ctrl25
     - ``cdc_handshake`` in ``event_crossing``

Command decoder
---------------

Each link has a ``command_receiver`` on the receive stream of ``spw_codec`` (``rx_valid``, ``rx_data[7:0]``, ``rx_end``, ``rx_error``, ``rx_ready``). A transfer with ``rx_end`` clear carries a byte, and one with ``rx_end`` set is the EOP, or the EEP when ``rx_error`` is set too. The receiver keeps the last 14 bytes and a running CRC over all bytes. At the end marker it accepts the packet when it had exactly 14 bytes, byte 0 equals NODE_ADDR, bytes 1 and 2 are 0xF1 and 0x80, the operation is 0x01 or 0x02, the CRC remainder over all 14 bytes is zero and the end was an EOP. Anything else is discarded without a reply and counted in COMMANDS_REJECTED, an unknown operation included. A valid command stops its receiver (``rx_ready`` low) until it is taken.

* Commands waiting on both links are taken nominal first. Otherwise the first to complete goes first.
* A command whose sequence number equals the saved one (saved valid) is not executed. Its reply is the saved payload with the same sequence number, on the link it arrived on.
* A command whose number is 1 to 32,768 behind the saved one, modulo 65,536, is a late copy. It is dropped without a reply and counted in COMMANDS_REJECTED, so a copy that arrives on the second link after the next command has executed is not executed again. The decoder takes the 16-bit difference of the incoming and the saved number, and its top bit marks a late copy, so a number exactly 32,768 away is dropped and one 32,767 ahead is executed.
* Every other command is executed, and its sequence number and reply become the saved ones, whatever the status. A host that retries after busy must use a new number.
* The saved state is empty after a ctrl25 reset, and the first command after the reset is executed whatever its number. A late copy that arrives before any other command after a ctrl25 reset is therefore executed again. The host sees the reset in STATUS and the housekeeping counts and must not rely on the rule across it.
* The same command on both links at once is executed on the nominal link and answered from the saved reply on the redundant link. Two different commands on both links at once are taken nominal first, so a redundant command with a lower number is then a late copy and is dropped.

A replay rebuilds the header with the current millisecond count and time-code tag, so only the payload and the sequence number are saved (81 triplicated bits instead of 26 bytes).

Control packets
---------------

``control_writer`` builds replies, events and housekeeping one at a time, replies first, then events, then housekeeping. Byte 0 is DEST_ADDR, bytes 3 and 6 come from the active link's tag (``tag_link``, ``tag_valid``, ``tag_timecode``) and bytes 8 to 11 are the millisecond count, all latched when the packet starts. ``wr_tag`` is 0 or 1 for a reply (the arrival link) and 2 otherwise, held through the packet. The control sequence number counts housekeeping and event packets.

The writer starts a reply when ``wr_free`` holds it (26 bytes), and an event or housekeeping packet when ``wr_free`` holds it and a reply behind it (48 bytes for an event, 108 for housekeeping), which keeps the meeting rule of the interface specification. It waits four cycles after each packet, because ``wr_free`` trails a write by two edges. A reply that finds no room is dropped at once, counted in REPLIES_DROPPED and reported by event 0x05. Events and housekeeping wait for room.

``event_queue`` keeps one pending slot per event code. A second event of a waiting code replaces the detail, and one that comes while its code is being written stays pending. Each code has a spacing count (18 bits in the image), loaded with ``SPACING`` when its event has been written (``event_done``) and counted down to zero, and a pending code is offered to the writer only at zero. ``control_unit`` sets ``SPACING`` to ``CYCLES_PER_MS`` x 8,192 / 1,000, which is 204,800 cycles at 25 MHz and 819 in ``tb_command_decoder``. Of the codes whose count is zero, the lowest goes first.

Housekeeping leaves every HK_PERIOD milliseconds, counted from the millisecond ticks. A period that expires while the previous packet waits is merged with it.

.. list-table:: Housekeeping payload (64 bytes, big-endian)
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 3
     - STATUS
   * - 4 to 7
     - INTERVAL
   * - 8 to 11
     - LONG
   * - 12, 13
     - TIMECODE nominal, redundant
   * - 14 to 53
     - the 20 registers 0x0080 to 0x00CC, 16 bits each, in address order
   * - 54 to 61
     - housekeeping ADC channels 0 to 3, 16 bits each (``hk_adc`` bits 16i+15 to 16i)
   * - 62, 63
     - triplication corrections since reset, saturating

.. list-table:: ``control_unit`` ports
   :header-rows: 1

   * - Group
     - Ports
   * - clock
     - ``clk``, ``rst`` (ctrl25)
   * - receive
     - ``nom_rx_valid``, ``nom_rx_data[7:0]``, ``nom_rx_end``, ``nom_rx_error``, ``nom_rx_ready`` (out), the same for ``red_``
   * - control FIFO
     - ``wr_valid``, ``wr_data[7:0]``, ``wr_end``, ``wr_abort`` (always 0), ``wr_tag[1:0]``, ``wr_free[15:0]`` (in)
   * - tag
     - ``tag_timecode[7:0]``, ``tag_link``, ``tag_valid``
   * - committed set
     - ``cfg_frames`` to ``cfg_science_ctrl`` (as ``config_link``), ``commit``, ``commit_pending``, ``commit_acked`` (in), ``dest_addr[7:0]``, ``dest_write``
   * - taps
     - ``tap_valid``, ``tap_channels[1:0]``, ``tap_addr[10:0]``, ``tap_data[63:0]``, ``tap_full`` (in), ``upload_active``
   * - links
     - ``link_enable[1:0]``, ``link_select_valid`` (pulse), ``link_select``, ``link_timeout[23:0]``, ``credit_timeout[23:0]``
   * - status in
     - ``status_in[6:0]``, ``timecode_valid``, ``interval_count[31:0]``, ``long_count[31:0]``, ``timecode_nom[7:0]``, ``timecode_red[7:0]``, ``count_pulse[19:0]``, ``tap_last[11:0]``, ``hk_adc[63:0]``, ``tmr_corrected_in``
   * - events in
     - ``event_adc_lost``, ``event_adc_returned``, ``event_failover``, ``event_failover_link``, ``event_tap_error``, ``event_tap_detail[11:0]``, ``event_reply_discarded``, ``event_reply_detail[16:0]``
   * - out
     - ``ms_count[31:0]``

Parameters are ``FALLBACK`` (IMAGE bit 0) and ``CYCLES_PER_MS`` (25,000). The SK constants leave on ``cfg_sk_low``, ``cfg_sk_high``, ``cfg_sk_low_bin0`` and ``cfg_sk_high_bin0``, 20 bits each. Every input of the status and event groups must already be in ctrl25. The interval and long counts are multi-bit and need a ``cdc_handshake`` from dsp72.

Formatter
---------

The formatter reads the formatter port of ``dsp72_core`` one word at a time and writes whole packets. Flags words go out least significant byte first, as the interface specification's bit numbering requires, and moment and Stokes values most significant byte first. The count word of a product bin is sent as two bytes, poison in bit 15 and the count in bits 10 to 0. The CRC runs over every byte written, and the science sequence number steps when a packet's last byte is written, so an aborted packet uses no number.

Scheduling follows these rules.

* ``interval_ready`` makes the flags packet and diagnostic slices 0 to 7 of that interval pending, each kind where its enable on the port (``info_flags_enable``, ``info_diag_enable``) is set, and allows one product slice in the interval.
* ``long_ready`` makes product slices 0 to 7 of the new long integration pending where ``long_products_enable`` is set, one per interval, and allows one product slice in its interval as ``interval_ready`` does. Slice 0 therefore may follow in the interval of ``long_ready`` itself, even when a slice of the old set has been written or aborted in that interval. A set that lagged behind its intervals after a stall is thus back in step with the next set.
* Between packets, the flags packet goes first, then the product slice, then the next diagnostic slice. Each waits until ``wr_free`` holds its room: 402 bytes for flags, 4,772 for a product (itself and a flags packet), 10,934 for a diagnostic slice (itself, a product and a flags packet). Since a diagnostic slice leaves room for both, flags and products never wait for FIFO space taken by diagnostics. In a 16,384-byte FIFO they can still queue behind at most 11,612 bytes already written (1.2 ms of link time).
* No packet starts in a cycle with ``bank_swap``, ``interval_ready``, ``long_ready`` or ``restart_products``, and none within four cycles of the last write.
* At ``bank_swap`` the flags packet and the diagnostic slices not yet written are dropped. A flags or diagnostic packet being written is aborted with ``wr_abort``. One FLAGS_DROPPED pulse is given per flags packet and one DIAG_DROPPED pulse per slice.
* At ``long_ready`` the product slices not yet written are dropped, a product being written is aborted, and one PRODUCTS_DROPPED pulse is given per slice.
* ``restart_products`` (a failover) makes the slices of the current set that were started before it pending again, as repeats. A product being written finishes. The slices not yet started keep their turns and go first, and the repeats follow in slice order, one per interval as well. A repeat still pending at the next ``long_ready`` is given up without a PRODUCTS_DROPPED pulse, because its slice has already been written once. So a failover never costs a product slice, and the repeat is complete whenever L leaves eight more intervals after the failover, which holds for every failover when L is 16 or more.
* A kind that its enable leaves off is neither written nor counted.

The enables are the SCIENCE_CTRL bits that ``dsp72_core`` recorded at the start of the interval, and for products at the start of the last interval of the long integration. A commit of SCIENCE_CTRL thus takes effect with the first interval that starts after it lands in dsp72, like the other committed settings (interface specification, Configuration), and the formatter holds no copy of the register. A switch never touches packets already pending. When diagnostics go off in interval k+1, the slices of interval k still go, and any of them left at the next ``bank_swap`` is dropped and counted as above. A product set due when products go off is sent whole.

The port must keep two orderings. No read issued after ``bank_swap`` may return data of the new standby moment bank before the formatter has seen the pulse, and the same holds for the Stokes bank and ``long_ready``. The formatter aborts at the pulse, and a packet that finishes in the pulse's own cycle counts as sent.

The science FIFO must hold at least 10,934 bytes, or no diagnostic slice is ever written. ``packet_fifo`` with ``ADDR`` 14 (16,384 bytes) meets this.

DEST_ADDR comes from the dsp72 shadow, which sits with the moment engine, and the formatter registers it in a triplicated group of its own (``u_settings``, 8 bits) loaded on every edge, so a new address reaches the packets started after it has landed. The pulses ``bank_swap``, ``interval_ready`` and ``long_ready`` pass a second group (``u_events``, 3 bits), so they act a cycle late. A single upset in either group is outvoted and gone after one edge, and ``tmr_corrected`` ORs the two correction flags. The stream enables are voted outputs of the core's information group (``u_info``), which hold from one ``interval_ready`` or ``long_ready`` to the next and are read only at those pulses. The packet engine, the schedule and the drop counts are single copies, and an upset there spoils or drops one packet or changes one count.

.. list-table:: ``formatter`` ports
   :header-rows: 1

   * - Group
     - Ports
   * - clock
     - ``clk``, ``rst`` (dsp72)
   * - settings
     - ``dest_addr[7:0]``, ``restart_products`` (pulse in dsp72)
   * - formatter port
     - as in the specification, with ``info_flags_enable``, ``info_diag_enable`` and ``long_products_enable``, ``rd_req`` a one-cycle pulse with ``rd_space``, ``rd_index`` and ``rd_addr`` held to the next request
   * - science FIFO
     - ``wr_valid``, ``wr_data[7:0]``, ``wr_end`` (with the last byte), ``wr_abort`` (a cycle without ``wr_valid``), ``wr_free[15:0]``
   * - drops
     - ``diag_dropped``, ``flags_dropped``, ``products_dropped``, one pulse per packet, into ``event_crossing``

Link budget
-----------

The active link carries 10 bits per data character and 4 per EOP or FCT at 100 Mb/s, which gives 819,200 bit times in an interval of 8.192 ms. The table takes the worst interval at the default M of 384 frames. Command traffic is assumed to stay within 16 commands per interval (about 2,000 per second). Events stay within five per interval, one of each code, because of the spacing counts. The resend is the largest packet, one diagnostic slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Bytes each
     - Bits
   * - flags packet
     - 1
     - 402
     - 4,024
   * - product slice
     - 1
     - 4,370
     - 43,704
   * - diagnostic slices
     - 8
     - 6,162
     - 492,992
   * - housekeeping (HK_PERIOD 1,000)
     - 1
     - 82
     - 824
   * - events
     - 5
     - 22
     - 1,120
   * - replies
     - 16
     - 26
     - 4,224
   * - FCTs for 16 commands (240 characters)
     - 30
     -
     - 120
   * - resend of one diagnostic slice
     - 1
     - 6,162
     - 61,624
   * - total
     -
     -
     - 608,632

The worst interval uses 608,632 of 819,200 bit times (74.3%). With HK_PERIOD at 1 ms, nine housekeeping packets raise it to 615,224 (75.1%). The full diagnostic stream fits while M is at least 286 frames (6.09 ms). Below that, diagnostics are dropped and counted while flags and products still go. Flags, one product slice, the control traffic and the resend need 115,640 bit times, which sets M to at least 55 frames for the products of every long integration to arrive whole.

When the peer withholds credit, nothing leaves and the FIFOs fill. The formatter drops diagnostics first, since they need the most room (DIAG_DROPPED). A flags packet not written by the next ``bank_swap`` is dropped (FLAGS_DROPPED), and product slices not written by the next ``long_ready`` are dropped (PRODUCTS_DROPPED). Replies that find the control FIFO full are dropped (REPLIES_DROPPED and event 0x05), while housekeeping and events wait until they leave room for a reply behind them. After CREDIT_TIMEOUT the link manager fails over and ``restart_products`` repeats the slices of the product set already started, after the rest of the set.

Verification
------------

``tests/ctrl/run.sh`` checks the generated defaults, lints every module with ``verilator --lint-only -Wall``, and runs five testbenches and the packet check. It took 21 s from an empty build folder (10 s with the Verilator build kept) and ends with the summed ``N passed, N failed``. ``RTL`` and ``OUT`` in the environment point it at another copy of the RTL.

The script reads the defaults straight from ``model/rfimodel/defaults.py`` and hands them to ``tb_register_file`` and ``tb_config_link`` as plusargs (``+sk_high_bin0=...``), and a bench without them fails. The benches therefore compare the RTL reset values with the model without going through the generator, while ``gen_register_defaults.py --check`` compares the committed include with a fresh generator output, macro by macro.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Simulator
     - Covers
   * - ``gen_register_defaults.py --check``
     - Python
     - each macro of ``register_defaults.vh`` and the whole file against the model
   * - ``tb_register_file``
     - Icarus
     - default of every register (the committed set against the model), a value with bit 20 or bit 31 set in each SK register, 20-bit SK values through staging, commit and readback, unmapped and unaligned addresses, read-only writes, every range rule, commit with pending and busy, TAP_CTRL queue and busy, link select pulse, every counter, saturation after 65,540 pulses, COUNTER_CLEAR, one bit flipped in each copy of each group with the vote and the next edge checked, an upset during a write, two copies flipped
   * - ``tb_config_link``
     - Icarus
     - both shadows at the model defaults before the first copy, three clocks (25, 96 and 72 MHz), commits of 20-bit SK values with bits 19 and 18 set, a reset of ctrl25, dsp96 and dsp72 each alone after 0, 1 and 2 commits, a reset of each side 0 to 7 cycles after a commit, a commit in the first cycle after a ctrl25 reset, upsets in the shadows and in the control-side state, tap words in order with both channel bits, the full queue and busy, the upload-active level, 24 flips in the tap queue's pointer, launch and synchronizer copies and in ``u_second`` while words pass (every word once, in order, on its channels, one correction per copy flip), and a dropped dsp72 set and a dropped dsp96 acknowledge (the request flop of the handshake cleared just after it rose), after which both settle on the committed set. A behavioural sequencer starts an interval every 40 dsp72 cycles while loaded and checks the latched set against the committed set (or the previous one while pending), and dsp96 does the same per frame
   * - ``tb_command_decoder``
     - Icarus
     - ``control_unit`` with both links: good reads and writes, each status, every rejection reason (13 and 15 bytes, an empty packet, address, protocol, type, CRC, a corrupted byte, EEP, an unknown operation) and rejections on both links on one edge, replay on the same and on the other link, a repeated COMMIT, the same and different commands on both links at once, a reply without room and its event, all five events, three tap errors within 110 cycles (one event at once, one with the last detail 819 to 830 cycles after the first was written, and a clock-lost event between them that the spacing of code 0x04 does not hold), an event held with 47 bytes free while a reply is written, and sent with 48, housekeeping layout and period, a NODE_ADDR change, an upset in the saved reply. After a ctrl25 reset, the stale-command test F5 of the protocol models (HK_PERIOD written with sequence 1 and 2 on the redundant link, then the copy of sequence 1 on the nominal link) and the wrap of the sequence number: 0xFFFF against a saved 0x0000 and a number exactly 32,768 away are dropped, 32,767 ahead and 0x0000 after 0xFFFF are executed, and a repeat after the wrap gets the saved reply. Single bits of single copies of the execution group flipped during a write (address in copy B in the check state, data in copy C a cycle later) and while idle (state, ``bus_valid``, ``reply_request`` and the owed count), with the reply, the register value, no extra bus access and one counted correction per flip checked. Last, one bit of a command is flipped in the redundant receive buffer while the nominal command is served: no reply, no access, the register unchanged, COMMANDS_REJECTED one higher, and the same command executed when it is sent again intact. Then a command to the old address waits on the redundant link while the nominal one writes NODE_ADDR, and it is dropped and counted. Every packet's CRC and header is checked, and a missing packet counts as a failure
   * - ``tb_event_crossing``
     - Icarus
     - a 96 MHz source into 25 MHz and a 25 MHz source into 100 MHz at the image's width, and a 96 MHz source with 4-bit counts. A pulse on the first source edge after reset, single pulses, bursts of one pulse per source cycle of 2, 5, 15, 16, 40, 300, 2,000 and 20,000 pulses, each delivered whole, two bursts 3 cycles apart, with the 4-bit counts a burst of 40 (at least 15 and at most 40 arrive), 4,000 cycles of random traffic, six destination resets in mid-traffic (no duplicate, every pulse made from one destination cycle after the reset delivered, the first source edge after the release among them), six source resets in mid-traffic (no duplicate, every pulse from the first source edge after the release delivered), idle resets of each side, and no pulse in destination reset or on the first destination edge after a release
   * - ``tb_formatter``
     - Verilator
     - behavioural ``dsp72_core`` port with random read latency (1 to 8 cycles) and a FIFO model draining at a set rate. The core model records SCIENCE_CTRL at each interval start and gives the enables with ``interval_ready`` and ``long_ready``. All packets with room, drain at link rate, a stalled reader, recovery, two restarts (one during a product), a restart during slice 0 with L = 8 (no slice dropped), a restart in the fourth interval of a set with L = 16 (every started slice repeated), disabled kinds after a switch between runs (the two intervals started before it keep their enables), diagnostics switched off 2,000 cycles after an ``interval_ready`` with seven slices pending (those and the next interval's still sent), products switched off during a set (the set sent whole, the next set not at all, a restart then repeats nothing) and on again. It checks the room rule at every packet start, the order within the interval and the product set (new slices in order, then the repeats in order), that no packet of a disabled kind is written, one read at a time, no overflow, the three drop counts against the packets seen, and that every enabled flags packet and diagnostic slice is either sent or counted
   * - ``check_formatter.py``
     - Python
     - rebuilds every logged packet with the packet functions of the model (``model/rfimodel/packets.py``) from the bank contents that the testbench serves, and compares all bytes and the sequence numbers

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/ctrl/run.sh``
     - defaults 11, lint clean, 359, 560, 507, 122, 100 and 1,101 passed, and 56 in the failover cases, 0 failed (2,817 in all, the lint counted as one), with the voted tap queue, the resend, the event spacing and the room for a reply
   * - ``event_queue`` without the spacing counts and ``control_writer`` without the room for a reply (the RTL before them), with the present testbench
     - ``tb_command_decoder`` 497 passed, 7 failed (the second tap event follows the first at once, the clock-lost event comes after it, and the event held for want of room is written)
   * - ``config_channel`` without the resend
     - ``tb_config_link``: 'settles' and 'dsp72 set equals committed set' fail after the dropped set, the next COMMIT and staging write return busy, and the bench then waits for a request that never comes
   * - read pointer of the tap queue taken from copy A alone (mutation)
     - ``tb_config_link`` 559 passed, 1 failed (words lost or repeated)
   * - ``formatter`` before the stream enables moved to the port (SCIENCE_CTRL applied from the shadow on every edge), its ``science_ctrl`` input driven from the testbench's register value
     - ``tb_formatter`` 78 passed, 22 failed (slices of enabled intervals cleared without a count, DIAG_DROPPED 237 for 268 owed, flags and diagnostics of intervals started before a switch sent or lost, a product set cut short at a switch)
   * - previous ``event_crossing`` (one pulse per handshake round trip), with the present testbench before its wrap probe was added
     - ``tb_event_crossing`` 97 passed, 22 failed (at 16 bits the bursts of 300 pulses and more are still owed after their drain time and arrive later as extra pulses)
   * - saturation of the destination count removed in ``event_crossing``
     - ``tb_event_crossing`` 121 passed, 1 failed (the wrap probe sees the 4-bit destination count wrap, while the delivered counts stay within their bounds)
   * - a pulse in the cycle of a take dropped in ``event_crossing``
     - ``tb_event_crossing`` 90 passed, 32 failed
   * - ``restart_products`` making all eight slices pending again in ``formatter`` (the previous rule)
     - ``tb_formatter`` 60 passed, 6 failed (a restart in slice 0 with L = 8 drops a slice, and the slices after a restart come out of the new order)
   * - SK range check left at 18 bits in ``register_file``
     - ``tb_register_file`` 349 passed, 10 failed, ``tb_config_link`` 501 passed, 39 failed
   * - ``register_defaults.vh`` left at the earlier SK_HIGH_BIN0 (262,143) after the model moved to 263,178
     - defaults check 9 passed, 2 failed, ``tb_register_file`` 354 passed, 5 failed, ``tb_config_link`` 511 passed, 29 failed
   * - SK_LOW_BIN0 and SK_HIGH_BIN0 swapped in the dsp72 shadow defaults of ``config_link``
     - ``tb_config_link`` 539 passed, 1 failed
   * - FRAMES limit 512 raised to 513 in ``register_file``
     - ``tb_register_file`` 347 passed, 2 failed
   * - destination request tied low in ``config_channel``
     - ``tb_config_link`` 518 passed, 19 failed (shadows never reloaded after a dsp reset)
   * - loaded flag kept over a ctrl25 reset in ``config_channel``
     - ``tb_config_link`` 535 passed, 2 failed (intervals start on the old set)
   * - ``execute_corrected`` left out of ``tmr_corrected`` in ``command_decoder``
     - ``tb_command_decoder`` 411 passed, 2 failed (flips in the execution group corrected but not counted)
   * - replay only on the nominal link in ``command_decoder``
     - ``tb_command_decoder`` 275 passed, 2 failed
   * - ``command_decoder`` without the late-copy rule (before the fix)
     - ``tb_command_decoder`` 376 passed, 16 failed (the F5 copy executed, HK_PERIOD reads 500, COMMANDS_REJECTED 0)
   * - late copy decided by an unsigned compare in ``command_decoder``
     - ``tb_command_decoder`` 331 passed, 12 failed (0x0000 after 0x8003 dropped, and the later wrap commands judged against 0x8003)
   * - late copy only 1 to 32,767 behind in ``command_decoder``
     - ``tb_command_decoder`` 372 passed, 6 failed (numbers exactly 32,768 away executed)
   * - flags packet left out of the diagnostic room in ``formatter``
     - ``tb_formatter`` 45 passed, 6 failed
   * - flags words without the byte swap in ``formatter``
     - ``check_formatter`` 632 passed, 59 failed
   * - ``command_receiver`` and ``command_decoder`` without the CRC recheck
     - ``tb_command_decoder`` 466 passed, 8 failed (the changed command and the command to the old address executed and answered)
   * - formatter settings taken from copy A of ``u_settings`` alone
     - ``tb_formatter`` 36 passed, 17 failed (outputs leave the twin's after 1,246 flips, diagnostics and products dropped)
   * - ``check_tmr.py`` on ``config_link`` synthesized without ``keep_hierarchy``
     - no copy found, exit 1

Timing and size
---------------

Each unit was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`` by ``tests/ctrl/ooc.sh``, seed 1. ``control_unit`` is from the run after the late-copy rule, ``config_link`` from the run with the voted tap queue and the resend (1,665 LUT4, 1,389 flip-flops and 223.9, 195.8 and 149.1 MHz for the same RTL with single-copy pointers and the same tools), and ``formatter`` from the first run. The run record is kept with the runs of the control units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock target
     - Fmax
     - LUT4
     - FF
     - EBR
   * - ``control_unit``
     - 33.3 MHz
     - 92.1 MHz
     - 8,491
     - 3,501
     - 0
   * - ``formatter``
     - 96 MHz
     - 144.6 MHz
     - 639
     - 289
     - 0
   * - ``config_link``
     - 33.3, 128 and 96 MHz
     - 165.1, 178.1 and 150.4 MHz
     - 1,699
     - 1,430
     - 0 (20 RAMW)

With the spacing counts and the room for a reply, ``control_unit`` on seed 1 reached 49.5 MHz with 8,996 TRELLIS_COMB and 3,742 flip-flops, against 52.0 MHz, 8,736 and 3,652 for the RTL before them in the same session. Both worst paths run from the command decoder into a copy of ``u_decoder.u_execute``, and the unit keeps a margin of 1.5 times at 33.3 MHz.

``event_crossing`` alone, synthesized with ``synth_ecp5 -nowidelut``, takes 88 LUT4, 17 CCU2C and 79 flip-flops with its 16-bit counts, against 17 LUT4 and 19 flip-flops for the previous version with one pulse per round trip. The image holds 23 instances, so the counts add about 1,630 LUT4, 390 CCU2C and 1,380 flip-flops. The repeats after a failover add 20 LUT4 and 9 flip-flops to ``formatter`` (565 LUT4 and 313 flip-flops in the same synthesis). Neither change has been placed and routed yet.

The triplicated copies cost two LUT4 per bit per copy, since the reload is a five-input function (load, data and three copies) and wide LUTs are off. With 662 protected bits that is about 3,970 of the LUT4 of ``control_unit``. In the run before the SK widening, the correction flags cost another 877 LUT4 there (Yosys count 7,652 with them and 6,775 without), which we kept because they give the only count of upsets in flight.

Open points
-----------

* The interval and long counts, the counter pulses and the tag inputs are wired at the top level, and their crossings are not tested here.
* The voter loops were not checked against a floorplan with separated regions, because the unit runs are unconstrained.
* ``event_crossing`` was tested at two clock ratios (96 to 25 MHz and 25 to 100 MHz), not at every pairing of the top level.
* ``wr_abort`` of ``control_unit`` is tied low, since control packets are written only when they fit.
