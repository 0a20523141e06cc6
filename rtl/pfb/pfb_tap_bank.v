// Tap RAM of one channel with its pending-write queue and SECDED read pipeline.
module pfb_tap_bank #(
    parameter TAP_FILE = "rtl/pfb/pfb_taps.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        sweep,             // the next read serves no sample, the address sweeps
    input  wire [10:0] stage_address,     // p two cycles before its tap read
    input  wire        read_checked,

    input  wire        accept_valid,      // upload taken at the port this cycle
    input  wire [10:0] accept_address,
    input  wire        insert_valid,      // the staged upload or fault write
    input  wire        insert_upload,     // 0 for a fault write
    input  wire [10:0] insert_address,
    input  wire [71:0] insert_code,
    output wire        room,              // the next upload finds a slot even after the staged one

    output wire        scrub_raised_a,    // port A's request, before the free-slot test
    output wire        scrub_request_a,
    output wire        scrub_request_b,
    input  wire        scrub_grant_a,
    input  wire        scrub_grant_b,

    output wire [63:0] taps_a,            // taps 3..0 of word p, a cycle before the check outcome
    output wire [63:0] taps_b,            // taps 4..7 of word 2047-p
    output wire        uncorrectable_a,   // the word used by this read was bad
    output wire        uncorrectable_b,
    output wire        report_a,          // a cycle later, for a read not written since, no write pending
    output wire        report_b,
    output wire [10:0] error_address_a,   // words of the requests and reports
    output wire [10:0] error_address_b,

    output wire        upload_written,
    output reg         upset              // a queue copy disagreed or a check failed
);

    localparam SLOTS = 4;
    localparam SCRUB = SLOTS - 1;         // the slot of scrubs, uploads take the others

    // READ ADDRESSES
    // Each bank keeps its own copies of the read address and of both
    // candidates for the next one, because the shared counter fanned out to
    // every RAM port and compare of both banks. The keep stops Yosys from
    // merging the copies of the two banks.
    // A write goes to the address register of its port, so each address has
    // a parity bit, and a write is held back while the parity fails, because
    // an upset address would put a valid codeword into the wrong word.
    reg  [10:0] address_a, address_b;     // this cycle, port B holds the complement
    (* keep *)
    reg         parity_a, parity_b;       // of address_a and address_b
    reg  [10:0] stage_next;               // next read address for a sample
    reg  [10:0] sweep_next;               // next read address while sweeping
    wire [10:0] next_address = sweep ? sweep_next : stage_next;

    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            address_a  <= 11'd0;
            address_b  <= 11'd2047;
            parity_a   <= 1'b0;
            parity_b   <= 1'b1;
            stage_next <= 11'd0;
            sweep_next <= 11'd1;
        end else begin
            address_a  <= next_address;
            address_b  <= ~next_address;
            parity_a   <= ^next_address;
            parity_b   <= ~^next_address;
            stage_next <= stage_address;
            sweep_next <= next_address + 11'd1;
        end
    end

    wire address_good_a = ~^{parity_a, address_a};
    wire address_good_b = ~^{parity_b, address_b};

    // QUEUE STATE
    // Valid, upload and address bits of the slots and the merge decision are
    // triplicated. The codeword is a single copy, because it carries its own
    // SECDED code and every read of the word it is written to is checked.
    localparam QUEUE = 3 * SLOTS + 11 * SLOTS;

    wire [SLOTS-1:0]    slot_valid, slot_upload, merge_hit;
    wire [11*SLOTS-1:0] queue_address;
    wire [10:0]         slot_address [0:SLOTS-1];
    reg  [71:0]         slot_code    [0:SLOTS-1];
    reg  [SLOTS-1:0]    valid_next, upload_next;
    reg  [11*SLOTS-1:0] address_next;
    wire                queue_corrected;

    genvar g;
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : g_slot
            assign slot_address[g] = queue_address[11*g +: 11];
        end
    endgenerate

    // PERFORMED WRITES
    // Each slot is compared with both candidates for the next read address,
    // which are registers, and sweep picks one at the end. The match is
    // registered and used in the next cycle. A slot loaded in a cycle was
    // compared with its old contents, so it is not written in the cycle
    // after, only from the one after that.
    // The ahead and fresh bits are a held group loaded on every edge,
    // because an upset that held back an upload write would land it one
    // frame later and change the products.
    reg  [SLOTS-1:0] match_a, match_b;    // a write is due
    reg  [SLOTS-1:0] done_a, done_b;      // and its address is good
    wire [SLOTS-1:0] ahead_a, ahead_b;    // compare made the cycle before
    wire [SLOTS-1:0] fresh;               // loaded the cycle before
    wire             ahead_corrected;
    reg  [SLOTS-1:0] loaded;
    reg  [SLOTS-1:0] next_a, next_b;
    reg  [71:0]      write_code_a, write_code_b;
    reg              upload_a, upload_b;

    always @(*) begin : write_match
        integer i;
        write_code_a = 72'd0;
        write_code_b = 72'd0;
        upload_a     = 1'b0;
        upload_b     = 1'b0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            match_a[i] = ahead_a[i] & ~fresh[i];
            match_b[i] = ahead_b[i] & ~fresh[i];
            done_a[i]  = match_a[i] & address_good_a;
            done_b[i]  = match_b[i] & address_good_b;
            if (match_a[i]) begin
                write_code_a = write_code_a | slot_code[i];
                upload_a     = upload_a | slot_upload[i];
            end
            if (match_b[i]) begin
                write_code_b = write_code_b | slot_code[i];
                upload_b     = upload_b | slot_upload[i];
            end
        end
    end

    always @(*) begin : next_match
        integer i;
        for (i = 0; i < SLOTS; i = i + 1) begin
            next_a[i] = sweep ? slot_address[i] == sweep_next : slot_address[i] == stage_next;
            next_b[i] = sweep ? slot_address[i] == ~sweep_next : slot_address[i] == ~stage_next;
        end
    end

    // The stale marks and the tap-change mark take the writes that are due,
    // which is the safe side when a write is held back.
    wire attempt_a = |match_a;
    wire attempt_b = |match_b;

    wire write_a = |done_a;
    wire write_b = |done_b;

    assign upload_written = upload_a | upload_b;

    reg [SLOTS-1:0] ahead_next_a, ahead_next_b;

    always @(*) begin : write_ahead
        integer i;
        for (i = 0; i < SLOTS; i = i + 1) begin
            ahead_next_a[i] = slot_valid[i] && !match_a[i] && !match_b[i] && next_a[i];
            ahead_next_b[i] = slot_valid[i] && !match_a[i] && !match_b[i] && next_b[i];
        end
    end

    tmr_group #(.WIDTH(3 * SLOTS)) u_ahead (
        .clk(clk), .rst(rst), .load(1'b1), .d({ahead_next_a, ahead_next_b, loaded}),
        .q({ahead_a, ahead_b, fresh}), .corrected(ahead_corrected));

    // TAP RAM
    wire [71:0] ram_q_a, ram_q_b;

    pfb_tap_ram #(.TAP_FILE(TAP_FILE)) ram (
        .clk(clk),
        .address_a(address_a), .write_a(write_a), .data_a(write_code_a), .q_a(ram_q_a),
        .address_b(address_b), .write_b(write_b), .data_b(write_code_b), .q_b(ram_q_b)
    );

    // READ PIPELINES
    wire [63:0] data4_a, data4_b, data3_a, data3_b;
    wire [10:0] address4_a, address4_b;
    wire        corrected4_a, corrected4_b, uncorrectable4_a, uncorrectable4_b;
    wire        checked4_a, checked4_b, fresh4_a, fresh4_b;

    pfb_tap_read read_a (
        .clk(clk), .rst(rst),
        .address(address_a), .next_port_address(next_address), .checked(read_checked), .own_write(attempt_a),
        .write_a(attempt_a), .write_b(attempt_b), .word(ram_q_a),
        .data(data4_a), .data_early(data3_a), .corrected(corrected4_a), .uncorrectable(uncorrectable4_a),
        .word_address(address4_a), .word_checked(checked4_a), .fresh(fresh4_a)
    );

    pfb_tap_read read_b (
        .clk(clk), .rst(rst),
        .address(address_b), .next_port_address(next_address), .checked(read_checked), .own_write(attempt_b),
        .write_a(attempt_a), .write_b(attempt_b), .word(ram_q_b),
        .data(data4_b), .data_early(data3_b), .corrected(corrected4_b), .uncorrectable(uncorrectable4_b),
        .word_address(address4_b), .word_checked(checked4_b), .fresh(fresh4_b)
    );

    assign taps_a          = data3_a;
    assign taps_b          = data3_b;
    assign uncorrectable_a = checked4_a & uncorrectable4_a;
    assign uncorrectable_b = checked4_b & uncorrectable4_b;

    // SLOT SELECTION
    // An upload merges into the entry of its address, which takes the new
    // word. The compare is made when the port takes the upload. If the
    // entry is written in that cycle the upload takes a free slot instead.
    // A scrub has a slot of its own, which an upload of its word may take
    // over by merging, so it never competes with a staged upload for room.
    reg [SLOTS-1:0] lowest_free, merge_next, merge;
    reg             queued_a, queued_b;
    reg             found_low;
    reg [1:0]       free_count;

    always @(*) begin : slot_select
        integer i;
        found_low  = 1'b0;
        queued_a   = 1'b0;
        queued_b   = 1'b0;
        free_count = 2'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            queued_a = queued_a | (slot_valid[i] && slot_address[i] == address4_a);
            queued_b = queued_b | (slot_valid[i] && slot_address[i] == address4_b);
        end
        lowest_free[SCRUB] = 1'b0;
        for (i = 0; i < SCRUB; i = i + 1) begin
            lowest_free[i] = !slot_valid[i] && !found_low;
            found_low      = found_low | !slot_valid[i];
            free_count     = free_count + {1'b0, !slot_valid[i]};
        end
    end

    wire             merging     = |merge_hit;
    wire [SLOTS-1:0] upload_slot = merge | (lowest_free & {SLOTS{~merging}});

    assign room = free_count >= 2'd2 || (free_count != 2'd0 && !insert_valid);

    // SCRUB AND REPORT REQUESTS
    // Checked four cycles after the read and registered, then queued in the
    // fifth. A request is dropped when its word was written since the read,
    // when a write to the word is queued, staged or taken at the port, or
    // when the other registered request names the same word. A report is
    // dropped on the first two grounds, because the front end forgets a
    // reported word when the port takes a write to it, not when the write
    // is performed.
    // Dropping a request is always safe, so each request is kept twice and
    // raised only when both copies agree.
    // The word address and codeword of a request are single copies. They
    // are used only after a corrected read, so a wrong scrub needs two
    // upsets.
    reg        request5_a, request5_b, report5_a, report5_b;
    reg        request_copy_a, request_copy_b;
    reg [10:0] address5_a, address5_b;
    reg [71:0] code5_a, code5_b;

    wire [71:0] scrub_code_a, scrub_code_b;

    secded_enc #(.DATA(64), .CHECK(7)) encoder_a (.data(data4_a), .code(scrub_code_a));
    secded_enc #(.DATA(64), .CHECK(7)) encoder_b (.data(data4_b), .code(scrub_code_b));

    wire raised_a = request5_a & request_copy_a;
    wire raised_b = request5_b & request_copy_b;

    wire pending4_a = queued_a
                    || (insert_valid && insert_address == address4_a)
                    || (accept_valid && accept_address == address4_a);
    wire pending4_b = queued_b
                    || (insert_valid && insert_address == address4_b)
                    || (accept_valid && accept_address == address4_b);
    wire blocked4_a = pending4_a
                    || (raised_a && address5_a == address4_a)
                    || (raised_b && address5_b == address4_a);
    wire blocked4_b = pending4_b
                    || (raised_a && address5_a == address4_b)
                    || (raised_b && address5_b == address4_b);

    wire request4_a = checked4_a & fresh4_a & corrected4_a & ~blocked4_a;
    wire request4_b = checked4_b & fresh4_b & corrected4_b & ~blocked4_b;

    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            request5_a <= 1'b0;
            request5_b <= 1'b0;
            report5_a  <= 1'b0;
            report5_b  <= 1'b0;
        end else begin
            request5_a <= request4_a;
            request5_b <= request4_b;
            report5_a  <= checked4_a & fresh4_a & uncorrectable4_a & ~pending4_a;
            report5_b  <= checked4_b & fresh4_b & uncorrectable4_b & ~pending4_b;
        end
    end

    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            request_copy_a <= 1'b0;
            request_copy_b <= 1'b0;
        end else begin
            request_copy_a <= request4_a;
            request_copy_b <= request4_b;
        end
    end

    always @(posedge clk) begin
        address5_a <= address4_a;
        address5_b <= address4_b;
        code5_a    <= scrub_code_a;
        code5_b    <= scrub_code_b;
    end

    // Probed by the top-level testbench only
    /* verilator lint_off UNUSEDSIGNAL */
    wire scrub_pending = raised_a | raised_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scrub_raised_a  = raised_a;
    assign scrub_request_a = raised_a & ~slot_valid[SCRUB];
    assign scrub_request_b = raised_b & ~slot_valid[SCRUB];
    assign report_a        = report5_a;
    assign report_b        = report5_b;
    assign error_address_a = address5_a;
    assign error_address_b = address5_b;

    // Port B is granted only without a port A request, so the request bits
    // pick the word and keep the grants out of the data select.
    wire        scrub_insert  = scrub_grant_a | scrub_grant_b;
    wire [10:0] scrub_address = raised_a ? address5_a : address5_b;
    wire [71:0] scrub_code    = raised_a ? code5_a : code5_b;

    // An upload taken in the cycle in which the scrub of its word is
    // granted merges into the scrub slot as well.
    wire scrub_merge = (scrub_grant_a && address5_a == accept_address)
                    || (scrub_grant_b && address5_b == accept_address);

    always @(*) begin : merge_select
        integer i;
        for (i = 0; i < SLOTS; i = i + 1) begin
            merge_next[i] = (slot_valid[i] && !done_a[i] && !done_b[i] && slot_address[i] == accept_address)
                         || (i == SCRUB && scrub_merge);
            merge[i]      = merge_hit[i];
            loaded[i]     = (insert_valid && upload_slot[i]) || (scrub_insert && i == SCRUB);
        end
    end

    // QUEUE UPDATE
    // A free slot takes the address and codeword on offer in every cycle,
    // the staged upload for slots 0 to 2 and the raised scrub for slot 3,
    // and only its valid bit depends on the slot choice and the grant. That
    // keeps the grant off the 83 data enables of a slot.
    reg [SLOTS-1:0] take_upload, take_scrub;

    always @(*) begin : slot_state
        integer i;
        for (i = 0; i < SLOTS; i = i + 1) begin
            take_upload[i] = (insert_valid && merge[i]) || (i != SCRUB && !slot_valid[i]);
            take_scrub[i]  = i == SCRUB && !slot_valid[i] && !(insert_valid && merge[i]);

            valid_next[i]            = slot_valid[i];
            upload_next[i]           = slot_upload[i];
            address_next[11*i +: 11] = slot_address[i];
            if (take_upload[i])
                address_next[11*i +: 11] = insert_address;
            else if (take_scrub[i])
                address_next[11*i +: 11] = scrub_address;
            if (insert_valid && upload_slot[i]) begin
                valid_next[i]  = 1'b1;
                upload_next[i] = insert_upload;
            end else if (scrub_insert && i == SCRUB) begin
                valid_next[i]  = 1'b1;
                upload_next[i] = 1'b0;
            end else if (done_a[i] || done_b[i]) begin
                valid_next[i]  = 1'b0;
            end
        end
    end

    tmr_group #(.WIDTH(QUEUE), .INIT({QUEUE{1'b0}})) u_queue (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({valid_next, upload_next, merge_next, address_next}),
        .q({slot_valid, slot_upload, merge_hit, queue_address}),
        .corrected(queue_corrected));

    always @(posedge clk) begin : slot_data
        integer i;
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (take_upload[i])
                slot_code[i] <= insert_code;
            else if (take_scrub[i])
                slot_code[i] <= scrub_code;
        end
    end

    // UPSETS
    always @(posedge clk or posedge rst) begin
        if (rst)
            upset <= 1'b0;
        else
            upset <= queue_corrected | ahead_corrected
                   | (request5_a ^ request_copy_a) | (request5_b ^ request_copy_b)
                   | ~address_good_a | ~address_good_b;
    end

`ifndef SYNTHESIS
    // QUEUE INVARIANTS
    always @(posedge clk) begin : invariants
        integer i, j;
        for (i = 0; i < SLOTS; i = i + 1)
            for (j = i + 1; j < SLOTS; j = j + 1)
                if (slot_valid[i] && slot_valid[j] && slot_address[i] == slot_address[j])
                    $display("ERROR: pfb_tap_bank %m: two queued writes to word %0d", slot_address[i]);
        if (insert_valid && !merging && !found_low)
            $display("ERROR: pfb_tap_bank %m: staged write finds no free slot");
        if (scrub_insert && slot_valid[SCRUB])
            $display("ERROR: pfb_tap_bank %m: scrub granted without a free slot");
        if ((scrub_grant_a && !scrub_request_a) || (scrub_grant_b && !scrub_request_b))
            $display("ERROR: pfb_tap_bank %m: scrub granted without a request");
    end
`endif

endmodule
