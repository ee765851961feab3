route-6: the macros' clock lead and their gates' distance on release 3.1's routed database
==========================================================================================

Release 3.1's route stage at 833 ps (``make route`` at commit eeadaf4 in the working build, eight
threads; its flow inputs equal those of b60c41a, the release). The lead table is
``build/flow/route/macro_clock.rpt``, written by ``report_macro_leads`` on the route stage's
extracted wires: each macro's clock pin arrival at SS late and FF early, and its lead on the
registers' mean arrival (273.5 ps at SS, 149.3 ps at FF). The distance table was read afterwards,
at commit 33315c2 whose flow inputs are the same, with
``openroad -no_init -exit -db build/flow/route/gpmr.odb scripts/macro_gate_distance.tcl``; that
script stops with ``macro gate distance: no database loaded`` when given no database.

Leads, sorted by lead at SS (target 40 ps at SS; 5 of 24 macros reach it)::

   macro                                  ss ps   ss lead     ff ps   ff lead
   g_window_bank[4].u_sram.u_macro        229.3      44.2     129.9      19.4
   g_window_bank[11].u_sram.u_macro       230.9      42.6     129.0      20.3
   g_template_store[1].u_sram.u_macro     232.6      40.9     130.5      18.8
   g_window_bank[10].u_sram.u_macro       232.7      40.8     130.5      18.8
   g_edge_cost[3].u_sram.u_macro          233.2      40.3     132.5      16.8
   g_window_bank[9].u_sram.u_macro        234.3      39.2     130.4      18.9
   g_window_bank[8].u_sram.u_macro        234.6      38.9     130.7      18.6
   g_window_bank[1].u_sram.u_macro        234.9      38.6     130.8      18.5
   g_window_bank[3].u_sram.u_macro        236.3      37.2     131.3      18.0
   g_edge_cost[2].u_sram.u_macro          236.4      37.1     131.4      17.9
   g_edge_cost[1].u_sram.u_macro          236.4      37.0     129.8      19.5
   g_window_bank[0].u_sram.u_macro        236.7      36.8     131.5      17.8
   u_candidate_store.u_macro              236.8      36.7     131.8      17.5
   g_window_bank[2].u_sram.u_macro        237.8      35.7     132.5      16.8
   g_edge_cost[0].u_sram.u_macro          238.5      35.0     130.9      18.4
   g_window_bank[12].u_sram.u_macro       238.7      34.8     136.6      12.7
   g_window_bank[13].u_sram.u_macro       238.8      34.7     137.0      12.3
   u_result_store.u_macro                 239.2      34.3     131.6      17.7
   g_template_store[0].u_sram.u_macro     239.8      33.7     134.1      15.2
   g_window_bank[7].u_sram.u_macro        240.4      33.1     134.6      14.7
   g_window_bank[5].u_sram.u_macro        242.6      30.9     135.7      13.6
   g_window_bank[15].u_sram.u_macro       243.0      30.5     139.3      10.0
   g_window_bank[14].u_sram.u_macro       247.2      26.3     141.7       7.5
   g_window_bank[6].u_sram.u_macro        248.9      24.6     143.8       5.5
   core registers, mean                   273.5               149.3

Gates and distances (centres of the gate's GCLK pin and the macro's clk pin)::

   macro                                gate                      line um   manh. um
   g_window_bank[9].u_sram.u_macro      ICGx5_ASAP7_75t_SL            2.2        2.2
   g_window_bank[10].u_sram.u_macro     ICGx5_ASAP7_75t_SL            2.2        2.3
   g_window_bank[8].u_sram.u_macro      ICGx5_ASAP7_75t_SL            2.2        2.3
   g_template_store[1].u_sram.u_macro   ICGx5_ASAP7_75t_SL            2.2        2.4
   g_window_bank[11].u_sram.u_macro     ICGx5_ASAP7_75t_SL            2.3        2.6
   u_result_store.u_macro               ICGx5_ASAP7_75t_L             2.3        2.6
   g_window_bank[15].u_sram.u_macro     ICGx5_ASAP7_75t_SL            2.3        2.7
   u_candidate_store.u_macro            ICGx4_ASAP7_75t_SL            2.4        2.5
   g_edge_cost[2].u_sram.u_macro        ICGx4_ASAP7_75t_SL            2.4        2.4
   g_edge_cost[3].u_sram.u_macro        ICGx4_ASAP7_75t_SL            2.4        2.6
   g_window_bank[1].u_sram.u_macro      ICGx5_ASAP7_75t_SL            3.2        3.2
   g_window_bank[2].u_sram.u_macro      ICGx5_ASAP7_75t_SL            3.2        3.3
   g_window_bank[3].u_sram.u_macro      ICGx5_ASAP7_75t_SL            3.2        3.3
   g_template_store[0].u_sram.u_macro   ICGx5_ASAP7_75t_SL            3.2        3.4
   g_edge_cost[0].u_sram.u_macro        ICGx5_ASAP7_75t_L             3.2        3.5
   g_window_bank[0].u_sram.u_macro      ICGx5_ASAP7_75t_L             3.2        3.4
   g_window_bank[7].u_sram.u_macro      ICGx5_ASAP7_75t_SL            3.2        3.7
   g_edge_cost[1].u_sram.u_macro        ICGx5_ASAP7_75t_L             3.4        4.2
   g_window_bank[13].u_sram.u_macro     ICGx5_ASAP7_75t_SL           19.9       19.9
   g_window_bank[14].u_sram.u_macro     ICGx5_ASAP7_75t_SL           19.9       19.9
   g_window_bank[12].u_sram.u_macro     ICGx5_ASAP7_75t_SL           19.9       20.1
   g_window_bank[4].u_sram.u_macro      ICGx5_ASAP7_75t_L            24.0       25.2
   g_window_bank[6].u_sram.u_macro      ICGx5_ASAP7_75t_SL           24.3       25.9
   g_window_bank[5].u_sram.u_macro      ICGx5_ASAP7_75t_SL           27.9       28.2

The six gates 20 to 28 um from their pins serve window banks 4 to 6 and 12 to 14, whose clock pins
face channels that hold no rows. Distance alone does not set the lead: window bank 4's gate is
24 um from its pin and its macro leads by 44.2 ps, while window bank 15's gate is 2.3 um away and
its macro leads by 30.5 ps. The lead also follows the macro leaf buffer's sizing on the mean of the
macros that share it (GPMR specification, Clocks, resets and modes). The causes were not traced
further in this run.
