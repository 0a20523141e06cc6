`timescale 1ns/1ps
`define SIM_PLL_LOCK_CYCLES 64
// Phase lock of the DSP PLL model to a drifting ADC clock, and its run-on through a stop.
module tb_pll;

    // ADC CLOCK
    // The same drift as the top-level ADC model: 100 ppm over 2.9 ms.
    real period = 1000.0 / 96.0;
    reg  adc_clk = 1'b0;
    reg  running = 1'b1;

    function automatic real half_period(input real now);
        return 0.5 * period * (1.0 + 100.0e-6 * $sin(6.283185307179586 * now / 2900000.0));
    endfunction

    initial forever begin
        if (running) begin
            adc_clk = 1'b1;
            #(half_period($realtime));
            adc_clk = 1'b0;
            #(half_period($realtime));
        end else begin
            #5;
        end
    end

    // UNIT UNDER TEST
    wire dsp96, dsp72, lock;

    EHXPLLL #(.PLLRST_ENA("ENABLED"), .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(6),
              .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8)) pll (
        .CLKI(adc_clk), .CLKFB(dsp96), .CLKOP(dsp96), .CLKOS(dsp72), .LOCK(lock), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0));

    // MEASUREMENTS
    integer  adc_edges = 0, dsp96_edges = 0, dsp72_edges = 0;
    realtime adc_last = 0.0, dsp96_rise = 0.0;
    realtime phase_min, phase_max, high_min, high_max;

    task automatic clear;
        begin
            phase_min = 1.0e9; phase_max = -1.0e9;
            high_min  = 1.0e9; high_max  = -1.0e9;
        end
    endtask

    always @(posedge adc_clk) begin
        adc_edges = adc_edges + 1;
        adc_last  = $realtime;
    end

    always @(posedge dsp96) begin
        dsp96_edges = dsp96_edges + 1;
        dsp96_rise  = $realtime;
        if (lock) begin
            if ($realtime - adc_last < phase_min) phase_min = $realtime - adc_last;
            if ($realtime - adc_last > phase_max) phase_max = $realtime - adc_last;
        end
    end

    always @(negedge dsp96)
        if (lock) begin
            if ($realtime - dsp96_rise < high_min) high_min = $realtime - dsp96_rise;
            if ($realtime - dsp96_rise > high_max) high_max = $realtime - dsp96_rise;
        end

    always @(posedge dsp72) dsp72_edges = dsp72_edges + 1;

    // CHECKS
    integer passed = 0, failed = 0;

    task automatic check(input string name, input bit ok);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %s", name);
            end
        end
    endtask

    integer adc_before, dsp96_before, dsp72_before;

    task automatic locked_span(input string name, input realtime span);
        begin
            clear();
            adc_before   = adc_edges;
            dsp96_before = dsp96_edges;
            dsp72_before = dsp72_edges;
            #(span);
            $display("%s: %0d adc, %0d dsp96, %0d dsp72 edges, phase %0.3f to %0.3f ns, high %0.3f to %0.3f ns",
                     name, adc_edges - adc_before, dsp96_edges - dsp96_before, dsp72_edges - dsp72_before,
                     phase_min, phase_max, high_min, high_max);
            check({name, " lock"}, lock);
            check({name, " dsp96 edges"}, dsp96_edges - dsp96_before - (adc_edges - adc_before) inside {[-1:1]});
            check({name, " dsp72 edges"}, 4 * (dsp72_edges - dsp72_before) - 3 * (adc_edges - adc_before) inside {[-4:4]});
            check({name, " phase held"}, phase_max - phase_min < 0.002);
            check({name, " high time"}, high_min > 5.15 && high_max < 5.27);
        end
    endtask

    initial begin
        #100000;
        locked_span("locked", 3000000.0);

        // a stop of 20 us: the outputs run on at the last period
        running = 1'b0;
        dsp96_before = dsp96_edges;
        #20000;
        $display("stopped: %0d dsp96 edges in 20 us, lock %b", dsp96_edges - dsp96_before, lock);
        check("run-on edges", dsp96_edges - dsp96_before inside {[1915:1925]});
        check("lock lost", !lock);
        running = 1'b1;
        #100000;
        locked_span("returned", 3000000.0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
