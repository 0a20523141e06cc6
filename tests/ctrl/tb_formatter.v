`timescale 1ns/1ps
// Formatter against a behavioural dsp72_core port and science FIFO.
module tb_formatter;

    reg clk = 0;
    reg rst = 1;
    always #6.944 clk = ~clk;

    // DATA OF THE BANKS
    // The same function is in check_formatter.py.
    function [63:0] bank_word;
        input [1:0]  space;
        input [2:0]  index;
        input [10:0] addr;
        input [31:0] tag;
        reg   [31:0] high;
        begin
            high = {tag[15:0], space, index, addr};
            bank_word = {high, high * 32'h9E3779B1};
        end
    endfunction

    function [31:0] interval_number;
        input integer n;
        interval_number = 3 * n + 7;
    endfunction

    function [31:0] long_number_of;
        input integer m;
        long_number_of = 5 * m + 2;
    endfunction

    // CORE MODEL
    reg        bank_swap = 0, interval_ready = 0, long_ready = 0, restart_products = 0;
    reg [31:0] info_interval = 0;
    reg [9:0]  info_frames = 0;
    reg        info_corrupt = 0, info_tap_change = 0, info_link = 0, info_timecode_valid = 0;
    reg [7:0]  info_timecode = 0;
    reg [31:0] long_number = 0;
    reg [10:0] long_intervals = 0;
    reg [7:0]  long_timecode = 0;
    reg        long_link = 0, long_timecode_valid = 0;
    reg [2:0]  science_ctrl = 3'b111;
    reg [7:0]  dest_addr = 8'h20;

    // The core records SCIENCE_CTRL at each interval start and hands its
    // enables over with the interval's information, and those of the last
    // interval of a long integration with the long integration's.
    reg [2:0]  running_science = 3'b111;
    reg [2:0]  standby_science = 3'b111;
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
        .dest_addr(dest_addr), .restart_products(restart_products),
        .bank_swap(bank_swap), .interval_ready(interval_ready),
        .info_interval(info_interval), .info_frames(info_frames), .info_corrupt(info_corrupt),
        .info_tap_change(info_tap_change), .info_timecode(info_timecode), .info_link(info_link),
        .info_timecode_valid(info_timecode_valid),
        .info_flags_enable(info_flags_enable), .info_diag_enable(info_diag_enable),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(long_timecode), .long_link(long_link), .long_timecode_valid(long_timecode_valid),
        .long_products_enable(long_products_enable),
        .rd_req(rd_req), .rd_space(rd_space), .rd_index(rd_index), .rd_addr(rd_addr),
        .rd_ack(rd_ack), .rd_data(rd_data),
        .wr_valid(wr_valid), .wr_data(wr_data), .wr_end(wr_end), .wr_abort(wr_abort), .wr_free(wr_free),
        .diag_dropped(diag_dropped), .flags_dropped(flags_dropped), .products_dropped(products_dropped));

    // TWIN WITHOUT UPSETS
    wire        twin_rd_req;
    wire [1:0]  twin_rd_space;
    wire [2:0]  twin_rd_index;
    wire [10:0] twin_rd_addr;
    wire        twin_wr_valid, twin_wr_end, twin_wr_abort;
    wire [7:0]  twin_wr_data;
    wire        twin_diag_dropped, twin_flags_dropped, twin_products_dropped;
    wire        corrected, twin_corrected;

    formatter twin (
        .clk(clk), .rst(rst),
        .dest_addr(dest_addr), .restart_products(restart_products),
        .bank_swap(bank_swap), .interval_ready(interval_ready),
        .info_interval(info_interval), .info_frames(info_frames), .info_corrupt(info_corrupt),
        .info_tap_change(info_tap_change), .info_timecode(info_timecode), .info_link(info_link),
        .info_timecode_valid(info_timecode_valid),
        .info_flags_enable(info_flags_enable), .info_diag_enable(info_diag_enable),
        .long_ready(long_ready), .long_number(long_number), .long_intervals(long_intervals),
        .long_timecode(long_timecode), .long_link(long_link), .long_timecode_valid(long_timecode_valid),
        .long_products_enable(long_products_enable),
        .rd_req(twin_rd_req), .rd_space(twin_rd_space), .rd_index(twin_rd_index), .rd_addr(twin_rd_addr),
        .rd_ack(rd_ack), .rd_data(rd_data),
        .wr_valid(twin_wr_valid), .wr_data(twin_wr_data), .wr_end(twin_wr_end), .wr_abort(twin_wr_abort),
        .wr_free(wr_free),
        .diag_dropped(twin_diag_dropped), .flags_dropped(twin_flags_dropped),
        .products_dropped(twin_products_dropped), .tmr_corrected(twin_corrected));

    assign corrected = dut.tmr_corrected;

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

    task order_error;
        input [8*40-1:0] what;
        begin
            errors_order = errors_order + 1;
            if (errors_order < 6)
                $display("ORDER %0s at %0t", what, $time);
        end
    endtask

    integer errors_read = 0;
    integer errors_room = 0;
    integer errors_order = 0;
    integer errors_overflow = 0;

    // interval and long-integration sequence
    integer n = 0;                           // intervals swapped so far
    integer m = 0;                           // long integrations ended so far
    integer standby_interval = -1;
    integer standby_long = -1;
    integer period = 20000;
    integer long_length = 8;
    integer long_phase = 700;                // long_ready, 500 cycles after interval_ready
    integer phase = 0;
    integer intervals_left = 0;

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
                standby_science  = running_science;
                running_science  = science_ctrl;
                n = n + 1;
            end else if (phase == 200 && standby_interval >= 0) begin
                interval_ready      <= 1'b1;
                info_flags_enable   <= standby_science[2];
                info_diag_enable    <= standby_science[0];
                info_interval       <= interval_number(standby_interval);
                info_frames         <= 8 + (standby_interval * 37) % 505;
                info_corrupt        <= standby_interval % 3 == 1;
                info_tap_change     <= standby_interval % 4 == 2;
                info_timecode       <= (standby_interval * 29 + 3) & 255;
                info_link           <= (standby_interval >> 1) & 1;
                info_timecode_valid <= standby_interval % 5 != 0;
            end else if (phase == long_phase && standby_interval % long_length == long_length - 1) begin
                long_ready          <= 1'b1;
                long_products_enable <= standby_science[1];
                standby_long         = m;
                long_number         <= long_number_of(m);
                long_intervals      <= 8 + m % 7;
                long_timecode       <= (m * 13 + 1) & 255;
                long_link           <= m & 1;
                long_timecode_valid <= m % 3 != 2;
                m = m + 1;
            end
        end
    end

    // read port, one read at a time, random latency
    integer    latency = 0;
    reg [1:0]  req_space;
    reg [2:0]  req_index;
    reg [10:0] req_addr;

    always @(posedge clk) begin
        rd_ack <= 1'b0;
        if (latency > 0) begin
            latency = latency - 1;
            if (latency == 0) begin
                rd_ack  <= 1'b1;
                rd_data <= bank_word(req_space, req_index, req_addr,
                                     req_space == 2'd3 ? long_number_of(standby_long) :
                                                         interval_number(standby_interval));
            end
        end
        if (rd_req) begin
            if (latency != 0)
                errors_read = errors_read + 1;
            req_space = rd_space;
            req_index = rd_index;
            req_addr  = rd_addr;
            latency   = 1 + ($random & 7);
        end
    end

    // SCIENCE FIFO MODEL
    // Complete packets drain one byte every drain_period cycles. wr_free
    // trails the occupancy by two edges, as in the packet FIFO.
    localparam CAPACITY = 16384;
    integer committed_bytes = 0;
    integer open_bytes = 0;
    integer drain_period = 1;
    integer drain_timer = 0;
    integer free_at_start = 0;
    reg [15:0] free_delay;
    reg [7:0]  packet_type;
    reg [7:0]  head [0:15];
    integer    log_file;
    reg [8*6200*2-1:0] line;

    // bookkeeping per interval and per product set
    integer flags_done = 0, diag_done = 0, diag_expected_slice = 0;
    integer flags_enabled = 0, diag_enabled = 0;
    reg     flags_on = 0, diag_on = 0, products_on = 0;   // enables of the packets now due
    integer due_flags = 0, due_diag = 0;
    integer new_done = 0, repeat_end = 0, repeat_next = 0, repeats = 0, product_starts_window = 0;
    integer product_starts = 0, product_aborts = 0;
    integer products_enabled_at_long = 0;
    integer expect_flags = 0, expect_diag = 0, expect_products = 0;
    integer seen_flags = 0, seen_diag = 0, seen_products = 0;
    integer packets = 0, count_flags = 0, count_products = 0, count_diag = 0;
    integer current_interval = -1;
    integer current_long = -1;
    reg [7:0] packet_bytes [0:6199];
    integer   k;

    always @(posedge clk) begin
        seen_flags    = seen_flags + flags_dropped;
        seen_diag     = seen_diag + diag_dropped;
        seen_products = seen_products + products_dropped;

        drain_timer = drain_timer + 1;
        if (drain_period > 0 && drain_timer >= drain_period && committed_bytes > 0) begin
            drain_timer = 0;
            committed_bytes = committed_bytes - 1;
        end

        // A product aborted at long_ready gives up its turn, so the new
        // set's slice 0 may still follow in the same interval.
        if (wr_abort) begin
            if (open_bytes >= 3 && packet_type == 8'h02) begin
                product_aborts = product_aborts + 1;
                product_starts_window = product_starts_window - 1;
            end
            open_bytes = 0;
        end else if (wr_valid) begin
            if (open_bytes == 0)
                free_at_start = CAPACITY - committed_bytes;
            if (committed_bytes + open_bytes >= CAPACITY)
                errors_overflow = errors_overflow + 1;
            packet_bytes[open_bytes] = wr_data;
            if (open_bytes < 16)
                head[open_bytes] = wr_data;
            open_bytes = open_bytes + 1;

            // room rules, checked once the type is known
            if (open_bytes == 3) begin
                packet_type = wr_data;
                if ((wr_data == 8'h01 && free_at_start < 402) ||
                    (wr_data == 8'h02 && free_at_start < 402 + 4370) ||
                    (wr_data == 8'h03 && free_at_start < 402 + 4370 + 6162))
                    errors_room = errors_room + 1;
                if (wr_data == 8'h02) begin
                    product_starts_window = product_starts_window + 1;
                    product_starts = product_starts + 1;
                end
                if ((wr_data == 8'h02 && !products_on) || (wr_data == 8'h01 && !flags_on) ||
                    (wr_data == 8'h03 && !diag_on))
                    order_error("disabled kind written");
            end

            if (wr_end) begin
                committed_bytes = committed_bytes + open_bytes;
                packets = packets + 1;
                $fwrite(log_file, "P %02x", dest_addr);
                for (k = 0; k < open_bytes; k = k + 1)
                    $fwrite(log_file, "%02x", packet_bytes[k]);
                $fwrite(log_file, "\n");

                // order within the interval and the product set
                if (packet_type == 8'h01) begin
                    count_flags = count_flags + 1;
                    if ({head[8], head[9], head[10], head[11]} == interval_number(current_interval))
                        flags_done = flags_done + 1;
                    else
                        order_error("flags of another interval");
                end else if (packet_type == 8'h03) begin
                    count_diag = count_diag + 1;
                    if ({head[8], head[9], head[10], head[11]} != interval_number(current_interval) ||
                        head[7] != diag_expected_slice || (flags_enabled && flags_done == 0))
                        order_error("diagnostic slice out of order");
                    diag_expected_slice = diag_expected_slice + 1;
                    diag_done = diag_done + 1;
                end else if (packet_type == 8'h02) begin
                    // Slices of the set go in order, and after a restart the
                    // slices started before it follow in order.
                    count_products = count_products + 1;
                    if ({head[8], head[9], head[10], head[11]} != long_number_of(current_long))
                        order_error("product of another set");
                    else if (new_done < 8 && head[7] == new_done)
                        new_done = new_done + 1;
                    else if (head[7] == repeat_next && repeat_next < repeat_end) begin
                        repeat_next = repeat_next + 1;
                        repeats = repeats + 1;
                    end else
                        order_error("product slice out of order");
                end
                open_bytes = 0;
            end
        end

        free_delay = CAPACITY - committed_bytes - open_bytes;
        wr_free <= free_delay;
    end

    // Expected drops are settled five cycles after each event, by when a
    // packet that finished in the event's cycle has been seen.
    always @(posedge clk) begin
        if (interval_ready) begin
            current_interval = standby_interval;
            flags_done = 0;
            diag_done = 0;
            diag_expected_slice = 0;
            flags_enabled = info_flags_enable;
            diag_enabled = info_diag_enable;
            flags_on = info_flags_enable;
            diag_on = info_diag_enable;
            due_flags = due_flags + info_flags_enable;
            due_diag = due_diag + 8 * info_diag_enable;
            if (product_starts_window > 1)
                order_error("two products in one interval");
            product_starts_window = 0;
        end
        // The one white-box probe: whether a new slice is in flight at a
        // restart, in which case it completes and is repeated too.
        if (restart_products && current_long >= 0) begin
            repeat_end = new_done + (dut.kind == 2'd2 && !dut.repeat_open);
            repeat_next = 0;
        end
        if (long_ready)
            products_on = long_products_enable;
    end

    always @(posedge bank_swap) begin
        if (current_interval >= 0) begin
            repeat (5) @(posedge clk);
            expect_flags = expect_flags + (flags_enabled ? 1 - flags_done : 0);
            expect_diag  = expect_diag + (diag_enabled ? 8 - diag_done : 0);
            flags_enabled = 0;
            diag_enabled = 0;
        end
    end

    always @(posedge long_ready) begin
        if (current_long >= 0) begin
            repeat (5) @(posedge clk);
            expect_products = expect_products + (products_enabled_at_long ? 8 - new_done : 0);
        end else
            repeat (5) @(posedge clk);
        current_long = standby_long;
        new_done = 0;
        repeat_end = 0;
        repeat_next = 0;
        products_enabled_at_long = long_products_enable;
    end

    task run;
        input integer count;
        input integer cycles;
        input integer drain;
        begin
            period = cycles;
            drain_period = drain;
            intervals_left = count;
            while (intervals_left > 0) @(posedge clk);
            repeat (300) @(posedge clk);
        end
    endtask

    task check_drops;
        input [8*40-1:0] name;
        begin
            repeat (40) @(posedge clk);
            check(seen_flags == expect_flags, "FLAGS_DROPPED count");
            check(seen_diag == expect_diag, "DIAG_DROPPED count");
            check(seen_products == expect_products, "PRODUCTS_DROPPED count");
            check(errors_room == 0, "room rule at every packet start");
            check(errors_order == 0, "packet order");
            check(errors_read == 0, "one read at a time");
            check(errors_overflow == 0, "no FIFO overflow");
            check(count_flags + expect_flags == due_flags && count_diag + expect_diag == due_diag,
                  "every enabled flags packet and diagnostic slice sent or counted");
            $display("%0s: packets %0d (flags %0d, products %0d, diagnostics %0d), dropped flags %0d/%0d diag %0d/%0d products %0d/%0d",
                     name, packets, count_flags, count_products, count_diag,
                     seen_flags, expect_flags, seen_diag, expect_diag, seen_products, expect_products);
        end
    endtask

    // REGISTER UPSETS
    // While flipping is set, one bit of one copy of the settings group
    // (dest_addr) or the event group is flipped between two edges every 97
    // cycles, going round all 33 bits. The outputs must equal the twin's on
    // every edge, with one correction pulse per flip.
    reg     flipping = 0;
    integer flips = 0;
    integer flip_gap = 0;
    integer pulses = 0;
    integer twin_pulses = 0;
    integer differences = 0;

    task flip_copy;
        input integer n;
        integer b;
        begin
            b = (n / 3) % 11;
            if (b < 8)
                case (n % 3)
                    0: dut.u_settings.tmr_a.state[b] = ~dut.u_settings.tmr_a.state[b];
                    1: dut.u_settings.tmr_b.state[b] = ~dut.u_settings.tmr_b.state[b];
                    default: dut.u_settings.tmr_c.state[b] = ~dut.u_settings.tmr_c.state[b];
                endcase
            else
                case (n % 3)
                    0: dut.u_events.tmr_a.state[b - 8] = ~dut.u_events.tmr_a.state[b - 8];
                    1: dut.u_events.tmr_b.state[b - 8] = ~dut.u_events.tmr_b.state[b - 8];
                    default: dut.u_events.tmr_c.state[b - 8] = ~dut.u_events.tmr_c.state[b - 8];
                endcase
        end
    endtask

    always @(negedge clk) begin
        if ({rd_req, rd_space, rd_index, rd_addr, wr_valid, wr_data, wr_end, wr_abort,
             diag_dropped, flags_dropped, products_dropped} !==
            {twin_rd_req, twin_rd_space, twin_rd_index, twin_rd_addr, twin_wr_valid, twin_wr_data, twin_wr_end,
             twin_wr_abort, twin_diag_dropped, twin_flags_dropped, twin_products_dropped}) begin
            differences = differences + 1;
            if (differences < 4)
                $display("DIFFERENCE from the twin at %0t after %0d flips", $time, flips);
        end
        pulses = pulses + corrected;
        twin_pulses = twin_pulses + twin_corrected;
        flip_gap = flip_gap + 1;
        if (flipping && flip_gap >= 97) begin
            flip_gap = 0;
            flip_copy(flips);
            flips = flips + 1;
        end
    end

    reg [8*256-1:0] log_name;
    integer packets_before, diag_before, drops_before, repeated;
    integer flags_before, products_before, readies = 0, pending_at_switch;
    integer set_counts [0:3];
    integer set_index;
    integer readies_start, first_set, turn, free_at_turn, lost_turns, slices_written;
    integer starts_at_long, aborts_at_long, drops_at_long, readies_at_long;
    integer stall_aborts, stall_drops, late_starts, sets_cut;
    reg     stall_finished = 0;

    // interval_ready pulses seen, for timing a switch of SCIENCE_CTRL
    always @(posedge clk)
        if (interval_ready)
            readies = readies + 1;

    initial begin
        if (!$value$plusargs("log=%s", log_name))
            log_name = "formatter_packets.txt";
        log_file = $fopen(log_name, "w");
        repeat (4) @(posedge clk);
        rst = 0;

        // all packets fit, long integrations of 8, with upsets through the
        // first three runs
        flipping = 1;
        run(17, 120000, 1);
        check_drops("fast drain");
        check(count_products == 9 && count_diag == 128 && count_flags == 16, "every packet of 16 intervals");
        check(expect_flags + expect_diag + expect_products == 0, "nothing dropped with room");

        // link-rate drain into short intervals: diagnostics dropped, flags and products kept
        packets_before = count_flags;
        run(18, 30000, 7);
        check_drops("link-rate drain");
        check(expect_diag > 0, "some diagnostics dropped");
        check(count_flags - packets_before == 18, "every flags packet sent");
        check(expect_products == 0, "no product dropped at link rate");

        // a stalled reader: flags, diagnostics and products dropped
        drain_period = 0;
        run(6, 30000, 0);
        check_drops("stalled reader");
        check(expect_flags > 0 && expect_products > 0, "flags and products dropped while stalled");
        flipping = 0;
        run(10, 60000, 1);
        check_drops("recovered");
        check(differences == 0, "outputs as the twin's through every upset");
        check(flips > 20000 && pulses == flips && twin_pulses == 0, "one correction pulse per upset");
        $display("upsets: %0d flips, %0d correction pulses, %0d differences from the twin", flips, pulses,
                 differences);

        // restart of the product set, diagnostics off to keep it short
        science_ctrl = 3'b110;
        run(2, 20000, 1);
        packets_before = count_products;
        fork
            run(12, 20000, 1);
            begin
                repeat (4 * 20000 + 900) @(posedge clk);
                @(negedge clk) restart_products = 1;
                @(negedge clk) restart_products = 0;
                while (!(dut.kind == 2'd2)) @(negedge clk);
                repeat (50) @(negedge clk);
                restart_products = 1;
                @(negedge clk) restart_products = 0;
            end
        join
        check_drops("restart");

        // A restart in slice 0 of a set of 8 leaves seven intervals for
        // seven new slices, so none is dropped and the repeat is given up.
        drops_before = expect_products;
        fork
            run(18, 20000, 1);
            begin
                while (!long_ready) @(negedge clk);
                while (!(dut.kind == 2'd2)) @(negedge clk);
                repeat (50) @(negedge clk);
                restart_products = 1;
                @(negedge clk) restart_products = 0;
            end
        join
        check_drops("restart in slice 0");
        check(expect_products == drops_before, "no product dropped after a restart in slice 0, L = 8");

        // With 16 intervals the repeat of the started slices fits.
        long_length = 16;
        packets_before = repeats;
        fork
            run(40, 20000, 1);
            begin
                while (!long_ready) @(negedge clk);
                repeat (3 * 20000 + 900) @(negedge clk);
                restart_products = 1;
                @(negedge clk) restart_products = 0;
                @(negedge clk) repeated = repeat_end;
            end
        join
        long_length = 8;
        check_drops("restart, L = 16");
        check(repeated >= 3 && repeats - packets_before == repeated && expect_products == drops_before,
              "started slices sent again after a restart, L = 16");
        $display("restart, L = 16: %0d slices repeated", repeats - packets_before);

        // KINDS DISABLED
        // The switch falls between two runs, so the interval waiting for its
        // flag pass and the one in progress started with flags on and
        // diagnostics off (3'b110). The seven intervals after them send
        // diagnostics alone.
        flags_before = count_flags;
        diag_before = count_diag;
        drops_before = expect_diag;
        science_ctrl = 3'b001;
        run(9, 120000, 1);
        check_drops("disabled kinds");
        check(count_flags - flags_before == 2, "flags of the two intervals started before the switch only");
        check(count_diag - diag_before == 56 && expect_diag == drops_before, "diagnostics of the seven after it");

        // DIAGNOSTICS SWITCHED OFF WITH SLICES PENDING
        // All on from a switch between runs, so the first two intervals of
        // the run still send diagnostics alone (3'b001) and the next three
        // start with 3'b111. Diagnostics go off 2,000 cycles after the flag
        // pass of the fourth, while its slices are due. Its slices and those
        // of the fifth, which started before the switch, are still sent, and
        // the sixth sends flags alone.
        science_ctrl = 3'b111;
        flags_before = count_flags;
        diag_before = count_diag;
        drops_before = expect_diag;
        readies = 0;
        fork
            run(6, 120000, 1);
            begin
                while (readies < 4) @(negedge clk);
                repeat (2000) @(negedge clk);
                pending_at_switch = dut.diag_left;
                science_ctrl = 3'b110;
            end
        join
        check_drops("diagnostics off with slices pending");
        check(pending_at_switch > 0, "diagnostic slices pending at the switch");
        check(count_diag - diag_before == 40 && expect_diag == drops_before,
              "slices of the five intervals started with diagnostics on");
        check(count_flags - flags_before == 4, "flags of the four intervals started with flags on");
        $display("diagnostics off with %0d slices pending: %0d slices sent", pending_at_switch,
                 count_diag - diag_before);

        // PRODUCTS SWITCHED OFF AND ON
        // Products go off while the slices of a set whose last interval
        // started with them on are being sent, one per interval. That set
        // completes. The set of the next long integration, whose last
        // interval starts after the switch, is never sent, and a restart
        // while it is in the standby bank repeats nothing. Products go on
        // again just after the following long integration ends, whose set
        // is not sent either, and the set after it goes whole. Counts are
        // taken ten cycles after each long_ready, before its first slice
        // ends and after its drops have settled.
        fork
            run(44, 20000, 1);
            begin
                while (!long_ready) @(negedge clk);
                repeat (10) @(negedge clk);
                products_before = count_products;
                drops_before = expect_products;
                while (count_products - products_before < 2) @(negedge clk);
                science_ctrl = 3'b100;
                for (set_index = 0; set_index < 4; set_index = set_index + 1) begin
                    while (!long_ready) @(negedge clk);
                    repeat (10) @(negedge clk);
                    set_counts[set_index] = count_products;
                    if (set_index == 0) begin
                        repeat (40) @(negedge clk);
                        restart_products = 1;
                        @(negedge clk) restart_products = 0;
                    end else if (set_index == 1)
                        science_ctrl = 3'b110;
                end
            end
        join
        check_drops("products off and on");
        check(set_counts[0] - products_before == 8, "the set due at the switch off sent whole");
        check(set_counts[1] == set_counts[0], "no slice of the set ended after the switch off, no repeat");
        check(set_counts[2] == set_counts[1], "no slice of the set ended just before the switch on");
        check(set_counts[3] - set_counts[2] == 8, "the set after it sent whole");
        check(expect_products == drops_before, "no product dropped");
        $display("products off and on: %0d, %0d, %0d and %0d slices of four sets", set_counts[0] - products_before,
                 set_counts[1] - set_counts[0], set_counts[2] - set_counts[1], set_counts[3] - set_counts[2]);
        science_ctrl = 3'b111;

        // PRODUCT SET AFTER A STALL
        // Intervals of 64 frames (98,304 cycles), the reader at link rate (a
        // byte every 7 cycles), L = 8, flags and products on. long_ready comes
        // 1,100 cycles after interval_ready, as after the core's Stokes pass of
        // 1,024 bins. With the usual 500 the flags packet is still being written
        // at long_ready, and no slice can be in flight there.
        // The reader stops for the five intervals from the second of a set. A
        // stalled turn is lost when its interval starts with less than 5,174
        // bytes free (the flags packet, then a product's room of 4,772), and the
        // set drops one slice at its end for each lost turn.
        // The slice in flight at that long_ready is aborted. The new set's slice
        // 0 follows in the same interval, and it and the two sets after it must
        // arrive whole, each starting in the interval of its long_ready.
        science_ctrl = 3'b110;
        long_phase = 1300;
        readies_start = readies;
        first_set = 3;
        while ((standby_interval + first_set) % 8 != 7)
            first_set = first_set + 1;
        lost_turns = 0;
        late_starts = 0;
        sets_cut = 0;
        fork
            run(first_set + 26, 98304, 7);
            begin
                @(negedge clk);
                while (!(long_ready && readies > readies_start + first_set) && intervals_left > 0) @(negedge clk);

                // stall
                while (!interval_ready && intervals_left > 0) @(negedge clk);
                drain_period = 0;
                for (turn = 0; turn < 5; turn = turn + 1) begin
                    while (!interval_ready && intervals_left > 0) @(negedge clk);
                    free_at_turn = CAPACITY - committed_bytes - open_bytes;
                    if (free_at_turn < 4370 + 402 + (info_flags_enable ? 402 : 0))
                        lost_turns = lost_turns + 1;
                    @(negedge clk);
                end
                while (!interval_ready && intervals_left > 0) @(negedge clk);
                drain_period = 7;

                // end of the stalled set, then two whole sets
                for (set_index = 0; set_index < 3; set_index = set_index + 1) begin
                    while (!long_ready && intervals_left > 0) @(negedge clk);
                    slices_written = new_done;
                    starts_at_long = product_starts;
                    aborts_at_long = product_aborts;
                    drops_at_long = seen_products;
                    readies_at_long = readies;
                    repeat (20) @(negedge clk);
                    while (product_starts == starts_at_long && readies < readies_at_long + 2 && intervals_left > 0)
                        @(negedge clk);
                    if (product_starts == starts_at_long || readies != readies_at_long)
                        late_starts = late_starts + 1;
                    if (set_index == 0) begin
                        stall_aborts = product_aborts - aborts_at_long;
                        stall_drops = seen_products - drops_at_long;
                        check(lost_turns > 0 && 8 - slices_written == lost_turns && stall_drops == lost_turns,
                              "slices dropped after a stall equal the turns without room");
                        check(stall_aborts == 1, "the lagging slice in flight at long_ready aborted");
                    end else if (slices_written != 8 || product_aborts != aborts_at_long ||
                                 seen_products != drops_at_long) begin
                        sets_cut = sets_cut + 1;
                        $display("set %0d after the stall: %0d slices, %0d aborted, %0d dropped", set_index,
                                 slices_written, product_aborts - aborts_at_long, seen_products - drops_at_long);
                    end
                end
                stall_finished = intervals_left > 0;
            end
        join
        long_phase = 700;
        check_drops("product set after a stall");
        check(stall_finished, "three long integrations after the stall");
        check(sets_cut == 0, "every set after the stalled one whole");
        check(late_starts == 0, "slice 0 in the interval of its long_ready after the stall");
        $display("product set after a stall: %0d turns without room, %0d slices dropped, %0d aborted, %0d late set starts",
                 lost_turns, stall_drops, stall_aborts, late_starts);
        science_ctrl = 3'b111;

        $fwrite(log_file, "COUNT %0d\n", packets);
        $fclose(log_file);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
