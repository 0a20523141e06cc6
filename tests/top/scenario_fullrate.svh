// Full-rate scenario: one long integration at M = 384 with the diagnostic stream, drop counters read at the end.

    initial if (scenario_is("fullrate")) begin
        automatic integer intervals = 138;
        void'($value$plusargs("intervals=%d", intervals));
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");

        // power-up and configuration
        #1000;
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();

        // Counters are read and cleared before the ADC starts, because the
        // node's own start-up timeout shows as one disconnect on each link.
        for (int address = 32'h0080; address <= 32'h00CC; address += 4)
            read_register(0, address, -1, 0);
        command(0, 1, 32'h00FC, 1, 0, -1, 0);
        read_register(0, 32'h00B4, 0);
        read_register(0, 32'h00B8, 0);

        start_adc();
        wait_trained(0);

        // Status and DIAG_DROPPED every eight intervals, so that a drop shows
        // while the run goes on and the control traffic shares the link.
        for (int done = 0; done < intervals; done += 8) begin
            wait_intervals(intervals - done < 8 ? intervals - done : 8, 80000000.0);
            $fwrite(log_fd, "progress %0.3f %0d intervals\n", $realtime, intervals_started);
            $fflush(log_fd);
            read_register(0, 32'h0008, 32'h23F, 32'h3FF);
            read_register(0, 32'h00A4, 0);
        end

        // Every counter at the end is 0, ADC_CLOCK_LOSSES any value. Interval 0
        // starts after the fill frames of the filter bank, so no interval is
        // corrupt.
        for (int address = 32'h0080; address <= 32'h00C8; address += 4)
            read_register(0, address, 0);
        read_register(0, 32'h00CC, -1, 0);
        read_register(0, 32'h000C, -1, 0);
        #100000;

        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0 &&
              node_nom.eep_seen == 0 && node_red.eep_seen == 0,
              $sformatf("credit errors %0d %0d, EEP %0d %0d", node_nom.credit_errors, node_red.credit_errors,
                        node_nom.eep_seen, node_red.eep_seen));
        finish_run();
    end
