// Directed tests F3 and F4 of the protocol models: replies that run out of credit.

    initial if (scenario_is("reply_credit")) begin
        realtime stall_start;
        open_log();

        // Both peers grant one FCT at a time from the start, so neither ever
        // has more than eight N-chars of credit out.
        node_nom.credit_window = 0;
        node_red.credit_window = 0;
        power_up();
        write_register(0, 32'h0030, 100);
        expect_events(0, 2);
        start_adc();
        wait_trained(0);
        wait_intervals(2, 2000000.0);

        // F4, REPLY CUT ON THE ACTIVE LINK
        // Right after a flags packet the nominal link is idle. The peer stops
        // granting at the first byte of the next packet, the reply.
        begin
            automatic integer seen = node_nom.packets_seen;
            automatic realtime start = $realtime;
            while (node_nom.packets_seen == seen && $realtime - start < 1000000.0)
                #100;
        end
        #2000;
        node_nom.withhold_after = 1;
        stall_start = $realtime;
        command_dropped(0, 2, 32'h0000);
        $fwrite(log_fd, "fault reply_credit 0 %0.3f\n", $realtime);
        begin
            automatic realtime start = $realtime;
            while (!dut.reply_dropped && $realtime - start < 300000.0)
                @(posedge dut.tx100_clk);
            check("f4_dropped", dut.reply_dropped && dut.reply_dropped_link == 1'b0,
                  $sformatf("reply discarded %0.0f ns after the command", $realtime - stall_start));
        end
        node_nom.withhold = 1'b0;
        wait_links("links_back_f4");
        check("f4_no_failover", dut.active_link == 1'b0, "nominal link still active");
        wait_intervals(2, 2000000.0);

        // F3, REPLY TO A STARVED LINK
        // The redundant peer has granted eight N-chars and grants nothing more.
        // The command is timed so that the flags packet of the ending interval
        // queues behind the reply.
        wait_intervals(1, 1000000.0);
        #600000;
        node_red.withhold = 1'b1;
        #2000;
        stall_start = $realtime;
        command_dropped(1, 2, 32'h0000);
        $fwrite(log_fd, "fault reply_credit 1 %0.3f\n", $realtime);
        begin
            automatic realtime start = $realtime;
            while (!dut.reply_dropped && $realtime - start < 300000.0)
                @(posedge dut.tx100_clk);
            check("f3_dropped", dut.reply_dropped && dut.reply_dropped_link == 1'b1,
                  $sformatf("reply discarded %0.0f ns after the command", $realtime - stall_start));
            check("f3_within_timeout", $realtime - stall_start < 100000.0 + 20000.0,
                  "discarded within CREDIT_TIMEOUT of the stall");
        end
        begin
            automatic integer seen = node_nom.packets_seen;
            automatic realtime start = $realtime;
            while (node_nom.packets_seen == seen && $realtime - start < 100000.0)
                #100;
            $fwrite(log_fd, "note first nominal packet %0.0f ns after the discard\n", $realtime - start);
        end
        #100000;
        check("f3_red_down", !dut.link_run[1], "redundant link not back in Run while credit is withheld");
        wait_intervals(2, 2000000.0);
        read_register(0, 32'h00C4, 2);
        read_register(0, 32'h00BC, 0);
        node_red.withhold = 1'b0;
        wait_links("links_back_f3");
        read_register(1, 32'h0000, 32'h52464931);
        wait_events("discard_events", 5, 2);
        #100000;

        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
