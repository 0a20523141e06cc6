// RFI processor top level: pins, clocks, capture and the wiring of the units.
module rfi_top #(
    parameter FALLBACK = 0
) (
    // ADC, bank 6
    input  wire       adc_clk,
    input  wire       adc_frame,
    input  wire [5:0] adc_data_h,
    input  wire [5:0] adc_data_v,

    // links, banks 2 and 3
    input  wire       spw_nom_din,
    input  wire       spw_nom_sin,
    output wire       spw_nom_dout,
    output wire       spw_nom_sout,
    input  wire       spw_red_din,
    input  wire       spw_red_sin,
    output wire       spw_red_dout,
    output wire       spw_red_sout,

    // oscillator, ADC control, housekeeping ADC and status, banks 0 and 1
    input  wire       osc25,
    output wire       adc_spi_sclk,
    output wire       adc_spi_mosi,
    input  wire       adc_spi_miso,
    output wire       adc_spi_cs_n,
    output wire       adc_reset,
    output wire       adc_powerdown,
    output wire       hk_spi_sclk,
    output wire       hk_spi_mosi,
    input  wire       hk_spi_miso,
    output wire       hk_spi_cs_n,
    output wire [3:0] status,

    // board discretes, bank 4
    input  wire       ext_reset_n,
    output reg        wdog_kick,
    output wire       reboot_request,
    output wire       image_fallback
);

    // CLOCKS AND RESETS
    wire ctrl25_clk, adc_clk_buf, dsp96_clk, dsp72_clk, tx100_clk;
    wire ctrl25_rst, adc_rst, dsp96_rst, dsp72_rst, tx100_rst;
    wire dsp96_hold, dsp72_hold;
    wire adc_clock_present, dsp_pll_locked, link_pll_locked;
    wire adc_clock_lost;

    clock_reset clocks (
        .osc25(osc25), .adc_clk_in(adc_clk), .ext_reset_n(ext_reset_n),
        .ctrl25_clk(ctrl25_clk), .adc_clk(adc_clk_buf), .dsp96_clk(dsp96_clk), .dsp72_clk(dsp72_clk),
        .tx100_clk(tx100_clk),
        .ctrl25_rst(ctrl25_rst), .adc_rst(adc_rst), .dsp96_rst(dsp96_rst), .dsp72_rst(dsp72_rst),
        .tx100_rst(tx100_rst),
        .dsp96_hold(dsp96_hold), .dsp72_hold(dsp72_hold),
        .adc_clock_present(adc_clock_present), .dsp_pll_locked(dsp_pll_locked),
        .link_pll_locked(link_pll_locked), .adc_clock_lost(adc_clock_lost)
    );

    // ADC SETUP (ctrl25)
    wire [1:0] train_request;
    wire [1:0] trained_sync;
    wire       capturing_sync;
    wire       lanes_trained;
    wire       lanes_trained_event;

    adc_setup setup (
        .clk(ctrl25_clk), .rst(ctrl25_rst),
        .clock_present(adc_clock_present), .trained(trained_sync), .capturing(capturing_sync),
        .train_request(train_request), .lanes_trained(lanes_trained), .trained_event(lanes_trained_event),
        .adc_reset(adc_reset), .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi),
        .adc_spi_miso(adc_spi_miso), .adc_spi_cs_n(adc_spi_cs_n)
    );

    assign adc_powerdown = 1'b0;

    // ADC CAPTURE (adc)
    wire [1:0]  train_request_adc;
    wire [1:0]  trained;
    wire        capturing;
    wire        train_failed, frame_error, capture_overflow;
    wire        capture_valid;
    wire [23:0] capture_data;
    wire [10:0] capture_index;
    wire        capture_gap;
    wire        capture_ready;
    wire [90:0] lane_delays;
    wire        capture_corrected;

    cdc_sync #(.WIDTH(2)) train_cross (.clk(adc_clk_buf), .rst(adc_rst), .d(train_request), .q(train_request_adc));
    cdc_sync #(.WIDTH(3)) trained_cross (.clk(ctrl25_clk), .rst(ctrl25_rst), .d({capturing, trained}),
                                         .q({capturing_sync, trained_sync}));

    adc_capture capture (
        .clk(adc_clk_buf), .rst(adc_rst),
        .lane_h(adc_data_h), .lane_v(adc_data_v), .lane_frame(adc_frame),
        .train_request(train_request_adc),
        .delay_load(adc_rst),
        .trained(trained), .capturing(capturing), .train_failed(train_failed), .frame_error(frame_error),
        .overflow(capture_overflow), .out_valid(capture_valid), .out_data(capture_data),
        .out_index(capture_index), .out_gap(capture_gap), .out_ready(capture_ready),
        .lane_delays(lane_delays), .tmr_corrected(capture_corrected)
    );

    // LANE DELAYS (adc to ctrl25)
    // The chosen taps are sent once each time the capture starts. They stay
    // unchanged until the next delay search ends, long after capturing falls.
    wire [90:0] lane_delays_view;
    wire        lane_delays_ready, lane_delays_valid;
    reg         lane_delays_sent;
    reg  [90:0] lane_delays_ctrl;

    always @(posedge adc_clk_buf or posedge adc_rst)
        if (adc_rst)
            lane_delays_sent <= 1'b0;
        else if (!capturing)
            lane_delays_sent <= 1'b0;
        else if (lane_delays_ready)
            lane_delays_sent <= 1'b1;

    cdc_handshake #(.WIDTH(91)) lane_delay_cross (
        .src_clk(adc_clk_buf), .src_rst(adc_rst), .src_valid(capturing && !lane_delays_sent),
        .src_data(lane_delays), .src_ready(lane_delays_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(lane_delays_valid), .dst_data(lane_delays_view)
    );

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst)
            lane_delays_ctrl <= 91'd0;
        else if (lane_delays_valid)
            lane_delays_ctrl <= lane_delays_view;

    // CAPTURE FIFO (adc to dsp96)
    // The read side is held with the data path, and the reset bridge
    // keeps the write side closed with it. Each word carries its place in
    // the ADC frame and the gap bit, so the front end finds a lost word.
    wire        sample_valid;
    wire [23:0] sample_data;
    wire [10:0] sample_index;
    wire        sample_gap;
    wire        sample_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_async_fifo #(.WIDTH(36), .ADDR(4)) capture_fifo (
        .wr_clk(adc_clk_buf), .wr_rst(adc_rst), .wr_valid(capture_valid),
        .wr_data({capture_gap, capture_index, capture_data}), .wr_ready(capture_ready), .wr_open(),
        .rd_clk(dsp96_clk), .rd_rst(dsp96_hold), .rd_valid(sample_valid),
        .rd_data({sample_gap, sample_index, sample_data}), .rd_ready(sample_ready), .rd_open()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The front end has no ready and takes a word on every valid cycle.
    assign sample_ready = 1'b1;

    // FRONT END AND FFTS (dsp96)
    wire [10:0] fft_shift;
    wire        cfg96_loaded;
    wire        upload_valid, upload_channel, upload_active;
    wire [10:0] upload_addr;
    wire [63:0] upload_data;
    wire        upload_ready;

    wire        pfb_valid, pfb_frame_start, pfb_corrupt, pfb_tap_change;
    wire [17:0] pfb_h, pfb_v;
    wire        tap_corrected, tap_uncorrectable, tap_error_channel, pfb_parity;
    wire [10:0] tap_error_addr;

    // The fault injection ports are driven only by the fault campaign's
    // testbench.
    wire pfb_corrected;
    wire capture_slip;

    pfb_frontend front_end (
        .clk(dsp96_clk), .rst(dsp96_rst), .hold(dsp96_hold),
        .in_valid(sample_valid), .in_h(sample_data[23:12]), .in_v(sample_data[11:0]),
        .in_index(sample_index), .in_gap(sample_gap),
        .out_valid(pfb_valid), .out_frame_start(pfb_frame_start), .out_h(pfb_h), .out_v(pfb_v),
        .out_corrupt(pfb_corrupt), .out_tap_change(pfb_tap_change),
        .upload_valid(upload_valid), .upload_channel(upload_channel), .upload_addr(upload_addr),
        .upload_data(upload_data), .upload_ready(upload_ready), .upload_active(upload_active),
        .tap_corrected(tap_corrected), .tap_uncorrectable(tap_uncorrectable),
        .tap_error_channel(tap_error_channel), .tap_error_addr(tap_error_addr), .parity_error(pfb_parity),
        .tmr_corrected(pfb_corrected), .slip_found(capture_slip),
        .inject_tap(1'b0), .inject_mask(72'd0), .inject_parity(2'b00)
    );
    wire        fft_h_valid, fft_h_frame_start, fft_h_corrupt, fft_h_tap_change, fft_h_parity;
    wire        fft_v_valid, fft_v_frame_start, fft_v_corrupt, fft_v_tap_change, fft_v_parity;
    wire        fft_h_corrected, fft_v_corrected;
    wire [9:0]  fft_h_bin, fft_v_bin;
    wire [17:0] fft_h_re, fft_h_im, fft_v_re, fft_v_im;

    // The FFTs run only while the shift shadow holds the committed set.
    reg fft_reset;

    always @(posedge dsp96_clk or posedge dsp96_rst)
        if (dsp96_rst)
            fft_reset <= 1'b1;
        else
            fft_reset <= dsp96_hold | ~cfg96_loaded;

    // SHIFT CHANGE MARK
    // The FFTs take FFT_SHIFT at each input frame start, while dsp72 applies
    // the rest of a commit at an interval start. The first frame with a new
    // shift therefore carries the tap-change mark, so an interval that holds
    // frames of two shifts is marked and kept out of the products.
    reg  [10:0] frame_shift;                 // shift of the last frame started
    reg         frame_seen;
    wire        frame_head    = pfb_valid && pfb_frame_start;
    wire        shift_changed = frame_head && frame_seen && fft_shift != frame_shift;
    wire        fft_tap_mark  = pfb_tap_change | shift_changed;

    always @(posedge dsp96_clk or posedge fft_reset)
        if (fft_reset)
            frame_seen <= 1'b0;
        else if (frame_head)
            frame_seen <= 1'b1;

    always @(posedge dsp96_clk)
        if (frame_head)
            frame_shift <= fft_shift;

    fft2048 fft_h (
        .clk(dsp96_clk), .rst(fft_reset), .shift(fft_shift),
        .in_valid(pfb_valid), .in_frame_start(pfb_frame_start), .in_data(pfb_h),
        .in_corrupt(pfb_corrupt), .in_tap_change(fft_tap_mark), .inject_parity(1'b0),
        .out_valid(fft_h_valid), .out_frame_start(fft_h_frame_start), .out_bin(fft_h_bin),
        .out_re(fft_h_re), .out_im(fft_h_im), .out_corrupt(fft_h_corrupt), .out_tap_change(fft_h_tap_change),
        .parity_error(fft_h_parity), .tmr_corrected(fft_h_corrected)
    );

    fft2048 fft_v (
        .clk(dsp96_clk), .rst(fft_reset), .shift(fft_shift),
        .in_valid(pfb_valid), .in_frame_start(pfb_frame_start), .in_data(pfb_v),
        .in_corrupt(pfb_corrupt), .in_tap_change(fft_tap_mark), .inject_parity(1'b0),
        .out_valid(fft_v_valid), .out_frame_start(fft_v_frame_start), .out_bin(fft_v_bin),
        .out_re(fft_v_re), .out_im(fft_v_im), .out_corrupt(fft_v_corrupt), .out_tap_change(fft_v_tap_change),
        .parity_error(fft_v_parity), .tmr_corrected(fft_v_corrected)
    );

    // SPECTRUM FIFO (dsp96 to dsp72)
    // The FFTs run in step, so the H outputs give valid, frame start and
    // bin for both; the V copies are only checked by the testbench.
    // The FFTs cannot stall, so the FIFO holds 512 words, a third of a
    // frame at the output rate.
    wire        spectrum_wr_ready;
    wire        spectrum_valid, spectrum_ready;
    wire [84:0] spectrum_data;
    wire [4:0]  spectrum_parity;
    wire [89:0] spectrum_word;
    wire        spectrum_parity_error;  // dsp72 pulse, counted in PARITY_FFT

    // A word that finds the FIFO full is lost, so the next word written
    // carries the corrupt mark and the loss is counted in CAPTURE_ERRORS.
    wire spectrum_lost = fft_h_valid & ~spectrum_wr_ready;
    reg  spectrum_missed;

    always @(posedge dsp96_clk or posedge dsp96_hold)
        if (dsp96_hold)
            spectrum_missed <= 1'b0;
        else if (spectrum_lost)
            spectrum_missed <= 1'b1;
        else if (fft_h_valid)
            spectrum_missed <= 1'b0;

    // Each field of the word carries its own parity bit, checked in dsp72.
    assign spectrum_data = {fft_h_frame_start, fft_h_corrupt | fft_v_corrupt | spectrum_missed,
                            fft_h_tap_change | fft_v_tap_change,
                            fft_h_bin, fft_h_re, fft_h_im, fft_v_re, fft_v_im};

    dsp72_spectrum_parity spectrum_parity_gen (.word(spectrum_data), .parity(spectrum_parity));

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_async_fifo #(.WIDTH(90), .ADDR(9), .REGISTERED_FULL(1)) spectrum_fifo (
        .wr_clk(dsp96_clk), .wr_rst(dsp96_hold), .wr_valid(fft_h_valid),
        .wr_data({spectrum_parity, spectrum_data}),
        .wr_ready(spectrum_wr_ready), .wr_open(),
        .rd_clk(dsp72_clk), .rd_rst(dsp72_hold), .rd_valid(spectrum_valid), .rd_data(spectrum_word),
        .rd_ready(spectrum_ready), .rd_open()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // LINKS (tx100, dsp72 and ctrl25 ports)
    wire [1:0]  link_enable_tx;
    wire [23:0] link_timeout_tx, credit_timeout_tx;
    wire        select_valid_tx, select_link_tx;
    wire [2:0]  state_nom, state_red;
    wire [1:0]  link_run, link_error;
    wire        active_link, failover;
    wire        reply_dropped, reply_dropped_link;
    wire [15:0] reply_dropped_sequence;
    wire [7:0]  timecode_nom, timecode_red, tag_timecode;
    wire [1:0]  timecode_seen;
    wire        tag_link, tag_valid;

    wire        sci_wr_valid, sci_wr_end, sci_wr_abort;
    wire [7:0]  sci_wr_data;
    wire [15:0] sci_wr_free;
    wire        ctl_wr_valid, ctl_wr_end, ctl_wr_abort;
    wire [7:0]  ctl_wr_data;
    wire [1:0]  ctl_wr_tag;
    wire [15:0] ctl_wr_free;
    wire [1:0]  rx_valid, rx_end, rx_error, rx_ready;
    wire [7:0]  rx_data_nom, rx_data_red;
    wire        links_corrected;

    spw_links links (
        .clk(tx100_clk), .rst(tx100_rst), .sci_clk(dsp72_clk), .sci_rst(dsp72_rst),
        .ctrl_clk(ctrl25_clk), .ctrl_rst(ctrl25_rst),
        .din({spw_red_din, spw_nom_din}), .sin({spw_red_sin, spw_nom_sin}),
        .dout({spw_red_dout, spw_nom_dout}), .sout({spw_red_sout, spw_nom_sout}),
        .sci_wr_valid(sci_wr_valid), .sci_wr_data(sci_wr_data), .sci_wr_end(sci_wr_end),
        .sci_wr_abort(sci_wr_abort), .sci_wr_free(sci_wr_free),
        .ctl_wr_valid(ctl_wr_valid), .ctl_wr_data(ctl_wr_data), .ctl_wr_end(ctl_wr_end),
        .ctl_wr_abort(ctl_wr_abort), .ctl_wr_tag(ctl_wr_tag), .ctl_wr_free(ctl_wr_free),
        .rx_valid(rx_valid), .rx_data_nom(rx_data_nom), .rx_data_red(rx_data_red), .rx_end(rx_end),
        .rx_error(rx_error), .rx_ready(rx_ready),
        .enable_setting(link_enable_tx), .select_valid(select_valid_tx), .select_link(select_link_tx),
        .link_timeout(link_timeout_tx), .credit_timeout(credit_timeout_tx),
        .state_nom(state_nom), .state_red(state_red), .link_run(link_run), .link_error(link_error),
        .active_link(active_link), .failover(failover), .reply_dropped(reply_dropped),
        .reply_dropped_link(reply_dropped_link), .reply_dropped_sequence(reply_dropped_sequence),
        .timecode_nom(timecode_nom), .timecode_red(timecode_red), .timecode_seen(timecode_seen),
        .tag_timecode(tag_timecode), .tag_link(tag_link), .tag_valid(tag_valid),
        .tmr_corrected(links_corrected)
    );

    // LINK SETTINGS (ctrl25 to tx100)
    wire [1:0]  link_enable;
    wire        link_select_valid, link_select;
    wire [23:0] link_timeout, credit_timeout;
    wire        select_unused_ready;

    link_settings settings_cross (
        .ctrl_clk(ctrl25_clk), .ctrl_rst(ctrl25_rst), .link_enable(link_enable),
        .link_timeout(link_timeout), .credit_timeout(credit_timeout),
        .tx_clk(tx100_clk), .tx_rst(tx100_rst), .link_enable_tx(link_enable_tx),
        .link_timeout_tx(link_timeout_tx), .credit_timeout_tx(credit_timeout_tx)
    );

    cdc_handshake #(.WIDTH(1), .CHECK(1)) select_cross (
        .src_clk(ctrl25_clk), .src_rst(ctrl25_rst), .src_valid(link_select_valid),
        .src_data(link_select), .src_ready(select_unused_ready),
        .dst_clk(tx100_clk), .dst_rst(tx100_rst), .dst_valid(select_valid_tx), .dst_data(select_link_tx)
    );

    // LINK STATUS (tx100 to ctrl25)
    wire [27:0] link_view;
    wire        link_view_ready, link_view_valid;
    wire [2:0]  link_levels;
    wire        failover_ctrl, failover_ready;
    wire        failover_link_ctrl;
    wire [1:0]  link_error_ctrl;
    wire        reply_dropped_ctrl, reply_dropped_ready;
    wire [16:0] reply_dropped_detail;

    wire        link_level_corrected;

    cdc_sync_voted #(.WIDTH(3)) link_level_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .d({active_link, link_run}),
        .corrected(link_level_corrected),
        .clk(ctrl25_clk), .rst(ctrl25_rst), .q(link_levels));

    cdc_handshake #(.WIDTH(28)) link_view_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .src_valid(1'b1),
        .src_data({timecode_nom, timecode_red, timecode_seen, tag_timecode, tag_link, tag_valid}),
        .src_ready(link_view_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(link_view_valid), .dst_data(link_view)
    );

    cdc_handshake #(.WIDTH(1)) failover_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .src_valid(failover), .src_data(active_link),
        .src_ready(failover_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(failover_ctrl), .dst_data(failover_link_ctrl)
    );

    cdc_handshake #(.WIDTH(17)) reply_dropped_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .src_valid(reply_dropped),
        .src_data({reply_dropped_link, reply_dropped_sequence}), .src_ready(reply_dropped_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(reply_dropped_ctrl),
        .dst_data(reply_dropped_detail)
    );

    event_crossing link_error_nom_cross (.src_clk(tx100_clk), .src_rst(tx100_rst), .src_pulse(link_error[0]),
                                         .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(link_error_ctrl[0]));
    event_crossing link_error_red_cross (.src_clk(tx100_clk), .src_rst(tx100_rst), .src_pulse(link_error[1]),
                                         .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(link_error_ctrl[1]));

    // CAPTURE ERRORS (adc to ctrl25)
    wire capture_error_ctrl;

    wire capture_error_adc, spectrum_lost_ctrl, capture_slip_ctrl;

    event_crossing capture_error_cross (.src_clk(adc_clk_buf), .src_rst(adc_rst),
                                        .src_pulse(train_failed | frame_error | capture_overflow),
                                        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(capture_error_adc));
    event_crossing spectrum_lost_cross (.src_clk(dsp96_clk), .src_rst(dsp96_hold), .src_pulse(spectrum_lost),
                                        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(spectrum_lost_ctrl));

    event_crossing capture_slip_cross (.src_clk(dsp96_clk), .src_rst(dsp96_hold), .src_pulse(capture_slip),
                                       .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(capture_slip_ctrl));

    // The crossings can pulse in one ctrl25 cycle, so every pulse after the
    // first is owed and counted in a later cycle.
    reg  [15:0] capture_error_owed;
    wire [1:0]  capture_error_pulses = {1'b0, capture_error_adc} + {1'b0, spectrum_lost_ctrl} +
                                       {1'b0, capture_slip_ctrl};
    wire        capture_error_now    = capture_error_pulses != 2'd0 || capture_error_owed != 16'd0;

    assign capture_error_ctrl = capture_error_now;

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst)
            capture_error_owed <= 16'd0;
        else if (capture_error_pulses > 2'd1)
            capture_error_owed <= capture_error_owed > 16'hFFFF - {14'd0, capture_error_pulses - 2'd1} ?
                                  16'hFFFF : capture_error_owed + {14'd0, capture_error_pulses - 2'd1};
        else if (capture_error_pulses == 2'd0 && capture_error_owed != 16'd0)
            capture_error_owed <= capture_error_owed - 16'd1;

    // CONTROL (ctrl25)
    wire [9:0]  cfg_frames;
    wire [10:0] cfg_long_length, cfg_fft_shift;
    wire [19:0] cfg_sk_low, cfg_sk_high, cfg_sk_low_bin0, cfg_sk_high_bin0;
    wire [47:0] cfg_power_h, cfg_power_v;
    wire [2:0]  cfg_science_ctrl;
    wire        commit, commit_pending, commit_acked;
    wire [7:0]  dest_addr;
    wire        dest_write;
    wire        tap_valid, tap_full, upload_active_ctrl;
    wire [1:0]  tap_channels;
    wire [10:0] tap_addr;
    wire [63:0] tap_data;
    wire [63:0] hk_adc;
    wire [31:0] ms_count;
    wire        config_corrected;
    reg  [7:0]  timecode_nom_ctrl, timecode_red_ctrl, tag_timecode_ctrl;
    reg  [1:0]  timecode_seen_ctrl;
    reg         tag_link_ctrl, tag_valid_ctrl;

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            timecode_nom_ctrl  <= 8'd0;
            timecode_red_ctrl  <= 8'd0;
            timecode_seen_ctrl <= 2'd0;
            tag_timecode_ctrl  <= 8'd0;
            tag_link_ctrl      <= 1'b0;
            tag_valid_ctrl     <= 1'b0;
        end else if (link_view_valid) begin
            {timecode_nom_ctrl, timecode_red_ctrl, timecode_seen_ctrl,
             tag_timecode_ctrl, tag_link_ctrl, tag_valid_ctrl} <= link_view;
        end

    wire [8:0]  dsp_events;
    wire [2:0]  tap_events;
    wire        tap_error_event, tap_detail_unused_ready;
    wire        links_corrected_ctrl, sequencer_corrected_ctrl;
    wire [11:0] tap_error_detail;
    reg  [31:0] interval_count_ctrl, long_count_ctrl;

    // STATUS bits 6 to 0 and the counter pulses at 0x0080 + 4i
    wire [6:0]  status_in = {link_levels[2], link_levels[1], link_levels[0], lanes_trained,
                             link_pll_locked, dsp_pll_locked, adc_clock_present};
    wire [19:0] count_pulse;

    assign count_pulse[0]     = tap_events[1];
    assign count_pulse[1]     = tap_events[2];
    assign count_pulse[2]     = tap_error_event;
    assign count_pulse[6:3]   = dsp_events[4:1];
    assign count_pulse[7]     = tap_events[0];
    assign count_pulse[8]     = dsp_events[0];
    assign count_pulse[9]     = dsp_events[6];
    assign count_pulse[10]    = dsp_events[7];
    assign count_pulse[11]    = dsp_events[8];
    assign count_pulse[12]    = capture_error_ctrl;
    assign count_pulse[13]    = link_error_ctrl[0];
    assign count_pulse[14]    = link_error_ctrl[1];
    assign count_pulse[15]    = failover_ctrl;
    assign count_pulse[16]    = dsp_events[5];
    assign count_pulse[18:17] = 2'd0;
    assign count_pulse[19]    = adc_clock_lost;

    control_unit #(.FALLBACK(FALLBACK)) control (
        .clk(ctrl25_clk), .rst(ctrl25_rst),
        .nom_rx_valid(rx_valid[0]), .nom_rx_data(rx_data_nom), .nom_rx_end(rx_end[0]),
        .nom_rx_error(rx_error[0]), .nom_rx_ready(rx_ready[0]),
        .red_rx_valid(rx_valid[1]), .red_rx_data(rx_data_red), .red_rx_end(rx_end[1]),
        .red_rx_error(rx_error[1]), .red_rx_ready(rx_ready[1]),
        .wr_valid(ctl_wr_valid), .wr_data(ctl_wr_data), .wr_end(ctl_wr_end), .wr_abort(ctl_wr_abort),
        .wr_tag(ctl_wr_tag), .wr_free(ctl_wr_free),
        .tag_timecode(tag_timecode_ctrl), .tag_link(tag_link_ctrl), .tag_valid(tag_valid_ctrl),
        .cfg_frames(cfg_frames), .cfg_long_length(cfg_long_length), .cfg_sk_low(cfg_sk_low),
        .cfg_sk_high(cfg_sk_high), .cfg_sk_low_bin0(cfg_sk_low_bin0), .cfg_sk_high_bin0(cfg_sk_high_bin0),
        .cfg_power_h(cfg_power_h), .cfg_power_v(cfg_power_v), .cfg_fft_shift(cfg_fft_shift),
        .cfg_science_ctrl(cfg_science_ctrl), .commit(commit), .commit_pending(commit_pending),
        .commit_acked(commit_acked), .dest_addr(dest_addr), .dest_write(dest_write),
        .tap_valid(tap_valid), .tap_channels(tap_channels), .tap_addr(tap_addr), .tap_data(tap_data),
        .tap_full(tap_full), .upload_active(upload_active_ctrl),
        .link_enable(link_enable), .link_select_valid(link_select_valid), .link_select(link_select),
        .link_timeout(link_timeout), .credit_timeout(credit_timeout),
        .status_in(status_in), .timecode_valid(link_levels[2] ? timecode_seen_ctrl[1] : timecode_seen_ctrl[0]),
        .interval_count(interval_count_ctrl), .long_count(long_count_ctrl),
        .timecode_nom(timecode_nom_ctrl), .timecode_red(timecode_red_ctrl),
        .count_pulse(count_pulse), .tap_last(tap_error_detail), .hk_adc(hk_adc), .tmr_corrected_in(config_corrected),
        .lane_delays(lane_delays_ctrl),
        .event_adc_lost(adc_clock_lost), .event_adc_returned(lanes_trained_event),
        .event_failover(failover_ctrl), .event_failover_link(failover_link_ctrl),
        .event_tap_error(tap_error_event), .event_tap_detail(tap_error_detail),
        .event_reply_discarded(reply_dropped_ctrl), .event_reply_detail(reply_dropped_detail),
        .ms_count(ms_count)
    );

    // CONFIGURATION LINK (ctrl25 to dsp96 and dsp72)
    wire        cfg72_loaded;
    wire [9:0]  frames;
    wire [10:0] long_length;
    wire [19:0] sk_low, sk_high, sk_low_bin0, sk_high_bin0;
    wire [47:0] power_h, power_v;
    wire [2:0]  science_ctrl;
    wire [7:0]  dest_addr72;
    wire        ctrl_corrected, dsp96_corrected, dsp72_corrected;

    config_link configuration (
        .ctrl_clk(ctrl25_clk), .ctrl_rst(ctrl25_rst),
        .ctrl_frames(cfg_frames), .ctrl_long_length(cfg_long_length), .ctrl_sk_low(cfg_sk_low),
        .ctrl_sk_high(cfg_sk_high), .ctrl_sk_low_bin0(cfg_sk_low_bin0), .ctrl_sk_high_bin0(cfg_sk_high_bin0),
        .ctrl_power_h(cfg_power_h), .ctrl_power_v(cfg_power_v), .ctrl_fft_shift(cfg_fft_shift),
        .ctrl_science_ctrl(cfg_science_ctrl), .ctrl_dest_addr(dest_addr), .ctrl_commit(commit),
        .ctrl_dest_write(dest_write), .ctrl_commit_acked(commit_acked),
        .ctrl_tap_valid(tap_valid), .ctrl_tap_channels(tap_channels), .ctrl_tap_addr(tap_addr),
        .ctrl_tap_data(tap_data), .ctrl_tap_full(tap_full), .ctrl_upload_active(upload_active_ctrl),
        .ctrl_corrected(ctrl_corrected),
        .dsp96_clk(dsp96_clk), .dsp96_rst(dsp96_rst), .fft_shift(fft_shift), .cfg96_loaded(cfg96_loaded),
        .upload_valid(upload_valid), .upload_channel(upload_channel), .upload_addr(upload_addr),
        .upload_data(upload_data), .upload_ready(upload_ready), .upload_active(upload_active),
        .dsp96_corrected(dsp96_corrected),
        .dsp72_clk(dsp72_clk), .dsp72_rst(dsp72_rst), .frames(frames), .long_length(long_length),
        .sk_low(sk_low), .sk_high(sk_high), .sk_low_bin0(sk_low_bin0), .sk_high_bin0(sk_high_bin0),
        .power_h(power_h), .power_v(power_v), .science_ctrl(science_ctrl), .dest_addr(dest_addr72),
        .cfg72_loaded(cfg72_loaded), .dsp72_corrected(dsp72_corrected)
    );

    wire dsp96_corrected_ctrl, dsp72_corrected_ctrl, capture_corrected_ctrl;

    event_crossing capture_corrected_cross (.src_clk(adc_clk_buf), .src_rst(adc_rst), .src_pulse(capture_corrected),
                                            .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                            .dst_pulse(capture_corrected_ctrl));

    event_crossing dsp96_corrected_cross (.src_clk(dsp96_clk), .src_rst(dsp96_rst), .src_pulse(dsp96_corrected | pfb_corrected | fft_h_corrected | fft_v_corrected),
                                          .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                          .dst_pulse(dsp96_corrected_ctrl));
    event_crossing dsp72_corrected_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(dsp72_corrected),
                                          .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                          .dst_pulse(dsp72_corrected_ctrl));

    assign config_corrected = ctrl_corrected | dsp96_corrected_ctrl | dsp72_corrected_ctrl |
                              links_corrected_ctrl | sequencer_corrected_ctrl | capture_corrected_ctrl;

    // DSP72 RESET REPLICAS
    // The dsp72 units spread over the device, so each takes the domain reset
    // through a replica of its own, and all of them leave reset on the same
    // edge (reset distribution in the clock and reset plan).
    wire dsp72_rst_glue, dsp72_rst_core, dsp72_rst_format;

    reset_replica dsp72_glue_reset   (.clk(dsp72_clk), .rst_in(dsp72_rst), .rst_out(dsp72_rst_glue));
    reset_replica dsp72_core_reset   (.clk(dsp72_clk), .rst_in(dsp72_rst), .rst_out(dsp72_rst_core));
    reset_replica dsp72_format_reset (.clk(dsp72_clk), .rst_in(dsp72_rst), .rst_out(dsp72_rst_format));

    // TIME-CODE TAG (tx100 to dsp72)
    wire [9:0] tag72;
    wire       tag72_valid, tag72_unused_ready;
    reg  [7:0] tag72_timecode;
    reg        tag72_link, tag72_seen;

    cdc_handshake #(.WIDTH(10)) tag_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .src_valid(1'b1),
        .src_data({tag_timecode, tag_link, tag_valid}), .src_ready(tag72_unused_ready),
        .dst_clk(dsp72_clk), .dst_rst(dsp72_rst), .dst_valid(tag72_valid), .dst_data(tag72)
    );

    always @(posedge dsp72_clk or posedge dsp72_rst_glue)
        if (dsp72_rst_glue) begin
            tag72_timecode <= 8'd0;
            tag72_link     <= 1'b0;
            tag72_seen     <= 1'b0;
        end else if (tag72_valid) begin
            {tag72_timecode, tag72_link, tag72_seen} <= tag72;
        end

    // MOMENTS, FLAGS AND STOKES (dsp72)
    wire        bank_swap, interval_ready, long_ready;
    wire [31:0] info_interval, long_number, interval_count, long_count;
    wire [9:0]  info_frames;
    wire        info_corrupt, info_tap_change, info_link, info_timecode_valid;
    wire        info_flags_enable, info_diag_enable, long_products_enable;
    wire [7:0]  info_timecode, long_timecode;
    wire [10:0] long_intervals;
    wire        long_link, long_timecode_valid;
    wire        rd_req, rd_ack;
    wire [1:0]  rd_space;
    wire [2:0]  rd_index;
    wire [10:0] rd_addr;
    wire [63:0] rd_data;
    wire        moment_corrected, moment_uncorrectable, stokes_corrected, stokes_uncorrectable;
    wire        corrupt_interval;
    wire        sequencer_corrected, formatter_corrected;

    // The error injection port is driven only by the fault campaign's
    // testbench.
    dsp72_core dsp72 (
        .clk(dsp72_clk), .rst(dsp72_rst_core), .hold(dsp72_hold),
        .in_valid(spectrum_valid), .in_word(spectrum_word), .in_ready(spectrum_ready),
        .cfg_frames(frames), .cfg_long(long_length), .cfg_sk_lo(sk_low), .cfg_sk_hi(sk_high),
        .cfg_sk_lo0(sk_low_bin0), .cfg_sk_hi0(sk_high_bin0), .cfg_power_h(power_h), .cfg_power_v(power_v),
        .cfg_science_ctrl(science_ctrl), .cfg_loaded(cfg72_loaded),
        .tc_value(tag72_timecode), .tc_link(tag72_link), .tc_valid(tag72_seen),
        .bank_swap(bank_swap), .interval_ready(interval_ready), .info_interval(info_interval),
        .info_frames(info_frames), .info_corrupt(info_corrupt), .info_tap_change(info_tap_change),
        .info_timecode(info_timecode), .info_link(info_link), .info_timecode_valid(info_timecode_valid),
        .info_flags_enable(info_flags_enable), .info_diag_enable(info_diag_enable),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(long_timecode), .long_link(long_link), .long_timecode_valid(long_timecode_valid),
        .long_products_enable(long_products_enable),
        .rd_req(rd_req), .rd_space(rd_space), .rd_index(rd_index), .rd_addr(rd_addr),
        .rd_ack(rd_ack), .rd_data(rd_data),
        .inject_valid(1'b0), .inject_store(1'b0), .inject_stokes(1'b0), .inject_bank(1'b0), .inject_index(3'd0),
        .inject_addr(10'd0), .inject_mask(72'd0),
        .moment_corrected(moment_corrected), .moment_uncorrectable(moment_uncorrectable),
        .stokes_corrected(stokes_corrected), .stokes_uncorrectable(stokes_uncorrectable),
        .corrupt_interval(corrupt_interval), .parity_error(spectrum_parity_error),
        .interval_count(interval_count), .long_count(long_count),
        .tmr_corrected(sequencer_corrected)
    );

    // FORMATTER (dsp72)
    wire failover72;
    wire diag_dropped, flags_dropped, products_dropped;

    event_crossing failover_to_dsp72 (.src_clk(tx100_clk), .src_rst(tx100_rst), .src_pulse(failover),
                                      .dst_clk(dsp72_clk), .dst_rst(dsp72_rst), .dst_pulse(failover72));

    formatter science (
        .clk(dsp72_clk), .rst(dsp72_rst_format),
        .dest_addr(dest_addr72), .restart_products(failover72),
        .bank_swap(bank_swap), .interval_ready(interval_ready), .info_interval(info_interval),
        .info_frames(info_frames), .info_corrupt(info_corrupt), .info_tap_change(info_tap_change),
        .info_timecode(info_timecode), .info_link(info_link), .info_timecode_valid(info_timecode_valid),
        .info_flags_enable(info_flags_enable), .info_diag_enable(info_diag_enable),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(long_timecode), .long_link(long_link), .long_timecode_valid(long_timecode_valid),
        .long_products_enable(long_products_enable),
        .rd_req(rd_req), .rd_space(rd_space), .rd_index(rd_index), .rd_addr(rd_addr),
        .rd_ack(rd_ack), .rd_data(rd_data),
        .wr_valid(sci_wr_valid), .wr_data(sci_wr_data), .wr_end(sci_wr_end), .wr_abort(sci_wr_abort),
        .wr_free(sci_wr_free),
        .diag_dropped(diag_dropped), .flags_dropped(flags_dropped), .products_dropped(products_dropped),
        .tmr_corrected(formatter_corrected)
    );

    // DSP ERRORS AND COUNTS (dsp96 and dsp72 to ctrl25)
    wire [63:0] counts_view;
    wire        counts_valid, counts_unused_ready;

    wire parity_fft_ctrl, parity_spectrum_ctrl;

    // Held only by the dsp96 reset, so that twiddle words repaired while
    // the data path is held are counted.
    event_crossing parity_fft_cross (.src_clk(dsp96_clk), .src_rst(dsp96_rst),
                                     .src_pulse(fft_h_parity | fft_v_parity),
                                     .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(parity_fft_ctrl));
    event_crossing parity_spectrum_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(spectrum_parity_error),
                                          .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                          .dst_pulse(parity_spectrum_ctrl));

    // Both can pulse in one ctrl25 cycle, and PARITY_FFT then counts one.
    assign dsp_events[0] = parity_fft_ctrl | parity_spectrum_ctrl;

    event_crossing parity_pfb_cross (.src_clk(dsp96_clk), .src_rst(dsp96_rst), .src_pulse(pfb_parity),
                                     .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(tap_events[0]));
    event_crossing tap_corrected_cross (.src_clk(dsp96_clk), .src_rst(dsp96_rst), .src_pulse(tap_corrected),
                                        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(tap_events[1]));
    event_crossing tap_uncorrectable_cross (.src_clk(dsp96_clk), .src_rst(dsp96_rst), .src_pulse(tap_uncorrectable),
                                            .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(tap_events[2]));

    // The word address of an uncorrectable tap word follows its count. A
    // second one within the handshake's round trip keeps its count but
    // not its address or event.
    cdc_handshake #(.WIDTH(12)) tap_detail_cross (
        .src_clk(dsp96_clk), .src_rst(dsp96_rst), .src_valid(tap_uncorrectable),
        .src_data({tap_error_channel, tap_error_addr}), .src_ready(tap_detail_unused_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(tap_error_event), .dst_data(tap_error_detail)
    );

    event_crossing links_corrected_cross (.src_clk(tx100_clk), .src_rst(tx100_rst),
                                          .src_pulse(links_corrected | link_level_corrected),
                                          .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                          .dst_pulse(links_corrected_ctrl));
    event_crossing sequencer_corrected_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst),
                                              .src_pulse(sequencer_corrected | formatter_corrected),
                                              .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                              .dst_pulse(sequencer_corrected_ctrl));

    event_crossing moment_corrected_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(moment_corrected),
                                           .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[1]));
    event_crossing moment_uncorrectable_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst),
                                               .src_pulse(moment_uncorrectable),
                                               .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[2]));
    event_crossing stokes_corrected_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(stokes_corrected),
                                           .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[3]));
    event_crossing stokes_uncorrectable_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst),
                                               .src_pulse(stokes_uncorrectable),
                                               .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[4]));
    event_crossing corrupt_interval_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(corrupt_interval),
                                           .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[5]));
    event_crossing diag_dropped_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(diag_dropped),
                                       .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[6]));
    event_crossing flags_dropped_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(flags_dropped),
                                        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[7]));
    event_crossing products_dropped_cross (.src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_pulse(products_dropped),
                                           .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_pulse(dsp_events[8]));

    cdc_handshake #(.WIDTH(64)) counts_cross (
        .src_clk(dsp72_clk), .src_rst(dsp72_rst), .src_valid(1'b1), .src_data({interval_count, long_count}),
        .src_ready(counts_unused_ready),
        .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst), .dst_valid(counts_valid), .dst_data(counts_view)
    );

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            interval_count_ctrl <= 32'd0;
            long_count_ctrl     <= 32'd0;
        end else if (counts_valid) begin
            {interval_count_ctrl, long_count_ctrl} <= counts_view;
        end

    // HOUSEKEEPING ADC (ctrl25)
    hk_adc_reader housekeeping_adc (
        .clk(ctrl25_clk), .rst(ctrl25_rst), .values(hk_adc),
        .sclk(hk_spi_sclk), .mosi(hk_spi_mosi), .miso(hk_spi_miso), .cs_n(hk_spi_cs_n)
    );

    // DISCRETES
    // The watchdog kick toggles every 2^21 ctrl25 cycles (84 ms) while
    // the control domain runs.
    reg [20:0] kick_count;

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            kick_count <= 21'd0;
            wdog_kick  <= 1'b0;
        end else begin
            kick_count <= kick_count + 21'd1;
            if (&kick_count)
                wdog_kick <= ~wdog_kick;
        end

    // OUTPUTS WITHOUT A CONSUMER
    // The V FFT's valid, frame start and bin equal the H FFT's; the rest
    // are status that no register shows.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, fft_v_valid, fft_v_frame_start, fft_v_bin, state_nom, state_red,
                    select_unused_ready, link_view_ready,
                    failover_ready, reply_dropped_ready, tag72_unused_ready, counts_unused_ready, tap_detail_unused_ready,
                    commit_pending, ms_count};
    /* verilator lint_on UNUSEDSIGNAL */

    assign reboot_request = 1'b0;
    assign image_fallback = (FALLBACK != 0);
    assign status = {link_levels[2], |link_levels[1:0], lanes_trained, adc_clock_present};

endmodule
