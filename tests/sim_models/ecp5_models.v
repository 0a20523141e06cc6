// Behavioural models of the ECP5 primitives used by the design, for simulation only.
`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

`ifndef SIM_PLL_LOCK_CYCLES
`define SIM_PLL_LOCK_CYCLES 200
`endif

// INPUT DELAY
// About 25 ps per tap, 128 taps; a move is taken on the rising edge of MOVE.
module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    integer taps = DEL_VALUE;

    initial Z = 1'b0;

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (DIRECTION && taps > 0)
                taps = taps - 1;
            else if (!DIRECTION && taps < 127)
                taps = taps + 1;
        end

    // Of several delayed nonblocking assignments in flight, Verilator 5.046
    // keeps only the first, so a pad that changes twice within the delay
    // would lose the later changes. Under Verilator each change gets its own
    // process instead, which keeps the transport delay.
`ifdef VERILATOR
    always @(A)
        fork
            automatic reg  level = A;
            automatic real delay = 0.025 * taps;
            begin
                #(delay);
                Z = level;
            end
        join_none
`else
    always @(A)
        Z <= #(0.025 * taps) A;
`endif

    assign CFLAG = (taps == 0 && DIRECTION) || (taps == 127 && !DIRECTION);

endmodule

// DDR INPUT REGISTER
// Q0 is the bit taken on the rising edge, Q1 the bit on the falling edge
// after it; both appear on the next rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_bit;
    reg fall_bit;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0       = 1'b0;
        Q1       = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            Q0       <= 1'b0;
            Q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0       <= rise_bit;
            Q1       <= fall_bit;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

endmodule

// PLL
// The output period follows the measured reference period. Lock is
// dropped on reset or when the reference stops. The outputs keep running
// unlocked, and stop while RST is held.
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter STDBY_ENABLE     = "DISABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLL_LOCK_MODE    = 0
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The outputs are counted in half VCO periods (steps) and each steady
    // reference edge re-times the count, so they keep their phase to CLKI
    // however the reference drifts. A stopped or returning reference leaves
    // them running at the last locked period, as the clock and reset plan
    // assumes. Lock needs the reset low and a steady reference for
    // SIM_PLL_LOCK_CYCLES edges, or for lock_time_ns when a testbench sets
    // it to zero or more.
    //
    // In reset the outputs stop at the level they have, because no edge of
    // a PLL output can be relied on once RST is high, and a clock switch
    // that still selects the PLL must stay parked on it. After the release
    // they run on from the same count at the last measured period.
    localparam integer STEPS = 2 * CLKFB_DIV * CLKOP_DIV / CLKI_DIV;
    localparam integer WRAP  = 2 * CLKOP_DIV * CLKOS_DIV;

    real     lock_time_ns;
    real     lock_loss_ns;
    realtime last_edge;
    realtime last_gap;
    realtime period_in;
    realtime lock_start;
    integer  steady;

    realtime step_time;
    realtime anchor;
    integer  step_index;
    integer  step_count;
    integer  anchor_id;
    reg      reset_seen;

    initial begin
        CLKOP        = 1'b0;
        CLKOS        = 1'b0;
        LOCK         = 1'b0;
        lock_time_ns = -1.0;
        lock_loss_ns = -1.0;
        last_edge    = 0.0;
        last_gap     = 0.0;
        period_in    = 0.0;
        lock_start   = -1.0;
        steady       = 0;
        step_time    = 10.0 / (2 * CLKOP_DIV);
        anchor       = 0.0;
        step_index   = 0;
        step_count   = 0;
        anchor_id    = 0;
        reset_seen   = 1'b0;
    end

    wire in_reset = PLLRST_ENA == "ENABLED" && RST;

    function automatic changes_at(input integer count);
        changes_at = count % CLKOP_DIV == 0 || (CLKOS_ENABLE == "ENABLED" && count % CLKOS_DIV == 0);
    endfunction

    task automatic advance(input integer steps);
        begin
            step_count = (step_count + steps) % WRAP;
            step_index = step_index + steps;
            CLKOP = ENCLKOP && (step_count / CLKOP_DIV) % 2 == 0;
            CLKOS = ENCLKOS && CLKOS_ENABLE == "ENABLED" && (step_count / CLKOS_DIV) % 2 == 0;
        end
    endtask

    // REFERENCE
    always @(posedge CLKI) begin
        if (last_edge > 0.0) begin
            if (last_gap > 0.0 && ($realtime - last_edge) > 0.99 * last_gap &&
                ($realtime - last_edge) < 1.01 * last_gap) begin
                period_in = $realtime - last_edge;
                steady    = steady + 1;

                // Re-time the steps. An edge late in the count takes the
                // steps still owed now, one early in it starts the count
                // again, so no output phase is cut short by more than half
                // of its length.
                step_time = period_in / STEPS;
                if (!in_reset) begin
                    if (step_index >= STEPS / 2)
                        advance(STEPS - step_index);
                    anchor     = $realtime;
                    step_index = 0;
                    anchor_id  = anchor_id + 1;
                end
            end else begin
                steady     = 0;
                lock_start = -1.0;
            end
            last_gap = $realtime - last_edge;
        end
        last_edge = $realtime;

        if (in_reset) begin
            steady     = 0;
            lock_start = -1.0;
        end else if (steady > 0 && lock_start < 0.0) begin
            lock_start = $realtime;
        end

        if (lock_time_ns >= 0.0)
            LOCK = lock_start >= 0.0 && $realtime - lock_start >= lock_time_ns;
        else
            LOCK = steady >= `SIM_PLL_LOCK_CYCLES;
    end

    // A change due while RST was high is dropped, however short the pulse
    always @(posedge RST)
        if (PLLRST_ENA == "ENABLED") begin
            steady     = 0;
            lock_start = -1.0;
            LOCK       = 1'b0;
            reset_seen = 1'b1;
            anchor_id  = anchor_id + 1;
        end

    // Reference watchdog: lock drops four periods after the last edge, or
    // lock_loss_ns after it when a testbench sets that to zero or more.
    always begin
        #(period_in > 0.0 ? period_in : 10.0);
        if (last_edge > 0.0 && ($realtime - last_edge) > (lock_loss_ns >= 0.0 ? lock_loss_ns : 4.0 * period_in)) begin
            steady     = 0;
            lock_start = -1.0;
            LOCK       = 1'b0;
        end
    end

    // OUTPUTS
    // The generator wakes only where an output changes. A change that falls
    // on the next reference edge is left to that edge; if the edge has not
    // come half a step later, the count runs on from where it was due.
    always begin : generator
        integer  steps;
        integer  id;
        realtime due;
        if (in_reset || reset_seen) begin
            // A loop rather than wait(), which Verilator's lint calls constant
            // where PLLRST_ENA is disabled.
            while (in_reset) @(in_reset);
            reset_seen = 1'b0;
            anchor     = $realtime - step_index * step_time;
            anchor_id  = anchor_id + 1;
        end
        id    = anchor_id;
        steps = 1;
        while (!changes_at((step_count + steps) % WRAP))
            steps = steps + 1;
        if (step_index + steps < STEPS) begin
            due = anchor + (step_index + steps) * step_time;
            if (due > $realtime) #(due - $realtime);
            if (anchor_id == id && !in_reset) advance(steps);
        end else begin
            due = anchor + (STEPS + 0.5) * step_time;
            if (due > $realtime) #(due - $realtime);
            if (anchor_id == id && !in_reset) begin
                anchor     = anchor + STEPS * step_time;
                step_index = step_index - STEPS;
            end
        end
    end

    assign CLKOS2   = 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKFB;

endmodule

// CLOCK SWITCH
// SEL0 high selects CLK1. On a change the output is parked low at the
// next falling edge of the old clock and follows the new clock from its
// next falling edge, so no phase is shorter than the clocks' own. A
// stopped old clock leaves the switch parked on it.
module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  wire CLK1,
    input  wire CLK0,
    input  wire SEL1,
    input  wire SEL0,
    input  wire MODESEL,
    output wire DCSOUT
);

    reg current;
    reg parked;

    initial begin
        current = 1'b0;
        parked  = 1'b0;
    end

    always @(negedge CLK0)
        if (!parked && !current && SEL0)
            parked = 1'b1;
        else if (parked && !SEL0) begin
            current = 1'b0;
            parked  = 1'b0;
        end

    always @(negedge CLK1)
        if (!parked && current && !SEL0)
            parked = 1'b1;
        else if (parked && SEL0) begin
            current = 1'b1;
            parked  = 1'b0;
        end

    assign DCSOUT = !parked && (current ? CLK1 : CLK0);

endmodule
