module macro_clock_monitor #(
  parameter int MACROS = 24
) (
  input logic              clk,
  input logic              core_rst_async_n,
  input logic [MACROS-1:0] macro_clocks
);

  // names in the bit order of the bind below
  string names [MACROS];

  initial begin
    for (int b = 0; b < 16; b++)
      names[b] = $sformatf("g_window_bank[%0d].u_sram.u_macro", b);
    for (int p = 0; p < 2; p++)
      names[16 + p] = $sformatf("g_template_store[%0d].u_sram.u_macro", p);
    for (int i = 0; i < 4; i++)
      names[18 + i] = $sformatf("g_edge_cost[%0d].u_sram.u_macro", i);
    names[22] = "u_result_store.u_macro";
    names[23] = "u_candidate_store.u_macro";
  end

  // rising edges at each macro clock pin
  int unsigned rises [MACROS] = '{default: 0};
  int unsigned rises_counted [MACROS] = '{default: 0};

  for (genvar m = 0; m < MACROS; m++) begin : g_pin
    always @(posedge macro_clocks[m])
      rises[m] = rises[m] + 1;
  end

  // edge number within the core reset
  int edges = 0;
  logic armed = 1'b0;
  int reset_edge = 0;
  int resets = 0;
  realtime reset_start = 0;
  int reset_early [3] = '{default: 0};
  int reset_late = 0;
  longint early_total = 0;
  longint late_total = 0;
  int violations = 0;
  logic [MACROS-1:0] late_macros = '0;

  function automatic void report_reset();
    string late_text;
    if (reset_edge >= 4)
      late_text = $sformatf("%0d on edges 4 to %0d", reset_late, reset_edge);
    else
      late_text = "no edge 4";
    $display("reset clocks: core reset %0d at %.3f ns, %0d edges: %0d, %0d and %0d macro edges on edges 1, 2 and 3, %s",
             resets, reset_start, reset_edge, reset_early[0], reset_early[1], reset_early[2], late_text);
  endfunction

  // Both synchronizer flip-flops start random and rst_n is high at time zero, so the output follows
  // rst_n only from the third edge. A reset opens only after a high output on that edge or later.
  always @(posedge clk) begin
    edges = edges + 1;
    if (core_rst_async_n) begin
      if (reset_edge > 0)
        report_reset();
      reset_edge = 0;
      if (edges >= 3)
        armed = 1'b1;
    end else if (armed) begin
      if (reset_edge == 0) begin
        resets = resets + 1;
        reset_start = $realtime;
        reset_early = '{default: 0};
        reset_late = 0;
      end
      reset_edge = reset_edge + 1;
    end
  end

  // A pin rises in the same time step as clk, so reading both in one block would be a race. The
  // rises of each edge are taken at the falling edge that follows it instead.
  always @(negedge clk) begin
    int count;
    count = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (rises[m] != rises_counted[m]) begin
        count = count + int'(rises[m] - rises_counted[m]);
        rises_counted[m] = rises[m];
        if (reset_edge >= 4) begin
          late_macros[m] = 1'b1;
          if (violations < 10)
            $display("reset clocks: core reset %0d edge %0d at %.3f ns: %s clocked",
                     resets, reset_edge, $realtime, names[m]);
          violations = violations + 1;
        end
      end
    end
    if (reset_edge >= 1 && reset_edge <= 3) begin
      reset_early[reset_edge - 1] = reset_early[reset_edge - 1] + count;
      early_total = early_total + count;
    end else if (reset_edge >= 4) begin
      reset_late = reset_late + count;
      late_total = late_total + count;
    end
  end

  // verdict
  final begin
    string clocked;
    if (reset_edge > 0)
      report_reset();
    clocked = "";
    for (int m = 0; m < MACROS; m++)
      if (late_macros[m])
        clocked = {clocked, (clocked == "") ? "" : " ", names[m]};
    if (resets == 0) begin
      $display("reset clocks: no core reset after the start: FAIL");
      $error("no core reset seen");
    end else if (late_total != 0) begin
      $display("reset clocks: %0d core resets, %0d macro edges on edges 1 to 3, %0d from edge 4 to the release (%s): FAIL",
               resets, early_total, late_total, clocked);
      $error("macro clocked from edge 4 of a core reset");
    end else begin
      $display("reset clocks: %0d core resets, %0d macro edges on edges 1 to 3, 0 from edge 4 to the release: PASS",
               resets, early_total);
    end
  end

endmodule

bind gpmr macro_clock_monitor u_macro_clock_monitor (
  .clk              (clk),
  .core_rst_async_n (core_rst_async_n),
  .macro_clocks     ({u_candidate_store.u_macro.clk,
                      u_result_store.u_macro.clk,
                      g_edge_cost[3].u_sram.u_macro.clk,
                      g_edge_cost[2].u_sram.u_macro.clk,
                      g_edge_cost[1].u_sram.u_macro.clk,
                      g_edge_cost[0].u_sram.u_macro.clk,
                      g_template_store[1].u_sram.u_macro.clk,
                      g_template_store[0].u_sram.u_macro.clk,
                      g_window_bank[15].u_sram.u_macro.clk,
                      g_window_bank[14].u_sram.u_macro.clk,
                      g_window_bank[13].u_sram.u_macro.clk,
                      g_window_bank[12].u_sram.u_macro.clk,
                      g_window_bank[11].u_sram.u_macro.clk,
                      g_window_bank[10].u_sram.u_macro.clk,
                      g_window_bank[9].u_sram.u_macro.clk,
                      g_window_bank[8].u_sram.u_macro.clk,
                      g_window_bank[7].u_sram.u_macro.clk,
                      g_window_bank[6].u_sram.u_macro.clk,
                      g_window_bank[5].u_sram.u_macro.clk,
                      g_window_bank[4].u_sram.u_macro.clk,
                      g_window_bank[3].u_sram.u_macro.clk,
                      g_window_bank[2].u_sram.u_macro.clk,
                      g_window_bank[1].u_sram.u_macro.clk,
                      g_window_bank[0].u_sram.u_macro.clk})
);
