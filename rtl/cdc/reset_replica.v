// One flop of a domain reset, asserted asynchronously and released on the
// clock edge after its source. Each unit and each reset bridge takes its
// domain reset through a replica of its own, so that the reset is routed
// once across the device to the replica and from there only locally.
module reset_replica (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* keep *) reg q;

    // Kept on the process, so that Yosys does not merge the replicas of one
    // domain into a single flop.
    (* keep *)
    always @(posedge clk or posedge rst_in)
        if (rst_in)
            q <= 1'b1;
        else
            q <= 1'b0;

    assign rst_out = q;

endmodule
