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

    // ENGINE STATES, one-hot
    localparam IDLE  = 0;
    localparam SEND  = 1;
    localparam EOP   = 2;
    localparam SENT  = 3;
    localparam DRAIN = 4;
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
    // hold_last is set only together with hold_valid, for a held last byte.
    wire       hold_valid;
    wire       hold_last;
    reg  [7:0] hold_data;

    wire       src_valid   = source ? ctl_valid : sci_valid;
    wire       src_last    = source ? ctl_last  : sci_last;
    wire [7:0] src_data    = source ? ctl_data  : sci_data;
    wire       src_flushed = source ? ctl_flushed : sci_flushed;

    // Only the codec of the packet's link is offered characters, so its
    // accept and EOP pulses are taken from both codecs without a select.
    // The accept pulse is registered here, so the engine sees a character
    // taken a cycle after the codec loaded it.
    wire in_idle   = state[IDLE];
    wire in_send   = state[SEND];
    wire in_eop    = state[EOP];
    wire in_sent   = state[SENT];
    wire in_drain  = state[DRAIN];
    wire in_abort  = state[ABORT];
    wire in_guard  = state[GUARD];
    wire in_packet = in_send || in_eop || in_sent;
    wire sending   = in_send || in_eop || in_abort;

    wire taken;
    wire taken_end;                          // the character taken was an end marker
    wire eop_sent   = |tx_eop_sent;
    wire run_now    = link_run[link];
    wire stalling   = sending && (hold_valid || !in_send) && run_now && !link_credit[link];
    wire cut_next   = !in_idle && !in_drain && !run_now;
    wire flush_next = (in_send || in_drain) && src_flushed;

    // A cut link, an expired credit stall and an emptied FIFO are acted on
    // a cycle after they are seen, to keep the codecs' and FIFOs' status out
    // of the next-state logic. The next packet is chosen from a copy of the
    // links' Run bits that is a cycle old for the same reason.
    wire       cut;
    wire       stall_out;
    wire       fail;                         // cut or stall_out
    wire       stalled;
    wire       stall_reached;
    wire       flush;
    wire [1:0] run_seen;

    // The FIFO is read when the holding register is empty, a decision made
    // from registers only. A reply being drained is read until its last
    // byte is held. A byte taken in the cycle in which a packet fails stays
    // held, so a reply that fails on its last byte is not drained further.
    wire reading  = (in_send && !hold_valid) || (in_drain && !hold_last);
    wire advance  = reading && src_valid;
    wire all_read = !in_send || hold_last;
    wire last_out = hold_last && taken;

    // FIFO HEADS
    // The heads are registered every cycle, and a head is cleared in the
    // cycle in which its FIFO is rewound, because the queue that it shows
    // then is the one before the rewind.
    wire ctl_reply = !ctl_tag[1];
    wire ctl_link  = ctl_reply ? ctl_tag[0] : active_link;
    wire head_ctl;                           // control packet waiting
    wire head_reply;
    wire head_link;
    wire head_sci;                           // science packet waiting

    // FIFO and codec ports
    // Release and rewind reach the FIFO a cycle late. A rewind in IDLE
    // acknowledges a FIFO that was emptied by a reset.
    wire settling = release_q || rewind_q;

    assign tx_data     = hold_data;
    assign sci_ready   = !source && reading;
    assign ctl_ready   = source && reading;
    assign sci_release = !source && release_q;
    assign ctl_release = source && release_q;
    assign sci_rewind  = !source && rewind_q;
    assign ctl_rewind  = source && rewind_q;

    // NEXT PACKET
    // The choice is registered from the head and Run copies, and the engine
    // starts it from IDLE in the next cycle, so neither the heads nor the
    // Run copies reach the state. A choice is made only in IDLE, outside a
    // rewind and after a cycle without one, so every choice is made while
    // the engine is still in IDLE and none from a queue before its rewind.
    wire choice_valid;                       // a packet can start
    wire choice_drain;                       // reply whose link is not in Run
    wire choice_source;
    wire choice_link;
    wire choice_reply;

    wire head_run          = run_seen[head_link];
    wire choice_free       = in_idle && !rewind_q && !choice_valid;
    wire choice_valid_next = choice_free && (head_ctl ? head_reply || head_run : head_sci && run_seen[active_link]);
    wire choice_drain_next = head_ctl && head_reply && !head_run;
    wire choice_link_next  = head_ctl ? head_link : active_link;

    wire any_flushed = ctl_flushed || sci_flushed;
    wire start       = choice_valid && !any_flushed;
    wire flush_ack   = in_idle && !settling && any_flushed;

    // ENGINE
    // Every state bit and output has its own sum of terms over registered
    // conditions. The terms use the one-hot code, so a state's exit names
    // only the states that have it.

    // A writer reset empties the FIFO under a packet. If bytes of it went
    // out, the packet is closed with EEP, and it is lost.
    wire flush_abort = in_send && flush && (opened || taken) && !cut;

    // A link that leaves Run or a credit stall ends the packet. A credit
    // stall also resets the link, so the peer closes the open packet with EEP
    // before anything else arrives.
    wire fail_rewind = in_packet && !flush && fail && !reply;
    wire fail_drop   = fail && reply && (in_eop || in_sent || (in_send && !flush && hold_last));
    wire fail_drain  = in_send && !flush && fail && reply && !all_read;
    wire drain_done  = in_drain && !flush && hold_last;

    // The byte offered before an abort can still be taken after it, so the
    // abort ends only when the end marker itself has been taken.
    wire abort_done  = in_abort && (cut || taken_end || stall_out);

    // When tx_eop_sent pulses, the EOP can still be on the cable or reach a
    // peer that has already dropped the link. The packet is released only
    // after its link has stayed in Run for GUARD_CYCLES, a break inside the
    // guard rewinds it, and the next packet waits for the guard to end.
    wire guard_over;
    wire guard_fail  = in_guard && fail;
    wire guard_done  = in_guard && !fail && guard_over;

    wire [6:0] state_next;

    assign state_next[IDLE]  = (in_idle && !start) || ~|state ||
                               (in_send && flush && !((opened || taken) && !cut)) ||
                               (in_send && !flush && fail && (!reply || hold_last)) ||
                               ((in_eop || in_sent) && fail) || (in_drain && (flush || hold_last)) ||
                               abort_done || (in_guard && (fail || guard_over));
    assign state_next[SEND]  = (start && !choice_drain) || (in_send && !flush && !fail && !last_out);
    assign state_next[EOP]   = !fail && ((in_send && !flush && last_out) || (in_eop && !taken));
    assign state_next[SENT]  = !fail && ((in_eop && taken) || (in_sent && !eop_sent));
    assign state_next[DRAIN] = (start && choice_drain) || fail_drain || (in_drain && !flush && !hold_last);
    assign state_next[ABORT] = flush_abort || (in_abort && !abort_done);
    assign state_next[GUARD] = !fail && ((in_sent && eop_sent) || (in_guard && !guard_over));

    // Only SEND and DRAIN hold a byte, so the holding register is empty in
    // every other state.
    wire       keep_held       = !taken && !flush && !fail;
    wire       source_next     = flush_ack ? ctl_flushed : start ? choice_source : source;
    wire       link_next       = start ? choice_link : link;
    wire       reply_next      = start ? choice_reply : reply;
    wire       opened_next     = !in_idle && (opened || taken);
    wire       hold_valid_next = (in_send && (hold_valid ? keep_held : src_valid)) ||
                                 (in_drain && (hold_valid || src_valid));
    wire       hold_last_next  = (in_send && (hold_valid ? hold_last && keep_held : src_valid && src_last)) ||
                                 (in_drain && (hold_last || (src_valid && src_last)));
    wire       release_next    = fail_drop || guard_done || drain_done;
    wire       rewind_next     = flush_ack || fail_rewind || guard_fail;
    wire       dropped_next    = fail_drop || drain_done;
    wire       reset_link      = stall_out && ((in_packet && (opened || !reply)) || (in_abort && !taken_end));
    wire [1:0] link_reset_next = {reset_link && link, reset_link && !link};

    // The offer to the codecs is registered from the present state, so it
    // follows the state a cycle late. Characters load at least four strobes
    // apart, and the accept pulse is already a cycle late, so an offer is
    // withdrawn one cycle before the next character can load.
    wire ending_now   = in_eop || in_abort;
    wire offer_now    = in_send ? hold_valid : ending_now;

    tmr_group #(.WIDTH(37), .INIT({8'd0, 7'd1, 22'd0})) u_engine (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({head_ctl, choice_link_next, head_ctl && head_reply,
            |tx_ready && tx_end, cut_next || (stalled && stall_reached), flush_next, link_run,
            state_next, source_next, link_next, reply_next, opened_next,
            hold_valid_next, hold_last_next, release_next, rewind_next, link_reset_next,
            link && offer_now, !link && offer_now, ending_now, in_abort, cut_next,
            choice_valid_next, choice_drain_next, ctl_valid && !ctl_rewind, ctl_reply, ctl_link,
            sci_valid && !sci_rewind, |tx_ready}),
        .q({choice_source, choice_link, choice_reply,
            taken_end, fail, flush, run_seen, state, source, link, reply, opened,
            hold_valid, hold_last, release_q, rewind_q, link_reset,
            tx_valid, tx_end, tx_error, cut, choice_valid, choice_drain, head_ctl, head_reply, head_link, head_sci,
            taken}),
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
