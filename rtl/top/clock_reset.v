// Clock generation, backup clock switch and per-domain resets.
module clock_reset #(
    parameter SILENCE_LIMIT = 15,            // ctrl25 cycles without an ADC clock edge
    parameter PRESENT_EDGES = 1023,          // edges seen before the ADC clock counts as present
    parameter LOCK_SETTLE   = 255,           // ctrl25 cycles of steady lock before switching
    parameter HOLD_SETTLE   = 63,            // ctrl25 cycles from switch-back to hold release
    parameter SWITCH_WAIT   = 3              // ctrl25 edges from switch-away to the DSP PLL reset
) (
    input  wire osc25,
    input  wire adc_clk_in,
    input  wire ext_reset_n,

    output wire ctrl25_clk,
    output wire adc_clk,
    output wire dsp96_clk,
    output wire dsp72_clk,
    output wire tx100_clk,

    output wire ctrl25_rst,
    output wire adc_rst,
    output wire dsp96_rst,
    output wire dsp72_rst,
    output wire tx100_rst,

    output reg  dsp96_hold,                  // dsp96, also high in reset
    output reg  dsp72_hold,                  // dsp72, also high in reset

    output reg  adc_clock_present,           // ctrl25
    output reg  dsp_pll_locked,              // ctrl25
    output reg  link_pll_locked,             // ctrl25
    output reg  adc_clock_lost               // ctrl25 pulse
);

    assign ctrl25_clk = osc25;
    assign adc_clk    = adc_clk_in;

    // POWER-ON AND EXTERNAL RESET
    reg [3:0] por_count;
    wire      por_done = &por_count;

    initial por_count = 4'd0;

    always @(posedge ctrl25_clk)
        if (!por_done)
            por_count <= por_count + 4'd1;

    reset_sync ctrl25_reset (.clk(ctrl25_clk), .rst_in(~por_done | ~ext_reset_n), .rst_out(ctrl25_rst));

    // ADC CLOCK ACTIVITY MONITOR
    // The divider has no reset, because the adc reset is released only once
    // the monitor has seen this divider run.
    reg [3:0] adc_divider;

    initial adc_divider = 4'd0;

    always @(posedge adc_clk)
        adc_divider <= adc_divider + 4'd1;

    wire adc_tick;
    reg  adc_tick_last;
    reg  [3:0]  silence;
    reg  [10:0] run;

    cdc_sync adc_tick_sync (.clk(ctrl25_clk), .rst(ctrl25_rst), .d(adc_divider[3]), .q(adc_tick));

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            adc_tick_last      <= 1'b0;
            silence            <= 4'd0;
            run                <= 11'd0;
            adc_clock_present  <= 1'b0;
            adc_clock_lost     <= 1'b0;
        end else begin
            adc_tick_last      <= adc_tick;
            adc_clock_lost     <= 1'b0;

            if (adc_tick != adc_tick_last) begin
                silence <= 4'd0;
                if (run != PRESENT_EDGES[10:0])
                    run <= run + 11'd1;
                else
                    adc_clock_present <= 1'b1;
            end else if (silence != SILENCE_LIMIT[3:0]) begin
                silence <= silence + 4'd1;
            end else begin
                run <= 11'd0;
                if (adc_clock_present) begin
                    adc_clock_present <= 1'b0;
                    adc_clock_lost    <= 1'b1;
                end
            end
        end

    // DSP PLL
    // Held in reset while the ADC clock is absent, so lock is reacquired
    // from a clean start when it returns. The reset rises only after both
    // clock switches have left the PLL, because a switch needs an edge of its
    // old clock to leave it and the PLL output may stop in reset.
    wire dsp_pll_op;
    wire dsp_pll_os;
    wire dsp_pll_lock;
    reg  dsp_pll_reset;

    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA   ("ENABLED"),
        .INTFB_WAKE   ("DISABLED"),
        .STDBY_ENABLE ("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (8),
        .CLKOS_CPHASE (7),
        .CLKOS_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP")
    ) dsp_pll (
        .CLKI(adc_clk), .CLKFB(dsp_pll_op), .CLKOP(dsp_pll_op), .CLKOS(dsp_pll_os),
        .CLKOS2(), .CLKOS3(), .LOCK(dsp_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(dsp_pll_reset), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // LINK PLL
    wire link_pll_op;
    wire link_pll_lock;

    (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA   ("DISABLED"),
        .INTFB_WAKE   ("DISABLED"),
        .STDBY_ENABLE ("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP")
    ) link_pll (
        .CLKI(osc25), .CLKFB(link_pll_op), .CLKOP(link_pll_op), .CLKOS(),
        .CLKOS2(), .CLKOS3(), .LOCK(link_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign tx100_clk = link_pll_op;

    // LOCK QUALIFICATION
    wire dsp_lock_sync;
    wire link_lock_sync;
    reg  [7:0] dsp_lock_count;
    reg  [7:0] link_lock_count;
    reg  [1:0] switch_wait;                  // ctrl25 edges since the switches left the PLL
    reg        pll_selected;

    cdc_sync #(.WIDTH(2)) lock_sync (.clk(ctrl25_clk), .rst(ctrl25_rst),
                                     .d({dsp_pll_lock, link_pll_lock}), .q({dsp_lock_sync, link_lock_sync}));

    // The ctrl25 reset drops the select at once, so the PLL is let run
    // through it and the reset follows the same wait after its release.
    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            dsp_pll_reset   <= 1'b0;
            switch_wait     <= 2'd0;
            dsp_lock_count  <= 8'd0;
            link_lock_count <= 8'd0;
            dsp_pll_locked  <= 1'b0;
            link_pll_locked <= 1'b0;
        end else begin
            if (pll_selected)
                switch_wait <= 2'd0;
            else if (switch_wait != SWITCH_WAIT[1:0] - 2'd1)
                switch_wait <= switch_wait + 2'd1;
            dsp_pll_reset <= ~adc_clock_present && !pll_selected && switch_wait == SWITCH_WAIT[1:0] - 2'd1;

            if (!dsp_lock_sync || dsp_pll_reset)
                dsp_lock_count <= 8'd0;
            else if (dsp_lock_count != LOCK_SETTLE[7:0])
                dsp_lock_count <= dsp_lock_count + 8'd1;
            dsp_pll_locked <= dsp_lock_sync && !dsp_pll_reset && dsp_lock_count == LOCK_SETTLE[7:0];

            if (!link_lock_sync)
                link_lock_count <= 8'd0;
            else if (link_lock_count != LOCK_SETTLE[7:0])
                link_lock_count <= link_lock_count + 8'd1;
            link_pll_locked <= link_lock_sync && link_lock_count == LOCK_SETTLE[7:0];
        end

    // BACKUP CLOCK SWITCH
    // SEL0 high selects CLK1, the oscillator. The switch leaves the PLL at
    // once on a loss; hold is released only after the switch-back settled.
    reg       hold_request;
    reg [5:0] hold_count;

    always @(posedge ctrl25_clk or posedge ctrl25_rst)
        if (ctrl25_rst) begin
            pll_selected <= 1'b0;
            hold_request <= 1'b1;
            hold_count   <= 6'd0;
        end else begin
            pll_selected <= adc_clock_present && dsp_pll_locked;

            if (!pll_selected) begin
                hold_request <= 1'b1;
                hold_count   <= 6'd0;
            end else if (hold_count != HOLD_SETTLE[5:0]) begin
                hold_count <= hold_count + 6'd1;
            end else begin
                hold_request <= 1'b0;
            end
        end

    DCSC #(.DCSMODE("POS")) dsp96_switch (
        .CLK0(dsp_pll_op), .CLK1(osc25), .SEL1(1'b0), .SEL0(~pll_selected), .MODESEL(1'b0), .DCSOUT(dsp96_clk)
    );

    DCSC #(.DCSMODE("POS")) dsp72_switch (
        .CLK0(dsp_pll_os), .CLK1(osc25), .SEL1(1'b0), .SEL0(~pll_selected), .MODESEL(1'b0), .DCSOUT(dsp72_clk)
    );

    // DOMAIN RESETS
    // Each domain's synchronizer takes the ctrl25 reset through a replica of
    // its own, which the placer puts beside the synchronizer.
    wire ctrl25_rst_adc, ctrl25_rst_dsp96, ctrl25_rst_dsp72, ctrl25_rst_tx100;

    reset_replica adc_reset_source   (.clk(ctrl25_clk), .rst_in(ctrl25_rst), .rst_out(ctrl25_rst_adc));
    reset_replica dsp96_reset_source (.clk(ctrl25_clk), .rst_in(ctrl25_rst), .rst_out(ctrl25_rst_dsp96));
    reset_replica dsp72_reset_source (.clk(ctrl25_clk), .rst_in(ctrl25_rst), .rst_out(ctrl25_rst_dsp72));
    reset_replica tx100_reset_source (.clk(ctrl25_clk), .rst_in(ctrl25_rst), .rst_out(ctrl25_rst_tx100));

    reset_sync adc_reset    (.clk(adc_clk),    .rst_in(ctrl25_rst_adc | ~adc_clock_present), .rst_out(adc_rst));
    reset_sync dsp96_reset  (.clk(dsp96_clk),  .rst_in(ctrl25_rst_dsp96),                     .rst_out(dsp96_rst));
    reset_sync dsp72_reset  (.clk(dsp72_clk),  .rst_in(ctrl25_rst_dsp72),                     .rst_out(dsp72_rst));
    reset_sync tx100_reset  (.clk(tx100_clk),  .rst_in(ctrl25_rst_tx100 | ~link_pll_locked),  .rst_out(tx100_rst));

    // HOLD LEVELS
    // The run level crosses rather than hold, so the synchronizer's reset
    // value keeps the data path held.
    wire dsp96_run;
    wire dsp72_run;

    cdc_sync dsp96_hold_cross (.clk(dsp96_clk), .rst(dsp96_rst), .d(~hold_request), .q(dsp96_run));
    cdc_sync dsp72_hold_cross (.clk(dsp72_clk), .rst(dsp72_rst), .d(~hold_request), .q(dsp72_run));

    always @(posedge dsp96_clk or posedge dsp96_rst)
        if (dsp96_rst)
            dsp96_hold <= 1'b1;
        else
            dsp96_hold <= ~dsp96_run;

    always @(posedge dsp72_clk or posedge dsp72_rst)
        if (dsp72_rst)
            dsp72_hold <= 1'b1;
        else
            dsp72_hold <= ~dsp72_run;

endmodule
