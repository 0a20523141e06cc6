// Feedback delay line of one FFT stage, advanced only by valid words.
module fft_delay #(
    parameter DEPTH = 64,
    parameter PARTS = 2,                      // 19-bit parts per word
    parameter EBR   = 1,                      // block RAM with parity, else registers
    parameter COPIES = 1                      // equal advance inputs, one per part of a register line
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [COPIES-1:0]     advance,
    input  wire [19*PARTS-1:0]   wr_data,
    input  wire                  inject,      // flip the parity of this write
    output wire [19*PARTS-1:0]   rd_data,     // word written DEPTH advances ago
    output wire                  parity_error,
    output wire                  spoiled      // rd_data may be wrong after a count repair
);

    localparam WIDTH = 19 * PARTS;

    generate
    if (EBR) begin : g_ram
        localparam LOG = $clog2(DEPTH);

        (* ram_style = "block" *) reg [WIDTH+PARTS-1:0] line [0:DEPTH-1];

        reg  [LOG-1:0]         wr_count;
        reg  [LOG-1:0]         rd_count;
        reg                    wr_enable;
        reg  [LOG-1:0]         wr_addr;
        reg  [WIDTH-1:0]       wr_word;
        reg                    wr_flip;
        reg  [WIDTH+PARTS-1:0] rd_word;
        reg  [WIDTH+PARTS-1:0] held;
        reg  [1:0]             primed;        // advances since reset, up to 2
        wire [PARTS-1:0]       wr_parity;
        wire [PARTS-1:0]       rd_check;
        reg                    count_error;
        reg  [LOG+1:0]         spoil_left;   // advances until the line holds good words again
        reg                    spoil_mark;

        localparam [LOG-1:0] LEAD  = 2;
        localparam integer   SPOIL = 2 * DEPTH + 8;

        wire count_bad = rd_count != wr_count + LEAD;

        genvar p;
        for (p = 0; p < PARTS; p = p + 1) begin : g_part
            assign wr_parity[p] = ^wr_word[19*p +: 19] ^ (wr_flip && p == 0);
            assign rd_check[p]  = ^{held[WIDTH+p], held[19*p +: 19]};
        end

        // Zero contents and read registers, as the device starts, so that
        // the words of the frame before the first one carry no unknowns.
        integer i;
        initial begin
            for (i = 0; i < DEPTH; i = i + 1)
                line[i] = {(WIDTH+PARTS){1'b0}};
            rd_word = {(WIDTH+PARTS){1'b0}};
            held    = {(WIDTH+PARTS){1'b0}};
        end

        // The read runs two advances ahead of use, so a word is read at least
        // DEPTH - 2 advances after its write, which lands one cycle after its advance.
        // The held word is checked only once two advances have loaded it after reset.
        always @(posedge clk or posedge rst)
            if (rst) begin
                wr_count  <= {LOG{1'b0}};
                rd_count  <= 2;
                wr_enable <= 1'b0;
                primed    <= 2'd0;
            end else begin
                wr_enable <= advance[0];
                if (advance[0]) begin
                    wr_count <= wr_count + 1'b1;
                    if (!primed[1])
                        primed <= primed + 2'd1;
                end
                if (count_error)
                    rd_count <= wr_count + LEAD + advance[0];
                else if (advance[0])
                    rd_count <= rd_count + 1'b1;
            end

        always @(posedge clk) begin
            if (advance[0]) begin
                wr_addr <= wr_count;
                wr_word <= wr_data;
                wr_flip <= inject;
                rd_word <= line[rd_count];
                held    <= rd_word;
            end
            if (wr_enable)
                line[wr_addr] <= {wr_parity, wr_word};
        end

        // COUNT CHECK
        // The delay is the distance between the two counts, which are single
        // copies. A failed check sets the read count back two ahead of the
        // write count and is reported as a parity error. The words read or
        // written in the next two passes of the line may then be wrong, so
        // the stage marks every frame that leaves in that time.
        always @(posedge clk or posedge rst)
            if (rst) begin
                count_error <= 1'b0;
                spoil_left  <= {(LOG+2){1'b0}};
                spoil_mark  <= 1'b0;
            end else begin
                count_error <= count_bad && !count_error;
                if (count_error)
                    spoil_left <= SPOIL[LOG+1:0];
                else if (advance[0] && spoil_left != {(LOG+2){1'b0}})
                    spoil_left <= spoil_left - 1'b1;
                spoil_mark <= count_error || spoil_left != {(LOG+2){1'b0}};
            end

        reg error;
        always @(posedge clk or posedge rst)
            if (rst)
                error <= 1'b0;
            else
                error <= (advance[0] && primed[1] && (|rd_check)) || count_error;

        assign parity_error = error;
        assign spoiled      = spoil_mark;
        assign rd_data      = held[WIDTH-1:0];

        // A read and a write of one address in the same cycle would need
        // read-before-write across the two EBR ports, which is not guaranteed.
        // Only a count upset can bring them together, and its words are marked.
`ifndef SYNTHESIS
        always @(posedge clk)
            if (wr_enable && advance[0] && wr_addr == rd_count && !count_bad && !spoil_mark) begin
                $display("fft_delay: read and write of address %0d in one cycle", wr_addr);
                $stop;
            end
`endif

    end else begin : g_registers
        reg [WIDTH*DEPTH-1:0] chain;
        wire [WIDTH*DEPTH-1:0] shifted;

        if (DEPTH == 1) begin : g_single
            assign shifted = wr_data;
        end else begin : g_shift
            assign shifted = {chain[WIDTH*(DEPTH-1)-1:0], wr_data};
        end

        // The line is split into COPIES parts of whole words, each enabled by
        // its own copy of the advance, so that no single net enables every
        // register of a long line.
        localparam PART_WORDS = (DEPTH + COPIES - 1) / COPIES;

        genvar c;
        for (c = 0; c < COPIES; c = c + 1) begin : g_part
            localparam LOW  = WIDTH * PART_WORDS * c;
            localparam HIGH = (WIDTH * PART_WORDS * (c + 1) > WIDTH * DEPTH) ? WIDTH * DEPTH
                                                                          : WIDTH * PART_WORDS * (c + 1);
            if (LOW < HIGH) begin : g_used
                always @(posedge clk)
                    if (advance[c])
                        chain[HIGH-1:LOW] <= shifted[HIGH-1:LOW];
            end
        end

        // Short lines stay in registers, which carry no parity.
        wire unused = &{1'b0, rst, inject};

        assign parity_error = 1'b0;
        assign spoiled      = 1'b0;
        assign rd_data      = chain[WIDTH*DEPTH-1 -: WIDTH];
    end
    endgenerate

endmodule
