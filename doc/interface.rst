RFI processor interface
=======================

The processor is controlled and read out through two SpaceWire links, nominal and redundant. Both links carry the same command and reply packets. Science packets (flags, products, diagnostics), housekeeping and events leave on the active link. This document gives the packets, the registers and the outcome wherever two requests can meet on one resource. Pins and banks are in the pin and bank plan.

Packets
-------

Every packet that the processor sends starts with the same 16-byte header and ends with a CRC and an EOP. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - destination logical address (DEST_ADDR)
   * - 1
     - protocol identifier, 0xF1
   * - 2
     - packet type
   * - 3
     - status bits
   * - 4, 5
     - sequence number
   * - 6
     - time-code (control bits 7:6, count 5:0)
   * - 7
     - slice (0 to 7 for products and diagnostics, otherwise 0)
   * - 8 to 11
     - interval number, or long-integration number for products, or ctrl25 millisecond count for housekeeping, events and replies
   * - 12, 13
     - frames in the interval (M), or intervals in the long integration (L) for products, otherwise 0
   * - 14, 15
     - payload length in bytes
   * - 16 to 16+n-1
     - payload
   * - 16+n, 16+n+1
     - CRC-16 of bytes 0 to 16+n-1 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR)

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - link whose time-code is in byte 6 (0 nominal, 1 redundant)
   * - 1
     - interval corrupt (flags and diagnostics, zero in other packets)
   * - 2
     - interval overlapped a tap change or a change of FFT_SHIFT (flags and diagnostics, zero in other packets)
   * - 3
     - time-code valid (a time-code had been received on that link since its reset)
   * - 7:4
     - zero

The time-code and its link are latched from the active link at the start of the interval (flags and diagnostics) or of the long integration (products), so they date the data, not the transmission. A resent packet keeps its original bytes. Housekeeping, events and replies carry the active link's time-code at the moment they are built.

Science packets have one 16-bit sequence number, and control packets (housekeeping, events) another, each incremented per packet written into its FIFO. A reply carries the sequence number of the command that it answers.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Payload bytes
   * - 0x01
     - flags
     - 384
   * - 0x02
     - product slice
     - 4,352
   * - 0x03
     - diagnostic slice
     - 6,144
   * - 0x04
     - housekeeping
     - 64
   * - 0x05
     - event
     - 4
   * - 0x10
     - reply
     - 8

Flags
~~~~~

Bytes 0 to 255 hold the flag bitmap. The flag of bin k and polarization q (0 for H, 1 for V) is bit (2k + q) mod 8 of byte (2k + q) / 8, counting bits from the LSB. Bytes 256 to 383 hold the bin-corrupt map, bin k in bit k mod 8 of byte 256 + k / 8.

The bitmap and the map are held in memories of 64-bit words, bytes 8w to 8w + 7 in word w. A word that cannot be corrected on its way into the packet is sent as all ones (bytes 0xFF), so its 32 bins show as flagged in both polarizations, or its 64 bins as corrupt. Those bins were left out of the Stokes sums of the interval, and they carry the poison bit in the products of its long integration.

Product slice
~~~~~~~~~~~~~

Slice s carries bins 128s to 128s + 127, 34 bytes per bin: I, Q, U and V as 8-byte signed values, then two bytes with the poison bit in bit 15 and the accepted count in bits 10 to 0.

The poison bit marks a bin whose sums cannot be trusted. It is set when a Stokes word of the bin was uncorrectable, or when the flag or bin-corrupt word that holds the bin could not be read back in one of the intervals of the long integration. That interval's flags packet then carries the word as all ones.

Diagnostic slice
~~~~~~~~~~~~~~~~

Slice s carries bins 128s to 128s + 127, 48 bytes per bin: S1_H, S1_V, S2_H, S2_V, C_re and C_im as 8-byte values, as corrected by the bank decoder.

Event
~~~~~

Byte 0 is the event code, bytes 1 to 3 its detail.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Detail
   * - 0x01
     - ADC clock lost
     - 0
   * - 0x02
     - ADC clock returned, lanes trained
     - 0
   * - 0x03
     - failover
     - new active link
   * - 0x04
     - uncorrectable tap word
     - channel in bit 11, word address in bits 10:0
   * - 0x05
     - reply discarded
     - link in bit 16, command sequence number in bits 15:0

Each code is sent at most once in any 8.192 ms, the interval at the default M. When an event has been written into the control packet FIFO, the next event of its code waits 204,800 ctrl25 cycles, so the millisecond counts in the headers of two events of one code differ by at least 8. Further occurrences of a code, during that wait or while its event is being written, are merged into one pending event. It is sent when the wait is over and carries the detail of the last of them. The counters count every occurrence, and TAP_LAST_UNCORRECTABLE holds the last word. The codes wait independently and pending events are written lowest code first, so events of different codes can leave in another order than their causes. STATUS gives the present state.

Commands and replies
--------------------

A command is exactly 14 bytes and an EOP.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - logical address of the processor (NODE_ADDR)
   * - 1
     - protocol identifier, 0xF1
   * - 2
     - 0x80
   * - 3
     - operation (0x01 write, 0x02 read)
   * - 4, 5
     - sequence number
   * - 6, 7
     - register byte address
   * - 8 to 11
     - write data (ignored by a read)
   * - 12, 13
     - CRC-16 of bytes 0 to 11

A packet of another length, with another address, protocol identifier or type, a CRC error, or an EEP is discarded and counted in COMMANDS_REJECTED, with no reply. A command stays in the receive buffer of its link until the decoder takes it, which can be after the command of the other link has been served, and its CRC, address, protocol identifier, type and operation are checked again as it is taken, the address against NODE_ADDR at that time. If the held bytes fail that check, which an upset in the buffer or a NODE_ADDR write by the other link's command can cause, the command is discarded with no reply and counted in COMMANDS_REJECTED, as on arrival. A command is executed and answered with a reply on the link it arrived on. The reply payload is the operation, a status byte, the register address (2 bytes) and the data (4 bytes, the value read, or, for a write, its data, whatever the status).

.. list-table:: Reply status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - no register at the address (a read then carries data 0)
   * - 0x02
     - read-only register
   * - 0x03
     - value out of range, register unchanged
   * - 0x04
     - busy (tap queue full or commit pending), register unchanged

The processor keeps the sequence number and reply of the last executed command, whatever its status, so a command refused as busy or out of range is saved too. A command whose sequence number equals it is not executed again, and the saved reply is sent on the link the repeat arrived on. A refused command is therefore retried under a new sequence number. This holds across links, so a command sent on both links is executed once. A command whose sequence number is 1 to 32,768 behind the saved one (modulo 65,536) is a late copy. It is discarded with no reply and counted in COMMANDS_REJECTED, so a copy that arrives on the other link after the next command is never executed again. The host therefore numbers its commands in increasing order.

Registers
---------

Registers are 32 bits wide at byte addresses. Unused bits read as zero. Every register is held in the triplicated register file in ctrl25. An address that is not a multiple of 4 returns status 0x01. A write with a bit set outside the register's field returns 0x03 and changes nothing, and so do the other range limits given below.

Configuration
~~~~~~~~~~~~~

The science settings are written into staging registers and applied as one set by a write to COMMIT. The set reaches dsp96 and dsp72 through a level handshake and takes effect at the next interval start, except L, which takes effect at the next long-integration start, and FFT_SHIFT, which takes effect at the next FFT frame. An interval that holds frames of two FFT_SHIFT values carries status bit 2 and is left out of the products. While a commit is pending, writes to the staging registers and to COMMIT return busy. A read of a staging register returns the staged value, and any write to COMMIT (0x0130) commits, whatever its data.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Range
   * - 0x0100
     - FRAMES (M)
     - 9:0
     - 384
     - 8 to 512
   * - 0x0104
     - LONG_LENGTH (L)
     - 10:0
     - 128
     - 8 to 2,047
   * - 0x0108
     - SK_LOW (a_lo)
     - 19:0
     - see the model
     - any
   * - 0x010C
     - SK_HIGH (a_hi)
     - 19:0
     - see the model
     - any
   * - 0x0110
     - SK_LOW_BIN0
     - 19:0
     - see the model
     - any
   * - 0x0114
     - SK_HIGH_BIN0
     - 19:0
     - see the model
     - any
   * - 0x0118
     - POWER_H_LOW (T_H 31:0)
     - 31:0
     - 0xFFFFFFFF
     - any
   * - 0x011C
     - POWER_H_HIGH (T_H 47:32)
     - 15:0
     - 0xFFFF
     - any
   * - 0x0120
     - POWER_V_LOW
     - 31:0
     - 0xFFFFFFFF
     - any
   * - 0x0124
     - POWER_V_HIGH
     - 15:0
     - 0xFFFF
     - any
   * - 0x0128
     - FFT_SHIFT
     - 10:0
     - 0x7FF
     - any
   * - 0x012C
     - SCIENCE_CTRL (bit 0 diagnostics, bit 1 products, bit 2 flags)
     - 2:0
     - 0x7
     - any
   * - 0x0130
     - COMMIT (write: apply the staged set; read bit 0: pending)
     - 0
     - 0
     -

The registers at 0x0180 to 0x01AC read back the committed set, in the same order.

DEST_ADDR is not part of the committed set. A write to it takes effect for control packets (housekeeping, events, replies) built after the write, including the reply to that write, and is sent to dsp72 with the committed set at once, without a COMMIT and without setting the pending bit. The write steps the commit number, so the set is sent again until dsp72 returns that number, and a COMMIT still pending then stays pending until the new address has landed as well. Science packets started after it has landed there, a few microseconds later, carry the new address, and a packet already started keeps the old one.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x52464931
   * - 0x0004
     - IMAGE
     - RO
     - bit 0 set in the fallback image
   * - 0x0008
     - STATUS
     - RO
     - bit 0 ADC clock present, 1 DSP PLL locked, 2 link PLL locked, 3 lanes trained, 4 nominal link in Run, 5 redundant link in Run, 6 active link, 7 commit pending, 8 tap queue full, 9 time-code valid
   * - 0x000C
     - INTERVAL
     - RO
     - intervals started since reset
   * - 0x0010
     - LONG
     - RO
     - long integrations started since reset
   * - 0x0014
     - TIMECODE
     - RO
     - last time-code, nominal in 7:0, redundant in 15:8
   * - 0x0018
     - MS_COUNT
     - RO
     - ctrl25 millisecond count
   * - 0x0020
     - NODE_ADDR
     - RW
     - 7:0, default 0xFE
   * - 0x0024
     - DEST_ADDR
     - RW
     - 7:0, default 0x20, applied without a commit (below)
   * - 0x0028
     - LINK_CTRL
     - RW
     - bit 0 nominal enable, bit 1 redundant enable (both default 1), a write with bit 4 set selects the link in bit 5, bit 5 reads the active link. A write with both enables clear returns 0x03, and then selects no link
   * - 0x002C
     - LINK_TIMEOUT
     - RW
     - loss timeout in microseconds, 23:0, default 10,000, 0 returns 0x03
   * - 0x0030
     - CREDIT_TIMEOUT
     - RW
     - credit timeout in microseconds, 23:0, default 10,000, 0 returns 0x03
   * - 0x0034
     - HK_PERIOD
     - RW
     - housekeeping period in milliseconds, 15:0, default 1,000, 0 stops housekeeping
   * - 0x0040
     - TAP_ADDR
     - RW
     - tap word address, 10:0
   * - 0x0044
     - TAP_DATA_LOW
     - RW
     - taps 1 and 0 of the word (bits 31:0)
   * - 0x0048
     - TAP_DATA_HIGH
     - RW
     - taps 3 and 2 of the word (bits 63:32)
   * - 0x004C
     - TAP_CTRL
     - RW
     - a write with bit 0 set queues the word for H, with bit 1 set for V, with both for H and then V. Bit 8 is the upload-active level, bit 16 reads queue full. A queueing write while the queue is full returns busy and leaves bit 8 unchanged too. Bits 0 and 1 read as zero
   * - 0x0060
     - LANE_DELAY_0
     - RO
     - input delay taps of H pairs 0, 1, 2 and 3 in bits 6:0, 14:8, 22:16 and 30:24
   * - 0x0064
     - LANE_DELAY_1
     - RO
     - taps of H pairs 4 and 5 in bits 6:0 and 14:8, of V pairs 0 and 1 in bits 22:16 and 30:24
   * - 0x0068
     - LANE_DELAY_2
     - RO
     - taps of V pairs 2, 3, 4 and 5 in bits 6:0, 14:8, 22:16 and 30:24
   * - 0x006C
     - LANE_DELAY_3
     - RO
     - tap of the frame pair in bits 6:0

The LANE_DELAY registers hold the DELAYF tap (0 to 127) that the delay search chose for each ADC pair, with the other bits zero. They are taken into ctrl25 once each time ``capturing`` rises and keep that value through a clock loss and a retraining until the next capture starts. After a ctrl25 reset they read 0 until the first capture. The search itself is described in the ADC capture unit notes.

Counters
~~~~~~~~

Counters are 16-bit, saturate at 0xFFFF and are cleared by any write to COUNTER_CLEAR (0x00FC). TAP_UNCORRECTABLE counts each uncorrectable tap word once, and again only after a write to that word has been performed, and after a dsp96 reset every uncorrectable word counts once more. MOMENT_CORRECTED and MOMENT_UNCORRECTABLE also count the words of the flag bitmap and bin-corrupt map memories. PARITY_FFT also counts the spectrum FIFO parity errors and every twiddle table word found in error, whether it was corrected or had to be rebuilt. A twiddle word is counted once, when it is taken for repair, not at every read. Errors that pulse in the same dsp96 cycle (the two FFTs, or the delay lines and the tables of one FFT) count once, and so do an FFT error and a spectrum FIFO error that reach ctrl25 in the same cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x0080
     - TAP_CORRECTED
   * - 0x0084
     - TAP_UNCORRECTABLE
   * - 0x0088
     - TAP_LAST_UNCORRECTABLE (not a counter: channel in bit 11, address in bits 10:0, also cleared by COUNTER_CLEAR)
   * - 0x008C
     - MOMENT_CORRECTED
   * - 0x0090
     - MOMENT_UNCORRECTABLE
   * - 0x0094
     - STOKES_CORRECTED
   * - 0x0098
     - STOKES_UNCORRECTABLE
   * - 0x009C
     - PARITY_PFB
   * - 0x00A0
     - PARITY_FFT
   * - 0x00A4
     - DIAG_DROPPED
   * - 0x00A8
     - FLAGS_DROPPED
   * - 0x00AC
     - PRODUCTS_DROPPED
   * - 0x00B0
     - CAPTURE_ERRORS
   * - 0x00B4
     - LINK_ERRORS_NOM
   * - 0x00B8
     - LINK_ERRORS_RED
   * - 0x00BC
     - FAILOVERS
   * - 0x00C0
     - CORRUPT_INTERVALS
   * - 0x00C4
     - REPLIES_DROPPED
   * - 0x00C8
     - COMMANDS_REJECTED
   * - 0x00CC
     - ADC_CLOCK_LOSSES

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Tap upload and scrub write-back on one word
     - The upload wins. A queued scrub of that word is cancelled by the upload, and a scrub whose read came before a performed write to the word is dropped.
   * - The same command on both links
     - Executed once, on whichever is taken first (the nominal link when both are waiting). The other gets the saved reply on its own link.
   * - COMMIT and an interval start in the same cycle
     - The order is free. The set applies at this interval start or at the next, never split. A new FFT_SHIFT marks the interval that holds its first frame (status bit 2).
   * - Commands waiting on both links
     - The nominal link's command is taken first. Each command is executed and answered on its own link, one at a time.
   * - A reply and an event or housekeeping packet for the control packet FIFO
     - The reply is written first. An event or housekeeping packet is written only while the FIFO keeps room for a reply (26 bytes) behind it, so a reply finds the FIFO full only behind replies that have not left yet. Such a reply is discarded and reported as event 0x05.
   * - A staging write out of range while a commit is pending
     - Status 0x03, not busy. The register is unchanged either way.
   * - An interval end (interval ready or bank swap) while a flags or diagnostic packet of the interval before is being written
     - The packet is aborted and never leaves, unless its last byte is being written. It counts in FLAGS_DROPPED or DIAG_DROPPED, and so does every diagnostic slice or flags packet of that interval not yet started.
   * - A long-integration end while a product slice is being written
     - The slice is aborted and never leaves, unless its last byte is being written. It counts in PRODUCTS_DROPPED with every slice of the set not yet started. A slice being sent again after a failover is given up without a count.
   * - A failover while the product slices of a set are being sent
     - The slices not yet started keep their turns, and the slices already started are sent again after them, one per interval.
   * - A reset during a packet
     - A packet not complete in its FIFO before a reset of its writer never leaves. A link error during transmission closes the packet with EEP at the peer, and the packet is sent again from its start. A tx100 reset empties both packet FIFOs, because either side's reset clears both pointers, so the packet in transmission is closed with EEP at the peer and the queued packets are lost. The sequence numbers show the gap.
