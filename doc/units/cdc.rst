Clock-domain crossings
======================

Every crossing in the design uses one of seven modules in ``rtl/cdc``. A single bit or a Gray-coded bus passes through ``cdc_sync``, a stream of words through ``cdc_async_fifo`` (or ``cdc_async_fifo_voted`` where the words are settings), and a word that changes rarely (a committed settings set, a time-code tag) through ``cdc_handshake``. A level that leaves its domain through logic, such as the vote of a triplicated register, is registered first by ``cdc_sync_launch``, because logic with several inputs can glitch and a synchronizer can catch the glitch. Where the level is triplicated state that must stay protected across the crossing (the epoch of each codec, the link levels into ctrl25), ``cdc_sync_voted`` launches each of three copies from its own flop, passes each through its own synchronizer and votes the three in the destination domain. Each domain reset comes from ``reset_sync``, so it is asserted asynchronously and released on two edges of its own clock. All flops in these modules have asynchronous resets, so a reset reaches them even when their clock is stopped (a recovered receive clock stops whenever its link is down).

The synchronizer flops of ``cdc_sync``, ``cdc_sync_launch``, ``cdc_sync_voted`` and ``reset_sync`` carry ``keep`` on their processes. Without it Yosys merges two synchronizers that have the same clock and input (two reset bridges released by ctrl25 into the same domain, for example), and the merged flops lose the instance names that the routed check looks for. The ``keep`` on the registers alone does not stop the merge.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Ports
   * - ``reset_sync``
     - ``STAGES`` (2)
     - ``clk``, ``rst_in`` (asynchronous), ``rst_out``
   * - ``cdc_sync``
     - ``WIDTH`` (1)
     - ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
   * - ``cdc_sync_launch``
     - ``WIDTH`` (1)
     - ``src_clk``, ``src_rst``, ``d[WIDTH-1:0]``, ``clk``, ``rst``, ``q[WIDTH-1:0]``
   * - ``cdc_sync_voted``
     - ``WIDTH`` (1)
     - ``src_clk``, ``src_rst``, ``d[WIDTH-1:0]``, ``corrected`` (source domain), ``clk``, ``rst``, ``q[WIDTH-1:0]``
   * - ``cdc_async_fifo``
     - ``WIDTH`` (8), ``ADDR`` (4, depth 2^ADDR), ``REGISTERED_FULL`` (0)
     - ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_data[WIDTH-1:0]``, ``wr_ready``, ``wr_open``, ``rd_clk``, ``rd_rst``, ``rd_valid``, ``rd_data[WIDTH-1:0]``, ``rd_ready``, ``rd_open``
   * - ``cdc_async_fifo_voted``
     - ``WIDTH`` (8), ``ADDR`` (1)
     - ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_data[WIDTH-1:0]``, ``wr_ready``, ``wr_corrected``, ``rd_clk``, ``rd_rst``, ``rd_valid``, ``rd_data[WIDTH-1:0]``, ``rd_ready``, ``rd_corrected``
   * - ``cdc_handshake``
     - ``WIDTH`` (8), ``CHECK`` (0)
     - ``src_clk``, ``src_rst``, ``src_valid``, ``src_data[WIDTH-1:0]``, ``src_ready``, ``dst_clk``, ``dst_rst``, ``dst_valid`` (pulse), ``dst_data[WIDTH-1:0]``

The FIFO is first-word-fall-through. ``rd_data`` is valid whenever ``rd_valid`` is high, and a word moves when valid and ready are both high on a clock edge. The storage is an inferred memory with a registered read, so Yosys places small FIFOs in distributed RAM and deep or wide ones in EBR. The word at the read pointer is read again on every cycle, so a word written into an empty FIFO is already in the output register when ``rd_valid`` rises. Full and empty are exact. The write side sees a free slot about three read cycles late, and the read side sees a new word about three write-side edges late.

``wr_open`` and ``rd_open`` are high while their side is out of reset and has seen the other side out of reset, so a user can tell that the crossing has emptied under it. ``cdc_async_fifo_voted`` behaves like ``cdc_async_fifo`` without a registered full flag, and its Gray pointers leave one write or read period later (section Upsets).

With ``REGISTERED_FULL`` set, the full flag is a register, computed from the write pointer after the current cycle's write and a registered copy of the decoded read pointer (``rd_bin_copy``), so the Gray decode and the compare leave the path from ``wr_valid`` to the memory's write enable. Both outcomes, with and without a write, are compared first, and the write selects between them in the last LUT. The flag is set exactly when the FIFO becomes full and clears up to two write cycles later than the exact flag would, because the copy is one cycle older than the synchronizer output; the read pointer only moves on, so the late copy can hold the flag up but never clear it early. The spectrum FIFO and the receive packet crossings use it, because their write enables were the slowest dsp96 and second slowest tx100 endpoints of the routed image (place and route run record).

The handshake is four-phase. The source latches ``src_data`` and raises the request, the destination sees the request on its second flop, copies the held word into ``dst_data``, pulses ``dst_valid`` for one cycle and raises the acknowledge, and the source drops the request when it sees the acknowledge. ``src_ready`` is low from acceptance until the acknowledge has fallen again, so one word takes about two round trips.

With ``CHECK`` set, the held word carries an odd parity bit taken from ``src_data``, and the bit is copied with it. Odd parity keeps Yosys from merging the parity flops of a one-bit word with its data flops, which even parity would make equal. The check reads the output register, so ``dst_valid`` stays low for a word whose parity fails, whether the upset hit the held word or the output register before the word was used. A word is good for one transfer: once the acknowledge is back the source makes the held parity wrong, and once the word has been presented the destination makes the output parity wrong. An upset of the request, the acknowledge or the strobe after a transfer therefore presents a word that fails the check, and the last word is not delivered again. The source is not told, so a user that sets ``CHECK`` must send the word again when no answer comes. The configuration channels do this for the set and its acknowledged number, and the link select crossing drops a failed select, which leaves the active link as it was.

Resets
------

A reset on either side of a FIFO or handshake resets both sides. The two reset inputs (and in ``cdc_async_fifo`` and ``packet_fifo`` the two check flags of section Upsets) are ORed and drive one ``reset_sync`` bridge in each domain, so both sides enter reset at once without a clock edge and each leaves it on its own clock. Each side then passes its "out of reset" level to the other side through ``cdc_sync``, and that synchronizer is itself held in reset with its side. ``wr_ready``, ``rd_valid`` and ``src_ready`` stay low until a side is out of reset and has seen the other side out of reset too.

The consequences are:

* A FIFO is empty after a reset of either side or a restart. Words written before it are never read, and no pointer is ever moved back while the far side's synchronizer is live, so no side sees a multi-bit Gray jump.
* A handshake in flight when a reset comes is either delivered once or not at all. The request and the acknowledge both return to zero, so the destination sees no rising request and no spurious ``dst_valid``.
* The first transfer after a reset is accepted on the first edge at which ``wr_ready`` (or ``src_ready``) is high. With two bridge stages and two acknowledge stages, this is four to five edges of the slower clock after the later of the two releases.
* A side whose clock is stopped holds the other side closed. A receive FIFO whose recovered clock has stopped therefore reopens only after that clock runs again.

Upsets
------

A pointer that a single upset changes for good leaves a FIFO full or empty until its next reset. Every FIFO pointer is therefore either checked, so that a wrong pointer restarts its FIFO, or triplicated, so that the upset is outvoted. The table lists every FIFO of the design with the form that it uses.

``cdc_async_fifo`` checks each side on every edge of its own clock.

* The Gray register must be the Gray code of the binary register (``wr_gray`` and ``wr_bin``, ``rd_gray`` and ``rd_bin``).
* The side's pointer and the far pointer that it sees must be at most DEPTH apart. The test is made on a registered pair (``wr_bin_seen`` and ``wr_rd_seen``, ``rd_bin_seen`` and ``rd_wr_seen``), so it stays off the full flag and the read decode.

A failed check sets ``wr_fault`` or ``rd_fault``, a flop that only its side's reset replica clears. The flag enters the reset bridge beside the two reset replicas, so the FIFO restarts as for a reset of either side. Both sides are cleared, the words in flight are lost, and each side reopens on its own clock. The flag falls on the next edge of its clock, because the pointers are zero by then. A side whose clock has stopped keeps its flag, and with it both sides, in reset until the clock runs again. The user sees the restart as ``wr_open`` or ``rd_open`` going low.

.. list-table:: Single upsets in ``cdc_async_fifo``
   :header-rows: 1

   * - Register
     - Result
   * - ``wr_bin``, ``wr_gray``
     - detected by the Gray check on the next write edge. A write in that edge can land in a wrong slot and step ``wr_gray`` by several bits, but the restart reaches the read side within the bridge bound, before its second synchronizer flop passes the step on.
   * - ``rd_bin``, ``rd_gray``
     - detected in the same way on the next read edge. The reader can take one word in that edge, fetched with the old pointer, which is the right word, or an old one if the FIFO was empty.
   * - synchronizer flops of a pointer (``rd_ptr_to_wr``, ``wr_ptr_to_rd``)
     - the far pointer is seen wrong for one or two edges. Seen behind, the side waits. Seen ahead, the reader can take up to two words that were not written, or the writer can write over up to two unread words, and the distance check fails, at the latest when the view returns to the true pointer.
   * - ``full_registered.full_q``
     - set, the writer waits a cycle. Cleared while the FIFO is full, one word goes over the oldest unread word and the distance check fails.
   * - ``full_registered.rd_bin_copy``
     - the full flag is taken against a wrong read pointer for one edge. Seen behind, the writer waits. Seen ahead, the writer can write over one unread word, and the distance check fails if the write pointer then leads the true read pointer by more than DEPTH.
   * - ``wr_bin_seen``, ``wr_rd_seen``, ``rd_bin_seen``, ``rd_wr_seen``
     - a restart, or one edge without the distance check.
   * - ``wr_fault``, ``rd_fault``
     - a restart.
   * - reset replicas, bridge stages, peer synchronizers
     - a replica resets its side, and with it both. A bridge stage resets its own side alone for one or two edges, which the far side sees as a pointer jump. The distance check then fails, or the reader takes up to DEPTH old words before the two pointers agree again. A peer synchronizer closes its side for a cycle, or opens it a cycle early while the far pointer still reads zero.
   * - storage, ``rd_word``
     - one word wrong, as data.

``cdc_async_fifo_voted`` keeps both pointers in voted groups loaded on every edge (``u_write``, ``u_read``). Each Gray code leaves through a ``cdc_sync_voted`` (``wr_ptr_to_rd``, ``rd_ptr_to_wr``), whose three launch copies are loaded from the vote on every edge and whose three synchronizers are voted in the far domain. A synchronizer holds the old or the new code, and the two differ in one bit, so the vote is one of them whatever the third copy holds. A single upset in a pointer copy, a launch copy or a synchronizer flop is therefore outvoted, and a copy is repaired on the next edge of its clock. Corrections of the pointer and launch copies pulse ``wr_corrected`` or ``rd_corrected``. The launch register delays each pointer by one period of its side, so the far side sees a word or a free slot a period later than in ``cdc_async_fifo``. Each entry of the storage is a held group (``g_entry[i].u_entry``), whose copies keep their word until the entry is written again, and the read register is a voted group loaded on every edge (``u_word``). The vote of an entry is read only after the write pointer has crossed, as the memory of ``cdc_async_fifo`` is. An upset in a word that waits or is being read is thus outvoted too. It pulses ``wr_corrected`` for an entry, once until the entry is next written, and ``rd_corrected`` for the read register. The reset replicas, bridge stages and peer synchronizers are single copies as in ``cdc_async_fifo``, and a flip there acts as a reset of the crossing.

.. list-table:: FIFOs of the design
   :header-rows: 1

   * - Instance
     - Module
     - Crossing
     - Single pointer upset
     - User after a restart
   * - ``capture_fifo``
     - ``cdc_async_fifo``
     - adc to dsp96
     - detected, restart
     - The capture counts the words refused while the FIFO is closed as overflows and puts the gap bit on the next word. The front end takes the gap as a slip, cuts the frame and refills on the same frame grid.
   * - ``spectrum_fifo``
     - ``cdc_async_fifo``, registered full flag
     - dsp96 to dsp72
     - detected, restart
     - Refused words are counted in CAPTURE_ERRORS and the next word carries the corrupt mark. The dsp72 core finds the cut frame and marks its interval corrupt.
   * - ``links.nominal.token_fifo``, ``links.redundant.token_fifo``
     - ``cdc_async_fifo``
     - rx to tx100
     - detected, restart. The FIFO is also emptied at every link restart.
     - A closed token FIFO in Run is a link error, so the link restarts (link unit note, Codec).
   * - ``links.nominal.packet_crossing``, ``links.redundant.packet_crossing``
     - ``cdc_async_fifo``, registered full flag
     - tx100 to ctrl25
     - detected, restart
     - tx100 drops the rest of a packet that the restart cut, and ctrl25 gives the reader an EEP in place of the part it did not get (link unit note, Codec).
   * - ``configuration.u_tap_queue``
     - ``cdc_async_fifo_voted``
     - ctrl25 to dsp96
     - masked, copy repaired on the next edge
     - no restart from an upset
   * - ``links.science_fifo``, ``links.control_fifo``
     - ``packet_fifo``
     - dsp72 and ctrl25 to tx100
     - detected, restart, except a flip of a low bit of ``wr_ptr`` or ``wr_commit`` inside a packet, which spoils that packet (link unit note, Packet FIFOs)
     - The link manager sees ``rd_flushed``, closes a packet in transmission with EEP and rewinds. The packet that the writer is in the middle of is dropped at its end.

The tap queue is triplicated because its words are settings. A word taken twice, an old word taken again, a queued word lost to a restart, or a bit changed in a queued word would change a tap without a report. The other FIFOs carry data, packets or link characters, whose loss the specification allows for single copies (Triplicated state) and whose users recover at the restart.

``cdc_handshake`` and ``event_crossing`` hold no pointer. A flip of a request, an acknowledge or one of their synchronizer flops delivers the held word once more or drops one word, and the next word passes normally. With ``CHECK`` the held word is no longer good after its transfer, so only a flip of the acknowledge in the few cycles before the source has seen it can deliver the word once more, right behind the first delivery. A flip of the held word or the output register changes the word, unless ``CHECK`` drops it. An ``event_crossing`` count that an upset changes drains at one pulse per cycle. Where a dropped word would leave a setting behind, the user repeats it (the configuration channels send the set again until its number is acknowledged, control note, Configuration link).

Routed delay bounds
-------------------

The crossings rely on the bounds below on routed delay. ``flow/check_crossings.py`` checks them on a routed netlist (nextpnr ``--write``) and its report (``--report`` with ``--detailed-timing-report``), one row per crossing instance.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Path
     - Bound
   * - ``cdc_sync`` on a single bit
     - source flop to ``meta``
     - below one destination period
   * - Gray pointer in ``cdc_async_fifo``
     - ``wr_gray`` to ``rd_wr_gray`` synchronizer, and ``rd_gray`` to ``wr_rd_gray`` (in ``cdc_async_fifo_voted`` each launch copy to its synchronizer in ``u_sync``)
     - every bit below the smaller of the two clock periods, which bounds the skew between bits to less than one pointer step
   * - FIFO storage
     - write clock to the word at the read register
     - the pointer latency, below
   * - Handshake data
     - ``hold_data`` to ``dst_data``, and ``hold_parity`` to ``dst_parity`` with ``CHECK``
     - below one destination period
   * - Reset bridge
     - ``wr_rst`` or ``rd_rst`` (``src_rst`` or ``dst_rst``), and ``wr_fault`` or ``rd_fault``, to the asynchronous reset of every flop in both domains
     - below the smaller of the two clock periods, so a synchronizer stage that caught a pointer in the moment of its reset is cleared before the next edge
   * - Source without a clock (PLL ``LOCK``)
     - ``meta`` to ``stable``
     - below one destination period, and ``stable`` fed straight from ``meta``
   * - Every ``cdc_sync``, ``cdc_sync_launch`` and ``cdc_sync_voted``
     - input of ``meta``
     - a single flop or source in its fan-in, with no other logic input

A Gray pointer bound above one source period would let two successive pointer steps arrive at the destination out of order, which is the case the bound excludes.

The lock output of a PLL has no launching clock, so no input delay can be bounded. What the synchronizer needs is time for its first flop to settle, which is the destination period less the path from ``meta`` to ``stable``. The check requires that path to lie within one period with no logic between the flops, and prints the time left to settle. It does not compute a failure rate, because we have no settling constants for the ECP5 flip-flop.

FIFO storage
------------

A word written on a write edge is read only after the write pointer has crossed, so the storage path may take as long as the pointer does. The pointer's Gray value leaves its flop on the same edge as the write and reaches the first synchronizer flop after its routed delay, so the first flop can take it no earlier than that delay less its hold time. The read of the new word then comes N read edges later. The rule is

    t_storage < d_pointer,min - t_hold + N x T_read - t_skew

with these terms:

* ``t_storage`` runs from the write clock to the word at the read register. For distributed RAM it is the write-clock-to-output delay of the RAM (0.82 ns at speed 7) plus the routed path from the RAM output to the read register. For an EBR it is the array's write time, which the timing database does not give, and which the check takes as the clock-to-output delay of port A (4.85 ns, assumed).
* ``d_pointer,min`` is the smallest arrival of any pointer bit at its first synchronizer flop, and ``t_hold`` the hold time of that flop (0.27 ns).
* ``N`` counts the read edges after the first synchronizer flop: 1 for ``cdc_async_fifo``, whose read register samples on the same edge as the second synchronizer flop (the word is fetched on every cycle), and 3 for ``packet_fifo``, which registers the converted pointer and then reads the EBR. Note that a rule of two synchronizer stages times the read period would give ``cdc_async_fifo`` one period more than it has.
* ``t_skew`` is an allowance for the clock skew within one clock network, which nextpnr does not model on the ECP5 global clocks. The check uses 0.5 ns (assumed, option ``--skew``).

The write side into the RAM (data, address and enable at the write clock) is timed by nextpnr within the write domain and is part of its Fmax.

nextpnr does not time the path from the write clock through a distributed RAM to its output, so the routed part of ``t_storage`` is bounded from the read side. A read register fed straight from the RAM output is reached only through the RAM's read address, so its earliest arrival less the fastest clock-to-output (0.38 ns) and address-to-output (0.18 ns) delays bounds the route from the RAM. A read register behind further logic takes its latest arrival instead.

The check
---------

The check finds crossings in the routed netlist itself. Every flop, RAM and multiplier input and every asynchronous input of a PLL or clock switch gets the clock domain of its cell, and every net the set of sources in its fan-in (flops by clock, PLL lock outputs, input pins, RAM storage by write clock). An input with a source from another domain is a crossing, and it must be the first flop of a listed synchronizer, a reset bridge, the destination of a handshake word, the read of a listed FIFO's storage or a listed PLL or clock switch input. Anything else fails, and so does a listed crossing that is not found. Paths from input pins belong to the interface budgets and are only counted.

The bounds take the latest arrival of each input from the detailed report, whatever clock launched it. The report names the launching clock of a net's first arrival only, so an input reached from two clocks has arrivals that cannot be told apart, and the largest of them is used.

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--image fallback``
     - the list of crossings of the fallback image
   * - ``--unit links.``
     - a unit routed out of context, whose names lack the prefix
   * - ``--list``
     - print every crossing input with its sources
   * - ``--hold``
     - the hold slack per clock instead of the crossings
   * - ``--skew``, ``--speed``
     - the skew allowance (0.5 ns) and the speed grade of the timing database (7)

With ``--hold`` the script gives the hold slack per clock and sink type instead: the smallest minimum arrival of an input that has a source in its own domain, less the hold time of the sink from the Trellis timing database. The clock network is taken as free of skew, as nextpnr takes it. An input that is also reached from another clock gives a slack that is too small, never one that is too large.

Verification
------------

``tests/cdc/run.sh`` runs one Icarus testbench (``tb_cdc``) with a FIFO of depth 8, a handshake, a ``cdc_sync`` and a ``cdc_sync_launch`` between two clocks. It runs twelve phases with the clock ratios below, with random valid and ready on both sides. In every phase the write side and then the read side is reset alone in mid-traffic for one to four cycles, and the writer and reader keep requesting through the release, so the first cycle after the reset is exercised.

.. list-table::
   :header-rows: 1

   * - Phases
     - Half periods (ns)
   * - 0 to 5
     - 5/5, 5/6.25, 20/5, 5/20, 3.75/50, 50/3.75
   * - 6 to 11
     - random, 2 to 42 on each side

Each phase checks six rules: FIFO order with the first word after a reset being the first word written after it, ports closed while either reset input is high, single-bit Gray steps except while the far side is in reset, a first access within eight (FIFO write) and twelve (FIFO read) periods of the slower clock, handshake words in order with no duplicate and no word that was not sent, and the synchronizers: a latency of two edges for ``cdc_sync``, one source edge and two destination edges for ``cdc_sync_launch``, no output change from a pulse on the ``cdc_sync_launch`` input that spans a destination edge but no source edge, and the immediate assertion of ``reset_sync``.

``cdc_sync_voted`` keeps its three launch copies in ``tmr_copy`` cells (``tmr_a``, ``tmr_b``, ``tmr_c``), loaded on every source edge, so the netlist and region checks of the triplicated groups treat them as a group. The three copies cross through one ``cdc_sync`` of three times the width (``u_sync``), and ``q`` is the vote of its outputs. The synchronizers may take a change of the level on different edges, so ``q`` follows the second of them and changes once, one destination edge later at most than a single synchronizer would. ``corrected`` is high for one source cycle after a launch copy disagreed. The crossing check sees three ordinary synchronizer inputs, each fed from one launch flop.

The same script runs ``tb_cdc`` a third time on ``cdc_async_fifo_voted`` of depth 8. Its Gray check looks at launch copy A, because the vote is a wire that settles over delta cycles, and the first read after a reset may take fourteen slower periods instead of twelve, one of them for the launch register.

``tb_fifo_upset`` makes 240 single upsets in each FIFO form, one per trial, in running traffic and in an empty FIFO, at clock ratios of 1, 4 and 1/4, 1.33 and random. A trial flips one bit of the write or read binary pointer, of the write or read Gray register, of a synchronizer flop on either side, or of the registered full flag, and in the voted FIFO one bit of a pointer copy, a launch copy or a synchronizer flop of one copy. After 40 slower periods the reads must follow one another again and at least ten reads must come in the next 150 periods. In ``cdc_async_fifo`` every flip of a pointer or Gray register must restart the FIFO. In ``cdc_async_fifo_voted`` no word may be lost, repeated or reordered at any time, and every copy flip must pulse a correction. The script runs it on ``cdc_async_fifo`` with both forms of the full flag (depth 8) and on ``cdc_async_fifo_voted`` of depth 2 and 8.

``tb_handshake_upset`` sends words through ``cdc_handshake`` at five clock ratios and, for four bit positions at each, flips a held bit in the cycle the word is taken and an output bit in the cycle it is presented, with a plain word before, between and after, and sets the request or the strobe while no word is in flight. With ``CHECK`` set each flipped word must be dropped and the next one pass, and nothing may arrive after a request or strobe upset. Without it the flipped word must arrive flipped and the last word arrive again. The script runs it as ``tb_handshake_upset_0`` and ``tb_handshake_upset_1``, and ``RTL`` in the environment points the script at another copy of the RTL. The flips of the tap queue's entries and read word are made in ``tb_config_link`` (control note, Verification).

The same script runs a second testbench (``tb_sync_voted``) with two instances, 100 MHz into 26.8 MHz and back, each beside a twin without upsets. Random levels change on falling source edges. 600 upsets are made, each a flip of one launch bit between two source edges or of one synchronizer flop between two destination edges. Every output must equal the twin's on every destination edge, a level held for one source and three destination periods must have arrived, and ``corrected`` must pulse once per launch flip and never for a synchronizer flip or in a twin.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/cdc/run.sh`` with seeds 1 to 5 and 7
     - 72 passed, 0 failed each
   * - Write bridge fed by ``wr_rst`` alone (mutation)
     - 45 passed, 27 failed
   * - ``dst_valid`` without the edge test on the request (mutation)
     - 60 passed, 12 failed
   * - ``tests/cdc/run.sh`` with seeds 1 to 5 and 7, with ``cdc_sync_launch``
     - 72 passed, 0 failed each
   * - ``tests/cdc/run.sh``, seed 7, FIFO also with ``REGISTERED_FULL``
     - 72 passed, 0 failed for each form of the flag
   * - registered full flag taken from the pointer before the write (mutation, seed 7)
     - 66 passed, 6 failed (FIFO order and content)
   * - launch register of ``cdc_sync_launch`` bypassed (mutation, seed 7)
     - 60 passed, 12 failed
   * - ``tb_sync_voted``
     - 4 passed, 0 failed (464 launch flips with 464 correction pulses, 136 synchronizer flips, no output unlike the twins')
   * - ``tb_sync_voted`` with ``q`` taken from the synchronizer of copy A alone (mutation)
     - 2 passed, 2 failed (165 destination edges unlike the twins, 148 late levels)
   * - ``tests/cdc/run.sh`` with seeds 1 to 12, with the pointer checks and ``cdc_async_fifo_voted``
     - every testbench 0 failed (``tb_cdc`` 72 passed in each of its three forms)
   * - ``tb_fifo_upset``, seed 7
     - 2 passed (205 restarts) and 2 passed with the registered full flag (177 restarts), 3 passed for the voted FIFO of depth 2 and of depth 8 (168 corrections each)
   * - ``tb_fifo_upset`` on ``cdc_async_fifo`` without the checks, seed 7
     - 0 passed, 2 failed. After ``wr_bin`` bit 3 flipped in an empty FIFO no word was read again (trial 37).
   * - distance check removed (mutation), seeds 7, 1 and 2
     - 1 passed, 1 failed each (reads out of order after a synchronizer flip)
   * - vote of ``tmr_group`` replaced by copy A (mutation), voted FIFO of depth 2
     - 2 passed, 1 failed (words lost)
   * - ``tests/floorplan/run.sh``, synthetic netlists for each failure rule of the routed checks
     - 25 passed, 0 failed
   * - ``tb_handshake_upset``, ``CHECK`` 0 and 1, on the RTL of commit 110e638
     - 221 passed, 0 failed each
   * - ``tb_handshake_upset`` with ``CHECK`` 1 on ``cdc_handshake`` of commit 4496ad8, which had no such parameter
     - does not compile (parameter ``CHECK`` not found). With the override removed, 181 passed, 40 failed (every dropped-word check)
   * - ``tb_handshake_upset`` with the request and strobe cases, ``CHECK`` 0 and 1, on the RTL of commit 5d91de4
     - 321 passed, 0 failed each
   * - the same on ``cdc_handshake`` of commit 861594c, whose held word stayed good after its transfer
     - ``CHECK`` 1: 281 passed, 40 failed (every request and strobe case delivered the last word again). ``CHECK`` 0: 321 passed, 0 failed
