// One pending event per code, written lowest code first and spaced per code.
module event_queue #(
    parameter SPACING = 204800             // cycles after an event before the next of its code
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        adc_lost,
    input  wire        adc_returned,
    input  wire        failover,
    input  wire        failover_link,
    input  wire        tap_error,
    input  wire [11:0] tap_error_detail,     // channel in bit 11, word address in 10:0
    input  wire        reply_discarded,
    input  wire [16:0] reply_discarded_detail, // link in bit 16, sequence number in 15:0

    output reg         event_request,
    output wire [31:0] event_payload,
    input  wire        event_done
);

    localparam WIDTH = $clog2(SPACING + 1);

    reg [4:0]  pending;                      // bit i is code i + 1
    reg [23:0] detail_failover;
    reg [23:0] detail_tap;
    reg [23:0] detail_reply;
    reg [2:0]  current;                      // code being written, minus one

    wire [4:0] arrive = {reply_discarded, tap_error, failover, adc_returned, adc_lost};

    // SPACING PER CODE
    // A code waits SPACING cycles after each of its events is written, so
    // the events of one code fit the link budget however fast they come.
    localparam [WIDTH-1:0] FULL = SPACING;

    wire [4:0] ready;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_spacing
            reg [WIDTH-1:0] left;

            assign ready[g] = left == {WIDTH{1'b0}};

            always @(posedge clk or posedge rst)
                if (rst)
                    left <= {WIDTH{1'b0}};
                else if (event_done && current == g)
                    left <= FULL;
                else if (!ready[g])
                    left <= left - {{(WIDTH-1){1'b0}}, 1'b1};
        end
    endgenerate

    wire [4:0] eligible = pending & ready;

    // A second event of a code that is waiting replaces the detail of the
    // first. One that comes while its code is being written stays pending.
    reg       renewed;
    reg [4:0] finished;

    always @* begin
        finished = 5'd0;
        if (event_done && !renewed)
            finished[current] = 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending         <= 5'd0;
            detail_failover <= 24'd0;
            detail_tap      <= 24'd0;
            detail_reply    <= 24'd0;
            current         <= 3'd0;
            event_request   <= 1'b0;
            renewed         <= 1'b0;
        end else begin
            if (event_done)
                renewed <= 1'b0;
            else if (event_request && arrive[current])
                renewed <= 1'b1;

            pending <= (pending & ~finished) | arrive;
            if (failover)
                detail_failover <= {23'd0, failover_link};
            if (tap_error)
                detail_tap <= {12'd0, tap_error_detail};
            if (reply_discarded)
                detail_reply <= {7'd0, reply_discarded_detail};

            if (event_done)
                event_request <= 1'b0;
            else if (!event_request && eligible != 5'd0) begin
                event_request <= 1'b1;
                current <= eligible[0] ? 3'd0 : eligible[1] ? 3'd1 : eligible[2] ? 3'd2 :
                           eligible[3] ? 3'd3 : 3'd4;
            end
        end

    wire [23:0] detail = current == 3'd2 ? detail_failover :
                         current == 3'd3 ? detail_tap :
                         current == 3'd4 ? detail_reply : 24'd0;

    assign event_payload = {5'd0, current + 3'd1, detail};

endmodule
