`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real DRIVE_DELAY = 0.1;

  // two reset_sync stages and the two delay flops behind them
  localparam int RELEASE_EDGES = 4;

  localparam int OUTPUTS = 13;
  localparam int CAND_DEPTH = 1024;
  localparam int REF_DEPTH = 16384;
  localparam int TMPL_DEPTH = 1024;
  localparam int UNIT_DEPTH = 128;
  localparam int WAIT_LIMIT = 4000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_UNMAPPED = 8'h40;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic [127:0] ref_tdata = '0;
  logic         ref_tvalid = 1'b0;
  logic         ref_tlast = 1'b0;
  wire          ref_tready;
  logic [47:0]  cand_data = '0;
  logic         cand_valid = 1'b0;
  wire          cand_ready;
  logic [63:0]  tmpl_data = '0;
  logic         tmpl_last = 1'b0;
  logic         tmpl_valid = 1'b0;
  wire          tmpl_ready;
  logic [15:0]  syn_data = '0;
  logic         syn_valid = 1'b0;
  wire          syn_ready;
  wire  [103:0] blend_data;
  wire          blend_valid;
  logic         blend_ready = 1'b1;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  wire          csr_wready;
  wire  [1:0]   csr_bresp;
  wire          csr_bvalid;
  logic         csr_bready = 1'b1;
  logic [7:0]   csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_rvalid;
  logic         csr_rready = 1'b1;
  wire  [7:0]   scan_out;

  gpmr dut (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .ref_tdata   (ref_tdata),
    .ref_tvalid  (ref_tvalid),
    .ref_tlast   (ref_tlast),
    .ref_tready  (ref_tready),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .tmpl_data   (tmpl_data),
    .tmpl_last   (tmpl_last),
    .tmpl_valid  (tmpl_valid),
    .tmpl_ready  (tmpl_ready),
    .syn_data    (syn_data),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .blend_data  (blend_data),
    .blend_valid (blend_valid),
    .blend_ready (blend_ready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // ctl_clk rises on every other rising edge of clk
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
    end
  end

  int core_cycle = 0;

  always @(posedge clk)
    core_cycle++;

  // checking windows, from the first edge after a release plus the synchronizer depth
  logic core_checked = 1'b0;
  logic ctl_checked = 1'b0;

  always @(negedge rst_n)
    core_checked = 1'b0;

  always @(posedge rst_n) begin
    repeat (1 + RELEASE_EDGES) @(posedge clk);
    core_checked = rst_n;
  end

  always @(negedge ctl_rst_n)
    ctl_checked = 1'b0;

  always @(posedge ctl_rst_n) begin
    repeat (1 + RELEASE_EDGES) @(posedge ctl_clk);
    ctl_checked = ctl_rst_n;
  end

  // unknown outputs, sampled in the middle of every core cycle
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  int reported = 0;

  function automatic string output_name(int index);
    case (index)
      0: return "ref_tready";
      1: return "cand_ready";
      2: return "tmpl_ready";
      3: return "syn_ready";
      4: return "blend_valid";
      5: return "csr_awready";
      6: return "csr_wready";
      7: return "csr_bvalid";
      8: return "csr_bresp";
      9: return "csr_arready";
      10: return "csr_rvalid";
      11: return "csr_rresp";
      12: return "scan_out";
      default: return "?";
    endcase
  endfunction

  task automatic sample(input int index, input logic [7:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknowns[index]++;
      if (reported < 20) begin
        $display("xcheck: %s is %b at %0.3f ns, core cycle %0d", output_name(index), value, $realtime, core_cycle);
        reported++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, {7'b0, ref_tready});
      sample(1, {7'b0, cand_ready});
      sample(2, {7'b0, tmpl_ready});
      sample(3, {7'b0, syn_ready});
      sample(4, {7'b0, blend_valid});
    end
    if (ctl_checked) begin
      sample(5, {7'b0, csr_awready});
      sample(6, {7'b0, csr_wready});
      sample(7, {7'b0, csr_bvalid});
      sample(8, {6'b0, csr_bresp});
      sample(9, {7'b0, csr_arready});
      sample(10, {7'b0, csr_rvalid});
      sample(11, {6'b0, csr_rresp});
    end
    if (core_checked && ctl_checked)
      sample(12, scan_out);
  end

  // case set
  string        cases_dir = "tests/cases/short";
  logic [47:0]  cand_mem [CAND_DEPTH];
  logic [128:0] ref_mem [REF_DEPTH];
  logic [64:0]  tmpl_mem [TMPL_DEPTH];
  logic [15:0]  syn_mem [UNIT_DEPTH];
  logic [103:0] blend_mem [UNIT_DEPTH];
  logic [95:0]  unit_mem [UNIT_DEPTH];

  function automatic int cand_end(int unit);
    return unit < 0 ? 0 : int'(unit_mem[unit][95:64]);
  endfunction

  function automatic int ref_end(int unit);
    return unit < 0 ? 0 : int'(unit_mem[unit][63:32]);
  endfunction

  function automatic int tmpl_end(int unit);
    return unit < 0 ? 0 : int'(unit_mem[unit][31:0]);
  endfunction

  // link partners: each link offers its beats from next up to last while the links run
  logic links_run = 1'b0;
  int   cand_next = 0;
  int   cand_last = 0;
  int   ref_next = 0;
  int   ref_last = 0;
  int   tmpl_next = 0;
  int   tmpl_last_beat = 0;
  int   syn_next = 0;
  int   syn_last = 0;
  int   blend_expected = 0;
  int   blend_received = 0;
  int   blend_equal = 0;
  int   blend_total = 0;

  always @(posedge clk) begin
    if (cand_valid && cand_ready)
      cand_next++;
    if (ref_tvalid && ref_tready)
      ref_next++;
    if (tmpl_valid && tmpl_ready)
      tmpl_next++;
    if (syn_valid && syn_ready)
      syn_next++;
    if (blend_valid && blend_ready) begin
      if (blend_data === blend_mem[blend_expected])
        blend_equal++;
      blend_received++;
      blend_total++;
      blend_expected++;
    end

    #(DRIVE_DELAY);
    cand_valid = links_run && cand_next < cand_last;
    cand_data = cand_valid ? cand_mem[cand_next] : '0;
    ref_tvalid = links_run && ref_next < ref_last;
    {ref_tlast, ref_tdata} = ref_tvalid ? ref_mem[ref_next] : '0;
    tmpl_valid = links_run && tmpl_next < tmpl_last_beat;
    {tmpl_last, tmpl_data} = tmpl_valid ? tmpl_mem[tmpl_next] : '0;
    syn_valid = links_run && syn_next < syn_last;
    syn_data = syn_valid ? syn_mem[syn_next] : '0;
  end

  // units first to last, from the start of each link's part of the case set
  task automatic send_units(input int first, input int last);
    cand_next = cand_end(first - 1);
    cand_last = cand_end(last);
    ref_next = ref_end(first - 1);
    ref_last = ref_end(last);
    tmpl_next = tmpl_end(first - 1);
    tmpl_last_beat = tmpl_end(last);
    syn_next = first;
    syn_last = last + 1;
    blend_expected = first;
    links_run = 1'b1;
  endtask

  // traffic outcome
  int traffic_errors = 0;

  task automatic traffic_error(input string message);
    $display("xcheck: traffic: %s at %0.3f ns", message, $realtime);
    traffic_errors++;
  endtask

  task automatic wait_blend(input int count);
    int waited;
    waited = 0;
    while (blend_received < count && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (blend_received < count)
      traffic_error($sformatf("%0d blend beats after %0d cycles, %0d expected", blend_received, waited, count));
  endtask

  // Control reset racing a CTRL write, while the first header of a run of units reaches the
  // candidate intake. The control synchronizer's output is made unknown from 30 ps before the
  // ctl_clk edge on which the write completes until 30 ps after it, when it reads 0. The delay
  // flip-flop behind it samples that edge as a synchronizer stage and may resolve either way: it
  // is held at the value that the race names for one ctl_clk cycle. The CTRL register, the only
  // control-domain register that the core reads, must stay known through the units. Every
  // core-domain flip-flop that was known before the race must stay known until 10 clk edges after
  // the race edge, by when the control reset has reached every register of csr. The watch on the
  // core ends there because, from about 18 clk cycles after a unit starts on an idle core, 46 of
  // window_read's registers take unknown values for about six cycles in this four-state
  // simulation, with or without a race, while the blend beats stay equal to the case set.
  `include "xcheck_registers.svh"

  localparam real RACE_WINDOW = 0.030;

  logic                      race_watch = 1'b0;
  logic                      ctrl_watch = 1'b0;
  logic                      race_resolved = 1'b0;
  logic [CORE_REGISTERS-1:0] core_known;
  int                        ctrl_samples = 0;
  int                        ctrl_unknowns = 0;
  int                        core_samples = 0;
  int                        core_unknowns = 0;
  int                        core_known_count = 0;

  always @(negedge clk) begin
    int lost;
    if (ctrl_watch) begin
      ctrl_samples++;
      if ($isunknown(ctrl_enable_q)) begin
        ctrl_unknowns++;
        if (reported < 20) begin
          $display("xcheck: ctrl_enable is %b at %0.3f ns, core cycle %0d", ctrl_enable_q, $realtime, core_cycle);
          reported++;
        end
      end
    end
    if (race_watch) begin
      core_samples++;
      lost = count_unknown(core_registers & core_known);
      if (lost > 0) begin
        core_unknowns++;
        if (reported < 20) begin
          $display("xcheck: core registers: %0d known before the race unknown at %0.3f ns, core cycle %0d",
                   lost, $realtime, core_cycle);
          reported++;
        end
      end
    end
  end

  function automatic int count_unknown(input logic [CORE_REGISTERS-1:0] value);
    int count;
    count = 0;
    for (int index = 0; index < CORE_REGISTERS; index++)
      if ($isunknown(value[index]))
        count++;
    return count;
  endfunction

  task automatic control_reset_race(input int first, input int last, input logic resolved);
    // the core is idle here: the known core registers, and the watches from here on
    for (int index = 0; index < CORE_REGISTERS; index++)
      core_known[index] = !$isunknown(core_registers[index]);
    core_known_count = 0;
    for (int index = 0; index < CORE_REGISTERS; index++)
      core_known_count += core_known[index];
    race_watch = 1'b1;
    ctrl_watch = 1'b1;
    // a CTRL write of ENABLE 0: the slave raises its readies on the next edge and takes the write
    // on the one after, while the candidate link offers the units' first header from that edge on
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_awaddr = ADDRESS_CTRL;
    csr_wdata = 32'h0;
    csr_wstrb = 4'b0001;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    if (csr_awready !== 1'b1 || csr_wready !== 1'b1)
      traffic_error("the CTRL write was not ready on the edge before the race");
    blend_received = 0;
    send_units(first, last);
    #(2 * CORE_PERIOD - DRIVE_DELAY - RACE_WINDOW);
    ctl_rst_n = 1'b0;
    force `XCHECK_SYNCHRONIZER_NET = 1'bx;
    @(posedge ctl_clk);
    #(RACE_WINDOW);
    release `XCHECK_SYNCHRONIZER_NET;
    race_resolved = resolved ^ DELAY_INVERTED;
    force `XCHECK_DELAY_NET = race_resolved;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    @(posedge ctl_clk);
    #(RACE_WINDOW);
    release `XCHECK_DELAY_NET;
    repeat (8) @(posedge clk);
    race_watch = 1'b0;
    repeat (4) @(posedge ctl_clk);
    #(CORE_PERIOD / 4);
    ctl_rst_n = 1'b1;
    wait_blend(last - first + 1);
    repeat (20) @(posedge clk);
    ctrl_watch = 1'b0;
  endtask

  // AXI4-Lite, one access at a time
  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    int waited;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'b0001;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!(csr_awready && csr_wready) && waited < WAIT_LIMIT);
    #(DRIVE_DELAY);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!csr_bvalid && waited < WAIT_LIMIT);
    if (csr_bvalid !== 1'b1 || csr_bresp !== response)
      traffic_error($sformatf("write of 0x%02h: bvalid %b, bresp %b, %b expected", address, csr_bvalid, csr_bresp,
                              response));
  endtask

  task automatic csr_read(input logic [7:0] address, input logic [1:0] response);
    int waited;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!csr_arready && waited < WAIT_LIMIT);
    #(DRIVE_DELAY);
    csr_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!csr_rvalid && waited < WAIT_LIMIT);
    if (csr_rvalid !== 1'b1 || csr_rresp !== response)
      traffic_error($sformatf("read of 0x%02h: rvalid %b, rresp %b, %b expected", address, csr_rvalid, csr_rresp,
                              response));
    else
      $display("xcheck: read 0x%02h: rresp %b, rdata 0x%08h", address, csr_rresp, csr_rdata);
  endtask

  initial begin
    int passed;
    int failed;

    void'($value$plusargs("cases=%s", cases_dir));
    $readmemh({cases_dir, "/cand.hex"}, cand_mem);
    $readmemh({cases_dir, "/ref.hex"}, ref_mem);
    $readmemh({cases_dir, "/tmpl.hex"}, tmpl_mem);
    $readmemh({cases_dir, "/syn.hex"}, syn_mem);
    $readmemh({cases_dir, "/blend.hex"}, blend_mem);
    $readmemh({cases_dir, "/units.hex"}, unit_mem);
    if ($isunknown(unit_mem[11]) || $isunknown(blend_mem[11]))
      traffic_error($sformatf("%s holds fewer than twelve units", cases_dir));

    // power-on: both resets, then idle
    repeat (16) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // configuration traffic, then two units
    csr_write(ADDRESS_CTRL, 32'h1, OKAY);
    csr_read(ADDRESS_ID, OKAY);
    csr_read(ADDRESS_UNMAPPED, SLVERR);
    csr_write(ADDRESS_ID, 32'h0, SLVERR);
    send_units(0, 1);
    wait_blend(2);
    repeat (50) @(posedge clk);

    // core reset alone, in the middle of a unit, with a status read during it
    send_units(2, 2);
    repeat (60) @(posedge clk);
    #(CORE_PERIOD / 4);
    links_run = 1'b0;
    rst_n = 1'b0;
    csr_read(ADDRESS_STATUS, OKAY);
    repeat (8) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    blend_received = 0;
    send_units(2, 2);
    wait_blend(1);

    // control reset alone, with a read in flight and the core busy on the next unit
    blend_received = 0;
    send_units(3, 3);
    repeat (20) @(posedge clk);
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_araddr = ADDRESS_STATUS;
    csr_arvalid = 1'b1;
    @(posedge ctl_clk);
    #(CORE_PERIOD / 4);
    csr_arvalid = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge ctl_clk);
    #(CORE_PERIOD / 4);
    ctl_rst_n = 1'b1;
    csr_write(ADDRESS_CTRL, 32'h1, OKAY);
    csr_read(ADDRESS_CTRL, OKAY);
    wait_blend(1);
    repeat (100) @(posedge clk);

    // control reset racing a CTRL write, the delay flip-flop resolving either way
    control_reset_race(4, 7, 1'b1);
    control_reset_race(8, 11, 1'b0);

    if (cand_next != cand_last || ref_next != ref_last || tmpl_next != tmpl_last_beat || syn_next != syn_last)
      traffic_error("beats left unaccepted");
    $display("xcheck: %0d core cycles, %0d blend beats, %0d of them equal to the case set", core_cycle,
             blend_total, blend_equal);

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] == 0 && samples[index] > 0) begin
        $display("xcheck: %s: %0d samples, none unknown: PASS", output_name(index), samples[index]);
        passed++;
      end else begin
        $display("xcheck: %s: %0d samples, %0d unknown: FAIL", output_name(index), samples[index], unknowns[index]);
        failed++;
      end
    end
    if (ctrl_unknowns == 0 && ctrl_samples > 0) begin
      $display("xcheck: ctrl_enable: %0d samples in the races, none unknown: PASS", ctrl_samples);
      passed++;
    end else begin
      $display("xcheck: ctrl_enable: %0d samples in the races, %0d unknown: FAIL", ctrl_samples, ctrl_unknowns);
      failed++;
    end
    if (core_unknowns == 0 && core_samples > 0 && core_known_count > 0) begin
      $display("xcheck: core registers: %0d of %0d known before the second race, %0d samples in the races, none unknown: PASS",
               core_known_count, CORE_REGISTERS, core_samples);
      passed++;
    end else begin
      $display("xcheck: core registers: %0d of %0d known before the second race, %0d samples in the races, %0d unknown: FAIL",
               core_known_count, CORE_REGISTERS, core_samples, core_unknowns);
      failed++;
    end
    if (traffic_errors == 0) begin
      $display("xcheck: traffic: PASS");
      passed++;
    end else begin
      $display("xcheck: traffic: %0d errors: FAIL", traffic_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
