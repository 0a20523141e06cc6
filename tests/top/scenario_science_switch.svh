// SCIENCE_CTRL scenario: each stream switched off and on by commits early, in mid-interval and just before a start.

    // CONTROL PROBES
    // White-box. The dsp72 shadow of SCIENCE_CTRL is logged at every
    // interval start, because that is the value which the committed set
    // gives the interval, and the checker runs the model with it. Each
    // change of the shadow is taken as the landing of its commit.
    bit       switch_run = 1'b0;
    bit [2:0] control_seen = 3'd7;
    realtime  start_time = 0.0, start_before = 0.0;
    integer   start_number = -1;
    bit       start_long_new = 1'b0;
    realtime  landed_time = 0.0;
    realtime  landed_offset = 0.0;             // from the start of its interval
    realtime  landed_next = -1.0;              // start of the interval after the landing
    integer   landed_number = -1;
    integer   landed_value = -1;
    integer   number_zero = -1;                // number of the interval of index 0

    always @(posedge dut.dsp72_clk)
        if (switch_run) begin
            if (dut.science_ctrl != control_seen) begin
                control_seen  = dut.science_ctrl;
                landed_time   = $realtime;
                landed_offset = $realtime - start_time;
                landed_next   = -1.0;
                landed_number = start_number;
                landed_value  = dut.science_ctrl;
                $fwrite(log_fd, "control_landed %0.3f %0d interval %0d\n", $realtime, control_seen, start_number);
            end
            if (!dut.dsp72_hold && dut.dsp72.seq_step && dut.dsp72.s0_frame_start && dut.dsp72.record_start) begin
                $fwrite(log_fd, "interval_control %0d %0d %0d\n", segment, dut.dsp72.interval_count,
                        dut.science_ctrl);
                if (landed_number == start_number && landed_next < 0.0)
                    landed_next = $realtime;
                start_before   = start_time;
                start_time     = $realtime;
                start_number   = dut.dsp72.interval_count;
                start_long_new = dut.dsp72.long_new;
            end
        end

    // Slice index of the science packet of this type and number that the
    // nominal node is receiving, -1 if none
    function automatic integer open_slice(input integer kind, input integer number);
        if (node_nom.packet_length > 12 && node_nom.packet[2] == kind[7:0] &&
            {node_nom.packet[8], node_nom.packet[9], node_nom.packet[10], node_nom.packet[11]} == number)
            return node_nom.packet[7];
        return -1;
    endfunction

    // highest product slice of long integration 0 seen at the node
    integer product_slice_seen = -1;

    always #1000
        if (switch_run && open_slice(2, 0) > product_slice_seen)
            product_slice_seen = open_slice(2, 0);

    // COMMIT AT A PLACE IN AN INTERVAL
    // SCIENCE_CTRL is staged first, because a reply can wait 0.7 ms behind
    // a diagnostic slice. COMMIT is then sent 15 us after the start of
    // interval index (early), at 40% of it (mid), or 40 us before the next
    // start (before), and where it lands is checked. Commits are three
    // intervals apart or more, so that the two replies of one commit and
    // the next staging write cannot delay the next commit. With pending set,
    // a mid-interval commit waits until a diagnostic slice of the interval
    // before is on the link, or until the product set of long integration
    // 0 has reached the link and its last slice has not.
    task automatic commit_control(input integer value, input string place, input integer index,
                                  input string pending = "");
        automatic real    period;
        automatic realtime target;
        automatic integer slice = -1;
        automatic bit     ready = 1'b0;
        write_register(0, 32'h012C, value);
        if (intervals_started < index + 1)
            wait_intervals(index + 1 - intervals_started, 8000000.0);
        check($sformatf("switch_%0d_in_time", index), intervals_started == index + 1,
              $sformatf("%0d intervals started when the commit for interval %0d was due", intervals_started, index));
        period = start_time - start_before;
        target = place == "early" ? start_time + 15000.0 :
                 place == "mid"   ? start_time + 0.4 * period : start_time + period - 40000.0;
        if (target > $realtime) #(target - $realtime);

        // slices that must still be pending when the commit lands
        if (pending != "") begin
            forever begin
                slice = pending == "diagnostic" ? open_slice(3, start_number - 1) : product_slice_seen;
                ready = slice >= 0 && slice <= 6;
                if (ready || $realtime >= start_time + 0.65 * period) break;
                #500;
            end
            check($sformatf("switch_%0d_pending", index), ready,
                  pending == "diagnostic" ?
                  $sformatf("diagnostic slice %0d of interval %0d open at the node when COMMIT is sent", slice,
                            start_number - 1) :
                  $sformatf("product slice %0d of long integration 0 the last seen at the node when COMMIT is sent",
                            slice));
        end

        landed_number = -1;
        $fwrite(log_fd, "commit %0.3f interval %0d\n", $realtime, intervals_started);
        write_register(0, 32'h0130, 1);
        for (int i = 0; i < 40; i++) begin
            read_register(0, 32'h0130, -1, 0);
            if (reply_status_out == 0 && (reply_data_out & 1) == 0) break;
            #2000;
        end
        check("commit_done", reply_status_out == 0 && (reply_data_out & 1) == 0,
              $sformatf("COMMIT reads %0d", reply_data_out));

        // where the set landed
        if (place == "before") begin
            automatic realtime wait_start = $realtime;
            while (landed_next < 0.0 && $realtime - wait_start < 2000000.0) #1000;
            check($sformatf("switch_%0d_before", index),
                  landed_value == value && landed_number == index + number_zero && landed_next > 0.0
                  && landed_next - landed_time >= 2000.0 && landed_next - landed_time <= 0.12 * period,
                  $sformatf("SCIENCE_CTRL %0d landed in interval %0d, %0.1f us before the next start", landed_value,
                            landed_number, (landed_next - landed_time) / 1000.0));
        end else begin
            automatic bit placed = place == "early" ? landed_offset <= 0.15 * period :
                                   landed_offset >= 0.25 * period && landed_offset <= 0.75 * period;
            check($sformatf("switch_%0d_%s", index, place),
                  landed_value == value && landed_number == index + number_zero && placed,
                  $sformatf("SCIENCE_CTRL %0d landed in interval %0d, %0.1f us after its start", landed_value,
                            landed_number, landed_offset / 1000.0));
        end
        $fwrite(log_fd, "switch %s %0d landed %0.3f interval %0d pending slice %0d\n", place, value, landed_time,
                landed_number, slice);
    endtask

    initial if (scenario_is("science_switch")) begin
        open_log();
        switch_run = 1'b1;
        power_up();
        write_register(0, 32'h00FC, 0);
        start_adc();
        wait_trained(0);
        wait_intervals(1, 2000000.0);
        number_zero = start_number;

        // diagnostics off in mid-interval while a slice of the interval before is on the link
        wait_intervals(2, 2000000.0);
        commit_control(6, "mid", 2, "diagnostic");

        // diagnostics on early, flags off just before long integration 1 starts
        commit_control(7, "early", 5);
        commit_control(3, "before", 7);

        // Flags on and products off in mid-interval while the slices of long
        // integration 0 go out (intervals 8 to 15), then products on just
        // before long integration 2 starts, so the set of long integration 1
        // stays off.
        commit_control(5, "mid", 10, "product");
        commit_control(7, "before", 15);
        check("switch_long_start", start_long_new == 1'b1 && start_number == number_zero + 16,
              $sformatf("interval %0d after the commit, long-integration start %0d", start_number, start_long_new));

        // diagnostics off early and on just before a start, flags off early
        commit_control(6, "early", 18);
        commit_control(7, "before", 21);
        commit_control(3, "early", 24);

        // Flags on and diagnostics off, so that every diagnostic slice is
        // settled by interval 29 and the counters can be compared.
        commit_control(6, "mid", 27);

        // DROP COUNTERS
        // Read 200 us into interval 30, away from the interval starts at
        // which flags and diagnostic slices are dropped.
        wait_intervals(31 - intervals_started, 6000000.0);
        #200000;
        begin
            automatic integer addresses [3] = '{32'h00A8, 32'h00A4, 32'h00AC};
            automatic string  names [3] = '{"flags", "diagnostic", "product"};
            for (int i = 0; i < 3; i++) begin
                automatic realtime sent = $realtime;
                read_register(0, addresses[i], -1, 0);
                $fwrite(log_fd, "drop_count %s %0.3f %0d\n", names[i], sent,
                        reply_status_out == 0 ? reply_data_out : -1);
            end
        end

        // the science FIFO drains
        #2000000;
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    end
