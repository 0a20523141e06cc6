Netlist smoke test record
=========================

``tests/netlist/run.sh`` synthesizes ``rfi_top`` with the commands of ``flow/synth.sh``, writes the netlist as Verilog and runs the top-level testbench on it in Verilator 5.046 with a short scenario (``netlist``): power-up, both links to Run, the configuration of ``configure()`` with the default case less its tap upload (M = 32, L = 8), the ADC start, lane training, four intervals and a STATUS read. The packets are checked by ``tests/top/check_top.py`` against the bit-exact model, as in the RTL runs.

The cells come from the Yosys share folder in place (``ecp5/cells_sim.v`` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4, and ``ecp5/cells_bb.v``), from ``tests/sim_models/ecp5_models.v`` for EHXPLLL, DCSC, DELAYF and IDDRX1F, and from two models written for this test, ``tests/netlist/dp16kd_model.v`` and ``tests/netlist/mult18x18d_model.v``, because Yosys ships DP16KD and MULT18X18D as blackboxes only. The project's models are read first. Verilator keeps the first declaration of a module, so the blackboxes are ignored with a MODDUP warning each, and the script fails if a project model is the one overridden.

The testbench reaches into ``rfi_top`` for its alignment probes. ``tests/netlist/probe_shim.py`` lists every ``dut.`` name in ``tb_top.sv`` and the scenario, the synthesis puts the keep attribute on those wires after flattening so that they survive under their names, and the script writes a wrapper called ``rfi_top`` around the netlist (renamed ``rfi_top_netlist``) that carries each name down to it. Names that the netlist does not hold become unconnected registers in the wrapper, and the smoke scenario uses none of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Result
     - Time
   * - ``tests/netlist/run.sh``
     - working tree of 22:17 UTC
     - 93 passed, 0 failed, 5 science packets equal to the model (flags of intervals 0 to 2, two diagnostic slices)
     - synthesis 749 s, build 2,394 s on one core, simulation of 3.23 ms in 282 s
   * - ``tests/netlist/run.sh``
     - working tree of about 20:05 UTC
     - 94 passed, 0 failed, the same 5 packets
     - synthesis 893 s, build 14 min on two cores, simulation of 3.32 ms in 457 s
   * - ``PLANT=1`` (SIGNEDA of the multiplier ``dsp72.t2_rr`` tied to 0 in a copy of the 20:05 netlist)
     - as above
     - 91 passed, 2 failed
     - build 1,004 s, simulation 301 s
   * - 20:05 log with ``--corrupt-expected``
     -
     - 92 passed, 2 failed
     -

The netlist of 22:17 holds 47,957 LUT4, 45,542 TRELLIS_FF, 4,494 CCU2C, 122 TRELLIS_DPR16X4, 158 DP16KD, 78 MULT18X18D, 13 DELAYF, 13 IDDRX1F, 2 EHXPLLL and 2 DCSC, counted through the kept ``tmr_copy`` modules. Of the 81 names that the testbench uses, 79 are in it. The two tap RAM arrays are not (they became DP16KD), so the tap upset and upload of other scenarios cannot run on the netlist.

The planted fault makes the real part of one cross product unsigned, and both diagnostic slices that arrived differ while the flags still match::

    plant: dsp72.t2_rr_TRELLIS_FF_Q_DI_MULT18X18D_P9 SIGNEDA tied to 0 (was ['1'])
    FAIL diagnostic segment 0 diagnostic slice 0 number 0 seq 1: bin offset 0 field C_re first differs at payload byte 32 (ff, expected 00)
    FAIL diagnostic segment 0 diagnostic slice 0 number 1 seq 3: bin offset 0 field C_re first differs at payload byte 32 (ff, expected 00)
    91 passed, 2 failed

The first C++ build at ``-O2`` was stopped after 15 minutes with 3 of 238 files compiled. The script now compiles at ``-O1`` (``-O0`` for the constructors), which took 14 minutes on two cores with a load average near 35.

Limits
------

* The keep attributes stop Yosys from merging or removing the probed wires, so the netlist is not bit for bit the one of ``flow/synth.sh``. The two were not compared.
* The DP16KD and MULT18X18D models follow the port and INITVAL layout of Yosys's ``brams_map_16kd.v`` and of ``pfb_multiply``, not a vendor model. They cover the modes in the netlist (widths 1, 4, 9, 18 and 36, 9 to 18 mixed, no output register, registers on CLK0 only) and stop the simulation on any other mode. The 36-bit word is taken as units 4a to 4a+3 of the 9-bit image. The FFT twiddle ROMs use that mode with initial values, and the diagnostic slices match the model, so the layout holds for them.
* The simulation has no delays, so it shows the mapping and the primitive settings, not timing.
* Four intervals at M = 32 give three flags packets and two diagnostic slices. No product slice, reset, stall or tap upload runs on the netlist.

Release RTL
-----------

``make netlist-sim`` on the RTL of commit 2ab7142 (reset replicas, per-copy record loads): synthesis and netlist 338 s, build 515 s, smoke scenario 93 passed, 0 failed, with 79 probe names served and 2 not in the netlist (unconnected in the wrapper, unused by the smoke scenario). The planted-fault run was not repeated.

Release 1.0
-----------

``make netlist-sim`` on commit 7d0ec18, in a second clean clone made beside the release run, because the release's own sequence of stages did not reach it within the session (release record): synthesis and netlist 732 s, build 780 s, simulation 262 s, 82 probe names served and 2 not in the netlist, smoke scenario 94 passed, 0 failed. The planted-fault run of the netlist was not repeated.
