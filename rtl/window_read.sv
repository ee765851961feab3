module window_read
  import gpmr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,
  input  unit_info_t               unit_info [4],
  input  logic [3:0]               slot_complete,
  input  logic [1:0]               window_full,
  input  logic [1:0]               template_full,
  input  logic [1:0]               edge_cost_full,
  input  logic                     edge_cost_done,
  input  logic                     edge_cost_done_page,
  output logic [15:0]              window_read_enable,
  output logic [15:0][6:0]         window_read_address,
  input  logic [15:0][63:0]        window_read_data,
  output logic [1:0]               template_read_enable,
  output logic [6:0]               template_read_address,
  input  logic [1:0][63:0]         template_read_data,
  output logic [1:0][LANES:0][7:0] lane_line,
  output logic [LANES-1:0][7:0]    lane_template,
  output logic [3:0]               lane_phase_along,
  output logic [3:0]               lane_phase_across,
  output cost_tag_t                lane_tag,
  output logic                     window_released,
  output logic                     window_released_half,
  output logic                     template_released,
  output logic                     template_released_page
);

  // words of one template line that a group spans
  function automatic int template_span(int lanes);
    int words;
    words = 1;
    for (int base = 0; base < 64; base += lanes)
      if ((base % 8 + lanes + 7) / 8 > words)
        words = (base % 8 + lanes + 7) / 8;
    return words;
  endfunction

  localparam int WINDOW_WORDS = (LANES + 15) / 8;
  localparam int TEMPLATE_WORDS = template_span(LANES);
  localparam bit TEMPLATE_SHIFT = (LANES % 8) != 0;

  // group jobs, one per template buffer half
  logic [1:0]      job_full;
  logic [1:0][1:0] job_unit;
  logic [1:0]      job_edge;
  logic [1:0][5:0] job_base;
  logic [1:0]      job_empty;
  logic [1:0]      job_last;
  logic [1:0]      job_set;
  logic [1:0]      job_clear;

  // unit start
  logic       fetch_busy;
  logic [1:0] fetch_unit;
  logic       fetch_edge;
  logic [5:0] fetch_base;
  logic       fetch_half;
  logic [1:0] page_active;
  logic [1:0] cost_pending;
  logic       fetch_top;
  logic       fetch_left;
  logic [1:0] fetch_wlog;
  logic [1:0] fetch_hlog;
  logic       fetch_page;
  logic       fetch_start;
  logic       fetch_empty;
  logic [6:0] fetch_length;
  logic       fetch_edge_end;
  logic       fetch_unit_end;
  logic       fetch_issue;
  logic       fetch_reading;
  logic       fetch_read_end;
  logic       release_step;
  logic [1:0] release_mask;
  logic [1:0] done_mask;

  assign fetch_top = unit_info[fetch_unit].top;
  assign fetch_left = unit_info[fetch_unit].left;
  assign fetch_wlog = unit_info[fetch_unit].wlog;
  assign fetch_hlog = unit_info[fetch_unit].hlog;
  assign fetch_page = fetch_unit[0];
  assign fetch_empty = ~fetch_top & ~fetch_left;
  assign fetch_length = 7'd8 << (fetch_edge ? fetch_hlog : fetch_wlog);
  assign fetch_edge_end = 7'(fetch_base) + 7'(LANES) >= fetch_length;
  assign fetch_unit_end = fetch_empty | (fetch_edge_end & (fetch_edge | ~fetch_left));

  // a page is taken until its unit's last read, and an edge-cost page until its last write
  assign fetch_start = ~fetch_busy
                     & window_full[fetch_page]
                     & template_full[fetch_page]
                     & slot_complete[fetch_unit]
                     & ~edge_cost_full[fetch_page]
                     & ~page_active[fetch_page]
                     & ~cost_pending[fetch_page];

  assign fetch_issue = fetch_busy & ~fetch_reading & ~job_full[fetch_half];
  assign release_mask = {1'b0, release_step} << window_released_half;
  assign done_mask = {1'b0, edge_cost_done} << edge_cost_done_page;

  logic unit_clk;

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (fetch_start | fetch_issue | release_step | edge_cost_done | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      fetch_busy <= 1'b0;
      fetch_unit <= 2'd0;
      fetch_edge <= 1'b0;
      fetch_base <= 6'd0;
      fetch_half <= 1'b0;
      page_active <= 2'd0;
      cost_pending <= 2'd0;
    end else begin
      page_active <= (page_active & ~release_mask) | ({1'b0, fetch_start} << fetch_page);
      cost_pending <= (cost_pending & ~done_mask) | ({1'b0, fetch_start} << fetch_page);
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_edge <= ~fetch_top;
        fetch_base <= 6'd0;
      end else if (fetch_issue) begin
        fetch_half <= ~fetch_half;
        if (fetch_unit_end) begin
          fetch_busy <= 1'b0;
          fetch_unit <= fetch_unit + 2'd1;
        end else if (fetch_edge_end) begin
          fetch_edge <= 1'b1;
          fetch_base <= 6'd0;
        end else begin
          fetch_base <= fetch_base + 6'(LANES);
        end
      end
    end
  end

  // job descriptor written at issue
  for (genvar h = 0; h < 2; h++) begin : g_job
    logic job_clk;

    clock_gate u_gate_job (
      .clk         (clk),
      .enable      ((fetch_issue & (fetch_half == h)) | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    logic [1:0] unit_q;
    logic       edge_q;
    logic [5:0] base_q;
    logic       empty_q;
    logic       last_q;

    always_ff @(posedge job_clk) begin
      unit_q <= fetch_unit;
      edge_q <= fetch_edge;
      base_q <= fetch_base;
      empty_q <= fetch_empty;
      last_q <= fetch_unit_end;
    end

    assign job_unit[h] = unit_q;
    assign job_edge[h] = edge_q;
    assign job_base[h] = base_q;
    assign job_empty[h] = empty_q;
    assign job_last[h] = last_q;
  end

  // template prefetch, four lines of TEMPLATE_WORDS words for each group
  logic       fetch_fill_half;
  logic [1:0] fetch_line;
  logic [1:0] fetch_word;
  logic       fetch_word_end;
  logic       fetch_clk;

  assign fetch_word_end = fetch_word == 2'(TEMPLATE_WORDS - 1);
  assign fetch_read_end = fetch_reading & fetch_word_end & (fetch_line == 2'd3);

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_issue | fetch_reading | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_sync_n) begin
      fetch_reading <= 1'b0;
      fetch_fill_half <= 1'b0;
      fetch_line <= 2'd0;
      fetch_word <= 2'd0;
    end else if (fetch_issue) begin
      fetch_reading <= ~fetch_empty;
      fetch_fill_half <= fetch_half;
      fetch_line <= 2'd0;
      fetch_word <= 2'd0;
    end else if (fetch_reading) begin
      fetch_reading <= ~fetch_read_end;
      fetch_word <= fetch_word_end ? 2'd0 : fetch_word + 2'd1;
      if (fetch_word_end)
        fetch_line <= fetch_line + 2'd1;
    end
  end

  logic       fetch_read_page;
  logic [5:0] fetch_read_base;
  logic       fetch_read_edge;

  assign fetch_read_page = job_unit[fetch_fill_half][0];
  assign fetch_read_base = job_base[fetch_fill_half];
  assign fetch_read_edge = job_edge[fetch_fill_half];
  assign template_read_enable = {2{fetch_reading}} & {fetch_read_page, ~fetch_read_page};
  assign template_read_address = {1'b0, fetch_read_edge, fetch_line, 3'd0} + 7'(fetch_read_base[5:3]) + 7'(fetch_word);

  // template capture, one cycle after the read
  logic       capture_valid;
  logic       capture_half;
  logic [1:0] capture_line;
  logic       capture_word_end;
  logic       capture_group_end;
  logic       capture_page;
  logic [2:0] capture_shift;
  logic       capture_clk;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (fetch_reading | capture_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_sync_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= fetch_reading;
  end

  always_ff @(posedge capture_clk) begin
    capture_half <= fetch_fill_half;
    capture_line <= fetch_line;
    capture_word_end <= fetch_word_end;
    capture_group_end <= fetch_read_end;
    capture_page <= fetch_read_page;
    capture_shift <= TEMPLATE_SHIFT ? fetch_read_base[2:0] : 3'd0;
  end

  logic [63:0]                         capture_data;
  logic [8*TEMPLATE_WORDS-1:0][7:0]    template_bytes;
  logic [LANES-1:0][7:0]               template_aligned;

  assign capture_data = template_read_data[capture_page];

  if (TEMPLATE_WORDS > 1) begin : g_staging
    logic [TEMPLATE_WORDS-2:0][63:0] staging;
    logic [1:0]                      capture_word;

    always_ff @(posedge capture_clk) begin
      capture_word <= fetch_word;
    end

    for (genvar w = 0; w < TEMPLATE_WORDS - 1; w++) begin : g_word
      logic staging_clk;

      clock_gate u_gate_staging (
        .clk         (clk),
        .enable      ((capture_valid & (capture_word == 2'(w))) | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      logic [63:0] word_q;

      always_ff @(posedge staging_clk) begin
        word_q <= capture_data;
      end

      assign staging[w] = word_q;
    end

    assign template_bytes = {capture_data, staging};
  end else begin : g_direct
    assign template_bytes = capture_data;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      template_aligned[i] = 8'd0;
      for (int shift = 0; shift < 8; shift++)
        if (capture_shift == 3'(shift) && shift + i < 8 * TEMPLATE_WORDS)
          template_aligned[i] = template_bytes[shift + i];
    end
  end

  // template buffer, two halves of four lines
  logic [1:0][3:0][LANES-1:0][7:0] template_buffer;

  for (genvar h = 0; h < 2; h++) begin : g_buffer_half
    for (genvar r = 0; r < 4; r++) begin : g_buffer_line
      logic buffer_clk;

      clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      ((capture_valid & capture_word_end & (capture_half == h) & (capture_line == 2'(r))) | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      logic [LANES-1:0][7:0] line_q;

      always_ff @(posedge buffer_clk) begin
        line_q <= template_aligned;
      end

      assign template_buffer[h][r] = line_q;
    end
  end

  // job full from prefetch end until the walk leaves the job
  logic       walk_valid;
  logic       walk_half;
  logic [2:0] walk_candidate;
  logic [1:0] walk_line;
  logic       walk_job_end;
  logic       job_flag_clk;

  assign walk_job_end = walk_valid & (walk_candidate == 3'd7) & (walk_line == 2'd3);
  assign job_set = ({1'b0, capture_valid & capture_group_end} << capture_half)
                 | ({1'b0, fetch_issue & fetch_empty} << fetch_half);
  assign job_clear = {1'b0, walk_job_end} << walk_half;

  clock_gate u_gate_job_flag (
    .clk         (clk),
    .enable      ((|job_set) | (|job_clear) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (job_flag_clk)
  );

  always_ff @(posedge job_flag_clk) begin
    if (!rst_sync_n)
      job_full <= 2'd0;
    else
      job_full <= (job_full & ~job_clear) | job_set;
  end

  // walk over candidates and lines of a group, jobs taken in turn
  logic walk_clk;

  clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_valid | job_full[walk_half] | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_sync_n) begin
      walk_valid <= 1'b0;
      walk_half <= 1'b0;
      walk_candidate <= 3'd0;
      walk_line <= 2'd0;
    end else if (!walk_valid) begin
      walk_valid <= job_full[walk_half];
    end else if (walk_job_end) begin
      walk_valid <= job_full[~walk_half];
      walk_half <= ~walk_half;
      walk_candidate <= 3'd0;
      walk_line <= 2'd0;
    end else begin
      walk_line <= walk_line + 2'd1;
      if (walk_line == 2'd3)
        walk_candidate <= walk_candidate + 3'd1;
    end
  end

  // step registers: the bank addresses below are formed from these in the cycle before the banks sample them
  logic [1:0] walk_unit;
  logic       walk_edge;
  logic [3:0] walk_align;
  logic [6:0] walk_position;
  logic       walk_present;

  assign walk_unit = job_unit[walk_half];
  assign walk_edge = job_edge[walk_half];
  assign walk_align = walk_edge ? unit_info[walk_unit].align_left[walk_candidate] : unit_info[walk_unit].align_top[walk_candidate];
  assign walk_position = 7'(walk_align) + 7'(job_base[walk_half]);
  assign walk_present = {1'b0, walk_candidate} < unit_info[walk_unit].count;

  logic       step_valid;
  logic       step_read;
  logic       step_half;
  logic [3:0] step_word;
  logic [2:0] step_bank;
  logic [2:0] step_shift;
  logic       step_buffer;
  logic [3:0] step_phase_along;
  logic [3:0] step_phase_across;
  logic [7:0] step_banks;
  cost_tag_t  step_tag;
  logic       step_clk;

  // Banks that a read samples: the samples s to s + LANES of a line start at shift s of word w, so
  // they take words w to w + (s + LANES) / 8 of lines r and r + 1, whose banks follow from the
  // window-bank mapping. Decoded from the walk, so that each bank's enable and its macro's clock
  // gate see a register.
  function automatic logic [7:0] read_banks(logic [6:0] position, logic [1:0] line);
    logic [2:0] words;
    read_banks = '0;
    words = 3'((5'(position[2:0]) + 5'(LANES)) >> 3) + 3'd1;
    for (int l = 0; l < 2; l++)
      for (int j = 0; j < WINDOW_WORDS; j++)
        if (3'(j) < words)
          read_banks[window_bank(position[6:3] + 4'(j), 3'(line) + 3'(l))] = 1'b1;
  endfunction

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (walk_valid | step_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_sync_n) begin
      step_read <= 1'b0;
      step_tag <= '0;
    end else begin
      step_read <= walk_valid & walk_present & ~job_empty[walk_half];
      step_tag.valid <= walk_valid;
      step_tag.edge_left <= walk_edge;
      step_tag.base <= job_base[walk_half];
      step_tag.candidate <= walk_candidate;
      step_tag.line <= walk_line;
      step_tag.last <= walk_job_end & job_last[walk_half];
    end
  end

  always_ff @(posedge step_clk) begin
    step_half <= job_unit[walk_half][0];
    step_word <= walk_position[6:3];
    step_bank <= window_bank(walk_position[6:3], {1'b0, walk_line});
    step_banks <= read_banks(walk_position, walk_line);
    step_shift <= walk_position[2:0];
    step_buffer <= walk_half;
    step_phase_along <= walk_edge ? unit_info[walk_unit].phase_y[walk_candidate] : unit_info[walk_unit].phase_x[walk_candidate];
    step_phase_across <= walk_edge ? unit_info[walk_unit].phase_x[walk_candidate] : unit_info[walk_unit].phase_y[walk_candidate];
  end

  assign step_valid = step_tag.valid;
  assign release_step = step_valid & step_tag.last;
  assign window_released = release_step;
  assign window_released_half = step_half;
  assign template_released = release_step;
  assign template_released_page = step_half;

  // bank addresses: consecutive banks hold words w to w + WINDOW_WORDS - 1 of lines r and r + 1;
  // a bank is enabled only when the read samples its word
  for (genvar b = 0; b < 8; b++) begin : g_request
    logic [2:0] offset;
    logic       far;
    logic [3:0] word;
    logic [2:0] line;

    assign offset = 3'(3'(b) - step_bank);
    assign far = (offset >= 3'd3) & (offset < 3'(3 + WINDOW_WORDS));
    assign word = step_word + 4'(far ? offset - 3'd3 : offset);
    assign line = {1'b0, step_tag.line} + 3'(far);

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign window_read_enable[8 * h + b] = step_read & (step_half == h) & step_banks[b];
      assign window_read_address[8 * h + b] = {step_tag.candidate, step_tag.edge_left, window_slot(word, line)};
    end
  end

  // select registers, loaded as the banks sample their addresses
  logic       select_valid;
  logic       select_read;
  logic       select_half;
  logic [2:0] select_bank;
  logic [2:0] select_shift;
  logic       select_buffer;
  logic [3:0] select_phase_along;
  logic [3:0] select_phase_across;
  cost_tag_t  select_tag;
  logic       select_clk;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (step_valid | select_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_sync_n) begin
      select_read <= 1'b0;
      select_tag <= '0;
    end else begin
      select_read <= step_read;
      select_tag <= step_tag;
    end
  end

  always_ff @(posedge select_clk) begin
    select_half <= step_half;
    select_bank <= step_bank;
    select_shift <= step_shift;
    select_buffer <= step_buffer;
    select_phase_along <= step_phase_along;
    select_phase_across <= step_phase_across;
  end

  assign select_valid = select_tag.valid;

  // half select, then bank select and alignment shift as and-or trees; the selects are decoded
  // while the banks are read
  logic [7:0]                            bank_onehot;
  logic [7:0]                            shift_onehot;
  logic [7:0]                            template_onehot;
  logic [7:0][63:0]                      half_word;
  logic [1:0][8*WINDOW_WORDS-1:0][7:0]   line_bytes;
  logic [1:0][LANES:0][7:0]              line_aligned;

  assign bank_onehot = 8'd1 << select_bank;
  assign shift_onehot = 8'd1 << select_shift;
  assign template_onehot = 8'd1 << {select_buffer, select_tag.line};

  for (genvar b = 0; b < 8; b++) begin : g_half_select
    assign half_word[b] = select_half ? window_read_data[8 + b] : window_read_data[b];
  end

  for (genvar l = 0; l < 2; l++) begin : g_line_select
    for (genvar j = 0; j < WINDOW_WORDS; j++) begin : g_word
      always_comb begin
        line_bytes[l][8 * j +: 8] = '0;
        for (int b = 0; b < 8; b++)
          if (bank_onehot[(b + 16 - 3 * l - j) % 8])
            line_bytes[l][8 * j +: 8] = line_bytes[l][8 * j +: 8] | half_word[b];
      end
    end

    for (genvar i = 0; i <= LANES; i++) begin : g_sample
      always_comb begin
        line_aligned[l][i] = '0;
        for (int shift = 0; shift < 8; shift++)
          if (shift_onehot[shift])
            line_aligned[l][i] = line_aligned[l][i] | line_bytes[l][shift + i];
      end
    end
  end

  logic [LANES-1:0][7:0] template_line;

  always_comb begin
    template_line = '0;
    for (int t = 0; t < 8; t++)
      if (template_onehot[t])
        template_line = template_line | template_buffer[t / 4][t % 4];
  end

  // lane input registers
  logic lane_clk;

  clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (select_valid | lane_tag.valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_sync_n)
      lane_tag <= '0;
    else
      lane_tag <= select_tag;
  end

  always_ff @(posedge lane_clk) begin
    lane_line <= line_aligned;
    lane_template <= template_line;
    lane_phase_along <= select_phase_along;
    lane_phase_across <= select_phase_across;
  end

  // one-cycle read: a read issued at edge t is at the lane inputs at edge t + 1; the check reads
  // the eight banks of a half as one ring of 64 samples, in which line l starts 24 l samples on
  function automatic logic [LANES:0][7:0] ring_line(logic [15:0][63:0] data, logic half, logic [5:0] start);
    logic [5:0] position;
    for (int i = 0; i <= LANES; i++) begin
      position = start + 6'(i);
      ring_line[i] = data[{half, position[5:3]}][8 * position[2:0] +: 8];
    end
  endfunction

  // The enabled banks are those of the words that a read's samples lie in, found here from the
  // alignment on the ring apart from the decode: a read enables no other bank, and none at all
  // without a read.
  function automatic logic [7:0] sampled_banks(logic [3:0] word, logic [2:0] shift, logic [1:0] line);
    logic [5:0] position;
    sampled_banks = '0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i <= LANES; i++) begin
        position = 6'({word, shift}) + 6'(24 * (int'(line) + l)) + 6'(i);
        sampled_banks[position[5:3]] = 1'b1;
      end
  endfunction

  assert property (@(posedge clk) disable iff (!rst_sync_n)
    window_read_enable == (step_read ? 16'(sampled_banks(step_word, step_shift, step_tag.line)) << (8 * step_half) : 16'd0));

  assert property (@(posedge clk) disable iff (!rst_sync_n)
    step_valid & step_read |=> select_read && select_half == $past(step_half)
      && {select_bank, select_shift} == $past(6'({step_word, step_shift} + 7'(24 * step_tag.line))));

  assert property (@(posedge clk) disable iff (!rst_sync_n)
    $past(step_valid & step_read) |=> lane_tag === $past(step_tag, 2));

  assert property (@(posedge clk) disable iff (!rst_sync_n)
    select_read |=> lane_line[0] === $past(ring_line(window_read_data, select_half, {select_bank, select_shift})));

  assert property (@(posedge clk) disable iff (!rst_sync_n)
    select_read |=> lane_line[1] === $past(ring_line(window_read_data, select_half, 6'({select_bank, select_shift} + 6'd24))));

endmodule
