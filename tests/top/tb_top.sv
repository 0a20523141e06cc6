// Top-level testbench of rfi_top: ADC model, two SpaceWire nodes, command scenario and logs.
`timescale 1ns / 1ps

// Fault campaign taps, bound into the design
`include "../faults/fault_taps.sv"

module tb_top;

    // CLOCK AND PINS
    reg osc25 = 1'b0;
    reg ext_reset_n = 1'b0;

    always #20.0 osc25 = ~osc25;

    wire       adc_clk, adc_frame;
    wire [5:0] adc_data_h, adc_data_v;
    wire       adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, adc_reset, adc_powerdown;
    wire       hk_spi_sclk, hk_spi_mosi, hk_spi_cs_n;
    wire [3:0] status;
    wire       wdog_kick, reboot_request, image_fallback;
    wire       nom_to_dut_d, nom_to_dut_s, nom_from_dut_d, nom_from_dut_s;
    wire       red_to_dut_d, red_to_dut_s, red_from_dut_d, red_from_dut_s;

    rfi_top dut (
        .adc_clk(adc_clk), .adc_frame(adc_frame), .adc_data_h(adc_data_h), .adc_data_v(adc_data_v),
        .spw_nom_din(nom_to_dut_d), .spw_nom_sin(nom_to_dut_s),
        .spw_nom_dout(nom_from_dut_d), .spw_nom_sout(nom_from_dut_s),
        .spw_red_din(red_to_dut_d), .spw_red_sin(red_to_dut_s),
        .spw_red_dout(red_from_dut_d), .spw_red_sout(red_from_dut_s),
        .osc25(osc25),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_miso(1'b0),
        .adc_spi_cs_n(adc_spi_cs_n), .adc_reset(adc_reset), .adc_powerdown(adc_powerdown),
        .hk_spi_sclk(hk_spi_sclk), .hk_spi_mosi(hk_spi_mosi), .hk_spi_miso(1'b1), .hk_spi_cs_n(hk_spi_cs_n),
        .status(status), .ext_reset_n(ext_reset_n), .wdog_kick(wdog_kick),
        .reboot_request(reboot_request), .image_fallback(image_fallback)
    );

    adc_model adc (
        .clk(adc_clk), .frame(adc_frame), .data_h(adc_data_h), .data_v(adc_data_v),
        .spi_sclk(adc_spi_sclk), .spi_mosi(adc_spi_mosi), .spi_cs_n(adc_spi_cs_n), .reset(adc_reset)
    );

    spw_node #(.LINK(0), .RUN_BIT(20.0)) node_nom (
        .din(nom_from_dut_d), .sin(nom_from_dut_s), .dout(nom_to_dut_d), .sout(nom_to_dut_s)
    );

    spw_node #(.LINK(1), .RUN_BIT(32.0)) node_red (
        .din(red_from_dut_d), .sin(red_from_dut_s), .dout(red_to_dut_d), .sout(red_to_dut_s)
    );

    // RUN ARGUMENTS
    // +scenario=NAME selects the scenario body, +case_dir=DIR the expanded
    // case, +log=FILE the log and +time_limit=NS the simulation time limit.
    function automatic string plus_string(input string name, input string fallback);
        string value;
        if ($value$plusargs({name, "=%s"}, value)) return value;
        return fallback;
    endfunction

    function automatic string case_file(input string name);
        return {plus_string("case_dir", "."), "/", name};
    endfunction

    function automatic bit scenario_is(input string name);
        return plus_string("scenario", "default") == name;
    endfunction

    // LOG
    integer log_fd;
    integer segment = 0;
    integer checks_failed = 0;

    task automatic check(input string name, input bit ok, input string detail);
        $fwrite(log_fd, "check %s %s %0.3f %s\n", name, ok ? "pass" : "fail", $realtime, detail);
        if (!ok) checks_failed = checks_failed + 1;
    endtask

    // ALIGNMENT PROBES
    // White-box and used only to align the model: the first words written
    // into the capture FIFO, and the FFT frame at which the sequencer starts
    // each interval (below the diagnostic probes).
    integer capture_words = 0;
    bit     capture_open  = 1'b0;

    always @(posedge dut.adc_clk_buf) begin
        if (dut.dsp96_hold) begin
            capture_open = 1'b0;
        end else if (dut.capture_valid && dut.capture_ready) begin
            if (!capture_open) begin
                capture_open  = 1'b1;
                capture_words = 0;
                $fwrite(log_fd, "capture_start %0d %0.3f %0d\n", segment, $realtime, adc.cycle);
            end
            if (capture_words < 4096)
                $fwrite(log_fd, "cap %0d %06x\n", adc.cycle, dut.capture_data);
            capture_words = capture_words + 1;
        end
    end

    // DIAGNOSTIC PROBES
    // White-box lines that locate a failure; the checker counts none of them.

    // Long runs build with NO_DIAGNOSTIC_PROBES, which leaves out the probes
    // that act on every sample and keeps the frame count for alignment.
`ifndef NO_DIAGNOSTIC_PROBES
    // capture FIFO read side, frame sums
    integer read_count = 0;
    longint read_sum_h = 0, read_sum_v = 0;

    always @(posedge dut.dsp96_clk) begin
        if (dut.dsp96_hold) begin
            read_count = 0;
            read_sum_h = 0;
            read_sum_v = 0;
        end else if (dut.sample_valid && dut.sample_ready) begin
            read_sum_h = read_sum_h + longint'($signed(dut.sample_data[23:12]));
            read_sum_v = read_sum_v + longint'($signed(dut.sample_data[11:0]));
            read_count = read_count + 1;
            if (read_count % 2048 == 0) begin
                $fwrite(log_fd, "frame_sum %0d %0d %0d %0.3f\n", read_count / 2048 - 1, read_sum_h, read_sum_v, $realtime);
                read_sum_h = 0;
                read_sum_v = 0;
            end
        end
    end
`endif

    always @(posedge dut.adc_clk_buf)
        if (dut.capture_overflow || dut.frame_error || dut.train_failed)
            $fwrite(log_fd, "capture_error %0.3f %0d %0d %0d\n", $realtime, dut.capture_overflow, dut.frame_error,
                    dut.train_failed);

    // FFT outputs, frame sums
    // The frame-start words accepted by the spectrum FIFO are queued with
    // their FFT frame number, so the sequencer's interval start can be tied
    // to a frame even when the FIFO dropped words.
    longint spectrum_sum [0:3];
    integer spectrum_frame = -1, spectrum_words = 0;
    integer dump_frame = -1, dumps = 0;
    integer frame_queue [$];
    integer s0_frame = -1;

`ifdef NO_DIAGNOSTIC_PROBES
    always @(posedge dut.dsp96_clk) begin
        if (dut.dsp96_hold) begin
            spectrum_frame = -1;
            frame_queue.delete();
        end else if (dut.fft_h_valid && dut.fft_h_frame_start) begin
            spectrum_frame = spectrum_frame + 1;
            if (dut.spectrum_wr_ready)
                frame_queue.push_back(spectrum_frame);
        end
    end

    always @(posedge dut.dsp96_clk)
        if (!dut.dsp96_hold && dut.fft_h_valid && !dut.spectrum_wr_ready)
            $fwrite(log_fd, "spectrum_full %0.3f\n", $realtime);
`else
    always @(posedge dut.dsp96_clk) begin
        if (dut.dsp96_hold) begin
            spectrum_frame = -1;
            frame_queue.delete();
        end else if (dut.fft_h_valid) begin
            if (dut.fft_h_frame_start) begin
                if (spectrum_frame >= 0)
                    $fwrite(log_fd, "spectrum_sum %0d %0d %0d %0d %0d %0d %0d\n", spectrum_frame, spectrum_words,
                            spectrum_sum[0], spectrum_sum[1], spectrum_sum[2], spectrum_sum[3], dut.spectrum_wr_ready);
                spectrum_frame = spectrum_frame + 1;
                spectrum_words = 0;
                for (int i = 0; i < 4; i++) spectrum_sum[i] = 0;
            end
            if (dut.fft_h_frame_start && dut.spectrum_wr_ready)
                frame_queue.push_back(spectrum_frame);
            if (spectrum_frame == dump_frame)
                $fwrite(log_fd, "spectrum_word %0d %0d %05x %05x %05x %05x\n", spectrum_frame, dut.fft_h_bin,
                        dut.fft_h_re, dut.fft_h_im, dut.fft_v_re, dut.fft_v_im);
            spectrum_sum[0] = spectrum_sum[0] + longint'($signed(dut.fft_h_re)) * (dut.fft_h_bin + 1);
            spectrum_sum[1] = spectrum_sum[1] + longint'($signed(dut.fft_h_im)) * (dut.fft_h_bin + 1);
            spectrum_sum[2] = spectrum_sum[2] + longint'($signed(dut.fft_v_re)) * (dut.fft_h_bin + 1);
            spectrum_sum[3] = spectrum_sum[3] + longint'($signed(dut.fft_v_im)) * (dut.fft_h_bin + 1);
            spectrum_words = spectrum_words + 1;
            if (!dut.spectrum_wr_ready)
                $fwrite(log_fd, "spectrum_full %0.3f\n", $realtime);
        end
    end

    // capture FIFO read gaps
    bit reading = 1'b0;

    always @(posedge dut.dsp96_clk) begin
        if (dut.dsp96_hold)
            reading = 1'b0;
        else if (dut.sample_valid)
            reading = 1'b1;
        else if (reading) begin
            $fwrite(log_fd, "read_gap %0d %0.3f\n", read_count, $realtime);
            if (dumps < 2 && dump_frame < read_count / 2048) begin
                dump_frame = read_count / 2048;
                dumps = dumps + 1;
            end
        end
    end

    // clock edges, FIFO room and link state every 20 us
    integer edges_adc = 0, edges_dsp96 = 0, edges_dsp72 = 0, edges_tx100 = 0;

    always @(posedge dut.adc_clk_buf) edges_adc = edges_adc + 1;
    always @(posedge dut.dsp96_clk) edges_dsp96 = edges_dsp96 + 1;
    always @(posedge dut.dsp72_clk) edges_dsp72 = edges_dsp72 + 1;
    always @(posedge dut.tx100_clk) edges_tx100 = edges_tx100 + 1;

    always begin
        #20000;
        $fwrite(log_fd, "clock_edges %0.3f %0d %0d %0d %0d %0d %0d free %0d %0d rx %b %b run %b active %0d\n",
                $realtime, edges_adc, edges_dsp96, edges_dsp72, edges_tx100, dut.dsp96_hold, dut.dsp72_hold,
                dut.sci_wr_free, dut.ctl_wr_free, dut.rx_valid, dut.rx_ready, dut.link_run, dut.active_link);
        edges_adc = 0;
        edges_dsp96 = 0;
        edges_dsp72 = 0;
        edges_tx100 = 0;
    end
`endif

    // FFT_SHIFT changes
    // The first output frame with another shift than the frame before must
    // carry the tap-change mark. The shift is read from the record that
    // travels with the frame through the FFT (white-box), and the frames
    // are numbered as in the spectrum probe.
    integer    shift_frame = -1;
    bit [10:0] head_shift, last_shift;
    bit        shift_known = 1'b0;

    always @(posedge dut.dsp96_clk)
        if (dut.fft_h.last_head)
            head_shift <= dut.fft_h.c11[10:0];

    always @(posedge dut.dsp96_clk) begin
        if (dut.fft_reset)
            shift_known = 1'b0;
        if (dut.dsp96_hold)
            shift_frame = -1;
        else if (dut.fft_h_valid && dut.fft_h_frame_start) begin
            shift_frame = shift_frame + 1;
            if (shift_known && head_shift != last_shift)
                $fwrite(log_fd, "window_frames tap_change %0d %0d\n", shift_frame, shift_frame);
            last_shift = head_shift;
            shift_known = 1'b1;
        end
    end

    // failover and link loss
    integer settings_seen = 0;

    always @(posedge dut.tx100_clk)
        if (dut.tx100_rst) settings_seen = 0;
        else if (dut.settings_cross.settings_valid) settings_seen = settings_seen + 1;

    always @(posedge dut.tx100_clk)
        if (dut.failover)
            $fwrite(log_fd, "failover_probe %0.3f active %0d link_run %b link_timeout %0d credit_timeout %0d settings_seen %0d\n",
                    $realtime, dut.active_link, dut.link_run, dut.link_timeout_tx, dut.credit_timeout_tx,
                    settings_seen);

    bit lost_seen = 1'b0;

    always @(posedge dut.tx100_clk)
        if (dut.links.manager.lost != lost_seen) begin
            lost_seen = dut.links.manager.lost;
            $fwrite(log_fd, "lost_probe %0.3f lost %0d link_run %b link_timeout %0d settings_seen %0d\n", $realtime,
                    lost_seen, dut.link_run, dut.link_timeout_tx, settings_seen);
        end

    // packets into and out of ctrl25
    always @(posedge osc25)
        for (int link = 0; link < 2; link++)
            if (dut.rx_valid[link] && dut.rx_ready[link] && dut.rx_end[link])
                $fwrite(log_fd, "rx_ctrl %0d %0.3f end %0d\n", link, $realtime, dut.rx_error[link]);

    always @(posedge osc25)
        if (dut.ctl_wr_valid && dut.ctl_wr_end)
            $fwrite(log_fd, "ctl_write %0.3f tag %0d\n", $realtime, dut.ctl_wr_tag);

    always @(posedge dut.tx100_clk)
        if (dut.reply_dropped)
            $fwrite(log_fd, "reply_dropped %0.3f link %0d serial %0d\n", $realtime, dut.reply_dropped_link,
                    dut.reply_dropped_sequence);

    // interval starts (alignment)
    integer frames_seen = 0;
    integer intervals_started = 0;

    always @(posedge dut.dsp72_clk) begin
        if (dut.spectrum_valid && dut.spectrum_ready && dut.spectrum_word[84])
            s0_frame <= frame_queue.size() > 0 ? frame_queue.pop_front() : -1;
        if (dut.dsp72_hold) begin
            frames_seen = 0;
            frame_queue.delete();
        end else if (dut.dsp72.seq_step && dut.dsp72.s0_frame_start) begin
            if (dut.dsp72.record_start) begin
                $fwrite(log_fd, "interval %0d %0.3f %0d %0d %0d %0d %0d %0d\n", segment, $realtime, s0_frame,
                        dut.dsp72.interval_count, dut.dsp72.long_count, dut.dsp72.long_new, dut.dsp72.cfg_frames,
                        frames_seen);
                intervals_started = intervals_started + 1;
            end
            frames_seen = frames_seen + 1;
        end
    end

    // settings latched at each interval start (checked against the commits)
    always @(posedge dut.dsp72_clk)
        if (!dut.dsp72_hold && dut.dsp72.seq_step && dut.dsp72.s0_frame_start && dut.dsp72.record_start)
            $fwrite(log_fd, "interval_set %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", segment, dut.dsp72.interval_count,
                    dut.dsp72.cfg_frames, dut.dsp72.cfg_long, dut.dsp72.cfg_sk_lo, dut.dsp72.cfg_sk_hi,
                    dut.dsp72.cfg_sk_lo0, dut.dsp72.cfg_sk_hi0, dut.dsp72.cfg_power_h, dut.dsp72.cfg_power_v);

    // COMMANDS
    integer sequence_number = 1;
    bit [7:0] node_address = 8'hFE;

    function automatic bit [15:0] crc16(input bit [7:0] bytes [0:11]);
        automatic bit [15:0] value = 16'hFFFF;
        for (int i = 0; i < 12; i++) begin
            value = value ^ {bytes[i], 8'h00};
            for (int b = 0; b < 8; b++)
                value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
        end
        return value;
    endfunction

    task automatic push_command(input integer link, input integer serial, input integer op,
                                input integer address, input integer data);
        automatic bit [7:0] bytes [0:11];
        automatic bit [15:0] crc;
        bytes[0]  = node_address;
        bytes[1]  = 8'hF1;
        bytes[2]  = 8'h80;
        bytes[3]  = op[7:0];
        bytes[4]  = serial[15:8];
        bytes[5]  = serial[7:0];
        bytes[6]  = address[15:8];
        bytes[7]  = address[7:0];
        bytes[8]  = data[31:24];
        bytes[9]  = data[23:16];
        bytes[10] = data[15:8];
        bytes[11] = data[7:0];
        crc = crc16(bytes);
        for (int i = 0; i < 12; i++)
            if (link == 0) node_nom.push({24'd0, bytes[i]}); else node_red.push({24'd0, bytes[i]});
        if (link == 0) begin
            node_nom.push(crc[15:8]); node_nom.push(crc[7:0]); node_nom.push(256);
        end else begin
            node_red.push(crc[15:8]); node_red.push(crc[7:0]); node_red.push(256);
        end
    endtask

    // Sends one command and waits for its reply. The expectation is logged
    // for the checker, which compares the whole reply packet; expect_data of
    // -1 accepts any value, and mask selects the bits compared.
    integer reply_status_out, reply_data_out;
    real    reply_timeout = 200000.0;         // ns; a reply waits behind the packet in transmission

    task automatic command(input integer link, input integer op, input integer address, input integer data,
                           input integer expect_status, input longint expect_data, input integer mask,
                           input integer sequence_override = -1);
        automatic integer serial = sequence_override >= 0 ? sequence_override : sequence_number;
        automatic realtime start;
        if (sequence_override < 0) sequence_number = sequence_number + 1;
        if (link == 0) node_nom.reply_seen[serial] = 1'b0; else node_red.reply_seen[serial] = 1'b0;
        $fwrite(log_fd, "cmd %0d %0.3f %0d %0d %0d %0d %0d %0d %0d\n", link, $realtime, serial, op, address,
                data, expect_status, expect_data, mask);
        push_command(link, serial, op, address, data);
        start = $realtime;
        while ((link == 0 ? !node_nom.reply_seen[serial] : !node_red.reply_seen[serial])
               && $realtime - start < reply_timeout)
            #100;
        if (link == 0 ? node_nom.reply_seen[serial] : node_red.reply_seen[serial]) begin
            reply_status_out = link == 0 ? node_nom.reply_status[serial] : node_red.reply_status[serial];
            reply_data_out   = link == 0 ? node_nom.reply_data[serial] : node_red.reply_data[serial];
        end else begin
            reply_status_out = -1;
            reply_data_out   = 0;
            $fwrite(log_fd, "note no reply to %0d: node %0d state %0d credit %0d queue %0d granted %0d\n", serial,
                    link, link == 0 ? node_nom.state : node_red.state,
                    link == 0 ? node_nom.tx_credit : node_red.tx_credit,
                    link == 0 ? node_nom.queue_tail - node_nom.queue_head : node_red.queue_tail - node_red.queue_head,
                    link == 0 ? node_nom.granted : node_red.granted);
        end
    endtask

    task automatic read_register(input integer link, input integer address, input longint expect_data,
                                 input integer mask = 32'hFFFFFFFF);
        command(link, 2, address, 0, 0, expect_data, mask);
    endtask

    task automatic write_register(input integer link, input integer address, input integer data,
                                  input integer expect_status = 0);
        command(link, 1, address, data, expect_status, expect_status == 0 ? data : -1, 32'hFFFFFFFF);
    endtask

    // CONFIGURATION
    reg [47:0] settings [0:31];
    integer    settings_count = 0;

    reg [47:0] defaults [0:31];
    integer    defaults_count = 0;

    initial begin
        $readmemh(case_file("registers.hex"), settings);
        while (settings[settings_count][47:32] != 16'hFFFF) settings_count = settings_count + 1;
        $readmemh(case_file("defaults.hex"), defaults);
        while (defaults[defaults_count][47:32] != 16'hFFFF) defaults_count = defaults_count + 1;
    end

    task automatic wait_links(input string name);
        automatic realtime start = $realtime;
        while (!(node_nom.is_running() && node_red.is_running()) && $realtime - start < 400000.0)
            #1000;
        check(name, node_nom.is_running() && node_red.is_running(),
              $sformatf("nominal %0d redundant %0d", node_nom.state, node_red.state));
    endtask

    task automatic configure();
        // defaults after reset
        read_register(0, 32'h0000, 32'h52464931);
        for (int i = 0; i < defaults_count; i++)
            read_register(0, defaults[i][47:32], defaults[i][31:0]);
        read_register(0, 32'h0028, 32'h3, 32'h33);

        // register rules
        write_register(0, 32'h0100, 7, 3);
        write_register(0, 32'h0100, 513, 3);
        write_register(0, 32'h0104, 2048, 3);
        write_register(0, 32'h0180, 32, 2);
        write_register(0, 32'h0000, 1, 2);
        command(0, 2, 32'h0102, 0, 1, -1, 0);
        command(0, 2, 32'h0300, 0, 1, -1, 0);

        // destination address and the science set
        write_register(0, 32'h0024, 32'h42);
        for (int i = 0; i < settings_count; i++)
            write_register(0, settings[i][47:32], settings[i][31:0]);
        read_register(0, 32'h0100, settings[0][31:0]);
        read_register(0, 32'h0180, 384);
        write_register(0, 32'h0130, 1);

        // commit lands in both domains
        for (int i = 0; i < 40; i++) begin
            read_register(0, 32'h0130, -1, 0);
            if (reply_status_out == 0 && (reply_data_out & 1) == 0) break;
            #2000;
        end
        check("commit_done", reply_status_out == 0 && (reply_data_out & 1) == 0,
              $sformatf("COMMIT reads %0d", reply_data_out));

        // committed set reads back
        for (int i = 0; i < settings_count; i++)
            read_register(0, settings[i][47:32] + 32'h80, settings[i][31:0]);

        // housekeeping period, replay on the other link, reply per link
        write_register(0, 32'h0034, 2);
        command(1, 1, 32'h0034, 3, 0, 2, 32'hFFFFFFFF, sequence_number - 1);
        read_register(0, 32'h0034, 2);
        read_register(1, 32'h0000, 32'h52464931);
        read_register(1, 32'h0024, 32'h42);
    endtask

    // TIME-CODES AND CREDIT STALLS
    bit timecodes_on = 1'b0;
    integer timecode_nom = 0, timecode_red = 40;

    always begin
        #97000;
        if (timecodes_on && node_nom.is_running()) begin
            node_nom.send_timecode(timecode_nom);
            timecode_nom = (timecode_nom + 1) % 64;
        end
    end

    always begin
        #131000;
        if (timecodes_on && node_red.is_running()) begin
            node_red.send_timecode(timecode_red);
            timecode_red = (timecode_red + 5) % 64;
        end
    end

    task automatic stall(input real length);
        $fwrite(log_fd, "stall 0 %0.3f %0.3f\n", $realtime, length);
        node_nom.withhold = 1'b1;
        #(length);
        node_nom.withhold = 1'b0;
    endtask

    // TAP UPSET AND UPLOAD (review case R4)
    // A one-bit upset is deposited in the H tap RAM (white-box), and the
    // upload of the same word is sent once the scrub has found the error,
    // so the upload meets a queued scrub write-back of the old taps.
    reg [151:0] upload_word [0:0];
    bit         upload_case = 1'b0;

    initial begin
        automatic integer probe = $fopen(case_file("upload.hex"), "r");
        if (probe != 0) begin
            $fclose(probe);
            $readmemh(case_file("upload.hex"), upload_word);
            upload_case = 1'b1;
        end
    end

    task automatic tap_upset_and_upload();
        automatic integer   address = upload_word[0][151:136];
        automatic bit [63:0] data   = upload_word[0][135:72];
        automatic bit [71:0] code   = upload_word[0][71:0];
        automatic realtime  start;
        automatic bit       seen = 1'b0;
        $fwrite(log_fd, "tap_upset %0.3f word %0d before %018x\n", $realtime, address,
                dut.front_end.bank_h.ram.memory[address]);
        write_register(0, 32'h004C, 32'h100);
        write_register(0, 32'h0040, address);
        write_register(0, 32'h0044, data[31:0]);
        write_register(0, 32'h0048, data[63:32]);
        dut.front_end.bank_h.ram.memory[address] = dut.front_end.bank_h.ram.memory[address] ^ 72'h20;
        start = $realtime;
        while (!seen && $realtime - start < 200000.0) begin
            @(posedge dut.dsp96_clk);
            seen = dut.front_end.bank_h.scrub_pending &&
                   ((dut.front_end.bank_h.scrub_request_a && dut.front_end.bank_h.error_address_a == address) ||
                    (dut.front_end.bank_h.scrub_request_b && dut.front_end.bank_h.error_address_b == address));
        end
        check("tap_scrub_request", seen, $sformatf("scrub of word %0d requested after the upset", address));
        $fwrite(log_fd, "tap_scrub_request %0.3f\n", $realtime);
        write_register(0, 32'h004C, 32'h103);
        #300000;
        write_register(0, 32'h004C, 32'h000);
        #100000;
        check("tap_word_h", dut.front_end.bank_h.ram.memory[address] == code,
              $sformatf("H word %0d is %018x, uploaded %018x", address, dut.front_end.bank_h.ram.memory[address], code));
        check("tap_word_v", dut.front_end.bank_v.ram.memory[address] == code,
              $sformatf("V word %0d is %018x, uploaded %018x", address, dut.front_end.bank_v.ram.memory[address], code));
        read_register(0, 32'h0084, 0);
    endtask

    // SCENARIO STEPS
    task automatic start_adc();
        adc.clock_on = 1'b1;
        $fwrite(log_fd, "adc_clock %0.3f 1\n", $realtime);
    endtask

    // The checker expects one event 0x01 for each stop logged here.
    task automatic stop_adc();
        adc.clock_on = 1'b0;
        $fwrite(log_fd, "adc_clock %0.3f 0\n", $realtime);
        $fwrite(log_fd, "expect_event 1 0\n");
    endtask

    // Interval marks expected from a disturbance at the front end. Intervals
    // whose frames may have been computed between may_start and may_end can
    // carry the mark, and those with a frame computed between must_start and
    // must_end must carry it (times in ns).
    task automatic expect_marks(input string kind, input real may_start, input real must_start,
                                input real must_end, input real may_end);
        $fwrite(log_fd, "window %s %0.3f %0.3f %0.3f %0.3f\n", kind, may_start, must_start, must_end, may_end);
    endtask

    // Uploads one tap word to the channels given (bit 0 H, bit 1 V) with
    // the upload-active bit held for active_ns, and logs the tap-change
    // window. The word lands in both RAMs before the bit is cleared.
    task automatic upload_tap_word(input integer address, input bit [63:0] data, input integer channels,
                                   input real active_ns);
        automatic realtime on_sent = $realtime;
        automatic realtime on_done, off_sent;
        write_register(0, 32'h004C, 32'h100);
        on_done = $realtime;
        write_register(0, 32'h0040, address);
        write_register(0, 32'h0044, data[31:0]);
        write_register(0, 32'h0048, data[63:32]);
        write_register(0, 32'h004C, 32'h100 | channels);
        $fwrite(log_fd, "tap_upload %0.3f word %0d channels %0d\n", $realtime, address, channels);
        while ($realtime - on_done < active_ns) #1000;
        off_sent = $realtime;
        write_register(0, 32'h004C, 32'h000);
        expect_marks("tap_change", on_sent, on_done, off_sent, $realtime);
    endtask

    task automatic wait_intervals(input integer count, input real limit);
        automatic realtime start = $realtime;
        automatic integer target = intervals_started + count;
        while (intervals_started < target && $realtime - start < limit)
            #10000;
        check($sformatf("intervals_%0d", segment), intervals_started >= target,
              $sformatf("%0d of %0d intervals started", intervals_started, target));
    endtask

    // EVENT SPACING
    // An event follows the one before of its code by at least 8.192 ms
    // (interface specification, Event), so a wait for an event allows that
    // much beyond the time of its cause.
    localparam real EVENT_SPACING_NS = 8192000.0;

    task automatic wait_events(input string name, input integer code, input integer count);
        automatic realtime start = $realtime;
        while (node_nom.event_seen[code] + node_red.event_seen[code] < count &&
               $realtime - start < EVENT_SPACING_NS + 1000000.0)
            #1000;
        check(name, node_nom.event_seen[code] + node_red.event_seen[code] >= count,
              $sformatf("%0d events 0x%02x, %0d expected, %0.1f us after the wait began",
                        node_nom.event_seen[code] + node_red.event_seen[code], code, count,
                        ($realtime - start) / 1000.0));
    endtask

    task automatic wait_trained(input integer events_before);
        automatic realtime start = $realtime;
        while (node_nom.event_seen[2] + node_red.event_seen[2] <= events_before &&
               $realtime - start < EVENT_SPACING_NS + 1000000.0)
            #1000;
        check($sformatf("trained_event_%0d", segment), node_nom.event_seen[2] + node_red.event_seen[2] > events_before,
              "event ADC clock returned, lanes trained");
    endtask

    task automatic open_log();
        log_fd = $fopen(plus_string("log", "sim.log"), "w");
        node_nom.log_fd = log_fd;
        node_red.log_fd = log_fd;
        adc.log_fd      = log_fd;
    endtask

    task automatic finish_run();
        $fwrite(log_fd, "end %0.3f\n", $realtime);
        $fclose(log_fd);
        $finish;
    endtask

    // Time limit of the whole run
    initial begin
        automatic longint limit = 40000000;
        void'($value$plusargs("time_limit=%d", limit));
        #(limit * 1.0ns);
        $fwrite(log_fd, "check time_limit fail %0.3f simulation time limit reached\n", $realtime);
        finish_run();
    end

    // POWER-UP OF THE SHORTER SCENARIOS
    task automatic power_up();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        node_nom.drop_on_error = 1'b1;
        node_red.drop_on_error = 1'b1;
        node_nom.null_first = 1'b1;
        node_red.null_first = 1'b1;

        // A reply waits while a diagnostic slice of up to 0.7 ms goes out
        reply_timeout = 1000000.0;
        #1000;
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
    endtask

    // ACTIVE LINK AND RESET PROBES
    // White-box. Every change of the active link is logged, so the checker
    // knows which link must carry the science packets after a failover, a
    // host select or a tx100 reset.
    bit active_seen = 1'b0;

    always @(posedge dut.tx100_clk)
        if (dut.active_link !== active_seen) begin
            active_seen = dut.active_link;
            $fwrite(log_fd, "active_change %0.3f %0d\n", $realtime, active_seen);
        end

    always @(posedge dut.tx100_clk)
        if (|dut.link_error)
            $fwrite(log_fd, "link_error_probe %0.3f %b state %0d %0d\n", $realtime, dut.link_error, dut.state_nom,
                    dut.state_red);

    always @(posedge dut.dsp72_clk)
        if (dut.failover72)
            $fwrite(log_fd, "restart_probe %0.3f products left %0d set %0d\n", $realtime, dut.science.product_left,
                    dut.science.product_set);

    // Standby Stokes sweep against the long-integration swap and against
    // formatter reads of the same word (white-box), for directed tests F12
    // and F13, which the products of later long integrations then check.
    integer sweep_at_swap = 0, sweep_read_meets = 0;

    always @(posedge dut.dsp72_clk) begin
        if (dut.dsp72.long_swap && |dut.dsp72.sw_valid) begin
            sweep_at_swap = sweep_at_swap + 1;
            $fwrite(log_fd, "sweep_at_swap %0.3f stages %b\n", $realtime, dut.dsp72.sw_valid);
        end
        if (dut.dsp72.fq_stokes && dut.dsp72.sw_valid[5] && dut.dsp72.fq_addr == dut.dsp72.sw_bin5) begin
            sweep_read_meets = sweep_read_meets + 1;
            $fwrite(log_fd, "sweep_read_meet %0.3f bin %0d\n", $realtime, dut.dsp72.fq_addr);
        end
    end

    // Words the front end has read since the data path left hold, and the
    // first words written into the capture FIFO after an adc reset alone,
    // so the checker can splice the two sample streams.
    longint words_read = 0;
    integer recapture_words = -1;             // -1 until an adc reset arms it

    always @(posedge dut.dsp96_clk)
        if (dut.dsp96_hold) words_read = 0;
        else if (dut.sample_valid && dut.sample_ready) words_read = words_read + 1;

    always @(posedge dut.adc_clk_buf)
        if (recapture_words >= 0 && recapture_words < 4096 && dut.capture_valid && dut.capture_ready) begin
            $fwrite(log_fd, "recap %0d %06x\n", adc.cycle, dut.capture_data);
            recapture_words = recapture_words + 1;
        end

    // Operations of the retiring bank still in the moment pipeline when an
    // interval-ending frame start issues (white-box).
    integer swaps = 0, swaps_in_flight = 0, swaps_same_bank = 0;
    bit     swap_bank = 1'b0;

    always @(posedge dut.dsp72_clk)
        if (dut.dsp72.seq_step && dut.dsp72.s0_frame_start && dut.dsp72.record_start) begin
            automatic integer old = $countones(dut.dsp72.e_valid & ~(dut.dsp72.e_bank ^ {9{~dut.dsp72.issue_bank}}));
            $fwrite(log_fd, "swap_flight %0.3f %0d %0d %0d\n", $realtime, old, $countones(dut.dsp72.e_valid),
                    dut.dsp72.issue_bank);
            if (swaps > 0 && dut.dsp72.issue_bank == swap_bank) swaps_same_bank = swaps_same_bank + 1;
            if (old > 0) swaps_in_flight = swaps_in_flight + 1;
            swap_bank = dut.dsp72.issue_bank;
            swaps = swaps + 1;
        end

    // LINK FAULTS AND RESETS
    // Bytes of the science packet (type 1 to 3) that the node of a link is
    // receiving, 0 while none is open.
    function automatic integer science_bytes(input integer link);
        if (link == 0)
            return (node_nom.packet_length > 2 && node_nom.packet[2] inside {8'h01, 8'h02, 8'h03}) ?
                   node_nom.packet_length : 0;
        return (node_red.packet_length > 2 && node_red.packet[2] inside {8'h01, 8'h02, 8'h03}) ?
               node_red.packet_length : 0;
    endfunction

    task automatic wait_science_bytes(input integer link, input integer bytes, input real limit);
        automatic realtime start = $realtime;
        while (science_bytes(link) < bytes && $realtime - start < limit)
            #100;
        check($sformatf("science_open_%0d", link), science_bytes(link) >= bytes,
              $sformatf("science packet at byte %0d on link %0d", science_bytes(link), link));
    endtask

    // A command whose reply the processor must discard. The checker looks
    // for its event 0x05 and for no reply on its link.
    task automatic command_dropped(input integer link, input integer op, input integer address);
        $fwrite(log_fd, "cmd_dropped %0d %0.3f %0d\n", link, $realtime, sequence_number);
        push_command(link, sequence_number, op, address, 0);
        sequence_number = sequence_number + 1;
    endtask

    // The checker expects this many failover events (0x03) and discarded
    // replies (0x05) in the current segment.
    task automatic expect_events(input integer failovers, input integer discards);
        $fwrite(log_fd, "expect %0d failovers %0d discards %0d\n", segment, failovers, discards);
    endtask

    task automatic wait_active(input integer link, input real limit);
        automatic realtime start = $realtime;
        while (dut.active_link !== link[0] && $realtime - start < limit)
            #100;
        check($sformatf("active_link_%0d", link), dut.active_link === link[0],
              $sformatf("active link %0d after %0.0f ns", dut.active_link, $realtime - start));
    endtask

    // SLIPS AND CUT FRAMES
    // Sample numbers count from the first word captured after hold, as the
    // model's do. A word lost at the capture FIFO is never read, so the
    // front end's read count falls behind the sample number by one.
    integer words_lost = 0;

    task automatic wait_interval_start(output integer first_frame);
        do @(posedge dut.dsp72_clk);
        while (dut.dsp72_hold || !(dut.dsp72.seq_step && dut.dsp72.s0_frame_start && dut.dsp72.record_start));
        first_frame = s0_frame;
    endtask

    task automatic wait_sample(input longint sample);
        while (words_read + words_lost < sample) @(posedge dut.dsp96_clk);
    endtask

    function automatic integer committed_frames();
        for (int i = 0; i < settings_count; i++)
            if (settings[i][47:32] == 16'h0100) return settings[i][31:0];
        return 384;
    endfunction

    // The frame of the disturbance must carry the corrupt mark. The two
    // frames before it may carry it too, because the FFT marks them when a
    // frame start comes early, and so may the seven after it, which take
    // the frame's samples from the delay line. All of them must lie in the
    // interval that starts at first_frame, so that exactly one interval is
    // expected to be marked.
    task automatic expect_frame_marks(input string name, input integer first_frame, input longint sample);
        automatic integer frame = sample / 2048;
        check(name, frame >= first_frame + 2 && frame + 7 < first_frame + committed_frames(),
              $sformatf("sample %0d in frame %0d, interval from frame %0d", sample, frame, first_frame));
        $fwrite(log_fd, "window_frames corrupt %0d %0d\n", frame, frame);
        $fwrite(log_fd, "window_frames_may corrupt %0d %0d\n", frame - 2, frame + 7);
    endtask

    // SCENARIO BODIES
    // Each file holds one initial block guarded by scenario_is(); run.sh
    // lists every tests/top/scenario_*.svh in scenarios.svh.
`include "scenarios.svh"

endmodule
