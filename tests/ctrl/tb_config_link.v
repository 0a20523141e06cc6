`timescale 1ns/1ps
// Configuration link: each side's reset alone, commits in flight, tap words.
module tb_config_link;

    reg ctrl_clk = 0;
    reg dsp96_clk = 0;
    reg dsp72_clk = 0;
    always #20    ctrl_clk  = ~ctrl_clk;
    always #5.208 dsp96_clk = ~dsp96_clk;
    always #6.944 dsp72_clk = ~dsp72_clk;

    reg ctrl_rst  = 1;
    reg dsp96_rst = 1;
    reg dsp72_rst = 1;

    // REGISTER FILE
    reg         bus_valid = 0;
    reg         bus_write = 0;
    reg  [15:0] bus_addr  = 0;
    reg  [31:0] bus_wdata = 0;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire [7:0]  bus_status;

    wire [9:0]   cfg_frames;
    wire [10:0]  cfg_long_length;
    wire [19:0]  cfg_sk_low, cfg_sk_high, cfg_sk_low_bin0, cfg_sk_high_bin0;
    wire [47:0]  cfg_power_h, cfg_power_v;
    wire [10:0]  cfg_fft_shift;
    wire [2:0]   cfg_science_ctrl;
    wire         commit, commit_pending, commit_acked;
    wire [7:0]   node_addr, dest_addr_ctrl;
    wire         dest_write;
    wire         tap_valid;
    wire [1:0]   tap_channels;
    wire [10:0]  tap_addr;
    wire [63:0]  tap_data;
    wire         tap_full;
    wire         upload_active_ctrl;
    wire         ctrl_corrected;

    /* verilator lint_off PINCONNECTEMPTY */
    register_file u_registers (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .cfg_frames(cfg_frames), .cfg_long_length(cfg_long_length),
        .cfg_sk_low(cfg_sk_low), .cfg_sk_high(cfg_sk_high),
        .cfg_sk_low_bin0(cfg_sk_low_bin0), .cfg_sk_high_bin0(cfg_sk_high_bin0),
        .cfg_power_h(cfg_power_h), .cfg_power_v(cfg_power_v),
        .cfg_fft_shift(cfg_fft_shift), .cfg_science_ctrl(cfg_science_ctrl),
        .commit(commit), .commit_pending(commit_pending), .commit_acked(commit_acked),
        .node_addr(node_addr), .dest_addr(dest_addr_ctrl), .dest_write(dest_write),
        .link_enable(), .link_select_valid(), .link_select(),
        .link_timeout(), .credit_timeout(), .hk_period(),
        .tap_valid(tap_valid), .tap_channels(tap_channels), .tap_addr(tap_addr), .tap_data(tap_data),
        .tap_full(tap_full), .upload_active(upload_active_ctrl),
        .status_in(7'd0), .timecode_valid(1'b0),
        .interval_count(32'd0), .long_count(32'd0),
        .timecode_nom(8'd0), .timecode_red(8'd0), .ms_count(32'd0),
        .status_word(),
        .count_pulse(20'd0), .tap_last(12'd0), .counters(),
        .tmr_corrected());

    // CONFIGURATION LINK
    wire [10:0] fft_shift;
    wire        cfg96_loaded;
    wire        upload_valid;
    wire        upload_channel;
    wire [10:0] upload_addr;
    wire [63:0] upload_data;
    reg         upload_ready = 0;
    wire        upload_active;
    wire [9:0]  frames;
    wire [10:0] long_length;
    wire [19:0] sk_low, sk_high, sk_low_bin0, sk_high_bin0;
    wire [47:0] power_h, power_v;
    wire [2:0]  science_ctrl;
    wire [7:0]  dest_addr;
    wire        cfg72_loaded;
    wire        dsp96_corrected, dsp72_corrected;

    config_link dut (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .ctrl_frames(cfg_frames), .ctrl_long_length(cfg_long_length),
        .ctrl_sk_low(cfg_sk_low), .ctrl_sk_high(cfg_sk_high),
        .ctrl_sk_low_bin0(cfg_sk_low_bin0), .ctrl_sk_high_bin0(cfg_sk_high_bin0),
        .ctrl_power_h(cfg_power_h), .ctrl_power_v(cfg_power_v),
        .ctrl_fft_shift(cfg_fft_shift), .ctrl_science_ctrl(cfg_science_ctrl),
        .ctrl_dest_addr(dest_addr_ctrl), .ctrl_commit(commit), .ctrl_dest_write(dest_write),
        .ctrl_commit_acked(commit_acked),
        .ctrl_tap_valid(tap_valid), .ctrl_tap_channels(tap_channels), .ctrl_tap_addr(tap_addr),
        .ctrl_tap_data(tap_data), .ctrl_tap_full(tap_full), .ctrl_upload_active(upload_active_ctrl),
        .ctrl_corrected(ctrl_corrected),
        .dsp96_clk(dsp96_clk), .dsp96_rst(dsp96_rst), .fft_shift(fft_shift), .cfg96_loaded(cfg96_loaded),
        .upload_valid(upload_valid), .upload_channel(upload_channel), .upload_addr(upload_addr),
        .upload_data(upload_data), .upload_ready(upload_ready), .upload_active(upload_active),
        .dsp96_corrected(dsp96_corrected),
        .dsp72_clk(dsp72_clk), .dsp72_rst(dsp72_rst),
        .frames(frames), .long_length(long_length), .sk_low(sk_low), .sk_high(sk_high),
        .sk_low_bin0(sk_low_bin0), .sk_high_bin0(sk_high_bin0), .power_h(power_h), .power_v(power_v),
        .science_ctrl(science_ctrl), .dest_addr(dest_addr), .cfg72_loaded(cfg72_loaded),
        .dsp72_corrected(dsp72_corrected));
    /* verilator lint_on PINCONNECTEMPTY */

    integer flags72;
    realtime upset_time;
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

    // MODEL OF THE COMMITTED SET
    // The set as the host sees it, and the one before while a commit is pending.
    // The defaults are the model's, given as plusargs.
    reg [199:0] default72;
    reg [10:0]  default96;
    reg [7:0]   default_dest;
    reg [199:0] model72;
    reg [199:0] previous72;
    reg [10:0]  model96;
    reg [10:0]  previous96;
    reg [7:0]   model_dest;

    wire [199:0] set72 = {science_ctrl, power_v, power_h, sk_high_bin0, sk_low_bin0, sk_high, sk_low,
                          long_length, frames};

    task model_default;
        input [8*24-1:0] name;
        output [63:0]    value;
        begin
            value = 64'd0;
            if (!$value$plusargs({name, "=%d"}, value)) begin
                failed = failed + 1;
                $display("FAIL no model default %0s", name);
            end
        end
    endtask

    reg [63:0] model_value;

    initial begin
        model_default("frames", model_value);          default72[9:0]     = model_value;
        model_default("long_length", model_value);     default72[20:10]   = model_value;
        model_default("sk_low", model_value);          default72[40:21]   = model_value;
        model_default("sk_high", model_value);         default72[60:41]   = model_value;
        model_default("sk_low_bin0", model_value);     default72[80:61]   = model_value;
        model_default("sk_high_bin0", model_value);    default72[100:81]  = model_value;
        model_default("power_threshold", model_value); default72[148:101] = model_value;
                                                       default72[196:149] = model_value;
        model_default("science_ctrl", model_value);    default72[199:197] = model_value;
        model_default("fft_shift", model_value);       default96          = model_value;
        model_default("dest_addr", model_value);       default_dest       = model_value;
        model72    = default72;
        previous72 = default72;
        model96    = default96;
        previous96 = default96;
        model_dest = default_dest;
    end

    always @(posedge ctrl_rst) begin
        model72    = default72;
        previous72 = default72;
        model96    = default96;
        previous96 = default96;
        model_dest = default_dest;
    end

    // INTERVAL STARTS
    // A behavioural sequencer starts an interval every 40 dsp72 cycles while
    // the set is loaded, and latches it. Frames in dsp96 do the same.
    integer interval_starts = 0;
    integer frame_starts = 0;
    integer set_errors = 0;
    integer shift_errors = 0;
    integer timer72 = 0;
    integer timer96 = 0;

    always @(posedge dsp72_clk) begin
        timer72 = timer72 + 1;
        if (timer72 >= 40 && !dsp72_rst && cfg72_loaded) begin
            timer72 = 0;
            interval_starts = interval_starts + 1;
            if (!(set72 === model72 || (commit_pending && set72 === previous72))) begin
                set_errors = set_errors + 1;
                if (set_errors < 5)
                    $display("FAIL interval start on set %h, committed %h at %0t", set72, model72, $time);
            end
        end
    end

    always @(posedge dsp96_clk) begin
        timer96 = timer96 + 1;
        if (timer96 >= 50 && !dsp96_rst && cfg96_loaded) begin
            timer96 = 0;
            frame_starts = frame_starts + 1;
            if (!(fft_shift === model96 || (commit_pending && fft_shift === previous96))) begin
                shift_errors = shift_errors + 1;
                if (shift_errors < 5)
                    $display("FAIL frame start on shift %h, committed %h at %0t", fft_shift, model96, $time);
            end
        end
    end

    // BUS ACCESS
    reg [31:0] got_data;
    reg [7:0]  got_status;

    task access;
        input        write;
        input [15:0] addr;
        input [31:0] data;
        begin
            @(negedge ctrl_clk);
            while (ctrl_rst) @(negedge ctrl_clk);
            bus_valid = 1; bus_write = write; bus_addr = addr; bus_wdata = data;
            @(negedge ctrl_clk);
            bus_valid = 0;
            got_data = bus_rdata;
            got_status = bus_status;
        end
    endtask

    // A commit of a set numbered n, with the model updated on the same edge.
    task commit_set;
        input integer n;
        reg [199:0] next72;
        begin
            next72 = default72;
            next72[9:0]     = 10'd20 + n;
            next72[20:10]   = 11'd50 + n;
            next72[40:21]   = 20'd1000 + n;
            next72[60:41]   = 20'hC0000 + n;
            next72[80:61]   = 20'h80000 | (n << 10);
            next72[100:81]  = 20'hFFFFF - n;
            next72[199:197] = n[2:0];
            access(1, 16'h0100, 20 + n);
            access(1, 16'h0104, 50 + n);
            access(1, 16'h0108, next72[40:21]);
            access(1, 16'h010C, next72[60:41]);
            access(1, 16'h0110, next72[80:61]);
            access(1, 16'h0114, next72[100:81]);
            access(1, 16'h012C, n % 8);
            access(1, 16'h0128, 11'h100 + n);
            check(got_status == 8'h00, "staging write accepted");
            @(negedge ctrl_clk);
            bus_valid = 1; bus_write = 1; bus_addr = 16'h0130; bus_wdata = 0;
            @(posedge ctrl_clk);
            previous72 = model72;
            previous96 = model96;
            model72 = next72;
            model96 = 11'h100 + n;
            @(negedge ctrl_clk);
            bus_valid = 0;
            check(bus_status == 8'h00, "COMMIT accepted");
        end
    endtask

    task settle;
        input [8*40-1:0] name;
        integer timeout;
        begin
            timeout = 0;
            while ((commit_pending || !cfg72_loaded || !cfg96_loaded || ctrl_rst || dsp72_rst || dsp96_rst)
                   && timeout < 2000) begin
                @(negedge ctrl_clk);
                timeout = timeout + 1;
            end
            repeat (20) @(negedge ctrl_clk);
            check(timeout < 2000, "settles");
            check(cfg72_loaded && cfg96_loaded, "both shadows loaded");
            check(set72 === model72, "dsp72 set equals committed set");
            check(fft_shift === model96, "dsp96 shift equals committed set");
            check(dest_addr === model_dest, "dsp72 destination address");
            access(0, 16'h0180, 0);
            check(got_data == {22'd0, model72[9:0]}, "readback FRAMES");
            access(0, 16'h01A8, 0);
            check(got_data == {21'd0, model96}, "readback FFT_SHIFT");
            if (timeout >= 2000 || set72 !== model72 || fft_shift !== model96)
                $display("  in %0s", name);
        end
    endtask

    task reset_side;
        input integer side;
        input integer cycles;
        begin
            case (side)
                0: begin
                    ctrl_rst = 1;
                    repeat (cycles) @(negedge ctrl_clk);
                    ctrl_rst = 0;
                end
                1: begin
                    dsp96_rst = 1;
                    repeat (cycles) @(negedge dsp96_clk);
                    dsp96_rst = 0;
                end
                default: begin
                    dsp72_rst = 1;
                    repeat (cycles) @(negedge dsp72_clk);
                    dsp72_rst = 0;
                end
            endcase
        end
    endtask

    task reset_all;
        begin
            ctrl_rst = 1; dsp96_rst = 1; dsp72_rst = 1;
            repeat (3) @(negedge ctrl_clk);
            @(negedge dsp96_clk) dsp96_rst = 0;
            @(negedge dsp72_clk) dsp72_rst = 0;
            @(negedge ctrl_clk) ctrl_rst = 0;
        end
    endtask

    // TAP WORDS
    reg [76:0] sent [0:63];
    integer    sent_count;
    integer    got_count;
    integer    tap_errors;
    integer    ready_mode;

    always @(posedge dsp96_clk) begin
        if (upload_valid && upload_ready) begin
            if (got_count >= sent_count || upload_channel !== (sent[got_count][76:75] == 2'b10 ? 1'b1 : 1'b0) ||
                upload_addr !== sent[got_count][74:64] || upload_data !== sent[got_count][63:0]) begin
                if (!(sent[got_count][76:75] == 2'b11 && upload_channel === 1'b1 &&
                      upload_addr === sent[got_count][74:64] && upload_data === sent[got_count][63:0]))
                    tap_errors = tap_errors + 1;
            end
            if (sent[got_count][76:75] == 2'b11 && upload_channel === 1'b0)
                sent[got_count][76:75] = 2'b10;
            else
                got_count = got_count + 1;
        end
        upload_ready <= ready_mode == 1 ? 1'b1 : ready_mode == 2 ? ($random & 1) : 1'b0;
    end

    task queue_word;
        input [1:0]  channels;
        input [10:0] addr;
        input [63:0] data;
        begin
            access(1, 16'h0040, addr);
            access(1, 16'h0044, data[31:0]);
            access(1, 16'h0048, data[63:32]);
            access(1, 16'h004C, {23'd0, 1'b1, 6'd0, channels});
            if (got_status == 8'h00) begin
                sent[sent_count] = {channels, addr, data};
                sent_count = sent_count + 1;
            end
        end
    endtask

    // TAP QUEUE UPSETS
    // One copy or synchronizer bit of the tap queue, or one copy of the
    // second-channel bit, flipped between edges. Corrections of either side
    // are counted while armed.
    integer tap_corrections = 0;
    reg     tap_armed = 1'b0;

    always @(posedge ctrl_clk) if (tap_armed && ctrl_corrected === 1'b1) tap_corrections = tap_corrections + 1;
    always @(posedge dsp96_clk) if (tap_armed && dsp96_corrected === 1'b1) tap_corrections = tap_corrections + 1;

    task flip_tap;
        input integer which;
        integer k;
        begin
            k = $urandom % 6;
            case (which)
                0: begin @(negedge ctrl_clk); dut.u_tap_queue.u_write.tmr_b.state[0] = ~dut.u_tap_queue.u_write.tmr_b.state[0]; end
                1: begin @(negedge ctrl_clk); dut.u_tap_queue.wr_ptr_to_rd.tmr_c.state[1] = ~dut.u_tap_queue.wr_ptr_to_rd.tmr_c.state[1]; end
                2: begin @(negedge dsp96_clk); dut.u_tap_queue.u_read.tmr_a.state[1] = ~dut.u_tap_queue.u_read.tmr_a.state[1]; end
                3: begin @(negedge dsp96_clk); dut.u_tap_queue.rd_ptr_to_wr.tmr_b.state[0] = ~dut.u_tap_queue.rd_ptr_to_wr.tmr_b.state[0]; end
                4: begin @(negedge dsp96_clk); dut.u_tap_queue.wr_ptr_to_rd.u_sync.stable[k] = ~dut.u_tap_queue.wr_ptr_to_rd.u_sync.stable[k]; end
                5: begin @(negedge ctrl_clk); dut.u_tap_queue.rd_ptr_to_wr.u_sync.meta[k] = ~dut.u_tap_queue.rd_ptr_to_wr.u_sync.meta[k]; end
                6: begin @(negedge dsp96_clk); dut.u_second.tmr_c.state[0] = ~dut.u_second.tmr_c.state[0]; end
                default: begin @(negedge dsp96_clk); dut.u_second.tmr_a.state[0] = ~dut.u_second.tmr_a.state[0]; end
            endcase
        end
    endtask

    // UPSETS IN THE CHANNELS
    // While armed, each destination may present only the committed set or,
    // while the commit is pending, the one before. A channel may report its
    // destination up to date, and the link COMMIT done, only when the
    // destination holds the committed set.
    reg     link_armed = 1'b0;
    integer wrong_sets = 0;
    integer early_acks = 0;

    always @(negedge dsp72_clk)
        if (link_armed && !(set72 === model72 || (commit_pending && set72 === previous72))) begin
            wrong_sets = wrong_sets + 1;
            if (wrong_sets < 5)
                $display("FAIL dsp72 presents %h, committed %h at %0t", set72, model72, $time);
        end

    always @(negedge dsp96_clk)
        if (link_armed && !(fft_shift === model96 || (commit_pending && fft_shift === previous96))) begin
            wrong_sets = wrong_sets + 1;
            if (wrong_sets < 5)
                $display("FAIL dsp96 presents %h, committed %h at %0t", fft_shift, model96, $time);
        end

    wire held72 = cfg72_loaded === 1'b1 && set72 === model72;
    wire held96 = cfg96_loaded === 1'b1 && fft_shift === model96;

    always @(negedge ctrl_clk)
        if (link_armed && ((dut.acked72 === 1'b1 && !held72) || (dut.acked96 === 1'b1 && !held96) ||
                           (commit_acked === 1'b1 && !(held72 && held96)))) begin
            early_acks = early_acks + 1;
            if (early_acks < 5)
                $display("FAIL acknowledged before the destination holds the set (72 %b, 96 %b, link %b) at %0t",
                         dut.acked72, dut.acked96, commit_acked, $time);
        end

    // A commit that changes FRAMES and FFT_SHIFT only.
    task commit_frames;
        input [9:0]  value72;
        input [10:0] value96;
        begin
            access(1, 16'h0100, value72);
            access(1, 16'h0128, value96);
            check(got_status == 8'h00, "staging write accepted");
            @(negedge ctrl_clk);
            bus_valid = 1; bus_write = 1; bus_addr = 16'h0130; bus_wdata = 0;
            @(posedge ctrl_clk);
            previous72 = model72;
            previous96 = model96;
            model72[9:0] = value72;
            model96 = value96;
            @(negedge ctrl_clk);
            bus_valid = 0;
            check(bus_status == 8'h00, "COMMIT accepted");
        end
    endtask

    // Kinds: 0 the set held at the source, flipped in the cycle it is taken;
    // 1 the set in the destination's output register, flipped in the cycle
    // it is presented; 2 the acknowledge held at the destination, flipped in
    // the cycle it is taken. Transfers are counted from the call.
    reg         upset_placed;
    reg  [3:0]  upset_ack;
    reg  [8*40-1:0] case_label;

    task flip_channel;
        input integer channel;
        input integer kind;
        input integer transfer;
        input integer index;
        integer seen, waited;
        begin
            seen = 0;
            waited = 0;
            upset_placed = 1'b0;
            while (seen < transfer && waited < 2000) begin
                waited = waited + 1;
                case (kind)
                    0: begin
                        @(negedge ctrl_clk);
                        if ((channel == 0 ? dut.u_dsp72.u_copy.src_take : dut.u_dsp96.u_copy.src_take) === 1'b1)
                            seen = seen + 1;
                    end
                    1: begin
                        if (channel == 0) @(posedge dsp72_clk); else @(posedge dsp96_clk);
                        #0.5;
                        if ((channel == 0 ? dut.u_dsp72.u_copy.dst_valid : dut.u_dsp96.u_copy.dst_valid) === 1'b1)
                            seen = seen + 1;
                    end
                    default: begin
                        if (channel == 0) @(negedge dsp72_clk); else @(negedge dsp96_clk);
                        if ((channel == 0 ? dut.u_dsp72.u_ack.src_take : dut.u_dsp96.u_ack.src_take) === 1'b1)
                            seen = seen + 1;
                    end
                endcase
            end
            if (seen == transfer) begin
                upset_placed = 1'b1;
                case (kind)
                    0: begin
                        @(posedge ctrl_clk) #1;
                        if (channel == 0)
                            dut.u_dsp72.u_copy.hold_data[index] = ~dut.u_dsp72.u_copy.hold_data[index];
                        else
                            dut.u_dsp96.u_copy.hold_data[index] = ~dut.u_dsp96.u_copy.hold_data[index];
                    end
                    1:
                        if (channel == 0)
                            dut.u_dsp72.u_copy.dst_data[index] = ~dut.u_dsp72.u_copy.dst_data[index];
                        else
                            dut.u_dsp96.u_copy.dst_data[index] = ~dut.u_dsp96.u_copy.dst_data[index];
                    default:
                        if (channel == 0) begin
                            @(posedge dsp72_clk) #0.5;
                            dut.u_dsp72.u_ack.hold_data[index] = ~dut.u_dsp72.u_ack.hold_data[index];
                            upset_ack = dut.u_dsp72.u_ack.hold_data;
                        end else begin
                            @(posedge dsp96_clk) #0.5;
                            dut.u_dsp96.u_ack.hold_data[index] = ~dut.u_dsp96.u_ack.hold_data[index];
                            upset_ack = dut.u_dsp96.u_ack.hold_data;
                        end
                endcase
            end
        end
    endtask

    // FRAMES goes from 16 to 32 and FFT_SHIFT from 0x010 to 0x020, and bit 4
    // of the set is flipped, so a flipped set that got through would read 48
    // frames or a shift of 0x030.
    task channel_case;
        input integer channel;
        input integer kind;
        input integer transfer;
        begin
            commit_frames(10'd16, 11'h010);
            settle("first set before a channel upset");
            wrong_sets = 0;
            early_acks = 0;
            link_armed = 1'b1;
            fork
                commit_frames(10'd32, 11'h020);
                begin
                    wait (commit === 1'b1);
                    @(posedge ctrl_clk);
                    flip_channel(channel, kind, transfer, kind == 2 ? 1 : 4);
                end
            join
            $sformat(case_label, "channel %0d kind %0d transfer %0d", channel, kind, transfer);
            settle(case_label);
            link_armed = 1'b0;
            check(upset_placed, "channel upset placed");
            check(wrong_sets == 0, "channel upset: only committed sets presented");
            check(early_acks == 0, "channel upset: acknowledged only once held");
            if (!upset_placed || wrong_sets != 0 || early_acks != 0)
                $display("  in %0s", case_label);
        end
    endtask

    // The host commits again as soon as COMMIT is done, while the second
    // acknowledge of the previous commit is still crossing, and that one is
    // flipped into the new commit number. The previous number is made even
    // first, so that one bit turns it into the next.
    task stale_ack_case;
        input integer channel;
        begin
            if (dut.number[0] == 1'b0) begin
                commit_frames(10'd24, 11'h018);
                settle("commit number made odd");
            end
            wrong_sets = 0;
            early_acks = 0;
            link_armed = 1'b1;
            commit_frames(10'd16, 11'h010);
            fork
                begin
                    while (commit_pending) @(negedge ctrl_clk);
                    bus_valid = 1; bus_write = 1;
                    bus_addr  = channel == 0 ? 16'h0100 : 16'h0128;
                    bus_wdata = 32;
                    @(negedge ctrl_clk);
                    check(bus_status == 8'h00, "staging write accepted");
                    bus_addr = 16'h0130; bus_wdata = 0;
                    @(posedge ctrl_clk);
                    previous72 = model72;
                    previous96 = model96;
                    if (channel == 0) model72[9:0] = 10'd32; else model96 = 11'h020;
                    @(negedge ctrl_clk);
                    bus_valid = 0;
                    check(bus_status == 8'h00, "COMMIT accepted");
                end
                flip_channel(channel, 2, 2, 0);
            join
            $sformat(case_label, "stale acknowledge of channel %0d", channel);
            settle(case_label);
            link_armed = 1'b0;
            check(upset_placed && upset_ack == dut.number, "stale acknowledge flipped into the new number");
            check(wrong_sets == 0, "stale acknowledge: only committed sets presented");
            check(early_acks == 0, "stale acknowledge: acknowledged only once held");
            if (!upset_placed || upset_ack != dut.number || wrong_sets != 0 || early_acks != 0)
                $display("  in %0s, flipped acknowledge %0d, number %0d", case_label, upset_ack, dut.number);
        end
    endtask

    // DEST_ADDR WRITES
    // While armed, dsp72 holds the committed set (or the one before while a
    // commit is pending) and the address before the write until the written
    // one first appears, then only the written one, which travels only with
    // the committed set. dsp96 keeps its shift unless a commit is part of the
    // case. Pending must stay low without a commit, and may fall only once
    // both destinations hold the committed set and the written address. The
    // fall is judged on the state before its edge, because a write taken on
    // that edge cannot reach the acknowledge that pending samples there.
    reg         dest_armed = 1'b0;
    reg         dest_commit = 1'b0;
    reg         dest_written = 1'b0;
    reg         dest_landed = 1'b0;
    reg         pending_seen = 1'b0;
    reg         held_before = 1'b0;
    reg  [7:0]  dest_before;
    reg         pending_at_write;
    reg  [7:0]  previous_dest;
    realtime    write_time;
    integer     dest_errors = 0;
    integer     dest_shift_errors = 0;
    integer     pending_errors = 0;

    always @(negedge dsp72_clk)
        if (dest_armed) begin
            if (cfg72_loaded !== 1'b1 ||
                !(set72 === model72 || (commit_pending && set72 === previous72)) ||
                !(dest_addr === model_dest || (!dest_landed && dest_addr === previous_dest)) ||
                (dest_written && dest_addr === model_dest && set72 !== model72)) begin
                dest_errors = dest_errors + 1;
                if (dest_errors < 5)
                    $display("FAIL dsp72 presents address %h with set %h, written %h at %0t",
                             dest_addr, set72, model_dest, $time);
            end
            if (dest_addr === model_dest)
                dest_landed = 1'b1;
        end

    always @(negedge dsp96_clk)
        if (dest_armed && (dest_commit ? !(fft_shift === model96 || (commit_pending && fft_shift === previous96))
                                       : (fft_shift !== model96 || cfg96_loaded !== 1'b1))) begin
            dest_shift_errors = dest_shift_errors + 1;
            if (dest_shift_errors < 5)
                $display("FAIL dsp96 presents %h after a DEST_ADDR write, committed %h at %0t",
                         fft_shift, model96, $time);
        end

    always @(negedge ctrl_clk) begin
        if (dest_armed && (dest_commit ? (pending_seen && commit_pending === 1'b0 &&
                                          !held_before)
                                       : commit_pending !== 1'b0)) begin
            pending_errors = pending_errors + 1;
            if (pending_errors < 5)
                $display("FAIL pending %b after a DEST_ADDR write, dsp72 address %h of %h before the edge at %0t",
                         commit_pending, dest_before, model_dest, $time);
        end
        pending_seen = commit_pending === 1'b1;
        held_before  = held72 && dest_addr === model_dest && held96;
        dest_before  = dest_addr;
    end

    // A DEST_ADDR write, with the model updated on the edge that takes it.
    task write_dest;
        input [7:0] value;
        begin
            @(negedge ctrl_clk);
            bus_valid = 1; bus_write = 1; bus_addr = 16'h0024; bus_wdata = value;
            @(posedge ctrl_clk);
            pending_at_write = commit_pending;
            previous_dest = model_dest;
            model_dest = value;
            dest_written = 1'b1;
            dest_landed = 1'b0;
            write_time = $realtime;
            @(negedge ctrl_clk);
            bus_valid = 0;
            check(bus_status == 8'h00, "DEST_ADDR write accepted");
        end
    endtask

    // Waits up to 4 us from the write for the address to land in dsp72.
    task wait_dest;
        begin
            while (!(dest_addr === model_dest && cfg72_loaded === 1'b1) && $realtime - write_time < 4000.0)
                @(negedge dsp72_clk);
        end
    endtask

    // The first transfer after the write is dropped: kind 0 flips the held
    // word in the cycle it is taken, kind 1 the output register in the cycle
    // it is presented. The bit is address bit 1, so a word that got through
    // would present the written address with that bit inverted.
    reg [7:0] flipped_dest;

    task dest_upset_case;
        input integer kind;
        input [7:0]   value;
        begin
            settle("before a DEST_ADDR upset");
            dest_errors = 0;
            dest_shift_errors = 0;
            pending_errors = 0;
            dest_written = 1'b0;
            dest_commit = 1'b0;
            dest_armed = 1'b1;
            fork
                write_dest(value);
                begin
                    wait (dest_write === 1'b1);
                    @(posedge ctrl_clk);
                    flip_channel(0, kind, 1, 201);
                    flipped_dest = kind == 0 ? dut.u_dsp72.u_copy.hold_data[207:200]
                                             : dut.u_dsp72.u_copy.dst_data[207:200];
                end
            join
            access(0, 16'h0130, 0);
            check(got_data == 32'd0, "DEST_ADDR upset: COMMIT reads done");
            wait_dest;
            $sformat(case_label, "DEST_ADDR %h upset kind %0d", value, kind);
            check(dest_addr === model_dest, "DEST_ADDR upset: address lands within 4 us");
            if (dest_addr !== model_dest)
                $display("  in %0s, dsp72 holds %h", case_label, dest_addr);
            repeat (40) @(negedge ctrl_clk);
            dest_armed = 1'b0;
            check(upset_placed && flipped_dest == (value ^ 8'h02), "DEST_ADDR upset placed on the write's transfer");
            check(dest_errors == 0, "DEST_ADDR upset: only the old and then the written address presented");
            check(dest_shift_errors == 0, "DEST_ADDR upset: dsp96 shift unchanged");
            check(pending_errors == 0, "DEST_ADDR upset: pending stays low");
            if (!upset_placed || flipped_dest != (value ^ 8'h02) || dest_errors != 0 ||
                dest_shift_errors != 0 || pending_errors != 0)
                $display("  in %0s, flipped word address %h", case_label, flipped_dest);
            settle(case_label);
            commit_frames(10'd48, 11'h030);
            settle("commit after a DEST_ADDR upset");
        end
    endtask

    // A commit, and a DEST_ADDR write some cycles after it while pending.
    task dest_pending_case;
        input integer delay;
        integer waited;
        begin
            settle("before a DEST_ADDR write while pending");
            dest_errors = 0;
            dest_shift_errors = 0;
            pending_errors = 0;
            dest_written = 1'b0;
            dest_commit = 1'b1;
            dest_armed = 1'b1;
            commit_frames(10'd40 + delay, 11'h040 + delay);
            repeat (delay) @(negedge ctrl_clk);
            write_dest(8'h60 + delay);
            waited = 0;
            while (commit_pending && waited < 2000) begin
                @(negedge ctrl_clk);
                waited = waited + 1;
            end
            repeat (40) @(negedge ctrl_clk);
            dest_armed = 1'b0;
            $sformat(case_label, "DEST_ADDR write %0d cycles into a commit", delay);
            check(pending_at_write === 1'b1, "DEST_ADDR write while pending: commit still pending");
            check(waited < 2000, "DEST_ADDR write while pending: pending falls");
            check(pending_errors == 0, "DEST_ADDR write while pending: falls only once both hold the set");
            check(dest_errors == 0, "DEST_ADDR write while pending: only committed sets and addresses presented");
            check(dest_shift_errors == 0, "DEST_ADDR write while pending: only committed shifts presented");
            check(dest_addr === model_dest, "DEST_ADDR write while pending: address lands");
            if (pending_at_write !== 1'b1 || waited >= 2000 || pending_errors != 0 || dest_errors != 0 ||
                dest_shift_errors != 0 || dest_addr !== model_dest)
                $display("  in %0s, dsp72 holds %h", case_label, dest_addr);
            settle(case_label);
        end
    endtask

    // UPSETS IN QUEUED TAP WORDS
    // One copy of the entry holding the waiting word, or of the read word,
    // flipped. Each side's corrections are counted while armed.
    integer write_flags = 0;
    integer read_flags = 0;
    reg     word_armed = 1'b0;

    always @(posedge ctrl_clk) if (word_armed && ctrl_corrected === 1'b1) write_flags = write_flags + 1;
    always @(posedge dsp96_clk) if (word_armed && dsp96_corrected === 1'b1) read_flags = read_flags + 1;

    task flip_entry;
        input integer copy;
        input integer index;
        begin
            @(negedge ctrl_clk);
            if (dut.u_tap_queue.rd_bin[0] == 1'b0)
                case (copy)
                    0: dut.u_tap_queue.g_entry[0].u_entry.tmr_a.state[index] = ~dut.u_tap_queue.g_entry[0].u_entry.tmr_a.state[index];
                    1: dut.u_tap_queue.g_entry[0].u_entry.tmr_b.state[index] = ~dut.u_tap_queue.g_entry[0].u_entry.tmr_b.state[index];
                    default: dut.u_tap_queue.g_entry[0].u_entry.tmr_c.state[index] = ~dut.u_tap_queue.g_entry[0].u_entry.tmr_c.state[index];
                endcase
            else
                case (copy)
                    0: dut.u_tap_queue.g_entry[1].u_entry.tmr_a.state[index] = ~dut.u_tap_queue.g_entry[1].u_entry.tmr_a.state[index];
                    1: dut.u_tap_queue.g_entry[1].u_entry.tmr_b.state[index] = ~dut.u_tap_queue.g_entry[1].u_entry.tmr_b.state[index];
                    default: dut.u_tap_queue.g_entry[1].u_entry.tmr_c.state[index] = ~dut.u_tap_queue.g_entry[1].u_entry.tmr_c.state[index];
                endcase
        end
    endtask

    task flip_word;
        input integer copy;
        input integer index;
        begin
            @(negedge dsp96_clk);
            case (copy)
                0: dut.u_tap_queue.u_word.tmr_a.state[index] = ~dut.u_tap_queue.u_word.tmr_a.state[index];
                1: dut.u_tap_queue.u_word.tmr_b.state[index] = ~dut.u_tap_queue.u_word.tmr_b.state[index];
                default: dut.u_tap_queue.u_word.tmr_c.state[index] = ~dut.u_tap_queue.u_word.tmr_c.state[index];
            endcase
        end
    endtask

    // The word waits while the front end holds off. An entry copy is flipped
    // while it waits, a read word copy in the cycle before it is taken.
    task word_case;
        input integer in_word;
        input integer copy;
        input integer index;
        input [1:0]   channels;
        integer waited;
        begin
            ready_mode = 0;
            repeat (3) @(negedge dsp96_clk);
            queue_word(channels, 11'd300 + sent_count, {32'hBEEF0000 | index, 32'h0F0F0000 | sent_count});
            waited = 0;
            while (upload_valid !== 1'b1 && waited < 200) begin
                @(negedge dsp96_clk);
                waited = waited + 1;
            end
            repeat (4) @(negedge dsp96_clk);
            write_flags = 0;
            read_flags  = 0;
            word_armed  = 1'b1;
            if (in_word) begin
                @(negedge dsp96_clk);
                ready_mode = 1;
                @(posedge dsp96_clk);
                flip_word(copy, index);
            end else begin
                flip_entry(copy, index);
                repeat (6) @(negedge dsp96_clk);
                ready_mode = 1;
            end
            repeat (40) @(negedge ctrl_clk);
            word_armed = 1'b0;
            $sformat(case_label, "%0s copy %0d bit %0d", in_word ? "read word" : "entry", copy, index);
            check(waited < 200, "tap word waits in the queue");
            check(got_count == sent_count && tap_errors == 0, "tap word upset: word delivered as written");
            check(in_word ? read_flags > 0 : write_flags > 0, "tap word upset: correction flagged");
            if (got_count != sent_count || tap_errors != 0 || (in_word ? read_flags : write_flags) == 0)
                $display("  in %0s, delivered %0d of %0d, flags %0d/%0d", case_label, got_count, sent_count,
                         write_flags, read_flags);
        end
    endtask

    // SCENARIOS
    integer side, writes, n, delay, busy_seen, starts_before;
    reg [8*40-1:0] label;

    initial begin
        sent_count = 0; got_count = 0; tap_errors = 0; ready_mode = 1;
        n = 0;
        reset_all;
        check(!cfg72_loaded && !cfg96_loaded, "nothing loaded before the first copy");
        check(set72 === default72 && dest_addr === default_dest, "dsp72 shadow holds the model defaults");
        check(fft_shift === default96, "dsp96 shadow holds the model default");
        settle("power-up");
        check(set72 === default72, "defaults after power-up");

        // each side alone after 0, 1 and 2 commits
        for (side = 0; side < 3; side = side + 1)
            for (writes = 0; writes < 3; writes = writes + 1) begin
                reset_all;
                settle("full reset");
                repeat (writes) begin
                    n = n + 1;
                    commit_set(n);
                    settle("commit");
                end
                access(1, 16'h0024, 8'h40 + n);
                model_dest = 8'h40 + n;
                settle("destination");
                starts_before = interval_starts;
                reset_side(side, 3 + side);
                $sformat(label, "side %0d after %0d commits", side, writes);
                settle(label);
                check(interval_starts > starts_before, "intervals resume after the reset");
            end

        // a reset of each side while a commit is in flight
        for (side = 0; side < 3; side = side + 1)
            for (delay = 0; delay < 8; delay = delay + 1) begin
                n = n + 1;
                commit_set(n);
                repeat (delay) @(negedge ctrl_clk);
                reset_side(side, 2);
                $sformat(label, "side %0d reset %0d cycles after commit", side, delay);
                settle(label);
            end

        // a commit in the first cycle after a control reset
        n = n + 1;
        reset_side(0, 2);
        commit_set(n);
        settle("commit right after reset");

        // UPSETS IN THE SHADOWS
        // A shadow copy takes the vote on the next edge, and the correction
        // is flagged on one edge only.
        @(negedge dsp72_clk);
        dut.u_dsp72.u_shadow.tmr_b.state[3] = ~dut.u_dsp72.u_shadow.tmr_b.state[3];
        dut.u_dsp96.u_shadow.tmr_c.state[10] = ~dut.u_dsp96.u_shadow.tmr_c.state[10];
        #1 check(set72 === model72, "dsp72 shadow voted over an upset");
        check(fft_shift === model96, "dsp96 shadow voted over an upset");
        flags72 = 0;
        upset_time = $realtime;
        while ((dut.u_dsp72.u_shadow.tmr_a.state !== dut.u_dsp72.u_shadow.tmr_b.state ||
                dut.u_dsp96.u_shadow.tmr_a.state !== dut.u_dsp96.u_shadow.tmr_c.state) &&
               $realtime - upset_time < 120000.0) begin
            @(posedge dsp72_clk) #1;
            if (dsp72_corrected === 1'b1) flags72 = flags72 + 1;
            if (set72 !== model72) flags72 = flags72 + 100;
        end
        check(dut.u_dsp72.u_shadow.tmr_a.state === dut.u_dsp72.u_shadow.tmr_b.state,
              "dsp72 shadow copy rewritten from the vote");
        check(dut.u_dsp96.u_shadow.tmr_a.state === dut.u_dsp96.u_shadow.tmr_c.state,
              "dsp96 shadow copy rewritten from the vote");
        check(flags72 == 1, "dsp72 correction flagged once, set voted throughout");
        @(negedge ctrl_clk);
        dut.u_number.tmr_a.state[0] = ~dut.u_number.tmr_a.state[0];
        dut.u_dsp72.u_source.tmr_c.state[0] = ~dut.u_dsp72.u_source.tmr_c.state[0];
        @(posedge ctrl_clk) #1;
        check(dut.u_number.tmr_a.state === dut.u_number.tmr_b.state, "commit number copy restored");
        check(ctrl_corrected === 1'b1, "control-side correction flagged");
        n = n + 1;
        commit_set(n);
        settle("commit after upsets");

        // TAP WORDS
        ready_mode = 2;
        queue_word(2'b01, 11'd5, 64'h1111222233334444);
        queue_word(2'b10, 11'd6, 64'h5555666677778888);
        queue_word(2'b11, 11'd2047, 64'h99990000AAAABBBB);
        repeat (50) @(negedge ctrl_clk);
        check(got_count == 3 && tap_errors == 0, "tap words delivered in order");
        check(upload_active === 1'b1, "upload active reaches dsp96");

        // queue full while the front end holds off
        ready_mode = 0;
        busy_seen = 0;
        repeat (6) begin
            queue_word(2'b01, 11'd100 + sent_count, {32'hC0DE0000, sent_count});
            if (got_status == 8'h04)
                busy_seen = busy_seen + 1;
        end
        check(busy_seen > 0, "TAP_CTRL busy while the queue is full");
        access(0, 16'h004C, 0);
        check(got_data[16] === 1'b1, "TAP_CTRL reads queue full");
        ready_mode = 1;
        repeat (50) @(negedge ctrl_clk);
        check(got_count == sent_count && tap_errors == 0, "queued words delivered after the hold");
        access(1, 16'h004C, 0);
        repeat (10) @(negedge ctrl_clk);
        check(upload_active === 1'b0, "upload active falls");

        // upsets in the tap queue while words pass
        ready_mode = 2;
        tap_armed  = 1'b1;
        for (writes = 0; writes < 24; writes = writes + 1) begin
            queue_word(writes % 3 + 1, 11'd200 + writes, {32'hFACE0000, writes});
            repeat (writes % 4) @(negedge dsp96_clk);
            flip_tap(writes % 8);
        end
        repeat (80) @(negedge ctrl_clk);
        tap_armed = 1'b0;
        check(got_count == sent_count && tap_errors == 0, "tap queue upsets: every word once, in order, on its channels");
        check(tap_corrections == 18, "tap queue upsets: one correction per copy flip, none for a synchronizer flip");

        // upsets in a tap word while it waits
        word_case(0, 0, 76, 2'b01);
        word_case(0, 1, 70, 2'b10);
        word_case(0, 2, 3, 2'b11);
        word_case(1, 0, 75, 2'b01);
        word_case(1, 1, 64, 2'b10);
        word_case(1, 2, 40, 2'b11);

        // a set and an acknowledge dropped by an upset of the request flop
        n = n + 1;
        fork
            commit_set(n);
            begin
                @(posedge dut.u_dsp72.u_copy.request) #1;
                dut.u_dsp72.u_copy.request = 1'b0;
            end
        join
        settle("dsp72 set dropped");
        n = n + 1;
        fork
            commit_set(n);
            begin
                @(posedge dut.u_dsp96.u_ack.request) #1;
                dut.u_dsp96.u_ack.request = 1'b0;
            end
        join
        settle("dsp96 acknowledge dropped");

        // single upsets in the words of both channels' crossings
        for (side = 0; side < 2; side = side + 1) begin
            channel_case(side, 0, 1);
            channel_case(side, 0, 2);
            channel_case(side, 1, 1);
            channel_case(side, 1, 2);
            channel_case(side, 2, 1);
            stale_ack_case(side);
        end

        // DEST_ADDR writes dropped by an upset, and written while pending
        dest_upset_case(0, 8'hA5);
        dest_upset_case(1, 8'h3C);
        for (delay = 0; delay < 6; delay = delay + 1)
            dest_pending_case(delay);

        check(set_errors == 0, "every interval started on the committed set");
        check(shift_errors == 0, "every frame started on the committed shift");
        check(interval_starts > 100 && frame_starts > 100, "sequencer ran");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
