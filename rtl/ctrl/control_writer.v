// Writer of replies, events and housekeeping into the control packet FIFO.
module control_writer (
    input  wire         clk,
    input  wire         rst,

    // header fields
    input  wire [7:0]   dest_addr,
    input  wire [7:0]   timecode,
    input  wire         timecode_link,
    input  wire         timecode_valid,
    input  wire [31:0]  ms_count,

    // sources, highest priority first
    input  wire         reply_request,
    input  wire         reply_link,
    input  wire [15:0]  reply_seq,
    input  wire [63:0]  reply_payload,
    output reg          reply_done,
    output reg          reply_dropped,
    input  wire         event_request,
    input  wire [31:0]  event_payload,
    output reg          event_done,
    input  wire         hk_request,
    input  wire [511:0] hk_payload,
    output reg          hk_done,

    // control packet FIFO
    output reg          wr_valid,
    output reg  [7:0]   wr_data,
    output reg          wr_end,
    output wire         wr_abort,
    output reg  [1:0]   wr_tag,
    input  wire [15:0]  wr_free
);

    localparam [15:0] REPLY_BYTES = 16'd26;
    localparam [15:0] EVENT_BYTES = 16'd22;
    localparam [15:0] HK_BYTES    = 16'd82;

    localparam IDLE = 2'd0;
    localparam BODY = 2'd1;
    localparam HIGH = 2'd2;
    localparam LOW  = 2'd3;

    reg  [1:0]   state;
    reg  [2:0]   settle;                     // wr_free trails a write by two edges
    reg  [127:0] header;
    reg  [511:0] payload;
    reg  [6:0]   remaining;                  // header and payload bytes still to send
    reg  [4:0]   header_left;
    reg  [1:0]   source;                     // 0 reply, 1 event, 2 housekeeping
    reg  [15:0]  crc;
    reg  [15:0]  control_seq;                // housekeeping and events
    wire [15:0]  crc_next;
    wire [7:0]   body_byte = header_left != 5'd0 ? header[127:120] : payload[511:504];

    crc16_byte u_crc (.crc_in(crc), .data(body_byte), .crc_out(crc_next));

    assign wr_abort = 1'b0;

    wire [7:0] status = {4'd0, timecode_valid, 2'b00, timecode_link};

    function [127:0] header_for;
        input [7:0]  kind;
        input [7:0]  status_bits;
        input [15:0] number;
        input [7:0]  destination;
        input [7:0]  code;
        input [31:0] milliseconds;
        input [15:0] length;
        begin
            header_for = {destination, 8'hF1, kind, status_bits, number, code, 8'h00,
                          milliseconds, 16'h0000, length};
        end
    endfunction

    // Events and housekeeping leave room for a reply behind them, so only
    // replies not yet sent can fill the FIFO against the next reply.
    wire start_reply = reply_request && wr_free >= REPLY_BYTES;
    wire drop_reply  = reply_request && wr_free < REPLY_BYTES;
    wire start_event = !reply_request && event_request && wr_free >= EVENT_BYTES + REPLY_BYTES;
    wire start_hk    = !reply_request && !event_request && hk_request && wr_free >= HK_BYTES + REPLY_BYTES;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state         <= IDLE;
            settle        <= 3'd0;
            header        <= 128'd0;
            payload       <= 512'd0;
            remaining     <= 7'd0;
            header_left   <= 5'd0;
            source        <= 2'd0;
            crc           <= 16'hFFFF;
            control_seq   <= 16'd0;
            wr_valid      <= 1'b0;
            wr_data       <= 8'd0;
            wr_end        <= 1'b0;
            wr_tag        <= 2'd2;
            reply_done    <= 1'b0;
            reply_dropped <= 1'b0;
            event_done    <= 1'b0;
            hk_done       <= 1'b0;
        end else begin
            wr_valid      <= 1'b0;
            wr_end        <= 1'b0;
            reply_done    <= 1'b0;
            reply_dropped <= 1'b0;
            event_done    <= 1'b0;
            hk_done       <= 1'b0;
            if (settle != 3'd0)
                settle <= settle - 3'd1;

            case (state)
                // A reply that finds no room is dropped at once rather than
                // held, so a stalled link never blocks command execution.
                IDLE:
                    if (settle == 3'd0) begin
                        crc         <= 16'hFFFF;
                        header_left <= 5'd16;
                        if (drop_reply) begin
                            reply_done    <= 1'b1;
                            reply_dropped <= 1'b1;
                            settle        <= 3'd1;
                        end else if (start_reply) begin
                            header    <= header_for(8'h10, status, reply_seq, dest_addr, timecode,
                                                    ms_count, 16'd8);
                            payload   <= {reply_payload, 448'd0};
                            remaining <= 7'd24;
                            source    <= 2'd0;
                            wr_tag    <= {1'b0, reply_link};
                            state     <= BODY;
                        end else if (start_event) begin
                            header    <= header_for(8'h05, status, control_seq, dest_addr, timecode,
                                                    ms_count, 16'd4);
                            payload   <= {event_payload, 480'd0};
                            remaining <= 7'd20;
                            source    <= 2'd1;
                            wr_tag    <= 2'd2;
                            state     <= BODY;
                        end else if (start_hk) begin
                            header    <= header_for(8'h04, status, control_seq, dest_addr, timecode,
                                                    ms_count, 16'd64);
                            payload   <= hk_payload;
                            remaining <= 7'd80;
                            source    <= 2'd2;
                            wr_tag    <= 2'd2;
                            state     <= BODY;
                        end
                    end
                BODY: begin
                    wr_valid <= 1'b1;
                    wr_data  <= body_byte;
                    crc      <= crc_next;
                    if (header_left != 5'd0) begin
                        header      <= {header[119:0], 8'h00};
                        header_left <= header_left - 5'd1;
                    end else
                        payload <= {payload[503:0], 8'h00};
                    remaining <= remaining - 7'd1;
                    if (remaining == 7'd1)
                        state <= HIGH;
                end
                HIGH: begin
                    wr_valid <= 1'b1;
                    wr_data  <= crc[15:8];
                    state    <= LOW;
                end
                default: begin
                    wr_valid <= 1'b1;
                    wr_data  <= crc[7:0];
                    wr_end   <= 1'b1;
                    settle   <= 3'd4;
                    state    <= IDLE;
                    case (source)
                        2'd0:    reply_done <= 1'b1;
                        2'd1:    event_done <= 1'b1;
                        default: hk_done    <= 1'b1;
                    endcase
                    if (source != 2'd0)
                        control_seq <= control_seq + 16'd1;
                end
            endcase
        end

endmodule
