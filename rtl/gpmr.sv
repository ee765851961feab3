module gpmr
  import gpmr_pkg::unit_info_t;
  import gpmr_pkg::cost_tag_t;
  import gpmr_pkg::SAMPLE_BITS;
  import gpmr_pkg::DIFF_BITS;
  import gpmr_pkg::PART_BITS;
  import gpmr_pkg::PAIR_BITS;
  import gpmr_pkg::MOTION_BITS;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tvalid,
  input  logic         ref_tlast,
  output logic         ref_tready,
  input  logic [47:0]  cand_data,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  tmpl_data,
  input  logic         tmpl_last,
  input  logic         tmpl_valid,
  output logic         tmpl_ready,
  input  logic [15:0]  syn_data,
  input  logic         syn_valid,
  output logic         syn_ready,
  output logic [103:0] blend_data,
  output logic         blend_valid,
  input  logic         blend_ready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [7:0]   csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  input  logic         scan_en,
  // chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // core reset
  logic core_rst_async_n;
  logic core_reset_delay;
  logic rst_sync_n;
  logic core_link_up;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (core_rst_async_n)
  );

  // no asynchronous reset here, so the core sees its reset only on a clock edge
  always_ff @(posedge clk) begin
    core_reset_delay <= core_rst_async_n;
    rst_sync_n <= core_reset_delay;
  end

  // The link outputs take both terms, so a port drops its handshake as soon as rst_n falls. Every
  // register input and clock-gate enable takes the delayed reset alone, so a reset asserted at any
  // time reaches the core's registers only on a clock edge.
  assign core_link_up = core_rst_async_n & rst_sync_n;

  // control reset
  logic ctl_rst_async_n;
  logic ctl_reset_delay;
  logic ctl_rst_sync_n;
  logic ctl_link_up;

  reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .rst_n       (ctl_rst_n),
    .rst_async_n (ctl_rst_async_n)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_reset_delay <= ctl_rst_async_n;
    ctl_rst_sync_n <= ctl_reset_delay;
  end

  // as for the core: the port outputs take both terms, the inputs of csr the delayed reset alone
  assign ctl_link_up = ctl_rst_async_n & ctl_rst_sync_n;

  // page flags
  logic [3:0] slot_busy;
  logic [3:0] slot_complete;
  logic [1:0] window_full;
  logic [1:0] template_full;
  logic [1:0] edge_cost_full;
  logic [1:0] result_full;
  logic       halted;

  // unit events
  logic       slot_taken;
  logic [1:0] slot_taken_index;
  logic       slot_completed;
  logic [1:0] slot_completed_index;
  logic       slot_released;
  logic [1:0] slot_released_index;
  logic       window_loaded;
  logic       window_loaded_half;
  logic       window_released;
  logic       window_released_half;
  logic       template_loaded;
  logic       template_loaded_page;
  logic       template_released;
  logic       template_released_page;
  logic       edge_cost_done;
  logic       edge_cost_done_page;
  logic       edge_cost_released;
  logic       edge_cost_released_page;
  logic       result_done;
  logic       result_done_page;
  logic       result_released;
  logic       result_released_page;
  logic       cand_frame_error;
  logic       ref_frame_error;
  logic       tmpl_frame_error;
  logic       syntax_seq_error;
  logic       syntax_index_error;
  logic       blend_load;
  logic [103:0] blend_load_data;

  unit_info_t unit_info [4];

  // reference link
  logic [127:0] ref_beat_data;
  logic         ref_beat_last;
  logic         ref_beat_valid;
  logic         ref_beat_pop;
  logic         ref_ready_q;

  skid_buffer #(
    .WIDTH (129)
  ) u_ref_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .hold       (halted),
    .in_data    ({ref_tlast, ref_tdata}),
    .in_valid   (ref_tvalid & rst_sync_n),
    .in_ready   (ref_ready_q),
    .out_data   ({ref_beat_last, ref_beat_data}),
    .out_valid  (ref_beat_valid),
    .out_pop    (ref_beat_pop)
  );

  assign ref_tready = ref_ready_q & core_link_up;

  // candidate link
  logic [47:0] cand_beat_data;
  logic        cand_beat_valid;
  logic        cand_beat_pop;
  logic        cand_ready_q;

  skid_buffer #(
    .WIDTH (48)
  ) u_cand_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .hold       (halted),
    .in_data    (cand_data),
    .in_valid   (cand_valid & rst_sync_n),
    .in_ready   (cand_ready_q),
    .out_data   (cand_beat_data),
    .out_valid  (cand_beat_valid),
    .out_pop    (cand_beat_pop)
  );

  assign cand_ready = cand_ready_q & core_link_up;

  // template link
  logic [63:0] tmpl_beat_data;
  logic        tmpl_beat_last;
  logic        tmpl_beat_valid;
  logic        tmpl_beat_pop;
  logic        tmpl_ready_q;

  skid_buffer #(
    .WIDTH (65)
  ) u_tmpl_skid (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .hold       (halted),
    .in_data    ({tmpl_last, tmpl_data}),
    .in_valid   (tmpl_valid & rst_sync_n),
    .in_ready   (tmpl_ready_q),
    .out_data   ({tmpl_beat_last, tmpl_beat_data}),
    .out_valid  (tmpl_beat_valid),
    .out_pop    (tmpl_beat_pop)
  );

  assign tmpl_ready = tmpl_ready_q & core_link_up;

  // control registers
  logic        ctrl_enable;
  logic [4:0]  status;
  logic [4:0]  error;
  logic [31:0] units;
  logic        csr_awready_q;
  logic        csr_wready_q;
  logic        csr_bvalid_q;
  logic        csr_arready_q;
  logic        csr_rvalid_q;

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk         (ctl_clk),
    .rst_sync_n  (ctl_rst_sync_n),
    .scan_en     (scan_en),
    .awaddr      (csr_awaddr),
    .awvalid     (csr_awvalid & ctl_rst_sync_n),
    .awready     (csr_awready_q),
    .wdata       (csr_wdata),
    .wstrb       (csr_wstrb),
    .wvalid      (csr_wvalid & ctl_rst_sync_n),
    .wready      (csr_wready_q),
    .bresp       (csr_bresp),
    .bvalid      (csr_bvalid_q),
    .bready      (csr_bready & ctl_rst_sync_n),
    .araddr      (csr_araddr),
    .arvalid     (csr_arvalid & ctl_rst_sync_n),
    .arready     (csr_arready_q),
    .rdata       (csr_rdata),
    .rresp       (csr_rresp),
    .rvalid      (csr_rvalid_q),
    .rready      (csr_rready & ctl_rst_sync_n),
    .status      (status),
    .error       (error),
    .units       (units),
    .ctrl_enable (ctrl_enable)
  );

  assign csr_awready = csr_awready_q & ctl_link_up;
  assign csr_wready = csr_wready_q & ctl_link_up;
  assign csr_bvalid = csr_bvalid_q & ctl_link_up;
  assign csr_arready = csr_arready_q & ctl_link_up;
  assign csr_rvalid = csr_rvalid_q & ctl_link_up;

  // load stage
  logic                   cand_store_busy;
  logic                   cand_write_enable;
  logic [4:0]             cand_write_address;
  logic [MOTION_BITS-1:0] cand_write_data;

  cand_intake u_cand_intake (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .cand_beat_data       (cand_beat_data),
    .cand_beat_valid      (cand_beat_valid),
    .cand_beat_pop        (cand_beat_pop),
    .ctrl_enable          (ctrl_enable),
    .halted               (halted),
    .slot_busy            (slot_busy),
    .cand_store_busy      (cand_store_busy),
    .cand_write_enable    (cand_write_enable),
    .cand_write_address   (cand_write_address),
    .cand_write_data      (cand_write_data),
    .unit_info            (unit_info),
    .slot_taken           (slot_taken),
    .slot_taken_index     (slot_taken_index),
    .slot_completed       (slot_completed),
    .slot_completed_index (slot_completed_index),
    .cand_frame_error     (cand_frame_error)
  );

  logic [15:0]           window_write_enable;
  logic [15:0][6:0]      window_write_address;
  logic [15:0][63:0]     window_write_data;
  logic [1:0]            template_write_enable;
  logic [6:0]            template_write_address;
  logic [63:0]           template_write_data;

  window_loader u_window_loader (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .ref_beat_data          (ref_beat_data),
    .ref_beat_last          (ref_beat_last),
    .ref_beat_valid         (ref_beat_valid),
    .ref_beat_pop           (ref_beat_pop),
    .tmpl_beat_data         (tmpl_beat_data),
    .tmpl_beat_last         (tmpl_beat_last),
    .tmpl_beat_valid        (tmpl_beat_valid),
    .tmpl_beat_pop          (tmpl_beat_pop),
    .unit_info              (unit_info),
    .slot_busy              (slot_busy),
    .window_full            (window_full),
    .template_full          (template_full),
    .halted                 (halted),
    .window_write_enable    (window_write_enable),
    .window_write_address   (window_write_address),
    .window_write_data      (window_write_data),
    .template_write_enable  (template_write_enable),
    .template_write_address (template_write_address),
    .template_write_data    (template_write_data),
    .window_loaded          (window_loaded),
    .window_loaded_half     (window_loaded_half),
    .template_loaded        (template_loaded),
    .template_loaded_page   (template_loaded_page),
    .ref_frame_error        (ref_frame_error),
    .tmpl_frame_error       (tmpl_frame_error)
  );

  // cost stage
  logic [15:0]                          window_read_enable;
  logic [15:0][6:0]                     window_read_address;
  logic [15:0][63:0]                    window_read_data;
  logic [1:0]                           template_read_enable;
  logic [6:0]                           template_read_address;
  logic [1:0][63:0]                     template_read_data;
  logic [1:0][LANES:0][SAMPLE_BITS-1:0] lane_line;
  logic [LANES-1:0][SAMPLE_BITS-1:0]    lane_template;
  logic [3:0]                           lane_phase_along;
  logic [3:0]                           lane_phase_across;
  cost_tag_t                            lane_tag;
  logic [LANES-1:0][DIFF_BITS-1:0]      difference;
  cost_tag_t                            difference_tag;
  logic [3:0]                           edge_cost_write_enable;
  logic [5:0]                           edge_cost_write_address;
  logic [255:0]                         edge_cost_write_data;

  window_read #(
    .LANES (LANES)
  ) u_window_read (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .unit_info              (unit_info),
    .slot_complete          (slot_complete),
    .window_full            (window_full),
    .template_full          (template_full),
    .edge_cost_full         (edge_cost_full),
    .edge_cost_done         (edge_cost_done),
    .edge_cost_done_page    (edge_cost_done_page),
    .window_read_enable     (window_read_enable),
    .window_read_address    (window_read_address),
    .window_read_data       (window_read_data),
    .template_read_enable   (template_read_enable),
    .template_read_address  (template_read_address),
    .template_read_data     (template_read_data),
    .lane_line              (lane_line),
    .lane_template          (lane_template),
    .lane_phase_along       (lane_phase_along),
    .lane_phase_across      (lane_phase_across),
    .lane_tag               (lane_tag),
    .window_released        (window_released),
    .window_released_half   (window_released_half),
    .template_released      (template_released),
    .template_released_page (template_released_page)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .lane_line         (lane_line),
    .lane_template     (lane_template),
    .lane_phase_along  (lane_phase_along),
    .lane_phase_across (lane_phase_across),
    .lane_tag          (lane_tag),
    .difference        (difference),
    .difference_tag    (difference_tag)
  );

  prefix_accum #(
    .LANES (LANES)
  ) u_prefix_accum (
    .clk                     (clk),
    .rst_sync_n              (rst_sync_n),
    .scan_en                 (scan_en),
    .unit_info               (unit_info),
    .difference              (difference),
    .difference_tag          (difference_tag),
    .edge_cost_write_enable  (edge_cost_write_enable),
    .edge_cost_write_address (edge_cost_write_address),
    .edge_cost_write_data    (edge_cost_write_data),
    .edge_cost_done          (edge_cost_done),
    .edge_cost_done_page     (edge_cost_done_page)
  );

  // rank stage
  logic [3:0]                edge_cost_read_enable;
  logic [3:0][5:0]           edge_cost_read_address;
  logic [3:0][159:0]         edge_cost_prefix;
  logic                      rank_page;
  logic                      cost_valid;
  logic [7:0][PART_BITS-1:0] cost_a;
  logic [7:0][PART_BITS-1:0] cost_b;
  logic                      order_valid;
  logic [7:0][2:0]           order_a;
  logic [7:0][2:0]           order_b;
  logic                      pair_valid;
  logic [PAIR_BITS-1:0]      pair_cost;
  logic                      rank_lookup_page;
  logic [5:0]                rank_lookup_index;
  logic [5:0]                rank_lookup_mode;
  logic                      result_store_busy;
  logic                      result_write_enable;
  logic [6:0]                result_write_address;
  logic [63:0]               result_write_data;
  logic [6:0]                result_read_address;

  // bits 255:160 of an edge-cost word and 63:48 of a result entry are
  // written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][255:0]         edge_cost_read_data;
  logic [63:0]               result_read_data;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar i = 0; i < 4; i++) begin : g_edge_cost_prefix
    assign edge_cost_prefix[i] = edge_cost_read_data[i][159:0];
  end

  split_eval u_split_eval (
    .clk                     (clk),
    .rst_sync_n              (rst_sync_n),
    .scan_en                 (scan_en),
    .unit_info               (unit_info),
    .edge_cost_full          (edge_cost_full),
    .result_full             (result_full),
    .result_done             (result_done),
    .edge_cost_read_enable   (edge_cost_read_enable),
    .edge_cost_read_address  (edge_cost_read_address),
    .edge_cost_read_data     (edge_cost_prefix),
    .edge_cost_released      (edge_cost_released),
    .edge_cost_released_page (edge_cost_released_page),
    .rank_page               (rank_page),
    .cost_valid              (cost_valid),
    .cost_a                  (cost_a),
    .cost_b                  (cost_b)
  );

  sort_net u_sort_net (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .cost_valid  (cost_valid),
    .cost_a      (cost_a),
    .cost_b      (cost_b),
    .order_valid (order_valid),
    .order_a     (order_a),
    .order_b     (order_b),
    .pair_valid  (pair_valid),
    .pair_cost   (pair_cost)
  );

  split_rank u_split_rank (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .rank_page            (rank_page),
    .order_valid          (order_valid),
    .order_a              (order_a),
    .order_b              (order_b),
    .pair_valid           (pair_valid),
    .pair_cost            (pair_cost),
    .result_store_busy    (result_store_busy),
    .result_write_enable  (result_write_enable),
    .result_write_address (result_write_address),
    .result_write_data    (result_write_data),
    .rank_lookup_page     (rank_lookup_page),
    .rank_lookup_index    (rank_lookup_index),
    .rank_lookup_mode     (rank_lookup_mode),
    .result_done          (result_done),
    .result_done_page     (result_done_page)
  );

  // select stage
  logic                   syn_ready_q;
  logic                   blend_buffer_free;
  logic [4:0]             cand_read_address;
  logic [MOTION_BITS-1:0] cand_read_data;

  selector u_selector (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .syn_data             (syn_data),
    .syn_valid            (syn_valid & rst_sync_n),
    .syn_ready_q          (syn_ready_q),
    .result_full          (result_full),
    .unit_info            (unit_info),
    .blend_buffer_free    (blend_buffer_free),
    .halted               (halted),
    .rank_lookup_page     (rank_lookup_page),
    .rank_lookup_index    (rank_lookup_index),
    .rank_lookup_mode     (rank_lookup_mode),
    .result_store_busy    (result_store_busy),
    .result_read_address  (result_read_address),
    .result_read_data     (result_read_data[47:0]),
    .cand_store_busy      (cand_store_busy),
    .cand_read_address    (cand_read_address),
    .cand_read_data       (cand_read_data),
    .blend_load           (blend_load),
    .blend_load_data      (blend_load_data),
    .slot_released        (slot_released),
    .slot_released_index  (slot_released_index),
    .result_released      (result_released),
    .result_released_page (result_released_page),
    .syntax_seq_error     (syntax_seq_error),
    .syntax_index_error   (syntax_index_error)
  );

  assign syn_ready = syn_ready_q & core_link_up;

  // blend output buffer
  logic         blend_head_valid;
  logic         blend_tail_valid;
  logic [103:0] blend_tail_data;
  logic         blend_pop;
  logic         blend_to_head;
  logic         blend_to_tail;
  logic         blend_control_clk;
  logic         blend_head_clk;
  logic         blend_tail_clk;

  assign blend_pop = blend_head_valid & blend_ready & rst_sync_n;
  assign blend_to_head = blend_load & (~blend_head_valid | (blend_pop & ~blend_tail_valid));
  assign blend_to_tail = blend_load & ~blend_to_head;
  assign blend_buffer_free = ~(blend_head_valid & blend_tail_valid);

  clock_gate u_gate_blend_control (
    .clk         (clk),
    .enable      (blend_load | blend_pop | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (blend_control_clk)
  );

  always_ff @(posedge blend_control_clk) begin
    if (!rst_sync_n) begin
      blend_head_valid <= 1'b0;
      blend_tail_valid <= 1'b0;
    end else begin
      blend_head_valid <= blend_to_head | blend_tail_valid | (blend_head_valid & ~blend_pop);
      blend_tail_valid <= blend_to_tail | (blend_tail_valid & ~blend_pop);
    end
  end

  // blend_ready reaches only the valid flags and the gate enables, since the
  // head's source is chosen by the registered tail flag alone. The head is
  // clocked whenever it is empty or popped: it then takes the tail if that is
  // valid, else the loaded word, which is kept only when a load comes with it.
  // This keeps blend_ready one gate from the enable.
  clock_gate u_gate_blend_head (
    .clk         (clk),
    .enable      (~blend_head_valid | (blend_ready & rst_sync_n) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (blend_head_clk)
  );

  always_ff @(posedge blend_head_clk) begin
    if (!rst_sync_n)
      blend_data <= 104'd0;
    else if (blend_tail_valid)
      blend_data <= blend_tail_data;
    else
      blend_data <= blend_load_data;
  end

  // The tail takes every loaded word, so blend_ready stays out of this
  // enable: a load goes to the head only while the tail is empty (a valid
  // tail implies a valid head), and an empty tail's data is never read.
  clock_gate u_gate_blend_tail (
    .clk         (clk),
    .enable      (blend_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (blend_tail_clk)
  );

  always_ff @(posedge blend_tail_clk) begin
    blend_tail_data <= blend_load_data;
  end

  assign blend_valid = blend_head_valid & core_link_up;

  // page flag updates
  logic [3:0] slot_taken_mask;
  logic [3:0] slot_completed_mask;
  logic [3:0] slot_released_mask;
  logic [1:0] window_set;
  logic [1:0] window_clear;
  logic [1:0] template_set;
  logic [1:0] template_clear;
  logic [1:0] edge_cost_set;
  logic [1:0] edge_cost_clear;
  logic [1:0] result_set;
  logic [1:0] result_clear;
  logic       flag_change;
  logic       flag_clk;

  assign slot_taken_mask = {3'd0, slot_taken} << slot_taken_index;
  assign slot_completed_mask = {3'd0, slot_completed} << slot_completed_index;
  assign slot_released_mask = {3'd0, slot_released} << slot_released_index;
  assign window_set = {1'b0, window_loaded} << window_loaded_half;
  assign window_clear = {1'b0, window_released} << window_released_half;
  assign template_set = {1'b0, template_loaded} << template_loaded_page;
  assign template_clear = {1'b0, template_released} << template_released_page;
  assign edge_cost_set = {1'b0, edge_cost_done} << edge_cost_done_page;
  assign edge_cost_clear = {1'b0, edge_cost_released} << edge_cost_released_page;
  assign result_set = {1'b0, result_done} << result_done_page;
  assign result_clear = {1'b0, result_released} << result_released_page;

  assign flag_change = slot_taken | slot_completed | slot_released | window_loaded | window_released
                     | template_loaded | template_released | edge_cost_done | edge_cost_released
                     | result_done | result_released;

  clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (flag_change | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_sync_n) begin
      slot_busy <= 4'd0;
      slot_complete <= 4'd0;
      window_full <= 2'd0;
      template_full <= 2'd0;
      edge_cost_full <= 2'd0;
      result_full <= 2'd0;
    end else begin
      slot_busy <= (slot_busy & ~slot_released_mask) | slot_taken_mask;
      slot_complete <= (slot_complete & ~slot_released_mask) | slot_completed_mask;
      window_full <= (window_full & ~window_clear) | window_set;
      template_full <= (template_full & ~template_clear) | template_set;
      edge_cost_full <= (edge_cost_full & ~edge_cost_clear) | edge_cost_set;
      result_full <= (result_full & ~result_clear) | result_set;
    end
  end

  // errors and halt
  logic [4:0] error_pulse;
  logic       error_clk;

  assign error_pulse = {syntax_index_error, syntax_seq_error, tmpl_frame_error, ref_frame_error, cand_frame_error};

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      ((|error_pulse) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_sync_n) begin
      error <= 5'd0;
      halted <= 1'b0;
    end else begin
      error <= error | error_pulse;
      halted <= 1'b1;
    end
  end

  // blend beat counter
  logic units_clk;

  clock_gate u_gate_units (
    .clk         (clk),
    .enable      (blend_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (units_clk)
  );

  always_ff @(posedge units_clk) begin
    if (!rst_sync_n)
      units <= 32'd0;
    else
      units <= units + 32'd1;
  end

  // status levels
  logic [2:0] units_in_flight;

  assign units_in_flight = 3'(slot_busy[0]) + 3'(slot_busy[1]) + 3'(slot_busy[2]) + 3'(slot_busy[3]);
  assign status = {units_in_flight, |slot_busy, halted};

  // window banks, half h holds banks 8h to 8h + 7
  for (genvar b = 0; b < 16; b++) begin : g_window_bank
    logic       reading;
    logic       ce;
    logic       we;
    logic [6:0] addr;

    assign reading = window_full[b / 8];
    assign ce = reading ? window_read_enable[b] : window_write_enable[b];
    assign we = ~reading;
    assign addr = reading ? window_read_address[b] : window_write_address[b];

    sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (window_write_data[b]),
      .rdata       (window_read_data[b])
    );
  end

  // current-template stores
  for (genvar p = 0; p < 2; p++) begin : g_template_store
    logic       reading;
    logic       ce;
    logic       we;
    logic [6:0] addr;

    assign reading = template_full[p];
    assign ce = reading ? template_read_enable[p] : template_write_enable[p];
    assign we = ~reading;
    assign addr = reading ? template_read_address : template_write_address;

    sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (template_write_data),
      .rdata       (template_read_data[p])
    );
  end

  // edge-cost stores: top page 0, top page 1, left page 0, left page 1
  for (genvar i = 0; i < 4; i++) begin : g_edge_cost
    logic       reading;
    logic       ce;
    logic       we;
    logic [5:0] addr;

    assign reading = edge_cost_full[i % 2];
    assign ce = reading ? edge_cost_read_enable[i] : edge_cost_write_enable[i];
    assign we = ~reading;
    assign addr = reading ? edge_cost_read_address[i] : edge_cost_write_address;

    sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (edge_cost_write_data),
      .rdata       (edge_cost_read_data[i])
    );
  end

  // result store, the selector has priority
  sram_128x64 u_result_store (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (result_store_busy | result_write_enable),
    .we          (~result_store_busy),
    .addr        (result_store_busy ? result_read_address : result_write_address),
    .wdata       (result_write_data),
    .rdata       (result_read_data)
  );

  // candidate store, the selector has priority
  sram_32x46 u_candidate_store (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (cand_store_busy | cand_write_enable),
    .we          (~cand_store_busy),
    .addr        (cand_store_busy ? cand_read_address : cand_write_address),
    .wdata       (cand_write_data),
    .rdata       (cand_read_data)
  );

endmodule
