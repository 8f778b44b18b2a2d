Constraints check
=================

The five mode files (``func``, ``shift``, ``capture``, ``bist``, ``tap``) and the flow's file in ``constraints/`` were read on a netlist synthesized from the RTL as it stood at this run. Synthesis read ``constraints/flow.sdc`` with ``CORRECTORS = 2`` and gave no constraint warning. The netlist holds 160,634 cells, 17,961 registers and the 22 SRAM macros, before scan insertion. Each file was read in OpenSTA with the slow Liberty of the cells and of both SRAM macros, followed by ``check_setup -verbose`` and a report of unconstrained endpoints, and a short script failed the mode on any warning but those of the asynchronous inputs below. The sign-off command was then run early on the same netlist with ``signoff/sru.toml``.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - check_setup
   * - func
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0, scan_in
     - clean but for the bounded asynchronous inputs
   * - shift
     - clk_core 50 ns, tck 50 ns
     - test_mode 1, scan_en 1, request and AXI4-Lite inputs
     - same
   * - capture
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 1, scan_en 0, scan_in
     - same
   * - bist
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0, scan_in, A_BIST_EN 1 at all 22 macros
     - same
   * - tap
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0, scan_in
     - same
   * - flow
     - as func
     - none
     - same

OpenSTA's own ``check_setup`` lists por_n, trst_n, rst_core_n and rst_cfg_n as inputs without an input delay, and the first stages of the two reset synchronizers (``u_clocks.u_core_sync`` and ``u_clocks.u_cfg_sync``) as unconstrained endpoints. These are the asynchronous inputs. Their paths are bounded by ``set_max_delay`` and appear in the path delay group, and the sign-off check accepts them. The script allows exactly these, and only while each of the two endpoints has its bounded path.

The early run with ``signoff/sru.toml`` as it stands fails only on the outputs during shift::

    PASS  exceptions   3 of 3 items passed, 832 s
    PASS  constrained  40 of 40 items passed, 833 s
            note: timed by set_max_delay alone, with no port budget: por_n, rst_cfg_n, rst_core_n, trst_n
    FAIL  sdc          46 of 48 items passed, 838 s
            fail output_delay/shift: cfg_phase, irq, s_axi_arready and 39 more: no [[timing.port]] gives output_ns ...
            fail load/shift: cfg_phase, irq, s_axi_arready and 39 more: no [[timing.port]] gives load_ff ...

With the three port entries below added to a copy of the configuration, the same run passes::

    PASS  exceptions   3 of 3 items passed, 860 s
    PASS  constrained  40 of 40 items passed, 860 s
    PASS  sdc          48 of 48 items passed, 865 s
    figures: timed_endpoints=1.2306e+05 exceptions=26 excepted_endpoints=14396 max_delays_ns=8
    SIGNOFF PARTIAL sru (not signed off): 4 passed; not applicable: placement; ...

Ports without a budget in a mode
--------------------------------

The ``sdc`` check rejects a delay, driver or load on a port that the limits give no budget in that mode, and ``constrained`` rejects a port that toggles there without one. The limits budget the scan ports only in shift, and the request, response, AXI4-Lite, interrupt and status ports only in the other four modes. False paths on those ports were tried first and matched no path, because a port without a delay starts or ends none.

Inputs that the tester holds still in a mode are now held by case analysis, so they need no budget there. Outputs that still toggle have none in the limits: the functional outputs during shift, which the chain registers drive, and scan_out in capture once the chains are stitched. ``signoff/sru.toml`` must give them one, and the constraints already use it: 65% of the period and 20 fF for the request and response outputs, 45% and 10 fF for the AXI4-Lite, interrupt and status outputs in shift, and 40% and 10 fF for scan_out in capture.

.. list-table::
   :header-rows: 1

   * - early run
     - constrained
     - exceptions
     - sdc
   * - delays on every port in every mode
     - 40 of 40
     - 3 of 3
     - 34 of 48
   * - false paths on the unbudgeted ports
     - 33 of 40
     - 2 of 3
     - 41 of 48
   * - case analysis on the held inputs
     - 38 of 40
     - 3 of 3
     - 46 of 48
   * - budgets for the toggling outputs
     - 40 of 40
     - 3 of 3
     - 48 of 48

The first three rows were run on a partial top level written for this check before the full one existed, and the last row on that, on the full top of an hour earlier (183,098 cells) and on the netlist above.

Paths seen at synthesis
-----------------------

With ideal clocks and unbuffered nets the timing is no judgment of the design, but two results concern the constraints' users. s_axi_awready, s_axi_wready and s_axi_arready depend through logic on clk_core registers (``u_clocks.test_history`` through cfg_srst). A clk_core edge between two clk_cfg edges leaves them 8 ns less the 7.2 ns budget and 0.48 ns of uncertainty, and they miss by 0.78 ns in func, bist and tap. In capture test_mode holds that logic still. This is a property of the RTL, and no exception is written for it::

    Startpoint: u_clocks.test_history[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: s_axi_wready (output port clocked by clk_cfg)
       9.100   data arrival time
       8.320   data required time
      -0.780   slack (VIOLATED)

The reset nets are not buffered before layout and miss recovery by about 74 ns from the reset synchronizers in the functional modes and from por_n in test mode. Layout must build them as trees.

Reading again after the clock tree
----------------------------------

``constraints/flow.sdc`` was read three times in one OpenROAD session on the full top of an hour earlier: once as synthesis reads it, then twice with ``clock_tree_built`` set. The second and third reads give every port delay its reference pin and report no error. Each read after the tree took about six minutes there. In the layout tool a read and a second read took 17 s together, without a warning. The clock latencies came from unbuffered nets, so the slacks of these reads tell nothing yet.

A broken constraint
-------------------

A copy of the files with tdi mistyped as tdx in ``ports_tap.sdc`` was read on the full top of an hour earlier. It fails the script (``port 'tdx' not found`` and tdi without an input delay) and the early sign-off run, which exits 1::

    FAIL  constrained  35 of 40 items passed, 831 s
            fail input_delay/func: 1 inputs have no set_input_delay: tdi
    FAIL  sdc          43 of 48 items passed, 835 s
            fail read/func: .../ports_tap.sdc:7, .../ports_tap.sdc:8: port 'tdx' not found

Not run
-------

No layout exists yet, so slack, hold, clock latency, the reference pins of the port budgets and the taps were not judged. The netlist had no scan chains, so the chain heads and tails, the gating of scan_out and the scan paths were not seen.
