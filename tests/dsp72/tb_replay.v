// Replays a Verilator trace of dsp72_core in four-state simulation and compares every output.
module tb_replay;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // INPUTS
    reg         rst, hold, in_valid, cfg_loaded, tc_link, tc_valid, rd_req;
    reg         inject_valid, inject_stokes, inject_store, inject_bank;
    reg  [89:0] in_word;
    reg  [9:0]  cfg_frames;
    reg  [10:0] cfg_long;
    reg  [19:0] cfg_sk_lo, cfg_sk_hi, cfg_sk_lo0, cfg_sk_hi0;
    reg  [47:0] cfg_power_h, cfg_power_v;
    reg  [2:0]  cfg_science_ctrl;
    reg  [7:0]  tc_value;
    reg  [1:0]  rd_space;
    reg  [2:0]  rd_index, inject_index;
    reg  [10:0] rd_addr;
    reg  [9:0]  inject_addr;
    reg  [71:0] inject_mask;

    // OUTPUTS
    wire        in_ready, bank_swap, interval_ready, info_corrupt, info_tap_change, info_link;
    wire        info_timecode_valid, long_ready, long_link, long_timecode_valid, rd_ack;
    wire        info_flags_enable, info_diag_enable, long_products_enable;
    wire        moment_corrected, moment_uncorrectable, stokes_corrected, stokes_uncorrectable;
    wire        corrupt_interval, parity_error, tmr_corrected;
    wire [31:0] info_interval, long_number, interval_count, long_count;
    wire [9:0]  info_frames;
    wire [7:0]  info_timecode, long_timecode;
    wire [10:0] long_intervals;
    wire [63:0] rd_data;

    dsp72_core u_core (
        .clk(clk), .rst(rst), .hold(hold), .in_valid(in_valid), .in_word(in_word), .in_ready(in_ready),
        .cfg_frames(cfg_frames), .cfg_long(cfg_long), .cfg_sk_lo(cfg_sk_lo), .cfg_sk_hi(cfg_sk_hi),
        .cfg_sk_lo0(cfg_sk_lo0), .cfg_sk_hi0(cfg_sk_hi0), .cfg_power_h(cfg_power_h),
        .cfg_power_v(cfg_power_v), .cfg_science_ctrl(cfg_science_ctrl), .cfg_loaded(cfg_loaded),
        .tc_value(tc_value), .tc_link(tc_link),
        .tc_valid(tc_valid), .bank_swap(bank_swap), .interval_ready(interval_ready),
        .info_interval(info_interval), .info_frames(info_frames), .info_corrupt(info_corrupt),
        .info_tap_change(info_tap_change), .info_timecode(info_timecode), .info_link(info_link),
        .info_timecode_valid(info_timecode_valid), .info_flags_enable(info_flags_enable),
        .info_diag_enable(info_diag_enable), .long_ready(long_ready), .long_number(long_number),
        .long_intervals(long_intervals), .long_timecode(long_timecode), .long_link(long_link),
        .long_timecode_valid(long_timecode_valid), .long_products_enable(long_products_enable),
        .rd_req(rd_req), .rd_space(rd_space),
        .rd_index(rd_index), .rd_addr(rd_addr), .rd_ack(rd_ack), .rd_data(rd_data),
        .inject_valid(inject_valid), .inject_stokes(inject_stokes), .inject_store(inject_store),
        .inject_bank(inject_bank), .inject_index(inject_index), .inject_addr(inject_addr),
        .inject_mask(inject_mask), .moment_corrected(moment_corrected),
        .moment_uncorrectable(moment_uncorrectable), .stokes_corrected(stokes_corrected),
        .stokes_uncorrectable(stokes_uncorrectable), .corrupt_interval(corrupt_interval),
        .parity_error(parity_error), .tmr_corrected(tmr_corrected), .interval_count(interval_count), .long_count(long_count));

    // EXPECTED OUTPUTS
    reg         e_ready, e_swap, e_iready, e_icorrupt, e_itap, e_ilink, e_ivalid, e_lready, e_llink;
    reg         e_lvalid, e_ack, e_checked, e_mc, e_mu, e_sc, e_su, e_corrupt, e_parity, e_tmr;
    reg         e_iflags, e_idiag, e_lproducts;
    reg  [31:0] e_interval, e_number, e_icount, e_lcount;
    reg  [9:0]  e_frames;
    reg  [7:0]  e_itc, e_ltc;
    reg  [10:0] e_lintervals;
    reg  [63:0] e_data;

    wire [284:0] got = {bank_swap, interval_ready, info_interval, info_frames, info_corrupt, info_tap_change,
                        info_timecode, info_link, info_timecode_valid, info_flags_enable, info_diag_enable,
                        long_ready, long_number, long_intervals, long_timecode, long_link, long_timecode_valid,
                        long_products_enable, rd_ack,
                        e_checked ? rd_data : 64'd0, moment_corrected, moment_uncorrectable, stokes_corrected,
                        stokes_uncorrectable, corrupt_interval, parity_error, tmr_corrected, interval_count,
                        long_count};
    wire [284:0] expected = {e_swap, e_iready, e_interval, e_frames, e_icorrupt, e_itap, e_itc, e_ilink,
                             e_ivalid, e_iflags, e_idiag, e_lready, e_number, e_lintervals, e_ltc, e_llink,
                             e_lvalid, e_lproducts, e_ack,
                             e_data, e_mc, e_mu, e_sc, e_su, e_corrupt, e_parity, e_tmr, e_icount, e_lcount};

    integer fd, fields, cycle, passed, failed, reported;
    integer intervals_seen, reads_seen;
    reg [1023:0] path;

    task report;
        input [8*40-1:0] what;
        begin
            failed = failed + 1;
            if (reported < 20)
                $display("FAIL cycle %0d %0s: got %h expected %h", cycle, what, got, expected);
            reported = reported + 1;
        end
    endtask

    // REPLAY
    // Inputs change after the falling edge, in_ready is compared before the rising edge
    // and the registered outputs one time unit after it. A mismatch includes any X or Z.
    // Read data are compared for checked reads only, because a probe read may return
    // words that were never written.
    initial begin
        passed = 0;
        failed = 0;
        reported = 0;
        intervals_seen = 0;
        reads_seen = 0;
        cycle = 0;
        if (!$value$plusargs("trace=%s", path)) begin
            $display("no +trace= given");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("cannot open the trace");
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        // reset as the Verilator testbench applies it before its first traced cycle
        {rst, hold, in_valid, in_word, cfg_frames, cfg_long, cfg_sk_lo, cfg_sk_hi, cfg_sk_lo0, cfg_sk_hi0,
         cfg_power_h, cfg_power_v, cfg_science_ctrl, cfg_loaded, tc_value, tc_link, tc_valid, rd_req, rd_space, rd_index,
         rd_addr, inject_valid, inject_stokes, inject_store, inject_bank, inject_index, inject_addr,
         inject_mask} = 0;
        rst = 1'b1;
        repeat (10) @(negedge clk);

        while (!$feof(fd)) begin
            fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                             rst, hold, in_valid, in_word, cfg_frames, cfg_long, cfg_sk_lo, cfg_sk_hi,
                             cfg_sk_lo0, cfg_sk_hi0, cfg_power_h, cfg_power_v, cfg_science_ctrl, cfg_loaded, tc_value,
                             tc_link, tc_valid, rd_req, rd_space, rd_index, rd_addr, inject_valid,
                             inject_stokes, inject_store, inject_bank, inject_index, inject_addr,
                             inject_mask);
            fields = fields + $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                                      e_ready, e_swap, e_iready, e_interval, e_frames, e_icorrupt, e_itap,
                                      e_itc, e_ilink, e_ivalid, e_iflags, e_idiag, e_lready, e_number,
                                      e_lintervals, e_ltc, e_llink, e_lvalid, e_lproducts, e_ack, e_data, e_checked, e_mc, e_mu, e_sc, e_su, e_corrupt,
                                      e_parity, e_tmr, e_icount, e_lcount);
            if (fields == 59) begin
                cycle = cycle + 1;
                #1;
                if (in_ready === e_ready)
                    passed = passed + 1;
                else
                    report("in_ready");
                @(posedge clk);
                #1;
                if (got === expected)
                    passed = passed + 1;
                else
                    report("outputs");
                intervals_seen = intervals_seen + (e_iready ? 1 : 0);
                reads_seen = reads_seen + (e_checked ? 1 : 0);
                @(negedge clk);
            end else if (fields > 0) begin
                $display("FAIL unparsed trace line after cycle %0d", cycle);
                failed = failed + 1;
            end
        end
        $fclose(fd);
        if (cycle < 1000 || intervals_seen == 0 || reads_seen == 0) begin
            $display("FAIL trace too short: %0d cycles, %0d intervals, %0d reads", cycle, intervals_seen, reads_seen);
            failed = failed + 1;
        end
        $display("replayed %0d cycles, %0d intervals ready, %0d reads", cycle, intervals_seen, reads_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
