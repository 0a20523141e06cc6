`timescale 1ns/1ps
// Single upsets in the pointers, synchronizers and full flag of the FIFOs.
module tb_fifo_upset;

    parameter ADDR            = 3;
    parameter REGISTERED_FULL = 0;
    parameter VOTED           = 0;

    localparam PTR = ADDR + 1;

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

    // UNIT UNDER TEST
    reg         wr_valid = 1'b0;
    reg  [15:0] wr_data  = 16'd0;
    wire        wr_ready;
    wire        rd_valid;
    wire [15:0] rd_data;
    reg         rd_ready = 1'b0;
    wire        wr_corrected;
    wire        rd_corrected;

    generate
        if (VOTED) begin : unit
            cdc_async_fifo_voted #(.WIDTH(16), .ADDR(ADDR)) fifo (
                .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
                .wr_corrected(wr_corrected),
                .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready),
                .rd_corrected(rd_corrected));
        end else begin : unit
            cdc_async_fifo #(.WIDTH(16), .ADDR(ADDR), .REGISTERED_FULL(REGISTERED_FULL)) fifo (
                .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready),
                .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready));

            assign wr_corrected = 1'b0;
            assign rd_corrected = 1'b0;
        end
    endgenerate

    // TRAFFIC
    // The writer offers a running count. The reader keeps the last count
    // read and counts reads that do not follow it.
    integer wr_count = 0;
    integer wr_rate  = 80;
    integer rd_rate  = 80;
    reg     writing  = 1'b0;
    integer last_read = -1;
    integer reads = 0;
    integer out_of_order = 0;

    always @(posedge clk_a) begin
        if (wr_valid && wr_ready)
            wr_count = wr_count + 1;
        wr_valid <= writing && ($urandom(seed) % 100 < wr_rate);
    end

    always @(*) wr_data = wr_count[15:0];

    always @(posedge clk_b) begin
        if (rd_valid && rd_ready) begin
            if (last_read >= 0 && rd_data != ((last_read + 1) & 16'hFFFF))
                out_of_order = out_of_order + 1;
            last_read = rd_data;
            reads     = reads + 1;
        end
        rd_ready <= $urandom(seed) % 100 < rd_rate;
    end

    // RESTARTS AND CORRECTIONS
    integer restarts = 0;
    integer corrections = 0;

    always @(posedge unit.fifo.wr_reset)
        if (!rst_a && !rst_b) restarts = restarts + 1;

    always @(posedge clk_a) if (wr_corrected) corrections = corrections + 1;
    always @(posedge clk_b) if (rd_corrected) corrections = corrections + 1;

    task check;
        input [8*56-1:0] name;
        input            ok;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s (half periods %0.2f / %0.2f ns)", name, half_a, half_b);
            end
        end
    endtask

    // UPSETS
    // Each kind names one register group: 0 write binary, 1 write Gray,
    // 2 read binary, 3 read Gray, 4 read pointer synchronizer seen by the
    // writer (first or second flop), 5 write pointer synchronizer seen by
    // the reader, 6 registered full flag. In the voted FIFO the kinds are
    // 0 a write pointer copy, 1 a write launch copy, 2 a read pointer copy,
    // 3 a read launch copy, 4 and 5 a synchronizer flop of one copy.
    integer kind;
    integer bit_index;

    task flip;
        input integer which;
        input integer index;
        integer copy;
        begin
            copy = $urandom(seed) % 3;
            if (which == 0 || which == 1 || which == 4 || which == 6) @(negedge clk_a);
            else @(negedge clk_b);
`ifdef VOTED_UNIT
            case (which)
                0: case (copy)
                       0: unit.fifo.u_write.tmr_a.state[index] = ~unit.fifo.u_write.tmr_a.state[index];
                       1: unit.fifo.u_write.tmr_b.state[index] = ~unit.fifo.u_write.tmr_b.state[index];
                       default: unit.fifo.u_write.tmr_c.state[index] = ~unit.fifo.u_write.tmr_c.state[index];
                   endcase
                1: case (copy)
                       0: unit.fifo.wr_ptr_to_rd.tmr_a.state[index] = ~unit.fifo.wr_ptr_to_rd.tmr_a.state[index];
                       1: unit.fifo.wr_ptr_to_rd.tmr_b.state[index] = ~unit.fifo.wr_ptr_to_rd.tmr_b.state[index];
                       default: unit.fifo.wr_ptr_to_rd.tmr_c.state[index] = ~unit.fifo.wr_ptr_to_rd.tmr_c.state[index];
                   endcase
                2: case (copy)
                       0: unit.fifo.u_read.tmr_a.state[index] = ~unit.fifo.u_read.tmr_a.state[index];
                       1: unit.fifo.u_read.tmr_b.state[index] = ~unit.fifo.u_read.tmr_b.state[index];
                       default: unit.fifo.u_read.tmr_c.state[index] = ~unit.fifo.u_read.tmr_c.state[index];
                   endcase
                3: case (copy)
                       0: unit.fifo.rd_ptr_to_wr.tmr_a.state[index] = ~unit.fifo.rd_ptr_to_wr.tmr_a.state[index];
                       1: unit.fifo.rd_ptr_to_wr.tmr_b.state[index] = ~unit.fifo.rd_ptr_to_wr.tmr_b.state[index];
                       default: unit.fifo.rd_ptr_to_wr.tmr_c.state[index] = ~unit.fifo.rd_ptr_to_wr.tmr_c.state[index];
                   endcase
                4: if ($urandom(seed) % 2)
                       unit.fifo.rd_ptr_to_wr.u_sync.meta[copy * PTR + index] =
                           ~unit.fifo.rd_ptr_to_wr.u_sync.meta[copy * PTR + index];
                   else
                       unit.fifo.rd_ptr_to_wr.u_sync.stable[copy * PTR + index] =
                           ~unit.fifo.rd_ptr_to_wr.u_sync.stable[copy * PTR + index];
                default: if ($urandom(seed) % 2)
                       unit.fifo.wr_ptr_to_rd.u_sync.meta[copy * PTR + index] =
                           ~unit.fifo.wr_ptr_to_rd.u_sync.meta[copy * PTR + index];
                   else
                       unit.fifo.wr_ptr_to_rd.u_sync.stable[copy * PTR + index] =
                           ~unit.fifo.wr_ptr_to_rd.u_sync.stable[copy * PTR + index];
            endcase
`else
            case (which)
                0: unit.fifo.wr_bin[index] = ~unit.fifo.wr_bin[index];
                1: unit.fifo.wr_gray[index] = ~unit.fifo.wr_gray[index];
                2: unit.fifo.rd_bin[index] = ~unit.fifo.rd_bin[index];
                3: unit.fifo.rd_gray[index] = ~unit.fifo.rd_gray[index];
                4: if ($urandom(seed) % 2)
                       unit.fifo.rd_ptr_to_wr.meta[index] = ~unit.fifo.rd_ptr_to_wr.meta[index];
                   else
                       unit.fifo.rd_ptr_to_wr.stable[index] = ~unit.fifo.rd_ptr_to_wr.stable[index];
                5: if ($urandom(seed) % 2)
                       unit.fifo.wr_ptr_to_rd.meta[index] = ~unit.fifo.wr_ptr_to_rd.meta[index];
                   else
                       unit.fifo.wr_ptr_to_rd.stable[index] = ~unit.fifo.wr_ptr_to_rd.stable[index];
                default: begin
`ifdef REGISTERED_UNIT
                    unit.fifo.full_registered.full_q = ~unit.fifo.full_registered.full_q;
`endif
                end
            endcase
`endif
        end
    endtask

    // One upset in running traffic or in an empty FIFO. A single-copy FIFO
    // must flow in order again once it has settled, the voted one must not
    // lose, repeat or reorder a word at all.
    integer trial;
    integer kinds;
    integer settle;
    integer base_order;
    integer base_reads;
    integer base_restarts;
    integer base_corrections;
    integer bad_flow;
    integer bad_masked;
    integer bad_detected;
    integer bad_corrected;
    integer empty_trial;
    real    slow;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        kinds = VOTED ? 6 : (REGISTERED_FULL ? 7 : 6);
        bad_flow = 0; bad_masked = 0; bad_detected = 0; bad_corrected = 0;
        repeat (4) @(posedge clk_b);
        rst_a <= 1'b0;
        rst_b <= 1'b0;

        for (trial = 0; trial < 240; trial = trial + 1) begin
            case (trial % 6)
                0: begin half_a = 5.0;  half_b = 5.0;  end
                1: begin half_a = 5.0;  half_b = 20.0; end
                2: begin half_a = 20.0; half_b = 5.0;  end
                3: begin half_a = 10.0; half_b = 7.5;  end
                default: begin
                    half_a = 2.0 + ($urandom(seed) % 4000) / 100.0;
                    half_b = 2.0 + ($urandom(seed) % 4000) / 100.0;
                end
            endcase
            slow = 2.0 * (half_a > half_b ? half_a : half_b);
            wr_rate = 20 + $urandom(seed) % 81;
            rd_rate = 20 + $urandom(seed) % 81;
            kind      = trial / 6 % kinds;
            bit_index = $urandom(seed) % PTR;
            empty_trial = trial % 2;

            writing = 1'b1;
            #(40.0 * slow);
            if (empty_trial) begin
                writing = 1'b0;
                #(20.0 * slow);
            end

            base_order       = out_of_order;
            base_reads       = reads;
            base_restarts    = restarts;
            base_corrections = corrections;
            flip(kind, bit_index);

            // settle, then require the flow to follow from the next read
            writing = 1'b1;
            #(40.0 * slow);
            if (VOTED) begin
                if (out_of_order != base_order) bad_masked = bad_masked + 1;
                if (kind < 4 && corrections == base_corrections) bad_corrected = bad_corrected + 1;
            end else if (kind < 4 && restarts == base_restarts) begin
                bad_detected = bad_detected + 1;
            end
            base_order = out_of_order;
            base_reads = reads;
            last_read  = -1;
            #(150.0 * slow);
            if (out_of_order != base_order || reads < base_reads + 10) begin
                bad_flow = bad_flow + 1;
                $display("  trial %0d kind %0d bit %0d%s: %0d reads, %0d out of order", trial, kind, bit_index,
                         empty_trial ? " empty" : "", reads - base_reads, out_of_order - base_order);
            end
        end

        check("flow in order after every upset", bad_flow == 0);
        if (VOTED) begin
            check("no word lost, repeated or reordered", bad_masked == 0);
            check("a correction for every copy flip", bad_corrected == 0);
        end else begin
            check("a restart for every pointer register flip", bad_detected == 0);
        end
        $display("%0d trials, %0d restarts, %0d corrections", trial, restarts, corrections);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
