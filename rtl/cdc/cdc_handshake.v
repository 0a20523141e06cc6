// Four-phase request and acknowledge crossing for a word.
module cdc_handshake #(
    parameter WIDTH = 8,
    parameter CHECK = 0                       // carry a parity bit and drop a word that fails it
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire             dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    // RESET BRIDGE
    // Each side's reset comes through a replica beside the bridge, so the
    // bridge is reached from two nearby flops (reset distribution in the
    // clock-domain crossing note).
    wire src_rst_local;
    wire dst_rst_local;

    reset_replica src_replica (.clk(src_clk), .rst_in(src_rst), .rst_out(src_rst_local));
    reset_replica dst_replica (.clk(dst_clk), .rst_in(dst_rst), .rst_out(dst_rst_local));

    wire reset_any = src_rst_local | dst_rst_local;
    wire src_reset;
    wire dst_reset;

    reset_sync src_bridge (.clk(src_clk), .rst_in(reset_any), .rst_out(src_reset));
    reset_sync dst_bridge (.clk(dst_clk), .rst_in(reset_any), .rst_out(dst_reset));

    wire src_peer_up;
    reg  acknowledge;

    cdc_sync dst_up_to_src (.clk(src_clk), .rst(src_reset), .d(~dst_reset), .q(src_peer_up));

    // SOURCE SIDE
    reg             request;
    reg [WIDTH-1:0] hold_data;
    wire            src_ack;
    wire            src_take = src_valid && src_ready;

    assign src_ready = !src_reset && src_peer_up && !request && !src_ack;

    cdc_sync ack_to_src (.clk(src_clk), .rst(src_reset), .d(acknowledge), .q(src_ack));

    reg hold_parity;

    // With CHECK a word is good for one transfer: the held parity is made
    // wrong once the acknowledge is back, and the output parity once the
    // word has been presented, so an upset of the request, the acknowledge
    // or the strobe after a transfer presents a word that fails the check
    // instead of the last word again.
    always @(posedge src_clk)
        if (src_take) begin
            hold_data   <= src_data;
            hold_parity <= ~^src_data;
        end else if (CHECK && src_ack)
            hold_parity <= ^hold_data;

    always @(posedge src_clk or posedge src_reset)
        if (src_reset)
            request <= 1'b0;
        else if (src_take)
            request <= 1'b1;
        else if (src_ack)
            request <= 1'b0;

    // DESTINATION SIDE
    wire dst_request;

    cdc_sync request_to_dst (.clk(dst_clk), .rst(dst_reset), .d(request), .q(dst_request));

    reg dst_strobe;
    reg dst_parity;

    always @(posedge dst_clk or posedge dst_reset)
        if (dst_reset) begin
            acknowledge <= 1'b0;
            dst_strobe  <= 1'b0;
        end else begin
            dst_strobe  <= dst_request && !acknowledge;
            acknowledge <= dst_request;
        end

    always @(posedge dst_clk)
        if (dst_request && !acknowledge) begin
            dst_data   <= hold_data;
            dst_parity <= hold_parity;
        end else if (CHECK && dst_strobe)
            dst_parity <= ^dst_data;

    // The check reads the output register itself, so an upset in the held
    // word or in the output register before its use drops the word. The
    // parity is odd, so that the parity flops of a one-bit word are not
    // merged with its data flops.
    generate
    if (CHECK) begin : g_check
        assign dst_valid = dst_strobe && (^{dst_parity, dst_data});
    end else begin : g_plain
        wire unused = &{1'b0, dst_parity};
        assign dst_valid = dst_strobe;
    end
    endgenerate

endmodule
