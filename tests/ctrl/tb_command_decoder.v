`timescale 1ns/1ps
// Command decoder in the control unit: validation, replies, replay, late copies, both links, housekeeping, events.
module tb_command_decoder;

    reg clk = 0;
    reg rst = 1;
    always #20 clk = ~clk;

    // RECEIVED PACKETS
    reg        nom_valid = 0, red_valid = 0;
    reg  [7:0] nom_data = 0, red_data = 0;
    reg        nom_end = 0, red_end = 0;
    reg        nom_error = 0, red_error = 0;
    wire       nom_ready, red_ready;

    // CONTROL FIFO
    wire       wr_valid, wr_end, wr_abort;
    wire [7:0] wr_data;
    wire [1:0] wr_tag;
    reg [15:0] wr_free = 16'd4096;

    reg        commit_acked = 1;
    reg  [7:0] tag_timecode = 8'h5C;
    reg        tag_link = 1;
    reg        tag_valid = 1;
    reg        event_adc_lost = 0, event_adc_returned = 0, event_failover = 0, event_tap_error = 0;
    reg        event_reply_discarded = 0;
    reg [11:0] tap_detail = 12'h8AB;
    wire       commit;
    wire [31:0] ms_count;

    /* verilator lint_off PINCONNECTEMPTY */
    control_unit #(.CYCLES_PER_MS(100)) dut (
        .clk(clk), .rst(rst),
        .nom_rx_valid(nom_valid), .nom_rx_data(nom_data), .nom_rx_end(nom_end),
        .nom_rx_error(nom_error), .nom_rx_ready(nom_ready),
        .red_rx_valid(red_valid), .red_rx_data(red_data), .red_rx_end(red_end),
        .red_rx_error(red_error), .red_rx_ready(red_ready),
        .wr_valid(wr_valid), .wr_data(wr_data), .wr_end(wr_end), .wr_abort(wr_abort),
        .wr_tag(wr_tag), .wr_free(wr_free),
        .tag_timecode(tag_timecode), .tag_link(tag_link), .tag_valid(tag_valid),
        .cfg_frames(), .cfg_long_length(), .cfg_sk_low(), .cfg_sk_high(), .cfg_sk_low_bin0(),
        .cfg_sk_high_bin0(), .cfg_power_h(), .cfg_power_v(), .cfg_fft_shift(), .cfg_science_ctrl(),
        .commit(commit), .commit_pending(), .commit_acked(commit_acked),
        .dest_addr(), .dest_write(),
        .tap_valid(), .tap_channels(), .tap_addr(), .tap_data(), .tap_full(1'b0), .upload_active(),
        .link_enable(), .link_select_valid(), .link_select(), .link_timeout(), .credit_timeout(),
        .status_in(7'h5A), .timecode_valid(1'b1), .interval_count(32'hA1A2A3A4), .long_count(32'hB1B2B3B4),
        .timecode_nom(8'hC1), .timecode_red(8'hC2), .count_pulse(20'd0), .tap_last(12'd0),
        .hk_adc(64'h0123045607890ABC), .tmr_corrected_in(1'b0),
        .event_adc_lost(event_adc_lost), .event_adc_returned(event_adc_returned),
        .event_failover(event_failover), .event_failover_link(1'b1),
        .event_tap_error(event_tap_error), .event_tap_detail(tap_detail),
        .event_reply_discarded(event_reply_discarded), .event_reply_detail(17'h1BEEF),
        .ms_count(ms_count));
    /* verilator lint_on PINCONNECTEMPTY */

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    function [15:0] crc_step;
        input [15:0] crc;
        input [7:0]  data;
        integer b;
        begin
            crc_step = crc ^ {data, 8'h00};
            for (b = 0; b < 8; b = b + 1)
                crc_step = crc_step[15] ? {crc_step[14:0], 1'b0} ^ 16'h1021 : {crc_step[14:0], 1'b0};
        end
    endfunction

    // PACKETS WRITTEN INTO THE CONTROL FIFO
    reg [7:0]  store [0:127][0:127];
    reg [1:0]  store_tag [0:127];
    integer    store_length [0:127];
    reg [31:0] store_ms [0:127];
    time       store_start [0:127];
    time       store_end [0:127];
    integer    written = 0;
    integer    taken = 0;
    integer    position = 0;
    integer    aborts = 0;

    always @(posedge clk) begin
        if (wr_abort)
            aborts = aborts + 1;
        if (wr_valid) begin
            if (position == 0) begin
                store_ms[written] = ms_count;
                store_start[written] = $time;
            end
            store[written][position] = wr_data;
            position = position + 1;
            if (wr_end) begin
                store_tag[written] = wr_tag;
                store_length[written] = position;
                store_end[written] = $time;
                written = written + 1;
                position = 0;
            end
        end
    end

    // header and CRC of the next packet
    reg [7:0] pk [0:127];
    integer   pk_length;
    reg [1:0] pk_tag;

    task next_packet;
        output ok;
        integer timeout, j;
        reg [15:0] crc;
        begin
            timeout = 0;
            while (taken >= written && timeout < 3000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            ok = taken < written;
            if (ok) begin
                pk_length = store_length[taken];
                pk_tag    = store_tag[taken];
                for (j = 0; j < pk_length; j = j + 1)
                    pk[j] = store[taken][j];
                crc = 16'hFFFF;
                for (j = 0; j < pk_length - 2; j = j + 1)
                    crc = crc_step(crc, pk[j]);
                check({pk[pk_length - 2], pk[pk_length - 1]} == crc, "packet CRC");
                check(pk[1] == 8'hF1 && pk[3] == {4'd0, tag_valid, 2'b00, tag_link} && pk[6] == tag_timecode &&
                      pk[7] == 8'd0 && pk[12] == 8'd0 && pk[13] == 8'd0, "packet header constants");
                check({pk[8], pk[9], pk[10], pk[11]} == store_ms[taken] ||
                      {pk[8], pk[9], pk[10], pk[11]} + 1 == store_ms[taken], "millisecond count in header");
                check({pk[14], pk[15]} == pk_length - 18, "payload length");
                taken = taken + 1;
            end else
                check(1'b0, "packet written");
        end
    endtask

    reg [7:0] dest = 8'h20;

    task expect_reply;
        input [1:0]  tag;
        input [15:0] seq;
        input [7:0]  op;
        input [7:0]  status;
        input [15:0] addr;
        input [31:0] data;
        reg ok;
        begin
            next_packet(ok);
            if (ok) begin
                check(pk_length == 26 && pk[2] == 8'h10 && pk[0] == dest, "reply type, length, destination");
                check(pk_tag == tag, "reply on the arrival link");
                check({pk[4], pk[5]} == seq, "reply sequence number");
                check(pk[16] == op && pk[17] == status && {pk[18], pk[19]} == addr &&
                      {pk[20], pk[21], pk[22], pk[23]} == data, "reply payload");
                if (pk[17] != status || {pk[20], pk[21], pk[22], pk[23]} != data)
                    $display("  reply %h %h %h%h %h%h%h%h", pk[16], pk[17], pk[18], pk[19], pk[20], pk[21], pk[22], pk[23]);
            end
        end
    endtask

    task expect_silence;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
            check(taken == written, "no packet written");
            taken = written;
        end
    endtask

    // COMMANDS
    reg [7:0] nom_buf [0:31];
    reg [7:0] red_buf [0:31];
    integer   nom_length, red_length;

    task build;
        input         to_red;
        input [7:0]   node;
        input [7:0]   protocol;
        input [7:0]   kind;
        input [7:0]   op;
        input [15:0]  seq;
        input [15:0]  addr;
        input [31:0]  data;
        reg   [111:0] bytes;
        reg   [15:0]  crc;
        integer j;
        begin
            bytes = {node, protocol, kind, op, seq, addr, data, 16'd0};
            crc = 16'hFFFF;
            for (j = 0; j < 12; j = j + 1)
                crc = crc_step(crc, bytes[111 - 8 * j -: 8]);
            bytes[15:0] = crc;
            for (j = 0; j < 14; j = j + 1)
                if (to_red) red_buf[j] = bytes[111 - 8 * j -: 8];
                else        nom_buf[j] = bytes[111 - 8 * j -: 8];
            if (to_red) red_length = 14; else nom_length = 14;
        end
    endtask

    task send_nom;
        input eep;
        integer j;
        begin
            for (j = 0; j <= nom_length; j = j + 1) begin
                @(negedge clk);
                nom_valid = 1;
                nom_data  = j < nom_length ? nom_buf[j] : 8'h00;
                nom_end   = j == nom_length;
                nom_error = j == nom_length && eep;
                @(posedge clk);
                while (!nom_ready) @(posedge clk);
            end
            @(negedge clk);
            nom_valid = 0; nom_end = 0; nom_error = 0;
        end
    endtask

    task send_red;
        input eep;
        integer j;
        begin
            for (j = 0; j <= red_length; j = j + 1) begin
                @(negedge clk);
                red_valid = 1;
                red_data  = j < red_length ? red_buf[j] : 8'h00;
                red_end   = j == red_length;
                red_error = j == red_length && eep;
                @(posedge clk);
                while (!red_ready) @(posedge clk);
            end
            @(negedge clk);
            red_valid = 0; red_end = 0; red_error = 0;
        end
    endtask

    task command;
        input         to_red;
        input [7:0]   op;
        input [15:0]  seq;
        input [15:0]  addr;
        input [31:0]  data;
        begin
            build(to_red, 8'hFE, 8'hF1, 8'h80, op, seq, addr, data);
            if (to_red) send_red(0); else send_nom(0);
        end
    endtask

    integer bus_accesses = 0;
    integer commits = 0;
    always @(posedge clk) begin
        if (dut.u_decoder.bus_valid)
            bus_accesses = bus_accesses + 1;
        if (commit)
            commits = commits + 1;
    end

    integer before, j;
    integer corrections_before;
    reg     ok;
    time    first_end;

    initial begin
        repeat (3) @(negedge clk);
        rst = 0;
        repeat (3) @(negedge clk);

        // GOOD COMMANDS
        command(0, 8'h01, 16'd1, 16'h0034, 32'd0);
        expect_reply(2'd0, 16'd1, 8'h01, 8'h00, 16'h0034, 32'd0);
        command(0, 8'h02, 16'd2, 16'h0000, 32'hFFFFFFFF);
        expect_reply(2'd0, 16'd2, 8'h02, 8'h00, 16'h0000, 32'h52464931);
        command(1, 8'h02, 16'd3, 16'h0014, 32'd0);
        expect_reply(2'd1, 16'd3, 8'h02, 8'h00, 16'h0014, 32'h0000C2C1);
        command(1, 8'h01, 16'd4, 16'h0000, 32'd0);
        expect_reply(2'd1, 16'd4, 8'h01, 8'h02, 16'h0000, 32'd0);
        command(0, 8'h01, 16'd5, 16'h0100, 32'd4);
        expect_reply(2'd0, 16'd5, 8'h01, 8'h03, 16'h0100, 32'd4);
        command(0, 8'h02, 16'd6, 16'h0300, 32'd0);
        expect_reply(2'd0, 16'd6, 8'h02, 8'h01, 16'h0300, 32'd0);

        // REJECTIONS
        before = bus_accesses;
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); nom_length = 13; send_nom(0);
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); nom_buf[14] = 8'h00; nom_length = 15; send_nom(0);
        build(0, 8'hFD, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); send_nom(0);
        build(0, 8'hFE, 8'hF2, 8'h80, 8'h02, 16'd7, 16'h0000, 0); send_nom(0);
        build(1, 8'hFE, 8'hF1, 8'h81, 8'h02, 16'd7, 16'h0000, 0); send_red(0);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); red_buf[13] = red_buf[13] ^ 8'h01; send_red(0);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); send_red(1);
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h03, 16'd7, 16'h0000, 0); send_nom(0);
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); nom_buf[9] = nom_buf[9] ^ 8'h40; send_nom(0);
        nom_length = 0; send_nom(0);
        expect_silence(200);
        check(bus_accesses == before, "rejected commands reach no register");
        // both links reject on the same edge
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); nom_length = 3;
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd7, 16'h0000, 0); red_length = 3;
        fork send_nom(0); send_red(0); join
        command(0, 8'h02, 16'd8, 16'h00C8, 32'd0);
        expect_reply(2'd0, 16'd8, 8'h02, 8'h00, 16'h00C8, 32'd12);

        // REPLAY ON THE SAME LINK
        command(0, 8'h01, 16'd10, 16'h002C, 32'd111);
        expect_reply(2'd0, 16'd10, 8'h01, 8'h00, 16'h002C, 32'd111);
        before = bus_accesses;
        command(0, 8'h01, 16'd10, 16'h002C, 32'd222);
        expect_reply(2'd0, 16'd10, 8'h01, 8'h00, 16'h002C, 32'd111);
        check(bus_accesses == before, "repeat not executed");
        command(0, 8'h02, 16'd11, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'd11, 8'h02, 8'h00, 16'h002C, 32'd111);

        // REPLAY ON THE OTHER LINK
        before = bus_accesses;
        command(1, 8'h02, 16'd11, 16'h002C, 32'd0);
        expect_reply(2'd1, 16'd11, 8'h02, 8'h00, 16'h002C, 32'd111);
        check(bus_accesses == before, "repeat on the other link not executed");

        // COMMIT AND ITS REPEAT
        command(0, 8'h01, 16'd12, 16'h0100, 32'd64);
        expect_reply(2'd0, 16'd12, 8'h01, 8'h00, 16'h0100, 32'd64);
        commit_acked = 0;
        command(1, 8'h01, 16'd13, 16'h0130, 32'd1);
        expect_reply(2'd1, 16'd13, 8'h01, 8'h00, 16'h0130, 32'd1);
        command(0, 8'h01, 16'd13, 16'h0130, 32'd1);
        expect_reply(2'd0, 16'd13, 8'h01, 8'h00, 16'h0130, 32'd1);
        check(commits == 1, "one commit for a repeated COMMIT");
        command(0, 8'h01, 16'd14, 16'h0130, 32'd1);
        expect_reply(2'd0, 16'd14, 8'h01, 8'h04, 16'h0130, 32'd1);
        commit_acked = 1;
        command(0, 8'h02, 16'd15, 16'h0180, 32'd0);
        expect_reply(2'd0, 16'd15, 8'h02, 8'h00, 16'h0180, 32'd64);

        // BOTH LINKS AT ONCE
        before = bus_accesses;
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd20, 16'h0000, 0);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd20, 16'h0000, 0);
        fork send_nom(0); send_red(0); join
        expect_reply(2'd0, 16'd20, 8'h02, 8'h00, 16'h0000, 32'h52464931);
        expect_reply(2'd1, 16'd20, 8'h02, 8'h00, 16'h0000, 32'h52464931);
        check(bus_accesses == before + 1, "same command on both links executed once");
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'd21, 16'h0024, 32'h55);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd22, 16'h0024, 0);
        fork send_nom(0); send_red(0); join
        dest = 8'h55;
        expect_reply(2'd0, 16'd21, 8'h01, 8'h00, 16'h0024, 32'h55);
        expect_reply(2'd1, 16'd22, 8'h02, 8'h00, 16'h0024, 32'h55);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'd23, 16'h0024, 32'h66);
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'd24, 16'h0024, 0);
        fork send_red(0); begin @(negedge clk); send_nom(0); end join
        dest = 8'h66;
        expect_reply(2'd1, 16'd23, 8'h01, 8'h00, 16'h0024, 32'h66);
        expect_reply(2'd0, 16'd24, 8'h02, 8'h00, 16'h0024, 32'h66);

        // REPLY WITHOUT ROOM
        wr_free = 16'd20;
        command(1, 8'h01, 16'd30, 16'h002C, 32'd333);
        expect_silence(100);
        wr_free = 16'd4096;
        next_packet(ok);
        check(ok && pk[2] == 8'h05 && pk_tag == 2'd2 && pk[16] == 8'h05 &&
              {pk[17], pk[18], pk[19]} == 24'h01001E, "reply-discarded event");
        check({pk[4], pk[5]} == 16'd0, "first control sequence number");
        command(0, 8'h02, 16'd31, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'd31, 8'h02, 8'h00, 16'h002C, 32'd333);
        command(0, 8'h02, 16'd32, 16'h00C4, 32'd0);
        expect_reply(2'd0, 16'd32, 8'h02, 8'h00, 16'h00C4, 32'd1);

        // EVENTS
        @(negedge clk);
        event_failover = 1; event_adc_lost = 1; event_tap_error = 1;
        @(negedge clk);
        event_failover = 0; event_adc_lost = 0; event_tap_error = 0;
        next_packet(ok);
        check(ok && pk[2] == 8'h05 && pk[16] == 8'h01 && {pk[17], pk[18], pk[19]} == 24'd0 &&
              {pk[4], pk[5]} == 16'd1, "clock-lost event first");
        next_packet(ok);
        check(ok && pk[16] == 8'h03 && {pk[17], pk[18], pk[19]} == 24'd1 && {pk[4], pk[5]} == 16'd2,
              "failover event");
        next_packet(ok);
        check(ok && pk[16] == 8'h04 && {pk[17], pk[18], pk[19]} == 24'h0008AB && {pk[4], pk[5]} == 16'd3,
              "tap event");
        @(negedge clk) event_reply_discarded = 1;
        @(negedge clk) event_reply_discarded = 0;
        next_packet(ok);
        check(ok && pk[16] == 8'h05 && {pk[17], pk[18], pk[19]} == 24'h01BEEF && pk_tag == 2'd2,
              "link manager discard event");
        @(negedge clk) event_adc_returned = 1;
        @(negedge clk) event_adc_returned = 0;
        next_packet(ok);
        check(ok && pk[16] == 8'h02 && pk_length == 22, "clock-returned event");

        // EVENT SPACING
        // Three tap errors within 110 cycles give one event at once and one
        // with the last detail 819 cycles (8.192 ms at 100 cycles per ms)
        // after the first was written. Another code is not held by them.
        repeat (900) @(negedge clk);
        taken = written;
        tap_detail = 12'h111;
        event_tap_error = 1;
        @(negedge clk) event_tap_error = 0;
        repeat (3) @(negedge clk);
        tap_detail = 12'h222;
        event_tap_error = 1;
        @(negedge clk) event_tap_error = 0;
        repeat (100) @(negedge clk);
        tap_detail = 12'h333;
        event_tap_error = 1;
        @(negedge clk) event_tap_error = 0;
        next_packet(ok);
        check(ok && pk[16] == 8'h04 && {pk[17], pk[18], pk[19]} == 24'h000111, "first tap event of a burst");
        first_end = store_end[taken - 1];
        @(negedge clk) event_adc_lost = 1;
        @(negedge clk) event_adc_lost = 0;
        next_packet(ok);
        check(ok && pk[16] == 8'h01 && store_start[taken - 1] < first_end + 819 * 40,
              "other code not held by the tap spacing");
        next_packet(ok);
        check(ok && pk[16] == 8'h04 && {pk[17], pk[18], pk[19]} == 24'h000333, "second tap event with the last detail");
        check(ok && store_start[taken - 1] >= first_end + 819 * 40, "second tap event spaced");
        check(ok && store_start[taken - 1] <= first_end + 830 * 40, "second tap event not late");
        expect_silence(2000);

        // ROOM FOR A REPLY
        // An event waits while the FIFO would hold it but no reply behind it.
        wr_free = 16'd47;
        @(negedge clk) event_adc_returned = 1;
        @(negedge clk) event_adc_returned = 0;
        expect_silence(100);
        command(0, 8'h02, 16'd35, 16'h0000, 32'd0);
        expect_reply(2'd0, 16'd35, 8'h02, 8'h00, 16'h0000, 32'h52464931);
        expect_silence(100);
        wr_free = 16'd48;
        next_packet(ok);
        check(ok && pk[16] == 8'h02, "event sent with room for a reply behind it");
        wr_free = 16'd4096;

        // HOUSEKEEPING
        command(0, 8'h01, 16'd40, 16'h0034, 32'd2);
        expect_reply(2'd0, 16'd40, 8'h01, 8'h00, 16'h0034, 32'd2);
        next_packet(ok);
        check(ok && pk[2] == 8'h04 && pk_length == 82 && pk_tag == 2'd2 && {pk[4], pk[5]} == 16'd10,
              "housekeeping packet");
        check({pk[16], pk[17], pk[18], pk[19]} == {22'd0, 1'b1, 1'b0, 1'b0, 7'h5A}, "housekeeping status");
        check({pk[20], pk[21], pk[22], pk[23]} == 32'hA1A2A3A4 &&
              {pk[24], pk[25], pk[26], pk[27]} == 32'hB1B2B3B4, "housekeeping interval counts");
        check(pk[28] == 8'hC1 && pk[29] == 8'hC2, "housekeeping time-codes");
        check({pk[30 + 2 * 18], pk[31 + 2 * 18]} == 16'd12 && {pk[30 + 2 * 17], pk[31 + 2 * 17]} == 16'd2,
              "housekeeping counters");
        check({pk[70], pk[71], pk[72], pk[73], pk[74], pk[75], pk[76], pk[77]} == 64'h0ABC078904560123,
              "housekeeping ADC channels");
        check({pk[78], pk[79]} == 16'd0, "housekeeping correction count");
        before = written;
        repeat (450) @(negedge clk);
        check(written - before == 2, "housekeeping every period");
        command(0, 8'h01, 16'd41, 16'h0034, 32'd0);
        repeat (300) @(negedge clk);
        taken = written;

        // NODE ADDRESS
        command(0, 8'h01, 16'd50, 16'h0020, 32'h42);
        expect_reply(2'd0, 16'd50, 8'h01, 8'h00, 16'h0020, 32'h42);
        command(0, 8'h02, 16'd51, 16'h0000, 32'd0);
        expect_silence(100);
        build(1, 8'h42, 8'hF1, 8'h80, 8'h02, 16'd52, 16'h0020, 0); send_red(0);
        expect_reply(2'd1, 16'd52, 8'h02, 8'h00, 16'h0020, 32'h42);

        // UPSET IN THE SAVED REPLY
        @(negedge clk);
        dut.u_decoder.u_replay.tmr_c.state[70] = ~dut.u_decoder.u_replay.tmr_c.state[70];
        build(0, 8'h42, 8'hF1, 8'h80, 8'h02, 16'd52, 16'h0020, 0); send_nom(0);
        expect_reply(2'd0, 16'd52, 8'h02, 8'h00, 16'h0020, 32'h42);
        check(dut.u_decoder.u_replay.tmr_c.state === dut.u_decoder.u_replay.tmr_a.state, "saved reply copy restored");

        // LATE COPY AFTER THE NEXT COMMAND
        // The reset empties the saved state, so sequence 1 executes although it
        // is behind the 52 saved before.
        @(negedge clk) rst = 1;
        repeat (3) @(negedge clk);
        rst = 0;
        dest = 8'h20;
        repeat (3) @(negedge clk);
        taken = written;
        before = bus_accesses;
        command(1, 8'h01, 16'd1, 16'h0034, 32'd500);
        expect_reply(2'd1, 16'd1, 8'h01, 8'h00, 16'h0034, 32'd500);
        check(bus_accesses == before + 1, "first command after reset executed");
        command(1, 8'h01, 16'd2, 16'h0034, 32'd0);
        expect_reply(2'd1, 16'd2, 8'h01, 8'h00, 16'h0034, 32'd0);
        before = bus_accesses;
        command(0, 8'h01, 16'd1, 16'h0034, 32'd500);
        expect_silence(200);
        check(bus_accesses == before, "late copy not executed");
        command(0, 8'h02, 16'd3, 16'h0034, 32'd0);
        expect_reply(2'd0, 16'd3, 8'h02, 8'h00, 16'h0034, 32'd0);
        command(0, 8'h02, 16'd4, 16'h00C8, 32'd0);
        expect_reply(2'd0, 16'd4, 8'h02, 8'h00, 16'h00C8, 32'd1);

        // SEQUENCE NUMBER WRAP
        // Each write carries its own value, so a discarded one shows in the readback.
        command(0, 8'h01, 16'h8003, 16'h002C, 32'd1);
        expect_reply(2'd0, 16'h8003, 8'h01, 8'h00, 16'h002C, 32'd1);
        before = bus_accesses;
        command(1, 8'h01, 16'h0003, 16'h002C, 32'd2);
        expect_silence(200);
        check(bus_accesses == before, "32,768 behind not executed");
        command(0, 8'h01, 16'h0000, 16'h002C, 32'd3);
        expect_reply(2'd0, 16'h0000, 8'h01, 8'h00, 16'h002C, 32'd3);
        before = bus_accesses;
        command(1, 8'h01, 16'hFFFF, 16'h002C, 32'd4);
        expect_silence(200);
        check(bus_accesses == before, "0xFFFF behind 0x0000 not executed");
        command(0, 8'h01, 16'h8000, 16'h002C, 32'd5);
        expect_silence(200);
        check(bus_accesses == before, "0x8000 against 0x0000 not executed");
        command(0, 8'h02, 16'h7FFF, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'h7FFF, 8'h02, 8'h00, 16'h002C, 32'd3);
        command(1, 8'h01, 16'hFFFE, 16'h002C, 32'd6);
        expect_reply(2'd1, 16'hFFFE, 8'h01, 8'h00, 16'h002C, 32'd6);
        command(1, 8'h01, 16'hFFFF, 16'h002C, 32'd7);
        expect_reply(2'd1, 16'hFFFF, 8'h01, 8'h00, 16'h002C, 32'd7);
        command(0, 8'h01, 16'h0000, 16'h002C, 32'd8);
        expect_reply(2'd0, 16'h0000, 8'h01, 8'h00, 16'h002C, 32'd8);
        before = bus_accesses;
        command(1, 8'h01, 16'hFFFF, 16'h002C, 32'd9);
        expect_silence(200);
        command(1, 8'h01, 16'h0000, 16'h002C, 32'd10);
        expect_reply(2'd1, 16'h0000, 8'h01, 8'h00, 16'h002C, 32'd8);
        check(bus_accesses == before, "late copy and repeat after the wrap not executed");
        command(0, 8'h02, 16'h0001, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'h0001, 8'h02, 8'h00, 16'h002C, 32'd8);
        command(0, 8'h02, 16'h0002, 16'h00C8, 32'd0);
        expect_reply(2'd0, 16'h0002, 8'h02, 8'h00, 16'h00C8, 32'd5);

        // UPSETS IN THE EXECUTION STATE
        // One bit of one copy of the execution group is flipped at a time.
        // Bits: state 75:74, bus_valid 73, bus_write 72, bus_addr 71:56,
        // bus_wdata 55:24, reply_request 23, reply_link 22, reply_seq 21:6,
        // late 5, owed 4:0.
        corrections_before = dut.corrections;
        command(0, 8'h01, 16'h0003, 16'h002C, 32'd11);
        wait (dut.u_decoder.state == 2'd1);
        dut.u_decoder.u_execute.tmr_b.state[58] = ~dut.u_decoder.u_execute.tmr_b.state[58];
        @(posedge clk);
        #1;
        dut.u_decoder.u_execute.tmr_c.state[27] = ~dut.u_decoder.u_execute.tmr_c.state[27];
        expect_reply(2'd0, 16'h0003, 8'h01, 8'h00, 16'h002C, 32'd11);
        check(dut.corrections == corrections_before + 2, "address and data flips corrected and counted");
        corrections_before = dut.corrections;
        before = bus_accesses;
        repeat (5) @(negedge clk);
        dut.u_decoder.u_execute.tmr_a.state[74] = ~dut.u_decoder.u_execute.tmr_a.state[74];
        repeat (5) @(negedge clk);
        dut.u_decoder.u_execute.tmr_c.state[73] = ~dut.u_decoder.u_execute.tmr_c.state[73];
        repeat (5) @(negedge clk);
        dut.u_decoder.u_execute.tmr_b.state[23] = ~dut.u_decoder.u_execute.tmr_b.state[23];
        repeat (5) @(negedge clk);
        dut.u_decoder.u_execute.tmr_a.state[0] = ~dut.u_decoder.u_execute.tmr_a.state[0];
        expect_silence(200);
        check(bus_accesses == before, "flipped state, bus_valid or reply_request copies start nothing");
        check(dut.corrections == corrections_before + 4, "four idle flips corrected and counted");
        check(!dut.rejected, "a flipped owed copy counts no reject");
        command(0, 8'h02, 16'h0004, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'h0004, 8'h02, 8'h00, 16'h002C, 32'd11);

        // UPSET IN A HELD COMMAND
        // The nominal command runs first and the redundant one waits in its
        // buffer, where one bit of its write data is flipped (12 to 28). The
        // recheck of its CRC at the take drops it with no reply and no access,
        // and counts it in COMMANDS_REJECTED (5 so far).
        before = bus_accesses;
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h02, 16'h0005, 16'h002C, 32'd0);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'h0006, 16'h002C, 32'd12);
        fork send_nom(0); send_red(0); join
        @(negedge clk);
        check(dut.u_decoder.red_valid === 1'b1 && dut.u_decoder.state !== 2'd0,
              "redundant command held while the nominal one runs");
        dut.u_decoder.u_red.bytes[20] = ~dut.u_decoder.u_red.bytes[20];
        expect_reply(2'd0, 16'h0005, 8'h02, 8'h00, 16'h002C, 32'd11);
        expect_silence(200);
        check(bus_accesses == before + 1, "changed command not executed");
        command(0, 8'h02, 16'h0007, 16'h002C, 32'd0);
        expect_reply(2'd0, 16'h0007, 8'h02, 8'h00, 16'h002C, 32'd11);
        command(0, 8'h02, 16'h0008, 16'h00C8, 32'd0);
        expect_reply(2'd0, 16'h0008, 8'h02, 8'h00, 16'h00C8, 32'd6);
        // the same command again, intact, is executed
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'h0009, 16'h002C, 32'd12);
        send_red(0);
        expect_reply(2'd1, 16'h0009, 8'h01, 8'h00, 16'h002C, 32'd12);
        // a command to the old address waits while the other link changes NODE_ADDR
        before = bus_accesses;
        build(0, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'h000A, 16'h0020, 32'h42);
        build(1, 8'hFE, 8'hF1, 8'h80, 8'h01, 16'h000B, 16'h002C, 32'd13);
        fork send_nom(0); send_red(0); join
        expect_reply(2'd0, 16'h000A, 8'h01, 8'h00, 16'h0020, 32'h42);
        expect_silence(200);
        check(bus_accesses == before + 1, "command to the old address dropped at the take");
        build(0, 8'h42, 8'hF1, 8'h80, 8'h02, 16'h000C, 16'h00C8, 32'd0);
        send_nom(0);
        expect_reply(2'd0, 16'h000C, 8'h02, 8'h00, 16'h00C8, 32'd7);
        build(0, 8'h42, 8'hF1, 8'h80, 8'h02, 16'h000D, 16'h002C, 32'd0);
        send_nom(0);
        expect_reply(2'd0, 16'h000D, 8'h02, 8'h00, 16'h002C, 32'd12);

        check(aborts == 0, "control writer never aborts");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
