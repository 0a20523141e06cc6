// Fallback top level: the pins of rfi_top with only the links and the control domain.
module rfi_fallback (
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

    // CLOCKS
    wire ctrl25_clk = osc25;
    wire tx100_clk;
    wire link_pll_lock;

    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA   ("DISABLED"),
        .INTFB_WAKE   ("DISABLED"),
        .STDBY_ENABLE ("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP")
    ) link_pll (
        .CLKI(osc25), .CLKFB(tx100_clk), .CLKOP(tx100_clk), .CLKOS(),
        .CLKOS2(), .CLKOS3(), .LOCK(link_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // RESETS
    // The same power-on count, lock qualification and synchronizers as the
    // primary, without the ADC and DSP domains.
    wire      ctrl25_rst, tx100_rst;
    reg [3:0] por_count;
    wire      por_done = &por_count;

    initial por_count = 4'd0;

    always @(posedge ctrl25_clk)
        if (!por_done)
            por_count <= por_count + 4'd1;

    reset_sync ctrl25_reset (.clk(ctrl25_clk), .rst_in(~por_done | ~ext_reset_n), .rst_out(ctrl25_rst));

    wire      link_lock_sync;
    reg [7:0] link_lock_count;
    reg       link_pll_locked;

    cdc_sync lock_sync (.clk(ctrl25_clk), .rst(ctrl25_rst), .d(link_pll_lock), .q(link_lock_sync));

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            link_lock_count <= 8'd0;
            link_pll_locked <= 1'b0;
        end else begin
            if (!link_lock_sync)
                link_lock_count <= 8'd0;
            else if (link_lock_count != 8'd255)
                link_lock_count <= link_lock_count + 8'd1;
            link_pll_locked <= link_lock_sync && link_lock_count == 8'd255;
        end

    reset_sync tx100_reset (.clk(tx100_clk), .rst_in(ctrl25_rst | ~link_pll_locked), .rst_out(tx100_rst));

    // LINKS (tx100 and ctrl25 ports)
    // The science port has no writer, so it is clocked and reset with ctrl25.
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

    wire [15:0] sci_wr_free;
    wire        ctl_wr_valid, ctl_wr_end, ctl_wr_abort;
    wire [7:0]  ctl_wr_data;
    wire [1:0]  ctl_wr_tag;
    wire [15:0] ctl_wr_free;
    wire [1:0]  rx_valid, rx_end, rx_error, rx_ready;
    wire [7:0]  rx_data_nom, rx_data_red;
    wire        links_corrected;

    spw_links links (
        .clk(tx100_clk), .rst(tx100_rst), .sci_clk(ctrl25_clk), .sci_rst(ctrl25_rst),
        .ctrl_clk(ctrl25_clk), .ctrl_rst(ctrl25_rst),
        .din({spw_red_din, spw_nom_din}), .sin({spw_red_sin, spw_nom_sin}),
        .dout({spw_red_dout, spw_nom_dout}), .sout({spw_red_sout, spw_nom_sout}),
        .sci_wr_valid(1'b0), .sci_wr_data(8'd0), .sci_wr_end(1'b0), .sci_wr_abort(1'b0),
        .sci_wr_free(sci_wr_free),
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
    wire        links_corrected_ctrl;

    cdc_sync_launch #(.WIDTH(3)) link_level_cross (
        .src_clk(tx100_clk), .src_rst(tx100_rst), .d({active_link, link_run}),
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
    event_crossing links_corrected_cross (.src_clk(tx100_clk), .src_rst(tx100_rst), .src_pulse(links_corrected),
                                          .dst_clk(ctrl25_clk), .dst_rst(ctrl25_rst),
                                          .dst_pulse(links_corrected_ctrl));

    // CONTROL (ctrl25)
    reg  [7:0] timecode_nom_ctrl, timecode_red_ctrl, tag_timecode_ctrl;
    reg  [1:0] timecode_seen_ctrl;
    reg        tag_link_ctrl, tag_valid_ctrl;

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

    // STATUS bits 6 to 0: the ADC clock, the DSP PLL and the lanes are absent
    // and read 0.
    wire [6:0]  status_in = {link_levels[2], link_levels[1], link_levels[0], 1'b0, link_pll_locked, 2'b00};

    // Only the link counters count. Bits 17 and 18 are counted inside the
    // control unit.
    wire [19:0] count_pulse = {4'd0, failover_ctrl, link_error_ctrl, 13'd0};

    // The committed set has no shadow to reach, so a commit is acknowledged
    // on the edge after it and COMMIT reads pending for one cycle.
    wire [9:0]  cfg_frames;
    wire [10:0] cfg_long_length, cfg_fft_shift;
    wire [19:0] cfg_sk_low, cfg_sk_high, cfg_sk_low_bin0, cfg_sk_high_bin0;
    wire [47:0] cfg_power_h, cfg_power_v;
    wire [2:0]  cfg_science_ctrl;
    wire        commit, commit_pending;
    wire [7:0]  dest_addr;
    wire        dest_write;
    wire        tap_valid, upload_active;
    wire [1:0]  tap_channels;
    wire [10:0] tap_addr;
    wire [63:0] tap_data;
    wire [31:0] ms_count;

    control_unit #(.FALLBACK(1)) control (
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
        .commit_acked(1'b1), .dest_addr(dest_addr), .dest_write(dest_write),
        .tap_valid(tap_valid), .tap_channels(tap_channels), .tap_addr(tap_addr), .tap_data(tap_data),
        .tap_full(1'b0), .upload_active(upload_active),
        .link_enable(link_enable), .link_select_valid(link_select_valid), .link_select(link_select),
        .link_timeout(link_timeout), .credit_timeout(credit_timeout),
        .status_in(status_in), .timecode_valid(link_levels[2] ? timecode_seen_ctrl[1] : timecode_seen_ctrl[0]),
        .interval_count(32'd0), .long_count(32'd0),
        .timecode_nom(timecode_nom_ctrl), .timecode_red(timecode_red_ctrl),
        .count_pulse(count_pulse), .tap_last(12'd0), .hk_adc(64'd0), .lane_delays(91'd0),
        .tmr_corrected_in(links_corrected_ctrl),
        .event_adc_lost(1'b0), .event_adc_returned(1'b0),
        .event_failover(failover_ctrl), .event_failover_link(failover_link_ctrl),
        .event_tap_error(1'b0), .event_tap_detail(12'd0),
        .event_reply_discarded(reply_dropped_ctrl), .event_reply_detail(reply_dropped_detail),
        .ms_count(ms_count)
    );

    // DISCRETES
    // The watchdog kick toggles every 2^21 ctrl25 cycles (84 ms) while
    // the control domain runs, as in the primary.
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

    assign reboot_request = 1'b0;
    assign image_fallback = 1'b1;
    assign status         = {link_levels[2], |link_levels[1:0], 2'b00};

    // PARKED ADC AND HOUSEKEEPING CONTROL
    // Both SPI ports sit at the mode 0 idle level and no frame is sent. The
    // ADC reset and power-down lines hold the level that the primary leaves
    // them at after its setup, so the ADC runs on its own power-on defaults.
    assign adc_spi_sclk  = 1'b0;
    assign adc_spi_mosi  = 1'b0;
    assign adc_spi_cs_n  = 1'b1;
    assign adc_reset     = 1'b0;
    assign adc_powerdown = 1'b0;
    assign hk_spi_sclk   = 1'b0;
    assign hk_spi_mosi   = 1'b0;
    assign hk_spi_cs_n   = 1'b1;

    // INPUTS AND OUTPUTS WITHOUT A CONSUMER
    // The ADC lanes, clock and frame keep their LVDS buffers and termination
    // from the constraints, and no logic reads them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, adc_clk, adc_frame, adc_data_h, adc_data_v, adc_spi_miso, hk_spi_miso,
                    state_nom, state_red, sci_wr_free,
                    select_unused_ready, link_view_ready, failover_ready, reply_dropped_ready,
                    cfg_frames, cfg_long_length, cfg_fft_shift, cfg_sk_low, cfg_sk_high, cfg_sk_low_bin0,
                    cfg_sk_high_bin0, cfg_power_h, cfg_power_v, cfg_science_ctrl, commit, commit_pending,
                    dest_addr, dest_write, tap_valid, tap_channels, tap_addr, tap_data, upload_active,
                    ms_count};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
