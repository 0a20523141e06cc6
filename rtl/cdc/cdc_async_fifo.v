// Asynchronous FIFO with Gray pointers and a two-sided reset bridge.
module cdc_async_fifo #(
    parameter WIDTH          = 8,
    parameter ADDR           = 4,
    parameter REGISTERED_FULL = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire             wr_open,      // out of reset, read side seen out of reset

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready,
    output wire             rd_open       // out of reset, write side seen out of reset
);

    localparam DEPTH = 1 << ADDR;

    function [ADDR:0] gray_to_bin;
        input [ADDR:0] gray;
        integer i;
        begin
            gray_to_bin[ADDR] = gray[ADDR];
            for (i = ADDR - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // More than DEPTH words apart, which no pair of pointers ever is
    function over_depth;
        input [ADDR:0] distance;
        over_depth = distance[ADDR] && |distance[ADDR-1:0];
    endfunction

    // RESET BRIDGE
    // Either reset clears both sides at once, so a pointer never jumps
    // while the other side's synchronizer is live. A pointer check that
    // fails on either side restarts the crossing through the same bridge.
    wire wr_rst_local;
    wire rd_rst_local;
    reg  wr_fault;
    reg  rd_fault;

    reset_replica wr_replica (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_rst_local));
    reset_replica rd_replica (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_rst_local));

    wire reset_any = wr_rst_local | rd_rst_local | wr_fault | rd_fault;
    wire wr_reset;
    wire rd_reset;

    reset_sync wr_bridge (.clk(wr_clk), .rst_in(reset_any), .rst_out(wr_reset));
    reset_sync rd_bridge (.clk(rd_clk), .rst_in(reset_any), .rst_out(rd_reset));

    // peer acknowledge
    wire wr_peer_up;
    wire rd_peer_up;

    cdc_sync rd_up_to_wr (.clk(wr_clk), .rst(wr_reset), .d(~rd_reset), .q(wr_peer_up));
    cdc_sync wr_up_to_rd (.clk(rd_clk), .rst(rd_reset), .d(~wr_reset), .q(rd_peer_up));

    assign wr_open = !wr_reset && wr_peer_up;
    assign rd_open = !rd_reset && rd_peer_up;

    // STORAGE
    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] rd_word;
    reg [ADDR:0]    wr_bin;
    reg [ADDR:0]    wr_gray;
    reg [ADDR:0]    rd_bin;
    reg [ADDR:0]    rd_gray;

    // WRITE SIDE
    wire [ADDR:0] wr_rd_gray;
    wire [ADDR:0] wr_rd_bin = gray_to_bin(wr_rd_gray);
    wire          wr_full;
    wire          wr_take   = wr_valid && wr_ready;
    wire [ADDR:0] wr_bin_next = wr_bin + 1'b1;

    // A registered full flag keeps the pointer decode off the path to the
    // write enable. It is taken from the pointer after this cycle's write
    // and a decoded copy of the read pointer one cycle older than the
    // synchronizer output, so it clears up to two cycles late and is never
    // clear while the FIFO is full: the read pointer only moves on, and the
    // write pointer never leads the copy by more than DEPTH. Both outcomes
    // are compared first and the write selects between them last, so the
    // write enable drives one LUT before the flag.
    generate
        if (REGISTERED_FULL) begin : full_registered
            reg           full_q;
            reg  [ADDR:0] rd_bin_copy;
            wire          full_if_take = (wr_bin_next[ADDR] != rd_bin_copy[ADDR]) &&
                                         (wr_bin_next[ADDR-1:0] == rd_bin_copy[ADDR-1:0]);
            wire          full_if_hold = (wr_bin[ADDR] != rd_bin_copy[ADDR]) &&
                                         (wr_bin[ADDR-1:0] == rd_bin_copy[ADDR-1:0]);

            always @(posedge wr_clk or posedge wr_reset)
                if (wr_reset) begin
                    rd_bin_copy <= {(ADDR + 1){1'b0}};
                    full_q      <= 1'b0;
                end else begin
                    rd_bin_copy <= wr_rd_bin;
                    full_q      <= wr_take ? full_if_take : full_if_hold;
                end

            assign wr_full = full_q;
        end else begin : full_decoded
            assign wr_full = (wr_bin[ADDR] != wr_rd_bin[ADDR]) &&
                             (wr_bin[ADDR-1:0] == wr_rd_bin[ADDR-1:0]);
        end
    endgenerate

    assign wr_ready = wr_open && !wr_full;

    cdc_sync #(.WIDTH(ADDR + 1)) rd_ptr_to_wr (
        .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(wr_rd_gray));

    always @(posedge wr_clk)
        if (wr_take)
            mem[wr_bin[ADDR-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_reset)
        if (wr_reset) begin
            wr_bin  <= {(ADDR + 1){1'b0}};
            wr_gray <= {(ADDR + 1){1'b0}};
        end else if (wr_take) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end

    // WRITE SIDE CHECK
    // The Gray register must be the code of the binary one, and the
    // pointer must lead the read pointer seen by at most DEPTH. The second
    // test is made on a registered pair, so that it stays off the full flag.
    reg [ADDR:0] wr_bin_seen;
    reg [ADDR:0] wr_rd_seen;

    always @(posedge wr_clk or posedge wr_reset)
        if (wr_reset) begin
            wr_bin_seen <= {(ADDR + 1){1'b0}};
            wr_rd_seen  <= {(ADDR + 1){1'b0}};
        end else begin
            wr_bin_seen <= wr_bin;
            wr_rd_seen  <= wr_rd_bin;
        end

    always @(posedge wr_clk or posedge wr_rst_local)
        if (wr_rst_local)
            wr_fault <= 1'b0;
        else
            wr_fault <= (wr_gray != (wr_bin ^ (wr_bin >> 1))) || over_depth(wr_bin_seen - wr_rd_seen);

    // READ SIDE
    wire [ADDR:0] rd_wr_gray;
    wire [ADDR:0] rd_wr_bin  = gray_to_bin(rd_wr_gray);
    wire          rd_take    = rd_valid && rd_ready;
    wire [ADDR:0] rd_bin_next = rd_bin + 1'b1;
    wire [ADDR-1:0] rd_addr  = rd_take ? rd_bin_next[ADDR-1:0] : rd_bin[ADDR-1:0];

    assign rd_valid = rd_open && (rd_bin != rd_wr_bin);
    assign rd_data  = rd_word;

    cdc_sync #(.WIDTH(ADDR + 1)) wr_ptr_to_rd (
        .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(rd_wr_gray));

    // The word at the read pointer is fetched again every cycle, so a
    // write that lands while the FIFO is empty is seen before rd_valid rises.
    always @(posedge rd_clk)
        rd_word <= mem[rd_addr];

    always @(posedge rd_clk or posedge rd_reset)
        if (rd_reset) begin
            rd_bin  <= {(ADDR + 1){1'b0}};
            rd_gray <= {(ADDR + 1){1'b0}};
        end else if (rd_take) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end

    // READ SIDE CHECK
    reg [ADDR:0] rd_bin_seen;
    reg [ADDR:0] rd_wr_seen;

    always @(posedge rd_clk or posedge rd_reset)
        if (rd_reset) begin
            rd_bin_seen <= {(ADDR + 1){1'b0}};
            rd_wr_seen  <= {(ADDR + 1){1'b0}};
        end else begin
            rd_bin_seen <= rd_bin;
            rd_wr_seen  <= rd_wr_bin;
        end

    always @(posedge rd_clk or posedge rd_rst_local)
        if (rd_rst_local)
            rd_fault <= 1'b0;
        else
            rd_fault <= (rd_gray != (rd_bin ^ (rd_bin >> 1))) || over_depth(rd_wr_seen - rd_bin_seen);

endmodule
