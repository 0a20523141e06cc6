`timescale 1ns/1ps
// Self-checking testbench of the clock-crossing library.
module tb_cdc;

    parameter REGISTERED_FULL = 0;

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

    // UNITS UNDER TEST
    reg         wr_valid = 1'b0;
    reg  [15:0] wr_data  = 16'd0;
    wire        wr_ready;
    wire        rd_valid;
    wire [15:0] rd_data;
    reg         rd_ready = 1'b0;

`ifdef VOTED_UNIT
    cdc_async_fifo_voted #(.WIDTH(16), .ADDR(3)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
        .wr_corrected(),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
        .rd_corrected());
`else
    cdc_async_fifo #(.WIDTH(16), .ADDR(3), .REGISTERED_FULL(REGISTERED_FULL)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready));
`endif

    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'd0;
    wire        src_ready;
    wire        dst_valid;
    wire [15:0] dst_data;

    cdc_handshake #(.WIDTH(16)) handshake (
        .src_clk(clk_a), .src_rst(rst_a), .src_valid(src_valid), .src_data(src_data), .src_ready(src_ready),
        .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(dst_valid), .dst_data(dst_data));

    reg  sync_in = 1'b0;
    wire sync_out;

    cdc_sync sync (.clk(clk_b), .rst(rst_b), .d(sync_in), .q(sync_out));

    reg  bridge_in = 1'b1;
    wire bridge_out;

    reset_sync bridge (.clk(clk_b), .rst_in(bridge_in), .rst_out(bridge_out));

    reg  launch_in = 1'b0;
    wire launch_out;

    cdc_sync_launch launch (.src_clk(clk_a), .src_rst(rst_a), .d(launch_in),
                            .clk(clk_b), .rst(rst_b), .q(launch_out));

    real    last_a = 0.0;
    integer launch_changes = 0;

    always @(posedge clk_a) last_a = $realtime;
    always @(launch_out) launch_changes = launch_changes + 1;

    // ERROR COUNTERS PER PHASE
    integer err_fifo_order, err_fifo_reset, err_gray, err_hs_order, err_hs_reset;
    integer err_first_access, err_sync, fifo_reads, hs_deliveries;

    task clear_errors;
        begin
            err_fifo_order = 0; err_fifo_reset = 0; err_gray = 0;
            err_hs_order = 0; err_hs_reset = 0; err_first_access = 0; err_sync = 0;
            fifo_reads = 0; hs_deliveries = 0;
        end
    endtask

    task check;
        input [8*40-1:0] name;
        input            ok;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s (half periods %0.2f / %0.2f ns)", name, half_a, half_b);
            end
        end
    endtask

    // FIFO TRAFFIC
    // The writer offers an incrementing count, the reader checks order.
    // A reset starts a new epoch, in which the first word read must be the
    // first word written after the reset.
    integer epoch = 0;
    integer wr_epoch = 0;
    integer rd_epoch = 0;
    integer epoch_first = 0;
    integer wr_count = 0;
    integer rd_expect = 0;
    integer wr_rate = 90;
    integer rd_rate = 90;
    reg     traffic = 1'b0;

    always @(posedge clk_a) begin
        if (wr_valid && wr_ready) begin
            if (wr_epoch != epoch) begin
                wr_epoch    = epoch;
                epoch_first = wr_count;
            end
            wr_count = wr_count + 1;
        end
        wr_valid <= traffic && ($urandom(seed) % 100 < wr_rate);
    end

    // Scrambled so that every data bit toggles
    function [15:0] pattern;
        input integer count;
        pattern = (count * 40503) ^ 16'hA5C3;
    endfunction

    always @(*) wr_data = pattern(wr_count);

    always @(posedge clk_b) begin
        if (rd_valid && rd_ready) begin
            if (rd_epoch != epoch) begin
                rd_epoch  = epoch;
                rd_expect = epoch_first;
                if (wr_epoch != epoch) err_fifo_order = err_fifo_order + 1;
            end
            if (rd_data !== pattern(rd_expect)) begin
                err_fifo_order = err_fifo_order + 1;
                $display("  fifo read %h expected %h at %0t", rd_data, pattern(rd_expect), $time);
            end
            rd_expect  = rd_expect + 1;
            fifo_reads = fifo_reads + 1;
        end
        rd_ready <= $urandom(seed) % 100 < rd_rate;
    end

    // HANDSHAKE TRAFFIC
    integer hs_sent = 0;
    integer hs_last = -1;
    integer hs_epoch = 0;

    always @(posedge clk_a) begin
        if (src_valid && src_ready)
            hs_sent = hs_sent + 1;
        src_valid <= traffic && ($urandom(seed) % 100 < 70);
    end

    always @(*) src_data = hs_sent[15:0];

    always @(posedge clk_b)
        if (dst_valid) begin
            if (hs_epoch == epoch) begin
                if (dst_data != hs_last + 1) begin
                    err_hs_order = err_hs_order + 1;
                    $display("  handshake got %0d after %0d at %0t", dst_data, hs_last, $time);
                end
            end else if (dst_data <= hs_last || dst_data >= hs_sent) begin
                err_hs_order = err_hs_order + 1;
                $display("  handshake after reset got %0d, last %0d, sent %0d", dst_data, hs_last, hs_sent);
            end
            hs_epoch      = epoch;
            hs_last       = dst_data;
            hs_deliveries = hs_deliveries + 1;
        end

    // RESET RULES
    // While either reset input is asserted no side may accept a transfer.
    always @(posedge clk_a)
        if ((rst_a || rst_b) && (wr_ready || src_ready))
            err_fifo_reset = err_fifo_reset + 1;

    always @(posedge clk_b)
        if ((rst_a || rst_b) && (rd_valid || dst_valid))
            err_hs_reset = err_hs_reset + 1;

    // Gray pointers may change by more than one bit only while the far side
    // is held in reset. In the voted FIFO the launch register of copy A is
    // looked at, because the wires of the vote settle over delta cycles.
`ifdef VOTED_UNIT
    wire [3:0] wr_gray_probe = fifo.wr_ptr_to_rd.launch_a;
    wire [3:0] rd_gray_probe = fifo.rd_ptr_to_wr.launch_a;
`else
    wire [3:0] wr_gray_probe = fifo.wr_gray;
    wire [3:0] rd_gray_probe = fifo.rd_gray;
`endif

    reg [3:0] wr_gray_seen = 4'd0;
    reg [3:0] rd_gray_seen = 4'd0;

    function integer ones;
        input [3:0] value;
        ones = value[0] + value[1] + value[2] + value[3];
    endfunction

    reg wr_jump = 1'b0;
    reg rd_jump = 1'b0;

    always @(wr_gray_probe) begin
        if (ones(wr_gray_probe ^ wr_gray_seen) > 1) wr_jump <= #0.01 1'b1;
        wr_gray_seen = wr_gray_probe;
    end

    always @(rd_gray_probe) begin
        if (ones(rd_gray_probe ^ rd_gray_seen) > 1) rd_jump <= #0.01 1'b1;
        rd_gray_seen = rd_gray_probe;
    end

    always @(posedge wr_jump) begin
        if (!fifo.rd_reset) err_gray = err_gray + 1;
        wr_jump <= 1'b0;
    end

    always @(posedge rd_jump) begin
        if (!fifo.wr_reset) err_gray = err_gray + 1;
        rd_jump <= 1'b0;
    end

    // RESET PULSES
    // After release, each port must accept within a bounded time, and the
    // first access must carry the right word. The voted FIFO launches its
    // Gray pointer from a register of its own, a write period later, and
    // the writer's random offers can add another (13.1 periods seen).
`ifdef VOTED_UNIT
    localparam real READ_FIRST = 14.0;
`else
    localparam real READ_FIRST = 12.0;
`endif

    task reset_side;
        input side;
        input integer cycles;
        realtime start;
        realtime slow;
        begin
            slow = (half_a > half_b ? half_a : half_b) * 2.0;
            if (side == 0) begin
                @(posedge clk_a);
                rst_a <= 1'b1;
                #0.01 epoch = epoch + 1;
                repeat (cycles) @(posedge clk_a);
                rst_a <= 1'b0;
                @(posedge clk_a);
            end else begin
                @(posedge clk_b);
                rst_b <= 1'b1;
                #0.01 epoch = epoch + 1;
                repeat (cycles) @(posedge clk_b);
                rst_b <= 1'b0;
                @(posedge clk_b);
            end
            start = $realtime;
            wait (wr_ready === 1'b1);
            if ($realtime - start > 8.0 * slow) err_first_access = err_first_access + 1;
            wait (rd_valid === 1'b1);
            if ($realtime - start > READ_FIRST * slow) err_first_access = err_first_access + 1;
        end
    endtask

    // SYNCHRONIZER AND RESET SYNCHRONIZER
    task check_sync;
        integer n;
        integer found;
        real    edge_a;
        real    edge_b;
        real    margin;
        begin
            @(negedge clk_b);
            sync_in = ~sync_in;
            n = 0;
            while (sync_out !== sync_in && n < 5) begin
                @(posedge clk_b);
                #0.01;
                n = n + 1;
            end
            if (n != 2) err_sync = err_sync + 1;

            #(half_b * 0.3);
            bridge_in = 1'b1;
            #0.01;
            if (bridge_out !== 1'b1) err_sync = err_sync + 1;
            #(half_b * 0.3);
            bridge_in = 1'b0;
            n = 0;
            while (bridge_out === 1'b1 && n < 5) begin
                @(posedge clk_b);
                #0.01;
                n = n + 1;
            end
            if (n != 2) err_sync = err_sync + 1;

            // A level through cdc_sync_launch takes one source edge and then
            // two destination edges.
            @(negedge clk_a);
            launch_in = ~launch_in;
            @(posedge clk_a);
            #0.001;
            n = 0;
            while (launch_out !== launch_in && n < 5) begin
                @(posedge clk_b);
                #0.001;
                n = n + 1;
            end
            if (n != 2) err_sync = err_sync + 1;

            // A pulse around a destination edge and between two source edges,
            // as a vote glitch would be, must not come through.
            n = 0;
            found = 0;
            while (!found && n < 200) begin
                @(negedge clk_b);
                edge_b = $realtime + half_b;
                margin = 0.25 * (half_a < half_b ? half_a : half_b);
                edge_a = last_a;
                while (edge_a < edge_b - margin)
                    edge_a = edge_a + 2.0 * half_a;
                found = edge_a > edge_b + margin;
                n = n + 1;
            end
            if (!found) begin
                err_sync = err_sync + 1;
            end else begin
                #(half_b - margin);
                launch_changes = 0;
                launch_in = ~launch_in;
                #(2.0 * margin);
                launch_in = ~launch_in;
                repeat (3) @(posedge clk_b);
                #0.001;
                if (launch_changes != 0) err_sync = err_sync + 1;
            end
        end
    endtask

    // PHASES
    integer phase;
    integer reads_before;
    integer hs_before;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        clear_errors;
        repeat (4) @(posedge clk_b);
        rst_a <= 1'b0;
        rst_b <= 1'b0;

        for (phase = 0; phase < 12; phase = phase + 1) begin
            case (phase)
                0: begin half_a = 5.0;  half_b = 5.0;  end
                1: begin half_a = 5.0;  half_b = 6.25; end
                2: begin half_a = 20.0; half_b = 5.0;  end
                3: begin half_a = 5.0;  half_b = 20.0; end
                4: begin half_a = 3.75; half_b = 50.0; end
                5: begin half_a = 50.0; half_b = 3.75; end
                default: begin
                    half_a = 2.0 + ($urandom(seed) % 4000) / 100.0;
                    half_b = 2.0 + ($urandom(seed) % 4000) / 100.0;
                end
            endcase
            wr_rate = 30 + $urandom(seed) % 71;
            rd_rate = 30 + $urandom(seed) % 71;
            clear_errors;
            traffic = 1'b1;

            check_sync;

            repeat (200) @(posedge clk_a);
            reads_before = fifo_reads;
            hs_before    = hs_deliveries;
            reset_side(0, 1 + $urandom(seed) % 4);
            repeat (200) @(posedge clk_b);
            reset_side(1, 1 + $urandom(seed) % 4);
            repeat (200) @(posedge clk_a);
            repeat (200) @(posedge clk_b);

            check("fifo order and content", err_fifo_order == 0 && fifo_reads > reads_before + 20);
            check("ports closed during reset", err_fifo_reset == 0 && err_hs_reset == 0);
            check("gray pointer single-bit steps", err_gray == 0);
            check("first access after reset", err_first_access == 0);
            check("handshake order, no duplicate", err_hs_order == 0 && hs_deliveries > hs_before + 5);
            check("synchronizers, latency and glitch", err_sync == 0);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
