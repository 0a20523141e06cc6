`timescale 1ns/1ps
// Counted pulse crossing with its source clock stopped in mid-handshake and with single upsets in the handshake.
module tb_event_crossing_cases;

    reg src_clk = 0;
    reg dst_clk = 0;
    reg src_running = 1;
    always #5.208 if (src_running) src_clk = ~src_clk;
    always #20.0 dst_clk = ~dst_clk;

    reg  src_rst = 1;
    reg  dst_rst = 1;
    reg  src_pulse = 0;
    wire dst_pulse;

    event_crossing dut (
        .src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse));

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

    integer delivered = 0;

    always @(posedge dst_clk)
        if (dst_pulse && !dst_rst)
            delivered = delivered + 1;

    task pulses;
        input integer count;
        begin
            @(negedge src_clk) src_pulse = 1;
            repeat (count) @(negedge src_clk);
            src_pulse = 0;
        end
    endtask

    task drain;
        begin
            #(4000);
        end
    endtask

    // waits for the source side of the handshake to take a word
    task wait_take;
        begin
            while (!dut.u_handshake.request) @(posedge src_clk);
            #1;
        end
    endtask

    integer base;
    integer taken;

    initial begin
        #100;
        dst_rst = 0;
        #50;
        src_rst = 0;
        #500;

        // ADC CLOCK LOST IN MID-HANDSHAKE
        // The clock stops just after a take and the domain reset follows
        // 640 ns later, as the activity monitor gives it. The destination
        // finishes the handshake on its own clock, so the word taken arrives
        // once, and the pulses still owed at the source are dropped.
        base = delivered;
        pulses(5);
        wait_take;
        src_running = 0;
        taken = dut.u_handshake.hold_data;
        #640;
        src_rst = 1;
        #3000;
        $display("clock stopped after a take of %0d, reset 640 ns later: %0d delivered", taken, delivered - base);
        check(taken > 0 && delivered - base == taken, "word taken before the clock stopped delivered once");
        base = delivered;
        src_running = 1;
        repeat (3) @(posedge src_clk);
        @(negedge src_clk) src_rst = 0;
        pulses(3);
        drain;
        check(delivered - base == 3, "pulses after the clock returns delivered once each");

        // The reset comes while the clock is stopped and before the
        // destination has seen the request: the word may be lost, never
        // doubled.
        base = delivered;
        pulses(4);
        wait_take;
        src_running = 0;
        taken = dut.u_handshake.hold_data;
        src_rst = 1;
        #3000;
        check(delivered - base == 0 || delivered - base == taken, "word in flight at the reset delivered once or not at all");
        $display("reset at the take with the clock stopped: %0d of the %0d taken delivered", delivered - base, taken);
        base = delivered;
        src_running = 1;
        repeat (3) @(posedge src_clk);
        @(negedge src_clk) src_rst = 0;
        pulses(3);
        drain;
        check(delivered - base == 3, "pulses after the second return delivered once each");

        // UPSETS IN THE HANDSHAKE
        // The request and the acknowledge are single copies, as the counters
        // are. A flip repeats the last word or loses the next one, and the
        // crossing recovers.
        base = delivered;
        pulses(7);
        drain;
        check(delivered - base == 7, "batch of seven delivered");
        base = delivered;
        @(negedge src_clk) dut.u_handshake.request = 1'b1;
        drain;
        $display("request flipped while idle: %0d pulses repeated", delivered - base);
        check(delivered - base <= 7, "request flip repeats at most the last word");
        base = delivered;
        pulses(2);
        drain;
        check(delivered - base == 2, "pulses after the request flip delivered once each");

        base = delivered;
        fork
            pulses(6);
            begin
                while (!(dut.u_handshake.acknowledge && dut.u_handshake.dst_request)) @(posedge dst_clk);
                @(negedge dst_clk) dut.u_handshake.acknowledge = 1'b0;
            end
        join
        drain;
        $display("acknowledge flipped in mid-handshake: %0d pulses for 6", delivered - base);
        check(delivered - base <= 12, "acknowledge flip repeats at most one word");
        base = delivered;
        pulses(2);
        drain;
        check(delivered - base == 2, "pulses after the acknowledge flip delivered once each");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
