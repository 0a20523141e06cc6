// Third part of the full fault campaign: every pointer bit of the asynchronous FIFOs and every scrub slot bit.

    // PACKET FIFO PROBES
    // White-box. The checker takes from these which packets a FIFO restart
    // or a pointer flip could have cost. The formatter raises wr_abort
    // without wr_valid, so an abort is taken on its own.
    `define FIFO_PROBE(NAME, FIFO) \
        fork \
            forever begin \
                @(posedge FIFO.reset_any); \
                $fwrite(log_fd, "fifo_restart %s %0.3f %0d %0d %0d\n", NAME, $realtime, FIFO.wr_fault, \
                        FIFO.rd_fault, FIFO.wr_rst_local | FIFO.rd_rst_local); \
                @(posedge FIFO.wr_clk); \
                while (FIFO.reset_any || FIFO.wr_reset || !FIFO.wr_peer_up) \
                    @(posedge FIFO.wr_clk); \
                $fwrite(log_fd, "fifo_open %s %0.3f\n", NAME, $realtime); \
            end \
            begin \
                automatic int count = 0; \
                automatic realtime first = 0.0; \
                automatic bit [7:0] header [0:11]; \
                forever begin \
                    @(posedge FIFO.wr_clk); \
                    if (FIFO.wr_abort) begin \
                        $fwrite(log_fd, "fifo_abort %s %0.3f %0.3f %0d %0d\n", NAME, first, $realtime, count, \
                                header[2]); \
                        count = 0; \
                    end else if (FIFO.wr_valid) begin \
                        if (count == 0) first = $realtime; \
                        if (count < 12) header[count] = FIFO.wr_data; \
                        count = count + 1; \
                        if (FIFO.wr_end) begin \
                            $fwrite(log_fd, "fifo_write %s %0.3f %0.3f %0d %0d %0d %0d %0d\n", NAME, first, \
                                    $realtime, count, header[2], {header[4], header[5]}, header[7], \
                                    {header[8], header[9], header[10], header[11]}); \
                            count = 0; \
                        end \
                    end \
                end \
            end \
        join_none

    task automatic fifo_probes();
        `FIFO_PROBE("science", dut.links.science_fifo)
        `FIFO_PROBE("control", dut.links.control_fifo)
        fork
            forever @(posedge dut.dsp72_clk) begin
                if (dut.products_dropped)
                    $fwrite(log_fd, "product_dropped %0.3f\n", $realtime);
                if (dut.interval_ready)
                    $fwrite(log_fd, "science_room %0.3f %0d %0d\n", $realtime, dut.info_interval, dut.sci_wr_free);
                if (dut.long_ready)
                    $fwrite(log_fd, "science_long_room %0.3f %0d %0d\n", $realtime, dut.long_number, dut.sci_wr_free);
            end
        join_none
    endtask
    `undef FIFO_PROBE

    initial if (scenario_is("fault_full_3")) begin
        fork
            fault_campaign_3(1);
            begin
                wait (log_fd != 0);
                fifo_probes();
            end
        join
    end
