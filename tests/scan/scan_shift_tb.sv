`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths, inversions and flop outputs in chain order, written from the chain file
  `include "scan_chains.svh"

  localparam int TAIL = 64;
  localparam real PERIOD = 10.0;

  logic       tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // shift mode: both clock ports on the tester clock, resets released, links idle
  gpmr dut (
    .clk         (tester_clock),
    .ctl_clk     (tester_clock),
    .rst_n       (1'b1),
    .ctl_rst_n   (1'b1),
    .ref_tdata   (128'b0),
    .ref_tvalid  (1'b0),
    .ref_tlast   (1'b0),
    .ref_tready  (),
    .cand_data   (48'b0),
    .cand_valid  (1'b0),
    .cand_ready  (),
    .tmpl_data   (64'b0),
    .tmpl_last   (1'b0),
    .tmpl_valid  (1'b0),
    .tmpl_ready  (),
    .syn_data    (16'b0),
    .syn_valid   (1'b0),
    .syn_ready   (),
    .blend_data  (),
    .blend_valid (),
    .blend_ready (1'b0),
    .csr_awaddr  (8'b0),
    .csr_awvalid (1'b0),
    .csr_awready (),
    .csr_wdata   (32'b0),
    .csr_wstrb   (4'b0),
    .csr_wvalid  (1'b0),
    .csr_wready  (),
    .csr_bresp   (),
    .csr_bvalid  (),
    .csr_bready  (1'b0),
    .csr_araddr  (8'b0),
    .csr_arvalid (1'b0),
    .csr_arready (),
    .csr_rdata   (),
    .csr_rresp   (),
    .csr_rvalid  (),
    .csr_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // x^16 + x^14 + x^13 + x^11 + 1, so any 16 bits in a row name their place in the sequence
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  logic [15:0]        lfsr [CHAINS];
  logic [LONGEST-1:0] history [CHAINS];
  int                 first_known [CHAINS];
  int                 stream_errors [CHAINS];
  int                 first_stream_error [CHAINS];
  int                 state_errors [CHAINS];
  int                 first_state_edge [CHAINS];
  int                 first_state_position [CHAINS];

  // rising edges and unknowns at each macro clock pin within the current shift cycle
  localparam int MACRO_SLOTS = MACROS > 0 ? MACROS : 1;

  int macro_rises [MACRO_SLOTS];
  bit macro_unknown [MACRO_SLOTS];
  int macro_clocked [MACRO_SLOTS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro_clock
    logic previous = 1'b0;

    // only a 0 to 1 change counts, because a pulse through an unknown enable is no clock
    always @(macro_clock[macro]) begin
      if ($isunknown(macro_clock[macro]))
        macro_unknown[macro] = 1'b1;
      else if (macro_clock[macro] && previous === 1'b0)
        macro_rises[macro]++;
      previous = macro_clock[macro];
    end
  end

  function automatic int lowest_set(logic [LONGEST-1:0] bits);
    for (int position = 0; position < LONGEST; position++)
      if (bits[position] !== 1'b0)
        return position;
    return -1;
  endfunction

  initial begin
    logic [LONGEST-1:0] valid;
    logic [LONGEST-1:0] expected;
    logic [LONGEST-1:0] difference;
    logic [LONGEST-1:0] inversion;
    logic               expected_out;
    int                 length;
    int                 cycles;
    int                 macros_clocked;
    int                 passed;
    int                 failed;
    string              polarity;
    bit                 verdict;

    // each chain starts 4096 steps further along the sequence, so no chain matches another
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1;
      for (int step = 0; step < 4096 * chain; step++)
        lfsr[chain] = lfsr_step(lfsr[chain]);
      history[chain] = '0;
      first_known[chain] = -1;
      stream_errors[chain] = 0;
      first_stream_error[chain] = -1;
      state_errors[chain] = 0;
      first_state_edge[chain] = -1;
      first_state_position[chain] = -1;
      scan_in[chain] = lfsr[chain][0];
    end

    cycles = LONGEST + TAIL;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge tester_clock);

      // one pulse at every macro clock pin per shift cycle
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_rises[macro] == 1 && !macro_unknown[macro])
          macro_clocked[macro]++;
        macro_rises[macro] = 0;
        macro_unknown[macro] = 1'b0;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        inversion = chain_inversion(chain);
        history[chain] = {history[chain][LONGEST-2:0], scan_in[chain]};

        // flop k holds the bit shifted in k edges ago, through its chain's inversions
        valid = edge_count >= LONGEST ? '1 : (({{(LONGEST-1){1'b0}}, 1'b1} << edge_count) - 1'b1);
        valid &= chain_mask(chain);
        expected = history[chain] ^ inversion;
        difference = (chain_state[chain] ^ expected) & valid;
        if (chain_peeked(chain) && difference !== '0) begin
          if (state_errors[chain] == 0) begin
            first_state_edge[chain] = edge_count;
            first_state_position[chain] = lowest_set(difference);
          end
          state_errors[chain]++;
        end

        // the scan output turns known on the edge that equals the chain's length
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        if (edge_count >= length) begin
          expected_out = history[chain][length-1] ^ inversion[length-1];
          if (scan_out[chain] !== expected_out) begin
            if (stream_errors[chain] == 0)
              first_stream_error[chain] = edge_count;
            stream_errors[chain]++;
          end
        end

        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      inversion = chain_inversion(chain);
      if (inversion[length-1])
        polarity = "inverted";
      else
        polarity = "not inverted";
      if (stream_errors[chain] > 0)
        $display("scan chain %0d: first output error on edge %0d", chain, first_stream_error[chain]);
      if (state_errors[chain] > 0)
        $display("scan chain %0d: first state error on edge %0d at position %0d", chain, first_state_edge[chain],
                 first_state_position[chain]);
      if (!chain_peeked(chain))
        $display("scan chain %0d: flops not peeked", chain);
      verdict = first_known[chain] == length && stream_errors[chain] == 0 && state_errors[chain] == 0
                && chain_peeked(chain);
      $display("scan chain %0d: %0d flops, output %0s, known after %0d edges, %0d output errors, %0d state errors: %0s",
               chain, length, polarity, first_known[chain], stream_errors[chain], state_errors[chain],
               verdict ? "PASS" : "FAIL");
      if (verdict)
        passed++;
      else
        failed++;
    end

    macros_clocked = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_clocked[macro] == cycles)
        macros_clocked++;
      else
        $display("scan shift: macro clock %0s: %0d of %0d shift cycles clocked: FAIL", macro_name(macro),
                 macro_clocked[macro], cycles);
    end
    verdict = macros_clocked == MACROS && MACROS >= MACROS_EXPECTED && MACROS > 0;
    $display("scan shift: macro clocks: %0d of %0d macros clocked once on each of %0d shift cycles: %0s",
             macros_clocked, MACROS_EXPECTED, cycles, verdict ? "PASS" : "FAIL");
    if (verdict)
      passed++;
    else
      failed++;
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
