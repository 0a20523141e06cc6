`timescale 1ns/1ps
// Product slices around a failover: slice 0, the last slice, two failovers, the swap, L of 8, 16 and 128.
module tb_formatter_failover;

    reg clk = 0;
    reg rst = 1;
    always #6.944 clk = ~clk;

    // CORE MODEL
    // bank_swap at phase 0, interval_ready at 200 and, in the last interval
    // of each long integration, long_ready at 700, as the dsp72 core orders
    // them. The stream enables take science_ctrl at each interval_ready and
    // long_ready rather than at the interval start, which is enough here
    // because it changes only between cases.
    reg        bank_swap = 0, interval_ready = 0, long_ready = 0, restart_products = 0;
    reg [31:0] info_interval = 0;
    reg [31:0] long_number = 0;
    reg [10:0] long_intervals = 0;
    reg [2:0]  science_ctrl = 3'b110;
    reg        info_flags_enable = 0, info_diag_enable = 0, long_products_enable = 0;

    wire        rd_req;
    wire [1:0]  rd_space;
    wire [2:0]  rd_index;
    wire [10:0] rd_addr;
    reg         rd_ack = 0;
    reg  [63:0] rd_data = 0;

    wire        wr_valid, wr_end, wr_abort;
    wire [7:0]  wr_data;
    reg  [15:0] wr_free = 0;
    wire        diag_dropped, flags_dropped, products_dropped;

    formatter dut (
        .clk(clk), .rst(rst),
        .dest_addr(8'h20), .restart_products(restart_products),
        .bank_swap(bank_swap), .interval_ready(interval_ready),
        .info_interval(info_interval), .info_frames(10'd384), .info_corrupt(1'b0),
        .info_tap_change(1'b0), .info_timecode(8'd0), .info_link(1'b0), .info_timecode_valid(1'b1),
        .info_flags_enable(info_flags_enable), .info_diag_enable(info_diag_enable),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(8'd0), .long_link(1'b0), .long_timecode_valid(1'b1),
        .long_products_enable(long_products_enable),
        .rd_req(rd_req), .rd_space(rd_space), .rd_index(rd_index), .rd_addr(rd_addr),
        .rd_ack(rd_ack), .rd_data(rd_data),
        .wr_valid(wr_valid), .wr_data(wr_data), .wr_end(wr_end), .wr_abort(wr_abort), .wr_free(wr_free),
        .diag_dropped(diag_dropped), .flags_dropped(flags_dropped), .products_dropped(products_dropped),
        .tmr_corrected());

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

    integer period = 20000;
    integer long_length = 8;
    integer phase = 0;
    integer intervals_left = 0;
    integer n = 0;
    integer m = 0;
    integer standby_interval = -1;

    always @(posedge clk) begin
        bank_swap      <= 1'b0;
        interval_ready <= 1'b0;
        long_ready     <= 1'b0;
        if (intervals_left > 0) begin
            phase = phase + 1;
            if (phase == period) begin
                phase = 0;
                intervals_left = intervals_left - 1;
                bank_swap <= 1'b1;
                standby_interval = n;
                n = n + 1;
            end else if (phase == 200 && standby_interval >= 0) begin
                interval_ready    <= 1'b1;
                info_interval     <= standby_interval;
                info_flags_enable <= science_ctrl[2];
                info_diag_enable  <= science_ctrl[0];
            end else if (phase == 700 && standby_interval % long_length == long_length - 1) begin
                long_ready           <= 1'b1;
                long_number          <= 1000 + m;
                long_intervals       <= long_length;
                long_products_enable <= science_ctrl[1];
                m = m + 1;
            end
        end
    end

    // read port with a fixed latency of three cycles
    integer latency = 0;

    always @(posedge clk) begin
        rd_ack <= 1'b0;
        if (latency > 0) begin
            latency = latency - 1;
            if (latency == 0) begin
                rd_ack  <= 1'b1;
                rd_data <= {rd_space, rd_index, rd_addr, 48'h0};
            end
        end
        if (rd_req)
            latency = 3;
    end

    // SCIENCE FIFO
    // Whole packets drain one byte every drain_period cycles, none while
    // drain_period is 0 (a link outage before the failover).
    localparam CAPACITY = 16384;
    integer committed = 0;
    integer open_bytes = 0;
    integer drain_period = 1;
    integer drain_timer = 0;
    reg [7:0] head [0:15];

    // per set: new slices seen in order, repeats seen in order
    integer current_long = -1;
    reg     set_enabled = 0;                 // the products of current_long are enabled
    integer new_done = 0;
    integer started_at_restart = 0;
    integer repeat_next = 0;
    integer repeats_total = 0;
    integer order_errors = 0;
    integer header_errors = 0;
    integer dropped = 0;
    integer restarts = 0;
    integer flags_lost = 0;
    reg     repeat_in_flight = 0;           // a repeat being written at the restart finishes as before
    integer missing_new = 0;                 // new slices never written, summed over the sets
    integer repeats_short = 0;               // repeats given up in a set with turns left

    // turn accounting for the give-up rule: turns since the last restart
    integer turns_after_restart = 0;

    task order_error;
        input [8*48-1:0] what;
        begin
            order_errors = order_errors + 1;
            if (order_errors < 6)
                $display("ORDER %0s at %0t (set %0d, new %0d, repeat %0d of %0d)", what, $time,
                         current_long, new_done, repeat_next, started_at_restart);
        end
    endtask

    always @(posedge clk) begin
        dropped = dropped + products_dropped;
        flags_lost = flags_lost + flags_dropped;

        drain_timer = drain_timer + 1;
        if (drain_period > 0 && drain_timer >= drain_period && committed > 0) begin
            drain_timer = 0;
            committed = committed - 1;
        end

        if (wr_abort)
            open_bytes = 0;
        else if (wr_valid) begin
            if (open_bytes < 16)
                head[open_bytes] = wr_data;
            open_bytes = open_bytes + 1;
            if (wr_end) begin
                committed = committed + open_bytes;
                if (head[2] == 8'h02) begin
                    if (head[0] != 8'h20 || head[1] != 8'hF1 || {head[12], head[13]} != long_intervals ||
                        {head[14], head[15]} != 16'd4352 || open_bytes != 16 + 4352 + 2)
                        header_errors = header_errors + 1;
                    if ({head[8], head[9], head[10], head[11]} != 1000 + current_long)
                        order_error("product of another set");
                    else if (repeat_in_flight) begin
                        repeat_in_flight = 0;
                        repeats_total = repeats_total + 1;
                    end
                    else if (new_done < 8 && head[7] == new_done)
                        new_done = new_done + 1;
                    else if (new_done == 8 && head[7] == repeat_next && repeat_next < started_at_restart) begin
                        repeat_next = repeat_next + 1;
                        repeats_total = repeats_total + 1;
                    end else
                        order_error("slice out of order");
                end
                open_bytes = 0;
            end
        end
        wr_free <= CAPACITY - committed - open_bytes;
    end

    // A restart repeats every slice started before it, the one in flight
    // included (white-box: the slice being written).
    always @(posedge clk) begin
        if (restart_products && current_long >= 0 && !dut.long_event) begin
            started_at_restart = new_done + (dut.kind == 2'd2 && !dut.repeat_open);
            repeat_in_flight = dut.kind == 2'd2 && dut.repeat_open;
            repeat_next = 0;
            turns_after_restart = 0;
            restarts = restarts + 1;
        end
        if (dut.interval_event && current_long >= 0)
            turns_after_restart = turns_after_restart + 1;
    end

    // At each swap the set just ended is settled: every new slice written,
    // and a repeat given up only when no turn was left for it.
    always @(posedge clk)
        if (dut.long_event) begin
            if (current_long >= 0 && set_enabled) begin
                missing_new = missing_new + (8 - new_done);
                if (repeat_next < started_at_restart &&
                    turns_after_restart > (8 - started_at_restart) + repeat_next + 1)
                    repeats_short = repeats_short + 1;
            end
            current_long = m - 1;
            set_enabled = long_products_enable;
            new_done = 0;
            started_at_restart = 0;
            repeat_next = 0;
            turns_after_restart = 0;
        end

    task run;
        input integer count;
        begin
            intervals_left = count;
            while (intervals_left > 0) @(posedge clk);
            repeat (300) @(posedge clk);
        end
    endtask

    task pulse_restart;
        begin
            @(negedge clk) restart_products = 1;
            @(negedge clk) restart_products = 0;
        end
    endtask

    // waits until new slice s of the current set is being written
    task wait_slice;
        input integer s;
        begin
            @(negedge clk);
            while (!(dut.kind == 2'd2 && !dut.repeat_open && dut.slice == s)) @(negedge clk);
            repeat (50) @(negedge clk);
        end
    endtask

    task wait_repeat;
        begin
            @(negedge clk);
            while (dut.kind == 2'd2) @(negedge clk);
            while (!(dut.kind == 2'd2 && dut.repeat_open)) @(negedge clk);
            repeat (50) @(negedge clk);
        end
    endtask

    task settle;
        input [8*64-1:0] name;
        input integer    repeats_expected;
        begin
            check(order_errors == 0, "slices in order, repeats after the new slices");
            check(header_errors == 0, "product headers");
            check(missing_new == 0, "every new slice written once");
            check(dropped == 0, "no PRODUCTS_DROPPED");
            check(repeats_short == 0, "a repeat given up only at the swap with no turn left");
            if (repeats_expected >= 0)
                check(repeats_total == repeats_expected, "repeats sent");
            $display("%0s: restarts %0d, repeats %0d (expected %0d), products dropped %0d, flags dropped %0d, order errors %0d",
                     name, restarts, repeats_total, repeats_expected, dropped, flags_lost, order_errors);
            repeats_total = 0;
            restarts = 0;
            order_errors = 0;
            header_errors = 0;
            missing_new = 0;
            dropped = 0;
            repeats_short = 0;
            flags_lost = 0;
        end
    endtask

    integer k;
    integer short_frames;
    reg     outage_only;

    task repeat_cases;
        begin
            // L = 8, failover in slice 0: seven new slices keep their turns, the
            // repeat of slice 0 finds no turn and is given up at the swap
            long_length = 8;
            fork
                run(2 + 8 + 8 + 1);
                begin
                    while (current_long < 0) @(negedge clk);
                    wait_slice(0);
                    pulse_restart;
                end
            join
            settle("L = 8, slice 0", 0);

            // L = 16, failover in slice 0: slice 0 repeated after slice 7
            long_length = 16;
            fork
                run(16 + 16 + 2);
                begin
                    while (long_ready == 0) @(negedge clk);
                    wait_slice(0);
                    pulse_restart;
                end
            join
            settle("L = 16, slice 0", 1);

            // L = 16, failover in slice 7: all eight repeated in the eight turns left
            fork
                run(16 + 16 + 2);
                begin
                    while (long_ready == 0) @(negedge clk);
                    wait_slice(7);
                    pulse_restart;
                end
            join
            settle("L = 16, last slice", 8);

            // L = 8, failover in slice 7: no turn left, every repeat given up
            long_length = 8;
            fork
                run(8 + 8 + 1);
                begin
                    while (long_ready == 0) @(negedge clk);
                    wait_slice(7);
                    pulse_restart;
                end
            join
            settle("L = 8, last slice", 0);

            // L = 128, two failovers in one set: in slice 2, and then in the
            // repeat of slice 1, which finishes and is followed by all eight
            long_length = 128;
            fork
                run(2 * 128 + 8);
                begin
                    while (long_ready == 0) @(negedge clk);
                    wait_slice(2);
                    pulse_restart;
                    wait_repeat;
                    wait_repeat;
                    pulse_restart;
                end
            join
            settle("L = 128, two failovers", 2 + 8);

            // L = 16, failover in the cycle of the swap, one cycle before it and
            // four cycles after it: nothing of the new set has started, so
            // nothing is repeated, and the set is sent whole
            long_length = 16;
            for (k = 0; k < 3; k = k + 1) begin
                fork
                    run(3 * 16 + 1);
                    begin
                        while (long_ready == 0) @(negedge clk);
                        @(negedge clk);
                        while (long_ready == 0) @(negedge clk);
                        if (k == 1) begin
                            restart_products = 1;
                            @(negedge clk) restart_products = 0;
                        end else begin
                            @(negedge clk);
                            repeat (k == 2 ? 4 : 0) @(negedge clk);
                            restart_products = 1;
                            @(negedge clk) restart_products = 0;
                        end
                    end
                join
                settle(k == 0 ? "L = 16, failover in the cycle of the swap" :
                       k == 1 ? "L = 16, failover one cycle before the swap" :
                                "L = 16, failover four cycles after the swap", k == 2 ? -1 : 0);
            end
        end
    endtask

    task outage_cases;
        begin
            // OUTAGE BEFORE THE FAILOVER
            // L = 8, diagnostics on, the link draining at its rate (7 cycles a
            // byte), and the link out for 10 ms (720,000 cycles, LINK_TIMEOUT and
            // CREDIT_TIMEOUT at their defaults) before the failover, at M = 384
            // (589,824 cycles an interval) and at M = 96 (147,456 cycles, or another
            // M given as +short_frames).
            science_ctrl = 3'b111;
            long_length = 8;
            drain_period = 7;
            for (k = 0; k < 2; k = k + 1) begin
                period = k == 0 ? 589824 : short_frames * 1536;
                fork
                    run(8 + 8 + 8 + 1);
                    begin
                        while (long_ready == 0) @(negedge clk);
                        wait_slice(1);
                        drain_period = 0;
                        repeat (720000) @(negedge clk);
                        drain_period = 7;
                        pulse_restart;
                    end
                join
                if (k == 0)
                    settle("L = 8, M = 384, 10 ms outage then failover", -1);
                else begin
                    $display("M = %0d:", short_frames);
                    settle("L = 8, short intervals, 10 ms outage then failover", -1);
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("short_frames=%d", short_frames))
            short_frames = 96;
        outage_only = $test$plusargs("outage");
        repeat (4) @(posedge clk);
        rst = 0;

        if (outage_only)
            outage_cases;
        else
            repeat_cases;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
