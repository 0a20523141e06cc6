// Interval sequencer, moment engine, flag and Stokes passes and formatter read port of dsp72.
module dsp72_core (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,

    // SPECTRUM STREAM
    input  wire         in_valid,
    input  wire [89:0]  in_word,           // parity in 89:85
    output wire         in_ready,

    // COMMITTED SETTINGS
    input  wire [9:0]   cfg_frames,
    input  wire [10:0]  cfg_long,
    input  wire [19:0]  cfg_sk_lo,
    input  wire [19:0]  cfg_sk_hi,
    input  wire [19:0]  cfg_sk_lo0,
    input  wire [19:0]  cfg_sk_hi0,
    input  wire [47:0]  cfg_power_h,
    input  wire [47:0]  cfg_power_v,
    input  wire [2:0]   cfg_science_ctrl,  // bit 0 diagnostics, 1 products, 2 flags
    input  wire         cfg_loaded,

    // TIME-CODE TAG
    input  wire [7:0]   tc_value,
    input  wire         tc_link,
    input  wire         tc_valid,

    // FORMATTER PORT
    output wire         bank_swap,
    output wire         interval_ready,
    output wire [31:0]  info_interval,
    output wire [9:0]   info_frames,
    output wire         info_corrupt,
    output wire         info_tap_change,
    output wire [7:0]   info_timecode,
    output wire         info_link,
    output wire         info_timecode_valid,
    output wire         info_flags_enable,
    output wire         info_diag_enable,
    output wire         long_ready,
    output wire [31:0]  long_number,
    output wire [10:0]  long_intervals,
    output wire [7:0]   long_timecode,
    output wire         long_link,
    output wire         long_timecode_valid,
    output wire         long_products_enable,
    input  wire         rd_req,
    input  wire [1:0]   rd_space,
    input  wire [2:0]   rd_index,
    input  wire [10:0]  rd_addr,
    output reg          rd_ack,
    output reg  [63:0]  rd_data,

    // ERROR INJECTION
    input  wire         inject_valid,
    input  wire         inject_stokes,
    input  wire         inject_store,
    input  wire         inject_bank,
    input  wire [2:0]   inject_index,
    input  wire [9:0]   inject_addr,
    input  wire [71:0]  inject_mask,

    // ERRORS AND STATUS
    output wire         moment_corrected,
    output wire         moment_uncorrectable,
    output wire         stokes_corrected,
    output wire         stokes_uncorrectable,
    output wire         corrupt_interval,
    output reg          parity_error,
    output wire         tmr_corrected,
    output wire [31:0]  interval_count,
    output wire [31:0]  long_count
);

    genvar g;

    // INPUT STAGES
    // sa takes the word from the FIFO, s0 holds it for the sequencer decision.
    reg         sa_valid, s0_valid;
    reg  [89:0] sa_word, s0_word;
    wire        s0_take;
    wire        s0_load = !s0_valid || s0_take;

    assign in_ready = !rst && (!sa_valid || s0_load);

    // The words are reset too, because their bins enter the triplicated pipeline, whose
    // copies would otherwise compare unknown values in four-state simulation.
    always @(posedge clk or posedge rst)
        if (rst) begin
            sa_valid <= 1'b0;
            s0_valid <= 1'b0;
            sa_word  <= 90'd0;
            s0_word  <= 90'd0;
        end else begin
            if (in_ready) begin
                sa_valid <= in_valid;
                sa_word  <= in_word;
            end
            if (s0_load) begin
                s0_valid <= sa_valid;
                s0_word  <= sa_word;
            end
        end

    wire        s0_frame_start = s0_word[84];
    wire        s0_corrupt     = s0_word[83];
    wire        s0_tap_change  = s0_word[82];
    wire [9:0]  s0_bin         = s0_word[81:72];

    // SPECTRUM PARITY
    // The word is checked as it leaves s0, so an upset in the FIFO, sa or s0 is found.
    // The mark of an issued word lands one cycle later on the bank of its operation.
    wire [4:0] s0_parity;
    reg        s1_parity_bad;

    dsp72_spectrum_parity u_parity (.word(s0_word[84:0]), .parity(s0_parity));

    wire s0_parity_bad = s0_parity != s0_word[89:85];

    always @(posedge clk)
        s1_parity_bad <= s0_parity_bad;

    always @(posedge clk or posedge rst)
        if (rst)
            parity_error <= 1'b0;
        else
            parity_error <= s0_take && s0_parity_bad;

    // BANK RECORDS
    // set: science_ctrl, power_v, power_h, sk_hi0, sk_lo0, sk_hi, sk_lo, frames
    // tag: long last, long first, long length, long time-code, long number, time-code, interval number
    localparam SET_W = 189;
    localparam TAG_W = 97;
    localparam REC_W = SET_W + TAG_W;

    wire [SET_W-1:0] set_record0, set_record1;
    wire [TAG_W-1:0] tag_record0, tag_record1;

    // SEQUENCER STATE, TRIPLICATED
    localparam SEQ_W = 173;

    wire [SEQ_W-1:0] seq_q, seq_d;
    wire        running, active_bank, frames_done, frame_zero, long_restart;
    wire [9:0]  frame_count;
    wire [9:0]  interval_frames;          // M of the interval in progress
    wire [10:0] long_position, long_length;
    wire        long_at_end;              // position + 1 reaches the length
    wire        long_near_end;            // position + 2 reaches the length
    wire [31:0] long_id;
    wire [9:0]  long_tag;                 // time-code at the long-integration start
    wire [1:0]  mark_corrupt, mark_tap;
    wire        record_write, record_bank;
    wire [9:0]  frame_words;              // words taken in the frame, modulo 1,024
    wire        frame_full;               // the frame has had its 1,024 words

    assign {frame_full, frame_words, bank_swap, record_bank, record_write, mark_tap, mark_corrupt,
            long_count, interval_count, long_tag, long_id, long_near_end, long_at_end, long_length,
            long_position, long_restart, frame_zero, frames_done, interval_frames, frame_count, active_bank, running} = seq_q;

    // STANDBY RECORD VIEW
    // The passes see the standby record and marks through registers reloaded from the
    // votes on every edge, to keep the voters off the pass data paths. The view lags by
    // one cycle, and it only changes at a swap, long before a pass starts.
    wire             standby_bank = ~active_bank;
    reg  [SET_W-1:0] standby_set;
    reg  [TAG_W-1:0] standby_tag;
    reg              standby_corrupt, standby_tap;

    always @(posedge clk) begin
        standby_set     <= active_bank ? set_record0 : set_record1;
        standby_tag     <= active_bank ? tag_record0 : tag_record1;
        standby_corrupt <= mark_corrupt[standby_bank];
        standby_tap     <= mark_tap[standby_bank];
    end

    wire [9:0]  standby_frames = standby_set[9:0];
    wire [19:0] standby_sk_lo  = standby_set[29:10];
    wire [19:0] standby_sk_hi  = standby_set[49:30];
    wire [19:0] standby_sk_lo0 = standby_set[69:50];
    wire [19:0] standby_sk_hi0 = standby_set[89:70];
    wire [47:0] standby_pow_h  = standby_set[137:90];
    wire [47:0] standby_pow_v  = standby_set[185:138];
    wire [2:0]  standby_science = standby_set[188:186];
    wire        standby_first  = standby_tag[95];
    wire        standby_last   = standby_tag[96];

    // MOMENT PIPELINE CONTROL, TRIPLICATED
    // Stage k holds an operation k cycles after issue. Stage 3 reads, stage 9 writes.
    localparam ENGINE_W = 117;

    wire [ENGINE_W-1:0] engine_q;
    wire [9:1]  e_valid, e_bank;
    wire [8:1]  e_first;
    wire [89:0] e_bin;                    // stage k in bits 10k-1 to 10k-10
    wire        sb_bank1;                 // bank of the standby read in stage 1
    wire        engine_corrected;

    assign {sb_bank1, e_bin, e_first, e_bank, e_valid} = engine_q;

    // SEQUENCER
    wire        guard_stall;

    // With no interval running, a start passes over frames whose first word carries the
    // corrupt mark, up to seven of them, so the filter bank's fill frames after a hold
    // start no interval. frame_count, idle while nothing runs, counts the frames passed.
    wire start_clean    = !s0_corrupt || &frame_count[2:0];
    wire interval_end   = running && s0_frame_start && frames_done;
    wire interval_start = s0_frame_start && cfg_loaded && ((!running && start_clean) || interval_end);
    wire word_continues = running && !interval_end;
    wire frame_cut      = s0_frame_start && !frame_full;
    wire frame_over     = !s0_frame_start && frame_full;
    wire word_marks     = interval_start || word_continues;
    wire issue_valid    = s0_valid && !hold && (interval_start || (word_continues && !frame_over));
    wire issue_bank     = interval_end ? ~active_bank : active_bank;
    wire issue_first    = interval_start || (frame_zero && !(s0_frame_start && frame_full));
    wire issue          = issue_valid && !guard_stall;
    wire seq_step       = s0_valid && !hold && !guard_stall;

    assign s0_take = s0_valid && (hold || !guard_stall);

    wire        long_new   = long_restart || long_at_end;
    wire [10:0] start_pos  = long_new ? 11'd0 : long_position + 11'd1;
    wire [10:0] start_len  = long_new ? cfg_long : long_length;
    wire [31:0] start_id   = long_new ? long_count : long_id;
    wire [9:0]  start_ltag = long_new ? {tc_valid, tc_link, tc_value} : long_tag;
    wire        start_last = long_new ? cfg_long <= 11'd1 : long_near_end;
    wire [11:0] pos_plus3  = {1'b0, long_position} + 12'd3;
    wire        start_near = long_new ? cfg_long <= 11'd2 : pos_plus3 >= {1'b0, long_length};

    wire [SET_W-1:0] start_set = {cfg_science_ctrl, cfg_power_v, cfg_power_h, cfg_sk_hi0, cfg_sk_lo0,
                                  cfg_sk_hi, cfg_sk_lo, cfg_frames};
    wire [TAG_W-1:0] start_tag = {start_last, long_new, start_len, start_ltag, start_id,
                                  tc_valid, tc_link, tc_value, interval_count};

    wire record_start = seq_step && interval_start;

    reg         n_running, n_active_bank, n_frames_done, n_frame_zero, n_long_restart;
    reg  [9:0]  n_frame_count, n_interval_frames;
    reg  [10:0] n_long_position, n_long_length;
    reg         n_long_at_end, n_long_near_end;
    reg  [31:0] n_long_id, n_interval_count, n_long_count;
    reg  [9:0]  n_long_tag;
    reg  [1:0]  n_mark_corrupt, n_mark_tap;
    reg         n_bank_swap;
    reg  [9:0]  n_frame_words;
    reg         n_frame_full;

    always @(*) begin
        n_running         = running;
        n_active_bank     = active_bank;
        n_frame_count     = frame_count;
        n_interval_frames = interval_frames;
        n_frames_done     = frames_done;
        n_frame_zero      = frame_zero;
        n_long_restart    = long_restart;
        n_long_position   = long_position;
        n_long_length     = long_length;
        n_long_at_end     = long_at_end;
        n_long_near_end   = long_near_end;
        n_long_id         = long_id;
        n_long_tag        = long_tag;
        n_interval_count  = interval_count;
        n_long_count      = long_count;
        n_mark_corrupt    = mark_corrupt;
        n_mark_tap        = mark_tap;
        n_bank_swap       = 1'b0;
        n_frame_words     = frame_words;
        n_frame_full      = frame_full;

        if (hold) begin
            n_running      = 1'b0;
            n_long_restart = 1'b1;
            n_frame_count  = 10'd0;
        end else if (seq_step) begin
            if (interval_end) begin
                n_bank_swap   = 1'b1;
                n_active_bank = ~active_bank;
                if (!cfg_loaded) begin
                    n_running      = 1'b0;
                    n_long_restart = 1'b1;
                    n_frame_count  = 10'd0;
                end
            end
            if (interval_start) begin
                n_running         = 1'b1;
                n_frame_words     = 10'd1;
                n_frame_full      = 1'b0;
                n_frame_count     = 10'd1;
                n_interval_frames = cfg_frames;
                n_frames_done     = cfg_frames <= 10'd1;
                n_frame_zero      = 1'b1;
                n_interval_count  = interval_count + 32'd1;
                n_long_restart    = 1'b0;
                n_long_position   = start_pos;
                n_long_length     = start_len;
                n_long_at_end     = start_last;
                n_long_near_end   = start_near;
                n_long_id         = start_id;
                n_long_tag        = start_ltag;
                if (long_new)
                    n_long_count = long_count + 32'd1;
            end else if (word_continues && s0_frame_start) begin
                n_frame_count = frame_count + 10'd1;
                n_frames_done = frame_count + 10'd1 >= interval_frames;
                n_frame_zero  = frame_zero && !frame_full;
                n_frame_words = 10'd1;
                n_frame_full  = 1'b0;
            end else if (word_continues && !frame_full) begin
                n_frame_words = frame_words + 10'd1;
                n_frame_full  = frame_words == 10'd1023;
            end else if (!running && s0_frame_start && cfg_loaded) begin
                n_frame_count = frame_count + 10'd1;
            end
        end

        // Interval marks are the OR over every word the interval takes. A frame cut short
        // or running past 1,024 words marks the interval of its own frame start, so the
        // frame start that ends an interval marks the retiring bank for a cut last frame.
        if (seq_step && interval_end && frame_cut)
            n_mark_corrupt[active_bank] = 1'b1;
        if (seq_step && word_marks) begin
            n_mark_corrupt[issue_bank] = s0_corrupt | (word_continues && (frame_cut || frame_over)) |
                                         (mark_corrupt[issue_bank] & !interval_start);
            n_mark_tap[issue_bank]     = s0_tap_change | (mark_tap[issue_bank] & !interval_start);
        end
        if (e_valid[1] && s1_parity_bad)
            n_mark_corrupt[e_bank[1]] = 1'b1;
    end

    assign seq_d = {n_frame_full, n_frame_words, n_bank_swap, issue_bank, record_start, n_mark_tap,
                    n_mark_corrupt, n_long_count, n_interval_count, n_long_tag, n_long_id, n_long_near_end, n_long_at_end,
                    n_long_length, n_long_position, n_long_restart, n_frame_zero, n_frames_done,
                    n_interval_frames, n_frame_count, n_active_bank, n_running};

    wire seq_corrected;

    tmr_group #(.WIDTH(SEQ_W), .INIT({{(SEQ_W-25){1'b0}}, 1'b1, 24'd0})) u_sequencer (
        .clk(clk), .rst(rst), .load(1'b1), .d(seq_d), .q(seq_q), .corrected(seq_corrected));

    // RECORD WRITE
    // Records are written two cycles after the start from single-copy staging registers:
    // the sequencer's vote gives the write one cycle after the start, and each record copy
    // registers the load itself (LOAD_STAGE), because a record is 286 bits wide and its
    // copies lie apart. The record of the bank that starts is read only as the standby
    // record after the next swap, which comes at a frame start at least one spectrum word
    // later, and the standby view registers it again, so the two cycles are never seen.
    reg  [SET_W-1:0] record_set, record_set_held;
    reg  [TAG_W-1:0] record_tag, record_tag_held;
    wire             record0_corrected, record1_corrected;

    always @(posedge clk) begin
        record_set      <= start_set;
        record_tag      <= start_tag;
        record_set_held <= record_set;
        record_tag_held <= record_tag;
    end

    tmr_group #(.WIDTH(REC_W), .INIT({REC_W{1'b0}}), .HOLD(1), .LOAD_STAGE(1)) u_record0 (
        .clk(clk), .rst(rst), .load(record_write && !record_bank), .d({record_tag_held, record_set_held}),
        .q({tag_record0, set_record0}), .corrected(record0_corrected));

    tmr_group #(.WIDTH(REC_W), .INIT({REC_W{1'b0}}), .HOLD(1), .LOAD_STAGE(1)) u_record1 (
        .clk(clk), .rst(rst), .load(record_write && record_bank), .d({record_tag_held, record_set_held}),
        .q({tag_record1, set_record1}), .corrected(record1_corrected));

    tmr_group #(.WIDTH(ENGINE_W), .INIT({ENGINE_W{1'b0}})) u_engine_pipe (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({standby_bank, e_bin[79:0], s0_bin, e_first[7:1], issue_first, e_bank[8:1], issue_bank,
            e_valid[8:1], issue}),
        .q(engine_q), .corrected(engine_corrected));

    wire [9:0] e_bin3 = e_bin[29:20];
    wire [9:0] e_bin8 = e_bin[79:70];
    wire [9:0] e_bin9 = e_bin[89:80];

    // A word waits in s0 while an operation on its bin sits in stages 1 to 6, because
    // that one writes at or after the cycle of the new read. Bank, first-frame bit and
    // whether the word in s0 issues or is dropped are not looked at, which keeps the stall
    // off the sequencer decision and only adds stalls that a well-formed stream never meets. The matches are found while the word is in
    // sa and shift while it waits in s0, since nothing issues then. Their OR is
    // registered too, and a match in stage 6 lives only there.
    reg  [5:1] guard_match;
    reg        guard_any;
    wire [9:0] sa_bin = sa_word[81:72];
    wire [6:1] guard_found = {e_valid[5] && e_bin[49:40] == sa_bin, e_valid[4] && e_bin[39:30] == sa_bin,
                              e_valid[3] && e_bin[29:20] == sa_bin, e_valid[2] && e_bin[19:10] == sa_bin,
                              e_valid[1] && e_bin[9:0] == sa_bin, s0_valid && s0_bin == sa_bin};

    always @(posedge clk)
        if (s0_load) begin
            guard_match <= guard_found[5:1];
            guard_any   <= |guard_found;
        end else begin
            guard_match <= {guard_match[4:1], 1'b0};
            guard_any   <= |guard_match;
        end

    assign guard_stall = s0_valid && guard_any;

    wire retired_busy = |(e_valid & (active_bank ? ~e_bank : e_bank));

    // MOMENT TERMS
    reg signed [17:0] t1_hr, t1_hi, t1_vr, t1_vi;
    reg signed [35:0] t2_hr2, t2_hi2, t2_vr2, t2_vi2, t2_rr, t2_ii, t2_ir, t2_ri;
    reg        [35:0] t3_ph, t3_pv;
    reg signed [36:0] t3_cre, t3_cim;
    reg        [26:0] t4_qh, t4_qv;
    reg        [35:0] t4_ph, t4_pv, t5_ph, t5_pv, t6_ph, t6_pv, t7_ph, t7_pv;
    reg signed [36:0] t4_cre, t4_cim, t5_cre, t5_cim, t6_cre, t6_cim, t7_cre, t7_cim;
    reg        [35:0] t5_hll, t5_vll;
    reg        [26:0] t5_hlh, t5_vlh;
    reg        [17:0] t5_hhh, t5_vhh;
    reg        [53:0] t6_sh, t6_sv, t7_sh, t7_sv;

    wire [36:0] round_h = {1'b0, t3_ph} + 37'd8;
    wire [36:0] round_v = {1'b0, t3_pv} + 37'd8;

    always @(posedge clk) begin
        t1_hr  <= s0_word[71:54];
        t1_hi  <= s0_word[53:36];
        t1_vr  <= s0_word[35:18];
        t1_vi  <= s0_word[17:0];

        t2_hr2 <= t1_hr * t1_hr;
        t2_hi2 <= t1_hi * t1_hi;
        t2_vr2 <= t1_vr * t1_vr;
        t2_vi2 <= t1_vi * t1_vi;
        t2_rr  <= t1_hr * t1_vr;
        t2_ii  <= t1_hi * t1_vi;
        t2_ir  <= t1_hi * t1_vr;
        t2_ri  <= t1_hr * t1_vi;

        t3_ph  <= t2_hr2[35:0] + t2_hi2[35:0];
        t3_pv  <= t2_vr2[35:0] + t2_vi2[35:0];
        t3_cre <= {t2_rr[35], t2_rr} + {t2_ii[35], t2_ii};
        t3_cim <= {t2_ir[35], t2_ir} - {t2_ri[35], t2_ri};

        t4_qh  <= (|round_h[36:31]) ? 27'h7FFFFFF : round_h[30:4];
        t4_qv  <= (|round_v[36:31]) ? 27'h7FFFFFF : round_v[30:4];
        t4_ph  <= t3_ph;
        t4_pv  <= t3_pv;
        t4_cre <= t3_cre;
        t4_cim <= t3_cim;

        t5_hll <= t4_qh[17:0] * t4_qh[17:0];
        t5_hlh <= t4_qh[17:0] * t4_qh[26:18];
        t5_hhh <= t4_qh[26:18] * t4_qh[26:18];
        t5_vll <= t4_qv[17:0] * t4_qv[17:0];
        t5_vlh <= t4_qv[17:0] * t4_qv[26:18];
        t5_vhh <= t4_qv[26:18] * t4_qv[26:18];
        t5_ph  <= t4_ph;
        t5_pv  <= t4_pv;
        t5_cre <= t4_cre;
        t5_cim <= t4_cim;

        t6_sh  <= {t5_hhh, t5_hll} + {8'd0, t5_hlh, 19'd0};
        t6_sv  <= {t5_vhh, t5_vll} + {8'd0, t5_vlh, 19'd0};
        t6_ph  <= t5_ph;
        t6_pv  <= t5_pv;
        t6_cre <= t5_cre;
        t6_cim <= t5_cim;

        t7_sh  <= t6_sh;
        t7_sv  <= t6_sv;
        t7_ph  <= t6_ph;
        t7_pv  <= t6_pv;
        t7_cre <= t6_cre;
        t7_cim <= t6_cim;
    end

    wire [383:0] e_term = {{27{t7_cim[36]}}, t7_cim, {27{t7_cre[36]}}, t7_cre,
                           10'd0, t7_sv, 10'd0, t7_sh, 28'd0, t7_pv, 28'd0, t7_ph};

    // ERROR INJECTION
    // One armed word each for the moment banks, the Stokes banks and the flag pass stores.
    reg         arm_m, arm_s, arm_p, arm_m_bank, arm_s_bank, arm_p_bank;
    reg  [2:0]  arm_m_index, arm_s_index;
    reg  [1:0]  arm_p_index;
    reg  [9:0]  arm_m_addr, arm_s_addr, arm_p_addr;
    reg  [71:0] arm_m_mask, arm_s_mask, arm_p_mask;
    wire        fire_m, fire_s, fire_p;
    wire        inject_m = inject_valid && !inject_store && !inject_stokes;
    wire        inject_s = inject_valid && !inject_store &&  inject_stokes;
    wire        inject_p = inject_valid &&  inject_store;

    always @(posedge clk or posedge rst)
        if (rst) begin
            arm_m <= 1'b0;
            arm_s <= 1'b0;
            arm_p <= 1'b0;
        end else begin
            if (inject_m)
                arm_m <= 1'b1;
            else if (fire_m)
                arm_m <= 1'b0;
            if (inject_s)
                arm_s <= 1'b1;
            else if (fire_s)
                arm_s <= 1'b0;
            if (inject_p)
                arm_p <= 1'b1;
            else if (fire_p)
                arm_p <= 1'b0;
        end

    always @(posedge clk) begin
        if (inject_m) begin
            arm_m_bank  <= inject_bank;
            arm_m_index <= inject_index;
            arm_m_addr  <= inject_addr;
            arm_m_mask  <= inject_mask;
        end
        if (inject_s) begin
            arm_s_bank  <= inject_bank;
            arm_s_index <= inject_index;
            arm_s_addr  <= inject_addr;
            arm_s_mask  <= inject_mask;
        end
        if (inject_p) begin
            arm_p_bank  <= inject_bank;
            arm_p_index <= inject_index[1:0];
            arm_p_addr  <= inject_addr;
            arm_p_mask  <= inject_mask;
        end
    end

    // PASS STATE, TRIPLICATED
    localparam PASS_W = 70;

    wire [PASS_W-1:0] pass_q, pass_d;
    wire        fp_pending, fp_run, fp_done;
    wire        fp_step5;                 // fp_phase is 5
    wire        fp_write;                 // step 0 with a bin to write
    wire        fp_last;                  // that bin is 1023
    wire        fp_issue;                 // step 0 of a period with a bin left
    wire [2:0]  fp_phase;
    wire [10:0] fp_bin, sp_bin, sw_bin;
    wire        sp_run, sw_run, stokes_active, long_swap;
    wire [19:0] sweep_timer;
    wire        pass_corrected;

    assign {fp_step5, fp_last, fp_write, long_ready, corrupt_interval, interval_ready, long_swap, stokes_active, sweep_timer,
            sw_bin, sw_run, sp_bin, sp_run, fp_done, fp_bin, fp_phase, fp_issue, fp_run, fp_pending} = pass_q;

    // READ ARBITRATION
    // The flag pass owns the standby moment port in step 0 of its period. Otherwise the
    // formatter wins every port, ahead of the Stokes pass and the sweep.
    reg         fq_valid;
    reg  [1:0]  fq_space;
    reg  [2:0]  fq_index;
    reg  [9:0]  fq_addr;
    reg  [4:1]  f_valid;
    reg  [7:0]  f_space;                  // stages 1 to 4
    reg  [11:0] f_index;

    wire fq_go      = fq_valid && !(fq_space == 2'd2 && fp_issue);
    wire fq_moment  = fq_valid && fq_space == 2'd2 && !fp_issue;
    wire fq_stokes  = fq_valid && fq_space == 2'd3;
    wire sp_issue   = sp_run && !sp_bin[10] && !(fq_valid && fq_space != 2'd3);
    wire sw_issue   = sw_run && !sw_bin[10] && !fq_stokes && !long_swap;

    wire [9:0] sb_addr  = fp_issue ? fp_bin[9:0] : fq_moment ? fq_addr : sp_bin[9:0];
    wire [4:0] fl_addr  = (fq_valid && fq_space == 2'd0) ? fq_addr[4:0] : sp_bin[9:5];
    wire [3:0] cr_addr  = (fq_valid && fq_space == 2'd1) ? fq_addr[3:0] : sp_bin[9:6];
    wire [9:0] sts_addr = fq_stokes ? fq_addr : sw_bin[9:0];
    wire       rd_take  = rd_req && !fq_valid && f_valid == 4'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fq_valid <= 1'b0;
            f_valid  <= 4'd0;
        end else begin
            if (fq_go)
                fq_valid <= 1'b0;
            else if (rd_take)
                fq_valid <= 1'b1;
            f_valid <= {f_valid[3:1], fq_go};
        end

    always @(posedge clk) begin
        if (rd_take) begin
            fq_space <= rd_space;
            fq_index <= rd_index;
            fq_addr  <= rd_addr[9:0];
        end
        f_space <= {f_space[5:0], fq_space};
        f_index <= {f_index[8:0], fq_index};
    end

    // MOMENT BANKS
    reg  [431:0] e_raw, sb_raw;
    reg  [383:0] e_dec, sb_dec;
    reg  [5:0]   e_dec_corr, e_dec_unc, sb_corr, sb_unc;
    reg  [383:0] e_sum;
    reg  [431:0] e_code;
    reg          e8_unc;
    reg  [2:0]   e8_corr_n, e8_unc_n;
    wire [5:0]   inject_hit_m;

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_moment
            wire [71:0] q0, q1;
            wire [63:0] e_data, s_data;
            wire        e_c, e_u, s_c, s_u;
            wire [71:0] e_enc;
            wire        rd_engine0 = e_valid[3] && !e_first[3] && !e_bank[3];
            wire        rd_engine1 = e_valid[3] && !e_first[3] &&  e_bank[3];
            wire        we0 = e_valid[9] && !e_bank[9];
            wire        we1 = e_valid[9] &&  e_bank[9];

            assign inject_hit_m[g] = arm_m && e_valid[8] && arm_m_bank == e_bank[8] &&
                                     arm_m_index == g && arm_m_addr == e_bin8;

            dsp72_ram #(.WIDTH(72), .ADDR(10)) u_bank0 (
                .clk(clk), .we(we0), .waddr(e_bin9), .wdata(e_code[72*g +: 72]),
                .re(1'b1), .raddr(rd_engine0 ? e_bin3 : sb_addr), .rdata(q0));

            dsp72_ram #(.WIDTH(72), .ADDR(10)) u_bank1 (
                .clk(clk), .we(we1), .waddr(e_bin9), .wdata(e_code[72*g +: 72]),
                .re(1'b1), .raddr(rd_engine1 ? e_bin3 : sb_addr), .rdata(q1));

            dsp72_secded_dec #(.DATA(64), .CHECK(7)) u_engine_dec (
                .clk(clk), .code(e_raw[72*g +: 72]), .data(e_data), .corrected(e_c), .uncorrectable(e_u));

            dsp72_secded_dec #(.DATA(64), .CHECK(7)) u_standby_dec (
                .clk(clk), .code(sb_raw[72*g +: 72]), .data(s_data), .corrected(s_c), .uncorrectable(s_u));

            secded_enc #(.DATA(64), .CHECK(7)) u_engine_enc (
                .data(e_sum[64*g +: 64]), .code(e_enc));

            always @(posedge clk) begin
                e_raw[72*g +: 72]  <= e_bank[4] ? q1 : q0;
                sb_raw[72*g +: 72] <= sb_bank1 ? q1 : q0;
                e_dec[64*g +: 64]  <= e_data;
                e_dec_corr[g]      <= e_c;
                e_dec_unc[g]       <= e_u;
                sb_dec[64*g +: 64] <= s_data;
                sb_corr[g]         <= s_c;
                sb_unc[g]          <= s_u;
                e_sum[64*g +: 64]  <= e_first[7] ? e_term[64*g +: 64]
                                                 : e_dec[64*g +: 64] + e_term[64*g +: 64];
                e_code[72*g +: 72] <= e_enc ^ (inject_hit_m[g] ? arm_m_mask : 72'd0);
            end
        end
    endgenerate

    function [2:0] count6;
        input [5:0] bits;
        begin
            count6 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} +
                     {2'd0, bits[3]} + {2'd0, bits[4]} + {2'd0, bits[5]};
        end
    endfunction

    always @(posedge clk) begin
        e8_unc    <= !e_first[7] && (|e_dec_unc);
        e8_corr_n <= (e_valid[7] && !e_first[7]) ? count6(e_dec_corr) : 3'd0;
        e8_unc_n  <= (e_valid[7] && !e_first[7]) ? count6(e_dec_unc)  : 3'd0;
    end

    // BIN-CORRUPT MAP OF THE ENGINE
    // Three copies of each bit in one word, voted on read.
    wire [2:0] live_q;
    wire       live_we  = e_valid[8] && (e_first[8] || e8_unc);
    wire       live_hit = arm_p && arm_p_index == 2'd2 && arm_p_bank == e_bank[8] && arm_p_addr == e_bin8;

    dsp72_ram #(.WIDTH(3), .ADDR(11)) u_live_map (
        .clk(clk), .we(live_we), .waddr({e_bank[8], e_bin8}),
        .wdata({3{!e_first[8]}} ^ (live_hit ? arm_p_mask[2:0] : 3'd0)),
        .re(fp_issue), .raddr({standby_bank, fp_bin[9:0]}), .rdata(live_q));

    wire live_corrupt = (live_q[0] & live_q[1]) | (live_q[0] & live_q[2]) | (live_q[1] & live_q[2]);

    // FLAG PASS
    // Bin b is read in step 0 of period b and its decoded words are taken in step 4.
    // Squares run from step 5, a times S1^2 during period b+2, and the flags are
    // shifted in at step 5 of period b+3 and written at step 0 of period b+4.
    wire        fp_read_valid;
    wire [9:0]  fp_read_bin;
    wire [11:0] meta_op, meta_mid, meta_late, meta_final;   // last, valid, bin
    wire        flag_read_corrected, flag_meta_corrected;
    reg  [2:0]  mark_op, mark_mid, mark_late, mark_final;   // corrupt, power h, power v
    reg  [63:0] fp_s1h, fp_s1v, fp_s2h, fp_s2v;
    reg  [63:0] flag_word, corrupt_word;
    wire        fp_low_h, fp_high_h, fp_low_v, fp_high_v;
    wire        sp_busy;

    wire       fp_start     = fp_pending && !fp_run && !sp_busy && !retired_busy;
    wire [2:0] square_step  = fp_phase == 3'd5 ? 3'd0 : fp_phase + 3'd1;
    wire [2:0] product_step = fp_phase == 3'd0 ? 3'd5 : fp_phase - 3'd1;

    wire       final_valid   = meta_final[10];
    wire [9:0] final_bin     = meta_final[9:0];
    wire       fp_write_next = fp_run && final_valid && fp_step5;
    wire       fp_last_next  = fp_write_next && meta_final[11];

    // FLAG PASS CONTROL, TRIPLICATED
    wire        read_step = fp_run && fp_phase == 3'd0;
    wire        meta_step = fp_run && fp_phase == 3'd4;

    tmr_group #(.WIDTH(11), .INIT(11'd0)) u_flag_read (
        .clk(clk), .rst(rst), .load(read_step), .d({fp_issue, fp_bin[9:0]}), .q({fp_read_valid, fp_read_bin}),
        .corrected(flag_read_corrected));

    // The bin metadata and marks are cleared on every edge between passes, not only on
    // the pass start, so that their loads depend on the pass state alone. Nothing reads
    // them outside a pass, and a pass starts with them clear either way.
    tmr_group #(.WIDTH(48), .INIT(48'd0)) u_flag_meta (
        .clk(clk), .rst(rst), .load(!fp_run || meta_step),
        .d(fp_run ? {meta_late, meta_mid, meta_op, fp_read_bin == 10'd1023, fp_read_valid, fp_read_bin} : 48'd0),
        .q({meta_final, meta_late, meta_mid, meta_op}), .corrected(flag_meta_corrected));

    always @(posedge clk) begin
        if (!fp_run) begin
            mark_op    <= 3'd0;
            mark_mid   <= 3'd0;
            mark_late  <= 3'd0;
            mark_final <= 3'd0;
        end else if (meta_step) begin
            mark_op    <= {live_corrupt | (|sb_unc),
                           (|sb_dec[63:48])  || (sb_dec[47:0]  > standby_pow_h),
                           (|sb_dec[127:112]) || (sb_dec[111:64] > standby_pow_v)};
            mark_mid   <= mark_op;
            mark_late  <= mark_mid;
            mark_final <= mark_late;
            fp_s1h     <= sb_dec[63:0];
            fp_s1v     <= sb_dec[127:64];
            fp_s2h     <= sb_dec[191:128];
            fp_s2v     <= sb_dec[255:192];
        end

        if (fp_run && fp_phase == 3'd5) begin
            flag_word    <= {mark_final[0] | fp_low_v | fp_high_v,
                             mark_final[1] | fp_low_h | fp_high_h, flag_word[63:2]};
            corrupt_word <= {mark_final[2], corrupt_word[63:1]};
        end
    end

    wire        mid_bin0   = meta_mid[9:0] == 10'd0;
    wire [15:0] frames_x64 = {standby_frames, 6'd0};

    dsp72_flag_unit u_flag_h (
        .clk(clk), .square_step(square_step), .product_step(product_step),
        .s1(fp_s1h[53:0]), .s2(fp_s2h), .frames_x64(frames_x64),
        .a_lo(mid_bin0 ? standby_sk_lo0 : standby_sk_lo),
        .a_hi(mid_bin0 ? standby_sk_hi0 : standby_sk_hi),
        .low(fp_low_h), .high(fp_high_h));

    dsp72_flag_unit u_flag_v (
        .clk(clk), .square_step(square_step), .product_step(product_step),
        .s1(fp_s1v[53:0]), .s2(fp_s2v), .frames_x64(frames_x64),
        .a_lo(mid_bin0 ? standby_sk_lo0 : standby_sk_lo),
        .a_hi(mid_bin0 ? standby_sk_hi0 : standby_sk_hi),
        .low(fp_low_v), .high(fp_high_v));

    // FLAG BITMAP AND BIN-CORRUPT MAP OF THE STANDBY INTERVAL
    wire [71:0] flag_code, corrupt_code;
    wire [71:0] fl_q, cr_q;
    reg  [71:0] fl_raw, cr_raw;
    reg  [63:0] fl_dec, cr_dec;
    reg         fl_corr, fl_unc, cr_corr, cr_unc;
    wire [63:0] fl_data, cr_data;
    wire        fl_c, fl_u, cr_c, cr_u;
    wire        flag_we     = fp_write && final_bin[4:0] == 5'd31;
    wire        corrupt_we  = fp_write && final_bin[5:0] == 6'd63;
    wire        flag_hit    = arm_p && arm_p_index == 2'd0 && arm_p_addr[4:0] == final_bin[9:5];
    wire        corrupt_hit = arm_p && arm_p_index == 2'd1 && arm_p_addr[3:0] == final_bin[9:6];

    secded_enc #(.DATA(64), .CHECK(7)) u_flag_enc (.data(flag_word), .code(flag_code));
    secded_enc #(.DATA(64), .CHECK(7)) u_corrupt_enc (.data(corrupt_word), .code(corrupt_code));

    dsp72_ram #(.WIDTH(72), .ADDR(5)) u_flag_store (
        .clk(clk), .we(flag_we), .waddr(final_bin[9:5]),
        .wdata(flag_code ^ (flag_hit ? arm_p_mask : 72'd0)), .re(1'b1), .raddr(fl_addr), .rdata(fl_q));

    dsp72_ram #(.WIDTH(72), .ADDR(4)) u_corrupt_store (
        .clk(clk), .we(corrupt_we), .waddr(final_bin[9:6]),
        .wdata(corrupt_code ^ (corrupt_hit ? arm_p_mask : 72'd0)), .re(1'b1), .raddr(cr_addr), .rdata(cr_q));

    assign fire_p = (live_we && live_hit) || (flag_we && flag_hit) || (corrupt_we && corrupt_hit);

    dsp72_secded_dec #(.DATA(64), .CHECK(7)) u_flag_dec (
        .clk(clk), .code(fl_raw), .data(fl_data), .corrected(fl_c), .uncorrectable(fl_u));
    dsp72_secded_dec #(.DATA(64), .CHECK(7)) u_corrupt_dec (
        .clk(clk), .code(cr_raw), .data(cr_data), .corrected(cr_c), .uncorrectable(cr_u));

    always @(posedge clk) begin
        fl_raw  <= fl_q;
        cr_raw  <= cr_q;
        fl_dec  <= fl_data;
        fl_corr <= fl_c;
        fl_unc  <= fl_u;
        cr_dec  <= cr_data;
        cr_corr <= cr_c;
        cr_unc  <= cr_u;
    end

    // STOKES BANKS
    // Active bank: Stokes pass, read in stage 0, write in stage 7.
    // Standby bank: sweep, read in stage 0, write in stage 5, and formatter reads.
    localparam STOKES_W = 139;

    wire [STOKES_W-1:0] stokes_q;
    wire [7:1]   sp_valid;
    wire [69:0]  sp_bins;                 // stage k in bits 10k-1 to 10k-10
    wire [5:1]   sw_valid;
    wire [49:0]  sw_bins;
    wire [5:1]   sw_banks;
    wire         sa_bank1, ss_bank1;
    wire         stokes_pipe_corrected;
    reg  [305:0] sa_raw, ss_raw;          // four 72-bit words and an 18-bit word
    reg  [267:0] sa_dec, ss_dec;          // four 64-bit words and a 12-bit word
    reg  [4:0]   sa_corr, sa_unc, ss_corr, ss_unc;
    reg  [305:0] sp_code, sw_code;
    wire [4:0]   inject_hit_sp, inject_hit_sw;

    wire [9:0] sp_bin6 = sp_bins[59:50];
    wire [9:0] sp_bin7 = sp_bins[69:60];
    wire [9:0] sw_bin4 = sw_bins[39:30];
    wire [9:0] sw_bin5 = sw_bins[49:40];
    reg        sw_hit5;                   // sweep write in stage 5 carries the injection
    wire       sp_we   = sp_valid[7];
    wire       sw_cancel = sw_valid[5] && fq_stokes && fq_addr == sw_bin5;
    wire       sw_we     = sw_valid[5] && !long_swap && !sw_cancel;

    // STOKES PASS AND SWEEP CONTROL, TRIPLICATED
    // A formatter read that cancels a sweep write enters the sweep pipeline in the slot it took
    // from the sweep and writes its own corrected word back five cycles later. Otherwise the
    // error it holds would stay in the word and be counted again by the next sweep pass.
    assign {ss_bank1, sa_bank1, sw_banks, sw_bins, sw_valid, sp_bins, sp_valid} = stokes_q;

    tmr_group #(.WIDTH(STOKES_W), .INIT({STOKES_W{1'b0}})) u_stokes_pipe (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({~stokes_active, stokes_active, sw_banks[4:1], ~stokes_active, sw_bins[39:0], sts_addr,
            long_swap ? 5'd0 : {sw_valid[4:1], sw_issue || sw_cancel}, sp_bins[59:0], sp_bin[9:0], sp_valid[6:1],
            sp_issue}),
        .q(stokes_q), .corrected(stokes_pipe_corrected));

    generate
        for (g = 0; g < 5; g = g + 1) begin : g_stokes
            localparam W  = g < 4 ? 72 : 18;
            localparam D  = g < 4 ? 64 : 12;
            localparam C  = g < 4 ? 7  : 5;
            localparam RO = 72 * g;
            localparam DO = 64 * g;
            wire [W-1:0] q0, q1;
            wire [W-1:0] sp_w  = sp_code[RO +: W];
            wire [W-1:0] sw_w  = sw_code[RO +: W];
            wire         we0   = (sp_we && !stokes_active) || (sw_we && !sw_banks[5]);
            wire         we1   = (sp_we &&  stokes_active) || (sw_we &&  sw_banks[5]);
            wire         sp_to0 = sp_we && !stokes_active;
            wire         sp_to1 = sp_we &&  stokes_active;
            wire [D-1:0] a_data, s_data;
            wire         a_c, a_u, s_c, s_u;

            assign inject_hit_sp[g] = arm_s && sp_valid[6] && arm_s_bank == stokes_active &&
                                      arm_s_index == g && arm_s_addr == sp_bin6;
            assign inject_hit_sw[g] = arm_s && sw_valid[4] && arm_s_bank == sw_banks[4] &&
                                      arm_s_index == g && arm_s_addr == sw_bin4;

            dsp72_ram #(.WIDTH(W), .ADDR(10)) u_bank0 (
                .clk(clk), .we(we0), .waddr(sp_to0 ? sp_bin7 : sw_bin5), .wdata(sp_to0 ? sp_w : sw_w),
                .re(1'b1), .raddr(stokes_active ? sts_addr : sp_bin[9:0]), .rdata(q0));

            dsp72_ram #(.WIDTH(W), .ADDR(10)) u_bank1 (
                .clk(clk), .we(we1), .waddr(sp_to1 ? sp_bin7 : sw_bin5), .wdata(sp_to1 ? sp_w : sw_w),
                .re(1'b1), .raddr(stokes_active ? sp_bin[9:0] : sts_addr), .rdata(q1));

            dsp72_secded_dec #(.DATA(D), .CHECK(C)) u_active_dec (
                .clk(clk), .code(sa_raw[RO +: W]), .data(a_data), .corrected(a_c), .uncorrectable(a_u));

            dsp72_secded_dec #(.DATA(D), .CHECK(C)) u_standby_dec (
                .clk(clk), .code(ss_raw[RO +: W]), .data(s_data), .corrected(s_c), .uncorrectable(s_u));

            always @(posedge clk) begin
                sa_raw[RO +: W] <= sa_bank1 ? q1 : q0;
                ss_raw[RO +: W] <= ss_bank1 ? q1 : q0;
                sa_dec[DO +: D] <= a_data;
                ss_dec[DO +: D] <= s_data;
                sa_corr[g]      <= a_c;
                sa_unc[g]       <= a_u;
                ss_corr[g]      <= s_c;
                ss_unc[g]       <= s_u;
            end
        end
    endgenerate

    // STOKES PASS
    reg  [63:0]  sp5_i, sp5_q, sp5_u, sp5_v;
    reg  [255:0] sp5_old;
    reg  [10:0]  sp5_count;
    reg          sp5_accept, sp5_poison;
    reg          sp5_store_lost;          // flag or corrupt store word uncorrectable
    reg  [255:0] sp6_new;
    reg  [11:0]  sp6_count;

    wire [5:0]  sp_bin4       = sp_bins[35:30];
    wire [1:0]  sp_flags      = fl_dec[{sp_bin4[4:0], 1'b0} +: 2];
    wire        sp_corrupt    = cr_dec[sp_bin4[5:0]];
    wire        sp_moment_unc = sb_unc[0] | sb_unc[1] | sb_unc[4] | sb_unc[5];
    wire        sp_reject     = (|sp_flags) | sp_corrupt | fl_unc | cr_unc | sp_moment_unc |
                                standby_corrupt | standby_tap;
    wire [63:0] sp_s1h = sb_dec[63:0];
    wire [63:0] sp_s1v = sb_dec[127:64];
    wire [63:0] sp_cre = sb_dec[319:256];
    wire [63:0] sp_cim = sb_dec[383:320];
    wire        sp_drained = sp_run && sp_bin[10] && sp_valid == 7'd0;

    assign sp_busy = sp_run;

    always @(posedge clk) begin
        sp5_accept <= !sp_reject;
        sp5_i      <= sp_s1h + sp_s1v;
        sp5_q      <= sp_s1h - sp_s1v;
        sp5_u      <= {sp_cre[62:0], 1'b0};
        sp5_v      <= 64'd0 - {sp_cim[62:0], 1'b0};
        sp5_old    <= sa_dec[255:0];
        sp5_count  <= sa_dec[266:256];
        sp5_poison <= sa_dec[267] | (|sa_unc);
        sp5_store_lost <= fl_unc | cr_unc;

        sp6_new[63:0]    <= (standby_first ? 64'd0 : sp5_old[63:0])    + (sp5_accept ? sp5_i : 64'd0);
        sp6_new[127:64]  <= (standby_first ? 64'd0 : sp5_old[127:64])  + (sp5_accept ? sp5_q : 64'd0);
        sp6_new[191:128] <= (standby_first ? 64'd0 : sp5_old[191:128]) + (sp5_accept ? sp5_u : 64'd0);
        sp6_new[255:192] <= (standby_first ? 64'd0 : sp5_old[255:192]) + (sp5_accept ? sp5_v : 64'd0);
        sp6_count[10:0]  <= (standby_first ? 11'd0 : sp5_count) + {10'd0, sp5_accept};
        sp6_count[11]    <= (!standby_first && sp5_poison) || sp5_store_lost;
    end

    wire [305:0] sp_enc;
    wire [305:0] sw_enc;
    wire [11:0]  sw_count = {ss_dec[267] | (|ss_unc), ss_dec[266:256]};

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_stokes_enc
            secded_enc #(.DATA(64), .CHECK(7)) u_sp_enc (.data(sp6_new[64*g +: 64]), .code(sp_enc[72*g +: 72]));
            secded_enc #(.DATA(64), .CHECK(7)) u_sw_enc (.data(ss_dec[64*g +: 64]), .code(sw_enc[72*g +: 72]));
        end
    endgenerate

    secded_enc #(.DATA(12), .CHECK(5)) u_sp_count_enc (.data(sp6_count), .code(sp_enc[305:288]));
    secded_enc #(.DATA(12), .CHECK(5)) u_sw_count_enc (.data(sw_count), .code(sw_enc[305:288]));

    wire [305:0] inject_sp = {inject_hit_sp[4] ? arm_s_mask[17:0] : 18'd0,
                              inject_hit_sp[3] ? arm_s_mask : 72'd0, inject_hit_sp[2] ? arm_s_mask : 72'd0,
                              inject_hit_sp[1] ? arm_s_mask : 72'd0, inject_hit_sp[0] ? arm_s_mask : 72'd0};
    wire [305:0] inject_sw = {inject_hit_sw[4] ? arm_s_mask[17:0] : 18'd0,
                              inject_hit_sw[3] ? arm_s_mask : 72'd0, inject_hit_sw[2] ? arm_s_mask : 72'd0,
                              inject_hit_sw[1] ? arm_s_mask : 72'd0, inject_hit_sw[0] ? arm_s_mask : 72'd0};

    always @(posedge clk) begin
        sp_code <= sp_enc ^ inject_sp;
        sw_code <= sw_enc ^ inject_sw;
        sw_hit5 <= |inject_hit_sw;
    end

    // STANDBY STOKES SWEEP
    // The long-integration swap cancels every sweep operation in flight, including a
    // write in the swap cycle itself, and restarts the sweep on the new standby bank.
    // Any other start is ignored while a sweep runs, because a restart could read a
    // word in the cycle in which the older operation on it writes.
    wire sweep_event   = record_write || long_swap || (&sweep_timer);
    wire sweep_trigger = long_swap || (sweep_event && !sw_run);

    // A sweep write cancelled in stage 5 leaves the injection armed for the next write
    assign fire_m = |inject_hit_m;
    assign fire_s = (|inject_hit_sp) || (sw_hit5 && sw_we);

    // PASS STATE UPDATE
    reg         n_fp_pending, n_fp_run, n_fp_done, n_fp_issue;
    reg  [2:0]  n_fp_phase;
    reg  [10:0] n_fp_bin, n_sp_bin, n_sw_bin;
    reg         n_sp_run, n_sw_run, n_stokes_active, n_long_swap;
    reg  [19:0] n_sweep_timer;

    always @(*) begin
        n_fp_pending    = fp_pending;
        n_fp_run        = fp_run;
        n_fp_done       = 1'b0;
        n_fp_issue      = fp_issue;
        n_fp_phase      = fp_phase;
        n_fp_bin        = fp_bin;
        n_sp_run        = sp_run;
        n_sp_bin        = sp_bin;
        n_sw_run        = sw_run;
        n_sw_bin        = sw_bin;
        n_stokes_active = stokes_active;
        n_long_swap     = sp_drained && standby_last;
        n_sweep_timer   = sweep_event ? 20'd0 : sweep_timer + 20'd1;

        // flag pass
        if (bank_swap)
            n_fp_pending = 1'b1;
        else if (fp_start)
            n_fp_pending = 1'b0;

        if (fp_start) begin
            n_fp_run   = 1'b1;
            n_fp_issue = 1'b1;
            n_fp_phase = 3'd0;
            n_fp_bin   = 11'd0;
        end else if (fp_run) begin
            n_fp_phase = fp_phase == 3'd5 ? 3'd0 : fp_phase + 3'd1;
            n_fp_issue = fp_phase == 3'd5 && !fp_bin[10];
            if (fp_issue)
                n_fp_bin = fp_bin + 11'd1;
            if (fp_last) begin
                n_fp_run  = 1'b0;
                n_fp_done = 1'b1;
            end
        end

        // Stokes pass
        if (fp_done) begin
            n_sp_run = 1'b1;
            n_sp_bin = 11'd0;
        end else begin
            if (sp_issue)
                n_sp_bin = sp_bin + 11'd1;
            if (sp_drained)
                n_sp_run = 1'b0;
        end

        // sweep
        if (sweep_trigger) begin
            n_sw_run = 1'b1;
            n_sw_bin = 11'd0;
        end else if (sw_issue) begin
            n_sw_bin = sw_bin + 11'd1;
            if (sw_bin == 11'd1023)
                n_sw_run = 1'b0;
        end
        if (long_swap)
            n_stokes_active = ~stokes_active;
    end

    assign pass_d = {n_fp_phase == 3'd5, fp_last_next, fp_write_next, long_swap, fp_done && standby_corrupt, fp_done, n_long_swap,
                     n_stokes_active, n_sweep_timer, n_sw_bin, n_sw_run, n_sp_bin, n_sp_run, n_fp_done,
                     n_fp_bin, n_fp_phase, n_fp_issue, n_fp_run, n_fp_pending};

    tmr_group #(.WIDTH(PASS_W), .INIT({PASS_W{1'b0}})) u_passes (
        .clk(clk), .rst(rst), .load(1'b1), .d(pass_d), .q(pass_q), .corrected(pass_corrected));

    // INTERVAL AND LONG-INTEGRATION INFORMATION, TRIPLICATED
    // The stream enables are those of the interval's own record, and the products
    // take those of the last interval of the long integration.
    localparam INFO_W = 110;

    wire [INFO_W-1:0] info_q;
    wire              info_corrected;

    assign {long_products_enable, long_timecode_valid, long_link, long_timecode, long_intervals, long_number,
            info_flags_enable, info_diag_enable, info_timecode_valid, info_link, info_timecode,
            info_tap_change, info_corrupt, info_frames, info_interval} = info_q;

    wire [55:0] info_next = fp_done ? {standby_science[2], standby_science[0],
                                       standby_tag[41], standby_tag[40], standby_tag[39:32],
                                       standby_tap, standby_corrupt,
                                       standby_frames, standby_tag[31:0]}
                                    : info_q[55:0];
    wire [53:0] long_next = long_swap ? {standby_science[1],
                                         standby_tag[83], standby_tag[82], standby_tag[81:74],
                                         standby_tag[94:84], standby_tag[73:42]}
                                      : info_q[109:56];

    tmr_group #(.WIDTH(INFO_W), .INIT({INFO_W{1'b0}})) u_info (
        .clk(clk), .rst(rst), .load(fp_done || long_swap), .d({long_next, info_next}),
        .q(info_q), .corrected(info_corrected));

    assign tmr_corrected = seq_corrected | record0_corrected | record1_corrected | pass_corrected |
                           info_corrected | engine_corrected | stokes_pipe_corrected | flag_read_corrected |
                           flag_meta_corrected;

    // FORMATTER READ DATA
    wire [1:0]  f4_space = f_space[7:6];
    wire [2:0]  f4_index = f_index[11:9];
    reg  [63:0] f_moment, f_stokes;

    always @(*) begin
        case (f4_index)
            3'd0:    f_moment = sb_dec[63:0];
            3'd1:    f_moment = sb_dec[127:64];
            3'd2:    f_moment = sb_dec[191:128];
            3'd3:    f_moment = sb_dec[255:192];
            3'd4:    f_moment = sb_dec[319:256];
            3'd5:    f_moment = sb_dec[383:320];
            default: f_moment = 64'd0;
        endcase
        case (f4_index)
            3'd0:    f_stokes = ss_dec[63:0];
            3'd1:    f_stokes = ss_dec[127:64];
            3'd2:    f_stokes = ss_dec[191:128];
            3'd3:    f_stokes = ss_dec[255:192];
            3'd4:    f_stokes = {52'd0, ss_dec[267:256]};
            default: f_stokes = 64'd0;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst)
            rd_ack <= 1'b0;
        else
            rd_ack <= f_valid[4];

    // An uncorrectable store word reads as all ones, every bin flagged or corrupt,
    // which is how the Stokes pass treats it.
    always @(posedge clk) begin
        case (f4_space)
            2'd0:    rd_data <= fl_dec | {64{fl_unc}};
            2'd1:    rd_data <= cr_dec | {64{cr_unc}};
            2'd2:    rd_data <= f_moment;
            default: rd_data <= f_stokes;
        endcase
    end

    // ERROR EVENTS
    wire fp_taken   = fp_run && fp_read_valid && fp_phase == 3'd4;
    reg  [2:0] fp_corr_n, fp_unc_n;
    wire sp4        = sp_valid[4];
    wire sw4        = sw_valid[4] && !(f_valid[4] && f4_space == 2'd3);   // formatter write-back not counted
    wire sp_word_fl = sp4 && sp_bin4[4:0] == 5'd0;
    wire sp_word_cr = sp4 && sp_bin4[5:0] == 6'd0;

    function [2:0] count5;
        input [4:0] bits;
        begin
            count5 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} +
                     {2'd0, bits[3]} + {2'd0, bits[4]};
        end
    endfunction

    // The single-word terms are registered before they are added, which keeps the
    // Stokes and flag-store votes off the adders. An event is counted one cycle later.
    reg fl_corr_t, fl_unc_t, cr_corr_t, cr_unc_t, sp_unc_t;
    reg [4:0] sa_corr_t, sa_unc_t, ss_corr_t, ss_unc_t;

    always @(posedge clk) begin
        fl_corr_t <= sp_word_fl && fl_corr;
        fl_unc_t  <= sp_word_fl && fl_unc;
        cr_corr_t <= sp_word_cr && cr_corr;
        cr_unc_t  <= sp_word_cr && cr_unc;
        sp_unc_t  <= sp4 && sp_moment_unc && !sp_corrupt;
        sa_corr_t <= (sp4 && !standby_first) ? sa_corr : 5'd0;
        sa_unc_t  <= (sp4 && !standby_first) ? sa_unc  : 5'd0;
        ss_corr_t <= sw4 ? ss_corr : 5'd0;
        ss_unc_t  <= sw4 ? ss_unc  : 5'd0;
    end

    wire [4:0] moment_corr_events =
        {2'd0, e8_corr_n} + {2'd0, fp_corr_n} + {4'd0, fl_corr_t} + {4'd0, cr_corr_t};
    wire [4:0] moment_unc_events =
        {2'd0, e8_unc_n} + {2'd0, fp_unc_n} + {4'd0, fl_unc_t} + {4'd0, cr_unc_t} + {4'd0, sp_unc_t};
    wire [4:0] stokes_corr_events = {2'd0, count5(sa_corr_t)} + {2'd0, count5(ss_corr_t)};
    wire [4:0] stokes_unc_events  = {2'd0, count5(sa_unc_t)} + {2'd0, count5(ss_unc_t)};

    reg [4:0] moment_corr_r, moment_unc_r, stokes_corr_r, stokes_unc_r;

    always @(posedge clk) begin
        fp_corr_n     <= fp_taken ? count6(sb_corr) : 3'd0;
        fp_unc_n      <= fp_taken ? count6(sb_unc) : 3'd0;
        moment_corr_r <= moment_corr_events;
        moment_unc_r  <= moment_unc_events;
        stokes_corr_r <= stokes_corr_events;
        stokes_unc_r  <= stokes_unc_events;
    end

    dsp72_pulse u_moment_corr (.clk(clk), .rst(rst), .events(moment_corr_r), .pulse(moment_corrected));
    dsp72_pulse u_moment_unc  (.clk(clk), .rst(rst), .events(moment_unc_r),  .pulse(moment_uncorrectable));
    dsp72_pulse u_stokes_corr (.clk(clk), .rst(rst), .events(stokes_corr_r), .pulse(stokes_corrected));
    dsp72_pulse u_stokes_unc  (.clk(clk), .rst(rst), .events(stokes_unc_r),  .pulse(stokes_uncorrectable));

    // UNUSED BITS
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_bits = &{1'b0, rd_addr[10], round_h[3:0], round_v[3:0], sp_cre[63], sp_cim[63],
                         fp_s1h[63:54], fp_s1v[63:54]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
