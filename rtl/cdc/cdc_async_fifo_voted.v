// Asynchronous FIFO whose pointers and their crossings are triplicated.
module cdc_async_fifo_voted #(
    parameter WIDTH = 8,
    parameter ADDR  = 1
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire             wr_corrected, // a write side copy was outvoted

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready,
    output wire             rd_corrected  // a read side copy was outvoted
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

    // RESET BRIDGE
    wire wr_rst_local;
    wire rd_rst_local;

    reset_replica wr_replica (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_rst_local));
    reset_replica rd_replica (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_rst_local));

    wire reset_any = wr_rst_local | rd_rst_local;
    wire wr_reset;
    wire rd_reset;

    reset_sync wr_bridge (.clk(wr_clk), .rst_in(reset_any), .rst_out(wr_reset));
    reset_sync rd_bridge (.clk(rd_clk), .rst_in(reset_any), .rst_out(rd_reset));

    // peer acknowledge
    wire wr_peer_up;
    wire rd_peer_up;

    cdc_sync rd_up_to_wr (.clk(wr_clk), .rst(wr_reset), .d(~rd_reset), .q(wr_peer_up));
    cdc_sync wr_up_to_rd (.clk(rd_clk), .rst(rd_reset), .d(~wr_reset), .q(rd_peer_up));

    // STORAGE
    // The queued words are held groups and the read word a voted group, so
    // a single upset in a word waiting to cross or being read is outvoted.
    // The entries are written in the write domain and only read once the
    // write pointer has crossed, as the memory of a plain FIFO is. They are
    // cleared by the write side's own reset, not by the bridge, so an upset
    // in a bridge that resets one side alone can only repeat the last words
    // written, never give cleared ones.
    wire [WIDTH-1:0] entry [0:DEPTH-1];
    wire [DEPTH-1:0] entry_flags;
    wire [ADDR:0]    wr_rd_gray;             // read pointer seen by the writer
    wire [ADDR:0]    rd_wr_gray;             // write pointer seen by the reader

    // WRITE SIDE
    // The pointer is a voted group, and its Gray code leaves through three
    // launch copies and three synchronizers, voted in the read domain. Each
    // synchronizer holds the old or the new code, which differ in one bit,
    // so the vote is one of the two even with one copy wrong.
    wire [ADDR:0] wr_bin;
    wire [ADDR:0] wr_gray = wr_bin ^ (wr_bin >> 1);
    wire [ADDR:0] wr_rd_bin = gray_to_bin(wr_rd_gray);
    wire          wr_full   = (wr_bin[ADDR] != wr_rd_bin[ADDR]) &&
                              (wr_bin[ADDR-1:0] == wr_rd_bin[ADDR-1:0]);
    wire          wr_take   = wr_valid && wr_ready;
    wire [1:0]    wr_flags;

    assign wr_ready     = !wr_reset && wr_peer_up && !wr_full;
    assign wr_corrected = |wr_flags | |entry_flags;

    tmr_group #(.WIDTH(ADDR + 1)) u_write (
        .clk(wr_clk), .rst(wr_reset), .load(1'b1), .d(wr_take ? wr_bin + 1'b1 : wr_bin),
        .q(wr_bin), .corrected(wr_flags[0]));

    cdc_sync_voted #(.WIDTH(ADDR + 1)) wr_ptr_to_rd (
        .src_clk(wr_clk), .src_rst(wr_reset), .d(wr_gray), .corrected(wr_flags[1]),
        .clk(rd_clk), .rst(rd_reset), .q(rd_wr_gray));

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            tmr_group #(.WIDTH(WIDTH), .HOLD(1)) u_entry (
                .clk(wr_clk), .rst(wr_rst_local), .load(wr_take && wr_bin[ADDR-1:0] == e), .d(wr_data),
                .q(entry[e]), .corrected(entry_flags[e]));
        end
    endgenerate

    // READ SIDE
    wire [ADDR:0]   rd_bin;
    wire [ADDR:0]   rd_gray = rd_bin ^ (rd_bin >> 1);
    wire [ADDR:0]   rd_wr_bin = gray_to_bin(rd_wr_gray);
    wire            rd_take   = rd_valid && rd_ready;
    wire [ADDR:0]   rd_bin_next = rd_bin + 1'b1;
    wire [ADDR-1:0] rd_addr   = rd_take ? rd_bin_next[ADDR-1:0] : rd_bin[ADDR-1:0];
    wire [2:0]      rd_flags;

    assign rd_valid     = !rd_reset && rd_peer_up && (rd_bin != rd_wr_bin);
    assign rd_corrected = |rd_flags;

    tmr_group #(.WIDTH(ADDR + 1)) u_read (
        .clk(rd_clk), .rst(rd_reset), .load(1'b1), .d(rd_take ? rd_bin_next : rd_bin),
        .q(rd_bin), .corrected(rd_flags[0]));

    cdc_sync_voted #(.WIDTH(ADDR + 1)) rd_ptr_to_wr (
        .src_clk(rd_clk), .src_rst(rd_reset), .d(rd_gray), .corrected(rd_flags[1]),
        .clk(wr_clk), .rst(wr_reset), .q(wr_rd_gray));

    tmr_group #(.WIDTH(WIDTH)) u_word (
        .clk(rd_clk), .rst(rd_reset), .load(1'b1), .d(entry[rd_addr]),
        .q(rd_data), .corrected(rd_flags[2]));

endmodule
