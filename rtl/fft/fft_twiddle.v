// Twiddle multiplication after the second stage of a radix-2^2 pair.
module fft_twiddle #(
    parameter K = 9                           // log2 of a quarter block
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [10:0] in_index,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    input  wire [12:0] in_record,
    output wire        out_valid,
    output wire [10:0] out_index,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg  [12:0] out_record,
    output wire        table_corrected,       // table word taken for write-back
    output wire        table_uncorrectable,   // table word taken for a rebuild
    output wire        table_mark,            // a valid word was multiplied with an uncorrectable table word
    output wire [1:0]  table_mark_tag,
    output wire        slot_corrected         // a copy of the scrub slot disagreed
);

    // The EBR tables carry a SECDED code, and their decode adds two cycles.
    localparam CODED   = K >= 7;
    localparam LATENCY = CODED ? 10 : 8;
    localparam HOLD    = LATENCY - 3;

    // VALID AND INDEX
    reg [LATENCY-1:0] valid_pipe;
    reg [10:0]        index_pipe [0:LATENCY-1];

    always @(posedge clk or posedge rst)
        if (rst)
            valid_pipe <= {LATENCY{1'b0}};
        else
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};

    integer n;
    always @(posedge clk) begin
        index_pipe[0] <= in_index;
        for (n = 1; n < LATENCY; n = n + 1)
            index_pipe[n] <= index_pipe[n-1];
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_index = index_pipe[LATENCY-1];

    // The record is held from input index 0, which stays ahead of the next
    // frame's index 0 by far more than the latency.
    always @(posedge clk or posedge rst)
        if (rst)
            out_record <= {2'd3, 11'd0};
        else if (in_valid && in_index == 11'd0)
            out_record <= in_record;

    // TWIDDLE EXPONENT
    wire [K-1:0] j  = in_index[K-1:0];
    wire         b2 = in_index[K];
    wire         b1 = in_index[K+1];
    wire [K+1:0] exponent_next = (b1 ? {2'b00, j} : {(K+2){1'b0}}) + (b2 ? {1'b0, j, 1'b0} : {(K+2){1'b0}});
    wire [K-1:0] idle_addr;
    reg  [K+1:0] exponent;

    // A cycle without a valid word reads the scrub address instead.
    always @(posedge clk)
        exponent <= (in_valid || !CODED) ? exponent_next : {2'b00, idle_addr};

    // TABLE
    wire [40:0] table_word;
    wire [40:0] code_zero, code_half;
    wire        write_enable;
    wire [K-1:0] write_addr;
    wire [40:0] write_data;

    fft_twiddle_rom #(.K(K)) rom (
        .clk          (clk),
        .addr         (exponent[K-1:0]),
        .data         (table_word),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .code_zero    (code_zero),
        .code_half    (code_half)
    );

    // CODE
    // Same bit positions as secded_enc
    function integer data_pos;
        input integer index;
        integer pos, count;
        begin
            count    = -1;
            data_pos = 0;
            for (pos = 1; pos < 82; pos = pos + 1)
                if (((pos & (pos - 1)) != 0) && count < index) begin
                    count = count + 1;
                    if (count == index)
                        data_pos = pos;
                end
        end
    endfunction

    genvar i, b;

    wire [33:0] table_value;
    wire [1:0]  table_quadrant;

    generate
    if (CODED) begin : g_coded
        localparam [K-1:0] HALF = {1'b1, {(K-1){1'b0}}};

        // READ PIPELINE
        // Stage 1 is the address, 2 the memory output, 3 the held code word, 4 the
        // syndrome and 5 the corrected word. The valid bit says that the read
        // serves a word of a frame, the tag names that frame.
        wire [1:0] word_tag = (in_valid && in_index == 11'd0) ? in_record[12:11] : out_record[12:11];
        reg  [5:1] read_valid;
        reg  [1:0] read_tag [1:5];
        reg  [K-1:0] read_addr [2:5];
        reg  [1:0] quadrant [2:5];
        reg  [40:0] code_held;
        reg  [33:0] stored;
        reg  [6:0]  stored_check;             // parity and Hamming bits as read
        reg  [5:0]  syndrome;
        reg         check_parity;
        reg  [6:0]  mirror_raw;               // parity and Hamming bits of the swapped read data
        reg  [5:0]  syndrome_inverse;         // for the mirror code only
        reg         parity_inverse;
        reg  [33:0] word_value;
        reg  [6:0]  word_check;
        reg  [6:0]  mirror_check;
        reg         word_corrected, word_uncorrectable;
        integer     s;

        always @(posedge clk or posedge rst)
            if (rst)
                read_valid <= 5'd0;
            else
                read_valid <= {read_valid[4:1], in_valid};

        always @(posedge clk) begin
            read_tag[1]  <= word_tag;
            read_addr[2] <= exponent[K-1:0];
            quadrant[2]  <= exponent[K+1:K];
            for (s = 2; s <= 5; s = s + 1)
                read_tag[s] <= read_tag[s-1];
            for (s = 3; s <= 5; s = s + 1) begin
                read_addr[s] <= read_addr[s-1];
                quadrant[s]  <= quadrant[s-1];
            end
        end

        // DECODE
        // The masks are constant after elaboration, so no function runs per cycle.
        wire [33:0] hamming_mask [0:5];
        wire [31:0] syndrome_wide  = {26'd0, syndrome};
        wire        syndrome_valid = syndrome_wide <= 32'd40;
        wire [33:0] flip;
        wire [5:0]  syndrome_next;

        for (b = 0; b < 6; b = b + 1) begin : g_mask
            for (i = 0; i < 34; i = i + 1) begin : g_bit
                assign hamming_mask[b][i] = ((data_pos(i) >> b) & 1) != 0;
            end
            assign syndrome_next[b] = ^(code_held[33:0] & hamming_mask[b]) ^ code_held[34+b];
        end

        for (i = 0; i < 34; i = i + 1) begin : g_flip
            localparam integer POSITION = data_pos(i);
            assign flip[i] = check_parity && syndrome_wide == POSITION;
        end

        // A single error in a Hamming bit or in the parity bit itself
        wire [6:0] check_flip;

        for (b = 0; b < 6; b = b + 1) begin : g_check_flip
            assign check_flip[b] = check_parity && syndrome == (6'd1 << b);
        end
        assign check_flip[6] = check_parity && syndrome == 6'd0;

        // MIRROR CODE
        // The word rebuilt from a mirror holds the mirror's data with c and s
        // swapped, so bit i comes from bit (i + 17) mod 34, and its check bits
        // are a fixed XOR of the mirror's data bits. They are taken from the
        // raw read and adjusted for the bit that the decoder flips.
        wire [33:0] mirror_mask [0:6];
        wire [6:0]  mirror_raw_next;
        wire [6:0]  mirror_adjust;
        wire [33:0] copy_flip;
        wire [31:0] copy_wide = {26'd0, ~syndrome_inverse};

        for (b = 0; b < 6; b = b + 1) begin : g_mirror_mask
            for (i = 0; i < 34; i = i + 1) begin : g_bit
                assign mirror_mask[b][i] = hamming_mask[b][(i + 17) % 34];
            end
        end
        for (i = 0; i < 34; i = i + 1) begin : g_mirror_parity
            assign mirror_mask[6][i] = ~^{mirror_mask[0][i], mirror_mask[1][i], mirror_mask[2][i],
                                          mirror_mask[3][i], mirror_mask[4][i], mirror_mask[5][i]};
        end

        for (i = 0; i < 34; i = i + 1) begin : g_copy_flip
            localparam integer POSITION = data_pos(i);
            assign copy_flip[i] = !parity_inverse && copy_wide == POSITION;
        end

        for (b = 0; b < 7; b = b + 1) begin : g_mirror
            assign mirror_raw_next[b] = ^(code_held[33:0] & mirror_mask[b]);
            assign mirror_adjust[b]   = |(copy_flip & mirror_mask[b]);
        end

        always @(posedge clk) begin
            code_held          <= table_word;
            stored             <= code_held[33:0];
            stored_check       <= code_held[40:34];
            syndrome           <= syndrome_next;
            check_parity       <= ^code_held;
            mirror_raw         <= mirror_raw_next;
            word_value         <= stored ^ flip;
            word_check         <= stored_check ^ check_flip;
            mirror_check       <= mirror_raw ^ mirror_adjust;
            word_corrected     <= check_parity & syndrome_valid;
            word_uncorrectable <= (~check_parity & (syndrome != 6'd0)) | (check_parity & ~syndrome_valid);
        end

        // The copy is held inverted, so that synthesis cannot merge it with the
        // decoder's syndrome.
        always @(posedge clk) begin
            syndrome_inverse <= ~syndrome_next;
            parity_inverse   <= ~^code_held;
        end

        assign table_value    = word_value;
        assign table_quadrant = quadrant[5];

        // SCRUB
        // One word at a time is written back corrected, or rebuilt from its mirror
        // word, whose c and s are this word's s and c. A request that finds the
        // slot busy is raised again at the next read of its word. The scrub state
        // has no reset, so it keeps working while the FFT is held in reset.
        // The slot control is triplicated. The slot's code word is a single copy
        // and is written as it stands, so an upset in it fails the word's next
        // check instead of being sealed with a fresh code.
        wire         job, job_rebuild;
        wire [K-1:0] job_addr, job_mirror;
        wire [2:0]   quiet;
        reg  [40:0]  job_code;
        reg  [K-1:0] sweep;
        reg          scrub_start;

        initial begin
            job_code    = 41'd0;
            sweep       = {K{1'b0}};
            scrub_start = 1'b1;
        end

        // The copies start at zero as the bitstream loads them. The pulse after
        // configuration gives them the same start in simulation.
        always @(posedge clk)
            scrub_start <= 1'b0;

        // Reads issued before a write reach stage 5 up to three cycles after it
        // with the old code word, so no request is taken in those cycles.
        wire [K-1:0] addr_5 = read_addr[5];
        wire         fixed  = addr_5 == {K{1'b0}} || addr_5 == HALF;
        wire         take_corrected     = !job && quiet == 3'd0 && word_corrected;
        wire         take_uncorrectable = !job && quiet == 3'd0 && word_uncorrectable;
        wire         mirror_read        = job && job_rebuild && addr_5 == job_mirror;

        // The write waits while the same word is read on this edge, because the
        // EBR returns undefined data for that read.
        assign write_enable = job && !job_rebuild && exponent[K-1:0] != job_addr;
        assign write_addr   = job_addr;
        assign write_data   = job_code;
        assign idle_addr    = (job && job_rebuild) ? job_mirror : sweep;

        // SLOT CONTROL
        reg         job_next, rebuild_next;
        reg [K-1:0] addr_next, mirror_next;
        reg [2:0]   quiet_next;
        wire        upset;

        always @(*) begin
            job_next     = job;
            rebuild_next = job_rebuild;
            addr_next    = job_addr;
            mirror_next  = job_mirror;
            quiet_next   = quiet == 3'd0 ? 3'd0 : quiet - 3'd1;
            if (write_enable) begin
                job_next   = 1'b0;
                quiet_next = 3'd4;
            end else if (take_corrected) begin
                job_next     = 1'b1;
                rebuild_next = 1'b0;
                addr_next    = addr_5;
            end else if (take_uncorrectable) begin
                job_next     = 1'b1;
                rebuild_next = !fixed;
                addr_next    = addr_5;
                mirror_next  = {K{1'b0}} - addr_5;
            end else if (mirror_read) begin
                // A mirror that cannot be corrected either leaves the word to be found again
                job_next     = !word_uncorrectable;
                rebuild_next = 1'b0;
            end
        end

        tmr_group #(.WIDTH(2 * K + 5), .INIT({(2 * K + 5){1'b0}})) u_slot (
            .clk(clk), .rst(scrub_start), .load(1'b1),
            .d({job_next, rebuild_next, addr_next, mirror_next, quiet_next}),
            .q({job, job_rebuild, job_addr, job_mirror, quiet}),
            .corrected(upset));

        // SLOT CODE WORD
        // A corrected word keeps the check bits that it was read with. A rebuilt
        // word takes check bits that were computed from the mirror's raw data and
        // adjusted by a second copy of its syndrome, so an upset of the data or
        // of either syndrome leaves a word that fails its next check.
        always @(posedge clk) begin
            if (take_corrected)
                job_code <= {word_check, word_value};
            else if (take_uncorrectable)
                job_code <= addr_5 == {K{1'b0}} ? code_zero : code_half;
            else if (mirror_read)
                job_code <= {mirror_check, word_value[16:0], word_value[33:17]};
        end

        always @(posedge clk)
            if (!in_valid && !(job && job_rebuild))
                sweep <= sweep + 1'b1;

        // EVENTS
        reg       event_corrected, event_uncorrectable, event_mark;
        reg [1:0] event_tag;

        // The scrub takes words through the FFT reset, so its counts do too.
        initial begin
            event_corrected     = 1'b0;
            event_uncorrectable = 1'b0;
        end

        always @(posedge clk) begin
            event_corrected     <= take_corrected;
            event_uncorrectable <= take_uncorrectable;
        end

        always @(posedge clk or posedge rst)
            if (rst) begin
                event_mark <= 1'b0;
                event_tag  <= 2'd0;
            end else begin
                event_mark <= read_valid[5] && word_uncorrectable;
                event_tag  <= read_tag[5];
            end

        assign table_corrected     = event_corrected;
        assign table_uncorrectable = event_uncorrectable;
        assign table_mark          = event_mark;
        assign table_mark_tag      = event_tag;
        assign slot_corrected      = upset;

    end else begin : g_plain
        reg [33:0] table_held;
        reg [1:0]  quadrant_1;
        reg [1:0]  quadrant_2;

        always @(posedge clk) begin
            quadrant_1 <= exponent[K+1:K];
            quadrant_2 <= quadrant_1;
            table_held <= table_word[33:0];
        end

        assign table_value    = table_held;
        assign table_quadrant = quadrant_2;
        assign idle_addr      = {K{1'b0}};
        assign write_enable   = 1'b0;
        assign write_addr     = {K{1'b0}};
        assign write_data     = 41'd0;

        assign table_corrected     = 1'b0;
        assign table_uncorrectable = 1'b0;
        assign table_mark          = 1'b0;
        assign table_mark_tag      = 2'd0;
        assign slot_corrected      = 1'b0;

        wire unused_plain = &{1'b0, table_word[40:34], code_zero, code_half, idle_addr, out_record[12:11]};
    end
    endgenerate

    // QUADRANT MAP
    wire        [17:0] cos_value = {1'b0, table_value[33:17]};
    wire        [17:0] sin_value = {1'b0, table_value[16:0]};
    reg  signed [17:0] w_re;
    reg  signed [17:0] w_im;

    always @(posedge clk)
        case (table_quadrant)
            2'd0:    begin w_re <= cos_value;         w_im <= 18'd0 - sin_value; end
            2'd1:    begin w_re <= 18'd0 - sin_value; w_im <= 18'd0 - cos_value; end
            default: begin w_re <= 18'd0 - cos_value; w_im <= sin_value;         end
        endcase

    // W is registered once more, so that the register at the multipliers need
    // not sit at the negation's carry chain as well.
    reg signed [17:0] w_re_held;
    reg signed [17:0] w_im_held;

    always @(posedge clk) begin
        w_re_held <= w_re;
        w_im_held <= w_im;
    end

    // DATA DELAY
    reg signed [17:0] a_re [0:HOLD-1];
    reg signed [17:0] a_im [0:HOLD-1];
    integer           m;

    always @(posedge clk) begin
        a_re[0] <= in_re;
        a_im[0] <= in_im;
        for (m = 1; m < HOLD; m = m + 1) begin
            a_re[m] <= a_re[m-1];
            a_im[m] <= a_im[m-1];
        end
    end

    // PRODUCTS
    reg signed [35:0] rr, ii, ri, ir;

    always @(posedge clk) begin
        rr <= a_re[HOLD-1] * w_re_held;
        ii <= a_im[HOLD-1] * w_im_held;
        ri <= a_re[HOLD-1] * w_im_held;
        ir <= a_im[HOLD-1] * w_re_held;
    end

    // SUMS
    reg signed [36:0] sum_re;
    reg signed [36:0] sum_im;
    wire              unused = &{1'b0, sum_re[14:0], sum_im[14:0]};

    always @(posedge clk) begin
        sum_re <= {rr[35], rr} - {ii[35], ii};
        sum_im <= {ri[35], ri} + {ir[35], ir};
    end

    // ROUND AND SATURATE
    function [17:0] round_sat;
        input [21:0] value;                  // sum bits 36 to 15
        reg   [20:0] wide;
        begin
            wide = value[21:1] + {20'd0, value[0]};
            if (wide[20:17] == 4'b0000 || wide[20:17] == 4'b1111)
                round_sat = wide[17:0];
            else
                round_sat = wide[20] ? 18'h20000 : 18'h1FFFF;
        end
    endfunction

    always @(posedge clk) begin
        out_re <= round_sat(sum_re[36:15]);
        out_im <= round_sat(sum_im[36:15]);
    end

endmodule
