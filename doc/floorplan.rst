Floorplan
=========

The image is placed by the static placer of nextpnr-ecp5 after the pre-place script ``flow/floorplan.py`` has bound every block RAM and multiplier to the rows of its unit and the LUT that forms each link's receive clock beside its pins. With ``TMR_REGIONS`` set, the same script then runs ``flow/tmr_regions.py``, which binds every copy of a triplicated group into a region of its own, and the rest of the logic is placed freely around them and the pins. ``flow/pnr.sh`` then runs every check on the routed netlist, and fails the run if any of them fails: the clock table and ``flow/pnr_report.py`` (every clock met), ``flow/check_crossings.py`` (the routed delay of every clock crossing) and the same script with ``--hold`` (hold slack of every clock), a search of the log for hold violations, ``flow/check_tmr_netlist.py`` (the three copies of every protected register in their own regions and the paths into them) and ``flow/spw_rx_budget.py`` (SpaceWire receive budget, external interface timing note). A run with ``--no-route`` gets the netlist check without timing only.

Each run leaves ``checks.txt`` in its folder, with the sha1 of the netlist and a ``PASS`` or ``FAIL`` line for each of its nine checks (``nextpnr``, ``picture``, ``clocks``, ``report``, ``crossings``, ``hold``, ``hold_log``, ``tmr_netlist``, ``spw_rx_budget``), and ``exit_status`` with the script's status, written however the script ends. ``make pnr-seeds`` waits for every seed and then runs ``flow/pnr_table.py --release --netlist build/top/rfi_top.json`` on the committed seed followed by the others. The release check passes only when the committed seed and at least one other meet every clock, exited with status 0 and record a ``PASS`` for every check on that netlist. A missing file, a missing, repeated or unparsed line, or a committed seed given alone fails it, and the target fails with it.

``make pnr`` and ``make pnr-seeds`` run ``flow/pnr.sh`` with the Makefile's ``PNR_REGIONS`` settings: ``TMR_REGIONS=1``, ``TMR_SPLIT=1``, ``TMR_ASPECT=12``, ``TMR_FILL=0.72`` and ``ROUTER=router1``. Every copy of all 69 groups (the netlist check of run s8, section Checked single copies of the place and route run record) is then bound to its region, and router1 routes the image with no ``--timing-allow-fail``. A seed that router1 has not finished within ``PNR_TIME_LIMIT`` (12,000 s by default) fails. Called without these settings, ``flow/pnr.sh`` binds no copy and routes with router2. Router2 left the bound placement with a few overused wires after 180 iterations, and with the earlier triplication scheme, in which every copy had its own voter, it did not converge at all (place and route run record, sections Every copy in its region, release netlist and Held copies and one vote per group). The receive clock LUT (data xor strobe) of each link is bound to the free LUT site nearest its two pins, its DCC is moved to the free DCC nearest the LUT (on the right edge, X123/Y46), and the two flip-flops that D reaches directly are bound beside the LUT, which keeps both the clock path and the data path of the SpaceWire receive budget short (external interface timing note). Release 1.0 bound the LUT only.

Block RAM and multiplier rows
-----------------------------

The LFE5U-85F has its 208 EBRs in rows 22, 46, 70 and 82 and its 156 multipliers in rows 10, 34 and 58, 52 sites to a row. The static placer leaves 158 EBRs stuck at 15.2% overlap and never legalises them, so they are bound before placement, and the multipliers with them.

.. list-table::
   :header-rows: 1

   * - Unit
     - EBR rows, columns
     - Multiplier row, columns
   * - front end
     - 82 and 70, 0 to 46
     - 58, 0 to 40
   * - ``fft_h``
     - 46, then 22, 0 to 28
     - 34, 0 to 46
   * - ``fft_v``
     - 46, then 22, 29 to 56
     - 34, 47 to 96
   * - spectrum FIFO
     - 46, 57 to 66
     -
   * - dsp72 moment banks
     - 70 and 82 column by column, from 48
     -
   * - dsp72 Stokes and other banks
     - 46, 70 and 82, from 48
     - 58, 44 to 125
   * - links
     - 22, 95 to 125
     -

Within an entry the cells are taken in name order and the rows filled one after the other from the left, so the EBRs of a bank share a row and the FFT stages run left to right. The six moment banks share one read address and fill their two rows column by column, which halves the width the address spans. The script stops with an error when a cell has no entry or an entry has too few sites.

Where the units land
--------------------

The table gives the columns and rows that hold the middle 80% of each top-level instance's cells (tenth to ninetieth percentile of X and of Y) in run ``fp-heap-placed-s1``, placed by the heap placer for the reason given under Results. The instance is taken from the cell name, which Yosys often takes from a net, so the figures are approximate. Columns run from 0 at the left edge (bank 6 and 7, the ADC) to 125 at the right (banks 2 and 3, the links), and rows from 0 at the top (banks 0 and 1) to 94 at the bottom.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Columns
     - Rows
   * - ``capture``
     - 1,306
     - 3 to 15
     - 73 to 80
   * - ``front_end``
     - 9,464
     - 8 to 27
     - 9 to 50
   * - ``fft_v``
     - 12,977
     - 10 to 68
     - 23 to 77
   * - ``fft_h``
     - 12,988
     - 26 to 89
     - 6 to 61
   * - ``control``
     - 8,244
     - 23 to 59
     - 7 to 24
   * - ``configuration``
     - 3,318
     - 29 to 79
     - 23 to 62
   * - ``dsp72``
     - 33,688
     - 61 to 111
     - 29 to 76
   * - ``links``
     - 4,908
     - 42 to 113
     - 3 to 27

The capture sits at the left edge beside bank 6, the links in the upper right beside banks 2 and 3, and dsp72 on the right half below them. The front end and the FFTs fill the left half, though ``fft_h`` reaches to column 89, and the control unit sits along the top. The links spread to column 42, a cause we have not traced. The table of the plan (capture near bank 6, front ends and FFTs on the left, moment and Stokes banks in the centre, links near banks 2 and 3) is met except for dsp72, whose banks are right of centre, and ``fft_h``.

The logic that each block of triplicated groups reads and drives lands beside its regions. In the same run, the median of the cells connected to the copies lies within 4 tiles of the copies' median for every block except ``configuration.u_dsp72`` (7 tiles, towards the dsp72 sequencer) and ``dsp72.u_record0`` and ``u_record1`` (12 tiles, towards the moment banks on the right).

Triplicated regions
-------------------

The runs since the block RAM floorplan give each group its own three regions near its block's centre (``TMR_SPLIT=1``), as tall columns of at most 12 times their width (``TMR_ASPECT``), at 72% fill with the copy's cells on a checkerboard of tiles (``TMR_FILL``). The link groups are placed first, then the dsp72 sequencer and engine groups, then the rest largest first.

A copy is found by its instance name: ``tmr_a``, ``tmr_b`` and ``tmr_c`` of ``tmr_group``, and ``a``, ``b`` and ``c`` of ``capture_settings``. Every cell below a copy belongs to it. The groups are gathered into blocks by the logic they control, and each block has a centre tile in the table of ``flow/tmr_regions.py``. The three regions of a block are columns side by side in the order B, A, C, with two free tiles between them, and the three copies of one bit share a row, so the loop of a bit from the copies through the group's vote and back runs across at most two region widths and two gaps. The vote itself is outside the copies and is placed freely, which in practice puts it between or beside the regions.

The size of a region follows from the bits of the block's copy A (one slice per two bits, two for a copy with its own voters) and the fill, and a column is at most ``TMR_ASPECT`` times as tall as it is wide. The blocks are placed in the order given above (the link blocks, then the dsp72 sequencer and engine, then the rest largest first), each at its centre tile or at the nearest position that keeps two free tiles to every block placed before. The script stops with an error when a group belongs to no block, when the copies of a group differ, or when a block finds no room, so a new group has to be given a block in the table.

.. list-table:: Blocks of ``flow/tmr_regions.py`` (a group belongs to a block when its path starts with one of the block's prefixes)
   :header-rows: 1

   * - Block
     - Groups
     - Centre tile (X, Y)
   * - ``capture``
     - ``capture.settings``, ``capture.lanes[0..12].capture.u_delay``
     - 9, 78
   * - ``front_end``
     - ``front_end.bank_h.u_queue``, ``bank_v.u_queue``, ``u_staging``, ``bank_h.u_ahead``, ``bank_v.u_ahead``
     - 26, 76
   * - ``control_set``
     - ``control.u_registers.u_staged``, ``u_committed``
     - 30, 14
   * - ``control_live``
     - ``control.u_registers.u_control``, ``u_pending``, ``control.u_decoder.u_replay``, ``u_execute``
     - 62, 14
   * - ``config_source``
     - ``configuration.u_number``, ``u_dsp72.u_source``, ``u_dsp96.u_source``
     - 50, 28
   * - ``config_dsp96``
     - ``configuration.u_dsp96.u_shadow``, ``u_dsp96.u_state``
     - 30, 52
   * - ``config_dsp72``
     - ``configuration.u_dsp72.u_shadow``, ``u_dsp72.u_state``
     - 72, 32
   * - ``fft_h_twiddle1``, ``fft_v_twiddle1``
     - ``fft_h.twiddle1.g_coded.u_slot``, ``fft_v.twiddle1.g_coded.u_slot``, beside the B = 2,048 tables in EBR row 46
     - 27, 44 and 54, 44
   * - ``fft_h_twiddle2``, ``fft_v_twiddle2``
     - ``fft_h.twiddle2.g_coded.u_slot``, ``fft_v.twiddle2.g_coded.u_slot``, beside the B = 512 tables in EBR row 22
     - 6, 24 and 32, 24
   * - ``dsp72_engine``
     - ``dsp72.u_engine_pipe``, ``u_stokes_pipe``, ``u_flag_read``, ``u_flag_meta``
     - 80, 64
   * - ``dsp72_sequencer``
     - ``dsp72.u_sequencer``, ``u_passes``, ``u_info``
     - 96, 40
   * - ``science``
     - ``science.u_events``, ``u_settings``
     - 108, 30
   * - ``dsp72_records``
     - ``dsp72.u_record0``, ``u_record1``
     - 108, 66
   * - ``link_manager``
     - ``links.manager.*``, ``link_level_cross``
     - 92, 12
   * - ``link_nominal``
     - ``links.nominal.*``
     - 112, 8
   * - ``link_redundant``
     - ``links.redundant.*``
     - 114, 28

With ``TMR_SPLIT=1`` every group of a block gets its own three regions, placed from the block's centre tile, and the regions of a run are printed by the script (``tmr_regions:`` lines of the nextpnr log).

Inside a region the script binds the cells itself. A copy is one hold LUT and one flip-flop per bit, instantiated as a ``LUT4`` so that Yosys cannot turn the hold into a clock enable, and two bits fill one slice, each flip-flop beside the LUT that drives its data input. The script still binds two slices for two bits of a copy that has its own voters, the second slice holding the voters (``capture_settings_copy``). Every copy keeps its bits in the same order. Other logic may use the free sites of a region afterwards. The load flops of the two records (``LOAD_STAGE`` of ``tmr_group``) sit outside the copies and are left to the placer. A flip-flop bound without its LUT next to a free LUT site blocked the LUT and flip-flop pairs that the annealer moves as one, and nextpnr 0.11.1 stopped on an internal assertion (``slot == nullptr``) in its annealing refinement (runs a3 and g2 of the place and route record), which is one reason why every copy flip-flop has a LUT of its own.

The binding is needed for two reasons that came out of the link unit runs.

* The static placer of nextpnr 0.11.1 does not keep cells in their regions. With region constraints alone (run ``link-regions-s1``) every one of the eleven link groups had cells outside its regions, up to 27 cells of one copy, and the copies overlapped.
* The packer pairs a flip-flop with the LUT that drives it. When the script bound the LUT (the vote of copy A) and not its flip-flop, the static placer left that flip-flop unplaced and routing stopped with "No wire found for port Q". nextpnr refuses most of these flip-flops (another clock, or a clock enable and no reset) in a tile that holds the copy's asynchronously reset flip-flops, which is why they get tiles set aside.

``flow/pnr.sh`` gives nextpnr ``--pre-place flow/floorplan.py``, which runs ``flow/tmr_regions.py`` when ``TMR_REGIONS`` is set, and the crossing and netlist checks need ``--detailed-timing-report`` in the same run. For a unit netlist the top-level instance name is given in ``TMR_PREFIX`` (``TMR_PREFIX=links.`` for ``spw_links``).

Netlist check of the triplicated state
--------------------------------------

``flow/check_tmr_netlist.py ROUTED [--report REPORT] [--expect PREFIX=FILE]`` reads the netlist written by nextpnr ``--write``. A flip-flop is identified across the copies by its cell name inside the copy, which is the same in all three because they are instances of one module. The check fails when:

* no copy is found, or a cell with ``tmr_`` in its path does not parse as a group, a copy and a cell,
* a group has fewer than three copies, or one copy lacks a bit that another has,
* a cell of a copy is unplaced, carries no region (the placement was made without the pre-place script), or lies outside its region, or the cells of one copy are spread over more than one region,
* two copies of a group share a region, or two regions of a group overlap or are closer than one free tile, or the copies' bounding boxes touch,
* with ``--report``, a copy flip-flop has no timed input or the worst path into a copy is longer than its clock period. A copy loaded from another domain (the read word of the tap queue) is reported by nextpnr from the launching clock of the far side, so its input counts as timed, the crossing check bounds it, and its group shows no loop,
* with ``--expect``, a group listed in a unit's list (``tests/spw/tmr_groups.txt``, ``tests/dsp72/tmr_groups.txt``, ``tests/pfb/tmr_groups.txt``, ``tests/ctrl/tmr_groups.txt``, ``tests/fft/tmr_groups.txt`` for each FFT, all given by ``flow/pnr.sh``) is missing.

It prints for each group the bits, the bounding box of each copy, the gap between the copies in free tiles, the worst path into the copies and the clock period.

Voter loop
~~~~~~~~~~

The loop of a protected bit runs from the flip-flop of one copy through the group's vote, the next-state logic where the group loads on every edge, and the hold LUT of each copy back into the three flip-flops, all in one clock, and nextpnr times it as an ordinary path. The report written with ``--detailed-timing-report`` gives, for every net ending on a flip-flop input, the latest arrival at that input from its launching clock edge, clock-to-out and logic included. The check takes the latest arrival at the data input of every copy flip-flop and compares the worst one of each group with the period of its clock. The data input of the ECP5 flip-flop has no setup time in the timing model, so the arrival is the path delay.

This figure is an upper bound on the voter loop, not the loop alone. It is the worst of every path into the copy, which includes the load path (new data computed from the group output and other state) next to the vote. The detailed report gives no arrival at LUT inputs, so the two cannot be separated from it, and the critical path listing names the worst path of each clock only. Clock skew between the copies is not included, and only the maximum delays of the timing model are used.

Clock crossings
---------------

``flow/check_crossings.py ROUTED REPORT [--unit PREFIX]`` reads the routed netlist and the detailed report of the same run. A crossing endpoint is a flip-flop input whose arrival comes from a clock other than the flip-flop's own, both edges of one clock counting as one clock. The endpoint is sorted by the RTL names of ``rtl/cdc`` found in the routed netlist.

* A data input of a flip-flop written by ``cdc_sync.v`` whose output net is ``<instance>.meta`` is a synchronizer input. It belongs to a Gray pointer when the instance is ``wr_ptr_to_rd`` or ``rd_ptr_to_wr`` (``cdc_async_fifo``) or ``start_to_wr`` or ``commit_to_rd`` (``packet_fifo``).
* A data input of a flip-flop written by ``cdc_handshake.v`` whose input net is ``<instance>.hold_data`` is handshake data.
* The reset input of a flip-flop written by ``reset_sync.v`` is a reset bridge or domain reset, and the instance comes from its ``chain`` net.

Any other crossing endpoint fails the check as a crossing that is neither listed nor synchronized. The endpoints are gathered per instance, and each instance is checked against the bound of the clock-domain crossing note, with the clock periods of the constraints in the report.

.. list-table:: Bounds
   :header-rows: 1

   * - Kind
     - Bound on the worst arrival
   * - synchronizer input
     - one period of the destination clock
   * - Gray pointer
     - every bit below the smaller of the two periods, and the skew between its bits too
   * - handshake data
     - one period of the destination clock
   * - reset bridge, domain reset
     - the smaller of the two periods

Where the link unit note gives a smaller figure, that figure is used: 7.5 ns for the science and control packet FIFOs, the receive activity, the epoch, the receive reset and the received packets, 7.5 ns for the received tokens towards tx100 and 14.9 ns for their pointer towards rx. The domain resets of ``clock_reset`` are held to the reset bridge rule, as the crossing table of the specification gives them.

Every crossing of the clock and reset plan (crossings made at the top level, the domain resets), of the control note (configuration link) and of the link note is listed in the script by instance path. The check fails when a listed instance is found in neither a cell nor a net name of the routed netlist, or when it is found but no crossing path into it is timed.

The arrival is the routed delay of the whole path from the launching clock edge, clock-to-out, routing and any LUT before the synchronizer included. nextpnr computes these arrivals although it checks no path between two clocks, so the bound is checked here and nowhere else. The following is not covered.

* The storage of a FIFO in distributed RAM (write data and address to ``rd_word``) shows no arrival from the write clock in the report, and the storage of an EBR FIFO (the spectrum FIFO, the packet FIFOs) crosses inside the EBR. Neither is bounded.
* The report gives one launching clock per net. A net that carries paths from two clocks, such as the ORed resets of a reset bridge, is bounded from one of them only.
* A source that is not a clocked cell (the PLL lock outputs, an input pin) has no arrival, so its crossing shows as found but not timed.
* Glitches are not judged. An input driven through a LUT instead of straight from a flop is marked with an asterisk after its kind in the listing and bounded like the others. Most are the inverted "out of reset" levels of the FIFO and handshake bridges and the ORed bridge resets.

Results
-------

The results below are those of the netlist before the block RAM floorplan (commit 7ffc21f and earlier), kept for the record of the region script and the checks. The runs since then are in the place and route run record. Of the runs with all 57 groups bound and router1 (section Held copies and one vote per group), y4 (commit bbd8b8e) passed the crossing check (385 passed, 0 failed), ``--hold`` (19 passed, 0 failed), the netlist check (86 passed, 0 failed, every copy in its own region) and the SpaceWire receive budget, and missed dsp96 at 90.0 MHz on one path. On release 1.0 (commit 7d0ec18, place and route run record, section Release 1.0) seeds 4, 6 and 7 meet every clock with every copy of all 57 groups in its own region (netlist check 86 passed, 0 failed), the crossing check 385 passed, 0 failed and ``--hold`` 19 passed, 0 failed, and seed 5 misses tx100 at 94.1 MHz. With the later DCC and flip-flop binding, b4 and b6 of the same netlist pass every check, the SpaceWire receive budget among them.

The design is the netlist of ``flow/synth.sh`` that the top-level runs used (Yosys 0.69, ``synth_ecp5 -nowidelut``), placed and routed by nextpnr-ecp5 0.11.1 with ``--85k --package CABGA554 --speed 7``, the pin constraints and ``--timing-allow-fail``. The runs are kept in ``build/floorplan`` and listed in the floorplan run record.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Netlist
     - Placer
     - Pre-place script
     - Outcome
   * - ``link-none-s1`` to ``s3``
     - ``spw_links``, out of context
     - static
     - none
     - routed
   * - ``link-regions-s1``
     - ``spw_links``
     - static
     - regions only, no binding
     - routed, copies outside their regions
   * - ``link-final-s1`` to ``s3``
     - ``spw_links``
     - static
     - this script
     - routed
   * - ``fp-heap-placed-s1``
     - whole image
     - heap
     - this script
     - placed (``--no-route``)
   * - ``fp-heap-s1``
     - whole image
     - heap
     - this script
     - routing stopped unfinished, 170,000 arcs left after 40 min
   * - ``fp-heap-none-s1``
     - whole image
     - heap
     - none
     - routed in 79 min
   * - ``fp-static-s1``, ``fp-static-none-s1``
     - whole image
     - static
     - this script, none
     - placement stopped unfinished (EBR overlap)

Triplicated state
~~~~~~~~~~~~~~~~~

.. list-table:: Regions of the blocks as one set each (``TMR_SPLIT=0``, the runs before the block RAM floorplan, with the block table of that time)
   :header-rows: 1

   * - Block
     - Groups
     - Bits per copy
     - Copy B
     - Copy A
     - Copy C
   * - ``control_set``
     - ``control.u_registers.u_staged``, ``u_committed``
     - 422
     - X20-26 Y2-37
     - X29-35 Y2-37
     - X38-44 Y2-37
   * - ``control_live``
     - ``control.u_registers.u_control``, ``u_pending``, ``control.u_decoder.u_replay``
     - 240
     - X47-51 Y7-30
     - X54-58 Y7-30
     - X61-65 Y7-30
   * - ``config_source``
     - ``configuration.u_number``, ``u_dsp72.u_source``, ``u_dsp96.u_source``
     - 14
     - X34-35 Y39-42
     - X38-39 Y39-42
     - X42-43 Y39-42
   * - ``config_dsp96``
     - ``configuration.u_dsp96.u_shadow``
     - 17
     - X34-35 Y52-57
     - X38-39 Y52-57
     - X42-43 Y52-57
   * - ``config_dsp72``
     - ``configuration.u_dsp72.u_shadow``
     - 214
     - X63-67 Y48-75
     - X70-74 Y48-75
     - X77-81 Y48-75
   * - ``dsp72_sequencer``
     - ``dsp72.u_sequencer``, ``u_passes``, ``u_info``
     - 336
     - X73-77 Y15-44
     - X80-84 Y15-44
     - X87-91 Y15-44
   * - ``dsp72_records``
     - ``dsp72.u_record0``, ``u_record1``
     - 566
     - X89-94 Y46-81
     - X97-102 Y46-81
     - X105-110 Y46-81
   * - ``link_manager``
     - ``links.manager.*``
     - 104
     - X93-95 Y2-19
     - X98-100 Y2-19
     - X103-105 Y2-19
   * - ``link_nominal``
     - ``links.nominal.*``
     - 66
     - X107-109 Y2-13
     - X112-114 Y2-13
     - X117-119 Y2-13
   * - ``link_redundant``
     - ``links.redundant.*``
     - 66
     - X97-99 Y21-32
     - X102-104 Y21-32
     - X107-109 Y21-32
   * - ``capture``
     - ``capture.settings``
     - 26
     - X4-5 Y76-80
     - X8-9 Y76-80
     - X12-13 Y76-80

In ``fp-heap-placed-s1`` the netlist check found all 27 groups of the image, 2,071 protected bits per copy, each with three copies of equal bits in three separate regions and two free tiles between the copies' bounding boxes (six for the single bit of ``u_pending``). The 16 groups of the link and dsp72 lists were all present (43 passed, 0 failed). ``links.manager.u_engine`` has 33 bits in the image against 34 in the link unit, because Yosys removes one bit that the top level holds constant in all three copies. The check was run on the placed netlist without ``--report``, since that run has no timing.

Voter loop
~~~~~~~~~~

The voter loops of the whole image with the regions were not timed after routing, because that run did not finish routing. Without the regions (``fp-heap-none-s1``, routed) the worst paths into the copies were 8.73 ns in tx100 (``links.redundant.u_state``, 10 ns period), 10.52 ns in dsp72 (``dsp72.u_passes``, 13.89 ns), 6.57 ns in adc (``capture.settings``, 10.42 ns) and 12.69 ns in ctrl25 (``control.u_registers.u_staged``, 40 ns), all inside their periods, while the netlist check failed every group for want of regions (0 passed, 27 failed). The placer's own estimates before routing were 63.14 MHz for tx100 and 56.39 MHz for dsp72 with the script (``fp-heap-placed-s1``), against 86.42 and 65.90 MHz without it (``fp-heap-none-s1``), both failing 100 and 72 MHz. The paths behind these estimates are not printed without routing, so the drop has not been traced to the regions, and it is an open point for the first routed run with the script.

The link unit gives the routed figures. The table holds the worst path into the copies of any group, out of context with tx100 at 133 MHz (7.52 ns).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``link-none``
     - ``link-final``
     - Groups over 7.52 ns
   * - 1
     - 7.06 ns
     - 7.88 ns (``nominal.u_state``)
     - 1 of 11
   * - 2
     - 6.89 ns
     - 7.70 ns (``redundant.u_state``)
     - 3 of 11
   * - 3
     - 6.95 ns
     - 7.43 ns (``manager.u_engine``)
     - 0 of 11

The regions add 0.5 to 0.8 ns to the worst path into the link copies. These paths leave one copy, pass the vote of copy A and four or five levels of next-state logic, and end on the load LUT of another copy. Against the 10 ns of tx100 at the top level every group keeps more than 2 ns.

Clock crossings
~~~~~~~~~~~~~~~

The crossing check needs a routed run with ``--detailed-timing-report``. The crossings do not depend on the regions, so the routed image without them (``fp-heap-none-s1``) serves for the image. It bounded 147 crossing instances: 95 synchronizers, 19 reset bridges and domain resets, 18 Gray pointers and 12 handshake data words (the other handshakes belong to ``event_crossing``, whose one-bit word is constant). Every arrival was inside its bound. The longest was 8.41 ns against 10 ns (the source bridge of ``failover_cross``), the smallest margin 1.34 ns (the write bridge of ``links.nominal.packet_crossing``, 6.16 ns against 7.5 ns) and the largest Gray skew 0.94 ns (``links.science_fifo.start_to_wr``). 78 paths between pins and flip-flops were counted and left to the interface budgets. The check failed on four listed crossings (208 passed, 4 failed).

* ``clocks.lock_sync`` is found but not timed, because its sources are the PLL lock outputs.
* ``configuration.u_dsp72.src_reset_to_dst`` and ``u_dsp96.src_reset_to_dst`` are found but not timed under their names. Yosys merged their first two stages with ``clocks.dsp72_reset`` and ``clocks.dsp96_reset``, which synchronize the same ``ctrl25_rst`` on the same clock. The merged stages are bounded as merged reset synchronizers (2.44 and 5.84 ns).
* ``links.redundant.ctrl_reset_to_tx`` is not in the netlist, because Yosys merged it with ``links.nominal.ctrl_reset_to_tx``, which samples the same ``ctrl_rst`` on tx100.

The merges do not change the function, but the listed instance can no longer be found, so the check reports them until the list or the RTL is changed.

In the link unit out of context (``link-final-s1``) the check bounded 31 crossing instances: 12 Gray pointers, 14 synchronizers and 5 reset bridges. The longest arrival was 2.73 ns (``redundant.token_fifo.wr_up_to_rd``) and the largest Gray skew 0.47 ns (``control_fifo.commit_to_rd``), against bounds of 7.50 and 7.52 ns. ``ctrl_reset_to_tx`` was found but not timed, because out of context its source is an input port (43 passed, 2 failed).

Open points
-----------

* The static placer's stall on the block RAMs, seen in the whole-image runs of this note, is solved by binding the block RAMs and multipliers before placement (above).
* Runs with every copy in its region route with router1, and on release 1.0 three of four seeds meet every clock (place and route run record, Release 1.0). The RTL after release 1.0 (the SCIENCE_CTRL record bits and the link engine) has not been routed.
* The separation of two free tiles is a choice, not derived from an upset model. The routing of the copies is not constrained, so nets of two copies can pass through the same switch box between regions, and an upset of one routing bit there is not masked. Nothing checks this.
* The regions cost the link unit its margin out of context (run record). At the top level the copies are timed against 100 MHz.
* The fallback image binds only its receive clock path (``flow/rx_floorplan.py``, fallback note). Its triplicated copies are not placed in regions.
