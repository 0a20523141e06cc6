// Self-checking testbench of clock_reset: ADC clock loss, backup clock and resume.
`timescale 1ns / 1ps

module tb_clock_reset;

    // CLOCKS
    reg osc25 = 1'b0;
    reg adc_clk = 1'b0;
    reg adc_running = 1'b1;
    reg ext_reset_n = 1'b1;

    always #20.0 osc25 = ~osc25;

    always begin
        #5.20833;
        if (adc_running)
            adc_clk = ~adc_clk;
    end

    // DEVICE UNDER TEST
    wire ctrl25_clk, adc_clk_out, dsp96_clk, dsp72_clk, tx100_clk;
    wire ctrl25_rst, adc_rst, dsp96_rst, dsp72_rst, tx100_rst;
    wire dsp96_hold, dsp72_hold;
    wire adc_clock_present, dsp_pll_locked, link_pll_locked, adc_clock_lost;

    clock_reset dut (
        .osc25(osc25), .adc_clk_in(adc_clk), .ext_reset_n(ext_reset_n),
        .ctrl25_clk(ctrl25_clk), .adc_clk(adc_clk_out), .dsp96_clk(dsp96_clk), .dsp72_clk(dsp72_clk),
        .tx100_clk(tx100_clk),
        .ctrl25_rst(ctrl25_rst), .adc_rst(adc_rst), .dsp96_rst(dsp96_rst), .dsp72_rst(dsp72_rst),
        .tx100_rst(tx100_rst), .dsp96_hold(dsp96_hold), .dsp72_hold(dsp72_hold),
        .adc_clock_present(adc_clock_present), .dsp_pll_locked(dsp_pll_locked),
        .link_pll_locked(link_pll_locked), .adc_clock_lost(adc_clock_lost)
    );

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*72-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", message, $time);
            end
        end
    endtask

    // Period and pulse-width monitors on the switched clocks.
    realtime rise96 = 0.0, fall96 = 0.0, period96 = 0.0, narrow96 = 1.0e9;
    realtime rise72 = 0.0, period72 = 0.0, narrow72 = 1.0e9, fall72 = 0.0;
    integer  losses = 0;

    always @(posedge dsp96_clk) begin
        if (rise96 > 0.0) period96 = $realtime - rise96;
        if (fall96 > 0.0 && $realtime - fall96 < narrow96) narrow96 = $realtime - fall96;
        rise96 = $realtime;
    end
    always @(negedge dsp96_clk) begin
        if (rise96 > 0.0 && $realtime - rise96 < narrow96) narrow96 = $realtime - rise96;
        fall96 = $realtime;
    end
    always @(posedge dsp72_clk) begin
        if (rise72 > 0.0) period72 = $realtime - rise72;
        if (fall72 > 0.0 && $realtime - fall72 < narrow72) narrow72 = $realtime - fall72;
        rise72 = $realtime;
    end
    always @(negedge dsp72_clk) begin
        if (rise72 > 0.0 && $realtime - rise72 < narrow72) narrow72 = $realtime - rise72;
        fall72 = $realtime;
    end
    always @(posedge ctrl25_clk)
        if (adc_clock_lost)
            losses = losses + 1;

    // The DSP PLL reset waits three ctrl25 edges after the switches were told
    // to leave the PLL, because a switch needs an edge of its old clock.
    realtime select_fell = -1.0;

    always @(negedge dut.pll_selected)
        select_fell = $realtime;
    always @(posedge dut.dsp_pll_reset)
        check(!dut.pll_selected && select_fell >= 0.0 && $realtime - select_fell > 119.0,
              "PLL reset three ctrl25 edges after the select fell");

    function near;
        input real value;
        input real target;
        near = value > 0.98 * target && value < 1.02 * target;
    endfunction

    realtime returned_at;

    initial begin
        // power-up
        #150_000;
        check(!ctrl25_rst && !tx100_rst, "power-up: ctrl25 and tx100 out of reset");
        check(adc_clock_present && dsp_pll_locked, "power-up: ADC clock present, DSP PLL locked");
        check(link_pll_locked, "power-up: link PLL locked");
        check(!dsp96_hold && !dsp72_hold, "power-up: data path released");
        check(!adc_rst && !dsp96_rst && !dsp72_rst, "power-up: adc, dsp96, dsp72 out of reset");
        check(near(period96, 10.4167), "power-up: dsp96 at 96 MHz");
        check(near(period72, 13.8889), "power-up: dsp72 at 72 MHz");

        // loss
        narrow96 = 1.0e9;
        narrow72 = 1.0e9;
        adc_running = 1'b0;
        #1000;
        check(losses == 1, "loss: reported once within 1 us");
        check(!adc_clock_present, "loss: ADC clock not present");
        check(adc_rst, "loss: adc domain in reset");
        #2000;
        check(dsp96_hold && dsp72_hold, "loss: data path held");
        check(!dsp96_rst && !dsp72_rst, "loss: dsp96 and dsp72 keep running out of reset");
        check(near(period96, 40.0) && near(period72, 40.0), "loss: both switched to the 25 MHz backup");
        #50_000;
        check(dsp96_hold && near(period96, 40.0), "outage: still held on the backup");

        // return
        adc_running = 1'b1;
        returned_at = $realtime;
        wait (!dsp96_hold);
        check($realtime - returned_at < 120_000, "return: data path released within 120 us");
        check(adc_clock_present && !adc_rst, "return: adc domain out of reset");
        #1000;
        check(near(period96, 10.4167) && near(period72, 13.8889), "return: back on the PLL");
        check(narrow96 > 4.5 && narrow72 > 4.5, "switching: no pulse shorter than 4.5 ns");
        $display("narrowest phase: dsp96 %0.2f ns, dsp72 %0.2f ns", narrow96, narrow72);
        $display("resume to hold release: %0.1f us", ($realtime - returned_at - 1000) / 1000.0);

        // external reset
        ext_reset_n = 1'b0;
        #100;
        check(ctrl25_rst && adc_rst && dsp96_rst && dsp72_rst && tx100_rst, "external reset: every domain");
        check(dsp96_hold && dsp72_hold, "external reset: data path held");
        ext_reset_n = 1'b1;
        #150_000;
        check(!dsp96_hold && !dsp96_rst && !adc_rst && !tx100_rst, "external reset: recovered");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
