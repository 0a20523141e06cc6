// Committed settings and tap words from the control domain to dsp96 and dsp72.
`include "register_defaults.vh"

module config_link (
    // control domain
    input  wire         ctrl_clk,
    input  wire         ctrl_rst,
    input  wire [9:0]   ctrl_frames,
    input  wire [10:0]  ctrl_long_length,
    input  wire [19:0]  ctrl_sk_low,
    input  wire [19:0]  ctrl_sk_high,
    input  wire [19:0]  ctrl_sk_low_bin0,
    input  wire [19:0]  ctrl_sk_high_bin0,
    input  wire [47:0]  ctrl_power_h,
    input  wire [47:0]  ctrl_power_v,
    input  wire [10:0]  ctrl_fft_shift,
    input  wire [2:0]   ctrl_science_ctrl,
    input  wire [7:0]   ctrl_dest_addr,
    input  wire         ctrl_commit,
    input  wire         ctrl_dest_write,
    output wire         ctrl_commit_acked,
    input  wire         ctrl_tap_valid,
    input  wire [1:0]   ctrl_tap_channels,
    input  wire [10:0]  ctrl_tap_addr,
    input  wire [63:0]  ctrl_tap_data,
    output wire         ctrl_tap_full,
    input  wire         ctrl_upload_active,
    output wire         ctrl_corrected,

    // dsp96
    input  wire         dsp96_clk,
    input  wire         dsp96_rst,
    output wire [10:0]  fft_shift,
    output wire         cfg96_loaded,
    output wire         upload_valid,
    output wire         upload_channel,
    output wire [10:0]  upload_addr,
    output wire [63:0]  upload_data,
    input  wire         upload_ready,
    output wire         upload_active,
    output wire         dsp96_corrected,

    // dsp72
    input  wire         dsp72_clk,
    input  wire         dsp72_rst,
    output wire [9:0]   frames,
    output wire [10:0]  long_length,
    output wire [19:0]  sk_low,
    output wire [19:0]  sk_high,
    output wire [19:0]  sk_low_bin0,
    output wire [19:0]  sk_high_bin0,
    output wire [47:0]  power_h,
    output wire [47:0]  power_v,
    output wire [2:0]   science_ctrl,
    output wire [7:0]   dest_addr,
    output wire         cfg72_loaded,
    output wire         dsp72_corrected
);

    localparam SET72 = 208;

    localparam [SET72-1:0] INIT72 = {`DEFAULT_DEST_ADDR, `DEFAULT_SCIENCE_CTRL,
                                     `DEFAULT_POWER_THRESHOLD, `DEFAULT_POWER_THRESHOLD,
                                     `DEFAULT_SK_HIGH_BIN0, `DEFAULT_SK_LOW_BIN0,
                                     `DEFAULT_SK_HIGH, `DEFAULT_SK_LOW,
                                     `DEFAULT_LONG_LENGTH, `DEFAULT_FRAMES};

    // COMMIT NUMBER
    // A DEST_ADDR write steps the number as a COMMIT does, so its set is
    // sent again until the number comes back, like a committed set.
    wire [3:0] number;
    wire [3:0] corrected;
    wire       change = ctrl_commit | ctrl_dest_write;

    tmr_group #(.WIDTH(4), .INIT(4'd0)) u_number (
        .clk(ctrl_clk), .rst(ctrl_rst), .load(change), .d(number + 4'd1),
        .q(number), .corrected(corrected[0]));

    // DSP72 SET
    wire             acked72;
    wire [SET72-1:0] set72;

    config_channel #(.WIDTH(SET72), .INIT(INIT72)) u_dsp72 (
        .src_clk(ctrl_clk), .src_rst(ctrl_rst),
        .src_set({ctrl_dest_addr, ctrl_science_ctrl, ctrl_power_v, ctrl_power_h,
                  ctrl_sk_high_bin0, ctrl_sk_low_bin0, ctrl_sk_high, ctrl_sk_low,
                  ctrl_long_length, ctrl_frames}),
        .src_number(number), .src_change(change),
        .src_acked(acked72), .src_corrected(corrected[1]),
        .dst_clk(dsp72_clk), .dst_rst(dsp72_rst),
        .dst_set(set72), .dst_loaded(cfg72_loaded), .dst_corrected(dsp72_corrected));

    assign {dest_addr, science_ctrl, power_v, power_h, sk_high_bin0, sk_low_bin0,
            sk_high, sk_low, long_length, frames} = set72;

    // DSP96 SET
    wire acked96;
    wire channel96_corrected;

    config_channel #(.WIDTH(11), .INIT(`DEFAULT_FFT_SHIFT)) u_dsp96 (
        .src_clk(ctrl_clk), .src_rst(ctrl_rst),
        .src_set(ctrl_fft_shift), .src_number(number), .src_change(change),
        .src_acked(acked96), .src_corrected(corrected[2]),
        .dst_clk(dsp96_clk), .dst_rst(dsp96_rst),
        .dst_set(fft_shift), .dst_loaded(cfg96_loaded), .dst_corrected(channel96_corrected));

    assign ctrl_commit_acked = acked72 && acked96;
    assign ctrl_corrected    = |corrected;

    // TAP WORDS
    // Two words fit in the crossing. A word with both channel bits set is
    // written to H and then to V. The pointers of the crossing and the bit
    // that picks the second channel are triplicated, because a word taken
    // twice, lost or sent to the wrong channel would change a tap.
    wire        tap_ready;
    wire        word_valid;
    wire [76:0] word;
    wire        word_done;
    wire        second;
    wire [1:0]  dsp96_flags;

    cdc_async_fifo_voted #(.WIDTH(77), .ADDR(1)) u_tap_queue (
        .wr_clk(ctrl_clk), .wr_rst(ctrl_rst),
        .wr_valid(ctrl_tap_valid), .wr_data({ctrl_tap_channels, ctrl_tap_addr, ctrl_tap_data}),
        .wr_ready(tap_ready), .wr_corrected(corrected[3]),
        .rd_clk(dsp96_clk), .rd_rst(dsp96_rst),
        .rd_valid(word_valid), .rd_data(word), .rd_ready(word_done), .rd_corrected(dsp96_flags[0]));

    wire both      = word[76] & word[75];
    wire accepted  = upload_valid && upload_ready;
    assign word_done = accepted && !(both && !second);

    assign ctrl_tap_full  = !tap_ready;
    assign upload_valid   = word_valid;
    assign upload_channel = second | (word[76] & ~word[75]);
    assign upload_addr    = word[74:64];
    assign upload_data    = word[63:0];

    tmr_group #(.WIDTH(1)) u_second (
        .clk(dsp96_clk), .rst(dsp96_rst), .load(accepted), .d(both && !second),
        .q(second), .corrected(dsp96_flags[1]));

    assign dsp96_corrected = channel96_corrected | |dsp96_flags;

    // UPLOAD ACTIVE LEVEL
    // Registered before the crossing, since the voter output may glitch on a write.
    reg active_flop;

    always @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst)
            active_flop <= 1'b0;
        else
            active_flop <= ctrl_upload_active;

    cdc_sync active_to_dsp96 (.clk(dsp96_clk), .rst(dsp96_rst), .d(active_flop), .q(upload_active));

endmodule
