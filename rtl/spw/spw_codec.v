// SpaceWire link interface: state machine, credit, data-strobe transmit and receive.
module spw_codec #(
    parameter RESET_CYCLES      = 640,       // 6.4 us
    parameter WAIT_CYCLES       = 1280,      // 12.8 us
    parameter DISCONNECT_CYCLES = 85,        // 850 ns
    parameter SLOW_DIVIDER      = 10         // 10 Mb/s outside Run
) (
    input  wire       clk,
    input  wire       rst,

    // control and status
    input  wire       link_enable,
    input  wire       link_reset,
    output wire [2:0] link_state,
    output wire       link_run,
    output reg        link_error,
    output wire       tx_credit,
    output wire       tmr_corrected,

    // data and strobe pins
    input  wire       din,
    input  wire       sin,
    output wire       dout,
    output wire       sout,

    // transmit characters
    input  wire       tx_valid,
    input  wire [7:0] tx_data,
    input  wire       tx_end,
    input  wire       tx_error,
    output wire       tx_ready,
    output wire       tx_eop_sent,

    // received time-codes
    output reg        tc_valid,
    output reg  [7:0] tc_value,

    // received packets in ctrl25
    input  wire       ctrl_clk,
    input  wire       ctrl_rst,
    output wire       rx_valid,
    output wire [7:0] rx_data,
    output wire       rx_end,
    output wire       rx_error,
    input  wire       rx_ready
);

    // TOKEN KINDS
    localparam KIND_NULL     = 3'd0;
    localparam KIND_FCT      = 3'd1;
    localparam KIND_DATA     = 3'd2;
    localparam KIND_EOP      = 3'd3;
    localparam KIND_EEP      = 3'd4;
    localparam KIND_TIMECODE = 3'd5;
    localparam KIND_PARITY   = 3'd6;
    localparam KIND_ESCAPE   = 3'd7;

    localparam BUFFER_ADDR = 6;                  // receive credit buffer, 64 N-chars
    localparam BUFFER_SIZE = 1 << BUFFER_ADDR;

    // RECEIVE CLOCK DOMAIN
    // The recovered clock runs only while the peer transmits. The receive
    // domain is reset with tx100 alone, and a link restart reaches the
    // receiver as an epoch toggle, so no bit is lost to a reset release
    // when the peer starts.
    wire        rx_clk = din ^ sin;
    wire        rx_reset;
    wire        token_write;
    wire [11:0] token_word;
    wire        rx_activity;
    wire        epoch;
    wire        epoch_rx;                    // epoch as the receiver sees it
    wire        epoch_corrected;

    reg         rst_hold;                    // released a cycle after rst

    always @(posedge clk or posedge rst)
        if (rst)
            rst_hold <= 1'b1;
        else
            rst_hold <= 1'b0;

    reset_sync rx_reset_sync (.clk(rx_clk), .rst_in(rst_hold), .rst_out(rx_reset));

    // The epoch leaves the state group through three launch copies, which
    // are voted after their synchronizers, so an upset in one of them does
    // not restart the receiver.
    cdc_sync_voted epoch_to_rx (
        .src_clk(clk), .src_rst(rst), .d(epoch), .corrected(epoch_corrected),
        .clk(rx_clk), .rst(rx_reset), .q(epoch_rx));

    spw_receiver receiver (
        .rx_clk(rx_clk), .rx_rst(rx_reset), .din(din), .epoch(epoch_rx),
        .token_valid(token_write), .token(token_word), .activity(rx_activity));

    // TOKENS INTO TX100
    // The crossing is reset again at every link restart, and in Run a
    // restart of the crossing itself, which loses tokens, is a link error
    // (see CREDIT).
    wire        token_ready;
    wire        token_open;
    wire [11:0] token_out;
    reg  [10:0] token;
    reg         token_restart;
    wire        resetting;                   // state is ErrorReset

    always @(posedge clk or posedge rst)
        if (rst)
            token_restart <= 1'b1;
        else
            token_restart <= resetting;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_async_fifo #(.WIDTH(12), .ADDR(3)) token_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_reset), .wr_valid(token_write), .wr_data(token_word),
        .wr_ready(), .wr_open(),
        .rd_clk(clk), .rd_rst(token_restart), .rd_valid(token_ready), .rd_data(token_out), .rd_ready(1'b1),
        .rd_open(token_open));
    /* verilator lint_on PINCONNECTEMPTY */

    // The token is decoded and its epoch compared on the way into the
    // register. The epoch changes only on entry to ErrorReset, where every
    // token is ignored, so comparing a cycle early is safe. The decoded
    // flags are not gated with ErrorReset, because every use of them either
    // ignores ErrorReset or is cleared in it.
    wire       token_current = token_ready && (token_out[11] == epoch);
    wire [2:0] kind_out      = token_out[10:8];
    wire [2:0] kind          = token[10:8];
    reg        got_null;
    reg        got_fct;
    reg        got_nchar;
    reg        got_timecode;
    reg        got_parity;                   // parity or escape error

    always @(posedge clk or posedge rst)
        if (rst) begin
            got_null     <= 1'b0;
            got_fct      <= 1'b0;
            got_nchar    <= 1'b0;
            got_timecode <= 1'b0;
            got_parity   <= 1'b0;
        end else begin
            got_null     <= token_current && kind_out == KIND_NULL;
            got_fct      <= token_current && kind_out == KIND_FCT;
            got_nchar    <= token_current && (kind_out == KIND_DATA || kind_out == KIND_EOP ||
                                              kind_out == KIND_EEP);
            got_timecode <= token_current && kind_out == KIND_TIMECODE;
            got_parity   <= token_current && (kind_out == KIND_PARITY || kind_out == KIND_ESCAPE);
        end

    always @(posedge clk)
        token <= token_out[10:0];

    // DISCONNECT DETECTION
    // The flag is registered, so a disconnect is declared one cycle after
    // the count reaches DISCONNECT_CYCLES.
    wire        activity_sync;
    reg         activity_seen;
    wire        first_bit;
    wire [6:0]  quiet;
    wire        disconnect;
    reg         first_bit_next;
    reg  [6:0]  quiet_next;
    reg         disconnect_next;

    cdc_sync activity_to_tx (.clk(clk), .rst(1'b0), .d(rx_activity), .q(activity_sync));

    always @(posedge clk)
        activity_seen <= activity_sync;

    always @(*) begin
        first_bit_next  = first_bit;
        quiet_next      = quiet;
        disconnect_next = 1'b0;
        if (resetting) begin
            first_bit_next = 1'b0;
            quiet_next     = 7'd0;
        end else if (activity_sync != activity_seen) begin
            first_bit_next = 1'b1;
            quiet_next     = 7'd0;
        end else begin
            if (!disconnect)
                quiet_next = quiet + 7'd1;
            disconnect_next = first_bit && (quiet >= DISCONNECT_CYCLES[6:0]);
        end
    end

    wire [2:0] corrected;                    // per group

    tmr_group #(.WIDTH(9), .INIT(9'd0)) u_disconnect (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({first_bit_next, quiet_next, disconnect_next}),
        .q({first_bit, quiet, disconnect}), .corrected(corrected[0]));

    assign tmr_corrected = |corrected | epoch_corrected;

    // CREDIT
    wire [5:0] tx_tokens;                    // N-chars the peer accepts
    wire [5:0] rx_granted;                   // N-chars granted to the peer
    reg  [BUFFER_ADDR:0] buffer_count;
    wire       credit_error;
    reg        buffer_fault;                 // receive buffer pointers disagree
    wire       fct_request;
    wire       fct_taken;
    wire       char_taken;
    wire       credit_flag;

    assign tx_credit = credit_flag;

    // STATE MACHINE
    // The state is held one-hot with the state of the previous cycle, so the
    // timer restart and the epoch toggle come from registers and not from
    // the next-state logic. The timeouts are compared a cycle ahead and the
    // timer restarts a cycle after a state change. A timeout flag counts only
    // in a state that was also held on the cycle before, when it was computed.
    wire [5:0]  state;                       // Run to ErrorReset, one-hot
    wire [5:0]  previous;
    wire [10:0] timer;
    wire        reset_expired;
    wire        wait_expired;
    wire        null_seen;
    wire        in_reset      = state[0];
    wire        in_wait       = state[1];
    wire        in_ready      = state[2];
    wire        in_started    = state[3];
    wire        in_connecting = state[4];
    wire        running       = state[5];
    wire        state_changed = |(state ^ previous);
    wire        timing_reset  = in_reset && previous[0];
    wire        timing_wait   = (in_wait && previous[1]) || (in_started && previous[3]) ||
                                (in_connecting && previous[4]);
    wire        rx_fault      = disconnect || got_parity;
    wire        order_fault   = got_fct || got_nchar || got_timecode;
    wire        early_fault   = rx_fault || order_fault;
    wire        connect_fault = rx_fault || got_nchar || got_timecode;
    wire        reset_done    = timing_reset && reset_expired;
    wire        wait_done     = timing_wait && wait_expired;
    wire        connect_hold  = in_connecting && !connect_fault && link_enable && !wait_done;
    reg  [5:0]  next_state;
    reg         next_error;

    assign resetting  = in_reset;
    assign link_run   = running;
    assign link_state = {in_connecting | running, in_ready | in_started, in_wait | in_started | running};

    always @(*) begin
        next_state[0] = link_reset || ~|state ||
                        (in_reset && !reset_done) ||
                        ((in_wait || in_ready) && early_fault) ||
                        (in_started && (early_fault || !link_enable || wait_done)) ||
                        (in_connecting && (connect_fault || !link_enable || wait_done)) ||
                        (running && (rx_fault || credit_error || !link_enable));
        next_state[1] = !link_reset &&
                        ((in_reset && reset_done) || (in_wait && !early_fault && !wait_done));
        next_state[2] = !link_reset && !early_fault &&
                        ((in_wait && wait_done) || (in_ready && !link_enable));
        next_state[3] = !link_reset && !early_fault && link_enable &&
                        (in_ready || (in_started && !wait_done && !null_seen && !got_null));
        next_state[4] = !link_reset &&
                        ((in_started && !early_fault && link_enable && !wait_done && (null_seen || got_null)) ||
                         (connect_hold && !got_fct));
        next_state[5] = !link_reset &&
                        ((connect_hold && got_fct) ||
                         (running && !rx_fault && !credit_error && link_enable));
        next_error    = ((in_wait || in_ready || in_started) && early_fault) ||
                        (in_connecting && connect_fault) ||
                        (running && (rx_fault || credit_error));
    end

    wire        null_next  = !in_reset && (null_seen || got_null);
    wire [10:0] timer_next = state_changed ? 11'd1 : timer + 11'd1;

    tmr_group #(.WIDTH(27), .INIT({6'd1, 6'd1, 1'b0, 11'd0, 3'b000})) u_state (
        .clk(clk), .rst(rst), .load(1'b1),
        .d({next_state, state, epoch ^ (in_reset && !previous[0]), timer_next,
            !state_changed && (timer >= RESET_CYCLES[10:0] - 11'd2),
            !state_changed && (timer >= WAIT_CYCLES[10:0] - 11'd2),
            null_next}),
        .q({state, previous, epoch, timer, reset_expired, wait_expired, null_seen}),
        .corrected(corrected[1]));

    always @(posedge clk or posedge rst)
        if (rst)
            link_error <= 1'b0;
        else
            link_error <= next_error;

    // TRANSMIT CREDIT AND GRANTS
    // The characters sent are counted a cycle late, from registered pulses,
    // so the transmitter's load decision stays out of the counter logic.
    // This is safe because characters are at least four strobes apart and a
    // granted credit cannot be used before the FCT has crossed the link.
    // The limit checks use flags of the next counts, registered. An FCT is
    // checked against the count less a send still to be counted.
    wire       fct_sent;
    wire       char_sent;
    wire       over_48;
    wire       over_49;
    wire       granted_any;
    wire       granted_use  = got_nchar && granted_any;
    wire [5:0] tokens_next  = tx_tokens + (got_fct ? 6'd8 : 6'd0) - {5'd0, char_sent};
    wire [5:0] granted_next = rx_granted + (fct_sent ? 6'd8 : 6'd0) - {5'd0, granted_use};

    // flags of the next counts
    wire credit_next      = got_fct || (char_sent ? tx_tokens != 6'd1 : tx_tokens != 6'd0);
    wire over_48_next     = got_fct ? (char_sent ? tx_tokens > 6'd41 : tx_tokens > 6'd40)
                                    : (char_sent ? tx_tokens > 6'd49 : tx_tokens > 6'd48);
    wire over_49_next     = got_fct ? (char_sent ? tx_tokens > 6'd42 : tx_tokens > 6'd41)
                                    : (char_sent ? tx_tokens > 6'd50 : tx_tokens > 6'd49);
    wire granted_any_next = fct_sent || (granted_use ? rx_granted != 6'd1 : rx_granted != 6'd0);

    // A credit error is acted on a cycle after the character that caused it.
    // The character is not stored, and the state machine then resets the
    // link and the counts. A closed token crossing and a fault of the
    // receive buffer lose characters too, so they are taken as credit
    // errors, which keeps them out of the state machine's own logic.
    wire credit_error_next = (got_fct && (char_sent ? over_49 : over_48)) || (got_nchar && !granted_any) ||
                             !token_open || buffer_fault;

    // FCT request
    // An FCT is requested while the credit granted is at most 48 and the
    // buffer holds that credit plus 8 plus one slot for the EEP that closes a
    // packet cut by a link error. The room check is two registers deep (sum,
    // then compare), so a request waits three more cycles after an FCT for
    // the new grant count, which is still before the next character loads.
    wire       room_ok;
    wire       fct_settle;
    wire       fct_settle_2;
    wire [6:0] committed;                    // granted plus buffered
    wire       request_next = !fct_taken && !fct_sent && !fct_settle && !fct_settle_2 && room_ok;
    wire       room_next    = (rx_granted <= 6'd48) && (committed <= 7'd55);

    tmr_group #(.WIDTH(30), .INIT(30'd0)) u_credit (
        .clk(clk), .rst(rst), .load(1'b1),
        .d(resetting ? 30'd0 : {tokens_next, granted_next, request_next, credit_next,
                                fct_taken, char_taken && running,
                                over_48_next, over_49_next, granted_any_next,
                                room_next, fct_sent, fct_settle,
                                {1'b0, rx_granted} + buffer_count, credit_error_next}),
        .q({tx_tokens, rx_granted, fct_request, credit_flag, fct_sent, char_sent,
            over_48, over_49, granted_any, room_ok, fct_settle, fct_settle_2, committed,
            credit_error}),
        .corrected(corrected[2]));

    // TRANSMITTER
    wire tx_enable = in_started || in_connecting || running;

    spw_transmitter #(.SLOW_DIVIDER(SLOW_DIVIDER)) transmitter (
        .clk(clk), .rst(rst), .enable(tx_enable), .fast(running),
        .fct_enable(in_connecting || running),
        .data_enable(running && tx_credit),
        .fct_request(fct_request), .fct_taken(fct_taken),
        .char_valid(tx_valid), .char_data(tx_data), .char_end(tx_end), .char_error(tx_error),
        .char_taken(char_taken), .eop_sent(tx_eop_sent),
        .dout(dout), .sout(sout));

    assign tx_ready = char_taken;

    // TIME-CODES
    always @(posedge clk or posedge rst)
        if (rst) begin
            tc_valid <= 1'b0;
            tc_value <= 8'd0;
        end else begin
            tc_valid <= got_timecode && running;
            if (got_timecode && running)
                tc_value <= token[7:0];
        end

    // RECEIVE BUFFER
    // N-chars land here against the credit granted. A packet cut by a
    // link error is closed with an EEP so the reader never joins two packets.
    reg  [9:0]             buffer_mem [0:BUFFER_SIZE-1];
    reg  [BUFFER_ADDR-1:0] buffer_head;
    reg  [BUFFER_ADDR-1:0] buffer_tail;
    reg                    packet_open;
    wire                   link_cut   = packet_open && resetting;
    wire                   store_char = got_nchar && running && granted_any;
    wire                   store      = store_char || link_cut;
    wire [9:0]             store_word = link_cut ? 10'h300 :
                                        kind == KIND_DATA ? {2'b00, token[7:0]} :
                                        kind == KIND_EOP  ? 10'h100 : 10'h300;
    wire [9:0]             head_word  = buffer_mem[buffer_head];
    wire                   forward_ready;
    wire                   reader_open;       // write side of the crossing open
    reg                    skipping;
    reg                    stage_valid;       // a word waits for the crossing
    reg  [9:0]             stage_word;
    wire                   waiting    = buffer_count != 0 && !buffer_fault;
    wire                   forward    = waiting && reader_open && !stage_valid && !skipping;
    wire                   skip       = waiting && (!reader_open || skipping);
    wire                   pop        = forward || skip;

    always @(posedge clk)
        if (store)
            buffer_mem[buffer_tail] <= store_word;

    // The buffer outlives link restarts, so its pointers are checked: the
    // count must match head and tail. On a mismatch the buffer is emptied
    // and, in Run, the link restarts, which resets the credit and closes
    // the open packet with an EEP.
    always @(posedge clk or posedge rst)
        if (rst) begin
            buffer_head  <= {BUFFER_ADDR{1'b0}};
            buffer_tail  <= {BUFFER_ADDR{1'b0}};
            buffer_count <= {(BUFFER_ADDR + 1){1'b0}};
            packet_open  <= 1'b0;
        end else begin
            if (store) begin
                buffer_tail <= buffer_tail + 1'b1;
                packet_open <= !store_word[8];
            end
            if (buffer_fault) begin
                buffer_head  <= store ? buffer_tail + 1'b1 : buffer_tail;
                buffer_count <= {(BUFFER_ADDR + 1){1'b0}};
            end else begin
                if (pop)
                    buffer_head <= buffer_head + 1'b1;
                if (store && !pop)
                    buffer_count <= buffer_count + 1'b1;
                else if (pop && !store)
                    buffer_count <= buffer_count - 1'b1;
            end
        end

    always @(posedge clk or posedge rst)
        if (rst)
            buffer_fault <= 1'b0;
        else
            buffer_fault <= !buffer_fault &&
                            (buffer_count[BUFFER_ADDR-1:0] != buffer_tail - buffer_head ||
                             (buffer_count[BUFFER_ADDR] && buffer_count[BUFFER_ADDR-1:0] != 0));

    // READER CLOSED
    // A reset of either side or a restart of the crossing empties it, and
    // it may have held the head of a packet that is still arriving. Words
    // are dropped while the crossing is closed, and a packet cut by that is
    // dropped up to and including its end marker, so the reader never
    // receives a packet tail. The next packet reaches ctrl25 whole.
    reg forwarded_open;                      // a packet is partly forwarded

    always @(posedge clk or posedge rst)
        if (rst) begin
            forwarded_open <= 1'b0;
            skipping       <= 1'b0;
        end else if (!reader_open) begin
            forwarded_open <= 1'b0;
            if (skip)
                skipping <= !head_word[8];
            else if (forwarded_open)
                skipping <= 1'b1;
        end else begin
            if (forward)
                forwarded_open <= !head_word[8];
            if (skip && head_word[8])
                skipping <= 1'b0;
        end

    // STAGE
    // A word leaves the buffer into this register only while the register
    // is empty, so the crossing's full flag, computed on the far side of the
    // die with the ctrl25 logic, never reaches the buffer's pop. That halves
    // the forwarding rate to 50 Mwords/s, five times the link's. A closed
    // crossing drops the staged word with the rest of its packet.
    always @(posedge clk or posedge rst)
        if (rst) begin
            stage_valid <= 1'b0;
            stage_word  <= 10'd0;
        end else if (!reader_open) begin
            stage_valid <= 1'b0;
        end else if (forward) begin
            stage_valid <= 1'b1;
            stage_word  <= head_word;
        end else if (forward_ready) begin
            stage_valid <= 1'b0;
        end

    // PACKETS INTO CTRL25
    wire       crossing_valid;
    wire       crossing_open;
    wire [9:0] rx_word;
    reg        reading;                      // a packet is partly read
    reg        cut;                          // an EEP is owed to the reader

    cdc_async_fifo #(.WIDTH(10), .ADDR(4), .REGISTERED_FULL(1)) packet_crossing (
        .wr_clk(clk), .wr_rst(rst_hold), .wr_valid(stage_valid),
        .wr_data(stage_word), .wr_ready(forward_ready), .wr_open(reader_open),
        .rd_clk(ctrl_clk), .rd_rst(ctrl_rst), .rd_valid(crossing_valid), .rd_data(rx_word),
        .rd_ready(rx_ready && !cut), .rd_open(crossing_open));

    // PACKET CUT IN CTRL25
    // When the crossing closes under a packet that the reader has started,
    // the reader is given an EEP in its place, so the head is not joined to
    // the packet after it.
    always @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst) begin
            reading <= 1'b0;
            cut     <= 1'b0;
        end else if (cut) begin
            if (rx_ready) begin
                reading <= 1'b0;
                cut     <= 1'b0;
            end
        end else if (!crossing_open) begin
            cut <= reading;
        end else if (crossing_valid && rx_ready) begin
            reading <= !rx_word[8];
        end

    assign rx_valid = crossing_valid || cut;
    assign rx_data  = cut ? 8'd0 : rx_word[7:0];
    assign rx_end   = rx_word[8] || cut;
    assign rx_error = rx_word[9] || cut;

endmodule
