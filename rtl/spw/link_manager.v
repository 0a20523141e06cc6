// Packet arbiter and failover control for the nominal and redundant links.
module link_manager #(
    parameter MICROSECOND  = 100,            // tx100 cycles
    parameter GUARD_CYCLES = 300             // Run kept after an EOP before release
) (
    input  wire        clk,
    input  wire        rst,

    // settings
    input  wire [1:0]  enable_setting,
    input  wire        select_valid,
    input  wire        select_link,
    input  wire [23:0] link_timeout,
    input  wire [23:0] credit_timeout,

    // codecs
    input  wire [1:0]  link_run,
    input  wire [1:0]  link_credit,
    output wire [1:0]  link_enable,
    output wire [1:0]  link_reset,
    output wire [1:0]  tx_valid,
    output wire [7:0]  tx_data,
    output wire        tx_end,
    output wire        tx_error,
    input  wire [1:0]  tx_ready,
    input  wire [1:0]  tx_eop_sent,
    input  wire [1:0]  tc_valid,
    input  wire [7:0]  tc_value_nom,
    input  wire [7:0]  tc_value_red,

    // science FIFO
    input  wire        sci_valid,
    input  wire [7:0]  sci_data,
    input  wire        sci_last,
    output wire        sci_ready,
    output wire        sci_release,
    output wire        sci_rewind,
    input  wire        sci_flushed,

    // control FIFO
    input  wire        ctl_valid,
    input  wire [7:0]  ctl_data,
    input  wire        ctl_last,
    input  wire [1:0]  ctl_tag,
    output wire        ctl_ready,
    output wire        ctl_release,
    output wire        ctl_rewind,
    input  wire        ctl_flushed,

    // status
    output wire        active_link,
    output reg         failover,
    output reg         reply_dropped,
    output reg         reply_dropped_link,
    output reg  [15:0] reply_dropped_sequence,
    output reg  [7:0]  timecode_nom,
    output reg  [7:0]  timecode_red,
    output reg  [1:0]  timecode_seen,
    output wire [7:0]  tag_timecode,
    output wire        tag_link,
    output wire        tag_valid,
    output wire        tmr_corrected
);

    // ENGINE STATES, one-hot, as in link_engine (DRAIN is 4)
    localparam IDLE  = 0;
    localparam SEND  = 1;
    localparam EOP   = 2;
    localparam SENT  = 3;
    localparam ABORT = 5;
    localparam GUARD = 6;

    assign link_enable = enable_setting;

    // MICROSECOND TICK
    wire [6:0] prescale;
    wire       tick;
    wire       prescale_end = (prescale == MICROSECOND[6:0] - 7'd1);

    wire [4:0] corrected;                    // per group

    tmr_group #(.WIDTH(8), .INIT(8'd0)) u_tick (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({prescale_end ? 7'd0 : prescale + 7'd1, prescale_end}),
        .q({prescale, tick}), .corrected(corrected[0]));

    assign tmr_corrected = |corrected;

    // ENGINE STATE
    wire [6:0] state;
    wire       source;                       // 0 science, 1 control
    wire       link;
    wire       reply;
    wire       opened;                       // a byte went out on the link
    wire       release_q;
    wire       rewind_q;
    reg  [2:0] position;

    // The byte offered to the codec sits in a holding register, so neither
    // the codec's accept pulse nor its credit reaches the FIFO read enables.
    wire       hold_valid;
    wire       hold_last;                    // the held byte ends the packet
    reg  [7:0] hold_data;

    // Only the codec of the packet's link is offered characters, so its
    // accept and EOP pulses are taken from both codecs without a select.
    // The accept pulse is registered here, so the engine sees a character
    // taken a cycle after the codec loaded it.
    wire       taken;
    wire       taken_end;                    // the character taken was an end marker
    wire       cut;
    wire       fail;                         // cut or stall expired
    wire       flush;                        // the packet's FIFO was emptied
    wire [1:0] run_seen;                     // Run bits a cycle old
    wire       head_ctl;                     // control packet waiting
    wire       head_reply;
    wire       head_link;
    wire       head_sci;                     // science packet waiting
    wire       choice_valid;                 // next packet chosen, starts now
    wire       choice_drain;                 // a reply whose link is not in Run
    wire       choice_source;
    wire       choice_link;
    wire       choice_reply;

    wire       stalled;
    wire       stall_reached;
    wire       stall_out;
    wire       guard_over;
    wire       reading;
    wire       advance;
    wire       dropped_next;

    wire [7:0] src_data = source ? ctl_data : sci_data;
    wire       in_send  = state[SEND];
    wire       in_guard = state[GUARD];
    wire       sending  = state[SEND] || state[EOP] || state[ABORT];
    wire       run_now  = link_run[link];
    wire       eop_sent = |tx_eop_sent;
    wire       stalling = sending && (hold_valid || !in_send) && run_now && !link_credit[link];

    // The accept pulse of an end marker is an instantiated LUT, because
    // Yosys otherwise takes it from the OR of the plain accept pulse, one
    // LUT more on the codec's accept path into the engine.
    wire       taken_end_next;

`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hE0E0)) end_taken (.A(tx_ready[0]), .B(tx_ready[1]), .C(tx_end), .D(1'b0), .Z(taken_end_next));
`else
    assign taken_end_next = |tx_ready && tx_end;
`endif

    // FIFO and codec ports
    assign tx_data     = hold_data;
    assign sci_ready   = !source && reading;
    assign ctl_ready   = source && reading;
    assign sci_release = !source && release_q;
    assign ctl_release = source && release_q;
    assign sci_rewind  = !source && rewind_q;
    assign ctl_rewind  = source && rewind_q;

    // ENGINE
    // The next-state logic is kept as a module of its own, so that synthesis
    // maps it for its own depth. Mapped together with the image, its sums
    // were stretched towards the depth of slower paths elsewhere, and every
    // level of its loop through the vote runs between the copies' regions.
    wire [6:0] state_next;
    wire       source_next, link_next, reply_next, opened_next;
    wire       hold_valid_next, hold_last_next, release_next, rewind_next;
    wire [1:0] link_reset_next, tx_valid_next;
    wire       tx_end_next, tx_error_next;
    wire       fail_next, flush_next, cut_next;
    wire       head_ctl_next, head_reply_next, head_link_next, head_sci_next;
    wire       choice_valid_next, choice_drain_next, choice_source_next, choice_link_next, choice_reply_next;

    link_engine engine (
        .state(state), .source(source), .link(link), .reply(reply), .opened(opened),
        .hold_valid(hold_valid), .hold_last(hold_last), .release_q(release_q), .rewind_q(rewind_q),
        .taken(taken), .taken_end(taken_end), .fail(fail), .flush(flush), .cut(cut),
        .run_seen(run_seen), .head_ctl(head_ctl), .head_reply(head_reply), .head_link(head_link),
        .head_sci(head_sci), .choice_valid(choice_valid), .choice_drain(choice_drain),
        .choice_source(choice_source), .choice_link(choice_link), .choice_reply(choice_reply),
        .active_link(active_link), .stalled(stalled), .stall_reached(stall_reached), .stall_out(stall_out),
        .guard_over(guard_over), .link_run(link_run), .tx_eop_sent(tx_eop_sent),
        .sci_valid(sci_valid), .sci_last(sci_last), .sci_flushed(sci_flushed),
        .ctl_valid(ctl_valid), .ctl_last(ctl_last), .ctl_tag(ctl_tag), .ctl_flushed(ctl_flushed),
        .state_next(state_next), .source_next(source_next), .link_next(link_next), .reply_next(reply_next),
        .opened_next(opened_next), .hold_valid_next(hold_valid_next), .hold_last_next(hold_last_next),
        .release_next(release_next), .rewind_next(rewind_next), .link_reset_next(link_reset_next),
        .tx_valid_next(tx_valid_next), .tx_end_next(tx_end_next), .tx_error_next(tx_error_next),
        .fail_next(fail_next), .flush_next(flush_next), .cut_next(cut_next), .head_ctl_next(head_ctl_next),
        .head_reply_next(head_reply_next), .head_link_next(head_link_next), .head_sci_next(head_sci_next),
        .choice_valid_next(choice_valid_next), .choice_drain_next(choice_drain_next),
        .choice_source_next(choice_source_next), .choice_link_next(choice_link_next),
        .choice_reply_next(choice_reply_next),
        .reading(reading), .advance(advance), .dropped_next(dropped_next));

    tmr_group #(.WIDTH(37), .INIT({8'd0, 7'd1, 22'd0})) u_engine (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({choice_source_next, choice_link_next, choice_reply_next,
            taken_end_next, fail_next, flush_next, link_run, state_next,
            source_next, link_next, reply_next, opened_next, hold_valid_next, hold_last_next,
            release_next, rewind_next, link_reset_next, tx_valid_next, tx_end_next, tx_error_next,
            cut_next, choice_valid_next, choice_drain_next,
            head_ctl_next, head_reply_next, head_link_next, head_sci_next, |tx_ready}),
        .q({choice_source, choice_link, choice_reply,
            taken_end, fail, flush, run_seen, state,
            source, link, reply, opened, hold_valid, hold_last,
            release_q, rewind_q, link_reset, tx_valid, tx_end, tx_error,
            cut, choice_valid, choice_drain,
            head_ctl, head_reply, head_link, head_sci, taken}),
        .corrected(corrected[1]));

    // RELEASE GUARD
    // The end of the guard is compared a cycle ahead, so the link has been
    // seen in Run for GUARD_CYCLES cycles after tx_eop_sent when it ends.
    wire [8:0] guard_time;

    tmr_group #(.WIDTH(10), .INIT(10'd0)) u_guard (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({in_guard ? guard_time + 9'd1 : 9'd0, in_guard && guard_time >= GUARD_CYCLES[8:0] - 9'd1}),
        .q({guard_time, guard_over}), .corrected(corrected[4]));

    always @(posedge clk or posedge rst)
        if (rst) begin
            position               <= 3'd0;
            hold_data              <= 8'd0;
            reply_dropped          <= 1'b0;
            reply_dropped_link     <= 1'b0;
            reply_dropped_sequence <= 16'd0;
        end else begin
            reply_dropped <= dropped_next;
            if (dropped_next)
                reply_dropped_link <= link;

            if (state[IDLE])
                position <= 3'd0;
            else if (advance && position != 3'd7)
                position <= position + 3'd1;
            if (advance && position == 3'd4)
                reply_dropped_sequence[15:8] <= src_data;
            if (advance && position == 3'd5)
                reply_dropped_sequence[7:0] <= src_data;

            if (advance)
                hold_data <= src_data;
        end

    // CREDIT STALL TIMER
    // The stall is registered before it is timed, and the limit is compared
    // a cycle ahead, so a stall ends a packet two cycles after the timeout.
    wire [23:0] stall_time;

    tmr_group #(.WIDTH(27), .INIT(27'd0)) u_stall (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({stalling, !stalled ? 24'd0 : stall_time + {23'd0, tick},
            stall_time >= credit_timeout, stalled && stall_reached}),
        .q({stalled, stall_time, stall_reached, stall_out}), .corrected(corrected[2]));

    // FAILOVER
    // The active link is lost after LINK_TIMEOUT out of Run or after a credit
    // stall. The switch waits for the other link to be in Run, and there is
    // no automatic switch back.
    wire        credit_loss = stall_out && !reply && link == active_link;
    wire        lost;
    wire [23:0] loss_time;
    reg         active_next;
    reg         lost_next;
    reg  [23:0] loss_next;
    reg         failover_next;

    always @(*) begin
        active_next   = active_link;
        lost_next     = lost;
        failover_next = 1'b0;

        if (run_seen[active_link])
            loss_next = 24'd0;
        else if (tick && loss_time != 24'hFFFFFF)
            loss_next = loss_time + 24'd1;
        else
            loss_next = loss_time;

        if (select_valid) begin
            active_next = select_link;
            lost_next   = 1'b0;
            loss_next   = 24'd0;
        end else if (lost && run_seen[!active_link]) begin
            active_next   = !active_link;
            lost_next     = 1'b0;
            loss_next     = 24'd0;
            failover_next = 1'b1;
        end else if (credit_loss || (!run_seen[active_link] && loss_time >= link_timeout))
            lost_next = 1'b1;
        else if (state[SENT] && eop_sent && link == active_link)
            lost_next = 1'b0;
    end

    tmr_group #(.WIDTH(26), .INIT(26'd0)) u_failover (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({active_next, lost_next, loss_next}),
        .q({active_link, lost, loss_time}), .corrected(corrected[3]));

    always @(posedge clk or posedge rst)
        if (rst)
            failover <= 1'b0;
        else
            failover <= failover_next;

    // TIME-CODE TAG
    always @(posedge clk or posedge rst)
        if (rst) begin
            timecode_nom  <= 8'd0;
            timecode_red  <= 8'd0;
            timecode_seen <= 2'b00;
        end else begin
            if (tc_valid[0]) begin
                timecode_nom     <= tc_value_nom;
                timecode_seen[0] <= 1'b1;
            end
            if (tc_valid[1]) begin
                timecode_red     <= tc_value_red;
                timecode_seen[1] <= 1'b1;
            end
        end

    assign tag_timecode = active_link ? timecode_red : timecode_nom;
    assign tag_link     = active_link;
    assign tag_valid    = timecode_seen[active_link];

endmodule
