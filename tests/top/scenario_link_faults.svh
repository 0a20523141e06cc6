// Link faults on the active link in mid-packet: disconnect, parity error and credit starvation.

    initial if (scenario_is("link_faults")) begin
        automatic realtime first_fault;
        open_log();
        power_up();

        // Timeouts short enough that each fault fails over in tens of microseconds
        write_register(0, 32'h002C, 10);
        write_register(0, 32'h0030, 40);
        start_adc();
        wait_trained(0);
        wait_intervals(2, 2000000.0);

        // DISCONNECT OF THE NOMINAL LINK
        // The read is answered while a slice is going out on the nominal link,
        // so its reply waits in the control FIFO and then finds the link dead.
        wait_science_bytes(0, 1000, 3000000.0);
        command_dropped(0, 2, 32'h0008);
        #10000;
        $fwrite(log_fd, "fault disconnect 0 %0.3f\n", $realtime);
        first_fault = $realtime;
        node_nom.enabled = 1'b0;
        wait_active(1, 200000.0);
        #100000;
        node_nom.enabled = 1'b1;
        wait_links("links_back_disconnect");

        // The next fault waits until the cut slice has gone out again whole
        begin
            automatic realtime start = $realtime;
            while (science_bytes(1) == 0 && $realtime - start < 200000.0)
                #100;
            while (science_bytes(1) > 0 && $realtime - start < 1000000.0)
                #100;
        end

        // PARITY ERROR ON THE REDUNDANT LINK
        wait_intervals(1, 1000000.0);
        wait_science_bytes(1, 1000, 3000000.0);
        $fwrite(log_fd, "fault parity 1 %0.3f\n", $realtime);
        node_red.parity_error = 1'b1;
        wait_active(0, 200000.0);
        wait_links("links_back_parity");

        // CREDIT STARVATION ON THE NOMINAL LINK, IN A PRODUCT SLICE
        begin
            automatic realtime start = $realtime;
            while (!(science_bytes(0) >= 1000 && node_nom.packet[2] == 8'h02) && $realtime - start < 8000000.0)
                #100;
            check("product_open", science_bytes(0) >= 1000, "product slice open on the nominal link");
        end
        $fwrite(log_fd, "fault credit 0 %0.3f\n", $realtime);

        // The parity and credit failovers come within the spacing that
        // follows the first failover event, so they leave as one event 0x03
        // when it ends (interface specification, Event).
        check("failovers_in_one_spacing", $realtime - first_fault < EVENT_SPACING_NS - 100000.0,
              $sformatf("credit fault %0.1f us after the first", ($realtime - first_fault) / 1000.0));
        expect_events(2, 1);
        node_nom.withhold = 1'b1;
        wait_active(1, 300000.0);
        node_nom.withhold = 1'b0;
        wait_links("links_back_credit");

        // The product set restarts after the failover, so wait for all eight slices
        wait_intervals(10, 9000000.0);
        #300000;

        // COUNTERS
        read_register(0, 32'h00BC, 3);
        read_register(0, 32'h00C4, 1);
        read_register(0, 32'h00A8, 0);
        read_register(0, 32'h00AC, 0);
        read_register(0, 32'h00A4, -1, 0);
        $fwrite(log_fd, "counter DIAG_DROPPED %0d\n", reply_data_out);
        read_register(0, 32'h00B4, -1, 0);
        check("link_errors_nom", reply_data_out >= 1, $sformatf("LINK_ERRORS_NOM %0d", reply_data_out));
        read_register(0, 32'h00B8, -1, 0);
        check("link_errors_red", reply_data_out >= 1, $sformatf("LINK_ERRORS_RED %0d", reply_data_out));
        read_register(0, 32'h0028, 32'h23, 32'h33);

        // Slices owed at the end still leave, one interval late on this link
        #1500000;
        wait_events("failover_events", 3, 2);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
