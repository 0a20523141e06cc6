// Fourth part of the full fault campaign: every pointer bit of the packet FIFOs.

    initial if (scenario_is("fault_full_4")) begin
        fork
            fault_campaign_3(2);
            begin
                wait (log_fd != 0);
                fifo_probes();
            end
        join
    end
