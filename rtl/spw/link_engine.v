// Next state of the link manager's packet engine, mapped by synthesis as a module of its own.
(* keep_hierarchy *)
module link_engine (
    // engine state, voted
    input  wire [6:0] state,
    input  wire       source,
    input  wire       link,
    input  wire       reply,
    input  wire       opened,
    input  wire       hold_valid,
    input  wire       hold_last,
    input  wire       release_q,
    input  wire       rewind_q,
    input  wire       taken,
    input  wire       taken_end,
    input  wire       fail,
    input  wire       flush,
    input  wire       cut,
    input  wire [1:0] run_seen,
    input  wire       head_ctl,
    input  wire       head_reply,
    input  wire       head_link,
    input  wire       head_sci,
    input  wire       choice_valid,
    input  wire       choice_drain,
    input  wire       choice_source,
    input  wire       choice_link,
    input  wire       choice_reply,

    // other groups, codecs and FIFOs
    input  wire       active_link,
    input  wire       stalled,
    input  wire       stall_reached,
    input  wire       stall_out,
    input  wire       guard_over,
    input  wire [1:0] link_run,
    input  wire [1:0] tx_eop_sent,
    input  wire       sci_valid,
    input  wire       sci_last,
    input  wire       sci_flushed,
    input  wire       ctl_valid,
    input  wire       ctl_last,
    input  wire [1:0] ctl_tag,
    input  wire       ctl_flushed,

    // next state
    output wire [6:0] state_next,
    output wire       source_next,
    output wire       link_next,
    output wire       reply_next,
    output wire       opened_next,
    output wire       hold_valid_next,
    output wire       hold_last_next,
    output wire       release_next,
    output wire       rewind_next,
    output wire [1:0] link_reset_next,
    output wire [1:0] tx_valid_next,
    output wire       tx_end_next,
    output wire       tx_error_next,
    output wire       fail_next,
    output wire       flush_next,
    output wire       cut_next,
    output wire       head_ctl_next,
    output wire       head_reply_next,
    output wire       head_link_next,
    output wire       head_sci_next,
    output wire       choice_valid_next,
    output wire       choice_drain_next,
    output wire       choice_source_next,
    output wire       choice_link_next,
    output wire       choice_reply_next,

    // FIFO read and status pulse
    output wire       reading,
    output wire       advance,
    output wire       dropped_next
);

    // ENGINE STATES, one-hot
    localparam IDLE  = 0;
    localparam SEND  = 1;
    localparam EOP   = 2;
    localparam SENT  = 3;
    localparam DRAIN = 4;
    localparam ABORT = 5;
    localparam GUARD = 6;

    wire in_idle   = state[IDLE];
    wire in_send   = state[SEND];
    wire in_eop    = state[EOP];
    wire in_sent   = state[SENT];
    wire in_drain  = state[DRAIN];
    wire in_abort  = state[ABORT];
    wire in_guard  = state[GUARD];
    wire in_packet = in_send || in_eop || in_sent;

    wire src_valid   = source ? ctl_valid : sci_valid;
    wire src_last    = source ? ctl_last : sci_last;
    wire src_flushed = source ? ctl_flushed : sci_flushed;
    wire eop_sent    = |tx_eop_sent;

    // REGISTERED CONDITIONS
    // A cut link, an expired credit stall and an emptied FIFO are acted on
    // a cycle after they are seen, to keep the codecs' and FIFOs' status out
    // of the next-state logic. Only the packet states can be cut.
    assign cut_next   = !in_idle && !in_drain && !link_run[link];
    assign fail_next  = cut_next || (stalled && stall_reached);
    assign flush_next = (in_send || in_drain) && src_flushed;

    // HOLDING REGISTER
    // The FIFO is read when the holding register is empty, a decision made
    // from registers only. A reply being drained is read until its last
    // byte is held. A byte taken in the cycle in which a packet fails stays
    // held, so a reply that fails on its last byte is not drained further.
    // Only SEND and DRAIN hold a byte, and hold_last is set only with
    // hold_valid, for a held last byte.
    wire keep_held = !taken && !flush && !fail;
    wire last_out  = hold_last && taken;

    assign reading         = (in_send && !hold_valid) || (in_drain && !hold_last);
    assign advance         = reading && src_valid;
    assign hold_valid_next = (in_send && (hold_valid ? keep_held : src_valid)) ||
                             (in_drain && (hold_valid || src_valid));
    assign hold_last_next  = (in_send && (hold_valid ? hold_last && keep_held : src_valid && src_last)) ||
                             (in_drain && (hold_last || (src_valid && src_last)));

    // FIFO HEADS
    // The heads are registered every cycle. A head is registered as empty in
    // the cycle in which its FIFO is rewound, because the queue that it shows
    // then is the one from before the rewind.
    wire ctl_reply = !ctl_tag[1];

    assign head_ctl_next   = ctl_valid && !(source && rewind_q);
    assign head_reply_next = ctl_reply;
    assign head_link_next  = ctl_reply ? ctl_tag[0] : active_link;
    assign head_sci_next   = sci_valid && !(!source && rewind_q);

    // NEXT PACKET
    // The choice is registered from the head and Run copies, and the engine
    // starts it from IDLE in the next cycle, so neither reaches the state.
    // A choice is made only in IDLE, never while a rewind goes out and never
    // in the cycle after a choice, so a valid choice always finds the engine
    // still in IDLE.
    wire head_run = run_seen[head_link];

    assign choice_valid_next  = in_idle && !rewind_q && !choice_valid &&
                                (head_ctl ? head_reply || head_run : head_sci && run_seen[active_link]);
    assign choice_drain_next  = head_ctl && head_reply && !head_run;
    assign choice_source_next = head_ctl;
    assign choice_link_next   = head_ctl ? head_link : active_link;
    assign choice_reply_next  = head_ctl && head_reply;

    // Release and rewind reach the FIFO a cycle late. A rewind in IDLE
    // acknowledges a FIFO that was emptied by a reset, and it comes before
    // any start.
    wire any_flushed = ctl_flushed || sci_flushed;
    wire start       = choice_valid && !any_flushed;
    wire flush_ack   = in_idle && !release_q && !rewind_q && any_flushed;

    assign source_next = flush_ack ? ctl_flushed : start ? choice_source : source;
    assign link_next   = start ? choice_link : link;
    assign reply_next  = start ? choice_reply : reply;
    assign opened_next = !in_idle && (opened || taken);

    // PACKET ENDS
    // A writer reset empties the FIFO under a packet. If bytes of it went
    // out, the packet is closed with EEP, and it is lost.
    wire flush_abort = in_send && flush && (opened || taken) && !cut;

    // A link that leaves Run or a credit stall ends the packet. A credit
    // stall also resets the link, so the peer closes the open packet with EEP
    // before anything else arrives.
    wire fail_rewind = in_packet && !flush && fail && !reply;
    wire fail_drop   = fail && reply && (in_eop || in_sent || (in_send && !flush && hold_last));
    wire fail_drain  = in_send && !flush && fail && reply && !hold_last;
    wire drain_done  = in_drain && !flush && hold_last;
    wire reset_link  = stall_out && ((in_packet && (opened || !reply)) || (in_abort && !taken_end));

    // The byte offered before an abort can still be taken after it, so the
    // abort ends only when the end marker itself has been taken.
    wire abort_done  = in_abort && (cut || taken_end || stall_out);

    // When tx_eop_sent pulses, the EOP can still be on the cable or reach a
    // peer that has already dropped the link. The packet is released only
    // after its link has stayed in Run for the guard, a break inside the
    // guard rewinds it, and the next packet waits for the guard to end.
    wire guard_fail  = in_guard && fail;
    wire guard_done  = in_guard && !fail && guard_over;

    assign release_next    = fail_drop || guard_done || drain_done;
    assign rewind_next     = flush_ack || fail_rewind || guard_fail;
    assign dropped_next    = fail_drop || drain_done;
    assign link_reset_next = {reset_link && link, reset_link && !link};

    // STATE
    // Every state bit has its own sum of terms over registered conditions,
    // and each term names only the states in which its condition counts.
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

    // CODEC OFFER
    // The offer to the codecs is registered from the present state, so it
    // follows the state a cycle late. Characters load at least four strobes
    // apart, and the accept pulse is already a cycle late, so an offer is
    // withdrawn one cycle before the next character can load.
    wire ending_now = in_eop || in_abort;
    wire offer_now  = in_send ? hold_valid : ending_now;

    assign tx_valid_next = {link && offer_now, !link && offer_now};
    assign tx_end_next   = ending_now;
    assign tx_error_next = in_abort;

endmodule
