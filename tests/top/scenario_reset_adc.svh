// adc reset alone in mid-traffic, with a capture word offered in the first cycle after it.

    initial if (scenario_is("reset_adc")) begin
        open_log();
        power_up();
        start_adc();
        wait_trained(0);
        wait_intervals(3, 3000000.0);

        // Forced on the domain's reset net (white-box). The pins reach it only
        // through the external reset or a loss of the ADC clock, and both also
        // hold the data path.
        #300000;
        $fwrite(log_fd, "expect %0d trained 2\n", segment);
        $fwrite(log_fd, "reset %0.3f adc\n", $realtime);
        force dut.adc_rst = 1'b1;
        #500;
        @(posedge dut.adc_clk_buf);
        check("adc_reset_closed", !dut.capture_ready && !dut.capture_valid,
              $sformatf("in reset: capture ready %0d valid %0d", dut.capture_ready, dut.capture_valid));
        #1;
        release dut.adc_rst;
        $fwrite(log_fd, "adc_splice %0d\n", words_read);
        recapture_words = 0;

        // FIRST CYCLE AFTER THE RELEASE
        // A word offered to the capture FIFO (white-box) finds it closed.
        force dut.capture_valid = 1'b1;
        force dut.capture_data = 24'hA5A5A5;
        @(posedge dut.adc_clk_buf);
        check("adc_first_cycle", !dut.capture_ready, $sformatf("first cycle: capture ready %0d", dut.capture_ready));
        #1;
        release dut.capture_valid;
        release dut.capture_data;

        // The lanes train again and the capture resumes
        read_register(1, 32'h0008, 32'h007, 32'h00F);
        begin
            automatic realtime start = $realtime;
            while (!dut.lanes_trained && $realtime - start < 500000.0)
                #1000;
            check("retrained", dut.lanes_trained, $sformatf("lanes trained again after %0.0f ns", $realtime - start));
        end
        read_register(1, 32'h0008, 32'h00F, 32'h00F);
        wait_intervals(4, 4000000.0);
        wait_events("trained_event_again", 2, 2);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
