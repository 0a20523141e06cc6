// Polyphase filter bank front end of both channels, one sample pair per valid cycle.
module pfb_frontend #(
    parameter TAP_FILE = "rtl/pfb/pfb_taps.hex"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        hold,

    input  wire        in_valid,
    input  wire [11:0] in_h,
    input  wire [11:0] in_v,
    input  wire [10:0] in_index,           // position of the sample in its ADC frame
    input  wire        in_gap,             // samples before this one were lost

    output reg         out_valid,
    output reg         out_frame_start,
    output wire [17:0] out_h,
    output wire [17:0] out_v,
    output reg         out_corrupt,        // on the last word of a frame
    output reg         out_tap_change,     // on the last word of a frame

    input  wire        upload_valid,
    input  wire        upload_channel,
    input  wire [10:0] upload_addr,
    input  wire [63:0] upload_data,
    output wire        upload_ready,
    input  wire        upload_active,

    output reg         tap_corrected,
    output reg         tap_uncorrectable,
    output reg         tap_error_channel,
    output reg  [10:0] tap_error_addr,
    output reg         parity_error,
    output reg         tmr_corrected,      // a copy of the tap queue or staging disagreed
    output reg         slip_found,         // a lost or repeated sample that the capture did not flag

    input  wire        inject_tap,         // the upload is a fault write
    input  wire [71:0] inject_mask,
    input  wire [1:0]  inject_parity       // store the sample's parity inverted (bit 0 H, bit 1 V)
);

    // Stage n of the pipeline is n cycles after the sample is accepted.
    localparam READ_STAGE = 12;            // tap words read
    localparam TAP_STAGE  = 16;            // checked taps and aligned samples
    localparam MARK_STAGE = 17;            // frame marks gathered
    localparam OUT_STAGE  = 21;


    // INPUT AND FRAME ALIGNMENT
    // The first sample after reset or hold starts frame 0, and its ADC index
    // fixes where every later frame starts. A sample with the gap bit or an
    // unexpected index is a slip: the frame in progress is cut, the delay
    // line refills, and samples are dropped up to the next frame start of
    // that grid, so the filter bank stays on the ADC's frames.
    reg  [10:0] position;                  // p of the next accepted sample
    reg  [2:0]  frames;                    // frames since the fill restarted, saturating at 7
    reg         locked;                    // the frame grid is known
    reg         resync;                    // dropping samples up to the next frame start
    reg  [10:0] phase;                     // ADC index of p = 0
    reg  [10:0] expected;                  // ADC index of the next sample

    wire        slip     = in_valid & locked & (in_gap | resync | (in_index != expected));
    wire        unseen   = in_valid & locked & ~hold & ~in_gap & ~resync & (in_index != expected);
    wire        boundary = in_index == phase;
    wire        renew    = ~locked | slip;
    wire        accept   = in_valid & ~hold & ~(slip & ~boundary);

    // A gap was counted by the capture as an overflow, so only a slip found
    // from the index alone is counted here.
    always @(posedge clk or posedge rst)
        if (rst)
            slip_found <= 1'b0;
        else
            slip_found <= unseen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            position <= 11'd0;
            frames   <= 3'd0;
            locked   <= 1'b0;
            resync   <= 1'b0;
            phase    <= 11'd0;
            expected <= 11'd0;
        end else if (hold) begin
            position <= 11'd0;
            frames   <= 3'd0;
            locked   <= 1'b0;
            resync   <= 1'b0;
        end else if (accept) begin
            position <= renew ? 11'd1 : position + 11'd1;
            if (renew)
                frames <= 3'd0;
            else if (position == 11'd2047 && frames != 3'd7)
                frames <= frames + 3'd1;
            locked   <= 1'b1;
            resync   <= 1'b0;
            expected <= in_index + 11'd1;
            if (!locked)
                phase <= in_index;
        end else if (in_valid) begin
            resync <= 1'b1;
        end
    end

    // TOKEN PIPELINE
    reg        valid_stage [1:OUT_STAGE];
    reg        first_stage [1:OUT_STAGE];
    reg        last_stage  [1:OUT_STAGE];
    reg [10:0] p_stage     [1:13];
    reg [2:0]  fill_stage  [1:MARK_STAGE];

    always @(posedge clk or posedge rst) begin : token_valid
        integer n;
        if (rst) begin
            for (n = 1; n <= OUT_STAGE; n = n + 1)
                valid_stage[n] <= 1'b0;
            for (n = 1; n <= 13; n = n + 1)
                p_stage[n] <= 11'd0;
        end else begin
            p_stage[1] <= renew ? 11'd0 : position;
            for (n = 2; n <= 13; n = n + 1)
                p_stage[n] <= p_stage[n-1];
            valid_stage[1] <= accept;
            for (n = 2; n <= OUT_STAGE; n = n + 1)
                valid_stage[n] <= valid_stage[n-1] & ~hold;
        end
    end

    always @(posedge clk) begin : token_shift
        integer n;
        first_stage[1] <= renew || position == 11'd0;
        last_stage[1]  <= !renew && position == 11'd2047;
        fill_stage[1]  <= renew ? 3'd0 : frames;
        for (n = 2; n <= OUT_STAGE; n = n + 1) begin
            first_stage[n] <= first_stage[n-1];
            last_stage[n]  <= last_stage[n-1];
        end
        for (n = 2; n <= MARK_STAGE; n = n + 1)
            fill_stage[n] <= fill_stage[n-1];
    end

    // INPUT SAMPLE
    reg [11:0] sample_h, sample_v;
    reg [1:0]  inject_stage;

    always @(posedge clk) begin
        sample_h     <= in_h;
        sample_v     <= in_v;
        inject_stage <= inject_parity & {2{accept}};
    end

    // DELAY LINE
    // Memory k holds frame m-1-k and is accessed at stage 2k+1, read before
    // write. Its word is caught at stage 2k+3 in a register of its own next
    // to the EBR, because the EBR output is slow, and copied from there into
    // memory k+1 with fresh parity. At stage 2k+4 the word is checked, and
    // a word of a frame that does not exist yet after reset becomes zero.
    // Unused words copied into the next memory are zeroed again when read.
    reg  [25:0] caught [0:6];
    reg  [25:0] word   [0:6];
    wire [6:0]  parity_failed;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_delay
            wire [25:0] write_word;
            wire [25:0] read_word;

            if (k == 0) begin : g_first
                assign write_word = {^sample_v ^ inject_stage[1], sample_v, ^sample_h ^ inject_stage[0], sample_h};
            end else begin : g_next
                assign write_word = {^caught[k-1][24:13], caught[k-1][24:13], ^caught[k-1][11:0], caught[k-1][11:0]};
            end

            pfb_delay_ram #(.WIDTH(26)) frame_ram (
                .clk(clk), .address(p_stage[2*k+1]), .write(valid_stage[2*k+1]),
                .data(write_word), .q(read_word)
            );

            always @(posedge clk) begin
                caught[k] <= read_word;
                if (fill_stage[2*k+3] > k)
                    word[k] <= caught[k];
                else
                    word[k] <= 26'd0;
            end

            assign parity_failed[k] = valid_stage[2*k+4] & ((^word[k][12:0]) | (^word[k][25:13]));
        end
    endgenerate

    // PARITY PER SAMPLE
    reg parity_stage [5:MARK_STAGE];

    always @(posedge clk) begin : parity_shift
        integer n;
        parity_stage[5] <= parity_failed[0];
        for (n = 6; n <= MARK_STAGE; n = n + 1)
            if (n % 2 == 1)
                parity_stage[n] <= parity_stage[n-1] | parity_failed[(n-5)/2];
            else
                parity_stage[n] <= parity_stage[n-1];
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            parity_error <= 1'b0;
        else
            parity_error <= |parity_failed;
    end

    // SAMPLE ALIGNMENT
    // Every sample is delayed to the stage before the multiplier input
    // registers. Sample 7 is the input, sample 6-k comes from memory k.
    // Memory 6 is checked in the same stage, so its word is taken before
    // its own register.
    localparam FEED_STAGE = TAP_STAGE - 1;

    reg  [23:0] input_delay [2:FEED_STAGE];
    wire [95:0] samples_h, samples_v;

    always @(posedge clk) begin : input_shift
        integer n;
        input_delay[2] <= {sample_v, sample_h};
        for (n = 3; n <= FEED_STAGE; n = n + 1)
            input_delay[n] <= input_delay[n-1];
    end

    assign samples_h[95:84] = input_delay[FEED_STAGE][11:0];
    assign samples_v[95:84] = input_delay[FEED_STAGE][23:12];

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_align
            localparam DEPTH = FEED_STAGE - (2*k+4);
            wire [23:0] aligned;

            if (DEPTH < 0) begin : g_direct
                assign aligned = fill_stage[2*k+3] > k ? {caught[k][24:13], caught[k][11:0]} : 24'd0;
            end else begin : g_shift
                reg [23:0] shift [1:DEPTH];
                integer s;
                always @(posedge clk) begin
                    shift[1] <= {word[k][24:13], word[k][11:0]};
                    for (s = 2; s <= DEPTH; s = s + 1)
                        shift[s] <= shift[s-1];
                end
                assign aligned = shift[DEPTH];
            end

            assign samples_h[12*(6-k) +: 12] = aligned[11:0];
            assign samples_v[12*(6-k) +: 12] = aligned[23:12];
        end
    endgenerate

    // TAP READ ADDRESS
    // Port A reads the word of the sample now at the read stage and port B
    // its complement. In a cycle without a sample at the read stage the
    // address steps on by one instead, so the words are scrubbed while the
    // lanes are untrained or the clock is lost, and gaps only add reads.
    // Hold clears the valid stages, so it starts the sweep one cycle later
    // through them rather than directly, which keeps the hold net, routed
    // from the clock switch, off the address path.
    reg  [10:0] read_address;
    reg         read_sweep;
    wire        sweep        = ~valid_stage[READ_STAGE-1];
    wire        read_checked = read_sweep | valid_stage[READ_STAGE];
    wire [10:0] next_address = sweep ? read_address + 11'd1 : p_stage[READ_STAGE-1];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_address <= 11'd0;
            read_sweep   <= 1'b0;
        end else begin
            read_address <= next_address;
            read_sweep   <= sweep;
        end
    end

    // UPLOAD PORT
    // An upload is staged for one cycle before it enters the queue. The port
    // takes at most one upload every two cycles, and only when both queues
    // will have a free upload slot after the staged one. The ready bit is
    // registered with the staging register, so it ends no path from the
    // queues. The staged codeword is a single copy, since it is checked at
    // every read of its word.
    wire [71:0] upload_code;
    wire        room_h, room_v;
    wire        ready, staged_h, staged_v, staged_upload;
    wire [10:0] staged_address;
    wire        staging_corrected;
    reg  [71:0] staged_code;

    secded_enc #(.DATA(64), .CHECK(7)) upload_encoder (.data(upload_data), .code(upload_code));

    assign upload_ready = ~rst & ready;

    wire upload_accept = upload_valid & upload_ready;

    tmr_group #(.WIDTH(15), .INIT(15'h4000)) u_staging (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({~upload_accept & room_h & room_v,
            upload_accept & ~upload_channel, upload_accept & upload_channel,
            upload_accept ? ~inject_tap : staged_upload, upload_accept ? upload_addr : staged_address}),
        .q({ready, staged_h, staged_v, staged_upload, staged_address}),
        .corrected(staging_corrected));

    always @(posedge clk) begin
        if (upload_accept)
            staged_code <= upload_code ^ (inject_tap ? inject_mask : 72'd0);
    end

    // TAP BANKS
    wire        scrub_request_ha, scrub_request_hb, scrub_request_va, scrub_request_vb;
    wire        raised_ha, raised_va;
    wire        grant_ha, grant_hb, grant_va, grant_vb;
    wire [63:0] taps_ha, taps_hb, taps_va, taps_vb;
    wire        bad_ha, bad_hb, bad_va, bad_vb;
    wire        fresh_ha, fresh_hb, fresh_va, fresh_vb;
    wire [10:0] error_address_ha, error_address_hb, error_address_va, error_address_vb;
    wire        upload_written_h, upload_written_v;
    wire        upset_h, upset_v;

    pfb_tap_bank #(.TAP_FILE(TAP_FILE)) bank_h (
        .clk(clk), .rst(rst),
        .sweep(sweep), .stage_address(p_stage[READ_STAGE-2]), .read_checked(read_checked),
        .accept_valid(upload_accept & ~upload_channel), .accept_address(upload_addr),
        .insert_valid(staged_h), .insert_upload(staged_upload),
        .insert_address(staged_address), .insert_code(staged_code), .room(room_h), .scrub_raised_a(raised_ha),
        .scrub_request_a(scrub_request_ha), .scrub_request_b(scrub_request_hb),
        .scrub_grant_a(grant_ha), .scrub_grant_b(grant_hb),
        .taps_a(taps_ha), .taps_b(taps_hb),
        .uncorrectable_a(bad_ha), .uncorrectable_b(bad_hb), .report_a(fresh_ha), .report_b(fresh_hb),
        .error_address_a(error_address_ha), .error_address_b(error_address_hb),
        .upload_written(upload_written_h),
        .upset(upset_h)
    );

    pfb_tap_bank #(.TAP_FILE(TAP_FILE)) bank_v (
        .clk(clk), .rst(rst),
        .sweep(sweep), .stage_address(p_stage[READ_STAGE-2]), .read_checked(read_checked),
        .accept_valid(upload_accept & upload_channel), .accept_address(upload_addr),
        .insert_valid(staged_v), .insert_upload(staged_upload),
        .insert_address(staged_address), .insert_code(staged_code), .room(room_v), .scrub_raised_a(raised_va),
        .scrub_request_a(scrub_request_va), .scrub_request_b(scrub_request_vb),
        .scrub_grant_a(grant_va), .scrub_grant_b(grant_vb),
        .taps_a(taps_va), .taps_b(taps_vb),
        .uncorrectable_a(bad_va), .uncorrectable_b(bad_vb), .report_a(fresh_va), .report_b(fresh_vb),
        .error_address_a(error_address_va), .error_address_b(error_address_vb),
        .upload_written(upload_written_v),
        .upset(upset_v)
    );

    // SCRUB ARBITRATION
    // Each channel queues at most one scrub per cycle, port A ahead of port
    // B, decided on the registered requests before the free-slot test. The
    // channels do not wait for each other. When both queue a scrub in one
    // cycle, the V pulse of tap_corrected is owed and follows in the next
    // cycle without an H scrub, and V queues no scrub while it is owed, so
    // each pulse is still one write-back. A request that loses is found
    // again at the next read of its word.
    reg         owed_v;
    reg  [10:0] owed_address_v;

    assign grant_ha = scrub_request_ha;
    assign grant_hb = scrub_request_hb & ~raised_ha;
    assign grant_va = scrub_request_va & ~owed_v;
    assign grant_vb = scrub_request_vb & ~raised_va & ~owed_v;

    wire scrub_h = grant_ha | grant_hb;
    wire scrub_v = grant_va | grant_vb;

    // UNCORRECTABLE REPORTS
    // One operation per cycle reads a word of the report map and writes it
    // back two cycles later: a clear for the staged upload, else a lookup of
    // the port A reads, else one of port B. A lookup that loses is dropped,
    // and the word is found again at a later read. The two writes that an
    // operation's read can miss are forwarded from registers. A map word
    // that fails its parity counts as unreported, so an upset there can only
    // repeat a report. Lookups wait for the wipe of the map after reset.
    reg  [11:0] wipe;                      // next word to wipe, bit 11 set when done
    reg         clear1, clear2, clear3;
    reg         lookup1, lookup2, lookup3;
    reg  [1:0]  channels1, channels2, channels3;   // {V, H}
    reg  [10:0] word1, word2, word3, word4;
    reg         written4;
    reg  [1:0]  bits4, bits5;              // map word as written
    reg         near3, far3;               // word3 written one or two edges ago
    reg  [2:0]  stored3;                   // {parity, V, H} as read
    wire [2:0]  map_q;

    wire        wiping = ~wipe[11];
    wire        clear0 = staged_h | staged_v;
    wire        look_a = fresh_ha | fresh_va;
    wire        look_b = fresh_hb | fresh_vb;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wipe     <= 12'd0;
            clear1   <= 1'b0;
            clear2   <= 1'b0;
            clear3   <= 1'b0;
            lookup1  <= 1'b0;
            lookup2  <= 1'b0;
            lookup3  <= 1'b0;
            written4 <= 1'b0;
        end else begin
            if (wiping)
                wipe <= wipe + 12'd1;
            clear1   <= ~wiping & clear0;
            lookup1  <= ~wiping & ~clear0 & (look_a | look_b);
            clear2   <= clear1;
            lookup2  <= lookup1;
            clear3   <= clear2;
            lookup3  <= lookup2;
            written4 <= clear3 | lookup3;
        end
    end

    wire [1:0] kept     = ^stored3 ? 2'b00 : stored3[1:0];
    wire [1:0] previous = near3 ? bits4 : far3 ? bits5 : kept;
    wire       report_h = lookup3 & channels3[0] & ~previous[0];
    wire       report_v = lookup3 & channels3[1] & ~previous[1] & ~report_h;
    wire [1:0] map_next = clear3 ? previous & ~channels3 : previous | {report_v, report_h};

    always @(posedge clk) begin
        if (clear0) begin
            channels1 <= {staged_v, staged_h};
            word1     <= staged_address;
        end else if (look_a) begin
            channels1 <= {fresh_va, fresh_ha};
            word1     <= fresh_ha ? error_address_ha : error_address_va;
        end else begin
            channels1 <= {fresh_vb, fresh_hb};
            word1     <= fresh_hb ? error_address_hb : error_address_vb;
        end
        channels2 <= channels1;
        word2     <= word1;
        stored3   <= map_q;
        channels3 <= channels2;
        word3     <= word2;
        near3     <= (clear3 | lookup3) & word3 == word2;
        far3      <= written4 & word4 == word2;
        word4     <= word3;
        bits4     <= map_next;
        bits5     <= bits4;
    end

    pfb_report_ram report_map (
        .clk(clk), .read_address(word1), .q(map_q),
        .write(wiping | clear3 | lookup3), .write_address(wiping ? wipe[10:0] : word3),
        .data(wiping ? 3'd0 : {^map_next, map_next})
    );

    wire [10:0] scrub_address_h = grant_ha ? error_address_ha : error_address_hb;
    wire [10:0] scrub_address_v = grant_va ? error_address_va : error_address_vb;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tap_corrected     <= 1'b0;
            tap_uncorrectable <= 1'b0;
            tap_error_channel <= 1'b0;
            tap_error_addr    <= 11'd0;
            owed_v            <= 1'b0;
            owed_address_v    <= 11'd0;
        end else begin
            tap_corrected     <= scrub_h | scrub_v | owed_v;
            tap_uncorrectable <= report_h | report_v;
            owed_v            <= scrub_h & (scrub_v | owed_v);
            if (scrub_v)
                owed_address_v <= scrub_address_v;
            if (report_h || report_v) begin
                tap_error_channel <= report_v;
                tap_error_addr    <= word3;
            end else if (scrub_h) begin
                tap_error_channel <= 1'b0;
                tap_error_addr    <= scrub_address_h;
            end else if (owed_v) begin
                tap_error_channel <= 1'b1;
                tap_error_addr    <= owed_address_v;
            end else if (scrub_v) begin
                tap_error_channel <= 1'b1;
                tap_error_addr    <= scrub_address_v;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            tmr_corrected <= 1'b0;
        else
            tmr_corrected <= staging_corrected | upset_h | upset_v;
    end

    // TAP CHANGE WINDOW
    // A frame's window runs from the cycle after the tap read of the last
    // sample of the frame before (or the end of reset or hold) to the tap
    // read of its own last sample.
    reg tap_change_seen;
    reg tap_change_stage [READ_STAGE+1:OUT_STAGE];
    wire tap_change_now = upload_active | upload_written_h | upload_written_v;

    always @(posedge clk or posedge rst) begin
        if (rst)
            tap_change_seen <= 1'b0;
        else if (hold || (valid_stage[READ_STAGE] && last_stage[READ_STAGE]))
            tap_change_seen <= 1'b0;
        else
            tap_change_seen <= tap_change_seen | tap_change_now;
    end

    always @(posedge clk) begin : tap_change_shift
        integer n;
        tap_change_stage[READ_STAGE+1] <= tap_change_seen | tap_change_now;
        for (n = READ_STAGE + 2; n <= OUT_STAGE; n = n + 1)
            tap_change_stage[n] <= tap_change_stage[n-1];
    end

    // FRAME MARKS
    // A parity error marks its own frame and the six after it, which
    // covers every later use of the sample.
    reg       tap_bad;
    reg       frame_failed;
    reg       parity_seen;
    reg [2:0] parity_frames;
    reg       corrupt_stage [MARK_STAGE+1:OUT_STAGE];

    always @(posedge clk) begin
        tap_bad <= bad_ha | bad_hb | bad_va | bad_vb;
    end

    wire token_failed = parity_stage[MARK_STAGE] | tap_bad;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_failed  <= 1'b0;
            parity_seen   <= 1'b0;
            parity_frames <= 3'd0;
        end else if (hold) begin
            frame_failed  <= 1'b0;
            parity_seen   <= 1'b0;
            parity_frames <= 3'd0;
        end else if (valid_stage[MARK_STAGE]) begin
            if (last_stage[MARK_STAGE]) begin
                frame_failed <= 1'b0;
                parity_seen  <= 1'b0;
                if (parity_seen || parity_stage[MARK_STAGE])
                    parity_frames <= 3'd6;
                else if (parity_frames != 3'd0)
                    parity_frames <= parity_frames - 3'd1;
            end else begin
                frame_failed <= frame_failed | token_failed;
                parity_seen  <= parity_seen | parity_stage[MARK_STAGE];
            end
        end
    end

    always @(posedge clk) begin : corrupt_shift
        integer n;
        corrupt_stage[MARK_STAGE+1] <= fill_stage[MARK_STAGE] != 3'd7 || frame_failed || token_failed
                                    || parity_frames != 3'd0;
        for (n = MARK_STAGE + 2; n <= OUT_STAGE; n = n + 1)
            corrupt_stage[n] <= corrupt_stage[n-1];
    end

    // FILTERS
    wire [127:0] taps_h = {taps_hb[15:0], taps_hb[31:16], taps_hb[47:32], taps_hb[63:48], taps_ha};
    wire [127:0] taps_v = {taps_vb[15:0], taps_vb[31:16], taps_vb[47:32], taps_vb[63:48], taps_va};

    pfb_filter filter_h (.clk(clk), .samples(samples_h), .taps(taps_h), .y(out_h));
    pfb_filter filter_v (.clk(clk), .samples(samples_v), .taps(taps_v), .y(out_v));

    // OUTPUT MARKS
    always @(*) begin
        out_valid       = valid_stage[OUT_STAGE];
        out_frame_start = valid_stage[OUT_STAGE] & first_stage[OUT_STAGE];
        out_corrupt     = valid_stage[OUT_STAGE] & last_stage[OUT_STAGE] & corrupt_stage[OUT_STAGE];
        out_tap_change  = valid_stage[OUT_STAGE] & last_stage[OUT_STAGE] & tap_change_stage[OUT_STAGE];
    end

endmodule
