// Upset of bit 3 of the nominal token FIFO's write pointer while the FIFO is empty, with only housekeeping on the links.

    initial if (scenario_is("token_upset")) begin
        integer  target, chosen, runs_before, failovers;
        realtime upset_time, back_time;
        open_log();
        power_up();
        write_register(0, 32'h0030, 40);
        start_adc();
        wait_trained(0);
        wait_intervals(2, 3000000.0);

        // ADC CLOCK STOPPED
        // The science packets of the last intervals leave first, so that
        // the links carry housekeeping only at the upset.
        stop_adc();
        begin
            automatic realtime start = $realtime;
            while (!(dut.dsp72_hold && $realtime - start > 1500000.0 && science_bytes(0) == 0 &&
                     science_bytes(1) == 0) && $realtime - start < 4000000.0)
                #1000;
            check("science_drained", dut.dsp72_hold && science_bytes(0) == 0 && science_bytes(1) == 0,
                  "ADC clock stopped and no science packet open");
        end
        wait_links("links_before_upset");

        // UPSET
        // Bit 3 of wr_bin (register 0 of the pointer tap) at a falling edge
        // of the recovered clock, with both pointers equal and crossed.
        target = fault_find("fifo_pointer", "links.nominal.token_fifo");
        check("token_target", target >= 0, "pointer tap of the nominal token FIFO in the registry");
        runs_before = node_nom.runs;
        upset_time = $realtime;
        if (target >= 0) begin
            fault_apply(target, 1, 3, 72'd0, chosen);
            check("token_upset_empty", fault_registry::settled, "token FIFO empty with both pointers crossed");
        end
        $fwrite(log_fd, "token_upset %0.3f target %0d settled %0d\n", upset_time, target, fault_registry::settled);

        // RECOVERY
        // Two housekeeping periods, in which the credit of the nominal link
        // runs out unless the upset is masked, then the link must be in Run,
        // having stayed there or restarted.
        #4500000;
        begin
            automatic realtime start = $realtime;
            while (!(node_nom.is_running() && dut.link_run[0]) && $realtime - start < 1000000.0)
                #1000;
            back_time = $realtime;
            check("token_nominal_run", node_nom.is_running() && dut.link_run[0], $sformatf(
                  "nominal link in Run %0.1f us after the upset, %0d restarts, peer state %0d",
                  (back_time - upset_time) / 1000.0, node_nom.runs - runs_before, node_nom.state));
        end

        // COMMANDS ON THE NOMINAL LINK
        read_register(0, 32'h0000, 32'h52464931);
        read_register(0, 32'h0024, 32'h42);
        write_register(0, 32'h0034, 2);
        read_register(0, 32'h0034, 2);

        // A restart may have failed over once, a masked upset not at all
        command(1, 2, 32'h00BC, 0, 0, -1, 0);
        failovers = reply_status_out == 0 ? reply_data_out : -1;
        check("token_failovers", failovers == 0 || failovers == 1, $sformatf("FAILOVERS %0d", failovers));
        expect_events(failovers < 0 ? 0 : failovers, 0);
        read_register(0, 32'h00C4, 0);
        wait_links("links_after_upset");

        // The link carries the next housekeeping packets and commands
        #2500000;
        read_register(0, 32'h0000, 32'h52464931);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
