// Fifth part of the full fault campaign: every bit of the FFT delay-line counts and of the checked handshakes, and flips left in the tap queue entries.

    // COUNT FLIPS
    // Intervals with count flips alternate with clean ones, which must
    // equal the model again unless a flip at the end of the interval before
    // reached them. Each line gives one drawn bit to the edge list.
    task automatic fault_count_flips();
        fault_collect_kind("fft_count");
        foreach (fault_kind_targets[i]) begin
            for (int b = 0; b < fault_registry::widths[fault_kind_targets[i]]; b++)
                fault_count_list.push_back(64 * fault_kind_targets[i] + b);
            fault_count_edge_list.push_back(64 * fault_kind_targets[i] +
                                            fault_draw(fault_registry::widths[fault_kind_targets[i]]));
        end
        while (fault_count_list.size() > 0 || fault_count_edge_list.size() > 0) begin
            fault_count_interval();
            wait_intervals(1, 2000000.0);
        end
    endtask

    // HANDSHAKE FLIPS
    // Each commit carries a chain of up to 32 flips in the dsp72 channel
    // and, in the first two, one in the dsp96 channel. A chain in a copy
    // crossing hits the first words of the commit, each dropped word being
    // sent again, and a chain in an acknowledge crossing hits the first
    // acknowledges, each drop leaving the set to be sent again. One commit
    // goes into each interval, and the power threshold of H changes with
    // every commit, so that an old set left in place would show in the
    // next interval. The link select crossing takes one flip per select.
    localparam int FAULT_CHAIN = 32;

    task automatic fault_handshake_commits();
        automatic string groups [5] = '{"configuration.u_dsp72.u_copy", "configuration.u_dsp72.u_ack",
                                         "configuration.u_dsp96.u_copy", "configuration.u_dsp96.u_ack", "select_cross"};
        automatic int target [5];
        automatic int chains72 [$];
        automatic int chains96 [$];
        foreach (groups[g]) begin
            target[g] = fault_find("handshake", {"dut.", groups[g], ".fault_tap"});
            check("fault_handshake_target", target[g] >= 0, $sformatf("%s in the registry", groups[g]));
            if (target[g] < 0)
                return;
        end

        // chains as target, first bit and length (target * 65536 + bit * 64 + length)
        for (int g = 0; g < 4; g++)
            for (int b = 0; b < fault_registry::widths[target[g]]; b += FAULT_CHAIN) begin
                automatic int length = fault_registry::widths[target[g]] - b;
                if (length > FAULT_CHAIN)
                    length = FAULT_CHAIN;
                if (g < 2)
                    chains72.push_back(target[g] * 65536 + b * 64 + length);
                else
                    chains96.push_back(target[g] * 65536 + b * 64 + length);
            end

        for (int i = 0; i < chains72.size() || i < chains96.size(); i++) begin
            fault_next_interval(8.0);
            write_register(0, 32'h0118, i % 2 == 0 ? 32'h001C0000 : 32'h00200000);
            if (i < chains72.size())
                fault_handshake_arm(chains72[i] / 65536, chains72[i] / 64 % 1024, chains72[i] % 64);
            if (i < chains96.size())
                fault_handshake_arm(chains96[i] / 65536, chains96[i] / 64 % 1024, chains96[i] % 64);
            fault_commit($sformatf("chain %0d", i));
        end

        for (int b = 0; b < fault_registry::widths[target[4]]; b++) begin
            fault_handshake_arm(target[4], b, 1);
            fault_select();
        end
    endtask

    // TAP QUEUE ENTRIES
    // One bit of one copy of the entry that the next queued word goes to
    // stays flipped until that word is written. The word queued is the tap
    // word already in the H RAM, so the taps stay those of the model, and
    // all six flips share one upload window.
    task automatic fault_entry_flip(input int copy);
        automatic int entry = dut.configuration.u_tap_queue.wr_bin[0];
        automatic string group = $sformatf("configuration.u_tap_queue.g_entry[%0d].u_entry", entry);
        automatic int target = fault_group_copy(group, copy);
        automatic int count_before = dut.control.corrections;
        automatic int bit_index, count_flagged, count_after, serial, chosen;
        automatic realtime start, repaired_at;
        check("fault_held_target", target >= 0, $sformatf("copy %0d of %s in the registry", copy, group));
        if (target < 0)
            return;
        bit_index = fault_draw(fault_registry::widths[target]);
        fault_lock();
        fault_registry::keep       = 1'b1;
        fault_registry::keep_limit = FAULT_RECORD_EDGES;
        fault_fire(target, 0, bit_index, 72'd0, 1'b0, chosen);
        serial = fault_registry::serial;
        fault_registry::keep = 1'b0;
        fault_busy = 1'b0;
        start = $realtime;
        #5000;
        count_flagged = dut.control.corrections;
        write_register(0, 32'h004C, 32'h101);
        while (fault_registry::repaired != serial && $realtime - start < 4000000.0)
            #1000;
        repaired_at = $realtime;
        #5000;
        count_after = dut.control.corrections;
        $fwrite(log_fd, "inject_held %0d %0d %0.3f %0.3f %0d %0d %0d %0d %0d %0d %0d\n", target, bit_index, start,
                repaired_at, fault_registry::repaired == serial, fault_registry::repair_edges,
                fault_registry::repair_loaded, FAULT_RECORD_EDGES, count_before, count_flagged, count_after);
    endtask

    task automatic fault_entry_flips();
        automatic int address = 5;
        automatic bit [71:0] word = dut.front_end.bank_h.ram.memory[address];
        automatic realtime on_sent = $realtime;
        automatic realtime on_done, off_sent;
        write_register(0, 32'h004C, 32'h100);
        on_done = $realtime;
        write_register(0, 32'h0040, address);
        write_register(0, 32'h0044, word[31:0]);
        write_register(0, 32'h0048, word[63:32]);
        for (int k = 0; k < 6; k++)
            fault_entry_flip(k / 2);
        off_sent = $realtime;
        write_register(0, 32'h004C, 32'h000);
        expect_marks("tap_change", on_sent, on_done, off_sent, $realtime);
        check("tap_word_h", dut.front_end.bank_h.ram.memory[address] == word,
              $sformatf("H word %0d is %018x, was %018x", address, dut.front_end.bank_h.ram.memory[address], word));
    endtask

    // Diagnostics are off in this part (case top_fault_full_5), so that a
    // command waits behind a product slice at most and the commits fit.
    task automatic fault_campaign_5();
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        fault_random = 20266;
        fault_count_samples();
        fault_notes();
        fault_commit_monitor();
        #1000;
        fault_targets();
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
        fault_probes();
        fault_counters("before");
        start_adc();
        wait_trained(0);
        wait_intervals(2, 3000000.0);
        $fwrite(log_fd, "inject_part fifth fft_count handshake tmr\n");

        fork
            fault_count_flips();
            fault_handshake_commits();
        join
        fault_entry_flips();
        $fwrite(log_fd, "inject_flips_done %0.3f 0\n", $realtime);

        fault_last_long = (intervals_started - 1) / 8;
        wait_intervals(8 * fault_last_long + 18 - intervals_started, 15000000.0);
        fault_counters("after");
        while (fault_registry::notes.size() > 0)
            $fwrite(log_fd, "%s\n", fault_registry::notes.pop_front());
        $fwrite(log_fd, "inject_end %0.3f %0d %0d\n", $realtime, dut.control.corrections, dut.ms_count);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    initial if (scenario_is("fault_full_5")) fault_campaign_5();
