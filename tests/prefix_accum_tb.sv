module prefix_accum_tb;

  import gpmr_pkg::*;

  parameter int LANES = 6;

  localparam int UNITS = 96;
  localparam int MAX_DIFFERENCE = 4080;

  logic                            clk = 1'b0;
  logic                            rst_sync_n = 1'b0;
  unit_info_t                      unit_info [4];
  logic [LANES-1:0][DIFF_BITS-1:0] difference;
  cost_tag_t                       difference_tag;
  logic [3:0]                      edge_cost_write_enable;
  logic [5:0]                      edge_cost_write_address;
  logic [255:0]                    edge_cost_write_data;
  logic                            edge_cost_done;
  logic                            edge_cost_done_page;

  always #5 clk = ~clk;

  prefix_accum #(
    .LANES (LANES)
  ) u_prefix_accum (
    .clk                     (clk),
    .rst_sync_n              (rst_sync_n),
    .scan_en                 (1'b0),
    .unit_info               (unit_info),
    .difference              (difference),
    .difference_tag          (difference_tag),
    .edge_cost_write_enable  (edge_cost_write_enable),
    .edge_cost_write_address (edge_cost_write_address),
    .edge_cost_write_data    (edge_cost_write_data),
    .edge_cost_done          (edge_cost_done),
    .edge_cost_done_page     (edge_cost_done_page)
  );

  // expected writes, oldest first
  logic [3:0]   expected_enable [$];
  logic [5:0]   expected_address [$];
  logic [255:0] expected_data [$];
  int           expected_unit [$];
  int           expected_count [$];
  bit           expected_unit_end [$];

  int seed = 1;
  int failures_shown = 0;
  int total_failed = 0;
  int writes_checked = 0;
  int missing_slot_writes = 0;
  int saturated_writes = 0;
  int units_written = 0;
  int units_done = 0;

  function automatic void report(string text);
    total_failed = total_failed + 1;
    if (failures_shown < 12) begin
      failures_shown = failures_shown + 1;
      $display("prefix accum: FAIL %s", text);
    end
  endfunction

  function automatic void check_write();
    logic [3:0]   enable;
    logic [5:0]   address;
    logic [255:0] data;
    logic [19:0]  field;
    int           unit;
    int           count;
    bit           unit_end;
    string        where;

    if (expected_enable.size() == 0) begin
      report($sformatf("store %b address %0d written, no write expected", edge_cost_write_enable,
                       edge_cost_write_address));
      return;
    end
    enable = expected_enable.pop_front();
    address = expected_address.pop_front();
    data = expected_data.pop_front();
    unit = expected_unit.pop_front();
    count = expected_count.pop_front();
    unit_end = expected_unit_end.pop_front();
    writes_checked = writes_checked + 1;
    if (count < 8)
      missing_slot_writes = missing_slot_writes + 1;
    if (data[19:0] == 20'(MAX_DIFFERENCE * 4 * (address + 1)))
      saturated_writes = saturated_writes + 1;
    where = $sformatf("unit %0d store %b address %0d", unit, enable, address);

    if (edge_cost_write_enable != enable || edge_cost_write_address != address)
      report($sformatf("%s: store %b address %0d written instead", where, edge_cost_write_enable,
                       edge_cost_write_address));

    // missing slots and upper bits
    if (edge_cost_write_data[255:160] != '0)
      report($sformatf("%s: bits [255:160] hold %h, expected zero", where, edge_cost_write_data[255:160]));
    for (int k = count; k < 8; k++) begin
      field = edge_cost_write_data[20 * k +: 20];
      if (field != '0)
        report($sformatf("%s: slot %0d of a %0d-candidate unit holds %h, expected zero", where, k, count, field));
    end

    // present slots
    for (int k = 0; k < count; k++) begin
      field = edge_cost_write_data[20 * k +: 20];
      if (field !== data[20 * k +: 20])
        report($sformatf("%s: slot %0d holds prefix %0d, expected %0d", where, k, field, data[20 * k +: 20]));
    end

    if (unit_end)
      units_written = units_written + 1;
  endfunction

  function automatic void check_done();
    if (units_done >= units_written)
      report($sformatf("unit %0d done before its last write", units_done));
    else if (edge_cost_done_page != units_done[0])
      report($sformatf("unit %0d done on page %0d, expected %0d", units_done, edge_cost_done_page, units_done[0]));
    units_done = units_done + 1;
  endfunction

  always @(negedge clk) begin
    if (rst_sync_n && edge_cost_write_enable != 4'd0)
      check_write();
    if (rst_sync_n && edge_cost_done)
      check_done();
  end

  // tag fields other than valid are random between steps, so that only valid can mark a step
  task automatic idle();
    @(negedge clk);
    difference_tag = cost_tag_t'($urandom);
    difference_tag.valid = 1'b0;
    for (int i = 0; i < LANES; i++)
      difference[i] = DIFF_BITS'($urandom);
  endtask

  initial begin : drive
    unit_info_t   info;
    int           count;
    bit           top;
    bit           left;
    int           width_log;
    int           height_log;
    bit           saturated;
    int           length;
    bit           group_last;
    int           value;
    int           column [8][LANES];
    int           prefix [8];
    logic [255:0] data;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    difference_tag = '0;
    difference = '0;
    for (int s = 0; s < 4; s++)
      unit_info[s] = '0;
    repeat (4)
      idle();
    rst_sync_n = 1'b1;
    repeat (2)
      idle();

    for (int u = 0; u < UNITS; u++) begin

      // unit header
      count = 2 + u % 7;
      top = (u / 8) % 3 != 2;
      left = (u / 8) % 3 != 1;
      do begin
        width_log = $urandom % 4;
        height_log = $urandom % 4;
      end while (width_log - height_log > 2 || height_log - width_log > 2);
      if (u % 16 == 5) begin
        width_log = 3;
        height_log = 3;
      end
      saturated = u % 16 == 5;
      info = unit_info_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom});
      info.wlog = 2'(width_log);
      info.hlog = 2'(height_log);
      info.count = 4'(count);
      info.top = top;
      info.left = left;
      unit_info[u % 4] = info;

      for (int edge_left = 0; edge_left < 2; edge_left++) begin
        if (edge_left ? !left : !top)
          continue;
        length = 8 << (edge_left ? height_log : width_log);
        for (int k = 0; k < 8; k++)
          prefix[k] = 0;

        for (int base = 0; base < length; base += LANES) begin
          group_last = base + LANES >= length && (edge_left || !left);

          // steps of one group, every slot driven
          for (int k = 0; k < 8; k++) begin
            for (int i = 0; i < LANES; i++)
              column[k][i] = 0;
            for (int line = 0; line < 4; line++) begin
              @(negedge clk);
              for (int i = 0; i < LANES; i++) begin
                value = saturated ? MAX_DIFFERENCE : $urandom_range(MAX_DIFFERENCE, 0);
                difference[i] = DIFF_BITS'(value);
                column[k][i] = column[k][i] + value;
              end
              difference_tag.valid = 1'b1;
              difference_tag.edge_left = edge_left[0];
              difference_tag.base = 6'(base);
              difference_tag.candidate = 3'(k);
              difference_tag.line = 2'(line);
              difference_tag.last = group_last && k == 7 && line == 3;
            end
          end

          // expected words of the group
          for (int p = base; p < base + LANES && p < length; p++) begin
            data = '0;
            for (int k = 0; k < count; k++) begin
              prefix[k] = prefix[k] + column[k][p - base];
              data[20 * k +: 20] = 20'(prefix[k]);
            end
            expected_enable.push_back(4'd1 << (2 * edge_left + u % 2));
            expected_address.push_back(6'(p));
            expected_data.push_back(data);
            expected_unit.push_back(u);
            expected_count.push_back(count);
            expected_unit_end.push_back(group_last && p == length - 1);
          end

          // back to back or a short gap
          if ($urandom % 2)
            repeat ($urandom_range(4, 1))
              idle();
        end
      end
    end

    repeat (4 * LANES + 8)
      idle();

    if (expected_enable.size() != 0)
      report($sformatf("%0d expected writes never came, the first to address %0d of unit %0d", expected_enable.size(),
                       expected_address[0], expected_unit[0]));
    if (units_done != UNITS)
      report($sformatf("%0d of %0d units done", units_done, UNITS));
    if (missing_slot_writes == 0 || saturated_writes == 0)
      report("no write from a unit with missing slots or full-scale differences");
    $display("prefix accum: %0d writes checked at %0d lanes, %0d with missing slots, %0d at full scale, %0d units done",
             writes_checked, LANES, missing_slot_writes, saturated_writes, units_done);
    if (total_failed != 0)
      $fatal(1, "prefix accum: FAIL, %0d checks failed", total_failed);
    $display("prefix accum: PASS");
    $finish;
  end

endmodule
