Run views-1: the views against the block, path by path
======================================================

Release 1.1's Liberty views read more slack at the block's boundary than the block's own timing, by up to 47 ps of setup and 184 ps of hold at the worst port of an interface (GPMR integration notes, Integration check). This run takes one path for each interface, direction and check at SS and at FF, times it both ways, and sets the terms of the two reports side by side.

Timing A is the block alone, as its sign-off times it. It reads the release 1.1 netlist and SPEF, the kit's Liberty of the corner and the functional constraints, with 5% derate and the port delays counted from the reference register. In a session of its own at each corner the reference register is ``u_prefix_accum.g_output[3].column_q[50]_reg`` at SS and ``u_window_read.g_staging.g_word[0].word_q[45]_reg`` at FF for ``clk``, and ``csr_rdata[8]_reg`` and ``csr_rdata[11]_reg`` for ``ctl_clk``, the same registers as in release 1.1's sign-off. Timing B is the views as release 1.1's integration check timed them. It links a top with the block's ports to the view's timing model and reads the views' SDC with each port delay moved by the view's latest clock insertion (``clk`` 275.4 ps at SS and 181.3 ps at FF, ``ctl_clk`` 261.9 and 161.3 ps), without derates.

B reproduces every figure of the Integration check table to 0.1 ps. A reproduces the Port budgets table of the integration notes wherever the chosen port is the block's worst, except ``syn_valid`` at SS. There the table gives 266.6 ps, because the sign-off report keeps one path for each endpoint and the clock gate's worst path starts at the reset synchronizer.

A third session times the netlist as the model writer saw it, with the clocks and case analysis alone, every port delay at 0 and no derate, uncertainty, driving cell or load. In it the chosen register's margin equals the larger of the view's rise and fall check values to 0.01 ps on all 24 input paths (for example 138.49 ps of setup at ``ref_tvalid`` and 158.78 ps of hold at ``ref_tdata[97]``, SS), so that register is the one behind the view's figure. The view's clock-to-output arc is the latest arrival at the port. At the four ready outputs, ``blend_valid`` and ``csr_rvalid`` that arrival comes from the reset synchronizer, whose output holds the ready low during reset. The block's own earliest path at a ready output starts at the port's ready register instead, so each of those four ports has a second hold row, marked (q).

Paths
-----

The port is the integration check's worst port for the check at that corner. Input paths end at the register pin named, and output paths start at the register's clock.

=============== ============================================== ============================================== ==============================================
Interface       Setup path                                     Hold path, SS                                  Hold path, FF
=============== ============================================== ============================================== ==============================================
``ref``, in     ``ref_tvalid``, ``u_ref_skid.g_entry[1]``      ``ref_tdata[97]``,                             ``ref_tdata[125]``,
                ``.u_gate.u_icg/ENA``                          ``u_ref_skid.entry[226]_reg/D``                ``u_ref_skid.entry[125]_reg/D``
``cand``, in    ``cand_valid``, ``u_cand_skid.g_entry[1]``     ``cand_data[33]``,                             ``cand_data[34]``,
                ``.u_gate.u_icg_clone1/ENA``                   ``u_cand_skid.entry[81]_reg/D``                ``u_cand_skid.entry[34]_reg/D``
``tmpl``, in    ``tmpl_valid``, ``u_tmpl_skid.g_entry[0]``     ``tmpl_data[49]``,                             ``tmpl_data[54]``,
                ``.u_gate.u_icg_clone1/ENA``                   ``u_tmpl_skid.entry[49]_reg/D``                ``u_tmpl_skid.entry[54]_reg/D``
``syn``, in     ``syn_valid``,                                 ``syn_data[9]``,                               ``syn_data[1]``,
                ``u_selector.u_gate_control.u_icg/ENA``        ``rank_lookup_index[3]_reg/D``                 ``u_selector.syntax[1]_reg/D``
``blend``, in   ``blend_ready``, ``u_gate_blend_head``         ``blend_ready``,                               ``blend_ready``,
                ``.u_icg_clone5/ENA`` (SS), ``clone9`` (FF)    ``blend_tail_valid_reg/D``                     ``blend_tail_valid_reg/D``
``csr``, in     ``csr_araddr[2]``, ``csr_rdata[26]_reg/D``     ``csr_wstrb[0]``,                              ``csr_awvalid``,
                                                               ``u_csr.u_gate_ctrl.u_icg/ENA``                ``csr_bvalid_q_reg/D``
ready, out      ``core_rst_async_n_reg`` to ``ref_tready``,    as setup, and (q) from ``ref_ready_q_reg``,    as at SS
                ``cand_ready``, ``tmpl_ready``, ``syn_ready``  ``cand_ready_q_reg``, ``tmpl_ready_q_reg``,
                                                               ``syn_ready_q_reg``
``blend``, out  ``core_rst_async_n_reg`` to ``blend_valid``    ``blend_data[33]_reg`` to ``blend_data[33]``   as at SS
``csr``, out    ``ctl_rst_async_n_reg`` to ``csr_rvalid``      ``csr_bresp[1]_reg`` to ``csr_bresp[1]``       as at SS
=============== ============================================== ============================================== ==============================================

Terms
-----

Each cell gives A, then B, in ps. The launch clock is the clock latency of the launching register, except at an input, where A gives the reference register's arrival and B the latest insertion by which the input delay was moved. The capture clock is the latency of the capturing register, except at an output, where again A gives the reference register's arrival and B the latest insertion. Drive is the delay of the BUFx2 driving cell at the input port. Data in block runs from the port to the register pin, or from the register's clock pin to the port. The check is the library setup or hold value in A and the view's scalar check in B, which equals B's data delay less its capture latency plus the same library value. B's data delay, capture latency and output launch latency are folded into the view's checks and arcs, so they come from the model session. OCV in A is the slack that A gains when its derates are removed. B less A is the difference in slack.

The uncertainty is 27 ps for setup and 8 ps for hold in both timings. The clock reconvergence pessimism is 0.00 ps in every report of both timings, so OpenSTA credits A nothing for the root and centre buffers that the reference register's clock shares with the register's clock. The output load is the same 10 fF in both, 10.1 to 12.2 fF with the port's wire, and B reads the view's arc at that load. The transition at an input port is 8.6 to 62.7 ps at SS and 4.6 to 30.1 ps at FF in both timings. The view's check was written at zero transition at the port, which changes its data delay by at most 7.0 ps against A's delay without derate (``blend_ready``, SS).

Setup at SS.

================= ============= =========== ============= ============= ============ ======== ============= ========
Port              Launch clock  Drive       Data in block Capture clock Check        OCV in A Slack         B less A
================= ============= =========== ============= ============= ============ ======== ============= ========
``ref_tvalid``    274.9 / 275.4 3.9 / 3.6   285.5 / 268.5 191.6 / 191.8 61.9 / 138.5 37.0     87.4 / 104.5  +17.2
``cand_valid``    274.9 / 275.4 7.4 / 6.6   156.7 / 144.8 191.8 / 192.1 56.5 / 9.2   31.0     168.2 / 180.8 +12.6
``tmpl_valid``    274.9 / 275.4 2.2 / 2.1   233.5 / 219.4 199.8 / 200.5 62.1 / 81.1  34.8     54.0 / 68.5   +14.5
``syn_valid``     274.9 / 275.4 1.8 / 1.7   249.3 / 235.1 195.4 / 195.9 58.0 / 97.1  35.3     173.4 / 187.8 +14.4
``blend_ready``   274.9 / 275.4 30.2 / 25.4 219.5 / 202.3 200.3 / 201.0 61.7 / 63.0  35.5     85.9 / 108.2  +22.3
``csr_araddr[2]`` 276.7 / 261.9 2.4 / 2.2   414.3 / 393.2 243.1 / 251.4 28.2 / 170.0 45.8     412.5 / 456.9 +44.4
``ref_tready``    262.3 / 237.4 .           414.2 / 392.9 274.9 / 275.4 .            19.1     120.5 / 167.0 +46.6
``cand_ready``    262.3 / 237.4 .           380.0 / 360.5 274.9 / 275.4 .            17.5     104.6 / 149.5 +44.9
``tmpl_ready``    262.3 / 237.4 .           323.9 / 307.8 274.9 / 275.4 .            14.8     115.8 / 157.2 +41.4
``syn_ready``     262.3 / 237.4 .           391.2 / 372.1 274.9 / 275.4 .            18.0     183.4 / 227.9 +44.4
``blend_valid``   262.3 / 237.4 .           326.8 / 309.3 274.9 / 275.4 .            15.0     157.8 / 200.7 +42.8
``csr_rvalid``    265.8 / 248.1 .           286.1 / 272.1 276.7 / 261.9 .            13.1     615.8 / 632.7 +16.9
================= ============= =========== ============= ============= ============ ======== ============= ========

Hold at SS.

================== ============= =========== ============= ============= ============= ======== ============= ========
Port               Launch clock  Drive       Data in block Capture clock Check         OCV in A Slack         B less A
================== ============= =========== ============= ============= ============= ======== ============= ========
``ref_tdata[97]``  232.2 / 275.4 2.1 / 3.0   75.9 / 77.5   269.5 / 244.3 -8.0 / 158.8  29.2     40.8 / 111.6  +70.8
``cand_data[33]``  232.2 / 275.4 1.6 / 2.5   79.6 / 81.6   265.9 / 240.9 -9.7 / 149.6  29.2     49.2 / 120.2  +71.0
``tmpl_data[49]``  232.2 / 275.4 1.4 / 2.3   126.5 / 130.9 290.0 / 263.8 -10.3 / 122.6 32.8     72.4 / 147.1  +74.7
``syn_data[9]``    232.2 / 275.4 1.3 / 1.7   56.0 / 56.6   265.7 / 240.7 0.6 / 184.7   27.9     15.2 / 84.4   +69.1
``blend_ready``    232.2 / 275.4 27.0 / 25.4 65.5 / 62.0   265.0 / 240.0 3.3 / 181.3   29.7     48.4 / 111.5  +63.0
``csr_wstrb[0]``   241.4 / 261.9 1.7 / 2.1   33.8 / 33.0   241.4 / 224.9 -19.6 / 172.4 26.1     46.9 / 83.5   +36.6
``ref_tready``     223.5 / 237.4 .           357.7 / 389.0 232.2 / 275.4 .             18.4     341.0 / 343.0 +2.1
``cand_ready``     223.5 / 237.4 .           330.5 / 358.4 232.2 / 275.4 .             16.9     313.7 / 312.4 -1.2
``tmpl_ready``     223.5 / 237.4 .           280.4 / 304.2 232.2 / 275.4 .             14.3     263.6 / 258.3 -5.3
``syn_ready``      223.5 / 237.4 .           342.8 / 370.6 232.2 / 275.4 .             17.6     326.0 / 324.7 -1.3
``blend_data[33]`` 225.7 / 240.6 .           104.7 / 114.0 232.2 / 275.4 .             5.2      90.2 / 71.2   -19.0
``csr_bresp[1]``   233.8 / 249.4 .           107.8 / 118.3 241.4 / 261.9 .             5.3      92.2 / 97.7   +5.5
``ref_tready`` (q) 231.7 / 237.4 .           189.5 / 389.0 232.2 / 275.4 .             9.9      181.0 / 343.0 +162.0
``cand_ready`` (q) 218.8 / 237.4 .           149.9 / 358.4 232.2 / 275.4 .             7.2      128.5 / 312.4 +184.0
``tmpl_ready`` (q) 227.7 / 237.4 .           183.3 / 304.2 232.2 / 275.4 .             9.4      170.8 / 258.3 +87.5
``syn_ready`` (q)  221.5 / 237.4 .           271.1 / 370.6 232.2 / 275.4 .             13.7     252.4 / 324.7 +72.3
================== ============= =========== ============= ============= ============= ======== ============= ========

Setup at FF.

================= ============= =========== ============= ============= ============ ======== ============= ========
Port              Launch clock  Drive       Data in block Capture clock Check        OCV in A Slack         B less A
================= ============= =========== ============= ============= ============ ======== ============= ========
``ref_tvalid``    173.8 / 181.2 2.1 / 1.8   148.6 / 140.3 125.2 / 126.6 30.4 / 44.0  22.0     292.4 / 294.9 +2.5
``cand_valid``    173.8 / 181.2 4.0 / 3.3   82.7 / 77.5   125.3 / 126.7 27.9 / -21.3 19.0     308.9 / 308.8 -0.2
``tmpl_valid``    173.8 / 181.2 1.2 / 1.1   131.1 / 123.6 132.5 / 134.3 39.4 / 28.7  21.6     214.1 / 216.0 +1.9
``syn_valid``     173.8 / 181.2 1.1 / 1.0   140.2 / 132.3 121.8 / 123.1 29.7 / 39.0  21.4     339.0 / 340.7 +1.8
``blend_ready``   173.8 / 181.2 16.1 / 12.0 116.0 / 111.4 134.8 / 136.7 31.0 / 5.8   21.7     269.9 / 273.0 +3.1
``csr_araddr[2]`` 169.1 / 161.3 1.5 / 1.4   222.3 / 210.9 149.6 / 155.3 13.2 / 68.9  26.6     634.5 / 659.5 +25.0
``ref_tready``    161.9 / 147.9 .           237.6 / 225.1 173.8 / 181.2 .            10.8     296.3 / 330.3 +34.0
``cand_ready``    161.9 / 147.9 .           222.0 / 210.1 173.8 / 181.2 .            10.0     261.9 / 295.2 +33.3
``tmpl_ready``    161.9 / 147.9 .           190.4 / 180.7 173.8 / 181.2 .            8.5      248.4 / 279.7 +31.2
``syn_ready``     161.9 / 147.9 .           217.9 / 207.0 173.8 / 181.2 .            9.8      356.0 / 388.3 +32.3
``blend_valid``   161.9 / 147.9 .           172.4 / 162.7 173.8 / 181.2 .            7.6      311.5 / 342.6 +31.1
``csr_rvalid``    163.0 / 152.7 .           157.7 / 149.8 169.1 / 161.3 .            7.2      739.4 / 749.8 +10.4
================= ============= =========== ============= ============= ============ ======== ============= ========

Hold at FF.

================== ============= =========== ============= ============= =========== ======== ============= ========
Port               Launch clock  Drive       Data in block Capture clock Check       OCV in A Slack         B less A
================== ============= =========== ============= ============= =========== ======== ============= ========
``ref_tdata[125]`` 148.9 / 181.2 3.2 / 3.5   60.5 / 62.8   193.7 / 178.2 6.7 / 122.0 20.4     4.4 / 54.7    +50.3
``cand_data[34]``  148.9 / 181.2 0.9 / 1.3   50.7 / 52.6   170.0 / 155.6 5.0 / 108.0 18.6     17.6 / 66.6   +49.0
``tmpl_data[54]``  148.9 / 181.2 0.9 / 1.3   70.3 / 73.1   187.7 / 172.5 -5.0 / 94.4 20.5     29.4 / 80.2   +50.8
``syn_data[1]``    148.9 / 181.2 0.9 / 1.3   47.8 / 49.5   181.2 / 166.3 5.0 / 121.8 19.0     3.4 / 52.8    +49.4
``blend_ready``    148.9 / 181.2 14.3 / 12.0 34.2 / 36.7   170.2 / 155.8 3.9 / 122.9 18.5     15.4 / 62.4   +46.9
``csr_awvalid``    148.1 / 161.3 7.0 / 6.4   39.9 / 40.4   164.9 / 154.6 4.1 / 118.2 18.1     18.0 / 41.5   +23.5
``ref_tready``     139.1 / 147.9 .           197.4 / 214.0 148.9 / 181.2 .           9.9      179.6 / 172.7 -6.9
``cand_ready``     139.1 / 147.9 .           180.5 / 194.9 148.9 / 181.2 .           9.0      162.6 / 153.5 -9.1
``tmpl_ready``     139.1 / 147.9 .           154.9 / 167.5 148.9 / 181.2 .           7.6      137.0 / 126.1 -10.9
``syn_ready``      139.1 / 147.9 .           182.2 / 196.8 148.9 / 181.2 .           9.1      164.4 / 155.5 -8.9
``blend_data[33]`` 147.8 / 157.9 .           55.2 / 59.6   148.9 / 181.2 .           2.8      46.1 / 28.2   -17.8
``csr_bresp[1]``   144.6 / 154.6 .           57.0 / 62.3   148.1 / 161.3 .           2.8      45.4 / 47.6   +2.2
``ref_tready`` (q) 152.1 / 147.9 .           100.5 / 214.0 148.9 / 181.2 .           5.5      95.6 / 172.7  +77.1
``cand_ready`` (q) 140.7 / 147.9 .           79.7 / 194.9  148.9 / 181.2 .           3.8      63.5 / 153.5  +90.1
``tmpl_ready`` (q) 147.4 / 147.9 .           103.2 / 167.5 148.9 / 181.2 .           5.4      93.7 / 126.1  +32.5
``syn_ready`` (q)  133.0 / 147.9 .           149.3 / 196.8 148.9 / 181.2 .           7.0      125.3 / 155.5 +30.1
================== ============= =========== ============= ============= =========== ======== ============= ========

Reports
-------

An input hold path (``ref_tdata[97]``, SS). A launches at the reference register's early arrival and captures at the register's late-derated latency::

              20.41    0.54  232.22 ^ u_prefix_accum.g_output[3].column_q[50]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       0.00  232.22 ^ input external delay
       0.74    9.84    2.13  234.36 ^ ref_tdata[97] (in)
              13.63    0.22  310.27 ^ u_ref_skid.entry[226]_reg/D (SDFHx1_ASAP7_75t_L)
              34.67    1.16  269.47 ^ u_ref_skid.entry[226]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       8.00  277.47   clock uncertainty
                      -8.01  269.46   library hold time
                              40.80   slack (MET)

B launches at the latest insertion and reads the model's scalar check::

                     275.36  275.36 ^ input external delay
       1.02   11.59    3.00  278.36 ^ ref_tdata[97] (in)
                       8.00    8.00   clock uncertainty
                     158.78  166.78   library hold time
                             111.57   slack (MET)

An output hold path (``ref_tready``, SS). A's earliest arrival comes from the ready register, and its required time from the reference register's early arrival::

              15.07    0.40  231.71 ^ ref_ready_q_reg/CLK (SDFHx1_ASAP7_75t_L)
              60.51    4.26  421.18 v ref_tready (out)
              20.41    0.54  232.22 ^ u_prefix_accum.g_output[3].column_q[50]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       8.00  240.22   clock uncertainty
                       0.00  240.22   output external delay
                             180.96   slack (MET)

B's arc holds the latest arrival, from the reset synchronizer, and its required time adds the latest insertion::

      11.94   53.54  626.37  626.37 v u_gpmr/ref_tready (gpmr)
                       8.00    8.00   clock uncertainty
                     275.36  283.36   output external delay
                             343.01   slack (MET)

Cause
-----

Input hold is carried by the launch clock. The view moves the input delay by the latest insertion (275.4 ps at SS) where A counts from the reference register's early arrival (232.2 ps). That is 43.1 ps of the 63.0 to 74.7 ps at SS and 32.3 ps of the 46.9 to 50.8 ps at FF (20.5 and 13.2 ps on ``csr``). The rest is the capture clock, 25.0 to 26.2 ps at SS and 14.4 to 15.5 ps at FF, of which the late derate is 12.6 to 13.8 ps at SS. The remaining 12.4 ps at SS is the BUFx2 that the block's constraints put on the ``clk`` port, which the views leave out. In A it adds 7.4 ps at the port and a slower edge at the root buffer.

Output hold on the register behind the view's arc differs by only -10.9 to +2.1 ps at the ready outputs. The view's arc is the latest arrival, which gives the launch and data terms 37.8 to 45.1 ps at SS, and the latest insertion on the capture side takes 43.1 ps back. The difference in the Integration check table at the ready outputs (72.3 to 184.0 ps at SS, 30.1 to 90.1 ps at FF) is therefore the register. The view's arc takes the reset synchronizer's latest arrival, which is 101.0 to 211.3 ps more data delay at SS than the block's earliest arrival, from the ready register. At ``blend_data[33]`` the arc comes from the port's own register and is only 24.1 ps later, so the capture term leaves the view 19.0 ps pessimistic at SS and 17.8 ps at FF.

Setup is carried by derate. At the core inputs the view's check holds the data delay without derate, 11.9 to 17.1 ps less at SS, of which 7.5 to 13.6 ps is derate and the rest the port transition. The launch clock drops out, because the latest insertion lies 0.4 ps after the reference register's late arrival at SS. At FF it lies 7.5 ps after, which cancels the data term and leaves -0.2 to +3.1 ps. The capture clock drops out as well, because the early derate (10.1 to 10.5 ps at SS) and the ``clk`` port's driving cell offset each other. At the outputs the launch latency (24.9 ps at SS, 12.5 ps of it derate and 12.4 ps the driving cell) and the data delay (16.1 to 21.3 ps, mainly derate) give the 41.4 to 46.6 ps at SS, while A's capture at the reference register's late arrival lies within 0.4 ps of the insertion. At FF the same terms give 31.1 to 34.0 ps, 7.5 ps of it from the capture clock. On ``csr`` the control clock's insertion lies 14.7 ps before the reference register's late arrival at SS, which adds to the input's setup difference (44.4 ps) and takes from the output's (16.9 ps).

A counts a max path from the reference register's late arrival and a min path from its early arrival, at inputs and outputs alike. The output setup path in A is therefore captured at the late arrival (274.9 ps at SS), and the output hold path at the early one (232.2 ps).

Commands
--------

Each corner and timing ran in a session of its own, on the views of release 1.1's clean-clone build (commit 2a8d6e0, run release-1.1)::

    VIEWS=build/flow/views CORNER=SS TIMING=block openroad -threads 4 -no_init -exit scripts/view_terms.tcl
    VIEWS=build/flow/views CORNER=SS TIMING=views openroad -threads 4 -no_init -exit scripts/view_terms.tcl
    VIEWS=build/flow/views CORNER=SS TIMING=model openroad -threads 4 -no_init -exit scripts/view_terms.tcl

The same three ran with ``CORNER=FF``. The views timing in the script repeats release 1.1's integration check as it stood at commit 896a338, with the report of each chosen port added. The block timing runs in OpenROAD with the macros' LEFs read, because the reference register is chosen among the registers without the SRAM macros only when the session has a database. A standalone OpenSTA 3.1.0 session on the same files chose ``u_prefix_accum.g_output[5].column_q[63]_reg`` at SS and gave 87.84 ps at ``ref_tvalid`` instead of 87.39 ps.

Not run: TT, the scan ports, the reset inputs, and a top with its own registers and clock tree. A reads the hand-off SPEF, not sign-off's own extraction. The views that the flow now writes are timed in the next section. No path in the tables passes through an SRAM macro, so none of these figures rests on the macros' typical-only model.

Fix
---

OpenSTA's model writer (``write_timing_model``) sets the derates aside while it builds the model, and it keeps the latest arrival alone for each clock-to-output arc, so neither fault could be removed by the constraints it is given. ``flow/views.tcl`` still writes OpenSTA's model (``gpmr_<corner>_nominal.lib``), then times each port in the same session with the block's constraints, derates included, and ``flow/view_liberty.py`` writes two models from it:

* ``gpmr_<corner>.lib``, the late model. Every setup and hold check holds the block's derated margin, data delay less the capture register's clock latency plus the library value, the largest over the registers that the port reaches. The clock-to-output tables hold the latest arrival without derate.
* ``gpmr_<corner>_early.lib``, the early model, with the same checks and the earliest clock-to-output arrival without derate, read with ``read_liberty -min``.

The delay arcs are left nominal, so the top level's own cell-delay derate covers them as it covers its own cells, and the checks carry the block's derates (10% on the SRAMs, which a top cannot apply through a model). Because the checks are scalars, they are written at the largest transition that the views allow at a pin on late paths (80, 60 and 50 ps on data inputs, 40, 30 and 25 ps on the clock pins at SS, TT and FF, ``flow/settings/views.tcl``) and at none on early paths, so a pin's own transition can only add slack. The checks of ``rst_n`` and ``ctl_rst_n`` stay as OpenSTA wrote them, since their constraint is a maximum delay, not a clocked check. Port delays no longer need moving, so the integration check was removed with the rest of the old method.

View check
----------

``scripts/view_check.py`` builds a test top (``scripts/view_top.py``): the block, a launch register on every input and a capture register on every output, clocked through a ten-buffer chain and a leaf buffer for each interface, so the top's registers have a latency of their own (about 200 ps at SS). The top is timed in OpenSTA with one top SDC (``constraints/view_top.sdc``, the block's clocks, uncertainties and derates) twice at each corner, flat from the final netlist and SPEF, and with the Liberty views in place of the netlist. ``read_spef -path u_gpmr`` left 457 of the block's port nets without their wires (``report_parasitic_annotation`` found their drivers, the top's launch registers, unannotated), and ``blend_ready`` alone carries 9.3 fF, so the flat timing reads a SPEF of the whole top that ``view_top.py`` writes from the block's, with each port net joined to the top's pin. The check fails on any interface, direction and check where the views read more than 5 ps more slack than flat timing, or more than 30 ps less.

On the eco-9 database, the views written the old way (OpenSTA's nominal model alone, given to the check as a bad input) and the new views gave at SS:

=================================== ==================== ====================
Views less flat, SS                 nominal model        late and early models
=================================== ==================== ====================
input setup, six interfaces          +22.1 to +35.0 ps   -19.2 to -4.8 ps
input hold                           +7.2 to +19.5 ps    -20.2 to -12.5 ps
output setup                         +3.4 to +4.0 ps     -9.1 to -8.4 ps
output hold                          +11.1 to +206.5 ps  -3.4 to -3.0 ps
=================================== ==================== ====================

The new views passed at SS, TT and FF, with all 84 pairs between -20.2 and -1.2 ps, and another corner's views given as SS failed as well. Release 1.2's figures are in runs/release-1.2.rst.

Transitions beyond the views' limits (run views-2)
--------------------------------------------------

OpenSTA's checks are scalars, so a pin's transition above the one that the checks were written
at is not seen. Run views-2 wrote the SS arcs of the eco-10 database again with
``flow/settings/views.tcl`` set to 120 ps on data inputs and 60 ps on the clock pins, against the
release's 80 and 40 ps, and compared them with the release's arcs (``gpmr_SS_arcs.tsv``):

=========================================== ===================== ===============================
Arc, SS                                     change, 40 ps more    per ps of transition above the
                                            on data, 20 on clock  limit
=========================================== ===================== ===============================
setup checks at the inputs (588)            +4.0 to +12.9 ps      0.33 ps, data transition
hold checks at the inputs (588)             +4.6 to +4.7 ps       0.24 ps, clock transition
latest clock-to-output delays (296)         +4.3 to +4.5 ps       0.23 ps, clock transition
earliest clock-to-output delays (296)       0.0 ps                .
=========================================== ===================== ===============================

A top whose drivers exceed the views' transitions at SS should therefore add about a third of the
excess in data transition to the block's input setup, and a quarter of the excess in clock
transition to input hold and output setup.
