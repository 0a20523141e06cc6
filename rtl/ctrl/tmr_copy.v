// One copy of a triplicated register, with its own majority voter.
(* keep_hierarchy *)
module tmr_copy #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}},
    parameter LOAD_STAGE = 0              // 1: the copy takes d on the edge after load
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    input  wire [WIDTH-1:0] copy_a,
    input  wire [WIDTH-1:0] copy_b,
    input  wire [WIDTH-1:0] copy_c,
    output wire [WIDTH-1:0] q,
    output wire [WIDTH-1:0] voted
);

    (* keep *) reg [WIDTH-1:0] state;

    assign voted = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
    assign q     = state;

    // LOAD
    // With LOAD_STAGE, each copy registers the load in a flop of its own, so
    // that a wide group whose copies lie apart is loaded from three nearby
    // flops instead of one net across all of them. An upset in that flop
    // makes its copy take or miss one load, which the vote repairs on the
    // next edge like any other single-copy error.
    // The flop is left without a keep, so that synthesis removes it from the
    // groups without LOAD_STAGE, where nothing reads it.
    reg load_q;

    always @(posedge clk or posedge rst)
        if (rst)
            load_q <= 1'b0;
        else
            load_q <= load;

    wire take = (LOAD_STAGE != 0) ? load_q : load;

    // Every cycle the copy takes either new data or the vote, so a flipped
    // bit is overwritten on the next edge.
    always @(posedge clk or posedge rst)
        if (rst)
            state <= INIT;
        else
            state <= take ? d : voted;

endmodule
