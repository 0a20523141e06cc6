External interface timing
=========================

Each external interface is budgeted here from the routed delays of the whole image and from figures of the parts at the other end. The output and SPI figures come from run u2 of the place and route record (netlist of commit 085fe00, seed 1, no triplicated regions), read by ``python3 flow/io_timing.py build/pnr/u2/report.json``. They are nextpnr's routed delays between a pin's I/O cell and its first or last flip-flop, as least and greatest arrival. The SpaceWire receive figures come from the release runs t1 to t4 and the later runs named in section SpaceWire inputs, and are read from the routed netlists themselves. nextpnr's timing analysis gives a global clock net no delay, and the pips of the primary clock network carry only its default timing class of 50 ps, a placeholder rather than a figure of the device, so a clock insertion delay never appears in the routed figures. Every figure not taken from a routed run or from the Trellis timing database is marked assumed: none of them was checked against a data sheet of the ADC, the SpaceWire peer or the board, and the ECP5 figures below were not checked against the device data sheet either.

ADC LVDS DDR input, 96 MHz
--------------------------

The ADC sends each lane at 192 Mb/s (two bits per 10.42 ns clock cycle), so a bit lasts 5.208 ns. Each lane passes its DELAYF into the IDDRX1F of its I/O cell, clocked by the forwarded ADC clock through the primary clock network. The delay search of the capture (capture unit note) moves each lane's sampling point to the centre of its measured eye. That removes every static part of the lane's phase: the clock insertion delay, the ADC's fixed data-to-clock offset and the board skew. It cannot remove the part of a phase that lies beyond the delay range, nor a drift after training.

The delay can only make a lane later. A lane whose centre needs more delay than the range is placed at the nearer end of the range, at most (5.208 ns less the range) / 2 from its centre, early or late. The range is 127 steps of an assumed 25 ps, 3.175 ns, so about 39% of the possible phases cannot be centred and the worst lane is 1.02 ns off centre. The step of a delay line follows process, voltage and temperature. We assume it spreads by 20% either way, so the worst corner is the fast one, with 20 ps steps, a range of 2.54 ns and a lane up to 1.33 ns off centre. The slow corner (30 ps, 3.81 ns) leaves at most 0.70 ns.

The sampling edge of such a lane is 1.33 ns from the centre of the eye, towards either edge of it. Its setup and hold margins at the worst corner are:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - bit time
     - 5.208
     - 96 MHz DDR
   * - ADC data-to-clock skew and jitter, both sides
     - 0.600
     - assumed
   * - ADC data valid window
     - 4.608
     - assumed, bit time less the above
   * - board skew between a lane and the clock pair, kept although the search removes its static part
     - 0.200
     - assumed
   * - half eye at the pins
     - 2.204
     -
   * - distance of the sampling edge from the centre, fast corner
     - 1.334
     - step assumed (25 ps, 20% spread)
   * - centring error, one step
     - 0.025
     - step assumed (25 ps)
   * - drift of a lane against the clock after training
     - 0.200
     - assumed
   * - IDDRX1F setup
     - 0.353
     - Trellis timing database, speed 7, every corner
   * - IDDRX1F hold
     - 0.215
     - Trellis timing database, speed 7, every corner
   * - setup margin: 2.204 - 1.334 - 0.025 - 0.200 - 0.353
     - 0.292
     -
   * - hold margin: 2.204 - 1.334 - 0.025 - 0.200 - 0.215
     - 0.430
     -

At the nominal step the same lane keeps 0.606 ns of setup and 0.744 ns of hold margin. A lane 1.02 ns off centre therefore keeps positive margins at the worst corner, and the delay range is not widened. The margins rest on the assumed ADC window, step spread and drift. A drift beyond 0.29 ns, which the capture follows only at a new training, would use them up.

Closing the gap on the clock side is not built. A shift of the ADC's output clock by a quarter of its period (2.60 ns, 90 degrees) would bring every phase within reach, because the ranges 0 to 3.175 ns and 2.60 to 5.78 ns together cover a bit. It needs an ADC with an output clock phase setting, assumed but not checked for the part, and a second training pass with the shifted clock for lanes found at the end of the range.

SpaceWire outputs, 100 Mb/s
---------------------------

Data and strobe of each link leave from fabric flip-flops on tx100, so each bit lasts one 10 ns tx100 cycle at the pins. The skew that the receiver at the other end sees is the difference of the two output paths plus the board and cable.

.. list-table::
   :header-rows: 1

   * - Item
     - Nominal link
     - Redundant link
     - Source
   * - clock to pin, data (least to greatest, ns)
     - 3.14 to 3.22
     - 5.84 to 5.92
     - u2
   * - clock to pin, strobe (ns)
     - 3.18 to 3.26
     - 5.79 to 5.87
     - u2
   * - data-to-strobe skew at the pins (ns)
     - 0.12
     - 0.13
     - u2, worst pairing
   * - LVDS output buffer skew (ns)
     - 0.10
     - 0.10
     - assumed
   * - board and cable skew (ns)
     - 0.50
     - 0.50
     - assumed
   * - skew seen by the peer (ns)
     - 0.72
     - 0.73
     - sum

The peer must accept 0.73 ns of data-to-strobe skew at 100 Mb/s, 7.3% of the bit. The redundant link's outputs are routed from flip-flops 2.7 ns further from their pins than the nominal ones. Placing both output flip-flops of a link in the I/O cell would make the skew independent of placement, and is not done.

SpaceWire inputs, up to 100 Mb/s
---------------------------------

Each link forms its receive clock as data xor strobe in a LUT. The LUT drives a DCC and a primary clock network, and the receiver samples D on both edges of that clock. At every bit boundary exactly one of D and S changes. Where D changes, the new bit and the clock edge come from the same transition, so the bit must reach the sampling flip-flop before its own edge does, whatever the bit time. Where S changes, D has been stable for at least one bit and stays so for another, less the skew between the two lines.

Every flip-flop that D reaches, directly or through LUTs, in the receive clock domain is checked for both kinds of edge:

.. list-table::
   :header-rows: 1

   * - Check
     - Edge made by
     - Slack
   * - setup D
     - D
     - clock path from the D pin less data path less setup
   * - hold D
     - D
     - shortest bit plus data path less clock path from the D pin less hold
   * - setup S
     - S
     - shortest bit less skew plus clock path from the S pin less data path less setup
   * - hold S
     - S
     - shortest bit less skew plus data path less clock path from the S pin less hold

The paths start at the I/O cell's output, so the LVDS receivers are common to data and clock of an edge made by D, and their difference for an edge made by S is in the assumed skew. The routed delays, the LUT delays and the flip-flops' setup and hold are those of nextpnr's timing model (the routed pips of the netlist and the Trellis timing database of speed grade 7), at the slow and the fast corner. Each check is derated by 5% against itself (data paths longer and clock paths shorter for setup, the reverse for hold). The DCC, the primary network and the entry into the DCC carry only placeholder pips, so they count as zero for the setup checks and as the assumed upper bound below for the hold checks.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - bit time at 100 Mb/s
     - 10.0
     - specification
   * - peer jitter, shortest bit 9.5 ns
     - 0.5
     - assumed
   * - data-to-strobe skew at the peer's pins
     - 0.5
     - assumed
   * - cable, connector and board skew
     - 0.5
     - assumed
   * - skew between our two LVDS receivers
     - 0.1
     - assumed
   * - DCC and primary network, upper bound
     - 3.0
     - assumed

The receive clock changes at every bit boundary, so each of its phases, high or low, lasts one bit. The shortest phase is the shortest bit less the skew between the two lines, 9.5 - (0.5 + 0.5 + 0.1) = 8.4 ns, where an edge made by S follows one made by D as late as the skew allows. The receiver launches on one edge and captures on the other, so its half-period paths must fit in 8.4 ns. Both images constrain the receive clocks at 59.6 MHz, 2 x 8.4 = 16.8 ns (59.52 MHz) rounded up to the next 0.1 MHz, which gives a period of 16.779 ns and a half period of 8.389 ns. At 50 MHz the same paths were timed against 10 ns.

nextpnr-ecp5 0.11.1 times a path between the two edges of one clock against half its constrained period. We found this in two ways.

* In the timing analyser of nextpnr (``common/kernel/timing.cc``, read in a copy of its source whose version we did not match against the installed one) the period of a pair of domains of one clock is halved when the launching and capturing edges differ, the Fmax of such a pair is 500 over its delay instead of 1000, and the bound of its critical path is the high or low time of the constraint.
* In our runs the reported Fmax of every receive clock is 500 over its worst falling-to-rising path. The receiver pair of ``tests/cases/spw_rx_pair.v`` placed at 59.6 MHz reports 127.52 MHz for a 3.921 ns path, and constrained at 200 MHz, where that path (the pair's only path within a receive clock) is below the 5 ns period, nextpnr fails the clock at 127.52 MHz and exits 1 (fallback run record, section Receive clocks at their shortest phase). The floorplan tests repeat the second run.

The constraint covers paths between flip-flops of the receive clock only. The paths from the D pin to the sampling flip-flops start at a pin, which nextpnr does not relate to the clock, and they are covered by the budget below. ``flow/spw_rx_budget.py`` also fails a run whose receive clock constraint has a half period longer than 8.4 ns or whose achieved Fmax puts a half-period path beyond it, so a constraint eased back to 50 MHz fails the budget.

``python3 flow/spw_rx_budget.py build/pnr/t1`` computes the budget of a routed run. It loads the routed netlist into nextpnr-ecp5 (``--run`` with the script itself), walks the routing of every net from the data and strobe pins through the xor LUT and the DCC to each sampling flip-flop, checks each walked delay against nextpnr's own route delay, and prints the four slacks per link, edge and corner. It fails on a missing I/O cell, net, routing, cell figure or report, and on any negative slack. It takes 86 s on t1 (143 s with the machine loaded), most of it nextpnr reading the netlist. ``flow/pnr.sh`` runs it on every routed run and ``flow/fallback.sh`` on every seed of the fallback image (``--netlist`` and ``--report`` name that image's files), and the run or seed fails when it fails. It was seen to fail on the release runs themselves (exit 1, the negative slacks below). The floorplan tests also give it a data net without routing, a run without its report, figures with a data path 9 ns longer or a clock network 9 ns longer, and the pair of receivers described at the end of this section.

Routed paths of the release runs (ns, fast to slow corner):

.. list-table::
   :header-rows: 1

   * - Run, link
     - D pin to xor LUT
     - S pin to xor LUT
     - LUT to DCC (top centre)
     - D pin to the falling-edge flop
     - D pin to the rising-edge inputs, shortest to longest
   * - t1 nominal
     - 1.01 to 1.29
     - 0.99 to 1.36
     - 2.88 to 3.38
     - 1.13 to 1.39
     - 0.94 to 6.76
   * - t1 redundant
     - 2.50 to 3.21
     - 1.91 to 2.33
     - 3.67 to 4.33
     - 2.86 to 3.46
     - 2.65 to 7.69
   * - t2 redundant
     - 2.20 to 2.72
     - 1.75 to 2.15
     - 4.16 to 4.97
     - 2.42 to 2.95
     - 2.68 to 8.91
   * - t4 redundant
     - 2.62 to 3.40
     - 2.59 to 3.19
     - 3.97 to 4.71
     - 2.23 to 2.71
     - 2.64 to 8.56

The xor LUT adds 0.18 to 0.21 ns. Worst slack per run, link and edge at the slow corner, the fast corner in brackets where it is the worse one:

.. list-table::
   :header-rows: 1

   * - Run
     - Link
     - Edge
     - Setup D
     - Hold D
     - Setup S
     - Hold S
   * - t1
     - nominal
     - rising
     - -2.43
     - 1.61
     - 6.04
     - 0.43
   * - t1
     - nominal
     - falling
     - 3.20 (2.70)
     - 1.83
     - 11.67 (11.08)
     - 0.65
   * - t1
     - redundant
     - rising
     - -0.68
     - 0.54
     - 6.89
     - 0.36
   * - t1
     - redundant
     - falling
     - 3.76 (3.05)
     - 0.78
     - 11.33 (10.88)
     - 0.59
   * - t2
     - nominal
     - rising
     - -1.17
     - 1.14
     - 7.30
     - -0.04
   * - t2
     - nominal
     - falling
     - 3.34 (2.78)
     - 1.66
     - 11.81 (11.13)
     - 0.48
   * - t2
     - redundant
     - rising
     - -1.82
     - 0.44
     - 6.03
     - -0.06
   * - t2
     - redundant
     - falling
     - 4.44 (3.69)
     - 0.14
     - 12.30 (11.65)
     - -0.37
   * - t3
     - nominal
     - rising
     - -1.33
     - 1.16
     - 7.14
     - -0.01
   * - t3
     - nominal
     - falling
     - 2.89 (2.42)
     - 2.07
     - 11.36 (10.86)
     - 0.89
   * - t3
     - redundant
     - rising
     - -0.39
     - 0.41
     - 7.61
     - -0.26
   * - t3
     - redundant
     - falling
     - 3.89 (3.12)
     - 0.62
     - 11.90 (11.31)
     - -0.05
   * - t4
     - nominal
     - rising
     - -0.83
     - 1.79
     - 7.82
     - 0.42
   * - t4
     - nominal
     - falling
     - 3.22 (2.60)
     - 1.85
     - 11.87 (11.30)
     - 0.48
   * - t4
     - redundant
     - rising
     - -1.05
     - -0.04
     - 7.15
     - -0.92
   * - t4
     - redundant
     - falling
     - 5.09 (4.11)
     - -0.53
     - 13.29 (12.48)
     - -1.42

The budget is not closed on the release netlist, for two reasons.

* Setup D fails on the rising edge of both links in every run, by up to 2.43 ns. The receiver of that netlist took D through up to five LUTs into its rising-edge logic (the enables of the token register are the worst), so the data path was up to 8.9 ns against a clock path whose routed part is 4 to 8 ns. The falling edge, which sampled D in a single flip-flop (``fall_bit``), passes setup D by 2.4 to 5.1 ns. The receiver now samples D in one flip-flop per edge (``rise_bit`` and ``fall_bit``) and decodes only those (link unit note, section Codec), so both edges take the figures of the falling edge. The release runs have not been repeated with it.
* Hold S fails on the redundant link of t2, t3 and t4, on the falling-edge flop too (-0.37, -0.05 and -1.42 ns), and by a few tens of picoseconds on the rising-edge inputs of the nominal link of t2 and t3. On t4 the redundant link fails hold D as well (-0.53 ns). The clock path is long: the xor LUT sits 1.7 to 3.4 ns from its pins and the DCC the placer chose is at the top centre (X67/Y0), 3.7 to 5.0 ns from the LUT, so with the network bound an edge can reach the flop 12 ns after its strobe transition, against a window of 8.4 ns. Each nanosecond less in the network bound adds 1.05 ns to these slacks, so t4 passes only if the DCC and network take less than 1.65 ns, which is not known. Placing the sampling flip-flops beside their pins would shorten the data path and make this worse. The clock path itself has to be shortened, with the xor LUT bound beside the D and S pins and its DCC on the right side of the die. ``flow/floorplan.py`` then bound each xor LUT to the free LUT site nearest its two pins, and left the DCC to packing.

The later runs with every triplicated group bound and the xor LUTs beside their pins (place and route run record, section Held copies and one vote per group) pass the budget on x4 (smallest slack 0.112 ns, hold on an edge made by the strobe, redundant link, slow corner, LUTs at X124/Y20 and X124/Y77) and on y4, and fail it on y2 by 0.292 ns in the same check. All three rest on the assumed 3.0 ns network bound.

Both receivers of the new revision alone on their pins (``tests/cases/spw_rx_pair.v``, placed freely with seed 1) pass every check, with at least 0.56 ns of setup D (redundant link, falling edge, fast corner) and 2.36 ns of hold S. The same pair with the receiver of the release netlist fails setup D on the rising edge of both links (the floorplan tests run both).


The release 1.0 runs (commit 7d0ec18, place and route run record, section Release 1.0) still left the DCC to packing, which put both receive clocks on DCCs at the top centre, and the sampling flip-flops to the placer. On s4 the redundant LUT reaches its DCC through 5.74 to 6.86 ns of routing and its sampling flip-flops sit at X114/Y20 and X117/Y20, 57 rows from their pins, so hold S fails there (-0.307 ns). s6 passes by 0.103 ns and s5 fails by 0.206 ns on the nominal link.

``flow/floorplan.py`` now moves each receive clock's DCC to the free one nearest its xor LUT (X123/Y46 on the right edge) and binds the two flip-flops that D reaches directly to the free sites nearest the LUT. The effect was measured on the routed s4 itself: its netlist was loaded with ``--no-place``, the two DCCs and four flip-flops were moved by a pre-route script, their nets and the global clock nets were ripped up, and router1 routed the 87 open arcs (run s4rx). Worst slack per link over both edges, slow and fast corner (ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Link
     - LUT to DCC
     - D pin to sampling flop
     - Setup D
     - Hold S
   * - s4
     - nominal
     - 3.24 to 3.84
     - 0.78 to 1.19
     - 2.54
     - 0.346
   * - s4
     - redundant
     - 5.74 to 6.86
     - 2.94 to 3.64
     - 2.74
     - -0.307
   * - s4rx
     - nominal
     - 1.58 to 1.99
     - 0.60 to 0.75
     - 1.36
     - 2.165
   * - s4rx
     - redundant
     - 1.61 to 2.08
     - 0.57 to 1.12
     - 1.08
     - 2.035

The budget of s4rx passes with at least 1.08 ns of setup D and 2.04 ns of hold S on both links, against the same assumed 3.0 ns network bound. On the netlist of commit 42e38de, with the receive clocks at 59.6 MHz, it passes on s6, s7 and s8 with at least 0.56 ns of setup D and 1.30 ns of hold S (place and route run record, Pointer checks off the tx100 paths). Moving the DCC alone (run s4dcc) made the clock path shorter than the redundant link's data path to its distant flip-flops and failed setup D by 1.26 ns, which is why the flip-flops are bound as well. In s4rx the rest of the redundant receiver stayed where s4 had placed it, so its recovered clock fell from 121.0 to 66.5 MHz against 50 MHz. Two full runs with the new floorplan on the same netlist, where the placer sees the bound cells (b4 and b6, place and route run record, section Receive clock buffers and sampling flip-flops), pass the budget with at least 1.08 ns of setup D and 1.53 ns of hold S, the LUT 1.16 to 2.53 ns from its DCC.

SPI ports and discretes
-----------------------

Both SPI masters (ADC setup and housekeeping ADC) run mode 0 with SCLK at 25 MHz / 8 = 3.125 MHz, a half period of 160 ns. MOSI changes with the falling edge of SCLK and is sampled by the slave 160 ns later. MISO is registered once in ctrl25 and taken on the cycle that raises SCLK, so it must be valid 40 ns before that edge, 120 ns after the falling edge that shifted it out.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - ctrl25 clock to SCLK pin, greatest of both ports
     - 2.04
     - u2
   * - ctrl25 clock to MOSI or CS_N pin, greatest
     - 2.34
     - u2
   * - board, each way
     - 2.0
     - assumed
   * - slave clock to MISO
     - 30.0
     - assumed
   * - MISO pin to its first flip-flop
     - 1.33
     - u2
   * - MISO arrival after the falling edge of SCLK
     - 37.4
     - sum
   * - time available
     - 120.0
     -
   * - margin
     - 82.6
     -

The slave's setup and hold on MOSI both have about 160 ns less the 0.3 ns difference between the SCLK and MOSI paths.

The discrete outputs (status, watchdog kick, reboot request, image select, ADC reset and power-down) leave from ctrl25 flip-flops, 1.2 to 6.4 ns after the clock edge in u2, and are read by slow logic on the board. The external reset enters through the two-flop ctrl25 reset synchronizer, and each MISO line through the single ctrl25 flop named above. None of them has a timing requirement beyond one ctrl25 cycle.
