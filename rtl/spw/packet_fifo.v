// Store-and-forward packet FIFO from a writer domain into tx100.
module packet_fifo #(
    parameter ADDR   = 14,                   // 2^ADDR bytes
    parameter TAGGED = 0                     // keep a 2-bit link tag per packet
) (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_valid,
    input  wire [7:0]  wr_data,
    input  wire        wr_end,
    input  wire        wr_abort,
    input  wire [1:0]  wr_tag,
    output wire [15:0] wr_free,

    input  wire        rd_clk,
    input  wire        rd_rst,
    output wire        rd_valid,
    output wire [7:0]  rd_data,
    output wire        rd_last,
    output wire [1:0]  rd_tag,
    input  wire        rd_ready,
    input  wire        rd_release,
    input  wire        rd_rewind,
    output wire        rd_flushed
);

    localparam DEPTH = 1 << ADDR;
    localparam WORD  = TAGGED ? 11 : 9;

    function [ADDR:0] gray_to_bin;
        input [ADDR:0] gray;
        integer i;
        begin
            gray_to_bin[ADDR] = gray[ADDR];
            for (i = ADDR - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // More than DEPTH words apart, which no pair of ordered pointers ever is
    function over_depth;
        input [ADDR:0] distance;
        over_depth = distance[ADDR] && |distance[ADDR-1:0];
    endfunction

    // RESET BRIDGE
    // A pointer check that fails on either side restarts the FIFO through
    // the bridge, as a reset of either side does.
    wire wr_rst_local;
    wire rd_rst_local;
    reg  wr_fault;
    reg  rd_fault;

    reset_replica wr_replica (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_rst_local));
    reset_replica rd_replica (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_rst_local));

    wire reset_any = wr_rst_local | rd_rst_local | wr_fault | rd_fault;
    wire wr_reset;
    wire rd_reset;
    wire wr_peer_up;
    wire rd_peer_up;

    reset_sync wr_bridge (.clk(wr_clk), .rst_in(reset_any), .rst_out(wr_reset));
    reset_sync rd_bridge (.clk(rd_clk), .rst_in(reset_any), .rst_out(rd_reset));

    cdc_sync rd_up_to_wr (.clk(wr_clk), .rst(wr_reset), .d(~rd_reset), .q(wr_peer_up));
    cdc_sync wr_up_to_rd (.clk(rd_clk), .rst(rd_reset), .d(~wr_reset), .q(rd_peer_up));

    // STORAGE
    // The commit and release pointers move a whole packet at a time, so
    // each is followed by a counter that steps towards it once per cycle,
    // and the Gray code of that counter crosses, one bit changing at a time.
    wire [WORD-1:0] rd_word;
    reg [ADDR:0]   commit_bin;               // writer, follows wr_commit
    reg [ADDR:0]   commit_gray;
    reg [ADDR:0]   start_bin;                // reader, follows rd_start
    reg [ADDR:0]   start_gray;

    // WRITE SIDE
    // A byte offered with no room spoils its packet, which is then dropped
    // at its end instead of being committed.
    reg  [ADDR:0] wr_ptr;
    reg  [ADDR:0] wr_commit;
    reg  [ADDR:0] wr_start_bin;
    reg  [15:0]   wr_free_q;
    reg           spoiled;
    wire [ADDR:0] wr_start_gray;
    wire [ADDR:0] wr_used = wr_ptr - wr_start_bin;
    wire          wr_room = wr_peer_up && !wr_reset && (wr_used != DEPTH[ADDR:0]);
    wire          wr_take = wr_valid && !wr_abort && wr_room;
    wire [WORD-1:0] wr_word;

    generate
        if (TAGGED) begin : tagged_word
            assign wr_word = {wr_tag, wr_end, wr_data};
        end else begin : plain_word
            assign wr_word = {wr_end, wr_data};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0] tag_unused = wr_tag;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    cdc_sync #(.WIDTH(ADDR + 1)) start_to_wr (
        .clk(wr_clk), .rst(wr_reset), .d(start_gray), .q(wr_start_gray));

    always @(posedge wr_clk or posedge wr_reset)
        if (wr_reset) begin
            wr_ptr       <= {(ADDR + 1){1'b0}};
            wr_commit    <= {(ADDR + 1){1'b0}};
            commit_bin   <= {(ADDR + 1){1'b0}};
            commit_gray  <= {(ADDR + 1){1'b0}};
            wr_start_bin <= {(ADDR + 1){1'b0}};
            wr_free_q    <= 16'd0;
        end else begin
            wr_start_bin <= gray_to_bin(wr_start_gray);
            wr_free_q    <= wr_peer_up ? DEPTH[15:0] - {{(15 - ADDR){1'b0}}, wr_used} : 16'd0;

            if (commit_bin != wr_commit) begin
                commit_bin  <= commit_bin + 1'b1;
                commit_gray <= (commit_bin + 1'b1) ^ ((commit_bin + 1'b1) >> 1);
            end

            if (wr_abort) begin
                wr_ptr <= wr_commit;
            end else if (wr_valid && wr_end) begin
                if (spoiled || !wr_room) begin
                    wr_ptr <= wr_commit;
                end else begin
                    wr_ptr    <= wr_ptr + 1'b1;
                    wr_commit <= wr_ptr + 1'b1;
                end
            end else if (wr_valid && wr_room) begin
                wr_ptr <= wr_ptr + 1'b1;
            end
        end

    // SPOILED PACKET
    // These two flags follow the writer, so they are reset with the writer
    // only. A packet that the writer is in the middle of when the FIFO
    // restarts has lost its head, and its tail is dropped at its end.
    reg writing;                             // a packet is started and not ended

    always @(posedge wr_clk or posedge wr_rst_local)
        if (wr_rst_local) begin
            writing <= 1'b0;
            spoiled <= 1'b0;
        end else begin
            if (wr_abort)
                writing <= 1'b0;
            else if (wr_valid)
                writing <= !wr_end;

            if (wr_abort || (wr_valid && wr_end))
                spoiled <= 1'b0;
            else if ((wr_valid && !wr_room) || (!wr_peer_up && writing))
                spoiled <= 1'b1;
        end

    // WRITE SIDE CHECK
    // The commit counter and its Gray code agree, the pointers keep their
    // order (release seen, commit counter, commit, write pointer, with the
    // write pointer at most DEPTH ahead of the release seen), and between
    // packets the write pointer equals the commit. The last test finds a
    // flip of the top bit of either, which leaves them exactly DEPTH apart.
    always @(posedge wr_clk or posedge wr_rst_local)
        if (wr_rst_local)
            wr_fault <= 1'b0;
        else
            wr_fault <= (commit_gray != (commit_bin ^ (commit_bin >> 1))) ||
                        over_depth(wr_commit - commit_bin) || over_depth(wr_ptr - wr_commit) ||
                        over_depth(wr_ptr - wr_start_bin) || (!writing && wr_ptr != wr_commit);

    assign wr_free = wr_free_q;

    // READ SIDE
    // The memory read is registered twice (the EBR output goes through the
    // cascade mux), so words are fetched ahead into a four-word queue that
    // presents them first-word-fall-through. A rewind empties the queue and
    // fetches again from the start of the packet.
    reg  [ADDR:0]   rd_ptr;                  // next word handed out
    reg  [ADDR:0]   rd_start;
    reg             rd_start_parity;
    reg  [ADDR:0]   rd_commit;
    reg  [ADDR:0]   fetch_ptr;
    reg             fetch_1;
    reg             fetch_2;
    reg  [WORD-1:0] word_2;
    reg  [WORD-1:0] queue [0:3];
    reg  [1:0]      queue_head;
    reg  [1:0]      queue_tail;
    reg  [2:0]      queue_count;
    wire [ADDR:0]   rd_commit_gray;
    wire            rd_take  = rd_valid && rd_ready;
    wire [2:0]      in_flight = queue_count + {2'b00, fetch_1} + {2'b00, fetch_2};
    wire            fetch    = !rd_rewind && (fetch_ptr != rd_commit) && (in_flight < 3'd4);
    wire [WORD-1:0] head     = queue[queue_head];

    cdc_sync #(.WIDTH(ADDR + 1)) commit_to_rd (
        .clk(rd_clk), .rst(rd_reset), .d(commit_gray), .q(rd_commit_gray));

    // FLUSH FLAG
    // A reset of either side empties the FIFO under the reader. The flag
    // holds the read port closed until the reader acknowledges it with
    // rd_rewind, so a packet cut by the reset is never joined to the next.
    wire rd_closed;
    reg  flushed;

    cdc_sync closed_to_flag (.clk(rd_clk), .rst(1'b0), .d(!rd_peer_up), .q(rd_closed));

    always @(posedge rd_clk)
        flushed <= rd_closed || (flushed && !rd_rewind);

    assign rd_flushed = flushed;
    // rd_reset clears rd_peer_up and the queue count asynchronously, so it
    // is not looked at here, which keeps the bridge flop off this path.
    assign rd_valid   = rd_peer_up && !flushed && (queue_count != 3'd0);
    assign rd_data  = head[7:0];
    assign rd_last  = head[8];

    generate
        if (TAGGED) begin : tagged_read
            assign rd_tag = head[10:9];
        end else begin : plain_read
            assign rd_tag = 2'd2;
        end
    endgenerate

    // Deep FIFOs keep one memory per bit, so that each maps to a single EBR
    // in its deepest shape and no cascade multiplexer follows the EBR output.
    genvar bit_index;

    generate
        if (ADDR > 11) begin : planes
            for (bit_index = 0; bit_index < WORD; bit_index = bit_index + 1) begin : plane
                reg mem [0:DEPTH-1];
                reg out;

                always @(posedge wr_clk)
                    if (wr_take)
                        mem[wr_ptr[ADDR-1:0]] <= wr_word[bit_index];

                always @(posedge rd_clk)
                    out <= mem[fetch_ptr[ADDR-1:0]];

                assign rd_word[bit_index] = out;
            end
        end else begin : words
            reg [WORD-1:0] mem [0:DEPTH-1];
            reg [WORD-1:0] out;

            always @(posedge wr_clk)
                if (wr_take)
                    mem[wr_ptr[ADDR-1:0]] <= wr_word;

            always @(posedge rd_clk)
                out <= mem[fetch_ptr[ADDR-1:0]];

            assign rd_word = out;
        end
    endgenerate

    always @(posedge rd_clk)
        word_2 <= rd_word;

    always @(posedge rd_clk)
        if (fetch_2 && !rd_rewind)
            queue[queue_tail] <= word_2;

    always @(posedge rd_clk or posedge rd_reset)
        if (rd_reset) begin
            rd_ptr      <= {(ADDR + 1){1'b0}};
            rd_start    <= {(ADDR + 1){1'b0}};
            rd_start_parity <= 1'b0;
            rd_commit   <= {(ADDR + 1){1'b0}};
            start_bin   <= {(ADDR + 1){1'b0}};
            start_gray  <= {(ADDR + 1){1'b0}};
            fetch_ptr   <= {(ADDR + 1){1'b0}};
            fetch_1     <= 1'b0;
            fetch_2     <= 1'b0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            rd_commit <= gray_to_bin(rd_commit_gray);

            if (start_bin != rd_start) begin
                start_bin  <= start_bin + 1'b1;
                start_gray <= (start_bin + 1'b1) ^ ((start_bin + 1'b1) >> 1);
            end

            if (rd_rewind) begin
                rd_ptr      <= rd_start;
                fetch_ptr   <= rd_start;
                fetch_1     <= 1'b0;
                fetch_2     <= 1'b0;
                queue_head  <= 2'd0;
                queue_tail  <= 2'd0;
                queue_count <= 3'd0;
            end else begin
                fetch_1 <= fetch;
                fetch_2 <= fetch_1;
                if (fetch)
                    fetch_ptr <= fetch_ptr + 1'b1;
                if (fetch_2)
                    queue_tail <= queue_tail + 2'd1;
                if (rd_take) begin
                    queue_head <= queue_head + 2'd1;
                    rd_ptr     <= rd_ptr + 1'b1;
                end
                if (fetch_2 && !rd_take)
                    queue_count <= queue_count + 3'd1;
                else if (rd_take && !fetch_2)
                    queue_count <= queue_count - 3'd1;
            end

            if (rd_release) begin
                rd_start        <= rd_ptr;
                rd_start_parity <= ^rd_ptr;
            end
        end

    // READ SIDE CHECK
    // The release counter and its Gray code agree, the release pointer
    // keeps its parity, every word between the read and the fetch pointer
    // is in the queue or on its way, the queue count matches its head and
    // tail, and the fetch pointer is never past the commit seen. The
    // differences and code tests are registered from one cycle's pointers
    // and compared in the next, which keeps the subtractions and the
    // compare off one tx100 path. The writer's check stays on one cycle
    // (its clock is at most 72 MHz): checked over two cycles, a wr_ptr
    // upset in the upset bench gave a packet twice after the restart.
    reg [ADDR:0] rd_gap_fetched;             // fetch_ptr - rd_ptr
    reg [2:0]    rd_in_flight_seen;
    reg [ADDR:0] rd_gap_commit;              // rd_commit - fetch_ptr
    reg          rd_code_bad;
    reg          rd_queue_bad;

    always @(posedge rd_clk or posedge rd_rst_local)
        if (rd_rst_local) begin
            rd_gap_fetched    <= {(ADDR + 1){1'b0}};
            rd_in_flight_seen <= 3'd0;
            rd_gap_commit     <= {(ADDR + 1){1'b0}};
            rd_code_bad       <= 1'b0;
            rd_queue_bad      <= 1'b0;
            rd_fault          <= 1'b0;
        end else begin
            rd_gap_fetched    <= fetch_ptr - rd_ptr;
            rd_in_flight_seen <= in_flight;
            rd_gap_commit     <= rd_commit - fetch_ptr;
            rd_code_bad       <= (start_gray != (start_bin ^ (start_bin >> 1))) || (^{rd_start, rd_start_parity});
            rd_queue_bad      <= queue_count > 3'd4 || queue_tail - queue_head != queue_count[1:0];
            rd_fault          <= rd_code_bad || rd_queue_bad || over_depth(rd_gap_commit) ||
                                 rd_gap_fetched != {{(ADDR - 2){1'b0}}, rd_in_flight_seen};
        end

endmodule
