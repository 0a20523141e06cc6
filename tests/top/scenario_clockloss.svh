// Clock-loss scenario: the ADC clock stops in mid-run, briefly and for 1.5 ms, with tap and twiddle upsets during the outage.

    // OUTAGE PROBES
    // Edges of the switched clocks and science packets finished by the
    // formatter (white-box)
    bit     outage_probes = 1'b0;
    integer outage_edges_96 = 0, outage_edges_72 = 0, outage_packets = 0;

    always @(posedge dut.dsp96_clk) if (outage_probes) outage_edges_96 = outage_edges_96 + 1;
    always @(posedge dut.dsp72_clk) if (outage_probes) outage_edges_72 = outage_edges_72 + 1;

    always @(posedge dut.dsp72_clk)
        if (outage_probes && dut.science.wr_valid && dut.science.wr_end)
            outage_packets = outage_packets + 1;

    // Edges of both switched clocks in a window, against the period given
    function automatic bit outage_rate(input integer edges, input real window, input real period);
        return edges >= window / period * 0.99 - 1 && edges <= window / period * 1.01 + 1;
    endfunction

    task automatic outage_clock_window(input string name, input real start, input real window, input real period_96,
                                       input real period_72);
        automatic integer edges_96, edges_72;
        while ($realtime < start) #100;
        edges_96 = outage_edges_96;
        edges_72 = outage_edges_72;
        #(window);
        edges_96 = outage_edges_96 - edges_96;
        edges_72 = outage_edges_72 - edges_72;
        check(name, outage_rate(edges_96, window, period_96) && outage_rate(edges_72, window, period_72),
              $sformatf("%0d dsp96 and %0d dsp72 edges in %0.1f us, %0.0f and %0.0f expected", edges_96, edges_72,
                        window / 1000.0, window / period_96, window / period_72));
    endtask

    // An event of a code follows the one before by at least 8.192 ms
    // (interface specification, Event), so an event 0x01 or 0x02 of a second
    // outage can wait that long.
    task automatic outage_wait_events(input integer code, input integer count);
        automatic realtime start = $realtime;
        while (node_nom.event_seen[code] + node_red.event_seen[code] < count && $realtime - start < 9192000.0)
            #1000;
        check($sformatf("event_%0d_%0d", code, segment), node_nom.event_seen[code] + node_red.event_seen[code] >= count,
              $sformatf("%0d events 0x%02x, %0d expected, %0.1f us after the wait began",
                        node_nom.event_seen[code] + node_red.event_seen[code], code, count,
                        ($realtime - start) / 1000.0));
    endtask

    // One flipped twiddle word of the B = 2,048 unit of an FFT. It must be
    // written back, or rebuilt from its mirror, within 5,640 cycles of the
    // backup clock (225.6 us).
    task automatic outage_twiddle(input string name, input bit channel, input integer address, input bit [40:0] mask);
        automatic bit [40:0] clean = channel ? dut.fft_v.twiddle1.rom.g_code.words[address] :
                                               dut.fft_h.twiddle1.rom.g_code.words[address];
        automatic realtime   upset = $realtime;
        automatic bit        fixed = 1'b0;
        if (channel) dut.fft_v.twiddle1.rom.g_code.words[address] = clean ^ mask;
        else dut.fft_h.twiddle1.rom.g_code.words[address] = clean ^ mask;
        $fwrite(log_fd, "twiddle_upset %0.3f %s word %0d mask %011x\n", $realtime, name, address, mask);
        while (!fixed && $realtime - upset < 400000.0) begin
            #200;
            fixed = (channel ? dut.fft_v.twiddle1.rom.g_code.words[address] :
                               dut.fft_h.twiddle1.rom.g_code.words[address]) == clean;
        end
        check({"twiddle_scrub_", name}, fixed && $realtime - upset <= 225600.0,
              $sformatf("word %0d %s %0.1f us after the upset on the backup clock", address,
                        fixed ? "restored" : "not restored", ($realtime - upset) / 1000.0));
    endtask

    // One outage. With upset set, bit 5 of H tap word 1500 is flipped once
    // dsp96 runs on the backup clock, and the sweep must write it back before
    // the clock returns. The checker takes the resume from the return logged
    // here to the first interval and to the first one not marked corrupt.
    task automatic adc_outage(input real length, input bit upset, input real lock_ns, input integer losses);
        automatic integer   trained_before = node_nom.event_seen[2] + node_red.event_seen[2];
        automatic integer   started_before;
        automatic realtime  stopped, upset_time, returned, resumed;
        automatic bit [71:0] clean = dut.front_end.bank_h.ram.memory[1500];
        automatic bit       fixed = 1'b0;
        automatic integer   packets_switched;

        stop_adc();
        stopped = $realtime;

        // dsp96 and dsp72 leave the PLL and run on the backup clock
        while (!(dut.clocks.dsp96_switch.current && dut.clocks.dsp72_switch.current) && $realtime - stopped < 20000.0)
            #100;
        check("outage_switches", dut.clocks.dsp96_switch.current && dut.clocks.dsp72_switch.current,
              $sformatf("dsp96 %0s and dsp72 %0s on the backup clock %0.0f ns after the stop",
                        dut.clocks.dsp96_switch.current ? "is" : "is not",
                        dut.clocks.dsp72_switch.current ? "is" : "is not", $realtime - stopped));
        packets_switched = outage_packets;
        fork
            outage_clock_window("outage_clock_rate", stopped + 10000.0, length > 115000.0 ? 100000.0 : length - 15000.0,
                                40.0, 40.0);
        join_none
        if (upset) begin
            while (!(dut.dsp96_hold && dut.clocks.dsp96_switch.current) && $realtime - stopped < 20000.0)
                #100;
            check("backup_clock", dut.dsp96_hold && dut.clocks.dsp96_switch.current,
                  $sformatf("dsp96 on the backup clock and held %0.0f ns after the stop", $realtime - stopped));
            upset_time = $realtime;
            dut.front_end.bank_h.ram.memory[1500] = clean ^ 72'h20;
            $fwrite(log_fd, "tap_upset %0.3f word 1500 during the outage\n", $realtime);
            while (!fixed && $realtime - upset_time < 400000.0) begin
                #200;
                fixed = dut.front_end.bank_h.ram.memory[1500] == clean;
            end
            check("sweep_writeback", fixed && $realtime - upset_time <= 164000.0,
                  $sformatf("word 1500 written back %0.1f us after the upset on the backup clock",
                            ($realtime - upset_time) / 1000.0));

            // a single error in an H twiddle word, a double one in a V word
            fork
                outage_twiddle("single", 1'b0, 100, 41'h8);
                outage_twiddle("double", 1'b1, 300, 41'h100002);
            join
            read_register(0, 32'h00A0, 2);
            read_register(0, 32'h0008, 32'h004, 32'h00F);
            read_register(0, 32'h00CC, losses);
            read_register(0, 32'h0080, 1);
        end
        while ($realtime - stopped < length) #1000;
        check("outage_held", dut.dsp96_hold && dut.dsp72_hold,
              $sformatf("data path held at the end of the outage (%0d %0d)", dut.dsp96_hold, dut.dsp72_hold));

        // The stop came early in an interval, so the flag pass of the interval
        // before and the packets it announces run on the backup clock.
        if (upset)
            check("outage_formatter", outage_packets > packets_switched,
                  $sformatf("%0d science packets finished by the formatter on the backup clock",
                            outage_packets - packets_switched));

        // return: a new capture alignment, numbering goes on
        segment = segment + 1;
        $fwrite(log_fd, "segment %0d %0.3f adc\n", segment, $realtime);
        started_before = intervals_started;
        start_adc();
        returned = $realtime;
        while (intervals_started == started_before && $realtime - returned < lock_ns + 3000000.0)
            #100;
        resumed = $realtime;
        $fwrite(log_fd, "resume %0.3f lock %0.3f us resume %0.3f us\n", returned, lock_ns / 1000.0,
                (resumed - returned) / 1000.0);
        check("resumed", intervals_started > started_before, "an interval started after the clock returned");
        check("switches_returned", !dut.clocks.dsp96_switch.current && !dut.clocks.dsp72_switch.current,
              "dsp96 and dsp72 back on the PLL");
        outage_clock_window("return_clock_rate", $realtime, 20000.0, 1000.0 / 96.0, 1000.0 / 72.0);
        outage_wait_events(2, trained_before + 1);
        read_register(0, 32'h0008, 32'h00F, 32'h00F);
        if (upset)
            check("tap_word_after_outage", dut.front_end.bank_h.ram.memory[1500] == clean,
                  $sformatf("word 1500 is %018x, clean %018x", dut.front_end.bank_h.ram.memory[1500], clean));
    endtask

    task automatic clock_loss_run(input real lock_ns, input bit short_outage);
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        outage_probes = 1'b1;

        // No time for LOCK to fall after the reference stops is known, so
        // the PLL model keeps it for 10 us, longer than the activity monitor
        // takes to declare the loss (0.76 us). The switches must then leave
        // the PLL on the loss itself, before the PLL reset stops its outputs.
        dut.clocks.dsp_pll.lock_loss_ns = 10000.0;
        $fwrite(log_fd, "pll_lock_loss %0.3f %0.3f\n", $realtime, 10000.0);

        // power-up, PLL lock after SIM_PLL_LOCK_CYCLES edges
        #1000;
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
        start_adc();
        wait_trained(0);

        // Outages in long integration 1, while the products of long
        // integration 0 are still leaving. The lock time under test applies
        // from here on.
        wait_intervals(10, 9000000.0);
        dut.clocks.dsp_pll.lock_time_ns = lock_ns;
        $fwrite(log_fd, "pll_lock_time %0.3f %0.3f\n", $realtime, lock_ns);
        if (short_outage) begin
            adc_outage(20000.0, 1'b0, lock_ns, 1);
            wait_intervals(3, 3000000.0);
        end
        adc_outage(1500000.0, 1'b1, lock_ns, short_outage ? 2 : 1);
        wait_intervals(4, 4000000.0);
        read_register(0, 32'h00CC, short_outage ? 2 : 1);
        outage_wait_events(1, short_outage ? 2 : 1);
        #300000;

        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    initial if (scenario_is("clockloss")) clock_loss_run(50000.0, 1'b1);
