`timescale 1ns/1ps
// Single upsets in the held and output words of the handshake, and in its
// request and strobe while no word is in flight.
module tb_handshake_upset;

    parameter CHECK = 0;

    // CLOCKS
    real half_a = 5.0;
    real half_b = 7.0;
    reg  clk_a = 1'b0;
    reg  clk_b = 1'b0;

    always #(half_a) clk_a = ~clk_a;
    always #(half_b) clk_b = ~clk_b;

    reg rst_a = 1'b1;
    reg rst_b = 1'b1;

    integer passed = 0;
    integer failed = 0;

    // UNIT UNDER TEST
    // Without the check the unit is instantiated as its existing users do,
    // with the parameter left at its default.
    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'd0;
    wire        src_ready;
    wire        dst_valid;
    wire [15:0] dst_data;

    generate
        if (CHECK) begin : unit
            cdc_handshake #(.WIDTH(16), .CHECK(1)) handshake (
                .src_clk(clk_a), .src_rst(rst_a), .src_valid(src_valid), .src_data(src_data),
                .src_ready(src_ready),
                .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(dst_valid), .dst_data(dst_data));
        end else begin : unit
            cdc_handshake #(.WIDTH(16)) handshake (
                .src_clk(clk_a), .src_rst(rst_a), .src_valid(src_valid), .src_data(src_data),
                .src_ready(src_ready),
                .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(dst_valid), .dst_data(dst_data));
        end
    endgenerate

    // DELIVERIES
    integer    deliveries = 0;
    integer    unknown = 0;
    reg [15:0] last_word = 16'd0;

    always @(posedge clk_b) begin
        if (dst_valid === 1'b1) begin
            deliveries = deliveries + 1;
            last_word  = dst_data;
        end
        if (!rst_b && dst_valid !== 1'b0 && dst_valid !== 1'b1)
            unknown = unknown + 1;
    end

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

    // ONE WORD
    // Kinds: 0 plain, 1 a held bit flipped in the cycle the word is taken,
    // 2 an output bit flipped in the cycle the word is presented. The task
    // returns once the source is ready again and the slower side has had a
    // few more edges.
    integer placed;
    integer count_before;
    integer waited;

    task send;
        input [15:0]  word;
        input integer kind;
        input integer index;
        begin
            placed = 0;
            count_before = deliveries;
            @(negedge clk_a);
            src_valid = 1'b1;
            src_data  = word;
            waited = 0;
            while (src_ready !== 1'b1 && waited < 200) begin
                @(negedge clk_a);
                waited = waited + 1;
            end
            @(posedge clk_a) #0.1;
            src_valid = 1'b0;
            src_data  = ~word;
            if (kind == 1) begin
                unit.handshake.hold_data[index] = ~unit.handshake.hold_data[index];
                placed = 1;
            end else if (kind == 2) begin
                waited = 0;
                while (dst_valid !== 1'b1 && waited < 200) begin
                    @(posedge clk_b) #0.1;
                    waited = waited + 1;
                end
                if (dst_valid === 1'b1) begin
                    unit.handshake.dst_data[index] = ~unit.handshake.dst_data[index];
                    placed = 1;
                end
            end
            waited = 0;
            repeat (2) @(posedge clk_a);
            while (src_ready !== 1'b1 && waited < 200) begin
                @(posedge clk_a);
                waited = waited + 1;
            end
            repeat (4) @(posedge clk_b);
            repeat (4) @(posedge clk_a);
        end
    endtask

    // A plain word must arrive once and unchanged.
    task plain;
        input [15:0] word;
        begin
            send(word, 0, 0);
            check("plain word delivered once, unchanged", deliveries == count_before + 1 && last_word === word);
        end
    endtask

    // With the check the flipped word is dropped. Without it the word
    // arrives with the bit flipped, as it did before the check existed.
    task upset;
        input [15:0]  word;
        input integer kind;
        input integer index;
        reg   [15:0]  flipped;
        begin
            flipped = word ^ (16'd1 << index);
            send(word, kind, index);
            check("upset placed", placed == 1);
            check("source ready again after the upset", waited < 200);
            if (CHECK)
                check(kind == 1 ? "held bit upset: word dropped" : "output bit upset: word dropped",
                      deliveries == count_before);
            else
                check(kind == 1 ? "held bit upset: flipped word delivered" : "output bit upset: flipped word delivered",
                      deliveries == count_before + 1 && last_word === flipped);
        end
    endtask

    // An upset of the request or of the strobe while no word is in flight.
    // With the check the last word is no longer good, so nothing arrives.
    // Without it the last word arrives again.
    task spurious;
        input integer kind;
        reg   [15:0]  word;
        begin
            word = last_word;
            count_before = deliveries;
            if (kind == 3) begin
                @(posedge clk_a) #0.1;
                unit.handshake.request = 1'b1;
            end else begin
                @(posedge clk_b) #0.1;
                unit.handshake.dst_strobe = 1'b1;
            end
            waited = 0;
            repeat (2) @(posedge clk_a);
            while (src_ready !== 1'b1 && waited < 200) begin
                @(posedge clk_a);
                waited = waited + 1;
            end
            repeat (4) @(posedge clk_b);
            repeat (4) @(posedge clk_a);
            check("source ready again after the spurious transfer", waited < 200);
            if (CHECK)
                check(kind == 3 ? "request upset while idle: nothing delivered" :
                                  "strobe upset while idle: nothing delivered", deliveries == count_before);
            else
                check(kind == 3 ? "request upset while idle: last word again" :
                                  "strobe upset while idle: last word again",
                      deliveries == count_before + 1 && last_word === word);
        end
    endtask

    // PHASES
    integer phase;
    integer bit_index;
    integer word_index;

    initial begin
        repeat (4) @(posedge clk_b);
        rst_a <= 1'b0;
        rst_b <= 1'b0;
        repeat (10) @(posedge clk_b);

        for (phase = 0; phase < 5; phase = phase + 1) begin
            case (phase)
                0: begin half_a = 5.0;  half_b = 7.0;  end
                1: begin half_a = 7.0;  half_b = 5.0;  end
                2: begin half_a = 20.0; half_b = 5.0;  end
                3: begin half_a = 5.0;  half_b = 20.0; end
                default: begin half_a = 6.25; half_b = 6.25; end
            endcase
            repeat (4) @(posedge clk_a);

            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 5) begin
                plain(16'h1234 + phase * 16 + bit_index);
                upset(16'hA5C3 ^ bit_index, 1, bit_index);
                plain(16'h5A3C + bit_index);
                upset(16'h0F0F ^ (phase << 8), 2, bit_index);
                plain(16'hC001 + phase);
                spurious(3);
                plain(16'h3C5A ^ bit_index);
                spurious(4);
            end

            // plain words after the upsets
            for (word_index = 0; word_index < 8; word_index = word_index + 1)
                plain(word_index * 40503);
        end

        check("dst_valid never unknown after reset", unknown == 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
