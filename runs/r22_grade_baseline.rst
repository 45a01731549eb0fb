.. ============================================================================
.. r22_grade_baseline.rst : release 1.2 flow at the 1.1 GHz grade
.. ============================================================================

===============================================
R22 Baseline of the Speed Grade at Global Route
===============================================

Release 1.3 runs core_clk at 909 ps and each rx_clk at 1,818 ps. Before any
change to the flow, the release 1.2 flow (commit 650f3a2, with the func SDC
of commit ddb3186 in place of its own) was run to global route at eight
threads in a build folder of its own. Synthesis reads the same SDC, so the
netlist was made again at the grade's periods. Nothing else differs from
release 1.2.

1 Synthesis
===========

Synthesis at 909 ps gave 62,713 cells and 10,882 registers, against 62,714
at 1,000 ps, and the same 4.9% estimated miss on the path from hresetn that
release 1.2's synthesis reported at 4.8%. Its own slack estimate on core_clk
is -15.9 ps, on a gearbox counter (``g_dp[0].u_gearbox.period_left``). The
register polarity step complemented 125 registers (159 cells removed in 1.2,
157 here).

2 Timing at Global Route
========================

The flow's report at global route is given below for each clock (setup at
SS with the constraints' derates, hold the worst of SS and FF, ps). Release
1.2's own run at 1,000 ps is beside it.

.. list-table:: Slack by clock at global route
   :header-rows: 1

   * - Clock
     - Period
     - Setup WNS
     - TNS
     - Endpoints below 0
     - Endpoints below +20
     - Hold WNS
     - Setup WNS, 1.2 at its periods
   * - core_clk
     - 909
     - 39.3
     - 0
     - 0
     - 0
     - 15.0
     - 60.0
   * - rx_clk0
     - 1,818
     - 510.4
     - 0
     - 0
     - 0
     - 15.1
     - 658.0
   * - rx_clk1
     - 1,818
     - 508.0
     - 0
     - 0
     - 0
     - 15.1
     - 609.1
   * - rx_clk2
     - 1,818
     - 510.4
     - 0
     - 0
     - 0
     - 15.2
     - 609.5
   * - rx_clk3
     - 1,818
     - 500.7
     - 0
     - 0
     - 0
     - 15.2
     - 641.4
   * - hclk
     - 4,000
     - 830.5
     - 0
     - 0
     - 0
     - 15.2
     - 933.7

The core_clk endpoints within 150 ps are grouped below by the units at their
ends (release enable: a path through the release unit, a buffer's has_data
or a head_flags register). No rx_clk or hclk endpoint lies within 150 ps.

.. list-table:: core_clk setup by path group at global route
   :header-rows: 1

   * - Group
     - WNS
     - Endpoints within 150 ps
     - Worst path
   * - lane datapath (CRC)
     - 39.3
     - 215
     - ``g_lane[3].u_ebuf.rd_data[7]`` to ``g_dp[3].u_lane_dp.crc_running[6]``
   * - capture and trigger
     - 47.5
     - 42
     - ``u_xbar.xb_data[138]`` to ``u_trigger.group_match[4]``
   * - crossbar buses
     - 60.5
     - 209
     - ``u_xbar.nibble[156]`` to ``u_xbar.xb_data[188]``
   * - release enable
     - 62.7
     - 88
     - ``g_lane[0].u_ebuf.has_data`` to ``g_lane[2].u_ebuf.head_flags[4]``
   * - register file status
     - 64.2
     - 32
     - ``u_status_cdc.status_addr[4]`` to ``u_status_map.cpl_data[5]``
   * - gearbox
     - 66.9
     - 8
     - ``g_dp[0].u_gearbox.period_left[1]`` to ``period_left[12]``
   * - buffer read side
     - 73.3
     - 41
     - ``g_lane[1].u_ebuf.holding`` to ``g_lane[1].u_ebuf.rptr_inc[5]``
   * - ports
     - 90.3
     - 12
     - ``u_capture.read_count[4]`` to ``scan_out[12]``

3 Reading
=========

The plan expected the release enable path of release 1.2 (732 ps in 15 cell
stages) to fall to about -2 ps, and many others to about -31 to +9 ps,
because release 1.2's threshold voltage recovery had returned 2,707 faster
cells to RVT where a path kept 60 ps at 1,000 ps. At the grade's periods the
flow's own timing repair after the tree and at global route keeps those
cones fast, and the recovery returns only 1,037 cells. The global route
overflow of 30 gcell edges (32 tracks, each edge with free tracks) routed
clean in detail, as release 1.2's 11 edges did.

No endpoint of any clock lies below +20 ps at global route, so the closure
steps of the plan after cell speed (placement for the crossbar buses, clock
latency on purpose, an RTL change) were not taken: none had a path to
answer. The rest of the closure is the post-route repair of R23.
