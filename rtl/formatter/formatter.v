// Science packet writer for flags, product slices and diagnostic slices.
module formatter (
    input  wire        clk,
    input  wire        rst,

    // settings
    input  wire [7:0]  dest_addr,
    input  wire        restart_products,

    // formatter port of dsp72_core
    input  wire        bank_swap,
    input  wire        interval_ready,
    input  wire [31:0] info_interval,
    input  wire [9:0]  info_frames,
    input  wire        info_corrupt,
    input  wire        info_tap_change,
    input  wire [7:0]  info_timecode,
    input  wire        info_link,
    input  wire        info_timecode_valid,
    input  wire        info_flags_enable,
    input  wire        info_diag_enable,
    input  wire        long_ready,
    input  wire [31:0] long_number,
    input  wire [10:0] long_intervals,
    input  wire [7:0]  long_timecode,
    input  wire        long_link,
    input  wire        long_timecode_valid,
    input  wire        long_products_enable,
    output reg         rd_req,
    output reg  [1:0]  rd_space,
    output reg  [2:0]  rd_index,
    output reg  [10:0] rd_addr,
    input  wire        rd_ack,
    input  wire [63:0] rd_data,

    // science packet FIFO
    output reg         wr_valid,
    output reg  [7:0]  wr_data,
    output reg         wr_end,
    output reg         wr_abort,
    input  wire [15:0] wr_free,

    // one pulse per dropped packet
    output wire        diag_dropped,
    output wire        flags_dropped,
    output wire        products_dropped,

    output wire        tmr_corrected
);

    // PACKET SIZES
    // A product needs room for itself and a flags packet, a diagnostic slice
    // for itself, a flags packet and a product, so neither can hold up the
    // packets ahead of it.
    localparam [15:0] FLAGS_BYTES   = 16'd402;
    localparam [15:0] PRODUCT_BYTES = 16'd4370;
    localparam [15:0] DIAG_BYTES    = 16'd6162;
    localparam [15:0] PRODUCT_ROOM  = PRODUCT_BYTES + FLAGS_BYTES;
    localparam [15:0] DIAG_ROOM     = DIAG_BYTES + PRODUCT_BYTES + FLAGS_BYTES;

    localparam [1:0] NONE    = 2'd0;
    localparam [1:0] FLAGS   = 2'd1;
    localparam [1:0] PRODUCT = 2'd2;
    localparam [1:0] DIAG    = 2'd3;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] HEADER = 3'd1;
    localparam [2:0] READ   = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] EMIT   = 3'd4;
    localparam [2:0] HIGH   = 3'd5;
    localparam [2:0] LOW    = 3'd6;
    localparam [2:0] DRAIN  = 3'd7;

    reg  [2:0]   state;
    reg  [1:0]   kind;
    reg  [2:0]   slice;
    reg  [6:0]   bin;                        // word number of a flags packet
    reg  [2:0]   index;
    reg  [3:0]   byte_left;
    reg  [127:0] header;
    reg  [63:0]  word;
    reg  [15:0]  crc;
    reg  [15:0]  science_seq;
    reg  [2:0]   settle;                     // wr_free trails a write by two edges, the room flags by three

    // DESTINATION
    // The triplicated dsp72 shadow that drives it sits with the moment engine,
    // far from the formatter, so its vote is registered here in a group loaded
    // on every edge. The stream enables need no copy here, because they come
    // with the interval and long-integration information and are read only at
    // those events.
    wire [7:0]   destination;
    wire         settings_corrected;
    wire         events_corrected;

    tmr_group #(.WIDTH(8)) u_settings (
        .clk(clk), .rst(rst), .load(1'b1), .d(dest_addr),
        .q(destination), .corrected(settings_corrected)
    );

    // EVENTS
    // The sequencer's pulses come from the moment engine across the die, so
    // they pass one triplicated register here and act a cycle late. A read
    // made in that cycle belongs to a packet that the late pulse aborts.
    wire [2:0] events;

    tmr_group #(.WIDTH(3)) u_events (
        .clk(clk), .rst(rst), .load(1'b1), .d({bank_swap, interval_ready, long_ready}),
        .q(events), .corrected(events_corrected)
    );

    assign tmr_corrected = settings_corrected | events_corrected;

    wire swap_event     = events[2];
    wire interval_event = events[1];
    wire long_event     = events[0];

    // SCHEDULE
    reg          flags_wait;
    reg  [3:0]   diag_left;
    reg          product_turn;               // a product may go in this interval
    reg  [3:0]   product_left;               // slices of the set not yet started
    reg  [3:0]   repeat_end;                 // slices 0 to repeat_end - 1 go again after a failover
    reg  [3:0]   repeat_left;
    reg          repeat_open;                // the product being written is a repeat
    reg          product_set;                // the standby bank holds a product set to send

    wire interval_end = swap_event | interval_event;
    wire event_now    = interval_end | long_event | restart_products;
    wire in_flight    = state != IDLE && state != DRAIN;
    wire last_byte    = state == LOW;

    wire abort_interval = interval_end && in_flight && !last_byte && (kind == FLAGS || kind == DIAG);
    wire abort_product  = long_event && in_flight && !last_byte && kind == PRODUCT;
    wire abort_new      = abort_product && !repeat_open;
    wire abort          = abort_interval | abort_product;

    // ROOM
    // The comparisons of the free space are registered, which keeps their
    // carry chains off the packet engine's enables. The room flags trail the
    // free space by one more edge, within the settle count after a packet.
    reg room_flags, room_prod, room_diag;

    always @(posedge clk) begin
        room_flags <= wr_free >= FLAGS_BYTES;
        room_prod  <= wr_free >= PRODUCT_ROOM;
        room_diag  <= wr_free >= DIAG_ROOM;
    end

    wire product_due = product_turn && (product_left != 4'd0 || repeat_left != 4'd0);
    wire ready       = state == IDLE && settle == 3'd0 && !event_now;
    wire start_flags = ready && flags_wait && room_flags;
    wire start_prod  = ready && !flags_wait && product_due && room_prod;
    wire start_diag  = ready && !flags_wait && !product_due && diag_left != 4'd0 && room_diag;

    // DROP COUNTS
    reg [3:0] owe_flags;
    reg [3:0] owe_diag;
    reg [3:0] owe_products;

    wire [3:0] lost_flags    = interval_end ? {3'd0, flags_wait} + {3'd0, abort_interval && kind == FLAGS} : 4'd0;
    wire [3:0] lost_diag     = interval_end ? diag_left + {3'd0, abort_interval && kind == DIAG} : 4'd0;
    wire [3:0] lost_products = long_event ? product_left + {3'd0, abort_new} : 4'd0;

    // Counts saturate, so a lost pulse needs fifteen drops owed at once.
    function [3:0] owe_next;
        input [3:0] owed;
        input [3:0] lost;
        reg   [4:0] sum;
        begin
            sum = {1'b0, owed} + {1'b0, lost} - {4'd0, owed != 4'd0};
            owe_next = sum[4] ? 4'hF : sum[3:0];
        end
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            owe_flags    <= 4'd0;
            owe_diag     <= 4'd0;
            owe_products <= 4'd0;
        end else begin
            owe_flags    <= owe_next(owe_flags, lost_flags);
            owe_diag     <= owe_next(owe_diag, lost_diag);
            owe_products <= owe_next(owe_products, lost_products);
        end

    assign flags_dropped    = owe_flags != 4'd0;
    assign diag_dropped     = owe_diag != 4'd0;
    assign products_dropped = owe_products != 4'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            flags_wait   <= 1'b0;
            diag_left    <= 4'd0;
            product_turn <= 1'b0;
            product_left <= 4'd0;
            repeat_end   <= 4'd0;
            repeat_left  <= 4'd0;
            product_set  <= 1'b0;
        end else begin
            // flags and diagnostics of one interval
            // Each kind is scheduled from the enables recorded with the interval,
            // so a later change of SCIENCE_CTRL never clears slices already due.
            if (interval_event) begin
                flags_wait <= info_flags_enable;
                diag_left  <= info_diag_enable ? 4'd8 : 4'd0;
            end else if (swap_event) begin
                flags_wait <= 1'b0;
                diag_left  <= 4'd0;
            end else begin
                if (start_flags)
                    flags_wait <= 1'b0;
                if (start_diag)
                    diag_left <= diag_left - 4'd1;
            end

            // The set that long_ready brings takes the turn of its interval
            // even where a slice of the old set has used or aborted it, or
            // the set would start an interval late and lose its last slice
            // to the next long_ready.
            if (interval_event | long_event)
                product_turn <= 1'b1;
            else if (start_prod)
                product_turn <= 1'b0;

            // product set of the standby Stokes bank
            // After a failover the slices not yet started keep their turns,
            // and the slices started before go again after them. A repeat
            // still waiting at the next long-integration swap is given up
            // uncounted, because its slice has already been written once.
            if (long_event) begin
                product_set  <= long_products_enable;
                product_left <= long_products_enable ? 4'd8 : 4'd0;
                repeat_end   <= 4'd0;
                repeat_left  <= 4'd0;
            end else if (restart_products && product_set) begin
                repeat_end  <= 4'd8 - product_left;
                repeat_left <= 4'd8 - product_left;
            end else if (start_prod && product_left != 4'd0)
                product_left <= product_left - 4'd1;
            else if (start_prod)
                repeat_left <= repeat_left - 4'd1;
        end

    // HEADER
    wire [7:0] info_status = {4'd0, info_timecode_valid, info_tap_change, info_corrupt, info_link};
    wire [7:0] long_status = {4'd0, long_timecode_valid, 2'b00, long_link};

    wire [127:0] flags_header = {destination, 8'hF1, 8'h01, info_status, science_seq, info_timecode,
                                 8'd0, info_interval, 6'd0, info_frames, 16'd384};
    wire [3:0]   product_next = product_left != 4'd0 ? 4'd8 - product_left : repeat_end - repeat_left;
    wire [3:0]   diag_next    = 4'd8 - diag_left;

    wire [127:0] prod_header  = {destination, 8'hF1, 8'h02, long_status, science_seq, long_timecode,
                                 4'd0, product_next, long_number, 5'd0, long_intervals, 16'd4352};
    wire [127:0] diag_header  = {destination, 8'hF1, 8'h03, info_status, science_seq, info_timecode,
                                 4'd0, diag_next, info_interval, 6'd0, info_frames, 16'd6144};

    // WORD ORDER
    // Flag and corrupt maps go out least significant byte first, the
    // moment and Stokes values most significant byte first.
    wire [63:0] swapped = {rd_data[7:0], rd_data[15:8], rd_data[23:16], rd_data[31:24],
                           rd_data[39:32], rd_data[47:40], rd_data[55:48], rd_data[63:56]};
    wire        count_word = kind == PRODUCT && index == 3'd4;
    wire        last_word  = kind == FLAGS   ? bin == 7'd47 :
                             kind == PRODUCT ? bin == 7'd127 && index == 3'd4 :
                                               bin == 7'd127 && index == 3'd5;
    wire        last_index = kind == FLAGS || (kind == PRODUCT ? index == 3'd4 : index == 3'd5);

    wire [7:0]  body_byte = state == HEADER ? header[127:120] : word[63:56];
    wire [15:0] crc_next;

    crc16_byte u_crc (.crc_in(crc), .data(body_byte), .crc_out(crc_next));

    // PACKET ENGINE
    always @(posedge clk or posedge rst)
        if (rst) begin
            state       <= IDLE;
            kind        <= NONE;
            slice       <= 3'd0;
            bin         <= 7'd0;
            index       <= 3'd0;
            byte_left   <= 4'd0;
            header      <= 128'd0;
            word        <= 64'd0;
            crc         <= 16'hFFFF;
            science_seq <= 16'd0;
            settle      <= 3'd0;
            repeat_open <= 1'b0;
            rd_req      <= 1'b0;
            rd_space    <= 2'd0;
            rd_index    <= 3'd0;
            rd_addr     <= 11'd0;
            wr_valid    <= 1'b0;
            wr_data     <= 8'd0;
            wr_end      <= 1'b0;
            wr_abort    <= 1'b0;
        end else begin
            rd_req   <= 1'b0;
            wr_valid <= 1'b0;
            wr_end   <= 1'b0;
            wr_abort <= 1'b0;
            if (settle != 3'd0)
                settle <= settle - 3'd1;

            if (abort) begin
                wr_abort <= 1'b1;
                settle   <= 3'd4;
                kind     <= NONE;
                state    <= (state == WAIT && !rd_ack) ? DRAIN : IDLE;
            end else
                case (state)
                    IDLE: begin
                        crc   <= 16'hFFFF;
                        bin   <= 7'd0;
                        index <= 3'd0;
                        byte_left <= 4'd15;
                        if (start_flags) begin
                            kind   <= FLAGS;
                            header <= flags_header;
                            state  <= HEADER;
                        end else if (start_prod) begin
                            kind        <= PRODUCT;
                            repeat_open <= product_left == 4'd0;
                            slice       <= product_next[2:0];
                            header      <= prod_header;
                            state       <= HEADER;
                        end else if (start_diag) begin
                            kind   <= DIAG;
                            slice  <= diag_next[2:0];
                            header <= diag_header;
                            state  <= HEADER;
                        end
                    end
                    HEADER: begin
                        wr_valid  <= 1'b1;
                        wr_data   <= body_byte;
                        crc       <= crc_next;
                        header    <= {header[119:0], 8'h00};
                        byte_left <= byte_left - 4'd1;
                        if (byte_left == 4'd0)
                            state <= READ;
                    end
                    READ: begin
                        rd_req   <= 1'b1;
                        rd_space <= kind == FLAGS ? {1'b0, bin[5]} : kind == PRODUCT ? 2'd3 : 2'd2;
                        rd_index <= index;
                        rd_addr  <= kind == FLAGS ? {6'd0, bin[4:0]} : {1'b0, slice, bin};
                        state    <= WAIT;
                    end
                    WAIT:
                        if (rd_ack) begin
                            word      <= kind == FLAGS ? swapped :
                                         count_word ? {rd_data[11], 4'd0, rd_data[10:0], 48'd0} :
                                         rd_data;
                            byte_left <= count_word ? 4'd1 : 4'd7;
                            state     <= EMIT;
                        end
                    EMIT: begin
                        wr_valid  <= 1'b1;
                        wr_data   <= body_byte;
                        crc       <= crc_next;
                        word      <= {word[55:0], 8'h00};
                        byte_left <= byte_left - 4'd1;
                        if (byte_left == 4'd0) begin
                            if (last_index) begin
                                index <= 3'd0;
                                bin   <= bin + 7'd1;
                            end else
                                index <= index + 3'd1;
                            state <= last_word ? HIGH : READ;
                        end
                    end
                    HIGH: begin
                        wr_valid <= 1'b1;
                        wr_data  <= crc[15:8];
                        state    <= LOW;
                    end
                    LOW: begin
                        wr_valid    <= 1'b1;
                        wr_data     <= crc[7:0];
                        wr_end      <= 1'b1;
                        science_seq <= science_seq + 16'd1;
                        settle      <= 3'd4;
                        kind        <= NONE;
                        state       <= IDLE;
                    end
                    default:
                        if (rd_ack)
                            state <= IDLE;
                endcase
        end

endmodule
