// Two uncorrectable H tap words at once: reports, events and replies with the ADC clock stopped and with samples arriving.

    // TIMING OF A READ RUN
    // Diagnostics and products are off in this case, so the link carries
    // only flags packets besides the control traffic. A run of reads sent one
    // after another may then take the time of the same reads on a quiet link,
    // 10% for the node's FCTs and time-codes, and for every interval that the
    // run touches one flags packet, five events and one housekeeping packet,
    // each with its release guard (402, 5 x 22 and 82 characters with their
    // EOPs and 7 x 300 bit times, 80.7 us at 100 Mb/s).
    real pair_read_ns = 0.0;                  // median time of one read on a quiet link
    real pair_interval_ns = 0.0;              // committed interval, M frames of 21.33 us
    localparam real PAIR_INTERVAL_TRAFFIC_NS = 80680.0;

    // Events of one code leave at most once in 8.192 ms. An event may wait
    // on the link behind one flags packet, a housekeeping packet and a reply
    // with their guards, so the checker takes the spacing at the node less
    // this.
    localparam real PAIR_EVENT_SPACING_NS = 8192000.0;
    localparam real PAIR_EVENT_SLACK_NS = 60000.0;

    task automatic pair_quiet_reads(input integer count);
        real times [$];
        realtime start;
        for (int i = 0; i < count; i++) begin
            start = $realtime;
            read_register(0, 32'h0000, 32'h52464931);
            times.push_back($realtime - start);
        end
        times.sort();
        pair_read_ns = times[count / 2];
        $fwrite(log_fd, "read_quiet %0.3f %0d median %0.3f min %0.3f max %0.3f\n", $realtime, count, pair_read_ns,
                times[0], times[count - 1]);
    endtask

    // Reads of ID sent one after another. The run stops at three times its
    // bound, so a flooded link cannot stretch the scenario.
    task automatic pair_read_run(input string name, input integer count);
        automatic realtime start = $realtime;
        automatic integer  sent = 0, answered = 0, touched;
        automatic real     bound = 1.1 * count * pair_read_ns + 2 * PAIR_INTERVAL_TRAFFIC_NS;
        while (sent < count && $realtime - start < 3.0 * bound) begin
            read_register(0, 32'h0000, 32'h52464931);
            sent = sent + 1;
            if (reply_status_out >= 0) answered = answered + 1;
        end
        touched = $ceil(($realtime - start) / pair_interval_ns) + 1;
        bound = 1.1 * count * pair_read_ns + touched * PAIR_INTERVAL_TRAFFIC_NS;
        $fwrite(log_fd, "read_run %s %0.3f sent %0d answered %0d in %0.3f ns bound %0.3f ns\n", name, start, sent,
                answered, $realtime - start, bound);
        check({"read_run_", name}, answered == count && $realtime - start <= bound,
              $sformatf("%0d of %0d reads sent and %0d answered in %0.1f us, bound %0.1f us (%0.2f us a read, %0d intervals)",
                        sent, count, answered, ($realtime - start) / 1000.0, bound / 1000.0, pair_read_ns / 1000.0,
                        touched));
    endtask

    task automatic pair_deposit(input integer address, input bit [71:0] clean);
        dut.front_end.bank_h.ram.memory[address] = clean ^ 72'h21;
        $fwrite(log_fd, "tap_double %0.3f word %0d %018x\n", $realtime, address, clean ^ 72'h21);
        $fwrite(log_fd, "expect_event 4 %0d\n", address);
    endtask

    function automatic integer pair_events();
        return node_nom.event_seen[4] + node_red.event_seen[4];
    endfunction

    task automatic pair_wait_events(input integer count, input realtime since);
        automatic realtime start = $realtime;
        while (pair_events() < count && $realtime - start < PAIR_EVENT_SPACING_NS + 1000000.0)
            #10000;
        check("pair_events_arrived", pair_events() >= count,
              $sformatf("%0d events 0x04 arrived, %0d expected, %0.1f us after the deposit", pair_events(), count,
                        ($realtime - since) / 1000.0));
    endtask

    initial if (scenario_is("tapdouble_pair")) begin
        automatic bit [71:0] clean_first  = dut.front_end.bank_h.ram.memory[368];
        automatic bit [71:0] clean_second = dut.front_end.bank_h.ram.memory[1151];
        automatic integer    trained_before;
        automatic realtime   made, stopped, marked;

        open_log();
        power_up();
        pair_interval_ns = committed_frames() * 2048.0 / 0.096;
        $fwrite(log_fd, "event_budget %0.3f %0.3f\n", PAIR_EVENT_SPACING_NS, PAIR_EVENT_SLACK_NS);
        start_adc();
        wait_trained(0);
        wait_intervals(1, 2000000.0);

        // ADC CLOCK STOPPED
        // The front end sweeps every tap word once in 2,048 backup cycles.
        clean_first  = dut.front_end.bank_h.ram.memory[368];
        clean_second = dut.front_end.bank_h.ram.memory[1151];
        trained_before = node_nom.event_seen[2] + node_red.event_seen[2];
        stop_adc();
        stopped = $realtime;
        while (!(dut.dsp96_hold && dut.clocks.dsp96_switch.current) && $realtime - stopped < 20000.0)
            #100;
        check("pair_backup_clock", dut.dsp96_hold && dut.clocks.dsp96_switch.current,
              "dsp96 held on the backup clock after the stop");
        #200000;
        pair_quiet_reads(21);

        made = $realtime;
        pair_deposit(368, clean_first);
        pair_deposit(1151, clean_second);
        #200000;
        pair_read_run("clock_stopped", 100);
        read_register(0, 32'h0084, 2);
        read_register(0, 32'h0088, -1, 0);
        check("pair_last_stopped", reply_data_out == 368 || reply_data_out == 1151,
              $sformatf("TAP_LAST_UNCORRECTABLE reads %0d, one of the two words expected", reply_data_out));

        // The second event follows the first after the spacing of its code.
        // A third report before it left would replace its detail, so the
        // run waits for it.
        pair_wait_events(2, made);

        // SAMPLES ARRIVING
        // Each bad word is now read twice per frame, and every frame is marked.
        segment = segment + 1;
        $fwrite(log_fd, "segment %0d %0.3f adc\n", segment, $realtime);
        start_adc();
        wait_trained(trained_before);
        wait_intervals(1, 2000000.0);
        pair_read_run("samples", 100);
        read_register(0, 32'h0084, 2);

        // A write to word 368 clears its report. It is not reported while it
        // holds the uploaded word, and word 1151, which was not written, is
        // not reported again.
        upload_tap_word(368, clean_first[63:0], 1, 100000.0);
        #200000;
        check("pair_first_written", dut.front_end.bank_h.ram.memory[368] == clean_first,
              $sformatf("H word 368 is %018x, clean %018x", dut.front_end.bank_h.ram.memory[368], clean_first));
        read_register(0, 32'h0084, 2);

        // word 368 goes bad again and is reported once more
        pair_deposit(368, clean_first);
        #200000;
        read_register(0, 32'h0084, 3);
        read_register(0, 32'h0088, 368);

        // Any further report shows in the count, which the spacing does not
        // hold back.
        pair_wait_events(3, $realtime - 200000.0);
        #300000;

        // Every frame up to here is marked. The run goes on for two more
        // intervals, so that the flags packet of the interval in progress arrives.
        marked = $realtime;
        wait_intervals(2, 3000000.0);
        expect_marks("corrupt", made, made + 2 * 21333.3, marked, $realtime);
        read_register(0, 32'h0084, 3);

        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
