// Three kept copies of a protected register and a flag for a corrected copy.
module tmr_group #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}},
    parameter LOAD_STAGE = 0              // 1: d is taken on the edge after load
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q,
    output reg              corrected   // one copy disagreed on the last edge
);

    wire [WIDTH-1:0] copy_a;
    wire [WIDTH-1:0] copy_b;
    wire [WIDTH-1:0] copy_c;
    wire [WIDTH-1:0] voted_a;

    (* keep *) tmr_copy #(.WIDTH(WIDTH), .INIT(INIT), .LOAD_STAGE(LOAD_STAGE)) tmr_a (
        .clk(clk), .rst(rst), .load(load), .d(d),
        .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c),
        .q(copy_a), .voted(voted_a));

    // Copies B and C vote for themselves only.
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep *) tmr_copy #(.WIDTH(WIDTH), .INIT(INIT), .LOAD_STAGE(LOAD_STAGE)) tmr_b (
        .clk(clk), .rst(rst), .load(load), .d(d),
        .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c),
        .q(copy_b), .voted());

    (* keep *) tmr_copy #(.WIDTH(WIDTH), .INIT(INIT), .LOAD_STAGE(LOAD_STAGE)) tmr_c (
        .clk(clk), .rst(rst), .load(load), .d(d),
        .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c),
        .q(copy_c), .voted());
    /* verilator lint_on PINCONNECTEMPTY */

    assign q = voted_a;

    always @(posedge clk or posedge rst)
        if (rst)
            corrected <= 1'b0;
        else
            corrected <= |((copy_a ^ copy_b) | (copy_a ^ copy_c));

endmodule
