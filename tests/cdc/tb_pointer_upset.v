`timescale 1ns/1ps
// Pointer upsets in cdc_async_fifo under random traffic between two clocks.
module tb_pointer_upset;

    parameter REGISTERED_FULL = 0;
    localparam ADDR  = 3;
    localparam STEP  = ADDR + 1;
    localparam NAMES = 8;

    // CLOCKS
    real half_a = 5.0;
    real half_b = 7.0;
    reg  clk_a = 1'b0;
    reg  clk_b = 1'b0;

    always #(half_a) clk_a = ~clk_a;
    always #(half_b) clk_b = ~clk_b;

    reg rst_a = 1'b1;
    reg rst_b = 1'b1;

    integer seed = 1;
    integer passed = 0;
    integer failed = 0;
    integer recovery = 40;                       // slower-clock periods from an upset to correct operation (FIFO note)


    // FIFO
    reg         wr_valid = 1'b0;
    wire [23:0] wr_data;
    wire        wr_ready;
    wire        rd_valid;
    wire [23:0] rd_data;
    reg         rd_ready = 1'b0;

    cdc_async_fifo #(.WIDTH(24), .ADDR(ADDR), .REGISTERED_FULL(REGISTERED_FULL)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready));

    // TRAFFIC
    // Words carry their own count. The reader keeps the highest count read
    // and the count read last.
    integer wr_count = 0;
    integer wr_rate  = 60;
    integer rd_rate  = 60;
    integer last_read = -1;
    integer highest   = -1;
    integer reads     = 0;

    assign wr_data = wr_count[23:0];

    always @(posedge clk_a) begin
        if (wr_valid && wr_ready)
            wr_count = wr_count + 1;
        wr_valid <= $urandom(seed) % 100 < wr_rate;
    end

    // CLEAN PHASE
    // From the end of an upset's recovery window to the next upset, every
    // word read must follow the one before, no word may come back, the first
    // word read may not be later than the first word written in the phase,
    // and the read side must reach the words written early in the phase.
    reg     clean = 1'b0;
    integer clean_first = -1;                    // first word written in the clean phase
    integer clean_reads = 0;
    integer err_order = 0, err_repeat = 0, err_lost = 0, err_unwritten = 0;
    integer first_bad = -1, first_bad_after = -1;

    integer word;

    always @(posedge clk_b) begin
        if (rd_valid && rd_ready) begin
            word = rd_data;
            if (clean) begin
                if (word >= wr_count)
                    err_unwritten = err_unwritten + 1;
                if (clean_reads == 0) begin
                    if (word <= highest)
                        err_repeat = err_repeat + 1;
                    if (word > clean_first)
                        err_lost = err_lost + 1;
                end else if (word != last_read + 1) begin
                    err_order = err_order + 1;
                    if (first_bad < 0) begin
                        first_bad       = word;
                        first_bad_after = last_read;
                    end
                end
                clean_reads = clean_reads + 1;
            end
            last_read = word;
            if (word > highest) highest = word;
            reads = reads + 1;
        end
        rd_ready <= $urandom(seed) % 100 < rd_rate;
    end

    // UPSETS
    // One bit of one register, flipped between two edges of its own clock:
    // write binary, write Gray, read binary, read Gray, the two flops of the
    // read pointer's synchronizer and the two of the write pointer's.
    function write_clocked;
        input integer name;
        write_clocked = name == 0 || name == 1 || name == 4 || name == 5;
    endfunction

    task flip;
        input integer name;
        input integer b;
        begin
            if (write_clocked(name)) @(negedge clk_a);
            else @(negedge clk_b);
            #(0.2 * (half_a < half_b ? half_a : half_b));
            case (name)
                0: fifo.wr_bin[b]              = ~fifo.wr_bin[b];
                1: fifo.wr_gray[b]             = ~fifo.wr_gray[b];
                2: fifo.rd_bin[b]              = ~fifo.rd_bin[b];
                3: fifo.rd_gray[b]             = ~fifo.rd_gray[b];
                4: fifo.rd_ptr_to_wr.meta[b]   = ~fifo.rd_ptr_to_wr.meta[b];
                5: fifo.rd_ptr_to_wr.stable[b] = ~fifo.rd_ptr_to_wr.stable[b];
                6: fifo.wr_ptr_to_rd.meta[b]   = ~fifo.wr_ptr_to_rd.meta[b];
                default: fifo.wr_ptr_to_rd.stable[b] = ~fifo.wr_ptr_to_rd.stable[b];
            endcase
        end
    endtask

    function [8*24-1:0] register_name;
        input integer name;
        case (name)
            0: register_name = "wr_bin";
            1: register_name = "wr_gray";
            2: register_name = "rd_bin";
            3: register_name = "rd_gray";
            4: register_name = "rd_ptr_to_wr.meta";
            5: register_name = "rd_ptr_to_wr.stable";
            6: register_name = "wr_ptr_to_rd.meta";
            default: register_name = "wr_ptr_to_rd.stable";
        endcase
    endfunction

    // Waits for the FIFO to be empty or full, or for neither, as the traffic gives it
    task wait_moment;
        input integer kind;
        integer n;
        begin
            n = 0;
            while (n < 400 && !(kind == 0 ? (fifo.wr_bin == fifo.rd_bin) :
                                kind == 1 ? !wr_ready && !fifo.wr_reset : 1'b1)) begin
                @(posedge clk_a);
                n = n + 1;
            end
            repeat ($urandom(seed) % 4) @(posedge clk_a);
        end
    endtask

    // One upset, its recovery window and a clean phase of 300 slower cycles
    integer upsets = 0, upsets_failed = 0;
    integer per_name_failed [0:NAMES-1];

    task upset;
        input integer name;
        input integer b;
        input integer moment;
        realtime slow;
        integer  reads_before, highest_before, sent_before;
        reg      ok;
        begin
            slow = 2.0 * (half_a > half_b ? half_a : half_b);
            wait_moment(moment);
            clean = 1'b0;
            flip(name, b);
            #(recovery * slow);

            @(posedge clk_a);
            #0.01;
            err_order = 0; err_repeat = 0; err_lost = 0; err_unwritten = 0;
            first_bad = -1;
            clean_first = wr_count;
            clean_reads = 0;
            clean = 1'b1;
            #(300.0 * slow);
            ok = err_order == 0 && err_repeat == 0 && err_lost == 0 && err_unwritten == 0 &&
                 clean_reads > 0 && last_read >= clean_first + 8;
            if (!ok) begin
                upsets_failed = upsets_failed + 1;
                per_name_failed[name] = per_name_failed[name] + 1;
                if (upsets_failed <= 12)
                    $display("  %0s bit %0d (%0s): %0d words read after the window, last %0d, first written %0d, %0d out of order (first %0d after %0d), %0d repeated, %0d lost, %0d never written",
                             register_name(name), b, moment == 0 ? "empty" : moment == 1 ? "full" : "in traffic",
                             clean_reads, last_read, clean_first, err_order, first_bad, first_bad_after,
                             err_repeat, err_lost, err_unwritten);
            end
            upsets = upsets + 1;

            // A reset of the write side gives the next upset a sound FIFO
            clean = 1'b0;
            @(posedge clk_a);
            rst_a <= 1'b1;
            repeat (2) @(posedge clk_a);
            rst_a <= 1'b0;
            #(20.0 * slow);
        end
    endtask

    // PHASES
    // Each phase flips every bit of every register once, in a random order,
    // with the FIFO empty, full or in traffic, under one clock ratio.
    integer phase, item, name, b, order [0:NAMES*STEP-1], swap, pick, tmp;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("recovery=%d", recovery)) recovery = 40;
        for (name = 0; name < NAMES; name = name + 1) per_name_failed[name] = 0;
        repeat (4) @(posedge clk_b);
        rst_a <= 1'b0;
        rst_b <= 1'b0;
        repeat (20) @(posedge clk_b);

        for (phase = 0; phase < 6; phase = phase + 1) begin
            case (phase)
                0: begin half_a = 5.0;  half_b = 5.0;  end
                1: begin half_a = 5.0;  half_b = 20.0; end
                2: begin half_a = 20.0; half_b = 5.0;  end
                3: begin half_a = 3.75; half_b = 50.0; end
                4: begin half_a = 50.0; half_b = 3.75; end
                default: begin
                    half_a = 2.0 + ($urandom(seed) % 4000) / 100.0;
                    half_b = 2.0 + ($urandom(seed) % 4000) / 100.0;
                end
            endcase
            wr_rate = 20 + $urandom(seed) % 81;
            rd_rate = 20 + $urandom(seed) % 81;
            for (item = 0; item < NAMES * STEP; item = item + 1) order[item] = item;
            for (item = NAMES * STEP - 1; item > 0; item = item - 1) begin
                pick = $urandom(seed) % (item + 1);
                tmp = order[item]; order[item] = order[pick]; order[pick] = tmp;
            end
            for (item = 0; item < NAMES * STEP; item = item + 1)
                upset(order[item] / STEP, order[item] % STEP, (item + phase) % 3);
        end

        for (name = 0; name < NAMES; name = name + 1) begin
            if (per_name_failed[name] == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL upsets of %0s: %0d of %0d not back to correct operation within %0d slower cycles",
                         register_name(name), per_name_failed[name], 6 * STEP, recovery);
            end
        end
        $display("%0d upsets, %0d not recovered, %0d words read", upsets, upsets_failed, reads);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
