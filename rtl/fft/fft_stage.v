// Radix-2 decimation-in-frequency butterfly with a single-path delay feedback.
module fft_stage #(
    parameter STAGE   = 1,                    // 1 to 11, span 2048 >> STAGE
    parameter COMPLEX = 1,                    // 0 when the imaginary input is zero
    parameter EBR     = 0,
    parameter ADVANCE_COPIES = 1              // copies of in_valid for a register delay line
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [ADVANCE_COPIES-1:0] in_advance,   // registered copies of in_valid
    input  wire [10:0] in_index,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    input  wire [12:0] in_record,             // {tag, shift} of the frame at index 0
    input  wire        in_inject,
    output reg         out_valid,
    output reg  [10:0] out_index,
    output reg  [17:0] out_re,
    output reg  [17:0] out_im,
    output reg  [12:0] out_record,
    output wire        parity_error,
    output wire        line_spoiled,         // frames leaving now are marked corrupt
    output reg  [1:0]  parity_tag
);

    localparam LOG   = 11 - STAGE;
    localparam SPAN  = 1 << LOG;
    localparam PARTS = COMPLEX ? 2 : 1;

    // FRAME RECORDS
    // Words below index SPAN still leave as the previous frame, so they take
    // the record that went out with that frame. Records reset to tag 3, the
    // frame before the first one, so stale words after a reset mark no real frame.
    reg  [12:0] hold_record;
    wire        head  = in_valid && in_index == 11'd0;
    wire        early = (in_index >> LOG) == 11'd0;
    wire [12:0] leaving = early ? out_record : hold_record;

    always @(posedge clk or posedge rst)
        if (rst)
            hold_record <= {2'd3, 11'd0};
        else if (head)
            hold_record <= in_record;

    // BUTTERFLY
    wire [19*PARTS-1:0] line_out;
    wire [19*PARTS-1:0] line_in;
    wire signed [18:0]  held_re = line_out[18:0];
    wire signed [18:0]  held_im;
    wire signed [18:0]  x_re = {in_re[17], in_re};
    wire signed [18:0]  x_im;
    wire                upper = in_index[LOG];

    wire signed [18:0] sum_re  = held_re + x_re;
    wire signed [18:0] diff_re = held_re - x_re;
    wire signed [18:0] sum_im  = held_im + x_im;
    wire signed [18:0] diff_im = held_im - x_im;
    wire signed [18:0] raw_re  = upper ? sum_re : held_re;
    wire signed [18:0] raw_im  = upper ? sum_im : held_im;

    generate
    if (COMPLEX) begin : g_complex
        assign held_im = line_out[37:19];
        assign x_im    = {in_im[17], in_im};
        assign line_in = upper ? {diff_im, diff_re} : {x_im, x_re};
    end else begin : g_real
        wire unused = &{1'b0, in_im, diff_im};
        assign held_im = 19'sd0;
        assign x_im    = 19'sd0;
        assign line_in = upper ? diff_re : x_re;
    end
    endgenerate

    fft_delay #(
        .DEPTH (SPAN),
        .PARTS (PARTS),
        .EBR   (EBR),
        .COPIES(ADVANCE_COPIES)
    ) delay (
        .clk          (clk),
        .rst          (rst),
        .advance      (in_advance),
        .wr_data      (line_in),
        .inject       (in_inject),
        .rd_data      (line_out),
        .parity_error (parity_error),
        .spoiled      (line_spoiled)
    );

    // RAW RESULT
    reg               mid_valid;
    reg        [10:0] mid_index;
    reg signed [18:0] mid_re;
    reg signed [18:0] mid_im;
    reg               mid_shift;

    always @(posedge clk or posedge rst)
        if (rst)
            mid_valid <= 1'b0;
        else
            mid_valid <= in_valid;

    always @(posedge clk) begin
        mid_index  <= in_index - SPAN[10:0];
        mid_re     <= raw_re;
        mid_im     <= raw_im;
        mid_shift  <= leaving[STAGE-1];
        parity_tag <= leaving[12:11];
    end

    // ROUND AND SATURATE
    function [17:0] round_sat;
        input [18:0] value;
        input        halve;
        reg   [19:0] wide;
        begin
            wide = {value[18], value};
            if (halve)
                wide = wide + 20'd1;
            if (halve)
                wide = {wide[19], wide[19:1]};
            if (wide[19:17] == 3'b000 || wide[19:17] == 3'b111)
                round_sat = wide[17:0];
            else
                round_sat = wide[19] ? 18'h20000 : 18'h1FFFF;
        end
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid  <= 1'b0;
            out_record <= {2'd3, 11'd0};
        end else begin
            out_valid <= mid_valid;
            if (mid_valid && mid_index == 11'd0)
                out_record <= hold_record;
        end

    always @(posedge clk) begin
        out_index <= mid_index;
        out_re    <= round_sat(mid_re, mid_shift);
        out_im    <= COMPLEX ? round_sat(mid_im, mid_shift) : 18'd0;
    end

endmodule
