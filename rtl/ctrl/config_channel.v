// Copy of a settings set from the control domain into a triplicated shadow.
module config_channel #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_set,
    input  wire [3:0]       src_number,    // commit number of src_set
    input  wire             src_change,    // set or number changes on this edge
    output wire             src_acked,     // destination holds src_number
    output wire             src_corrected,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire [WIDTH-1:0] dst_set,
    output wire             dst_loaded,
    output wire             dst_corrected
);

    // SOURCE SIDE
    wire             send_ready;
    wire             ack_valid;
    wire [3:0]       ack_number;
    wire             request_seen;
    wire             dst_request;

    wire             dirty;
    wire [3:0]       acked_number;

    cdc_sync request_to_src (.clk(src_clk), .rst(src_rst), .d(dst_request), .q(request_seen));

    // Both handshakes carry a parity bit, so a single upset in either drops
    // a set or its acknowledge rather than changing it. The set is sent
    // again while the destination has not returned the current number, so
    // a dropped word does not leave COMMIT pending.
    wire [3:0] acked_next = ack_valid ? ack_number : acked_number;
    wire take       = dirty && send_ready;
    wire dirty_next = src_change | request_seen | (dirty & ~send_ready) | (acked_next != src_number);

    tmr_group #(.WIDTH(5), .INIT(5'b00001)) u_source (
        .clk(src_clk), .rst(src_rst),
        .load(src_change | request_seen | take | ack_valid),
        .d({acked_next, dirty_next}),
        .q({acked_number, dirty}), .corrected(src_corrected));

    assign src_acked = !dirty && acked_number == src_number;

    // CROSSINGS
    wire             copy_valid;
    wire [WIDTH+3:0] copy_data;
    wire             ack_ready;
    wire             ack_send;
    wire [3:0]       loaded_number;

    cdc_handshake #(.WIDTH(WIDTH + 4), .CHECK(1)) u_copy (
        .src_clk(src_clk), .src_rst(src_rst),
        .src_valid(dirty), .src_data({src_number, src_set}), .src_ready(send_ready),
        .dst_clk(dst_clk), .dst_rst(dst_rst),
        .dst_valid(copy_valid), .dst_data(copy_data));

    cdc_handshake #(.WIDTH(4), .CHECK(1)) u_ack (
        .src_clk(dst_clk), .src_rst(dst_rst),
        .src_valid(ack_send), .src_data(loaded_number), .src_ready(ack_ready),
        .dst_clk(src_clk), .dst_rst(src_rst),
        .dst_valid(ack_valid), .dst_data(ack_number));

    // DESTINATION SIDE
    // A control-domain reset clears the loaded flag at once, so no interval
    // starts on a set that the control domain no longer reads back.
    wire             peer_reset;
    wire             loaded;
    wire [WIDTH-1:0] shadow;

    reset_sync #(.STAGES(3)) src_reset_to_dst (.clk(dst_clk), .rst_in(src_rst), .rst_out(peer_reset));

    wire arrive      = copy_valid && !peer_reset;
    wire loaded_next = arrive | (loaded & ~peer_reset);
    wire ack_next    = arrive | (ack_send & ~ack_ready);
    wire state_corrected, shadow_corrected;

    tmr_group #(.WIDTH(6), .INIT(6'd0)) u_state (
        .clk(dst_clk), .rst(dst_rst), .load(1'b1),
        .d({ack_next, arrive ? copy_data[WIDTH+3:WIDTH] : loaded_number, loaded_next}),
        .q({ack_send, loaded_number, loaded}), .corrected(state_corrected));

    tmr_group #(.WIDTH(WIDTH), .INIT(INIT)) u_shadow (
        .clk(dst_clk), .rst(dst_rst), .load(arrive), .d(copy_data[WIDTH-1:0]),
        .q(shadow), .corrected(shadow_corrected));

    assign dst_corrected = state_corrected | shadow_corrected;

    reg request;

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst)
            request <= 1'b1;
        else
            request <= !loaded;

    assign dst_request = request;
    assign dst_set     = shadow;
    assign dst_loaded  = loaded && !peer_reset;

endmodule
