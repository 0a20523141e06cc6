`timescale 1ns/1ps
// Pointer upsets in packet_fifo under random packet traffic between two clocks.
module tb_packet_upset;

    localparam ADDR  = 6;
    localparam STEP  = ADDR + 1;
    localparam NAMES = 19;

    // CLOCKS
    real half_a = 6.95;
    real half_b = 5.0;
    reg  clk_a = 1'b0;
    reg  clk_b = 1'b0;

    always #(half_a) clk_a = ~clk_a;
    always #(half_b) clk_b = ~clk_b;

    reg rst_a = 1'b1;
    reg rst_b = 1'b1;

    integer seed = 1;
    integer passed = 0;
    integer failed = 0;
    integer recovery = 64;                       // slower-clock cycles from an upset to correct operation

    // FIFO
    reg         wr_valid = 1'b0;
    reg  [7:0]  wr_data = 8'd0;
    reg         wr_end = 1'b0;
    wire [15:0] wr_free;
    wire        rd_valid, rd_last, rd_flushed;
    wire [7:0]  rd_data;
    wire [1:0]  rd_tag;
    reg         rd_ready = 1'b0;
    reg         rd_release = 1'b0;
    reg         rd_rewind = 1'b0;

    packet_fifo #(.ADDR(ADDR), .TAGGED(1)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_end(wr_end),
        .wr_abort(1'b0), .wr_tag(2'd1), .wr_free(wr_free),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last),
        .rd_tag(rd_tag), .rd_ready(rd_ready), .rd_release(rd_release), .rd_rewind(rd_rewind),
        .rd_flushed(rd_flushed));

    // WRITER
    // A packet is its 16-bit number, its length, a pattern and a sum. It is
    // offered only when wr_free holds it, so that no packet is spoiled.
    integer wr_rate = 60;
    integer rd_rate = 60;
    integer started = 0;                         // packets begun
    integer length = 0, position = 0;
    reg [7:0] sum = 8'd0;

    function [7:0] packet_byte;
        input integer number;
        input integer length;
        input integer position;
        begin
            if (position == 0) packet_byte = number[15:8];
            else if (position == 1) packet_byte = number[7:0];
            else if (position == 2) packet_byte = length[7:0];
            else packet_byte = number * 7 + position * 13;
        end
    endfunction

    always @(posedge clk_a) begin
        if (wr_valid) begin
            sum = sum + wr_data;
            position = position + 1;
            if (wr_end) begin
                length = 0;
                started = started + 1;
            end
        end
        wr_valid <= 1'b0;
        wr_end   <= 1'b0;
        if (length == 0 && !rst_a && !fifo.wr_reset && wr_free >= 40 && $urandom(seed) % 100 < wr_rate) begin
            length   = 4 + $urandom(seed) % 30;
            position = 0;
            sum      = 8'd0;
        end
        if (length != 0 && $urandom(seed) % 100 < wr_rate) begin
            wr_valid <= 1'b1;
            wr_data  <= position == length - 1 ? 8'd0 - sum : packet_byte(started, length, position);
            wr_end   <= position == length - 1;
        end
    end

    // READER
    // Bytes are taken as the link manager takes them, the packet released
    // after its last byte and the port rewound when flushed. A packet is
    // checked whole: length, pattern and sum. From the end of an upset's
    // recovery window on, a packet begun before it may arrive broken or not
    // at all, since an upset spoils the packets in flight, but every packet
    // begun after it must arrive whole, once and in order, the first of them
    // before any broken one, and none may come back.
    reg     clean = 1'b0;
    integer clean_first = -1;                    // first packet begun in the clean phase
    integer clean_packets = 0;
    integer err_order = 0, err_repeat = 0, err_lost = 0, err_broken = 0;
    integer spoiled = 0;                         // broken packets begun before the window ended
    reg     seen_new = 1'b0;                     // a packet begun in the clean phase was read
    integer last_number = -1, highest = -1, packets = 0;
    integer got = 0;
    reg [7:0] bytes [0:63];
    reg       broken;
    integer   number, k;
    reg [7:0] check_sum;

    always @(posedge clk_b) begin
        rd_release <= 1'b0;
        rd_rewind  <= 1'b0;
        if (rd_flushed && !rd_rewind) begin
            rd_rewind <= 1'b1;
            got = 0;
        end else if (rd_valid && rd_ready) begin
            if (got < 64) bytes[got] = rd_data;
            got = got + 1;
            if (rd_last) begin
                rd_release <= 1'b1;
                number = {bytes[0], bytes[1]};
                broken = got < 4 || got > 40 || bytes[2] != got || rd_tag != 2'd1;
                check_sum = 8'd0;
                for (k = 0; k < got && k < 64; k = k + 1) begin
                    check_sum = check_sum + bytes[k];
                    if (k > 2 && k < got - 1 && bytes[k] != packet_byte(number, got, k)) broken = 1'b1;
                end
                if (check_sum != 8'd0) broken = 1'b1;
                if (broken && $test$plusargs("debug"))
                    $display("broken at %0t: got %0d number %0d len %0d sum %0d clean %0d last %0d", $time, got, number, bytes[2], check_sum, clean, last_number);
                if (clean) begin
                    if (broken) begin
                        if (seen_new) err_broken = err_broken + 1;
                        else spoiled = spoiled + 1;
                    end else if (number < clean_first) begin
                        if (number <= highest) err_repeat = err_repeat + 1;
                        if (seen_new) err_order = err_order + 1;
                    end else if (!seen_new) begin
                        if (number != clean_first) err_lost = err_lost + 1;
                        seen_new = 1'b1;
                    end else if (number != last_number + 1) begin
                        err_order = err_order + 1;
                    end
                    clean_packets = clean_packets + 1;
                end
                if (!broken) begin
                    last_number = number;
                    if (number > highest) highest = number;
                end
                packets = packets + 1;
                got = 0;
            end
        end
        rd_ready <= $urandom(seed) % 100 < rd_rate;
    end

    // UPSETS
    function [8*24-1:0] register_name;
        input integer name;
        case (name)
            0:  register_name = "wr_ptr";
            1:  register_name = "wr_commit";
            2:  register_name = "commit_bin";
            3:  register_name = "commit_gray";
            4:  register_name = "wr_start_bin";
            5:  register_name = "start_to_wr.meta";
            6:  register_name = "start_to_wr.stable";
            7:  register_name = "rd_ptr";
            8:  register_name = "rd_start";
            9:  register_name = "rd_start_parity";
            10: register_name = "rd_commit";
            11: register_name = "start_bin";
            12: register_name = "start_gray";
            13: register_name = "fetch_ptr";
            14: register_name = "commit_to_rd.meta";
            15: register_name = "commit_to_rd.stable";
            16: register_name = "queue_head";
            17: register_name = "queue_tail";
            default: register_name = "queue_count";
        endcase
    endfunction

    function integer register_width;
        input integer name;
        register_width = name == 9 ? 1 : name < 16 ? STEP : name == 18 ? 3 : 2;
    endfunction

    task flip;
        input integer name;
        input integer b;
        begin
            if (name < 7) @(negedge clk_a);
            else @(negedge clk_b);
            #(0.2 * (half_a < half_b ? half_a : half_b));
            if (!$test$plusargs("no_flip"))
            case (name)
                0:  fifo.wr_ptr[b]              = ~fifo.wr_ptr[b];
                1:  fifo.wr_commit[b]           = ~fifo.wr_commit[b];
                2:  fifo.commit_bin[b]          = ~fifo.commit_bin[b];
                3:  fifo.commit_gray[b]         = ~fifo.commit_gray[b];
                4:  fifo.wr_start_bin[b]        = ~fifo.wr_start_bin[b];
                5:  fifo.start_to_wr.meta[b]    = ~fifo.start_to_wr.meta[b];
                6:  fifo.start_to_wr.stable[b]  = ~fifo.start_to_wr.stable[b];
                7:  fifo.rd_ptr[b]              = ~fifo.rd_ptr[b];
                8:  fifo.rd_start[b]            = ~fifo.rd_start[b];
                9:  fifo.rd_start_parity        = ~fifo.rd_start_parity;
                10: fifo.rd_commit[b]           = ~fifo.rd_commit[b];
                11: fifo.start_bin[b]           = ~fifo.start_bin[b];
                12: fifo.start_gray[b]          = ~fifo.start_gray[b];
                13: fifo.fetch_ptr[b]           = ~fifo.fetch_ptr[b];
                14: fifo.commit_to_rd.meta[b]   = ~fifo.commit_to_rd.meta[b];
                15: fifo.commit_to_rd.stable[b] = ~fifo.commit_to_rd.stable[b];
                16: fifo.queue_head[b]          = ~fifo.queue_head[b];
                17: fifo.queue_tail[b]          = ~fifo.queue_tail[b];
                default: fifo.queue_count[b]    = ~fifo.queue_count[b];
            endcase
        end
    endtask

    // The FIFO empty, nearly full, or anywhere in traffic
    task wait_moment;
        input integer kind;
        integer n;
        begin
            n = 0;
            while (n < 2000 && !(kind == 0 ? (fifo.wr_ptr == fifo.rd_start && length == 0) :
                                 kind == 1 ? wr_free < 40 : 1'b1)) begin
                @(posedge clk_a);
                n = n + 1;
            end
            repeat ($urandom(seed) % 4) @(posedge clk_a);
        end
    endtask

    // One upset, its recovery window and a clean phase of 1,500 slower cycles
    integer upsets = 0, upsets_failed = 0;
    integer per_name_failed [0:NAMES-1];
    integer per_name_count [0:NAMES-1];

    task upset;
        input integer name;
        input integer b;
        input integer moment;
        realtime slow;
        reg      ok;
        begin
            slow = 2.0 * (half_a > half_b ? half_a : half_b);
            wait_moment(moment);
            clean = 1'b0;
            flip(name, b);
            #(recovery * slow);

            @(posedge clk_a);
            #0.01;
            err_order = 0; err_repeat = 0; err_lost = 0; err_broken = 0;
            spoiled = 0;
            seen_new = 1'b0;
            clean_first = started + (length != 0);
            clean_packets = 0;
            clean = 1'b1;
            #(1500.0 * slow);
            ok = err_order == 0 && err_repeat == 0 && err_lost == 0 && err_broken == 0 &&
                 clean_packets > 0 && last_number >= clean_first + 3;
            per_name_count[name] = per_name_count[name] + 1;
            if (!ok) begin
                upsets_failed = upsets_failed + 1;
                per_name_failed[name] = per_name_failed[name] + 1;
                if (upsets_failed <= 12)
                    $display("  %0s bit %0d (%0s): %0d packets read after the window, last %0d, first begun %0d, %0d out of order, %0d repeated, %0d lost, %0d broken",
                             register_name(name), b, moment == 0 ? "empty" : moment == 1 ? "nearly full" : "in traffic",
                             clean_packets, last_number, clean_first, err_order, err_repeat, err_lost, err_broken);
            end
            upsets = upsets + 1;

            // A reset of the write side gives the next upset a sound FIFO
            clean = 1'b0;
            @(posedge clk_a);
            rst_a <= 1'b1;
            repeat (2) @(posedge clk_a);
            rst_a <= 1'b0;
            #(40.0 * slow);
        end
    endtask

    // PHASES
    // Each phase flips every bit of every register once, in a random order.
    integer phase, item, name, b, items, pick, tmp;
    integer order [0:NAMES*STEP];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("recovery=%d", recovery)) recovery = 64;
        for (name = 0; name < NAMES; name = name + 1) begin
            per_name_failed[name] = 0;
            per_name_count[name] = 0;
        end
        repeat (4) @(posedge clk_b);
        rst_a <= 1'b0;
        rst_b <= 1'b0;
        repeat (20) @(posedge clk_b);

        for (phase = 0; phase < 4; phase = phase + 1) begin
            case (phase)
                0: begin half_a = 6.95; half_b = 5.0; end      // dsp72 into tx100
                1: begin half_a = 20.0; half_b = 5.0; end      // ctrl25 into tx100
                2: begin half_a = 5.0;  half_b = 5.0; end
                default: begin
                    half_a = 2.0 + ($urandom(seed) % 4000) / 100.0;
                    half_b = 2.0 + ($urandom(seed) % 4000) / 100.0;
                end
            endcase
            wr_rate = 30 + $urandom(seed) % 71;
            rd_rate = 30 + $urandom(seed) % 71;
            items = 0;
            for (name = 0; name < NAMES; name = name + 1)
                for (b = 0; b < register_width(name); b = b + 1) begin
                    order[items] = name * 32 + b;
                    items = items + 1;
                end
            for (item = items - 1; item > 0; item = item - 1) begin
                pick = $urandom(seed) % (item + 1);
                tmp = order[item]; order[item] = order[pick]; order[pick] = tmp;
            end
            for (item = 0; item < items; item = item + 1)
                upset(order[item] / 32, order[item] % 32, (item + phase) % 3);
        end

        for (name = 0; name < NAMES; name = name + 1) begin
            if (per_name_failed[name] == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL upsets of %0s: %0d of %0d not back to correct operation within %0d slower cycles",
                         register_name(name), per_name_failed[name], per_name_count[name], recovery);
            end
        end
        $display("%0d upsets, %0d not recovered, %0d packets read", upsets, upsets_failed, packets);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
