SpaceWire links
===============

The link unit (``spw_links``) contains two SpaceWire codecs (nominal and redundant), two store-and-forward packet FIFOs and the link manager that arbitrates between them. Both codecs are brought up and kept in Run. One of them, the active link, carries science packets, housekeeping and events, and replies to commands go back on the link that the command came in on. Everything except the receivers runs on tx100. Each receiver runs on the clock recovered from its own link (D xor S), using both edges, and passes decoded characters into tx100 through a small asynchronous FIFO. The link state machines, the credit counts and the failover state are triplicated.

Codec
-----

The transmitter sends one bit per strobe. The strobe comes every tenth tx100 cycle (10 Mb/s) from ErrorReset up to Connecting and every cycle (100 Mb/s) in Run. The rate is latched at the start of each character, so the change to 100 Mb/s happens on the first character boundary after the link enters Run. The priority of what is sent is FCT, then N-char, then NULL. The codec sends no time-codes, because the processor is not a time master.

The receiver samples D in one flip-flop on each edge of the recovered clock (``rise_bit`` and ``fall_bit``) and decodes only those flops, so every rising edge delivers two bits, that of the previous rising edge and that of the falling edge since. D reaches no LUT before these flops, because the clock edge that a D transition makes must find the new bit already in place (external interface timing note, section SpaceWire inputs). The decoder runs one rising edge behind the line. The peer sends NULLs whenever it has nothing else to send, so in Run no character waits for that edge. Before the first NULL it searches a bit history for the NULL pattern at both bit offsets. Data characters are 10 bits and control characters 4 bits, so the offset found stays valid for the whole connection. Each decoded character, parity error or escape error becomes a token in the FIFO to tx100.

The receive domain is reset only with tx100. A link restart reaches the receiver as an epoch bit that the state machine toggles on each entry to ErrorReset. Tokens carry the epoch in which they were decoded, and tx100 drops tokens of an older epoch and all tokens while in ErrorReset. The token FIFO itself is reset from a flop that follows ErrorReset, so every link restart empties it and clears any pointer it holds. Its write side reopens on the first rising edges of the recovered clock after ErrorReset. ErrorReset lasts longer than the peer takes to see our disconnect and stop, so those edges come from the peer's restart, and the tokens lost while the write side reopens (about one character) are its first NULL. The peer sends NULLs until it receives ours. A restart of the token FIFO by its pointer check (clock-domain crossing note, Upsets) closes its read side for a few cycles and loses tokens. In Run that counts as a credit error, so the link restarts and the credit counts start again from zero on both ends. The bit history keeps shifting while the new epoch is synchronized, so the first NULL of a peer that starts while we are already in Started is still found, and the FCTs that follow it are not lost. An earlier version reset the receiver on every ErrorReset. It lost about a dozen bits to the reset release and the FIFO bridge each time the recovered clock started, and against a peer that went to Connecting on our first NULL it missed every FCT and restarted forever. The link testbench found this after the credit-stall scenarios, where the peer restarts later than our codec.

Link state machine
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Transmitter
     - Leaves for
   * - ErrorReset (0)
     - off, D and S low
     - ErrorWait after 6.4 us
   * - ErrorWait (1)
     - off
     - Ready after 12.8 us, ErrorReset on any error or received FCT, N-char or time-code
   * - Ready (2)
     - off
     - Started when enabled, ErrorReset as in ErrorWait
   * - Started (3)
     - NULLs
     - Connecting once a NULL has been received, ErrorReset after 12.8 us or when disabled
   * - Connecting (4)
     - FCTs and NULLs
     - Run on a received FCT, ErrorReset after 12.8 us, when disabled, or on a received N-char or time-code
   * - Run (5)
     - everything
     - ErrorReset on disconnect, parity error, escape error, credit error (a closed token FIFO and a fault of the receive buffer included), disable, or ``link_reset``

The timeouts are counted in tx100 cycles (``RESET_CYCLES`` 640, ``WAIT_CYCLES`` 1,280). Disconnect is declared when no rising edge of the recovered clock has been seen for 85 tx100 cycles after the first one since ErrorReset. The flag is registered, so the state machine acts on it one cycle later (860 ns). Rising edges come every second bit, so this holds down to the 9 Mb/s lower bound of the start-up rate. ``link_error`` pulses for one cycle on every move to ErrorReset caused by disconnect, parity, escape, credit or character-order errors. Timeouts, disable and ``link_reset`` are not counted, so a missing peer does not fill the counter.

Credit
~~~~~~

* Transmit credit starts at zero in every ErrorReset, rises by 8 for each FCT received and falls by 1 for each N-char sent. An FCT that would take it above 56 is a credit error.
* The receive buffer holds 64 N-chars in tx100. An FCT is sent while the credit granted and not yet used is at most 48 and the buffer has room for that credit plus 8 plus one spare slot. The spare slot holds the EEP that the codec writes when a link error cuts a received packet.
* An N-char that arrives with no credit outstanding is a credit error.
* The buffer drains into a 16-word FIFO into ctrl25 (``rx_data``, ``rx_end``, ``rx_error``). Credit is granted only against the tx100 buffer, so a stalled reader in ctrl25 stops the peer after at most 56 N-chars and nothing is lost.
* The buffer outlives link restarts, so its count is checked against its head and tail on every cycle. A mismatch (``buffer_fault``) empties the buffer and counts as a credit error, so the link restarts and the open packet is closed with an EEP.

The counts are updated from registered events, so that neither the transmitter's load decision nor the received token reaches the next-state logic in the same cycle. A character sent is counted one cycle after it loads, and a credit error is acted on one cycle after the character that caused it. An FCT is requested from a room check two registers deep and waits four cycles after the previous FCT. None of this changes the protocol, because characters load at least four strobes apart and a granted credit cannot be used before its FCT has crossed the link.

A received packet ends with ``rx_end`` high, with ``rx_error`` high for an EEP, either received or inserted after a link error. The command decoder discards a packet ending in error.

A word leaves the receive buffer into a stage register, and only while that register is empty, so it reaches the crossing at most every second tx100 cycle, five times the link's rate. The crossing's full flag then ends on the stage register and not on the buffer's pop, because on the whole image the crossing's write side is placed with its ctrl25 reader, far from the codec (place and route run record, Final runs).

A ctrl25 reset, a tx100 reset or a restart of the crossing by its pointer check empties the 16-word crossing, which may hold the head of a packet that is still arriving. The codec watches the crossing's ``wr_open``. While it is low, the staged word is dropped and every word that leaves the buffer is dropped too, with its packet boundaries followed. If a packet was cut, the rest of it is then dropped up to and including its end marker, so the reader never receives a packet tail, and the next packet reaches ctrl25 whole. On the ctrl25 side the codec watches ``rd_open``. When the crossing closes under a packet that the reader has started, the reader gets an EEP (``rx_end`` and ``rx_error``) in its place, and the command receiver discards the part it holds instead of joining it to the next packet.

Packet FIFOs
------------

``packet_fifo`` stores bytes with an end bit (and, for the control FIFO, the 2-bit link tag). The writer marks the last byte of a packet with ``wr_end``, which commits the packet. Only committed packets become visible to the reader, so a packet is read either whole or not at all. ``wr_abort`` drops the packet being written. A byte offered while the FIFO is full is not stored and spoils its packet, which is then dropped at its end. ``wr_free`` gives the free bytes, counting uncommitted bytes as used, and a writer starts a packet only when ``wr_free`` covers it.

The read side in tx100 fetches ahead into a four-word queue, because the EBR output (about 5 ns from the clock) is registered twice. A FIFO deeper than 2,048 words keeps one memory per bit, so each bit is one EBR in its 16K x 1 shape and no cascade multiplexer follows the EBR output. ``rd_release`` frees everything handed out so far, which the link manager asserts when the packet's release guard has ended. ``rd_rewind`` returns the read pointer to the start of the unreleased packet.

The commit pointer (``wr_commit``) and the release pointer (``rd_start``) move a whole packet at a time. Each is followed by a counter that steps towards it once per cycle of its side (``commit_bin``, ``start_bin``), and the Gray code of that counter crosses (``commit_gray``, ``start_gray``), one bit changing at a time. The reader therefore sees a packet's bytes become committed over as many write cycles as the packet has bytes, and it may start the packet before its end is visible. The writer's clock is at least 2.5 times the link's byte rate, so the reader does not catch up with the counter. Bytes of a packet that is dropped or spoiled never become visible, because the counter stops at the commit.

A reset of either side empties the FIFO through its reset bridge. The read side then raises ``rd_flushed`` and keeps ``rd_valid`` low until the reader answers with ``rd_rewind``, so the bytes of a packet written after the reset are never joined to a packet that the reset cut. ``rd_flushed`` is registered in tx100 from the synchronized peer-up bit, and it rises at most three cycles after the read side enters reset, well before a new packet can be committed. The writer's ``spoiled`` and ``writing`` flags are reset with the writer alone, so a packet that the writer is in the middle of when the FIFO empties under it (a reset of the reader side or a restart) is dropped at its end.

Each side checks its pointers on every cycle, and a failed check restarts the FIFO through the bridge as a reset does (``wr_fault``, ``rd_fault``). The reader's differences and code tests are registered from one cycle's pointers (``rd_gap_fetched``, ``rd_in_flight_seen``, ``rd_gap_commit``, ``rd_code_bad``, ``rd_queue_bad``) and compared in the next, which keeps the subtractions and the compare off one tx100 path, so ``rd_fault`` rises two cycles after the state that shows it and stays high for two cycles, until the zeroed pointers have passed both stages. The writer's check is made in one cycle. A flip in one of these registers restarts the FIFO or skips one cycle of the check.

.. list-table:: Pointer checks of ``packet_fifo``
   :header-rows: 1

   * - Side
     - Check
     - Registers covered
   * - writer
     - ``commit_gray`` is the Gray code of ``commit_bin``
     - ``commit_bin``, ``commit_gray``
   * - writer
     - ``wr_start_bin``, ``commit_bin``, ``wr_commit`` and ``wr_ptr`` in that order, each at most DEPTH ahead of the one before, and ``wr_ptr`` at most DEPTH ahead of ``wr_start_bin``
     - ``wr_commit``, ``wr_ptr`` outside their low bits, ``wr_start_bin``, synchronizer flops of ``start_to_wr``
   * - writer
     - between packets (``writing`` low) ``wr_ptr`` equals ``wr_commit``
     - ``wr_ptr`` and ``wr_commit`` between packets, including a flip of their top bit, which leaves them exactly DEPTH apart
   * - reader
     - ``start_gray`` is the Gray code of ``start_bin``
     - ``start_bin``, ``start_gray``
   * - reader
     - even parity of ``rd_start`` with ``rd_start_parity``
     - ``rd_start``, ``rd_start_parity``
   * - reader
     - ``fetch_ptr`` less ``rd_ptr`` equals the queue count plus the fetches in flight
     - ``rd_ptr``, ``fetch_ptr``, ``queue_count``, ``fetch_1``, ``fetch_2``
   * - reader
     - ``queue_count`` is at most 4 and equals ``queue_tail`` less ``queue_head`` modulo 4
     - ``queue_count``, ``queue_head``, ``queue_tail``
   * - reader
     - ``fetch_ptr`` is never past ``rd_commit``, by at most DEPTH
     - ``rd_commit`` and the synchronizer flops of ``commit_to_rd``, found at the latest when the view returns to the true pointer

A flip of a low bit of ``wr_ptr`` or ``wr_commit`` inside a packet is not found. It writes or commits the packet with a hole or a wrong length, which spoils that packet and, where the hole held old end bits, splits it into malformed packets on the link. The pointers agree again at the next commit or drop. ``writing`` and ``spoiled`` flipped spoil or drop one packet, ``flushed`` flipped makes the link manager rewind, and the queued words and the storage hold data.

.. list-table::
   :header-rows: 1

   * - Instance
     - Writer
     - Size
     - Tag
     - EBR
   * - ``science_fifo``
     - dsp72 (formatter)
     - 16 KB (``ADDR`` 14)
     - none
     - 9
   * - ``control_fifo``
     - ctrl25 (command decoder, housekeeping)
     - 2 KB (``ADDR`` 11)
     - 0 nominal, 1 redundant, 2 active link (3 is treated as 2)
     - 2

Link manager
------------

The link manager sends one packet at a time, byte for byte as written, and appends the EOP. It does not stamp packets, because the science headers already carry the time-code tag latched at the interval start. When idle, it looks at the head of the control FIFO first.

* A reply (tag 0 or 1) whose link is in Run is sent on that link.
* A reply whose link is not in Run is read through and discarded.
* A tag 2 packet is sent on the active link once it is in Run. Until then it waits, and so does everything behind it.
* When the control FIFO is empty, a science packet is sent on the active link once it is in Run.

The byte offered to the codec sits in a holding register. The FIFO is read when that register is empty, a decision taken from registers only, so the codec's accept pulse and credit never reach the FIFO read enables. The offer to the codec, the accept pulse, a cut link, an expired credit stall and an emptied FIFO are all registered. Each of these costs one cycle and no rate, because characters load at least four strobes apart.

The next packet is chosen in IDLE from registered copies of the FIFO heads and of the Run bits, and the choice itself (packet found, reply to drain, source, link and kind) is registered. The engine starts the chosen packet from IDLE in the next cycle, so neither the heads nor the Run copies reach its state. A packet found in an idle engine starts three cycles after its first byte appears at the FIFO's read port, and after a release the engine spends two cycles in IDLE before the next packet (three in the previous revision).

A rewind reaches the FIFO a cycle late, and in that cycle the FIFO still shows the queue from before the rewind, which can hold the next packet already fetched. The head copy of a rewound FIFO is therefore registered as empty in that cycle, and no choice is made while the rewind goes out, so the rewound packet is chosen again only once the FIFO presents it afresh. When a link is in Run for it, it starts seven cycles after the rewind instead of three. The previous revision chose from those stale heads, and a reply rewound inside its guard went out whole on the link of the housekeeping packet queued behind it, without being reported. The link testbench found this with a housekeeping packet written right after such a reply.

The engine's next-state logic is the module ``link_engine``, kept through synthesis (``keep_hierarchy``), so that Yosys maps it for its own depth. Mapped together with the whole image, its sums were stretched towards the depth of slower paths elsewhere, and the loop through the vote reached ten LUT levels between copies placed in separate regions. The accept pulse of an end marker is an instantiated LUT for the same reason.

A writer reset (dsp72 or ctrl25) empties that FIFO. If the packet being sent came from it and at least one byte has gone out, the link manager closes the packet with an EEP on its link (``tx_end`` with ``tx_error``) and the link stays in Run. Otherwise the packet is simply abandoned. In both cases the packet is lost, and the link manager acknowledges the FIFO with a rewind before it reads it again.

The EEP of such an abort counts as sent only when the codec has taken the end marker itself. The byte that was offered in the cycle of the abort can still be taken after it. The previous revision ended the abort on that byte's accept pulse, so no EEP followed and the peer joined the next packet to the cut one. The testbench found this once the resets were placed at ten phases of a character.

Release guard
~~~~~~~~~~~~~

``tx_eop_sent`` only says that the EOP has left our transmitter. The EOP can still be on the cable, or it can reach a peer that has already dropped the link without our codec knowing yet. In both cases the peer closes the packet with EEP. A packet is therefore released only after its link has stayed in Run for ``GUARD_CYCLES`` (300 tx100 cycles, 3.0 us) after ``tx_eop_sent``. The engine waits in its GUARD state and then asserts ``rd_release``. The last Run bit that the engine samples before it releases is that of cycle 300 after ``tx_eop_sent``, so the registers between the codec and the engine are inside the figure.

If the link leaves Run within the guard, the packet is rewound and goes through the usual choice again. A science or tag 2 packet is sent whole once a link is in Run, either the same link after recovery or the other one after failover. A reply is discarded and reported, because its link is not in Run. A break within the guard that comes after the peer did receive the EOP makes the peer receive the packet twice, with the same sequence number, and the ground drops the second copy.

The guard must be longer than the slowest way in which a lost EOP becomes a loss of Run in our codec. We assume a cable delay of at most 100 ns each way (twice that of a 10 m cable).

* The break stops the peer's receiver before the last bit of the EOP arrives, at most 100 ns after ``tx_eop_sent``.
* A peer that does not stop by itself sees no more edges and declares a disconnect after at most 1,000 ns (the upper limit of the disconnect timeout, 850 ns nominal). It then stops its transmitter.
* The peer's last edge reaches us 100 ns later. The last rising edge of our recovered clock can come one bit earlier (100 ns at 10 Mb/s), and our codec leaves Run 860 ns after it.

That is 2,160 ns, and the guard leaves 840 ns of margin. A peer that stops at once (disabled, or a parity error in what it received) is seen more than 1 us sooner, and an error found by our own codec ends Run at once.

The next packet waits until the guard has ended, so the engine still holds one packet at a time. Starting the next packet during the guard would need a release up to a mark in the FIFO, and a rewind of one FIFO while its next packet goes out on the other link would cut that packet. The cost is 3.0 us per packet.

* The worst interval of the link budget (specification, section Link budget) holds 32 packets: flags, one product slice, eight diagnostic slices, housekeeping, four events, 16 replies and one resend. The guard adds 32 x 300 = 9,600 bit times, 1.2% of the interval. The worst interval goes from 74.3% to 75.4% of the link, and from 66.8% to 67.9% without the resend.
* Short packets lose the most. A reply (26 characters and EOP, 2.64 us) now takes 5.64 us and an event (22 characters, 2.24 us) 5.24 us, so the control FIFO drains at most about 177,000 replies per second. The 16 replies of the budget take 90 us of an interval instead of 42 us.

A writer reset during the guard empties the FIFO under a packet that has already gone out whole. The guard runs out, the release is harmless, and the flush is acknowledged in IDLE. If the link breaks within that guard, the rewind acknowledges the flush and the packet is lost with the FIFO, as every queued packet is. A host select during the guard does not change the link that the guard watches, and a rewound science packet goes out on the new active link.

Failover
~~~~~~~~

The active link is declared lost when it has been out of Run for LINK_TIMEOUT, or when a packet on it has held a byte without credit for CREDIT_TIMEOUT. Both timeouts are counted in microseconds (``MICROSECOND`` = 100 tx100 cycles). A credit loss also pulses ``link_reset`` on that link, so that its codec goes through ErrorReset and the peer closes the open packet with EEP. The packet is rewound and later sent again from its start.

The switch to the other link happens as soon as the other link is in Run. ``failover`` then pulses once. The pulse is counted in FAILOVERS and also reaches the formatter in dsp72, which sends the product slices of the current set that it had already started once more, after the rest of the set (Control, configuration link and formatter, section Formatter). If the other link is down as well, the active link stays, and the packet goes out on whichever link reaches Run first. There is no automatic switch back. A host select (LINK_CTRL write with bit 4 set, delivered as ``select_valid`` and ``select_link``) sets the active link directly and is not counted as a failover. A packet already in transmission finishes on its own link.

Discarding replies
~~~~~~~~~~~~~~~~~~

A reply is discarded when its link is not in Run at the start, when its link leaves Run during the reply, or when it holds a byte without credit for CREDIT_TIMEOUT. In the last case ``link_reset`` is pulsed if at least one byte of the reply went out, so that the peer closes it with EEP. The rest of the reply is read through and released. ``reply_dropped`` then pulses, with the link in ``reply_dropped_link`` and header bytes 4 and 5 (the command sequence number) in ``reply_dropped_sequence``, for the REPLIES_DROPPED counter and the reply-discarded event. A reply therefore holds up the healthy link for at most CREDIT_TIMEOUT.

Time-code tag
~~~~~~~~~~~~~

Each codec passes every time-code received in Run out as ``tc_valid`` and ``tc_value``. The link manager keeps the last value of each link and a bit per link that is set by the first time-code after a tx100 reset. ``tag_timecode``, ``tag_link`` and ``tag_valid`` give the value, number and bit of the active link. They are tx100 signals, and the sequencer and the register file take them through ``cdc_handshake``. A link restart does not clear the valid bit, because the last time-code still dates the data correctly.

Triplication
------------

The protected state sits in ``tmr_group`` instances, as described in the control note (Control, configuration link and formatter, section Triplication). Every copy loads its group's next value each cycle (``load`` is tied high), and the next value is computed from the group's vote, which is taken once outside the copies, so an upset copy is overwritten on the next edge. The copies are kept through synthesis by ``keep_hierarchy`` on ``tmr_copy``. The codec's state machine is held one-hot together with the state of the previous cycle, which keeps the timer restart and the epoch toggle out of the next-state logic. The engine of the link manager is one-hot as well.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Content
   * - ``nominal.u_state``, ``redundant.u_state``
     - 27
     - link state and previous state (one-hot), epoch, 11-bit timer, both timeout flags, NULL seen
   * - ``nominal.u_credit``, ``redundant.u_credit``
     - 30
     - transmit credit, credit granted, granted plus buffered, FCT request and its room check, credit flag, limit flags, credit error, registered send events
   * - ``nominal.u_disconnect``, ``redundant.u_disconnect``
     - 9
     - first edge seen, 7-bit quiet count, disconnect flag
   * - ``nominal.epoch_to_rx``, ``redundant.epoch_to_rx``
     - 1
     - launch copies of the epoch, each crossing into rx through its own synchronizer and voted there (``cdc_sync_voted``)
   * - ``manager.u_engine``
     - 37
     - engine state (one-hot), packet source, link and kind, holding register valid and last, release, rewind, link resets, offer to the codecs, accept pulse and end marker taken, cut, stall and flush flags, copies of the Run bits and FIFO heads, chosen packet with its source, link and kind
   * - ``manager.u_guard``
     - 10
     - 9-bit guard timer, guard ended
   * - ``manager.u_failover``
     - 26
     - active link, link lost, 24-bit loss timer
   * - ``manager.u_stall``
     - 27
     - stall seen, 24-bit stall timer, limit reached, stall expired
   * - ``manager.u_tick``
     - 8
     - microsecond prescaler and tick

That is 242 protected bits in 726 flip-flops. The receivers, the token and received-packet paths, the receive buffer and its stage register, the packet FIFOs, the transmitters' serializers, the holding register's data byte, the time-code registers and the status pulses (``link_error``, ``failover``, ``reply_dropped``) are single copies. An upset there spoils one character or one packet, which the peer's parity check or the packet CRC catches, or one count. The pointers among them are checked, so that an upset in one cannot last (clock-domain crossing note, Upsets, and sections Codec, Credit and Packet FIFOs above). The correction flags of the thirteen groups are ORed and registered into ``tmr_corrected``, which is high for one cycle after each edge on which a copy disagreed, so the top level can count corrections. The flag logic of the eleven state groups takes 291 LUT4 and 12 flip-flops, because every protected bit is compared across the copies. The epoch launch copies compare their one bit in tx100. An upset in one of their synchronizer flops in rx is outvoted but not flagged (specification, Triplicated state).

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Commands arriving on both links
     - Each lands in its own receive FIFO into ctrl25. The command decoder decides the order, and its replies go out on the link of each command.
   * - Reply and housekeeping in the control FIFO, science in its FIFO
     - Control packets go first, one packet at a time. A reply for the link that is not active waits for at most one science packet.
   * - Link leaves Run during a science or tag 2 packet
     - The peer closes the packet with EEP. The packet is rewound and sent whole once a link is in Run (the same link after recovery, or the other after failover).
   * - Link leaves Run during a reply
     - The reply is discarded and counted, and the next packet is taken.
   * - Credit stall on the active link longer than CREDIT_TIMEOUT
     - The link is reset, the packet rewound, and the other link selected once it is in Run.
   * - Credit stall during a reply longer than CREDIT_TIMEOUT
     - The reply is discarded and counted, and the link is reset if a byte of it went out. The active link is not changed.
   * - Link leaves Run within the release guard of a packet
     - The packet is rewound. A science or tag 2 packet is sent whole again once a link is in Run, and a reply is discarded and counted. The peer may receive the packet twice with the same sequence number.
   * - Host select during a packet
     - The packet finishes on its link. The next packet uses the new active link.
   * - Link loss and host select in the same cycle
     - The host select wins and clears the loss.
   * - Writer reset (dsp72 or ctrl25) during a packet
     - Both pointers of that FIFO are reset through its reset bridge and the FIFO is emptied. The packet being written never leaves. A packet from that FIFO in transmission is closed with EEP by the link manager, and the link stays in Run. Packets queued in that FIFO are lost.
   * - tx100 reset
     - Both packet FIFOs are emptied, because a reset of either side resets both pointers. The codecs restart, so the peer closes the packet in transmission with EEP, and that packet and every queued packet are lost. The sequence numbers show the gap.

Resets
------

Each domain's reset is asserted asynchronously and released on its clock. No port accepts a transfer while the logic behind it is in reset, and every crossing reopens only when both of its sides are out of reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - In mid-traffic
     - First cycle after release
   * - tx100
     - Both codecs go to ErrorReset and the peers see a disconnect. Both packet FIFOs and the received-packet crossings are emptied, and a command that ctrl25 had started to read is ended with an EEP and rejected. The packet in transmission is closed with EEP by the peer and lost, and every queued packet is lost too. The sequence numbers show the gap. The active link returns to nominal and the time-code tags are cleared.
     - ``select_valid`` and the other tx100 settings are taken. A writer offering a packet in its first cycle finds ``wr_free`` at zero and the packet is dropped at its end.
   * - dsp72 (science writer)
     - The science FIFO is emptied. The packet being written never leaves, a science packet in transmission is closed with EEP by the link manager, and queued science packets are lost. The links stay in Run.
     - ``sci_wr_free`` is zero, and a packet offered without waiting for room is dropped at its end.
   * - ctrl25 (control writer and received packets)
     - The control FIFO is emptied as for dsp72, with a control packet in transmission closed with EEP. The received-packet crossings are emptied, and the rest of a command cut by the reset is dropped in tx100, so ctrl25 receives the next command whole.
     - ``rx_valid`` is low and ``ctl_wr_free`` is zero. A control packet offered without waiting for room is dropped at its end.

A writer must wait for ``wr_free`` to cover a packet before it starts it. Bytes offered while the FIFO is in reset are ignored, and a packet that starts before the port reopens is spoiled and dropped at its end.

Ports
-----

``spw_codec`` (parameters ``RESET_CYCLES`` 640, ``WAIT_CYCLES`` 1,280, ``DISCONNECT_CYCLES`` 85, ``SLOW_DIVIDER`` 10):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk``, ``rst``
     - in
     - tx100
     - clock and reset (asserted asynchronously, released on ``clk``)
   * - ``link_enable``
     - in
     - tx100
     - LinkEnabled
   * - ``link_reset``
     - in
     - tx100
     - pulse, forces ErrorReset
   * - ``link_state[2:0]``, ``link_run``
     - out
     - tx100
     - state as numbered above, Run
   * - ``link_error``
     - out
     - tx100
     - pulse per counted link error
   * - ``tx_credit``
     - out
     - tx100
     - transmit credit above zero
   * - ``tmr_corrected``
     - out
     - tx100
     - a copy of a protected group disagreed on the last edge
   * - ``din``, ``sin``, ``dout``, ``sout``
     - in, out
     - pins
     - data and strobe
   * - ``tx_valid``, ``tx_data[7:0]``, ``tx_end``, ``tx_error``
     - in
     - tx100
     - N-char to send (``tx_end`` sends EOP, or EEP with ``tx_error``)
   * - ``tx_ready``
     - out
     - tx100
     - pulse, the character was taken
   * - ``tx_eop_sent``
     - out
     - tx100
     - pulse after the last bit of an EOP left the transmitter
   * - ``tc_valid``, ``tc_value[7:0]``
     - out
     - tx100
     - time-code received in Run
   * - ``ctrl_clk``, ``ctrl_rst``
     - in
     - ctrl25
     - reader clock and reset
   * - ``rx_valid``, ``rx_data[7:0]``, ``rx_end``, ``rx_error``, ``rx_ready``
     - out, in
     - ctrl25
     - received bytes, end marker, EEP flag

``packet_fifo`` (parameters ``ADDR``, ``TAGGED``):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``wr_clk``, ``wr_rst``
     - in
     - writer
     -
   * - ``wr_valid``, ``wr_data[7:0]``, ``wr_end``, ``wr_abort``, ``wr_tag[1:0]``
     - in
     - writer
     - byte, last byte of packet, drop packet, link tag (held for the whole packet)
   * - ``wr_free[15:0]``
     - out
     - writer
     - free bytes, zero during reset
   * - ``rd_clk``, ``rd_rst``
     - in
     - tx100
     -
   * - ``rd_valid``, ``rd_data[7:0]``, ``rd_last``, ``rd_tag[1:0]``, ``rd_ready``
     - out, in
     - tx100
     - committed bytes, first-word-fall-through (``rd_tag`` is 2 without ``TAGGED``)
   * - ``rd_release``, ``rd_rewind``
     - in
     - tx100
     - free the bytes read, return to the packet start (also acknowledges ``rd_flushed``)
   * - ``rd_flushed``
     - out
     - tx100
     - the FIFO was emptied by a reset, read port closed until ``rd_rewind``

``link_manager`` (parameters ``MICROSECOND`` 100, ``GUARD_CYCLES`` 300, at most 511), all in tx100:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     -
   * - ``enable_setting[1:0]``, ``select_valid``, ``select_link``, ``link_timeout[23:0]``, ``credit_timeout[23:0]``
     - in
     - LINK_CTRL bits 0 and 1, host select, LINK_TIMEOUT and CREDIT_TIMEOUT in microseconds
   * - ``link_run[1:0]``, ``link_credit[1:0]``, ``tx_ready[1:0]``, ``tx_eop_sent[1:0]``, ``tc_valid[1:0]``, ``tc_value_nom[7:0]``, ``tc_value_red[7:0]``
     - in
     - from the codecs
   * - ``link_enable[1:0]``, ``link_reset[1:0]``, ``tx_valid[1:0]``, ``tx_data[7:0]``, ``tx_end``, ``tx_error``
     - out
     - to the codecs (``tx_error`` with ``tx_end`` sends EEP)
   * - ``sci_valid``, ``sci_data[7:0]``, ``sci_last``, ``sci_flushed``, ``sci_ready``, ``sci_release``, ``sci_rewind``
     - in, out
     - science FIFO read port
   * - ``ctl_valid``, ``ctl_data[7:0]``, ``ctl_last``, ``ctl_tag[1:0]``, ``ctl_flushed``, ``ctl_ready``, ``ctl_release``, ``ctl_rewind``
     - in, out
     - control FIFO read port
   * - ``active_link``, ``failover``, ``reply_dropped``, ``reply_dropped_link``, ``reply_dropped_sequence[15:0]``
     - out
     - active link, pulses for FAILOVERS and REPLIES_DROPPED and their events
   * - ``timecode_nom[7:0]``, ``timecode_red[7:0]``, ``timecode_seen[1:0]``, ``tag_timecode[7:0]``, ``tag_link``, ``tag_valid``
     - out
     - TIMECODE register, time-code tag of the active link
   * - ``tmr_corrected``
     - out
     - a copy of a protected group disagreed on the last edge

``spw_links`` (parameters ``SCIENCE_ADDR`` 14, ``CONTROL_ADDR`` 11, ``MICROSECOND`` 100, ``RESET_CYCLES`` 640, ``WAIT_CYCLES`` 1,280, ``GUARD_CYCLES`` 300) has ``clk``, ``rst`` (tx100), ``sci_clk``, ``sci_rst`` (dsp72), ``ctrl_clk``, ``ctrl_rst`` (ctrl25), ``din[1:0]``, ``sin[1:0]``, ``dout[1:0]``, ``sout[1:0]`` (bit 0 nominal), the science write port ``sci_wr_valid``, ``sci_wr_data[7:0]``, ``sci_wr_end``, ``sci_wr_abort``, ``sci_wr_free[15:0]``, the control write port ``ctl_wr_valid``, ``ctl_wr_data[7:0]``, ``ctl_wr_end``, ``ctl_wr_abort``, ``ctl_wr_tag[1:0]``, ``ctl_wr_free[15:0]``, the received packets ``rx_valid[1:0]``, ``rx_data_nom[7:0]``, ``rx_data_red[7:0]``, ``rx_end[1:0]``, ``rx_error[1:0]``, ``rx_ready[1:0]``, the settings of ``link_manager``, and the status outputs ``state_nom[2:0]``, ``state_red[2:0]``, ``link_run[1:0]``, ``link_error[1:0]``, those of ``link_manager`` and ``tmr_corrected`` (registered OR of the correction flags of both codecs and the link manager). Settings and status are tx100 signals. The top level brings them across to ctrl25 and dsp72 with ``cdc_handshake`` and ``cdc_sync``.

Clock crossings
---------------

Per link, with the routed delay bounds of the clock-domain crossing note.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Bound on routed delay
   * - Received tokens (12 bits)
     - rx, tx100
     - ``cdc_async_fifo``, depth 8, distributed RAM
     - Gray pointers below 14.9 ns (one rx period at 67 MHz) and below 7.5 ns towards tx100, storage to ``rd_word`` below 7.5 ns
   * - Receive activity
     - rx, tx100
     - ``cdc_sync``, toggle per rising edge
     - below 7.5 ns
   * - Epoch
     - tx100, rx
     - ``cdc_sync_voted``, three launch copies and synchronizers, level voted in rx
     - below 7.5 ns
   * - Receive reset
     - tx100, rx
     - ``reset_sync``
     - below 7.5 ns to every flop reset by it
   * - Received packets (10 bits)
     - tx100, ctrl25
     - ``cdc_async_fifo``, depth 16
     - Gray pointers below 7.5 ns, storage below 30 ns
   * - Science packets
     - dsp72, tx100
     - ``packet_fifo`` commit and release pointers (15-bit Gray) with reset bridge
     - Gray pointers and reset bridge below 7.5 ns, EBR write to read below 7.5 ns
   * - Control packets
     - ctrl25, tx100
     - ``packet_fifo`` (12-bit Gray)
     - as above

The 7.5 ns figures are one tx100 period at the 133 MHz closure target, which is the smaller period of every pair. The rx domain changes clock edge within a bit, so the paths from the falling-edge flop (``fall_bit``) to the rising-edge logic have half an rx period (7.5 ns at 67 MHz).

Timing
------

The unit was placed and routed out of context on four seeds (``SEEDS="1 2 4" tests/spw/ooc.sh`` and ``SEEDS=3``, run record "FIFO pointer upsets"). With the pointer checks, tx100 reaches 140.27, 140.90, 133.23 and 138.95 MHz on seeds 1 to 4 against 133 MHz. The worst paths are the codec's loops from the vote of its link state through the transmitter's load decision into the credit group, which the checks did not change. The closed token FIFO and the buffer fault reach the state machine as credit errors, which adds no input to its Run terms, and the read side of ``packet_fifo`` keeps only the checks that the others do not cover. Forms with two more inputs or two more order checks on tx100 reached only 126.37 to 132.98 MHz on seeds 1 and 2. The receive clocks (half-period paths included), dsp72 and ctrl25 pass on every seed. From the engine's vote to its copies the next state takes five LUT levels, in the unit and in the synthesized image, against nine and ten before. No tx100 path into the engine's copies takes more than 6.17 ns with its setup time on the four seeds (7.01 to 7.97 ns before). The deepest path into the copies is now the accept pulse, from the engine's offer through the transmitter's load decision back into the engine (six levels in the image, as before).

The receive budget at the pins is in the external interface timing note (section SpaceWire inputs), computed from the routed netlist by ``flow/spw_rx_budget.py``. On the release runs it fails, first because the receiver of that netlist took D through LUTs into its rising-edge logic, which the sampling flops above remove, and second because the recovered clock takes a long way from the xor LUT to a DCC at the top centre, which breaks the hold of edges made by S on the redundant link of t2 to t4. ``flow/floorplan.py`` now binds the xor LUT beside its pins, moves its DCC to the right edge and binds the two sampling flip-flops beside the LUT, which closes the budget on the routed s4 with both moved (run s4rx of the external interface timing note).

The unit takes 2,991 LUT4, 352 CCU2C, 1,866 flip-flops, 42 distributed RAM blocks and 11 EBR for both links. The pointer checks, the counters that carry the commit and release pointers and the handling of a cut packet cost 354 LUT4, 102 CCU2C and 144 flip-flops against the RTL before them (2,637 LUT4, 250 CCU2C, 1,722 flip-flops).

Verification
------------

``tests/spw/run.sh`` lints the unit with ``verilator --lint-only -Wall``, synthesizes it with ``synth_ecp5 -nowidelut`` and checks the netlist with ``tools/check_tmr_groups.py``, then runs two Icarus testbenches, and prints the sum of all results. The netlist check fails unless every group listed in ``tests/spw/tmr_groups.txt`` is found as three kept ``tmr_copy`` cells with the listed number of flip-flops each. ``tb_spw_codec`` connects two codecs back to back on tx100 clocks 0.3% apart. ``tb_spw_links`` drives the whole unit against two behavioural peers (``tests/spw/spw_peer.v``), which encode and decode data and strobe from the character definitions, grant credit, send commands and time-codes, and can stop, withhold credit or send a wrong parity bit. Each peer writes an EEP into its log when the link drops inside a packet, as a receiver in the standard does. Every line between the unit and a peer has a transport delay of 50 ns, so an EOP that has left our transmitter can still be lost. LINK_TIMEOUT is 100 us and CREDIT_TIMEOUT 30 us in the testbench. The tests of the release guard drop the peer a set time after ``tx_eop_sent`` of the nominal codec, and the ten-phase writer reset is placed after its accept pulse. Both are white-box probes used for timing only, and so is the release pulse whose delay is checked.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_spw_codec``
     - start-up to Run within 40 us, 200 packets of 1 to 40 bytes each way in order, sender stopped by credit while the far reader stalls, bit period of 10 ns in Run, no link error in normal traffic, disable seen as a disconnect by the far side, restart after enable, and each epoch launch copy of each codec flipped once during traffic just after a transmit edge that comes less than 9 ns before a receive clock edge, so that its synchronizer samples it, with the packets, the error count and one correction pulse per flip checked
   * - ``tb_spw_links``
     - start-up of both links, science packets whole on the active link, housekeeping and replies on the tagged links, commands and EEP into ctrl25, time-codes and tag, 38 single-bit flips of one copy spread over every group during a science packet with both links kept in Run, no link error or failover, the packet whole once, the copies equal one edge later and one ``tmr_corrected`` pulse per flip, short credit stall without failover, disconnect and parity error in mid-packet with the packet cut and sent again whole, credit-starvation failover with the old link forced through ErrorReset and the packet sent whole on the new link, no switch back, reply discarded on a dead link with its sequence number, reply discarded after a credit stall with housekeeping still flowing, host select, dsp72 reset in mid-write with the port closed and the next packet whole, ctrl25 reset with a command half delivered (tail dropped, next command whole), ctrl25 reset while a control packet goes out, dsp72 reset while a science packet goes out (each closed with EEP by the unit, link kept in Run, queued packet lost), the same dsp72 reset at ten phases of a character with every cut packet closed by EEP and the next one whole, tx100 reset with packets queued in both FIFOs (open packet closed with EEP by the peer, queued packets lost, links back), an access in the first cycle after each of these resets (writer ports at zero room and a packet offered there never leaving, ``rx_valid`` low, host select taken after tx100), directed test F1 of the protocol models note (peer dropped 25 ns after A's EOP left, the peer log shows A closed with EEP, then A whole, then B whole, no failover), a break 3.1 us after the EOP (release 300 to 305 cycles after ``tx_eop_sent``, the packet not sent again, the next one whole), a failover inside the guard (A closed with EEP on the nominal link, then A and B whole on the redundant link), a reply inside its guard (discarded and reported with its sequence number), a reply inside its guard with a housekeeping packet queued behind it (the reply discarded and reported and never sent on the other link, the housekeeping packet whole on the active link), and single upsets of FIFO pointers: ``wr_bin`` bit 3 of the nominal token FIFO flipped while it is empty (a link error, Run again without a failover, the next command whole), a bit of the nominal receive buffer count (the same), bit 1 of the received-packet crossing's ``rd_bin`` with a command half read (an EEP to the reader, the next command whole), and 14 flips in the pointers of the science and control FIFOs while a packet goes out (the next science and housekeeping packets whole)

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/spw/run.sh``
     - 102 passed, 0 failed (lint 1, netlist check 26, ``tb_spw_codec`` 11, ``tb_spw_links`` 64), with the pointer checks
   * - token FIFO case of ``tb_spw_links`` on the RTL before the pointer checks
     - 3 passed, 2 failed (no link error and the command lost, the FIFO full for good)
   * - ``tests/spw/run.sh``
     - 97 passed, 0 failed (lint 1, netlist check 26, ``tb_spw_codec`` 11, ``tb_spw_links`` 59), with the registered choice and the kept next-state module
   * - Rewound reply with housekeeping queued behind it, on the RTL before the registered choice
     - ``tb_spw_links`` 58 passed, 1 failed (the reply went out whole on the redundant link and was not reported)
   * - Epoch taken from the synchronizer of copy A alone (mutation in a copy of ``cdc_sync_voted``)
     - ``tb_spw_codec`` 9 passed, 2 failed (the receivers restart on the flips of copy A, and packets arrive broken)
   * - New ``tb_spw_links`` on the RTL of the previous revision, upset flips and ``tmr_corrected`` left out
     - 46 passed, 9 failed (F1: A never sent again, guard release, failover inside the guard, writer-reset packets joined to the next packet)
   * - ``GUARD_CYCLES`` set to 2 in a copy of ``spw_links``
     - ``tb_spw_links`` 53 passed, 3 failed (F1, guard release, failover inside the guard)
   * - Abort ended on any accept pulse (mutation in a copy of ``link_manager``)
     - ``tb_spw_links`` 51 passed, 5 failed (ten-phase writer reset, then the joined packet in every later scan)
   * - Voter ignoring the agreement of copies B and C, previous revision
     - 70 passed, 7 failed, the upset checks among them
   * - ``keep_hierarchy`` removed from a copy of ``tmr_copy``, previous revision
     - netlist check 0 passed, 20 failed

The mutation runs of the table and the earlier ones (credit failover without ``link_reset``, rewind never asserted, inverted data parity) were not repeated on the revision with the registered choice.

Not covered: upsets in the single-copy registers, a flip in two copies at once, time-code transmission, peers at rates other than 10 and 100 Mb/s, and the netlist smoke test of the unit. Directed test F1 of the protocol models note is in ``tb_spw_links``, while F2 to F4 are covered only by the credit-starvation and reply scenarios and are not run as written. The guard figure rests on the assumed cable delay and on a peer that keeps to the standard's disconnect timeout, and the testbench peer drops at once, so the margin of the guard is not tested. The placement of the copies in separated regions is left to the floorplan of the top level, so ``check_tmr.py`` checks the netlist only.
