// Reported-word map of the front end, 2,048 x 3, one read and one write port.
module pfb_report_ram (
    input  wire        clk,
    input  wire [10:0] read_address,
    output reg  [2:0]  q,
    input  wire        write,
    input  wire [10:0] write_address,
    input  wire [2:0]  data
);

    // The front end forwards the two writes that a read can miss, so the
    // collision of a read and a write on one word is waived.
    (* no_rw_check *)
    reg [2:0] memory [0:2047];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= data;
        q <= memory[read_address];
    end

endmodule
