// Control domain: command decoder, register file, housekeeping and events.
module control_unit #(
    parameter FALLBACK      = 0,
    parameter CYCLES_PER_MS = 25000
) (
    input  wire         clk,
    input  wire         rst,

    // received packets
    input  wire         nom_rx_valid,
    input  wire [7:0]   nom_rx_data,
    input  wire         nom_rx_end,
    input  wire         nom_rx_error,
    output wire         nom_rx_ready,
    input  wire         red_rx_valid,
    input  wire [7:0]   red_rx_data,
    input  wire         red_rx_end,
    input  wire         red_rx_error,
    output wire         red_rx_ready,

    // control packet FIFO
    output wire         wr_valid,
    output wire [7:0]   wr_data,
    output wire         wr_end,
    output wire         wr_abort,
    output wire [1:0]   wr_tag,
    input  wire [15:0]  wr_free,

    // time-code tag of the active link
    input  wire [7:0]   tag_timecode,
    input  wire         tag_link,
    input  wire         tag_valid,

    // committed set and configuration link
    output wire [9:0]   cfg_frames,
    output wire [10:0]  cfg_long_length,
    output wire [19:0]  cfg_sk_low,
    output wire [19:0]  cfg_sk_high,
    output wire [19:0]  cfg_sk_low_bin0,
    output wire [19:0]  cfg_sk_high_bin0,
    output wire [47:0]  cfg_power_h,
    output wire [47:0]  cfg_power_v,
    output wire [10:0]  cfg_fft_shift,
    output wire [2:0]   cfg_science_ctrl,
    output wire         commit,
    output wire         commit_pending,
    input  wire         commit_acked,
    output wire [7:0]   dest_addr,
    output wire         dest_write,
    output wire         tap_valid,
    output wire [1:0]   tap_channels,
    output wire [10:0]  tap_addr,
    output wire [63:0]  tap_data,
    input  wire         tap_full,
    output wire         upload_active,

    // link control
    output wire [1:0]   link_enable,
    output wire         link_select_valid,
    output wire         link_select,
    output wire [23:0]  link_timeout,
    output wire [23:0]  credit_timeout,

    // status, synchronized into this domain
    input  wire [6:0]   status_in,
    input  wire         timecode_valid,
    input  wire [31:0]  interval_count,
    input  wire [31:0]  long_count,
    input  wire [7:0]   timecode_nom,
    input  wire [7:0]   timecode_red,
    input  wire [19:0]  count_pulse,
    input  wire [11:0]  tap_last,
    input  wire [63:0]  hk_adc,
    input  wire [90:0]  lane_delays,
    input  wire         tmr_corrected_in,

    // events
    input  wire         event_adc_lost,
    input  wire         event_adc_returned,
    input  wire         event_failover,
    input  wire         event_failover_link,
    input  wire         event_tap_error,
    input  wire [11:0]  event_tap_detail,
    input  wire         event_reply_discarded,
    input  wire [16:0]  event_reply_detail,

    output wire [31:0]  ms_count
);

    // MILLISECOND COUNT
    reg  [15:0] prescale;
    reg  [31:0] milliseconds;
    wire        ms_tick = prescale == CYCLES_PER_MS - 1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            prescale     <= 16'd0;
            milliseconds <= 32'd0;
        end else if (ms_tick) begin
            prescale     <= 16'd0;
            milliseconds <= milliseconds + 32'd1;
        end else
            prescale <= prescale + 16'd1;

    assign ms_count = milliseconds;

    // REGISTER BUS
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire [7:0]  bus_status;

    wire [7:0]   node_addr;
    wire [15:0]  hk_period;
    wire [31:0]  status_word;
    wire [319:0] counters;
    wire         registers_corrected;
    wire         decoder_corrected;
    wire         rejected;
    wire         reply_dropped;

    // Replies dropped here and discards reported by the link manager both
    // count in REPLIES_DROPPED. Rejected commands count in COMMANDS_REJECTED.
    wire [19:0] counted = count_pulse | {1'b0, rejected, reply_dropped | event_reply_discarded, 17'd0};

    register_file #(.FALLBACK(FALLBACK)) u_registers (
        .clk(clk), .rst(rst),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .cfg_frames(cfg_frames), .cfg_long_length(cfg_long_length),
        .cfg_sk_low(cfg_sk_low), .cfg_sk_high(cfg_sk_high),
        .cfg_sk_low_bin0(cfg_sk_low_bin0), .cfg_sk_high_bin0(cfg_sk_high_bin0),
        .cfg_power_h(cfg_power_h), .cfg_power_v(cfg_power_v),
        .cfg_fft_shift(cfg_fft_shift), .cfg_science_ctrl(cfg_science_ctrl),
        .commit(commit), .commit_pending(commit_pending), .commit_acked(commit_acked),
        .node_addr(node_addr), .dest_addr(dest_addr), .dest_write(dest_write),
        .link_enable(link_enable), .link_select_valid(link_select_valid), .link_select(link_select),
        .link_timeout(link_timeout), .credit_timeout(credit_timeout), .hk_period(hk_period),
        .tap_valid(tap_valid), .tap_channels(tap_channels), .tap_addr(tap_addr), .tap_data(tap_data),
        .tap_full(tap_full), .upload_active(upload_active),
        .status_in(status_in), .timecode_valid(timecode_valid),
        .interval_count(interval_count), .long_count(long_count),
        .timecode_nom(timecode_nom), .timecode_red(timecode_red), .ms_count(milliseconds),
        .lane_delays(lane_delays),
        .status_word(status_word),
        .count_pulse(counted), .tap_last(tap_last), .counters(counters),
        .tmr_corrected(registers_corrected));

    // COMMANDS
    wire        reply_request;
    wire        reply_link;
    wire [15:0] reply_seq;
    wire [63:0] reply_payload;
    wire        reply_done;

    command_decoder u_decoder (
        .clk(clk), .rst(rst), .node_addr(node_addr),
        .nom_rx_valid(nom_rx_valid), .nom_rx_data(nom_rx_data), .nom_rx_end(nom_rx_end),
        .nom_rx_error(nom_rx_error), .nom_rx_ready(nom_rx_ready),
        .red_rx_valid(red_rx_valid), .red_rx_data(red_rx_data), .red_rx_end(red_rx_end),
        .red_rx_error(red_rx_error), .red_rx_ready(red_rx_ready),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .reply_request(reply_request), .reply_link(reply_link), .reply_seq(reply_seq),
        .reply_payload(reply_payload), .reply_done(reply_done),
        .rejected(rejected), .tmr_corrected(decoder_corrected));

    // CORRECTIONS
    reg [15:0] corrections;

    always @(posedge clk or posedge rst)
        if (rst)
            corrections <= 16'd0;
        else if ((registers_corrected || decoder_corrected || tmr_corrected_in) && corrections != 16'hFFFF)
            corrections <= corrections + 16'd1;

    // HOUSEKEEPING AND EVENTS
    wire         hk_request;
    wire [511:0] hk_payload;
    wire         hk_done;
    wire         event_request;
    wire [31:0]  event_payload;
    wire         event_done;

    housekeeping u_housekeeping (
        .clk(clk), .rst(rst), .ms_tick(ms_tick), .hk_period(hk_period),
        .status_word(status_word), .interval_count(interval_count), .long_count(long_count),
        .timecode_nom(timecode_nom), .timecode_red(timecode_red), .counters(counters),
        .hk_adc(hk_adc), .tmr_corrections(corrections),
        .hk_request(hk_request), .hk_payload(hk_payload), .hk_done(hk_done));

    // One event of a code per 8.192 ms, the interval of the link budget
    event_queue #(.SPACING(CYCLES_PER_MS * 8192 / 1000)) u_events (
        .clk(clk), .rst(rst),
        .adc_lost(event_adc_lost), .adc_returned(event_adc_returned),
        .failover(event_failover), .failover_link(event_failover_link),
        .tap_error(event_tap_error), .tap_error_detail(event_tap_detail),
        .reply_discarded(reply_dropped | event_reply_discarded),
        .reply_discarded_detail(reply_dropped ? {reply_link, reply_seq} : event_reply_detail),
        .event_request(event_request), .event_payload(event_payload), .event_done(event_done));

    // PACKET WRITER
    control_writer u_writer (
        .clk(clk), .rst(rst),
        .dest_addr(dest_addr), .timecode(tag_timecode), .timecode_link(tag_link),
        .timecode_valid(tag_valid), .ms_count(milliseconds),
        .reply_request(reply_request), .reply_link(reply_link), .reply_seq(reply_seq),
        .reply_payload(reply_payload), .reply_done(reply_done), .reply_dropped(reply_dropped),
        .event_request(event_request), .event_payload(event_payload), .event_done(event_done),
        .hk_request(hk_request), .hk_payload(hk_payload), .hk_done(hk_done),
        .wr_valid(wr_valid), .wr_data(wr_data), .wr_end(wr_end), .wr_abort(wr_abort),
        .wr_tag(wr_tag), .wr_free(wr_free));

endmodule
