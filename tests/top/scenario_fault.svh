// Fault campaign scenario: register flips and memory errors during traffic, a sample of every kind.

    // FAULT CAMPAIGN
    // Every target comes from the taps bound into the design (tests/faults),
    // and every flip or deposit is white-box. The checker works out the
    // expected counts and marks from the lines written here.
    localparam real FAULT_FRAME_NS = 21333.333;

    // Events of one code leave at least 8.192 ms apart. The checker allows
    // each to wait on the link behind a diagnostic slice (616 us) and
    // control packets.
    localparam real FAULT_EVENT_SPACING_NS = 8192000.0;
    localparam real FAULT_EVENT_SLACK_NS = 700000.0;

    int unsigned fault_random = 0;
    int          fault_flips  = 0;
    int          fault_last_long = 0;
    int          fault_long_readies = 0;
    bit          fault_busy   = 1'b0;

    function automatic int fault_draw(input int range);
        fault_random = fault_random * 1103515245 + 12345;
        return int'((fault_random >> 8) % range);
    endfunction

    function automatic bit fault_has(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
        return 1'b0;
    endfunction

    function automatic int fault_find(input string kind, input string part_a, input string part_b = "");
        for (int i = 0; i < fault_registry::paths.size(); i++)
            if (fault_registry::kinds[i] == kind && fault_has(fault_registry::paths[i], part_a) &&
                (part_b == "" || fault_has(fault_registry::paths[i], part_b)))
                return i;
        return -1;
    endfunction

    // One flip or deposit, applied by the tap at the next falling edge of its
    // clock. The flips and the memory errors run side by side and take turns.
    task automatic fault_lock();
        while (fault_busy)
            #10;
        fault_busy = 1'b1;
    endtask

    task automatic fault_apply(input int target, input int address, input int bit_index, input bit [71:0] mask,
                               output int chosen);
        fault_lock();
        fault_fire(target, address, bit_index, mask, 1'b0, chosen);
        fault_busy = 1'b0;
    endtask

    task automatic fault_fire(input int target, input int address, input int bit_index, input bit [71:0] mask,
                              input bit now, output int chosen);
        automatic realtime start = $realtime;
        automatic int refires = 0;
        fault_registry::now       = now;
        fault_registry::serial    = fault_registry::serial + 1;
        fault_registry::target    = target;
        fault_registry::address   = address;
        fault_registry::bit_index = bit_index;
        fault_registry::mask      = mask;
        -> fault_registry::fire;

        // A lost event (see the registry) is fired again, at the same time
        #0;
        while (fault_registry::taken != fault_registry::serial && refires < 4) begin
            refires++;
            -> fault_registry::fire;
            #0;
        end
        if (refires > 0)
            $fwrite(log_fd, "inject_refire %0d %0d %0.3f %0d\n", fault_registry::serial, target, $realtime, refires);

        while (fault_registry::done != fault_registry::serial && $realtime - start < 20000.0)
            #10;
        check("fault_applied", fault_registry::done == fault_registry::serial,
              $sformatf("target %0d word %0d bit %0d", target, address, bit_index));
        chosen = fault_registry::chosen;
        fault_registry::target = -1;
        fault_registry::now    = 1'b0;
    endtask

    // Samples taken by the front end since the data path left hold
    longint fault_samples = 0;

    function automatic int fault_frame();
        return int'(fault_samples / 2048);
    endfunction

    task automatic fault_count_samples();
        fork
            forever @(posedge dut.dsp96_clk)
                if (dut.dsp96_hold) fault_samples = 0;
                else if (dut.sample_valid) fault_samples = fault_samples + 1;
        join_none
    endtask

    // TARGET LIST
    task automatic fault_targets();
        for (int i = 0; i < fault_registry::paths.size(); i++)
            $fwrite(log_fd, "inject_target %0d %s %0d %0d %s\n", i, fault_registry::kinds[i],
                    fault_registry::widths[i], fault_registry::depths[i], fault_registry::paths[i]);
    endtask

    // COUNTERS
    // Read over the link (black-box) and logged for the checker.
    int fault_counter_addresses [] = '{32'h0080, 32'h0084, 32'h0088, 32'h008C, 32'h0090, 32'h0094, 32'h0098,
                                       32'h009C, 32'h00A0, 32'h00C0};

    // A reply can wait behind a diagnostic slice (616 us), longer than the
    // command task waits, so the node is asked again for up to 1 ms.
    task automatic fault_read(input string label, input int address);
        automatic int serial = sequence_number;
        automatic realtime start;
        read_register(0, address, -1, 0);
        start = $realtime;
        while (!node_nom.reply_seen[serial] && $realtime - start < 1000000.0)
            #1000;
        $fwrite(log_fd, "inject_counter %s %0d %0d %0.3f\n", label, address,
                node_nom.reply_seen[serial] && node_nom.reply_status[serial] == 0 ? node_nom.reply_data[serial] : -1,
                $realtime);
    endtask

    // The reads go out together, so that they wait behind one science packet
    // and not one each.
    int fault_reads_open = 0;

    task automatic fault_counters(input string label);
        foreach (fault_counter_addresses[i]) begin
            fault_reads_open = fault_reads_open + 1;
            fork
                automatic int address = fault_counter_addresses[i];
                begin
                    fault_read(label, address);
                    fault_reads_open = fault_reads_open - 1;
                end
            join_none
        end
        #1000;
        while (fault_reads_open > 0)
            #1000;
    endtask

    // ERROR PULSES
    // White-box probes of the error outputs that feed the counters, so each
    // injection can be matched with what it caused.
    task automatic fault_probes();
        fork
            forever @(posedge dut.dsp96_clk) begin
                if (dut.tap_corrected)
                    $fwrite(log_fd, "inject_pulse tap_corrected %0.3f %0d %0d\n", $realtime, dut.tap_error_channel,
                            dut.tap_error_addr);
                if (dut.tap_uncorrectable)
                    $fwrite(log_fd, "inject_pulse tap_uncorrectable %0.3f %0d %0d\n", $realtime,
                            dut.tap_error_channel, dut.tap_error_addr);
                if (dut.pfb_parity)
                    $fwrite(log_fd, "inject_pulse parity_pfb %0.3f %0d\n", $realtime, fault_frame());
                if (dut.fft_h_parity || dut.fft_v_parity)
                    $fwrite(log_fd, "inject_pulse parity_fft %0.3f %0d %0d\n", $realtime, dut.fft_h_parity,
                            dut.fft_v_parity);
                if (dut.fft_h.twiddle_mark != 2'b00)
                    $fwrite(log_fd, "inject_pulse twiddle_mark %0.3f 0\n", $realtime);
                if (dut.fft_v.twiddle_mark != 2'b00)
                    $fwrite(log_fd, "inject_pulse twiddle_mark %0.3f 1\n", $realtime);
            end
            forever @(posedge dut.dsp72_clk) begin
                if (dut.moment_corrected)
                    $fwrite(log_fd, "inject_pulse moment_corrected %0.3f\n", $realtime);
                if (dut.moment_uncorrectable)
                    $fwrite(log_fd, "inject_pulse moment_uncorrectable %0.3f\n", $realtime);
                if (dut.stokes_corrected)
                    $fwrite(log_fd, "inject_pulse stokes_corrected %0.3f\n", $realtime);
                if (dut.stokes_uncorrectable)
                    $fwrite(log_fd, "inject_pulse stokes_uncorrectable %0.3f\n", $realtime);
                if (dut.spectrum_parity_error)
                    $fwrite(log_fd, "inject_pulse parity_spectrum %0.3f\n", $realtime);
                if (dut.corrupt_interval)
                    $fwrite(log_fd, "inject_pulse corrupt_interval %0.3f %0d\n", $realtime, dut.info_interval);
                if (dut.interval_ready)
                    $fwrite(log_fd, "inject_ready %0.3f %0d\n", $realtime, dut.info_interval);
                if (dut.bank_swap)
                    fault_interval_time = $realtime;
                if (dut.long_ready) begin
                    $fwrite(log_fd, "inject_long_ready %0.3f %0d\n", $realtime, dut.long_number);
                    fault_long_readies = fault_long_readies + 1;
                end
                if (dut.rd_req && dut.rd_space == 2'd3 && dut.rd_index == 3'd4)
                    $fwrite(log_fd, "inject_stokes_read %0.3f %0d %0d\n", $realtime, dut.rd_addr[9:0],
                            dut.long_number);
                if (dut.rd_req && dut.rd_space[1] == 1'b0)
                    $fwrite(log_fd, "inject_store_read %0.3f %0d %0d %0d\n", $realtime, dut.rd_space,
                            dut.rd_addr[9:0], dut.info_interval);
            end
        join_none
    endtask

    // REGISTER FLIPS
    // One bit of one copy at a time. The flip lasts until the copy reloads
    // its vote on the next edge of its clock, and the correction count
    // (white-box) must rise by one before the next flip.
    // +double_upset flips the same bit of a second copy on the same edge,
    // which the vote cannot mask, to show the checker failing.
    function automatic int fault_partner(input int target);
        automatic string path = fault_registry::paths[target];
        for (int i = 0; i + 5 <= path.len(); i++)
            if (path.substr(i, i + 4) == "tmr_a" || path.substr(i, i + 4) == "tmr_b" ||
                path.substr(i, i + 4) == "tmr_c") begin
                path = {path.substr(0, i + 3), path[i + 4] == "a" ? "b" : "a", path.substr(i + 5, path.len() - 1)};
                for (int j = 0; j < fault_registry::paths.size(); j++)
                    if (fault_registry::paths[j] == path) return j;
            end
        return -1;
    endfunction

    task automatic fault_flip(input int target, input int bit_index);
        automatic int count_before = dut.control.corrections;
        automatic realtime start;
        automatic int chosen;
        if ($test$plusargs("double_upset")) begin
            fault_registry::partner = fault_partner(target);
            $fwrite(log_fd, "inject_partner %0d %0d\n", target, fault_registry::partner);
        end
        fault_apply(target, 0, bit_index, 72'd0, chosen);
        fault_registry::partner = -1;
        start = $realtime;
        while (dut.control.corrections == count_before && $realtime - start < 5000.0)
            #40;
        #400;
        fault_flips = fault_flips + 1;
        $fwrite(log_fd, "inject_flip %0d %0d %0.3f %0d %0d\n", target, bit_index, start, count_before,
                dut.control.corrections);
    endtask

    // +memories_only leaves the flips out, for a full run of the memory errors alone
    task automatic fault_register_flips(input bit full);
        for (int i = 0; i < fault_registry::paths.size(); i++) begin
            if (fault_registry::kinds[i] != "tmr" && fault_registry::kinds[i] != "deskew")
                continue;
            if ($test$plusargs("memories_only"))
                break;
            if (full) begin
                for (int b = 0; b < fault_registry::widths[i]; b++)
                    fault_flip(i, b);
            end else begin
                fault_flip(i, fault_draw(fault_registry::widths[i]));
            end
        end
        $fwrite(log_fd, "inject_flips_done %0.3f %0d\n", $realtime, fault_flips);
    endtask

    // MEMORY ERRORS
    realtime fault_interval_time = 0.0;

    task automatic fault_at_offset(input real offset_frames);
        while ($realtime < fault_interval_time + offset_frames * FAULT_FRAME_NS)
            #1000;
    endtask

    task automatic fault_next_interval(input real offset_frames);
        automatic int target = intervals_started + 1;
        while (intervals_started < target)
            #1000;
        #(offset_frames * FAULT_FRAME_NS);
    endtask

    task automatic inject_log(input string kind, input int target, input int address, input bit [71:0] mask,
                             input string detail = "");
        $fwrite(log_fd, "inject %s %0d %0d %018x %0.3f %0d %0d %0d %0d %0d %s\n", kind, target, address, mask,
                $realtime, fault_frame(), intervals_started, dut.dsp72.active_bank, dut.dsp72.stokes_active,
                dut.long_number, detail);
    endtask

    // Tap words: data bit for a single error, two code bits for a double
    // error so that the taps read stay those of the model.
    task automatic fault_tap(input int channel, input int address, input bit double);
        automatic int target = fault_find("tap", channel == 0 ? "bank_h" : "bank_v");
        automatic bit [71:0] mask;
        automatic int chosen;
        if (address < 0)
            address = dut.front_end.read_address;
        mask = double ? (72'd1 << (64 + address % 4)) | (72'd1 << (68 + address % 4)) : 72'd1 << ((address * 7) % 64);
        fault_apply(target, address, 0, mask, chosen);
        inject_log(double ? "tap_double" : "tap_single", target, address, mask, $sformatf("%0d", channel));
        if (double) begin
            #(4 * FAULT_FRAME_NS);
            fault_apply(target, address, 0, mask, chosen);
            inject_log("tap_repair", target, address, mask, $sformatf("%0d", channel));
            fork
                fault_read("last", 32'h0088);
            join_none
        end else begin
            #(3 * FAULT_FRAME_NS);
        end
    endtask

    // Delay-line and FFT line words: the parity bit only, so the data stay
    // those of the model and only the mark and the count change.
    task automatic fault_delay_line(input int memory, input int part);
        automatic int target = fault_find("pfb_delay", $sformatf("g_delay[%0d]", memory));
        automatic int address = (int'(dut.front_end.read_address) + 1024) % 2048;
        automatic bit [71:0] mask = part == 0 ? 72'h1000 : 72'h2000000;
        automatic int chosen;
        fault_apply(target, address, 0, mask, chosen);
        inject_log("pfb_parity", target, address, mask, $sformatf("%0d %0d", memory, part));
    endtask

    // The port is held at zero by a second force rather than released,
    // because Verilator does not drive the tie-off again after a release.
    task automatic fault_delay_port(input int part);
        @(negedge dut.dsp96_clk);
        while (!(dut.sample_valid && !dut.dsp96_hold)) @(negedge dut.dsp96_clk);
        force dut.front_end.inject_parity = part == 0 ? 2'b01 : 2'b10;
        @(negedge dut.dsp96_clk);
        force dut.front_end.inject_parity = 2'b00;
        inject_log("pfb_port", -1, 0, 72'd0, $sformatf("%0d", part));
    endtask

    task automatic fault_fft_line(input int channel, input int stage);
        automatic int target = fault_find("fft_line", channel == 0 ? "fft_h" : "fft_v",
                                          $sformatf("stage%0d.", stage));
        automatic int chosen;
        automatic bit [71:0] mask = stage == 1 ? 72'h80000 : (72'd1 << (38 + stage % 2));
        fault_apply(target, -1, 0, mask, chosen);
        inject_log("fft_parity", target, chosen, mask, $sformatf("%0d %0d", channel, stage));
    endtask

    // Spectrum FIFO word: one parity bit of the word just written, which the
    // read side has not yet seen.
    task automatic fault_spectrum(input int field);
        automatic int target = fault_find("fifo", "spectrum_fifo");
        automatic int chosen;
        automatic bit [71:0] mask = 72'd0;
        @(negedge dut.dsp96_clk);
        while (!(dut.fft_h_valid && dut.spectrum_wr_ready && !dut.fft_h_frame_start)) @(negedge dut.dsp96_clk);
        fault_apply(target, -1, 85 + field, mask, chosen);
        inject_log("spectrum_parity", target, chosen, mask, $sformatf("%0d %0d", field, dut.fft_h_bin));
    endtask

    // Store words of the flag pass: one data bit, found by the Stokes pass
    task automatic fault_store(input string store, input int word);
        automatic int target = fault_find("bank", store == "flag" ? "u_flag_store" : "u_corrupt_store");
        automatic bit [71:0] mask = 72'd1 << ((word * 5) % 64);
        automatic int chosen;
        fault_apply(target, word, 0, mask, chosen);
        inject_log("store_single", target, word, mask, store);
    endtask

    // Store words with two code bits flipped, which the Stokes pass and the
    // formatter must both take as unreadable. The detail names the interval
    // whose flag pass wrote the word.
    task automatic fault_store_double(input string store, input int word);
        automatic int target = fault_find("bank", store == "flag" ? "u_flag_store" : "u_corrupt_store");
        automatic bit [71:0] mask = (72'd1 << 64) | (72'd1 << (65 + word % 7));
        automatic int chosen;
        fault_apply(target, word, 0, mask, chosen);
        inject_log("store_double", target, word, mask, $sformatf("%s %0d", store, dut.info_interval));
    endtask

    // Twiddle table words: a data bit for a single error, two check bits for a
    // double error so that the twiddles multiplied stay those of the model.
    task automatic fault_twiddle(input int channel, input int unit, input int address, input bit double);
        automatic int target = fault_find("twiddle", channel == 0 ? "fft_h" : "fft_v", $sformatf("twiddle%0d.", unit));
        automatic bit [71:0] mask = double ? (72'd1 << (34 + address % 3)) | (72'd1 << (37 + address % 4))
                                           : 72'd1 << ((7 * address + unit) % 34);
        automatic int chosen;
        fault_apply(target, address, 0, mask, chosen);
        inject_log(double ? "twiddle_double" : "twiddle_single", target, address, mask,
                   $sformatf("%0d %0d", channel, unit));
    endtask

    // Moment and Stokes words: one data bit, or two code bits.
    function automatic bit [71:0] fault_mask(input bit double, input int width, input int salt);
        if (!double) return 72'd1 << (salt % (width == 18 ? 12 : 64));
        return width == 18 ? (72'd1 << 12) | (72'd1 << (13 + salt % 5))
                           : (72'd1 << 64) | (72'd1 << (65 + salt % 7));
    endfunction

    task automatic fault_moment(input int moment, input int bank, input int bin, input bit double,
                                input string where);
        automatic int target = fault_find("bank", $sformatf("g_moment[%0d].u_bank%0d", moment, bank));
        automatic bit [71:0] mask = fault_mask(double, 72, bin + moment);
        automatic int chosen;
        fault_apply(target, bin, 0, mask, chosen);
        inject_log(double ? "moment_double" : "moment_single", target, bin, mask,
                  $sformatf("%0d %0d %s", moment, bank, where));
    endtask

    task automatic fault_stokes(input int index, input int bank, input int bin, input bit double, input string where);
        automatic int target = fault_find("bank", $sformatf("g_stokes[%0d].u_bank%0d", index, bank));
        automatic bit [71:0] mask = fault_mask(double, index == 4 ? 18 : 72, bin + index);
        automatic int chosen;
        fault_apply(target, bin, 0, mask, chosen);
        inject_log(double ? "stokes_double" : "stokes_single", target, bin, mask,
                  $sformatf("%0d %0d %s", index, bank, where));
    endtask

    // Bin-corrupt map of the engine: one of the three copies of a word, which
    // the vote on read masks, so nothing is counted or marked
    task automatic fault_live_map(input int bank, input int bin, input int copy);
        automatic int target = fault_find("bank", "u_live_map");
        automatic int address = bank * 1024 + bin;
        automatic int chosen;
        fault_apply(target, address, 0, 72'd1 << copy, chosen);
        inject_log("live_single", target, address, 72'd1 << copy, $sformatf("%0d %0d", bank, copy));
    endtask

    // Words of operations in flight, deposited on the falling edge on which
    // the operation is seen: a moment operation in stage 3 (its read on the
    // next edge sees the error) or stage 6 (read already, written over the
    // error three edges later), a Stokes pass or sweep operation as it issues
    // (read on the next edge), and a Stokes pass operation in stage 4 (read
    // already, written over the error at the end of stage 7). A sweep
    // operation on bin 0, 512 or 1023 is passed over: those words may still
    // hold a single error of a standby round that this sweep is about to
    // find, and a double error on top of it reads as a single one.
    task automatic fault_in_flight(input string reader, input int index, input int stage, input bit double);
        automatic realtime start = $realtime;
        automatic bit found = 1'b0;
        automatic int bin, bank, target, chosen;
        automatic bit [71:0] mask;
        automatic string where;
        fault_lock();
        while (!found && $realtime - start < 300000.0) begin
            @(negedge dut.dsp72_clk);
            if (reader == "moment")
                found = dut.dsp72.e_valid[stage] && !dut.dsp72.e_first[stage];
            else if (reader == "pass")
                found = stage == 0 ? dut.dsp72.sp_issue : dut.dsp72.sp_valid[stage];
            else
                found = dut.dsp72.sw_issue && !(dut.dsp72.sw_bin[9:0] inside {10'd0, 10'd512, 10'd1023});
        end
        if (reader == "moment") begin
            bin    = (dut.dsp72.e_bin >> (10 * (stage - 1))) & 10'h3FF;
            bank   = dut.dsp72.e_bank[stage];
            target = fault_find("bank", $sformatf("g_moment[%0d].u_bank%0d", index, bank));
            mask   = fault_mask(double, 72, bin + index);
            where  = $sformatf("stage%0d", stage);
        end else begin
            bin    = reader == "sweep" ? dut.dsp72.sw_bin[9:0] : stage == 0 ? dut.dsp72.sp_bin[9:0] :
                     (dut.dsp72.sp_bins >> (10 * (stage - 1))) & 10'h3FF;
            bank   = reader == "sweep" ? !dut.dsp72.stokes_active : dut.dsp72.stokes_active;
            target = fault_find("bank", $sformatf("g_stokes[%0d].u_bank%0d", index, bank));
            mask   = fault_mask(double, index == 4 ? 18 : 72, bin + index);
            where  = reader == "sweep" ? "sweep_read" : stage == 0 ? "pass_read" : "pass_write";
        end
        if (found)
            fault_fire(target, bin, 0, mask, 1'b1, chosen);
        fault_busy = 1'b0;
        check("fault_in_flight", found, $sformatf("%s operation in stage %0d seen", reader, stage));
        if (found)
            inject_log({reader == "moment" ? "moment" : "stokes", double ? "_double" : "_single"}, target, bin, mask,
                       $sformatf("%0d %0d %s", index, bank, where));
    endtask

    task automatic fault_stokes_round(input bit double, input bit full, input bit active);
        automatic int bin_list [3] = '{0, 512, 1023};
        automatic int pick = fault_draw(15);
        if (active) begin
            for (int item = 0; item < 15; item++)
                if (full || item == pick)
                    fault_stokes(item / 3, dut.dsp72.stokes_active, bin_list[item % 3], double, "active");
            #(2 * FAULT_FRAME_NS);
        end
        pick = fault_draw(15);
        for (int item = 0; item < 15; item++)
            if (full || item == pick)
                fault_stokes(item / 3, !dut.dsp72.stokes_active, bin_list[item % 3], double, "standby");
    endtask

    // Each kind that marks a whole interval has intervals of its own. Every
    // error of the sample that reaches the products lies in long integration
    // 0, so its product slices are compared before the run ends.
    task automatic fault_memory_errors(input bit full);
        automatic int bin_list [3] = '{0, 512, 1023};
        automatic int tap_single [4] = '{0, 1024, 2047, -1};
        automatic int tap_double [9] = '{1, 1023, 2046, -1, 1021, 1022, 1024, 1025, 1026};
        // twiddle unit and word: the fixed words 0 and B/8, the last word, and
        // words rebuilt from their mirrors
        automatic int twiddle_single [6][2] = '{'{1, 0}, '{1, 256}, '{1, 511}, '{2, 0}, '{2, 64}, '{2, 127}};
        automatic int twiddle_double [5][2] = '{'{1, 300}, '{1, 0}, '{2, 64}, '{2, 17}, '{1, 256}};
        automatic int fft_lines [$];
        automatic int spectrum_fields [$];
        automatic int pick, pick_2, count;

        // FFT lines, spread over the intervals of the single moment errors
        for (int channel = 0; channel < 2; channel++) begin
            pick = 1 + fault_draw(5);
            for (int stage = 1; stage <= 5; stage++)
                if (full || stage == pick)
                    fft_lines.push_back(10 * channel + stage);
        end

        pick = fault_draw(5);
        for (int field = 0; field < 5; field++)
            if (full || field == pick)
                spectrum_fields.push_back(field);

        // Stokes banks, and the single tap errors beside them
        for (int d = 0; d < 2; d++) begin
            if (d > 0) begin
                // flag and corrupt store words between the flag pass that
                // wrote them and the Stokes pass that reads them
                @(posedge dut.interval_ready);
                pick = 1 + fault_draw(15);
                for (int word = 1; word < 32; word++)
                    if (word == pick || (full && word % 15 == 1))
                        fault_store("flag", word);
                for (int word = 1; word < 16; word++)
                    if (word == pick || (full && word % 7 == 1))
                        fault_store("corrupt", word);
                // double errors in words that take no single error
                for (int word = 1; word < 32; word++)
                    if (full ? word % 15 == 5 && word != pick : word == 1 + (pick + 10) % 31)
                        fault_store_double("flag", word);
                for (int word = 1; word < 16; word++)
                    if (full ? word % 7 == 4 && word != pick : word == 1 + (pick + 5) % 15)
                        fault_store_double("corrupt", word);
                for (int index = 0; index < 5; index++)
                    if (full || index == pick % 5) begin
                        fault_in_flight("pass", index, 0, 1'b0);
                        fault_in_flight("pass", (index + 1) % 5, 0, 1'b1);
                        fault_in_flight("pass", (index + 2) % 5, 4, 1'b1);
                    end
                fault_at_offset(10.0);
            end else begin
                #(10 * FAULT_FRAME_NS);
            end
            fault_stokes_round(d, full, 1'b1);
            if (d == 0)
                for (int channel = 0; channel < 2; channel++) begin
                    pick = fault_draw(4);
                    for (int a = 0; a < 4; a++)
                        if (full || a == pick) begin
                            #(FAULT_FRAME_NS);
                            fault_tap(channel, tap_single[a], 1'b0);
                        end
                    pick = fault_draw(6);
                    for (int a = 0; a < 6; a++)
                        if (full || a == pick) begin
                            fault_twiddle(channel, twiddle_single[a][0], twiddle_single[a][1], 1'b0);
                            #(2 * FAULT_FRAME_NS);
                        end
                end
        end

        // Moment banks: the standby bank just after a swap, before the flag
        // pass reads it, then the active bank from the third frame on, then
        // words of operations in flight
        for (int d = 0; d < 2; d++)
            for (int round = 0; round < (full ? 3 : 1); round++) begin
                pick = full ? 0 : fault_draw(6);
                @(posedge dut.bank_swap);
                @(negedge dut.dsp72_clk);
                for (int moment = 2 * round; moment < 2 * round + 2; moment++)
                    if (full || moment == d)
                        fault_moment(full ? moment : pick, !dut.dsp72.active_bank, 0, d, "standby");
                repeat (20) @(negedge dut.dsp72_clk);
                pick_2 = fault_draw(4);
                for (int item = 0; item < 4; item++)
                    if (full || item == pick_2)
                        fault_moment(full ? 2 * round + item / 2 : fault_draw(6), !dut.dsp72.active_bank,
                                     bin_list[1 + item % 2], d, "standby");
                #(3 * FAULT_FRAME_NS);
                pick_2 = fault_draw(6);
                for (int item = 0; item < 6; item++)
                    if (full || item == pick_2) begin
                        fault_moment(full ? 2 * round + item / 3 : fault_draw(6), dut.dsp72.active_bank,
                                     bin_list[item % 3], d, "active");
                        #(FAULT_FRAME_NS / 3);
                    end
                #(2 * FAULT_FRAME_NS);
                for (int moment = 2 * round; moment < 2 * round + 2; moment++)
                    if (full || moment == 2 * round) begin
                        fault_in_flight("moment", full ? moment : fault_draw(6), 3, d);
                        #(2 * FAULT_FRAME_NS);
                        fault_in_flight("moment", full ? moment : fault_draw(6), 6, d);
                        #(2 * FAULT_FRAME_NS);
                    end
                if (d == 0)
                    for (int i = 0; i < 4 && fft_lines.size() > 0; i++) begin
                        #(2 * FAULT_FRAME_NS);
                        fault_fft_line(fft_lines[0] / 10, fft_lines[0] % 10);
                        void'(fft_lines.pop_front());
                    end
            end

        if (full)
            for (int bank = 0; bank < 2; bank++)
                fault_live_map(bank, 100 + 413 * bank, bank + 1);

        // Double tap errors, one per interval. The full run adds the words
        // whose two reads come within five cycles of each other.
        for (int channel = 0; channel < 2; channel++) begin
            pick = fault_draw(4);
            for (int a = 0; a < (full ? 9 : 4); a++)
                if (full || a == pick) begin
                    fault_next_interval(4.0);
                    fault_tap(channel, tap_double[a], 1'b1);
                end
        end

        // Double twiddle errors, all in one interval, two frames apart, so that
        // no two are found in the same cycle and counted as one
        pick = fault_draw(5);
        pick_2 = fault_draw(5);
        fault_next_interval(4.0);
        for (int a = 0; a < (full ? 5 : 1); a++) begin
            fault_twiddle(0, twiddle_double[full ? a : pick][0], twiddle_double[full ? a : pick][1], 1'b1);
            #(2 * FAULT_FRAME_NS);
            fault_twiddle(1, twiddle_double[full ? a : pick_2][0], twiddle_double[full ? a : pick_2][1], 1'b1);
            #(2 * FAULT_FRAME_NS);
        end

        // Delay-line parity, two per interval (memory 7 stands for the
        // injection port, which inverts the parity of the word written into
        // memory 0), and the spectrum FIFO after them
        count = 0;
        pick = fault_draw(7);
        pick_2 = fault_draw(2);
        for (int memory = 0; memory <= 7; memory++)
            for (int part = 0; part < 2; part++)
                if (full || (memory == pick && part == pick_2) || (memory == 7 && part == 1 - pick_2)) begin
                    if (count % 2 == 0)
                        fault_next_interval(3.0);
                    else
                        #(14 * FAULT_FRAME_NS);
                    if (memory == 7)
                        fault_delay_port(part);
                    else
                        fault_delay_line(memory, part);
                    if (count % 2 == 1 && spectrum_fields.size() > 0) begin
                        #(8 * FAULT_FRAME_NS);
                        fault_spectrum(spectrum_fields.pop_front());
                    end
                    count++;
                end
        // The standby Stokes bank once it holds long integration 0, whose
        // product slices are still being read. Errors there change no later
        // long integration.
        fault_last_long = (intervals_started - 1) / 8;
        while (fault_long_readies == 0)
            #10000;
        for (int d = full ? 0 : 1; d < 2; d++) begin
            fault_next_interval(0.0);
            pick = fault_draw(5);
            for (int index = 0; index < 5; index++)
                if (full || index == pick)
                    fault_in_flight("sweep", index, 0, d);
            fault_at_offset(10.0);
            fault_stokes_round(d, full, 1'b0);
        end
        $fwrite(log_fd, "inject_memories_done %0.3f\n", $realtime);
    endtask

    // FFT DELAY-LINE COUNTS
    // One bit of the write or read count of an EBR line. The line repairs
    // the distance on the next edges, so the frames that leave the stage in
    // the next two passes of the line may be marked: the frame leaving the
    // FFT at the flip and the four after it at most, of which the first or
    // the second must be. The flips of an interval start at its third frame,
    // 1.5 frames apart, and stop while those frames still lie inside it. A
    // flip from the edge list then comes with the second last frame of the
    // interval leaving the FFT, so that the words the repair spoils may
    // reach the next interval, which must then carry the mark as well.
    int fault_count_list [$];                 // target * 64 + bit
    int fault_count_edge_list [$];

    task automatic fault_count_flip(input int target, input int bit_index);
        automatic string path = fault_registry::paths[target];
        automatic int stage = 0;
        automatic int chosen;
        for (int s = 1; s <= 5; s++)
            if (fault_has(path, $sformatf(".stage%0d.", s))) stage = s;
        fault_apply(target, 0, bit_index, 72'd0, chosen);
        inject_log("fft_count", target, bit_index, 72'd0, $sformatf("%0d %0d %0d", fault_has(path, "fft_v") ? 1 : 0,
                                                                    stage, spectrum_frame));
    endtask

    task automatic fault_count_interval();
        automatic int next = intervals_started + 1;
        automatic int first;
        while (intervals_started < next)
            #1000;
        first = s0_frame;
        while (spectrum_frame < first + 3)
            #1000;
        while (fault_count_list.size() > 0 && spectrum_frame + 6 <= first + committed_frames()) begin
            fault_count_flip(fault_count_list[0] / 64, fault_count_list[0] % 64);
            void'(fault_count_list.pop_front());
            #(1.5 * FAULT_FRAME_NS);
        end
        if (fault_count_edge_list.size() > 0) begin
            while (spectrum_frame < first + committed_frames() - 2)
                #500;
            fault_count_flip(fault_count_edge_list[0] / 64, fault_count_edge_list[0] % 64);
            void'(fault_count_edge_list.pop_front());
        end
    endtask

    // CONFIGURATION HANDSHAKES
    // A chain of flips is armed in a handshake with a parity check, and a
    // commit or a link select then sends words through it (see the taps).
    // The tap notes each flip and each word that arrives, and the notes are
    // written to the log as they come.
    task automatic fault_notes();
        fork
            forever begin
                #10000;
                while (fault_registry::notes.size() > 0)
                    $fwrite(log_fd, "%s\n", fault_registry::notes.pop_front());
            end
        join_none
    endtask

    // Where COMMIT pending clears, both shadows must hold the committed set
    // and its number (white-box).
    task automatic fault_commit_monitor();
        fork
            forever begin
                @(negedge dut.control.u_registers.pending);
                #1;
                $fwrite(log_fd, "commit_clear %0.3f %0d %0d %0d %0d %0d\n", $realtime, dut.configuration.number,
                        dut.configuration.u_dsp72.shadow == dut.configuration.u_dsp72.src_set,
                        dut.configuration.u_dsp72.loaded_number == dut.configuration.number,
                        dut.configuration.u_dsp96.shadow == dut.configuration.u_dsp96.src_set,
                        dut.configuration.u_dsp96.loaded_number == dut.configuration.number);
            end
        join_none
    endtask

    task automatic fault_handshake_arm(input int target, input int first_bit, input int count);
        automatic int chosen;
        fault_apply(target, count, first_bit, 72'd0, chosen);
        inject_log("handshake", target, first_bit, 72'd0, $sformatf("%0d %0d", count, chosen));
    endtask

    task automatic fault_commit(input string label);
        automatic realtime start = $realtime;
        automatic bit done = 1'b0;
        write_register(0, 32'h0130, 1);
        for (int i = 0; i < 100 && !done; i++) begin
            read_register(0, 32'h0130, -1, 0);
            done = reply_status_out == 0 && (reply_data_out & 1) == 0;
            if (!done)
                #2000;
        end
        $fwrite(log_fd, "inject_commit %0.3f %0.3f %0d %s\n", start, $realtime, done, label);
    endtask

    // A select of the active link, so that only a spoiled word could change it
    task automatic fault_select();
        automatic int active = dut.active_link;
        automatic realtime start = $realtime;
        write_register(0, 32'h0028, 32'h13 | (active << 5));
        #5000;
        $fwrite(log_fd, "inject_select %0.3f %0d %0d\n", start, active, dut.active_link);
    endtask

    int fault_kind_targets [$];

    task automatic fault_collect_kind(input string kind);
        fault_kind_targets.delete();
        for (int i = 0; i < fault_registry::paths.size(); i++)
            if (fault_registry::kinds[i] == kind)
                fault_kind_targets.push_back(i);
    endtask

    // The sample takes one count bit in an interval of its own and one
    // handshake bit in a commit of the set already committed, or in a select.
    task automatic fault_checked_sample();
        automatic int target;
        fault_collect_kind("fft_count");
        target = fault_kind_targets[fault_draw(fault_kind_targets.size())];
        fault_count_list.push_back(64 * target + fault_draw(fault_registry::widths[target]));
        fault_count_interval();
        fault_collect_kind("handshake");
        target = fault_kind_targets[fault_draw(fault_kind_targets.size())];
        fault_handshake_arm(target, fault_draw(fault_registry::widths[target]), 1);
        if (fault_has(fault_registry::paths[target], "select_cross"))
            fault_select();
        else
            fault_commit("sample");
        if ((intervals_started - 1) / 8 > fault_last_long)
            fault_last_long = (intervals_started - 1) / 8;
    endtask

    // FLIPS LEFT IN PLACE
    // One bit of one copy stays flipped, without the tap's undo, until the
    // group repairs it: the next write of its bank for a held record, the
    // next edge for a configuration shadow, which is a voted group. The
    // correction count must rise by one at the flip and not again at the
    // repair.
    localparam int FAULT_RECORD_EDGES = 200000;
    localparam int FAULT_SHADOW_EDGES = 64;

    function automatic int fault_group_copy(input string group, input int copy);
        return fault_find("tmr", {group, copy == 0 ? ".tmr_a." : copy == 1 ? ".tmr_b." : ".tmr_c."});
    endfunction

    task automatic fault_held_flip(input int target, input int bit_index, input int limit);
        automatic int count_before = dut.control.corrections;
        automatic int count_flagged, count_after, serial, chosen;
        automatic realtime start, repaired_at;
        fault_lock();
        fault_registry::keep       = 1'b1;
        fault_registry::keep_limit = limit;
        fault_fire(target, 0, bit_index, 72'd0, 1'b0, chosen);
        serial = fault_registry::serial;
        fault_registry::keep = 1'b0;
        fault_busy = 1'b0;
        start = $realtime;
        #5000;
        count_flagged = dut.control.corrections;
        while (fault_registry::repaired != serial && $realtime - start < 4000000.0)
            #1000;
        repaired_at = $realtime;
        #5000;
        count_after = dut.control.corrections;
        $fwrite(log_fd, "inject_held %0d %0d %0.3f %0.3f %0d %0d %0d %0d %0d %0d %0d\n", target, bit_index, start,
                repaired_at, fault_registry::repaired == serial, fault_registry::repair_edges,
                fault_registry::repair_loaded, limit, count_before, count_flagged, count_after);
    endtask

    task automatic fault_held_repairs(input bit full);
        automatic string groups [4] = '{"dsp72.u_record0", "dsp72.u_record1", "configuration.u_dsp72.u_shadow",
                                         "configuration.u_dsp96.u_shadow"};
        foreach (groups[g]) begin
            automatic int pick = fault_draw(3);
            for (int copy = 0; copy < 3; copy++)
                if (full || copy == pick) begin
                    automatic int target = fault_group_copy(groups[g], copy);
                    check("fault_held_target", target >= 0, $sformatf("copy %0d of %s in the registry", copy,
                                                                     groups[g]));
                    if (target >= 0)
                        fault_held_flip(target, fault_draw(fault_registry::widths[target]),
                                        g < 2 ? FAULT_RECORD_EDGES : FAULT_SHADOW_EDGES);
                end
        end
    endtask

    // LOAD FLOPS OF THE RECORDS
    // A load flop is flipped on the falling edge inside the cycle in which
    // the copies take a write, so that its copy misses the write, or in a
    // cycle without one, so that its copy loads the staging registers out of
    // turn. Either way the copy stays wrong until the next write of the
    // record.
    task automatic fault_load_flip(input int record, input int bit_index, input bit in_write);
        automatic int target = fault_find("load", $sformatf("dsp72.u_record%0d.", record));
        automatic int count_before = dut.control.corrections;
        automatic int count_flagged, count_after, chosen;
        automatic int serial = -1;
        automatic realtime start = $realtime;
        automatic realtime applied, repaired_at;
        automatic bit found = 1'b0;
        automatic bit [2:0] load_q;
        automatic bit load_next;
        check("fault_load_target", target >= 0, $sformatf("load flops of record %0d in the registry", record));
        while (target >= 0 && !found && $realtime - start < 4000000.0) begin
            @(negedge dut.dsp72_clk);
            load_q    = record == 0 ? dut.dsp72.u_record0.staged.load_q : dut.dsp72.u_record1.staged.load_q;
            load_next = record == 0 ? dut.dsp72.u_record0.load : dut.dsp72.u_record1.load;
            found = !fault_busy && (in_write ? load_q == 3'b111 : load_q == 3'b000 && !load_next);
        end
        if (found) begin
            fault_busy = 1'b1;
            fault_registry::keep_limit = FAULT_RECORD_EDGES;
            fault_fire(target, 0, bit_index, 72'd0, 1'b1, chosen);
            serial = fault_registry::serial;
            fault_busy = 1'b0;
        end
        check("fault_load_cycle", found, $sformatf("record %0d %s write cycle found", record,
                                                   in_write ? "a" : "a cycle outside a"));
        applied = $realtime;
        #5000;
        count_flagged = dut.control.corrections;
        while (found && fault_registry::repaired != serial && $realtime - applied < 4000000.0)
            #1000;
        repaired_at = $realtime;
        #5000;
        count_after = dut.control.corrections;
        $fwrite(log_fd, "inject_load %0d %0d %0d %0d %0.3f %0.3f %0d %0d %0d %03b %0d %0d %0d\n", target, record,
                bit_index, in_write, applied, repaired_at, found && fault_registry::repaired == serial,
                fault_registry::repair_edges, fault_registry::changed, chosen[2:0], count_before, count_flagged,
                count_after);
    endtask

    task automatic fault_load_flips(input bit full);
        automatic int pick = fault_draw(6);
        for (int item = 0; item < 6; item++) begin
            if (full || item == pick)
                fault_load_flip(item / 3, item % 3, 1'b1);
            if (full || item == 5 - pick)
                fault_load_flip(item / 3, item % 3, 1'b0);
        end
    endtask

    // DATA-BIT DOUBLE ERRORS
    // Two data bits of a word, or one data bit and one check bit. The design
    // goes on with the stored data bits of an uncorrectable word, so the
    // moments, flags and sums built on it differ from the model's. The
    // checker gives the model the marks and poison bits, and compares the
    // bytes of the bin or interval that the word reaches only for them.
    function automatic bit [71:0] fault_data_mask(input int width, input int salt);
        automatic int data_bits = width == 18 ? 12 : 64;
        automatic int first = salt % data_bits;
        if (salt % 2 == 0)
            return (72'd1 << first) | (72'd1 << ((first + 1 + (salt / 2) % (data_bits - 1)) % data_bits));
        return (72'd1 << first) | (72'd1 << (data_bits + (salt / 2) % (width - data_bits)));
    endfunction

    // Tap word, put back four frames later as the code-bit doubles are
    task automatic fault_tap_data(input int channel, input int address);
        automatic int target = fault_find("tap", channel == 0 ? "bank_h" : "bank_v");
        automatic bit [71:0] mask;
        automatic int chosen;
        if (address < 0)
            address = dut.front_end.read_address;
        mask = fault_data_mask(72, address + 3 * channel);
        fault_apply(target, address, 0, mask, chosen);
        inject_log("tap_double", target, address, mask, $sformatf("%0d data", channel));
        #(4 * FAULT_FRAME_NS);
        fault_apply(target, address, 0, mask, chosen);
        inject_log("tap_repair", target, address, mask, $sformatf("%0d", channel));
        fork
            fault_read("last", 32'h0088);
        join_none
    endtask

    task automatic fault_moment_data(input int moment, input int bank, input int bin, input string where);
        automatic int target = fault_find("bank", $sformatf("g_moment[%0d].u_bank%0d", moment, bank));
        automatic bit [71:0] mask = fault_data_mask(72, bin + 7 * moment);
        automatic int chosen;
        fault_apply(target, bin, 0, mask, chosen);
        inject_log("moment_double", target, bin, mask, $sformatf("%0d %0d %s data", moment, bank, where));
    endtask

    task automatic fault_stokes_data(input int index, input int bank, input int bin, input string where);
        automatic int target = fault_find("bank", $sformatf("g_stokes[%0d].u_bank%0d", index, bank));
        automatic bit [71:0] mask = fault_data_mask(index == 4 ? 18 : 72, bin + 5 * index);
        automatic int chosen;
        fault_apply(target, bin, 0, mask, chosen);
        inject_log("stokes_double", target, bin, mask, $sformatf("%0d %0d %s data", index, bank, where));
    endtask

    // Flag and corrupt store words are looked up here only, so that a tap of
    // their own can take over from the bank taps.
    function automatic int fault_store_target(input string store);
        return fault_find("bank", store == "flag" ? "u_flag_store" : "u_corrupt_store");
    endfunction

    // A store word between the flag pass that wrote it and the Stokes pass
    // that reads it. The detail names the interval that the stores hold.
    task automatic fault_store_data(input string store, input int word);
        automatic int target = fault_store_target(store);
        automatic bit [71:0] mask = fault_data_mask(72, 5 * word + (store == "flag" ? 0 : 1));
        automatic int chosen;
        fault_apply(target, word, 0, mask, chosen);
        inject_log("store_double", target, word, mask, $sformatf("%s %0d data", store, dut.info_interval));
    endtask

    // Each tap word gets an interval of its own, like the code-bit doubles.
    // The store words go into the full run only.
    task automatic fault_data_doubles(input bit full);
        // Other words than the code-bit doubles', because the front end reports
        // a bad word once until it is written, and the campaign never writes it.
        automatic int tap_words [4] = '{3, 1020, 2044, -1};
        automatic int pick = fault_draw(8);
        automatic int pick_2;

        // tap words
        for (int item = 0; item < 8; item++)
            if (full || item == pick) begin
                fault_next_interval(4.0);
                fault_tap_data(item / 4, tap_words[item % 4]);
            end

        // moment words: the standby bank after a swap, then the active bank.
        // Bin 1023 waits 20 cycles for the retiring bank's last write.
        for (int round = 0; round < (full ? 3 : 1); round++) begin
            pick = fault_draw(6);
            pick_2 = fault_draw(6);
            @(posedge dut.bank_swap);
            @(negedge dut.dsp72_clk);
            if (round == 1)
                repeat (20) @(negedge dut.dsp72_clk);
            for (int moment = 2 * round; moment < 2 * round + 2; moment++)
                if (full || moment == 0)
                    fault_moment_data(full ? moment : pick, !dut.dsp72.active_bank, round == 1 ? 1023 : 0, "standby");
            #(3 * FAULT_FRAME_NS);
            for (int moment = 2 * round; moment < 2 * round + 2; moment++)
                if (full || moment == 0) begin
                    fault_moment_data(full ? moment : pick_2, dut.dsp72.active_bank, 512 + moment, "active");
                    #(FAULT_FRAME_NS / 3);
                end
        end

        // Stokes words of the active bank in mid-interval, then of the
        // standby bank, which holds the last long integration that was ready
        while (fault_long_readies == 0)
            #10000;
        fault_next_interval(10.0);
        if (dut.dsp72.long_position == 0)
            fault_next_interval(10.0);
        pick = fault_draw(5);
        for (int index = 0; index < 5; index++)
            if (full || index == pick)
                fault_stokes_data(index, dut.dsp72.stokes_active, 640 + index, "active");
        #(2 * FAULT_FRAME_NS);
        pick = fault_draw(5);
        for (int index = 0; index < 5; index++)
            if (full || index == pick)
                fault_stokes_data(index, !dut.dsp72.stokes_active, 900 + index, "standby");

        // flag store words in one interval, corrupt store words in the next
        if (full)
            for (int store = 0; store < 2; store++) begin
                @(posedge dut.interval_ready);
                for (int word = 2; word < (store == 0 ? 32 : 16); word += (store == 0 ? 15 : 7))
                    fault_store_data(store == 0 ? "flag" : "corrupt", word);
            end
        fault_last_long = (intervals_started - 1) / 8;
        $fwrite(log_fd, "inject_data_done %0.3f\n", $realtime);
    endtask

    // SINGLE COPIES
    // The pointers of every asynchronous and packet FIFO and the scrub slot
    // of each coded twiddle table are held once. The design must mask an
    // upset there or recover from it at its next restart. One bit at a time,
    // and the next flip waits until both links are in Run again.
    localparam real FAULT_SINGLE_GAP = 40000.0;

    function automatic bit fault_single_kind(input string kind);
        return kind == "fifo_pointer" || kind == "packet_pointer" || kind == "twiddle_slot";
    endfunction

    // A restart of the capture FIFO loses the samples from the first one not
    // read to the last one offered while the write side was closed. The
    // front end takes that as a slip, which the checker models from the
    // capture_slip lines, one per frame of the ADC's grid that the loss
    // touches (white-box).
    integer fault_slipped_frames = 0;
    integer fault_capture_refused = 0;        // words offered to a closed capture FIFO

    task automatic fault_capture_restart(input realtime length);
        automatic realtime start = $realtime;
        automatic longint offered = capture_words + fault_capture_refused;
        automatic longint first = -1, last = -1;
        automatic bit     closed = 1'b0;
        while ($realtime - start < length) begin
            @(posedge dut.adc_clk_buf);
            if (dut.capture_fifo.rd_reset && first < 0)
                first = words_read + words_lost;
            if (dut.capture_valid) begin
                if (dut.capture_ready && closed && last < 0)
                    last = offered - 1;
                closed = closed || dut.capture_fifo.wr_reset;
                offered = offered + 1;
                if (!dut.capture_ready)
                    fault_capture_refused = fault_capture_refused + 1;
            end
        end
        if (first >= 0 && last >= first) begin
            words_lost = words_lost + int'(last - first + 1);
            for (longint frame = first / 2048; frame <= last / 2048; frame++) begin
                $fwrite(log_fd, "capture_slip lost %0d %0.3f\n", frame == first / 2048 ? first : frame * 2048,
                        $realtime);
                $fwrite(log_fd, "window_frames corrupt %0d %0d\n", frame - fault_slipped_frames,
                        frame - fault_slipped_frames);
                $fwrite(log_fd, "window_frames_may corrupt %0d %0d\n", frame - fault_slipped_frames - 2,
                        frame - fault_slipped_frames + 7);
                fault_slipped_frames = fault_slipped_frames + 1;
            end
        end
        $fwrite(log_fd, "inject_capture_restart %0.3f %0d %0d\n", start, first, last);
    endtask

    task automatic fault_single_flip(input int target, input int bit_index);
        automatic int count_before = dut.control.corrections;
        automatic int chosen;
        automatic realtime start, settled;
        automatic bit capture = fault_has(fault_registry::paths[target], "capture_fifo");
        if (capture)
            fork
                fault_capture_restart(FAULT_SINGLE_GAP);
            join_none
        fault_apply(target, 0, bit_index, 72'd0, chosen);
        start = $realtime;
        #(FAULT_SINGLE_GAP);
        while (!(node_nom.is_running() && node_red.is_running()) && $realtime - start < 2000000.0)
            #1000;
        settled = $realtime;
        $fwrite(log_fd, "inject_single %0d %0d %0.3f %0d %0d %0d %0.3f %0d\n", target, bit_index, start,
                fault_registry::settled, count_before, dut.control.corrections, settled,
                node_nom.is_running() && node_red.is_running());
    endtask

    // Part 0 takes one bit of each, part 1 every bit of the asynchronous
    // FIFOs and the slots, part 2 every bit of the packet FIFOs.
    task automatic fault_single_flips(input int part);
        for (int i = 0; i < fault_registry::paths.size(); i++) begin
            automatic string kind = fault_registry::kinds[i];
            if (!fault_single_kind(kind) || (part == 1 && kind == "packet_pointer") ||
                (part == 2 && kind != "packet_pointer"))
                continue;
            if (part == 0)
                fault_single_flip(i, fault_draw(fault_registry::widths[i]));
            else
                for (int b = 0; b < fault_registry::widths[i]; b++)
                    fault_single_flip(i, b);
        end
        $fwrite(log_fd, "inject_singles_done %0.3f\n", $realtime);
        if ((intervals_started - 1) / 8 > fault_last_long)
            fault_last_long = (intervals_started - 1) / 8;
    endtask

    // THIRD AND FOURTH PARTS OF THE FULL RUN
    task automatic fault_campaign_3(input int part);
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        fault_random = 20265 + part;
        fault_count_samples();
        #1000;
        fault_targets();
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
        fault_probes();
        fault_counters("before");
        start_adc();
        wait_trained(0);
        wait_intervals(2, 3000000.0);
        $fwrite(log_fd, "inject_part %s %s\n", part == 1 ? "third" : "fourth",
                part == 1 ? "fifo_pointer twiddle_slot" : "packet_pointer");
        fault_single_flips(part);
        $fwrite(log_fd, "inject_flips_done %0.3f 0\n", $realtime);
        wait_intervals(8 * fault_last_long + 18 - intervals_started, 40000000.0);
        fault_counters("after");
        $fwrite(log_fd, "inject_end %0.3f %0d %0d\n", $realtime, dut.control.corrections, dut.ms_count);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    // SECOND PART OF THE FULL RUN
    // The flips left in held copies, the load flops and the data-bit doubles
    // of the full run have a simulation of their own, because together with
    // the rest they would run past the testbench's time limit. The flips
    // end 3.5 ms before the run does, so housekeeping packets built after
    // them carry the final count.
    task automatic fault_campaign_2();
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        fault_random = 20263;
        fault_count_samples();
        #1000;
        fault_targets();
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
        fault_probes();
        fault_counters("before");
        start_adc();
        wait_trained(0);
        wait_intervals(2, 3000000.0);
        $fwrite(log_fd, "inject_part second tap bank tmr load\n");

        fork
            begin
                fault_held_repairs(1'b1);
                fault_load_flips(1'b1);
                $fwrite(log_fd, "inject_flips_done %0.3f 0\n", $realtime);
                #3500000;
            end
            fault_data_doubles(1'b1);
        join

        wait_intervals(8 * fault_last_long + 18 - intervals_started, 15000000.0);
        fault_counters("after");
        $fwrite(log_fd, "inject_end %0.3f %0d %0d\n", $realtime, dut.control.corrections, dut.ms_count);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    task automatic fault_campaign(input bit full);
        open_log();
        $fwrite(log_fd, "segment 0 0.000 ext\n");
        $fwrite(log_fd, "event_budget %0.3f %0.3f\n", FAULT_EVENT_SPACING_NS, FAULT_EVENT_SLACK_NS);
        fault_random = 20261;
        fault_count_samples();
        // The sample's single flips may restart a packet FIFO, so it logs
        // what a restart may cost, as the third and fourth parts do.
        if (!full) begin
            fault_notes();
            fault_commit_monitor();
            fifo_probes();
        end

        // power-up and configuration
        #1000;
        fault_targets();
        ext_reset_n = 1'b1;
        node_nom.enabled = 1'b1;
        node_red.enabled = 1'b1;
        wait_links("links_run_0");
        timecodes_on = 1'b1;
        configure();
        fault_probes();
        fault_counters("before");
        start_adc();
        wait_trained(0);
        wait_intervals(2, 3000000.0);

        // The held copies and load flops of the full run are in its second part.
        if (full)
            $fwrite(log_fd, "inject_part first -load -fifo_pointer -packet_pointer -twiddle_slot -fft_count -handshake\n");

        // register flips and memory errors side by side
        fork
            begin
                if (!full) begin
                    fault_held_repairs(1'b0);
                    fault_load_flips(1'b0);
                end
                fault_register_flips(full);
            end
            begin
                fault_memory_errors(full);
                if (!full) begin
                    fault_data_doubles(1'b0);
                    fault_single_flips(0);
                    fault_checked_sample();
                end
            end
        join

        // The products of the last long integration with an injection must
        // leave, one slice per interval of the next one. The flips end early,
        // so housekeeping packets follow the last one.
        wait_intervals(8 * fault_last_long + 18 - intervals_started, 15000000.0);
        fault_counters("after");
        while (fault_registry::notes.size() > 0)
            $fwrite(log_fd, "%s\n", fault_registry::notes.pop_front());
        $fwrite(log_fd, "inject_end %0.3f %0d %0d\n", $realtime, dut.control.corrections, dut.ms_count);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    initial if (scenario_is("fault")) fault_campaign(1'b0);
