// Third part of the full fault campaign: every pointer bit of the asynchronous FIFOs and every scrub slot bit.

    initial if (scenario_is("fault_full_3")) fault_campaign_3(1);
