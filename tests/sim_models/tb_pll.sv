`timescale 1ns/1ps
`define SIM_PLL_LOCK_CYCLES 64
// Phase lock of the DSP PLL model to a drifting ADC clock, its run-on through a stop, and its stop in reset.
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
    reg  pll_reset = 1'b0;

    EHXPLLL #(.PLLRST_ENA("ENABLED"), .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(6),
              .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8)) pll (
        .CLKI(adc_clk), .CLKFB(dsp96), .CLKOP(dsp96), .CLKOS(dsp72), .LOCK(lock), .RST(pll_reset),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0));

    // BACKUP SWITCH
    // A DCSC on dsp96 with a 25 MHz backup, as in clock_reset
    reg  osc25 = 1'b0;
    reg  backup = 1'b0;
    wire switched;

    always #20.0 osc25 = ~osc25;

    DCSC #(.DCSMODE("POS")) dsp96_switch (.CLK0(dsp96), .CLK1(osc25), .SEL1(1'b0), .SEL0(backup), .MODESEL(1'b0),
                                    .DCSOUT(switched));

    integer switched_edges = 0;

    always @(posedge switched) switched_edges = switched_edges + 1;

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

    // With aligned set, the rising edges must also meet the reference's,
    // which the model keeps through a reset but not through a gap.
    task automatic locked_span(input string name, input realtime span, input bit aligned = 1'b0);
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
            if (aligned)
                check({name, " in phase"}, phase_max < 0.01);
            check({name, " high time"}, high_min > 5.15 && high_max < 5.27);
        end
    endtask

    // RST held for span with the reference as it is: no output edge, the
    // levels kept, lock low
    task automatic reset_span(input string name, input realtime span);
        reg level96, level72;
        begin
            @(negedge osc25);
            pll_reset = 1'b1;
            #0.001;
            level96 = dsp96;
            level72 = dsp72;
            dsp96_before = dsp96_edges;
            dsp72_before = dsp72_edges;
            #(span);
            $display("%s: %0d dsp96, %0d dsp72 edges in %0.0f ns, levels %b %b, lock %b", name,
                     dsp96_edges - dsp96_before, dsp72_edges - dsp72_before, span, dsp96, dsp72, lock);
            check({name, " no dsp96 edge"}, dsp96_edges == dsp96_before);
            check({name, " no dsp72 edge"}, dsp72_edges == dsp72_before);
            check({name, " levels kept"}, dsp96 === level96 && dsp72 === level72);
            check({name, " lock low"}, !lock);
            pll_reset = 1'b0;
        end
    endtask

    // The reference stops, and after two backup cycles the select goes to
    // the backup with the reset delay_ns later. The switch must leave the
    // PLL for the backup (25 edges per us) or stay parked (none).
    task automatic switch_order(input string name, input realtime delay_ns, input bit leaves);
        integer edges_before;
        begin
            running = 1'b0;
            @(posedge osc25);
            @(posedge osc25);
            backup = 1'b1;
            if (delay_ns > 0.0) #(delay_ns);
            pll_reset = 1'b1;
            #2000;
            edges_before = switched_edges;
            #20000;
            $display("%s: %0d switched edges in 20 us, on the backup %b", name, switched_edges - edges_before,
                     dsp96_switch.current);
            if (leaves)
                check({name, ", on the backup"}, dsp96_switch.current && switched_edges - edges_before inside {[499:501]});
            else
                check({name, ", parked"}, switched_edges == edges_before);
            pll_reset = 1'b0;
            running = 1'b1;
            #100000;
            backup = 1'b0;
            #1000;
        end
    endtask

    initial begin
        #100000;
        locked_span("locked", 3000000.0, 1'b1);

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

        // reset with the reference running: no edge, level kept, then lock again
        reset_span("reset", 20000.0);
        check("reset lock lost", !lock);
        #100000;
        locked_span("after reset", 1000000.0, 1'b1);

        // the reference stops, reset follows and is released before the
        // reference returns: the outputs stop, then run on at the last period
        running = 1'b0;
        #1000;
        reset_span("reset without reference", 20000.0);
        dsp96_before = dsp96_edges;
        #20000;
        $display("released without reference: %0d dsp96 edges in 20 us, lock %b", dsp96_edges - dsp96_before, lock);
        check("run-on after reset", dsp96_edges - dsp96_before inside {[1915:1925]});
        check("no lock without reference", !lock);
        running = 1'b1;
        #100000;
        locked_span("returned after reset", 1000000.0);

        // a pulse shorter than a phase still drops the change that was due
        @(posedge dsp96);
        #1.0;
        pll_reset = 1'b1;
        #2.0;
        pll_reset = 1'b0;
        dsp96_before = dsp96_edges;
        #1000;
        check("short pulse, outputs run", dsp96_edges - dsp96_before inside {[93:97]});
        #100000;
        locked_span("after short pulse", 1000000.0);

        // lock after a stop: four periods by default, lock_loss_ns when set
        running = 1'b0;
        #100;
        check("lock lost within four periods", !lock);
        running = 1'b1;
        #100000;
        pll.lock_loss_ns = 5000.0;
        running = 1'b0;
        #4000;
        check("lock held for lock_loss_ns", lock);
        #2000;
        check("lock lost after lock_loss_ns", !lock);
        pll.lock_loss_ns = -1.0;
        running = 1'b1;
        #100000;
        locked_span("after the lock stop", 1000000.0);

        // Backup switch. With the select and the reset raised on one edge the
        // switch never sees a falling edge of the PLL and stays parked; with
        // the reset raised 120 ns after the select it reaches the backup.
        switch_order("select and reset together", 0.0, 1'b0);
        switch_order("reset after the select", 120.0, 1'b1);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
