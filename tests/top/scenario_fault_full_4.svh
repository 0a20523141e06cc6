// Fourth part of the full fault campaign: every pointer bit of the packet FIFOs.

    initial if (scenario_is("fault_full_4")) fault_campaign_3(2);
