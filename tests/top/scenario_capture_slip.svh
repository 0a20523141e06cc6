// Capture FIFO slips in mid-frame: one word lost on the write side, and later one word read twice.

    // The FIFO's write valid is forced low for one adc cycle in which it is
    // ready (white-box), so the capture takes the word as written and does
    // not pulse its overflow. The net is the capture's output register, which
    // keeps a forced value after the release until its next assignment, so
    // it is forced to 1, the value it holds while capturing, before the release.
    task automatic lose_capture_word(output longint sample);
        do @(negedge dut.adc_clk_buf); while (!(dut.capture_valid && dut.capture_ready));
        sample = capture_words;
        force dut.capture_valid = 1'b0;
        @(negedge dut.adc_clk_buf);
        force dut.capture_valid = 1'b1;
        #1;
        release dut.capture_valid;
        @(negedge dut.adc_clk_buf);
        check("slip_lost_made", capture_words == sample + 1,
              $sformatf("word %0d not written, %0d words written in the next cycle", sample, capture_words - sample));
        words_lost = words_lost + 1;
        $fwrite(log_fd, "capture_slip lost %0d %0.3f\n", sample, $realtime);
    endtask

    // The FIFO's read ready is forced low for one dsp96 cycle with a word
    // at its output (white-box). The front end has no ready and takes the
    // word, while the read pointer stays, so the same word comes again.
    task automatic repeat_capture_word(output longint sample);
        automatic bit [23:0] word;
        do @(negedge dut.dsp96_clk); while (!dut.sample_valid);
        sample = words_read + words_lost;
        word = dut.sample_data;
        force dut.sample_ready = 1'b0;
        @(negedge dut.dsp96_clk);
        release dut.sample_ready;
        check("slip_repeat_made", dut.sample_valid && dut.sample_data == word,
              $sformatf("word %06x of sample %0d offered again: valid %0d data %06x", word, sample,
                        dut.sample_valid, dut.sample_data));
        $fwrite(log_fd, "capture_slip repeated %0d %0.3f\n", sample, $realtime);
    endtask

    // Frame numbers of the sequencer count the FFT's frame starts. The frame
    // that holds a slip comes out as no frame of its own, so after each slip
    // the ADC's frame number runs one ahead of that count.
    initial if (scenario_is("capture_slip")) begin
        automatic integer first;
        automatic integer skipped = 0;
        automatic longint sample;
        open_log();
        power_up();
        start_adc();
        wait_trained(0);
        wait_intervals(3, 3000000.0);
        write_register(0, 32'h00FC, 0);
        read_register(0, 32'h00B0, 0);
        read_register(0, 32'h00C0, 0);

        // LOST WORD
        // Near sample 1,000 of frame 8 of an interval, so that every frame
        // that may be marked lies inside that interval.
        wait_interval_start(first);
        wait_sample((first + 8) * 2048 + 1000);
        lose_capture_word(sample);
        expect_frame_marks("slip_lost_placed", first, sample);
        skipped = skipped + 1;
        wait_intervals(2, 2000000.0);
        read_register(0, 32'h00B0, 1);
        read_register(0, 32'h00C0, 1);

        // REPEATED WORD
        wait_interval_start(first);
        wait_sample((first + skipped + 8) * 2048 + 1000);
        repeat_capture_word(sample);
        expect_frame_marks("slip_repeat_placed", first, sample - skipped * 2048);
        wait_intervals(2, 2000000.0);
        read_register(0, 32'h00B0, 2);
        read_register(0, 32'h00C0, 2);
        read_register(0, 32'h009C, 0);
        read_register(0, 32'h00A0, 0);

        // products of long integrations 0 and 1, the first holding both
        // marked intervals and the second wholly after them
        wait_intervals(26 - intervals_started, 18000000.0);
        #300000;
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
