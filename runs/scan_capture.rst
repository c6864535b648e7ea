Scan capture across the two clocks
==================================

The shift mode times ``tdc_clk`` and ``pclk`` as related, as the tester drives them in phase, but
takes hold off the bridge's crossings between its two halves, because no scan flop takes its D
input while shifting and the handshake never completes. In a capture cycle every flop takes its D
input, so a capture pulse on both clocks at once would time those crossings as they stand. This
run measures what that would miss, to set the rule on capture pulses in the integration notes.

The layouts are those of release 1.6, rebuilt by ``make eco-gds`` from commit ``8c23457`` at both
levels. A fresh STA session per level and corner read the ``7_eco`` DEF, the kit's Liberty of the
corner, the SRAM views, the flow's extraction of that corner (``7_eco.fast.spef`` at ff,
``7_eco.slow.spef`` at ss) and the shift constraints with two changes: ``scan_en`` set to 0 by
case analysis, and the two hold exceptions on the bridge crossings removed. Every hold path with
negative slack was counted, one per endpoint, for each pair of clocks. The session is short:

::

   read_sdc capture.sdc       ;# constraints/shift.sdc, scan_en 0, no hold exception on u_bridge_*
   read_spef 7_eco.fast.spef
   find_timing_paths -path_delay min -from [get_clocks pclk] -to [get_clocks tdc_clk] \
     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0

.. list-table:: Hold misses in capture, one per endpoint
   :header-rows: 1

   * - Level and corner
     - ``pclk`` to ``tdc_clk``
     - Worst slack (ns)
     - ``tdc_clk`` to ``pclk``, and within each clock
   * - ``asmara_tdc``, ff_n40C_1v95
     - 184
     - -0.627
     - 0
   * - ``asmara_tdc``, ss_100C_1v60
     - 123
     - -1.313
     - 0
   * - ``asmara_tdc4``, ff_n40C_1v95
     - 148
     - -0.534
     - 0
   * - ``asmara_tdc4``, ss_100C_1v60
     - 108
     - -1.125
     - 0

The misses are the held address and data reaching the register file's registers (80 in the block
at ff) and the tables' SRAM data and address pins (90), the request synchronizer's first stage,
and a few table and bridge control registers. The worst path is the request itself:

::

   Startpoint: u_bridge_pclk.req$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by pclk)
   Endpoint: u_bridge_tdc.u_req_sync.first_stage$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tdc_clk)
                        0.403    0.403   clock network delay (propagated)
                                 0.707   data arrival time
                        1.342    1.342   clock network delay (propagated)
                                 1.334   data required time
                                -0.627   slack (VIOLATED)

The cause is the clock trees, not the paths. On this path ``pclk`` reaches its register 0.94 ns
before ``tdc_clk`` at ff and 2.44 ns before it at ss (1.029 against 3.465 ns), while the paths
from the ``pclk`` half are a few gates long. The mean arrivals in the integration notes put the
lead at 0.8 to 2.2 ns in the block and 0.7 to 1.8 ns in the derivative. Setting ``scan_en`` to 1 instead gives the same counts and slacks, since the
Liberty's hold checks on the D pins do not depend on the scan enable. Nothing crosses the other
way or misses within one clock.

The design and constraints stay as they are. The integration notes require each capture pulse to
clock ``tdc_clk`` or ``pclk``, never both, and list capture timing across the two clocks as not
checked: no constraint set for a capture cycle exists, and sign-off times only ``func``,
``func125`` and ``shift``. The crossings' setup was not looked at in this run.
