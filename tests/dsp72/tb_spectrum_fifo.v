// Flips bits in the spectrum FIFO storage and checks that dsp72_core marks the interval.
`timescale 1ps / 1ps
module tb_spectrum_fifo;

    reg clk96 = 1'b0;
    reg clk72 = 1'b0;
    always #5208 clk96 = ~clk96;
    always #6944 clk72 = ~clk72;

    reg rst = 1'b1;

    // WRITE SIDE, ONE WORD EVERY OTHER dsp96 CYCLE AS THE FFTS GIVE THEM
    localparam FRAMES = 17;              // intervals 0 and 1 of 8 frames and the frame start after them

    reg         wr_valid = 1'b0;
    reg  [84:0] wr_word = 85'd0;
    wire [4:0]  wr_parity;
    wire        wr_ready;
    integer     words_sent = 0;
    integer     words_lost = 0;
    reg         phase = 1'b0;
    reg  [95:0] samples;

    function [9:0] bitrev10;
        input [9:0] index;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1)
                bitrev10[i] = index[9 - i];
        end
    endfunction

    dsp72_spectrum_parity u_wr_parity (.word(wr_word), .parity(wr_parity));

    // The stream starts once the FIFO has left its reset.
    always @(posedge clk96) begin
        if (rst || (!wr_ready && words_sent == 0)) begin
            wr_valid <= 1'b0;
            phase    <= 1'b0;
        end else begin
            if (wr_valid && !wr_ready)
                words_lost = words_lost + 1;
            phase    <= ~phase;
            wr_valid <= phase && words_sent < FRAMES * 1024;
            if (phase && words_sent < FRAMES * 1024) begin
                samples = {$random, $random, $random};
                wr_word <= {words_sent % 1024 == 0, 2'b00, bitrev10(words_sent % 1024), samples[71:0]};
                words_sent = words_sent + 1;
            end
        end
    end

    // FIFO AND UNIT
    wire        rd_valid, rd_ready;
    wire [89:0] rd_data;

    cdc_async_fifo #(.WIDTH(90), .ADDR(9)) spectrum_fifo (
        .wr_clk(clk96), .wr_rst(rst), .wr_valid(wr_valid), .wr_data({wr_parity, wr_word}),
        .wr_ready(wr_ready),
        .rd_clk(clk72), .rd_rst(rst), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready));

    wire        bank_swap, interval_ready, info_corrupt, info_tap_change, info_link, info_timecode_valid;
    wire        long_ready, long_link, long_timecode_valid, rd_ack;
    wire        moment_corrected, moment_uncorrectable, stokes_corrected, stokes_uncorrectable;
    wire        corrupt_interval, parity_error, tmr_corrected;
    wire [31:0] info_interval, long_number, interval_count, long_count;
    wire [9:0]  info_frames;
    wire [7:0]  info_timecode, long_timecode;
    wire [10:0] long_intervals;
    wire [63:0] rd_word;

    dsp72_core u_core (
        .clk(clk72), .rst(rst), .hold(1'b0), .in_valid(rd_valid), .in_word(rd_data), .in_ready(rd_ready),
        .cfg_frames(10'd8), .cfg_long(11'd8), .cfg_sk_lo(20'd0), .cfg_sk_hi(20'hFFFFF), .cfg_sk_lo0(20'd0),
        .cfg_sk_hi0(20'hFFFFF), .cfg_power_h({48{1'b1}}), .cfg_power_v({48{1'b1}}), .cfg_science_ctrl(3'd7),
        .cfg_loaded(1'b1),
        .tc_value(8'd0), .tc_link(1'b0), .tc_valid(1'b0),
        .bank_swap(bank_swap), .interval_ready(interval_ready), .info_interval(info_interval),
        .info_frames(info_frames), .info_corrupt(info_corrupt), .info_tap_change(info_tap_change),
        .info_timecode(info_timecode), .info_link(info_link), .info_timecode_valid(info_timecode_valid),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(long_timecode), .long_link(long_link), .long_timecode_valid(long_timecode_valid),
        .rd_req(1'b0), .rd_space(2'd0), .rd_index(3'd0), .rd_addr(11'd0), .rd_ack(rd_ack), .rd_data(rd_word),
        .inject_valid(1'b0), .inject_stokes(1'b0), .inject_store(1'b0), .inject_bank(1'b0),
        .inject_index(3'd0), .inject_addr(10'd0), .inject_mask(72'd0),
        .moment_corrected(moment_corrected), .moment_uncorrectable(moment_uncorrectable),
        .stokes_corrected(stokes_corrected), .stokes_uncorrectable(stokes_uncorrectable),
        .corrupt_interval(corrupt_interval), .parity_error(parity_error), .tmr_corrected(tmr_corrected),
        .interval_count(interval_count), .long_count(long_count));

    // STORAGE UPSETS
    // Each flip is made in the FIFO memory right after the word is written, at least
    // two dsp72 cycles before the read side can see the new write pointer. The list is
    // word number and bit: a data bit and a parity bit in interval 0, none in interval 1.
    localparam FLIPS = 2;
    integer flip_word [0:FLIPS-1];
    integer flip_bit  [0:FLIPS-1];
    integer flips_done = 0;
    integer address;

    initial begin
        flip_word[0] = 3 * 1024 + 700;   flip_bit[0] = 60;
        flip_word[1] = 5 * 1024 + 41;    flip_bit[1] = 87;
        if ($test$plusargs("no_flip"))
            flips_done = FLIPS;
    end

    always @(posedge clk96)
        if (flips_done < FLIPS && wr_valid && wr_ready && words_sent == flip_word[flips_done] + 1) begin
            address = spectrum_fifo.wr_bin[8:0];
            #1;
            spectrum_fifo.mem[address] = spectrum_fifo.mem[address] ^ (90'd1 << flip_bit[flips_done]);
            flips_done = flips_done + 1;
        end

    // CHECKS
    integer passed = 0;
    integer failed = 0;
    integer parity_seen = 0;
    integer intervals_seen = 0;
    integer expected_parity;

    task check;
        input ok;
        input [8*64-1:0] what;
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    always @(posedge clk72) begin
        if (parity_error)
            parity_seen = parity_seen + 1;
        if (interval_ready) begin
            intervals_seen = intervals_seen + 1;
            $display("interval %0d ready, corrupt %0d", info_interval, info_corrupt);
            if (info_interval == 0)
                check(info_corrupt === !$test$plusargs("no_flip") && corrupt_interval === info_corrupt,
                      "interval 0 marked by the flipped words");
            else
                check(info_corrupt === 1'b0 && corrupt_interval === 1'b0, "interval 1 left unmarked");
        end
    end

    initial begin
        expected_parity = $test$plusargs("no_flip") ? 0 : FLIPS;
        repeat (20) @(posedge clk72);
        rst = 1'b0;
        while (intervals_seen < 2 && $time < 64'd700_000_000)
            @(posedge clk72);
        repeat (10) @(posedge clk72);
        check(intervals_seen == 2, "both intervals ready");
        check(flips_done == FLIPS, "every flip made");
        check(words_lost == 0, "no word lost at the FIFO");
        check(parity_seen == expected_parity, "one parity error per flipped word");
        $display("words %0d, flips %0d, parity errors %0d, intervals %0d", words_sent, flips_done, parity_seen,
                 intervals_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
