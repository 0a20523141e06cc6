// Settings at full size: M 384 to 192 and back, L 128 to 64 committed in interval 100.

    // SK constants and power thresholds follow M, at 32 LSB rms
    task automatic commit_full_set(input integer frames, input integer long_length);
        automatic bit half = frames == 192;
        write_register(0, 32'h0100, frames);
        write_register(0, 32'h0104, long_length);
        write_register(0, 32'h0108, half ? 109174 : 114648);
        write_register(0, 32'h010C, half ? 169100 : 156239);
        write_register(0, 32'h0110, half ? 147255 : 158661);
        write_register(0, 32'h0114, half ? 297809 : 263178);
        write_register(0, 32'h0118, half ? 32'h00C00000 : 32'h01800000);
        write_register(0, 32'h0120, half ? 32'h00900000 : 32'h01200000);
        $fwrite(log_fd, "commit %0.3f interval %0d\n", $realtime, intervals_started);
        write_register(0, 32'h0130, 1);
        for (int i = 0; i < 40; i++) begin
            read_register(0, 32'h0130, -1, 0);
            if (reply_status_out == 0 && (reply_data_out & 1) == 0) break;
            #2000;
        end
        check("commit_done", reply_status_out == 0 && (reply_data_out & 1) == 0,
              $sformatf("COMMIT reads %0d", reply_data_out));
        read_register(0, 32'h0180, frames);
        read_register(0, 32'h0184, long_length);
    endtask

    // Waits until count intervals have started, with STATUS, FLAGS_DROPPED,
    // PRODUCTS_DROPPED and CAPTURE_ERRORS read every eight intervals.
    // DIAG_DROPPED may take any value, because the diagnostic stream does
    // not fit the link at M = 192.
    task automatic run_to_interval(input integer count);
        while (intervals_started < count) begin
            wait_intervals(count - intervals_started < 8 ? count - intervals_started : 8, 80000000.0);
            $fwrite(log_fd, "progress %0.3f %0d intervals\n", $realtime, intervals_started);
            $fflush(log_fd);
            if (intervals_started % 8 == 0) begin
                read_register(0, 32'h0008, 32'h23F, 32'h3FF);
                for (int address = 32'h00A8; address <= 32'h00B0; address += 4)
                    read_register(0, address, 0);
            end
        end
    endtask

    initial if (scenario_is("settings_full")) begin
        automatic integer intervals = 202;
        void'($value$plusargs("intervals=%d", intervals));
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");

        // power-up with M = 384 and L = 128
        #1000;
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();

        // The node's start-up timeout counts one disconnect on each link, so
        // the counters are cleared before the ADC starts.
        for (int address = 32'h0080; address <= 32'h00CC; address += 4)
            read_register(0, address, -1, 0);
        command(0, 1, 32'h00FC, 1, 0, -1, 0);
        start_adc();
        wait_trained(0);

        // M = 192 from interval 3
        run_to_interval(intervals < 3 ? intervals : 3);
        if (intervals > 3) commit_full_set(192, 128);

        // L = 64 while long integration 0 is past its 64th interval, so it
        // waits for interval 128
        run_to_interval(intervals < 101 ? intervals : 101);
        if (intervals > 101) commit_full_set(192, 64);

        // M = 384 again from interval 128
        run_to_interval(intervals < 128 ? intervals : 128);
        if (intervals > 128) commit_full_set(384, 64);

        // products of long integration 1 are due once interval 201 has started
        run_to_interval(intervals);

        // Interval 0 starts after the fill frames, so CORRUPT_INTERVALS reads 0
        // too. The checker compares DIAG_DROPPED with the slices that did not
        // arrive.
        for (int address = 32'h0080; address <= 32'h00C8; address += 4)
            read_register(0, address, address == 32'h00A4 ? -1 : 0);
        read_register(0, 32'h00CC, -1, 0);
        read_register(0, 32'h000C, -1, 0);
        #100000;

        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0 &&
              node_nom.eep_seen == 0 && node_red.eep_seen == 0,
              $sformatf("credit errors %0d %0d, EEP %0d %0d", node_nom.credit_errors, node_red.credit_errors,
                        node_nom.eep_seen, node_red.eep_seen));
        finish_run();
    end
