// 2,048-point real-input FFT, radix 2^2 single-path delay feedback.
module fft2048 (
    input  wire        clk,
    input  wire        rst,
    input  wire [10:0] shift,
    input  wire        in_valid,
    input  wire        in_frame_start,
    input  wire [17:0] in_data,
    input  wire        in_corrupt,
    input  wire        in_tap_change,
    input  wire        inject_parity,          // flip the parity of the next stage 1 write
    output reg         out_valid,
    output reg         out_frame_start,
    output reg  [9:0]  out_bin,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg         out_corrupt,
    output reg         out_tap_change,
    output reg         parity_error,
    output wire        tmr_corrected           // a copy of a twiddle scrub slot disagreed
);

    // INPUT FRAMING
    // Words before the first frame start after reset belong to no frame and are
    // dropped. A frame start is expected exactly every 2,048 accepted words.
    reg         synced;
    reg  [10:0] count;
    reg  [1:0]  tag;                           // frame tag of the last accepted word
    reg         inject_pending;
    reg         sum_corrupt;
    reg         sum_tap;

    wire        accept     = in_valid && (synced || in_frame_start);
    wire [10:0] position   = in_frame_start ? 11'd0 : count;
    wire        new_frame  = accept && position == 11'd0;
    wire [1:0]  word_tag   = new_frame ? tag + 2'd1 : tag;
    wire        misaligned = accept && synced && (in_frame_start != (count == 11'd0));
    wire        frame_corrupt = in_corrupt || (!new_frame && sum_corrupt);
    wire        frame_tap     = in_tap_change || (!new_frame && sum_tap);

    always @(posedge clk or posedge rst)
        if (rst) begin
            synced         <= 1'b0;
            count          <= 11'd0;
            tag            <= 2'd3;
            inject_pending <= 1'b0;
            sum_corrupt    <= 1'b0;
            sum_tap        <= 1'b0;
        end else begin
            inject_pending <= !accept && (inject_pending || inject_parity);
            if (accept) begin
                synced      <= 1'b1;
                count       <= position + 11'd1;
                tag         <= word_tag;
                sum_corrupt <= frame_corrupt;
                sum_tap     <= frame_tap;
            end
        end

    // INPUT REGISTER
    reg         s0_valid;
    reg  [10:0] s0_index;
    reg  [17:0] s0_data;
    reg         s0_inject;
    reg  [12:0] s0_record;

    always @(posedge clk or posedge rst)
        if (rst) begin
            s0_valid  <= 1'b0;
            s0_record <= {2'd3, 11'd0};
        end else begin
            s0_valid <= accept;
            if (new_frame)
                s0_record <= {word_tag, shift};
        end

    always @(posedge clk) begin
        s0_index  <= position;
        s0_data   <= in_data;
        s0_inject <= accept && (inject_pending || inject_parity);
    end

    // FRAME MARKS
    // Marks are indexed by frame tag. The tag of a frame comes back round four
    // frames later, long after that frame has left the output.
    reg  [3:0] mark_corrupt;
    reg  [3:0] mark_tap;
    reg  [3:0] sticky;
    reg  [3:0] sticky_next;
    wire [4:0] parity_event;
    wire [4:0] spoil_event;
    wire [1:0] parity_at [0:4];
    wire [1:0] twiddle_mark;
    wire [1:0] twiddle_at [0:1];
    wire [3:0] twiddle_event;                  // corrected and uncorrectable table words
    wire [1:0] slot_corrected;
    integer    k;

    always @(*) begin
        sticky_next = sticky;
        if (new_frame)
            sticky_next[word_tag] = 1'b0;
        if (misaligned) begin
            sticky_next[word_tag]        = 1'b1;
            sticky_next[word_tag - 2'd1] = 1'b1;
            sticky_next[word_tag - 2'd2] = 1'b1;
        end
        for (k = 0; k < 5; k = k + 1)
            if (parity_event[k] || spoil_event[k])
                sticky_next[parity_at[k]] = 1'b1;
        for (k = 0; k < 2; k = k + 1)
            if (twiddle_mark[k])
                sticky_next[twiddle_at[k]] = 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            mark_corrupt <= 4'd0;
            mark_tap     <= 4'd0;
            sticky       <= 4'd0;
        end else begin
            sticky <= sticky_next;
            if (accept) begin
                mark_corrupt[word_tag] <= frame_corrupt;
                mark_tap[word_tag]     <= frame_tap;
            end
        end

    // STAGES
    wire        v1, v1r, v2, v2t, v3, v3r, v4, v4t, v5, v5r, v6, v6t, v7, v7r, v8, v8t, v9, v9r, v10, v10t, v11;
    wire [10:0] i1, i1r, i2, i2t, i3, i3r, i4, i4t, i5, i5r, i6, i6t, i7, i7r, i8, i8t, i9, i9r, i10, i10t, i11;
    wire [17:0] r1, r1r, r2, r2t, r3, r3r, r4, r4t, r5, r5r, r6, r6t, r7, r7r, r8, r8t, r9, r9r, r10, r10t, r11;
    wire [17:0] m1, m1r, m2, m2t, m3, m3r, m4, m4t, m5, m5r, m6, m6t, m7, m7r, m8, m8t, m9, m9r, m10, m10t, m11;
    wire [12:0] c1, c1r, c2, c2t, c3, c3r, c4, c4t, c5, c5r, c6, c6t, c7, c7r, c8, c8t, c9, c9r, c10, c10t, c11;
    wire [5:0]  no_parity;
    wire [5:0]  no_spoil;
    wire [11:0] no_tag;
    wire [17:0] no_table;                      // twiddle tables in LUTs

    fft_stage #(.STAGE(1), .COMPLEX(0), .EBR(1)) stage1 (
        .clk(clk), .rst(rst), .in_valid(s0_valid), .in_advance(s0_valid), .in_index(s0_index), .in_re(s0_data), .in_im(18'd0),
        .in_record(s0_record), .in_inject(s0_inject), .out_valid(v1), .out_index(i1), .out_re(r1), .out_im(m1),
        .out_record(c1), .parity_error(parity_event[0]), .line_spoiled(spoil_event[0]),
        .parity_tag(parity_at[0]));
    fft_rotate #(.LOG(10)) rotate1 (
        .clk(clk), .rst(rst), .in_valid(v1), .in_index(i1), .in_re(r1), .in_im(m1), .in_record(c1),
        .out_valid(v1r), .out_index(i1r), .out_re(r1r), .out_im(m1r), .out_record(c1r));
    fft_stage #(.STAGE(2), .EBR(1)) stage2 (
        .clk(clk), .rst(rst), .in_valid(v1r), .in_advance(v1r), .in_index(i1r), .in_re(r1r), .in_im(m1r),
        .in_record(c1r), .in_inject(1'b0), .out_valid(v2), .out_index(i2), .out_re(r2), .out_im(m2),
        .out_record(c2), .parity_error(parity_event[1]), .line_spoiled(spoil_event[1]),
        .parity_tag(parity_at[1]));
    fft_twiddle #(.K(9)) twiddle1 (
        .clk(clk), .rst(rst), .in_valid(v2), .in_index(i2), .in_re(r2), .in_im(m2), .in_record(c2),
        .out_valid(v2t), .out_index(i2t), .out_re(r2t), .out_im(m2t), .out_record(c2t),
        .table_corrected(twiddle_event[0]), .table_uncorrectable(twiddle_event[1]),
        .table_mark(twiddle_mark[0]), .table_mark_tag(twiddle_at[0]), .slot_corrected(slot_corrected[0]));

    fft_stage #(.STAGE(3), .EBR(1)) stage3 (
        .clk(clk), .rst(rst), .in_valid(v2t), .in_advance(v2t), .in_index(i2t), .in_re(r2t), .in_im(m2t),
        .in_record(c2t), .in_inject(1'b0), .out_valid(v3), .out_index(i3), .out_re(r3), .out_im(m3),
        .out_record(c3), .parity_error(parity_event[2]), .line_spoiled(spoil_event[2]),
        .parity_tag(parity_at[2]));
    fft_rotate #(.LOG(8)) rotate2 (
        .clk(clk), .rst(rst), .in_valid(v3), .in_index(i3), .in_re(r3), .in_im(m3), .in_record(c3),
        .out_valid(v3r), .out_index(i3r), .out_re(r3r), .out_im(m3r), .out_record(c3r));
    fft_stage #(.STAGE(4), .EBR(1)) stage4 (
        .clk(clk), .rst(rst), .in_valid(v3r), .in_advance(v3r), .in_index(i3r), .in_re(r3r), .in_im(m3r),
        .in_record(c3r), .in_inject(1'b0), .out_valid(v4), .out_index(i4), .out_re(r4), .out_im(m4),
        .out_record(c4), .parity_error(parity_event[3]), .line_spoiled(spoil_event[3]),
        .parity_tag(parity_at[3]));
    fft_twiddle #(.K(7)) twiddle2 (
        .clk(clk), .rst(rst), .in_valid(v4), .in_index(i4), .in_re(r4), .in_im(m4), .in_record(c4),
        .out_valid(v4t), .out_index(i4t), .out_re(r4t), .out_im(m4t), .out_record(c4t),
        .table_corrected(twiddle_event[2]), .table_uncorrectable(twiddle_event[3]),
        .table_mark(twiddle_mark[1]), .table_mark_tag(twiddle_at[1]), .slot_corrected(slot_corrected[1]));

    fft_stage #(.STAGE(5), .EBR(1)) stage5 (
        .clk(clk), .rst(rst), .in_valid(v4t), .in_advance(v4t), .in_index(i4t), .in_re(r4t), .in_im(m4t),
        .in_record(c4t), .in_inject(1'b0), .out_valid(v5), .out_index(i5), .out_re(r5), .out_im(m5),
        .out_record(c5), .parity_error(parity_event[4]), .line_spoiled(spoil_event[4]),
        .parity_tag(parity_at[4]));
    fft_rotate #(.LOG(6)) rotate3 (
        .clk(clk), .rst(rst), .in_valid(v5), .in_index(i5), .in_re(r5), .in_im(m5), .in_record(c5),
        .out_valid(v5r), .out_index(i5r), .out_re(r5r), .out_im(m5r), .out_record(c5r));
    // The register line of stage 6 (32 words, 1,216 flops) is enabled by
    // eight copies of rotate3's valid register, made here from its input.
    localparam STAGE6_COPIES = 8;
    (* keep *) reg [STAGE6_COPIES-1:0] v5r_copies;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            v5r_copies <= {STAGE6_COPIES{1'b0}};
        else
            v5r_copies <= {STAGE6_COPIES{v5}};

    fft_stage #(.STAGE(6), .ADVANCE_COPIES(STAGE6_COPIES)) stage6 (
        .clk(clk), .rst(rst), .in_valid(v5r), .in_advance(v5r_copies), .in_index(i5r), .in_re(r5r), .in_im(m5r),
        .in_record(c5r), .in_inject(1'b0), .out_valid(v6), .out_index(i6), .out_re(r6), .out_im(m6),
        .out_record(c6), .parity_error(no_parity[0]), .line_spoiled(no_spoil[0]),
        .parity_tag(no_tag[1:0]));
    fft_twiddle #(.K(5)) twiddle3 (
        .clk(clk), .rst(rst), .in_valid(v6), .in_index(i6), .in_re(r6), .in_im(m6), .in_record(c6),
        .out_valid(v6t), .out_index(i6t), .out_re(r6t), .out_im(m6t), .out_record(c6t),
        .table_corrected(no_table[0]), .table_uncorrectable(no_table[1]),
        .table_mark(no_table[2]), .table_mark_tag(no_table[4:3]), .slot_corrected(no_table[15]));

    fft_stage #(.STAGE(7)) stage7 (
        .clk(clk), .rst(rst), .in_valid(v6t), .in_advance(v6t), .in_index(i6t), .in_re(r6t), .in_im(m6t),
        .in_record(c6t), .in_inject(1'b0), .out_valid(v7), .out_index(i7), .out_re(r7), .out_im(m7),
        .out_record(c7), .parity_error(no_parity[1]), .line_spoiled(no_spoil[1]),
        .parity_tag(no_tag[3:2]));
    fft_rotate #(.LOG(4)) rotate4 (
        .clk(clk), .rst(rst), .in_valid(v7), .in_index(i7), .in_re(r7), .in_im(m7), .in_record(c7),
        .out_valid(v7r), .out_index(i7r), .out_re(r7r), .out_im(m7r), .out_record(c7r));
    fft_stage #(.STAGE(8)) stage8 (
        .clk(clk), .rst(rst), .in_valid(v7r), .in_advance(v7r), .in_index(i7r), .in_re(r7r), .in_im(m7r),
        .in_record(c7r), .in_inject(1'b0), .out_valid(v8), .out_index(i8), .out_re(r8), .out_im(m8),
        .out_record(c8), .parity_error(no_parity[2]), .line_spoiled(no_spoil[2]),
        .parity_tag(no_tag[5:4]));
    fft_twiddle #(.K(3)) twiddle4 (
        .clk(clk), .rst(rst), .in_valid(v8), .in_index(i8), .in_re(r8), .in_im(m8), .in_record(c8),
        .out_valid(v8t), .out_index(i8t), .out_re(r8t), .out_im(m8t), .out_record(c8t),
        .table_corrected(no_table[5]), .table_uncorrectable(no_table[6]),
        .table_mark(no_table[7]), .table_mark_tag(no_table[9:8]), .slot_corrected(no_table[16]));

    fft_stage #(.STAGE(9)) stage9 (
        .clk(clk), .rst(rst), .in_valid(v8t), .in_advance(v8t), .in_index(i8t), .in_re(r8t), .in_im(m8t),
        .in_record(c8t), .in_inject(1'b0), .out_valid(v9), .out_index(i9), .out_re(r9), .out_im(m9),
        .out_record(c9), .parity_error(no_parity[3]), .line_spoiled(no_spoil[3]),
        .parity_tag(no_tag[7:6]));
    fft_rotate #(.LOG(2)) rotate5 (
        .clk(clk), .rst(rst), .in_valid(v9), .in_index(i9), .in_re(r9), .in_im(m9), .in_record(c9),
        .out_valid(v9r), .out_index(i9r), .out_re(r9r), .out_im(m9r), .out_record(c9r));
    fft_stage #(.STAGE(10)) stage10 (
        .clk(clk), .rst(rst), .in_valid(v9r), .in_advance(v9r), .in_index(i9r), .in_re(r9r), .in_im(m9r),
        .in_record(c9r), .in_inject(1'b0), .out_valid(v10), .out_index(i10), .out_re(r10), .out_im(m10),
        .out_record(c10), .parity_error(no_parity[4]), .line_spoiled(no_spoil[4]),
        .parity_tag(no_tag[9:8]));
    fft_twiddle #(.K(1)) twiddle5 (
        .clk(clk), .rst(rst), .in_valid(v10), .in_index(i10), .in_re(r10), .in_im(m10), .in_record(c10),
        .out_valid(v10t), .out_index(i10t), .out_re(r10t), .out_im(m10t), .out_record(c10t),
        .table_corrected(no_table[10]), .table_uncorrectable(no_table[11]),
        .table_mark(no_table[12]), .table_mark_tag(no_table[14:13]), .slot_corrected(no_table[17]));

    fft_stage #(.STAGE(11)) stage11 (
        .clk(clk), .rst(rst), .in_valid(v10t), .in_advance(v10t), .in_index(i10t), .in_re(r10t), .in_im(m10t),
        .in_record(c10t), .in_inject(1'b0), .out_valid(v11), .out_index(i11), .out_re(r11), .out_im(m11),
        .out_record(c11), .parity_error(no_parity[5]), .line_spoiled(no_spoil[5]),
        .parity_tag(no_tag[11:10]));

    // OUTPUT
    // Index n leaves as bin bitrev11(n). Only even indices (bins below 1,024) are
    // kept. The record of stage 11 carries the tag of every word it sends, and
    // the marks of a frame are complete before its index 0 reaches stage 11.
    reg        started;
    wire       last_head = v11 && i11 == 11'd0;
    wire [1:0] last_tag  = c11[12:11];
    wire       unused    = &{1'b0, c11[10:0], no_parity, no_spoil, no_tag, no_table};

    always @(posedge clk or posedge rst)
        if (rst) begin
            started         <= 1'b0;
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
            out_corrupt     <= 1'b0;
            out_tap_change  <= 1'b0;
        end else begin
            if (last_head)
                started <= 1'b1;
            out_valid       <= v11 && !i11[0] && (started || last_head);
            out_frame_start <= last_head;
            out_corrupt     <= mark_corrupt[last_tag] || sticky[last_tag];
            out_tap_change  <= mark_tap[last_tag];
        end

    // The twiddle scrub repairs table words through the FFT reset, and a
    // word that it takes must still be counted, so the table events bypass
    // the reset as the slot flags do. The delay-line flags are cleared by it.
    initial parity_error = 1'b0;

    always @(posedge clk)
        parity_error <= (|parity_event) || (|twiddle_event);

    // The scrub slots run through the FFT reset, so their flags bypass it.
    assign tmr_corrected = |slot_corrected;

    always @(posedge clk) begin
        out_bin <= {i11[1], i11[2], i11[3], i11[4], i11[5], i11[6], i11[7], i11[8], i11[9], i11[10]};
        out_re  <= r11;
        out_im  <= m11;
    end

endmodule
