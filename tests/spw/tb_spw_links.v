`timescale 1ns/1ps
// Self-checking testbench of both links, packet FIFOs and failover against two peers.
module tb_spw_links;

    // CLOCKS AND RESETS
    reg clk = 1'b0;
    reg sci_clk = 1'b0;
    reg ctrl_clk = 1'b0;
    reg rst = 1'b1;
    reg sci_rst = 1'b1;
    reg ctrl_rst = 1'b1;

    always #5.0    clk = ~clk;
    always #6.944  sci_clk = ~sci_clk;
    always #20.0   ctrl_clk = ~ctrl_clk;

    integer passed = 0;
    integer failed = 0;

    task check;
        input [8*96-1:0] name;
        input            ok;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t ns", name, $time / 1000);
            end
        end
    endtask

    // UNIT UNDER TEST
    wire [1:0]  din, sin, dout, sout;
    reg         sci_wr_valid = 1'b0;
    reg  [7:0]  sci_wr_data = 8'd0;
    reg         sci_wr_end = 1'b0;
    reg         sci_wr_abort = 1'b0;
    wire [15:0] sci_wr_free;
    reg         ctl_wr_valid = 1'b0;
    reg  [7:0]  ctl_wr_data = 8'd0;
    reg         ctl_wr_end = 1'b0;
    reg         ctl_wr_abort = 1'b0;
    reg  [1:0]  ctl_wr_tag = 2'd2;
    wire [15:0] ctl_wr_free;
    wire [1:0]  rx_valid, rx_end, rx_error;
    reg  [1:0]  rx_ready = 2'b11;
    wire [7:0]  rx_data_nom, rx_data_red;
    reg  [1:0]  enable_setting = 2'b11;
    reg         select_valid = 1'b0;
    reg         select_link = 1'b0;
    reg  [23:0] link_timeout = 24'd100;
    reg  [23:0] credit_timeout = 24'd30;
    wire [2:0]  state_nom, state_red;
    wire [1:0]  link_run, link_error, timecode_seen;
    wire        active_link, failover, reply_dropped, reply_dropped_link, tag_link, tag_valid;
    wire [15:0] reply_dropped_sequence;
    wire [7:0]  timecode_nom, timecode_red, tag_timecode;
    wire        tmr_corrected;

    spw_links dut (
        .clk(clk), .rst(rst), .sci_clk(sci_clk), .sci_rst(sci_rst), .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .din(din), .sin(sin), .dout(dout), .sout(sout),
        .sci_wr_valid(sci_wr_valid), .sci_wr_data(sci_wr_data), .sci_wr_end(sci_wr_end),
        .sci_wr_abort(sci_wr_abort), .sci_wr_free(sci_wr_free),
        .ctl_wr_valid(ctl_wr_valid), .ctl_wr_data(ctl_wr_data), .ctl_wr_end(ctl_wr_end),
        .ctl_wr_abort(ctl_wr_abort), .ctl_wr_tag(ctl_wr_tag), .ctl_wr_free(ctl_wr_free),
        .rx_valid(rx_valid), .rx_data_nom(rx_data_nom), .rx_data_red(rx_data_red),
        .rx_end(rx_end), .rx_error(rx_error), .rx_ready(rx_ready),
        .enable_setting(enable_setting), .select_valid(select_valid), .select_link(select_link),
        .link_timeout(link_timeout), .credit_timeout(credit_timeout),
        .state_nom(state_nom), .state_red(state_red), .link_run(link_run), .link_error(link_error),
        .active_link(active_link), .failover(failover), .reply_dropped(reply_dropped),
        .reply_dropped_link(reply_dropped_link), .reply_dropped_sequence(reply_dropped_sequence),
        .timecode_nom(timecode_nom), .timecode_red(timecode_red), .timecode_seen(timecode_seen),
        .tag_timecode(tag_timecode), .tag_link(tag_link), .tag_valid(tag_valid),
        .tmr_corrected(tmr_corrected));

    // CABLES
    // Every line delays by 50 ns (about 10 m), so an EOP that has left the
    // transmitter can still be lost when the peer drops the link.
    reg  [1:0] dout_far = 2'b00;
    reg  [1:0] sout_far = 2'b00;
    reg  [1:0] din_near = 2'b00;
    reg  [1:0] sin_near = 2'b00;
    wire [1:0] peer_dout, peer_sout;

    always @(dout)      dout_far <= #50 dout;
    always @(sout)      sout_far <= #50 sout;
    always @(peer_dout) din_near <= #50 peer_dout;
    always @(peer_sout) sin_near <= #50 peer_sout;

    assign din = din_near;
    assign sin = sin_near;

    spw_peer peer_nom (.din(dout_far[0]), .sin(sout_far[0]), .dout(peer_dout[0]), .sout(peer_sout[0]));
    spw_peer peer_red (.din(dout_far[1]), .sin(sout_far[1]), .dout(peer_dout[1]), .sout(peer_sout[1]));

    // EVENT COUNTERS
    integer failovers = 0;
    integer drops = 0;
    integer last_drop_link = -1;
    integer last_drop_sequence = -1;
    integer errors_nom = 0;
    integer errors_red = 0;
    integer corrections = 0;

    always @(posedge clk) begin
        if (tmr_corrected) corrections = corrections + 1;
        if (failover) failovers = failovers + 1;
        if (reply_dropped) begin
            drops              = drops + 1;
            last_drop_link     = reply_dropped_link;
            last_drop_sequence = reply_dropped_sequence;
        end
        if (link_error[0]) errors_nom = errors_nom + 1;
        if (link_error[1]) errors_red = errors_red + 1;
    end

    // UPSET WATCH
    // While armed, any change of Run, active link or link errors is noted.
    reg     watch = 1'b0;
    integer disturbed = 0;
    integer copies_differ = 0;

    always @(posedge clk)
        if (watch && (link_run != 2'b11 || active_link != 1'b0 || link_error != 2'b00 || failover))
            disturbed = disturbed + 1;

    // Flips one bit of one copy between edges, then checks on the next edge
    // that the three copies agree again.
    `define FLIP(group, copy, index) \
        begin \
            @(negedge clk); \
            group.copy.state[index] = ~group.copy.state[index]; \
            @(posedge clk); #1; \
            if (group.copy_a !== group.copy_b || group.copy_a !== group.copy_c) \
                copies_differ = copies_differ + 1; \
            wait_us(2); \
        end

    // RECEIVED COMMAND LOG (ctrl25)
    integer cmd_log [0:1][0:1023];
    integer cmd_count [0:1];

    initial begin
        cmd_count[0] = 0;
        cmd_count[1] = 0;
    end

    always @(posedge ctrl_clk) begin
        if (rx_valid[0] && rx_ready[0]) begin
            cmd_log[0][cmd_count[0]] = rx_end[0] ? (rx_error[0] ? 257 : 256) : rx_data_nom;
            cmd_count[0] = cmd_count[0] + 1;
        end
        if (rx_valid[1] && rx_ready[1]) begin
            cmd_log[1][cmd_count[1]] = rx_end[1] ? (rx_error[1] ? 257 : 256) : rx_data_red;
            cmd_count[1] = cmd_count[1] + 1;
        end
    end

    // PACKET WRITERS
    // Byte 0 type, bytes 1 and 2 sequence, byte 3 length, bytes 4 and 5
    // sequence again (where a reply keeps it), then (sequence + i) mod 256.
    function [7:0] packet_byte;
        input integer kind, sequence, length, index;
        begin
            case (index)
                0: packet_byte = kind;
                1, 4: packet_byte = sequence >> 8;
                2, 5: packet_byte = sequence;
                3: packet_byte = length;
                default: packet_byte = sequence + index;
            endcase
        end
    endfunction

    task write_science;
        input integer sequence, length;
        integer i;
        begin
            @(posedge sci_clk);
            while (sci_wr_free < length) @(posedge sci_clk);
            for (i = 0; i < length; i = i + 1) begin
                sci_wr_valid <= 1'b1;
                sci_wr_data  <= packet_byte(8'hA0, sequence, length, i);
                sci_wr_end   <= (i == length - 1);
                @(posedge sci_clk);
            end
            sci_wr_valid <= 1'b0;
            sci_wr_end   <= 1'b0;
        end
    endtask

    // Offers a packet from the next edge on, without looking at wr_free.
    task write_science_now;
        input integer sequence, length;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                sci_wr_valid <= 1'b1;
                sci_wr_data  <= packet_byte(8'hA0, sequence, length, i);
                sci_wr_end   <= (i == length - 1);
                @(posedge sci_clk);
            end
            sci_wr_valid <= 1'b0;
            sci_wr_end   <= 1'b0;
        end
    endtask

    task write_control_now;
        input integer kind, sequence, length, tag;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                ctl_wr_valid <= 1'b1;
                ctl_wr_data  <= packet_byte(kind, sequence, length, i);
                ctl_wr_end   <= (i == length - 1);
                ctl_wr_tag   <= tag;
                @(posedge ctrl_clk);
            end
            ctl_wr_valid <= 1'b0;
            ctl_wr_end   <= 1'b0;
        end
    endtask

    task write_control;
        input integer kind, sequence, length, tag;
        integer i;
        begin
            @(posedge ctrl_clk);
            while (ctl_wr_free < length) @(posedge ctrl_clk);
            for (i = 0; i < length; i = i + 1) begin
                ctl_wr_valid <= 1'b1;
                ctl_wr_data  <= packet_byte(kind, sequence, length, i);
                ctl_wr_end   <= (i == length - 1);
                ctl_wr_tag   <= tag;
                @(posedge ctrl_clk);
            end
            ctl_wr_valid <= 1'b0;
            ctl_wr_end   <= 1'b0;
        end
    endtask

    // PEER LOG SCAN
    // Counts, per link, whole packets (EOP) and cut packets (EEP) by type and
    // sequence number, and counts malformed ones. The place of the last copy
    // of each in the link's packet order is kept for order checks.
    integer whole [0:1][0:2][0:127];
    integer partial [0:1][0:2][0:127];
    integer whole_at [0:1][0:2][0:127];
    integer partial_at [0:1][0:2][0:127];
    integer malformed;
    integer timecodes [0:1];

    task scan_link;
        input integer link;
        integer i, n, kind, sequence, length, entry, ok, kind_index, count, place;
        integer buffer [0:4095];
        begin
            n = 0;
            place = 0;
            count = link ? peer_red.log_count : peer_nom.log_count;
            for (i = 0; i < count; i = i + 1) begin
                entry = link ? peer_red.log_entry[i] : peer_nom.log_entry[i];
                if (entry >= 512) timecodes[link] = timecodes[link] + 1;
                else if (entry < 256) begin
                    buffer[n] = entry;
                    n = n + 1;
                end else begin
                    ok = (n >= 6);
                    kind = buffer[0];
                    kind_index = (kind == 8'hA0) ? 0 : (kind == 8'hB0) ? 1 : (kind == 8'hC0) ? 2 : -1;
                    if (ok) begin
                        sequence = buffer[1] * 256 + buffer[2];
                        length = buffer[3];
                        ok = (kind_index >= 0) && (sequence < 128) && (buffer[4] * 256 + buffer[5] == sequence);
                    end
                    if (ok) begin : content
                        integer j;
                        for (j = 6; j < n; j = j + 1)
                            if (buffer[j] != ((sequence + j) & 255)) ok = 0;
                        if (entry == 256 && (n & 255) != length) ok = 0;
                    end
                    if (!ok && !(entry == 257 && n < 6)) begin
                        malformed = malformed + 1;
                        $display("  malformed packet on link %0d, %0d bytes, end %0d", link, n, entry);
                    end else if (ok && entry == 256) begin
                        whole[link][kind_index][sequence]    = whole[link][kind_index][sequence] + 1;
                        whole_at[link][kind_index][sequence] = place;
                    end else if (ok) begin
                        partial[link][kind_index][sequence]    = partial[link][kind_index][sequence] + 1;
                        partial_at[link][kind_index][sequence] = place;
                    end
                    n = 0;
                    place = place + 1;
                end
            end
        end
    endtask

    task scan;
        integer l, k, s;
        begin
            malformed = 0;
            timecodes[0] = 0;
            timecodes[1] = 0;
            for (l = 0; l < 2; l = l + 1)
                for (k = 0; k < 3; k = k + 1)
                    for (s = 0; s < 128; s = s + 1) begin
                        whole[l][k][s]      = 0;
                        partial[l][k][s]    = 0;
                        whole_at[l][k][s]   = -1;
                        partial_at[l][k][s] = -1;
                    end
            scan_link(0);
            scan_link(1);
        end
    endtask

    task wait_us;
        input integer us;
        repeat (us) #1000;
    endtask

    task wait_run;
        input [1:0] links;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while ((link_run & links) != links && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    realtime eop_time;
    realtime release_time;

    // Waits for the next EOP to leave the nominal transmitter (a white-box
    // probe of the codec's tx_eop_sent), then drops the nominal peer after
    // the given delay, with the peer kept down if asked.
    task break_after_eop;
        input real delay;
        input      keep_down;
        begin
            @(posedge dut.nominal.tx_eop_sent);
            eop_time = $realtime;
            #(delay);
            if (keep_down) peer_nom.enabled = 1'b0;
            peer_nom.drop_link;
        end
    endtask

    // SCENARIOS
    integer i, k;
    integer base_failovers, base_errors, base_count, mark;
    reg     closed;

    initial begin
        peer_nom.enabled = 1'b1;
        peer_red.enabled = 1'b1;
        #200;
        rst      = 1'b0;
        sci_rst  = 1'b0;
        ctrl_rst = 1'b0;

        // start-up
        wait_run(2'b11, 200);
        check("both links reach Run", link_run == 2'b11);
        wait_us(5);
        check("peers see Run", peer_nom.running && peer_red.running);
        check("nominal active after reset", active_link == 1'b0);

        // science packets
        for (i = 0; i < 6; i = i + 1) write_science(i, 7 + i * 59);
        wait_us(150);
        scan;
        k = 1;
        for (i = 0; i < 6; i = i + 1)
            if (whole[0][0][i] != 1 || whole[1][0][i] != 0) k = 0;
        check("science packets whole on the active link", k && malformed == 0);

        // control packets with link tags
        write_control(8'hB0, 0, 64, 2);
        write_control(8'hC0, 1, 24, 1);
        write_control(8'hC0, 2, 24, 0);
        wait_us(40);
        scan;
        check("housekeeping on the active link", whole[0][1][0] == 1 && whole[1][1][0] == 0);
        check("reply on the redundant link", whole[1][2][1] == 1 && whole[0][2][1] == 0);
        check("reply on the nominal link", whole[0][2][2] == 1 && whole[1][2][2] == 0);

        // received packets into ctrl25
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 16);
        peer_nom.push(256);
        for (i = 0; i < 5; i = i + 1) peer_nom.push(i + 48);
        peer_nom.push(257);
        for (i = 0; i < 14; i = i + 1) peer_red.push(i + 80);
        peer_red.push(256);
        wait_us(20);
        k = (cmd_count[0] == 21) && (cmd_count[1] == 15);
        for (i = 0; i < 14 && k; i = i + 1)
            if (cmd_log[0][i] != i + 16 || cmd_log[1][i] != i + 80) k = 0;
        check("command bytes reach ctrl25 on both links", k);
        check("EOP and EEP markers reach ctrl25",
              cmd_log[0][14] == 256 && cmd_log[0][20] == 257 && cmd_log[1][14] == 256);

        // time-codes
        peer_nom.send_timecode(8'h15);
        peer_red.send_timecode(8'h22);
        wait_us(5);
        check("time-codes of both links kept", timecode_nom == 8'h15 && timecode_red == 8'h22 && timecode_seen == 2'b11);
        check("tag follows the active link", tag_valid && tag_link == 1'b0 && tag_timecode == 8'h15);

        // single upsets in one copy of the triplicated state, mid-packet
        base_errors = peer_nom.link_drops + peer_red.link_drops;
        base_count  = corrections;
        write_science(21, 1500);
        wait_us(10);
        watch = 1'b1;
        `FLIP(dut.nominal.u_state, tmr_a, 26)          // Run
        `FLIP(dut.nominal.u_state, tmr_b, 21)          // ErrorReset
        `FLIP(dut.nominal.u_state, tmr_c, 20)          // previous state
        `FLIP(dut.nominal.u_state, tmr_a, 14)          // epoch
        `FLIP(dut.nominal.u_state, tmr_a, 13)          // timer
        `FLIP(dut.nominal.u_credit, tmr_a, 29)         // transmit credit
        `FLIP(dut.nominal.u_credit, tmr_b, 17)         // FCT request
        `FLIP(dut.nominal.u_credit, tmr_c, 10)         // room check
        `FLIP(dut.nominal.u_credit, tmr_b, 4)          // granted plus buffered
        `FLIP(dut.nominal.u_credit, tmr_c, 0)          // credit error
        `FLIP(dut.nominal.u_credit, tmr_a, 16)         // credit flag
        `FLIP(dut.nominal.u_disconnect, tmr_a, 0)      // disconnect flag
        `FLIP(dut.nominal.u_disconnect, tmr_b, 7)      // quiet count
        `FLIP(dut.redundant.u_state, tmr_a, 26)
        `FLIP(dut.redundant.u_disconnect, tmr_c, 0)
        `FLIP(dut.manager.u_engine, tmr_a, 23)         // engine state SEND
        `FLIP(dut.manager.u_engine, tmr_b, 21)         // source
        `FLIP(dut.manager.u_engine, tmr_a, 14)         // rewind
        `FLIP(dut.manager.u_engine, tmr_c, 10)         // offer
        `FLIP(dut.manager.u_engine, tmr_b, 7)          // cut
        `FLIP(dut.manager.u_engine, tmr_c, 6)          // packet chosen
        `FLIP(dut.manager.u_engine, tmr_b, 35)         // link of the chosen packet
        `FLIP(dut.manager.u_engine, tmr_a, 1)          // science head copy
        `FLIP(dut.manager.u_engine, tmr_b, 0)          // accept pulse
        `FLIP(dut.manager.u_engine, tmr_a, 17)         // hold valid
        `FLIP(dut.manager.u_engine, tmr_c, 32)         // packet failed
        `FLIP(dut.manager.u_engine, tmr_a, 29)         // Run copy, nominal
        `FLIP(dut.manager.u_engine, tmr_b, 28)         // engine state GUARD
        `FLIP(dut.manager.u_engine, tmr_c, 33)         // end marker taken
        `FLIP(dut.manager.u_guard, tmr_c, 8)           // guard time
        `FLIP(dut.manager.u_guard, tmr_a, 0)           // guard over
        `FLIP(dut.manager.u_failover, tmr_a, 25)       // active link
        `FLIP(dut.manager.u_failover, tmr_b, 24)       // lost
        `FLIP(dut.manager.u_failover, tmr_c, 23)       // loss time
        `FLIP(dut.manager.u_stall, tmr_a, 25)          // stall time
        `FLIP(dut.manager.u_stall, tmr_b, 1)           // stall limit reached
        `FLIP(dut.manager.u_stall, tmr_c, 0)           // stall expired
        `FLIP(dut.manager.u_tick, tmr_b, 0)            // microsecond tick
        wait_us(150);
        watch = 1'b0;
        scan;
        check("upsets in one copy: links stay in Run, active link and errors unchanged",
              disturbed == 0 && peer_nom.link_drops + peer_red.link_drops == base_errors);
        check("upsets in one copy: packet whole once on the active link",
              whole[0][0][21] == 1 && partial[0][0][21] == 0 && whole[1][0][21] == 0 && malformed == 0);
        check("upsets in one copy: copies agree one edge later", copies_differ == 0);
        check("upsets in one copy: tmr_corrected once per flip", corrections - base_count == 38);

        // short credit stall, no failover
        peer_nom.grant = 1'b0;
        write_science(6, 250);
        wait_us(15);
        peer_nom.resume_grant;
        wait_us(40);
        scan;
        check("short stall, packet whole, no failover",
              whole[0][0][6] == 1 && partial[0][0][6] == 0 && failovers == 0 && active_link == 1'b0);

        // disconnect in mid-packet
        base_errors = errors_nom;
        write_science(7, 2000);
        wait_us(60);
        peer_nom.cut = 1'b1;
        wait_us(2);
        peer_nom.cut = 1'b0;
        wait_us(400);
        scan;
        check("disconnect, packet cut then resent whole",
              partial[0][0][7] == 1 && whole[0][0][7] == 1 && whole[1][0][7] == 0);
        check("disconnect counted, no failover", errors_nom > base_errors && failovers == 0);

        // parity error in mid-packet
        base_errors = errors_nom;
        write_science(8, 2000);
        wait_us(60);
        peer_nom.parity_fault = 1'b1;
        wait_us(400);
        scan;
        check("parity error, packet cut then resent whole",
              partial[0][0][8] == 1 && whole[0][0][8] == 1 && malformed == 0);
        check("parity error counted", errors_nom > base_errors && failovers == 0);

        // credit starvation failover
        base_errors = peer_nom.link_drops;
        write_science(9, 1000);
        wait_us(20);
        peer_nom.grant = 1'b0;
        wait_us(200);
        scan;
        check("credit failover to the redundant link", failovers == 1 && active_link == 1'b1);
        check("old link forced through ErrorReset", peer_nom.link_drops > base_errors && partial[0][0][9] == 1);
        check("starved packet resent whole on the new link", whole[1][0][9] == 1 && whole[0][0][9] == 0);

        peer_nom.resume_grant;
        wait_run(2'b01, 200);
        wait_us(50);
        write_science(10, 100);
        wait_us(30);
        scan;
        check("no automatic switch back", link_run[0] && active_link == 1'b1 && whole[1][0][10] == 1);

        // reply on a dead link
        peer_nom.enabled = 1'b0;
        wait_us(5);
        write_control(8'hC0, 11, 24, 0);
        write_control(8'hB0, 12, 64, 2);
        write_control(8'hC0, 13, 24, 1);
        wait_us(40);
        scan;
        check("reply on a dead link discarded and reported",
              drops == 1 && last_drop_link == 0 && last_drop_sequence == 11 && whole[0][2][11] == 0);
        check("housekeeping and reply flow on the healthy link",
              whole[1][1][12] == 1 && whole[1][2][13] == 1);

        // reply on a link without credit
        peer_nom.enabled = 1'b1;
        wait_run(2'b01, 200);
        wait_us(5);
        peer_nom.grant = 1'b0;
        write_control(8'hC0, 14, 200, 0);
        write_control(8'hB0, 15, 64, 2);
        wait_us(150);
        scan;
        check("starved reply discarded, link reset closes it",
              drops == 2 && last_drop_sequence == 14 && partial[0][2][14] == 1 && whole[0][2][14] == 0);
        check("housekeeping behind it still sent", whole[1][1][15] == 1 && active_link == 1'b1);

        // host select
        peer_nom.resume_grant;
        wait_run(2'b01, 200);
        wait_us(50);
        @(posedge clk);
        select_valid <= 1'b1;
        select_link  <= 1'b0;
        @(posedge clk);
        select_valid <= 1'b0;
        write_science(16, 300);
        wait_us(50);
        scan;
        check("host select moves science to nominal", active_link == 1'b0 && whole[0][0][16] == 1);

        // dsp72 reset in mid-write
        fork
            write_science(17, 500);
            begin
                repeat (200) @(posedge sci_clk);
                sci_rst <= 1'b1;
            end
        join
        closed = 1'b1;
        repeat (3) begin
            @(posedge sci_clk);
            if (sci_wr_free != 16'd0) closed = 1'b0;
        end
        sci_rst <= 1'b0;
        write_science(18, 100);
        wait_us(50);
        scan;
        check("writer closed during its reset", closed);
        check("packet cut by a writer reset never leaves", whole[0][0][17] == 0 && partial[0][0][17] == 0);
        check("first packet after the writer reset", whole[0][0][18] == 1 && malformed == 0);

        // ctrl25 reset with a command half delivered to the reader
        @(posedge ctrl_clk);
        rx_ready[0] <= 1'b0;
        for (i = 0; i < 40; i = i + 1) peer_nom.push(100 + i);
        peer_nom.push(256);
        for (i = 0; i < 10; i = i + 1) peer_nom.push(200 + i);
        peer_nom.push(256);
        wait_us(3);
        base_count = cmd_count[0];
        @(posedge ctrl_clk);
        rx_ready[0] <= 1'b1;
        repeat (8) @(posedge ctrl_clk);
        ctrl_rst <= 1'b1;
        repeat (10) @(posedge ctrl_clk);
        ctrl_rst <= 1'b0;
        mark = cmd_count[0];
        @(posedge ctrl_clk);
        closed = !rx_valid[0] && ctl_wr_free == 16'd0;
        wait_us(10);
        k = (mark > base_count) && (cmd_count[0] == mark + 11);
        for (i = base_count; i < mark && k; i = i + 1)
            if (cmd_log[0][i] != 100 + i - base_count) k = 0;
        for (i = 0; i < 10 && k; i = i + 1)
            if (cmd_log[0][mark + i] != 200 + i) k = 0;
        check("ctrl25 ports closed in the first cycle after its reset", closed);
        check("ctrl25 reset drops the tail of the cut command, next command whole",
              k && cmd_log[0][mark + 10] == 256);

        // ctrl25 reset while a control packet is going out
        base_errors = peer_nom.link_drops;
        write_control(8'hB0, 22, 250, 2);
        write_control(8'hB0, 23, 24, 2);
        wait_us(6);
        @(posedge ctrl_clk);
        ctrl_rst <= 1'b1;
        repeat (5) @(posedge ctrl_clk);
        ctrl_rst <= 1'b0;
        write_control_now(8'hB0, 24, 24, 2);
        write_control(8'hB0, 25, 24, 2);
        wait_us(30);
        scan;
        check("ctrl25 reset closes the control packet going out with EEP, link kept",
              partial[0][1][22] == 1 && whole[0][1][22] == 0 && peer_nom.link_drops == base_errors);
        check("ctrl25 reset loses the queued control packet",
              whole[0][1][23] + partial[0][1][23] + whole[1][1][23] + partial[1][1][23] == 0);
        check("control packet offered in the first cycle after ctrl25 reset never leaves",
              whole[0][1][24] + partial[0][1][24] + whole[1][1][24] + partial[1][1][24] == 0);
        check("control packet after the ctrl25 reset whole", whole[0][1][25] == 1 && malformed == 0);

        // dsp72 reset while a science packet is going out
        base_errors = peer_nom.link_drops;
        write_science(26, 2000);
        write_science(27, 100);
        wait_us(30);
        @(posedge sci_clk);
        sci_rst <= 1'b1;
        repeat (5) @(posedge sci_clk);
        sci_rst <= 1'b0;
        @(posedge sci_clk);
        closed = (sci_wr_free == 16'd0);
        write_science_now(28, 100);
        write_science(29, 100);
        wait_us(60);
        scan;
        check("writer reset closes the packet going out with EEP, link kept",
              partial[0][0][26] == 1 && whole[0][0][26] == 0 && peer_nom.link_drops == base_errors);
        check("writer reset loses the queued packet",
              whole[0][0][27] + partial[0][0][27] + whole[1][0][27] + partial[1][0][27] == 0);
        check("science packet offered in the first cycle after the writer reset never leaves",
              closed && whole[0][0][28] + partial[0][0][28] + whole[1][0][28] + partial[1][0][28] == 0);
        check("science packet after the writer reset whole", whole[0][0][29] == 1 && malformed == 0);

        // dsp72 reset at ten phases of a character
        // Each reset is placed 1 to 91 ns after an accept pulse of the nominal
        // codec (white-box), so one of them empties the FIFO while the offer
        // of a byte is still open and that byte is taken after the abort.
        base_errors = peer_nom.link_drops;
        for (i = 0; i < 10; i = i + 1) begin
            write_science(39 + i, 600);
            wait_us(10);
            @(posedge dut.tx_ready[0]);
            #(i * 10 + 1);
            sci_rst = 1'b1;
            repeat (5) @(posedge sci_clk);
            sci_rst <= 1'b0;
            write_science(49 + i, 50);
            wait_us(20);
        end
        scan;
        k = 1;
        for (i = 0; i < 10; i = i + 1)
            if (partial[0][0][39 + i] != 1 || whole[0][0][39 + i] != 0 || whole[0][0][49 + i] != 1) k = 0;
        check("dsp72 reset at ten phases of a character, each packet closed with EEP and the next whole",
              k && malformed == 0 && peer_nom.link_drops == base_errors);

        // tx100 reset during a packet, with packets queued in both FIFOs
        write_science(19, 2000);
        write_science(30, 100);
        write_control(8'hB0, 31, 64, 2);
        wait_us(20);
        @(posedge clk);
        rst <= 1'b1;
        repeat (10) @(posedge clk);
        fork
            begin
                rst          <= 1'b0;
                select_valid <= 1'b1;
                select_link  <= 1'b1;
                @(posedge clk);
                select_valid <= 1'b0;
            end
            begin
                @(negedge rst);
                @(posedge sci_clk);
                write_science_now(32, 100);
            end
        join
        wait_run(2'b11, 300);
        write_science(20, 100);
        wait_us(50);
        scan;
        check("tx100 reset closes the open packet with EEP", partial[0][0][19] == 1 && whole[0][0][19] == 0);
        check("tx100 reset empties both FIFOs, queued packets lost",
              whole[0][0][30] + partial[0][0][30] + whole[1][0][30] + partial[1][0][30] +
              whole[0][1][31] + partial[0][1][31] + whole[1][1][31] + partial[1][1][31] == 0);
        check("science packet offered in the first cycle after tx100 reset never leaves",
              whole[0][0][32] + partial[0][0][32] + whole[1][0][32] + partial[1][0][32] == 0);
        check("host select in the first cycle after tx100 reset taken", active_link == 1'b1);
        check("links back and sending after tx100 reset",
              link_run == 2'b11 && whole[1][0][20] == 1 && whole[0][0][20] == 0 && malformed == 0);

        // EOP lost on the cable (F1)
        // The nominal peer drops the link 25 ns after the EOP of A left our
        // transmitter, so the EOP is still on the cable and A ends in EEP.
        @(posedge clk);
        select_valid <= 1'b1;
        select_link  <= 1'b0;
        @(posedge clk);
        select_valid <= 1'b0;
        wait_us(20);
        base_failovers = failovers;
        base_errors    = peer_nom.link_drops;
        fork
            begin
                write_science(33, 300);
                write_science(34, 100);
            end
            break_after_eop(25.0, 1'b0);
        join
        wait_us(5);
        wait_run(2'b01, 200);
        wait_us(60);
        scan;
        check("F1: peer closes A with EEP", peer_nom.link_drops == base_errors + 1 && partial[0][0][33] == 1);
        check("F1: A sent again whole after the EEP, then B whole",
              whole[0][0][33] == 1 && whole[0][0][34] == 1 && partial[0][0][34] == 0 &&
              partial_at[0][0][33] < whole_at[0][0][33] && whole_at[0][0][33] < whole_at[0][0][34]);
        check("F1: nothing lost or malformed, no failover",
              malformed == 0 && failovers == base_failovers && whole[1][0][33] + whole[1][0][34] == 0);

        // break just after the guard
        // Packet C is released when its guard ends, so a break 3.1 us after
        // its EOP cuts only D, which is sent again.
        base_errors = peer_nom.link_drops;
        fork
            begin
                write_science(35, 300);
                write_science(36, 100);
            end
            break_after_eop(3100.0, 1'b0);
            begin
                @(posedge dut.nominal.tx_eop_sent);
                @(posedge dut.sci_release);
                release_time = $realtime;
            end
        join
        wait_us(5);
        wait_run(2'b01, 200);
        wait_us(60);
        scan;
        check("guard: C released 300 to 305 cycles after its EOP (white-box)",
              release_time - eop_time >= 3000.0 && release_time - eop_time <= 3050.0);
        check("guard: break after the guard, C not sent again",
              peer_nom.link_drops == base_errors + 1 && whole[0][0][35] == 1 && partial[0][0][35] == 0);
        check("guard: D whole after C", whole[0][0][36] == 1 && whole_at[0][0][35] < whole_at[0][0][36] &&
              malformed == 0);

        // failover inside the guard
        // The nominal peer stays down, so A is resent on the redundant link
        // after LINK_TIMEOUT.
        base_failovers = failovers;
        fork
            begin
                write_science(37, 300);
                write_science(38, 100);
            end
            break_after_eop(25.0, 1'b1);
        join
        wait_us(200);
        scan;
        check("failover in the guard: A closed with EEP on the nominal link",
              partial[0][0][37] == 1 && whole[0][0][37] == 0 && whole[0][0][38] + partial[0][0][38] == 0);
        check("failover in the guard: A then B whole on the redundant link",
              failovers == base_failovers + 1 && active_link == 1'b1 &&
              whole[1][0][37] == 1 && whole[1][0][38] == 1 && whole_at[1][0][37] < whole_at[1][0][38] &&
              malformed == 0);

        // reply inside its guard
        // A reply rewound by a break is discarded, because its link is down.
        peer_nom.enabled = 1'b1;
        wait_run(2'b11, 200);
        wait_us(5);
        base_count = drops;
        fork
            write_control(8'hC0, 59, 26, 0);
            break_after_eop(25.0, 1'b0);
        join
        wait_us(20);
        scan;
        check("reply inside its guard discarded and reported",
              partial[0][2][59] == 1 && whole[0][2][59] == 0 && whole[1][2][59] == 0 &&
              drops == base_count + 1 && last_drop_link == 0 && last_drop_sequence == 59);

        // reply inside its guard, housekeeping queued behind it
        // The housekeeping packet is already fetched into the FIFO's queue
        // when the reply is rewound, and the reply must not take its link.
        wait_run(2'b11, 200);
        wait_us(5);
        base_count = drops;
        fork
            begin
                write_control(8'hC0, 60, 26, 0);
                write_control(8'hB0, 61, 64, 2);
            end
            break_after_eop(25.0, 1'b0);
        join
        wait_us(20);
        scan;
        check("reply rewound before queued housekeeping: reply discarded, not sent on the other link",
              partial[0][2][60] == 1 && whole[0][2][60] == 0 && whole[1][2][60] == 0 &&
              drops == base_count + 1 && last_drop_sequence == 60);
        check("reply rewound before queued housekeeping: housekeeping whole on the active link",
              whole[1][1][61] == 1 && whole[0][1][61] + partial[1][1][61] == 0 && malformed == 0);

        // FIFO POINTER UPSETS
        // Token FIFO of the nominal codec, empty, with wr_bin bit 3 flipped:
        // the crossing restarts, which in Run is a link error, and the link
        // comes back and carries a command whole.
        wait_run(2'b11, 200);
        @(posedge clk);
        select_valid <= 1'b1;
        select_link  <= 1'b0;
        @(posedge clk);
        select_valid <= 1'b0;
        wait_us(20);
        base_errors    = errors_nom;
        base_failovers = failovers;
        #3.3 dut.nominal.token_fifo.wr_bin[3] = ~dut.nominal.token_fifo.wr_bin[3];
        wait_us(5);
        wait_run(2'b11, 200);
        wait_us(5);
        base_count = cmd_count[0];
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 30);
        peer_nom.push(256);
        wait_us(10);
        k = (cmd_count[0] == base_count + 15) && cmd_log[0][base_count + 14] == 256;
        for (i = 0; i < 14 && k; i = i + 1)
            if (cmd_log[0][base_count + i] != i + 30) k = 0;
        check("token FIFO wr_bin flip while empty: link error, back in Run, no failover",
              errors_nom > base_errors && link_run == 2'b11 && failovers == base_failovers);
        check("token FIFO wr_bin flip while empty: next command whole", k);

        // receive buffer count of the nominal codec
        base_errors = errors_nom;
        #3.3 dut.nominal.buffer_count[2] = ~dut.nominal.buffer_count[2];
        wait_us(5);
        wait_run(2'b11, 200);
        wait_us(5);
        base_count = cmd_count[0];
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 60);
        peer_nom.push(256);
        wait_us(10);
        k = (cmd_count[0] == base_count + 15) && cmd_log[0][base_count + 14] == 256;
        for (i = 0; i < 14 && k; i = i + 1)
            if (cmd_log[0][base_count + i] != i + 60) k = 0;
        check("receive buffer count flip: link error, back in Run, next command whole",
              errors_nom > base_errors && link_run == 2'b11 && k);

        // received-packet crossing, read pointer flipped with a command half
        // read: the reader gets an EEP in place of the rest, then the next
        // command whole
        @(posedge ctrl_clk);
        rx_ready[0] <= 1'b0;
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 90);
        peer_nom.push(256);
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 120);
        peer_nom.push(256);
        wait_us(4);
        base_count = cmd_count[0];
        @(posedge ctrl_clk);
        rx_ready[0] <= 1'b1;
        repeat (4) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        dut.nominal.packet_crossing.rd_bin[1] = ~dut.nominal.packet_crossing.rd_bin[1];
        wait_us(10);
        for (i = 0; i < 14; i = i + 1) peer_nom.push(i + 150);
        peer_nom.push(256);
        wait_us(10);
        k = 0;
        for (i = base_count; i < cmd_count[0]; i = i + 1)
            if (cmd_log[0][i] == 257) k = i + 1;
        mark = k;
        k = (mark > base_count) && (cmd_count[0] == mark + 15) && cmd_log[0][mark + 14] == 256;
        for (i = 0; i < 14 && k; i = i + 1)
            if (cmd_log[0][mark + i] != i + 150) k = 0;
        for (i = base_count; i < mark - 1 && k; i = i + 1)
            if (cmd_log[0][i] >= 256) k = 0;
        check("received-packet crossing flip: cut command closed with EEP, next command whole", k);

        // science and control FIFOs, one flip per register while a packet
        // goes out: the FIFO restarts or the flip spoils one packet, and the
        // next packet is whole
        for (i = 0; i < 14; i = i + 1) begin
            write_science(64 + i, 400);
            wait_us(12);
            @(negedge clk);
            case (i)
                0:  dut.science_fifo.wr_ptr[14]      = ~dut.science_fifo.wr_ptr[14];
                1:  dut.science_fifo.wr_commit[3]    = ~dut.science_fifo.wr_commit[3];
                2:  dut.science_fifo.commit_bin[0]   = ~dut.science_fifo.commit_bin[0];
                3:  dut.science_fifo.commit_gray[7]  = ~dut.science_fifo.commit_gray[7];
                4:  dut.science_fifo.rd_ptr[2]       = ~dut.science_fifo.rd_ptr[2];
                5:  dut.science_fifo.rd_start[9]     = ~dut.science_fifo.rd_start[9];
                6:  dut.science_fifo.start_bin[1]    = ~dut.science_fifo.start_bin[1];
                7:  dut.science_fifo.start_gray[4]   = ~dut.science_fifo.start_gray[4];
                8:  dut.science_fifo.fetch_ptr[0]    = ~dut.science_fifo.fetch_ptr[0];
                9:  dut.science_fifo.queue_count[1]  = ~dut.science_fifo.queue_count[1];
                10: dut.science_fifo.rd_commit[13]   = ~dut.science_fifo.rd_commit[13];
                11: dut.science_fifo.wr_start_bin[6] = ~dut.science_fifo.wr_start_bin[6];
                12: dut.control_fifo.wr_ptr[11]      = ~dut.control_fifo.wr_ptr[11];
                default: dut.control_fifo.queue_tail[0] = ~dut.control_fifo.queue_tail[0];
            endcase
            wait_us(40);
            write_science(80 + i, 60);
            write_control(8'hB0, 80 + i, 40, 2);
            wait_us(30);
        end
        wait_us(20);
        scan;
        k = 1;
        for (i = 0; i < 14; i = i + 1)
            if (whole[0][0][80 + i] != 1 || whole[0][1][80 + i] != 1) begin
                k = 0;
                $display("  after flip %0d: science %0d, housekeeping %0d", i, whole[0][0][80 + i], whole[0][1][80 + i]);
            end
        check("packet FIFO pointer flips: next science and housekeeping packets whole, links in Run",
              k && link_run == 2'b11);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
