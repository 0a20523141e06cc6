`timescale 1ns/1ps
// Front-end frame alignment at capture slips: cut, refill marks, realignment and the slip count.
module tb_capture_slips;

    reg clk = 0;
    always #5 clk = ~clk;

    reg         rst = 1, hold = 0;
    reg         in_valid = 0;
    reg  [10:0] in_index = 0;
    reg         in_gap = 0;
    reg  [11:0] in_h = 0, in_v = 0;

    wire        out_valid, out_frame_start, out_corrupt, out_tap_change;
    wire [17:0] out_h, out_v;
    wire        slip_found;

    pfb_frontend dut (
        .clk(clk), .rst(rst), .hold(hold),
        .in_valid(in_valid), .in_h(in_h), .in_v(in_v), .in_index(in_index), .in_gap(in_gap),
        .out_valid(out_valid), .out_frame_start(out_frame_start), .out_h(out_h), .out_v(out_v),
        .out_corrupt(out_corrupt), .out_tap_change(out_tap_change),
        .upload_valid(1'b0), .upload_channel(1'b0), .upload_addr(11'd0), .upload_data(64'd0),
        .upload_ready(), .upload_active(1'b0),
        .tap_corrected(), .tap_uncorrectable(), .tap_error_channel(), .tap_error_addr(),
        .parity_error(), .tmr_corrected(), .slip_found(slip_found),
        .inject_tap(1'b0), .inject_mask(72'd0), .inject_parity(2'b00));

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*72-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // OUTPUT FRAMES
    // Each output frame is recorded with its length and whether the front
    // end marked it corrupt.
    integer frames = 0;
    integer length = 0;
    reg     marked = 0;
    integer frame_length [0:1023];
    reg     frame_marked [0:1023];
    integer slips = 0;

    always @(posedge clk) begin
        if (slip_found)
            slips = slips + 1;
        if (out_valid) begin
            if (out_frame_start) begin
                if (length > 0) begin
                    frame_length[frames] = length;
                    frame_marked[frames] = marked;
                    frames = frames + 1;
                end
                length = 0;
                marked = 0;
            end
            length = length + 1;
            if (out_corrupt)
                marked = 1;
        end
    end

    // CAPTURE MODEL
    // One word per cycle, its index counting every ADC cycle since the
    // capture started.
    reg [10:0] adc_index = 0;
    reg        gap_next = 1;

    task send;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(negedge clk);
                in_valid = 1;
                in_index = adc_index;
                in_gap   = gap_next;
                in_h     = {1'b0, adc_index};
                in_v     = ~{1'b0, adc_index};
                gap_next = 0;
                adc_index = adc_index + 1;
            end
            @(negedge clk) in_valid = 0;
        end
    endtask

    // the word is not written, with the gap bit on the next one when the
    // FIFO refused it, and without when it was lost after the capture
    task lose;
        input gap;
        begin
            adc_index = adc_index + 1;
            gap_next  = gap;
        end
    endtask

    // the last word comes again
    task repeat_word;
        begin
            adc_index = adc_index - 1;
        end
    endtask

    // frames output from record first on, until the count is reached
    task wait_frames;
        input integer count;
        begin
            while (frames < count) @(posedge clk);
        end
    endtask

    // checks the run of frames from first: the cut frame (length cut, or
    // 0 for none), then exactly seven marked whole frames, then whole clean ones
    task expect_refill;
        input integer    first;
        input integer    cut;
        input [8*40-1:0] name;
        integer          f, start, wrong;
        begin
            wrong = 0;
            start = first;
            if (cut != 0) begin
                if (frame_length[first] != cut || frame_marked[first])
                    wrong = wrong + 1;
                start = first + 1;
            end
            for (f = start; f < start + 9; f = f + 1)
                if (frame_length[f] != 2048 || frame_marked[f] != (f < start + 7))
                    wrong = wrong + 1;
            if (wrong != 0)
                for (f = first; f < start + 9; f = f + 1)
                    $display("  %0s frame %0d: %0d words, marked %0d", name, f, frame_length[f], frame_marked[f]);
            check(wrong == 0, name);
        end
    endtask

    integer first, slips_before, marked_run, f;

    initial begin
        #5000000;
        $display("TIMEOUT with %0d frames out", frames);
        $fatal(1);
    end

    initial begin
        repeat (5) @(negedge clk);
        rst = 0;
        repeat (5) @(negedge clk);

        // start on index 0 and run past the fill
        send(10 * 2048);
        wait_frames(9);
        check(frame_marked[0] && frame_marked[6] && !frame_marked[7] && !frame_marked[8], "fill after reset");

        // ONE LOST WORD, REFUSED BY THE FIFO
        // Word 1,000 of a frame is refused: the frame is cut after 1,000
        // words and the capture alone counts it.
        first = frames + 1;
        slips_before = slips;
        send(1000);
        lose(1);
        send(1047 + 12 * 2048);
        wait_frames(first + 10);
        expect_refill(first, 1000, "lost word: cut and refill");
        check(slips == slips_before, "lost word with the gap bit not counted again");

        // ONE REPEATED WORD
        first = frames + 1;
        slips_before = slips;
        send(500);
        repeat_word;
        send(1549 + 12 * 2048);
        wait_frames(first + 10);
        expect_refill(first, 500, "repeated word: cut and refill");
        check(slips == slips_before + 1, "repeated word counted once");

        // REPEATED FRAME START
        // The repeat of index 0 is a slip on a boundary, so it starts the
        // next frame at once and the frame before it has one word.
        first = frames + 1;
        slips_before = slips;
        send(1);
        repeat_word;
        send(2048 + 12 * 2048);
        wait_frames(first + 10);
        expect_refill(first, 1, "repeated frame start: cut of one word");
        check(slips == slips_before + 1, "repeated frame start counted once");

        // TWO SLIPS IN ONE FRAME
        // A refused word at 300 and a repeated word at 900 while the front
        // end drops words to the boundary: one cut, one refill.
        first = frames + 1;
        slips_before = slips;
        send(300);
        lose(1);
        send(600);
        repeat_word;
        send(1148 + 12 * 2048);
        wait_frames(first + 10);
        expect_refill(first, 300, "two slips in one frame: one cut, one refill");
        $display("two slips in one frame, the second a repeat while dropping: %0d counted by the front end",
                 slips - slips_before);

        // Two words lost after the FIFO, neither flagged by the capture.
        first = frames + 1;
        slips_before = slips;
        send(300);
        lose(0);
        send(600);
        lose(0);
        send(1146 + 12 * 2048);
        wait_frames(first + 10);
        expect_refill(first, 300, "two unflagged losses: one cut, one refill");
        $display("two unflagged losses in one frame: %0d counted by the front end", slips - slips_before);

        // SLIP IN THE REFILL AFTER HOLD
        // After hold the first word fixes the grid, and a refused word in
        // refill frame 3 starts the refill again.
        @(negedge clk) hold = 1;
        repeat (50) @(negedge clk);
        hold = 0;
        adc_index = 0;
        gap_next = 1;
        first = frames + 1;
        send(3 * 2048 + 700);
        lose(1);
        send(1347 + 12 * 2048);
        wait_frames(first + 14);
        check(frame_marked[first] && frame_marked[first + 1] && frame_marked[first + 2] &&
              frame_length[first + 2] == 2048, "refill frames 0 to 2 after hold marked");
        expect_refill(first + 3, 700, "slip in the refill: cut and a new refill");
        marked_run = 0;
        for (f = first; frame_marked[f] || frame_length[f] != 2048; f = f + 1)
            marked_run = marked_run + frame_marked[f];
        $display("slip in refill frame 3 after hold: %0d marked frames before the first clean one", marked_run);

        // ADC RESET AT A FRAME START
        // The capture stops after the last word of a frame and starts again
        // on index 0 with the gap bit: no frame is cut, the refill follows.
        send(2048 - adc_index);
        repeat (2000) @(negedge clk);
        first = frames + 1;
        slips_before = slips;
        adc_index = 0;
        gap_next = 1;
        send(12 * 2048);
        wait_frames(first + 10);
        check(frame_length[first - 1] == 2048, "frame before the adc reset whole");
        expect_refill(first, 0, "adc reset at a frame start: no cut, refill");
        check(slips == slips_before, "restart with the gap bit not counted by the front end");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
