// Register flips around the events that stop a domain: an ADC clock loss, a reset of each domain alone, and the first cycle after each reset.

    // Domain of a register copy, from its place in the design
    function automatic string fault_domain(input string path);
        if (fault_has(path, "dut.capture.")) return "adc";
        if (fault_has(path, "dut.links.") || fault_has(path, "dut.link_level_cross.")) return "tx100";
        if (fault_has(path, "dut.front_end.") || fault_has(path, "dut.fft_") || fault_has(path, "u_dsp96.u_state") ||
            fault_has(path, "u_dsp96.u_shadow") || fault_has(path, "u_tap_queue.u_read") ||
            fault_has(path, "u_tap_queue.rd_ptr_to_wr") || fault_has(path, "u_tap_queue.u_word") ||
            fault_has(path, "configuration.u_second"))
            return "dsp96";
        if (fault_has(path, "dut.dsp72.") || fault_has(path, "dut.science.") || fault_has(path, "u_dsp72.u_state") ||
            fault_has(path, "u_dsp72.u_shadow"))
            return "dsp72";
        return "ctrl25";
    endfunction

    // Whether the reset of a domain holds a register copy. The bridge of
    // the tap queue resets both of its sides on a reset of either, but its
    // entries take the write side's own reset only, and the coded twiddle
    // slots have no reset at all.
    function automatic bit fault_held(input string path, input string domain);
        if (fault_has(path, ".g_coded.u_slot.")) return 1'b0;
        if (fault_has(path, ".u_tap_queue.g_entry[")) return fault_domain(path) == domain;
        if (fault_has(path, "configuration.u_tap_queue.") && (domain == "ctrl25" || domain == "dsp96")) return 1'b1;
        return fault_domain(path) == domain;
    endfunction

    function automatic int fault_copy_of(input string path);
        if (fault_registry::copy_index(path) >= 0) return fault_registry::copy_index(path);
        if (fault_has(path, "settings.a.")) return 0;
        if (fault_has(path, "settings.b.")) return 1;
        return 2;
    endfunction

    // The target of another copy of the group of copy A
    function automatic int fault_copy_target(input int target_a, input int copy);
        automatic string path = fault_registry::paths[target_a];
        automatic string letter = copy == 0 ? "a" : copy == 1 ? "b" : "c";
        for (int i = 0; i + 11 <= path.len(); i++) begin
            if (path.substr(i, i + 4) == "tmr_a") begin
                path = {path.substr(0, i + 3), letter, path.substr(i + 5, path.len() - 1)};
                break;
            end
            if (path.substr(i, i + 10) == "settings.a.") begin
                path = {path.substr(0, i + 8), letter, path.substr(i + 10, path.len() - 1)};
                break;
            end
        end
        for (int j = 0; j < fault_registry::paths.size(); j++)
            if (fault_registry::paths[j] == path) return j;
        return -1;
    endfunction

    // Copy A of every group of a domain, or of every group that the reset
    // of a domain holds (held 1) or leaves running (held 0)
    int fault_group_list [$];

    task automatic fault_collect(input string domain, input string reset = "", input bit held = 1'b0);
        fault_group_list.delete();
        for (int i = 0; i < fault_registry::paths.size(); i++)
            if ((fault_registry::kinds[i] == "tmr" || fault_registry::kinds[i] == "deskew") &&
                fault_copy_of(fault_registry::paths[i]) == 0 &&
                (domain == "" || fault_domain(fault_registry::paths[i]) == domain) &&
                (reset == "" || fault_held(fault_registry::paths[i], reset) == held))
                fault_group_list.push_back(i);
    endtask

    // EVENT FLIPS
    // A copy in reset takes its reset value on the next edge and its group's
    // flag is held in reset, so such a flip must not be counted. Every other
    // flip must be counted once. With after_release the tap waits for the
    // copy's reset to end and flips on the first falling edge after it.
    int fault_event_flips = 0;

    task automatic fault_event_flip(input string event_name, input int target, input int bit_index,
                                    input bit after_release);
        automatic int count_before = dut.control.corrections;
        automatic realtime start;
        automatic bit in_reset, masked, applied;
        fault_lock();
        start = $realtime;
        fault_registry::after_release = after_release;
        fault_registry::serial    = fault_registry::serial + 1;
        fault_registry::target    = target;
        fault_registry::address   = 0;
        fault_registry::bit_index = bit_index;
        -> fault_registry::fire;
        while (fault_registry::done != fault_registry::serial && $realtime - start < (after_release ? 2000000.0 : 20000.0))
            #10;
        applied = fault_registry::done == fault_registry::serial;
        in_reset = fault_registry::in_reset;
        masked = fault_registry::masked;
        fault_registry::target = -1;
        fault_registry::after_release = 1'b0;
        fault_busy = 1'b0;
        check("fault_applied", applied, $sformatf("%s target %0d bit %0d", event_name, target, bit_index));
        start = $realtime;
        if (in_reset)
            #3000;
        else
            while (dut.control.corrections == count_before && $realtime - start < 5000.0)
                #40;
        #400;
        fault_event_flips = fault_event_flips + 1;
        $fwrite(log_fd, "inject_event %s %0d %0d %0.3f %0d %0d %0d %0d %0d %0d %s\n", event_name, target, bit_index,
                start, applied, after_release, in_reset, masked, count_before, dut.control.corrections,
                fault_domain(fault_registry::paths[target]));
    endtask

    // One drawn bit of a drawn copy of every group collected, or of one
    // drawn group
    task automatic fault_event_domain(input string event_name, input string domain, input bit every,
                                      input string reset = "", input bit held = 1'b0);
        automatic int pick;
        fault_collect(domain, reset, held);
        pick = fault_draw(fault_group_list.size() > 0 ? fault_group_list.size() : 1);
        foreach (fault_group_list[g])
            if (every || g == pick) begin
                automatic int target = fault_copy_target(fault_group_list[g], fault_draw(3));
                if (target >= 0)
                    fault_event_flip(event_name, target, fault_draw(fault_registry::widths[target]), 1'b0);
            end
    endtask

    // TRAINED EVENT
    // Events 0x02 leave at least 8.192 ms apart, and a training in the
    // wait is sent when it ends. The wait for the event therefore runs to
    // that long after the last event 0x02 arrived, and one more millisecond
    // for a diagnostic slice ahead of it on the link.
    realtime fault_trained_seen = 0.0;         // arrival of the last event 0x02

    task automatic fault_watch_trained();
        fork
            forever begin
                automatic integer count = node_nom.event_seen[2] + node_red.event_seen[2];
                while (node_nom.event_seen[2] + node_red.event_seen[2] == count)
                    #1000;
                fault_trained_seen = $realtime;
            end
        join_none
    endtask

    task automatic fault_wait_trained(input integer events_before);
        automatic realtime start = $realtime;
        automatic realtime limit = fault_trained_seen + FAULT_EVENT_SPACING_NS + 1000000.0;
        if (limit < start + 1000000.0)
            limit = start + 1000000.0;
        while (node_nom.event_seen[2] + node_red.event_seen[2] <= events_before && $realtime < limit)
            #1000;
        check($sformatf("trained_event_%0d", segment), node_nom.event_seen[2] + node_red.event_seen[2] > events_before,
              $sformatf("event ADC clock returned, lanes trained, %0.1f us after the wait began",
                        ($realtime - start) / 1000.0));
    endtask

    // HOLD
    // The ADC clock stops as in the clock-loss scenarios. The flips go in
    // once dsp96 and dsp72 are held on the backup clock. The adc domain is
    // in reset with its clock stopped, so its copies cannot be flipped.
    task automatic fault_hold_event();
        automatic integer trained_before = node_nom.event_seen[2] + node_red.event_seen[2];
        automatic integer started_before;
        automatic realtime stopped, returned;
        automatic string domains [4] = '{"dsp96", "dsp72", "tx100", "ctrl25"};
        stop_adc();
        stopped = $realtime;
        while (!(dut.dsp96_hold && dut.dsp72_hold && dut.clocks.dsp96_switch.current) && $realtime - stopped < 20000.0)
            #100;
        check("fault_hold", dut.dsp96_hold && dut.dsp72_hold && dut.clocks.dsp96_switch.current,
              $sformatf("data path held on the backup clock %0.0f ns after the stop", $realtime - stopped));
        foreach (domains[d])
            fault_event_domain("hold", domains[d], 1'b1);
        check("fault_hold_held", dut.dsp96_hold && dut.dsp72_hold,
              $sformatf("data path still held after the flips, %0.0f ns after the stop", $realtime - stopped));
        while ($realtime - stopped < 300000.0)
            #1000;

        segment = segment + 1;
        $fwrite(log_fd, "segment %0d %0.3f adc\n", segment, $realtime);
        started_before = intervals_started;
        start_adc();
        returned = $realtime;
        while (intervals_started == started_before && $realtime - returned < 3000000.0)
            #1000;
        check("fault_hold_resumed", intervals_started > started_before, "an interval started after the clock returned");
        fault_wait_trained(trained_before);
    endtask

    // RESETS
    // The reset is forced on the domain's net (white-box), as in the reset
    // scenarios. Every group that the reset holds is flipped in reset, and
    // one group of each other domain that it leaves running, then one group
    // that it holds in the first cycle after the release.
    int fault_first_cycle_done = 0;

    task automatic fault_reset_event(input string domain);
        automatic string domains [5] = '{"adc", "dsp96", "dsp72", "tx100", "ctrl25"};
        automatic int first_target, first_bit, done_before;
        automatic realtime start;

        if (domain == "dsp96" || domain == "dsp72") begin
            segment = segment + 1;
            $fwrite(log_fd, "segment %0d %0.3f %s\n", segment, $realtime, domain);
        end else begin
            $fwrite(log_fd, "reset %0.3f %s\n", $realtime, domain);
        end
        case (domain)
            "adc":   force dut.adc_rst = 1'b1;
            "dsp96": force dut.dsp96_rst = 1'b1;
            "dsp72": force dut.dsp72_rst = 1'b1;
            default: force dut.tx100_rst = 1'b1;
        endcase
        #500;

        // in reset
        fault_event_domain({domain, "_reset"}, "", 1'b1, domain, 1'b1);
        foreach (domains[d])
            if (domains[d] != domain)
                fault_event_domain({domain, "_reset"}, domains[d], 1'b0, domain, 1'b0);

        // first cycle after the release
        fault_collect("", domain, 1'b1);
        first_target = fault_copy_target(fault_group_list[fault_draw(fault_group_list.size())], fault_draw(3));
        first_bit = fault_draw(fault_registry::widths[first_target]);
        done_before = fault_first_cycle_done;
        fork
            begin
                fault_event_flip({domain, "_first_cycle"}, first_target, first_bit, 1'b1);
                fault_first_cycle_done = fault_first_cycle_done + 1;
            end
        join_none
        #2000;
        case (domain)
            "adc":   release dut.adc_rst;
            "dsp96": release dut.dsp96_rst;
            "dsp72": release dut.dsp72_rst;
            default: release dut.tx100_rst;
        endcase
        $fwrite(log_fd, "reset_release %0.3f %s\n", $realtime, domain);
        if (domain == "adc") begin
            $fwrite(log_fd, "adc_splice %0d\n", words_read);
            recapture_words = 0;
        end
        start = $realtime;
        while (fault_first_cycle_done == done_before && $realtime - start < 100000.0)
            #100;
        check("fault_first_cycle", fault_first_cycle_done > done_before,
              $sformatf("%s: flip in the first cycle after the release logged", domain));

        if (domain == "adc") begin
            start = $realtime;
            while (!dut.lanes_trained && $realtime - start < 500000.0)
                #1000;
            check("fault_retrained", dut.lanes_trained, $sformatf("lanes trained again after %0.0f ns",
                                                                   $realtime - start));
        end
        if (domain == "tx100") begin
            #5000;
            wait_links("links_run_tx100");
        end
    endtask

    task automatic fault_wait_started(input integer number);
        wait_intervals(number > intervals_started ? number - intervals_started : 0, 4000000.0);
    endtask

    // The adc, tx100 and dsp96 resets come in long integration 0, before any
    // product slice is owed, because the model of a segment that starts at
    // a dsp96 reset cannot give the products of a long integration begun
    // before it. The dsp72 reset then restarts the numbering, and the hold
    // comes last, so that the products of the first whole long integration
    // after the clock returns are compared.
    task automatic fault_events_run();
        open_log();
        power_up();
        $fwrite(log_fd, "event_budget %0.3f %0.3f\n", FAULT_EVENT_SPACING_NS, FAULT_EVENT_SLACK_NS);
        fault_random = 20262;
        fault_targets();
        fault_watch_trained();
        start_adc();
        wait_trained(0);

        // The checker takes the events 0x02 from the clock starts and the
        // adc reset by the spacing rule.
        fault_wait_started(2);
        #200000;
        fault_reset_event("adc");
        fault_wait_started(3);
        #200000;
        fault_reset_event("tx100");
        fault_wait_started(4);
        #200000;
        fault_reset_event("dsp96");
        fault_wait_started(8);
        #200000;
        fault_reset_event("dsp72");
        wait_intervals(3, 4000000.0);
        fault_hold_event();
        wait_intervals(18, 14000000.0);

        $fwrite(log_fd, "inject_events_done %0.3f %0d %0d\n", $realtime, fault_event_flips, dut.control.corrections);
        check("node_errors", node_nom.credit_errors == 0 && node_red.credit_errors == 0,
              $sformatf("credit errors %0d %0d", node_nom.credit_errors, node_red.credit_errors));
        finish_run();
    endtask

    initial if (scenario_is("fault_events")) fault_events_run();
